module ingest #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic [63:0] smp_data,
  input  logic        smp_first,
  input  logic [3:0]  smp_symbol,

  output logic        ing_wr_valid,
  output logic [2:0]  ing_wr_bank,
  output logic [7:0]  ing_wr_addr,
  output logic [63:0] ing_wr_data,
  input  logic        ing_wr_take,

  input  logic [1:0]  seq_release,

  output logic        ing_sym_done,
  output logic [3:0]  ing_sym_sym,
  output logic [23:0] ing_sym_energy,

  output logic [7:0]  ing_dropped
);

  localparam int LAST_PRB = 50;
  localparam int LAST_K = 11;

  // input buffer
  logic [1:0][63:0] buffer_data;
  logic [1:0] buffer_first;
  logic [1:0][3:0] buffer_symbol;
  logic in_ptr;
  logic out_ptr;
  logic [1:0] held;
  logic ready_q;
  logic accept;
  logic pop;

  // framing
  logic head_valid;
  logic head_first;
  logic [3:0] head_symbol;
  logic open;
  logic [3:0] symbol;
  logic [1:0] half_busy;
  logic [3:0] next_k;
  logic [5:0] next_prb;
  logic [2:0] next_bank;
  logic [6:0] next_row;
  logic [6:0] next_addr;
  logic [3:0] word_k;
  logic [5:0] word_prb;
  logic [2:0] word_bank;
  logic [6:0] word_row;
  logic [6:0] word_addr;
  logic [3:0] word_symbol;
  logic word_closes;
  logic offer_free;
  logic write_word;
  logic drop_word;
  logic offer_first;
  logic offer_last;

  // in-band energy
  logic round_valid;
  logic round_first;
  logic round_last;
  logic signed [11:0] round_x [4];
  logic signed [23:0] product [4];
  logic square_valid;
  logic square_first;
  logic square_last;
  logic [3:0][22:0] square;
  logic sum_valid;
  logic sum_first;
  logic sum_last;
  logic [24:0] sum_energy;
  logic [33:0] total;
  logic [33:0] total_next;

  assign accept = smp_valid && ready_q;

  always_ff @(posedge clk) begin
    if (accept) begin
      buffer_data[in_ptr] <= smp_data;
      buffer_first[in_ptr] <= smp_first;
      buffer_symbol[in_ptr] <= smp_symbol;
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
  assign smp_ready = ready_q && !rst;

  // head word
  assign head_valid = held != 2'd0;
  assign head_first = buffer_first[out_ptr];
  assign head_symbol = buffer_symbol[out_ptr];

  assign offer_free = !ing_wr_valid || ing_wr_take;
  assign write_word = head_valid && offer_free && (head_first ? !half_busy[head_symbol[0]] : open);
  assign drop_word = head_valid && !head_first && !open;
  assign pop = write_word || drop_word;

  // grid position of the head word
  always_comb begin
    if (head_first) begin
      word_k = '0;
      word_prb = '0;
      word_bank = '0;
      word_row = '0;
      word_addr = '0;
      word_symbol = head_symbol;
    end else begin
      word_k = next_k;
      word_prb = next_prb;
      word_bank = next_bank;
      word_row = next_row;
      word_addr = next_addr;
      word_symbol = symbol;
    end
    word_closes = word_prb == 6'(LAST_PRB) && word_k == 4'(LAST_K);
  end

  always_ff @(posedge clk) begin
    if (write_word) begin
      symbol <= word_symbol;
      if (word_k == 4'(LAST_K)) begin
        next_k <= '0;
        next_prb <= word_prb + 6'd1;
        if (word_bank == 3'(LANES - 1)) begin
          next_bank <= '0;
          next_row <= word_row + 7'd12;
          next_addr <= word_row + 7'd12;
        end else begin
          next_bank <= word_bank + 3'd1;
          next_row <= word_row;
          next_addr <= word_row;
        end
      end else begin
        next_k <= word_k + 4'd1;
        next_prb <= word_prb;
        next_bank <= word_bank;
        next_row <= word_row;
        next_addr <= word_addr + 7'd1;
      end
    end
  end

  // open symbol and halves held by the sequencer
  always_ff @(posedge clk) begin
    if (rst) begin
      open <= 1'b0;
      half_busy <= '0;
    end else begin
      if (write_word) begin
        open <= !word_closes;
      end
      half_busy <= half_busy & ~seq_release;
      if (write_word && word_closes) begin
        half_busy[word_symbol[0]] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_word && word_closes) begin
      ing_sym_sym <= word_symbol;
    end
  end

  // a half comes back only after the ingest handed it over
  always_ff @(posedge clk) begin
    if (!rst) begin
      a_release_held: assert ((seq_release & ~half_busy) == '0);
    end
  end

  // dropped words
  always_ff @(posedge clk) begin
    if (rst) begin
      ing_dropped <= '0;
    end else if (drop_word && ing_dropped != 8'hff) begin
      ing_dropped <= ing_dropped + 8'd1;
    end
  end

  // bank write offer
  always_ff @(posedge clk) begin
    if (rst) begin
      ing_wr_valid <= 1'b0;
    end else if (offer_free) begin
      ing_wr_valid <= write_word;
    end
  end

  always_ff @(posedge clk) begin
    if (write_word) begin
      ing_wr_bank <= word_bank;
      ing_wr_addr <= {word_symbol[0], word_addr};
      ing_wr_data <= buffer_data[out_ptr];
      offer_first <= head_first;
      offer_last <= word_closes;
    end
  end

  // energy of the written words, rounded to 12 bits first
  always_ff @(posedge clk) begin
    if (rst) begin
      round_valid <= 1'b0;
      square_valid <= 1'b0;
      sum_valid <= 1'b0;
      ing_sym_done <= 1'b0;
    end else begin
      round_valid <= ing_wr_valid && ing_wr_take;
      square_valid <= round_valid;
      sum_valid <= square_valid;
      ing_sym_done <= sum_valid && sum_last;
    end
  end

  always_ff @(posedge clk) begin
    round_first <= offer_first;
    round_last <= offer_last;
    for (int i = 0; i < 4; i++) begin
      round_x[i] <= round_12(ing_wr_data[16*i +: 16]);
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      product[i] = round_x[i] * round_x[i];
    end
  end

  always_ff @(posedge clk) begin
    square_first <= round_first;
    square_last <= round_last;
    for (int i = 0; i < 4; i++) begin
      square[i] <= product[i][22:0];
    end
  end

  always_ff @(posedge clk) begin
    sum_first <= square_first;
    sum_last <= square_last;
    sum_energy <= 25'(square[0]) + 25'(square[1]) + 25'(square[2]) + 25'(square[3]);
  end

  assign total_next = (sum_first ? 34'd0 : total) + 34'(sum_energy);

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      total <= total_next;
    end
    if (sum_valid && sum_last) begin
      ing_sym_energy <= total_next[33:10];
    end
  end

  function automatic logic signed [11:0] round_12(input logic signed [15:0] x);
    logic signed [16:0] scaled;
    scaled = (17'(x) + 17'sd8) >>> 4;
    if (scaled > 17'sd2047) begin
      return 12'sd2047;
    end
    return scaled[11:0];
  endfunction

endmodule
