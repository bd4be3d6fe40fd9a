// ----------------------------------------------------------------------------
// top_smoke_tb.sv : smoke test of the top-level control paths
// ----------------------------------------------------------------------------

`timescale 1ps / 1ps

module top_smoke_tb;

  localparam int CORE_PERIOD = 941;
  localparam int RING_PERIOD = 10000;

  logic         core_clock = 1'b0;
  logic         ring_clock = 1'b0;
  logic         core_reset_n = 1'b0;
  logic         ring_reset_n = 1'b0;
  logic         snapshot_valid = 1'b0;
  logic         snapshot_ready;
  logic [127:0] snapshot_data = '0;
  logic [5:0]   snapshot_group = '0;
  logic         snapshot_last = 1'b0;
  logic         readout_request_valid = 1'b0;
  logic         readout_request_ready;
  logic [5:0]   readout_request_group = '0;
  logic         readout_valid;
  logic         readout_ready = 1'b0;
  logic [127:0] readout_data;
  logic         readout_last;
  logic [7:0]   ring_data_in = '0;
  logic         ring_valid_in = 1'b0;
  logic [7:0]   ring_data_out;
  logic         ring_valid_out;
  logic [15:0]  scan_out;

  int errors = 0;

  always #(CORE_PERIOD / 2) core_clock = ~core_clock;
  always #(RING_PERIOD / 2) ring_clock = ~ring_clock;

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
    .scan_enable           (1'b0),
    .test_mode             (1'b0),
    .scan_in               (16'd0),
    .scan_out              (scan_out)
  );

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("FAIL %0t: %s", $time, message);
    end
  endtask

  // ==========================================================================
  // Ring
  // ==========================================================================

  logic [7:0] ring_seen [$];

  always @(posedge ring_clock) begin
    if (ring_valid_out)
      ring_seen.push_back(ring_data_out);
  end

  // Sends one packet and returns the four bytes that leave the block
  task automatic ring_packet(input logic [7:0] header, input logic [7:0] address,
                             input logic [7:0] data, output logic [7:0] result [4],
                             input int length = 4);
    ring_seen.delete();
    for (int index = 0; index < length; index++) begin
      @(negedge ring_clock);
      ring_valid_in = 1'b1;
      case (index)
        0:       ring_data_in = header;
        1:       ring_data_in = address;
        2:       ring_data_in = data;
        default: ring_data_in = 8'h00;
      endcase
    end
    @(negedge ring_clock);
    ring_valid_in = 1'b0;
    repeat (3) @(negedge ring_clock);
    check(ring_seen.size() == length, $sformatf("ring passed %0d bytes", ring_seen.size()));
    for (int index = 0; index < 4; index++)
      result[index] = index < ring_seen.size() ? ring_seen[index] : 8'hxx;
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [7:0] value);
    logic [7:0] result [4];
    ring_packet(8'h00, address, 8'h00, result);
    check(result[0] == 8'h7f, $sformatf("read header out %h", result[0]));
    check(result[3][0] == 1'b1, "read not answered");
    value = result[2];
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [7:0] value);
    logic [7:0] result [4];
    ring_packet(8'h80, address, value, result);
    check(result[0] == 8'hff, $sformatf("write header out %h", result[0]));
    check(result[3] == 8'h01, $sformatf("write response %h", result[3]));
  endtask

  // ==========================================================================
  // Snapshot and readout ports
  // ==========================================================================

  int snapshots_sent = 0;
  int frames_checked = 0;

  typedef struct {
    logic [5:0]  group;
    logic [31:0] element [16];
  } snapshot_t;

  snapshot_t sent [$];

  // Group switch rule on the frame sequence
  logic       previous_valid [2];
  logic [5:0] previous_group [2];
  int         empty_frames = 0;

  always @(posedge core_clock) begin
    if (!core_reset_n) begin
      previous_valid[0] <= 1'b0;
      previous_valid[1] <= 1'b0;
    end else if (dut.forward_start[0]) begin
      if (dut.forward_header[0][0] && previous_valid[0])
        check(!(dut.forward_header[0][6:1] != previous_group[0] &&
                !(previous_valid[1] && previous_group[1] == previous_group[0]) &&
                !(previous_valid[1] && previous_group[1] == dut.forward_header[0][6:1])),
              "group switch after a run of one frame without an empty frame");
      if (!dut.forward_header[0][0])
        empty_frames++;
      if ($test$plusargs("trace"))
        $display("%0t frame valid %b group %0d next %b %0d k %0d flush %b %0d", $time,
                 dut.forward_header[0][0], dut.forward_header[0][6:1], dut.forward_header[0][7],
                 dut.forward_header[0][13:8], dut.forward_header[0][17:14], dut.forward_header[0][18],
                 dut.forward_header[0][24:19]);
      previous_valid[1] <= previous_valid[0];
      previous_group[1] <= previous_group[0];
      previous_valid[0] <= dut.forward_header[0][0];
      previous_group[0] <= dut.forward_header[0][6:1];
    end
  end

  // No frame of a group between its flush and the end of its tile reads
  logic       holding = 1'b0;
  logic [5:0] holding_group;

  always @(posedge core_clock) begin
    if (dut.forward_start[0] && dut.forward_header[0][18]) begin
      holding       <= 1'b1;
      holding_group <= dut.forward_header[0][24:19];
    end else if (dut.readout_read_done || !core_reset_n) begin
      holding <= 1'b0;
    end
    if (holding && dut.forward_start[0] && dut.forward_header[0][0])
      check(dut.forward_header[0][6:1] != holding_group, "snapshot issued while its group is read out");
  end

  // Row 0 input against the snapshots in the order they were sent
  initial begin
    snapshot_t expected;
    logic [16:0] negated;
    logic [43:0] converted;
    forever begin
      @(posedge core_clock);
      if (dut.forward_start[0] && dut.forward_header[0][0]) begin
        check(sent.size() != 0, "frame without a sent snapshot");
        if (sent.size() != 0) begin
          expected = sent.pop_front();
          check(dut.forward_header[0][6:1] == expected.group, "frame group");
          check(dut.forward_header[0][17:14] == (expected.group[5] ? dut.applied_k1 : dut.applied_k0),
                "frame k");
          for (int index = 0; index < 16; index++) begin
            negated   = -{expected.element[index][31], expected.element[index][31:16]};
            converted = {{7{negated[16]}}, negated[16:2],
                         {8{expected.element[index][15]}}, expected.element[index][15:2]};
            check(dut.forward_data[0] == converted,
                  $sformatf("element %0d of group %0d: %h, expected %h", index, expected.group,
                            dut.forward_data[0], converted));
            @(posedge core_clock);
          end
          frames_checked++;
        end
      end
    end
  end

  task automatic send_snapshot(input logic [5:0] group, input int seed);
    snapshot_t record;
    record.group = group;
    for (int beat = 0; beat < 4; beat++) begin
      @(negedge core_clock);
      snapshot_valid = 1'b1;
      snapshot_group = beat == 0 ? group : 6'h3f;
      snapshot_last  = beat == 3;
      for (int element = 0; element < 4; element++)
        snapshot_data[32 * element +: 32] = {16'(seed * 7919 + element * 3 + beat), 16'(seed * 13 - element - beat * 40000)};
      for (int element = 0; element < 4; element++)
        record.element[4 * beat + element] = snapshot_data[32 * element +: 32];
      if (beat == 3)
        sent.push_back(record);
      @(posedge core_clock);
      while (!snapshot_ready)
        @(posedge core_clock);
    end
    @(negedge core_clock);
    snapshot_valid = 1'b0;
    snapshots_sent++;
  endtask

  int words_seen;
  int lasts_seen;

  always @(posedge core_clock) begin
    if (readout_valid && readout_ready) begin
      words_seen++;
      if (readout_last) begin
        lasts_seen++;
        check(words_seen % 32 == 0, $sformatf("readout_last on word %0d", words_seen));
      end
    end
  end

  task automatic request_readout(input logic [5:0] group);
    @(negedge core_clock);
    readout_request_valid = 1'b1;
    readout_request_group = group;
    @(posedge core_clock);
    while (!readout_request_ready)
      @(posedge core_clock);
    @(negedge core_clock);
    readout_request_valid = 1'b0;
  endtask

  task automatic wait_ready(input int limit);
    int cycles = 0;
    while (!(dut.block_ready) && cycles < limit) begin
      @(posedge core_clock);
      cycles++;
    end
    check(dut.block_ready, "block not ready after reset");
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    logic [7:0] value;
    logic [7:0] result [4];
    int cycles;

    // Reset at the minimum length
    repeat (4) @(posedge ring_clock);
    @(negedge core_clock);
    check(!snapshot_ready && !readout_request_ready && !readout_valid, "ports active in reset");
    core_reset_n = 1'b1;
    ring_reset_n = 1'b1;

    // Ring node, usable once its reset synchronizer has released
    repeat (2) @(posedge ring_clock);
    ring_read(8'h00, value);
    check(value == 8'h4b, $sformatf("ID %h", value));
    ring_packet(8'h03, 8'h00, 8'h00, result);
    check(result[0] == 8'h02 && result[2] == 8'h00 && result[3] == 8'h00, "hop count 3 not decremented only");
    ring_packet(8'h7f, 8'h00, 8'h00, result);
    check(result[0] == 8'h7f && result[3] == 8'h00, "hop count 127 not passed");
    ring_packet(8'h00, 8'h20, 8'h00, result);
    check(result[3] == 8'h03, $sformatf("bad address response %h", result[3]));
    ring_packet(8'h80, 8'h00, 8'h12, result);
    check(result[3] == 8'h03, "write to ID not refused");
    ring_packet(8'h80, 8'h01, 8'h06, result, 3);
    ring_read(8'h01, value);
    check(value == 8'h08, "incomplete packet acted upon");

    ring_write(8'h01, 8'h05);
    ring_write(8'h02, 8'h0f);
    ring_read(8'h01, value);
    check(value == 8'h05, $sformatf("K0 %h", value));
    ring_read(8'h02, value);
    check(value == 8'h0a, $sformatf("K1 not clamped %h", value));
    repeat (30) @(posedge ring_clock);
    ring_read(8'h11, value);
    check(value == 8'ha5, $sformatf("APPLIED_K %h", value));

    // Compute side ready after the store clear
    wait_ready(2000);
    repeat (30) @(posedge ring_clock);
    ring_read(8'h10, value);
    check(value == 8'h01, $sformatf("STATUS %h", value));

    // Compute reset alone keeps the ring's k through the reload
    @(negedge core_clock);
    core_reset_n = 1'b0;
    #1;
    check(!snapshot_ready && !readout_request_ready, "ready not forced low by reset");
    repeat (4) @(posedge core_clock);
    @(negedge core_clock);
    core_reset_n = 1'b1;
    @(posedge core_clock);
    check(dut.applied_k0 == 4'd8, "applied k not reset");
    wait_ready(2000);
    check(dut.applied_k0 == 4'd5 && dut.applied_k1 == 4'd10, "configuration not reloaded");

    // Ring reset alone keeps the applied configuration
    @(negedge ring_clock);
    ring_reset_n = 1'b0;
    repeat (4) @(posedge ring_clock);
    @(negedge ring_clock);
    ring_reset_n = 1'b1;
    repeat (2) @(posedge ring_clock);
    repeat (40) @(posedge ring_clock);
    check(dut.applied_k0 == 4'd5, "ring reset changed applied k");
    ring_read(8'h01, value);
    check(value == 8'h08, "ring reset left K0");

    // Snapshots and one readout
    for (int index = 0; index < 3; index++)
      send_snapshot(6'd3, index);
    send_snapshot(6'd40, 9);
    send_snapshot(6'd3, 4);
    send_snapshot(6'd40, 10);
    readout_ready = 1'b1;
    words_seen = 0;
    lasts_seen = 0;
    request_readout(6'd3);
    cycles = 0;
    while (lasts_seen == 0 && cycles < 4000) begin
      @(posedge core_clock);
      cycles++;
    end
    check(words_seen == 32 && lasts_seen == 1, $sformatf("readout gave %0d words", words_seen));
    $display("readout of group 3 done after %0d cycles", cycles);
    repeat (60) @(posedge ring_clock);
    ring_read(8'h12, value);
    check(value == 8'(snapshots_sent), $sformatf("SNAPSHOTS_LOW %h", value));
    ring_read(8'h14, value);
    check(value == 8'h01, $sformatf("READOUTS %h", value));

    // Readout cut by a compute reset
    readout_ready = 1'b0;
    words_seen = 0;
    lasts_seen = 0;
    request_readout(6'd40);
    cycles = 0;
    while (!readout_valid && cycles < 4000) begin
      @(posedge core_clock);
      cycles++;
    end
    check(readout_valid, "second readout never started");
    @(negedge core_clock);
    readout_ready = 1'b1;
    @(negedge core_clock);
    readout_ready = 1'b0;
    repeat (8) @(negedge core_clock);
    check(readout_valid, "readout word not waiting");
    core_reset_n = 1'b0;
    #1;
    check(!readout_valid, "readout_valid not forced low by reset");
    readout_ready = 1'b1;
    repeat (4) @(posedge core_clock);
    @(negedge core_clock);
    core_reset_n = 1'b1;
    repeat (20) @(posedge core_clock);
    check(lasts_seen == 0 && !readout_valid, "cut readout ended with readout_last");
    wait_ready(2000);

    // Snapshot accepted in the first cycle after ready
    send_snapshot(6'd7, 1);
    check(dut.snapshot_total == 16'd1, "snapshot after reset not counted");

    repeat (100) @(posedge core_clock);
    check(frames_checked == 7 && sent.size() == 0, $sformatf("%0d frames reached row 0", frames_checked));

    // Back-to-back load over both buffers, runs of one and a readout of a
    // group whose snapshots keep arriving
    fork
      begin
        for (int index = 0; index < 70; index++)
          send_snapshot(6'd12, 100 + index);
        for (int index = 0; index < 12; index++)
          send_snapshot(6'(20 + index % 3), 200 + index);
        for (int index = 0; index < 30; index++)
          send_snapshot(6'd12, 300 + index);
      end
      begin
        repeat (150) @(posedge core_clock);
        words_seen = 0;
        lasts_seen = 0;
        request_readout(6'd12);
      end
    join
    cycles = 0;
    while ((sent.size() != 0 || lasts_seen == 0) && cycles < 20000) begin
      @(posedge core_clock);
      cycles++;
    end
    repeat (40) @(posedge core_clock);
    check(sent.size() == 0 && frames_checked == 119, $sformatf("%0d frames reached row 0", frames_checked));
    check(words_seen == 32 && lasts_seen == 1, $sformatf("readout under load gave %0d words", words_seen));
    $display("%0d empty frames in all", empty_frames);

    if (errors == 0)
      $display("PASS top_smoke_tb");
    else
      $display("FAIL top_smoke_tb, %0d errors", errors);
    $finish;
  end

  initial begin
    #(400_000_000);
    $display("FAIL top_smoke_tb, time-out");
    $finish;
  end

endmodule
