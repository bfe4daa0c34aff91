// slot_timer unit bench

module tb_slot_timer;

  localparam int CYCLES = 40000;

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
  logic             p2_slot_done;
  logic [1:0]       p2_slot_done_tag;
  logic             rgn_h1_copied;
  logic [1:0]       newest_tag;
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
  logic             ev_late;

  slot_timer dut (.clk, .rst_n, .*);

  always #6.6665 clk = ~clk;

  logic [79:0]  inputs   [CYCLES];
  logic [359:0] expected [CYCLES];
  logic [359:0] observed;
  string        vectors = "build/periph-dev/unit/tb_slot_timer";
  int           errors = 0;

  assign observed = {3'd0, newest_tag, rec_active, rec_aborted, rec_bank, rec_mask, rec_qam, rec_gain,
                     rec_scr_x, rec_scr_y, rec_start_seq, set_taken, bank_busy, cur_bank, h1_owed,
                     active_arrived, ev_late};

  // Report which field of a mismatching cycle differs.
  task automatic explain(int cycle);
    logic [359:0] want;
    want = expected[cycle];
    if (want[356:355] != newest_tag) $display("  newest_tag %0d want %0d", newest_tag, want[356:355]);
    if (want[354:351] != rec_active) $display("  rec_active %b want %b", rec_active, want[354:351]);
    if (want[350:347] != rec_aborted) $display("  rec_aborted %b want %b", rec_aborted, want[350:347]);
    if (want[346:343] != rec_bank) $display("  rec_bank %b want %b", rec_bank, want[346:343]);
    if (want[342:283] != rec_mask) $display("  rec_mask %h want %h", rec_mask, want[342:283]);
    if (want[282:279] != rec_qam) $display("  rec_qam %b want %b", rec_qam, want[282:279]);
    if (want[278:215] != rec_gain) $display("  rec_gain %h want %h", rec_gain, want[278:215]);
    if (want[214:143] != rec_scr_x) $display("  rec_scr_x %h want %h", rec_scr_x, want[214:143]);
    if (want[142:71] != rec_scr_y) $display("  rec_scr_y %h want %h", rec_scr_y, want[142:71]);
    if (want[70:7] != rec_start_seq) $display("  rec_start_seq %h want %h", rec_start_seq, want[70:7]);
    if (want[6:0] != observed[6:0]) $display("  flags taken,busy[2],bank,h1,active,late %b want %b", observed[6:0], want[6:0]);
  endtask

  initial begin
    int slots;
    int lates;
    void'($value$plusargs("vectors=%s", vectors));
    $readmemh({vectors, "/slot_timer_inputs.hex"}, inputs);
    $readmemh({vectors, "/slot_timer_expected.hex"}, expected);
    $display("slot_timer bench, %0d cycles", CYCLES);
    {arr_seq, slot_start, slot_frame, slot_abort, set_ready, set_active, set_bank, set_mask, set_qam, set_gain,
     set_scramble, solve_busy, p2_slot_done, p2_slot_done_tag, rgn_h1_copied} = '0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    slots = 0;
    lates = 0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      if (observed !== expected[cycle]) begin
        errors++;
        if (errors <= 5) begin
          $display("ERROR cycle %0d: outputs differ", cycle);
          explain(cycle);
        end
      end
      {arr_seq, slot_start, slot_frame, slot_abort, set_ready, set_active, set_bank, set_mask, set_qam, set_gain,
       set_scramble, solve_busy, p2_slot_done, p2_slot_done_tag, rgn_h1_copied} = inputs[cycle][76:0];
      slots += int'(slot_start);
      lates += int'(ev_late);
      if (cycle % 10000 == 9999) begin
        $display("cycle %0d: %0d slots, %0d late boundaries, %0d errors", cycle + 1, slots, lates, errors);
      end
    end
    if (errors == 0) $display("PASS tb_slot_timer");
    else $display("FAIL tb_slot_timer: %0d cycles differ", errors);
    $finish;
  end

endmodule
