# Unit benches for the output stage, the AHB-Lite registers and the configuration crossing
ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/periphery
RTL := $(ROOT)/rtl
HERE := $(abspath .)
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
STDCELL_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

UNITS := output_stage ahb_registers config_sync
WRAPPERS := $(RTL)/pechora_pkg.sv $(RTL)/pechora_tables.sv $(RTL)/sram_512x64.sv $(RTL)/clock_gate.sv \
            $(RTL)/sync_cell.sv $(RTL)/reset_sync.sv
MODELS := $(abspath ../../..)/tb/models/sg13g2_slgcp_1.sv $(SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
          $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -j 2 --threads 1 -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style
export TMPDIR := /tmp

.PHONY: all lint synth sim timing $(addprefix sim-,$(UNITS)) clean

all: lint synth sim

lint:
	@for unit in $(UNITS); do \
	  echo "lint $$unit"; \
	  verilator --lint-only -Wall -DFUNCTIONAL --top-module $$unit $(HERE)/lint.vlt $(WRAPPERS) $(MODELS) \
	    $(RTL)/$$unit.sv || exit 1; \
	done

synth:
	@mkdir -p $(BUILD)/synth
	@for unit in $(UNITS); do \
	  echo "synth $$unit"; \
	  yosys -q -l $(BUILD)/synth/$$unit.log -p "read_liberty -lib $(STDCELL_LIB); \
	    read_liberty -lib $(SRAM_LIB); read_slang $(WRAPPERS) $(RTL)/$$unit.sv --top $$unit; \
	    synth -top $$unit; check -assert; stat" > /dev/null || exit 1; \
	done

sim: $(addprefix sim-,$(UNITS))

$(addprefix sim-,$(UNITS)): sim-%:
	@mkdir -p $(BUILD)/$*
	verilator $(VERILATOR_FLAGS) --top-module $*_tb --Mdir $(BUILD)/$* -o $*_tb \
	  $(WRAPPERS) $(MODELS) $(RTL)/$*.sv $(HERE)/$*_tb.sv > $(BUILD)/$*/build.log
	$(BUILD)/$*/$*_tb | tee $(BUILD)/$*/run.log
	@grep -q '^[0-9]* passed, 0 failed$$' $(BUILD)/$*/run.log

# Output stage timing loop: map to the slow corner cells without the ones the
# flow leaves out, then hold every path from a register to arrive by TIMING_LIMIT
# and the logic behind iq_ready to INPUT_LIMIT.
TIMING_LIMIT ?= 5.0
INPUT_LIMIT ?= 1.5
DONT_USE := $(addprefix -dont_use ,sg13g2_mux4_1 *nand4* *nor4* *and4* *or4* sg13g2_a221oi_1 sg13g2_dlygate* \
  sg13g2_ebufn* sg13g2_einvn* sg13g2_sighold sg13g2_dlh* sg13g2_dll*)

timing:
	@mkdir -p $(BUILD)/timing
	yosys -q -l $(BUILD)/timing/output_stage_synth.log -p "read_liberty -lib $(STDCELL_LIB); \
	  read_liberty -lib $(SRAM_LIB); read_slang $(WRAPPERS) $(RTL)/output_stage.sv --top output_stage; \
	  synth -top output_stage -flatten; rename -wire t:\$$_*DFF*; dfflibmap -liberty $(STDCELL_LIB) $(DONT_USE); \
	  abc -liberty $(STDCELL_LIB) $(DONT_USE); hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO; \
	  opt_clean -purge; autoname; write_verilog -noattr -noexpr $(BUILD)/timing/output_stage.v" > /dev/null
	NETLIST=$(BUILD)/timing/output_stage.v TOP=output_stage LIMIT=$(TIMING_LIMIT) \
	  LATE_INPUTS=iq_ready INPUT_LIMIT=$(INPUT_LIMIT) \
	  sta -no_init -no_splash -exit $(HERE)/../timing.tcl | tee $(BUILD)/timing/output_stage.rpt
	@grep -q '^TIMING PASS' $(BUILD)/timing/output_stage.rpt

clean:
	rm -rf $(BUILD)
