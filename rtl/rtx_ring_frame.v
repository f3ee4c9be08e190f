// Frame engine of a configuration ring node, shared by the top and slices.
// Each byte is registered once, so a node delays the ring by exactly one ring
// cycle. A frame starts only after a cycle with the frame flag low, and its
// header tells us whether this node handles it (hop 0, done clear). A read
// then replaces byte 2 and a write updates the addressed register.

module rtx_ring_frame (
  input        clk,
  input        rst,
  input  [7:0] in_data,
  input        in_frame,
  output [7:0] out_data,
  output       out_frame,
  output [7:0] reg_address,
  output       reg_write,
  output [7:0] reg_write_data,
  input  [7:0] reg_read_data
);

  localparam IDLE    = 2'd0;
  localparam ADDRESS = 2'd1;
  localparam DATA    = 2'd2;

  reg [1:0] position;
  reg       frame_before;
  reg       handled;
  reg       write_frame;
  reg [7:0] address;
  reg [7:0] data_q;
  reg       frame_q;

  // Byte decode
  wire       header_byte;
  wire       address_byte;
  wire       data_byte;
  wire [2:0] hop;
  wire       done;
  wire       addressed_here;
  wire [7:0] header_out;
  wire [7:0] data_out;

  assign header_byte = in_frame & ~frame_before & (position == IDLE);
  assign address_byte = in_frame & (position == ADDRESS);
  assign data_byte = in_frame & (position == DATA);

  assign hop = in_data[7:5];
  assign done = in_data[3];
  assign addressed_here = ~done & (hop == 3'd0);

  assign header_out = done ? in_data : (addressed_here ? {in_data[7:4], 1'b1, in_data[2:0]} : {hop - 3'd1, in_data[4:0]});
  assign data_out = (handled & ~write_frame) ? reg_read_data : in_data;

  // Frame position. The flag history resets high, so that the tail of a frame
  // cut by a ring reset is never taken for a new header.
  always @(posedge clk) begin
    if (rst) begin
      position <= IDLE;
      frame_before <= 1'b1;
    end
    else begin
      frame_before <= in_frame;
      if (header_byte) begin
        position <= ADDRESS;
      end
      else if (address_byte) begin
        position <= DATA;
      end
      else begin
        position <= IDLE;
      end
    end
  end

  // Header and address of the frame in flight
  always @(posedge clk) begin
    if (rst) begin
      handled <= 1'b0;
      write_frame <= 1'b0;
    end
    else if (header_byte) begin
      handled <= addressed_here;
      write_frame <= in_data[4];
    end
  end

  always @(posedge clk) begin
    if (address_byte) begin
      address <= in_data;
    end
  end

  // Output byte, one ring cycle behind the input. Bytes outside a recognized
  // frame (the tail of a frame cut by a reset, or a frame longer than three
  // bytes) leave with the frame flag low.
  always @(posedge clk) begin
    if (rst) begin
      frame_q <= 1'b0;
      data_q <= 8'd0;
    end
    else if (header_byte) begin
      frame_q <= 1'b1;
      data_q <= header_out;
    end
    else if (address_byte) begin
      frame_q <= 1'b1;
      data_q <= in_data;
    end
    else if (data_byte) begin
      frame_q <= 1'b1;
      data_q <= data_out;
    end
    else begin
      frame_q <= 1'b0;
      data_q <= 8'd0;
    end
  end

  assign out_data = data_q;
  assign out_frame = frame_q;

  // Register port
  assign reg_address = address;
  assign reg_write = data_byte & handled & write_frame;
  assign reg_write_data = in_data;

endmodule
