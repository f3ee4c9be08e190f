// Slice status counters, 16-bit and wrapping

module rtx_slice_status (
  input             clk,
  input             rst,
  input             sent_new_event,
  input             sent_replay_event,
  input             timeout_event,
  input             nack_event,
  input             failed_event,
  input             stale_event,
  input             drop_event,
  input             replay_drop_event,
  output reg [15:0] sent_new,
  output reg [15:0] sent_replay,
  output reg [15:0] timeouts,
  output reg [15:0] nacks,
  output reg [15:0] failed,
  output reg [15:0] stale,
  output reg [15:0] nack_dropped
);

  always @(posedge clk) begin
    if (rst) begin
      sent_new <= 16'd0;
      sent_replay <= 16'd0;
      timeouts <= 16'd0;
      nacks <= 16'd0;
      failed <= 16'd0;
      stale <= 16'd0;
      nack_dropped <= 16'd0;
    end
    else begin
      if (sent_new_event) begin
        sent_new <= sent_new + 16'd1;
      end
      if (sent_replay_event) begin
        sent_replay <= sent_replay + 16'd1;
      end
      if (timeout_event) begin
        timeouts <= timeouts + 16'd1;
      end
      if (nack_event) begin
        nacks <= nacks + 16'd1;
      end
      if (failed_event) begin
        failed <= failed + 16'd1;
      end
      if (stale_event) begin
        stale <= stale + 16'd1;
      end
      if (drop_event | replay_drop_event) begin
        nack_dropped <= nack_dropped + {15'd0, drop_event} + {15'd0, replay_drop_event};
      end
    end
  end

endmodule
