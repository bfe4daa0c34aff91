// Four-state reset testbench

`timescale 1ns/1ps

module reset_four_state_tb;

  localparam real CORE_HALF_NS = 13.333 / 2.0;
  localparam real SMP_HALF_NS = 32.552 / 2.0;
  localparam real REG_HALF_NS = 40.0 / 2.0;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int SMP_RESET_CYCLES = 4;
  localparam int REG_RESET_CYCLES = 4;
  localparam int RUN_CORE_CYCLES = 400;

  // clocks with unrelated phases
  reg clk_core = 1'b0;
  reg clk_smp = 1'b0;
  reg clk_reg = 1'b0;
  initial begin
    #2.1;
    forever #(CORE_HALF_NS) clk_core = ~clk_core;
  end
  initial begin
    #5.3;
    forever #(SMP_HALF_NS) clk_smp = ~clk_smp;
  end
  initial begin
    #7.9;
    forever #(REG_HALF_NS) clk_reg = ~clk_reg;
  end

  // Leave the resets unknown until they are asserted
  reg rst_core_n;
  reg rst_smp_n;
  reg rst_reg_n;

  wire        est_ready;
  wire        sym_valid;
  wire [31:0] sym_data;
  wire        sym_stream;
  wire [3:0]  sym_code;
  wire        sym_last;
  wire        reg_ack;
  wire [31:0] reg_rdata;
  wire [15:0] scan_out;

  blencathra_eq dut (
    .clk_core   (clk_core),
    .clk_smp    (clk_smp),
    .clk_reg    (clk_reg),
    .rst_core_n (rst_core_n),
    .rst_smp_n  (rst_smp_n),
    .rst_reg_n  (rst_reg_n),
    .smp_valid  (1'b0),
    .smp_data   (32'h0),
    .smp_slot   (1'b0),
    .smp_frame  (1'b0),
    .est_valid  (1'b0),
    .est_data   (32'h0),
    .est_last   (1'b0),
    .est_ready  (est_ready),
    .sym_valid  (sym_valid),
    .sym_data   (sym_data),
    .sym_stream (sym_stream),
    .sym_code   (sym_code),
    .sym_last   (sym_last),
    .sym_ready  (1'b1),
    .reg_req    (1'b0),
    .reg_we     (1'b0),
    .reg_addr   (8'h00),
    .reg_wdata  (32'h0),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (16'h0000),
    .scan_out   (scan_out)
  );

  // per-output results
  localparam int OUTPUTS = 5 + 16;
  integer unknown_count[0:OUTPUTS-1];
  real    first_unknown_ns[0:OUTPUTS-1];
  integer checked[0:OUTPUTS-1];
  reg     core_released = 1'b0;
  reg     reg_released = 1'b0;
  integer index;

  function automatic string output_name(input integer which);
    case (which)
      0: output_name = "est_ready";
      1: output_name = "sym_valid";
      2: output_name = "sym_last";
      3: output_name = "sym_stream";
      4: output_name = "reg_ack";
      default: output_name = $sformatf("scan_out[%0d]", which - 5);
    endcase
  endfunction

  task automatic record(input integer which, input value);
    begin
      checked[which] = checked[which] + 1;
      if (value !== 1'b0 && value !== 1'b1) begin
        if (unknown_count[which] == 0) first_unknown_ns[which] = $realtime;
        unknown_count[which] = unknown_count[which] + 1;
      end
    end
  endtask

  // Sample the core outputs just ahead of each core edge once the core reset is released
  always @(posedge clk_core) begin
    if (core_released) begin
      record(0, est_ready);
      record(1, sym_valid);
      record(2, sym_last);
      record(3, sym_stream);
      for (index = 0; index < 16; index = index + 1) record(5 + index, scan_out[index]);
    end
  end

  always @(posedge clk_reg) begin
    if (reg_released) record(4, reg_ack);
  end

  integer which;
  integer failures;
  initial begin
    for (which = 0; which < OUTPUTS; which = which + 1) begin
      unknown_count[which] = 0;
      checked[which] = 0;
    end
    $display("four-state reset run: inputs at 0, test_mode 0, resets unknown at start");

    // assert the resets together after three register cycles
    repeat (3) @(posedge clk_reg);
    #1;
    rst_core_n = 1'b0;
    rst_smp_n = 1'b0;
    rst_reg_n = 1'b0;
    $display("[%0.3f ns] resets asserted", $realtime);

    // release each reset after its own clock's cycles
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk_core);
        #1 rst_core_n = 1'b1;
      end
      begin
        repeat (SMP_RESET_CYCLES) @(posedge clk_smp);
        #1 rst_smp_n = 1'b1;
      end
      begin
        repeat (REG_RESET_CYCLES) @(posedge clk_reg);
        #1 rst_reg_n = 1'b1;
      end
    join
    $display("[%0.3f ns] resets released", $realtime);
    core_released = 1'b1;
    reg_released = 1'b1;

    // run with all clocks and report progress
    repeat (4) begin
      repeat (RUN_CORE_CYCLES / 4) @(posedge clk_core);
      $display("[%0.3f ns] est_ready %b sym_valid %b sym_last %b sym_stream %b reg_ack %b scan_out %h", $realtime,
               est_ready, sym_valid, sym_last, sym_stream, reg_ack, scan_out);
    end

    // report each output
    failures = 0;
    for (which = 0; which < OUTPUTS; which = which + 1) begin
      if (checked[which] == 0) begin
        $display("FAIL: %0s was never sampled", output_name(which));
        failures = failures + 1;
      end else if (unknown_count[which] > 0) begin
        $display("FAIL: %0s is X or Z in %0d of %0d cycles after reset, first at %0.3f ns", output_name(which),
                 unknown_count[which], checked[which], first_unknown_ns[which]);
        failures = failures + 1;
      end else begin
        $display("PASS: %0s is 0 or 1 in all %0d cycles after reset", output_name(which), checked[which]);
      end
    end
    if (failures > 0) $display("RESET FOUR-STATE FAIL: %0d of %0d outputs", failures, OUTPUTS);
    else $display("RESET FOUR-STATE PASS: %0d outputs", OUTPUTS);
    $finish;
  end

endmodule
