# Port reference pins of one mode at one corner, for the hand-off SDC
#
# The project's SDC takes its port references from the sign-off helper's
# at_mean_arrival, which after the clock tree names, for each clock, the
# register clock pin whose arrival lies nearest the mean of the clock's
# registers. Sign-off reads the layout one corner a session, so the pin can
# differ by corner. This script does the same with the routed database and the
# corner's SPEF, in OpenROAD, where the helper leaves the SRAMs out of the mean
# as it does at sign-off, and writes a line "clock pin" for each clock that the
# SDC references so.

set database $::env(DATABASE)
set source_sdc $::env(SOURCE_SDC)
set spef $::env(SPEF)
set corner $::env(CORNER)
set output $::env(OUTPUT)

proc fail { message } {
  puts "FAIL: $message"
  exit 1
}

foreach path [list $database $source_sdc $spef] {
  if { ![file isfile $path] } {
    fail "no file $path"
  }
}
set input [open $source_sdc]
set text [read $input]
close $input
set clocks [lsort -unique [lmap {match clock} [regexp -all -inline {\[at_mean_arrival\s+(\w+)\]} $text] {set clock}]]
if { [llength $clocks] == 0 } {
  fail "$source_sdc has no at_mean_arrival reference"
}

source [file dirname [info script]]/views_libraries.tcl
read_corner_libraries $corner
read_db $database
read_spef $spef
set ::clock_tree_built 1
read_sdc $source_sdc

set lines {}
foreach clock $clocks {
  set reference [at_mean_arrival $clock]
  set at [lsearch -exact $reference -reference_pin]
  if { $at < 0 } {
    fail "the helper gives $clock no reference pin at $corner: $reference"
  }
  set name [get_full_name [lindex $reference [expr {$at + 1}]]]
  lappend lines "$clock $name"
  puts "reference of $clock at $corner: $name"
}
set file [open $output.tmp w]
puts $file [join $lines "\n"]
close $file
file rename -force $output.tmp $output
