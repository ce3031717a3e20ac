suppress_message STA 1212
foreach lib $::env(LIB_SLOW) {
  read_liberty $lib
}
read_db $::env(DB)
source $::env(SET_RC_TCL)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
if {[info exists ::env(SPEF)] && [file exists $::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# REGISTERS AT THE PORTS
set port_registers {}
foreach pin [get_pins -quiet [all_fanout -from [all_inputs -no_clocks] -endpoints_only -flat]] {
  dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
}
foreach pin [get_pins -quiet [all_fanin -to [all_outputs] -startpoints_only -flat]] {
  dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
}

# ARRIVALS
# The latencies are those that the SDC's port budgets count from, at the
# slow corner, midway between early and late.
set report [open $::env(REPORT) w]
set found 0
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  set times {}
  set port_times {}
  dict for {pin corners} $pins {
    set time [expr {[lindex [dict values $corners] 0] * 1e12}]
    lappend times $time
    if {[dict exists $port_registers [sta::get_full_name [$pin instance]]]} {
      lappend port_times $time
    }
  }
  set count [llength $times]
  set mean [expr {[tcl::mathop::+ {*}$times] / $count}]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  puts $report [format "%-8s %6d registers, latency %6.1f to %6.1f ps, mean %6.1f, spread %5.1f ps" \
    $clock $count $low $high $mean [expr {$high - $low}]]
  if {[llength $port_times]} {
    set far [tcl::mathfunc::max {*}[lmap time $port_times {expr {abs($time - $mean)}}]]
    puts $report [format "%-8s %6d port registers, farthest %5.1f ps from the mean" \
      $clock [llength $port_times] $far]
  }
  incr found
}

foreach {clock} {clk clk_axi} {
  if {![llength [get_clocks -quiet $clock]]} {
    close $report
    error "clock_spread: no clock $clock"
  }
}
close $report
if {!$found} {
  error "clock_spread: no register has a propagated clock"
}
puts [exec cat $::env(REPORT)]
