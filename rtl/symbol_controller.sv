// Symbol controller.
// At each strobe it queues one output period and, when the next symbol is
// complete, the configuration valid and the engine free, starts a symbol: D and
// N swap, T and I are latched and the engine gets the IFFT, I clip iterations
// and the final pass as a stream of commands. It also keeps the
// next-symbol-complete flag and the cycle count of the last finished symbol.
module symbol_controller (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // strobe and configuration
  input  logic                    sym_strobe,
  input  logic                    cfg_valid,
  input  logic [15:0]             cfg_threshold,
  input  logic [5:0]              cfg_iterations,

  // mapper
  input  logic                    map_done,
  output logic                    next_complete,

  // output queue and status
  output logic                    queue_valid,
  output logic                    queue_zero,
  output logic                    queue_buffer,
  output logic                    miss_event,
  output logic [19:0]             symbol_cycles,

  // engine commands
  output logic                    symbol_active,
  output logic                    data_region,
  output logic [15:0]             symbol_threshold,
  output logic                    symbol_buffer,
  output logic                    cmd_valid,
  output pechora_pkg::engine_op_t cmd_operation,
  output logic                    cmd_zero_partner,
  input  logic                    cmd_ready,
  input  logic                    cmd_done
);

  import pechora_pkg::OP_IFFT_DATA;
  import pechora_pkg::OP_FFT_PARTNER;
  import pechora_pkg::OP_IFFT_PARTNER;
  import pechora_pkg::OP_CLIP;
  import pechora_pkg::OP_FINAL;

  // strobe capture on the free-running clock
  logic strobe_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_seen <= 1'b0;
    end else begin
      strobe_seen <= sym_strobe;
    end
  end

  // clock gate
  logic control_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (strobe_seen | map_done | symbol_active | queue_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  // symbol state
  logic        final_issued;
  logic        final_done;
  logic        started_last;
  logic        symbol_finished;
  logic        finished_now;
  logic        start;
  logic [5:0]  iterations_left;
  logic [19:0] cycle_count;
  logic [1:0]  in_flight;

  // The engine takes the next command one cycle before the last write of the
  // one before, so the done pulse after the final pass is taken may still
  // belong to the previous operation. We count operations in flight to tell.
  assign final_done = final_issued && cmd_done && in_flight == 2'd1;
  assign finished_now = symbol_finished || final_done;
  assign start = strobe_seen && next_complete && cfg_valid && (!symbol_active || final_done);

  // strobe rule 1, queue a period
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= 1'b0;
      queue_zero <= 1'b0;
      queue_buffer <= 1'b0;
      miss_event <= 1'b0;
      started_last <= 1'b0;
    end else begin
      queue_valid <= strobe_seen;
      miss_event <= strobe_seen && !(started_last && finished_now);
      if (strobe_seen) begin
        queue_zero <= !(started_last && finished_now);
        queue_buffer <= symbol_buffer;
        started_last <= start;
      end
    end
  end

  // strobe rule 2, start a symbol
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_complete <= 1'b0;
      symbol_active <= 1'b0;
      symbol_finished <= 1'b0;
      // region 2 is N after reset, and the first symbol takes buffer 0
      data_region <= 1'b1;
      symbol_buffer <= 1'b1;
      symbol_threshold <= 16'd0;
      iterations_left <= 6'd0;
    end else if (start) begin
      next_complete <= 1'b0;
      symbol_active <= 1'b1;
      symbol_finished <= 1'b0;
      data_region <= !data_region;
      symbol_buffer <= !symbol_buffer;
      symbol_threshold <= cfg_threshold;
      iterations_left <= cfg_iterations;
    end else begin
      if (map_done) begin
        next_complete <= 1'b1;
      end
      if (final_done) begin
        symbol_active <= 1'b0;
        symbol_finished <= 1'b1;
      end
      if (cmd_valid && cmd_ready && cmd_operation == OP_FFT_PARTNER) begin
        iterations_left <= iterations_left - 6'd1;
      end
    end
  end

  // command stream
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= 2'd0;
    end else begin
      in_flight <= in_flight + 2'(cmd_valid && cmd_ready) - 2'(cmd_done);
    end
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
      cmd_operation <= OP_IFFT_DATA;
      cmd_zero_partner <= 1'b0;
      final_issued <= 1'b0;
    end else if (start) begin
      cmd_valid <= 1'b1;
      cmd_operation <= OP_IFFT_DATA;
      cmd_zero_partner <= 1'b1;
      final_issued <= 1'b0;
    end else begin
      if (final_done) begin
        final_issued <= 1'b0;
      end
      if (cmd_valid && cmd_ready) begin
        case (cmd_operation)
          OP_IFFT_DATA, OP_IFFT_PARTNER: begin
            if (iterations_left != 6'd0) begin
              cmd_operation <= OP_CLIP;
            end else begin
              cmd_operation <= OP_FINAL;
            end
          end
          OP_CLIP: begin
            cmd_operation <= OP_FFT_PARTNER;
            cmd_zero_partner <= 1'b0;
          end
          OP_FFT_PARTNER: begin
            cmd_operation <= OP_IFFT_PARTNER;
          end
          default: begin
            cmd_valid <= 1'b0;
            final_issued <= 1'b1;
          end
        endcase
      end
    end
  end

  // Cycles are counted from the strobe cycle, two before the first active
  // one, to the cycle of the final pass's last output buffer write.
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= 20'd0;
      symbol_cycles <= 20'd0;
    end else begin
      if (start) begin
        cycle_count <= 20'd2;
      end else if (symbol_active) begin
        cycle_count <= cycle_count + 20'd1;
      end
      if (final_done) begin
        symbol_cycles <= cycle_count;
      end
    end
  end

endmodule
