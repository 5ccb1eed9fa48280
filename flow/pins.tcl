# pin sides
# The west and east pins stand within the span of the central channel, between
# the keep-outs of the PAPR banks of rows B and C, and the clock, reset and scan
# pins at the middle of the north and south edges.
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

proc keepout { block name } {
  foreach inst [$block getInsts] {
    if { [string map {/ . \\ {}} [$inst getName]] ne $name } {
      continue
    }
    set box [$inst getBBox]
    foreach blockage [$block getBlockages] {
      set shape [$blockage getBBox]
      if { [$shape xMin] <= [$box xMin] && [$shape yMin] <= [$box yMin] && [$shape xMax] >= [$box xMax] && [$shape yMax] >= [$box yMax] } {
        return $shape
      }
    }
  }
  utl::error FLW 531 "no keep-out found around $name, so the central channel is unknown"
}
set channel_top [expr {[[keepout $block u_engine.u_bank0.u_ram.u_macro] yMin] / $units}]
set channel_bottom [expr {[[keepout $block u_engine.u_bank2.u_ram.u_macro] yMax] / $units}]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $units}]

set west [get_ports {enc_* fabric_clk fabric_rst_n ahb_*}]
set east [get_ports {iq_* sym_strobe}]
set north [get_ports {core_clk core_rst_n}]
set south [get_ports {scan_en test_mode scan_in[*] scan_out[*]}]

set_io_pin_constraint -pin_names [lmap port $west {get_full_name $port}] -region [format "left:%.2f-%.2f" $channel_bottom $channel_top]
set_io_pin_constraint -pin_names [lmap port $east {get_full_name $port}] -region [format "right:%.2f-%.2f" $channel_bottom $channel_top]
set_io_pin_constraint -pin_names [lmap port $north {get_full_name $port}] -region [format "top:%.2f-%.2f" [expr {$middle - 20}] [expr {$middle + 20}]]
set_io_pin_constraint -pin_names [lmap port $south {get_full_name $port}] -region [format "bottom:%.2f-%.2f" [expr {$middle - 60}] [expr {$middle + 60}]]

set signals 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} } {
    incr signals
  }
}
set sided [expr {[llength $west] + [llength $east] + [llength $north] + [llength $south]}]
if { $sided != $signals } {
  utl::error FLW 532 "$sided of $signals signal ports have a side"
}
