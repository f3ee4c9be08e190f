// Three of four cells in SLVT
module rtx_slice (a, y);
 input a;
 output y;
 wire n0;
 wire n1;
 wire n2;

 BUFx2_ASAP7_75t_SL b0 (.A(a), .Y(n0));
 BUFx2_ASAP7_75t_SL b1 (.A(n0), .Y(n1));
 BUFx2_ASAP7_75t_SL b2 (.A(n1), .Y(n2));
 BUFx2_ASAP7_75t_L b3 (.A(n2), .Y(y));
endmodule
