// Frame-buffer and retransmit-store reads of decided fragments, aligned into the item buffer.
module ufa_packer_fetch
  import ufa_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // decision register
  input  logic             decision_valid,
  input  logic [1:0]       decision_kind,
  input  logic [1:0]       decision_queue,
  input  logic             decision_last,
  input  logic [11:0]      decision_sequence,
  input  logic [9:0]       decision_address,
  input  logic [7:0]       decision_words,
  input  logic [2:0]       decision_shift,
  input  logic             decision_flush,
  input  logic             replay_now,          // a replay committed in this cycle
  input  logic [11:0]      replay_now_sequence,
  input  logic [9:0]       replay_now_address,
  input  logic [6:0]       replay_now_words,
  output logic             fetch_room,

  input  logic [3:0][4:0]  region_base,
  input  logic [3:0][5:0]  region_size,

  // frame buffer port B
  output logic [1:0]       fb_read_enable,
  output logic [1:0][8:0]  fb_read_address,
  input  logic [1:0][63:0] fb_read_data,

  // retransmit store
  output logic [1:0]       st_enable,
  output logic [1:0]       st_write_enable,
  output logic [1:0][8:0]  st_address,
  output logic [1:0][63:0] st_write_data,
  input  logic [1:0][63:0] st_read_data,
  input  logic [1:0]       store_write,
  input  logic [1:0][8:0]  store_write_row,
  input  logic [1:0][63:0] store_write_data,

  // completion pulses
  output logic             pk_frame_done,
  output logic [1:0]       pk_frame_done_queue,
  output logic             pk_replay_done,
  output logic [11:0]      pk_replay_done_sequence,
  output logic             pk_fb_busy,

  // item buffer read side
  output logic [4:0]       item_count,
  output logic [1:0]       item_incoming,
  output logic [63:0]      item_head0,
  output logic [63:0]      item_head1,
  input  logic [1:0]       item_pop
);

  localparam logic [1:0] KIND_PAD    = 2'd0;
  localparam logic [1:0] KIND_NEW    = 2'd1;
  localparam logic [1:0] KIND_REPLAY = 2'd2;
  localparam int JOB_DEPTH  = 3;
  localparam int JOB_BITS   = 39;
  localparam int ITEM_DEPTH = 10;
  localparam int ITEM_BITS  = $clog2(ITEM_DEPTH);

  function automatic logic [ITEM_BITS-1:0] item_step(logic [ITEM_BITS-1:0] pointer, logic [1:0] count);
    logic [ITEM_BITS:0] sum;
    sum = {1'b0, pointer} + (ITEM_BITS + 1)'(count);
    if (sum >= (ITEM_BITS + 1)'(ITEM_DEPTH)) begin
      sum = sum - (ITEM_BITS + 1)'(ITEM_DEPTH);
    end
    return sum[ITEM_BITS-1:0];
  endfunction

  // JOB QUEUE
  // The decision register is the queue's input stage and is read directly when the queue is empty.
  // A replay committed after the burst's first opening, while the queue and the decision register
  // are empty, is read in its commit cycle, a cycle before its decision arrives: a replay's header
  // comes from the store, and this brings it to the emit stage as early as a new fragment's first
  // payload word. The decision then continues the job, or is dropped when the first read took every
  // word. The selector does not offer a replay that opens a burst (ufa_packer_select, opened).
  logic [JOB_DEPTH-1:0][JOB_BITS-1:0] jobs;
  logic [1:0]          job_fill;
  logic [JOB_BITS-1:0] incoming_job;
  logic [JOB_BITS-1:0] head_job;
  logic                head_valid;
  logic                job_pop;
  logic                job_store;
  logic [1:0]          store_slot;

  logic                direct;          // replay committed now, read at once
  logic                direct_done;     // the arriving decision's words were all read by that read
  logic [JOB_BITS-1:0] direct_job;

  assign direct       = replay_now && job_fill == 2'd0 && !decision_valid;
  assign direct_job   = {KIND_REPLAY, 2'd0, 1'b0, replay_now_sequence, replay_now_address,
                         {1'b0, replay_now_words}, 3'd0, 1'b0};
  assign incoming_job = {decision_kind, decision_queue, decision_last, decision_sequence,
                         decision_address, decision_words, decision_shift, decision_flush};
  assign head_job     = (job_fill != 2'd0) ? jobs[0] : (direct ? direct_job : incoming_job);
  assign head_valid   = (job_fill != 2'd0) || (decision_valid && !direct_done) || direct;
  assign job_store    = decision_valid && !direct_done && !(job_pop && job_fill == 2'd0);
  assign store_slot   = (job_pop && job_fill != 2'd0) ? job_fill - 2'd1 : job_fill;
  assign fetch_room   = ({1'b0, job_fill} + {2'd0, decision_valid}) < 3'(JOB_DEPTH);

  always_ff @(posedge clk) begin
    for (int i = 0; i < JOB_DEPTH; i++) begin
      if (job_store && store_slot == 2'(i)) begin
        jobs[i] <= incoming_job;
      end else if (job_pop && job_fill != 2'd0 && i < JOB_DEPTH - 1) begin
        jobs[i] <= jobs[i+1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_fill <= 2'd0;
    end else begin
      job_fill <= job_fill + {1'b0, job_store} - {1'b0, job_pop && job_fill != 2'd0};
    end
  end

  logic [1:0]  head_kind;
  logic [1:0]  head_queue;
  logic        head_last;
  logic [11:0] head_sequence;
  logic [9:0]  head_address;
  logic [7:0]  head_words;
  logic [2:0]  head_shift;
  logic        head_flush;

  assign {head_kind, head_queue, head_last, head_sequence, head_address, head_words,
          head_shift, head_flush} = head_job;

  // REGION BOUNDS
  logic [3:0][9:0] region_first;
  logic [3:0][9:0] region_last;

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      region_first[q] <= {region_base[q], 5'd0};
      region_last[q]  <= 10'({1'b0, region_base[q], 5'd0} + {region_size[q], 5'd0} - 11'd1);
    end
  end

  // ISSUE STAGE
  logic        job_started;
  logic [9:0]  job_address;
  logic [7:0]  job_words_left;
  logic        is_new;
  logic        is_replay;
  logic [7:0]  words_left;
  logic [9:0]  address_next;
  logic [9:0]  address_after;
  logic        use_two;
  logic [1:0]  word_count;
  logic [1:0]  issue_items;
  logic        issue;
  logic        job_done;
  logic        first_bank;
  logic [4:0]  reserved;
  logic [1:0]  item_pop_late;
  logic [1:0]  read_bank;
  logic [1:0][8:0] read_row;

  // The stage is evaluated on the queue's head and on a replay read in its commit cycle, and the
  // direct-read flag picks the result last: the flag comes late in the cycle, from the selector's
  // commit, and this keeps it off the address arithmetic.
  typedef struct packed {
    logic            is_new;
    logic            is_replay;
    logic [7:0]      words_left;
    logic [9:0]      address_next;
    logic [9:0]      address_after;
    logic            use_two;
    logic [1:0]      word_count;
    logic [1:0]      issue_items;
    logic            issue;
    logic            job_done;
    logic            first_bank;
    logic [1:0]      read_bank;
    logic [1:0][8:0] read_row;
  } issue_t;

  // A replay reads the store, whose words wrap at its end; a new fragment reads its queue's region.
  // Every issue cycle adds at most two items, so a third item from a flush waits a cycle.
  function automatic issue_t issue_eval(input logic [JOB_BITS-1:0] job, input logic valid,
                                        input logic started, input logic [9:0] started_address,
                                        input logic [7:0] started_words,
                                        input logic [3:0][9:0] first_rows, input logic [3:0][9:0] last_rows,
                                        input logic [1:0] free, input logic room1, input logic room2);
    issue_t      r;
    logic [1:0]  kind;
    logic [1:0]  queue;
    logic        last;
    logic [11:0] sequence_number;
    logic [9:0]  job_first;
    logic [7:0]  words;
    logic [2:0]  shift;
    logic        flush;
    logic [9:0]  address;
    logic [9:0]  bound_first;
    logic [9:0]  bound_last;
    logic [1:0]  items_one;
    logic [1:0]  items_two;
    logic        can_issue;
    {kind, queue, last, sequence_number, job_first, words, shift, flush} = job;
    r.is_new       = kind == KIND_NEW;
    r.is_replay    = kind == KIND_REPLAY;
    address        = started ? started_address : job_first;
    r.words_left   = started ? started_words : words;
    r.first_bank   = address[0];
    bound_first    = r.is_replay ? 10'd0 : first_rows[queue];
    bound_last     = r.is_replay ? 10'd1023 : last_rows[queue];
    r.address_next  = address + 10'd1;
    r.address_after = address + 10'd2;
    if (address == bound_last) begin
      r.address_next  = bound_first;
      r.address_after = bound_first + 10'd1;
    end else if (address == bound_last - 10'd1) begin
      r.address_after = bound_first;
    end
    if (shift == 3'd0) begin
      items_one = 2'd1;
      items_two = 2'd2;
    end else begin
      items_one = {1'b0, started} + {1'b0, flush && r.words_left == 8'd1};
      items_two = {1'b0, started} + 2'd1 + {1'b0, flush && r.words_left == 8'd2};
    end
    if (r.is_replay) begin
      can_issue = free[r.first_bank];
      r.use_two = r.words_left >= 8'd2 && free[!r.first_bank];
    end else begin
      can_issue = 1'b1;
      r.use_two = r.words_left >= 8'd2 && items_two != 2'd3;
    end
    r.word_count  = r.use_two ? 2'd2 : 2'd1;
    r.issue_items = r.is_replay ? r.word_count : (r.use_two ? items_two : items_one);
    r.issue       = valid && kind != KIND_PAD && can_issue
                    && (r.issue_items == 2'd2 ? room2 : (r.issue_items == 2'd0 || room1));
    r.job_done    = r.issue && r.words_left == {6'd0, r.word_count};
    for (int b = 0; b < 2; b++) begin
      r.read_bank[b] = r.issue && ((r.first_bank == 1'(b)) || r.use_two);
      r.read_row[b]  = (r.first_bank == 1'(b)) ? address[9:1] : r.address_next[9:1];
    end
    return r;
  endfunction


  // STORE WRITE HOLD
  // A replay read takes a bank ahead of a new store write, which then waits in the bank's hold
  // register. A held write may wait one more cycle for a read, then goes first. A held write is
  // thus done within two cycles of its request. The selector counts written fragments a cycle
  // late and commits a replay in the third cycle after its last write request at the earliest,
  // and its first read is registered at the end of that cycle, so a read never passes its own
  // fragment.
  logic [1:0]       held_valid;
  logic [1:0]       held_waited;
  logic [1:0][8:0]  held_row;
  logic [1:0][63:0] held_data;
  logic [1:0]       bank_free;
  logic [1:0]       replay_bank;
  logic [1:0]       write_bank;

  assign bank_free = ~held_valid | (~held_waited & ~store_write);

  // Room for one or two more items is known from the registered count alone.
  logic [4:0] reserved_kept;
  logic       room_one;
  logic       room_two;

  assign reserved_kept = reserved - {3'd0, item_pop_late};
  assign room_one      = reserved <= 5'(ITEM_DEPTH - 1);
  assign room_two      = reserved <= 5'(ITEM_DEPTH - 2);

  logic [JOB_BITS-1:0] queue_job;       // the head when no replay is read in its commit cycle
  logic                queue_valid;
  issue_t              issue_queue;
  issue_t              issue_direct;
  issue_t              issue_pick;

  assign queue_job    = (job_fill != 2'd0) ? jobs[0] : incoming_job;
  assign queue_valid  = (job_fill != 2'd0) || (decision_valid && !direct_done);
  assign issue_queue  = issue_eval(queue_job, queue_valid, job_started, job_address, job_words_left,
                                   region_first, region_last, bank_free, room_one, room_two);
  assign issue_direct = issue_eval(direct_job, 1'b1, job_started, job_address, job_words_left,
                                   region_first, region_last, bank_free, room_one, room_two);
  assign issue_pick   = direct ? issue_direct : issue_queue;

  assign is_new        = issue_pick.is_new;
  assign is_replay     = issue_pick.is_replay;
  assign words_left    = issue_pick.words_left;
  assign address_next  = issue_pick.address_next;
  assign address_after = issue_pick.address_after;
  assign use_two       = issue_pick.use_two;
  assign word_count    = issue_pick.word_count;
  assign issue_items   = issue_pick.issue_items;
  assign issue         = issue_pick.issue;
  assign job_done      = issue_pick.job_done;
  assign first_bank    = issue_pick.first_bank;
  assign read_bank     = issue_pick.read_bank;
  assign read_row      = issue_pick.read_row;
  assign job_pop  = head_valid && (head_kind == KIND_PAD || job_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      direct_done <= 1'b0;
    end else begin
      direct_done <= direct && job_done;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_started    <= 1'b0;
      job_address    <= 10'd0;
      job_words_left <= 8'd0;
    end else if (issue) begin
      job_started    <= !job_done;
      job_address    <= use_two ? address_after : address_next;
      job_words_left <= words_left - {6'd0, word_count};
    end
  end

  // SRAM INPUT REGISTERS
  assign replay_bank = is_replay ? read_bank : 2'b00;
  assign write_bank  = ~replay_bank & (held_valid | store_write);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fb_read_enable  <= 2'b00;
      st_enable       <= 2'b00;
      st_write_enable <= 2'b00;
      held_valid      <= 2'b00;
      held_waited     <= 2'b00;
    end else begin
      fb_read_enable  <= is_new ? read_bank : 2'b00;
      st_enable       <= write_bank | replay_bank;
      st_write_enable <= write_bank;
      held_valid      <= (replay_bank & (held_valid | store_write)) | (~replay_bank & held_valid & store_write);
      held_waited     <= replay_bank & held_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (is_new && read_bank[b]) begin
        fb_read_address[b] <= read_row[b];
      end
      if (replay_bank[b]) begin
        st_address[b] <= read_row[b];
      end else if (held_valid[b]) begin
        st_address[b]    <= held_row[b];
        st_write_data[b] <= held_data[b];
      end else if (store_write[b]) begin
        st_address[b]    <= store_write_row[b];
        st_write_data[b] <= store_write_data[b];
      end
      if (store_write[b]) begin
        held_row[b]  <= store_write_row[b];
        held_data[b] <= store_write_data[b];
      end
    end
  end

  // READ PIPELINE CONTROL
  logic        access_valid;
  logic        access_store;
  logic [1:0]  access_count;
  logic        access_first_bank;
  logic [2:0]  access_shift;
  logic        access_first;
  logic        access_flush;
  logic        access_frame_done;
  logic        access_replay_done;
  logic [1:0]  access_queue;
  logic [11:0] access_sequence;

  logic        data_valid;
  logic        data_store;
  logic [1:0]  data_count;
  logic        data_first_bank;
  logic [2:0]  data_shift;
  logic        data_first;
  logic        data_flush;
  logic        data_frame_done;
  logic        data_replay_done;
  logic [1:0]  data_queue;
  logic [11:0] data_sequence;

  logic        align_valid;
  logic        align_store;
  logic [1:0]  align_count;
  logic        align_first_bank;
  logic [2:0]  align_shift;
  logic        align_first;
  logic        align_flush;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid       <= 1'b0;
      data_valid         <= 1'b0;
      align_valid        <= 1'b0;
      pk_replay_done     <= 1'b0;
    end else begin
      access_valid       <= issue;
      data_valid         <= access_valid;
      align_valid        <= data_valid;
      pk_replay_done     <= data_valid && data_replay_done;
    end
  end

  always_ff @(posedge clk) begin
    access_store       <= is_replay;
    access_count       <= word_count;
    access_first_bank  <= first_bank;
    access_shift       <= head_shift;
    access_first       <= !job_started;
    access_flush       <= head_flush && job_done;
    access_frame_done  <= is_new && job_done && head_last;
    access_replay_done <= is_replay && job_done;
    access_queue       <= head_queue;
    access_sequence    <= head_sequence;

    data_store         <= access_store;
    data_count         <= access_count;
    data_first_bank    <= access_first_bank;
    data_shift         <= access_shift;
    data_first         <= access_first;
    data_flush         <= access_flush;
    data_frame_done    <= access_frame_done;
    data_replay_done   <= access_replay_done;
    data_queue         <= access_queue;
    data_sequence      <= access_sequence;

    align_store        <= data_store;
    align_count        <= data_count;
    align_first_bank   <= data_first_bank;
    align_shift        <= data_shift;
    align_first        <= data_first;
    align_flush        <= data_flush;

    pk_replay_done_sequence <= data_sequence;
  end

  assign pk_fb_busy = (access_valid && !access_store) || (data_valid && !data_store);

  // The queue writer samples the frame's done pulse on the same edge that captures its last
  // read data, and it cannot write the freed words before the following edge.
  assign pk_frame_done       = data_valid && data_frame_done;
  assign pk_frame_done_queue = data_queue;

  // READ DATA CAPTURE
  // The macros' clock-to-output leaves no room for logic ahead of these flops.
  logic [1:0][63:0] fb_captured;
  logic [1:0][63:0] st_captured;

  always_ff @(posedge clk) begin
    fb_captured <= fb_read_data;
    st_captured <= st_read_data;
  end

  // ALIGNMENT
  logic [1:0][63:0] bank_words;
  logic [63:0] word0;
  logic [63:0] word1;
  logic [1:0]  aligned_count;
  logic [63:0] aligned0;
  logic [63:0] aligned1;

  assign bank_words = align_store ? st_captured : fb_captured;
  assign word0      = align_first_bank ? bank_words[1] : bank_words[0];
  assign word1      = align_first_bank ? bank_words[0] : bank_words[1];

  ufa_fragment_align u_align (
    .clk        (clk),
    .rst_n      (rst_n),
    .valid      (align_valid),
    .first      (align_first),
    .flush      (align_flush),
    .shift      (align_store ? 3'd0 : align_shift),
    .word_count (align_count),
    .word0      (word0),
    .word1      (word1),
    .item_count (aligned_count),
    .item0      (aligned0),
    .item1      (aligned1)
  );

  // ITEM BUFFER
  // Reservations are returned a cycle after the pop, which keeps the egress issue logic off
  // the read issue path.
  logic [ITEM_DEPTH-1:0][63:0] item_entries;
  logic [ITEM_BITS-1:0] item_write_pointer;
  logic [ITEM_BITS-1:0] item_read_pointer;

  always_ff @(posedge clk) begin
    if (aligned_count != 2'd0) begin
      item_entries[item_write_pointer] <= aligned0;
    end
    if (aligned_count == 2'd2) begin
      item_entries[item_step(item_write_pointer, 2'd1)] <= aligned1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      item_write_pointer <= '0;
      item_read_pointer  <= '0;
      item_count         <= 5'd0;
      item_pop_late      <= 2'd0;
      reserved           <= 5'd0;
    end else begin
      item_write_pointer <= item_step(item_write_pointer, aligned_count);
      item_read_pointer  <= item_step(item_read_pointer, item_pop);
      item_count         <= item_count + {3'd0, aligned_count} - {3'd0, item_pop};
      item_pop_late      <= item_pop;
      if (!issue || issue_items == 2'd0) begin
        reserved <= reserved_kept;
      end else if (issue_items == 2'd1) begin
        reserved <= reserved_kept + 5'd1;
      end else begin
        reserved <= reserved_kept + 5'd2;
      end
    end
  end

  // Items arriving in this cycle are offered ahead of the buffer when it runs short, so the
  // egress can take an item in the cycle it is aligned.
  assign item_incoming = aligned_count;

  always_comb begin
    if (item_count == 5'd0) begin
      item_head0 = aligned0;
      item_head1 = aligned1;
    end else if (item_count == 5'd1) begin
      item_head0 = item_entries[item_read_pointer];
      item_head1 = aligned0;
    end else begin
      item_head0 = item_entries[item_read_pointer];
      item_head1 = item_entries[item_step(item_read_pointer, 2'd1)];
    end
  end

endmodule
