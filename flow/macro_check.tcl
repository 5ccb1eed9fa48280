# SRAM placement check

set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}

# fixed, inside the core, on the grid, apart and the right way up
# check_placement can't judge the SRAMs at this stage, because it fails every
# standard cell that is not placed yet. It runs after detailed placement.
set grid [[ord::get_db_tech] getManufacturingGrid]
set faults {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    lappend faults "$name is [$inst getPlacementStatus], not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend faults "$name lies outside the core"
  }
  if { [$box xMin] % $grid || [$box yMin] % $grid } {
    lappend faults "$name is off the manufacturing grid"
  }
  if { [$inst getOrient] ni {R0 MX} } {
    lappend faults "$name is turned [$inst getOrient]"
  }
  foreach other $macros {
    set shape [$other getBBox]
    if { $other ne $inst && [$box xMin] < [$shape xMax] && [$shape xMin] < [$box xMax] && [$box yMin] < [$shape yMax] && [$shape yMin] < [$box yMax] } {
      lappend faults "$name overlaps [$other getName]"
    }
  }
}

if { [llength $faults] } {
  utl::error FLW 521 "illegal macro placement:\n[join $faults \n]"
}
utl::info FLW 522 "[llength $macros] SRAMs placed legally"
