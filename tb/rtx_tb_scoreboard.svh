// Scoreboard and reference state of the block, kept by the testbench

localparam int WINDOW = 512;
localparam int PATHS = 16;

// Retirements have no stated latency. We allow each one this long, and a slice at least
// four cycles per retirement, before a count must show it. Runs that stall tx_out raise it,
// because a selection can then sit in the merge queues.
int retire_settle;
localparam int RETIRE_STEP = 4;
// A path-table read granted within 16 cycles of a sample's transfer may miss it
localparam int SAMPLE_SETTLE = 16;
// An ACK that reaches a PSN after its replay read the entry lets the replay go out
int race_bound;
// Send times are kept in units of 64 cycles, so a timeout may fire up to one unit early
localparam int TIMEOUT_EARLY = 72;
localparam int TIMEOUT_LATE = 4096 + 256;
localparam int TOKEN_DEADLINE = 4000;
localparam int CONFIG_SETTLE = 400;
// Cycles from a ring write to the core taking it (300 ns)
int config_reach;
// No time is given at which a replay stops being pending, so a NACK for the new copy
// within this many cycles of its transmit descriptor may be dropped
localparam int PENDING_SETTLE = 32;

// expected new packets, per slice, in intake order
bit [40:0] expect_word [4][$];
longint    expect_time [4][$];
int        expect_path [4][$];

// one entry per PSN slot
bit        slot_used    [4][WINDOW];
bit        slot_live    [4][WINDOW];
bit        slot_acked   [4][WINDOW];
bit [15:0] slot_psn     [4][WINDOW];
bit [15:0] slot_qp      [4][WINDOW];
bit [8:0]  slot_dest    [4][WINDOW];
bit [15:0] slot_handle  [4][WINDOW];
bit [3:0]  slot_path    [4][WINDOW];
int        slot_retry   [4][WINDOW];
longint    slot_sent    [4][WINDOW];
longint    slot_acked_at[4][WINDOW];
longint    slot_clear_at[4][WINDOW];
bit        slot_token   [4][WINDOW];
bit        slot_token_optional [4][WINDOW];
longint    slot_old_pending_at [4][WINDOW];
longint    slot_last_nack_at [4][WINDOW];
int        slot_token_retry[4][WINDOW];
longint    slot_token_at[4][WINDOW];

bit [15:0] next_psn [4];
bit [15:0] base_psn [4];

// outstanding counts, with decrements that may not have landed yet
int count_table [4][512][PATHS];
int count_slack [4][512][PATHS];
int     slack_key [4][$];
longint slack_due [4][$];

// Path-quality scores. The bench cannot see which samples the block dropped for a full update
// buffer, only samples_dropped_full on the ring, so it keeps every state of the sample intake that
// the interface's rule and the counter reads allow, and bounds each score over all of them.
// A sample can find the buffer full only if the sample accepted two before it arrived at most
// FULL_WINDOW cycles earlier.
localparam int FULL_WINDOW = 11;
localparam longint LONG_AGO = -1000000;
localparam int MAX_STATES = 1024;

typedef struct packed {
  longint latest;
  longint earlier;
  int     age;
  int     accepted;
  int     full;
} intake_t;

// intake states once every sample up to settled_at is settled, and the samples after it.
// Past MAX_STATES states the intake is left unknown until the next core reset, and every later
// sample may have been accepted or dropped.
intake_t settled_state [$];
bit      intake_unknown;
longint  settled_at;
longint  log_at [$];
int      log_dest [$];
int      log_path [$];
int      log_quality [$];
int      log_gain [$];
int      log_period [$];

// samples_dropped_full reads: every drop of a sample taken on fb_in up to the low cycle is
// counted, none after the high cycle
longint  full_read_low [$];
longint  full_read_high [$];
int      full_read_value [$];
int      status_age;

// score bounds at the end of the log, and their history since the last core reset
int     score_low [512][PATHS];
int     score_high [512][PATHS];
longint score_hist_time [512*PATHS][$];
int     score_hist_low [512*PATHS][$];
int     score_hist_high [512*PATHS][$];

// samples_dropped_full is read while this is set, and reads from before a core reset are dropped
bit     sample_poll_on;
int     core_generation;

// path choices waiting for the samples before them to settle
int        pending_dest [$];
int        pending_chosen [$];
int        pending_masked [$];
longint    pending_from [$];
longint    pending_at [$];
string     pending_what [$];
bit [159:0] pending_count_low [$];
bit [159:0] pending_count_high [$];
bit [15:0] pending_maybe_masked [$];

// configuration as written on the ring, with the time each value was taken
int     top_gain, top_ecn_penalty, top_rtt_shift, top_age_period, top_control;
longint config_time   [4][$];
bit     config_scan   [4][$];
int     config_timeout[4][$];
int     config_limit  [4][$];
int     slice_control [4];
int     slice_timeout [4];
int     slice_limit   [4];
bit     scan_ever_on  [4];

// expected status counters
int sent_new [4], sent_replay [4], failed_count [4];
int stale_low [4], stale_high [4];
int nacks_low [4], nacks_high [4];
int dropped_low [4], dropped_high [4];
int tx_sent_count;
int samples_total;
int replays_by_timeout [4];

bit check_missed_timeouts;

// A size cast keeps the sign of an int, so PSN arithmetic goes through this
function automatic bit [15:0] wrap16(input int value);
  return value[15:0];
endfunction

function automatic int qp_slice(input bit [15:0] qp);
  int value;
  value = 0;
  for (int group = 0; group < 8; group++)
    value ^= (qp >> (2 * group)) & 3;
  return value;
endfunction

function automatic bit [15:0] qp_for_slice(input int slice, input int salt);
  bit [15:0] qp;
  qp = wrap16((salt << 2) & 16'hfffc);
  return qp | wrap16(slice ^ qp_slice(qp));
endfunction

// reset of the whole reference state

task automatic scoreboard_core_reset();
  if (monitor_on)
    scores_resolve(1);
  core_generation++;
  for (int s = 0; s < 4; s++) begin
    expect_word[s].delete();
    expect_time[s].delete();
    expect_path[s].delete();
    for (int i = 0; i < WINDOW; i++) begin
      slot_used[s][i] = 0;
      slot_old_pending_at[s][i] = -100000;
      slot_last_nack_at[s][i] = -100000;
      slot_live[s][i] = 0;
      slot_acked[s][i] = 0;
      slot_token[s][i] = 0;
    end
    for (int d = 0; d < 512; d++)
      for (int p = 0; p < PATHS; p++) begin
        count_table[s][d][p] = 0;
        count_slack[s][d][p] = 0;
      end
    next_psn[s] = 0;
    base_psn[s] = 0;
    sent_new[s] = 0;
    sent_replay[s] = 0;
    failed_count[s] = 0;
    stale_low[s] = 0;
    stale_high[s] = 0;
    nacks_low[s] = 0;
    nacks_high[s] = 0;
    dropped_low[s] = 0;
    dropped_high[s] = 0;
    replays_by_timeout[s] = 0;
    scan_ever_on[s] = slice_control[s][0] && slice_timeout[s] != 0;
  end
  for (int s = 0; s < 4; s++) begin
    slack_key[s].delete();
    slack_due[s].delete();
  end
  scores_reset();
  tx_sent_count = 0;
  samples_total = 0;
endtask

task automatic config_record(input int s);
  config_time[s].push_back(cycle);
  config_scan[s].push_back(slice_control[s][0]);
  config_timeout[s].push_back(slice_timeout[s]);
  config_limit[s].push_back(slice_limit[s]);
  if (slice_control[s][0] && slice_timeout[s] != 0)
    scan_ever_on[s] = 1;
endtask

task automatic config_ring_reset();
  top_control = 0;
  top_gain = 2;
  top_ecn_penalty = 8'h40;
  top_rtt_shift = 0;
  top_age_period = 16;
  for (int s = 0; s < 4; s++) begin
    slice_control[s] = 1;
    slice_timeout[s] = 12'h080;
    slice_limit[s] = 3;
    config_record(s);
  end
endtask

// count bookkeeping

task automatic count_add(input int s, input int dest, input int path, input int delta);
  count_table[s][dest][path] += delta;
  if (count_table[s][dest][path] < 0 || count_table[s][dest][path] > 255)
    fail($sformatf("reference count of slice %0d dest %0d path %0d out of range (%0d)",
                   s, dest, path, count_table[s][dest][path]));
endtask

// The block may still show the old, higher count for a while
task automatic count_slack_add(input int s, input int dest, input int path);
  longint due;
  due = cycle + retire_settle;
  if (slack_due[s].size() > 0 && slack_due[s][slack_due[s].size() - 1] + RETIRE_STEP > due)
    due = slack_due[s][slack_due[s].size() - 1] + RETIRE_STEP;
  count_slack[s][dest][path] += 1;
  slack_key[s].push_back((dest << 4) | path);
  slack_due[s].push_back(due);
endtask

task automatic count_slack_expire();
  for (int s = 0; s < 4; s++)
    while (slack_due[s].size() > 0 && cycle > slack_due[s][0]) begin
      int key;
      key = slack_key[s].pop_front();
      void'(slack_due[s].pop_front());
      count_slack[s][key >> 4][key & 15] -= 1;
    end
endtask

// every retirement has landed once the block reports its base past it
task automatic count_slack_clear();
  for (int s = 0; s < 4; s++)
    while (slack_due[s].size() > 0) begin
      int key;
      key = slack_key[s].pop_front();
      void'(slack_due[s].pop_front());
      count_slack[s][key >> 4][key & 15] -= 1;
    end
endtask

// path-quality scores

task automatic scores_reset();
  intake_t start;
  for (int d = 0; d < 512; d++)
    for (int p = 0; p < PATHS; p++) begin
      score_low[d][p] = 0;
      score_high[d][p] = 0;
    end
  for (int i = 0; i < 512 * PATHS; i++) begin
    score_hist_time[i].delete();
    score_hist_low[i].delete();
    score_hist_high[i].delete();
  end
  start = '{latest: LONG_AGO, earlier: LONG_AGO, age: 0, accepted: 0, full: 0};
  settled_state.delete();
  settled_state.push_back(start);
  intake_unknown = 0;
  settled_at = cycle;
  log_at.delete();
  log_dest.delete();
  log_path.delete();
  log_quality.delete();
  log_gain.delete();
  log_period.delete();
  full_read_low.delete();
  full_read_high.delete();
  full_read_value.delete();
endtask

// Takes the intake up again from its counters, read once every sample has long reached the table.
// The aging count cannot be read, so every value of it is kept.
task automatic intake_restart(input int accepted, input int full);
  settled_state.delete();
  for (int age = 0; age < 256; age++)
    settled_state.push_back('{latest: LONG_AGO, earlier: LONG_AGO, age: age, accepted: accepted, full: full});
  intake_unknown = 0;
  settled_at = cycle;
  full_read_low.delete();
  full_read_high.delete();
  full_read_value.delete();
endtask

function automatic void score_range(input int dest, input int path, input longint from_time,
                                    input longint to_time, output int low, output int high);
  int key;
  key = dest * PATHS + path;
  low = 0;
  high = 0;
  for (int i = 0; i < score_hist_time[key].size(); i++)
    if (score_hist_time[key][i] < from_time - SAMPLE_SETTLE) begin
      low = score_hist_low[key][i];
      high = score_hist_high[key][i];
    end
  for (int i = 0; i < score_hist_time[key].size(); i++)
    if (score_hist_time[key][i] >= from_time - SAMPLE_SETTLE && score_hist_time[key][i] <= to_time) begin
      if (score_hist_low[key][i] < low)
        low = score_hist_low[key][i];
      if (score_hist_high[key][i] > high)
        high = score_hist_high[key][i];
    end
endfunction

// sample taken on fb_in, with the configuration of the moment
task automatic sample_take(input int dest, input int path, input int rtt, input bit ecn);
  int quality;
  samples_total++;
  quality = rtt >> top_rtt_shift;
  if (quality > 255)
    quality = 255;
  if (ecn) begin
    quality += top_ecn_penalty;
    if (quality > 255)
      quality = 255;
  end
  log_at.push_back(cycle);
  log_dest.push_back(dest);
  log_path.push_back(path);
  log_quality.push_back(quality);
  log_gain.push_back(top_gain);
  log_period.push_back(top_age_period);
endtask

function automatic int score_update(input int score, input int quality, input int gain);
  if (quality >= score)
    return score + ((quality - score) >> gain);
  return score - ((score - quality) >> gain);
endfunction

// The next intake states for log sample k. Kind 0: rate drop, 1: accepted, 2: accepted and
// the row ages, 3: full drop. Accepted times too old to matter are forgotten, so that states
// that differ only there merge.
localparam int RATE_DROP = 0;
localparam int ACCEPTED = 1;
localparam int AGED = 2;
localparam int FULL_DROP = 3;

function automatic int intake_step(input intake_t state, input int k, output intake_t first, output int first_kind,
                                   output intake_t second);
  longint at;
  at = log_at[k];
  if (at - state.earlier > FULL_WINDOW)
    state.earlier = LONG_AGO;
  if (at - state.latest > FULL_WINDOW) begin
    state.latest = LONG_AGO;
    state.earlier = LONG_AGO;
  end
  first = state;
  second = state;
  if (at - state.latest <= 3) begin
    first_kind = RATE_DROP;
    return 1;
  end
  first.earlier = state.latest;
  first.latest = at;
  first.accepted++;
  first_kind = ACCEPTED;
  first.age = (state.age + 1) % 256;
  if (log_period[k] != 0 && state.age + 1 >= log_period[k]) begin
    first.age = 0;
    first_kind = AGED;
  end
  if (at - state.earlier > FULL_WINDOW)
    return 1;
  second.full++;
  return 2;
endfunction

// number of log samples taken up to a cycle
function automatic int steps_until(input longint at);
  int count;
  count = 0;
  while (count < log_at.size() && log_at[count] <= at)
    count++;
  return count;
endfunction

// A read of samples_dropped_full, issued and answered at the given cycles. A status register is
// at most 300 ns old, and a sample reaches the table within SAMPLE_SETTLE cycles of its transfer.
task automatic full_read_add(input longint issued, input longint answered, input int value, input int bits);
  int base;
  int mask;
  mask = (1 << bits) - 1;
  base = settled_state[0].full;
  foreach (settled_state[i])
    if (settled_state[i].full < base)
      base = settled_state[i].full;
  full_read_low.push_back(issued - status_age - SAMPLE_SETTLE);
  full_read_high.push_back(answered);
  full_read_value.push_back(base + ((value - base) & mask));
endtask

function automatic string reads_text();
  string text;
  text = "";
  foreach (full_read_value[r])
    text = {text, $sformatf(" %0d (cycles %0d to %0d)", full_read_value[r], full_read_low[r], full_read_high[r])};
  return text;
endfunction

function automatic string states_text(const ref intake_t states [$]);
  string text;
  text = "";
  foreach (states[i])
    if (i < 6)
      text = {text, $sformatf(" (accepted %0d full %0d)", states[i].accepted, states[i].full)};
  return text;
endfunction

bit resolve_request;
bit resolve_flush;

task automatic scores_resolve(input bit flush);
  resolve_flush = flush;
  resolve_request = 1;
  while (resolve_request)
    @(posedge core_clk);
endtask

initial begin
  resolve_request = 0;
  forever begin
    while (!resolve_request)
      @(posedge core_clk);
    scores_resolve_work(resolve_flush);
    resolve_request = 0;
  end
end

// Finds every intake state that the rule and the reads allow over the samples up to the last
// read's low cycle, bounds the scores over them, settles those samples and judges the path
// choices made before them. The full count never falls, so each read bounds it at every step
// before its low cycle. A state that a later read can still rule out stays until then.
// A flush also takes the samples after that cycle, with drops unbounded, and judges every
// waiting choice. Past MAX_STATES states every later sample may be accepted or dropped.
task automatic scores_resolve_work(input bit flush);
  intake_t states [$];
  int      step_first [$];
  int      next_index [$];
  int      other_index [$];
  int      next_kind [$];
  bit      live [];
  int      read_low_step [$];
  int      read_high_step [$];
  int      full_bound [];
  int      count;
  longint  settle;
  int      keep;
  int      last;
  intake_t next [2];
  int      kind;
  int      index [intake_t];

  settle = settled_at;
  foreach (full_read_low[r])
    if (full_read_low[r] > settle)
      settle = full_read_low[r];
  keep = steps_until(settle);
  last = flush ? log_at.size() : keep;
  foreach (full_read_low[r]) begin
    read_low_step.push_back(full_read_low[r] >= settled_at ? steps_until(full_read_low[r]) : -1);
    read_high_step.push_back(full_read_high[r] >= settled_at ? steps_until(full_read_high[r]) : -1);
  end
  full_bound = new [last + 1];
  for (int k = last; k >= 0; k--) begin
    full_bound[k] = k == last ? 32'h7fffffff : full_bound[k + 1];
    foreach (full_read_low[r])
      if (read_low_step[r] == k && full_read_value[r] < full_bound[k])
        full_bound[k] = full_read_value[r];
  end

  // forward
  count = intake_unknown ? 0 : last;
  step_first.push_back(0);
  foreach (settled_state[i])
    if (state_allowed(settled_state[i], 0, full_bound[0], read_high_step)) begin
      bit seen;
      seen = 0;
      foreach (states[j])
        seen |= states[j] == settled_state[i];
      if (!seen)
        states.push_back(settled_state[i]);
    end
  if (states.size() == 0 && !intake_unknown) begin
    fail($sformatf("samples_dropped_full reads%0s explained by no set of samples that the update buffer may drop (%0d unsettled samples from cycle %0d)",
                   reads_text(), log_at.size(), settled_at));
    finish_run();
    return;
  end
  for (int k = 1; k <= count; k++) begin
    index.delete();
    step_first.push_back(states.size());
    for (int i = step_first[k - 1]; i < step_first[k]; i++) begin
      int successors;
      successors = intake_step(states[i], k - 1, next[0], kind, next[1]);
      next_kind.push_back(kind);
      for (int j = 0; j < 2; j++) begin
        int found;
        found = -1;
        if (j < successors && state_allowed(next[j], k, full_bound[k], read_high_step)) begin
          if (!index.exists(next[j])) begin
            index[next[j]] = states.size();
            states.push_back(next[j]);
          end
          found = index[next[j]];
        end
        if (j == 0)
          next_index.push_back(found);
        else
          other_index.push_back(found);
      end
    end
    if (states.size() == step_first[k]) begin
      fail($sformatf("samples_dropped_full reads%0s explained by no set of samples that the update buffer may drop (%0d unsettled samples from cycle %0d)",
                     reads_text(), log_at.size(), settled_at));
      finish_run();
      return;
    end
    if (states.size() - step_first[k] > MAX_STATES) begin
      if (k <= keep) begin
        intake_unknown = 1;
        note($sformatf("more than %0d intake states after %0d unsettled samples: every later sample may have been accepted or dropped",
                       MAX_STATES, k));
      end
      count = k - 1;
      break;
    end
  end
  if (step_first.size() == count + 1)
    step_first.push_back(states.size());

  // backward: every state at the last step is taken as live
  live = new [step_first[count + 1]];
  for (int i = step_first[count + 1] - 1; i >= 0; i--)
    if (i >= step_first[count])
      live[i] = 1;
    else
      live[i] = (next_index[i] >= 0 && live[next_index[i]]) || (other_index[i] >= 0 && live[other_index[i]]);

  // scores again from the settled point
  for (int k = 0; k < log_at.size(); k++)
    for (int p = 0; p < PATHS; p++) begin
      int key;
      key = log_dest[k] * PATHS + p;
      while (score_hist_time[key].size() > 0 && score_hist_time[key][score_hist_time[key].size() - 1] > settled_at) begin
        void'(score_hist_time[key].pop_back());
        void'(score_hist_low[key].pop_back());
        void'(score_hist_high[key].pop_back());
      end
      score_low[log_dest[k]][p] = score_hist_time[key].size() > 0 ? score_hist_low[key][score_hist_time[key].size() - 1] : 0;
      score_high[log_dest[k]][p] = score_hist_time[key].size() > 0 ? score_hist_high[key][score_hist_time[key].size() - 1] : 0;
    end
  for (int k = 0; k < last; k++) begin
    bit any_accept, any_skip, any_age, any_keep;
    any_accept = 0;
    any_skip = 0;
    any_age = 0;
    any_keep = 0;
    if (k >= count) begin
      any_accept = 1;
      any_skip = 1;
      any_age = log_period[k] != 0;
      any_keep = 1;
    end else
      for (int i = step_first[k]; i < step_first[k + 1]; i++) begin
        if (!live[i])
          continue;
        if (next_index[i] >= 0 && live[next_index[i]]) begin
          any_accept |= next_kind[i] == ACCEPTED || next_kind[i] == AGED;
          any_skip |= next_kind[i] == RATE_DROP;
          any_age |= next_kind[i] == AGED;
          any_keep |= next_kind[i] != AGED;
        end
        if (other_index[i] >= 0 && live[other_index[i]]) begin
          any_skip = 1;
          any_keep = 1;
        end
      end
    score_apply(k, any_accept, any_skip, any_age, any_keep);
  end

  // settle
  if (!intake_unknown) begin
    settled_state.delete();
    for (int i = step_first[keep]; i < step_first[keep + 1]; i++)
      if (live[i])
        settled_state.push_back(states[i]);
  end
  for (int k = 0; k < keep; k++) begin
    void'(log_at.pop_front());
    void'(log_dest.pop_front());
    void'(log_path.pop_front());
    void'(log_quality.pop_front());
    void'(log_gain.pop_front());
    void'(log_period.pop_front());
  end
  settled_at = settle;
  for (int r = full_read_low.size() - 1; r >= 0; r--)
    if (full_read_high[r] < settled_at) begin
      full_read_low.delete(r);
      full_read_high.delete(r);
      full_read_value.delete(r);
    end

  while (pending_at.size() > 0 && (flush || pending_at[0] <= settled_at))
    pending_judge();
endtask

// Score bounds after log sample k, from what its live transitions do
task automatic score_apply(input int k, input bit any_accept, input bit any_skip, input bit any_age, input bit any_keep);
  int dest, path, low, high;
  dest = log_dest[k];
  path = log_path[k];
  low = any_skip ? score_low[dest][path] : 255;
  high = any_skip ? score_high[dest][path] : 0;
  if (any_accept) begin
    int moved_low, moved_high;
    moved_low = score_update(score_low[dest][path], log_quality[k], log_gain[k]);
    moved_high = score_update(score_high[dest][path], log_quality[k], log_gain[k]);
    if (moved_low < low)
      low = moved_low;
    if (moved_high > high)
      high = moved_high;
  end
  score_note(k, dest, path, low, high);
  if (any_age)
    for (int p = 0; p < PATHS; p++)
      if (p != path)
        score_note(k, dest, p, score_low[dest][p] > 0 ? score_low[dest][p] - 1 : 0,
                   any_keep || score_high[dest][p] == 0 ? score_high[dest][p] : score_high[dest][p] - 1);
endtask

// A state after k log samples against the reads that end or start there
function automatic bit state_allowed(input intake_t state, input int k, input int bound, const ref int high_step [$]);
  if (state.full > bound)
    return 0;
  foreach (high_step[r])
    if (high_step[r] == k && state.full < full_read_value[r])
      return 0;
  return 1;
endfunction

task automatic score_note(input int k, input int dest, input int path, input int low, input int high);
  int key;
  if (low == score_low[dest][path] && high == score_high[dest][path])
    return;
  key = dest * PATHS + path;
  score_low[dest][path] = low;
  score_high[dest][path] = high;
  score_hist_time[key].push_back(log_at[k]);
  score_hist_low[key].push_back(low);
  score_hist_high[key].push_back(high);
endtask

// Least-sum check that allows for every value the block may have seen. The counts are taken
// now and the scores once the samples before the choice are settled.
task automatic check_path(input int s, input int dest, input int chosen, input int masked,
                          input longint from_time, input string what);
  bit [159:0] count_low, count_high;
  bit [15:0] maybe_masked;
  count_slack_expire();
  if (chosen == masked) begin
    fail($sformatf("%s: sent on path %0d, the path it failed on", what, chosen));
    return;
  end
  if (count_table[s][dest][chosen] >= 255) begin
    fail($sformatf("%s: path %0d chosen with its count at 255", what, chosen));
    return;
  end
  for (int p = 0; p < PATHS; p++) begin
    int high;
    high = count_table[s][dest][p] + count_slack[s][dest][p];
    count_low[p * 10 +: 10] = 10'(count_table[s][dest][p]);
    count_high[p * 10 +: 10] = 10'(high > 1023 ? 1023 : high);
    maybe_masked[p] = high >= 255;
  end
  pending_dest.push_back(dest);
  pending_chosen.push_back(chosen);
  pending_masked.push_back(masked);
  pending_from.push_back(from_time);
  pending_at.push_back(cycle);
  pending_what.push_back(what);
  pending_count_low.push_back(count_low);
  pending_count_high.push_back(count_high);
  pending_maybe_masked.push_back(maybe_masked);
endtask

task automatic pending_judge();
  int low_sum [PATHS];
  int high_sum [PATHS];
  int score_low_now, score_high_now;
  int dest, chosen, masked;
  string row;
  dest = pending_dest.pop_front();
  chosen = pending_chosen.pop_front();
  masked = pending_masked.pop_front();
  for (int p = 0; p < PATHS; p++) begin
    score_range(dest, p, pending_from[0], pending_at[0], score_low_now, score_high_now);
    low_sum[p] = score_low_now + pending_count_low[0][p * 10 +: 10];
    high_sum[p] = score_high_now + pending_count_high[0][p * 10 +: 10];
  end
  for (int q = 0; q < PATHS; q++) begin
    if (q == chosen || q == masked || pending_maybe_masked[0][q])
      continue;
    if ((q < chosen && low_sum[chosen] >= high_sum[q]) || (q > chosen && low_sum[chosen] > high_sum[q])) begin
      row = "";
      for (int p = 0; p < PATHS; p++)
        row = {row, $sformatf(" %0d..%0d", low_sum[p], high_sum[p])};
      fail($sformatf("%s at cycle %0d: path %0d chosen (sum at least %0d) but path %0d has sum at most %0d (dest %0d, sums%s)",
                     pending_what[0], pending_at[0], chosen, low_sum[chosen], q, high_sum[q], dest, row));
      break;
    end
  end
  void'(pending_from.pop_front());
  void'(pending_at.pop_front());
  void'(pending_what.pop_front());
  void'(pending_count_low.pop_front());
  void'(pending_count_high.pop_front());
  void'(pending_maybe_masked.pop_front());
endtask

// configuration that may have been in force over an interval
function automatic bit config_overlaps(input int s, input int k, input longint from_time, input longint to_time);
  longint start, stop;
  start = config_time[s][k];
  stop = (k + 1 < config_time[s].size()) ? config_time[s][k + 1] + config_reach : cycle + 1;
  return start <= to_time && stop >= from_time;
endfunction

function automatic bit timeout_justified(input int s, input longint sent, input longint now);
  for (int k = 0; k < config_time[s].size(); k++) begin
    longint due;
    if (!config_scan[s][k] || config_timeout[s][k] == 0)
      continue;
    due = sent + 64 * config_timeout[s][k] - TIMEOUT_EARLY;
    if (now >= due && config_overlaps(s, k, due, now))
      return 1;
  end
  return 0;
endfunction

// a failed report needs a limit at or below its retry count
function automatic bit limit_possible(input int s, input int retry, input longint from_time);
  for (int k = 0; k < config_time[s].size(); k++)
    if (config_limit[s][k] <= retry && config_overlaps(s, k, from_time, cycle))
      return 1;
  return 0;
endfunction

function automatic int limit_max(input int s, input longint from_time);
  int value;
  value = 0;
  for (int k = 0; k < config_time[s].size(); k++)
    if (config_overlaps(s, k, from_time, cycle) && config_limit[s][k] > value)
      value = config_limit[s][k];
  return value;
endfunction

// A timeout may have queued this PSN already, so a NACK for it may be dropped
function automatic bit timeout_possible(input int s, input int slot);
  return timeout_justified(s, slot_sent[s][slot], cycle + 8);
endfunction

// window

function automatic bit in_window(input int s, input bit [15:0] psn);
  return wrap16(psn - base_psn[s]) < wrap16(next_psn[s] - base_psn[s]);
endfunction

function automatic bit in_window_from(input int s, input bit [15:0] base, input bit [15:0] psn);
  return wrap16(psn - base) < wrap16(next_psn[s] - base);
endfunction

task automatic advance_base(input int s);
  longint clear_at;
  clear_at = cycle + retire_settle;
  if (slack_due[s].size() > 0 && slack_due[s][slack_due[s].size() - 1] > clear_at)
    clear_at = slack_due[s][slack_due[s].size() - 1];
  while (base_psn[s] != next_psn[s] && slot_acked[s][base_psn[s] % WINDOW]) begin
    slot_live[s][base_psn[s] % WINDOW] = 0;
    slot_clear_at[s][base_psn[s] % WINDOW] = clear_at;
    base_psn[s] = base_psn[s] + 1;
  end
endtask

task automatic retire(input int s, input int slot);
  slot_acked[s][slot] = 1;
  slot_acked_at[s][slot] = cycle;
  count_add(s, slot_dest[s][slot], slot_path[s][slot], -1);
  count_slack_add(s, slot_dest[s][slot], slot_path[s][slot]);
  advance_base(s);
endtask

// A leftover accepted NACK whose PSN was acknowledged is dropped by the replay engine.
// Its pending bit belongs to the slot, so it may still hold off a NACK for the next PSN there.
task automatic token_resolve(input int s, input int slot);
  if (slot_used[s][slot] && slot_token[s][slot]) begin
    slot_token[s][slot] = 0;
    slot_old_pending_at[s][slot] = cycle;
    dropped_low[s]++;
    if (!slot_token_optional[s][slot])
      dropped_high[s]++;
  end
endtask

// 0: acknowledged or already acknowledged, 1: outside the window, 2: may still be in the window
task automatic acknowledge(input int s, input bit [15:0] psn, input bit [15:0] base, output int outcome);
  int slot;
  slot = psn % WINDOW;
  if (in_window_from(s, base, psn)) begin
    if (!slot_acked[s][slot])
      retire(s, slot);
    outcome = 0;
  end else if (slot_used[s][slot] && slot_psn[s][slot] == psn && slot_acked[s][slot]
               && cycle <= slot_clear_at[s][slot]) begin
    outcome = 2;
  end else begin
    outcome = 1;
  end
endtask

// descriptor accepted on desc_in
task automatic on_descriptor(input bit [127:0] word, input int wanted_path);
  int s;
  s = qp_slice(word[15:0]);
  expect_word[s].push_back(word[40:0]);
  expect_time[s].push_back(cycle);
  expect_path[s].push_back(wanted_path);
endtask

// feedback accepted on fb_in
task automatic on_feedback(input bit [127:0] word);
  int s;
  int kind;
  bit [15:0] psn;
  int retry;
  int outcome;
  bit outside, maybe;
  int slot;
  kind = word[1:0];
  s = word[3:2];
  psn = word[19:4];
  retry = word[22:20];
  if (word[23])
    sample_take(word[32:24], word[36:33], word[48:37], word[49]);
  if (kind == 3)
    return;
  outside = 0;
  maybe = 0;
  if (kind == 0) begin
    acknowledge(s, psn, base_psn[s], outcome);
    outside = outcome == 1;
    maybe = outcome == 2;
  end else if (kind == 1) begin
    // every bit is judged against the window the message found
    bit [15:0] base;
    base = base_psn[s];
    for (int bit_index = 0; bit_index < 64; bit_index++)
      if (word[64 + bit_index]) begin
        acknowledge(s, wrap16(psn + bit_index), base, outcome);
        outside |= outcome == 1;
        maybe |= outcome == 2;
      end
  end else begin
    slot = psn % WINDOW;
    if (in_window(s, psn)) begin
      slot_last_nack_at[s][slot] = cycle;
      if (slot_acked[s][slot] || slot_token[s][slot] || retry != slot_retry[s][slot]) begin
        dropped_low[s]++;
        dropped_high[s]++;
      end else begin
        slot_token[s][slot] = 1;
        slot_token_retry[s][slot] = retry;
        slot_token_at[s][slot] = cycle;
        slot_token_optional[s][slot] = (retry != 0 && cycle - slot_sent[s][slot] < PENDING_SETTLE)
                                       || cycle - slot_old_pending_at[s][slot] < TOKEN_DEADLINE;
        nacks_high[s]++;
        if (timeout_possible(s, slot) || slot_token_optional[s][slot])
          dropped_high[s]++;
        else
          nacks_low[s]++;
      end
    end else begin
      acknowledge(s, psn, base_psn[s], outcome);
      outside = outcome == 1;
      maybe = outcome == 2;
      if (maybe)
        dropped_high[s]++;
    end
  end
  if (outside) begin
    stale_low[s]++;
    stale_high[s]++;
  end else if (maybe) begin
    stale_high[s]++;
  end
endtask

// transmit descriptor taken from tx_out
task automatic on_transmit(input bit [127:0] word);
  bit [15:0] qp, handle, psn;
  bit [8:0] dest;
  int path, s, retry, kind, slot;
  longint judged_from;
  string what;
  qp = word[15:0];
  dest = word[24:16];
  handle = word[40:25];
  path = word[44:41];
  s = word[46:45];
  psn = word[62:47];
  retry = word[65:63];
  kind = word[67:66];
  tx_sent_count++;
  what = $sformatf("tx kind %0d slice %0d psn %0d dest %0d retry %0d path %0d", kind, s, psn, dest, retry, path);
  if (word[127:68] != 0)
    fail($sformatf("%s: bits 127:68 not zero", what));
  if (qp_slice(qp) != s)
    fail($sformatf("%s: slice field differs from the hash of qp %0d", what, qp));
  slot = psn % WINDOW;
  if (kind == 0) begin
    bit [40:0] expected;
    longint taken;
    int wanted;
    if (expect_word[s].size() == 0) begin
      fail($sformatf("%s: no descriptor outstanding for this slice", what));
      return;
    end
    expected = expect_word[s].pop_front();
    taken = expect_time[s].pop_front();
    wanted = expect_path[s].pop_front();
    if (word[40:0] != expected)
      fail($sformatf("%s: qp/dest/handle %h, expected %h", what, word[40:0], expected));
    if (psn != next_psn[s])
      fail($sformatf("%s: expected psn %0d", what, next_psn[s]));
    if (retry != 0)
      fail($sformatf("%s: retry not 0", what));
    if (wrap16(psn - base_psn[s]) >= WINDOW)
      fail($sformatf("%s: window full (base %0d)", what, base_psn[s]));
    if (wanted >= 0 && path != wanted)
      fail($sformatf("%s: probe expected path %0d", what, wanted));
    check_path(s, dest, path, -1, taken, what);
    if (slot_used[s][slot] && slot_live[s][slot])
      fail($sformatf("%s: slot still holds psn %0d", what, slot_psn[s][slot]));
    token_resolve(s, slot);
    // the block may hold a push for the previous PSN of this slot, even one it drops later
    if (slot_used[s][slot] && timeout_justified(s, slot_sent[s][slot], slot_acked_at[s][slot] + 8))
      slot_old_pending_at[s][slot] = cycle;
    if (slot_used[s][slot] && cycle - slot_last_nack_at[s][slot] < TOKEN_DEADLINE
        && slot_last_nack_at[s][slot] > slot_old_pending_at[s][slot])
      slot_old_pending_at[s][slot] = slot_last_nack_at[s][slot];
    slot_used[s][slot] = 1;
    slot_live[s][slot] = 1;
    slot_acked[s][slot] = 0;
    slot_psn[s][slot] = psn;
    slot_qp[s][slot] = qp;
    slot_dest[s][slot] = dest;
    slot_handle[s][slot] = handle;
    slot_path[s][slot] = 4'(path);
    slot_retry[s][slot] = 0;
    slot_sent[s][slot] = cycle;
    slot_token[s][slot] = 0;
    count_add(s, dest, path, 1);
    next_psn[s] = next_psn[s] + 1;
    sent_new[s]++;
    return;
  end
  if (kind == 3) begin
    fail($sformatf("%s: kind 3 is not defined", what));
    return;
  end
  if (!slot_used[s][slot] || slot_psn[s][slot] != psn) begin
    fail($sformatf("%s: psn was never sent", what));
    return;
  end
  if (qp != slot_qp[s][slot] || dest != slot_dest[s][slot] || handle != slot_handle[s][slot])
    fail($sformatf("%s: qp/dest/handle %0d/%0d/%0d, packet had %0d/%0d/%0d", what, qp, dest, handle,
                   slot_qp[s][slot], slot_dest[s][slot], slot_handle[s][slot]));
  // The engine reads the limit after the push. A replay that only a NACK can explain was pushed
  // when that NACK was taken.
  judged_from = cycle - TOKEN_DEADLINE;
  if (slot_token[s][slot] && slot_token_retry[s][slot] == slot_retry[s][slot] && !slot_token_optional[s][slot]
      && !timeout_justified(s, slot_sent[s][slot], cycle))
    judged_from = slot_token_at[s][slot];
  if (kind == 1) begin
    if (path == slot_path[s][slot])
      fail($sformatf("%s: replay on its last path", what));
    if (retry != slot_retry[s][slot] + 1)
      fail($sformatf("%s: expected retry %0d", what, slot_retry[s][slot] + 1));
    if (retry > limit_max(s, judged_from))
      fail($sformatf("%s: retry beyond the retry limit", what));
  end else begin
    if (path != slot_path[s][slot])
      fail($sformatf("%s: failed report with path other than the last (%0d)", what, slot_path[s][slot]));
    if (retry != slot_retry[s][slot])
      fail($sformatf("%s: failed report with retry other than the count reached (%0d)", what, slot_retry[s][slot]));
    if (!limit_possible(s, retry, judged_from))
      fail($sformatf("%s: failed report below the retry limit", what));
  end

  // replay of a PSN acknowledged just before
  if (slot_acked[s][slot]) begin
    if (cycle - slot_acked_at[s][slot] > race_bound)
      fail($sformatf("%s: sent %0d cycles after its PSN was acknowledged", what, cycle - slot_acked_at[s][slot]));
    if (slot_token[s][slot])
      slot_token[s][slot] = 0;
    else if (!timeout_justified(s, slot_sent[s][slot], cycle))
      fail($sformatf("%s: replay without a NACK or timeout", what));
    if (kind == 1) begin
      count_slack_add(s, dest, path);
      slot_path[s][slot] = 4'(path);
      slot_retry[s][slot] = retry;
      sent_replay[s]++;
    end else begin
      failed_count[s]++;
    end
    return;
  end
  if (!in_window(s, psn)) begin
    fail($sformatf("%s: psn outside the window", what));
    return;
  end
  if (slot_token[s][slot] && slot_token_retry[s][slot] == slot_retry[s][slot]) begin
    slot_token[s][slot] = 0;
  end else if (timeout_justified(s, slot_sent[s][slot], cycle)) begin
    replays_by_timeout[s]++;
  end else begin
    fail($sformatf("%s: replay without a NACK or timeout (sent %0d cycles ago)", what, cycle - slot_sent[s][slot]));
  end
  if (kind == 1) begin
    check_path(s, dest, path, slot_path[s][slot],
               slot_token_at[s][slot] > slot_sent[s][slot] ? slot_token_at[s][slot] : cycle - 256, what);
    count_add(s, dest, slot_path[s][slot], -1);
    count_add(s, dest, path, 1);
    slot_path[s][slot] = 4'(path);
    slot_retry[s][slot] = retry;
    slot_sent[s][slot] = cycle;
    sent_replay[s]++;
  end else begin
    failed_count[s]++;
    retire(s, slot);
  end
endtask

// periodic checks: accepted NACKs are served, and timeouts are not missed
task automatic scoreboard_sweep();
  for (int s = 0; s < 4; s++)
    for (int i = 0; i < WINDOW; i++) begin
      if (!slot_used[s][i] || !slot_live[s][i] || slot_acked[s][i])
        continue;
      if (slot_token[s][i] && !slot_token_optional[s][i] && cycle - slot_token_at[s][i] > TOKEN_DEADLINE)
        fail($sformatf("slice %0d psn %0d: NACK accepted %0d cycles ago never served", s, slot_psn[s][i],
                       cycle - slot_token_at[s][i]));
      if (check_missed_timeouts && !slot_token[s][i] && slice_control[s][0] && slice_timeout[s] != 0
          && cycle - config_time[s][config_time[s].size() - 1] > CONFIG_SETTLE
          && cycle - slot_sent[s][i] > 64 * slice_timeout[s] + TIMEOUT_LATE
          && slot_sent[s][i] > config_time[s][config_time[s].size() - 1])
        fail($sformatf("slice %0d psn %0d: not replayed %0d cycles after it was sent (timeout %0d)", s,
                       slot_psn[s][i], cycle - slot_sent[s][i], slice_timeout[s]));
    end
endtask

// counters read on the ring against the reference values
task automatic check_range(input string name, input int value, input int low, input int high);
  if (wrap16(value - low) > wrap16(high - low))
    fail($sformatf("%s reads %0d, expected %0d..%0d", name, value, low & 16'hffff, high & 16'hffff));
endtask

task automatic check_exact(input string name, input int value, input int expected);
  if (value != (expected & 16'hffff))
    fail($sformatf("%s reads %0d, expected %0d", name, value, expected & 16'hffff));
endtask
