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

# REGISTERS ON PORT PATHS
source [file dirname [info script]]/../flow/port_registers.tcl
set port_registers [port_registers]
puts "clock_spread: [dict size $port_registers] registers on port paths"
if {![dict size $port_registers]} {
  error "clock_spread: no register on a port path"
}

# ARRIVALS
# The latencies are those that the SDC's port budgets count from, at the
# slow corner, midway between early and late.
set report [open $::env(REPORT) w]
set found 0
set failures {}
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  set times {}
  set port_times {}
  dict for {pin corners} $pins {
    set time [expr {[lindex [dict values $corners] 0] * 1e12}]
    lappend times $time
    if {[dict exists $port_registers [string map {\\ {}} [sta::get_full_name [$pin instance]]]]} {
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
    set early [expr {$mean - [tcl::mathfunc::min {*}$port_times]}]
    set late [expr {[tcl::mathfunc::max {*}$port_times] - $mean}]
    puts $report [format "%-8s %6d registers on port paths, %5.1f ps early to %5.1f ps late of the mean, farthest %5.1f ps" \
      $clock [llength $port_times] $early $late $far]
    # Sign-off allows 5% of the period or 30 ps, whichever is larger.
    set period [get_property [get_clocks $clock] period]
    set window [expr {max(0.05 * $period, 30.0)}]
    if {$far > $window} {
      lappend failures [format "fail: port_spread %s port register %.1f ps from the mean, window %.1f ps" \
        $clock $far $window]
    }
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
foreach failure $failures {
  puts $failure
}
if {[llength $failures]} {
  exit 1
}
