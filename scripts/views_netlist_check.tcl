# Read-back of a hand-off netlist with its SDC and, where given, its SPEF

set netlist $::env(NETLIST)
set sdc $::env(SDC)
set corner $::env(CORNER)
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set instances $::env(INSTANCES)

proc fail { message } {
  puts "FAIL: $message"
  exit 1
}

foreach path [list $netlist $sdc {*}[expr {$spef ne "" ? [list $spef] : {}}]] {
  if { ![file isfile $path] } {
    fail "no file $path"
  }
}

source [file dirname [info script]]/views_libraries.tcl
read_corner_libraries $corner
read_verilog $netlist
link_design pechora_ofdm
set count [llength [get_cells *]]
if { $count != $instances } {
  fail "$netlist links $count instances, the database has $instances"
}

# As sign-off reads it: the tree is built, so the port budgets count from the
# mean register arrival, at the register clock pin that the SDC names for the
# corner.
set ::clock_tree_built 1
set ::pechora_ofdm_corner $corner
read_sdc $sdc
set_propagated_clock [all_clocks]

if { $spef ne "" } {
  sta::redirect_string_begin
  read_spef $spef
  set messages [string trim [sta::redirect_string_end]]
  if { $messages ne "" } {
    puts $messages
    fail "read_spef reported [llength [split $messages "\n"]] lines on $spef"
  }
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if { ![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
       || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] } {
    puts $annotation
    fail "no annotation summary from report_parasitic_annotation"
  }

  # A driver that reaches no load has nothing to annotate: the clock tree's
  # dummy loads leave their outputs open, and an unread input drives nothing.
  set missing {}
  set open 0
  foreach line [split $annotation "\n"] {
    if { ![regexp {^ (\S+)$} $line -> name] } {
      continue
    }
    set pin [get_pins -quiet $name]
    if { $pin ne "" } {
      set net [get_nets -quiet -of_objects $pin]
      set loads [expr {$net in {"" NULL} ? 0 : [llength [get_pins -quiet -of_objects $net]] - 1 + [llength [get_ports -quiet [get_full_name $net]]]}]
    } else {
      set net [get_nets -quiet $name]
      set loads [expr {$net in {"" NULL} ? 0 : [llength [get_pins -quiet -of_objects $net]]}]
    }
    if { $loads == 0 } {
      incr open
    } else {
      lappend missing $name
    }
  }
  if { [llength $missing] > 0 || $partial > 0 } {
    puts [join [lrange $missing 0 19] "\n"]
    fail "[llength $missing] unannotated and $partial partially annotated drivers with $spef"
  }
  set annotated ", every driver with a load annotated ($open without one)"
} else {
  # Without parasitics the slacks mean nothing, so the netlist is only linked
  # and constrained here.
  puts [format "PASS: %s at %s with %s links %d instances and reads its SDC (link check, not timed)" \
    [file tail $netlist] $corner [file tail $sdc] $count]
  exit 0
}

report_checks -path_delay max -group_path_count 1
report_checks -path_delay min -group_path_count 1
set setup [worst_slack -max]
set hold [worst_slack -min]
# the standard-cell Liberty's revision, from its header
set cell_file [lindex [corner_libraries $corner] 0]
set input [open $cell_file]
set header [read $input 4000]
close $input
if { ![regexp {revision\s*:\s*"\$Revision:\s*([0-9.]+)\s*\$"} $header -> number] } {
  fail "no revision in the header of $cell_file"
}
set revision "cell Liberty $number ([expr {[info exists ::env(CELL_LIBERTY)] && $::env(CELL_LIBERTY) eq "kit" ? "the kit's" : "sign-off's"}])"
puts [format "PASS: %s at %s with %s and %s, %d instances%s: worst setup %.3f ns, hold %.3f ns" [file tail $netlist] $corner \
  [file tail $sdc] $revision $count $annotated $setup $hold]
