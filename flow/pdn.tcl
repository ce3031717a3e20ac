source [file dirname [info script]]/common.tcl

read_db $build/floorplan/vps.odb
read_sdc $sdc_file

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Signals own M1 to M7, so M9 straps reach the rails by via stacks. An M8
# strap over the rows would cut every stack to the rails beneath it, so M8
# runs over the macros only.
#
# The rows in a coefficient pair's channel are only 6 um wide. The M9
# pitch is a quarter of that pair's width and its phase puts a VDD and a
# VSS strap over the first channel, which repeats at the other two.
set west_edges {}
set east_edges {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
      lappend west_edges [ord::dbu_to_microns [$box xMax]]
    } else {
      lappend east_edges [ord::dbu_to_microns [$box xMin]]
    }
  }
}
set first_west [tcl::mathfunc::min {*}$west_edges]
set first_east [tcl::mathfunc::min {*}[lmap edge $east_edges {expr {$edge > $first_west ? $edge : 1e9}}]]
set master [[ord::get_db] findMaster fakeram_256x128]
set macro_width [ord::dbu_to_microns [$master getWidth]]
set channel [expr {$first_east - $first_west}]
set strap_pitch [expr {(2 * $macro_width + $channel) / 4}]
set first_channel [expr {($first_west + $first_east) / 2}]
set core_left [ord::dbu_to_microns [[ord::get_db_core] xMin]]
set strap_offset [expr {fmod($first_channel - 2.3 - $core_left, $strap_pitch)}]
puts [format "pdn: M9 pitch %.3f um, offset %.3f um" $strap_pitch $strap_offset]

define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.4 -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
# A stack as wide as the M9 strap would leave M6 and M7 pads over the deck's
# widest, so each stack is four cuts wide, at a pitch that keeps the V6 and
# V8 cuts apart.
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114 -max_columns 4

# UPRIGHT MACROS
# Their M4 stripes run east to west, so M5 straps cross them, and M8 takes
# the M5 straps up.
define_pdn_grid -name upright -macro -cells fakeram_256x128 -orient {R0 R180 MX MY} \
  -halo {2.0 2.0 2.0 2.0} -voltage_domains CORE
add_pdn_stripe -grid upright -layer M5 -width 0.12 -spacing 0.6 -pitch 1.8 -offset 0.6
add_pdn_stripe -grid upright -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.0
add_pdn_connect -grid upright -layers {M4 M5}
add_pdn_connect -grid upright -layers {M5 M8} -cut_pitch 0.114 -max_rows 4
add_pdn_connect -grid upright -layers {M8 M9} -cut_pitch 0.114

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
