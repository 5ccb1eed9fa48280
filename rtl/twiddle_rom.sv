// Twiddle pair C(t), S(t) for t = 0 to 511, four cycles after the index
module twiddle_rom (
  input  logic               clk,
  input  logic [8:0]         index,
  input  logic               conjugate,
  output logic signed [15:0] cosine [2],
  output logic signed [15:0] sine [2]
);

  import pechora_tables::twiddle_cos;

  logic [8:0]  index_q;
  logic        conjugate_q;
  logic        cosine_folded_negative;
  logic        sine_folded_negative;
  logic [14:0] cosine_magnitude;
  logic [14:0] sine_magnitude;
  logic [1:0]  cosine_negative;
  logic [1:0]  sine_negative;

  // Each table index has eight copies, one per two magnitude bits, because
  // a single index register would load the whole table. The copies are
  // registers of their own marked keep, so that synthesis does not merge them.
  logic [7:0][8:0] cosine_index;
  logic [7:0][8:0] sine_index;

  always_ff @(posedge clk) begin
    index_q <= index;
    conjugate_q <= conjugate;
  end

  // fold into the first quadrant
  for (genvar part = 0; part < 8; part++) begin : g_fold
    (* keep *) logic [8:0] cosine_copy;
    (* keep *) logic [8:0] sine_copy;

    always_ff @(posedge clk) begin
      if (index_q <= 9'd256) begin
        cosine_copy <= index_q;
        sine_copy <= 9'd256 - index_q;
      end else begin
        cosine_copy <= 9'd0 - index_q;
        sine_copy <= index_q - 9'd256;
      end
    end

    assign cosine_index[part] = cosine_copy;
    assign sine_index[part] = sine_copy;
  end

  always_ff @(posedge clk) begin
    cosine_folded_negative <= index_q > 9'd256;
    sine_folded_negative <= conjugate_q;
  end

  // table lookup
  always_ff @(posedge clk) begin
    for (int part = 0; part < 7; part++) begin
      cosine_magnitude[2*part +: 2] <= twiddle_cos(cosine_index[part])[2*part +: 2];
      sine_magnitude[2*part +: 2] <= twiddle_cos(sine_index[part])[2*part +: 2];
    end
    cosine_magnitude[14] <= twiddle_cos(cosine_index[7])[14];
    sine_magnitude[14] <= twiddle_cos(sine_index[7])[14];
  end

  // sign flags, one register per twiddle copy
  for (genvar copy = 0; copy < 2; copy++) begin : g_sign
    (* keep *) logic cosine_sign;
    (* keep *) logic sine_sign;

    always_ff @(posedge clk) begin
      cosine_sign <= cosine_folded_negative;
      sine_sign <= sine_folded_negative;
    end

    assign cosine_negative[copy] = cosine_sign;
    assign sine_negative[copy] = sine_sign;
  end

  // Signs. Copy 0 feeds the products of the real factor and copy 1 those of
  // the imaginary factor. Copy 1 of the sine is negated, so the butterfly only
  // adds its products.
  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    (* keep *) logic [15:0] cosine_value;
    (* keep *) logic [15:0] sine_value;

    always_ff @(posedge clk) begin
      cosine_value <= cosine_negative[copy] ? -{1'b0, cosine_magnitude} : {1'b0, cosine_magnitude};
      if (copy == 0) begin
        sine_value <= sine_negative[copy] ? -{1'b0, sine_magnitude} : {1'b0, sine_magnitude};
      end else begin
        sine_value <= sine_negative[copy] ? {1'b0, sine_magnitude} : -{1'b0, sine_magnitude};
      end
    end

    assign cosine[copy] = $signed(cosine_value);
    assign sine[copy] = $signed(sine_value);
  end

endmodule
