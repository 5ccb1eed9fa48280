# Read-back of a Liberty model in OpenSTA, against the netlist's ports

set liberty $::env(LIBERTY)
set netlist $::env(NETLIST)

proc fail { message } {
  puts "FAIL: $message"
  exit 1
}

foreach path [list $liberty $netlist] {
  if { ![file isfile $path] } {
    fail "no file $path"
  }
}

read_liberty $liberty
set cells [get_lib_cells -quiet */pechora_ofdm]
if { [llength $cells] != 1 } {
  fail "$liberty holds [llength $cells] cells pechora_ofdm"
}

# ports of the netlist, bit by bit
set ports [dict create]
set file [open $netlist]
while { [gets $file line] >= 0 } {
  if { [regexp {^\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*([A-Za-z_]\w*)\s*;} $line -> direction high low name] } {
    if { $high eq "" } {
      dict set ports $name $direction
    } else {
      for { set bit [expr {min($high, $low)}] } { $bit <= max($high, $low) } { incr bit } {
        dict set ports "$name\[$bit\]" $direction
      }
    }
  }
}
close $file

# A bus comes back as itself and as its bits; the bits are compared.
set buses [lsort -unique [lmap name [dict keys $ports] {regsub {\[\d+\]$} $name {}}]]
set pins [dict create]
foreach pin [get_lib_pins -of_objects $cells] {
  set name [get_name $pin]
  if { ![dict exists $ports $name] && $name in $buses } {
    continue
  }
  dict set pins $name [get_property $pin direction]
}
dict for {name direction} $ports {
  if { ![dict exists $pins $name] } {
    fail "port $name of the netlist is no pin of the model"
  }
  if { [dict get $pins $name] ne $direction } {
    fail "pin $name is [dict get $pins $name] in the model, $direction in the netlist"
  }
}
if { [dict size $pins] != [dict size $ports] } {
  fail "[dict size $pins] pins in the model, [dict size $ports] ports in the netlist"
}

# arcs by role
set roles [dict create]
foreach arc_set [concat {*}[get_timing_edges -of_objects $cells]] {
  dict incr roles [$arc_set role]
}
foreach role {setup hold "Reg Clk to Q"} {
  if { ![dict exists $roles $role] } {
    fail "the model has no $role arc"
  }
}
set counts [join [lmap {role count} $roles {format "%d %s" $count $role}] {, }]
puts "PASS: [file tail $liberty] reads back: [dict size $pins] pins as in the netlist; arcs: $counts"
