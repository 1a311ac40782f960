// the part's macros and their bind come from sram_clock_<cell>.sv, compiled ahead of this file
package sram_clock_pkg;
  localparam int MACROS = sram_clock_macros::MACROS;

  // clean rising edges, other rises through x or z, probes found and ce_in, per macro
  int edges [MACROS];
  int unknown_edges [MACROS];
  int probes [MACROS];
  logic enable [MACROS];
  string stray_probes [$];

  function automatic string macro_name(int macro);
    return sram_clock_macros::macro_name(macro);
  endfunction

  // the macro from the probe's own path, or -1. A flat netlist names the macro \u_bank[0].u_sram.u_ram with
  // the escape and its closing blank, so both are dropped before the path is compared.
  function automatic int macro_of(string path);
    string plain;
    string tail;
    int last_dot;
    plain = "";
    for (int index = 0; index < path.len(); index++)
      if (path[index] != "\\" && path[index] != " ") plain = {plain, string'(path[index])};
    last_dot = -1;
    for (int index = 0; index < plain.len(); index++) if (plain[index] == ".") last_dot = index;
    if (last_dot <= 0) return -1;
    plain = plain.substr(0, last_dot - 1);
    for (int macro = 0; macro < MACROS; macro++) begin
      tail = {".", macro_name(macro)};
      if (plain.len() > tail.len() && plain.substr(plain.len() - tail.len(), plain.len() - 1) == tail) return macro;
    end
    return -1;
  endfunction
endpackage

module sram_clock_probe (
  input logic clk,
  input logic ce_in
);
  timeunit 1ns;
  timeprecision 1ps;

  import sram_clock_pkg::*;

  int macro = -1;
  logic clock_before = 1'bx;

  initial begin
    macro = macro_of($sformatf("%m"));
    if (macro >= 0) probes[macro]++;
    else stray_probes.push_back($sformatf("%m"));
  end

  always @(clk) begin
    if (macro >= 0) begin
      if (clk === 1'b1 && clock_before === 1'b0) edges[macro]++;
      else if (clk !== 1'b0) unknown_edges[macro]++;
    end
    clock_before = clk;
  end

  always @(ce_in) if (macro >= 0) enable[macro] = ce_in;
endmodule

module sram_clock_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import sram_clock_pkg::*;

  localparam int RESET_STAGES = 2;
  localparam int REPORT_LIMIT = 10;
  localparam int CLOSING_CYCLES = 400;

  pucch_rx_tb bench ();

  sram_clock_bind macro_binds ();

  // scan shift for the first rising edge
  // scan_en falls a quarter period after that edge, as the main bench moves its resets. At the next edge the core
  // reset is still asserted and clears whatever the chains shifted, before the port check starts to judge.
  initial begin
    bench.scan_en = 1'b1;
    @(posedge bench.clk_core);
    #(bench.period_ns / 4.0);
    bench.scan_en = 1'b0;
  end

  // values at the last sample, which the next rising edge of clk_core takes
  logic access [MACROS];
  logic scan_sampled = 1'bx;
  bit reset_sampled = 1'b1;
  int seen [MACROS];
  int seen_unknown [MACROS];

  int access_cycles [MACROS];
  int scan_cycles [MACROS];
  int judged [MACROS];
  int unjudged [MACROS];
  int cycle = 0;
  int reset_cycles = 0;
  int reset_hold = 0;
  bit probes_checked = 1'b0;
  int violations = 0;

  function automatic void violation(string reason);
    violations++;
    if (violations <= REPORT_LIMIT) $display("BENCH FAIL sram clocks, cycle %0d: %s", cycle, reason);
  endfunction

  function automatic void check_probes();
    probes_checked = 1'b1;
    for (int macro = 0; macro < MACROS; macro++)
      if (probes[macro] != 1) violation($sformatf("%0d probes found on %s", probes[macro], macro_name(macro)));
    foreach (stray_probes[index]) violation($sformatf("probe on a macro of no known path: %s", stray_probes[index]));
  endfunction

  function automatic void take_sample();
    bit in_reset;
    in_reset = bench.dut.rst_core_n !== 1'b1;
    if (in_reset) reset_hold = RESET_STAGES + 1;
    else if (reset_hold > 0) reset_hold--;
    reset_sampled = in_reset || reset_hold > 0;
    scan_sampled = bench.dut.scan_en;
    for (int macro = 0; macro < MACROS; macro++) begin
      access[macro] = enable[macro];
      seen[macro] = edges[macro];
      seen_unknown[macro] = unknown_edges[macro];
    end
  endfunction

  // edges of the cycle that ended, against ce_in and scan_en sampled at its start
  // a cycle whose expectation is unknown is judged only outside the core reset, where it is a violation
  function automatic void judge_cycle();
    int rises;
    int unknown;
    logic expected;
    cycle++;
    if (reset_sampled) reset_cycles++;
    for (int macro = 0; macro < MACROS; macro++) begin
      rises = edges[macro] - seen[macro];
      unknown = unknown_edges[macro] - seen_unknown[macro];
      expected = access[macro] | scan_sampled;
      if (access[macro] === 1'b1) access_cycles[macro]++;
      if (scan_sampled === 1'b1) scan_cycles[macro]++;
      if ($isunknown(expected)) begin
        if (reset_sampled) unjudged[macro]++;
        else violation($sformatf("%s has ce_in %b and scan_en %b outside the core reset",
                                 macro_name(macro), access[macro], scan_sampled));
      end else begin
        judged[macro]++;
        if (unknown != 0)
          violation($sformatf("%s clock went through x or z %0d times with ce_in %b and scan_en %b",
                              macro_name(macro), unknown, access[macro], scan_sampled));
        else if (rises != int'(expected))
          violation($sformatf("%s clock rose %0d times with ce_in %b and scan_en %b",
                              macro_name(macro), rises, access[macro], scan_sampled));
      end
    end
  endfunction

  // ce_in moves only just after a rising edge, so the falling edge is clear of it in zero-delay runs
  initial begin
    #1ps;
    take_sample();
    forever begin
      @(negedge bench.dut.clk_core);
      if (!probes_checked) check_probes();
      judge_cycle();
      take_sample();
    end
  end

  // the main bench's verdict
  // its pass line is printed only at the end of its command stream, when the ports have drained, every expected
  // word has arrived and 400 cycles more have passed without a failure, so the falling edges of that stretch are
  // counted here. A failure stops the run at once, before the next count.
  int closing = 0;

  always @(negedge bench.clk_core) begin
    #1ps;
    if (bench.stim_count > 0 && bench.pc == bench.stim_count - 1 && bench.smp_queue.size() == 0
        && bench.srs_queue.size() == 0 && bench.expected_next >= bench.expected_count)
      closing++;
    else
      closing = 0;
  end

  function automatic string main_failure();
    if (closing < CLOSING_CYCLES)
      return $sformatf("it ended %0d cycles into the %0d that close a passing run", closing, CLOSING_CYCLES);
    if (bench.rpt_fire) return "a report word was taken in its last cycle";
    if (bench.report_hold) return "rpt_ready is held low at its end";
    if (bench.port_violations != 0) return $sformatf("%0d port violations", bench.port_violations);
    if (bench.expected_next != bench.expected_count)
      return $sformatf("%0d of %0d report words taken", bench.expected_next, bench.expected_count);
    if (bench.smp_transfers != bench.samples_queued || bench.srs_transfers != bench.soundings_queued)
      return "transfers differ from the words queued";
    if (bench.rpt_transfers != bench.expected_next + bench.words_before_reset)
      return "report transfers differ from the words taken";
    if (bench.workload && bench.span_figure_count != 13) return "no status word covers 13 UE-symbols";
    return "";
  endfunction

  // the verdict is printed after the main bench's own, so that it stays last
  final begin
    string failure;
    if (!probes_checked && $time == 0) violation("the run ended at time 0, before the probes were counted");
    else if (!probes_checked) check_probes();
    failure = main_failure();
    $display("sram clocks: %0d cycles of clk_core, %0d of them in or just after a core reset", cycle, reset_cycles);
    for (int macro = 0; macro < MACROS; macro++)
      $display("sram clock %s: %0d edges, %0d access cycles, %0d scan cycles, %0d cycles judged, %0d left in reset",
               macro_name(macro), edges[macro], access_cycles[macro], scan_cycles[macro], judged[macro],
               unjudged[macro]);
    if (failure != "") $display("BENCH FAIL main bench: %s", failure);
    if (violations == 0 && failure == "") $display("BENCH PASS");
    else $display("BENCH FAIL %0d sram clock violations%s", violations, failure == "" ? "" : ", main bench failed");
  end
endmodule
