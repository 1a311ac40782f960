module sram_256x64 (
  input  logic        clk,
  input  logic        test_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  // halves split at address bit 7
  logic        access0;
  logic        access1;
  logic        gclk0;
  logic        gclk1;
  logic [63:0] rdata0;
  logic [63:0] rdata1;
  logic        rd_sel_q;

  // each half's gate and ce_in take the access's ce with its half, so a half sees an edge exactly when it samples
  assign access0 = ce & ~addr[7];
  assign access1 = ce & addr[7];

  clock_gate u_gate0 (
    .clk(clk),
    .en(access0),
    .test_en(test_en),
    .gclk(gclk0)
  );

  clock_gate u_gate1 (
    .clk(clk),
    .en(access1),
    .test_en(test_en),
    .gclk(gclk1)
  );

  fakeram7_128x64 u_ram0 (
    .clk(gclk0),
    .ce_in(access0),
    .we_in(we),
    .addr_in(addr[6:0]),
    .wd_in(wdata),
    .rd_out(rdata0)
  );

  fakeram7_128x64 u_ram1 (
    .clk(gclk1),
    .ce_in(access1),
    .we_in(we),
    .addr_in(addr[6:0]),
    .wd_in(wdata),
    .rd_out(rdata1)
  );

  // read data select: the half of the last access, taken on the common clock
  always_ff @(posedge clk) begin
    if (ce) rd_sel_q <= addr[7];
  end

  assign rdata = rd_sel_q ? rdata1 : rdata0;

endmodule
