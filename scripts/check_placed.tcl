set findings {}
proc fail {message} {
  lappend ::findings $message
  puts "fail: $message"
}

suppress_message STA 1212
foreach lib $::env(LIB_SLOW) {
  read_liberty $lib
}
read_db $::env(DB)
if {[info exists ::env(EDIT)] && $::env(EDIT) ne ""} {
  source $::env(EDIT)
}
set block [ord::get_db_block]

# CONSTRAINTS
# Every warning while the SDC is read counts, so that a name which matches
# nothing stops the flow.
set before [llength $findings]
if {[catch {tee -variable said -quiet [list read_sdc $::env(SDC)]} message]} {
  fail "read_sdc: $message"
} else {
  foreach line [split $said "\n"] {
    if {[regexp {WARNING|ERROR} $line]} {
      fail "read_sdc: $line"
    }
  }
  tee -variable said -quiet {check_setup -verbose}
  if {[string trim $said] ne ""} {
    fail "check_setup: [lindex [split [string trim $said] "\n"] 0]"
  }
  tee -variable said -quiet {report_checks -unconstrained -format end -group_path_count 1}
  if {[regexp -line {^\s*(\S+)\s+.*\(unconstrained\)} $said -> endpoint]} {
    fail "unconstrained path to $endpoint"
  }
}
puts "constraints: [expr {[llength $findings] - $before}] findings"

# MACROS
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "macro $name lies outside the die"
  }
  foreach {other other_box} $macros {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macros $name and $other overlap"
    }
  }
  lappend macros $name $box
}
if {![llength $macros]} {
  fail "no macro in the design"
}
puts "macros: [expr {[llength $macros] / 2}] checked"

if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}

# SUPPLIES
set floating 0
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    set type [[$pin getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$pin getNet] eq "NULL"} {
      if {!$floating} {
        fail "[$inst getName]/[[$pin getMTerm] getName] is on no supply net"
      }
      incr floating
    }
  }
}
puts "supplies: $floating supply pins on no net"
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $::env(BUILD_DIR)/check_placed_$net.rpt} message]} {
    fail "check_power_grid $net: $message"
  }
}

if {[llength $findings]} {
  puts "CHECK FAIL [lindex $findings 0] ([llength $findings] findings)"
  exit 1
}
puts "CHECK PASS placed design"
