# Timing ECO of release 1.1 on the routed patch
# Reads the variant's 6_1_patch.odb (the patch of eco/peak_eco.tcl, routed),
# extracts it, repairs setup, hold, slew and capacitance of the new logic on
# the routed parasitics, routes what changed and writes 6_1_fill.odb.
#
# Why not the 1.0 timing ECO stage (flow/eco.tcl): on runs G2 and G7 its
# repair stopped with RSZ-0074 (no global route to every pin of a net that
# the patch had made), with every set of setup moves. That stage repairs with
# no estimated parasitics (EST-0027), and the repair then builds its buffer
# trees from global routes. Here the repair estimates the nets that it
# changes from placement, at the scaled wire parasitics of eco/peak_eco.tcl,
# and unchanged nets keep their extracted parasitics.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_patch.odb 6_1_fill.sdc

set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

# Sign-off extracts the slow corner at 1.12 times the rules' capacitance and
# the fast corner at 0.88 times (Pechora-OFDM specification, sign-off
# corners). The extractor rewrites the wires of the database it reads, so a
# copy is extracted in a session of its own (as in the 1.0 timing ECO stage).
set ::peak_cap_scale {slow 1.12 fast 0.88}

proc peak_extract { label } {
  set snapshot $::env(RESULTS_DIR)/6_1_timing_extract.odb
  set nominal $::env(RESULTS_DIR)/6_1_timing_$label.spef
  write_db $snapshot
  set ::env(ECO_EXTRACT_DB) $snapshot
  set ::env(ECO_EXTRACT_SPEF) $nominal
  exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) \
    $::env(PROJECT_ROOT)/scripts/eco_extract.tcl >@ stdout 2>@ stderr
  file delete $snapshot
  set stream [open $nominal]
  set text [read $stream]
  close $stream
  file delete $nominal
  if { [string first "*C_UNIT 1 PF" $text] < 0 } {
    utl::error FLW 640 "the extracted parasitics have no *C_UNIT 1 PF line"
  }
  dict for {corner scale} $::peak_cap_scale {
    set path $::env(RESULTS_DIR)/6_1_timing_${label}_$corner.spef
    set stream [open $path w]
    puts -nonewline $stream [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $stream
    read_spef -corner $corner $path
  }
}

# the instance names of the 1.0 database, read in a session of its own
proc start_names { } {
  set path $::env(RESULTS_DIR)/6_0_start_names.txt
  set ::env(PEAK_START_DB) $::env(RESULTS_DIR)/6_0_start.odb
  set ::env(PEAK_START_NAMES) $path
  exec $::env(OPENROAD_EXE) -no_init -no_splash -exit \
    $::env(PROJECT_ROOT)/eco/start_names.tcl >@ stdout 2>@ stderr
  set stream [open $path]
  set names {}
  foreach name [split [read $stream] "\n"] {
    if { $name ne "" } {
      dict set names $name 1
    }
  }
  close $stream
  if { [dict size $names] < 100000 } {
    utl::error FLW 641 "only [dict size $names] instance names read from the 1.0 database"
  }
  return $names
}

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

proc peak_report { label } {
  utl::info FLW 642 [format "%s: setup %.3f ns (TNS %.3f), hold %.3f ns, %d slew and %d capacitance violations" \
    $label [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# The wire parasitics of the estimate, as in eco/peak_eco.tcl
proc scaled_wire_rc { factor } {
  set stream [open $::env(PLATFORM_DIR)/setRC.tcl]
  set text [read $stream]
  close $stream
  if { ![regexp {set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $text -> resistance capacitance] } {
    utl::error FLW 643 "no signal wire parasitics in the platform's setRC.tcl"
  }
  set_wire_rc -signal -resistance [expr {$resistance * $factor}] -capacitance [expr {$capacitance * $factor}]
}

# The repair works on the new logic: the endpoints of the 1.0 database (but
# the changed register u_registers.data_error), the ports but the read data
# and scan_en are left out of setup and hold repair in this session only, as
# in the repair before routing. The whole design is reported before.
set start [start_names]
set old_registers {}
foreach cell [all_registers] {
  set name [[sta::sta_to_db_inst $cell] getName]
  if { [dict exists $start $name] && ![string match u_registers.data_error* $name] } {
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

proc new_logic_only { } {
  set_false_path -to [concat $::old_endpoints $::old_outputs]
  set_false_path -from [get_ports scan_en]
}

# Run G7 lost its setup on X1 and X2 gates of the new logic that drive
# routed nets of 140 to 160 fF (1.2 to 1.5 ns a gate at the slow corner),
# and the setup repair could not buffer them (RSZ-0075, makeBufferedNet
# failed, on every such driver in a trial on G7's database). Each new driver
# of drive strength 1 or 2 on a net over PEAK_BUFFER_CAP (extracted, slow
# corner) with less than PEAK_BUFFER_SLACK of setup slack gets a buffer
# beside it, which takes the routed net; the resizer sizes it afterwards.
proc buffer_loaded_nets { block } {
  set scene [sta::find_scene slow]
  set limit [expr {$::env(PEAK_BUFFER_CAP) * 1e-15}]
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $::start $name] && ![string match u_registers.data_error* $name] } {
      continue
    }
    set master [[$inst getMaster] getName]
    if { ![regexp {_[12]$} $master] || [string match sg13g2_antenna* $master] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { ![$iterm isOutputSignal] } {
        continue
      }
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
        continue
      }
      set pin [get_pins -quiet "$name/[[$iterm getMTerm] getName]"]
      if { $pin eq "" } {
        continue
      }
      set sta_net [get_nets -quiet [$net getName]]
      if { $sta_net eq "" } {
        continue
      }
      set cap [$sta_net capacitance $scene max]
      set slack [get_property $pin slack_max]
      if { $cap > $limit && $slack < $::env(PEAK_BUFFER_SLACK) } {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
        insert_buffer -buffer_cell sg13g2_buf_4 -net $sta_net -location [list $x $y] \
          -buffer_name peak_timing_buf -net_name peak_timing_net
        utl::info FLW 646 [format "%s: buffered %s (%.0f fF, slack %.3f ns)" $name [$net getName] \
          [expr {$cap * 1e15}] $slack]
        incr count
      }
    }
  }
  utl::info FLW 647 "$count loaded nets of the new logic buffered"
}

proc peak_round { block round } {
  remove_fillers
  set before [snapshot $block]
  set locked {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }

  # The incremental global router must run before the repair (its database
  # callbacks stop a resize with a segmentation fault otherwise), but the
  # repair estimates the nets it changes from placement, not from global
  # routes.
  global_route -start_incremental
  scaled_wire_rc 1.8
  est::set_parasitics_src placement
  buffer_loaded_nets $block
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  repair_timing -setup -setup_margin 0.15 -verbose
  repair_timing -hold -hold_margin 0.05 -verbose
  peak_report "round $round, repaired on the estimate for changed nets"

  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [$inst getPlacementStatus] eq "LOCKED" && [dict exists $before inst $name]
         && [lindex [dict get $before inst $name] 0] ne [[$inst getMaster] getName] } {
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement
  foreach inst $locked {
    if { [$inst getPlacementStatus] eq "LOCKED" } {
      $inst setPlacementStatus PLACED
    }
  }

  # nets whose pins changed or moved are routed again
  set after [snapshot $block]
  set changed {}
  set added 0
  set resized 0
  dict for {name was} [dict get $after inst] {
    if { ![dict exists $before inst $name] } {
      incr added
      dict set changed $name 1
    } elseif { [dict get $before inst $name] ne $was } {
      dict set changed $name 1
      if { [lindex [dict get $before inst $name] 0] ne [lindex $was 0] } {
        incr resized
      }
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
      grt::add_net_to_route $net
      if { [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
      incr rerouted
    }
  }
  utl::info FLW 644 "round $round: $added cells added, $resized resized, [dict size $changed] new, resized or moved; $rerouted nets to route"
  global_connect
  global_route -end_incremental

  # The detailed route is bounded (PEAK_TIMING_ROUTE_ITERATIONS), so that a
  # route that does not converge stops the stage with its violations in the
  # report below: on runs G7t and G9t it stood at 300 to 3,900 violations
  # after 100 minutes, each iteration on a few tiles alone.
  set drc_report $::env(REPORTS_DIR)/5_route_drc_timing$round.rpt
  set route_args [list -output_drc $drc_report -verbose 1 \
    -droute_end_iter $::env(PEAK_TIMING_ROUTE_ITERATIONS)]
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
    utl::error FLW 645 "round $round: $violations routing violations remain, see $drc_report"
  }
  set_placement_padding -global -left 0 -right 0
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
}

peak_extract patch
peak_report "whole design before the timing ECO"
new_logic_only
peak_report "new logic before the timing ECO"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout}

set rounds [expr {[info exists ::env(PEAK_TIMING_ROUNDS)] ? $::env(PEAK_TIMING_ROUNDS) : 2}]
for { set round 1 } { $round <= $rounds } { incr round } {
  if { [sta::worst_slack -max] >= 0 && [sta::worst_slack -min] >= 0
       && [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0 } {
    break
  }
  peak_round $block $round
  # the routed result is extracted afresh
  peak_extract round$round
  peak_report "new logic after round $round"
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
  report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout}
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
