source [file dirname [info script]]/common.tcl

read_db $build/route/vps.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set out $build/eco
file mkdir $out

# EXTRACTED PARASITICS
# Extraction drops the router's patches from the database, so it runs in a
# session of its own, and this one saves its database before extracting.
# The kit has one set of extraction rules, which both corners read.
exec env DB=$build/route/vps.odb SPEF=$out/routed.spef \
  openroad -exit -no_init -no_splash -threads $::env(NUM_THREADS) \
  [file dirname [info script]]/extract.tcl >@ stdout 2>@ stderr
read_spef -corner slow $out/routed.spef
read_spef -corner fast $out/routed.spef

# Hold is judged in both modes, shift (scan_en high) and functional, and
# setup in functional mode, which has the faster clocks.
proc routed_slack {} {
  set_case_analysis 1 [get_ports scan_en]
  set shift_hold [sta::worst_slack -min]
  set_case_analysis 0 [get_ports scan_en]
  set hold [expr {min($shift_hold, [sta::worst_slack -min])}]
  set setup [sta::worst_slack -max]
  puts [format "eco: setup %.2f ps, hold %.2f ps (shift %.2f ps)" \
    [expr {$setup * 1e12}] [expr {$hold * 1e12}] [expr {$shift_hold * 1e12}]]
  return [list $setup $hold]
}
lassign [routed_slack] setup hold
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out/setup_before.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $out/hold_before.rpt

if {$setup >= 0 && $hold >= 0} {
  puts "eco: no repair needed"
  save_stage eco
  exit
}

# STATE BEFORE THE EDITS
proc inst_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $state
}

proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend list [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

set cells_before [inst_state]
set pins_before [net_pins]

# REPAIR
# Decap fills every gap, so it is taken out to make room and put back after.
remove_fillers
global_route -start_incremental
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
set_case_analysis 1 [get_ports scan_en]
repair_timing -hold -hold_margin 0.005 -max_buffer_percent 100
set_case_analysis 0 [get_ports scan_en]
repair_timing -hold -hold_margin 0.005 -max_buffer_percent 100
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -setup -setup_margin 0.0

# Cells that repair left alone are locked while the new and resized ones
# are legalized, so that only those move.
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} {
    continue
  }
  if {[lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# DECAP
set decap {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend decap ${cell}_ASAP7_75t_$vt
  }
}
filler_placement -prefix DECAP_ $decap
global_connect

# REROUTE
# Every net whose pins changed, moved or were resized loses its wires, and
# the router routes those again on the incremental global routes.
set pins_after [net_pins]
set rerouted 0
dict for {name pins} $pins_after {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} {
    continue
  }
  set wire [[[ord::get_db_block] findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $out/congestion.rpt
detailed_route -output_drc $out/violations.rpt -verbose 1

save_stage eco

# SLACK AFTER THE ECO
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/eco.spef
read_spef -corner slow $out/eco.spef
read_spef -corner fast $out/eco.spef
routed_slack
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out/setup_after.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $out/hold_after.rpt
