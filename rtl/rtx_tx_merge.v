// Transmit merge of the four slice streams into tx_out.
// Each slice fills a six-entry queue at the spine end of its tx port and gets
// a credit back for every entry taken out. The queue heads are served
// round-robin into a skid buffer: the round-robin side sees only the skid
// register's state, and tx_out_ready acts only on the load enables of the
// output and skid registers.

module rtx_tx_merge (
  input          clk,
  input          gclk,
  input          rst,
  input  [3:0]   slice_valid,
  input  [263:0] slice_data,
  output [3:0]   slice_credit,
  output         tx_out_valid,
  output [127:0] tx_out_data,
  input          tx_out_ready,
  output [15:0]  tx_sent,
  output         busy
);

  integer k;

  // Merge queues
  wire [3:0]   head_valid;
  wire [263:0] head_data;
  reg  [3:0]   take;

  // Six entries per slice, one for each transmit credit. The slice holds a
  // credit for every push, so a queue is never full when one arrives.
  genvar slice;
  generate
    for (slice = 0; slice < 4; slice = slice + 1) begin : merge
      reg [65:0] entry [0:5];
      reg [2:0]  write_pointer;
      reg [2:0]  read_pointer;
      reg [2:0]  count;
      integer    e;

      always @(posedge clk) begin
        if (rst) begin
          write_pointer <= 3'd0;
          read_pointer <= 3'd0;
          count <= 3'd0;
        end
        else begin
          if (slice_valid[slice]) begin
            write_pointer <= (write_pointer == 3'd5) ? 3'd0 : write_pointer + 3'd1;
          end
          if (take[slice]) begin
            read_pointer <= (read_pointer == 3'd5) ? 3'd0 : read_pointer + 3'd1;
          end
          count <= count + {2'd0, slice_valid[slice]} - {2'd0, take[slice]};
        end
      end

      always @(posedge clk) begin
        for (e = 0; e < 6; e = e + 1) begin
          if (slice_valid[slice] && write_pointer == e[2:0]) begin
            entry[e] <= slice_data[slice*66 +: 66];
          end
        end
      end

      assign head_valid[slice] = (count != 3'd0);
      assign head_data[slice*66 +: 66] = entry[read_pointer];
    end
  endgenerate

  // Round-robin pick, while the skid register is free
  reg          skid_valid;
  reg  [67:0]  skid_data;
  reg  [1:0]   round_robin;
  reg  [1:0]   pick;
  reg  [1:0]   candidate;
  reg          pick_found;
  wire         move;
  wire [65:0]  picked;
  wire [67:0]  descriptor;

  always @(*) begin
    pick = 2'd0;
    pick_found = 1'b0;
    for (k = 0; k < 4; k = k + 1) begin
      candidate = round_robin + k[1:0];
      if (!pick_found && head_valid[candidate]) begin
        pick_found = 1'b1;
        pick = candidate;
      end
    end
  end

  assign move = pick_found & ~skid_valid;

  always @(*) begin
    take = 4'd0;
    take[pick] = move;
  end

  always @(posedge gclk) begin
    if (rst) begin
      round_robin <= 2'd0;
    end
    else if (move) begin
      round_robin <= pick + 2'd1;
    end
  end

  // Slice number goes in between path and psn
  assign picked = head_data[pick*66 +: 66];
  assign descriptor = {picked[65:45], pick, picked[44:0]};

  // Output and skid registers
  reg          out_valid;
  reg  [67:0]  out_data;
  wire         out_free;

  assign out_free = ~out_valid | tx_out_ready;

  always @(posedge gclk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end
    else if (out_free) begin
      out_valid <= skid_valid | move;
    end
  end

  always @(posedge gclk) begin
    if (rst) begin
      out_data <= 68'd0;
    end
    else if (out_free && (skid_valid || move)) begin
      out_data <= skid_valid ? skid_data : descriptor;
    end
  end

  always @(posedge gclk) begin
    if (rst) begin
      skid_valid <= 1'b0;
    end
    else if (skid_valid) begin
      skid_valid <= ~out_free;
    end
    else begin
      skid_valid <= move & ~out_free;
    end
  end

  always @(posedge gclk) begin
    if (move && !out_free) begin
      skid_data <= descriptor;
    end
  end

  assign tx_out_valid = out_valid;
  assign tx_out_data = {60'd0, out_data};

  // Credits back to the slices
  reg  [3:0]   credit;

  always @(posedge gclk) begin
    if (rst) begin
      credit <= 4'd0;
    end
    else begin
      credit <= take;
    end
  end

  assign slice_credit = credit;

  // Sent counter
  reg  [15:0]  sent_count;

  always @(posedge gclk) begin
    if (rst) begin
      sent_count <= 16'd0;
    end
    else if (out_valid && tx_out_ready) begin
      sent_count <= sent_count + 16'd1;
    end
  end

  assign tx_sent = sent_count;
  assign busy = (head_valid != 4'd0) | out_valid | skid_valid | (credit != 4'd0);

endmodule
