source [file dirname [info script]]/common.tcl

# DETAILED ROUTE
# The database after global routing holds the guides, the repaired netlist
# and the decap, so routing starts from it alone.
read_db $build/groute/vps.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_parasitics
set out $build/route
file mkdir $out

detailed_route -output_drc $out/violations.rpt \
  -save_guide_updates -verbose 1
check_antennas

save_stage route
