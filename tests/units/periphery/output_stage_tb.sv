// Unit bench for output_stage
module output_stage_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        queue_valid = 1'b0;
  logic        queue_zero = 1'b0;
  logic        queue_buffer = 1'b0;
  logic        ob_write = 1'b0;
  logic        ob_buffer = 1'b0;
  logic [8:0]  ob_address = 9'd0;
  logic [63:0] ob_data = 64'd0;
  logic        iq_valid;
  logic        iq_ready = 1'b0;
  logic [31:0] iq_data;
  logic        drop_valid;
  logic [10:0] drop_samples;

  always #5 clk = ~clk;

  output_stage dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .queue_valid  (queue_valid),
    .queue_zero   (queue_zero),
    .queue_buffer (queue_buffer),
    .ob_write     (ob_write),
    .ob_buffer    (ob_buffer),
    .ob_address   (ob_address),
    .ob_data      (ob_data),
    .iq_valid     (iq_valid),
    .iq_ready     (iq_ready),
    .iq_data      (iq_data),
    .drop_valid   (drop_valid),
    .drop_samples (drop_samples)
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

  // buffer contents as written by the engine
  logic [63:0] buffer_model [2][512];

  // taper weights, from the specification's formula
  int ramp_weight [56];

  initial begin
    for (int k = 0; k < 56; k++) begin
      ramp_weight[k] = int'($floor(16384.0 * (1.0 - $cos(3.141592653589793 * (real'(k) + 0.5) / 56.0)) + 0.5));
    end
  end

  function automatic logic [15:0] taper(input logic [15:0] value, input int weight);
    longint product;
    product = longint'($signed(value)) * longint'(weight) + 64'sd16384;
    return 16'(product >>> 15);
  endfunction

  // expected periods, a ring of up to 16
  logic [31:0] period_samples [16][1080];
  int          period_length [16];
  int          period_head = 0;
  int          period_tail = 0;
  int          period_position = 0;

  function automatic logic [31:0] expected_sample(input int buffer, input int index);
    int source;
    logic [63:0] word;
    logic [31:0] sample;
    source = index < 56 ? 968 + index : index - 56;
    word = buffer_model[buffer][source / 2];
    sample = source % 2 == 1 ? word[63:32] : word[31:0];
    if (index < 56) begin
      return {taper(sample[31:16], ramp_weight[index]), taper(sample[15:0], ramp_weight[index])};
    end else if (index >= 1024) begin
      return {taper(sample[31:16], ramp_weight[1079 - index]), taper(sample[15:0], ramp_weight[1079 - index])};
    end
    return sample;
  endfunction

  // stimulus
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic write_word(input bit buffer, input int address, input logic [63:0] data);
    @(negedge clk);
    ob_write = 1'b1;
    ob_buffer = buffer;
    ob_address = 9'(address);
    ob_data = data;
    buffer_model[buffer][address] = data;
    @(negedge clk);
    ob_write = 1'b0;
  endtask

  // full-scale words at both ends of the symbol exercise the taper limits
  task automatic fill_buffer(input bit buffer);
    logic [63:0] data;
    for (int address = 0; address < 512; address++) begin
      data = {$urandom, $urandom};
      if (address % 37 == 0) data = 64'h8000_8000_7FFF_7FFF;
      if (address % 41 == 0) data = 64'h7FFF_8000_8000_7FFF;
      write_word(buffer, address, data);
    end
  endtask

  int queued_at = 0;

  task automatic queue_period(input bit zero, input bit buffer);
    @(negedge clk);
    queue_valid = 1'b1;
    queue_zero = zero;
    queue_buffer = buffer;
    queued_at = cycle;
    for (int index = 0; index < 1080; index++) begin
      period_samples[period_tail % 16][index] = zero ? 32'd0 : expected_sample(int'(buffer), index);
    end
    period_length[period_tail % 16] = 1080;
    period_tail++;
    @(negedge clk);
    queue_valid = 1'b0;
  endtask

  // the waiting period, second in the ring, is dropped whole
  function automatic void drop_waiting();
    for (int slot = period_head + 1; slot < period_tail - 1; slot++) begin
      period_samples[slot % 16] = period_samples[(slot + 1) % 16];
      period_length[slot % 16] = period_length[(slot + 1) % 16];
    end
    period_tail--;
  endfunction

  // link monitor
  int   transfers = 0;
  int   first_transfer = -1;
  int   last_transfer = -1;
  bit   held = 1'b0;
  logic [31:0] held_data;
  int   cut_drops = 0;
  int   whole_drops = 0;
  int   last_cut_cycle = -1;
  int   last_cut_samples = 0;
  int   unexpected = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      // an offered sample stays until taken
      if (held) begin
        check(iq_valid && iq_data == held_data, "offered sample withdrawn or changed");
      end
      held = iq_valid && !iq_ready;
      held_data = iq_data;

      if (iq_valid && iq_ready) begin
        if (period_head == period_tail) begin
          unexpected++;
          check(1'b0, "transfer with no period queued");
        end else begin
          if (iq_data != period_samples[period_head % 16][period_position]) begin
            check(1'b0, $sformatf("period %0d sample %0d is %08x, expected %08x", period_head,
                                  period_position, iq_data, period_samples[period_head % 16][period_position]));
          end
          period_position++;
          if (period_position == period_length[period_head % 16]) begin
            period_head++;
            period_position = 0;
          end
        end
        transfers++;
        if (first_transfer < 0) first_transfer = cycle;
        last_transfer = cycle;
      end

      if (drop_valid) begin
        if (drop_samples == 11'd1080) begin
          whole_drops++;
        end else begin
          // a cut-off keeps exactly what was taken or is still offered
          cut_drops++;
          last_cut_cycle = cycle;
          last_cut_samples = int'(drop_samples);
          check(period_position + int'(held) + int'(drop_samples) == 1080,
                $sformatf("cut-off dropped %0d with %0d taken and %0d offered", drop_samples,
                          period_position, held));
          period_length[period_head % 16] = period_position + int'(held);
          if (period_length[period_head % 16] == period_position) begin
            period_head++;
            period_position = 0;
          end
        end
      end
    end
  end

  // cut-offs that find a sample of their own in the skid
  int skid_cuts = 0;

  always @(posedge clk) begin
    if (rst_n && dut.skid_drop) skid_cuts++;
  end

  // the drained RAM must see no read after the cut-off
  int last_read [2] = '{-1, -1};

  always @(posedge clk) begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      if (dut.ram_enable[buffer] && !dut.ram_write[buffer]) last_read[buffer] = cycle;
    end
  end

  task automatic wait_drained(input int limit);
    int start;
    start = cycle;
    while ((period_head != period_tail || iq_valid) && cycle - start < limit) @(posedge clk);
    check(period_head == period_tail, $sformatf("periods left undrained: %0d", period_tail - period_head));
  endtask

  // ready patterns
  int ready_percent = 100;

  always @(negedge clk) begin
    iq_ready = $urandom_range(99) < ready_percent;
  end

  task automatic reset_dut();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    period_head = period_tail;
    period_position = 0;
    held = 1'b0;
  endtask

  initial begin
    int start_cycle;
    int cut_strobe;
    int count_before;
    int whole_before;

    $urandom(7);
    reset_dut();

    // drain at full rate
    fill_buffer(1'b0);
    ready_percent = 100;
    first_transfer = -1;
    queue_period(1'b0, 1'b0);
    start_cycle = queued_at;
    wait_drained(5000);
    check(last_transfer - first_transfer == 1079,
          $sformatf("full-rate period took %0d cycles", last_transfer - first_transfer + 1));
    $display("start-up %0d cycles from queue to first sample", first_transfer - start_cycle);
    check(first_transfer - start_cycle <= 12, "start-up longer than 12 cycles");

    // zero period
    queue_period(1'b1, 1'b0);
    wait_drained(5000);

    // back-pressure while the engine fills the other buffer
    ready_percent = 40;
    queue_period(1'b0, 1'b0);
    fill_buffer(1'b1);
    wait_drained(20000);
    queue_period(1'b0, 1'b1);
    wait_drained(20000);
    check(whole_drops == 0 && cut_drops == 0, "drops without a later strobe");

    // cut-off by a later strobe
    ready_percent = 15;
    queue_period(1'b0, 1'b1);
    repeat (300) @(negedge clk);
    queue_period(1'b1, 1'b0);
    cut_strobe = queued_at;
    wait_drained(40000);
    check(cut_drops == 1, "one cut-off drop");
    check(last_cut_cycle - cut_strobe >= 2048 && last_cut_cycle - cut_strobe <= 2051,
          $sformatf("cut-off reported %0d cycles after the strobe", last_cut_cycle - cut_strobe));
    check(last_read[1] - cut_strobe <= 2049,
          $sformatf("drained RAM read %0d cycles after the strobe", last_read[1] - cut_strobe));

    // cut-offs at rates close to the limit, so that a sample is often taken
    // in the cut-off cycle itself
    for (int trial = 0; trial < 12; trial++) begin
      ready_percent = 30 + trial;
      count_before = cut_drops;
      queue_period(1'b0, 1'(trial));
      repeat (10) @(negedge clk);
      queue_period(1'b1, 1'b0);
      wait_drained(40000);
      check(cut_drops == count_before + 1, $sformatf("cut-off in trial %0d", trial));
    end

    // a second strobe while one period waits drops the waiting one whole, and
    // a third at the cut-off cycle reports both drops
    fill_buffer(1'b0);
    ready_percent = 5;
    queue_period(1'b0, 1'b0);
    repeat (100) @(negedge clk);
    queue_period(1'b0, 1'b1);
    cut_strobe = queued_at;
    repeat (100) @(negedge clk);
    queue_period(1'b1, 1'b0);
    drop_waiting();
    count_before = cut_drops;
    while (cycle < cut_strobe + 2047) @(negedge clk);
    queue_period(1'b0, 1'b1);
    drop_waiting();
    ready_percent = 60;
    wait_drained(40000);
    check(whole_drops == 2, $sformatf("whole-period drops %0d, expected 2", whole_drops));
    check(cut_drops == count_before + 1, "cut-off drop beside a whole-period drop");
    check(skid_cuts > 0, "no cut-off dropped a sample from the skid");

    // The last sample of a period is stopped in the skid and the next period
    // is cut off behind it. That cut-off drops all 1,080 of its own samples,
    // so the monitor takes it for a whole-period drop and we retire it here.
    ready_percent = 100;
    whole_before = whole_drops;
    count_before = cut_drops;
    queue_period(1'b0, 1'b0);
    queue_period(1'b0, 1'b1);
    while (period_position < 1078) @(negedge clk);
    ready_percent = 0;
    iq_ready = 1'b0;
    repeat (3) @(negedge clk);
    check(dut.skid_valid && dut.skid_previous_period, "last sample of a period held in the skid");
    queue_period(1'b1, 1'b0);
    cut_strobe = queued_at;
    repeat (2100) @(negedge clk);
    check(whole_drops == whole_before + 1 && cut_drops == count_before,
          "cut-off behind a sample of the period before");
    drop_waiting();
    ready_percent = 100;
    wait_drained(5000);

    // core reset in mid-period
    ready_percent = 30;
    queue_period(1'b0, 1'b1);
    repeat (400) @(negedge clk);
    rst_n = 1'b0;
    #1;
    check(!iq_valid, "iq_valid low in reset");
    reset_dut();
    count_before = transfers;
    repeat (200) @(negedge clk);
    check(transfers == count_before && !iq_valid, "nothing sent after a core reset");
    fill_buffer(1'b1);
    ready_percent = 100;
    first_transfer = -1;
    queue_period(1'b0, 1'b1);
    wait_drained(5000);
    check(last_transfer - first_transfer == 1079, "full rate after a core reset");

    check(unexpected == 0, "unexpected transfers");
    $display("output_stage: %0d transfers, %0d cut-off drops, %0d whole-period drops", transfers, cut_drops,
             whole_drops);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
