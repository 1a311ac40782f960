module pucch_rx
  import pucch_rx_pkg::*;
#(
  parameter int LANES = 6
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_ring,
  input  logic        rst_ring_n,

  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic [63:0] smp_data,
  input  logic        smp_first,
  input  logic [3:0]  smp_symbol,

  input  logic        srs_valid,
  output logic        srs_ready,
  input  logic [63:0] srs_data,
  input  logic [2:0]  srs_entry,
  input  logic [5:0]  srs_prb,
  input  logic        srs_last,

  output logic        rpt_valid,
  input  logic        rpt_ready,
  output logic [63:0] rpt_data,
  output logic        rpt_last,

  input  logic        ring_si,
  output logic        ring_so,
  input  logic        ring_shift,
  input  logic        ring_update,
  input  logic        ring_capture,

  input  logic        scan_en,
  input  logic        scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0] scan_out
);

  logic rst_core;
  logic rst_ring;

  // descriptor
  logic us_start;
  logic [1:0] us_kind;
  logic [2:0] us_entry;
  logic [2:0] us_m;
  logic [4:0] us_u;
  logic [3:0] us_cs;
  logic us_half;
  logic [1:0] us_j;
  logic us_lc4;
  logic [1:0] us_code;
  logic [1:0] us_beta;
  logic us_prior;
  logic us_prior_half;
  logic us_last;
  logic us_sym_last;

  // ingest
  logic ing_wr_valid;
  logic [2:0] ing_wr_bank;
  logic [7:0] ing_wr_addr;
  logic [63:0] ing_wr_data;
  logic ing_wr_take;
  logic ing_sym_done;
  logic [3:0] ing_sym_sym;
  logic [23:0] ing_sym_energy;
  logic [7:0] ing_dropped;
  logic [1:0] seq_release;

  // grid banks
  logic [LANES-1:0] bank_ce;
  logic [LANES-1:0] bank_we;
  logic [LANES-1:0][7:0] bank_addr;
  logic [LANES-1:0][63:0] bank_wdata;
  logic [LANES-1:0][63:0] bank_rdata;

  // lanes
  logic [LANES-1:0][63:0] xbar_data;
  logic [LANES-1:0] xbar_valid;
  logic [4:0] xbar_tag;
  logic [1:0] phi;
  logic [LANES-1:0] lane_busy;
  logic [LANES-1:0] lane_clk;
  logic [LANES-1:0][63:0] lane_y_data;
  logic [LANES-1:0] lane_y_end;

  // estimator
  logic est_busy;
  logic est_clk;
  logic est_ce;
  logic est_we;
  logic [7:0] est_addr;
  logic [63:0] est_wdata;
  logic [63:0] est_rdata;
  logic snd_rd_ce;
  logic [7:0] snd_rd_addr;
  logic [63:0] snd_rdata;
  logic snd_rd_busy;
  logic est_done;
  logic [1:0] est_kind;
  logic [2:0] est_entry;
  logic [31:0] est_e;
  logic [31:0] est_h;
  logic [23:0] est_z_re;
  logic [23:0] est_z_im;
  logic [28:0] est_pr;
  logic est_last;
  logic est_sym_last;

  // sounding priors
  logic snd_wr_en;
  logic [7:0] snd_wr_addr;
  logic [63:0] snd_wr_data;
  logic [NUM_ENTRIES-1:0] snd_cur;
  logic [NUM_ENTRIES-1:0] snd_prior_valid;
  logic occ_start;
  logic [2:0] occ_entry;

  // detector and reports
  logic det_en;
  logic det_clk;
  logic det_busy;
  logic det_push;
  logic [63:0] det_push_data;
  logic det_push_last;
  logic [4:0] fifo_room;
  logic rpt_en;
  logic rpt_clk;
  logic [7:0] rpt_made;
  logic seq_sym_valid;
  logic [3:0] seq_sym_num;
  logic [23:0] seq_sym_energy;
  logic [NUM_ENTRIES-1:0] seq_sym_open;
  logic [NUM_ENTRIES-1:0] seq_sym_end;

  // list
  logic list_apply;
  logic list_waiting;
  logic [NUM_ENTRIES-1:0] list_changed;
  logic [NUM_ENTRIES-1:0] ue_active;
  logic [NUM_ENTRIES-1:0][2:0] ue_m;
  logic [NUM_ENTRIES-1:0][4:0] ue_u;
  logic [NUM_ENTRIES-1:0][3:0] ue_cs;
  logic [NUM_ENTRIES-1:0][3:0] ue_s0;
  logic [NUM_ENTRIES-1:0] ue_lc4;
  logic [NUM_ENTRIES-1:0][1:0] ue_code;
  logic [NUM_ENTRIES-1:0][1:0] ue_beta;
  logic [NUM_PROBES-1:0] probe_active;
  logic [NUM_PROBES-1:0][4:0] probe_u;
  logic [NUM_PROBES-1:0][3:0] probe_cs;
  logic [7:0] thr_det;
  logic [7:0] thr_lbt;
  logic [7:0] thr_code;
  logic [23:0] seq_status;
  logic [22:0] seq_energy;
  logic [STATUS_BITS-1:0] status_hold;

  // ring
  logic ring_en;
  logic ring_gclk;
  logic [RING_BITS-1:0] shadow;
  logic upd_req;
  logic upd_ack;
  logic cap_req;
  logic cap_ack;

  // resets
  reset_sync u_rst_core (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .scan_mode(scan_mode),
    .rst(rst_core)
  );

  reset_sync u_rst_ring (
    .clk(clk_ring),
    .rst_n(rst_ring_n),
    .scan_mode(scan_mode),
    .rst(rst_ring)
  );

  // samples
  ingest #(
    .LANES(LANES)
  ) u_ingest (
    .clk(clk_core),
    .rst(rst_core),
    .smp_valid(smp_valid),
    .smp_ready(smp_ready),
    .smp_data(smp_data),
    .smp_first(smp_first),
    .smp_symbol(smp_symbol),
    .ing_wr_valid(ing_wr_valid),
    .ing_wr_bank(ing_wr_bank),
    .ing_wr_addr(ing_wr_addr),
    .ing_wr_data(ing_wr_data),
    .ing_wr_take(ing_wr_take),
    .seq_release(seq_release),
    .ing_sym_done(ing_sym_done),
    .ing_sym_sym(ing_sym_sym),
    .ing_sym_energy(ing_sym_energy),
    .ing_dropped(ing_dropped)
  );

  // grid banks and gather
  for (genvar b = 0; b < LANES; b++) begin : u_bank
    sram_256x64 u_sram (
      .clk(clk_core),
      .test_en(scan_en),
      .ce(bank_ce[b]),
      .we(bank_we[b]),
      .addr(bank_addr[b]),
      .wdata(bank_wdata[b]),
      .rdata(bank_rdata[b])
    );
  end

  gather #(
    .LANES(LANES)
  ) u_gather (
    .clk(clk_core),
    .rst(rst_core),
    .us_start(us_start),
    .us_m(us_m),
    .us_half(us_half),
    .ing_wr_valid(ing_wr_valid),
    .ing_wr_bank(ing_wr_bank),
    .ing_wr_addr(ing_wr_addr),
    .ing_wr_data(ing_wr_data),
    .ing_wr_take(ing_wr_take),
    .bank_ce(bank_ce),
    .bank_we(bank_we),
    .bank_addr(bank_addr),
    .bank_wdata(bank_wdata),
    .bank_rdata(bank_rdata),
    .xbar_data(xbar_data),
    .xbar_valid(xbar_valid),
    .xbar_tag(xbar_tag)
  );

  // lanes
  base_seq_rom u_base_seq_rom (
    .clk(clk_core),
    .rst(rst_core),
    .us_start(us_start),
    .us_u(us_u),
    .phi(phi)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    clock_gate u_gate (
      .clk(clk_core),
      .en(lane_busy[l] || rst_core),
      .test_en(scan_en),
      .gclk(lane_clk[l])
    );

    lane #(
      .LANES(LANES),
      .LANE(l)
    ) u_lane (
      .clk(lane_clk[l]),
      .rst(rst_core),
      .us_start(us_start),
      .us_m(us_m),
      .us_cs(us_cs),
      .phi(phi),
      .xbar_data(xbar_data[l]),
      .xbar_valid(xbar_valid[l]),
      .xbar_tag(xbar_tag),
      .lane_y_data(lane_y_data[l]),
      .lane_y_end(lane_y_end[l]),
      .busy(lane_busy[l])
    );
  end

  // estimator
  clock_gate u_est_gate (
    .clk(clk_core),
    .en(est_busy || rst_core),
    .test_en(scan_en),
    .gclk(est_clk)
  );

  estimator #(
    .LANES(LANES)
  ) u_estimator (
    .clk(est_clk),
    .rst(rst_core),
    .us_start(us_start),
    .us_kind(us_kind),
    .us_entry(us_entry),
    .us_m(us_m),
    .us_j(us_j),
    .us_lc4(us_lc4),
    .us_code(us_code),
    .us_beta(us_beta),
    .us_prior(us_prior),
    .us_prior_half(us_prior_half),
    .us_last(us_last),
    .us_sym_last(us_sym_last),
    .lane_y_data(lane_y_data),
    .lane_y_end(lane_y_end),
    .est_ce(est_ce),
    .est_we(est_we),
    .est_addr(est_addr),
    .est_wdata(est_wdata),
    .est_rdata(est_rdata),
    .snd_rd_ce(snd_rd_ce),
    .snd_rd_addr(snd_rd_addr),
    .snd_rdata(snd_rdata),
    .snd_rd_busy(snd_rd_busy),
    .est_done(est_done),
    .est_kind(est_kind),
    .est_entry(est_entry),
    .est_e(est_e),
    .est_h(est_h),
    .est_z_re(est_z_re),
    .est_z_im(est_z_im),
    .est_pr(est_pr),
    .est_last(est_last),
    .est_sym_last(est_sym_last),
    .busy(est_busy)
  );

  sram_256x64 u_est_bank (
    .clk(clk_core),
    .test_en(scan_en),
    .ce(est_ce),
    .we(est_we),
    .addr(est_addr),
    .wdata(est_wdata),
    .rdata(est_rdata)
  );

  // sounding priors
  snd_ingest u_snd_ingest (
    .clk(clk_core),
    .rst(rst_core),
    .srs_valid(srs_valid),
    .srs_ready(srs_ready),
    .srs_data(srs_data),
    .srs_entry(srs_entry),
    .srs_prb(srs_prb),
    .srs_last(srs_last),
    .ue_active(ue_active),
    .ue_m(ue_m),
    .list_changed(list_changed),
    .occ_start(occ_start),
    .occ_entry(occ_entry),
    .snd_rd_busy(snd_rd_busy),
    .snd_wr_en(snd_wr_en),
    .snd_wr_addr(snd_wr_addr),
    .snd_wr_data(snd_wr_data),
    .snd_cur(snd_cur),
    .snd_prior_valid(snd_prior_valid)
  );

  // writes take only the cycles that the estimator leaves free
  always_ff @(posedge clk_core) begin
    if (!rst_core) begin
      a_snd_bank_port: assert (!(snd_rd_ce && snd_wr_en));
    end
  end

  sram_256x64 u_snd_bank (
    .clk(clk_core),
    .test_en(scan_en),
    .ce(snd_rd_ce || snd_wr_en),
    .we(snd_wr_en),
    .addr(snd_wr_en ? snd_wr_addr : snd_rd_addr),
    .wdata(snd_wr_data),
    .rdata(snd_rdata)
  );

  // detector and reports
  clock_gate u_det_gate (
    .clk(clk_core),
    .en(det_en || rst_core),
    .test_en(scan_en),
    .gclk(det_clk)
  );

  detector u_detector (
    .clk(det_clk),
    .rst(rst_core),
    .clk_en(det_en),
    .seq_sym_valid(seq_sym_valid),
    .seq_sym_num(seq_sym_num),
    .seq_sym_energy(seq_sym_energy),
    .seq_sym_open(seq_sym_open),
    .seq_sym_end(seq_sym_end),
    .occ_start(occ_start),
    .occ_entry(occ_entry),
    .det_busy(det_busy),
    .est_done(est_done),
    .est_kind(est_kind),
    .est_entry(est_entry),
    .est_e(est_e),
    .est_h(est_h),
    .est_z_re(est_z_re),
    .est_z_im(est_z_im),
    .est_pr(est_pr),
    .est_last(est_last),
    .est_sym_last(est_sym_last),
    .ue_m(ue_m),
    .ue_lc4(ue_lc4),
    .thr_det(thr_det),
    .thr_lbt(thr_lbt),
    .thr_code(thr_code),
    .snd_prior_valid(snd_prior_valid),
    .det_push(det_push),
    .det_push_data(det_push_data),
    .det_push_last(det_push_last),
    .fifo_room(fifo_room)
  );

  clock_gate u_rpt_gate (
    .clk(clk_core),
    .en(rpt_en || rst_core),
    .test_en(scan_en),
    .gclk(rpt_clk)
  );

  rpt_fifo u_rpt_fifo (
    .clk(rpt_clk),
    .rst(rst_core),
    .clk_en(rpt_en),
    .det_push(det_push),
    .det_push_data(det_push_data),
    .det_push_last(det_push_last),
    .fifo_room(fifo_room),
    .rpt_valid(rpt_valid),
    .rpt_ready(rpt_ready),
    .rpt_data(rpt_data),
    .rpt_last(rpt_last),
    .rpt_made(rpt_made)
  );

  // control
  sequencer u_sequencer (
    .clk(clk_core),
    .rst(rst_core),
    .ing_sym_done(ing_sym_done),
    .ing_sym_sym(ing_sym_sym),
    .ing_sym_energy(ing_sym_energy),
    .seq_release(seq_release),
    .ue_active(ue_active),
    .ue_m(ue_m),
    .ue_u(ue_u),
    .ue_cs(ue_cs),
    .ue_s0(ue_s0),
    .ue_lc4(ue_lc4),
    .ue_code(ue_code),
    .ue_beta(ue_beta),
    .probe_active(probe_active),
    .probe_u(probe_u),
    .probe_cs(probe_cs),
    .list_waiting(list_waiting),
    .list_apply(list_apply),
    .list_changed(list_changed),
    .snd_cur(snd_cur),
    .snd_prior_valid(snd_prior_valid),
    .occ_start(occ_start),
    .occ_entry(occ_entry),
    .us_start(us_start),
    .us_kind(us_kind),
    .us_entry(us_entry),
    .us_m(us_m),
    .us_u(us_u),
    .us_cs(us_cs),
    .us_half(us_half),
    .us_j(us_j),
    .us_lc4(us_lc4),
    .us_code(us_code),
    .us_beta(us_beta),
    .us_prior(us_prior),
    .us_prior_half(us_prior_half),
    .us_last(us_last),
    .us_sym_last(us_sym_last),
    .seq_sym_valid(seq_sym_valid),
    .seq_sym_num(seq_sym_num),
    .seq_sym_energy(seq_sym_energy),
    .seq_sym_open(seq_sym_open),
    .seq_sym_end(seq_sym_end),
    .det_busy(det_busy),
    .seq_status(seq_status),
    .seq_energy(seq_energy)
  );

  ue_list u_ue_list (
    .clk(clk_core),
    .rst(rst_core),
    .shadow(shadow),
    .upd_req(upd_req),
    .upd_ack(upd_ack),
    .cap_req(cap_req),
    .cap_ack(cap_ack),
    .seq_status(seq_status),
    .seq_energy(seq_energy),
    .ing_dropped(ing_dropped),
    .rpt_made(rpt_made),
    .status_hold(status_hold),
    .list_apply(list_apply),
    .list_waiting(list_waiting),
    .list_changed(list_changed),
    .ue_active(ue_active),
    .ue_m(ue_m),
    .ue_u(ue_u),
    .ue_cs(ue_cs),
    .ue_s0(ue_s0),
    .ue_lc4(ue_lc4),
    .ue_code(ue_code),
    .ue_beta(ue_beta),
    .probe_active(probe_active),
    .probe_u(probe_u),
    .probe_cs(probe_cs),
    .thr_det(thr_det),
    .thr_lbt(thr_lbt),
    .thr_code(thr_code)
  );

  // configuration ring
  clock_gate u_ring_gate (
    .clk(clk_ring),
    .en(ring_en || rst_ring),
    .test_en(scan_en),
    .gclk(ring_gclk)
  );

  ring u_ring (
    .clk(clk_ring),
    .gclk(ring_gclk),
    .rst(rst_ring),
    .clk_en(ring_en),
    .ring_si(ring_si),
    .ring_shift(ring_shift),
    .ring_update(ring_update),
    .ring_capture(ring_capture),
    .ring_so(ring_so),
    .shadow(shadow),
    .upd_req(upd_req),
    .upd_ack(upd_ack),
    .cap_req(cap_req),
    .cap_ack(cap_ack),
    .status_hold(status_hold)
  );

  // scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
