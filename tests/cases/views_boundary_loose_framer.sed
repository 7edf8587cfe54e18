# Top boundary with a framer output budget 0.7 ns looser than sign-off's
s/-max 4\.7 \[get_ports {fr_valid fr_data\*}\]/-max 4.0 [get_ports {fr_valid fr_data*}]/
