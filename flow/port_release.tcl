# SRAM port cells released after global placement, for repair and legalization
set block [ord::get_db_block]
set listing [open $::env(RESULTS_DIR)/3_port_cells.txt]
set released 0
foreach name [split [string trim [read $listing]] "\n"] {
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    utl::error FLW 527 "SRAM port cell $name is gone"
  }
  $inst setPlacementStatus PLACED
  incr released
}
close $listing
utl::info FLW 528 "$released SRAM port cells released"
