// tx_valid toggles from a flop that no reset reaches
module rtx_slice (core_clk, ring_clk, core_rst_n, ring_rst_n, scan_en, scan_mode, desc_credit, tx_valid, ring_out_frame);
 input core_clk;
 input ring_clk;
 input core_rst_n;
 input ring_rst_n;
 input scan_en;
 input scan_mode;
 output desc_credit;
 output tx_valid;
 output ring_out_frame;
 wire credit_n;
 wire valid_n;
 wire frame_n;
 wire zero;

 TIELOx1_ASAP7_75t_L tie (.L(zero));
 SDFHx1_ASAP7_75t_L credit (.CLK(core_clk), .D(zero), .SE(scan_en), .SI(zero), .QN(credit_n));
 INVx1_ASAP7_75t_L credit_out (.A(credit_n), .Y(desc_credit));
 SDFHx1_ASAP7_75t_L valid (.CLK(core_clk), .D(valid_n), .SE(scan_en), .SI(zero), .QN(valid_n));
 BUFx2_ASAP7_75t_L valid_out (.A(valid_n), .Y(tx_valid));
 SDFHx1_ASAP7_75t_L frame (.CLK(ring_clk), .D(zero), .SE(scan_en), .SI(zero), .QN(frame_n));
 INVx1_ASAP7_75t_L frame_out (.A(frame_n), .Y(ring_out_frame));
endmodule
