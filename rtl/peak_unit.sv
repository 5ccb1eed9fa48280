// Clip lanes of the clip and final passes, one lane per butterfly.
// Each lane forms e = sat16(x - r), compares |e|^2 with T^2 and, for a sample
// above the threshold, scales e by 1 - T/|e| from the reciprocal square root
// table. Every multiply is cut into byte or half products with a register
// behind them, so the difference and the residue leave twelve cycles after the
// operands with two lanes and eleven with one, where the second sample of a
// word comes a cycle later. While no pass sample is in the table stage, lane 0
// multiplies the threshold by itself and we keep the result as T^2.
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

  // Stage n holds the sample n cycles after the operands. The table value
  // of a sample in TABLE_STAGE loads at the end of that cycle, and its gain
  // product is in GAIN_STAGE.
  localparam int TABLE_STAGE = (LANES == 1) ? 5 : 6;
  localparam int GAIN_STAGE = TABLE_STAGE + 3;

  // pass flag per stage
  logic                   pass_stage [1:GAIN_STAGE - 1];
  logic [31:0]            threshold_squared;
  logic [LANES-1:0][31:0] gain_product;

  always_ff @(posedge clk) begin
    pass_stage[1] <= pass_active;
    for (int stage = 2; stage < GAIN_STAGE; stage++) begin
      pass_stage[stage] <= pass_stage[stage - 1];
    end
  end

  // T^2 from lane 0, kept while a pass runs, one load enable per half
  for (genvar half = 0; half < 2; half++) begin : g_square
    (* keep *) logic hold;

    always_ff @(posedge clk) begin
      hold <= pass_stage[GAIN_STAGE - 1];
    end

    always_ff @(posedge clk) begin
      if (!hold) begin
        threshold_squared[16*half +: 16] <= gain_product[0][16*half +: 16];
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane

    // operand register behind the read crossbar, r cleared per component
    logic signed [15:0] x_re;
    logic signed [15:0] x_im;
    logic signed [15:0] r_re;
    logic signed [15:0] r_im;
    (* keep *) logic    zero_re;
    (* keep *) logic    zero_im;

    always_ff @(posedge clk) begin
      x_re <= sample_x[lane][31:16];
      x_im <= sample_x[lane][15:0];
      r_re <= sample_r[lane][31:16];
      r_im <= sample_r[lane][15:0];
      zero_re <= zero_partner;
      zero_im <= zero_partner;
    end

    // difference
    logic signed [15:0] e2_re;
    logic signed [15:0] e2_im;

    always_ff @(posedge clk) begin
      e2_re <= saturate(17'(x_re) - (zero_re ? 17'sd0 : 17'(r_re)));
      e2_im <= saturate(17'(x_im) - (zero_im ? 17'sd0 : 17'(r_im)));
    end

    // square byte products, e = 256 eh + el with el unsigned
    logic        [15:0] low_re;
    logic        [15:0] low_im;
    logic signed [15:0] cross_re;
    logic signed [15:0] cross_im;
    logic        [14:0] high_re;
    logic        [14:0] high_im;
    logic signed [15:0] e3_re;
    logic signed [15:0] e3_im;

    always_ff @(posedge clk) begin
      low_re <= e2_re[7:0] * e2_re[7:0];
      low_im <= e2_im[7:0] * e2_im[7:0];
      cross_re <= 16'($signed(e2_re[15:8]) * $signed({1'b0, e2_re[7:0]}));
      cross_im <= 16'($signed(e2_im[15:8]) * $signed({1'b0, e2_im[7:0]}));
      high_re <= 15'($signed(e2_re[15:8]) * $signed(e2_re[15:8]));
      high_im <= 15'($signed(e2_im[15:8]) * $signed(e2_im[15:8]));
      e3_re <= e2_re;
      e3_im <= e2_im;
    end

    // Squared magnitude in two halves, m = 65536 upper + lower. The cross
    // terms 512 eh el are split at bit 16, so neither sum carries further than
    // 18 bits.
    logic        [17:0] lower_sum;
    logic signed [16:0] upper_sum;
    logic signed [15:0] e4_re;
    logic signed [15:0] e4_im;

    always_ff @(posedge clk) begin
      lower_sum <= 18'(low_re) + 18'(low_im) + 18'({cross_re[6:0], 9'd0}) + 18'({cross_im[6:0], 9'd0});
      upper_sum <= 17'(high_re) + 17'(high_im) + 17'(cross_re >>> 7) + 17'(cross_im >>> 7);
      e4_re <= e3_re;
      e4_im <= e3_im;
    end

    // magnitude and lower threshold compare
    logic [31:0] magnitude;
    logic        lower_above;
    logic signed [15:0] e5_re;
    logic signed [15:0] e5_im;

    always_ff @(posedge clk) begin
      magnitude[31:16] <= 16'(upper_sum + 17'(lower_sum[17:16]));
      magnitude[15:0] <= lower_sum[15:0];
      lower_above <= lower_sum[15:0] > threshold_squared[15:0];
      e5_re <= e4_re;
      e5_im <= e4_im;
    end

    // leading pair, table index and upper compare
    logic [3:0]  pair;
    logic [35:0] aligned;
    logic [5:0]  table_index;
    logic        clipped;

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
    assign clipped = magnitude[31:16] > threshold_squared[31:16]
                  || (magnitude[31:16] == threshold_squared[31:16] && lower_above);

    // table
    logic [15:0] table_value;
    logic [3:0]  pair7;
    logic        clipped7;
    logic signed [15:0] e7_re;
    logic signed [15:0] e7_im;

    // Lane 0 puts T in place of the table value while no pass sample is
    // here, which makes its gain product T^2 three cycles later.
    if (LANES == 1) begin : g_table_merged
      // A single lane has one stage less, so the table shares the cycle of the
      // leading pair.
      always_ff @(posedge clk) begin
        if (!pass_stage[TABLE_STAGE]) begin
          table_value <= threshold;
        end else begin
          table_value <= rsqrt(table_index);
        end
        pair7 <= pair;
        clipped7 <= clipped;
        e7_re <= e5_re;
        e7_im <= e5_im;
      end
    end else begin : g_table_staged
      logic [3:0]  pair6;
      logic [5:0]  table_index6;
      logic        clipped6;
      logic signed [15:0] e6_re;
      logic signed [15:0] e6_im;

      always_ff @(posedge clk) begin
        pair6 <= pair;
        table_index6 <= table_index;
        clipped6 <= clipped;
        e6_re <= e5_re;
        e6_im <= e5_im;
      end

      always_ff @(posedge clk) begin
        if (lane == 0 && !pass_stage[TABLE_STAGE]) begin
          table_value <= threshold;
        end else begin
          table_value <= rsqrt(table_index6);
        end
        pair7 <= pair6;
        clipped7 <= clipped6;
        e7_re <= e6_re;
        e7_im <= e6_im;
      end
    end

    // gain half products, T times each table byte
    (* keep *) logic [15:0] lane_threshold;
    logic [23:0] gain_high;
    logic [23:0] gain_low;
    logic [3:0]  pair8;
    logic        clipped8;
    logic signed [15:0] e8_re;
    logic signed [15:0] e8_im;

    // We keep a copy of T per lane, because the products of both lanes would
    // load the threshold register far beyond the fanout limit.
    always_ff @(posedge clk) begin
      lane_threshold <= threshold;
    end

    always_ff @(posedge clk) begin
      gain_high <= lane_threshold * table_value[15:8];
      gain_low <= lane_threshold * table_value[7:0];
      pair8 <= pair7;
      clipped8 <= clipped7;
      e8_re <= e7_re;
      e8_im <= e7_im;
    end

    // gain product
    (* keep *) logic [3:0] window_low_pair;
    (* keep *) logic [3:0] window_middle_pair;
    (* keep *) logic [3:0] window_high_pair;
    (* keep *) logic [3:0] limit_pair;
    logic        clipped9;
    logic signed [15:0] e9_re;
    logic signed [15:0] e9_im;

    always_ff @(posedge clk) begin
      gain_product[lane] <= {gain_high, 8'd0} + 32'(gain_low);
      window_low_pair <= pair8;
      window_middle_pair <= pair8;
      window_high_pair <= pair8;
      limit_pair <= pair8;
      clipped9 <= clipped8;
      e9_re <= e8_re;
      e9_im <= e8_im;
    end

    // Residue scale s = 32768 - g with g = (T RS) >> (q + 1), or 0 when g
    // reaches 32768. We take the 15-bit window of g in three parts and test the
    // bits above it separately, so each shifter has its own copy of q.
    logic [14:0] gain;
    logic [31:0] above;
    logic        gain_limit;
    (* keep *) logic [16:0] scale_re;
    (* keep *) logic [16:0] scale_im;
    logic signed [15:0] e10_re;
    logic signed [15:0] e10_im;

    assign gain[4:0] = gain_product[lane][5'(window_low_pair) + 5'd1 +: 5];
    assign gain[9:5] = gain_product[lane][5'(window_middle_pair) + 5'd6 +: 5];
    assign gain[14:10] = gain_product[lane][5'(window_high_pair) + 5'd11 +: 5];

    // above[k] is set when any product bit from k up is set
    always_comb begin
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        above[bit_index] = |(gain_product[lane] >> bit_index);
      end
    end

    assign gain_limit = above[5'(limit_pair) + 5'd16];

    always_ff @(posedge clk) begin
      if (!clipped9 || gain_limit) begin
        scale_re <= 17'd0;
        scale_im <= 17'd0;
      end else begin
        scale_re <= 17'd32768 - 17'(gain);
        scale_im <= 17'd32768 - 17'(gain);
      end
      e10_re <= e9_re;
      e10_im <= e9_im;
    end

    // scaled residue half products
    logic signed [25:0] scaled_high_re;
    logic signed [25:0] scaled_high_im;
    logic signed [24:0] scaled_low_re;
    logic signed [24:0] scaled_low_im;
    logic signed [15:0] e11_re;
    logic signed [15:0] e11_im;

    always_ff @(posedge clk) begin
      scaled_high_re <= e10_re * $signed({1'b0, scale_re[16:8]});
      scaled_high_im <= e10_im * $signed({1'b0, scale_im[16:8]});
      scaled_low_re <= e10_re * $signed({1'b0, scale_re[7:0]});
      scaled_low_im <= e10_im * $signed({1'b0, scale_im[7:0]});
      e11_re <= e10_re;
      e11_im <= e10_im;
    end

    // rounded residue
    logic signed [33:0] product_re;
    logic signed [33:0] product_im;
    logic signed [15:0] scaled_re;
    logic signed [15:0] scaled_im;
    logic signed [15:0] e12_re;
    logic signed [15:0] e12_im;

    // |e s| stays below 2^30, so the shifted sum always fits 16 bits
    assign product_re = (34'(scaled_high_re) <<< 8) + 34'(scaled_low_re) + 34'sd16384;
    assign product_im = (34'(scaled_high_im) <<< 8) + 34'(scaled_low_im) + 34'sd16384;

    always_ff @(posedge clk) begin
      scaled_re <= 16'(product_re >>> 15);
      scaled_im <= 16'(product_im >>> 15);
      e12_re <= e11_re;
      e12_im <= e11_im;
    end

    assign difference[lane] = {e12_re, e12_im};
    assign residue[lane] = {scaled_re, scaled_im};

  end

endmodule
