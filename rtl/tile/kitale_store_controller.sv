// ----------------------------------------------------------------------------
// kitale_store_controller.sv : factor store port of a tile
// ----------------------------------------------------------------------------

module kitale_store_controller #(
  parameter int CONTEXT_GROUPS = 2,
  parameter int BANK_BITS      = $clog2(CONTEXT_GROUPS)
) (
  input  logic                           core_clock,
  input  logic                           reset,
  input  logic [2:0]                     tile_index,
  input  logic [31:0]                    forward_slots,

  // Group exchanges, index 0 forward row, 1 backward row
  input  logic [1:0]                     exchange_request,
  input  logic [BANK_BITS-1:0]           exchange_bank      [2],
  input  logic [1:0]                     exchange_old_valid,
  input  logic [5:0]                     exchange_old_group [2],
  input  logic [5:0]                     exchange_new_group [2],
  output logic [1:0]                     exchange_busy,
  input  logic [CONTEXT_GROUPS-1:0]      landed             [2],
  output logic [1:0]                     load_done_valid,
  output logic [BANK_BITS-1:0]           load_done_bank     [2],

  // Readout flush and fetch
  input  logic [1:0]                     flush_request,
  input  logic [5:0]                     flush_group        [2],
  input  logic [1:0]                     flush_hit,
  input  logic [BANK_BITS-1:0]           flush_bank         [2],
  input  logic                           readout_fetch,
  output logic                           readout_flushed,
  output logic                           readout_word_valid,
  output logic [127:0]                   readout_word_data,
  output logic                           tile_ready,

  // Bank word port
  output logic [BANK_BITS-1:0]           word_read_bank,
  output logic [1:0]                     word_read_index,
  input  logic [127:0]                   word_read_data,
  output logic                           word_write_valid,
  output logic                           word_write_row,
  output logic [BANK_BITS-1:0]           word_write_bank,
  output logic [1:0]                     word_write_index,
  output logic [127:0]                   word_write_data,

  // Factor store
  output logic                           store_chip_enable,
  output logic                           store_write_enable,
  output logic [7:0]                     store_address,
  output logic [127:0]                   store_write_data,
  input  logic [127:0]                   store_read_data
);

  localparam logic [1:0] PHASE_WRITEBACK = 2'd0;
  localparam logic [1:0] PHASE_PREFETCH  = 2'd1;
  localparam logic [1:0] PHASE_WAIT      = 2'd2;

  localparam logic [1:0] FLUSH_IDLE      = 2'd0;
  localparam logic [1:0] FLUSH_WAIT      = 2'd1;
  localparam logic [1:0] FLUSH_DONE      = 2'd2;

  localparam logic [1:0] KIND_PREFETCH   = 2'd0;
  localparam logic [1:0] KIND_MERGE      = 2'd1;
  localparam logic [1:0] KIND_READOUT    = 2'd2;

  // ----------------------------------------------------------------------------
  // Words of each row
  // ----------------------------------------------------------------------------

  // The forward row owns words 0 to the shared word, the backward row the
  // shared word to word 3.
  logic [1:0]      shared_word;
  logic [1:0] first_word [2];
  logic [1:0] last_word  [2];

  assign shared_word   = tile_index[2] ? 2'd2 : 2'd3;
  assign first_word[0] = 2'd0;
  assign last_word[0]  = shared_word;
  assign first_word[1] = shared_word;
  assign last_word[1]  = 2'd3;

  // ----------------------------------------------------------------------------
  // State
  // ----------------------------------------------------------------------------

  logic                          clearing_q;
  logic [7:0]                    clear_address_q;
  logic                          tile_ready_q;

  logic [1:0]                    exchange_pending_q;
  logic [1:0]                    exchange_phase_q     [2];
  logic [BANK_BITS-1:0]          exchange_bank_q      [2];
  logic [5:0]                    exchange_old_group_q [2];
  logic [5:0]                    exchange_new_group_q [2];
  logic [1:0]                    exchange_word_q      [2];

  logic [1:0]                    flush_state_q        [2];
  logic [BANK_BITS-1:0]          flush_bank_q         [2];
  logic [1:0]                    flush_word_q         [2];
  logic [5:0]                    readout_group_q;
  logic                          readout_flushed_q;

  logic                          readout_pending_q;
  logic                          readout_burst_q;
  logic [1:0]                    readout_word_q;

  logic                          merge_busy_q;
  logic                          merge_flush_q;
  logic                          merge_row_q;
  logic [BANK_BITS-1:0]          merge_bank_q;
  logic [5:0]                    merge_group_q;
  logic [1:0]                    merge_word_q;

  logic [2:0]                    return_valid_q;
  logic [1:0]                    return_kind_q        [3];
  logic [2:0]                    return_row_q;
  logic [BANK_BITS-1:0]          return_bank_q        [3];
  logic [1:0]                    return_word_q        [3];
  logic [2:0]                    return_last_q;

  logic                          chip_enable_q;
  logic                          write_enable_q;
  logic [7:0]                    address_q;
  logic [127:0]                  write_data_q;
  logic [127:0]                  read_data_q;

  // ----------------------------------------------------------------------------
  // Port arbitration
  // ----------------------------------------------------------------------------

  logic [1:0]                    exchange_ready;
  logic [1:0]                    flush_ready;
  logic                          readout_ready;
  logic                          merge_return;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      exchange_ready[r] = exchange_pending_q[r]
                        & ((exchange_phase_q[r] == PHASE_WRITEBACK & landed[r][exchange_bank_q[r]])
                         | exchange_phase_q[r] == PHASE_PREFETCH);
      flush_ready[r]    = flush_state_q[r] == FLUSH_WAIT
                        & ~exchange_pending_q[r]
                        & landed[r][flush_bank_q[r]];
    end
  end

  assign readout_ready = readout_pending_q & ~readout_burst_q & ~|exchange_pending_q;
  assign merge_return  = return_valid_q[2] & return_kind_q[2] == KIND_MERGE;

  // Selected access
  logic                 issue;
  logic                 issue_write;
  logic                 issue_clear;
  logic [7:0]           issue_address;
  logic                 issue_row;
  logic [1:0]           issue_kind;
  logic                 issue_last;
  logic                 merge_start;
  logic                 merge_flush;
  logic                 readout_start;
  logic [1:0]           exchange_step;
  logic [1:0]           flush_step;
  logic [1:0]           exchange_writeback_done;

  always_comb begin
    issue           = 1'b0;
    issue_write     = 1'b0;
    issue_clear     = 1'b0;
    issue_address   = '0;
    issue_row       = 1'b0;
    issue_kind      = KIND_PREFETCH;
    issue_last      = 1'b0;
    merge_start     = 1'b0;
    merge_flush     = 1'b0;
    readout_start   = 1'b0;
    exchange_step   = 2'b00;
    flush_step      = 2'b00;
    word_read_bank  = '0;
    word_read_index = 2'd0;

    if (clearing_q) begin
      issue         = 1'b1;
      issue_write   = 1'b1;
      issue_clear   = 1'b1;
      issue_address = clear_address_q;
    end else if (merge_busy_q) begin
      // Second half of a read-modify-write
      if (merge_return) begin
        issue           = 1'b1;
        issue_write     = 1'b1;
        issue_row       = merge_row_q;
        issue_address   = {merge_group_q, merge_word_q};
        word_read_bank  = merge_bank_q;
        word_read_index = merge_word_q;
        if (merge_flush_q) begin
          flush_step[merge_row_q] = 1'b1;
        end else begin
          exchange_step[merge_row_q] = 1'b1;
        end
      end
    end else if (readout_burst_q) begin
      issue         = 1'b1;
      issue_kind    = KIND_READOUT;
      issue_address = {readout_group_q, readout_word_q};
    end else if (exchange_ready[0] || exchange_ready[1]) begin
      // Exchanges first, forward row ahead of backward row
      issue_row       = ~exchange_ready[0];
      word_read_bank  = exchange_bank_q[issue_row];
      word_read_index = exchange_word_q[issue_row];
      issue           = 1'b1;
      if (exchange_phase_q[issue_row] == PHASE_PREFETCH) begin
        issue_kind                 = KIND_PREFETCH;
        issue_last                 = exchange_word_q[issue_row] == last_word[issue_row];
        issue_address              = {exchange_new_group_q[issue_row], exchange_word_q[issue_row]};
        exchange_step[issue_row]   = 1'b1;
      end else if (exchange_word_q[issue_row] == shared_word) begin
        issue_kind                 = KIND_MERGE;
        issue_address              = {exchange_old_group_q[issue_row], exchange_word_q[issue_row]};
        merge_start                = 1'b1;
      end else begin
        issue_write                = 1'b1;
        issue_address              = {exchange_old_group_q[issue_row], exchange_word_q[issue_row]};
        exchange_step[issue_row]   = 1'b1;
      end
    end else if (flush_ready[0] || flush_ready[1]) begin
      issue_row       = ~flush_ready[0];
      word_read_bank  = flush_bank_q[issue_row];
      word_read_index = flush_word_q[issue_row];
      issue           = 1'b1;
      issue_address   = {readout_group_q, flush_word_q[issue_row]};
      if (flush_word_q[issue_row] == shared_word) begin
        issue_kind             = KIND_MERGE;
        merge_start            = 1'b1;
        merge_flush            = 1'b1;
      end else begin
        issue_write            = 1'b1;
        flush_step[issue_row]  = 1'b1;
      end
    end else if (readout_ready) begin
      issue         = 1'b1;
      issue_kind    = KIND_READOUT;
      issue_address = {readout_group_q, 2'd0};
      readout_start = 1'b1;
    end
  end

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      exchange_writeback_done[r] = exchange_step[r]
                                 & exchange_phase_q[r] == PHASE_WRITEBACK
                                 & exchange_word_q[r] == last_word[r];
    end
  end

  // Write data: the row's own slots from the bank, the other row's slots
  // from the word just read (a plain write owns every slot of its word)
  logic [127:0] merged_data;
  logic [7:0]   own_slots;

  assign own_slots = forward_slots[8 * word_read_index +: 8] ^ {8{issue_row}};

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      if (issue_clear) begin
        merged_data[16 * i +: 16] = 16'd0;
      end else if (own_slots[i]) begin
        merged_data[16 * i +: 16] = word_read_data[16 * i +: 16];
      end else begin
        merged_data[16 * i +: 16] = read_data_q[16 * i +: 16];
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Store port registers
  // ----------------------------------------------------------------------------

  always_ff @(posedge core_clock) begin
    if (reset) begin
      chip_enable_q  <= 1'b0;
      write_enable_q <= 1'b0;
    end else begin
      chip_enable_q  <= issue;
      write_enable_q <= issue & issue_write;
    end
  end

  always_ff @(posedge core_clock) begin
    if (reset) begin
      address_q <= 8'd0;
    end else if (issue) begin
      address_q <= issue_address;
    end
  end

  always_ff @(posedge core_clock) begin
    if (issue && issue_write) begin
      write_data_q <= merged_data;
    end
    read_data_q <= store_read_data;
  end

  assign store_chip_enable  = chip_enable_q;
  assign store_write_enable = write_enable_q;
  assign store_address      = address_q;
  assign store_write_data   = write_data_q;

  // Read returns: the address register, the macro and the read data register
  // make three cycles from issue to use.
  always_ff @(posedge core_clock) begin
    if (reset) begin
      return_valid_q <= 3'b000;
    end else begin
      return_valid_q <= {return_valid_q[1:0], issue & ~issue_write};
    end
  end

  always_ff @(posedge core_clock) begin
    return_kind_q[0] <= issue_kind;
    return_row_q[0]  <= issue_row;
    return_bank_q[0] <= word_read_bank;
    return_word_q[0] <= issue_address[1:0];
    return_last_q[0] <= issue_last;
    for (int i = 1; i < 3; i++) begin
      return_kind_q[i] <= return_kind_q[i-1];
      return_row_q[i]  <= return_row_q[i-1];
      return_bank_q[i] <= return_bank_q[i-1];
      return_word_q[i] <= return_word_q[i-1];
      return_last_q[i] <= return_last_q[i-1];
    end
  end

  // Prefetch data into the bank
  assign word_write_valid = return_valid_q[2] & return_kind_q[2] == KIND_PREFETCH;
  assign word_write_row   = return_row_q[2];
  assign word_write_bank  = return_bank_q[2];
  assign word_write_index = return_word_q[2];
  assign word_write_data  = read_data_q;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      load_done_valid[r] = word_write_valid & return_last_q[2] & return_row_q[2] == 1'(r);
      load_done_bank[r]  = return_bank_q[2];
    end
  end

  assign readout_word_valid = return_valid_q[2] & return_kind_q[2] == KIND_READOUT;
  assign readout_word_data  = read_data_q;

  // ----------------------------------------------------------------------------
  // Clear after reset
  // ----------------------------------------------------------------------------

  always_ff @(posedge core_clock) begin
    if (reset) begin
      clearing_q      <= 1'b1;
      clear_address_q <= 8'd0;
      tile_ready_q    <= 1'b0;
    end else begin
      if (clearing_q) begin
        clear_address_q <= clear_address_q + 8'd1;
        clearing_q      <= clear_address_q != 8'd255;
      end

      // Ready once the last zero word stands at the store inputs
      tile_ready_q <= ~clearing_q;
    end
  end

  assign tile_ready = tile_ready_q;

  // ----------------------------------------------------------------------------
  // Exchanges
  // ----------------------------------------------------------------------------

  always_ff @(posedge core_clock) begin
    for (int r = 0; r < 2; r++) begin
      if (reset) begin
        exchange_pending_q[r] <= 1'b0;
      end else if (exchange_request[r]) begin
        exchange_pending_q[r] <= 1'b1;
      end else if (load_done_valid[r]) begin
        exchange_pending_q[r] <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clock) begin
    for (int r = 0; r < 2; r++) begin
      if (exchange_request[r]) begin
        exchange_bank_q[r]      <= exchange_bank[r];
        exchange_old_group_q[r] <= exchange_old_group[r];
        exchange_new_group_q[r] <= exchange_new_group[r];
        exchange_phase_q[r]     <= exchange_old_valid[r] ? PHASE_WRITEBACK : PHASE_PREFETCH;
        exchange_word_q[r]      <= first_word[r];
      end else if (exchange_step[r]) begin
        if (exchange_word_q[r] != last_word[r]) begin
          exchange_word_q[r] <= exchange_word_q[r] + 2'd1;
        end else if (exchange_phase_q[r] == PHASE_WRITEBACK) begin
          exchange_phase_q[r] <= PHASE_PREFETCH;
          exchange_word_q[r]  <= first_word[r];
        end else begin
          exchange_phase_q[r] <= PHASE_WAIT;
        end
      end
    end
  end

  assign exchange_busy = exchange_pending_q;

  // ----------------------------------------------------------------------------
  // Readout flush
  // ----------------------------------------------------------------------------

  // A flushed group still in an exchange's writeback is written back by that
  // exchange, so the flush waits for it on the exchange's bank.
  logic [1:0] flush_by_exchange;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      flush_by_exchange[r] = exchange_pending_q[r]
                           & exchange_phase_q[r] == PHASE_WRITEBACK
                           & exchange_old_group_q[r] == flush_group[r]
                           & ~exchange_writeback_done[r];
    end
  end

  always_ff @(posedge core_clock) begin
    for (int r = 0; r < 2; r++) begin
      if (reset || readout_fetch) begin
        flush_state_q[r] <= FLUSH_IDLE;
      end else if (flush_request[r]) begin
        if (flush_hit[r] || flush_by_exchange[r]) begin
          flush_state_q[r] <= FLUSH_WAIT;
        end else begin
          flush_state_q[r] <= FLUSH_DONE;
        end
      end else if (flush_step[r] && flush_word_q[r] == last_word[r]) begin
        flush_state_q[r] <= FLUSH_DONE;
      end else if (exchange_writeback_done[r] && flush_state_q[r] == FLUSH_WAIT
                   && flush_bank_q[r] == exchange_bank_q[r]) begin
        flush_state_q[r] <= FLUSH_DONE;
      end
    end
  end

  always_ff @(posedge core_clock) begin
    for (int r = 0; r < 2; r++) begin
      if (flush_request[r]) begin
        flush_bank_q[r] <= flush_hit[r] ? flush_bank[r] : exchange_bank_q[r];
        flush_word_q[r] <= first_word[r];
      end else if (flush_step[r]) begin
        flush_word_q[r] <= flush_word_q[r] + 2'd1;
      end
    end
    if (flush_request[0]) begin
      readout_group_q <= flush_group[0];
    end else if (flush_request[1]) begin
      readout_group_q <= flush_group[1];
    end
  end

  always_ff @(posedge core_clock) begin
    if (reset) begin
      readout_flushed_q <= 1'b0;
    end else begin
      readout_flushed_q <= flush_state_q[0] == FLUSH_DONE
                         & flush_state_q[1] == FLUSH_DONE
                         & ~readout_fetch;
    end
  end

  assign readout_flushed = readout_flushed_q;

  // ----------------------------------------------------------------------------
  // Read-modify-write and readout reads
  // ----------------------------------------------------------------------------

  always_ff @(posedge core_clock) begin
    if (reset) begin
      merge_busy_q <= 1'b0;
    end else if (merge_start) begin
      merge_busy_q <= 1'b1;
    end else if (merge_return) begin
      merge_busy_q <= 1'b0;
    end
  end

  always_ff @(posedge core_clock) begin
    if (merge_start) begin
      merge_flush_q <= merge_flush;
      merge_row_q   <= issue_row;
      merge_bank_q  <= word_read_bank;
      merge_group_q <= issue_address[7:2];
      merge_word_q  <= issue_address[1:0];
    end
  end

  always_ff @(posedge core_clock) begin
    if (reset) begin
      readout_pending_q <= 1'b0;
      readout_burst_q   <= 1'b0;
    end else if (readout_fetch) begin
      readout_pending_q <= 1'b1;
    end else if (readout_start) begin
      readout_burst_q   <= 1'b1;
    end else if (readout_burst_q && readout_word_q == 2'd3) begin
      readout_pending_q <= 1'b0;
      readout_burst_q   <= 1'b0;
    end
  end

  always_ff @(posedge core_clock) begin
    if (readout_start) begin
      readout_word_q <= 2'd1;
    end else if (readout_burst_q) begin
      readout_word_q <= readout_word_q + 2'd1;
    end
  end

  // ----------------------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------------------

  // Checking starts at the first reset, so that a simulation from a random
  // state does not judge registers that the reset has not reached yet. The
  // register loads nothing but assertions and is removed in synthesis.
  logic checks_enabled = 1'b0;

  always @(posedge core_clock) begin
    if (reset) begin
      checks_enabled <= 1'b1;
    end
  end

  always @(posedge core_clock) begin
    if (!reset && checks_enabled) begin
      for (int r = 0; r < 2; r++) begin
        if (exchange_request[r]) begin
          assert (!exchange_pending_q[r])
            else $error("second exchange on one row");
        end
      end
      if (readout_fetch) begin
        assert (readout_flushed_q && !readout_pending_q)
          else $error("readout fetch before the flush is complete");
      end
    end
  end

endmodule
