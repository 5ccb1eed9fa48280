// Four-state check of the control outputs after reset
`timescale 1ns/1ps

module xcheck_tb;

  localparam real CORE_HALF = 4.3475;
  localparam real FABRIC_HALF = 10.0;

  logic        core_clk = 1'b0;
  logic        fabric_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        fabric_rst_n = 1'b0;
  logic        enc_ready;
  logic        iq_valid;
  logic [31:0] iq_data;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic [15:0] scan_out;

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(FABRIC_HALF) fabric_clk = ~fabric_clk;

  // idle inputs
  pechora_ofdm dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .enc_valid     (1'b0),
    .enc_ready     (enc_ready),
    .enc_data      (16'h0000),
    .enc_layer     (1'b0),
    .enc_first     (1'b0),
    .sym_strobe    (1'b0),
    .iq_valid      (iq_valid),
    .iq_ready      (1'b1),
    .iq_data       (iq_data),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'h000),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b010),
    .ahb_hwdata    (32'h0000_0000),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out)
  );

  int core_cycles = 0;
  int fabric_cycles = 0;
  int unknowns = 0;
  bit checking = 0;

  task automatic report(string name, string value);
    unknowns++;
    if (unknowns <= 20) begin
      $display("XCHECK unknown %s = %s at %0.3f ns", name, value, $realtime);
    end
  endtask

  // Outputs are sampled at the falling edge of their own clock, half a cycle
  // after they were launched. scan_out has a chain on each clock.
  always @(negedge core_clk) begin
    if (checking) begin
      core_cycles++;
      if ($isunknown(enc_ready)) report("enc_ready", $sformatf("%b", enc_ready));
      if ($isunknown(iq_valid)) report("iq_valid", $sformatf("%b", iq_valid));
      if ($isunknown(scan_out)) report("scan_out", $sformatf("%b", scan_out));
    end
  end

  always @(negedge fabric_clk) begin
    if (checking) begin
      fabric_cycles++;
      if ($isunknown(ahb_hreadyout)) report("ahb_hreadyout", $sformatf("%b", ahb_hreadyout));
      if ($isunknown(ahb_hresp)) report("ahb_hresp", $sformatf("%b", ahb_hresp));
      if ($isunknown(scan_out)) report("scan_out", $sformatf("%b", scan_out));
    end
  end

  int cycles;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 400;

    // both resets with the clocks running
    repeat (8) @(posedge fabric_clk);
    @(negedge fabric_clk) fabric_rst_n = 1'b1;
    repeat (4) @(posedge core_clk);
    @(negedge core_clk) core_rst_n = 1'b1;

    @(posedge core_clk);
    checking = 1;
    repeat (cycles) @(posedge core_clk);
    @(negedge core_clk);
    checking = 0;

    $display("XCHECK checked %0d core cycles and %0d fabric cycles", core_cycles, fabric_cycles);
    if (unknowns == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL %0d unknown samples", unknowns);
    end
    $finish;
  end

endmodule
