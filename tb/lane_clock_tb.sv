package lane_clock_pkg;
  localparam int LANES = 6;

  // gated clock edges and probes found, per lane
  int edges [LANES];
  int probes [LANES];

  // the lane number from the probe's path, or -1 for the other gates
  function automatic int lane_of(string path);
    string key;
    int lane;
    int index;
    key = "g_lane[";
    for (int start = 0; start + key.len() <= path.len(); start++) begin
      if (path.substr(start, start + key.len() - 1) == key) begin
        lane = 0;
        index = start + key.len();
        while (index < path.len() && path[index] >= "0" && path[index] <= "9") begin
          lane = 10 * lane + (path[index] - "0");
          index++;
        end
        if (index > start + key.len() && index < path.len() && path[index] == "]") return lane;
        return -1;
      end
    end
    return -1;
  endfunction
endpackage

module lane_clock_probe (
  input logic GCLK
);
  timeunit 1ns;
  timeprecision 1ps;

  import lane_clock_pkg::*;

  int lane = -1;

  initial begin
    lane = lane_of($sformatf("%m"));
    if (lane >= LANES) lane = -1;
    if (lane >= 0) probes[lane]++;
  end

  always @(posedge GCLK) if (lane >= 0) edges[lane]++;
endmodule

module lane_clock_monitor (
  input logic clk_core,
  input logic rst_core_n,
  input logic scan_en
);
  timeunit 1ns;
  timeprecision 1ps;

  import lane_clock_pkg::*;

  localparam int FULL_BURST = 34;
  localparam int SHORT_BURST = 28;
  localparam int TAIL = FULL_BURST - SHORT_BURST;
  localparam int HISTORY = TAIL + 2;
  localparam int FEWEST_PRBS = 10;
  localparam int MOST_PRBS = 11;
  localparam int RESET_STAGES = 2;
  localparam int REPORT_LIMIT = 10;

  // lanes with a PRB in pass 1 on every interlace, on interlace 0 only, or never
  typedef enum {PASS_ALWAYS, PASS_SOMETIMES, PASS_NEVER} pass_kind_t;

  function automatic pass_kind_t pass_kind(int lane);
    if (LANES + lane < FEWEST_PRBS) return PASS_ALWAYS;
    if (LANES + lane < MOST_PRBS) return PASS_SOMETIMES;
    return PASS_NEVER;
  endfunction

  function automatic int shortest_burst(int lane);
    return (pass_kind(lane) == PASS_ALWAYS) ? FULL_BURST : SHORT_BURST;
  endfunction

  // bit 0 is the latest edge of clk_core, bit k the edge k cycles earlier
  logic [HISTORY-1:0] clocked [LANES];
  logic [HISTORY-1:0] quiet = '1;
  int seen [LANES];
  int burst [LANES];
  bit burst_clean [LANES];
  int shortest [LANES];
  int bursts_judged [LANES];

  int cycle = 0;
  int reset_hold = 0;
  bit scan_before = 1'b0;
  int cycles_judged = 0;
  int starts_judged = 0;
  int stops_judged = 0;
  int stops_lane_full [LANES];
  int violations = 0;

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      clocked[lane] = '0;
      seen[lane] = 0;
      burst[lane] = 0;
      burst_clean[lane] = 1'b0;
      shortest[lane] = 0;
      bursts_judged[lane] = 0;
      stops_lane_full[lane] = 0;
    end
  end

  function automatic void violation(string reason);
    violations++;
    if (violations <= REPORT_LIMIT) $display("BENCH FAIL lane clocks, cycle %0d: %s", cycle, reason);
  endfunction

  // one probe on each lane gate
  initial begin
    @(negedge clk_core);
    for (int lane = 0; lane < LANES; lane++)
      if (probes[lane] != 1) violation($sformatf("%0d probes found on the gate of lane %0d", probes[lane], lane));
  end

  always @(negedge clk_core) begin
    int delta;
    bit scan_now;
    bit judged;
    logic [HISTORY-1:0] never_stop;
    cycle++;

    // the core reset is released through two flops, so the gates can take reset edges for up to
    // three cycles after the last low sample of rst_core_n
    scan_now = scan_en !== 1'b0;
    if (rst_core_n !== 1'b1) reset_hold = RESET_STAGES + 1;
    else if (reset_hold > 0) reset_hold--;
    quiet = {quiet[HISTORY-2:0], rst_core_n !== 1'b1 || reset_hold > 0 || scan_now || scan_before};
    scan_before = scan_now;

    for (int lane = 0; lane < LANES; lane++) begin
      delta = edges[lane] - seen[lane];
      seen[lane] = edges[lane];
      if (delta > 1) violation($sformatf("lane %0d clock rose %0d times in one cycle of clk_core", lane, delta));
      clocked[lane] = {clocked[lane][HISTORY-2:0], delta != 0};
    end
    judged = !quiet[0];
    if (judged) cycles_judged++;

    // lanes that share a schedule
    if (judged) begin
      for (int lane = 1; lane < LANES; lane++) begin
        if (pass_kind(lane) == PASS_ALWAYS && clocked[lane][0] != clocked[0][0])
          violation($sformatf("lane %0d clock %s in a cycle where lane 0 clock %s", lane,
                              clocked[lane][0] ? "rose" : "stayed low", clocked[0][0] ? "rose" : "stayed low"));
        if (clocked[lane][0] && !clocked[lane - 1][0])
          violation($sformatf("lane %0d clock rose in a cycle where lane %0d clock stayed low", lane, lane - 1));
      end
    end

    // a start pulse opens every gate
    if (judged && !quiet[1]) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (clocked[lane][0] && !clocked[lane][1]) begin
          starts_judged++;
          for (int other = 0; other < LANES; other++)
            if (!clocked[other][0])
              violation($sformatf("lane %0d clock started and lane %0d clock did not rise", lane, other));
          break;
        end
      end
    end

    // burst lengths
    for (int lane = 0; lane < LANES; lane++) begin
      if (clocked[lane][0]) begin
        if (!clocked[lane][1]) begin
          burst[lane] = 1;
          burst_clean[lane] = !quiet[0] && !quiet[1];
        end else begin
          burst[lane]++;
          burst_clean[lane] &= !quiet[0];
        end
      end else if (clocked[lane][1] && burst_clean[lane] && judged) begin
        bursts_judged[lane]++;
        if (shortest[lane] == 0 || burst[lane] < shortest[lane]) shortest[lane] = burst[lane];
        if (burst[lane] < shortest_burst(lane))
          violation($sformatf("lane %0d clock gave a burst of %0d edges, fewer than %0d",
                              lane, burst[lane], shortest_burst(lane)));
      end
    end

    // where lane 0 stops, a lane idle in pass 1 stopped six edges earlier
    never_stop = HISTORY'(1) << (TAIL + 1);
    if (clocked[0][1] && !clocked[0][0] && quiet == '0) begin
      stops_judged++;
      for (int lane = 1; lane < LANES; lane++) begin
        if (clocked[lane] == clocked[0]) stops_lane_full[lane]++;
        if (pass_kind(lane) == PASS_NEVER && clocked[lane] != never_stop)
          violation($sformatf("lane %0d clock edges %b over the last %0d cycles where lane 0 stopped, expected %b",
                              lane, clocked[lane], HISTORY, never_stop));
        if (pass_kind(lane) == PASS_SOMETIMES && clocked[lane] != never_stop && clocked[lane] != clocked[0])
          violation($sformatf("lane %0d clock edges %b over the last %0d cycles where lane 0 stopped, expected %b or %b",
                              lane, clocked[lane], HISTORY, never_stop, clocked[0]));
      end
    end
  end

  // the verdict is printed again after the lane lines so that it stays last. it follows the
  // monitor's own count, because the main bench prints its pass line before the final blocks run
  final begin
    if (stops_judged == 0) violation("lane 0 clock never stopped outside reset and scan");
    $display("lane clocks: %0d cycles of clk_core, %0d judged, %0d starts and %0d lane 0 stops judged",
             cycle, cycles_judged, starts_judged, stops_judged);
    for (int lane = 0; lane < LANES; lane++)
      $display("lane %0d: %0d clock edges, %0d bursts judged (shortest %0d), ran up to %0d of the lane 0 stops",
               lane, edges[lane], bursts_judged[lane], shortest[lane], lane == 0 ? stops_judged : stops_lane_full[lane]);
    if (violations == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d lane clock violations", violations);
  end
endmodule

module lane_clock_tb;
  timeunit 1ns;
  timeprecision 1ps;

  pucch_rx_tb bench ();

  lane_clock_monitor lane_clock (
    .clk_core(bench.dut.clk_core),
    .rst_core_n(bench.dut.rst_core_n),
    .scan_en(bench.dut.scan_en)
  );

  // the gate cell keeps its instance name in the flattened netlist, unlike the nets around it
  bind ICGx1_ASAP7_75t_R lane_clock_probe lane_probe (.GCLK);
endmodule
