module pucch_rx_port_check (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic        scan_mode,
  input  logic        smp_valid,
  input  logic        smp_ready,
  input  logic        srs_valid,
  input  logic        srs_ready,
  input  logic        rpt_valid,
  input  logic        rpt_ready,
  input  logic [63:0] rpt_data,
  input  logic        rpt_last,
  input  logic        ring_shift,
  input  logic        ring_so,
  output int          smp_transfers,
  output int          srs_transfers,
  output int          rpt_transfers,
  output int          ring_shifts,
  output int          violations
);
  timeunit 1ns;
  timeprecision 1ps;

  int core_edges_in_reset;
  int core_edges_since_release;
  int core_ready_from;
  int ring_edges_in_reset;
  int core_judged_from;
  int ring_judged_from;
  logic rpt_held;
  logic [64:0] rpt_held_word;

  initial begin
    smp_transfers = 0;
    srs_transfers = 0;
    rpt_transfers = 0;
    ring_shifts = 0;
    violations = 0;
    core_edges_in_reset = 0;
    core_edges_since_release = 0;
    core_ready_from = 3;
    ring_edges_in_reset = 0;
    core_judged_from = 2;
    ring_judged_from = 2;
    rpt_held = 1'b0;
    rpt_held_word = '0;
  end

  task automatic violation(string reason);
    violations++;
    $display("BENCH FAIL port check at %0t ps: %s", $time, reason);
    $error("port check: %s", reason);
  endtask

  // reset edge bookkeeping
  always @(posedge clk_core) begin
    if (rst_core_n !== 1'b1) begin
      core_edges_in_reset <= core_edges_in_reset + 1;
      core_edges_since_release <= 0;
    end else begin
      core_edges_in_reset <= 0;
      core_edges_since_release <= core_edges_since_release + 1;
    end
  end

  always @(posedge clk_ring) begin
    if (rst_ring_n !== 1'b1) ring_edges_in_reset <= ring_edges_in_reset + 1;
    else ring_edges_in_reset <= 0;
  end

  // the bench drives inputs at the falling edge and resets a quarter period after the rising edge, and
  // outputs move only after a rising edge, so the values seen just after the falling edge are the ones
  // the next rising edge samples
  always @(negedge clk_core) begin
    #1ps;
    if (rst_core_n !== 1'b1) begin
      if (core_edges_in_reset >= core_judged_from) begin
        if (smp_valid === 1'b1 && smp_ready !== 1'b0) violation("smp_ transfer while rst_core_n is asserted");
        if (srs_valid === 1'b1 && srs_ready !== 1'b0) violation("srs_ transfer while rst_core_n is asserted");
        if (rpt_valid !== 1'b0 && rpt_ready === 1'b1) violation("rpt_ transfer while rst_core_n is asserted");
        if (smp_ready !== 1'b0) violation("smp_ready is not 0 during the core reset");
        if (srs_ready !== 1'b0) violation("srs_ready is not 0 during the core reset");
        if (rpt_valid !== 1'b0) violation("rpt_valid is not 0 during the core reset");
      end
      rpt_held = 1'b0;
    end else begin
      if (core_edges_since_release < core_ready_from) begin
        if (smp_ready !== 1'b0) violation($sformatf("smp_ready is 1 after %0d edges of clk_core since the reset", core_edges_since_release));
        if (srs_ready !== 1'b0) violation($sformatf("srs_ready is 1 after %0d edges of clk_core since the reset", core_edges_since_release));
      end

      if (rpt_held) begin
        if (rpt_valid !== 1'b1) violation("rpt_valid fell without a transfer");
        else if ({rpt_last, rpt_data} !== rpt_held_word) violation("rpt_data or rpt_last changed while waiting for rpt_ready");
      end

      if (smp_valid === 1'b1 && smp_ready === 1'b1) smp_transfers++;
      if (srs_valid === 1'b1 && srs_ready === 1'b1) srs_transfers++;
      if (rpt_valid === 1'b1 && rpt_ready === 1'b1) rpt_transfers++;

      if (rpt_valid === 1'b1 && rpt_ready !== 1'b1) begin
        rpt_held = 1'b1;
        rpt_held_word = {rpt_last, rpt_data};
      end else begin
        rpt_held = 1'b0;
      end
    end
  end

  // the start-up reset may only act at the first clock edges, from a random state, but any later reset
  // is judged from the moment it is asserted
  always @(negedge rst_core_n) begin
    if ($time > 0) begin
      core_judged_from = 0;
      #1ps;
      if (smp_ready !== 1'b0 || srs_ready !== 1'b0 || rpt_valid !== 1'b0)
        violation("smp_ready, srs_ready and rpt_valid are not all 0 right after the core reset is asserted");
    end
  end

  // a release in scan mode bypasses the synchronizer, so the ready outputs may rise at the first clk_core edge.
  // they are then held only to 0 while rst_core_n is low and up to that edge.
  always @(posedge rst_core_n) core_ready_from = scan_mode === 1'b1 ? 1 : 3;

  always @(posedge smp_ready) begin
    if (rst_core_n === 1'b0 && core_edges_in_reset >= core_judged_from) violation("smp_ready rose during the core reset");
  end

  always @(posedge srs_ready) begin
    if (rst_core_n === 1'b0 && core_edges_in_reset >= core_judged_from) violation("srs_ready rose during the core reset");
  end

  always @(negedge rst_ring_n) begin
    if ($time > 0) ring_judged_from = 1;
  end

  always @(negedge clk_ring) begin
    #1ps;
    if (rst_ring_n !== 1'b1 && ring_edges_in_reset >= ring_judged_from && ring_so !== 1'b0) violation("ring_so is not 0 during the ring reset");
    if (rst_ring_n === 1'b1 && ring_shift === 1'b1) ring_shifts++;
  end
endmodule
