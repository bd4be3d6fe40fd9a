// ----------------------------------------------------------------------------
// tile_tb.sv : smoke testbench of one tile
// ----------------------------------------------------------------------------

module tile_tb;

  parameter int CONTEXT_GROUPS = 2;

  localparam int MAX_FRAMES   = 1024;
  localparam int MAX_ELEMENTS = 16384;
  localparam int MAX_WORDS    = 256;
  localparam int FRAME        = 21;

  // ----------------------------------------------------------------------------
  // Device and store
  // ----------------------------------------------------------------------------

  logic         core_clock = 1'b0;
  logic         core_reset_n;
  logic         gate_enable;
  logic [2:0]   tile_index;
  logic [1:0]   scan_out;
  logic         forward_in_start;
  logic [24:0]  forward_in_header;
  logic [43:0]  forward_in_data;
  logic         forward_out_start;
  logic [24:0]  forward_out_header;
  logic [43:0]  forward_out_data;
  logic         backward_in_start;
  logic [24:0]  backward_in_header;
  logic [43:0]  backward_in_data;
  logic         backward_out_start;
  logic [24:0]  backward_out_header;
  logic [43:0]  backward_out_data;
  logic         readout_in_valid;
  logic [127:0] readout_in_data;
  logic         readout_out_valid;
  logic [127:0] readout_out_data;
  logic         readout_fetch;
  logic         readout_flushed;
  logic         tile_ready;
  logic         store_chip_enable;
  logic         store_write_enable;
  logic [7:0]   store_address;
  logic [127:0] store_write_data;
  logic [127:0] store_read_data;

  always #0.5 core_clock = ~core_clock;

  kitale_tile #(
    .CONTEXT_GROUPS (CONTEXT_GROUPS)
  ) dut (
    .core_clock          (core_clock),
    .core_reset_n        (core_reset_n),
    .scan_enable         (1'b0),
    .test_mode           (1'b0),
    .scan_in             (2'b00),
    .scan_out            (scan_out),
    .gate_enable         (gate_enable),
    .tile_index          (tile_index),
    .forward_in_start    (forward_in_start),
    .forward_in_header   (forward_in_header),
    .forward_in_data     (forward_in_data),
    .forward_out_start   (forward_out_start),
    .forward_out_header  (forward_out_header),
    .forward_out_data    (forward_out_data),
    .backward_in_start   (backward_in_start),
    .backward_in_header  (backward_in_header),
    .backward_in_data    (backward_in_data),
    .backward_out_start  (backward_out_start),
    .backward_out_header (backward_out_header),
    .backward_out_data   (backward_out_data),
    .readout_in_valid    (readout_in_valid),
    .readout_in_data     (readout_in_data),
    .readout_out_valid   (readout_out_valid),
    .readout_out_data    (readout_out_data),
    .readout_fetch       (readout_fetch),
    .readout_flushed     (readout_flushed),
    .tile_ready          (tile_ready),
    .store_chip_enable   (store_chip_enable),
    .store_write_enable  (store_write_enable),
    .store_address       (store_address),
    .store_write_data    (store_write_data),
    .store_read_data     (store_read_data)
  );

  fakeram_256x128 u_store (
    .rd_out  (store_read_data),
    .addr_in (store_address),
    .we_in   (store_write_enable),
    .wd_in   (store_write_data),
    .clk     (core_clock),
    .ce_in   (store_chip_enable)
  );

  // ----------------------------------------------------------------------------
  // Vectors
  // ----------------------------------------------------------------------------

  logic [735:0] forward_frames   [MAX_FRAMES];
  logic [735:0] backward_frames  [MAX_FRAMES];
  logic [43:0]  forward_expected [MAX_ELEMENTS];
  logic [43:0]  backward_expected[MAX_ELEMENTS];
  logic [127:0] readout_expected [MAX_WORDS];

  int    t;
  int    frames;
  int    forward_count;
  int    backward_count;
  int    readouts;
  int    errors;
  int    cycle;
  int    base;
  int    backward_offset;
  bit    running;
  bit    compare_model;
  string directory;

  function automatic logic [24:0] frame_header(input logic [735:0] frame);
    return frame[728:704];
  endfunction

  function automatic logic [43:0] frame_element(input logic [735:0] frame, input int j);
    return frame[44 * (15 - j) +: 44];
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // ----------------------------------------------------------------------------
  // Stimulus
  // ----------------------------------------------------------------------------

  // Port cycle of frame n: forward base + 21 n, backward base + 21 n + (6 - t)
  // mod 21, so that row 15 - t starts 15 - t cycles after row t.
  function automatic bit stream_position(input int first, input int c);
    return running && c >= first && (c - first) / FRAME < frames;
  endfunction

  function automatic int stream_frame(input int first, input int c);
    return (c - first) / FRAME;
  endfunction

  function automatic int stream_cycle(input int first, input int c);
    return (c - first) % FRAME;
  endfunction

  always @(negedge core_clock) begin
    int n;
    int m;
    forward_in_start   <= 1'b0;
    backward_in_start  <= 1'b0;
    forward_in_header  <= 'x;
    backward_in_header <= 'x;
    forward_in_data    <= 'x;
    backward_in_data   <= 'x;
    n = stream_frame(base, cycle);
    m = stream_cycle(base, cycle);
    if (stream_position(base, cycle) && m <= 15 - t) begin
      forward_in_start <= m == 0;
      if (m == 0) begin
        forward_in_header <= frame_header(forward_frames[n]);
      end
      forward_in_data <= frame_element(forward_frames[n], t + m);
    end
    n = stream_frame(base + backward_offset, cycle);
    m = stream_cycle(base + backward_offset, cycle);
    if (stream_position(base + backward_offset, cycle) && m <= t) begin
      backward_in_start <= m == 0;
      if (m == 0) begin
        backward_in_header <= frame_header(backward_frames[n]);
      end
      backward_in_data <= frame_element(backward_frames[n], 15 - t + m);
    end
  end

  always @(posedge core_clock) begin
    cycle <= cycle + 1;
  end

  // ----------------------------------------------------------------------------
  // Checks of the row schedule and the links
  // ----------------------------------------------------------------------------

  int forward_index;
  int backward_index;

  always @(negedge core_clock) begin
    int  n;
    int  m;
    bit  expect_start;
    bit  expect_boundary;
    logic [24:0] expected_header;

    if (core_reset_n) begin
      // Boundary input: forward row one cycle after the port, backward row
      // after the input register and the alignment delay
      expect_boundary = 1'b0;
      n = stream_frame(base + 1, cycle);
      m = stream_cycle(base + 1, cycle);
      if (stream_position(base + 1, cycle) && m == 0 && forward_frames[n][704]) begin
        expect_boundary = 1'b1;
      end
      n = stream_frame(base + backward_offset + 10, cycle);
      m = stream_cycle(base + backward_offset + 10, cycle);
      if (stream_position(base + backward_offset + 10, cycle) && m == 0 && backward_frames[n][704]) begin
        expect_boundary = 1'b1;
      end
      if (dut.boundary_in_valid !== expect_boundary) begin
        fail($sformatf("boundary start %b, expected %b", dut.boundary_in_valid, expect_boundary));
      end

      // Forward output: header and elements 38 cycles after the port
      expect_start = 1'b0;
      n = stream_frame(base + 38, cycle);
      m = stream_cycle(base + 38, cycle);
      if (stream_position(base + 38, cycle)) begin
        expect_start    = m == 0;
        expected_header = frame_header(forward_frames[n]);
        if (m == 0 && forward_out_header !== expected_header) begin
          fail($sformatf("forward header %h, expected %h", forward_out_header, expected_header));
        end
        if (forward_frames[n][704] && m <= 14 - t) begin
          if (compare_model && forward_out_data !== forward_expected[forward_index]) begin
            fail($sformatf("forward element %0d is %h, expected %h", forward_index,
                           forward_out_data, forward_expected[forward_index]));
          end
          forward_index++;
        end
      end
      if (forward_out_start !== expect_start) begin
        fail($sformatf("forward start %b, expected %b", forward_out_start, expect_start));
      end

      // Backward output: 47 cycles after the port, never from row 15
      expect_start = 1'b0;
      n = stream_frame(base + backward_offset + 47, cycle);
      m = stream_cycle(base + backward_offset + 47, cycle);
      if (t != 0 && stream_position(base + backward_offset + 47, cycle)) begin
        expect_start    = m == 0;
        expected_header = frame_header(backward_frames[n]);
        if (m == 0 && backward_out_header !== expected_header) begin
          fail($sformatf("backward header %h, expected %h", backward_out_header, expected_header));
        end
        if (backward_frames[n][704] && m <= t - 1) begin
          if (compare_model && backward_out_data !== backward_expected[backward_index]) begin
            fail($sformatf("backward element %0d is %h, expected %h", backward_index,
                           backward_out_data, backward_expected[backward_index]));
          end
          backward_index++;
        end
      end
      if (backward_out_start !== expect_start) begin
        fail($sformatf("backward start %b, expected %b", backward_out_start, expect_start));
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Store clear and clock gating
  // ----------------------------------------------------------------------------

  int clear_writes;
  int gated_cycles;
  bit cleared [256];

  always @(posedge core_clock) begin
    if (core_reset_n && !tile_ready && store_chip_enable && store_write_enable) begin
      if (store_write_data !== '0) begin
        fail("clear writes a nonzero word");
      end
      if (!cleared[store_address]) begin
        clear_writes++;
      end
      cleared[store_address] = 1'b1;
    end
    if (tile_ready && !dut.unit_enable) begin
      gated_cycles++;
    end
  end

  // ----------------------------------------------------------------------------
  // Entry shadow
  // ----------------------------------------------------------------------------

  // Every unit read must return the last value that the units wrote to that
  // entry of that group (zero before the first write), whatever exchanges and
  // flushes came between. The readout words are checked against it as well.
  logic [15:0] shadow [64][32];
  int          shadow_reads;

  // Group of each unit issue, by row and cycle, so that reads (16 cycles
  // after issue) and writes (35 cycles after) find the group of their frame
  logic [5:0] issue_group [2][64];
  logic [5:0] frame_group [2];

  always @(negedge core_clock) begin
    for (int r = 0; r < 2; r++) begin
      if (dut.boundary_issue[r]) begin
        frame_group[r] = dut.row_header[r][6:1];
      end
      issue_group[r][cycle % 64] = frame_group[r];
    end
  end

  function automatic logic [5:0] issue_of(input logic row, input int delay);
    return issue_group[row][(cycle - delay) % 64];
  endfunction

  always @(negedge core_clock) begin
    logic [5:0] group;
    int         slot;
    if (core_reset_n && tile_ready) begin
      if (dut.boundary_read_valid) begin
        group = issue_of(dut.boundary_read_row, 16);
        slot  = 30 - 2 * t + int'(dut.boundary_read_row);
        if (dut.boundary_read_entry !== shadow[group][slot]) begin
          fail($sformatf("diagonal read of group %0d slot %0d is %h, last written %h",
                         group, slot, dut.boundary_read_entry, shadow[group][slot]));
        end
        shadow_reads++;
      end
      if (dut.rotation_read_valid) begin
        group = issue_of(dut.rotation_read_row, 16);
        slot  = 2 * int'(dut.rotation_read_pair);
        if (dut.rotation_read_re !== shadow[group][slot] || dut.rotation_read_im !== shadow[group][slot + 1]) begin
          fail($sformatf("entry read of group %0d slots %0d, %0d is %h %h, last written %h %h",
                         group, slot, slot + 1, dut.rotation_read_re, dut.rotation_read_im,
                         shadow[group][slot], shadow[group][slot + 1]));
        end
        shadow_reads++;
      end
      if (dut.boundary_write_valid) begin
        group = issue_of(dut.boundary_write_row, 35);
        shadow[group][30 - 2 * t + int'(dut.boundary_write_row)] = dut.boundary_write_entry;
      end
      if (dut.rotation_out_valid) begin
        group = issue_of(dut.rotation_out_row, 35);
        shadow[group][2 * int'(dut.rotation_out_pair)]     = dut.rotation_out_entry_re;
        shadow[group][2 * int'(dut.rotation_out_pair) + 1] = dut.rotation_out_entry_im;
      end
    end
  end

  // Margin between a bank's prefetch and the first read of it
  int load_cycle [2][4];
  bit load_fresh [2][4];
  int load_margin;

  always @(negedge core_clock) begin
    for (int r = 0; r < 2; r++) begin
      if (dut.load_done_valid[r]) begin
        load_cycle[r][dut.load_done_bank[r]] = cycle;
        load_fresh[r][dut.load_done_bank[r]] = 1'b1;
      end
    end
    if (tile_ready && dut.boundary_read_valid && load_fresh[dut.boundary_read_row][dut.boundary_read_bank]) begin
      if (cycle - load_cycle[dut.boundary_read_row][dut.boundary_read_bank] < load_margin) begin
        load_margin = cycle - load_cycle[dut.boundary_read_row][dut.boundary_read_bank];
      end
      load_fresh[dut.boundary_read_row][dut.boundary_read_bank] = 1'b0;
    end
  end

  function automatic logic [127:0] shadow_word(input logic [5:0] group, input int word);
    logic [127:0] value;
    for (int i = 0; i < 8; i++) begin
      value[16 * i +: 16] = shadow[group][8 * word + i];
    end
    return value;
  endfunction

  // ----------------------------------------------------------------------------
  // Readout
  // ----------------------------------------------------------------------------

  int readout_index;
  int readout_words;

  initial begin
    readout_fetch = 1'b0;
    readout_index = 0;
    wait (running);
    while (readout_index < readouts) begin
      @(negedge core_clock);
      if (readout_flushed) begin
        readout_fetch = 1'b1;
        @(negedge core_clock);
        readout_fetch = 1'b0;
        readout_words = 0;
        while (readout_words < 4) begin
          @(negedge core_clock);
          if (readout_out_valid) begin
            if (readout_out_data !== shadow_word(dut.u_store_controller.readout_group_q, readout_words)) begin
              fail($sformatf("readout %0d word %0d is %h, last written %h", readout_index, readout_words,
                             readout_out_data, shadow_word(dut.u_store_controller.readout_group_q, readout_words)));
            end
            if (compare_model && readout_out_data !== readout_expected[4 * readout_index + readout_words]) begin
              fail($sformatf("readout %0d word %0d is %h, expected %h", readout_index, readout_words,
                             readout_out_data, readout_expected[4 * readout_index + readout_words]));
            end
            readout_words++;
          end
        end
        readout_index++;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------------

  initial begin
    int file;
    int gate;
    logic [127:0] passing [3];

    errors      = 0;
    load_margin = 1000;
    for (int g = 0; g < 64; g++) begin
      for (int i = 0; i < 32; i++) begin
        shadow[g][i] = 16'd0;
      end
    end
    cycle   = 0;
    running = 1'b0;
    base    = 1 << 30;
    if (!$value$plusargs("tile=%d", t) || !$value$plusargs("vectors=%s", directory)) begin
      $fatal(1, "tile_tb needs +tile=N and +vectors=DIR");
    end
    if (!$value$plusargs("gate=%d", gate)) begin
      gate = 1;
    end
    compare_model = $test$plusargs("model");
    file = $fopen({directory, "/counts.txt"}, "r");
    if (file == 0 || $fscanf(file, "%d %d %d %d", frames, forward_count, backward_count, readouts) != 4) begin
      $fatal(1, "cannot read %s/counts.txt", directory);
    end
    $fclose(file);
    $readmemh({directory, "/forward_frames.hex"}, forward_frames, 0, frames - 1);
    $readmemh({directory, "/backward_frames.hex"}, backward_frames, 0, frames - 1);
    $readmemh({directory, "/forward_elements.hex"}, forward_expected, 0, forward_count);
    $readmemh({directory, "/backward_elements.hex"}, backward_expected, 0, backward_count);
    if (readouts != 0) begin
      $readmemh({directory, "/readout.hex"}, readout_expected, 0, 4 * readouts - 1);
    end
    backward_offset = (6 - t + FRAME) % FRAME;

    tile_index       = 3'(t);
    gate_enable      = gate[0];
    readout_in_valid = 1'b0;
    readout_in_data  = '0;
    core_reset_n     = 1'b0;
    repeat (4) @(negedge core_clock);
    core_reset_n = 1'b1;

    // Readout link passes words through during the clear, two cycles later
    repeat (20) @(negedge core_clock);
    for (int i = 0; i < 6; i++) begin
      if (i < 3) begin
        passing[i]       = {$urandom, $urandom, $urandom, $urandom};
        readout_in_valid = 1'b1;
        readout_in_data  = passing[i];
      end else begin
        readout_in_valid = 1'b0;
        readout_in_data  = 'x;
      end
      @(negedge core_clock);
      if (i >= 1 && i <= 3 && (!readout_out_valid || readout_out_data !== passing[i - 1])) begin
        fail($sformatf("readout link word %0d not passed", i - 1));
      end
      if (i >= 4 && readout_out_valid) begin
        fail("readout link valid after the last word");
      end
    end

    wait (tile_ready);
    if (clear_writes != 256) begin
      fail($sformatf("clear wrote %0d distinct words before tile_ready", clear_writes));
    end
    repeat (5) @(negedge core_clock);
    base    = cycle + 1;
    running = 1'b1;

    wait (cycle > base + FRAME * frames + 120);
    if (forward_index != forward_count) begin
      fail($sformatf("%0d forward elements seen, %0d expected", forward_index, forward_count));
    end
    if (backward_index != backward_count) begin
      fail($sformatf("%0d backward elements seen, %0d expected", backward_index, backward_count));
    end
    if (readout_index != readouts) begin
      fail($sformatf("%0d readouts done, %0d expected", readout_index, readouts));
    end
    if (gate && gated_cycles == 0) begin
      fail("unit clock never gated");
    end
    if (!gate && gated_cycles != 0) begin
      fail("unit clock gated with gate_enable low");
    end
    if (shadow_reads == 0) begin
      fail("no unit reads seen");
    end
    $display("tile %0d, %0d context groups, gate_enable %0d, model %0d: %0d frames, %0d forward and %0d backward elements, %0d entry reads, %0d readouts, unit clock gated %0d cycles, prefetch margin %0d cycles",
             t, CONTEXT_GROUPS, gate, compare_model, frames, forward_index, backward_index, shadow_reads,
             readout_index, gated_cycles, load_margin);
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

  initial begin
    #2000000;
    $fatal(1, "time-out");
  end

endmodule
