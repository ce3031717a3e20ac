source [file dirname [info script]]/common.tcl

# CLOCK SLEW AT THE TYPICAL CORNER
# signoff holds the clock pins to 60 ps of slew at the typical corner, which
# the flow's two corners do not load. Stage eco runs this script in a
# session of its own, with the typical libraries in place of the slow ones,
# on a routed database and its extracted parasitics (DB, SPEF). It writes
# to CLOCK_SLEW_NETS one line for each clock net with a clock pin over
# CLOCK_SLEW_LIMIT ps: the net, its worst clock-pin slew, the slew at its
# driver's output and the worst slew at the driver's inputs.
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_parasitics
read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)
set limit [setting CLOCK_SLEW_LIMIT 55]

set worst [dict create]
set pins [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */clk]]
if {![llength $pins]} {
  error "clock_slew: no clock pin"
}
foreach pin $pins {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $limit} {
    continue
  }
  set net [get_full_name [get_nets -of_objects $pin]]
  if {![dict exists $worst $net] || [dict get $worst $net] < $slew} {
    dict set worst $net $slew
  }
}
set out [open $::env(CLOCK_SLEW_NETS) w]
dict for {net slew} $worst {
  set driver [get_pins -of_objects [get_nets $net] -filter "direction == output"]
  if {[llength $driver] != 1} {
    continue
  }
  set inst [get_full_name [$driver instance]]
  set input 0.0
  foreach in [get_pins -of_objects [get_cells $inst] -filter "direction == input"] {
    set value [get_property $in slew_max]
    if {$value ne "" && $value > $input} {
      set input $value
    }
  }
  puts $out [format "%s %.1f %.1f %.1f" $net $slew \
    [get_property $driver slew_max] $input]
}
close $out
puts "clock_slew: [dict size $worst] clock nets with pins over $limit ps at the typical corner"
