# After the clock tree: SRAM clock taps, then timing repair
# 1. The port budgets of the SDC follow the built tree, so we read it again
#    with ::clock_tree_built set (the stage has already unset SDC_FILE, so the
#    flow passes it as PROJECT_SDC).
# 2. Each SRAM clock pin, taken off its net by cts_pre.tcl, is driven by a new
#    clock buffer from the tree net under its old net whose arrival leads the
#    mean register arrival by SRAM_LEAD_SLOW at the slow corner (design review
#    R9). The SRAMs' read access then has that much more of the period. The
#    leads are judged as sign-off will see them: the estimate here plus the
#    step that each SRAM's lead took from this stage to sign-off's parasitics
#    on the last signed-off run (SRAM_LEAD_DRIFT).
# 3. A register hanging more than 300 um from its clock driver gets a buffer
#    of its own.
# 4. Setup and hold repair at both corners, and legal placement.

# the tree as built, for restarts of this hook
orfs_write_db $::env(RESULTS_DIR)/4_0_cts_tree.odb
set record [open $::env(RESULTS_DIR)/4_0_sram_clock_nets.txt w]
puts $record $::sram_clock_nets
close $record

set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set ::cts_block [ord::get_db_block]
set ::cts_units [expr {double([$::cts_block getDbUnitsPerMicron])}]
lassign $::env(SRAM_LEAD_SLOW) ::lead_target ::lead_least ::lead_most
set ::lead_fast_least $::env(SRAM_LEAD_FAST)

# expected step of an SRAM's lead from this stage to sign-off, {slow fast} in ns
proc lead_drift { sram_name } {
  foreach {pattern slow fast} $::env(SRAM_LEAD_DRIFT) {
    if { [string match $pattern $sram_name] } {
      return [list $slow $fast]
    }
  }
  utl::error FLW 578 "SRAM_LEAD_DRIFT has no entry for $sram_name"
}

# the leads that sign-off is expected to see, {slow fast} in ns
proc expected_lead { sram_name means } {
  set arrival [pin_arrival "$sram_name/A_CLK"]
  lassign [lead_drift $sram_name] drift_slow drift_fast
  return [list [expr {[dict get $means slow] - [dict get $arrival slow] + $drift_slow}] \
    [expr {[dict get $means fast] - [dict get $arrival fast] + $drift_fast}]]
}

proc lead_in_range { lead lead_fast } {
  return [expr {$lead >= $::lead_least && $lead <= $::lead_most && $lead_fast >= $::lead_fast_least}]
}

# mean register arrival of core_clk at each corner, in ns (SRAMs left out)
proc mean_arrival {} {
  set sums {}
  set count 0
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    dict for {corner seconds} $corners {
      if { ![dict exists $sums $corner] } {
        dict set sums $corner 0.0
      }
      dict set sums $corner [expr {[dict get $sums $corner] + $seconds * 1e9}]
    }
    incr count
  }
  set means {}
  dict for {corner sum} $sums {
    dict set means $corner [expr {$sum / $count}]
  }
  return $means
}

# arrival of the rising clock at a pin, {corner ns}
proc pin_arrival { pin_name } {
  set pin [get_pins $pin_name]
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if { ![dict exists $found core_clk] } {
    utl::error FLW 571 "no core_clk arrival at $pin_name"
  }
  set arrival {}
  dict for {corner seconds} [dict get $found core_clk] {
    dict set arrival $corner [expr {$seconds * 1e9}]
  }
  return $arrival
}

# the nets of the buffer tree below a net, each with its driver pin and place
proc tree_nets { net } {
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" } {
    # the clock port: arrival 0 at its pin
    set bterm [lindex [$net getBTerms] 0]
    lassign [$bterm getFirstPinLocation] ok x y
    set found [list [list $net "" $x $y]]
  } else {
    lassign [$driver getAvgXY] ok x y
    set found [list [list $net "[[$driver getInst] getName]/[[$driver getMTerm] getName]" $x $y]]
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [string match sg13g2_buf_* [[$inst getMaster] getName]] } {
      set output [[$inst findITerm X] getNet]
      if { $output ne "NULL" } {
        lappend found {*}[tree_nets $output]
      }
    }
  }
  return $found
}

proc candidates { net_name } {
  set net [$::cts_block findNet $net_name]
  if { $net eq "NULL" } {
    utl::error FLW 572 "clock net $net_name is gone after the tree"
  }
  set found {}
  foreach entry [tree_nets $net] {
    lassign $entry net pin x y
    if { $pin eq "" } {
      set slow 0.0
    } else {
      set slow [dict get [pin_arrival $pin] slow]
    }
    lappend found [list $net $slow $x $y]
  }
  return $found
}

# choose the tap: arrival nearest the target, with a small weight on distance
# (0.1 ns for each mm); skip is a list of nets already tried
proc choose_tap { candidates target x y skip } {
  set best ""
  set best_score 1e9
  foreach entry $candidates {
    lassign $entry net slow cx cy
    if { [$net getName] in $skip } {
      continue
    }
    set distance [expr {(abs($cx - $x) + abs($cy - $y)) / $::cts_units / 1000.0}]
    set score [expr {abs($slow - $target) + 0.1 * $distance}]
    if { $score < $best_score } {
      set best_score $score
      set best $entry
    }
  }
  if { $best eq "" } {
    utl::error FLW 573 "no tap left to try"
  }
  return $best
}

set master [[ord::get_db] findMaster sg13g2_buf_16]
set means [mean_arrival]
utl::info FLW 574 [format "mean core_clk register arrival %.3f ns slow, %.3f ns fast" [dict get $means slow] [dict get $means fast]]

# the tree nets each SRAM may tap, found before any tap is added
set choices_of {}
foreach entry $::sram_clock_nets {
  lassign $entry sram_name net_name
  dict set choices_of $sram_name [candidates $net_name]
}

# first choice for every SRAM
# The new buffer adds about 0.15 ns at the slow corner.
set taps {}
foreach entry $::sram_clock_nets {
  lassign $entry sram_name net_name
  set sram [$::cts_block findInst $sram_name]
  lassign [[$sram findITerm A_CLK] getAvgXY] ok x y
  set choices [dict get $choices_of $sram_name]
  set target [expr {[dict get $means slow] - ($::lead_target - [lindex [lead_drift $sram_name] 0]) - 0.15}]
  lassign [choose_tap $choices $target $x $y {}] tap slow tx ty
  set index [llength $taps]
  set buffer [odb::dbInst_create $::cts_block $master "sram_clock_tap_$index"]
  set output [odb::dbNet_create $::cts_block "sram_clock_$index"]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $tap
  [$buffer findITerm X] connect $output
  [$sram findITerm A_CLK] connect $output
  $buffer setLocation [expr {int($tx)}] [expr {int($ty)}]
  $buffer setPlacementStatus PLACED
  dict set taps $sram_name [list $buffer $choices $target $x $y [list [$tap getName]]]
}
detailed_placement
estimate_parasitics -placement

# check and move: a tap whose lead is out of range moves to the next best net
for { set round 0 } { $round < 4 } { incr round } {
  set means [mean_arrival]
  set moved 0
  dict for {sram_name tap} $taps {
    lassign $tap buffer choices target x y tried
    lassign [expected_lead $sram_name $means] lead lead_fast
    if { [lead_in_range $lead $lead_fast] } {
      continue
    }
    # aim the target by the error just measured
    set target [expr {$target + ($lead - $::lead_target)}]
    lassign [choose_tap $choices $target $x $y $tried] tap slow tx ty
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $tap
    $buffer setLocation [expr {int($tx)}] [expr {int($ty)}]
    lappend tried [$tap getName]
    dict set taps $sram_name [list $buffer $choices $target $x $y $tried]
    utl::info FLW 575 [format "%s: expected lead %.3f ns slow, %.3f fast; tap moves to %s" $sram_name $lead $lead_fast [$tap getName]]
    incr moved
  }
  if { !$moved } {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

# far clock sinks
# A register whose clock pin hangs straight off a tree buffer more than 300 um
# away gets a buffer of its own beside it. The tree reached some port registers
# of the outer bands that way, across an SRAM row, and one clock slew came to
# 180 ps at the typical corner on run F9 (330 um, limit 150 ps). At 200 um the
# step added 104 buffers, and the timing repair after global routing then
# stopped on DRT-9419 (run F10); at 300 um it added 55 and passed (run F11).
set far_sinks {}
foreach net [$::cts_block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" } {
    continue
  }
  lassign [$driver getAvgXY] ok driver_x driver_y
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getName] ne "CLK"
         || ![string match sg13g2_*df* [[$inst getMaster] getName]] } {
      continue
    }
    lassign [$iterm getAvgXY] ok x y
    if { (abs($x - $driver_x) + abs($y - $driver_y)) / $::cts_units > 300 } {
      lappend far_sinks [list $net $iterm $x $y]
    }
  }
}
set far_master [[ord::get_db] findMaster sg13g2_buf_4]
set far_index 0
foreach sink $far_sinks {
  lassign $sink net iterm x y
  set name "clock_far_[incr far_index]"
  set buffer [odb::dbInst_create $::cts_block $far_master $name]
  set output [odb::dbNet_create $::cts_block "${name}_net"]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  $iterm disconnect
  $iterm connect $output
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
}
utl::info FLW 577 "[llength $far_sinks] registers more than 300 um from their clock driver get a buffer of their own"
detailed_placement
estimate_parasitics -placement

# timing repair with the tree and the taps in place
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# SRAM clock lead report
set means [mean_arrival]
set report [open $::env(REPORTS_DIR)/4_sram_clock_lead.rpt w]
puts $report "# SRAM clock lead after the tree, placement parasitics, written by flow/cts_post.tcl"
puts $report [format "# mean core_clk register arrival: %.3f ns slow, %.3f ns fast" [dict get $means slow] [dict get $means fast]]
puts $report "# lead: this stage's estimate; expected: with SRAM_LEAD_DRIFT, judged against SRAM_LEAD_SLOW and SRAM_LEAD_FAST"
puts $report "# SRAM tap_net lead_slow_ns lead_fast_ns expected_slow_ns expected_fast_ns"
set misses 0
dict for {sram_name tap} $taps {
  set buffer [lindex $tap 0]
  set arrival [pin_arrival "$sram_name/A_CLK"]
  set lead [expr {[dict get $means slow] - [dict get $arrival slow]}]
  set lead_fast [expr {[dict get $means fast] - [dict get $arrival fast]}]
  lassign [expected_lead $sram_name $means] expected expected_fast
  set ok [lead_in_range $expected $expected_fast]
  if { !$ok } {
    incr misses
  }
  puts $report [format "%s %s %.3f %.3f %.3f %.3f %s" $sram_name [[[$buffer findITerm A] getNet] getName] \
    $lead $lead_fast $expected $expected_fast [expr {$ok ? "ok" : "OUT OF RANGE"}]]
}
close $report
if { $misses } {
  utl::warn FLW 576 "$misses SRAM clock leads out of range, see 4_sram_clock_lead.rpt"
}
report_worst_slack -max
report_worst_slack -min
report_tns -max
