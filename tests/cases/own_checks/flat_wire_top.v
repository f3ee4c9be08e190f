// Four slices in a row and a reserved input
module kindia_rtx (core_clk, d, q, reserved);
 input core_clk;
 input d;
 input [1:0] reserved;
 output q;
 wire [2:0] n;

 rtx_slice u_slice0 (.core_clk(core_clk), .d(d), .q(n[0]));
 rtx_slice u_slice1 (.core_clk(core_clk), .d(n[0]), .q(n[1]));
 rtx_slice u_slice2 (.core_clk(core_clk), .d(n[1]), .q(n[2]));
 rtx_slice u_slice3 (.core_clk(core_clk), .d(n[2]), .q(q));
endmodule
