# expect: check_power_grid VDD
# The VDD vias removed, so the rails float under the straps
set net [[ord::get_db_block] findNet VDD]
foreach swire [$net getSWires] {
  foreach wire [$swire getWires] {
    if {[$wire isVia]} {
      odb::dbSBox_destroy $wire
    }
  }
}
