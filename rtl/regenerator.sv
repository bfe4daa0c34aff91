// Regenerator

module regenerator (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             s1_valid,
  output logic             s1_ready,
  input  logic [3:0]       s1_code,
  input  logic             s1_last,
  input  logic [31:0]      s1_data,
  input  logic [2:0]       s1_tag,
  input  logic [7:0]       s1_symbol,
  input  logic [2:0]       newest_tag,
  input  logic [3:0]       rec_active,
  input  logic [3:0]       rec_aborted,
  input  logic [3:0]       rec_bank,
  input  logic [3:0][14:0] rec_mask,
  input  logic [3:0]       rec_qam,
  input  logic [3:0][15:0] rec_gain,
  input  logic [3:0][17:0] rec_scr_x,
  input  logic [3:0][17:0] rec_scr_y,
  input  logic [3:0][15:0] rec_start_seq,
  output logic             tp_req,
  output logic [7:0]       tp_addr,
  input  logic             tp_gnt,
  input  logic [31:0]      tp_rdata,
  output logic             x_req,
  output logic [8:0]       x_addr,
  input  logic             x_gnt,
  input  logic [3:0][31:0] x_data,
  output logic [1:0]       rb_csb0,
  output logic [1:0]       rb_web0,
  output logic [1:0][8:0]  rb_addr0,
  output logic [1:0][31:0] rb_din0,
  input  logic             p2_hold_valid,
  input  logic [15:0]      p2_hold_seq,
  output logic [15:0]      rgn_seq,
  output logic             hold_valid,
  output logic [15:0]      hold_seq,
  output logic             h1_copied,
  output logic             busy
);

  typedef enum logic [1:0] {
    WAIT_SLOT,
    COPY,
    RUN,
    DRAIN
  } state_t;

  localparam logic [11:0] SLOT_CHIPS = 12'd2560;

  state_t      state;
  logic [2:0]  slot_tag;
  logic        arrived_seen;
  logic        abandon;
  logic [15:0] slot_start;
  logic        slot_qam;
  logic [15:0] slot_gain;
  logic        slot_bank;

  // slot arrival
  // A slot has started unless its tag is the one after the newest. A slot four or more starts old
  // has lost its record to a newer slot, so it is left as if aborted, and the regenerator then goes
  // on to the oldest slot whose record is still held.
  logic [1:0] record;
  logic [2:0] tag_distance;
  logic       arrived;
  logic       expired;
  logic       usable;
  logic       entering;
  logic       skipping;
  logic       drained;

  assign record       = slot_tag[1:0];
  assign tag_distance = newest_tag - slot_tag;
  assign arrived      = tag_distance != 3'd7;
  assign expired      = tag_distance[2] & arrived;
  assign usable       = ~expired & rec_active[record] & ~rec_aborted[record];
  assign entering     = state == WAIT_SLOT & arrived & arrived_seen & usable;
  assign skipping     = state == WAIT_SLOT & arrived & arrived_seen & ~usable;

  // The memory holds h1 of the newest solved set, which may already be past this slot's set when
  // the bank has not changed, so copy only for a new bank or after a gap.
  logic copied_any;
  logic copied_bank;
  logic previous_active;
  logic copy_needed;

  assign copy_needed = ~copied_any | ~previous_active | (rec_bank[record] != copied_bank);

  // The first seven chips of a slot reach back into the previous slot, whose h1 and K their
  // products use. That matters only when the history still holds the previous slot's chips.
  logic history_live;
  logic continued;
  logic staging;
  logic split;

  assign continued = history_live & rec_start_seq[record] == rgn_seq;

  // h1 copy
  logic [5:0]      copy_issued;
  logic [5:0]      copy_received;
  logic [1:0]      copy_pending;
  logic [4:0]      copy_pending_index;

  // decisions of the symbol being received and of the symbol being respread
  logic [14:0] next_valid;
  logic [14:0] next_sign_i;
  logic [14:0] next_big_i;
  logic [14:0] next_sign_q;
  logic [14:0] next_big_q;
  logic        next_full;
  logic [7:0]  decided;
  logic [14:0] cur_valid;
  logic [14:0] cur_sign_i;
  logic [14:0] cur_big_i;
  logic [14:0] cur_sign_q;
  logic [14:0] cur_big_q;
  logic [5:0]  cur_offset;
  logic        cur_loaded;

  // stream-one words: take those of this slot, wait for those of the next, drop stale ones
  // A word four or more slots old is stale whatever its tag.
  logic [2:0] word_age;
  logic [2:0] word_distance;
  logic       word_current;
  logic       word_ahead;
  logic       in_slot;
  logic       word_take;
  logic       word_drop;

  assign word_age      = newest_tag - s1_tag;
  assign word_distance = s1_tag - slot_tag;
  assign word_current  = ~word_age[2] & word_distance == 3'd0;
  assign word_ahead    = ~word_age[2] & word_distance == 3'd1;
  assign in_slot       = state == COPY | state == RUN;
  assign word_take     = s1_valid & word_current & in_slot & s1_symbol == decided & ~next_full;
  assign word_drop     = s1_valid & ((word_current & in_slot & s1_symbol != decided) | (word_current & state == DRAIN & abandon) | (~word_current & ~word_ahead));
  assign s1_ready      = word_take | word_drop;

  // Slice against 0 and twice the symbol gain. A negative v is below -2A exactly when its
  // complement -v - 1 reaches 2A, which saves the negation in front of the compare.
  logic signed [17:0] soft_i;
  logic signed [17:0] soft_q;
  logic signed [17:0] magnitude_i;
  logic signed [17:0] magnitude_q;
  logic signed [17:0] threshold;
  logic               big_i;
  logic               big_q;
  logic [14:0]        code_bit;

  assign soft_i      = {{2{s1_data[31]}}, s1_data[31:16]};
  assign soft_q      = {{2{s1_data[15]}}, s1_data[15:0]};
  assign magnitude_i = soft_i[17] ? ~soft_i : soft_i;
  assign magnitude_q = soft_q[17] ? ~soft_q : soft_q;
  assign threshold   = {slot_gain[15], slot_gain, 1'b0};
  assign big_i       = slot_qam & magnitude_i >= threshold;
  assign big_q       = slot_qam & magnitude_q >= threshold;
  assign code_bit    = 15'd1 << (s1_code - 4'd1);

  // An allocated code adds 2w - 3 to a chip, with a weight w of 0 to 3 for -3, -1, 1 and 3, so the
  // respread sums weights and takes off 3 for each allocated code.
  logic [3:0] next_count;

  always_comb begin
    next_count = '0;
    for (int c = 0; c < 15; c++) begin
      next_count = next_count + 4'(next_valid[c]);
    end
  end

  // chip issue
  logic [11:0] issue_chip;
  logic [15:0] issue_seq;
  logic        issue_entry;
  logic [3:0]  position;
  logic        mac_busy;
  logic [1:0]  mac_group;
  logic [1:0]  mac_part;
  logic        mac_half;
  logic [4:0]  mac_left;
  logic        mac_ending;
  logic [7:0]  mac_chip;
  logic        mac_entry;
  logic [7:0]  mac_older;
  logic        mac_staged;
  logic [2:0]  mac_index;
  logic [1:0]  inflight;
  logic [1:0]  x_count;
  logic [1:0]  x_pending;
  logic [15:0] hold_distance;
  logic        hold_far;
  logic        hold_ok;
  logic [1:0]  spread_fresh;
  logic        mac_free;
  logic        issue;
  logic        issued;
  logic [7:0]  launch_chip;
  logic        launch_entry;
  logic [7:0]  launch_older;
  logic [4:0]  launch_steps;
  logic        launch_staged;
  logic [2:0]  launch_index;
  logic        queue_ready;
  logic        load_cur;

  assign position      = issue_chip[3:0];
  assign hold_distance = issue_seq - p2_hold_seq;
  assign hold_ok       = ~p2_hold_valid | ~hold_far;

  // The distance lags a cycle, which only holds back: the pass-two hold moves forward, and no chip
  // issues in the two cycles after the last one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_far <= 1'b0;
    end else begin
      hold_far <= ~hold_distance[15] & hold_distance[15:8] != 8'd0;
    end
  end

  // MAC steps: parts 0 to 2 of each group take taps 3 part + j. In a split chip the part that
  // holds taps of both slots is taken twice, first for this slot's taps and then for the previous
  // slot's, so that each accumulation holds the products of one K.
  logic [2:0] twice;
  logic [2:0] part_older;
  logic [2:0] active;
  logic       step_first;
  logic       step_switch;
  logic       step_last;
  logic [2:0] substitute;

  assign twice[0] = split & mac_older[2];
  assign twice[1] = split & ~mac_older[3] & mac_older[5];
  assign twice[2] = split & ~mac_older[6] & mac_older[7];

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      part_older[j] = (mac_part == 2'd2 & j == 2) ? 1'b0 : mac_older[3 * mac_part + j];
      active[j]     = ~(mac_part == 2'd2 & j == 2) & (~twice[mac_part] | part_older[j] == mac_half);
      substitute[j] = mac_staged & active[j] & 3 * mac_part + j == 32'(mac_index);
    end
  end

  assign step_first       = mac_part == 2'd0 & ~mac_half;
  assign step_switch      = split & (mac_half | (mac_part == 2'd1 & mac_older[3] & ~mac_older[2]) | (mac_part == 2'd2 & mac_older[6] & ~mac_older[5]));
  assign step_last        = mac_part == 2'd2 & (~twice[2] | mac_half);

  // A chip enters the history and the MAC steps the cycle after it issues, so the next chip may
  // issue during the second-last step of the one before.
  assign mac_free      = ~mac_busy | mac_ending;
  assign queue_ready   = ~staging | issue_chip[11:3] != 9'd0 | copy_received > {1'b0, issue_chip[2:0], 2'b11};
  assign issue         = state == RUN & cur_loaded & spread_fresh[1] & (x_count + {1'b0, x_pending[0]} + {1'b0, x_pending[1]} > inflight) & hold_ok & mac_free & queue_ready;
  assign load_cur      = next_full & (~cur_loaded | (issue & position == 4'd15));

  // x reads, up to two chips ahead and no further than the chips that pass one has seen
  logic                  x_write_pointer;
  logic [1:0][3:0][31:0] x_entry;
  logic [11:0]           fetch_chip;
  logic [11:0]           fetch_limit;
  logic [15:0]           fetch_seq;

  assign fetch_limit = (decided == 8'd0) ? 12'd0 : {decided, 4'd0} + 12'd6;
  assign x_req       = state == RUN & fetch_chip < SLOT_CHIPS & fetch_chip < fetch_limit & (x_count + {1'b0, x_pending[0]} + {1'b0, x_pending[1]} < 2'd2);
  assign x_addr      = fetch_seq[8:0];
  assign hold_seq    = fetch_seq;

  // respread: weights of the codes at this chip position
  logic [14:0]       negate;
  logic [14:0][1:0]  weight_i;
  logic [14:0][1:0]  weight_q;
  logic [5:0]        weight_sum_i;
  logic [5:0]        weight_sum_q;

  always_comb begin
    for (int c = 1; c < 16; c++) begin
      negate[c-1] = ^(4'({c[0], c[1], c[2], c[3]}) & position);
    end
  end

  always_comb begin
    for (int c = 0; c < 15; c++) begin
      weight_i[c] = cur_valid[c] ? {~(negate[c] ^ cur_sign_i[c]), cur_big_i[c] ^ negate[c] ^ cur_sign_i[c]} : 2'd0;
      weight_q[c] = cur_valid[c] ? {~(negate[c] ^ cur_sign_q[c]), cur_big_q[c] ^ negate[c] ^ cur_sign_q[c]} : 2'd0;
    end
  end

  always_comb begin
    weight_sum_i = '0;
    weight_sum_q = '0;
    for (int c = 0; c < 15; c++) begin
      weight_sum_i = weight_sum_i + 6'(weight_i[c]);
      weight_sum_q = weight_sum_q + 6'(weight_q[c]);
    end
  end

  logic [5:0] spread_sum_i;
  logic [5:0] spread_sum_q;

  always_ff @(posedge clk) begin
    spread_sum_i <= weight_sum_i;
    spread_sum_q <= weight_sum_q;
  end

  // rescramble: t = S b is even, and half of it goes into the history
  logic [17:0]       scr_x;
  logic [17:0]       scr_y;
  logic [17:0]       step_x;
  logic [17:0]       step_y;
  logic              code_i;
  logic              code_q;
  logic signed [7:0] spread_i;
  logic signed [7:0] spread_q;
  logic signed [7:0] scrambled_i;
  logic signed [7:0] scrambled_q;
  logic [6:0]        half_i;
  logic [6:0]        half_q;

  scrambling_step u_step (
    .x      (scr_x),
    .y      (scr_y),
    .next_x (step_x),
    .next_y (step_y),
    .code_i (code_i),
    .code_q (code_q)
  );

  assign spread_i    = $signed({1'b0, spread_sum_i, 1'b0}) - $signed({2'b00, cur_offset});
  assign spread_q    = $signed({1'b0, spread_sum_q, 1'b0}) - $signed({2'b00, cur_offset});
  assign scrambled_i = (code_i ? -spread_i : spread_i) - (code_q ? -spread_q : spread_q);
  assign scrambled_q = (code_i ? -spread_q : spread_q) + (code_q ? -spread_i : spread_i);

  always_ff @(posedge clk) begin
    half_i <= scrambled_i[7:1];
    half_q <= scrambled_q[7:1];
  end

  // history of half chips, newest first
  logic [7:0][6:0] history_i;
  logic [7:0][6:0] history_q;
  logic            history_clear;

  always_ff @(posedge clk) begin
    if (history_clear) begin
      history_i <= '0;
      history_q <= '0;
    end else if (issued) begin
      history_i <= {history_i[6:0], half_i};
      history_q <= {history_q[6:0], half_q};
    end
  end

  // Keep h1 in three rotating chains, one per product, in the order of use: chain j holds the
  // taps l = j, j + 3 and j + 6 of each group, so that its head is always the next operand.
  logic [11:0][31:0] chain_0;
  logic [11:0][31:0] chain_1;
  logic [7:0][31:0]  chain_2;
  logic              copy_word;
  logic [2:0]        copy_tap;
  logic [2:0]        copy_chain;
  logic [2:0]        chain_shift;
  logic              operand_valid;

  assign copy_word = copy_pending[1] & ~staging;
  assign copy_tap  = copy_pending_index[2:0];

  always_comb begin
    case (copy_tap)
      3'd0, 3'd3, 3'd6: copy_chain = 3'b001;
      3'd1, 3'd4, 3'd7: copy_chain = 3'b010;
      default:          copy_chain = 3'b100;
    endcase
  end

  // After an active slot the new h1 replaces the old one tap by tap: chip c of the slot takes tap c
  // of each group from a small queue, read in tap order, and leaves it in the chain in place of
  // the old one, which taps l > c still use. h1_copied follows the last of these chips, and a slot
  // abandoned before then copies h1 in full before it is left.
  logic [7:0][31:0] queue;
  logic [31:0]      queue_head;
  logic [5:0]       queue_taken;
  logic [5:0]       queue_level;
  logic             queue_room;
  logic             queue_pop;
  logic [5:0]       queue_next;
  logic [2:0]       operand_new;
  logic [2:0][31:0] operand_tap;

  assign queue_level = copy_issued - queue_taken;
  assign queue_room  = queue_level < 6'd8;
  assign tp_req      = ~copy_issued[5] & (state == COPY | (state == RUN & staging & queue_room));
  assign tp_addr     = staging ? {3'b010, copy_issued[1:0], copy_issued[4:2]} : {3'b010, copy_issued[4:0]};
  assign queue_pop   = operand_valid & operand_new != 3'b000;
  assign queue_next  = queue_taken + 6'(queue_pop);

  // operand taps, also written back into the chains
  assign operand_tap[0] = operand_new[0] ? queue_head : chain_0[0];
  assign operand_tap[1] = operand_new[1] ? queue_head : chain_1[0];
  assign operand_tap[2] = operand_new[2] ? queue_head : chain_2[0];

  always_ff @(posedge clk) begin
    if (copy_pending[1] & staging) begin
      queue[copy_received[2:0]] <= tp_rdata;
    end
    queue_head <= queue[queue_next[2:0]];
  end

  // Decide each shift a cycle ahead, with the word in flight and the MAC step, so that the
  // enables of the chains come from flops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_shift <= '0;
    end else begin
      for (int j = 0; j < 3; j++) begin
        chain_shift[j] <= (copy_pending[0] & ~staging & copy_chain[j]) | (mac_busy & active[j]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (chain_shift[0]) begin
      chain_0 <= {copy_word ? tp_rdata : operand_tap[0], chain_0[11:1]};
    end
    if (chain_shift[1]) begin
      chain_1 <= {copy_word ? tp_rdata : operand_tap[1], chain_1[11:1]};
    end
    if (chain_shift[2]) begin
      chain_2 <= {copy_word ? tp_rdata : operand_tap[2], chain_2[7:1]};
    end
  end

  // operands: the history of taps 3 part + j, nothing for a ninth tap or a tap of the other half
  logic [2:0][6:0] operand_i;
  logic [2:0][6:0] operand_q;
  logic            operand_first;
  logic            operand_switch;
  logic            operand_last;
  logic [1:0]      operand_group;
  logic [7:0]      operand_chip;
  logic            operand_entry;

  always_ff @(posedge clk) begin
    for (int j = 0; j < 3; j++) begin
      if (active[j]) begin
        operand_i[j] <= history_i[3 * mac_part + j];
        operand_q[j] <= history_q[3 * mac_part + j];
      end else begin
        operand_i[j] <= '0;
        operand_q[j] <= '0;
      end
      operand_new[j] <= substitute[j];
    end
    operand_first  <= step_first;
    operand_switch <= step_switch;
    operand_last   <= step_last;
    operand_group  <= mac_group;
    operand_chip   <= mac_chip;
    operand_entry  <= mac_entry;
  end

  // channel products: three taps of one group per cycle, summed in carry-save form
  logic [2:0][7:0][23:0] rows_i;
  logic [2:0][7:0][23:0] rows_q;
  logic [2:0][1:0]       late_i;
  logic [2:0][1:0]       late_q;

  for (genvar j = 0; j < 3; j++) begin : g_product
    complex_product u_product (
      .tap    (operand_tap[j]),
      .chip_i (operand_i[j]),
      .chip_q (operand_q[j]),
      .rows_i (rows_i[j]),
      .rows_q (rows_q[j]),
      .late_i (late_i[j]),
      .late_q (late_q[j])
    );
  end

  // The 24 rows carry 2^18 too little modulo 2^26 once their 2^17 offsets are taken off, and the
  // +1 of every negated top row adds 2^6.
  logic [2:0]        late_count_i;
  logic [2:0]        late_count_q;
  logic [1:0][25:0]  acc_i;
  logic [1:0][25:0]  acc_q;
  logic [26:0][25:0] tree_in_i;
  logic [26:0][25:0] tree_in_q;
  logic [1:0][25:0]  tree_out_i;
  logic [1:0][25:0]  tree_out_q;

  assign late_count_i = 3'(late_i[0][0]) + 3'(late_i[0][1]) + 3'(late_i[1][0]) + 3'(late_i[1][1]) + 3'(late_i[2][0]) + 3'(late_i[2][1]);
  assign late_count_q = 3'(late_q[0][0]) + 3'(late_q[0][1]) + 3'(late_q[1][0]) + 3'(late_q[1][1]) + 3'(late_q[2][0]) + 3'(late_q[2][1]);

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      for (int k = 0; k < 8; k++) begin
        tree_in_i[8*j+k] = 26'(rows_i[j][k]);
        tree_in_q[8*j+k] = 26'(rows_q[j][k]);
      end
    end
    tree_in_i[24] = (26'd1 << 18) | (26'(late_count_i) << 6);
    tree_in_q[24] = (26'd1 << 18) | (26'(late_count_q) << 6);
    tree_in_i[25] = (operand_first | operand_switch) ? '0 : acc_i[0];
    tree_in_i[26] = (operand_first | operand_switch) ? '0 : acc_i[1];
    tree_in_q[25] = (operand_first | operand_switch) ? '0 : acc_q[0];
    tree_in_q[26] = (operand_first | operand_switch) ? '0 : acc_q[1];
  end

  csa_tree #(.ROWS(27), .WIDTH(26)) u_tree_i (
    .rows   (tree_in_i),
    .result (tree_out_i)
  );

  csa_tree #(.ROWS(27), .WIDTH(26)) u_tree_q (
    .rows   (tree_in_q),
    .result (tree_out_q)
  );

  logic       acc_valid;
  logic       acc_last;
  logic [1:0] acc_group;
  logic [7:0] acc_chip;
  logic       acc_entry;

  always_ff @(posedge clk) begin
    acc_i     <= tree_out_i;
    acc_q     <= tree_out_q;
    acc_group <= operand_group;
    acc_chip  <= operand_chip;
    acc_entry <= operand_entry;
  end

  // Set this slot's sum aside when the products of the previous slot begin. The next group
  // switches at its second step at the earliest, so it overwrites the sum set aside only after
  // both resolve cycles of this group have read it.
  logic [1:0][25:0] aside_i;
  logic [1:0][25:0] aside_q;
  logic             acc_switched;

  always_ff @(posedge clk) begin
    if (operand_valid & operand_switch) begin
      aside_i <= acc_i;
      aside_q <= acc_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_switched <= 1'b0;
    end else if (operand_valid & operand_switch) begin
      acc_switched <= 1'b1;
    end else if (operand_valid & operand_first) begin
      acc_switched <= 1'b0;
    end
  end

  // Resolve the sums of a finished group, I first and then Q, in two halves of 13 bits: the last
  // accumulation and, in a split chip, the one set aside.
  logic [1:0][25:0] held_q;
  logic [1:0][25:0] resolve_in;
  logic [1:0][25:0] aside_in;
  logic             resolve_take;
  logic             resolve_second;
  logic             resolve_switched;
  logic             switched;
  logic [1:0]       resolve_group;
  logic [7:0]       resolve_chip;
  logic             resolve_entry;

  assign resolve_take = (acc_valid & acc_last) | resolve_second;
  assign resolve_in   = resolve_second ? held_q : acc_i;
  assign switched     = resolve_second ? resolve_switched : acc_switched;
  assign aside_in     = switched ? (resolve_second ? aside_q : aside_i) : '0;

  always_ff @(posedge clk) begin
    if (acc_valid & acc_last) begin
      held_q           <= acc_q;
      resolve_switched <= acc_switched;
      resolve_group    <= acc_group;
      resolve_chip     <= acc_chip;
      resolve_entry    <= acc_entry;
    end
  end

  logic        low_valid;
  logic        low_second;
  logic        low_qam;
  logic [1:0]  low_group;
  logic [7:0]  low_chip;
  logic [15:0] low_x;
  logic [13:0] low_sum;
  logic [12:0] high_sum;
  logic [13:0] low_aside;
  logic [12:0] high_aside;

  always_ff @(posedge clk) begin
    low_sum    <= 14'(resolve_in[0][12:0]) + 14'(resolve_in[1][12:0]);
    high_sum   <= resolve_in[0][25:13] + resolve_in[1][25:13];
    low_aside  <= 14'(aside_in[0][12:0]) + 14'(aside_in[1][12:0]);
    high_aside <= aside_in[0][25:13] + aside_in[1][25:13];
    low_qam    <= slot_qam ^ switched;
    low_second <= resolve_second;
    low_group  <= resolve_second ? resolve_group : acc_group;
    low_chip   <= resolve_second ? resolve_chip : acc_chip;
    low_x      <= resolve_second ? x_entry[resolve_entry][resolve_group][15:0] : x_entry[acc_entry][acc_group][31:16];
  end

  // the last sample of a chip has been read once its group 3 Q is resolved
  logic x_release;

  assign x_release = resolve_second & resolve_group == 2'd3;

  // sort the two sums by modulation: a for QPSK, b for 16QAM
  logic [12:0]        carried;
  logic [12:0]        carried_aside;
  logic signed [25:0] total;
  logic signed [25:0] total_aside;
  logic signed [25:0] sum_a;
  logic signed [25:0] sum_b;
  logic               sorted_valid;
  logic               sorted_second;
  logic [1:0]         sorted_group;
  logic [7:0]         sorted_chip;
  logic [15:0]        sorted_x;

  assign carried       = high_sum + 13'(low_sum[13]);
  assign carried_aside = high_aside + 13'(low_aside[13]);
  assign total         = {carried, low_sum[12:0]};
  assign total_aside   = {carried_aside, low_aside[12:0]};

  always_ff @(posedge clk) begin
    sum_a         <= low_qam ? total_aside : total;
    sum_b         <= low_qam ? total : total_aside;
    sorted_second <= low_second;
    sorted_group  <= low_group;
    sorted_chip   <= low_chip;
    sorted_x      <= low_x;
  end

  // Scale by K: r = rnd(2^16 a + 29308 b, 16) is (16a + 7b + (159b + 2^13) / 2^10) / 2^4, both
  // divisions rounded down, with 159b = 128b + 31b. The sums stay whole, since a large sum of one
  // modulation may cancel one of the other.
  logic signed [28:0] scale_seven;
  logic signed [31:0] scale_low;
  logic signed [25:0] scale_a;
  logic signed [25:0] scale_b;
  logic               scale_valid;
  logic               scale_second;
  logic [1:0]         scale_group;
  logic [7:0]         scale_chip;
  logic [15:0]        scale_x;

  always_ff @(posedge clk) begin
    scale_seven  <= (29'(sum_b) <<< 3) - 29'(sum_b);
    scale_low    <= (32'(sum_b) <<< 5) - 32'(sum_b) + 32'sd8192;
    scale_a      <= sum_a;
    scale_b      <= sum_b;
    scale_second <= sorted_second;
    scale_group  <= sorted_group;
    scale_chip   <= sorted_chip;
    scale_x      <= sorted_x;
  end

  logic signed [30:0] upper_seven;
  logic signed [26:0] upper_high;
  logic               upper_valid;
  logic               upper_second;
  logic [1:0]         upper_group;
  logic [7:0]         upper_chip;
  logic [15:0]        upper_x;

  always_ff @(posedge clk) begin
    upper_seven  <= 31'(scale_seven) + (31'(scale_a) <<< 4);
    upper_high   <= 27'(scale_b) + 27'($signed(scale_low[31:7]));
    upper_second <= scale_second;
    upper_group  <= scale_group;
    upper_chip   <= scale_chip;
    upper_x      <= scale_x;
  end

  // Clamp r to 19 bits: beyond that the residual saturates whatever the sample.
  logic signed [30:0] remote_sum;
  logic signed [26:0] remote_full;
  logic signed [18:0] remote;
  logic [15:0]        x_part;
  logic               remote_valid;
  logic               remote_second;
  logic [1:0]         remote_group;
  logic [7:0]         remote_chip;

  assign remote_sum  = upper_seven + 31'($signed(upper_high[26:3]));
  assign remote_full = remote_sum[30:4];

  always_ff @(posedge clk) begin
    if (remote_full > 27'sd262143) begin
      remote <= 19'sd262143;
    end else if (remote_full < -27'sd262144) begin
      remote <= -19'sd262144;
    end else begin
      remote <= remote_full[18:0];
    end
    x_part        <= upper_x;
    remote_second <= upper_second;
    remote_group  <= upper_group;
    remote_chip   <= upper_chip;
  end

  // subtract from the received sample and saturate
  logic signed [19:0] difference;
  logic               difference_valid;
  logic               difference_second;
  logic [1:0]         difference_group;
  logic [7:0]         difference_chip;

  always_ff @(posedge clk) begin
    difference        <= 20'($signed(x_part)) - 20'(remote);
    difference_second <= remote_second;
    difference_group  <= remote_group;
    difference_chip   <= remote_chip;
  end

  logic [15:0] residual;
  logic [15:0] residual_i;
  logic        chip_done;
  logic        chip_written;

  always_comb begin
    if (difference > 20'sd32767) begin
      residual = 16'h7fff;
    end else if (difference < -20'sd32768) begin
      residual = 16'h8000;
    end else begin
      residual = difference[15:0];
    end
  end

  assign chip_done = difference_valid & difference_second & difference_group == 2'd3;

  always_ff @(posedge clk) begin
    if (difference_valid & ~difference_second) begin
      residual_i <= residual;
    end
  end

  // residual writes, straight from flops to the macros
  assign rb_web0 = 2'b00;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_csb0 <= 2'b11;
    end else begin
      rb_csb0[0] <= ~(difference_valid & difference_second & ~difference_group[1]);
      rb_csb0[1] <= ~(difference_valid & difference_second & difference_group[1]);
    end
  end

  always_ff @(posedge clk) begin
    for (int a = 0; a < 2; a++) begin
      if (difference_valid & difference_second & difference_group[1] == 1'(a)) begin
        rb_addr0[a] <= {difference_chip, difference_group[0]};
        rb_din0[a]  <= {residual_i, residual};
      end
    end
  end

  // pipeline valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid    <= 1'b0;
      acc_valid        <= 1'b0;
      acc_last         <= 1'b0;
      resolve_second   <= 1'b0;
      low_valid        <= 1'b0;
      sorted_valid     <= 1'b0;
      scale_valid      <= 1'b0;
      upper_valid      <= 1'b0;
      remote_valid     <= 1'b0;
      difference_valid <= 1'b0;
      chip_written     <= 1'b0;
    end else begin
      operand_valid    <= mac_busy;
      acc_valid        <= operand_valid;
      acc_last         <= operand_valid & operand_last;
      resolve_second   <= acc_valid & acc_last;
      low_valid        <= resolve_take;
      sorted_valid     <= low_valid;
      scale_valid      <= sorted_valid;
      upper_valid      <= scale_valid;
      remote_valid     <= upper_valid;
      difference_valid <= remote_valid;
      chip_written     <= chip_done;
    end
  end

  logic pipeline_empty;

  assign pipeline_empty = ~issued & ~mac_busy & ~operand_valid & ~acc_valid & ~resolve_second & ~low_valid & ~sorted_valid & ~scale_valid
                        & ~upper_valid & ~remote_valid & ~difference_valid & ~chip_written & x_pending == 2'b00
                        & copy_pending == 2'b00;
  assign drained        = state == DRAIN & pipeline_empty;

  // control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state              <= WAIT_SLOT;
      slot_tag           <= '0;
      arrived_seen       <= 1'b0;
      abandon            <= 1'b0;
      slot_start         <= '0;
      slot_qam           <= 1'b0;
      slot_gain          <= '0;
      slot_bank          <= 1'b0;
      copied_any         <= 1'b0;
      copied_bank        <= 1'b0;
      previous_active    <= 1'b0;
      history_live       <= 1'b0;
      staging            <= 1'b0;
      queue_taken        <= '0;
      split              <= 1'b0;
      rgn_seq            <= '0;
      hold_valid         <= 1'b0;
      h1_copied          <= 1'b0;
      copy_issued        <= '0;
      copy_received      <= '0;
      copy_pending       <= '0;
      copy_pending_index <= '0;
      next_valid         <= '0;
      next_full          <= 1'b0;
      decided            <= '0;
      cur_loaded         <= 1'b0;
      cur_offset         <= '0;
      spread_fresh       <= '0;
      issue_chip         <= '0;
      issue_seq          <= '0;
      issue_entry        <= 1'b0;
      issued             <= 1'b0;
      launch_chip        <= '0;
      launch_entry       <= 1'b0;
      launch_older       <= '0;
      launch_steps       <= '0;
      launch_staged      <= 1'b0;
      launch_index       <= '0;
      mac_busy           <= 1'b0;
      mac_group          <= '0;
      mac_part           <= '0;
      mac_half           <= 1'b0;
      mac_left           <= '0;
      mac_ending         <= 1'b0;
      mac_chip           <= '0;
      mac_entry          <= 1'b0;
      mac_older          <= '0;
      mac_staged         <= 1'b0;
      mac_index          <= '0;
      inflight           <= '0;
      x_count            <= '0;
      x_pending          <= '0;
      x_write_pointer    <= 1'b0;
      fetch_chip         <= '0;
      fetch_seq          <= '0;
      scr_x              <= '0;
      scr_y              <= '0;
      history_clear      <= 1'b1;
    end else begin
      arrived_seen  <= state == WAIT_SLOT & arrived;
      h1_copied     <= 1'b0;
      history_clear <= 1'b0;

      // enter an active slot, or pass over one that is idle or aborted
      if (entering) begin
        state         <= (copy_needed & ~continued) ? COPY : RUN;
        h1_copied     <= ~copy_needed;
        staging       <= copy_needed & continued;
        abandon       <= 1'b0;
        slot_start    <= rec_start_seq[record];
        slot_qam      <= rec_qam[record];
        split         <= continued & slot_qam != rec_qam[record];
        slot_gain     <= rec_gain[record];
        slot_bank     <= rec_bank[record];
        scr_x         <= rec_scr_x[record];
        scr_y         <= rec_scr_y[record];
        rgn_seq       <= rec_start_seq[record];
        hold_valid    <= 1'b1;
        fetch_seq     <= rec_start_seq[record];
        fetch_chip    <= '0;
        issue_seq     <= rec_start_seq[record];
        issue_chip    <= '0;
        decided       <= '0;
        copy_issued   <= '0;
        copy_received <= '0;
        queue_taken   <= '0;
        history_clear <= rec_start_seq[record] != rgn_seq;
      end

      if (skipping) begin
        slot_tag        <= expired ? newest_tag - 3'd3 : slot_tag + 3'd1;
        arrived_seen    <= 1'b0;
        hold_valid      <= 1'b0;
        history_clear   <= 1'b1;
        history_live    <= 1'b0;
        previous_active <= rec_active[record] & ~expired;
        if (rec_active[record] & ~expired) begin
          rgn_seq <= rec_start_seq[record] + 16'(SLOT_CHIPS);
        end
      end

      // copy h1 into the chains
      copy_pending       <= {copy_pending[0], tp_req & tp_gnt};
      copy_pending_index <= copy_issued[4:0];

      if (tp_req & tp_gnt) begin
        copy_issued <= copy_issued + 6'd1;
      end

      if (copy_pending[1]) begin
        copy_received <= copy_received + 6'd1;
      end

      if (queue_pop) begin
        queue_taken <= queue_taken + 6'd1;
      end

      if (staging & queue_pop & queue_taken == 6'd31) begin
        h1_copied   <= 1'b1;
        copied_any  <= 1'b1;
        copied_bank <= slot_bank;
      end

      if (state == COPY & copy_received == 6'd32) begin
        state       <= abandon ? DRAIN : RUN;
        h1_copied   <= 1'b1;
        copied_any  <= 1'b1;
        copied_bank <= slot_bank;
      end

      // collect the decisions of the next symbol
      if (word_take) begin
        next_valid <= next_valid | code_bit;
        if (s1_last) begin
          next_full <= 1'b1;
          decided   <= decided + 8'd1;
        end
      end

      if (load_cur) begin
        next_valid <= '0;
        next_full  <= 1'b0;
        cur_loaded <= 1'b1;
        cur_offset <= 6'(next_count) * 6'd3;
      end else if (issue & position == 4'd15) begin
        cur_loaded <= 1'b0;
      end

      // the spread registers trail the position, decisions and scrambling state by two cycles
      if (issue | load_cur) begin
        spread_fresh <= '0;
      end else begin
        spread_fresh <= {spread_fresh[0], 1'b1};
      end

      // x reads
      x_pending <= {x_pending[0], x_req & x_gnt};

      if (x_req & x_gnt) begin
        fetch_chip <= fetch_chip + 12'd1;
        fetch_seq  <= fetch_seq + 16'd1;
      end

      if (x_pending[1]) begin
        x_write_pointer <= ~x_write_pointer;
      end

      x_count  <= x_count + {1'b0, x_pending[1]} - {1'b0, x_release};
      inflight <= inflight + {1'b0, issue} - {1'b0, x_release};

      // issue a chip, then rescramble and start its twelve or sixteen MAC steps
      issued     <= issue;
      mac_ending <= ~issued & mac_busy & mac_left == 5'd3;

      if (issue) begin
        issue_chip   <= issue_chip + 12'd1;
        issue_seq    <= issue_seq + 16'd1;
        issue_entry  <= ~issue_entry;
        launch_chip  <= issue_seq[7:0];
        launch_entry <= issue_entry;

        // Taps l > c of chip c < 7 reach into the previous slot. A split chip takes four more steps
        // unless the boundary falls between two parts, as in chips 2 and 5.
        launch_older  <= (issue_chip < 12'd7) ? 8'hfe << issue_chip[2:0] : 8'h00;
        launch_staged <= staging & issue_chip < 12'd8;
        launch_index  <= issue_chip[2:0];
        launch_steps  <= (split & issue_chip < 12'd7 & issue_chip[2:0] != 3'd2 & issue_chip[2:0] != 3'd5) ? 5'd16 : 5'd12;
      end

      if (issued) begin
        scr_x     <= step_x;
        scr_y     <= step_y;
        mac_chip  <= launch_chip;
        mac_entry <= launch_entry;
        mac_older  <= launch_older;
        mac_staged <= launch_staged;
        mac_index  <= launch_index;
        mac_left  <= launch_steps;
        mac_busy  <= 1'b1;
        mac_group <= '0;
        mac_part  <= '0;
        mac_half  <= 1'b0;
      end else if (mac_busy) begin
        mac_left <= mac_left - 5'd1;
        if (twice[mac_part] & ~mac_half) begin
          mac_half <= 1'b1;
        end else if (mac_part == 2'd2) begin
          mac_half  <= 1'b0;
          mac_part  <= '0;
          mac_group <= mac_group + 2'd1;
          mac_busy  <= mac_group != 2'd3;
        end else begin
          mac_half <= 1'b0;
          mac_part <= mac_part + 2'd1;
        end
      end

      if (chip_written) begin
        rgn_seq <= rgn_seq + 16'd1;
      end

      // Hold the tag of a slot that has lost its record at age 4 until the slot is left, so that a
      // long drain cannot age it into the tag of the slot still to come.
      if (state != WAIT_SLOT & expired) begin
        slot_tag <= newest_tag - 3'd4;
      end

      // finish the slot after its last chip, or abandon it when aborted
      if (state == RUN & issue & issue_chip == SLOT_CHIPS - 12'd1) begin
        state <= DRAIN;
      end else if (state == RUN & (rec_aborted[record] | expired)) begin
        state   <= DRAIN;
        abandon <= 1'b1;
      end

      // Keep holding the chip after a finished slot until the next slot shows up, so that its first
      // chips cannot be overwritten in between. A slot abandoned with its h1 half replaced first
      // copies the whole h1, which the memory still holds.
      if (drained & staging & queue_taken != 6'd32) begin
        state         <= COPY;
        staging       <= 1'b0;
        copy_issued   <= '0;
        copy_received <= '0;
      end else if (drained) begin
        state           <= WAIT_SLOT;
        slot_tag        <= slot_tag + 3'd1;
        arrived_seen    <= 1'b0;
        hold_valid      <= ~abandon;
        history_live    <= ~abandon;
        staging         <= 1'b0;
        previous_active <= 1'b1;
        next_valid      <= '0;
        next_full       <= 1'b0;
        cur_loaded      <= 1'b0;
        x_count         <= '0;
        inflight        <= '0;
        x_write_pointer <= 1'b0;
        issue_entry     <= 1'b0;
        if (abandon) begin
          rgn_seq       <= slot_start + 16'(SLOT_CHIPS);
          history_clear <= 1'b1;
        end
      end
    end
  end

  // decision and data registers
  always_ff @(posedge clk) begin
    if (word_take) begin
      next_sign_i[s1_code - 4'd1] <= soft_i[17];
      next_big_i[s1_code - 4'd1]  <= big_i;
      next_sign_q[s1_code - 4'd1] <= soft_q[17];
      next_big_q[s1_code - 4'd1]  <= big_q;
    end

    if (load_cur) begin
      cur_valid  <= next_valid;
      cur_sign_i <= next_sign_i;
      cur_big_i  <= next_big_i;
      cur_sign_q <= next_sign_q;
      cur_big_q  <= next_big_q;
    end

    if (x_pending[1]) begin
      x_entry[x_write_pointer] <= x_data;
    end
  end

  // An idle slot needs the clock too, to pass over it and let go of the hold.
  assign busy = state != WAIT_SLOT | s1_valid | arrived;

endmodule
