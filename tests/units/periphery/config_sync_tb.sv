// Unit bench for config_sync with free-running clocks and resets of either side
module config_sync_tb;

  localparam realtime CORE_HALF = 4.3475ns;
  localparam realtime FABRIC_HALF = 10ns;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_pin_n = 1'b1;
  logic fabric_pin_n = 1'b1;
  logic core_rst_n;
  logic fabric_rst_n;

  // the fabric edges wander against the core edges
  always #(CORE_HALF) core_clk = ~core_clk;

  always begin
    int jitter;
    jitter = int'($urandom_range(200)) - 100;
    #(FABRIC_HALF + 1ns * jitter / 400.0);
    fabric_clk = ~fabric_clk;
  end

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_pin_n),
    .test_mode (1'b0),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_fabric_reset (
    .clk       (fabric_clk),
    .rst_n_in  (fabric_pin_n),
    .test_mode (1'b0),
    .rst_n_out (fabric_rst_n)
  );

  // fabric registers as the AHB slave keeps them
  logic [15:0] reg_threshold;
  logic [5:0]  reg_iterations;
  logic [7:0]  reg_levels;
  logic        reg_write;
  bit          write_wanted = 1'b0;
  int          write_value = 0;

  function automatic logic [29:0] triple(input int value);
    return {16'(value * 977 + 3), 6'(value % 33), 8'(value * 13)};
  endfunction

  localparam logic [29:0] DEFAULT_TRIPLE = {16'h0C00, 6'd8, 8'h00};

  always @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      {reg_threshold, reg_iterations, reg_levels} <= DEFAULT_TRIPLE;
      reg_write <= 1'b0;
    end else begin
      reg_write <= write_wanted;
      if (write_wanted) {reg_threshold, reg_iterations, reg_levels} <= triple(write_value);
      write_wanted = 1'b0;
    end
  end

  // core events: all four counters and the symbol cycle count move together
  logic        event_pulse = 1'b0;
  logic [10:0] event_samples = 11'd1;
  logic        only_iq_drops = 1'b0;
  logic [19:0] symbol_cycles;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      symbol_cycles <= 20'd0;
    end else if (event_pulse && !only_iq_drops) begin
      symbol_cycles <= symbol_cycles + 20'd1;
    end
  end

  logic        status_cfg_pending;
  logic        status_cfg_valid;
  logic [15:0] status_enc_drops;
  logic [15:0] status_enc_pads;
  logic [15:0] status_sym_misses;
  logic [15:0] status_iq_drops;
  logic [19:0] status_symbol_cycles;
  logic        cfg_valid;
  logic [15:0] cfg_threshold;
  logic [5:0]  cfg_iterations;
  logic [7:0]  cfg_levels;

  config_sync dut (
    .fabric_clk           (fabric_clk),
    .fabric_rst_n         (fabric_rst_n),
    .reg_threshold        (reg_threshold),
    .reg_iterations       (reg_iterations),
    .reg_levels           (reg_levels),
    .reg_write            (reg_write),
    .status_cfg_pending   (status_cfg_pending),
    .status_cfg_valid     (status_cfg_valid),
    .status_enc_drops     (status_enc_drops),
    .status_enc_pads      (status_enc_pads),
    .status_sym_misses    (status_sym_misses),
    .status_iq_drops      (status_iq_drops),
    .status_symbol_cycles (status_symbol_cycles),
    .core_clk             (core_clk),
    .core_rst_n           (core_rst_n),
    .cfg_valid            (cfg_valid),
    .cfg_threshold        (cfg_threshold),
    .cfg_iterations       (cfg_iterations),
    .cfg_levels           (cfg_levels),
    .enc_drop             (event_pulse && !only_iq_drops),
    .enc_pad              (event_pulse && !only_iq_drops),
    .sym_miss             (event_pulse && !only_iq_drops),
    .iq_drop_valid        (event_pulse),
    .iq_drop_samples      (event_samples),
    .symbol_cycles        (symbol_cycles)
  );

  // checks
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // every register state the fabric ever held
  bit seen_triples [logic [29:0]];

  always @(posedge fabric_clk) begin
    seen_triples[{reg_threshold, reg_iterations, reg_levels}] = 1'b1;
  end

  // the core only ever holds a whole register state
  logic [29:0] core_triple;
  int          torn_snapshots = 0;

  assign core_triple = {cfg_threshold, cfg_iterations, cfg_levels};

  always @(posedge core_clk) begin
    if (core_rst_n && cfg_valid && !seen_triples.exists(core_triple)) begin
      torn_snapshots++;
      if (torn_snapshots < 5) $display("FAIL %0t: core holds %08x, never a register state", $time, core_triple);
    end
  end

  // every status capture is one consistent core state
  int torn_status = 0;
  bit check_status = 1'b1;

  always @(posedge fabric_clk) begin
    if (check_status && !(status_enc_drops == status_enc_pads && status_enc_pads == status_sym_misses
                          && status_sym_misses == status_iq_drops && status_iq_drops == status_symbol_cycles[15:0])) begin
      torn_status++;
      if (torn_status < 5) $display("FAIL %0t: status %0d %0d %0d %0d %0d is not one core state", $time,
                                    status_enc_drops, status_enc_pads, status_sym_misses, status_iq_drops,
                                    status_symbol_cycles);
    end
  end

  // Holding registers must be stable from the request until the capture. The
  // request needs two receiver edges, so we ask for two receiver periods.
  realtime snapshot_changed = 0;
  realtime status_changed = 0;
  int      unstable_captures = 0;

  realtime     fabric_edge = 0;
  realtime     core_edge = 0;
  logic [29:0] snapshot_last = '0;
  logic [84:0] status_last = '0;

  always @(posedge fabric_clk) fabric_edge = $realtime;
  always @(posedge core_clk) core_edge = $realtime;

  always @(negedge fabric_clk) begin
    if (dut.snapshot_hold != snapshot_last) snapshot_changed = fabric_edge;
    snapshot_last = dut.snapshot_hold;
  end

  always @(negedge core_clk) begin
    if (dut.status_hold != status_last) status_changed = core_edge;
    status_last = dut.status_hold;
  end

  // a reset of the sender must not move the holding registers either
  logic [29:0] snapshot_before [2];

  always @(posedge core_clk) begin
    if (core_rst_n && dut.snapshot_capture
        && ($realtime - snapshot_changed < 4 * CORE_HALF
            || dut.snapshot_hold != snapshot_before[0] || dut.snapshot_hold != snapshot_before[1])) begin
      unstable_captures++;
      $display("FAIL %0t: snapshot captured %0t after it changed", $time, $realtime - snapshot_changed);
    end
    snapshot_before[1] = snapshot_before[0];
    snapshot_before[0] = dut.snapshot_hold;
  end

  always @(posedge fabric_clk) begin
    if (fabric_rst_n && dut.status_capture && $realtime - status_changed < 4 * FABRIC_HALF - 1ns) begin
      unstable_captures++;
      $display("FAIL %0t: status captured %0t after it changed", $time, $realtime - status_changed);
    end
  end

  // stimulus
  int write_count = 0;

  task automatic fabric_write();
    @(negedge fabric_clk);
    write_count++;
    write_value = write_count;
    write_wanted = 1'b1;
    @(negedge fabric_clk);
  endtask

  task automatic core_event();
    @(negedge core_clk);
    event_pulse = 1'b1;
    @(negedge core_clk);
    event_pulse = 1'b0;
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_settled(input string what);
    int cycles;
    cycles = 0;
    while ((status_cfg_pending || !cfg_valid || core_triple != {reg_threshold, reg_iterations, reg_levels})
           && cycles < 200) begin
      @(posedge fabric_clk);
      cycles++;
    end
    check(cycles < 200, $sformatf("%s: core snapshot matches the registers", what));
  endtask

  initial begin
    int start;
    int cycles;
    int events;
    bit valid_dropped;

    #1ns;
    core_pin_n = 1'b0;
    fabric_pin_n = 1'b0;
    repeat (5) @(negedge fabric_clk);
    core_pin_n = 1'b1;
    fabric_pin_n = 1'b1;

    // first snapshot after both resets
    start = 0;
    while (!cfg_valid && start < 100) begin
      @(posedge core_clk);
      start++;
    end
    check(cfg_valid && core_triple == DEFAULT_TRIPLE, "defaults reach the core after reset");
    $display("first snapshot %0d core cycles after the core reset pin", start);
    repeat (20) @(posedge fabric_clk);
    check(status_cfg_valid && !status_cfg_pending, "CFG_VALID returns and nothing pending");

    // one write, CFG_PENDING from the write until the acknowledge
    // a read in the data phase right after the write's must see CFG_PENDING
    fabric_write();
    check(reg_write && status_cfg_pending, "CFG_PENDING with reg_write");
    cycles = 0;
    while (status_cfg_pending && cycles < 50) begin
      @(posedge fabric_clk);
      cycles++;
    end
    check(core_triple == triple(write_count), "core holds the written value when CFG_PENDING clears");
    $display("CFG_PENDING high for %0d fabric cycles", cycles);

    // write bursts with core events
    for (int burst = 0; burst < 50; burst++) begin
      fork
        repeat ($urandom_range(6, 1)) begin
          fabric_write();
          repeat ($urandom_range(3)) @(negedge fabric_clk);
        end
        repeat ($urandom_range(20, 1)) core_event();
      join
      if (burst % 10 == 0) wait_settled("burst");
    end
    wait_settled("bursts");
    events = int'(symbol_cycles);
    repeat (30) @(posedge fabric_clk);
    check(status_iq_drops == 16'(events) && status_symbol_cycles == 20'(events), "counters reach the registers");

    // core reset alone, in mid-transfer
    for (int trial = 0; trial < 300; trial++) begin
      fork
        begin
          fabric_write();
          repeat ($urandom_range(4)) fabric_write();
        end
        repeat ($urandom_range(6)) core_event();
        begin
          #(1ns * $urandom_range(120));
          core_pin_n = 1'b0;
          #(1ns * $urandom_range(30, 1));
          core_pin_n = 1'b1;
        end
      join
      wait_settled($sformatf("core reset trial %0d", trial));
    end
    repeat (30) @(posedge fabric_clk);
    check(status_iq_drops == 16'(symbol_cycles) && status_cfg_valid, "status follows the core after core resets");
    core_pin_n = 1'b0;
    repeat (3) @(posedge core_clk);
    core_pin_n = 1'b1;
    repeat (40) @(posedge fabric_clk);
    check(status_enc_drops == 16'd0 && status_iq_drops == 16'd0 && status_symbol_cycles == 20'd0,
          "counters read zero after a core reset");

    // fabric reset alone, in mid-transfer; the core never loses its snapshot
    valid_dropped = 1'b0;
    for (int trial = 0; trial < 300; trial++) begin
      fork
        begin
          fabric_write();
          repeat ($urandom_range(3)) fabric_write();
        end
        repeat ($urandom_range(6)) core_event();
        begin
          // every other reset lands shortly after a snapshot request
          if (trial % 2 == 1) begin
            @(posedge dut.config_request);
            #(1ns * $urandom_range(30));
          end else begin
            #(1ns * $urandom_range(100));
          end
          fabric_pin_n = 1'b0;
          #(1ns * $urandom_range(50, 1));
          fabric_pin_n = 1'b1;
        end
        begin
          repeat (60) begin
            @(posedge core_clk);
            if (!cfg_valid) valid_dropped = 1'b1;
          end
        end
      join
      repeat (20) @(posedge fabric_clk);
      check(status_iq_drops == 16'(symbol_cycles), $sformatf("status after fabric reset trial %0d", trial));
    end
    check(!valid_dropped, "core configuration stays valid through fabric resets");
    fabric_write();
    wait_settled("write after fabric resets");

    // both counters stop at 65,535
    check_status = 1'b0;
    only_iq_drops = 1'b1;
    event_samples = 11'd2047;
    repeat (40) core_event();
    only_iq_drops = 1'b0;
    event_samples = 11'd1;
    for (int k = 0; k < 65600; k++) begin
      @(negedge core_clk);
      event_pulse = 1'b1;
    end
    @(negedge core_clk);
    event_pulse = 1'b0;
    repeat (30) @(posedge fabric_clk);
    check(status_iq_drops == 16'hFFFF && status_enc_drops == 16'hFFFF && status_enc_pads == 16'hFFFF
          && status_sym_misses == 16'hFFFF, "counters saturate");

    check(torn_snapshots == 0, $sformatf("%0d torn snapshots", torn_snapshots));
    check(torn_status == 0, $sformatf("%0d torn status captures", torn_status));
    check(unstable_captures == 0, $sformatf("%0d captures of changing holding registers", unstable_captures));
    $display("%0d writes, %0d register states", write_count, seen_triples.num());
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
