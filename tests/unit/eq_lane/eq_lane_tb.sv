// Equalizer lane bench

module eq_lane_tb;

  logic        clk;
  logic        rst_n;
  logic        in_valid;
  logic        in_first;
  logic        in_last;
  logic [31:0] x;
  logic [31:0] tap_word;
  logic [49:0] tap;
  logic        y_valid;
  logic [31:0] y;

  eq_lane u_lane (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (in_valid),
    .in_first (in_first),
    .in_last  (in_last),
    .tap      (tap),
    .x        (x),
    .y_valid  (y_valid),
    .y        (y)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Form c, c + d and d - c one cycle behind the sample, as the window generator does
  logic [15:0] tap_real;
  logic [15:0] tap_imag;

  assign tap_real = tap_word[31:16];
  assign tap_imag = tap_word[15:0];

  always @(posedge clk) begin
    tap <= {tap_real, {tap_real[15], tap_real} + {tap_imag[15], tap_imag}, {tap_imag[15], tap_imag} - {tap_real[15], tap_real}};
  end

  // Results, each five cycles after the last term of its batch
  localparam int LANE_LATENCY = 5;

  int cycle;
  int errors;
  int results;
  int last_terms [$];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      if (in_valid && in_last) begin
        last_terms.push_back(cycle);
      end
      if (y_valid) begin
        if (last_terms.size() == 0) begin
          $display("ERROR result without a last term at cycle %0d", cycle);
          errors++;
        end else begin
          int last_cycle;
          last_cycle = last_terms.pop_front();
          if (cycle - last_cycle != LANE_LATENCY) begin
            $display("ERROR result %0d cycles after the last term, expected %0d", cycle - last_cycle, LANE_LATENCY);
            errors++;
          end
        end
        $display("Y %08x", y);
        results++;
      end
    end
  end

  // Drive one term per cycle from the vector file: control, sample, tap
  logic [31:0] terms [];
  string       case_dir;
  int          count;
  int          handle;

  initial begin
    if (!$value$plusargs("dir=%s", case_dir)) begin
      $fatal(1, "no +dir");
    end
    handle = $fopen({case_dir, "/terms.txt"}, "r");
    if (handle == 0) begin
      $fatal(1, "no terms.txt");
    end
    void'($fscanf(handle, "%d", count));
    terms = new[3 * count];
    for (int i = 0; i < 3 * count; i++) begin
      void'($fscanf(handle, "%h", terms[i]));
    end
    $fclose(handle);
    $display("CASE %s terms %0d", case_dir, count);

    cycle = 0;
    errors = 0;
    results = 0;
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_first = 1'b0;
    in_last = 1'b0;
    x = '0;
    tap_word = '0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    for (int i = 0; i < count; i++) begin
      @(posedge clk);
      in_valid <= terms[3*i][2];
      in_first <= terms[3*i][1];
      in_last <= terms[3*i][0];
      x <= terms[3*i+1];
      tap_word <= terms[3*i+2];
    end
    @(posedge clk);
    in_valid <= 1'b0;
    in_first <= 1'b0;
    in_last <= 1'b0;
    repeat (10) @(posedge clk);
    if (last_terms.size() != 0) begin
      $display("ERROR %0d batches without a result", last_terms.size());
      errors++;
    end
    $display("END results %0d errors %0d", results, errors);
    $finish;
  end

endmodule
