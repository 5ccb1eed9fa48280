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
# SRAM clock lead at the slow corner (target, least, most) and the fast corner
# (least), in ns, as sign-off is expected to see them
# The requirement is 0.6 to 1.0 ns at the slow corner and at least 0.25 ns at
# the fast corner (R9). The tree stage estimates the leads on placement
# parasitics, and each SRAM's lead then moves on the way to sign-off's
# parasitics by a step that depends on where its tap sits in the tree: from
# the tree stage of run F9 to the sign-off of F9 after the ECO stage, +0.05 ns
# slow and +0.03 ns fast for the PAPR banks, and -0.09 to -0.15 ns slow and
# -0.12 to -0.16 ns fast for the interleaver and output buffer SRAMs, whose
# taps sit high in the tree. The fast lead of the first output buffer came out
# at 0.243 ns. The tree stage therefore adds those steps (SRAM_LEAD_DRIFT,
# pattern, slow, fast) to its estimate and keeps 0.08 ns from the slow limits
# and 0.05 ns from the fast one.
export SRAM_LEAD_SLOW = 0.8 0.68 0.92
export SRAM_LEAD_FAST = 0.30
export SRAM_LEAD_DRIFT = u_engine.* 0.05 0.03 \
                         u_interleaver.u_ram0.* -0.09 -0.13 \
                         u_interleaver.u_ram1.* -0.14 -0.16 \
                         u_output.u_ram0.* -0.14 -0.12 \
                         u_output.u_ram1.* -0.15 -0.13

# repair
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.05
# Repair aims 15% under the slew and capacitance limits, so that the step from
# the global route's estimate to sign-off's extraction stays within them (run
# F4 missed by up to 4% on wires that the estimate had met).
export SLEW_MARGIN = 15
export CAP_MARGIN = 15
# Nets longer than this, in um, get buffers in the repair after global routing
# and in the ECO stage. On run F9 after the ECO, every capacitance miss and the
# slew miss at sign-off's slow corner sat on a net spanning 590 to 1,230 um between
# an outer band and the centre (or on a gate fed by one), which the repair had
# met on its estimate; 1,049 signal nets spanned more than 500 um.
export MAX_WIRE_LENGTH = 500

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
