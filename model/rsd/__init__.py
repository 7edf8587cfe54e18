# Bowhead-RSD reference model
