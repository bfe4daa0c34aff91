// sym_out unit bench

module tb_sym_out;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        w_valid = 1'b0;
  logic        w_ready;
  logic        w_stream = 1'b0;
  logic [3:0]  w_code = 4'd0;
  logic        w_last = 1'b0;
  logic [31:0] w_data = 32'd0;
  logic        sym_valid;
  logic [31:0] sym_data;
  logic        sym_stream;
  logic [3:0]  sym_code;
  logic        sym_last;
  logic        sym_ready = 1'b0;
  logic        busy;

  sym_out dut (.*);

  always #6.6665 clk = ~clk;

  int unsigned seed = 1;
  int          valid_percent = 70;
  int          ready_percent = 50;
  int          errors = 0;
  int          received = 0;
  int          sent = 0;
  logic [37:0] expected[$];
  logic [37:0] held_word;
  logic        held = 1'b0;

  // Make the next producer word from a running count.
  function automatic logic [37:0] make_word(int index);
    logic [31:0] data;
    data = $urandom;
    return {1'(index % 2), 4'(1 + index % 15), 1'((index % 5) == 4), data};
  endfunction

  // producer
  always @(posedge clk) begin
    if (!rst_n) begin
      w_valid <= 1'b0;
    end else begin
      if (w_valid && w_ready) begin
        expected.push_back({w_stream, w_code, w_last, w_data});
        sent++;
      end
      if (!w_valid || w_ready) begin
        if (($urandom % 100) < valid_percent) begin
          logic [37:0] word;
          word = make_word(sent + 1);
          w_valid <= 1'b1;
          {w_stream, w_code, w_last, w_data} <= word;
        end else begin
          w_valid <= 1'b0;
        end
      end
    end
  end

  // consumer and checks
  always @(posedge clk) begin
    if (rst_n) begin
      if (held && !(sym_valid && {sym_stream, sym_code, sym_last, sym_data} == held_word)) begin
        $display("ERROR %0t: word changed while held", $time);
        errors++;
      end
      if (sym_valid && sym_ready) begin
        if (expected.size() == 0) begin
          $display("ERROR %0t: word %h with nothing expected", $time, sym_data);
          errors++;
        end else begin
          logic [37:0] want;
          want = expected.pop_front();
          if ({sym_stream, sym_code, sym_last, sym_data} != want) begin
            $display("ERROR %0t: got %h want %h", $time, {sym_stream, sym_code, sym_last, sym_data}, want);
            errors++;
          end
          received++;
        end
      end
      held <= sym_valid && !sym_ready;
      held_word <= {sym_stream, sym_code, sym_last, sym_data};
      sym_ready <= ($urandom % 100) < ready_percent;
    end else begin
      held <= 1'b0;
      sym_ready <= 1'b0;
    end
  end

  // Check busy against the words inside once the edge has settled.
  always @(negedge clk) begin
    if (rst_n) begin
      if (busy != (expected.size() != 0)) begin
        $display("ERROR %0t: busy %b with %0d words inside", $time, busy, expected.size());
        errors++;
      end
    end else if (sym_valid) begin
      $display("ERROR %0t: sym_valid high in reset", $time);
      errors++;
    end
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("sym_out bench, seed %0d", seed);
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;

    // phases of producer and consumer rates
    for (int phase = 0; phase < 6; phase++) begin
      valid_percent = (phase % 3 == 0) ? 100 : 20 + ($urandom % 80);
      ready_percent = (phase % 3 == 1) ? 100 : 10 + ($urandom % 90);
      repeat (2000) @(posedge clk);
      $display("phase %0d: valid %0d%% ready %0d%%, %0d words checked", phase, valid_percent, ready_percent, received);
    end

    // reset in mid-traffic, away from both edges
    @(posedge clk);
    #3;
    rst_n = 1'b0;
    expected.delete();
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    valid_percent = 60;
    ready_percent = 60;
    repeat (2000) @(posedge clk);

    // drain
    valid_percent = 0;
    ready_percent = 100;
    repeat (100) @(posedge clk);
    if (expected.size() != 0) begin
      $display("ERROR: %0d words never left", expected.size());
      errors++;
    end
    if (received < 5000) begin
      $display("ERROR: only %0d words moved", received);
      errors++;
    end
    $display("%0d words checked, %0d errors", received, errors);
    if (errors == 0) $display("PASS tb_sym_out");
    else $display("FAIL tb_sym_out");
    $finish;
  end

endmodule
