// Two short chains; the second flop of chain 0 has no clock
module rtx_slice (core_clk, ring_clk, scan_en, scan_mode, scan_in, scan_out);
 input core_clk;
 input ring_clk;
 input scan_en;
 input scan_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;
 wire n0;
 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire stuck;

 TIELOx1_ASAP7_75t_L tie (.L(stuck));
 BUFx2_ASAP7_75t_L in_buffer (.A(scan_in[0]), .Y(n0));
 SDFHx1_ASAP7_75t_L \core.a  (.CLK(core_clk), .D(n3), .SE(scan_en), .SI(n0), .QN(n1));
 SDFHx1_ASAP7_75t_L \core.b  (.CLK(stuck), .D(n1), .SE(scan_en), .SI(n1), .QN(n2));
 SDFHx1_ASAP7_75t_L \core.c  (.CLK(core_clk), .D(n2), .SE(scan_en), .SI(n2), .QN(scan_out[0]));
 SDFHx1_ASAP7_75t_L \ring.a  (.CLK(ring_clk), .D(n4), .SE(scan_en), .SI(scan_in[1]), .QN(n3));
 SDFHx1_ASAP7_75t_L \ring.b  (.CLK(ring_clk), .D(n3), .SE(scan_en), .SI(n3), .QN(n4));
 BUFx2_ASAP7_75t_L out_buffer (.A(n4), .Y(scan_out[1]));
endmodule
