# Hand-off views of the routed block

VIEWS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

# layout, sign-off run and output folder
# The defaults are release 1.0's. eco/views.mk sets them for release 1.1.
HANDOFF ?= $(VIEWS_ROOT)/build/handoff
VIEWS_LAYOUT ?= $(SIGNOFF_LAYOUT)
VIEWS_LAYOUT_TARGET ?= eco
VIEWS_SIGNOFF_CONFIG ?= signoff/pechora_ofdm.toml
VIEWS_SIGNOFF_LAYOUT ?= $(SIGNOFF_LAYOUT_ARG)
VIEWS_EXTRACTION_RUN ?= $(VIEWS_ROOT)/build/signoff/views
VIEWS_EXTRACTION_LOG ?= $(VIEWS_ROOT)/build/signoff-views.log
VIEWS_LOGS = $(HANDOFF)/logs
VIEWS_ODB = $(VIEWS_LAYOUT)/6_final.odb
VIEWS_GDS = $(VIEWS_LAYOUT)/6_final.gds
VIEWS_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
# scripts/views_libraries.tcl takes the standard-cell Liberty from the flow platform
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
VIEWS_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_CHECK_CORNERS = slow_1p08V_125C fast_1p32V_m40C
VIEWS_MODES = func shift
VIEWS_CLOCKS = core_clk,fabric_clk
VIEWS_TOLERANCE = 0.020
VIEWS_OPENROAD = openroad -no_init -no_splash -exit -threads 1
VIEWS_STA = sta -no_init -exit
VIEWS_JOBS ?= 4

# parasitics
# The views take sign-off's own extraction (parasitics/CORNER.spef of its run),
# so that the models and the SPEF hand over the parasitics that the block was
# signed off with, not a second extraction that could drift from them. make
# signoff writes them to SIGNOFF_OUT. Where that run is older than the layout or
# missing, make views runs sign-off's parasitics check alone into a folder of its
# own, which exports the same files.
VIEWS_SIGNOFF_FRESH = $(shell test $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef -nt $(VIEWS_ODB) 2>/dev/null && echo yes)
VIEWS_SIGNOFF ?= $(if $(VIEWS_SIGNOFF_FRESH),$(SIGNOFF_OUT),$(VIEWS_EXTRACTION_RUN))

.PHONY: views views-parasitics views-files views-check views-check-bad

# The flow comes first, then the parasitics, then the views, each in a make of
# its own, so that each sees the files that the one before wrote. ORFS streams
# the GDS again, with a new date in its header, every time its finish stage is
# called, so the flow runs only where no GDS exists yet: the hand-off GDS must
# be the very file that sign-off checked.
views: $(if $(wildcard $(VIEWS_GDS)),,$(VIEWS_LAYOUT_TARGET))
	$(MAKE) --no-print-directory views-parasitics
	$(MAKE) --no-print-directory -j $(VIEWS_JOBS) views-files

views-parasitics:
	@if [ -n "$(VIEWS_SIGNOFF_FRESH)" ]; then \
		echo "parasitics from the sign-off run in $(SIGNOFF_OUT)"; \
	elif [ -f $(VIEWS_SIGNOFF)/parasitics/slow_1p08V_125C.spef ] && \
		[ $(VIEWS_SIGNOFF)/parasitics/slow_1p08V_125C.spef -nt $(VIEWS_ODB) ]; then \
		echo "parasitics from $(VIEWS_SIGNOFF)"; \
	else \
		cd $(VIEWS_ROOT) && signoff run $(VIEWS_SIGNOFF_CONFIG) $(VIEWS_SIGNOFF_LAYOUT) --only parasitics -j 4 \
			--out $(VIEWS_SIGNOFF) > $(VIEWS_EXTRACTION_LOG) 2>&1; \
		tail -n 3 $(VIEWS_EXTRACTION_LOG); \
		for corner in $(VIEWS_CORNERS); do \
			[ -f $(VIEWS_SIGNOFF)/parasitics/$$corner.spef ] || { echo "FAIL: sign-off wrote no $$corner.spef"; exit 1; }; \
		done; \
	fi

VIEWS_FILES = $(HANDOFF)/pechora_ofdm.gds $(HANDOFF)/pechora_ofdm.lef \
	$(HANDOFF)/pechora_ofdm.v $(HANDOFF)/pechora_ofdm_physical.v \
	$(foreach mode,$(VIEWS_MODES),$(HANDOFF)/pechora_ofdm.$(mode).sdc) \
	$(foreach corner,$(VIEWS_CORNERS),$(HANDOFF)/pechora_ofdm_$(corner).spef) \
	$(VIEWS_MODELS) \
	$(HANDOFF)/pechora_ofdm.approved.rpt $(HANDOFF)/pechora_ofdm.density.rpt

VIEWS_READBACKS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_LOGS)/netlist_func_$(corner).pass) \
	$(VIEWS_LOGS)/netlist_shift_slow_1p08V_125C.pass $(VIEWS_LOGS)/netlist_functional.pass \
	$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_LOGS)/lib_$(mode)_$(corner).pass))

views-files: $(VIEWS_FILES) $(VIEWS_READBACKS)
	@echo "hand-off views in $(HANDOFF):"
	@cd $(HANDOFF) && ls -1 *.gds *.lef *.v *.sdc *.spef *.lib *.rpt
	@cat $(VIEWS_LOGS)/*.pass

# One step with its log; the step's PASS and FAIL lines are shown.
define views_step
	@mkdir -p $(VIEWS_LOGS)
	@echo "== $(1)"
	@cd $(VIEWS_ROOT) && $(2) > $(VIEWS_LOGS)/$(1).log 2>&1 || { tail -n 30 $(VIEWS_LOGS)/$(1).log; \
		echo "$(1) failed, see $(VIEWS_LOGS)/$(1).log"; exit 1; }
	@grep -h -e '^PASS' -e '^FAIL' -e '^OCV share' -e 'functional and' -e '^antenna' -e '^shortest' $(VIEWS_LOGS)/$(1).log || true
endef

# GDS, the file that sign-off's DRC and LVS read
$(HANDOFF)/pechora_ofdm.gds: $(VIEWS_GDS) $(HANDOFF)/pechora_ofdm.pins scripts/views_gds_check.py
	@mkdir -p $(HANDOFF)
	cp $(VIEWS_GDS) $@.tmp
	cd $(HANDOFF) && sha256sum $(VIEWS_GDS) | sed 's|  .*|  pechora_ofdm.gds|' > pechora_ofdm.gds.sha256
	$(call views_step,gds,klayout -b -r scripts/views_gds_check.py -rd gds=$@.tmp -rd table=$(HANDOFF)/pechora_ofdm.pins)
	@mv $@.tmp $@

# Metal density, which the block leaves to the chip's fill
$(HANDOFF)/pechora_ofdm.density.rpt: $(HANDOFF)/pechora_ofdm.gds scripts/views_density.py
	$(call views_step,density,klayout -b -r scripts/views_density.py -rd gds=$(HANDOFF)/pechora_ofdm.gds -rd report=$@.tmp)
	@mv $@.tmp $@

# LEF abstract with antenna areas, read back against the database's pins
$(HANDOFF)/pechora_ofdm.lef $(HANDOFF)/pechora_ofdm.pins &: $(VIEWS_ODB) scripts/views_lef.tcl scripts/views_lef_fix.py scripts/views_lef_check.tcl
	@mkdir -p $(HANDOFF)
	$(call views_step,lef,DATABASE=$(VIEWS_ODB) OUTPUT=$(HANDOFF)/pechora_ofdm.lef.tmp PIN_TABLE=$(HANDOFF)/pechora_ofdm.pins \
		$(VIEWS_OPENROAD) scripts/views_lef.tcl)
	$(call views_step,lef_antenna,python3 scripts/views_lef_fix.py --lef $(HANDOFF)/pechora_ofdm.lef.tmp \
		--pins $(HANDOFF)/pechora_ofdm.pins --clocks $(VIEWS_CLOCKS) \
		$(VIEWS_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(VIEWS_KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef)
	$(call views_step,lef_readback,LEF=$(HANDOFF)/pechora_ofdm.lef.tmp PIN_TABLE=$(HANDOFF)/pechora_ofdm.pins \
		$(VIEWS_OPENROAD) scripts/views_lef_check.tcl)
	@mv $(HANDOFF)/pechora_ofdm.lef.tmp $(HANDOFF)/pechora_ofdm.lef

# netlists, with and without fill and antenna diodes
$(HANDOFF)/pechora_ofdm.v $(HANDOFF)/pechora_ofdm_physical.v $(HANDOFF)/pechora_ofdm.counts &: $(VIEWS_ODB) scripts/views_netlist.tcl
	@mkdir -p $(HANDOFF)
	$(call views_step,netlist,DATABASE=$(VIEWS_ODB) NETLIST=$(HANDOFF)/pechora_ofdm.v PHYSICAL_NETLIST=$(HANDOFF)/pechora_ofdm_physical.v \
		COUNTS=$(HANDOFF)/pechora_ofdm.counts $(VIEWS_OPENROAD) scripts/views_netlist.tcl)

# hand-off SDC
# The mode's SDC without set_driving_cell, since write_timing_model would count
# the driver of the clock port into every arc and the chip drives the block
# itself, and with each port delay's reference pin written out from the routed
# block, so that the file reads without the sign-off command's helper.
VIEWS_SPEFS = $(foreach corner,$(VIEWS_CORNERS),$(HANDOFF)/pechora_ofdm_$(corner).spef)
VIEWS_REFERENCES = $(foreach corner,$(VIEWS_CORNERS),$(corner)=$(VIEWS_LOGS)/sdc_reference_$(1)_$(corner).txt)

$(VIEWS_LOGS)/sdc_reference_%.txt: $(VIEWS_ODB) $(VIEWS_SPEFS) constraints/pechora_ofdm.func.sdc \
		constraints/pechora_ofdm.shift.sdc scripts/views_sdc_reference.tcl scripts/views_libraries.tcl
	$(call views_step,sdc_reference_$*,DATABASE=$(VIEWS_ODB) \
		SOURCE_SDC=constraints/pechora_ofdm.$(VIEWS_MODEL_MODE).sdc SPEF=$(HANDOFF)/pechora_ofdm_$(VIEWS_MODEL_CORNER).spef \
		CORNER=$(VIEWS_MODEL_CORNER) OUTPUT=$@ $(VIEWS_OPENROAD) scripts/views_sdc_reference.tcl)

VIEWS_REFERENCE_FILES = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_LOGS)/sdc_reference_$(mode)_$(corner).txt))

$(HANDOFF)/pechora_ofdm.%.sdc: constraints/pechora_ofdm.%.sdc scripts/views_sdc.tcl $(VIEWS_REFERENCE_FILES)
	$(call views_step,sdc_$*,SOURCE_SDC=$< MODE=$* REFERENCES="$(call VIEWS_REFERENCES,$*)" OUTPUT=$@ \
		tclsh scripts/views_sdc.tcl)

# SPEF
$(HANDOFF)/pechora_ofdm_%.spef: $(VIEWS_SIGNOFF)/parasitics/%.spef
	@mkdir -p $(HANDOFF)
	cp $< $@.tmp
	@mv $@.tmp $@

# Liberty models, one mode and corner a session
# With several corners loaded, the fast model would get the slow delays.
VIEWS_MODEL_MODE = $(word 1,$(subst _, ,$*))
VIEWS_MODEL_CORNER = $(patsubst $(VIEWS_MODEL_MODE)_%,%,$*)

# Each setup model has a -min model beside it (NAME_min.lib) with the shortest
# delays to the outputs, for hold.
VIEWS_MODELS = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(HANDOFF)/pechora_ofdm_$(mode)_$(corner).lib))

$(VIEWS_MODELS): $(HANDOFF)/pechora_ofdm_%.lib: $(VIEWS_ODB) scripts/views_model.tcl scripts/views_paths.tcl scripts/views_libraries.tcl \
		$(HANDOFF)/pechora_ofdm.func.sdc $(HANDOFF)/pechora_ofdm.shift.sdc \
		$(HANDOFF)/pechora_ofdm_slow_1p08V_125C.spef $(HANDOFF)/pechora_ofdm_typ_1p20V_25C.spef $(HANDOFF)/pechora_ofdm_fast_1p32V_m40C.spef
	$(call views_step,model_$*,DATABASE=$(VIEWS_ODB) SPEF=$(HANDOFF)/pechora_ofdm_$(VIEWS_MODEL_CORNER).spef \
		SDC=$(HANDOFF)/pechora_ofdm.$(VIEWS_MODEL_MODE).sdc MODE=$(VIEWS_MODEL_MODE) CORNER=$(VIEWS_MODEL_CORNER) \
		OUTPUT=$@ MIN_OUTPUT=$(HANDOFF)/pechora_ofdm_$*_min.lib $(VIEWS_OPENROAD) scripts/views_model.tcl)

# approved-list report of the routed netlist
$(HANDOFF)/pechora_ofdm.approved.rpt: $(VIEWS_ODB) scripts/check_approved.tcl
	@mkdir -p $(HANDOFF)
	$(call views_step,approved,APPROVED_LIST=$(APPROVED_LIST) DESIGN=$(VIEWS_ODB) $(VIEWS_OPENROAD) scripts/check_approved.tcl)
	cp $(VIEWS_LOGS)/approved.log $@

# read-backs
# The netlist with physical cells goes with the SPEF, whose nets reach the
# antenna diodes; the functional netlist is linked and timed without it.
$(VIEWS_LOGS)/netlist_%.pass: $(HANDOFF)/pechora_ofdm_physical.v $(HANDOFF)/pechora_ofdm.counts \
		$(HANDOFF)/pechora_ofdm.func.sdc $(HANDOFF)/pechora_ofdm.shift.sdc scripts/views_netlist_check.tcl \
		$(HANDOFF)/pechora_ofdm_slow_1p08V_125C.spef $(HANDOFF)/pechora_ofdm_typ_1p20V_25C.spef $(HANDOFF)/pechora_ofdm_fast_1p32V_m40C.spef
	$(call views_step,netlist_$*,NETLIST=$(HANDOFF)/pechora_ofdm_physical.v SPEF=$(HANDOFF)/pechora_ofdm_$(VIEWS_MODEL_CORNER).spef \
		SDC=$(HANDOFF)/pechora_ofdm.$(VIEWS_MODEL_MODE).sdc CORNER=$(VIEWS_MODEL_CORNER) \
		INSTANCES=$$(awk '$$1 == "all" {print $$2}' $(HANDOFF)/pechora_ofdm.counts) $(VIEWS_STA) scripts/views_netlist_check.tcl)
	@grep '^PASS' $(VIEWS_LOGS)/netlist_$*.log > $@

$(VIEWS_LOGS)/netlist_functional.pass: $(HANDOFF)/pechora_ofdm.v $(HANDOFF)/pechora_ofdm.counts $(HANDOFF)/pechora_ofdm.func.sdc \
		scripts/views_netlist_check.tcl
	$(call views_step,netlist_functional,NETLIST=$(HANDOFF)/pechora_ofdm.v SDC=$(HANDOFF)/pechora_ofdm.func.sdc \
		CORNER=slow_1p08V_125C INSTANCES=$$(awk '$$1 == "functional" {print $$2}' $(HANDOFF)/pechora_ofdm.counts) \
		$(VIEWS_STA) scripts/views_netlist_check.tcl)
	@grep '^PASS' $(VIEWS_LOGS)/netlist_functional.log > $@

$(VIEWS_LOGS)/lib_%.pass: $(HANDOFF)/pechora_ofdm_%.lib $(HANDOFF)/pechora_ofdm.v scripts/views_lib_check.tcl
	$(call views_step,lib_$*,LIBERTY=$(HANDOFF)/pechora_ofdm_$*.lib NETLIST=$(HANDOFF)/pechora_ofdm.v \
		$(VIEWS_STA) scripts/views_lib_check.tcl)
	$(call views_step,lib_$*_min,LIBERTY=$(HANDOFF)/pechora_ofdm_$*_min.lib NETLIST=$(HANDOFF)/pechora_ofdm.v \
		$(VIEWS_STA) scripts/views_lib_check.tcl)
	@cat $(VIEWS_LOGS)/lib_$*.log $(VIEWS_LOGS)/lib_$*_min.log | grep '^PASS' > $@

# abstract against flat
# Each port's worst setup and hold slack, by the clock at the other end, through
# the flat netlist with its SPEF and through the Liberty model, at the slow and
# fast corners in both modes. A difference over VIEWS_TOLERANCE fails.
VIEWS_COMPARE = $(HANDOFF)/compare

VIEWS_KIT_TIMING = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_LOGS)/netlist_kit_$(mode)_$(corner).pass))
VIEWS_DIFFS = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CHECK_CORNERS),$(VIEWS_COMPARE)/$(mode)_$(corner).diff))

.PHONY: views-check-files
.PRECIOUS: $(VIEWS_COMPARE)/%.flat $(VIEWS_COMPARE)/%.model

views-check:
	$(MAKE) --no-print-directory -j $(VIEWS_JOBS) views-check-files
	@cat $(VIEWS_DIFFS)
	@echo "flat netlist with the kit's own standard-cell Liberty, for comparison:"
	@cat $(VIEWS_KIT_TIMING)

views-check-files: $(VIEWS_DIFFS) $(VIEWS_KIT_TIMING)

# The flat netlist timed with the kit's own standard-cell Liberty, revision
# 0.1.4, where sign-off and the views take the flow platform's 0.1.3: the
# block's margin for a chip that times with the kit's revision. It fails only
# where the files do not read.

$(VIEWS_LOGS)/netlist_kit_%.pass: $(HANDOFF)/pechora_ofdm_physical.v $(HANDOFF)/pechora_ofdm.counts \
		$(HANDOFF)/pechora_ofdm.func.sdc $(HANDOFF)/pechora_ofdm.shift.sdc scripts/views_netlist_check.tcl \
		scripts/views_libraries.tcl $(VIEWS_SPEFS)
	$(call views_step,netlist_kit_$*,CELL_LIBERTY=kit NETLIST=$(HANDOFF)/pechora_ofdm_physical.v \
		SPEF=$(HANDOFF)/pechora_ofdm_$(VIEWS_MODEL_CORNER).spef SDC=$(HANDOFF)/pechora_ofdm.$(VIEWS_MODEL_MODE).sdc \
		CORNER=$(VIEWS_MODEL_CORNER) INSTANCES=$$(awk '$$1 == "all" {print $$2}' $(HANDOFF)/pechora_ofdm.counts) \
		$(VIEWS_STA) scripts/views_netlist_check.tcl)
	@grep '^PASS' $(VIEWS_LOGS)/netlist_kit_$*.log > $@

$(VIEWS_COMPARE)/%.flat: $(HANDOFF)/pechora_ofdm_physical.v $(HANDOFF)/pechora_ofdm.func.sdc $(HANDOFF)/pechora_ofdm.shift.sdc \
		$(HANDOFF)/pechora_ofdm_slow_1p08V_125C.spef $(HANDOFF)/pechora_ofdm_fast_1p32V_m40C.spef \
		scripts/views_compare.tcl scripts/views_paths.tcl
	@mkdir -p $(VIEWS_COMPARE)
	$(call views_step,compare_flat_$*,VIEW=flat MODE=$(VIEWS_MODEL_MODE) CORNER=$(VIEWS_MODEL_CORNER) \
		SDC=$(HANDOFF)/pechora_ofdm.$(VIEWS_MODEL_MODE).sdc NETLIST=$(HANDOFF)/pechora_ofdm_physical.v \
		SPEF=$(HANDOFF)/pechora_ofdm_$(VIEWS_MODEL_CORNER).spef OUTPUT=$@.tmp $(VIEWS_STA) scripts/views_compare.tcl)
	@mv $@.tmp $@

$(VIEWS_COMPARE)/%.model: $(HANDOFF)/pechora_ofdm_%.lib $(HANDOFF)/pechora_ofdm.v scripts/views_compare.tcl scripts/views_paths.tcl
	@mkdir -p $(VIEWS_COMPARE)
	$(call views_step,compare_model_$*,VIEW=model MODE=$(VIEWS_MODEL_MODE) CORNER=$(VIEWS_MODEL_CORNER) \
		SDC=$(HANDOFF)/pechora_ofdm.$(VIEWS_MODEL_MODE).sdc NETLIST=$(HANDOFF)/pechora_ofdm.v \
		LIBERTY=$(HANDOFF)/pechora_ofdm_$*.lib MIN_LIBERTY=$(HANDOFF)/pechora_ofdm_$*_min.lib OUTPUT=$@.tmp \
		$(VIEWS_STA) scripts/views_compare.tcl)
	@mv $@.tmp $@

$(VIEWS_COMPARE)/%.diff: $(VIEWS_COMPARE)/%.flat $(VIEWS_COMPARE)/%.model scripts/views_compare_diff.tcl
	$(call views_step,compare_$*,tclsh scripts/views_compare_diff.tcl $(VIEWS_COMPARE)/$*.flat $(VIEWS_COMPARE)/$*.model \
		$(VIEWS_TOLERANCE))
	@grep -e '^PASS' -e '^DIFF' -e '^not compared' $(VIEWS_LOGS)/compare_$*.log > $@

# The model written from a wrong SDC (tests/cases/views_wrong.func.sdc) must
# fail the comparison with the flat netlist under the right one, and this
# target fails if it does not.
VIEWS_BAD = $(VIEWS_COMPARE)/bad

views-check-bad: $(VIEWS_COMPARE)/func_slow_1p08V_125C.flat $(HANDOFF)/pechora_ofdm.func.sdc \
		tests/cases/views_sdc_unresolved.sdc
	@mkdir -p $(VIEWS_BAD)
	@echo "== the hand-off SDC must not be written from an SDC with a helper call left in"
	@cat constraints/pechora_ofdm.func.sdc tests/cases/views_sdc_unresolved.sdc > $(VIEWS_BAD)/unresolved.func.sdc
	@if cd $(VIEWS_ROOT) && SOURCE_SDC=$(VIEWS_BAD)/unresolved.func.sdc MODE=func REFERENCES="$(call VIEWS_REFERENCES,func)" \
		OUTPUT=$(VIEWS_BAD)/pechora_ofdm.func.sdc tclsh scripts/views_sdc.tcl > $(VIEWS_LOGS)/bad_sdc.log 2>&1; then \
		tail -n 5 $(VIEWS_LOGS)/bad_sdc.log; echo "the hand-off SDC was written with a helper call left in"; exit 1; fi
	@grep '^FAIL: the hand-off SDC still depends' $(VIEWS_LOGS)/bad_sdc.log || { tail -n 5 $(VIEWS_LOGS)/bad_sdc.log; \
		echo "the SDC generator failed for another reason"; exit 1; }
	$(call views_step,bad_model,DATABASE=$(VIEWS_ODB) SPEF=$(HANDOFF)/pechora_ofdm_slow_1p08V_125C.spef \
		SDC=tests/cases/views_wrong.func.sdc MODE=func CORNER=slow_1p08V_125C \
		OUTPUT=$(VIEWS_BAD)/pechora_ofdm_func_slow_1p08V_125C.lib MIN_OUTPUT=$(VIEWS_BAD)/pechora_ofdm_func_slow_1p08V_125C_min.lib \
		$(VIEWS_OPENROAD) scripts/views_model.tcl)
	$(call views_step,bad_compare_model,VIEW=model MODE=func CORNER=slow_1p08V_125C SDC=$(HANDOFF)/pechora_ofdm.func.sdc \
		NETLIST=$(HANDOFF)/pechora_ofdm.v LIBERTY=$(VIEWS_BAD)/pechora_ofdm_func_slow_1p08V_125C.lib \
		MIN_LIBERTY=$(VIEWS_BAD)/pechora_ofdm_func_slow_1p08V_125C_min.lib \
		OUTPUT=$(VIEWS_BAD)/func_slow_1p08V_125C.model $(VIEWS_STA) scripts/views_compare.tcl)
	@echo "== the comparison must fail"
	@if tclsh scripts/views_compare_diff.tcl $(VIEWS_COMPARE)/func_slow_1p08V_125C.flat \
		$(VIEWS_BAD)/func_slow_1p08V_125C.model $(VIEWS_TOLERANCE) > $(VIEWS_LOGS)/bad_compare.log 2>&1; then \
		cat $(VIEWS_LOGS)/bad_compare.log; echo "the comparison passed on a model from a wrong SDC"; exit 1; fi
	@grep -q '^DIFF' $(VIEWS_LOGS)/bad_compare.log || { cat $(VIEWS_LOGS)/bad_compare.log; \
		echo "the comparison failed without listing a difference"; exit 1; }
	@head -n 12 $(VIEWS_LOGS)/bad_compare.log; tail -n 1 $(VIEWS_LOGS)/bad_compare.log
