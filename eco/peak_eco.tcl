# Functional ECO of release 1.1 on the routed 1.0 database
# ECO_PATCH (written by eco/cone_patch.py) gives the copied cones, the new
# registers and the rewired endpoints. The result is the variant's
# 6_1_fill.odb, which the 1.0 timing ECO stage then repairs.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc

set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

source $::env(ECO_PATCH)
set block [ord::get_db_block]
set db [ord::get_db]
set clock_fanout_limit 8

proc is_antenna { iterm } {
  return [string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]
}

proc signal_loads { net } {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && ![is_antenna $iterm] } {
      incr count
    }
  }
  return $count
}

proc input_count { net } {
  set count 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr count
    }
  }
  return $count
}

# combinational cells whose outputs drive nothing
proc dead_cells { block } {
  set dead {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if { [$master isBlock] || [$master isSequential] || [string match sg13g2_fill* $name]
         || [string match sg13g2_antenna* $name] || [string match sg13g2_slgcp* $name] } {
      continue
    }
    set outputs 0
    set used 0
    foreach iterm [$inst getITerms] {
      if { ![$iterm isOutputSignal] } {
        continue
      }
      incr outputs
      set net [$iterm getNet]
      if { $net ne "NULL" && [signal_loads $net] > 0 } {
        set used 1
      }
    }
    if { $outputs > 0 && !$used } {
      lappend dead $inst
    }
  }
  return $dead
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance { a b } {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc driver_iterm { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc find_inst { block name } {
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    utl::error FLW 610 "the patch names $name, which the database does not hold"
  }
  return $inst
}

# what each instance and net was, to find the nets to route again
proc snapshot { block } {
  set state {}
  foreach inst [$block getInsts] {
    dict set state inst [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set state net [$net getName] [lsort $pins]
  }
  return $state
}

# start state
set dead_before {}
foreach inst [dead_cells $block] {
  dict set dead_before [$inst getName] 1
}
utl::info FLW 601 "[dict size $dead_before] cells of the 1.0 database drive nothing and are left as they are"

remove_fillers
set before [snapshot $block]
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}
global_route -start_incremental

# net references of the patch
set new_nets {}
set anchors {}
set tie_uses {}

proc reference_net { reference } {
  global block new_nets
  lassign $reference kind name pin
  switch $kind {
    new {
      if { ![dict exists $new_nets $name] } {
        dict set new_nets $name [odb::dbNet_create $block $name]
      }
      return [dict get $new_nets $name]
    }
    old {
      set iterm [[find_inst $block $name] findITerm $pin]
      set net [$iterm getNet]
      if { $net eq "NULL" } {
        set net [odb::dbNet_create $block "peak_eco_[string map {\\ {} [ _ ] _ $ _ . _} $name]_$pin"]
        $iterm connect $net
      }
      return $net
    }
    port {
      set net [[$block findBTerm $name] getNet]
      # input ports feed one buffer, whose output the logic reads
      set iterms [$net getITerms]
      if { [llength $iterms] == 1 && [string match sg13g2_buf* [[[[lindex $iterms 0] getInst] getMaster] getName]] } {
        set net [[[lindex $iterms 0] getInst] findITerm X]
        set net [$net getNet]
      }
      return $net
    }
  }
  utl::error FLW 611 "unknown reference $reference"
}

proc anchor_of { net } {
  set driver [driver_iterm $net]
  if { $driver eq "NULL" } {
    return {}
  }
  return [centre [$driver getInst]]
}

proc connect_reference { inst pin reference } {
  global tie_uses
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" } {
    utl::error FLW 612 "[$inst getName] has no pin $pin"
  }
  if { [lindex $reference 0] eq "tie" } {
    lappend tie_uses [list $inst $pin [lindex $reference 1]]
    return
  }
  $iterm connect [reference_net $reference]
}

# copied cones
set new_insts {}
foreach cell $eco_cells {
  lassign $cell name master connections
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if { $inst eq "NULL" } {
    utl::error FLW 613 "cannot create $name ($master)"
  }
  lappend new_insts $inst
  foreach connection $connections {
    connect_reference $inst [lindex $connection 0] [lrange $connection 1 end]
  }
}

# new registers, as scan flip-flops; clock, reset and scan come after placement
set new_flops {}
foreach flop $eco_flops {
  lassign $flop name master domain data output reset clock_key
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if { $inst eq "NULL" } {
    utl::error FLW 614 "cannot create $name ($master)"
  }
  lappend new_insts $inst
  lappend new_flops [list $inst $domain $reset [dict get $eco_clock_peers $clock_key]]
  connect_reference $inst D $data
  connect_reference $inst Q $output
  if { [lindex $reset 0] eq "tie" } {
    connect_reference $inst RESET_B $reset
  }
}

# A flip-flop behind a clock gate can only take one of that gate's few leaves,
# so it is drawn toward them.
set clock_anchor {}
foreach entry $new_flops {
  lassign $entry inst domain reset clock_peers
  if { [llength $clock_peers] > 200 } {
    continue
  }
  set x 0
  set y 0
  foreach peer_name $clock_peers {
    lassign [centre [find_inst $block $peer_name]] peer_x peer_y
    incr x $peer_x
    incr y $peer_y
  }
  dict set clock_anchor [$inst getName] [list [expr {$x / [llength $clock_peers]}] [expr {$y / [llength $clock_peers]}]]
}

# changed registers take their new data cone
foreach change $eco_changed_registers {
  lassign $change name data
  set iterm [[find_inst $block $name] findITerm D]
  $iterm disconnect
  $iterm connect [reference_net $data]
}

# Changed outputs: the port's own buffers stay, and the first of them takes
# the new cone in place of the old driver.
foreach change $eco_changed_outputs {
  lassign $change port data
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set load $bterm
  while { 1 } {
    set driver [driver_iterm $net]
    if { $driver eq "NULL" } {
      utl::error FLW 615 "no driver behind $port"
    }
    if { ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]] } {
      break
    }
    set load [[$driver getInst] findITerm A]
    set net [$load getNet]
  }
  $load disconnect
  $load connect [reference_net $data]
}

# Unit anchors: the output register for the output stage, the old status
# holding registers for the crossing, and the bus registers for the read
# multiplexer. Without them the copied logic settled halfway between units a
# millimetre apart, and the first 1.1 run started its repair at -5.6 ns.
set anchor_patterns {u_output {u_output.iq_data*} u_config {u_config.status_hold*} u_registers {u_registers.*}}
set unit_anchor {}
dict for {unit pattern} $anchor_patterns {
  set x 0
  set y 0
  set count 0
  foreach inst [$block getInsts] {
    if { [string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]
         && ![string match peak_eco* [$inst getName]] && [lsearch -exact $new_insts $inst] < 0 } {
      lassign [centre $inst] inst_x inst_y
      incr x $inst_x
      incr y $inst_y
      incr count
    }
  }
  if { $count == 0 } {
    utl::error FLW 619 "no old register matches $pattern"
  }
  dict set unit_anchor $unit [list [expr {$x / $count}] [expr {$y / $count}]]
  utl::info FLW 608 [format "anchor of %s at (%.0f, %.0f) um, from %d registers" $unit \
    [expr {$x / $count / 1000.0}] [expr {$y / $count / 1000.0}] $count]
}

# Placement estimate: each new cell sits at the mean of what it connects to,
# old drivers and old loads fixed, and of its unit's anchor, which counts as
# much as all the rest, found by a few relaxation passes.
set core [$block getCoreArea]
set start [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
set position {}
foreach inst $new_insts {
  dict set position [$inst getName] $start
}
for { set pass 0 } { $pass < 40 } { incr pass } {
  foreach inst $new_insts {
    set x 0.0
    set y 0.0
    set count 0
    set unit [dict get $eco_cell_units [$inst getName]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if { $other_inst eq $inst || [is_antenna $other] } {
          continue
        }
        set other_name [$other_inst getName]
        if { [dict exists $position $other_name] } {
          # New logic of another unit is left out. In run G4 it drew
          # period_peak 300 um west, toward the status holding registers,
          # and away from the logic that feeds it.
          if { [dict get $eco_cell_units $other_name] ne $unit } {
            continue
          }
          set point [dict get $position $other_name]
        } else {
          # a wide old net counts only at its driver
          if { ![$other isOutputSignal] && [llength [$net getITerms]] > 4 } {
            continue
          }
          set point [centre $other_inst]
        }
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
        incr count
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    if { $count > 0 } {
      lassign [dict get $unit_anchor $unit] anchor_x anchor_y
      set x [expr {$x + $count * $anchor_x}]
      set y [expr {$y + $count * $anchor_y}]
      set count [expr {2 * $count}]
    }
    if { [dict exists $clock_anchor [$inst getName]] } {
      lassign [dict get $clock_anchor [$inst getName]] anchor_x anchor_y
      set x [expr {$x + 4 * $anchor_x}]
      set y [expr {$y + 4 * $anchor_y}]
      incr count 4
    }
    if { $count > 0 } {
      dict set position [$inst getName] [list [expr {int($x / $count)}] [expr {int($y / $count)}]]
    }
  }
}

# Each unit's cloud is scaled about its anchor to the radius that the free
# sites around the anchor need for its cells. The relaxation draws a unit's
# cells into a small knot, and in run G3 the legalizer then spread them over
# up to 132 um in the order it met them, so that neighbours in the logic were
# not neighbours on the die.
set window [expr {150 * 1000}]
dict for {unit anchor} $unit_anchor {
  lassign $anchor anchor_x anchor_y
  set members {}
  set area 0.0
  foreach inst $new_insts {
    if { [dict get $eco_cell_units [$inst getName]] eq $unit } {
      lappend members $inst
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set used 0.0
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] ni {LOCKED FIRM} } {
      continue
    }
    set box [$inst getBBox]
    set width [expr {min([$box xMax], $anchor_x + $window) - max([$box xMin], $anchor_x - $window)}]
    set height [expr {min([$box yMax], $anchor_y + $window) - max([$box yMin], $anchor_y - $window)}]
    if { $width > 0 && $height > 0 } {
      set used [expr {$used + double($width) * $height}]
    }
  }
  set free [expr {max(0.05, 1.0 - $used / (4.0 * $window * $window))}]
  set spread 0.0
  foreach inst $members {
    lassign [dict get $position [$inst getName]] x y
    set spread [expr {$spread + double($x - $anchor_x) ** 2 + double($y - $anchor_y) ** 2}]
  }
  set spread [expr {sqrt($spread / max(1, [llength $members]))}]
  # a disc of radius r has an rms radius of r / sqrt(2)
  set needed [expr {sqrt($area / (3.14159 * $free)) / sqrt(2.0)}]
  set scale [expr {$spread > 0 ? max(1.0, $needed / $spread) : 1.0}]
  foreach inst $members {
    lassign [dict get $position [$inst getName]] x y
    set x [expr {int($anchor_x + $scale * ($x - $anchor_x))}]
    set y [expr {int($anchor_y + $scale * ($y - $anchor_y))}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax])}]
    dict set position [$inst getName] [list $x $y]
  }
  utl::info FLW 624 [format "%s: %d cells, %.0f um2, %.0f%% free near the anchor, cloud scaled %.2f times to %.0f um rms" \
    $unit [llength $members] [expr {$area / 1e6}] [expr {100 * $free}] $scale [expr {$scale * $spread / 1000.0}]]
}

foreach inst $new_insts {
  lassign [dict get $position [$inst getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# ties, one a pin, beside the cell they feed
set tie_count 0
foreach use $tie_uses {
  lassign $use inst pin value
  set master [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
  set output [expr {$value ? "L_HI" : "L_LO"}]
  incr tie_count
  set tie [odb::dbInst_create $block [$db findMaster $master] "peak_eco_tie$tie_count"]
  set net [odb::dbNet_create $block "peak_eco_tie${tie_count}_net"]
  [$tie findITerm $output] connect $net
  [$inst findITerm $pin] connect $net
  $tie setLocation {*}[centre $inst]
  $tie setPlacementStatus PLACED
  lappend new_insts $tie
}

# dead logic
set removed {}
while { 1 } {
  set dead {}
  foreach inst [dead_cells $block] {
    if { ![dict exists $dead_before [$inst getName]] } {
      lappend dead $inst
    }
  }
  if { [llength $dead] == 0 } {
    break
  }
  foreach inst $dead {
    lappend removed "[$inst getName] [[$inst getMaster] getName]"
    set outputs {}
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
        lappend outputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    # the diodes of a removed net go with it
    foreach net $outputs {
      foreach iterm [$net getITerms] {
        if { [is_antenna $iterm] } {
          lappend removed "[[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName]"
          odb::dbInst_destroy [$iterm getInst]
        }
      }
      if { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
        odb::dbNet_destroy $net
      }
    }
  }
}
set stream [open $::env(REPORTS_DIR)/6_0_peak_removed.txt w]
puts $stream [join $removed \n]
close $stream
utl::info FLW 603 "[llength $removed] cells left without a load removed"

# legalization moves only the new cells
detailed_placement

# Clock, reset and scan enable of each new flip-flop, once it is placed.
# The clock comes from the nearest old flip-flop on the same clock net of the
# patched netlist whose leaf has room for one more load, within
# CLOCK_REACH_UM. The leaves around the output stage mostly hold seven or
# eight sinks (fanout limit 8), so flip-flops with no such leaf in reach are
# grouped by eight, and each group gets a leaf buffer of its own: a copy of the
# nearest leaf driver, on that driver's input net, if the net has room.
set clock_reach [expr {60 * 1000}]
set groups {}
set needy {}
foreach entry $new_flops {
  lassign $entry inst domain reset clock_peers
  set here [centre $inst]
  set best NULL
  set best_distance 1e30
  set near NULL
  set near_distance 1e30
  foreach peer_name $clock_peers {
    set peer [find_inst $block $peer_name]
    set gap [distance $here [centre $peer]]
    if { $gap < $near_distance } {
      set near $peer
      set near_distance $gap
    }
    if { [input_count [[$peer findITerm CLK] getNet]] >= $clock_fanout_limit } {
      continue
    }
    if { $gap < $best_distance } {
      set best $peer
      set best_distance $gap
    }
  }
  if { $near eq "NULL" } {
    utl::error FLW 616 "no old flip-flop shares the clock of [$inst getName]"
  }
  if { $best ne "NULL" && $best_distance <= $clock_reach } {
    [$inst findITerm CLK] connect [[$best findITerm CLK] getNet]
    utl::info FLW 602 [format "%s on %s (%.0f um away)" [$inst getName] [[[$best findITerm CLK] getNet] getName] \
      [expr {$best_distance / 1000.0}]]
  } else {
    # by unit as well as clock, since in run G7 one status holding bit at the
    # west end shared a new leaf with output stage flip-flops 1.7 mm away
    dict lappend needy [list [lindex [split [$inst getName] .] 0] [lindex $entry 3]] $inst
  }
  [$inst findITerm SCE] connect [[$near findITerm SCE] getNet]
  if { [lindex $reset 0] ne "tie" } {
    set reset_best NULL
    set reset_distance 1e30
    foreach peer_name [lindex $reset 1] {
      set peer [find_inst $block $peer_name]
      set gap [distance $here [centre $peer]]
      if { $gap < $reset_distance } {
        set reset_best $peer
        set reset_distance $gap
      }
    }
    [$inst findITerm RESET_B] connect [[$reset_best findITerm RESET_B] getNet]
  }
  set unit [lindex [split [$inst getName] .] 0]
  dict lappend groups "$unit $domain" [list $inst $clock_peers]
}

# new leaves
set leaf_count 0
set new_leaves {}
dict for {key members} $needy {
  set clock_peers [lindex $key 1]
  set drivers {}
  foreach peer_name $clock_peers {
    set driver [driver_iterm [[[find_inst $block $peer_name] findITerm CLK] getNet]]
    if { $driver ne "NULL" && [string match sg13g2_buf* [[[$driver getInst] getMaster] getName]] } {
      dict set drivers [[$driver getInst] getName] [$driver getInst]
    }
  }
  while { [llength $members] > 0 } {
    # the first flip-flop and its seven nearest
    set seed [lindex $members 0]
    set ranked {}
    foreach inst $members {
      lappend ranked [list [distance [centre $seed] [centre $inst]] $inst]
    }
    set cluster {}
    foreach pair [lrange [lsort -real -index 0 $ranked] 0 [expr {$clock_fanout_limit - 1}]] {
      lappend cluster [lindex $pair 1]
    }
    set rest {}
    foreach inst $members {
      if { [lsearch -exact $cluster $inst] < 0 } {
        lappend rest $inst
      }
    }
    set members $rest
    set x 0
    set y 0
    foreach inst $cluster {
      incr x [lindex [centre $inst] 0]
      incr y [lindex [centre $inst] 1]
    }
    set point [list [expr {$x / [llength $cluster]}] [expr {$y / [llength $cluster]}]]

    set source NULL
    set source_distance 1e30
    dict for {name driver} $drivers {
      set input [[$driver findITerm A] getNet]
      if { [input_count $input] >= $clock_fanout_limit } {
        continue
      }
      set gap [distance $point [centre $driver]]
      if { $gap < $source_distance } {
        set source $driver
        set source_distance $gap
      }
    }
    if { $source eq "NULL" } {
      utl::error FLW 618 "no clock net with room for a new leaf near [$seed getName]"
    }
    incr leaf_count
    set buffer [odb::dbInst_create $block [$source getMaster] "peak_eco_clkbuf$leaf_count"]
    set leaf [odb::dbNet_create $block "peak_eco_clknet$leaf_count"]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect [[$source findITerm A] getNet]
    [$buffer findITerm X] connect $leaf
    foreach inst $cluster {
      [$inst findITerm CLK] connect $leaf
    }
    $buffer setLocation {*}$point
    $buffer setPlacementStatus PLACED
    lappend new_leaves $buffer
    lappend new_insts $buffer
    utl::info FLW 607 [format "%s drives %d new flip-flops, on %s (its driver %.0f um away)" [$buffer getName] \
      [llength $cluster] [[[$source findITerm A] getNet] getName] [expr {$source_distance / 1000.0}]]
  }
}

# the new leaf buffers are legalized alone
if { [llength $new_leaves] > 0 } {
  set held {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_leaves $inst] < 0 } {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# Scan: each group of new flip-flops goes into a chain in front of the
# nearest old flip-flop of its clock, ordered by location. That flip-flop
# must not be a chain's first, so no chain end moves. A group of more than
# 36 is split by location into parts that go into different chains, so that
# every chain stays within the plan's 400 flip-flops.
# the output of a buffer, delay cell or inverter, which hold repair may have
# put on a chain, or NULL
proc pass_through { inst } {
  set master [$inst getMaster]
  if { [$master isSequential] || [$master isBlock] } {
    return NULL
  }
  set inputs 0
  set output NULL
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      incr inputs
    } elseif { [$iterm isOutputSignal] } {
      set output $iterm
    }
  }
  return [expr {$inputs == 1 ? $output : "NULL"}]
}

proc scan_loads { net } {
  set found {}
  if { $net eq "NULL" } {
    return $found
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] || [is_antenna $iterm] } {
      continue
    }
    set inst [$iterm getInst]
    set output [pass_through $inst]
    if { [[$iterm getMTerm] getName] eq "SCD" } {
      lappend found $inst
    } elseif { $output ne "NULL" } {
      lappend found {*}[scan_loads [$output getNet]]
    }
  }
  return $found
}

# chains of the 1.0 database
set chain_of {}
set chain_length {}
foreach bterm [$block getBTerms] {
  if { ![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index] } {
    continue
  }
  set count 0
  set net [$bterm getNet]
  while { 1 } {
    set next [scan_loads $net]
    if { [llength $next] == 0 } {
      break
    }
    if { [llength $next] > 1 || $count > 10000 } {
      utl::error FLW 622 "chain $index does not trace as one path after $count flip-flops"
    }
    set inst [lindex $next 0]
    incr count
    dict set chain_of [$inst getName] $index
    set net [[$inst findITerm Q] getNet]
  }
  dict set chain_length $index $count
  utl::info FLW 623 "chain $index: $count flip-flops"
}

set scan_limit 400
set part_limit 36
set chain_report {}
set used_chains {}
dict for {key members} $groups {
  set peers {}
  set keyed {}
  foreach member $members {
    lassign $member inst clock_peers
    foreach peer $clock_peers {
      dict set peers $peer 1
    }
    lappend keyed [list $inst [lindex [centre $inst] 0]]
  }
  set parts [expr {([llength $members] + $part_limit - 1) / $part_limit}]
  set size [expr {([llength $members] + $parts - 1) / $parts}]
  set keyed [lsort -integer -index 1 $keyed]
  for { set part 0 } { $part < $parts } { incr part } {
    set remaining {}
    foreach entry [lrange $keyed [expr {$part * $size}] [expr {($part + 1) * $size - 1}]] {
      lappend remaining [lindex $entry 0]
    }
    set x 0
    set y 0
    foreach inst $remaining {
      incr x [lindex [centre $inst] 0]
      incr y [lindex [centre $inst] 1]
    }
    set part_centre [list [expr {$x / [llength $remaining]}] [expr {$y / [llength $remaining]}]]

    set next NULL
    set next_distance 1e30
    foreach peer_name [dict keys $peers] {
      if { ![dict exists $chain_of $peer_name] } {
        continue
      }
      set chain [dict get $chain_of $peer_name]
      if { [lsearch -exact $used_chains $chain] >= 0
           || [dict get $chain_length $chain] + [llength $remaining] > $scan_limit } {
        continue
      }
      set peer [find_inst $block $peer_name]
      set scan_net [[$peer findITerm SCD] getNet]
      if { $scan_net eq "NULL" || [llength [$scan_net getBTerms]] > 0 } {
        continue
      }
      set driver [driver_iterm $scan_net]
      if { $driver eq "NULL" } {
        continue
      }
      set first 0
      while { $driver ne "NULL" && [pass_through [$driver getInst]] ne "NULL" } {
        set upstream NULL
        foreach iterm [[$driver getInst] getITerms] {
          if { [$iterm isInputSignal] } {
            set upstream [$iterm getNet]
          }
        }
        if { [llength [$upstream getBTerms]] > 0 } {
          set first 1
          break
        }
        set driver [driver_iterm $upstream]
      }
      if { $first } {
        continue
      }
      set gap [distance $part_centre [centre $peer]]
      if { $gap < $next_distance } {
        set next $peer
        set next_distance $gap
      }
    }
    if { $next eq "NULL" } {
      utl::error FLW 617 "no place in a chain for part $part of the group $key"
    }
    set chain [dict get $chain_of [$next getName]]
    lappend used_chains $chain

    # nearest-neighbour order, ending at the old flip-flop
    set order {}
    set point [centre $next]
    while { [llength $remaining] > 0 } {
      set best_index 0
      set best_distance 1e30
      for { set index 0 } { $index < [llength $remaining] } { incr index } {
        set gap [distance $point [centre [lindex $remaining $index]]]
        if { $gap < $best_distance } {
          set best_index $index
          set best_distance $gap
        }
      }
      set inst [lindex $remaining $best_index]
      set remaining [lreplace $remaining $best_index $best_index]
      set order [linsert $order 0 $inst]
      set point [centre $inst]
    }

    set scan_iterm [$next findITerm SCD]
    set upstream [$scan_iterm getNet]
    $scan_iterm disconnect
    foreach inst $order {
      [$inst findITerm SCD] connect $upstream
      set upstream [[$inst findITerm Q] getNet]
    }
    $scan_iterm connect $upstream
    set was [dict get $chain_length $chain]
    dict set chain_length $chain [expr {$was + [llength $order]}]
    set line "$key: [llength $order] flip-flops in front of [$next getName], chain $chain from $was to [dict get $chain_length $chain]"
    lappend chain_report $line
    utl::info FLW 604 $line
  }
}
set stream [open $::env(REPORTS_DIR)/6_0_peak_scan.txt w]
puts $stream [join $chain_report \n]
close $stream

# Repair before routing
# The copied cones come at their synthesized sizes and without buffers, and
# the legalizer spreads them, so slew, capacitance and setup are repaired
# here on placement parasitics. Run G3 left this to the timing ECO stage,
# which buffers no long net on a routed database, and started it at
# -12.7 ns. Old cells and the nets whose pins did not change are held, so
# that only the new logic and the nets it joins are sized and buffered.
# The repair sees the platform's wire parasitics scaled by 1.8. On run G4 the
# routed extraction of the new nets at the slow corner read 1.45 times the
# placement estimate at the median and 2.1 times at the 90th percentile (the
# router detours in the routed block, and the corner adds 12%), and the
# estimate read -0.02 ns of setup where the extraction read -3.44 ns.
proc scaled_wire_rc { factor } {
  set stream [open $::env(PLATFORM_DIR)/setRC.tcl]
  set text [read $stream]
  close $stream
  if { ![regexp {set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $text -> resistance capacitance] } {
    utl::error FLW 626 "no signal wire parasitics in the platform's setRC.tcl"
  }
  set_wire_rc -signal -resistance [expr {$resistance * $factor}] -capacitance [expr {$capacitance * $factor}]
}
scaled_wire_rc 1.8
estimate_parasitics -placement
utl::info FLW 620 [format "placed patch: setup %.3f ns (TNS %.3f)" [sta::worst_slack -max] [sta::total_negative_slack -max]]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
# Old cells on a changed net stay free, since the resizer cannot buffer in
# front of a held load (RSZ-3006 in the first try of run G4).
set edited [snapshot $block]
set held_nets {}
foreach net [$block getNets] {
  set name [$net getName]
  if { [dict exists $before net $name] && [dict get $before net $name] eq [dict get $edited net $name] } {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
set held_cells {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] ne "LOCKED" } {
    continue
  }
  set free 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![$net isDoNotTouch] } {
      set free 1
      break
    }
  }
  if { !$free } {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}

# Old endpoints are left out of the setup repair, since at the scaled wire
# parasitics thousands of old paths fail that the old cells and nets, held,
# cannot mend (run G6 spent its passes on them and stopped with ODB-0373).
# The false paths stay in this session only, and the variant's SDC is the
# start SDC.
set new_names {}
foreach inst $new_insts {
  dict set new_names [$inst getName] 1
}
set old_registers {}
foreach cell [all_registers] {
  set name [[sta::sta_to_db_inst $cell] getName]
  if { ![dict exists $new_names $name] && ![string match u_registers.data_error* $name] } {
    lappend old_registers $cell
  }
}
set old_endpoints [get_pins -of_objects $old_registers -filter "direction==input"]
set old_outputs {}
foreach port [all_outputs] {
  if { ![string match {ahb_hrdata*} [get_full_name $port]] } {
    lappend old_outputs $port
  }
}
set_false_path -setup -to [concat $old_endpoints $old_outputs]
# The flow's SDC leaves scan_en free, but sign-off holds it at 0 in the
# functional mode and shifts at 25 MHz. In run G7 the repair spent its
# buffers on scan_en, and the timing ECO stage then stopped with RSZ-0074 on
# one of those nets.
set_false_path -setup -from [get_ports scan_en]
utl::info FLW 627 "[llength $old_endpoints] old register and macro inputs and [llength $old_outputs] ports left out of the setup repair"
utl::info FLW 628 [format "new logic at the scaled parasitics: setup %.3f ns (TNS %.3f)" [sta::worst_slack -max] [sta::total_negative_slack -max]]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin 0.3 -skip_last_gasp -verbose

# a resized old cell moves with the new ones, since it may have grown over its
# neighbour
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] eq "LOCKED" && [dict exists $edited inst $name]
       && [lindex [dict get $edited inst $name] 0] ne [[$inst getMaster] getName] } {
    $inst setPlacementStatus PLACED
    utl::info FLW 625 "$name resized to [[$inst getMaster] getName]"
  }
}
detailed_placement
foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
estimate_parasitics -placement
utl::info FLW 621 [format "repaired patch: setup %.3f ns (TNS %.3f)" [sta::worst_slack -max] [sta::total_negative_slack -max]]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}

# removed cells are gone from the list's names
foreach name $locked {
  set inst [$block findInst $name]
  if { $inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED" } {
    $inst setPlacementStatus PLACED
  }
}

# nets whose pins changed or moved lose their wires
set after [snapshot $block]
set changed {}
dict for {name was} [dict get $after inst] {
  if { ![dict exists $before inst $name] || [dict get $before inst $name] ne $was } {
    dict set changed $name 1
  }
}
set rerouted 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$net getName]
  set touched [expr {![dict exists $before net $name] || [dict get $before net $name] ne [dict get $after net $name]}]
  if { !$touched } {
    foreach iterm [$net getITerms] {
      if { [dict exists $changed [[$iterm getInst] getName]] } {
        set touched 1
        break
      }
    }
  }
  if { $touched } {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
}
set added 0
dict for {name was} [dict get $after inst] {
  if { ![dict exists $before inst $name] } {
    incr added
  }
}
utl::info FLW 605 "$added cells added ([llength $new_insts] from the patch), [llength $removed] removed, [dict size $changed] new or moved; $rerouted nets to route"
global_connect
global_route -end_incremental

set drc_report $::env(REPORTS_DIR)/5_route_drc_peak.rpt
set route_args [list -output_drc $drc_report -verbose 1]
if { [info exists ::env(OR_SEED)] } {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args
for { set pass 0 } { $pass < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [check_antennas] } { incr pass } {
  repair_antennas
  detailed_route {*}$route_args
}
set stream [open $drc_report]
set violations [regexp -all {violation type:} [read $stream]]
close $stream
if { $violations > 0 } {
  utl::error FLW 606 "$violations routing violations remain, see $drc_report"
}

set_placement_padding -global -left 0 -right 0
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_0_start.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
