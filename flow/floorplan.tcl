# scan flip-flops
# Replace before the power grid exists, because scan_replace crashes on this kit
# once the grid is built.
set_dft_config -clock_mixing no_mix
scan_replace

set unscanned [get_cells -quiet -hierarchical -filter "ref_name =~ sg13g2_df*"]
if { [llength $unscanned] } {
  utl::error FLW 511 "[llength $unscanned] flip-flops have no scan twin, for example [get_full_name [lindex $unscanned 0]]"
}

# chain plan
# Chains are stitched after placement. Here we size them so that the core_clk
# flip-flops fill SCAN_CHAINS_CORE chains and the fabric_clk ones fit in
# SCAN_CHAINS_FABRIC, and report the plan.
set core_flops [llength [all_registers -edge_triggered -clock core_clk]]
set fabric_flops [llength [all_registers -edge_triggered -clock fabric_clk]]
set chain_length [expr {int(ceil($core_flops / double($::env(SCAN_CHAINS_CORE))))}]
if { $fabric_flops > $chain_length * $::env(SCAN_CHAINS_FABRIC) } {
  utl::error FLW 512 "$fabric_flops fabric_clk flip-flops don't fit in $::env(SCAN_CHAINS_FABRIC) chain of $chain_length"
}
set_dft_config -max_length $chain_length -clock_mixing no_mix
report_dft_config
utl::info FLW 513 "scan plan: $core_flops core_clk and $fabric_flops fabric_clk flip-flops, chains of at most $chain_length"
utl::redirectFileBegin $::env(REPORTS_DIR)/2_scan_plan.rpt
report_dft_plan -verbose
utl::redirectFileEnd

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set cell_area 0
set sram_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / ($units * $units)}]
  if { [$master isBlock] } {
    set sram_area [expr {$sram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
utl::info FLW 514 [format "cells %.0f um2 and SRAMs %.0f um2 fill %.1f%% of the %.2f x %.2f um core, die %.2f x %.2f um" \
  $cell_area $sram_area [expr {100 * ($cell_area + $sram_area) / ([$core dx] * [$core dy] / ($units * $units))}] \
  [expr {[$core dx] / $units}] [expr {[$core dy] / $units}] \
  [expr {[[$block getDieArea] dx] / $units}] [expr {[[$block getDieArea] dy] / $units}]]
