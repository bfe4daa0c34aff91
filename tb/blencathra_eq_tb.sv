// Blencathra-EQ top-level testbench

module blencathra_eq_tb;

  // vector limits
  localparam int SAMPLE_DEPTH   = 1 << 18;
  localparam int CHIP_DEPTH     = SAMPLE_DEPTH / 4;
  localparam int ESTIMATE_DEPTH = 1 << 13;
  localparam int SCRIPT_DEPTH   = 1 << 13;
  localparam int EXPECT_DEPTH   = 1 << 16;

  // timing
  localparam real SMP_PERIOD_NS = 32.552;
  localparam real REG_PERIOD_NS = 40.0;
  localparam real SMP_PHASE_NS  = 2.9;
  localparam real REG_PHASE_NS  = 7.3;
  localparam real DRIVE_NS      = 1.0;
  localparam real CHIP_NS       = 1000.0 / 3.84;
  localparam int  CORE_RESET_CYCLES = 8;
  localparam int  SMP_RESET_CYCLES  = 4;
  localparam int  REG_RESET_CYCLES  = 4;

  // limits of waits and reports
  localparam int     REG_TIMEOUT_CYCLES = 5000;
  localparam int     EST_TIMEOUT_CYCLES = 20000;
  localparam longint END_QUIET_CYCLES   = 2000;
  localparam longint END_STALL_CYCLES   = 20000;
  localparam int     END_SETTLE_CYCLES  = 300;
  localparam int     ERROR_LIMIT        = 100;
  localparam int     LOOKAHEAD_WORDS    = 64;
  localparam int     SLOT_CHIPS         = 2560;
  localparam int     SET_WORDS          = 65;

  // script opcodes
  localparam logic [7:0] OP_WAIT_CHIPS     = 8'h01;
  localparam logic [7:0] OP_WAIT_CYCLES    = 8'h02;
  localparam logic [7:0] OP_REG_WRITE      = 8'h03;
  localparam logic [7:0] OP_REG_CHECK      = 8'h04;
  localparam logic [7:0] OP_SET_MASK       = 8'h05;
  localparam logic [7:0] OP_EST_SEND       = 8'h06;
  localparam logic [7:0] OP_RESET          = 8'h07;
  localparam logic [7:0] OP_SYM_HOLD       = 8'h08;
  localparam logic [7:0] OP_SAMPLE_GAP     = 8'h09;
  localparam logic [7:0] OP_SKIP_TO_MARKER = 8'h0A;
  localparam logic [7:0] OP_MEASURE_START  = 8'h0B;
  localparam logic [7:0] OP_MEASURE_STOP   = 8'h0C;
  localparam logic [7:0] OP_RANDOM_READY   = 8'h0D;
  localparam logic [7:0] OP_SAMPLE_STOP    = 8'h0E;
  localparam logic [7:0] OP_END            = 8'h0F;
  localparam logic [7:0] OP_RESET_CHECK    = 8'h10;
  localparam logic [7:0] OP_EST_HEAD       = 8'h11;
  localparam logic [7:0] OP_EST_TAIL       = 8'h12;
  localparam logic [7:0] OP_REG_RESET_ARM  = 8'h13;
  localparam logic [7:0] OP_REG_PHASE      = 8'h14;
  localparam logic [7:0] OP_REG_WAITED     = 8'h15;

  // expected word kinds
  localparam logic [3:0] KIND_EXACT    = 4'd0;
  localparam logic [3:0] KIND_OPTIONAL = 4'd1;
  localparam logic [3:0] KIND_MARKER   = 4'd2;
  localparam int         UNSPECIFIED_BIT = 40;

  // run settings
  string  test_name = "";
  string  case_dir = "";
  real    core_period_ns = 13.333;
  longint watchdog_cycles = 4000000;
  int     detail_limit = 10;
  bit     configured = 1'b0;

  // clocks and resets
  logic clk_core = 1'b0;
  logic clk_smp = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_smp_n = 1'b1;
  logic rst_reg_n = 1'b1;

  // design ports
  logic        smp_valid = 1'b0;
  logic [31:0] smp_data = '0;
  logic        smp_slot = 1'b0;
  logic        smp_frame = 1'b0;
  logic        est_valid = 1'b0;
  logic [31:0] est_data = '0;
  logic        est_last = 1'b0;
  logic        est_ready;
  logic        sym_valid;
  logic [31:0] sym_data;
  logic        sym_stream;
  logic [3:0]  sym_code;
  logic        sym_last;
  logic        sym_ready = 1'b1;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  blencathra_eq dut (
    .clk_core   (clk_core),
    .clk_smp    (clk_smp),
    .clk_reg    (clk_reg),
    .rst_core_n (rst_core_n),
    .rst_smp_n  (rst_smp_n),
    .rst_reg_n  (rst_reg_n),
    .smp_valid  (smp_valid),
    .smp_data   (smp_data),
    .smp_slot   (smp_slot),
    .smp_frame  (smp_frame),
    .est_valid  (est_valid),
    .est_data   (est_data),
    .est_last   (est_last),
    .est_ready  (est_ready),
    .sym_valid  (sym_valid),
    .sym_data   (sym_data),
    .sym_stream (sym_stream),
    .sym_code   (sym_code),
    .sym_last   (sym_last),
    .sym_ready  (sym_ready),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // vectors
  logic [33:0] samples [SAMPLE_DEPTH];
  logic [31:0] estimates [ESTIMATE_DEPTH];
  logic [63:0] script [SCRIPT_DEPTH];
  logic [63:0] expected0 [EXPECT_DEPTH];
  logic [63:0] expected1 [EXPECT_DEPTH];
  logic [31:0] lengths [5];
  int          sample_count = 0;
  int          estimate_count = 0;
  int          script_count = 0;
  int          expect_count [2] = '{0, 0};
  int          last_exact [2] = '{-1, -1};
  int          slot_starts [$];

  // checker state
  int     error_count = 0;
  int     printed_errors = 0;
  int     mismatch_count = 0;
  int     slot_mismatches [int];
  int     expect_index [2] = '{0, 0};
  int     matched_count [2] = '{0, 0};
  int     received_count [2] = '{0, 0};
  int     optional_skipped [2] = '{0, 0};
  int     unspecified_matched [2] = '{0, 0};
  int     unspecified_differ [2] = '{0, 0};
  int     marker_dropped [2] = '{0, 0};
  int     symbols_since_reset [2] = '{0, 0};
  longint stream2_symbols_total = 0;
  longint core_cycle = 0;
  longint last_transfer_cycle = 0;
  real    core_edge_time = -1.0;
  real    smp_edge_time = -1.0;
  real    reg_edge_time = -1.0;
  bit     held_valid = 1'b0;
  logic [37:0] held_word = '0;
  real    worst_latency_chips = -1.0;
  int     latency_count = 0;
  int     register_checks = 0;
  bit     powered = 1'b0;
  bit     finished = 1'b0;

  // sample driver state
  real    chip_time [CHIP_DEPTH];
  int     smp_line = 0;
  int     chips_sent = 0;
  int     sample_gap = 2;
  bit     samples_stopped = 1'b0;

  // estimate, output and register port state
  bit          est_moved = 1'b0;
  event        ready_update;
  longint      hold_until_cycle = 0;
  int          ready_percent = 100;
  logic [31:0] ready_random = 32'h1;
  logic [31:0] check_mask = 32'hFFFF_FFFF;
  bit          reg_fresh = 1'b0;
  bit          reg_ack_seen = 1'b0;
  int          reg_wait_cycles = 0;
  logic [31:0] reg_rdata_seen = '0;
  logic [31:0] garbage = 32'h2545_F491;
  bit          reg_phase_pending = 1'b0;
  real         reg_phase_ns = 0.0;
  bit          reset_armed = 1'b0;
  bit          armed_reset_held = 1'b0;
  real         armed_delay_ns = 0.0;
  int          armed_cycles = 0;
  bit          measuring = 1'b0;
  longint      measure_first_cycle = -1;
  longint      measure_first_symbols = 0;
  longint      measure_last_cycle = -1;
  longint      measure_last_symbols = 0;

  // error reporting
  function automatic void fail(string message);
    error_count++;
    if (!finished && printed_errors < ERROR_LIMIT) begin
      $display("[%0.3f ns] ERROR %s", $realtime, message);
      printed_errors++;
      if (printed_errors == ERROR_LIMIT) begin
        $display("[%0.3f ns] further errors are counted but not printed", $realtime);
      end
    end
  endfunction

  function automatic logic [31:0] next_garbage();
    garbage = garbage ^ (garbage << 13);
    garbage = garbage ^ (garbage >> 17);
    garbage = garbage ^ (garbage << 5);
    return garbage;
  endfunction

  function automatic logic [31:0] next_ready_random();
    ready_random = ready_random ^ (ready_random << 13);
    ready_random = ready_random ^ (ready_random >> 17);
    ready_random = ready_random ^ (ready_random << 5);
    return ready_random;
  endfunction

  // vector files
  function automatic bit load_case();
    // Mark the last line of each file, because a missing or short file only gives a warning.
    lengths[4] = '1;
    $readmemh({case_dir, "/length.hex"}, lengths);
    if (lengths[4] == '1) begin
      $display("ERROR %s/length.hex is missing or short", case_dir);
      return 1'b0;
    end
    sample_count = int'(lengths[0]);
    estimate_count = int'(lengths[1]);
    script_count = int'(lengths[2]);
    expect_count[0] = int'(lengths[3]);
    expect_count[1] = int'(lengths[4]);
    if (sample_count > SAMPLE_DEPTH || estimate_count > ESTIMATE_DEPTH || script_count > SCRIPT_DEPTH
        || expect_count[0] > EXPECT_DEPTH || expect_count[1] > EXPECT_DEPTH) begin
      $display("ERROR case %s is larger than the bench holds", test_name);
      return 1'b0;
    end
    if (sample_count > 0) begin
      $readmemh({case_dir, "/samples.hex"}, samples, 0, sample_count - 1);
    end
    if (estimate_count > 0) begin
      $readmemh({case_dir, "/estimates.hex"}, estimates, 0, estimate_count - 1);
    end
    if (script_count > 0) begin
      script[script_count - 1] = '1;
      $readmemh({case_dir, "/script.hex"}, script, 0, script_count - 1);
      if (script[script_count - 1] == '1) begin
        $display("ERROR %s/script.hex is missing or short", case_dir);
        return 1'b0;
      end
    end
    if (expect_count[0] > 0) begin
      expected0[expect_count[0] - 1] = '1;
      $readmemh({case_dir, "/expect0.hex"}, expected0, 0, expect_count[0] - 1);
      if (expected0[expect_count[0] - 1] == '1) begin
        $display("ERROR %s/expect0.hex is missing or short", case_dir);
        return 1'b0;
      end
    end
    if (expect_count[1] > 0) begin
      expected1[expect_count[1] - 1] = '1;
      $readmemh({case_dir, "/expect1.hex"}, expected1, 0, expect_count[1] - 1);
      if (expected1[expect_count[1] - 1] == '1) begin
        $display("ERROR %s/expect1.hex is missing or short", case_dir);
        return 1'b0;
      end
    end
    for (int stream = 0; stream < 2; stream++) begin
      for (int index = 0; index < expect_count[stream]; index++) begin
        if (expected_kind(stream, index) == KIND_EXACT) begin
          last_exact[stream] = index;
        end
      end
    end
    for (int line = 0; line < sample_count; line += 4) begin
      if (samples[line][32]) begin
        slot_starts.push_back(line / 4);
      end
    end
    return 1'b1;
  endfunction

  function automatic logic [63:0] expected_word(int stream, int index);
    return (stream == 0) ? expected0[index] : expected1[index];
  endfunction

  function automatic logic [3:0] expected_kind(int stream, int index);
    logic [63:0] word;
    word = expected_word(stream, index);
    return word[47:44];
  endfunction

  function automatic bit is_marker(int stream, int index, int id);
    logic [63:0] word;
    word = expected_word(stream, index);
    return word[47:44] == KIND_MARKER && word[31:0] == id;
  endfunction

  function automatic string stream_name(int stream);
    return (stream == 0) ? "stream one" : "stream two";
  endfunction

  // Compare a word whose value is not specified by its code and sym_last alone.
  function automatic bit word_matches(logic [63:0] expected, logic [37:0] received);
    if (expected[UNSPECIFIED_BIT]) begin
      return expected[36:32] == received[36:32];
    end
    return expected[36:0] == received[36:0];
  endfunction

  function automatic string word_text(logic [37:0] word);
    return $sformatf("code %0d last %0d data %08h", word[35:32], word[36], word[31:0]);
  endfunction

  // chip tag of an expected word
  function automatic int word_chip(logic [63:0] expected);
    return int'({expected[41], expected[62:48]});
  endfunction

  // Name the slot and symbol of an expected word from the last chip of its symbol, counting
  // slots from the first smp_slot beat of samples.hex.
  function automatic int word_slot(logic [63:0] expected);
    int chip;
    int slot;
    chip = word_chip(expected);
    slot = -1;
    foreach (slot_starts[index]) begin
      if (slot_starts[index] <= chip) begin
        slot = index;
      end
    end
    return (chip == 0) ? -1 : slot;
  endfunction

  function automatic string word_place(logic [63:0] expected);
    int slot;
    slot = word_slot(expected);
    if (slot < 0) begin
      return "";
    end
    return $sformatf(", slot %0d symbol %0d", slot, (word_chip(expected) - slot_starts[slot]) / 16);
  endfunction

  function automatic string register_name(logic [7:0] address);
    case (address)
      8'h00: return "ID";
      8'h01: return "CONTROL";
      8'h02: return "STATUS";
      8'h04: return "MODULATION";
      8'h05: return "CODE_MASK";
      8'h06: return "SCRAMBLE";
      8'h08: return "W00";
      8'h09: return "W01";
      8'h0A: return "W10";
      8'h0B: return "W11";
      default: return $sformatf("register 0x%02h", address);
    endcase
  endfunction

  // clocks
  initial begin : core_clock
    wait (configured);
    forever begin
      #(core_period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin : smp_clock
    #(SMP_PHASE_NS);
    forever begin
      #(SMP_PERIOD_NS / 2.0);
      clk_smp = ~clk_smp;
    end
  end

  // Three core periods are within 1 ps of a register period, so the phase between the two clocks
  // hardly moves in a run. REG_PHASE sets it by stretching one low phase of clk_reg.
  initial begin : reg_clock
    real next_rise;
    #(REG_PHASE_NS);
    forever begin
      #(REG_PERIOD_NS / 2.0);
      clk_reg = ~clk_reg;
      if (!clk_reg && reg_phase_pending) begin
        next_rise = core_edge_time + reg_phase_ns;
        while (next_rise < $realtime + REG_PERIOD_NS / 2.0) begin
          next_rise += core_period_ns;
        end
        #(next_rise - $realtime - REG_PERIOD_NS / 2.0);
        reg_phase_pending = 1'b0;
      end
    end
  end

  // clock steps to the drive point after the next edge
  task automatic core_step();
    @(posedge clk_core);
    #(DRIVE_NS);
  endtask

  task automatic smp_step();
    @(posedge clk_smp);
    #(DRIVE_NS);
  endtask

  task automatic reg_step();
    @(posedge clk_reg);
    #(DRIVE_NS);
  endtask

  // Stay at the current drive point if there is one, so that a command right after a reset
  // release drives in the first cycle after it.
  task automatic core_align();
    if ($realtime - core_edge_time - DRIVE_NS > 0.0005 || $realtime - core_edge_time - DRIVE_NS < -0.0005) begin
      core_step();
    end
  endtask

  task automatic smp_align();
    if ($realtime - smp_edge_time - DRIVE_NS > 0.0005 || $realtime - smp_edge_time - DRIVE_NS < -0.0005) begin
      smp_step();
    end
  endtask

  task automatic reg_align();
    if ($realtime - reg_edge_time - DRIVE_NS > 0.0005 || $realtime - reg_edge_time - DRIVE_NS < -0.0005) begin
      reg_step();
    end
  endtask

  // resets
  task automatic hold_reset(int domain, int cycles);
    case (domain)
      1: begin
        core_align();
        rst_core_n = 1'b0;
        repeat (cycles) core_step();
        rst_core_n = 1'b1;
      end
      2: begin
        smp_align();
        rst_smp_n = 1'b0;
        repeat (cycles) smp_step();
        rst_smp_n = 1'b1;
      end
      default: begin
        reg_align();
        rst_reg_n = 1'b0;
        repeat (cycles) reg_step();
        rst_reg_n = 1'b1;
      end
    endcase
  endtask

  task automatic reset_domains(int domains, int cycles);
    fork
      if (domains[0]) hold_reset(1, cycles);
      if (domains[1]) hold_reset(2, cycles);
      if (domains[2]) hold_reset(4, cycles);
    join
  endtask

  // sample driver
  initial begin : sample_driver
    int idle_cycles;
    logic [33:0] beat;
    wait (configured);
    idle_cycles = 0;
    while (smp_line < sample_count) begin
      if (!samples_stopped && idle_cycles + 1 >= sample_gap) begin
        beat = samples[smp_line];
        smp_valid = 1'b1;
        smp_data = beat[31:0];
        smp_slot = beat[32];
        smp_frame = beat[33];
        idle_cycles = 0;
      end else begin
        smp_valid = 1'b0;
        smp_data = next_garbage();
        smp_slot = 1'b0;
        smp_frame = 1'b0;
        idle_cycles++;
      end
      smp_step();
      if (smp_valid) begin
        smp_line++;
      end
    end
    smp_valid = 1'b0;
    smp_slot = 1'b0;
    smp_frame = 1'b0;
  end

  // sample monitor
  always @(posedge clk_smp) begin
    smp_edge_time = $realtime;
    if (smp_valid && smp_line[1:0] == 2'd3) begin
      chip_time[smp_line >> 2] = $realtime;
      chips_sent = (smp_line >> 2) + 1;
      if (chips_sent % SLOT_CHIPS == 0 && !finished) begin
        $display("[%0.3f ns] chip %0d sent, %0d stream-one and %0d stream-two words matched, %0d errors",
                 $realtime, chips_sent, matched_count[0], matched_count[1], error_count);
      end
      if (chips_sent == sample_count / 4 && !finished) begin
        $display("[%0.3f ns] all %0d chips sent", $realtime, chips_sent);
      end
    end
  end

  // soft-symbol ready driver
  initial begin : ready_driver
    wait (configured);
    forever begin
      // Sleep while sym_ready simply stays high.
      if (ready_percent >= 100 && core_cycle >= hold_until_cycle) begin
        sym_ready = 1'b1;
        @(ready_update);
      end
      core_step();
      if (core_cycle < hold_until_cycle) begin
        sym_ready = 1'b0;
      end else if (ready_percent >= 100) begin
        sym_ready = 1'b1;
      end else begin
        sym_ready = (next_ready_random() % 100) < ready_percent;
      end
    end
  end

  // expected stream checks
  function automatic int marker_after(int stream, int index);
    int position;
    position = index;
    while (position < expect_count[stream] && expected_kind(stream, position) != KIND_MARKER) begin
      position++;
    end
    return position;
  endfunction

  function automatic void report_mismatch(int stream, int index, logic [63:0] expected, logic [37:0] received);
    int slot;
    mismatch_count++;
    error_count++;
    slot = word_slot(expected);
    if (slot >= 0) begin
      slot_mismatches[slot] = slot_mismatches.exists(slot) ? slot_mismatches[slot] + 1 : 1;
    end
    if (mismatch_count <= detail_limit) begin
      $display("[%0.3f ns] ERROR %s word %0d (line %0d of expect%0d.hex, kind %0d%s): expected %s, received %s",
               $realtime, stream_name(stream), received_count[stream], index + 1, stream, expected[47:44],
               word_place(expected), word_text(expected[37:0]), word_text(received));
    end
    if (mismatch_count == detail_limit) begin
      $display("[%0.3f ns] further mismatches are counted but not printed", $realtime);
    end
  endfunction

  // Look a few exact words ahead for the received word, so that a lost word is reported once
  // instead of shifting every later comparison. The search stops at the next marker.
  function automatic int lookahead(int stream, int index, logic [37:0] received);
    logic [63:0] word;
    for (int position = index + 1; position < expect_count[stream] && position <= index + LOOKAHEAD_WORDS; position++) begin
      word = expected_word(stream, position);
      if (word[47:44] != KIND_EXACT || word[UNSPECIFIED_BIT]) begin
        return -1;
      end
      if (word[36:0] == received[36:0]) begin
        return position;
      end
    end
    return -1;
  endfunction

  function automatic void record_latency(logic [63:0] expected);
    int  chip;
    real latency;
    chip = word_chip(expected);
    if (expected[63] || chip == 0) begin
      return;
    end
    if (chip >= chips_sent) begin
      fail($sformatf("stream-two symbol tagged with chip %0d left before that chip was sent", chip));
      return;
    end
    latency = ($realtime - chip_time[chip]) / CHIP_NS;
    latency_count++;
    if (latency > worst_latency_chips) begin
      worst_latency_chips = latency;
    end
  endfunction

  function automatic void check_word(int stream, logic [37:0] received);
    logic [63:0] expected;
    int          index;
    int          position;
    bit          done;
    received_count[stream]++;
    done = 1'b0;
    while (!done) begin
      index = expect_index[stream];
      while (index < expect_count[stream] && expected_kind(stream, index) == KIND_MARKER) begin
        index++;
      end
      expect_index[stream] = index;
      if (index >= expect_count[stream]) begin
        mismatch_count++;
        fail($sformatf("%s word %0d is surplus: received %s", stream_name(stream), received_count[stream],
                       word_text(received)));
        done = 1'b1;
      end else begin
        expected = expected_word(stream, index);
        if (word_matches(expected, received)) begin
          matched_count[stream]++;
          expect_index[stream] = index + 1;
          if (expected[UNSPECIFIED_BIT]) begin
            unspecified_matched[stream]++;
            if (expected[31:0] != received[31:0]) begin
              unspecified_differ[stream]++;
            end
          end
          if (stream == 1 && received[36]) begin
            record_latency(expected);
          end
          done = 1'b1;
        end else if (expected[47:44] == KIND_OPTIONAL) begin
          // Skip the rest of an optional run, which a reset or an abort cut short.
          index = marker_after(stream, index);
          optional_skipped[stream] += index - expect_index[stream];
          expect_index[stream] = index;
        end else if (expected[47:44] == KIND_EXACT) begin
          report_mismatch(stream, index, expected, received);
          position = lookahead(stream, index, received);
          if (position > 0) begin
            if (mismatch_count <= detail_limit) begin
              $display("[%0.3f ns] the received word is line %0d of expect%0d.hex, %0d expected words were skipped",
                       $realtime, position + 1, stream, position - index);
            end
            matched_count[stream]++;
            expect_index[stream] = position + 1;
          end else begin
            expect_index[stream] = index + 1;
          end
          done = 1'b1;
        end else begin
          fail($sformatf("line %0d of expect%0d.hex has unknown kind %0d", index + 1, stream, expected[47:44]));
          expect_index[stream] = index + 1;
        end
      end
    end
  endfunction

  function automatic bit stream_consumed(int stream);
    int index;
    index = expect_index[stream];
    while (index < expect_count[stream] && expected_kind(stream, index) == KIND_MARKER) begin
      index++;
    end
    return index >= expect_count[stream];
  endfunction

  function automatic int exact_left(int stream);
    int count;
    count = 0;
    for (int index = expect_index[stream]; index < expect_count[stream]; index++) begin
      if (expected_kind(stream, index) == KIND_EXACT) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic void skip_to_marker(int id);
    int position;
    int dropped;
    for (int stream = 0; stream < 2; stream++) begin
      position = expect_index[stream];
      while (position < expect_count[stream]
             && !(is_marker(stream, position, id))) begin
        position++;
      end
      if (position < expect_count[stream]) begin
        dropped = 0;
        for (int index = expect_index[stream]; index < position; index++) begin
          if (expected_kind(stream, index) != KIND_MARKER) begin
            dropped++;
          end
        end
        marker_dropped[stream] += dropped;
        expect_index[stream] = position + 1;
        $display("[%0.3f ns] skip to marker %0d: %0d words of %s dropped", $realtime, id, dropped, stream_name(stream));
      end else begin
        position = 0;
        while (position < expect_index[stream]
               && !(is_marker(stream, position, id))) begin
          position++;
        end
        if (position >= expect_index[stream]) begin
          fail($sformatf("marker %0d is not in expect%0d.hex", id, stream));
        end
      end
    end
  endfunction

  // output, estimate and reset monitor
  always @(posedge clk_core) begin
    logic [37:0] word;
    core_edge_time = $realtime;
    core_cycle = core_cycle + 1;
    est_moved = est_valid && est_ready;
    word = {sym_stream, sym_last, sym_code, sym_data};

    if (!powered || finished) begin
      held_valid = 1'b0;
    end else if (!rst_core_n) begin
      if (sym_valid) begin
        fail("sym_valid is high during a core reset");
      end
      if (est_ready) begin
        fail("est_ready is high during a core reset");
      end
      held_valid = 1'b0;
      symbols_since_reset[0] = 0;
      symbols_since_reset[1] = 0;
    end else begin
      // check that a held word stays
      if (held_valid && !sym_valid) begin
        fail($sformatf("sym_valid fell while sym_ready was low, held %s %s", stream_name(int'(held_word[37])),
                       word_text(held_word)));
      end else if (held_valid && word != held_word) begin
        fail($sformatf("held word changed while sym_ready was low: %s %s became %s %s",
                       stream_name(int'(held_word[37])), word_text(held_word), stream_name(int'(sym_stream)),
                       word_text(word)));
      end
      held_valid = sym_valid && !sym_ready;
      held_word = word;

      if (sym_valid && (sym_code == 4'd0)) begin
        fail($sformatf("sym_code is 0 on %s %s", stream_name(int'(sym_stream)), word_text(word)));
      end

      // check one transfer
      if (sym_valid && sym_ready) begin
        last_transfer_cycle = core_cycle;
        if (sym_stream && symbols_since_reset[1] >= symbols_since_reset[0]) begin
          fail($sformatf("stream-two word of symbol %0d left before the stream-one words of that symbol",
                         symbols_since_reset[1]));
        end
        check_word(int'(sym_stream), word);
        if (sym_last) begin
          symbols_since_reset[int'(sym_stream)]++;
          if (sym_stream) begin
            stream2_symbols_total++;
            if (measuring) begin
              if (measure_first_cycle < 0) begin
                measure_first_cycle = core_cycle;
                measure_first_symbols = stream2_symbols_total;
              end
              measure_last_cycle = core_cycle;
              measure_last_symbols = stream2_symbols_total;
            end
          end
        end
      end
    end

    if (core_cycle == watchdog_cycles) begin
      fail($sformatf("watchdog: %0d core cycles", watchdog_cycles));
      finish_run();
    end
  end

  // register port monitor
  always @(posedge clk_reg) begin
    reg_edge_time = $realtime;
    reg_ack_seen = reg_ack;
    reg_rdata_seen = reg_rdata;
    if (!powered || finished) begin
      reg_fresh = 1'b0;
    end else if (!rst_reg_n && reg_ack) begin
      fail("reg_ack is high during a register reset");
    end else if (reg_ack && !reg_req) begin
      fail("reg_ack is high without a request");
    end else if (reg_ack && reg_fresh) begin
      fail($sformatf("reg_ack came in the cycle where the request to 0x%02h was first presented", reg_addr));
    end
    reg_fresh = 1'b0;
  end

  // armed register reset
  // Look at the acknowledge 1 ps after the edge, once the monitor has taken it, so that the
  // reset can fall less than DRIVE_NS after the edge that ends the access.
  initial begin : armed_register_reset
    real ack_edge;
    real ack_phase;
    forever begin
      wait (reset_armed);
      @(posedge clk_reg);
      ack_edge = $realtime;
      ack_phase = core_phase(ack_edge);
      #(0.001);
      if (reset_armed && reg_ack_seen) begin
        reset_armed = 1'b0;
        armed_reset_held = 1'b1;
        #(armed_delay_ns - 0.001);
        rst_reg_n = 1'b0;
        $display("[%0.3f ns] register reset %0.3f ns after the acknowledge edge, which came %0.3f ns after a clk_core edge",
                 $realtime, $realtime - ack_edge, ack_phase);
        repeat (armed_cycles) reg_step();
        rst_reg_n = 1'b1;
        armed_reset_held = 1'b0;
        $display("[%0.3f ns] reset released", $realtime);
      end
    end
  end

  function automatic real core_phase(real moment);
    real phase;
    phase = moment - core_edge_time;
    while (phase < 0.0) begin
      phase += core_period_ns;
    end
    return phase;
  endfunction

  // Go on from the release of a reset that the last access set off.
  task automatic finish_armed_reset();
    if (armed_reset_held) begin
      wait (!armed_reset_held);
    end
  endtask

  // register port transfer
  task automatic reg_access(bit write, logic [7:0] address, logic [31:0] data, output logic [31:0] read_data);
    int    cycles;
    string access;
    reg_align();
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = write ? data : next_garbage();
    reg_fresh = 1'b1;
    read_data = '0;
    cycles = 0;
    forever begin
      reg_step();
      cycles++;
      if (reg_ack_seen) begin
        read_data = reg_rdata_seen;
        break;
      end
      if (cycles == REG_TIMEOUT_CYCLES) begin
        access = "read";
        if (write) begin
          access = "write";
        end
        fail($sformatf("no reg_ack within %0d cycles for the %s of 0x%02h", cycles, access, address));
        break;
      end
    end
    reg_wait_cycles = cycles;
    reg_req = 1'b0;
    reg_we = 1'b0;
  endtask

  // estimate set transfer
  // Send words start to stop - 1 of a set, with est_last on the last one when ends is set.
  task automatic send_estimates(int set, int start, int stop, bit ends);
    int first;
    int sent;
    int cycles;
    int gap_at;
    first = SET_WORDS * set;
    gap_at = -1;
    if (first + stop > estimate_count) begin
      fail($sformatf("estimate set %0d with %0d words runs past estimates.hex", set, stop));
      return;
    end
    core_align();
    sent = start;
    cycles = 0;
    while (sent < stop) begin
      // Leave a gap after words 20 and 41 so that the skid buffer sees a stalled producer.
      if ((sent == 21 || sent == 42) && gap_at != sent) begin
        gap_at = sent;
        est_valid = 1'b0;
        est_data = next_garbage();
        est_last = 1'b0;
      end else begin
        est_valid = 1'b1;
        est_data = estimates[first + sent];
        est_last = ends && (sent == stop - 1);
      end
      core_step();
      cycles++;
      if (est_moved) begin
        sent++;
      end
      if (cycles == EST_TIMEOUT_CYCLES) begin
        fail($sformatf("estimate set %0d stalled after %0d of words %0d to %0d", set, sent - start, start, stop - 1));
        break;
      end
    end
    est_valid = 1'b0;
    est_last = 1'b0;
    est_data = next_garbage();
  endtask

  // summary and verdict
  task automatic finish_run();
    int missing;
    for (int stream = 0; stream < 2; stream++) begin
      missing = exact_left(stream);
      $display("%s: %0d words received, %0d matched, %0d optional skipped, %0d dropped at markers, %0d missing",
               stream_name(stream), received_count[stream], matched_count[stream], optional_skipped[stream],
               marker_dropped[stream], missing);
      if (unspecified_matched[stream] > 0) begin
        $display("%s: %0d of the matched words have unspecified values, %0d of them differ from the model's",
                 stream_name(stream), unspecified_matched[stream], unspecified_differ[stream]);
      end
      if (missing > 0) begin
        for (int index = expect_index[stream]; index < expect_count[stream]; index++) begin
          if (expected_kind(stream, index) == KIND_EXACT) begin
            fail($sformatf("%0d %s words never arrived, the first is line %0d of expect%0d.hex%s: %s", missing,
                           stream_name(stream), index + 1, stream, word_place(expected_word(stream, index)),
                           word_text(38'(expected_word(stream, index)))));
            break;
          end
        end
      end
    end
    foreach (slot_mismatches[slot]) begin
      $display("slot %0d: %0d mismatching words", slot, slot_mismatches[slot]);
    end
    finished = 1'b1;
    $display("register checks %0d, mismatches %0d, errors %0d", register_checks, mismatch_count, error_count);
    if (latency_count > 0) begin
      $display("FIGURE stream2_latency_chips %0.2f", worst_latency_chips);
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // script
  task automatic end_run();
    longint quiet_since;
    $display("[%0.3f ns] end of script, waiting for %0d stream-one and %0d stream-two words", $realtime,
             exact_left(0), exact_left(1));
    core_align();
    quiet_since = core_cycle;
    forever begin
      if (stream_consumed(0) && stream_consumed(1)) begin
        break;
      end
      if (expect_index[0] > last_exact[0] && expect_index[1] > last_exact[1] && core_cycle - last_transfer_cycle > END_QUIET_CYCLES) begin
        break;
      end


      // Give up once the samples are all sent and no word has moved for a while.
      if (samples_stopped || smp_line >= sample_count) begin
        quiet_since = (quiet_since < last_transfer_cycle) ? last_transfer_cycle : quiet_since;
        if (core_cycle - quiet_since >= END_STALL_CYCLES) begin
          fail($sformatf("no word for %0d core cycles, %0d stream-one and %0d stream-two words still expected",
                         END_STALL_CYCLES, exact_left(0), exact_left(1)));
          break;
        end
      end else begin
        quiet_since = core_cycle;
      end
      core_step();
    end

    // Watch a little longer for surplus words.
    repeat (END_SETTLE_CYCLES) core_step();
    @(posedge clk_core);
    #(core_period_ns / 4.0);
    finish_run();
  endtask

  task automatic run_command(int line, logic [63:0] command);
    logic [7:0]  opcode;
    logic [23:0] a;
    logic [31:0] b;
    logic [31:0] read_data;
    real         cycles_per_chip;
    string       domains;
    string       note;
    bit          held;
    opcode = command[63:56];
    a = command[55:32];
    b = command[31:0];
    case (opcode)
      OP_WAIT_CHIPS: begin
        $display("[%0.3f ns] wait for chip %0d", $realtime, a);
        wait (chips_sent >= int'(a));
        core_align();
      end
      OP_WAIT_CYCLES: begin
        core_align();
        repeat (int'(a)) core_step();
      end
      OP_REG_WRITE: begin
        reg_access(1'b1, a[7:0], b, read_data);
        finish_armed_reset();
      end
      OP_REG_CHECK: begin
        reg_access(1'b0, a[7:0], '0, read_data);
        register_checks++;
        if ((read_data & check_mask) != (b & check_mask)) begin
          fail($sformatf("%s reads %08h, expected %08h under mask %08h (script line %0d)", register_name(a[7:0]),
                         read_data, b, check_mask, line + 1));
        end else begin
          $display("[%0.3f ns] %s reads %08h as expected", $realtime, register_name(a[7:0]), read_data);
        end
        finish_armed_reset();
      end
      OP_REG_WAITED: begin
        register_checks++;
        if (reg_wait_cycles < int'(a) || reg_wait_cycles > int'(b)) begin
          fail($sformatf("the last register access waited %0d cycles for reg_ack, expected %0d to %0d (script line %0d)",
                         reg_wait_cycles, a, b, line + 1));
        end else begin
          $display("[%0.3f ns] the last register access waited %0d cycles for reg_ack as expected", $realtime,
                   reg_wait_cycles);
        end
      end
      OP_SET_MASK: begin
        check_mask = b;
      end
      OP_EST_SEND: begin
        send_estimates(int'(a), 0, (b == 0) ? SET_WORDS : int'(b), 1'b1);
        note = "";
        if (b != 0) begin
          note = $sformatf(" with est_last on word %0d", b - 1);
        end
        $display("[%0.3f ns] estimate set %0d sent%s", $realtime, a, note);
      end
      OP_EST_HEAD: begin
        send_estimates(int'(a), 0, int'(b), 1'b0);
        $display("[%0.3f ns] estimate set %0d: words 0 to %0d sent", $realtime, a, b - 1);
      end
      OP_EST_TAIL: begin
        send_estimates(int'(a), int'(b), SET_WORDS, 1'b1);
        $display("[%0.3f ns] estimate set %0d: words %0d to %0d sent", $realtime, a, b, SET_WORDS - 1);
      end
      OP_RESET: begin
        domains = "";
        if (a[0]) domains = {domains, " core"};
        if (a[1]) domains = {domains, " sample"};
        if (a[2]) domains = {domains, " register"};
        if (a[3]) begin
          // Hold the reset in the background, so that the next commands meet it
          $display("[%0.3f ns] reset%s for %0d cycles, script goes on", $realtime, domains, b);
          fork
            begin
              reset_domains(int'(a[2:0]), int'(b));
              $display("[%0.3f ns] reset released", $realtime);
            end
          join_none
          wait (!rst_core_n || !rst_smp_n || !rst_reg_n);
        end else begin
          $display("[%0.3f ns] reset%s for %0d cycles", $realtime, domains, b);
          reset_domains(int'(a), int'(b));
          $display("[%0.3f ns] reset released", $realtime);
        end
      end
      OP_RESET_CHECK: begin
        domains = "";
        held = 1'b0;
        if (a[0]) begin
          domains = {domains, " core"};
          held = held | !rst_core_n;
        end
        if (a[1]) begin
          domains = {domains, " sample"};
          held = held | !rst_smp_n;
        end
        if (a[2]) begin
          domains = {domains, " register"};
          held = held | !rst_reg_n;
        end
        note = b[0] ? "held" : "released";
        if (held != b[0]) begin
          fail($sformatf("reset%s is not %s (script line %0d)", domains, note, line + 1));
        end else begin
          $display("[%0.3f ns] reset%s %s as expected", $realtime, domains, note);
        end
      end
      OP_SYM_HOLD: begin
        core_align();
        hold_until_cycle = core_cycle + longint'(a);
        sym_ready = 1'b0;
        -> ready_update;
        $display("[%0.3f ns] sym_ready held low for %0d cycles", $realtime, a);
      end
      OP_SAMPLE_GAP: begin
        sample_gap = (a == 0) ? 1 : int'(a);
        $display("[%0.3f ns] sample gap %0d", $realtime, sample_gap);
      end
      OP_SKIP_TO_MARKER: begin
        skip_to_marker(int'(a));
      end
      OP_MEASURE_START: begin
        core_align();
        measuring = 1'b1;
        measure_first_cycle = -1;
        $display("[%0.3f ns] measurement started", $realtime);
      end
      OP_MEASURE_STOP: begin
        core_align();
        // Time the symbols from the first to the last that ended in the window, so that the
        // window edges do not round the figure by a whole symbol.
        if (!measuring) begin
          fail("MEASURE_STOP without MEASURE_START");
        end else if (measure_first_cycle < 0 || measure_last_symbols == measure_first_symbols) begin
          fail("fewer than two stream-two symbols ended during the measurement");
        end else begin
          cycles_per_chip = real'(measure_last_cycle - measure_first_cycle)
                            / (16.0 * real'(measure_last_symbols - measure_first_symbols));
          $display("[%0.3f ns] %0d core cycles for %0d stream-two symbols", $realtime,
                   measure_last_cycle - measure_first_cycle, measure_last_symbols - measure_first_symbols);
          $display("FIGURE cycles_per_chip %0.2f", cycles_per_chip);
        end
        measuring = 1'b0;
      end
      OP_RANDOM_READY: begin
        core_align();
        ready_percent = int'(a);
        ready_random = (b == 0) ? 32'h1 : b;
        -> ready_update;
        $display("[%0.3f ns] sym_ready high on %0d%% of cycles, seed %0d", $realtime, a, b);
      end
      OP_SAMPLE_STOP: begin
        samples_stopped = b[0];
        note = "restarted";
        if (b[0]) begin
          note = "stopped";
        end
        $display("[%0.3f ns] sample driver %s", $realtime, note);
      end
      OP_REG_PHASE: begin
        reg_phase_ns = real'(a) / 1000.0;
        reg_phase_pending = 1'b1;
        wait (!reg_phase_pending);
        reg_step();
        $display("[%0.3f ns] clk_reg moved to %0.3f ns after clk_core", $realtime, core_phase(reg_edge_time));
      end
      OP_REG_RESET_ARM: begin
        armed_delay_ns = real'(a) / 1000.0;
        armed_cycles = int'(b);
        reset_armed = 1'b1;
        $display("[%0.3f ns] register reset armed %0.3f ns after the next acknowledge edge, for %0d cycles",
                 $realtime, armed_delay_ns, b);
      end
      OP_END: begin
        end_run();
      end
      default: begin
        fail($sformatf("unknown opcode %02h on script line %0d", opcode, line + 1));
      end
    endcase
  endtask

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    void'($value$plusargs("detail=%d", detail_limit));
    case_dir = {"tests/cases/", test_name};
    $display("test %s, core clock %0.3f ns", test_name, core_period_ns);
    if (test_name == "") begin
      $display("ERROR no +test=NAME given");
      $display("BENCH FAIL");
      $finish;
    end else if (!load_case()) begin
      $display("BENCH FAIL");
      $finish;
    end else begin
      $display("%0d sample beats, %0d estimate words, %0d commands, %0d and %0d expected words", sample_count,
               estimate_count, script_count, expect_count[0], expect_count[1]);
      configured = 1'b1;

      // Assert the resets only after the reset synchronizers have seen a few clock edges. A
      // synchronizer that starts at 0 would otherwise give no falling edge, and the flops behind
      // it would keep their random start values in simulation.
      repeat (3) reg_step();
      rst_core_n = 1'b0;
      rst_smp_n = 1'b0;
      rst_reg_n = 1'b0;

      // release the power-on resets
      fork
        begin
          repeat (CORE_RESET_CYCLES) core_step();
          rst_core_n = 1'b1;
        end
        begin
          repeat (SMP_RESET_CYCLES) smp_step();
          rst_smp_n = 1'b1;
        end
        begin
          repeat (REG_RESET_CYCLES) reg_step();
          rst_reg_n = 1'b1;
        end
      join
      $display("[%0.3f ns] resets released", $realtime);
      powered = 1'b1;

      for (int line = 0; line < script_count && !finished; line++) begin
        run_command(line, script[line]);
      end
      if (!finished) begin
        fail("script has no END");
        end_run();
      end
    end
  end

endmodule
