  // REPAIR PHASES
  // Each phase starts from both resets, and `+phases=a,b` runs only the named ones.
  string phase_list   = "";
  string phase_name   = "";
  int    phase_errors = 0;

  // These messages are printed whatever the error count, because the bench's own messages stop after 25.
  function automatic void check_fail(input string message);
    errors++;
    $display("ERROR %0d ns cycle %0d: %s: %s", longint'($realtime), cycle, phase_name, message);
  endfunction

  function automatic bit phase_wanted(input string name);
    string list;
    string key;
    if (phase_list == "")
      return 1'b1;
    list = {",", phase_list, ","};
    key = {",", name, ","};
    for (int i = 0; i + key.len() <= list.len(); i++)
      if (list.substr(i, i + key.len() - 1) == key)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic phase_start(input string name);
    phase_name = name;
    phase_errors = errors;
    note($sformatf("phase %s", name));
  endtask

  task automatic phase_end();
    if (errors == phase_errors)
      note($sformatf("phase %s passed", phase_name));
    else
      $display("PHASE %s FAIL, %0d errors", phase_name, errors - phase_errors);
  endtask

  // BURST GAPS AND GRANT LATENCY
  // Counted on the monitor's own edges, so the order of the always blocks does not matter.
  longint edge_count      = 0;
  bit     gap_inside      = 1'b0;
  int     gap_burst_words = 0;
  longint gap_cycles      = 0;
  longint gap_first       = -1;
  longint handshake_edge  = -1;
  longint payload_latency = -1;   // first payload word of the latest burst

  always @(posedge core_clk) begin
    edge_count++;
    if (core_rst_n !== 1'b1 || !core_reset_applied)
      gap_inside = 1'b0;
    else begin
      if (sch_grant_valid === 1'b1 && sch_grant_ready === 1'b1)
        handshake_edge = edge_count;
      if (gap_inside && mod_valid !== 1'b1) begin
        gap_cycles++;
        if (gap_first < 0)
          gap_first = cycle;
      end
      if (mod_valid === 1'b1 && mod_ready === 1'b1) begin
        if (!gap_inside)
          gap_burst_words = 0;
        gap_burst_words++;
        if (gap_burst_words == 2)
          payload_latency = edge_count - handshake_edge;
        gap_inside = !mod_eob;
      end
    end
  end

  function automatic void gap_clear();
    gap_cycles = 0;
    gap_first = -1;
  endfunction

  function automatic void expect_no_gap(input string what);
    if (gap_cycles > 0)
      check_fail($sformatf("%s: mod_valid low in %0d cycles inside bursts, first at cycle %0d", what, gap_cycles,
                           gap_first));
  endfunction

  task automatic wait_first_word(input int limit, output bit seen);
    int waited;
    waited = 0;
    while (current == null && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    seen = current != null;
    if (!seen)
      check_fail($sformatf("no egress word %0d cycles after the grant", limit));
  endtask

  function automatic int replays_since(input int mark);
    int count;
    count = 0;
    for (int i = mark; i < log_sequence.size(); i++)
      if (log_replay[i])
        count++;
    return count;
  endfunction

  // PROFILE MEMORY COPY
  // Only words that differ from the copy are written, which keeps capacity changes short on the ring.
  logic [15:0] profile_copy[256];
  bit          profile_copy_valid[2] = '{1'b0, 1'b0};
  logic [15:0] slot_words[128];

  function automatic int code_sum(input logic [15:0] word);
    int sum;
    sum = 0;
    for (int k = 0; k < 4; k++)
      sum += int'(word[4 * k +: 4]);
    return sum;
  endfunction

  // Code 10 from subcarrier 0 up, the remainder on the next one, so the sum is exactly 8 x bytes bits.
  function automatic void level_words(input int bytes);
    int code;
    for (int w = 0; w < 128; w++)
      for (int k = 0; k < 4; k++) begin
        code = 8 * bytes - 10 * (4 * w + k);
        if (code > 10)
          code = 10;
        if (code < 0)
          code = 0;
        slot_words[w][4 * k +: 4] = code[3:0];
      end
  endfunction

  function automatic void copy_codes(input int slot);
    for (int w = 0; w < 128; w++)
      for (int k = 0; k < 4; k++)
        profile_codes[4 * w + k] = int'(profile_copy[128 * slot + w][4 * k +: 4]);
  endfunction

  function automatic int copy_capacity(input int slot);
    int bits;
    bits = 0;
    for (int w = 0; w < 128; w++)
      bits += code_sum(profile_copy[128 * slot + w]);
    return bits / 8;
  endfunction

  task automatic write_slot_words(input int slot);
    int first;
    int last;
    first = -1;
    last = -1;
    for (int w = 0; w < 128; w++)
      if (!profile_copy_valid[slot] || profile_copy[128 * slot + w] != slot_words[w]) begin
        if (first < 0)
          first = w;
        last = w;
      end
    if (first >= 0) begin
      reg_write(REG_PROF_ADDR, 128 * slot + first);
      for (int w = first; w <= last; w++) begin
        reg_write(REG_PROF_DATA, {16'h0, slot_words[w]});
        profile_copy[128 * slot + w] = slot_words[w];
      end
    end
    profile_copy_valid[slot] = 1'b1;
  endtask

  task automatic program_slot(input int slot, input int expect_state);
    write_slot_words(slot);
    copy_codes(slot);
    commit(slot, expect_state);
  endtask

  task automatic set_capacity(input int slot, input int bytes, input int expect_state);
    level_words(bytes);
    program_slot(slot, expect_state);
  endtask

  function automatic logic [15:0] other_word(input logic [15:0] old);
    logic [15:0] word;
    int difference;
    do begin
      for (int k = 0; k < 4; k++)
        word[4 * k +: 4] = 4'(rand_range(0, 10));
      difference = code_sum(word) - code_sum(old);
    end while (difference > -8 && difference < 8);
    return word;
  endfunction

  task automatic sum_slot(input int slot, output logic [31:0] data);
    int polls;
    reg_write(REG_PROF_COMMIT, slot);
    polls = 0;
    do begin
      reg_get(slot == 0 ? REG_SLOT0 : REG_SLOT1, data);
      polls++;
    end while (data[20] && polls < 40);
  endtask

  // REPLAY AFTER A TIMEOUT IN A STALL
  // Divider 64 with the reset timeout of 8 ticks puts the timeout at 448 to 512 cycles, inside every stall.
  // The stall starts within four cycles of the last beat, while the new fragment's words are still on their
  // way to the store.
  localparam int STALL_DIVIDER = 64;

  task automatic phase_replay_after_timeout_stall();
    int capacity;
    int count;
    int length;
    int offset;
    int delay;
    int stall;
    int sequence_number;
    int mark;
    int errors_before;
    int replays;
    bit seen;
    phase_start("replay_after_timeout_stall");
    for (int round = 0; round < 12; round++) begin
      capacity = rand_range(40, 200);
      length = rand_range(8, capacity - 12 < 40 ? capacity - 12 : 40);
      offset = rand_range(10, 60);
      delay = rand_range(0, 4);
      stall = rand_range(9 * STALL_DIVIDER, 12 * STALL_DIVIDER);
      count = 600 / words_for(capacity) + 1;
      if (count > 255)
        count = 255;
      start_clean();
      reg_write(REG_TIMER, TIMER_FROZEN);
      set_capacity(0, capacity, 1);
      reg_write(REG_TIMER, timer_value(STALL_DIVIDER, 8, 4));
      errors_before = errors;
      mark = log_mark();
      sequence_number = next_sequence;

      // pad burst, then the frame, then the stall
      grant(0, count);
      wait_first_word(40, seen);
      idle_cycles(offset > words_for(length) ? offset - words_for(length) : 0);
      mac_frame(random_frame(length, rand_range(0, 3)));
      idle_cycles(delay);
      mod_ready = 1'b0;
      idle_cycles(stall);
      mod_ready = 1'b1;
      wait_bursts(20000);
      reg_write(REG_TIMER, TIMER_FROZEN);

      replays = replays_in_log(mark, sequence_number);
      note($sformatf("round %0d: %0d-byte symbols, %0d-byte frame %0d cycles in, stall of %0d cycles %0d later, %0d replays",
                     round, capacity, length, offset, stall, delay, replays));
      if (!sent.exists(sequence_number))
        check_fail($sformatf("round %0d: the %0d-byte frame was never sent", round, length));
      if (errors != errors_before)
        check_fail($sformatf("round %0d: the egress after a timeout inside a stall of %0d cycles differs from the first send of sequence %0d (%0d-byte frame on %0d-byte symbols, %0d replays seen)",
                             round, stall, sequence_number, length, capacity, replays));
      ack_all();
    end
    phase_end();
  endtask

  // REPLAY TAKEN BEFORE THE STORE WRITE
  // With one tick a cycle and a timeout of 0 or 1, a new fragment is PENDING two cycles after its allocation.
  // A is PENDING at the grant, so the symbol carries the replay of A, then B and the frames behind it, and
  // the replay of B where it is offered before the symbol closes.
  task automatic phase_replay_before_store_write();
    int capacity;
    int length_a;
    int length_b;
    int timeout;
    int behind;
    int lead;
    int first;
    int second;
    int mark;
    int errors_before;
    int replayed;
    phase_start("replay_before_store_write");
    replayed = 0;
    for (int round = 0; round < 8; round++) begin
      capacity = rand_range(300, 640);
      length_a = rand_range(8, 110);
      length_b = rand_range(30, 110);
      timeout = rand_range(0, 1);
      behind = rand_range(0, 3);
      lead = rand_range(0, 30);
      start_clean();
      reg_write(REG_TIMER, TIMER_FROZEN);
      set_capacity(0, capacity, 1);
      mac_frame(random_frame(length_a, 0));
      idle_cycles(30);
      first = next_sequence;
      grant(0, 1);
      wait_bursts();

      mac_frame(random_frame(length_b, 0));
      for (int i = 0; i < behind; i++)
        mac_frame(random_frame(rand_range(30, 110), 0));
      idle_cycles(30);
      second = next_sequence;
      errors_before = errors;
      mark = log_mark();
      reg_write(REG_TIMER, timer_value(1, timeout, 4));
      idle_cycles(lead);
      grant(0, 1);
      wait_bursts();
      reg_write(REG_TIMER, TIMER_FROZEN);

      if (replays_in_log(mark, second) > 0)
        replayed++;
      note($sformatf("round %0d: %0d-byte symbol, A %0d bytes replayed %0d times, B %0d bytes and %0d frames behind it, B replayed %0d times, timeout %0d",
                     round, capacity, length_a, replays_in_log(mark, first), length_b, behind,
                     replays_in_log(mark, second), timeout));
      if (errors != errors_before)
        check_fail($sformatf("round %0d: replay of sequence %0d (%0d bytes) differs from its first send, TIMER divider 1 timeout %0d, %0d-byte symbol",
                             round, second, length_b, timeout, capacity));
    end
    note($sformatf("B replayed inside its own symbol in %0d of 8 rounds", replayed));
    phase_end();
  endtask

  // PAD AFTER A COMMIT THAT LEAVES NO SLOT VALID
  // The slot's profile gets a code above 10 ahead of the burst, and the commit inside it leaves both slots
  // INVALID. From the opening after the sum the rest of the burst must be pad.
  localparam int EMPTY_COUNT = 40;

  task automatic phase_pad_after_invalid_commit();
    int capacity;
    int length;
    int limit;
    int waited;
    logic [31:0] counted;
    logic [31:0] slot_data;
    bit seen;
    phase_start("pad_after_invalid_commit");
    for (int round = 0; round < 2; round++) begin
      capacity = rand_range(200, 640);
      start_clean();
      reg_write(REG_TIMER, TIMER_FROZEN);
      set_capacity(0, capacity, 1);
      slot_words[0][3:0] = 4'hF;
      write_slot_words(0);
      for (int i = 0; i < 16; i++) begin
        length = rand_range(600, 1536);
        if (room_for(length, i % 4))
          mac_frame(random_frame(length, i % 4));
      end
      idle_cycles(30);
      gap_clear();
      limit = EMPTY_COUNT * words_for(capacity) + 800;

      grant(0, EMPTY_COUNT);
      wait_first_word(40, seen);
      if (seen) begin
        current.frag_limit = 0;
        limit_landing = capacity - 12;
      end
      reg_write(REG_PROF_COMMIT, 0);
      waited = 0;
      while ((current != null || bursts.size() > 0) && waited < limit) begin
        @(negedge core_clk);
        waited++;
      end
      limit_landing = -1;
      if (current != null || bursts.size() > 0)
        check_fail($sformatf("round %0d: burst of %0d symbols of %0d bytes not ended %0d cycles after its grant (symbol %0d, mod_valid %b, sch_grant_ready %b)",
                             round, EMPTY_COUNT, capacity, limit, symbol_index, mod_valid, sch_grant_ready));
      reg_get(REG_SLOT0, slot_data);
      slot_state[0] = int'(slot_data[17:16]);
      if (slot_data[17:16] != 0)
        check_fail($sformatf("round %0d: SLOT0 reads %h after a commit with a code above 10", round, slot_data));
      reg_get(REG_FRAGMENTS, counted);
      if (counted != fragments_seen)
        check_fail($sformatf("round %0d: FRAGMENTS counts %0d new fragments, the egress carried %0d with L >= 1",
                             round, counted, fragments_seen));
      expect_no_gap($sformatf("round %0d, %0d-byte slot committed INVALID inside its burst", round, capacity));
    end
    phase_end();
  endtask

  // PROFILE ACCESS CAUGHT BY A RING RESET
  // The access waits behind a running sum of slot 0, so the ring reset meets it on the core side.
  task automatic phase_profile_access_across_ring_reset();
    int address;
    int offset;
    int expected;
    logic [15:0] word;
    logic [31:0] data;
    phase_start("profile_access_across_ring_reset");
    start_clean();
    reg_write(REG_TIMER, TIMER_FROZEN);
    set_capacity(0, 200, -1);
    set_capacity(1, 200, -1);

    // PROF_DATA write
    for (int round = 0; round < 6; round++) begin
      address = rand_range(128, 255);
      word = other_word(profile_copy[address]);
      offset = rand_range(30, 50);
      reg_write(REG_PROF_ADDR, address);
      reg_write(REG_PROF_COMMIT, 0);
      reg_write(REG_PROF_DATA, {16'h0, word});
      idle_cycles(offset);
      ring_reset_pulse();
      idle_cycles(1000);
      reg_get(REG_PROF_ADDR, data);
      if (data[7:0] != 8'(address + 1))
        check_fail($sformatf("round %0d: PROF_DATA write at %02h, ring reset %0d cycles after its status: PROF_ADDR reads %02h, expected %02h",
                             round, address, offset, data[7:0], 8'(address + 1)));
      profile_copy[address] = word;
      expected = copy_capacity(1);
      sum_slot(1, data);
      if (data[9:0] != expected) begin
        check_fail($sformatf("round %0d: slot 1 sums to %0d bytes, expected %0d with word %02h = %04h", round,
                             data[9:0], expected, address, word));
        reg_write(REG_PROF_ADDR, address);
        reg_write(REG_PROF_DATA, {16'h0, word});
      end
    end

    // PROF_COMMIT
    for (int round = 0; round < 4; round++) begin
      address = rand_range(128, 255);
      word = other_word(profile_copy[address]);
      offset = rand_range(30, 50);
      reg_write(REG_PROF_ADDR, address);
      reg_write(REG_PROF_DATA, {16'h0, word});
      profile_copy[address] = word;
      expected = copy_capacity(1);
      reg_write(REG_PROF_COMMIT, 0);
      reg_write(REG_PROF_COMMIT, 1);
      idle_cycles(offset);
      ring_reset_pulse();
      idle_cycles(1000);
      reg_get(REG_SLOT1, data);
      if (data[20] || data[9:0] != expected) begin
        check_fail($sformatf("round %0d: PROF_COMMIT of slot 1, ring reset %0d cycles after its status: SLOT1 reads %h, capacity expected %0d",
                             round, offset, data, expected));
        sum_slot(1, data);
      end
    end
    phase_end();
  endtask

  // REPLAYS ON SYMBOLS OF 16 BYTES
  // FRAG_LIMIT 4 makes every fragment 16 bytes, one opening a symbol, and each record NACKs one sequence.
  task automatic phase_replay_after_short_slot_pads();
    int first;
    int position;
    int mark;
    phase_start("replay_after_short_slot_pads");
    for (int round = 0; round < 2; round++) begin
      start_clean();
      reg_write(REG_TIMER, TIMER_FROZEN);
      set_capacity(1, 200, 1);
      set_capacity(0, 16, -1);
      if (slot_state[0] == 2)
        wait_slot_valid(0);
      for (int i = 0; i < 6; i++)
        mac_frame(random_frame(rand_range(8, 24), rand_range(0, 3)));
      idle_cycles(30);
      first = next_sequence;
      grant(1, 4);
      wait_bursts();
      if (stored_frames.size() != 0)
        check_fail($sformatf("round %0d: %0d frames left after the grant on slot 1", round, stored_frames.size()));

      gap_clear();
      mark = log_mark();
      grant(0, 255);
      position = first;
      while ((position + 1) % 4096 != next_sequence && position != next_sequence &&
             (current != null || bursts.size() > 0)) begin
        idle_cycles(rand_range(20, 40));
        ack_record(position, 32'b10);
        mark_nacked(position);
        position = (position + 2) % 4096;
      end
      wait_bursts();
      expect_no_gap($sformatf("round %0d, 255 symbols of 16 bytes with %0d replays", round, replays_since(mark)));
      ack_all();
    end
    phase_end();
  endtask

  // REPLAY AS THE THIRD OPENING
  // The record comes 2 to 4 cycles before the grant, so the offer lands after two short new fragments.
  task automatic phase_replay_third_in_burst();
    int capacity;
    int victim;
    int mark;
    int gapped;
    int third;
    string where;
    phase_start("replay_third_in_burst");
    capacity = rand_range(120, 400);
    start_clean();
    reg_write(REG_TIMER, TIMER_FROZEN);
    set_capacity(0, capacity, 1);
    for (int i = 0; i < 2; i++)
      mac_frame(random_frame(rand_range(8, 16), rand_range(0, 3)));
    idle_cycles(30);
    grant(0, 1);
    wait_bursts();

    gapped = 0;
    third = 0;
    where = "";
    for (int burst = 0; burst < 36; burst++) begin
      while (stored_frames.size() < 5)
        mac_frame(random_frame(rand_range(8, 16), rand_range(0, 3)));
      idle_cycles(30);
      victim = (next_sequence + 4094) % 4096;
      ack_all_but(victim);
      gap_clear();
      mark = log_mark();
      ack_record(victim, 32'b10);
      mark_nacked(victim);
      idle_cycles(rand_range(1, 3));
      grant(0, 1);
      wait_bursts();
      for (int i = mark; i < log_sequence.size(); i++)
        if (log_replay[i] && i - mark == 2)
          third++;
      if (gap_cycles > 0) begin
        gapped++;
        where = {where, $sformatf(" %0d", burst)};
      end
    end
    note($sformatf("%0d-byte slot: replay third in %0d of 36 bursts", capacity, third));
    if (gapped > 0)
      check_fail($sformatf("mod_valid low inside %0d of 36 one-symbol bursts of %0d bytes with a replay offered after two short fragments (bursts%s)",
                           gapped, capacity, where));
    ack_all();
    phase_end();
  endtask

  // REPLAYS AMONG 17-BYTE FRAGMENTS
  // A 17-byte slot sets FRAG_LIMIT 5 while the grants use the 64-byte slot.
  task automatic phase_replays_among_short_fragments();
    int runs;
    int replays_before;
    phase_start("replays_among_17_byte_fragments");
    start_clean();
    reg_write(REG_TIMER, TIMER_FROZEN);
    set_capacity(0, 64, 1);
    set_capacity(1, 17, -1);
    if (slot_state[1] == 2)
      wait_slot_valid(1);
    runs = traffic_done;
    replays_before = replays_seen;
    gap_clear();
    nack_percent = 10;
    head_end_interval = 48;
    head_end_run = 1'b1;
    pump_slot_mask = 1;
    pump_count_max = 8;
    grant_pump_run = 1'b1;
    fork
      head_end();
      grant_pump();
      begin
        for (int i = 0; i < 6 && !traffic_stop; i++)
          send_when_room(rand_range(300, 600), rand_range(0, 3));
        traffic_done++;
      end
    join_none
    finish_traffic(runs + 1);
    nack_percent = 0;
    expect_no_gap($sformatf("%0d replays among 17-byte fragments on 64-byte symbols", replays_seen - replays_before));
    phase_end();
  endtask

  // SPLIT TAILS AT A BURST START
  // 77 bytes and twelve 8-byte frames on 88-byte symbols: 76 bytes in a grant of one symbol, then a 1-byte tail,
  // three frames, a 3-byte split to the symbol's end and its 5-byte rest.
  task automatic phase_split_tail_rate();
    int queue;
    int first;
    phase_start("split_tail_rate");
    for (int round = 0; round < 2; round++) begin
      queue = rand_range(0, 3);
      start_clean();
      reg_write(REG_TIMER, TIMER_FROZEN);
      set_capacity(0, 88, 1);
      mac_frame(random_frame(77, queue));
      for (int i = 0; i < 12; i++)
        mac_frame(random_frame(8, queue));
      idle_cycles(30);
      first = next_sequence;
      grant(0, 1);
      wait_bursts();
      if (length_of(first) != 76)
        check_fail($sformatf("round %0d: first fragment of %0d bytes, expected 76", round, length_of(first)));
      gap_clear();
      grant(0, 2);
      wait_bursts();
      expect_no_gap($sformatf("round %0d, two 88-byte symbols from a 1-byte tail, 8-byte frames and a 3 + 5 split",
                              round));
      drain(0, 2);
      ack_all();
    end
    phase_end();
  endtask

  // GRANT LATENCY AFTER DROPPED CANDIDATES
  // The slot shrinks below the PENDING fragments while the other slot is INVALID, so P1 drops them at the
  // grant's first opening.
  task automatic phase_latency_after_dropped_candidates();
    int first_capacity;
    int second_capacity;
    int pending;
    int queue;
    int first;
    phase_start("latency_after_dropped_candidates");
    for (int round = 0; round < 2; round++) begin
      first_capacity = rand_range(400, 640);
      second_capacity = rand_range(40, 200);
      pending = rand_range(1, 3);
      queue = rand_range(0, 3);
      start_clean();
      reg_write(REG_TIMER, TIMER_FROZEN);
      set_capacity(0, first_capacity, 1);
      for (int i = 0; i < pending; i++)
        mac_frame(random_frame(first_capacity - 12, queue));
      idle_cycles(30);
      first = next_sequence;
      grant(0, pending);
      wait_bursts();
      ack_record(first, 32'h1 << pending);
      for (int i = 0; i < pending; i++)
        mark_nacked(first + i);
      set_capacity(0, second_capacity, 1);
      mac_frame(random_frame(rand_range(second_capacity, 600), queue));
      idle_cycles(30);
      grant(0, 1);
      wait_bursts();
      for (int i = 0; i < pending; i++)
        mark_lost(first + i);
      advance_oldest();
      note($sformatf("round %0d: first payload word %0d cycles after the handshake", round, payload_latency));
      if (payload_latency > 11 || payload_latency < 0)
        check_fail($sformatf("round %0d: first payload word %0d cycles after the grant handshake, limit 11, with %0d PENDING fragments of %0d bytes dropped on a %0d-byte slot",
                             round, payload_latency, pending, first_capacity, second_capacity));
      ack_all();
    end
    phase_end();
  endtask

  // DRAIN FLAG AFTER A SECOND COMMIT
  // Slot 0 is WAITING on four outstanding fragments and is committed again to INVALID or VALID.
  task automatic phase_drain_clear_after_recommit();
    int capacity0;
    int capacity1;
    int limit;
    string outcome;
    logic [31:0] status;
    logic [31:0] slot0;
    logic [31:0] slot1;
    phase_start("drain_clear_after_recommit");
    for (int round = 0; round < 3; round++) begin
      capacity0 = rand_range(400, 640);
      capacity1 = rand_range(400, 640);
      limit = ((capacity0 < capacity1) ? capacity0 : capacity1) - 12;
      start_clean();
      reg_write(REG_TIMER, TIMER_FROZEN);
      set_capacity(0, capacity0, 1);
      set_capacity(1, capacity1, -1);
      if (slot_state[1] == 2)
        wait_slot_valid(1);
      for (int q = 0; q < 4; q++)
        mac_frame(random_frame(limit, q));
      idle_cycles(30);
      grant(0, 4);
      wait_bursts();
      set_capacity(0, rand_range(60, 150), 2);
      reg_get(REG_STATUS, status);
      if (!status[6])
        check_fail($sformatf("round %0d: STATUS reads %h with slot 0 WAITING", round, status));

      case (round)
        0: begin
          outcome = "INVALID by a code above 10";
          level_words(rand_range(60, 150));
          slot_words[5][7:4] = 4'hB;
          program_slot(0, 0);
        end
        1: begin
          outcome = "INVALID by a capacity under 16 bytes";
          set_capacity(0, rand_range(8, 15), 0);
        end
        default: begin
          outcome = "VALID by a capacity of OLD_LIMIT + 12 or more";
          set_capacity(0, rand_range(limit + 12, 640), 1);
        end
      endcase
      reg_get(REG_STATUS, status);
      reg_get(REG_SLOT0, slot0);
      reg_get(REG_SLOT1, slot1);
      if (status[6] && slot0[17:16] != 2 && slot1[17:16] != 2)
        check_fail($sformatf("round %0d: STATUS reads %h after slot 0 left WAITING, %s (SLOT0 %h, SLOT1 %h)", round,
                             status, outcome, slot0, slot1));
      ack_all();
    end
    phase_end();
  endtask

  // GRANT LATENCY WITH THE OFFERED CANDIDATE WITHDRAWN
  // Fragment A is PENDING and offered, and a frame is queued. The record that acknowledges A is swept from
  // 8 cycles before the grant's handshake to 8 after it, so that in one round it withdraws the candidate at
  // the burst's first commit.
  task automatic phase_latency_after_withdrawn_candidate();
    int capacity;
    int queue;
    int first;
    int worst;
    int worst_offset;
    phase_start("latency_after_withdrawn_candidate");
    start_clean();
    reg_write(REG_TIMER, TIMER_FROZEN);
    capacity = rand_range(200, 400);
    set_capacity(0, capacity, 1);
    worst = -1;
    worst_offset = 0;
    for (int offset = -8; offset <= 8; offset++) begin
      queue = rand_range(0, 3);
      mac_frame(random_frame(rand_range(20, 80), queue));
      mac_frame(random_frame(rand_range(20, 80), queue));
      idle_cycles(30);
      first = next_sequence;
      grant(0, 1);
      wait_bursts();
      idle_cycles(40);
      ack_record(first, 32'h2);
      mark_nacked(first);
      idle_cycles(10);
      mac_frame(random_frame(rand_range(40, 200), queue));
      idle_cycles(30);
      // A negative offset presents the record before the grant, a positive one after it.
      if (offset < 0)
        fork
          ack_record_now(first, 32'h1);
          begin
            repeat (-offset) @(negedge core_clk);
            grant_now(0, 2);
          end
        join
      else
        fork
          grant_now(0, 2);
          begin
            repeat (offset) @(negedge core_clk);
            ack_record_now(first, 32'h1);
          end
        join
      wait_bursts();
      if (payload_latency > worst) begin
        worst = payload_latency;
        worst_offset = offset;
      end
      if (payload_latency > 11 || payload_latency < 0)
        check_fail($sformatf("release %0d cycles from the grant: first payload word %0d cycles after the handshake, limit 11",
                             offset, payload_latency));
      ack_all();
      idle_cycles(20);
    end
    note($sformatf("worst first payload word %0d cycles after the handshake, release at offset %0d", worst,
                   worst_offset));
    phase_end();
  endtask

  // SHORT REPLAY BEFORE PAD
  // The head of frame A fills one symbol, and the head of frame B fills the next one after A's tail. The burst under
  // test carries B's tail, an 8-byte frame of the same queue, the replay of A's tail and pad, with both tails of 1 or
  // 2 bytes. The record that NACKs A's tail comes from eight cycles before the grant to the grant's own cycle, so
  // that at one offset the candidate reaches P1 just after the 8-byte frame.
  task automatic phase_short_replay_before_pad();
    int capacity;
    int queue;
    int replay_length;
    int tail_length;
    int first;
    int replayed;
    int mark;
    int taken;
    string where;
    phase_start("short_replay_before_pad");
    for (int round = 0; round < 2; round++) begin
      capacity = rand_range(66, 200);
      replay_length = (round == 0) ? 1 : rand_range(1, 2);
      tail_length = (round == 0) ? 1 : 3 - replay_length;
      start_clean();
      reg_write(REG_TIMER, TIMER_FROZEN);
      set_capacity(0, capacity, 1);
      taken = 0;
      where = "";
      for (int offset = -8; offset <= 0; offset++) begin
        queue = rand_range(0, 3);

        // head of A
        mac_frame(random_frame(capacity - 12 + replay_length, queue));
        idle_cycles(30);
        first = next_sequence;
        replayed = (first + 1) % 4096;
        grant(0, 1);
        wait_bursts();

        // tail of A and head of B
        mac_frame(random_frame(capacity - 24 - replay_length + tail_length, queue));
        idle_cycles(30);
        grant(0, 1);
        wait_bursts();
        mac_frame(random_frame(8, queue));
        ack_record(first, 32'b1);
        idle_cycles(30);

        // burst under test
        gap_clear();
        mark = log_mark();
        if (offset < 0)
          fork
            ack_record_now(replayed, 32'b10);
            begin
              repeat (-offset) @(negedge core_clk);
              grant_now(0, 1);
            end
          join
        else
          fork
            grant_now(0, 1);
            ack_record_now(replayed, 32'b10);
          join
        mark_nacked(replayed);
        wait_bursts();
        if (replays_in_log(mark, replayed) > 0)
          taken++;
        if (gap_cycles > 0)
          where = {where, $sformatf(" %0d (first at cycle %0d)", offset, gap_first)};
        ack_all();
        idle_cycles(20);
      end
      note($sformatf("round %0d: %0d-byte slot, %0d-byte replay after a %0d-byte tail, replay in the burst at %0d of 9 offsets",
                     round, capacity, replay_length, tail_length, taken));
      if (where != "")
        check_fail($sformatf("round %0d: mod_valid low inside a %0d-byte symbol of a %0d-byte tail, an 8-byte frame, a %0d-byte replay and pad, record at offsets%s",
                             round, capacity, tail_length, replay_length, where));
    end
    phase_end();
  endtask

  // REPLAY AFTER A SYMBOL-END SPLIT AMONG 8-BYTE FRAMES
  // Queue 2 holds fragment R, the tail of a frame whose head filled one symbol, outstanding with the 8-byte frame S
  // after it. Queue 1 holds the tail of frame A, whose head filled one symbol, and six 8-byte frames. The burst under
  // test has 3 symbols: A's tail, three 8-byte frames, a fourth split at the first symbol's end, the fifth, and
  // then the replay of R, which a record NACKs a few cycles after the grant. The replay thus follows openings of
  // 8-byte frames of one queue and the short openings of a split, and its header shares a word with the trailer of
  // the frame before it.
  task automatic phase_replay_after_split_among_8_byte_frames();
    int replay_lengths[4] = '{1, 2, 13, 34};
    int replayed;
    int first;
    int mark;
    int cases;
    int taken;
    string where;
    phase_start("replay_after_split_among_8_byte_frames");
    cases = 0;
    taken = 0;
    where = "";
    for (int capacity = 84; capacity <= 90; capacity++) begin
      start_clean();
      reg_write(REG_TIMER, {8'h00, 4'd2, 4'd15, 16'd4096});
      set_capacity(0, capacity, 1);
      for (int tail_length = 1; tail_length <= 2; tail_length++)
        foreach (replay_lengths[r])
          for (int record_edge = 5; record_edge <= 9; record_edge++) begin
            // frame P, its head in one symbol
            mac_frame(random_frame(capacity - 12 + replay_lengths[r], 2));
            idle_cycles(30);
            first = next_sequence;
            replayed = (first + 1) % 4096;
            grant(0, 1);
            wait_bursts();
            // frame S, then R and S in one symbol
            mac_frame(random_frame(8, 2));
            idle_cycles(30);
            grant(0, 1);
            wait_bursts();
            ack_record(first, 32'h1);
            // frame A, its head in one symbol, and six 8-byte frames
            mac_frame(random_frame(capacity - 12 + tail_length, 1));
            for (int i = 0; i < 6; i++)
              mac_frame(random_frame(8, 1));
            idle_cycles(30);
            grant(0, 1);
            wait_bursts();
            idle_cycles(40);

            // burst under test: the record comes record_edge cycles after the grant's negedge
            gap_clear();
            mark = log_mark();
            fork
              grant_now(0, 3);
              begin
                repeat (record_edge) @(negedge core_clk);
                ack_record_now(replayed, 32'b10);
              end
            join
            mark_nacked(replayed);
            wait_bursts();
            cases++;
            if (replays_in_log(mark, replayed) > 0)
              taken++;
            if (gap_cycles > 0)
              where = {where, $sformatf(" (%0d-byte slot, %0d-byte tail, %0d-byte replay, record %0d: %0d cycles, first at cycle %0d)",
                                        capacity, tail_length, replay_lengths[r], record_edge, gap_cycles, gap_first)};
            ack_all();
            idle_cycles(20);
          end
    end
    note($sformatf("%0d cases, replay in the burst under test in %0d", cases, taken));
    if (taken < cases / 2)
      check_fail($sformatf("the replay went in the burst under test in only %0d of %0d cases", taken, cases));
    if (where != "")
      check_fail($sformatf("mod_valid low inside a burst of 8-byte frames, a split and a replay:%s", where));
    phase_end();
  endtask

  // REPLAY OPENING A BURST BEFORE ONE QUEUE'S 8-BYTE FRAMES
  // Queue 0 holds fragment R, the 1- or 2-byte tail of frame P whose head filled one symbol, outstanding with the
  // 8-byte frame S after it. Queue 3 holds the tail of frame A, whose head filled one symbol, and six 8-byte frames.
  // A record NACKs R and releases S 9 to 15 cycles before a grant of 3 symbols, so the replay of R opens the burst
  // and A's tail and the 8-byte frames, which wait for their queue's pop, follow it. The burst must carry no cycle
  // with mod_valid low and its first payload word must come within 11 cycles of the grant.
  task automatic phase_replay_opening_burst_before_8_byte_frames();
    int capacities[7] = '{84, 95, 105, 118, 132, 150, 172};
    int replayed;
    int first;
    int mark;
    int cases;
    int taken;
    int worst_latency;
    string where;
    string late;
    phase_start("replay_opening_burst_before_8_byte_frames");
    cases = 0;
    taken = 0;
    worst_latency = 0;
    where = "";
    late = "";
    foreach (capacities[c]) begin
      start_clean();
      reg_write(REG_TIMER, {8'h00, 4'd2, 4'd15, 16'd4096});
      set_capacity(0, capacities[c], 1);
      for (int replay_length = 1; replay_length <= 2; replay_length++)
        for (int tail_length = 1; tail_length <= 2; tail_length++)
          for (int lead = 9; lead <= 15; lead++) begin
            // frame P, its head in one symbol
            mac_frame(random_frame(capacities[c] - 12 + replay_length, 0));
            idle_cycles(30);
            first = next_sequence;
            replayed = (first + 1) % 4096;
            grant(0, 1);
            wait_bursts();
            // frame S, then R and S in one symbol
            mac_frame(random_frame(8, 0));
            idle_cycles(30);
            grant(0, 1);
            wait_bursts();
            ack_record(first, 32'h1);
            // frame A, its head in one symbol, and six 8-byte frames
            mac_frame(random_frame(capacities[c] - 12 + tail_length, 3));
            for (int i = 0; i < 6; i++)
              mac_frame(random_frame(8, 3));
            idle_cycles(30);
            grant(0, 1);
            wait_bursts();
            idle_cycles(40);

            // burst under test: the record is taken `lead` cycles before the grant handshake
            gap_clear();
            payload_latency = -1;
            mark = log_mark();
            ack_record_now(replayed, 32'b10);
            mark_nacked(replayed);
            repeat (lead - 1) @(negedge core_clk);
            grant_now(0, 3);
            wait_bursts();
            cases++;
            if (replays_in_log(mark, replayed) > 0)
              taken++;
            if (payload_latency > worst_latency)
              worst_latency = int'(payload_latency);
            if (gap_cycles > 0)
              where = {where, $sformatf(" (%0d-byte slot, %0d-byte replay, %0d-byte tail, record %0d cycles before: %0d cycles, first at cycle %0d)",
                                        capacities[c], replay_length, tail_length, lead, gap_cycles, gap_first)};
            if (payload_latency < 0 || payload_latency > 11)
              late = {late, $sformatf(" (%0d-byte slot, %0d-byte replay, %0d-byte tail, record %0d cycles before: %0d)",
                                      capacities[c], replay_length, tail_length, lead, payload_latency)};
            ack_all();
            idle_cycles(20);
          end
    end
    note($sformatf("%0d cases, replay in the burst under test in %0d, first payload word at most %0d cycles after the grant",
                   cases, taken, worst_latency));
    if (taken != cases)
      check_fail($sformatf("the replay went in the burst under test in only %0d of %0d cases", taken, cases));
    if (late != "")
      check_fail($sformatf("first payload word later than 11 cycles after the grant:%s", late));
    if (where != "")
      check_fail($sformatf("mod_valid low inside a burst opened by a replay before 8-byte frames of one queue:%s", where));
    phase_end();
  endtask

  task automatic test_repairs();
    watchdog_ns = 6_000_000;
    void'($value$plusargs("phases=%s", phase_list));
    if (phase_wanted("replay_after_timeout_stall"))
      phase_replay_after_timeout_stall();
    if (phase_wanted("replay_before_store_write"))
      phase_replay_before_store_write();
    if (phase_wanted("pad_after_invalid_commit"))
      phase_pad_after_invalid_commit();
    if (phase_wanted("profile_access_across_ring_reset"))
      phase_profile_access_across_ring_reset();
    if (phase_wanted("replay_after_short_slot_pads"))
      phase_replay_after_short_slot_pads();
    if (phase_wanted("replay_third_in_burst"))
      phase_replay_third_in_burst();
    if (phase_wanted("replays_among_17_byte_fragments"))
      phase_replays_among_short_fragments();
    if (phase_wanted("split_tail_rate"))
      phase_split_tail_rate();
    if (phase_wanted("latency_after_dropped_candidates"))
      phase_latency_after_dropped_candidates();
    if (phase_wanted("drain_clear_after_recommit"))
      phase_drain_clear_after_recommit();
    if (phase_wanted("latency_after_withdrawn_candidate"))
      phase_latency_after_withdrawn_candidate();
    if (phase_wanted("short_replay_before_pad"))
      phase_short_replay_before_pad();
    if (phase_wanted("replay_after_split_among_8_byte_frames"))
      phase_replay_after_split_among_8_byte_frames();
    if (phase_wanted("replay_opening_burst_before_8_byte_frames"))
      phase_replay_opening_burst_before_8_byte_frames();
  endtask
