# Pechora-OFDM build stages

SHELL := /bin/bash
export TMPDIR := /tmp
PYTHON ?= python3

.PHONY: all tables vectors feed-points lint units rtl-signoff mutants early ci clean

all: place

# generated sources
tables:
	$(PYTHON) scripts/gen_tables.py

vectors:
	$(PYTHON) model/gen_cases.py

feed-points:
	$(PYTHON) scripts/gen_feed_points.py

# RTL checks
RTL_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

lint:
	verilator --lint-only -Wall -DFUNCTIONAL -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-PINCONNECTEMPTY \
	  --top-module pechora_ofdm tb/models/sg13g2_slgcp_1.sv $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v $(RTL_FILES)

rtl-signoff:
	signoff run signoff/pechora_ofdm.toml --only lock,design,bench --out build/signoff-rtl

mutants:
	signoff run signoff/pechora_ofdm.toml --only mutants -j 6 --out build/signoff-mutants

ci:
	bash scripts/ci.sh

clean:
	rm -rf build/*

-include tb/bench.mk
-include flow/flow.mk
-include tests/units/units.mk
-include scripts/checks.mk
-include scripts/views.mk
-include eco/eco.mk
