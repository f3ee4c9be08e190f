// The runs, one task each

function automatic void random_dests(input int count, output int dests [$]);
  dests.delete();
  while (dests.size() < count) begin
    int dest;
    bit seen;
    dest = $urandom_range(511);
    seen = 0;
    foreach (dests[i])
      seen |= dests[i] == dest;
    if (!seen)
      dests.push_back(dest);
  end
endfunction

task automatic set_all_slices(input int address, input int data);
  for (int s = 0; s < 4; s++)
    ring_write(s + 1, address, data);
endtask

// Waits for the next transmit descriptor and returns it with its cycle
task automatic next_transmit(output bit [127:0] word, output longint at, input int limit = 400);
  longint start, seen;
  start = cycle;
  seen = tx_count;
  while (tx_count == seen) begin
    @(posedge core_clk);
    #0.01;
    if (cycle - start > limit) begin
      fail("no transmit descriptor came");
      word = '0;
      at = cycle;
      return;
    end
  end
  word = tx_log[seen % 64];
  at = tx_log_cycle[seen % 64];
endtask

// Peak load: full-rate transmit, half of it replays, full-rate feedback, scan running, every gate open
task automatic run_workload();
  int dests [$];
  longint start_cycle, start_count, end_cycle, end_count, new_start, replay_start;
  longint new_end, replay_end;
  longint desc_stalls, sent_start [4];
  int scored;
  ring_write(0, 1, 2);
  ring_write(0, 4, 4);
  set_all_slices(1, 2);
  set_all_slices(2, 8'h10);
  set_all_slices(1, 3);
  settle_config();
  random_dests(48, dests);
  respond_mode = RESPOND_ACK;
  respond_delay_min = 24;
  respond_delay_max = 160;
  respond_nack_percent = 100;
  respond_lose_percent = 1;

  // Round trips over the whole 12-bit field, which rtt_shift 4 maps onto qualities 0 to 255.
  // The full-drop count is polled so that the model keeps track of which samples were taken.
  sample_poll_on = 1;
  respond_sample_percent = 60;
  respond_rtt_max = 4095;
  respond_ecn_percent = 10;
  offer_rotating(7600, dests);

  wait_cycles(2000);
  start_cycle = cycle;
  start_count = tx_count;
  new_start = sent_new[0] + sent_new[1] + sent_new[2] + sent_new[3];
  replay_start = sent_replay[0] + sent_replay[1] + sent_replay[2] + sent_replay[3];
  desc_stalls = desc_stall_cycles;
  for (int s = 0; s < 4; s++)
    sent_start[s] = sent_new[s] + sent_replay[s];
  transmit_record_on = 1;
  $display("FIGURE workload_start_ns %0.1f", $realtime);
  while (desc_queue.size() > 200)
    @(posedge core_clk);
  end_cycle = cycle;
  end_count = tx_count;
  transmit_record_on = 0;
  new_end = sent_new[0] + sent_new[1] + sent_new[2] + sent_new[3];
  replay_end = sent_replay[0] + sent_replay[1] + sent_replay[2] + sent_replay[3];
  $display("FIGURE workload_end_ns %0.1f", $realtime);
  print_rate("tx_mpps", end_count - start_count, end_cycle - start_cycle);
  $display("FIGURE replay_percent %0.1f", 100.0 * (replay_end - replay_start)
           / ((new_end - new_start) + (replay_end - replay_start)));
  note($sformatf("steady window %0d cycles, %0d descriptors, desc_in stalled %0d cycles, fb_in stalled %0d cycles",
                 end_cycle - start_cycle, end_count - start_count, desc_stall_cycles - desc_stalls, fb_stall_cycles));
  note($sformatf("sent per slice in the window: %0d %0d %0d %0d", sent_new[0] + sent_replay[0] - sent_start[0],
                 sent_new[1] + sent_replay[1] - sent_start[1], sent_new[2] + sent_replay[2] - sent_start[2],
                 sent_new[3] + sent_replay[3] - sent_start[3]));

  quiesce();
  respond_mode = RESPOND_NONE;
  samples_settle();

  // Transmits of the window whose row held a nonzero score through their path-table answer
  scored = 0;
  foreach (transmit_record_at[i]) begin
    bit nonzero;
    nonzero = 0;
    for (int p = 0; p < PATHS; p++) begin
      int low, high;
      score_range(transmit_record_dest[i], p, transmit_record_at[i] - 256, transmit_record_at[i], low, high);
      nonzero |= low > 0;
    end
    scored += nonzero;
  end
  $display("FIGURE scored_answers %0d", scored);
  note($sformatf("%0d of %0d new and replayed packets in the window found a nonzero score in their row", scored,
                 transmit_record_at.size()));
  transmit_record_dest.delete();
  transmit_record_at.delete();

  set_row_scores(dests);
  probe(dests);
  check_counters();
endtask

// The workload's samples leave most scores within a range, because the model cannot always tell which
// ones the update buffer dropped. Gain 0 and no aging make each sample set its score, and samples six
// cycles apart are never dropped, so every row ends at one known score on all 16 paths and the probe
// still expects paths 0 to 15. The round trips differ below rtt_shift and some paths reach the score
// through an ECN mark, so a sample turned into a wrong quality shows in the probe's path order.
task automatic set_row_scores(input int dests [$]);
  longint start;
  ring_write(0, 2, 0);
  ring_write(0, 5, 0);
  settle_config();

  // past too many open states the model has lost the intake, so it starts again from the counters
  if (intake_unknown) begin
    int accepted, rate, full;
    wait_cycles(CONFIG_SETTLE);
    samples_settle();
    ring_read16(0, 8'h10, accepted);
    ring_read16(0, 8'h12, rate);
    ring_read16(0, 8'h14, full);
    check_exact("top samples accepted+dropped", (accepted + rate + full) & 16'hffff, samples_total);
    if (log_at.size() != 0)
      fail($sformatf("%0d samples still unsettled before the closing samples", log_at.size()));
    intake_restart(accepted, full);
    note($sformatf("intake taken up again at %0d accepted and %0d full drops", accepted, full));
  end

  start = cycle + 10;
  foreach (dests[i]) begin
    int score;
    score = $urandom_range(255);
    for (int p = 0; p < PATHS; p++) begin
      int quality, rtt;
      bit ecn;
      ecn = score >= top_ecn_penalty && $urandom_range(99) < respond_ecn_percent;
      quality = ecn ? score - top_ecn_penalty : score;
      rtt = (quality << top_rtt_shift) | $urandom_range((1 << top_rtt_shift) - 1);
      send_fb(with_sample(fb_word(3, 0, 0), dests[i], p, rtt, ecn), start + 6 * (i * PATHS + p));
    end
  end
  drain();
  wait_cycles(CONFIG_SETTLE);
  samples_settle();
  foreach (dests[i])
    for (int p = 0; p < PATHS; p++)
      if (score_low[dests[i]][p] != score_high[dests[i]][p] || score_low[dests[i]][p] != score_low[dests[i]][0])
        fail($sformatf("score of destination %0d path %0d is %0d to %0d after the closing samples, expected %0d",
                       dests[i], p, score_low[dests[i]][p], score_high[dests[i]][p], score_low[dests[i]][0]));
endtask

// Descriptor and NACK latency, from idle and warm
task automatic run_latency();
  int worst_desc, worst_nack;
  bit [127:0] word;
  longint at;
  worst_desc = 0;
  worst_nack = 0;
  set_all_slices(1, 0);
  settle_config();
  for (int round = 0; round < 2; round++)
    for (int s = 0; s < 4; s++)
      for (int bank = 0; bank < 2; bank++) begin
        int latency;
        longint taken;
        if (round == 0)
          wait_cycles(300);
        else
          wait_cycles(2);
        send_desc(desc_word(qp_for_slice(s, 11 * bank + round), 2 * $urandom_range(255) + bank, s));
        next_transmit(word, at);
        taken = desc_fired_at;
        latency = int'(at - taken);
        note($sformatf("descriptor latency slice %0d bank %0d %s: %0d", s, bank, round ? "warm" : "idle", latency));
        if (latency > worst_desc)
          worst_desc = latency;
        if (latency > 16)
          fail($sformatf("descriptor to transmit took %0d cycles, limit 16", latency));

        if (round == 0)
          wait_cycles(300);
        else
          wait_cycles(2);
        send_fb(fb_word(2, s, word[62:47], 0));
        next_transmit(word, at);
        latency = int'(at - fb_fired_at);
        note($sformatf("NACK latency slice %0d bank %0d %s: %0d", s, bank, round ? "warm" : "idle", latency));
        if (word[67:66] != 1)
          fail("NACK did not give a replay");
        if (latency > worst_nack)
          worst_nack = latency;
        if (latency > 22)
          fail($sformatf("NACK to replay took %0d cycles, limit 22", latency));
        send_fb(fb_word(0, s, word[62:47]));
        wait_cycles(retire_settle);
      end
  $display("FIGURE latency_desc_cycles %0d", worst_desc);
  $display("FIGURE latency_nack_cycles %0d", worst_nack);
  quiesce();
  check_counters();
endtask

// Reads a status byte while a core reset may tear it: old value or zero only
task automatic read_status_pair(input int hop, input int address, input int old_value);
  int value;
  ring_read(hop, address, value);
  if (value != (old_value & 255) && value != 0)
    fail($sformatf("status byte hop %0d address %h read %h across a core reset, expected %h or 0",
                   hop, address, value, old_value & 255));
endtask

task automatic background_traffic(input int count, input int dests [$], input int spacing = 12);
  respond_mode = RESPOND_ACK;
  respond_delay_min = 100;
  respond_delay_max = 900;
  respond_nack_percent = 10;
  respond_sample_percent = 20;
  respond_rtt_max = 400;
  for (int i = 0; i < count; i++)
    send_desc(desc_word(qp_for_slice(i % 4, $urandom_range(4095)), dests[$urandom_range(dests.size() - 1)], i),
              -1, cycle + spacing * i);
endtask

task automatic failed_after(input int s, input int limit_expected);
  bit [127:0] word;
  longint at;
  int psn;
  int saved_mode;
  saved_mode = respond_mode;
  respond_mode = RESPOND_NONE;
  send_desc(desc_word(qp_for_slice(s, 999), 17, 5));
  next_transmit(word, at);
  psn = word[62:47];
  for (int retry = 0; retry <= limit_expected; retry++) begin
    wait_cycles(30);
    send_fb(fb_word(2, s, psn, retry));
    next_transmit(word, at);
    if (retry < limit_expected && word[67:66] != 1)
      fail($sformatf("slice %0d: NACK %0d did not give a replay (retry limit %0d)", s, retry, limit_expected));
    if (retry == limit_expected && (word[67:66] != 2 || word[65:63] != limit_expected))
      fail($sformatf("slice %0d: no failed report at retry %0d", s, limit_expected));
  end
  respond_mode = saved_mode;
endtask

task automatic send_fb_wait(input bit [127:0] word, output longint at, input longint due = 0);
  send_fb(word, due);
  while (fb_queue.size() > 0 || (fb_in_valid && !fb_fired)) begin
    @(posedge core_clk);
    #0.01;
  end
  at = fb_fired_at;
endtask

// Core reset, with a ring reset of ring_low ring cycles beside it, and a descriptor for slice s held
// on desc_in until ready rises. The block has been idle for over 300 cycles by then, so the 16-cycle
// latency limit applies.
task automatic first_access_after_reset(input int s, input int ring_low, inout int worst);
  bit [127:0] word;
  longint at;
  int latency;
  if (ring_low > 0)
    fork
      core_reset();
      ring_reset(ring_low);
      begin
        wait_cycles(90);
        send_desc(desc_word(qp_for_slice(s, 3), 100 + s, 1));
      end
    join
  else begin
    core_reset();
    send_desc(desc_word(qp_for_slice(s, 3), 100 + s, 1));
  end
  next_transmit(word, at, 2000);
  latency = int'(at - desc_fired_at);
  note($sformatf("slice %0d, ring reset %0d ring cycles: taken %0d cycles after the core reset ended, transmit %0d later",
                 s, ring_low, desc_fired_at - core_release_at, latency));
  if (latency > worst)
    worst = latency;
  if (latency > 16)
    fail($sformatf("descriptor taken in the first ready cycle after a reset left after %0d cycles, limit 16", latency));
  quiesce();
endtask

// Core reset alone, ring reset alone, both, in mid-traffic and at minimum length
task automatic run_resets();
  int dests [$];
  int value;
  random_dests(24, dests);

  note("configuration kept across a core reset alone");
  ring_write(1, 4, 1);
  ring_write(1, 1, 0);
  ring_write(0, 2, 0);
  settle_config();
  background_traffic(300, dests);
  wait_cycles(1500);
  send_fb(with_sample(fb_word(3, 0, 0), 77, 3, 9, 0));
  core_reset();
  note("core reset alone released");
  wait_ready();
  background_traffic(200, dests);
  quiesce();
  ring_expect(1, 4, 1);
  ring_expect(1, 1, 0);
  ring_expect(0, 2, 0);
  failed_after(0, 1);
  quiesce();

  note("ring reset alone: traffic goes on, configuration returns to its reset values");
  background_traffic(400, dests);
  wait_cycles(1200);
  ring_reset();
  ring_expect(1, 4, 3);
  ring_expect(0, 2, 2);
  quiesce();
  settle_config();
  failed_after(0, 3);
  quiesce();

  note("both resets together");
  ring_write(2, 4, 5);
  background_traffic(300, dests);
  wait_cycles(1000);
  fork
    core_reset();
    ring_reset();
  join
  ring_expect(2, 4, 3);
  wait_ready();

  note("a frame sent while the ring reset is low is ignored");
  fork
    ring_reset(8);
    begin
      repeat (3) @(negedge ring_clk);
      #1;
      ring_push({3'd1, 1'b1, 1'b0, 3'd0, 8'h04, 8'h06}, 0);
    end
  join
  repeat (12) @(posedge ring_clk);
  ring_expect(2, 4, 3);
  background_traffic(200, dests);
  quiesce();
  failed_after(1, 3);
  quiesce();

  note("ring reset in each cycle of a configuration transfer; no torn timeout or limit may act");
  background_traffic(1000, dests);
  for (int k = 0; k < 24; k++) begin
    int s;
    s = k % 4;
    ring_write(s + 1, 1, 0);
    ring_write(s + 1, 2, 8'h7f);
    ring_write(s + 1, 3, 8'h0f);
    ring_write(s + 1, 4, 4);
    ring_write(s + 1, 1, 1);
    repeat (k) @(posedge ring_clk);
    repeat (k % 8) @(posedge core_clk);
    ring_reset();
    repeat (6) @(posedge ring_clk);
  end
  quiesce();

  note("core reset while the ring reads status words");
  for (int k = 0; k < 8; k++) begin
    int old_next, old_sent;
    for (int i = 0; i < 37 + k; i++)
      send_desc(desc_word(qp_for_slice(2, i), 300 + k, i));
    quiesce();
    wait_cycles(CONFIG_SETTLE);
    old_next = next_psn[2];
    old_sent = sent_new[2];
    fork
      begin
        repeat (k) @(posedge ring_clk);
        core_reset();
      end
      begin
        for (int i = 0; i < 6; i++) begin
          read_status_pair(3, 8'h20, old_next);
          read_status_pair(3, 8'h21, old_next >> 8);
          read_status_pair(3, 8'h10, old_sent);
        end
      end
    join
    wait_ready();
  end

  note("a descriptor waiting as each reset ends is taken in the first ready cycle");
  begin
    int worst;
    worst = 0;
    first_access_after_reset(0, 0, worst);
    first_access_after_reset(1, 4, worst);
    // 60 ring cycles hold the ring reset past the table walk
    first_access_after_reset(2, 60, worst);
    first_access_after_reset(3, 0, worst);
    $display("FIGURE reset_access_cycles %0d", worst);
  end

  wait_cycles(CONFIG_SETTLE);
  probe(dests);
  check_counters();
endtask

// Window full, SACK blocks at every alignment, interleaved queue pairs with one lost packet, stale feedback
task automatic run_window();
  int value;
  bit [127:0] word;
  longint at;
  int qp_a, qp_b;
  int lost;
  set_all_slices(1, 0);
  settle_config();

  note("fill slice 0");
  for (int i = 0; i < WINDOW + 6; i++)
    send_desc(desc_word(qp_for_slice(0, i % 8), 2 * (i % 5) + 1, i));
  wait_cycles(4 * WINDOW + 300);
  if (next_psn[0] != WINDOW)
    fail($sformatf("window filled to %0d PSNs, expected %0d", next_psn[0], WINDOW));
  wait_cycles(500);
  if (next_psn[0] != WINDOW)
    fail("packet sent beyond a full window");
  ring_read16(1, 8'h20, value);
  check_exact("slice 0 next", value, WINDOW);
  ring_read16(1, 8'h1e, value);
  check_exact("slice 0 base", value, 0);

  note("an ACK behind the front frees nothing, the front frees one");
  send_fb(fb_word(0, 0, 5));
  wait_cycles(200);
  if (next_psn[0] != WINDOW)
    fail("window moved on an ACK that is not at its front");
  send_fb(fb_word(0, 0, 0));
  wait_cycles(200);
  if (next_psn[0] != WINDOW + 1)
    fail($sformatf("ACK of the front freed %0d PSNs, expected 1", next_psn[0] - WINDOW));

  note("SACK blocks at every alignment to the 64-bit words of the bitmap");
  for (int a = 0; a < 64; a++) begin
    bit [63:0] bits;
    bits = {$urandom, $urandom} & {$urandom, $urandom} | 64'h1;
    send_fb(fb_word(1, 0, wrap16(base_psn[0] + wrap16(a - base_psn[0]) % 64), 0, bits));
    wait_cycles(24);
    if (a % 8 == 7)
      send_fb(fb_word(1, 0, base_psn[0], 0, 64'hffff_ffff));
  end
  for (int i = 0; i < 600; i++)
    send_desc(desc_word(qp_for_slice(0, i % 8), 2 * (i % 5) + 1, i));
  wait_cycles(3000);
  if (wrap16(next_psn[0] - base_psn[0]) != WINDOW)
    fail($sformatf("window not refilled: base %0d next %0d", base_psn[0], next_psn[0]));

  note("a SACK across the wrap of the PSN bitmap");
  send_fb(fb_word(1, 0, wrap16(base_psn[0] - 20), 0, 64'hffff_ffff_ffff_ffff));
  quiesce();

  note("interleaved queue pairs in slice 1, the packet of B lost");
  qp_a = qp_for_slice(1, 21);
  qp_b = qp_for_slice(1, 22);
  for (int i = 0; i < 9; i++)
    send_desc(desc_word(i == 4 ? qp_b : qp_a, i == 4 ? 2 : 1, i));
  drain();
  lost = wrap16(next_psn[1] - 5);
  for (int i = 0; i < 9; i++)
    if (i != 4)
      send_fb(fb_word(0, 1, wrap16(next_psn[1] - 9 + i)));
  wait_cycles(retire_settle + CONFIG_SETTLE);
  ring_read16(2, 8'h1e, value);
  check_exact("slice 1 base behind the lost packet", value, lost);
  send_fb(fb_word(1, 1, wrap16(lost - 4), 0, 64'h1ef));
  send_fb(fb_word(2, 1, lost, 0));
  next_transmit(word, at);
  if (word[67:66] != 1 || word[62:47] != lost)
    fail("lost packet of one queue pair was not replayed");
  send_fb(fb_word(0, 1, lost));
  wait_cycles(retire_settle);

  // stale feedback: an ACK, a SACK and a NACK behind the base. Feedback for a PSN not yet
  // sent is undefined, so none goes beyond next.
  note("stale feedback behind the base");
  send_fb(fb_word(0, 1, wrap16(base_psn[1] - 3)));
  send_fb(fb_word(1, 0, wrap16(base_psn[0] - 70), 0, 64'h8000_0000_0000_0001));
  send_fb(fb_word(2, 1, wrap16(base_psn[1] - 1), 0));
  wait_cycles(200);
  quiesce();

  // A SACK block that starts up to 63 PSNs behind the base, with one set bit behind the base,
  // counts once as stale. The set bit walks every position so that each bit of the window mask
  // is tried, first with the window empty and then with four PSNs open. The PSNs named retired
  // long before, so the reference's count is exact.
  note("slice 0: SACK blocks starting just behind the base, one bit behind it");
  wait_cycles(retire_settle + 50);
  for (int open = 0; open <= 4; open += 4) begin
    int stale_before, stale_after;
    for (int i = 0; i < open; i++)
      send_desc(desc_word(qp_for_slice(0, 3), 2 * i + 1, i));
    drain();
    ring_read16(1, 8'h1a, stale_before);
    for (int position = 0; position < 63; position++) begin
      send_fb(fb_word(1, 0, wrap16(base_psn[0] - 63), 0, 64'h1 << position));
      send_fb(fb_word(1, 0, wrap16(base_psn[0] - position - 1), 0, 64'h1 << position));
    end
    drain();
    wait_cycles(60);
    ring_read16(1, 8'h1a, stale_after);
    check_exact($sformatf("slice 0 stale after 126 SACKs behind the base, %0d PSNs open", open),
                wrap16(stale_after - stale_before), 126);
    quiesce();
    wait_cycles(retire_settle + 50);
  end

  probe('{1, 3, 5, 7, 9, 2});
  check_counters();
endtask

// Repeated NACKs, a NACK racing a timeout, a SACK in each cycle of a replay, late NACKs, retry limit,
// NACKs racing a failed report, full replay queue, replays acknowledged behind a backlog
task automatic run_replay();
  int race_slices [2] = '{2, 0};
  bit [127:0] word;
  longint at;
  int psn;
  int dests [$];
  set_all_slices(1, 0);
  settle_config();

  // on every slice, because each has its own replay engine
  for (int s = 0; s < 4; s++) begin
    note($sformatf("slice %0d: repeated NACKs give one replay, a late NACK for the older copy is dropped", s));
    for (int i = 0; i < 4; i++)
      send_desc(desc_word(qp_for_slice(s, 5), 40, i));
    drain();
    psn = wrap16(next_psn[s] - 2);
    send_fb(fb_word(2, s, psn, 0));
    send_fb(fb_word(2, s, psn, 0));
    send_fb(fb_word(2, s, psn, 0));
    wait_cycles(100);
    if (slot_retry[s][psn % WINDOW] != 1)
      fail("three NACKs of one copy did not give exactly one replay");
    send_fb(fb_word(2, s, psn, 0));
    wait_cycles(100);
    if (slot_retry[s][psn % WINDOW] != 1)
      fail("late NACK for the older copy was acted on");
    send_fb(fb_word(2, s, psn, 1));
    send_fb(fb_word(2, s, psn, 0));
    wait_cycles(60);

    note("a late NACK for the older copy right before the NACK for the current one");
    send_fb(fb_word(2, s, psn, 1));
    send_fb(fb_word(2, s, psn, 2));
    wait_cycles(60);
    if (slot_retry[s][psn % WINDOW] != 3)
      fail("NACK for the current copy lost behind a late NACK for an older one");
    send_fb(fb_word(2, s, psn, 3));
    wait_cycles(60);
    if (failed_count[s] != 1)
      fail("retry limit 3 did not give a failed report");
    send_fb(fb_word(2, s, psn, 3));
    wait_cycles(60);
    quiesce();
  end

  // Two new packets and a replay a round move the replay on by three op slots, so the second
  // NACK's entry read meets the first replay in each of the four slots.
  note("slice 0: a repeated NACK read while the replay holds each op slot");
  for (int k = 0; k < 4; k++) begin
    for (int i = 0; i < 2; i++)
      send_desc(desc_word(qp_for_slice(0, 12), 46, i));
    drain();
    psn = wrap16(next_psn[0] - 1);
    send_fb(fb_word(2, 0, psn, 0));
    send_fb(fb_word(2, 0, psn, 0));
    wait_cycles(100);
    if (slot_retry[0][psn % WINDOW] != 1)
      fail("two NACKs of one copy did not give exactly one replay");
  end
  quiesce();

  note("retry limit 0 and 7");
  ring_write(2, 4, 0);
  settle_config();
  failed_after(1, 0);
  ring_write(2, 4, 7);
  settle_config();
  failed_after(1, 7);
  ring_write(2, 4, 3);
  settle_config();
  quiesce();

  // A failed packet is retired after its report. A second NACK for it in any cycle of that
  // retirement, queued behind NACKs of other PSNs, is dropped and never counted as queued.
  set_all_slices(4, 0);
  settle_config();
  for (int s = 0; s < 4; s++) begin
    note($sformatf("slice %0d: a second NACK in each cycle of a failed report", s));
    for (int k = 0; k < 24; k++) begin
      for (int i = 0; i < 3; i++)
        send_desc(desc_word(qp_for_slice(s, 31), 70 + k % 4, i));
      drain();
      wait_cycles(20);
      psn = wrap16(next_psn[s] - 3);
      send_fb_wait(fb_word(2, s, psn, 0), at);
      send_fb(fb_word(2, s, wrap16(psn + 1), 0), at + 1 + k);
      send_fb(fb_word(2, s, wrap16(psn + 2), 0));
      send_fb(fb_word(2, s, psn, 0));
      wait_cycles(80);
    end
    quiesce();
  end
  set_all_slices(4, 3);
  settle_config();

  note("a SACK in each cycle of a replay of one PSN, on slices 2 and 0");
  foreach (race_slices[n]) begin
    for (int k = 0; k < 28; k++) begin
      for (int i = 0; i < 3; i++)
        send_desc(desc_word(qp_for_slice(race_slices[n], 7), 60 + (k % 3), i));
      drain();
      wait_cycles(30);
      psn = wrap16(next_psn[race_slices[n]] - 2);
      send_fb_wait(fb_word(2, race_slices[n], psn, 0), at);
      send_fb(fb_word(1, race_slices[n], wrap16(psn - 1 - k % 5), 0, 64'h1 << (1 + k % 5)), at + 1 + k);
      wait_cycles(80);
      acknowledge_all();
      drain();
      wait_cycles(60);
    end
    quiesce();
  end

  note("a NACK racing the timeout scan");
  ring_write(4, 2, 8'h04);
  ring_write(4, 3, 8'h00);
  ring_write(4, 1, 8'h01);
  settle_config();
  for (int k = 0; k < 40; k++) begin
    send_desc(desc_word(qp_for_slice(3, 9), 90 + (k % 2), k));
    drain();
    send_fb(fb_word(2, 3, wrap16(next_psn[3] - 1), 0), slot_sent[3][wrap16(next_psn[3] - 1) % WINDOW] + 200 + 4 * k);
    wait_cycles(380);
    acknowledge_all();
    drain();
    wait_cycles(30);
  end
  ring_write(4, 1, 8'h00);
  settle_config();
  quiesce();

  // slice 1 as well, where the feedback queue of the slice fills behind the replay queue
  for (int s = 1; s <= 2; s++) begin
    longint stalls;
    note($sformatf("slice %0d: replay queue full, every NACK waits, none is lost", s));
    for (int i = 0; i < 300; i++)
      send_desc(desc_word(qp_for_slice(s, 100 + i % 8), 100 + i % 16, i));
    drain();
    stalls = fb_stall_cycles;
    for (int i = 0; i < 300; i++)
      send_fb(fb_word(2, s, wrap16(next_psn[s] - 300 + i), 0));
    drain();
    note($sformatf("fb_in_ready low for %0d cycles while the replay queue was full", fb_stall_cycles - stalls));
    if (fb_stall_cycles == stalls)
      fail("300 NACKs in a row never filled the replay queue");
    wait_cycles(2000);
    quiesce();
  end

  // The last replays are read long after their ACKs, far beyond the race the bench allows
  for (int s = 0; s < 4; s++) begin
    note($sformatf("slice %0d: replays queued behind a backlog and acknowledged before their read are dropped", s));
    for (int i = 0; i < 40; i++)
      send_desc(desc_word(qp_for_slice(s, 200 + i % 4), 120 + i % 8, i));
    drain();
    for (int i = 0; i < 40; i++)
      send_fb(fb_word(2, s, wrap16(next_psn[s] - 40 + i), 0));
    for (int i = 32; i < 40; i++)
      send_fb(fb_word(0, s, wrap16(next_psn[s] - 40 + i)));
    drain();
    wait_cycles(400);
    quiesce();
  end

  wait_cycles(2000);
  quiesce();
  random_dests(6, dests);
  dests.push_back(40);
  dests.push_back(100);
  probe(dests);
  check_counters();

  limit_lowered();
endtask

// Every slice to one destination, SACK bursts and samples
task automatic run_incast();
  int dest;
  longint start_cycle, start_count, start_base;
  int count;

  // Sign-off allows twelve runs, so the full update buffer is tested here,
  // first, while the aging count starts from reset
  full_buffer_drops();

  ring_write(0, 2, 0);
  ring_write(0, 5, 0);
  settle_config();
  dest = 301;
  respond_mode = RESPOND_SACK;
  respond_delay_min = 30;
  respond_delay_max = 60;
  respond_sack_span = 32;
  respond_sample_percent = 0;
  for (int i = 0; i < 4800; i++)
    send_desc(desc_word(qp_for_slice(i % 4, i % 13), dest, i));
  wait_cycles(1200);
  start_cycle = cycle;
  start_count = tx_count;
  start_base = base_psn[0];

  note("samples on the hot row while it is read every cycle; the high score must steer selections away");
  for (int k = 0; k < 12; k++) begin
    send_fb(with_sample(fb_word(3, 0, 0), dest, k % 16, k == 5 ? 12'hfff : 12'd2, 0));
    wait_cycles(150);
  end
  while (desc_queue.size() > 100)
    @(posedge core_clk);
  count = int'(tx_count - start_count);
  print_rate("incast_mpps", count, cycle - start_cycle);
  if (count < (cycle - start_cycle) * 95 / 100)
    fail($sformatf("incast sent %0d descriptors in %0d cycles, below one per cycle", count, cycle - start_cycle));
  if (wrap16(base_psn[0] - start_base) < (cycle - start_cycle) / 4 * 9 / 10 - 100)
    fail($sformatf("window of slice 0 moved %0d PSNs in %0d cycles under SACK bursts",
                   wrap16(base_psn[0] - start_base), cycle - start_cycle));
  quiesce();

  note("the scores left by the samples decide the paths of later packets");
  respond_mode = RESPOND_NONE;
  for (int i = 0; i < 64; i++)
    send_desc(desc_word(qp_for_slice(i % 4, 3), dest, i));
  drain();
  for (int s = 0; s < 4; s++)
    if (count_table[s][dest][5] != 0)
      fail($sformatf("slice %0d sent on path 5 of the incast row after its score rose to 255", s));
  quiesce();
  probe('{dest, 302, 44});
  check_counters();
endtask

// One queue pair to one destination at full rate
task automatic run_hotrow();
  int dest;
  dest = 170;
  set_all_slices(1, 0);
  ring_write(0, 2, 1);
  ring_write(0, 5, 5);
  settle_config();
  for (int i = 0; i < 400; i++) begin
    send_desc(desc_word(qp_for_slice(1, 3), dest, i), i % 16);
  end
  drain();
  for (int p = 0; p < 16; p++)
    if (count_table[1][dest][p] != 25)
      fail($sformatf("count of path %0d is %0d after 400 packets, expected 25", p, count_table[1][dest][p]));
  quiesce();
  probe('{dest});

  note("uneven scores, then traffic with feedback at full rate");
  for (int p = 0; p < 16; p++) begin
    send_fb(with_sample(fb_word(3, 0, 0), dest, p, 8 * p + 3, p == 9));
    wait_cycles(6);
  end
  wait_cycles(40);
  for (int i = 0; i < 300; i++)
    send_desc(desc_word(qp_for_slice(1, 3), dest, i));
  drain();
  quiesce();
  respond_mode = RESPOND_SACK;
  respond_delay_min = 10;
  respond_delay_max = 40;
  respond_nack_percent = 30;
  respond_sample_percent = 25;
  respond_rtt_max = 200;
  for (int i = 0; i < 1200; i++)
    send_desc(desc_word(qp_for_slice(1, 3), dest, i));
  drain();
  respond_mode = RESPOND_ACK;
  respond_nack_percent = 0;
  quiesce();
  probe('{171, 172});
  check_counters();
endtask

// Every register of every node, config effects, a write to an idle slice, score aging
task automatic run_ring();
  int value;
  int top_reset [6];
  int slice_reset [5];
  int dest;
  top_reset = '{8'h54, 8'h00, 8'h02, 8'h40, 8'h00, 8'h10};
  slice_reset = '{8'h53, 8'h01, 8'h80, 8'h00, 8'h03};

  note("reset values, unused addresses, read-only registers");
  for (int address = 0; address < 256; address = address + (address < 8'h24 ? 1 : 29)) begin
    int expected;
    expected = address < 6 ? top_reset[address] : 0;
    ring_expect(0, address, expected);
    for (int hop = 1; hop <= 4; hop++)
      ring_expect(hop, address, address < 5 ? slice_reset[address] : 0);
  end
  for (int hop = 0; hop <= 4; hop++) begin
    ring_write(hop, 0, 8'hff);
    ring_expect(hop, 0, hop == 0 ? 8'h54 : 8'h53);
    ring_write(hop, 8'h10, 8'h5a);
    ring_expect(hop, 8'h10, 0);
    ring_write(hop, 8'h60, 8'h5a);
    ring_expect(hop, 8'h60, 0);
  end

  // writable registers hold their named bits, with the node that was addressed; other bits read 0
  note("writable registers hold their named bits");
  for (int pattern = 0; pattern < 3; pattern++) begin
    int data [4];
    data = pattern == 0 ? '{8'h55, 8'haa, 8'h0f, 8'hf0} : pattern == 1 ? '{8'haa, 8'h55, 8'hf0, 8'h0f} : '{8'hff, 8'hff, 8'hff, 8'hff};
    ring_write(0, 1, data[0]);
    ring_write(0, 2, data[1]);
    ring_write(0, 3, data[2]);
    ring_write(0, 4, data[3]);
    ring_write(0, 5, data[0]);
    for (int hop = 1; hop <= 4; hop++) begin
      ring_write(hop, 1, data[hop - 1] + hop);
      ring_write(hop, 2, data[(hop + 1) % 4] ^ hop);
      ring_write(hop, 3, data[hop % 4] + hop);
      ring_write(hop, 4, data[hop - 1] >> (hop - 1));
    end
    ring_expect(0, 1, data[0] & 2);
    ring_expect(0, 2, data[1] & 7);
    ring_expect(0, 3, data[2]);
    ring_expect(0, 4, data[3] & 7);
    ring_expect(0, 5, data[0]);
    for (int hop = 1; hop <= 4; hop++) begin
      ring_expect(hop, 1, (data[hop - 1] + hop) & 3);
      ring_expect(hop, 2, data[(hop + 1) % 4] ^ hop);
      ring_expect(hop, 3, (data[hop % 4] + hop) & 15);
      ring_expect(hop, 2, (data[(hop + 1) % 4] ^ hop) & 255);
      ring_expect(hop, 4, (data[hop - 1] >> (hop - 1)) & 7);
    end
  end

  note("frames that find no node, frames already done, back-to-back frames");
  for (int hop = 5; hop < 8; hop++)
    ring_expect(hop, 0, 0);
  ring_push({3'd2, 1'b0, 1'b1, 3'd0, 8'h00, 8'h77});
  ring_push({3'd6, 1'b1, 1'b0, 3'd0, 8'h01, 8'h03});
  for (int i = 0; i < 10; i++)
    ring_push({3'(i % 5), 1'b0, 1'b0, 3'd0, 8'h00, 8'h00});
  ring_expect(4, 0, 8'h53);

  note("back to reset values");
  ring_write(0, 1, 0);
  ring_write(0, 2, 2);
  ring_write(0, 3, 8'h40);
  ring_write(0, 4, 0);
  ring_write(0, 5, 16);
  for (int hop = 1; hop <= 4; hop++) begin
    ring_write(hop, 1, 1);
    ring_write(hop, 2, 8'h80);
    ring_write(hop, 3, 0);
    ring_write(hop, 4, 3);
  end
  set_all_slices(1, 0);
  settle_config();

  note("a write to an idle slice takes effect");
  wait_cycles(500);
  ring_write(3, 4, 0);
  settle_config();
  failed_after(2, 0);
  ring_write(3, 4, 2);
  wait_cycles(500);
  settle_config();
  failed_after(2, 2);
  quiesce();

  note("gain, rtt_shift and ecn_penalty move scores, which move selections");
  ring_write(0, 2, 0);
  ring_write(0, 3, 8'h20);
  ring_write(0, 4, 2);
  ring_write(0, 5, 0);
  settle_config();
  dest = 222;
  for (int p = 0; p < 16; p++) begin
    send_fb(with_sample(fb_word(3, 0, 0), dest, p, 4 * (p ^ 5), p % 3 == 0));
    wait_cycles(5);
  end
  wait_cycles(30);
  for (int i = 0; i < 48; i++)
    send_desc(desc_word(qp_for_slice(i % 4, 8), dest, i));
  drain();
  quiesce();

  note("score aging: a path left alone after congestion comes back");
  ring_write(0, 5, 4);
  settle_config();
  dest = 223;
  send_fb(with_sample(fb_word(3, 0, 0), dest, 3, 60 << 2, 0));
  wait_cycles(30);
  for (int k = 0; k < 4 * 64; k++) begin
    send_fb(with_sample(fb_word(3, 0, 0), dest, k % 2 == 0 ? 7 : 8, 0, 0));
    wait_cycles(4);
    if (k % 64 == 63) begin
      wait_cycles(30);
      for (int i = 0; i < 16; i++)
        send_desc(desc_word(qp_for_slice(0, 4), dest, i));
      drain();
      quiesce();
    end
  end
  samples_settle();
  if (score_high[dest][3] != 0)
    fail("reference score of the congested path did not age to 0");
  ring_write(0, 5, 16);
  ring_write(0, 2, 2);
  ring_write(0, 4, 0);
  ring_write(0, 3, 8'h40);
  settle_config();
  probe('{223, 222, 17});
  check_counters();
endtask

// Random queue pair hashes at full rate
task automatic run_random();
  int dests [$];
  longint start_cycle, start_count;
  random_dests(40, dests);
  sample_poll_on = 1;
  respond_mode = RESPOND_ACK;
  respond_delay_min = 20;
  respond_delay_max = 400;
  respond_nack_percent = 15;
  respond_sample_percent = 30;
  respond_rtt_max = 600;
  for (int i = 0; i < 7000; i++)
    send_desc(desc_word($urandom_range(65535), dests[$urandom_range(dests.size() - 1)], i));
  wait_cycles(1500);
  start_cycle = cycle;
  start_count = tx_count;
  while (desc_queue.size() > 300)
    @(posedge core_clk);
  print_rate("random_mpps", tx_count - start_count, cycle - start_cycle);

  note("backpressure on tx_out and the same traffic");
  tx_ready_percent = 60;
  retire_settle = 1200;
  race_bound = 400;
  drain();
  tx_ready_percent = 100;
  quiesce();
  respond_mode = RESPOND_NONE;
  probe('{dests[0], dests[1], dests[2], dests[3]});
  check_counters();
endtask

// Samples every four cycles to rows that no sample used before, while the slices read other rows
// of the same bank every cycle, so that the update buffer fills and samples are dropped. These
// samples leave every score as it was, so the drops show only in the aging turn, which two path
// choices on a prepared row then place.
task automatic full_buffer_drops();
  localparam int BURST = 64;
  localparam int PERIOD = 50;
  int test_dest;
  int full;
  int turn;
  longint start;
  sample_poll_on = 1;
  set_all_slices(1, 0);
  ring_write(0, 2, 0);
  ring_write(0, 5, 255);
  settle_config();

  note("test row: path 9 at 20, path 5 at 21, every other path at 60");
  test_dest = 333;
  for (int p = 0; p < 16; p++) begin
    send_fb(with_sample(fb_word(3, 0, 0), test_dest, p, p == 9 ? 20 : p == 5 ? 21 : 60, 0));
    wait_cycles(20);
  end
  ring_write(0, 5, PERIOD);
  settle_config();

  note("samples to new even rows while every slice reads even rows at full rate");
  for (int i = 0; i < 160; i++)
    for (int s = 0; s < 4; s++)
      send_desc(desc_word(qp_for_slice(s, 40 + i % 8), 2 * (100 + 4 * (i % 16) + s), i));
  wait_cycles(100);
  start = cycle;
  for (int i = 0; i < BURST; i++)
    send_fb(with_sample(fb_word(3, 0, 0), 2 * (200 + i), i % 16, 0, 0), start + 4 * i);
  drain();
  quiesce();
  samples_settle();
  ring_read16(0, 8'h14, full);
  note($sformatf("%0d of %0d samples dropped for a full update buffer", full, BURST));
  if (full == 0)
    fail("no sample was dropped for a full update buffer");

  // The aging count goes on from the last accepted sample, not counting the dropped ones
  turn = -1;
  if (intake_unknown)
    fail("the model lost the intake's state");
  foreach (settled_state[i])
    if (turn < 0)
      turn = PERIOD - settled_state[i].age;
    else if (turn != PERIOD - settled_state[i].age)
      fail($sformatf("the model leaves the aging turn open (%0d intake states)", settled_state.size()));
  note($sformatf("aging expected on test sample %0d", turn));
  for (int k = 1; k <= turn; k++) begin
    send_fb(with_sample(fb_word(3, 0, 0), test_dest, 9, 20, 0));
    wait_cycles(40);
    if (k == turn - 1)
      send_desc(desc_word(qp_for_slice(0, 5), test_dest, 1), 9);
    if (k == turn)
      send_desc(desc_word(qp_for_slice(1, 5), test_dest, 2), 5);
    drain();
  end
  quiesce();
  check_counters();

  // back to the timeout scan of reset for the rest of the run
  sample_poll_on = 0;
  set_all_slices(1, 1);
  settle_config();
endtask

// Sends one packet to slice 3 after a core reset and an idle gap, lets the timeout scan replay it and
// returns the cycles from its descriptor to the replay. The send-time counter runs on the gated
// clock, so with the root gate closed through the gap the result must not depend on the gap.
task automatic timeout_after_gap(input int gap, input bit rewrite, output int latency);
  bit [127:0] word;
  longint at, taken;
  core_reset();
  wait_ready();
  wait_cycles(300);

  // two rounds that change the word, one wake each
  if (rewrite) begin
    ring_write(4, 4, 2);
    settle_config();
    ring_write(4, 4, 3);
    settle_config();
  end

  wait_cycles(gap);
  send_desc(desc_word(qp_for_slice(3, 7), 55, 1));
  next_transmit(word, at);
  taken = desc_fired_at;
  next_transmit(word, at, 64 * 4 + 4 * WINDOW + 200);
  if (word[67:66] != 1)
    fail("no timeout replay from an idle slice");
  latency = int'(at - taken);
  note($sformatf("timeout replay %0d cycles after the descriptor, idle gap %0d, %0s", latency, gap,
                 rewrite ? "two changing ring writes" : "no ring write"));
  send_fb(fb_word(0, 3, word[62:47]));
  wait_cycles(retire_settle);
endtask

// Scan mode for a few idle cycles with core_rst_n high. The pin then drives the reset, so no core
// logic may be cleared, and the next packet of slice 2 continues its PSN sequence.
task automatic scan_mode_pulse();
  int sent_first, sent_then;
  send_desc(desc_word(qp_for_slice(2, 4), 60, 1));
  drain();
  quiesce();
  ring_read16(3, 8'h10, sent_first);
  @(negedge core_clk);
  scan_mode = 1;
  repeat (6) @(negedge core_clk);
  scan_mode = 0;
  wait_cycles(CONFIG_SETTLE);
  ring_read16(3, 8'h10, sent_then);
  check_exact("slice 2 sent_new across scan_mode with the reset pin high", sent_then, sent_first);
  send_desc(desc_word(qp_for_slice(2, 4), 60, 2));
  drain();
  quiesce();
endtask

// No traffic with hosts up, one transfer from idle, then scan_mode and root gate checks while idle
task automatic run_idle();
  bit [127:0] word;
  longint at;
  wait_cycles(200);
  $display("FIGURE idle_start_ns %0.1f", $realtime);
  wait_cycles(4000);
  $display("FIGURE idle_end_ns %0.1f", $realtime);
  if (tx_count != 0)
    fail("transmit descriptor while idle");
  send_desc(desc_word(qp_for_slice(3, 1), 411, 1));
  next_transmit(word, at);
  if (at - desc_fired_at > 16)
    fail($sformatf("descriptor from idle took %0d cycles", at - desc_fired_at));
  wait_cycles(1000);
  send_fb(fb_word(2, 3, word[62:47], 0));
  next_transmit(word, at);
  if (at - fb_fired_at > 22)
    fail($sformatf("NACK from idle took %0d cycles", at - fb_fired_at));
  send_fb(fb_word(0, 3, word[62:47]));
  wait_cycles(1000);
  ring_expect(4, 0, 8'h53);
  quiesce();
  check_counters();

  note("scan_mode with the reset pin high clears nothing");
  scan_mode_pulse();

  note("root gate closed while idle: the timeout replay does not depend on the idle time");
  begin
    int first, longer, rewritten, shift;
    ring_write(4, 2, 2);
    settle_config();
    timeout_after_gap(40, 0, first);
    timeout_after_gap(40 + 29, 0, longer);
    timeout_after_gap(40, 1, rewritten);
    if (longer != first)
      fail($sformatf("timeout replay took %0d cycles after an idle gap 29 cycles longer, %0d before",
                     longer, first));
    // A changing round wakes the core for one edge, which can move the send time across a
    // 64-cycle step of the timeout.
    shift = (rewritten - first + 64) % 64;
    if (shift > 4 && shift < 60)
      fail($sformatf("timeout replay took %0d cycles after two changing ring writes, %0d without",
                     rewritten, first));
    ring_write(4, 2, 8'h80);
    settle_config();
  end
  check_counters();
endtask

// Timeout scan replays; a reused PSN slot is never replayed from the previous packet, SACKs held behind retirement
task automatic run_timeout();
  int dests [$];
  random_dests(12, dests);
  sample_poll_on = 1;
  set_all_slices(1, 0);
  ring_write(1, 2, 8);
  ring_write(2, 2, 4);
  ring_write(3, 2, 16);
  ring_write(4, 2, 1);
  set_all_slices(3, 0);
  set_all_slices(1, 1);
  settle_config();
  check_missed_timeouts = 1;
  respond_mode = RESPOND_ACK;
  respond_delay_min = 20;
  respond_delay_max = 120;
  respond_lose_percent = 3;
  respond_sample_percent = 10;
  respond_rtt_max = 40;
  for (int i = 0; i < 4 * (2 * WINDOW + 100); i++)
    send_desc(desc_word(qp_for_slice(i % 4, i % 64), dests[$urandom_range(dests.size() - 1)], i), -1, cycle + i);
  drain();
  wait_cycles(64 * 16 + 4096 + 600);
  scoreboard_sweep();
  for (int s = 0; s < 4; s++)
    note($sformatf("slice %0d: %0d replays by timeout, %0d failed", s, replays_by_timeout[s], failed_count[s]));

  // A SACK that waits behind the retirement of earlier ones, while the scan pushes PSNs
  // close to the front, must still act on all of its bits
  note("slice 3: SACK bursts behind each other while the scan replays the newest PSNs");
  respond_mode = RESPOND_NONE;
  ring_write(4, 4, 7);
  settle_config();
  for (int round = 0; round < 4; round++) begin
    int first;
    first = next_psn[3];
    for (int i = 0; i < 300; i++)
      send_desc(desc_word(qp_for_slice(3, i % 64), dests[i % 12], i));
    while (wrap16(next_psn[3] - first) < 260 + 8 * round)
      @(posedge core_clk);
    for (int block = 0; block < 4; block++)
      send_fb(fb_word(1, 3, wrap16(first + 4 + 64 * block), 0, '1));
    drain();
    quiesce();
  end
  ring_write(4, 4, 3);
  settle_config();

  respond_lose_percent = 0;
  check_missed_timeouts = 0;
  set_all_slices(1, 0);
  settle_config();
  quiesce();
  probe('{dests[0], dests[5]});
  check_counters();

  timeout_high();
  scan_disable();
endtask

// Slice 0 with a full window, no feedback and a timeout near the top of its range. Every packet
// must come back as a replay within TIMEOUT_LATE cycles of its deadline, and each replay is
// acknowledged so that the next timeout starts from an empty window.
task automatic timeout_full_window(input int timeout);
  longint sent_at [WINDOW];
  bit     replayed [WINDOW];
  int     first, count, late;
  longint worst, limit;
  respond_mode = RESPOND_NONE;
  tx_collected.delete();
  tx_collect = 1;
  ring_write(1, 1, 0);
  ring_write(1, 2, timeout & 255);
  ring_write(1, 3, timeout >> 8);
  ring_write(1, 1, 1);
  settle_config();

  first = next_psn[0];
  for (int i = 0; i < WINDOW; i++) begin
    replayed[i] = 0;
    send_desc(desc_word(qp_for_slice(0, i % 64), 300 + i % 32, i));
  end
  count = 0;
  late = 0;
  worst = -1000000;
  limit = cycle + 64 * timeout + 4 * WINDOW + TIMEOUT_LATE + 400;
  while (count < WINDOW && cycle < limit) begin
    @(posedge core_clk);
    #0.01;
    while (tx_collected.size() > 0) begin
      bit [127:0] word;
      int index;
      word = tx_collected.pop_front();
      index = wrap16(word[62:47] - first);
      if (word[46:45] != 0 || index >= WINDOW)
        continue;
      if (word[67:66] == 0) begin
        sent_at[index] = cycle;
      end else if (!replayed[index]) begin
        longint lateness;
        replayed[index] = 1;
        count++;
        lateness = cycle - (sent_at[index] + 64 * timeout);
        if (lateness > worst)
          worst = lateness;
        if (lateness > TIMEOUT_LATE) begin
          late++;
          if (late <= 3)
            fail($sformatf("timeout %0d: psn %0d replayed %0d cycles after its deadline", timeout,
                           word[62:47], lateness));
        end
        send_fb(fb_word(0, 0, word[62:47]));
      end
    end
  end
  tx_collect = 0;
  note($sformatf("timeout %0d: %0d of %0d packets replayed, worst %0d cycles after the deadline, %0d later than %0d",
                 timeout, count, WINDOW, worst, late, TIMEOUT_LATE));
  if (count < WINDOW)
    fail($sformatf("timeout %0d: %0d of %0d packets never replayed, %0d cycles after the last deadline", timeout,
                   WINDOW - count, WINDOW, cycle - (sent_at[WINDOW - 1] + 64 * timeout)));
  quiesce();
endtask

// Only the top of the range, since each timeout takes 262,000 cycles and gate simulation
// repeats the run; the run's first part covers short timeouts
task automatic timeout_high();
  if (watchdog_limit < cycle + 400000)
    watchdog_limit = cycle + 400000;
  sample_poll_on = 0;
  set_all_slices(1, 0);
  settle_config();
  timeout_full_window(4095);
  ring_write(1, 1, 0);
  ring_write(1, 2, 8'h80);
  ring_write(1, 3, 0);
  settle_config();
  check_counters();
endtask

// Three packets a slice at retry count 3 under limit 7, then the limit lowered to 1. The next loss
// of each must end in one failed report at retry 3, and no later copy may go out.
task automatic limit_lowered();
  int psn [4][3];
  int replays, failed, wrapped;
  longint start;
  respond_mode = RESPOND_NONE;
  set_all_slices(1, 0);
  set_all_slices(4, 7);
  settle_config();
  for (int s = 0; s < 4; s++)
    for (int k = 0; k < 3; k++)
      send_desc(desc_word(qp_for_slice(s, 60 + k), 150 + 7 * k, k));
  drain();
  for (int s = 0; s < 4; s++)
    for (int k = 0; k < 3; k++)
      psn[s][k] = wrap16(next_psn[s] - 3 + k);

  replays = 0;
  failed = 0;
  wrapped = 0;
  for (int retry = 0; retry < 3; retry++) begin
    for (int s = 0; s < 4; s++)
      for (int k = 0; k < 3; k++)
        send_fb(fb_word(2, s, psn[s][k], retry));
    wait_cycles(150);
    for (int s = 0; s < 4; s++)
      for (int k = 0; k < 3; k++)
        if (slot_retry[s][psn[s][k] % WINDOW] != retry + 1)
          fail($sformatf("slice %0d psn %0d: retry %0d after NACK %0d under limit 7", s, psn[s][k],
                         slot_retry[s][psn[s][k] % WINDOW], retry));
  end

  set_all_slices(4, 1);
  wait_cycles(300);
  tx_collected.delete();
  tx_collect = 1;
  for (int s = 0; s < 4; s++)
    for (int k = 0; k < 3; k++)
      send_fb(fb_word(2, s, psn[s][k], 3));
  start = cycle;
  while (cycle - start < 2000) begin
    @(posedge core_clk);
    #0.01;
    while (tx_collected.size() > 0) begin
      bit [127:0] word;
      word = tx_collected.pop_front();
      if (word[67:66] == 1) begin
        replays++;
        if (word[65:63] == 0)
          wrapped++;
        schedule_fb(fb_word(2, word[46:45], word[62:47], word[65:63]), 40 + $urandom_range(20));
      end else if (word[67:66] == 2) begin
        failed++;
        if (word[65:63] != 3)
          fail($sformatf("slice %0d psn %0d reported failed at retry %0d, not 3", word[46:45], word[62:47],
                         word[65:63]));
      end
    end
  end
  tx_collect = 0;
  note($sformatf("after the limit fell to 1: %0d replays (%0d with retry 0), %0d failed reports; %0d replays in all",
                 replays, wrapped, failed, 36 + replays));
  if (replays != 0 || failed != 12)
    fail($sformatf("limit lowered from 7 to 1 at retry 3: %0d replays and %0d failed reports, expected 36 and 12",
                   36 + replays, failed));
  if (wrapped != 0)
    fail($sformatf("%0d replays with retry 0", wrapped));
  set_all_slices(4, 3);
  settle_config();
  quiesce();
  check_counters();
endtask

// Slice 3 under its reset configuration, written again, with one packet out. The scan is disabled and the timeout
// set to 1 in frames close enough that the core can take both in one word. A read that the scan
// made just before must not be pushed, so the packet, far from its deadline under timeout 128, is
// never replayed. The gap between frames and the start of the writes against the packet's send
// are swept, since only some phases put the read one cycle before the word is taken.
task automatic scan_disable();
  bit [127:0] word;
  longint at;
  int psn, trials, replayed;
  if (watchdog_limit < cycle + 200000)
    watchdog_limit = cycle + 200000;
  sample_poll_on = 0;
  ring_write(4, 1, 0);
  ring_write(4, 2, 8'h80);
  ring_write(4, 3, 0);
  ring_write(4, 4, 3);
  ring_write(4, 1, 1);
  settle_config();
  respond_mode = RESPOND_NONE;
  tx_collected.delete();
  trials = 0;
  replayed = 0;
  for (int gap = 1; gap <= 2; gap++)
    for (int offset = 0; offset < 16; offset++) begin
      longint id;
      int seen;
      send_desc(desc_word(qp_for_slice(3, 21), 200 + offset % 8, offset));
      next_transmit(word, at);
      psn = word[62:47];
      wait_cycles(1050 + offset);

      tx_collect = 1;
      ring_min_idle = gap;
      id = ring_issued + ring_pending;
      ring_push({3'd4, 1'b1, 1'b0, 3'd0, 8'd1, 8'd0});
      ring_push({3'd4, 1'b1, 1'b0, 3'd0, 8'd2, 8'd1});
      ring_push({3'd4, 1'b1, 1'b0, 3'd0, 8'd3, 8'd0});
      ring_wait(id + 2);
      ring_min_idle = 1;
      wait_cycles(600);
      tx_collect = 0;
      seen = 0;
      while (tx_collected.size() > 0) begin
        word = tx_collected.pop_front();
        if (word[67:66] != 0)
          seen++;
      end
      trials++;
      if (seen != 0) begin
        replayed++;
        if (replayed <= 4)
          fail($sformatf("gap %0d offset %0d: psn %0d replayed after the scan was disabled", gap, offset, psn));
      end

      send_fb(fb_word(0, 3, psn));
      wait_cycles(100);
      ring_write(4, 2, 8'h80);
      ring_write(4, 1, 1);
      settle_config();
    end
  note($sformatf("%0d of %0d disable and timeout writes gave a replay", replayed, trials));
  if (replayed != 0)
    fail($sformatf("%0d of %0d disable and timeout writes gave a replay", replayed, trials));
  quiesce();
  check_counters();
endtask

// Directed sparse vectors from the reference model
localparam int MODEL_LINES = 8192;
bit [159:0] model_vectors [MODEL_LINES];

task automatic run_model();
  int index;
  longint last_fb;
  bit [127:0] observed [$];
  longint seen;
  for (int i = 0; i < MODEL_LINES; i++)
    model_vectors[i] = '0;
  $readmemh("tests/cases/model.hex", model_vectors);
  if (model_vectors[0][159:152] == 0) begin
    fail("tests/cases/model.hex missing or empty");
    return;
  end
  last_fb = 0;
  seen = tx_count;
  tx_collect = 1;
  for (index = 0; index < MODEL_LINES; index++) begin
    bit [7:0] op;
    bit [23:0] aux;
    bit [127:0] data;
    op = model_vectors[index][159:152];
    aux = model_vectors[index][151:128];
    data = model_vectors[index][127:0];
    if (op == 8'hff)
      break;
    case (op)
      8'h01: begin
        send_desc(data);
        while (desc_queue.size() > 0 || (desc_in_valid && !desc_fired)) begin
          @(posedge core_clk);
          #0.01;
        end
      end
      8'h02: begin
        longint due;
        due = aux != 0 ? last_fb + aux : 0;
        if (aux != 0 && due < cycle + 1)
          fail($sformatf("vector %0d: feedback due at %0d cannot be met", index, due));
        send_fb(data, due);
        while (fb_queue.size() > 0 || (fb_in_valid && !fb_fired)) begin
          @(posedge core_clk);
          #0.01;
        end
        last_fb = fb_fired_at;
        if (aux != 0 && fb_fired_at != due)
          fail($sformatf("vector %0d: feedback taken at %0d, planned %0d", index, fb_fired_at, due));
      end
      8'h03: begin
        longint start;
        int found;
        start = cycle;
        found = -1;
        while (found < 0) begin
          while (tx_collected.size() > 0)
            observed.push_back(tx_collected.pop_front());
          foreach (observed[i])
            if (found < 0 && observed[i][46:45] == data[46:45])
              found = i;
          if (found < 0) begin
            if (cycle - start > 2000) begin
              fail($sformatf("vector %0d: expected transmit %h never came", index, data));
              finish_run();
            end
            @(posedge core_clk);
            #0.01;
          end
        end
        if (observed[found] != data)
          fail($sformatf("vector %0d: transmit %h, reference model expects %h", index, observed[found], data));
        observed.delete(found);
      end
      8'h04: begin
        repeat (aux) @(posedge core_clk);
        #0.01;
        if (tx_collected.size() != 0 || observed.size() != 0)
          fail($sformatf("vector %0d: transmit descriptor the reference model does not expect", index));
      end
      8'h05: ring_write(aux[23:16], aux[15:8], aux[7:0]);
      8'h06: ring_expect(aux[23:16], aux[15:8], aux[7:0]);
      8'h07: repeat (aux) @(posedge core_clk);
      default: fail($sformatf("vector %0d: unknown operation %h", index, op));
    endcase
  end
  if (index >= MODEL_LINES || model_vectors[index][159:152] != 8'hff)
    fail("model vectors have no end marker");
  note($sformatf("%0d model vectors run", index));
endtask
