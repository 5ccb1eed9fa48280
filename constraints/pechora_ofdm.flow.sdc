# pechora_ofdm, constraints for the layout flow
# The functional mode with scan_en left free: the scan paths from each Q to the
# next scan data input are then timed at the core period, and the flow repairs
# their hold at the fast corner, which the shift mode needs. Sign-off reads the
# functional and shift modes themselves, which hold scan_en by case analysis.

# The flow copies this file into its results, so the path comes from the flow.
source $::env(PROJECT_ROOT)/constraints/pechora_ofdm.func.sdc

# scan_en is free in the flow (see above); the functional mode holds it low
unset_case_analysis [get_ports scan_en]

# The tester changes scan_en only while the clocks are still, so its paths get
# the budget of a core_clk input and no hold check.
set_input_delay {*}$core_outside -max 3.5 [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

# Each scan_out port is the AND of its chain's last flip-flop and scan_en, so
# scan_en reaches the scan outputs through one gate. Both sign-off modes hold
# scan_en constant by case analysis (0 in func, 1 in shift), so this path is
# never timed there and no transition of scan_en meets a capture at the ports;
# in the flow it would only send repair after a path that does not exist.
set_false_path -from [get_ports scan_en] -to [get_ports {scan_out[*]}]
