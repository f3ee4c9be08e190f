// Proof stand-in for the replay queue's SRAM wrapper: only the pins that can
// change the memory's contents or its read data reach the blackbox
module rtx_sram_64x28 (
  input          clk,
  input          scan_mode,
  input          ce,
  input          we,
  input  [5:0]   addr,
  input  [27:0]  wdata,
  output [27:0]  rdata
);
  wire enable = ce & ~scan_mode;
  proof_ram_64x28 u_macro (
    .ce    (enable),
    .we    (enable & we),
    .addr  (enable ? addr : 6'd0),
    .wdata ((enable & we) ? wdata : 28'd0),
    .rdata (rdata)
  );
endmodule

(* blackbox *)
module proof_ram_64x28 (
  input         ce,
  input         we,
  input  [5:0]  addr,
  input  [27:0] wdata,
  output [27:0] rdata
);
endmodule
