module ue_list
  import pucch_rx_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,

  input  logic [RING_BITS-1:0]            shadow,
  input  logic                            upd_req,
  output logic                            upd_ack,
  input  logic                            cap_req,
  output logic                            cap_ack,
  input  logic [23:0]                     seq_status,
  input  logic [22:0]                     seq_energy,
  input  logic [7:0]                      ing_dropped,
  input  logic [7:0]                      rpt_made,
  output logic [STATUS_BITS-1:0]          status_hold,

  input  logic                            list_apply,
  output logic                            list_waiting,
  output logic [NUM_ENTRIES-1:0]          list_changed,

  output logic [NUM_ENTRIES-1:0]          ue_active,
  output logic [NUM_ENTRIES-1:0][2:0]     ue_m,
  output logic [NUM_ENTRIES-1:0][4:0]     ue_u,
  output logic [NUM_ENTRIES-1:0][3:0]     ue_cs,
  output logic [NUM_ENTRIES-1:0][3:0]     ue_s0,
  output logic [NUM_ENTRIES-1:0]          ue_lc4,
  output logic [NUM_ENTRIES-1:0][1:0]     ue_code,
  output logic [NUM_ENTRIES-1:0][1:0]     ue_beta,
  output logic [NUM_PROBES-1:0]           probe_active,
  output logic [NUM_PROBES-1:0][4:0]      probe_u,
  output logic [NUM_PROBES-1:0][3:0]      probe_cs,
  output logic [7:0]                      thr_det,
  output logic [7:0]                      thr_lbt,
  output logic [7:0]                      thr_code
);

  logic upd_req_sync;
  logic cap_req_sync;
  logic cap_take;
  logic load;
  logic load_done;
  logic [NUM_ENTRIES-1:0] changed;
  logic [NUM_ENTRIES-1:0][UE_FIELD_BITS-1:0] ue_word;
  logic [NUM_ENTRIES-1:0][UE_FIELD_BITS-1:0] new_word;
  logic [NUM_ENTRIES-1:0] new_active;
  logic [NUM_PROBES-1:0][RING_PROBE_BITS-1:0] new_probe;
  logic [NUM_PROBES-1:0] new_probe_active;

  // requests from the ring
  sync_2ff u_upd_req_sync (
    .clk(clk),
    .rst(rst),
    .d(upd_req),
    .q(upd_req_sync)
  );

  sync_2ff u_cap_req_sync (
    .clk(clk),
    .rst(rst),
    .d(cap_req),
    .q(cap_req_sync)
  );

  // update handshake
  assign list_waiting = upd_req_sync && !upd_ack;
  assign load = list_apply && list_waiting;

  always_ff @(posedge clk) begin
    if (rst) begin
      upd_ack <= 1'b0;
    end else if (load) begin
      upd_ack <= 1'b1;
    end else if (!upd_req_sync) begin
      upd_ack <= 1'b0;
    end
  end

  // capture handshake
  assign cap_take = cap_req_sync && !cap_ack;

  always_ff @(posedge clk) begin
    if (rst) begin
      cap_ack <= 1'b0;
    end else if (cap_take) begin
      cap_ack <= 1'b1;
    end else if (!cap_req_sync) begin
      cap_ack <= 1'b0;
    end
  end

  // status word, held while the capture is acknowledged
  always_ff @(posedge clk) begin
    if (cap_take) begin
      status_hold <= {seq_energy, list_waiting, rpt_made, ing_dropped, seq_status};
    end
  end


  // active decode of the shadow
  always_comb begin
    for (int e = 0; e < NUM_ENTRIES; e++) begin
      new_word[e] = shadow[RING_UE_BITS*e +: UE_FIELD_BITS];
      new_active[e] = new_word[e][UE_VALID]
                      && new_word[e][UE_M +: 3] <= 3'd4
                      && new_word[e][UE_U +: 5] <= 5'd29
                      && new_word[e][UE_CS +: 4] <= 4'd11
                      && new_word[e][UE_S0 +: 4] <= (new_word[e][UE_LC4] ? 4'd6 : 4'd10);
    end
    for (int m = 0; m < NUM_PROBES; m++) begin
      new_probe[m] = shadow[RING_PROBE_BASE + RING_PROBE_BITS*m +: RING_PROBE_BITS];
      new_probe_active[m] = new_probe[m][PROBE_VALID]
                            && new_probe[m][PROBE_U +: 5] <= 5'd29
                            && new_probe[m][PROBE_CS +: 4] <= 4'd11;
    end
  end

  // core list
  always_ff @(posedge clk) begin
    if (rst) begin
      ue_active <= '0;
      probe_active <= '0;
    end else if (load) begin
      ue_active <= new_active;
      probe_active <= new_probe_active;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ue_word <= '0;
      for (int m = 0; m < NUM_PROBES; m++) begin
        probe_u[m] <= '0;
        probe_cs[m] <= '0;
      end
      thr_det <= '0;
      thr_lbt <= '0;
      thr_code <= '0;
    end else if (load) begin
      ue_word <= new_word;
      for (int m = 0; m < NUM_PROBES; m++) begin
        probe_u[m] <= new_probe[m][PROBE_U +: 5];
        probe_cs[m] <= new_probe[m][PROBE_CS +: 4];
      end
      thr_det <= shadow[RING_THR_DET +: 8];
      thr_lbt <= shadow[RING_THR_LBT +: 8];
      thr_code <= shadow[RING_THR_CODE +: 8];
    end
  end

  // entries whose fields changed, pulsed in the cycle after the load
  always_ff @(posedge clk) begin
    if (load) begin
      for (int e = 0; e < NUM_ENTRIES; e++) begin
        changed[e] <= new_word[e] != ue_word[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      load_done <= 1'b0;
    end else begin
      load_done <= load;
    end
  end

  assign list_changed = load_done ? changed : '0;

  always_comb begin
    for (int e = 0; e < NUM_ENTRIES; e++) begin
      ue_m[e] = ue_word[e][UE_M +: 3];
      ue_u[e] = ue_word[e][UE_U +: 5];
      ue_cs[e] = ue_word[e][UE_CS +: 4];
      ue_s0[e] = ue_word[e][UE_S0 +: 4];
      ue_lc4[e] = ue_word[e][UE_LC4];
      ue_code[e] = ue_word[e][UE_CODE +: 2];
      ue_beta[e] = ue_word[e][UE_BETA +: 2];
    end
  end

endmodule
