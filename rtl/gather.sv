module gather #(
  parameter int LANES = 8
) (
  input  logic                         clk,
  input  logic                         rst,

  input  logic                         us_start,
  input  logic [2:0]                   us_m,
  input  logic                         us_half,

  input  logic                         ing_wr_valid,
  input  logic [2:0]                   ing_wr_bank,
  input  logic [7:0]                   ing_wr_addr,
  input  logic [63:0]                  ing_wr_data,
  output logic                         ing_wr_take,

  output logic [LANES-1:0]             bank_ce,
  output logic [LANES-1:0]             bank_we,
  output logic [LANES-1:0][7:0]        bank_addr,
  output logic [LANES-1:0][63:0]       bank_wdata,
  input  logic [LANES-1:0][63:0]       bank_rdata,

  output logic [LANES-1:0][63:0]       xbar_data,
  output logic [LANES-1:0]             xbar_valid,
  output logic [4:0]                   xbar_tag
);

  import pucch_rx_pkg::num_prb;

  // for bank b and each interlace code, the PRB slot of its reader in pass 0
  function automatic logic [7:0][3:0] slot_of(input int b);
    for (int m = 0; m < 8; m++) begin
      for (int l = 0; l < LANES; l++) begin
        if ((m + 5 * l) % LANES == b) begin
          slot_of[m] = 4'((m + 5 * l) / LANES);
        end
      end
    end
  endfunction

  // for bank b and each interlace code, whether its reader has a PRB in pass 1
  function automatic logic [7:0] second_of(input int b);
    for (int m = 0; m < 8; m++) begin
      for (int l = 0; l < LANES; l++) begin
        if ((m + 5 * l) % LANES == b) begin
          second_of[m] = LANES + l < int'(num_prb(3'(m)));
        end
      end
    end
  endfunction

  // for lane l and each interlace, the bank it reads
  function automatic logic [4:0][2:0] source_of(input int l);
    for (int m = 0; m < 5; m++) begin
      source_of[m] = 3'((m + 5 * l) % LANES);
    end
  endfunction

  // next read: valid, pass, subcarrier, interlace, half
  logic                    next_valid;
  logic                    next_pass;
  logic [3:0]              next_k;
  logic [2:0]              next_m;
  logic                    next_half;
  logic [LANES-1:0]        next_read;
  logic [LANES-1:0][6:0]   next_word;

  logic [2:0]              g0_m;
  logic [2:0]              g1_m;
  logic [2:0]              g2_m;
  logic [LANES-1:0]        g1_read;
  logic [LANES-1:0][63:0]  g2_data;

  logic [4:0]              g0_tag;
  logic [4:0]              g1_tag;
  logic [4:0]              g2_tag;
  logic [LANES-1:0]        g2_read;

  // read schedule, one cycle ahead of the bank address registers
  always_ff @(posedge clk) begin
    if (rst) begin
      next_valid <= 1'b0;
      next_pass <= 1'b0;
      next_k <= '0;
    end else if (us_start) begin
      next_valid <= 1'b1;
      next_pass <= 1'b0;
      next_k <= '0;
    end else if (next_k == 4'd11) begin
      next_valid <= next_valid && !next_pass;
      next_pass <= !next_pass;
      next_k <= '0;
    end else begin
      next_k <= next_k + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (us_start) begin
      next_m <= us_m;
      next_half <= us_half;
    end
  end

  // banks read in the next cycle and their word addresses
  for (genvar b = 0; b < LANES; b++) begin : g_schedule
    localparam logic [7:0][3:0] SLOT = slot_of(b);
    localparam logic [7:0]      SECOND = second_of(b);

    logic [3:0] slot;

    assign slot = SLOT[next_m] + (next_pass ? 4'd5 : 4'd0);
    assign next_read[b] = next_valid && (!next_pass || SECOND[next_m]);
    assign next_word[b] = 7'd12 * {3'b0, slot} + {3'b0, next_k};
  end

  // an offered write is taken when its bank is not read
  always_comb begin
    ing_wr_take = ing_wr_valid;
    for (int b = 0; b < LANES; b++) begin
      if (ing_wr_bank == 3'(b) && next_read[b]) begin
        ing_wr_take = 1'b0;
      end
    end
  end

  // G0 bank address, enable and write data
  always_ff @(posedge clk) begin
    for (int b = 0; b < LANES; b++) begin
      if (rst) begin
        bank_ce[b] <= 1'b0;
      end else begin
        bank_ce[b] <= next_read[b] || (ing_wr_take && ing_wr_bank == 3'(b));
      end
      bank_we[b] <= !next_read[b];
      if (next_read[b]) begin
        bank_addr[b] <= {next_half, next_word[b]};
      end else begin
        bank_addr[b] <= ing_wr_addr;
      end
      if (ing_wr_take && ing_wr_bank == 3'(b)) begin
        bank_wdata[b] <= ing_wr_data;
      end
    end
  end

  // G1 and G2, the read register captures only after a read
  always_ff @(posedge clk) begin
    if (rst) begin
      g1_read <= '0;
    end else begin
      g1_read <= bank_ce & ~bank_we;
    end
  end

  always_ff @(posedge clk) begin
    g0_m <= next_m;
    g1_m <= g0_m;
    g2_m <= g1_m;
    for (int b = 0; b < LANES; b++) begin
      if (g1_read[b]) begin
        g2_data[b] <= bank_rdata[b];
      end
    end
  end

  // G3 crossbar, 5:1 by interlace
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    localparam logic [4:0][2:0] SOURCE = source_of(l);

    logic [63:0] xbar_q;

    always_ff @(posedge clk) begin
      case (g2_m)
        3'd0: xbar_q <= g2_data[SOURCE[0]];
        3'd1: xbar_q <= g2_data[SOURCE[1]];
        3'd2: xbar_q <= g2_data[SOURCE[2]];
        3'd3: xbar_q <= g2_data[SOURCE[3]];
        default: xbar_q <= g2_data[SOURCE[4]];
      endcase
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        xbar_valid[l] <= 1'b0;
      end else begin
        case (g2_m)
          3'd0: xbar_valid[l] <= g2_read[SOURCE[0]];
          3'd1: xbar_valid[l] <= g2_read[SOURCE[1]];
          3'd2: xbar_valid[l] <= g2_read[SOURCE[2]];
          3'd3: xbar_valid[l] <= g2_read[SOURCE[3]];
          default: xbar_valid[l] <= g2_read[SOURCE[4]];
        endcase
      end
    end

    assign xbar_data[l] = xbar_q;
  end

  // beat tags {pass, k} and read flags for the lanes' latency checks
  always_ff @(posedge clk) begin
    if (rst) begin
      g0_tag <= '0;
      g1_tag <= '0;
      g2_tag <= '0;
      g2_read <= '0;
      xbar_tag <= '0;
    end else begin
      g0_tag <= {next_pass, next_k};
      g1_tag <= g0_tag;
      g2_tag <= g1_tag;
      g2_read <= g1_read;
      xbar_tag <= g2_tag;
    end
  end

endmodule
