module ring
  import pucch_rx_pkg::*;
(
  input  logic                     clk,
  input  logic                     gclk,
  input  logic                     rst,
  output logic                     clk_en,

  input  logic                     ring_si,
  input  logic                     ring_shift,
  input  logic                     ring_update,
  input  logic                     ring_capture,
  output logic                     ring_so,

  output logic [RING_BITS-1:0]     shadow,
  output logic                     upd_req,
  input  logic                     upd_ack,

  output logic                     cap_req,
  input  logic                     cap_ack,
  input  logic [STATUS_BITS-1:0]   status_hold
);

  logic [RING_BITS-1:0] sr;
  logic upd_ack_sync;
  logic cap_ack_sync;
  logic upd_take;
  logic cap_take;
  logic cap_load;

  // acknowledges from the core
  sync_2ff u_upd_ack_sync (
    .clk(clk),
    .rst(rst),
    .d(upd_ack),
    .q(upd_ack_sync)
  );

  sync_2ff u_cap_ack_sync (
    .clk(clk),
    .rst(rst),
    .d(cap_ack),
    .q(cap_ack_sync)
  );

  // a request stays open until its acknowledge has been seen low again
  assign upd_take = ring_update && !upd_req && !upd_ack_sync;
  assign cap_take = ring_capture && !cap_req && !cap_ack_sync;
  assign cap_load = cap_req && cap_ack_sync;

  always_ff @(posedge clk) begin
    if (rst) begin
      upd_req <= 1'b0;
    end else if (upd_take) begin
      upd_req <= 1'b1;
    end else if (upd_ack_sync) begin
      upd_req <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cap_req <= 1'b0;
    end else if (cap_take) begin
      cap_req <= 1'b1;
    end else if (cap_ack_sync) begin
      cap_req <= 1'b0;
    end
  end

  // shift register and shadow
  assign clk_en = ring_shift || ring_update || cap_load;

  always_ff @(posedge gclk) begin
    if (rst) begin
      sr <= '0;
    end else if (cap_load) begin
      sr[STATUS_BITS-1:0] <= status_hold;
    end else if (ring_shift) begin
      sr <= {ring_si, sr[RING_BITS-1:1]};
    end
  end

  always_ff @(posedge gclk) begin
    if (upd_take) begin
      shadow <= sr;
    end
  end

  assign ring_so = sr[0];

endmodule
