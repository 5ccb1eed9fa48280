include = ["signoff/pechora_ofdm.limits.toml", "signoff/pechora_ofdm.feed.toml"]
design = "design.json"
# 32,000 cells and eight SRAMs: every tool gets three times its usual time
patience = 3

# the layout's folder: the flow's base run by default; -D layout=... names
# another (the ECO variant, or a copy kept for a record)
[vars]
layout = "build/flow/results/ihp-sg13g2/pechora_ofdm/base"

[files]
synth = "build/flow/results/ihp-sg13g2/pechora_ofdm/base/1_2_yosys.v"
odb = "$layout/6_final.odb"
gds = "$layout/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/pechora_ofdm.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pechora_ofdm.shift.sdc"]

# Scan chains are stitched by location after the first placement; the RTL
# holds the scan ports with scan_out tied low. scan_en is low in functional use.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout flow, after synthesis"

# scan data ports: the shift budget of the project's tester, in both modes
[[timing.port]]
name = "scan_in*"
modes = ["func", "shift"]
input_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_out*"
modes = ["func", "shift"]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 20

# The AHB bus reset is released synchronously to fabric_clk with the bus idle,
# and its release is timed with the AHB inputs' budget (Pechora-OFDM
# specification, clocks, resets and modes). In shift mode it is bounded as an
# asynchronous input.
[[timing.port]]
name = "fabric_rst_n"
modes = ["func"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

# The netlist's crossings between core_clk and fabric_clk and from the two
# reset inputs (Pechora-OFDM specification, clocks and resets). In shift mode
# the resets are bypassed and the clocks shift their own chains, so the entries
# are for the functional mode.
[[crossing]]
scheme = "synchroniser"
from = ["u_config.config_request", "u_config.config_ack", "u_config.core_request",
        "u_config.status_request", "u_config.status_ack", "u_config.write_dirty"]
modes = ["func"]
reason = "four-phase handshakes of the configuration snapshot and the status capture, each bit through a two-flop sync_cell"

[[crossing]]
scheme = "qualified"
from = ["u_config.snapshot_hold"]
modes = ["func"]
reason = "configuration snapshot, held in fabric_clk while config_request is high and loaded into the core registers only when the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_config.status_hold"]
modes = ["func"]
reason = "status snapshot, held in core_clk while status_ack is awaited and loaded into the fabric registers only when the synchronized acknowledge is seen"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2", "u_fabric_reset.stage1", "u_fabric_reset.stage2"]
modes = ["func"]
reason = "each reset asserts asynchronously and is released through a two-flop reset_sync"

[[crossing]]
scheme = "other"
from = ["fabric_rst_n"]
to = ["u_registers.data_active", "u_registers.data_write", "u_registers.data_error", "u_registers.data_word"]
modes = ["func"]
reason = "AHB address-phase registers on the bus reset pin, so that a transfer in the first cycle after its release is captured (design review R13): fabric_rst_n is the AHB bus reset, released synchronously to fabric_clk with the bus idle, and its release at these registers is timed against fabric_clk as recovery and removal (functional SDC)"

# Register read data bits that are 0 in every register: above bit 19 only the
# identification word has ones, and it has zeros at these bits (Pechora-OFDM
# interface, register map).
[[allow]]
what = "constant_output"
names = ["ahb_hrdata[20]", "ahb_hrdata[21]", "ahb_hrdata[23]", "ahb_hrdata[24]", "ahb_hrdata[25]",
         "ahb_hrdata[26]", "ahb_hrdata[27]", "ahb_hrdata[29]", "ahb_hrdata[31]"]
reason = "no register of the map has a one at these bits; the bus keeps its full 32-bit width"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "AHB-Lite: htrans[0] only tells SEQ from NONSEQ, which this slave treats alike (no bursts are special)"
