`timescale 1ns/1ps

// Timeout scan of kindia_rtx with its slices built at WINDOW, checked at the ports
module window_timeout_tb #(
  parameter int WINDOW = 512
);

  logic         core_clk;
  logic         ring_clk;
  logic         core_rst_n;
  logic         ring_rst_n;
  logic         desc_in_valid;
  logic [127:0] desc_in_data;
  wire          desc_in_ready;
  logic         fb_in_valid;
  logic [127:0] fb_in_data;
  wire          fb_in_ready;
  wire          tx_out_valid;
  wire  [127:0] tx_out_data;
  logic         tx_out_ready;
  logic [7:0]   ring_in_data;
  logic         ring_in_frame;
  wire  [7:0]   ring_out_data;
  wire          ring_out_frame;
  wire  [9:0]   scan_out;

  kindia_rtx dut (
    .core_clk      (core_clk),
    .ring_clk      (ring_clk),
    .core_rst_n    (core_rst_n),
    .ring_rst_n    (ring_rst_n),
    .desc_in_valid (desc_in_valid),
    .desc_in_data  (desc_in_data),
    .desc_in_ready (desc_in_ready),
    .fb_in_valid   (fb_in_valid),
    .fb_in_data    (fb_in_data),
    .fb_in_ready   (fb_in_ready),
    .tx_out_valid  (tx_out_valid),
    .tx_out_data   (tx_out_data),
    .tx_out_ready  (tx_out_ready),
    .ring_in_data  (ring_in_data),
    .ring_in_frame (ring_in_frame),
    .ring_out_data (ring_out_data),
    .ring_out_frame(ring_out_frame),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (10'd0),
    .scan_out      (scan_out)
  );

  localparam int CONFIG_SETTLE = 400;
  localparam int CASES = 8;
  // The interface (section Slice operation, Timeout) bounds the push at 4,096 cycles after the
  // deadline. A full replay queue ahead of it (64 entries, one start in four cycles) comes on
  // top of that before tx_out, so the check allows 256 cycles more.
  localparam int LATE_LIMIT = 4096 + 256;
  localparam longint TIME_WRAP = 64'd1 << 19;

  longint cycle;
  longint release_cycle;
  int     errors;

  task automatic fail(input string message);
    errors++;
    $display("PROBE FAIL: window %0d cycle %0d: %s", WINDOW, cycle, message);
  endtask

  // Clocks
  initial begin
    core_clk = 0;
    forever #0.625 core_clk = ~core_clk;
  end

  initial begin
    ring_clk = 0;
    #0.37;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // Streams: data changes at the falling edge, transfers are taken at the rising edge
  bit [127:0] desc_queue [$];
  bit [127:0] fb_queue [$];
  bit         desc_fired;
  bit         fb_fired;
  bit         monitor_on;

  always @(negedge core_clk) begin
    if (desc_in_valid && desc_fired)
      desc_in_valid = 0;
    if (!desc_in_valid && desc_queue.size() > 0) begin
      desc_in_data = desc_queue.pop_front();
      desc_in_valid = 1;
    end
    desc_fired = 0;

    if (fb_in_valid && fb_fired)
      fb_in_valid = 0;
    if (!fb_in_valid && fb_queue.size() > 0) begin
      fb_in_data = fb_queue.pop_front();
      fb_in_valid = 1;
    end
    fb_fired = 0;
  end

  function automatic int qp_slice(input bit [15:0] qp);
    int value;
    value = 0;
    for (int group = 0; group < 8; group++)
      value ^= (qp >> (2 * group)) & 3;
    return value;
  endfunction

  function automatic bit [15:0] qp_for_slice(input int s, input int salt);
    bit [15:0] qp;
    qp = 16'((salt << 2) & 16'hfffc);
    return qp | 16'(s ^ qp_slice(qp));
  endfunction

  function automatic bit [127:0] desc_word(input bit [15:0] qp, input int dest, input int handle);
    bit [127:0] word;
    word = '0;
    word[15:0] = qp;
    word[24:16] = 9'(dest);
    word[40:25] = 16'(handle);
    return word;
  endfunction

  function automatic bit [127:0] ack_word(input int s, input bit [15:0] psn);
    bit [127:0] word;
    word = '0;
    word[3:2] = 2'(s);
    word[19:4] = psn;
    return word;
  endfunction

  function automatic bit [127:0] sack_word(input int s, input bit [15:0] psn);
    bit [127:0] word;
    word = ack_word(s, psn);
    word[1:0] = 2'd1;
    word[127:64] = '1;
    return word;
  endfunction

  // Cases: one slice filled with WINDOW packets under one timeout
  int        case_slice    [CASES];
  int        case_timeout  [CASES];
  bit [15:0] case_first    [CASES];
  bit        case_open     [CASES];
  bit        case_used     [CASES];
  bit        case_wrap     [CASES];
  int        case_replayed [CASES];
  int        case_extra    [CASES];
  int        case_early    [CASES];
  int        case_late     [CASES];
  int        case_crossing [CASES];
  longint    case_soonest  [CASES];
  longint    case_latest   [CASES];
  longint    sent_at       [CASES][WINDOW];
  longint    replayed_at   [CASES][WINDOW];

  bit [15:0] next_psn [4];
  int        sent_new [4];
  int        stray;

  always @(posedge core_clk) begin
    cycle = cycle + 1;
    desc_fired = desc_in_valid && desc_in_ready;
    fb_fired = fb_in_valid && fb_in_ready;
    if (monitor_on && tx_out_valid && tx_out_ready)
      on_transmit(tx_out_data);
  end

  function automatic int find_case(input int s, input bit [15:0] psn);
    for (int c = 0; c < CASES; c++)
      if (case_used[c] && case_slice[c] == s && 16'(psn - case_first[c]) < WINDOW)
        return c;
    return -1;
  endfunction

  // A wait crosses a wrap of the slice's 19-bit time counter, counted from the reset's release
  function automatic bit crosses_wrap(input longint from, input longint to);
    return (from - release_cycle) / TIME_WRAP != (to - release_cycle) / TIME_WRAP;
  endfunction

  task automatic on_transmit(input bit [127:0] word);
    int s, kind, c, index;
    bit [15:0] psn;
    longint lateness;
    s = word[46:45];
    psn = word[62:47];
    kind = word[67:66];
    c = find_case(s, psn);
    index = c < 0 ? 0 : int'(16'(psn - case_first[c]));

    if (kind == 0) begin
      if (psn != next_psn[s])
        fail($sformatf("slice %0d sent psn %0d, expected %0d", s, psn, next_psn[s]));
      next_psn[s] = psn + 1;
      sent_new[s]++;
      if (c >= 0)
        sent_at[c][index] = cycle;
      return;
    end

    if (kind != 1 || c < 0 || !case_open[c] || sent_at[c][index] < 0) begin
      stray++;
      if (stray <= 5)
        fail($sformatf("slice %0d psn %0d: transmit kind %0d outside an open case", s, psn, kind));
      return;
    end

    // A later replay of one PSN is allowed only a timeout after the copy before it
    if (replayed_at[c][index] >= 0) begin
      case_extra[c]++;
      if (cycle - replayed_at[c][index] <= 64 * (case_timeout[c] - 1)) begin
        case_early[c]++;
        fail($sformatf("slice %0d psn %0d replayed again %0d cycles after its replay", s, psn,
                       cycle - replayed_at[c][index]));
      end
      replayed_at[c][index] = cycle;
      return;
    end

    replayed_at[c][index] = cycle;
    case_replayed[c]++;
    lateness = cycle - (sent_at[c][index] + 64 * case_timeout[c]);
    if (lateness < case_soonest[c])
      case_soonest[c] = lateness;
    if (lateness > case_latest[c])
      case_latest[c] = lateness;
    if (crosses_wrap(sent_at[c][index], cycle))
      case_crossing[c]++;

    // Send times are kept in units of 64 cycles, so a replay may come up to one unit early
    if (lateness <= -64) begin
      case_early[c]++;
      if (case_early[c] <= 3)
        fail($sformatf("timeout %0d: psn %0d replayed %0d cycles after it was sent", case_timeout[c], psn,
                       cycle - sent_at[c][index]));
    end
    if (lateness > LATE_LIMIT) begin
      case_late[c]++;
      if (case_late[c] <= 3)
        fail($sformatf("timeout %0d: psn %0d replayed %0d cycles after its deadline", case_timeout[c], psn,
                       lateness));
    end
    fb_queue.push_back(ack_word(s, psn));
  endtask

  // Configuration ring: one frame at a time, read data from the frame that comes back
  bit [23:0] ring_frame;
  int        ring_byte;
  bit        ring_start;
  bit [23:0] ring_back;
  int        ring_back_count;
  bit        ring_done;

  always @(negedge ring_clk) begin
    if (ring_start) begin
      ring_in_frame = 1;
      ring_in_data = ring_frame[23:16];
      ring_byte = 1;
      ring_start = 0;
    end else if (ring_byte > 0) begin
      ring_in_frame = 1;
      ring_in_data = ring_byte == 1 ? ring_frame[15:8] : ring_frame[7:0];
      ring_byte = ring_byte == 2 ? 0 : ring_byte + 1;
    end else begin
      ring_in_frame = 0;
      ring_in_data = 0;
    end
  end

  always @(posedge ring_clk) begin
    if (ring_out_frame) begin
      ring_back = {ring_back[15:0], ring_out_data};
      ring_back_count++;
      if (ring_back_count == 3)
        ring_done = 1;
    end else begin
      ring_back_count = 0;
    end
  end

  task automatic ring_access(input int hop, input bit write, input int address, input int data, output int value);
    int waited;
    ring_frame = {3'(hop), write, 1'b0, 3'd0, 8'(address), 8'(data)};
    ring_done = 0;
    @(posedge ring_clk);
    ring_start = 1;
    waited = 0;
    while (!ring_done && waited < 40) begin
      @(posedge ring_clk);
      waited++;
    end
    if (!ring_done || !ring_back[19])
      fail($sformatf("ring frame %h came back as %h", ring_frame, ring_back));
    value = ring_back[7:0];
    repeat (2) @(posedge ring_clk);
  endtask

  task automatic ring_write(input int hop, input int address, input int data);
    int value;
    ring_access(hop, 1, address, data, value);
  endtask

  task automatic ring_read16(input int hop, input int address, output int value);
    int low, high;
    ring_access(hop, 0, address, 0, low);
    ring_access(hop, 0, address + 1, 0, high);
    value = (high << 8) | low;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Retirement has no stated latency, so we allow four cycles a PSN after the last feedback
  task automatic wait_retired();
    while (fb_queue.size() > 0 || fb_in_valid)
      @(posedge core_clk);
    wait_cycles(4 * WINDOW + 1000);
  endtask

  task automatic set_timeout(input int s, input int timeout);
    ring_write(s + 1, 1, 0);
    ring_write(s + 1, 2, timeout & 255);
    ring_write(s + 1, 3, timeout >> 8);
    ring_write(s + 1, 1, 1);
  endtask

  task automatic scan_off(input int s);
    ring_write(s + 1, 1, 0);
  endtask

  task automatic wait_sent(input int target [4], input int limit, input string what);
    longint start;
    start = cycle;
    while (sent_new[0] < target[0] || sent_new[1] < target[1] || sent_new[2] < target[2] || sent_new[3] < target[3]) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: new packets sent %0d %0d %0d %0d, expected %0d %0d %0d %0d", what, sent_new[0],
                       sent_new[1], sent_new[2], sent_new[3], target[0], target[1], target[2], target[3]));
        return;
      end
    end
  endtask

  task automatic check_outstanding(input int s, input int expected);
    int base, next;
    ring_read16(s + 1, 8'h1e, base);
    ring_read16(s + 1, 8'h20, next);
    if (next != next_psn[s])
      fail($sformatf("slice %0d reports next %0d, expected %0d", s, next, next_psn[s]));
    if (16'(next - base) != expected)
      fail($sformatf("slice %0d reports %0d outstanding (base %0d, next %0d), expected %0d", s, 16'(next - base),
                     base, next, expected));
  endtask

  // The window must close at exactly WINDOW outstanding in every slice, so that the build is known
  // to carry the parameter. One descriptor more per slice waits until SACKs open the window.
  task automatic window_size_check();
    int target [4];
    bit [15:0] first [4];
    int errors_before;
    errors_before = errors;
    for (int s = 0; s < 4; s++) begin
      scan_off(s);
      first[s] = next_psn[s];
      target[s] = sent_new[s] + WINDOW;
    end
    wait_cycles(CONFIG_SETTLE);
    for (int i = 0; i <= WINDOW; i++)
      for (int s = 0; s < 4; s++)
        desc_queue.push_back(desc_word(qp_for_slice(s, i % 64), 300 + i % 32, i));
    wait_sent(target, 8 * WINDOW + 2000, "window fill");
    wait_cycles(2000);
    for (int s = 0; s < 4; s++) begin
      if (sent_new[s] != target[s])
        fail($sformatf("slice %0d sent %0d new packets with the window full, expected %0d", s,
                       sent_new[s] - target[s] + WINDOW, WINDOW));
      check_outstanding(s, WINDOW);
    end

    for (int block = 0; block < WINDOW / 64; block++)
      for (int s = 0; s < 4; s++)
        fb_queue.push_back(sack_word(s, first[s] + 16'(64 * block)));
    for (int s = 0; s < 4; s++)
      target[s]++;
    wait_sent(target, 2000, "descriptor after the window opened");
    for (int s = 0; s < 4; s++)
      fb_queue.push_back(ack_word(s, next_psn[s] - 1));
    wait_retired();
    for (int s = 0; s < 4; s++)
      check_outstanding(s, 0);
    $display("CASE window %0d size: every slice holds %0d outstanding and its next descriptor waits: %s", WINDOW,
             WINDOW, errors == errors_before ? "PASS" : "FAIL");
  endtask

  // One case per slice at once: WINDOW packets, no feedback until each replay, which is
  // acknowledged at once so that a second replay needs a second timeout
  task automatic run_cases(input int first_case, input int timeouts [4], input bit wraps [4]);
    int target [4];
    longint last_deadline, limit;
    bit done;
    for (int s = 0; s < 4; s++) begin
      int c;
      c = first_case + s;
      case_slice[c] = s;
      case_timeout[c] = timeouts[s];
      case_wrap[c] = wraps[s];
      case_first[c] = next_psn[s];
      case_used[c] = 1;
      case_open[c] = 1;
      case_soonest[c] = 64'h7fffffffffffffff;
      case_latest[c] = -64'h7fffffffffffffff;
      for (int i = 0; i < WINDOW; i++) begin
        sent_at[c][i] = -1;
        replayed_at[c][i] = -1;
      end
      set_timeout(s, timeouts[s]);
      target[s] = sent_new[s] + WINDOW;
    end
    wait_cycles(CONFIG_SETTLE);

    for (int i = 0; i < WINDOW; i++)
      for (int s = 0; s < 4; s++)
        desc_queue.push_back(desc_word(qp_for_slice(s, i % 64), 300 + i % 32, i));

    // Short timeouts hold new packets behind replays, so the fill has no fixed length
    wait_sent(target, 64 * WINDOW + 20000, "case fill");
    last_deadline = 0;
    for (int s = 0; s < 4; s++) begin
      int c;
      c = first_case + s;
      for (int i = 0; i < WINDOW; i++)
        if (sent_at[c][i] + 64 * case_timeout[c] > last_deadline)
          last_deadline = sent_at[c][i] + 64 * case_timeout[c];
    end
    limit = last_deadline + LATE_LIMIT + 400;
    done = 0;
    while (!done && cycle < limit) begin
      @(posedge core_clk);
      done = 1;
      for (int s = 0; s < 4; s++)
        if (case_replayed[first_case + s] < WINDOW)
          done = 0;
    end

    // Close: every slice's scan off, then what was never replayed is acknowledged
    for (int s = 0; s < 4; s++)
      scan_off(s);
    wait_cycles(CONFIG_SETTLE);
    for (int s = 0; s < 4; s++) begin
      int c;
      c = first_case + s;
      for (int i = 0; i < WINDOW; i++)
        if (replayed_at[c][i] < 0)
          fb_queue.push_back(ack_word(s, case_first[c] + 16'(i)));
    end
    wait_retired();
    for (int s = 0; s < 4; s++) begin
      case_open[first_case + s] = 0;
      check_outstanding(s, 0);
    end
  endtask

  task automatic report_case(input int c);
    bit passed;
    string wrap_text;
    passed = case_replayed[c] == WINDOW && case_early[c] == 0 && case_late[c] == 0;
    if (case_wrap[c] && case_crossing[c] < case_replayed[c]) begin
      passed = 0;
      fail($sformatf("timeout %0d: only %0d of %0d waits cross a time counter wrap, the case needs all",
                     case_timeout[c], case_crossing[c], case_replayed[c]));
    end
    if (case_replayed[c] < WINDOW)
      fail($sformatf("timeout %0d: %0d of %0d packets never replayed", case_timeout[c], WINDOW - case_replayed[c],
                     WINDOW));
    wrap_text = case_crossing[c] > 0 ? $sformatf(" (%0d across a time counter wrap)", case_crossing[c]) : "";
    $display("CASE window %0d timeout %0d slice %0d: %0d of %0d replayed%s, lateness %0d to %0d cycles, %0d early, %0d late, %0d replayed again: %s",
             WINDOW, case_timeout[c], case_slice[c], case_replayed[c], WINDOW, wrap_text,
             case_replayed[c] > 0 ? case_soonest[c] : 0, case_replayed[c] > 0 ? case_latest[c] : 0,
             case_early[c], case_late[c], case_extra[c], passed ? "PASS" : "FAIL");
  endtask

  initial begin
    int timeouts [4];
    bit wraps [4];
    core_rst_n = 0;
    ring_rst_n = 0;
    desc_in_valid = 0;
    desc_in_data = '0;
    fb_in_valid = 0;
    fb_in_data = '0;
    tx_out_ready = 1;
    ring_in_data = 0;
    ring_in_frame = 0;
    ring_start = 0;
    ring_byte = 0;
    ring_back_count = 0;
    ring_back = 0;
    ring_done = 0;
    desc_fired = 0;
    fb_fired = 0;
    monitor_on = 0;
    cycle = 0;
    errors = 0;
    stray = 0;
    for (int s = 0; s < 4; s++) begin
      next_psn[s] = 0;
      sent_new[s] = 0;
    end
    for (int c = 0; c < CASES; c++) begin
      case_used[c] = 0;
      case_open[c] = 0;
      case_replayed[c] = 0;
      case_extra[c] = 0;
      case_early[c] = 0;
      case_late[c] = 0;
      case_crossing[c] = 0;
    end
    $display("window_timeout_tb: WINDOW %0d", WINDOW);

    repeat (100) @(negedge core_clk);
    ring_rst_n = 1;
    core_rst_n = 1;
    release_cycle = cycle;
    monitor_on = 1;
    while (!(desc_in_ready && fb_in_ready)) begin
      @(posedge core_clk);
      if (cycle > 1000) begin
        fail("block never became ready after reset");
        $finish;
      end
    end

    window_size_check();

    // Top of the range, four slices at once
    timeouts = '{4095, 4094, 4088, 4080};
    wraps = '{0, 0, 0, 0};
    run_cases(0, timeouts, wraps);

    // These start past 262,144 cycles, so the full timeout's waits cross 524,288
    timeouts = '{4095, 2048, 16, 3};
    wraps = '{1, 0, 0, 0};
    run_cases(4, timeouts, wraps);

    for (int c = 0; c < CASES; c++)
      report_case(c);
    if (stray > 5)
      fail($sformatf("%0d transmit descriptors outside an open case in all", stray));
    if (errors == 0)
      $display("PROBE PASS");
    else
      $display("PROBE FAIL: window %0d: %0d errors", WINDOW, errors);
    $finish;
  end

  // Watchdog
  initial begin
    wait_cycles(1200000);
    fail("watchdog expired");
    $display("PROBE FAIL: window %0d: watchdog", WINDOW);
    $finish;
  end

endmodule
