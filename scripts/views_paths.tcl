# Worst slack at a port, by the kind and clock of the path's other end

# The result is a dict from {kind clock} to slack in ns. From an input, kind is
# "check" for a path that ends at a register or macro pin and "port" for one that
# ends at an output; into an output, "clocked" by the launching clock or "port"
# from an input that has a delay on that clock. A path from an input without
# such a delay is found from the input only, because a search from every input
# at each output took minutes. A path under set_max_delay or set_min_delay is a
# "bound", and one with no clock at its other end has the clock "none".
proc port_slacks { port side { edge "" } } {
  set to [expr {$edge eq "" ? "-to" : "-${edge}_to"}]
  set from [expr {$edge eq "" ? "-from" : "-${edge}_from"}]
  if { [get_property $port direction] eq "output" } {
    set searches {}
    foreach clock [all_clocks] {
      lappend searches [list -from $clock $to $port]
    }
  } else {
    set searches [list [list $from $port]]
  }

  set worst [dict create]
  foreach search $searches {
    foreach path [find_timing_paths {*}$search -path_delay $side -group_path_count 50 -endpoint_path_count 1] {
      if { [get_property $port direction] eq "output" } {
        set other [get_property $path startpoint]
        set clock [get_property $path startpoint_clock]
        set kind [expr {[$other is_top_level_port] ? "port" : "clocked"}]
      } else {
        set other [get_property $path endpoint]
        set clock [get_property $path endpoint_clock]
        set kind [expr {[$other is_top_level_port] ? "port" : "check"}]
      }
      if { [$path is_path_delay] } {
        set kind bound
      }
      set key [list $kind [expr {$clock eq "NULL" || $clock eq "" ? "none" : [get_name $clock]}]]
      set slack [get_property $path slack]
      if { ![dict exists $worst $key] || $slack < [dict get $worst $key] } {
        dict set worst $key $slack
      }
    }
  }
  return $worst
}
