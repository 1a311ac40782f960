module pucch_rx_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int STIM_DEPTH = 1 << 18;
  localparam int EXPECT_DEPTH = 1 << 15;
  localparam logic [67:0] LIST_END = {68{1'b1}};
  localparam real RING_PERIOD_NS = 10.0;
  localparam real RING_OFFSET_NS = 3.217;
  localparam int RING_BITS = 266;
  localparam int IDLE_LIMIT = 20000;

  typedef enum {READY_PATTERN, READY_HIGH, READY_LOW} ready_mode_t;

  // ports
  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        clk_ring = 1'b0;
  logic        rst_ring_n = 1'b0;
  logic        smp_valid = 1'b0;
  logic        smp_ready;
  logic [63:0] smp_data = '0;
  logic        smp_first = 1'b0;
  logic [3:0]  smp_symbol = '0;
  logic        srs_valid = 1'b0;
  logic        srs_ready;
  logic [63:0] srs_data = '0;
  logic [2:0]  srs_entry = '0;
  logic [5:0]  srs_prb = '0;
  logic        srs_last = 1'b0;
  logic        rpt_valid;
  logic        rpt_ready = 1'b0;
  logic [63:0] rpt_data;
  logic        rpt_last;
  logic        ring_si = 1'b0;
  logic        ring_so;
  logic        ring_shift = 1'b0;
  logic        ring_update = 1'b0;
  logic        ring_capture = 1'b0;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  pucch_rx dut (
    .clk_core, .rst_core_n, .clk_ring, .rst_ring_n,
    .smp_valid, .smp_ready, .smp_data, .smp_first, .smp_symbol,
    .srs_valid, .srs_ready, .srs_data, .srs_entry, .srs_prb, .srs_last,
    .rpt_valid, .rpt_ready, .rpt_data, .rpt_last,
    .ring_si, .ring_so, .ring_shift, .ring_update, .ring_capture,
    .scan_en, .scan_mode, .scan_in, .scan_out
  );

  int smp_transfers;
  int srs_transfers;
  int rpt_transfers;
  int ring_shifts;
  int port_violations;

  pucch_rx_port_check port_check (
    .clk_core, .rst_core_n, .clk_ring, .rst_ring_n, .scan_mode,
    .smp_valid, .smp_ready, .srs_valid, .srs_ready,
    .rpt_valid, .rpt_ready, .rpt_data, .rpt_last,
    .ring_shift, .ring_so,
    .smp_transfers, .srs_transfers, .rpt_transfers, .ring_shifts,
    .violations(port_violations)
  );

  // run options
  string test_name;
  int seed;
  real period_ns;
  real core_high_ns;
  real core_low_ns;
  bit port_gaps;
  bit ready_random;
  bit ready_long_low;
  bit reset_sweep;
  bit sweep_core;
  bit sweep_ring;
  bit minimum_first_reset;
  bit workload;

  // case contents
  logic [79:0] stim [STIM_DEPTH];
  logic [67:0] expected [EXPECT_DEPTH];
  int stim_count = 0;
  int expected_count = 0;
  int expected_next = 0;

  // bench state
  bit options_done = 1'b0;
  logic [68:0] smp_queue [$];
  logic [73:0] srs_queue [$];
  logic [319:0] ring_image = '0;
  logic [63:0] status_mask = '1;
  int pc = 0;
  int idle_cycles = 0;
  int ring_edges_since_release = 0;
  realtime probe_settled_ns = 0.0;
  bit core_swept = 1'b0;
  bit ring_swept = 1'b0;
  int sweep_offset = 0;
  int captures_compared = 0;
  int span_figure_count = 0;
  int span_figure_cycles = 0;
  logic smp_fire = 1'b0;
  logic srs_fire = 1'b0;
  logic rpt_fire = 1'b0;
  int smp_gap = 0;
  int srs_gap = 0;
  int ready_run = 0;
  ready_mode_t ready_mode = READY_PATTERN;
  int core_reset_count = 0;
  int ring_reset_count = 0;
  bit compare_reports = 1'b0;
  int words_before_reset = 0;
  int samples_queued = 0;
  int soundings_queued = 0;
  bit drain_settle [int];
  bit hold_after_reset [int];
  bit report_hold = 1'b0;
  int hold_release_blocked = 0;
  int smp_blocked = 0;

  task automatic fail(string reason);
    $display("BENCH FAIL %s (test %s, command %0d, time %0t ps)", reason, test_name, pc, $time);
    $error("%s", reason);
    $finish;
    forever @(negedge clk_core);
  endtask

  function automatic string case_path(string file);
    return $sformatf("tests/cases/%s/%s", test_name, file);
  endfunction

  // options and clocks
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "directed";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.941;
    core_high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    core_low_ns = period_ns - core_high_ns;
    void'($urandom(seed));

    port_gaps = (test_name == "backpressure");
    ready_random = (test_name == "backpressure");
    ready_long_low = (test_name == "reset_core" || test_name == "reset_ring" || test_name == "reset_both");
    reset_sweep = (test_name == "reset_core" || test_name == "reset_ring");
    sweep_core = (test_name == "reset_core");
    sweep_ring = (test_name == "reset_ring");
    minimum_first_reset = (test_name == "reset_both");
    workload = (test_name == "workload");
    options_done = 1'b1;

    fork
      forever begin
        #(core_low_ns) clk_core = 1'b1;
        #(core_high_ns) clk_core = 1'b0;
      end
      begin
        #(RING_OFFSET_NS);
        forever #(RING_PERIOD_NS / 2.0) clk_ring = ~clk_ring;
      end
    join
  end

  always @(posedge clk_ring) begin
    if (rst_ring_n !== 1'b1) ring_edges_since_release <= 0;
    else ring_edges_since_release <= ring_edges_since_release + 1;
  end

  // sample feeder
  always @(negedge clk_core) begin
    if (smp_fire) begin
      void'(smp_queue.pop_front());
      idle_cycles = 0;
      if (port_gaps && $urandom_range(99) < 40) smp_gap = $urandom_range(8, 1);
    end
    if (!(smp_valid && !smp_fire)) begin
      if (smp_gap > 0 || smp_queue.size() == 0) begin
        if (smp_gap > 0) smp_gap--;
        smp_valid = 1'b0;
        smp_data = {$urandom, $urandom};
        smp_first = 1'($urandom);
        smp_symbol = 4'($urandom);
      end else begin
        {smp_first, smp_symbol, smp_data} = smp_queue[0];
        smp_valid = 1'b1;
      end
    end
    smp_fire = smp_valid && smp_ready === 1'b1 && rst_core_n;
  end

  // sounding feeder
  always @(negedge clk_core) begin
    if (srs_fire) begin
      void'(srs_queue.pop_front());
      idle_cycles = 0;
      if (port_gaps && $urandom_range(99) < 40) srs_gap = $urandom_range(12, 1);
    end
    if (!(srs_valid && !srs_fire)) begin
      if (srs_gap > 0 || srs_queue.size() == 0) begin
        if (srs_gap > 0) srs_gap--;
        srs_valid = 1'b0;
        srs_data = {$urandom, $urandom};
        srs_last = 1'($urandom);
        srs_entry = 3'($urandom);
        srs_prb = 6'($urandom);
      end else begin
        {srs_last, srs_entry, srs_prb, srs_data} = srs_queue[0];
        srs_valid = 1'b1;
      end
    end
    srs_fire = srs_valid && srs_ready === 1'b1 && rst_core_n;
  end

  // report receiver
  always @(negedge clk_core) begin
    if (smp_valid && smp_ready === 1'b0) smp_blocked++;
    else smp_blocked = 0;
    if (report_hold && smp_blocked >= hold_release_blocked) report_hold = 1'b0;

    if (report_hold) begin
      rpt_ready = 1'b0;
    end else if (ready_mode == READY_HIGH) begin
      rpt_ready = 1'b1;
    end else if (ready_mode == READY_LOW) begin
      rpt_ready = 1'b0;
    end else if (ready_run > 0) begin
      ready_run--;
    end else if (ready_random) begin
      rpt_ready = ($urandom_range(99) < 55);
      ready_run = ($urandom_range(99) < 20) ? $urandom_range(16) : 0;
    end else if (ready_long_low) begin
      rpt_ready = !rpt_ready;
      ready_run = rpt_ready ? $urandom_range(150, 20) : $urandom_range(1500, 300);
    end else begin
      rpt_ready = 1'b1;
    end

    rpt_fire = rpt_valid === 1'b1 && rpt_ready && rst_core_n;
    if (rpt_fire) begin
      idle_cycles = 0;
      if (compare_reports) check_report({rpt_last, rpt_data});
      else words_before_reset++;
    end
  end

  task automatic check_report(logic [64:0] word);
    logic [67:0] want;
    if (expected_next >= expected_count)
      fail($sformatf("report word %0d %h arrived after all %0d expected words", expected_next, word, expected_count));
    want = expected[expected_next];
    if (word !== want[64:0])
      fail($sformatf("report word %0d is last=%b data=%h, expected last=%b data=%h",
                     expected_next, word[64], word[63:0], want[64], want[63:0]));
    expected_next++;
  endtask

  // watchdogs
  initial begin
    wait (stim_count > 0);
    #(200_000.0 + 20.0 * stim_count);
    fail($sformatf("watchdog: the run is still going after %0d ns", $time));
  end

  always @(posedge clk_core) begin
    idle_cycles++;
    if (idle_cycles > IDLE_LIMIT)
      fail($sformatf("watchdog: nothing moved for %0d cycles of clk_core (%0d of %0d report words, %0d samples and %0d soundings queued)",
                     IDLE_LIMIT, expected_next, expected_count, smp_queue.size(), srs_queue.size()));
  end

  // timed steps
  task automatic core_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(negedge clk_ring);
  endtask

  task automatic wait_ports_empty();
    do @(negedge clk_core); while (smp_queue.size() != 0 || srs_queue.size() != 0);
  endtask

  // the ring logic leaves reset two edges after rst_ring_n rises, so ring commands wait for the third
  task automatic wait_ring_ready();
    while (ring_edges_since_release < 3) @(negedge clk_ring);
  endtask

  task automatic shift_image();
    for (int i = 0; i < RING_BITS; i++) begin
      @(negedge clk_ring);
      ring_shift = 1'b1;
      ring_si = ring_image[i];
      idle_cycles = 0;
    end
    @(negedge clk_ring);
    ring_shift = 1'b0;
    ring_si = 1'b0;
  endtask

  task automatic ring_load();
    wait_ring_ready();
    shift_image();

    wait_ports_empty();
    @(negedge clk_ring);
    ring_update = 1'b1;
    @(negedge clk_ring);
    ring_update = 1'b0;
  endtask

  task automatic pulse_capture();
    wait_ring_ready();
    @(negedge clk_ring);
    ring_capture = 1'b1;
    @(negedge clk_ring);
    ring_capture = 1'b0;
  endtask

  task automatic capture(logic [63:0] want);
    wait_ports_empty();
    while ($realtime < probe_settled_ns) @(negedge clk_ring);
    pulse_capture();
    ring_cycles(7);
    read_status(want);
  endtask

  // the update opens while the capture is still acknowledged, so the second capture must be ignored and
  // the status shifted out predates the update
  task automatic load_capture(logic [63:0] want);
    wait_ports_empty();
    while ($realtime < probe_settled_ns) @(negedge clk_ring);
    wait_ring_ready();
    shift_image();
    pulse_capture();
    @(negedge clk_ring);
    ring_update = 1'b1;
    @(negedge clk_ring);
    ring_update = 1'b0;
    @(negedge clk_ring);
    ring_capture = 1'b1;
    @(negedge clk_ring);
    ring_capture = 1'b0;
    ring_cycles(7);
    read_status(want);
  endtask

  task automatic read_status(logic [63:0] want);
    logic [63:0] status;
    int count;
    int span;
    if (report_hold) fail("status captured while rpt_ready is held low");
    for (int i = 0; i < 64; i++) begin
      @(negedge clk_ring);
      status[i] = ring_so;
      ring_shift = 1'b1;
      ring_si = 1'b0;
    end
    @(negedge clk_ring);
    ring_shift = 1'b0;
    idle_cycles = 0;

    if ((status & status_mask) !== (want & status_mask))
      fail($sformatf("status word %h, expected %h under mask %h (symbols %0d/%0d, UE-symbols %0d/%0d, span %0d/%0d, dropped %0d/%0d, reports %0d/%0d, update waiting %b/%b, %0d report words received)",
                     status, want, status_mask, status[7:0], want[7:0], status[11:8], want[11:8], status[23:12], want[23:12],
                     status[31:24], want[31:24], status[39:32], want[39:32], status[40], want[40], expected_next));
    captures_compared++;

    count = int'(status[11:8]);
    span = int'(status[23:12]);
    if (count == 13) begin
      span_figure_count = count;
      span_figure_cycles = span;
    end
  endtask

  // port commands that follow a reset are queued while it is asserted, so that valid is already high
  // in the first cycle after it ends
  task automatic queue_port_commands();
    logic [79:0] next;
    forever begin
      next = stim[pc + 1];
      if (next[79:76] == 4'd1) begin
        smp_queue.push_back({next[68:64], next[63:0]});
        samples_queued++;
      end else if (next[79:76] == 4'd2) begin
        srs_queue.push_back({next[73:64], next[63:0]});
        soundings_queued++;
      end else begin
        break;
      end
      pc++;
    end
  endtask

  task automatic assert_core_reset();
    @(posedge clk_core);
    #(period_ns / 4.0);
    rst_core_n = 1'b0;
    core_reset_count++;
  endtask

  task automatic release_core_reset(int cycles);
    repeat (cycles) @(posedge clk_core);
    #(period_ns / 4.0);
    rst_core_n = 1'b1;
  endtask

  task automatic assert_ring_reset();
    @(posedge clk_ring);
    #(RING_PERIOD_NS / 4.0);
    rst_ring_n = 1'b0;
    ring_reset_count++;
  endtask

  task automatic release_ring_reset(int cycles);
    repeat (cycles) @(posedge clk_ring);
    #(RING_PERIOD_NS / 4.0);
    rst_ring_n = 1'b1;
  endtask

  // extra resets right after the case's own one find the design already cleared and no traffic
  // offered, so they change nothing the model sees. each starts one step later into a capture.
  task automatic capture_sweep(bit core, int steps);
    for (int offset = 0; offset < steps; offset++) begin
      pulse_capture();
      if (core) begin
        core_cycles(offset);
        assert_core_reset();
        release_core_reset(4);
      end else begin
        core_cycles(offset);
        #(period_ns / 4.0);
        rst_ring_n = 1'b0;
        ring_reset_count++;
        release_ring_reset(4);
      end
      ring_cycles(14);
      idle_cycles = 0;
    end
  endtask

  // the core side sees a waiting list update again after every core reset, so resets stepped across
  // that resynchronization leave the model's state alone as well
  task automatic update_sweep(int steps);
    for (int offset = 0; offset < steps; offset++) begin
      core_cycles(offset);
      assert_core_reset();
      release_core_reset(4);
    end
  endtask

  task automatic core_reset(int cycles, bit with_ring, int ring_cycles_held, bit update_waiting, bit scan);
    bit sweep_captures;
    bit sweep_update;
    sweep_captures = sweep_core && !with_ring && !core_swept;
    sweep_update = reset_sweep && update_waiting;
    wait_ports_empty();
    if (reset_sweep) begin
      pulse_capture();
      core_cycles(sweep_offset);
      sweep_offset = (sweep_offset + 7) % 41;
    end

    if (scan) begin
      scan_mode = 1'b1;
      core_cycles(2);
    end
    assert_core_reset();
    if (with_ring) begin
      rst_ring_n = 1'b0;
      ring_reset_count++;
    end
    if (!(sweep_captures || sweep_update)) queue_port_commands();
    fork
      release_core_reset(cycles);
      if (with_ring) release_ring_reset(ring_cycles_held);
    join
    ready_mode = READY_PATTERN;
    compare_reports = 1'b1;

    // scan_mode stays high until the synchronizer has released as well, because dropping it earlier would
    // assert the reset again
    if (scan) begin
      core_cycles(4);
      scan_mode = 1'b0;
    end

    if (sweep_captures) begin
      capture_sweep(1'b1, 64);
      core_swept = 1'b1;
    end
    if (sweep_update) update_sweep(10);
    if (sweep_captures || sweep_update) begin
      assert_core_reset();
      queue_port_commands();
      release_core_reset(4);
    end
    probe_settled_ns = $realtime + 12 * RING_PERIOD_NS;
    idle_cycles = 0;
  endtask

  task automatic ring_reset(int cycles);
    if (reset_sweep) begin
      pulse_capture();
      core_cycles(sweep_offset);
      sweep_offset = (sweep_offset + 7) % 41;
      #(period_ns / 4.0);
      rst_ring_n = 1'b0;
      ring_reset_count++;
    end else begin
      assert_ring_reset();
    end
    queue_port_commands();
    release_ring_reset(cycles);
    if (sweep_ring && !ring_swept) begin
      capture_sweep(1'b0, 64);
      ring_swept = 1'b1;
    end
    probe_settled_ns = $realtime + 12 * RING_PERIOD_NS;
    idle_cycles = 0;
  endtask

  // case files
  task automatic load_case();
    int file;
    logic [67:0] line;

    file = $fopen(case_path("stim.hex"), "r");
    if (file == 0) fail($sformatf("cannot open %s", case_path("stim.hex")));
    $fclose(file);
    file = $fopen(case_path("expect.hex"), "r");
    if (file == 0) fail($sformatf("cannot open %s", case_path("expect.hex")));
    $fclose(file);

    for (int i = 0; i < STIM_DEPTH; i++) stim[i] = '1;
    for (int i = 0; i < EXPECT_DEPTH; i++) expected[i] = '0;
    $readmemh(case_path("stim.hex"), stim);
    $readmemh(case_path("expect.hex"), expected);

    expected_count = -1;
    for (int i = 0; i < EXPECT_DEPTH; i++) begin
      line = expected[i];
      if (line === LIST_END) begin
        expected_count = i;
        break;
      end
      if ($isunknown(line)) fail($sformatf("expect.hex line %0d is not hex", i + 1));
    end
    if (expected_count < 0) fail("expect.hex has no end line of all F");

    for (int i = 0; i < STIM_DEPTH; i++) begin
      if ($isunknown(stim[i]) || stim[i][79:76] > 4'd12) fail($sformatf("stim.hex line %0d is not a command", i + 1));
      if (stim[i][79:76] == 4'd0) begin
        stim_count = i + 1;
        break;
      end
      if (i == STIM_DEPTH - 1) fail("stim.hex has no end command");
    end
    find_held_reports();
    $display("case %s: %0d report words expected", test_name, expected_count);
  endtask

  // reports made after the settle before the last one ahead of a core reset stay in the FIFO and are
  // lost, as the case expects. that settle drains the FIFO, then rpt_ready is held low until the reset
  // ends. ring words, loads, captures, masks and ring resets may stand between the last settle and the
  // reset.
  task automatic find_held_reports();
    int last_reset;
    int index;
    int op;
    last_reset = -1;
    compare_reports = 1'b1;
    for (int i = 0; i < STIM_DEPTH; i++) begin
      op = stim[i][79:76];
      if (op == 0) break;
      if (op != 8 && op != 12) continue;
      compare_reports = 1'b0;
      index = i - 1;
      while (index > last_reset && stim[index][79:76] inside {4'd3, 4'd4, 4'd6, 4'd7, 4'd9, 4'd11}) index--;
      index--;
      while (index > last_reset && stim[index][79:76] != 4'd5) index--;
      if (index > last_reset) drain_settle[index] = 1'b1;
      else hold_after_reset[last_reset] = 1'b1;
      last_reset = i;
    end
  endtask

  function automatic bit follows_ring_load(int index);
    index--;
    while (index >= 0 && stim[index][79:76] inside {4'd3, 4'd7}) index--;
    return index >= 0 && stim[index][79:76] inside {4'd4, 4'd11};
  endfunction

  // command stream
  initial begin : executor
    logic [79:0] command;
    logic [3:0] op;
    logic [11:0] argument;
    logic [63:0] data;
    int core_hold;
    int ring_hold;
    int reset_index;
    bit update_waiting;

    wait (options_done);
    load_case();
    if (hold_after_reset.exists(-1)) ready_mode = READY_LOW;

    // start-up reset, both domains from time 0
    core_hold = minimum_first_reset ? 4 : 16;
    ring_hold = minimum_first_reset ? 4 : 6;
    pc = -1;
    queue_port_commands();
    pc++;
    fork
      release_core_reset(core_hold);
      release_ring_reset(ring_hold);
    join

    forever begin
      command = stim[pc];
      op = command[79:76];
      argument = command[75:64];
      data = command[63:0];
      idle_cycles = 0;
      case (op)
        4'd0: begin
          finish_run();
        end
        4'd1: begin
          smp_queue.push_back({argument[4:0], data});
          samples_queued++;
        end
        4'd2: begin
          srs_queue.push_back({argument[9:0], data});
          soundings_queued++;
        end
        4'd3: begin
          if (argument > 4) fail($sformatf("ring word index %0d", argument));
          ring_image[64 * argument +: 64] = data;
        end
        4'd4: ring_load();
        4'd5: begin
          if (drain_settle.exists(pc)) ready_mode = READY_HIGH;
          wait_ports_empty();
          core_cycles(argument);
          if (drain_settle.exists(pc)) ready_mode = READY_LOW;
        end
        4'd6: capture(data);
        4'd7: status_mask = data;
        4'd8: begin
          if (report_hold) fail("core reset while rpt_ready is held low");
          reset_index = pc;
          update_waiting = follows_ring_load(pc);
          if (stim[pc + 1][79:76] == 4'd9) begin
            pc++;
            core_reset(argument, 1'b1, stim[pc][75:64], update_waiting, 1'b0);
          end else begin
            core_reset(argument, 1'b0, 0, update_waiting, 1'b0);
          end
          if (hold_after_reset.exists(reset_index)) ready_mode = READY_LOW;
        end
        4'd9: begin
          if (stim[pc + 1][79:76] == 4'd8) begin
            pc++;
            reset_index = pc;
            core_reset(stim[pc][75:64], 1'b1, argument, follows_ring_load(pc - 1), 1'b0);
            if (hold_after_reset.exists(reset_index)) ready_mode = READY_LOW;
          end else begin
            ring_reset(argument);
          end
        end
        4'd10: begin
          report_hold = argument != 0;
          hold_release_blocked = argument;
        end
        4'd11: load_capture(data);
        4'd12: begin
          if (report_hold) fail("core reset while rpt_ready is held low");
          reset_index = pc;
          core_reset(argument, 1'b0, 0, follows_ring_load(pc), 1'b1);
          if (hold_after_reset.exists(reset_index)) ready_mode = READY_LOW;
        end
        default: fail($sformatf("unknown command %h", command));
      endcase
      pc++;
    end
  end

  task automatic finish_run();
    if (report_hold) fail("the run ends with rpt_ready held low");
    wait_ports_empty();
    while (expected_next < expected_count) @(negedge clk_core);
    core_cycles(400);

    if (port_violations != 0) fail($sformatf("%0d port violations", port_violations));
    if (smp_transfers != samples_queued || srs_transfers != soundings_queued)
      fail($sformatf("%0d sample and %0d sounding transfers seen for %0d and %0d words queued",
                     smp_transfers, srs_transfers, samples_queued, soundings_queued));
    if (rpt_transfers != expected_next + words_before_reset)
      fail($sformatf("%0d report transfers seen for %0d words taken", rpt_transfers, expected_next + words_before_reset));
    if (workload) begin
      if (span_figure_count != 13) fail("no captured status word covers a symbol with 13 UE-symbols");
      if (span_figure_cycles % (span_figure_count - 1) == 0)
        $display("FIGURE ue_symbol_cycles %0d", span_figure_cycles / (span_figure_count - 1));
      else
        $display("FIGURE ue_symbol_cycles %0.3f", real'(span_figure_cycles) / (span_figure_count - 1));
    end
    if (words_before_reset != 0) $display("%0d report words before the first core reset ended were not compared", words_before_reset);
    $display("transfers: smp %0d, srs %0d, rpt %0d, ring shifts %0d; %0d status words compared; %0d core and %0d ring resets",
             smp_transfers, srs_transfers, rpt_transfers, ring_shifts, captures_compared, core_reset_count, ring_reset_count);
    $display("BENCH PASS");
    $finish;
    forever @(negedge clk_core);
  endtask
endmodule
