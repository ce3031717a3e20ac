source [file dirname [info script]]/common.tcl

# One round of stage eco, in a session of its own: the routed database
# ECO_DB_IN is extracted and timed, and, with ECO_REPAIR = 1 and a miss,
# repaired and written to ECO_DB_OUT with the changed nets unrouted, for
# flow/eco_route.tcl. ECO_TAG names the round's reports. ECO_STATUS gets
# "met" when nothing misses, "missed" when the session only times, and
# "route" when the database waits for the router.
set db_in $::env(ECO_DB_IN)
set tag $::env(ECO_TAG)
read_db $db_in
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
# EST-0104 (run eco-2 and a probe). So the stage runs in rounds, each on the
# extraction of the last one's routes, and the hold cells are kept short of
# wire (see REPAIR).
exec env DB=$db_in SPEF=$out/$tag.spef \
  openroad -exit -no_init -no_splash -threads $::env(NUM_THREADS) \
  [file dirname [info script]]/extract.tcl >@ stdout 2>@ stderr
read_spef -corner slow $out/$tag.spef
read_spef -corner fast $out/$tag.spef
# The SDC is read once the parasitics are in, so that its port budgets count
# from the mean arrival on the extracted clock; read before them, it would
# take the register nearest the mean of a clock without wire. signoff also
# reads its SDC after the parasitics, with one corner a session, so its
# reference register can differ from the one chosen here for both corners.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Hold is judged with scan_en free, as in the shift SDC, which times the
# shift paths, the functional ones and the scan-enable tree from the port
# together. The shift SDC gives scan_en a budget against each clock, so the
# -min delay against clk_axi is added to the functional SDC's against clk;
# the case analysis hides it in functional mode. Setup is judged in
# functional mode, which has the faster clocks. Slack is in the libraries'
# unit, ps.
set_input_delay {*}[at_mean_arrival clk_axi] -min 0 -add_delay [get_ports scan_en]
proc scan_en_free {} {
  unset_case_analysis [get_ports scan_en]
}
proc functional {} {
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
# Clock slew at the typical corner (see CLOCK SLEW below).
set clock_slew_limit [setting CLOCK_SLEW_LIMIT 55]
set clock_slew_list $out/clock_slew_$tag.txt
set typical [lmap lib [setting LIB_SLOW [kit_libraries SS]] {string map {_SS_ _TT_} $lib}]
exec env DB=$db_in SPEF=$out/$tag.spef CLOCK_SLEW_NETS=$clock_slew_list LIB_SLOW=$typical \
  CLOCK_SLEW_LIMIT=$clock_slew_limit \
  openroad -exit -no_init -no_splash -threads $::env(NUM_THREADS) \
  [file dirname [info script]]/clock_slew.tcl >@ stdout 2>@ stderr
set stream [open $clock_slew_list]
set clock_slew_nets [lsearch -all -inline -not [split [string trim [read $stream]] "\n"] {}]
close $stream
puts "eco: $tag has [llength $clock_slew_nets] clock nets with pins over $clock_slew_limit ps at the typical corner"

lassign [routed_slack] setup hold electrical
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out/setup_$tag.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $out/hold_$tag.rpt
report_check_types -max_slew -max_capacitance -violators > $out/electrical_$tag.rpt

# PORT REGISTERS ON THE EXTRACTED CLOCK
# signoff holds each port register of clk within 53.6 ps of the mean
# arrival at every corner. Stage cts set them by the placement estimate;
# on full-3's global routes 12 output registers of tap 2 came 66 ps late. In
# the rounds that do clock work, the port registers are judged here on the
# extracted clock, before repair, and changed after it (see CLOCK SLEW): a
# register more than 40 ps late at either corner has its clock pin moved up
# a level of its branch, as stage cts does, and the registers of one leaf
# net that lie more than 30 ps early at the slow corner get a BUFx4 ahead
# of them for each 22 ps.
set late_port_pins {}
set early_port_groups {}
# Splits a clock net whose sinks span more than min_span um, and returns
# its pin count, span, group count and pins moved, or nothing.
proc split_clock_net {net tag counter {min_span 0.0}} {
  upvar $counter cloned
  set block [ord::get_db_block]
  if {[$net getFirstOutput] eq "NULL"} {
    return {}
  }
  set driver [[$net getFirstOutput] getInst]
  set master [$driver getMaster]
  if {![regexp {^(BUF|ICG)} [$master getName]]} {
    return {}
  }
  set xs {}
  set ys {}
  set terms {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [box_centre [[$iterm getInst] getBBox]] x y
      lappend xs $x
      lappend ys $y
      lappend terms $iterm
    }
  }
  if {[llength $terms] < 2} {
    return {}
  }
  # The pins are ordered along the longer side of their box.
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                  >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sinks {}
  foreach x $xs y $ys iterm $terms {
    lappend sinks [list [expr {$axis ? $y : $x}] $iterm]
  }
  # The sinks, in order along that side, are cut at the widest gaps into
  # as many groups as 25 um of span and eight pins a group call for; the
  # group nearest the driver stays on it, and each other group gets a
  # clone of its own.
  set sinks [lsort -integer -index 0 $sinks]
  set count [llength $sinks]
  set span [expr {([lindex $sinks end 0] - [lindex $sinks 0 0]) / 1000.0}]
  if {$span <= $min_span} {
    return {}
  }
  set groups [expr {max(2, int(ceil($span / 25.0)), int(ceil($count / 8.0)))}]
  set groups [expr {min($groups, $count)}]
  set gaps {}
  for {set i 1} {$i < $count} {incr i} {
    lappend gaps [list [expr {[lindex $sinks $i 0] - [lindex $sinks $i-1 0]}] $i]
  }
  set cuts [lsort -integer [lmap gap [lrange [lsort -integer -decreasing -index 0 $gaps] 0 $groups-2] {lindex $gap 1}]]
  set parts {}
  set first 0
  foreach cut [concat $cuts $count] {
    lappend parts [lrange $sinks $first $cut-1]
    set first $cut
  }
  set driver_x [lindex [box_centre [$driver getBBox]] $axis]
  set near 0
  set near_distance Inf
  for {set i 0} {$i < [llength $parts]} {incr i} {
    set distance [expr {abs([group_x [lindex $parts $i]] - $driver_x)}]
    if {$distance < $near_distance} {
      set near $i
      set near_distance $distance
    }
  }
  # A driver that stands far from the group it keeps moves to that
  # group's middle: on full-3 the driver of the moved port registers' net
  # stood 40 um from all 19 of its sinks.
  set kept [lindex $parts $near]
  set kept_x 0
  set kept_y 0
  foreach sink $kept {
    lassign [box_centre [[[lindex $sink 1] getInst] getBBox]] x y
    incr kept_x $x
    incr kept_y $y
  }
  set kept_x [expr {$kept_x / [llength $kept]}]
  set kept_y [expr {$kept_y / [llength $kept]}]
  lassign [box_centre [$driver getBBox]] driver_centre_x driver_centre_y
  if {abs($kept_x - $driver_centre_x) + abs($kept_y - $driver_centre_y) > [ord::microns_to_dbu 10.0]} {
    $driver setLocation [expr {$kept_x - [$master getWidth] / 2}] [expr {$kept_y - [$master getHeight] / 2}]
    $driver setPlacementStatus PLACED
  }
  set moved 0
  for {set i 0} {$i < [llength $parts]} {incr i} {
    if {$i == $near} {
      continue
    }
    set far [lindex $parts $i]
    set clone [odb::dbInst_create $block $master clock_split_${tag}_$cloned]
    set clone_net [odb::dbNet_create $block clock_split_net_${tag}_$cloned]
    $clone_net setSigType CLOCK
    foreach iterm [$driver getITerms] {
      set mterm [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$clone findITerm $mterm] connect [$iterm getNet]
      } elseif {[$iterm isOutputSignal]} {
        [$clone findITerm $mterm] connect $clone_net
      }
    }
    set sum_x 0
    set sum_y 0
    foreach sink $far {
      set iterm [lindex $sink 1]
      lassign [box_centre [[$iterm getInst] getBBox]] x y
      incr sum_x $x
      incr sum_y $y
      $iterm disconnect
      $iterm connect $clone_net
    }
    $clone setLocation [expr {$sum_x / [llength $far] - [$master getWidth] / 2}] \
      [expr {$sum_y / [llength $far] - [$master getHeight] / 2}]
    $clone setPlacementStatus PLACED
    incr moved [llength $far]
    incr cloned
  }
  return [list $count $span [llength $parts] $moved]
}
if {$::env(ECO_CLOCK_SLEW)} {
  source [file dirname [info script]]/port_registers.tcl
  set port_registers [port_registers]
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  set means {}
  foreach corner {slow fast} {
    set times [lmap corners [dict values $latencies] {dict get $corners $corner}]
    dict set means $corner [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  set early_pins {}
  dict for {pin corners} $latencies {
    if {![dict exists $port_registers [string map {\\ {}} [sta::get_full_name [$pin instance]]]]} {
      continue
    }
    set late 0.0
    foreach corner {slow fast} {
      set late [expr {max($late, [dict get $corners $corner] - [dict get $means $corner])}]
    }
    set early [expr {[dict get $means slow] - [dict get $corners slow]}]
    if {$late > 40e-12} {
      lappend late_port_pins [sta::sta_to_db_pin $pin]
    } elseif {$early > 30e-12} {
      dict lappend early_pins [sta::get_full_name [get_nets -of_objects $pin]] [list $pin $early]
    }
  }
  dict for {net members} $early_pins {
    set early [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
    lappend early_port_groups [list $net [lmap member $members {lindex $member 0}] \
      [expr {int($early / 22e-12 + 0.5)}]]
  }
  puts "eco: $tag has [llength $late_port_pins] port registers over 40 ps late and\
    [llength $early_port_groups] leaf nets with port registers over 30 ps early"
}

set status [open $::env(ECO_STATUS) w]
set clock_work [expr {$::env(ECO_CLOCK_SLEW)
  && [llength $clock_slew_nets] + [llength $late_port_pins] + [llength $early_port_groups]}]
if {$setup >= 0 && $hold >= 0 && $electrical == 0 && !$clock_work} {
  puts "eco: $tag meets setup, hold, slew and load limits"
  puts $status met
  close $status
  exit
}
puts $status missed
close $status
if {!$::env(ECO_REPAIR)} {
  exit
}

# STATE BEFORE THE EDITS
# A cell is recorded by its footprint, not its name: the size, the pin
# shapes and the obstructions on routing layers. The kit draws each cell
# alike in its three threshold libraries (they differ only in the implant
# layer), so a threshold swap keeps the footprint, the cell stays where it
# is, and its nets keep their wires. In full-10 every change, threshold
# swaps among them, sent its nets back to the router, and the cut's rounds
# read +5.07 and +6.90 ps and -7.10 and -4.42 ps once rerouted.
set footprint_of [dict create]
set footprint_ids [dict create]
proc footprint {master} {
  set name [$master getName]
  if {![dict exists $::footprint_of $name]} {
    set shape [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend shape [list [$mterm getName] [[$box getTechLayer] getName] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    foreach box [$master getObstructions] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > 0} {
        lappend shape [list OBS [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {![dict exists $::footprint_ids $shape]} {
      dict set ::footprint_ids $shape footprint[dict size $::footprint_ids]
    }
    dict set ::footprint_of $name [dict get $::footprint_ids $shape]
  }
  return [dict get $::footprint_of $name]
}

proc inst_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [footprint [$inst getMaster]] [$inst getLocation] [$inst getOrient]]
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
      lappend list [list [$inst getName] [[$iterm getMTerm] getName] [footprint [$inst getMaster]] \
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
# Sizing moves pins and the router then takes new tracks, so repair aims
# ECO_SLEW_MARGIN percent under the limit: on full-9 the same pins stood
# over it after both rounds.
repair_design -slew_margin [setting ECO_SLEW_MARGIN 5]
lassign [routed_slack] setup hold electrical

# SLEW ON LONG ROUTED NETS
# repair_design can leave a miss whose cause is the routed wire: on full-10's
# base it found place13337/A and place13339/A at 320.8 and 320.6 ps, on a
# net of about 105 um from a BUFx3 (place13340), and changed nothing, in
# both rounds. A buffer or inverter that drives such a miss is replaced in
# place by the size of about twice its drive and legalized with the other
# changed cells, and its nets are routed again. A miss with another driver
# is named in the log and left to the limits' check.
set stronger {
  BUFx2 BUFx4f BUFx3 BUFx6f BUFx4 BUFx8 BUFx4f BUFx8 BUFx5 BUFx10 BUFx6f BUFx12f
  BUFx8 BUFx16f BUFx10 BUFx16f BUFx12 BUFx16f BUFx12f BUFx16f
  INVx1 INVx2 INVx2 INVx4 INVx3 INVx6 INVx4 INVx8 INVx5 INVx11 INVx6 INVx11 INVx8 INVx13
}
proc upsize_slew_drivers {report} {
  set stream [open $report]
  set lines [split [read $stream] "\n"]
  close $stream
  set drivers {}
  foreach line $lines {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
      lappend drivers [get_full_name [get_cells -of_objects $driver]]
    }
  }
  set count 0
  foreach name [lsort -unique $drivers] {
    set inst [[ord::get_db_block] findInst $name]
    set master [[$inst getMaster] getName]
    if {![regexp {^([A-Z]+x[0-9]+f?)(_ASAP7_75t_.*)$} $master -> size suffix]
        || ![dict exists $::stronger $size]} {
      puts "eco: slew miss driven by $name ($master), which has no stronger size here"
      continue
    }
    set target [dict get $::stronger $size]$suffix
    puts "eco: $name $master -> $target for a slew miss"
    replace_cell $name $target
    incr count
  }
  return $count
}
if {$electrical > 0} {
  report_check_types -max_slew -max_capacitance -violators > $out/electrical_repair_$tag.rpt
  puts "eco: [upsize_slew_drivers $out/electrical_repair_$tag.rpt] drivers of slew misses upsized"
  routed_slack
}

# LONG NETS
# Up to run full-7, each net with a slew miss here got a BUFx12f beside
# its driver for the loads more than 15 um away. In full-7 that step made
# things worse: the new buffer's net was timed without wire, and once
# routed and extracted the load after one such buffer took 246 ps and the
# worst slew rose to 621 ps. The step is gone; the long nets are met by the
# slew margin of stage groute, before routing, and repair_design above
# works on the extracted wires.
proc box_centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Setup goes before hold: on full-2's routed block, setup repair after hold
# (sizes and threshold swaps) took hold from +0.01 back to -51.5 ps, while
# hold repair keeps the setup slack that it finds.
# Setup repair neither clones gates, nor buffers, nor removes buffers here.
# A new cell's output net has no wire until it is routed and extracted
# (EST-0027), like the long-net buffers above: in run full-8 the cut's first
# round cloned one driver and read +1.06 ps, and once rerouted the clone (a
# BUFx4 for far loads) took 177.6 ps at SS and setup read -68.66 ps, against
# -28.83 ps before the round. The second round's setup repair then stopped
# the session with signal 11 in the rebuffering (rsz::Resizer::stitchTrees).
# Sizing, threshold swaps and pin swaps keep the wires as routed. They still
# move pins and change loads, and the rerouted nets then read worse than the
# round's own view: on full-9 the base's rounds read +0.07 and +0.02 ps and
# -1.70 and -1.1 ps once rerouted, and the cut's second round +1.04 and -0.3
# ps. Repair aims ECO_SETUP_MARGIN ps above zero for that loss, in the
# libraries' unit. Nor does it remove buffers: that joins two routed nets
# into one without wire, and in full-10 the base's second round stopped in
# that move (RSZ-0074: no tree from the global routes for net18810, driven
# by fanout18811, found route to 1 pin of 40).
# Threshold swaps go first, in a pass of their own, since they keep the
# wires (see STATE BEFORE THE EDITS); sizing and pin swaps then take what
# is left. In full-10 the tool's own order took 19 sizes and 22 swaps in
# the cut's first round, and the worst path of its second round ran through
# a buffer sized from BUFx6f to BUFx12f whose stage took 123.3 ps before and
# 137.6 ps after its nets were rerouted.
repair_timing -setup -setup_margin [setting ECO_SETUP_MARGIN 5] -sequence vt_swap
routed_slack
repair_timing -setup -setup_margin [setting ECO_SETUP_MARGIN 5] -skip_gate_cloning -skip_buffering \
  -skip_buffer_removal
routed_slack
# Hold repair puts each delay cell halfway between the driver and the
# load, and times the cell's new nets without wire. In eco-1 such cells drove
# up to half of a long routed net, and one took 380 ps at SS after
# rerouting. Here each new hold cell is moved beside the loads that it
# drives, so that it drives a short net, and the driver keeps the long wire
# that it was already sized for. Setup also keeps a margin against hold
# cells for the wire that repair does not see on the driver's new net.
# Margins are in the libraries' unit, ps. On full-5 a margin of 0.005 ps
# took the round's +0.32 ps to -1.6 ps at sign-off. With 10 ps the round
# added 615 hold cells and rerouted 1,376 nets, and setup fell to -15.3 ps
# after routing (probe eco-long), so hold keeps 3 ps.
# SCAN-ENABLE DELAY
# repair_timing leaves hold misses at SE pins that the scan-enable tree
# feeds from the port: at stage cts of full-13 it found 26 such endpoints,
# worst -10.3 ps at FF on the placement estimate, inserted 4 cells and
# stopped (RSZ-0066). The misses are at flops of late gated branches that
# the tree's shortest branch reaches, against the budget's minimum of 0
# from the mean arrival of clk_axi. Shift mode has about 4.4 ns of setup
# on these paths and functional mode holds scan_en constant, so the whole
# tree may start later: while the worst hold slack of the paths from the
# port is under ECO_SCAN_EN_MARGIN ps, a delay cell goes between the port
# buffer and the tree, and a BUFx8 after the last one drives the tree, so
# that each delay cell drives only the short net to the next cell. The
# cells stand at the port buffer and are legalized with the other new
# cells; each new net is timed without wire until it is routed, which
# counts less delay than it will have.
# The slack is read before the case analysis comes back, which frees the
# paths found.
proc scan_en_hold {} {
  scan_en_free
  set paths [find_timing_paths -from [get_ports scan_en] -path_delay min -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    error "eco: no hold path from scan_en"
  }
  set slack [get_property [lindex $paths 0] slack]
  functional
  return $slack
}
proc insert_scan_en_delay {tag index} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm scan_en] getNet]
  set loads [$port_net getITerms]
  if {[llength $loads] != 1} {
    error "eco: scan_en drives [llength $loads] pins, not one port buffer"
  }
  set port_buffer [[lindex $loads 0] getInst]
  set output [$port_buffer findITerm Y]
  set next_net [$output getNet]
  lassign [$port_buffer getLocation] x y
  set net_in [odb::dbNet_create $block scan_en_delay_${tag}_$index]
  $output disconnect
  $output connect $net_in
  # The first insertion adds the tree's driver too; later ones add a delay
  # cell ahead of the cells already there.
  set cells [list [list scan_en_delay_${tag}_$index HB4xp67_ASAP7_75t_R]]
  if {$index == 0} {
    lappend cells [list scan_en_drive_$tag BUFx8_ASAP7_75t_R]
  }
  set names {}
  foreach cell $cells {
    lassign $cell name master_name
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    [$inst findITerm A] connect $net_in
    if {$cell eq [lindex $cells end]} {
      [$inst findITerm Y] connect $next_net
    } else {
      set net_in [odb::dbNet_create $block ${name}_out]
      [$inst findITerm Y] connect $net_in
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend names $name
  }
  return $names
}
set scan_en_margin [setting ECO_SCAN_EN_MARGIN 10]
set scan_en_slack [scan_en_hold]
puts [format "eco: worst hold from scan_en %.2f ps" $scan_en_slack]
for {set index 0} {$scan_en_slack < $scan_en_margin && $index < 6} {incr index} {
  set cells [insert_scan_en_delay $tag $index]
  set scan_en_slack [scan_en_hold]
  puts [format "eco: %s inserted after the scan_en port buffer, worst hold from scan_en %.2f ps" \
    [join $cells ", "] $scan_en_slack]
}

unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
scan_en_free
repair_timing -hold -hold_margin 3 -setup_margin [setting ECO_HOLD_SETUP_MARGIN 20] \
  -max_buffer_percent 100
functional
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
routed_slack

set hold_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![dict exists $cells_before [$inst getName]] && [string match hold* [$inst getName]]} {
    lappend hold_cells $inst
  }
}
# A chain of hold cells on one connection settles in as many passes.
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $hold_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lassign [box_centre [[$load getInst] getBBox]] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
      foreach port [$net getBTerms] {
        lassign [box_centre [$port getBBox]] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count > 0} {
      set width [[$inst getMaster] getWidth]
      set height [[$inst getMaster] getHeight]
      $inst setLocation [expr {$sum_x / $count - $width / 2}] [expr {$sum_y / $count - $height / 2}]
      $inst setPlacementStatus PLACED
    }
  }
}
puts "eco: [llength $hold_cells] hold cells moved beside their loads"

# CLOCK SLEW
# signoff holds clock pins to 60 ps at the typical corner. A leaf or gated
# net whose clock pins lie far apart takes its slew from the wire, so a
# stronger driver gains little (on trunk-1's global routes, upsizing the
# drivers took 82 pins over 60 ps to 79). Instead, the driver of such a net
# is cloned: each clone takes the driver's inputs and a group of the net's
# clock pins, and stands at their middle. Every group keeps the same depth
# of tree. On full-2's routed block after eco-1, 126 clock pins on 18 nets
# were over 60 ps at the typical corner (worst 291.7 ps, as at sign-off),
# on nets of 5 to 16 pins over 30 to 105 um. A net is left alone where its slew comes from its driver's input
# (the net above is then cloned). The check runs in a session with the
# typical libraries (flow/clock_slew.tcl), and only in the rounds named by
# ECO_CLOCK_SLEW (the first), since the timing of the new clock nets is
# repaired in the next round. The port registers' moves and pads planned
# above are made here too.
proc group_x {group} {
  expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 0}]] / [llength $group]}
}
# The next size of a clock buffer or gate with at least 1.5 times its
# drive, in the same threshold flavour, or NULL.
proc upsized_master {master} {
  set name [$master getName]
  if {![regexp {^(BUF|ICG)x(\d+)(f?)_(ASAP7_75t_\w+)$} $name -> kind size suffix flavour]} {
    return NULL
  }
  set sizes [expr {$kind eq "BUF" ? {4 6f 8 10 12f 16f 24} : {1 2 3 4 5}}]
  foreach candidate $sizes {
    if {[string trimright $candidate f] >= 1.5 * $size} {
      set bigger [[ord::get_db] findMaster ${kind}x${candidate}_$flavour]
      if {$bigger ne "NULL"} {
        return $bigger
      }
    }
  }
  return NULL
}
if {$::env(ECO_CLOCK_SLEW)} {
  set block [ord::get_db_block]
  set cloned 0
  set upsized 0
  foreach line $clock_slew_nets {
    lassign $line name worst driver_slew input_slew
    if {$input_slew > $clock_slew_limit && $worst - $driver_slew < 10} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    # A net whose worst pin is within 10 ps of its driver's output slew
    # takes its slew from the driver's load, not from the wire, and its
    # driver is upsized in place, which adds no wire and no level. A split
    # moves wire to the net above instead: in full-7 the clone of a gated
    # leaf stood far from its clock gate, whose output then took 141.5 ps
    # to reach it, and the gated registers came 130 ps late.
    if {$worst - $driver_slew < 10} {
      set driver [[$net getFirstOutput] getInst]
      set bigger [upsized_master [$driver getMaster]]
      if {$bigger ne "NULL"} {
        set was [[$driver getMaster] getName]
        $driver swapMaster $bigger
        incr upsized
        puts [format "eco: %s (%.1f ps at the typical corner, %.1f ps at its driver) driver %s upsized from %s to %s" \
          $name $worst $driver_slew [$driver getName] $was [$bigger getName]]
        continue
      }
    }
    set split [split_clock_net $net $tag cloned]
    if {[llength $split]} {
      lassign $split count span parts moved
      puts [format "eco: %s (%.1f ps at the typical corner, %d clock pins over %.1f um) split in %d, %d pins moved" \
        $name $worst $count $span $parts $moved]
    }
  }
  puts "eco: $upsized clock drivers upsized, $cloned cloned"

  set moved 0
  set loaded_nets [dict create]
  foreach iterm $late_port_pins {
    set leaf [[$iterm getNet] getFirstOutput]
    if {$leaf eq "NULL"} {
      continue
    }
    set buffer [$leaf getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]
        || [regexp {^clock_(root|trunk|tap)} [$buffer getName]]} {
      continue
    }
    set upper [[$buffer findITerm A] getNet]
    $iterm disconnect
    $iterm connect $upper
    dict set loaded_nets [$upper getName] $upper
    incr moved
  }
  # A moved register joins a net whose other sinks can stand far off: on
  # full-3, twelve moved registers hung 40 um from their new driver and
  # took 227 ps of clock slew at the typical corner. Each net that the
  # moves loaded is split where its sinks spread over more than 25 um.
  set split_nets 0
  dict for {name net} $loaded_nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [regexp {^clock_(root|trunk|tap)} [[$driver getInst] getName]]} {
      continue
    }
    if {[llength [split_clock_net $net $tag cloned 25.0]]} {
      incr split_nets
    }
  }
  puts "eco: $split_nets nets loaded by the moves split, $cloned clock drivers cloned in all"
  set pads 0
  set index 0
  foreach group $early_port_groups {
    lassign $group net pins count
    for {set i 0} {$i < $count} {incr i} {
      set name clock_port_pad_${tag}_${index}_$i
      set now [get_full_name [get_nets -of_objects [lindex $pins 0]]]
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $now -load_pins $pins \
        -buffer_name $name -net_name $name
      incr pads
    }
    incr index
  }
  puts "eco: $moved late port registers moved up a level, $pads pads ahead of early ones"

  # LOADS OF THE CLOCK EDITS
  # Each clone loads its driver's inputs once more, the enable and scan_en
  # of a clock gate among them, and on full-3 such scan-enable pins were
  # among the 121 over the slew limit at sign-off. Slew and load are
  # repaired again on what the edits loaded.
  scan_en_free
  repair_design
  functional
}

# Cells that repair left alone are locked while the new, resized and moved
# ones are legalized, so that only those move.
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} {
    continue
  }
  if {[lrange [dict get $cells_before $name] 0 1] eq [list [footprint [$inst getMaster]] [$inst getLocation]]} {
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

# TRUNK RULE
# Stage cts of commits up to this one gives the trunk's nets a rule of
# twice the width on M4 to M7 (0.048 and 0.064 um). Those widths are not in
# the layers' width tables (0.024, 0.12, ... on M4 and M5; 0.032, 0.16, ...
# on M6 and M7), and where the wide wires meet vias the router leaves
# "Rect Only" violations: 84 of the 102 after the tenth iteration of
# full-3's detailed route, all on trunk nets. The rule keeps its double
# spacing and takes the default width, and its nets are routed again.
set trunk_nets {}
foreach ndr [[ord::get_db_block] getNonDefaultRules] {
  set widened 0
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getRoutingLevel] == 0} {
      continue
    }
    set rule [$ndr getLayerRule $layer]
    if {$rule ne "NULL" && [$rule getWidth] != [$layer getWidth]} {
      puts "eco: rule [$ndr getName] on [$layer getName]: width [$rule getWidth] -> [$layer getWidth] (database units)"
      $rule setWidth [$layer getWidth]
      set widened 1
    }
  }
  if {$widened} {
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getNonDefaultRule] eq $ndr} {
        lappend trunk_nets [$net getName]
      }
    }
  }
}
puts "eco: [llength $trunk_nets] nets with a rule of default width now"

# REROUTE
# Every net whose pins changed, moved or were resized loses its wires (a
# threshold swap keeps the footprint and so the wires), and
# the router routes those again on the incremental global routes, as do
# the nets whose rule changed above (on their own guides).
set pins_after [net_pins]
set rerouted 0
dict for {name pins} $pins_after {
  if {[lsearch -exact $trunk_nets $name] < 0 && [dict exists $pins_before $name]
      && [dict get $pins_before $name] eq $pins} {
    continue
  }
  set wire [[[ord::get_db_block] findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $out/congestion_$tag.rpt

# The database goes to the router's sessions (flow/eco_route.tcl) with the
# changed nets unrouted and their new global routes as guides.
write_db $::env(ECO_DB_OUT)
set status [open $::env(ECO_STATUS) w]
puts $status route
close $status
