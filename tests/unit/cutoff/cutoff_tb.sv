// Slot cutoff unit testbench

`timescale 1ns/1ps

module cutoff_tb;

  localparam int SLOT = 50000;
  localparam int CUTOFF = 10000;
  localparam int FIRST = 2000;
  localparam int SLOTS = 16;
  localparam int SET_WORDS = 65;
  localparam int SETTING_WORDS = 8;
  localparam int SOLVE_WORDS = 115;
  localparam int MAX_WORDS = 3 + 6 * SET_WORDS + 6 * SETTING_WORDS + 8 * SOLVE_WORDS;

  logic   clk = 1'b0;
  logic   rst_n = 1'b0;
  longint cycle = 0;

  always #6.6665 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // stimulus driven at the falling edge
  logic        est_valid = 1'b0;
  logic [31:0] est_data = '0;
  logic        est_last = 1'b0;
  logic        slot_start = 1'b0;
  logic        slot_frame = 1'b0;
  logic [15:0] arr_seq = '0;
  logic        p2_slot_done = 1'b0;
  logic [2:0]  p2_slot_done_tag = '0;
  logic        rgn_h1_copied = 1'b0;
  logic        rgn_busy = 1'b0;
  logic        rgn_tp_req = 1'b0;
  logic [7:0]  rgn_tp_addr = '0;

  // pending set, standing in for the register port
  logic             pend_new = 1'b0;
  logic             pend_take;
  logic [3:0][31:0] pend_weight = '0;
  logic             pend_qam = 1'b0;
  logic [14:0]      pend_mask = '0;
  logic [17:0]      pend_scramble = '0;
  logic             commit_request = 1'b0;
  logic [3:0][31:0] commit_weight;
  logic             commit_qam;
  logic [14:0]      commit_mask;
  logic [17:0]      commit_scramble;

  always @(posedge clk) begin
    if (commit_request) begin
      pend_new <= 1'b1;
      pend_weight <= commit_weight;
      pend_qam <= commit_qam;
      pend_mask <= commit_mask;
      pend_scramble <= commit_scramble;
    end else if (pend_take) begin
      pend_new <= 1'b0;
    end
  end

  // clocks, with the solver behind its gate
  logic clk_eq;
  logic clk_out;
  logic clk_rgn;
  logic clk_slv;
  logic core_rst_n;
  logic slv_busy;
  logic slv_working;
  logic set_ready;
  logic est_new;
  logic cutoff_near;

  clk_ctrl u_clk_ctrl (
    .clk_core            (clk),
    .clk_smp             (clk),
    .clk_reg             (clk),
    .rst_core_n          (rst_n),
    .rst_smp_n           (rst_n),
    .rst_reg_n           (rst_n),
    .test_mode           (1'b0),
    .scan_en             (1'b0),
    .core_rst_n          (core_rst_n),
    .smp_side_rst_n      (),
    .core_side_smp_rst_n (),
    .reg_rst_n           (),
    .reg_side_core_rst_n (),
    .core_side_reg_rst_n (),
    .eq_clock_request    (1'b0),
    .out_clock_request   (1'b0),
    .rgn_clock_request   (1'b0),
    .slv_clock_request   (slv_working | cutoff_near | (slot_start & set_ready)),
    .clk_eq              (clk_eq),
    .clk_out             (clk_out),
    .clk_rgn             (clk_rgn),
    .clk_slv             (clk_slv)
  );

  // estimates and taps memory
  logic        tp_csb0;
  logic        tp_web0;
  logic [7:0]  tp_addr0;
  logic [31:0] tp_din0;
  logic [31:0] tp_dout0;
  logic [31:0] tp_dout1;

  sram_256x32 u_taps (
    .clk0 (clk), .csb0 (tp_csb0), .web0 (tp_web0), .addr0 (tp_addr0), .din0 (tp_din0), .dout0 (tp_dout0),
    .clk1 (clk), .csb1 (1'b1), .addr1 (8'd0), .dout1 (tp_dout1)
  );

  // solver workspaces
  logic [1:0]       ws_csb0;
  logic [1:0]       ws_web0;
  logic [1:0][8:0]  ws_addr0;
  logic [1:0][31:0] ws_din0;
  logic [1:0][31:0] ws_dout0;
  logic [1:0]       ws_csb1;
  logic [1:0][8:0]  ws_addr1;
  logic [1:0][31:0] ws_dout1;

  sram_512x32 u_ws0 (
    .clk0 (clk_slv), .csb0 (ws_csb0[0]), .web0 (ws_web0[0]), .addr0 (ws_addr0[0]), .din0 (ws_din0[0]), .dout0 (ws_dout0[0]),
    .clk1 (clk_slv), .csb1 (ws_csb1[0]), .addr1 (ws_addr1[0]), .dout1 (ws_dout1[0])
  );

  sram_512x32 u_ws1 (
    .clk0 (clk_slv), .csb0 (ws_csb0[1]), .web0 (ws_web0[1]), .addr0 (ws_addr0[1]), .din0 (ws_din0[1]), .dout0 (ws_dout0[1]),
    .clk1 (clk_slv), .csb1 (ws_csb1[1]), .addr1 (ws_addr1[1]), .dout1 (ws_dout1[1])
  );

  // estimate input
  logic        est_ready;
  logic        cutoff;
  logic        est_partial;
  logic        est_whole;
  logic        est_done;
  logic        est_take;
  logic        est_hold;
  logic [31:0] est_sigma2;
  logic        ev_est_error;
  logic        slv_tp_req;
  logic        slv_tp_we;
  logic [7:0]  slv_tp_addr;
  logic [31:0] slv_tp_wdata;
  logic        slv_tp_gnt;
  logic        rgn_tp_gnt;

  est_in u_est_in (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .est_valid    (est_valid),
    .est_data     (est_data),
    .est_last     (est_last),
    .est_ready    (est_ready),
    .tp_csb0      (tp_csb0),
    .tp_web0      (tp_web0),
    .tp_addr0     (tp_addr0),
    .tp_din0      (tp_din0),
    .slv_tp_req   (slv_tp_req),
    .slv_tp_we    (slv_tp_we),
    .slv_tp_addr  (slv_tp_addr),
    .slv_tp_wdata (slv_tp_wdata),
    .slv_tp_gnt   (slv_tp_gnt),
    .rgn_tp_req   (rgn_tp_req),
    .rgn_tp_addr  (rgn_tp_addr),
    .rgn_tp_gnt   (rgn_tp_gnt),
    .cutoff       (cutoff),
    .est_new      (est_new),
    .est_partial  (est_partial),
    .est_whole    (est_whole),
    .est_done     (est_done),
    .est_take     (est_take),
    .est_hold     (est_hold),
    .est_sigma2   (est_sigma2),
    .ev_est_error (ev_est_error)
  );

  // slot records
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
  logic             set_active;
  logic             set_bank;
  logic [14:0]      set_mask;
  logic             set_qam;
  logic [15:0]      set_gain;
  logic [17:0]      set_scramble;
  logic             set_taken;
  logic             solve_busy;
  logic             est_wait;
  logic [1:0]       bank_busy;
  logic             cur_bank;
  logic             h1_owed;
  logic             active_arrived;
  logic             ev_late;
  logic             ev_fault;

  slot_timer u_slot_timer (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .arr_seq          (arr_seq),
    .slot_start       (slot_start),
    .slot_frame       (slot_frame),
    .slot_abort       (1'b0),
    .set_ready        (set_ready),
    .set_active       (set_active),
    .set_bank         (set_bank),
    .set_mask         (set_mask),
    .set_qam          (set_qam),
    .set_gain         (set_gain),
    .set_scramble     (set_scramble),
    .set_taken        (set_taken),
    .solve_busy       (solve_busy),
    .pend_copied      (commit_request),
    .est_done         (est_done),
    .est_wait         (est_wait),
    .p2_slot_done     (p2_slot_done),
    .p2_slot_done_tag (p2_slot_done_tag),
    .rgn_h1_copied    (rgn_h1_copied),
    .rgn_busy         (rgn_busy),
    .newest_tag       (newest_tag),
    .rec_active       (rec_active),
    .rec_aborted      (rec_aborted),
    .rec_bank         (rec_bank),
    .rec_mask         (rec_mask),
    .rec_qam          (rec_qam),
    .rec_gain         (rec_gain),
    .rec_scr_x        (rec_scr_x),
    .rec_scr_y        (rec_scr_y),
    .rec_start_seq    (rec_start_seq),
    .bank_busy        (bank_busy),
    .cur_bank         (cur_bank),
    .h1_owed          (h1_owed),
    .active_arrived   (active_arrived),
    .cutoff           (cutoff),
    .cutoff_near      (cutoff_near),
    .ev_late          (ev_late),
    .ev_marker        ()
  );

  // tap solver
  tap_solver u_tap_solver (
    .clk          (clk_slv),
    .rst_n        (core_rst_n),
    .ws_csb0      (ws_csb0),
    .ws_web0      (ws_web0),
    .ws_addr0     (ws_addr0),
    .ws_din0      (ws_din0),
    .ws_dout0     (ws_dout0),
    .ws_csb1      (ws_csb1),
    .ws_addr1     (ws_addr1),
    .ws_dout1     (ws_dout1),
    .tp_req       (slv_tp_req),
    .tp_we        (slv_tp_we),
    .tp_addr      (slv_tp_addr),
    .tp_wdata     (slv_tp_wdata),
    .tp_gnt       (slv_tp_gnt),
    .tp_rdata     (tp_dout0),
    .cutoff       (cutoff),
    .est_new      (est_new),
    .est_partial  (est_partial),
    .est_whole    (est_whole),
    .est_take     (est_take),
    .est_hold     (est_hold),
    .est_sigma2   (est_sigma2),
    .pend_new     (pend_new),
    .pend_take    (pend_take),
    .pend_weight  (pend_weight),
    .pend_qam     (pend_qam),
    .pend_mask    (pend_mask),
    .pend_scramble(pend_scramble),
    .set_ready    (set_ready),
    .set_active   (set_active),
    .set_bank     (set_bank),
    .set_mask     (set_mask),
    .set_qam      (set_qam),
    .set_gain     (set_gain),
    .set_scramble (set_scramble),
    .set_taken    (set_taken),
    .bank_busy    (bank_busy),
    .cur_bank     (cur_bank),
    .h1_owed      (h1_owed),
    .solve_busy   (solve_busy),
    .est_wait     (est_wait),
    .busy         (slv_busy),
    .working      (slv_working),
    .ev_fault     (ev_fault)
  );

  // vectors
  logic [31:0] vectors [0:MAX_WORDS - 1];
  int          set_base;
  int          setting_base;
  int          solve_base;
  int          errors = 0;
  logic        vectors_read = 1'b0;

  // slot starts, pass-two ends, h1 copies and regenerator busy time
  // Pass two of slot 9 ends only after slot 11 has started, so that the solve of slot 10 is late.
  longint start_of [0:SLOTS];

  initial begin
    for (int k = 0; k <= SLOTS; k++) begin
      start_of[k] = FIRST + longint'(k) * SLOT;
    end
  end

  always @(negedge clk) begin
    slot_start = 1'b0;
    slot_frame = 1'b0;
    p2_slot_done = 1'b0;
    rgn_h1_copied = 1'b0;
    rgn_busy = 1'b0;
    for (int k = 0; k < SLOTS; k++) begin
      if (cycle == start_of[k]) begin
        slot_start = 1'b1;
        slot_frame = (k == 0);
        arr_seq = 16'(k * 2560);
      end
      if (cycle == start_of[k] + 50 && h1_owed) begin
        rgn_h1_copied = 1'b1;
      end
      if (cycle > start_of[k] && cycle <= start_of[k] + 50) begin
        rgn_busy = 1'b1;
      end
      if (k >= 1 && cycle == ((k == 10) ? start_of[11] + 5000 : start_of[k] + 300)) begin
        p2_slot_done = 1'b1;
        p2_slot_done_tag = 3'((k - 1) % 8);
      end
    end
  end

  // regenerator reads on port 0 at random
  always @(posedge clk) begin
    if (rgn_tp_gnt) begin
      rgn_tp_req <= 1'b0;
    end else if (!rgn_tp_req && $urandom_range(99) < 5) begin
      rgn_tp_req <= 1'b1;
      rgn_tp_addr <= 8'h40 + 8'($urandom_range(31));
    end
  end

  // checks of the cutoff, the starts and the events
  longint last_start = 0;
  logic   cutoff_before = 1'b0;
  logic   wait_before = 1'b0;
  logic   hold_before = 1'b0;
  int     cutoffs = 0;
  int     loads = 0;
  int     waits = 0;
  int     est_errors = 0;
  int     late_in_slot [0:SLOTS];
  int     slot_now = -1;

  initial begin
    for (int k = 0; k <= SLOTS; k++) begin
      late_in_slot[k] = 0;
    end
  end

  always @(posedge clk) begin
    if (core_rst_n) begin
      cutoff_before <= cutoff;
      wait_before <= est_wait;
      hold_before <= est_hold;
      if (slot_start) begin
        last_start <= cycle;
        slot_now <= slot_now + 1;
      end
      if (cutoff) begin
        cutoffs <= cutoffs + 1;
        if (cycle != last_start + CUTOFF) begin
          errors++;
          $display("FAIL cutoff in cycle %0d, %0d cycles after the slot start", cycle, cycle - last_start);
        end
      end
      if (est_hold && !hold_before) begin
        loads <= loads + 1;
        $display("cycle %0d: solve %0d loads its estimates in slot %0d", cycle, loads, slot_now);
        if (!cutoff_before && !wait_before) begin
          errors++;
          $display("FAIL solve started without a cutoff in cycle %0d", cycle);
        end
      end
      if (pend_take && !cutoff_before) begin
        errors++;
        $display("FAIL pending set taken without a cutoff in cycle %0d", cycle);
      end
      if (est_wait && !wait_before) begin
        waits <= waits + 1;
        $display("cycle %0d: waiting for a set in progress at the cutoff", cycle);
      end
      if (ev_late) begin
        late_in_slot[slot_now]++;
        $display("cycle %0d: LATE in slot %0d", cycle, slot_now);
      end
      if (ev_est_error) begin
        est_errors <= est_errors + 1;
      end
    end
  end

  // estimate sender
  logic moved = 1'b0;

  always @(posedge clk) begin
    moved <= est_valid && est_ready;
  end

  // Send set n, one word every gap + 1 cycles. With bad > 0 est_last comes on word bad - 1, and with
  // bad < 0 the set runs -bad words beyond word 64 before its est_last.
  task automatic send_set(input int n, input int bad, input int gap);
    int    words;
    string shape;
    words = (bad > 0) ? bad : SET_WORDS - bad;
    shape = (bad > 0) ? " cut short" : (bad < 0) ? " run long" : "";
    $display("cycle %0d: sending estimate set %0d%s", cycle, n, shape);
    for (int w = 0; w < words; w++) begin
      est_data = vectors[set_base + n * SET_WORDS + w % SET_WORDS];
      est_last = (w == words - 1);
      est_valid = 1'b1;
      do begin
        @(negedge clk);
      end while (!moved);
      est_valid = 1'b0;
      repeat (gap) @(negedge clk);
    end
    $display("cycle %0d: estimate set %0d sent", cycle, n);
  endtask

  // Commit settings s so that pend_new rises in the given cycle.
  task automatic commit_in(input int s, input longint when);
    while (cycle < when - 1) begin
      @(negedge clk);
    end
    commit_mask = vectors[setting_base + s * SETTING_WORDS][14:0];
    commit_qam = vectors[setting_base + s * SETTING_WORDS + 1][0];
    commit_scramble = vectors[setting_base + s * SETTING_WORDS + 2][17:0];
    for (int w = 0; w < 4; w++) begin
      commit_weight[w] = vectors[setting_base + s * SETTING_WORDS + 3 + w];
    end
    commit_request = 1'b1;
    @(negedge clk);
    commit_request = 1'b0;
    $display("cycle %0d: settings %0d committed", when, s);
  endtask

  task automatic to_cycle(input longint when);
    while (cycle < when) begin
      @(negedge clk);
    end
  endtask

  // Read a word of the taps memory from the macro model.
  task automatic read_taps(input logic [7:0] address, output logic [31:0] data);
    data = u_taps.u_macro.mem[address];
  endtask

  // Compare the set of slot k with solve n, or with an idle slot for n < 0.
  task automatic check_slot(input int k, input int n);
    int          tag;
    int          base;
    int          s;
    int          wrong;
    logic [31:0] word;
    logic [7:0]  bank_base;
    to_cycle(start_of[k] + 3000);
    tag = newest_tag[1:0];
    wrong = 0;
    if (n < 0) begin
      if (rec_active[tag]) begin
        wrong++;
      end
      $display("slot %0d: active %b, expected idle", k, rec_active[tag]);
    end else begin
      base = solve_base + n * SOLVE_WORDS;
      s = vectors[base + 1];
      if (!rec_active[tag] || rec_mask[tag] != vectors[setting_base + s * SETTING_WORDS][14:0]
          || rec_qam[tag] != vectors[setting_base + s * SETTING_WORDS + 1][0]
          || rec_gain[tag] != vectors[base + 2][15:0]) begin
        wrong++;
        $display("FAIL slot %0d: active %b mask %h qam %b gain %0d", k, rec_active[tag], rec_mask[tag],
                 rec_qam[tag], rec_gain[tag]);
      end
      for (int w = 0; w < 32; w++) begin
        read_taps(8'h40 + 8'(w), word);
        if (word !== vectors[base + 3 + w]) begin
          wrong++;
        end
      end
      bank_base = rec_bank[tag] ? 8'hB0 : 8'h60;
      for (int w = 0; w < 80; w++) begin
        read_taps(bank_base + 8'(w), word);
        if (word !== vectors[base + 35 + w]) begin
          wrong++;
        end
      end
      $display("slot %0d: set of solve %0d (estimates %0d, settings %0d), bank %0d, gain %0d, %0d words wrong",
               k, n, vectors[base], s, rec_bank[tag], rec_gain[tag], wrong);
    end
    if (wrong != 0) begin
      errors++;
      $display("FAIL slot %0d does not use the set of solve %0d", k, n);
    end
  endtask

  // estimate sets
  initial begin
    wait (vectors_read);
    to_cycle(300);
    send_set(0, 0, 0);
    to_cycle(start_of[1] + CUTOFF + 2000);
    send_set(1, 0, 1);
    // set 2 begins before the cutoff of slot 3 and ends after it
    to_cycle(start_of[3] + CUTOFF - 60);
    send_set(2, 0, 3);
    to_cycle(start_of[6] + 1000);
    send_set(3, 0, 0);
    to_cycle(start_of[7] + 1000);
    send_set(4, 30, 0);
    to_cycle(start_of[8] + CUTOFF + 1000);
    send_set(4, 0, 2);
    to_cycle(start_of[10] + 1000);
    send_set(5, 0, 0);
    // a set cut short at its first word, then one that runs long, leave no whole set
    to_cycle(start_of[12] + 1000);
    send_set(0, 1, 0);
    to_cycle(start_of[13] + 1000);
    send_set(1, -2, 0);
    to_cycle(start_of[14] + 1000);
    send_set(2, 0, 0);
  end

  // commits, around the cutoffs to the cycle
  initial begin
    wait (vectors_read);
    commit_in(0, 400);
    commit_in(1, start_of[1] + CUTOFF - 1);
    commit_in(2, start_of[2] + CUTOFF + 1);
    // the second commit after this cutoff replaces the pending set and is late as well
    commit_in(2, start_of[2] + CUTOFF + 3000);
    commit_in(2, start_of[4] + CUTOFF);
    commit_in(3, start_of[5] + CUTOFF - 5000);
    commit_in(4, start_of[6] + CUTOFF);
    commit_in(5, start_of[8] + CUTOFF - 3000);
    commit_in(1, start_of[12] + 2000);
  end

  // scenario
  initial begin
    string vector_file;
    int    expect_late [0:SLOTS];

    if (!$value$plusargs("vectors=%s", vector_file)) begin
      vector_file = "build/solver-dev/cutoff/vectors.hex";
    end
    $readmemh(vector_file, vectors);
    set_base = 3;
    setting_base = set_base + vectors[0] * SET_WORDS;
    solve_base = setting_base + vectors[1] * SETTING_WORDS;
    $display("cutoff_tb: %0d estimate sets, %0d settings, %0d solves from %s", vectors[0], vectors[1],
             vectors[2], vector_file);
    for (int k = 0; k <= SLOTS; k++) begin
      expect_late[k] = 0;
    end
    vectors_read = 1'b1;

    repeat (5) @(negedge clk);
    rst_n = 1'b1;

    // the set that each slot uses
    check_slot(0, -1);
    check_slot(1, 0);
    check_slot(2, 1);
    check_slot(3, 2);
    check_slot(4, 3);
    check_slot(5, 3);
    check_slot(6, -1);
    check_slot(7, 4);
    check_slot(8, 4);
    check_slot(9, 4);
    check_slot(10, 5);
    check_slot(11, 5);
    check_slot(12, 6);
    check_slot(13, 6);
    check_slot(14, 6);
    check_slot(15, 7);

    to_cycle(start_of[SLOTS] - 100);
    expect_late[1] = 1;
    expect_late[2] = 2;
    expect_late[8] = 1;
    expect_late[11] = 1;
    for (int k = 0; k < SLOTS; k++) begin
      if (late_in_slot[k] != expect_late[k]) begin
        errors++;
        $display("FAIL slot %0d: %0d LATE events, expected %0d", k, late_in_slot[k], expect_late[k]);
      end
    end
    if (loads != 9 || waits != 1 || est_errors != 3 || cutoffs != SLOTS) begin
      errors++;
      $display("FAIL %0d solves, %0d waits, %0d estimate errors, %0d cutoffs; expected 9, 1, 3 and %0d",
               loads, waits, est_errors, cutoffs, SLOTS);
    end
    $display("%0d cutoffs, %0d solves, %0d waits for a set in progress", cutoffs, loads, waits);
    if (errors == 0) begin
      $display("PASS cutoff_tb");
    end else begin
      $display("FAIL cutoff_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL watchdog");
    $finish;
  end

endmodule
