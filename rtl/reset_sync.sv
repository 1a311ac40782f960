module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst
);

  logic [1:0] stage;
  logic       port_rst;
  logic       synced_rst;
  logic       func_mode;

  // assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  assign port_rst = !rst_n;
  assign synced_rst = !stage[1];
  assign func_mode = !scan_mode;

  // in scan mode the reset port drives the reset directly. The bypass is a library cell, because synthesis
  // otherwise folds a consensus term into the select, which leaves the raw port on the reset in every mode.
  AO22x1_ASAP7_75t_R u_bypass (
    .A1(scan_mode),
    .A2(port_rst),
    .B1(func_mode),
    .B2(synced_rst),
    .Y(rst)
  );

endmodule
