# expect: port 'ps_syntax_valid' not found
source constraints/vps_func.sdc

# A delay on a port that the design lacks
set_input_delay -clock clk -max 100 [get_ports ps_syntax_valid]
