// The outstanding count table keeps 16 8-bit counts per destination in two
// banks (bank = dest[0]) of two 256x64 macros each, used together as one
// 128-bit row. Every op in flight keeps its row in a holder that snoops each
// write to the bank, and retirements gather their decrements in a pending row
// per bank, which moves to a write buffer when a retirement needs another row.
// We take the newest value of a row from the pending row, else the write
// buffer, else the holder, so no update is lost on back-to-back hits.

module rtx_slice_count (
  input          clk,
  input          rst,
  input          scan_mode,
  output         init_done,
  input          alloc_valid,
  input  [1:0]   alloc_slot,
  input  [8:0]   alloc_dest,
  output [3:0]   row_ready,
  input  [1:0]   sum_slot,
  output [127:0] sum_row,
  input          write_valid,
  input  [1:0]   write_slot,
  input  [3:0]   write_path,
  input          write_replay,
  input  [3:0]   write_old_path,
  input  [1:0]   retire_valid,
  input  [15:0]  retire_row,
  input  [7:0]   retire_path,
  output [1:0]   retire_ready,
  output         busy
);

  // Init walk
  reg       walking;
  reg [7:0] walk_row;

  // Op row holders
  reg [3:0]   holder_valid;
  reg [3:0]   holder_need;
  reg [3:0]   holder_reading;
  reg [3:0]   holder_have;
  reg [3:0]   holder_bank;
  reg [7:0]   holder_row [0:3];
  reg [127:0] holder_data [0:3];

  // Pending rows and write buffers, one each per bank
  wire [1:0]   pend_valid;
  wire [1:0]   pend_loading;
  wire [1:0]   pend_dirty;
  wire [7:0]   pend_tag [0:1];
  wire [127:0] pend_data [0:1];
  wire [1:0]   buffer_valid;
  wire [7:0]   buffer_tag [0:1];
  wire [127:0] buffer_data [0:1];

  // Per-bank write seen by every snooper
  wire [1:0]   bank_write;
  wire [7:0]   bank_write_row [0:1];
  wire [127:0] bank_write_data [0:1];
  wire [127:0] bank_rdata [0:1];
  wire [1:0]   holder_read_any;
  wire [1:0]   holder_read_index [0:1];

  wire         write_bank;
  wire [7:0]   write_row;
  wire [127:0] write_newest;
  wire [127:0] write_row_data;

  integer h;

  assign init_done = ~walking;
  assign row_ready = holder_have;

  // Newest value of a holder's row
  function [127:0] newest;
    input         bank;
    input [7:0]   row;
    input [127:0] holder;
    input [1:0]   p_valid;
    input [7:0]   p_tag0;
    input [7:0]   p_tag1;
    input [127:0] p_data0;
    input [127:0] p_data1;
    input [1:0]   b_valid;
    input [7:0]   b_tag0;
    input [7:0]   b_tag1;
    input [127:0] b_data0;
    input [127:0] b_data1;
    begin
      if (bank == 1'b0) begin
        if (p_valid[0] & (p_tag0 == row)) begin
          newest = p_data0;
        end
        else if (b_valid[0] & (b_tag0 == row)) begin
          newest = b_data0;
        end
        else begin
          newest = holder;
        end
      end
      else begin
        if (p_valid[1] & (p_tag1 == row)) begin
          newest = p_data1;
        end
        else if (b_valid[1] & (b_tag1 == row)) begin
          newest = b_data1;
        end
        else begin
          newest = holder;
        end
      end
    end
  endfunction

  assign sum_row = newest(holder_bank[sum_slot], holder_row[sum_slot], holder_data[sum_slot],
                          pend_valid, pend_tag[0], pend_tag[1], pend_data[0], pend_data[1],
                          buffer_valid, buffer_tag[0], buffer_tag[1], buffer_data[0], buffer_data[1]);

  // Op write data
  assign write_bank = holder_bank[write_slot];
  assign write_row = holder_row[write_slot];
  assign write_newest = newest(write_bank, write_row, holder_data[write_slot],
                               pend_valid, pend_tag[0], pend_tag[1], pend_data[0], pend_data[1],
                               buffer_valid, buffer_tag[0], buffer_tag[1], buffer_data[0], buffer_data[1]);

  genvar p;
  generate
    for (p = 0; p < 16; p = p + 1) begin : g_lane
      wire [7:0] lane;
      wire       up;
      wire       down;

      assign lane = write_newest[8*p+7:8*p];
      assign up = (write_path == p);
      assign down = write_replay & (write_old_path == p);
      assign write_row_data[8*p+7:8*p] = up ? lane + 8'd1 :
                                         down ? lane - 8'd1 :
                                         lane;
    end
  endgenerate

  genvar b;
  genvar q;
  generate
    for (b = 0; b < 2; b = b + 1) begin : g_bank
      reg          p_valid;
      reg          p_loading;
      reg          p_dirty;
      reg [7:0]    p_tag;
      reg [127:0]  p_data;
      reg          w_valid;
      reg [7:0]    w_tag;
      reg [127:0]  w_data;
      wire         op_write;
      wire         read_0;
      wire         read_1;
      wire         read_2;
      wire         read_3;
      wire         holder_read;
      wire [7:0]   holder_read_row;
      wire         retire_here;
      wire [7:0]   ret_row;
      wire [3:0]   ret_path;
      wire         pend_hit;
      wire         need_switch;
      wire         load_request;
      wire         buffer_write;
      wire         load_read;
      wire         flush;
      wire         op_on_pend;
      wire         capture;
      wire         apply;
      wire         ram_ce;
      wire         ram_we;
      wire [7:0]   ram_addr;
      wire [127:0] ram_wdata;
      wire [127:0] pend_source;
      wire [127:0] pend_next;

      assign op_write = write_valid & (write_bank == b);

      // Oldest-index holder waiting for its read
      assign read_0 = holder_need[0] & (holder_bank[0] == b);
      assign read_1 = holder_need[1] & (holder_bank[1] == b);
      assign read_2 = holder_need[2] & (holder_bank[2] == b);
      assign read_3 = holder_need[3] & (holder_bank[3] == b);
      assign holder_read = ~walking & ~op_write & (read_0 | read_1 | read_2 | read_3);
      assign holder_read_index[b] = read_0 ? 2'd0 : read_1 ? 2'd1 : read_2 ? 2'd2 : 2'd3;
      assign holder_read_row = holder_row[holder_read_index[b]];
      assign holder_read_any[b] = holder_read;

      // Retirement against the pending row
      assign retire_here = retire_valid[b];
      assign ret_row = retire_row[8*b+7:8*b];
      assign ret_path = retire_path[4*b+3:4*b];
      assign pend_hit = pend_valid[b] & (pend_tag[b] == ret_row);
      assign need_switch = retire_here & ~pend_hit & ~pend_loading[b];
      assign load_request = need_switch & ~(buffer_valid[b] & (buffer_tag[b] == ret_row)) &
                            (~pend_valid[b] | ~pend_dirty[b] | ~buffer_valid[b]);

      // Port order: walk, op write, holder read, buffer write, pending load, idle flush
      assign buffer_write = buffer_valid[b] & ~walking & ~op_write & ~holder_read;
      assign load_read = load_request & ~walking & ~op_write & ~holder_read & ~buffer_write;
      assign flush = pend_valid[b] & pend_dirty[b] & ~buffer_valid[b] & ~need_switch & ~walking &
                     ~op_write & ~holder_read;

      assign ram_ce = walking | op_write | holder_read | buffer_write | load_read | flush;
      assign ram_we = walking | op_write | buffer_write | flush;
      assign ram_addr = walking ? walk_row :
                        op_write ? write_row :
                        holder_read ? holder_read_row :
                        buffer_write ? buffer_tag[b] :
                        load_read ? ret_row :
                        pend_tag[b];
      assign ram_wdata = walking ? 128'd0 :
                         op_write ? write_row_data :
                         buffer_write ? buffer_data[b] :
                         pend_data[b];

      assign bank_write[b] = op_write | buffer_write | flush;
      assign bank_write_row[b] = ram_addr;
      assign bank_write_data[b] = ram_wdata;

      rtx_sram_256x64 u_ram_low (
        .clk       (clk),
        .scan_mode (scan_mode),
        .ce        (ram_ce),
        .we        (ram_we),
        .addr      (ram_addr),
        .wdata     (ram_wdata[63:0]),
        .rdata     (bank_rdata[b][63:0])
      );

      rtx_sram_256x64 u_ram_high (
        .clk       (clk),
        .scan_mode (scan_mode),
        .ce        (ram_ce),
        .we        (ram_we),
        .addr      (ram_addr),
        .wdata     (ram_wdata[127:64]),
        .rdata     (bank_rdata[b][127:64])
      );

      // Pending row update. An op write to the pending row already holds its
      // decrements, so it replaces the row and leaves it clean. We hold back a
      // retirement in that cycle, so that it never stacks on the op's delta.
      assign capture = pend_loading[b];
      assign op_on_pend = op_write & (write_row == pend_tag[b]) & (pend_valid[b] | capture);
      assign apply = retire_here & ~op_on_pend & (pend_tag[b] == ret_row) & (pend_valid[b] | capture);
      assign retire_ready[b] = apply;
      assign pend_source = capture ? bank_rdata[b] : pend_data[b];

      for (q = 0; q < 16; q = q + 1) begin : g_pend_lane
        wire dec;

        assign dec = apply & (ret_path == q);
        assign pend_next[8*q+7:8*q] = pend_source[8*q+7:8*q] - {7'd0, dec};
      end

      always @(posedge clk) begin
        if (rst) begin
          p_valid <= 1'b0;
          p_loading <= 1'b0;
          p_dirty <= 1'b0;
        end
        else begin
          p_loading <= load_read;
          if (load_read) begin
            p_valid <= 1'b0;
          end
          else if (capture) begin
            p_valid <= 1'b1;
          end
          if (load_read) begin
            p_dirty <= 1'b0;
          end
          else if (op_on_pend) begin
            p_dirty <= 1'b0;
          end
          else if (apply) begin
            p_dirty <= 1'b1;
          end
          else if (flush) begin
            p_dirty <= 1'b0;
          end
        end
      end

      always @(posedge clk) begin
        if (load_read) begin
          p_tag <= ret_row;
        end
        if (op_on_pend) begin
          p_data <= write_row_data;
        end
        else if (capture | apply) begin
          p_data <= pend_next;
        end
      end

      // Write buffer takes a dirty pending row evicted by a load
      always @(posedge clk) begin
        if (rst) begin
          w_valid <= 1'b0;
        end
        else if (load_read & p_valid & p_dirty) begin
          w_valid <= 1'b1;
        end
        else if (buffer_write) begin
          w_valid <= 1'b0;
        end
        else if (op_write & (write_row == w_tag)) begin
          w_valid <= 1'b0;
        end
      end

      always @(posedge clk) begin
        if (load_read & p_valid & p_dirty) begin
          w_tag <= p_tag;
          w_data <= p_data;
        end
      end

      assign pend_valid[b] = p_valid;
      assign pend_loading[b] = p_loading;
      assign pend_dirty[b] = p_dirty;
      assign pend_tag[b] = p_tag;
      assign pend_data[b] = p_data;
      assign buffer_valid[b] = w_valid;
      assign buffer_tag[b] = w_tag;
      assign buffer_data[b] = w_data;
    end
  endgenerate

  // Init walk clears both banks in parallel
  always @(posedge clk) begin
    if (rst) begin
      walking <= 1'b1;
      walk_row <= 8'd0;
    end
    else if (walking) begin
      walk_row <= walk_row + 8'd1;
      if (walk_row == 8'd255) begin
        walking <= 1'b0;
      end
    end
  end

  // Holder state
  always @(posedge clk) begin
    if (rst) begin
      holder_valid <= 4'd0;
      holder_need <= 4'd0;
      holder_reading <= 4'd0;
      holder_have <= 4'd0;
    end
    else begin
      for (h = 0; h < 4; h = h + 1) begin
        if (alloc_valid & (alloc_slot == h)) begin
          holder_valid[h] <= 1'b1;
          holder_need[h] <= 1'b1;
          holder_reading[h] <= 1'b0;
          holder_have[h] <= 1'b0;
        end
        else if (write_valid & (write_slot == h)) begin
          holder_valid[h] <= 1'b0;
          holder_have[h] <= 1'b0;
        end
        else begin
          if (holder_need[h] & holder_read_any[holder_bank[h]] & (holder_read_index[holder_bank[h]] == h)) begin
            holder_need[h] <= 1'b0;
            holder_reading[h] <= 1'b1;
          end
          if (holder_reading[h]) begin
            holder_reading[h] <= 1'b0;
            holder_have[h] <= 1'b1;
          end
        end
      end
    end
  end

  // Holder data
  always @(posedge clk) begin
    for (h = 0; h < 4; h = h + 1) begin
      if (alloc_valid & (alloc_slot == h)) begin
        holder_bank[h] <= alloc_dest[0];
        holder_row[h] <= alloc_dest[8:1];
      end
      if (bank_write[holder_bank[h]] & (bank_write_row[holder_bank[h]] == holder_row[h])) begin
        holder_data[h] <= bank_write_data[holder_bank[h]];
      end
      else if (holder_reading[h]) begin
        holder_data[h] <= bank_rdata[holder_bank[h]];
      end
    end
  end

  assign busy = walking | (|holder_valid) | (|pend_loading) | (|pend_dirty) | (|buffer_valid);

endmodule
