* Metal1 rail of 0.44 um fed at its west end, 1 mA drawn at its east end
R0 Node_Metal1_0_5000 Node_Metal1_50000_5000 R=15.34
R1 Node_Metal1_50000_5000 Node_Metal1_100000_5000 R=15.34
R2 Node_Metal1_100000_5000 ITermNode_Metal1_100000_5000 R=0.01
I0 ITermNode_Metal1_100000_5000 0 DC 1.0e-03
V0 Node_Metal1_0_5000 0 DC 1.200000
