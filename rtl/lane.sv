module lane #(
  parameter int LANES = 8,
  parameter int LANE  = 0
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        us_start,
  input  logic [2:0]  us_m,
  input  logic [3:0]  us_cs,
  input  logic [1:0]  phi,

  input  logic [63:0] xbar_data,
  input  logic        xbar_valid,
  input  logic [4:0]  xbar_tag,

  output logic [63:0] lane_y_data,
  output logic        lane_y_end,
  output logic        busy
);

  import pucch_rx_pkg::num_prb;

  logic [2:0]               start_delay;
  logic                     run;
  logic                     pass;
  logic [3:0]               k;
  logic [3:0]               cs;
  logic                     second_pass_used;
  logic                     beat_used;
  logic [3:0]               first_pipe;
  logic [4:0]               end_pipe;
  logic [1:0][5:0]          expect_pipe;
  logic [3:0][5:0]          tag_pipe;

  logic signed [7:0]        wc;
  logic signed [7:0]        ws;
  logic [3:0][11:0]         lane_in;
  logic [7:0][19:0]         product;
  logic [3:0][15:0]         term;
  logic [3:0][19:0]         acc;

  // beat count, started three cycles after the start pulse so that the
  // phasor of subcarrier 0 is ready when its sample reaches the lane input
  always_ff @(posedge clk) begin
    if (rst) begin
      start_delay <= '0;
      run <= 1'b0;
      pass <= 1'b0;
      k <= '0;
    end else begin
      start_delay <= {start_delay[1:0], us_start};
      if (start_delay[2]) begin
        run <= 1'b1;
        pass <= 1'b0;
        k <= '0;
      end else if (k == 4'd11) begin
        run <= run && !pass;
        pass <= !pass;
        k <= '0;
      end else begin
        k <= k + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_delay[2]) begin
      cs <= us_cs;
      second_pass_used <= LANES + LANE < int'(num_prb(us_m));
    end
  end

  assign beat_used = run && (!pass || second_pass_used);

  // subcarrier 0 and PRB end markers, aligned to the accumulator input and output
  always_ff @(posedge clk) begin
    if (rst) begin
      first_pipe <= '0;
      end_pipe <= '0;
    end else begin
      first_pipe <= {first_pipe[2:0], beat_used && k == 4'd0};
      end_pipe <= {end_pipe[3:0], beat_used && k == 4'd11};
    end
  end

  phasor_gen #(
    .LANES (LANES),
    .LANE  (LANE)
  ) u_phasor (
    .clk   (clk),
    .cs    (cs),
    .pass  (pass),
    .first (k == 4'd0),
    .phi   (phi),
    .wc    (wc),
    .ws    (ws)
  );

  // G4 rounding to 12 bits, only the positive end can overflow
  always_ff @(posedge clk) begin
    for (int part = 0; part < 4; part++) begin
      logic signed [12:0] rounded;
      rounded = 13'(($signed(xbar_data[16*part +: 16]) + 17'sd8) >>> 4);
      lane_in[part] <= (rounded == 13'sd2048) ? 12'd2047 : rounded[11:0];
    end
  end

  // L1 partial products, antenna a has I at part 2a and Q at part 2a+1
  always_ff @(posedge clk) begin
    for (int ant = 0; ant < 2; ant++) begin
      product[4*ant]   <= $signed(lane_in[2*ant]) * wc;
      product[4*ant+1] <= $signed(lane_in[2*ant+1]) * ws;
      product[4*ant+2] <= $signed(lane_in[2*ant]) * ws;
      product[4*ant+3] <= $signed(lane_in[2*ant+1]) * wc;
    end
  end

  // L2 rounding by 5 bits
  // |C| + |S| is at most 180, so the rounded terms fit 15 bits and need no saturation
  always_ff @(posedge clk) begin
    for (int ant = 0; ant < 2; ant++) begin
      term[2*ant] <= 16'(($signed(product[4*ant]) - $signed(product[4*ant+1]) + 20'sd16) >>> 5);
      term[2*ant+1] <= 16'(($signed(product[4*ant+2]) + $signed(product[4*ant+3]) + 20'sd16) >>> 5);
    end
  end

  // L3 accumulation over the twelve subcarriers, restarted without a bubble
  always_ff @(posedge clk) begin
    for (int part = 0; part < 4; part++) begin
      if (first_pipe[3]) begin
        acc[part] <= {{4{term[part][15]}}, term[part]};
      end else begin
        acc[part] <= acc[part] + {{4{term[part][15]}}, term[part]};
      end
    end
  end

  // L4 PRB result, held until the lane next completes a PRB
  // twelve terms stay inside 18 bits, so the result needs no saturation either
  always_ff @(posedge clk) begin
    if (end_pipe[4]) begin
      for (int part = 0; part < 4; part++) begin
        lane_y_data[16*part +: 16] <= 16'(($signed(acc[part]) + 20'sd4) >>> 3);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_y_end <= 1'b0;
    end else begin
      lane_y_end <= end_pipe[4];
    end
  end

  // the start pulse wakes a stopped clock
  assign busy = us_start || |start_delay || run || |first_pipe || |end_pipe || lane_y_end;

  // checks against the gather's beat tags {valid, pass, k}
  always_ff @(posedge clk) begin
    if (rst) begin
      expect_pipe <= '0;
      tag_pipe <= '0;
    end else begin
      expect_pipe <= {expect_pipe[0], beat_used, pass, k};
      tag_pipe <= {tag_pipe[2:0], xbar_valid, xbar_tag};
    end
  end

  // each beat must reach the lane input on the lane's own schedule, six cycles
  // after its start pulse. the gather registers a bank address one cycle after
  // the start pulse at the earliest, so this bounds the latency from bank
  // address to lane input at five cycles.
  always_ff @(posedge clk) begin
    if (!rst) begin
      a_lane_in_latency: assert (tag_pipe[0][5] == expect_pipe[1][5]
                                 && (!tag_pipe[0][5] || tag_pipe[0][4:0] == expect_pipe[1][4:0]));
    end
  end

  // the accumulator clears on subcarrier 0 and takes the subcarriers of a PRB back to back
  always_ff @(posedge clk) begin
    if (!rst) begin
      a_acc_clear: assert (first_pipe[3] == (tag_pipe[2][5] && tag_pipe[2][3:0] == 4'd0));
      a_acc_no_bubble: assert (!tag_pipe[2][5] || tag_pipe[2][3:0] == 4'd0
                               || (tag_pipe[3][5] && tag_pipe[3][4:0] == tag_pipe[2][4:0] - 5'd1));
    end
  end

endmodule
