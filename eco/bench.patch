diff -ruN a/tb/pechora_tb.sv b/tb/pechora_tb.sv
--- a/tb/pechora_tb.sv
+++ b/tb/pechora_tb.sv
@@ -27,8 +27,17 @@
   localparam logic [11:0] ADDR_SYM_MISSES = 12'h028;
   localparam logic [11:0] ADDR_IQ_DROPS = 12'h02C;
   localparam logic [11:0] ADDR_SYMBOL_CYCLES = 12'h030;
+  localparam logic [11:0] ADDR_PEAK = 12'h034;
+  localparam logic [31:0] ID_VALUE = 32'h504F_4632;
+
+  // The bench runs from the project root, and the release 1.1 vectors are written in the patched copy.
+  localparam string CASES = "build/eco/src/tests/cases";
+
+  // PEAK may lag the output by about 12 fabric cycles through the status crossing; we allow 16.
+  localparam int PEAK_LAG = 16;
 
   localparam int ZERO = -1;
+  localparam int DROPPED = -2;
   localparam int NOTHING = -3;
 
   localparam int READY_ALWAYS = 0;
@@ -49,6 +58,7 @@
   longint fabric_cycle = 0;
   longint fabric_release_cycle = 0;
   longint core_release_cycle = 0;
+  realtime fabric_release_time = 0.0;
 
   // design ports
   logic        enc_valid = 1'b0;
@@ -159,14 +169,19 @@
   // vectors
   logic [19:0] beats [0:MAX_BEATS-1];
   logic [31:0] periods [0:RECORD*MAX_RECORDS-1];
+  logic [16:0] peaks [0:MAX_RECORDS-1];
   int segment_end [0:MAX_SEGMENTS-1];
   int segment_total = 0;
 
   task automatic load_case(string name);
     for (int i = 0; i < MAX_BEATS; i++) beats[i] = 20'hFFFFF;
     for (int i = 0; i < RECORD * MAX_RECORDS; i++) periods[i] = 32'd0;
-    $readmemh($sformatf("tests/cases/%s.beats.hex", name), beats);
-    $readmemh($sformatf("tests/cases/%s.periods.hex", name), periods);
+    for (int i = 0; i < MAX_RECORDS; i++) peaks[i] = 17'h1FFFF;
+    $readmemh($sformatf("%s/%s.beats.hex", CASES, name), beats);
+    $readmemh($sformatf("%s/%s.periods.hex", CASES, name), periods);
+    $readmemh($sformatf("%s/%s.peaks.hex", CASES, name), peaks);
+    for (int i = 0; i < MAX_RECORDS && periods[i * RECORD + 1][15:0] != 16'd0; i++)
+      if (peaks[i] > 17'h08000) fail($sformatf("record %0d has no peak in %s/%s.peaks.hex", i, CASES, name));
     segment_total = 0;
     for (int i = 0; i < MAX_BEATS && beats[i] != 20'hFFFFF; i++) begin
       if (beats[i][19]) begin
@@ -174,7 +189,7 @@
         segment_total++;
       end
     end
-    if (segment_total == 0) fail($sformatf("no encoder segments in tests/cases/%s.beats.hex", name));
+    if (segment_total == 0) fail($sformatf("no encoder segments in %s/%s.beats.hex", CASES, name));
   endtask
 
   function automatic int record_threshold(int record);
@@ -357,6 +372,7 @@
   longint got_offer [0:MAX_SAMPLES-1];
   bit got_streaming [0:MAX_SAMPLES-1];
   longint got_taken [0:MAX_SAMPLES-1];
+  realtime got_time [0:MAX_SAMPLES-1];
   longint last_period_end = -1;
   int got_count = 0;
   int check_index = 0;
@@ -391,12 +407,42 @@
     for (int k = 0; k < 4; k++) alternative_live[k] = record >= 0 ? k < record_alternatives(record) : k == 0;
   endfunction
 
+  // PEAK of each period as it ends, in order
+  realtime peak_time [$];
+  int peak_value [$];
+  int peak_reads = 0;
+  int peak_nonzero_reads = 0;
+
+  function automatic int sample_magnitude(logic [31:0] word);
+    int re = int'($signed(word[31:16]));
+    int im = int'($signed(word[15:0]));
+    if (re < 0) re = -re;
+    if (im < 0) im = -im;
+    return re > im ? re : im;
+  endfunction
+
+  // A whole period takes the model's PEAK. A cut one takes the largest magnitude of the model's
+  // samples that it sent, since how many leave depends on our own iq_ready.
+  function automatic int expected_peak(int record, int alternative, int length);
+    int peak = 0;
+    if (record < 0 || length == 0) return 0;
+    if (length == PERIOD) return int'(peaks[record + alternative]);
+    for (int position = 0; position < length; position++)
+      if (sample_magnitude(expected_sample(record, alternative, position)) > peak)
+        peak = sample_magnitude(expected_sample(record, alternative, position));
+    return peak;
+  endfunction
+
   function automatic void close_period();
+    int matched = 0;
     if (period_position > 0) last_period_end = got_taken[check_index - 1];
+    for (int k = 3; k >= 0; k--) if (alternative_live[k]) matched = k;
     if (period_count < 256) begin
       period_matched[period_count] = -1;
       for (int k = 3; k >= 0; k--) if (alternative_live[k]) period_matched[period_count] = k;
     end
+    peak_time.push_back(period_position > 0 ? got_time[check_index - 1] : $realtime);
+    peak_value.push_back(expected_peak(expect_record[0], matched, period_position));
     void'(expect_record.pop_front());
     void'(expect_length.pop_front());
     period_open = 1'b0;
@@ -485,6 +531,7 @@
           got_offer[got_count] = offer_cycle;
           got_streaming[got_count] = ready_mode == READY_ALWAYS;
           got_taken[got_count] = core_cycle;
+          got_time[got_count] = $realtime;
           got_count++;
         end
         iq_waiting = 1'b0;
@@ -525,6 +572,9 @@
       expect_record.push_back(-1);
       expect_length.push_back(PERIOD);
       expected_sym_misses++;
+    end else if (queued == DROPPED) begin
+      expect_record.push_back(-1);
+      expect_length.push_back(0);
     end else if (queued >= 0) begin
       expect_record.push_back(queued);
       expect_length.push_back(cut ? -1 : PERIOD);
@@ -602,7 +652,10 @@
       data_valid = 1'b0;
       error_first = 1'b0;
     end else begin
-      if (fabric_reset_seen) fabric_release_cycle = fabric_cycle;
+      if (fabric_reset_seen) begin
+        fabric_release_cycle = fabric_cycle;
+        fabric_release_time = $realtime;
+      end
       fabric_reset_seen = 1'b0;
       hready_now = ahb_hready;
       owned = data_valid && data_phase.to_dut;
@@ -826,6 +879,113 @@
                    changes, reads, closest));
   endtask
 
+  // PEAK reads
+  // A read may show a period's end once three fabric edges lie between the end and the read, as for
+  // the counters, and must show it PEAK_LAG fabric cycles after it. Within that window the value from
+  // before is allowed too, and so is 0 for PEAK_LAG cycles after a fabric reset.
+  function automatic void peak_allowed(realtime read_time, ref int allowed [$]);
+    int settled = 0;
+    allowed.delete();
+    foreach (peak_time[k]) begin
+      if (fabric_edges_between(peak_time[k], read_time) < 3) break;
+      if (read_time - peak_time[k] >= PEAK_LAG * FABRIC_PERIOD) settled = peak_value[k];
+      else allowed.push_back(peak_value[k]);
+    end
+    allowed.push_front(settled);
+    if (read_time - fabric_release_time < PEAK_LAG * FABRIC_PERIOD) allowed.push_back(0);
+  endfunction
+
+  function automatic int peak_settled();
+    int allowed [$];
+    peak_allowed($realtime, allowed);
+    return allowed[0];
+  endfunction
+
+  function automatic string peak_list(int allowed [$]);
+    string list = $sformatf("0x%04h", allowed[0]);
+    for (int k = 1; k < allowed.size(); k++) list = {list, $sformatf(" or 0x%04h", allowed[k])};
+    return list;
+  endfunction
+
+  function automatic void judge_peak(int id, int allowed [$], string when);
+    bit found = 1'b0;
+    peak_reads++;
+    if (ahb_error[id] || ahb_aborted[id]) begin
+      fail($sformatf("read of PEAK %s got no data (error %0d)", when, ahb_error[id]));
+      return;
+    end
+    foreach (allowed[k]) found |= ahb_rdata[id] == 32'(allowed[k]);
+    if (ahb_rdata[id] != 32'd0) peak_nonzero_reads++;
+    if (!found) fail($sformatf("PEAK %s reads 0x%08h, expected %s", when, ahb_rdata[id], peak_list(allowed)));
+  endfunction
+
+  task automatic check_peak(string when);
+    int allowed [$];
+    int id = ahb_issue(1'b1, 2'b10, 1'b0, ADDR_PEAK, 3'd2, 32'd0, 0);
+    ahb_wait(id);
+    peak_allowed(ahb_time[id], allowed);
+    judge_peak(id, allowed, when);
+  endtask
+
+  task automatic expect_peak(int value, string when);
+    int allowed [$];
+    int id = ahb_issue(1'b1, 2'b10, 1'b0, ADDR_PEAK, 3'd2, 32'd0, 0);
+    ahb_wait(id);
+    allowed.push_back(value);
+    judge_peak(id, allowed, when);
+  endtask
+
+  // Two back-to-back reads, the first with its address phase sampled at the first fabric edge after
+  // the first core cycle that follows a core reset (the third core edge after core_rst_n rises). The
+  // master drives an address at a falling edge, so the request is queued just after the falling edge
+  // before the last one.
+  task automatic reads_after_core_reset(realtime release_time, logic [11:0] first_address,
+                                        logic [11:0] second_address, output int first_id, output int second_id);
+    realtime first_core = release_time + 2.5 * core_period_ns;
+    realtime phase = FABRIC_START + FABRIC_PERIOD / 2.0;
+    realtime fabric_edge = phase + FABRIC_PERIOD * $ceil((first_core - phase) / FABRIC_PERIOD + 1.0e-6);
+    if (fabric_edge - 1.5 * FABRIC_PERIOD + 0.5 > $realtime) #(fabric_edge - 1.5 * FABRIC_PERIOD + 0.5 - $realtime);
+    first_id = ahb_issue(1'b1, 2'b10, 1'b0, first_address, 3'd2, 32'd0, 0);
+    second_id = ahb_issue(1'b1, 2'b10, 1'b0, second_address, 3'd2, 32'd0, 0);
+    ahb_wait(second_id);
+    if (ahb_time[first_id] - fabric_edge > FABRIC_PERIOD + 0.5 || ahb_time[first_id] - fabric_edge < FABRIC_PERIOD - 0.5)
+      fail($sformatf("bench timing: the read after core reset ended %0.1f ns after the first fabric edge",
+                     ahb_time[first_id] - fabric_edge));
+  endtask
+
+  // The first read still sees the value from before the reset, and so does every read until the
+  // status crossing has run after the core's first reload.
+  task automatic judge_reads_after_core_reset(int peak_id, int id_id, int value_before, string when);
+    int allowed [$];
+    if (value_before == 0) fail($sformatf("bench: PEAK is 0 before the reset, so the read %s tells nothing", when));
+    allowed.push_back(value_before);
+    judge_peak(peak_id, allowed, when);
+    if (ahb_error[id_id] || ahb_aborted[id_id] || ahb_rdata[id_id] != ID_VALUE)
+      fail($sformatf("ID %s reads 0x%08h (error %0d)", when, ahb_rdata[id_id], ahb_error[id_id]));
+  endtask
+
+  // Back-to-back reads of PEAK right after a core reset, until well after the status crossing has
+  // brought the cleared value. It must change once, from the value before the reset to 0.
+  task automatic poll_peak_after_core_reset(int value_before, string when);
+    int first = ahb_next_id;
+    int cleared = 0;
+    for (int k = 0; k < 24; k++) void'(ahb_issue(1'b1, 2'b10, 1'b0, ADDR_PEAK, 3'd2, 32'd0, 0));
+    ahb_wait(first + 23);
+    for (int id = first; id < first + 24; id++) begin
+      int allowed [$];
+      peak_allowed(ahb_time[id], allowed);
+      judge_peak(id, allowed, $sformatf("in poll %0d %s", id - first, when));
+      if (ahb_rdata[id] == 32'd0) cleared++;
+      else if (cleared > 0) fail($sformatf("PEAK returned to 0x%08h after reading 0 %s", ahb_rdata[id], when));
+    end
+    note($sformatf("PEAK polled 24 times %s, 0 from poll %0d", when, 24 - cleared));
+  endtask
+
+  function automatic void note_peak_reads();
+    note($sformatf("PEAK read and compared %0d times, %0d of them not 0", peak_reads, peak_nonzero_reads));
+    if (peak_nonzero_reads == 0) fail("no read of PEAK saw a value other than 0");
+  endfunction
+
   // symbol timing
   int butterflies = 0;
   longint symbol_ratio_permille = 1000;
@@ -923,6 +1083,10 @@
     @(negedge core_clk);
     core_rst_n = 1'b1;
     core_release_cycle = core_cycle;
+    // The core reloads the status holding registers no earlier than 15 core cycles after the
+    // release, so that is where its cleared PEAK enters the status crossing.
+    peak_time.push_back($realtime + 15.0 * core_period_ns);
+    peak_value.push_back(0);
     repeat (2) @(negedge core_clk);
     first_beat_noted = 1'b0;
     expect_record.push_back(-1);
@@ -955,13 +1119,17 @@
     $display("FIGURE symbol_cycles %0d", cycles);
     wait_core(MAP_CYCLES);
 
+    check_peak("after the zero period");
     strobe(record);
     record = take_record();
     wait_symbol(32);
+    check_peak("after the first symbol");
     strobe(record);
     wait_drained();
+    check_peak("after the second symbol");
     check_symbol_cycles(32);
     check_counters("after the workload");
+    note_peak_reads();
   endtask
 
   task automatic run_levels_sweep(string name, int levels);
@@ -978,6 +1146,7 @@
     for (int k = 0; k < 5; k++) begin
       int next;
       wait_symbol(record_iterations(record));
+      check_peak($sformatf("before symbol %0d leaves", record_symbol(record)));
       if (k == 4) begin
         strobe(record);
       end else begin
@@ -988,7 +1157,9 @@
       end
     end
     wait_drained();
+    check_peak("after the last symbol");
     check_counters($sformatf("after the %s symbols", name));
+    note_peak_reads();
   endtask
 
   task automatic run_levels();
@@ -1018,6 +1189,7 @@
     wait_symbol(record_iterations(record));
     strobe(record);
     wait_drained();
+    check_peak("after both frames");
     check_counters("after both frames");
   endtask
 
@@ -1050,6 +1222,7 @@
     strobe(record);
     expected_enc_drops = 5;
     wait_drained();
+    check_peak("after the three frames");
     check_counters("after the three frames");
 
     // stray beats until ENC_DROPS stops at its limit, polled while the count climbs
@@ -1101,12 +1274,16 @@
     wait_core(3000);
     strobe(second_record);
     wait_drained();
+    check_peak("after the idle strobes");
     check_counters("after the idle strobes");
   endtask
 
   task automatic run_reset_core();
     int record;
     int accepted_at_reset;
+    int peak_before;
+    int peak_id;
+    int id_id;
     watchdog_limit = 700000;
     load_case("reset_core");
     power_up(8'h0F, 1700, 1);
@@ -1124,10 +1301,12 @@
     record = take_record();
     wait_symbol(1);
     strobe(record);
-    wait_core(300);
+    check_peak("before the first core reset");
+    wait_core(280);
     if (beats_left() < 100) fail("the second frame was complete before the core reset");
 
     // core reset while a period drains, a symbol runs and a frame fills
+    peak_before = peak_settled();
     core_reset_begin();
     accepted_at_reset = enc_accepted;
     strobe(NOTHING);
@@ -1135,15 +1314,25 @@
     reg_expect(ADDR_THRESHOLD, 32'd1700, "THRESHOLD during core reset");
     reg_expect(ADDR_ITERATIONS, 32'd1, "ITERATIONS during core reset");
     reg_expect(ADDR_LEVELS, 32'h0000_000F, "LEVELS during core reset");
+    expect_peak(peak_before, "during core reset");
     enc_gap_percent = 0;
     strobe(NOTHING);
-    core_reset_end_with_strobe();
+    fork
+      begin
+        @(posedge core_rst_n);
+        reads_after_core_reset($realtime, ADDR_PEAK, ADDR_ID, peak_id, id_id);
+      end
+      core_reset_end_with_strobe();
+    join
+    judge_reads_after_core_reset(peak_id, id_id, peak_before, "in the first cycle after core reset");
+    poll_peak_after_core_reset(peak_before, "after core reset");
 
     // the rest of the broken frame has no enc_first and is dropped
     wait_config();
     wait_segment();
     expected_enc_drops = enc_accepted - accepted_at_reset;
     reg_expect(ADDR_SYMBOL_CYCLES, 32'd0, "SYMBOL_CYCLES after core reset");
+    expect_peak(0, "after core reset");
     check_counters("after the first core reset");
     enc_release(1);
     wait_segment();
@@ -1157,16 +1346,27 @@
     wait_symbol(1);
     strobe(record);
     wait_drained();
+    check_peak("after the frame that follows the core reset");
     check_counters("after the frame that follows the core reset");
 
     // The registers hold 64-QAM levels while the core's own copy returns to its reset value. The
     // next frame's enc_first beat waits at the port from the first cycle after the reset.
+    peak_before = peak_settled();
     core_reset_begin();
     strobe(NOTHING);
     enc_gap_percent = 50;
     enc_release(1);
+    expect_peak(peak_before, "during the second core reset");
     wait_core(20);
-    core_reset_end_with_strobe();
+    fork
+      begin
+        @(posedge core_rst_n);
+        reads_after_core_reset($realtime, ADDR_ID, ADDR_PEAK, id_id, peak_id);
+      end
+      core_reset_end_with_strobe();
+    join
+    judge_reads_after_core_reset(peak_id, id_id, peak_before, "in the first cycle after the second core reset");
+    poll_peak_after_core_reset(peak_before, "after the second core reset");
 
     // zero periods while the first frame fills
     while (beats_left() > 300) begin
@@ -1185,8 +1385,58 @@
     record = take_record();
     wait_symbol(1);
     strobe(record);
-    wait_drained();
+    check_peak("after the first frame that follows the second core reset");
     check_counters("after the first frame that follows the second core reset");
+
+    // third core reset, one and a half core cycles after the last transfer of the last period
+    reset_after_last_transfer();
+    check_counters("after the third core reset");
+    note_peak_reads();
+  endtask
+
+  // The core reset falls between the first and second rising edges after the edge that transfers
+  // the period's last sample. The period's value must never reach the fabric: reads show the value
+  // of the period before until the status crossing has run after the reset, and then 0.
+  task automatic reset_after_last_transfer();
+    int value_before;
+    int value_lost;
+    int peak_id;
+    int id_id;
+    int first;
+    realtime transfer_time;
+    if (expect_record.size() != 1) fail($sformatf("bench: %0d periods queued before the third core reset", expect_record.size()));
+    value_before = peak_value[peak_value.size() - 1];
+    wait (expect_record.size() == 0);
+    transfer_time = peak_time[peak_time.size() - 1];
+    if ($realtime != transfer_time) fail("bench timing: the wait for the last transfer woke after its edge");
+    value_lost = peak_value[peak_value.size() - 1];
+    if (value_before == 0 || value_lost == 0 || value_before == value_lost)
+      fail($sformatf("bench: PEAK is 0x%04h before the last period and 0x%04h for it, so the reads cannot tell them apart",
+                     value_before, value_lost));
+
+    // the lost period never becomes PEAK in the fabric
+    @(negedge core_clk);
+    core_reset_begin();
+    void'(peak_time.pop_back());
+    void'(peak_value.pop_back());
+    note($sformatf("core reset %0.2f core cycles after the last transfer, PEAK 0x%04h before it, 0x%04h lost",
+                   ($realtime - transfer_time) / core_period_ns, value_before, value_lost));
+    wait_core(16);
+    expect_peak(value_before, "during the third core reset");
+    fork
+      begin
+        @(posedge core_rst_n);
+        reads_after_core_reset($realtime, ADDR_PEAK, ADDR_ID, peak_id, id_id);
+      end
+      core_reset_end_with_strobe();
+    join
+    judge_reads_after_core_reset(peak_id, id_id, value_before, "in the first cycle after the third core reset");
+    first = ahb_next_id;
+    poll_peak_after_core_reset(value_before, "after the third core reset");
+    for (int id = first; id < ahb_next_id; id++)
+      if (ahb_rdata[id] == 32'(value_lost)) fail($sformatf("PEAK reads 0x%04h of the period lost in the third core reset", value_lost));
+    wait_drained();
+    expect_peak(0, "after the zero period that follows the third core reset");
   endtask
 
   task automatic run_reset_fabric();
@@ -1196,6 +1446,12 @@
     int id;
     int status_id;
     int misses_id;
+    int peak_id;
+    int draining;
+    int first_poll;
+    int value_before;
+    int value_period;
+    realtime reset_time;
     watchdog_limit = 400000;
     load_case("reset_fabric");
     power_up(8'h81, 1900, 1);
@@ -1238,7 +1494,7 @@
     shadow_iterations = 8;
     reg_expect(ADDR_ITERATIONS, 32'd8, "ITERATIONS after fabric reset");
     reg_expect(ADDR_LEVELS, 32'd0, "LEVELS after fabric reset");
-    reg_expect(ADDR_ID, 32'h504F_4631, "ID after fabric reset");
+    reg_expect(ADDR_ID, ID_VALUE, "ID after fabric reset");
     wait_config();
 
     // the core keeps its last snapshot
@@ -1251,20 +1507,40 @@
     strobe(record);
     record = next;
 
-    // fabric reset right behind two register writes, while their snapshot may be in flight
-    wait_core(1000);
+    // Fabric reset right behind two register writes, while their snapshot may be in flight. It is
+    // timed from the draining period, which ends while the fabric is in reset.
+    check_peak("before the second fabric reset");
+    draining = period_count;
+    while (!(period_count == draining && period_open && period_position >= PERIOD - 40)) @(posedge core_clk);
     id = ahb_issue(1'b1, 2'b10, 1'b1, ADDR_THRESHOLD, 3'd2, 32'd2100, 0);
     id = ahb_issue(1'b1, 2'b10, 1'b1, ADDR_ITERATIONS, 3'd2, 32'd0, 0);
     ahb_wait(id);
     #3 fabric_rst_n = 1'b0;
+    reset_time = $realtime;
+    if (period_count != draining) fail("bench timing: the period ended before the second fabric reset");
+    value_before = peak_value[peak_value.size() - 1];
     wait_fabric(4);
+    wait_period_done(draining);
+    value_period = peak_value[peak_value.size() - 1];
+    check_period_in_fabric_reset(reset_time, peak_time[peak_time.size() - 1], value_before, value_period);
+
+    // PEAK and ID in the first cycle after the reset, then PEAK back to back
+    peak_id = ahb_issue(1'b1, 2'b10, 1'b0, ADDR_PEAK, 3'd2, 32'd0, 0);
+    id = ahb_issue(1'b1, 2'b10, 1'b0, ADDR_ID, 3'd2, 32'd0, 0);
+    first_poll = ahb_next_id;
+    for (int k = 0; k < 24; k++) void'(ahb_issue(1'b1, 2'b10, 1'b0, ADDR_PEAK, 3'd2, 32'd0, 0));
     @(posedge fabric_clk);
     #3 fabric_rst_n = 1'b1;
+    ahb_wait(first_poll + 23);
+    expect_first_cycle_peak(peak_id, id);
+    poll_peak_after_fabric_reset(first_poll, 24, value_before, value_period);
     shadow_threshold = 3072;
     shadow_iterations = 8;
     wait_fabric(6);
     wait_config();
     reg_expect(ADDR_THRESHOLD, 32'h0000_0C00, "THRESHOLD after the second fabric reset");
+    wait_fabric(PEAK_LAG);
+    check_peak("after the second fabric reset");
 
     wait_symbol(2);
     group = take_record();
@@ -1278,15 +1554,77 @@
     wait_drained();
     if (period_matched[4] >= 0)
       note($sformatf("after the fabric reset the core ran with %s", describe_period(group + period_matched[4])));
+    check_peak("after the fabric resets");
     check_counters("after the fabric resets");
+    note_peak_reads();
+  endtask
+
+  // A read captured in the first cycle after fabric_rst_n rises waits until the synchronized reset
+  // ends, and no status capture has run by then.
+  task automatic expect_first_cycle_peak(int peak_id, int id_id);
+    int allowed [$];
+    allowed.push_back(0);
+    judge_peak(peak_id, allowed, "in the first cycle after fabric reset");
+    if (ahb_error[id_id] || ahb_aborted[id_id] || ahb_rdata[id_id] != ID_VALUE)
+      fail($sformatf("ID right behind PEAK after fabric reset reads 0x%08h (error %0d)", ahb_rdata[id_id], ahb_error[id_id]));
+    if (ahb_time[peak_id] - fabric_release_time < 1.5 * FABRIC_PERIOD)
+      fail("the read in the first cycle after fabric reset completed before the synchronized reset ended");
+  endtask
+
+  // The period must end well inside the reset, a few core cycles after the core can have seen the
+  // acknowledge fall, and the two values must differ from each other and from 0.
+  task automatic check_period_in_fabric_reset(realtime reset_time, realtime end_time, int value_before,
+                                              int value_period);
+    if (end_time - reset_time < 8.0 * core_period_ns)
+      fail($sformatf("bench timing: the period ended %0.1f ns after the fabric reset fell", end_time - reset_time));
+    if (value_before == 0 || value_before == value_period)
+      fail($sformatf("bench: PEAK is 0x%04h before the period and 0x%04h for it, so the reads cannot tell the captures apart",
+                     value_before, value_period));
+    note($sformatf("period ends %0.1f ns into the fabric reset, PEAK 0x%04h before it and 0x%04h for it",
+                   end_time - reset_time, value_before, value_period));
+  endtask
+
+  // The core does not reload the status holding registers while the fabric is in reset, so the
+  // first capture after it brings the value from before the period ended and the second capture
+  // brings the period's value. The bench cannot see the capture edges, so it reads back to back and
+  // takes the values in order: 0, the value before, then the period's value, each change once.
+  task automatic poll_peak_after_fabric_reset(int first, int reads, int value_before, int value_period);
+    int step = 0;
+    int before_from = -1;
+    int period_from = -1;
+    for (int id = first; id < first + reads; id++) begin
+      int allowed [$];
+      if (step == 0) allowed.push_back(0);
+      if (step <= 1) allowed.push_back(value_before);
+      allowed.push_back(value_period);
+      judge_peak(id, allowed, $sformatf("in poll %0d after the second fabric reset", id - first));
+      if (step < 1 && ahb_rdata[id] == 32'(value_before)) begin
+        step = 1;
+        before_from = id - first;
+      end
+      if (step < 2 && ahb_rdata[id] == 32'(value_period)) begin
+        step = 2;
+        period_from = id - first;
+      end
+    end
+    if (before_from < 0)
+      fail($sformatf("PEAK never read 0x%04h after the second fabric reset, so the first status capture did not carry the value from before the period",
+                     value_before));
+    if (period_from < 0)
+      fail($sformatf("PEAK never read the period's value 0x%04h in %0d polls after the second fabric reset", value_period, reads));
+    note($sformatf("PEAK polled %0d times after the second fabric reset, the value before from poll %0d, the period's from poll %0d",
+                   reads, before_from, period_from));
   endtask
 
   task automatic run_backpressure();
     int record;
     int cut_period;
+    int held_period;
+    int first_sample;
     longint interval;
     longint cut_strobe;
     int delivered;
+    int peak_id;
     logic [31:0] value;
     watchdog_limit = 400000;
     load_case("backpressure");
@@ -1301,24 +1639,29 @@
     strobe(ZERO);
     wait_symbol(0);
     interval = symbol_wait_cycles(0) + MAP_CYCLES + 2;
+    check_peak("after the zero period");
     strobe(record);
     record = take_record();
     wait_symbol(0);
+    check_peak("after the first symbol");
     strobe(record);
     record = take_record();
     wait_symbol(0);
+    check_peak("after the second symbol");
 
     // paced so that the period still drains at the next strobe, but within 2,048 cycles of it
     strobe(record);
     set_ready(READY_PACED, 0, interval + 800);
     record = take_record();
     wait_symbol(0);
+    check_peak("while the paced period drains");
     strobe(record, 1'b1);
     cut_period = periods_queued - 1;
     wait_period_done(cut_period - 1);
 
     // paced so slowly that the next period is cut off, and a waiting period is dropped whole
     set_ready(READY_PACED, 0, 4 * interval);
+    check_peak("after the paced period");
     wait_core(interval - (core_cycle - strobe_cycle));
     strobe(NOTHING);
     cut_strobe = strobe_cycle;
@@ -1332,6 +1675,7 @@
     set_ready(READY_ALWAYS, 100, 1);
     wait_fabric(30);
     reg_read(ADDR_IQ_DROPS, value);
+    peak_id = ahb_issue(1'b1, 2'b10, 1'b0, ADDR_PEAK, 3'd2, 32'd0, 0);
     delivered = 2 * PERIOD - int'(value);
     if (delivered <= 0 || delivered >= PERIOD) begin
       fail($sformatf("IQ_DROPS is %0d, expected one whole period and the tail of a cut one", value));
@@ -1340,13 +1684,27 @@
     expected_iq_drops = int'(value);
     expect_length[0] = delivered;
 
+    // The cut period ends with the sample held across the cut, while the zero period behind it
+    // still drains. Its PEAK covers only the samples it sent.
+    ahb_wait(peak_id);
+    wait_core(2);
+    begin
+      int allowed [$];
+      peak_allowed(ahb_time[peak_id], allowed);
+      judge_peak(peak_id, allowed, "after the cut period");
+      note($sformatf("PEAK of the cut period 0x%04h, of the whole symbol 0x%04h", allowed[0],
+                     expected_peak(record, 0, PERIOD)));
+    end
+
     // the symbol started before the burst had its one chance and is lost
     record = take_record();
     wait_symbol(0);
+    check_peak("after the zero period behind the cut one");
     strobe(ZERO);
     wait_symbol(0);
     strobe(record);
     wait_drained();
+    check_peak("after the symbol behind the cut one");
 
     if (got_offer[period_start[cut_period] + delivered - 1] > cut_strobe + 2048 + 40)
       fail($sformatf("the cut period's last sample was offered %0d cycles after the strobe",
@@ -1368,7 +1726,103 @@
     strobe(ZERO);
     expected_iq_drops = 65535;
     wait_drained();
+    check_peak("after the burst");
     check_counters("after a burst of 64 strobes");
+
+    // A period whose last sample still waits at two cut-offs in a row. The next period then has sent
+    // nothing when it is cut, so both end at the edge that takes the held sample and PEAK shows 0.
+    record = take_record();
+    wait_symbol(0);
+    strobe(ZERO);
+    wait_symbol(0);
+    strobe(record);
+    held_period = periods_queued - 1;
+    while (!(period_count == held_period && period_open && period_position >= PERIOD - 60)) @(negedge core_clk);
+    set_ready(READY_LOW, 0, 1);
+    wait_core(3);
+    if (!iq_valid) fail("no sample waits on iq_data once iq_ready is held low");
+    delivered = got_count - period_start[held_period] + 1;
+    expect_length[0] = delivered;
+    note($sformatf("period %0d holds its sample %0d on iq_data", held_period, delivered - 1));
+    wait_symbol(0);
+    strobe(DROPPED);
+    record = take_record();
+    wait_symbol(0);
+    strobe(record);
+    wait_core(2048 + 300);
+    if (period_count != held_period) fail("the held sample left while iq_ready was low");
+    set_ready(READY_ALWAYS, 100, 1);
+    wait_fabric(30);
+    check_peak("after the held sample and the period cut behind it");
+    wait_drained();
+    check_peak("after the period behind the held sample");
+    check_counters("after the held sample");
+
+    // The same with a period that was read out whole: iq_ready falls with two samples left, so the
+    // last one waits in the skid while the next period is cut.
+    record = take_record();
+    wait_symbol(0);
+    strobe(record);
+    held_period = periods_queued - 1;
+    forever begin
+      @(posedge core_clk);
+      #1;
+      if (period_count == held_period && period_open && period_position >= PERIOD - 2) break;
+    end
+    ready_mode = READY_LOW;
+    iq_ready = 1'b0;
+    wait_core(3);
+    if (!iq_valid || period_position != PERIOD - 2) fail("iq_ready did not fall with two samples of the period left");
+    wait_symbol(0);
+    strobe(DROPPED);
+    record = take_record();
+    wait_symbol(0);
+    strobe(record);
+    wait_core(2048 + 300);
+    if (period_count != held_period) fail("the period's last samples left while iq_ready was low");
+    set_ready(READY_ALWAYS, 100, 1);
+    wait_fabric(30);
+    check_peak("after the sample held in the skid and the period cut behind it");
+    wait_drained();
+    check_peak("after the period behind the sample held in the skid");
+    check_counters("after the sample held in the skid");
+
+    // A period cut while iq_ready is high, so its samples have all left by the cut-off. The zero
+    // period behind it tells how many it sent.
+    record = take_record();
+    wait_symbol(0);
+    strobe(record, 1'b1);
+    held_period = periods_queued - 1;
+    wait_period_done(held_period - 1);
+    first_sample = check_index;
+    set_ready(READY_PACED, 0, 4 * interval);
+    wait_core(100);
+    strobe(ZERO);
+    cut_strobe = strobe_cycle;
+    wait_core(1900);
+    set_ready(READY_ALWAYS, 100, 1);
+    wait_core(148 + 60);
+    peak_id = ahb_issue(1'b1, 2'b10, 1'b0, ADDR_PEAK, 3'd2, 32'd0, 0);
+    wait_core(2 * PERIOD);
+    ahb_wait(peak_id);
+    delivered = got_count - first_sample - PERIOD;
+    if (delivered <= 0 || delivered >= PERIOD) begin
+      fail($sformatf("%0d samples left after the period cut with iq_ready high", got_count - first_sample));
+      delivered = PERIOD;
+    end
+    expect_length[0] = delivered;
+    wait_core(2);
+    begin
+      int allowed [$];
+      peak_allowed(ahb_time[peak_id], allowed);
+      judge_peak(peak_id, allowed, "after the period cut with iq_ready high");
+    end
+    note($sformatf("period cut with iq_ready high sent %0d samples, the last taken %0d cycles after the strobe",
+                   delivered, got_taken[first_sample + delivered - 1] - cut_strobe));
+    wait_drained();
+    check_peak("after the zero period behind it");
+    check_counters("after the period cut with iq_ready high");
+    note_peak_reads();
   endtask
 
   task automatic expect_error(logic [1:0] trans, bit write, logic [11:0] addr, logic [2:0] size, logic [31:0] data,
@@ -1385,7 +1839,7 @@
     power_up(0, 3072, 8);
 
     // reset values
-    reg_expect(ADDR_ID, 32'h504F_4631, "ID");
+    reg_expect(ADDR_ID, ID_VALUE, "ID");
     reg_expect(ADDR_THRESHOLD, 32'h0000_0C00, "THRESHOLD reset value");
     reg_expect(ADDR_ITERATIONS, 32'd8, "ITERATIONS reset value");
     reg_expect(ADDR_LEVELS, 32'd0, "LEVELS reset value");
@@ -1395,6 +1849,7 @@
     reg_expect(ADDR_SYM_MISSES, 32'd0, "SYM_MISSES reset value");
     reg_expect(ADDR_IQ_DROPS, 32'd0, "IQ_DROPS reset value");
     reg_expect(ADDR_SYMBOL_CYCLES, 32'd0, "SYMBOL_CYCLES reset value");
+    reg_expect(ADDR_PEAK, 32'd0, "PEAK reset value");
 
     // unused bits
     reg_write(ADDR_THRESHOLD, 32'hFFFF_FFFF);
@@ -1415,7 +1870,8 @@
 
     // error responses change nothing
     expect_error(2'b10, 1'b0, 12'h014, 3'd2, 32'd0, "read of unmapped 0x014");
-    expect_error(2'b10, 1'b1, 12'h034, 3'd2, 32'd1, "write of unmapped 0x034");
+    expect_error(2'b10, 1'b1, 12'h038, 3'd2, 32'd1, "write of unmapped 0x038");
+    expect_error(2'b10, 1'b0, 12'h038, 3'd2, 32'd0, "read of unmapped 0x038");
     expect_error(2'b10, 1'b0, 12'hFFC, 3'd2, 32'd0, "read of unmapped 0xFFC");
     expect_error(2'b10, 1'b1, 12'h804, 3'd2, 32'd1, "write of unmapped 0x804");
     expect_error(2'b10, 1'b1, ADDR_THRESHOLD, 3'd1, 32'd1, "halfword write to THRESHOLD");
@@ -1427,13 +1883,17 @@
     expect_error(2'b10, 1'b1, ADDR_STATUS, 3'd2, 32'd3, "write to STATUS");
     expect_error(2'b10, 1'b1, ADDR_ENC_DROPS, 3'd2, 32'd1, "write to ENC_DROPS");
     expect_error(2'b10, 1'b1, ADDR_SYMBOL_CYCLES, 3'd2, 32'd1, "write to SYMBOL_CYCLES");
+    expect_error(2'b10, 1'b1, ADDR_PEAK, 3'd2, 32'd1, "write to PEAK");
+    expect_error(2'b10, 1'b0, ADDR_PEAK, 3'd1, 32'd0, "halfword read of PEAK");
+    expect_error(2'b10, 1'b0, ADDR_PEAK + 12'd2, 3'd2, 32'd0, "misaligned read at 0x036");
     expect_error(2'b10, 1'b1, ADDR_ITERATIONS, 3'd2, 32'd33, "ITERATIONS of 33");
     expect_error(2'b10, 1'b1, ADDR_ITERATIONS, 3'd2, 32'd63, "ITERATIONS of 63");
     reg_expect(ADDR_THRESHOLD, 32'h0000_FFFF, "THRESHOLD after refused writes");
     reg_expect(ADDR_ITERATIONS, 32'd5, "ITERATIONS after refused writes");
     reg_expect(ADDR_LEVELS, 32'h0000_005A, "LEVELS after refused writes");
     reg_expect(ADDR_STATUS, 32'd2, "STATUS after refused writes");
-    reg_expect(ADDR_ID, 32'h504F_4631, "ID after a refused write");
+    reg_expect(ADDR_PEAK, 32'd0, "PEAK after refused writes");
+    reg_expect(ADDR_ID, ID_VALUE, "ID after a refused write");
 
     // an ERROR response with a legal write right behind it
     first = ahb_issue(1'b1, 2'b10, 1'b1, ADDR_ITERATIONS, 3'd2, 32'd40, 0);
