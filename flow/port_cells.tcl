# SRAM port cells at the pin edges
# Every SRAM signal pin gets its port cell placed just outside the keep-out, in
# line with the pin: the register or gate that drives an input pin and the
# register that captures an output pin. The cells are fixed for global
# placement, which then pulls their fan-in towards the SRAM edge, and released
# after it (flow/port_release.tcl) so that repair and legalization can adjust
# them. Left alone, global placement put them in the centre strip among their
# fan-in, up to 600 um from the pins they drive.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Each cell keeps this share of its width free on either side, which leaves
# room for the repair buffers and the tie cells that join it at the edge.
set spacing 0.25

proc signal_net { net } {
  return [expr {$net ne "NULL" && [$net getSigType] eq "SIGNAL"}]
}

# cells that drive the inputs of a cell, up to the given depth
proc fan_in { cell depth } {
  set cells {}
  foreach input [$cell getITerms] {
    set net [$input getNet]
    if { ![$input isInputSignal] || ![signal_net $net] || [llength [$net getITerms]] > 8 } {
      continue
    }
    set source [$net getFirstOutput]
    if { $source eq "NULL" || [[[$source getInst] getMaster] isBlock] } {
      continue
    }
    lappend cells [$source getInst]
    if { $depth > 1 } {
      lappend cells {*}[fan_in [$source getInst] [expr {$depth - 1}]]
    }
  }
  return $cells
}

# port cells and their targets
# An input pin's driver counts when the SRAM pins and its own hold mux are all
# that it drives, and an output pin's load when it is the only load. A gate
# that feeds port cells alone and reads one of them back joins them: the hold
# mux of a register with an enable. Other gates stay free, because a mux of the bank
# crossbar placed at each SRAM would take all of its inputs out to every SRAM
# (run F6: 11% more wire than run F5, and overflow at global routing).
set target [dict create]
set owner [dict create]
set srams {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  lappend srams $inst
  set box [$inst getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]

  # the halo's edges, from the SRAM's placement blockage
  set keepout_bottom [$box yMin]
  set keepout_top [$box yMax]
  foreach blockage [$block getBlockages] {
    set blocked [$blockage getBBox]
    if { [$blocked xMin] <= [$box xMin] && [$blocked xMax] >= [$box xMax]
         && [$blocked yMin] <= [$box yMin] && [$blocked yMax] >= [$box yMax] } {
      set keepout_bottom [$blocked yMin]
      set keepout_top [$blocked yMax]
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if { ![signal_net $net] || [string match A_BIST* $pin] || $pin eq "A_CLK" } {
      continue
    }
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set side [expr {[$pin_box yMin] < $middle ? "south" : "north"}]
    set edge [expr {$side eq "south" ? $keepout_bottom : $keepout_top}]
    set cells {}
    set others {}
    foreach other [$net getITerms] {
      if { [$other getInst] eq $inst } {
        continue
      }
      if { [$other isOutputSignal] } {
        set driver [$other getInst]
      } else {
        lappend others $other
      }
    }
    if { [$iterm isInputSignal] } {
      if { ![info exists driver] || [[$driver getMaster] getName] in {sg13g2_tiehi sg13g2_tielo} } {
        unset -nocomplain driver
        continue
      }
      set hold_cells [fan_in $driver 3]
      set outside 0
      foreach other $others {
        set load [$other getInst]
        if { [$load getMaster] ne [$inst getMaster] && $load ni $hold_cells } {
          incr outside
        }
      }
      if { $outside == 0 } {
        lappend cells $driver
      }
    } elseif { [llength $others] == 1 } {
      lappend cells [[lindex $others 0] getInst]
    }
    unset -nocomplain driver
    foreach cell $cells {
      dict lappend target $cell [list $x $side $edge]
      dict lappend owner $cell $inst
    }
  }
}

# gates that feed port cells alone
for { set level 0 } { $level < 2 } { incr level } {
  foreach cell [dict keys $target] {
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if { ![$iterm isInputSignal] || ![signal_net $net] } {
        continue
      }
      set driver ""
      set all_ports 1
      foreach other [$net getITerms] {
        if { [$other isOutputSignal] } {
          set driver [$other getInst]
        } elseif { ![dict exists $target [$other getInst]] } {
          set all_ports 0
        }
      }
      if { $driver eq "" || !$all_ports || [dict exists $target $driver] || [[$driver getMaster] isBlock] } {
        continue
      }
      if { [[$driver getMaster] getName] in {sg13g2_tiehi sg13g2_tielo} } {
        continue
      }
      set feedback 0
      foreach cell_ahead [fan_in $driver 3] {
        if { [dict exists $target $cell_ahead] } {
          set feedback 1
        }
      }
      if { !$feedback } {
        continue
      }
      set loads {}
      foreach other [$net getITerms] {
        if { ![$other isOutputSignal] } {
          lappend loads [$other getInst]
        }
      }
      foreach load $loads {
        foreach entry [dict get $target $load] {
          dict lappend target $driver $entry
        }
        foreach sram [dict get $owner $load] {
          dict lappend owner $driver $sram
        }
      }
    }
  }
}

# A cell tied to pins on two sides or on two SRAMs stays free.
set placements {}
foreach cell [dict keys $target] {
  set entries [dict get $target $cell]
  set sides [lsort -unique [lmap entry $entries {lindex $entry 1}]]
  set edges [lsort -unique [lmap entry $entries {lindex $entry 2}]]
  set owners [lsort -unique [dict get $owner $cell]]
  if { [llength $sides] != 1 || [llength $edges] != 1 || [llength $owners] != 1 } {
    continue
  }
  set x [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 0}]] / [llength $entries]}]
  lappend placements [list $cell $x [lindex $sides 0] [lindex $edges 0]]
}

# free space in each row
# Rows are already cut around the SRAMs; the halos stand as placement
# blockages.
set row_list {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set free [list [list [$box xMin] [$box xMax]]]
  foreach blockage [$block getBlockages] {
    set blocked [$blockage getBBox]
    if { [$blocked yMax] <= [$box yMin] || [$blocked yMin] >= [$box yMax] } {
      continue
    }
    set cut {}
    foreach span $free {
      lassign $span left right
      if { [$blocked xMax] <= $left || [$blocked xMin] >= $right } {
        lappend cut $span
        continue
      }
      if { [$blocked xMin] > $left } {
        lappend cut [list $left [$blocked xMin]]
      }
      if { [$blocked xMax] < $right } {
        lappend cut [list [$blocked xMax] $right]
      }
    }
    set free $cut
  }
  set index [llength $row_list]
  set ::port_row_free($index) $free
  set row_origin($index) [$box xMin]
  lappend row_list [list $index [$box yMin] [$box yMax] [$row getOrient] [[$row getSite] getWidth]]
}

proc take { index left right } {
  set result {}
  foreach span $::port_row_free($index) {
    lassign $span from to
    if { $right <= $from || $left >= $to } {
      lappend result $span
      continue
    }
    if { $left > $from } {
      lappend result [list $from $left]
    }
    if { $right < $to } {
      lappend result [list $right $to]
    }
  }
  set ::port_row_free($index) $result
}

# placement, nearest the pin first
# A cell goes to the free spot that is closest to its pin, counting the
# distance across rows as well as along them.
set placed 0
set unplaced 0
set total_offset 0
foreach placement [lsort -real -index 1 $placements] {
  lassign $placement cell x side edge
  set master [$cell getMaster]
  set width [$master getWidth]
  set pad [expr {round($spacing * $width)}]
  set best ""
  foreach row $row_list {
    lassign $row index bottom top orient site
    if { $side eq "south" } {
      if { $top > $edge } {
        continue
      }
      set depth [expr {$edge - $top}]
    } else {
      if { $bottom < $edge } {
        continue
      }
      set depth [expr {$bottom - $edge}]
    }
    if { $best ne "" && $depth >= [lindex $best 0] } {
      continue
    }
    foreach span $::port_row_free($index) {
      lassign $span from to
      set left [expr {$from + $pad}]
      set right [expr {$to - $pad - $width}]
      if { $right < $left } {
        continue
      }
      set want [expr {min(max($x - $width / 2, $left), $right)}]
      set origin $row_origin($index)
      set want [expr {$origin + int(ceil(($want - $origin) / double($site))) * $site}]
      if { $want > $right } {
        set want [expr {$want - $site}]
      }
      if { $want < $left } {
        continue
      }
      set cost [expr {abs($want + $width / 2 - $x) + $depth}]
      if { $best eq "" || $cost < [lindex $best 0] } {
        set best [list $cost $index $want $orient]
      }
    }
  }
  if { $best eq "" } {
    incr unplaced
    continue
  }
  lassign $best cost index left orient
  take $index [expr {$left - $pad}] [expr {$left + $width + $pad}]
  set bottom [lindex [lindex $row_list $index] 1]
  $cell setOrient $orient
  $cell setLocation $left $bottom
  $cell setPlacementStatus FIRM
  set total_offset [expr {$total_offset + $cost}]
  incr placed
}

set listing [open $::env(RESULTS_DIR)/3_port_cells.txt w]
foreach placement $placements {
  set cell [lindex $placement 0]
  if { [$cell getPlacementStatus] eq "FIRM" } {
    puts $listing [$cell getName]
  }
}
close $listing

utl::info FLW 525 [format "%d SRAM port cells placed at their pins, %.1f um from the pin on average, %d without room" \
  $placed [expr {$placed ? $total_offset / double($units) / $placed : 0}] $unplaced]
if { $unplaced } {
  utl::error FLW 526 "$unplaced SRAM port cells found no room beside their SRAM"
}
