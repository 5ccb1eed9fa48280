// OFDM baseband modulator with tone-reservation peak reduction
module pechora_ofdm (
  // core clock and reset
  input  logic        core_clk,
  input  logic        core_rst_n,

  // encoder link
  input  logic        enc_valid,
  output logic        enc_ready,
  input  logic [15:0] enc_data,
  input  logic        enc_layer,
  input  logic        enc_first,

  // timing block
  input  logic        sym_strobe,

  // up-converter link
  output logic        iq_valid,
  input  logic        iq_ready,
  output logic [31:0] iq_data,

  // AHB-Lite slave
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // scan, stitched during layout
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  assign scan_out = 16'd0;

  // resets
  logic core_rst_sync_n;
  logic fabric_rst_sync_n;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_sync_n)
  );

  reset_sync u_fabric_reset (
    .clk       (fabric_clk),
    .rst_n_in  (fabric_rst_n),
    .test_mode (test_mode),
    .rst_n_out (fabric_rst_sync_n)
  );

  // registers and configuration crossing
  logic [15:0] reg_threshold;
  logic [5:0]  reg_iterations;
  logic [7:0]  reg_levels;
  logic        reg_write;
  logic        status_cfg_pending;
  logic        status_cfg_valid;
  logic [15:0] status_enc_drops;
  logic [15:0] status_enc_pads;
  logic [15:0] status_sym_misses;
  logic [15:0] status_iq_drops;
  logic [19:0] status_symbol_cycles;

  ahb_registers u_registers (
    .clk             (fabric_clk),
    .rst_n           (fabric_rst_sync_n),
    .bus_rst_n       (fabric_rst_n),
    .hsel            (ahb_hsel),
    .haddr           (ahb_haddr),
    .htrans          (ahb_htrans),
    .hwrite          (ahb_hwrite),
    .hsize           (ahb_hsize),
    .hwdata          (ahb_hwdata),
    .hready          (ahb_hready),
    .hreadyout       (ahb_hreadyout),
    .hresp           (ahb_hresp),
    .hrdata          (ahb_hrdata),
    .reg_threshold   (reg_threshold),
    .reg_iterations  (reg_iterations),
    .reg_levels      (reg_levels),
    .reg_write       (reg_write),
    .cfg_pending     (status_cfg_pending),
    .cfg_valid       (status_cfg_valid),
    .enc_drops       (status_enc_drops),
    .enc_pads        (status_enc_pads),
    .sym_misses      (status_sym_misses),
    .iq_drops        (status_iq_drops),
    .symbol_cycles   (status_symbol_cycles)
  );

  logic        cfg_valid;
  logic [15:0] cfg_threshold;
  logic [5:0]  cfg_iterations;
  logic [7:0]  cfg_levels;
  logic        enc_drop_event;
  logic        enc_pad_event;
  logic        sym_miss_event;
  logic        iq_drop_valid;
  logic [10:0] iq_drop_samples;
  logic [19:0] symbol_cycles;

  config_sync u_config (
    .fabric_clk         (fabric_clk),
    .fabric_rst_n       (fabric_rst_sync_n),
    .reg_threshold      (reg_threshold),
    .reg_iterations     (reg_iterations),
    .reg_levels         (reg_levels),
    .reg_write          (reg_write),
    .status_cfg_pending (status_cfg_pending),
    .status_cfg_valid   (status_cfg_valid),
    .status_enc_drops   (status_enc_drops),
    .status_enc_pads    (status_enc_pads),
    .status_sym_misses  (status_sym_misses),
    .status_iq_drops    (status_iq_drops),
    .status_symbol_cycles (status_symbol_cycles),
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_sync_n),
    .cfg_valid          (cfg_valid),
    .cfg_threshold      (cfg_threshold),
    .cfg_iterations     (cfg_iterations),
    .cfg_levels         (cfg_levels),
    .enc_drop           (enc_drop_event),
    .enc_pad            (enc_pad_event),
    .sym_miss           (sym_miss_event),
    .iq_drop_valid      (iq_drop_valid),
    .iq_drop_samples    (iq_drop_samples),
    .symbol_cycles      (symbol_cycles)
  );

  // interleaver and mapper
  logic        frame_ready;
  logic [7:0]  frame_levels;
  logic [9:0]  frame_beats0;
  logic [9:0]  frame_beats1;
  logic        frame_read;
  logic [8:0]  frame_address;
  logic [63:0] frame_data;
  logic        frame_release;

  interleaver u_interleaver (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .enc_valid     (enc_valid),
    .enc_ready     (enc_ready),
    .enc_data      (enc_data),
    .enc_layer     (enc_layer),
    .enc_first     (enc_first),
    .cfg_valid     (cfg_valid),
    .cfg_levels    (cfg_levels),
    .frame_ready   (frame_ready),
    .frame_levels  (frame_levels),
    .frame_beats0  (frame_beats0),
    .frame_beats1  (frame_beats1),
    .frame_read    (frame_read),
    .frame_address (frame_address),
    .frame_data    (frame_data),
    .frame_release (frame_release),
    .drop_event    (enc_drop_event),
    .pad_event     (enc_pad_event)
  );

  logic        engine_idle;
  logic        next_complete;
  logic        map_write;
  logic [8:0]  map_word;
  logic [63:0] map_data;
  logic        map_done;

  mapper u_mapper (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .frame_ready   (frame_ready),
    .frame_levels  (frame_levels),
    .frame_beats0  (frame_beats0),
    .frame_beats1  (frame_beats1),
    .frame_read    (frame_read),
    .frame_address (frame_address),
    .frame_data    (frame_data),
    .frame_release (frame_release),
    .engine_idle   (engine_idle),
    .next_complete (next_complete),
    .map_write     (map_write),
    .map_word      (map_word),
    .map_data      (map_data),
    .map_done      (map_done)
  );

  // symbol control and transform engine
  logic        queue_valid;
  logic        queue_zero;
  logic        queue_buffer;
  logic        ob_write;
  logic        ob_buffer;
  logic [8:0]  ob_address;
  logic [63:0] ob_data;

  // controller to engine commands
  logic                    symbol_active;
  logic                    data_region;
  logic [15:0]             symbol_threshold;
  logic                    symbol_buffer;
  logic                    cmd_valid;
  pechora_pkg::engine_op_t cmd_operation;
  logic                    cmd_zero_partner;
  logic                    cmd_ready;
  logic                    cmd_done;

  symbol_controller u_control (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .scan_en          (scan_en),
    .sym_strobe       (sym_strobe),
    .cfg_valid        (cfg_valid),
    .cfg_threshold    (cfg_threshold),
    .cfg_iterations   (cfg_iterations),
    .map_done         (map_done),
    .next_complete    (next_complete),
    .queue_valid      (queue_valid),
    .queue_zero       (queue_zero),
    .queue_buffer     (queue_buffer),
    .miss_event       (sym_miss_event),
    .symbol_cycles    (symbol_cycles),
    .symbol_active    (symbol_active),
    .data_region      (data_region),
    .symbol_threshold (symbol_threshold),
    .symbol_buffer    (symbol_buffer),
    .cmd_valid        (cmd_valid),
    .cmd_operation    (cmd_operation),
    .cmd_zero_partner (cmd_zero_partner),
    .cmd_ready        (cmd_ready),
    .cmd_done         (cmd_done)
  );

  transform_engine u_engine (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .scan_en          (scan_en),
    .map_write        (map_write),
    .map_word         (map_word),
    .map_data         (map_data),
    .engine_idle      (engine_idle),
    .ob_write         (ob_write),
    .ob_buffer        (ob_buffer),
    .ob_address       (ob_address),
    .ob_data          (ob_data),
    .symbol_active    (symbol_active),
    .data_region      (data_region),
    .symbol_threshold (symbol_threshold),
    .symbol_buffer    (symbol_buffer),
    .cmd_valid        (cmd_valid),
    .cmd_operation    (cmd_operation),
    .cmd_zero_partner (cmd_zero_partner),
    .cmd_ready        (cmd_ready),
    .cmd_done         (cmd_done)
  );

  // output stage
  output_stage u_output (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .queue_valid  (queue_valid),
    .queue_zero   (queue_zero),
    .queue_buffer (queue_buffer),
    .ob_write     (ob_write),
    .ob_buffer    (ob_buffer),
    .ob_address   (ob_address),
    .ob_data      (ob_data),
    .iq_valid     (iq_valid),
    .iq_ready     (iq_ready),
    .iq_data      (iq_data),
    .drop_valid   (iq_drop_valid),
    .drop_samples (iq_drop_samples)
  );

endmodule
