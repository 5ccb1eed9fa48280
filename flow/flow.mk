# pechora_ofdm flow through placement

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK = $(PROJECT_ROOT)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/pechora_ofdm/base
APPROVED_DIR = $(FLOW_WORK)/approved
KIT_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib

ORFS = TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk FLOW_HOME=$(FLOW_HOME) \
	WORK_HOME=$(FLOW_WORK) APPROVED_DIR=$(APPROVED_DIR)

.PHONY: flow-inputs back-inputs approved synth floorplan place cts grt route finish eco signoff check-floorplan check-floorplan-bad check-flow-bad trial-synthesis early

# approved cell list
approved: $(APPROVED_DIR)/removed_cells.txt

$(APPROVED_DIR)/removed_cells.txt: $(PROJECT_ROOT)/flow/scripts/approved_cells.py
	mkdir -p $(APPROVED_DIR)
	python3 $< --approved $(APPROVED_DIR)/approved_cells.txt --removed $@ \
		--liberty $(KIT_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
		$(KIT_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib \
		$(KIT_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib

# input stamps
# A new checkout gives every file a new date, and a stale build folder can hold
# results that look newer than changed sources, so we key the results on the
# content of the flow's inputs. A change before the clock tree starts the flow
# afresh; a change to the back end (flow/backend.mk and its hooks) removes the
# results from the clock tree on and keeps the placement. This file only drives
# the stages and is left out, and the ECO stage (flow/eco.tcl) has a key of its
# own.
BACK_FILES = flow/backend.mk flow/cts_pre.tcl flow/cts_post.tcl flow/grt_pre.tcl
FRONT_INPUTS = $(filter-out $(BACK_FILES) flow/flow.mk flow/eco.tcl,$(shell cd $(PROJECT_ROOT) && git ls-files rtl constraints flow design.json 2>/dev/null))
FRONT_HASH = $(shell cd $(PROJECT_ROOT) && cat $(FRONT_INPUTS) | sha256sum | cut -c1-16)
BACK_HASH = $(shell cd $(PROJECT_ROOT) && cat $(BACK_FILES) | sha256sum | cut -c1-16)
BACK_STAGES = 4_* 5_* 6_* route.guide maze.log

flow-inputs:
	@mkdir -p $(FLOW_WORK)
	@if [ "$$(cat $(FLOW_WORK)/inputs.sha 2>/dev/null)" != "$(FRONT_HASH)" ]; then \
		echo "flow inputs changed, starting the flow afresh"; \
		rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects $(FLOW_WORK)/back_inputs.sha; \
		echo $(FRONT_HASH) > $(FLOW_WORK)/inputs.sha; \
	fi

back-inputs: flow-inputs
	@if [ "$$(cat $(FLOW_WORK)/back_inputs.sha 2>/dev/null)" != "$(BACK_HASH)" ]; then \
		echo "back-end inputs changed, starting again from the clock tree"; \
		for dir in results logs reports; do \
			(cd $(FLOW_WORK)/$$dir/ihp-sg13g2/pechora_ofdm/base 2>/dev/null && rm -rf $(BACK_STAGES)); \
		done; \
		echo $(BACK_HASH) > $(FLOW_WORK)/back_inputs.sha; \
	fi

# flow stages
synth: approved flow-inputs
	cd $(PROJECT_ROOT) && $(ORFS) synth

floorplan: synth
	cd $(PROJECT_ROOT) && $(ORFS) floorplan

place: floorplan
	cd $(PROJECT_ROOT) && $(ORFS) place

cts: place back-inputs
	cd $(PROJECT_ROOT) && $(ORFS) cts

grt: cts
	cd $(PROJECT_ROOT) && $(ORFS) grt

route: grt
	cd $(PROJECT_ROOT) && $(ORFS) route

finish: route
	cd $(PROJECT_ROOT) && $(ORFS) finish

# floorplan, scan and settings check
CHECK_FLOORPLAN = CHECK_DATABASE=$(FLOW_RESULTS)/3_place.odb CHECK_SETTINGS=flow/config.mk \
	openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

check-floorplan: place
	cd $(PROJECT_ROOT) && $(CHECK_FLOORPLAN)

# The damaged database must make the check fail, and this target fails if it does not.
check-floorplan-bad: place
	cd $(PROJECT_ROOT) && ! CHECK_DAMAGE=tests/cases/floorplan_bad.tcl $(CHECK_FLOORPLAN)

# flow checks on bad inputs
# Each case must stop its stage. The macro and grid cases run in a variant of
# their own, so that the good results stay as they are.
FLOW_BAD = $(FLOW_WORK)/results/ihp-sg13g2/pechora_ofdm/bad

check-flow-bad: floorplan
	cd $(PROJECT_ROOT) && for case in sdc_unmatched sdc_unconstrained; do \
		! $(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/setup_check.tcl RUN_LOG_NAME_STEM=setup_check_$$case \
			PROJECT_SDC=$(PROJECT_ROOT)/tests/cases/$$case.sdc || exit 1; \
	done
	mkdir -p $(FLOW_BAD)
	cp $(FLOW_RESULTS)/2_1_floorplan.odb $(FLOW_RESULTS)/2_1_floorplan.sdc $(FLOW_RESULTS)/1_synth.sdc \
		$(FLOW_RESULTS)/2_3_floorplan_tapcell.odb $(FLOW_BAD)/
	cd $(PROJECT_ROOT) && ! $(ORFS) FLOW_VARIANT=bad MACRO_PLACEMENT_TCL=$(PROJECT_ROOT)/tests/cases/macros_overlap.tcl do-2_2_floorplan_macro
	cd $(PROJECT_ROOT) && ! $(ORFS) FLOW_VARIANT=bad PDN_TCL=$(PROJECT_ROOT)/tests/cases/pdn_no_sram.tcl do-2_4_floorplan_pdn

# trial synthesis at one and two butterflies
TRIAL_WORK = $(PROJECT_ROOT)/build/trial

trial-synthesis: approved
	cd $(PROJECT_ROOT) && for count in 1 2; do \
		mkdir -p $(TRIAL_WORK)/butterflies_$$count && \
		sed 's/localparam int BUTTERFLIES = [0-9]*;/localparam int BUTTERFLIES = '$$count';/' \
			rtl/pechora_pkg.sv > $(TRIAL_WORK)/butterflies_$$count/pechora_pkg.sv && \
		$(ORFS) WORK_HOME=$(TRIAL_WORK)/butterflies_$$count \
			PACKAGE_FILE=$(TRIAL_WORK)/butterflies_$$count/pechora_pkg.sv synth || exit 1; \
	done
	python3 $(PROJECT_ROOT)/flow/scripts/count_cells.py \
		$(TRIAL_WORK)/butterflies_1/results/ihp-sg13g2/pechora_ofdm/base/1_2_yosys.v \
		$(TRIAL_WORK)/butterflies_2/results/ihp-sg13g2/pechora_ofdm/base/1_2_yosys.v

# early sign-off on the placed database
early: place
	cd $(PROJECT_ROOT) && signoff run signoff/pechora_ofdm.toml \
		--early $(FLOW_RESULTS)/3_place.odb --out build/early/run1

# ECO on the routed database
# make signoff runs it. A copy of the base run's routed and filled database goes into the flow
# variant "eco", where flow/eco.tcl repairs it in rounds, each judged on a
# fresh extraction at sign-off's corners (the first on a sign-off run's
# parasitics when ECO_INPUT_SPEF names that run's parasitics folder), and the
# stock final report and GDS steps follow. The extraction runs in a session of
# its own (scripts/eco_extract.tcl), because the extractor rewrites the wires
# of the database it reads (runs/eco.rst). The step is keyed on the base
# database, both scripts and ECO_INPUT_SPEF, and is skipped while they match.
ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/pechora_ofdm/eco
ECO_INPUT_SPEF ?=
ECO_HASH = $(shell cd $(PROJECT_ROOT) && { sha256sum $(FLOW_RESULTS)/6_1_fill.odb | cut -c1-64; cat flow/eco.tcl scripts/eco_extract.tcl; echo "$(ECO_INPUT_SPEF)"; } | sha256sum | cut -c1-16)

eco: finish
	@if [ -f $(ECO_RESULTS)/6_final.gds ] && [ "$$(cat $(ECO_RESULTS)/eco_inputs.sha 2>/dev/null)" = "$(ECO_HASH)" ]; then \
		echo "ECO results are up to date"; \
	else \
		rm -rf $(ECO_RESULTS) $(FLOW_WORK)/logs/ihp-sg13g2/pechora_ofdm/eco $(FLOW_WORK)/reports/ihp-sg13g2/pechora_ofdm/eco \
			$(FLOW_WORK)/objects/ihp-sg13g2/pechora_ofdm/eco && \
		mkdir -p $(ECO_RESULTS) && \
		cp $(FLOW_RESULTS)/6_1_fill.odb $(FLOW_RESULTS)/6_1_fill.sdc $(FLOW_RESULTS)/1_2_yosys.v $(ECO_RESULTS)/ && \
		cd $(PROJECT_ROOT) && $(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco.tcl \
			RUN_LOG_NAME_STEM=6_0_eco ECO_SPEF_DIR=$(ECO_INPUT_SPEF) && \
		$(ORFS) FLOW_VARIANT=eco do-6_report do-gds && \
		echo $(ECO_HASH) > $(ECO_RESULTS)/eco_inputs.sha; \
	fi

# full sign-off
# The flow to GDS and the ECO stage, the sign-off command in both modes at every corner, then the
# project's own checks on the files that sign-off exported, and the hand-off
# views with their abstract-against-flat check. The target fails if any of them
# fails; each runs even when one before it reports a failure.
# SIGNOFF_ARGS passes options to the command, such as --record or -j.
SIGNOFF_RUN = $(PROJECT_ROOT)/build/signoff/pechora_ofdm
SIGNOFF_ARGS ?= -j 8
# Sign-off judges the ECO variant of the base run.
SIGNOFF_LAYOUT = $(ECO_RESULTS)
SIGNOFF_LAYOUT_ARG = -D layout=build/flow/results/ihp-sg13g2/pechora_ofdm/eco

signoff: eco
	cd $(PROJECT_ROOT) && status=0; \
	signoff run signoff/pechora_ofdm.toml $(SIGNOFF_LAYOUT_ARG) $(SIGNOFF_ARGS) --out $(SIGNOFF_RUN) || status=1; \
	$(MAKE) -k own-checks SIGNOFF_OUT=$(SIGNOFF_RUN) || status=1; \
	$(MAKE) views views-check SIGNOFF_OUT=$(SIGNOFF_RUN) || status=1; \
	exit $$status
