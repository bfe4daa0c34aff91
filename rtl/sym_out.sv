// Soft symbol output

module sym_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        w_valid,
  output logic        w_ready,
  input  logic        w_stream,
  input  logic [3:0]  w_code,
  input  logic        w_last,
  input  logic [31:0] w_data,
  output logic        sym_valid,
  output logic [31:0] sym_data,
  output logic        sym_stream,
  output logic [3:0]  sym_code,
  output logic        sym_last,
  input  logic        sym_ready,
  output logic        busy
);

  localparam int DEPTH = 8;

  // word FIFO
  // One-hot pointers keep the fanout of each select bit to one word.
  logic [DEPTH-1:0][37:0] fifo_words;
  logic [DEPTH-1:0]       fifo_head;
  logic [DEPTH-1:0]       fifo_tail;
  logic [3:0]             fifo_count;
  logic                   push;
  logic                   pop;
  logic [37:0]            head_word;

  assign w_ready = (fifo_count != 4'(DEPTH));
  assign push    = w_valid & w_ready;

  // Load the output register when it is empty or its word leaves at this edge.
  assign pop = (fifo_count != 4'd0) & (~sym_valid | sym_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_head  <= DEPTH'(1);
      fifo_tail  <= DEPTH'(1);
      fifo_count <= 4'd0;
    end else begin
      if (push) begin
        fifo_tail <= {fifo_tail[DEPTH-2:0], fifo_tail[DEPTH-1]};
      end
      if (pop) begin
        fifo_head <= {fifo_head[DEPTH-2:0], fifo_head[DEPTH-1]};
      end
      if (push & ~pop) begin
        fifo_count <= fifo_count + 4'd1;
      end else if (~push & pop) begin
        fifo_count <= fifo_count - 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push & fifo_tail[i]) begin
        fifo_words[i] <= {w_stream, w_code, w_last, w_data};
      end
    end
  end

  always_comb begin
    head_word = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_word = head_word | (fifo_words[i] & {38{fifo_head[i]}});
    end
  end

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_valid <= 1'b0;
    end else if (~sym_valid | sym_ready) begin
      sym_valid <= (fifo_count != 4'd0);
    end
  end

  // The flags reset so that no control output is unknown after reset; the data need not.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      {sym_stream, sym_code, sym_last} <= '0;
    end else if (pop) begin
      {sym_stream, sym_code, sym_last} <= head_word[37:32];
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      sym_data <= head_word[31:0];
    end
  end

  assign busy = sym_valid | (fifo_count != 4'd0);

endmodule
