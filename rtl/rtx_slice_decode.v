// One-hot decoder with enable, built from two predecoded halves of the index

module rtx_slice_decode #(
  parameter WIDTH = 10
) (
  input                     enable,
  input  [WIDTH-1:0]        index,
  output [(1<<WIDTH)-1:0]   select
);

  localparam LOW = WIDTH / 2;
  localparam HIGH = WIDTH - LOW;

  wire [(1<<LOW)-1:0]  low_select;
  wire [(1<<HIGH)-1:0] high_select;

  genvar i;
  generate
    for (i = 0; i < (1 << LOW); i = i + 1) begin : g_low
      assign low_select[i] = (index[LOW-1:0] == i);
    end
    for (i = 0; i < (1 << HIGH); i = i + 1) begin : g_high
      assign high_select[i] = enable & (index[WIDTH-1:LOW] == i);
    end
    for (i = 0; i < (1 << WIDTH); i = i + 1) begin : g_out
      assign select[i] = high_select[i >> LOW] & low_select[i & ((1 << LOW) - 1)];
    end
  endgenerate

endmodule
