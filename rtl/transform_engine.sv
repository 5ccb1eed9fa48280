// Transform engine over the four PAPR banks.
// The sequencer runs one operation at a time (an IFFT, an FFT, a clip pass or
// the final pass) and issues one slot a cycle. Three plan stages turn each slot
// into its words, banks and addresses before it reaches the bank request
// registers, so the bank inputs see only registered selects. A slot reads a
// word pair, the butterflies or clip lanes process it, and the results are
// written back to the same words nine cycles after the read, or ten with one
// butterfly, whose two lanes take consecutive slots. The clip and final passes
// take fifteen cycles from read to write, for their longer arithmetic.
module transform_engine #(
  parameter int BUTTERFLIES = pechora_pkg::BUTTERFLIES
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // mapper
  input  logic                   map_write,
  input  logic [8:0]             map_word,
  input  logic [63:0]            map_data,
  output logic                   engine_idle,

  // output buffer
  output logic                   ob_write,
  output logic                   ob_buffer,
  output logic [8:0]             ob_address,
  output logic [63:0]            ob_data,

  // commands
  input  logic                   symbol_active,
  input  logic                   data_region,
  input  logic [15:0]            symbol_threshold,
  input  logic                   symbol_buffer,
  input  logic                   cmd_valid,
  input  pechora_pkg::engine_op_t cmd_operation,
  input  logic                   cmd_zero_partner,
  output logic                   cmd_ready,
  output logic                   cmd_done
);

  import pechora_pkg::REGION_W;
  import pechora_pkg::REGION_P;
  import pechora_pkg::engine_op_t;
  import pechora_pkg::OP_IFFT_DATA;
  import pechora_pkg::OP_FFT_PARTNER;
  import pechora_pkg::OP_IFFT_PARTNER;
  import pechora_pkg::OP_FINAL;

  localparam int LANES = BUTTERFLIES;
  localparam int SLOTS_PER_GROUP = (BUTTERFLIES == 2) ? 1 : 2;
  // A slot's read is in the bank request register one cycle after it leaves
  // the plan stages, and the write of its group TRANSFORM_DELAY + 1 cycles
  // after in a transform stage or PASS_DELAY + 1 in a pass. With one butterfly
  // the group's write follows its second slot, so a pass has one cycle less
  // from that slot to keep the 15-cycle latency.
  localparam int TRANSFORM_DELAY = 9;
  localparam int PASS_DELAY = (SLOTS_PER_GROUP == 2) ? 14 : 15;

  // word and bank helpers
  function automatic logic [8:0] insert_zero(input logic [7:0] group, input logic [3:0] position);
    logic [8:0] low_mask;
    low_mask = (9'd1 << position) - 9'd1;
    return (({1'b0, group} << 1) & ~low_mask & ~(9'd1 << position)) | ({1'b0, group} & low_mask);
  endfunction

  function automatic logic [1:0] bank_of(input logic [8:0] word, input logic [1:0] region);
    return {(^word) ^ (region == REGION_P), word[0]};
  endfunction

  function automatic logic [9:0] bit_reverse(input logic [9:0] value);
    logic [9:0] reversed;
    for (int i = 0; i < 10; i++) begin
      reversed[i] = value[9 - i];
    end
    return reversed;
  endfunction

  // storage positions whose bin is a reserved tone
  function automatic logic reserved_position(input logic [9:0] position);
    case (bit_reverse(position))
      10'd5, 10'd17, 10'd22, 10'd30, 10'd42, 10'd49,
      10'd56, 10'd67, 10'd75, 10'd81, 10'd93, 10'd98,
      10'd927, 10'd934, 10'd943, 10'd951, 10'd957, 10'd969,
      10'd975, 10'd982, 10'd994, 10'd1000, 10'd1008, 10'd1019: begin
        return 1'b1;
      end
      default: begin
        return 1'b0;
      end
    endcase
  endfunction

  // clock gate
  logic engine_clk;
  logic map_pending;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (symbol_active | map_write | map_pending | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  assign engine_idle = !symbol_active;

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      map_pending <= 1'b0;
    end else begin
      map_pending <= map_write;
    end
  end

  // sequencer
  typedef enum logic [1:0] {
    SEQUENCER_IDLE,
    SEQUENCER_RUN,
    SEQUENCER_DRAIN
  } sequencer_state_t;

  sequencer_state_t state;
  engine_op_t       operation;
  logic             zero_partner;
  logic [3:0]       stage;
  logic [9:0]       slot_counter;
  logic [3:0]       drain_counter;
  logic             transform;
  logic             last_stage;
  logic [9:0]       slot_last;
  logic [3:0]       drain_last;

  always_comb begin
    transform = operation == OP_IFFT_DATA || operation == OP_FFT_PARTNER || operation == OP_IFFT_PARTNER;
    last_stage = !transform || stage == 4'd9;
    slot_last = transform ? 10'(256 * SLOTS_PER_GROUP - 1) : 10'(512 * SLOTS_PER_GROUP - 1);
    drain_last = transform ? 4'(TRANSFORM_DELAY - 1) : 4'(PASS_DELAY - 1);
  end

  // The ready flag is registered, because the controller's command registers
  // sit behind it. It rises with the last drain cycle of the operation. The
  // drain lasts as long as the operation's read-to-write delay.
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= SEQUENCER_IDLE;
      operation <= OP_IFFT_DATA;
      zero_partner <= 1'b0;
      stage <= 4'd0;
      slot_counter <= 10'd0;
      drain_counter <= 4'd0;
      cmd_ready <= 1'b1;
    end else begin
      if (cmd_valid && cmd_ready) begin
        state <= SEQUENCER_RUN;
        operation <= cmd_operation;
        zero_partner <= cmd_zero_partner;
        stage <= 4'd0;
        slot_counter <= 10'd0;
        cmd_ready <= 1'b0;
      end else begin
        case (state)
          SEQUENCER_RUN: begin
            if (slot_counter == slot_last) begin
              state <= SEQUENCER_DRAIN;
              drain_counter <= 4'd0;
            end else begin
              slot_counter <= slot_counter + 10'd1;
            end
          end
          SEQUENCER_DRAIN: begin
            if (drain_counter != drain_last) begin
              drain_counter <= drain_counter + 4'd1;
              cmd_ready <= drain_counter == drain_last - 4'd1 && last_stage;
            end else if (!last_stage) begin
              state <= SEQUENCER_RUN;
              stage <= stage + 4'd1;
              slot_counter <= 10'd0;
            end else begin
              state <= SEQUENCER_IDLE;
            end
          end
          default: begin
            cmd_ready <= 1'b1;
          end
        endcase
      end
    end
  end

  // stage description
  typedef struct packed {
    logic       transform;
    logic       final_pass;
    logic       inverse;
    logic       inner;
    logic       gray_order;
    logic       scale;
    logic       project;
    logic       zero_partner;
    logic [3:0] span_bit;
    logic [1:0] read_region_first;
    logic [1:0] read_region_second;
    logic [1:0] write_region_first;
    logic [1:0] write_region_second;
  } slot_flags_t;

  slot_flags_t issue_flags;
  logic        gray_order;
  logic        inverse;
  logic        inner;
  logic [3:0]  span_bit;
  logic [1:0]  data_code;
  logic [1:0]  next_code;

  always_comb begin
    inverse = operation != OP_FFT_PARTNER;
    inner = transform && (inverse ? stage == 4'd0 : stage == 4'd9);
    span_bit = inverse ? stage - 4'd1 : 4'd8 - stage;
    gray_order = inner || span_bit == 4'd0;
    data_code = {1'b1, data_region};
    next_code = {1'b1, !data_region};

    issue_flags.transform = transform;
    issue_flags.final_pass = operation == OP_FINAL;
    issue_flags.inverse = inverse;
    issue_flags.inner = inner;
    issue_flags.gray_order = gray_order;
    issue_flags.scale = inverse ? stage >= 4'd2 : stage <= 4'd3;
    issue_flags.project = operation == OP_IFFT_PARTNER && stage == 4'd0;
    issue_flags.zero_partner = zero_partner;
    issue_flags.span_bit = span_bit;

    case (operation)
      OP_IFFT_DATA: begin
        issue_flags.read_region_first = stage == 4'd0 ? data_code : REGION_W;
        issue_flags.read_region_second = stage == 4'd0 ? data_code : REGION_W;
        issue_flags.write_region_first = REGION_W;
        issue_flags.write_region_second = REGION_W;
      end
      OP_FFT_PARTNER, OP_IFFT_PARTNER: begin
        issue_flags.read_region_first = REGION_P;
        issue_flags.read_region_second = REGION_P;
        issue_flags.write_region_first = REGION_P;
        issue_flags.write_region_second = REGION_P;
      end
      default: begin
        issue_flags.read_region_first = REGION_W;
        issue_flags.read_region_second = REGION_P;
        issue_flags.write_region_first = REGION_W;
        issue_flags.write_region_second = REGION_P;
      end
    endcase
  end

  // Words of a slot, a butterfly group or one word of W and P in a pass. A
  // group's two words sit in banks {0, 2} or {1, 3} when they differ in word
  // bit 1 or above and in {0, 3} or {1, 2} when they differ in bit 0. The
  // counting order and the Gray order make that pair alternate from group to
  // group, so with the odd latency the writes always meet the other pair.
  function automatic logic [1:0][8:0] slot_words(input logic [8:0] index, input logic is_transform,
                                                 input logic is_gray, input logic [3:0] position);
    logic [8:0] base;
    if (!is_transform) begin
      return {index, index};
    end
    if (is_gray) begin
      base = {index[7:0] ^ (index[7:0] >> 1), 1'b0};
      return {base | 9'd1, base};
    end
    base = insert_zero(index[7:0], position);
    return {base | (9'd1 << position), base};
  endfunction

  // plan stage 1, slot number and stage description
  logic        plan1_valid;
  logic        plan1_half;
  logic        plan1_end;
  logic [8:0]  plan1_index;
  slot_flags_t plan1_flags;

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      plan1_valid <= 1'b0;
      plan1_end <= 1'b0;
    end else begin
      plan1_valid <= state == SEQUENCER_RUN;
      plan1_end <= state == SEQUENCER_RUN && last_stage && slot_counter == slot_last;
    end
  end

  always_ff @(posedge engine_clk) begin
    if (SLOTS_PER_GROUP == 2) begin
      plan1_index <= slot_counter[9:1];
      plan1_half <= slot_counter[0];
    end else begin
      plan1_index <= slot_counter[8:0];
      plan1_half <= 1'b0;
    end
    plan1_flags <= issue_flags;
  end

  // plan stage 2, words
  logic            plan2_valid;
  logic            plan2_half;
  logic            plan2_end;
  logic [8:0]      plan2_index;
  logic [1:0][8:0] plan2_words;
  slot_flags_t     plan2_flags;

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      plan2_valid <= 1'b0;
      plan2_end <= 1'b0;
    end else begin
      plan2_valid <= plan1_valid;
      plan2_end <= plan1_end;
    end
  end

  always_ff @(posedge engine_clk) begin
    plan2_half <= plan1_half;
    plan2_index <= plan1_index;
    plan2_words <= slot_words(plan1_index, plan1_flags.transform, plan1_flags.gray_order, plan1_flags.span_bit);
    plan2_flags <= plan1_flags;
  end

  // plan stage 3, read banks and addresses
  logic [1:0][1:0] plan2_bank;
  logic [1:0][8:0] plan2_address;
  logic            plan2_read;

  always_comb begin
    plan2_read = plan2_valid && !plan2_half;
    plan2_bank[0] = bank_of(plan2_words[0], plan2_flags.read_region_first);
    plan2_bank[1] = bank_of(plan2_words[1], plan2_flags.read_region_second);
    plan2_address[0] = {plan2_flags.read_region_first, plan2_words[0][8:2]};
    plan2_address[1] = {plan2_flags.read_region_second, plan2_words[1][8:2]};
  end

  // slot pipeline, index n is n cycles after the bank request cycle
  logic            slot_valid [0:PASS_DELAY - 1];
  logic            slot_half [0:PASS_DELAY - 1];
  logic            slot_end [0:PASS_DELAY - 1];
  logic [8:0]      slot_index [0:PASS_DELAY - 1];
  logic [1:0][8:0] slot_word [0:PASS_DELAY - 1];
  slot_flags_t     slot_flags [0:PASS_DELAY - 1];
  logic [1:0][1:0] slot_bank [0:3];
  logic [3:0]      read_hit;
  logic [3:0][8:0] read_address;

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int delay = 0; delay < PASS_DELAY; delay++) begin
        slot_valid[delay] <= 1'b0;
        slot_end[delay] <= 1'b0;
      end
      read_hit <= 4'd0;
    end else begin
      slot_valid[0] <= plan2_valid;
      slot_end[0] <= plan2_end;
      for (int delay = 1; delay < PASS_DELAY; delay++) begin
        slot_valid[delay] <= slot_valid[delay - 1];
        slot_end[delay] <= slot_end[delay - 1];
      end
      for (int bank = 0; bank < 4; bank++) begin
        read_hit[bank] <= plan2_read && (plan2_bank[0] == 2'(bank) || plan2_bank[1] == 2'(bank));
      end
    end
  end

  always_ff @(posedge engine_clk) begin
    slot_half[0] <= plan2_half;
    slot_index[0] <= plan2_index;
    slot_word[0] <= plan2_words;
    slot_flags[0] <= plan2_flags;
    slot_bank[0] <= plan2_bank;
    for (int bank = 0; bank < 4; bank++) begin
      read_address[bank] <= plan2_bank[1] == 2'(bank) ? plan2_address[1] : plan2_address[0];
    end
    for (int delay = 1; delay < PASS_DELAY; delay++) begin
      slot_half[delay] <= slot_half[delay - 1];
      slot_index[delay] <= slot_index[delay - 1];
      slot_word[delay] <= slot_word[delay - 1];
      slot_flags[delay] <= slot_flags[delay - 1];
    end
    for (int delay = 1; delay <= 3; delay++) begin
      slot_bank[delay] <= slot_bank[delay - 1];
    end
  end

  // Write plan, one cycle ahead of the write routing. A transform slot
  // comes up for its write at TRANSFORM_DELAY - 1 and a pass slot at
  // PASS_DELAY - 1. An operation drains before the next one starts, so the
  // two never meet.
  localparam int TRANSFORM_PLAN = TRANSFORM_DELAY - 1;
  localparam int PASS_PLAN = PASS_DELAY - 1;

  logic            plan_transform;
  logic            plan_pass;
  logic            plan_half;
  logic            plan_end;
  logic [8:0]      plan_index;
  logic [1:0][8:0] plan_words;
  logic            plan_final;
  logic            plan_inner;
  logic [1:0][1:0] plan_region;
  logic            plan_complete;
  logic            plan_write;
  logic [1:0][1:0] plan_bank;
  logic [1:0][8:0] plan_address;

  always_comb begin
    plan_transform = slot_valid[TRANSFORM_PLAN] && slot_flags[TRANSFORM_PLAN].transform;
    plan_pass = slot_valid[PASS_PLAN] && !slot_flags[PASS_PLAN].transform;
    if (plan_pass) begin
      plan_half = slot_half[PASS_PLAN];
      plan_end = slot_end[PASS_PLAN];
      plan_index = slot_index[PASS_PLAN];
      plan_words = slot_word[PASS_PLAN];
      plan_final = slot_flags[PASS_PLAN].final_pass;
      plan_inner = 1'b0;
      plan_region = {slot_flags[PASS_PLAN].write_region_second, slot_flags[PASS_PLAN].write_region_first};
    end else begin
      plan_half = slot_half[TRANSFORM_PLAN];
      plan_end = slot_end[TRANSFORM_PLAN];
      plan_index = slot_index[TRANSFORM_PLAN];
      plan_words = slot_word[TRANSFORM_PLAN];
      plan_final = 1'b0;
      plan_inner = slot_flags[TRANSFORM_PLAN].inner;
      plan_region = {slot_flags[TRANSFORM_PLAN].write_region_second, slot_flags[TRANSFORM_PLAN].write_region_first};
    end

    plan_complete = (plan_transform || plan_pass) && (SLOTS_PER_GROUP == 1 || plan_half);
    plan_write = plan_complete && !plan_final;
    for (int word = 0; word < 2; word++) begin
      plan_bank[word] = bank_of(plan_words[word], plan_region[word]);
      plan_address[word] = {plan_region[word], plan_words[word][8:2]};
    end
  end

  // write routing registers
  logic            group_complete;
  logic            write_valid;
  logic            result_end;
  logic            result_final;
  logic [8:0]      result_index;
  logic [1:0][1:0] write_bank;
  logic [3:0]      write_hit;
  logic [3:0][8:0] write_address;

  logic [3:0][3:0]    write_second;
  logic [4*LANES-1:0] pass_result;
  logic [3:0]         inner_result;

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      group_complete <= 1'b0;
      write_valid <= 1'b0;
      write_hit <= 4'd0;
      result_end <= 1'b0;
    end else begin
      group_complete <= plan_complete;
      write_valid <= plan_write;
      result_end <= (plan_transform || plan_pass) && plan_end;
      for (int bank = 0; bank < 4; bank++) begin
        write_hit[bank] <= plan_write && (plan_bank[0] == 2'(bank) || plan_bank[1] == 2'(bank));
      end
    end
  end

  always_ff @(posedge engine_clk) begin
    write_bank <= plan_bank;
    result_final <= plan_final;
    result_index <= plan_index;
    for (int bank = 0; bank < 4; bank++) begin
      write_address[bank] <= plan_bank[1] == 2'(bank) ? plan_address[1] : plan_address[0];
    end
  end

  // The result and word selects would each load 64 to 128 data bits, so
  // every select has a register of its own per 16 or 32 bits, marked keep.
  for (genvar bank = 0; bank < 4; bank++) begin : g_write_select
    for (genvar part = 0; part < 4; part++) begin : g_part
      (* keep *) logic second;

      always_ff @(posedge engine_clk) begin
        second <= plan_bank[1] == 2'(bank);
      end

      assign write_second[bank][part] = second;
    end
  end

  for (genvar part = 0; part < 4 * LANES; part++) begin : g_pass_select
    (* keep *) logic pass;

    always_ff @(posedge engine_clk) begin
      pass <= plan_pass;
    end

    assign pass_result[part] = pass;
  end

  for (genvar part = 0; part < 4; part++) begin : g_inner_select
    (* keep *) logic inner_copy;

    always_ff @(posedge engine_clk) begin
      inner_copy <= plan_inner;
    end

    assign inner_result[part] = inner_copy;
  end

  // banks and crossbar
  logic [1:0][63:0] write_data;
  logic [1:0]       map_bank;
  logic [8:0]       map_address;
  logic [3:0]       bank_request;
  logic [3:0]       bank_write;
  logic [3:0][8:0]  bank_address;
  logic [3:0][63:0] bank_write_data;
  logic [3:0][63:0] bank_read_data;
  logic [1:0][63:0] slot_data;

  assign map_bank = bank_of(map_word, next_code);
  assign map_address = {next_code, map_word[8:2]};

  bank_crossbar u_crossbar (
    .read_hit        (read_hit),
    .read_address    (read_address),
    .write_hit       (write_hit),
    .write_second    (write_second),
    .write_address   (write_address),
    .write_data      (write_data),
    .map_write       (map_write),
    .map_bank        (map_bank),
    .map_address     (map_address),
    .map_data        (map_data),
    .bank_request    (bank_request),
    .bank_write      (bank_write),
    .bank_address    (bank_address),
    .bank_write_data (bank_write_data),
    .bank_read_data  (bank_read_data),
    .slot_bank       (slot_bank[3]),
    .slot_data       (slot_data)
  );

  bank_port u_bank0 (
    .clk        (engine_clk),
    .rst_n      (rst_n),
    .request    (bank_request[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (bank_write_data[0]),
    .read_data  (bank_read_data[0])
  );

  bank_port u_bank1 (
    .clk        (engine_clk),
    .rst_n      (rst_n),
    .request    (bank_request[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (bank_write_data[1]),
    .read_data  (bank_read_data[1])
  );

  bank_port u_bank2 (
    .clk        (engine_clk),
    .rst_n      (rst_n),
    .request    (bank_request[2]),
    .write      (bank_write[2]),
    .address    (bank_address[2]),
    .write_data (bank_write_data[2]),
    .read_data  (bank_read_data[2])
  );

  bank_port u_bank3 (
    .clk        (engine_clk),
    .rst_n      (rst_n),
    .request    (bank_request[3]),
    .write      (bank_write[3]),
    .address    (bank_address[3]),
    .write_data (bank_write_data[3]),
    .read_data  (bank_read_data[3])
  );

  // lanes
  logic [LANES-1:0][31:0] lane_a;
  logic [LANES-1:0][31:0] lane_b;
  logic [LANES-1:0][31:0] result_a;
  logic [LANES-1:0][31:0] result_b;
  logic [LANES-1:0][31:0] difference;
  logic [LANES-1:0][31:0] residue;
  logic [LANES-1:0][63:0] lane_result;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic                 twiddle_lane;
    logic [7:0]           operand_lane;
    logic [3:0]           operand_inner;
    logic                 keep_lane;
    logic [9:0]           twiddle_sample;
    logic [9:0]           twiddle_mask;
    logic [8:0]           twiddle_index;
    logic [8:0]           inner_word;
    logic                 keep_a;
    logic                 keep_b;
    logic [31:0]          inner_a;
    logic [31:0]          inner_b;
    logic [31:0]          outer_a;
    logic [31:0]          outer_b;
    logic signed [15:0]   cosine [2];
    logic signed [15:0]   sine [2];

    // With one butterfly the two lanes of a group follow each other.
    assign twiddle_lane = (SLOTS_PER_GROUP == 2) ? slot_half[1] : 1'(lane);
    assign keep_lane = (SLOTS_PER_GROUP == 2) ? slot_half[2] : 1'(lane);

    // twiddle index t = (s mod h) << (8 - log2(h / 2)) for sample s
    always_comb begin
      twiddle_sample = {slot_word[1][0], twiddle_lane};
      twiddle_mask = (10'd2 << slot_flags[1].span_bit) - 10'd1;
      twiddle_index = 9'((twiddle_sample & twiddle_mask) << (4'd8 - slot_flags[1].span_bit));
      if (slot_flags[1].inner) begin
        twiddle_index = 9'd0;
      end
    end

    twiddle_rom u_twiddle (
      .clk       (engine_clk),
      .index     (twiddle_index),
      .conjugate (!slot_flags[1].inverse),
      .cosine    (cosine),
      .sine      (sine)
    );

    // reserved tones of the inner word, for the projection
    assign inner_word = keep_lane ? slot_word[2][1] : slot_word[2][0];

    always_ff @(posedge engine_clk) begin
      keep_a <= reserved_position({inner_word, 1'b0});
      keep_b <= reserved_position({inner_word, 1'b1});
    end

    // Operand selects, a register of their own per 16 bits, because a single
    // select would load 64 to 128 data bits.
    for (genvar part = 0; part < 8; part++) begin : g_operand_select
      if (SLOTS_PER_GROUP == 2) begin : g_serial
        (* keep *) logic second;

        always_ff @(posedge engine_clk) begin
          second <= slot_half[2];
        end

        assign operand_lane[part] = second;
      end else begin : g_parallel
        assign operand_lane[part] = 1'(lane);
      end
    end

    for (genvar part = 0; part < 4; part++) begin : g_inner_select
      (* keep *) logic inner_copy;

      always_ff @(posedge engine_clk) begin
        inner_copy <= slot_flags[2].inner;
      end

      assign operand_inner[part] = inner_copy;
    end

    // operands from the word slots
    always_comb begin
      for (int part = 0; part < 2; part++) begin
        inner_a[16*part +: 16] = operand_lane[part] ? slot_data[1][16*part +: 16] : slot_data[0][16*part +: 16];
        inner_b[16*part +: 16] = operand_lane[2 + part] ? slot_data[1][32 + 16*part +: 16]
                                                        : slot_data[0][32 + 16*part +: 16];
        outer_a[16*part +: 16] = operand_lane[4 + part] ? slot_data[0][32 + 16*part +: 16]
                                                        : slot_data[0][16*part +: 16];
        outer_b[16*part +: 16] = operand_lane[6 + part] ? slot_data[1][32 + 16*part +: 16]
                                                        : slot_data[1][16*part +: 16];
        lane_a[lane][16*part +: 16] = operand_inner[part] ? inner_a[16*part +: 16] : outer_a[16*part +: 16];
        lane_b[lane][16*part +: 16] = operand_inner[2 + part] ? inner_b[16*part +: 16] : outer_b[16*part +: 16];
      end
    end

    butterfly u_butterfly (
      .clk       (engine_clk),
      .inverse   (slot_flags[3].inverse),
      .project   (slot_flags[3].project),
      .scale     (slot_flags[3].scale),
      .operand_a (lane_a[lane]),
      .operand_b (lane_b[lane]),
      .keep_a    (keep_a),
      .keep_b    (keep_b),
      .cosine    (cosine),
      .sine      (sine),
      .result_a  (result_a[lane]),
      .result_b  (result_b[lane])
    );

    for (genvar part = 0; part < 4; part++) begin : g_result
      assign lane_result[lane][16*part +: 16] = pass_result[4 * lane + part]
                                              ? {residue[lane], difference[lane]}[16*part +: 16]
                                              : {result_b[lane], result_a[lane]}[16*part +: 16];
    end
  end

  peak_unit #(
    .LANES (LANES)
  ) u_peak (
    .clk          (engine_clk),
    .pass_active  (slot_valid[3] && !slot_flags[3].transform),
    .zero_partner (slot_flags[3].zero_partner),
    .threshold    (symbol_threshold),
    .sample_x     (lane_a),
    .sample_r     (lane_b),
    .difference   (difference),
    .residue      (residue)
  );

  // results of both lanes of a group
  logic [1:0][63:0] group_result;

  if (SLOTS_PER_GROUP == 2) begin : g_hold
    logic [63:0] held_result;

    always_ff @(posedge engine_clk) begin
      held_result <= lane_result[0];
    end

    assign group_result = {lane_result[0], held_result};
  end else begin : g_direct
    assign group_result = {lane_result[1], lane_result[0]};
  end

  // The write routing sits in front of the bank request register and has no
  // register stage of its own, because the butterflies use that cycle for
  // their saturation. Its selects come from the write plan registers.
  // Only the middle halves move between an inner and an outer stage.
  always_comb begin
    write_data[0][31:0] = group_result[0][31:0];
    write_data[0][47:32] = inner_result[0] ? group_result[0][47:32] : group_result[1][15:0];
    write_data[0][63:48] = inner_result[1] ? group_result[0][63:48] : group_result[1][31:16];
    write_data[1][15:0] = inner_result[2] ? group_result[1][15:0] : group_result[0][47:32];
    write_data[1][31:16] = inner_result[3] ? group_result[1][31:16] : group_result[0][63:48];
    write_data[1][63:32] = group_result[1][63:32];
  end

  // output buffer writes and operation end
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      ob_write <= 1'b0;
      cmd_done <= 1'b0;
    end else begin
      ob_write <= group_complete && result_final;
      cmd_done <= result_end;
    end
  end

  always_ff @(posedge engine_clk) begin
    if (group_complete && result_final) begin
      ob_buffer <= symbol_buffer;
      ob_address <= result_index;
      ob_data <= {group_result[1][31:0], group_result[0][31:0]};
    end
  end

`ifndef SYNTHESIS
  // Two reads and two writes in four different banks every cycle, and no
  // mapper write while the engine has an access.
  logic read_pair_collision;
  logic write_pair_collision;
  logic read_write_collision;
  logic map_collision;

  logic            request_read;
  logic [1:0][1:0] request_bank;

  always_comb begin
    request_read = slot_valid[0] && !slot_half[0];
    request_bank = slot_bank[0];
    read_pair_collision = request_read && request_bank[0] == request_bank[1];
    write_pair_collision = write_valid && write_bank[0] == write_bank[1];
    read_write_collision = request_read && write_valid
                        && (request_bank[0] == write_bank[0] || request_bank[0] == write_bank[1]
                         || request_bank[1] == write_bank[0] || request_bank[1] == write_bank[1]);
    map_collision = map_write && (symbol_active || request_read || write_valid);
  end

  // judged only once the reset has acted, since the registers start at random
  bit reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      assert (!(plan_transform && plan_pass))
        else $error("a transform write and a pass write planned in one cycle");
      assert (!read_pair_collision && !write_pair_collision && !read_write_collision)
        else $error("bank conflict: more than one access to a bank in one cycle");
      assert (!map_collision)
        else $error("mapper write while a symbol runs");
    end
  end
`endif

endmodule
