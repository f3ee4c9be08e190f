// Reset synchronizer: active-low pin in, synchronous active-high reset out

module rtx_reset_sync (
  input  clk,
  input  rst_n_pin,
  input  scan_mode,
  output rst
);

  reg stage1;
  reg stage2;

  always @(posedge clk) begin
    stage1 <= ~rst_n_pin;
    stage2 <= stage1;
  end

  // In scan mode the pin drives the reset directly, so that test patterns
  // control it without depending on the two chain flops above.
  assign rst = scan_mode ? ~rst_n_pin : stage2;

endmodule
