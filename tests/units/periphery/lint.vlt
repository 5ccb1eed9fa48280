`verilator_config
// the shared package and the kit models are linted by their owners
lint_off -rule UNUSEDPARAM -file "*pechora_pkg.sv"
lint_off -file "*/sg13g2_sram/verilog/*"
lint_off -rule DECLFILENAME -file "*/tb/models/sg13g2_slgcp_1.sv"
