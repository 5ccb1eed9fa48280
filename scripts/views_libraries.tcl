# Liberty of one corner, for the hand-off scripts

# The standard-cell and SRAM Liberty at a corner, as a list of files: the ones
# that sign-off reads, so that the views time the block as it was signed off.
# Those standard cells are the flow platform's copy of the kit's, revision
# 0.1.3; the kit's own folder holds revision 0.1.4, whose cells are about 3%
# slower, and the flow's synthesis, tree and repair steps time with that one.
# The SRAM views are the kit's, which equal the ones sign-off reads. The SRAM's
# fast view is characterized at -55 C, the cells' at -40 C.
proc corner_libraries { corner } {
  set kit_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  set cell_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
  # CELL_LIBERTY=kit takes the kit's own revision instead, for comparison
  if { [info exists ::env(CELL_LIBERTY)] && $::env(CELL_LIBERTY) eq "kit" } {
    set cell_lib $kit_lib/sg13g2_stdcell/lib
  }
  set sram RM_IHPSG13_1P_512x64_c2_bm_bist
  switch $corner {
    slow_1p08V_125C { set sram_corner slow_1p08V_125C }
    typ_1p20V_25C { set sram_corner typ_1p20V_25C }
    fast_1p32V_m40C { set sram_corner fast_1p32V_m55C }
    default {
      puts "FAIL: unknown corner '$corner'"
      exit 1
    }
  }
  return [list $cell_lib/sg13g2_stdcell_$corner.lib \
    $kit_lib/sg13g2_sram/lib/${sram}_$sram_corner.lib]
}

# Reads a corner's files; further arguments go to read_liberty, such as
# -corner NAME in a session of several corners.
proc read_corner_libraries { corner args } {
  foreach library [corner_libraries $corner] {
    read_liberty {*}$args $library
  }
}
