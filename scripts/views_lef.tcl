# Abstract LEF of the routed block, and the pin table that its read-back compares with

set database $::env(DATABASE)
set output $::env(OUTPUT)
set table $::env(PIN_TABLE)

if { ![file isfile $database] } {
  puts "FAIL: no file $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

write_abstract_lef -bloat_occupied_layers $output

# pin table
# One line for the die, one for each pin shape with the die edge that it
# touches, and one for each cell pin inside the block on a signal port's net,
# from which the antenna areas of the port are summed.
proc microns { value } {
  global units
  return [format "%.3f" [expr {$value / $units}]]
}

set file [open $table w]
puts $file "die [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]"
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set side inside
      if { [$box xMin] <= [$die xMin] } {
        set side west
      } elseif { [$box xMax] >= [$die xMax] } {
        set side east
      } elseif { [$box yMax] >= [$die yMax] } {
        set side north
      } elseif { [$box yMin] <= [$die yMin] } {
        set side south
      }
      puts $file [list pin $name [$bterm getIoType] [$bterm getSigType] [[$box getTechLayer] getName] $side \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
  }
  set net [$bterm getNet]
  if { [$bterm getSigType] in {POWER GROUND} || $net eq "NULL" } {
    continue
  }
  foreach iterm [$net getITerms] {
    puts $file [list load $name [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]]
  }
}
close $file
