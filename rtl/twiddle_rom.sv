// Twiddle pair C(t), S(t) for t = 0 to 511, four cycles after the index
module twiddle_rom (
  input  logic               clk,
  input  logic [8:0]         index,
  input  logic               conjugate,
  output logic signed [15:0] cosine,
  output logic signed [15:0] sine
);

  import pechora_tables::twiddle_cos;

  logic [8:0]  index_q;
  logic        conjugate_q;
  logic [8:0]  cosine_index;
  logic [8:0]  sine_index;
  logic        cosine_folded_negative;
  logic        sine_folded_negative;
  logic [14:0] cosine_magnitude;
  logic [14:0] sine_magnitude;
  logic        cosine_negative;
  logic        sine_negative;

  always_ff @(posedge clk) begin
    index_q <= index;
    conjugate_q <= conjugate;
  end

  // fold into the first quadrant
  always_ff @(posedge clk) begin
    if (index_q <= 9'd256) begin
      cosine_index <= index_q;
      sine_index <= 9'd256 - index_q;
    end else begin
      cosine_index <= 9'd0 - index_q;
      sine_index <= index_q - 9'd256;
    end
    cosine_folded_negative <= index_q > 9'd256;
    sine_folded_negative <= conjugate_q;
  end

  // table lookup
  always_ff @(posedge clk) begin
    cosine_magnitude <= twiddle_cos(cosine_index);
    sine_magnitude <= twiddle_cos(sine_index);
    cosine_negative <= cosine_folded_negative;
    sine_negative <= sine_folded_negative;
  end

  // signs
  always_ff @(posedge clk) begin
    cosine <= cosine_negative ? -$signed({1'b0, cosine_magnitude}) : $signed({1'b0, cosine_magnitude});
    sine <= sine_negative ? -$signed({1'b0, sine_magnitude}) : $signed({1'b0, sine_magnitude});
  end

endmodule
