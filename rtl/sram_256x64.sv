module sram_256x64 (
  input  logic        clk,
  input  logic        test_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic gclk;

  // the gate takes the registered ce that also reaches ce_in, so the macro sees an edge exactly when it samples
  // an access
  clock_gate u_gate (
    .clk(clk),
    .en(ce),
    .test_en(test_en),
    .gclk(gclk)
  );

  fakeram_256x64 u_ram (
    .clk(gclk),
    .ce_in(ce),
    .we_in(we),
    .addr_in(addr),
    .wd_in(wdata),
    .rd_out(rdata)
  );

endmodule
