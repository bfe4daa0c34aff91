// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic rst_stage1;
  logic rst_stage2;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      rst_stage1 <= 1'b0;
      rst_stage2 <= 1'b0;
    end else begin
      rst_stage1 <= 1'b1;
      rst_stage2 <= rst_stage1;
    end
  end

  // bypass in test mode so that scan controls every reset
  assign rst_out_n = test_mode ? rst_in_n : rst_stage2;

endmodule
