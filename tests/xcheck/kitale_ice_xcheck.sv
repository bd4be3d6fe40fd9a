// ----------------------------------------------------------------------------
// kitale_ice_xcheck.sv : four-state reset check of kitale_ice
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module kitale_ice_xcheck;

  localparam real CORE_HALF    = 0.4705;
  localparam real RING_HALF    = 5.0;
  localparam int  RESET_CYCLES = 4;
  localparam int  READY_WAIT   = 2000;
  localparam int  ERRORS_MAX   = 10;

  reg          core_clock            = 1'b0;
  reg          ring_clock            = 1'b0;
  reg          core_reset_n          = 1'b1;
  reg          ring_reset_n          = 1'b1;
  reg          snapshot_valid;
  reg  [127:0] snapshot_data;
  reg  [5:0]   snapshot_group;
  reg          snapshot_last;
  reg          readout_request_valid;
  reg  [5:0]   readout_request_group;
  reg          readout_ready;
  reg  [7:0]   ring_data_in;
  reg          ring_valid_in;
  reg          scan_enable           = 1'b0;
  reg          test_mode             = 1'b0;
  reg  [15:0]  scan_in;
  wire         snapshot_ready;
  wire         readout_request_ready;
  wire         readout_valid;
  wire [127:0] readout_data;
  wire         readout_last;
  wire [7:0]   ring_data_out;
  wire         ring_valid_out;
  wire [15:0]  scan_out;

  kitale_ice dut (
    .core_clock            (core_clock),
    .core_reset_n          (core_reset_n),
    .ring_clock            (ring_clock),
    .ring_reset_n          (ring_reset_n),
    .snapshot_valid        (snapshot_valid),
    .snapshot_ready        (snapshot_ready),
    .snapshot_data         (snapshot_data),
    .snapshot_group        (snapshot_group),
    .snapshot_last         (snapshot_last),
    .readout_request_valid (readout_request_valid),
    .readout_request_ready (readout_request_ready),
    .readout_request_group (readout_request_group),
    .readout_valid         (readout_valid),
    .readout_ready         (readout_ready),
    .readout_data          (readout_data),
    .readout_last          (readout_last),
    .ring_data_in          (ring_data_in),
    .ring_valid_in         (ring_valid_in),
    .ring_data_out         (ring_data_out),
    .ring_valid_out        (ring_valid_out),
    .scan_enable           (scan_enable),
    .test_mode             (test_mode),
    .scan_in               (scan_in),
    .scan_out              (scan_out)
  );

  always #(CORE_HALF) core_clock = ~core_clock;

  initial begin
    #3.3;
    forever #(RING_HALF) ring_clock = ~ring_clock;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  // The three forced outputs are judged from the assertion of the compute
  // reset on, the others once both resets have been held for their length.
  integer errors        = 0;
  integer cycles        = 0;
  reg     forced_known  = 1'b0;
  reg     all_known     = 1'b0;

  task report(input [8*40-1:0] name, input [127:0] value);
    begin
      errors = errors + 1;
      $display("XCHECK FAIL: %0.3f ns, cycle %0d: %0s is %h", $realtime, cycles, name, value);
      if (errors >= ERRORS_MAX) begin
        $display("XCHECK FAIL: %0d errors", errors);
        $finish;
      end
    end
  endtask

  task check_outputs;
    begin
      if (forced_known) begin
        if (^snapshot_ready === 1'bx)
          report("snapshot_ready", snapshot_ready);
        if (^readout_request_ready === 1'bx)
          report("readout_request_ready", readout_request_ready);
        if (^readout_valid === 1'bx)
          report("readout_valid", readout_valid);
      end
      if (all_known) begin
        if (^readout_last === 1'bx)
          report("readout_last", readout_last);
        if (^ring_valid_out === 1'bx)
          report("ring_valid_out", ring_valid_out);
        if (^scan_out === 1'bx)
          report("scan_out", scan_out);
        if (ring_valid_out === 1'b1 && ^ring_data_out === 1'bx)
          report("ring_data_out", ring_data_out);
      end
    end
  endtask

  always @(negedge core_clock) begin
    cycles = cycles + 1;
    check_outputs;
  end

  always @(negedge ring_clock)
    check_outputs;

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  task ring_byte(input [7:0] value, input valid);
    begin
      @(negedge ring_clock);
      ring_data_in  = value;
      ring_valid_in = valid;
    end
  endtask

  integer i;

  initial begin
    // clocks run a while from the unknown start, with unknown inputs
    repeat (20) @(posedge core_clock);

    // both resets, asserted together at the minimum length of the slower
    // clock, and the inputs idle from then on
    @(negedge core_clock);
    core_reset_n          = 1'b0;
    ring_reset_n          = 1'b0;
    snapshot_valid        = 1'b0;
    snapshot_data         = 128'd0;
    snapshot_group        = 6'd0;
    snapshot_last         = 1'b0;
    readout_request_valid = 1'b0;
    readout_request_group = 6'd0;
    readout_ready         = 1'b1;
    ring_data_in          = 8'd0;
    ring_valid_in         = 1'b0;
    scan_in               = 16'd0;
    #0.1;
    forced_known = 1'b1;
    check_outputs;
    repeat (RESET_CYCLES) @(posedge ring_clock);
    all_known = 1'b1;
    @(negedge core_clock);
    core_reset_n = 1'b1;
    @(negedge ring_clock);
    ring_reset_n = 1'b1;

    // wait for the clear and the reload
    i = 0;
    while (snapshot_ready !== 1'b1 && i < READY_WAIT) begin
      @(negedge core_clock);
      i = i + 1;
    end
    if (snapshot_ready !== 1'b1) begin
      $display("XCHECK FAIL: snapshot_ready not high %0d cycles after the resets", READY_WAIT);
      $finish;
    end

    // one snapshot, one read of ID and a readout request
    for (i = 0; i < 4; i = i + 1) begin
      snapshot_valid = 1'b1;
      snapshot_data  = {8{16'h1234 + i[15:0], 16'hF00D - i[15:0]}};
      snapshot_group = 6'd3;
      snapshot_last  = (i == 3);
      @(posedge core_clock);
      while (snapshot_ready !== 1'b1)
        @(posedge core_clock);
      #0.1;
    end
    snapshot_valid = 1'b0;
    snapshot_last  = 1'b0;
    readout_request_valid = 1'b1;
    readout_request_group = 6'd4;
    ring_byte(8'h00, 1'b1);
    ring_byte(8'h00, 1'b1);
    ring_byte(8'h00, 1'b1);
    ring_byte(8'h00, 1'b1);
    ring_byte(8'h00, 1'b0);
    repeat (400) @(posedge core_clock);

    if (errors == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL: %0d errors", errors);
    $finish;
  end

endmodule
