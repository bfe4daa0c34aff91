// Tap solver unit testbench

`timescale 1ns/1ps

module tap_solver_tb;

  localparam int CASE_WORDS = 187;
  localparam int MAX_CASES = 64;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #6.6665 clk = ~clk;

  // workspaces
  logic [1:0]       ws_csb0;
  logic [1:0]       ws_web0;
  logic [1:0][8:0]  ws_addr0;
  logic [1:0][31:0] ws_din0;
  logic [1:0][31:0] ws_dout0;
  logic [1:0]       ws_csb1;
  logic [1:0][8:0]  ws_addr1;
  logic [1:0][31:0] ws_dout1;

  sram_512x32 u_ws0 (
    .clk0 (clk), .csb0 (ws_csb0[0]), .web0 (ws_web0[0]), .addr0 (ws_addr0[0]), .din0 (ws_din0[0]), .dout0 (ws_dout0[0]),
    .clk1 (clk), .csb1 (ws_csb1[0]), .addr1 (ws_addr1[0]), .dout1 (ws_dout1[0])
  );

  sram_512x32 u_ws1 (
    .clk0 (clk), .csb0 (ws_csb0[1]), .web0 (ws_web0[1]), .addr0 (ws_addr0[1]), .din0 (ws_din0[1]), .dout0 (ws_dout0[1]),
    .clk1 (clk), .csb1 (ws_csb1[1]), .addr1 (ws_addr1[1]), .dout1 (ws_dout1[1])
  );

  // solver
  logic        tp_req;
  logic        tp_we;
  logic [7:0]  tp_addr;
  logic [31:0] tp_wdata;
  logic        tp_gnt;
  logic [31:0] tp_rdata;
  logic        cutoff = 1'b0;
  logic        est_new = 1'b0;
  logic        est_partial = 1'b0;
  logic        est_whole = 1'b0;
  logic        est_take;
  logic        est_hold;
  logic [31:0] est_sigma2 = '0;
  logic        pend_new = 1'b0;
  logic        pend_take;
  logic [3:0][31:0] pend_weight = '0;
  logic        pend_qam = 1'b0;
  logic [14:0] pend_mask = '0;
  logic [17:0] pend_scramble = '0;
  logic        set_ready;
  logic        set_active;
  logic        set_bank;
  logic [14:0] set_mask;
  logic        set_qam;
  logic [15:0] set_gain;
  logic [17:0] set_scramble;
  logic        set_taken = 1'b0;
  logic [1:0]  bank_busy = 2'b00;
  logic        cur_bank = 1'b0;
  logic        h1_owed = 1'b0;
  logic        solve_busy;
  logic        est_wait;
  logic        busy;
  logic        working;
  logic        ev_fault;

  tap_solver dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .ws_csb0      (ws_csb0),
    .ws_web0      (ws_web0),
    .ws_addr0     (ws_addr0),
    .ws_din0      (ws_din0),
    .ws_dout0     (ws_dout0),
    .ws_csb1      (ws_csb1),
    .ws_addr1     (ws_addr1),
    .ws_dout1     (ws_dout1),
    .tp_req       (tp_req),
    .tp_we        (tp_we),
    .tp_addr      (tp_addr),
    .tp_wdata     (tp_wdata),
    .tp_gnt       (tp_gnt),
    .tp_rdata     (tp_rdata),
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
    .busy         (busy),
    .working      (working),
    .ev_fault     (ev_fault)
  );

  // estimates and taps memory with a port-0 arbiter that grants at random
  logic [31:0] taps [0:255];
  logic [31:0] read_stage;
  logic        allow = 1'b0;
  int          grant_percent = 70;
  int          writes_seen = 0;
  int          bad_writes = 0;
  logic [7:0]  write_lo;
  logic [7:0]  write_hi;
  logic        writes_allowed = 1'b0;

  assign tp_gnt = tp_req && allow;

  always @(negedge clk) begin
    allow <= ($urandom_range(99) < grant_percent);
  end

  always @(posedge clk) begin
    if (tp_req && tp_gnt) begin
      if (tp_we) begin
        taps[tp_addr] <= tp_wdata;
        writes_seen <= writes_seen + 1;
        if (!writes_allowed || !((tp_addr >= 8'h40 && tp_addr < 8'h60) || (tp_addr >= write_lo && tp_addr <= write_hi))) begin
          bad_writes <= bad_writes + 1;
          $display("FAIL write to 0x%02x outside h1 and the free bank at %0t", tp_addr, $time);
        end
      end else begin
        read_stage <= taps[tp_addr];
        if (!est_hold) begin
          $display("FAIL estimate read without est_hold at %0t", $time);
          bad_writes <= bad_writes + 1;
        end
      end
    end
    tp_rdata <= read_stage;
  end

  // count cycles and watch the fault pulse
  longint cycle = 0;
  int     fault_pulses = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (ev_fault) begin
      fault_pulses <= fault_pulses + 1;
    end
  end

  // Check that takes and the estimate hold follow a cutoff by one cycle, or the end of a wait for a
  // partly written set.
  logic cutoff_before = 1'b0;
  logic wait_before = 1'b0;
  logic hold_before = 1'b0;
  int   stray_starts = 0;
  int   cutoffs = 0;

  always @(posedge clk) begin
    cutoff_before <= cutoff;
    wait_before <= est_wait;
    hold_before <= est_hold;
    if (cutoff) begin
      cutoffs <= cutoffs + 1;
    end
    if (rst_n && ((pend_take && !cutoff_before)
                  || ((est_take || (est_hold && !hold_before)) && !cutoff_before && !wait_before))) begin
      stray_starts <= stray_starts + 1;
      $display("FAIL take or hold without a cutoff at %0t: pend_take %b est_take %b est_hold %b", $time, pend_take, est_take, est_hold);
    end
  end

  // Check that no output changes at an edge that the solver's gate would hold back. The gate passes
  // an edge after a cycle with working high, in the cycles around a cutoff, and for set_taken.
  logic [74:0] outputs_now;
  logic [74:0] outputs_before = '0;
  logic        working_before = 1'b0;
  logic        edge_gated = 1'b0;
  int          gated_changes = 0;

  assign outputs_now = {set_ready, set_active, set_bank, set_mask, set_qam, set_gain, set_scramble, pend_take,
                        est_take, est_hold, solve_busy, est_wait, tp_req, tp_we, tp_addr, ws_csb0, ws_web0, ws_csb1,
                        ev_fault};

  always @(posedge clk) begin
    if (rst_n && edge_gated && outputs_now !== outputs_before) begin
      gated_changes <= gated_changes + 1;
      $display("FAIL the solver changed its outputs at a gated edge at %0t: %h to %h", $time, outputs_before, outputs_now);
    end
    edge_gated <= !(working_before || cutoff || cutoff_before || set_taken);
    working_before <= working;
    outputs_before <= outputs_now;
  end

  task automatic pulse_cutoff();
    cutoff <= 1'b1;
    @(posedge clk);
    cutoff <= 1'b0;
  endtask

  // Report a start that should not have happened.
  task automatic expect_no_start(input string why);
    if (est_hold || solve_busy || est_take || pend_take) begin
      errors++;
      $display("FAIL %s", why);
    end
  endtask

  // take handshakes
  always @(posedge clk) begin
    if (pend_take) begin
      pend_new <= 1'b0;
    end
    if (est_take) begin
      est_new <= 1'b0;
    end
  end

  // vectors
  logic [31:0] vectors [0:1 + MAX_CASES * CASE_WORDS - 1];
  int errors = 0;
  int case_count;
  string vector_file;

  task automatic check_word(input string what, input int index, input logic [31:0] got, input logic [31:0] want);
    if (got !== want) begin
      errors++;
      if (errors < 20) begin
        $display("FAIL %s[%0d]: got %08x, expected %08x", what, index, got, want);
      end
    end
  endtask

  initial begin
    int base;
    int words;
    longint started;
    longint finished;
    longint longest = 0;
    int hold_cycles;
    logic expect_fault;
    logic [15:0] expect_gain;

    if (!$value$plusargs("vectors=%s", vector_file)) begin
      vector_file = "build/solver-dev/vectors.hex";
    end
    $readmemh(vector_file, vectors);
    case_count = vectors[0];
    $display("tap_solver_tb: %0d cases from %s", case_count, vector_file);

    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);

    for (int n = 0; n < case_count; n++) begin
      base = 1 + n * CASE_WORDS;

      // present estimates and settings
      // Case 5 has a set partly written at its cutoff, so its estimates arrive after the cutoff.
      if (n != 5) begin
        for (int w = 0; w < 64; w++) begin
          taps[w] = vectors[base + 8 + w];
        end
        est_sigma2 <= vectors[base + 72];
        est_new <= (n != 0);
        est_whole <= (n != 0);
      end else begin
        for (int w = 0; w < 64; w++) begin
          taps[w] = 32'hbad0bad0;
        end
        est_sigma2 <= 32'hbad0bad0;
        est_new <= 1'b0;
        est_whole <= 1'b0;
        est_partial <= 1'b1;
      end
      if (vectors[base] == 0) begin
        pend_mask <= vectors[base + 1][14:0];
        pend_qam <= vectors[base + 2][0];
        pend_scramble <= vectors[base + 3][17:0];
        for (int w = 0; w < 4; w++) begin
          pend_weight[w] <= vectors[base + 4 + w];
        end
        pend_new <= 1'b1;
      end
      expect_fault = vectors[base + 73][0];
      expect_gain = vectors[base + 74][15:0];
      for (int w = 96; w < 256; w++) begin
        taps[w] = 32'hdeadbeef;
      end
      for (int w = 64; w < 96; w++) begin
        taps[w] = 32'hdeadbeef;
      end

      // nothing starts before the cutoff
      repeat ($urandom_range(300, 20)) @(posedge clk);
      expect_no_start($sformatf("case %0d started before its cutoff", n));

      // a set without estimates since reset is taken at the cutoff and waits for them
      if (n == 0) begin
        pulse_cutoff();
        repeat (3) @(posedge clk);
        if (pend_new) begin
          errors++;
          $display("FAIL case 0: pending set not taken at the cutoff");
        end
        repeat (300) @(posedge clk);
        expect_no_start("case 0 started without estimates");
        est_new <= 1'b1;
        est_whole <= 1'b1;
        repeat (300) @(posedge clk);
        expect_no_start("case 0 started on estimates between cutoffs");
      end

      // a partly written estimate set at the cutoff is waited for and taken
      if (n == 5) begin
        pulse_cutoff();
        repeat (300) @(posedge clk);
        if (!est_wait || est_hold || pend_new || est_take) begin
          errors++;
          $display("FAIL case 5: est_wait %b est_hold %b pend_new %b", est_wait, est_hold, pend_new);
        end
        for (int w = 0; w < 64; w++) begin
          taps[w] = vectors[base + 8 + w];
        end
        est_sigma2 <= vectors[base + 72];
        est_partial <= 1'b0;
        est_new <= 1'b1;
        est_whole <= 1'b1;
      end else begin
        pulse_cutoff();
      end

      // hold the write-back off for some solves
      hold_cycles = (n % 3 == 1) ? 40000 : 0;
      h1_owed <= (hold_cycles != 0) && n % 2 == 0;
      bank_busy[~cur_bank] <= (hold_cycles != 0) && n % 2 == 1;
      write_lo = cur_bank ? 8'h60 : 8'hB0;
      write_hi = cur_bank ? 8'hAF : 8'hFF;
      writes_allowed = (hold_cycles == 0);
      fault_pulses = 0;
      writes_seen = 0;
      grant_percent = 30 + 10 * (n % 7);

      wait (est_take);
      started = cycle;
      fork
        begin
          if (hold_cycles != 0) begin
            repeat (hold_cycles) @(posedge clk);
            if (writes_seen != 0 || !solve_busy) begin
              errors++;
              $display("FAIL case %0d wrote back while held off", n);
            end
            writes_allowed = 1'b1;
            h1_owed <= 1'b0;
            bank_busy <= 2'b00;
          end
        end
        begin
          wait (solve_busy);
          wait (!solve_busy);
        end
      join
      @(posedge clk);
      finished = cycle;
      if (hold_cycles == 0 && finished - started > longest) begin
        longest = finished - started;
      end

      // compare outputs
      if (!(set_ready && set_active && set_bank == ~cur_bank)) begin
        errors++;
        $display("FAIL case %0d: set_ready %b set_active %b set_bank %b", n, set_ready, set_active, set_bank);
      end
      check_word("gain", n, {16'd0, set_gain}, {16'd0, expect_gain});
      check_word("fault", n, {31'd0, fault_pulses != 0}, {31'd0, expect_fault});
      if (vectors[base] == 0) begin
        check_word("mask", n, {17'd0, set_mask}, {17'd0, vectors[base + 1][14:0]});
        check_word("qam", n, {31'd0, set_qam}, {31'd0, vectors[base + 2][0]});
        check_word("scramble", n, {14'd0, set_scramble}, {14'd0, vectors[base + 3][17:0]});
      end
      for (int w = 0; w < 32; w++) begin
        check_word("h1", w, taps[8'h40 + w], vectors[base + 75 + w]);
      end
      for (int w = 0; w < 80; w++) begin
        check_word("bank", w, taps[(set_bank ? 8'hB0 : 8'h60) + w], vectors[base + 107 + w]);
      end
      $display("case %0d: %0d cycles from take to set_ready, gain %0d, fault pulses %0d, errors so far %0d",
               n, finished - started, set_gain, fault_pulses, errors);

      // leave some sets ready, so that the next solve replaces them
      if (n % 4 == 2 && n != case_count - 1) begin
        continue;
      end

      // hand the set over at a later slot boundary
      repeat ($urandom_range(20, 1)) @(posedge clk);
      set_taken <= 1'b1;
      cur_bank <= set_bank;
      @(posedge clk);
      set_taken <= 1'b0;
      @(posedge clk);
      if (set_ready) begin
        errors++;
        $display("FAIL case %0d: set_ready stayed high after set_taken", n);
      end
    end

    // a zero code mask finishes without memory traffic
    writes_seen = 0;
    pend_mask <= '0;
    pend_new <= 1'b1;
    repeat (50) @(posedge clk);
    expect_no_start("the zero mask started before its cutoff");
    pulse_cutoff();
    wait (pend_take);
    repeat (4) @(posedge clk);
    if (!(set_ready && !set_active && set_mask == 15'd0 && writes_seen == 0 && !solve_busy)) begin
      errors++;
      $display("FAIL zero mask: set_ready %b set_active %b writes %0d", set_ready, set_active, writes_seen);
    end
    if (working) begin
      errors++;
      $display("FAIL the solver asks for its clock while it only holds a finished set");
    end
    set_taken <= 1'b1;
    @(posedge clk);
    set_taken <= 1'b0;
    repeat (4) @(posedge clk);
    if (busy) begin
      errors++;
      $display("FAIL solver still busy when idle");
    end

    // a cutoff with nothing new starts nothing
    repeat (20) @(posedge clk);
    pulse_cutoff();
    repeat (20) @(posedge clk);
    if (busy || set_ready) begin
      errors++;
      $display("FAIL a cutoff with nothing new made the solver busy");
    end

    errors += bad_writes + stray_starts + gated_changes;
    $display("%0d cutoffs", cutoffs);
    $display("longest solve without a hold-off: %0d cycles", longest);
    if (errors == 0) begin
      $display("PASS tap_solver_tb");
    end else begin
      $display("FAIL tap_solver_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000ms;
    $display("FAIL watchdog");
    $finish;
  end

endmodule
