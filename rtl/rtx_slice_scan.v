// The timeout scan walks the PSNs from the base up to the written pointer, one
// entry read per cycle in the PSN banks' free cycles, and holds a PSN at least
// the timeout old until the window takes it as a push. While a push waits the
// scan stops issuing. An expired entry that finds the hold register busy
// rewinds the walk to its PSN and drops the read behind it. Send times are a
// bit wider than the timeout, so an entry stays expired for at least 4,097
// time units, far longer than a pass of the walk at any timeout.

module rtx_slice_scan (
  input         clk,
  input         rst,
  input         enable,
  input  [11:0] timeout,
  input  [12:0] now_time,
  input  [15:0] base,
  input  [15:0] written,
  output        read_valid,
  output [15:0] read_psn,
  input         read_grant,
  input  [63:0] read_data,
  output        push_valid,
  output [15:0] push_psn,
  output [2:0]  push_retry,
  input         push_taken,
  output        busy
);

  reg [15:0] scan_psn;
  reg        here_ok;
  reg        after_ok;
  reg        stepped;
  reg        jumped;
  reg        reading;
  reg [15:0] reading_psn;
  reg        entry_valid;
  reg [15:0] entry_psn;
  reg [12:0] entry_time;
  reg [2:0]  entry_retry;
  reg        hold_valid;
  reg [15:0] hold_psn;
  reg [2:0]  hold_retry;

  wire [15:0] scan_offset;
  wire [15:0] span;
  wire        step;
  wire        jump;
  wire        in_range;
  wire [12:0] age;
  wire [15:0] rewind_psn;
  wire        expired;
  wire        hold_free;

  // We check the range a cycle ahead, for the pointer and for the pointer plus
  // one, to keep the subtracts off the SRAM enable. The written pointer only
  // grows, so the check still holds a cycle later. A PSN that falls behind the
  // base meanwhile is harmless, since the window drops a push outside it.
  assign scan_offset = scan_psn - base;
  assign span = written - base;
  assign in_range = ~jumped & (stepped ? after_ok : here_ok);

  assign read_valid = enable & in_range & ~hold_valid;
  assign read_psn = scan_psn;
  assign step = read_valid & read_grant;
  assign jump = (expired & ~hold_free) | (enable & ~jumped & ~in_range & (scan_psn != base));

  // Nothing read under the enable acts once it falls, since the timeout can
  // change with it. The walk goes back to the oldest PSN not yet judged.
  assign age = now_time - entry_time;
  assign expired = enable & entry_valid & (age >= {1'b0, timeout});
  assign rewind_psn = hold_valid ? hold_psn : entry_valid ? entry_psn : reading ? reading_psn : scan_psn;
  assign hold_free = ~hold_valid | push_taken;

  always @(posedge clk) begin
    if (rst) begin
      scan_psn <= 16'd0;
    end
    else if (~enable) begin
      scan_psn <= rewind_psn;
    end
    else if (expired & ~hold_free) begin
      scan_psn <= entry_psn;
    end
    else if (jump) begin
      scan_psn <= base;
    end
    else if (step) begin
      scan_psn <= scan_psn + 16'd1;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      here_ok <= 1'b0;
      after_ok <= 1'b0;
      stepped <= 1'b0;
      jumped <= 1'b1;
    end
    else begin
      here_ok <= (scan_offset < span);
      after_ok <= (scan_offset + 16'd1 < span);
      stepped <= step;
      jumped <= jump | ~enable;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
      entry_valid <= 1'b0;
      hold_valid <= 1'b0;
    end
    else begin
      reading <= read_valid & read_grant;
      entry_valid <= enable & reading & ~(expired & ~hold_free);
      if (~enable) begin
        hold_valid <= 1'b0;
      end
      else if (expired & hold_free) begin
        hold_valid <= 1'b1;
      end
      else if (push_taken) begin
        hold_valid <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (read_valid & read_grant) begin
      reading_psn <= scan_psn;
    end
    // Entry layout: send time 18:6, retry 5:3
    if (reading) begin
      entry_psn <= reading_psn;
      entry_time <= read_data[18:6];
      entry_retry <= read_data[5:3];
    end
    if (expired & hold_free) begin
      hold_psn <= entry_psn;
      hold_retry <= entry_retry;
    end
  end

  assign push_valid = hold_valid & enable;
  assign push_psn = hold_psn;
  assign push_retry = hold_retry;

  assign busy = reading | entry_valid | hold_valid | (enable & (scan_psn != base));

endmodule
