# Every instance's master on the approved cell list

# openroad takes no script arguments, so they come from the environment.
set approved_file $::env(APPROVED_LIST)
set design $::env(DESIGN)
set top [expr {[info exists ::env(TOP)] ? $::env(TOP) : "pechora_ofdm"}]
set sram RM_IHPSG13_1P_512x64_c2_bm_bist

proc fail { message } {
  puts "FAIL: $message"
  exit 1
}

# approved list
if { ![file isfile $approved_file] } {
  fail "no approved list $approved_file (make approved writes it)"
}
set approved [dict create]
set file [open $approved_file]
foreach line [split [read $file] "\n"] {
  set line [string trim $line]
  if { $line eq "" || [string index $line 0] eq "#" } {
    continue
  }
  if { ![regexp {^sg13g2_\w+$} $line] } {
    fail "unreadable line in $approved_file: $line"
  }
  dict set approved $line 1
}
close $file
if { [dict size $approved] < 20 } {
  fail "$approved_file holds only [dict size $approved] cells"
}

set reasons [dict create]
set removed_file [file join [file dirname $approved_file] removed_cells.txt]
if { [file isfile $removed_file] } {
  set file [open $removed_file]
  foreach line [split [read $file] "\n"] {
    if { [regexp {^(sg13g2_\w+)\s+(.+)$} $line -> name reason] } {
      dict set reasons $name $reason
    }
  }
  close $file
}

# design
if { ![file isfile $design] } {
  fail "no design $design"
}
if { [file extension $design] eq ".odb" } {
  read_db $design
} else {
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
  read_lef $kit/sg13g2_sram/lef/$sram.lef
  read_verilog $design
  link_design $top
}
set block [ord::get_db_block]
if { $block eq "NULL" } {
  fail "$design holds no design"
}

# count by master
set counts [dict create]
foreach inst [$block getInsts] {
  dict incr counts [[$inst getMaster] getName]
}
if { [dict size $counts] == 0 } {
  fail "$design has no instances"
}

set total 0
set off_list 0
puts [format "%-34s %8s" master instances]
foreach master [lsort [dict keys $counts]] {
  set count [dict get $counts $master]
  incr total $count
  if { [dict exists $approved $master] || $master eq $sram } {
    puts [format "%-34s %8d" $master $count]
  } else {
    incr off_list $count
    set reason ""
    if { [dict exists $reasons $master] } {
      set reason " ([dict get $reasons $master])"
    }
    puts [format "%-34s %8d  not approved%s" $master $count $reason]
  }
}
puts [format "%-34s %8d" total $total]

if { $off_list > 0 } {
  fail "$off_list of $total instances in $design use masters off the approved list"
}
puts "PASS: all $total instances in $design use approved masters"
