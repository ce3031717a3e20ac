source [file dirname [info script]]/../common.tcl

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
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
# A stack as wide as the M9 strap would leave M6 and M7 pads over the deck's
# widest, so each stack is four cuts wide, at a pitch that keeps the V6 and
# V8 cuts apart.
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114 -max_columns 4

# TURNED MACROS
# Turned, the M4 stripes run north to south beside M5, so M6 straps cross
# them and M9 takes the M6 straps up.
define_pdn_grid -name turned -macro -cells fakeram_256x128 -orient {R90 R270 MXR90 MYR90} \
  -halo {2.0 2.0 2.0 2.0} -voltage_domains CORE
add_pdn_stripe -grid turned -layer M6 -width 0.288 -spacing 1.5 -pitch 3.6 -offset 1.0
add_pdn_connect -grid turned -layers {M4 M6}
add_pdn_connect -grid turned -layers {M6 M9} -cut_pitch 0.114 -max_rows 4


pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
