// Four slices and one cell of the top's own
module kindia_rtx (a, y);
 input a;
 output y;
 wire [3:0] n;

 rtx_slice u_slice0 (.a(a), .y(n[0]));
 rtx_slice u_slice1 (.a(n[0]), .y(n[1]));
 rtx_slice u_slice2 (.a(n[1]), .y(n[2]));
 rtx_slice u_slice3 (.a(n[2]), .y(n[3]));
 BUFx2_ASAP7_75t_R out (.A(n[3]), .Y(y));
endmodule
