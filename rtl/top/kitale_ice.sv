// ----------------------------------------------------------------------------
// kitale_ice.sv : Kitale-ICE top level
// ----------------------------------------------------------------------------

module kitale_ice (
  input  logic         core_clock,
  input  logic         core_reset_n,
  input  logic         ring_clock,
  input  logic         ring_reset_n,

  // snapshot input
  input  logic         snapshot_valid,
  output logic         snapshot_ready,
  input  logic [127:0] snapshot_data,
  input  logic [5:0]   snapshot_group,
  input  logic         snapshot_last,

  // factor readout
  input  logic         readout_request_valid,
  output logic         readout_request_ready,
  input  logic [5:0]   readout_request_group,
  output logic         readout_valid,
  input  logic         readout_ready,
  output logic [127:0] readout_data,
  output logic         readout_last,

  // configuration ring
  input  logic [7:0]   ring_data_in,
  input  logic         ring_valid_in,
  output logic [7:0]   ring_data_out,
  output logic         ring_valid_out,

  // test
  input  logic         scan_enable,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // resets
  logic                core_reset_sync_n;
  logic                tile_reset_n;
  logic                tile_gate_enable;
  logic                ring_reset_sync_n;

  // tile chain, index k is the input of tile k
  logic [8:0]          forward_start;
  logic [8:0][24:0]    forward_header;
  logic [8:0][43:0]    forward_data;
  logic [7:0]          backward_start;
  logic [7:0][24:0]    backward_header;
  logic [7:0][43:0]    backward_data;
  logic [8:0]          readout_link_valid;
  logic [8:0][127:0]   readout_link_data;

  // tile control
  logic [7:0]          tile_ready;
  logic [7:0]          readout_flushed;
  logic                tiles_ready;
  logic                tiles_flushed;
  logic [7:0]          readout_fetch;
  logic [7:0]          tile_readout_fetch;
  logic [7:0]          store_chip_enable;
  logic [7:0]          store_write_enable;
  logic [7:0][7:0]     store_address;
  logic [7:0][127:0]   store_write_data;
  logic [7:0][127:0]   store_read_data;

  // snapshot buffers
  logic [1:0]          buffer_chip_enable;
  logic [1:0]          buffer_write_enable;
  logic [7:0]          buffer_address_0;
  logic [7:0]          buffer_address_1;
  logic [127:0]        buffer_write_data;
  logic [127:0]        buffer_read_data_0;
  logic [127:0]        buffer_read_data_1;

  // feeder, sequencer and readout
  logic                block_ready;
  logic [1:0]          next_beat;
  logic [5:0]          next_group;
  logic                snapshot_accepted;
  logic [5:0]          accepted_group;
  logic                hold_snapshot;
  logic [7:0]          accepted_count;
  logic [15:0]         snapshot_total;
  logic [7:0]          framing_errors;
  logic                candidate_valid;
  logic [5:0]          candidate_group;
  logic                candidate_buffer;
  logic [5:0]          candidate_index;
  logic                candidate_take;
  logic [4:0]          frame_cycle;
  logic                stream_valid;
  logic                stream_buffer;
  logic [5:0]          stream_index;
  logic                readout_open;
  logic [5:0]          readout_group;
  logic [7:0]          readout_mark;
  logic                readout_read_done;
  logic [7:0]          readout_total;

  // configuration
  logic [3:0]          ring_k0;
  logic [3:0]          ring_k1;
  logic                ring_gating_enable;
  logic                config_write;
  logic                status_ready;
  logic                status_open;
  logic [7:0]          status_applied_k;
  logic [15:0]         status_snapshots;
  logic [7:0]          status_readouts;
  logic [7:0]          status_framing_errors;
  logic [3:0]          applied_k0;
  logic [3:0]          applied_k1;
  logic                applied_gating_enable;
  logic                config_landed;

  // Scan chain c enters at scan_in[c] and runs first through chain c mod 2
  // of tile c / 2, whose scan inputs are wired here. The rest of each chain
  // (the tile's scan output, the top's own registers and scan_out[c]) is
  // stitched after placement (specification, section 10).
  assign scan_out = 16'd0;

  // ==========================================================================
  // Resets
  // ==========================================================================

  kitale_reset_synchronizer u_core_reset_sync (
    .clock       (core_clock),
    .reset_in_n  (core_reset_n),
    .test_mode   (test_mode),
    .reset_out_n (core_reset_sync_n)
  );

  kitale_reset_synchronizer u_ring_reset_sync (
    .clock       (ring_clock),
    .reset_in_n  (ring_reset_n),
    .test_mode   (test_mode),
    .reset_out_n (ring_reset_sync_n)
  );

  // The tiles take their reset and gate enable through one more register,
  // which the floorplan puts in the channel between the tile rows: the
  // first routed top needed about 1.2 periods from the west column to the
  // far tiles. The tiles therefore leave reset, and apply a new gating
  // setting, one cycle after the top.
  always_ff @(posedge core_clock) begin
    tile_reset_n     <= core_reset_sync_n;
    tile_gate_enable <= applied_gating_enable;
  end

  // The tiles' ready and flushed flags are combined into registers of the
  // same kind, so that no path crosses the die from a tile to the west
  // column in one cycle. Both flags are levels: tile_ready rises once after
  // a reset and readout_flushed falls at a fetch, so the cycle added here
  // only delays when the block becomes ready and when a readout starts.
  always_ff @(posedge core_clock) begin
    if (!core_reset_sync_n) begin
      tiles_ready   <= 1'b0;
      tiles_flushed <= 1'b0;
    end else begin
      tiles_ready   <= &tile_ready;
      tiles_flushed <= &readout_flushed;
    end
  end

  // Each tile's fetch strobe passes through one more register, which the
  // floorplan puts in the channel beside that tile's pins: on the routed
  // top of record (run R7) the path from the readout request port through
  // the readout control to the far tile's fetch pin spanned about 1.5
  // periods. The readout control counts the words that come back, so the
  // added cycle only delays each tile's words by one cycle. The stage has
  // no reset of its own, because a reset from the west column would cross
  // the die in one cycle again. It is clear one cycle after readout_fetch,
  // which the reset clears, and so before the tiles leave reset.
  always_ff @(posedge core_clock) begin
    tile_readout_fetch <= readout_fetch;
  end

  // ==========================================================================
  // Snapshot feeder and buffers
  // ==========================================================================

  kitale_snapshot_feeder u_feeder (
    .core_clock          (core_clock),
    .reset_n             (core_reset_sync_n),
    .port_reset_n        (core_reset_n),
    .block_ready         (block_ready),
    .hold_snapshot       (hold_snapshot),
    .snapshot_valid      (snapshot_valid),
    .snapshot_ready      (snapshot_ready),
    .snapshot_data       (snapshot_data),
    .snapshot_group      (snapshot_group),
    .snapshot_last       (snapshot_last),
    .next_beat           (next_beat),
    .next_group          (next_group),
    .snapshot_accepted   (snapshot_accepted),
    .accepted_group      (accepted_group),
    .accepted_count      (accepted_count),
    .snapshot_total      (snapshot_total),
    .framing_errors      (framing_errors),
    .candidate_valid     (candidate_valid),
    .candidate_group     (candidate_group),
    .candidate_buffer    (candidate_buffer),
    .candidate_index     (candidate_index),
    .candidate_take      (candidate_take),
    .frame_cycle         (frame_cycle),
    .stream_valid        (stream_valid),
    .stream_buffer       (stream_buffer),
    .stream_index        (stream_index),
    .element_data        (forward_data[0]),
    .buffer_chip_enable  (buffer_chip_enable),
    .buffer_write_enable (buffer_write_enable),
    .buffer_address_0    (buffer_address_0),
    .buffer_address_1    (buffer_address_1),
    .buffer_write_data   (buffer_write_data),
    .buffer_read_data_0  (buffer_read_data_0),
    .buffer_read_data_1  (buffer_read_data_1)
  );

  kitale_sram u_buffer_0 (
    .clock        (core_clock),
    .chip_enable  (buffer_chip_enable[0]),
    .write_enable (buffer_write_enable[0]),
    .address      (buffer_address_0),
    .write_data   (buffer_write_data),
    .read_data    (buffer_read_data_0)
  );

  kitale_sram u_buffer_1 (
    .clock        (core_clock),
    .chip_enable  (buffer_chip_enable[1]),
    .write_enable (buffer_write_enable[1]),
    .address      (buffer_address_1),
    .write_data   (buffer_write_data),
    .read_data    (buffer_read_data_1)
  );

  // ==========================================================================
  // Group sequencer
  // ==========================================================================

  kitale_group_sequencer u_sequencer (
    .core_clock        (core_clock),
    .reset_n           (core_reset_sync_n),
    .tiles_ready       (tiles_ready),
    .config_landed     (config_landed),
    .applied_k0        (applied_k0),
    .applied_k1        (applied_k1),
    .block_ready       (block_ready),
    .candidate_valid   (candidate_valid),
    .candidate_group   (candidate_group),
    .candidate_buffer  (candidate_buffer),
    .candidate_index   (candidate_index),
    .candidate_take    (candidate_take),
    .readout_open      (readout_open),
    .readout_group     (readout_group),
    .readout_mark      (readout_mark),
    .readout_read_done (readout_read_done),
    .frame_cycle       (frame_cycle),
    .stream_valid      (stream_valid),
    .stream_buffer     (stream_buffer),
    .stream_index      (stream_index),
    .forward_start     (forward_start[0]),
    .forward_header    (forward_header[0])
  );

  // ==========================================================================
  // Readout control
  // ==========================================================================

  kitale_readout_control u_readout (
    .core_clock            (core_clock),
    .reset_n               (core_reset_sync_n),
    .port_reset_n          (core_reset_n),
    .block_ready           (block_ready),
    .readout_request_valid (readout_request_valid),
    .readout_request_ready (readout_request_ready),
    .readout_request_group (readout_request_group),
    .readout_valid         (readout_valid),
    .readout_ready         (readout_ready),
    .readout_data          (readout_data),
    .readout_last          (readout_last),
    .next_beat             (next_beat),
    .next_group            (next_group),
    .snapshot_accepted     (snapshot_accepted),
    .accepted_group        (accepted_group),
    .accepted_count        (accepted_count),
    .hold_snapshot         (hold_snapshot),
    .readout_open          (readout_open),
    .readout_group         (readout_group),
    .readout_mark          (readout_mark),
    .readout_read_done     (readout_read_done),
    .tiles_flushed         (tiles_flushed),
    .readout_fetch         (readout_fetch),
    .link_valid            (readout_link_valid[0]),
    .link_data             (readout_link_data[0]),
    .readout_total         (readout_total)
  );

  // ==========================================================================
  // Configuration ring and crossing
  // ==========================================================================

  kitale_config_ring u_ring (
    .ring_clock            (ring_clock),
    .reset_n               (ring_reset_sync_n),
    .ring_data_in          (ring_data_in),
    .ring_valid_in         (ring_valid_in),
    .ring_data_out         (ring_data_out),
    .ring_valid_out        (ring_valid_out),
    .k0                    (ring_k0),
    .k1                    (ring_k1),
    .gating_enable         (ring_gating_enable),
    .config_write          (config_write),
    .status_ready          (status_ready),
    .status_open           (status_open),
    .status_applied_k      (status_applied_k),
    .status_snapshots      (status_snapshots),
    .status_readouts       (status_readouts),
    .status_framing_errors (status_framing_errors)
  );

  kitale_config_crossing u_crossing (
    .ring_clock            (ring_clock),
    .ring_reset_n          (ring_reset_sync_n),
    .config_write          (config_write),
    .ring_k0               (ring_k0),
    .ring_k1               (ring_k1),
    .ring_gating_enable    (ring_gating_enable),
    .status_ready          (status_ready),
    .status_open           (status_open),
    .status_applied_k      (status_applied_k),
    .status_snapshots      (status_snapshots),
    .status_readouts       (status_readouts),
    .status_framing_errors (status_framing_errors),
    .core_clock            (core_clock),
    .core_reset_n          (core_reset_sync_n),
    .applied_k0            (applied_k0),
    .applied_k1            (applied_k1),
    .applied_gating_enable (applied_gating_enable),
    .config_landed         (config_landed),
    .core_ready            (block_ready),
    .core_open             (readout_open),
    .core_snapshots        (snapshot_total),
    .core_readouts         (readout_total),
    .core_framing_errors   (framing_errors)
  );

  // ==========================================================================
  // Fold loop of tile 7
  // ==========================================================================

  // Tile 7's own backward alignment adds D_b, and these registers make up the
  // rest of the fold delay (F = 3)
  kitale_fold_delay #(
    .DEPTH (3)
  ) u_fold (
    .core_clock (core_clock),
    .reset_n    (core_reset_sync_n),
    .start_in   (forward_start[8]),
    .header_in  (forward_header[8]),
    .data_in    (forward_data[8]),
    .start_out  (backward_start[7]),
    .header_out (backward_header[7]),
    .data_out   (backward_data[7])
  );

  // ==========================================================================
  // Readout link ends
  // ==========================================================================

  assign readout_link_valid[8] = 1'b0;
  assign readout_link_data[8]  = 128'd0;

  // ==========================================================================
  // Tiles and factor stores
  // ==========================================================================

  kitale_tile u_tile_0 (
    .core_clock          (core_clock),
    .core_reset_n        (tile_reset_n),
    .scan_enable         (scan_enable),
    .test_mode           (test_mode),
    .scan_in             (scan_in[1:0]),
    .scan_out            (),
    .gate_enable         (tile_gate_enable),
    .tile_index          (3'd0),
    .forward_in_start    (forward_start[0]),
    .forward_in_header   (forward_header[0]),
    .forward_in_data     (forward_data[0]),
    .forward_out_start   (forward_start[1]),
    .forward_out_header  (forward_header[1]),
    .forward_out_data    (forward_data[1]),
    .backward_in_start   (backward_start[0]),
    .backward_in_header  (backward_header[0]),
    .backward_in_data    (backward_data[0]),
    .backward_out_start  (),
    .backward_out_header (),
    .backward_out_data   (),
    .readout_in_valid    (readout_link_valid[1]),
    .readout_in_data     (readout_link_data[1]),
    .readout_out_valid   (readout_link_valid[0]),
    .readout_out_data    (readout_link_data[0]),
    .readout_fetch       (tile_readout_fetch[0]),
    .readout_flushed     (readout_flushed[0]),
    .tile_ready          (tile_ready[0]),
    .store_chip_enable   (store_chip_enable[0]),
    .store_write_enable  (store_write_enable[0]),
    .store_address       (store_address[0]),
    .store_write_data    (store_write_data[0]),
    .store_read_data     (store_read_data[0])
  );

  kitale_sram u_store_0 (
    .clock        (core_clock),
    .chip_enable  (store_chip_enable[0]),
    .write_enable (store_write_enable[0]),
    .address      (store_address[0]),
    .write_data   (store_write_data[0]),
    .read_data    (store_read_data[0])
  );

  kitale_tile u_tile_1 (
    .core_clock          (core_clock),
    .core_reset_n        (tile_reset_n),
    .scan_enable         (scan_enable),
    .test_mode           (test_mode),
    .scan_in             (scan_in[3:2]),
    .scan_out            (),
    .gate_enable         (tile_gate_enable),
    .tile_index          (3'd1),
    .forward_in_start    (forward_start[1]),
    .forward_in_header   (forward_header[1]),
    .forward_in_data     (forward_data[1]),
    .forward_out_start   (forward_start[2]),
    .forward_out_header  (forward_header[2]),
    .forward_out_data    (forward_data[2]),
    .backward_in_start   (backward_start[1]),
    .backward_in_header  (backward_header[1]),
    .backward_in_data    (backward_data[1]),
    .backward_out_start  (backward_start[0]),
    .backward_out_header (backward_header[0]),
    .backward_out_data   (backward_data[0]),
    .readout_in_valid    (readout_link_valid[2]),
    .readout_in_data     (readout_link_data[2]),
    .readout_out_valid   (readout_link_valid[1]),
    .readout_out_data    (readout_link_data[1]),
    .readout_fetch       (tile_readout_fetch[1]),
    .readout_flushed     (readout_flushed[1]),
    .tile_ready          (tile_ready[1]),
    .store_chip_enable   (store_chip_enable[1]),
    .store_write_enable  (store_write_enable[1]),
    .store_address       (store_address[1]),
    .store_write_data    (store_write_data[1]),
    .store_read_data     (store_read_data[1])
  );

  kitale_sram u_store_1 (
    .clock        (core_clock),
    .chip_enable  (store_chip_enable[1]),
    .write_enable (store_write_enable[1]),
    .address      (store_address[1]),
    .write_data   (store_write_data[1]),
    .read_data    (store_read_data[1])
  );

  kitale_tile u_tile_2 (
    .core_clock          (core_clock),
    .core_reset_n        (tile_reset_n),
    .scan_enable         (scan_enable),
    .test_mode           (test_mode),
    .scan_in             (scan_in[5:4]),
    .scan_out            (),
    .gate_enable         (tile_gate_enable),
    .tile_index          (3'd2),
    .forward_in_start    (forward_start[2]),
    .forward_in_header   (forward_header[2]),
    .forward_in_data     (forward_data[2]),
    .forward_out_start   (forward_start[3]),
    .forward_out_header  (forward_header[3]),
    .forward_out_data    (forward_data[3]),
    .backward_in_start   (backward_start[2]),
    .backward_in_header  (backward_header[2]),
    .backward_in_data    (backward_data[2]),
    .backward_out_start  (backward_start[1]),
    .backward_out_header (backward_header[1]),
    .backward_out_data   (backward_data[1]),
    .readout_in_valid    (readout_link_valid[3]),
    .readout_in_data     (readout_link_data[3]),
    .readout_out_valid   (readout_link_valid[2]),
    .readout_out_data    (readout_link_data[2]),
    .readout_fetch       (tile_readout_fetch[2]),
    .readout_flushed     (readout_flushed[2]),
    .tile_ready          (tile_ready[2]),
    .store_chip_enable   (store_chip_enable[2]),
    .store_write_enable  (store_write_enable[2]),
    .store_address       (store_address[2]),
    .store_write_data    (store_write_data[2]),
    .store_read_data     (store_read_data[2])
  );

  kitale_sram u_store_2 (
    .clock        (core_clock),
    .chip_enable  (store_chip_enable[2]),
    .write_enable (store_write_enable[2]),
    .address      (store_address[2]),
    .write_data   (store_write_data[2]),
    .read_data    (store_read_data[2])
  );

  kitale_tile u_tile_3 (
    .core_clock          (core_clock),
    .core_reset_n        (tile_reset_n),
    .scan_enable         (scan_enable),
    .test_mode           (test_mode),
    .scan_in             (scan_in[7:6]),
    .scan_out            (),
    .gate_enable         (tile_gate_enable),
    .tile_index          (3'd3),
    .forward_in_start    (forward_start[3]),
    .forward_in_header   (forward_header[3]),
    .forward_in_data     (forward_data[3]),
    .forward_out_start   (forward_start[4]),
    .forward_out_header  (forward_header[4]),
    .forward_out_data    (forward_data[4]),
    .backward_in_start   (backward_start[3]),
    .backward_in_header  (backward_header[3]),
    .backward_in_data    (backward_data[3]),
    .backward_out_start  (backward_start[2]),
    .backward_out_header (backward_header[2]),
    .backward_out_data   (backward_data[2]),
    .readout_in_valid    (readout_link_valid[4]),
    .readout_in_data     (readout_link_data[4]),
    .readout_out_valid   (readout_link_valid[3]),
    .readout_out_data    (readout_link_data[3]),
    .readout_fetch       (tile_readout_fetch[3]),
    .readout_flushed     (readout_flushed[3]),
    .tile_ready          (tile_ready[3]),
    .store_chip_enable   (store_chip_enable[3]),
    .store_write_enable  (store_write_enable[3]),
    .store_address       (store_address[3]),
    .store_write_data    (store_write_data[3]),
    .store_read_data     (store_read_data[3])
  );

  kitale_sram u_store_3 (
    .clock        (core_clock),
    .chip_enable  (store_chip_enable[3]),
    .write_enable (store_write_enable[3]),
    .address      (store_address[3]),
    .write_data   (store_write_data[3]),
    .read_data    (store_read_data[3])
  );

  kitale_tile u_tile_4 (
    .core_clock          (core_clock),
    .core_reset_n        (tile_reset_n),
    .scan_enable         (scan_enable),
    .test_mode           (test_mode),
    .scan_in             (scan_in[9:8]),
    .scan_out            (),
    .gate_enable         (tile_gate_enable),
    .tile_index          (3'd4),
    .forward_in_start    (forward_start[4]),
    .forward_in_header   (forward_header[4]),
    .forward_in_data     (forward_data[4]),
    .forward_out_start   (forward_start[5]),
    .forward_out_header  (forward_header[5]),
    .forward_out_data    (forward_data[5]),
    .backward_in_start   (backward_start[4]),
    .backward_in_header  (backward_header[4]),
    .backward_in_data    (backward_data[4]),
    .backward_out_start  (backward_start[3]),
    .backward_out_header (backward_header[3]),
    .backward_out_data   (backward_data[3]),
    .readout_in_valid    (readout_link_valid[5]),
    .readout_in_data     (readout_link_data[5]),
    .readout_out_valid   (readout_link_valid[4]),
    .readout_out_data    (readout_link_data[4]),
    .readout_fetch       (tile_readout_fetch[4]),
    .readout_flushed     (readout_flushed[4]),
    .tile_ready          (tile_ready[4]),
    .store_chip_enable   (store_chip_enable[4]),
    .store_write_enable  (store_write_enable[4]),
    .store_address       (store_address[4]),
    .store_write_data    (store_write_data[4]),
    .store_read_data     (store_read_data[4])
  );

  kitale_sram u_store_4 (
    .clock        (core_clock),
    .chip_enable  (store_chip_enable[4]),
    .write_enable (store_write_enable[4]),
    .address      (store_address[4]),
    .write_data   (store_write_data[4]),
    .read_data    (store_read_data[4])
  );

  kitale_tile u_tile_5 (
    .core_clock          (core_clock),
    .core_reset_n        (tile_reset_n),
    .scan_enable         (scan_enable),
    .test_mode           (test_mode),
    .scan_in             (scan_in[11:10]),
    .scan_out            (),
    .gate_enable         (tile_gate_enable),
    .tile_index          (3'd5),
    .forward_in_start    (forward_start[5]),
    .forward_in_header   (forward_header[5]),
    .forward_in_data     (forward_data[5]),
    .forward_out_start   (forward_start[6]),
    .forward_out_header  (forward_header[6]),
    .forward_out_data    (forward_data[6]),
    .backward_in_start   (backward_start[5]),
    .backward_in_header  (backward_header[5]),
    .backward_in_data    (backward_data[5]),
    .backward_out_start  (backward_start[4]),
    .backward_out_header (backward_header[4]),
    .backward_out_data   (backward_data[4]),
    .readout_in_valid    (readout_link_valid[6]),
    .readout_in_data     (readout_link_data[6]),
    .readout_out_valid   (readout_link_valid[5]),
    .readout_out_data    (readout_link_data[5]),
    .readout_fetch       (tile_readout_fetch[5]),
    .readout_flushed     (readout_flushed[5]),
    .tile_ready          (tile_ready[5]),
    .store_chip_enable   (store_chip_enable[5]),
    .store_write_enable  (store_write_enable[5]),
    .store_address       (store_address[5]),
    .store_write_data    (store_write_data[5]),
    .store_read_data     (store_read_data[5])
  );

  kitale_sram u_store_5 (
    .clock        (core_clock),
    .chip_enable  (store_chip_enable[5]),
    .write_enable (store_write_enable[5]),
    .address      (store_address[5]),
    .write_data   (store_write_data[5]),
    .read_data    (store_read_data[5])
  );

  kitale_tile u_tile_6 (
    .core_clock          (core_clock),
    .core_reset_n        (tile_reset_n),
    .scan_enable         (scan_enable),
    .test_mode           (test_mode),
    .scan_in             (scan_in[13:12]),
    .scan_out            (),
    .gate_enable         (tile_gate_enable),
    .tile_index          (3'd6),
    .forward_in_start    (forward_start[6]),
    .forward_in_header   (forward_header[6]),
    .forward_in_data     (forward_data[6]),
    .forward_out_start   (forward_start[7]),
    .forward_out_header  (forward_header[7]),
    .forward_out_data    (forward_data[7]),
    .backward_in_start   (backward_start[6]),
    .backward_in_header  (backward_header[6]),
    .backward_in_data    (backward_data[6]),
    .backward_out_start  (backward_start[5]),
    .backward_out_header (backward_header[5]),
    .backward_out_data   (backward_data[5]),
    .readout_in_valid    (readout_link_valid[7]),
    .readout_in_data     (readout_link_data[7]),
    .readout_out_valid   (readout_link_valid[6]),
    .readout_out_data    (readout_link_data[6]),
    .readout_fetch       (tile_readout_fetch[6]),
    .readout_flushed     (readout_flushed[6]),
    .tile_ready          (tile_ready[6]),
    .store_chip_enable   (store_chip_enable[6]),
    .store_write_enable  (store_write_enable[6]),
    .store_address       (store_address[6]),
    .store_write_data    (store_write_data[6]),
    .store_read_data     (store_read_data[6])
  );

  kitale_sram u_store_6 (
    .clock        (core_clock),
    .chip_enable  (store_chip_enable[6]),
    .write_enable (store_write_enable[6]),
    .address      (store_address[6]),
    .write_data   (store_write_data[6]),
    .read_data    (store_read_data[6])
  );

  kitale_tile u_tile_7 (
    .core_clock          (core_clock),
    .core_reset_n        (tile_reset_n),
    .scan_enable         (scan_enable),
    .test_mode           (test_mode),
    .scan_in             (scan_in[15:14]),
    .scan_out            (),
    .gate_enable         (tile_gate_enable),
    .tile_index          (3'd7),
    .forward_in_start    (forward_start[7]),
    .forward_in_header   (forward_header[7]),
    .forward_in_data     (forward_data[7]),
    .forward_out_start   (forward_start[8]),
    .forward_out_header  (forward_header[8]),
    .forward_out_data    (forward_data[8]),
    .backward_in_start   (backward_start[7]),
    .backward_in_header  (backward_header[7]),
    .backward_in_data    (backward_data[7]),
    .backward_out_start  (backward_start[6]),
    .backward_out_header (backward_header[6]),
    .backward_out_data   (backward_data[6]),
    .readout_in_valid    (readout_link_valid[8]),
    .readout_in_data     (readout_link_data[8]),
    .readout_out_valid   (readout_link_valid[7]),
    .readout_out_data    (readout_link_data[7]),
    .readout_fetch       (tile_readout_fetch[7]),
    .readout_flushed     (readout_flushed[7]),
    .tile_ready          (tile_ready[7]),
    .store_chip_enable   (store_chip_enable[7]),
    .store_write_enable  (store_write_enable[7]),
    .store_address       (store_address[7]),
    .store_write_data    (store_write_data[7]),
    .store_read_data     (store_read_data[7])
  );

  kitale_sram u_store_7 (
    .clock        (core_clock),
    .chip_enable  (store_chip_enable[7]),
    .write_enable (store_write_enable[7]),
    .address      (store_address[7]),
    .write_data   (store_write_data[7]),
    .read_data    (store_read_data[7])
  );

endmodule
