# Constraint and netlist check, after synthesis and again after placement

if { [[ord::get_db] getChip] eq "NULL" } {
  source $::env(SCRIPTS_DIR)/load.tcl
  load_design 1_synth.odb 1_synth.sdc
}

proc fail_flow { message } {
  puts "Error: $message"
  exit 1
}

proc captured { command } {
  utl::redirectStringBegin
  set status [catch { uplevel #0 $command } result]
  set text [utl::redirectStringEnd]
  if { $status } {
    fail_flow "$command: $result\n$text"
  }
  return $text
}

# constraints as committed
# The stage read the SDC already, but warnings about unmatched objects only go
# to the log, so we read it once more and treat every STA warning as an error.
set messages [captured [list read_sdc $::env(PROJECT_SDC)]]
if { [regexp {(WARNING|ERROR) STA-\d+[^\n]*} $messages found] } {
  fail_flow "the SDC does not read cleanly: $found"
}

# clocks and loops
set messages [captured {check_setup -verbose -multiple_clock -no_clock -loops -generated_clocks}]
if { [string trim $messages] ne "" } {
  puts $messages
  fail_flow "check_setup is not clean"
}

# unconstrained endpoints
# Until the chains are stitched, the scan data and enable pins of the scan
# flip-flops float. We count those apart, and fail on every other endpoint.
set messages [captured {check_setup -verbose -unconstrained_endpoints}]
set unstitched 0
set unconstrained {}
foreach line [split $messages "\n"] {
  if { ![regexp {^\s+(\S+)$} $line -> name] } {
    continue
  }
  if { [regexp {/(SCD|SCE)$} $name] && [get_nets -quiet -of_objects [get_pins $name]] in {{} NULL} } {
    incr unstitched
  } else {
    lappend unconstrained $name
  }
}
if { [llength $unconstrained] } {
  fail_flow "[llength $unconstrained] unconstrained endpoints, for example [lrange $unconstrained 0 4]"
}

# ports without a budget
# An input without input delay (a reset) must still be bounded by a
# set_max_delay, and an output must have a timed path unless a tie cell drives it.
set untimed {}
set messages [captured {check_setup -verbose -no_input_delay}]
foreach line [split $messages "\n"] {
  if { [regexp {^\s+(\S+)$} $line -> name] && ![llength [find_timing_paths -from [get_ports $name]]] } {
    lappend untimed $name
  }
}
foreach port [all_outputs] {
  set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
  set constant 0
  while { $net ne "NULL" } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if { [string match sg13g2_tie* $master] } {
      set constant 1
    }
    if { ![string match sg13g2_buf_* $master] } {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if { !$constant && ![llength [find_timing_paths -to $port]] } {
    lappend untimed [get_full_name $port]
  }
}
if { [llength $untimed] } {
  fail_flow "ports with neither a port delay nor a bound: $untimed"
}

# clock gates kept
set record $::env(OBJECTS_DIR)/clock_gates.txt
if { ![file exists $record] } {
  fail_flow "$record is missing, so the clock gates can't be counted"
}
set expected [string trim [exec cat $record]]
set kept [llength [get_cells -quiet -hierarchical -filter "ref_name == sg13g2_slgcp_1"]]
if { $kept != $expected } {
  fail_flow "the RTL holds $expected clock gates and the netlist $kept"
}
puts "Setup check: SDC clean, no unconstrained endpoint, $kept clock gates kept, $unstitched scan pins not stitched yet"
