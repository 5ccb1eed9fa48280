# Port timing of the block through one view, flat netlist or Liberty model, at one corner

set view $::env(VIEW)
set mode $::env(MODE)
set corner $::env(CORNER)
set sdc $::env(SDC)
set netlist $::env(NETLIST)
set output $::env(OUTPUT)

proc fail { message } {
  puts "FAIL: $message"
  exit 1
}

switch $view {
  flat {
    set spef $::env(SPEF)
    set inputs [list $netlist $sdc $spef]
  }
  model {
    set liberty $::env(LIBERTY)
    set min_liberty $::env(MIN_LIBERTY)
    set inputs [list $netlist $sdc $liberty $min_liberty]
  }
  default {
    fail "unknown view '$view', give flat or model"
  }
}
foreach path $inputs {
  if { ![file isfile $path] } {
    fail "no file $path"
  }
}

source [file dirname [info script]]/views_paths.tcl

# design
# The model view is a top with one instance of the block, whose ports are the
# netlist's, so that the same SDC finds the same ports.
if { $view eq "flat" } {
  source [file dirname [info script]]/views_libraries.tcl
  read_corner_libraries $corner
  read_verilog $netlist
  link_design pechora_ofdm
} else {
  read_liberty -max $liberty
  read_liberty -min $min_liberty
  set file [open $netlist]
  set names {}
  set declarations {}
  set connections {}
  while { [gets $file line] >= 0 } {
    if { [regexp {^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([A-Za-z_]\w*)\s*;} $line -> direction range name] } {
      lappend names $name
      lappend declarations "  $direction $range $name;"
      lappend connections ".$name\($name\)"
    } elseif { [regexp {^\s*(wire|sg13g2_|RM_)} $line] } {
      break
    }
  }
  close $file
  if { [llength $declarations] == 0 } {
    fail "no port declarations in $netlist"
  }
  set wrapper [file rootname $output].v
  set file [open $wrapper w]
  puts $file "module block_top ([join $names {, }]);"
  puts $file [join $declarations "\n"]
  puts $file "  pechora_ofdm u_block ([join $connections {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  link_design block_top
}

# constraints
# The SDC is read while the clocks are ideal, so both views count the port
# delays from the clock edge at the block's port; the model's arcs are written
# against that point.
set ::pechora_ofdm_ideal_clocks 1
read_sdc $sdc
set_propagated_clock [all_clocks]
if { $view eq "flat" } {
  sta::redirect_string_begin
  read_spef $spef
  set messages [string trim [sta::redirect_string_end]]
  if { $messages ne "" } {
    puts $messages
    fail "read_spef reported [llength [split $messages "\n"]] lines on $spef"
  }
}

# slack at every port
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set file [open $output w]
set rows 0
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if { $name in $clock_ports } {
    continue
  }
  foreach side {max min} {
    dict for {key slack} [port_slacks $port $side] {
      lassign $key kind clock
      puts $file [format "%s %s %s %s %.4f" $name $side $kind $clock $slack]
      incr rows
    }
  }
}
close $file
puts "$view $mode $corner: $rows port slacks in $output"
