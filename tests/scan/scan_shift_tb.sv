// Shift a pattern through every scan chain of a netlist
`timescale 1ns/1ps

module scan_shift_tb;

  // Both clocks shift at 25 MHz, in phase, since no chain mixes them.
  logic        clock = 1'b0;
  logic [15:0] scan_in = 16'h0000;
  logic [15:0] scan_out;

  always #20 clock = ~clock;

  pechora_ofdm dut (
    .core_clk      (clock),
    .core_rst_n    (1'b1),
    .enc_valid     (1'b0),
    .enc_ready     (),
    .enc_data      (16'h0000),
    .enc_layer     (1'b0),
    .enc_first     (1'b0),
    .sym_strobe    (1'b0),
    .iq_valid      (),
    .iq_ready      (1'b0),
    .iq_data       (),
    .fabric_clk    (clock),
    .fabric_rst_n  (1'b1),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'h000),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b010),
    .ahb_hwdata    (32'h0000_0000),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .ahb_hrdata    (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // One line a cycle: care mask, expected scan_out and scan_in, 16 bits each.
  logic [47:0] stimulus [0:65535];
  int          cycles;
  int          errors [16];
  string       file;

  initial begin
    if (!$value$plusargs("stimulus=%s", file) || !$value$plusargs("cycles=%d", cycles)) begin
      $display("SCAN FAIL missing +stimulus or +cycles");
      $finish;
    end
    $readmemh(file, stimulus, 0, cycles - 1);
    foreach (errors[i]) errors[i] = 0;

    // scan_out is compared at the falling edge, before the next bit goes in
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      for (int i = 0; i < 16; i++) begin
        if (stimulus[cycle][32 + i] && scan_out[i] !== stimulus[cycle][16 + i]) begin
          errors[i]++;
          if (errors[i] <= 3) begin
            $display("SCAN mismatch chain %0d cycle %0d: scan_out %b, expected %b",
                     i, cycle, scan_out[i], stimulus[cycle][16 + i]);
          end
        end
      end
      scan_in = stimulus[cycle][15:0];
    end

    for (int i = 0; i < 16; i++) begin
      if (errors[i] > 0) $display("SCAN chain %0d failed %0d of its compared bits", i, errors[i]);
    end
    $display("SCAN checked %0d cycles", cycles);
    $finish;
  end

endmodule
