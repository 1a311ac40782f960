module rpt_fifo (
  input  logic        clk,
  input  logic        rst,
  output logic        clk_en,

  input  logic        det_push,
  input  logic [63:0] det_push_data,
  input  logic        det_push_last,
  output logic [4:0]  fifo_room,

  output logic        rpt_valid,
  input  logic        rpt_ready,
  output logic [63:0] rpt_data,
  output logic        rpt_last,

  output logic [7:0]  rpt_made
);

  // the port and skid registers are two of the sixteen words
  localparam int DEPTH = 14;

  logic [DEPTH-1:0][64:0] store;
  logic [64:0] head;
  logic [3:0] write_ptr;
  logic [3:0] read_ptr;
  logic [3:0] count;
  logic move;

  logic out_valid;
  logic skid_valid;
  logic [64:0] skid_word;
  logic advance;
  logic taken;

  // a move waits on the skid register alone, to keep rpt_ready out of the store and its pointers
  assign move = count != 4'd0 && !skid_valid;

  // store
  always_ff @(posedge clk) begin
    if (det_push) begin
      store[write_ptr] <= {det_push_last, det_push_data};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (det_push) begin
        write_ptr <= (write_ptr == 4'(DEPTH - 1)) ? 4'd0 : write_ptr + 4'd1;
      end
      if (move) begin
        read_ptr <= (read_ptr == 4'(DEPTH - 1)) ? 4'd0 : read_ptr + 4'd1;
      end
      count <= count + 4'(det_push) - 4'(move);
    end
  end

  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_ptr == 4'(i)) begin
        head = store[i];
      end
    end
  end

  // skid register
  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= (skid_valid || (move && out_valid)) && !rpt_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      skid_word <= head;
    end
  end

  // port registers
  assign advance = !out_valid || rpt_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      rpt_last <= 1'b0;
    end else if (advance) begin
      out_valid <= skid_valid || move;
      rpt_last <= skid_valid ? skid_word[64] : move && head[64];
    end
  end

  always_ff @(posedge clk) begin
    if (advance && (skid_valid || move)) begin
      rpt_data <= skid_valid ? skid_word[63:0] : head[63:0];
    end
  end

  // a reset takes the port down at once, ahead of the synchronized release
  assign rpt_valid = out_valid && !rst;

  // free words, counted back a cycle after each transfer
  always_ff @(posedge clk) begin
    if (rst) begin
      taken <= 1'b0;
    end else begin
      taken <= out_valid && rpt_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_room <= 5'd16;
    end else begin
      fifo_room <= fifo_room + 5'(taken) - 5'(det_push);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      a_push_room: assert (!det_push || fifo_room != '0);
      a_store_room: assert (!det_push || move || count != 4'(DEPTH));
      a_skid_behind_port: assert (!skid_valid || out_valid);
      a_room_held: assert (fifo_room == 5'd16 - 5'(count) - 5'(out_valid) - 5'(skid_valid) - 5'(taken));
    end
  end

  // reports made
  always_ff @(posedge clk) begin
    if (rst) begin
      rpt_made <= '0;
    end else if (det_push && det_push_last) begin
      rpt_made <= rpt_made + 8'd1;
    end
  end

  assign clk_en = det_push || fifo_room != 5'd16;

endmodule
