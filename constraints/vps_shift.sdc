# CLOCKS
# The tester drives both clock ports in phase at the shift rate.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name clk_axi -period 10000 [get_ports clk_axi]

set_clock_uncertainty -setup 32 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# scan_en is left free, so that the paths from the port to the SE pin of
# every scan flop and the test enable of every clock gate are timed, with
# the shift paths from each scan flop to the next and the functional ones.
# The tester changes it once a shift cycle at most, so it has one cycle.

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

# CORE PORTS AND CHAINS 0 TO 2
port_budget $core 5000 {ps_* tx_* pr_* lf_* rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_out[0] scan_out[1] scan_out[2]}

# REGISTER PORTS AND CHAIN 3
port_budget $axi 5000 {axi_* irq rst_axi_n scan_in[3] scan_out[3]}

# SCAN ENABLE
# scan_en reaches the registers of both clocks, so it has its budget against
# clk_axi too.
set_input_delay {*}$axi -max 5000 -add_delay [get_ports scan_en]
set_input_delay {*}$axi -min 0 -add_delay [get_ports scan_en]
