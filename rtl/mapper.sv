// Symbol mapper. For each symbol of the read half's frame we first write zero
// to every N-region word whose two bins both lie outside the occupied band,
// then walk the 200 subcarriers in ascending order and write their words.
// Walking in subcarrier order turns each layer's bit positions into one
// ascending run of interleaver words, so a data subcarrier simply reads the
// next 2 or 3 words and keeps bits s and 32 + s of each. Every point is staged
// in a sample register and the roles are kept a step ahead, so the write word
// loads from registers only.
module mapper
  import pechora_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // read half of the interleaver
  input  logic        frame_ready,
  input  logic [7:0]  frame_levels,
  input  logic [9:0]  frame_beats0,
  input  logic [9:0]  frame_beats1,
  output logic        frame_read,
  output logic [8:0]  frame_address,
  input  logic [63:0] frame_data,
  output logic        frame_release,

  // next-symbol region
  input  logic        engine_idle,
  input  logic        next_complete,
  output logic        map_write,
  output logic [8:0]  map_word,
  output logic [63:0] map_data,
  output logic        map_done
);

  function automatic logic [9:0] bitrev10(input logic [9:0] value);
    for (int i = 0; i < 10; i++) begin
      bitrev10[i] = value[9 - i];
    end
  endfunction

  // Word w holds bins r and 512 + r, where r = bitrev10(2w). It lies outside
  // the band unless r is 1 to 100 or 512 + r is 924 to 1023.
  function automatic logic word_out_of_band(input logic [8:0] word_number);
    logic [9:0] word_bin;
    word_bin = bitrev10({word_number, 1'b0});
    word_out_of_band = (word_bin == 10'd0) || (word_bin > 10'd100 && word_bin < 10'd412);
  endfunction

  // subcarrier roles, bit 1 for reference and bit 0 for reserved tone
  function automatic logic [1:0] carrier_role(input logic [7:0] carrier_number);
    case (carrier_number)
      8'd12, 8'd37, 8'd62, 8'd87, 8'd112, 8'd137, 8'd162, 8'd187:
        carrier_role = 2'b10;
      8'd3, 8'd10, 8'd19, 8'd27, 8'd33, 8'd45, 8'd51, 8'd58, 8'd70, 8'd76, 8'd84, 8'd95,
      8'd104, 8'd116, 8'd121, 8'd129, 8'd141, 8'd148, 8'd155, 8'd166, 8'd174, 8'd180, 8'd192, 8'd197:
        carrier_role = 2'b01;
      default:
        carrier_role = 2'b00;
    endcase
  endfunction

  // Gray levels times the unit
  function automatic logic [15:0] qam16_level(input logic [1:0] code);
    case (code)
      2'b00:   qam16_level = 16'(-3 * QAM16_UNIT);
      2'b01:   qam16_level = 16'(-1 * QAM16_UNIT);
      2'b11:   qam16_level = 16'(QAM16_UNIT);
      default: qam16_level = 16'(3 * QAM16_UNIT);
    endcase
  endfunction

  function automatic logic [15:0] qam64_level(input logic [2:0] code);
    case (code)
      3'b000:  qam64_level = 16'(-7 * QAM64_UNIT);
      3'b001:  qam64_level = 16'(-5 * QAM64_UNIT);
      3'b011:  qam64_level = 16'(-3 * QAM64_UNIT);
      3'b010:  qam64_level = 16'(-1 * QAM64_UNIT);
      3'b110:  qam64_level = 16'(QAM64_UNIT);
      3'b111:  qam64_level = 16'(3 * QAM64_UNIT);
      3'b101:  qam64_level = 16'(5 * QAM64_UNIT);
      default: qam64_level = 16'(7 * QAM64_UNIT);
    endcase
  endfunction

  logic gated_clk;
  logic gate_enable;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // one-hot sequencer steps
  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] ZERO = 3'd1;
  localparam logic [2:0] SCAN = 3'd2;
  localparam logic [2:0] FETCH = 3'd3;
  localparam logic [2:0] COLLECT = 3'd4;
  localparam logic [2:0] EMIT = 3'd5;
  localparam logic [2:0] FINISH = 3'd6;
  localparam logic [2:0] HANDOFF = 3'd7;
  localparam int STEPS = 8;

  function automatic logic [STEPS-1:0] only(input logic [2:0] index);
    only = '0;
    only[index] = 1'b1;
  endfunction

  logic [STEPS-1:0] step;

  logic [4:0]  symbol;
  logic [8:0]  word;
  logic        word_outside;
  logic [7:0]  carrier;
  logic [9:0]  bin;
  logic        carrier_reference;
  logic        carrier_reserved;
  logic [2:0]  partition;
  logic        level;
  logic [4:0]  offset;
  logic [7:0]  layer_word;
  logic [1:0]  reads_left;
  logic [1:0]  pairs;
  logic        bits_ready;
  logic [5:0]  bits;
  logic [7:0]  reference_bits;
  logic [31:0] sample;

  logic        write_pending;
  logic        write_allowed;
  logic        slot_free;

  logic        wake;
  logic        special;
  logic [1:0]  words_needed;
  logic [9:0]  position;
  logic [7:0]  carrier_next;
  logic [9:0]  layer_beats;
  logic        issue;
  logic [1:0]  issue_mask;
  logic [15:0] data_i;
  logic [15:0] data_q;

  assign write_allowed = engine_idle && !next_complete;
  assign map_write = write_pending && write_allowed;
  assign slot_free = !write_pending || write_allowed;
  assign wake = frame_ready && write_allowed;

  // subcarrier role and level, all registered a step ahead
  assign special = carrier_reference || carrier_reserved;
  assign words_needed = level ? 2'd3 : 2'd2;
  assign position = bitrev10(bin);
  assign carrier_next = carrier + 8'd1;

  // Block bit j = 64 m + 32 t + s exists when j / 16 is below the beats written.
  assign layer_beats = partition[2] ? frame_beats1 : frame_beats0;
  assign issue_mask[0] = {layer_word, 1'b0, symbol[4]} < layer_beats;
  assign issue_mask[1] = {layer_word, 1'b1, symbol[4]} < layer_beats;

  assign issue = (step[SCAN] && !special) || step[FETCH];

  // constellation point
  always_comb begin
    if (level) begin
      data_i = qam64_level(bits[5:3]);
      data_q = qam64_level(bits[2:0]);
    end else begin
      data_i = qam16_level(bits[3:2]);
      data_q = qam16_level(bits[1:0]);
    end
  end

  // sequencer
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= only(IDLE);
      symbol <= 5'd0;
      word <= 9'd0;
      word_outside <= 1'b0;
      carrier <= 8'd0;
      bin <= 10'd0;
      carrier_reference <= 1'b0;
      carrier_reserved <= 1'b0;
      partition <= 3'd0;
      level <= 1'b0;
      offset <= 5'd0;
      layer_word <= 8'd0;
      reads_left <= 2'd0;
      reference_bits <= 8'd0;
      sample <= 32'd0;
      write_pending <= 1'b0;
      map_done <= 1'b0;
      frame_release <= 1'b0;
    end else begin
      map_done <= 1'b0;
      frame_release <= 1'b0;

      if (map_write) begin
        write_pending <= 1'b0;
      end

      if (issue) begin
        layer_word <= layer_word + 8'd1;
      end

      unique case (1'b1)
        step[IDLE]: begin
          if (wake) begin
            // reference word of this symbol
            reference_bits[0] <= SYNC_PATTERN[symbol];
            reference_bits[5:1] <= {symbol[0], symbol[1], symbol[2], symbol[3], symbol[4]};
            reference_bits[6] <= frame_levels[symbol[2:0]];
            reference_bits[7] <= ^{SYNC_PATTERN[symbol], symbol, frame_levels[symbol[2:0]]};

            // walk from subcarrier 0 at bin 924
            word <= 9'd0;
            word_outside <= word_out_of_band(9'd0);
            carrier <= 8'd0;
            bin <= 10'd924;
            {carrier_reference, carrier_reserved} <= carrier_role(8'd0);
            partition <= 3'd0;
            level <= frame_levels[0];
            offset <= 5'd0;
            layer_word <= 8'd0;
            sample <= 32'd0;
            step <= only(ZERO);
          end
        end

        step[ZERO]: begin
          if (slot_free) begin
            if (word_outside) begin
              write_pending <= 1'b1;
            end
            word <= word + 9'd1;
            word_outside <= word_out_of_band(word + 9'd1);
            if (word == 9'd511) begin
              step <= only(SCAN);
            end
          end
        end

        step[SCAN]: begin
          if (special) begin
            if (carrier_reference && reference_bits[0]) begin
              sample <= {16'(-REFERENCE_LEVEL), 16'd0};
            end else if (carrier_reference) begin
              sample <= {16'(REFERENCE_LEVEL), 16'd0};
            end else begin
              sample <= 32'd0;
            end
            step <= only(EMIT);
          end else begin
            reads_left <= words_needed - 2'd1;
            step <= only(FETCH);
          end
        end

        step[FETCH]: begin
          reads_left <= reads_left - 2'd1;
          if (reads_left == 2'd1) begin
            step <= only(COLLECT);
          end
        end

        step[COLLECT]: begin
          if (bits_ready) begin
            sample <= {data_i, data_q};
            step <= only(EMIT);
          end
        end

        step[EMIT]: begin
          if (slot_free) begin
            write_pending <= 1'b1;
            carrier <= carrier_next;
            bin <= (bin == 10'd1023) ? 10'd1 : bin + 10'd1;
            {carrier_reference, carrier_reserved} <= carrier_role(carrier_next);
            if (carrier_reference) begin
              reference_bits <= reference_bits >> 1;
            end
            if (!special) begin
              if (offset == 5'd20) begin
                offset <= 5'd0;
                partition <= partition + 3'd1;
                level <= frame_levels[partition + 3'd1];
                if (partition == 3'd3) begin
                  layer_word <= 8'd0;
                end
              end else begin
                offset <= offset + 5'd1;
              end
            end
            step <= (carrier == 8'd199) ? only(FINISH) : only(SCAN);
          end
        end

        step[FINISH]: begin
          if (slot_free) begin
            map_done <= 1'b1;
            frame_release <= symbol == 5'd31;
            symbol <= symbol + 5'd1;
            step <= only(HANDOFF);
          end
        end

        // We wait to see the flag rise, so that the next symbol never starts
        // on the flag or frame_ready as they were before map_done.
        step[HANDOFF]: begin
          if (next_complete) begin
            step <= only(IDLE);
          end
        end

        default: begin
          step <= only(IDLE);
        end
      endcase
    end
  end

  // write word, held until the engine lets it through
  // The word has a clock gate of its own, because a load enable would fan out
  // to all 73 bits. The load takes only registered flags and the handshake.
  logic load;
  logic word_clk;

  assign load = slot_free && (step[EMIT] || (step[ZERO] && word_outside));

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (load | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      map_word <= 9'd0;
    end else begin
      map_word <= step[ZERO] ? word : position[9:1];
    end
  end

  always_ff @(posedge word_clk) begin
    map_data <= position[0] ? {sample, 32'd0} : {32'd0, sample};
  end

  // interleaver reads
  logic [1:0] read_mask;
  logic       read_valid1;
  logic [1:0] read_mask1;
  logic       read_valid2;
  logic [1:0] read_mask2;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_read <= 1'b0;
      read_valid1 <= 1'b0;
      read_valid2 <= 1'b0;
    end else begin
      frame_read <= issue;
      read_valid1 <= frame_read;
      read_valid2 <= read_valid1;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_address <= 9'd0;
    end else if (issue) begin
      frame_address <= {partition[2], layer_word};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (issue) begin
      read_mask <= issue_mask;
    end
    read_mask1 <= read_mask;
    read_mask2 <= read_mask1;
  end

  // One-hot copy of the symbol index, so that picking bits s and 32 + s out of
  // the read word is an AND-OR of registered terms rather than a 32:1 mux
  // driven from five high-fanout selects.
  logic [31:0] symbol_select;

  always_ff @(posedge gated_clk) begin
    symbol_select <= 32'd1 << symbol;
  end

  // bit collection, b0 ends up most significant
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      pairs <= 2'd0;
      bits_ready <= 1'b0;
      bits <= 6'd0;
    end else if (step[SCAN]) begin
      pairs <= 2'd0;
      bits_ready <= 1'b0;
    end else if (read_valid2) begin
      pairs <= pairs + 2'd1;
      bits_ready <= pairs + 2'd1 == words_needed;
      bits <= {bits[3:0], |(frame_data[31:0] & symbol_select) && read_mask2[0],
               |(frame_data[63:32] & symbol_select) && read_mask2[1]};
    end
  end

  assign gate_enable = !step[IDLE] || wake;

endmodule
