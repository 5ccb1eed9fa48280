# pechora_ofdm, scan shift mode

# core clock
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# fabric clock
create_clock -name fabric_clk -period 40.0 [get_ports fabric_clk]
set_clock_uncertainty -setup 0.6 [get_clocks fabric_clk]
set_clock_uncertainty -hold 0.05 [get_clocks fabric_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan shift holds scan_en high, which opens every clock gate, and test_mode
# high, which takes the resets straight from their pins.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# scan chains, 0 to 14 on core_clk and 15 on fabric_clk
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max 3.5 $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max 3.5 $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_input_delay {*}$fabric_outside -max 3.5 [get_ports {scan_in[15]}]
set_input_delay {*}$fabric_outside -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$fabric_outside -max 3.5 [get_ports {scan_out[15]}]
set_output_delay {*}$fabric_outside -min 0.0 [get_ports {scan_out[15]}]

# clock domain crossings
set core_period [get_property [get_clocks core_clk] period]
# The two clocks are asynchronous. Every crossing is a two-flop synchronizer or
# data held stable under a handshake, so its delay is bounded to one core period
# and its hold check, which has no meaning between unrelated edges, is removed.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# functional ports
# The tester holds the functional ports still while it shifts, and their port
# budgets belong to the functional mode. Their paths are bounded to one shift
# period, with no hold check, so that none is left untimed.
set functional_inputs [get_ports {enc_valid enc_data[*] enc_layer enc_first sym_strobe iq_ready ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set functional_outputs [get_ports {enc_ready iq_valid iq_data[*] ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_max_delay $core_period -ignore_clock_latency -from $functional_inputs
set_max_delay $core_period -ignore_clock_latency -to $functional_outputs
set_false_path -hold -from $functional_inputs
set_false_path -hold -to $functional_outputs

# resets
# In test mode both resets reach the flip-flops straight from their pins. The
# tester moves them only while the clocks are still, as it does scan_en, and no
# bus transfer runs while it shifts. They have no clock at the pin, so the
# recovery path is bounded to one core period and removal is not timed.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]
