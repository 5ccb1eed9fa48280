# pechora_ofdm back end: clock tree, global and detailed routing, fill
# Included by flow/config.mk.

# clock tree
# The kit's Liberty limits every output to a fanout of 8, clock buffers too.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
# The SRAM clock pins leave the tree before it is built and are driven after
# it from a tap that leads the registers (design review R9).
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/cts_pre.tcl
# Port budgets follow the built tree, so timing is repaired only after the SDC
# is read again with the tree in place.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/cts_post.tcl
# SRAM clock lead at the slow corner (target, least, most) and the fast corner (least), in ns
# The requirement is 0.6 to 1.0 ns at the slow corner (R9). From the tree to
# sign-off's parasitics on run F2 the leads moved by -0.12 ns (interleaver
# SRAMs, 0.666 to 0.544) to +0.03 ns (PAPR banks), so the tree stage keeps
# them within 0.75 to 0.95 ns.
export SRAM_LEAD_SLOW = 0.8 0.75 0.95
export SRAM_LEAD_FAST = 0.25

# repair
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.05
# Repair aims 15% under the slew and capacitance limits, so that the step from
# the global route's estimate to sign-off's extraction stays within them (run
# F4 missed by up to 4% on wires that the estimate had met).
export SLEW_MARGIN = 15
export CAP_MARGIN = 15

# global route
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/grt_pre.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
# Diodes at the SRAM inputs stand this far from the SRAM's edge, in um: just
# outside the 20 um halo (MACRO_PLACE_HALO), which the grid stage no longer sees.
export SRAM_DIODE_GAP = 20.5

# detailed route
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# fill cells only: the kit's decap cells break rule M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# GDS: the stream step merges GDS_FILES alone, so the SRAM's layout joins them
export GDS_FILES += $(ADDITIONAL_GDS)
