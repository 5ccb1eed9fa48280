# Symbol controller and transform engine unit bench, for both butterfly counts

REPO := $(abspath ../../..)
RTL_DIR ?= $(REPO)/rtl
WORK ?= $(REPO)/build/engine
SEED ?= 1
PYTHON ?= python3
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
STDCELL_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
export TMPDIR := /tmp

CELL_MODELS := $(REPO)/tb/models/sg13g2_slgcp_1.sv \
  $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v

RTL_FILES := $(addprefix $(RTL_DIR)/, pechora_pkg.sv pechora_tables.sv sram_512x64.sv clock_gate.sv \
  twiddle_rom.sv butterfly.sv bank_crossbar.sv bank_port.sv peak_unit.sv transform_engine.sv \
  symbol_controller.sv)

BUTTERFLY_COUNTS := 2 1

.PHONY: test lint synth timing $(addprefix test-,$(BUTTERFLY_COUNTS)) clean

test: lint $(addprefix test-,$(BUTTERFLY_COUNTS))

lint:
	for count in $(BUTTERFLY_COUNTS); do \
	  verilator --lint-only -Wall +define+FUNCTIONAL -GBUTTERFLIES=$$count --top-module transform_engine \
	    lint.vlt $(CELL_MODELS) $(RTL_FILES) || exit 1; \
	done
	verilator --lint-only -Wall +define+FUNCTIONAL --top-module symbol_controller \
	  lint.vlt $(CELL_MODELS) $(RTL_FILES)

$(WORK)/b%/obj/engine_bench: $(RTL_FILES) engine_harness.sv $(REPO)/tb/models/sg13g2_slgcp_1.sv
	mkdir -p $(WORK)/b$*
	verilator --binary --timing --assert -j 2 -O2 -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
	  -GBUTTERFLIES=$* --top-module engine_harness -Mdir $(WORK)/b$*/obj -o engine_bench \
	  lint.vlt $(CELL_MODELS) $(RTL_FILES) engine_harness.sv > $(WORK)/b$*.build.log

$(addprefix test-,$(BUTTERFLY_COUNTS)): test-%: $(WORK)/b%/obj/engine_bench
	$(PYTHON) engine_check.py --bench $< --butterflies $* --work $(WORK)/b$*/cases --seed $(SEED)

# elaboration and generic synthesis of both configurations
synth:
	mkdir -p $(WORK)/generic
	for count in $(BUTTERFLY_COUNTS); do \
	  yosys -q -l $(WORK)/generic/transform_engine_b$$count.log -p "read_liberty -lib $(STDCELL_LIB); \
	    read_liberty -lib $(SRAM_LIB); read_slang -D SYNTHESIS -G BUTTERFLIES=$$count \
	    --top transform_engine $(RTL_FILES); synth -top transform_engine; check -assert; \
	    tee -o $(WORK)/generic/transform_engine_b$$count.stat stat" > /dev/null || exit 1; \
	done
	yosys -q -l $(WORK)/generic/symbol_controller.log -p "read_liberty -lib $(STDCELL_LIB); \
	  read_liberty -lib $(SRAM_LIB); read_slang -D SYNTHESIS --top symbol_controller $(RTL_FILES); \
	  synth -top symbol_controller; check -assert; stat" > /dev/null

# Unplaced timing at the slow corner on the approved cells. Every register path
# must arrive within MAX_ARRIVAL, which leaves the rest of the period for wire,
# fanout buffering and placement.
MAX_ARRIVAL ?= 5.0
MAX_FANOUT ?= 32
REMOVED_CELLS := sg13g2_mux4_1 *nand4* *nor4* *and4* *or4* sg13g2_a221oi_1 sg13g2_dlygate* sg13g2_ebufn* \
  sg13g2_einvn* sg13g2_sighold sg13g2_dlh* sg13g2_dll*
DONT_USE := $(foreach cell,$(REMOVED_CELLS),-dont_use $(cell))
TIMING_UNITS := transform_engine_b2 transform_engine_b1 symbol_controller

# Register copies that share a D input are marked keep in the RTL. The keep
# goes onto the wire only, so we move it onto the flip-flop that drives it,
# or opt_merge folds the copies back into one register.
KEEP_COPIES := proc; setattr -set keep 1 a:keep %ci1:+\$$dff[Q] c:* %i

timing: $(addprefix $(WORK)/timing/,$(addsuffix .rpt,$(TIMING_UNITS)))
	status=0; \
	for unit in $(TIMING_UNITS); do \
	  echo "== $$unit"; \
	  $(PYTHON) timing_summary.py $(WORK)/timing/$$unit.rpt --max-arrival $(MAX_ARRIVAL) \
	    --max-fanout $(MAX_FANOUT) || status=1; \
	done; \
	exit $$status

$(WORK)/timing/%.rpt: $(WORK)/timing/%.v timing.tcl
	NETLIST=$< TOP=$(if $(findstring transform_engine,$*),transform_engine,$*) REPORT=$@ \
	  sta -no_splash -exit timing.tcl > $(WORK)/timing/$*.sta.log

$(WORK)/timing/transform_engine_b%.v: $(RTL_FILES)
	mkdir -p $(WORK)/timing
	yosys -q -l $(WORK)/timing/transform_engine_b$*.log -p "read_liberty -lib $(STDCELL_LIB); \
	  read_liberty -lib $(SRAM_LIB); read_slang -D SYNTHESIS -G BUTTERFLIES=$* --top transform_engine \
	  $(RTL_FILES); $(KEEP_COPIES); synth -top transform_engine -flatten; dfflibmap -liberty $(STDCELL_LIB) $(DONT_USE); \
	  abc -liberty $(STDCELL_LIB) $(DONT_USE); opt_clean; write_verilog -noattr $@" > /dev/null

$(WORK)/timing/symbol_controller.v: $(RTL_FILES)
	mkdir -p $(WORK)/timing
	yosys -q -l $(WORK)/timing/symbol_controller.log -p "read_liberty -lib $(STDCELL_LIB); \
	  read_liberty -lib $(SRAM_LIB); read_slang -D SYNTHESIS --top symbol_controller $(RTL_FILES); \
	  synth -top symbol_controller -flatten; dfflibmap -liberty $(STDCELL_LIB) $(DONT_USE); \
	  abc -liberty $(STDCELL_LIB) $(DONT_USE); opt_clean; write_verilog -noattr $@" > /dev/null

clean:
	rm -rf $(WORK)/b1 $(WORK)/b2 $(WORK)/generic $(WORK)/timing
