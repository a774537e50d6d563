diff -ruN p0/design.json p1/design.json
--- p0/design.json	2026-12-30 03:49:16.716797567 +0000
+++ p1/design.json	2026-12-30 03:49:16.725964810 +0000
@@ -77,12 +77,13 @@
       "+test=profiles",
       "+test=backpressure",
       "+test=malformed,registers",
-      "+test=vectors",
+      "+test=vectors,turn,tail +vector_list=tests/cases/eco1_vectors.list",
       "+test=grants",
       "+test=random +seed=1"
     ],
     "defines": [
-      "FUNCTIONAL"
+      "FUNCTIONAL",
+      "REVISION=1"
     ]
   },
   "spec": "doc/plan.rst",
diff -ruN p0/rtl/ufa.sv p1/rtl/ufa.sv
--- p0/rtl/ufa.sv	2026-12-30 03:49:16.714052974 +0000
+++ p1/rtl/ufa.sv	2026-12-30 03:49:16.726424688 +0000
@@ -79,6 +79,7 @@
   logic [3:0][10:0] qw_head_length;
   logic [3:0][11:0] qw_head_frame_id;
   logic [3:0]       qw_next_valid;
+  logic [3:0]       qw_third_valid;
   logic [3:0][9:0]  qw_next_address;
   logic [3:0][10:0] qw_next_length;
   logic [3:0][11:0] qw_next_frame_id;
@@ -113,6 +114,7 @@
     .qw_head_length      (qw_head_length),
     .qw_head_frame_id    (qw_head_frame_id),
     .qw_next_valid       (qw_next_valid),
+    .qw_third_valid      (qw_third_valid),
     .qw_next_address     (qw_next_address),
     .qw_next_length      (qw_next_length),
     .qw_next_frame_id    (qw_next_frame_id),
@@ -280,6 +282,7 @@
     .qw_head_length          (qw_head_length),
     .qw_head_frame_id        (qw_head_frame_id),
     .qw_next_valid           (qw_next_valid),
+    .qw_third_valid          (qw_third_valid),
     .qw_next_address         (qw_next_address),
     .qw_next_length          (qw_next_length),
     .qw_next_frame_id        (qw_next_frame_id),
diff -ruN p0/rtl/ufa_packer.sv p1/rtl/ufa_packer.sv
--- p0/rtl/ufa_packer.sv	2026-12-30 03:49:16.714711044 +0000
+++ p1/rtl/ufa_packer.sv	2026-12-30 03:49:16.726798813 +0000
@@ -29,6 +29,7 @@
   input  logic [3:0][10:0] qw_head_length,
   input  logic [3:0][11:0] qw_head_frame_id,
   input  logic [3:0]       qw_next_valid,
+  input  logic [3:0]       qw_third_valid,
   input  logic [3:0][9:0]  qw_next_address,
   input  logic [3:0][10:0] qw_next_length,
   input  logic [3:0][11:0] qw_next_frame_id,
@@ -192,6 +193,7 @@
     .qw_head_length      (qw_head_length),
     .qw_head_frame_id    (qw_head_frame_id),
     .qw_next_valid       (qw_next_valid),
+    .qw_third_valid      (qw_third_valid),
     .qw_next_address     (qw_next_address),
     .qw_next_length      (qw_next_length),
     .qw_next_frame_id    (qw_next_frame_id),
diff -ruN p0/rtl/ufa_packer_select.sv p1/rtl/ufa_packer_select.sv
--- p0/rtl/ufa_packer_select.sv	2026-12-30 03:49:16.715005190 +0000
+++ p1/rtl/ufa_packer_select.sv	2026-12-30 03:49:16.727221120 +0000
@@ -16,6 +16,7 @@
   input  logic [3:0][10:0] qw_head_length,
   input  logic [3:0][11:0] qw_head_frame_id,
   input  logic [3:0]       qw_next_valid,
+  input  logic [3:0]       qw_third_valid,
   input  logic [3:0][9:0]  qw_next_address,
   input  logic [3:0][10:0] qw_next_length,
   input  logic [3:0][11:0] qw_next_frame_id,
@@ -145,12 +146,21 @@
   end
 
   // QUEUE CHOICE AND OPENING TEST
-  // A queue with both visible frames cut still counts as waiting, so the choice stalls on it
-  // instead of passing to a lower queue. The closing tests tell whether the space left after
-  // a fragment can open another, and pad the symbol in the same decision when it cannot.
+  // A queue with both visible frames cut waits only while a third frame is stored, and the
+  // opening then stalls on it when it is chosen. The closing tests tell whether the space left
+  // after a fragment can open another, and pad the symbol in the same decision when it cannot.
   logic [3:0] waiting;
   logic       choice_valid;
   logic [1:0] choice;
+  logic [3:0] lower;
+  logic [1:0] turn_queue;
+  logic       waiting_above;
+  logic       waiting_below;
+  logic       turn_due;
+  logic       count_up;
+  logic [3:0] run_count;             // consecutive new fragments of run_queue while a lower queue waits
+  logic [1:0] run_queue;
+  logic       run_full;              // run_count == 8
   logic       open_ok;
   logic       close_left;
   logic       close_limit;
@@ -160,7 +170,7 @@
   logic signed [11:0] replay_margin;
 
   always_comb begin : queue_choice
-    waiting      = available | blocked;
+    waiting      = available | (blocked & qw_third_valid);
     choice_valid = |waiting;
     choice       = 2'd0;
     for (int q = 0; q < 4; q++) begin
@@ -168,6 +178,36 @@
         choice = 2'(q);
       end
     end
+
+    // lower-queue turn
+    // The lower queues and the turn test are formed beside the encoder instead of from the
+    // choice, which shortens the path to the fragment sizing.
+    for (int q = 0; q < 4; q++) begin
+      lower[q] = waiting[q] && |(waiting >> (q + 1));
+    end
+    turn_queue = 2'd0;
+    for (int q = 0; q < 4; q++) begin
+      if (lower[q]) begin
+        turn_queue = 2'(q);
+      end
+    end
+
+    waiting_above = 1'b0;
+    waiting_below = 1'b0;
+    for (int q = 0; q < 4; q++) begin
+      if (q > run_queue) begin
+        waiting_above = waiting_above | waiting[q];
+      end
+      if (q < run_queue) begin
+        waiting_below = waiting_below | waiting[q];
+      end
+    end
+    turn_due = run_full && waiting[run_queue] && !waiting_above && waiting_below;
+    count_up = |lower && !turn_due;
+    if (turn_due) begin
+      choice = turn_queue;
+    end
+
     open_ok      = space >= OPEN_SPACE;
     close_left   = left_margin - OVERHEAD < OPEN_SPACE;
     close_limit  = limit_margin - OVERHEAD < OPEN_SPACE;
@@ -235,6 +275,7 @@
   logic        eval_open;
   logic        eval_choice_valid;
   logic        eval_choice_blocked;
+  logic        eval_count_up;
   logic        eval_close_new;
   logic        eval_close_replay;
   logic [1:0]  eval_queue;
@@ -254,6 +295,7 @@
     eval_open            <= open_ok;
     eval_choice_valid    <= choice_valid && limit_open;
     eval_choice_blocked  <= blocked[choice];
+    eval_count_up        <= count_up;
     eval_close_new       <= close_new;
     eval_close_replay    <= close_replay;
     eval_queue           <= choice;
@@ -287,6 +329,7 @@
   logic [11:0] span_words;
   logic signed [11:0] space_after_new;
   logic signed [11:0] space_after_replay;
+  logic [3:0]  run_next;
 
   assign words_new            = 7'(({1'b0, eval_length} + 12'd19) >> 3);
   assign store_ok             = rt_store_free >= {4'd0, words_new};
@@ -296,6 +339,7 @@
   assign span_words    = ({1'b0, eval_length} + {9'd0, eval_offset[2:0]} + 12'd7) >> 3;
 
   assign space_after_new    = eval_space_after - signed'({1'b0, eval_length});
+  assign run_next           = (run_queue == eval_queue ? run_count : 4'd0) + 4'd1;
   assign space_after_replay = eval_space_after - signed'({1'b0, eval_replay_length});
 
   // A queue whose visible frames are both cut holds the opening until it pops.
@@ -368,6 +412,9 @@
       cut_frames      <= '0;
       ignore_valid    <= 1'b0;
       ignore_sequence <= 12'd0;
+      run_count       <= 4'd0;
+      run_queue       <= 2'd0;
+      run_full        <= 1'b0;
       decision_valid  <= 1'b0;
       pk_alloc        <= 1'b0;
       pk_replay_take  <= 1'b0;
@@ -413,6 +460,9 @@
           offset[eval_queue]   <= eval_left == eval_length ? 11'd0 : eval_offset + eval_length;
           left[eval_queue]     <= eval_left - eval_length;
           fresh[eval_queue]    <= eval_left == eval_length;
+          run_count            <= eval_count_up ? run_next : 4'd0;
+          run_queue            <= eval_queue;
+          run_full             <= eval_count_up && run_next == 4'd8;
         end
         if (take_replay || take_new) begin
           symbol_fresh <= 1'b0;
diff -ruN p0/rtl/ufa_pkg.sv p1/rtl/ufa_pkg.sv
--- p0/rtl/ufa_pkg.sv	2026-12-30 03:49:16.715101791 +0000
+++ p1/rtl/ufa_pkg.sv	2026-12-30 03:49:16.727733164 +0000
@@ -65,6 +65,6 @@
   localparam logic [15:0] REG_FRAGMENTS   = 16'h0014;
   localparam logic [15:0] REG_GRANTS      = 16'h0015;
 
-  localparam logic [31:0] ID_VALUE = 32'h55FA0100;
+  localparam logic [31:0] ID_VALUE = 32'h55FA0101;
 
 endpackage
diff -ruN p0/rtl/ufa_queue_writer.sv p1/rtl/ufa_queue_writer.sv
--- p0/rtl/ufa_queue_writer.sv	2026-12-30 03:49:16.715172695 +0000
+++ p1/rtl/ufa_queue_writer.sv	2026-12-30 03:49:16.728009033 +0000
@@ -25,6 +25,7 @@
   output logic [3:0][10:0] qw_head_length,
   output logic [3:0][11:0] qw_head_frame_id,
   output logic [3:0]       qw_next_valid,
+  output logic [3:0]       qw_third_valid,
   output logic [3:0][9:0]  qw_next_address,
   output logic [3:0][10:0] qw_next_length,
   output logic [3:0][11:0] qw_next_frame_id,
@@ -371,6 +372,7 @@
       write_pointer    <= '0;
       qw_nonempty      <= 4'd0;
       qw_next_valid    <= 4'd0;
+      qw_third_valid   <= 4'd0;
       qw_head_address  <= '0;
       qw_next_address  <= '0;
     end else begin
@@ -379,6 +381,7 @@
         stored_count[q]     <= stored_next[q];
         qw_nonempty[q]      <= stored_next[q] != 5'd0;
         qw_next_valid[q]    <= stored_next[q] > 5'd1;
+        qw_third_valid[q]   <= stored_next[q] > 5'd2;    // stored_count > 2
 
         if (commit_queue[q]) begin
           write_pointer[q] <= next_address;
diff -ruN p0/tb/ufa_tb.sv p1/tb/ufa_tb.sv
--- p0/tb/ufa_tb.sv	2026-12-30 03:49:16.716240404 +0000
+++ p1/tb/ufa_tb.sv	2026-12-30 03:49:16.728596329 +0000
@@ -204,7 +204,133 @@
     return (smallest == 0) ? 0 : smallest - 12;
   endfunction
 
+  // LOWER-QUEUE TURN
+  // The bench keeps every count and run queue that the openings so far allow, because a frame whose last beat
+  // comes close to an opening may or may not wait at it.
+  bit      turn_states[TURN_RUN + 1][4];
+  longint  ready_low_cycles = 0;
+
+  function automatic void turn_reset();
+    foreach (turn_states[n, r])
+      turn_states[n][r] = 1'b0;
+    turn_states[0][0] = 1'b1;
+  endfunction
+
+  // Waiting sets that an opening whose first word left in first_cycle may have seen, from the smallest.
+  function automatic void turn_masks(input longint first_cycle, output int masks[$]);
+    int mask;
+    int late_queues[$];
+    longint late_cycles[$];
+    int slot;
+    Frame frame;
+    mask = 0;
+    masks.delete();
+    for (int q = 0; q < 4; q++) begin
+      frame = head_frame(q);
+      if (frame == null || frame.stored_cycle >= first_cycle)
+        continue;
+      if (first_cycle - frame.stored_cycle >= TURN_WINDOW + (ready_low_cycles - frame.ready_lows))
+        mask |= 1 << q;
+      else begin
+        slot = 0;
+        while (slot < late_cycles.size() && late_cycles[slot] <= frame.stored_cycle)
+          slot++;
+        late_queues.insert(slot, q);
+        late_cycles.insert(slot, frame.stored_cycle);
+      end
+    end
+    masks.push_back(mask);
+    foreach (late_queues[i]) begin
+      mask |= 1 << late_queues[i];
+      masks.push_back(mask);
+    end
+  endfunction
+
+  // Queue of the next new fragment under the rules of ECO 1, -1 with no queue waiting, and the state after it.
+  function automatic int turn_rule(input int mask, input int count, input int run, output int next_count,
+                                   output int next_run);
+    int top;
+    int lower;
+    top = -1;
+    lower = -1;
+    for (int q = 3; q >= 0; q--)
+      if (mask[q]) begin
+        if (top < 0)
+          top = q;
+        else if (lower < 0)
+          lower = q;
+      end
+    next_count = 0;
+    next_run = 0;
+    if (top < 0 || lower < 0)
+      return top;
+    if (count == TURN_RUN && run == top)
+      return lower;
+    next_count = (run == top) ? count + 1 : 1;
+    next_run = top;
+    return top;
+  endfunction
+
+  function automatic string turn_text();
+    string text;
+    text = "";
+    foreach (turn_states[n, r])
+      if (turn_states[n][r])
+        text = {text, $sformatf(" %0d/%0d", n, r)};
+    return text;
+  endfunction
+
+  function automatic void turn_check(input int sequence_number, input int queue, input longint first_cycle);
+    int masks[$];
+    bit next_states[TURN_RUN + 1][4];
+    bit matched;
+    int next_count;
+    int next_run;
+    turn_masks(first_cycle, masks);
+    matched = 1'b0;
+    foreach (next_states[n, r])
+      next_states[n][r] = 1'b0;
+    foreach (turn_states[n, r])
+      if (turn_states[n][r])
+        foreach (masks[m])
+          if (turn_rule(masks[m], n, r, next_count, next_run) == queue) begin
+            next_states[next_count][next_run] = 1'b1;
+            matched = 1'b1;
+          end
+    if (!matched) begin
+      fail($sformatf("sequence %0d from queue %0d, which no count (%s) and waiting set (%0d to %0d) gives",
+                     sequence_number, queue, turn_text(), masks[0], masks[masks.size() - 1]));
+      foreach (next_states[n, r])
+        next_states[n][r] = 1'b1;
+    end
+    turn_states = next_states;
+  endfunction
+
+  // A pad is allowed when some state and waiting set choose no queue or a fragment without room.
+  function automatic bit turn_pad_allowed(input longint first_cycle, input int space, input int store_used);
+    int masks[$];
+    int chosen;
+    int next_count;
+    int next_run;
+    int length;
+    Frame frame;
+    turn_masks(first_cycle, masks);
+    foreach (turn_states[n, r])
+      if (turn_states[n][r])
+        foreach (masks[m]) begin
+          chosen = turn_rule(masks[m], n, r, next_count, next_run);
+          if (chosen < 0)
+            return 1'b1;
+          frame = head_frame(chosen);
+          length = min3(frame.data.size() - frame.sent_bytes, space - 12, current.frag_limit);
+          if (length <= 0 || store_used + words_for(12 + length) > TB_STORE_WORDS)
+            return 1'b1;
+        end
+    return 1'b0;
+  endfunction
+
   function automatic void model_core_reset();
+    turn_reset();
     stored_frames.delete();
     sent.delete();
     bursts.delete();
@@ -392,15 +518,18 @@
         break;
       end
 
-    // strict priority
-    foreach (stored_frames[i])
-      if (burst_ready_clean && stored_frames[i].priority_level > queue &&
-          stored_frames[i].stored_cycle < decision_bound()) begin
-        fail($sformatf("sequence %0d from queue %0d while queue %0d held frame %0d, stored %0d cycles before opening %0d",
-                       sequence_number, queue, stored_frames[i].priority_level, stored_frames[i].frame_id,
-                       decision_bound() - stored_frames[i].stored_cycle, opening_cycles.size()));
-        break;
-      end
+    // strict priority, or the lower-queue turn
+    if (REVISION > 0)
+      turn_check(sequence_number, queue, word_cycle[position / 8]);
+    else
+      foreach (stored_frames[i])
+        if (burst_ready_clean && stored_frames[i].priority_level > queue &&
+            stored_frames[i].stored_cycle < decision_bound()) begin
+          fail($sformatf("sequence %0d from queue %0d while queue %0d held frame %0d, stored %0d cycles before opening %0d",
+                         sequence_number, queue, stored_frames[i].priority_level, stored_frames[i].frame_id,
+                         decision_bound() - stored_frames[i].stored_cycle, opening_cycles.size()));
+          break;
+        end
 
     frame.sent_bytes = frame.sent_bytes + length;
     if (frame.sent_bytes >= frame.data.size()) begin
@@ -423,6 +552,12 @@
     occupancy(pad_cycle, window_used, store_used);
     if (window_used >= window_size)
       return;
+    if (REVISION > 0) begin
+      if (!turn_pad_allowed(word_cycle[(current.capacity - space) / 8], space, store_used))
+        fail($sformatf("symbol padded with %0d bytes left while the fragment that the turn rules choose fits",
+                       space));
+      return;
+    end
     foreach (stored_frames[i]) begin
       frame = stored_frames[i];
       if (frame.stored_cycle < pad_cycle && head_frame(frame.priority_level) == frame) begin
@@ -448,13 +583,15 @@
     symbols_seen++;
     forever begin
       remaining = capacity - position;
-      if (remaining < OPEN_MIN)
+      if (remaining < PARSE_MIN)
         break;
       for (int i = 0; i < 8; i++)
         header[63 - 8 * i -: 8] = symbol_bytes[position + i];
       length = int'(header[28:18]);
       if (crc8_header(header) != header[7:0] || length == 0 || 12 + length > remaining)
         break;
+      if (remaining < OPEN_MIN)
+        fail($sformatf("fragment opened with %0d bytes left in a %0d-byte symbol", remaining, capacity));
       handle_fragment(position, length, header, remaining);
       opening_cycles.push_back(word_cycle[position / 8]);
       position += 12 + length;
@@ -589,8 +726,10 @@
           bad_grant_cycle = -1;
         end
       end
-      if (!mod_ready)
+      if (!mod_ready) begin
         last_ready_low = cycle;
+        ready_low_cycles++;
+      end
       if (sch_grant_valid && sch_grant_ready)
         grant_handshake();
       if (current != null && sch_grant_ready && ready_high_in_burst < 0)
@@ -724,6 +863,7 @@
       frame.frame_id = next_frame_id;
       next_frame_id = (next_frame_id + 1) % 4096;
       frame.stored_cycle = cycle;
+      frame.ready_lows = ready_low_cycles;
       region_used[frame.priority_level] += frame.words;
       descriptors_used[frame.priority_level]++;
       stored_frames.push_back(frame);
@@ -1386,6 +1526,7 @@
   int joined = 0;
 
   `include "tb/ufa_tb_tests.svh"
+  `include "tb/ufa_tb_revision_tests.svh"
 
   // MAIN
   // A run may name several tests, separated by commas, which then follow one another.
@@ -1411,6 +1552,8 @@
       "registers":    return 11;
       "random":       return 12;
       "short_frames": return 13;
+      "turn":         return 14;
+      "tail":         return 15;
       default:        return 0;
     endcase
   endfunction
@@ -1461,6 +1604,8 @@
   initial begin wait (test_number == 11); test_registers();    tests_done++; end
   initial begin wait (test_number == 12); test_random();       tests_done++; end
   initial begin wait (test_number == 13); test_short_frames(); tests_done++; end
+  initial begin wait (test_number == 14); test_turn();         tests_done++; end
+  initial begin wait (test_number == 15); test_tail();         tests_done++; end
 
   // WATCHDOG
   initial begin
diff -ruN p0/tb/ufa_tb_pkg.sv p1/tb/ufa_tb_pkg.sv
--- p0/tb/ufa_tb_pkg.sv	2026-12-30 03:49:16.716375374 +0000
+++ p1/tb/ufa_tb_pkg.sv	2026-12-30 03:49:16.729343536 +0000
@@ -7,7 +7,11 @@
   localparam int WINDOW_MAX     = 192;
   localparam int TB_STORE_WORDS = 1024;
   localparam int SYMBOL_LIMIT   = 640;
-  localparam int OPEN_MIN       = 13;
+  localparam int REVISION       = `REVISION;                  // 0 ufa, 1 ufa_eco1, 2 ufa_eco2
+  localparam int OPEN_MIN       = (REVISION >= 2) ? 24 : 13;  // fewest bytes left at which a fragment starts
+  localparam int PARSE_MIN      = 13;                         // fewest bytes in which a receiver reads a header
+  localparam int TURN_RUN       = 8;
+  localparam int TURN_WINDOW    = 40;   // cycles from a last beat to an opening's first word, and a frame waits
 
   // CRC
   function automatic logic [7:0] crc8_header(input logic [63:0] header);
@@ -64,6 +68,7 @@
     int frame_id;
     int sent_bytes;
     longint stored_cycle;
+    longint ready_lows;     // cycles with mod_ready low before the last beat
     int words;
 
     function new(int length, int priority_level);
@@ -72,6 +77,7 @@
       frame_id = -1;
       sent_bytes = 0;
       stored_cycle = 0;
+      ready_lows = 0;
       words = words_for(length);
     endfunction
   endclass
diff -ruN p0/tb/ufa_tb_revision_tests.svh p1/tb/ufa_tb_revision_tests.svh
--- p0/tb/ufa_tb_revision_tests.svh	1970-01-01 00:00:00.000000000 +0000
+++ p1/tb/ufa_tb_revision_tests.svh	2026-12-30 03:49:16.729522527 +0000
@@ -0,0 +1,299 @@
+  // LATE CHANGES
+  // 20-byte frames make 32-byte fragments, 20 to a 640-byte symbol and 7 to a 224-byte one.
+  localparam int TURN_FRAME = 20;
+
+  function automatic int queue_of(input int sequence_number);
+    Fragment fragment;
+    fragment = sent[sequence_number % 4096];
+    return int'({fragment.bytes[5][0], fragment.bytes[6][7]});
+  endfunction
+
+  // Queues of the new fragments received since a log mark, as a string of digits.
+  function automatic string queues_since(input int mark);
+    string text;
+    text = "";
+    for (int i = mark; i < log_sequence.size(); i++)
+      if (!log_replay[i])
+        text = {text, $sformatf("%0d", queue_of(log_sequence[i]))};
+    return text;
+  endfunction
+
+  function automatic string lengths_since(input int mark);
+    string text;
+    text = "";
+    for (int i = mark; i < log_sequence.size(); i++)
+      if (!log_replay[i])
+        text = {text, $sformatf(" %0d", log_length[i])};
+    return text;
+  endfunction
+
+  function automatic void expect_queues(input int mark, input string expected, input string what);
+    string seen;
+    seen = queues_since(mark);
+    if (seen != expected)
+      fail($sformatf("%s: new fragments from queues %s, expected %s", what, seen, expected));
+  endfunction
+
+  function automatic void expect_lengths(input int mark, input string expected, input string what);
+    string seen;
+    seen = lengths_since(mark);
+    if (seen != expected)
+      fail($sformatf("%s: new fragments of%s bytes, expected%s", what, seen, expected));
+  endfunction
+
+  task automatic queue_frames(input int queue, input int count, input int length);
+    for (int i = 0; i < count; i++)
+      mac_frame(random_frame(length, queue));
+  endtask
+
+  task automatic burst_of(input int slot, input int count);
+    idle_cycles(50);
+    grant(slot, count);
+    wait_bursts();
+  endtask
+
+  // Slot 0 at 640 bytes, slot 1 at 224, ages frozen. The receiver checks the egress again after a vector file.
+  task automatic turn_setup();
+    vector_mode = 1'b0;
+    start_clean();
+    reg_write(REG_TIMER, TIMER_FROZEN);
+    codes_uniform(10);
+    load_profile(0);
+    commit(0, 1);
+    codes_bits(224, 8);
+    load_profile(1);
+    commit(1, 1);
+    reg_expect(REG_ID, 32'h55FA_0100 | REVISION, "ID of the revision");
+  endtask
+
+  // ECO 1
+  task automatic test_turn();
+    int mark;
+    int first;
+    int capacity;
+    int queue;
+    int taken;
+    longint stalls;
+    string leads;
+    watchdog_ns = 8_000_000;
+    turn_setup();
+
+    note("case turn_after_8");
+    mark = log_mark();
+    queue_frames(3, 10, TURN_FRAME);
+    queue_frames(0, 1, TURN_FRAME);
+    burst_of(0, 1);
+    expect_queues(mark, "33333333033", "run of 8");
+    ack_all();
+
+    note("case turn_after_7_and_one_more");
+    mark = log_mark();
+    queue_frames(3, 7, TURN_FRAME);
+    queue_frames(0, 1, TURN_FRAME);
+    burst_of(1, 1);
+    expect_queues(mark, "3333333", "run of 7");
+    queue_frames(3, 2, TURN_FRAME);
+    burst_of(1, 1);
+    expect_queues(mark, "3333333303", "run of 7 carried into the next grant");
+    ack_all();
+
+    note("case turn_two_lower_queues");
+    mark = log_mark();
+    queue_frames(3, 12, TURN_FRAME);
+    queue_frames(2, 3, TURN_FRAME);
+    queue_frames(0, 1, TURN_FRAME);
+    burst_of(0, 1);
+    expect_queues(mark, "3333333323333220", "queues 3, 2 and 0");
+    ack_all();
+
+    note("case turn_across_replay");
+    mark = log_mark();
+    queue_frames(3, 12, TURN_FRAME);
+    queue_frames(0, 1, TURN_FRAME);
+    first = next_sequence;
+    burst_of(1, 1);
+    ack_record(first, 32'h2);
+    idle_cycles(REPLAY_OFFER_CYCLES);
+    burst_of(1, 1);
+    if (replays_of(first) != 1)
+      fail($sformatf("turn_across_replay: sequence %0d replayed %0d times", first, replays_of(first)));
+    expect_queues(mark, "3333333303333", "run of 8 with a replay before its eighth fragment");
+    ack_all();
+
+    // Queue 3 sends 8 while only queue 1 waits and runs empty, and queue 0 then arrives.
+    note("case turn_only_after_waiting");
+    mark = log_mark();
+    queue_frames(3, 7, TURN_FRAME);
+    queue_frames(3, 1, 212);
+    queue_frames(1, 1, TURN_FRAME);
+    burst_of(1, 1);
+    burst_of(1, 1);
+    queue_frames(0, 1, TURN_FRAME);
+    burst_of(1, 1);
+    expect_queues(mark, "3333333310", "turn after a run of another top queue");
+    ack_all();
+
+    // 35 fragments of 28 words are held, so the turn fragment finds no store room while the top queue's fits.
+    note("case turn_blocked");
+    mark = log_mark();
+    for (int round = 0; round < 4; round++) begin
+      queue_frames(1, round < 3 ? 9 : 8, 212);
+      burst_of(1, round < 3 ? 9 : 8);
+    end
+    queue_frames(3, 9, TURN_FRAME);
+    queue_frames(0, 1, 600);
+    burst_of(0, 1);
+    expect_queues(mark, {"11111111111111111111111111111111111", "33333333"}, "turn without store room");
+    ack_all();
+    idle_cycles(200);
+    mark = log_mark();
+    burst_of(0, 2);
+    expect_queues(mark, "03000", "turn once the store is free");
+    ack_all();
+
+    note("case turn_after_reset");
+    queue_frames(3, 7, TURN_FRAME);
+    queue_frames(0, 1, TURN_FRAME);
+    burst_of(1, 1);
+    turn_setup();
+    mark = log_mark();
+    queue_frames(3, 12, TURN_FRAME);
+    queue_frames(0, 1, TURN_FRAME);
+    burst_of(0, 1);
+    expect_queues(mark, "3333333303333", "run counted from 0 after a core reset");
+    ack_all();
+
+    // A 1-byte tail and a 1-byte frame of one queue are both cut once opened, which in this revision takes the
+    // queue out of the choice instead of holding the opening. With the replay of another 1-byte tail behind them,
+    // three 13-byte fragments open two cycles apart, and the pad after the replay is decided in the last cycle
+    // that keeps mod_valid high. The NACK comes 8 to 3 cycles ahead of the grant.
+    note("case short_replay_after_cut_frames");
+    capacity = rand_range(64, 200);
+    turn_setup();
+    codes_bits(capacity, 8);
+    load_profile(0);
+    commit(0, 1);
+    taken = 0;
+    leads = "";
+    for (int lead = 8; lead >= 3; lead--) begin
+      queue = rand_range(0, 3);
+      mac_frame(random_frame(capacity - 11, queue));
+      idle_cycles(30);
+      first = next_sequence;
+      grant(0, 1);
+      wait_bursts();
+      mac_frame(random_frame(capacity - 24, queue));
+      idle_cycles(30);
+      grant(0, 1);
+      wait_bursts();
+      mac_frame(random_frame(1, queue));
+      ack_record(first, 32'b1);
+      idle_cycles(30);
+
+      mark = log_mark();
+      stalls = burst_stall_cycles;
+      fork
+        ack_record_now((first + 1) % 4096, 32'b10);
+        begin
+          repeat (lead) @(negedge core_clk);
+          grant_now(0, 1);
+        end
+      join
+      mark_nacked((first + 1) % 4096);
+      wait_bursts();
+      taken += replays_in_log(mark, (first + 1) % 4096);
+      if (burst_stall_cycles != stalls)
+        leads = {leads, $sformatf(" %0d", lead)};
+      ack_all();
+      idle_cycles(20);
+    end
+    note($sformatf("%0d-byte slot, replay in the burst at %0d of 6 NACK leads", capacity, taken));
+    if (leads != "")
+      fail($sformatf("short_replay_after_cut_frames: mod_valid low inside a %0d-byte symbol of three 13-byte fragments and pad, NACK ahead of the grant by%s cycles",
+                     capacity, leads));
+    check_counters("turn");
+  endtask
+
+  // ECO 2
+  task automatic test_tail();
+    int mark;
+    int first;
+    int replays_before;
+    logic [31:0] data;
+    watchdog_ns = 8_000_000;
+    vector_mode = 1'b0;
+    start_clean();
+    setup_slots(10, 10);
+    reg_expect(REG_ID, 32'h55FA_0100 | REVISION, "ID of the revision");
+
+    for (int left = 23; left <= 25; left++) begin
+      note($sformatf("case tail_%0d_bytes_left", left));
+      mark = log_mark();
+      queue_frames(1, 1, 628 - left);
+      queue_frames(1, 1, 50);
+      burst_of(0, 2);
+      if (left >= OPEN_MIN)
+        expect_lengths(mark, $sformatf(" %0d %0d %0d", 628 - left, left - 12, 62 - left), "tail opened");
+      else
+        expect_lengths(mark, $sformatf(" %0d 50", 628 - left), "tail padded");
+      ack_all();
+    end
+
+    for (int left = 23; left <= 25; left++) begin
+      note($sformatf("case tail_%0d_bytes_left_with_turn", left));
+      mark = log_mark();
+      queue_frames(3, 7, 65);
+      queue_frames(3, 1, 89 - left);
+      queue_frames(3, 1, 30);
+      queue_frames(0, 1, 30);
+      burst_of(0, 2);
+      expect_queues(mark, left >= OPEN_MIN ? "33333333030" : "3333333303", "turn at the tail");
+      ack_all();
+    end
+
+    // A replay of 16 bytes is pending while a slot of 23 bytes is granted under backpressure, so that P1
+    // decides the symbols' openings late in their evaluation.
+    note("case tail_small_slot");
+    codes_bits(23, 8);
+    load_profile(1);
+    commit(1, -1);
+    if (slot_state[1] == 2)
+      wait_slot_valid(1);
+    reg_expect(REG_ERROR, 0, "ERROR after a 23-byte sum", 32'h6);
+    if (slot_state[1] != 1 || slot_capacity[1] != 23)
+      fail($sformatf("slot 1 state %0d capacity %0d after a 23-byte sum", slot_state[1], slot_capacity[1]));
+    queue_frames(2, 2, 4);
+    first = next_sequence;
+    burst_of(0, 1);
+    ack_record(first, 32'h2);
+    idle_cycles(REPLAY_OFFER_CYCLES);
+    replays_before = replays_seen;
+    @(negedge core_clk);
+    mod_ready = 1'b0;
+    grant(1, 6);
+    idle_cycles(150);
+    mod_ready = 1'b1;
+    wait_bursts();
+    if (replays_seen != replays_before + (OPEN_MIN > 23 ? 0 : 1))
+      fail($sformatf("tail_small_slot: %0d replays in six 23-byte symbols", replays_seen - replays_before));
+    burst_of(0, 1);
+    if (replays_of(first) != 1)
+      fail($sformatf("tail_small_slot: sequence %0d replayed %0d times", first, replays_of(first)));
+    ack_all();
+
+    note("case tail_16_byte_slot");
+    codes_bits(16, 8);
+    load_profile(1);
+    commit(1, -1);
+    if (slot_state[1] == 2)
+      wait_slot_valid(1);
+    reg_get(REG_SLOT1, data);
+    if (data[17:16] != 2'd1 || data[9:0] != 10'd16)
+      fail($sformatf("SLOT1 reads %h after a 16-byte sum", data));
+    queue_frames(2, 1, 3);
+    burst_of(1, 2);
+    if (OPEN_MIN > 16)
+      burst_of(0, 1);
+    ack_all();
+    check_counters("tail");
+  endtask
