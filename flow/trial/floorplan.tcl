source [file dirname [info script]]/../common.tcl

read_verilog $build/synth/vps.v
link_design r13_trial
read_sdc $sdc_file
set_parasitics

# OUTLINE
# Turned: a slice of the 5:1 strip, one macro row along each long edge and
# the logic band between them. Upright: the fallback, one facing pair
# sharing a channel, with the south and north bands.
set arrangement turned
if {[info exists ::env(TRIAL_ARRANGEMENT)]} {
  set arrangement $::env(TRIAL_ARRANGEMENT)
}
set master [[ord::get_db] findMaster fakeram_256x128]
set macro_length [ord::dbu_to_microns [$master getHeight]]
set macro_depth [ord::dbu_to_microns [$master getWidth]]
set halo 2.0
set channel 9.0
if {$arrangement == "turned"} {
  set core_width [expr {$macro_length + 20.0}]
  set core_height [expr {2 * $macro_depth + 40.0}]
} else {
  set core_width [expr {2 * $macro_depth + $channel + 40.0}]
  set core_height [expr {$macro_length + 6.0 + 10.0}]
}
set margin 1.08
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $platform/openRoad/make_tracks.tcl

# MACROS
# Turned, R90 puts the pins on the lower edge and R270 on the upper edge,
# so both rows face the band. Upright, MY and R0 face the shared channel.
proc track_shift {layer axis position} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set tracks [$grid getGrid$axis]
  set first [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $first}]
  return [expr {($first - $position) % $pitch}]
}

# Every pin must sit on an M4 track, and a turned macro's pins, which lie
# across M4's direction, on an M5 track as well. The shift is at most one
# pitch, away from the core edge.
proc align_pins {inst down} {
  set box [[$inst findITerm rd_out\[0\]] getBBox]
  set dx [track_shift M5 X [expr {([$box xMin] + [$box xMax]) / 2}]]
  set dy [track_shift M4 Y [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$down && $dy > 0} {
    set dy [expr {$dy - [[[ord::get_db_tech] findLayer M4] getPitch]}]
  }
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
}

proc place_macro_at {name orient x y down} {
  set inst [[ord::get_db_block] findInst $name]
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  align_pins $inst $down
  $inst setPlacementStatus FIRM
}

set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] == "fakeram_256x128"} {
    lappend macros [$inst getName]
  }
}
set macros [lsort $macros]
set core [ord::get_db_core]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
if {$arrangement == "turned"} {
  place_macro_at [lindex $macros 0] R90 $core_left [expr {$core_top - $macro_depth}] 1
  place_macro_at [lindex $macros 1] R270 $core_left $core_bottom 0
  set band_bottom [expr {$core_bottom + $macro_depth + $halo}]
  set band_top [expr {$core_top - $macro_depth - $halo}]
} else {
  set macro_bottom [expr {$core_bottom + 6.0}]
  place_macro_at [lindex $macros 0] MY $core_left $macro_bottom 0
  place_macro_at [lindex $macros 1] R0 [expr {$core_left + $macro_depth + $channel}] $macro_bottom 0
  set band_bottom [expr {$core_bottom + 2.0}]
  set band_top [expr {$core_top - 2.0}]
}

cut_rows -halo_width_x $halo -halo_width_y $halo
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# PINS
set_io_pin_constraint -direction input -region left:$band_bottom-$band_top
set_io_pin_constraint -direction output -region right:$band_bottom-$band_top
place_pins -hor_layers M4 -ver_layers M5

save_stage floorplan
