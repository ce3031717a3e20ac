# expect: missing set_input_delay
# Clocks without any port delay
create_clock -name clk -period 1072 [get_ports clk]
create_generated_clock -name clk_axi -source [get_ports clk] -divide_by 2 [get_ports clk_axi]
