# Top-level testbench on the RTL, built as the sign-off tool builds it

BENCH_DIR := build/bench
BENCH_JOBS := 2
BENCH_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
BENCH_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_MODELS := tb/models/sg13g2_slgcp_1.sv \
	$(BENCH_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(BENCH_SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v

# The tool warns only, builds with --x-initial unique and compiles at -O1. Neither it nor we
# pass +verilator+rand+reset, so a run here and a run in sign-off both start from all zeros.
BENCH_FLAGS := --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	-Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
	--x-initial unique --x-assign unique --cc --main --exe --prefix Vbench -o bench \
	--top-module pechora_tb -Irtl -Itb

$(BENCH_DIR)/obj/bench: tb/pechora_tb.sv $(BENCH_RTL) $(BENCH_MODELS)
	mkdir -p $(BENCH_DIR)
	verilator $(BENCH_FLAGS) --Mdir $(BENCH_DIR)/obj $(BENCH_MODELS) $(BENCH_RTL) tb/pechora_tb.sv
	$(MAKE) -s -C $(BENCH_DIR)/obj -f Vbench.mk -j $(BENCH_JOBS) OPT_FAST=-O1 OPT_GLOBAL=-O1

.PHONY: bench
bench: $(BENCH_DIR)/obj/bench
	python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))" > $(BENCH_DIR)/runs.txt
	status=0; \
	while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | tr -d '+' | tr ' ' ','); \
	  start=$$(date +%s%N); \
	  $(BENCH_DIR)/obj/bench +verilator+seed+1 $$plusargs +period_ns=8.695 > $(BENCH_DIR)/$$name.log 2>&1; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_DIR)/$$name.log | tail -n 1); \
	  printf '%-24s %-48s %6d ms\n' "$$name" "$${verdict:-no verdict}" "$$milliseconds"; \
	  if [ "$$verdict" != "BENCH PASS" ] || grep -q -E '^(ERROR|MISMATCH)' $(BENCH_DIR)/$$name.log; then status=1; fi; \
	done < $(BENCH_DIR)/runs.txt; \
	exit $$status
