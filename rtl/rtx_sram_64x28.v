// Single-port SRAM, 64x28, on the kit's fakeram7_64x28 macro

module rtx_sram_64x28 (
  input          clk,
  input          scan_mode,
  input          ce,
  input          we,
  input  [5:0]   addr,
  input  [27:0]  wdata,
  output [27:0]  rdata
);

  // The macro is kept idle in scan mode, since its inputs then carry chain data
  wire chip_enable;

  assign chip_enable = ce & ~scan_mode;

  fakeram7_64x28 u_macro (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
