package pechora_pkg;

  // sizing, set by the trial synthesis
  localparam int BUTTERFLIES = 1;

  // symbol format
  localparam int FFT_SIZE = 1024;
  localparam int REGION_WORDS = 512;
  localparam int FRAME_SYMBOLS = 32;
  localparam int PREFIX_SAMPLES = 56;
  localparam int PERIOD_SAMPLES = 1080;

  // arithmetic
  localparam int QAM16_UNIT = 6760;
  localparam int QAM64_UNIT = 3300;
  localparam int REFERENCE_LEVEL = 21400;
  localparam logic [31:0] SYNC_PATTERN = 32'h3A5C_E127;
  localparam int MAX_ITERATIONS = 32;

  // bank schedule
  localparam int BANK_LATENCY = 9;
  localparam int DRAIN_CUTOFF = 2048;

  // region codes in the PAPR banks
  localparam logic [1:0] REGION_W = 2'd0;
  localparam logic [1:0] REGION_P = 2'd1;

  // transform engine operations
  typedef enum logic [2:0] {
    OP_IFFT_DATA    = 3'd0,
    OP_FFT_PARTNER  = 3'd1,
    OP_IFFT_PARTNER = 3'd2,
    OP_CLIP         = 3'd3,
    OP_FINAL        = 3'd4
  } engine_op_t;

  // register defaults
  localparam logic [31:0] ID_VALUE = 32'h504F_4631;
  localparam logic [15:0] THRESHOLD_DEFAULT = 16'h0C00;
  localparam logic [5:0] ITERATIONS_DEFAULT = 6'd8;
  localparam logic [7:0] LEVELS_DEFAULT = 8'h00;

endpackage
