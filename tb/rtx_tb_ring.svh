// Configuration ring driver and monitor

bit [23:0] ring_send_queue [$];
bit        ring_send_expected [$];
bit        ring_send_keeps_random [$];
bit        ring_frame_keeps_random;
bit [23:0] ring_expect_queue [$];
bit [23:0] ring_expect_origin [$];
bit        ring_expect_read [$];
longint    ring_expect_id [$];
longint    ring_expect_cycle [$];
bit [7:0]  ring_result [longint];
longint    ring_issued;
longint    ring_pending;
longint    ring_completed;
longint    ring_open_at;
bit        ring_reset_acting;
int        ring_byte;
int        ring_idle;
int        ring_min_idle;
bit [23:0] ring_frame;
bit [23:0] ring_capture;
int        ring_capture_count;
longint    ring_capture_cycle;

task automatic ring_setup();
  ring_issued = 0;
  ring_pending = 0;
  ring_completed = 0;
  ring_open_at = 0;
  ring_reset_acting = 0;
  ring_byte = 0;
  ring_idle = 1;
  ring_min_idle = 1;
  ring_capture_count = 0;
endtask

// What leaves ring_out for a frame, with read data left as it went in
function automatic bit [23:0] ring_transform(input bit [23:0] frame);
  bit [2:0] hop;
  bit write, done;
  hop = frame[23:21];
  write = frame[20];
  done = frame[19];
  if (done)
    return frame;
  if (hop <= 4)
    return {3'd0, write, 1'b1, 3'd0, frame[15:0]};
  return {3'(hop - 5), write, 1'b0, 3'd0, frame[15:0]};
endfunction

// A frame that keeps the random sequence draws a number for each of its bytes, as an idle
// cycle would, so that reads the bench adds for itself leave every run's traffic as it was
task automatic ring_push(input bit [23:0] frame, input bit expected = 1, input bit keeps_random = 0);
  ring_send_queue.push_back(frame);
  ring_send_expected.push_back(expected);
  ring_send_keeps_random.push_back(keeps_random);
  if (expected)
    ring_pending++;
endtask

always @(negedge ring_clk) begin
  if (ring_byte > 0) begin
    if (ring_frame_keeps_random)
      void'($urandom);
    ring_in_frame = 1;
    ring_in_data = ring_byte == 1 ? ring_frame[15:8] : ring_frame[7:0];
    ring_byte = ring_byte == 2 ? 0 : ring_byte + 1;
    ring_idle = 0;
  end else if (ring_idle >= ring_min_idle && ring_send_queue.size() > 0
               && (ring_cycle + 1 >= ring_open_at || !ring_send_expected[0])) begin
    bit expected;
    ring_frame = ring_send_queue.pop_front();
    expected = ring_send_expected.pop_front();
    ring_frame_keeps_random = ring_send_keeps_random.pop_front();
    if (ring_frame_keeps_random)
      void'($urandom);
    if (expected) begin
      ring_pending--;
      ring_expect_queue.push_back(ring_transform(ring_frame));
      ring_expect_origin.push_back(ring_frame);
      ring_expect_read.push_back(!ring_frame[20] && !ring_frame[19] && ring_frame[23:21] <= 4);
      ring_expect_id.push_back(ring_issued);
      ring_expect_cycle.push_back(ring_cycle + 1 + 5);
      ring_issued++;
    end
    ring_in_frame = 1;
    ring_in_data = ring_frame[23:16];
    ring_byte = 1;
    ring_idle = 0;
  end else begin
    ring_in_frame = 0;
    ring_in_data = 8'($urandom);
    ring_idle++;
  end
end

always @(posedge ring_clk) begin
  ring_cycle = ring_cycle + 1;
  if (monitor_on && ring_reset_acting && ring_out_frame)
    fail("ring_out_frame high during ring reset");
  if (monitor_on && !ring_reset_acting && ring_rst_n) begin
    if (ring_out_frame) begin
      if (ring_capture_count == 0)
        ring_capture_cycle = ring_cycle;
      if (ring_capture_count == 3)
        fail("ring_out_frame high for more than three bytes");
      else
        ring_capture = {ring_capture[15:0], ring_out_data};
      ring_capture_count++;
      if (ring_capture_count == 3)
        ring_check_frame();
    end else begin
      if (ring_capture_count != 0 && ring_capture_count != 3 && ring_capture_count != 4)
        fail($sformatf("ring frame of %0d bytes on ring_out", ring_capture_count));
      if (ring_out_data != 0)
        fail($sformatf("ring_out_data %h between frames", ring_out_data));
      ring_capture_count = 0;
    end
  end
end

task automatic ring_check_frame();
  bit [23:0] expected;
  bit [23:0] origin;
  bit is_read;
  longint id, due;
  if (ring_expect_queue.size() == 0) begin
    fail($sformatf("unexpected frame %h on ring_out", ring_capture));
    return;
  end
  expected = ring_expect_queue.pop_front();
  origin = ring_expect_origin.pop_front();
  is_read = ring_expect_read.pop_front();
  id = ring_expect_id.pop_front();
  due = ring_expect_cycle.pop_front();
  if (ring_capture_cycle != due)
    fail($sformatf("ring frame %h left ring_out %0d ring cycles after it entered, not 5", expected,
                   ring_capture_cycle - due + 5));
  if (ring_capture[23:8] != expected[23:8] || (!is_read && ring_capture[7:0] != expected[7:0]))
    fail($sformatf("ring frame out %h, expected %h", ring_capture, expected));
  ring_result[id] = ring_capture[7:0];
  ring_completed = id + 1;
  if (origin[20] && !origin[19] && origin[23:21] <= 4)
    config_written(origin[23:21], origin[15:8], origin[7:0]);
endtask

// Frames in flight through a ring reset are lost
task automatic ring_flush();
  ring_send_queue.delete();
  ring_send_expected.delete();
  ring_send_keeps_random.delete();
  ring_expect_queue.delete();
  ring_expect_origin.delete();
  ring_expect_read.delete();
  ring_expect_id.delete();
  ring_expect_cycle.delete();
  ring_issued += ring_pending;
  ring_pending = 0;
  ring_completed = ring_issued;
  ring_capture_count = 0;
endtask

// A frame that never comes back leaves the run to its watchdog
task automatic ring_wait(input longint id);
  while (ring_completed <= id)
    @(posedge ring_clk);
endtask

task automatic ring_read(input int hop, input int address, output int value, input bit keeps_random = 0);
  longint id;
  id = ring_issued + ring_pending;
  ring_push({3'(hop), 1'b0, 1'b0, 3'd0, 8'(address), 8'd0}, 1, keeps_random);
  ring_wait(id);
  value = ring_result.exists(id) ? ring_result[id] : -1;
endtask

task automatic ring_read16(input int hop, input int address, output int value, input bit keeps_random = 0);
  int low, high;
  ring_read(hop, address, low, keeps_random);
  ring_read(hop, address + 1, high, keeps_random);
  value = (high << 8) | low;
endtask

task automatic ring_expect(input int hop, input int address, input int expected);
  int value;
  ring_read(hop, address, value);
  if (value != expected)
    fail($sformatf("ring read hop %0d address %h: %h, expected %h", hop, address, value, expected));
endtask

task automatic ring_write(input int hop, input int address, input int data);
  longint id;
  id = ring_issued + ring_pending;
  ring_push({3'(hop), 1'b1, 1'b0, 3'd0, 8'(address), 8'(data)});
  ring_wait(id);
endtask

// The reference copy of the configuration follows every write the bench makes
task automatic config_written(input int hop, input int address, input int data);
  if (hop == 0) begin
    case (address)
      1: top_control = data & 2;
      2: top_gain = data & 7;
      3: top_ecn_penalty = data & 255;
      4: top_rtt_shift = data & 7;
      5: top_age_period = data & 255;
      default: ;
    endcase
  end else if (hop <= 4) begin
    case (address)
      1: slice_control[hop - 1] = data & 3;
      2: slice_timeout[hop - 1] = (slice_timeout[hop - 1] & 12'hf00) | (data & 255);
      3: slice_timeout[hop - 1] = (slice_timeout[hop - 1] & 12'h0ff) | ((data & 15) << 8);
      4: slice_limit[hop - 1] = data & 7;
      default: ;
    endcase
    if (address >= 1 && address <= 4)
      config_record(hop - 1);
  end
endtask

task automatic settle_config();
  repeat (CONFIG_SETTLE) @(posedge core_clk);
endtask

bit counters_request;

task automatic check_counters();
  counters_request = 1;
  while (counters_request)
    @(posedge core_clk);
endtask

initial begin
  counters_request = 0;
  forever begin
    while (!counters_request)
      @(posedge core_clk);
    check_counters_work();
    counters_request = 0;
  end
end

// Status counters of every node against the reference values
task automatic check_counters_work();
  int value;
  int total_replays;
  for (int s = 0; s < 4; s++)
    for (int i = 0; i < WINDOW; i++)
      if (slot_acked[s][i])
        token_resolve(s, i);
  repeat (CONFIG_SETTLE) @(posedge core_clk);
  ring_read16(0, 8'h16, value);
  check_exact("top tx_sent", value, tx_sent_count);
  begin
    int rate, full, accepted;
    longint issued;
    bit matched;
    issued = cycle;
    ring_read16(0, 8'h10, accepted);
    ring_read16(0, 8'h12, rate);
    ring_read16(0, 8'h14, full);
    check_exact("top samples accepted+dropped", (accepted + rate + full) & 16'hffff, samples_total);
    full_read_add(issued, cycle, full, 16);
    scores_resolve(0);
    note($sformatf("samples accepted %0d, dropped by rate %0d, dropped with the update buffer full %0d", accepted, rate, full));
    if (log_at.size() != 0)
      fail($sformatf("%0d samples still unsettled when the sample counters were read", log_at.size()));
    matched = intake_unknown;
    for (int i = settled_state.size() - 1; i >= 0; i--)
      if ((settled_state[i].accepted & 16'hffff) == accepted && (settled_state[i].full & 16'hffff) == full
          && ((samples_total - settled_state[i].accepted - settled_state[i].full) & 16'hffff) == rate)
        matched = 1;
      else if (settled_state.size() > 1)
        settled_state.delete(i);
    if (!matched)
      fail($sformatf("top samples_accepted %0d, samples_dropped_rate %0d, samples_dropped_full %0d: the rule allows only%s",
                     accepted, rate, full, states_text(settled_state)));
  end
  for (int s = 0; s < 4; s++) begin
    int nacks, timeouts, dropped;
    string name;
    name = $sformatf("slice %0d ", s);
    ring_read16(s + 1, 8'h10, value);
    check_exact({name, "sent_new"}, value, sent_new[s]);
    ring_read16(s + 1, 8'h12, value);
    check_exact({name, "sent_replay"}, value, sent_replay[s]);
    ring_read16(s + 1, 8'h18, value);
    check_exact({name, "failed"}, value, failed_count[s]);
    ring_read16(s + 1, 8'h1a, value);
    check_range({name, "stale"}, value, stale_low[s], stale_high[s]);
    ring_read16(s + 1, 8'h1e, value);
    check_exact({name, "base"}, value, base_psn[s]);
    ring_read16(s + 1, 8'h20, value);
    check_exact({name, "next"}, value, next_psn[s]);
    ring_read16(s + 1, 8'h14, timeouts);
    ring_read16(s + 1, 8'h16, nacks);
    ring_read16(s + 1, 8'h1c, dropped);
    check_range({name, "nacks"}, nacks, nacks_low[s], nacks_high[s]);
    if (!scan_ever_on[s]) begin
      check_exact({name, "timeouts"}, timeouts, 0);
      check_range({name, "nack_dropped"}, dropped, dropped_low[s], dropped_high[s]);
    end else begin
      // every queued replay is sent, reported failed or dropped
      total_replays = sent_replay[s] + failed_count[s];
      if (nacks + timeouts < total_replays || nacks + timeouts > total_replays + dropped)
        fail($sformatf("%snacks %0d + timeouts %0d against %0d replays sent or failed and %0d dropped",
                       name, nacks, timeouts, total_replays, dropped));
      check_range({name, "nack_dropped"}, dropped, dropped_low[s], dropped_low[s] + 16'h7fff);
    end
  end
endtask

// Reads samples_dropped_full while samples are unsettled, so that a drop is placed within a few
// hundred cycles. Runs that reset the ring leave it off.
initial begin
  sample_poll_on = 0;
  core_generation = 0;
  forever begin
    @(posedge core_clk);
    if (sample_poll_on && monitor_on && !core_reset_acting && !awaiting_ready && ring_rst_n && !ring_reset_acting
        && log_at.size() > 0) begin
      longint issued;
      int value;
      int generation;
      issued = cycle;
      generation = core_generation;
      ring_read(0, 8'h14, value, 1);
      if (value >= 0 && generation == core_generation && !core_reset_acting) begin
        full_read_add(issued, cycle, value, 8);
        scores_resolve(0);
      end
    end
  end
end

// An exact read once the block has had every sample for longer than a status register's age
task automatic samples_settle();
  longint issued;
  int value;
  if (log_at.size() == 0 && pending_at.size() == 0)
    return;
  issued = cycle;
  ring_read16(0, 8'h14, value, 1);
  full_read_add(issued, cycle, value, 16);
  scores_resolve(0);
endtask

// Path choices still waiting at the end of a run are judged on every drop the rule allows
task automatic scores_final();
  if (log_at.size() == 0 && pending_at.size() == 0)
    return;
  wait_cycles(CONFIG_SETTLE);
  samples_settle();
  scores_resolve(1);
endtask
