module blencathra_eq (clk_core,
    clk_reg,
    clk_smp,
    est_data);
 input clk_core;
 input clk_reg;
 input clk_smp;
 input [31:0] est_data;

 wire net1;

endmodule
