# Project checks that the sign-off tool does not make

CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
CHECKS_DIR = $(CHECKS_ROOT)/build/checks
CHECKS_RESULTS ?= $(CHECKS_ROOT)/build/flow/results/ihp-sg13g2/pechora_ofdm/base
OPENROAD_TCL = openroad -no_init -no_splash -exit -threads 2
OPENROAD_PYTHON = openroad -python -no_splash

# The final files are the ones sign-off exports and analyses, so the grid
# currents and the database they refer to come from one run.
SIGNOFF_OUT ?= $(CHECKS_ROOT)/build/signoff/pechora_ofdm
FINAL_ODB ?= $(SIGNOFF_OUT)/layout/final.odb
FINAL_NETLIST ?= $(SIGNOFF_OUT)/layout/final.v
APPROVED_LIST ?= $(CHECKS_ROOT)/build/flow/approved/approved_cells.txt
SLOW_SPEF ?= $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef
FAST_SPEF ?= $(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef

.PHONY: own-checks own-checks-bad own-check-approved own-check-xcheck own-check-xcheck-synth \
	own-check-current own-check-lead own-check-scan own-check-floorplan

# Run with make -k to see every failure.
own-checks: own-check-approved own-check-xcheck own-check-current own-check-lead own-check-scan own-check-floorplan

own-check-approved:
	cd $(CHECKS_ROOT) && APPROVED_LIST=$(APPROVED_LIST) DESIGN=$(FINAL_ODB) \
		$(OPENROAD_TCL) scripts/check_approved.tcl

# The RTL folder is that of release 1.0 unless a run names another.
XCHECK_RTL ?= rtl

own-check-xcheck:
	cd $(CHECKS_ROOT) && python3 scripts/xcheck.py $(XCHECK_RTL)
	cd $(CHECKS_ROOT) && python3 scripts/xcheck.py $(FINAL_NETLIST)

own-check-xcheck-synth:
	cd $(CHECKS_ROOT) && python3 scripts/xcheck.py $(CHECKS_RESULTS)/1_2_yosys.v

own-check-current:
	cd $(CHECKS_ROOT) && $(OPENROAD_PYTHON) scripts/check_current_density.py $(FINAL_ODB) \
		$(wildcard $(SIGNOFF_OUT)/ir/*.current.csv)

# One session a corner, so that the fast corner's latencies are its own.
own-check-lead:
	cd $(CHECKS_ROOT) && DATABASE=$(FINAL_ODB) CORNER=slow SPEF=$(wildcard $(SLOW_SPEF)) \
		$(OPENROAD_TCL) scripts/sram_clock_lead.tcl
	cd $(CHECKS_ROOT) && DATABASE=$(FINAL_ODB) CORNER=fast SPEF=$(wildcard $(FAST_SPEF)) \
		$(OPENROAD_TCL) scripts/sram_clock_lead.tcl

own-check-scan:
	cd $(CHECKS_ROOT) && python3 scripts/scan_shift.py $(FINAL_NETLIST)

# starting utilization and outline, pin sides, SRAM places and orientation, on
# the final database (its bad case is make check-floorplan-bad)
own-check-floorplan:
	cd $(CHECKS_ROOT) && CHECK_DATABASE=$(FINAL_ODB) CHECK_SETTINGS=flow/config.mk \
		$(OPENROAD_TCL) scripts/check_floorplan.tcl

# bad inputs
# Each check must fail on its bad input with the message given, and the grid
# and scan checks must pass on the good case beside it.
BAD_DIR = $(CHECKS_DIR)/bad
LEAD_BAD_ODB ?= $(CHECKS_RESULTS)/3_3_place_gp.odb

define must_fail
	@echo "== $(1) must fail"
	@mkdir -p $(BAD_DIR)
	@if cd $(CHECKS_ROOT) && $(2) > $(BAD_DIR)/$(1).log 2>&1; then \
		tail -n 20 $(BAD_DIR)/$(1).log; echo "$(1) passed on a bad input"; exit 1; fi
	@for text in $(3); do \
		grep -q -- "$$text" $(BAD_DIR)/$(1).log || { tail -n 20 $(BAD_DIR)/$(1).log; \
			echo "$(1) failed without saying '$$text'"; exit 1; }; done
	@grep -e '^FAIL' -e '^over:' -e 'outside' -e 'not approved' -e 'unknown' -e 'cut after' -e 'failed' \
		$(BAD_DIR)/$(1).log | head -n 10
endef

define must_pass
	@echo "== $(1) must pass"
	@mkdir -p $(BAD_DIR)
	@cd $(CHECKS_ROOT) && $(2) > $(BAD_DIR)/$(1).log 2>&1 || { tail -n 20 $(BAD_DIR)/$(1).log; \
		echo "$(1) failed on a good input"; exit 1; }
	@grep '^PASS' $(BAD_DIR)/$(1).log
endef

own-checks-bad:
	$(call must_fail,approved,APPROVED_LIST=$(APPROVED_LIST) DESIGN=tests/cases/approved_offlist.v \
		TOP=approved_offlist $(OPENROAD_TCL) scripts/check_approved.tcl,"four-input mux" "delay gate" "FAIL: 3 of 8")
	$(call must_fail,xcheck,python3 scripts/xcheck.py tests/cases/xcheck_unreset.v,"XCHECK unknown ahb_hresp")
	@mkdir -p $(BAD_DIR)/grid_small $(BAD_DIR)/grid_over
	@cp tests/cases/grid_small.current.csv $(BAD_DIR)/grid_small/VDD.current.csv
	@cp tests/cases/grid_over.current.csv $(BAD_DIR)/grid_over/VDD.current.csv
	$(call must_pass,current-good,$(OPENROAD_PYTHON) scripts/check_current_density.py tests/cases/grid_small.def \
		$(BAD_DIR)/grid_small/VDD.current.csv)
	$(call must_fail,current,$(OPENROAD_PYTHON) scripts/check_current_density.py tests/cases/grid_small.def \
		$(BAD_DIR)/grid_over/VDD.current.csv,"over: VDD Metal5" "over: VDD Via4" "FAIL: 6 segments")
	$(call must_fail,current-missing,$(OPENROAD_PYTHON) scripts/check_current_density.py tests/cases/grid_small.def,\
		"no current files given")
	$(call must_fail,lead,DATABASE=$(LEAD_BAD_ODB) CORNER=slow $(OPENROAD_TCL) scripts/sram_clock_lead.tcl,\
		"ideal clocks" "outside 0.6 to 1.0 ns" "FAIL: 8 of 8")
	$(call must_pass,scan-good,python3 scripts/scan_shift.py tests/cases/scan_chains.v)
	$(call must_fail,scan,python3 scripts/scan_shift.py tests/cases/scan_broken.v,\
		"chain  7: cut after u_c7_0" "chain 13: cut after u_c13_0" "SCAN chain 11 failed" "FAIL: chains 7")
