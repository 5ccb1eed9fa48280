# The instance names of the 1.0 database, one a line, for eco/peak_timing.tcl

read_db $::env(PEAK_START_DB)
set stream [open $::env(PEAK_START_NAMES) w]
foreach inst [[ord::get_db_block] getInsts] {
  puts $stream [$inst getName]
}
close $stream
