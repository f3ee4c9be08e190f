// Scan twins of the mapped flops
module DFFHQNx1_ASAP7_75t_L (input D, input CLK, output QN);
  SDFHx1_ASAP7_75t_L _TECHMAP_REPLACE_ (.D(D), .SE(1'b0), .SI(QN), .CLK(CLK), .QN(QN));
endmodule

module DFFHQNx2_ASAP7_75t_L (input D, input CLK, output QN);
  SDFHx2_ASAP7_75t_L _TECHMAP_REPLACE_ (.D(D), .SE(1'b0), .SI(QN), .CLK(CLK), .QN(QN));
endmodule

module DFFHQNx3_ASAP7_75t_L (input D, input CLK, output QN);
  SDFHx3_ASAP7_75t_L _TECHMAP_REPLACE_ (.D(D), .SE(1'b0), .SI(QN), .CLK(CLK), .QN(QN));
endmodule
