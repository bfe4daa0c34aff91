// Gated clock pulse counter

module clock_gate_probe (
  input wire gated_clk
);

  int group = -1;

  // register with the group that the instance path names
  initial begin
    group = clock_gate_pulses::group_of($sformatf("%m"));
    if (group < 0) begin
      clock_gate_pulses::strays++;
      $display("clock gate %m belongs to no group");
    end else begin
      clock_gate_pulses::probes[group]++;
    end
  end

  always @(posedge gated_clk) begin
    if (group >= 0) begin
      clock_gate_pulses::pulses[group]++;
    end
  end

endmodule
