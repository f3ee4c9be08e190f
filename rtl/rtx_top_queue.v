// Four-entry queue at the spine end of a slice stream

module rtx_top_queue #(
  parameter WIDTH = 9
) (
  input              clk,
  input              rst,
  input              push,
  input  [WIDTH-1:0] push_data,
  input              pop,
  output             head_valid,
  output [WIDTH-1:0] head_data
);

  reg [WIDTH-1:0] entry0;
  reg [WIDTH-1:0] entry1;
  reg [WIDTH-1:0] entry2;
  reg [WIDTH-1:0] entry3;
  reg [1:0]       write_pointer;
  reg [1:0]       read_pointer;
  reg [2:0]       count;
  reg [WIDTH-1:0] head;

  // The producer holds a credit or an open-request limit, so a push never
  // finds the queue full. A pop moves only the read pointer, which keeps the
  // late pop decision off the entry registers.
  always @(posedge clk) begin
    if (rst) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
    end
    else begin
      write_pointer <= write_pointer + {1'b0, push};
      read_pointer <= read_pointer + {1'b0, pop};
      count <= count + {2'd0, push} - {2'd0, pop};
    end
  end

  always @(posedge clk) begin
    if (push && write_pointer == 2'd0) begin
      entry0 <= push_data;
    end
  end

  always @(posedge clk) begin
    if (push && write_pointer == 2'd1) begin
      entry1 <= push_data;
    end
  end

  always @(posedge clk) begin
    if (push && write_pointer == 2'd2) begin
      entry2 <= push_data;
    end
  end

  always @(posedge clk) begin
    if (push && write_pointer == 2'd3) begin
      entry3 <= push_data;
    end
  end

  always @(*) begin
    case (read_pointer)
      2'd0: head = entry0;
      2'd1: head = entry1;
      2'd2: head = entry2;
      default: head = entry3;
    endcase
  end

  assign head_valid = count != 3'd0;
  assign head_data = head;

endmodule
