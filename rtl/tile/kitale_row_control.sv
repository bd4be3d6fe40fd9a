// ----------------------------------------------------------------------------
// kitale_row_control.sv : frame control of one row of a tile
// ----------------------------------------------------------------------------

module kitale_row_control #(
  parameter int BANK_BITS = 1
) (
  input  logic                 core_clock,
  input  logic                 reset,

  // Row stream at the boundary input
  input  logic                 start,
  input  logic [24:0]          header,
  input  logic [4:0]           element_count,
  input  logic [3:0]           pair_base,

  // Bank lookup of the header's group
  input  logic                 group_hit,
  input  logic [BANK_BITS-1:0] group_bank,
  input  logic                 next_held,
  input  logic                 exchange_busy,

  // Unit issue
  output logic                 boundary_issue,
  output logic                 rotation_issue,
  output logic [BANK_BITS-1:0] issue_bank,
  output logic [3:0]           rotation_pair,

  // Bank and store commands
  output logic                 use_valid,
  output logic [5:0]           use_landing,
  output logic                 exchange_request,
  output logic                 flush_request,

  // Forgetting exponent for the unit reads
  input  logic                 boundary_read,
  input  logic                 boundary_write,
  output logic [3:0]           k_current,
  output logic [3:0]           k_read,

  // Header forwarding
  output logic                 header_due,
  output logic [24:0]          due_header
);

  // Header fields
  logic       frame_valid;
  logic       next_valid;
  logic       flush;

  assign frame_valid = header[0];
  assign next_valid  = header[7];
  assign flush       = header[18];

  // ----------------------------------------------------------------------------
  // Row start
  // ----------------------------------------------------------------------------

  logic [4:0]           remaining_q;
  logic [3:0]           pair_q;
  logic [BANK_BITS-1:0] bank_q;

  assign boundary_issue   = start & frame_valid;
  assign rotation_issue   = remaining_q != 5'd0;
  assign rotation_pair    = pair_q;
  assign issue_bank       = boundary_issue ? group_bank : bank_q;

  assign use_valid        = boundary_issue;
  assign use_landing      = 6'd34 + 6'(element_count);
  assign exchange_request = start & next_valid & ~next_held & ~exchange_busy;
  assign flush_request    = start & flush;

  always_ff @(posedge core_clock) begin
    if (reset) begin
      remaining_q <= 5'd0;
    end else if (boundary_issue) begin
      remaining_q <= element_count - 5'd1;
    end else if (rotation_issue) begin
      remaining_q <= remaining_q - 5'd1;
    end
  end

  always_ff @(posedge core_clock) begin
    if (boundary_issue) begin
      pair_q <= pair_base;
      bank_q <= group_bank;
    end else if (rotation_issue) begin
      pair_q <= pair_q + 4'd1;
    end
  end

  // ----------------------------------------------------------------------------
  // Forgetting exponent
  // ----------------------------------------------------------------------------

  // The next frame's header arrives before the rotation reads of this frame
  // end, so the exponent is copied again at the diagonal read.
  always_ff @(posedge core_clock) begin
    if (start) begin
      k_current <= header[17:14];
    end
  end

  always_ff @(posedge core_clock) begin
    if (boundary_read) begin
      k_read <= k_current;
    end
  end

  // ----------------------------------------------------------------------------
  // Header forwarding, 37 cycles to the output register
  // ----------------------------------------------------------------------------

  logic [1:0]       slot_busy_q;
  logic [5:0]       slot_count_q  [2];
  logic [24:0]      slot_header_q [2];
  logic             write_slot_q;
  logic [1:0]       slot_due;
  logic [1:0]       slot_write;

  assign slot_write = {start & write_slot_q, start & ~write_slot_q};

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      slot_due[i] = slot_busy_q[i] & (slot_count_q[i] == 6'd0);
    end
  end

  assign header_due = |slot_due;
  assign due_header = slot_due[1] ? slot_header_q[1] : slot_header_q[0];

  always_ff @(posedge core_clock) begin
    if (reset) begin
      slot_busy_q  <= 2'b00;
      write_slot_q <= 1'b0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (slot_write[i]) begin
          slot_busy_q[i] <= 1'b1;
        end else if (slot_due[i]) begin
          slot_busy_q[i] <= 1'b0;
        end
      end
      if (start) begin
        write_slot_q <= ~write_slot_q;
      end
    end
  end

  always_ff @(posedge core_clock) begin
    for (int i = 0; i < 2; i++) begin
      if (slot_write[i]) begin
        slot_count_q[i]  <= 6'd35;
        slot_header_q[i] <= header;
      end else if (slot_count_q[i] != 6'd0) begin
        slot_count_q[i] <= slot_count_q[i] - 6'd1;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------------------

  logic [5:0] diagonal_age_q;
  logic       diagonal_open_q;

  always_ff @(posedge core_clock) begin
    if (reset) begin
      diagonal_open_q <= 1'b0;
    end else if (boundary_read) begin
      diagonal_open_q <= 1'b1;
      diagonal_age_q  <= 6'd1;
    end else if (boundary_write) begin
      diagonal_open_q <= 1'b0;
    end else if (diagonal_open_q) begin
      diagonal_age_q <= diagonal_age_q + 6'd1;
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

  always @(posedge core_clock) begin
    if (!reset && checks_enabled) begin
      if (boundary_issue) begin
        assert (group_hit)
          else $error("row starts a frame whose group is in no bank");
      end
      if (start) begin
        assert (remaining_q == 5'd0)
          else $error("row starts while its previous elements are issuing");
        assert (!slot_busy_q[write_slot_q])
          else $error("third header in flight on one row");
      end
      if (start && next_valid && !next_held) begin
        assert (!exchange_busy)
          else $error("group exchange requested while the previous one is open");
      end
      if (boundary_write) begin
        assert (diagonal_open_q && diagonal_age_q <= 6'd20)
          else $error("diagonal recursion longer than 20 cycles");
      end
      if (diagonal_open_q) begin
        assert (diagonal_age_q <= 6'd20)
          else $error("diagonal recursion longer than 20 cycles");
      end
    end
  end

endmodule
