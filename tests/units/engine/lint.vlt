`verilator_config
// package constants serve other units, cell models are not ours
lint_off -rule UNUSEDPARAM -file "*/pechora_pkg.sv"
lint_off -file "*/sg13g2_sram/verilog/*"
lint_off -file "*/tb/models/sg13g2_slgcp_1.sv"
