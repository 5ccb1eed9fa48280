// Radix-2 butterfly lane for the forward (DIF) and inverse (DIT) transform.
// Both directions share one complex multiply: the forward transform multiplies
// a - b by the conjugate twiddle, the inverse multiplies b by the twiddle and
// adds 16384 a. Operands and their stage flags enter through the read crossbar
// register and leave six cycles later, rounded and saturated to 16 bits per
// component. Each product is formed as two halves over the twiddle's low and
// high byte, which the rotation stage adds back together, and the output sum is
// split at bit 20 over the last two stages.
module butterfly (
  input  logic               clk,
  input  logic               inverse,
  input  logic               project,
  input  logic               scale,
  input  logic [31:0]        operand_a,
  input  logic [31:0]        operand_b,
  input  logic               keep_a,
  input  logic               keep_b,
  input  logic signed [15:0] cosine [2],
  input  logic signed [15:0] sine [2],
  output logic [31:0]        result_a,
  output logic [31:0]        result_b
);

  function automatic logic signed [15:0] saturate(input logic signed [21:0] value);
    if (value > 22'sd32767) begin
      return 16'sh7FFF;
    end else if (value < -22'sd32768) begin
      return 16'sh8000;
    end else begin
      return value[15:0];
    end
  endfunction

  // Projection keeps a reserved tone at four times its value and clears the rest.
  function automatic logic signed [16:0] projected(input logic signed [15:0] value, input logic keep);
    if (!keep) begin
      return 17'sd0;
    end
    return 17'(saturate(22'(value) * 22'sd4));
  endfunction

  // Read crossbar register. Every flag that steers a wide bus has one copy
  // per output group. Each copy is a register of its own marked keep, so
  // that synthesis does not merge them back into one.
  logic signed [15:0] a_re;
  logic signed [15:0] a_im;
  logic signed [15:0] b_re;
  logic signed [15:0] b_im;
  logic [1:0]         keep_a_q;
  logic [1:0]         keep_b_q;
  logic [7:0]         inverse_operand;
  logic [3:0]         project_operand;
  logic               inverse_q [1:3];
  logic               scale_q [1:4];

  for (genvar copy = 0; copy < 8; copy++) begin : g_inverse_flags
    (* keep *) logic inverse_copy;

    always_ff @(posedge clk) begin
      inverse_copy <= inverse;
    end

    assign inverse_operand[copy] = inverse_copy;
  end

  for (genvar copy = 0; copy < 4; copy++) begin : g_project_flags
    (* keep *) logic project_copy;

    always_ff @(posedge clk) begin
      project_copy <= project;
    end

    assign project_operand[copy] = project_copy;
  end

  for (genvar copy = 0; copy < 2; copy++) begin : g_keep_flags
    (* keep *) logic keep_a_copy;
    (* keep *) logic keep_b_copy;

    always_ff @(posedge clk) begin
      keep_a_copy <= keep_a;
      keep_b_copy <= keep_b;
    end

    assign keep_a_q[copy] = keep_a_copy;
    assign keep_b_q[copy] = keep_b_copy;
  end

  always_ff @(posedge clk) begin
    a_re <= operand_a[31:16];
    a_im <= operand_a[15:0];
    b_re <= operand_b[31:16];
    b_im <= operand_b[15:0];
    inverse_q[1] <= inverse;
    scale_q[1] <= scale;
    for (int delay = 2; delay <= 3; delay++) begin
      inverse_q[delay] <= inverse_q[delay - 1];
    end
    for (int delay = 2; delay <= 4; delay++) begin
      scale_q[delay] <= scale_q[delay - 1];
    end
  end

  // Pre-add or projection, factors in one copy per twiddle. The mode select
  // takes one flag copy per byte of each result.
  function automatic logic [16:0] select_bytes(input logic [1:0] choose, input logic [16:0] when_set,
                                               input logic [16:0] when_clear);
    return {choose[1] ? when_set[16:8] : when_clear[16:8], choose[0] ? when_set[7:0] : when_clear[7:0]};
  endfunction

  logic signed [16:0] first_re;
  logic signed [16:0] first_im;
  (* keep *) logic signed [16:0] factor_re_cosine;
  (* keep *) logic signed [16:0] factor_re_sine;
  (* keep *) logic signed [16:0] factor_im_cosine;
  (* keep *) logic signed [16:0] factor_im_sine;
  logic [3:0][16:0] inverse_value;
  logic [3:0][16:0] forward_value;
  logic [3:0][16:0] operand_value;

  // order first_re, first_im, factor_re, factor_im
  always_comb begin
    inverse_value[0] = project_operand[0] ? projected(a_re, keep_a_q[0]) : 17'(a_re);
    inverse_value[1] = project_operand[1] ? projected(a_im, keep_a_q[1]) : 17'(a_im);
    inverse_value[2] = project_operand[2] ? projected(b_re, keep_b_q[0]) : 17'(b_re);
    inverse_value[3] = project_operand[3] ? projected(b_im, keep_b_q[1]) : 17'(b_im);
    forward_value[0] = 17'(a_re) + 17'(b_re);
    forward_value[1] = 17'(a_im) + 17'(b_im);
    forward_value[2] = 17'(a_re) - 17'(b_re);
    forward_value[3] = 17'(a_im) - 17'(b_im);
    for (int value = 0; value < 4; value++) begin
      operand_value[value] = select_bytes(inverse_operand[2*value +: 2], inverse_value[value], forward_value[value]);
    end
  end

  always_ff @(posedge clk) begin
    first_re <= operand_value[0];
    first_im <= operand_value[1];
    factor_re_cosine <= operand_value[2];
    factor_re_sine <= operand_value[2];
    factor_im_cosine <= operand_value[3];
    factor_im_sine <= operand_value[3];
  end

  // Product halves. The twiddle arrives in two copies, one for each factor,
  // and the copy for the imaginary factor carries the negated sine, so both
  // rotated components are plain sums.
  logic signed [24:0] re_cos_high;
  logic signed [25:0] re_cos_low;
  logic signed [24:0] im_sin_high;
  logic signed [25:0] im_sin_low;
  logic signed [24:0] im_cos_high;
  logic signed [25:0] im_cos_low;
  logic signed [24:0] re_sin_high;
  logic signed [25:0] re_sin_low;
  logic signed [16:0] first2_re;
  logic signed [16:0] first2_im;

  always_ff @(posedge clk) begin
    re_cos_high <= factor_re_cosine * $signed(cosine[0][15:8]);
    re_cos_low <= factor_re_cosine * $signed({1'b0, cosine[0][7:0]});
    re_sin_high <= factor_re_sine * $signed(sine[0][15:8]);
    re_sin_low <= factor_re_sine * $signed({1'b0, sine[0][7:0]});
    im_cos_high <= factor_im_cosine * $signed(cosine[1][15:8]);
    im_cos_low <= factor_im_cosine * $signed({1'b0, cosine[1][7:0]});
    im_sin_high <= factor_im_sine * $signed(sine[1][15:8]);
    im_sin_low <= factor_im_sine * $signed({1'b0, sine[1][7:0]});
    first2_re <= first_re;
    first2_im <= first_im;
  end

  // Rotated factor in two fields, bits 15:0 with their carry and bits 32:16
  // without it, so that no carry runs further than 18 bits here.
  logic [17:0]      rotated_low_re;
  logic [17:0]      rotated_low_im;
  logic [16:0]      rotated_high_re;
  logic [16:0]      rotated_high_im;
  logic signed [16:0] first3_re;
  logic signed [16:0] first3_im;

  always_ff @(posedge clk) begin
    rotated_low_re <= 18'({re_cos_high[7:0], 8'd0}) + 18'(re_cos_low[15:0])
                    + 18'({im_sin_high[7:0], 8'd0}) + 18'(im_sin_low[15:0]);
    rotated_low_im <= 18'({re_sin_high[7:0], 8'd0}) + 18'(re_sin_low[15:0])
                    + 18'({im_cos_high[7:0], 8'd0}) + 18'(im_cos_low[15:0]);
    rotated_high_re <= 17'(re_cos_high >>> 8) + 17'(re_cos_low >>> 16)
                     + 17'(im_sin_high >>> 8) + 17'(im_sin_low >>> 16);
    rotated_high_im <= 17'(re_sin_high >>> 8) + 17'(re_sin_low >>> 16)
                     + 17'(im_cos_high >>> 8) + 17'(im_cos_low >>> 16);
    first3_re <= first2_re;
    first3_im <= first2_im;
  end

  // Output sums over 33 bits, which hold 16384 first + rotated + bias for any
  // operands. The forward transform takes first for A and rotated for B, the
  // inverse adds rotated to A and subtracts it from B as ~rotated + 1.
  logic [32:0]      rotated_re;
  logic [32:0]      rotated_im;
  logic [3:0]       inverse_low;
  logic [3:0]       inverse_high;
  logic [3:0]       scale_sum;
  logic [3:0][32:0] base_term;
  logic [3:0][32:0] rotated_term;
  logic [3:0][14:0] constant_term;

  assign rotated_re = {rotated_high_re + 17'(rotated_low_re[17:16]), rotated_low_re[15:0]};
  assign rotated_im = {rotated_high_im + 17'(rotated_low_im[17:16]), rotated_low_im[15:0]};

  for (genvar copy = 0; copy < 4; copy++) begin : g_sum_flags
    (* keep *) logic inverse_low_copy;
    (* keep *) logic inverse_high_copy;
    (* keep *) logic scale_copy;

    always_ff @(posedge clk) begin
      inverse_low_copy <= inverse_q[3];
      inverse_high_copy <= inverse_q[3];
      scale_copy <= scale_q[3];
    end

    assign inverse_low[copy] = inverse_low_copy;
    assign inverse_high[copy] = inverse_high_copy;
    assign scale_sum[copy] = scale_copy;
  end

  // output order a_re, a_im, b_re, b_im, each with its own flag copies
  always_comb begin
    base_term[0] = 33'(first3_re) << 14;
    base_term[1] = 33'(first3_im) << 14;
    base_term[2] = 33'(first3_re) << 14;
    base_term[3] = 33'(first3_im) << 14;
    rotated_term[0] = rotated_re;
    rotated_term[1] = rotated_im;
    rotated_term[2] = rotated_re;
    rotated_term[3] = rotated_im;
    for (int output_index = 0; output_index < 4; output_index++) begin
      if (output_index < 2) begin
        rotated_term[output_index][19:0] &= {20{inverse_low[output_index]}};
        rotated_term[output_index][32:20] &= {13{inverse_high[output_index]}};
      end else begin
        base_term[output_index][19:0] &= {20{inverse_low[output_index]}};
        base_term[output_index][32:20] &= {13{inverse_high[output_index]}};
        rotated_term[output_index][19:0] ^= {20{inverse_low[output_index]}};
        rotated_term[output_index][32:20] ^= {13{inverse_high[output_index]}};
      end
      constant_term[output_index] = scale_sum[output_index] ? 15'd16384 : 15'd8192;
      constant_term[output_index][0] = output_index >= 2 && inverse_low[output_index];
    end
  end

  // lower 20 bits with their two carry bits, upper 13 bits as two terms
  logic [3:0][21:0] sum_low;
  logic [3:0][12:0] base_high;
  logic [3:0][12:0] rotated_high;

  always_ff @(posedge clk) begin
    for (int output_index = 0; output_index < 4; output_index++) begin
      sum_low[output_index] <= 22'(base_term[output_index][19:0]) + 22'(rotated_term[output_index][19:0])
                             + 22'(constant_term[output_index]);
      base_high[output_index] <= base_term[output_index][32:20];
      rotated_high[output_index] <= rotated_term[output_index][32:20];
    end
  end

  // upper bits, shift and saturation
  logic [3:0]       scale_result;
  logic [3:0][32:0] sum;
  logic [3:0][15:0] saturated;

  for (genvar copy = 0; copy < 4; copy++) begin : g_result_flags
    (* keep *) logic scale_copy;

    always_ff @(posedge clk) begin
      scale_copy <= scale_q[4];
    end

    assign scale_result[copy] = scale_copy;
  end

  always_comb begin
    for (int output_index = 0; output_index < 4; output_index++) begin
      sum[output_index][19:0] = sum_low[output_index][19:0];
      sum[output_index][32:20] = base_high[output_index] + rotated_high[output_index]
                               + 13'(sum_low[output_index][21:20]);
      if (scale_result[output_index]) begin
        saturated[output_index] = saturate(22'($signed(sum[output_index][32:15])));
      end else begin
        saturated[output_index] = saturate(22'($signed(sum[output_index][32:14])));
      end
    end
  end

  always_ff @(posedge clk) begin
    result_a <= {saturated[0], saturated[1]};
    result_b <= {saturated[2], saturated[3]};
  end

endmodule
