source [file dirname [info script]]/common.tcl

read_db $build/drc/vps.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set out $build/final

# FILL
# Each threshold flavour has its own implant, so each gets fill of its own.
# Decap is already in, so only the gaps narrower than it are left.
set fill {}
foreach vt {R L SL} {
  foreach cell {FILLER FILLERxp5} {
    lappend fill ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill
global_connect
check_placement -verbose

# NAMES
# A net that has an instance's name cannot be read back: the SPEF names a
# net's inner nodes NET:N, which the reader takes for the pin N of that
# instance, and Yosys refuses a cell and a wire of one name. In full-13 the
# net that stage eco put ahead of the scan-enable delay cell had the cell's
# name, and sign-off found it without parasitics and could not simulate the
# final netlist. Such a net is renamed here, before any view is written.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} {
    continue
  }
  set new_name ${name}_net
  while {[$block findNet $new_name] ne "NULL" || [$block findInst $new_name] ne "NULL"} {
    append new_name _
  }
  $net rename $new_name
  puts "final: net $name renamed $new_name, apart from the instance of that name"
  incr renamed
}
puts "final: $renamed nets renamed"

# DATABASE, DEF AND NETLIST
set top [[ord::get_db_block] getName]
save_stage final
write_def $out/vps.def
write_verilog $out/vps.v
write_verilog -include_pwr_gnd $out/vps_power.v

# GDS
# KLayout reads the DEF with the kit's layer map and LEFs, and the cells are
# then replaced by their layouts. Port shapes come in on the pin datatype
# only, which the KLayout deck does not read, so they are copied to the
# drawn datatype as well. The macros have no layout and stay empty.
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lefs $platform/lef/fakeram_256x128.lef
set cell_gds {}
foreach vt {R L SL} {
  lappend cell_gds $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
set stream [open $out/stream.py w]
puts $stream [string map [list @LYT@ $platform/KLayout/asap7.lyt @LEFS@ $lefs @CELLS@ $cell_gds \
  @DEF@ $out/vps.def @TOP@ $top @GDS@ $out/vps.gds] {
import pya

technology = pya.Technology()
technology.load("@LYT@")
options = technology.load_layout_options
options.lefdef_config.lef_files = "@LEFS@".split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read("@DEF@", options)
top = layout.cell("@TOP@")
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for library in "@CELLS@".split():
    layout.read(library)

for info in layout.layer_infos():
    if info.datatype == 251:
        drawn = layout.layer(info.layer, 0)
        top.shapes(drawn).insert(top.shapes(layout.layer(info)))

output = pya.Layout()
output.dbu = layout.dbu
output.create_cell("@TOP@").copy_tree(top)
empty = [cell.name for cell in output.each_cell() if cell.is_empty() and cell.name != "fakeram_256x128"]
if empty:
    raise SystemExit("cells without layout: " + " ".join(empty))
output.write("@GDS@")
}]
close $stream
exec $::env(PYTHON_EXE) $out/stream.py >@ stdout 2>@ stderr
puts "GDS written to $out/vps.gds"
