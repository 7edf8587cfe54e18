# Partition abstract without the total diffusion of the diode on the input scan_in[0]
/^  PIN scan_in\[0\]$/,/^  END scan_in\[0\]$/{/^    ANTENNADIFFAREA [0-9.]* ;$/d}
