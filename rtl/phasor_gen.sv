module phasor_gen #(
  parameter int LANES = 8,
  parameter int LANE  = 0
) (
  input  logic              clk,
  input  logic [3:0]        cs,
  input  logic              pass,
  input  logic              first,
  input  logic [1:0]        phi,
  output logic signed [7:0] wc,
  output logic signed [7:0] ws
);

  import pucch_rx_pkg::phasor_cos;
  import pucch_rx_pkg::phasor_sin;

  // 5n mod 12 for the lane's PRB index in each pass
  localparam logic [4:0] SHIFT0 = 5'((5 * LANE) % 12);
  localparam logic [4:0] SHIFT1 = 5'((5 * (LANES + LANE)) % 12);

  logic [4:0]        shift_step_sum;
  logic [3:0]        shift_step;
  logic [4:0]        shift_phase_sum;
  logic [3:0]        shift_phase;
  logic signed [5:0] phase_sum;
  logic [4:0]        phase;
  logic [4:0]        d;

  // (cs + 5n) mod 12
  always_comb begin
    shift_step_sum = {1'b0, cs} + (pass ? SHIFT1 : SHIFT0);
    if (shift_step_sum >= 5'd12) begin
      shift_step = 4'(shift_step_sum - 5'd12);
    end else begin
      shift_step = shift_step_sum[3:0];
    end
  end

  // ((cs + 5n) * k) mod 12, stepped once per subcarrier
  always_comb begin
    shift_phase_sum = {1'b0, shift_phase} + {1'b0, shift_step};
    if (shift_phase_sum >= 5'd12) begin
      shift_phase_sum = shift_phase_sum - 5'd12;
    end
  end

  always_ff @(posedge clk) begin
    if (first) begin
      shift_phase <= '0;
    end else begin
      shift_phase <= shift_phase_sum[3:0];
    end
  end

  // d = (24 - ph) mod 24 with ph = (3 phi + 2 shift_phase) mod 24, phi coded as (phi + 3) / 2
  always_comb begin
    phase_sum = 6'sd3 * ($signed({4'b0, phi}) * 6'sd2 - 6'sd3) + $signed({1'b0, shift_phase, 1'b0});
    if (phase_sum < 0) begin
      phase = 5'(phase_sum + 6'sd24);
    end else if (phase_sum >= 6'sd24) begin
      phase = 5'(phase_sum - 6'sd24);
    end else begin
      phase = phase_sum[4:0];
    end
    d = (phase == 5'd0) ? 5'd0 : 5'd24 - phase;
  end

  always_ff @(posedge clk) begin
    wc <= phasor_cos(d);
    ws <= phasor_sin(d);
  end

endmodule
