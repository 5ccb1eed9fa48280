# Hand-off views of release 1.1

# The views are those of scripts/views.mk, made by a make of their own with the
# layout, sign-off run and output folder of release 1.1. The layout folder is
# given from the project root, as sign-off's -D option takes it.
ECO_VIEWS_LAYOUT ?= build/eco/flow/results/ihp-sg13g2/pechora_ofdm/peak
ECO_VIEWS_LAYOUT_TARGET ?= eco-layout
ECO_VIEWS_SIGNOFF ?= $(PROJECT_ROOT)/build/signoff/pechora_ofdm_1_1
ECO_HANDOFF ?= $(ECO_WORK)/handoff

ECO_VIEWS_SETTINGS = HANDOFF=$(ECO_HANDOFF) \
	VIEWS_LAYOUT=$(PROJECT_ROOT)/$(ECO_VIEWS_LAYOUT) VIEWS_LAYOUT_TARGET=$(ECO_VIEWS_LAYOUT_TARGET) \
	SIGNOFF_OUT=$(ECO_VIEWS_SIGNOFF) VIEWS_SIGNOFF_CONFIG=signoff/pechora_ofdm_1_1.toml \
	VIEWS_SIGNOFF_LAYOUT="-D layout=$(ECO_VIEWS_LAYOUT)" \
	VIEWS_EXTRACTION_RUN=$(ECO_WORK)/signoff-views VIEWS_EXTRACTION_LOG=$(ECO_WORK)/signoff-views.log

.PHONY: eco-views eco-views-check eco-lef-compare eco-lef-compare-bad

eco-views:
	$(MAKE) --no-print-directory views $(ECO_VIEWS_SETTINGS)

eco-views-check:
	$(MAKE) --no-print-directory views-check $(ECO_VIEWS_SETTINGS)

# LEF of release 1.0 against that of release 1.1
# Pins, supplies, outline and obstructions must be equal. Antenna areas may
# change with the cells behind a pin, so the report lists them and they do not
# fail the comparison.
ECO_LEF_BEFORE ?= $(PROJECT_ROOT)/build/handoff/pechora_ofdm.lef
ECO_LEF_AFTER ?= $(ECO_HANDOFF)/pechora_ofdm.lef
ECO_LEF_COMPARE = python3 $(PROJECT_ROOT)/eco/compare_lef.py

eco-lef-compare:
	mkdir -p $(ECO_HANDOFF)
	$(ECO_LEF_COMPARE) --names 1.0,1.1 --report $(ECO_HANDOFF)/lef_compare.rpt $(ECO_LEF_BEFORE) $(ECO_LEF_AFTER)

# The 1.0 LEF must compare equal with itself, and a copy with one pin moved
# (tests/cases/lef_pin_moved.py) must fail on that pin. The target fails if
# either does not happen.
ECO_LEF_BAD = $(ECO_HANDOFF)/bad

eco-lef-compare-bad:
	@mkdir -p $(ECO_LEF_BAD)
	@echo "== the 1.0 LEF against itself must compare equal"
	@$(ECO_LEF_COMPARE) --names 1.0,1.0 --report $(ECO_LEF_BAD)/lef_same.rpt \
		$(ECO_LEF_BEFORE) $(ECO_LEF_BEFORE) > $(ECO_LEF_BAD)/lef_same.log 2>&1 || \
		{ cat $(ECO_LEF_BAD)/lef_same.log; echo "the comparison failed on two equal files"; exit 1; }
	@tail -n 1 $(ECO_LEF_BAD)/lef_same.log
	@echo "== a copy with enc_valid moved must fail"
	python3 $(PROJECT_ROOT)/tests/cases/lef_pin_moved.py --pin enc_valid \
		$(ECO_LEF_BEFORE) $(ECO_LEF_BAD)/pechora_ofdm.lef
	@if $(ECO_LEF_COMPARE) --names 1.0,moved --report $(ECO_LEF_BAD)/lef_moved.rpt \
		$(ECO_LEF_BEFORE) $(ECO_LEF_BAD)/pechora_ofdm.lef > $(ECO_LEF_BAD)/lef_moved.log 2>&1; then \
		cat $(ECO_LEF_BAD)/lef_moved.log; echo "the comparison passed on a moved pin"; exit 1; fi
	@grep -q '^differs: pin enc_valid shapes' $(ECO_LEF_BAD)/lef_moved.log && \
		grep -q '^FAIL: 1 difference ' $(ECO_LEF_BAD)/lef_moved.log || { cat $(ECO_LEF_BAD)/lef_moved.log; \
		echo "the comparison failed for another reason than the moved pin"; exit 1; }
	@grep -e '^differs' -e '^FAIL' $(ECO_LEF_BAD)/lef_moved.log
