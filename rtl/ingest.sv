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
  logic [3:0] pos_k;
  logic [5:0] pos_prb;
  logic [2:0] pos_bank;
  logic [6:0] pos_row;
  logic [6:0] pos_addr;
  logic [3:0] use_k;
  logic [5:0] use_prb;
  logic [2:0] use_bank;
  logic [6:0] use_row;
  logic [6:0] use_addr;
  logic [3:0] use_symbol;
  logic use_last;
  logic offer_free;
  logic write_word;
  logic drop_word;
  logic wr_first;
  logic wr_last;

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
  logic word_valid;
  logic word_first;
  logic word_last;
  logic [24:0] word_energy;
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
      use_k = '0;
      use_prb = '0;
      use_bank = '0;
      use_row = '0;
      use_addr = '0;
      use_symbol = head_symbol;
    end else begin
      use_k = pos_k;
      use_prb = pos_prb;
      use_bank = pos_bank;
      use_row = pos_row;
      use_addr = pos_addr;
      use_symbol = symbol;
    end
    use_last = use_prb == 6'(LAST_PRB) && use_k == 4'(LAST_K);
  end

  always_ff @(posedge clk) begin
    if (write_word) begin
      symbol <= use_symbol;
      if (use_k == 4'(LAST_K)) begin
        pos_k <= '0;
        pos_prb <= use_prb + 6'd1;
        if (use_bank == 3'(LANES - 1)) begin
          pos_bank <= '0;
          pos_row <= use_row + 7'd12;
          pos_addr <= use_row + 7'd12;
        end else begin
          pos_bank <= use_bank + 3'd1;
          pos_row <= use_row;
          pos_addr <= use_row;
        end
      end else begin
        pos_k <= use_k + 4'd1;
        pos_prb <= use_prb;
        pos_bank <= use_bank;
        pos_row <= use_row;
        pos_addr <= use_addr + 7'd1;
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
        open <= !use_last;
      end
      half_busy <= half_busy & ~seq_release;
      if (write_word && use_last) begin
        half_busy[use_symbol[0]] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_word && use_last) begin
      ing_sym_sym <= use_symbol;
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
      ing_wr_bank <= use_bank;
      ing_wr_addr <= {use_symbol[0], use_addr};
      ing_wr_data <= buffer_data[out_ptr];
      wr_first <= head_first;
      wr_last <= use_last;
    end
  end

  // energy of the written words, rounded to 12 bits first
  always_ff @(posedge clk) begin
    if (rst) begin
      round_valid <= 1'b0;
      square_valid <= 1'b0;
      word_valid <= 1'b0;
      ing_sym_done <= 1'b0;
    end else begin
      round_valid <= ing_wr_valid && ing_wr_take;
      square_valid <= round_valid;
      word_valid <= square_valid;
      ing_sym_done <= word_valid && word_last;
    end
  end

  always_ff @(posedge clk) begin
    round_first <= wr_first;
    round_last <= wr_last;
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
    word_first <= square_first;
    word_last <= square_last;
    word_energy <= 25'(square[0]) + 25'(square[1]) + 25'(square[2]) + 25'(square[3]);
  end

  assign total_next = (word_first ? 34'd0 : total) + 34'(word_energy);

  always_ff @(posedge clk) begin
    if (word_valid) begin
      total <= total_next;
    end
    if (word_valid && word_last) begin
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
