// ----------------------------------------------------------------------------
// kitale_readout_control.sv : readout requests, tile fetches and word output
// ----------------------------------------------------------------------------

module kitale_readout_control (
  input  logic         core_clock,
  input  logic         reset_n,
  input  logic         port_reset_n,
  input  logic         block_ready,

  // request port
  input  logic         readout_request_valid,
  output logic         readout_request_ready,
  input  logic [5:0]   readout_request_group,

  // word port
  output logic         readout_valid,
  input  logic         readout_ready,
  output logic [127:0] readout_data,
  output logic         readout_last,

  // snapshot port state
  input  logic [1:0]   next_beat,
  input  logic [5:0]   next_group,
  input  logic         snapshot_accepted,
  input  logic [5:0]   accepted_group,
  input  logic [7:0]   accepted_count,
  output logic         hold_snapshot,

  // sequencer
  output logic         readout_open,
  output logic [5:0]   readout_group,
  output logic [7:0]   readout_mark,
  output logic         readout_read_done,

  // tiles
  input  logic         tiles_flushed,
  output logic [7:0]   readout_fetch,
  input  logic         link_valid,
  input  logic [127:0] link_data,

  output logic [7:0]   readout_total
);

  localparam logic [10:0] WAIT_LIMIT = 11'd1344;

  logic               ready_q;
  logic               request_transfer;
  logic               word_transfer;
  logic               last_transfer;
  logic               open_next;
  logic               last_valid;
  logic [5:0]         last_group;
  logic               last_valid_next;
  logic [5:0]         last_group_next;
  logic [10:0]        wait_count;
  logic [10:0]        wait_count_next;
  logic               group_clear;
  logic               wait_near_limit;
  logic               take_forced;
  logic               beat_3_own;
  logic               take_possible;

  logic               flushed_seen;
  logic [3:0]         fetch_tile;
  logic [2:0]         words_pending;
  logic [5:0]         words_received;
  logic               fetch_go;
  logic               word_push;

  logic [2:0]         fifo_count;
  logic [2:0]         push_slot;
  logic [3:0][127:0]  fifo_data;
  logic [3:0]         fifo_last;

  // ==========================================================================
  // Request acceptance
  // ==========================================================================

  // Both ready and valid are forced low combinationally by the port reset
  // The raw reset only masks the ports. Internal transfer terms use the
  // registers, because the synchronous reset clears every state that a
  // transfer at the first edge of a reset would change.
  assign readout_request_ready = ready_q & port_reset_n;
  assign request_transfer      = readout_request_valid & ready_q;
  assign readout_valid         = (fifo_count != 3'd0) & port_reset_n;
  assign word_transfer         = (fifo_count != 3'd0) & readout_ready;
  assign last_transfer         = word_transfer & readout_last;

  assign open_next       = request_transfer | (readout_open & ~last_transfer);
  assign last_valid_next = last_valid | snapshot_accepted;
  assign last_group_next = snapshot_accepted ? accepted_group : last_group;

  always_comb begin
    if (!readout_request_valid || request_transfer)
      wait_count_next = 11'd0;
    else if (wait_count == WAIT_LIMIT)
      wait_count_next = wait_count;
    else
      wait_count_next = wait_count + 11'd1;
  end

  // Ready is decided one cycle ahead from the group on the port, which must
  // hold while the request is valid. Until the wait reaches its limit it
  // also stays low when beat 3 of a snapshot of the requested group could
  // complete in the same cycle, so a readout never meets a snapshot of its
  // own group at one edge. A take forced by the wait limit is not held back:
  // in its cycle the snapshot port's ready is low instead (hold_snapshot,
  // decided a cycle ahead from the same terms), so the request goes first.
  //
  // Written so that the comparisons with the requested group use registers
  // only and the snapshot port's transfer selects among them last:
  // - the wait reaches its limit at the next edge when a request waits and
  //   the count stands at the limit or one below it;
  // - after an accepted snapshot the last group is the accepted one, which
  //   is the group held at the port (accepted_group);
  // - beat 3 follows only beat 2 with a transfer or beat 3 without one, and
  //   in both cases the group at the next edge is still the one held at the
  //   port, so next_group equals accepted_group whenever next_beat is 3.
  assign wait_near_limit = wait_count == WAIT_LIMIT || wait_count == WAIT_LIMIT - 11'd1;
  assign take_forced     = readout_request_valid && !request_transfer && wait_near_limit;
  assign group_clear     = snapshot_accepted ? accepted_group != readout_request_group
                                             : (!last_valid || last_group != readout_request_group);
  assign beat_3_own      = next_beat == 2'd3 && accepted_group == readout_request_group;
  assign take_possible   = block_ready && !open_next && readout_request_valid;
  assign hold_snapshot   = take_possible && take_forced && beat_3_own;

  always_ff @(posedge core_clock) begin
    if (!reset_n) begin
      ready_q    <= 1'b0;
      wait_count <= 11'd0;
      last_valid <= 1'b0;
      last_group <= 6'd0;
    end else begin
      ready_q    <= take_possible && (take_forced || (group_clear && !beat_3_own));
      wait_count <= wait_count_next;
      last_valid <= last_valid_next;
      last_group <= last_group_next;
    end
  end

  // The ready decision above takes accepted_group for next_group whenever
  // next_beat is 3. Checking starts at the first reset; the register loads
  // nothing but the assertion and is removed in synthesis.
  logic checks_enabled = 1'b0;

  always @(posedge core_clock) begin
    if (!reset_n) begin
      checks_enabled <= 1'b1;
    end
  end

  always @(posedge core_clock) begin
    if (reset_n && checks_enabled && next_beat == 2'd3) begin
      assert (next_group == accepted_group)
        else $error("beat 3 is due with a group other than the one at the port");
    end
  end

  // ==========================================================================
  // Open readout
  // ==========================================================================

  always_ff @(posedge core_clock) begin
    if (!reset_n) begin
      readout_open  <= 1'b0;
      readout_group <= 6'd0;
      readout_mark  <= 8'd0;
      readout_total <= 8'd0;
    end else begin
      readout_open <= open_next;
      if (request_transfer) begin
        readout_group <= readout_request_group;
        readout_mark  <= accepted_count + {7'd0, snapshot_accepted};
      end
      if (last_transfer)
        readout_total <= readout_total + 8'd1;
    end
  end

  // ==========================================================================
  // Tile fetches
  // ==========================================================================

  // Tiles are fetched one at a time, each only into an empty word buffer
  assign fetch_go  = readout_open && flushed_seen && !fetch_tile[3] &&
                     words_pending == 3'd0 && fifo_count == 3'd0;
  assign word_push = link_valid && words_pending != 3'd0;

  always_ff @(posedge core_clock) begin
    if (!reset_n || request_transfer) begin
      flushed_seen      <= 1'b0;
      fetch_tile        <= 4'd0;
      words_pending     <= 3'd0;
      words_received    <= 6'd0;
      readout_read_done <= 1'b0;
      readout_fetch     <= 8'd0;
    end else begin
      if (readout_open && tiles_flushed)
        flushed_seen <= 1'b1;
      readout_fetch <= fetch_go ? 8'd1 << fetch_tile[2:0] : 8'd0;
      if (fetch_go) begin
        fetch_tile    <= fetch_tile + 4'd1;
        words_pending <= 3'd4;
      end else if (word_push) begin
        words_pending <= words_pending - 3'd1;
      end
      if (word_push) begin
        words_received <= words_received + 6'd1;
        if (words_received == 6'd31)
          readout_read_done <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Word buffer
  // ==========================================================================

  // Four words shift toward slot 0, which drives the port directly
  assign push_slot    = word_transfer ? fifo_count - 3'd1 : fifo_count;
  assign readout_data = fifo_data[0];
  assign readout_last = fifo_last[0];

  always_ff @(posedge core_clock) begin
    if (!reset_n) begin
      fifo_count <= 3'd0;
      fifo_last  <= 4'd0;
    end else begin
      fifo_count <= fifo_count + {2'd0, word_push} - {2'd0, word_transfer};
      if (word_transfer)
        fifo_last <= {1'b0, fifo_last[3:1]};
      if (word_push)
        fifo_last[push_slot[1:0]] <= words_received == 6'd31;
    end
  end

  always_ff @(posedge core_clock) begin
    if (word_transfer)
      fifo_data <= {fifo_data[3], fifo_data[3:1]};
    if (word_push)
      fifo_data[push_slot[1:0]] <= link_data;
  end

endmodule
