// Slot records and set hand-over

module slot_timer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [15:0]      arr_seq,
  input  logic             slot_start,
  input  logic             slot_frame,
  input  logic             slot_abort,
  input  logic             set_ready,
  input  logic             set_active,
  input  logic             set_bank,
  input  logic [14:0]      set_mask,
  input  logic             set_qam,
  input  logic [15:0]      set_gain,
  input  logic [17:0]      set_scramble,
  output logic             set_taken,
  input  logic             solve_busy,
  input  logic             pend_copied,
  input  logic             est_done,
  input  logic             est_wait,
  input  logic             p2_slot_done,
  input  logic [2:0]       p2_slot_done_tag,
  input  logic             rgn_h1_copied,
  input  logic             rgn_busy,
  output logic [2:0]       newest_tag,
  output logic [3:0]       rec_active,
  output logic [3:0]       rec_aborted,
  output logic [3:0]       rec_bank,
  output logic [3:0][14:0] rec_mask,
  output logic [3:0]       rec_qam,
  output logic [3:0][15:0] rec_gain,
  output logic [3:0][17:0] rec_scr_x,
  output logic [3:0][17:0] rec_scr_y,
  output logic [3:0][15:0] rec_start_seq,
  output logic [1:0]       bank_busy,
  output logic             cur_bank,
  output logic             h1_owed,
  output logic             active_arrived,
  output logic             cutoff,
  output logic             cutoff_near,
  output logic             ev_late,
  output logic             ev_marker
);

  // scrambling registers advanced by one slot
  localparam int SLOT_CHIPS = 2560;

  // cycles from the first chip of a slot to its cutoff
  localparam int CUTOFF_CYCLES = 10000;

  // longest gap between slot starts without lost slot markers, 1.5 slots
  localparam int LOST_CYCLES = 75000;

  // A matrix is kept as 18 columns of 18 bits, column j in bits 18j + 17 .. 18j.
  typedef logic [323:0] matrix_t;

  // Step the X register by one chip.
  function automatic logic [17:0] step_x(logic [17:0] x);
    return {x[0] ^ x[7], x[17:1]};
  endfunction

  // Step the Y register by one chip.
  function automatic logic [17:0] step_y(logic [17:0] y);
    return {y[0] ^ y[5] ^ y[7] ^ y[10], y[17:1]};
  endfunction

  // Apply a matrix to a register.
  function automatic logic [17:0] apply(matrix_t m, logic [17:0] v);
    logic [17:0] result;
    result = '0;
    for (int j = 0; j < 18; j++) begin
      if (v[j]) begin
        result = result ^ m[18 * j +: 18];
      end
    end
    return result;
  endfunction

  // Multiply two matrices, a after b.
  function automatic matrix_t compose(matrix_t a, matrix_t b);
    matrix_t result;
    for (int j = 0; j < 18; j++) begin
      result[18 * j +: 18] = apply(a, b[18 * j +: 18]);
    end
    return result;
  endfunction

  // Raise the one-chip step of X, or of Y when use_y is set, to the given number of chips.
  function automatic matrix_t advance_matrix(bit use_y, int chips);
    matrix_t step;
    matrix_t result;
    for (int j = 0; j < 18; j++) begin
      step[18 * j +: 18]   = use_y ? step_y(18'(1) << j) : step_x(18'(1) << j);
      result[18 * j +: 18] = 18'(1) << j;
    end
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      if (chips[bit_index]) begin
        result = compose(step, result);
      end
      step = compose(step, step);
    end
    return result;
  endfunction

  localparam matrix_t ADVANCE_X = advance_matrix(1'b0, SLOT_CHIPS);
  localparam matrix_t ADVANCE_Y = advance_matrix(1'b1, SLOT_CHIPS);

  // Build the X steps from a frame start to each slot of the frame. Entry 15 is never selected.
  typedef matrix_t [15:0] place_matrices_t;

  function automatic place_matrices_t place_matrices();
    place_matrices_t result;
    for (int k = 0; k < 16; k++) begin
      result[k] = advance_matrix(1'b0, SLOT_CHIPS * k);
    end
    return result;
  endfunction

  // Build the Y state at the first chip of each slot of a frame.
  function automatic logic [15:0][17:0] place_states();
    logic [15:0][17:0] result;
    for (int k = 0; k < 16; k++) begin
      result[k] = apply(advance_matrix(1'b1, SLOT_CHIPS * k), '1);
    end
    return result;
  endfunction

  localparam place_matrices_t   PLACE_X = place_matrices();
  localparam logic [15:0][17:0] PLACE_Y = place_states();

  // newest applied set
  logic        applied_active;
  logic [14:0] applied_mask;
  logic        applied_qam;
  logic [15:0] applied_gain;
  logic [17:0] applied_scramble;
  logic        take;

  assign take = slot_start & set_ready;

  // The first slot after a reset has no set to keep, so a solve running at its start is not late.
  logic slot_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_seen        <= 1'b0;
      applied_active   <= 1'b0;
      applied_mask     <= 15'd0;
      applied_qam      <= 1'b0;
      applied_gain     <= 16'd0;
      applied_scramble <= 18'd0;
      cur_bank         <= 1'b0;
      set_taken        <= 1'b0;
    end else begin
      set_taken <= take;
      if (slot_start) begin
        slot_seen <= 1'b1;
      end
      if (take) begin
        applied_active   <= set_active;
        applied_mask     <= set_mask;
        applied_qam      <= set_qam;
        applied_gain     <= set_gain;
        applied_scramble <= set_scramble;
        // A set without codes has no taps, so the bank in use stays.
        if (set_active) begin
          cur_bank <= set_bank;
        end
      end
    end
  end

  // set of the arriving slot
  logic        slot_active;
  logic        slot_bank;
  logic [14:0] slot_mask;
  logic        slot_qam;
  logic [15:0] slot_gain;
  logic [17:0] slot_scramble;

  assign slot_active   = take ? set_active : applied_active;
  assign slot_bank     = (take & set_active) ? set_bank : cur_bank;
  assign slot_mask     = take ? set_mask : applied_mask;
  assign slot_qam      = take ? set_qam : applied_qam;
  assign slot_gain     = take ? set_gain : applied_gain;
  assign slot_scramble = take ? set_scramble : applied_scramble;

  // frame index and scrambling state of the arriving slot
  logic [3:0]  frame_index;
  logic [3:0]  next_frame_index;
  logic [17:0] next_scr_x;
  logic [17:0] next_scr_y;
  logic [17:0] newest_scr_x;
  logic [17:0] newest_scr_y;
  logic [17:0] following_scr_x;
  logic [17:0] following_scr_y;
  logic [17:0] placed_scr_x;
  logic [17:0] placed_scr_y;

  always_comb begin
    if (slot_frame | (frame_index == 4'd14)) begin
      next_frame_index = 4'd0;
    end else begin
      next_frame_index = frame_index + 4'd1;
    end
  end

  // Step the newest slot's state on by one slot.
  assign following_scr_x = apply(ADVANCE_X, newest_scr_x);
  assign following_scr_y = apply(ADVANCE_Y, newest_scr_y);

  // Take a new code at a frame start. After a reset no code is held, so until the first active slot
  // each slot takes the code of the set on offer at once, advanced to its place in the frame. A slot
  // that takes no set then is idle, so its state is never used.
  logic code_held;

  // Select the table entries with constant indices, so that synthesis builds XOR logic and no ROM.
  logic [3:0] next_place;

  assign next_place = frame_index + 4'd1;

  always_comb begin
    placed_scr_x = '0;
    placed_scr_y = '0;
    for (int k = 0; k < 16; k++) begin
      if (next_place == 4'(k)) begin
        placed_scr_x = apply(PLACE_X[k], set_scramble);
        placed_scr_y = PLACE_Y[k];
      end
    end
  end

  always_comb begin
    if (next_frame_index == 4'd0) begin
      next_scr_x = slot_scramble;
      next_scr_y = '1;
    end else if (!code_held) begin
      next_scr_x = placed_scr_x;
      next_scr_y = placed_scr_y;
    end else begin
      next_scr_x = following_scr_x;
      next_scr_y = following_scr_y;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_held    <= 1'b0;
      newest_scr_x <= 18'd0;
      newest_scr_y <= 18'd0;
    end else if (slot_start) begin
      code_held    <= code_held | slot_active;
      newest_scr_x <= next_scr_x;
      newest_scr_y <= next_scr_y;
    end
  end

  // lost slot markers
  // A slot that starts more than LOST_CYCLES after the previous one may follow lost markers, so its
  // place in the frame is unknown. It and every later slot are aborted at their start until a slot
  // starts with smp_frame. The count stops once the gap is long.
  logic [16:0] gap_count;
  logic        gap_long;
  logic        markers_lost;
  logic        slot_late;
  logic        slot_lost;

  assign slot_late = slot_start & slot_seen & gap_long;
  assign slot_lost = slot_start & ~slot_frame & (slot_late | markers_lost);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_count    <= 17'd0;
      gap_long     <= 1'b0;
      markers_lost <= 1'b0;
      ev_marker    <= 1'b0;
    end else begin
      ev_marker <= slot_late;
      if (slot_start) begin
        gap_count    <= 17'd1;
        gap_long     <= 1'b0;
        markers_lost <= slot_lost;
      end else if (!gap_long) begin
        gap_count <= gap_count + 17'd1;
        gap_long  <= (gap_count == 17'(LOST_CYCLES));
      end
    end
  end

  // slot records
  // A tag counts slots modulo 8 and selects record tag[1:0], so a record is reused four slot starts
  // after it was written. A pass-two report about a slot that old is ignored.
  logic [3:0] next_select;
  logic [3:0] awaiting_pass_two;
  logic [2:0] done_age;

  assign done_age = newest_tag - p2_slot_done_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      // the first slot gets tag 0 and frame index 0
      newest_tag        <= 3'd7;
      next_select       <= 4'b0001;
      frame_index       <= 4'd14;
      rec_active        <= 4'd0;
      rec_aborted       <= 4'd0;
      rec_bank          <= 4'd0;
      rec_qam           <= 4'd0;
      rec_mask          <= '0;
      rec_gain          <= '0;
      rec_scr_x         <= '0;
      rec_scr_y         <= '0;
      rec_start_seq     <= '0;
      awaiting_pass_two <= 4'd0;
    end else begin
      if (slot_start) begin
        newest_tag      <= newest_tag + 3'd1;
        next_select     <= {next_select[2:0], next_select[3]};
        frame_index     <= next_frame_index;
      end
      for (int t = 0; t < 4; t++) begin
        if (slot_start & next_select[t]) begin
          rec_active[t]    <= slot_active;
          rec_aborted[t]   <= slot_lost;
          rec_bank[t]      <= slot_bank;
          rec_mask[t]      <= slot_mask;
          rec_qam[t]       <= slot_qam;
          rec_gain[t]      <= slot_gain;
          rec_scr_x[t]     <= next_scr_x;
          rec_scr_y[t]     <= next_scr_y;
          rec_start_seq[t] <= arr_seq;
        end else if (slot_abort & (newest_tag[1:0] == 2'(t))) begin
          rec_aborted[t] <= 1'b1;
        end
        if (slot_start & next_select[t]) begin
          awaiting_pass_two[t] <= slot_active;
        end else if (p2_slot_done & ~done_age[2] & (p2_slot_done_tag[1:0] == 2'(t))) begin
          awaiting_pass_two[t] <= 1'b0;
        end
      end
    end
  end

  // banks still read by pass two
  always_comb begin
    bank_busy = 2'b00;
    for (int t = 0; t < 4; t++) begin
      if (awaiting_pass_two[t]) begin
        bank_busy[rec_bank[t]] = 1'b1;
      end
    end
  end

  // h1 of a newly applied active set, until the regenerator has copied it
  // An idle set applied before any slot has read that h1 leaves no slot that will, so release it
  // once the regenerator has passed every started slot. The next active set would wait for ever.
  logic h1_unread;

  assign h1_unread = ~applied_active & ~rgn_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      h1_owed <= 1'b0;
    end else if (take & set_active) begin
      h1_owed <= 1'b1;
    end else if (rgn_h1_copied | h1_unread) begin
      h1_owed <= 1'b0;
    end
  end

  assign active_arrived = rec_active[newest_tag[1:0]] & ~rec_aborted[newest_tag[1:0]];

  // cutoff
  // The solver's clock is requested from two cycles before the cutoff, so that the solver sees the
  // cutoff although its gate is closed between solves.
  logic [13:0] cutoff_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cutoff_count <= 14'd0;
      cutoff       <= 1'b0;
      cutoff_near  <= 1'b0;
    end else begin
      cutoff      <= (cutoff_count == 14'd1);
      cutoff_near <= (cutoff_count != 14'd0) & (cutoff_count < 14'd4);
      if (slot_start) begin
        cutoff_count <= 14'(CUTOFF_CYCLES - 1);
      end else if (cutoff_count != 14'd0) begin
        cutoff_count <= cutoff_count - 14'd1;
      end
    end
  end

  // late arrivals and late solves
  // Every copy of a commit counts, also one that replaces a set still pending. The copy is delayed
  // by a cycle to line up with pend_new, so that a commit the cutoff missed is late. A set that the
  // solver waits for at the cutoff is taken there, so its arrival is not late.
  logic late_window;
  logic commit_arrives;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_window    <= 1'b0;
      commit_arrives <= 1'b0;
      ev_late        <= 1'b0;
    end else begin
      commit_arrives <= pend_copied;
      ev_late        <= (slot_start & solve_busy & slot_seen)
                        | (late_window & (commit_arrives | (est_done & ~est_wait)));
      if (slot_start) begin
        late_window <= 1'b0;
      end else if (cutoff) begin
        late_window <= 1'b1;
      end
    end
  end

endmodule
