// Output stage: the two output SRAMs and the drain toward the up-converter.
// The engine writes one buffer while the other drains as a period of 1,080
// samples with cyclic prefix and taper. Samples are read ahead by credit into a
// small FIFO, which pops into the output register or a one-entry skid behind
// it. iq_ready only reaches those two, and a period that is still draining
// 2,048 cycles after a later strobe is cut off.
module output_stage
  import pechora_pkg::*;
  import pechora_tables::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // output periods from the symbol controller
  input  logic        queue_valid,
  input  logic        queue_zero,
  input  logic        queue_buffer,

  // final pass writes
  input  logic        ob_write,
  input  logic        ob_buffer,
  input  logic [8:0]  ob_address,
  input  logic [63:0] ob_data,

  // up-converter link
  output logic        iq_valid,
  input  logic        iq_ready,
  output logic [31:0] iq_data,

  // dropped samples
  output logic        drop_valid,
  output logic [10:0] drop_samples
);

  localparam int FIFO_DEPTH = 8;
  localparam logic [10:0] PERIOD_LENGTH = 11'(PERIOD_SAMPLES);
  localparam logic [10:0] PREFIX_LENGTH = 11'(PREFIX_SAMPLES);
  localparam logic [10:0] TAIL_START = 11'(FFT_SIZE);
  localparam logic [5:0] RAMP_LAST = 6'(PREFIX_SAMPLES - 1);
  localparam logic [10:0] CUTOFF_LAST = 11'(DRAIN_CUTOFF - 1);

  // The prefix starts at sample 968, so word (484 + i/2) mod 512 holds sample i
  // of the period for every i, tail included.
  localparam logic [8:0] FIRST_WORD = 9'((FFT_SIZE - PREFIX_SAMPLES) / 2);

  // unity weight, so that untapered samples pass the multiplier unchanged
  localparam logic [15:0] UNITY_WEIGHT = 16'h8000;

  typedef enum logic [1:0] {
    DRAIN_IDLE,
    DRAIN_ACTIVE,
    DRAIN_FLUSH
  } drain_state_t;

  // period queue
  drain_state_t drain_state;
  logic         slot_valid;
  logic         slot_zero;
  logic         slot_buffer;
  logic         period_zero;
  logic         period_buffer;
  logic [10:0]  sample_index;
  logic [8:0]   read_word;
  logic [10:0]  remaining;
  logic [10:0]  cutoff_timer;
  logic [2:0]   in_flight;
  logic [3:0]   fifo_count;
  logic [2:0]   fifo_write_pointer;
  logic [2:0]   fifo_read_pointer;
  logic         cut_pending;
  logic [10:0]  cut_pending_samples;
  logic         skid_valid;
  logic         skid_previous_period;

  logic         period_start;
  logic         slot_drop;
  logic         issue_room;
  logic         issue;
  logic         read_issue;
  logic         fifo_pop;
  logic         fifo_push;
  logic         period_finish;
  logic         cutoff;
  logic         cutoff_counting;
  logic         skid_drop;
  logic [10:0]  cut_samples;
  logic         cut_drop;
  logic         arrival;

  assign period_start = drain_state == DRAIN_IDLE && slot_valid;
  assign slot_drop = queue_valid && slot_valid && !period_start;

  assign issue_room = {1'b0, in_flight} + fifo_count < 4'(FIFO_DEPTH);
  assign issue = drain_state == DRAIN_ACTIVE && sample_index != PERIOD_LENGTH && issue_room && !cutoff;
  assign read_issue = issue && !period_zero && !sample_index[0];

  assign fifo_pop = fifo_count != 4'd0 && !skid_valid && !cutoff;
  assign fifo_push = arrival && drain_state == DRAIN_ACTIVE && !cutoff;
  assign period_finish = drain_state == DRAIN_ACTIVE && fifo_pop && remaining == 11'd1;

  // The cut-off drops what is in the skid, in the FIFO or not yet read. We
  // hold the pop and the skid in the cut-off cycle, so the count never waits
  // on iq_ready. A sample left in the skid by the period before is kept.
  assign skid_drop = cutoff && skid_valid && !skid_previous_period;
  assign cut_samples = remaining + {10'd0, skid_drop};
  assign cut_drop = cutoff;

  // The cut-off flag is registered a cycle ahead, because it gates the FIFO
  // writes and we keep the timer compare away from that wide enable. It is
  // high exactly while the timer reads the last count in an active period.
  assign cutoff_counting = drain_state == DRAIN_ACTIVE && slot_valid && !cutoff;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cutoff <= 1'b0;
    end else begin
      cutoff <= cutoff_counting && !period_finish && cutoff_timer == CUTOFF_LAST - 11'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
      slot_zero <= 1'b0;
      slot_buffer <= 1'b0;
    end else if (queue_valid) begin
      slot_valid <= 1'b1;
      slot_zero <= queue_zero;
      slot_buffer <= queue_buffer;
    end else if (period_start) begin
      slot_valid <= 1'b0;
    end
  end

  // drain sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_state <= DRAIN_IDLE;
      period_zero <= 1'b0;
      period_buffer <= 1'b0;
      sample_index <= 11'd0;
      read_word <= FIRST_WORD;
      remaining <= 11'd0;
      cutoff_timer <= 11'd0;
    end else begin
      case (drain_state)
        DRAIN_IDLE: begin
          if (period_start) begin
            drain_state <= DRAIN_ACTIVE;
            period_zero <= slot_zero;
            period_buffer <= slot_buffer;
            sample_index <= 11'd0;
            read_word <= FIRST_WORD;
            remaining <= PERIOD_LENGTH;
          end
        end
        DRAIN_ACTIVE: begin
          if (period_finish) begin
            drain_state <= DRAIN_IDLE;
          end else if (cutoff) begin
            drain_state <= DRAIN_FLUSH;
          end
        end
        default: begin
          // a pending cut-off drop holds the next period, so drops never pile up
          if (in_flight == 3'd0 && !cut_pending) begin
            drain_state <= DRAIN_IDLE;
          end
        end
      endcase

      if (issue) begin
        sample_index <= sample_index + 11'd1;
      end
      if (issue && sample_index[0]) begin
        read_word <= read_word + 9'd1;
      end
      if (drain_state == DRAIN_ACTIVE && fifo_pop) begin
        remaining <= remaining - 11'd1;
      end

      if (cutoff_counting) begin
        cutoff_timer <= cutoff_timer + 11'd1;
      end else begin
        cutoff_timer <= 11'd0;
      end
    end
  end

  // sample taper at issue
  logic       issue_taper;
  logic [5:0] issue_ramp_index;

  assign issue_taper = sample_index < PREFIX_LENGTH || sample_index >= TAIL_START;
  assign issue_ramp_index = sample_index < PREFIX_LENGTH ? sample_index[5:0] : RAMP_LAST - sample_index[5:0];

  // SRAM port registers
  // Engine writes never target the draining buffer, so a collision cannot
  // happen; the write takes the port if it ever did.
  logic [1:0]  ram_enable;
  logic [1:0]  ram_write;
  logic [8:0]  ram_address [2];
  logic [63:0] ram_write_data [2];
  logic [63:0] ram_read_data [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_enable <= 2'b00;
      ram_write <= 2'b00;
    end else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        ram_write[buffer] <= ob_write && ob_buffer == buffer[0];
        ram_enable[buffer] <= (ob_write && ob_buffer == buffer[0])
                           || (read_issue && period_buffer == buffer[0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      ram_address[buffer] <= (ob_write && ob_buffer == buffer[0]) ? ob_address : read_word;
    end
  end

  // Each buffer has its own write data register, because the two SRAMs sit
  // at opposite ends of the block. The copies are marked keep so that
  // synthesis does not merge them.
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_write_data
    (* keep *) logic [63:0] data_copy;

    always_ff @(posedge clk) begin
      data_copy <= ob_data;
    end

    assign ram_write_data[buffer] = data_copy;
  end

  sram_512x64 u_ram0 (
    .clk        (clk),
    .enable     (ram_enable[0]),
    .write      (ram_write[0]),
    .address    (ram_address[0]),
    .write_data (ram_write_data[0]),
    .bit_mask   ({64{1'b1}}),
    .read_data  (ram_read_data[0])
  );

  sram_512x64 u_ram1 (
    .clk        (clk),
    .enable     (ram_enable[1]),
    .write      (ram_write[1]),
    .address    (ram_address[1]),
    .write_data (ram_write_data[1]),
    .bit_mask   ({64{1'b1}}),
    .read_data  (ram_read_data[1])
  );

  // sample tags
  // A: at the SRAM inputs, B: SRAM read, C: DOUT registered, D: sample and
  // weight, E: partial products, F: rounded products into the FIFO.
  typedef struct packed {
    logic       lane;
    logic       zero;
    logic       buffer;
    logic       taper;
    logic [5:0] ramp_index;
  } sample_tag_t;

  sample_tag_t tag_a;
  sample_tag_t tag_b;
  sample_tag_t tag_c;
  logic        valid_a;
  logic        valid_b;
  logic        valid_c;
  logic        valid_d;
  logic        valid_e;
  logic        valid_f;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_a <= 1'b0;
      valid_b <= 1'b0;
      valid_c <= 1'b0;
      valid_d <= 1'b0;
      valid_e <= 1'b0;
      valid_f <= 1'b0;
      in_flight <= 3'd0;
    end else begin
      valid_a <= issue;
      valid_b <= valid_a;
      valid_c <= valid_b;
      valid_d <= valid_c;
      valid_e <= valid_d;
      valid_f <= valid_e;
      in_flight <= in_flight + {2'd0, issue} - {2'd0, arrival};
    end
  end

  assign arrival = valid_f;

  always_ff @(posedge clk) begin
    tag_a <= '{lane: sample_index[0],
               zero: period_zero,
               buffer: period_buffer,
               taper: issue_taper,
               ramp_index: issue_ramp_index};
    tag_b <= tag_a;
    tag_c <= tag_b;
  end

  // datapath clock
  logic datapath_clk;
  logic datapath_busy;

  assign datapath_busy = valid_b || valid_c || valid_d || valid_e || valid_f;

  clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (datapath_busy | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // SRAM output registers
  // These load on every datapath tick. The odd sample of a word follows its
  // even one before the next read, and the SRAM holds DOUT until then.
  logic [63:0] dout_hold [2];

  always_ff @(posedge datapath_clk) begin
    dout_hold[0] <= ram_read_data[0];
    dout_hold[1] <= ram_read_data[1];
  end

  // sample and weight
  logic [63:0]        selected_word;
  logic [31:0]        selected_sample;
  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;
  logic [15:0]        weight;

  assign selected_word = tag_c.buffer ? dout_hold[1] : dout_hold[0];
  assign selected_sample = tag_c.lane ? selected_word[63:32] : selected_word[31:0];

  always_ff @(posedge datapath_clk) begin
    sample_i <= tag_c.zero ? 16'sd0 : selected_sample[31:16];
    sample_q <= tag_c.zero ? 16'sd0 : selected_sample[15:0];
    weight <= tag_c.taper ? {1'b0, ramp(tag_c.ramp_index)} : UNITY_WEIGHT;
  end

  // taper products
  // We multiply by the two weight bytes separately and add the halves in the
  // next stage, because the whole 16 by 17 bit product missed the period
  // after placement.
  logic signed [24:0] product_high_i;
  logic signed [24:0] product_low_i;
  logic signed [24:0] product_high_q;
  logic signed [24:0] product_low_q;

  always_ff @(posedge datapath_clk) begin
    product_high_i <= sample_i * $signed({1'b0, weight[15:8]});
    product_low_i <= sample_i * $signed({1'b0, weight[7:0]});
    product_high_q <= sample_q * $signed({1'b0, weight[15:8]});
    product_low_q <= sample_q * $signed({1'b0, weight[7:0]});
  end

  // rounding, (v * w + 16384) >> 15
  logic signed [32:0] product_i;
  logic signed [32:0] product_q;
  logic signed [15:0] rounded_i;
  logic signed [15:0] rounded_q;

  assign product_i = (33'(product_high_i) <<< 8) + 33'(product_low_i) + 33'sd16384;
  assign product_q = (33'(product_high_q) <<< 8) + 33'(product_low_q) + 33'sd16384;

  always_ff @(posedge datapath_clk) begin
    rounded_i <= 16'(product_i >>> 15);
    rounded_q <= 16'(product_q >>> 15);
  end

  // sample FIFO
  logic [31:0] fifo_data [FIFO_DEPTH];

  always_ff @(posedge datapath_clk) begin
    if (fifo_push) begin
      fifo_data[fifo_write_pointer] <= {rounded_i, rounded_q};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_count <= 4'd0;
      fifo_write_pointer <= 3'd0;
      fifo_read_pointer <= 3'd0;
    end else if (cutoff) begin
      fifo_count <= 4'd0;
      fifo_read_pointer <= fifo_write_pointer;
    end else begin
      fifo_count <= fifo_count + {3'd0, fifo_push} - {3'd0, fifo_pop};
      if (fifo_push) begin
        fifo_write_pointer <= fifo_write_pointer + 3'd1;
      end
      if (fifo_pop) begin
        fifo_read_pointer <= fifo_read_pointer + 3'd1;
      end
    end
  end

  // output register and skid
  // The FIFO pops whenever the skid is empty, into the output register when
  // that is free and into the skid otherwise. iq_ready then only moves a
  // sample from the skid forward, and every count follows the pop.
  logic        output_free;
  logic        stage_offer;
  logic        output_load;
  logic [31:0] fifo_head;
  logic [31:0] skid_data;
  logic        skid_clk;
  logic        output_clk;

  assign output_free = !iq_valid || iq_ready;
  assign stage_offer = skid_valid ? !cutoff : fifo_pop;
  assign output_load = stage_offer && output_free;
  assign fifo_head = fifo_data[fifo_read_pointer];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (skid_drop || output_load) begin
      skid_valid <= 1'b0;
    end else if (fifo_pop) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_previous_period <= 1'b0;
    end else if (fifo_pop) begin
      skid_previous_period <= 1'b0;
    end else if (period_start) begin
      skid_previous_period <= 1'b1;
    end
  end

  // The skid loads on every pop, whether the sample stays there or not, to
  // keep iq_ready off its clock gate.
  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (fifo_pop | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= fifo_head;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      iq_valid <= 1'b0;
    end else begin
      iq_valid <= stage_offer || !output_free;
    end
  end

  // The output register keeps a clock gate, because a load enable would
  // carry iq_ready to all 32 bits.
  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      iq_data <= 32'd0;
    end else begin
      iq_data <= skid_valid ? skid_data : fifo_head;
    end
  end

  // drop reports
  // A whole waiting period and a cut-off can be dropped in the same cycle. The
  // waiting period goes first and the cut-off count waits one cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_valid <= 1'b0;
      drop_samples <= 11'd0;
      cut_pending <= 1'b0;
      cut_pending_samples <= 11'd0;
    end else if (slot_drop) begin
      drop_valid <= 1'b1;
      drop_samples <= PERIOD_LENGTH;
      if (cut_drop) begin
        cut_pending <= 1'b1;
        cut_pending_samples <= cut_samples;
      end
    end else if (cut_pending) begin
      drop_valid <= 1'b1;
      drop_samples <= cut_pending_samples;
      cut_pending <= 1'b0;
    end else begin
      drop_valid <= cut_drop;
      drop_samples <= cut_samples;
    end
  end

endmodule
