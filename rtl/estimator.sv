module estimator #(
  parameter int LANES = 8
) (
  input  logic                    clk,
  input  logic                    rst,

  input  logic                    us_start,
  input  logic [1:0]              us_kind,
  input  logic [2:0]              us_entry,
  input  logic [2:0]              us_m,
  input  logic [1:0]              us_j,
  input  logic                    us_lc4,
  input  logic [1:0]              us_code,
  input  logic [1:0]              us_beta,
  input  logic                    us_prior,
  input  logic                    us_prior_half,
  input  logic                    us_last,
  input  logic                    us_sym_last,

  input  logic [LANES-1:0][63:0]  lane_y_data,
  input  logic [LANES-1:0]        lane_y_end,

  output logic                    est_ce,
  output logic                    est_we,
  output logic [7:0]              est_addr,
  output logic [63:0]             est_wdata,
  input  logic [63:0]             est_rdata,

  output logic                    snd_rd_ce,
  output logic [7:0]              snd_rd_addr,
  input  logic [63:0]             snd_rdata,
  output logic                    snd_rd_busy,

  output logic                    est_done,
  output logic [1:0]              est_kind,
  output logic [2:0]              est_entry,
  output logic [31:0]             est_e,
  output logic [31:0]             est_h,
  output logic [23:0]             est_z_re,
  output logic [23:0]             est_z_im,
  output logic [28:0]             est_pr,
  output logic                    est_last,
  output logic                    est_sym_last,

  output logic                    busy
);

  import pucch_rx_pkg::KIND_DATA;
  import pucch_rx_pkg::KIND_PROBE;

  // the window opens 20 cycles after the start pulse, a cycle before the lanes' pass 0 results
  localparam logic [4:0] OPEN_COUNT = 5'd19;
  // est_done comes 7 cycles after the window's last slot, once the last sum is in
  localparam logic [2:0] TAIL_COUNT = 3'd6;

  // lead from the start pulse to the window
  logic        lead_run;
  logic [4:0]  lead_count;
  logic        open;

  // window, one UE-symbol of SRAM accesses
  logic        window;
  logic [4:0]  slot;
  logic [3:0]  prb;
  logic [3:0]  prb_written;
  logic [3:0]  prb_count;
  logic [1:0]  win_kind;
  logic [2:0]  win_entry;
  logic        win_np11;
  logic        win_read_old;
  logic        win_write;
  logic        win_final;
  logic        win_probe;
  logic        win_zero_old;
  logic        win_negate;
  logic        win_lc4;
  logic [1:0]  win_beta;
  logic        win_prior;
  logic        win_prior_half;
  logic        win_last;
  logic        win_sym_last;

  // despreading
  logic        read_old;
  logic        read_dmrs;
  logic        take_old;
  logic        take_dmrs;
  logic        take_prior;
  logic [63:0] old_q;
  logic [63:0] dmrs_q;
  logic [63:0] prior_q;
  logic [63:0] y_q;
  logic        y_negate;
  logic        y_zero_old;
  logic [63:0] despread;

  // per-antenna stream: smoothing, products, sums
  logic        feed_valid;
  logic        feed_ant;
  logic        feed_first;
  logic        feed_probe;
  logic        feed_lc4;
  logic        feed_prior;
  logic [1:0]  feed_beta;

  logic        s1_valid;
  logic        s1_first;
  logic        s1_prior;
  logic [1:0]  s1_beta;
  logic [1:0][15:0] s1_dmrs;
  logic [1:0][15:0] s1_data;
  logic [1:0][15:0] s1_mean;
  logic [1:0][17:0] s1_prior_weighted;

  logic        s2_valid;
  logic        s2_first;
  logic [1:0][15:0] s2_dmrs;
  logic [1:0][15:0] s2_data;
  logic [1:0][15:0] s2_h;

  logic        s3_valid;
  logic        s3_first;
  logic [1:0][30:0] s3_square_d;
  logic [1:0][30:0] s3_square_h;
  logic [3:0][31:0] s3_product;

  logic        s4_valid;
  logic        s4_first;
  logic [23:0] s4_e;
  logic [23:0] s4_h;
  logic [32:0] s4_z_re;
  logic [32:0] s4_z_im;

  logic [27:0] sum_e;
  logic [27:0] sum_h;
  logic [36:0] sum_z_re;
  logic [36:0] sum_z_im;

  // results
  logic        tail_run;
  logic [2:0]  tail_count;
  logic [1:0]  tail_kind;
  logic [2:0]  tail_entry;
  logic        tail_last;
  logic        tail_sym_last;

  function automatic logic [15:0] sat16(input logic signed [16:0] value);
    if (value > 17'sd32767) begin
      return 16'h7fff;
    end else if (value < -17'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  function automatic logic [23:0] sat24(input logic signed [26:0] value);
    if (value > 27'sd8388607) begin
      return 24'h7fffff;
    end else if (value < -27'sd8388608) begin
      return 24'h800000;
    end else begin
      return value[23:0];
    end
  endfunction

  // lead
  always_ff @(posedge clk) begin
    if (rst) begin
      lead_run <= 1'b0;
      lead_count <= '0;
    end else if (us_start) begin
      lead_run <= 1'b1;
      lead_count <= '0;
    end else begin
      lead_run <= lead_run && !open;
      lead_count <= lead_count + 5'd1;
    end
  end

  assign open = lead_run && lead_count == OPEN_COUNT;

  // window slots, each one cycle ahead of its SRAM access
  always_ff @(posedge clk) begin
    if (rst) begin
      window <= 1'b0;
      slot <= '0;
    end else if (open) begin
      window <= 1'b1;
      slot <= '0;
    end else begin
      window <= window && slot != 5'd23;
      slot <= slot + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (open) begin
      win_kind <= us_kind;
      win_entry <= us_entry;
      win_np11 <= us_m == 3'd0;
      win_read_old <= us_kind != KIND_PROBE && us_j != 2'd0;
      win_write <= us_kind != KIND_PROBE && !(us_kind == KIND_DATA && us_last);
      win_final <= us_kind == KIND_DATA && us_last;
      win_probe <= us_kind == KIND_PROBE;
      win_zero_old <= us_kind == KIND_PROBE || us_j == 2'd0;
      win_negate <= us_kind != KIND_PROBE && ^(us_code & us_j);
      win_lc4 <= us_lc4;
      win_beta <= us_beta;
      win_prior <= us_prior;
      win_prior_half <= us_prior_half;
      win_last <= us_last;
      win_sym_last <= us_sym_last;
    end
  end

  // PRB n is read at slot 2n and 2n+1, and written at slot 2n+3
  assign prb = slot[4:1];
  assign prb_written = 4'(slot[4:1] - 4'd1);
  assign prb_count = win_np11 ? 4'd11 : 4'd10;

  always_ff @(posedge clk) begin
    if (rst) begin
      est_ce <= 1'b0;
      read_old <= 1'b0;
      read_dmrs <= 1'b0;
    end else begin
      est_ce <= 1'b0;
      read_old <= 1'b0;
      read_dmrs <= 1'b0;
      if (window && !slot[0] && win_read_old && prb < prb_count) begin
        est_ce <= 1'b1;
        read_old <= 1'b1;
      end
      if (window && slot[0] && win_final && prb < prb_count) begin
        est_ce <= 1'b1;
        read_dmrs <= 1'b1;
      end
      if (window && slot[0] && win_write && prb_written < prb_count) begin
        est_ce <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    est_we <= slot[0] && !win_final;
    if (!slot[0]) begin
      est_addr <= {win_kind == KIND_DATA, win_entry, prb};
    end else if (win_final) begin
      est_addr <= {1'b0, win_entry, prb};
    end else begin
      est_addr <= {win_kind == KIND_DATA, win_entry, prb_written};
    end
  end

  // prior reads beside the DMRS reads
  always_ff @(posedge clk) begin
    if (rst) begin
      snd_rd_busy <= 1'b0;
      snd_rd_ce <= 1'b0;
    end else begin
      snd_rd_busy <= window && !slot[0] && win_final && win_prior && prb < prb_count;
      snd_rd_ce <= snd_rd_busy;
    end
  end

  always_ff @(posedge clk) begin
    if (snd_rd_busy) begin
      snd_rd_addr <= {win_prior_half, win_entry, prb};
    end
  end

  // read data, captured only the cycle after a read
  always_ff @(posedge clk) begin
    if (rst) begin
      take_old <= 1'b0;
      take_dmrs <= 1'b0;
      take_prior <= 1'b0;
    end else begin
      take_old <= read_old;
      take_dmrs <= read_dmrs;
      take_prior <= snd_rd_ce;
    end
  end

  always_ff @(posedge clk) begin
    if (take_old) begin
      old_q <= est_rdata;
    end
    if (take_dmrs) begin
      dmrs_q <= est_rdata;
    end
    if (take_prior) begin
      prior_q <= snd_rdata;
    end
  end

  // lane results, PRB n from lane n mod LANES, taken at slot 2n+2
  always_ff @(posedge clk) begin
    if (window && !slot[0] && slot != 5'd0) begin
      for (int l = 0; l < LANES; l++) begin
        if (prb_written == 4'(l) || prb_written == 4'(LANES + l)) begin
          y_q <= lane_y_data[l];
        end
      end
      y_negate <= win_negate;
      y_zero_old <= win_zero_old;
    end
  end

  // despread sum, the write data and the stream's data value
  always_comb begin
    for (int part = 0; part < 4; part++) begin
      logic signed [16:0] base;
      logic signed [16:0] chip;
      base = y_zero_old ? 17'sd0 : 17'($signed(old_q[16*part +: 16]));
      chip = 17'($signed(y_q[16*part +: 16]));
      despread[16*part +: 16] = sat16(y_negate ? base - chip : base + chip);
    end
  end

  always_ff @(posedge clk) begin
    est_wdata <= despread;
  end

  // stream feed, antenna 0 at slot 2n+3 and antenna 1 at slot 2n+4
  always_ff @(posedge clk) begin
    if (rst) begin
      feed_valid <= 1'b0;
      feed_ant <= 1'b0;
      feed_first <= 1'b0;
    end else if (window && slot[0] && prb_written < prb_count) begin
      feed_valid <= win_final || win_probe;
      feed_ant <= 1'b0;
      feed_first <= prb_written == 4'd0;
    end else begin
      feed_valid <= feed_valid && !feed_ant;
      feed_ant <= 1'b1;
      feed_first <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (window && slot[0]) begin
      feed_probe <= win_probe;
      feed_lc4 <= win_lc4;
      feed_prior <= win_prior;
      feed_beta <= win_beta;
    end
  end

  // stage 1: antenna select, DMRS mean and weighted prior
  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= feed_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_first <= feed_first;
    s1_prior <= feed_prior;
    s1_beta <= feed_beta;
    for (int part = 0; part < 2; part++) begin
      logic signed [15:0] dmrs;
      logic signed [15:0] prior;
      dmrs = $signed(dmrs_q[32*feed_ant + 16*part +: 16]);
      prior = $signed(prior_q[32*feed_ant + 16*part +: 16]);
      s1_dmrs[part] <= feed_probe ? est_wdata[32*feed_ant + 16*part +: 16] : dmrs;
      s1_data[part] <= est_wdata[32*feed_ant + 16*part +: 16];
      if (feed_lc4) begin
        s1_mean[part] <= 16'((17'(dmrs) + 17'sd2) >>> 2);
      end else begin
        s1_mean[part] <= 16'((17'(dmrs) + 17'sd1) >>> 1);
      end
      case (feed_beta)
        2'd0: s1_prior_weighted[part] <= '0;
        2'd1: s1_prior_weighted[part] <= 18'(prior);
        2'd2: s1_prior_weighted[part] <= 18'(prior) <<< 1;
        default: s1_prior_weighted[part] <= 18'(prior) + (18'(prior) <<< 1);
      endcase
    end
  end

  // stage 2: h, the mean and the prior weighted (4 - beta) : beta
  // the mean is at most 2^14 in size, so h always fits 16 bits
  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_first <= s1_first;
    s2_dmrs <= s1_dmrs;
    s2_data <= s1_data;
    for (int part = 0; part < 2; part++) begin
      logic signed [18:0] mean;
      logic signed [18:0] mean_a;
      logic signed [18:0] mean_b;
      mean = 19'($signed(s1_mean[part]));
      case (s1_beta)
        2'd0: mean_a = mean <<< 2;
        2'd1: mean_a = mean <<< 1;
        2'd2: mean_a = mean <<< 1;
        default: mean_a = mean;
      endcase
      mean_b = (s1_beta == 2'd1) ? mean : 19'sd0;
      if (s1_prior) begin
        s2_h[part] <= 16'((mean_a + mean_b + 19'($signed(s1_prior_weighted[part])) + 19'sd2) >>> 2);
      end else begin
        s2_h[part] <= s1_mean[part];
      end
    end
  end

  // stage 3: squares of D and h, and the products of conj(h) X
  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_first <= s2_first;
    for (int part = 0; part < 2; part++) begin
      s3_square_d[part] <= 31'($signed(s2_dmrs[part]) * $signed(s2_dmrs[part]));
      s3_square_h[part] <= 31'($signed(s2_h[part]) * $signed(s2_h[part]));
    end
    s3_product[0] <= $signed(s2_h[0]) * $signed(s2_data[0]);
    s3_product[1] <= $signed(s2_h[1]) * $signed(s2_data[1]);
    s3_product[2] <= $signed(s2_h[0]) * $signed(s2_data[1]);
    s3_product[3] <= $signed(s2_h[1]) * $signed(s2_data[0]);
  end

  // stage 4: e(D), e(h) and conj(h) X for one antenna
  always_ff @(posedge clk) begin
    if (rst) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    s4_first <= s3_first;
    s4_e <= 24'(({1'b0, s3_square_d[0]} + {1'b0, s3_square_d[1]}) >> 8);
    s4_h <= 24'(({1'b0, s3_square_h[0]} + {1'b0, s3_square_h[1]}) >> 8);
    s4_z_re <= 33'($signed(s3_product[0])) + 33'($signed(s3_product[1]));
    s4_z_im <= 33'($signed(s3_product[2])) - 33'($signed(s3_product[3]));
  end

  // stage 5: sums over the PRBs and antennas of the UE-symbol
  always_ff @(posedge clk) begin
    if (s4_valid) begin
      if (s4_first) begin
        sum_e <= 28'(s4_e);
        sum_h <= 28'(s4_h);
        sum_z_re <= 37'($signed(s4_z_re));
        sum_z_im <= 37'($signed(s4_z_im));
      end else begin
        sum_e <= sum_e + 28'(s4_e);
        sum_h <= sum_h + 28'(s4_h);
        sum_z_re <= sum_z_re + 37'($signed(s4_z_re));
        sum_z_im <= sum_z_im + 37'($signed(s4_z_im));
      end
    end
  end

  // results after the window's last sum
  always_ff @(posedge clk) begin
    if (rst) begin
      tail_run <= 1'b0;
      tail_count <= '0;
      est_done <= 1'b0;
    end else begin
      est_done <= tail_run && tail_count == TAIL_COUNT;
      if (window && slot == 5'd23) begin
        tail_run <= 1'b1;
        tail_count <= '0;
      end else begin
        tail_run <= tail_run && tail_count != TAIL_COUNT;
        tail_count <= tail_count + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (window && slot == 5'd23) begin
      tail_kind <= win_kind;
      tail_entry <= win_entry;
      tail_last <= win_last;
      tail_sym_last <= win_sym_last;
    end
  end

  // results stay valid through the cycle of est_done, the next window's first sum lands a cycle later
  assign est_kind = tail_kind;
  assign est_entry = tail_entry;
  assign est_last = tail_last;
  assign est_sym_last = tail_sym_last;
  assign est_e = 32'(sum_e);
  assign est_h = 32'(sum_h);
  assign est_z_re = sat24(27'(($signed(sum_z_re) + 37'sd512) >>> 10));
  assign est_z_im = sat24(27'(($signed(sum_z_im) + 37'sd512) >>> 10));
  assign est_pr = 29'(est_e);

  // the start pulse wakes a stopped clock
  assign busy = us_start || lead_run || window || est_ce || take_old || take_dmrs
                || snd_rd_busy || snd_rd_ce || take_prior || feed_valid || s1_valid
                || s2_valid || s3_valid || s4_valid || tail_run || est_done;

  // the window opens with the lanes' pass 0 results
  always_ff @(posedge clk) begin
    if (!rst) begin
      a_window_open: assert (lane_y_end[LANES-1] == (window && slot == 5'd0));
    end
  end

endmodule
