// ----------------------------------------------------------------------------
// arithmetic_tb.sv : compensation and forgetting scale against the model
// ----------------------------------------------------------------------------

module arithmetic_tb;

  localparam int    WORD_WIDTH = 22;
  localparam int    SIZE       = 1 << 17;
  localparam string VECTORS    = "build/unit";

  logic                         core_clock;
  logic signed [WORD_WIDTH-1:0] value;
  logic signed [15:0]           entry;
  logic        [3:0]            k;
  logic signed [WORD_WIDTH-1:0] word_result;
  logic signed [WORD_WIDTH-1:0] element_result;
  logic signed [15:0]           entry_result;
  logic signed [WORD_WIDTH-1:0] scale_result;

  logic        [127:0]          vectors [0:SIZE-1];

  // ==========================================================================
  // Modules under test
  // ==========================================================================

  kitale_gain_compensation #(
    .WORD_WIDTH       (WORD_WIDTH),
    .RESULT_SHIFT     (16),
    .SATURATION_WIDTH (WORD_WIDTH),
    .RESULT_WIDTH     (WORD_WIDTH)
  ) u_word (
    .core_clock (core_clock),
    .value      (value),
    .result_q   (word_result)
  );

  kitale_gain_compensation #(
    .WORD_WIDTH       (WORD_WIDTH),
    .RESULT_SHIFT     (16),
    .SATURATION_WIDTH (WORD_WIDTH-2),
    .RESULT_WIDTH     (WORD_WIDTH)
  ) u_element (
    .core_clock (core_clock),
    .value      (value),
    .result_q   (element_result)
  );

  kitale_gain_compensation #(
    .WORD_WIDTH       (WORD_WIDTH),
    .RESULT_SHIFT     (20),
    .SATURATION_WIDTH (16),
    .RESULT_WIDTH     (16)
  ) u_entry (
    .core_clock (core_clock),
    .value      (value),
    .result_q   (entry_result)
  );

  kitale_forgetting_scale #(
    .WORD_WIDTH (WORD_WIDTH)
  ) u_scale (
    .core_clock (core_clock),
    .entry      (entry),
    .k          (k),
    .result_q   (scale_result)
  );

  // ==========================================================================
  // Stimulus and check
  // ==========================================================================

  initial begin
    core_clock = 1'b0;
    forever begin
      #1 core_clock = ~core_clock;
    end
  end

  initial begin
    int unsigned  count;
    int unsigned  errors;
    logic [127:0] reference;
    logic [21:0]  scale_reference;

    count  = 0;
    errors = 0;
    // Bit 127 marks a vector
    for (int n = 0; n < SIZE; n++) begin
      vectors[n] = '0;
    end
    $readmemh({VECTORS, "/arithmetic_vectors.hex"}, vectors);
    while (count < SIZE && vectors[count][127] === 1'b1) begin
      count++;
    end
    if (count == 0) begin
      $fatal(1, "no vectors read from %s", VECTORS);
    end

    // Vector n is applied at a falling edge. The compensation is checked at
    // the next falling edge and the scale, which registers its input first,
    // one edge later.
    for (int n = 0; n <= count + 1; n++) begin
      @(negedge core_clock);
      if (n > 0) begin
        reference = vectors[n <= count ? n-1 : count-1];
        scale_reference = vectors[n > 1 ? n-2 : 0][21:0];
        if ((n <= count && (word_result !== reference[81:60] || element_result !== reference[59:38]
                            || entry_result !== reference[37:22]))
            || (n > 1 && scale_result !== scale_reference)) begin
          if (errors < 20) begin
            $display("ERROR: value %0d entry %0d k %0d: got %0d %0d %0d %0d, expected %0d %0d %0d %0d",
                     $signed(reference[123:102]), $signed(reference[101:86]), reference[85:82],
                     word_result, element_result, entry_result, scale_result, $signed(reference[81:60]),
                     $signed(reference[59:38]), $signed(reference[37:22]), $signed(scale_reference));
          end
          errors++;
        end
      end
      if (n < count) begin
        value = vectors[n][123:102];
        entry = vectors[n][101:86];
        k     = vectors[n][85:82];
      end
    end

    $display("arithmetic_tb: %0d vectors checked, %0d errors", count, errors);
    if (errors != 0) begin
      $fatal(1, "arithmetic_tb FAILED");
    end
    $display("arithmetic_tb PASSED");
    $finish;
  end

endmodule
