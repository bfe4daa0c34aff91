// Despreader and regenerator unit testbench

module despregen_tb;

  parameter int LANES = 6;

  localparam int SLOT_CHIPS = 2560;
  localparam int MAX_SLOTS = 16;
  localparam int MAX_CHIPS = MAX_SLOTS * SLOT_CHIPS;
  localparam int MAX_WORDS = MAX_CHIPS;
  localparam int MAX_WRITES = 4 * MAX_CHIPS;

  // vectors
  logic [103:0]  slot_line [MAX_SLOTS];
  logic [31:0]   h1_line [(MAX_SLOTS + 1) * 32];
  logic [191:0]  chip_line [MAX_CHIPS];
  logic [48:0]   expect0_line [MAX_WORDS];
  logic [48:0]   expect1_line [MAX_WORDS];
  logic [51:0]   write_line [MAX_WRITES];
  logic [31:0]   count_line [14];
  int            slots;
  int            chips;
  int            expect_count [2];
  int            write_count;
  int            seq_start;
  int            pulses_expected;
  int            copies_expected;
  int            rgn_end_expected;
  int            pause_slot;
  int            pause_chip;
  int            pause_cycles;
  int            crossing_expected;
  int            staged_aborts_expected;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // despreader inputs
  logic                   y_valid;
  logic [LANES-1:0][31:0] y;
  logic                   bat_valid;
  logic                   bat_pass;
  logic [15:0]            bat_seq;
  logic [11:0]            bat_chip;
  logic [3:0]             bat_count;
  logic [2:0]             bat_tag;
  logic                   desp_ready;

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

  logic        w_valid;
  logic        w_ready;
  logic        w_stream;
  logic [3:0]  w_code;
  logic        w_last;
  logic [31:0] w_data;
  logic        s1_valid;
  logic        s1_ready;
  logic [3:0]  s1_code;
  logic        s1_last;
  logic [31:0] s1_data;
  logic [2:0]  s1_tag;
  logic [7:0]  s1_symbol;
  logic        desp_busy;

  logic             tp_req;
  logic [7:0]       tp_addr;
  logic             tp_gnt;
  logic [31:0]      tp_rdata;
  logic             x_req;
  logic [8:0]       x_addr;
  logic             x_gnt;
  logic [3:0][31:0] x_data;
  logic [1:0]       rb_csb0;
  logic [1:0]       rb_web0;
  logic [1:0][8:0]  rb_addr0;
  logic [1:0][31:0] rb_din0;
  logic             p2_hold_valid;
  logic [15:0]      p2_hold_seq;
  logic [15:0]      rgn_seq;
  logic             hold_valid;
  logic [15:0]      hold_seq;
  logic             h1_copied;
  logic             rgn_busy;

  despreader #(.LANES(LANES)) dut_despreader (
    .clk         (clk),
    .rst_n       (rst_n),
    .y_valid     (y_valid),
    .y           (y),
    .bat_valid   (bat_valid),
    .bat_pass    (bat_pass),
    .bat_seq     (bat_seq),
    .bat_chip    (bat_chip),
    .bat_count   (bat_count),
    .bat_tag     (bat_tag),
    .desp_ready  (desp_ready),
    .newest_tag  (newest_tag),
    .rec_aborted (rec_aborted),
    .rec_mask    (rec_mask),
    .rec_scr_x   (rec_scr_x),
    .rec_scr_y   (rec_scr_y),
    .w_valid     (w_valid),
    .w_ready     (w_ready),
    .w_stream    (w_stream),
    .w_code      (w_code),
    .w_last      (w_last),
    .w_data      (w_data),
    .s1_valid    (s1_valid),
    .s1_ready    (s1_ready),
    .s1_code     (s1_code),
    .s1_last     (s1_last),
    .s1_data     (s1_data),
    .s1_tag      (s1_tag),
    .s1_symbol   (s1_symbol),
    .busy        (desp_busy)
  );

  regenerator dut_regenerator (
    .clk           (clk),
    .rst_n         (rst_n),
    .s1_valid      (s1_valid),
    .s1_ready      (s1_ready),
    .s1_code       (s1_code),
    .s1_last       (s1_last),
    .s1_data       (s1_data),
    .s1_tag        (s1_tag),
    .s1_symbol     (s1_symbol),
    .newest_tag    (newest_tag),
    .rec_active    (rec_active),
    .rec_aborted   (rec_aborted),
    .rec_bank      (rec_bank),
    .rec_mask      (rec_mask),
    .rec_qam       (rec_qam),
    .rec_gain      (rec_gain),
    .rec_scr_x     (rec_scr_x),
    .rec_scr_y     (rec_scr_y),
    .rec_start_seq (rec_start_seq),
    .tp_req        (tp_req),
    .tp_addr       (tp_addr),
    .tp_gnt        (tp_gnt),
    .tp_rdata      (tp_rdata),
    .x_req         (x_req),
    .x_addr        (x_addr),
    .x_gnt         (x_gnt),
    .x_data        (x_data),
    .rb_csb0       (rb_csb0),
    .rb_web0       (rb_web0),
    .rb_addr0      (rb_addr0),
    .rb_din0       (rb_din0),
    .p2_hold_valid (p2_hold_valid),
    .p2_hold_seq   (p2_hold_seq),
    .rgn_seq       (rgn_seq),
    .hold_valid    (hold_valid),
    .hold_seq      (hold_seq),
    .h1_copied     (h1_copied),
    .busy          (rgn_busy)
  );

  // random grants, shared port style: the grant answers a request in the same cycle
  logic tp_open;
  logic x_open;

  assign tp_gnt = tp_req & tp_open;
  assign x_gnt  = x_req & x_open;

  function automatic logic slot_active(int k);
    return (k < slots) ? slot_line[k][100] : 1'b0;
  endfunction

  // a slot stops taking batches once it is aborted
  logic [MAX_SLOTS-1:0] slot_aborted;

  function automatic logic slot_usable(int k);
    return slot_active(k) && !(k < MAX_SLOTS && slot_aborted[k]);
  endfunction

  function automatic int global_chip(logic [15:0] seq);
    return int'(16'(seq - 16'(seq_start)));
  endfunction

  // bench state
  int unsigned cycle;
  int          errors;
  int          arrived;
  int          next_arrival;
  int          newest_slot;
  int          pulses;
  int          copy_reads;
  int          pause_left;
  int          hold_reach;
  int          skipped_words;
  int          last_chip_cycle;
  int          chip_interval;
  int          skipped_writes;
  int          crossing_writes;
  int          reads_since_pulse;
  logic        aborted_since_pulse;
  int          staged_aborts;
  int          staged_extra_reads;
  int          pass_slot [2];
  int          pass_chip [2];
  int          lanes_free;
  int          batch_start [4];
  int          batch_pass [4];
  int          batch_n0 [4];
  int          batch_count_of [4];
  int          batch_head;
  int          batch_tail;
  int          expect_index [2];
  int          write_index;
  int          batches;
  int          tp_memory_pending;
  int          tp_index_pending;
  logic        tp_pending;
  int          x_chip_pending;
  logic        x_pending;
  logic        held_valid;
  logic [31:0] held_data;
  int          seed;

  function automatic int batch_chips(int pass);
    int left;
    left = SLOT_CHIPS - pass_chip[pass];
    return (left < LANES) ? left : LANES;
  endfunction

  // a pass moves over slots that are not active once they have arrived
  task automatic skip_idle(int pass);
    while (pass_slot[pass] < slots && pass_slot[pass] <= newest_slot && !slot_usable(pass_slot[pass])) begin
      pass_slot[pass]++;
      pass_chip[pass] = 0;
    end
  endtask

  function automatic logic pass_ready(int pass);
    int n0;
    int count;
    int rgn;
    if (pass_slot[pass] >= slots || pass_slot[pass] > newest_slot || !slot_usable(pass_slot[pass])) begin
      return 1'b0;
    end
    if (pass == 1 && pause_left > 0 && pass_slot[1] == pause_slot && pass_chip[1] >= pause_chip) begin
      return 1'b0;
    end
    n0 = pass_slot[pass] * SLOT_CHIPS + pass_chip[pass];
    count = batch_chips(pass);
    // While pass two is held back, keep pass one within reach of the regenerator's two buffered
    // symbols past the pass-two hold: further stream-one words would stall the despreader and with it
    // pass two.
    if (pass == 0 && pause_left > 0 && pass_slot[1] == pause_slot && pass_chip[1] >= pause_chip
        && n0 + count > pass_slot[1] * SLOT_CHIPS + pass_chip[1] + 270) begin
      return 1'b0;
    end
    if (pass == 0) begin
      return arrived >= n0 + count + 7;
    end
    rgn = global_chip(rgn_seq);
    if (rgn >= n0 + count + 7) begin
      return 1'b1;
    end
    if (pass_chip[pass] + count + 7 > SLOT_CHIPS && !slot_usable(pass_slot[pass] + 1) && arrived > (pass_slot[pass] + 1) * SLOT_CHIPS) begin
      return rgn >= (pass_slot[pass] + 1) * SLOT_CHIPS;
    end
    return 1'b0;
  endfunction

  initial begin
    string vector_path;
    int cycles_limit;
    if (!$value$plusargs("vec=%s", vector_path)) begin
      vector_path = "build/dr-dev/vec";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $readmemh({vector_path, "/counts.hex"}, count_line);
    slots = count_line[0];
    chips = count_line[1];
    expect_count[0] = count_line[2];
    expect_count[1] = count_line[3];
    write_count = count_line[4];
    seq_start = count_line[5];
    pulses_expected = count_line[6];
    copies_expected = count_line[7];
    rgn_end_expected = count_line[8];
    pause_slot = count_line[9];
    pause_chip = count_line[10];
    pause_cycles = count_line[11];
    crossing_expected = count_line[12];
    staged_aborts_expected = count_line[13];
    $readmemh({vector_path, "/slots.hex"}, slot_line);
    $readmemh({vector_path, "/h1.hex"}, h1_line);
    $readmemh({vector_path, "/chips.hex"}, chip_line);
    $readmemh({vector_path, "/expect0.hex"}, expect0_line);
    $readmemh({vector_path, "/expect1.hex"}, expect1_line);
    $readmemh({vector_path, "/writes.hex"}, write_line);
    $display("despregen: LANES %0d, %0d slots, %0d chips, %0d + %0d words, %0d residual writes, seed %0d",
             LANES, slots, chips, expect_count[0], expect_count[1], write_count, seed);
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    cycles_limit = chips * 40;
    while (cycle < cycles_limit && !(expect_index[0] == expect_count[0] && expect_index[1] == expect_count[1] && write_index == write_count)) begin
      @(posedge clk);
    end
    repeat (400) @(posedge clk);
    for (int s = 0; s < 2; s++) begin
      while (expect_index[s] < expect_count[s] && ((s == 0) ? expect0_line[expect_index[s]][48] : expect1_line[expect_index[s]][48])) begin
        expect_index[s]++;
      end
    end
    while (write_index < write_count && write_line[write_index][50]) begin
      write_index++;
    end
    if (expect_index[0] != expect_count[0] || expect_index[1] != expect_count[1] || write_index != write_count) begin
      $display("ERROR: timeout at cycle %0d: words %0d/%0d and %0d/%0d, writes %0d/%0d", cycle,
               expect_index[0], expect_count[0], expect_index[1], expect_count[1], write_index, write_count);
      $display("       arrived %0d, pass one at %0d, pass two at %0d, residual at %0d, regenerator hold at %0d, despreader ready %0b",
               arrived, pass_slot[0] * SLOT_CHIPS + pass_chip[0], pass_slot[1] * SLOT_CHIPS + pass_chip[1],
               global_chip(rgn_seq), global_chip(hold_seq), desp_ready);
      errors++;
    end
    if (desp_busy || rgn_busy) begin
      $display("ERROR: busy still high at the end (despreader %0b, regenerator %0b)", desp_busy, rgn_busy);
      errors++;
    end
    if (pulses != pulses_expected || copy_reads - staged_extra_reads != 32 * copies_expected) begin
      $display("ERROR: %0d h1 pulses and %0d h1 reads, expected %0d and %0d", pulses, copy_reads - staged_extra_reads, pulses_expected, 32 * copies_expected);
      errors++;
    end
    if (staged_aborts != staged_aborts_expected) begin
      $display("ERROR: %0d slots aborted while their h1 was being replaced, expected %0d", staged_aborts, staged_aborts_expected);
      errors++;
    end
    if (pause_cycles > 0 && hold_reach < 250) begin
      $display("ERROR: the residual reached only %0d chips past the pass-two hold", hold_reach);
      errors++;
    end
    if (crossing_writes != crossing_expected) begin
      $display("ERROR: %0d residual writes checked at chips 0 to 7 after an active slot, expected %0d", crossing_writes, crossing_expected);
      errors++;
    end
    if (global_chip(rgn_seq) != rgn_end_expected) begin
      $display("ERROR: rgn_seq ends at chip %0d", global_chip(rgn_seq));
      errors++;
    end
    $display("despregen: %0d words and %0d residual writes of the aborted slot left out", skipped_words, skipped_writes);
    $display("despregen: %0d residual writes checked at chips 0 to 7 after an active slot", crossing_writes);
    $display("despregen: %0d slots aborted while their h1 was being replaced, %0d h1 reads before the full copy", staged_aborts, staged_extra_reads);
    $display("despregen: shortest interval between residual chips %0d cycles", chip_interval);
    $display("despregen: %0d cycles, %0d batches, %0d h1 pulses, %0d h1 reads, residual up to %0d chips past the pass-two hold, %0d errors",
             cycle, batches, pulses, copy_reads, hold_reach, errors);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

  // stimulus and checks
  always @(posedge clk) begin
    if (!rst_n) begin
      cycle         <= 0;
      arrived        = 0;
      next_arrival   = 20;
      newest_slot    = -1;
      pulses         = 0;
      copy_reads     = 0;
      pause_left     = pause_cycles;
      crossing_writes = 0;
      reads_since_pulse = 0;
      aborted_since_pulse = 1'b0;
      staged_aborts = 0;
      staged_extra_reads = 0;
      hold_reach     = 0;
      last_chip_cycle = 0;
      chip_interval  = 1000;
      slot_aborted   = '0;
      pass_slot[0]   = 0;
      pass_slot[1]   = 0;
      pass_chip[0]   = 0;
      pass_chip[1]   = 0;
      lanes_free     = 0;
      batch_head     = 0;
      batch_tail     = 0;
      tp_pending     = 1'b0;
      x_pending      = 1'b0;
      held_valid     = 1'b0;
      newest_tag    <= 3'd7;
      rec_active    <= '0;
      rec_aborted   <= '0;
      rec_bank      <= '0;
      rec_mask      <= '0;
      rec_qam       <= '0;
      rec_gain      <= '0;
      rec_scr_x     <= '0;
      rec_scr_y     <= '0;
      rec_start_seq <= '0;
      y_valid       <= 1'b0;
      bat_valid     <= 1'b0;
      w_ready       <= 1'b0;
      tp_open       <= 1'b0;
      x_open        <= 1'b0;
      p2_hold_valid <= 1'b0;
      p2_hold_seq   <= '0;
    end else begin
      cycle <= cycle + 1;

      // Chips arrive at a varying rate, faster than real time in slots 4 and 5. Arrival waits where
      // the chip buffers would overwrite a chip that pass one or the regenerator still needs.
      if (int'(cycle) >= next_arrival && arrived < chips
          && !(hold_valid && arrived >= global_chip(hold_seq) + 512)
          && !(pass_slot[0] < slots && arrived >= pass_slot[0] * SLOT_CHIPS + pass_chip[0] - 2 + 512)) begin
        arrived++;
        if (arrived / SLOT_CHIPS == 4 || arrived / SLOT_CHIPS == 5) begin
          next_arrival = int'(cycle) + 6 + int'($urandom_range(0, 4));
        end else begin
          next_arrival = int'(cycle) + 12 + int'($urandom_range(0, 14));
        end
        if ((arrived - 1) % SLOT_CHIPS == 0) begin
          int k;
          int t;
          k = (arrived - 1) / SLOT_CHIPS;
          t = k % 4;
          newest_slot = k;
          newest_tag       <= 3'(k % 8);
          rec_active[t]    <= slot_line[k][100];
          rec_aborted[t]   <= 1'b0;
          rec_bank[t]      <= slot_line[k][0];
          rec_mask[t]      <= slot_line[k][99:85];
          rec_qam[t]       <= slot_line[k][84];
          rec_gain[t]      <= slot_line[k][83:68];
          rec_scr_x[t]     <= slot_line[k][67:50];
          rec_scr_y[t]     <= slot_line[k][49:32];
          rec_start_seq[t] <= slot_line[k][31:16];
        end

        // abort a slot at its chosen chip, as an overrun would
        if (slot_line[newest_slot][15:4] != 0 && (arrived - 1) % SLOT_CHIPS == int'(slot_line[newest_slot][15:4])) begin
          $display("cycle %0d: slot %0d aborted at chip %0d", cycle, newest_slot, slot_line[newest_slot][15:4]);
          rec_aborted[newest_slot % 4] <= 1'b1;
          slot_aborted[newest_slot] = 1'b1;
          aborted_since_pulse = 1'b1;
        end
      end

      // or once the regenerator has read 12 words of its h1
      if (newest_slot >= 0 && slot_line[newest_slot][1] && !slot_aborted[newest_slot] && reads_since_pulse >= 12) begin
        $display("cycle %0d: slot %0d aborted after %0d h1 reads, at chip %0d", cycle, newest_slot, reads_since_pulse, (arrived - 1) % SLOT_CHIPS);
        rec_aborted[newest_slot % 4] <= 1'b1;
        slot_aborted[newest_slot] = 1'b1;
        aborted_since_pulse = 1'b1;
      end

      // h1 reads answer two cycles after the grant
      if (tp_pending) begin
        tp_rdata <= h1_line[tp_memory_pending * 32 + tp_index_pending];
      end
      tp_pending = tp_req & tp_gnt;
      if (tp_req & tp_gnt) begin
        if (tp_addr < 8'h40 || tp_addr > 8'h5f) begin
          $display("ERROR: h1 read at address %h", tp_addr);
          errors++;
        end
        tp_memory_pending = pulses;
        tp_index_pending = int'(tp_addr) - 'h40;
        copy_reads++;
        reads_since_pulse++;
      end
      tp_open <= $urandom_range(0, 99) < 80;

      // chip-buffer reads
      if (x_pending) begin
        x_data <= chip_line[x_chip_pending][191:64];
      end
      x_pending = x_req & x_gnt;
      if (x_req & x_gnt) begin
        x_chip_pending = arrived - 1 - ((seq_start + arrived - 1 - int'(x_addr)) % 512 + 512) % 512;
        if (!hold_valid || global_chip(hold_seq) > x_chip_pending || x_chip_pending < 0) begin
          $display("ERROR: cycle %0d: x read of chip %0d outside the hold (valid %0b, seq chip %0d, arrived %0d, address %0d)", cycle, x_chip_pending, hold_valid, global_chip(hold_seq), arrived, x_addr);
          errors++;
        end
      end
      x_open <= $urandom_range(0, 99) < 70;

      // batches: pass two first, at most two in the lanes, only with desp_ready
      // lane outputs change in every cycle and hold a batch only with y_valid
      y_valid   <= 1'b0;
      bat_valid <= 1'b0;
      for (int j = 0; j < LANES; j++) begin
        y[j] <= $urandom;
      end
      skip_idle(0);
      skip_idle(1);
      if (int'(cycle) >= lanes_free && batch_tail - batch_head < 2 && desp_ready) begin
        int pass;
        pass = pass_ready(1) ? 1 : (pass_ready(0) ? 0 : -1);
        if (pass >= 0) begin
          int slot_index;
          slot_index = batch_tail % 4;
          batch_start[slot_index] = int'(cycle);
          batch_pass[slot_index] = pass;
          batch_n0[slot_index] = pass_slot[pass] * SLOT_CHIPS + pass_chip[pass];
          batch_count_of[slot_index] = batch_chips(pass);
          batch_tail++;
          batches++;
          lanes_free = int'(cycle) + 40;
          pass_chip[pass] += batch_chips(pass);
          if (pass_chip[pass] == SLOT_CHIPS) begin
            pass_slot[pass]++;
            pass_chip[pass] = 0;
          end
        end
      end

      // tag with the last MAC cycle, lane results four cycles later
      for (int b = batch_head; b < batch_tail; b++) begin
        int slot_index;
        slot_index = b % 4;
        if (int'(cycle) == batch_start[slot_index] + 40) begin
          bat_valid <= 1'b1;
          bat_pass  <= 1'(batch_pass[slot_index]);
          bat_seq   <= 16'(seq_start + batch_n0[slot_index]);
          bat_chip  <= 12'(batch_n0[slot_index] % SLOT_CHIPS);
          bat_count <= 4'(batch_count_of[slot_index]);
          bat_tag   <= 3'((batch_n0[slot_index] / SLOT_CHIPS) % 8);
        end
        if (int'(cycle) == batch_start[slot_index] + 44) begin
          y_valid <= 1'b1;
          for (int j = 0; j < LANES; j++) begin
            if (j < batch_count_of[slot_index]) begin
              y[j] <= batch_pass[slot_index] ? chip_line[batch_n0[slot_index] + j][63:32] : chip_line[batch_n0[slot_index] + j][31:0];
            end else begin
              y[j] <= $urandom;
            end
          end
          batch_head++;
        end
      end

      // hold pass two back for a while in one slot
      if (pause_left > 0 && pass_slot[1] == pause_slot && pass_chip[1] >= pause_chip) begin
        pause_left--;
      end

      // pass-two hold: next n0 - 2 while pass two is in or waiting at an active slot
      if (pass_slot[1] < slots && slot_active(pass_slot[1])) begin
        p2_hold_valid <= 1'b1;
        p2_hold_seq   <= 16'(seq_start + pass_slot[1] * SLOT_CHIPS + pass_chip[1] - 2);
      end else begin
        p2_hold_valid <= 1'b0;
      end

      // output words
      if (held_valid && (!w_valid || w_data != held_data)) begin
        $display("ERROR: cycle %0d: word changed while held", cycle);
        errors++;
      end
      held_valid = w_valid & ~w_ready;
      held_data = w_data;
      if (w_valid & w_ready) begin
        int s;
        logic [48:0] e;
        s = int'(w_stream);
        if (expect_index[s] >= expect_count[s]) begin
          $display("ERROR: cycle %0d: extra stream-%0d word %h", cycle, s + 1, w_data);
          errors++;
        end else begin
          e = (s == 0) ? expect0_line[expect_index[0]] : expect1_line[expect_index[1]];

          // words of an aborted slot may end early: skip to the first word after them
          if (e[48] && (w_code != e[47:44] || w_data != e[31:0])) begin
            while (expect_index[s] < expect_count[s] - 1 && e[48]) begin
              expect_index[s]++;
              skipped_words++;
              e = (s == 0) ? expect0_line[expect_index[0]] : expect1_line[expect_index[1]];
            end
          end
          if (w_code != e[47:44] || w_last != e[43] || w_data != e[31:0] || (s == 0 && (s1_tag != e[42:40] || s1_symbol != e[39:32]))) begin
            if (errors < 20) begin
              $display("ERROR: cycle %0d: stream %0d word %0d: got code %0d last %0b data %h tag %0d symbol %0d, expected code %0d last %0b data %h tag %0d symbol %0d",
                       cycle, s + 1, expect_index[s], w_code, w_last, w_data, s1_tag, s1_symbol, e[47:44], e[43], e[31:0], e[42:40], e[39:32]);
            end
            errors++;
          end
          expect_index[s]++;
          if (expect_index[s] % 1680 == 0) begin
            $display("cycle %0d: %0d stream-%0d words checked", cycle, expect_index[s], s + 1);
          end
        end
      end
      w_ready <= $urandom_range(0, 99) < ((cycle / 20000) % 3 == 1 ? 25 : 90);

      // residual writes in chip and group order, never 256 chips past the pass-two hold
      for (int a = 0; a < 2; a++) begin
        if (!rb_csb0[a]) begin
          logic [51:0] e;
          if (rb_web0[a] != 1'b0) begin
            $display("ERROR: residual port %0d selected without write", a);
            errors++;
          end
          if (write_index >= write_count) begin
            $display("ERROR: cycle %0d: extra residual write", cycle);
            errors++;
          end else begin
            e = write_line[write_index];
            if (e[50] && (e[33] != 1'(a) || rb_addr0[a] != {e[41:34], e[32]} || rb_din0[a] != e[31:0])) begin
              while (write_index < write_count - 1 && e[50]) begin
                write_index++;
                skipped_writes++;
                e = write_line[write_index];
              end
            end
            if (e[33] != 1'(a) || rb_addr0[a] != {e[41:34], e[32]} || rb_din0[a] != e[31:0]) begin
              if (errors < 20) begin
                $display("ERROR: cycle %0d: residual write %0d (chip %0d group %0d): got buffer %0d address %h data %h, expected buffer %0d address %h data %h",
                         cycle, write_index, global_chip(e[49:34]), e[33:32], a, rb_addr0[a], rb_din0[a], e[33], {e[41:34], e[32]}, e[31:0]);
              end
              errors++;
            end
            if (p2_hold_valid && global_chip(e[49:34]) - global_chip(p2_hold_seq) > hold_reach) begin
              hold_reach = global_chip(e[49:34]) - global_chip(p2_hold_seq);
            end
            if (p2_hold_valid && global_chip(e[49:34]) >= global_chip(p2_hold_seq) + 256) begin
              $display("ERROR: cycle %0d: residual chip %0d written past the pass-two hold %0d", cycle, global_chip(e[49:34]), global_chip(p2_hold_seq));
              errors++;
            end
            if (global_chip(e[49:34]) % SLOT_CHIPS < 8 && global_chip(e[49:34]) >= SLOT_CHIPS
                && slot_active(global_chip(e[49:34]) / SLOT_CHIPS - 1) && !e[50]) begin
              crossing_writes++;
            end
            if (a == 1 && e[32]) begin
              if (int'(cycle) - last_chip_cycle < chip_interval) begin
                chip_interval = int'(cycle) - last_chip_cycle;
              end
              last_chip_cycle = int'(cycle);
            end
            write_index++;
            if (write_index % 10240 == 0) begin
              $display("cycle %0d: %0d residual writes checked", cycle, write_index);
            end
          end
        end
      end

      // Between two pulses the regenerator reads no h1 or all of it, and a slot aborted while its
      // h1 is being replaced reads some of it and then all of it again.
      if (h1_copied) begin
        pulses++;
        if (aborted_since_pulse && reads_since_pulse > 32 && reads_since_pulse < 64) begin
          staged_aborts++;
          staged_extra_reads += reads_since_pulse - 32;
        end else if (reads_since_pulse != 0 && reads_since_pulse != 32) begin
          $display("ERROR: cycle %0d: %0d h1 reads before pulse %0d", cycle, reads_since_pulse, pulses);
          errors++;
        end
        reads_since_pulse = 0;
        aborted_since_pulse = 1'b0;
      end
    end
  end

endmodule
