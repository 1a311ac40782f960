module detector
  import pucch_rx_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  output logic                        clk_en,

  input  logic                        seq_sym_valid,
  input  logic [3:0]                  seq_sym_num,
  input  logic [23:0]                 seq_sym_energy,
  input  logic [NUM_ENTRIES-1:0]      seq_sym_open,
  input  logic [NUM_ENTRIES-1:0]      seq_sym_end,
  input  logic                        occ_start,
  input  logic [2:0]                  occ_entry,
  output logic                        det_busy,

  input  logic                        est_done,
  input  logic [1:0]                  est_kind,
  input  logic [2:0]                  est_entry,
  input  logic [31:0]                 est_e,
  input  logic [31:0]                 est_h,
  input  logic [23:0]                 est_z_re,
  input  logic [23:0]                 est_z_im,
  input  logic [28:0]                 est_pr,
  input  logic                        est_last,
  input  logic                        est_sym_last,

  input  logic [NUM_ENTRIES-1:0][2:0] ue_m,
  input  logic [NUM_ENTRIES-1:0]      ue_lc4,
  input  logic [7:0]                  thr_det,
  input  logic [7:0]                  thr_lbt,
  input  logic [7:0]                  thr_code,
  input  logic [NUM_ENTRIES-1:0]      snd_prior_valid,

  output logic                        det_push,
  output logic [63:0]                 det_push_data,
  output logic                        det_push_last,
  input  logic [4:0]                  fifo_room
);

  // signed width of the widest comparison, thr_code * H * N against 1024 * NPm * e24
  localparam int WIDTH = 73;

  typedef enum logic [3:0] {
    IDLE,
    WAIT,
    WALK,
    NEXT,
    START,
    CALC,
    SETTLE,
    ROOM,
    PUSH
  } state_t;

  typedef enum logic [2:0] {
    CAPTURE_NONE,
    CAPTURE_DOUBLE,
    CAPTURE_DET,
    CAPTURE_LBT,
    CAPTURE_E24,
    CAPTURE_OCC
  } capture_t;

  // last op when the entry is not detected, and when it is
  localparam logic [3:0] OP_LBT = 4'd6;
  localparam logic [3:0] OP_OCC = 4'd15;

  state_t state;
  logic [2:0] index;
  logic [NUM_ENTRIES-1:0] remaining;
  logic [NUM_ENTRIES-1:0] remaining_first;

  // symbol being ended
  logic [3:0] sym_num;
  logic [23:0] sym_energy;
  logic [NUM_ENTRIES-1:0] sym_open;
  logic [NUM_ENTRIES-1:0] sym_end;

  // probes of the symbol
  logic [NUM_PROBES-1:0][28:0] probe_energy;
  logic [NUM_PROBES-1:0] probe_ran;

  // occasion sums and the last UE-symbol's results
  logic [NUM_ENTRIES-1:0][31:0] nocc;
  logic [NUM_ENTRIES-1:0][27:0] tocc;
  logic [NUM_ENTRIES-1:0] no_probe;
  logic [NUM_ENTRIES-1:0][31:0] result_e;
  logic [NUM_ENTRIES-1:0][31:0] result_h;
  logic [NUM_ENTRIES-1:0][23:0] result_z_re;
  logic [NUM_ENTRIES-1:0][23:0] result_z_im;

  // symbol-end walk
  logic walk_valid;
  logic [2:0] walk_index;
  logic walk_open;
  logic walk_ran;
  logic [31:0] walk_nocc;
  logic [27:0] walk_tocc;
  logic [28:0] walk_pr;
  logic [32:0] nocc_sum;
  logic [28:0] tocc_sum;
  logic [2:0] walk_m;

  // entry under decision
  logic [31:0] entry_e;
  logic [31:0] entry_h;
  logic [23:0] entry_z_re;
  logic [23:0] entry_z_im;
  logic [31:0] entry_nocc;
  logic [27:0] entry_tocc;
  logic wide_interlace;
  logic [3:0] entry_npm;
  logic [9:0] entry_k;
  logic [7:0] floor_n;
  logic [31:0] entry_n;
  logic [32:0] entry_m2;
  logic [22:0] magnitude_re;
  logic [22:0] magnitude_im;
  logic [1:0] status;
  logic [15:0] h_field;

  // shared multiplier, four multiplier bits a cycle into a carry-save accumulator
  logic [3:0] op;
  logic [3:0] digits;
  logic clear;
  logic inject;
  capture_t capture;
  logic [WIDTH-1:0] multiplicand;
  logic [31:0] multiplier;
  logic [WIDTH-1:0] acc_sum;
  logic [WIDTH-1:0] acc_carry;
  logic [WIDTH-1:0] resolved;
  logic [WIDTH-1:0] base_sum;
  logic [WIDTH-1:0] base_carry;
  logic [3:0][WIDTH-1:0] partial;
  logic [WIDTH-1:0] s1;
  logic [WIDTH-1:0] c1;
  logic [WIDTH-1:0] s2;
  logic [WIDTH-1:0] c2;
  logic [WIDTH-1:0] s3;
  logic [WIDTH-1:0] c3;
  logic [WIDTH-1:0] s4;
  logic [WIDTH-1:0] c4;
  logic last_digit;
  logic final_op;
  logic [3:0] next_op;
  logic [WIDTH-1:0] load_multiplicand;
  logic [31:0] load_multiplier;
  logic [3:0] load_digits;
  logic load_clear;
  logic load_inject;
  capture_t end_capture;

  // decision results
  logic use_double;
  logic detected;
  logic lbt_fail;
  logic occupied;
  logic [47:0] e24;

  // symbol start
  always_ff @(posedge clk) begin
    if (seq_sym_valid) begin
      sym_num <= seq_sym_num;
      sym_energy <= seq_sym_energy;
      sym_open <= seq_sym_open;
      sym_end <= seq_sym_end;
    end
  end

  // estimator results
  always_ff @(posedge clk) begin
    if (rst) begin
      probe_ran <= '0;
    end else if (seq_sym_valid) begin
      probe_ran <= '0;
    end else if (est_done && est_kind == KIND_PROBE) begin
      for (int m = 0; m < NUM_PROBES; m++) begin
        if (est_entry == 3'(m)) begin
          probe_ran[m] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (est_done && est_kind == KIND_PROBE) begin
      for (int m = 0; m < NUM_PROBES; m++) begin
        if (est_entry == 3'(m)) begin
          probe_energy[m] <= est_pr;
        end
      end
    end
    if (est_done && est_kind != KIND_PROBE && est_last) begin
      result_e[est_entry] <= est_e;
      result_h[est_entry] <= est_h;
      result_z_re[est_entry] <= est_z_re;
      result_z_im[est_entry] <= est_z_im;
    end
  end

  // symbol-end walk, Tocc adds T and Nocc the probe energy
  assign walk_m = ue_m[index];

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_valid <= 1'b0;
    end else begin
      walk_valid <= state == WALK;
    end
  end

  always_ff @(posedge clk) begin
    walk_index <= index;
    walk_open <= sym_open[index];
    walk_nocc <= nocc[index];
    walk_tocc <= tocc[index];
    walk_ran <= 1'b0;
    walk_pr <= '0;
    for (int m = 0; m < NUM_PROBES; m++) begin
      if (walk_m == 3'(m) && probe_ran[m]) begin
        walk_ran <= 1'b1;
        walk_pr <= probe_energy[m];
      end
    end
  end

  assign nocc_sum = 33'(walk_nocc) + 33'(walk_pr);
  assign tocc_sum = 29'(walk_tocc) + 29'(sym_energy);

  // occasion sums clear at the entry's t = 0
  always_ff @(posedge clk) begin
    if (walk_valid && walk_open) begin
      nocc[walk_index] <= nocc_sum[32] ? '1 : nocc_sum[31:0];
      tocc[walk_index] <= tocc_sum[28] ? '1 : tocc_sum[27:0];
      no_probe[walk_index] <= no_probe[walk_index] || !walk_ran;
    end
    if (occ_start) begin
      nocc[occ_entry] <= '0;
      tocc[occ_entry] <= '0;
      no_probe[occ_entry] <= 1'b0;
    end
  end

  // control
  always_comb begin
    remaining_first = '0;
    for (int e = NUM_ENTRIES - 1; e >= 0; e--) begin
      if (remaining[e]) begin
        remaining_first = '0;
        remaining_first[e] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      det_push <= 1'b0;
    end else begin
      det_push <= 1'b0;
      case (state)
        IDLE: begin
          if (seq_sym_valid && seq_sym_open != '0) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (est_done && est_sym_last) begin
            state <= WALK;
          end
        end
        WALK: begin
          if (index == 3'(NUM_ENTRIES - 1)) begin
            state <= NEXT;
          end
        end
        NEXT: begin
          state <= (remaining == '0) ? IDLE : START;
        end
        START: begin
          state <= no_probe[index] ? SETTLE : CALC;
        end
        CALC: begin
          if (last_digit && final_op) begin
            state <= SETTLE;
          end
        end
        SETTLE: begin
          state <= ROOM;
        end
        ROOM: begin
          if (fifo_room >= 5'd2) begin
            det_push <= 1'b1;
            state <= PUSH;
          end
        end
        default: begin
          det_push <= 1'b1;
          state <= NEXT;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (state)
      WAIT: begin
        index <= '0;
      end
      WALK: begin
        index <= index + 3'd1;
        remaining <= sym_end;
      end
      NEXT: begin
        for (int e = 0; e < NUM_ENTRIES; e++) begin
          if (remaining_first[e]) begin
            index <= 3'(e);
          end
        end
        remaining <= remaining & ~remaining_first;
      end
      default: begin
      end
    endcase
  end

  assign det_busy = state != IDLE;

  // a symbol ends only after it was announced, and probes carry an interlace
  always_ff @(posedge clk) begin
    if (!rst) begin
      a_end_announced: assert (!(est_done && est_sym_last) || state == WAIT);
      a_probe_interlace: assert (!(est_done && est_kind == KIND_PROBE) || est_entry <= 3'd4);
    end
  end

  assign clk_en = seq_sym_valid || occ_start || est_done || (state != IDLE && state != WAIT);

  // operands of the entry under decision
  always_comb begin
    entry_e = result_e[index];
    entry_h = result_h[index];
    entry_z_re = result_z_re[index];
    entry_z_im = result_z_im[index];
    entry_nocc = nocc[index];
    entry_tocc = tocc[index];
    wide_interlace = ue_m[index] == 3'd0;
    entry_npm = wide_interlace ? 4'd11 : 4'd10;
    entry_k = wide_interlace ? 10'd869 : 10'd790;
    if (ue_lc4[index]) begin
      floor_n = wide_interlace ? 8'd176 : 8'd160;
    end else begin
      floor_n = wide_interlace ? 8'd88 : 8'd80;
    end
    entry_n = (entry_nocc[31:8] != '0 || entry_nocc[7:0] >= floor_n) ? entry_nocc : 32'(floor_n);
    entry_m2 = use_double ? {entry_e, 1'b0} : 33'(entry_n);
    magnitude_re = entry_z_re[22:0] ^ {23{entry_z_re[23]}};
    magnitude_im = entry_z_im[22:0] ^ {23{entry_z_im[23]}};
  end

  // decision program, in which an inverted multiplicand ~x gives -x*y - y and the next op or the inject bit adds y back
  always_comb begin
    next_op = (state == CALC) ? op + 4'd1 : 4'd0;
    load_multiplicand = '0;
    load_multiplier = 32'd1;
    load_digits = 4'd1;
    load_clear = 1'b0;
    load_inject = 1'b0;
    case (next_op)
      // 2E - N
      4'd0: begin
        load_multiplicand = WIDTH'({entry_e, 1'b0});
        load_clear = 1'b1;
      end
      4'd1: begin
        load_multiplicand = ~WIDTH'(entry_n);
        load_inject = 1'b1;
      end
      // thr_det * N - 32E
      4'd2: begin
        load_multiplicand = WIDTH'(entry_n);
        load_multiplier = 32'(thr_det);
        load_digits = 4'd2;
        load_clear = 1'b1;
      end
      4'd3: begin
        load_multiplicand = ~WIDTH'({entry_e, 5'd0});
        load_inject = 1'b1;
      end
      // Tocc * NPm * 79 - 256 * thr_lbt * max(2E, N)
      4'd4: begin
        load_multiplicand = WIDTH'(entry_tocc);
        load_multiplier = 32'(entry_k);
        load_digits = 4'd3;
        load_clear = 1'b1;
      end
      4'd5: begin
        load_multiplicand = ~WIDTH'({entry_m2, 8'd0});
        load_multiplier = 32'(thr_lbt);
        load_digits = 4'd2;
      end
      4'd6: begin
        load_multiplicand = WIDTH'(thr_lbt);
      end
      // e24, with |z| = magnitude + sign
      4'd7: begin
        load_multiplicand = WIDTH'(magnitude_re);
        load_multiplier = 32'(magnitude_re);
        load_digits = 4'd6;
        load_clear = 1'b1;
      end
      4'd8: begin
        load_multiplicand = WIDTH'(magnitude_im);
        load_multiplier = 32'(magnitude_im);
        load_digits = 4'd6;
      end
      4'd9: begin
        load_multiplicand = WIDTH'({magnitude_re, 1'b1});
        load_multiplier = 32'(entry_z_re[23]);
      end
      4'd10: begin
        load_multiplicand = WIDTH'({magnitude_im, 1'b1});
        load_multiplier = 32'(entry_z_im[23]);
      end
      // thr_code * N, then times H less 1024 * NPm * e24
      4'd11: begin
        load_multiplicand = WIDTH'(entry_n);
        load_multiplier = 32'(thr_code);
        load_digits = 4'd2;
        load_clear = 1'b1;
      end
      // one empty digit, so that thr_code * N is resolved before op 13 loads it
      4'd12: begin
        load_multiplier = '0;
      end
      4'd13: begin
        load_multiplicand = resolved;
        load_multiplier = entry_h;
        load_digits = 4'd8;
        load_clear = 1'b1;
      end
      4'd14: begin
        load_multiplicand = ~WIDTH'({e24, 10'd0});
        load_multiplier = 32'(entry_npm);
      end
      default: begin
        load_multiplicand = WIDTH'(entry_npm);
      end
    endcase
  end

  always_comb begin
    case (op)
      4'd1: end_capture = CAPTURE_DOUBLE;
      4'd3: end_capture = CAPTURE_DET;
      4'd6: end_capture = CAPTURE_LBT;
      4'd10: end_capture = CAPTURE_E24;
      4'd15: end_capture = CAPTURE_OCC;
      default: end_capture = CAPTURE_NONE;
    endcase
  end

  assign last_digit = digits == 4'd1;
  assign final_op = op == OP_OCC || (op == OP_LBT && !detected);

  always_ff @(posedge clk) begin
    if (state == START || (state == CALC && last_digit && !final_op)) begin
      op <= next_op;
      multiplicand <= load_multiplicand;
      multiplier <= load_multiplier;
      digits <= load_digits;
      clear <= load_clear;
      inject <= load_inject;
    end else begin
      multiplicand <= multiplicand << 4;
      multiplier <= multiplier >> 4;
      digits <= digits - 4'd1;
      clear <= 1'b0;
      inject <= 1'b0;
    end
  end

  // three levels of 3:2 compressors per digit
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      partial[b] = multiplier[b] ? multiplicand << b : '0;
    end
    partial[1][0] = inject;
    base_sum = clear ? '0 : acc_sum;
    base_carry = clear ? '0 : acc_carry;
    s1 = base_sum ^ base_carry ^ partial[0];
    c1 = ((base_sum & base_carry) | (base_sum & partial[0]) | (base_carry & partial[0])) << 1;
    s2 = partial[1] ^ partial[2] ^ partial[3];
    c2 = ((partial[1] & partial[2]) | (partial[1] & partial[3]) | (partial[2] & partial[3])) << 1;
    s3 = s1 ^ c1 ^ s2;
    c3 = ((s1 & c1) | (s1 & s2) | (c1 & s2)) << 1;
    s4 = s3 ^ c3 ^ c2;
    c4 = ((s3 & c3) | (s3 & c2) | (c3 & c2)) << 1;
  end

  // the accumulator runs freely, because every result is taken in the cycle after its last digit
  always_ff @(posedge clk) begin
    acc_sum <= s4;
    acc_carry <= c4;
  end

  // resolved accumulator, whose sign answers each comparison
  assign resolved = acc_sum + acc_carry;

  always_ff @(posedge clk) begin
    if (rst) begin
      capture <= CAPTURE_NONE;
    end else begin
      capture <= (state == CALC && last_digit) ? end_capture : CAPTURE_NONE;
    end
  end

  always_ff @(posedge clk) begin
    case (capture)
      CAPTURE_DOUBLE: use_double <= !resolved[WIDTH-1];
      CAPTURE_DET: detected <= resolved[WIDTH-1];
      CAPTURE_LBT: lbt_fail <= resolved[WIDTH-1];
      CAPTURE_E24: e24 <= resolved[47:0];
      CAPTURE_OCC: occupied <= resolved[WIDTH-1];
      default: begin
      end
    endcase
  end

  // report
  always_comb begin
    if (no_probe[index]) begin
      status = 2'd3;
    end else if (detected) begin
      status = 2'd0;
    end else if (lbt_fail) begin
      status = 2'd2;
    end else begin
      status = 2'd1;
    end
    h_field = (entry_h[31:24] != '0) ? 16'hffff : entry_h[23:8];
  end

  always_ff @(posedge clk) begin
    if (state == ROOM) begin
      det_push_last <= 1'b0;
      det_push_data <= {entry_n[31:8], entry_e[31:8], 4'd0, sym_num, 1'b0, snd_prior_valid[index], occupied && status == 2'd0, status, index};
    end else if (state == PUSH) begin
      det_push_last <= 1'b1;
      det_push_data <= {h_field, entry_z_im, entry_z_re};
    end
  end

endmodule
