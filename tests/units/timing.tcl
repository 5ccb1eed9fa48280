# Register-to-register and late-input arrival of one unit netlist at the slow corner

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_verilog $::env(NETLIST)
link_design $::env(TOP)

create_clock -name core_clk -period 8.695 [get_ports clk]

# The unit has no placement yet, so we take the kit's smallest wire load model
# to make a wide fanout cost what it will. We hold arrival rather than slack,
# since placement adds about 2 ns to a long path. Paths that start at an SRAM
# clock are left out, because their arrival is the access time.
set_wire_load_model -name 0_5k

set limit $::env(LIMIT)
set registers [all_registers -edge_triggered -clock_pins]
set paths [find_timing_paths -from $registers -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]

set worst_arrival 0.0
set worst_path ""
set late 0
foreach path_end $paths {
  set start_cell [get_cells -of_objects [get_property $path_end startpoint]]
  if {[string match "RM_IHPSG13_*" [get_property $start_cell ref_name]]} {
    continue
  }
  set arrival [sta::time_sta_ui [$path_end data_arrival_time]]
  if {$arrival > $worst_arrival} {
    set worst_arrival $arrival
    set worst_path $path_end
  }
  if {$arrival > $limit} {
    incr late
  }
}

if {$worst_path eq ""} {
  puts "TIMING FAIL $::env(TOP): no register-to-register path found"
  exit 1
}

set worst_endpoint [get_property $worst_path endpoint]
report_checks -path_delay max -from $registers -to $worst_endpoint -format full -digits 3
puts [format "TIMING %s worst arrival %.3f ns at %s, %d endpoints over %.2f ns" \
  $::env(TOP) $worst_arrival [get_full_name $worst_endpoint] $late $limit]

# late inputs
# These ports arrive about halfway through the cycle at the block edge, so we
# time them from an input delay of zero and hold their own logic to INPUT_LIMIT.
set late_inputs 0
if {[info exists ::env(LATE_INPUTS)]} {
  set input_limit $::env(INPUT_LIMIT)
  foreach port_name $::env(LATE_INPUTS) {
    set port [get_ports $port_name]
    if {$port eq ""} {
      puts "TIMING FAIL $::env(TOP): no input port $port_name"
      exit 1
    }
    set_input_delay 0 -clock core_clk $port
    set port_paths [find_timing_paths -from $port -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {[llength $port_paths] == 0} {
      puts "TIMING FAIL $::env(TOP): no path from $port_name"
      exit 1
    }

    set port_worst 0.0
    set port_late 0
    foreach path_end $port_paths {
      set arrival [sta::time_sta_ui [$path_end data_arrival_time]]
      if {$arrival > $port_worst} {
        set port_worst $arrival
      }
      if {$arrival > $input_limit} {
        incr port_late
      }
    }

    report_checks -path_delay max -from $port -format full -digits 3
    puts [format "TIMING %s input %s reaches %d endpoints, worst arrival %.3f ns, %d over %.2f ns" \
      $::env(TOP) $port_name [llength $port_paths] $port_worst $port_late $input_limit]
    incr late_inputs $port_late
  }
}

if {$late > 0 || $late_inputs > 0} {
  puts "TIMING FAIL $::env(TOP)"
  exit 1
}
puts "TIMING PASS $::env(TOP)"
