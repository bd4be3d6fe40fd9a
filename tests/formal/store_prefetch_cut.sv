// ----------------------------------------------------------------------------
// store_prefetch_cut.sv : prefetch done before first return and unit reads
// ----------------------------------------------------------------------------

module store_prefetch_cut #(
  parameter int TILE = 0
) (
  input  logic         core_clock,
  input  logic         core_reset_sync_n,

  // forward row's frame stream
  input  logic         forward_config_landed,
  input  logic [3:0]   forward_applied_k [2],
  input  logic         forward_candidate_valid,
  input  logic [5:0]   forward_candidate_group,
  input  logic         forward_readout_open,
  input  logic [5:0]   forward_readout_group,
  input  logic [7:0]   forward_readout_mark,
  input  logic         forward_readout_read_done,

  // backward row's frame stream
  input  logic         backward_config_landed,
  input  logic [3:0]   backward_applied_k [2],
  input  logic         backward_candidate_valid,
  input  logic [5:0]   backward_candidate_group,
  input  logic         backward_readout_open,
  input  logic [5:0]   backward_readout_group,
  input  logic [7:0]   backward_readout_mark,
  input  logic         backward_readout_read_done,

  // readout
  input  logic         readout_fetch,
  input  logic         readout_in_valid,

  // data
  input  logic [43:0]  forward_data,
  input  logic [43:0]  backward_data,
  input  logic [127:0] readout_in_data,
  input  logic [127:0] store_read_data
);

  // ----------------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------------

  logic [7:0] reset_history = 8'hff;
  logic       tile_reset_n;
  logic       forward_reset_n;
  logic       backward_reset_n;
  logic       started = 1'b0;
  logic       checking = 1'b0;

  always @(posedge core_clock) begin
    reset_history <= {reset_history[6:0], core_reset_sync_n};
    tile_reset_n  <= core_reset_sync_n;
    started       <= 1'b1;
  end

  // Checks start once the tile's own reset has followed a top reset, as in
  // the block, where the tiles leave reset two cycles after the top.
  always @(posedge core_clock) begin
    if (u_tile.reset && !reset_history[1])
      checking <= 1'b1;
  end

  always_comb begin
    if (!started)
      reset_start: assume (!core_reset_sync_n);

    // Specification section 9.1: a reset is held for at least 4 cycles
    if (core_reset_sync_n && !reset_history[0])
      reset_length: assume (reset_history[3:0] == 4'b0000);
  end

  // ----------------------------------------------------------------------------
  // Frame streams
  // ----------------------------------------------------------------------------

  // Each row sees the group sequencer's headers a fixed number of cycles
  // late (specification sections 4.4 and 7.2). A sequencer per row, reset
  // with the top, produces every stream that row can see, since its inputs
  // from the feeder, the readout control and the ring are left free.
  //
  // Row 15 - t starts 15 - t cycles after row t, modulo the frame
  // (specification section 4.4), and the tile delays its backward input 9
  // cycles more than its forward input. The backward stream must then arrive
  // (6 - t) mod 21 cycles after the forward one, so the later row's
  // sequencer leaves reset that much later. In tile 7 the forward sequencer
  // leaves reset one cycle late rather than the backward one 20 cycles late.
  localparam int ROW_OFFSET     = 15 - TILE;
  localparam int BACKWARD_DELAY = 9;
  localparam int STREAM_OFFSET  = (ROW_OFFSET - BACKWARD_DELAY + 21) % 21;
  localparam int FORWARD_LAG    = STREAM_OFFSET > 10 ? 21 - STREAM_OFFSET : 0;
  localparam int BACKWARD_LAG   = STREAM_OFFSET > 10 ? 0 : STREAM_OFFSET;

  assign forward_reset_n  = core_reset_sync_n & (&(reset_history | ~8'((1 << FORWARD_LAG) - 1)));
  assign backward_reset_n = core_reset_sync_n & (&(reset_history | ~8'((1 << BACKWARD_LAG) - 1)));

  logic        tile_ready;
  logic        tiles_ready;
  logic        forward_start;
  logic [24:0] forward_header;
  logic        backward_start;
  logic [24:0] backward_header;

  // Every tile clears its store in the same cycles
  always_ff @(posedge core_clock) begin
    if (!core_reset_sync_n)
      tiles_ready <= 1'b0;
    else
      tiles_ready <= tile_ready;
  end

  kitale_group_sequencer u_forward_sequencer (
    .core_clock        (core_clock),
    .reset_n           (forward_reset_n),
    .tiles_ready       (tiles_ready),
    .config_landed     (forward_config_landed),
    .applied_k0        (forward_applied_k[0]),
    .applied_k1        (forward_applied_k[1]),
    .block_ready       (),
    .candidate_valid   (forward_candidate_valid),
    .candidate_group   (forward_candidate_group),
    .candidate_buffer  (1'b0),
    .candidate_index   (6'd0),
    .candidate_take    (),
    .readout_open      (forward_readout_open),
    .readout_group     (forward_readout_group),
    .readout_mark      (forward_readout_mark),
    .readout_read_done (forward_readout_read_done),
    .frame_cycle       (),
    .stream_valid      (),
    .stream_buffer     (),
    .stream_index      (),
    .forward_start     (forward_start),
    .forward_header    (forward_header)
  );

  kitale_group_sequencer u_backward_sequencer (
    .core_clock        (core_clock),
    .reset_n           (backward_reset_n),
    .tiles_ready       (tiles_ready),
    .config_landed     (backward_config_landed),
    .applied_k0        (backward_applied_k[0]),
    .applied_k1        (backward_applied_k[1]),
    .block_ready       (),
    .candidate_valid   (backward_candidate_valid),
    .candidate_group   (backward_candidate_group),
    .candidate_buffer  (1'b0),
    .candidate_index   (6'd0),
    .candidate_take    (),
    .readout_open      (backward_readout_open),
    .readout_group     (backward_readout_group),
    .readout_mark      (backward_readout_mark),
    .readout_read_done (backward_readout_read_done),
    .frame_cycle       (),
    .stream_valid      (),
    .stream_buffer     (),
    .stream_index      (),
    .forward_start     (backward_start),
    .forward_header    (backward_header)
  );

  // ----------------------------------------------------------------------------
  // Readout fetch
  // ----------------------------------------------------------------------------

  logic       readout_flushed;
  logic [2:0] words_owed;

  always @(posedge core_clock) begin
    if (u_tile.reset)
      words_owed <= 3'd0;
    else if (readout_fetch)
      words_owed <= 3'd4;
    else if (u_tile.readout_word_valid && words_owed != 3'd0)
      words_owed <= words_owed - 3'd1;
  end

  // Specification section 7.4: a tile is fetched once all tiles show
  // readout_flushed, and the next tile only after its four words are back
  always_comb begin
    if (readout_fetch)
      fetch_after_flush: assume (readout_flushed && words_owed == 3'd0);
  end

  // ----------------------------------------------------------------------------
  // Tile
  // ----------------------------------------------------------------------------

  kitale_tile u_tile (
    .core_clock          (core_clock),
    .core_reset_n        (tile_reset_n),
    .scan_enable         (1'b0),
    .test_mode           (1'b0),
    .scan_in             (2'b00),
    .scan_out            (),
    .gate_enable         (1'b1),
    .tile_index          (3'(TILE)),
    .forward_in_start    (forward_start),
    .forward_in_header   (forward_header),
    .forward_in_data     (forward_data),
    .forward_out_start   (),
    .forward_out_header  (),
    .forward_out_data    (),
    .backward_in_start   (backward_start),
    .backward_in_header  (backward_header),
    .backward_in_data    (backward_data),
    .backward_out_start  (),
    .backward_out_header (),
    .backward_out_data   (),
    .readout_in_valid    (readout_in_valid),
    .readout_in_data     (readout_in_data),
    .readout_out_valid   (),
    .readout_out_data    (),
    .readout_fetch       (readout_fetch),
    .readout_flushed     (readout_flushed),
    .tile_ready          (tile_ready),
    .store_chip_enable   (),
    .store_write_enable  (),
    .store_address       (),
    .store_write_data    (),
    .store_read_data     (store_read_data)
  );

  // ----------------------------------------------------------------------------
  // Property
  // ----------------------------------------------------------------------------

  // The first prefetch word's return ends the exchange when issue_last is
  // stuck at 1, so by then the row must have issued its last prefetch word,
  // at the latest in that same cycle.
  //
  // An exchange can still be open when its row starts (specification
  // section 6.3), so the bank is checked where the units read it instead.
  // These repeat the tile's own read checks, which the script removes.
  always @(posedge core_clock) begin
    if (!u_tile.reset && checking) begin
      for (int r = 0; r < 2; r++) begin
        if (u_tile.u_store_controller.word_write_valid
            && u_tile.u_store_controller.word_write_row == 1'(r)
            && u_tile.u_store_controller.word_write_index == u_tile.u_store_controller.first_word[r]) begin
          assert (u_tile.u_store_controller.exchange_phase_q[r] == 2'd2
                  || (u_tile.u_store_controller.exchange_step[r]
                      && u_tile.u_store_controller.exchange_word_q[r] == u_tile.u_store_controller.last_word[r]));
        end
      end

      if (u_tile.boundary_read_valid)
        loaded_at_diagonal_read: assert (u_tile.loaded[u_tile.boundary_read_row][u_tile.boundary_read_bank]);
      if (u_tile.rotation_read_valid)
        loaded_at_entry_read: assert (u_tile.loaded[u_tile.rotation_read_row][u_tile.rotation_read_bank]);
    end
  end

  // ----------------------------------------------------------------------------
  // Invariants for the induction
  // ----------------------------------------------------------------------------

  logic [2:0] merge_in_flight;
  logic [1:0] last_in_flight;

  always_comb begin
    for (int i = 0; i < 3; i++)
      merge_in_flight[i] = u_tile.u_store_controller.return_valid_q[i]
                         && u_tile.u_store_controller.return_kind_q[i] == 2'd1;

    for (int r = 0; r < 2; r++) begin
      last_in_flight[r] = 1'b0;
      for (int i = 0; i < 3; i++)
        if (u_tile.u_store_controller.return_valid_q[i] && u_tile.u_store_controller.return_kind_q[i] == 2'd0
            && u_tile.u_store_controller.return_last_q[i] && u_tile.u_store_controller.return_row_q[i] == 1'(r))
          last_in_flight[r] = 1'b1;
    end
  end

  always @(posedge core_clock) begin
    if (checking) begin
      // Frame phase
      phase_range: assert (u_forward_sequencer.frame_cycle <= 5'd20);
      if (forward_reset_n && backward_reset_n)
        phase_match: assert (u_backward_sequencer.frame_cycle
                             == 5'((32'(u_forward_sequencer.frame_cycle) + 21 + FORWARD_LAG - BACKWARD_LAG) % 21));
      tile_fixed:  assert (u_tile.tile_index_q == 3'(TILE));

      // No frame during the store clear
      if (u_tile.u_store_controller.clearing_q) begin
        clear_not_ready:   assert (!u_tile.u_store_controller.tile_ready_q && !tiles_ready);
        clear_no_forward:  assert (!u_forward_sequencer.block_ready && !u_forward_sequencer.now_valid
                                   && !u_forward_sequencer.next_valid
                                   && !forward_header[0] && !forward_header[7]
                                   && !u_tile.forward_header_q[0] && !u_tile.forward_header_q[7]);
        clear_no_backward: assert (!u_backward_sequencer.block_ready && !u_backward_sequencer.now_valid
                                   && !u_backward_sequencer.next_valid
                                   && !backward_header[0] && !backward_header[7]
                                   && !u_tile.backward_header_q[0] && !u_tile.backward_header_q[7]);
        if (u_tile.backward_start_delay_q != '0)
          clear_no_held: assert (!u_tile.backward_header_hold_q[0] && !u_tile.backward_header_hold_q[7]);
        clear_no_exchange: assert (u_tile.u_store_controller.exchange_pending_q == 2'b00);
      end

      if (!u_tile.reset) begin
        // Banks and exchanges of each row
        for (int r = 0; r < 2; r++) begin
          if (u_tile.boundary_issue[r])
            assert (u_tile.group_hit[r]);
          if (u_tile.row_start[r] && u_tile.row_header[r][7] && !u_tile.next_held[r])
            assert (!u_tile.exchange_busy[r]);
          if (u_tile.row_start[r])
            assert (!(u_tile.u_store_controller.exchange_pending_q[r]
                      && u_tile.u_store_controller.exchange_phase_q[r] == 2'd0
                      && !u_tile.u_store_controller.exchange_writeback_done[r]));
          if (u_tile.u_store_controller.exchange_pending_q[r])
            assert (u_tile.u_store_controller.exchange_phase_q[r] != 2'd3
                    && u_tile.u_store_controller.exchange_word_q[r] >= u_tile.u_store_controller.first_word[r]
                    && u_tile.u_store_controller.exchange_word_q[r] <= u_tile.u_store_controller.last_word[r]);
          if (u_tile.u_store_controller.exchange_pending_q[r] && u_tile.u_store_controller.exchange_phase_q[r] == 2'd2)
            assert (last_in_flight[r]);
          assert (u_tile.u_context_bank.rank_q[r][0] <= 2'd1
                  && u_tile.u_context_bank.rank_q[r][1] <= 2'd1
                  && u_tile.u_context_bank.rank_q[r][0] != u_tile.u_context_bank.rank_q[r][1]);
          if (u_tile.u_context_bank.valid_q[r] == 2'b11)
            assert (u_tile.u_context_bank.tag_q[r][0] != u_tile.u_context_bank.tag_q[r][1]);
          for (int b = 0; b < 2; b++) begin
            assert (u_tile.u_context_bank.landing_q[r][b] <= 6'd34 + 6'(u_tile.element_count[r]));
            if (u_tile.u_context_bank.valid_q[r][b] && !u_tile.u_context_bank.loaded_q[r][b])
              assert (u_tile.u_store_controller.exchange_pending_q[r]
                      && u_tile.u_store_controller.exchange_bank_q[r] == 1'(b));
          end
        end

        // Readout reads
        if (u_tile.u_store_controller.readout_pending_q || u_tile.readout_fetch_q)
          readout_owed: assert (words_owed != 3'd0);
        if (u_tile.u_store_controller.readout_burst_q)
          burst_pending: assert (u_tile.u_store_controller.readout_pending_q);

        // Read-modify-write
        merge_single:  assert ((merge_in_flight & (merge_in_flight - 3'd1)) == 3'd0);
        merge_tracked: assert (u_tile.u_store_controller.merge_busy_q == |merge_in_flight);
      end
    end
  end

endmodule
