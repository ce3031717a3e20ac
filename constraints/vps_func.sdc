# CLOCKS
create_clock -name clk -period 1072 [get_ports clk]

# The SoC divides clk by two ahead of the block, so clk_axi arrives at its
# port with a rising edge on every other rising edge of clk. No path joins
# the two ports, so once the clocks are propagated OpenSTA warns (STA-1062)
# and counts the latency of clk_axi from its own port, as it is delivered.
create_generated_clock -name clk_axi -source [get_ports clk] -divide_by 2 [get_ports clk_axi]

set_clock_uncertainty -setup 32 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Functional mode holds the scan enable low, which selects D at every scan
# flop and leaves the clock gates to their enables.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has a typical view only, so its delays take 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# BOUNDARY
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival clk_axi]

proc port_budget {clock delay ports} {
  set inputs [get_ports -filter "direction == input" $ports]
  set outputs [get_ports -filter "direction == output" $ports]
  if {[llength $inputs]} {
    set_input_delay {*}$clock -max $delay $inputs
    set_input_delay {*}$clock -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$clock -max $delay $outputs
    set_output_delay {*}$clock -min 0 $outputs
  }
}

# PARSER
port_budget $core 430 {ps_*}

# TRANSFORM AND PREDICTION
port_budget $core 480 {tx_* pr_*}

# LOOP FILTER
port_budget $core 535 {lf_*}

# CORE RESET AND SCAN
port_budget $core 535 {rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_out[0] scan_out[1] scan_out[2]}

# REGISTERS AND INTERRUPT
port_budget $axi 1180 {axi_* irq rst_axi_n}
port_budget $axi 535 {scan_in[3] scan_out[3]}
