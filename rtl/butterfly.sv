// Radix-2 butterfly lane for the forward (DIF) and inverse (DIT) transform.
// Both directions share one complex multiply: the forward transform multiplies
// a - b by the conjugate twiddle, the inverse multiplies b by the twiddle and
// adds 16384 a. Operands and their stage flags enter through the read crossbar
// register and leave six cycles later, rounded and saturated to 16 bits per
// component. Each product is formed as two halves over the twiddle's low and
// high byte, which the rotation stage adds back together.
module butterfly (
  input  logic               clk,
  input  logic               inverse,
  input  logic               project,
  input  logic               scale,
  input  logic [31:0]        operand_a,
  input  logic [31:0]        operand_b,
  input  logic               keep_a,
  input  logic               keep_b,
  input  logic signed [15:0] cosine,
  input  logic signed [15:0] sine,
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

  // read crossbar register
  logic signed [15:0] a_re;
  logic signed [15:0] a_im;
  logic signed [15:0] b_re;
  logic signed [15:0] b_im;
  logic               keep_a_q;
  logic               keep_b_q;
  logic               inverse_q [1:4];
  logic               project_q;
  logic               scale_q [1:4];

  always_ff @(posedge clk) begin
    a_re <= operand_a[31:16];
    a_im <= operand_a[15:0];
    b_re <= operand_b[31:16];
    b_im <= operand_b[15:0];
    keep_a_q <= keep_a;
    keep_b_q <= keep_b;
    inverse_q[1] <= inverse;
    project_q <= project;
    scale_q[1] <= scale;
    for (int delay = 2; delay <= 4; delay++) begin
      inverse_q[delay] <= inverse_q[delay - 1];
      scale_q[delay] <= scale_q[delay - 1];
    end
  end

  // pre-add or projection
  logic signed [16:0] first_re;
  logic signed [16:0] first_im;
  logic signed [16:0] factor_re;
  logic signed [16:0] factor_im;

  always_ff @(posedge clk) begin
    if (inverse_q[1]) begin
      first_re <= project_q ? projected(a_re, keep_a_q) : 17'(a_re);
      first_im <= project_q ? projected(a_im, keep_a_q) : 17'(a_im);
      factor_re <= project_q ? projected(b_re, keep_b_q) : 17'(b_re);
      factor_im <= project_q ? projected(b_im, keep_b_q) : 17'(b_im);
    end else begin
      first_re <= 17'(a_re) + 17'(b_re);
      first_im <= 17'(a_im) + 17'(b_im);
      factor_re <= 17'(a_re) - 17'(b_re);
      factor_im <= 17'(a_im) - 17'(b_im);
    end
  end

  // product halves
  logic signed [7:0]  cosine_high;
  logic signed [8:0]  cosine_low;
  logic signed [7:0]  sine_high;
  logic signed [8:0]  sine_low;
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

  assign cosine_high = cosine[15:8];
  assign cosine_low = $signed({1'b0, cosine[7:0]});
  assign sine_high = sine[15:8];
  assign sine_low = $signed({1'b0, sine[7:0]});

  always_ff @(posedge clk) begin
    re_cos_high <= factor_re * cosine_high;
    re_cos_low <= factor_re * cosine_low;
    im_sin_high <= factor_im * sine_high;
    im_sin_low <= factor_im * sine_low;
    im_cos_high <= factor_im * cosine_high;
    im_cos_low <= factor_im * cosine_low;
    re_sin_high <= factor_re * sine_high;
    re_sin_low <= factor_re * sine_low;
    first2_re <= first_re;
    first2_im <= first_im;
  end

  // rotated factor
  logic signed [33:0] rotated_re;
  logic signed [33:0] rotated_im;
  logic signed [16:0] first3_re;
  logic signed [16:0] first3_im;

  always_ff @(posedge clk) begin
    rotated_re <= (34'(re_cos_high) <<< 8) + 34'(re_cos_low) - (34'(im_sin_high) <<< 8) - 34'(im_sin_low);
    rotated_im <= (34'(re_sin_high) <<< 8) + 34'(re_sin_low) + (34'(im_cos_high) <<< 8) + 34'(im_cos_low);
    first3_re <= first2_re;
    first3_im <= first2_im;
  end

  // output sums, rounded and shifted
  logic signed [34:0] base_re;
  logic signed [34:0] base_im;
  logic signed [34:0] bias;
  logic signed [34:0] sum_a_re;
  logic signed [34:0] sum_a_im;
  logic signed [34:0] sum_b_re;
  logic signed [34:0] sum_b_im;
  logic signed [20:0] shifted_a_re;
  logic signed [20:0] shifted_a_im;
  logic signed [20:0] shifted_b_re;
  logic signed [20:0] shifted_b_im;

  always_comb begin
    base_re = 35'(first3_re) <<< 14;
    base_im = 35'(first3_im) <<< 14;
    bias = scale_q[4] ? 35'sd16384 : 35'sd8192;
    if (inverse_q[4]) begin
      sum_a_re = base_re + 35'(rotated_re) + bias;
      sum_a_im = base_im + 35'(rotated_im) + bias;
      sum_b_re = base_re - 35'(rotated_re) + bias;
      sum_b_im = base_im - 35'(rotated_im) + bias;
    end else begin
      sum_a_re = base_re + bias;
      sum_a_im = base_im + bias;
      sum_b_re = 35'(rotated_re) + bias;
      sum_b_im = 35'(rotated_im) + bias;
    end
  end

  always_ff @(posedge clk) begin
    shifted_a_re <= scale_q[4] ? 21'(sum_a_re >>> 15) : 21'(sum_a_re >>> 14);
    shifted_a_im <= scale_q[4] ? 21'(sum_a_im >>> 15) : 21'(sum_a_im >>> 14);
    shifted_b_re <= scale_q[4] ? 21'(sum_b_re >>> 15) : 21'(sum_b_re >>> 14);
    shifted_b_im <= scale_q[4] ? 21'(sum_b_im >>> 15) : 21'(sum_b_im >>> 14);
  end

  // saturation
  always_ff @(posedge clk) begin
    result_a <= {saturate(22'(shifted_a_re)), saturate(22'(shifted_a_im))};
    result_b <= {saturate(22'(shifted_b_re)), saturate(22'(shifted_b_im))};
  end

endmodule
