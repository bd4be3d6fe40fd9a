// ----------------------------------------------------------------------------
// kitale_config_crossing.sv : configuration and status handshakes between clocks
// ----------------------------------------------------------------------------

module kitale_config_crossing (
  // ring side
  input  logic        ring_clock,
  input  logic        ring_reset_n,
  input  logic        config_write,
  input  logic [3:0]  ring_k0,
  input  logic [3:0]  ring_k1,
  input  logic        ring_gating_enable,
  output logic        status_ready,
  output logic        status_open,
  output logic [7:0]  status_applied_k,
  output logic [15:0] status_snapshots,
  output logic [7:0]  status_readouts,
  output logic [7:0]  status_framing_errors,

  // compute side
  input  logic        core_clock,
  input  logic        core_reset_n,
  output logic [3:0]  applied_k0,
  output logic [3:0]  applied_k1,
  output logic        applied_gating_enable,
  output logic        config_landed,
  input  logic        core_ready,
  input  logic        core_open,
  input  logic [15:0] core_snapshots,
  input  logic [7:0]  core_readouts,
  input  logic [7:0]  core_framing_errors
);

  localparam logic [3:0] K_RESET = 4'd8;

  // configuration, ring to compute
  logic        config_request;
  logic        config_pending;
  logic [8:0]  config_data;
  logic        config_ack;
  logic        config_request_seen;
  logic        config_ack_seen;
  logic        config_start;
  logic        reload_pending;
  logic        reload_seen;

  // status, compute to ring
  logic        status_request;
  logic [41:0] status_data;
  logic        status_ack;
  logic        status_request_seen;
  logic        status_ack_seen;
  logic        status_armed;

  // ==========================================================================
  // Configuration, ring side
  // ==========================================================================

  // A write, or a compute side that has been reset, starts a transfer of all
  // three registers once the previous handshake has fully returned to idle.
  assign config_start = !config_request && !config_ack_seen && (config_pending || reload_seen);

  always_ff @(posedge ring_clock) begin
    if (!ring_reset_n) begin
      config_request <= 1'b0;
      config_pending <= 1'b0;
    end else begin
      config_pending <= (config_pending || config_write) && !config_start;
      if (config_start)
        config_request <= 1'b1;
      else if (config_ack_seen)
        config_request <= 1'b0;
    end
  end

  // Held from the request until the acknowledge returns
  always_ff @(posedge ring_clock) begin
    if (config_start)
      config_data <= {ring_gating_enable, ring_k1, ring_k0};
  end

  kitale_synchronizer u_config_ack_sync (
    .clock    (ring_clock),
    .data_in  (config_ack),
    .data_out (config_ack_seen)
  );

  kitale_synchronizer u_reload_sync (
    .clock    (ring_clock),
    .data_in  (reload_pending),
    .data_out (reload_seen)
  );

  // ==========================================================================
  // Configuration, compute side
  // ==========================================================================

  kitale_synchronizer u_config_request_sync (
    .clock    (core_clock),
    .data_in  (config_request),
    .data_out (config_request_seen)
  );

  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      config_ack            <= 1'b0;
      reload_pending        <= 1'b1;
      config_landed         <= 1'b0;
      applied_k0            <= K_RESET;
      applied_k1            <= K_RESET;
      applied_gating_enable <= 1'b1;
    end else begin
      config_ack <= config_request_seen;
      if (config_request_seen && !config_ack) begin
        applied_k0            <= config_data[3:0];
        applied_k1            <= config_data[7:4];
        applied_gating_enable <= config_data[8];
        reload_pending        <= 1'b0;
        config_landed         <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Status, compute side
  // ==========================================================================

  // A new status word starts as soon as the previous handshake is idle. The
  // request follows the synchronized acknowledge alone and has no reset, so
  // a compute reset never ends a handshake that the ring side may still be
  // sampling: the handshake runs on through the reset and carries the reset
  // state of the compute domain. A ring reset clears the acknowledge, which
  // starts the request from a known state.
  always_ff @(posedge core_clock) begin
    status_request <= !status_ack_seen;
  end

  // Loaded at the edge at which the request rises, and held until the
  // acknowledge has returned
  always_ff @(posedge core_clock) begin
    if (!status_request && !status_ack_seen)
      status_data <= {core_framing_errors, core_readouts, core_snapshots,
                      applied_k1, applied_k0, core_open, core_ready};
  end

  kitale_synchronizer u_status_ack_sync (
    .clock    (core_clock),
    .data_in  (status_ack),
    .data_out (status_ack_seen)
  );

  // ==========================================================================
  // Status, ring side
  // ==========================================================================

  kitale_synchronizer u_status_request_sync (
    .clock    (ring_clock),
    .data_in  (status_request),
    .data_out (status_request_seen)
  );

  // A word is taken only from a request that rose after the ring side left
  // reset (status_armed: the request has been seen low since then), so a
  // word loaded before a ring reset is acknowledged and dropped.
  always_ff @(posedge ring_clock) begin
    if (!ring_reset_n) begin
      status_ack            <= 1'b0;
      status_armed          <= 1'b0;
      status_ready          <= 1'b0;
      status_open           <= 1'b0;
      status_applied_k      <= {K_RESET, K_RESET};
      status_snapshots      <= 16'd0;
      status_readouts       <= 8'd0;
      status_framing_errors <= 8'd0;
    end else begin
      status_ack <= status_request_seen;
      if (!status_request_seen)
        status_armed <= 1'b1;
      if (status_request_seen && !status_ack && status_armed) begin
        status_ready          <= status_data[0];
        status_open           <= status_data[1];
        status_applied_k      <= status_data[9:2];
        status_snapshots      <= status_data[25:10];
        status_readouts       <= status_data[33:26];
        status_framing_errors <= status_data[41:34];
      end
    end
  end

  // Steady status word at every take: the word taken equals the word at the
  // previous ring_clock edge, at which the first synchronizer stage held the
  // request. Assertion only; the register loads nothing else and is removed
  // in synthesis.
  logic [41:0] status_data_before;

  always @(posedge ring_clock) begin
    status_data_before <= status_data;
    if (ring_reset_n && status_request_seen && !status_ack && status_armed) begin
      assert (status_data == status_data_before)
        else $error("status word changed while the ring side took it");
    end
  end

endmodule
