// Sample beat FIFO

module smp_fifo (
  input  logic        clk_smp,
  input  logic        smp_side_rst_n,
  input  logic        smp_valid,
  input  logic [31:0] smp_data,
  input  logic        smp_slot,
  input  logic        smp_frame,
  input  logic        clk_core,
  input  logic        read_rst_n,
  input  logic        read_clear,
  output logic        beat_valid,
  output logic [31:0] beat_data,
  output logic        beat_slot,
  output logic        beat_frame
);

  localparam int DEPTH = 8;

  // sample pins
  logic        pin_valid;
  logic [31:0] pin_data;
  logic        pin_slot;
  logic        pin_frame;

  always_ff @(posedge clk_smp or negedge smp_side_rst_n) begin
    if (!smp_side_rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= smp_valid;
    end
  end

  always_ff @(posedge clk_smp) begin
    pin_data  <= smp_data;
    pin_slot  <= smp_slot;
    pin_frame <= smp_frame;
  end

  // pointers
  logic [3:0] wr_bin;
  logic [3:0] wr_gray;
  logic [3:0] wr_bin_next;
  logic [3:0] rd_gray_at_smp;
  logic       full;
  logic       push;
  logic [3:0] rd_bin;
  logic [3:0] rd_gray;
  logic [3:0] rd_bin_next;
  logic [3:0] wr_gray_at_core;
  logic       pop;

  // write pointer

  sync_2ff #(.WIDTH(4)) u_rd_gray_sync (
    .clk   (clk_smp),
    .rst_n (smp_side_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_at_smp)
  );

  // Flag full when the write pointer is one lap ahead of the read pointer.
  assign full = (wr_gray == {~rd_gray_at_smp[3:2], rd_gray_at_smp[1:0]});
  assign push = pin_valid & ~full;
  assign wr_bin_next = wr_bin + 4'd1;

  always_ff @(posedge clk_smp or negedge smp_side_rst_n) begin
    if (!smp_side_rst_n) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (push) begin
      wr_bin  <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  // storage
  logic [DEPTH-1:0][33:0] fifo_words;

  always_ff @(posedge clk_smp) begin
    if (push) begin
      fifo_words[wr_bin[2:0]] <= {pin_frame, pin_slot, pin_data};
    end
  end

  // read pointer
  sync_2ff #(.WIDTH(4)) u_wr_gray_sync (
    .clk   (clk_core),
    .rst_n (read_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_at_core)
  );

  assign pop = (rd_gray != wr_gray_at_core);
  assign rd_bin_next = rd_bin + 4'd1;

  // A one-hot copy of the read address selects the word, which keeps each select bit to one word.
  // The clear from a sample reset lands at most four core cycles after rst_smp_n falls, before
  // u_rd_gray_sync leaves its own reset two sample cycles after the release, so the write side never
  // samples the pointer's jump to 0.
  logic [DEPTH-1:0] rd_select;
  logic [33:0]      rd_word;

  always_ff @(posedge clk_core or negedge read_rst_n) begin
    if (!read_rst_n) begin
      rd_bin     <= '0;
      rd_gray    <= '0;
      rd_select  <= DEPTH'(1);
      beat_valid <= 1'b0;
    end else if (read_clear) begin
      rd_bin     <= '0;
      rd_gray    <= '0;
      rd_select  <= DEPTH'(1);
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= pop;
      if (pop) begin
        rd_bin    <= rd_bin_next;
        rd_gray   <= rd_bin_next ^ (rd_bin_next >> 1);
        rd_select <= {rd_select[DEPTH-2:0], rd_select[DEPTH-1]};
      end
    end
  end

  // read beat
  always_comb begin
    rd_word = '0;
    for (int i = 0; i < DEPTH; i++) begin
      rd_word = rd_word | (fifo_words[i] & {34{rd_select[i]}});
    end
  end

  always_ff @(posedge clk_core) begin
    if (pop) begin
      {beat_frame, beat_slot, beat_data} <= rd_word;
    end
  end

endmodule
