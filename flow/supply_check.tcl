# Supply connection check, after the grid

set block [ord::get_db_block]
set faults {}

# every instance on both supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ni {POWER GROUND} } {
      continue
    }
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getName] ne $expected } {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
    }
  }
}

# vias on every SRAM supply shape
# Each Metal4 shape of VDD!, VDDARRAY! and VSS! must carry at least one via of
# its own net up to the Metal5 straps.
set vias [dict create]
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach shape [$swire getWires] {
      if { ![$shape isVia] } {
        continue
      }
      set via [$shape getTechVia]
      if { $via eq "NULL" } {
        set via [$shape getBlockVia]
      }
      if { [[$via getBottomLayer] getName] eq "Metal4" } {
        dict lappend vias $name [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ni {POWER GROUND} } {
      continue
    }
    set net_name [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    set bare 0
    set shapes 0
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer shape
      if { [$layer getName] ne "Metal4" } {
        continue
      }
      incr shapes
      set reached 0
      foreach via [dict get $vias $net_name] {
        lassign $via left bottom right top
        if { $left < [$shape xMax] && $right > [$shape xMin] && $bottom < [$shape yMax] && $top > [$shape yMin] } {
          set reached 1
          break
        }
      }
      if { !$reached } {
        incr bare
      }
    }
    if { $shapes == 0 || $bare } {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName]: $bare of $shapes Metal4 shapes have no via to the grid"
    }
  }
}

# grid connectivity
# check_power_grid only warns about a floating shape, so we read its messages.
foreach name {VDD VSS} {
  utl::redirectStringBegin
  set status [catch { check_power_grid -net $name -floorplanning } message]
  set report [utl::redirectStringEnd]
  puts -nonewline $report
  if { $status } {
    lappend faults "$name: $message"
  }
  set floating [regexp -all {PSM-0038} $report]
  if { $floating } {
    lappend faults "$name: $floating unconnected shapes"
  }
}

if { [llength $faults] } {
  utl::error FLW 541 "unconnected supply:\n[join [lrange $faults 0 19] \n]"
}
utl::info FLW 542 "every supply pin is on its net and every SRAM supply shape reaches the grid"
