source [file dirname [info script]]/common.tcl

read_db $build/cts/vps.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_parasitics
set_dont_use $dont_use
set out $build/groute
file mkdir $out

# FANOUT AND PORT DRIVERS
# On full-9's base, one BUFx24 from stage place drove 62 AO21 and NOR2
# loads in a 55 um strip along the south edge (net11002), and signoff read
# 13 of them at 322 to 327 ps at FF, where the largest buffer was already in
# place and stage eco can only size. Repair here holds each signal net to
# GROUTE_MAX_FANOUT loads, so that such a strip is split into groups with a
# buffer each before routing; the clock nets are left to the tree.
# In the cut of full-9, four output port buffers (BUFx2 of buffer_ports,
# worst output852/Y at 339.5 ps at SS) drove their ports over the limit
# in both eco rounds. Each output buffer drives the wire to the edge and
# the SoC's 4 fF, and takes BUFx4 here, half the drive resistance. The
# swap comes before any parasitics are estimated: made inside the repair's
# incremental routes (full-10's first try), it left the estimator in a
# state that stopped repair_design with EST-0104.
set_max_fanout [setting GROUTE_MAX_FANOUT 40] [current_design]
proc size_port_drivers {} {
  set sized 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [[$inst getMaster] getName] eq "BUFx2_ASAP7_75t_R"} {
        replace_cell [$inst getName] BUFx4_ASAP7_75t_R
        incr sized
      }
    }
  }
  puts "groute: $sized output port buffers sized to BUFx4"
}
size_port_drivers
detailed_placement
check_placement -verbose

# GLOBAL ROUTE
routing_layers
# A few overflowing edges may be left after the last round. The detailed
# router takes those up (signoff's routing and drc checks judge the result),
# so the stage goes on with at most ten overflowing regions, and stops with
# more. The clock tree with cloned gates ended its fifty rounds with 6
# overflow in two regions at the north edge (run clone-1).
proc overflow_regions {report} {
  if {![file exists $report]} {
    return 0
  }
  set stream [open $report]
  set count [regexp -all -line {^violation type:} [read $stream]]
  close $stream
  return $count
}
proc check_overflow {report} {
  set regions [overflow_regions $report]
  puts "groute: $regions overflowing regions in [file tail $report]"
  if {$regions > 10} {
    error "groute: $regions overflowing regions, more than the detailed router is left to take up"
  }
}
file delete -force $out/congestion.rpt $out/congestion_repair.rpt
# CRITICAL NETS AND LAYERS
# On full-7 the global routes read -387.1 ps before repair, where the
# placement estimate of the same database reads -8.3 ps. A path through a
# BUFx3 whose net crosses the back-to-back sample macros took 191.9 ps on
# the routes against 94.8 ps on the estimate: its guides ran 331 um for
# 51 um of bounding box, much of it on the vertical layers to the north
# band and back, since over the macros only M6 runs east to west. The
# router gives preference in its rounds to the nets with the worst slack
# on the placement estimate (10% of them, the tool's default), and with
# -resistance_aware it also puts them on the layers of lower resistance
# (M4 to M7 have 0.012 to 0.020 ohm/um against 0.036 to 0.046 on M2 and
# M3). On full-7's database after the tree (trials gr-res and gr-crit30):
#
#   setting                  before repair   after repair
#   as full-7                -387.1 ps       -29.7 ps after five passes
#   critical nets 30%        -354.7 ps       +0.6 ps after two passes
#   resistance-aware         -43.5 ps        +15.1 ps after one pass
#
# The incremental routes of the repair passes take the same options.
estimate_parasitics -placement
set critical [setting GROUTE_CRITICAL_NETS_PCT 10]
set route_options [list -critical_nets_percentage $critical]
if {[setting GROUTE_RESISTANCE_AWARE 1]} {
  lappend route_options -resistance_aware
}
# The congestion is written every five rounds to show how it falls.
global_route -congestion_iterations 50 -congestion_report_file $out/congestion.rpt \
  -congestion_report_iter_step 5 {*}$route_options -allow_congestion -verbose
check_overflow $out/congestion.rpt
write_db $out/global_route.odb
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# REPAIR ON GLOBAL ROUTES
# Hold waits for the extracted parasitics of stage eco, because here each
# hold buffer makes the router update its routes at once (488 buffers took
# 80 minutes). The incremental routes run without -allow_congestion: with
# it, the first repair_timing move on the clone-1 tree stopped with GRT-0229
# (an edge usage of 65535), and without it the same repair ran through.
#
# Repair runs in passes, each closed by legalization and the incremental
# routes. Long-wire buffers from repair_design are dropped where the wire
# runs, often over a macro, and legalization then carries them to the far
# side of it: on full-3's global routes 125 cells moved more than 2 um and
# 31 of them 19 um, and the repaired +0.21 ps fell to -141.8 ps once the
# moved cells were routed, while the repair's own view still read +0.21.
# Each later pass times the legal cells on their new routes. Every pass
# runs in this session: on a database read back after global routing, the
# incremental routes of the same repair stopped with GRT-0228 (an edge
# usage of 65535). The database of each pass is kept to restart from.
#
# Repair aims above zero by a margin, in the libraries' unit, ps. On full-5
# the routes entered detailed routing at +0.4 ps and read -46.6 ps once
# extracted, and stage eco then took one of its rounds for that. Full-6 (the
# 16.75 um band) needed all three passes to go from -387.1 to -29.9 ps and
# still missed: the second pass's legalization took -120.1 back to
# -171.0 ps. So each pass repairs to the margin, and up to five passes run,
# until the legal cells on their new routes meet setup at zero.
proc setup_ps {} {
  expr {[sta::worst_slack_cmd max] * 1e12}
}

set margin [setting GROUTE_SETUP_MARGIN 15]
# Slew and load are repaired with scan_en free, as in stage place: the
# functional SDC holds it by case analysis, which hides its nets from
# repair_design, and the gate clones of stage cts load it further. On the
# extracted routes of run centre-1 (commit 061d69d), 213 of the 396 pins
# over 320 ps at SS were scan-enable and scan-input pins, worst 579 ps at
# the prediction queue's gate clones. The other pins read up to 401 ps,
# 25% over the limit that repair had met on the global routes, so repair
# here aims at the limit less GROUTE_SLEW_MARGIN percent.
set slew_margin [setting GROUTE_SLEW_MARGIN 20]
proc repair_electrical {slew_margin} {
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin $slew_margin
  set_case_analysis 0 [get_ports scan_en]
}
set passes 5
for {set pass 1} {$pass <= $passes} {incr pass} {
  set before [setup_ps]
  if {$pass > 1} {
    write_db $out/pass_$pass.odb
  }
  global_route -start_incremental
  repair_electrical $slew_margin
  repair_timing -setup -setup_margin $margin
  detailed_placement
  check_placement -verbose
  set report $out/congestion_$pass.rpt
  file delete -force $report
  global_route -end_incremental -congestion_report_file $report {*}$route_options
  set regions [overflow_regions $report]
  estimate_parasitics -global_routing
  set after [setup_ps]
  puts [format "groute: repair pass %d setup %.1f -> %.1f ps, %d overflowing regions" $pass $before $after $regions]
  if {$regions > 10} {
    error "groute: $regions overflowing regions after pass $pass"
  }
  if {$after >= 0.0} {
    break
  }
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  > $out/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  > $out/hold.rpt
report_design_area
check_antennas

# DECAP
# Decap goes in ahead of detailed routing, so that the router sees it. Cells
# dropped in after routing can sit too close to its wires. Every decap cell
# is an even number of sites wide, so fill cells close the odd gaps.
set decap {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend decap ${cell}_ASAP7_75t_$vt
  }
}
filler_placement -prefix DECAP_ $decap
global_connect

save_stage groute
