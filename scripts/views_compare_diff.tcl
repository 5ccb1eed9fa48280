# Port slacks of the flat netlist against the Liberty model, within a tolerance
# Run as: tclsh scripts/views_compare_diff.tcl FLAT MODEL TOLERANCE_NS

lassign $argv flat_table model_table tolerance

foreach path [list $flat_table $model_table] {
  if { ![file isfile $path] } {
    puts "FAIL: no file $path"
    exit 1
  }
}

proc read_table { path } {
  set rows [dict create]
  set file [open $path]
  foreach line [split [string trim [read $file]] "\n"] {
    if { [llength $line] != 5 || ![string is double -strict [lindex $line 4]] } {
      puts "FAIL: unreadable line in $path: $line"
      exit 1
    }
    dict set rows [lrange $line 0 3] [lindex $line 4]
  }
  close $file
  if { [dict size $rows] == 0 } {
    puts "FAIL: $path is empty"
    exit 1
  }
  return $rows
}

set flat [read_table $flat_table]
set model [read_table $model_table]
# A bound (set_max_delay -ignore_clock_latency on an asynchronous port) becomes
# a check against the capture clock in the model, which counts that clock's
# insertion delay, so bounds are listed and not compared.
set differences 0
set worst 0.0
set compared 0
set bounded {}
foreach key [lsort -unique [concat [dict keys $flat] [dict keys $model]]] {
  lassign $key port side kind clock
  if { $kind eq "bound" } {
    if { $port ni $bounded } {
      lappend bounded $port
    }
    continue
  }
  incr compared
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  if { ![dict exists $model $key] } {
    puts [format "DIFF %-18s %-5s %-7s %-10s flat %8.3f  model    none" $port $check $kind $clock [dict get $flat $key]]
    incr differences
    continue
  }
  if { ![dict exists $flat $key] } {
    puts [format "DIFF %-18s %-5s %-7s %-10s flat     none  model %8.3f" $port $check $kind $clock [dict get $model $key]]
    incr differences
    continue
  }
  set delta [expr {[dict get $model $key] - [dict get $flat $key]}]
  set worst [expr {max($worst, abs($delta))}]
  if { abs($delta) > $tolerance } {
    puts [format "DIFF %-18s %-5s %-7s %-10s flat %8.3f  model %8.3f  (%+.3f ns)" $port $check $kind $clock \
      [dict get $flat $key] [dict get $model $key] $delta]
    incr differences
  }
}

if { [llength $bounded] > 0 } {
  set names [join [lrange $bounded 0 7] { }]
  puts "not compared: [llength $bounded] ports with bounds ($names[expr {[llength $bounded] > 8 ? " ..." : ""}])"
}
set count $compared
if { $count == 0 } {
  puts "FAIL: no port slack to compare"
  exit 1
}
if { $differences > 0 } {
  puts "FAIL: $differences of $count port slacks differ by more than $tolerance ns between [file tail $flat_table] and [file tail $model_table]"
  exit 1
}
puts [format "PASS: %d port slacks of %s within %s ns of %s (largest difference %.3f ns)" $count \
  [file tail $model_table] $tolerance [file tail $flat_table] $worst]
