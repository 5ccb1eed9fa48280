{
  "top": "pechora_ofdm",
  "files": [
    "rtl/pechora_pkg.sv",
    "rtl/pechora_tables.sv",
    "rtl/sram_512x64.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/twiddle_rom.sv",
    "rtl/butterfly.sv",
    "rtl/bank_crossbar.sv",
    "rtl/bank_port.sv",
    "rtl/peak_unit.sv",
    "rtl/transform_engine.sv",
    "rtl/symbol_controller.sv",
    "rtl/interleaver.sv",
    "rtl/mapper.sv",
    "rtl/output_stage.sv",
    "rtl/config_sync.sv",
    "rtl/ahb_registers.sv",
    "rtl/pechora_ofdm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "fabric_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pechora_tb",
    "files": [
      "tb/pechora_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=qam16",
      "+test=qam64",
      "+test=iterations",
      "+test=levels",
      "+test=frames",
      "+test=idle",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=backpressure",
      "+test=ahb"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pechora_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/pechora_ofdm.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}