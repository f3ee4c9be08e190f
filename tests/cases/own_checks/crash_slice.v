// A cell that no library has
module rtx_slice (core_clk, tx_valid);
 input core_clk;
 output tx_valid;

 NOSUCHCELL_ASAP7_75t_L stray (.A(core_clk), .Y(tx_valid));
endmodule
