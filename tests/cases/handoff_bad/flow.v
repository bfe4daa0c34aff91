module blencathra_eq (clk_core);
 input clk_core;

endmodule
