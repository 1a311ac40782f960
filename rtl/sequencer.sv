module sequencer
  import pucch_rx_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,

  input  logic                            ing_sym_done,
  input  logic [3:0]                      ing_sym_sym,
  input  logic [23:0]                     ing_sym_energy,
  output logic [1:0]                      seq_release,

  input  logic [NUM_ENTRIES-1:0]          ue_active,
  input  logic [NUM_ENTRIES-1:0][2:0]     ue_m,
  input  logic [NUM_ENTRIES-1:0][4:0]     ue_u,
  input  logic [NUM_ENTRIES-1:0][3:0]     ue_cs,
  input  logic [NUM_ENTRIES-1:0][3:0]     ue_s0,
  input  logic [NUM_ENTRIES-1:0]          ue_lc4,
  input  logic [NUM_ENTRIES-1:0][1:0]     ue_code,
  input  logic [NUM_ENTRIES-1:0][1:0]     ue_beta,
  input  logic [NUM_PROBES-1:0]           probe_active,
  input  logic [NUM_PROBES-1:0][4:0]      probe_u,
  input  logic [NUM_PROBES-1:0][3:0]      probe_cs,
  input  logic                            list_waiting,
  output logic                            list_apply,
  input  logic [NUM_ENTRIES-1:0]          list_changed,

  input  logic [NUM_ENTRIES-1:0]          snd_cur,
  input  logic [NUM_ENTRIES-1:0]          snd_prior_valid,
  output logic                            occ_start,
  output logic [2:0]                      occ_entry,

  output logic                            us_start,
  output logic [1:0]                      us_kind,
  output logic [2:0]                      us_entry,
  output logic [2:0]                      us_m,
  output logic [4:0]                      us_u,
  output logic [3:0]                      us_cs,
  output logic                            us_half,
  output logic [1:0]                      us_j,
  output logic                            us_lc4,
  output logic [1:0]                      us_code,
  output logic [1:0]                      us_beta,
  output logic                            us_prior,
  output logic                            us_prior_half,
  output logic                            us_last,
  output logic                            us_sym_last,

  output logic                            seq_sym_valid,
  output logic [3:0]                      seq_sym_num,
  output logic [23:0]                     seq_sym_energy,
  output logic [NUM_ENTRIES-1:0]          seq_sym_open,
  output logic [NUM_ENTRIES-1:0]          seq_sym_end,
  input  logic                            det_busy,

  output logic [23:0]                     seq_status,
  output logic [22:0]                     seq_energy
);

  // the gather's last bank read is at the edge that ends the 26th cycle from its start pulse
  localparam int GATHER_CYCLES = 26;
  // det_busy answers a new symbol within this many cycles
  localparam int DET_SETTLE = 2;
  // pick, occ_start and descriptor slots before each start
  localparam logic [4:0] SLOT_PICK = 5'd20;
  localparam logic [4:0] SLOT_OCC = 5'd21;
  localparam logic [4:0] SLOT_LOAD = 5'd23;

  typedef enum logic [2:0] {
    IDLE,
    APPLY,
    APPLIED,
    BUILD,
    LIST,
    RUN,
    DRAIN,
    DET
  } state_t;

  state_t state;

  // symbol queue
  logic head_valid;
  logic [3:0] head_sym;
  logic [23:0] head_energy;
  logic tail_valid;
  logic [3:0] tail_sym;
  logic [23:0] tail_energy;
  logic pop;

  // list of the symbol
  logic [NUM_ENTRIES-1:0] occ_open;
  logic [NUM_ENTRIES-1:0] take;
  logic [NUM_ENTRIES-1:0] ends;
  logic [NUM_ENTRIES-1:0][2:0] offset;
  logic [NUM_ENTRIES-1:0] take_now;
  logic [NUM_ENTRIES-1:0] ends_now;
  logic [NUM_ENTRIES-1:0][3:0] offset_now;
  logic [NUM_PROBES-1:0] probe_take;
  logic [UE_SLOTS-1:0] remaining;

  // schedule
  logic [4:0] slot;
  logic [3:0] next_index;
  logic next_sym_last;
  logic [3:0] pick_index;
  logic [UE_SLOTS-1:0] pick_bit;
  logic [5:0] wait_count;
  logic [3:0] started;
  logic [11:0] span_run;
  logic [11:0] span_last;

  // status fields
  logic [7:0] sym_count;
  logic [3:0] last_count;
  logic [11:0] last_span;

  // queue
  assign pop = state == DRAIN && wait_count == '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      if (pop) begin
        head_valid <= tail_valid || ing_sym_done;
        tail_valid <= tail_valid && ing_sym_done;
      end else if (ing_sym_done) begin
        head_valid <= 1'b1;
        tail_valid <= head_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      head_sym <= tail_valid ? tail_sym : ing_sym_sym;
      head_energy <= tail_valid ? tail_energy : ing_sym_energy;
    end else if (ing_sym_done && !head_valid) begin
      head_sym <= ing_sym_sym;
      head_energy <= ing_sym_energy;
    end
    if (ing_sym_done && (pop ? tail_valid : head_valid)) begin
      tail_sym <= ing_sym_sym;
      tail_energy <= ing_sym_energy;
    end
  end

  // the ingest holds a symbol until its half is released, so two are the most
  always_ff @(posedge clk) begin
    if (!rst) begin
      a_queue_room: assert (!(ing_sym_done && tail_valid && !pop));
    end
  end

  // list update before a symbol 0
  always_ff @(posedge clk) begin
    if (rst) begin
      list_apply <= 1'b0;
    end else begin
      list_apply <= state == IDLE && head_valid && head_sym == 4'd0 && list_waiting;
    end
  end

  // UE entries whose occasion holds the symbol
  always_comb begin
    for (int e = 0; e < NUM_ENTRIES; e++) begin
      offset_now[e] = head_sym - ue_s0[e];
      take_now[e] = ue_active[e]
                    && head_sym >= ue_s0[e]
                    && !offset_now[e][3]
                    && (ue_lc4[e] || !offset_now[e][2])
                    && (offset_now[e] == 4'd0 || occ_open[e]);
      ends_now[e] = offset_now[e][1:0] == 2'd3 && offset_now[e][2] == ue_lc4[e];
    end
  end

  always_ff @(posedge clk) begin
    if (state == BUILD) begin
      take <= take_now;
      ends <= take_now & ends_now;
      for (int e = 0; e < NUM_ENTRIES; e++) begin
        offset[e] <= offset_now[e][2:0];
      end
    end
  end

  // probes of the interlaces in use
  always_comb begin
    for (int m = 0; m < NUM_PROBES; m++) begin
      probe_take[m] = 1'b0;
      for (int e = 0; e < NUM_ENTRIES; e++) begin
        if (take[e] && ue_m[e] == 3'(m)) begin
          probe_take[m] = probe_active[m];
        end
      end
    end
  end

  // open occasions
  always_ff @(posedge clk) begin
    if (rst) begin
      occ_open <= '0;
    end else if (state == LIST) begin
      occ_open <= (occ_open & ~take) | (take & ~ends);
    end else begin
      occ_open <= occ_open & ~list_changed;
    end
  end

  // lowest remaining UE-symbol
  always_comb begin
    pick_index = '0;
    for (int i = UE_SLOTS - 1; i >= 0; i--) begin
      if (remaining[i]) begin
        pick_index = 4'(i);
      end
    end
    pick_bit = '0;
    pick_bit[pick_index] = 1'b1;
  end

  // control
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      remaining <= '0;
      slot <= '0;
      wait_count <= '0;
      started <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (head_valid) begin
            state <= (head_sym == 4'd0 && list_waiting) ? APPLY : BUILD;
          end
        end
        APPLY: begin
          state <= APPLIED;
        end
        APPLIED: begin
          state <= BUILD;
        end
        BUILD: begin
          state <= LIST;
        end
        LIST: begin
          remaining <= {probe_take, take};
          slot <= SLOT_PICK;
          started <= '0;
          wait_count <= '0;
          state <= (take == '0) ? DRAIN : RUN;
        end
        RUN: begin
          slot <= (slot == 5'd23) ? 5'd0 : slot + 5'd1;
          if (slot == SLOT_PICK) begin
            remaining <= remaining & ~pick_bit;
          end
          if (slot == SLOT_LOAD) begin
            started <= started + 4'd1;
            if (next_sym_last) begin
              wait_count <= 6'(GATHER_CYCLES - 1);
              state <= DRAIN;
            end
          end
        end
        DRAIN: begin
          wait_count <= wait_count - 6'd1;
          if (wait_count == '0) begin
            wait_count <= 6'(DET_SETTLE);
            state <= DET;
          end
        end
        DET: begin
          if (wait_count != '0) begin
            wait_count <= wait_count - 6'd1;
          end else if (!det_busy) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == RUN && slot == SLOT_PICK) begin
      next_index <= pick_index;
      next_sym_last <= (remaining & ~pick_bit) == '0;
    end
  end

  // occ_start leads us_start by two cycles, so that the descriptor samples the prior flags after the switch
  always_ff @(posedge clk) begin
    if (rst) begin
      occ_start <= 1'b0;
    end else begin
      occ_start <= state == RUN && slot == SLOT_OCC && !next_index[3] && offset[next_index[2:0]] == 3'd0;
    end
  end

  assign occ_entry = next_index[2:0];

  // descriptor
  always_ff @(posedge clk) begin
    if (rst) begin
      us_start <= 1'b0;
    end else begin
      us_start <= state == RUN && slot == SLOT_LOAD;
    end
  end

  always_ff @(posedge clk) begin
    if (state == RUN && slot == SLOT_LOAD) begin
      us_entry <= next_index[2:0];
      us_half <= head_sym[0];
      us_sym_last <= next_sym_last;
      if (next_index[3]) begin
        us_kind <= KIND_PROBE;
        us_m <= next_index[2:0];
        us_u <= probe_u[next_index[2:0]];
        us_cs <= probe_cs[next_index[2:0]];
        us_j <= '0;
        us_lc4 <= 1'b0;
        us_code <= '0;
        us_beta <= '0;
        us_prior <= 1'b0;
        us_prior_half <= 1'b0;
        us_last <= 1'b0;
      end else begin
        us_kind <= offset[next_index[2:0]][0] ? KIND_DATA : KIND_DMRS;
        us_m <= ue_m[next_index[2:0]];
        us_u <= ue_u[next_index[2:0]];
        us_cs <= ue_cs[next_index[2:0]];
        us_j <= offset[next_index[2:0]][2:1];
        us_lc4 <= ue_lc4[next_index[2:0]];
        us_code <= ue_code[next_index[2:0]];
        us_beta <= ue_beta[next_index[2:0]];
        us_prior <= snd_prior_valid[next_index[2:0]];
        us_prior_half <= snd_cur[next_index[2:0]];
        us_last <= ends[next_index[2:0]];
      end
    end
  end

  // symbol to the detector
  always_ff @(posedge clk) begin
    if (rst) begin
      seq_sym_valid <= 1'b0;
    end else begin
      seq_sym_valid <= state == LIST;
    end
  end

  assign seq_sym_num = head_sym;
  assign seq_sym_energy = head_energy;
  assign seq_sym_open = take;
  assign seq_sym_end = ends;

  // release of the half
  always_ff @(posedge clk) begin
    if (rst) begin
      seq_release <= '0;
    end else begin
      seq_release[0] <= pop && !head_sym[0];
      seq_release[1] <= pop && head_sym[0];
    end
  end

  // span from the first start to the last
  always_ff @(posedge clk) begin
    if (state == LIST) begin
      span_last <= '0;
    end else if (state == RUN) begin
      span_run <= span_run + 12'd1;
      if (slot == SLOT_LOAD && started == '0) begin
        span_run <= 12'd1;
      end else if (slot == SLOT_LOAD) begin
        span_last <= span_run;
      end
    end
  end

  // status fields
  always_ff @(posedge clk) begin
    if (rst) begin
      sym_count <= '0;
      last_count <= '0;
      last_span <= '0;
      seq_energy <= '0;
    end else if (pop) begin
      sym_count <= sym_count + 8'd1;
      last_count <= started;
      last_span <= span_last;
      seq_energy <= head_energy[23] ? '1 : head_energy[22:0];
    end
  end

  assign seq_status = {last_span, last_count, sym_count};

endmodule
