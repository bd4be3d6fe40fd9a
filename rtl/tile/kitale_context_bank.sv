// ----------------------------------------------------------------------------
// kitale_context_bank.sv : register banks of both rows of a tile
// ----------------------------------------------------------------------------

module kitale_context_bank #(
  parameter int CONTEXT_GROUPS = 2,
  parameter int BANK_BITS      = $clog2(CONTEXT_GROUPS)
) (
  input  logic                                core_clock,
  input  logic                                reset,
  input  logic                                test_enable,
  input  logic [2:0]                          tile_index,
  input  logic [31:0]                         forward_slots,

  // Lookups, index 0 forward row, 1 backward row
  input  logic [5:0]                           group          [2],
  input  logic [5:0]                           next_group     [2],
  input  logic [5:0]                           flush_group    [2],
  output logic [1:0]                          group_hit,
  output logic [BANK_BITS-1:0]                 group_bank     [2],
  output logic [1:0]                          next_held,
  output logic [1:0]                          flush_hit,
  output logic [BANK_BITS-1:0]                 flush_bank     [2],
  output logic [BANK_BITS-1:0]                 victim_bank    [2],
  output logic [1:0]                          victim_valid,
  output logic [5:0]                           victim_group   [2],

  // Bookkeeping
  input  logic [1:0]                          use_valid,
  input  logic [BANK_BITS-1:0]                 use_bank       [2],
  input  logic [5:0]                           use_landing    [2],
  input  logic [1:0]                          allocate_valid,
  input  logic [5:0]                           allocate_group [2],
  input  logic [1:0]                          load_done_valid,
  input  logic [BANK_BITS-1:0]                 load_done_bank [2],
  output logic [CONTEXT_GROUPS-1:0]            loaded         [2],
  output logic [CONTEXT_GROUPS-1:0]            landed         [2],

  // Diagonal port of the boundary unit
  input  logic                                diagonal_read_row,
  input  logic [BANK_BITS-1:0]                diagonal_read_bank,
  output logic [15:0]                         diagonal_read_entry,
  input  logic                                diagonal_write_valid,
  input  logic                                diagonal_write_row,
  input  logic [BANK_BITS-1:0]                diagonal_write_bank,
  input  logic [15:0]                         diagonal_write_entry,

  // Entry port of the rotation unit
  input  logic [BANK_BITS-1:0]                pair_read_bank,
  input  logic [3:0]                          pair_read_index,
  output logic [15:0]                         pair_read_re,
  output logic [15:0]                         pair_read_im,
  input  logic                                pair_write_valid,
  input  logic [BANK_BITS-1:0]                pair_write_bank,
  input  logic [3:0]                          pair_write_index,
  input  logic [15:0]                         pair_write_re,
  input  logic [15:0]                         pair_write_im,

  // Word port of the store controller
  input  logic [BANK_BITS-1:0]                word_read_bank,
  input  logic [1:0]                          word_read_index,
  output logic [127:0]                        word_read_data,
  input  logic                                word_write_valid,
  input  logic                                word_write_row,
  input  logic [BANK_BITS-1:0]                word_write_bank,
  input  logic [1:0]                          word_write_index,
  input  logic [127:0]                        word_write_data
);

  // ----------------------------------------------------------------------------
  // Group tags, valid, loaded, landing and LRU rank per row and bank
  // ----------------------------------------------------------------------------

  logic [5:0]                tag_q     [2][CONTEXT_GROUPS];
  logic [CONTEXT_GROUPS-1:0] valid_q   [2];
  logic [CONTEXT_GROUPS-1:0] loaded_q  [2];
  logic [5:0]                landing_q [2][CONTEXT_GROUPS];
  logic [1:0]                rank_q    [2][CONTEXT_GROUPS];
  logic [1:0]                rank_used [2][CONTEXT_GROUPS];
  logic [1:0]                rank_next [2][CONTEXT_GROUPS];

  // Lookups
  always_comb begin
    for (int r = 0; r < 2; r++) begin
      group_hit[r]  = 1'b0;
      group_bank[r] = '0;
      next_held[r]  = 1'b0;
      flush_hit[r]  = 1'b0;
      flush_bank[r] = '0;
      for (int b = 0; b < CONTEXT_GROUPS; b++) begin
        if (valid_q[r][b] && tag_q[r][b] == group[r]) begin
          group_hit[r]  = 1'b1;
          group_bank[r] = BANK_BITS'(b);
        end
        if (valid_q[r][b] && tag_q[r][b] == next_group[r]) begin
          next_held[r] = 1'b1;
        end
        if (valid_q[r][b] && loaded_q[r][b] && tag_q[r][b] == flush_group[r]) begin
          flush_hit[r]  = 1'b1;
          flush_bank[r] = BANK_BITS'(b);
        end
      end
    end
  end

  // Victim: the least recently used bank that the starting frame does not use
  logic [1:0] oldest [2];

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      victim_bank[r] = '0;
      oldest[r]      = 2'd0;
      for (int b = 0; b < CONTEXT_GROUPS; b++) begin
        if (!(use_valid[r] && use_bank[r] == BANK_BITS'(b)) && rank_q[r][b] >= oldest[r]) begin
          victim_bank[r] = BANK_BITS'(b);
          oldest[r]      = rank_q[r][b];
        end
      end
      victim_valid[r] = valid_q[r][victim_bank[r]];
      victim_group[r] = tag_q[r][victim_bank[r]];
    end
  end

  // Rank update: the used bank, then an allocated bank, become most recent
  always_comb begin
    for (int r = 0; r < 2; r++) begin
      for (int b = 0; b < CONTEXT_GROUPS; b++) begin
        if (use_valid[r] && use_bank[r] == BANK_BITS'(b)) begin
          rank_used[r][b] = 2'd0;
        end else if (use_valid[r] && rank_q[r][b] < rank_q[r][use_bank[r]]) begin
          rank_used[r][b] = rank_q[r][b] + 2'd1;
        end else begin
          rank_used[r][b] = rank_q[r][b];
        end
      end
      for (int b = 0; b < CONTEXT_GROUPS; b++) begin
        if (allocate_valid[r] && victim_bank[r] == BANK_BITS'(b)) begin
          rank_next[r][b] = 2'd0;
        end else if (allocate_valid[r] && rank_used[r][b] < rank_used[r][victim_bank[r]]) begin
          rank_next[r][b] = rank_used[r][b] + 2'd1;
        end else begin
          rank_next[r][b] = rank_used[r][b];
        end
      end
    end
  end

  always_ff @(posedge core_clock) begin
    for (int r = 0; r < 2; r++) begin
      for (int b = 0; b < CONTEXT_GROUPS; b++) begin
        if (reset) begin
          valid_q[r][b]   <= 1'b0;
          loaded_q[r][b]  <= 1'b0;
          landing_q[r][b] <= 6'd0;
          rank_q[r][b]    <= 2'(b);
        end else begin
          rank_q[r][b] <= rank_next[r][b];
          if (allocate_valid[r] && victim_bank[r] == BANK_BITS'(b)) begin
            valid_q[r][b]  <= 1'b1;
            loaded_q[r][b] <= 1'b0;
          end else if (load_done_valid[r] && load_done_bank[r] == BANK_BITS'(b)) begin
            loaded_q[r][b] <= 1'b1;
          end
          if (use_valid[r] && use_bank[r] == BANK_BITS'(b)) begin
            landing_q[r][b] <= use_landing[r];
          end else if (landing_q[r][b] != 6'd0) begin
            landing_q[r][b] <= landing_q[r][b] - 6'd1;
          end
        end
      end
    end
  end

  always_ff @(posedge core_clock) begin
    for (int r = 0; r < 2; r++) begin
      for (int b = 0; b < CONTEXT_GROUPS; b++) begin
        if (allocate_valid[r] && victim_bank[r] == BANK_BITS'(b)) begin
          tag_q[r][b] <= allocate_group[r];
        end
      end
    end
  end

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      for (int b = 0; b < CONTEXT_GROUPS; b++) begin
        loaded[r][b] = loaded_q[r][b];
        landed[r][b] = landing_q[r][b] == 6'd0;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Entry registers
  // ----------------------------------------------------------------------------

  // Bank b holds the forward row's slots of its group in the forward-owned
  // slots and the backward row's slots of another group in the rest, both in
  // the record's layout. The diagonals are slots 30 - 2t and 31 - 2t.
  logic [4:0]                                 diagonal_write_slot;
  logic [4:0]                                 diagonal_read_slot;
  logic [15:0]                                unit_data [32];
  logic [15:0]                                entry_q   [CONTEXT_GROUPS][32];

  assign diagonal_write_slot = {1'b1, ~tile_index, diagonal_write_row};
  assign diagonal_read_slot  = {1'b1, ~tile_index, diagonal_read_row};

  always_comb begin
    for (int s = 0; s < 32; s++) begin
      if (diagonal_write_slot == 5'(s)) begin
        unit_data[s] = diagonal_write_entry;
      end else if (s % 2 == 1) begin
        unit_data[s] = pair_write_im;
      end else begin
        unit_data[s] = pair_write_re;
      end
    end
  end

  // Checking starts at the first reset, so that a simulation from a random
  // state does not judge registers that the reset has not reached yet. The
  // register loads nothing but assertions and is removed in synthesis.
  logic checks_enabled = 1'b0;

  always @(posedge core_clock) begin
    if (reset) begin
      checks_enabled <= 1'b1;
    end
  end

  for (genvar b = 0; b < CONTEXT_GROUPS; b++) begin : bank
    for (genvar s = 0; s < 32; s++) begin : slot
      logic        unit_write;
      logic        word_write;
      logic        enable;
      logic        slot_clock;
      logic [15:0] value_q;

      assign unit_write = (diagonal_write_valid && diagonal_write_bank == BANK_BITS'(b) && diagonal_write_slot == 5'(s))
                        | (pair_write_valid && pair_write_bank == BANK_BITS'(b) && pair_write_index == 4'(s / 2));
      assign word_write = word_write_valid && word_write_bank == BANK_BITS'(b) && word_write_index == 2'(s / 8)
                        && forward_slots[s] == !word_write_row;

      // The enable is forced during reset only, because it is also the write
      // enable of the slot.
      assign enable = unit_write | word_write | reset;

      kitale_clock_gate u_gate (
        .clock       (core_clock),
        .enable      (enable),
        .test_enable (test_enable),
        .gated_clock (slot_clock)
      );

      always_ff @(posedge slot_clock) begin
        if (word_write) begin
          value_q <= word_write_data[16 * (s % 8) +: 16];
        end else begin
          value_q <= unit_data[s];
        end
      end

      assign entry_q[b][s] = value_q;

      always @(posedge core_clock) begin
        if (!reset && checks_enabled) begin
          assert (!(unit_write && word_write))
            else $error("prefetch and unit write meet in bank %0d slot %0d", b, s);
        end
      end
    end
  end

  // Read ports
  assign diagonal_read_entry = entry_q[diagonal_read_bank][diagonal_read_slot];
  assign pair_read_re        = entry_q[pair_read_bank][{pair_read_index, 1'b0}];
  assign pair_read_im        = entry_q[pair_read_bank][{pair_read_index, 1'b1}];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      word_read_data[16 * i +: 16] = entry_q[word_read_bank][{word_read_index, 3'(i)}];
    end
  end

  always @(posedge core_clock) begin
    if (!reset && checks_enabled && diagonal_write_valid && pair_write_valid) begin
      assert (!(diagonal_write_bank == pair_write_bank && diagonal_write_slot[4:1] == pair_write_index))
        else $error("diagonal and entry writes meet in one slot");
    end
  end

endmodule
