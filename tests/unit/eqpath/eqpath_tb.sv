// Equalizer path testbench

`timescale 1ns/1ps

module eqpath_tb;

  parameter int LANES = 6;

  localparam int SLOT_CHIPS = 2560;
  localparam int MAX_CHIPS = 32768;
  localparam int MAX_SLOTS = 16;

  // Clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #6.6665 clk = ~clk;

  // Case description, written by eqpath_test.py
  logic [31:0] samples [4*MAX_CHIPS];
  logic [31:0] residuals [4*MAX_CHIPS];
  logic [31:0] taps [256];
  logic [31:0] slot_table [4*MAX_SLOTS];
  int          slot_count;
  int          first_seq;
  int          chip_gap;
  int          ready_gap;
  int          cycle_limit;
  string       case_dir;

  // Memories, port 0 driven here
  logic [3:0]       cb_csb0;
  logic [3:0]       cb_web0;
  logic [3:0][8:0]  cb_addr0;
  logic [3:0][31:0] cb_din0;
  logic [3:0][31:0] cb_dout0;
  logic [3:0]       cb_csb1;
  logic [3:0][8:0]  cb_addr1;
  logic [3:0][31:0] cb_dout1;
  logic [1:0]       rb_csb0;
  logic [1:0]       rb_web0;
  logic [1:0][8:0]  rb_addr0;
  logic [1:0][31:0] rb_din0;
  logic [1:0][31:0] rb_dout0;
  logic [1:0]       rb_csb1;
  logic [1:0][8:0]  rb_addr1;
  logic [1:0][31:0] rb_dout1;
  logic             tp_csb0;
  logic             tp_web0;
  logic [7:0]       tp_addr0;
  logic [31:0]      tp_din0;
  logic [31:0]      tp_dout0;
  logic             tp_csb1;
  logic [7:0]       tp_addr1;
  logic [31:0]      tp_dout1;

  for (genvar q = 0; q < 4; q++) begin : g_cb
    sram_512x32 u_cb (
      .clk0 (clk), .csb0 (cb_csb0[q]), .web0 (cb_web0[q]), .addr0 (cb_addr0[q]), .din0 (cb_din0[q]), .dout0 (cb_dout0[q]),
      .clk1 (clk), .csb1 (cb_csb1[q]), .addr1 (cb_addr1[q]), .dout1 (cb_dout1[q])
    );
  end

  for (genvar a = 0; a < 2; a++) begin : g_rb
    sram_512x32 u_rb (
      .clk0 (clk), .csb0 (rb_csb0[a]), .web0 (rb_web0[a]), .addr0 (rb_addr0[a]), .din0 (rb_din0[a]), .dout0 (rb_dout0[a]),
      .clk1 (clk), .csb1 (rb_csb1[a]), .addr1 (rb_addr1[a]), .dout1 (rb_dout1[a])
    );
  end

  sram_256x32 u_taps (
    .clk0 (clk), .csb0 (tp_csb0), .web0 (tp_web0), .addr0 (tp_addr0), .din0 (tp_din0), .dout0 (tp_dout0),
    .clk1 (clk), .csb1 (tp_csb1), .addr1 (tp_addr1), .dout1 (tp_dout1)
  );

  // Units under test
  logic             arr_valid;
  logic [15:0]      arr_seq;
  logic [15:0]      rgn_seq;
  logic [2:0]       newest_tag;
  logic [3:0]       rec_active;
  logic [3:0]       rec_aborted;
  logic [3:0]       rec_bank;
  logic [3:0][15:0] rec_start_seq;
  logic             desp_ready;
  logic             cmd_valid;
  logic             cmd_ready;
  logic             cmd_pass;
  logic [15:0]      cmd_seq;
  logic [11:0]      cmd_chip;
  logic [3:0]       cmd_count;
  logic             cmd_bank;
  logic [2:0]       cmd_tag;
  logic             cmd_prev_idle;
  logic             cmd_next_idle;
  logic             p1_hold_valid;
  logic [15:0]      p1_hold_seq;
  logic             p2_hold_valid;
  logic [15:0]      p2_hold_seq;
  logic             p2_slot_done;
  logic [2:0]       p2_slot_done_tag;
  logic             busy;

  eq_sched #(.LANES(LANES)) u_eq_sched (
    .clk              (clk),
    .rst_n            (rst_n),
    .arr_valid        (arr_valid),
    .arr_seq          (arr_seq),
    .rgn_seq          (rgn_seq),
    .newest_tag       (newest_tag),
    .rec_active       (rec_active),
    .rec_aborted      (rec_aborted),
    .rec_bank         (rec_bank),
    .rec_start_seq    (rec_start_seq),
    .desp_ready       (desp_ready),
    .cmd_valid        (cmd_valid),
    .cmd_ready        (cmd_ready),
    .cmd_pass         (cmd_pass),
    .cmd_seq          (cmd_seq),
    .cmd_chip         (cmd_chip),
    .cmd_count        (cmd_count),
    .cmd_bank         (cmd_bank),
    .cmd_tag          (cmd_tag),
    .cmd_prev_idle    (cmd_prev_idle),
    .cmd_next_idle    (cmd_next_idle),
    .p1_hold_valid    (p1_hold_valid),
    .p1_hold_seq      (p1_hold_seq),
    .p2_hold_valid    (p2_hold_valid),
    .p2_hold_seq      (p2_hold_seq),
    .p2_slot_done     (p2_slot_done),
    .p2_slot_done_tag (p2_slot_done_tag),
    .busy             (busy)
  );

  logic                   lane_valid;
  logic                   lane_first;
  logic                   lane_last;
  logic [49:0]            lane_tap;
  logic [LANES-1:0][31:0] lane_x;
  logic [LANES-1:0]       lane_y_valid;
  logic [LANES-1:0][31:0] lane_y;
  logic                   bat_valid;
  logic                   bat_pass;
  logic [15:0]            bat_seq;
  logic [11:0]            bat_chip;
  logic [3:0]             bat_count;
  logic [2:0]             bat_tag;

  win_gen #(.LANES(LANES)) u_win_gen (
    .clk           (clk),
    .rst_n         (rst_n),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_pass      (cmd_pass),
    .cmd_seq       (cmd_seq),
    .cmd_chip      (cmd_chip),
    .cmd_count     (cmd_count),
    .cmd_bank      (cmd_bank),
    .cmd_tag       (cmd_tag),
    .cmd_prev_idle (cmd_prev_idle),
    .cmd_next_idle (cmd_next_idle),
    .cb_csb1       (cb_csb1),
    .cb_addr1      (cb_addr1),
    .cb_dout1      (cb_dout1),
    .rb_csb1       (rb_csb1),
    .rb_addr1      (rb_addr1),
    .rb_dout1      (rb_dout1),
    .tp_csb1       (tp_csb1),
    .tp_addr1      (tp_addr1),
    .tp_dout1      (tp_dout1),
    .lane_valid    (lane_valid),
    .lane_first    (lane_first),
    .lane_last     (lane_last),
    .lane_tap      (lane_tap),
    .lane_x        (lane_x),
    .bat_valid     (bat_valid),
    .bat_pass      (bat_pass),
    .bat_seq       (bat_seq),
    .bat_chip      (bat_chip),
    .bat_count     (bat_count),
    .bat_tag       (bat_tag)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    eq_lane u_lane (
      .clk      (clk),
      .rst_n    (rst_n),
      .in_valid (lane_valid),
      .in_first (lane_first),
      .in_last  (lane_last),
      .tap      (lane_tap),
      .x        (lane_x[lane]),
      .y_valid  (lane_y_valid[lane]),
      .y        (lane_y[lane])
    );
  end

  // Slot table: start index, active, abort position, bank
  function automatic int slot_of(input int index);
    return index / SLOT_CHIPS;
  endfunction

  function automatic logic slot_active(input int slot);
    return (slot < slot_count) && slot_table[4*slot+1][0];
  endfunction

  function automatic int slot_abort(input int slot);
    return int'(slot_table[4*slot+2]);
  endfunction

  // Chip writer, one chip every chip_gap cycles while the pass-one hold allows
  int written;
  int arrived_count;
  int gap_count;
  int total_chips;
  int errors;
  int cycle;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic write_chips();
    logic [15:0] seq;
    logic        allowed;
    int          slot;

    cb_csb0 <= '1;
    seq = 16'(first_seq + written);
    allowed = (written < total_chips) && (gap_count == 0);
    if (p1_hold_valid && (16'(seq - p1_hold_seq) >= 16'd512)) begin
      allowed = 1'b0;
    end
    gap_count <= (gap_count == 0) ? chip_gap - 1 : gap_count - 1;
    if (allowed) begin
      for (int q = 0; q < 4; q++) begin
        cb_csb0[q] <= 1'b0;
        cb_addr0[q] <= seq[8:0];
        cb_din0[q] <= samples[4*written+q];
      end
      written <= written + 1;
    end
  endtask

  // Chips count as arrived two cycles after their write, and a slot with its first chip
  logic [2:0][31:0] written_delay;

  always @(posedge clk) begin
    written_delay <= {written_delay[1:0], 32'(written)};
  end

  task automatic arrive_chips();
    int index;
    int slot;

    index = int'(written_delay[2]);
    if (index > arrived_count) begin
      arrived_count <= index;
      arr_seq <= 16'(first_seq + index);
      arr_valid <= 1'b1;
      slot = slot_of(arrived_count);
      if ((arrived_count % SLOT_CHIPS) == 0 && slot < slot_count) begin
        newest_tag <= 3'(slot);
        rec_active[slot % 4] <= slot_table[4*slot+1][0];
        rec_aborted[slot % 4] <= 1'b0;
        rec_bank[slot % 4] <= slot_table[4*slot+3][0];
        rec_start_seq[slot % 4] <= 16'(first_seq + arrived_count);
        $display("ARRIVE slot %0d tag %0d cycle %0d", slot, slot % 8, cycle);
      end
      if (slot < slot_count && slot_table[4*slot+1][0] && (arrived_count % SLOT_CHIPS) == slot_abort(slot)) begin
        rec_aborted[slot % 4] <= 1'b1;
        $display("ABORT slot %0d chip %0d cycle %0d", slot, arrived_count % SLOT_CHIPS, cycle);
      end
    end
  endtask

  // Residual writer, two words per buffer and chip, only in active slots
  int residual_index;
  int residual_phase;
  logic [2:0][31:0] residual_delay;

  always @(posedge clk) begin
    residual_delay <= {residual_delay[1:0], 32'(residual_index)};
    rgn_seq <= 16'(first_seq + int'(residual_delay[2]));
  end

  task automatic write_residuals();
    int          slot;
    int          position;
    logic [15:0] seq;
    logic        live;

    rb_csb0 <= '1;
    slot = slot_of(residual_index);
    position = residual_index % SLOT_CHIPS;
    seq = 16'(first_seq + residual_index);
    live = slot_active(slot) && !(slot_abort(slot) <= position);
    if (residual_index >= arrived_count) begin
      return;
    end
    if (!live) begin
      // Skip a slot without residuals once the next slot has arrived
      if (arrived_count >= (slot + 1) * SLOT_CHIPS) begin
        residual_index <= (slot + 1) * SLOT_CHIPS;
        residual_phase <= 0;
      end
      return;
    end
    if (p2_hold_valid && (16'(seq - p2_hold_seq) >= 16'd256)) begin
      return;
    end
    for (int a = 0; a < 2; a++) begin
      rb_csb0[a] <= 1'b0;
      rb_addr0[a] <= {seq[7:0], 1'(residual_phase)};
      rb_din0[a] <= residuals[4*residual_index+2*a+residual_phase];
    end
    if (residual_phase == 1) begin
      residual_index <= residual_index + 1;
      residual_phase <= 0;
    end else begin
      residual_phase <= 1;
    end
  endtask

  // Despreader backpressure, low for a few cycles now and then
  int ready_count;

  always @(posedge clk) begin
    ready_count <= (ready_count == ready_gap) ? 0 : ready_count + 1;
    desp_ready <= (ready_gap == 0) || (ready_count < ready_gap - 7);
  end

  // Batch tags, matched to the lane results in order
  typedef struct {
    int pass;
    int seq;
    int chip;
    int count;
    int tag;
  } tag_t;

  tag_t pending [$];
  int   outputs;

  always @(posedge clk) begin
    if (rst_n) begin
      if (bat_valid) begin
        pending.push_back('{int'(bat_pass), int'(bat_seq), int'(bat_chip), int'(bat_count), int'(bat_tag)});
      end
      if (lane_first) begin
        $display("START %0d", cycle);
      end
      if (p2_slot_done) begin
        $display("DONE tag %0d cycle %0d", p2_slot_done_tag, cycle);
      end
      if (lane_y_valid != '0) begin
        if (lane_y_valid != '1) begin
          $display("ERROR lanes out of step %b", lane_y_valid);
          errors++;
        end
        if (pending.size() == 0) begin
          $display("ERROR result without a batch tag");
          errors++;
        end else begin
          tag_t entry;
          string line;
          entry = pending.pop_front();
          line = $sformatf("Y %0d %0d %0d %0d %0d", entry.pass, entry.seq, entry.chip, entry.count, entry.tag);
          for (int lane = 0; lane < LANES; lane++) begin
            line = {line, $sformatf(" %08x", lane_y[lane])};
          end
          $display("%s", line);
          outputs++;
        end
      end
    end
  end

  // Lane results five cycles after the last term of their batch
  localparam int LANE_LATENCY = 5;

  int last_terms [$];

  always @(posedge clk) begin
    if (rst_n) begin
      if (lane_valid && lane_last) begin
        last_terms.push_back(cycle);
      end
      if (lane_y_valid[0]) begin
        if (last_terms.size() == 0) begin
          $display("ERROR lane result without a last term");
          errors++;
        end else begin
          int last_cycle;
          last_cycle = last_terms.pop_front();
          if (cycle - last_cycle != LANE_LATENCY) begin
            $display("ERROR lane result %0d cycles after the last term, expected %0d", cycle - last_cycle, LANE_LATENCY);
            errors++;
          end
        end
      end
    end
  end

  // Port collisions that the macros do not allow
  always @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      if (!cb_csb0[q] && !cb_csb1[q] && cb_addr0[q] == cb_addr1[q]) begin
        $display("ERROR chip buffer %0d read and write at %0d", q, cb_addr0[q]);
        errors++;
      end
    end
    for (int a = 0; a < 2; a++) begin
      if (!rb_csb0[a] && !rb_csb1[a] && rb_addr0[a] == rb_addr1[a]) begin
        $display("ERROR residual buffer %0d read and write at %0d", a, rb_addr0[a]);
        errors++;
      end
    end
  end

  // Load the case, fill the tap memory, then run
  initial begin
    if (!$value$plusargs("dir=%s", case_dir)) begin
      $fatal(1, "no +dir");
    end
    $readmemh({case_dir, "/samples.hex"}, samples);
    $readmemh({case_dir, "/residuals.hex"}, residuals);
    $readmemh({case_dir, "/taps.hex"}, taps);
    $readmemh({case_dir, "/slots.hex"}, slot_table);
    void'($value$plusargs("slots=%d", slot_count));
    void'($value$plusargs("first_seq=%d", first_seq));
    void'($value$plusargs("chip_gap=%d", chip_gap));
    void'($value$plusargs("ready_gap=%d", ready_gap));
    void'($value$plusargs("cycles=%d", cycle_limit));
    total_chips = slot_count * SLOT_CHIPS;
    $display("CASE %s lanes %0d slots %0d first_seq %0d chip_gap %0d ready_gap %0d", case_dir, LANES, slot_count, first_seq, chip_gap, ready_gap);

    cycle = 0;
    errors = 0;
    outputs = 0;
    written = 0;
    arrived_count = 0;
    gap_count = 0;
    residual_index = 0;
    residual_phase = 0;
    ready_count = 0;
    written_delay = '0;
    residual_delay = '0;
    arr_valid = 1'b0;
    arr_seq = 16'(first_seq);
    rgn_seq = 16'(first_seq);
    newest_tag = 3'd7;
    rec_active = '0;
    rec_aborted = '0;
    rec_bank = '0;
    rec_start_seq = '0;
    cb_csb0 = '1;
    cb_web0 = '0;
    rb_csb0 = '1;
    rb_web0 = '0;
    tp_csb0 = 1'b1;
    tp_web0 = 1'b0;
    desp_ready = 1'b1;

    for (int address = 0; address < 256; address++) begin
      @(posedge clk);
      tp_csb0 <= 1'b0;
      tp_addr0 <= 8'(address);
      tp_din0 <= taps[address];
    end
    @(posedge clk);
    tp_csb0 <= 1'b1;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    $display("reset released, running");

    while (cycle < cycle_limit) begin
      @(posedge clk);
      write_chips();
      arrive_chips();
      write_residuals();
      if ((cycle % 50000) == 0) begin
        $display("progress cycle %0d, %0d chips written, %0d residual chips, %0d batches out", cycle, written, residual_index, outputs);
      end
    end
    $display("END cycle %0d outputs %0d errors %0d busy %0d", cycle, outputs, errors, busy);
    $finish;
  end

endmodule
