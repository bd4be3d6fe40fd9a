// ----------------------------------------------------------------------------
// kitale_ice_tb.sv : self-checking top-level testbench of kitale_ice
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module kitale_ice_tb;

  // ==========================================================================
  // Case file operations
  // ==========================================================================
  // Each entry of tests/cases/<test>_operations.hex is {operation[7:0],
  // argument[7:0], data[127:0]}, and tests/cases/<test>_readouts.hex holds 32
  // words for every readout request, in request order.
  localparam logic [7:0] OP_END              = 8'h00;
  localparam logic [7:0] OP_BEAT             = 8'h01;
  localparam logic [7:0] OP_REQUEST          = 8'h02;
  localparam logic [7:0] OP_WAIT_READOUTS    = 8'h03;
  localparam logic [7:0] OP_RING_WRITE       = 8'h04;
  localparam logic [7:0] OP_WAIT_APPLIED     = 8'h05;
  localparam logic [7:0] OP_IDLE             = 8'h06;
  localparam logic [7:0] OP_RING_WRITE_LATER = 8'h07;
  localparam logic [7:0] OP_MEASURE          = 8'h08;
  localparam logic [7:0] OP_STATUS_CHECK     = 8'h09;
  localparam logic [7:0] OP_RING_EXERCISE    = 8'h0A;
  localparam logic [7:0] OP_WAIT_ACCEPTED    = 8'h0B;
  localparam logic [7:0] OP_READY_MODE       = 8'h0C;
  localparam logic [7:0] OP_WATCHDOG         = 8'h0D;
  localparam logic [7:0] OP_CORE_RESET       = 8'h10;
  localparam logic [7:0] OP_BOTH_RESET       = 8'h11;
  localparam logic [7:0] OP_RING_RESET_LOOP  = 8'h12;
  localparam logic [7:0] OP_BACKGROUND_WAIT  = 8'h13;
  localparam logic [7:0] OP_SCAN_SPELL       = 8'h14;
  localparam logic [7:0] OP_K_WINDOW         = 8'h15;
  localparam logic [7:0] OP_STATUS_IN_RESET  = 8'h16;
  localparam logic [7:0] OP_RESET_SWEEP      = 8'h17;
  localparam logic [7:0] OP_BEAT_PAUSE       = 8'h18;

  localparam int OPERATIONS_MAX = 32768;
  localparam int WORDS_MAX      = 16384;
  localparam int CUTS_MAX       = 64;
  localparam int FRAME_CYCLES   = 21;
  localparam int RESET_CYCLES   = 4;
  localparam int REQUEST_WAIT   = 1344;
  localparam int CLEAR_CYCLES   = 256;
  localparam int ERRORS_MAX     = 8;
  localparam int STALL_LIMIT    = 5000;

  // Oldest compute-domain state that a status read returns, in ring_clock
  // cycles before the edge that takes byte 2 of the read packet
  localparam int STATUS_AGE     = 9;

  // Frame decision bounds and gate closing time
  localparam int DECIDE_LEAD    = 42;
  localparam int SWITCH_CYCLES  = 21;
  localparam int ROW_ZERO_LEAD  = 23;
  localparam int LAST_ROW_START = 645;
  localparam int GATE_CLOSE     = 60;
  localparam int READOUT_QUIET  = 64;

  localparam real CORE_SAMPLE_LEAD = 0.05;
  localparam real RING_PERIOD      = 10.0;
  localparam real RING_PHASE       = 3.37;
  localparam real RING_SAMPLE_LEAD = 0.1;

  localparam logic [7:0] ADDRESS_ID             = 8'h00;
  localparam logic [7:0] ADDRESS_K0             = 8'h01;
  localparam logic [7:0] ADDRESS_K1             = 8'h02;
  localparam logic [7:0] ADDRESS_CONTROL        = 8'h03;
  localparam logic [7:0] ADDRESS_STATUS         = 8'h10;
  localparam logic [7:0] ADDRESS_APPLIED_K      = 8'h11;
  localparam logic [7:0] ADDRESS_SNAPSHOTS_LOW  = 8'h12;
  localparam logic [7:0] ADDRESS_SNAPSHOTS_HIGH = 8'h13;
  localparam logic [7:0] ADDRESS_READOUTS       = 8'h14;
  localparam logic [7:0] ADDRESS_FRAMING_ERRORS = 8'h15;
  localparam logic [7:0] BLOCK_ID               = 8'h4B;

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic         core_clock            = 1'b0;
  logic         core_reset_n          = 1'b1;
  logic         ring_clock            = 1'b0;
  logic         ring_reset_n          = 1'b1;
  logic         snapshot_valid        = 1'b0;
  wire          snapshot_ready;
  logic [127:0] snapshot_data         = '0;
  logic [5:0]   snapshot_group        = '0;
  logic         snapshot_last         = 1'b0;
  logic         readout_request_valid = 1'b0;
  wire          readout_request_ready;
  logic [5:0]   readout_request_group = '0;
  wire          readout_valid;
  logic         readout_ready         = 1'b0;
  wire  [127:0] readout_data;
  wire          readout_last;
  logic [7:0]   ring_data_in          = '0;
  logic         ring_valid_in         = 1'b0;
  wire  [7:0]   ring_data_out;
  wire          ring_valid_out;
  logic         scan_enable           = 1'b0;
  logic         test_mode             = 1'b0;
  logic [15:0]  scan_in               = '0;
  wire  [15:0]  scan_out;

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

  // ==========================================================================
  // Run state
  // ==========================================================================
  string        test_name              = "workload";
  real          core_period            = 0.941;
  int           period_ps              = 941;
  int           errors                 = 0;
  longint       cycle                  = 0;
  realtime      last_negedge_time      = -1.0;
  longint       ring_samples           = 0;
  longint       progress_cycle         = 0;
  int           seed                   = 1;
  bit           trace                  = 1'b0;
  bit           monitors_on            = 1'b1;

  logic [143:0] operations [OPERATIONS_MAX];
  logic [127:0] expected_words [WORDS_MAX];

  // snapshot input
  int           beat_position          = 0;
  logic [5:0]   beat_group             = '0;
  int           accepted_total         = 0;
  int           accepted_since_reset   = 0;
  int           snapshots_driven       = 0;
  int           snapshots_cut          = 0;
  longint       accept_cycle [$];
  logic [5:0]   accept_group [$];
  bit           last_accepted_valid    = 1'b0;
  logic [5:0]   last_accepted_group    = '0;
  int           framing_since_reset    = 0;
  int           beat_reset_position    = -1;
  longint       core_release_cycle     = -1000;
  bit           core_reset_busy        = 1'b0;
  int           pause_beat             = -1;
  int           pause_cycles           = 0;
  logic [5:0]   pause_group            = '0;

  // readout
  logic [5:0]   request_groups [$];
  int           request_base [$];
  bit           request_cut [$];
  int           words_pushed           = 0;
  int           requests_pushed        = 0;
  int           requests_accepted      = 0;
  longint       request_raised_cycle   = 0;
  longint       request_waited [$];
  int           late_reported          = -1;
  bit           readout_open           = 1'b0;
  int           readout_block          = 0;
  int           readout_word           = 0;
  int           readouts_completed     = 0;
  int           readouts_since_reset   = 0;
  int           readouts_cut           = 0;
  bit           hold_pending           = 1'b0;
  logic [127:0] held_data              = '0;
  logic         held_last              = 1'b0;
  int           ready_mode             = 0;
  bit           ready_force_low        = 1'b0;

  // measurement windows, as ordinals of accepted snapshots
  int           rate_start             = -1;
  int           rate_end               = -1;
  int           switch_start [$];
  int           switch_end [$];
  int           switch_length [$];

  // ring
  bit           ring_busy              = 1'b0;
  bit           background_busy        = 1'b0;
  logic [7:0]   ring_k0                = 8'd8;
  logic [7:0]   ring_k1                = 8'd8;
  logic [7:0]   ring_control           = 8'h01;
  longint       config_request_cycle   = -1000;

  // compute reset sweep, start of its grid and next slot
  realtime      sweep_base             = -1.0;
  longint       sweep_slot             = 0;

  // frame decisions, latest and earliest cycle of the last accepted snapshot
  longint       decide_early           = -100000;
  longint       decide_late            = -100000;
  logic [5:0]   decide_group           = '0;
  longint       request_accept_cycle   = 0;
  bit           readout_hold_possible  = 1'b0;

  // clock gate check
  bit           gating_on              = 1'b1;
  bit           gating_before          = 1'b1;
  longint       last_ring_edge_cycle   = 0;
  longint       gating_from            = 0;
  longint       quiet_from             = 0;
  longint       idle_cycles            = 0;
  int           open_edges_seen        = 0;

  // k change with snapshots of its carrier in flight. Readouts marked as
  // cut-dependent have one expected record for each cut, the number of
  // window snapshots that still took the old k.
  bit           window_open            = 1'b0;
  int           window_carrier         = 0;
  int           window_size            = 0;
  int           window_seen            = 0;
  longint       window_early [CUTS_MAX];
  longint       window_late [CUTS_MAX];
  longint       window_edge            = -1;
  longint       window_request         = -1;
  longint       window_before_late     = 0;
  bit           window_bounded         = 1'b0;
  int           cut_first              = 0;
  int           cut_last               = 0;
  logic [CUTS_MAX:0] cuts_possible     = '0;
  logic [CUTS_MAX:0] readout_cuts      = '0;

  // ==========================================================================
  // Failure reporting
  // ==========================================================================
  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL: cycle %0d (%0t): %s", cycle, $realtime, message);
    if (errors >= ERRORS_MAX) begin
      $display("BENCH FAIL: %0d errors, run stopped", errors);
      $finish;
    end
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // The bench drives every input at a falling edge and samples just ahead of
  // the rising edge, so that handshakes are judged on settled values in RTL and
  // in zero-delay netlists alike.
  event core_sample;
  event ring_sample;

  task automatic run_core_clock();
    int  high_ps;
    int  low_ps;
    high_ps = period_ps / 2;
    low_ps  = period_ps - high_ps;
    forever begin
      #(real'(low_ps) / 1000.0 - CORE_SAMPLE_LEAD);
      -> core_sample;
      #(CORE_SAMPLE_LEAD);
      core_clock = 1'b1;
      cycle++;
      #(real'(high_ps) / 1000.0);
      last_negedge_time = $realtime;
      core_clock = 1'b0;
    end
  endtask

  task automatic run_ring_clock();
    #(RING_PHASE);
    forever begin
      #(RING_PERIOD / 2.0 - RING_SAMPLE_LEAD);
      -> ring_sample;
      #(RING_SAMPLE_LEAD);
      ring_clock = 1'b1;
      ring_samples++;
      #(RING_PERIOD / 2.0);
      ring_clock = 1'b0;
    end
  endtask

  task automatic align_core();
    if (!(core_clock == 1'b0 && $realtime == last_negedge_time))
      @(negedge core_clock);
  endtask

  // ==========================================================================
  // Compute-side monitor
  // ==========================================================================
  function automatic string slot_difference(input logic [127:0] expected, input logic [127:0] seen);
    for (int s = 0; s < 8; s++) begin
      if (expected[16*s +: 16] != seen[16*s +: 16])
        return $sformatf("first differing slot %0d: expected %04h, seen %04h", s, expected[16*s +: 16], seen[16*s +: 16]);
    end
    return "";
  endfunction

  // Until a request has waited REQUEST_WAIT cycles it is held back by a last
  // accepted snapshot of its group and by a due beat 3 of its group. Then it
  // is taken unless a readout is open, and snapshot_ready is low at that take.
  // Block readiness is not tested, because every request of a case file is
  // raised after the last reset, and the block is ready long before the limit.
  task automatic check_request_acceptance();
    logic [5:0] group;
    longint     waited;
    bit         beat_3_due;
    if (readout_request_valid !== 1'b1 || requests_accepted >= requests_pushed) begin
      if (readout_request_valid === 1'b1 && readout_request_ready === 1'b1)
        fail("readout request accepted that the bench did not offer");
      return;
    end
    group      = request_groups[requests_accepted];
    waited     = cycle - request_raised_cycle;
    beat_3_due = beat_position == 3 && beat_group == group;

    // not taken at the wait limit
    if (readout_request_ready !== 1'b1) begin
      if (waited >= REQUEST_WAIT && !readout_open && late_reported != requests_accepted) begin
        fail($sformatf("request for group %0d not taken in valid cycle %0d, after waiting %0d cycles with no readout open%0s",
                       group, waited + 1, REQUEST_WAIT, beat_3_due ? ", beat 3 of a snapshot of that group due" : ""));
        late_reported = requests_accepted;
      end
      return;
    end

    // taken
    progress_cycle = cycle;
    if (waited == 0)
      fail($sformatf("request for group %0d accepted in its first valid cycle", group));
    if (readout_open)
      fail($sformatf("request for group %0d accepted while readout %0d is open (word %0d)", group, readout_block, readout_word));
    if (last_accepted_valid && last_accepted_group == group && waited < REQUEST_WAIT)
      fail($sformatf("request for group %0d accepted after %0d cycles while the last accepted snapshot is of that group",
                     group, waited));
    if (beat_3_due && waited < REQUEST_WAIT)
      fail($sformatf("request for group %0d accepted after %0d cycles while beat 3 of a snapshot of that group is due",
                     group, waited));
    if (beat_3_due && snapshot_ready !== 1'b0)
      fail($sformatf("request for group %0d accepted with snapshot_ready %b while beat 3 of a snapshot of that group is due",
                     group, snapshot_ready));
    if (trace)
      $display("trace: cycle %0d: request %0d for group %0d accepted", cycle, requests_accepted, group);
    if ((last_accepted_valid && last_accepted_group == group) || beat_3_due)
      $display("note: cycle %0d: request for group %0d accepted after waiting %0d cycles", cycle, group, waited);
    request_waited.push_back(waited);
    readout_open          = 1'b1;
    readout_block         = requests_accepted;
    readout_word          = 0;
    request_accept_cycle  = cycle;
    readout_hold_possible = 1'b0;
    requests_accepted++;
  endtask

  // Bounds of the cycle in which the frame of a snapshot accepted now is
  // decided. A readout that holds a later snapshot of its group moves the
  // latest bound by its length, when it ends.
  task automatic note_decision(input logic [5:0] group);
    longint start;
    decide_early = (cycle + 1 > decide_early + FRAME_CYCLES) ? cycle + 1 : decide_early + FRAME_CYCLES;
    start        = (cycle + DECIDE_LEAD > decide_late) ? cycle + DECIDE_LEAD : decide_late;
    decide_late  = start + FRAME_CYCLES + ((group != decide_group) ? SWITCH_CYCLES : 0);
    decide_group = group;
    if (readout_open && group == request_groups[readout_block])
      readout_hold_possible = 1'b1;
    if (window_open && group[5] == window_carrier[0]) begin
      if (window_seen >= window_size) begin
        fail($sformatf("case file: more than %0d snapshots of carrier %0d in the k window", window_size, window_carrier));
      end else begin
        window_early[window_seen] = decide_early;
        window_late[window_seen]  = readout_open ? longint'(1) << 40 : decide_late;
        window_seen++;
      end
    end
  endtask

  task automatic check_snapshot_beat();
    if (!(snapshot_valid && snapshot_ready))
      return;
    progress_cycle = cycle;
    if (beat_position == 0)
      beat_group = snapshot_group;
    if (snapshot_last != (beat_position == 3))
      framing_since_reset++;
    if (beat_position == 3) begin
      accepted_total++;
      accepted_since_reset++;
      accept_cycle.push_back(cycle);
      accept_group.push_back(beat_group);
      if (trace)
        $display("trace: cycle %0d: snapshot of group %0d accepted", cycle, beat_group);
      last_accepted_valid = 1'b1;
      last_accepted_group = beat_group;
      note_decision(beat_group);
      beat_position = 0;
    end else begin
      beat_position++;
    end
  endtask

  task automatic check_readout_word();
    logic [127:0] expected;
    if (hold_pending && (readout_valid !== 1'b1 || readout_data !== held_data || readout_last !== held_last))
      fail("readout_valid, readout_data or readout_last changed while readout_ready was low");
    hold_pending = 1'b0;
    if (readout_valid !== 1'b1)
      return;
    if (!readout_open) begin
      fail("readout_valid without an open readout");
      return;
    end
    if (!readout_ready) begin
      hold_pending = 1'b1;
      held_data    = readout_data;
      held_last    = readout_last;
      return;
    end
    progress_cycle = cycle;
    if (request_cut[readout_block]) begin
      check_cut_word();
    end else begin
      expected = expected_words[request_base[readout_block] + readout_word];
      if (readout_data !== expected)
        fail($sformatf("readout %0d (group %0d) word %0d (tile %0d, word %0d): expected %032h, seen %032h, %s",
                       readout_block, request_groups[readout_block], readout_word, readout_word / 4, readout_word % 4,
                       expected, readout_data, slot_difference(expected, readout_data)));
    end
    if (readout_last !== (readout_word == 31))
      fail($sformatf("readout %0d word %0d: readout_last is %b", readout_block, readout_word, readout_last));
    readout_word++;
    if (readout_word == 32) begin
      readout_open         = 1'b0;
      readouts_completed++;
      readouts_since_reset++;
      quiet_from = cycle + READOUT_QUIET;
      if (readout_hold_possible)
        decide_late += cycle - request_accept_cycle;
    end
  endtask

  // ==========================================================================
  // k change with snapshots in flight
  // ==========================================================================
  // A window snapshot whose frame is surely decided before the new k is
  // applied takes the old k, one decided surely after it the new k, and the
  // rest may take either. One cycle more on each side of the applying cycle
  // covers the phase of the two clocks.
  function automatic string cut_list(input logic [CUTS_MAX:0] cuts);
    string text;
    text = "";
    for (int cut = 0; cut <= window_size; cut++) begin
      if (cuts[cut])
        text = {text, (text == "") ? "" : " ", $sformatf("%0d", cut)};
    end
    return (text == "") ? "none" : text;
  endfunction

  task automatic bound_window();
    longint apply_first;
    longint apply_last;
    window_bounded = 1'b1;
    cuts_possible  = '0;
    if (window_seen != window_size || window_edge < 0) begin
      fail($sformatf("case file: k window with %0d of %0d snapshots and %0s", window_seen, window_size,
                     (window_edge < 0) ? "no configuration write" : "its write"));
      return;
    end
    apply_first = window_edge + longint'($floor(ring_cycles(2))) + 2;
    apply_last  = window_request + 4;
    cut_first   = 0;
    while (cut_first < window_size && window_late[cut_first] < apply_first)
      cut_first++;
    cut_last = window_size;
    while (cut_last > cut_first && window_early[cut_last - 1] >= apply_last)
      cut_last--;
    for (int cut = cut_first; cut <= cut_last; cut++)
      cuts_possible[cut] = 1'b1;
    if (window_before_late >= apply_first)
      fail("case file: a snapshot accepted before the k window may still take the new k");
    $display("note: k window of %0d snapshots: new k applied in cycles %0d to %0d, old k certain for %0d, new k for %0d",
             window_size, apply_first, apply_last, cut_first, window_size - cut_last);
  endtask

  task automatic check_cut_word();
    logic [CUTS_MAX:0] matching;
    logic [127:0]      expected;
    int                base;
    base = request_base[readout_block];
    if (readout_word == 0) begin
      if (!window_bounded)
        bound_window();
      readout_cuts = cuts_possible;
    end
    matching = '0;
    for (int cut = 0; cut <= window_size; cut++) begin
      if (readout_data === expected_words[base + 32 * cut + readout_word])
        matching[cut] = 1'b1;
    end
    if (readout_cuts != '0 && (readout_cuts & matching) == '0) begin
      expected = expected_words[base + 32 * cut_first + readout_word];
      fail($sformatf("readout %0d (group %0d) word %0d: seen %032h matches cuts %0s, the window allows %0d to %0d (%032h at %0d, %0s)",
                     readout_block, request_groups[readout_block], readout_word, readout_data, cut_list(matching),
                     cut_first, cut_last, expected, cut_first, slot_difference(expected, readout_data)));
    end
    readout_cuts &= matching;
    if (readout_word == 31) begin
      cuts_possible = readout_cuts;
      $display("note: readout %0d (group %0d) leaves cuts %0s", readout_block, request_groups[readout_block], cut_list(readout_cuts));
    end
  endtask

  // ==========================================================================
  // Clock gate check
  // ==========================================================================
  // The block is idle once the frame of the last snapshot has started in
  // row 15 and the unit gates have had their closing time, with no readout,
  // reset, scan spell or gating change in the way.
  function automatic real ring_cycles(input int count);
    return real'(count) * RING_PERIOD * 1000.0 / real'(period_ps);
  endfunction

  function automatic longint config_settle_cycles();
    return longint'($ceil(ring_cycles(10))) + 4;
  endfunction

  always @(core_sample) begin
    bit idle;
    idle = monitors_on && core_reset_n === 1'b1 && !core_reset_busy && scan_enable === 1'b0
        && gating_on && cycle >= gating_from
        && !readout_open && requests_accepted == requests_pushed
        && cycle >= quiet_from
        && cycle >= core_release_cycle + CLEAR_CYCLES + READOUT_QUIET
        && cycle >= decide_late + ROW_ZERO_LEAD + LAST_ROW_START + GATE_CLOSE;
    kitale_gate_check::idle = idle;
    if (idle)
      idle_cycles++;
    if (kitale_gate_check::open_edges != open_edges_seen) begin
      fail($sformatf("%0d clock edges passed by clock gates while the block was idle",
                     kitale_gate_check::open_edges - open_edges_seen));
      open_edges_seen = kitale_gate_check::open_edges;
    end
  end

  // A run with no transfer on any port for STALL_LIMIT cycles has hung. The
  // longest quiet spell of a correct run is a readout request that waits 64
  // frames and then its flush, or an idle spell of a case file.
  always @(core_sample) begin
    if (cycle - progress_cycle > STALL_LIMIT) begin
      $display("BENCH FAIL: cycle %0d: no transfer on any port for %0d cycles", cycle, STALL_LIMIT);
      $finish;
    end
  end

  always @(core_sample) begin
    if (core_reset_n !== 1'b1) begin
      if (cycle > 2 && (snapshot_ready !== 1'b0 || readout_request_ready !== 1'b0 || readout_valid !== 1'b0))
        fail($sformatf("during the compute reset: snapshot_ready %b, readout_request_ready %b, readout_valid %b",
                       snapshot_ready, readout_request_ready, readout_valid));
      hold_pending = 1'b0;
    end else if (monitors_on) begin
      if (cycle - core_release_cycle <= CLEAR_CYCLES && (snapshot_ready === 1'b1 || readout_request_ready === 1'b1))
        fail($sformatf("ready %0d cycles after the compute reset, before the %0d-cycle store clear can be done",
                       cycle - core_release_cycle, CLEAR_CYCLES));
      check_request_acceptance();
      check_snapshot_beat();
      check_readout_word();
    end
  end

  // ==========================================================================
  // Readout request driver and readout_ready
  // ==========================================================================
  task automatic push_request(input logic [7:0] argument);
    request_groups.push_back(argument[5:0]);
    request_base.push_back(words_pushed);
    request_cut.push_back(argument[7]);
    words_pushed += argument[7] ? 32 * (window_size + 1) : 32;
    requests_pushed++;
  endtask

  task automatic drive_requests();
    int head;
    forever begin
      wait (requests_pushed != requests_accepted);
      align_core();
      head                  = requests_accepted;
      readout_request_valid = 1'b1;
      readout_request_group = request_groups[head];
      request_raised_cycle  = cycle;
      wait (requests_accepted != head);
      @(negedge core_clock);
      readout_request_valid = 1'b0;
    end
  endtask

  always @(negedge core_clock) begin
    if (ready_force_low)
      readout_ready = 1'b0;
    else begin
      case (ready_mode)
        1:       readout_ready = 1'b1;
        2:       readout_ready = ($urandom_range(0, 99) < 20);
        default: readout_ready = ($urandom_range(0, 99) < 75);
      endcase
    end
  end

  // ==========================================================================
  // Compute reset
  // ==========================================================================
  task automatic on_core_reset();
    if (requests_pushed != requests_accepted)
      fail("case file: a readout request is still waiting at a compute reset");
    if (readout_open) begin
      readouts_cut++;
      $display("note: cycle %0d: readout %0d cut by the compute reset after %0d words", cycle, readout_block, readout_word);
    end
    readout_open         = 1'b0;
    hold_pending         = 1'b0;
    beat_position        = 0;
    last_accepted_valid  = 1'b0;
    accepted_since_reset = 0;
    readouts_since_reset = 0;
    framing_since_reset  = 0;
    decide_early         = -100000;
    decide_late          = -100000;
    if (window_open)
      fail("case file: compute reset inside a k window");

    // the compute side reloads the setting of the ring registers, through a
    // transfer that starts once the reset ends
    gating_on            = ring_control[0];
    gating_before        = ring_control[0];
    config_request_cycle = cycle + CLEAR_CYCLES;
  endtask

  // Asserted now, held for `hold` rising edges and released at the next
  // falling edge. RESET_CYCLES gives the shortest reset that is allowed.
  task automatic core_reset_now(input int hold = RESET_CYCLES);
    core_reset_busy = 1'b1;
    core_reset_n    = 1'b0;
    on_core_reset();
    #0.01;
    if (snapshot_ready !== 1'b0 || readout_request_ready !== 1'b0 || readout_valid !== 1'b0)
      fail("ready or valid not forced low as the compute reset asserts");
    repeat (hold) @(posedge core_clock);
    @(negedge core_clock);
    core_reset_n       = 1'b1;
    core_release_cycle = cycle;
    core_reset_busy    = 1'b0;
  endtask

  task automatic core_reset_at_word(input int words, input bit hold);
    int target;
    target = requests_pushed - 1;
    if (target < 0) begin
      fail("case file: no readout to cut");
      return;
    end
    wait (requests_accepted > target);
    wait (!readout_open || readout_block != target || readout_word >= words);
    if (!readout_open || readout_block != target)
      fail($sformatf("readout %0d ended before word %0d, so the reset found no readout in flight", target, words));
    if (hold) begin
      ready_force_low = 1'b1;
      @(negedge core_clock);
      do @(core_sample); while (readout_valid !== 1'b1 && readout_open);
    end
    @(negedge core_clock);
    core_reset_now();
    ready_force_low = 1'b0;
  endtask

  // Byte 2 of a read packet started after this is taken more than STATUS_AGE
  // ring_clock cycles after the call
  task automatic wait_status_age();
    repeat (STATUS_AGE - 2) @(posedge ring_clock);
  endtask

  // Status registers during a long compute reset that falls offset_ps after
  // a rising edge of ring_clock. Once the reset is older than the status age,
  // every status register shows the compute domain's reset state.
  task automatic check_status_read(input logic [7:0] address, input string name, input logic [7:0] expected,
                                   input int offset_ps);
    logic [7:0] value;
    ring_read(address, value);
    if (value != expected)
      fail($sformatf("%0s reads %02h during a compute reset that fell %0d ps after a ring_clock edge, %02h expected",
                     name, value, offset_ps, expected));
  endtask

  task automatic status_in_reset(input int offset_ps, input int hold);
    wait (requests_accepted == requests_pushed && !readout_open);
    @(posedge ring_clock);
    #(real'(offset_ps) / 1000.0);
    fork
      core_reset_now(hold);
    join_none
    wait_status_age();

    check_status_read(ADDRESS_STATUS,         "STATUS",         8'h00, offset_ps);
    check_status_read(ADDRESS_APPLIED_K,      "APPLIED_K",      8'h88, offset_ps);
    check_status_read(ADDRESS_SNAPSHOTS_LOW,  "SNAPSHOTS_LOW",  8'h00, offset_ps);
    check_status_read(ADDRESS_SNAPSHOTS_HIGH, "SNAPSHOTS_HIGH", 8'h00, offset_ps);
    check_status_read(ADDRESS_READOUTS,       "READOUTS",       8'h00, offset_ps);
    check_status_read(ADDRESS_FRAMING_ERRORS, "FRAMING_ERRORS", 8'h00, offset_ps);
    if (core_reset_n !== 1'b0)
      fail("case file: the compute reset ended before the status reads");
    wait (!core_reset_busy);
  endtask

  // Shortest compute resets at every phase of the status handshake, which
  // lands every 6 ring_clock cycles. Each reset takes the next slot of a
  // grid of spacing_cycles ring_clock periods, and reset n falls n / 2 steps
  // after the start of its slot. With a spacing of half a handshake the two
  // resets of a pair sweep the two halves of it. Slots that passed while the
  // case file drove snapshots are skipped in twos to keep each reset in its
  // half.
  task automatic reset_sweep(input int first, input int count, input int step_ps, input int spacing_cycles);
    realtime start;
    wait (requests_accepted == requests_pushed && !readout_open);
    if (sweep_base < 0.0) begin
      @(posedge ring_clock);
      sweep_base = $realtime;
    end
    for (int n = first; n < first + count; n++) begin
      start = sweep_base + real'(sweep_slot) * real'(spacing_cycles) * RING_PERIOD + real'(n / 2) * real'(step_ps) / 1000.0;
      while (start < $realtime) begin
        sweep_slot += 2;
        start      += 2.0 * real'(spacing_cycles) * RING_PERIOD;
      end
      #(start - $realtime);
      core_reset_now();
      progress_cycle = cycle;
      sweep_slot++;
    end
  endtask

  // ==========================================================================
  // Snapshot driver
  // ==========================================================================
  // Beats 1 to 3 carry an inverted group tag, which the block must ignore.
  task automatic drive_snapshot(input int first);
    logic [143:0] entry;
    bit           cut;
    int           b;
    longint       beat_cycle [4];
    int           request;
    cut = 1'b0;
    for (b = 0; b < 4; b++) begin
      entry = operations[first + b];
      if (entry[143:136] != OP_BEAT)
        fail($sformatf("case file: snapshot at entry %0d has only %0d beats", first, b));

      // paused beat, with a request for pause_group raised as the pause starts
      if (b > 0 && b == pause_beat) begin
        if (beat_cycle[b - 1] - beat_cycle[0] != b - 1)
          fail($sformatf("beats 0 to %0d of the paused snapshot took %0d cycles, so were not consecutive",
                         b - 1, beat_cycle[b - 1] - beat_cycle[0] + 1));
        snapshot_valid = 1'b0;
        request        = requests_pushed;
        push_request({2'b00, pause_group});
        repeat (pause_cycles) @(negedge core_clock);
        if (requests_accepted <= request)
          fail($sformatf("request for group %0d not taken while beat %0d of a snapshot of group %0d was held back for %0d cycles",
                         pause_group, b, entry[133:128], pause_cycles));
        else if (request_waited[request] != REQUEST_WAIT)
          fail($sformatf("request for group %0d taken after waiting %0d cycles while beat %0d was held back, %0d expected",
                         pause_group, request_waited[request], b, REQUEST_WAIT));
        pause_beat = -1;
      end

      align_core();
      snapshot_valid = 1'b1;
      snapshot_data  = entry[127:0];
      snapshot_group = (b == 0) ? entry[133:128] : ~entry[133:128];
      snapshot_last  = (b == 3) ^ entry[134];
      if (b == 0 && beat_reset_position >= 0) begin
        fork
          automatic int delay = beat_reset_position;
          begin
            repeat (delay) @(negedge core_clock);
            core_reset_now();
          end
        join_none
        beat_reset_position = -1;
      end
      forever begin
        @(core_sample);
        if (core_reset_n !== 1'b1) begin
          cut = 1'b1;
          break;
        end
        if (snapshot_ready)
          break;
      end
      if (cut)
        break;
      beat_cycle[b] = cycle;
      @(negedge core_clock);
    end
    if (cut) begin
      snapshots_cut++;
      $display("note: cycle %0d: snapshot of group %0d cut by the compute reset after %0d beats", cycle,
               operations[first][133:128], b);
      wait (core_reset_n === 1'b1 && !core_reset_busy);
    end else begin
      snapshots_driven++;
    end
  endtask

  // ==========================================================================
  // Configuration ring
  // ==========================================================================
  function automatic logic [7:0] clamp_k(input logic [7:0] value);
    if (value < 8'd4)
      return 8'd4;
    if (value > 8'd10)
      return 8'd10;
    return value;
  endfunction

  function automatic bit address_exists(input logic [7:0] address);
    return address <= ADDRESS_CONTROL || (address >= ADDRESS_STATUS && address <= ADDRESS_FRAMING_ERRORS);
  endfunction

  function automatic bit address_writable(input logic [7:0] address);
    return address == ADDRESS_K0 || address == ADDRESS_K1 || address == ADDRESS_CONTROL;
  endfunction

  function automatic logic [7:0] header_out(input logic [7:0] header);
    if (header[6:0] == 7'd0)
      return {header[7], 7'd127};
    if (header[6:0] == 7'd127)
      return header;
    return {header[7], header[6:0] - 7'd1};
  endfunction

  task automatic on_ring_reset();
    ring_k0             = 8'd8;
    ring_k1             = 8'd8;
    ring_control        = 8'h01;

    // A transfer that the ring reset cuts leaves either setting applied,
    // and a compute reset at the same time reloads the reset values.
    if (core_reset_busy) begin
      gating_on     = 1'b1;
      gating_before = 1'b1;
    end else if (cycle < gating_from) begin
      gating_on = gating_on & gating_before;
    end
  endtask

  // Byte checker
  // The output seen at one sample belongs to the input byte of the sample
  // before. A packet is judged when the gap after it arrives.
  logic [7:0] packet_in  [4];
  logic [8:0] packet_out [4];
  int         packet_length   = 0;
  bit         previous_valid  = 1'b0;

  task automatic judge_packet();
    logic [7:0] header;
    logic [7:0] address;
    logic [7:0] expected [4];
    bit         check_data;
    bit         bad;
    header  = packet_in[0];
    address = packet_in[1];
    progress_cycle = cycle;
    if (trace)
      $display("trace: ring packet of %0d bytes in %02h %02h %02h %02h out %03h %03h %03h %03h", packet_length,
               packet_in[0], packet_in[1], packet_in[2], packet_in[3],
               packet_out[0], packet_out[1], packet_out[2], packet_out[3]);
    // every byte as in a complete packet
    bad         = !address_exists(address) || (header[7] && !address_writable(address));
    check_data  = 1'b1;
    expected[0] = header_out(header);
    expected[1] = address;
    expected[2] = packet_in[2];
    expected[3] = packet_in[3];
    if (header[6:0] == 7'd0) begin
      expected[3] = {packet_in[3][7:2], bad | packet_in[3][1], 1'b1};
      // a write passes byte 2 unchanged, also when it is refused
      if (!header[7] && bad)
        expected[2] = 8'h00;
      else if (!header[7]) begin
        case (address)
          ADDRESS_ID:      expected[2] = BLOCK_ID;
          ADDRESS_K0:      expected[2] = ring_k0;
          ADDRESS_K1:      expected[2] = ring_k1;
          ADDRESS_CONTROL: expected[2] = ring_control;
          default:         check_data  = 1'b0;
        endcase
      end
    end
    for (int i = 0; i < packet_length; i++) begin
      if (!packet_out[i][8])
        fail($sformatf("ring byte %0d of a packet did not leave one ring_clock after it arrived", i));
      else if ((i != 2 || check_data) && packet_out[i][7:0] != expected[i])
        fail($sformatf("ring %s packet %02h %02h %02h %02h (%0d bytes): byte %0d left as %02h, expected %02h",
                       header[7] ? "write" : "read", packet_in[0], packet_in[1], packet_in[2], packet_in[3],
                       packet_length, i, packet_out[i][7:0], expected[i]));
    end

    // a write acts when its byte 3 arrives, at the ring_clock edge before
    // this sample, and starts a transfer of all three registers
    if (packet_length == 4 && header[6:0] == 7'd0 && header[7] && !bad) begin
      case (address)
        ADDRESS_K0:      ring_k0      = clamp_k(packet_in[2]);
        ADDRESS_K1:      ring_k1      = clamp_k(packet_in[2]);
        default:         ring_control = packet_in[2] & 8'h01;
      endcase

      // The transfer's request rises 2 ring_clock cycles after this edge,
      // but no sooner than 6 after the previous transfer's request.
      if (last_ring_edge_cycle + longint'($ceil(ring_cycles(2))) > config_request_cycle + longint'($ceil(ring_cycles(6))))
        config_request_cycle = last_ring_edge_cycle + longint'($ceil(ring_cycles(2)));
      else
        config_request_cycle = config_request_cycle + longint'($ceil(ring_cycles(6)));
      if (window_open) begin
        if (window_edge >= 0)
          fail("case file: two configuration writes in one k window");
        window_edge    = last_ring_edge_cycle;
        window_request = config_request_cycle;
      end
      gating_before     = gating_on;
      gating_on         = ring_control[0];
      gating_from       = cycle + config_settle_cycles();
    end
  endtask

  always @(posedge ring_clock) begin
    last_ring_edge_cycle = cycle;
  end

  always @(ring_sample) begin
    if (ring_reset_n !== 1'b1 || !monitors_on) begin
      packet_length  = 0;
      previous_valid = 1'b0;
    end else begin
      if (previous_valid)
        packet_out[packet_length - 1] = {ring_valid_out, ring_data_out};
      else if (ring_valid_out === 1'b1)
        fail("ring_valid_out without a ring byte one ring_clock before");
      if (ring_valid_in) begin
        if (packet_length < 4) begin
          packet_in[packet_length] = ring_data_in;
          packet_length++;
        end
      end else if (packet_length > 0) begin
        judge_packet();
        packet_length = 0;
      end
      previous_valid = ring_valid_in;
    end
  end

  // Packet driver
  task automatic ring_lock();
    forever begin
      if (!ring_busy) begin
        ring_busy = 1'b1;
        break;
      end
      @(negedge ring_clock);
    end
  endtask

  // With close low the last byte stays on the input, so that the caller can
  // cut the packet with a reset at the next falling edge.
  task automatic ring_send(input logic [7:0] header, input logic [7:0] address, input logic [7:0] data,
                           input int length, input bit close,
                           output logic [7:0] data_out, output logic [7:0] response);
    logic [7:0] bytes [4];
    logic [8:0] seen  [4];
    bytes[0] = header;
    bytes[1] = address;
    bytes[2] = data;
    bytes[3] = 8'h00;
    for (int i = 0; i < 4; i++)
      seen[i] = '0;
    for (int i = 0; i < length; i++) begin
      @(negedge ring_clock);
      ring_valid_in = 1'b1;
      ring_data_in  = bytes[i];
      @(ring_sample);
      if (i > 0)
        seen[i - 1] = {ring_valid_out, ring_data_out};
    end
    if (!close)
      return;
    @(negedge ring_clock);
    ring_valid_in = 1'b0;
    ring_data_in  = 8'h00;
    @(ring_sample);
    seen[length - 1] = {ring_valid_out, ring_data_out};
    data_out = seen[2][7:0];
    response = seen[3][7:0];
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [7:0] value);
    logic [7:0] response;
    ring_lock();
    ring_send({1'b0, 7'd0}, address, 8'h00, 4, 1'b1, value, response);
    ring_busy = 1'b0;
    if (response != 8'h01)
      fail($sformatf("ring read of %02h: response %02h", address, response));
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [7:0] value);
    logic [7:0] data_out;
    logic [7:0] response;
    ring_lock();
    ring_send({1'b1, 7'd0}, address, value, 4, 1'b1, data_out, response);
    ring_busy = 1'b0;
  endtask

  task automatic wait_applied(input logic [7:0] expected);
    logic [7:0] value;
    for (int poll = 0; poll < 80; poll++) begin
      ring_read(ADDRESS_APPLIED_K, value);
      if (value == expected)
        return;
    end
    fail($sformatf("APPLIED_K did not show %02h (last read %02h)", expected, value));
  endtask

  // The ring logic leaves reset through a two-stage synchronizer, so the
  // first byte after a ring reset is sent to arrive at the third rising edge
  // of ring_clock. Called at a falling edge of ring_clock.
  task automatic ring_release();
    ring_reset_n = 1'b1;
    @(negedge ring_clock);
  endtask

  // Ring reset at minimum length. The caller holds the ring and stands at a
  // falling edge of ring_clock. A read of ID is the first access after it.
  task automatic ring_reset_now();
    logic [7:0] value;
    logic [7:0] response;
    ring_valid_in = 1'b0;
    ring_reset_n  = 1'b0;
    on_ring_reset();
    repeat (RESET_CYCLES) @(posedge ring_clock);
    @(negedge ring_clock);
    ring_release();
    ring_send({1'b0, 7'd0}, ADDRESS_ID, 8'h00, 4, 1'b1, value, response);
  endtask

  task automatic check_ring_registers_reset(input logic [7:0] applied);
    logic [7:0] value;
    ring_read(ADDRESS_ID, value);
    ring_read(ADDRESS_K0, value);
    ring_read(ADDRESS_K1, value);
    ring_read(ADDRESS_CONTROL, value);
    wait_applied(applied);
  endtask

  // After a ring reset the ring registers are written back to the applied
  // values. Only one k may differ from its reset value, because each write
  // sends both k and an intermediate pair would reach the compute side.
  task automatic restore_ring_registers(input logic [7:0] applied);
    if (applied[3:0] != 4'd8 && applied[7:4] != 4'd8)
      fail("case file: both k differ from their reset values in a ring reset loop");
    if (applied[3:0] != 4'd8)
      ring_write(ADDRESS_K0, {4'd0, applied[3:0]});
    if (applied[7:4] != 4'd8)
      ring_write(ADDRESS_K1, {4'd0, applied[7:4]});
  endtask

  task automatic ring_reset_loop(input logic [7:0] applied, input int crossing_positions);
    logic [7:0] data_out;
    logic [7:0] response;
    background_busy = 1'b1;

    // during a packet, after 1 to 4 of its bytes
    for (int position = 1; position <= 4; position++) begin
      ring_lock();
      ring_send({1'b1, 7'd0}, ADDRESS_CONTROL, ring_control, position, 1'b0, data_out, response);
      @(negedge ring_clock);
      ring_reset_now();
      ring_busy = 1'b0;
      check_ring_registers_reset(applied);
      restore_ring_registers(applied);
    end

    // during the crossing that a complete write starts
    for (int position = 0; position < crossing_positions; position++) begin
      ring_lock();
      ring_send({1'b1, 7'd0}, ADDRESS_CONTROL, ring_control, 4, 1'b1, data_out, response);
      repeat (position + 1) @(negedge ring_clock);
      ring_reset_now();
      ring_busy = 1'b0;
      check_ring_registers_reset(applied);
      restore_ring_registers(applied);
    end
    background_busy = 1'b0;
  endtask

  // Packet rules and register access
  task automatic ring_exercise(input logic [7:0] applied);
    logic [7:0] value;
    logic [7:0] response;
    logic [7:0] k0;

    ring_read(ADDRESS_ID, value);
    if (value != BLOCK_ID)
      fail($sformatf("ID reads %02h", value));

    // bad address and a write to a read-only register
    ring_lock();
    ring_send({1'b0, 7'd0}, 8'h07, 8'h00, 4, 1'b1, value, response);
    ring_send({1'b1, 7'd0}, ADDRESS_ID, 8'h12, 4, 1'b1, value, response);
    ring_send({1'b1, 7'd0}, ADDRESS_APPLIED_K, 8'h12, 4, 1'b1, value, response);
    ring_busy = 1'b0;
    ring_read(ADDRESS_ID, value);

    // packets for other blocks and an incomplete packet are not acted upon
    k0 = ring_k0;
    ring_lock();
    ring_send({1'b1, 7'd3}, ADDRESS_K0, 8'h09, 4, 1'b1, value, response);
    ring_send({1'b1, 7'd1}, ADDRESS_K0, 8'h09, 4, 1'b1, value, response);
    ring_send({1'b1, 7'd127}, ADDRESS_K0, 8'h09, 4, 1'b1, value, response);
    ring_send({1'b0, 7'd126}, ADDRESS_ID, 8'h5A, 4, 1'b1, value, response);
    ring_send({1'b1, 7'd0}, ADDRESS_K0, 8'h09, 3, 1'b1, value, response);
    ring_send({1'b1, 7'd0}, ADDRESS_K0, 8'h09, 2, 1'b1, value, response);
    ring_send({1'b1, 7'd0}, ADDRESS_K0, 8'h09, 1, 1'b1, value, response);
    ring_send({1'b0, 7'd0}, ADDRESS_ID, 8'h00, 3, 1'b1, value, response);
    ring_busy = 1'b0;
    ring_read(ADDRESS_K0, value);
    if (value != k0)
      fail($sformatf("K0 changed to %02h by a packet that must not write it", value));

    // k is held to 4 to 10
    ring_write(ADDRESS_K0, 8'h02);
    ring_read(ADDRESS_K0, value);
    ring_write(ADDRESS_K0, 8'hF3);
    ring_read(ADDRESS_K0, value);
    ring_write(ADDRESS_K0, 8'h0B);
    ring_read(ADDRESS_K0, value);
    ring_write(ADDRESS_K0, k0);
    ring_write(ADDRESS_CONTROL, 8'hFE);
    ring_read(ADDRESS_CONTROL, value);
    ring_write(ADDRESS_CONTROL, 8'hFF);
    ring_read(ADDRESS_CONTROL, value);
    wait_applied(applied);
  endtask

  // Status registers, once the block is quiet, or after the status age only
  // when `prompt` is set
  task automatic status_check(input bit prompt);
    logic [7:0] value;
    logic [7:0] high;
    wait (requests_accepted == requests_pushed && !readout_open);
    if (prompt)
      wait_status_age();
    else
      repeat (60) @(posedge ring_clock);
    ring_read(ADDRESS_SNAPSHOTS_LOW, value);
    ring_read(ADDRESS_SNAPSHOTS_HIGH, high);
    if ({high, value} != accepted_since_reset[15:0])
      fail($sformatf("SNAPSHOTS reads %0d, %0d snapshots were accepted", {high, value}, accepted_since_reset));
    ring_read(ADDRESS_READOUTS, value);
    if (value != readouts_since_reset[7:0])
      fail($sformatf("READOUTS reads %0d, %0d readouts completed", value, readouts_since_reset));
    ring_read(ADDRESS_FRAMING_ERRORS, value);
    if (value != ((framing_since_reset > 255) ? 255 : framing_since_reset))
      fail($sformatf("FRAMING_ERRORS reads %0d, %0d framing errors were sent", value, framing_since_reset));
    ring_read(ADDRESS_STATUS, value);
    if (value[1:0] != 2'b01)
      fail($sformatf("STATUS reads %02h when the block is ready with no readout open", value));
  endtask

  // ==========================================================================
  // Both resets
  // ==========================================================================
  // The compute reset is released first and the ring reset `extra` ring_clock
  // cycles later, at its next falling edge when `extra` is 0. The compute
  // side must wait for the ring before it reloads the configuration.
  task automatic both_resets(input int extra);
    ring_lock();
    align_core();
    core_reset_busy = 1'b1;
    core_reset_n    = 1'b0;
    ring_reset_n    = 1'b0;
    ring_valid_in   = 1'b0;
    on_core_reset();
    on_ring_reset();
    repeat (RESET_CYCLES) @(posedge ring_clock);
    @(negedge core_clock);
    core_reset_n       = 1'b1;
    core_release_cycle = cycle;
    core_reset_busy    = 1'b0;
    fork
      automatic int wait_cycles = extra;
      begin
        repeat (wait_cycles) @(posedge ring_clock);
        @(negedge ring_clock);
        ring_release();
        gating_from = cycle + config_settle_cycles();
        ring_busy   = 1'b0;
      end
    join_none
  endtask

  // ==========================================================================
  // Scan shift spell
  // scan_in is not read while scan_enable is low, so outside the scan spell
  // it changes at random every cycle
  always @(negedge core_clock) begin
    if (!scan_enable) begin
      scan_in = 16'($urandom);
    end
  end

  // ==========================================================================
  // Both resets come from the ports in scan_shift mode. The block is then in
  // an unknown state, so both resets follow in the functional mode before the
  // monitors resume.
  task automatic scan_spell(input int cycles);
    ring_lock();
    align_core();
    core_reset_busy = 1'b1;
    monitors_on     = 1'b0;

    // In a netlist, shifting scrambles the registers that drive a block
    // kept as RTL, its reset included, so the design's own assertions
    // rest until the functional resets that follow
    $assertoff(0, dut);
    core_reset_n    = 1'b0;
    ring_reset_n    = 1'b0;
    on_core_reset();
    on_ring_reset();
    scan_enable     = 1'b1;
    test_mode       = 1'b1;
    for (int n = 0; n < 2 * cycles; n++) begin
      @(negedge core_clock);
      scan_in = 16'($urandom);
      if (n == cycles) begin
        core_reset_n = 1'b1;
        ring_reset_n = 1'b1;
      end
    end
    core_reset_n = 1'b0;
    ring_reset_n = 1'b0;
    @(negedge core_clock);
    scan_enable  = 1'b0;
    test_mode    = 1'b0;
    scan_in      = '0;
    repeat (RESET_CYCLES) @(posedge ring_clock);
    @(negedge core_clock);
    on_core_reset();
    monitors_on         = 1'b1;
    $asserton(0, dut);
    core_reset_n        = 1'b1;
    core_release_cycle  = cycle;
    core_reset_busy     = 1'b0;
    @(negedge ring_clock);
    ring_release();
    ring_busy           = 1'b0;
  endtask

  // ==========================================================================
  // Figures
  // ==========================================================================
  // Snapshots are accepted in bursts, because the feeder fills one buffer at
  // the input rate while the array reads the other. The interval is therefore
  // taken over a window from the first snapshot of one group run to the first
  // snapshot of a later run: each of those is accepted only when the array has
  // finished a batch, so the window spans whole frames, and the snapshots
  // accepted inside it are exactly the runs that start inside it.
  task automatic report_figures();
    longint span;
    real    interval;
    real    rate;
    longint worst;
    longint cost;
    if (rate_start >= 0) begin
      if (rate_end <= rate_start || accept_cycle.size() <= rate_end) begin
        fail("measurement window of the workload not reached");
      end else begin
        span     = accept_cycle[rate_end] - accept_cycle[rate_start];
        interval = real'(span) / real'(rate_end - rate_start);
        rate     = real'(rate_end - rate_start) * 1.0e6 / (real'(span) * real'(period_ps));
        $display("FIGURE snapshot_interval_cycles %0.2f", interval);
        $display("FIGURE snapshot_rate_msps %0.2f", rate);
        $display("FIGURE steady_start_ns %0.1f", real'(accept_cycle[rate_start]) * real'(period_ps) / 1000.0);
        $display("FIGURE steady_end_ns %0.1f", real'(accept_cycle[rate_end]) * real'(period_ps) / 1000.0);
        $display("note: %0d snapshots accepted in %0d cycles of the steady-state window", rate_end - rate_start, span);
      end
    end
    if (trace) begin
      for (int n = 1; n < accept_cycle.size(); n++) begin
        if (accept_group[n] != accept_group[n - 1])
          $display("trace: snapshot %0d, first of a run of group %0d, accepted in cycle %0d", n, accept_group[n], accept_cycle[n]);
      end
    end
    worst = -1;
    for (int w = 0; w < switch_start.size(); w++) begin
      if (accept_cycle.size() < switch_end[w]) begin
        fail("switch measurement window not reached");
        continue;
      end
      for (int n = switch_start[w]; n + 2 * switch_length[w] <= switch_end[w]; n += switch_length[w]) begin
        cost = accept_cycle[n + switch_length[w]] - accept_cycle[n] - FRAME_CYCLES * switch_length[w];
        if (switch_length[w] == 1 && cost > worst)
          worst = cost;
        if (switch_length[w] > 1 && cost > 0)
          fail($sformatf("runs of %0d snapshots: a group switch cost %0d cycles", switch_length[w], cost));
        if (cost > FRAME_CYCLES)
          fail($sformatf("a group switch cost %0d cycles, more than one snapshot interval", cost));
      end
    end
    if (worst >= 0)
      $display("FIGURE switch_cost_cycles %0d", worst);
  endtask

  // ==========================================================================
  // Operation sequencer
  // ==========================================================================
  task automatic finish_run(input logic [127:0] data);
    wait (requests_accepted == requests_pushed && !readout_open);
    repeat (4) @(negedge core_clock);
    if (readouts_completed != data[15:0])
      fail($sformatf("%0d readouts completed, %0d expected", readouts_completed, data[15:0]));
    if (readouts_cut != data[31:16])
      fail($sformatf("%0d readouts cut by a reset, %0d expected", readouts_cut, data[31:16]));
    if (requests_accepted != readouts_completed + readouts_cut)
      fail($sformatf("%0d requests accepted, %0d readouts seen", requests_accepted, readouts_completed + readouts_cut));
    if (data[63:32] != 32'hFFFF_FFFF && snapshots_driven != data[63:32])
      fail($sformatf("%0d snapshots driven to completion, %0d expected", snapshots_driven, data[63:32]));
    if (words_pushed > WORDS_MAX)
      fail($sformatf("case file: %0d expected words, more than %0d", words_pushed, WORDS_MAX));
    report_figures();
    $display("note: %0d snapshots accepted, %0d readouts compared, %0d cut, %0d cycles",
             accepted_total, readouts_completed, readouts_cut, cycle);
    $display("note: clock gates checked closed in %0d idle cycles", idle_cycles);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  task automatic watchdog(input longint limit);
    fork
      begin
        repeat (limit) @(posedge core_clock);
        $display("BENCH FAIL: watchdog after %0d cycles", limit);
        $finish;
      end
    join_none
  endtask

  task automatic run_operations();
    logic [143:0] entry;
    logic [7:0]   operation;
    logic [7:0]   argument;
    logic [127:0] data;
    int           pc;
    longint       idle_start;
    pc = 0;
    forever begin
      entry     = operations[pc];
      operation = entry[143:136];
      argument  = entry[135:128];
      data      = entry[127:0];
      case (operation)
        OP_BEAT: begin
          drive_snapshot(pc);
          pc += 4;
          if (core_reset_busy) begin
            snapshot_valid = 1'b0;
            wait (!core_reset_busy);
          end
          if (operations[pc][143:136] != OP_BEAT)
            snapshot_valid = 1'b0;
          continue;
        end
        OP_REQUEST:          push_request(argument);
        OP_BEAT_PAUSE: begin
          pause_beat   = data[39:32];
          pause_cycles = data[31:0];
          pause_group  = argument[5:0];
        end
        OP_K_WINDOW: begin
          if (argument == 8'd0) begin
            if (window_size != 0 || data[7:0] == 8'd0 || data[7:0] >= CUTS_MAX)
              fail("case file: one k window of 1 to 63 snapshots is allowed");
            window_open        = 1'b1;
            window_size        = data[7:0];
            window_carrier     = data[8];
            window_before_late = readout_open ? longint'(1) << 40 : decide_late;
          end else begin
            window_open = 1'b0;
          end
        end
        OP_WAIT_READOUTS:    wait (requests_accepted == requests_pushed && !readout_open);
        OP_WAIT_ACCEPTED:    wait (requests_accepted == requests_pushed);
        OP_RING_WRITE:       ring_write(argument, data[7:0]);
        OP_RING_WRITE_LATER: begin
          fork
            automatic logic [7:0] address = argument;
            automatic logic [7:0] value   = data[7:0];
            ring_write(address, value);
          join_none
        end
        OP_WAIT_APPLIED:     wait_applied(data[7:0]);
        OP_IDLE: begin
          idle_start = idle_cycles;
          repeat (data[31:0]) @(negedge core_clock);
          progress_cycle = cycle;
          if (argument[0] && idle_cycles == idle_start)
            fail($sformatf("idle spell of %0d cycles in which the block never counted as idle, so no clock gate was checked", data[31:0]));
        end
        OP_MEASURE: begin
          case (argument)
            8'd0: rate_start = snapshots_driven;
            8'd1: rate_end   = snapshots_driven;
            8'd2: begin
              switch_start.push_back(snapshots_driven);
              switch_length.push_back(data[7:0]);
            end
            default: switch_end.push_back(snapshots_driven);
          endcase
        end
        OP_STATUS_CHECK:     status_check(argument[0]);
        OP_RING_EXERCISE:    ring_exercise(data[7:0]);
        OP_READY_MODE:       ready_mode = argument;
        OP_WATCHDOG:         watchdog(data[63:0]);
        OP_CORE_RESET: begin
          case (argument)
            8'd0: begin
              align_core();
              core_reset_now();
            end
            8'd1: begin
              beat_reset_position = data[7:0];
              core_reset_busy     = 1'b1;
            end
            default: core_reset_at_word(data[7:0], data[8]);
          endcase
        end
        OP_BOTH_RESET:       both_resets(data[7:0]);
        OP_STATUS_IN_RESET:  status_in_reset(data[15:0], data[31:16]);
        OP_RESET_SWEEP:      reset_sweep(data[31:16], data[15:0], data[47:32], data[55:48]);
        OP_RING_RESET_LOOP: begin
          background_busy = 1'b1;
          fork
            automatic logic [7:0] applied   = data[7:0];
            automatic int         positions = data[15:8];
            ring_reset_loop(applied, positions);
          join_none
        end
        OP_BACKGROUND_WAIT:  wait (!background_busy);
        OP_SCAN_SPELL:       scan_spell(data[15:0]);
        OP_END:              finish_run(data);
        default: begin
          fail($sformatf("case file: unknown operation %02h at entry %0d", operation, pc));
          $finish;
        end
      endcase
      pc++;
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    string operations_file;
    string readouts_file;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    if ($value$plusargs("period_ns=%f", core_period))
      period_ps = $rtoi(core_period * 1000.0 + 0.5);
    void'($urandom(seed));
    for (int i = 0; i < OPERATIONS_MAX; i++)
      operations[i] = '0;
    for (int i = 0; i < WORDS_MAX; i++)
      expected_words[i] = '0;
    operations_file = {"tests/cases/", test_name, "_operations.hex"};
    readouts_file   = {"tests/cases/", test_name, "_readouts.hex"};
    $readmemh(operations_file, operations);
    $readmemh(readouts_file, expected_words);
    if (operations[0][143:136] != OP_WATCHDOG) begin
      $display("BENCH FAIL: %s does not start with a watchdog entry", operations_file);
      $finish;
    end
    $display("note: test %s, core_clock %0d ps, ring_clock %0.1f ns", test_name, period_ps, RING_PERIOD);

    // Both resets fall at time zero, so that their asynchronous assertion acts
    // before the first clock edge from any start state.
    core_reset_n = 1'b0;
    ring_reset_n = 1'b0;

    fork
      run_core_clock();
      run_ring_clock();
      drive_requests();
    join_none

    // both resets from the start, at least the minimum length in each domain
    repeat (RESET_CYCLES + 1) @(posedge ring_clock);
    @(negedge core_clock);
    core_reset_n       = 1'b1;
    core_release_cycle = cycle;
    @(negedge ring_clock);
    ring_release();
    @(negedge core_clock);

    run_operations();
  end

endmodule
