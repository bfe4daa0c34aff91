// Pass scheduler

module eq_sched #(
  parameter int LANES = 6
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             arr_valid,
  input  logic [15:0]      arr_seq,
  input  logic [15:0]      rgn_seq,
  input  logic [2:0]       newest_tag,
  input  logic [3:0]       rec_active,
  input  logic [3:0]       rec_aborted,
  input  logic [3:0]       rec_bank,
  input  logic [3:0][15:0] rec_start_seq,
  input  logic             desp_ready,

  output logic             cmd_valid,
  input  logic             cmd_ready,
  output logic             cmd_pass,
  output logic [15:0]      cmd_seq,
  output logic [11:0]      cmd_chip,
  output logic [3:0]       cmd_count,
  output logic             cmd_bank,
  output logic [2:0]       cmd_tag,
  output logic             cmd_prev_idle,
  output logic             cmd_next_idle,

  output logic             p1_hold_valid,
  output logic [15:0]      p1_hold_seq,
  output logic             p2_hold_valid,
  output logic [15:0]      p2_hold_seq,
  output logic             p2_slot_done,
  output logic [2:0]       p2_slot_done_tag,
  output logic             busy
);

  localparam int SLOT_CHIPS = 2560;
  localparam int LAST_START = SLOT_CHIPS - LANES;

  // The window generator reads a batch's memories for up to 2 LANES + 40 cycles after accepting it
  localparam int READ_SPAN = 2 * LANES + 42;

  // A slot has started unless its tag is the one after the newest. Its record is reused once the
  // slot is four or more starts old, and a pass in such a slot leaves it as if it were aborted.
  function automatic logic started(input logic [2:0] tag, input logic [2:0] newest);
    return tag != newest + 3'd1;
  endfunction

  function automatic logic expired(input logic [2:0] tag, input logic [2:0] newest);
    logic [2:0] age;
    age = newest - tag;
    return age[2] & started(tag, newest);
  endfunction

  // Modular comparison of chip sequence numbers: seq >= limit + offset
  function automatic logic at_or_after(input logic [15:0] seq, input logic [15:0] limit, input logic [4:0] offset);
    logic [15:0] difference;
    difference = seq - limit - 16'(offset);
    return !difference[15];
  endfunction

  function automatic logic [3:0] batch_count(input logic [11:0] chip);
    logic [11:0] left;
    left = 12'(SLOT_CHIPS) - chip;
    if (chip > 12'(LAST_START)) begin
      return left[3:0];
    end
    return 4'(LANES);
  endfunction

  // Position of each pass: 0 is pass one, 1 is pass two
  logic [1:0]       in_slot;
  logic [1:0][2:0]  tag;
  logic [1:0][11:0] chip;
  logic [1:0][15:0] seq;
  logic [1:0][3:0]  count;
  logic [15:0]      slot_end;
  logic             done_pending;
  logic [2:0]       done_tag;

  // Batches whose memory reads may still run
  logic [1:0][15:0] recent_seq;
  logic [1:0][5:0]  recent_timer;
  logic [1:0][15:0] older_seq;
  logic [1:0][5:0]  older_timer;

  logic [1:0]       slot_arrived;
  logic [1:0]       slot_expired;
  logic [1:0]       slot_active;
  logic [1:0]       slot_aborted;
  logic [1:0]       last_batch;
  logic [1:0][4:0]  needed;
  logic [1:0]       issue;
  logic [1:0]       offered;
  logic [1:0]       in_flight;
  logic [2:0]       tag_after;
  logic [2:0]       tag_before;
  logic             next_idle;
  logic             prev_idle;
  logic             pass_one_ahead;
  logic             residual_ready;
  logic             ready_one;
  logic             ready_two;
  logic             done_clear;

  for (genvar pass = 0; pass < 2; pass++) begin : g_status
    assign slot_arrived[pass] = started(tag[pass], newest_tag);
    assign slot_expired[pass] = expired(tag[pass], newest_tag);
    assign slot_active[pass] = rec_active[tag[pass][1:0]] & !slot_expired[pass];
    assign slot_aborted[pass] = rec_aborted[tag[pass][1:0]] | slot_expired[pass];
    assign last_batch[pass] = chip[pass] >= 12'(LAST_START);
    assign needed[pass] = 5'(count[pass]) + 5'd7;
    assign issue[pass] = cmd_valid & cmd_ready & (cmd_pass == 1'(pass));
    assign offered[pass] = cmd_valid & (cmd_pass == 1'(pass));
    assign in_flight[pass] = (recent_timer[pass] != '0) | (older_timer[pass] != '0);
  end

  // Neighbours of the pass-two slot
  assign tag_after = tag[1] + 3'd1;
  assign tag_before = tag[1] - 3'd1;
  assign next_idle = started(tag_after, newest_tag) & (!rec_active[tag_after[1:0]] | rec_aborted[tag_after[1:0]]);
  assign prev_idle = !rec_active[tag_before[1:0]] | rec_aborted[tag_before[1:0]] | expired(tag_before, newest_tag);

  // Pass two never passes pass one, even while the residual position is still stale
  assign pass_one_ahead = (tag[0] != tag[1]) | (in_slot[0] & (chip[0] >= chip[1] + 12'(count[1])));
  assign residual_ready = at_or_after(rgn_seq, seq[1], needed[1]) | (next_idle & at_or_after(rgn_seq, slot_end, 5'd0));

  assign ready_one = in_slot[0] & !slot_aborted[0] & desp_ready & arr_valid & at_or_after(arr_seq, seq[0], needed[0]);
  assign ready_two = in_slot[1] & !slot_aborted[1] & desp_ready & pass_one_ahead & residual_ready & !(last_batch[1] & done_pending);

  // Offer the next batch each cycle, pass two first, and withdraw it once taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
      cmd_pass <= 1'b0;
    end else if (cmd_valid & cmd_ready) begin
      cmd_valid <= 1'b0;
    end else begin
      cmd_valid <= ready_one | ready_two;
      cmd_pass <= ready_two;
    end
  end

  always_ff @(posedge clk) begin
    if (!(cmd_valid & cmd_ready)) begin
      cmd_seq <= ready_two ? seq[1] : seq[0];
      cmd_chip <= ready_two ? chip[1] : chip[0];
      cmd_count <= ready_two ? count[1] : count[0];
      cmd_bank <= ready_two ? rec_bank[tag[1][1:0]] : rec_bank[tag[0][1:0]];
      cmd_tag <= ready_two ? tag[1] : tag[0];
      cmd_prev_idle <= ready_two & prev_idle;
      cmd_next_idle <= ready_two & next_idle;
    end
  end

  // Walk each pass through the slots
  logic [1:0] enter;

  for (genvar pass = 0; pass < 2; pass++) begin : g_pass
    logic        leave;
    logic        skip;
    logic        needs_done;
    logic        blocked;
    logic [11:0] chip_after;
    logic [2:0]  tag_next;

    // Leaving an active slot in pass two is reported, one slot at a time
    assign needs_done = (pass == 1) & slot_active[pass];
    assign blocked = needs_done & done_pending;
    assign enter[pass] = !in_slot[pass] & slot_arrived[pass] & slot_active[pass] & !slot_aborted[pass];
    assign skip = !in_slot[pass] & slot_arrived[pass] & !(slot_active[pass] & !slot_aborted[pass]) & !blocked;
    assign leave = in_slot[pass] & ((issue[pass] & last_batch[pass]) | (slot_aborted[pass] & !offered[pass] & !blocked));
    assign chip_after = chip[pass] + 12'(count[pass]);

    // Send a pass that has fallen four slots behind on to the oldest slot whose record is still held
    assign tag_next = slot_expired[pass] ? newest_tag - 3'd3 : tag[pass] + 3'd1;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        in_slot[pass] <= 1'b0;
        tag[pass] <= '0;
        chip[pass] <= '0;
        seq[pass] <= '0;
        count[pass] <= '0;
      end else if (enter[pass]) begin
        in_slot[pass] <= 1'b1;
        chip[pass] <= '0;
        seq[pass] <= rec_start_seq[tag[pass][1:0]];
        count[pass] <= 4'(LANES);
      end else if (skip | leave) begin
        in_slot[pass] <= 1'b0;
        tag[pass] <= tag_next;
      end else if (issue[pass]) begin
        chip[pass] <= chip_after;
        seq[pass] <= seq[pass] + 16'(count[pass]);
        count[pass] <= batch_count(chip_after);
      end
    end

    // Record each accepted batch while its reads may run
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        recent_timer[pass] <= '0;
        older_timer[pass] <= '0;
      end else if (issue[pass]) begin
        recent_timer[pass] <= 6'(READ_SPAN);
        older_timer[pass] <= recent_timer[pass];
      end else begin
        recent_timer[pass] <= recent_timer[pass] - 6'(recent_timer[pass] != '0);
        older_timer[pass] <= older_timer[pass] - 6'(older_timer[pass] != '0);
      end
    end

    always_ff @(posedge clk) begin
      if (issue[pass]) begin
        recent_seq[pass] <= seq[pass];
        older_seq[pass] <= recent_seq[pass];
      end
    end

    if (pass == 1) begin : g_done
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          done_pending <= 1'b0;
          done_tag <= '0;
        end else if (needs_done & (leave | skip)) begin
          done_pending <= 1'b1;
          done_tag <= tag[pass];
        end else if (done_clear) begin
          done_pending <= 1'b0;
        end
      end
    end
  end

  // Report a finished slot once its last batch has read its taps
  assign done_clear = done_pending & !in_flight[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p2_slot_done <= 1'b0;
      p2_slot_done_tag <= '0;
    end else begin
      p2_slot_done <= done_clear;
      p2_slot_done_tag <= done_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (enter[1]) begin
      slot_end <= rec_start_seq[tag[1][1:0]] + 16'(SLOT_CHIPS);
    end
  end

  // Lowest chip each pass may still read
  logic [1:0][15:0] lowest;

  for (genvar pass = 0; pass < 2; pass++) begin : g_hold
    always_comb begin
      lowest[pass] = seq[pass];
      if (older_timer[pass] != '0) begin
        lowest[pass] = older_seq[pass];
      end else if (recent_timer[pass] != '0) begin
        lowest[pass] = recent_seq[pass];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_hold_valid <= 1'b0;
      p2_hold_valid <= 1'b0;
      p1_hold_seq <= '0;
      p2_hold_seq <= '0;
    end else begin
      p1_hold_valid <= in_slot[0] | in_flight[0];
      p2_hold_valid <= in_slot[1] | in_flight[1];
      p1_hold_seq <= lowest[0] - 16'd2;
      p2_hold_seq <= lowest[1] - 16'd2;
    end
  end

  // Count down the lanes' drain after the newest batch
  localparam int DRAIN_SPAN = READ_SPAN + 9;

  logic [6:0] drain_timer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_timer <= '0;
    end else if (|issue) begin
      drain_timer <= 7'(DRAIN_SPAN);
    end else if (drain_timer != '0) begin
      drain_timer <= drain_timer - 7'd1;
    end
  end

  // Stay clocked while a slot waits to be entered or skipped, so that idle slots are passed in time,
  // and until the last batch has left the lanes, since the gate would otherwise stop it mid-batch
  assign busy = |in_slot | |slot_arrived | cmd_valid | |in_flight | done_pending | p2_slot_done | (drain_timer != '0);

endmodule
