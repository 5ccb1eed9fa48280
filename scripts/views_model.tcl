# Liberty timing models of the routed block, one mode and corner a session

set database $::env(DATABASE)
set spef $::env(SPEF)
set sdc $::env(SDC)
set corner $::env(CORNER)
set mode $::env(MODE)
set output $::env(OUTPUT)
set min_output $::env(MIN_OUTPUT)

foreach path [list $database $spef $sdc] {
  if { ![file isfile $path] } {
    puts "FAIL: no file $path"
    exit 1
  }
}

source [file dirname [info script]]/views_libraries.tcl
source [file dirname [info script]]/views_paths.tcl
read_corner_libraries $corner
read_db $database

# The SDC is read while the clocks are still ideal, so that its port delays
# count from the clock edge at the port and carry no reference pin: OpenSTA can
# crash after such a delay is removed, and write_timing_model removes them all.
set ::pechora_ofdm_ideal_clocks 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef

set library pechora_ofdm_${mode}_$corner
write_timing_model -library_name $library -cell_name pechora_ofdm $output.raw

# port slacks and arrivals
# write_timing_model leaves the derates out. The chip's derates later scale the
# model's delay arcs as they scale the block's own paths, but not its setup and
# hold arcs, which would then be 5% of the data and clock paths too easy (up to
# 0.2 ns at the slow corner). We add to each check arc the slack that the
# derates take from its worst path here. The writer also gives each output one
# delay, that of its longest path, which a hold check at the chip would take for
# the shortest; the second model holds the shortest instead, for -min analysis.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

foreach pass {derated plain} {
  if { $pass eq "plain" } {
    unset_timing_derate
  }
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if { $name in $clock_ports } {
      continue
    }
    foreach side {max min} {
      foreach edge {rise fall} {
        dict for {key slack} [port_slacks $port $side $edge] {
          lassign $key kind clock
          if { $kind in {check bound} } {
            set slacks($pass,$name,$clock,$side,$edge) $slack
          }
        }
      }
    }
  }
}

set check_offsets [dict create]
foreach key [array names slacks derated,*] {
  set key [string range $key 8 end]
  if { [info exists slacks(plain,$key)] } {
    dict set check_offsets $key [expr {$slacks(plain,$key) - $slacks(derated,$key)}]
  }
}

set delay_offsets [dict create]
foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach clock [all_clocks] {
    foreach edge {rise fall} {
      foreach side {max min} {
        set path [lindex [find_timing_paths -from $clock -${edge}_to $port -path_delay $side] 0]
        if { $path ne "" } {
          set arrival($side,$name,[get_name $clock],$edge) [sta::time_sta_ui [$path data_arrival_time]]
        }
      }
    }
  }
}
# An output whose hold check is false in this mode keeps its longest delay.
set unheld 0
foreach key [array names arrival max,*] {
  set key [string range $key 4 end]
  set offset 0.0
  if { [info exists arrival(min,$key)] } {
    set offset [expr {$arrival(min,$key) - $arrival(max,$key)}]
  } else {
    incr unheld
  }
  dict set delay_offsets [string map {,rise ,delay,rise ,fall ,delay,fall} $key] $offset
}

# Adds offsets to the values of the tables named in tables, in the timing groups
# whose type is a key of types; an offset is found by pin, related pin, the
# type's value in types and the table's edge. Returns the lines and the count
# and range of the tables changed.
proc shift_tables { lines types tables offsets } {
  set pin ""
  set related ""
  set type ""
  set changed 0
  set least ""
  set most ""
  set result {}
  foreach line $lines {
    if { [regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin] } {
      set related ""
      set type ""
    } elseif { [regexp {related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> related] } {
    } elseif { [regexp {timing_type\s*:\s*(\w+)\s*;} $line -> type] } {
    } elseif { [regexp {^\s*(\w+)\s*\(} $line -> table] && $table in $tables && [dict exists $types $type] } {
      set key $pin,$related,[dict get $types $type],[expr {[string match *rise* $table] ? "rise" : "fall"}]
      if { ![dict exists $offsets $key] } {
        error "no path in the block for the $type arc of $pin ($table)"
      }
      set offset [dict get $offsets $key]
      incr changed
      set least [expr {$least eq "" ? $offset : min($least, $offset)}]
      set most [expr {$most eq "" ? $offset : max($most, $offset)}]
    } elseif { [info exists offset] && [regexp {^\s*\}} $line] } {
      unset offset
    } elseif { [info exists offset] && ([regexp {values\s*\(} $line] || [regexp {^\s*"} $line]) } {
      set fixed ""
      set rest $line
      while { [regexp -indices {\-?[0-9]+\.[0-9]+(e[-+]?[0-9]+)?} $rest span] } {
        lassign $span first last
        append fixed [string range $rest 0 [expr {$first - 1}]]
        append fixed [format "%.5f" [expr {[string range $rest $first $last] + $offset}]]
        set rest [string range $rest [expr {$last + 1}] end]
      }
      set line $fixed$rest
    }
    lappend result $line
  }
  return [list $result $changed $least $most]
}

set input [open $output.raw]
set lines [split [read $input] "\n"]
close $input
file delete $output.raw

# supply pins
# write_timing_model lists VDD and VSS as plain inputs without timing. They
# become pg_pins on the corner's voltage map, as in the kit's own Liberty.
set supplies [dict create]
foreach bterm [[ord::get_db_block] getBTerms] {
  switch [$bterm getSigType] {
    POWER { dict set supplies [$bterm getName] primary_power }
    GROUND { dict set supplies [$bterm getName] primary_ground }
  }
}
set voltage ""
set kept {}
for { set index 0 } { $index < [llength $lines] } { incr index } {
  set line [lindex $lines $index]
  if { [regexp {^\s*nom_voltage\s*:\s*([0-9.]+)} $line -> voltage] } {
    lappend kept $line
    dict for {name type} $supplies {
      lappend kept "  voltage_map (\"$name\", [expr {$type eq "primary_power" ? $voltage : 0.0}]);"
    }
    continue
  }
  if { [regexp {^(\s*)pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{} $line -> indent name] && [dict exists $supplies $name] } {
    set body [join [lrange $lines $index+1 $index+3] " "]
    if { ![regexp {^\s*direction\s*:\s*input\s*;\s*capacitance\s*:\s*0\.0+\s*;\s*\}\s*$} $body] } {
      puts "FAIL: supply pin $name of the model is not as expected: $body"
      exit 1
    }
    lappend kept "${indent}pg_pin (\"$name\") \{" "$indent  pg_type : [dict get $supplies $name];" \
      "$indent  voltage_name : \"$name\";" "$indent\}"
    incr index 3
    continue
  }
  lappend kept $line
}
if { $voltage eq "" } {
  puts "FAIL: no nom_voltage in the model"
  exit 1
}

# models
set checks {setup_rising max recovery_rising max hold_rising min removal_rising min}
if { [catch {shift_tables $kept $checks {rise_constraint fall_constraint} $check_offsets} result] } {
  puts "FAIL: $result"
  exit 1
}
lassign $result lines checks_changed check_least check_most
if { $checks_changed == 0 } {
  puts "FAIL: the model of $mode at $corner has no check arc"
  exit 1
}
if { [catch {shift_tables $lines {rising_edge delay} {cell_rise cell_fall} $delay_offsets} result] } {
  puts "FAIL: $result"
  exit 1
}
lassign $result min_lines delays_changed delay_least delay_most

set file [open $output.tmp w]
puts $file "/* Written by scripts/views_model.tcl from the routed pechora_ofdm, $mode mode: longest delays, checks with their OCV share */"
puts $file [join $lines "\n"]
close $file

set file [open $min_output.tmp w]
puts $file "/* Written by scripts/views_model.tcl from the routed pechora_ofdm, $mode mode: shortest delays for -min analysis, checks with their OCV share */"
puts $file [join [lmap line $min_lines {regsub "^library \\($library\\)" $line "library (${library}_min)"}] "\n"]
close $file

puts [format "OCV share added to %d check tables: %.3f to %.3f ns" $checks_changed $check_least $check_most]
puts [format "shortest delays of %d output tables in the -min model: %.3f to %.3f ns from the longest, %d kept without a hold check" \
  $delays_changed $delay_least $delay_most $unheld]
file rename -force $output.tmp $output
file rename -force $min_output.tmp $min_output
puts "PASS: [file tail $output] and [file tail $min_output] written"
