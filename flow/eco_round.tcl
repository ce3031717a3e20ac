source [file dirname [info script]]/common.tcl

read_db $build/route/vps.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_parasitics
set_dont_use $dont_use
set out $build/eco
file mkdir $out

# EXTRACTED PARASITICS
# Extraction drops the router's patches from the database, so it runs in a
# session of its own, and this one saves its database before extracting.
# The kit has one set of extraction rules, which both corners read.
#
# The nets that repair changes are timed without parasitics (EST-0027: no
# estimate stands behind the SPEF), so a delay cell's new net counts no wire
# until it is routed and extracted again; in run eco-1 that took setup from
# +0.31 to -277.2 ps after rerouting. Setting an estimate from the global
# routes or the placement before reading the SPEF stops the tool with
# EST-0104 (run eco-2 and a probe).
exec env DB=$build/route/vps.odb SPEF=$out/routed.spef \
  openroad -exit -no_init -no_splash -threads $::env(NUM_THREADS) \
  [file dirname [info script]]/extract.tcl >@ stdout 2>@ stderr
read_spef -corner slow $out/routed.spef
read_spef -corner fast $out/routed.spef

# Hold is judged with scan_en free, which times the shift paths and the
# functional ones together. Held at 1, scan_en opens every clock gate
# through its test enable, and OpenSTA then passes no rising edge through the
# gate, so the gated registers would go untimed in shift; signoff times them.
# signoff holds scan_en constant in both modes, so the paths that start at
# the port itself are not timed here either. Setup is judged in functional
# mode, which has the faster clocks. Slack is in the libraries' unit, ps.
proc scan_en_free {} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
}
proc functional {} {
  unset_path_exceptions -from [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_en]
}
proc routed_slack {} {
  scan_en_free
  set hold [sta::worst_slack -min]
  functional
  set setup [sta::worst_slack -max]
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  puts [format "eco: setup %.2f ps, hold %.2f ps (both modes), %d slew and %d capacitance misses" \
    $setup $hold $slew $cap]
  return [list $setup $hold [expr {$slew + $cap}]]
}
lassign [routed_slack] setup hold electrical
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out/setup_before.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $out/hold_before.rpt

if {$setup >= 0 && $hold >= 0 && $electrical == 0} {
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
# Slew and load limits are repaired first, on the extracted wires, since
# the estimates before routing miss the router's detours. scan_en is left
# free for it, so that its own tree is repaired too: signoff judges slew at
# every scan-enable pin while it holds the port constant.
remove_fillers
# The incremental routes use the layers of stage groute, and run without
# -allow_congestion, which stopped repair with GRT-0229 at global route.
routing_layers
global_route -start_incremental
scan_en_free
repair_design
routed_slack
# Setup goes before hold: on full-2's routed block, setup repair after hold
# (sizes and threshold swaps) took hold from +0.01 back to -51.5 ps, while
# hold repair keeps the setup slack that it finds.
repair_timing -setup -setup_margin 0.0
routed_slack
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
scan_en_free
repair_timing -hold -hold_margin 0.005 -max_buffer_percent 100
functional
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
routed_slack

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

# The router can stop on a pin without an access point (DRT-1231) on a net
# that the repair did not touch. That net loses its wires too, and the
# router runs again, at most eight times.
proc access_failures {log} {
  set pins {}
  if {[file exists $log]} {
    set stream [open $log]
    foreach {line pin} [regexp -all -inline -line {Pin (\S+) does not have access point} [read $stream]] {
      lappend pins $pin
    }
    close $stream
  }
  return [lsort -unique $pins]
}
set log [setting ECO_LOG $out/log.txt]
set destroyed {}
for {set round 1} {1} {incr round} {
  if {![catch {detailed_route -output_drc $out/violations.rpt -verbose 1} message]} {
    break
  }
  set nets {}
  foreach pin [access_failures $log] {
    set iterm [[ord::get_db_block] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[lsearch -exact $destroyed [$net getName]] < 0} {
      lappend nets $net
    }
  }
  if {$round >= 8 || $nets eq {}} {
    error "eco: detailed route stopped in round $round: $message"
  }
  foreach net $nets {
    puts "eco: [$net getName] loses its wires after DRT-1231"
    lappend destroyed [$net getName]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
check_antennas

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
report_check_types -max_slew -max_capacitance -violators > $out/electrical_after.rpt
