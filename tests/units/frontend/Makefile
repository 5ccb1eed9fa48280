# Interleaver and mapper unit bench

REPO := $(abspath ../../..)
RTL_DIR ?= $(REPO)/rtl
WORK ?= $(REPO)/build/frontend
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
  interleaver.sv mapper.sv)

BENCH := $(WORK)/obj/frontend_bench

.PHONY: test lint bench synth timing clean

test: lint $(BENCH)
	$(PYTHON) frontend_check.py --bench $(BENCH) --work $(WORK)/cases --seed $(SEED)

lint:
	for top in interleaver mapper; do \
	  verilator --lint-only -Wall +define+FUNCTIONAL --top-module $$top lint.vlt $(CELL_MODELS) $(RTL_FILES) || exit 1; \
	done

bench: $(BENCH)

$(BENCH): $(RTL_FILES) $(CELL_MODELS) frontend_harness.sv frontend_bench.cpp
	mkdir -p $(WORK)/obj
	verilator --cc --exe --build -j 2 -O2 -Wno-fatal +define+FUNCTIONAL --top-module frontend_harness \
	  -Mdir $(WORK)/obj -o frontend_bench lint.vlt $(CELL_MODELS) $(RTL_FILES) frontend_harness.sv \
	  $(abspath frontend_bench.cpp)

# elaboration and generic synthesis of both modules
synth:
	mkdir -p $(WORK)/synth
	for top in interleaver mapper; do \
	  yosys -q -l $(WORK)/synth/$$top.log -p "read_liberty -lib $(STDCELL_LIB); read_liberty -lib $(SRAM_LIB); \
	    read_slang --top $$top $(RTL_FILES); synth -top $$top; check -assert; \
	    tee -o $(WORK)/synth/$$top.stat stat" > /dev/null || exit 1; \
	done

# Mapper timing loop: map to the slow corner cells without the ones the flow
# leaves out, then hold every path from a register to arrive by TIMING_LIMIT.
TIMING_LIMIT ?= 5.0
DONT_USE := $(addprefix -dont_use ,sg13g2_mux4_1 *nand4* *nor4* *and4* *or4* sg13g2_a221oi_1 sg13g2_dlygate* \
  sg13g2_ebufn* sg13g2_einvn* sg13g2_sighold sg13g2_dlh* sg13g2_dll*)

timing:
	mkdir -p $(WORK)/timing
	yosys -q -l $(WORK)/timing/mapper_synth.log -p "read_liberty -lib $(STDCELL_LIB); read_liberty -lib $(SRAM_LIB); \
	  read_slang --top mapper $(RTL_FILES); synth -top mapper -flatten; rename -wire t:\$$_*DFF*; \
	  dfflibmap -liberty $(STDCELL_LIB) $(DONT_USE); abc -liberty $(STDCELL_LIB) $(DONT_USE); \
	  hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO; opt_clean -purge; autoname; \
	  write_verilog -noattr -noexpr $(WORK)/timing/mapper.v" > /dev/null
	NETLIST=$(WORK)/timing/mapper.v TOP=mapper LIMIT=$(TIMING_LIMIT) \
	  sta -no_init -no_splash -exit ../timing.tcl | tee $(WORK)/timing/mapper.rpt
	@grep -q '^TIMING PASS' $(WORK)/timing/mapper.rpt

clean:
	rm -rf $(WORK)/obj $(WORK)/cases $(WORK)/synth $(WORK)/timing
