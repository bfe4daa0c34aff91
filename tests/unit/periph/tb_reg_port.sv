// reg_port unit bench

module tb_reg_port;

  logic clk_core = 1'b0;
  logic clk_smp = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_smp_n = 1'b1;
  logic rst_reg_n = 1'b1;

  logic core_rst_n;
  logic smp_side_rst_n;
  logic core_side_smp_rst_n;
  logic reg_rst_n;
  logic reg_side_core_rst_n;
  logic core_side_reg_rst_n;
  logic clk_eq;
  logic clk_out;
  logic clk_rgn;
  logic clk_slv;

  clk_ctrl u_clk_ctrl (
    .clk_core, .clk_smp, .clk_reg, .rst_core_n, .rst_smp_n, .rst_reg_n,
    .test_mode (1'b0), .scan_en (1'b0),
    .core_rst_n, .smp_side_rst_n, .core_side_smp_rst_n, .reg_rst_n, .reg_side_core_rst_n, .core_side_reg_rst_n,
    .eq_clock_request (1'b0), .out_clock_request (1'b0), .rgn_clock_request (1'b0), .slv_clock_request (1'b0),
    .clk_eq, .clk_out, .clk_rgn, .clk_slv
  );

  logic             reg_req = 1'b0;
  logic             reg_we = 1'b0;
  logic [7:0]       reg_addr = 8'd0;
  logic [31:0]      reg_wdata = 32'd0;
  logic             reg_ack;
  logic [31:0]      reg_rdata;
  logic [3:0][31:0] pend_weight;
  logic             pend_qam;
  logic [14:0]      pend_mask;
  logic [17:0]      pend_scramble;
  logic             pend_new;
  logic             pend_take = 1'b0;
  logic             solver_busy = 1'b0;
  logic [4:0]       events = 5'd0;

  reg_port dut (
    .clk_reg, .reg_rst_n, .reg_side_core_rst_n, .clk_core, .core_rst_n, .core_side_reg_rst_n,
    .reg_req, .reg_we, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata,
    .pend_weight, .pend_qam, .pend_mask, .pend_scramble, .pend_new, .pend_take,
    .solver_busy,
    .ev_late (events[0]), .ev_overrun (events[1]), .ev_marker (events[2]), .ev_est_error (events[3]),
    .ev_fault (events[4])
  );

  // clocks with random phases
  real core_phase;
  real smp_phase;
  real reg_phase;
  int unsigned seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    core_phase = ($urandom % 13000) / 1000.0;
    smp_phase = ($urandom % 32000) / 1000.0;
    reg_phase = ($urandom % 40000) / 1000.0;
    fork
      begin #(core_phase); forever #6.6665 clk_core = ~clk_core; end
      begin #(smp_phase); forever #16.276 clk_smp = ~clk_smp; end
      begin #(reg_phase); forever #20.0 clk_reg = ~clk_reg; end
    join_none
  end

  int errors = 0;

  // Check a condition and count a failure.
  task automatic expect_true(bit condition, string what);
    if (!condition) begin
      errors++;
      $display("ERROR %0t: %s", $time, what);
    end
  endtask

  // register host
  int last_latency;

  // Run one request and return its read data and the cycles from request to acknowledge.
  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] result);
    int cycles;
    reg_req   <= 1'b1;
    reg_we    <= write;
    reg_addr  <= address;
    reg_wdata <= data;
    cycles = 0;
    do begin
      @(posedge clk_reg);
      cycles++;
      if (cycles > 4000) begin
        errors++;
        $display("ERROR %0t: no acknowledge for address %h", $time, address);
        break;
      end
    end while (!reg_ack);
    result = reg_rdata;
    last_latency = cycles;
    reg_req <= 1'b0;
    if (cycles < 2) begin
      errors++;
      $display("ERROR %0t: acknowledge %0d cycles after the request", $time, cycles);
    end
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] data);
    logic [31:0] ignored;
    access(1'b1, address, data, ignored);
  endtask

  task automatic read_register(logic [7:0] address, output logic [31:0] data);
    access(1'b0, address, 32'd0, data);
  endtask

  task automatic check_register(logic [7:0] address, logic [31:0] mask, logic [31:0] want, string what);
    logic [31:0] value;
    read_register(address, value);
    if ((value & mask) !== (want & mask)) begin
      errors++;
      $display("ERROR %0t: %s: register %h reads %h want %h (mask %h)", $time, what, address, value, want, mask);
    end
  endtask

  // acknowledge is one cycle and low in reset
  // A flop whose reset input starts low sees no reset edge in simulation, so checking starts at the first clock.
  logic ack_before = 1'b0;
  logic reg_clocked = 1'b0;

  always @(posedge clk_reg) begin
    reg_clocked <= 1'b1;
    if (reg_ack && ack_before) begin
      errors++;
      $display("ERROR %0t: reg_ack high for two cycles", $time);
    end
    if (reg_ack && !rst_reg_n && reg_clocked) begin
      errors++;
      $display("ERROR %0t: reg_ack high in reset", $time);
    end
    ack_before <= reg_ack;
  end

  // core stand-in: takes the pending set after a while
  bit          auto_take = 1'b1;
  int          pend_count = 0;
  logic [31:0] taken_mask;
  logic        pend_before = 1'b0;

  always @(posedge clk_core) begin
    pend_take <= 1'b0;
    if (pend_new && !pend_before) begin
      pend_count++;
    end
    pend_before <= pend_new && !pend_take;
    if (auto_take && pend_new && !pend_take && ($urandom % 8) == 0) begin
      pend_take <= 1'b1;
      taken_mask = 32'(pend_mask);
    end
  end

  // Pulse one core event.
  task automatic pulse_event(int index);
    @(posedge clk_core);
    events[index] <= 1'b1;
    @(posedge clk_core);
    events[index] <= 1'b0;
  endtask

  // settings written most recently
  logic [31:0] settings [12];

  task automatic write_settings();
    settings[4] = 32'($urandom % 2);
    settings[5] = 32'($urandom % 32768);
    settings[6] = 32'($urandom % 262144);
    for (int a = 8; a < 12; a++) settings[a] = $urandom;
    write_register(8'h04, settings[4]);
    write_register(8'h05, settings[5]);
    write_register(8'h06, settings[6]);
    for (int a = 8; a < 12; a++) write_register(8'(a), settings[a]);
  endtask

  // Compare the core's pending set with the settings.
  task automatic check_pending(string what);
    @(negedge clk_core);
    expect_true(pend_qam == settings[4][0], {what, ": pend_qam"});
    expect_true(pend_mask == settings[5][14:0], {what, ": pend_mask"});
    expect_true(pend_scramble == settings[6][17:0], {what, ": pend_scramble"});
    for (int w = 0; w < 4; w++) begin
      expect_true(pend_weight[w] == settings[8 + w], {what, ": pend_weight"});
    end
  endtask

  // Commit and wait until COMMIT_BUSY clears.
  task automatic commit_and_wait(string what);
    logic [31:0] value;
    int tries;
    write_register(8'h01, 32'd1);
    tries = 0;
    do begin
      read_register(8'h01, value);
      tries++;
    end while (value[0] && tries < 100);
    expect_true(!value[0], {what, ": commit never finished"});
  endtask

  // Hold a reset port low for some cycles of its clock, then resume in the first cycle after release.
  task automatic reset_domain(int which, int cycles);
    #1;
    case (which)
      0: rst_core_n = 1'b0;
      1: rst_reg_n = 1'b0;
      default: rst_smp_n = 1'b0;
    endcase
    repeat (cycles) begin
      case (which)
        0: @(posedge clk_core);
        1: @(posedge clk_reg);
        default: @(posedge clk_smp);
      endcase
    end
    #1;
    case (which)
      0: rst_core_n = 1'b1;
      1: rst_reg_n = 1'b1;
      default: rst_smp_n = 1'b1;
    endcase
  endtask

  // Reset all three domains together, as at power-on.
  task automatic fresh_start();
    #1;
    rst_core_n = 1'b0;
    rst_smp_n = 1'b0;
    rst_reg_n = 1'b0;
    repeat (6) @(posedge clk_reg);
    #1;
    rst_core_n = 1'b1;
    rst_smp_n = 1'b1;
    rst_reg_n = 1'b1;
    repeat (10) @(posedge clk_reg);
  endtask

  initial begin
    logic [31:0] value;
    int commits;
    int normal_latency;
    int count_before;
    #2;
    rst_core_n = 1'b0;
    rst_smp_n = 1'b0;
    rst_reg_n = 1'b0;
    #400;
    rst_core_n = 1'b1;
    rst_smp_n = 1'b1;
    rst_reg_n = 1'b1;
    @(posedge clk_reg);
    $display("reg_port bench, seed %0d", seed);

    // identity and unlisted addresses, right after release
    check_register(8'h00, '1, 32'h42455101, "ID");
    write_register(8'h07, 32'hffffffff);
    check_register(8'h07, '1, 32'd0, "unlisted 0x07");
    check_register(8'h03, '1, 32'd0, "unlisted 0x03");
    check_register(8'h0c, '1, 32'd0, "unlisted 0x0c");
    check_register(8'hff, '1, 32'd0, "unlisted 0xff");
    write_register(8'h02, 32'h3f);
    check_register(8'h02, 32'h33f, 32'd0, "STATUS after start");
    read_register(8'h00, value);
    normal_latency = last_latency;
    $display("identity and unlisted addresses checked, acknowledge after %0d cycles", normal_latency);

    // settings read back with their widths
    write_settings();
    check_register(8'h04, '1, settings[4], "MODULATION");
    check_register(8'h05, '1, settings[5], "CODE_MASK");
    check_register(8'h06, '1, settings[6], "SCRAMBLE");
    for (int a = 8; a < 12; a++) check_register(8'(a), '1, settings[a], "weight");
    write_register(8'h05, 32'hffffffff);
    check_register(8'h05, '1, 32'h7fff, "CODE_MASK width");
    write_register(8'h06, 32'hffffffff);
    check_register(8'h06, '1, 32'h3ffff, "SCRAMBLE width");
    write_register(8'h04, 32'hffffffff);
    check_register(8'h04, '1, 32'h1, "MODULATION width");
    $display("settings registers checked");

    // commits hand the settings to the core
    commits = 0;
    for (int round = 0; round < 4; round++) begin
      count_before = pend_count;
      write_settings();
      commit_and_wait("commit");
      commits++;
      repeat (4) @(posedge clk_core);
      expect_true(pend_count == count_before + 1, "pend_new after commit");
      check_pending("commit");
    end
    $display("%0d commits checked", commits);

    // settings writes held while a commit is in flight
    for (int round = 0; round < 4; round++) begin
      logic [31:0] committed;
      logic [31:0] last_mask;
      write_settings();
      committed = settings[5];
      write_register(8'h01, 32'd1);
      commits++;
      if (round == 0) begin
        check_register(8'h02, 32'h100, 32'h100, "COMMIT_BUSY");
      end
      for (int w = 0; w < 6; w++) begin
        last_mask = 32'($urandom % 32768);
        write_register(8'h05, last_mask);
        if (w == 0 && round != 0) begin
          expect_true(last_latency > normal_latency, "first write during a commit was not held");
        end
      end
      repeat (4) @(posedge clk_core);
      settings[5] = committed;
      check_pending("held writes");
      check_register(8'h05, '1, last_mask, "held write landed");
      check_register(8'h01, '1, 32'd0, "CONTROL after commit");
    end
    $display("held writes checked");

    // a second commit before the take replaces the first
    auto_take = 1'b0;
    write_settings();
    commit_and_wait("first of two");
    write_settings();
    commit_and_wait("second of two");
    commits += 2;
    repeat (4) @(posedge clk_core);
    check_pending("replaced set");
    auto_take = 1'b1;
    $display("replacement checked");

    // each event reaches STATUS within 20 register cycles and clears by writing 1
    for (int index = 0; index < 5; index++) begin
      fork
        pulse_event(index);
        begin
          repeat (20) @(posedge clk_reg);
        end
      join
      // the read itself takes cycles, so look at the value captured in the 20th cycle at the latest
      check_register(8'h02, 32'h3f, 32'(1 << (index + 1)), "event in STATUS");
      write_register(8'h02, 32'(1 << (index + 1)));
      check_register(8'h02, 32'h3f, 32'd0, "STATUS after clearing");
    end
    solver_busy = 1'b1;
    repeat (20) @(posedge clk_reg);
    check_register(8'h02, 32'h200, 32'h200, "SOLVER_BUSY");
    solver_busy = 1'b0;
    repeat (20) @(posedge clk_reg);
    check_register(8'h02, 32'h200, 32'h0, "SOLVER_BUSY cleared");
    $display("status events checked");

    // register reset alone, after odd and even commit counts
    for (int round = 0; round < 4; round++) begin
      logic [31:0] kept[12];
      if (round % 2 == 1) begin
        write_settings();
        commit_and_wait("before register reset");
        commits++;
      end
      repeat (4) @(posedge clk_core);
      kept = settings;
      count_before = pend_count;
      auto_take = 1'b0;
      fork
        pulse_event(0);
      join_none
      reset_domain(1, 3 + $urandom % 10);
      check_register(8'h00, '1, 32'h42455101, "ID after register reset");
      check_register(8'h05, '1, 32'd0, "CODE_MASK after register reset");
      check_register(8'h08, '1, 32'd0, "W00 after register reset");
      repeat (30) @(posedge clk_core);
      expect_true(pend_count == count_before, "register reset made a commit");
      settings = kept;
      check_pending("kept through register reset");
      auto_take = 1'b1;
      write_settings();
      commit_and_wait("after register reset");
      commits++;
      repeat (4) @(posedge clk_core);
      expect_true(pend_count == count_before + 1, "commit after register reset");
      check_pending("after register reset");
      $display("register reset %0d checked, %0d commits so far", round, commits);
    end

    // core reset alone: CORE_RESET set, pending set cleared, a commit in flight lost
    for (int round = 0; round < 4; round++) begin
      write_register(8'h02, 32'h3f);
      if (round % 2 == 1) begin
        write_settings();
        write_register(8'h01, 32'd1);
        commits++;
      end
      reset_domain(0, 3 + $urandom % 10);
      check_register(8'h00, '1, 32'h42455101, "ID after core reset");
      repeat (10) @(posedge clk_reg);
      check_register(8'h02, 32'h101, 32'h001, "CORE_RESET set, no commit busy");
      expect_true(!pend_new, "pend_new after core reset");
      count_before = pend_count;
      repeat (10) @(posedge clk_reg);
      expect_true(pend_count == count_before, "core reset kept a commit");
      write_register(8'h02, 32'h1);
      check_register(8'h02, 32'h1, 32'h0, "CORE_RESET cleared");
      write_settings();
      commit_and_wait("after core reset");
      commits++;
      repeat (4) @(posedge clk_core);
      expect_true(pend_count == count_before + 1, "commit after core reset");
      check_pending("after core reset");
      $display("core reset %0d checked, %0d commits so far", round, commits);
    end

    // Directed resets after exactly one commit from a fresh start: a register reset alone, then a
    // core reset alone. Neither may lose the next commit or make one of its own.
    for (int which = 1; which >= 0; which--) begin
      string domain;
      if (which == 1) domain = "register";
      else domain = "core";
      fresh_start();
      auto_take = 1'b1;
      write_settings();
      commit_and_wait("single commit");
      repeat (4) @(posedge clk_core);
      count_before = pend_count;
      reset_domain(which, 6);
      repeat (60) @(posedge clk_core);
      expect_true(pend_count == count_before, {domain, " reset after one commit made a commit"});
      expect_true(!pend_new, "pend_new after a reset of one domain");
      check_register(8'h01, '1, 32'd0, "CONTROL after a reset of one domain");
      write_settings();
      commit_and_wait("commit after a reset of one domain");
      repeat (4) @(posedge clk_core);
      expect_true(pend_count == count_before + 1, {"commit after a ", domain, " reset was not taken"});
      check_pending("commit after a reset of one domain");
      $display("%s reset after exactly one commit checked", domain);
    end

    // A commit written while the register side sees the core in reset is held without an
    // acknowledge and taken once the core is back, after an even and an odd number of commits.
    for (int parity = 0; parity < 2; parity++) begin
      int held_latency;
      fresh_start();
      if (parity == 1) begin
        write_settings();
        commit_and_wait("commit before the core reset");
      end
      write_settings();
      repeat (4) @(posedge clk_core);
      count_before = pend_count;
      #1;
      rst_core_n = 1'b0;
      repeat (6) @(posedge clk_reg);
      check_register(8'h01, '1, 32'd0, "CONTROL while the core is in reset");
      write_register(8'h05, settings[5]);
      expect_true(last_latency == normal_latency, "settings write held while the core is in reset");
      fork
        begin
          write_register(8'h01, 32'd1);
          held_latency = last_latency;
        end
        begin
          repeat (60) @(posedge clk_reg);
          #1;
          rst_core_n = 1'b1;
        end
      join
      expect_true(held_latency > 60, $sformatf("commit acknowledged after %0d cycles while the core was in reset", held_latency));
      repeat (20) @(posedge clk_core);
      expect_true(pend_count == count_before + 1, "commit held over the core reset was not taken");
      check_pending("commit held over the core reset");
      check_register(8'h01, '1, 32'd0, "CONTROL after the held commit");
      $display("commit during a core reset after %0d commits held for %0d cycles", parity, held_latency);
    end

    // A commit in flight when the core reset begins is dropped, CORE_RESET shows it, and the
    // commit made again is taken.
    fresh_start();
    write_register(8'h02, 32'h3f);
    write_settings();
    repeat (4) @(posedge clk_core);
    count_before = pend_count;
    fork
      write_register(8'h01, 32'd1);
      begin
        @(posedge reg_ack);
        #1;
        rst_core_n = 1'b0;
      end
    join
    repeat (8) @(posedge clk_core);
    #1;
    rst_core_n = 1'b1;
    repeat (40) @(posedge clk_reg);
    expect_true(pend_count == count_before, "commit in flight at a core reset was taken");
    check_register(8'h02, 32'h101, 32'h001, "CORE_RESET after a commit in flight");
    commit_and_wait("commit again");
    repeat (4) @(posedge clk_core);
    expect_true(pend_count == count_before + 1, "commit made again was not taken");
    check_pending("commit made again");
    $display("commit in flight at a core reset checked");

    // Both resets together with the core released last: a commit in the first register cycle after
    // the register reset waits for the core.
    for (int delay = 0; delay < 3; delay++) begin
      int held_latency;
      write_settings();
      count_before = pend_count;
      #1;
      rst_core_n = 1'b0;
      rst_reg_n = 1'b0;
      repeat (4) @(posedge clk_reg);
      #1;
      rst_reg_n = 1'b1;
      // registers are back at zero, so the commit carries the reset values
      for (int a = 4; a < 12; a++) settings[a] = 32'd0;
      fork
        begin
          repeat (delay) @(posedge clk_reg);
          write_register(8'h01, 32'd1);
          held_latency = last_latency;
        end
        begin
          repeat (30) @(posedge clk_reg);
          #1;
          rst_core_n = 1'b1;
        end
      join
      repeat (20) @(posedge clk_core);
      expect_true(held_latency > 30 - delay, $sformatf("commit %0d cycles after the register reset acknowledged while the core was in reset", delay));
      expect_true(pend_count == count_before + 1, "commit after both resets was not taken");
      check_pending("commit after both resets");
    end
    $display("commit right after both resets checked");

    if (errors == 0) $display("PASS tb_reg_port");
    else $display("FAIL tb_reg_port: %0d errors", errors);
    $finish;
  end

endmodule
