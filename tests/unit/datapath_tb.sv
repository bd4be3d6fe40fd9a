// ----------------------------------------------------------------------------
// datapath_tb.sv : bit-exact testbench of the boundary and rotation units
// ----------------------------------------------------------------------------

module datapath_tb;

  localparam int    TAG_WIDTH     = 28;
  localparam int    WORD_WIDTH    = 22;
  localparam int    STIMULUS_SIZE = 1 << 18;
  localparam int    EXPECTED_SIZE = 1 << 16;
  localparam string VECTORS       = "build/unit";

  localparam logic [1:0] OPCODE_CYCLE = 2'd0;
  localparam logic [1:0] OPCODE_BANK  = 2'd1;
  localparam logic [1:0] OPCODE_END   = 2'd2;
  localparam logic [1:0] OPCODE_RESET = 2'd3;

  logic         core_clock;
  logic         reset;

  logic                         boundary_valid;
  logic signed [WORD_WIDTH-1:0] boundary_re;
  logic signed [WORD_WIDTH-1:0] boundary_im;
  logic        [TAG_WIDTH-1:0]  boundary_tag;
  logic                         rotation_valid;
  logic signed [WORD_WIDTH-1:0] rotation_re;
  logic signed [WORD_WIDTH-1:0] rotation_im;
  logic        [TAG_WIDTH-1:0]  rotation_tag;

  logic               quadrant_load;
  logic               quadrant_flag;
  logic        [15:0] phase_load;
  logic        [15:0] phase_dir;
  logic        [15:0] theta_load;
  logic        [15:0] theta_dir;

  logic                        diagonal_read_valid;
  logic        [TAG_WIDTH-1:0] diagonal_read_tag;
  logic signed [15:0]          diagonal_read_entry;
  logic        [3:0]           diagonal_read_k;
  logic                        diagonal_write_valid;
  logic        [TAG_WIDTH-1:0] diagonal_write_tag;
  logic signed [15:0]          diagonal_write_entry;

  logic                         entry_read_valid;
  logic        [TAG_WIDTH-1:0]  entry_read_tag;
  logic signed [15:0]           entry_read_re;
  logic signed [15:0]           entry_read_im;
  logic        [3:0]            entry_read_k;
  logic                         out_valid;
  logic        [TAG_WIDTH-1:0]  out_tag;
  logic signed [15:0]           out_entry_re;
  logic signed [15:0]           out_entry_im;
  logic signed [WORD_WIDTH-1:0] out_element_re;
  logic signed [WORD_WIDTH-1:0] out_element_im;

  logic        [191:0] stimulus [0:STIMULUS_SIZE-1];
  logic        [127:0] expected [0:EXPECTED_SIZE-1];
  logic                seen     [0:EXPECTED_SIZE-1];
  logic        [15:0]  bank_re  [0:255];
  logic        [15:0]  bank_im  [0:255];

  int unsigned cycle = 0;
  int unsigned errors;
  int unsigned diagonals_checked;
  int unsigned elements_checked;
  int unsigned results;

  // ==========================================================================
  // Units under test
  // ==========================================================================

  kitale_boundary #(
    .TAG_WIDTH  (TAG_WIDTH),
    .WORD_WIDTH (WORD_WIDTH)
  ) u_boundary (
    .core_clock    (core_clock),
    .reset         (reset),
    .in_valid      (boundary_valid),
    .in_re         (boundary_re),
    .in_im         (boundary_im),
    .in_tag        (boundary_tag),
    .quadrant_load (quadrant_load),
    .quadrant_flag (quadrant_flag),
    .phase_load    (phase_load),
    .phase_dir     (phase_dir),
    .theta_load    (theta_load),
    .theta_dir     (theta_dir),
    .read_valid    (diagonal_read_valid),
    .read_tag      (diagonal_read_tag),
    .read_entry    (diagonal_read_entry),
    .read_k        (diagonal_read_k),
    .write_valid   (diagonal_write_valid),
    .write_tag     (diagonal_write_tag),
    .write_entry   (diagonal_write_entry)
  );

  kitale_rotation #(
    .TAG_WIDTH  (TAG_WIDTH),
    .WORD_WIDTH (WORD_WIDTH)
  ) u_rotation (
    .core_clock     (core_clock),
    .reset          (reset),
    .in_valid       (rotation_valid),
    .in_re          (rotation_re),
    .in_im          (rotation_im),
    .in_tag         (rotation_tag),
    .quadrant_load  (quadrant_load),
    .quadrant_flag  (quadrant_flag),
    .phase_load     (phase_load),
    .phase_dir      (phase_dir),
    .theta_load     (theta_load),
    .theta_dir      (theta_dir),
    .read_valid     (entry_read_valid),
    .read_tag       (entry_read_tag),
    .read_re        (entry_read_re),
    .read_im        (entry_read_im),
    .read_k         (entry_read_k),
    .out_valid      (out_valid),
    .out_tag        (out_tag),
    .out_entry_re   (out_entry_re),
    .out_entry_im   (out_entry_im),
    .out_element_re (out_element_re),
    .out_element_im (out_element_im)
  );

  // ==========================================================================
  // Bank model
  // ==========================================================================

  // Tag layout: sequence in 27:12, k in 11:8, row in 7:4, column j in 3:0
  assign diagonal_read_entry = bank_re[diagonal_read_tag[7:0]];
  assign diagonal_read_k     = diagonal_read_tag[11:8];
  assign entry_read_re       = bank_re[entry_read_tag[7:0]];
  assign entry_read_im       = bank_im[entry_read_tag[7:0]];
  assign entry_read_k        = entry_read_tag[11:8];

  always @(posedge core_clock) begin
    if (!reset && diagonal_write_valid) begin
      bank_re[diagonal_write_tag[7:0]] <= diagonal_write_entry;
    end
    if (!reset && out_valid) begin
      bank_re[out_tag[7:0]] <= out_entry_re;
      bank_im[out_tag[7:0]] <= out_entry_im;
    end
  end

  // ==========================================================================
  // Result check
  // ==========================================================================

  task automatic check_result(input logic [TAG_WIDTH-1:0] tag, input logic [1:0] kind, input logic [15:0] entry_re,
                              input  logic        [15:0]  entry_im, input logic [WORD_WIDTH-1:0] element_re, input logic [WORD_WIDTH-1:0] element_im);
           logic        [15:0]  sequence_number;
           logic        [127:0] reference;
           logic                mismatch;

    sequence_number = tag[27:12];
    reference       = expected[sequence_number];
    if (32'(sequence_number) >= results || reference[127:126] != kind) begin
      $display("ERROR: cycle %0d: unexpected result with tag %h", cycle, tag);
      errors++;
    end else if (reference[125]) begin
      $display("ERROR: cycle %0d: result %0d appears although a reset dropped it", cycle, sequence_number);
      errors++;
    end else if (seen[sequence_number]) begin
      $display("ERROR: cycle %0d: result %0d appears twice", cycle, sequence_number);
      errors++;
    end else begin
      seen[sequence_number] = 1'b1;
      mismatch = reference[119:96] != 24'(cycle) || reference[95:80] != entry_re;
      if (kind == 2'd2) begin
        mismatch = mismatch || reference[79:64] != entry_im || reference[63:42] != element_re
                 || reference[41:20] != element_im;
      end
      if (mismatch) begin
        $display("ERROR: cycle %0d: result %0d row %0d j %0d k %0d: got %0d %0d %0d %0d in cycle %0d, expected %0d %0d %0d %0d in cycle %0d",
               cycle, sequence_number, tag[7:4], tag[3:0], tag[11:8], $signed(entry_re), $signed(entry_im),
               $signed(element_re), $signed(element_im), cycle, $signed(reference[95:80]), $signed(reference[79:64]),
               $signed(reference[63:42]), $signed(reference[41:20]), reference[119:96]);
        errors++;
      end else if (kind == 2'd1) begin
        diagonals_checked++;
      end else begin
        elements_checked++;
      end
    end
  endtask

  always @(posedge core_clock) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Strobe timing
  // ==========================================================================

  // Bit n of a history is the input valid of n + 1 cycles before
  logic [34:0] boundary_history;
  logic [34:0] rotation_history;

  always @(posedge core_clock) begin
    if (reset) begin
      boundary_history <= '0;
      rotation_history <= '0;
    end else begin
      if (quadrant_load !== boundary_valid || phase_load !== boundary_history[15:0]
          || theta_load !== boundary_history[32:17] || diagonal_read_valid !== boundary_history[15]
          || diagonal_write_valid !== boundary_history[34]) begin
        $display("ERROR: cycle %0d: boundary strobes out of step with its input", cycle);
        errors++;
      end
      if (entry_read_valid !== rotation_history[15] || out_valid !== rotation_history[34]) begin
        $display("ERROR: cycle %0d: rotation strobes out of step with its input", cycle);
        errors++;
      end
      boundary_history <= {boundary_history[33:0], boundary_valid};
      rotation_history <= {rotation_history[33:0], rotation_valid};
    end
  end

  // Results of a cycle are sampled at its closing edge
  always @(posedge core_clock) begin
    if (!reset) begin
      if (diagonal_write_valid) begin
        check_result(diagonal_write_tag, 2'd1, diagonal_write_entry, 16'd0, '0, '0);
      end
      if (out_valid) begin
        check_result(out_tag, 2'd2, out_entry_re, out_entry_im, out_element_re, out_element_im);
      end
      if (!(quadrant_load === 1'b0 || quadrant_load === 1'b1) || $isunknown({phase_load, theta_load, diagonal_read_valid,
                                                                            entry_read_valid, diagonal_write_valid, out_valid})) begin
        $display("ERROR: cycle %0d: unknown control output", cycle);
        errors++;
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // The clock starts high, so stimulus line n is applied at the falling edge
  // of cycle n and cycle counts the closing edges
  initial begin
    core_clock = 1'b1;
    forever begin
      #1 core_clock = ~core_clock;
    end
  end

  initial begin
    int unsigned line;
    logic        [191:0] word;
    int unsigned  missing;
    logic         need_edge;

    // Unread lines must hold no result, whatever the initial state
    for (int n = 0; n < EXPECTED_SIZE; n++) begin
      expected[n] = '0;
    end
    $readmemh({VECTORS, "/datapath_stimulus.hex"}, stimulus);
    $readmemh({VECTORS, "/datapath_expected.hex"}, expected);
    results = 0;
    while (results < EXPECTED_SIZE && expected[results][127:126] != 2'd0) begin
      results++;
    end
    for (int n = 0; n < EXPECTED_SIZE; n++) begin
      seen[n] = 1'b0;
    end
    if (results == 0) begin
      $fatal(1, "no expected results read from %s", VECTORS);
    end

    errors            = 0;
    diagonals_checked = 0;
    elements_checked  = 0;
    line              = 0;
    need_edge         = 1'b1;
    reset             = 1'b1;
    boundary_valid    = 1'b0;
    rotation_valid    = 1'b0;

    forever begin
      word = stimulus[line];
      line++;
      if (word[191:190] == OPCODE_END || $isunknown(word[191:190])) begin
        break;
      end

      // A bank line waits for the edge that closes the previous cycle, so that
      // a result written there does not overwrite the preload
      if (need_edge) begin
        @(negedge core_clock);
        need_edge = 1'b0;
      end

      if (word[191:190] == OPCODE_BANK) begin
        bank_re[word[39:32]] = word[31:16];
        bank_im[word[39:32]] = word[15:0];
      end else begin
        need_edge      = 1'b1;
        reset          = word[191:190] == OPCODE_RESET;
        boundary_valid = word[173];
        boundary_re    = word[172:151];
        boundary_im    = word[150:129];
        boundary_tag   = word[128:101];
        rotation_valid = word[100];
        rotation_re    = word[99:78];
        rotation_im    = word[77:56];
        rotation_tag   = word[55:28];
      end
    end
    @(negedge core_clock);
    boundary_valid = 1'b0;
    rotation_valid = 1'b0;

    if ($isunknown(word[191:190])) begin
      $display("ERROR: stimulus ends without its end marker");
      errors++;
    end

    missing = 0;
    for (int n = 0; n < results; n++) begin
      if (!seen[n] && !expected[n][125]) begin
        if (missing < 10) begin
          $display("ERROR: result %0d (cycle %0d) never appeared", n, expected[n][119:96]);
        end
        missing++;
      end
    end
    errors += missing;

    $display("datapath_tb: %0d cycles, %0d diagonals and %0d elements checked bit-exactly, %0d errors",
             cycle, diagonals_checked, elements_checked, errors);
    if (errors != 0) begin
      $fatal(1, "datapath_tb FAILED");
    end
    $display("datapath_tb PASSED");
    $finish;
  end

endmodule
