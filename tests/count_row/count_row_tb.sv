// Unit testbench of the slice count table against a reference count per destination and path

`timescale 1ns/1ps

module count_row_tb;

  localparam integer MAX_PACKETS = 512;
  localparam integer DEST_SET = 8;

  reg          clk;
  reg          rst;
  reg          alloc_valid;
  reg  [1:0]   alloc_slot;
  reg  [8:0]   alloc_dest;
  reg  [1:0]   sum_slot;
  reg          write_valid;
  reg  [1:0]   write_slot;
  reg  [3:0]   write_path;
  reg          write_replay;
  reg  [3:0]   write_old_path;
  reg  [1:0]   retire_valid;
  reg  [15:0]  retire_row;
  reg  [7:0]   retire_path;
  wire         init_done;
  wire [3:0]   row_ready;
  wire [127:0] sum_row;
  wire [1:0]   retire_ready;
  wire         busy;

  rtx_slice_count dut (
    .clk            (clk),
    .rst            (rst),
    .scan_mode      (1'b0),
    .init_done      (init_done),
    .alloc_valid    (alloc_valid),
    .alloc_slot     (alloc_slot),
    .alloc_dest     (alloc_dest),
    .row_ready      (row_ready),
    .sum_slot       (sum_slot),
    .sum_row        (sum_row),
    .write_valid    (write_valid),
    .write_slot     (write_slot),
    .write_path     (write_path),
    .write_replay   (write_replay),
    .write_old_path (write_old_path),
    .retire_valid   (retire_valid),
    .retire_row     (retire_row),
    .retire_path    (retire_path),
    .retire_ready   (retire_ready),
    .busy           (busy)
  );

  // Macro pins, watched for every write
  wire         ram_ce [0:1];
  wire         ram_we [0:1];
  wire [7:0]   ram_addr [0:1];
  wire [127:0] ram_wdata [0:1];

  assign ram_ce[0] = dut.g_bank[0].u_ram_low.u_macro.ce_in;
  assign ram_we[0] = dut.g_bank[0].u_ram_low.u_macro.we_in;
  assign ram_addr[0] = dut.g_bank[0].u_ram_low.u_macro.addr_in;
  assign ram_wdata[0] = {dut.g_bank[0].u_ram_high.u_macro.wd_in, dut.g_bank[0].u_ram_low.u_macro.wd_in};
  assign ram_ce[1] = dut.g_bank[1].u_ram_low.u_macro.ce_in;
  assign ram_we[1] = dut.g_bank[1].u_ram_low.u_macro.we_in;
  assign ram_addr[1] = dut.g_bank[1].u_ram_low.u_macro.addr_in;
  assign ram_wdata[1] = {dut.g_bank[1].u_ram_high.u_macro.wd_in, dut.g_bank[1].u_ram_low.u_macro.wd_in};

  // Run options
  integer seed;
  integer run_cycles;
  integer same_row_gap;
  reg     directed;
  reg [8*16-1:0] test_name;

  // Reference counts
  integer ref_count [0:511][0:15];
  reg     touched [0:511];

  // Op slots: 0 free, 1 waiting for selection, 2 selected
  integer slot_state [0:3];
  integer slot_dest [0:3];
  integer slot_replay [0:3];
  integer slot_old_path [0:3];
  integer slot_path [0:3];
  integer slot_packet [0:3];
  integer slot_score_cycle [0:3];
  integer slot_select_cycle [0:3];
  integer alloc_pointer;
  integer sum_pointer;
  integer allowance;
  integer last_start;
  integer last_select;
  integer last_select_dest;

  // Outstanding packets: 0 free, 1 outstanding, 2 replay or retirement under way
  integer packet_state [0:MAX_PACKETS-1];
  integer packet_dest [0:MAX_PACKETS-1];
  integer packet_path [0:MAX_PACKETS-1];
  integer outstanding;

  // Decrement queues, one per bank
  integer queue_row [0:1][0:3];
  integer queue_path [0:1][0:3];
  integer queue_count [0:1];

  integer dest_set [0:DEST_SET-1];

  integer cycle;
  integer errors;
  integer selections;
  integer gap2_other_row;
  integer gap2_same_bank;
  integer gap4_same_row;
  integer replays;
  integer retirements;
  integer buffer_hits;
  integer pending_hits;
  integer row_moves;
  integer flushes;
  integer scenario_misses;
  reg [31:0] random_state;

  // Stimulus of this cycle
  reg     do_alloc;
  integer alloc_choice;
  integer alloc_replay;
  integer alloc_packet;
  reg     do_select;
  integer select_path;
  integer write_index;
  integer push_bank;
  integer push_row;
  integer push_path;

  // Load phases of the random run
  reg     offering;
  integer phase_end;
  integer previous_dest;
  reg     stop_traffic;
  reg     probing;
  integer probe_index;
  integer probe_alloc_index;

  always #0.625 clk = ~clk;

  function automatic integer next_random(input integer limit);
    begin
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 17);
      random_state = random_state ^ (random_state << 5);
      next_random = (random_state % limit);
    end
  endfunction

  function automatic [127:0] reference_row(input integer dest);
    integer p;
    begin
      for (p = 0; p < 16; p = p + 1) begin
        reference_row[8*p +: 8] = ref_count[dest][p];
      end
    end
  endfunction

  // Landed counts plus every earlier op selected and not yet written
  function automatic [127:0] selection_row(input integer dest, input integer slot);
    integer s;
    begin
      selection_row = reference_row(dest);
      for (s = 0; s < 4; s = s + 1) begin
        if (s != slot && slot_state[s] == 2 && slot_dest[s] == dest) begin
          selection_row[8*slot_path[s] +: 8] = selection_row[8*slot_path[s] +: 8] + 8'd1;
          if (slot_replay[s] != 0) begin
            selection_row[8*slot_old_path[s] +: 8] = selection_row[8*slot_old_path[s] +: 8] - 8'd1;
          end
        end
      end
    end
  endfunction

  task automatic report_row(input [8*24-1:0] what, input integer dest, input [127:0] seen, input [127:0] expected);
    integer p;
    begin
      errors = errors + 1;
      if (errors <= 12) begin
        $write("FAIL cycle %0d: %0s dest %0d:", cycle, what, dest);
        for (p = 0; p < 16; p = p + 1) begin
          if (seen[8*p +: 8] !== expected[8*p +: 8]) begin
            $write(" path %0d %0d (expected %0d)", p, seen[8*p +: 8], expected[8*p +: 8]);
          end
        end
        $write("\n");
      end
    end
  endtask

  task automatic fail(input [8*96-1:0] message);
    begin
      errors = errors + 1;
      if (errors <= 12) begin
        $display("FAIL cycle %0d: %0s", cycle, message);
      end
    end
  endtask

  function automatic [127:0] macro_row(input integer dest);
    integer row;
    begin
      row = dest >> 1;
      if (dest % 2 == 0) begin
        macro_row = {dut.g_bank[0].u_ram_high.u_macro.mem[row], dut.g_bank[0].u_ram_low.u_macro.mem[row]};
      end
      else begin
        macro_row = {dut.g_bank[1].u_ram_high.u_macro.mem[row], dut.g_bank[1].u_ram_low.u_macro.mem[row]};
      end
    end
  endfunction

  // Directed case from the design review (rows X = dest 0 and Y = dest 2)
  task automatic directed_step;
    begin
      case (cycle)
        0: begin do_alloc = 1'b1; alloc_choice = 0; end
        2: begin do_alloc = 1'b1; alloc_choice = 0; end
        3: begin do_select = 1'b1; select_path = 5; end
        4: begin do_alloc = 1'b1; alloc_choice = 2; end
        7: begin do_select = 1'b1; select_path = 5; end
        9: begin do_select = 1'b1; select_path = 7; end
        20: begin do_alloc = 1'b1; alloc_choice = 4; end
        22: begin do_alloc = 1'b1; alloc_choice = 0; end
        26: begin do_select = 1'b1; select_path = 2; end
        27: begin push_bank = 0; push_row = 0; push_path = 5; end
        29: begin do_alloc = 1'b1; alloc_choice = 2; end
        30: begin do_select = 1'b1; select_path = 3; end
        31: begin do_alloc = 1'b1; alloc_choice = 0; push_bank = 0; push_row = 1; push_path = 7; end
        32: begin do_select = 1'b1; select_path = 9; end
        34: begin do_select = 1'b1; select_path = 5; end
        default: ;
      endcase
    end
  endtask

  // Scenario checkpoints of the directed case, taken from the port behaviour
  task automatic directed_watch;
    begin
      if ((cycle == 28 || cycle == 32) && !retire_ready[0]) begin
        scenario_misses = scenario_misses + 1;
        fail("scenario: retirement not accepted in its planned cycle");
      end
      if (cycle == 31 && !(ram_ce[0] && !ram_we[0] && ram_addr[0] == 8'd1)) begin
        scenario_misses = scenario_misses + 1;
        fail("scenario: bank 0 does not load row Y while X is dirty");
      end
      if (cycle == 32 && !(ram_ce[0] && !ram_we[0] && ram_addr[0] == 8'd0)) begin
        scenario_misses = scenario_misses + 1;
        fail("scenario: no holder read of row X before the op write");
      end
      if (cycle == 33 && !(ram_ce[0] && ram_we[0] && ram_addr[0] == 8'd0)) begin
        scenario_misses = scenario_misses + 1;
        fail("scenario: op write of A does not reach row X");
      end
      if (cycle == 34) begin
        if (sum_row[8*3 +: 8] !== 8'd1 || sum_row[8*5 +: 8] !== 8'd1) begin
          fail("op C does not read X with path 3 at 1 and path 5 at 1");
        end
      end
    end
  endtask

  // Random stimulus
  task automatic random_step;
    integer pick;
    integer tries;
    integer bank;
    begin
      if (cycle >= phase_end) begin
        offering = (next_random(3) != 0);
        phase_end = cycle + 4 + next_random(30);
      end

      // Retirement first, so that a replay never takes the retired packet
      if (!stop_traffic && !probing && outstanding > 0 && next_random(100) < (outstanding > 120 ? 60 : 30)) begin
        for (tries = 0; tries < 8 && push_bank < 0; tries = tries + 1) begin
          pick = next_random(MAX_PACKETS);
          bank = packet_dest[pick] % 2;
          if (packet_state[pick] == 1 && queue_count[bank] < 4) begin
            push_bank = bank;
            push_row = packet_dest[pick] >> 1;
            push_path = packet_path[pick];
            packet_state[pick] = 0;
            outstanding = outstanding - 1;
          end
        end
      end

      if (probing) begin
        if (probe_alloc_index < DEST_SET) begin
          do_alloc = 1'b1;
          alloc_choice = dest_set[probe_alloc_index];
          alloc_replay = 0;
        end
      end
      else if (!stop_traffic && offering && next_random(10) != 0) begin
        do_alloc = 1'b1;
        alloc_replay = 0;
        if (outstanding > 0 && next_random(4) == 0) begin
          for (tries = 0; tries < 8 && alloc_replay == 0; tries = tries + 1) begin
            pick = next_random(MAX_PACKETS);
            if (packet_state[pick] == 1) begin
              alloc_replay = 1;
              alloc_packet = pick;
              alloc_choice = packet_dest[pick];
            end
          end
        end
        if (alloc_replay == 0) begin
          if (next_random(100) < 40) begin
            alloc_choice = previous_dest;
          end
          else begin
            alloc_choice = dest_set[next_random(DEST_SET)];
          end
        end
      end

      select_path = next_random(2) ? next_random(4) : next_random(16);
    end
  endtask

  task automatic new_packet(input integer dest, input integer path);
    integer i;
    integer found;
    begin
      found = -1;
      for (i = 0; i < MAX_PACKETS && found < 0; i = i + 1) begin
        if (packet_state[i] == 0) begin
          found = i;
        end
      end
      if (found < 0) begin
        fail("bench: packet store full");
      end
      else begin
        packet_state[found] = 1;
        packet_dest[found] = dest;
        packet_path[found] = path;
        outstanding = outstanding + 1;
      end
    end
  endtask

  // One clock cycle: drive at the falling edge, check, then update the reference for the rising edge
  task automatic step_cycle;
    integer s;
    integer b;
    integer dest;
    integer gap;
    integer ready_bit;
    reg [127:0] expected;
    reg     select_ok;
    begin
      @(negedge clk);
      do_alloc = 1'b0;
      alloc_replay = 0;
      do_select = 1'b0;
      push_bank = -1;
      write_index = -1;

      if (directed) begin
        directed_step;
      end
      else begin
        random_step;
      end

      // New retirement joins its bank queue
      if (push_bank >= 0) begin
        if (queue_count[push_bank] >= 4) begin
          fail("bench: decrement queue overflow");
        end
        else begin
          queue_row[push_bank][queue_count[push_bank]] = push_row;
          queue_path[push_bank][queue_count[push_bank]] = push_path;
          queue_count[push_bank] = queue_count[push_bank] + 1;
        end
      end

      // Count write three cycles after its selection
      for (s = 0; s < 4; s = s + 1) begin
        if (slot_state[s] == 2 && slot_select_cycle[s] + 3 == cycle) begin
          write_index = s;
        end
      end

      // Selection in slot order, every other cycle, four apart on one destination
      s = sum_pointer;
      gap = cycle - last_select;
      select_ok = (slot_state[s] == 1) && row_ready[s] && (cycle >= slot_score_cycle[s]) && (gap >= 2) &&
                  (slot_dest[s] != last_select_dest || gap >= same_row_gap);
      if (directed) begin
        if (do_select && !select_ok) begin
          scenario_misses = scenario_misses + 1;
          fail("scenario: op not selectable in its planned cycle");
          do_select = 1'b0;
        end
      end
      else begin
        do_select = select_ok;
        if (probing && do_select && slot_dest[s] == last_select_dest && gap < 4) begin
          do_select = 1'b0;
        end
      end
      if (do_select) begin
        if (slot_replay[s] != 0) begin
          while (select_path == slot_old_path[s]) begin
            select_path = next_random(16);
          end
        end
        while (ref_count[slot_dest[s]][select_path] >= 255) begin
          select_path = next_random(16);
        end
      end

      // Start allowance and slot order
      if (do_alloc) begin
        if (!(allowance >= 4 && last_start != cycle - 1 && slot_state[alloc_pointer] == 0)) begin
          if (directed) begin
            scenario_misses = scenario_misses + 1;
            fail("scenario: start not allowed in its planned cycle");
          end
          do_alloc = 1'b0;
        end
      end

      alloc_valid = do_alloc;
      alloc_slot = alloc_pointer;
      alloc_dest = alloc_choice;
      sum_slot = sum_pointer;
      write_valid = (write_index >= 0);
      write_slot = (write_index >= 0) ? write_index : 0;
      write_path = (write_index >= 0) ? slot_path[write_index] : 0;
      write_replay = (write_index >= 0) ? (slot_replay[write_index] != 0) : 1'b0;
      write_old_path = (write_index >= 0) ? slot_old_path[write_index] : 0;
      for (b = 0; b < 2; b = b + 1) begin
        retire_valid[b] = (queue_count[b] > 0);
        retire_row[8*b +: 8] = (queue_count[b] > 0) ? queue_row[b][0] : 0;
        retire_path[4*b +: 4] = (queue_count[b] > 0) ? queue_path[b][0] : 0;
      end

      #0.1;

      // Selection reads the newest row
      if (do_select) begin
        expected = selection_row(slot_dest[sum_pointer], sum_pointer);
        if (sum_row !== expected) begin
          report_row("sum_row at selection,", slot_dest[sum_pointer], sum_row, expected);
        end
      end

      // Every macro write carries the newest row
      for (b = 0; b < 2; b = b + 1) begin
        if (ram_ce[b] === 1'b1 && ram_we[b] === 1'b1 && init_done) begin
          dest = ram_addr[b] * 2 + b;
          expected = reference_row(dest);
          if (write_index >= 0 && slot_dest[write_index] == dest) begin
            expected[8*slot_path[write_index] +: 8] = expected[8*slot_path[write_index] +: 8] + 8'd1;
            if (slot_replay[write_index] != 0) begin
              expected[8*slot_old_path[write_index] +: 8] = expected[8*slot_old_path[write_index] +: 8] - 8'd1;
            end
          end
          if (ram_wdata[b] !== expected) begin
            report_row("macro write,", dest, ram_wdata[b], expected);
          end
        end
      end
      if (write_index >= 0) begin
        b = slot_dest[write_index] % 2;
        if (!(ram_ce[b] === 1'b1 && ram_we[b] === 1'b1 && ram_addr[b] == (slot_dest[write_index] >> 1))) begin
          fail("op write does not reach its bank in its own cycle");
        end
      end

      if (directed) begin
        directed_watch;
      end

      // Event counts for the run summary
      if (write_valid) begin
        b = slot_dest[write_index] % 2;
        if (b == 0) begin
          buffer_hits = buffer_hits + ((dut.g_bank[0].w_valid && dut.g_bank[0].w_tag == (slot_dest[write_index] >> 1)) ? 1 : 0);
          pending_hits = pending_hits + ((dut.g_bank[0].op_on_pend) ? 1 : 0);
        end
        else begin
          buffer_hits = buffer_hits + ((dut.g_bank[1].w_valid && dut.g_bank[1].w_tag == (slot_dest[write_index] >> 1)) ? 1 : 0);
          pending_hits = pending_hits + ((dut.g_bank[1].op_on_pend) ? 1 : 0);
        end
      end
      row_moves = row_moves + ((dut.g_bank[0].load_read && dut.g_bank[0].p_valid && dut.g_bank[0].p_dirty) ? 1 : 0) +
                  ((dut.g_bank[1].load_read && dut.g_bank[1].p_valid && dut.g_bank[1].p_dirty) ? 1 : 0);
      flushes = flushes + (dut.g_bank[0].flush ? 1 : 0) + (dut.g_bank[1].flush ? 1 : 0);

      // Rising edge: op write, accepted retirements, slots and allowance
      if (write_index >= 0) begin
        s = write_index;
        dest = slot_dest[s];
        ref_count[dest][slot_path[s]] = ref_count[dest][slot_path[s]] + 1;
        if (slot_replay[s] != 0) begin
          ref_count[dest][slot_old_path[s]] = ref_count[dest][slot_old_path[s]] - 1;
          packet_path[slot_packet[s]] = slot_path[s];
          packet_state[slot_packet[s]] = 1;
        end
        else begin
          new_packet(dest, slot_path[s]);
        end
        slot_state[s] = 0;
      end

      for (b = 0; b < 2; b = b + 1) begin
        ready_bit = retire_ready[b];
        if (retire_valid[b] && ready_bit) begin
          dest = queue_row[b][0] * 2 + b;
          if (ref_count[dest][queue_path[b][0]] == 0) begin
            fail("bench: retirement of a zero count");
          end
          ref_count[dest][queue_path[b][0]] = ref_count[dest][queue_path[b][0]] - 1;
          queue_row[b][0] = queue_row[b][1];
          queue_row[b][1] = queue_row[b][2];
          queue_row[b][2] = queue_row[b][3];
          queue_path[b][0] = queue_path[b][1];
          queue_path[b][1] = queue_path[b][2];
          queue_path[b][2] = queue_path[b][3];
          queue_count[b] = queue_count[b] - 1;
          retirements = retirements + 1;
        end
      end

      if (do_select) begin
        s = sum_pointer;
        gap = cycle - last_select;
        if (gap == 2 && slot_dest[s] != last_select_dest) begin
          gap2_other_row = gap2_other_row + 1;
          if (slot_dest[s] % 2 == last_select_dest % 2) begin
            gap2_same_bank = gap2_same_bank + 1;
          end
        end
        if (gap == 4 && slot_dest[s] == last_select_dest) begin
          gap4_same_row = gap4_same_row + 1;
        end
        slot_state[s] = 2;
        slot_path[s] = select_path;
        slot_select_cycle[s] = cycle;
        last_select = cycle;
        last_select_dest = slot_dest[s];
        sum_pointer = (sum_pointer + 1) % 4;
        selections = selections + 1;
        if (probing) begin
          probe_index = probe_index + 1;
        end
      end

      if (do_alloc) begin
        s = alloc_pointer;
        slot_state[s] = 1;
        slot_dest[s] = alloc_choice;
        slot_replay[s] = alloc_replay;
        slot_old_path[s] = (alloc_replay != 0) ? packet_path[alloc_packet] : 0;
        slot_packet[s] = alloc_packet;
        slot_score_cycle[s] = directed ? 0 : cycle + 3 + next_random(7);
        if (alloc_replay != 0) begin
          packet_state[alloc_packet] = 2;
          replays = replays + 1;
        end
        touched[alloc_choice] = 1'b1;
        previous_dest = alloc_choice;
        alloc_pointer = (alloc_pointer + 1) % 4;
        last_start = cycle;
        if (probing) begin
          probe_alloc_index = probe_alloc_index + 1;
        end
      end
      allowance = allowance + 1 - (do_alloc ? 4 : 0);
      if (allowance > 20) begin
        allowance = 20;
      end

      cycle = cycle + 1;
    end
  endtask

  // Wait until every op has written, every retirement is in and the table is idle
  task automatic drain(input integer limit);
    integer start;
    reg     idle;
    begin
      start = cycle;
      idle = 1'b0;
      while (!idle && cycle - start < limit) begin
        step_cycle;
        idle = (slot_state[0] == 0) && (slot_state[1] == 0) && (slot_state[2] == 0) && (slot_state[3] == 0) &&
               (queue_count[0] == 0) && (queue_count[1] == 0) && !busy;
      end
      if (!idle) begin
        fail("table not idle after drain");
      end
    end
  endtask

  task automatic check_macros;
    integer dest;
    reg [127:0] seen;
    begin
      for (dest = 0; dest < 512; dest = dest + 1) begin
        seen = macro_row(dest);
        if (seen !== reference_row(dest)) begin
          report_row("macro row after drain,", dest, seen, reference_row(dest));
        end
      end
    end
  endtask

  integer i;
  integer p;

  initial begin
    clk = 1'b0;
    rst = 1'b1;
    alloc_valid = 1'b0;
    alloc_slot = 2'd0;
    alloc_dest = 9'd0;
    sum_slot = 2'd0;
    write_valid = 1'b0;
    write_slot = 2'd0;
    write_path = 4'd0;
    write_replay = 1'b0;
    write_old_path = 4'd0;
    retire_valid = 2'd0;
    retire_row = 16'd0;
    retire_path = 8'd0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "random";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cycles=%d", run_cycles)) begin
      run_cycles = 6000;
    end
    if (!$value$plusargs("same_row_gap=%d", same_row_gap)) begin
      same_row_gap = 4;
    end
    directed = (test_name == "directed");
    random_state = 32'h9e3779b9 ^ (seed * 32'h85ebca6b);
    if (random_state == 0) begin
      random_state = 1;
    end

    for (i = 0; i < 512; i = i + 1) begin
      touched[i] = 1'b0;
      for (p = 0; p < 16; p = p + 1) begin
        ref_count[i][p] = 0;
      end
    end
    for (i = 0; i < 4; i = i + 1) begin
      slot_state[i] = 0;
      slot_packet[i] = 0;
    end
    for (i = 0; i < MAX_PACKETS; i = i + 1) begin
      packet_state[i] = 0;
      packet_dest[i] = 0;
      packet_path[i] = 0;
    end
    queue_count[0] = 0;
    queue_count[1] = 0;
    dest_set[0] = 0;
    dest_set[1] = 1;
    dest_set[2] = 2;
    dest_set[3] = 3;
    dest_set[4] = 4;
    dest_set[5] = 5;
    dest_set[6] = 302;
    dest_set[7] = 511;
    alloc_pointer = 0;
    sum_pointer = 0;
    allowance = 20;
    last_start = -10;
    last_select = -10;
    last_select_dest = -1;
    outstanding = 0;
    errors = 0;
    selections = 0;
    gap2_other_row = 0;
    gap2_same_bank = 0;
    gap4_same_row = 0;
    replays = 0;
    retirements = 0;
    buffer_hits = 0;
    pending_hits = 0;
    row_moves = 0;
    flushes = 0;
    scenario_misses = 0;
    offering = 1'b1;
    phase_end = 0;
    previous_dest = 0;
    stop_traffic = 1'b0;
    probing = 1'b0;
    probe_index = 0;
    probe_alloc_index = 0;
    alloc_choice = 0;
    alloc_packet = 0;

    // Reset, then the init walk
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    i = 0;
    while (!init_done && i < 400) begin
      @(posedge clk);
      i = i + 1;
    end
    if (!init_done) begin
      $display("FAIL count_row %0s seed %0d: init walk did not end", test_name, seed);
      $finish;
    end
    cycle = 0;

    if (directed) begin
      repeat (40) step_cycle;
      drain(200);
    end
    else begin
      repeat (run_cycles) step_cycle;
      stop_traffic = 1'b1;
      drain(400);

      // Probe every destination of the set after the drain
      probing = 1'b1;
      while (probe_index < DEST_SET && cycle < run_cycles + 2000) begin
        step_cycle;
      end
      probing = 1'b0;
      drain(200);
      if (gap2_other_row < 20 || gap4_same_row < 20 || retirements < 100 || replays < 50) begin
        fail("random run too thin: selections two and four cycles apart, retirements or replays");
      end
    end
    check_macros;

    $display("INFO count_row %0s seed %0d: %0d cycles, %0d selections, %0d two apart on other rows (%0d same bank), %0d four apart on one row, %0d replays, %0d retirements",
             test_name, seed, cycle, selections, gap2_other_row, gap2_same_bank, gap4_same_row, replays, retirements);
    $display("INFO count_row %0s seed %0d: op writes on the buffered row %0d, on the pending row %0d, row moves %0d, flushes %0d",
             test_name, seed, buffer_hits, pending_hits, row_moves, flushes);
    if (errors == 0) begin
      $display("PASS count_row %0s seed %0d", test_name, seed);
    end
    else begin
      $display("FAIL count_row %0s seed %0d: %0d errors (%0d scenario)", test_name, seed, errors, scenario_misses);
    end
    $finish;
  end

endmodule
