// Clock gates and reset synchronizers

module clk_ctrl (
  input  logic clk_core,
  input  logic clk_smp,
  input  logic clk_reg,
  input  logic rst_core_n,
  input  logic rst_smp_n,
  input  logic rst_reg_n,
  input  logic test_mode,
  input  logic scan_en,
  output logic core_rst_n,
  output logic smp_side_rst_n,
  output logic core_side_smp_rst_n,
  output logic reg_rst_n,
  output logic reg_side_core_rst_n,
  output logic core_side_reg_rst_n,
  input  logic eq_clock_request,
  input  logic out_clock_request,
  input  logic rgn_clock_request,
  input  logic slv_clock_request,
  output logic clk_eq,
  output logic clk_out,
  output logic clk_rgn,
  output logic clk_slv
);

  // core domain
  reset_sync u_core_rst (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_core_side_smp_rst (
    .clk       (clk_core),
    .rst_in_n  (rst_smp_n),
    .test_mode (test_mode),
    .rst_out_n (core_side_smp_rst_n)
  );

  reset_sync u_core_side_reg_rst (
    .clk       (clk_core),
    .rst_in_n  (rst_reg_n),
    .test_mode (test_mode),
    .rst_out_n (core_side_reg_rst_n)
  );

  // sample domain
  logic smp_own_rst_n;
  logic smp_core_rst_n;

  reset_sync u_smp_rst (
    .clk       (clk_smp),
    .rst_in_n  (rst_smp_n),
    .test_mode (test_mode),
    .rst_out_n (smp_own_rst_n)
  );

  reset_sync u_smp_side_core_rst (
    .clk       (clk_smp),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (smp_core_rst_n)
  );

  // Hold the FIFO write side in reset while either side is in reset, so that both pointers restart together.
  assign smp_side_rst_n = smp_own_rst_n & smp_core_rst_n;

  // register domain
  reset_sync u_reg_rst (
    .clk       (clk_reg),
    .rst_in_n  (rst_reg_n),
    .test_mode (test_mode),
    .rst_out_n (reg_rst_n)
  );

  reset_sync u_reg_side_core_rst (
    .clk       (clk_reg),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (reg_side_core_rst_n)
  );

  // gate enables on the ungated branch
  logic eq_enable;
  logic out_enable;
  logic rgn_enable;
  logic slv_enable;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      eq_enable  <= 1'b0;
      out_enable <= 1'b0;
      rgn_enable <= 1'b0;
      slv_enable <= 1'b0;
    end else begin
      eq_enable  <= eq_clock_request;
      out_enable <= out_clock_request;
      rgn_enable <= rgn_clock_request;
      slv_enable <= slv_clock_request;
    end
  end

  // root gates
  clock_gate u_eq_gate (
    .clk         (clk_core),
    .enable      (eq_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_eq)
  );

  clock_gate u_out_gate (
    .clk         (clk_core),
    .enable      (out_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_out)
  );

  clock_gate u_rgn_gate (
    .clk         (clk_core),
    .enable      (rgn_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_rgn)
  );

  clock_gate u_slv_gate (
    .clk         (clk_core),
    .enable      (slv_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_slv)
  );

endmodule
