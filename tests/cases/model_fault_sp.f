// Bad input of the SRAM model check: read bit 9 of the own single-port model stuck at 1
+fault=u_own_sp
+fault_bit=9
+fault_value=1
