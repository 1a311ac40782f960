module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 16;
  localparam int RING_CHAIN = 15;
  localparam realtime CORE_HALF = 5.0ns;
  // the ring clock runs at a rate of its own, so a flop on the wrong clock breaks its chain
  localparam realtime RING_HALF = 6.0ns;

  localparam int LEAD_BITS = 32;
  localparam int TAIL_BITS = 16;
  localparam int PATTERN_BITS = LEAD_BITS + 12 + TAIL_BITS;

  // ports
  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        clk_ring = 1'b0;
  logic        rst_ring_n = 1'b1;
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
  logic        scan_en = 1'b1;
  logic        scan_mode = 1'b1;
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
  initial forever #CORE_HALF clk_core = !clk_core;
  initial forever #RING_HALF clk_ring = !clk_ring;

  // chain lengths and parities from the netlist
  logic [16:0] chain_words [CHAINS];
  string chain_file;

  // 0011 repeated, a marker, the chain number, 0011 again
  function automatic logic pattern_bit(int chain, int index);
    logic [11:0] marker = {8'b1110_1000, 4'(chain)};
    if (index < 0 || index >= PATTERN_BITS) return 1'b0;
    if (index < LEAD_BITS) return index % 4 >= 2;
    if (index < LEAD_BITS + 12) return marker[11 - (index - LEAD_BITS)];
    return (index - LEAD_BITS - 12) % 4 >= 2;
  endfunction

  bit loaded = 1'b0;
  int failures = 0;
  int chains_done = 0;
  string report [CHAINS];

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    initial begin
      int length;
      logic parity;
      logic expected;
      logic seen;

      wait (loaded);
      {parity, length} = {chain_words[chain][16], 32'(chain_words[chain][15:0])};

      // drive on the falling edge, compare just before the rising one
      if ($isunknown(chain_words[chain]) || length == 0) begin
        report[chain] = $sformatf("SCAN FAIL chain %0d has no length in %s", chain, chain_file);
      end else begin
        for (int cycle = 0; cycle < length + PATTERN_BITS; cycle++) begin
          if (chain == RING_CHAIN) @(negedge clk_ring);
          else @(negedge clk_core);
          seen = scan_out[chain];
          expected = pattern_bit(chain, cycle - length) ^ parity;
          if (cycle >= length && seen !== expected && report[chain] == "") begin
            report[chain] = $sformatf("SCAN FAIL chain %0d bit %0d of the pattern: scan_out %b, expected %b (length %0d, parity %0d) at %0t",
                                      chain, cycle - length, seen, expected, length, parity, $realtime);
          end
          scan_in[chain] = pattern_bit(chain, cycle);
        end
      end
      if (report[chain] != "") failures++;
      chains_done++;
    end
  end

  initial begin
    $timeformat(-12, 0, "ps", 0);
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("SCAN FAIL no +chains= description given");
      $error("no chain description");
      $finish;
    end
    foreach (chain_words[chain]) chain_words[chain] = 'x;
    $readmemh(chain_file, chain_words);
    loaded = 1'b1;
    wait (chains_done == CHAINS);
    foreach (report[chain]) if (report[chain] != "") $display("%s", report[chain]);
    if (failures > 0) begin
      $error("%0d of %0d chains failed", failures, CHAINS);
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
