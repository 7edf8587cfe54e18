# Setup of the first flip-flop's scan input and D both at 25 ns, so that a violation's limit fits either pin and the edges must place it
0,/(SETUP (posedge SCD)/s/(SETUP (posedge SCD) (posedge CLK) ([-0-9.:]*))/(SETUP (posedge SCD) (posedge CLK) (25.0000::25.0000))/
0,/(SETUP (posedge D)/s/(SETUP (posedge D) (posedge CLK) ([-0-9.:]*))/(SETUP (posedge D) (posedge CLK) (25.0000::25.0000))/
