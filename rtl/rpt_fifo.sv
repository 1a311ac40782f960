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

  // the port register is the sixteenth word, so the store holds fifteen
  localparam int DEPTH = 15;

  logic [DEPTH-1:0][64:0] store;
  logic [64:0] head;
  logic [3:0] write_ptr;
  logic [3:0] read_ptr;
  logic [3:0] count;
  logic out_valid;
  logic pop;
  logic move;

  assign pop = out_valid && rpt_ready;
  assign move = count != 4'd0 && (!out_valid || rpt_ready);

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

  // port registers
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      rpt_last <= 1'b0;
    end else if (!out_valid || rpt_ready) begin
      out_valid <= move;
      rpt_last <= move && head[64];
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      rpt_data <= head[63:0];
    end
  end

  // a reset takes the port down at once, ahead of the synchronized release
  assign rpt_valid = out_valid && !rst;

  // free words, port register included
  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_room <= 5'd16;
    end else begin
      fifo_room <= fifo_room + 5'(pop) - 5'(det_push);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      a_push_room: assert (!det_push || fifo_room != '0);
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
