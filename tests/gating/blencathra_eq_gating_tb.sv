// Blencathra-EQ clock gating testbench

module blencathra_eq_gating_tb;

  import clock_gate_pulses::*;

  // The gates see a slot start 8 to 11 core cycles after its marker beat at the port, behind the
  // FIFO crossing and the enable flop. The spread comes from the unrelated clock phases.
  localparam longint ARRIVAL_FIRST = 8;
  localparam longint ARRIVAL_LAST  = 11;

  // The eq and rgn units clock for up to three cycles at the start of an idle slot to take in its
  // record, and the out gate follows the eq unit.
  localparam longint STEP_CYCLES = 3;

  // The solver's gate opens 9,997 cycles after the gates see the slot start, for the cycle before
  // the cutoff, the cutoff cycle and the cycle after it.
  localparam longint CUTOFF_OFFSET = 9997;
  localparam longint CUTOFF_CYCLES = 3;

  // The solver's gate opens for one cycle at a slot start that takes a finished set.
  localparam longint HANDOVER_CYCLES = 1;

  // core delays
  localparam longint DRAIN_CYCLES = 2;

  // script opcodes the checks cannot follow
  localparam logic [7:0] OP_EST_SEND = 8'h06;
  localparam logic [7:0] OP_RESET    = 8'h07;
  localparam int         SET_WORDS   = 65;

  bind sky130_fd_sc_hd__sdlclkp_4 clock_gate_probe u_gating_probe (.gated_clk(GCLK));

  blencathra_eq_tb bench ();

  typedef struct {
    int     group;
    longint first;
    longint last;
  } span_t;

  // observed gate spans
  span_t  spans [$];
  longint opened [GROUPS] = '{default: -1};
  longint seen_pulses [GROUPS] = '{default: 0};
  longint slot_open [GROUPS] = '{default: 0};
  bit     still_open [GROUPS] = '{default: 1'b0};

  // slots from the case and from the port
  int     marker_chips [$];
  bit     marker_active [$];
  longint marker_cycles [$];
  longint words_before [$];

  // commits and estimate sets in the order they reach the core
  longint work_cycles [$];
  bit     work_commit [$];
  int     set_words = 0;

  bit     case_ready = 1'b0;
  bit     case_supported = 1'b1;
  int     gating_errors = 0;

  function automatic string group_name(int group);
    case (group)
      EQ:      return "eq";
      OUT:     return "out";
      RGN:     return "rgn";
      default: return "slv";
    endcase
  endfunction

  function automatic void gating_error(string message);
    gating_errors++;
    $display("ERROR gating: %s", message);
  endfunction

  // Take the slots from the case. A slot is active when a stream-two symbol is tagged with one of
  // its chips.
  initial begin : read_case
    logic [33:0] beat;
    logic [63:0] word;
    logic [63:0] command;
    int          chip;
    int          slot;
    wait (bench.configured);
    for (int line = 0; line < bench.sample_count; line++) begin
      beat = bench.samples[line];
      if (beat[32]) begin
        marker_chips.push_back(line / 4);
        marker_active.push_back(1'b0);
      end
    end
    for (int index = 0; index < bench.expect_count[1]; index++) begin
      word = bench.expected1[index];
      chip = int'(word[62:48]);
      if (word[47:44] != 4'd2 && word[36] && chip != 0) begin
        slot = -1;
        for (int k = 0; k < marker_chips.size(); k++) begin
          if (chip >= marker_chips[k]) begin
            slot = k;
          end
        end
        if (slot >= 0) begin
          marker_active[slot] = 1'b1;
        end
      end
    end
    for (int line = 0; line < bench.script_count; line++) begin
      command = bench.script[line];
      if (command[63:56] == OP_RESET || (command[63:56] == OP_EST_SEND && command[31:0] != 0 && command[31:0] != SET_WORDS)) begin
        case_supported = 1'b0;
      end
    end
    $display("gating: %0d slots, active:%s", marker_chips.size(), slot_list(1'b1));
    case_ready = 1'b1;
  end

  function automatic string slot_list(bit active);
    string text;
    text = "";
    for (int k = 0; k < marker_active.size(); k++) begin
      if (marker_active[k] == active) begin
        text = $sformatf("%s %0d", text, k);
      end
    end
    return text;
  endfunction

  // gate spans
  // A gated clock that pulsed at the last rising edge of clk_core is open in that cycle.
  always @(negedge bench.clk_core) begin
    bit open;
    for (int group = 0; group < GROUPS; group++) begin
      open = pulses[group] != seen_pulses[group];
      seen_pulses[group] = pulses[group];
      if (bench.powered && !bench.finished) begin
        if (open) begin
          slot_open[group]++;
          if (opened[group] < 0) begin
            opened[group] = bench.core_cycle;
          end
        end else if (opened[group] >= 0) begin
          spans.push_back('{group, opened[group], bench.core_cycle - 1});
          opened[group] = -1;
        end
      end
    end
  end

  // slot markers
  always @(posedge bench.clk_smp) begin
    int    slot;
    string kind;
    if (bench.smp_valid && bench.smp_slot) begin
      slot = marker_cycles.size();
      marker_cycles.push_back(bench.core_cycle);
      words_before.push_back(bench.last_transfer_cycle);
      kind = "beyond the case";
      if (slot < marker_active.size()) begin
        kind = marker_active[slot] ? "active" : "idle";
      end
      if (slot == 0) begin
        $display("[%0.3f ns] gating: slot 0 (%s) marker at core cycle %0d", $realtime, kind, bench.core_cycle);
      end else begin
        $display("[%0.3f ns] gating: slot %0d (%s) marker at core cycle %0d, open cycles in slot %0d: eq %0d, out %0d, rgn %0d, slv %0d",
                 $realtime, slot, kind, bench.core_cycle, slot - 1, slot_open[EQ], slot_open[OUT], slot_open[RGN],
                 slot_open[SLV]);
      end
      slot_open = '{default: 0};
    end
  end

  // commits
  always @(posedge bench.clk_reg) begin
    if (bench.powered && bench.reg_req && bench.reg_we && bench.reg_ack && bench.reg_addr == 8'h01 && bench.reg_wdata[0]) begin
      work_cycles.push_back(bench.core_cycle);
      work_commit.push_back(1'b1);
      $display("[%0.3f ns] gating: commit acknowledged at core cycle %0d", $realtime, bench.core_cycle);
    end
  end

  // estimate sets
  always @(posedge bench.clk_core) begin
    if (bench.powered && bench.est_valid && bench.est_ready) begin
      set_words++;
      if (bench.est_last) begin
        if (set_words == SET_WORDS) begin
          work_cycles.push_back(bench.core_cycle);
          work_commit.push_back(1'b0);
        end else begin
          case_supported = 1'b0;
        end
        set_words = 0;
      end
    end
  end

  function automatic bit in_range(longint value, longint low, longint high);
    return value >= low && value <= high;
  endfunction

  function automatic bit at_arrival(longint cycle, int slot);
    return in_range(cycle, marker_cycles[slot] + ARRIVAL_FIRST, marker_cycles[slot] + ARRIVAL_LAST);
  endfunction

  function automatic bit open_at(int group, longint cycle);
    foreach (spans[index]) begin
      if (spans[index].group == group && in_range(cycle, spans[index].first, spans[index].last)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic string span_text(span_t span);
    string tail;
    tail = still_open[span.group] && span.last == bench.core_cycle ? " (still open at the end)" : "";
    return $sformatf("%s gate open in cycles %0d to %0d%s", group_name(span.group), span.first, span.last, tail);
  endfunction

  // Check the eq, out and rgn gates. Each opens at the first slot of a run of active slots and
  // closes once that run has left the output, apart from a short step at the start of an idle slot.
  function automatic void check_unit_gates();
    int     first_slot [$];
    int     next_slot [$];
    longint last_word [$];
    longint closing [GROUPS][$];
    int     steps [GROUPS];
    longint idle_cycles;
    longint idle_open [GROUPS];
    longint slot_end;
    int     stretch;
    int     last_slot;
    bit     matched;
    span_t  span;

    // runs of active slots and the last word of each
    for (int k = 0; k < marker_cycles.size(); k++) begin
      if (marker_active[k] && (k == 0 || !marker_active[k - 1])) begin
        last_slot = k;
        while (last_slot + 1 < marker_cycles.size() && marker_active[last_slot + 1]) begin
          last_slot++;
        end
        first_slot.push_back(k);
        next_slot.push_back(last_slot + 1 < marker_cycles.size() ? last_slot + 1 : -1);
        last_word.push_back(bench.last_transfer_cycle);
        for (int later = last_slot + 1; later < marker_cycles.size(); later++) begin
          if (marker_active[later]) begin
            last_word[last_word.size() - 1] = words_before[later];
            break;
          end
        end
      end
    end
    if (first_slot.size() == 0 || next_slot[0] < 0) begin
      gating_error("the run has no idle slot after an active one");
      return;
    end

    for (int group = EQ; group <= RGN; group++) begin
      steps[group] = 0;
      for (int s = 0; s < first_slot.size(); s++) begin
        closing[group].push_back(-1);
      end
    end

    foreach (spans[index]) begin
      span = spans[index];
      if (span.group == SLV) begin
        continue;
      end
      matched = 1'b0;

      // opening for a run of active slots
      for (int s = 0; s < first_slot.size() && !matched; s++) begin
        if (at_arrival(span.first, first_slot[s])) begin
          matched = 1'b1;
          closing[span.group][s] = span.last;
          if (next_slot[s] >= 0 && span.last < marker_cycles[next_slot[s]] + ARRIVAL_FIRST) begin
            gating_error($sformatf("%s, closed before the idle slot %0d began", span_text(span), next_slot[s]));
          end
          if (span.last > last_word[s] + DRAIN_CYCLES) begin
            gating_error($sformatf("%s, still open %0d cycles after the last word at cycle %0d", span_text(span),
                                   span.last - last_word[s], last_word[s]));
          end
          if (span.group == OUT && span.last < last_word[s]) begin
            gating_error($sformatf("%s, closed before the last word at cycle %0d", span_text(span), last_word[s]));
          end
        end
      end

      // step at the start of an idle slot
      for (int k = 0; k < marker_cycles.size() && !matched; k++) begin
        if (!marker_active[k] && at_arrival(span.first, k)) begin
          matched = 1'b1;
          steps[span.group]++;
          if (span.last - span.first + 1 > STEP_CYCLES) begin
            gating_error($sformatf("%s at the start of idle slot %0d, longer than %0d cycles", span_text(span), k,
                                   STEP_CYCLES));
          end
        end
      end

      if (!matched) begin
        gating_error($sformatf("%s, which no active slot or slot start explains", span_text(span)));
      end
    end

    // Each run of active slots opens every gate, and the units close in the order of the data.
    for (int s = 0; s < first_slot.size(); s++) begin
      for (int group = EQ; group <= RGN; group++) begin
        if (closing[group][s] < 0 && open_at(group, marker_cycles[first_slot[s]])) begin
          gating_error($sformatf("the %s gate was already open at the marker of active slot %0d", group_name(group),
                                 first_slot[s]));
        end else if (closing[group][s] < 0) begin
          gating_error($sformatf("the %s gate did not open %0d to %0d cycles after the marker of active slot %0d",
                                 group_name(group), ARRIVAL_FIRST, ARRIVAL_LAST, first_slot[s]));
        end
      end
      if (closing[RGN][s] >= 0 && closing[EQ][s] >= 0 && closing[OUT][s] >= 0) begin
        $display("gating: slots from %0d: last word at cycle %0d, rgn closes after cycle %0d, eq after %0d, out after %0d",
                 first_slot[s], last_word[s], closing[RGN][s], closing[EQ][s], closing[OUT][s]);
        if (closing[RGN][s] > closing[EQ][s] || closing[EQ][s] > closing[OUT][s]) begin
          gating_error($sformatf("the gates of the slots from %0d close out of order: rgn %0d, eq %0d, out %0d",
                                 first_slot[s], closing[RGN][s], closing[EQ][s], closing[OUT][s]));
        end
      end
    end

    // share of the idle slots with each gate closed
    idle_cycles = 0;
    idle_open = '{default: 0};
    for (int k = 0; k < marker_cycles.size(); k++) begin
      if (!marker_active[k]) begin
        slot_end = (k + 1 < marker_cycles.size()) ? marker_cycles[k + 1] : bench.core_cycle + 1;
        idle_cycles += slot_end - marker_cycles[k];
        foreach (spans[index]) begin
          span = spans[index];
          if (span.last >= marker_cycles[k] && span.first < slot_end) begin
            idle_open[span.group] += ((span.last < slot_end - 1) ? span.last : slot_end - 1)
                                     - ((span.first > marker_cycles[k]) ? span.first : marker_cycles[k]) + 1;
          end
        end
      end
    end
    for (int group = EQ; group <= RGN; group++) begin
      $display("gating: %s gate closed in %0.2f%% of the %0d cycles of idle slots, %0d steps at idle slot starts",
               group_name(group), 100.0 * real'(idle_cycles - idle_open[group]) / real'(idle_cycles), idle_cycles,
               steps[group]);
    end
    $display("gating: slv gate closed in %0.2f%% of the %0d cycles of idle slots",
             100.0 * real'(idle_cycles - idle_open[SLV]) / real'(idle_cycles), idle_cycles);
  endfunction

  // Check the solver's gate. It opens for every cutoff, stays open through a solve that starts
  // there, and opens for one cycle at the slot start that takes the finished set.
  function automatic void check_solver_gate();
    bit     waiting [$];
    bit     set_made [$];
    bit     cutoff_seen [$];
    bit     handover_seen [$];
    longint cutoff_end;
    longint solve_limit;
    longint length;
    int     next;
    int     commits;
    int     estimates;
    int     cutoffs;
    int     solves;
    int     handovers;
    bit     matched;
    span_t  span;

    // Find the commits and estimate sets that wait at each cutoff. A set is made there once the
    // solver has had a commit and an estimate set.
    next = 0;
    commits = 0;
    estimates = 0;
    for (int k = 0; k < marker_cycles.size(); k++) begin
      cutoff_end = marker_cycles[k] + ARRIVAL_LAST + CUTOFF_OFFSET + CUTOFF_CYCLES;
      waiting.push_back(1'b0);
      while (next < work_cycles.size() && work_cycles[next] < cutoff_end) begin
        waiting[k] = 1'b1;
        if (work_commit[next]) begin
          commits++;
        end else begin
          estimates++;
        end
        next++;
      end
      set_made.push_back(waiting[k] && commits > 0 && estimates > 0);
      cutoff_seen.push_back(1'b0);
      handover_seen.push_back(1'b0);
    end

    cutoffs = 0;
    solves = 0;
    handovers = 0;
    foreach (spans[index]) begin
      span = spans[index];
      if (span.group != SLV) begin
        continue;
      end
      matched = 1'b0;
      length = span.last - span.first + 1;

      // a cutoff, and the solve that starts there
      for (int k = 0; k < marker_cycles.size() && !matched; k++) begin
        if (at_arrival(span.first - CUTOFF_OFFSET, k)) begin
          matched = 1'b1;
          cutoff_seen[k] = 1'b1;
          cutoffs++;
          if (length > CUTOFF_CYCLES && waiting[k]) begin
            solves++;
            solve_limit = (k + 1 < marker_cycles.size()) ? marker_cycles[k + 1] + ARRIVAL_FIRST : bench.core_cycle + 1;
            if (span.last >= solve_limit) begin
              gating_error($sformatf("%s, a solve from the cutoff of slot %0d that still runs when slot %0d starts",
                                     span_text(span), k, k + 1));
            end
          end else if (length != CUTOFF_CYCLES) begin
            gating_error($sformatf("%s for the cutoff of slot %0d, not %0d cycles%s", span_text(span), k, CUTOFF_CYCLES,
                                   waiting[k] ? "" : " with nothing waiting"));
          end
        end
      end

      // the slot start that takes a finished set
      for (int k = 1; k < marker_cycles.size() && !matched; k++) begin
        if (at_arrival(span.first, k)) begin
          matched = 1'b1;
          handover_seen[k] = 1'b1;
          handovers++;
          if (!waiting[k - 1]) begin
            gating_error($sformatf("%s at the start of slot %0d, but nothing waited at the cutoff before it",
                                   span_text(span), k));
          end else if (length != HANDOVER_CYCLES) begin
            gating_error($sformatf("%s at the start of slot %0d, not %0d cycles", span_text(span), k, HANDOVER_CYCLES));
          end
        end
      end

      if (!matched) begin
        gating_error($sformatf("%s while the solver has nothing to do", span_text(span)));
      end
    end

    // Every cutoff opens the gate, and so does every slot start that takes a set.
    for (int k = 0; k < marker_cycles.size(); k++) begin
      if (!cutoff_seen[k] && marker_cycles[k] + ARRIVAL_LAST + CUTOFF_OFFSET + CUTOFF_CYCLES <= bench.core_cycle) begin
        gating_error($sformatf("the slv gate did not open for the cutoff of slot %0d", k));
      end
      if (set_made[k] && k + 1 < marker_cycles.size() && !handover_seen[k + 1]) begin
        gating_error($sformatf("the slv gate did not open at the start of slot %0d, which takes the set made at the cutoff of slot %0d",
                               k + 1, k));
      end
    end
    $display("gating: slv gate open for %0d cutoffs, %0d solves and %0d slot starts that take a set",
             cutoffs, solves, handovers);
  endfunction

  // verdict
  final begin
    $display("gating: checking the clock gates");
    for (int group = 0; group < GROUPS; group++) begin
      if (opened[group] >= 0) begin
        still_open[group] = 1'b1;
        spans.push_back('{group, opened[group], bench.core_cycle});
      end
      if (probes[group] != 1) begin
        gating_error($sformatf("%0d clock gates found for the %s group", probes[group], group_name(group)));
      end
    end
    if (strays > 0) begin
      gating_error($sformatf("%0d clock gates belong to no group", strays));
    end
    if (!bench.finished || !case_ready) begin
      gating_error("the run did not finish");
    end else if (!case_supported) begin
      gating_error("the case resets the core or sends a set that is not 65 words, which the gating checks do not follow");
    end else if (marker_cycles.size() != marker_chips.size()) begin
      gating_error($sformatf("%0d slot markers crossed the port, the case has %0d", marker_cycles.size(),
                             marker_chips.size()));
    end else begin
      check_unit_gates();
      check_solver_gate();
    end
    $display("gating errors %0d", gating_errors);
    if (gating_errors == 0 && bench.finished && bench.error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
  end

endmodule
