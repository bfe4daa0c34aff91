// est_in unit bench

module tb_est_in;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        est_valid = 1'b0;
  logic [31:0] est_data = 32'd0;
  logic        est_last = 1'b0;
  logic        est_ready;
  logic        tp_csb0;
  logic        tp_web0;
  logic [7:0]  tp_addr0;
  logic [31:0] tp_din0;
  logic        slv_tp_req = 1'b0;
  logic        slv_tp_we = 1'b0;
  logic [7:0]  slv_tp_addr = 8'd0;
  logic [31:0] slv_tp_wdata = 32'd0;
  logic        slv_tp_gnt;
  logic        rgn_tp_req = 1'b0;
  logic [7:0]  rgn_tp_addr = 8'd0;
  logic        rgn_tp_gnt;
  logic        cutoff = 1'b0;
  logic        est_new;
  logic        est_partial;
  logic        est_whole;
  logic        est_done;
  logic        est_take = 1'b0;
  logic        est_hold = 1'b0;
  logic [31:0] est_sigma2;
  logic        ev_est_error;
  logic [31:0] tp_dout0;

  est_in dut (.*);

  always #6.6665 clk = ~clk;

  int unsigned seed = 1;
  int          errors = 0;

  // taps memory port 0 with the wrapper's two-cycle read
  logic [31:0] memory [256];
  logic [31:0] read_stage;

  always @(posedge clk) begin
    if (!tp_csb0 && !tp_web0) begin
      memory[tp_addr0] <= tp_din0;
    end
    if (!tp_csb0 && tp_web0) begin
      read_stage <= memory[tp_addr0];
    end else begin
      read_stage <= 32'hxxxxxxxx;
    end
    tp_dout0 <= read_stage;
  end

  // estimate source
  logic [31:0] words[$];
  logic        lasts[$];
  logic [31:0] good_set[65];
  logic [31:0] newest_good[65];
  int          sent_sets = 0;
  int          bad_sets = 0;
  int          valid_percent = 100;

  // Queue one set; a bad set ends early, even at its first word, or lacks its last flag.
  task automatic queue_set(int kind);
    for (int w = 0; w < 65; w++) begin
      good_set[w] = $urandom;
    end
    if (kind == 0) begin
      for (int w = 0; w < 65; w++) begin
        words.push_back(good_set[w]);
        lasts.push_back(w == 64);
      end
    end else if (kind == 1 || kind == 3) begin
      int stop;
      stop = (kind == 3) ? 0 : $urandom % 64;
      for (int w = 0; w <= stop; w++) begin
        words.push_back(good_set[w]);
        lasts.push_back(w == stop);
      end
    end else begin
      // no last flag on word 64, then none or a few stray words up to one with the flag
      int extra;
      extra = $urandom % 8;
      for (int w = 0; w < 65; w++) begin
        words.push_back(good_set[w]);
        lasts.push_back(1'b0);
      end
      for (int w = 0; w < extra; w++) begin
        words.push_back($urandom);
        lasts.push_back(w == extra - 1);
      end
    end
  endtask

  // Track the sets in the order their words leave, to know the newest whole one.
  logic [31:0] moving[$];
  logic        moving_last[$];
  int          accepted_words = 0;
  int          shape_index = 0;
  logic [31:0] assembling[65];
  int          assembled = 0;
  int          discard = 0;
  int          good_done = 0;
  int          errors_expected = 0;
  logic        last_good = 1'b0;
  int          last_move = 0;
  int          cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      est_valid <= 1'b0;
    end else begin
      if (est_valid && est_ready) begin
        accepted_words++;
        last_move = cycle;
        // follow the framing to know the newest good set
        if (discard) begin
          if (est_last) discard = 0;
        end else if (assembled < 64) begin
          if (est_last) begin
            assembled = 0;
            errors_expected++;
            last_good = 1'b0;
          end else begin
            assembling[assembled] = est_data;
            assembled++;
          end
        end else begin
          if (est_last) begin
            assembling[64] = est_data;
            newest_good = assembling;
            good_done++;
            last_good = 1'b1;
          end else begin
            discard = 1;
            errors_expected++;
            last_good = 1'b0;
          end
          assembled = 0;
        end
      end
      if (!est_valid || est_ready) begin
        if (words.size() != 0 && ($urandom % 100) < valid_percent) begin
          est_valid <= 1'b1;
          est_data  <= words.pop_front();
          est_last  <= lasts.pop_front();
        end else begin
          est_valid <= 1'b0;
        end
      end
    end
  end

  // solver stand-in: decides at cutoffs, takes each whole set and reads it back
  int   takes = 0;
  int   cutoffs = 0;
  int   waits = 0;
  int   quiet_checks = 0;
  int   quiet_after_bad = 0;
  logic taken_since = 1'b0;
  int   solver_reads = 0;
  logic solver_active = 1'b0;
  int   checked_writes = 0;
  logic [31:0] tap_reference [256];
  logic        tap_known [256];

  // Request port 0 and hold it until granted; returns the read data two cycles after the grant.
  task automatic solver_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                               output logic [31:0] result);
    slv_tp_req   <= 1'b1;
    slv_tp_we    <= write;
    slv_tp_addr  <= address;
    slv_tp_wdata <= data;
    do begin
      @(posedge clk);
    end while (!(slv_tp_req && slv_tp_gnt));
    slv_tp_req <= 1'b0;
    if (write) begin
      tap_reference[address] = data;
      tap_known[address] = 1'b1;
      result = data;
    end else begin
      @(posedge clk);
      @(negedge clk);
      result = tp_dout0;
    end
  endtask

  // Check the set flags where no word is on its way, so that they follow the last set sent.
  task automatic check_quiet();
    if (words.size() == 0 && !est_valid && cycle - last_move > 20) begin
      quiet_checks++;
      quiet_after_bad += int'(!last_good);
      if (est_whole !== last_good || est_new !== (last_good && !taken_since)) begin
        $display("ERROR %0t: est_whole %b est_new %b with the last set good %b and taken %b", $time, est_whole,
                 est_new, last_good, taken_since);
        errors++;
      end
    end
  endtask

  // The solver decides in the cutoff cycle, or in the first cycle after it with no set in progress,
  // and its take and hold follow at the next edge.
  initial begin : solver
    logic [31:0] value;
    int          next_cutoff;
    logic        take_now;
    logic        whole_now;
    logic [31:0] sigma_now;
    @(posedge rst_n);
    next_cutoff = cycle + 50;
    forever begin
      @(negedge clk);
      if (cycle >= next_cutoff) begin
        next_cutoff = cycle + 30 + $urandom % 300;
        cutoff = 1'b1;
        cutoffs++;
        check_quiet();
        take_now = est_new;
        whole_now = est_whole;
        sigma_now = est_sigma2;
        @(negedge clk);
        cutoff = 1'b0;
        if (est_partial) begin
          waits++;
          while (est_partial) begin
            @(negedge clk);
          end
          take_now = est_new;
          whole_now = est_whole;
          sigma_now = est_sigma2;
          @(negedge clk);
        end
        if (take_now) begin
          logic [31:0] expected_set[65];
          expected_set = newest_good;
          if (!whole_now) begin
            $display("ERROR %0t: est_new without est_whole", $time);
            errors++;
          end
          if (sigma_now !== expected_set[64]) begin
            $display("ERROR %0t: est_sigma2 %h want %h", $time, sigma_now, expected_set[64]);
            errors++;
          end
          est_take = 1'b1;
          est_hold = 1'b1;
          taken_since = 1'b1;
          @(posedge clk);
          #1;
          est_take = 1'b0;
          for (int w = 0; w < 64; w++) begin
            solver_access(1'b0, 8'(w), 32'd0, value);
            solver_reads++;
            if (value !== expected_set[w]) begin
              errors++;
              if (errors < 10) $display("ERROR %0t: estimate word %0d is %h want %h", $time, w, value, expected_set[w]);
            end
          end
          @(posedge clk);
          est_hold <= 1'b0;
          takes++;
        end
      end else if (($urandom % 100) < 10) begin
        // tap traffic
        logic [7:0] address;
        address = 8'h40 + 8'($urandom % 192);
        if ($urandom % 2) begin
          solver_access(1'b1, address, $urandom, value);
        end else if (tap_known[address]) begin
          solver_access(1'b0, address, 32'd0, value);
          checked_writes++;
          if (value !== tap_reference[address]) begin
            $display("ERROR %0t: solver read %h at %h want %h", $time, value, address, tap_reference[address]);
            errors++;
          end
        end
      end
    end
  end

  // A new whole set clears the taken mark; the noise variance changes only with a whole set.
  logic [31:0] sigma_before;
  int          done_pulses = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (est_done) begin
        done_pulses++;
        taken_since = 1'b0;
        if (est_sigma2 !== newest_good[64] || !est_whole) begin
          $display("ERROR %0t: set done with est_sigma2 %h (want %h), est_whole %b", $time, est_sigma2,
                   newest_good[64], est_whole);
          errors++;
        end
      end else if (est_sigma2 !== sigma_before) begin
        $display("ERROR %0t: est_sigma2 changed to %h without a whole set", $time, est_sigma2);
        errors++;
      end
    end
    sigma_before <= est_sigma2;
  end

  // regenerator stand-in: reads of the solver's area
  int rgn_reads = 0;
  int rgn_percent = 30;

  initial begin : regenerator
    @(posedge rst_n);
    forever begin
      @(posedge clk);
      if (($urandom % 100) < rgn_percent) begin
        logic [7:0] address;
        address = 8'h40 + 8'($urandom % 192);
        rgn_tp_req  <= 1'b1;
        rgn_tp_addr <= address;
        do begin
          @(posedge clk);
        end while (!(rgn_tp_req && rgn_tp_gnt));
        rgn_tp_req <= 1'b0;
        fork
          begin
            logic [31:0] want;
            logic        known;
            want = tap_reference[address];
            known = tap_known[address];
            @(posedge clk);
            @(negedge clk);
            if (known && tp_dout0 !== want) begin
              $display("ERROR %0t: regenerator read %h at %h want %h", $time, tp_dout0, address, want);
              errors++;
            end
            rgn_reads++;
          end
        join_none
      end
    end
  end

  // coverage of the word buffer
  int fullest = 0;
  int held_words = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      fullest = (dut.buffer_count > fullest) ? int'(dut.buffer_count) : fullest;
      held_words += int'(est_hold && dut.buffer_count != 0);
    end
  end

  // protocol checks
  logic hold_before = 1'b0;
  logic rgn_waiting = 1'b0;
  int   error_pulses = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (est_ready && hold_before) begin
        $display("ERROR %0t: est_ready high during est_hold", $time);
        errors++;
      end
      if (rgn_waiting && !rgn_tp_gnt) begin
        $display("ERROR %0t: eligible regenerator read not granted", $time);
        errors++;
      end
      if (!tp_csb0 && !tp_web0 && tp_addr0 < 8'h40 && hold_before) begin
        $display("ERROR %0t: estimate write during est_hold", $time);
        errors++;
      end
      error_pulses += int'(ev_est_error);
    end else if (est_ready) begin
      $display("ERROR %0t: est_ready high in reset", $time);
      errors++;
    end
    hold_before <= est_hold;
    rgn_waiting <= rst_n && rgn_tp_req && !rgn_tp_gnt;
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("est_in bench, seed %0d", seed);
    for (int a = 0; a < 256; a++) tap_known[a] = 1'b0;
    #1;
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #3;
    rst_n = 1'b1;

    for (int round = 0; round < 24; round++) begin
      int kind;
      kind = (round % 8 == 7) ? 3 : (round % 4 == 3) ? 1 + ($urandom % 2) : 0;
      bad_sets += int'(kind != 0);
      queue_set(kind);
      valid_percent = (round % 3 == 0) ? 100 : 30 + ($urandom % 70);
      rgn_percent = (round % 5 == 0) ? 90 : 20;
      // Send the next set straight behind, or as the solver takes this one, so that words arrive during est_hold.
      if (kind != 0) begin
        // Let two cutoffs see the flags that a bad set leaves.
        wait (words.size() == 0);
        repeat (2) begin
          @(posedge cutoff);
        end
        @(negedge clk);
      end else if (round % 3 == 0) begin
        wait (words.size() == 0);
        repeat (20 + $urandom % 300) @(posedge clk);
      end else if (round % 3 == 1 && kind == 0) begin
        // A set that follows one without its last flag is discarded, so wait a bounded time.
        fork
          @(posedge est_new);
          repeat (3000) @(posedge clk);
        join_any
        disable fork;
      end
      $display("round %0d: %0d words moved, %0d sets taken, %0d regenerator reads", round, accepted_words, takes, rgn_reads);
    end

    // reset in mid-set, then a whole set in the first cycle after release
    queue_set(0);
    repeat (30) @(posedge clk);
    #3;
    rst_n = 1'b0;
    words.delete();
    lasts.delete();
    assembled = 0;
    discard = 0;
    last_good = 1'b0;
    taken_since = 1'b0;
    repeat (3) @(posedge clk);
    #3;
    rst_n = 1'b1;
    queue_set(0);
    wait (words.size() == 0);
    repeat (400) @(posedge clk);

    if (error_pulses != errors_expected) begin
      $display("ERROR: %0d ev_est_error pulses, %0d bad sets", error_pulses, errors_expected);
      errors++;
    end
    if (takes < 8 || good_done < 12) begin
      $display("ERROR: %0d sets taken of %0d good ones", takes, good_done);
      errors++;
    end
    if (done_pulses != good_done) begin
      $display("ERROR: %0d est_done pulses for %0d good sets", done_pulses, good_done);
      errors++;
    end
    if (quiet_after_bad == 0 || quiet_checks == quiet_after_bad) begin
      $display("ERROR: flags checked %0d times after a good set and %0d times after a bad one",
               quiet_checks - quiet_after_bad, quiet_after_bad);
      errors++;
    end
    $display("%0d good sets, %0d taken, %0d bad, %0d solver reads, %0d regenerator reads, %0d tap reads checked",
             good_done, takes, errors_expected, solver_reads, rgn_reads, checked_writes);
    $display("%0d cutoffs, %0d waits for a set in progress, flags checked %0d times at rest (%0d after a bad set)",
             cutoffs, waits, quiet_checks, quiet_after_bad);
    $display("buffer held up to %0d words, %0d cycles with words waiting on est_hold", fullest, held_words);
    if (errors == 0) $display("PASS tb_est_in");
    else $display("FAIL tb_est_in: %0d errors", errors);
    $finish;
  end

endmodule
