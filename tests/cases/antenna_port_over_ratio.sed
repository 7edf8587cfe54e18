# Top abstract with the input apb_paddr[4] as release 1.2 routed it: no diode, ratio 195.4 on Metal5
/^  PIN apb_paddr\[4\]$/,/^  END apb_paddr\[4\]$/{
/^    ANTENNADIFFAREA /d
s/^    ANTENNAMAXAREACAR [0-9.]* LAYER \(.*\)$/    ANTENNAMAXAREACAR 195.351688 LAYER \1/
}
