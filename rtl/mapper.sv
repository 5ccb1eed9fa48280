// Symbol mapper. For each symbol of the read half's frame we first write zero
// to every N-region word whose two bins both lie outside the occupied band,
// then walk the 200 subcarriers in ascending order and write their words.
// Walking in subcarrier order turns each layer's bit positions into one
// ascending run of interleaver words, so a data subcarrier simply reads the
// next 2 or 3 words and keeps bits s and 32 + s of each.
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

  // reserved tones by subcarrier number
  function automatic logic [7:0] reserved_carrier(input logic [4:0] index);
    case (index)
      5'd0:    reserved_carrier = 8'd3;
      5'd1:    reserved_carrier = 8'd10;
      5'd2:    reserved_carrier = 8'd19;
      5'd3:    reserved_carrier = 8'd27;
      5'd4:    reserved_carrier = 8'd33;
      5'd5:    reserved_carrier = 8'd45;
      5'd6:    reserved_carrier = 8'd51;
      5'd7:    reserved_carrier = 8'd58;
      5'd8:    reserved_carrier = 8'd70;
      5'd9:    reserved_carrier = 8'd76;
      5'd10:   reserved_carrier = 8'd84;
      5'd11:   reserved_carrier = 8'd95;
      5'd12:   reserved_carrier = 8'd104;
      5'd13:   reserved_carrier = 8'd116;
      5'd14:   reserved_carrier = 8'd121;
      5'd15:   reserved_carrier = 8'd129;
      5'd16:   reserved_carrier = 8'd141;
      5'd17:   reserved_carrier = 8'd148;
      5'd18:   reserved_carrier = 8'd155;
      5'd19:   reserved_carrier = 8'd166;
      5'd20:   reserved_carrier = 8'd174;
      5'd21:   reserved_carrier = 8'd180;
      5'd22:   reserved_carrier = 8'd192;
      5'd23:   reserved_carrier = 8'd197;
      default: reserved_carrier = 8'hFF;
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

  function automatic logic [9:0] bitrev10(input logic [9:0] value);
    for (int i = 0; i < 10; i++) begin
      bitrev10[i] = value[9 - i];
    end
  endfunction

  logic gated_clk;
  logic gate_enable;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  typedef enum logic [2:0] {
    IDLE,
    ZERO,
    SCAN,
    FETCH,
    COLLECT,
    FINISH,
    HANDOFF
  } state_t;

  state_t state;

  logic [4:0] symbol;
  logic [8:0] word;
  logic [7:0] carrier;
  logic [9:0] bin;
  logic [7:0] next_reference;
  logic [2:0] reference_index;
  logic [4:0] reserved_index;
  logic [2:0] partition;
  logic [4:0] offset;
  logic [7:0] layer_word;
  logic [1:0] reads_left;
  logic [1:0] pairs;
  logic       bits_ready;
  logic [5:0] bits;
  logic [7:0] reference_bits;

  logic        write_pending;
  logic        write_allowed;
  logic        slot_free;

  logic        wake;
  logic        is_reference;
  logic        is_reserved;
  logic        level;
  logic [1:0]  words_needed;
  logic [9:0]  position;
  logic        last_carrier;
  logic        out_of_band;
  logic [9:0]  word_bin;
  logic [9:0]  layer_beats;
  logic        issue;
  logic [1:0]  issue_mask;
  logic [15:0] data_i;
  logic [15:0] data_q;
  logic [31:0] sample;

  assign write_allowed = engine_idle && !next_complete;
  assign map_write = write_pending && write_allowed;
  assign slot_free = !write_pending || write_allowed;
  assign wake = frame_ready && write_allowed;

  // subcarrier role
  assign is_reference = carrier == next_reference;
  assign is_reserved = carrier == reserved_carrier(reserved_index);
  assign level = frame_levels[partition];
  assign words_needed = level ? 2'd3 : 2'd2;
  assign position = bitrev10(bin);
  assign last_carrier = carrier == 8'd199;

  // Word w holds bins r and 512 + r, where r = bitrev10(2w). It lies outside
  // the band unless r is 1 to 100 or 512 + r is 924 to 1023.
  assign word_bin = bitrev10({word, 1'b0});
  assign out_of_band = (word_bin == 10'd0) || (word_bin > 10'd100 && word_bin < 10'd412);

  // Block bit j = 64 m + 32 t + s exists when j / 16 is below the beats written.
  assign layer_beats = partition[2] ? frame_beats1 : frame_beats0;
  assign issue_mask[0] = {layer_word, 1'b0, symbol[4]} < layer_beats;
  assign issue_mask[1] = {layer_word, 1'b1, symbol[4]} < layer_beats;

  assign issue = (state == SCAN && !is_reference && !is_reserved) || state == FETCH;

  // constellation point
  always_comb begin
    if (level) begin
      data_i = qam64_level(bits[5:3]);
      data_q = qam64_level(bits[2:0]);
    end else begin
      data_i = qam16_level(bits[3:2]);
      data_q = qam16_level(bits[1:0]);
    end

    if (state == COLLECT) begin
      sample = {data_i, data_q};
    end else if (is_reference && reference_bits[reference_index]) begin
      sample = {16'(-REFERENCE_LEVEL), 16'd0};
    end else if (is_reference) begin
      sample = {16'(REFERENCE_LEVEL), 16'd0};
    end else begin
      sample = 32'd0;
    end
  end

  // sequencer
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      symbol <= 5'd0;
      word <= 9'd0;
      carrier <= 8'd0;
      bin <= 10'd0;
      next_reference <= 8'd0;
      reference_index <= 3'd0;
      reserved_index <= 5'd0;
      partition <= 3'd0;
      offset <= 5'd0;
      layer_word <= 8'd0;
      reads_left <= 2'd0;
      reference_bits <= 8'd0;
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

      case (state)
        IDLE: begin
          if (wake) begin
            // reference word of this symbol
            reference_bits[0] <= SYNC_PATTERN[symbol];
            reference_bits[5:1] <= {symbol[0], symbol[1], symbol[2], symbol[3], symbol[4]};
            reference_bits[6] <= frame_levels[symbol[2:0]];
            reference_bits[7] <= ^{SYNC_PATTERN[symbol], symbol, frame_levels[symbol[2:0]]};

            // walk from subcarrier 0 at bin 924
            word <= 9'd0;
            carrier <= 8'd0;
            bin <= 10'd924;
            next_reference <= 8'd12;
            reference_index <= 3'd0;
            reserved_index <= 5'd0;
            partition <= 3'd0;
            offset <= 5'd0;
            layer_word <= 8'd0;
            state <= ZERO;
          end
        end

        ZERO: begin
          if (slot_free) begin
            if (out_of_band) begin
              write_pending <= 1'b1;
            end
            word <= word + 9'd1;
            if (word == 9'd511) begin
              state <= SCAN;
            end
          end
        end

        SCAN: begin
          if (is_reference || is_reserved) begin
            if (slot_free) begin
              write_pending <= 1'b1;
              carrier <= carrier + 8'd1;
              bin <= (bin == 10'd1023) ? 10'd1 : bin + 10'd1;
              if (is_reference) begin
                next_reference <= next_reference + 8'd25;
                reference_index <= reference_index + 3'd1;
              end else begin
                reserved_index <= reserved_index + 5'd1;
              end
              state <= last_carrier ? FINISH : SCAN;
            end
          end else begin
            reads_left <= words_needed - 2'd1;
            state <= FETCH;
          end
        end

        FETCH: begin
          reads_left <= reads_left - 2'd1;
          if (reads_left == 2'd1) begin
            state <= COLLECT;
          end
        end

        COLLECT: begin
          if (bits_ready && slot_free) begin
            write_pending <= 1'b1;
            carrier <= carrier + 8'd1;
            bin <= (bin == 10'd1023) ? 10'd1 : bin + 10'd1;
            if (offset == 5'd20) begin
              offset <= 5'd0;
              partition <= partition + 3'd1;
              if (partition == 3'd3) begin
                layer_word <= 8'd0;
              end
            end else begin
              offset <= offset + 5'd1;
            end
            state <= last_carrier ? FINISH : SCAN;
          end
        end

        FINISH: begin
          if (slot_free) begin
            map_done <= 1'b1;
            frame_release <= symbol == 5'd31;
            symbol <= symbol + 5'd1;
            state <= HANDOFF;
          end
        end

        // We wait to see the flag rise, so that the next symbol never starts
        // on the flag or frame_ready as they were before map_done.
        HANDOFF: begin
          if (next_complete) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // write word, held until the engine lets it through
  logic load_zero;
  logic load_carrier;

  assign load_zero = state == ZERO && slot_free && out_of_band;
  assign load_carrier = slot_free && ((state == SCAN && (is_reference || is_reserved))
                                      || (state == COLLECT && bits_ready));

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      map_word <= 9'd0;
    end else if (load_zero) begin
      map_word <= word;
    end else if (load_carrier) begin
      map_word <= position[9:1];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (load_zero) begin
      map_data <= 64'd0;
    end else if (load_carrier) begin
      map_data <= position[0] ? {sample, 32'd0} : {32'd0, sample};
    end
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

  // bit collection, b0 ends up most significant
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      pairs <= 2'd0;
      bits_ready <= 1'b0;
      bits <= 6'd0;
    end else if (state == SCAN) begin
      pairs <= 2'd0;
      bits_ready <= 1'b0;
    end else if (read_valid2) begin
      pairs <= pairs + 2'd1;
      bits_ready <= pairs + 2'd1 == words_needed;
      bits <= {bits[3:0], frame_data[{1'b0, symbol}] && read_mask2[0], frame_data[{1'b1, symbol}] && read_mask2[1]};
    end
  end

  assign gate_enable = state != IDLE || wake;

endmodule
