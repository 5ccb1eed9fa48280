// Clip lanes of the clip and final passes, one lane per butterfly.
// Each lane forms e = sat16(x - r), compares |e|^2 with T^2 and, for a sample
// above the threshold, scales e by 1 - T/|e| from the reciprocal square root
// table. The difference and the residue leave six cycles after the operands.
// While no pass sample is in the table stage, lane 0 squares the threshold for
// the next comparison.
module peak_unit #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   pass_active,
  input  logic                   zero_partner,
  input  logic [15:0]            threshold,
  input  logic [LANES-1:0][31:0] sample_x,
  input  logic [LANES-1:0][31:0] sample_r,
  output logic [LANES-1:0][31:0] difference,
  output logic [LANES-1:0][31:0] residue
);

  import pechora_tables::rsqrt;

  function automatic logic signed [15:0] saturate(input logic signed [16:0] value);
    if (value > 17'sd32767) begin
      return 16'sh7FFF;
    end else if (value < -17'sd32768) begin
      return 16'sh8000;
    end else begin
      return value[15:0];
    end
  endfunction

  logic [31:0]            threshold_squared;
  logic [LANES-1:0][31:0] gain_product;
  logic                   square_in_table;
  logic                   square_in_product;
  logic                   pass_difference;
  logic                   pass_magnitude;

  // pass flag alongside the samples
  always_ff @(posedge clk) begin
    pass_difference <= pass_active;
    pass_magnitude <= pass_difference;
  end

  // threshold square, from lane 0 while no pass runs
  always_ff @(posedge clk) begin
    square_in_table <= !pass_magnitude;
    square_in_product <= square_in_table;
    if (square_in_product) begin
      threshold_squared <= gain_product[0];
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane

    // The difference is formed in the read crossbar cycle itself, because the
    // lane needs six register stages between the read data register and the
    // bank write and there are no more in the nine-cycle latency.
    logic signed [15:0] x_re;
    logic signed [15:0] x_im;
    logic signed [15:0] r_re;
    logic signed [15:0] r_im;
    logic signed [15:0] e1_re;
    logic signed [15:0] e1_im;

    assign x_re = sample_x[lane][31:16];
    assign x_im = sample_x[lane][15:0];
    assign r_re = zero_partner ? 16'sd0 : sample_r[lane][31:16];
    assign r_im = zero_partner ? 16'sd0 : sample_r[lane][15:0];

    always_ff @(posedge clk) begin
      e1_re <= saturate(17'(x_re) - 17'(r_re));
      e1_im <= saturate(17'(x_im) - 17'(r_im));
    end

    // squared magnitude
    logic        [31:0] magnitude;
    logic signed [15:0] e2_re;
    logic signed [15:0] e2_im;

    always_ff @(posedge clk) begin
      magnitude <= 32'(e1_re * e1_re) + 32'(e1_im * e1_im);
      e2_re <= e1_re;
      e2_im <= e1_im;
    end

    // threshold compare and table index
    logic [3:0]  pair;
    logic [35:0] aligned;
    logic [5:0]  table_index;
    logic [15:0] table_value;
    logic [3:0]  pair3;
    logic        clipped3;
    logic signed [15:0] e3_re;
    logic signed [15:0] e3_im;

    always_comb begin
      pair = 4'd0;
      for (int j = 1; j < 16; j++) begin
        if (magnitude[2*j +: 2] != 2'b00) begin
          pair = 4'(j);
        end
      end
    end

    // idx is the 6-bit window of m starting at bit 2q - 4, zero-filled below bit 0
    assign aligned = {magnitude, 4'b0000};
    assign table_index = aligned[2*pair +: 6];

    always_ff @(posedge clk) begin
      table_value <= pass_magnitude ? rsqrt(table_index) : threshold;
      pair3 <= pair;
      clipped3 <= magnitude > threshold_squared;
      e3_re <= e2_re;
      e3_im <= e2_im;
    end

    // gain product
    logic [3:0]  pair4;
    logic        clipped4;
    logic signed [15:0] e4_re;
    logic signed [15:0] e4_im;

    always_ff @(posedge clk) begin
      gain_product[lane] <= 32'(threshold) * 32'(table_value);
      pair4 <= pair3;
      clipped4 <= clipped3;
      e4_re <= e3_re;
      e4_im <= e3_im;
    end

    // residue scale
    logic [31:0] gain;
    logic [16:0] scale;
    logic signed [15:0] e5_re;
    logic signed [15:0] e5_im;

    assign gain = gain_product[lane] >> (5'(pair4) + 5'd1);

    always_ff @(posedge clk) begin
      if (!clipped4 || gain >= 32'd32768) begin
        scale <= 17'd0;
      end else begin
        scale <= 17'd32768 - 17'(gain);
      end
      e5_re <= e4_re;
      e5_im <= e4_im;
    end

    // scaled residue
    logic signed [33:0] product_re;
    logic signed [33:0] product_im;
    logic signed [15:0] scaled_re;
    logic signed [15:0] scaled_im;
    logic signed [15:0] e6_re;
    logic signed [15:0] e6_im;

    // |e s| stays below 2^30, so the shifted sum always fits 16 bits
    assign product_re = e5_re * $signed(scale) + 34'sd16384;
    assign product_im = e5_im * $signed(scale) + 34'sd16384;

    always_ff @(posedge clk) begin
      scaled_re <= 16'(product_re >>> 15);
      scaled_im <= 16'(product_im >>> 15);
      e6_re <= e5_re;
      e6_im <= e5_im;
    end

    assign difference[lane] = {e6_re, e6_im};
    assign residue[lane] = {scaled_re, scaled_im};

  end

endmodule
