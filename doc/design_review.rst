=======================
Kinta-UFA design review
=======================

The plan was reviewed against the requirements before design work, by working
concrete cases through it and recomputing its budgets. The first review found
R1 to R12. A second review of the fixed plan found C1 to C6. Every finding is
fixed in ``plan.rst``, and each row names the run that must show the fix.
Runs are those of the top-level testbench unless named otherwise. The status
column says whether that run has passed, and at which commit. Every bench
run named below passed under ``signoff run signoff/ufa.toml --only bench`` at
commit 9020315.

A review of the late changes, from the requirements and ``eco.rst`` alone,
found E1 to E11. They are fixed in ``eco.rst``, ``interface.rst``,
``plan.rst`` and the reference model, or answered with a reason. Their model
tests are in ``tests/test_model.py``, and their bench cases are the runs
``turn`` and ``tail`` of the revisions' benches, which run in the run
``vectors,turn,tail`` of ``signoff/ufa_eco1.toml`` and
``signoff/ufa_eco2.toml``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 27 20 8

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - With 64-byte frames, an 80-word symbol and one input word a cycle, a
       fragment takes 10 cycles (header, 8 payload words, a word holding only
       the trailer) for 9.5 egress words. Each symbol has 4 cycles with
       ``mod_valid`` low, 7 with 69-byte frames.
     - high
     - The 16-byte window takes up to 16 bytes a cycle, so a partial last
       word and the next header (built in P1 without a read) enter together.
       Frame-buffer and store reads take a word from each bank in a cycle.
     - ``workload`` (``burst_stall_cycles`` 0), ``vectors`` with
       ``r1_64byte.vec``, ``r1_69byte.vec`` and ``r1_random.vec``
     - passed (bench at 9020315)
   * - R2
     - Slot 0 at 640 bytes, slot 1 at 512. A 640-byte fragment is NACKed and
       the next grant names slot 1. The replay was released as lost, and its
       frame can never be rebuilt.
     - high
     - New fragments are capped at the smallest valid capacity less 12, so
       every stored fragment fits a symbol of either slot.
     - ``r2_small_slot.vec``: a 628-byte fragment sent while only slot 0 is
       VALID, slot 1 committed at 512 bytes goes WAITING, a grant on slot 1
       is discarded, the replay goes on slot 0, and after the drain slot 1
       carries fragments of at most 500 bytes. The reference receiver
       rebuilds the frame and ``LOST`` stays 0.
     - passed (bench at 9020315)
   * - R3
     - Two 1,518-byte frames at priority 0 with no grant. The second needs
       190 words of a fixed 256-word region with 66 free and is dropped while
       768 words stand empty.
     - medium
     - Each queue's region base and size are registers, 256 words each from
       reset.
     - ``r3_regions.vec``, queue 0 given 640 words, both frames leave intact
       and ``DROPS`` counts only the post-reset discard
     - passed (bench at 9020315)
   * - R4
     - A ring reset 1 ns before the core samples a held write clears the
       address and data under the core's synchronized request, and a register
       is written with a value nobody sent. A core reset clears read data
       that the ring side captures two cycles later.
     - high
     - The crossing's data registers have no reset and load only while the
       handshake is idle. Only request, acknowledge and state flops reset. An
       access that the core side has started is done once with its own data,
       also when a ring reset catches it, and one that it has not started is
       dropped.
     - ``core_reset``, ``ring_reset``, the assertion stepped across a whole
       write and read handshake at the minimum length; ``repairs``
       (``profile_access_across_ring_reset``, a profile write and a commit
       stalled behind a sum and caught by a ring reset)
     - passed (bench at 9020315; ``repairs`` in run ``func2`` at 2acf381)
   * - R5
     - A 188-beat frame is cut by ``core_rst_n`` after beat 100. Beats 101 to
       188 pass every drop rule and are fragmented with good CRCs.
     - high
     - After a core reset the writer discards beats through the first
       ``mac_tlast`` and counts one drop.
     - ``core_reset`` at every beat of a long and a one-beat frame, and a
       frame starting in the first ready cycle
     - passed (bench at 9020315)
   * - R6
     - A ring reset released between a frame's w0 and w1 makes the node take
       the address word as a command with hop 0, a spurious access.
     - high
     - At least one idle cycle between frames. The node restarts its word
       count at every idle cycle and takes a frame only after one.
     - ``ring_reset``, released at each word position and each cycle of the
       release synchronizer
     - passed (bench at 9020315)
   * - R7
     - A grant naming an invalid slot sat in a skid buffer and blocked every
       later grant. A grant taken in mid-burst started about 710 cycles after
       its handshake, against 11.
     - high
     - No skid buffer. ``sch_grant_ready`` is set only when the packer will
       be idle. A bad grant is taken, discarded and counted.
     - ``grants``, ``workload`` (``grant_latency_cycles``, to the first
       payload word, at most 11)
     - passed (bench at 9020315)
   * - R8
     - The find-first picks sequence 0x041 in cycle t+1 while a record
       releases it in t+2. The store words are reused, and later timeouts
       replay whatever they hold.
     - high
     - A release is held from the take until the read is done. A release
       that meets the offered candidate is held one cycle, so that a take
       decided in that cycle wins, and P1 checks the candidate's status and
       sequence range before it takes it.
     - ``ufa_pipeline`` in ``make model``, the acknowledge meeting the entry
       in every cycle from the pick to the done, and ``rt_ack_across_replay``
       and ``rt_act_after_take`` in ``retransmit``
     - passed (Murphi models; bench at 9020315)
   * - R9
     - ``mod_ready`` low for 3 cycles in mid-burst loses the words in P3 to P6
       with a two-entry output buffer.
     - medium
     - Eight-entry output FIFO with credits. P2 issues a read only with a
       credit for every word in flight, and no inner stage stalls.
     - ``backpressure``, random lows of 1 to 20 cycles, every byte matches
       the model
     - passed (bench at 9020315)
   * - R10
     - 2P_512x32 ``A_DIN`` needs about 1.0 ns of hold at the slow corner. The
       launching flop and the 0.3 ns early SRAM clock give about 0.7 ns,
       about 0.35 ns short, and about 0.12 ns short at the fast corner, on the
       SRAM data and address inputs.
     - medium
     - After the clock tree, one ``sg13g2_dlygate4sd3_1`` on each of the 410
       SRAM data and address inputs whose hold check fails, and on no other.
       The 0.6 ns is carried in the setup budgets of all 410.
     - Post-CTS min-delay report at slow and fast corners with 5% OCV
       through every macro input, with the delay-cell count measured there
       and given in the run record
     - passed at sign-off on the routed layout: 221 delay cells after the
       tree, none added by the routed ECO, and no SRAM input among the five
       hold misses at the fast corner, which are flop inputs (worst
       ``queue_writer.frame_words[6]``, -0.051 ns; run ``second_pass``).
       The -0.334 ns of run ``channel_c_420`` came from an extraction that
       the timer had not read
   * - R11
     - 300 subcarriers at code 9 and 212 at code 5 load 3,760 bits (470
       bytes). ``floor(bits/64)`` sends 58 words and leaves 6 bytes of every
       symbol unfilled.
     - high
     - Capacity in bytes, ``floor(bits/8)``. A symbol is ``ceil(C/8)`` words
       with zero lanes beyond ``C``.
     - ``r11_470byte.vec``, 59 words between ``mod_sos`` marks and 470
       bytes parsed a symbol
     - passed (bench at 9020315)
   * - R12
     - CRC-8 (0x07, no XOR) of seven zero bytes is 0, and a zero trailer is
       the CRC-32 of an empty payload. 564 bytes of pad read as 47 fragments
       with sequence 0.
     - medium
     - CRC-8 output XOR 0x55, payload length never 0, and a failed header
       CRC or a zero length ends a symbol's data.
     - ``workload``, ``r12_pad.vec`` with a short queue, the reference
       receiver finds no fragment in any pad
     - passed (bench at 9020315)
   * - C1
     - Both slots at 640 bytes, 628-byte fragments outstanding. A commit
       shrinks slot 1 to 400 bytes and it became valid at once. A 628-byte
       fragment is NACKed and becomes the oldest pending replay while the
       scheduler grants slot 1 only. It is kept because slot 0 could carry
       it, the replays behind it wait, the store fills from its oldest end
       and every later symbol is pad.
     - high
     - WAITING state and drain. The shrunk slot waits, and grants on it are
       discarded, until no fragment opened under the old limit is
       unreleased. The fragment limit drops at once.
     - ``profiles``, ``c1_profile_shrink.vec``
     - passed (bench at 9020315)
   * - C2
     - Region writes were allowed while the writer was disabled, but the
       queues still held frames. Queue 1 holds two frames and ``REGION1`` is
       given a new base. The packer reads the head frame from the wrong
       words and sends them with good CRCs.
     - high
     - A region write is refused, and ``ERROR.region_refused`` set, unless
       the writer is effectively disabled, every queue is empty and no
       frame-buffer read is in flight.
     - ``registers``, region writes with frames queued and with reads in
       flight
     - passed (bench at 9020315)
   * - C3
     - A ready flop fed from registered state stays 1 in the cycle after a
       handshake, so a second grant offered back to back is taken while the
       packer is busy. A registered ``mod_ready`` tells the output register
       of a ready drop a cycle late, and a word is lost or repeated.
     - high
     - ``sch_grant_ready`` is a flop whose next state uses the raw
       ``sch_grant_valid`` (about 4.1 ns), and the raw ``mod_ready`` drives
       the output register enable and the FIFO pop (about 4.5 ns).
     - ``grants`` with grants back to back, ``backpressure`` with
       ``mod_ready`` toggling every cycle, and the sign-off setup report on
       both port paths
     - passed (bench at 9020315)
   * - C4
     - ``CTRL.writer_enable`` set while a frame is on the MAC port makes the
       writer store the frame's tail as a frame with good CRCs. Cleared in
       mid-frame, it leaves half a frame holding region words.
     - high
     - Enable changes take effect only at a frame boundary. While disabled,
       the writer follows ``mac_tlast`` and discards whole frames without
       counting them.
     - ``registers``, writer enable changed at every beat of a frame
     - passed (bench at 9020315)
   * - C5
     - The head end repeats a NACK in every record until the replay reaches
       it. With records more frequent than the round trip, one lost fragment
       is replayed three times in a row and then released as lost while its
       replays are still on the way.
     - medium
     - A NACK applies only when the entry's replay count is 0 or its age is
       at least ``TIMER.rtt``, and the rule also gates the release as lost
       after the third replay. ``TIMER.rtt`` must be at least the worst round
       trip in ticks plus one.
     - ``ufa_protocol`` in ``make model``, ``c5_stale_nacks.vec``, and
       ``rt_nack_young_replay`` and ``rt_nack_young_last_replay`` in
       ``retransmit``
     - passed (Murphi models; bench at 9020315)
   * - C6
     - The CRC-32 covered the payload only. A header error that CRC-8 misses
       (a burst longer than 8 bits escapes once in 256) puts a payload with a
       good CRC-32 at the wrong offset or into the wrong frame.
     - medium
     - The CRC-32 covers the header and the payload.
     - ``vectors``, every trailer compared with the model byte for byte
     - passed (bench at 9020315)
   * - E1
     - Queue 3 sends eight fragments while only queue 1 waits, then runs
       empty, and queue 0 stores a frame. The count stands at 8, so queue 0
       takes the turn ahead of queue 1, though it waited through none of the
       run.
     - high
     - P1 keeps the queue of the counted run. A change of top queue starts a
       new run at 1, so a turn goes only to a queue that waited through eight
       fragments of the present top queue (two flops and a 2-bit compare).
     - ``test_turn_only_for_a_queue_that_waited_through_the_run``,
       ``test_new_top_queue_starts_a_new_run``,
       ``test_top_queue_above_a_run_starts_a_new_run``, ``eco1_turn.vec``,
       bench case ``turn_only_after_waiting``
     - model tests pass, revision benches pass
   * - E2
     - The turn is due and the lower queue's fragment finds no window entry
       or store room. The symbol is padded although the top queue's fragment
       fits, so a grant with frames queued can begin with pad, against the
       11-cycle latency promise.
     - medium
     - The pad is kept and the turn stays due. The latency promise states its
       conditions, a window entry and store room for the fragment that the
       rules choose, in every revision, and the revisions' differences list
       the pad.
     - ``test_blocked_turn_pads_the_symbol``, ``eco1_turn.vec``, bench case
       ``turn_blocked`` with the pad check that follows the turn rules
     - model tests pass, revision benches pass
   * - E3
     - P1 sees a queue's two oldest frames only. With both cut and not yet
       freed it cannot tell whether the queue waits, and the hold of
       ``ufa_eco1`` for any such queue had no bound, since the queue may hold
       nothing more.
     - medium
     - A queue waits when it holds more stored frames than frames cut and not
       yet freed. The queue writer gives a third-frame bit from its existing
       count, so P1 knows every waiting queue and the hold for this purpose is
       gone. Only the base's hold on the chosen queue remains, and it ends
       with the older frame's last read.
     - ``test_ninth_opening_goes_to_the_lower_queue``, bench runs
       ``workload``, ``random`` and ``turn`` on both revisions with the turn
       tracker, whose short frames cut two frames before the first is freed
     - model tests pass, revision benches pass
   * - E4
     - The replay rule of Fragment opening sends a replay whenever
       ``12 + L`` fits, so a 16-byte replay opens with 23 bytes left in
       ``ufa_eco2``.
     - medium
     - The rule also needs ``space`` of at least ``OPEN_MIN``. In
       ``ufa_eco2`` the replay fit test takes ``open_ok``, because a symbol
       whose first commit waits for the decision lead would carry the replay
       otherwise.
     - ``test_replay_is_padded_below_the_minimum``,
       ``test_symbol_below_the_minimum_is_pad``, ``eco2_tail.vec``, bench
       case ``tail_small_slot`` under backpressure, which fails on the RTL
       without the ``open_ok`` term
     - model tests pass, revision benches pass
   * - E5
     - ECO readiness counts while a lower queue "holds a frame" and gives the
       turn to the "highest non-empty queue". A queue whose last frame is cut
       but not yet freed is non-empty, so it would keep the run counting or
       take a turn with nothing to send.
     - medium
     - ECO readiness uses the waiting queue, top queue and lower queue of
       ``eco.rst``.
     - The model tests of E1 and E3, which use the same definition
     - model tests pass
   * - E6
     - The decision time, P1's evaluation cycle, cannot be seen at the ports,
       so a bench cannot tell whether a frame stored just before an opening
       counts, and back-to-back openings were not defined.
     - medium
     - A frame whose last beat is transferred at least 40 cycles, plus the
       cycles with ``mod_ready`` low, before the word holding the opening's
       first byte waits there. Closer to it the outcome is free. Back-to-back
       openings are defined, and a frame that waits at an opening waits at
       every later one until its last fragment.
     - The bench's turn tracker, which keeps every count that the window
       allows, in every run of both revisions
     - revision benches pass
   * - E7
     - The requirement counts fragments, and ``eco.rst`` counts new fragments
       only.
     - medium
     - No change. A replay repeats a fragment that was counted, or took its
       turn, when first sent, and replays go ahead of every queue by the
       base's rule, so counting them would let retransmissions decide the
       turn. ``eco.rst`` gives the reason.
     - ``test_replays_neither_count_nor_clear``, ``eco1_turn.vec``, bench
       case ``turn_across_replay``
     - model tests pass, revision benches pass
   * - E8
     - ``ufa_eco2`` made sums of 16 to 23 bytes INVALID, which the
       requirement does not ask for. Their grants became bad grants, and
       ``ufa_capacity`` changed.
     - medium
     - Sums of 16 to 23 bytes stay VALID in every revision, and their
       symbols are all pad in ``ufa_eco2``. ``ufa_capacity`` is unchanged.
     - ``test_smallest_capacity``, ``test_symbol_below_the_minimum_is_pad``,
       ``eco2_tail.vec``, bench cases ``tail_small_slot`` and
       ``tail_16_byte_slot``
     - model tests pass, revision benches pass
   * - E9
     - ECO readiness gives the 24 bytes as a header, 16 payload bytes and a
       trailer, which add to 28.
     - low
     - A header and 16 bytes of payload and trailer, so a fragment opened
       with 24 bytes left carries at most 12 payload bytes.
     - ``test_tail_of_23_24_25_bytes``, bench cases ``tail_23_bytes_left``
       to ``tail_25_bytes_left``
     - model tests pass, revision benches pass
   * - E10
     - ``interface.rst`` sends a turn due below 24 bytes to the first new
       fragment of the next symbol, though a replay may come first or the
       symbol may be the burst's last. ECO readiness placed both changes in
       one P1 block while ECO 2 changed ``ufa_capacity``, and the Profiles
       and Egress sections gave the 16-byte minimum without a revision.
     - low
     - The turn goes to the next new fragment. With ``ufa_capacity``
       unchanged both changes sit in the P1 block again, ECO 1 reading one
       more bit from the queue writer. The 16-byte minimum holds in every
       revision, as both sections now say.
     - ``test_tail_with_the_lower_queue_turn``, bench cases
       ``tail_23_bytes_left_with_turn`` to ``tail_25_bytes_left_with_turn``
     - model tests pass, revision benches pass
   * - E11
     - The clock leaves and scan chains of the new flops were not stated.
     - low
     - Each new flop sits on an existing gated leaf of the packer's clock
       gate that has a free sink and joins the scan chain of its nearest
       flop, at most one new flop a chain.
     - ``[frozen]`` clock tree of ``signoff/ufa_eco1.toml`` with the seven
       flops excepted, and the scan shift simulation through every chain on
       the ECO layout
     - open: the ``ufa_eco1`` layout routed clean on a copy of the release
       base (attempt 4) but was not carried to sign-off, and its run on the
       present base had not ended (attempt 5, runs/release_revisions.rst),
       so neither test has run

Surviving mutants
=================

Two of the twenty control mutants survive every bench run (run
``opened_bench``, ``signoff run signoff/ufa.toml --only
lock,design,bench,coverage,mutants -j 3`` at commit 35f4ca3: 30 of 30 caught
in all, 18 of 20 in control, and the same on ``ufa_eco1``'s patched copy;
runs ``lead_pass`` and ``outline_pass``, on the RTL before the last two
mends, left the same two). A third survivor of
the same draw, 108 (the ignore entry never set after a taken or dropped
replay), is killed by the ``repairs`` phase ``short_replay_before_pad``. Each was built into a copy of the RTL
and run through all bench runs, which gave cycle-identical ``mod_*``,
``sch_grant_ready`` and ``sch_ack_ready``. The arguments below are reasoning
from the RTL, not proofs. A formal check of the first ran out of time.

The bench of ``ufa_eco1`` let two more through on its layout of run
``outline_pass`` (``signoff run signoff/ufa_eco1.toml -j 6 --record``):
survivor 4 of the whole draw (bit 4 of the freed length stuck at 0 in the
queue writer, which on the base only ``r1_random.vec`` reached, and the
revisions do not run that file) and control 108 (ECO 1 takes a cut queue out
of the choice, which gives ``short_replay_before_pad`` slack). The
``malformed,registers`` run now refills a region to its last word while its
queue holds a frame, on every level, and the revision's ``turn`` run has the
case ``short_replay_after_cut_frames``. Each mutant was built by hand into
a copy of the patched RTL and fails the new check, and the unmutated copies
pass (commit 3b1cb80). The mutation checks of both revisions, whose draws hold
the same two, catch both (``ufa_eco1``: ``signoff run
signoff/ufa_eco1.toml --only mutants -j 4``, 30 of 30 and 18 of 20, with
only 99 and 106 left).

The mutation check of ``ufa_eco2`` on the RTL of commit 35f4ca3 (run
``opened_bench``, ``signoff run signoff/ufa_eco2.toml --only
lock,design,bench,mutants -j 2``) let a third through: survivor 29 of the
whole draw, ``replay_now`` stuck at 0 in ``ufa_packer_select.sv``, which
turns off the fetch stage's store read in a replay's commit cycle. On the
base and on ``ufa_eco1`` the phase ``replay_after_split_among_8_byte_frames``
kills it, since that read mends the gap it sweeps. ``ufa_eco2`` opens only
where 24 bytes are left, so the short openings of a split at a symbol's end,
which spend the lead in that phase, do not occur there. Scratch phases (not
committed) on a Verilator build of ``ufa_eco2``'s patched copy with the
mutant built in found no gap: the shape of that phase with 4-symbol grants,
slots of 60 to 143 bytes, tails of 1 to 13 bytes, replays of 1 to 34 bytes
and records 1 to 20 cycles after the grant (26,880 cases); the same with
3-symbol grants and frames of 8, 9, 12 and 16 bytes (11,424 cases); and
random batches of 1- to 40-byte frames, partly NACKed around grants of 2 to
4 symbols (450 rounds). The mutant stays a survivor of ``ufa_eco2``. That
the read cannot matter there is not shown: no argument was made beyond
these probes.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Mutant
     - Change
     - Why no test written from the specification can kill it
   * - 99
     - ``padding`` held at 0 in ``head_new`` of ``ufa_packer_emit.sv``
       (line 89)
     - ``padding`` is set only after a new fragment that closes its symbol
       and lasts until ``symbol_last``, at most two issues, with the closing
       record at the head and ``index`` at 0. There ``item1_buffered``,
       ``buffer_use``, ``check_item1_valid``, ``check_update1``,
       ``check_final1`` and the trailer flags are all blocked by
       ``head_pad`` or by ``index`` being 0, so the window, ``crc_final``
       and the trailer are unchanged. The mutant's ``check_start1`` reloads
       ``crc_state`` and ``previous_item``, which every later fragment
       reloads before use, and ``write1`` writes the same header again to
       the store word that already holds it. A replay read takes the bank
       ahead of that write, which waits at most two cycles in the bank's hold
       register, so the egress is unchanged. We take it as equivalent at the
       ports.
   * - 106
     - ``active`` held at 0 in ``ufa_ack_pipe.sv`` (line 224)
     - It only removes ``record_valid || masks_valid`` from the retransmit
       gate's enable. While the window holds an entry the gate is open
       anyway, and with the window empty every entry is free, so a record
       taken then changes nothing. The one lasting difference is fewer
       gated edges while idle, which can move the timeout scan's phase by
       one block at ``WINDOW`` 64, so a timed-out entry turns pending one
       cycle earlier or later. The specification allows a timeout to be
       seen within ``WINDOW``/32 cycles, so this is not equivalent cycle
       for cycle but no test from the specification can tell the two
       apart. It stays listed.
