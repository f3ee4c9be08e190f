// Simulation model of the fakeram7_64x28 macro: plain writes, registered reads

module fakeram7_64x28 (
  output reg [27:0]  rd_out,
  input      [5:0]   addr_in,
  input              we_in,
  input      [27:0]  wd_in,
  input              clk,
  input              ce_in
);

  reg [27:0] mem [0:63];

  // A write replaces the whole word. Read data is only defined after a read
  // access and until the next edge, so every other edge leaves it unknown.
  always @(posedge clk) begin
    if (ce_in & we_in) begin
      mem[addr_in] <= wd_in;
    end
    if (ce_in & ~we_in) begin
      rd_out <= mem[addr_in];
    end
    else begin
      rd_out <= {28{1'bx}};
    end
  end

endmodule
