// Four-entry flop queue for the descriptor and feedback intake

module rtx_slice_fifo #(
  parameter WIDTH = 41
) (
  input              clk,
  input              rst,
  input              push,
  input  [WIDTH-1:0] push_data,
  input              pop,
  output             head_valid,
  output [WIDTH-1:0] head_data
);

  reg [WIDTH-1:0] entry [0:3];
  reg [1:0]       write_ptr;
  reg [1:0]       read_ptr;
  reg [2:0]       used;

  assign head_valid = (used != 3'd0);
  assign head_data = entry[read_ptr];

  // Storage, no reset
  always @(posedge clk) begin
    if (push) begin
      entry[write_ptr] <= push_data;
    end
  end

  // Pointers
  always @(posedge clk) begin
    if (rst) begin
      write_ptr <= 2'd0;
      read_ptr <= 2'd0;
      used <= 3'd0;
    end
    else begin
      if (push) begin
        write_ptr <= write_ptr + 2'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 2'd1;
      end
      if (push & ~pop) begin
        used <= used + 3'd1;
      end
      else if (pop & ~push) begin
        used <= used - 3'd1;
      end
    end
  end

endmodule
