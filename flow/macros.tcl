# SRAM rows, from north to south: name pattern, column and orientation
set rows {
  A {{u_interleaver.u_ram0.u_macro west R0} {u_output.u_ram0.u_macro east R0}}
  B {{u_engine.u_bank0.u_ram.u_macro west R0} {u_engine.u_bank1.u_ram.u_macro east R0}}
  C {{u_engine.u_bank2.u_ram.u_macro west MX} {u_engine.u_bank3.u_ram.u_macro east MX}}
  D {{u_interleaver.u_ram1.u_macro west MX} {u_output.u_ram1.u_macro east MX}}
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($units)}]
set core_bottom [expr {[$core yMin] / double($units)}]
set core_right [expr {[$core xMax] / double($units)}]
set core_top [expr {[$core yMax] / double($units)}]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set local_density 0.55
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($units)}]

# find the SRAMs
# Flattened names may carry dots, slashes or an escape, so we compare them
# with every separator taken as a dot.
set macros [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set key [string map {/ . \\ {}} [$inst getName]]
    dict set macros $key $inst
  }
}
set placed 0
foreach {row members} $rows {
  foreach member $members {
    set pattern [lindex $member 0]
    if { ![dict exists $macros $pattern] } {
      utl::error FLW 501 "SRAM $pattern not found"
    }
    set sram($row,[lindex $member 1]) [dict get $macros $pattern]
    incr placed
  }
}
if { $placed != [dict size $macros] } {
  utl::error FLW 502 "the design holds [dict size $macros] macros and the plan places $placed"
}

# port logic beside each SRAM
# The cells on the nets of an SRAM's signal pins are its port registers and
# their muxes. We size the outer channels from them. Nets with more than eight
# pins (the clock, the tie nets) are left out.
proc port_area { inst } {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set cells [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 8 } {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      set master [$cell getMaster]
      if { $cell ne $inst && ![$master isBlock] } {
        dict set cells [$cell getName] [expr {[$master getWidth] * [$master getHeight] / double($units * $units)}]
      }
    }
  }
  return [tcl::mathop::+ 0 {*}[dict values $cells]]
}

set sram_master [$sram(A,west) getMaster]
set sram_width [expr {[$sram_master getWidth] / double($units)}]
set sram_height [expr {[$sram_master getHeight] / double($units)}]

# outer channel heights
# A halo on each side plus a band for the port cells, in whole rows. The port
# cells sit at the SRAM edge, where hold buffers, clock buffers, tie cells and
# antenna diodes join them: 1.65 times their own area beside the first output
# buffer on run F7, whose seven-row band ended 82% full. We size the band for
# the port cells alone at 30%, which leaves the whole at about 50%.
set port_density 0.30
foreach {channel upper} {north A south D} {
  set west [port_area $sram($upper,west)]
  set east [port_area $sram($upper,east)]
  set band($channel) [expr {ceil(max($west, $east) / $port_density / $sram_width / $row_height) * $row_height}]
  set height($channel) [expr {2 * $halo_y + $band($channel)}]
  set logic($channel) [expr {$west + $east}]
  utl::info FLW 503 [format "%s channel %.2f um high for %.0f and %.0f um2 of port logic" $channel $height($channel) $west $east]
}

# row positions
set row_bottom(A) [expr {$core_top - $sram_height}]
set row_bottom(B) [expr {$row_bottom(A) - $height(north) - $sram_height}]
set row_bottom(D) $core_bottom
set row_bottom(C) [expr {$row_bottom(D) + $sram_height + $height(south)}]
set central [expr {$row_bottom(B) - $row_bottom(C) - $sram_height}]
utl::info FLW 504 [format "central channel %.2f um high" $central]

# place and fix
foreach {row members} $rows {
  foreach member $members {
    lassign $member pattern column orientation
    set inst $sram($row,$column)
    set x [expr {$column eq "west" ? $core_left : $core_right - $sram_width}]
    place_macro -macro_name [$inst getName] -location [list $x $row_bottom($row)] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
  }
}

# free area
# Each SRAM keeps its halo, clipped to the core, free of cells. The blockages
# themselves are made after rtl_macro_placer, which counts them against the
# cells it has to fit and then gives up.
set free_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
foreach key [array names sram] {
  set box [$sram($key) getBBox]
  set left [expr {max([$box xMin] - round($halo_x * $units), [$core xMin])}]
  set bottom [expr {max([$box yMin] - round($halo_y * $units), [$core yMin])}]
  set right [expr {min([$box xMax] + round($halo_x * $units), [$core xMax])}]
  set top [expr {min([$box yMax] + round($halo_y * $units), [$core yMax])}]
  set free_area [expr {$free_area - ($right - $left) * ($top - $bottom) / double($units * $units)}]
}

# central channel density
# The central channel and the centre strip take all logic but the port
# registers of the outer channels.
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($units * $units)}]
  }
}
set central_area [expr {$free_area - ($core_right - $core_left) * ($band(north) + $band(south))}]
set central_logic [expr {$cell_area - $logic(north) - $logic(south)}]
set density [expr {$central_logic / $central_area}]
utl::info FLW 505 [format "central channel and centre strip: %.0f um2 of logic in %.0f um2, %.1f%%" $central_logic $central_area [expr {100 * $density}]]
if { $density > $local_density } {
  utl::error FLW 506 [format "central density %.1f%% is over %.0f%%" [expr {100 * $density}] [expr {100 * $local_density}]]
}
