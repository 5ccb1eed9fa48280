// Chain netlist with a cut chain (7), a chain held in capture (11) and a chain
// whose output gate is not enabled by scan_en (13), for the scan shift check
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
  wire shift;
  wire clock_a;
  wire clock_b;
  wire gated;
  wire fabric_leaf;
  wire [2:0] link;
  wire held;
  wire c7_q;

  // ties, scan enable and clock tree
  sg13g2_tielo u_low (.L_LO(low));
  sg13g2_buf_2 u_shift (.A(scan_en), .X(shift));
  sg13g2_buf_4 u_clock_root (.A(core_clk), .X(clock_a));
  sg13g2_buf_2 u_clock_leaf (.A(clock_a), .X(clock_b));
  sg13g2_slgcp_1 u_gate (.CLK(clock_a), .GATE(low), .SCE(shift), .GCLK(gated));
  sg13g2_buf_1 u_fabric_leaf (.A(fabric_clk), .X(fabric_leaf));

  // chain 0 spans two depths of the clock tree
  sg13g2_sdfrbpq_1 u_c0_0 (.CLK(clock_a), .D(enc_data[0]), .RESET_B(core_rst_n), .SCD(scan_in[0]), .SCE(shift), .Q(link[0]));
  sg13g2_sdfrbpq_1 u_c0_1 (.CLK(clock_b), .D(low), .RESET_B(core_rst_n), .SCD(link[0]), .SCE(shift), .Q(link[1]));
  sg13g2_sdfrbpq_1 u_c0_2 (.CLK(clock_a), .D(enc_data[1]), .RESET_B(core_rst_n), .SCD(link[1]), .SCE(shift), .Q(scan_out[0]));

  // chain 1 has a hold buffer
  wire c1_q0;
  sg13g2_sdfrbp_1 u_c1_0 (.CLK(clock_b), .D(enc_valid), .RESET_B(core_rst_n), .SCD(scan_in[1]), .SCE(shift), .Q(c1_q0), .Q_N());
  sg13g2_buf_1 u_c1_hold (.A(c1_q0), .X(held));
  sg13g2_sdfrbp_1 u_c1_1 (.CLK(clock_b), .D(c1_q0), .RESET_B(core_rst_n), .SCD(held), .SCE(shift), .Q(scan_out[1]), .Q_N());

  // chain 2 sits behind a closed clock gate
  wire c2_q0;
  sg13g2_sdfrbpq_1 u_c2_0 (.CLK(gated), .D(low), .RESET_B(core_rst_n), .SCD(scan_in[2]), .SCE(shift), .Q(c2_q0));
  sg13g2_sdfrbpq_1 u_c2_1 (.CLK(gated), .D(c2_q0), .RESET_B(core_rst_n), .SCD(c2_q0), .SCE(shift), .Q(scan_out[2]));

  // chain 3 leaves through an inverter
  wire c3_q;
  sg13g2_sdfrbpq_1 u_c3_0 (.CLK(clock_a), .D(sym_strobe), .RESET_B(core_rst_n), .SCD(scan_in[3]), .SCE(shift), .Q(c3_q));
  sg13g2_inv_1 u_c3_out (.A(c3_q), .Y(scan_out[3]));

  // chain 4 leaves through the AND gate with scan_en that holds scan_out low
  wire c4_q;
  sg13g2_sdfrbpq_1 u_c4_0 (.CLK(clock_a), .D(low), .RESET_B(core_rst_n), .SCD(scan_in[4]), .SCE(shift), .Q(c4_q));
  sg13g2_and2_1 u_c4_out (.A(c4_q), .B(shift), .X(scan_out[4]));

  // chains 5 to 14, one flop each
  sg13g2_sdfrbpq_1 u_c5_0 (.CLK(clock_b), .D(low), .RESET_B(core_rst_n), .SCD(scan_in[5]), .SCE(shift), .Q(scan_out[5]));
  sg13g2_sdfrbpq_1 u_c6_0 (.CLK(clock_a), .D(low), .RESET_B(core_rst_n), .SCD(scan_in[6]), .SCE(shift), .Q(scan_out[6]));
  sg13g2_sdfrbpq_1 u_c7_0 (.CLK(clock_b), .D(low), .RESET_B(core_rst_n), .SCD(scan_in[7]), .SCE(shift), .Q(c7_q));
  assign scan_out[7] = low;
  sg13g2_sdfrbpq_1 u_c8_0 (.CLK(clock_a), .D(low), .RESET_B(core_rst_n), .SCD(scan_in[8]), .SCE(shift), .Q(scan_out[8]));
  sg13g2_sdfrbpq_1 u_c9_0 (.CLK(clock_b), .D(low), .RESET_B(core_rst_n), .SCD(scan_in[9]), .SCE(shift), .Q(scan_out[9]));
  sg13g2_sdfrbpq_1 u_c10_0 (.CLK(clock_a), .D(low), .RESET_B(core_rst_n), .SCD(scan_in[10]), .SCE(shift), .Q(scan_out[10]));
  sg13g2_sdfrbpq_1 u_c11_0 (.CLK(clock_b), .D(low), .RESET_B(core_rst_n), .SCD(scan_in[11]), .SCE(low), .Q(scan_out[11]));
  sg13g2_sdfrbpq_1 u_c12_0 (.CLK(clock_a), .D(low), .RESET_B(core_rst_n), .SCD(scan_in[12]), .SCE(shift), .Q(scan_out[12]));
  wire c13_q;
  sg13g2_sdfrbpq_1 u_c13_0 (.CLK(clock_b), .D(low), .RESET_B(core_rst_n), .SCD(scan_in[13]), .SCE(shift), .Q(c13_q));
  sg13g2_and2_1 u_c13_out (.A(c13_q), .B(test_mode), .X(scan_out[13]));
  sg13g2_sdfrbpq_1 u_c14_0 (.CLK(clock_a), .D(low), .RESET_B(core_rst_n), .SCD(scan_in[14]), .SCE(shift), .Q(scan_out[14]));

  // chain 15 on the fabric clock
  wire c15_q0;
  sg13g2_sdfrbpq_1 u_c15_0 (.CLK(fabric_leaf), .D(ahb_hsel), .RESET_B(fabric_rst_n), .SCD(scan_in[15]), .SCE(shift), .Q(c15_q0));
  sg13g2_sdfrbpq_1 u_c15_1 (.CLK(fabric_clk), .D(low), .RESET_B(fabric_rst_n), .SCD(c15_q0), .SCE(shift), .Q(scan_out[15]));

  assign enc_ready = low;
  assign iq_valid = low;
  assign iq_data = {32{low}};
  assign ahb_hreadyout = low;
  assign ahb_hresp = low;
  assign ahb_hrdata = 32'h00000000;
endmodule
