// Packer: turns granted symbols into fragments, pad and retransmit-store copies.
module ufa_packer
  import ufa_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // scheduler grant
  // The start symbol is the modulator's business and is not used here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]      sch_grant_start,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]       sch_grant_count,
  input  logic             sch_grant_profile,
  input  logic             sch_grant_valid,
  output logic             sch_grant_ready,

  // modulator egress
  output logic [63:0]      mod_data,
  output logic             mod_sos,
  output logic             mod_eob,
  output logic             mod_valid,
  input  logic             mod_ready,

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
  output logic             pk_frame_done,
  output logic [1:0]       pk_frame_done_queue,
  output logic             pk_fb_busy,

  // frame buffer port B
  output logic [1:0]       fb_read_enable,
  output logic [1:0][8:0]  fb_read_address,
  input  logic [1:0][63:0] fb_read_data,

  // capacity unit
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
  output logic             pk_replay_done,
  output logic [11:0]      pk_replay_done_sequence,

  // retransmit store rt0, rt1
  output logic [1:0]       st_enable,
  output logic [1:0]       st_write_enable,
  output logic [1:0][8:0]  st_address,
  output logic [1:0][63:0] st_write_data,
  input  logic [1:0][63:0] st_read_data,

  // register file
  output logic             pk_grant,
  output logic             pk_bad_grant,
  output logic             pk_fragment,
  output logic             pk_busy
);

  // GRANT HANDSHAKE
  logic        grant_accept;
  logic        grant_good;
  logic [1:0]  grant_state;
  logic [9:0]  grant_bytes;
  logic        burst_end;
  logic        bad_pending;
  logic        busy;
  logic        busy_next;
  logic [9:0]  capacity;

  assign grant_accept = sch_grant_valid && sch_grant_ready;
  assign grant_state  = sch_grant_profile ? cap_state1 : cap_state0;
  assign grant_bytes  = sch_grant_profile ? cap_bytes1 : cap_bytes0;
  assign grant_good   = grant_state == SLOT_VALID && sch_grant_count != 8'd0;

  // Each slot's start space is formed from its registered capacity ahead of the profile select, so the grant's
  // profile bit reaches P1's space register through the select alone (a port path with half the cycle).
  logic [10:0] slot0_start_space;
  logic [10:0] slot1_start_space;

  assign slot0_start_space = {1'b0, cap_bytes0} - 11'd12;
  assign slot1_start_space = {1'b0, cap_bytes1} - 11'd12;
  assign burst_end    = mod_valid && mod_ready && mod_eob;

  // A discarded grant keeps the unit busy for one cycle so that its pulse is cleared.
  assign busy_next = grant_accept || (busy && !burst_end && !bad_pending);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sch_grant_ready <= 1'b0;
      busy            <= 1'b0;
      bad_pending     <= 1'b0;
    end else begin
      sch_grant_ready <= !busy_next && !grant_accept;
      busy            <= busy_next;
      bad_pending     <= grant_accept && !grant_good;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_accept) begin
      capacity <= grant_bytes;
    end
  end

  assign pk_busy = busy;

  // COARSE CLOCK GATE
  // The gate stays open in reset, so the gated flops also load their reset values at a clock
  // edge. A two-state simulation that starts in reset sees no reset edge otherwise.
  logic gated_clk;

  ufa_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (busy || grant_accept || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      pk_grant     <= 1'b0;
      pk_bad_grant <= 1'b0;
    end else begin
      pk_grant     <= grant_accept && grant_good;
      pk_bad_grant <= grant_accept && !grant_good;
    end
  end

  // FRAGMENT CHOICE
  logic        decision_room;
  logic        decision_valid;
  logic [1:0]  decision_kind;
  logic        decision_eob;
  logic        decision_pad_after;
  logic [1:0]  decision_queue;
  logic        decision_last;
  logic [11:0] decision_sequence;
  logic [11:0] decision_frame_id;
  logic [10:0] decision_offset;
  logic [10:0] decision_length;
  logic [9:0]  decision_address;
  logic [7:0]  decision_words;
  logic [2:0]  decision_shift;
  logic        decision_flush;
  logic [9:0]  decision_store_base;
  logic        fetch_room;
  logic        record_room;
  logic        issue;
  logic [3:0]  word_bytes;
  logic [11:0] stored_sequence;
  logic        replay_now;
  logic [11:0] replay_now_sequence;
  logic [9:0]  replay_now_address;
  logic [6:0]  replay_now_words;

  assign decision_room = fetch_room && record_room;

  ufa_packer_select u_select (
    .clk                 (gated_clk),
    .rst_n               (rst_n),
    .start               (grant_accept && grant_good),
    .start_space         (sch_grant_profile ? slot1_start_space : slot0_start_space),
    .start_count         (sch_grant_count),
    .qw_nonempty         (qw_nonempty),
    .qw_head_address     (qw_head_address),
    .qw_head_length      (qw_head_length),
    .qw_head_frame_id    (qw_head_frame_id),
    .qw_next_valid       (qw_next_valid),
    .qw_next_address     (qw_next_address),
    .qw_next_length      (qw_next_length),
    .qw_next_frame_id    (qw_next_frame_id),
    .region_base         (region_base),
    .region_size         (region_size),
    .frame_done          (pk_frame_done),
    .frame_done_queue    (pk_frame_done_queue),
    .cap_state0          (cap_state0),
    .cap_state1          (cap_state1),
    .cap_bytes0          (cap_bytes0),
    .cap_bytes1          (cap_bytes1),
    .cap_frag_limit      (cap_frag_limit),
    .rt_entry_free       (rt_entry_free),
    .rt_store_free       (rt_store_free),
    .rt_next_sequence    (rt_next_sequence),
    .rt_store_head       (rt_store_head),
    .rt_replay_valid     (rt_replay_valid),
    .rt_replay_sequence  (rt_replay_sequence),
    .rt_replay_address   (rt_replay_address),
    .rt_replay_words     (rt_replay_words),
    .rt_replay_length    (rt_replay_length),
    .pk_alloc            (pk_alloc),
    .pk_alloc_words      (pk_alloc_words),
    .pk_alloc_length     (pk_alloc_length),
    .pk_replay_take      (pk_replay_take),
    .pk_replay_drop      (pk_replay_drop),
    .stored_sequence     (stored_sequence),
    .decision_room       (decision_room),
    .word_issue          (issue),
    .word_bytes          (word_bytes),
    .decision_valid      (decision_valid),
    .decision_kind       (decision_kind),
    .decision_eob        (decision_eob),
    .decision_pad_after  (decision_pad_after),
    .decision_queue      (decision_queue),
    .decision_last       (decision_last),
    .decision_sequence   (decision_sequence),
    .decision_frame_id   (decision_frame_id),
    .decision_offset     (decision_offset),
    .decision_length     (decision_length),
    .decision_address    (decision_address),
    .decision_words      (decision_words),
    .decision_shift      (decision_shift),
    .decision_flush      (decision_flush),
    .decision_store_base (decision_store_base),
    .replay_now          (replay_now),
    .replay_now_sequence (replay_now_sequence),
    .replay_now_address  (replay_now_address),
    .replay_now_words    (replay_now_words)
  );

  assign pk_fragment = pk_alloc;

  // READS
  logic [1:0]       store_write;
  logic [1:0][8:0]  store_write_row;
  logic [1:0][63:0] store_write_data;
  logic [4:0]       item_count;
  logic [1:0]       item_incoming;
  logic [63:0]      item_head0;
  logic [63:0]      item_head1;
  logic [1:0]       item_pop;

  ufa_packer_fetch u_fetch (
    .clk                     (gated_clk),
    .rst_n                   (rst_n),
    .decision_valid          (decision_valid),
    .decision_kind           (decision_kind),
    .decision_queue          (decision_queue),
    .decision_last           (decision_last),
    .decision_sequence       (decision_sequence),
    .decision_address        (decision_address),
    .decision_words          (decision_words),
    .decision_shift          (decision_shift),
    .decision_flush          (decision_flush),
    .replay_now              (replay_now),
    .replay_now_sequence     (replay_now_sequence),
    .replay_now_address      (replay_now_address),
    .replay_now_words        (replay_now_words),
    .fetch_room              (fetch_room),
    .region_base             (region_base),
    .region_size             (region_size),
    .fb_read_enable          (fb_read_enable),
    .fb_read_address         (fb_read_address),
    .fb_read_data            (fb_read_data),
    .st_enable               (st_enable),
    .st_write_enable         (st_write_enable),
    .st_address              (st_address),
    .st_write_data           (st_write_data),
    .st_read_data            (st_read_data),
    .store_write             (store_write),
    .store_write_row         (store_write_row),
    .store_write_data        (store_write_data),
    .pk_frame_done           (pk_frame_done),
    .pk_frame_done_queue     (pk_frame_done_queue),
    .pk_replay_done          (pk_replay_done),
    .pk_replay_done_sequence (pk_replay_done_sequence),
    .pk_fb_busy              (pk_fb_busy),
    .item_count              (item_count),
    .item_incoming           (item_incoming),
    .item_head0              (item_head0),
    .item_head1              (item_head1),
    .item_pop                (item_pop)
  );

  // RECORDS
  logic [2:0]  record_count;
  logic [1:0]  record_pop;
  logic [1:0]  head_kind;
  logic        head_eob;
  logic        head_pad_after;
  logic [6:0]  head_last_index;
  logic [3:0]  head_last_bytes;
  logic [6:0]  head_payload_last;
  logic [2:0]  head_tail;
  logic [63:0] head_header;
  logic [31:0] head_crc_start;
  logic [9:0]  head_store_base;
  logic [1:0]  next_kind;
  logic [6:0]  next_last_index;
  logic        next_eob;
  logic [63:0] next_header;
  logic [31:0] next_crc_start;
  logic [2:0]  next_tail;
  logic [9:0]  next_store_base;

  ufa_packer_record u_record (
    .clk                 (gated_clk),
    .rst_n               (rst_n),
    .decision_valid      (decision_valid),
    .decision_kind       (decision_kind),
    .decision_eob        (decision_eob),
    .decision_pad_after  (decision_pad_after),
    .decision_queue      (decision_queue),
    .decision_last       (decision_last),
    .decision_sequence   (decision_sequence),
    .decision_frame_id   (decision_frame_id),
    .decision_offset     (decision_offset),
    .decision_length     (decision_length),
    .decision_store_base (decision_store_base),
    .record_room         (record_room),
    .record_count        (record_count),
    .record_pop          (record_pop),
    .head_kind           (head_kind),
    .head_eob            (head_eob),
    .head_pad_after      (head_pad_after),
    .head_last_index     (head_last_index),
    .head_last_bytes     (head_last_bytes),
    .head_payload_last   (head_payload_last),
    .head_tail           (head_tail),
    .head_header         (head_header),
    .head_crc_start      (head_crc_start),
    .head_store_base     (head_store_base),
    .next_kind           (next_kind),
    .next_eob            (next_eob),
    .next_last_index     (next_last_index),
    .next_header         (next_header),
    .next_crc_start      (next_crc_start),
    .next_tail           (next_tail),
    .next_store_base     (next_store_base)
  );

  // EGRESS WORDS
  logic        credit_available;
  logic        word_valid;
  logic [63:0] word_data;
  logic        word_sos;
  logic        word_eob;

  ufa_packer_emit u_emit (
    .clk               (gated_clk),
    .rst_n             (rst_n),
    .capacity          (capacity),
    .record_count      (record_count),
    .record_pop        (record_pop),
    .head_kind         (head_kind),
    .head_eob          (head_eob),
    .head_pad_after    (head_pad_after),
    .head_last_index   (head_last_index),
    .head_last_bytes   (head_last_bytes),
    .head_payload_last (head_payload_last),
    .head_tail         (head_tail),
    .head_header       (head_header),
    .head_crc_start    (head_crc_start),
    .head_store_base   (head_store_base),
    .next_kind         (next_kind),
    .next_eob          (next_eob),
    .next_last_index   (next_last_index),
    .next_header       (next_header),
    .next_crc_start    (next_crc_start),
    .next_tail         (next_tail),
    .next_store_base   (next_store_base),
    .item_count        (item_count),
    .item_incoming     (item_incoming),
    .item_head0        (item_head0),
    .item_head1        (item_head1),
    .item_pop          (item_pop),
    .credit_available  (credit_available),
    .issue             (issue),
    .word_bytes        (word_bytes),
    .word_valid        (word_valid),
    .word_data         (word_data),
    .word_sos          (word_sos),
    .word_eob          (word_eob),
    .store_write       (store_write),
    .store_write_row   (store_write_row),
    .store_write_data  (store_write_data),
    .stored_sequence   (stored_sequence)
  );

  ufa_out_fifo u_out_fifo (
    .clk              (clk),
    .gated_clk        (gated_clk),
    .rst_n            (rst_n),
    .push             (word_valid),
    .push_data        (word_data),
    .push_sos         (word_sos),
    .push_eob         (word_eob),
    .issue            (issue),
    .credit_available (credit_available),
    .mod_data         (mod_data),
    .mod_sos          (mod_sos),
    .mod_eob          (mod_eob),
    .mod_valid        (mod_valid),
    .mod_ready        (mod_ready)
  );

endmodule
