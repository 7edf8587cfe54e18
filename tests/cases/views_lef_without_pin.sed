# Top abstract without the pin scan_in[19]
/^  PIN scan_in\[19\]$/,/^  END scan_in\[19\]$/d
