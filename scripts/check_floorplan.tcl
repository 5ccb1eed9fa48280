# Floorplan, pin, grid and scan check of a placed database and the flow settings

# CHECK_DAMAGE names a script that spoils the database first, for the bad case.

set database $::env(CHECK_DATABASE)
set settings_file $::env(CHECK_SETTINGS)
set damage [expr {[info exists ::env(CHECK_DAMAGE)] ? $::env(CHECK_DAMAGE) : ""}]
set faults {}
set checked 0

proc expect { condition message } {
  global faults checked
  incr checked
  if { ![uplevel 1 [list expr $condition]] } {
    lappend faults $message
  }
}

proc near { value target tolerance } {
  return [expr {abs($value - $target) <= $tolerance}]
}

# flow settings
set settings [dict create]
set file [open $settings_file]
foreach line [split [read $file] "\n"] {
  if { [regexp {^\s*(?:override\s+)?(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value] } {
    dict set settings $name $value
  }
}
close $file

proc setting { name } {
  global settings
  if { ![dict exists $settings $name] } {
    return ""
  }
  return [dict get $settings $name]
}

expect {[llength [setting DIE_AREA]] == 4} "DIE_AREA is not set"
expect {[llength [setting CORE_AREA]] == 4} "CORE_AREA is not set"
expect {[setting MIN_ROUTING_LAYER] eq "Metal2"} "signals start on [setting MIN_ROUTING_LAYER]"
expect {[setting MAX_ROUTING_LAYER] eq "Metal5"} "signals go up to [setting MAX_ROUTING_LAYER], not Metal5"
expect {[setting GPL_TIMING_DRIVEN] == 0} "timing-driven placement is on with scan"
expect {[setting SCAN_CHAINS_CORE] == 15} "[setting SCAN_CHAINS_CORE] chains planned on core_clk, not 15"
expect {[setting SCAN_CHAINS_FABRIC] == 1} "[setting SCAN_CHAINS_FABRIC] chains planned on fabric_clk, not 1"
lassign [setting MACRO_PLACE_HALO] halo_x halo_y
expect {$halo_x ne "" && $halo_x >= 10 && $halo_y >= 10} "SRAM halo [setting MACRO_PLACE_HALO] is under 10 um"

# placed design
read_db $database
if { $damage ne "" } {
  source $damage
}
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / $units}]
set core_bottom [expr {[$core yMin] / $units}]
set core_right [expr {[$core xMax] / $units}]
set core_top [expr {[$core yMax] / $units}]
set core_width [expr {$core_right - $core_left}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / $units}]
set core_height [expr {$core_top - $core_bottom}]

# outline
# The die and core are those of the frozen outline.
foreach {name box} [list DIE_AREA $die CORE_AREA $core] {
  set corners [lmap value [setting $name] {expr {round($value * $units)}}]
  expect {$corners eq [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} \
    "$name is [setting $name], the database has [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]"
}
# The core snaps to the row and track grid, so a margin may exceed 10 um by up
# to one row.
expect {[near [expr {$core_width / $core_height}] 1.4 0.014]} [format "core is %.1f x %.1f um, not 1.4:1" $core_width $core_height]
foreach {side gap} [list west [expr {[$core xMin] - [$die xMin]}] south [expr {[$core yMin] - [$die yMin]}] \
    east [expr {[$die xMax] - [$core xMax]}] north [expr {[$die yMax] - [$core yMax]}]] {
  expect {$gap / $units >= 10.0 && $gap / $units < 10.0 + $row_height} [format "%s margin is %.2f um, not 10 up to the next row" $side [expr {$gap / $units}]]
}

# starting utilization
# The core is sized before placement, so what the flow adds later is left out
# of the sum: the buffers of buffer_ports and repair (named input, output,
# fanout, wire and so on), the clock tree (clkbuf, clkload, delaybuf and the
# SRAM clock taps), hold buffers, antenna diodes and fill. The check then
# reads the same figure on a placed and on a final database.
set cell_area 0
set macro_area 0
set macros [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / ($units * $units)}]
  if { [$master isBlock] } {
    set macro_area [expr {$macro_area + $area}]
    dict set macros [string map {/ . \\ {}} [$inst getName]] $inst
  } elseif { ![regexp {^(input|output|fanout|wire|max_cap|max_length|split|rebuffer|load_slew|hold|clkload)\d+$} [$inst getName]]
             && ![regexp {^(clkbuf_|delaybuf_|clock_far_|sram_clock_tap_|sram_antenna_|ANTENNA_|FILLER_)} [$inst getName]]
             && ![regexp {^sg13g2_(fill|decap|antennanp)} [$master getName]] } {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
# The outline was sized at 56%. The write register copies of design review
# R19 add about 0.4%, and the figure may grow no further without a new outline.
expect {$utilization >= 55.5 && $utilization <= 57.0} [format "starting utilization is %.1f%%, not within 55.5%% to 57%%" $utilization]

# SRAM rows
set plan {
  A u_interleaver.u_ram0.u_macro west R0   A u_output.u_ram0.u_macro east R0
  B u_engine.u_bank0.u_ram.u_macro west R0 B u_engine.u_bank1.u_ram.u_macro east R0
  C u_engine.u_bank2.u_ram.u_macro west MX C u_engine.u_bank3.u_ram.u_macro east MX
  D u_interleaver.u_ram1.u_macro west MX   D u_output.u_ram1.u_macro east MX
}
expect {[dict size $macros] == 8} "[dict size $macros] macros, not 8"
set previous_bottom ""
foreach {row name column orientation} $plan {
  if { ![dict exists $macros $name] } {
    expect 0 "SRAM $name is missing"
    continue
  }
  set inst [dict get $macros $name]
  set box [$inst getBBox]
  set bottom [expr {[$box yMin] / $units}]
  set row_bottom($row) $bottom
  expect {[$inst getOrient] eq $orientation} "$name is [$inst getOrient], not $orientation"
  expect {[$inst getPlacementStatus] in {FIRM LOCKED}} "$name is [$inst getPlacementStatus], not fixed"
  if { $column eq "west" } {
    expect {[$box xMin] == [$core xMin]} "$name is not flush with the west core edge"
  } else {
    expect {[$box xMax] == [$core xMax]} "$name is not flush with the east core edge"
  }
  if { [info exists row_bottom_seen($row)] } {
    expect {$row_bottom_seen($row) == $bottom} "row $row is not level"
  }
  set row_bottom_seen($row) $bottom
  set sram_height [expr {[$box getDY] / $units}]
}
if { [array size row_bottom_seen] == 4 } {
  expect {[near [expr {$row_bottom_seen(A) + $sram_height}] $core_top 0.01]} "row A is not flush with the north core edge"
  expect {[near $row_bottom_seen(D) $core_bottom 0.01]} "row D is not flush with the south core edge"
  expect {$row_bottom_seen(A) > $row_bottom_seen(B) && $row_bottom_seen(B) > $row_bottom_seen(C) && $row_bottom_seen(C) > $row_bottom_seen(D)} "rows are not in order A, B, C, D from north to south"
  set central_top [expr {$row_bottom_seen(B) - $halo_y}]
  set central_bottom [expr {$row_bottom_seen(C) + $sram_height + $halo_y}]
  expect {$central_top - $central_bottom > 2 * ($row_bottom_seen(A) - $row_bottom_seen(B) - $sram_height)} "the central channel is not the widest"
}

# keep-outs
# Each SRAM's halo, clipped to the core, lies inside a placement blockage, and no
# legalized cell overlaps one.
set keepouts {}
foreach name [dict keys $macros] {
  set box [[dict get $macros $name] getBBox]
  set halo [list [expr {max([$box xMin] - round($halo_x * $units), [$core xMin])}] \
    [expr {max([$box yMin] - round($halo_y * $units), [$core yMin])}] \
    [expr {min([$box xMax] + round($halo_x * $units), [$core xMax])}] \
    [expr {min([$box yMax] + round($halo_y * $units), [$core yMax])}]]
  lassign $halo left bottom right top
  set covered 0
  foreach blockage [$block getBlockages] {
    set shape [$blockage getBBox]
    if { [$shape xMin] <= $left && [$shape yMin] <= $bottom && [$shape xMax] >= $right && [$shape yMax] >= $top } {
      set covered 1
    }
  }
  expect {$covered} "no placement blockage covers the halo of $name"
  lappend keepouts $halo
}
set intruders 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] || ![$inst isPlaced] } {
    continue
  }
  set box [$inst getBBox]
  foreach halo $keepouts {
    lassign $halo left bottom right top
    if { [$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom && [$box yMin] < $top } {
      incr intruders
      break
    }
  }
}
expect {$intruders == 0} "$intruders standard cells overlap an SRAM keep-out"

# pin sides
# Encoder and AHB west and up-converter and strobe east, within the central
# channel, core clock and reset at the north centre, scan at the south centre.
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $units}]
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
  if { [regexp {^(enc_|ahb_|fabric_)} $name] } {
    set good [expr {[$box xMin] == [$die xMin] && $y >= $central_bottom && $y <= $central_top}]
  } elseif { [regexp {^(iq_|sym_strobe)} $name] } {
    set good [expr {[$box xMax] == [$die xMax] && $y >= $central_bottom && $y <= $central_top}]
  } elseif { [regexp {^core_} $name] } {
    set good [expr {[$box yMax] == [$die yMax] && abs($x - $middle) <= 20.0}]
  } else {
    set good [expr {[$box yMin] == [$die yMin] && abs($x - $middle) <= 60.0}]
  }
  if { !$good } {
    lappend misplaced $name
  }
  set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
  expect {[$layer getName] in {Metal2 Metal3 Metal4 Metal5}} "pin $name is on [$layer getName]"
}
expect {[llength $misplaced] == 0} "pins off their side: [lrange $misplaced 0 9]"

# grid layers
# Straps on Metal5 and TopMetal1 over the Metal1 rails, none on TopMetal2.
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set layers {}
  if { $net ne "NULL" } {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if { ![$shape isVia] } {
          dict set layers [[$shape getTechLayer] getName] 1
        }
      }
    }
  }
  foreach layer {Metal1 Metal5 TopMetal1} {
    expect {[dict exists $layers $layer]} "$net_name has no $layer straps"
  }
  expect {![dict exists $layers TopMetal2]} "$net_name uses TopMetal2, which belongs to the chip"
}

# scan
# Every flip-flop is a scan flip-flop. Once stitched, each scan_in starts a
# chain of one clock: 15 chains on core_clk and one on fabric_clk.
set plain 0
set flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match sg13g2_df* $master] } {
    incr plain
  }
  if { [string match sg13g2_sdf* $master] } {
    incr flops
  }
}
expect {$plain == 0 && $flops > 0} "$plain flip-flops without scan, $flops with"
set stitched 0
for {set chain 0} {$chain < 16} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if { $bterm ne "NULL" && [$bterm getNet] ne "NULL" && [llength [[$bterm getNet] getITerms]] } {
    incr stitched
  }
}
if { $stitched } {
  expect {$stitched == 16} "$stitched of 16 scan inputs drive a chain"
} else {
  # Before stitching we read the chain plan that the floorplan stage wrote.
  set plan_file [string map {/results/ /reports/} [file dirname $database]]/2_scan_plan.rpt
  set plan_text ""
  if { [file exists $plan_file] } {
    set plan_text [exec cat $plan_file]
  }
  set core_chains [regexp -all {\(core_clk, rising\)} $plan_text]
  set fabric_chains [regexp -all {\(fabric_clk, rising\)} $plan_text]
  expect {$core_chains == [setting SCAN_CHAINS_CORE] && $fabric_chains == [setting SCAN_CHAINS_FABRIC]} \
    "the scan plan $plan_file has $core_chains chains on core_clk and $fabric_chains on fabric_clk"
  puts "Scan chains are not stitched yet: $flops scan flip-flops, planned in $core_chains chains on core_clk and $fabric_chains on fabric_clk"
}

# verdict
if { [llength $faults] } {
  puts "Floorplan check FAILED, [llength $faults] of $checked checks:"
  foreach fault $faults {
    puts "  $fault"
  }
  exit 1
}
puts "Floorplan check passed: $checked checks, core [format %.1f $core_width] x [format %.1f $core_height] um, starting utilization [format %.1f $utilization]%"
