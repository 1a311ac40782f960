module capture_reset_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int RING_BITS = 266;
  localparam int STATUS_BITS = 64;
  localparam int LOAD_EDGES = 8;
  localparam int SYMBOL_WORDS = 612;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real RING_OFFSET_NS = 3.217;
  localparam real SCENARIO_LIMIT_NS = 15000.0;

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
  logic        rpt_ready = 1'b1;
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

  // one core reset around one capture. rst_core_n falls a quarter period after the first clk_core edge that
  // comes fall_core core cycles or more after ring edge E(fall_edge), and is held hold_core core cycles, or up to
  // ring edge E(release_ring) when hold_core is 0
  typedef struct {
    int fall_edge;
    int fall_core;
    int hold_core;
    int release_ring;
  } scenario_t;

  scenario_t scenarios [$];

  // run options
  string test_name;
  int seed;
  real period_ns;
  real core_high_ns;
  real core_low_ns;
  bit options_done = 1'b0;

  // bench state
  int ring_edges = 0;
  int e0 = 0;
  real ring_stretch_ns = 0.0;
  logic [RING_BITS-1:0] sr_model = '0;
  bit reset_done;
  realtime release_time;
  int scenario_index = 0;
  int checks_passed = 0;
  int checks_failed = 0;

  function automatic void check(bit ok, string what);
    if (ok) begin
      checks_passed++;
    end else begin
      checks_failed++;
      $display("BENCH FAIL scenario %0d of %s: %s (%0.3f ns)", scenario_index, test_name, what, $realtime);
    end
  endfunction

  function automatic logic [RING_BITS-1:0] random_bits();
    logic [287:0] bits;
    for (int i = 0; i < 288; i += 32) bits[i +: 32] = $urandom;
    return bits[RING_BITS-1:0];
  endfunction

  function automatic string bit_diff(logic [RING_BITS-1:0] seen, logic [RING_BITS-1:0] want, int low, int high);
    int count = 0;
    int first = -1;
    for (int i = low; i <= high; i++) begin
      if (seen[i] !== want[i]) begin
        count++;
        if (first < 0) first = i;
      end
    end
    return $sformatf("%0d of bits %0d..%0d differ, the first at bit %0d", count, high, low, first);
  endfunction

  // options and clocks
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "in_reset";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.941;
    core_high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    core_low_ns = period_ns - core_high_ns;
    void'($urandom(seed));

    case (test_name)
      // capture made while the core is in reset, from 2 ring cycles or about 3 core cycles ahead of E0
      "in_reset": begin
        scenarios.push_back('{-2, 0, 0, 12});
        scenarios.push_back('{-2, 0, 0, 18});
        scenarios.push_back('{-2, 0, 0, 24});
        scenarios.push_back('{-2, 0, 0, 30});
        scenarios.push_back('{0, -3, 4, 0});
        scenarios.push_back('{0, -3, 16, 0});
      end
      // reset after E0 and ahead of E1, first before the core's acknowledge and then after it
      "before_ack": begin
        scenarios.push_back('{0, 0, 0, 12});
        scenarios.push_back('{0, 0, 0, 30});
        scenarios.push_back('{0, 0, 4, 0});
        scenarios.push_back('{0, 0, 16, 0});
        scenarios.push_back('{0, 4, 6, 0});
        scenarios.push_back('{0, 7, 0, 18});
      end
      // reset stepped across the ring cycle after E1
      "after_ack": begin
        scenarios.push_back('{1, 0, 4, 0});
        scenarios.push_back('{1, 2, 6, 0});
        scenarios.push_back('{1, 4, 16, 0});
        scenarios.push_back('{1, 6, 6, 0});
        scenarios.push_back('{1, 8, 4, 0});
        scenarios.push_back('{1, 10, 0, 24});
      end
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $error("unknown test %s", test_name);
        $finish;
      end
    endcase
    options_done = 1'b1;

    fork
      forever begin
        #(core_low_ns) clk_core = 1'b1;
        #(core_high_ns) clk_core = 1'b0;
      end
      begin
        #(RING_OFFSET_NS);
        // a stretched low phase only slows the ring clock, and moves its phase against clk_core
        forever begin
          real stretch;
          clk_ring = 1'b1;
          stretch = ring_stretch_ns;
          ring_stretch_ns = 0.0;
          #(RING_PERIOD_NS / 2.0) clk_ring = 1'b0;
          #(RING_PERIOD_NS / 2.0 + stretch);
        end
      end
    join
  end

  always @(posedge clk_ring) ring_edges++;

  // watchdog
  initial begin
    wait (options_done);
    #(20000.0 + SCENARIO_LIMIT_NS * scenarios.size());
    $display("BENCH FAIL watchdog: %s still running at %0.3f ns, in scenario %0d", test_name, $realtime, scenario_index);
    $error("watchdog");
    $finish;
  end

  // ring controller, one call for each rising edge of clk_ring
  task automatic ring_drive(logic shift, logic capture, logic si);
    @(negedge clk_ring);
    ring_shift = shift;
    ring_capture = capture;
    ring_si = si;
  endtask

  task automatic ring_idle(int edges);
    repeat (edges) ring_drive(1'b0, 1'b0, 1'b0);
  endtask

  // bit i goes in at the i-th edge, and out[i] is ring_so just ahead of it
  task automatic ring_shift_bits(int count, logic [RING_BITS-1:0] data_in, output logic [RING_BITS-1:0] data_out);
    data_out = '0;
    for (int i = 0; i < count; i++) begin
      @(negedge clk_ring);
      data_out[i] = ring_so;
      ring_shift = 1'b1;
      ring_capture = 1'b0;
      ring_si = data_in[i];
      sr_model = {data_in[i], sr_model[RING_BITS-1:1]};
    end
  endtask

  task automatic read_status(output logic [STATUS_BITS-1:0] status);
    logic [RING_BITS-1:0] seen;
    ring_drive(1'b0, 1'b1, 1'b0);
    ring_idle(LOAD_EDGES);
    ring_shift_bits(STATUS_BITS, random_bits(), seen);
    ring_idle(1);
    status = seen[STATUS_BITS-1:0];
  endtask

  function automatic longint word_energy(logic [63:0] word);
    longint sum = 0;
    for (int i = 0; i < 4; i++) begin
      int x;
      x = int'($signed(word[16*i +: 16]));
      x = (x + 8) >>> 4;
      if (x > 2047) x = 2047;
      if (x < -2048) x = -2048;
      sum += longint'(x * x);
    end
    return sum;
  endfunction

  // dropped words, then one whole symbol with a number that matches no occasion
  task automatic send_samples(int dropped, output longint energy);
    int index = 0;
    longint sum = 0;
    logic [63:0] word = {$urandom, $urandom};
    while (index < dropped + SYMBOL_WORDS) begin
      @(negedge clk_core);
      smp_valid = 1'b1;
      smp_first = (index == dropped);
      smp_symbol = 4'd15;
      smp_data = word;
      if (smp_ready === 1'b1) begin
        if (index >= dropped) sum += word_energy(word);
        index++;
        word = {$urandom, $urandom};
      end
    end
    @(negedge clk_core);
    smp_valid = 1'b0;
    smp_first = 1'b0;
    smp_data = '0;
    energy = sum >> 10;
  endtask

  // core reset around the capture at E0
  task automatic core_reset_pulse(scenario_t sc);
    if (sc.fall_core >= 0) begin
      wait (ring_edges == e0 + sc.fall_edge);
      repeat (sc.fall_core) @(posedge clk_core);
    end else begin
      wait (ring_edges == e0 + sc.fall_edge - 1);
      #(RING_PERIOD_NS + (sc.fall_core - 1) * period_ns);
    end
    @(posedge clk_core);
    #(period_ns / 4.0);
    rst_core_n = 1'b0;

    if (sc.hold_core > 0) begin
      repeat (sc.hold_core) @(posedge clk_core);
    end else begin
      wait (ring_edges == e0 + sc.release_ring);
      @(posedge clk_core);
    end
    #(period_ns / 4.0);
    rst_core_n = 1'b1;
    release_time = $realtime;
    reset_done = 1'b1;
  endtask

  function automatic string describe(scenario_t sc);
    string fall;
    string hold;
    if (sc.fall_core < 0) fall = $sformatf("%0d core cycles ahead of E0", -sc.fall_core);
    else if (sc.fall_core == 0 && sc.fall_edge < 0) fall = $sformatf("%0d ring cycles ahead of E0", -sc.fall_edge);
    else fall = $sformatf("E%0d + %0d core cycles", sc.fall_edge, sc.fall_core);
    if (sc.hold_core > 0) hold = $sformatf("held %0d core cycles", sc.hold_core);
    else hold = $sformatf("released at E%0d", sc.release_ring);
    return $sformatf("reset falls at %s, %s", fall, hold);
  endfunction

  task automatic run_scenario(scenario_t sc);
    int dropped;
    longint energy;
    logic [STATUS_BITS-1:0] status_pre;
    logic [STATUS_BITS-1:0] status_post;
    logic [STATUS_BITS-1:0] want_pre;
    logic [RING_BITS-1:0] before_e0;
    logic [RING_BITS-1:0] list;
    logic [RING_BITS-1:0] seen_old;
    logic [RING_BITS-1:0] seen_list;
    string outcome;

    ring_stretch_ns = $urandom_range(9999) / 1000.0;
    dropped = $urandom_range(60, 3);
    send_samples(dropped, energy);
    repeat (300) @(negedge clk_core);

    // undisturbed capture ahead of the reset
    read_status(status_pre);
    want_pre = '0;
    want_pre[7:0] = 8'd1;
    want_pre[31:24] = 8'(dropped);
    want_pre[63:41] = (energy > 64'h7fffff) ? 23'h7fffff : 23'(energy);
    check(status_pre === want_pre,
          $sformatf("status before the reset is %h, expected %h (one symbol, %0d dropped words, energy %0d)",
                    status_pre, want_pre, dropped, energy));

    // capture at E0, no shift at E1..E8, a new list from E9 on and read straight back
    before_e0 = sr_model;
    list = random_bits();
    reset_done = 1'b0;
    ring_idle(1);
    e0 = ring_edges + 3;
    fork
      core_reset_pulse(sc);
    join_none
    ring_idle(1);
    ring_drive(1'b0, 1'b1, 1'b0);
    if (ring_edges != e0 - 1) begin
      $display("BENCH FAIL the capture went out at ring edge %0d, E0 is %0d", ring_edges + 1, e0);
      checks_failed++;
    end
    ring_idle(LOAD_EDGES);
    ring_shift_bits(RING_BITS, list, seen_old);
    ring_shift_bits(RING_BITS, random_bits(), seen_list);
    ring_idle(1);
    wait (reset_done);
    while ($realtime < release_time + 40.0 * period_ns) @(negedge clk_core);

    // undisturbed capture after the reset
    read_status(status_post);
    check(status_post[7:0] === 8'd0 && status_post[40:24] === '0,
          $sformatf("status after the reset is %h, expected no symbol, dropped word, report or waiting list", status_post));
    check(status_post !== status_pre, "the status words before and after the reset are alike");

    check(seen_old[RING_BITS-1:STATUS_BITS] === before_e0[RING_BITS-1:STATUS_BITS],
          $sformatf("sr[265:64] changed across the capture: %s", bit_diff(seen_old, before_e0, STATUS_BITS, RING_BITS - 1)));
    if (seen_old[STATUS_BITS-1:0] === before_e0[STATUS_BITS-1:0]) outcome = "left as it was";
    else if (seen_old[STATUS_BITS-1:0] === status_pre) outcome = "the status before the reset";
    else if (seen_old[STATUS_BITS-1:0] === status_post) outcome = "the status after the reset";
    else outcome = "";
    check(outcome != "",
          $sformatf("sr[63:0] shifted out from E9 is %h, neither its old value %h nor a status word (%h before the reset, %h after)",
                    seen_old[STATUS_BITS-1:0], before_e0[STATUS_BITS-1:0], status_pre, status_post));
    check(seen_list === list,
          $sformatf("the list shifted in from E9 reads back wrong: %s", bit_diff(seen_list, list, 0, RING_BITS - 1)));
    $display("scenario %0d: %s; sr[63:0] %s", scenario_index, describe(sc),
             (outcome != "") ? outcome : "neither as it was nor a status word");
  endtask

  initial begin : run
    logic [RING_BITS-1:0] seen;
    wait (options_done);

    fork
      begin
        repeat (16) @(posedge clk_core);
        #(period_ns / 4.0);
        rst_core_n = 1'b1;
      end
      begin
        repeat (6) @(posedge clk_ring);
        #(RING_PERIOD_NS / 4.0);
        rst_ring_n = 1'b1;
      end
    join
    ring_idle(4);

    // the ring reset clears sr, so a full shift brings out zeros
    scenario_index = 0;
    sr_model = '0;
    ring_shift_bits(RING_BITS, random_bits(), seen);
    ring_idle(1);
    check(seen === '0, $sformatf("sr after the ring reset: %s", bit_diff(seen, '0, 0, RING_BITS - 1)));

    foreach (scenarios[i]) begin
      scenario_index = i + 1;
      run_scenario(scenarios[i]);
    end

    $display("%s: %0d scenarios, %0d checks passed, %0d failed, %0.1f ns", test_name, scenarios.size(), checks_passed,
             checks_failed, $realtime);
    if (checks_failed != 0) begin
      $error("%0d checks failed", checks_failed);
      $finish;
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
