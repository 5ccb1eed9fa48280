# global routing capacity
# The placer read a flat 0.3 (routing_layers.tcl). For routing we leave more
# of Metal2, where the cells' pins are reached, and of Metal3 free, which keeps
# detailed routing short, and use almost all of Metal4 and Metal5. With the
# port cells at the SRAM edges the first route of run F8 needed 11 extra
# iterations to clear its overflow, and the incremental route after timing
# repair failed on congestion, so Metal2 and Metal3 keep less in reserve than
# on F4 (0.65 and 0.5 there).
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.55
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# wire capacitance for the repair after global routing
# The platform's per-layer estimate gives Metal5 0.086 fF/um. On routed run L2,
# the capacitance that sign-off extracts at its slow corner (the kit's rules
# times 1.12), fitted per layer over 6,609 nets of 50 um or more
# (scripts/rc_calibration.py), was 0.200 fF/um on Metal5 and 0.188 on Metal3;
# Metal2 and Metal4 were at or under the estimate, which stays. The long nets
# to the SRAMs run on Metal5, so with the stock estimate the repair left them
# with twice the load it saw (147 slew and 86 capacitance violations at the
# slow corner on run F2). Resistance stays the platform's.
set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance 1.88E-04
set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 2.00E-04

# long nets
# The stock repair after global routing buffers a net by slew and capacitance
# on the global route's estimate, which fell short on the long nets between
# the outer bands and the centre (flow/backend.mk, MAX_WIRE_LENGTH). The
# flow's helper takes no wire length, so this stage's repair gets one.
proc ::repair_design_helper { } {
  puts "Perform buffer insertion and gate resizing, nets up to $::env(MAX_WIRE_LENGTH) um..."
  set additional_args [list -verbose -max_wire_length $::env(MAX_WIRE_LENGTH)]
  append_env_var additional_args CAP_MARGIN -cap_margin 1
  append_env_var additional_args SLEW_MARGIN -slew_margin 1
  append_env_var additional_args MATCH_CELL_FOOTPRINT -match_cell_footprint 0
  log_cmd repair_design {*}$additional_args
}

# timing repair: setup only
# Hold is repaired at the clock tree stage on placement parasitics and in the
# ECO stage on the extracted layout, not here. The stock hold repair on the
# global route's parasitics stopped run F10 on DRT-9419 in its parasitic
# update; on F11 it ran 582 s to insert 4 buffers and left -0.183 ns, which
# the ECO took to +0.050 ns; and with the long nets buffered (run F12) it
# legalized the placement after every pass and had done 40 passes in 25
# minutes.
if { [info procs ::grt_stock_repair_timing_helper] eq "" } {
  rename ::repair_timing_helper ::grt_stock_repair_timing_helper
}
proc ::repair_timing_helper { args } {
  if { [llength $args] == 0 } {
    set args [list -setup]
  }
  ::grt_stock_repair_timing_helper {*}$args
}

# antenna diodes at the SRAMs
# The SRAM's abstract has no antenna values, so repair_antennas cannot see the
# gates behind its input pins, nor the length of wire that its outputs give the
# gates they drive. Each SRAM input driven by logic gets an sg13g2_antennanp
# and each gate that an SRAM output drives gets one beside it. Tie-driven
# inputs are left out: the tie cell stands next to the pin and its drain is
# the diode. An input's diode goes beside its port cell when that is within
# 100 um of the pin, and otherwise just outside the SRAM's halo in line with
# the pin. A fixed spot at the halo lies among the port cells, where
# legalization pushed 230 diodes more than 50 um off their nets (run F7).
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set gap [expr {int($::env(SRAM_DIODE_GAP) * $units)}]
set row_height [$diode_master getHeight]
set near [expr {int(100 * $units)}]
set diodes 0

proc add_diode { block master net x y } {
  global sram_diode_index
  if { ![info exists sram_diode_index] } {
    set sram_diode_index 0
  }
  set diode [odb::dbInst_create $block $master "sram_antenna_$sram_diode_index"]
  incr sram_diode_index
  [$diode findITerm A] connect $net
  $diode setLocation [expr {int($x)}] [expr {int($y)}]
  $diode setPlacementStatus PLACED
}

foreach sram [$block getInsts] {
  if { ![[$sram getMaster] isBlock] } {
    continue
  }
  set box [$sram getBBox]
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$iterm isOutputSignal] } {
      foreach sink [$net getITerms] {
        if { [$sink isInputSignal] && [$sink getInst] ne $sram } {
          lassign [$sink getAvgXY] ok x y
          add_diode $block $diode_master $net $x $y
          incr diodes
        }
      }
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    lassign [$iterm getAvgXY] ok x y
    set driver_box [expr {$driver eq "NULL" ? "" : [[$driver getInst] getBBox]}]
    if { $driver_box ne "" && abs([$driver_box xMin] - $x) + abs([$driver_box yMin] - $y) < $near } {
      set x [$driver_box xMax]
      set y [$driver_box yMin]
    } elseif { $y - [$box yMin] < [$box yMax] - $y } {
      set y [expr {[$box yMin] - $gap - $row_height}]
    } else {
      set y [expr {[$box yMax] + $gap}]
    }
    add_diode $block $diode_master $net $x $y
    incr diodes
  }
}
detailed_placement
global_connect
check_placement -verbose
utl::info FLW 581 "$diodes antenna diodes placed at the SRAMs' pins and at the gates their outputs drive"
