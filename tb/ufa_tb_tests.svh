  // SHARED STEPS
  task automatic stop_background();
    traffic_stop = 1'b1;
    grant_pump_run = 1'b0;
    head_end_run = 1'b0;
    ready_noise_run = 1'b0;
    wait (!pump_active && !head_end_active && !ready_noise_active);
    mod_ready = 1'b1;
    traffic_stop = 1'b0;
  endtask

  task automatic wait_nacks_replayed(input int limit = 80000);
    bit waiting;
    for (int waited = 0; waited < limit; waited += 16) begin
      waiting = 1'b0;
      foreach (sent[s])
        if (sent[s].nacked && sent[s].replays == 0 && !sent[s].released && !sent[s].lost)
          waiting = 1'b1;
      if (!waiting)
        return;
      idle_cycles(16);
    end
    fail("NACKed fragments never replayed");
  endtask

  // Every NACK of a fragment never replayed gives exactly one replay while ages stay below the rtt.
  task automatic check_nack_replays();
    int nacked;
    nacked = 0;
    foreach (sent[s])
      if (sent[s].nacked) begin
        nacked++;
        if (sent[s].replays != 1)
          fail($sformatf("NACKed sequence %0d replayed %0d times", s, sent[s].replays));
      end
    note($sformatf("%0d NACKs, %0d replays", nacked, replays_seen));
  endtask

  // Finish a phase of background traffic: everything sent, replayed, and released.
  task automatic finish_traffic(input int traffic_runs);
    wait (traffic_done >= traffic_runs);
    wait_frames_sent();
    wait_nacks_replayed();
    stop_background();
    wait_bursts();
    ack_all();
  endtask

  function automatic logic [31:0] timer_value(input int divider, input int timeout, input int rtt);
    return {8'h00, rtt[3:0], timeout[3:0], divider[15:0]};
  endfunction

  function automatic int log_mark();
    return log_sequence.size();
  endfunction

  task automatic expect_log(input int mark, input int sequence_number, input bit replay, input string what);
    if (log_sequence.size() <= mark)
      fail($sformatf("%s: no fragment received", what));
    else if (log_sequence[mark] != sequence_number || log_replay[mark] != replay)
      fail($sformatf("%s: received sequence %0d replay %0d, expected %0d replay %0d", what, log_sequence[mark],
                     log_replay[mark], sequence_number, replay));
  endtask

  function automatic int replays_in_log(input int mark, input int sequence_number);
    int count;
    count = 0;
    for (int i = mark; i < log_sequence.size(); i++)
      if (log_sequence[i] == sequence_number && log_replay[i])
        count++;
    return count;
  endfunction

  // Bookkeeping on fragments the receiver has seen; a missing one is itself a failure.
  function automatic bit received(input int sequence_number);
    if (sent.exists(sequence_number % 4096))
      return 1'b1;
    fail($sformatf("sequence %0d was never received", sequence_number % 4096));
    return 1'b0;
  endfunction

  function automatic void mark_nacked(input int sequence_number);
    if (received(sequence_number))
      sent[sequence_number % 4096].nacked = 1'b1;
  endfunction

  function automatic void mark_lost(input int sequence_number);
    if (received(sequence_number)) begin
      sent[sequence_number % 4096].lost = 1'b1;
      sent[sequence_number % 4096].released = 1'b1;
      sent[sequence_number % 4096].release_cycle = cycle;
      lost_expected++;
    end
  endfunction

  function automatic int replays_of(input int sequence_number);
    return sent.exists(sequence_number % 4096) ? sent[sequence_number % 4096].replays : -1;
  endfunction

  function automatic int length_of(input int sequence_number);
    return sent.exists(sequence_number % 4096) ? sent[sequence_number % 4096].bytes.size() - 12 : -1;
  endfunction

  // WORKLOAD
  task automatic test_workload();
    longint load_start;
    longint load_end;
    longint idle_start;
    longint idle_end;
    longint words_before_idle;
    watchdog_ns = 2_000_000;
    start_clean();
    reg_write(REG_TIMER, TIMER_FROZEN);
    codes_uniform(10);
    load_profile(0);
    commit(0, 1);
    codes_470();
    load_profile(1);
    commit(1, -1);
    if (slot_state[1] == 2)
      wait_slot_valid(1);

    // queues filled ahead of the first grant
    for (int q = 0; q < 4; q++)
      send_when_room(69, q);
    for (int q = 0; q < 4; q++)
      send_when_room(64, q);

    pump_slot_mask = 3;
    pump_count_max = 6;
    nack_percent = 2;
    head_end_interval = 40;
    grant_pump_run = 1'b1;
    head_end_run = 1'b1;
    load_start = longint'($realtime);
    fork
      grant_pump();
      head_end();
      traffic(200, 0);
    join_none
    wait (traffic_done == 1);
    wait_frames_sent();
    wait_nacks_replayed();
    stop_background();
    wait_bursts();
    load_end = longint'($realtime);
    ack_all();

    // idle: queues empty, no grant, clocks running
    idle_cycles(40);
    words_before_idle = egress_words;
    idle_start = longint'($realtime);
    idle_cycles(int'(2500.0 / core_period) + 1);
    idle_end = longint'($realtime);
    if (egress_words != words_before_idle)
      fail("egress words during the idle stretch");

    $display("FIGURE burst_stall_cycles %0d", burst_stall_cycles);
    $display("FIGURE grant_latency_cycles %0d", max_latency);
    $display("FIGURE grant_first_word_cycles %0d", max_first_latency);
    $display("FIGURE load_start_ns %0d", load_start);
    $display("FIGURE load_end_ns %0d", load_end);
    $display("FIGURE idle_start_ns %0d", idle_start);
    $display("FIGURE idle_end_ns %0d", idle_end);
    note($sformatf("%0d frames, %0d fragments, %0d replays, %0d symbols, %0d latency samples", frames_completed,
                   fragments_seen, replays_seen, symbols_seen, latency_samples));
    if (burst_stall_cycles != 0)
      fail($sformatf("%0d stall cycles inside bursts with mod_ready high", burst_stall_cycles));
    if (latency_samples == 0)
      fail("no grant latency measured with data queued");
    if (frames_completed < 208)
      fail($sformatf("only %0d frames completed", frames_completed));
    check_nack_replays();
    check_counters("workload");
  endtask

  // CORE RESET
  // A READ of ID is in flight across the pulse; it either completes with ID or is reported aborted.
  int read_reset_done = 0;

  task automatic core_reset_with_read(input real offset_ns);
    logic [31:0] data;
    logic [3:0] status;
    read_reset_done = 0;
    fork
      begin
        reg_read(REG_ID, data, status);
        read_reset_done++;
      end
      begin
        #(offset_ns);
        core_reset_pulse();
        read_reset_done++;
      end
    join_none
    wait (read_reset_done == 2);
    if (!(status == RING_STATUS_ABORTED || (status == RING_STATUS_ACCEPTED && data == ID_VALUE)))
      fail($sformatf("read of ID across a core reset: status %0d data %h", status, data));
  endtask

  int     cut_done = 0;
  longint cut_beat = 0;   // forked waits read module variables, since Verilator cannot wait on a captured local

  task automatic test_core_reset();
    int steps;
    int positions[5];
    int position;
    Frame frame;
    watchdog_ns = 2_000_000;
    positions = '{100, 1, 187, 0, -1};
    start_clean();
    setup_slots(10, 0);

    for (int k = 0; k < 5; k++) begin
      position = positions[k];
      if (k == 0) begin
        for (int q = 0; q < 4; q++)
          send_when_room(400, q);
        pump_slot_mask = 1;
        pump_count_max = 2;
        grant_pump_run = 1'b1;
        fork
          grant_pump();
        join_none
      end

      if (position > 0) begin
        // long frame cut after `position` beats; the MAC carries on with the rest
        frame = random_frame(1504, 1);
        cut_beat = mac_taken + position;
        cut_done = 0;
        fork
          begin
            mac_frame(frame);
            cut_done++;
          end
          begin
            wait (mac_taken >= cut_beat);
            #1.0;
            core_reset_with_read(0.0);
            cut_done++;
          end
          begin
            wait (mac_taken >= cut_beat);
            #21.0;
            ack_record(0, 32'h1);
            cut_done++;
          end
        join_none
        wait (cut_done == 3);
      end else begin
        // a frame presented while in reset starts in the first cycle mac_tready is high
        frame = random_frame(position == 0 ? 5 : 75, 2);
        cut_done = 0;
        fork
          begin
            core_reset_with_read(RING_PERIOD * 3.0);
            cut_done++;
          end
          begin
            #(RING_PERIOD * 3.0 + 10.0);
            mac_frame(frame);
            cut_done++;
          end
          begin
            #(RING_PERIOD * 3.0 + 10.0);
            ack_record(0, 32'h1);
            cut_done++;
          end
        join_none
        wait (cut_done == 3);
      end
      if (k == 0) begin
        grant_pump_run = 1'b0;
        wait (!pump_active);
      end

      reg_expect(REG_DROPS, 1, $sformatf("DROPS after reset at beat %0d", position));
      reg_expect(REG_STATUS, 0, "STATUS queues after the discarded tail", 32'h1E);
      reg_expect(REG_CTRL, 1, "CTRL after core reset");
      reg_expect(REG_TIMER, 32'h0048_0400, "TIMER after core reset");
      reg_expect(REG_SLOT0, 0, "SLOT0 state after core reset", 32'h0003_0000);
      mac_frame(random_frame(40, 2));
      idle_cycles(20);
      reg_expect(REG_STATUS, 32'h8, "STATUS with one frame in queue 2", 32'h1E);
      reg_expect(REG_BAD_GRANTS, bad_grants_expected, "BAD_GRANTS after the first-cycle grant");
      if (k == 0 && bad_grants_expected == 0)
        fail("the grant held across the reset was not taken");
    end

    // register transfers cut by the core reset in each cycle
    steps = int'(480.0 / core_period);
    for (int cycles = 0; cycles <= steps; cycles++)
      r4_core_write(cycles);
    for (int cycles = 0; cycles <= steps; cycles++)
      r4_core_read(cycles);
    r4_core_write(0, 3.0 * RING_PERIOD);

    // recovery with traffic
    configure_defaults();
    setup_slots(10, 0);
    for (int q = 0; q < 4; q++)
      send_when_room(rand_range(60, 900), q);
    drain(0, 4);
    check_counters("core_reset");
  endtask

  // RING RESET
  logic [31:0] timer_model = 32'h0048_0400;

  // Decoy frames for other nodes carry words that look like a WRITE command with hop 0 at w1, w2 and w3.
  function automatic logic [63:0] decoy(input int kind);
    case (kind)
      0: return {16'h0110, 16'h0010, 16'h000D, 16'h1234};
      1: return {16'h0110, 16'h000D, 16'h0010, 16'h000D};
      default: return {16'h0110, 16'h0001, 16'h0000, 16'h0010};
    endcase
  endfunction

  task automatic r6_stream(input int position);
    logic [63:0] frames[$];
    bit real_frame[$];
    realtime start;
    realtime release_time;
    logic [31:0] value;
    logic [31:0] expected;
    logic [31:0] data;
    int pointer;
    logic [63:0] reply;
    int length;

    for (int group = 0; group < 3; group++) begin
      for (int kind = 0; kind < 3; kind++) begin
        frames.push_back(decoy(kind));
        real_frame.push_back(1'b0);
      end
      value = timer_value(16'hF000 + position * 4 + group, 15, 4);
      frames.push_back(ring_command(0, RING_WRITE, REG_TIMER, value));
      real_frame.push_back(1'b1);
    end

    @(negedge ring_clk);
    ring_frames.delete();
    ring_frame_length.delete();
    start = $realtime;
    release_time = start + 5.0 * RING_PERIOD + position * RING_PERIOD / 2.0;
    joined = 0;
    fork
      begin
        foreach (frames[i])
          ring_send(frames[i]);
        joined++;
      end
      begin
        #(release_time - start - RESET_MIN_NS - 20.0);
        ring_rst_n = 1'b0;
        #(RESET_MIN_NS + 20.0);
        ring_rst_n = 1'b1;
        joined++;
      end
    join_none
    wait (joined == 2);
    repeat (8) @(negedge ring_clk);

    // match replies to sent frames in order
    expected = timer_model;
    pointer = 0;
    while (ring_frames.size() > 0) begin
      reply = ring_frames.pop_front();
      length = ring_frame_length.pop_front();
      if (length != 4)
        continue;
      while (pointer < frames.size() && reply[47:0] != frames[pointer][47:0])
        pointer++;
      if (pointer >= frames.size()) begin
        fail($sformatf("ring reply %h matches no frame sent (release position %0d)", reply, position));
        break;
      end
      if (!real_frame[pointer]) begin
        if (reply[63:48] != 16'h0010 && reply[63:48] != 16'h0110)
          fail($sformatf("decoy frame returned with command %h (release position %0d)", reply[63:48], position));
      end else begin
        if (reply[51:48] == RING_STATUS_ACCEPTED)
          expected = frames[pointer][31:0];
        else if (start + (5.0 * pointer + 1.0) * RING_PERIOD > release_time + 8.0 * RING_PERIOD)
          fail($sformatf("frame %0d after the release returned with command %h (release position %0d)", pointer,
                         reply[63:48], position));
      end
      pointer++;
    end
    reg_get(REG_TIMER, data);
    if (data != expected)
      fail($sformatf("TIMER %h after ring reset released at position %0d, expected %h", data, position, expected));
    if (expected == timer_model)
      fail($sformatf("no write taken after the ring reset released at position %0d", position));
    timer_model = data;
  endtask

  // A WRITE of TIMER with the ring reset asserted `cycles` ring periods after its first word.
  task automatic r4_ring_write(input int cycles, input real phase);
    logic [31:0] value;
    logic [31:0] data;
    value = timer_value(16'hE000 + cycles * 8 + int'(phase), 15, 4);
    @(negedge ring_clk);
    joined = 0;
    fork
      begin
        ring_send(ring_command(0, RING_WRITE, REG_TIMER, value));
        joined++;
      end
      begin
        #(cycles * RING_PERIOD + phase);
        ring_reset_pulse();
        joined++;
      end
    join_none
    wait (joined == 2);
    repeat (4) @(negedge ring_clk);
    reg_get(REG_TIMER, data);
    if (data != timer_model && data != value)
      fail($sformatf("TIMER %h after a ring reset %0d cycles into a write of %h (was %h)", data, cycles, value,
                     timer_model));
    timer_model = data;
    reg_get(REG_TIMER, data);
    if (data != timer_model)
      fail($sformatf("TIMER changed to %h after a ring reset into a write (replay)", data));
  endtask

  task automatic r4_ring_read(input int cycles, input real phase);
    logic [63:0] reply;
    bit ok;
    logic [3:0] status;
    @(negedge ring_clk);
    joined = 0;
    fork
      begin
        ring_send(ring_command(0, RING_READ, REG_TIMER, '0));
        joined++;
      end
      begin
        #(cycles * RING_PERIOD + phase);
        ring_reset_pulse();
        joined++;
      end
    join_none
    wait (joined == 2);
    repeat (4) @(negedge ring_clk);
    for (int attempt = 0; attempt < 20; attempt++) begin
      ring_access(ring_command(0, RING_COLLECT, '0, '0), reply, ok);
      status = reply[51:48];
      if (!ok || status != RING_STATUS_NOT_READY)
        break;
    end
    if (!ok)
      fail("no collect reply after a ring reset");
    else if (status != RING_STATUS_NOT_POSTED)
      fail($sformatf("collect after a ring reset %0d cycles into a read: status %0d data %h", cycles, status,
                     reply[31:0]));
    reg_expect(REG_ID, ID_VALUE, "ID after a ring reset into a read");
  endtask

  task automatic test_ring_reset();
    logic [31:0] fragments_before;
    logic [31:0] data;
    watchdog_ns = 2_000_000;
    start_clean();
    setup_slots(10, 0);
    timer_model = TIMER_FROZEN;
    reg_write(REG_CTRL, 1);

    pump_slot_mask = 1;
    pump_count_max = 3;
    nack_percent = 3;
    grant_pump_run = 1'b1;
    head_end_run = 1'b1;
    fork
      grant_pump();
      head_end();
      traffic(150, 1, 20);
    join_none
    idle_cycles(300);
    reg_get(REG_FRAGMENTS, fragments_before);

    for (int position = 0; position < 12; position++)
      r6_stream(position);
    for (int cycles = 0; cycles < 14; cycles++) begin
      r4_ring_write(cycles, 7.0);
      r4_ring_read(cycles, 7.0);
    end

    reg_get(REG_FRAGMENTS, data);
    if (data <= fragments_before)
      fail("FRAGMENTS did not advance across the ring resets");
    traffic_stop = 1'b1;
    finish_traffic(1);
    reg_expect(REG_CTRL, 1, "CTRL after ring resets");
    reg_expect(REG_SLOT0, 32'h0001_0280, "SLOT0 after ring resets", 32'h0003_03FF);
    check_nack_replays();
    check_counters("ring_reset");
  endtask

  // BOTH RESETS
  // The write's w0 is sampled by the node 60 ns after the fork; the reset is asserted `cycles` core periods
  // (plus 3 ns) after it. Only a w0 that arrives within the ring side's two-cycle view of the reset may be done
  // after the reset ends.
  task automatic r4_core_write(input int cycles, input real lead_ns = 0.0);
    logic [31:0] value;
    logic [31:0] data;
    logic [63:0] reply;
    bit ok;
    real assert_time;
    real w0_time;
    value = timer_value(16'hC000 + cycles, 15, 4);
    @(negedge ring_clk);
    w0_time = 60.0;
    assert_time = cycles * core_period + 3.0 - lead_ns;
    joined = 0;
    fork
      begin
        #(lead_ns);
        ring_access(ring_command(0, RING_WRITE, REG_TIMER, value), reply, ok);
        joined++;
      end
      begin
        #(cycles * core_period + 3.0);
        core_reset_pulse();
        joined++;
      end
    join_none
    wait (joined == 2);
    wait_core_ready();
    repeat (6) @(negedge ring_clk);
    reg_get(REG_TIMER, data);
    if (data != 32'h0048_0400 && data != value)
      fail($sformatf("TIMER %h after a core reset %0d cycles into a write of %h", data, cycles, value));
    if (data == value && !(ok && reply[51:48] == RING_STATUS_ACCEPTED))
      fail($sformatf("a write answered %h was performed", reply[63:48]));
    if (data == value && w0_time < assert_time)
      fail($sformatf("a write taken %0.1f ns before a core reset was done after it", assert_time - w0_time));
    if (w0_time > assert_time + 3.0 * RING_PERIOD && w0_time < assert_time + RESET_MIN_NS &&
        !(ok && reply[51:48] == RING_STATUS_ABORTED))
      fail($sformatf("a write arriving in core reset answered %h", reply[63:48]));
    timer_model = data;
  endtask

  task automatic r4_core_read(input int cycles);
    logic [31:0] value;
    logic [31:0] data;
    logic [3:0] status;
    value = timer_value(16'hB000 + cycles, 15, 4);
    reg_write(REG_TIMER, value);
    @(negedge ring_clk);
    joined = 0;
    fork
      begin
        reg_read(REG_TIMER, data, status);
        joined++;
      end
      begin
        #(cycles * core_period + 3.0);
        core_reset_pulse();
        joined++;
      end
    join_none
    wait (joined == 2);
    if (status == RING_STATUS_ACCEPTED && data != value && !(data == 32'h0048_0400 && cycles * core_period < 57.0))
      fail($sformatf("read across a core reset %0d cycles in gave %h, register held %h", cycles, data, value));
    else if (status != RING_STATUS_ACCEPTED && status != RING_STATUS_ABORTED)
      fail($sformatf("read across a core reset %0d cycles in: status %0d", cycles, status));
    wait_core_ready();
    reg_expect(REG_TIMER, 32'h0048_0400, "TIMER after a core reset into a read");
  endtask

  task automatic r4_both(input int cycles);
    logic [31:0] value;
    logic [31:0] data;
    value = timer_value(16'hA000 + cycles, 15, 4);
    @(negedge ring_clk);
    joined = 0;
    fork
      begin
        ring_send(ring_command(0, RING_WRITE, REG_TIMER, value));
        joined++;
      end
      begin
        #(cycles * core_period + 5.0);
        core_rst_n = 1'b0;
        model_core_reset();
        if (cycles % 8 == 4) begin
          #(2.0 * RING_PERIOD);
          ring_rst_n = 1'b0;
          #(RESET_MIN_NS - 2.0 * RING_PERIOD);
          core_rst_n = 1'b1;
          #(2.0 * RING_PERIOD);
          ring_rst_n = 1'b1;
        end else begin
          ring_rst_n = 1'b0;
          #(RESET_MIN_NS);
          core_rst_n = 1'b1;
          ring_rst_n = 1'b1;
        end
        joined++;
      end
    join_none
    wait (joined == 2);
    wait_core_ready();
    repeat (4) @(negedge ring_clk);
    reg_get(REG_TIMER, data);
    if (data != 32'h0048_0400 && data != value)
      fail($sformatf("TIMER %h after both resets %0d cycles into a write of %h", data, cycles, value));
    reg_expect(REG_ID, ID_VALUE, "ID after both resets");
  endtask

  task automatic test_both_resets();
    int steps;
    real offset;
    watchdog_ns = 3_000_000;
    start_clean();
    setup_slots(10, 8);

    // random start state
    pump_slot_mask = 3;
    pump_count_max = rand_range(1, 6);
    nack_percent = 5;
    grant_pump_run = 1'b1;
    head_end_run = 1'b1;
    ready_noise_run = rand_range(0, 1);
    fork
      grant_pump();
      head_end();
      traffic(60, 0, rand_range(0, 30));
    join_none
    if (ready_noise_run)
      fork
        ready_noise();
      join_none
    offset = rand_range(2000, 20000) + rand_range(0, 999) / 100.0;
    #(offset);
    note($sformatf("both resets after %0.2f ns of traffic", offset));
    traffic_stop = 1'b1;
    grant_pump_run = 1'b0;
    head_end_run = 1'b0;
    ready_noise_run = 1'b0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    model_core_reset();
    #(RESET_MIN_NS);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait (!pump_active && !head_end_active && !ready_noise_active && traffic_done == 1);
    traffic_stop = 1'b0;
    mod_ready = 1'b1;
    wait_core_ready();
    repeat (3) @(negedge ring_clk);
    reg_expect(REG_ID, ID_VALUE, "ID after both resets");
    reg_expect(REG_TIMER, 32'h0048_0400, "TIMER after both resets");
    reg_expect(REG_REGION0 + 16'd2, 32'h0000_0810, "REGION2 after both resets");
    reg_expect(REG_SLOT1, 0, "SLOT1 state after both resets", 32'h0003_0000);
    configure_defaults();

    // recovery
    note("recovery after both resets");
    setup_slots(10, 8);
    for (int i = 0; i < 12; i++) begin
      int length;
      int queue;
      length = rand_range(1, 1536);
      queue = rand_range(0, 3);
      if (!room_for(length, queue))
        drain(rand_range(0, 1), 4);
      send_when_room(length, queue);
    end
    drain(rand_range(0, 1), 4);
    check_counters("after both resets");

    // register transfers cut by each reset in each cycle
    note("register transfers cut by a core reset");
    steps = int'(480.0 / core_period);
    for (int cycles = 0; cycles <= steps; cycles++)
      r4_core_write(cycles);
    for (int cycles = 0; cycles <= steps; cycles++)
      r4_core_read(cycles);
    r4_core_write(0, 3.0 * RING_PERIOD);
    timer_model = 32'h0048_0400;
    note("register transfers cut by a ring reset");
    for (int cycles = 0; cycles < 14; cycles++) begin
      r4_ring_write(cycles, 27.0);
      r4_ring_read(cycles, 27.0);
    end
    note("register transfers cut by both resets");
    for (int cycles = 0; cycles <= steps; cycles += 4)
      r4_both(cycles);

    // traffic after all of it
    configure_defaults();
    setup_slots(10, 0);
    mac_frame(random_frame(8, 0));
    for (int q = 0; q < 4; q++)
      send_when_room(rand_range(100, 700), q);
    drain(0, 3);
    check_counters("both_resets");
  endtask

  // RETRANSMIT
  task automatic phase_nack();
    int first;
    int mark;
    mac_frame(random_frame(1256, 0));
    mac_frame(random_frame(1256, 1));
    idle_cycles(30);
    first = next_sequence;
    grant(0, 4);
    wait_bursts();

    // releases first+1 and first+3, NACKs first and first+2
    ack_record(first, 32'b1010);
    mark_nacked(first);
    mark_nacked(first + 2);
    mac_frame(random_frame(1256, 2));
    idle_cycles(30);
    mark = log_mark();
    grant(0, 4);
    wait_bursts();
    expect_log(mark, first, 1'b1, "first replay after NACK");
    expect_log(mark + 1, (first + 2) % 4096, 1'b1, "second replay after NACK");
    expect_log(mark + 2, next_sequence - 2, 1'b0, "new data after the replays");
    ack_all();
  endtask

  task automatic phase_timeout_lost();
    int first;
    reg_write(REG_TIMER, timer_value(64, 3, 2));
    mac_frame(random_frame(1256, 3));
    idle_cycles(30);
    first = next_sequence;
    grant(0, 2);
    wait_bursts();
    for (int round = 1; round <= 3; round++) begin
      idle_cycles(400);
      grant(0, 2);
      wait_bursts();
      if (replays_of(first) != round || replays_of(first + 1) != round)
        fail($sformatf("timeout round %0d: replays %0d and %0d", round, replays_of(first), replays_of(first + 1)));
    end

    // the fourth timeout releases both as lost
    idle_cycles(400);
    mark_lost(first);
    mark_lost(first + 1);
    advance_oldest();
    grant(0, 2);
    wait_bursts();
    reg_write(REG_TIMER, TIMER_FROZEN);
    reg_expect(REG_LOST, lost_expected, "LOST after the third replay");
  endtask

  task automatic phase_window_full();
    int start;
    int waited;
    int runs;
    int opened;
    start = fragments_seen;
    runs = traffic_done;
    pump_slot_mask = 1;
    pump_count_max = 2;
    grant_pump_run = 1'b1;
    fork
      grant_pump();
      begin
        for (int i = 0; i < 150 && !traffic_stop; i++)
          send_when_room(20, rand_range(0, 3));
        traffic_done++;
      end
    join_none
    // the window is full when new fragments stop while frames wait
    waited = 0;
    opened = 0;
    while (waited < 20000) begin
      idle_cycles(400);
      waited += 400;
      if (fragments_seen - start == opened && opened > 0)
        break;
      opened = fragments_seen - start;
    end
    $display("FIGURE window_fragments %0d", opened);
    if (opened < WINDOW_MIN || opened > WINDOW_MAX || opened % 32 != 0)
      fail($sformatf("%0d new fragments with none released, not a legal WINDOW", opened));
    else
      window_size = opened;
    if (stored_frames.size() == 0)
      fail("window test ran out of data");

    // releases reopen the window
    nack_percent = 0;
    head_end_run = 1'b1;
    fork
      head_end();
    join_none
    wait (traffic_done == runs + 1);
    wait_frames_sent();
    stop_background();
    wait_bursts();
    ack_all();
  endtask

  longint grant_count_before = 0;

  task automatic phase_store_full();
    int start;
    int oldest;
    int mark;
    int runs;
    int sent_before_release;
    string outcomes;
    start = fragments_seen;
    runs = traffic_done;
    fork
      begin
        for (int i = 0; i < 40 && !traffic_stop; i++)
          send_when_room(628, rand_range(0, 3));
        traffic_done++;
      end
    join_none
    idle_cycles(600);
    for (int i = 0; i < 4; i++) begin
      grant(0, 4);
      wait_bursts();
    end
    if (fragments_seen - start != 12)
      fail($sformatf("%0d fragments of 80 store words fit, expected 12", fragments_seen - start));
    sent_before_release = 0;
    outcomes = "";

    // R8: an ack releasing the picked replay, moved across the pick-to-read cycles; the record before each
    // grant NACKs the oldest fragment and releases the next, which frees no store words
    for (int delay = 0; delay < 16; delay++) begin
      advance_oldest();
      oldest = oldest_unreleased;
      ack_record(oldest, 32'b10);
      mark_nacked(oldest);
      idle_cycles(8);
      mark = log_mark();
      grant_count_before = grant_taken;
      joined = 0;
      fork
        begin
          grant(0, 2);
          joined++;
        end
        begin
          if (delay > 0) begin
            wait (grant_taken > grant_count_before);
            repeat (delay - 1) @(negedge core_clk);
          end
          ack_record(oldest, 32'h1);
          joined++;
        end
      join_none
      wait (joined == 2);
      wait_bursts();
      if (replays_in_log(mark, oldest) > 1)
        fail($sformatf("sequence %0d replayed twice after one NACK", oldest));

      // a release taken after the grant reaches the entry after the first opening, which takes the replay
      if (delay > 0)
        expect_log(mark, oldest, 1'b1, $sformatf("replay with the release %0d cycles after the grant", delay));
      if (replays_in_log(mark, oldest) == 1)
        sent_before_release++;
      outcomes = {outcomes, replays_in_log(mark, oldest) == 1 ? "S" : "w"};
    end
    note($sformatf("release moved across 16 cycles: replay sent in %0d, withdrawn in %0d (%s by delay)",
                   sent_before_release, 16 - sent_before_release, outcomes));

    reg_expect(REG_REPLAYS, replays_seen, "REPLAYS after the releases moved across the replay");

    // every stored fragment replayed once more must still match its first send
    reg_write(REG_TIMER, timer_value(256, 3, 2));
    idle_cycles(1100);
    grant(0, 13);
    wait_bursts();
    reg_write(REG_TIMER, TIMER_FROZEN);
    ack_all();
    traffic_stop = 1'b1;
    wait (traffic_done == runs + 1);
    traffic_stop = 1'b0;
    drain(0, 4);
    ack_all();
  endtask

  // Each record releases one more fragment, so its highest set bit always names an outstanding entry and
  // bit 0 is a NACK of the first fragment by the record rule.
  localparam int REPLAY_OFFER_CYCLES = 12;   // offer latency of 10 cycles after the record, and margin

  task automatic phase_stale_nacks();
    int first;
    int mark;
    reg_write(REG_TIMER, timer_value(64, 15, 4));
    for (int i = 0; i < 7; i++)
      mac_frame(random_frame(60, 2));
    idle_cycles(30);
    first = next_sequence;
    grant(0, 1);
    wait_bursts();

    // three NACK records in one round trip
    mark = log_mark();
    for (int i = 1; i <= 3; i++)
      ack_record(first, 32'h1 << i);
    mark_nacked(first);
    grant(0, 1);
    wait_bursts();
    for (int i = 4; i <= 5; i++)
      ack_record(first, 32'h1 << i);
    grant(0, 1);
    wait_bursts();
    if (replays_in_log(mark, first) != 1)
      fail($sformatf("stale NACKs gave %0d replays of sequence %0d", replays_in_log(mark, first), first));

    // a NACK older than the rtt counts again
    idle_cycles(320);
    ack_record(first, 32'h1 << 6);
    idle_cycles(REPLAY_OFFER_CYCLES);
    grant(0, 1);
    wait_bursts();
    if (replays_in_log(mark, first) != 2)
      fail($sformatf("NACK after the rtt gave %0d replays in all", replays_in_log(mark, first)));
    reg_write(REG_TIMER, TIMER_FROZEN);
    ack_all();
  endtask

  // PROTOCOL MODEL CASES
  // Each case starts from both resets, so its fragments are sequences 0, 1 and so on.
  localparam int CASE_DIVIDER = 512;

  task automatic case_start(input string name, input int timeout, input int rtt);
    note($sformatf("case %s", name));
    start_clean();
    setup_slots(10, 10);
    reg_write(REG_TIMER, timer_value(CASE_DIVIDER, timeout, rtt));
  endtask

  task automatic wait_ticks(input real ticks);
    idle_cycles(int'(ticks * CASE_DIVIDER));
  endtask

  task automatic wait_until_cycle(input longint target);
    while (cycle < target)
      @(negedge core_clk);
  endtask

  // One new fragment in a burst of its own.
  task automatic send_alone(input int length, input int queue, output int sequence_number);
    int opened_before;
    opened_before = fragments_seen;
    mac_frame(random_frame(length, queue));
    idle_cycles(30);
    sequence_number = next_sequence;
    grant(0, 1);
    wait_bursts();
    if (fragments_seen != opened_before + 1)
      fail($sformatf("%0d new fragments from one short frame", fragments_seen - opened_before));
  endtask

  // A grant that must carry the replay of `sequence_number` first; returns the cycle of its header word.
  task automatic replay_burst(input int sequence_number, input string what, output longint header_cycle);
    int mark;
    mark = log_mark();
    // The manager offers a replay 10 cycles after the record that NACKed it, so the grant waits for the offer
    idle_cycles(REPLAY_OFFER_CYCLES);
    grant(0, 1);
    wait_bursts();
    expect_log(mark, sequence_number, 1'b1, what);
    header_cycle = last_burst_start;
  endtask

  task automatic expect_no_replay(input int sequence_number, input string what);
    int mark;
    mark = log_mark();
    idle_cycles(40);
    grant(0, 1);
    wait_bursts();
    if (replays_in_log(mark, sequence_number) != 0)
      fail($sformatf("%s: sequence %0d replayed", what, sequence_number));
  endtask

  // Sequence `lost` is never acknowledged and `lost` + 1 is, by the first record after the first replay. The
  // first replay comes from a timeout, each later one from a NACK at least rtt ticks after the one before.
  task automatic replay_chain(input int replays, input int rtt, output int lost, output longint take_cycle);
    int companion;
    send_alone(60, 0, lost);
    wait_ticks(3.0);
    send_alone(60, 1, companion);
    if (companion != lost + 1)
      fail($sformatf("companion fragment is sequence %0d after %0d", companion, lost));
    wait_ticks(4.0);
    replay_burst(lost, "replay after the timeout", take_cycle);
    ack_record(lost, 32'h2);
    for (int round = 2; round <= replays; round++) begin
      wait_until_cycle(take_cycle + longint'((rtt + 0.5) * CASE_DIVIDER));
      ack_record(lost, 32'h2);
      replay_burst(lost, $sformatf("replay %0d after a NACK at the rtt", round), take_cycle);
    end
    if (replays_of(lost) != replays)
      fail($sformatf("sequence %0d replayed %0d times, expected %0d", lost, replays_of(lost), replays));
  endtask

  // A NACK younger than the rtt after a replay is ignored; the same record at the rtt replays again.
  task automatic rt_nack_young_replay();
    int lost;
    longint take_cycle;
    case_start("rt_nack_young_replay", 6, 3);
    replay_chain(1, 3, lost, take_cycle);
    expect_no_replay(lost, "NACK younger than the rtt");
    reg_expect(REG_REPLAYS, 1, "rt_nack_young_replay REPLAYS after the young NACK");
    wait_until_cycle(take_cycle + longint'(3.5 * CASE_DIVIDER));
    ack_record(lost, 32'h2);
    replay_burst(lost, "replay after the NACK at the rtt", take_cycle);
    reg_expect(REG_REPLAYS, 2, "rt_nack_young_replay REPLAYS after the NACK at the rtt");
    ack_record(lost, 32'h1);

    // the companion was released by the first record, so its timeout never comes
    wait_ticks(7.0);
    expect_no_replay(lost + 1, "companion after its timeout");
    if (replays_of(lost + 1) != 0)
      fail($sformatf("companion sequence %0d replayed", lost + 1));
    check_counters("rt_nack_young_replay");
  endtask

  // After the third replay a young NACK neither replays nor loses the fragment; one at the rtt loses it.
  task automatic rt_nack_young_last_replay();
    int lost;
    longint take_cycle;
    case_start("rt_nack_young_last_replay", 6, 3);
    replay_chain(3, 3, lost, take_cycle);
    ack_record(lost, 32'h2);
    expect_no_replay(lost, "young NACK after the third replay");
    reg_expect(REG_LOST, 0, "rt_nack_young_last_replay LOST after the young NACK");
    ack_record(lost, 32'h3);
    idle_cycles(40);
    reg_expect(REG_LOST, 0, "rt_nack_young_last_replay LOST after the release");

    replay_chain(3, 3, lost, take_cycle);
    wait_until_cycle(take_cycle + longint'(3.5 * CASE_DIVIDER));
    ack_record(lost, 32'h2);
    mark_lost(lost);
    advance_oldest();
    idle_cycles(40);
    reg_expect(REG_LOST, 1, "rt_nack_young_last_replay LOST after the NACK at the rtt");
    expect_no_replay(lost, "NACK at the rtt after the third replay");
    reg_expect(REG_REPLAYS, 6, "rt_nack_young_last_replay REPLAYS");
    check_counters("rt_nack_young_last_replay");
  endtask

  // Present the next record at this negedge rather than at the driver's next one.
  task automatic ack_record_now(input int base, input logic [31:0] bitmap);
    ack_end_time = $realtime;
    ack_record(base, bitmap);
  endtask

  task automatic grant_now(input int slot, input int count);
    grant_end_time = $realtime;
    grant(slot, count);
  endtask

  // The store is filled to its last word with pairs of two-word fragments ahead of large ones. In round i
  // the pair's first fragment is NACKed and the record that releases it follows `offset` cycles later, from
  // the cycle after the NACK to past the replay's store read, while new frames wait for store words.
  localparam int ACROSS_ROUNDS = 22;
  localparam int ACROSS_GRANT  = 9;   // grant handshake, in cycles after the NACK, so that P1 meets the offer
  longint across_nack_cycle = 0;
  int     across_first_sent = 0;   // first release offset of the sweep that let the replay go

  // With a hold offset every round releases at that offset, which moves one release timing over the entries.
  // The last lead fragment then stays unreleased across the rounds, so that a round entry that is not
  // released after its replay stays inside the window and comes back at the timeouts.
  task automatic rt_ack_across_replay(input int lead = 0, input int hold_offset = 0);
    int first;
    int lead_sequence;
    bit keep_lead;
    int queued;
    int lost;
    int mark;
    int replays;
    string outcomes;
    bit sent_before;
    int offset;
    logic [31:0] counted;
    logic [31:0] counted_before;
    case_start($sformatf("rt_ack_across_replay lead %0d offset %0d", lead, hold_offset), 15, 4);
    reg_write(REG_TIMER, TIMER_FROZEN);

    // a lead of released fragments moves the rounds to other window entries
    keep_lead = lead > 0 && hold_offset > 0;
    for (int i = 0; i < lead; i++)
      send_alone(4, i % 4, lead_sequence);
    if (keep_lead)
      ack_all_but(lead_sequence);
    else
      ack_all();
    idle_cycles(30);

    // 44 fragments of 2 words, 11 of 80 and one of 56 (54 past a kept lead fragment): 1,024 words
    first = next_sequence;
    for (int i = 0; i < 2 * ACROSS_ROUNDS; i++)
      mac_frame(random_frame(4, i % 4));
    idle_cycles(30);
    grant(0, 2);
    wait_bursts();
    for (int i = 0; i < 11; i++)
      send_when_room(628, i % 4);
    idle_cycles(30);
    grant(0, 11);
    wait_bursts();
    mac_frame(random_frame(keep_lead ? 420 : 436, 0));
    idle_cycles(30);
    grant(0, 1);
    wait_bursts();
    if (fragments_seen != lead + 2 * ACROSS_ROUNDS + 12)
      fail($sformatf("%0d fragments fill the store, expected %0d", fragments_seen - lead, 2 * ACROSS_ROUNDS + 12));

    // no word left for a two-word fragment
    mac_frame(random_frame(4, 1));
    idle_cycles(30);
    grant(0, 1);
    wait_bursts();
    if (fragments_seen != lead + 2 * ACROSS_ROUNDS + 12)
      fail("a new fragment was opened in a full store");

    outcomes = "";
    sent_before = 1'b0;
    reg_get(REG_REPLAYS, counted_before);
    for (int round = 0; round < ACROSS_ROUNDS; round++) begin
      lost = first + 2 * round;
      offset = (hold_offset > 0) ? hold_offset : round + 1;
      if (hold_offset == 0) begin
        mac_frame(random_frame(4, 2));
        mac_frame(random_frame(4, 2));
      end
      idle_cycles(20);
      mark = log_mark();
      joined = 0;
      fork
        begin
          ack_record(lost, 32'h2);
          across_nack_cycle = cycle;
          repeat (offset - 1) @(negedge core_clk);
          ack_record_now(lost, 32'h1);
          if (cycle - across_nack_cycle != offset)
            fail($sformatf("release record %0d cycles after the NACK, meant %0d", cycle - across_nack_cycle, offset));
          joined++;
        end
        begin
          wait (across_nack_cycle != 0);
          repeat (ACROSS_GRANT - 1) @(negedge core_clk);
          grant_now(0, 2);
          joined++;
        end
      join_none
      mark_nacked(lost);
      wait (joined == 2);
      across_nack_cycle = 0;
      wait_bursts();

      replays = replays_in_log(mark, lost);
      if (replays > 1)
        fail($sformatf("sequence %0d replayed %0d times with the release %0d cycles after the NACK", lost,
                       replays, offset));
      if (replays == 1 && log_sequence[mark] != lost)
        fail($sformatf("replay of sequence %0d was not the burst's first fragment", lost));
      if (replays == 0 && sent_before && hold_offset == 0)
        fail($sformatf("release %0d cycles after the NACK withdrew the replay that an earlier release let go",
                       offset));
      if (replays == 1 && !sent_before && hold_offset == 0)
        across_first_sent = offset;
      if (replays == 1)
        sent_before = 1'b1;
      outcomes = {outcomes, replays == 1 ? "S" : "w"};
      reg_get(REG_REPLAYS, counted);
      if (counted - counted_before != replays)
        fail($sformatf("REPLAYS rose by %0d with %0d replays sent and the release %0d cycles after the NACK",
                       counted - counted_before, replays, offset));
      counted_before = counted;

      // the sequence stays released: no later burst carries it
      expect_no_replay(lost, $sformatf("released sequence %0d", lost));
    end
    if (hold_offset == 0) begin
      note($sformatf("release 1 to %0d cycles after the NACK: %s (S sent, w withdrawn)", ACROSS_ROUNDS, outcomes));
      if (outcomes[0] != "w")
        fail("a release one cycle after the NACK did not stop the replay");
      if (outcomes[ACROSS_ROUNDS - 1] != "S")
        fail($sformatf("a release %0d cycles after the NACK stopped the replay", ACROSS_ROUNDS));
    end else begin
      note($sformatf("release %0d cycles after the NACK on entries from %0d: %s (S sent, w withdrawn)", hold_offset,
                     first % window_size, outcomes));
      for (int round = 0; round < ACROSS_ROUNDS; round++)
        if (outcomes[round] != "S")
          fail($sformatf("release %0d cycles after the NACK stopped the replay of sequence %0d", hold_offset,
                         first + 2 * round));
    end
    reg_expect(REG_LOST, 0, "rt_ack_across_replay LOST");

    // Every round entry was released by its record, at the latest when its replay was done, so the kept
    // lead fragment is now the only unreleased one ahead of the store fill.
    if (keep_lead)
      ack_record(lead_sequence, 32'h1);

    // The timeouts are tried before waiting frames reuse the round entries, with the newest fragment kept
    // unreleased so that the window stays open and ages run. Only that fragment may come back.
    ack_all_but((next_sequence + 4095) % 4096);
    expect_no_timeouts(3, 2, (next_sequence + 4095) % 4096, "before the drain");
    ack_all();
    drain(0, 2);
    ack_all();
    expect_no_timeouts(2, 2, -1, "after the drain");
    check_counters("rt_ack_across_replay");
  endtask

  // Release every fragment received so far except `keep`, which is the newest, so no bit NACKs it.
  task automatic ack_all_but(input int keep);
    int base;
    logic [31:0] bitmap;
    advance_oldest();
    while (oldest_unreleased != keep && oldest_unreleased != next_sequence) begin
      base = oldest_unreleased;
      bitmap = '0;
      for (int i = 0; i < 32; i++) begin
        int s;
        s = (base + i) % 4096;
        if ((s - base + 4096) % 4096 < (keep - base + 4096) % 4096)
          bitmap[i] = 1'b1;
      end
      ack_record(base, bitmap);
      advance_oldest();
    end
  endtask

  // Ticks past the timeout replay no released sequence; `kept` may come back.
  task automatic expect_no_timeouts(input int timeout, input int symbols, input int kept, input string what);
    int mark;
    reg_write(REG_TIMER, timer_value(64, timeout, 4));
    idle_cycles(64 * 6);
    mark = log_mark();
    grant(0, symbols);
    wait_bursts();
    reg_write(REG_TIMER, TIMER_FROZEN);
    for (int k = mark; k < log_sequence.size(); k++)
      if (log_replay[k] && log_sequence[k] != kept)
        fail($sformatf("%s: sequence %0d replayed after it was released", what, log_sequence[k]));
    if (kept >= 0 && replays_in_log(mark, kept) != 1)
      fail($sformatf("%s: unreleased sequence %0d replayed %0d times after its timeout", what, kept,
                     replays_in_log(mark, kept)));
  endtask

  // With the replay taken at the burst's first opening, a new fragment follows at once, and a commit that
  // shrinks slot 1 is moved across the take. The new limit shows in the length of that new fragment.
  localparam int AFTER_TAKE_WORD = 59;    // profile word whose four codes move slot 1 between 300 and 295 bytes

  task automatic slot1_word(input logic [15:0] word);
    reg_write(REG_PROF_ADDR, 128 + AFTER_TAKE_WORD);
    reg_write(REG_PROF_DATA, {16'h0, word});
    for (int k = 0; k < 4; k++)
      profile_codes[4 * AFTER_TAKE_WORD + k] = int'(word[4 * k +: 4]);
  endtask

  bit     after_take_commit = 1'b0;

  // One round: returns 1 when the new fragment was cut to the new limit.
  task automatic after_take_round(input int delay, output bit landed);
    int lost;
    int companion;
    int mark;
    int landings;
    logic [31:0] data;
    send_alone(4, 3, lost);
    send_alone(4, 3, companion);
    ack_record(lost, 32'h2);
    mark_nacked(lost);
    mac_frame(random_frame(300, 0));
    idle_cycles(30);

    // shrink, with the grant `delay` cycles after the commit was accepted on the ring
    slot1_word(16'h0000);
    mark = log_mark();
    landings = landing_seen;
    limit_landing = 283;
    after_take_commit = 1'b0;
    joined = 0;
    fork
      begin
        reg_write(REG_PROF_COMMIT, 1);
        after_take_commit = 1'b1;
        joined++;
      end
      begin
        wait (after_take_commit);
        repeat (delay) @(negedge core_clk);
        grant(0, 1);
        joined++;
      end
    join_none
    wait (joined == 2);
    wait_bursts();
    limit_landing = -1;
    landed = landing_seen != landings;
    expect_log(mark, lost, 1'b1, $sformatf("replay with the commit %0d cycles ahead of the grant", delay));
    if (log_sequence.size() > mark + 1 && log_replay[mark + 1])
      fail("a replay follows the replay in the burst");
    if (log_sequence.size() < mark + 2)
      fail("no new fragment after the replay");
    else if (log_length[mark + 1] != 288 && log_length[mark + 1] != 283)
      fail($sformatf("new fragment after the replay has %0d bytes", log_length[mark + 1]));
    if (replays_of(lost) != 1)
      fail($sformatf("sequence %0d replayed %0d times", lost, replays_of(lost)));

    // slot 1 waits for the older fragments, then grows back
    for (int polls = 0; polls < 40; polls++) begin
      reg_get(REG_SLOT1, data);
      if (!data[20])
        break;
    end
    if (data[17:16] != 2 || data[9:0] != 295)
      fail($sformatf("SLOT1 %h after the shrink, expected WAITING at 295 bytes", data));
    slot_state[1] = int'(data[17:16]);
    slot_capacity[1] = int'(data[9:0]);
    ack_all();
    wait_slot_valid(1);
    slot1_word(16'hAAAA);
    commit(1, 1);
    reg_expect(REG_LOST, 0, "rt_act_after_take LOST");
    reg_expect(REG_REPLAYS, replays_seen, "rt_act_after_take REPLAYS");
  endtask

  task automatic rt_act_after_take();
    bit landed;
    int first_landing;
    string outcomes;
    case_start("rt_act_after_take", 15, 4);
    reg_write(REG_TIMER, TIMER_FROZEN);
    foreach (profile_codes[i])
      profile_codes[i] = (i < 240) ? 10 : 0;
    load_profile(1);
    commit(1, -1);
    if (slot_state[1] == 2)
      wait_slot_valid(1);
    if (slot_capacity[1] != 300)
      fail($sformatf("slot 1 at %0d bytes, expected 300", slot_capacity[1]));

    // coarse search for the grant delay at which the sum first ends before the new fragment opens
    first_landing = -1;
    for (int delay = 0; delay <= 400 && first_landing < 0; delay += 16) begin
      after_take_round(delay, landed);
      if (landed)
        first_landing = delay;
    end
    if (first_landing < 0) begin
      fail("a commit that shrinks slot 1 never changed the length of the next fragment");
      return;
    end

    // then every cycle across the take
    outcomes = "";
    for (int delay = first_landing - 20; delay <= first_landing + 4; delay++) begin
      if (delay < 0)
        continue;
      after_take_round(delay, landed);
      outcomes = {outcomes, landed ? "n" : "o"};
    end
    note($sformatf("grant %0d to %0d cycles after the commit: %s (n new limit, o old)", first_landing - 20,
                   first_landing + 4, outcomes));
    if (outcomes.len() < 2 || outcomes[0] != "o" || outcomes[outcomes.len() - 1] != "n")
      fail("the fine sweep did not move the commit across the take");
    check_counters("rt_act_after_take");
  endtask

  // WINDOW WALK
  // Every window entry holds an outstanding fragment at once, so each entry is NACKed, released, timed out,
  // replayed three times and lost in turn.
  localparam int WALK_DIVIDER = 1536;
  localparam int WALK_TIMEOUT = 5;    // ages run past 4 ticks before each timeout

  task automatic fill_window(output int first);
    int start;
    start = fragments_seen;
    first = next_sequence;
    for (int block = 0; block < window_size / 32; block++) begin
      for (int i = 0; i < 32; i++)
        send_when_room(20, i % 4);
      idle_cycles(30);
      grant(0, 2);
      wait_bursts();
    end
    if (fragments_seen - start != window_size)
      fail($sformatf("%0d fragments fill a window of %0d", fragments_seen - start, window_size));
  endtask

  // Grants until every fragment in the window has `replays` replays; the replays must come oldest first.
  task automatic walk_replays(input int first, input int step, input int offset, input int replays,
                              input string what);
    int mark;
    int previous;
    int missing;
    int distance;
    mark = log_mark();
    for (int round = 0; round < 60; round++) begin
      missing = 0;
      for (int i = offset; i < window_size; i += step)
        if (replays_of(first + i) < replays)
          missing++;
      if (missing == 0)
        break;
      grant(0, 4);
      wait_bursts();
    end
    for (int i = 0; i < window_size; i++) begin
      int expected;
      expected = (i % step == offset) ? replays : 0;
      if (replays_of(first + i) != expected)
        fail($sformatf("%s: sequence %0d (window position %0d) replayed %0d times, expected %0d", what,
                       (first + i) % 4096, i, replays_of(first + i), expected));
    end
    previous = -1;
    for (int k = mark; k < log_sequence.size(); k++)
      if (log_replay[k]) begin
        distance = (log_sequence[k] - first + 4096) % 4096;
        if (distance <= previous)
          fail($sformatf("%s: replay of sequence %0d after a younger one", what, log_sequence[k]));
        previous = distance;
      end
  endtask

  task automatic phase_window_walk();
    int first;
    int blocks;
    longint take_start;
    blocks = window_size / 32;
    reg_write(REG_TIMER, TIMER_FROZEN);

    // NACK the even positions, then release them after their replays
    fill_window(first);
    for (int b = 0; b < blocks; b++)
      ack_record(first + 32 * b, 32'hAAAA_AAAA);
    for (int i = 0; i < window_size; i += 2)
      mark_nacked(first + i);
    walk_replays(first, 2, 0, 1, "even positions NACKed");
    for (int b = 0; b < blocks; b++)
      ack_record(first + 32 * b, 32'h5555_5555);
    advance_oldest();
    if (oldest_unreleased != next_sequence)
      fail("window not released after the even NACKs");

    // NACK the odd positions, records starting one entry later
    fill_window(first);
    for (int b = 0; b < blocks; b++)
      ack_record(first + 1 + 32 * b, 32'hAAAA_AAAA);
    for (int i = 1; i < window_size; i += 2)
      mark_nacked(first + i);
    walk_replays(first, 2, 1, 1, "odd positions NACKed");
    ack_all();
    reg_expect(REG_REPLAYS, replays_seen, "REPLAYS after the NACK walk");

    // three timeouts replay every entry, the fourth loses it
    fill_window(first);
    reg_write(REG_TIMER, timer_value(WALK_DIVIDER, WALK_TIMEOUT, 15));
    for (int replays = 1; replays <= 3; replays++) begin
      idle_cycles((WALK_TIMEOUT + 1) * WALK_DIVIDER);
      take_start = cycle;
      walk_replays(first, 1, 0, replays, $sformatf("timeout %0d", replays));
      if (cycle - take_start > (WALK_TIMEOUT - 1) * WALK_DIVIDER)
        fail($sformatf("timeout round %0d took %0d cycles", replays, cycle - take_start));
    end
    idle_cycles((WALK_TIMEOUT + 2) * WALK_DIVIDER);
    for (int i = 0; i < window_size; i++)
      mark_lost(first + i);
    advance_oldest();
    idle_cycles(window_size + 40);
    reg_write(REG_TIMER, TIMER_FROZEN);
    reg_expect(REG_LOST, lost_expected, "LOST after the fourth timeout of every entry");
    grant(0, 2);
    wait_bursts();
    reg_expect(REG_REPLAYS, replays_seen, "REPLAYS after the timeout walk");
  endtask

  // A long replay offered just after the first opening waits behind a short new fragment and the pad of the
  // rest of the symbol, and opens the next symbol. The grant is moved across the offer.
  task automatic phase_replay_after_pad();
    int big;
    int mark;
    int placed;
    longint stalls;
    string outcomes;
    outcomes = "";
    placed = 0;
    reg_write(REG_TIMER, TIMER_FROZEN);
    for (int delay = 4; delay <= 12; delay++) begin
      mac_frame(random_frame(600, 0));
      idle_cycles(30);
      big = next_sequence;
      grant(0, 1);
      wait_bursts();
      mac_frame(random_frame(20, 1));
      idle_cycles(30);
      mark = log_mark();
      stalls = burst_stall_cycles;
      ack_record(big, 32'h2);
      mark_nacked(big);
      repeat (delay) @(negedge core_clk);
      grant_now(0, 2);
      wait_bursts();
      if (replays_of(big) == 0) begin
        grant(0, 1);
        wait_bursts();
      end
      if (burst_stall_cycles != stalls)
        fail($sformatf("%0d cycles without a word inside a burst with the grant %0d cycles after the NACK",
                       burst_stall_cycles - stalls, delay));
      if (log_sequence.size() >= mark + 2 && !log_replay[mark] && log_replay[mark + 1] &&
          log_sequence[mark + 1] == big) begin
        placed++;
        outcomes = {outcomes, "p"};
      end else
        outcomes = {outcomes, "-"};
      if (replays_of(big) != 1)
        fail($sformatf("sequence %0d replayed %0d times", big, replays_of(big)));
      ack_all();
    end
    note($sformatf("grant 4 to 12 cycles after the NACK: %s (p replay after a padded symbol)", outcomes));
    if (placed == 0)
      fail("no grant placed the replay after a padded symbol");
  endtask

  // Sequence numbers run past 4095 with short frames, and the receiver checks every header.
  task automatic phase_sequence_wrap();
    int runs;
    int target;
    runs = traffic_done;
    target = fragments_seen + 4200;
    pump_slot_mask = 1;
    pump_count_max = 4;
    nack_percent = 0;
    head_end_interval = 24;
    grant_pump_run = 1'b1;
    head_end_run = 1'b1;
    fork
      grant_pump();
      head_end();
      begin
        while (fragments_seen < target && !traffic_stop)
          send_when_room(rand_range(1, 12), rand_range(0, 3));
        traffic_done++;
      end
    join_none
    wait (traffic_done == runs + 1);
    wait_frames_sent();
    stop_background();
    wait_bursts();
    ack_all();
    note($sformatf("%0d new fragments since reset, next sequence %0d", fragments_seen, next_sequence));
    if (fragments_seen < 4096 + 512)
      fail($sformatf("only %0d new fragments since reset", fragments_seen));
    reg_expect(REG_FRAGMENTS, fragments_seen, "FRAGMENTS after the sequence wrap");
  endtask

  task automatic test_retransmit();
    watchdog_ns = 8_000_000;
    start_clean();
    setup_slots(10, 10);
    phase_nack();
    reg_expect(REG_REPLAYS, replays_seen, "REPLAYS after the NACK phase");
    phase_timeout_lost();
    reg_expect(REG_REPLAYS, replays_seen, "REPLAYS after the timeout phase");
    phase_window_full();
    reg_expect(REG_REPLAYS, replays_seen, "REPLAYS after the window phase");
    phase_store_full();
    reg_expect(REG_REPLAYS, replays_seen, "REPLAYS after the store phase");
    phase_stale_nacks();
    phase_window_walk();
    phase_replay_after_pad();
    phase_sequence_wrap();
    check_counters("retransmit");
    rt_nack_young_replay();
    rt_nack_young_last_replay();
    rt_ack_across_replay();
    rt_ack_across_replay(15);

    // the release that first lets the replay go meets the shown candidate, moved over every window entry
    if (across_first_sent == 0)
      fail("no release offset let the replay go");
    else
      for (int lead = 0; lead < window_size; lead += 2 * ACROSS_ROUNDS) begin
        rt_ack_across_replay(lead, across_first_sent);
        rt_ack_across_replay(lead + 1, across_first_sent);
      end
    rt_act_after_take();
  endtask

  // PROFILES
  // Slot 1 holds code 4 on every subcarrier, two bytes a word; its first `count` words are cleared.
  task automatic slot1_zero_words(input int count);
    reg_write(REG_PROF_ADDR, 128);
    for (int w = 0; w < 32; w++) begin
      reg_write(REG_PROF_DATA, (w < count) ? 32'h0 : 32'h4444);
      for (int k = 0; k < 4; k++)
        profile_codes[4 * w + k] = (w < count) ? 0 : 4;
    end
  endtask

  task automatic test_profiles();
    int first;
    int mark;
    int lost_sequence;
    watchdog_ns = 3_000_000;
    start_clean();
    reg_write(REG_TIMER, TIMER_FROZEN);

    // R11: 3,760 bits, 470 bytes in 59 words
    codes_470();
    load_profile(0);
    commit(0, 1);
    if (slot_capacity[0] != 470)
      fail($sformatf("3,760-bit profile gives %0d bytes", slot_capacity[0]));
    for (int q = 0; q < 4; q++)
      mac_frame(random_frame(rand_range(300, 700), q));
    idle_cycles(30);
    grant(0, 6);
    wait_bursts();
    drain(0, 4);
    ack_all();

    // R2: slot 0 at 640, slot 1 at 512, replay of a NACKed fragment on slot 1
    codes_uniform(10);
    load_profile(0);
    commit(0, 1);
    codes_uniform(8);
    load_profile(1);
    commit(1, -1);
    if (slot_state[1] == 2)
      wait_slot_valid(1);
    mac_frame(random_frame(1400, 2));
    idle_cycles(30);
    first = next_sequence;
    grant(0, 3);
    wait_bursts();
    if (length_of(first) != 500)
      fail($sformatf("first fragment of %0d bytes with slots of 640 and 512", length_of(first)));
    ack_record(first, 32'b10);
    mark_nacked(first);
    mark = log_mark();
    grant(1, 2);
    wait_bursts();
    expect_log(mark, first, 1'b1, "replay on the 512-byte slot");
    drain(0, 3);
    ack_all();
    reg_expect(REG_LOST, 0, "LOST after replay on the smaller slot");

    // C1: shrink of slot 1 while slot 0 is valid waits for older fragments
    codes_uniform(10);
    load_profile(1);
    commit(1, 1);
    mac_frame(random_frame(1256, 0));
    idle_cycles(30);
    first = next_sequence;
    grant(0, 2);
    wait_bursts();
    codes_uniform(4);
    load_profile(1);
    commit(1, 2);
    reg_expect(REG_STATUS, 32'h40, "STATUS drain running", 32'h40);
    if (frag_limit_now() != 244)
      fail("bench limit after the shrink");
    grant(1, 1);
    mac_frame(random_frame(600, 0));
    idle_cycles(30);
    grant(0, 2);
    wait_bursts();
    ack_record(first, 32'b11);
    wait_slot_valid(1);
    reg_expect(REG_STATUS, 32'h0, "STATUS drain over", 32'h40);
    grant(1, 2);
    wait_bursts();
    drain(1, 2);
    ack_all();

    // a second commit of a WAITING slot compares with the limit held since the first
    mac_frame(random_frame(600, 0));
    idle_cycles(30);
    grant(0, 1);
    wait_bursts();
    if (frag_limit_now() != 244)
      fail("bench limit before the second shrink");
    slot1_zero_words(28);
    commit(1, 2);
    slot1_zero_words(3);
    commit(1, 2);
    reg_expect(REG_STATUS, 32'h40, "STATUS drain after a commit of a WAITING slot", 32'h40);
    slot1_zero_words(0);
    commit(1, 1);

    // the fragments opened under the old limit are still unreleased, so the limit of 244 still holds
    slot1_zero_words(3);
    commit(1, 2);
    slot1_zero_words(0);
    commit(1, 1);

    // A commit of slot 0 while slot 1 waits finds the other slot not VALID, so it is VALID at once. The
    // limit held for slot 1 is still 244, and 250 bytes still wait.
    slot1_zero_words(28);
    commit(1, 2);
    codes_uniform(10);
    commit(0, 1);
    codes_uniform(4);
    slot1_zero_words(3);
    commit(1, 2);
    reg_expect(REG_STATUS, 32'h40, "STATUS drain after a commit of the other slot", 32'h40);
    slot1_zero_words(0);
    commit(1, 1);
    ack_all();
    drain(0, 2);
    ack_all();

    // shrink with the other slot invalid: a stored fragment too big for every slot is lost
    foreach (profile_codes[i])
      profile_codes[i] = (i == 77) ? 11 : 8;
    load_profile(1);
    commit(1, 0);
    reg_expect(REG_ERROR, 32'h4, "ERROR slot 1 commit", 32'h4);
    mac_frame(random_frame(1256, 1));
    idle_cycles(30);
    first = next_sequence;
    grant(0, 2);
    wait_bursts();
    codes_uniform(4);
    load_profile(0);
    commit(0, 1);
    ack_record(first, 32'b10);
    lost_sequence = first;
    mark = log_mark();
    grant(0, 2);
    wait_bursts();
    if (replays_in_log(mark, lost_sequence) != 0)
      fail("a fragment larger than every slot was replayed");
    mark_lost(lost_sequence);
    advance_oldest();
    reg_expect(REG_LOST, lost_expected, "LOST after the shrink");

    // bad commits
    codes_bits(12, 10);
    load_profile(0);
    commit(0, 0);
    reg_expect(REG_ERROR, 32'h6, "ERROR both commit errors", 32'h6);
    grant(0, 1);
    grant(1, 1);
    idle_cycles(40);
    reg_write(REG_ERROR, 32'h0);
    reg_expect(REG_ERROR, 32'h6, "ERROR after writing zeros", 32'h7);
    reg_write(REG_ERROR, 32'h6);
    reg_expect(REG_ERROR, 32'h0, "ERROR after W1C");
    check_counters("profiles");
  endtask

  // BACKPRESSURE
  task automatic test_backpressure();
    watchdog_ns = 2_000_000;
    start_clean();
    setup_slots(10, 8);
    pump_slot_mask = 3;
    pump_count_max = 6;
    nack_percent = 3;
    grant_pump_run = 1'b1;
    head_end_run = 1'b1;
    ready_noise_run = 1'b1;
    fork
      ready_noise();
      grant_pump();
      head_end();
      traffic(120, 0);
    join_none
    finish_traffic(1);
    note($sformatf("%0d cycles of mod_ready low inside bursts, %0d frames", backpressure_cycles, frames_completed));
    if (backpressure_cycles < 1000)
      fail("too little backpressure inside bursts");
    check_nack_replays();
    check_counters("backpressure");
  endtask

  // SHORT FRAMES
  // Sixteen frames of one length in every queue fill the window at most, so no record is needed inside the
  // burst, and eight symbols of 128 bytes carry up to nine fragments each.
  localparam int SHORT_CODE    = 2;
  localparam int SHORT_SYMBOLS = 8;
  localparam int SHORT_LONGEST = 16;

  task automatic short_frame_burst(input int length, output longint stalls, output int fragments);
    longint stalls_before;
    int opened_before;
    for (int i = 0; i < DESCRIPTORS; i++)
      for (int q = 0; q < 4; q++)
        send_when_room(length, q);
    idle_cycles(30);
    stalls_before = burst_stall_cycles;
    opened_before = fragments_seen;
    grant(0, SHORT_SYMBOLS);
    wait_bursts();
    stalls = burst_stall_cycles - stalls_before;
    fragments = fragments_seen - opened_before;
    ack_all();
    drain(0, SHORT_SYMBOLS);
    ack_all();
  endtask

  task automatic test_short_frames();
    longint stalls;
    longint shortest_stalls;
    int fragments;
    string stalled;
    watchdog_ns = 3_000_000;
    start_clean();
    reg_write(REG_TIMER, TIMER_FROZEN);
    codes_uniform(SHORT_CODE);
    load_profile(0);
    commit(0, 1);

    stalled = "";
    shortest_stalls = 0;
    for (int length = 1; length <= SHORT_LONGEST; length++) begin
      short_frame_burst(length, stalls, fragments);
      note($sformatf("%0d-byte frames: %0d fragments in %0d symbols of %0d bytes, %0d stall cycles", length,
                     fragments, SHORT_SYMBOLS, slot_capacity[0], stalls));
      if (length == 1)
        shortest_stalls = stalls;
      if (stalls != 0)
        stalled = {stalled, $sformatf(" %0d", length)};
    end
    $display("FIGURE short_frame_stall_cycles %0d", shortest_stalls);
    if (stalled != "")
      fail($sformatf("stall cycles inside bursts of back-to-back frames of these lengths:%s", stalled));
    check_counters("short_frames");
  endtask

  // MALFORMED INPUT AND QUEUE RULES
  task automatic write_region(input int queue, input int base, input int size);
    reg_write(REG_REGION0 + 16'(queue), {18'h0, size[5:0], 3'h0, base[4:0]});
  endtask

  task automatic expect_region(input int queue, input int base, input int size);
    reg_expect(REG_REGION0 + 16'(queue), {18'h0, size[5:0], 3'h0, base[4:0]}, $sformatf("REGION%0d", queue));
  endtask

  task automatic test_malformed();
    int drops;
    Frame frame;
    watchdog_ns = 2_000_000;
    start_clean();
    setup_slots(10, 0);

    // drop rules with no grant
    mac_frame(random_frame(100, 0), 0, 1);
    mac_frame(random_frame(20, 0), 0, 2);
    mac_frame(random_frame(13, 0), 0, 3);
    mac_frame(random_frame(1537, 3));
    mac_frame(random_frame(1536, 3));
    mac_frame(random_frame(1518, 1));
    mac_frame(random_frame(1518, 1));
    for (int i = 0; i < 17; i++)
      mac_frame(random_frame(64, 2));
    mac_frame(random_frame(64, 0));
    idle_cycles(40);
    if (drops_expected != 7)
      fail($sformatf("bench expects %0d drops", drops_expected));
    reg_expect(REG_DROPS, drops_expected, "DROPS after the drop rules");
    reg_expect(REG_STATUS, 32'h1E, "STATUS all queues holding frames", 32'h1E);
    drain(0, 4);

    // R3: queue 0 given 640 words keeps two 1,518-byte frames
    reg_write(REG_CTRL, 0);
    idle_cycles(20);
    write_region(1, 20, 4);
    write_region(2, 24, 4);
    write_region(3, 28, 4);
    write_region(0, 0, 20);
    expect_region(0, 0, 20);
    expect_region(3, 28, 4);
    reg_expect(REG_ERROR, 0, "ERROR after region writes");
    region_size = '{20, 4, 4, 4};
    reg_write(REG_CTRL, 1);
    idle_cycles(20);
    drops = drops_expected;
    mac_frame(random_frame(1518, 0));
    mac_frame(random_frame(1518, 0));
    idle_cycles(40);
    if (drops_expected != drops)
      fail("bench expects a drop of a 1,518-byte frame in 640 words");
    reg_expect(REG_DROPS, drops, "DROPS after two 1,518-byte frames");
    drain(0, 4);

    // C2: region writes refused while enabled or holding traffic
    write_region(2, 16, 4);
    expect_region(2, 24, 4);
    reg_expect(REG_ERROR, 1, "ERROR region refused while enabled", 32'h1);
    reg_write(REG_ERROR, 1);
    mac_frame(random_frame(60, 1));
    reg_write(REG_CTRL, 0);
    idle_cycles(20);
    write_region(1, 8, 8);
    expect_region(1, 20, 4);
    reg_expect(REG_ERROR, 1, "ERROR region refused with a frame stored", 32'h1);
    reg_write(REG_ERROR, 1);
    reg_write(REG_CTRL, 1);
    drain(0, 2);
    reg_write(REG_CTRL, 0);
    idle_cycles(20);
    for (int q = 0; q < 4; q++)
      write_region(q, 8 * q, 8);
    for (int q = 0; q < 4; q++)
      expect_region(q, 8 * q, 8);
    region_size = '{8, 8, 8, 8};
    reg_expect(REG_ERROR, 0, "ERROR after the accepted region writes");
    write_region(3, 24, 0);
    write_region(2, 30, 4);
    expect_region(3, 24, 8);
    expect_region(2, 16, 8);
    reg_expect(REG_ERROR, 1, "ERROR after region writes out of range", 32'h1);
    reg_write(REG_ERROR, 1);

    // C4: writer enable changes mid-frame act at the next frame
    reg_write(REG_CTRL, 1);
    idle_cycles(20);
    drops = drops_expected;
    mac_resume = 1'b0;
    joined = 0;
    fork
      begin
        mac_frame(random_frame(1000, 2), 0, 0, 10);
        joined++;
      end
      begin
        wait (mac_paused);
        reg_write(REG_CTRL, 0);
        idle_cycles(60);
        mac_resume = 1'b1;
        joined++;
      end
    join_none
    wait (joined == 2);
    mac_frame(random_frame(200, 2));
    mac_resume = 1'b0;
    joined = 0;
    fork
      begin
        mac_frame(random_frame(1000, 3), 0, 0, 10);
        joined++;
      end
      begin
        wait (mac_paused);
        reg_write(REG_CTRL, 1);
        idle_cycles(60);
        mac_resume = 1'b1;
        joined++;
      end
    join_none
    wait (joined == 2);
    mac_frame(random_frame(300, 3));
    idle_cycles(40);
    if (stored_frames.size() != 2)
      fail($sformatf("bench holds %0d frames after the enable changes", stored_frames.size()));
    reg_expect(REG_DROPS, drops, "DROPS after writer enable changes");
    drain(0, 4);

    // region refilled while its queue holds a frame
    // Fourteen frames of 17 to 108 bytes leave ahead of a 1,024-byte frame that stays queued, so the region
    // never empties. Every word that they free must count again before the region is filled to its last word.
    drops = drops_expected;
    for (int i = 0; i < 14; i++)
      mac_frame(random_frame(17 + 7 * i, 1));
    mac_frame(random_frame(1024, 1));
    idle_cycles(30);
    grant(0, 2);
    wait_bursts();
    ack_all();
    idle_cycles(40);
    if (stored_frames.size() != 1 || region_used[1] != 128)
      fail($sformatf("bench holds %0d frames in %0d words of queue 1 after the refill burst", stored_frames.size(),
                     region_used[1]));
    mac_frame(random_frame(8 * (32 * region_size[1] - region_used[1]), 1));
    idle_cycles(40);
    reg_expect(REG_DROPS, drops, "DROPS after region 1 is filled to its last word");
    mac_frame(random_frame(1, 1));
    idle_cycles(40);
    if (drops_expected != drops + 1)
      fail($sformatf("bench expects %0d drops with region 1 full", drops_expected - drops));
    reg_expect(REG_DROPS, drops + 1, "DROPS after a frame beyond the full region 1");
    drain(0, 4);

    // bad grants are counted and do not block
    mac_frame(random_frame(300, 1));
    idle_cycles(30);
    grant(1, 2);
    grant(0, 0);
    grant(0, 2);
    wait_bursts();
    check_counters("malformed");
  endtask

  // DIRECTED VECTORS
  task automatic run_vector_file(input string path);
    int fd;
    int code;
    int commands;
    string token;
    string line;
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] count;
    logic [63:0] data;
    logic [65:0] expected;
    logic [31:0] read_data;
    Frame frame;
    int waited;
    bit done;

    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    vector_mode = 1'b1;
    power_up();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    model_core_reset();
    captured.delete();
    #(RESET_MIN_NS + 40.0);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait_core_ready();
    repeat (3) @(negedge ring_clk);
    commands = 0;

    forever begin
      code = $fscanf(fd, "%s", token);
      if (code != 1)
        break;
      commands++;
      if (token.substr(0, 0) == "#") begin
        code = $fgets(line, fd);
        continue;
      end
      case (token)
        "W": begin
          code = $fscanf(fd, "%h %h", first, second);
          reg_write(first[15:0], second);
        end
        "R": begin
          code = $fscanf(fd, "%h %h", first, second);
          reg_expect(first[15:0], second, $sformatf("%s command %0d (R %h)", path, commands, first));
        end
        "C": begin
          code = $fscanf(fd, "%h", first);
          reg_write(REG_PROF_COMMIT, first);
          for (int polls = 0; polls < 40; polls++) begin
            reg_get(first[0] ? REG_SLOT1 : REG_SLOT0, read_data);
            if (!read_data[20])
              break;
          end
        end
        "P": begin
          code = $fscanf(fd, "%h", first);
          reg_write(REG_PROF_ADDR, first * 128);
          for (int w = 0; w < 128; w++) begin
            code = $fscanf(fd, "%h", second);
            reg_write(REG_PROF_DATA, second);
          end
        end
        "M": begin
          code = $fscanf(fd, "%h %h", first, count);
          frame = new(int'(count), int'(first));
          for (int i = 0; i < int'(count); i++) begin
            code = $fscanf(fd, "%h", second);
            frame.data[i] = second[7:0];
          end
          mac_frame(frame);
        end
        "I": begin
          code = $fscanf(fd, "%h", first);
          idle_cycles(int'(first));
        end
        "G": begin
          code = $fscanf(fd, "%h %h", first, count);
          grant(int'(first), int'(count));
          done = 1'b0;
          for (waited = 0; waited < 2000 && !done; waited++) begin
            @(negedge core_clk);
            foreach (captured[i])
              if (captured[i][64])
                done = 1'b1;
          end
        end
        "A": begin
          code = $fscanf(fd, "%h %h", first, second);
          ack_record(int'(first), second);
        end
        "T": begin
          code = $fscanf(fd, "%h", first);
          idle_cycles(int'(first) * timer_divider);
        end
        "E": begin
          code = $fscanf(fd, "%h", count);
          if (captured.size() != int'(count))
            fail($sformatf("%s command %0d: %0d egress words, expected %0d", path, commands, captured.size(), count));
          for (int i = 0; i < int'(count); i++) begin
            code = $fscanf(fd, "%s %h %h %h", token, first, second, data);
            if (code != 4 || token != "X") begin
              fail($sformatf("%s command %0d: bad X line", path, commands));
              break;
            end
            expected = {first[0], second[0], data};
            if (i < captured.size() && captured[i] !== expected) begin
              fail($sformatf("%s command %0d word %0d: sos %b eob %b data %h, expected sos %b eob %b data %h", path,
                             commands, i, captured[i][65], captured[i][64], captured[i][63:0], first[0], second[0],
                             data));
              for (int j = i + 1; j < int'(count); j++)
                code = $fscanf(fd, "%s %h %h %h", token, first, second, data);
              break;
            end
          end
          captured.delete();
        end
        default: begin
          fail($sformatf("%s command %0d: unknown command %s", path, commands, token));
          code = $fgets(line, fd);
        end
      endcase
    end
    $fclose(fd);
    if (captured.size() != 0)
      fail($sformatf("%s: %0d egress words after the last E", path, captured.size()));
    note($sformatf("%s: %0d commands", path, commands));
  endtask

  task automatic test_vectors();
    string list_path;
    string name;
    string files[$];
    int fd;
    int code;
    watchdog_ns = 6_000_000;
    list_path = "tests/cases/vectors.list";
    void'($value$plusargs("vector_list=%s", list_path));
    fd = $fopen(list_path, "r");
    if (fd == 0) begin
      fail($sformatf("no vector list %s", list_path));
      return;
    end
    forever begin
      code = $fscanf(fd, "%s", name);
      if (code != 1)
        break;
      if (name.substr(0, 0) != "#")
        files.push_back(name);
    end
    $fclose(fd);
    if (files.size() == 0) begin
      fail($sformatf("vector list %s names no file", list_path));
      return;
    end
    foreach (files[i])
      run_vector_file(files[i]);
  endtask

  // GRANTS
  task automatic toggle_ready(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      @(negedge core_clk);
      mod_ready = ~mod_ready;
    end
    mod_ready = 1'b1;
  endtask

  task automatic test_grants();
    watchdog_ns = 2_000_000;
    start_clean();
    reg_write(REG_TIMER, TIMER_FROZEN);
    codes_uniform(10);
    load_profile(0);
    commit(0, 1);

    // R7: a bad commit to slot 1, then grants on slots 1 and 0 back to back
    foreach (profile_codes[i])
      profile_codes[i] = (i == 300) ? 12 : 6;
    load_profile(1);
    commit(1, 0);
    reg_expect(REG_ERROR, 32'h4, "ERROR slot 1 commit", 32'h4);
    for (int q = 0; q < 4; q++)
      mac_frame(random_frame(300, q));
    idle_cycles(30);
    grant(1, 2);
    grant(0, 2);
    wait_bursts();

    // C3: a grant presented in the cycle after another was taken
    for (int q = 0; q < 4; q++)
      send_when_room(500, q);
    idle_cycles(30);
    grant(0, 1);
    grant(0, 1);
    grant(0, 2);
    wait_bursts();
    drain(0, 3);

    // grants offered during bursts
    pump_slot_mask = 1;
    pump_count_max = 5;
    grant_pump_run = 1'b1;
    head_end_run = 1'b1;
    nack_percent = 0;
    fork
      grant_pump();
      head_end();
      traffic(60, 0);
    join_none
    finish_traffic(1);

    // C3: mod_ready toggling every cycle
    for (int q = 0; q < 4; q++)
      send_when_room(rand_range(200, 900), q);
    idle_cycles(30);
    joined = 0;
    fork
      begin
        toggle_ready(3000);
        joined++;
      end
      begin
        grant(0, 4);
        grant(0, 3);
        wait_bursts();
        joined++;
      end
    join_none
    wait (joined == 2);
    drain(0, 4);

    // R7: a grant in the first cycle after a core reset is taken and counted
    joined = 0;
    fork
      begin
        core_reset_pulse();
        joined++;
      end
      begin
        #(20.0);
        grant(0, 1);
        joined++;
      end
    join_none
    wait (joined == 2);
    wait_core_ready();
    if (bad_grants_expected != 1)
      fail("grant held across a core reset was not taken as bad");
    reg_expect(REG_BAD_GRANTS, 1, "BAD_GRANTS after a grant in the first cycle");
    configure_defaults();
    reg_write(REG_TIMER, TIMER_FROZEN);
    codes_uniform(9);
    load_profile(0);
    commit(0, 1);
    mac_frame(random_frame(8, 0));
    for (int q = 0; q < 4; q++)
      send_when_room(rand_range(100, 1200), q);
    idle_cycles(30);
    grant(0, 3);
    wait_bursts();
    drain(0, 4);
    $display("FIGURE grant_latency_cycles %0d", max_latency);
    check_counters("grants");
  endtask

  // REGISTERS
  task automatic test_registers();
    logic [63:0] reply;
    bit ok;
    logic [15:0] undefined[5];
    int busy;
    int fragments_before;
    longint symbols_before;
    logic [31:0] last_accepted;
    int high_hops[6];
    watchdog_ns = 2_000_000;
    high_hops = '{128, 129, 170, 200, 254, 255};
    start_clean(1'b0);

    // reset values
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(REG_CTRL, 1, "CTRL");
    reg_expect(REG_STATUS, 1, "STATUS", 32'h7F);
    reg_expect(REG_ERROR, 0, "ERROR");
    for (int q = 0; q < 4; q++)
      expect_region(q, 8 * q, 8);
    reg_expect(REG_PROF_ADDR, 0, "PROF_ADDR");
    reg_expect(REG_SLOT0, 0, "SLOT0", 32'h0013_0000);
    reg_expect(REG_SLOT1, 0, "SLOT1", 32'h0013_0000);
    reg_expect(REG_TIMER, 32'h0048_0400, "TIMER");
    check_counters("reset values");
    configure_defaults();

    // read and write
    reg_write(REG_CTRL, 0);
    reg_expect(REG_CTRL, 0, "CTRL written 0");
    reg_expect(REG_STATUS, 0, "STATUS writer disabled", 32'h1);
    reg_write(REG_CTRL, 1);
    reg_expect(REG_CTRL, 1, "CTRL written 1");
    reg_expect(REG_STATUS, 1, "STATUS writer enabled", 32'h1);
    reg_write(REG_TIMER, 32'h00A3_1234);
    reg_expect(REG_TIMER, 32'h00A3_1234, "TIMER written");
    reg_write(REG_TIMER, TIMER_FROZEN);
    reg_write(REG_PROF_ADDR, 32'h85);
    reg_expect(REG_PROF_ADDR, 32'h85, "PROF_ADDR written", 32'hFF);
    reg_write(REG_PROF_DATA, 32'h1111);
    reg_write(REG_PROF_DATA, 32'h2222);
    reg_expect(REG_PROF_ADDR, 32'h87, "PROF_ADDR after two PROF_DATA writes", 32'hFF);
    reg_expect(REG_PROF_DATA, 0, "PROF_DATA reads 0");
    reg_expect(REG_PROF_COMMIT, 0, "PROF_COMMIT reads 0");

    // read-only and undefined addresses
    reg_write(REG_ID, 0);
    reg_write(REG_DROPS, 32'hFFFF_FFFF);
    reg_write(REG_SLOT0, 32'hFFFF_FFFF);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_expect(REG_ID, ID_VALUE, "ID after a write");
    reg_expect(REG_DROPS, drops_expected, "DROPS after a write");
    reg_expect(REG_SLOT0, 0, "SLOT0 after a write", 32'h0013_0000);
    undefined = '{16'h000E, 16'h000F, 16'h0016, 16'h001F, 16'h00FF};
    foreach (undefined[i]) begin
      reg_write(undefined[i], 32'hDEAD_BEEF);
      reg_expect(undefined[i], 0, $sformatf("undefined address %h", undefined[i]));
    end

    // W1C
    write_region(0, 0, 4);
    expect_region(0, 0, 8);
    reg_expect(REG_ERROR, 1, "ERROR region refused");
    reg_write(REG_ERROR, 0);
    reg_expect(REG_ERROR, 1, "ERROR after writing zero");
    reg_write(REG_ERROR, 1);
    reg_expect(REG_ERROR, 0, "ERROR after W1C");

    // posted read and collect
    ring_reset_pulse();
    repeat (3) @(negedge ring_clk);
    ring_access(ring_command(0, RING_COLLECT, '0, '0), reply, ok);
    if (!ok || reply[51:48] != RING_STATUS_NOT_POSTED)
      fail($sformatf("collect with nothing posted: %h", reply));
    ring_send(ring_command(0, RING_READ, REG_ID, '0));
    ring_access(ring_command(0, RING_COLLECT, '0, '0), reply, ok);
    if (!ok || (reply[51:48] != RING_STATUS_NOT_READY &&
                !(reply[51:48] == RING_STATUS_ACCEPTED && reply[31:0] == ID_VALUE)))
      fail($sformatf("collect right behind a read: %h", reply));
    for (int attempt = 0; attempt < 10 && reply[51:48] == RING_STATUS_NOT_READY; attempt++)
      ring_access(ring_command(0, RING_COLLECT, '0, '0), reply, ok);
    if (reply[51:48] != RING_STATUS_ACCEPTED || reply[31:0] != ID_VALUE)
      fail($sformatf("collect of ID: %h", reply));
    ring_access(ring_command(0, RING_COLLECT, '0, '0), reply, ok);
    if (!ok || reply[51:48] != RING_STATUS_NOT_POSTED)
      fail($sformatf("second collect: %h", reply));
    ring_access(ring_command(0, 4'h5, REG_TIMER, '0), reply, ok);
    if (!ok || reply[51:48] != RING_STATUS_BAD_OPCODE)
      fail($sformatf("unknown opcode 5: %h", reply));
    ring_access(ring_command(0, 4'hF, REG_TIMER, '0), reply, ok);
    if (!ok || reply[51:48] != RING_STATUS_BAD_OPCODE)
      fail($sformatf("unknown opcode 15: %h", reply));

    // forwarding
    ring_access(ring_command(3, RING_WRITE, REG_TIMER, 32'h1), reply, ok);
    if (!ok || reply != ring_command(2, RING_WRITE, REG_TIMER, 32'h1))
      fail($sformatf("frame with hop 3 returned as %h", reply));
    ring_access({8'h00, RING_WRITE, RING_STATUS_ACCEPTED, REG_TIMER, 32'h2}, reply, ok);
    if (!ok || reply != {8'h00, RING_WRITE, RING_STATUS_ACCEPTED, REG_TIMER, 32'h2})
      fail($sformatf("frame with a status returned as %h", reply));
    reg_expect(REG_TIMER, TIMER_FROZEN, "TIMER after frames not for this node");

    // hop counts with the top bit set pass on one lower, for the node takes only hop 0
    foreach (high_hops[i]) begin
      ring_access(ring_command(high_hops[i], RING_WRITE, REG_TIMER, 32'h5 + i), reply, ok);
      if (!ok || reply != ring_command(high_hops[i] - 1, RING_WRITE, REG_TIMER, 32'h5 + i))
        fail($sformatf("frame with hop %0d returned as %h", high_hops[i], reply));
      ring_access(ring_command(high_hops[i], RING_READ, REG_ID, '0), reply, ok);
      if (!ok || reply != ring_command(high_hops[i] - 1, RING_READ, REG_ID, '0))
        fail($sformatf("read with hop %0d returned as %h", high_hops[i], reply));
    end
    ring_access(ring_command(0, RING_COLLECT, '0, '0), reply, ok);
    if (!ok || reply[51:48] != RING_STATUS_NOT_POSTED)
      fail($sformatf("collect after reads for other nodes: %h", reply));
    reg_expect(REG_TIMER, TIMER_FROZEN, "TIMER after frames with high hop counts");

    // a frame that follows another without an idle word is never taken
    ring_frames.delete();
    ring_frame_length.delete();
    @(negedge ring_clk);
    for (int i = 0; i < 4; i++) begin
      ring_in_data = ring_command(0, RING_WRITE, REG_TIMER, TIMER_FROZEN)[63 - 16 * i -: 16];
      ring_in_valid = 1'b1;
      @(negedge ring_clk);
    end
    for (int i = 0; i < 4; i++) begin
      ring_in_data = ring_command(0, RING_WRITE, REG_TIMER, 32'h0011_0003)[63 - 16 * i -: 16];
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;
    repeat (8) @(negedge ring_clk);
    if (ring_frame_length.size() != 1 || ring_frame_length[0] != 8)
      fail("eight words without an idle word did not return as one run");
    else if (ring_frames[0][51:48] != RING_STATUS_ACCEPTED)
      fail($sformatf("first frame of an eight-word run returned %h", ring_frames[0][63:48]));
    reg_expect(REG_TIMER, TIMER_FROZEN, "TIMER after a frame with no idle word before it");

    // four writes one idle word apart: busy ones are not performed
    ring_frames.delete();
    ring_frame_length.delete();
    for (int i = 0; i < 4; i++)
      ring_send(ring_command(0, RING_WRITE, REG_TIMER, timer_value(16'hD000 + i, 15, 4)));
    repeat (8) @(negedge ring_clk);
    last_accepted = TIMER_FROZEN;
    if (ring_frames.size() != 4)
      fail($sformatf("%0d replies to four writes", ring_frames.size()));
    foreach (ring_frames[i]) begin
      if (ring_frames[i][51:48] == RING_STATUS_ACCEPTED)
        last_accepted = ring_frames[i][31:0];
      else if (ring_frames[i][51:48] != RING_STATUS_BUSY)
        fail($sformatf("write reply %h", ring_frames[i][63:48]));
    end
    repeat (10) @(negedge ring_clk);
    reg_expect(REG_TIMER, last_accepted, "TIMER after back-to-back writes");
    reg_write(REG_TIMER, TIMER_FROZEN);

    // busy: profile writes stall behind a running sum, so the holding register stays full
    codes_uniform(10);
    load_profile(0);
    reg_write(REG_PROF_ADDR, 32'h80);
    reg_expect(REG_PROF_ADDR, 32'h80, "PROF_ADDR before the busy test", 32'hFF);
    ring_frames.delete();
    ring_frame_length.delete();
    ring_send(ring_command(0, RING_WRITE, REG_PROF_COMMIT, 32'h0));
    for (int i = 0; i < 4; i++)
      ring_send(ring_command(0, RING_WRITE, REG_PROF_DATA, 32'h0000_5555));
    repeat (8) @(negedge ring_clk);
    busy = 0;
    if (ring_frames.size() != 5)
      fail($sformatf("%0d replies to a commit and four profile writes", ring_frames.size()));
    else if (ring_frames[0][51:48] != RING_STATUS_ACCEPTED)
      fail($sformatf("commit reply %h", ring_frames[0][63:48]));
    for (int i = 1; i < ring_frames.size(); i++)
      if (ring_frames[i][51:48] == RING_STATUS_BUSY)
        busy++;
      else if (ring_frames[i][51:48] != RING_STATUS_ACCEPTED)
        fail($sformatf("profile write reply %h", ring_frames[i][63:48]));
    if (busy == 0)
      fail("no busy status from profile writes during a sum");
    repeat (40) @(negedge ring_clk);
    reg_expect(REG_PROF_ADDR, 32'h80 + 4 - busy, "PROF_ADDR after stalled profile writes", 32'hFF);
    reg_expect(REG_SLOT0, 32'h0001_0280, "SLOT0 after the commit", 32'h0013_03FF);
    slot_state[0] = 1;
    slot_capacity[0] = 640;

    // writer enable changed after each beat of an eight-beat frame, both ways
    for (int beat = 0; beat < 8; beat++)
      for (int enable = 0; enable < 2; enable++) begin
        reg_write(REG_CTRL, enable ? 0 : 1);
        idle_cycles(60);
        mac_resume = 1'b0;
        joined = 0;
        fork
          begin
            mac_frame(random_frame(64, 2), 0, 0, beat);
            joined++;
          end
          begin
            wait (mac_paused);
            reg_write(REG_CTRL, enable);
            idle_cycles(60);
            mac_resume = 1'b1;
            joined++;
          end
        join_none
        wait (joined == 2);
        mac_frame(random_frame(16, 2));
        idle_cycles(20);
      end
    reg_write(REG_CTRL, 1);
    idle_cycles(20);
    reg_expect(REG_DROPS, drops_expected, "DROPS after writer enable changes");
    if (stored_frames.size() != 16)
      fail($sformatf("bench expects %0d stored frames after the enable changes", stored_frames.size()));
    drain(0, 4);
    ack_all();
    fragments_before = fragments_seen;
    symbols_before = symbols_seen;

    // STATUS queue bits, packer busy
    mac_frame(random_frame(100, 1));
    mac_frame(random_frame(100, 3));
    idle_cycles(30);
    reg_expect(REG_STATUS, 32'h14, "STATUS queues 1 and 3", 32'h1E);
    mac_frame(random_frame(30, 0));
    idle_cycles(30);
    grant(0, 40);
    idle_cycles(100);
    reg_expect(REG_STATUS, 32'h20, "STATUS packer busy", 32'h20);
    wait_bursts();

    // R12: a short queue leaves symbols of pad
    if (fragments_seen - fragments_before != 3 || symbols_seen - symbols_before != 40)
      fail($sformatf("%0d fragments in %0d symbols from three short frames", fragments_seen - fragments_before,
                     symbols_seen - symbols_before));
    reg_expect(REG_STATUS, 32'h0, "STATUS idle", 32'h3E);
    ack_all();
    check_counters("registers");
  endtask

  // RANDOM
  task automatic test_random();
    int slot;
    watchdog_ns = 3_000_000;
    start_clean();
    setup_slots(rand_range(4, 10), rand_range(4, 10));
    for (int phase = 0; phase < 3; phase++) begin
      pump_slot_mask = 3;
      pump_count_max = rand_range(1, 8);
      nack_percent = rand_range(0, 6);
      head_end_interval = rand_range(20, 120);
      grant_pump_run = 1'b1;
      head_end_run = 1'b1;
      ready_noise_run = rand_range(0, 1);
      fork
        grant_pump();
        head_end();
        traffic(40, rand_range(0, 1), rand_range(0, 40));
      join_none
      if (ready_noise_run)
        fork
          ready_noise();
        join_none
      finish_traffic(phase + 1);

      slot = rand_range(0, 1);
      codes_uniform(rand_range(3, 10));
      load_profile(slot);
      commit(slot, -1);
      if (slot_state[slot] == 2)
        wait_slot_valid(slot);
      note($sformatf("phase %0d done, slot %0d now %0d bytes", phase, slot, slot_capacity[slot]));
    end
    check_nack_replays();
    check_counters("random");
  endtask
