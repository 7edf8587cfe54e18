# Partition abstract without the total gate area of the clock input
/^  PIN clk$/,/^  END clk$/{/^    ANTENNAGATEAREA [0-9.]* ;$/d}
