module snd_ingest
  import pucch_rx_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,

  input  logic                        srs_valid,
  output logic                        srs_ready,
  input  logic [63:0]                 srs_data,
  input  logic [2:0]                  srs_entry,
  input  logic [5:0]                  srs_prb,
  input  logic                        srs_last,

  input  logic [NUM_ENTRIES-1:0]      ue_active,
  input  logic [NUM_ENTRIES-1:0][2:0] ue_m,
  input  logic [NUM_ENTRIES-1:0]      list_changed,

  input  logic                        occ_start,
  input  logic [2:0]                  occ_entry,

  input  logic                        snd_rd_busy,
  output logic                        snd_wr_en,
  output logic [7:0]                  snd_wr_addr,
  output logic [63:0]                 snd_wr_data,

  output logic [NUM_ENTRIES-1:0]      snd_cur,
  output logic [NUM_ENTRIES-1:0]      snd_prior_valid
);

  typedef enum logic [1:0] {
    WORDS,
    FLUSH,
    FINISH
  } state_t;

  // input buffer
  logic [1:0][63:0] buffer_data;
  logic [1:0][2:0] buffer_entry;
  logic [1:0][5:0] buffer_prb;
  logic [1:0] buffer_last;
  logic in_ptr;
  logic out_ptr;
  logic [1:0] held;
  logic ready_q;
  logic accept;
  logic pop;

  // head word
  logic head_valid;
  logic [63:0] head_data;
  logic [5:0] head_prb;
  logic head_last;
  logic [3:0] head_quotient;
  logic [2:0] head_remainder;

  // update in progress
  state_t state;
  logic in_update;
  logic [2:0] entry;
  logic [2:0] interlace;
  logic discard;
  logic [2:0] word_entry;
  logic [2:0] word_interlace;
  logic word_discard;
  logic [2:0] offset;
  logic is_left;
  logic is_centre;
  logic is_right;
  logic [3:0] index_left;
  logic [3:0] index_right;

  // filter
  logic centre_held;
  logic left_held;
  logic [63:0] centre;
  logic [3:0] centre_index;
  logic [63:0] left;
  logic [3:0] left_index;
  logic emit;
  logic emit_right;
  logic [63:0] emit_left;
  logic [63:0] emit_other;
  logic prior_busy;

  // per-entry flags
  logic [NUM_ENTRIES-1:0] pending;
  logic [NUM_ENTRIES-1:0] first_clear;
  logic [NUM_ENTRIES-1:0] complete_set;
  logic [NUM_ENTRIES-1:0] switch_half;

  assign accept = srs_valid && ready_q;

  always_ff @(posedge clk) begin
    if (accept) begin
      buffer_data[in_ptr] <= srs_data;
      buffer_entry[in_ptr] <= srs_entry;
      buffer_prb[in_ptr] <= srs_prb;
      buffer_last[in_ptr] <= srs_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_ptr <= 1'b0;
      out_ptr <= 1'b0;
      held <= '0;
      ready_q <= 1'b0;
    end else begin
      if (accept) begin
        in_ptr <= !in_ptr;
      end
      if (pop) begin
        out_ptr <= !out_ptr;
      end
      held <= held + 2'(accept) - 2'(pop);
      ready_q <= held + 2'(accept) - 2'(pop) != 2'd2;
    end
  end

  // a reset takes the port down at once, ahead of the synchronized release
  assign srs_ready = ready_q && !rst;

  assign head_valid = held != 2'd0;
  assign head_data = buffer_data[out_ptr];
  assign head_prb = buffer_prb[out_ptr];
  assign head_last = buffer_last[out_ptr];

  // PRB split by five
  always_comb begin
    head_quotient = '0;
    head_remainder = 3'(head_prb);
    for (int k = 1; k <= 10; k++) begin
      if (head_prb >= 6'(5 * k)) begin
        head_quotient = 4'(k);
        head_remainder = 3'(head_prb - 6'(5 * k));
      end
    end
  end

  // entry and interlace are taken from the first word of an update
  always_comb begin
    if (in_update) begin
      word_entry = entry;
      word_interlace = interlace;
      word_discard = discard || list_changed[entry];
    end else begin
      word_entry = buffer_entry[out_ptr];
      word_interlace = ue_m[buffer_entry[out_ptr]];
      word_discard = !ue_active[buffer_entry[out_ptr]] || list_changed[buffer_entry[out_ptr]];
    end
  end

  // word class against the entry's interlace
  always_comb begin
    offset = (head_remainder >= word_interlace) ? head_remainder - word_interlace : head_remainder + 3'd5 - word_interlace;
    is_centre = head_prb <= 6'd50 && offset == 3'd0;
    is_right = head_prb <= 6'd50 && offset == 3'd1;
    is_left = head_prb <= 6'd50 && offset == 3'd4;
    index_left = (word_interlace == 3'd0) ? head_quotient + 4'd1 : head_quotient;
    index_right = (word_interlace == 3'd4) ? head_quotient - 4'd1 : head_quotient;
  end

  // emission of the held centre
  always_comb begin
    emit = 1'b0;
    emit_right = 1'b0;
    pop = 1'b0;
    if (state == WORDS && head_valid) begin
      if (word_discard) begin
        pop = 1'b1;
      end else if (!prior_busy) begin
        pop = 1'b1;
        emit = centre_held && (is_centre || (is_right && centre_index == index_right));
        emit_right = is_right;
      end
    end else if (state == FLUSH && !prior_busy && !discard && !list_changed[entry]) begin
      emit = centre_held;
    end
  end

  assign emit_left = (left_held && left_index == centre_index) ? left : centre;
  assign emit_other = emit_right ? head_data : centre;

  // filter state
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= WORDS;
      in_update <= 1'b0;
      centre_held <= 1'b0;
      left_held <= 1'b0;
    end else begin
      case (state)
        WORDS: begin
          if (pop) begin
            in_update <= 1'b1;
            if (!word_discard) begin
              if (emit && left_index == centre_index) begin
                left_held <= 1'b0;
              end
              if (emit) begin
                centre_held <= 1'b0;
              end
              if (is_left) begin
                left_held <= 1'b1;
              end
              if (is_centre) begin
                centre_held <= 1'b1;
              end
            end
            if (head_last) begin
              state <= FLUSH;
            end
          end
        end
        FLUSH: begin
          if (!prior_busy || !centre_held || discard || list_changed[entry]) begin
            centre_held <= 1'b0;
            left_held <= 1'b0;
            state <= FINISH;
          end
        end
        default: begin
          if (!prior_busy) begin
            in_update <= 1'b0;
            state <= WORDS;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == WORDS && pop) begin
      entry <= word_entry;
      interlace <= word_interlace;
      discard <= word_discard;
      if (is_left) begin
        left <= head_data;
        left_index <= index_left;
      end
      if (is_centre) begin
        centre <= head_data;
        centre_index <= head_quotient;
      end
    end else if (list_changed[entry]) begin
      discard <= 1'b1;
    end
  end

  // prior per part, rounded by four and never saturated because the weights sum to four
  always_ff @(posedge clk) begin
    if (emit) begin
      for (int i = 0; i < 4; i++) begin
        snd_wr_data[16*i +: 16] <= prior_part(emit_left[16*i +: 16], centre[16*i +: 16], emit_other[16*i +: 16]);
      end
      snd_wr_addr <= {!snd_cur[entry], entry, centre_index};
    end
  end

  // the write waits for a cycle in which the estimator leaves the bank idle
  always_ff @(posedge clk) begin
    if (rst) begin
      prior_busy <= 1'b0;
      snd_wr_en <= 1'b0;
    end else begin
      snd_wr_en <= prior_busy && !snd_rd_busy;
      if (emit) begin
        prior_busy <= 1'b1;
      end else if (!snd_rd_busy) begin
        prior_busy <= 1'b0;
      end
    end
  end

  // cur, pending and prior_valid
  always_comb begin
    first_clear = '0;
    complete_set = '0;
    switch_half = '0;
    if (state == WORDS && pop && !in_update) begin
      first_clear[word_entry] = 1'b1;
    end
    if (state == FINISH && !prior_busy && !discard && !list_changed[entry]) begin
      complete_set[entry] = 1'b1;
    end
    if (occ_start) begin
      switch_half[occ_entry] = pending[occ_entry];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
      snd_cur <= '0;
      snd_prior_valid <= '0;
    end else begin
      pending <= ((pending & ~first_clear & ~switch_half) | complete_set) & ~list_changed;
      snd_cur <= snd_cur ^ switch_half;
      snd_prior_valid <= (snd_prior_valid | switch_half) & ~list_changed;
    end
  end

  function automatic logic [15:0] prior_part(input logic signed [15:0] l, input logic signed [15:0] c, input logic signed [15:0] r);
    return 16'((19'(l) + 19'(c) + 19'(c) + 19'(r) + 19'sd2) >>> 2);
  endfunction

endmodule
