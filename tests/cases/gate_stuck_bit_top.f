// Bad input of the memory BIST check: one bit of the top's line 3 reference stuck at 0
+define+GATE_STUCK_BIT
+stuck_macro=u_detect3.u_ref.u_macro
+stuck_address=511
+stuck_bit=63
+stuck_value=0
