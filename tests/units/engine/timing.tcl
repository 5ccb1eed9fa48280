# Unplaced timing of one synthesized unit at the slow corner

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_verilog $::env(NETLIST)
link_design $::env(TOP)

create_clock -name core_clk -period 8.695 [get_ports clk]
set_case_analysis 0 [get_ports scan_en]

# The other units drive our inputs from their own registers.
set unit_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk rst_n scan_en}} {
    lappend unit_inputs $port
  }
}
set_input_delay 0.3 -clock core_clk $unit_inputs
set_output_delay 0.0 -clock core_clk [all_outputs]

# Yosys numbers the flip-flops, so we name each one by the net on its Q pin.
proc register_name {pin} {
  if {[get_property $pin is_port]} {
    return [get_full_name $pin]
  }
  set output [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/Q]
  if {$output eq ""} {
    return [get_full_name $pin]
  }
  return [get_full_name [get_nets -of_objects $output]]
}

# worst arrival at every endpoint
set report [open $::env(REPORT) w]
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set start [register_name [get_property $path_end startpoint]]
  set end [register_name [get_property $path_end endpoint]]
  set arrival [get_property [lindex [get_property $path_end points] end] arrival]
  puts $report "path $start $end $arrival"
}

# fanout of every register output and unit input
foreach pin [get_pins -of_objects [all_registers -cells] -filter "direction==output"] {
  set net [get_nets -of_objects $pin]
  set loads [llength [get_pins -of_objects $net -filter "direction==input"]]
  puts $report "fanout [get_full_name $net] $loads"
}
foreach port $unit_inputs {
  set loads [llength [get_pins -of_objects [get_nets [get_full_name $port]] -filter "direction==input"]]
  puts $report "fanout [get_full_name $port] $loads"
}
close $report
