# The planned SRAM rows, then bank B1 moved onto B0, which the macro check must stop.
source flow/macros.tcl
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  set name [string map {/ . \\ {}} [$inst getName]]
  if { $name eq "u_engine.u_bank0.u_ram.u_macro" } {
    set target [$inst getBBox]
  }
}
foreach inst [$block getInsts] {
  if { [string map {/ . \\ {}} [$inst getName]] eq "u_engine.u_bank1.u_ram.u_macro" } {
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -exact -allow_overlap -orientation R0 \
      -location [list [expr {[$target xMin] / $units + 100}] [expr {[$target yMin] / $units}]]
    $inst setPlacementStatus FIRM
  }
}
