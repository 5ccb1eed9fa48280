# Kit Liberty of one corner, for the hand-off scripts

set kit_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram RM_IHPSG13_1P_512x64_c2_bm_bist

# The SRAM's fast view is characterized at -55 C, the cells' at -40 C.
switch $corner {
  slow_1p08V_125C { set sram_corner slow_1p08V_125C }
  typ_1p20V_25C { set sram_corner typ_1p20V_25C }
  fast_1p32V_m40C { set sram_corner fast_1p32V_m55C }
  default {
    puts "FAIL: unknown corner '$corner'"
    exit 1
  }
}
read_liberty $kit_lib/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
read_liberty $kit_lib/sg13g2_sram/lib/${sram}_$sram_corner.lib
