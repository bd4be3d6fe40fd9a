// ----------------------------------------------------------------------------
// kitale_tile.sv : hardened tile holding rows t and 15 - t
// ----------------------------------------------------------------------------

module kitale_tile #(
  parameter int CONTEXT_GROUPS = 2
) (
  input  logic         core_clock,
  input  logic         core_reset_n,
  input  logic         scan_enable,
  input  logic         test_mode,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,
  input  logic         gate_enable,
  input  logic [2:0]   tile_index,

  input  logic         forward_in_start,
  input  logic [24:0]  forward_in_header,
  input  logic [43:0]  forward_in_data,
  output logic         forward_out_start,
  output logic [24:0]  forward_out_header,
  output logic [43:0]  forward_out_data,

  input  logic         backward_in_start,
  input  logic [24:0]  backward_in_header,
  input  logic [43:0]  backward_in_data,
  output logic         backward_out_start,
  output logic [24:0]  backward_out_header,
  output logic [43:0]  backward_out_data,

  input  logic         readout_in_valid,
  input  logic [127:0] readout_in_data,
  output logic         readout_out_valid,
  output logic [127:0] readout_out_data,
  input  logic         readout_fetch,
  output logic         readout_flushed,
  output logic         tile_ready,

  output logic         store_chip_enable,
  output logic         store_write_enable,
  output logic [7:0]   store_address,
  output logic [127:0] store_write_data,
  input  logic [127:0] store_read_data
);

  localparam int WORD_WIDTH         = 22;
  localparam int LINK_WIDTH         = 2 * WORD_WIDTH;
  localparam int BANK_BITS          = $clog2(CONTEXT_GROUPS);
  localparam int BOUNDARY_TAG_WIDTH = 1 + BANK_BITS;
  localparam int ROTATION_TAG_WIDTH = 1 + BANK_BITS + 4;
  localparam int BACKWARD_DELAY     = 9;
  localparam int UNIT_HOLD_CYCLES   = 56;

  // Scan chains are stitched after placement
  assign scan_out = 2'b00;

  // ----------------------------------------------------------------------------
  // Input registers
  // ----------------------------------------------------------------------------

  logic         reset_n_q;
  logic         reset;
  logic         gate_enable_q;
  logic [2:0]   tile_index_q;
  logic         forward_start_q;
  logic [24:0]  forward_header_q;
  logic [LINK_WIDTH-1:0] forward_data_q;
  logic         backward_start_q;
  logic [24:0]  backward_header_q;
  logic [LINK_WIDTH-1:0] backward_data_q;
  logic         readout_in_valid_q;
  logic [127:0] readout_in_data_q;
  logic         readout_fetch_q;

  always_ff @(posedge core_clock) begin
    reset_n_q <= core_reset_n;
  end

  assign reset = ~reset_n_q;

  always_ff @(posedge core_clock) begin
    if (reset) begin
      forward_start_q    <= 1'b0;
      backward_start_q   <= 1'b0;
      readout_in_valid_q <= 1'b0;
      readout_fetch_q    <= 1'b0;
    end else begin
      forward_start_q    <= forward_in_start;
      backward_start_q   <= backward_in_start;
      readout_in_valid_q <= readout_in_valid;
      readout_fetch_q    <= readout_fetch;
    end
  end

  always_ff @(posedge core_clock) begin
    gate_enable_q     <= gate_enable;
    tile_index_q      <= tile_index;
    forward_header_q  <= forward_in_header;
    forward_data_q    <= forward_in_data;
    backward_header_q <= backward_in_header;
    backward_data_q   <= backward_in_data;
    readout_in_data_q <= readout_in_data;
  end

  // ----------------------------------------------------------------------------
  // Backward alignment delay
  // ----------------------------------------------------------------------------

  // Headers come at least a frame apart, so one register holds the header
  // while its start flag passes the delay.
  logic [BACKWARD_DELAY-1:0] backward_start_delay_q;
  logic [LINK_WIDTH-1:0]     backward_data_delay_q  [BACKWARD_DELAY];
  logic [24:0]               backward_header_hold_q;

  always_ff @(posedge core_clock) begin
    if (reset) begin
      backward_start_delay_q <= '0;
    end else begin
      backward_start_delay_q <= {backward_start_delay_q[BACKWARD_DELAY-2:0], backward_start_q};
    end
  end

  always_ff @(posedge core_clock) begin
    backward_data_delay_q[0] <= backward_data_q;
    for (int i = 1; i < BACKWARD_DELAY; i++) begin
      backward_data_delay_q[i] <= backward_data_delay_q[i-1];
    end
    if (backward_start_q) begin
      backward_header_hold_q <= backward_header_q;
    end
  end

  // ----------------------------------------------------------------------------
  // Row streams at the boundary input
  // ----------------------------------------------------------------------------

  logic [1:0]            row_start;
  logic [24:0]           row_header    [2];
  logic [LINK_WIDTH-1:0] row_data      [2];
  logic [4:0]            element_count [2];
  logic [3:0]            pair_base     [2];
  logic [31:0]           forward_slots;

  assign row_start[0]  = forward_start_q;
  assign row_header[0] = forward_header_q;
  assign row_data[0]   = forward_data_q;
  assign row_start[1]  = backward_start_delay_q[BACKWARD_DELAY-1];
  assign row_header[1] = backward_header_hold_q;
  assign row_data[1]   = backward_data_delay_q[BACKWARD_DELAY-1];

  // Row t has 16 - t elements and row 15 - t has t + 1. The forward row's
  // entries take slot pairs 0 up, the backward row's entries pairs 16 - t up.
  assign element_count[0] = 5'd16 - 5'(tile_index_q);
  assign element_count[1] = 5'd1 + 5'(tile_index_q);
  assign pair_base[0]     = 4'd0;
  assign pair_base[1]     = 4'd0 - 4'(tile_index_q);

  // Slots 0 to 30 - 2t belong to the forward row
  always_comb begin
    for (int s = 0; s < 32; s++) begin
      forward_slots[s] = 6'(s) <= 6'd30 - {2'b00, tile_index_q, 1'b0};
    end
  end

  // ----------------------------------------------------------------------------
  // Row control
  // ----------------------------------------------------------------------------

  logic [1:0]           group_hit;
  logic [BANK_BITS-1:0] group_bank    [2];
  logic [1:0]           next_held;
  logic [1:0]           flush_hit;
  logic [BANK_BITS-1:0] flush_bank    [2];
  logic [BANK_BITS-1:0] victim_bank   [2];
  logic [1:0]           victim_valid;
  logic [5:0]           victim_group  [2];
  logic [1:0]           exchange_busy;

  logic [1:0]           boundary_issue;
  logic [1:0]           rotation_issue;
  logic [BANK_BITS-1:0] issue_bank         [2];
  logic [3:0]           rotation_pair      [2];
  logic [1:0]           use_valid;
  logic [5:0]           use_landing        [2];
  logic [1:0]           exchange_request;
  logic [1:0]           flush_request;
  logic [1:0]           row_boundary_read;
  logic [1:0]           row_boundary_write;
  logic [3:0]           k_current          [2];
  logic [3:0]           k_read             [2];
  logic [1:0]           header_due;
  logic [24:0]          due_header         [2];

  for (genvar r = 0; r < 2; r++) begin : row
    kitale_row_control #(
      .BANK_BITS (BANK_BITS)
    ) u_control (
      .core_clock       (core_clock),
      .reset            (reset),
      .start            (row_start[r]),
      .header           (row_header[r]),
      .element_count    (element_count[r]),
      .pair_base        (pair_base[r]),
      .group_hit        (group_hit[r]),
      .group_bank       (group_bank[r]),
      .next_held        (next_held[r]),
      .exchange_busy    (exchange_busy[r]),
      .boundary_issue   (boundary_issue[r]),
      .rotation_issue   (rotation_issue[r]),
      .issue_bank       (issue_bank[r]),
      .rotation_pair    (rotation_pair[r]),
      .use_valid        (use_valid[r]),
      .use_landing      (use_landing[r]),
      .exchange_request (exchange_request[r]),
      .flush_request    (flush_request[r]),
      .boundary_read    (row_boundary_read[r]),
      .boundary_write   (row_boundary_write[r]),
      .k_current        (k_current[r]),
      .k_read           (k_read[r]),
      .header_due       (header_due[r]),
      .due_header       (due_header[r])
    );
  end

  // ----------------------------------------------------------------------------
  // Unit clocks
  // ----------------------------------------------------------------------------

  // The units run from a row start until its last element has left the
  // pipeline, during reset and during the store clear after it.
  logic [5:0] unit_hold_q;
  logic       unit_enable;
  logic       unit_clock;

  always_ff @(posedge core_clock) begin
    if (reset) begin
      unit_hold_q <= 6'd0;
    end else if (|boundary_issue) begin
      unit_hold_q <= 6'(UNIT_HOLD_CYCLES);
    end else if (unit_hold_q != 6'd0) begin
      unit_hold_q <= unit_hold_q - 6'd1;
    end
  end

  assign unit_enable = reset
                     | ~gate_enable_q
                     | ~tile_ready
                     | (|boundary_issue)
                     | unit_hold_q != 6'd0;

  kitale_clock_gate u_unit_gate (
    .clock       (core_clock),
    .enable      (unit_enable),
    .test_enable (scan_enable),
    .gated_clock (unit_clock)
  );

  // ----------------------------------------------------------------------------
  // Boundary and rotation units
  // ----------------------------------------------------------------------------

  logic                          boundary_in_valid;
  logic [LINK_WIDTH-1:0]         boundary_in_data;
  logic [BOUNDARY_TAG_WIDTH-1:0] boundary_in_tag;
  logic                          rotation_in_valid;
  logic [LINK_WIDTH-1:0]         rotation_in_data;
  logic [ROTATION_TAG_WIDTH-1:0] rotation_in_tag;

  assign boundary_in_valid = |boundary_issue;
  assign boundary_in_data  = boundary_issue[0] ? row_data[0] : row_data[1];
  assign boundary_in_tag   = boundary_issue[0] ? {1'b0, issue_bank[0]} : {1'b1, issue_bank[1]};

  assign rotation_in_valid = |rotation_issue;
  assign rotation_in_data  = rotation_issue[0] ? row_data[0] : row_data[1];
  assign rotation_in_tag   = rotation_issue[0] ? {1'b0, issue_bank[0], rotation_pair[0]}
                                               : {1'b1, issue_bank[1], rotation_pair[1]};

  logic                          quadrant_load;
  logic                          quadrant_flag;
  logic [15:0]                   phase_load;
  logic [15:0]                   phase_dir;
  logic [15:0]                   theta_load;
  logic [15:0]                   theta_dir;

  logic                          boundary_read_valid;
  logic [BOUNDARY_TAG_WIDTH-1:0] boundary_read_tag;
  logic [15:0]                   boundary_read_entry;
  logic [3:0]                    boundary_read_k;
  logic                          boundary_write_valid;
  logic [BOUNDARY_TAG_WIDTH-1:0] boundary_write_tag;
  logic [15:0]                   boundary_write_entry;

  logic                          rotation_read_valid;
  logic [ROTATION_TAG_WIDTH-1:0] rotation_read_tag;
  logic [15:0]                   rotation_read_re;
  logic [15:0]                   rotation_read_im;
  logic [3:0]                    rotation_read_k;
  logic                          rotation_out_valid;
  logic [ROTATION_TAG_WIDTH-1:0] rotation_out_tag;
  logic [15:0]                   rotation_out_entry_re;
  logic [15:0]                   rotation_out_entry_im;
  logic [WORD_WIDTH-1:0]         rotation_out_element_re;
  logic [WORD_WIDTH-1:0]         rotation_out_element_im;

  kitale_boundary #(
    .TAG_WIDTH (BOUNDARY_TAG_WIDTH)
  ) u_boundary (
    .core_clock    (unit_clock),
    .reset         (reset),
    .in_valid      (boundary_in_valid),
    .in_re         (boundary_in_data[WORD_WIDTH-1:0]),
    .in_im         (boundary_in_data[LINK_WIDTH-1:WORD_WIDTH]),
    .in_tag        (boundary_in_tag),
    .quadrant_load (quadrant_load),
    .quadrant_flag (quadrant_flag),
    .phase_load    (phase_load),
    .phase_dir     (phase_dir),
    .theta_load    (theta_load),
    .theta_dir     (theta_dir),
    .read_valid    (boundary_read_valid),
    .read_tag      (boundary_read_tag),
    .read_entry    (boundary_read_entry),
    .read_k        (boundary_read_k),
    .write_valid   (boundary_write_valid),
    .write_tag     (boundary_write_tag),
    .write_entry   (boundary_write_entry)
  );

  kitale_rotation #(
    .TAG_WIDTH (ROTATION_TAG_WIDTH)
  ) u_rotation (
    .core_clock     (unit_clock),
    .reset          (reset),
    .in_valid       (rotation_in_valid),
    .in_re          (rotation_in_data[WORD_WIDTH-1:0]),
    .in_im          (rotation_in_data[LINK_WIDTH-1:WORD_WIDTH]),
    .in_tag         (rotation_in_tag),
    .quadrant_load  (quadrant_load),
    .quadrant_flag  (quadrant_flag),
    .phase_load     (phase_load),
    .phase_dir      (phase_dir),
    .theta_load     (theta_load),
    .theta_dir      (theta_dir),
    .read_valid     (rotation_read_valid),
    .read_tag       (rotation_read_tag),
    .read_re        (rotation_read_re),
    .read_im        (rotation_read_im),
    .read_k         (rotation_read_k),
    .out_valid      (rotation_out_valid),
    .out_tag        (rotation_out_tag),
    .out_entry_re   (rotation_out_entry_re),
    .out_entry_im   (rotation_out_entry_im),
    .out_element_re (rotation_out_element_re),
    .out_element_im (rotation_out_element_im)
  );

  // Tag fields
  logic                 boundary_read_row;
  logic [BANK_BITS-1:0] boundary_read_bank;
  logic                 boundary_write_row;
  logic [BANK_BITS-1:0] boundary_write_bank;
  logic                 rotation_read_row;
  logic [BANK_BITS-1:0] rotation_read_bank;
  logic [3:0]           rotation_read_pair;
  logic                 rotation_out_row;
  logic [BANK_BITS-1:0] rotation_out_bank;
  logic [3:0]           rotation_out_pair;

  assign {boundary_read_row, boundary_read_bank}                     = boundary_read_tag;
  assign {boundary_write_row, boundary_write_bank}                   = boundary_write_tag;
  assign {rotation_read_row, rotation_read_bank, rotation_read_pair} = rotation_read_tag;
  assign {rotation_out_row, rotation_out_bank, rotation_out_pair}    = rotation_out_tag;

  assign boundary_read_k = k_current[boundary_read_row];
  assign rotation_read_k = k_read[rotation_read_row];

  assign row_boundary_read[0]  = boundary_read_valid & ~boundary_read_row;
  assign row_boundary_read[1]  = boundary_read_valid & boundary_read_row;
  assign row_boundary_write[0] = boundary_write_valid & ~boundary_write_row;
  assign row_boundary_write[1] = boundary_write_valid & boundary_write_row;

  // ----------------------------------------------------------------------------
  // Context banks and store controller
  // ----------------------------------------------------------------------------

  logic [5:0]                lookup_group       [2];
  logic [5:0]                lookup_next_group  [2];
  logic [5:0]                lookup_flush_group [2];
  logic [CONTEXT_GROUPS-1:0] loaded             [2];
  logic [CONTEXT_GROUPS-1:0] landed             [2];
  logic [1:0]                load_done_valid;
  logic [BANK_BITS-1:0]      load_done_bank     [2];

  logic [BANK_BITS-1:0]                word_read_bank;
  logic [1:0]                          word_read_index;
  logic [127:0]                        word_read_data;
  logic                                word_write_valid;
  logic                                word_write_row;
  logic [BANK_BITS-1:0]                word_write_bank;
  logic [1:0]                          word_write_index;
  logic [127:0]                        word_write_data;

  logic                                readout_word_valid;
  logic [127:0]                        readout_word_data;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      lookup_group[r]       = row_header[r][6:1];
      lookup_next_group[r]  = row_header[r][13:8];
      lookup_flush_group[r] = row_header[r][24:19];
    end
  end

  kitale_context_bank #(
    .CONTEXT_GROUPS (CONTEXT_GROUPS),
    .BANK_BITS      (BANK_BITS)
  ) u_context_bank (
    .core_clock           (core_clock),
    .reset                (reset),
    .test_enable          (scan_enable),
    .tile_index           (tile_index_q),
    .forward_slots        (forward_slots),
    .group                (lookup_group),
    .next_group           (lookup_next_group),
    .flush_group          (lookup_flush_group),
    .group_hit            (group_hit),
    .group_bank           (group_bank),
    .next_held            (next_held),
    .flush_hit            (flush_hit),
    .flush_bank           (flush_bank),
    .victim_bank          (victim_bank),
    .victim_valid         (victim_valid),
    .victim_group         (victim_group),
    .use_valid            (use_valid),
    .use_bank             (group_bank),
    .use_landing          (use_landing),
    .allocate_valid       (exchange_request),
    .allocate_group       (lookup_next_group),
    .load_done_valid      (load_done_valid),
    .load_done_bank       (load_done_bank),
    .loaded               (loaded),
    .landed               (landed),
    .diagonal_read_row    (boundary_read_row),
    .diagonal_read_bank   (boundary_read_bank),
    .diagonal_read_entry  (boundary_read_entry),
    .diagonal_write_valid (boundary_write_valid),
    .diagonal_write_row   (boundary_write_row),
    .diagonal_write_bank  (boundary_write_bank),
    .diagonal_write_entry (boundary_write_entry),
    .pair_read_bank       (rotation_read_bank),
    .pair_read_index      (rotation_read_pair),
    .pair_read_re         (rotation_read_re),
    .pair_read_im         (rotation_read_im),
    .pair_write_valid     (rotation_out_valid),
    .pair_write_bank      (rotation_out_bank),
    .pair_write_index     (rotation_out_pair),
    .pair_write_re        (rotation_out_entry_re),
    .pair_write_im        (rotation_out_entry_im),
    .word_read_bank       (word_read_bank),
    .word_read_index      (word_read_index),
    .word_read_data       (word_read_data),
    .word_write_valid     (word_write_valid),
    .word_write_row       (word_write_row),
    .word_write_bank      (word_write_bank),
    .word_write_index     (word_write_index),
    .word_write_data      (word_write_data)
  );

  kitale_store_controller #(
    .CONTEXT_GROUPS (CONTEXT_GROUPS),
    .BANK_BITS      (BANK_BITS)
  ) u_store_controller (
    .core_clock         (core_clock),
    .reset              (reset),
    .tile_index         (tile_index_q),
    .forward_slots      (forward_slots),
    .exchange_request   (exchange_request),
    .exchange_bank      (victim_bank),
    .exchange_old_valid (victim_valid),
    .exchange_old_group (victim_group),
    .exchange_new_group (lookup_next_group),
    .exchange_busy      (exchange_busy),
    .landed             (landed),
    .load_done_valid    (load_done_valid),
    .load_done_bank     (load_done_bank),
    .flush_request      (flush_request),
    .flush_group        (lookup_flush_group),
    .flush_hit          (flush_hit),
    .flush_bank         (flush_bank),
    .readout_fetch      (readout_fetch_q),
    .readout_flushed    (readout_flushed),
    .readout_word_valid (readout_word_valid),
    .readout_word_data  (readout_word_data),
    .tile_ready         (tile_ready),
    .word_read_bank     (word_read_bank),
    .word_read_index    (word_read_index),
    .word_read_data     (word_read_data),
    .word_write_valid   (word_write_valid),
    .word_write_row     (word_write_row),
    .word_write_bank    (word_write_bank),
    .word_write_index   (word_write_index),
    .word_write_data    (word_write_data),
    .store_chip_enable  (store_chip_enable),
    .store_write_enable (store_write_enable),
    .store_address      (store_address),
    .store_write_data   (store_write_data),
    .store_read_data    (store_read_data)
  );

  // ----------------------------------------------------------------------------
  // Link output registers
  // ----------------------------------------------------------------------------

  // Row 15 in tile 0 is the last row and sends nothing
  logic       forward_element;
  logic       backward_element;
  logic [1:0] send_header;

  assign forward_element  = rotation_out_valid & ~rotation_out_row;
  assign backward_element = rotation_out_valid & rotation_out_row;
  assign send_header[0]   = header_due[0];
  assign send_header[1]   = header_due[1] & tile_index_q != 3'd0;

  always_ff @(posedge core_clock) begin
    if (reset) begin
      forward_out_start  <= 1'b0;
      backward_out_start <= 1'b0;
    end else begin
      forward_out_start  <= send_header[0];
      backward_out_start <= send_header[1];
    end
  end

  always_ff @(posedge core_clock) begin
    if (send_header[0]) begin
      forward_out_header <= due_header[0];
    end
    if (send_header[1]) begin
      backward_out_header <= due_header[1];
    end
    if (forward_element) begin
      forward_out_data <= {rotation_out_element_im, rotation_out_element_re};
    end
    if (backward_element) begin
      backward_out_data <= {rotation_out_element_im, rotation_out_element_re};
    end
  end

  // ----------------------------------------------------------------------------
  // Readout link
  // ----------------------------------------------------------------------------

  always_ff @(posedge core_clock) begin
    if (reset) begin
      readout_out_valid <= 1'b0;
    end else begin
      readout_out_valid <= readout_word_valid | readout_in_valid_q;
    end
  end

  always_ff @(posedge core_clock) begin
    if (readout_word_valid) begin
      readout_out_data <= readout_word_data;
    end else if (readout_in_valid_q) begin
      readout_out_data <= readout_in_data_q;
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
      assert (!(rotation_issue[0] && rotation_issue[1]))
        else $error("both rows issue into the rotation unit in one cycle");
      assert (!(boundary_issue[0] && boundary_issue[1]))
        else $error("both rows start in the boundary unit in one cycle");
      if (boundary_read_valid) begin
        assert (loaded[boundary_read_row][boundary_read_bank])
          else $error("diagonal read from a bank whose prefetch is not complete");
      end
      if (rotation_read_valid) begin
        assert (loaded[rotation_read_row][rotation_read_bank])
          else $error("entry read from a bank whose prefetch is not complete");
      end
      assert (!(readout_word_valid && readout_in_valid_q))
        else $error("own readout word meets a passing word");
    end
  end

endmodule
