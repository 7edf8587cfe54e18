// Bad input of the four-state check: apb_pslverr held unknown
+define+GATE_FORCE_X=apb_pslverr
