// Despreader

module despreader #(
  parameter int LANES = 6
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   y_valid,
  input  logic [LANES-1:0][31:0] y,
  input  logic                   bat_valid,
  input  logic                   bat_pass,
  input  logic [15:0]            bat_seq,
  input  logic [11:0]            bat_chip,
  input  logic [3:0]             bat_count,
  input  logic [2:0]             bat_tag,
  output logic                   desp_ready,
  input  logic [2:0]             newest_tag,
  input  logic [3:0]             rec_aborted,
  input  logic [3:0][14:0]       rec_mask,
  input  logic [3:0][17:0]       rec_scr_x,
  input  logic [3:0][17:0]       rec_scr_y,
  output logic                   w_valid,
  input  logic                   w_ready,
  output logic                   w_stream,
  output logic [3:0]             w_code,
  output logic                   w_last,
  output logic [31:0]            w_data,
  output logic                   s1_valid,
  input  logic                   s1_ready,
  output logic [3:0]             s1_code,
  output logic                   s1_last,
  output logic [31:0]            s1_data,
  output logic [2:0]             s1_tag,
  output logic [7:0]             s1_symbol,
  output logic                   busy
);

  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;

  // Slot tags count slots modulo 8, and a slot's record is reused four slot starts later. Every tag
  // held here is kept at most four slots old, so that a chip, symbol or word of a slot whose record
  // is gone stays stale however long the output is held off, and never reads as a newer slot.
  function automatic logic stale(input logic [2:0] tag, input logic [2:0] newest);
    logic [2:0] age;
    age = newest - tag;
    return age[2];
  endfunction

  function automatic logic [2:0] held(input logic [2:0] tag, input logic [2:0] newest);
    return stale(tag, newest) ? newest - 3'd4 : tag;
  endfunction

  // batch slots, filled in order: tag, then lane data, then drained
  logic [1:0]                  slot_tagged;
  logic [1:0]                  slot_full;
  logic [1:0]                  slot_pass;
  logic [1:0][11:0]            slot_chip;
  logic [1:0][3:0]             slot_count;
  logic [1:0][2:0]             slot_tag;
  logic [1:0][LANES-1:0][31:0] slot_data;
  logic                        tag_pointer;
  logic                        data_pointer;
  logic                        head_pointer;
  logic [LANE_BITS-1:0]        drain_index;

  // per-pass symbol assembly
  logic [1:0]                  pass_synced;
  logic [1:0][2:0]             pass_tag;
  logic [1:0][11:0]            pass_next_chip;
  logic [1:0][17:0]            pass_scr_x;
  logic [1:0][17:0]            pass_scr_y;
  logic [1:0][1:0]             pass_code;
  logic [1:0][3:0]             fill;
  logic [1:0]                  complete;
  logic [1:0][7:0]             symbol_index;
  logic [1:0][2:0]             symbol_tag;
  logic [1:0][14:0]            symbol_mask;
  logic [1:0][15:0][17:0]      chip_i;
  logic [1:0][15:0][17:0]      chip_q;

  // output
  logic                        out_valid;
  logic                        out_stream;
  logic [3:0]                  out_code;
  logic                        out_last;
  logic [31:0]                 out_data;
  logic [2:0]                  out_tag;
  logic [7:0]                  out_symbol;
  logic                        out_done_w;
  logic                        out_done_s1;
  logic                        out_advance;
  logic                        out_retire;

  // pick the chips of the head batch one by one
  logic        head_full;
  logic [11:0] head_chip;
  logic [2:0]  head_tag;
  logic        pick_advance;
  logic        batch_end;
  logic        pick_valid;
  logic        pick_pass;
  logic [11:0] pick_chip;
  logic [2:0]  pick_tag;
  logic [31:0] pick_word;
  logic [17:0] pick_scr_x;
  logic [17:0] pick_scr_y;
  logic [1:0]  pick_code;
  logic [1:0]  head_code;
  logic        pick_first;
  logic        chip_go;

  assign head_full    = slot_full[head_pointer];
  assign head_chip    = slot_chip[head_pointer] + 12'(drain_index);
  assign head_tag     = slot_tag[head_pointer];
  assign chip_go      = pick_valid & ~complete[pick_pass];
  assign pick_advance = ~pick_valid | chip_go;
  assign batch_end    = pick_advance & head_full & (4'(drain_index) == slot_count[head_pointer] - 4'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end else if (pick_advance) begin
      pick_valid <= head_full;
    end
  end

  always_ff @(posedge clk) begin
    pick_tag <= held(pick_tag, newest_tag);
    if (pick_advance & head_full) begin
      pick_pass  <= slot_pass[head_pointer];
      pick_chip  <= head_chip;
      pick_tag   <= held(head_tag, newest_tag);
      pick_word  <= slot_data[head_pointer][drain_index];
      pick_scr_x <= rec_scr_x[head_tag[1:0]];
      pick_scr_y <= rec_scr_y[head_tag[1:0]];
      pick_code  <= head_code;
      pick_first <= head_chip == 12'd0;
    end
  end

  // Scrambling state, reloaded at chip 0 of a slot. The code bits of a state are worked out when
  // the state is stored, one step ahead of the descrambling.
  logic        synced;
  logic [17:0] state_x;
  logic [17:0] state_y;
  logic [17:0] step_x;
  logic [17:0] step_y;
  logic [1:0]  next_code;
  logic        code_i;
  logic        code_q;

  assign synced  = pick_first | (pass_synced[pick_pass] & pass_tag[pick_pass] == pick_tag & pass_next_chip[pick_pass] == pick_chip);
  assign state_x = pick_first ? pick_scr_x : pass_scr_x[pick_pass];
  assign state_y = pick_first ? pick_scr_y : pass_scr_y[pick_pass];
  assign {code_i, code_q} = pick_first ? pick_code : pass_code[pick_pass];

  scrambling_step u_step (
    .x      (state_x),
    .y      (state_y),
    .next_x (step_x),
    .next_y (step_y),
    .code_i (),
    .code_q ()
  );

  scrambling_step u_next_code (
    .x      (step_x),
    .y      (step_y),
    .next_x (),
    .next_y (),
    .code_i (next_code[1]),
    .code_q (next_code[0])
  );

  scrambling_step u_head_code (
    .x      (rec_scr_x[head_tag[1:0]]),
    .y      (rec_scr_y[head_tag[1:0]]),
    .next_x (),
    .next_y (),
    .code_i (head_code[1]),
    .code_q (head_code[0])
  );

  // keep the chip only if it continues the symbol held for its pass
  logic [3:0] position;
  logic       keep;

  assign position = pick_chip[3:0];

  // descramble: z = y conj(S)
  logic signed [17:0] y_i;
  logic signed [17:0] y_q;
  logic signed [17:0] z_i;
  logic signed [17:0] z_q;

  assign y_i = {{2{pick_word[31]}}, pick_word[31:16]};
  assign y_q = {{2{pick_word[15]}}, pick_word[15:0]};
  // negate by inverting and adding the ones in one sum
  assign z_i = (y_i ^ {18{code_i}}) + (y_q ^ {18{code_q}}) + 18'(code_i) + 18'(code_q);
  assign z_q = (y_q ^ {18{code_i}}) + (y_i ^ {18{~code_q}}) + 18'(code_i) + 18'(~code_q);
  assign keep     = synced & ~rec_aborted[pick_tag[1:0]] & ~stale(pick_tag, newest_tag) & (position == 4'd0 | fill[pick_pass] == position);

  // batch slots
  logic [1:0] full_set;
  logic [1:0] full_clear;
  logic [1:0] full_next;
  logic       data_take;

  logic [1:0] tagged_next;
  logic [1:0] data_open;

  assign data_take = y_valid & (|data_open);

  always_comb begin
    full_set = data_open & {2{y_valid}};
    full_clear = '0;
    full_clear[head_pointer] = batch_end;
    tagged_next = slot_tagged;
    if (batch_end) begin
      tagged_next[head_pointer] = 1'b0;
    end
    if (bat_valid) begin
      tagged_next[tag_pointer] = 1'b1;
    end
  end

  assign full_next = (slot_full | full_set) & ~full_clear;

  // Choose the slot for the next lane results a cycle ahead. The open slot takes the lane outputs in
  // every cycle until y_valid marks them, which lets a flop drive its 32 LANES enables.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_open <= '0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        data_open[k] <= ((data_pointer ^ data_take) == 1'(k)) & tagged_next[k] & ~full_next[k];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_tagged  <= '0;
      slot_full    <= '0;
      tag_pointer  <= 1'b0;
      data_pointer <= 1'b0;
      head_pointer <= 1'b0;
      drain_index  <= '0;
      desp_ready   <= 1'b0;
    end else begin
      slot_full   <= full_next;
      slot_tagged <= tagged_next;
      desp_ready  <= full_next == 2'b00;

      if (batch_end) begin
        head_pointer <= ~head_pointer;
      end

      if (bat_valid) begin
        tag_pointer <= ~tag_pointer;
      end

      if (data_take) begin
        data_pointer <= ~data_pointer;
      end

      if (batch_end) begin
        drain_index <= '0;
      end else if (pick_advance & head_full) begin
        drain_index <= drain_index + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      slot_tag[k] <= held(slot_tag[k], newest_tag);
    end

    if (bat_valid) begin
      slot_pass[tag_pointer]  <= bat_pass;
      slot_chip[tag_pointer]  <= bat_chip;
      slot_count[tag_pointer] <= bat_count;
      slot_tag[tag_pointer]   <= held(bat_tag, newest_tag);
    end

    for (int k = 0; k < 2; k++) begin
      if (data_open[k]) begin
        slot_data[k] <= y;
      end
    end
  end

  // symbol assembly
  logic [1:0] release_pass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_synced    <= '0;
      pass_tag       <= '0;
      pass_next_chip <= '0;
      pass_scr_x     <= '0;
      pass_code      <= '0;
      pass_scr_y     <= '0;
      fill           <= '0;
      complete       <= '0;
      symbol_index   <= '0;
      symbol_tag     <= '0;
      symbol_mask    <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        pass_tag[p]   <= held(pass_tag[p], newest_tag);
        symbol_tag[p] <= held(symbol_tag[p], newest_tag);
      end

      // drop partial symbols of an aborted slot, or of one whose record is gone
      for (int p = 0; p < 2; p++) begin
        if (rec_aborted[pass_tag[p][1:0]] | stale(pass_tag[p], newest_tag)) begin
          fill[p] <= 4'd0;
        end
      end

      complete <= complete & ~release_pass;

      if (chip_go) begin
        pass_synced[pick_pass]    <= synced;
        pass_tag[pick_pass]       <= held(pick_tag, newest_tag);
        pass_next_chip[pick_pass] <= pick_chip + 12'd1;
        pass_scr_x[pick_pass]     <= step_x;
        pass_code[pick_pass]      <= next_code;
        pass_scr_y[pick_pass]     <= step_y;

        if (keep & position == 4'd15) begin
          fill[pick_pass]         <= 4'd0;
          complete[pick_pass]     <= 1'b1;
          symbol_index[pick_pass] <= pick_chip[11:4];
          symbol_tag[pick_pass]   <= held(pick_tag, newest_tag);
          symbol_mask[pick_pass]  <= rec_mask[pick_tag[1:0]];
        end else if (keep) begin
          fill[pick_pass] <= position + 4'd1;
        end else begin
          fill[pick_pass] <= 4'd0;
        end
      end
    end
  end

  // Store the chip a cycle later. A finished symbol is first read two cycles after its last chip,
  // and its chips 14 and 15 last.
  logic               store_valid;
  logic               store_pass;
  logic [3:0]         store_position;
  logic signed [17:0] store_i;
  logic signed [17:0] store_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_valid <= 1'b0;
    end else begin
      store_valid <= chip_go & keep;
    end
  end

  always_ff @(posedge clk) begin
    store_pass     <= pick_pass;
    store_position <= position;
    store_i        <= z_i;
    store_q        <= z_q;
    if (store_valid) begin
      chip_i[store_pass][store_position] <= store_i;
      chip_q[store_pass][store_position] <= store_q;
    end
  end

  // Take finished symbols one at a time, stream two first, and read each as 16 pairs: sums of
  // chips 2k and 2k+1 in the first half, differences in the second, with k bit-reversed. Three
  // delay-feedback stages of 4, 2 and 1 then finish the Walsh-Hadamard transform, whose results
  // leave in increasing code order 12 advances after their pair was read.
  localparam int LATENCY = 12;

  logic                block_valid;
  logic                block_pass;
  logic                block_id;
  logic [3:0]          phase;
  logic [LATENCY-1:0]  pipe_valid;
  logic [LATENCY-1:0]  pipe_id;
  logic                pending;
  logic                advance;
  logic                stage_enable;
  logic [1:0]          waiting;
  logic                start_pass;
  logic [14:0]         start_mask;
  logic                start_now;
  logic                block_end;

  assign pending    = |pipe_valid;
  assign block_end  = advance & block_valid & phase == 4'd15;
  assign waiting    = complete & ~({block_pass, ~block_pass} & {2{block_valid}});
  assign start_pass = waiting[1];
  assign start_mask = symbol_mask[start_pass];

  // start at the end of a block, or at once when the stages hold nothing
  assign start_now = (|waiting) & ((advance & phase == 4'd15) | (~block_valid & ~pending));

  always_comb begin
    release_pass = '0;
    release_pass[block_pass] = block_end;
  end

  // the symbols in the stages, two at most
  logic [1:0]       read_stream;
  logic [1:0][2:0]  read_tag;
  logic [1:0][7:0]  read_symbol;
  logic [1:0][14:0] read_mask;
  logic [1:0][3:0]  read_last;
  logic [3:0]       highest_code;

  always_comb begin
    highest_code = 4'd0;
    for (int b = 0; b < 15; b++) begin
      if (start_mask[b]) begin
        highest_code = 4'(b + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      read_tag[b] <= held(read_tag[b], newest_tag);
    end

    if (start_now) begin
      read_stream[~block_id] <= start_pass;
      read_tag[~block_id]    <= held(symbol_tag[start_pass], newest_tag);
      read_symbol[~block_id] <= symbol_index[start_pass];
      read_mask[~block_id]   <= start_mask;
      read_last[~block_id]   <= highest_code;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_valid <= 1'b0;
      block_pass  <= 1'b0;
      block_id    <= 1'b0;
      phase       <= '0;
      pipe_valid  <= '0;
      pipe_id     <= '0;
    end else begin
      if (advance) begin
        phase      <= phase + 4'd1;
        pipe_valid <= {pipe_valid[LATENCY-2:0], block_valid};
        pipe_id    <= {pipe_id[LATENCY-2:0], block_id};
      end

      if (start_now) begin
        block_valid <= 1'b1;
        block_pass  <= start_pass;
        block_id    <= ~block_id;
        phase       <= '0;
      end else if (block_end) begin
        block_valid <= 1'b0;
      end
    end
  end

  // read a pair
  logic [2:0]         pair;
  logic signed [17:0] pair_i [2];
  logic signed [17:0] pair_q [2];
  logic [3:0]         pair_phase;

  assign pair = {phase[0], phase[1], phase[2]};

  always_ff @(posedge clk) begin
    if (stage_enable) begin
      pair_i[0]  <= chip_i[block_pass][2 * pair];
      pair_i[1]  <= chip_i[block_pass][2 * pair + 1];
      pair_q[0]  <= chip_q[block_pass][2 * pair];
      pair_q[1]  <= chip_q[block_pass][2 * pair + 1];
      pair_phase <= phase;
    end
  end

  // First butterfly, sum or difference by the half of the block. Chip 0 counts +1 in every code,
  // so 4 added to its pair rounds every soft value before the shift by 3.
  logic signed [18:0] first_i;
  logic signed [18:0] first_q;
  logic [3:0]         first_phase;
  logic signed [18:0] round;

  assign round = (pair_phase[2:0] == 3'd0) ? 19'sd4 : 19'sd0;

  always_ff @(posedge clk) begin
    if (stage_enable) begin
      if (pair_phase[3]) begin
        first_i <= 19'(pair_i[0]) - 19'(pair_i[1]) + round;
        first_q <= 19'(pair_q[0]) - 19'(pair_q[1]) + round;
      end else begin
        first_i <= 19'(pair_i[0]) + 19'(pair_i[1]) + round;
        first_q <= 19'(pair_q[0]) + 19'(pair_q[1]) + round;
      end
      first_phase <= pair_phase;
    end
  end

  // Delay-feedback stages: in the first half of each period the input goes into the delay line and
  // the tail goes on, in the second half the sum goes on and the difference goes into the line. Both
  // additions gate their inputs by the half instead of selecting their results, which keeps
  // multiplexers off the carry paths, and the difference gets its +1 from an extra low bit.

  // stage of 4
  logic signed [19:0] delay4_i [4];
  logic signed [19:0] delay4_q [4];
  logic signed [19:0] second_i;
  logic signed [19:0] second_q;
  logic [3:0]         second_phase;
  logic               half4;
  logic [19:0]        into4_i;
  logic [19:0]        into4_q;
  logic [20:0]        kept4_i;
  logic [20:0]        kept4_q;

  assign half4   = first_phase[2];
  assign into4_i = 20'(first_i);
  assign into4_q = 20'(first_q);
  assign kept4_i = {delay4_i[3] & {20{half4}}, half4} + {into4_i ^ {20{half4}}, half4};
  assign kept4_q = {delay4_q[3] & {20{half4}}, half4} + {into4_q ^ {20{half4}}, half4};

  always_ff @(posedge clk) begin
    if (stage_enable) begin
      for (int e = 3; e > 0; e--) begin
        delay4_i[e] <= delay4_i[e-1];
        delay4_q[e] <= delay4_q[e-1];
      end
      delay4_i[0]  <= kept4_i[20:1];
      delay4_q[0]  <= kept4_q[20:1];
      second_i     <= delay4_i[3] + (into4_i & {20{half4}});
      second_q     <= delay4_q[3] + (into4_q & {20{half4}});
      second_phase <= first_phase - 4'd4;
    end
  end

  // stage of 2
  logic signed [20:0] delay2_i [2];
  logic signed [20:0] delay2_q [2];
  logic signed [20:0] third_i;
  logic signed [20:0] third_q;
  logic [3:0]         third_phase;
  logic               half2;
  logic [20:0]        into2_i;
  logic [20:0]        into2_q;
  logic [21:0]        kept2_i;
  logic [21:0]        kept2_q;

  assign half2   = second_phase[1];
  assign into2_i = 21'(second_i);
  assign into2_q = 21'(second_q);
  assign kept2_i = {delay2_i[1] & {21{half2}}, half2} + {into2_i ^ {21{half2}}, half2};
  assign kept2_q = {delay2_q[1] & {21{half2}}, half2} + {into2_q ^ {21{half2}}, half2};

  always_ff @(posedge clk) begin
    if (stage_enable) begin
      delay2_i[1] <= delay2_i[0];
      delay2_q[1] <= delay2_q[0];
      delay2_i[0] <= kept2_i[21:1];
      delay2_q[0] <= kept2_q[21:1];
      third_i     <= delay2_i[1] + (into2_i & {21{half2}});
      third_q     <= delay2_q[1] + (into2_q & {21{half2}});
      third_phase <= second_phase - 4'd2;
    end
  end

  // stage of 1
  logic signed [21:0] delay1_i;
  logic signed [21:0] delay1_q;
  logic signed [21:0] sum_i;
  logic signed [21:0] sum_q;
  logic [3:0]         sum_code;
  logic               half1;
  logic [21:0]        into1_i;
  logic [21:0]        into1_q;
  logic [22:0]        kept1_i;
  logic [22:0]        kept1_q;

  assign half1   = third_phase[0];
  assign into1_i = 22'(third_i);
  assign into1_q = 22'(third_q);
  assign kept1_i = {delay1_i & {22{half1}}, half1} + {into1_i ^ {22{half1}}, half1};
  assign kept1_q = {delay1_q & {22{half1}}, half1} + {into1_q ^ {22{half1}}, half1};

  always_ff @(posedge clk) begin
    if (stage_enable) begin
      delay1_i <= kept1_i[22:1];
      delay1_q <= kept1_q[22:1];
      sum_i    <= delay1_i + (into1_i & {22{half1}});
      sum_q    <= delay1_q + (into1_q & {22{half1}});
      sum_code <= third_phase - 4'd1;
    end
  end

  // shift by 3 and saturate to 16 bits
  logic signed [18:0] shifted_i;
  logic signed [18:0] shifted_q;
  logic [15:0]        soft_i;
  logic [15:0]        soft_q;

  assign shifted_i = sum_i[21:3];
  assign shifted_q = sum_q[21:3];

  always_comb begin
    if (shifted_i > 19'sd32767) begin
      soft_i = 16'h7fff;
    end else if (shifted_i < -19'sd32768) begin
      soft_i = 16'h8000;
    end else begin
      soft_i = shifted_i[15:0];
    end

    if (shifted_q > 19'sd32767) begin
      soft_q = 16'h7fff;
    end else if (shifted_q < -19'sd32768) begin
      soft_q = 16'h8000;
    end else begin
      soft_q = shifted_q[15:0];
    end
  end

  // only allocated codes leave
  logic        sum_id;
  logic        word_valid;
  logic [48:0] word;

  assign sum_id     = pipe_id[LATENCY-1];
  assign word_valid = pipe_valid[LATENCY-1] & sum_code != 4'd0 & read_mask[sum_id][sum_code - 4'd1];
  assign word       = {read_stream[sum_id], sum_code, sum_code == read_last[sum_id], read_tag[sum_id], read_symbol[sum_id], soft_i, soft_q};

  // Fork a stream-one word to the output and the regenerator: it retires once both have taken it.
  logic w_fire;
  logic s1_fire;

  assign w_valid     = out_valid & ~out_done_w;
  assign s1_valid    = out_valid & ~out_stream & ~out_done_s1;
  assign w_fire      = w_valid & w_ready;
  assign s1_fire     = s1_valid & s1_ready;
  assign out_retire  = out_valid & (out_done_w | w_fire) & (out_done_s1 | s1_fire | out_stream);
  assign out_advance = ~out_valid | out_retire;

  // A second word register leaves room for the word that the stages may produce as they move.
  logic        produce;
  logic        skid_valid;
  logic [48:0] skid_word;
  logic        head_next;
  logic        skid_next;

  // The stages move whenever at most one word is held. Their registers take a flop copy of this, and
  // the control the gates.
  assign advance   = ~(out_valid & skid_valid);
  assign produce   = advance & word_valid;
  assign head_next = out_advance ? (skid_valid | produce) : out_valid;
  assign skid_next = out_advance ? (skid_valid & produce) : (skid_valid | produce);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid    <= 1'b0;
      skid_valid   <= 1'b0;
      stage_enable <= 1'b1;
      out_done_w   <= 1'b0;
      out_done_s1  <= 1'b0;
    end else begin
      out_valid    <= head_next;
      skid_valid   <= skid_next;
      stage_enable <= ~(head_next & skid_next);
      if (out_advance) begin
        out_done_w  <= 1'b0;
        out_done_s1 <= 1'b0;
      end else begin
        out_done_w  <= out_done_w | w_fire;
        out_done_s1 <= out_done_s1 | s1_fire;
      end
    end
  end

  // The tag sits in bits 42:40 of a word.
  always_ff @(posedge clk) begin
    out_tag          <= held(out_tag, newest_tag);
    skid_word[42:40] <= held(skid_word[42:40], newest_tag);

    if (out_advance) begin
      {out_stream, out_code, out_last, out_tag, out_symbol, out_data} <= skid_valid ? skid_word : word;
    end
    if (produce & (skid_valid | ~out_advance)) begin
      skid_word <= word;
    end
  end

  assign w_stream  = out_stream;
  assign w_code    = out_code;
  assign w_last    = out_last;
  assign w_data    = out_data;
  assign s1_code   = out_code;
  assign s1_last   = out_last;
  assign s1_data   = out_data;
  assign s1_tag    = out_tag;
  assign s1_symbol = out_symbol;

  assign busy = (|slot_tagged) | pick_valid | (|fill) | (|complete) | block_valid | pending | out_valid | skid_valid;

endmodule
