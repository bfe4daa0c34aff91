// Scan shift testbench

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 4096;
  localparam int WINDOW = 300;
  localparam int MIN_MATCH = 64;
  localparam real HALF_PERIOD_NS = 20.0;

  // clocks and controls
  logic        shift_clock = 1'b0;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic [31:0] zero_word = '0;

  always #(HALF_PERIOD_NS) shift_clock = ~shift_clock;

  blencathra_eq dut (
    .clk_core   (shift_clock),
    .clk_smp    (shift_clock),
    .clk_reg    (shift_clock),
    .rst_core_n (1'b1),
    .rst_smp_n  (1'b1),
    .rst_reg_n  (1'b1),
    .smp_valid  (1'b0),
    .smp_data   (zero_word),
    .smp_slot   (1'b0),
    .smp_frame  (1'b0),
    .est_valid  (1'b0),
    .est_data   (zero_word),
    .est_last   (1'b0),
    .est_ready  (),
    .sym_valid  (),
    .sym_data   (),
    .sym_stream (),
    .sym_code   (),
    .sym_last   (),
    .sym_ready  (1'b1),
    .reg_req    (1'b0),
    .reg_we     (1'b0),
    .reg_addr   (8'h00),
    .reg_wdata  (zero_word),
    .reg_ack    (),
    .reg_rdata  (),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // chain table
  int    lengths[CHAINS];
  string clocks[CHAINS];
  bit    listed[CHAINS];
  bit    sent[CHAINS][MAX_CYCLES];
  bit    seen[CHAINS][MAX_CYCLES];

  // Read the chain report, one line a chain
  function automatic int read_chains(string path);
    int    file;
    int    count;
    int    index;
    int    length;
    string line;
    string word;
    string clock;
    string first;
    string last;
    count = 0;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL: cannot open the chain report %s", path);
      return -1;
    end
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if ($sscanf(line, "%s %d %s %d %s %s", word, index, clock, length, first, last) != 6 || word != "chain") continue;
      if (index < 0 || index >= CHAINS || length < 1 || length + WINDOW > MAX_CYCLES || listed[index]) begin
        $display("FAIL: bad chain line in %s: %s", path, line);
        $fclose(file);
        return -1;
      end
      lengths[index] = length;
      clocks[index] = clock;
      listed[index] = 1'b1;
      count++;
    end
    $fclose(file);
    return count;
  endfunction

  function automatic string expected_clock(int index);
    if (index == 14) return "clk_smp";
    if (index == 15) return "clk_reg";
    return "clk_core";
  endfunction

  // Return the smallest delay by which scan_out follows scan_in over the last cycles, or 0
  function automatic int measured_delay(int chain, int cycles);
    for (int delay = 1; delay + MIN_MATCH <= cycles; delay++) begin
      bit fits;
      fits = 1'b1;
      for (int cycle = delay; cycle <= cycles && fits; cycle++) begin
        fits = seen[chain][cycle] == sent[chain][cycle - delay + 1];
      end
      if (fits) return delay;
    end
    return 0;
  endfunction

  initial begin : main
    string  report;
    int     count;
    int     cycles;
    int     failures;
    logic [31:0] lfsr[CHAINS];

    // read the chains
    failures = 0;
    if (!$value$plusargs("chains=%s", report)) begin
      $display("FAIL: no +chains=PATH given");
      $finish;
    end
    count = read_chains(report);
    if (count < 0) begin
      $finish;
    end
    for (int i = 0; i < CHAINS; i++) begin
      if (!listed[i]) begin
        $display("FAIL: chain %0d is missing from %s", i, report);
        failures++;
      end else if (clocks[i] != expected_clock(i)) begin
        $display("FAIL: chain %0d is on %s, expected %s", i, clocks[i], expected_clock(i));
        failures++;
      end
    end
    if (failures > 0) begin
      $display("SCAN SHIFT FAIL");
      $finish;
    end
    cycles = 0;
    for (int i = 0; i < CHAINS; i++) begin
      cycles = (lengths[i] > cycles) ? lengths[i] : cycles;
    end
    cycles += WINDOW;
    $display("%0d chains read from %s, shifting %0d cycles at 25 MHz", count, report, cycles);

    // Seed one generator a chain
    for (int i = 0; i < CHAINS; i++) begin
      lfsr[i] = 32'h9e3779b9 ^ (32'h01000193 * (i + 1));
    end

    // Present a new bit ahead of every rising edge and read scan_out after it
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      for (int i = 0; i < CHAINS; i++) begin
        lfsr[i] = {lfsr[i][30:0], lfsr[i][31] ^ lfsr[i][21] ^ lfsr[i][1] ^ lfsr[i][0]};
        sent[i][cycle] = lfsr[i][0];
        scan_in[i] = lfsr[i][0];
      end
      @(posedge shift_clock);
      @(negedge shift_clock);
      for (int i = 0; i < CHAINS; i++) begin
        seen[i][cycle] = scan_out[i];
      end
      if (cycle % 200 == 0) begin
        $display("[%0.0f ns] %0d of %0d shift cycles", $realtime, cycle, cycles);
      end
    end

    // Compare every chain's output with its input, delayed by its length
    for (int i = 0; i < CHAINS; i++) begin
      int mismatches;
      mismatches = 0;
      for (int cycle = lengths[i]; cycle <= cycles; cycle++) begin
        if (seen[i][cycle] != sent[i][cycle - lengths[i] + 1]) mismatches++;
      end
      if (mismatches == 0) begin
        $display("PASS: chain %0d on %s: scan_out follows scan_in by %0d cycles over %0d bits", i, clocks[i],
                 lengths[i], cycles - lengths[i] + 1);
      end else begin
        int delay;
        delay = measured_delay(i, cycles);
        if (delay > 0) begin
          $display("FAIL: chain %0d on %s: %0d of %0d bits differ; scan_out follows scan_in by %0d cycles, the report says %0d",
                   i, clocks[i], mismatches, cycles - lengths[i] + 1, delay, lengths[i]);
        end else begin
          $display("FAIL: chain %0d on %s: %0d of %0d bits differ, and no delay up to %0d fits", i, clocks[i],
                   mismatches, cycles - lengths[i] + 1, cycles - MIN_MATCH);
        end
        failures++;
      end
    end
    if (failures > 0) begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    end else begin
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
