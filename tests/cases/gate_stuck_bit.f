// Bad input of the memory BIST check: one bit of u_line2's bank 1 stuck at 1
+define+GATE_STUCK_BIT
+stuck_macro=u_line2.u_dil.u_bank1.u_macro
+stuck_address=100
+stuck_bit=17
+stuck_value=1
