# SRAM clock lead, register skew and insertion delay at one corner

# openroad takes no script arguments, so they come from the environment.
set database $::env(DATABASE)
set corner $::env(CORNER)
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/pechora_ofdm.func.sdc"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set sram RM_IHPSG13_1P_512x64_c2_bm_bist

proc fail { message } {
  puts "FAIL: $message"
  exit 1
}

# Lead limits in ns, from the timing budget at each corner.
switch $corner {
  slow {
    set libraries {sg13g2_stdcell_slow_1p08V_125C.lib RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib}
    set least_lead 0.6
    set most_lead 1.0
  }
  fast {
    set libraries {sg13g2_stdcell_fast_1p32V_m40C.lib RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib}
    set least_lead 0.25
    set most_lead ""
  }
  default {
    fail "unknown corner '$corner', give slow or fast"
  }
}

foreach path [list $database $sdc {*}[expr {$spef ne "" ? [list $spef] : {}}]] {
  if { ![file isfile $path] } {
    fail "no file $path"
  }
}

# database and views
# The Liberty that sign-off reads: the flow platform's copy of the kit's
# standard cells (revision 0.1.3, where the kit's folder holds 0.1.4, which the
# flow's own steps use) and the kit's SRAM views, which equal sign-off's.
lassign $libraries cell_library sram_library
read_liberty $flow_home/platforms/ihp-sg13g2/lib/$cell_library
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$sram_library
read_db $database
set block [ord::get_db_block]

# A built tree leaves the clock ports driving buffers only. Before that the
# clocks stay ideal, and every lead reads 0.
set tree_built 1
foreach port {core_clk fabric_clk} {
  set term [$block findBTerm $port]
  if { $term eq "NULL" || [$term getNet] eq "NULL" } {
    fail "$database has no clock port $port"
  }
  set loads 0
  foreach iterm [[$term getNet] getITerms] {
    incr loads
    if { ![regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]] } {
      set tree_built 0
    }
  }
  if { $loads == 0 } {
    fail "$port drives nothing in $database"
  }
}

if { $tree_built } {
  set ::clock_tree_built 1
}
read_sdc $sdc
if { $tree_built } {
  set_propagated_clock [all_clocks]
  if { $spef ne "" } {
    read_spef $spef
  } else {
    source $flow_home/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
  }
  puts "corner $corner, propagated clocks, parasitics from [expr {$spef ne "" ? $spef : "placement estimate"}]"
} else {
  puts "corner $corner, ideal clocks: $database has no clock tree"
}

# Arrival of the clock's rising edge at a pin, midway between early and late, in ns.
# The path tags tell clock paths from data paths that end on the same pin. Before
# the tree is built, an ideal clock's paths still carry the delays of the clock
# gates and the unbuffered net, and the timer uses the ideal latency in their
# place. We do the same, and our constraints set no latency, so that is 0.
proc arrival { pin clock } {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while { [$paths has_next] } {
      set path [$paths next]
      if { [regexp "^\\S+ \\S+ \\S+ $clock \\^ \\(clock (prop|ideal)\\)" [$path tag] -> kind] } {
        lappend times [expr {$kind eq "prop" ? [$path arrival] : 0.0}]
      }
    }
    $paths finish
  }
  if { [llength $times] == 0 } {
    fail "$clock does not reach [get_full_name $pin]"
  }
  set early [tcl::mathfunc::min {*}$times]
  set late [tcl::mathfunc::max {*}$times]
  return [expr {($early + $late) / 2 / 1e-9}]
}

# registers by clock
report_checks -path_delay max -group_path_count 1 > /dev/null
foreach clock {core_clk fabric_clk} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if { $master eq $sram || [string match sg13g2_slgcp_* $master] } {
      continue
    }
    lappend arrivals [arrival $pin $clock]
  }
  if { [llength $arrivals] == 0 } {
    fail "no register is clocked by $clock"
  }
  set sum 0.0
  foreach time $arrivals {
    set sum [expr {$sum + $time}]
  }
  set mean($clock) [expr {$sum / [llength $arrivals]}]
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  puts [format "%-10s %6d registers, insertion delay mean %.3f ns (%.3f to %.3f), skew %.3f ns" \
    $clock [llength $arrivals] $mean($clock) $earliest $latest [expr {$latest - $earliest}]]
}

# SRAM leads
# The lead is the mean register arrival less the SRAM's own arrival, so it is
# positive when the SRAM is clocked ahead of its registers.
set srams [get_cells -hierarchical -filter "ref_name == $sram"]
if { [llength $srams] != 8 } {
  fail "[llength $srams] SRAMs in $database, not 8"
}
set failures 0
puts [format "%-36s %9s %8s" SRAM "arrival" "lead"]
foreach cell $srams {
  set name [get_full_name $cell]
  set time [arrival [get_pins $name/A_CLK] core_clk]
  set lead [expr {$mean(core_clk) - $time}]
  set verdict ""
  if { $lead < $least_lead - 1e-6 || ($most_lead ne "" && $lead > $most_lead + 1e-6) } {
    set verdict [expr {$most_lead ne "" ? "  outside $least_lead to $most_lead ns" : "  under $least_lead ns"}]
    incr failures
  }
  puts [format "%-36s %9.3f %8.3f%s" $name $time $lead $verdict]
}

if { $failures > 0 } {
  fail "$failures of [llength $srams] SRAM clock leads are outside the $corner corner's limit"
}
puts "PASS: every SRAM clock lead is within the $corner corner's limit"
