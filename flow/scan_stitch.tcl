# scan chain stitching by location
# Runs after the first global placement, before the pins are placed. Each clock
# gets its own chains, so that no chain mixes clocks and no lock-up latch is
# needed: SCAN_CHAINS_CORE chains on core_clk, on scan_in/scan_out 0 and up, and
# SCAN_CHAINS_FABRIC chains on fabric_clk on the ports after them. The flip-flops
# of a clock are ordered along a serpentine through horizontal strips and cut
# into chains of equal length. No chain ends on the first stage of a
# synchronizer: such a flip-flop is moved one place up its chain. Each scan_out
# port is driven by an AND of the chain's last Q and scan_en, so that it stays
# low in functional mode (Pechora-OFDM interface, scan ports).

set ::scan_block [ord::get_db_block]
set ::scan_units [expr {double([$::scan_block getDbUnitsPerMicron])}]
set ::scan_strip_um 40.0
set ::scan_out_gate_master sg13g2_and2_1

proc scan_flops_of { clock } {
  set flops {}
  foreach cell [all_registers -edge_triggered -clock $clock] {
    set inst [sta::sta_to_db_inst $cell]
    if { $inst eq "NULL" } {
      utl::error FLW 541 "flip-flop [get_full_name $cell] is not in the database"
    }
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    if { [$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL" } {
      utl::error FLW 542 "flip-flop [$inst getName] ([[$inst getMaster] getName]) has no scan pins"
    }
    lappend flops $inst
  }
  return $flops
}

# serpentine order: strips from bottom to top, left to right in even strips and
# right to left in odd ones
proc scan_order { flops } {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set strip [expr {int($y / ($::scan_strip_um * $::scan_units))}]
    set along [expr {$strip % 2 ? -$x : $x}]
    lappend keyed [list $strip $along [$inst getName] $inst]
  }
  set ordered {}
  foreach entry [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 $keyed]]] {
    lappend ordered [lindex $entry 3]
  }
  return $ordered
}

proc scan_q_net { inst } {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $::scan_block "scan_q_[$inst getName]"]
    $q connect $net
  }
  return $net
}

proc scan_first_stage { inst } {
  # the synchronizers' first register is named stage1 (sync_cell, reset_sync)
  if { [string match {*.stage1$*} [$inst getName]] } {
    return 1
  }
  set net [[$inst findITerm Q] getNet]
  return [expr {$net ne "NULL" && [string match *.stage1 [$net getName]]}]
}

proc scan_port_net { name } {
  set bterm [$::scan_block findBTerm $name]
  if { $bterm eq "NULL" } {
    utl::error FLW 543 "no port $name"
  }
  return $bterm
}

proc scan_stitch { chain port_index } {
  # a synchronizer first stage never ends the chain
  set moves 0
  while { [scan_first_stage [lindex $chain end]] && $moves < [llength $chain] - 1 } {
    set chain [linsert [lrange $chain 0 end-1] end-1 [lindex $chain end]]
    incr moves
  }
  set last_inst [lindex $chain end]
  if { [scan_first_stage $last_inst] } {
    utl::error FLW 544 "chain $port_index can end only on a synchronizer first stage"
  }

  set scan_en [[scan_port_net scan_en] getNet]
  set input [[scan_port_net "scan_in\[$port_index\]"] getNet]
  set previous $input
  foreach inst $chain {
    foreach pin {SCD SCE} {
      set iterm [$inst findITerm $pin]
      if { [$iterm getNet] ne "NULL" } {
        $iterm disconnect
      }
    }
    [$inst findITerm SCE] connect $scan_en
    [$inst findITerm SCD] connect $previous
    set previous [scan_q_net $inst]
  }

  # the output port leaves its tie cell and takes the last Q
  set output [scan_port_net "scan_out\[$port_index\]"]
  set old [$output getNet]
  $output disconnect
  if { $old ne "NULL" } {
    set drivers [$old getITerms]
    if { [llength [$old getBTerms]] == 0 && [llength $drivers] == 1 } {
      set tie [[lindex $drivers 0] getInst]
      if { [string match sg13g2_tie* [[$tie getMaster] getName]] && [llength [$tie getITerms]] <= 4 } {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $old
    }
  }
  # scan_out is held low outside shift: an AND gate with scan_en drives the port
  set gate [odb::dbInst_create $::scan_block [[ord::get_db] findMaster $::scan_out_gate_master] "scan_out_gate_$port_index"]
  if { $gate eq "NULL" } {
    utl::error FLW 548 "cannot create the scan_out gate of chain $port_index"
  }
  set gated [odb::dbNet_create $::scan_block "scan_out_gated_$port_index"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_en
  [$gate findITerm X] connect $gated
  $output connect $gated
  return $chain
}

set core_flops [scan_order [scan_flops_of core_clk]]
set fabric_flops [scan_order [scan_flops_of fabric_clk]]
set all_flops [llength [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdf*"]]
if { [llength $core_flops] + [llength $fabric_flops] != $all_flops } {
  utl::error FLW 545 "[llength $core_flops] core_clk and [llength $fabric_flops] fabric_clk flip-flops of $all_flops scan flip-flops"
}

set report [open $::env(REPORTS_DIR)/3_scan_chains.rpt w]
puts $report "# scan chains stitched by location, written by flow/scan_stitch.tcl"
puts $report "# chain clock length first last"
set port_index 0
foreach {clock flops chains} [list core_clk $core_flops $::env(SCAN_CHAINS_CORE) fabric_clk $fabric_flops $::env(SCAN_CHAINS_FABRIC)] {
  set count [llength $flops]
  for { set index 0 } { $index < $chains } { incr index } {
    set from [expr {$count * $index / $chains}]
    set to [expr {$count * ($index + 1) / $chains - 1}]
    set chain [scan_stitch [lrange $flops $from $to] $port_index]
    puts $report "$port_index $clock [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]"
    foreach inst $chain {
      puts $report "  [$inst getName]"
    }
    incr port_index
  }
}
close $report
if { $port_index != 16 } {
  utl::error FLW 546 "$port_index chains stitched, the ports have 16"
}
utl::info FLW 547 "scan: [llength $core_flops] core_clk flip-flops in $::env(SCAN_CHAINS_CORE) chains, [llength $fabric_flops] fabric_clk in $::env(SCAN_CHAINS_FABRIC)"
