# Worst setup and hold slack of chosen path groups on a final database, for
# the integration notes and the run records: the crossings between clk and
# clk_axi in functional mode, and the paths that start at scan_en in shift
# mode. One corner is loaded a session (CORNER = slow or fast, with LIB_SLOW
# or LIB_FAST), as signoff times it.
# Inputs: DB, SPEF, SDC, PATH_GROUPS (crossings or scan_en), REPORT. SPEF=none
# estimates placement parasitics instead, for a trial on an unrouted database.
# Writes one line a group: name, worst setup slack, worst hold slack in ps,
# and the number of endpoints with a hold path, or "-" where no path is
# timed. The full worst paths follow in REPORT.paths.
suppress_message STA 1212
set corner $::env(CORNER)
foreach lib $::env(LIB_[string toupper $corner]) {
  read_liberty $lib
}
read_db $::env(DB)
if {$::env(SPEF) eq "none"} {
  set_wire_rc -layer M3
  estimate_parasitics -placement
} else {
  read_spef $::env(SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SDC)

switch -- $::env(PATH_GROUPS) {
  crossings {
    set groups [list \
      {clk to clk_axi} [list -from [get_clocks clk] -to [get_clocks clk_axi]] \
      {clk_axi to clk} [list -from [get_clocks clk_axi] -to [get_clocks clk]]]
  }
  scan_en {
    set groups [list {from scan_en} [list -from [get_ports scan_en]]]
  }
  default {
    error "mode_paths: PATH_GROUPS must be crossings or scan_en, not $::env(PATH_GROUPS)"
  }
}

proc worst {selection check} {
  set paths [find_timing_paths {*}$selection -path_delay $check -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return -
  }
  set slack [get_property [lindex $paths 0] slack]
  if {$slack eq "" || $slack eq "INF"} {
    return -
  }
  return [format %.1f $slack]
}

proc endpoints {selection} {
  set paths [find_timing_paths {*}$selection -path_delay min -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  return [llength $paths]
}

set report [open $::env(REPORT) w]
puts $report "# $::env(PATH_GROUPS) at the $corner corner, [file tail $::env(SDC)]: worst setup and hold slack in ps, endpoints"
foreach {name selection} $groups {
  puts $report [format "%-16s %10s %10s %8d" $name [worst $selection max] [worst $selection min] \
    [endpoints $selection]]
}
close $report

set paths_file $::env(REPORT).paths
foreach {name selection} $groups {
  foreach check {max min} {
    report_checks {*}$selection -path_delay $check -format full_clock_expanded -digits 1 \
      >> $paths_file
  }
}
puts "mode_paths: written $::env(REPORT)"
