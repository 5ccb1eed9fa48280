# checks again on the placed netlist
source $::env(PROJECT_ROOT)/flow/setup_check.tcl

# legal placement
# detail_place only logs what check_placement finds, so we stop on it here.
if { [catch { check_placement -verbose } message] } {
  utl::error FLW 551 "illegal placement: $message"
}

# setup timing
# Ideal clocks, placement parasitics after repair_design, and the SDC's derates
# and uncertainty. Setup is worst at the slow corner, so the figures over both
# corners are its.
set report $::env(REPORTS_DIR)/3_5_place_dp_timing.rpt
report_worst_slack -max > $report
report_tns -max >> $report
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay max -corner slow -group_path_count 20 -format end >> $report
report_worst_slack -max
report_tns -max
