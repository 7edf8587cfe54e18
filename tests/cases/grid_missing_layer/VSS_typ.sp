* Metal1 rail returned to a Metal5 strap through one via stack, with no TopMetal1 above, 0.05 mA at the east end
R0 Node_Metal5_0_220 Node_Metal5_50000_220 R=2.575
R1 Node_Metal5_50000_220 Node_Metal4_50000_220 R=5
R2 Node_Metal4_50000_220 Node_Metal3_50000_220 R=5
R3 Node_Metal3_50000_220 Node_Metal2_50000_220 R=5
R4 Node_Metal2_50000_220 Node_Metal1_50000_220 R=5
R5 Node_Metal1_50000_220 Node_Metal1_100000_220 R=15.34
R6 Node_Metal1_100000_220 ITermNode_Metal1_100000_220 R=0.01
I0 0 ITermNode_Metal1_100000_220 DC 5.0e-05
V0 Node_Metal5_0_220 0 DC 0.000000
