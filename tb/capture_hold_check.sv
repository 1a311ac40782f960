module capture_hold_check (
  input logic        clk_core,
  input logic        clk_ring,
  input logic        ring_rst,
  input logic        cap_ack,
  input logic [63:0] status_hold,
  input logic        cap_req,
  input logic        cap_ack_sync
);
  timeunit 1ns;
  timeprecision 1ps;

  bit armed = 1'b0;
  bit changed = 1'b0;
  logic ack_before = 1'b0;
  logic [63:0] held;
  realtime ack_time;
  int loads = 0;
  int violations = 0;

  task automatic violation(string what);
    violations++;
    $display("BENCH FAIL capture hold: %s (%0.3f ns, acknowledged at %0.3f ns)", what, $realtime, ack_time);
    $error("capture hold: %s", what);
  endtask

  // a window opens when the core acknowledges an open request. A second acknowledge inside it, after a core
  // reset, keeps the word of the first.
  always @(negedge clk_core) begin
    if (cap_ack === 1'b1 && ack_before !== 1'b1 && cap_req === 1'b1 && !armed) begin
      armed = 1'b1;
      changed = 1'b0;
      held = status_hold;
      ack_time = $realtime;
    end else if (armed && !changed && status_hold !== held) begin
      changed = 1'b1;
      violation($sformatf("status_hold went from %h to %h ahead of the ring's load", held, status_hold));
    end
    ack_before = cap_ack;
  end

  // values ahead of the edge, as the ring's registers take them
  always @(posedge clk_ring) begin
    if (armed && ring_rst === 1'b1) begin
      armed = 1'b0;
    end else if (armed && cap_req === 1'b1 && cap_ack_sync === 1'b1) begin
      loads++;
      if (status_hold !== held && !changed)
        violation($sformatf("the ring loads %h, the core acknowledged %h", status_hold, held));
      armed = 1'b0;
    end else if (armed && cap_req !== 1'b1) begin
      armed = 1'b0;
    end
  end

  final begin
    if (loads == 0) begin
      $display("BENCH FAIL capture hold: no capture load was seen");
      $error("capture hold: no capture load was seen");
    end
  end

endmodule

bind pucch_rx capture_hold_check u_capture_hold_check (
  .clk_core(clk_core),
  .clk_ring(clk_ring),
  .ring_rst(u_ring.rst),
  .cap_ack(u_ue_list.cap_ack),
  .status_hold(u_ue_list.status_hold),
  .cap_req(u_ring.cap_req),
  .cap_ack_sync(u_ring.cap_ack_sync)
);
