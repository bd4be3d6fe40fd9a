// ----------------------------------------------------------------------------
// kitale_snapshot_feeder.sv : snapshot input, ping-pong buffers and row 0 feed
// ----------------------------------------------------------------------------

module kitale_snapshot_feeder (
  input  logic         core_clock,
  input  logic         reset_n,
  input  logic         port_reset_n,
  input  logic         block_ready,
  input  logic         hold_snapshot,

  // snapshot port
  input  logic         snapshot_valid,
  output logic         snapshot_ready,
  input  logic [127:0] snapshot_data,
  input  logic [5:0]   snapshot_group,
  input  logic         snapshot_last,

  // port accounting
  output logic [1:0]   next_beat,
  output logic [5:0]   next_group,
  output logic         snapshot_accepted,
  output logic [5:0]   accepted_group,
  output logic [7:0]   accepted_count,
  output logic [15:0]  snapshot_total,
  output logic [7:0]   framing_errors,

  // next snapshot for the sequencer
  output logic         candidate_valid,
  output logic [5:0]   candidate_group,
  output logic         candidate_buffer,
  output logic [5:0]   candidate_index,
  input  logic         candidate_take,

  // frame being fed
  input  logic [4:0]   frame_cycle,
  input  logic         stream_valid,
  input  logic         stream_buffer,
  input  logic [5:0]   stream_index,
  output logic [43:0]  element_data,

  // snapshot buffers
  output logic [1:0]   buffer_chip_enable,
  output logic [1:0]   buffer_write_enable,
  output logic [7:0]   buffer_address_0,
  output logic [7:0]   buffer_address_1,
  output logic [127:0] buffer_write_data,
  input  logic [127:0] buffer_read_data_0,
  input  logic [127:0] buffer_read_data_1
);

  localparam logic [6:0] BATCH_LIMIT = 7'd64;

  logic               ready_q;
  logic               transfer;
  logic [1:0]         port_beat;
  logic [5:0]         port_group;

  logic [1:0]         skid_count;
  logic [1:0]         skid_count_next;
  logic [1:0][127:0]  skid_data;
  logic [1:0][5:0]    skid_group;
  logic [1:0][1:0]    skid_beat;
  logic               head_valid;
  logic               head_written;

  logic               fill_select;
  logic               read_select;
  logic [5:0]         fill_group;
  logic [5:0]         read_group;
  logic [1:0][6:0]    buffer_count;
  logic [6:0]         fill_count;
  logic [6:0]         read_next;
  logic               write_select;
  logic [5:0]         write_index;
  logic               writing;
  logic               partial_in_read;
  logic               candidate_swap;

  logic               read_active;
  logic [1:0]         read_word;
  logic [7:0]         read_address;
  logic               target_buffer;
  logic               target_blocked;
  logic [7:0]         write_address;
  logic               read_data_select;
  logic [127:0]       read_word_data;
  logic [1:0]         element_select;
  logic [31:0]        element;
  logic [16:0]        negated_q;
  logic [7:0]         accepted_count_plus;
  logic [15:0]        snapshot_total_plus;
  logic [7:0]         framing_errors_plus;

  // ==========================================================================
  // Port
  // ==========================================================================

  // Ready is forced low combinationally by the port reset, so no beat
  // completes at the first edge of a reset.
  // The raw reset only masks the port; the synchronous reset clears what a
  // transfer at the first edge of a reset would change.
  assign snapshot_ready = ready_q & port_reset_n;
  assign transfer       = snapshot_valid & ready_q;

  assign next_beat         = transfer ? port_beat + 2'd1 : port_beat;
  assign next_group        = (transfer && port_beat == 2'd0) ? snapshot_group : port_group;
  assign snapshot_accepted = transfer && port_beat == 2'd3;
  assign accepted_group    = port_group;

  // Beat count and group of the snapshot at the port
  always_ff @(posedge core_clock) begin
    if (!reset_n) begin
      port_beat  <= 2'd0;
      port_group <= 6'd0;
    end else begin
      port_beat  <= next_beat;
      port_group <= next_group;
    end
  end

  // Counters. Each keeps its successor in a register of its own, so that a
  // transfer at the port only selects the successor: the port's input
  // budget leaves no time for a carry chain behind it.
  always_ff @(posedge core_clock) begin
    if (!reset_n) begin
      accepted_count      <= 8'd0;
      accepted_count_plus <= 8'd1;
      snapshot_total      <= 16'd0;
      snapshot_total_plus <= 16'd1;
      framing_errors      <= 8'd0;
      framing_errors_plus <= 8'd1;
    end else begin
      if (snapshot_accepted) begin
        accepted_count      <= accepted_count_plus;
        accepted_count_plus <= accepted_count_plus + 8'd1;
        snapshot_total      <= snapshot_total_plus;
        snapshot_total_plus <= snapshot_total_plus + 16'd1;
      end
      if (transfer && (snapshot_last != (port_beat == 2'd3)) && framing_errors != 8'hff) begin
        framing_errors      <= framing_errors_plus;
        framing_errors_plus <= framing_errors_plus + 8'd1;
      end
    end
  end

  // ==========================================================================
  // Input skid buffer
  // ==========================================================================

  // Two entries let ready come from a register while the head waits for the
  // buffer.
  assign head_valid      = skid_count != 2'd0;
  assign skid_count_next = skid_count + {1'b0, transfer} - {1'b0, head_written};

  always_ff @(posedge core_clock) begin
    if (!reset_n) begin
      skid_count <= 2'd0;
      ready_q    <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      ready_q    <= block_ready && skid_count_next != 2'd2 && !hold_snapshot;
    end
  end

  always_ff @(posedge core_clock) begin
    if (head_written) begin
      skid_data[0]  <= skid_data[1];
      skid_group[0] <= skid_group[1];
      skid_beat[0]  <= skid_beat[1];
    end
    if (transfer) begin
      if (skid_count == 2'd0 || (skid_count == 2'd1 && head_written)) begin
        skid_data[0]  <= snapshot_data;
        skid_group[0] <= snapshot_group;
        skid_beat[0]  <= port_beat;
      end else begin
        skid_data[1]  <= snapshot_data;
        skid_group[1] <= snapshot_group;
        skid_beat[1]  <= port_beat;
      end
    end
  end

  // ==========================================================================
  // Buffer reads for row 0
  // ==========================================================================

  // Word w of a frame's snapshot is read in frame cycles 4w-2 to 4w+1, the
  // first two of them in the cycles 19 and 20 of the frame before.
  always_comb begin
    read_active = stream_valid && (frame_cycle >= 5'd19 || frame_cycle <= 5'd13);
    if (frame_cycle >= 5'd19)
      read_word = 2'd0;
    else
      read_word = 2'((frame_cycle + 5'd2) >> 2);
    read_address = {stream_index, read_word};
  end

  // ==========================================================================
  // Buffer writes
  // ==========================================================================

  assign read_select = ~fill_select;
  assign fill_count  = buffer_count[fill_select];

  // A buffer takes no write in a cycle in which it is read for row 0
  always_comb begin
    if (skid_beat[0] == 2'd0) begin
      target_buffer = fill_select;
      write_address = {fill_count[5:0], 2'd0};
    end else begin
      target_buffer = write_select;
      write_address = {write_index, skid_beat[0]};
    end
    target_blocked = read_active && stream_buffer == target_buffer;
    if (skid_beat[0] == 2'd0) begin
      if (fill_count == BATCH_LIMIT)
        target_blocked = 1'b1;
      if (fill_count != 7'd0 && skid_group[0] != fill_group)
        target_blocked = 1'b1;
    end
    head_written = head_valid && !target_blocked;
  end

  // ==========================================================================
  // Batches
  // ==========================================================================

  // The reading batch may still be completing the snapshot that was partly
  // written when its batch was swapped in.
  assign partial_in_read = writing && write_select == read_select;

  always_comb begin
    candidate_swap   = 1'b0;
    candidate_valid  = 1'b0;
    candidate_group  = read_group;
    candidate_buffer = read_select;
    candidate_index  = read_next[5:0];
    if (read_next < buffer_count[read_select]) begin
      candidate_valid = 1'b1;
    end else if (!partial_in_read && fill_count != 7'd0) begin
      candidate_valid  = 1'b1;
      candidate_swap   = 1'b1;
      candidate_group  = fill_group;
      candidate_buffer = fill_select;
      candidate_index  = 6'd0;
    end
  end

  always_ff @(posedge core_clock) begin
    if (!reset_n) begin
      fill_select  <= 1'b0;
      fill_group   <= 6'd0;
      read_group   <= 6'd0;
      buffer_count <= '0;
      read_next    <= 7'd0;
      write_select <= 1'b0;
      write_index  <= 6'd0;
      writing      <= 1'b0;
    end else begin
      if (head_written) begin
        if (skid_beat[0] == 2'd0) begin
          write_select <= fill_select;
          write_index  <= fill_count[5:0];
          writing      <= 1'b1;
          if (fill_count == 7'd0)
            fill_group <= skid_group[0];
        end
        if (skid_beat[0] == 2'd3) begin
          writing                    <= 1'b0;
          buffer_count[write_select] <= buffer_count[write_select] + 7'd1;
        end
      end
      if (candidate_take) begin
        if (candidate_swap) begin
          fill_select               <= read_select;
          read_group                <= fill_group;
          read_next                 <= 7'd1;
          buffer_count[read_select] <= 7'd0;
        end else begin
          read_next <= read_next + 7'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Buffer ports
  // ==========================================================================

  assign buffer_write_data = skid_data[0];

  always_comb begin
    buffer_chip_enable  = 2'b00;
    buffer_write_enable = 2'b00;
    buffer_address_0    = write_address;
    buffer_address_1    = write_address;
    if (head_written) begin
      buffer_chip_enable[target_buffer]  = 1'b1;
      buffer_write_enable[target_buffer] = 1'b1;
    end
    if (read_active) begin
      buffer_chip_enable[stream_buffer] = 1'b1;
      if (stream_buffer)
        buffer_address_1 = read_address;
      else
        buffer_address_0 = read_address;
    end
  end

  // ==========================================================================
  // Array input conversion
  // ==========================================================================

  always_ff @(posedge core_clock) begin
    if (read_active)
      read_data_select <= stream_buffer;
  end

  assign read_word_data = read_data_select ? buffer_read_data_1 : buffer_read_data_0;

  // Element j goes out in frame cycle j and is formed in the cycle before
  always_comb begin
    if (frame_cycle == 5'd20)
      element_select = 2'd0;
    else
      element_select = 2'(frame_cycle + 5'd1);
    element = read_word_data[32 * element_select +: 32];
  end

  // Real part I >>> 2, imaginary part (-Q) >>> 2 with -Q formed in 17 bits
  assign negated_q = -{element[31], element[31:16]};

  always_ff @(posedge core_clock) begin
    element_data <= {{7{negated_q[16]}}, negated_q[16:2], {8{element[15]}}, element[15:2]};
  end

endmodule
