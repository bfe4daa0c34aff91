// smp_in unit bench

module tb_smp_in;

  localparam int SLOT = 2560;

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

  logic             smp_valid = 1'b0;
  logic [31:0]      smp_data = 32'd0;
  logic             smp_slot = 1'b0;
  logic             smp_frame = 1'b0;
  logic [3:0]       cb_csb0;
  logic [3:0]       cb_web0;
  logic [3:0][8:0]  cb_addr0;
  logic [3:0][31:0] cb_din0;
  logic [3:0][31:0] cb_dout0;
  logic             rgn_x_req = 1'b0;
  logic [8:0]       rgn_x_addr = 9'd0;
  logic             rgn_x_gnt;
  logic [3:0][31:0] rgn_x_data;
  logic             p1_hold_valid = 1'b0;
  logic [15:0]      p1_hold_seq = 16'd0;
  logic             rgn_hold_valid = 1'b0;
  logic [15:0]      rgn_hold_seq = 16'd0;
  logic             arr_valid;
  logic [15:0]      arr_seq;
  logic             slot_start;
  logic             slot_frame;
  logic             slot_abort;
  logic             ev_overrun;
  logic             ev_marker;

  smp_in dut (
    .clk_smp, .smp_side_rst_n, .clk_core, .core_rst_n, .core_side_smp_rst_n,
    .smp_valid, .smp_data, .smp_slot, .smp_frame,
    .cb_csb0, .cb_web0, .cb_addr0, .cb_din0, .cb_dout0,
    .rgn_x_req, .rgn_x_addr, .rgn_x_gnt, .rgn_x_data,
    .p1_hold_valid, .p1_hold_seq, .rgn_hold_valid, .rgn_hold_seq,
    .arr_valid, .arr_seq, .slot_start, .slot_frame, .slot_abort, .ev_overrun, .ev_marker
  );

  // clocks with random phases
  int unsigned seed = 1;
  real core_phase;
  real smp_phase;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    core_phase = ($urandom % 13000) / 1000.0;
    smp_phase = ($urandom % 32000) / 1000.0;
    fork
      begin #(core_phase); forever #6.6665 clk_core = ~clk_core; end
      begin #(smp_phase); forever #16.276 clk_smp = ~clk_smp; end
      forever #20.0 clk_reg = ~clk_reg;
    join_none
  end

  int errors = 0;

  task automatic fail(string what);
    errors++;
    if (errors <= 20) $display("ERROR %0t: %s", $time, what);
  endtask

  // chip buffers on port 0, read data two cycles after the read is presented
  logic [31:0] buffers [4][512];
  logic [3:0][31:0] read_stage;

  always @(posedge clk_core) begin
    for (int q = 0; q < 4; q++) begin
      if (!cb_csb0[q] && !cb_web0[q]) buffers[q][cb_addr0[q]] <= cb_din0[q];
      read_stage[q] <= (!cb_csb0[q] && cb_web0[q]) ? buffers[q][cb_addr0[q]] : 32'hxxxxxxxx;
    end
    cb_dout0 <= read_stage;
  end

  // sample source: beat q of source chip c carries {q, c}
  int  source_chip = 0;
  int  source_beat = 0;
  int  gap = 2;
  bit  source_on = 1'b1;
  int  stray_marker_chip = -1;
  int  markers_sent = 0;

  // Frame flags on source slots 0 and 2, so that slot_frame is seen set and clear.
  function automatic bit frame_chip(int chip);
    return (chip % SLOT == 0) && ((chip / SLOT) % 15 == 0 || (chip / SLOT) == 2);
  endfunction

  initial begin
    #400;
    @(posedge clk_smp);
    forever begin
      if (source_on) begin
        for (int q = 0; q < 4; q++) begin
          smp_valid <= 1'b1;
          smp_data  <= {2'(q), 30'(source_chip)};
          smp_slot  <= (q == 0) && (source_chip % SLOT == 0 || source_chip == stray_marker_chip);
          smp_frame <= (q == 0) && frame_chip(source_chip);
          if (q == 0 && source_chip == stray_marker_chip) markers_sent++;
          @(posedge clk_smp);
          source_beat = q + 1;
          if (gap > 1) begin
            smp_valid <= 1'b0;
            smp_slot  <= 1'b0;
            smp_frame <= 1'b0;
            repeat (gap - 1) @(posedge clk_smp);
          end
        end
        source_chip++;
        source_beat = 0;
      end else begin
        smp_valid <= 1'b0;
        @(posedge clk_smp);
      end
    end
  end

  // consumers: holds lag the arrivals, freeze to force an overrun, or linger in an aborted slot
  bit          freeze_p1 = 1'b0;
  bit          hold_ahead = 1'b0;
  bit          linger = 1'b0;
  bit          linger_rgn = 1'b0;
  logic [15:0] linger_seq = 16'd0;
  logic [15:0] p1_hold_before;
  logic        p1_valid_before;

  // Both consumers leave an aborted slot at once and hold nothing until the next slot starts.
  bit consumers_out = 1'b0;

  always @(posedge clk_core) begin
    p1_hold_before  <= p1_hold_seq;
    p1_valid_before <= p1_hold_valid;
    if (slot_abort) begin
      consumers_out <= 1'b1;
    end else if (slot_start) begin
      consumers_out <= 1'b0;
    end
    if (!arr_valid) begin
      p1_hold_valid  <= 1'b0;
      rgn_hold_valid <= 1'b0;
    end else if (consumers_out) begin
      p1_hold_valid  <= linger & !linger_rgn;
      p1_hold_seq    <= linger_seq;
      rgn_hold_valid <= linger & linger_rgn;
      rgn_hold_seq   <= linger_seq;
    end else begin
      if (!freeze_p1) begin
        p1_hold_valid <= 1'b1;
        p1_hold_seq   <= hold_ahead ? arr_seq + 16'd5 : arr_seq - 16'd12;
      end
      rgn_hold_valid <= 1'b1;
      rgn_hold_seq   <= arr_seq - 16'd40;
    end
  end

  // expected stream
  int          offset = 0;
  bit          resync = 1'b1;
  bit          after_core_reset = 1'b1;
  int          expect_chip = 0;
  int          expect_q = 0;
  logic [15:0] last_start = 16'd0;
  int          starts = 0;
  int          writes = 0;
  int          overruns = 0;
  int          aborts = 0;
  int          markers_seen = 0;
  int          stream_first_seq = 0;
  bit          start_now;
  logic        gnt_before = 1'b0;
  logic [15:0] arr_before = 16'd0;
  logic        arr_valid_before = 1'b0;
  logic [15:0] written_upto = 16'd0;
  bit          aborted_before = 1'b0;
  int          jumps = 0;
  int          slot_writes = 0;
  int          forbid_from = -1;
  int          forbid_to = -1;

  // Flops whose reset starts low see no reset edge in simulation, so checking starts after the first release.
  bit checking = 1'b0;

  always @(posedge clk_core) begin
    start_now = slot_start && checking;
    if (start_now) begin
      starts++;
      slot_writes = 0;
      if (after_core_reset) begin
        if (arr_seq != 16'd0) fail($sformatf("first slot after core reset starts at seq %0d", arr_seq));
      end else if (arr_seq != last_start + 16'(SLOT)) begin
        fail($sformatf("slot starts at seq %0d, previous at %0d", arr_seq, last_start));
      end
      after_core_reset = 1'b0;
      last_start = arr_seq;
    end
    overruns += int'(ev_overrun && checking);
    aborts += int'(slot_abort && checking);
    markers_seen += int'(ev_marker && checking);
    if (ev_overrun && checking) resync = 1'b1;

    // every write continues the source stream at the right address
    for (int q = 0; q < 4; q++) begin
      if (checking && core_rst_n && !cb_csb0[q] && !cb_web0[q]) begin
        int chip;
        int seq;
        chip = int'(cb_din0[q][29:0]);
        writes++;
        slot_writes++;
        if (chip >= forbid_from && chip < forbid_to) fail($sformatf("chip %0d beat %0d written in a slot that had no room", chip, q));
        if (int'(cb_din0[q][31:30]) != q) fail($sformatf("beat %0d written to buffer %0d", cb_din0[q][31:30], q));
        if (resync) begin
          if (q != 0 || chip % SLOT != 0 || !start_now) begin
            fail($sformatf("writes resume at chip %0d beat %0d, not at a slot start", chip, q));
          end
          offset = int'(arr_seq) - chip;
          stream_first_seq = int'(arr_seq);
          expect_chip = chip;
          expect_q = 0;
          resync = 1'b0;
          if (slot_frame != frame_chip(chip)) fail($sformatf("slot_frame %b at source chip %0d", slot_frame, chip));
        end
        if (chip != expect_chip || q != expect_q) begin
          fail($sformatf("wrote chip %0d beat %0d, expected chip %0d beat %0d", chip, q, expect_chip, expect_q));
        end
        seq = (chip + offset) & 16'hffff;
        if (cb_addr0[q] != 9'(seq)) fail($sformatf("chip %0d at address %0d, seq %0d", chip, cb_addr0[q], seq));
        if (arr_seq != 16'(seq + (q == 3 ? 1 : 0))) fail($sformatf("arr_seq %0d while writing seq %0d beat %0d", arr_seq, seq, q));
        if (p1_valid_before && 16'(seq - p1_hold_before) >= 16'd512 && 16'(seq - p1_hold_before) < 16'h8000) begin
          fail($sformatf("seq %0d written over pass one hold %0d", seq, p1_hold_before));
        end
        expect_q = (q + 1) % 4;
        if (q == 3) begin
          expect_chip = chip + 1;
          written_upto = 16'(seq + 1);
        end
      end
    end

    // arr_seq passes a chip that was not written only in a slot already marked aborted
    if (checking && core_rst_n && arr_valid && arr_valid_before && arr_seq != arr_before) begin
      if (arr_seq != written_upto && !aborted_before) begin
        fail($sformatf("arr_seq moved to %0d past unwritten chips before an abort", arr_seq));
      end
      jumps += int'(arr_seq != arr_before + 16'd1);
    end
    if (start_now) aborted_before = 1'b0;
    if (slot_abort && checking) aborted_before = 1'b1;
    arr_before = arr_seq;
    arr_valid_before = arr_valid && core_rst_n;

    // a read presents the same address to all four buffers
    if (checking && core_rst_n && (cb_csb0 != 4'hf) && (cb_web0 == 4'hf)) begin
      if (cb_csb0 != 4'h0 || cb_addr0[1] != cb_addr0[0] || cb_addr0[2] != cb_addr0[0] || cb_addr0[3] != cb_addr0[0]) begin
        fail("read not presented to all four buffers at one address");
      end
      if (!rgn_x_gnt) fail("read without a grant");
    end

    // a held request is granted once, since the requester lowers it only after seeing the grant
    if (checking && rgn_x_gnt && gnt_before) fail("grants in two cycles running");
    gnt_before <= rgn_x_gnt;
  end

  // regenerator stand-in: reads arrived chips of the current stream and checks them
  int reads = 0;
  bit reads_on = 1'b1;

  initial begin
    forever begin
      @(posedge clk_core);
      if (reads_on && arr_valid && !resync && core_rst_n && int'(arr_seq) - stream_first_seq > 4 && ($urandom % 4) == 0) begin
        int low;
        int seq;
        int chip;
        int stream_offset;
        low = int'(arr_seq) - 200;
        if (low < stream_first_seq) low = stream_first_seq;
        seq = low + int'($urandom % (int'(arr_seq) - low));
        stream_offset = offset;
        chip = seq - stream_offset;
        rgn_x_req  <= 1'b1;
        rgn_x_addr <= 9'(seq);
        do @(posedge clk_core); while (!(rgn_x_req && rgn_x_gnt));
        rgn_x_req <= 1'b0;
        @(posedge clk_core);
        @(negedge clk_core);
        if (reads_on && core_rst_n) begin
          reads++;
          for (int q = 0; q < 4; q++) begin
            if (rgn_x_data[q] !== {2'(q), 30'(chip)}) begin
              fail($sformatf("read of seq %0d buffer %0d gave %h, want chip %0d", seq, q, rgn_x_data[q], chip));
            end
          end
        end
      end
    end
  end

  // Wait until the source has sent the given chip.
  task automatic wait_chip(int chip);
    while (source_chip < chip) @(posedge clk_smp);
  endtask

  // Wait until the source has sent the given number of beats of a chip.
  task automatic wait_beat(int chip, int beat);
    while (source_chip < chip || (source_chip == chip && source_beat < beat)) @(posedge clk_smp);
  endtask

  // Hold the sample-side reset for some sample cycles, from just after the given beat of a chip,
  // and return the number of beats of the aborted slot that were written.
  task automatic reset_after_beat(int chip, int beat, int cycles, output int written);
    wait_beat(chip, beat);
    #1;
    rst_smp_n = 1'b0;
    repeat (3) @(posedge clk_core);
    written = slot_writes;
    resync = 1'b1;
    repeat (cycles) @(posedge clk_smp);
    #1;
    rst_smp_n = 1'b1;
  endtask

  // Report progress of one step.
  task automatic progress(string step);
    $display("%-28s source chip %6d, %0d slot starts, %0d beats written, %0d reads, %0d overruns, %0d aborts, %0d errors",
             step, source_chip, starts, writes, reads, overruns, aborts, errors);
  endtask

  initial begin
    int aborts_before;
    int overruns_before;
    int partial;
    #2;
    rst_core_n = 1'b0;
    rst_smp_n = 1'b0;
    rst_reg_n = 1'b0;
    #200;
    rst_core_n = 1'b1;
    rst_smp_n = 1'b1;
    rst_reg_n = 1'b1;
    checking = 1'b1;
    $display("smp_in bench, seed %0d, core phase %0.3f ns, sample phase %0.3f ns", seed, core_phase, smp_phase);

    // normal flow with a stray marker and a burst of beats on every cycle
    stray_marker_chip = SLOT + 77;
    wait_chip(SLOT + 300);
    gap = 1;
    wait_chip(SLOT + 900);
    gap = 2;
    hold_ahead = 1'b1;
    wait_chip(SLOT + 1000);
    hold_ahead = 1'b0;
    wait_chip(3 * SLOT + 100);
    progress("normal flow");
    if (markers_seen != markers_sent || markers_sent != 1) fail($sformatf("%0d marker events for %0d stray markers", markers_seen, markers_sent));
    if (overruns != 0 || aborts != 0) fail("overrun or abort in normal flow");

    // overrun: pass one stops, writes stop 512 chips later, resume at the next slot
    freeze_p1 = 1'b1;
    wait_chip(3 * SLOT + 800);
    if (overruns != 1) fail($sformatf("%0d overruns with pass one held", overruns));
    freeze_p1 = 1'b0;
    p1_hold_valid <= 1'b0;
    wait_chip(4 * SLOT + 200);
    if (aborts != 1) fail($sformatf("%0d aborts after an overrun", aborts));
    progress("overrun");

    // sample-side reset in mid-slot, resume at the next slot
    aborts_before = aborts;
    wait_chip(4 * SLOT + 1300);
    #1;
    rst_smp_n = 1'b0;
    // beats already taken before the reset may still be written in the next two core cycles
    repeat (3) @(posedge clk_core);
    resync = 1'b1;
    repeat (2 + $urandom % 5) @(posedge clk_smp);
    #1;
    rst_smp_n = 1'b1;
    wait_chip(5 * SLOT + 200);
    if (aborts != aborts_before + 1) fail("no abort after a sample-side reset");
    progress("sample-side reset");

    // core reset in mid-slot, restart at seq 0 with the next slot
    wait_chip(5 * SLOT + 1700);
    reads_on = 1'b0;
    #1;
    rst_core_n = 1'b0;
    resync = 1'b1;
    after_core_reset = 1'b1;
    repeat (3 + $urandom % 8) @(posedge clk_core);
    #1;
    rst_core_n = 1'b1;
    reads_on = 1'b1;
    @(posedge clk_core);
    if (arr_valid) fail("arr_valid right after core reset");
    wait_chip(6 * SLOT + 400);
    progress("core reset");

    // a sample-side reset at a slot boundary aborts nothing
    aborts_before = aborts;
    wait_chip(7 * SLOT - 1);
    while (dut.chip_pos != 12'd0 || dut.beat_index != 2'd0) @(posedge clk_core);
    #1;
    rst_smp_n = 1'b0;
    repeat (3) @(posedge clk_core);
    resync = 1'b1;
    repeat (2) @(posedge clk_smp);
    #1;
    rst_smp_n = 1'b1;
    wait_chip(8 * SLOT + 100);
    if (aborts != aborts_before) fail("abort after a reset between slots");
    progress("reset between slots");

    // After an overrun, pass one still holds a chip of the aborted slot 100 chips before the next
    // boundary, so the next slot finds no room for its first 512 chips and is dropped whole.
    aborts_before = aborts;
    overruns_before = overruns;
    wait_chip(9 * SLOT + 100);
    freeze_p1 = 1'b1;
    wait_chip(9 * SLOT + 800);
    if (overruns != overruns_before + 1) fail("no overrun with pass one held");
    linger_seq = 16'(10 * SLOT - 100 + offset);
    linger = 1'b1;
    forbid_from = 10 * SLOT;
    forbid_to = 11 * SLOT;
    wait_chip(10 * SLOT + 300);
    if (overruns != overruns_before + 2) fail($sformatf("%0d overruns, the slot without room was not counted", overruns - overruns_before));
    if (aborts != aborts_before + 2) fail($sformatf("%0d aborts, the slot without room was not aborted", aborts - aborts_before));
    linger = 1'b0;
    freeze_p1 = 1'b0;
    wait_chip(11 * SLOT + 200);
    if (resync) fail("writes did not resume once the holds had left the aborted slot");
    progress("resume needs room");

    // Sample-side resets that cut a chip after one, two and three beats. The beat counter restarts
    // at the next smp_slot, so the following slots are written to the right buffers.
    partial = 0;
    for (int beat = 1; beat <= 3; beat++) begin
      int written;
      aborts_before = aborts;
      if (beat == 3) gap = 1;
      reset_after_beat((11 + beat) * SLOT + 700 + 37 * beat, beat, 2 + beat, written);
      gap = 2;
      wait_chip((12 + beat) * SLOT + 200);
      if (aborts != aborts_before + 1) fail("no abort after a sample-side reset");
      if (resync) fail("writes did not resume after a sample-side reset");
      partial += int'(written % 4 != 0);
      $display("reset after beat %0d: %0d beats of the slot written, %0d lost", beat, written, 4 * SLOT - written);
    end
    if (partial < 2) fail($sformatf("only %0d resets cut a chip", partial));
    progress("resets in mid-chip");

    // A sample-side reset late in a slot while the regenerator still holds a chip near its end: the
    // next slot finds no room and is dropped whole, and writes resume at the slot after it.
    aborts_before = aborts;
    overruns_before = overruns;
    wait_chip(15 * SLOT + 2300);
    linger_seq = 16'(16 * SLOT - 50 + offset);
    linger_rgn = 1'b1;
    linger = 1'b1;
    forbid_from = 16 * SLOT;
    forbid_to = 17 * SLOT;
    begin
      int written;
      reset_after_beat(15 * SLOT + 2400, 2, 3, written);
    end
    wait_chip(16 * SLOT + 100);
    if (overruns != overruns_before + 1) fail("the slot without room after a reset was not counted");
    if (aborts != aborts_before + 2) fail($sformatf("%0d aborts for a reset and a slot without room", aborts - aborts_before));
    linger = 1'b0;
    wait_chip(17 * SLOT + 200);
    if (resync) fail("writes did not resume after the slot without room");
    progress("reset, then no room");

    if (starts < 8) fail($sformatf("only %0d slot starts", starts));
    if (jumps < 1) fail("arr_seq never jumped over a lost slot");
    if (reads < 1000) fail($sformatf("only %0d reads checked", reads));
    if (errors == 0) $display("PASS tb_smp_in");
    else $display("FAIL tb_smp_in: %0d errors", errors);
    $finish;
  end

endmodule
