# Hand-off SDC of one mode: the mode's SDC without set_driving_cell, with every
# port delay's reference written out, so that the file reads without the
# sign-off command's helper
#
# The project's SDC takes its port references from the helper's
# at_mean_arrival, which is part of the sign-off installation, not of the
# hand-off. scripts/views_sdc_reference.tcl found the pin that the helper names
# for each clock at each corner of the routed block; this script writes the SDC
# again with the helper's calls replaced by pechora_ofdm_port_reference and a
# table of those pins. Run with tclsh.

set source_sdc $::env(SOURCE_SDC)
set mode $::env(MODE)
set output $::env(OUTPUT)
# corner=file pairs, one for each corner
set reference_files $::env(REFERENCES)

proc fail { message } {
  puts "FAIL: $message"
  exit 1
}

if { ![file isfile $source_sdc] } {
  fail "no file $source_sdc"
}
set input [open $source_sdc]
set text [read $input]
close $input
set lines [split [string trimright $text "\n"] "\n"]

# The hand-off text: the drivers are the chip's.
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
if { [llength $kept] == [llength $lines] } {
  fail "$source_sdc has no set_driving_cell to leave out"
}
set helper {^\s*source\s+\S*/sdc\.tcl\s*$}
if { [llength [lsearch -all -regexp $kept $helper]] != 1 } {
  fail "$source_sdc does not source the sign-off helper exactly once"
}
set clocks [lsort -unique [lmap {match clock} [regexp -all -inline {\[at_mean_arrival\s+(\w+)\]} $text] {set clock}]]
if { [llength $clocks] == 0 } {
  fail "$source_sdc has no at_mean_arrival reference to resolve"
}

# corner -> clock -> pin pattern; get_pins takes a pattern, so brackets are
# escaped
set references [dict create]
foreach pair $reference_files {
  if { ![regexp {^([^=]+)=(.+)$} $pair -> corner path] || ![file isfile $path] } {
    fail "no reference file in '$pair'"
  }
  set input [open $path]
  foreach line [split [string trim [read $input]] "\n"] {
    if { ![regexp {^(\w+) (\S+)$} $line -> clock pin] } {
      fail "unreadable line in $path: $line"
    }
    dict set references $corner $clock [string map {[ \\[ ] \\]} $pin]
  }
  close $input
  foreach clock $clocks {
    if { ![dict exists $references $corner $clock] } {
      fail "$path gives no reference pin for $clock"
    }
  }
}
if { [dict size $references] == 0 } {
  fail "no reference files given"
}

set table "set pechora_ofdm_references \{"
dict for {corner pins} $references {
  append table "\n  $corner \{"
  dict for {clock pin} $pins {
    append table "\n    $clock \{$pin\}"
  }
  append table "\n  \}"
}
append table "\n\}"

set procedure {
# Port delays count from the mean clock arrival at the block's registers. In the
# routed block that is the arrival at the register clock pin listed below for
# each corner and clock, the pin whose arrival lies nearest that mean at the
# corner, as sign-off took it. A session that times the routed block sets
# ::pechora_ofdm_corner to the corner of its Liberty and SPEF before it reads
# this file. A session that writes a timing model, which times its arcs from the
# clock port, sets ::pechora_ofdm_ideal_clocks to 1 instead, and the delays then
# count from the clock edge at the port.
TABLE
proc pechora_ofdm_port_reference { clock } {
  if { [info exists ::pechora_ofdm_ideal_clocks] && $::pechora_ofdm_ideal_clocks } {
    return [list -clock $clock]
  }
  if { ![info exists ::pechora_ofdm_corner] || ![dict exists $::pechora_ofdm_references $::pechora_ofdm_corner $clock] } {
    error "pechora_ofdm SDC: set ::pechora_ofdm_corner to one of [dict keys $::pechora_ofdm_references] before reading it"
  }
  return [list -clock $clock -reference_pin [get_pins [dict get $::pechora_ofdm_references $::pechora_ofdm_corner $clock]]]
}}
set procedure [string map [list TABLE $table] [string trim $procedure "\n"]]

set written {}
foreach line $kept {
  if { [regexp $helper $line] } {
    lappend written {*}[split $procedure "\n"]
    continue
  }
  foreach clock $clocks {
    set line [string map [list "\[at_mean_arrival $clock\]" "\[pechora_ofdm_port_reference $clock\]"] $line]
  }
  lappend written $line
}

# The hand-off file must stand alone; comments may name what they like.
foreach line $written {
  if { [regexp {^\s*#} $line] } {
    continue
  }
  if { [regexp {at_mean_arrival|mean_clock_arrival|clock_arrival::|^\s*source\s|^\s*include\s|(^|[\s"\{])/(opt|usr|work|var|tmp|home)/} $line] } {
    fail "the hand-off SDC still depends on a file or helper outside it: $line"
  }
}

set file [open $output.tmp w]
puts $file "# pechora_ofdm, $mode mode for hand-off, written by scripts/views_sdc.tcl from $source_sdc:"
puts $file "# set_driving_cell left out, port delay references written out from the routed block"
puts $file [join $written "\n"]
close $file
file rename -force $output.tmp $output
puts "PASS: [file tail $output] written: references of [join $clocks {, }] at [join [dict keys $references] {, }], no helper or outside file"
