# Worst slack of each interface's ports against their budgets, for the
# integration notes: setup at one corner or hold at another, in functional
# mode, on a final database and its extracted parasitics. One corner is
# loaded a session (CORNER = slow or fast, with LIB_SLOW or LIB_FAST), as
# signoff times it. Inputs: DB, SPEF, SDC_FUNC, CHECK (max or min), REPORT.
# Writes one line an interface: name, worst input slack, worst output slack
# in ps, or "-" where the interface has no port of that direction or no
# timed path. A signal port outside every group stops the script.
suppress_message STA 1212
set corner $::env(CORNER)
foreach lib $::env(LIB_[string toupper $corner]) {
  read_liberty $lib
}
read_db $::env(DB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set check $::env(CHECK)
if {$check ni {max min}} {
  error "port_slacks: CHECK must be max or min, not $check"
}

set groups {
  {AXI4-Lite} {axi_*}
  {interrupt} {irq}
  {resets} {rst_n rst_axi_n}
  {parser syntax} {ps_syn_*}
  {parser coefficients} {ps_coef_*}
  {transform descriptors} {tx_desc_*}
  {transform coefficients} {tx_coef_*}
  {transform residuals} {tx_res_*}
  {prediction descriptors} {pr_desc_*}
  {prediction samples} {pr_pred_*}
  {neighbor} {pr_nbr_*}
  {loop filter} {lf_*}
  {scan (functional mode)} {scan_in* scan_out*}
}
# Clocks, scan_en and the supplies carry no budget: scan_en is held by case
# analysis.
set unbudgeted {clk clk_axi scan_en VDD VSS}

proc worst {ports direction check} {
  if {![llength $ports]} {
    return -
  }
  if {$direction eq "input"} {
    set paths [find_timing_paths -from $ports -path_delay $check -group_path_count 1 -sort_by_slack]
  } else {
    set paths [find_timing_paths -to $ports -path_delay $check -group_path_count 1 -sort_by_slack]
  }
  if {![llength $paths]} {
    return -
  }
  set slack [get_property [lindex $paths 0] slack]
  if {$slack eq "" || $slack eq "INF"} {
    return -
  }
  return [format %.1f $slack]
}

set claimed {}
set report [open $::env(REPORT) w]
puts $report "# port slacks, $check paths at the $corner corner, ps"
foreach {name patterns} $groups {
  set inputs {}
  set outputs {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      set port_name [get_full_name $port]
      lappend claimed $port_name
      if {[get_property $port direction] eq "input"} {
        lappend inputs $port
      } else {
        lappend outputs $port
      }
    }
  }
  if {![llength $inputs] && ![llength $outputs]} {
    error "port_slacks: no port matches $patterns"
  }
  puts $report [format "%-26s %10s %10s" $name [worst $inputs input $check] [worst $outputs output $check]]
}
foreach port [get_ports *] {
  set port_name [get_full_name $port]
  if {$port_name ni $claimed && $port_name ni $unbudgeted} {
    error "port_slacks: $port_name is in no interface"
  }
}
close $report
puts "port_slacks: written $::env(REPORT)"
