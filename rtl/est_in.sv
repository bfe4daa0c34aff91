// Estimate input and taps port 0

module est_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        est_valid,
  input  logic [31:0] est_data,
  input  logic        est_last,
  output logic        est_ready,
  output logic        tp_csb0,
  output logic        tp_web0,
  output logic [7:0]  tp_addr0,
  output logic [31:0] tp_din0,
  input  logic        slv_tp_req,
  input  logic        slv_tp_we,
  input  logic [7:0]  slv_tp_addr,
  input  logic [31:0] slv_tp_wdata,
  output logic        slv_tp_gnt,
  input  logic        rgn_tp_req,
  input  logic [7:0]  rgn_tp_addr,
  output logic        rgn_tp_gnt,
  input  logic        cutoff,
  output logic        est_new,
  output logic        est_partial,
  output logic        est_whole,
  output logic        est_done,
  input  logic        est_take,
  input  logic        est_hold,
  output logic [31:0] est_sigma2,
  output logic        ev_est_error
);

  localparam int DEPTH = 3;

  // estimate pins
  logic        pin_valid;
  logic [31:0] pin_data;
  logic        pin_last;
  logic        ready_seen;
  logic        accepted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid  <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      pin_valid  <= est_valid;
      ready_seen <= est_ready;
    end
  end

  always_ff @(posedge clk) begin
    pin_data <= est_data;
    pin_last <= est_last;
  end

  // A word moved at the last edge when est_valid met the est_ready that was then on the pin.
  assign accepted = pin_valid & ready_seen;

  // word buffer
  // One-hot pointers keep the head word one gate away from its flops.
  logic [DEPTH-1:0][32:0] buffer_words;
  logic [DEPTH-1:0]       buffer_head;
  logic [DEPTH-1:0]       buffer_tail;
  logic [1:0]             buffer_count;
  logic [1:0]             buffer_count_next;
  logic                   buffer_pop;
  logic [32:0]            head_word;
  logic [31:0]            head_data;
  logic                   head_last;

  always_comb begin
    head_word = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_word = head_word | (buffer_words[i] & {33{buffer_head[i]}});
    end
  end

  assign {head_last, head_data} = head_word;

  always_comb begin
    buffer_count_next = buffer_count;
    if (accepted & ~buffer_pop) begin
      buffer_count_next = buffer_count + 2'd1;
    end else if (~accepted & buffer_pop) begin
      buffer_count_next = buffer_count - 2'd1;
    end
  end

  // Keep room for a word now on the pins and one more that a high est_ready may still admit.
  logic ready_next;

  assign ready_next = ~est_hold & ({1'b0, buffer_count_next} + {2'b0, est_ready} < 3'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_head  <= DEPTH'(1);
      buffer_tail  <= DEPTH'(1);
      buffer_count <= 2'd0;
      est_ready    <= 1'b0;
    end else begin
      buffer_count <= buffer_count_next;
      est_ready    <= ready_next;
      if (accepted) begin
        buffer_tail <= {buffer_tail[DEPTH-2:0], buffer_tail[DEPTH-1]};
      end
      if (buffer_pop) begin
        buffer_head <= {buffer_head[DEPTH-2:0], buffer_head[DEPTH-1]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (accepted & buffer_tail[i]) begin
        buffer_words[i] <= {pin_last, pin_data};
      end
    end
  end

  // set framing
  logic [6:0] word_count;
  logic       discarding;
  logic       head_valid;
  logic       head_is_tap;
  logic       head_ends;
  logic       early_last;
  logic       missing_last;
  logic       set_done;

  assign head_valid   = (buffer_count != 2'd0);
  assign head_is_tap  = ~discarding & ~word_count[6] & ~head_last;
  assign head_ends    = ~discarding & (word_count[6] | head_last);
  assign early_last   = ~discarding & ~word_count[6] & head_last;
  assign missing_last = ~discarding & word_count[6] & ~head_last;
  assign set_done     = ~discarding & word_count[6] & head_last;

  // The memory, the noise variance and the set flags stay still while the solver holds them and in
  // the cutoff cycle, in which the solver decides from them.
  logic frozen;

  assign frozen = est_hold | cutoff;

  // write stage
  // A tap word waits here for its memory slot, so the arbiter decides from flops alone. The stage refills only
  // once empty, which writes estimates at most every other cycle, and est_ready paces a burst to match.
  logic        stage_valid;
  logic [5:0]  stage_address;
  logic [31:0] stage_data;
  logic        est_write;
  logic        stage_free;

  assign stage_free = ~stage_valid;

  // A tap word moves on once the stage is free. The word that ends a set also waits until its last tap
  // has been written, so that a set counts as whole only once all of it is in memory. Words being
  // discarded leave at once.
  assign buffer_pop = head_valid & (head_is_tap ? stage_free : ~head_ends | (stage_free & ~frozen));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_count   <= 7'd0;
      discarding   <= 1'b0;
      stage_valid  <= 1'b0;
      ev_est_error <= 1'b0;
      est_done     <= 1'b0;
    end else begin
      ev_est_error <= buffer_pop & (early_last | missing_last);
      est_done     <= buffer_pop & set_done;
      stage_valid  <= (stage_valid & ~est_write) | (buffer_pop & head_is_tap);

      if (buffer_pop) begin
        if (discarding) begin
          discarding <= ~head_last;
        end else if (head_is_tap) begin
          word_count <= word_count + 7'd1;
        end else begin
          word_count <= 7'd0;
          discarding <= missing_last;
        end
      end
    end
  end

  // Load the head whenever the stage is free, since stage_valid alone says whether it is a tap word.
  always_ff @(posedge clk) begin
    if (stage_free) begin
      stage_address <= word_count[5:0];
      stage_data    <= head_data;
    end
  end

  // state of the estimates in memory
  // The first tap written ends the set in memory, whether or not its successor completes. The word
  // that ends a set leaves a whole set only if the set completes, so even a set cut short at its first
  // word leaves none. An end word leaves the stage empty, so no tap is written in the cycle after a
  // set completes or is discarded.
  logic first_write;

  assign first_write = est_write & (stage_address == 6'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_new     <= 1'b0;
      est_partial <= 1'b0;
      est_whole   <= 1'b0;
    end else begin
      if (first_write) begin
        est_partial <= 1'b1;
        est_whole   <= 1'b0;
      end else if (buffer_pop & head_ends) begin
        est_partial <= 1'b0;
        est_whole   <= set_done;
      end

      if (first_write) begin
        est_new <= 1'b0;
      end else if (buffer_pop & head_ends) begin
        est_new <= set_done;
      end else if (est_take) begin
        est_new <= 1'b0;
      end
    end
  end

  // noise variance of the newest whole set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_sigma2 <= 32'd0;
    end else if (buffer_pop & set_done) begin
      est_sigma2 <= head_data;
    end
  end

  // port 0 arbitration, regenerator reads before estimate writes before the solver
  // A requester holds its request until it sees its grant, so it is never granted two cycles running.
  logic rgn_wins;
  logic slv_wins;

  assign rgn_wins  = rgn_tp_req & ~rgn_tp_gnt;
  assign est_write = stage_valid & ~frozen & ~rgn_wins;
  assign slv_wins  = slv_tp_req & ~slv_tp_gnt & ~rgn_wins & ~est_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tp_csb0    <= 1'b1;
      tp_web0    <= 1'b1;
      rgn_tp_gnt <= 1'b0;
      slv_tp_gnt <= 1'b0;
    end else begin
      tp_csb0    <= ~(rgn_wins | est_write | slv_wins);
      tp_web0    <= ~(est_write | (slv_wins & slv_tp_we));
      rgn_tp_gnt <= rgn_wins;
      slv_tp_gnt <= slv_wins;
    end
  end

  always_ff @(posedge clk) begin
    if (rgn_wins) begin
      tp_addr0 <= rgn_tp_addr;
    end else if (est_write) begin
      tp_addr0 <= {2'b00, stage_address};
      tp_din0  <= stage_data;
    end else if (slv_wins) begin
      tp_addr0 <= slv_tp_addr;
      tp_din0  <= slv_tp_wdata;
    end
  end

endmodule
