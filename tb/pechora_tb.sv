`timescale 1ns/1ps

// Self-checking top-level testbench of pechora_ofdm
module pechora_tb;

  localparam int PERIOD = 1080;
  localparam int RECORD = PERIOD + 2;
  localparam int MAX_RECORDS = 72;
  localparam int MAX_BEATS = 8192;
  localparam int MAX_SEGMENTS = 16;
  localparam int MAX_SAMPLES = 100000;
  localparam int MAX_STRAYS = 4096;
  localparam int MISMATCH_LIMIT = 6;
  localparam int ERROR_LIMIT = 10;

  // Cycles we allow the mapper to write the next symbol once the engine is idle. The specification
  // gives no bound, so this is our assumption and a slower mapper shows up as a missed symbol.
  localparam int MAP_CYCLES = 2500;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_THRESHOLD = 12'h004;
  localparam logic [11:0] ADDR_ITERATIONS = 12'h008;
  localparam logic [11:0] ADDR_LEVELS = 12'h00C;
  localparam logic [11:0] ADDR_STATUS = 12'h010;
  localparam logic [11:0] ADDR_ENC_DROPS = 12'h020;
  localparam logic [11:0] ADDR_ENC_PADS = 12'h024;
  localparam logic [11:0] ADDR_SYM_MISSES = 12'h028;
  localparam logic [11:0] ADDR_IQ_DROPS = 12'h02C;
  localparam logic [11:0] ADDR_SYMBOL_CYCLES = 12'h030;

  localparam int ZERO = -1;
  localparam int NOTHING = -3;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_PACED = 2;
  localparam int READY_LOW = 3;

  localparam realtime FABRIC_PERIOD = 20.0;
  localparam realtime FABRIC_START = 3.1;

  // clocks and resets
  real core_period_ns = 8.695;
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  longint core_cycle = 0;
  longint fabric_cycle = 0;
  longint fabric_release_cycle = 0;
  longint core_release_cycle = 0;

  // design ports
  logic        enc_valid = 1'b0;
  logic        enc_ready;
  logic [15:0] enc_data = 16'd0;
  logic        enc_layer = 1'b0;
  logic        enc_first = 1'b0;
  logic        sym_strobe = 1'b0;
  logic        iq_valid;
  logic        iq_ready = 1'b1;
  logic [31:0] iq_data;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = 12'd0;
  logic [1:0]  ahb_htrans = 2'd0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = 32'd0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic [15:0] scan_out;

  pechora_ofdm dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .enc_valid     (enc_valid),
    .enc_ready     (enc_ready),
    .enc_data      (enc_data),
    .enc_layer     (enc_layer),
    .enc_first     (enc_first),
    .sym_strobe    (sym_strobe),
    .iq_valid      (iq_valid),
    .iq_ready      (iq_ready),
    .iq_data       (iq_data),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 8.695;
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  // The fabric clock starts 3.1 ns late, so the two clocks have no fixed phase.
  initial begin
    #(FABRIC_START);
    forever #(FABRIC_PERIOD / 2.0) fabric_clk = ~fabric_clk;
  end

  // run state and reporting
  string test_name = "";
  int errors = 0;
  int mismatches = 0;
  longint watchdog_limit = 64'd4000000;

  task automatic finish_run();
    if (errors == 0 && mismatches == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors, %0d mismatching periods)", errors, mismatches);
    $finish;
  endtask

  function automatic void fail(string message);
    errors++;
    $display("ERROR %s, core cycle %0d: %s", test_name, core_cycle, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL (stopped after %0d errors)", errors);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("NOTE %s, core cycle %0d: %s", test_name, core_cycle, message);
  endfunction

  // random sources
  int unsigned enc_seed = 32'h1234_5678;
  int unsigned iq_seed = 32'h9E37_79B9;

  function automatic int unsigned enc_random();
    enc_seed ^= enc_seed << 13;
    enc_seed ^= enc_seed >> 17;
    enc_seed ^= enc_seed << 5;
    return enc_seed;
  endfunction

  function automatic int unsigned iq_random();
    iq_seed ^= iq_seed << 13;
    iq_seed ^= iq_seed >> 17;
    iq_seed ^= iq_seed << 5;
    return iq_seed;
  endfunction

  // vectors
  logic [19:0] beats [0:MAX_BEATS-1];
  logic [31:0] periods [0:RECORD*MAX_RECORDS-1];
  int segment_end [0:MAX_SEGMENTS-1];
  int segment_total = 0;

  task automatic load_case(string name);
    for (int i = 0; i < MAX_BEATS; i++) beats[i] = 20'hFFFFF;
    for (int i = 0; i < RECORD * MAX_RECORDS; i++) periods[i] = 32'd0;
    $readmemh($sformatf("tests/cases/%s.beats.hex", name), beats);
    $readmemh($sformatf("tests/cases/%s.periods.hex", name), periods);
    segment_total = 0;
    for (int i = 0; i < MAX_BEATS && beats[i] != 20'hFFFFF; i++) begin
      if (beats[i][19]) begin
        segment_end[segment_total] = i;
        segment_total++;
      end
    end
    if (segment_total == 0) fail($sformatf("no encoder segments in tests/cases/%s.beats.hex", name));
  endtask

  function automatic int record_threshold(int record);
    return int'(periods[record * RECORD][31:16]);
  endfunction

  function automatic int record_iterations(int record);
    return int'(periods[record * RECORD][15:8]);
  endfunction

  function automatic int record_frame(int record);
    return int'(periods[record * RECORD][7:0]);
  endfunction

  function automatic int record_symbol(int record);
    return int'(periods[record * RECORD + 1][31:16]);
  endfunction

  function automatic int record_alternatives(int record);
    return int'(periods[record * RECORD + 1][15:0]);
  endfunction

  int record_pointer = 0;

  function automatic int take_record();
    int record = record_pointer;
    if (record_alternatives(record) == 0) fail($sformatf("record %0d is missing from the periods file", record));
    record_pointer += record_alternatives(record) > 0 ? record_alternatives(record) : 1;
    return record;
  endfunction

  // core cycle count and watchdog
  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    if (scan_out !== 16'd0) fail($sformatf("scan_out is 0x%04h in functional mode", scan_out));
    if (core_cycle > watchdog_limit) begin
      fail($sformatf("watchdog: no verdict after %0d core cycles", watchdog_limit));
      finish_run();
    end
  end

  always @(posedge fabric_clk) fabric_cycle <= fabric_cycle + 1;

  task automatic wait_core(longint cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_fabric(int cycles);
    repeat (cycles) @(posedge fabric_clk);
  endtask

  // encoder driver
  int beat_pointer = 0;
  int beat_stop = 0;
  int segments_released = 0;
  int enc_gap_percent = 0;
  int enc_long_gaps = 0;
  int enc_hold = 0;
  int enc_gap_taken_for = -1;
  int enc_accepted = 0;
  bit enc_fired = 1'b0;
  bit first_beat_noted = 1'b0;
  bit enc_stray = 1'b0;
  int enc_stray_left = 0;
  realtime stray_taken [0:MAX_STRAYS-1];
  int strays_taken = 0;

  always @(posedge core_clk) begin
    enc_fired = enc_valid && enc_ready;
    if (!core_rst_n && core_cycle > 3 && enc_ready) fail("enc_ready is high during core reset");
    if (core_rst_n && core_cycle == core_release_cycle && enc_ready) fail("enc_ready is high in the first cycle after core reset");
    if (enc_fired) begin
      if (!first_beat_noted) note($sformatf("first beat taken %0d cycles after core reset", core_cycle - core_release_cycle));
      first_beat_noted = 1'b1;
      enc_accepted++;
      if (enc_stray) begin
        if (strays_taken < MAX_STRAYS) stray_taken[strays_taken] = $realtime;
        strays_taken++;
        enc_stray_left--;
      end else begin
        beat_pointer++;
      end
    end
  end

  always @(negedge core_clk) begin
    if (enc_fired || !enc_valid) begin
      enc_fired = 1'b0;
      enc_stray = 1'b0;
      while (beat_pointer < beat_stop && beats[beat_pointer][19]) beat_pointer++;
      enc_valid = 1'b0;
      if (beat_pointer < beat_stop) begin
        if (enc_long_gaps > 0 && enc_gap_taken_for != beat_pointer) begin
          enc_gap_taken_for = beat_pointer;
          enc_hold = 200 + int'(enc_random() % 300);
          enc_long_gaps--;
        end
        if (enc_hold > 0) enc_hold--;
        else if (int'(enc_random() % 100) >= enc_gap_percent) begin
          enc_valid = 1'b1;
          enc_first = beats[beat_pointer][17];
          enc_layer = beats[beat_pointer][16];
          enc_data = beats[beat_pointer][15:0];
        end
      end else if (enc_stray_left > 0) begin
        enc_valid = 1'b1;
        enc_stray = 1'b1;
        enc_first = 1'b0;
        enc_layer = enc_random() % 2 == 0;
        enc_data = 16'(enc_random());
      end
    end
  end

  // enc_ready is sampled between the edges and again just after the inputs change, to catch a path from them
  logic ready_between = 1'b0;

  always @(posedge core_clk) begin
    #(core_period_ns / 4.0);
    ready_between = enc_ready;
  end

  always @(negedge core_clk) begin
    #0.5;
    if (core_rst_n && enc_ready !== ready_between) fail("enc_ready changed with the encoder inputs");
  end

  task automatic enc_release(int segments);
    segments_released += segments;
    if (segments_released > segment_total) fail("the test releases more encoder segments than the case holds");
    else beat_stop = segment_end[segments_released - 1];
  endtask

  task automatic wait_segment();
    longint limit = core_cycle + 400000;
    while ((beat_pointer < beat_stop || enc_valid) && core_cycle < limit) @(posedge core_clk);
    if (core_cycle >= limit) fail($sformatf("encoder segment %0d not taken, %0d beats left", segments_released - 1, beat_stop - beat_pointer));
  endtask

  task automatic wait_segment_done(int index);
    longint limit = core_cycle + 400000;
    while (beat_pointer < segment_end[index] && core_cycle < limit) @(posedge core_clk);
    if (core_cycle >= limit) fail($sformatf("encoder segment %0d not taken", index));
  endtask

  function automatic int beats_left();
    return beat_stop - beat_pointer;
  endfunction

  // up-converter side
  int ready_mode = READY_ALWAYS;
  int ready_percent = 100;
  longint pace_span = 1;
  longint pace_credit = 0;

  always @(negedge core_clk) begin
    case (ready_mode)
      READY_RANDOM: iq_ready = int'(iq_random() % 100) < ready_percent;
      READY_PACED: begin
        pace_credit += PERIOD;
        iq_ready = pace_credit >= pace_span;
        if (iq_ready) pace_credit -= pace_span;
      end
      READY_LOW: iq_ready = 1'b0;
      default: iq_ready = 1'b1;
    endcase
  end

  task automatic set_ready(int mode, int percent, longint span);
    ready_mode = mode;
    ready_percent = percent;
    pace_span = span;
    pace_credit = 0;
  endtask

  // expected periods
  int expect_record [$];
  int expect_length [$];
  logic [31:0] got_data [0:MAX_SAMPLES-1];
  longint got_offer [0:MAX_SAMPLES-1];
  bit got_streaming [0:MAX_SAMPLES-1];
  longint got_taken [0:MAX_SAMPLES-1];
  longint last_period_end = -1;
  int got_count = 0;
  int check_index = 0;
  int period_position = 0;
  bit period_open = 1'b0;
  int period_count = 0;
  int period_start [0:255];
  int period_matched [0:255];
  bit alternative_live [0:3];
  bit period_failed = 1'b0;

  function automatic string describe_period(int record);
    if (record < 0) return "zero period";
    return $sformatf("frame %0d symbol %0d, threshold %0d, %0d iterations", record_frame(record),
                     record_symbol(record), record_threshold(record), record_iterations(record));
  endfunction

  function automatic string describe_sample(logic [31:0] word);
    return $sformatf("I %0d Q %0d", $signed(word[31:16]), $signed(word[15:0]));
  endfunction

  function automatic logic [31:0] expected_sample(int record, int alternative, int position);
    if (record < 0) return 32'd0;
    return periods[(record + alternative) * RECORD + 2 + position];
  endfunction

  function automatic void open_period();
    int record = expect_record[0];
    period_open = 1'b1;
    period_failed = 1'b0;
    if (period_count < 256) period_start[period_count] = check_index;
    for (int k = 0; k < 4; k++) alternative_live[k] = record >= 0 ? k < record_alternatives(record) : k == 0;
  endfunction

  function automatic void close_period();
    if (period_position > 0) last_period_end = got_taken[check_index - 1];
    if (period_count < 256) begin
      period_matched[period_count] = -1;
      for (int k = 3; k >= 0; k--) if (alternative_live[k]) period_matched[period_count] = k;
    end
    void'(expect_record.pop_front());
    void'(expect_length.pop_front());
    period_open = 1'b0;
    period_position = 0;
    period_count++;
  endfunction

  function automatic void compare_sample();
    int record = expect_record[0];
    int count = record >= 0 ? record_alternatives(record) : 1;
    bit any = 1'b0;
    string part;
    logic [31:0] got = got_data[check_index];
    if (period_position > 0 && got_streaming[check_index] && got_streaming[check_index - 1] &&
        got_offer[check_index] != got_taken[check_index - 1] + 1)
      fail($sformatf("period %0d sample %0d comes %0d cycles after the one before with iq_ready held high",
                     period_count, period_position, got_offer[check_index] - got_taken[check_index - 1]));
    for (int k = 0; k < count; k++) begin
      if (alternative_live[k] && got != expected_sample(record, k, period_position)) alternative_live[k] = 1'b0;
      any |= alternative_live[k];
    end
    if (any || period_failed) return;

    // one report per period keeps a broken period from flooding the log
    period_failed = 1'b1;
    mismatches++;
    part = period_position < 56 ? "prefix" : (period_position < 1024 ? "symbol" : "tail");
    $display("MISMATCH %s: period %0d (%s), sample %0d (%s), expected %s, got %s, offered in core cycle %0d",
             test_name, period_count, describe_period(record), period_position, part,
             describe_sample(expected_sample(record, 0, period_position)), describe_sample(got),
             got_offer[check_index]);
    for (int k = 1; k < count; k++)
      $display("  alternative %0d (%s) expects %s", k, describe_period(record + k),
               describe_sample(expected_sample(record, k, period_position)));
    if (mismatches >= MISMATCH_LIMIT) begin
      $display("BENCH FAIL (stopped after %0d mismatching periods)", mismatches);
      $finish;
    end
  endfunction

  function automatic void check_samples();
    forever begin
      if (expect_record.size() == 0) begin
        if (check_index < got_count) begin
          fail($sformatf("sample %s leaves with no period queued", describe_sample(got_data[check_index])));
          check_index = got_count;
        end
        break;
      end
      if (expect_length[0] < 0) break;
      if (!period_open) open_period();
      if (period_position >= expect_length[0]) begin
        close_period();
        continue;
      end
      if (check_index >= got_count) break;
      compare_sample();
      check_index++;
      period_position++;
    end
  endfunction

  function automatic void flush_periods();
    expect_record.delete();
    expect_length.delete();
    period_open = 1'b0;
    period_position = 0;
  endfunction

  // iq monitor
  bit iq_waiting = 1'b0;
  logic [31:0] iq_held = 32'd0;
  longint offer_cycle = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      if (iq_valid && core_cycle > 3) fail("iq_valid is high during core reset");
      iq_waiting = 1'b0;
    end else begin
      if (iq_waiting && !iq_valid) fail($sformatf("iq_valid fell before sample %s was taken", describe_sample(iq_held)));
      if (iq_waiting && iq_valid && iq_data != iq_held) fail("iq_data changed while waiting for iq_ready");
      if (iq_valid && !iq_waiting) offer_cycle = core_cycle;
      if (iq_valid && iq_ready) begin
        if (got_count < MAX_SAMPLES) begin
          got_data[got_count] = iq_data;
          got_offer[got_count] = offer_cycle;
          got_streaming[got_count] = ready_mode == READY_ALWAYS;
          got_taken[got_count] = core_cycle;
          got_count++;
        end
        iq_waiting = 1'b0;
      end else begin
        iq_waiting = iq_valid;
        iq_held = iq_data;
      end
      check_samples();
    end
  end

  task automatic wait_drained();
    longint limit = core_cycle + 20000 + 12000 * expect_record.size();
    while (expect_record.size() > 0 && core_cycle < limit) @(posedge core_clk);
    if (expect_record.size() > 0)
      fail($sformatf("%0d periods still expected, %0d of %0d samples of period %0d arrived", expect_record.size(),
                     period_position, expect_length[0], period_count));
    wait_core(300);
  endtask

  task automatic wait_period_done(int number);
    longint limit = core_cycle + 40000;
    while (period_count <= number && core_cycle < limit) @(posedge core_clk);
    if (period_count <= number) fail($sformatf("period %0d did not finish", number));
  endtask

  // strobes and expected counters
  int expected_enc_drops = 0;
  int expected_enc_pads = 0;
  int expected_sym_misses = 0;
  int expected_iq_drops = 0;
  longint strobe_cycle = 0;
  int periods_queued = 0;

  task automatic strobe(int queued, bit cut = 1'b0);
    @(negedge core_clk);
    if (queued == ZERO) begin
      expect_record.push_back(-1);
      expect_length.push_back(PERIOD);
      expected_sym_misses++;
    end else if (queued >= 0) begin
      expect_record.push_back(queued);
      expect_length.push_back(cut ? -1 : PERIOD);
    end
    periods_queued += queued == NOTHING ? 0 : 1;
    sym_strobe = 1'b1;
    @(negedge core_clk);
    strobe_cycle = core_cycle - 1;
    sym_strobe = 1'b0;
  endtask

  function automatic void clear_expected_counters();
    expected_enc_drops = 0;
    expected_enc_pads = 0;
    expected_sym_misses = 0;
    expected_iq_drops = 0;
  endfunction

  // AHB-Lite master, interconnect and a second slave with wait states
  typedef struct packed {
    logic        to_dut;
    logic [1:0]  trans;
    logic        write;
    logic [11:0] addr;
    logic [2:0]  size;
    logic [31:0] wdata;
    logic [7:0]  waits;
    logic [15:0] id;
  } ahb_request_t;

  ahb_request_t ahb_queue [$];
  ahb_request_t address_phase;
  ahb_request_t data_phase;
  bit address_valid = 1'b0;
  bit data_valid = 1'b0;
  bit error_first = 1'b0;
  bit fabric_reset_seen = 1'b0;
  int other_waits_left = 0;
  int data_waits = 0;
  bit iterations_wait_noted = 1'b0;
  logic other_ready = 1'b1;
  logic select_dut = 1'b0;
  logic select_other = 1'b0;
  int ahb_next_id = 0;
  bit ahb_done [int];
  bit ahb_error [int];
  bit ahb_aborted [int];
  logic [31:0] ahb_rdata [int];
  realtime ahb_time [int];

  assign ahb_hready = select_dut ? ahb_hreadyout : (select_other ? other_ready : 1'b1);

  function automatic void ahb_complete(int id, bit error, logic [31:0] rdata, bit aborted);
    ahb_done[id] = 1'b1;
    ahb_error[id] = error;
    ahb_rdata[id] = rdata;
    ahb_aborted[id] = aborted;
    ahb_time[id] = $realtime;
  endfunction

  always @(posedge fabric_clk) begin
    bit owned;
    bit owned_read;
    bit hready_now;
    if (!fabric_rst_n) begin
      if (ahb_hreadyout !== 1'b0 && fabric_cycle > 3) fail("ahb_hreadyout is high during fabric reset");
      if (!fabric_reset_seen) begin
        if (address_valid) ahb_complete(int'(address_phase.id), 1'b0, 32'd0, 1'b1);
        if (data_valid) ahb_complete(int'(data_phase.id), 1'b0, 32'd0, 1'b1);
        foreach (ahb_queue[k]) ahb_complete(int'(ahb_queue[k].id), 1'b0, 32'd0, 1'b1);
        ahb_queue.delete();
      end
      fabric_reset_seen = 1'b1;
      address_valid = 1'b0;
      data_valid = 1'b0;
      error_first = 1'b0;
    end else begin
      if (fabric_reset_seen) fabric_release_cycle = fabric_cycle;
      fabric_reset_seen = 1'b0;
      hready_now = ahb_hready;
      owned = data_valid && data_phase.to_dut;
      owned_read = owned && !data_phase.write;

      // data phase
      if (owned) begin
        if (ahb_hresp) begin
          if (!ahb_hreadyout) begin
            if (error_first) fail("ERROR response held its first cycle twice");
            error_first = 1'b1;
          end else begin
            if (!error_first) fail($sformatf("ERROR response to 0x%03h without its first cycle", data_phase.addr));
            ahb_complete(int'(data_phase.id), 1'b1, 32'd0, 1'b0);
            data_valid = 1'b0;
            error_first = 1'b0;
          end
        end else begin
          if (error_first) fail("ahb_hresp fell in the second cycle of an ERROR response");
          error_first = 1'b0;
          if (ahb_hreadyout) begin
            ahb_complete(int'(data_phase.id), 1'b0, ahb_hrdata, 1'b0);
            data_valid = 1'b0;
          end else begin
            data_waits++;
            if (data_phase.write && data_phase.addr == ADDR_ITERATIONS && data_waits == 1) begin
              if (!iterations_wait_noted) note("a write to ITERATIONS takes one wait state");
              iterations_wait_noted = 1'b1;
            end else if (fabric_cycle - fabric_release_cycle > 6) begin
              fail($sformatf("wait state on a transfer to 0x%03h outside a reset", data_phase.addr));
            end
          end
        end
      end else if (data_valid && hready_now) begin
        ahb_complete(int'(data_phase.id), 1'b0, 32'd0, 1'b0);
        data_valid = 1'b0;
      end

      // slave outputs outside its own data phases
      if (!owned_read && ahb_hrdata !== 32'd0) fail($sformatf("ahb_hrdata is 0x%08h outside a read data phase", ahb_hrdata));
      if (!owned && fabric_cycle - fabric_release_cycle > 4 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
        fail("the idle slave does not answer ready and OKAY");

      // address phase
      if (address_valid && hready_now) begin
        if (address_phase.trans[1]) begin
          data_phase = address_phase;
          data_valid = 1'b1;
          data_waits = 0;
          other_waits_left = int'(address_phase.waits);
        end else begin
          ahb_complete(int'(address_phase.id), 1'b0, 32'd0, 1'b0);
        end
        address_valid = 1'b0;
      end
    end
  end

  always @(negedge fabric_clk) begin
    if (fabric_rst_n && !address_valid && ahb_queue.size() > 0) begin
      address_phase = ahb_queue.pop_front();
      address_valid = 1'b1;
    end
    if (address_valid) begin
      ahb_hsel = address_phase.to_dut;
      ahb_haddr = address_phase.addr;
      ahb_htrans = address_phase.trans;
      ahb_hwrite = address_phase.write;
      ahb_hsize = address_phase.size;
    end else begin
      ahb_hsel = 1'b0;
      ahb_haddr = 12'd0;
      ahb_htrans = 2'd0;
      ahb_hwrite = 1'b0;
      ahb_hsize = 3'd2;
    end

    // junk on the write bus outside write data phases catches an early capture
    ahb_hwdata = data_valid && data_phase.write ? data_phase.wdata : 32'hA5C3_0000 ^ 32'(fabric_cycle);
    select_dut = data_valid && data_phase.to_dut;
    select_other = data_valid && !data_phase.to_dut;
    if (select_other) begin
      other_ready = other_waits_left == 0;
      if (other_waits_left > 0) other_waits_left--;
    end else begin
      other_ready = 1'b1;
    end
  end

  function automatic int ahb_issue(bit to_dut, logic [1:0] trans, bit write, logic [11:0] addr, logic [2:0] size,
                                   logic [31:0] wdata, int waits);
    ahb_request_t request;
    request.to_dut = to_dut;
    request.trans = trans;
    request.write = write;
    request.addr = addr;
    request.size = size;
    request.wdata = wdata;
    request.waits = 8'(waits);
    request.id = 16'(ahb_next_id);
    ahb_queue.push_back(request);
    ahb_next_id++;
    return ahb_next_id - 1;
  endfunction

  task automatic ahb_wait(int id);
    longint limit = fabric_cycle + 200;
    while (!ahb_done.exists(id) && fabric_cycle < limit) @(posedge fabric_clk);
    if (!ahb_done.exists(id)) begin
      fail($sformatf("AHB transfer %0d never completed", id));
      ahb_complete(id, 1'b1, 32'd0, 1'b1);
    end
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    int id = ahb_issue(1'b1, 2'b10, 1'b1, addr, 3'd2, data, 0);
    ahb_wait(id);
    if (ahb_error[id]) fail($sformatf("write of 0x%08h to 0x%03h got ERROR", data, addr));
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    int id = ahb_issue(1'b1, 2'b10, 1'b0, addr, 3'd2, 32'd0, 0);
    ahb_wait(id);
    if (ahb_error[id]) fail($sformatf("read of 0x%03h got ERROR", addr));
    data = ahb_rdata[id];
  endtask

  task automatic reg_expect(logic [11:0] addr, logic [31:0] expected, string what);
    logic [31:0] value;
    reg_read(addr, value);
    if (value !== expected) fail($sformatf("%s at 0x%03h reads 0x%08h, expected 0x%08h", what, addr, value, expected));
  endtask

  task automatic wait_config();
    logic [31:0] status = 32'd0;
    for (int poll = 0; poll < 200; poll++) begin
      reg_read(ADDR_STATUS, status);
      if (status[1:0] == 2'b10) return;
    end
    fail($sformatf("STATUS stays 0x%08h, the core never acknowledged the configuration", status));
  endtask

  // configuration shadow
  int shadow_threshold = 3072;
  int shadow_iterations = 8;

  task automatic configure(int threshold, int iterations);
    if (threshold != shadow_threshold) reg_write(ADDR_THRESHOLD, 32'(threshold));
    if (iterations != shadow_iterations) reg_write(ADDR_ITERATIONS, 32'(iterations));
    shadow_threshold = threshold;
    shadow_iterations = iterations;
    wait_config();
  endtask

  task automatic configure_record(int record);
    configure(record_threshold(record), record_iterations(record));
  endtask

  task automatic check_counters(string when);
    logic [31:0] value;
    wait_fabric(30);
    reg_read(ADDR_ENC_DROPS, value);
    if (value != 32'(expected_enc_drops)) fail($sformatf("ENC_DROPS %s is %0d, expected %0d", when, value, expected_enc_drops));
    reg_read(ADDR_ENC_PADS, value);
    if (value != 32'(expected_enc_pads)) fail($sformatf("ENC_PADS %s is %0d, expected %0d", when, value, expected_enc_pads));
    reg_read(ADDR_SYM_MISSES, value);
    if (value != 32'(expected_sym_misses)) fail($sformatf("SYM_MISSES %s is %0d, expected %0d", when, value, expected_sym_misses));
    reg_read(ADDR_IQ_DROPS, value);
    if (value != 32'(expected_iq_drops)) fail($sformatf("IQ_DROPS %s is %0d, expected %0d", when, value, expected_iq_drops));
  endtask

  // Fabric edges strictly between two times, the later one a fabric edge itself. The small offset
  // absorbs rounding, so an edge that falls exactly on the earlier time is not counted.
  function automatic int fabric_edges_between(realtime earlier, realtime later);
    return int'($ceil((later - earlier) / FABRIC_PERIOD - 1.0e-6)) - 1;
  endfunction

  // A count reaches the fabric only through the status handshake, whose request passes two
  // synchronizer flip-flops before the capture. So a read can show a stray beat's drop only when at
  // least three fabric edges lie between the beat and the read.
  task automatic check_drop_crossing(int base, int reads);
    int first;
    int changes = 0;
    int early = 0;
    int closest = 1000;
    int last = base;
    string first_early = "";
    for (int k = 0; k < reads; k++) begin
      int id = ahb_issue(1'b1, 2'b10, 1'b0, ADDR_ENC_DROPS, 3'd2, 32'd0, 0);
      if (k == 0) first = id;
    end
    for (int id = first; id < first + reads; id++) ahb_wait(id);

    for (int id = first; id < first + reads; id++) begin
      int value = int'(ahb_rdata[id]);
      int stray = value - base;
      int edges;
      if (ahb_error[id] || ahb_aborted[id]) begin
        fail($sformatf("poll %0d of ENC_DROPS got no data", id - first));
        continue;
      end
      if (value < last) fail($sformatf("ENC_DROPS went back from %0d to %0d", last, value));
      if (value != last) changes++;
      last = value;
      if (stray <= 0) continue;
      if (stray > strays_taken || stray > MAX_STRAYS || stray_taken[stray - 1] >= ahb_time[id]) begin
        fail($sformatf("ENC_DROPS reads %0d before stray beat %0d was taken", value, stray));
        continue;
      end
      edges = fabric_edges_between(stray_taken[stray - 1], ahb_time[id]);
      if (edges < closest) closest = edges;
      if (edges < 3) begin
        if (early == 0)
          first_early = $sformatf("ENC_DROPS reads %0d with %0d fabric edges after stray beat %0d was taken", value, edges, stray);
        early++;
      end
    end
    if (early > 0) fail($sformatf("%s, too soon for the status crossing (%0d such polls)", first_early, early));
    if (changes < 20) fail($sformatf("ENC_DROPS changed only %0d times in %0d polls", changes, reads));
    note($sformatf("status crossing: ENC_DROPS changed %0d times in %0d polls, at least %0d fabric edges after the beat",
                   changes, reads, closest));
  endtask

  // symbol timing
  int butterflies = 0;
  longint symbol_ratio_permille = 1000;

  function automatic longint symbol_estimate(int iterations, int lanes);
    if (lanes == 1) return 64'd6243 + 64'd11453 * iterations;
    return 64'd3171 + 64'd5821 * iterations;
  endfunction

  function automatic longint symbol_wait_cycles(int iterations);
    return symbol_estimate(iterations, butterflies) * (symbol_ratio_permille + 20) / 1000 + 128;
  endfunction

  function automatic bit symbol_fits(longint cycles, int iterations, int lanes);
    longint estimate = symbol_estimate(iterations, lanes);
    return cycles > estimate - estimate / 20 - 64 && cycles < estimate + estimate / 20 + 64;
  endfunction

  // The first symbol after power-up is timed by polling SYMBOL_CYCLES, which reads 0 until a symbol
  // finishes. Its value tells one butterfly from two, and later symbols are timed from it.
  task automatic measure_symbol(int iterations, output longint cycles);
    logic [31:0] value = 32'd0;
    longint limit = core_cycle + 2 * symbol_estimate(iterations, 1) + 20000;
    while (value == 32'd0 && core_cycle < limit) begin
      wait_fabric(24);
      reg_read(ADDR_SYMBOL_CYCLES, value);
    end
    cycles = longint'(value);
    if (value == 32'd0) begin
      fail($sformatf("SYMBOL_CYCLES stays 0, the symbol with %0d iterations never finished", iterations));
      butterflies = 1;
    end else if (symbol_fits(cycles, iterations, 2)) begin
      butterflies = 2;
    end else if (symbol_fits(cycles, iterations, 1)) begin
      butterflies = 1;
    end else begin
      fail($sformatf("SYMBOL_CYCLES is %0d for %0d iterations, which fits neither one butterfly (%0d) nor two (%0d)",
                     cycles, iterations, symbol_estimate(iterations, 1), symbol_estimate(iterations, 2)));
      butterflies = 1;
    end
    if (cycles > symbol_estimate(iterations, butterflies))
      symbol_ratio_permille = cycles * 1000 / symbol_estimate(iterations, butterflies);
    note($sformatf("SYMBOL_CYCLES %0d for %0d iterations, %0d butterflies", cycles, iterations, butterflies));
  endtask

  task automatic wait_symbol(int iterations);
    longint measured;
    if (butterflies == 0) measure_symbol(iterations, measured);
    else wait_core(symbol_wait_cycles(iterations));
    wait_core(MAP_CYCLES);
  endtask

  task automatic check_symbol_cycles(int iterations);
    logic [31:0] value;
    reg_read(ADDR_SYMBOL_CYCLES, value);
    if (!symbol_fits(longint'(value), iterations, butterflies))
      fail($sformatf("SYMBOL_CYCLES is %0d after a symbol with %0d iterations, expected about %0d", value, iterations,
                     symbol_estimate(iterations, butterflies)));
  endtask

  // power-up and core reset
  task automatic power_up(int levels, int threshold, int iterations);
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    wait_fabric(3);
    @(posedge fabric_clk);
    #3 fabric_rst_n = 1'b1;
    wait_fabric(4);
    if (levels != 0) reg_write(ADDR_LEVELS, 32'(levels));
    configure_without_wait(threshold, iterations);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_release_cycle = core_cycle;
    wait_config();
  endtask

  task automatic configure_without_wait(int threshold, int iterations);
    if (threshold != shadow_threshold) reg_write(ADDR_THRESHOLD, 32'(threshold));
    if (iterations != shadow_iterations) reg_write(ADDR_ITERATIONS, 32'(iterations));
    shadow_threshold = threshold;
    shadow_iterations = iterations;
  endtask

  task automatic core_reset_begin();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    periods_queued -= expect_record.size();
    flush_periods();
    clear_expected_counters();
  endtask

  // Releases core reset and strobes in the first cycle after the reset synchronizer lets go,
  // the third rising edge after core_rst_n rises.
  task automatic core_reset_end_with_strobe();
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_release_cycle = core_cycle;
    repeat (2) @(negedge core_clk);
    first_beat_noted = 1'b0;
    expect_record.push_back(-1);
    expect_length.push_back(PERIOD);
    expected_sym_misses++;
    periods_queued++;
    sym_strobe = 1'b1;
    @(negedge core_clk);
    strobe_cycle = core_cycle - 1;
    sym_strobe = 1'b0;
  endtask

  // runs

  task automatic run_workload();
    int record;
    longint cycles;
    watchdog_limit = 1200000;
    load_case("workload");
    power_up(8'hA5, 2000, 32);
    enc_gap_percent = 10;
    enc_release(1);
    wait_segment();
    enc_release(1);
    wait_core(MAP_CYCLES);

    record = take_record();
    strobe(ZERO);
    measure_symbol(32, cycles);
    $display("FIGURE symbol_cycles %0d", cycles);
    wait_core(MAP_CYCLES);

    strobe(record);
    record = take_record();
    wait_symbol(32);
    strobe(record);
    wait_drained();
    check_symbol_cycles(32);
    check_counters("after the workload");
  endtask

  task automatic run_levels_sweep(string name, int levels);
    int record;
    watchdog_limit = 400000;
    load_case(name);
    record = take_record();
    power_up(levels, record_threshold(record), record_iterations(record));
    enc_release(1);
    wait_segment();
    wait_core(MAP_CYCLES);
    strobe(ZERO);

    for (int k = 0; k < 5; k++) begin
      int next;
      wait_symbol(record_iterations(record));
      if (k == 4) begin
        strobe(record);
      end else begin
        next = take_record();
        configure_record(next);
        strobe(record);
        record = next;
      end
    end
    wait_drained();
    check_counters($sformatf("after the %s symbols", name));
  endtask

  task automatic run_levels();
    int record;
    watchdog_limit = 800000;
    load_case("levels");
    power_up(8'h1E, 2000, 0);
    enc_release(1);
    wait_segment();

    // new levels while the frame fills; the next frame opens after they reach the core
    reg_write(ADDR_LEVELS, 32'h0000_00C1);
    wait_config();
    enc_release(2);
    wait_segment_done(1);
    wait_core(MAP_CYCLES);
    record = take_record();
    strobe(ZERO);

    for (int k = 1; k < 34; k++) begin
      int next = take_record();
      wait_symbol(record_iterations(record));
      configure_record(next);
      strobe(record);
      record = next;
    end
    wait_symbol(record_iterations(record));
    strobe(record);
    wait_drained();
    check_counters("after both frames");
  endtask

  task automatic run_frames();
    int record;
    watchdog_limit = 1000000;
    load_case("frames");
    power_up(8'hE1, 1600, 0);

    // three stray beats, then a frame one layer-1 beat short
    enc_release(1);
    wait_segment();
    expected_enc_drops = 3;
    check_counters("after the stray beats");

    // the next frame's first beat pads the short one
    enc_release(2);
    expected_enc_pads = 1;
    while (beat_pointer <= segment_end[0] + 1) @(posedge core_clk);
    wait_core(MAP_CYCLES);
    record = take_record();
    strobe(ZERO);
    for (int k = 1; k < 66; k++) begin
      int next = take_record();
      wait_symbol(0);
      strobe(record);
      record = next;
    end
    wait_symbol(0);
    strobe(record);
    expected_enc_drops = 5;
    wait_drained();
    check_counters("after the three frames");

    // stray beats until ENC_DROPS stops at its limit, polled while the count climbs
    enc_stray_left = 65600;
    check_drop_crossing(expected_enc_drops, 800);
    wait (enc_stray_left == 0);
    expected_enc_drops = 65535;
    check_counters("after 65,600 stray beats");
  endtask

  task automatic run_idle();
    int first_record;
    int second_record;
    logic [31:0] value;
    longint late_symbol;
    watchdog_limit = 400000;
    load_case("idle");
    power_up(8'h3C, 1700, 1);

    // beats that arrive one at a time while every unit is idle
    enc_long_gaps = 24;
    enc_release(1);
    wait_segment();
    wait_core(MAP_CYCLES + 3000);

    first_record = take_record();
    strobe(ZERO);
    wait_symbol(1);
    wait_core(3000);

    // a strobe that finds the engine busy queues a zero period and the late symbol is lost
    configure(1700, 2);
    strobe(first_record);
    wait_core(2500);
    strobe(ZERO);
    late_symbol = symbol_wait_cycles(2) - 2500;
    wait_core(late_symbol > 0 ? late_symbol : 0);
    wait_core(MAP_CYCLES + 3000);
    reg_read(ADDR_SYMBOL_CYCLES, value);
    if (symbol_fits(longint'(value), 1, butterflies))
      note("SYMBOL_CYCLES kept the last symbol that was output, not the discarded one");
    else if (!symbol_fits(longint'(value), 2, butterflies))
      fail($sformatf("SYMBOL_CYCLES is %0d after the discarded two-iteration symbol", value));

    second_record = take_record();
    configure_record(second_record);
    strobe(ZERO);
    wait_symbol(1);
    wait_core(3000);
    strobe(second_record);
    wait_drained();
    check_counters("after the idle strobes");
  endtask

  task automatic run_reset_core();
    int record;
    int accepted_at_reset;
    watchdog_limit = 700000;
    load_case("reset_core");
    power_up(8'h0F, 1700, 1);
    enc_release(1);
    wait_segment();

    // the second frame trickles in so that the reset finds it half written
    enc_gap_percent = 98;
    enc_release(1);
    wait_core(MAP_CYCLES);
    record = take_record();
    strobe(ZERO);
    wait_symbol(1);
    strobe(record);
    record = take_record();
    wait_symbol(1);
    strobe(record);
    wait_core(300);
    if (beats_left() < 100) fail("the second frame was complete before the core reset");

    // core reset while a period drains, a symbol runs and a frame fills
    core_reset_begin();
    accepted_at_reset = enc_accepted;
    strobe(NOTHING);
    wait_core(16);
    reg_expect(ADDR_THRESHOLD, 32'd1700, "THRESHOLD during core reset");
    reg_expect(ADDR_ITERATIONS, 32'd1, "ITERATIONS during core reset");
    reg_expect(ADDR_LEVELS, 32'h0000_000F, "LEVELS during core reset");
    enc_gap_percent = 0;
    strobe(NOTHING);
    core_reset_end_with_strobe();

    // the rest of the broken frame has no enc_first and is dropped
    wait_config();
    wait_segment();
    expected_enc_drops = enc_accepted - accepted_at_reset;
    reg_expect(ADDR_SYMBOL_CYCLES, 32'd0, "SYMBOL_CYCLES after core reset");
    check_counters("after the first core reset");
    enc_release(1);
    wait_segment();
    wait_core(MAP_CYCLES);

    record = take_record();
    strobe(ZERO);
    wait_symbol(1);
    strobe(record);
    record = take_record();
    wait_symbol(1);
    strobe(record);
    wait_drained();
    check_counters("after the frame that follows the core reset");

    // The registers hold 64-QAM levels while the core's own copy returns to its reset value. The
    // next frame's enc_first beat waits at the port from the first cycle after the reset.
    core_reset_begin();
    strobe(NOTHING);
    enc_gap_percent = 50;
    enc_release(1);
    wait_core(20);
    core_reset_end_with_strobe();

    // zero periods while the first frame fills
    while (beats_left() > 300) begin
      wait_core(1150);
      if (beats_left() > 100) strobe(ZERO);
    end
    wait_segment();
    wait_config();
    check_counters("while the first frame after the second core reset fills");
    wait_core(MAP_CYCLES);

    record = take_record();
    strobe(ZERO);
    wait_symbol(1);
    strobe(record);
    record = take_record();
    wait_symbol(1);
    strobe(record);
    wait_drained();
    check_counters("after the first frame that follows the second core reset");
  endtask

  task automatic run_reset_fabric();
    int record;
    int next;
    int group;
    int id;
    int status_id;
    int misses_id;
    watchdog_limit = 400000;
    load_case("reset_fabric");
    power_up(8'h81, 1900, 1);
    enc_release(1);
    wait_segment();
    wait_core(MAP_CYCLES);
    record = take_record();
    strobe(ZERO);

    // fabric reset in the middle of register traffic
    for (int k = 0; k < 4; k++) id = ahb_issue(1'b1, 2'b10, 1'b0, ADDR_ENC_DROPS, 3'd2, 32'd0, 0);
    wait_fabric(3);
    @(negedge fabric_clk);
    fabric_rst_n = 1'b0;
    wait_fabric(4);

    // a read in the first cycle after the reset ends, two status reads right behind it
    id = ahb_issue(1'b1, 2'b10, 1'b0, ADDR_THRESHOLD, 3'd2, 32'd0, 0);
    status_id = ahb_issue(1'b1, 2'b10, 1'b0, ADDR_STATUS, 3'd2, 32'd0, 0);
    misses_id = ahb_issue(1'b1, 2'b10, 1'b0, ADDR_SYM_MISSES, 3'd2, 32'd0, 0);
    @(posedge fabric_clk);
    #3 fabric_rst_n = 1'b1;
    ahb_wait(misses_id);
    if (ahb_error[id] || ahb_aborted[id] || ahb_rdata[id] != 32'h0000_0C00)
      fail($sformatf("read of THRESHOLD in the first cycle after fabric reset gave 0x%08h (error %0d)", ahb_rdata[id], ahb_error[id]));

    // The fabric reset clears the status copies and the synchronizer of the status request. The
    // core's values come back only after the request has passed both flip-flops and been captured,
    // so the first three data phases after the synchronized reset still read the reset values.
    if (ahb_time[misses_id] - ahb_time[id] > 2.5 * FABRIC_PERIOD)
      fail("the status reads after fabric reset did not follow the first read back to back");
    if (ahb_error[status_id] || ahb_aborted[status_id] || ahb_rdata[status_id] != 32'd0)
      fail($sformatf("STATUS reads 0x%08h right after fabric reset, sooner than the status crossing can carry CFG_VALID",
                     ahb_rdata[status_id]));
    if (ahb_error[misses_id] || ahb_aborted[misses_id] || ahb_rdata[misses_id] != 32'd0)
      fail($sformatf("SYM_MISSES reads %0d right after fabric reset, sooner than the status crossing can carry it",
                     ahb_rdata[misses_id]));

    shadow_threshold = 3072;
    shadow_iterations = 8;
    reg_expect(ADDR_ITERATIONS, 32'd8, "ITERATIONS after fabric reset");
    reg_expect(ADDR_LEVELS, 32'd0, "LEVELS after fabric reset");
    reg_expect(ADDR_ID, 32'h504F_4631, "ID after fabric reset");
    wait_config();

    // the core keeps its last snapshot
    wait_symbol(1);
    strobe(record);
    record = take_record();
    next = take_record();
    configure_record(next);
    wait_symbol(1);
    strobe(record);
    record = next;

    // fabric reset right behind two register writes, while their snapshot may be in flight
    wait_core(1000);
    id = ahb_issue(1'b1, 2'b10, 1'b1, ADDR_THRESHOLD, 3'd2, 32'd2100, 0);
    id = ahb_issue(1'b1, 2'b10, 1'b1, ADDR_ITERATIONS, 3'd2, 32'd0, 0);
    ahb_wait(id);
    #3 fabric_rst_n = 1'b0;
    wait_fabric(4);
    @(posedge fabric_clk);
    #3 fabric_rst_n = 1'b1;
    shadow_threshold = 3072;
    shadow_iterations = 8;
    wait_fabric(6);
    wait_config();
    reg_expect(ADDR_THRESHOLD, 32'h0000_0C00, "THRESHOLD after the second fabric reset");

    wait_symbol(2);
    group = take_record();
    strobe(record);
    wait_symbol(2);
    record = take_record();
    configure_record(record);
    strobe(group);
    wait_symbol(1);
    strobe(record);
    wait_drained();
    if (period_matched[4] >= 0)
      note($sformatf("after the fabric reset the core ran with %s", describe_period(group + period_matched[4])));
    check_counters("after the fabric resets");
  endtask

  task automatic run_backpressure();
    int record;
    int cut_period;
    longint interval;
    longint cut_strobe;
    int delivered;
    logic [31:0] value;
    watchdog_limit = 400000;
    load_case("backpressure");
    power_up(8'h66, 1500, 0);
    enc_gap_percent = 35;
    set_ready(READY_RANDOM, 70, 1);
    enc_release(1);
    wait_segment();
    wait_core(MAP_CYCLES);

    record = take_record();
    strobe(ZERO);
    wait_symbol(0);
    interval = symbol_wait_cycles(0) + MAP_CYCLES + 2;
    strobe(record);
    record = take_record();
    wait_symbol(0);
    strobe(record);
    record = take_record();
    wait_symbol(0);

    // paced so that the period still drains at the next strobe, but within 2,048 cycles of it
    strobe(record);
    set_ready(READY_PACED, 0, interval + 800);
    record = take_record();
    wait_symbol(0);
    strobe(record, 1'b1);
    cut_period = periods_queued - 1;
    wait_period_done(cut_period - 1);

    // paced so slowly that the next period is cut off, and a waiting period is dropped whole
    set_ready(READY_PACED, 0, 4 * interval);
    wait_core(interval - (core_cycle - strobe_cycle));
    strobe(NOTHING);
    cut_strobe = strobe_cycle;
    wait_core(12);
    strobe(ZERO);

    // a sample offered just before the cut waits for iq_ready and must still leave
    wait_core(2000 - 14);
    set_ready(READY_LOW, 0, 1);
    wait_core(300);
    set_ready(READY_ALWAYS, 100, 1);
    wait_fabric(30);
    reg_read(ADDR_IQ_DROPS, value);
    delivered = 2 * PERIOD - int'(value);
    if (delivered <= 0 || delivered >= PERIOD) begin
      fail($sformatf("IQ_DROPS is %0d, expected one whole period and the tail of a cut one", value));
      delivered = PERIOD;
    end
    expected_iq_drops = int'(value);
    expect_length[0] = delivered;

    // the symbol started before the burst had its one chance and is lost
    record = take_record();
    wait_symbol(0);
    strobe(ZERO);
    wait_symbol(0);
    strobe(record);
    wait_drained();

    if (got_offer[period_start[cut_period] + delivered - 1] > cut_strobe + 2048 + 40)
      fail($sformatf("the cut period's last sample was offered %0d cycles after the strobe",
                     got_offer[period_start[cut_period] + delivered - 1] - cut_strobe));
    if (got_offer[period_start[cut_period] + delivered] < cut_strobe + 2048 - 40)
      fail($sformatf("the period was cut %0d cycles after the strobe, before the 2,048 allowed",
                     got_offer[period_start[cut_period] + delivered] - cut_strobe));
    note($sformatf("cut period delivered %0d samples, its last offered %0d cycles after the strobe, the next period's first %0d",
                   delivered, got_offer[period_start[cut_period] + delivered - 1] - cut_strobe,
                   got_offer[period_start[cut_period] + delivered] - cut_strobe));
    check_counters("after the back-pressure periods");

    // a burst of strobes while the engine is busy drops every waiting period, until IQ_DROPS stops at its limit
    strobe(ZERO);
    for (int k = 1; k < 63; k++) begin
      strobe(NOTHING);
      expected_sym_misses++;
    end
    strobe(ZERO);
    expected_iq_drops = 65535;
    wait_drained();
    check_counters("after a burst of 64 strobes");
  endtask

  task automatic expect_error(logic [1:0] trans, bit write, logic [11:0] addr, logic [2:0] size, logic [31:0] data,
                              string what);
    int id = ahb_issue(1'b1, trans, write, addr, size, data, 0);
    ahb_wait(id);
    if (!ahb_error[id]) fail($sformatf("%s got OKAY, expected ERROR", what));
  endtask

  task automatic run_ahb();
    int id;
    int first;
    watchdog_limit = 200000;
    power_up(0, 3072, 8);

    // reset values
    reg_expect(ADDR_ID, 32'h504F_4631, "ID");
    reg_expect(ADDR_THRESHOLD, 32'h0000_0C00, "THRESHOLD reset value");
    reg_expect(ADDR_ITERATIONS, 32'd8, "ITERATIONS reset value");
    reg_expect(ADDR_LEVELS, 32'd0, "LEVELS reset value");
    reg_expect(ADDR_STATUS, 32'd2, "STATUS after power-up");
    reg_expect(ADDR_ENC_DROPS, 32'd0, "ENC_DROPS reset value");
    reg_expect(ADDR_ENC_PADS, 32'd0, "ENC_PADS reset value");
    reg_expect(ADDR_SYM_MISSES, 32'd0, "SYM_MISSES reset value");
    reg_expect(ADDR_IQ_DROPS, 32'd0, "IQ_DROPS reset value");
    reg_expect(ADDR_SYMBOL_CYCLES, 32'd0, "SYMBOL_CYCLES reset value");

    // unused bits
    reg_write(ADDR_THRESHOLD, 32'hFFFF_FFFF);
    reg_expect(ADDR_THRESHOLD, 32'h0000_FFFF, "THRESHOLD unused bits");
    reg_write(ADDR_LEVELS, 32'hFFFF_FF5A);
    reg_expect(ADDR_LEVELS, 32'h0000_005A, "LEVELS unused bits");
    reg_write(ADDR_ITERATIONS, 32'd32);
    reg_expect(ADDR_ITERATIONS, 32'd32, "ITERATIONS at its maximum");

    // back-to-back write and read of one register, then pending until the core has it
    id = ahb_issue(1'b1, 2'b10, 1'b1, ADDR_ITERATIONS, 3'd2, 32'd5, 0);
    first = ahb_issue(1'b1, 2'b10, 1'b0, ADDR_ITERATIONS, 3'd2, 32'd0, 0);
    id = ahb_issue(1'b1, 2'b10, 1'b0, ADDR_STATUS, 3'd2, 32'd0, 0);
    ahb_wait(id);
    if (ahb_rdata[first] != 32'd5) fail($sformatf("read right after a write returns %0d, expected 5", ahb_rdata[first]));
    if (ahb_rdata[id][0] != 1'b1) fail($sformatf("STATUS right after a write is 0x%08h, expected CFG_PENDING", ahb_rdata[id]));
    wait_config();

    // error responses change nothing
    expect_error(2'b10, 1'b0, 12'h014, 3'd2, 32'd0, "read of unmapped 0x014");
    expect_error(2'b10, 1'b1, 12'h034, 3'd2, 32'd1, "write of unmapped 0x034");
    expect_error(2'b10, 1'b0, 12'hFFC, 3'd2, 32'd0, "read of unmapped 0xFFC");
    expect_error(2'b10, 1'b1, 12'h804, 3'd2, 32'd1, "write of unmapped 0x804");
    expect_error(2'b10, 1'b1, ADDR_THRESHOLD, 3'd1, 32'd1, "halfword write to THRESHOLD");
    expect_error(2'b10, 1'b0, ADDR_THRESHOLD, 3'd0, 32'd0, "byte read of THRESHOLD");
    expect_error(2'b10, 1'b1, ADDR_LEVELS, 3'd3, 32'd1, "doubleword write to LEVELS");
    expect_error(2'b10, 1'b1, ADDR_THRESHOLD + 12'd1, 3'd2, 32'd1, "misaligned write at 0x005");
    expect_error(2'b10, 1'b0, ADDR_LEVELS + 12'd2, 3'd2, 32'd0, "misaligned read at 0x00E");
    expect_error(2'b10, 1'b1, ADDR_ID, 3'd2, 32'd1, "write to ID");
    expect_error(2'b10, 1'b1, ADDR_STATUS, 3'd2, 32'd3, "write to STATUS");
    expect_error(2'b10, 1'b1, ADDR_ENC_DROPS, 3'd2, 32'd1, "write to ENC_DROPS");
    expect_error(2'b10, 1'b1, ADDR_SYMBOL_CYCLES, 3'd2, 32'd1, "write to SYMBOL_CYCLES");
    expect_error(2'b10, 1'b1, ADDR_ITERATIONS, 3'd2, 32'd33, "ITERATIONS of 33");
    expect_error(2'b10, 1'b1, ADDR_ITERATIONS, 3'd2, 32'd63, "ITERATIONS of 63");
    reg_expect(ADDR_THRESHOLD, 32'h0000_FFFF, "THRESHOLD after refused writes");
    reg_expect(ADDR_ITERATIONS, 32'd5, "ITERATIONS after refused writes");
    reg_expect(ADDR_LEVELS, 32'h0000_005A, "LEVELS after refused writes");
    reg_expect(ADDR_STATUS, 32'd2, "STATUS after refused writes");
    reg_expect(ADDR_ID, 32'h504F_4631, "ID after a refused write");

    // an ERROR response with a legal write right behind it
    first = ahb_issue(1'b1, 2'b10, 1'b1, ADDR_ITERATIONS, 3'd2, 32'd40, 0);
    id = ahb_issue(1'b1, 2'b10, 1'b1, ADDR_THRESHOLD, 3'd2, 32'd1234, 0);
    ahb_wait(id);
    if (!ahb_error[first] || ahb_error[id]) fail("ERROR then OKAY back to back answered wrongly");
    reg_expect(ADDR_THRESHOLD, 32'd1234, "THRESHOLD written right after an ERROR");

    // IDLE and BUSY transfers, and a write to another slave's select
    id = ahb_issue(1'b1, 2'b00, 1'b1, ADDR_THRESHOLD, 3'd2, 32'd77, 0);
    id = ahb_issue(1'b1, 2'b01, 1'b1, ADDR_THRESHOLD, 3'd2, 32'd78, 0);
    id = ahb_issue(1'b0, 2'b10, 1'b1, ADDR_THRESHOLD, 3'd2, 32'd79, 0);
    ahb_wait(id);
    reg_expect(ADDR_THRESHOLD, 32'd1234, "THRESHOLD after IDLE, BUSY and unselected transfers");

    // wait states from another slave hold our address phases off
    id = ahb_issue(1'b0, 2'b10, 1'b1, 12'h100, 3'd2, 32'hDEAD_BEEF, 5);
    id = ahb_issue(1'b1, 2'b10, 1'b1, ADDR_THRESHOLD, 3'd2, 32'd2222, 0);
    first = ahb_issue(1'b0, 2'b10, 1'b0, 12'h100, 3'd2, 32'd0, 3);
    id = ahb_issue(1'b1, 2'b10, 1'b0, ADDR_THRESHOLD, 3'd2, 32'd0, 0);
    ahb_wait(id);
    if (ahb_error[id] || ahb_rdata[id] != 32'd2222)
      fail($sformatf("read behind a wait state returned 0x%08h, expected 2222", ahb_rdata[id]));
    first = ahb_issue(1'b0, 2'b10, 1'b0, 12'h100, 3'd2, 32'd0, 4);
    id = ahb_issue(1'b1, 2'b10, 1'b1, 12'h040, 3'd2, 32'd0, 0);
    ahb_wait(id);
    if (!ahb_error[id]) fail("unmapped write behind a wait state got OKAY");
    wait_config();
    reg_expect(ADDR_STATUS, 32'd2, "STATUS at the end");
  endtask

  // run selection
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    $display("pechora_tb: run %s, core clock %0.3f ns", test_name, core_period_ns);
    case (test_name)
      "workload": run_workload();
      "qam16": run_levels_sweep("qam16", 8'h00);
      "qam64": run_levels_sweep("qam64", 8'hFF);
      "iterations": run_levels_sweep("iterations", 8'h5A);
      "levels": run_levels();
      "frames": run_frames();
      "idle": run_idle();
      "reset_core": run_reset_core();
      "reset_fabric": run_reset_fabric();
      "backpressure": run_backpressure();
      "ahb": run_ahb();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
