set build $::env(BUILD_DIR)
read_db $build/place/vps.odb

set db [ord::get_db]
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# The clock port behind a clock pin, through buffers, inverters and gates.
proc clock_port {net} {
  for {set depth 0} {$depth < 100} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_center {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# SCAN FLOPS BY CLOCK
set flops {clk {} clk_axi {}}
set ports_of_net {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set key [$net getName]
  if {![dict exists $ports_of_net $key]} {
    dict set ports_of_net $key [clock_port $net]
  }
  set port [dict get $ports_of_net $key]
  if {![dict exists $flops $port]} {
    error "scan_stitch: [$inst getName] is clocked from '$port', not from clk or clk_axi"
  }
  dict lappend flops $port [list $inst {*}[center $inst]]
}
puts "scan_stitch: [llength [dict get $flops clk]] flops on clk, [llength [dict get $flops clk_axi]] on clk_axi"

# ORDER BY LOCATION
# A chain runs through its flops in bands along the longer side of their
# bounding box, turning at the end of each band. The band height is the one
# that makes the wire across a band about equal to the wire along it.
proc serpentine {group start} {
  set xs [lmap flop $group {lindex $flop 1}]
  set ys [lmap flop $group {lindex $flop 2}]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  if {$width >= $height} {
    set along 1
    set across 2
    set base [tcl::mathfunc::min {*}$ys]
  } else {
    set along 2
    set across 1
    set base [tcl::mathfunc::min {*}$xs]
  }
  set band [expr {max(1.0, sqrt(3.0 * $width * $height / [llength $group]))}]

  set bands {}
  foreach flop $group {
    dict lappend bands [expr {int(([lindex $flop $across] - $base) / $band)}] $flop
  }
  set best {}
  set best_distance {}
  foreach reverse_bands {0 1} {
    foreach reverse_first {0 1} {
      set order {}
      set reverse $reverse_first
      set keys [lsort -integer [dict keys $bands]]
      if {$reverse_bands} {
        set keys [lreverse $keys]
      }
      foreach key $keys {
        set row [lsort -integer -index $along [dict get $bands $key]]
        if {$reverse} {
          set row [lreverse $row]
        }
        lappend order {*}$row
        set reverse [expr {!$reverse}]
      }
      set first [lrange [lindex $order 0] 1 2]
      set here [distance $first $start]
      if {$best_distance eq "" || $here < $best_distance} {
        set best $order
        set best_distance $here
      }
    }
  }
  return $best
}

# Chains 0 to 2 share the clk flops in three groups of equal count side by
# side along the strip, each group taken by the chain whose scan_in is
# nearest. Chain 3 takes every clk_axi flop.
set core_flops [lsort -integer -index 1 [dict get $flops clk]]
set count [llength $core_flops]
set groups {}
for {set k 0} {$k < 3} {incr k} {
  lappend groups [lrange $core_flops [expr {$k * $count / 3}] [expr {($k + 1) * $count / 3 - 1}]]
}

set best_cost {}
foreach assignment {{0 1 2} {0 2 1} {1 0 2} {1 2 0} {2 0 1} {2 1 0}} {
  set cost 0
  foreach chain {0 1 2} group $assignment {
    set flops_in_group [lindex $groups $group]
    set middle [lindex $flops_in_group [expr {[llength $flops_in_group] / 2}]]
    set cost [expr {$cost + [distance [lrange $middle 1 2] [port_center "scan_in\[$chain\]"]]}]
  }
  if {$best_cost eq "" || $cost < $best_cost} {
    set best_cost $cost
    set chosen $assignment
  }
}

set chains {}
foreach chain {0 1 2} group $chosen {
  dict set chains $chain [serpentine [lindex $groups $group] [port_center "scan_in\[$chain\]"]]
}
dict set chains 3 [serpentine [dict get $flops clk_axi] [port_center "scan_in\[3\]"]]

# STITCH
# The scan input and output ports may already have a buffer from the port
# buffering of placement: the chain starts behind it and ends in front of it.
proc net_after_buffers {net} {
  while 1 {
    set loads [loads_of $net]
    if {[llength $loads] != 1} {
      return $net
    }
    set inst [[lindex $loads 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm Y] getNet]
  }
}

proc flavor_of {inst} {
  regexp {_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> flavor
  return $flavor
}

file mkdir $build/scan_stitch
set created 0
set report [open $build/scan_stitch/chains.txt w]
foreach chain {0 1 2 3} {
  set order [dict get $chains $chain]
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_net\[$chain\]"]
    $port connect $net
  }
  set net [net_after_buffers $net]

  foreach flop $order {
    set inst [lindex $flop 0]
    set pin [$inst findITerm SI]
    if {[$pin getNet] ne "NULL"} {
      $pin disconnect
    }
    $pin connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $net
    }
  }

  # Every SDFH passes its scan input inverted to QN, so a chain of odd
  # length ends in an inverter and scan_out shows scan_in unchanged.
  set length [llength $order]
  set inverted [expr {$length % 2}]
  set last [lindex [lindex $order end] 0]
  set cell [expr {$inverted ? "INVx2" : "BUFx2"}]_ASAP7_75t_[flavor_of $last]

  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  set driver [driver_of $old]
  set reuse 0
  if {$driver ne "" && [llength [loads_of $old]] == 0 && [llength [$old getBTerms]] == 1} {
    set reuse [regexp {^(BUF|INV)x} [[[$driver getInst] getMaster] getName]]
  }
  if {$reuse} {
    set inst [$driver getInst]
    set input [$inst findITerm A]
    set old [$input getNet]
    $input disconnect
    $inst swapMaster [$db findMaster $cell]
    $input connect $net
  } else {
    $port disconnect
    set inst [odb::dbInst_create $block [$db findMaster $cell] "scan_out_driver\[$chain\]"]
    lassign [port_center "scan_out\[$chain\]"] x y
    set core [$block getCoreArea]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set out_net [odb::dbNet_create $block "scan_out_net\[$chain\]"]
    [$inst findITerm Y] connect $out_net
    $port connect $out_net
    incr created
  }

  # The tie that held the port low goes once it drives nothing.
  if {$old ne "NULL" && [llength [loads_of $old]] == 0 && [llength [$old getBTerms]] == 0} {
    set tie [driver_of $old]
    if {$tie ne "" && [string match TIE* [[[$tie getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$tie getInst]
    }
    odb::dbNet_destroy $old
  }

  set wire 0
  foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
    set wire [expr {$wire + [distance [lrange $from 1 2] [lrange $to 1 2]]}]
  }
  set wire [format %.0f [expr {$wire / double([$block getDbUnitsPerMicron])}]]

  set clock [expr {$chain == 3 ? "clk_axi" : "clk"}]
  puts $report "chain $chain clock $clock length $length out_cell $cell wire_um $wire"
  foreach flop $order {
    puts $report "  [[lindex $flop 0] getName]"
  }
  puts "scan_stitch: chain $chain on $clock, $length flops, $wire um between them, ends in $cell"
}
close $report

# LEGALIZE
# New port drivers stand on the pin and are moved into the rows.
if {$created} {
  global_connect
  detailed_placement
  check_placement
}

write_db $build/scan_stitch/vps.odb
write_verilog $build/scan_stitch/vps.v
