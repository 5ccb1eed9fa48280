# Release 1.1: the PEAK register as a functional ECO on the routed 1.0 database
#
# The committed RTL, model, bench and flow stay those of release 1.0. Every
# change of release 1.1 is a patch in eco/, applied here to a copy in
# build/eco/src, and the ECO stage works on a copy of the 1.0 database.

ECO_WORK = $(PROJECT_ROOT)/build/eco
ECO_SRC = $(ECO_WORK)/src
ECO_PATCHES = $(sort $(wildcard $(PROJECT_ROOT)/eco/*.patch))
ECO_SOURCE_FILES = $(shell cd $(PROJECT_ROOT) && git ls-files rtl tb model tests/cases design.json 2>/dev/null)
ECO_SOURCE_HASH = $(shell cd $(PROJECT_ROOT) && cat $(ECO_SOURCE_FILES) $(ECO_PATCHES) | sha256sum | cut -c1-16)

.PHONY: eco-source eco-synth

# patched copy
# The copy's design.json names the copy's files, so that sign-off of 1.1
# reads the patched RTL and bench.
eco-source:
	@if [ "$$(cat $(ECO_SRC)/source.sha 2>/dev/null)" != "$(ECO_SOURCE_HASH)" ]; then \
		echo "writing the patched copy in $(ECO_SRC)"; \
		rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && \
		cd $(PROJECT_ROOT) && cp --parents $(ECO_SOURCE_FILES) $(ECO_SRC)/ && \
		for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done && \
		python3 eco/design_json.py $(ECO_SRC)/design.json build/eco/src > $(ECO_SRC)/design.json.new && \
		mv $(ECO_SRC)/design.json.new $(ECO_SRC)/design.json && \
		echo $(ECO_SOURCE_HASH) > $(ECO_SRC)/source.sha; \
	fi

# synthesis of the patched RTL, with the flow's own settings and scripts
# It reads a copy of its own, made from the RTL and eco/rtl.patch alone, so
# that a change to the model or the bench does not start it again.
ECO_SYNTH_WORK = $(ECO_WORK)/synth
ECO_SYNTH_RTL = $(ECO_SYNTH_WORK)/src
ECO_SYNTH_RESULTS = $(ECO_SYNTH_WORK)/results/ihp-sg13g2/pechora_ofdm/base
ECO_RTL_SOURCES = $(shell cd $(PROJECT_ROOT) && git ls-files rtl design.json 2>/dev/null)
ECO_RTL_HASH = $(shell cd $(PROJECT_ROOT) && cat $(ECO_RTL_SOURCES) eco/rtl.patch eco/design_json.py | sha256sum | cut -c1-16)
ECO_RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_ROOT)/design.json'))['files']))" | sed 's|rtl/|build/eco/synth/src/rtl/|g')

eco-synth: approved
	@if [ "$$(cat $(ECO_SYNTH_WORK)/inputs.sha 2>/dev/null)" != "$(ECO_RTL_HASH)" ]; then \
		rm -rf $(ECO_SYNTH_WORK) && mkdir -p $(ECO_SYNTH_RTL) && \
		cd $(PROJECT_ROOT) && cp --parents $(ECO_RTL_SOURCES) $(ECO_SYNTH_RTL)/ && \
		patch -s -p1 -d $(ECO_SYNTH_RTL) < eco/rtl.patch; \
	fi
	cd $(PROJECT_ROOT) && $(ORFS) WORK_HOME=$(ECO_SYNTH_WORK) RTL_FILES="$(ECO_RTL_FILES)" \
		PACKAGE_FILE=$(ECO_SYNTH_RTL)/rtl/pechora_pkg.sv synth
	echo $(ECO_RTL_HASH) > $(ECO_SYNTH_WORK)/inputs.sha

# cone patch
# The new registers, the changed register and the changed outputs of the
# patched RTL (Pechora-OFDM release 1.1, logic change). The names are those of
# the synthesized netlist, in shell-style patterns.
ECO_PATCH_DIR = $(ECO_WORK)/patch
ECO_PATCH_TCL = $(ECO_PATCH_DIR)/cone_patch.tcl
ECO_START = $(FLOW_WORK)/results/ihp-sg13g2/pechora_ofdm/eco
ECO_NEW_REGISTERS = 'u_output.peak_running*' 'u_output.period_peak*' 'u_output.iq_last*' \
	'u_output.sample_i_magnitude*' 'u_output.sample_q_magnitude*' 'u_output.sample_end*' 'u_output.sample_zero*' \
	'u_output.skid_last*' 'u_output.empty_pending*' 'u_config.status_hold[[]8[5-9]]*' \
	'u_config.status_hold[[]9[0-9]]*' 'u_config.status_hold[[]100]*' 'u_config.status_peak*'
ECO_CHANGED_REGISTERS = 'u_registers.data_error*'
ECO_CHANGED_OUTPUTS = 'ahb_hrdata[[][0-9]]' 'ahb_hrdata[[]1[0-5]]'

.PHONY: eco-patch eco-layout

eco-patch: eco-synth
	mkdir -p $(ECO_PATCH_DIR)
	cd $(PROJECT_ROOT) && python3 eco/cone_patch.py \
		--new $(ECO_SYNTH_RESULTS)/1_2_yosys.v --old $(ECO_START)/6_final.v \
		--liberty $(KIT_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib \
		--new-registers $(ECO_NEW_REGISTERS) --changed-registers $(ECO_CHANGED_REGISTERS) \
		--changed-outputs $(ECO_CHANGED_OUTPUTS) --scan-flop sg13g2_sdfrbpq_1 \
		--tcl $(ECO_PATCH_TCL) --report $(ECO_PATCH_DIR)/cone_patch.rpt

# layout ECO
# Two stages on a copy of the database that release 1.0 signed off (the ECO
# variant of the base run), in the variant "peak" of build/eco/flow:
# eco/peak_eco.tcl applies the patch and routes it (6_1_patch.odb), and
# eco/peak_timing.tcl repairs the new logic on the routed parasitics and
# routes what it changed (6_1_fill.odb); the stock final report and GDS steps
# follow. Each stage is keyed on its inputs' content and skipped while they
# match, so that a change to the timing stage starts from the routed patch.
ECO_FLOW_WORK = $(ECO_WORK)/flow
PEAK_RESULTS = $(ECO_FLOW_WORK)/results/ihp-sg13g2/pechora_ofdm/peak
PEAK_ORFS = $(ORFS) WORK_HOME=$(ECO_FLOW_WORK) FLOW_VARIANT=peak
PEAK_PATCH_HASH = $(shell cd $(PROJECT_ROOT) && { sha256sum $(ECO_START)/6_final.odb | cut -c1-64; \
	cat $(ECO_PATCH_TCL) eco/peak_eco.tcl 2>/dev/null; } | sha256sum | cut -c1-16)
PEAK_HASH = $(shell cd $(PROJECT_ROOT) && { echo $(PEAK_PATCH_HASH); \
	cat eco/peak_timing.tcl eco/start_names.tcl scripts/eco_extract.tcl; \
	echo $(PEAK_BUFFER_CAP) $(PEAK_BUFFER_SLACK) $(PEAK_TIMING_ROUTE_ITERATIONS); } | sha256sum | cut -c1-16)

# The timing stage buffers each new driver of drive strength 1 or 2 whose
# routed net loads it with more than PEAK_BUFFER_CAP fF at the slow corner
# and whose setup slack is below PEAK_BUFFER_SLACK ns (eco/peak_timing.tcl
# gives the measurement behind them).
PEAK_BUFFER_CAP = 50
PEAK_BUFFER_SLACK = 0.3
# bound of the timing stage's detailed route, in router iterations: the
# route of the 1.0 timing ECO stage (F15 rebuilt) reached 0 violations in 4
# iterations, the patch's antenna rounds in 1 to 8 (runs G7, G9), so a route
# of the stage's few nets that needs more than 20 has met a spot it cannot
# clear
PEAK_TIMING_ROUTE_ITERATIONS = 20

# The 1.0 stages are keyed on their inputs' content by flow-inputs and
# back-inputs, which remove stale results, and the 1.0 flow runs only when its
# signed-off database is missing, since the stock stages go by file dates.
eco-layout: flow-inputs back-inputs eco-patch
	@[ -f $(ECO_START)/6_final.gds ] || $(MAKE) eco
	@if [ -f $(PEAK_RESULTS)/6_1_patch.odb ] && [ "$$(cat $(PEAK_RESULTS)/patch_inputs.sha 2>/dev/null)" = "$(PEAK_PATCH_HASH)" ]; then \
		echo "release 1.1 patch is up to date"; \
	else \
		rm -rf $(ECO_FLOW_WORK) && mkdir -p $(PEAK_RESULTS) && \
		cp $(ECO_START)/6_final.odb $(PEAK_RESULTS)/6_0_start.odb && \
		cp $(ECO_START)/6_1_fill.sdc $(PEAK_RESULTS)/6_0_start.sdc && \
		cp $(ECO_SYNTH_RESULTS)/1_2_yosys.v $(PEAK_RESULTS)/ && \
		cd $(PROJECT_ROOT) && $(PEAK_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/eco/peak_eco.tcl \
			RUN_LOG_NAME_STEM=6_0_peak ECO_PATCH=$(ECO_PATCH_TCL) && \
		mv $(PEAK_RESULTS)/6_1_fill.odb $(PEAK_RESULTS)/6_1_patch.odb && \
		echo $(PEAK_PATCH_HASH) > $(PEAK_RESULTS)/patch_inputs.sha || exit 1; \
	fi
	@if [ -f $(PEAK_RESULTS)/6_final.gds ] && [ "$$(cat $(PEAK_RESULTS)/peak_inputs.sha 2>/dev/null)" = "$(PEAK_HASH)" ]; then \
		echo "release 1.1 layout is up to date"; \
	else \
		rm -f $(PEAK_RESULTS)/6_1_fill.odb $(PEAK_RESULTS)/6_final.* $(PEAK_RESULTS)/6_1_merged.gds $(PEAK_RESULTS)/peak_inputs.sha && \
		cd $(PROJECT_ROOT) && $(PEAK_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/eco/peak_timing.tcl \
			RUN_LOG_NAME_STEM=6_1_timing PEAK_BUFFER_CAP=$(PEAK_BUFFER_CAP) PEAK_BUFFER_SLACK=$(PEAK_BUFFER_SLACK) \
			PEAK_TIMING_ROUTE_ITERATIONS=$(PEAK_TIMING_ROUTE_ITERATIONS) && \
		$(PEAK_ORFS) do-6_report do-gds && \
		echo $(PEAK_HASH) > $(PEAK_RESULTS)/peak_inputs.sha; \
	fi

# the keys of the two stages, for a stage run by hand
.PHONY: eco-keys
eco-keys:
	@echo "patch $(PEAK_PATCH_HASH)"
	@echo "layout $(PEAK_HASH)"

# pictures of the change on the 1.1 layout
.PHONY: eco-picture

eco-picture: eco-layout
	cd $(PROJECT_ROOT) && $(PEAK_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/eco/peak_picture.tcl RUN_LOG_NAME_STEM=6_picture

# sign-off of release 1.1
# The sign-off command in both modes at every corner on the 1.1 layout, the
# project's own checks on the files that it exported (the SRAM clock lead
# among them), then the 1.1 hand-off views with their check and the LEF
# comparison with release 1.0. Each runs even when one before it fails.
ECO_SIGNOFF_RUN = $(PROJECT_ROOT)/build/signoff/pechora_ofdm_1_1

.PHONY: eco-signoff

eco-signoff: eco-layout eco-vectors
	cd $(PROJECT_ROOT) && status=0; \
	signoff run signoff/pechora_ofdm_1_1.toml $(SIGNOFF_ARGS) --out $(ECO_SIGNOFF_RUN) || status=1; \
	$(MAKE) -k own-checks SIGNOFF_OUT=$(ECO_SIGNOFF_RUN) XCHECK_RTL=build/eco/src/rtl || status=1; \
	$(MAKE) eco-views eco-views-check eco-lef-compare || status=1; \
	exit $$status

-include eco/bench.mk
-include eco/views.mk
