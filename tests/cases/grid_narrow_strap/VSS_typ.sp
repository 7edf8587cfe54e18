* Metal1 rail of 2 um fed at its west end, 1 mA returned at its east end
R0 Node_Metal1_0_1000 Node_Metal1_50000_1000 R=3.375
R1 Node_Metal1_50000_1000 Node_Metal1_100000_1000 R=3.375
R2 Node_Metal1_100000_1000 ITermNode_Metal1_100000_1000 R=0.01
I0 0 ITermNode_Metal1_100000_1000 DC 1.0e-03
V0 Node_Metal1_0_1000 0 DC 0.000000
