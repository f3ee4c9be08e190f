// The replay engine reads the table entry of the replay queue's head. It drops
// the replay when the PSN left the window, was acknowledged by the time of the
// read, is being retired as failed or replayed already, or when the pushed
// retry count differs from the entry's. It reports the PSN as failed when the
// entry's count is at or above the limit, and otherwise offers the replay to
// the op scheduler. A push into an empty queue may have read its entry
// already. A push dropped only because its PSN was acknowledged after it was
// queued still counts as queued, as well as dropped.

module rtx_slice_replay (
  input         clk,
  input         rst,
  input  [2:0]  retry_limit,
  input         head_valid,
  input  [15:0] head_psn,
  input  [2:0]  head_retry,
  input         head_timeout,
  output        head_pop,
  input  [15:0] direct_psn,
  input  [2:0]  direct_retry,
  input         direct_timeout,
  input         direct_accept,
  output        idle,
  output        read_valid,
  output [15:0] read_psn,
  input         read_grant,
  input  [63:0] read_data,
  output [15:0] query_psn,
  input         query_acked,
  input         query_in_window,
  input         query_retiring,
  input         query_in_flight,
  input         query_own,
  output        offer_replay,
  output        offer_failed,
  output [15:0] offer_psn,
  output [63:0] offer_entry,
  output        offer_timeout,
  input         start,
  output        drop,
  output        drop_queued,
  input  [15:0] check_psn,
  output        check_hit,
  output        busy
);

  reg        read_held;
  reg [15:0] read_held_psn;
  reg [2:0]  read_held_retry;
  reg        read_held_timeout;
  reg        entry_valid;
  reg [15:0] entry_psn;
  reg [2:0]  entry_push_retry;
  reg [63:0] entry;
  reg        entry_busy;
  reg        entry_acked;
  reg        entry_own;
  reg        entry_timeout;

  wire [2:0] entry_retry;
  wire       stale;
  wire       retry_match;
  wire       at_limit;

  // Entry read
  assign read_valid = head_valid & ~read_held & ~entry_valid;
  assign read_psn = head_psn;
  assign head_pop = read_valid & read_grant;
  assign query_psn = read_held_psn;
  assign idle = ~read_held & ~entry_valid;

  always @(posedge clk) begin
    if (rst) begin
      read_held <= 1'b0;
      entry_valid <= 1'b0;
    end
    else begin
      read_held <= head_pop | direct_accept;
      if (read_held) begin
        entry_valid <= 1'b1;
      end
      else if (drop | start) begin
        entry_valid <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (head_pop) begin
      read_held_psn <= head_psn;
      read_held_retry <= head_retry;
      read_held_timeout <= head_timeout;
    end
    else if (direct_accept) begin
      read_held_psn <= direct_psn;
      read_held_retry <= direct_retry;
      read_held_timeout <= direct_timeout;
    end
    if (read_held) begin
      entry_psn <= read_held_psn;
      entry_push_retry <= read_held_retry;
      entry <= read_data;
      entry_timeout <= read_held_timeout;
      entry_busy <= query_retiring | query_in_flight;
      entry_acked <= query_acked | ~query_in_window;
      entry_own <= query_own;
    end
  end

  // Drop, fail or replay (entry retry in bits 5:3)
  assign entry_retry = entry[5:3];
  assign retry_match = (entry_push_retry == entry_retry);
  assign stale = entry_busy | entry_acked | ~retry_match;
  assign at_limit = (entry_retry >= retry_limit);

  assign offer_replay = entry_valid & ~stale & ~at_limit;
  assign offer_failed = entry_valid & ~stale & at_limit;
  assign offer_psn = entry_psn;
  assign offer_entry = entry;
  assign offer_timeout = entry_timeout;
  assign drop = entry_valid & stale;

  // Once the slot holds a newer PSN its retry says nothing about this push, so
  // we take the push as current, the usual case for a NACK
  assign drop_queued = entry_valid & ~entry_busy & entry_acked & (~entry_own | retry_match);

  // Compare table
  assign check_hit = (read_held & (read_held_psn == check_psn)) |
                     (entry_valid & (entry_psn == check_psn));

  assign busy = read_held | entry_valid;

endmodule
