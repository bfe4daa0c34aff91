// slot_timer unit bench

module tb_slot_timer;

  localparam int MAX_CHANGES = 1 << 16;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic [15:0]      arr_seq;
  logic             slot_start;
  logic             slot_frame;
  logic             slot_abort;
  logic             set_ready;
  logic             set_active;
  logic             set_bank;
  logic [14:0]      set_mask;
  logic             set_qam;
  logic [15:0]      set_gain;
  logic [17:0]      set_scramble;
  logic             set_taken;
  logic             solve_busy;
  logic             pend_copied;
  logic             est_done;
  logic             est_wait;
  logic             p2_slot_done;
  logic [2:0]       p2_slot_done_tag;
  logic             rgn_h1_copied;
  logic             rgn_busy;
  logic [2:0]       newest_tag;
  logic [3:0]       rec_active;
  logic [3:0]       rec_aborted;
  logic [3:0]       rec_bank;
  logic [3:0][14:0] rec_mask;
  logic [3:0]       rec_qam;
  logic [3:0][15:0] rec_gain;
  logic [3:0][17:0] rec_scr_x;
  logic [3:0][17:0] rec_scr_y;
  logic [3:0][15:0] rec_start_seq;
  logic [1:0]       bank_busy;
  logic             cur_bank;
  logic             h1_owed;
  logic             active_arrived;
  logic             cutoff;
  logic             cutoff_near;
  logic             ev_late;
  logic             ev_marker;

  slot_timer dut (.clk, .rst_n, .*);

  always #6.6665 clk = ~clk;

  // Each line holds a cycle and the inputs or expected outputs from that cycle on.
  logic [127:0] input_changes    [MAX_CHANGES];
  logic [431:0] expected_changes [MAX_CHANGES];
  logic [31:0]  counts           [3];
  logic [399:0] expected;
  logic [399:0] observed;
  string        vectors = "build/periph-dev/unit/tb_slot_timer";
  int           errors = 0;

  assign observed = {39'd0, newest_tag, rec_active, rec_aborted, rec_bank, rec_mask, rec_qam, rec_gain,
                     rec_scr_x, rec_scr_y, rec_start_seq, set_taken, bank_busy, cur_bank, h1_owed,
                     active_arrived, cutoff, cutoff_near, ev_late, ev_marker};

  // Report which field of a mismatching cycle differs.
  task automatic explain();
    if (expected[360:358] != newest_tag) $display("  newest_tag %0d want %0d", newest_tag, expected[360:358]);
    if (expected[357:354] != rec_active) $display("  rec_active %b want %b", rec_active, expected[357:354]);
    if (expected[353:350] != rec_aborted) $display("  rec_aborted %b want %b", rec_aborted, expected[353:350]);
    if (expected[349:346] != rec_bank) $display("  rec_bank %b want %b", rec_bank, expected[349:346]);
    if (expected[345:286] != rec_mask) $display("  rec_mask %h want %h", rec_mask, expected[345:286]);
    if (expected[285:282] != rec_qam) $display("  rec_qam %b want %b", rec_qam, expected[285:282]);
    if (expected[281:218] != rec_gain) $display("  rec_gain %h want %h", rec_gain, expected[281:218]);
    if (expected[217:146] != rec_scr_x) $display("  rec_scr_x %h want %h", rec_scr_x, expected[217:146]);
    if (expected[145:74] != rec_scr_y) $display("  rec_scr_y %h want %h", rec_scr_y, expected[145:74]);
    if (expected[73:10] != rec_start_seq) $display("  rec_start_seq %h want %h", rec_start_seq, expected[73:10]);
    if (expected[9:0] != observed[9:0]) begin
      $display("  flags taken,busy[2],bank,h1,active,cutoff,near,late,marker %b want %b", observed[9:0], expected[9:0]);
    end
  endtask

  initial begin
    int cycles;
    int next_input;
    int next_expected;
    int slots;
    int lates;
    int markers;
    int cutoffs;
    void'($value$plusargs("vectors=%s", vectors));
    $readmemh({vectors, "/slot_timer_counts.hex"}, counts);
    $readmemh({vectors, "/slot_timer_inputs.hex"}, input_changes, 0, counts[1] - 1);
    $readmemh({vectors, "/slot_timer_expected.hex"}, expected_changes, 0, counts[2] - 1);
    cycles = int'(counts[0]);
    $display("slot_timer bench, %0d cycles, %0d input and %0d output changes", cycles, counts[1], counts[2]);
    {arr_seq, slot_start, slot_frame, slot_abort, set_ready, set_active, set_bank, set_mask, set_qam, set_gain,
     set_scramble, solve_busy, pend_copied, est_done, est_wait, p2_slot_done, p2_slot_done_tag,
     rgn_h1_copied, rgn_busy} = '0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    next_input = 0;
    next_expected = 0;
    slots = 0;
    lates = 0;
    markers = 0;
    cutoffs = 0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      if (next_expected < counts[2] && expected_changes[next_expected][431:400] == cycle) begin
        expected = expected_changes[next_expected][399:0];
        next_expected++;
      end
      if (observed !== expected) begin
        errors++;
        if (errors <= 5) begin
          $display("ERROR cycle %0d: outputs differ", cycle);
          explain();
        end
      end
      if (next_input < counts[1] && input_changes[next_input][127:96] == cycle) begin
        {arr_seq, slot_start, slot_frame, slot_abort, set_ready, set_active, set_bank, set_mask, set_qam, set_gain,
         set_scramble, solve_busy, pend_copied, est_done, est_wait, p2_slot_done, p2_slot_done_tag,
         rgn_h1_copied, rgn_busy} = input_changes[next_input][81:0];
        next_input++;
      end
      if (slot_start) begin
        slots++;
      end
      lates += int'(ev_late);
      markers += int'(ev_marker);
      cutoffs += int'(cutoff);
      if (cycle % 200000 == 199999) begin
        $display("cycle %0d: %0d slots, %0d cutoffs, %0d LATE, %0d MARKER, %0d errors", cycle + 1, slots,
                 cutoffs, lates, markers, errors);
      end
    end
    if (next_input != counts[1] || next_expected != counts[2]) begin
      errors++;
      $display("ERROR: %0d of %0d input and %0d of %0d output changes reached", next_input, counts[1],
               next_expected, counts[2]);
    end
    $display("%0d slots, %0d cutoffs, %0d LATE, %0d MARKER", slots, cutoffs, lates, markers);
    if (errors == 0) $display("PASS tb_slot_timer");
    else $display("FAIL tb_slot_timer: %0d cycles differ", errors);
    $finish;
  end

endmodule
