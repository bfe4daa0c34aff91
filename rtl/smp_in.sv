// Sample input

module smp_in (
  input  logic             clk_smp,
  input  logic             smp_side_rst_n,
  input  logic             clk_core,
  input  logic             core_rst_n,
  input  logic             core_side_smp_rst_n,
  input  logic             smp_valid,
  input  logic [31:0]      smp_data,
  input  logic             smp_slot,
  input  logic             smp_frame,
  output logic [3:0]       cb_csb0,
  output logic [3:0]       cb_web0,
  output logic [3:0][8:0]  cb_addr0,
  output logic [3:0][31:0] cb_din0,
  input  logic [3:0][31:0] cb_dout0,
  input  logic             rgn_x_req,
  input  logic [8:0]       rgn_x_addr,
  output logic             rgn_x_gnt,
  output logic [3:0][31:0] rgn_x_data,
  input  logic             p1_hold_valid,
  input  logic [15:0]      p1_hold_seq,
  input  logic             rgn_hold_valid,
  input  logic [15:0]      rgn_hold_seq,
  output logic             arr_valid,
  output logic [15:0]      arr_seq,
  output logic             slot_start,
  output logic             slot_frame,
  output logic             slot_abort,
  output logic             ev_overrun,
  output logic             ev_marker
);

  localparam logic [11:0] SLOT_CHIPS = 12'd2560;

  // sample side state seen from the core
  logic smp_up;

  sync_2ff #(.WIDTH(1)) u_smp_up_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (core_side_smp_rst_n),
    .q     (smp_up)
  );

  // FIFO across the sample clock
  // The read side restarts with the write side, so that an emptied FIFO looks empty from both ends.
  // Clear it from u_smp_up_sync rather than from the sample reset itself, because its beats feed
  // flops that this reset does not clear.
  logic        beat_valid;
  logic [31:0] beat_data;
  logic        beat_slot;
  logic        beat_frame;

  smp_fifo u_fifo (
    .clk_smp        (clk_smp),
    .smp_side_rst_n (smp_side_rst_n),
    .smp_valid      (smp_valid),
    .smp_data       (smp_data),
    .smp_slot       (smp_slot),
    .smp_frame      (smp_frame),
    .clk_core       (clk_core),
    .read_rst_n     (core_rst_n),
    .read_clear     (~smp_up),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_slot      (beat_slot),
    .beat_frame     (beat_frame)
  );

  // chip and slot counters
  logic        locked;
  logic [1:0]  beat_index;
  logic [15:0] chip_seq;
  logic [11:0] chip_pos;
  logic [15:0] slot_first_seq;
  logic        dropping;

  // take beats once aligned, or the beat that carries smp_slot
  logic take;
  logic first_beat;
  logic boundary;
  logic last_beat;

  assign take       = beat_valid & smp_up & (locked | beat_slot);
  assign first_beat = (beat_index == 2'd0);
  assign boundary   = first_beat & (chip_pos == 12'd0);
  assign last_beat  = (beat_index == 2'd3);

  // overrun guard
  // A hold ahead of the chip (negative distance) never blocks, since only older chips are at risk.
  logic [15:0] p1_distance;
  logic [15:0] rgn_distance;
  logic        p1_blocks;
  logic        rgn_blocks;
  logic        overrun;

  assign p1_distance  = chip_seq - p1_hold_seq;
  assign rgn_distance = chip_seq - rgn_hold_seq;
  assign p1_blocks    = p1_hold_valid & ~p1_distance[15] & (p1_distance[14:9] != 6'd0);
  assign rgn_blocks   = rgn_hold_valid & ~rgn_distance[15] & (rgn_distance[14:9] != 6'd0);
  assign overrun      = p1_blocks | rgn_blocks;

  // room for a whole slot after a drop
  // Writes resume only once no hold lies before the new slot, so that its first 512 chips all fit.
  logic p1_behind;
  logic rgn_behind;
  logic resuming;
  logic no_room;

  assign p1_behind  = p1_hold_valid & ~p1_distance[15] & (p1_distance != 16'd0);
  assign rgn_behind = rgn_hold_valid & ~rgn_distance[15] & (rgn_distance != 16'd0);
  assign resuming   = boundary & dropping;
  assign no_room    = resuming ? (p1_behind | rgn_behind) : overrun;

  // drop decision, made at the first beat of each chip
  logic still_dropping;
  logic drop_starts;
  logic drop_beat;
  logic write_beat;

  assign still_dropping = dropping & ~boundary;
  assign drop_starts    = take & first_beat & no_room & ~still_dropping;
  assign drop_beat      = first_beat ? (still_dropping | no_room) : dropping;
  assign write_beat     = take & ~drop_beat;

  // sample side reset in the middle of a slot
  logic slot_open;
  logic lost_slot;

  assign slot_open = locked & ~boundary;
  assign lost_slot = ~smp_up & slot_open & ~dropping;

  // regenerator reads fill the cycles without a sample beat
  logic read_grant;

  assign read_grant = rgn_x_req & ~rgn_x_gnt & ~take;

  // sequencing
  logic abort_request;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      locked         <= 1'b0;
      beat_index     <= 2'd0;
      chip_seq       <= 16'd0;
      chip_pos       <= 12'd0;
      // one slot before seq 0, so that the first slot starts at seq 0
      slot_first_seq <= 16'd0 - 16'(SLOT_CHIPS);
      dropping       <= 1'b0;
      arr_valid      <= 1'b0;
      slot_start     <= 1'b0;
      slot_frame     <= 1'b0;
      abort_request  <= 1'b0;
      slot_abort     <= 1'b0;
      ev_overrun     <= 1'b0;
      ev_marker      <= 1'b0;
    end else begin
      // An overrun at chip 0 aborts the slot that starts with it, so its abort trails slot_start by a cycle.
      slot_start    <= take & boundary;
      abort_request <= drop_starts;
      slot_abort    <= abort_request | lost_slot;
      ev_overrun    <= drop_starts;
      ev_marker     <= take & first_beat & beat_slot & ~boundary;

      if (take & boundary) begin
        slot_frame     <= beat_frame;
        slot_first_seq <= chip_seq;
      end

      if (take & first_beat) begin
        dropping <= drop_beat;
      end

      if (take) begin
        locked     <= 1'b1;
        arr_valid  <= 1'b1;
        beat_index <= beat_index + 2'd1;
      end

      if (take & last_beat) begin
        chip_seq <= chip_seq + 16'd1;
        if (chip_pos == SLOT_CHIPS - 12'd1) begin
          chip_pos <= 12'd0;
        end else begin
          chip_pos <= chip_pos + 12'd1;
        end
      end

      // Restart at the next slot after a sample-side reset, abandoning the slot in progress.
      // Move arr_seq on only after the abort is out, so that no unit sees the lost chips as arrived.
      // The rest of an abandoned slot counts as dropped, so the restart waits for room like an overrun.
      if (!smp_up) begin
        locked     <= 1'b0;
        dropping   <= dropping | slot_open;
        beat_index <= 2'd0;
        chip_pos   <= 12'd0;
        if (!locked && !slot_abort) begin
          chip_seq <= slot_first_seq + 16'(SLOT_CHIPS);
        end
      end
    end
  end

  assign arr_seq = chip_seq;

  // chip buffer port 0
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cb_csb0   <= 4'hf;
      cb_web0   <= 4'hf;
      rgn_x_gnt <= 1'b0;
    end else begin
      rgn_x_gnt <= read_grant;
      for (int q = 0; q < 4; q++) begin
        cb_csb0[q] <= ~((write_beat & (beat_index == 2'(q))) | read_grant);
        cb_web0[q] <= ~(write_beat & (beat_index == 2'(q)));
      end
    end
  end

  // Load address and data with every beat, since only the select decides whether the beat is written.
  always_ff @(posedge clk_core) begin
    for (int q = 0; q < 4; q++) begin
      if (take & (beat_index == 2'(q))) begin
        cb_addr0[q] <= chip_seq[8:0];
        cb_din0[q]  <= beat_data;
      end else if (read_grant) begin
        cb_addr0[q] <= rgn_x_addr;
      end
    end
  end

  assign rgn_x_data = cb_dout0;

endmodule
