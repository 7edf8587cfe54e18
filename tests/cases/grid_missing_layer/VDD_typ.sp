* Metal1 rail fed from a Metal5 strap through one via stack, with no TopMetal1 above, 0.05 mA at the east end
R0 Node_Metal5_0_5000 Node_Metal5_50000_5000 R=2.575
R1 Node_Metal5_50000_5000 Node_Metal4_50000_5000 R=5
R2 Node_Metal4_50000_5000 Node_Metal3_50000_5000 R=5
R3 Node_Metal3_50000_5000 Node_Metal2_50000_5000 R=5
R4 Node_Metal2_50000_5000 Node_Metal1_50000_5000 R=5
R5 Node_Metal1_50000_5000 Node_Metal1_100000_5000 R=15.34
R6 Node_Metal1_100000_5000 ITermNode_Metal1_100000_5000 R=0.01
I0 ITermNode_Metal1_100000_5000 0 DC 5.0e-05
V0 Node_Metal5_0_5000 0 DC 1.200000
