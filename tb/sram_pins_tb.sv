package sram_pins_pkg;
  localparam int WRAPPERS = 8;
  localparam int REPORT_LIMIT = 10;

  logic        ce_pin [WRAPPERS][2];
  logic        we_pin [WRAPPERS][2];
  logic [6:0]  addr_pin [WRAPPERS][2];
  logic [63:0] wd_pin [WRAPPERS][2];
  int probes [WRAPPERS][2];
  string stray [$];

  function automatic string wrapper_name(int wrapper);
    if (wrapper < 6) return $sformatf("u_bank[%0d].u_sram", wrapper);
    if (wrapper == 6) return "u_est_bank";
    return "u_snd_bank";
  endfunction

  // wrapper and half from the probe's path, with a flat netlist's escapes dropped, or -1
  function automatic int slot_of(string path, output int half);
    string plain;
    string tail;
    plain = "";
    half = -1;
    for (int index = 0; index < path.len(); index++)
      if (path[index] != "\\" && path[index] != " ") plain = {plain, string'(path[index])};
    for (int wrapper = 0; wrapper < WRAPPERS; wrapper++)
      for (int side = 0; side < 2; side++) begin
        tail = $sformatf(".%s.u_ram%0d.pins", wrapper_name(wrapper), side);
        if (plain.len() > tail.len() && plain.substr(plain.len() - tail.len(), plain.len() - 1) == tail) begin
          half = side;
          return wrapper;
        end
      end
    return -1;
  endfunction
endpackage

module sram_pins_probe (
  input logic        ce_in,
  input logic        we_in,
  input logic [6:0]  addr_in,
  input logic [63:0] wd_in
);
  import sram_pins_pkg::*;

  int wrapper = -1;
  int half = -1;

  initial begin
    wrapper = slot_of($sformatf("%m"), half);
    if (wrapper >= 0) probes[wrapper][half]++;
    else stray.push_back($sformatf("%m"));
  end

  always @(ce_in, we_in, addr_in, wd_in) begin
    if (wrapper >= 0) begin
      ce_pin[wrapper][half] = ce_in;
      we_pin[wrapper][half] = we_in;
      addr_pin[wrapper][half] = addr_in;
      wd_pin[wrapper][half] = wd_in;
    end
  end
endmodule

module sram_pins_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import sram_pins_pkg::*;

  localparam int CLOSING_CYCLES = 400;

  pucch_rx_tb bench ();

  bind fakeram7_128x64 sram_pins_probe pins (.ce_in, .we_in, .addr_in, .wd_in);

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

  int violations = 0;
  int writes_compared = 0;

  function automatic void violation(string reason);
    violations++;
    if (violations <= REPORT_LIMIT) $display("BENCH FAIL sram pins, time %0t ps: %s", $time, reason);
  endfunction

  // both halves of a wrapper take the same write pins, so in a write to one half the other's show the wrapper's
  // ports
  always @(posedge bench.clk_core) begin
    for (int wrapper = 0; wrapper < WRAPPERS; wrapper++)
      for (int side = 0; side < 2; side++)
        if (ce_pin[wrapper][side] === 1'b1 && we_pin[wrapper][side] === 1'b1) begin
          writes_compared++;
          if (ce_pin[wrapper][1 - side] !== 1'b0 || we_pin[wrapper][1 - side] !== 1'b1
              || addr_pin[wrapper][1 - side] !== addr_pin[wrapper][side]
              || wd_pin[wrapper][1 - side] !== wd_pin[wrapper][side])
            violation($sformatf("%s.u_ram%0d writes %h to word %0d, where the other half shows ce %b, we %b, word %0d, data %h",
                                wrapper_name(wrapper), side, wd_pin[wrapper][side], addr_pin[wrapper][side],
                                ce_pin[wrapper][1 - side], we_pin[wrapper][1 - side], addr_pin[wrapper][1 - side],
                                wd_pin[wrapper][1 - side]));
        end
  end

  final begin
    string failure;
    failure = main_failure();
    for (int wrapper = 0; wrapper < WRAPPERS; wrapper++)
      for (int side = 0; side < 2; side++)
        if (probes[wrapper][side] != 1)
          violation($sformatf("%0d probes on %s.u_ram%0d", probes[wrapper][side], wrapper_name(wrapper), side));
    foreach (stray[index]) violation($sformatf("probe of no known path: %s", stray[index]));
    $display("sram pins: %0d writes compared", writes_compared);
    if (failure != "") $display("BENCH FAIL main bench: %s", failure);
    if (violations == 0 && failure == "") $display("BENCH PASS");
    else $display("BENCH FAIL %0d sram pin violations", violations);
  end
endmodule
