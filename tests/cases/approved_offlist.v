// Netlist with masters off the approved list, for the approved-list check
module approved_offlist (clk, a, b, c, d, select, y, z, w);
  input clk;
  input a;
  input b;
  input c;
  input d;
  input [1:0] select;
  output y;
  output z;
  output w;
  wire wide;
  wire late;
  wire reset;

  sg13g2_tiehi u_reset (.L_HI(reset));
  sg13g2_mux4_1 u_select (.A0(a), .A1(b), .A2(c), .A3(d), .S0(select[0]), .S1(select[1]), .X(wide));
  sg13g2_dlygate4sd3_1 u_hold (.A(wide), .X(late));
  sg13g2_dfrbpq_1 u_flop (.CLK(clk), .D(late), .RESET_B(reset), .Q(y));
  sg13g2_nand2_1 u_nand (.A(a), .B(b), .Y(z));
  sg13g2_nand4_1 u_nand4 (.A(a), .B(b), .C(c), .D(d), .Y(w));
  sg13g2_fill_2 u_fill ();
  sg13g2_antennanp u_diode (.A(clk));
endmodule
