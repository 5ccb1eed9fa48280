diff -ruN a/rtl/ahb_registers.sv b/rtl/ahb_registers.sv
--- a/rtl/ahb_registers.sv
+++ b/rtl/ahb_registers.sv
@@ -38,7 +38,8 @@
   input  logic [15:0] enc_pads,
   input  logic [15:0] sym_misses,
   input  logic [15:0] iq_drops,
-  input  logic [19:0] symbol_cycles
+  input  logic [19:0] symbol_cycles,
+  input  logic [15:0] peak
 );
 
   // word offsets
@@ -52,6 +53,7 @@
   localparam logic [3:0] WORD_SYM_MISSES = 4'd10;
   localparam logic [3:0] WORD_IQ_DROPS = 4'd11;
   localparam logic [3:0] WORD_SYMBOL_CYCLES = 4'd12;
+  localparam logic [3:0] WORD_PEAK = 4'd13;
 
   // address phase decode
   logic [3:0] address_word;
@@ -65,7 +67,7 @@
                          || address_word == WORD_LEVELS;
   assign address_mapped = haddr[11:6] == 6'd0
                        && (address_word <= WORD_STATUS
-                           || (address_word >= WORD_ENC_DROPS && address_word <= WORD_SYMBOL_CYCLES));
+                           || (address_word >= WORD_ENC_DROPS && address_word <= WORD_PEAK));
   assign address_legal = address_mapped
                       && hsize == 3'd2
                       && haddr[1:0] == 2'd0
@@ -164,6 +166,7 @@
       WORD_SYM_MISSES:    read_value = {16'd0, sym_misses};
       WORD_IQ_DROPS:      read_value = {16'd0, iq_drops};
       WORD_SYMBOL_CYCLES: read_value = {12'd0, symbol_cycles};
+      WORD_PEAK:          read_value = {16'd0, peak};
       default:            read_value = 32'd0;
     endcase
   end
diff -ruN a/rtl/config_sync.sv b/rtl/config_sync.sv
--- a/rtl/config_sync.sv
+++ b/rtl/config_sync.sv
@@ -21,6 +21,7 @@
   output logic [15:0] status_sym_misses,
   output logic [15:0] status_iq_drops,
   output logic [19:0] status_symbol_cycles,
+  output logic [15:0] status_peak,
 
   // core side
   input  logic        core_clk,
@@ -34,11 +35,12 @@
   input  logic        sym_miss,
   input  logic        iq_drop_valid,
   input  logic [10:0] iq_drop_samples,
-  input  logic [19:0] symbol_cycles
+  input  logic [19:0] symbol_cycles,
+  input  logic [15:0] period_peak
 );
 
   localparam int SNAPSHOT_WIDTH = 16 + 6 + 8;
-  localparam int STATUS_WIDTH = 4 * 16 + 20 + 1;
+  localparam int STATUS_WIDTH = 16 + 4 * 16 + 20 + 1;
 
   // crossing signals
   logic config_request;
@@ -227,7 +229,8 @@
 
   always_ff @(posedge core_clk) begin
     if (status_load) begin
-      status_hold <= {cfg_valid, enc_drop_count, enc_pad_count, sym_miss_count, iq_drop_count, symbol_cycles};
+      status_hold <= {period_peak, cfg_valid, enc_drop_count, enc_pad_count, sym_miss_count, iq_drop_count,
+                      symbol_cycles};
     end
   end
 
@@ -245,10 +248,11 @@
       status_sym_misses <= 16'd0;
       status_iq_drops <= 16'd0;
       status_symbol_cycles <= 20'd0;
+      status_peak <= 16'd0;
     end else begin
       status_ack <= status_request_seen;
       if (status_capture) begin
-        {status_cfg_valid, status_enc_drops, status_enc_pads, status_sym_misses, status_iq_drops,
+        {status_peak, status_cfg_valid, status_enc_drops, status_enc_pads, status_sym_misses, status_iq_drops,
          status_symbol_cycles} <= status_hold;
       end
     end
diff -ruN a/rtl/output_stage.sv b/rtl/output_stage.sv
--- a/rtl/output_stage.sv
+++ b/rtl/output_stage.sv
@@ -30,7 +30,10 @@
 
   // dropped samples
   output logic        drop_valid,
-  output logic [10:0] drop_samples
+  output logic [10:0] drop_samples,
+
+  // largest magnitude of the last period that ended
+  output logic [15:0] period_peak
 );
 
   localparam int FIFO_DEPTH = 8;
@@ -481,6 +484,107 @@
     end
   end
 
+  // period peak
+  // iq_last marks the sample on iq_data that ends its period. A cut-off makes
+  // the waiting sample of the cut period its last one, or ends the period at
+  // once when none of its samples is waiting. When the last sample of the
+  // period before is still in the output register or the skid, the cut
+  // period has sent nothing, and it ends with that sample so that periods
+  // end in order.
+  // The accounting runs in two stages. The first registers |I| and |Q| of
+  // the sample transferred in a cycle (0 when none is) and what the cycle
+  // does to the period: whether it ends and whether its peak is 0. The
+  // second compares them with each other and with the running maximum one
+  // cycle later, so the negation and the compares are never in one cycle.
+  logic        skid_last;
+  logic        iq_last;
+  logic        empty_pending;
+  logic [15:0] peak_running;
+  logic [15:0] sample_i_magnitude;
+  logic [15:0] sample_q_magnitude;
+  logic        i_wins;
+  logic        q_wins;
+  logic        sample_end;
+  logic        sample_zero;
+  logic        transfer;
+  logic        last_transfer;
+  logic        previous_in_skid;
+  logic        previous_waiting;
+  logic        cut_sample_waiting;
+  logic        cut_mark;
+  logic        cut_end;
+  logic        empty_end;
+  logic [15:0] magnitude_i;
+  logic [15:0] magnitude_q;
+  logic [15:0] peak_next;
+
+  assign transfer = iq_valid && iq_ready;
+  assign last_transfer = transfer && iq_last;
+  assign previous_in_skid = skid_valid && skid_previous_period;
+  assign previous_waiting = previous_in_skid || (iq_valid && iq_last && !iq_ready);
+  assign cut_sample_waiting = iq_valid && !iq_last && !previous_in_skid;
+  assign cut_mark = cutoff && cut_sample_waiting && !iq_ready;
+  assign cut_end = cutoff && !cut_mark && !previous_waiting;
+  assign empty_end = cutoff && !cut_sample_waiting && previous_waiting;
+
+  assign magnitude_i = iq_data[31] ? 16'(-iq_data[31:16]) : iq_data[31:16];
+  assign magnitude_q = iq_data[15] ? 16'(-iq_data[15:0]) : iq_data[15:0];
+  assign i_wins = sample_i_magnitude >= sample_q_magnitude && sample_i_magnitude > peak_running;
+  assign q_wins = sample_q_magnitude > sample_i_magnitude && sample_q_magnitude > peak_running;
+  assign peak_next = i_wins ? sample_i_magnitude : (q_wins ? sample_q_magnitude : peak_running);
+
+  always_ff @(posedge skid_clk) begin
+    skid_last <= period_finish;
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      iq_last <= 1'b0;
+    end else if (output_load) begin
+      iq_last <= skid_valid ? skid_last : period_finish;
+    end else if (cut_mark) begin
+      iq_last <= 1'b1;
+    end
+  end
+
+  // first stage
+  // A period that ends at the same edge as the last sample of the period
+  // before has sent nothing (cut_end with last_transfer), and so has one
+  // whose end was left pending by such a cut-off (empty_pending).
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      sample_i_magnitude <= 16'd0;
+      sample_q_magnitude <= 16'd0;
+      sample_end <= 1'b0;
+      sample_zero <= 1'b0;
+      empty_pending <= 1'b0;
+    end else begin
+      sample_i_magnitude <= transfer ? magnitude_i : 16'd0;
+      sample_q_magnitude <= transfer ? magnitude_q : 16'd0;
+      sample_end <= cut_end || last_transfer;
+      sample_zero <= last_transfer && (cut_end || empty_pending);
+
+      if (empty_end) begin
+        empty_pending <= 1'b1;
+      end else if (last_transfer) begin
+        empty_pending <= 1'b0;
+      end
+    end
+  end
+
+  // second stage
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      peak_running <= 16'd0;
+      period_peak <= 16'd0;
+    end else if (sample_end) begin
+      period_peak <= sample_zero ? 16'd0 : peak_next;
+      peak_running <= 16'd0;
+    end else begin
+      peak_running <= peak_next;
+    end
+  end
+
   // drop reports
   // A whole waiting period and a cut-off can be dropped in the same cycle. The
   // waiting period goes first and the cut-off count waits one cycle.
diff -ruN a/rtl/pechora_ofdm.sv b/rtl/pechora_ofdm.sv
--- a/rtl/pechora_ofdm.sv
+++ b/rtl/pechora_ofdm.sv
@@ -72,6 +72,7 @@
   logic [15:0] status_sym_misses;
   logic [15:0] status_iq_drops;
   logic [19:0] status_symbol_cycles;
+  logic [15:0] status_peak;
 
   ahb_registers u_registers (
     .clk             (fabric_clk),
@@ -97,7 +98,8 @@
     .enc_pads        (status_enc_pads),
     .sym_misses      (status_sym_misses),
     .iq_drops        (status_iq_drops),
-    .symbol_cycles   (status_symbol_cycles)
+    .symbol_cycles   (status_symbol_cycles),
+    .peak            (status_peak)
   );
 
   logic        cfg_valid;
@@ -110,6 +112,7 @@
   logic        iq_drop_valid;
   logic [10:0] iq_drop_samples;
   logic [19:0] symbol_cycles;
+  logic [15:0] period_peak;
 
   config_sync u_config (
     .fabric_clk         (fabric_clk),
@@ -125,6 +128,7 @@
     .status_sym_misses  (status_sym_misses),
     .status_iq_drops    (status_iq_drops),
     .status_symbol_cycles (status_symbol_cycles),
+    .status_peak        (status_peak),
     .core_clk           (core_clk),
     .core_rst_n         (core_rst_sync_n),
     .cfg_valid          (cfg_valid),
@@ -136,7 +140,8 @@
     .sym_miss           (sym_miss_event),
     .iq_drop_valid      (iq_drop_valid),
     .iq_drop_samples    (iq_drop_samples),
-    .symbol_cycles      (symbol_cycles)
+    .symbol_cycles      (symbol_cycles),
+    .period_peak        (period_peak)
   );
 
   // interleaver and mapper
@@ -284,7 +289,8 @@
     .iq_ready     (iq_ready),
     .iq_data      (iq_data),
     .drop_valid   (iq_drop_valid),
-    .drop_samples (iq_drop_samples)
+    .drop_samples (iq_drop_samples),
+    .period_peak  (period_peak)
   );
 
 endmodule
diff -ruN a/rtl/pechora_pkg.sv b/rtl/pechora_pkg.sv
--- a/rtl/pechora_pkg.sv
+++ b/rtl/pechora_pkg.sv
@@ -35,7 +35,7 @@
   } engine_op_t;
 
   // register defaults
-  localparam logic [31:0] ID_VALUE = 32'h504F_4631;
+  localparam logic [31:0] ID_VALUE = 32'h504F_4632;
   localparam logic [15:0] THRESHOLD_DEFAULT = 16'h0C00;
   localparam logic [5:0] ITERATIONS_DEFAULT = 6'd8;
   localparam logic [7:0] LEVELS_DEFAULT = 8'h00;
