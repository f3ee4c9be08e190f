// One flop and a buffer
module rtx_slice (core_clk, d, q);
 input core_clk;
 input d;
 output q;
 wire n0;

 SDFHx1_ASAP7_75t_L flop (.CLK(core_clk), .D(d), .SE(1'b0), .SI(1'b0), .QN(n0));
 BUFx2_ASAP7_75t_L out (.A(n0), .Y(q));
endmodule
