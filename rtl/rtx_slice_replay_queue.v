// The replay queue keeps 64 entries in a 64x28 SRAM, with flop input and head
// registers. A push into an empty queue goes straight to the head register, so
// it can be popped in the next cycle. Otherwise the push waits in the input
// register for a free SRAM cycle, and a prefetch read refills the head.

module rtx_slice_replay_queue (
  input         clk,
  input         rst,
  input         scan_mode,
  input         push,
  input  [15:0] push_psn,
  input  [2:0]  push_retry,
  input         push_timeout,
  output        can_push,
  input         pop,
  output        head_valid,
  output [15:0] head_psn,
  output [2:0]  head_retry,
  output        head_timeout,
  output        busy
);

  reg        in_valid;
  reg [19:0] in_word;
  reg        out_valid;
  reg [19:0] out_word;
  reg        read_pending;
  reg [5:0]  write_ptr;
  reg [5:0]  read_ptr;
  reg [6:0]  stored;
  reg [6:0]  used;

  wire [19:0] push_word;
  wire        out_free;
  wire        in_to_out;
  wire        prefetch;
  wire        write_in;
  wire        push_to_out;
  wire        push_to_in;
  wire [27:0] ram_rdata;
  wire [27:0] ram_wdata;
  wire [5:0]  ram_addr;

  assign push_word = {push_timeout, push_retry, push_psn};

  // Port and bypass decisions
  assign out_free = ~out_valid & (stored == 7'd0) & ~read_pending;
  assign in_to_out = in_valid & out_free;
  assign prefetch = (stored != 7'd0) & ~out_valid & ~read_pending;
  assign write_in = in_valid & ~out_free & ~prefetch;
  assign push_to_out = push & ~in_valid & out_free;
  assign push_to_in = push & ~push_to_out;
  assign can_push = (used != 7'd64) & (~in_valid | in_to_out | write_in);

  assign head_valid = out_valid;
  assign head_psn = out_word[15:0];
  assign head_retry = out_word[18:16];
  assign head_timeout = out_word[19];

  assign busy = (used != 7'd0);

  assign ram_wdata = {8'd0, in_word};
  assign ram_addr = write_in ? write_ptr : read_ptr;

  rtx_sram_64x28 u_ram (
    .clk       (clk),
    .scan_mode (scan_mode),
    .ce        (prefetch | write_in),
    .we        (write_in),
    .addr      (ram_addr),
    .wdata     (ram_wdata),
    .rdata     (ram_rdata)
  );

  // Input register
  always @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end
    else if (push_to_in) begin
      in_valid <= 1'b1;
    end
    else if (in_to_out | write_in) begin
      in_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (push_to_in) begin
      in_word <= push_word;
    end
  end

  // Head register
  always @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end
    else if (read_pending | in_to_out | push_to_out) begin
      out_valid <= 1'b1;
    end
    else if (pop) begin
      out_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (read_pending) begin
      out_word <= ram_rdata[19:0];
    end
    else if (in_to_out) begin
      out_word <= in_word;
    end
    else if (push_to_out) begin
      out_word <= push_word;
    end
  end

  // SRAM pointers and occupancy
  always @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      write_ptr <= 6'd0;
      read_ptr <= 6'd0;
      stored <= 7'd0;
      used <= 7'd0;
    end
    else begin
      read_pending <= prefetch;
      if (write_in) begin
        write_ptr <= write_ptr + 6'd1;
      end
      if (prefetch) begin
        read_ptr <= read_ptr + 6'd1;
      end
      if (write_in) begin
        stored <= stored + 7'd1;
      end
      else if (prefetch) begin
        stored <= stored - 7'd1;
      end
      if (push & ~pop) begin
        used <= used + 7'd1;
      end
      else if (pop & ~push) begin
        used <= used - 7'd1;
      end
    end
  end

endmodule
