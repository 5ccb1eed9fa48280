# SRAM keep-outs
# A hard placement blockage over each SRAM's halo, clipped to the core, keeps
# cells out of the pin-access and supply-strap margin.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set keepouts {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set left [expr {max([$box xMin] - round($halo_x * $units), [$core xMin])}]
  set bottom [expr {max([$box yMin] - round($halo_y * $units), [$core yMin])}]
  set right [expr {min([$box xMax] + round($halo_x * $units), [$core xMax])}]
  set top [expr {min([$box yMax] + round($halo_y * $units), [$core yMax])}]
  odb::dbBlockage_create $block $left $bottom $right $top
  lappend keepouts [list $left $bottom $right $top]
}

# ties inside the keep-outs
# repair_tie_fanout put a tie cell beside each SRAM tie pin, inside what is now
# a keep-out. We unplace those, so that global placement finds them a place.
set moved 0
foreach inst [$block getInsts] {
  if { ![string match sg13g2_tie* [[$inst getMaster] getName]] || ![$inst isPlaced] } {
    continue
  }
  lassign [$inst getLocation] x y
  foreach keepout $keepouts {
    lassign $keepout left bottom right top
    if { $x >= $left && $x < $right && $y >= $bottom && $y < $top } {
      $inst setPlacementStatus UNPLACED
      incr moved
      break
    }
  }
}
utl::info FLW 523 "$moved tie cells taken out of the SRAM keep-outs"

source $::env(PROJECT_ROOT)/flow/macro_check.tcl
