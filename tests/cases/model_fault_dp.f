// Bad input of the SRAM model check: read bit 3 of the own two-port model stuck at 0
+fault=u_own_dp
+fault_bit=3
+fault_value=0
