# A leaf clock buffer of the top at 3 ns, against its own 0.15 to 0.18 ns at the slow corner
# LEAF stands for the buffer, which tests/gate/late_clock.py picks from the SDF of each layout
/(INSTANCE LEAF)/,/IOPATH/s/(IOPATH A X ([-0-9.:]*) ([-0-9.:]*))/(IOPATH A X (3.0000::3.0000) (3.0000::3.0000))/
