# Damage that scripts/check_floorplan.tcl must report on a good placed database:
# a bank SRAM turned pins down, its keep-outs gone and an encoder pin on the north edge.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { [string match {*u_bank2*u_macro} [$inst getName]] } {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
  }
}
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]
place_pin -pin_name enc_valid -layer Metal2 -pin_size {0.2 0.6} \
  -location [list [expr {[$die xMax] / 2.0 / $units + 200}] [expr {[$die yMax] / double($units)}]]
