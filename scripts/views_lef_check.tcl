# Read-back of the abstract LEF in OpenROAD, against the pin table of the routed database

set lef $::env(LEF)
set table $::env(PIN_TABLE)

proc fail { message } {
  puts "FAIL: $message"
  exit 1
}

foreach path [list $lef $table] {
  if { ![file isfile $path] } {
    fail "no file $path"
  }
}

read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $lef
set master [[ord::get_db] findMaster pechora_ofdm]
if { $master eq "NULL" } {
  fail "$lef holds no macro pechora_ofdm"
}
set units [expr {double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
proc microns { value } {
  global units
  return [format "%.3f" [expr {$value / $units}]]
}

# size
set file [open $table]
set rows [split [string trim [read $file]] "\n"]
close $file
lassign [lindex $rows 0] word left bottom right top
if { $word ne "die" } {
  fail "$table does not begin with the die"
}
set width [microns [$master getWidth]]
set height [microns [$master getHeight]]
if { abs($width - ($right - $left)) > 0.001 || abs($height - ($top - $bottom)) > 0.001 } {
  fail "macro is $width x $height um, the die [expr {$right - $left}] x [expr {$top - $bottom}] um"
}
if { [$master getType] ne "BLOCK" } {
  fail "macro class is [$master getType], not BLOCK"
}

# pins
# Every pin shape of the database must come back on its layer, at its place,
# with its direction and use.
set shapes [dict create]
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict lappend shapes [$mterm getName] [list [[$box getTechLayer] getName] \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
  }
}
set names {}
set sides [dict create]
foreach row [lrange $rows 1 end] {
  if { [lindex $row 0] ne "pin" } {
    continue
  }
  lassign $row word name direction use layer side x0 y0 x1 y1
  set mterm [$master findMTerm $name]
  if { $mterm eq "NULL" } {
    fail "pin $name is missing"
  }
  if { $name ni $names } {
    lappend names $name
  }
  if { [$mterm getIoType] ne $direction } {
    fail "pin $name is [$mterm getIoType], the database has $direction"
  }
  set lef_use [$mterm getSigType]
  if { $lef_use ne $use && !($use eq "SIGNAL" && $lef_use eq "CLOCK") } {
    fail "pin $name is used as $lef_use, the database has $use"
  }
  set found 0
  foreach shape [expr {[dict exists $shapes $name] ? [dict get $shapes $name] : {}}] {
    lassign $shape shape_layer a b c d
    if { $shape_layer eq $layer && abs($a - $x0) < 0.001 && abs($b - $y0) < 0.001 && abs($c - $x1) < 0.001 && abs($d - $y1) < 0.001 } {
      set found 1
    }
  }
  if { !$found } {
    fail "pin $name has no shape on $layer at ($x0 $y0) ($x1 $y1)"
  }
  dict incr sides "$use $layer $side"
}
if { [llength [$master getMTerms]] != [llength $names] } {
  fail "[llength [$master getMTerms]] pins in $lef, [llength $names] in the database"
}

# obstructions
# Metal1 to Metal5 and TopMetal1 are the block's; TopMetal2 and its vias are
# left to the chip.
set obstructed {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if { $layer ni $obstructed } {
    lappend obstructed $layer
  }
}
set wanted {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
foreach layer $wanted {
  if { $layer ni $obstructed } {
    fail "no obstruction on $layer"
  }
}
foreach layer $obstructed {
  if { $layer ni $wanted } {
    fail "obstruction on $layer, which is left to the chip"
  }
}

dict for {kind count} $sides {
  puts [format "%-34s %4d" $kind $count]
}
puts "PASS: the LEF reads back: $width x $height um, [llength $names] pins as in the database, obstructions on [join $obstructed {, }]"
