module reset_x_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CORE_HIGH = 0.470ns;
  localparam realtime CORE_LOW = 0.471ns;
  localparam realtime RING_HALF = 5.0ns;
  localparam int RESET_CYCLES = 4;
  localparam int CORE_SETTLE = 64;
  localparam int RING_SETTLE = 8;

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

  // clocks
  realtime ring_start;

  initial begin
    forever begin
      #CORE_LOW clk_core = 1'b1;
      #CORE_HIGH clk_core = 1'b0;
    end
  end

  initial begin
    ring_start = $urandom_range(9000, 1000) * 1ps;
    #ring_start;
    forever #RING_HALF clk_ring = !clk_ring;
  end

  // output checks
  bit core_checked = 1'b0;
  bit ring_checked = 1'b0;
  string phase = "first release";

  task automatic fail(string name);
    $display("XCHECK FAIL %s %0t", name, $realtime);
    $error("%s is unknown after the %s", name, phase);
    $finish;
  endtask

  task automatic check_outputs();
    if (core_checked) begin
      if ($isunknown(smp_ready)) fail("smp_ready");
      if ($isunknown(srs_ready)) fail("srs_ready");
      if ($isunknown(rpt_valid)) fail("rpt_valid");
      if ($isunknown(rpt_last)) fail("rpt_last");
      if (rpt_valid === 1'b1 && $isunknown(rpt_data)) fail("rpt_data");
      if ($isunknown(scan_out)) fail("scan_out");
    end
    if (ring_checked && $isunknown(ring_so)) fail("ring_so");
  endtask

  always @(negedge clk_core) check_outputs();
  always @(negedge clk_ring) check_outputs();

  // resets
  task automatic pulse_core_reset();
    #($urandom_range(900, 10) * 1ps);
    rst_core_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk_core);
    #($urandom_range(900, 10) * 1ps);
    rst_core_n = 1'b1;
  endtask

  task automatic pulse_ring_reset();
    #($urandom_range(9000, 100) * 1ps);
    rst_ring_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk_ring);
    #($urandom_range(9000, 100) * 1ps);
    rst_ring_n = 1'b1;
  endtask

  task automatic settle();
    fork
      repeat (CORE_SETTLE) @(posedge clk_core);
      repeat (RING_SETTLE) @(posedge clk_ring);
    join
  endtask

  initial begin
    $timeformat(-12, 0, "ps", 0);

    // both resets from power-up, each released after its own minimum
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk_core);
        #($urandom_range(900, 10) * 1ps);
        rst_core_n = 1'b1;
        core_checked = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge clk_ring);
        #($urandom_range(9000, 100) * 1ps);
        rst_ring_n = 1'b1;
        ring_checked = 1'b1;
      end
    join
    settle();

    // core reset alone, ring running
    phase = "core reset";
    pulse_core_reset();
    settle();

    // ring reset alone
    phase = "ring reset";
    pulse_ring_reset();
    settle();

    $display("XCHECK PASS");
    $finish;
  end

endmodule
