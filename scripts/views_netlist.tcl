# Final netlists of the routed block, with and without the physical cells

set database $::env(DATABASE)
set physical_netlist $::env(PHYSICAL_NETLIST)
set netlist $::env(NETLIST)
set counts_file $::env(COUNTS)

if { ![file isfile $database] } {
  puts "FAIL: no file $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]

# physical cells
# Fill, antenna diodes, taps and end caps have no function, so the functional
# netlist leaves them out. They are told apart by their LEF class.
set physical_types {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
set physical_masters {}
set counts [dict create functional 0 physical 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict incr counts [expr {[$master getType] in $physical_types ? "physical" : "functional"}]
  if { [$master getType] in $physical_types && [$master getName] ni $physical_masters } {
    lappend physical_masters [$master getName]
  }
}

write_verilog $physical_netlist
write_verilog -remove_cells $physical_masters $netlist

set file [open $counts_file w]
puts $file "functional [dict get $counts functional]"
puts $file "all [expr {[dict get $counts functional] + [dict get $counts physical]}]"
close $file
puts "[dict get $counts functional] functional and [dict get $counts physical] physical instances ([join [lsort $physical_masters] {, }])"
