module sram_wrapper_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int WORDS = 256;
  localparam int REPORT_LIMIT = 10;

  real period_ns = 1.0;
  int seed = 1;
  int cycles = 20000;

  logic        clk = 1'b0;
  logic        test_en = 1'b0;
  logic        ce = 1'b0;
  logic        we = 1'b0;
  logic [7:0]  addr = '0;
  logic [63:0] wdata = '0;
  logic [63:0] rdata;
  logic [63:0] rdata_ref;

  sram_256x64 dut (
    .clk(clk),
    .test_en(test_en),
    .ce(ce),
    .we(we),
    .addr(addr),
    .wdata(wdata),
    .rdata(rdata)
  );

  sram_256x64_ref ref_wrapper (
    .clk(clk),
    .test_en(test_en),
    .ce(ce),
    .we(we),
    .addr(addr),
    .wdata(wdata),
    .rdata(rdata_ref)
  );

  // stimulus from a generator of the bench's own, so that every simulator runs the same accesses
  logic [63:0] state;

  function automatic logic [63:0] draw();
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction

  function automatic int below(int limit);
    return int'(draw() % 64'(limit));
  endfunction

  // the bench's own memory, and which words have been written
  logic [63:0] memory [WORDS];
  bit written [WORDS];

  // the word that both wrappers must show until the next access, or x after an idle edge in scan
  bit expect_valid = 1'b0;
  bit expect_unknown = 1'b0;

  // a two-state simulator holds no x, so it cannot judge the read data after an idle scan edge
  logic unknown_probe = 'x;
  bit four_state;
  initial four_state = (unknown_probe === 1'bx);
  logic [63:0] expected;
  bit last_read = 1'b0;
  int last_half = -1;
  logic [7:0] last_word;
  bit last_write = 1'b0;

  int cycle = 0;
  int compared = 0;
  int mismatches = 0;
  int reads [2];
  int writes [2];
  int idles = 0;
  int crossings = 0;
  int read_crossings = 0;
  int idle_after_read = 0;
  int scan_cycles = 0;
  int scan_reads [2];
  int scan_idles [2];
  int compared_unknown = 0;

  function automatic void mismatch(string reason);
    mismatches++;
    if (mismatches <= REPORT_LIMIT) $display("BENCH FAIL cycle %0d: %s", cycle, reason);
  endfunction

  // segments of one kind: mixed, back-to-back across the halves, one half, mostly idle
  int segment_left = 0;
  int segment_kind = 0;
  int segment_half = 0;

  // phases without test_en alternate with phases of test_en in random cycles
  int phase_left = 0;
  bit scan_phase = 1'b0;

  task automatic next_access();
    bit access;
    int half;
    if (phase_left == 0) begin
      phase_left = 300 + below(1500);
      scan_phase = cycle == 0 ? 1'(below(2)) : !scan_phase;
    end
    phase_left--;
    test_en = scan_phase && below(2) == 0;

    if (segment_left == 0) begin
      segment_left = 8 + below(40);
      segment_kind = below(4);
      segment_half = below(2);
    end
    segment_left--;

    case (segment_kind)
      0: access = below(10) < 7;
      1: access = 1'b1;
      2: access = below(10) < 8;
      default: access = below(10) < 2;
    endcase

    // idle cycles carry random pins, which neither wrapper may take
    we = draw() & 1;
    addr = 8'(draw());
    wdata = draw();
    ce = access;
    if (!access) return;

    if (segment_kind == 1 && last_half >= 0) half = 1 - last_half;
    else if (segment_kind == 2) half = segment_half;
    else half = below(2);
    addr[7] = half[0];

    // reads go mostly to words already written
    if (!we && below(8) != 0) begin
      int word = int'(addr);
      for (int step = 0; step < 128 && !written[word]; step++) word = {half[0], 7'(word + 1)};
      addr = 8'(word);
    end
  endtask

  // after the rising edge: book the access that the edge took, then drive the next
  task automatic take_edge();
    if (test_en) scan_cycles++;
    if (ce) begin
      int half = int'(addr[7]);
      expect_valid = written[addr];
      expect_unknown = 1'b0;
      expected = memory[addr];
      last_word = addr;
      last_write = we;
      if (last_half >= 0 && half != last_half) begin
        crossings++;
        if (!we) read_crossings++;
      end
      if (we) begin
        writes[half]++;
        memory[addr] = wdata;
        written[addr] = 1'b1;
      end else begin
        reads[half]++;
        if (test_en) scan_reads[half]++;
      end
      last_read = !we;
      last_half = half;
    end else begin
      idles++;
      if (last_read) idle_after_read++;
      last_read = 1'b0;

      // in scan every gate passes the edge while ce_in stays low, so both models drop their read data to x
      if (test_en) begin
        if (last_half >= 0) scan_idles[last_half]++;
        expect_valid = 1'b0;
        expect_unknown = 1'b1;
      end
    end
  endtask

  // read data at the falling edge, after an access to a written word or, bit for bit, after an idle scan edge
  always @(negedge clk) begin
    if (expect_unknown) begin
      if (four_state) begin
        compared_unknown++;
        if (rdata_ref !== 'x)
          mismatch($sformatf("today's wrapper reads %h after an idle scan edge, where x is expected", rdata_ref));
        if (rdata !== rdata_ref)
          mismatch($sformatf("new wrapper reads %h, today's %h after an idle scan edge that followed a %s of word %0d",
                             rdata, rdata_ref, last_write ? string'("write") : string'("read"), last_word));
      end
    end else if (expect_valid) begin
      compared++;
      if (rdata_ref !== expected)
        mismatch($sformatf("today's wrapper reads %h, where word %0d holds %h", rdata_ref, last_word, expected));
      if (rdata !== rdata_ref)
        mismatch($sformatf("new wrapper reads %h, today's %h after a %s of word %0d",
                           rdata, rdata_ref, last_write ? string'("write") : string'("read"), last_word));
    end
  end

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    state = 64'h9e37_79b9_7f4a_7c15 ^ 64'(seed) * 64'h0000_0100_0000_01b3;
    if (state == '0) state = 64'h1;
    $display("wrapper bench: seed %0d, %0d cycles at %.3f ns", seed, cycles, period_ns);

    #(period_ns / 4.0);
    next_access();
    repeat (cycles) begin
      #(period_ns / 4.0) clk = 1'b1;
      cycle++;
      #(period_ns / 4.0);
      take_edge();
      next_access();
      #(period_ns / 4.0) clk = 1'b0;
      #(period_ns / 4.0);
      if (mismatches > REPORT_LIMIT) break;
    end

    $display("accesses: reads %0d and %0d, writes %0d and %0d (halves 0 and 1), %0d idle, %0d changes of half",
             reads[0], reads[1], writes[0], writes[1], idles, crossings);
    $display("reads after the other half %0d, idle cycles after a read %0d, cycles compared %0d",
             read_crossings, idle_after_read, compared);
    $display("scan cycles %0d: reads %0d and %0d, idle %0d and %0d after an access to halves 0 and 1, %0d compared as x",
             scan_cycles, scan_reads[0], scan_reads[1], scan_idles[0], scan_idles[1], compared_unknown);
    if (!four_state) $display("two-state simulation: the read data after idle scan edges was not compared");
    if (mismatches != 0)
      $display("BENCH FAIL %0d read data mismatches in %0d of %0d cycles", mismatches, cycle, cycles);
    else if (cycle != cycles || compared == 0 || reads[0] == 0 || reads[1] == 0 || read_crossings == 0
             || idle_after_read == 0)
      $display("BENCH FAIL the run missed a kind of access that it must hold");
    else if (scan_reads[0] == 0 || scan_reads[1] == 0 || scan_idles[0] == 0 || scan_idles[1] == 0
             || (four_state && compared_unknown == 0))
      $display("BENCH FAIL the run missed a kind of scan cycle that it must hold");
    else
      $display("BENCH PASS");
    $finish;
  end

  // watchdog
  initial begin
    #1ps;
    #(period_ns * (cycles + 100));
    $display("BENCH FAIL watchdog: the run did not end after %0d cycles", cycles + 100);
    $finish;
  end
endmodule
