# ECO rounds on the routed and filled database of the base run
# The result is the variant's 6_1_fill.odb, which the stock final report and
# GDS steps take. ECO_ROUNDS (default 2) bounds the rounds.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Sign-off extracts the slow corner with the kit's rules at 1.12 times their
# capacitance and the fast corner at 0.88 times (maximum and minimum RC,
# Pechora-OFDM specification, sign-off corners); the extracted source does the
# same with the flow's copy of those rules.
set ::eco_cap_scale {slow 1.12 fast 0.88}

proc eco_parasitics { source } {
  if { $source eq "signoff" && [info exists ::env(ECO_SPEF_DIR)] && $::env(ECO_SPEF_DIR) ne "" } {
    foreach {corner file} {slow slow_1p08V_125C.spef fast fast_1p32V_m40C.spef} {
      set path $::env(ECO_SPEF_DIR)/$file
      if { ![file exists $path] } {
        utl::error FLW 591 "no parasitics $path"
      }
      read_spef -corner $corner $path
    }
    return
  }

  # The extractor rewrites every wire of the database it reads as an ordered
  # tree: it drops the router's patch rectangles and joins off-grid SRAM and
  # port pins with diagonal steps, which the detailed router then reads as
  # hundreds of thousands of violations or stops on (DRT-1010). We therefore
  # extract a copy in a session of its own and keep the routed wires intact.
  set snapshot $::env(RESULTS_DIR)/6_0_eco_extract.odb
  set nominal $::env(RESULTS_DIR)/6_0_eco_nominal.spef
  write_db $snapshot
  set ::env(ECO_EXTRACT_DB) $snapshot
  set ::env(ECO_EXTRACT_SPEF) $nominal
  exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) \
    $::env(PROJECT_ROOT)/scripts/eco_extract.tcl >@ stdout 2>@ stderr
  file delete $snapshot

  set stream [open $nominal]
  set text [read $stream]
  close $stream
  if { [string first "*C_UNIT 1 PF" $text] < 0 } {
    utl::error FLW 594 "the extracted parasitics have no *C_UNIT 1 PF line"
  }
  dict for {corner scale} $::eco_cap_scale {
    set path $::env(RESULTS_DIR)/6_0_eco_$corner.spef
    set stream [open $path w]
    puts -nonewline $stream [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $stream
    read_spef -corner $corner $path
  }
}

# reports the state and returns the number of misses: slew and capacitance
# violations and endpoints with negative setup or hold slack. Fanout is left to
# sign-off: sta::max_fanout_violation_count stops this OpenROAD with a
# segmentation fault (signal 11 in sta::CheckFanouts::check).
proc eco_report { label } {
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  utl::info FLW 592 [format "%s: setup %.3f ns (TNS %.3f), hold %.3f ns, %d slew and %d capacitance violations" \
    $label $setup [sta::total_negative_slack -max] $hold $slew $cap]
  report_check_types -max_slew -max_capacitance -violators
  return [expr {$slew + $cap + ($setup < 0) + ($hold < 0)}]
}

# what each instance and net was, to find what the repair changed
proc eco_snapshot { block } {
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

proc eco_round { block round } {
  remove_fillers
  set before [eco_snapshot $block]

  # only new and resized cells move
  set locked {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }

  global_route -start_incremental
  # No buffering by length here. The repair after global routing already
  # buffers nets over MAX_WIRE_LENGTH, and a buffer placed here gets no
  # parasitics for its new wires (EST-0027): on F13 the rule took 278 routed
  # nets, and setup fell by 0.64 ns until a second round won it back.
  set design_args [list -verbose \
    -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)]
  repair_design {*}$design_args
  repair_timing_helper -setup
  repair_timing_helper -hold

  # A resized cell stays locked but may have grown over its neighbour, so it
  # moves with the new cells (run F9: eight overlaps after the first round).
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

  # nets whose pins changed or moved lose their wires
  set after [eco_snapshot $block]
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
    if { $touched && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  utl::info FLW 593 "round $round: [dict size $changed] instances new, resized or moved; $rerouted nets to route again"
  global_route -end_incremental

  set drc_report $::env(REPORTS_DIR)/5_route_drc_eco$round.rpt
  set route_args [list -output_drc $drc_report -verbose 1]
  if { [info exists ::env(OR_SEED)] } {
    lappend route_args -or_seed $::env(OR_SEED)
  }
  detailed_route {*}$route_args
  for { set pass 0 } { $pass < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [check_antennas] } { incr pass } {
    repair_antennas
    detailed_route {*}$route_args
  }

  # a round that leaves routing violations stops the stage
  set stream [open $drc_report]
  set violations [regexp -all {violation type:} [read $stream]]
  close $stream
  if { $violations > 0 } {
    utl::error FLW 595 "round $round: $violations routing violations remain, see $drc_report"
  }

  # The placement padding only spaces cells for routing, which is done here.
  set_placement_padding -global -left 0 -right 0
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
}

set block [ord::get_db_block]
set rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 2}]
eco_parasitics signoff
set misses [eco_report "before the ECO"]
for { set round 1 } { $round <= $rounds && $misses > 0 } { incr round } {
  eco_round $block $round
  # the changed wires are new, so the result is extracted afresh
  eco_parasitics extracted
  set misses [eco_report "after ECO round $round"]
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
