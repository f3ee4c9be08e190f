// Single-port SRAM, 256x64, on the kit's fakeram_256x64 macro

module rtx_sram_256x64 (
  input          clk,
  input          scan_mode,
  input          ce,
  input          we,
  input  [7:0]   addr,
  input  [63:0]  wdata,
  output [63:0]  rdata
);

  // The macro is kept idle in scan mode, since its inputs then carry chain data
  wire chip_enable;

  assign chip_enable = ce & ~scan_mode;

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
