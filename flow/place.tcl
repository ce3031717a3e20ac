source [file dirname [info script]]/common.tcl

read_db $build/scan_replace/vps.odb
read_sdc $sdc_file
set_parasitics
set_dont_use $dont_use

# PORT BUFFERS
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R

# The functional SDC holds scan_en by case analysis, which hides its net
# from buffer_ports and repair_design. Its load, every scan flop and clock
# gate, is given a buffer tree with the case lifted.
unset_case_analysis [get_ports scan_en]
set enable [[[ord::get_db_block] findBTerm scan_en] getNet]
insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$enable getName]] \
  -buffer_name scan_en_input -net_name scan_en_buffered

# GLOBAL PLACEMENT
if {[info exists ::env(PLACE_DENSITY)]} {
  set density $::env(PLACE_DENSITY)
} else {
  set density 0.60
}
# Timing-driven placement rebuffers every critical net at each overflow
# checkpoint, which takes tens of minutes on this netlist; CI places without
# it and leaves timing to the repair after the clock tree.
if {[setting PLACE_TIMING_DRIVEN 1]} {
  global_placement -timing_driven -density $density -pad_left 1 -pad_right 1
} else {
  global_placement -density $density -pad_left 1 -pad_right 1
}
estimate_parasitics -placement

# ELECTRICAL REPAIR
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_tie_fanout -separation 2.0 [get_lib_pins */TIELOx1_ASAP7_75t_R/L]
repair_tie_fanout -separation 2.0 [get_lib_pins */TIEHIx1_ASAP7_75t_R/H]

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_checks -path_delay max -corner slow -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_worst_slack -max
report_tns

# Buffers from repair and the tree join the supplies here.
global_connect

save_stage place
