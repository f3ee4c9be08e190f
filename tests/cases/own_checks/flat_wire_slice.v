// One flop and a buffer, a clock-tree dummy load and a spare output
module rtx_slice (core_clk, d, q);
 input core_clk;
 input d;
 output q;
 wire n0;
 wire spare_out;

 SDFHx1_ASAP7_75t_L flop (.CLK(core_clk), .D(d), .SE(1'b0), .SI(1'b0), .QN(n0));
 BUFx2_ASAP7_75t_L out (.A(n0), .Y(q));
 INVx2_ASAP7_75t_L clkload0 (.A(core_clk));
 INVx2_ASAP7_75t_L spare (.A(d), .Y(spare_out));
endmodule
