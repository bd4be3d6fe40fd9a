// ----------------------------------------------------------------------------
// scan_shift_tb.sv : shift through both chains of the tile netlist
// ----------------------------------------------------------------------------

module scan_shift_tb;

  localparam int CHAINS = 2;
  localparam time PERIOD = 10ns;

  logic              core_clock;
  logic              scan_enable;
  logic              test_mode;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // Functional inputs stay open, since shifting selects SI in every flop
  kitale_tile dut (
    .core_clock   (core_clock),
    .core_reset_n (1'b1),
    .scan_enable  (scan_enable),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  int chain_length;
  int errors;
  int checked;
  logic [CHAINS-1:0] pattern [];
  logic [CHAINS-1:0] expected;
  logic              polarity;

  initial begin
    core_clock = 1'b0;
    forever #(PERIOD / 2) core_clock = ~core_clock;
  end

  // A bit leaves a chain of L flops L edges after it entered, inverted once
  // at every flop, so its polarity at scan_out follows the parity of L.
  initial begin
    if (!$value$plusargs("chain_length=%d", chain_length) || chain_length < 1) begin
      $display("SCAN FAIL: no chain length given");
      $finish;
    end
    polarity = chain_length % 2;
    pattern  = new[2 * chain_length + 32];
    foreach (pattern[index]) begin
      pattern[index] = CHAINS'($urandom);
    end

    scan_enable = 1'b1;
    test_mode   = 1'b1;
    scan_in     = '0;
    errors      = 0;
    checked     = 0;

    for (int edge_count = 1; edge_count <= 2 * chain_length + 32; edge_count++) begin
      @(negedge core_clock);
      scan_in = pattern[edge_count - 1];
      @(posedge core_clock);
      #(PERIOD / 4);
      if (edge_count >= chain_length) begin
        expected = pattern[edge_count - chain_length] ^ {CHAINS{polarity}};
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (scan_out[chain] !== expected[chain]) begin
            if (errors < 10) begin
              $display("SCAN mismatch: chain %0d, edge %0d, scan_out %b, expected %b", chain, edge_count,
                       scan_out[chain], expected[chain]);
            end
            errors++;
          end
          checked++;
        end
      end
    end

    if (errors == 0) begin
      $display("SCAN PASS: %0d chains of %0d flops, %0d bits shifted out as expected", CHAINS, chain_length, checked);
    end else begin
      $display("SCAN FAIL: %0d of %0d bits wrong", errors, checked);
    end
    $finish;
  end

endmodule
