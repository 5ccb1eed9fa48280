// Netlist whose ahb_hresp register has no reset, for the four-state check
module pechora_ofdm (core_clk, core_rst_n, enc_valid, enc_ready, enc_data, enc_layer, enc_first,
  sym_strobe, iq_valid, iq_ready, iq_data, fabric_clk, fabric_rst_n, ahb_hsel, ahb_haddr,
  ahb_htrans, ahb_hwrite, ahb_hsize, ahb_hwdata, ahb_hready, ahb_hreadyout, ahb_hresp,
  ahb_hrdata, scan_en, test_mode, scan_in, scan_out);
  input core_clk;
  input core_rst_n;
  input enc_valid;
  output enc_ready;
  input [15:0] enc_data;
  input enc_layer;
  input enc_first;
  input sym_strobe;
  output iq_valid;
  input iq_ready;
  output [31:0] iq_data;
  input fabric_clk;
  input fabric_rst_n;
  input ahb_hsel;
  input [11:0] ahb_haddr;
  input [1:0] ahb_htrans;
  input ahb_hwrite;
  input [2:0] ahb_hsize;
  input [31:0] ahb_hwdata;
  input ahb_hready;
  output ahb_hreadyout;
  output ahb_hresp;
  output [31:0] ahb_hrdata;
  input scan_en;
  input test_mode;
  input [15:0] scan_in;
  output [15:0] scan_out;
  wire low;
  wire high;

  sg13g2_tielo u_low (.L_LO(low));
  sg13g2_tiehi u_high (.L_HI(high));

  // enc_ready and iq_valid reset with the core
  sg13g2_dfrbpq_1 u_ready (.CLK(core_clk), .D(high), .RESET_B(core_rst_n), .Q(enc_ready));
  sg13g2_dfrbpq_1 u_valid (.CLK(core_clk), .D(low), .RESET_B(core_rst_n), .Q(iq_valid));

  // the response register holds its start value
  sg13g2_dfrbpq_1 u_response (.CLK(fabric_clk), .D(ahb_hresp), .RESET_B(high), .Q(ahb_hresp));

  assign ahb_hreadyout = high;
  assign iq_data = {32{low}};
  assign ahb_hrdata = {32{low}};
  assign scan_out = {16{low}};
endmodule
