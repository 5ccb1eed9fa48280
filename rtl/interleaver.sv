// Encoder input and interleaver. Beats are written by layer block into the
// write half (one 512x64 SRAM) while the mapper reads the previous frame from
// the read half. The frame rules decide whether a beat is stored, dropped or
// held, and the halves swap once the write half is complete and the read half
// has been released.
module interleaver
  import pechora_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // encoder link
  input  logic        enc_valid,
  output logic        enc_ready,
  input  logic [15:0] enc_data,
  input  logic        enc_layer,
  input  logic        enc_first,

  // configuration snapshot
  input  logic        cfg_valid,
  input  logic [7:0]  cfg_levels,

  // read half
  output logic        frame_ready,
  output logic [7:0]  frame_levels,
  output logic [9:0]  frame_beats0,
  output logic [9:0]  frame_beats1,
  input  logic        frame_read,
  input  logic [8:0]  frame_address,
  output logic [63:0] frame_data,
  input  logic        frame_release,

  // counter events
  output logic        drop_event,
  output logic        pad_event
);

  // beats in a layer block, 42 per bit of a subcarrier
  function automatic logic [9:0] block_beats(input logic [3:0] levels);
    logic [2:0] qam64_partitions;
    qam64_partitions = 3'(levels[0]) + 3'(levels[1]) + 3'(levels[2]) + 3'(levels[3]);
    block_beats = 10'd672 + 10'd84 * 10'(qam64_partitions);
  endfunction

  logic gated_clk;
  logic gate_enable;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // beat capture, free-running clock
  logic        accept;
  logic        beat_valid;
  logic [15:0] beat_data;
  logic        beat_layer;
  logic        beat_first;
  logic [7:0]  beat_levels;
  logic        consume;

  assign accept = enc_valid && enc_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else if (accept) begin
      beat_valid <= 1'b1;
    end else if (consume) begin
      beat_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      beat_data <= enc_data;
      beat_layer <= enc_layer;
      beat_first <= enc_first;
      beat_levels <= cfg_levels;
    end
  end

  // write half state
  logic       write_half;
  logic       aligned;
  logic       complete;
  logic [7:0] write_levels;
  logic [9:0] count0;
  logic [9:0] count1;
  logic [9:0] limit0;
  logic [9:0] limit1;

  logic       full0;
  logic       full1;
  logic [9:0] layer_count;
  logic [9:0] layer_limit;
  logic       layer_full;
  logic       other_full;

  assign full0 = count0 == limit0;
  assign full1 = count1 == limit1;
  assign layer_count = beat_layer ? count1 : count0;
  assign layer_limit = beat_layer ? limit1 : limit0;
  assign layer_full = beat_layer ? full1 : full0;
  assign other_full = beat_layer ? full0 : full1;

  // frame rules
  logic handle_beat;
  logic open_frame;
  logic store;
  logic early_first;
  logic drop;
  logic write_beat;
  logic filled;
  logic swap;
  logic complete_next;

  assign handle_beat = beat_valid && !complete;
  assign open_frame = handle_beat && !aligned && beat_first;
  assign store = handle_beat && aligned && !beat_first && !layer_full;
  assign early_first = handle_beat && aligned && beat_first;
  assign drop = handle_beat && !beat_first && (!aligned || layer_full);
  assign write_beat = open_frame || store;
  assign filled = store && (layer_count + 10'd1 == layer_limit) && other_full;
  assign consume = handle_beat && !early_first;
  assign swap = complete && !frame_ready;
  assign complete_next = complete ? !swap : (filled || early_first);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned <= 1'b0;
      complete <= 1'b0;
      write_levels <= 8'd0;
      count0 <= 10'd0;
      count1 <= 10'd0;
      limit0 <= 10'd0;
      limit1 <= 10'd0;
    end else if (swap) begin
      aligned <= 1'b0;
      complete <= 1'b0;
      count0 <= 10'd0;
      count1 <= 10'd0;
    end else begin
      complete <= complete_next;

      if (open_frame) begin
        aligned <= 1'b1;
        write_levels <= beat_levels;
        limit0 <= block_beats(beat_levels[3:0]);
        limit1 <= block_beats(beat_levels[7:4]);
      end

      if (write_beat && !beat_layer) begin
        count0 <= layer_count + 10'd1;
      end

      if (write_beat && beat_layer) begin
        count1 <= layer_count + 10'd1;
      end
    end
  end

  // read half, with the levels and counts it was written with
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_half <= 1'b0;
      frame_ready <= 1'b0;
      frame_levels <= 8'd0;
      frame_beats0 <= 10'd0;
      frame_beats1 <= 10'd0;
    end else if (swap) begin
      write_half <= !write_half;
      frame_ready <= 1'b1;
      frame_levels <= write_levels;
      frame_beats0 <= count0;
      frame_beats1 <= count1;
    end else if (frame_release) begin
      frame_ready <= 1'b0;
    end
  end

  // enc_ready is registered while beats can arrive every cycle. We drop it for
  // one cycle after any enc_first and while both blocks are within two beats
  // of full, because the beat in flight might then be held or complete the half.
  logic near0;
  logic near1;

  assign near0 = count0 + 10'd2 >= limit0;
  assign near1 = count1 + 10'd2 >= limit1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enc_ready <= 1'b0;
    end else begin
      enc_ready <= cfg_valid && !complete_next && !(accept && (enc_first || (near0 && near1)));
    end
  end

  // counter events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_event <= 1'b0;
      pad_event <= 1'b0;
    end else begin
      drop_event <= drop;
      pad_event <= early_first;
    end
  end

  // SRAM write registers
  // Every SRAM half has its own copy of the beat in each lane and four copies
  // of each lane's mask, one for every four bits, so that a register drives
  // only pins that sit side by side on one SRAM edge. The copies are marked
  // keep, or synthesis would merge them back into one register.
  logic        ram_write;
  logic [8:0]  ram_address;
  logic [63:0] ram_data [2];
  logic [63:0] ram_mask [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_write <= 1'b0;
    end else begin
      ram_write <= write_beat;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_address <= 9'd0;
    end else if (write_beat) begin
      ram_address <= {beat_layer, layer_count[9:2]};
    end
  end

  for (genvar half = 0; half < 2; half++) begin : g_write_half
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      (* keep *) logic [15:0] data_copy;

      always_ff @(posedge gated_clk) begin
        if (write_beat) begin
          data_copy <= beat_data;
        end
      end

      assign ram_data[half][16*lane +: 16] = data_copy;

      // Each mask copy is a register of its own, because synthesis merges
      // equal bits of one register even when it is marked keep.
      for (genvar group = 0; group < 4; group++) begin : g_mask_group
        (* keep *) logic mask_copy;

        always_ff @(posedge gated_clk or negedge rst_n) begin
          if (!rst_n) begin
            mask_copy <= 1'b0;
          end else if (write_beat) begin
            mask_copy <= layer_count[1:0] == 2'(lane);
          end
        end

        assign ram_mask[half][16*lane + 4*group +: 4] = {4{mask_copy}};
      end
    end
  end

  // SRAM halves
  logic [63:0] ram0_dout;
  logic [63:0] ram1_dout;

  sram_512x64 u_ram0 (
    .clk        (clk),
    .enable     (write_half ? frame_read : ram_write),
    .write      (!write_half && ram_write),
    .address    (write_half ? frame_address : ram_address),
    .write_data (ram_data[0]),
    .bit_mask   (ram_mask[0]),
    .read_data  (ram0_dout)
  );

  sram_512x64 u_ram1 (
    .clk        (clk),
    .enable     (write_half ? ram_write : frame_read),
    .write      (write_half && ram_write),
    .address    (write_half ? ram_address : frame_address),
    .write_data (ram_data[1]),
    .bit_mask   (ram_mask[1]),
    .read_data  (ram1_dout)
  );

  // read data, two cycles after frame_read
  logic        read_pending;
  logic [63:0] ram0_data;
  logic [63:0] ram1_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= frame_read;
    end
  end

  // DOUT goes straight into its own register because the access time leaves
  // no room for a mux in front. The SRAM holds DOUT between reads.
  always_ff @(posedge gated_clk) begin
    ram0_data <= ram0_dout;
    ram1_data <= ram1_dout;
  end

  assign frame_data = write_half ? ram0_data : ram1_data;

  assign gate_enable = handle_beat || swap || frame_release || read_pending;

endmodule
