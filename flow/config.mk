# pechora_ofdm on IHP SG13G2, OpenROAD-flow-scripts design configuration

export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export DESIGN_NAME = pechora_ofdm
export DESIGN_NICKNAME = pechora_ofdm
export PLATFORM = ihp-sg13g2

# kit views
KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist
export TECH_LEF = $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
export SC_LEF = $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
export ADDITIONAL_LEFS = $(KIT)/sg13g2_sram/lef/$(SRAM).lef
export GDS_FILES = $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
export ADDITIONAL_GDS = $(KIT)/sg13g2_sram/gds/$(SRAM).gds
export SLOW_LIB_FILES = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(KIT)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(KIT)/sg13g2_sram/lib/$(SRAM)_fast_1p32V_m55C.lib
export TYP_LIB_FILES = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(KIT)/sg13g2_sram/lib/$(SRAM)_typ_1p20V_25C.lib
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# approved cells
# The list is written from the kit's Liberty before synthesis (make approved).
# It replaces the platform's list, which bans sg13g2_slgcp_1, the approved clock
# gate behind every clock_gate wrapper. We still keep sg13g2_lgcp_1 out, because
# a gate without test enable would escape scan_en, and sg13g2_dfrbp_2, as the
# platform does.
export APPROVED_DIR ?= $(PROJECT_ROOT)/build/flow/approved
REMOVED_CELLS = $(if $(wildcard $(APPROVED_DIR)/removed_cells.txt),$(shell grep -v '^\#' $(APPROVED_DIR)/removed_cells.txt | cut -d' ' -f1),$(error $(APPROVED_DIR)/removed_cells.txt is missing, run make approved))
override export DONT_USE_CELLS = $(REMOVED_CELLS) sg13g2_lgcp_1 sg13g2_dfrbp_2

# synthesis
export RTL_FILES ?= $(shell $(PYTHON_EXE) -c "import json; print(' '.join(json.load(open('$(PROJECT_ROOT)/design.json'))['files']))")
export PACKAGE_FILE ?= $(PROJECT_ROOT)/rtl/pechora_pkg.sv
export VERILOG_FILES ?= $(patsubst $(PROJECT_ROOT)/rtl/pechora_pkg.sv,$(PACKAGE_FILE),$(addprefix $(PROJECT_ROOT)/,$(RTL_FILES)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/pechora_ofdm.flow.sdc
export PROJECT_SDC = $(SDC_FILE)
export ABC_AREA = 1
# The constant tables (512 x 15 bits at most) are ROMs in logic, above the
# stock guard against memories left to flip-flops.
export SYNTH_MEMORY_MAX_BITS = 8192
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/synth_keep.tcl
export POST_SYNTH_TCL = $(PROJECT_ROOT)/flow/setup_check.tcl

# floorplan
# The outline is frozen: the core that 56% utilization at 1.4:1 gave on the
# scanned netlist of the RTL freeze, with a margin of 10.08 um, a common
# multiple of the 0.48 and 0.42 um track pitches (run F2).
export DIE_AREA = 0 0 2166.2 1553.075
export CORE_AREA = 10.08 11.34 2155.68 1542.24
export MAKE_TRACKS = $(PROJECT_ROOT)/flow/tracks.tcl
export FASTROUTE_TCL = $(PROJECT_ROOT)/flow/routing_layers.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/floorplan.tcl
export SCAN_CHAINS_CORE = 15
export SCAN_CHAINS_FABRIC = 1

# macro placement
export MACRO_PLACE_HALO = 20 20
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/macros.tcl
export POST_MACRO_PLACE_TCL = $(PROJECT_ROOT)/flow/keepouts.tcl

# power grid
export PDN_TCL = $(PROJECT_ROOT)/flow/pdn.tcl
export POST_PDN_TCL = $(PROJECT_ROOT)/flow/supply_check.tcl

# placement
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 0
export PRE_IO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/pins.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/placement_report.tcl
# scan chains are stitched by location once the cells have a first place
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/scan_stitch.tcl
# SRAM port cells are fixed at their pins for global placement, then released
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/port_cells.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/port_release.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2

# run control
export NUM_CORES = 8
export OR_SEED = 42
export SKIP_REPORT_METRICS = 1

# clock tree, routing and finishing, apart so that a change there keeps the
# placement (flow.mk keys the results on each part's content)
include $(PROJECT_ROOT)/flow/backend.mk
