// clk_ctrl unit bench

module tb_clk_ctrl;

  logic clk_core = 1'b0;
  logic clk_smp = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_smp_n = 1'b1;
  logic rst_reg_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic core_rst_n;
  logic smp_side_rst_n;
  logic core_side_smp_rst_n;
  logic reg_rst_n;
  logic reg_side_core_rst_n;
  logic core_side_reg_rst_n;
  logic [3:0] requests = 4'd0;
  logic clk_eq;
  logic clk_out;
  logic clk_rgn;
  logic clk_slv;

  clk_ctrl dut (
    .clk_core, .clk_smp, .clk_reg, .rst_core_n, .rst_smp_n, .rst_reg_n, .test_mode, .scan_en,
    .core_rst_n, .smp_side_rst_n, .core_side_smp_rst_n, .reg_rst_n, .reg_side_core_rst_n, .core_side_reg_rst_n,
    .eq_clock_request (requests[0]), .out_clock_request (requests[1]), .rgn_clock_request (requests[2]),
    .slv_clock_request (requests[3]), .clk_eq, .clk_out, .clk_rgn, .clk_slv
  );

  always #6.6665 clk_core = ~clk_core;
  always #16.276 clk_smp = ~clk_smp;
  always #20.0 clk_reg = ~clk_reg;

  int errors = 0;

  task automatic expect_value(logic actual, logic want, string what);
    if (actual !== want) begin
      errors++;
      $display("ERROR %0t: %s is %b, want %b", $time, what, actual, want);
    end
  endtask

  // gated clock edges
  int edge_counts[4];

  always @(posedge clk_eq) edge_counts[0]++;
  always @(posedge clk_out) edge_counts[1]++;
  always @(posedge clk_rgn) edge_counts[2]++;
  always @(posedge clk_slv) edge_counts[3]++;

  // Count gated clock edges over some core cycles.
  task automatic count_edges(int cycles, output int counts[4]);
    for (int g = 0; g < 4; g++) edge_counts[g] = 0;
    repeat (cycles) @(posedge clk_core);
    #1;
    counts = edge_counts;
  endtask

  // Check every output reset against the expected levels.
  task automatic expect_resets(logic [5:0] want, string what);
    expect_value(core_rst_n, want[5], {what, ": core_rst_n"});
    expect_value(smp_side_rst_n, want[4], {what, ": smp_side_rst_n"});
    expect_value(core_side_smp_rst_n, want[3], {what, ": core_side_smp_rst_n"});
    expect_value(reg_rst_n, want[2], {what, ": reg_rst_n"});
    expect_value(reg_side_core_rst_n, want[1], {what, ": reg_side_core_rst_n"});
    expect_value(core_side_reg_rst_n, want[0], {what, ": core_side_reg_rst_n"});
  endtask

  initial begin
    int counts[4];
    $display("clk_ctrl bench");
    #1;
    {rst_core_n, rst_smp_n, rst_reg_n} = 3'b000;
    #2;
    expect_resets(6'b000000, "all resets asserted");
    #300;
    {rst_core_n, rst_smp_n, rst_reg_n} = 3'b111;
    #200;
    expect_resets(6'b111111, "all resets released");

    // each reset alone, asserted at once and released through two flops of each clock
    #3;
    rst_core_n = 1'b0;
    #1;
    expect_resets(6'b001101, "core reset");
    #200;
    rst_core_n = 1'b1;
    @(posedge clk_core);
    #1;
    expect_value(core_rst_n, 1'b0, "core_rst_n one edge after release");
    @(posedge clk_core);
    #1;
    expect_value(core_rst_n, 1'b1, "core_rst_n two edges after release");
    #200;
    rst_smp_n = 1'b0;
    #1;
    expect_resets(6'b100111, "sample reset");
    #200;
    rst_smp_n = 1'b1;
    #200;
    rst_reg_n = 1'b0;
    #1;
    expect_resets(6'b111010, "register reset");
    #200;
    rst_reg_n = 1'b1;
    #200;
    expect_resets(6'b111111, "released again");
    $display("reset synchronizers checked");

    // gates open one cycle after each request and close again
    for (int g = 0; g < 4; g++) begin
      @(negedge clk_core);
      requests = 4'(1 << g);
      count_edges(20, counts);
      for (int h = 0; h < 4; h++) begin
        if ((h == g) ? (counts[h] < 18) : (counts[h] != 0)) begin
          errors++;
          $display("ERROR %0t: request %0d gave %0d edges on gate %0d", $time, g, counts[h], h);
        end
      end
      @(negedge clk_core);
      requests = 4'd0;
      @(negedge clk_core);
    end
    count_edges(20, counts);
    for (int h = 0; h < 4; h++) begin
      if (counts[h] > 1) begin
        errors++;
        $display("ERROR %0t: gate %0d still runs without a request", $time, h);
      end
    end

    // scan shift forces every gate on, and test mode passes resets straight through
    scan_en = 1'b1;
    count_edges(20, counts);
    for (int h = 0; h < 4; h++) begin
      if (counts[h] < 19) begin
        errors++;
        $display("ERROR %0t: gate %0d gave %0d edges in scan shift", $time, h, counts[h]);
      end
    end
    scan_en = 1'b0;
    test_mode = 1'b1;
    #3;
    rst_core_n = 1'b0;
    #1;
    expect_value(core_rst_n, 1'b0, "core_rst_n in test mode");
    rst_core_n = 1'b1;
    #1;
    expect_value(core_rst_n, 1'b1, "core_rst_n follows its port in test mode");
    expect_value(reg_side_core_rst_n, 1'b1, "reg_side_core_rst_n follows its port in test mode");
    $display("gates and test mode checked");

    if (errors == 0) $display("PASS tb_clk_ctrl");
    else $display("FAIL tb_clk_ctrl: %0d errors", errors);
    $finish;
  end

endmodule
