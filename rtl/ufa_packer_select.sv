// Chooses and sizes the next fragment of a burst and reserves its sequence and store words.
module ufa_packer_select
  import ufa_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // burst start, loaded at the grant handshake
  input  logic             start,
  input  logic [10:0]      start_space,      // slot capacity minus 12
  input  logic [7:0]       start_count,

  // queue writer
  input  logic [3:0]       qw_nonempty,
  input  logic [3:0][9:0]  qw_head_address,
  input  logic [3:0][10:0] qw_head_length,
  input  logic [3:0][11:0] qw_head_frame_id,
  input  logic [3:0]       qw_next_valid,
  input  logic [3:0][9:0]  qw_next_address,
  input  logic [3:0][10:0] qw_next_length,
  input  logic [3:0][11:0] qw_next_frame_id,
  input  logic [3:0][4:0]  region_base,
  input  logic [3:0][5:0]  region_size,
  input  logic             frame_done,
  input  logic [1:0]       frame_done_queue,

  // capacity
  input  logic [1:0]       cap_state0,
  input  logic [1:0]       cap_state1,
  input  logic [9:0]       cap_bytes0,
  input  logic [9:0]       cap_bytes1,
  input  logic [9:0]       cap_frag_limit,

  // retransmit manager
  input  logic             rt_entry_free,
  input  logic [10:0]      rt_store_free,
  input  logic [11:0]      rt_next_sequence,
  input  logic [9:0]       rt_store_head,
  input  logic             rt_replay_valid,
  input  logic [11:0]      rt_replay_sequence,
  input  logic [9:0]       rt_replay_address,
  input  logic [6:0]       rt_replay_words,
  input  logic [10:0]      rt_replay_length,
  output logic             pk_alloc,
  output logic [6:0]       pk_alloc_words,
  output logic [10:0]      pk_alloc_length,
  output logic             pk_replay_take,
  output logic             pk_replay_drop,
  input  logic [11:0]      stored_sequence,  // sequences below it are whole in the store

  // decision register
  input  logic             decision_room,
  input  logic             word_issue,       // one egress word of word_bytes issued
  input  logic [3:0]       word_bytes,
  output logic             decision_valid,
  output logic [1:0]       decision_kind,
  output logic             decision_eob,
  output logic             decision_pad_after,
  output logic [1:0]       decision_queue,
  output logic             decision_last,
  output logic [11:0]      decision_sequence,
  output logic [11:0]      decision_frame_id,
  output logic [10:0]      decision_offset,
  output logic [10:0]      decision_length,
  output logic [9:0]       decision_address,
  output logic [7:0]       decision_words,
  output logic [2:0]       decision_shift,
  output logic             decision_flush,
  output logic [9:0]       decision_store_base,

  // replay committed in this cycle, for the fetch stage's first store read
  output logic             replay_now,
  output logic [11:0]      replay_now_sequence,
  output logic [9:0]       replay_now_address,
  output logic [6:0]       replay_now_words
);

  localparam logic [1:0] KIND_PAD    = 2'd0;
  localparam logic [1:0] KIND_NEW    = 2'd1;
  localparam logic [1:0] KIND_REPLAY = 2'd2;
  localparam int OVERHEAD_BYTES = HEADER_BYTES + TRAILER_BYTES;
  localparam logic signed [11:0] OPEN_SPACE = 12'(OPEN_MIN_BYTES - OVERHEAD_BYTES);
  localparam logic signed [11:0] OVERHEAD   = 12'(OVERHEAD_BYTES);

  // BURST STATE
  logic              active;
  logic              evaluation_stale;    // state changed after the last evaluation
  logic              symbol_fresh;        // nothing opened yet in the symbol
  logic              symbol_short;        // symbols of fewer than 24 bytes
  logic signed [11:0] space;              // bytes left in the symbol minus 12
  logic signed [11:0] symbol_space;
  logic [7:0]        symbols_after;
  logic [9:0]        frag_limit;
  logic              limit_open;          // some slot is VALID or WAITING, so FRAG_LIMIT is at least 4
  logic signed [11:0] slot0_space;
  logic signed [11:0] slot1_space;

  // QUEUE STATE
  // A queue works on its head frame, or on the next one while the head is cut but not yet
  // popped. With both cut the queue waits for the pop.
  logic [3:0][1:0]   cut_frames;
  logic [3:0][10:0]  offset;
  logic [3:0][10:0]  left;
  logic [3:0]        fresh;
  logic [3:0]        available;
  logic [3:0]        blocked;
  logic [3:0][9:0]   view_address;
  logic [3:0][10:0]  view_length;
  logic [3:0][11:0]  view_frame_id;
  logic [3:0][9:0]   start_word;
  logic [3:0][10:0]  left_now;
  logic [3:0][10:0]  offset_now;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      available[q]     = cut_frames[q] == 2'd0 ? qw_nonempty[q] : (cut_frames[q] == 2'd1 && qw_next_valid[q]);
      blocked[q]       = cut_frames[q] == 2'd2;
      view_address[q]  = cut_frames[q] == 2'd0 ? qw_head_address[q] : qw_next_address[q];
      view_length[q]   = cut_frames[q] == 2'd0 ? qw_head_length[q] : qw_next_length[q];
      view_frame_id[q] = cut_frames[q] == 2'd0 ? qw_head_frame_id[q] : qw_next_frame_id[q];
      left_now[q]      = fresh[q] ? view_length[q] : left[q];
      offset_now[q]    = fresh[q] ? 11'd0 : offset[q];
    end
  end

  // First frame-buffer word of each queue's next fragment, wrapped within its region.
  logic [3:0][10:0] word_sum;
  logic [3:0][10:0] region_end;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      word_sum[q]   = {1'b0, view_address[q]} + {3'd0, offset[q][10:3]};
      region_end[q] = {1'b0, region_base[q], 5'd0} + {region_size[q], 5'd0};
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      if (word_sum[q] >= region_end[q]) begin
        start_word[q] <= 10'(word_sum[q] - {region_size[q], 5'd0});
      end else begin
        start_word[q] <= word_sum[q][9:0];
      end
    end
  end

  // QUEUE CHOICE AND OPENING TEST
  // A queue with both visible frames cut still counts as waiting, so the choice stalls on it
  // instead of passing to a lower queue. The closing tests tell whether the space left after
  // a fragment can open another, and pad the symbol in the same decision when it cannot.
  logic [3:0] waiting;
  logic       choice_valid;
  logic [1:0] choice;
  logic       open_ok;
  logic       close_left;
  logic       close_limit;
  logic       close_replay;
  logic signed [11:0] left_margin;
  logic signed [11:0] limit_margin;
  logic signed [11:0] replay_margin;

  always_comb begin : queue_choice
    waiting      = available | blocked;
    choice_valid = |waiting;
    choice       = 2'd0;
    for (int q = 0; q < 4; q++) begin
      if (waiting[q]) begin
        choice = 2'(q);
      end
    end
    open_ok      = space >= OPEN_SPACE;
    close_left   = left_margin - OVERHEAD < OPEN_SPACE;
    close_limit  = limit_margin - OVERHEAD < OPEN_SPACE;
    close_replay = replay_margin - OVERHEAD < OPEN_SPACE;
  end

  // EVALUATE STAGE
  logic        replay_usable;
  logic        replay_stored;
  logic [11:0] stored_distance;
  logic        replay_fit;
  logic        replay_unfit;
  logic        ignore_valid;
  logic [11:0] ignore_sequence;
  logic [10:0] choice_left;
  logic [10:0] space_bytes;
  logic [10:0] length_new;
  logic        close_new;
  logic signed [11:0] replay_need;

  assign replay_usable = rt_replay_valid && !(ignore_valid && rt_replay_sequence == ignore_sequence);
  assign replay_need   = signed'({1'b0, rt_replay_length});
  assign replay_margin = space - replay_need;
  assign replay_fit    = replay_usable && !replay_margin[11] && replay_stored;
  assign replay_unfit  = replay_usable && !(cap_state0 == SLOT_VALID && slot0_space >= replay_need)
                                       && !(cap_state1 == SLOT_VALID && slot1_space >= replay_need);

  // A timeout can make a fragment PENDING before the emit stage has written its store words, so
  // its replay is not taken until its last word is written. The count is taken a cycle late,
  // because the fetch stage reads a replay's first words in its commit cycle (see
  // ufa_packer_fetch, Store write hold). The window is far shorter than half the sequence space,
  // so the sign of the distance tells the order.
  logic [11:0] stored_late;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored_late <= 12'd0;
    end else begin
      stored_late <= stored_sequence;
    end
  end

  assign stored_distance = stored_late - rt_replay_sequence;
  assign replay_stored   = stored_distance != 12'd0 && !stored_distance[11];

  assign choice_left = left_now[choice];
  assign space_bytes = space[10:0];

  assign left_margin  = space - signed'({1'b0, choice_left});
  assign limit_margin = space - signed'({2'd0, frag_limit});

  // The fragment ends the symbol's data when it takes the whole space or leaves too little.
  always_comb begin
    length_new = choice_left;
    close_new  = close_left;
    if (space_bytes <= {1'b0, frag_limit} && space_bytes <= choice_left) begin
      length_new = space_bytes;
      close_new  = 1'b1;
    end else if ({1'b0, frag_limit} <= choice_left) begin
      length_new = {1'b0, frag_limit};
      close_new  = close_limit;
    end
  end

  logic        eval_open;
  logic        eval_choice_valid;
  logic        eval_choice_blocked;
  logic        eval_close_new;
  logic        eval_close_replay;
  logic [1:0]  eval_queue;
  logic [10:0] eval_length;
  logic [10:0] eval_left;
  logic [10:0] eval_offset;
  logic [11:0] eval_frame_id;
  logic        eval_replay_fit;
  logic        eval_replay_unfit;
  logic [11:0] eval_replay_sequence;
  logic [9:0]  eval_replay_address;
  logic [6:0]  eval_replay_words;
  logic [10:0] eval_replay_length;
  logic signed [11:0] eval_space_after;

  always_ff @(posedge clk) begin
    eval_open            <= open_ok;
    eval_choice_valid    <= choice_valid && limit_open;
    eval_choice_blocked  <= blocked[choice];
    eval_close_new       <= close_new;
    eval_close_replay    <= close_replay;
    eval_queue           <= choice;
    eval_length          <= length_new;
    eval_left            <= choice_left;
    eval_offset          <= offset_now[choice];
    eval_frame_id        <= view_frame_id[choice];
    eval_replay_fit      <= replay_fit;
    eval_replay_unfit    <= replay_unfit;
    eval_replay_sequence <= rt_replay_sequence;
    eval_replay_address  <= rt_replay_address;
    eval_replay_words    <= rt_replay_words;
    eval_replay_length   <= rt_replay_length;
    eval_space_after     <= space - OVERHEAD;
  end

  // COMMIT STAGE
  logic [6:0]  words_new;
  logic        store_ok;
  logic        replay_still_shown;
  logic        take_replay;
  logic        drop_replay;
  logic        take_new;
  logic        take_pad;
  logic        pad_after;
  logic        symbol_done;
  logic        hold_opening;
  logic        lead_ok;
  logic        commit;
  logic [11:0] payload_words;
  logic [11:0] span_words;
  logic signed [11:0] space_after_new;
  logic signed [11:0] space_after_replay;

  assign words_new            = 7'(({1'b0, eval_length} + 12'd19) >> 3);
  assign store_ok             = rt_store_free >= {4'd0, words_new};
  assign replay_still_shown   = rt_replay_valid && rt_replay_sequence == eval_replay_sequence;

  assign payload_words = ({1'b0, eval_length} + 12'd7) >> 3;
  assign span_words    = ({1'b0, eval_length} + {9'd0, eval_offset[2:0]} + 12'd7) >> 3;

  assign space_after_new    = eval_space_after - signed'({1'b0, eval_length});
  assign space_after_replay = eval_space_after - signed'({1'b0, eval_replay_length});

  // A queue whose visible frames are both cut holds the opening until it pops.
  assign hold_opening = eval_open && eval_choice_valid && eval_choice_blocked;

  // Below the opening size no replay fits either, so the pad is taken without an evaluation.
  // A drop needs no space, so the new fragment of the same evaluation is taken with it. A drop
  // alone would leave the evaluation stale and cost the opening two cycles. Without a new
  // fragment the opening is evaluated again, because the next candidate may fit. A fitting
  // candidate that a release withdraws in the commit cycle is handled the same way: the new
  // fragment of the evaluation is taken, else the opening is evaluated again.
  always_comb begin
    take_replay = 1'b0;
    drop_replay = 1'b0;
    take_new    = 1'b0;
    take_pad    = 1'b0;
    if (evaluation_stale) begin
      take_pad = !open_ok;
    end else if (eval_replay_fit && !eval_replay_unfit) begin
      take_replay = replay_still_shown;
      if (!replay_still_shown && !hold_opening) begin
        take_new = eval_open && eval_choice_valid && rt_entry_free && store_ok;
      end
    end else begin
      drop_replay = eval_replay_unfit && replay_still_shown;
      if (!hold_opening) begin
        take_new = eval_open && eval_choice_valid && rt_entry_free && store_ok;
        take_pad = !take_new && !eval_replay_unfit;
      end
    end
  end

  assign pad_after   = (take_new && eval_close_new) || (take_replay && eval_close_replay);
  assign symbol_done = take_pad || pad_after;

  // An evaluation made in the cycle of a commit saw the old state and is not used.
  assign commit = active && decision_room && lead_ok;

  // The fetch stage reads a replay's first store words in its commit cycle only once the burst's first opening
  // is committed. The first opening keeps the issue point's wait for a second item (ufa_packer_emit, start_seen),
  // so a replay that opens a burst is read in the cycle after its commit, like a new fragment.
  logic opened;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      opened <= 1'b0;
    end else if (start) begin
      opened <= 1'b0;
    end else if (commit && (take_replay || take_new || take_pad)) begin
      opened <= 1'b1;
    end
  end

  assign replay_now          = commit && take_replay && opened;
  assign replay_now_sequence = eval_replay_sequence;
  assign replay_now_address  = eval_replay_address;
  assign replay_now_words    = eval_replay_words;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active          <= 1'b0;
      evaluation_stale <= 1'b1;
      symbol_fresh    <= 1'b1;
      space           <= 12'sd0;
      symbol_space    <= 12'sd0;
      symbols_after   <= 8'd0;
      offset          <= '0;
      left            <= '0;
      fresh           <= 4'hF;
      cut_frames      <= '0;
      ignore_valid    <= 1'b0;
      ignore_sequence <= 12'd0;
      decision_valid  <= 1'b0;
      pk_alloc        <= 1'b0;
      pk_replay_take  <= 1'b0;
      pk_replay_drop  <= 1'b0;
    end else begin
      decision_valid <= 1'b0;
      pk_alloc       <= 1'b0;
      pk_replay_take <= 1'b0;
      pk_replay_drop <= 1'b0;

      if (!rt_replay_valid || rt_replay_sequence != ignore_sequence) begin
        ignore_valid <= 1'b0;
      end

      for (int q = 0; q < 4; q++) begin
        cut_frames[q] <= cut_frames[q]
                         + {1'b0, commit && take_new && eval_queue == 2'(q) && eval_left == eval_length}
                         - {1'b0, frame_done && frame_done_queue == 2'(q)};
      end

      // A pad of a whole symbol of under 24 bytes leaves the space as it was, so the evaluation
      // made in its commit cycle still holds and the next such pad commits at once. At one
      // decision every two cycles, 16-byte symbols only keep pace with the egress and leave no
      // lead for a replay after them. Longer pads keep the two-cycle rhythm, which the late lead
      // count relies on.
      evaluation_stale <= start || (commit && (take_replay || take_new || drop_replay
                                               || (take_pad && !(symbol_fresh && symbol_short))));

      if (commit) begin
        decision_valid <= take_replay || take_new || take_pad;
        if (take_replay || drop_replay) begin
          ignore_valid    <= 1'b1;
          ignore_sequence <= eval_replay_sequence;
        end
        pk_replay_take <= take_replay;
        pk_replay_drop <= drop_replay;
        pk_alloc       <= take_new;
        if (take_replay) begin
          space <= space_after_replay;
        end
        if (take_new) begin
          space                <= space_after_new;
          offset[eval_queue]   <= eval_left == eval_length ? 11'd0 : eval_offset + eval_length;
          left[eval_queue]     <= eval_left - eval_length;
          fresh[eval_queue]    <= eval_left == eval_length;
        end
        if (take_replay || take_new) begin
          symbol_fresh <= 1'b0;
        end
        if (symbol_done) begin
          symbol_fresh  <= 1'b1;
          space         <= symbol_space;
          symbols_after <= symbols_after - 8'd1;
          if (symbols_after == 8'd0) begin
            active <= 1'b0;
          end
        end
      end

      // A grant is taken only while no burst runs (sch_grant_ready is low from the handshake to the
      // burst's last word), so a start never meets a commit. The start comes last, which puts the
      // grant's port inputs on the last select of these registers.
      if (start) begin
        active        <= 1'b1;
        symbol_fresh  <= 1'b1;
        space         <= signed'({1'b0, start_space});
        symbol_space  <= signed'({1'b0, start_space});
        symbols_after <= start_count - 8'd1;
      end
    end
  end

  // DECISION LEAD
  // Openings are decided at most LEAD_BYTES ahead of the egress issue point, so a frame that
  // arrives meanwhile still gets the next opening. The bytes of a decision count from the
  // cycle after its commit, which the two-cycle decision rhythm allows. Pads of symbols under
  // 24 bytes commit in consecutive cycles and pass the bound by at most one such pad. 96 bytes
  // cover the six cycles from a commit to its first buffered item, the decision rhythm and the
  // late count of issued words, with three words of margin.
  localparam int LEAD_BYTES = 96;

  logic [10:0] decision_bytes;
  logic [10:0] symbol_bytes_left;
  logic [10:0] replay_bytes;
  logic [10:0] new_bytes;

  assign symbol_bytes_left = space_bytes + 11'd12;
  assign replay_bytes      = eval_replay_length + 11'd12;
  assign new_bytes         = eval_length + 11'd12;

  logic [10:0] lead;
  logic [10:0] lead_next;

  // Issued words are taken off a cycle late, which keeps the issue logic off the lead adder.
  logic       issued;
  logic [3:0] issued_bytes;

  assign lead_next = lead + (decision_valid ? decision_bytes : 11'd0) - (issued ? {7'd0, issued_bytes} : 11'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued  <= 1'b0;
      lead    <= 11'd0;
      lead_ok <= 1'b1;
    end else begin
      issued  <= word_issue;
      lead    <= lead_next;
      lead_ok <= lead_next < 11'(LEAD_BYTES);
    end
  end

  always_ff @(posedge clk) begin
    issued_bytes <= word_bytes;
  end

  // DECISION REGISTER AND RESERVATION FIELDS
  always_ff @(posedge clk) begin
    if (commit) begin
      decision_kind       <= take_replay ? KIND_REPLAY : (take_new ? KIND_NEW : KIND_PAD);
      decision_eob        <= symbols_after == 8'd0;
      decision_pad_after  <= pad_after;
      decision_queue      <= eval_queue;
      decision_last       <= eval_left == eval_length;
      decision_sequence   <= take_replay ? eval_replay_sequence : rt_next_sequence;
      decision_frame_id   <= eval_frame_id;
      decision_offset     <= eval_offset;
      decision_length     <= take_replay ? eval_replay_length : eval_length;
      decision_address    <= take_replay ? eval_replay_address : start_word[eval_queue];
      decision_words      <= take_replay ? {1'b0, eval_replay_words} : span_words[7:0];
      decision_shift      <= take_replay ? 3'd0 : eval_offset[2:0];
      decision_flush      <= !take_replay && eval_offset[2:0] != 3'd0 && payload_words == span_words;
      decision_store_base <= rt_store_head;
      if (symbol_done) begin
        decision_bytes <= symbol_bytes_left;
      end else if (take_replay) begin
        decision_bytes <= replay_bytes;
      end else begin
        decision_bytes <= new_bytes;
      end
      pk_alloc_words      <= words_new;
      pk_alloc_length     <= eval_length;
    end
  end

  always_ff @(posedge clk) begin
    symbol_short <= symbol_space < 12'sd12;
  end

  // SLOT LIMITS
  // With no slot VALID or WAITING the limit is 0, and the rest of a running burst is pad.
  always_ff @(posedge clk) begin
    frag_limit  <= cap_frag_limit;
    limit_open  <= cap_frag_limit != 10'd0;
    slot0_space <= signed'({2'd0, cap_bytes0}) - OVERHEAD;
    slot1_space <= signed'({2'd0, cap_bytes1}) - OVERHEAD;
  end

endmodule
