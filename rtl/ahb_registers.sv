// AHB-Lite register slave on the fabric clock. The address phase is captured on
// registers that only the raw bus reset clears, so a transfer that arrives in the
// first cycle after reset is kept and completes once the synchronized reset ends.
// Legal accesses are zero-wait, except an ITERATIONS write, which takes one wait
// state because its range check needs hwdata and hresp must come from a register.
module ahb_registers
  import pechora_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bus_rst_n,

  // AHB-Lite slave
  input  logic        hsel,
  input  logic [11:0] haddr,
  // htrans[0] only tells SEQ from NONSEQ, which we treat alike
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  // configuration registers
  output logic [15:0] reg_threshold,
  output logic [5:0]  reg_iterations,
  output logic [7:0]  reg_levels,
  output logic        reg_write,

  // status from the crossing
  input  logic        cfg_pending,
  input  logic        cfg_valid,
  input  logic [15:0] enc_drops,
  input  logic [15:0] enc_pads,
  input  logic [15:0] sym_misses,
  input  logic [15:0] iq_drops,
  input  logic [19:0] symbol_cycles
);

  // word offsets
  localparam logic [3:0] WORD_ID = 4'd0;
  localparam logic [3:0] WORD_THRESHOLD = 4'd1;
  localparam logic [3:0] WORD_ITERATIONS = 4'd2;
  localparam logic [3:0] WORD_LEVELS = 4'd3;
  localparam logic [3:0] WORD_STATUS = 4'd4;
  localparam logic [3:0] WORD_ENC_DROPS = 4'd8;
  localparam logic [3:0] WORD_ENC_PADS = 4'd9;
  localparam logic [3:0] WORD_SYM_MISSES = 4'd10;
  localparam logic [3:0] WORD_IQ_DROPS = 4'd11;
  localparam logic [3:0] WORD_SYMBOL_CYCLES = 4'd12;

  // address phase decode
  logic [3:0] address_word;
  logic       address_mapped;
  logic       address_writable;
  logic       address_legal;

  assign address_word = haddr[5:2];
  assign address_writable = address_word == WORD_THRESHOLD
                         || address_word == WORD_ITERATIONS
                         || address_word == WORD_LEVELS;
  assign address_mapped = haddr[11:6] == 6'd0
                       && (address_word <= WORD_STATUS
                           || (address_word >= WORD_ENC_DROPS && address_word <= WORD_SYMBOL_CYCLES));
  assign address_legal = address_mapped
                      && hsize == 3'd2
                      && haddr[1:0] == 2'd0
                      && (!hwrite || address_writable);

  // address phase capture
  logic       data_active;
  logic       data_write;
  logic       data_error;
  logic [3:0] data_word;

  always_ff @(posedge clk or negedge bus_rst_n) begin
    if (!bus_rst_n) begin
      data_active <= 1'b0;
      data_write <= 1'b0;
      data_error <= 1'b0;
      data_word <= WORD_ID;
    end else if (hready) begin
      data_active <= hsel && htrans[1];
      data_write <= hwrite;
      data_error <= !address_legal;
      data_word <= address_word;
    end
  end

  // data phase response
  logic iteration_access;
  logic iteration_wait;
  logic iteration_bad;
  logic error_second;
  logic error_response;
  logic error_first;
  logic wait_first;
  logic data_done;
  logic write_commit;

  assign iteration_access = data_active && data_write && !data_error && data_word == WORD_ITERATIONS;
  assign error_response = data_active && (data_error || (iteration_wait && iteration_bad));
  assign error_first = error_response && !error_second;
  assign wait_first = iteration_access && !iteration_wait;
  assign data_done = !error_first && !wait_first;
  assign write_commit = data_active && data_write && !error_response && data_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      iteration_wait <= 1'b0;
      iteration_bad <= 1'b0;
      error_second <= 1'b0;
    end else begin
      iteration_wait <= iteration_access && !data_done;
      error_second <= error_first;
      if (wait_first) begin
        iteration_bad <= hwdata > 32'(MAX_ITERATIONS);
      end
    end
  end

  // hreadyout follows the synchronized reset so that a transfer captured during
  // its release waits, and hresp stays OKAY until the response is real
  assign hreadyout = rst_n && data_done;
  assign hresp = rst_n && error_response;

  // configuration registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_threshold <= THRESHOLD_DEFAULT;
      reg_iterations <= ITERATIONS_DEFAULT;
      reg_levels <= LEVELS_DEFAULT;
      reg_write <= 1'b0;
    end else begin
      reg_write <= write_commit;
      if (write_commit && data_word == WORD_THRESHOLD) begin
        reg_threshold <= hwdata[15:0];
      end
      if (write_commit && data_word == WORD_ITERATIONS) begin
        reg_iterations <= hwdata[5:0];
      end
      if (write_commit && data_word == WORD_LEVELS) begin
        reg_levels <= hwdata[7:0];
      end
    end
  end

  // read data
  logic [31:0] read_value;

  always_comb begin
    case (data_word)
      WORD_ID:            read_value = ID_VALUE;
      WORD_THRESHOLD:     read_value = {16'd0, reg_threshold};
      WORD_ITERATIONS:    read_value = {26'd0, reg_iterations};
      WORD_LEVELS:        read_value = {24'd0, reg_levels};
      WORD_STATUS:        read_value = {30'd0, cfg_valid, cfg_pending};
      WORD_ENC_DROPS:     read_value = {16'd0, enc_drops};
      WORD_ENC_PADS:      read_value = {16'd0, enc_pads};
      WORD_SYM_MISSES:    read_value = {16'd0, sym_misses};
      WORD_IQ_DROPS:      read_value = {16'd0, iq_drops};
      WORD_SYMBOL_CYCLES: read_value = {12'd0, symbol_cycles};
      default:            read_value = 32'd0;
    endcase
  end

  assign hrdata = (rst_n && data_active && !data_write && !data_error) ? read_value : 32'd0;

endmodule
