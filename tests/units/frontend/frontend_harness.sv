// Interleaver and mapper joined as in the top, for the unit bench
module frontend_harness (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        enc_valid,
  output logic        enc_ready,
  input  logic [15:0] enc_data,
  input  logic        enc_layer,
  input  logic        enc_first,

  input  logic        cfg_valid,
  input  logic [7:0]  cfg_levels,

  input  logic        engine_idle,
  input  logic        next_complete,
  output logic        map_write,
  output logic [8:0]  map_word,
  output logic [63:0] map_data,
  output logic        map_done,

  output logic        frame_ready,
  output logic        frame_release,
  output logic        drop_event,
  output logic        pad_event
);

  logic [7:0]  frame_levels;
  logic [9:0]  frame_beats0;
  logic [9:0]  frame_beats1;
  logic        frame_read;
  logic [8:0]  frame_address;
  logic [63:0] frame_data;

  interleaver u_interleaver (
    .clk           (clk),
    .rst_n         (rst_n),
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
    .drop_event    (drop_event),
    .pad_event     (pad_event)
  );

  mapper u_mapper (
    .clk           (clk),
    .rst_n         (rst_n),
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

endmodule
