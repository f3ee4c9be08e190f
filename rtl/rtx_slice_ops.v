// Op scheduler and op tracking. A transmit operation (a replay or failed
// report ahead of a new packet) starts when the slice holds four cycles of
// start allowance and a transmit credit, and never in the cycle after another
// start. The allowance gains a cycle each cycle up to LEAD_LIMIT, so the
// long-run rate stays one start in four cycles, while a slice that fell
// behind makes up to four starts back. A new packet or replay holds one of
// four op slots while it waits for its path-quality row and count row. We
// select the slots in order, at most one every other cycle, and an op on the
// count row of the op selected just before it waits four cycles from that
// selection, so that the earlier op's count write reaches its row holder.

module rtx_slice_ops (
  input          clk,
  input          rst,
  input          ready,
  input          intake_valid,
  input  [40:0]  intake_data,
  output         intake_pop,
  input          window_full,
  input  [15:0]  next_psn,
  output         alloc,
  input          offer_replay,
  input          offer_failed,
  input  [15:0]  offer_psn,
  input  [63:0]  offer_entry,
  output         offer_start,
  input          inject_free,
  output         inject_valid,
  output [15:0]  inject_psn,
  input          offer_timeout,
  output         set_valid,
  output [15:0]  set_psn,
  output         clear_valid,
  output [15:0]  clear_psn,
  input  [15:0]  query_psn,
  output         query_hit,
  output         pq_req_valid,
  output [8:0]   pq_req_dest,
  input          pq_rsp_valid,
  input  [127:0] pq_rsp_data,
  output         count_alloc,
  output [1:0]   count_alloc_slot,
  output [8:0]   count_alloc_dest,
  input  [3:0]   row_ready,
  output [1:0]   sum_slot,
  input  [127:0] sum_row,
  output         count_write,
  output [1:0]   count_write_slot,
  output [3:0]   count_write_path,
  output         count_write_replay,
  output [3:0]   count_write_old_path,
  output         entry_write,
  output [15:0]  entry_write_psn,
  output [63:0]  entry_write_data,
  input  [12:0]  now_time,
  output         written_valid,
  output [15:0]  written_psn,
  output         tx_valid,
  output [65:0]  tx_data,
  input          tx_credit,
  input  [15:0]  check_psn,
  output         check_hit,
  output         nack_event,
  output         timeout_event,
  output         sent_new_event,
  output         sent_replay_event,
  output         failed_event,
  output         busy
);

  // Op slots
  reg [3:0]   slot_valid;
  reg [3:0]   slot_replay;
  reg [3:0]   slot_scored;
  reg [3:0]   slot_summed;
  reg [15:0]  slot_psn [0:3];
  reg [15:0]  slot_qp [0:3];
  reg [8:0]   slot_dest [0:3];
  reg [15:0]  slot_handle [0:3];
  reg [3:0]   slot_old_path [0:3];
  reg [2:0]   slot_retry [0:3];
  reg [127:0] slot_score [0:3];
  reg [1:0]   alloc_ptr;
  reg [1:0]   rsp_ptr;
  reg [1:0]   sum_ptr;

  reg [4:0]  start_lead;
  reg        start_recent;
  reg [1:0]  sum_age;
  reg [8:0]  sum_last_dest;
  reg [2:0]  tx_credits;
  reg        req_valid;
  reg [8:0]  req_dest;
  reg        failed_valid;
  reg [65:0] failed_word;
  reg        out_valid;
  reg [65:0] out_word;
  reg        write_valid;
  reg [1:0]  write_slot;
  reg [3:0]  write_path;

  wire        can_start;
  wire        slot_free;
  wire        start_replay;
  wire        start_failed;
  wire        start_new;
  wire        start_op;
  wire        write_clear;
  wire [15:0] op_psn;
  wire [15:0] op_qp;
  wire [8:0]  op_dest;
  wire [15:0] op_handle;
  wire [3:0]  op_old_path;
  wire [2:0]  op_retry;
  wire        started;
  wire        sum_open;
  wire        sum_go;
  wire [127:0] sum_scores;
  wire        pick_valid;
  wire [1:0]  pick_slot;
  wire [3:0]  pick_path;
  wire        failed_go;
  wire [2:0]  pick_retry;
  wire [2:0]  write_retry;

  integer s;

  // Ring order over four slots
  function [1:0] step;
    input [1:0] ptr;
    begin
      step = ptr + 2'd1;
    end
  endfunction

  // Start decision
  assign write_clear = write_valid & slot_replay[write_slot];
  assign can_start = ready & (start_lead >= 5'd4) & ~start_recent & (tx_credits != 3'd0);
  assign slot_free = ~slot_valid[alloc_ptr];
  assign start_replay = can_start & offer_replay & slot_free;
  assign start_failed = can_start & offer_failed & inject_free & ~failed_valid;
  assign start_new = can_start & intake_valid & ~window_full & slot_free & ~start_replay & ~start_failed;
  assign start_op = start_replay | start_new;

  assign offer_start = start_replay | start_failed;
  assign intake_pop = start_new;
  assign alloc = start_new;

  // Entry layout: qp 63:48, dest 47:39, handle 38:23, path 22:19, time 18:6, retry 5:3
  assign op_psn = start_replay ? offer_psn : next_psn;
  assign op_qp = start_replay ? offer_entry[63:48] : intake_data[15:0];
  assign op_dest = start_replay ? offer_entry[47:39] : intake_data[24:16];
  assign op_handle = start_replay ? offer_entry[38:23] : intake_data[40:25];
  assign op_old_path = offer_entry[22:19];
  assign op_retry = start_replay ? offer_entry[5:3] : 3'd0;

  assign inject_valid = start_failed;
  assign inject_psn = offer_psn;

  // Pending bit: set as a replay starts, cleared by its entry write
  assign set_valid = start_replay;
  assign set_psn = offer_psn;
  assign clear_valid = write_clear;
  assign clear_psn = slot_psn[write_slot];

  assign nack_event = (start_replay | start_failed) & ~offer_timeout;
  assign timeout_event = (start_replay | start_failed) & offer_timeout;

  // Start allowance, in cycles. Twenty keeps up to four missed starts.
  localparam LEAD_LIMIT = 5'd20;

  assign started = start_op | start_failed;

  always @(posedge clk) begin
    if (rst) begin
      start_lead <= LEAD_LIMIT;
      start_recent <= 1'b0;
      tx_credits <= 3'd6;
    end
    else begin
      start_recent <= started;
      if (started) begin
        start_lead <= start_lead - 5'd3;
      end
      else if (start_lead != LEAD_LIMIT) begin
        start_lead <= start_lead + 5'd1;
      end
      if (tx_credit & ~started) begin
        tx_credits <= tx_credits + 3'd1;
      end
      else if (~tx_credit & started) begin
        tx_credits <= tx_credits - 3'd1;
      end
    end
  end

  // Path-quality request register
  always @(posedge clk) begin
    if (rst) begin
      req_valid <= 1'b0;
    end
    else begin
      req_valid <= start_op;
    end
  end

  always @(posedge clk) begin
    if (start_op) begin
      req_dest <= op_dest;
    end
  end

  assign pq_req_valid = req_valid;
  assign pq_req_dest = req_dest;

  assign count_alloc = start_op;
  assign count_alloc_slot = alloc_ptr;
  assign count_alloc_dest = op_dest;

  // Slot state
  always @(posedge clk) begin
    if (rst) begin
      slot_valid <= 4'd0;
      slot_scored <= 4'd0;
      slot_summed <= 4'd0;
      alloc_ptr <= 2'd0;
      rsp_ptr <= 2'd0;
      sum_ptr <= 2'd0;
    end
    else begin
      for (s = 0; s < 4; s = s + 1) begin
        if (start_op & (alloc_ptr == s)) begin
          slot_valid[s] <= 1'b1;
          slot_scored[s] <= 1'b0;
          slot_summed[s] <= 1'b0;
        end
        else begin
          if (write_valid & (write_slot == s)) begin
            slot_valid[s] <= 1'b0;
          end
          if (pq_rsp_valid & (rsp_ptr == s)) begin
            slot_scored[s] <= 1'b1;
          end
          if (sum_go & (sum_ptr == s)) begin
            slot_summed[s] <= 1'b1;
          end
        end
      end
      if (start_op) begin
        alloc_ptr <= step(alloc_ptr);
      end
      if (pq_rsp_valid) begin
        rsp_ptr <= step(rsp_ptr);
      end
      if (sum_go) begin
        sum_ptr <= step(sum_ptr);
      end
    end
  end

  always @(posedge clk) begin
    for (s = 0; s < 4; s = s + 1) begin
      if (start_op & (alloc_ptr == s)) begin
        slot_replay[s] <= start_replay;
        slot_psn[s] <= op_psn;
        slot_qp[s] <= op_qp;
        slot_dest[s] <= op_dest;
        slot_handle[s] <= op_handle;
        slot_old_path[s] <= op_old_path;
        slot_retry[s] <= op_retry;
      end
      if (pq_rsp_valid & (rsp_ptr == s)) begin
        slot_score[s] <= pq_rsp_data;
      end
    end
  end

  // Selection in slot order
  assign sum_slot = sum_ptr;
  assign sum_open = (sum_age == 2'd3) | ((sum_age != 2'd0) & (slot_dest[sum_ptr] != sum_last_dest));
  assign sum_go = slot_valid[sum_ptr] & ~slot_summed[sum_ptr] & row_ready[sum_ptr] & sum_open &
                  (slot_scored[sum_ptr] | (pq_rsp_valid & (rsp_ptr == sum_ptr)));
  assign sum_scores = slot_scored[sum_ptr] ? slot_score[sum_ptr] : pq_rsp_data;

  // Cycles since the last selection, less one, held at 3
  always @(posedge clk) begin
    if (rst) begin
      sum_age <= 2'd3;
    end
    else if (sum_go) begin
      sum_age <= 2'd0;
    end
    else if (sum_age != 2'd3) begin
      sum_age <= sum_age + 2'd1;
    end
  end

  always @(posedge clk) begin
    if (sum_go) begin
      sum_last_dest <= slot_dest[sum_ptr];
    end
  end

  rtx_slice_select u_select (
    .clk         (clk),
    .rst         (rst),
    .in_valid    (sum_go),
    .in_slot     (sum_ptr),
    .in_scores   (sum_scores),
    .in_counts   (sum_row),
    .in_replay   (slot_replay[sum_ptr]),
    .in_old_path (slot_old_path[sum_ptr]),
    .pick_valid  (pick_valid),
    .pick_slot   (pick_slot),
    .pick_path   (pick_path)
  );

  // Transmit register
  assign pick_retry = slot_replay[pick_slot] ? slot_retry[pick_slot] + 3'd1 : 3'd0;
  assign failed_go = failed_valid & ~pick_valid;

  always @(posedge clk) begin
    if (rst) begin
      failed_valid <= 1'b0;
    end
    else if (start_failed) begin
      failed_valid <= 1'b1;
    end
    else if (failed_go) begin
      failed_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (start_failed) begin
      failed_word <= {2'd2, offer_entry[5:3], offer_psn, offer_entry[22:19], offer_entry[38:23],
                      offer_entry[47:39], offer_entry[63:48]};
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end
    else begin
      out_valid <= pick_valid | failed_go;
    end
  end

  always @(posedge clk) begin
    if (pick_valid) begin
      out_word <= {1'b0, slot_replay[pick_slot], pick_retry, slot_psn[pick_slot], pick_path,
                   slot_handle[pick_slot], slot_dest[pick_slot], slot_qp[pick_slot]};
    end
    else if (failed_go) begin
      out_word <= failed_word;
    end
  end

  assign tx_valid = out_valid;
  assign tx_data = out_word;

  assign sent_new_event = pick_valid & ~slot_replay[pick_slot];
  assign sent_replay_event = pick_valid & slot_replay[pick_slot];
  assign failed_event = failed_go;

  // Write stage
  always @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end
    else begin
      write_valid <= pick_valid;
    end
  end

  always @(posedge clk) begin
    if (pick_valid) begin
      write_slot <= pick_slot;
      write_path <= pick_path;
    end
  end

  assign write_retry = slot_replay[write_slot] ? slot_retry[write_slot] + 3'd1 : 3'd0;

  assign count_write = write_valid;
  assign count_write_slot = write_slot;
  assign count_write_path = write_path;
  assign count_write_replay = slot_replay[write_slot];
  assign count_write_old_path = slot_old_path[write_slot];

  assign entry_write = write_valid;
  assign entry_write_psn = slot_psn[write_slot];
  assign entry_write_data = {slot_qp[write_slot], slot_dest[write_slot], slot_handle[write_slot], write_path,
                             now_time, write_retry, 3'd0};

  assign written_valid = write_valid & ~slot_replay[write_slot];
  assign written_psn = slot_psn[write_slot] + 16'd1;

  // Compare table, for the retire engine and for the replay engine's read
  assign check_hit = (slot_valid[0] & slot_replay[0] & (slot_psn[0] == check_psn)) |
                     (slot_valid[1] & slot_replay[1] & (slot_psn[1] == check_psn)) |
                     (slot_valid[2] & slot_replay[2] & (slot_psn[2] == check_psn)) |
                     (slot_valid[3] & slot_replay[3] & (slot_psn[3] == check_psn));
  assign query_hit = (slot_valid[0] & slot_replay[0] & (slot_psn[0] == query_psn)) |
                     (slot_valid[1] & slot_replay[1] & (slot_psn[1] == query_psn)) |
                     (slot_valid[2] & slot_replay[2] & (slot_psn[2] == query_psn)) |
                     (slot_valid[3] & slot_replay[3] & (slot_psn[3] == query_psn));

  assign busy = (|slot_valid) | failed_valid | out_valid | req_valid | write_valid |
                (start_lead != LEAD_LIMIT) | (sum_age != 2'd3);

endmodule
