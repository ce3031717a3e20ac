source [file dirname [info script]]/common.tcl

read_db $build/scan_stitch/vps.odb
read_sdc $sdc_file
set_parasitics
set_dont_use $dont_use
set out $build/cts
file mkdir $out

set block [ord::get_db_block]
set core [ord::get_db_core]
set left [$core xMin]
set width [expr {[$core xMax] - [$core xMin]}]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]

proc insts_of {master_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# GATE CLONES
# Some gates' registers lie in groups far apart, and the tree builder's
# H-tree then puts their leaf buffers in the empty middle. Each group
# further than 20 um along the strip from the last gets a clone of the gate
# beside it, and the gate moves to its own group.
set group_gap [expr {20 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
set clones 0
foreach gate [insts_of ICG*] {
  set sinks {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $x $y $iterm]
    }
  }
  set groups {}
  set group {}
  foreach sink [lsort -integer -index 0 $sinks] {
    if {[llength $group] && [lindex $sink 0] - [lindex $group end 0] > $group_gap} {
      lappend groups $group
      set group {}
    }
    lappend group $sink
  }
  lappend groups $group
  if {[llength $groups] < 2} {
    continue
  }
  set index 0
  foreach group $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 0}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
    if {$index == 0} {
      $gate setLocation $x $y
      incr index
      continue
    }
    set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone_$index"]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set output [odb::dbNet_create $block "[$gate getName]_clone_${index}_gclk"]
    [$clone findITerm GCLK] connect $output
    foreach sink $group {
      [lindex $sink 2] disconnect
      [lindex $sink 2] connect $output
    }
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    incr index
    incr clones
  }
}
puts "cts: $clones gate clones"
detailed_placement

# SRAM CLOCK PINS OFF THE TREE
# The tree builder would put the macros on a tree of their own, clocked well
# ahead of the registers that talk to them. They are hung on the register
# tree once it is built.
set clock [[$block findBTerm clk] getNet]
set srams [insts_of fakeram_256x128]
foreach inst $srams {
  [$inst findITerm clk] disconnect
}

# TRUNK
# clk enters at the middle of the north edge. A binary tree of equal arms
# runs along the middle of the strip to eight taps, each at the centre of
# an eighth of the core, so every tap sees the same wire and buffer depth.
proc add_buffer {name cell x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

set sinks {}
foreach iterm [$clock getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks $iterm
  }
}
foreach iterm $sinks {
  $iterm disconnect
}

# A trunk buffer that would fall on a macro moves to the nearer side of it,
# into the channel or span beside it, so legalisation does not carry it off.
set macro_spans {}
foreach inst [insts_of fakeram_256x128] {
  set box [$inst getBBox]
  lappend macro_spans [list [$box xMin] [$box xMax]]
}
proc off_macros {x} {
  set clear [expr {2 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  foreach span $::macro_spans {
    lassign $span low high
    if {$x > $low - $clear && $x < $high + $clear} {
      if {$x - $low < $high - $x} {
        return [expr {$low - $clear}]
      }
      return [expr {$high + $clear}]
    }
  }
  return $x
}
proc add_trunk_buffer {name cell x y input} {
  return [add_buffer $name $cell [off_macros $x] $y $input]
}

# An arm longer than 60 um gets a repeater at its middle. On the global
# routes of run clone-1 the first left arm (107 um) took 100 ps of wire
# delay and 302 ps of slew against 19 ps on the right one, because the
# router bent it over other layers, and the taps under it came up to 150 ps
# late. Halved, an arm's wire delay falls to about a quarter.
set trunk_nets [list [$clock getName]]
set level [list [add_trunk_buffer clock_root BUFx16f_ASAP7_75t_L [expr {$left + $width / 2}] $middle $clock]]
lappend trunk_nets [[lindex $level 0] getName]
set long_arm [expr {60 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
foreach {depth cell} {1 BUFx16f_ASAP7_75t_L 2 BUFx16f_ASAP7_75t_L 3 BUFx12f_ASAP7_75t_L} {
  set count [expr {1 << $depth}]
  set next {}
  for {set i 0} {$i < $count} {incr i} {
    set x [expr {$left + (2 * $i + 1) * $width / (2 * $count)}]
    set parent_x [expr {$left + (2 * ($i / 2) + 1) * $width / $count}]
    set input [lindex $level [expr {$i / 2}]]
    if {abs($x - $parent_x) > $long_arm} {
      set input [add_trunk_buffer clock_trunk_${depth}_${i}_repeater BUFx16f_ASAP7_75t_L \
        [expr {($x + $parent_x) / 2}] $middle $input]
      lappend trunk_nets [$input getName]
    }
    set name [expr {$depth == 3 ? "clock_tap_$i" : "clock_trunk_${depth}_$i"}]
    set output [add_trunk_buffer $name $cell $x $middle $input]
    lappend next $output
    if {$depth < 3} {
      lappend trunk_nets [$output getName]
    }
  }
  set level $next
}
set taps $level

# The trunk's nets keep twice the spacing on M4 to M7, which keeps
# neighbours off them, at the layers' default width. Twice the width (0.048
# and 0.064 um) is not in the width tables of these layers, and on full-3
# the router left 108 "Rect Only" violations where such wires met vias; the
# next allowed widths (0.12 and 0.16 um) take three tracks or more.
create_ndr -name clock_trunk \
  -width {M4 0.024 M5 0.024 M6 0.032 M7 0.032} \
  -spacing {M4 0.048 M5 0.048 M6 0.064 M7 0.064}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net $net
}
puts "cts: [llength $trunk_nets] trunk nets with the double rule"

# Each register and clock gate joins the tap of its eighth of the strip.
foreach iterm $sinks {
  lassign [$iterm getAvgXY] found x y
  set tap [expr {min(7, max(0, int(($x - $left) * 8 / $width)))}]
  $iterm connect [lindex $taps $tap]
}

# LOCAL TREES
# Every tap net, every gated clock and clk_axi get a tree of their own; the
# trunk is left as it is.
set clock_nets {}
foreach net $taps {
  lappend clock_nets [$net getName]
}
# The tree builder reads the net list as one string, which loses the
# escapes in the gated clocks' names, so those nets are renamed first.
set gated 0
foreach gate [insts_of ICG*] {
  set net [[$gate findITerm GCLK] getNet]
  $net rename gated_clock_$gated
  lappend clock_nets gated_clock_$gated
  incr gated
}
lappend clock_nets [[[$block findBTerm clk_axi] getNet] getName]
clock_tree_synthesis -clk_nets $clock_nets -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -apply_ndr none

# TREE BUFFERS AT THEIR SINKS
# The tree builder puts its branch buffers on the points of an H-tree, and
# one that falls on a macro or in a full channel is legalized away from its
# sinks: on full-3's tree 131 of 2,655 tree buffers stood more than 10 um
# from the middle of their sinks, up to 50.6 um, and the driver of 19 sinks
# at x 154 to 160 um stood at x 119.3 um, in the next channel. Each tree
# buffer moves to the middle of its sinks, in three sweeps so that a
# parent follows its moved children, and the tree is legalized again.
set moves 0
for {set sweep 0} {$sweep < 3} {incr sweep} {
  foreach inst [insts_of BUF*] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set box [[$iterm getInst] getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    if {!$count} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {$sum_x / $count - [$box getDX] / 2}]
    set y [expr {$sum_y / $count - [$box getDY] / 2}]
    if {abs($x - [$box xMin]) + abs($y - [$box yMin]) > [ord::microns_to_dbu 5.0]} {
      $inst setLocation $x $y
      incr moves
    }
  }
}
puts "cts: $moves tree buffer moves to the middle of their sinks"
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM CLOCK PINS ON THE TREE
# Each macro takes the clock of the register tree's leaf buffer nearest to
# its clock pin.
proc nearest_leaf {x y} {
  set best NULL
  set distance 1e12
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_leaf* [$inst getName]]} {
      continue
    }
    lassign [[$inst findITerm Y] getAvgXY] found px py
    set here [expr {abs($px - $x) + abs($py - $y)}]
    if {$here < $distance} {
      set distance $here
      set best [[$inst findITerm Y] getNet]
    }
  }
  return $best
}

foreach inst $srams {
  set pin [$inst findITerm clk]
  set box [$pin getBBox]
  $pin connect [nearest_leaf [$box xCenter] [$box yCenter]]
}
estimate_parasitics -placement

# TAP LATENCIES
# The local trees differ in size, so the taps whose registers see the
# earliest clock get delay buffers ahead of them until every eighth of the
# strip is within a few picoseconds of the latest. clk_axi is padded the
# same way to the latency of clk.
proc segment_latencies {clock} {
  set sums [dict create]
  set counts [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies fakeram_256x128] $clock] {
    set x [lindex [[sta::sta_to_db_pin $pin] getAvgXY] 1]
    set segment [expr {min(7, max(0, int(($x - $::left) * 8 / $::width)))}]
    if {![dict exists $sums $segment]} {
      dict set sums $segment 0.0
    }
    dict set sums $segment [expr {[dict get $sums $segment] + [dict get $corners slow]}]
    dict incr counts $segment
  }
  set means [dict create]
  dict for {segment sum} $sums {
    dict set means $segment [expr {$sum / [dict get $counts $segment]}]
  }
  return $means
}

proc pad_ahead {loads count name} {
  set pins [get_pins $loads]
  for {set i 0} {$i < $count} {incr i} {
    set net [get_name [get_nets -of_objects [lindex $pins 0]]]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $net -load_pins $pins \
      -buffer_name ${name}_$i -net_name ${name}_$i
  }
}

# A BUFx4 ahead of a tap adds about 22 ps at SS.
set step 22e-12
for {set pass 0} {$pass < 3} {incr pass} {
  set means [segment_latencies clk]
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  set padded 0
  dict for {segment mean} $means {
    set count [expr {int(($latest - $mean) / $step)}]
    puts [format "cts: tap %d mean latency %.1f ps, %d pads" $segment [expr {$mean * 1e12}] $count]
    if {$count > 0} {
      pad_ahead clock_tap_$segment/A $count clock_pad_${pass}_$segment
      incr padded
    }
  }
  detailed_placement
  estimate_parasitics -placement
  if {!$padded} {
    break
  }
}

# A pad is a 22 ps step, so what is left is trimmed by the size of each
# early tap's own buffer. The size moves its delay by a few picoseconds
# either way, so every size is tried and the one nearest the latest tap
# is kept.
set tap_sizes {BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set means [segment_latencies clk]
set latest [tcl::mathfunc::max {*}[dict values $means]]
dict for {segment mean} $means {
  if {$latest - $mean < 5e-12} {
    continue
  }
  set best [[[ord::get_db_block] findInst clock_tap_$segment] getMaster]
  set best [$best getName]
  set best_gap [expr {abs($latest - $mean)}]
  foreach size $tap_sizes {
    replace_cell clock_tap_$segment $size
    estimate_parasitics -placement
    set gap [expr {abs($latest - [dict get [segment_latencies clk] $segment])}]
    if {$gap < $best_gap} {
      set best $size
      set best_gap $gap
    }
    if {$best_gap < 3e-12} {
      break
    }
  }
  replace_cell clock_tap_$segment $best
  puts [format "cts: tap %d at %.1f ps against %.1f, %s leaves %.1f ps" \
    $segment [expr {$mean * 1e12}] [expr {$latest * 1e12}] $best [expr {$best_gap * 1e12}]]
}
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement

# clk_axi is padded in rounds, since a chain of pads can add more than the
# step each.
set clock_mean [tcl::mathfunc::max {*}[dict values [segment_latencies clk]]]
set axi_root [get_full_name [lindex [get_pins -of_objects [get_nets clk_axi] -filter "direction == input"] 0]]
for {set pass 0} {$pass < 4} {incr pass} {
  set axi_mean [tcl::mathfunc::max {*}[dict values [segment_latencies clk_axi]]]
  set count [expr {int(0.8 * ($clock_mean - $axi_mean) / $step)}]
  puts [format "cts: clk_axi latency %.1f ps against %.1f ps, %d pads" [expr {$axi_mean * 1e12}] [expr {$clock_mean * 1e12}] $count]
  if {$count <= 0} {
    break
  }
  pad_ahead $axi_root $count clock_axi_pad_$pass
  detailed_placement
  estimate_parasitics -placement
}

# PORT REGISTERS
# signoff holds every register at a data port of clk within 5% of the period
# of the mean clock arrival of all its registers. About half the registers
# sit behind a clock gate and come later than the free ones, so the mean
# lies late of the free registers, and the port registers, nearly all free,
# come early: in the estimate after the tree with gate clones they spread
# from 46.1 ps early to 4.5 ps late of the mean (run clone-1). On each leaf
# net, the port registers that are early of the mean get a BUFx4 ahead of
# them for each 22 ps, rounded to the nearest.
source [file dirname [info script]]/port_registers.tcl
set port_registers [port_registers]

# A port register behind a clock gate can come late of the mean instead:
# on run trunk-1's tree, with every register on a port path counted, one
# came 60.5 ps late in the estimate after the tree (a probe that moved it up
# two levels left 22.5 ps, run late-probe). A register more than 25 ps late
# has its clock pin moved up its own branch, to the net ahead of its leaf
# buffer, a level at a time, at most three times, and never past the gate
# or onto the trunk and taps. The register stays on the same clock and gate.
proc late_port_pins {limit} {
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  set times [lmap corners [dict values $latencies] {dict get $corners slow}]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set late {}
  dict for {pin corners} $latencies {
    if {[dict exists $::port_registers [string map {\\ {}} [sta::get_full_name [$pin instance]]]]
        && [dict get $corners slow] - $mean > $limit} {
      lappend late $pin
    }
  }
  return $late
}
for {set pass 0} {$pass < 3} {incr pass} {
  set moved 0
  foreach pin [late_port_pins 25e-12] {
    set iterm [sta::sta_to_db_pin $pin]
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
    incr moved
  }
  puts "cts: $moved late port registers moved up a level"
  estimate_parasitics -placement
  if {!$moved} {
    break
  }
}

proc early_port_groups {} {
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  set times [lmap corners [dict values $latencies] {dict get $corners slow}]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set groups [dict create]
  dict for {pin corners} $latencies {
    if {![dict exists $::port_registers [string map {\\ {}} [sta::get_full_name [$pin instance]]]]} {
      continue
    }
    set net [sta::get_full_name [get_nets -of_objects $pin]]
    dict lappend groups $net [list $pin [dict get $corners slow]]
  }
  return [list $mean $groups]
}
for {set pass 0} {$pass < 2} {incr pass} {
  lassign [early_port_groups] mean groups
  set padded 0
  set index 0
  dict for {net members} $groups {
    set group_mean [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
    set count [expr {int(($mean - $group_mean) / $step + 0.5)}]
    set pins [lmap member $members {lindex $member 0}]
    for {set i 0} {$i < $count} {incr i} {
      set name clock_port_pad_${pass}_${index}_$i
      set now [sta::get_full_name [get_nets -of_objects [lindex $pins 0]]]
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $now -load_pins $pins \
        -buffer_name $name -net_name $name
      incr padded
    }
    incr index
  }
  puts [format "cts: port registers against a mean of %.1f ps, %d pads" [expr {$mean * 1e12}] $padded]
  detailed_placement
  estimate_parasitics -placement
  if {!$padded} {
    break
  }
}
detailed_placement
estimate_parasitics -placement

# SCAN ORDER BY LEAF NET
# The chains were stitched by location before the tree, which then split
# neighbouring flops over different leaf nets and gates: on full-3's tree
# 11,863 of 17,579 scan links crossed leaf nets, and hold repair spent
# 3,208 cells, most of them on scan inputs. Each chain now visits its flops
# by gate branch and leaf net, keeping its flops, length and end cells.
source [file dirname [info script]]/scan_reorder.tcl

# The tree before repair is kept for the clock report.
write_db $out/tree.odb

# TIMING REPAIR AFTER THE TREE
# The SDC counts port budgets from the built tree, so it is read again.
# Each macro input needs about 50 ps of hold, so hold repair may add a few
# cells per pin, and the kit's delay cells, which fall under the xp bar,
# are freed for this step.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
# Hold is repaired with scan_en free, so that the shift paths from each
# scan flop to the next and the scan-enable tree from the port are repaired
# with the functional ones; setup is
# repaired in functional mode. Margins are in the libraries' unit, ps.
# Hold is repaired to zero here: between the tree and the routes it moved
# by up to 19 ps (full-5: +0.09 ps after the tree, -19.3 ps on the global
# routes), and stage eco repairs it on extracted parasitics with its own
# margin. The value 0.010 stood here until full-7, meant as 10 ps.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
# As in the shift SDC, scan_en has a budget against clk_axi as well.
set_input_delay {*}[at_mean_arrival clk_axi] -min 0 -add_delay [get_ports scan_en]
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0 -max_buffer_percent 100
set_case_analysis 0 [get_ports scan_en]
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -setup -setup_margin 0.0
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
dict for {segment mean} [segment_latencies clk] {
  puts [format "cts: tap %d mean latency %.1f ps" $segment [expr {$mean * 1e12}]]
}
dict for {segment mean} [segment_latencies clk_axi] {
  puts [format "cts: clk_axi mean latency %.1f ps" [expr {$mean * 1e12}]]
}
report_clock_skew > $out/skew.rpt
report_clock_latency > $out/latency.rpt
report_checks -path_delay max -format full_clock_expanded -digits 1 > $out/setup.rpt
report_checks -path_delay min -format full_clock_expanded -digits 1 > $out/hold.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

# Buffers from repair and the tree join the supplies here.
global_connect

save_stage cts
