// Configuration and status crossing between the fabric and core clocks. The
// register snapshot goes to the core in holding registers under a four-phase
// handshake, and the core's error counters, valid flag and symbol cycle count
// come back the same way through a second handshake that runs continuously.
// Holding registers have no reset, so a reset on either side never tears a
// capture that the other side has already started.
module config_sync
  import pechora_pkg::*;
(
  // fabric side
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic [15:0] reg_threshold,
  input  logic [5:0]  reg_iterations,
  input  logic [7:0]  reg_levels,
  input  logic        reg_write,
  output logic        status_cfg_pending,
  output logic        status_cfg_valid,
  output logic [15:0] status_enc_drops,
  output logic [15:0] status_enc_pads,
  output logic [15:0] status_sym_misses,
  output logic [15:0] status_iq_drops,
  output logic [19:0] status_symbol_cycles,

  // core side
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        cfg_valid,
  output logic [15:0] cfg_threshold,
  output logic [5:0]  cfg_iterations,
  output logic [7:0]  cfg_levels,
  input  logic        enc_drop,
  input  logic        enc_pad,
  input  logic        sym_miss,
  input  logic        iq_drop_valid,
  input  logic [10:0] iq_drop_samples,
  input  logic [19:0] symbol_cycles
);

  localparam int SNAPSHOT_WIDTH = 16 + 6 + 8;
  localparam int STATUS_WIDTH = 4 * 16 + 20 + 1;

  // crossing signals
  logic config_request;
  logic config_request_seen;
  logic config_ack;
  logic config_ack_seen;
  logic core_request;
  logic core_request_seen;
  logic status_request;
  logic status_request_seen;
  logic status_ack;
  logic status_ack_seen;
  logic write_waiting_seen;
  logic write_dirty;

  logic [SNAPSHOT_WIDTH-1:0] snapshot_hold;
  logic [STATUS_WIDTH-1:0]   status_hold;

  // synchronizers into the fabric domain
  sync_cell u_config_ack_sync (
    .clk   (fabric_clk),
    .rst_n (fabric_rst_n),
    .d     (config_ack),
    .q     (config_ack_seen)
  );

  sync_cell u_core_request_sync (
    .clk   (fabric_clk),
    .rst_n (fabric_rst_n),
    .d     (core_request),
    .q     (core_request_seen)
  );

  sync_cell u_status_request_sync (
    .clk   (fabric_clk),
    .rst_n (fabric_rst_n),
    .d     (status_request),
    .q     (status_request_seen)
  );

  // synchronizers into the core domain
  sync_cell u_write_waiting_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (write_dirty),
    .q     (write_waiting_seen)
  );

  sync_cell u_config_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (config_request),
    .q     (config_request_seen)
  );

  sync_cell u_status_ack_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (status_ack),
    .q     (status_ack_seen)
  );

  // fabric: snapshot sender
  logic snapshot_dirty;
  logic write_in_flight;
  logic snapshot_wanted;
  logic snapshot_load;

  // The core asks for snapshots for as long as it has no valid one, so a
  // capture that it refused is always followed by another.
  assign snapshot_wanted = snapshot_dirty || reg_write || core_request_seen;
  assign snapshot_load = snapshot_wanted && !config_request && !config_ack_seen;

  always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      snapshot_dirty <= 1'b0;
      write_dirty <= 1'b0;
      write_in_flight <= 1'b0;
      config_request <= 1'b0;
    end else begin
      snapshot_dirty <= snapshot_wanted && !snapshot_load;
      write_dirty <= (write_dirty || reg_write) && !snapshot_load;
      if (snapshot_load) begin
        write_in_flight <= write_dirty || reg_write;
      end else if (config_request && config_ack_seen) begin
        write_in_flight <= 1'b0;
      end
      config_request <= snapshot_load || (config_request && !config_ack_seen);
    end
  end

  // reg_write comes with the new register value, so a load in that same cycle
  // already carries the write
  always_ff @(posedge fabric_clk) begin
    if (snapshot_load) begin
      snapshot_hold <= {reg_threshold, reg_iterations, reg_levels};
    end
  end

  // reg_write is high in the data phase after the write, so a read there
  // already sees the write pending
  assign status_cfg_pending = reg_write || write_dirty || write_in_flight;

  // core: snapshot receiver
  logic snapshot_capture;

  assign snapshot_capture = config_request_seen && !config_ack;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      config_ack <= 1'b0;
      core_request <= 1'b1;
      cfg_threshold <= THRESHOLD_DEFAULT;
      cfg_iterations <= ITERATIONS_DEFAULT;
      cfg_levels <= LEVELS_DEFAULT;
    end else begin
      config_ack <= config_request_seen;
      if (snapshot_capture) begin
        {cfg_threshold, cfg_iterations, cfg_levels} <= snapshot_hold;
      end

      // A write that the fabric could not load yet (typically one made while
      // the core was in reset) makes this snapshot stale, so the core stays
      // not valid and takes the next one.
      if (snapshot_capture && !write_waiting_seen) begin
        core_request <= 1'b0;
      end
    end
  end

  assign cfg_valid = !core_request;

  // core: error counters
  logic [15:0] enc_drop_count;
  logic [15:0] enc_pad_count;
  logic [15:0] sym_miss_count;
  logic [15:0] iq_drop_count;
  logic [16:0] iq_drop_sum;

  assign iq_drop_sum = {1'b0, iq_drop_count} + {6'd0, iq_drop_samples};

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      enc_drop_count <= 16'd0;
      enc_pad_count <= 16'd0;
      sym_miss_count <= 16'd0;
      iq_drop_count <= 16'd0;
    end else begin
      if (enc_drop && enc_drop_count != 16'hFFFF) begin
        enc_drop_count <= enc_drop_count + 16'd1;
      end
      if (enc_pad && enc_pad_count != 16'hFFFF) begin
        enc_pad_count <= enc_pad_count + 16'd1;
      end
      if (sym_miss && sym_miss_count != 16'hFFFF) begin
        sym_miss_count <= sym_miss_count + 16'd1;
      end
      if (iq_drop_valid) begin
        iq_drop_count <= iq_drop_sum[16] ? 16'hFFFF : iq_drop_sum[15:0];
      end
    end
  end

  // core: status sender
  // After a core reset the fabric may still be about to capture under the
  // request that the reset dropped. We hold off the first reload for 15 core
  // cycles, which covers its synchronizer and capture at the fabric period.
  logic [3:0] settle_count;
  logic       settled;
  logic       status_load;

  assign settled = &settle_count;
  assign status_load = settled && !status_request && !status_ack_seen;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      settle_count <= 4'd0;
      status_request <= 1'b0;
    end else begin
      if (!settled) begin
        settle_count <= settle_count + 4'd1;
      end
      status_request <= status_load || (status_request && !status_ack_seen);
    end
  end

  always_ff @(posedge core_clk) begin
    if (status_load) begin
      status_hold <= {cfg_valid, enc_drop_count, enc_pad_count, sym_miss_count, iq_drop_count, symbol_cycles};
    end
  end

  // fabric: status receiver
  logic status_capture;

  assign status_capture = status_request_seen && !status_ack;

  always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      status_ack <= 1'b0;
      status_cfg_valid <= 1'b0;
      status_enc_drops <= 16'd0;
      status_enc_pads <= 16'd0;
      status_sym_misses <= 16'd0;
      status_iq_drops <= 16'd0;
      status_symbol_cycles <= 20'd0;
    end else begin
      status_ack <= status_request_seen;
      if (status_capture) begin
        {status_cfg_valid, status_enc_drops, status_enc_pads, status_sym_misses, status_iq_drops,
         status_symbol_cycles} <= status_hold;
      end
    end
  end

endmodule
