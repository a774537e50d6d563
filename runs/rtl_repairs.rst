RTL repairs after the netlist freeze
====================================

Eight faults of the frozen RTL were found by running the specification's
cases at the ports of all three revisions, and a ninth came with the mend of
the eighth. Each was mended at its cause, and each has a phase of the bench
run ``repairs`` (tb/ufa_tb_repairs.svh) that failed before the mend and
passes after it. The revision patches in eco/ were rebased in the same
commits, so that ``ufa_eco1`` and ``ufa_eco2`` carry every mend.

Faults and mends
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Fault
     - Cause
     - Mend
   * - Replay from stale store words
     - A window entry ages from its allocation at P1's commit, but its words
       reach the store only when the emit stage issues them. A timeout during
       a ``mod_ready`` stall made the entry PENDING first, and the replay
       read old words.
     - The emit stage counts the fragments whose last store word it has
       written (``stored_sequence``), and P1 takes a replay only below that
       count.
   * - Fragments of length 0, and a hang on the revisions
     - A commit that leaves no slot VALID or WAITING inside a burst sets
       ``FRAG_LIMIT`` to 0, and P1 sized new fragments with it.
     - P1 offers no queue while the limit is 0, so the rest of the burst is
       pad. The reference model got the same rule and a test.
   * - Profile write or commit lost on a ring reset
     - The core side of the register crossing left an access when the
       synchronized request fell, which a ring reset causes, although the
       access was stalled behind a profile sum.
     - The core side finishes every access that it has taken and raises the
       acknowledge at once when it sees the ring reset. The ring side then
       leaves its reset to a high acknowledge and loads nothing until it
       falls.
   * - ``mod_valid`` gaps around replays and split tails
     - Too little decision lead: one opening every two cycles in 16-byte
       symbols, replay reads losing bank conflicts to store writes, and no
       lead at a burst's start.
     - Consecutive commits after a pad of a whole symbol under 24 bytes;
       replay reads ahead of store writes, which wait in a hold register of
       their bank; the first issue of a burst waits one cycle.
   * - Grant latency of 12 cycles after a drop
     - A dropped candidate was a commit of its own and made the evaluation
       stale.
     - The new fragment of the same evaluation is taken with the drop.
   * - ``STATUS.drain`` left at 1
     - Only the end of a drain cleared the flag, not a commit that took the
       slot out of WAITING.
     - The flag is 1 exactly while a slot is WAITING.
   * - Grant latency of 12 cycles when a release withdraws the offered
       candidate at the burst's first commit
     - The evaluation saw the candidate fit; the release withdrew it in the
       commit cycle, and the commit then took nothing, so the new fragment
       came from the next evaluation, one cycle later.
     - The commit takes the new fragment of the same evaluation when its
       fitting candidate is no longer shown, else evaluates the opening
       again.
   * - ``mod_valid`` gap before a replay after a split at a symbol's end
       among 8-byte frames of one queue
     - A replay's header item comes from the store and was aligned four
       cycles after its commit. Openings of 8-byte frames of one queue wait
       for the pop and only keep pace with the egress, so after the short
       openings of a split the lead stayed at what the burst's start gave,
       and the emit stage reached the replay's header, the second item of
       the word of the trailer before it, after three.
     - The fetch stage reads a replay committed while it holds no job and
       no decision in the commit cycle (section below).
   * - ``mod_valid`` gap in a burst that a replay opens before a cut tail
       and 8-byte frames of one queue
     - The mend above also read a replay that opens a burst in its commit
       cycle. Its header went out a cycle early while the openings after it
       kept P1's two-cycle rhythm, so the burst lost the lead that the first
       issue's wait gives, and the emit stage ran out of items before the
       8-byte frames, which wait for the pop.
     - The read in the commit cycle waits until the burst's first opening
       is committed (section below).

Bench
-----

``signoff run signoff/ufa.toml --only lock,design,bench`` and each
revision's bench, on the tests alone (commit acdc458, RTL of 0703640) and
on the repaired RTL (commit 3163b05). "fail" means the phase reported its
rule broken.

=================================== ===================== =====================
``repairs`` phase                   before (ufa/eco1/eco2) after (ufa/eco1/eco2)
=================================== ===================== =====================
replay_after_timeout_stall          fail / fail / fail    pass / pass / pass
replay_before_store_write           pass / pass / pass    pass / pass / pass
pad_after_invalid_commit            fail / fail / fail    pass / pass / pass
profile_access_across_ring_reset    fail / fail / fail    pass / pass / pass
replay_after_short_slot_pads        fail / fail / pass    pass / pass / pass
replay_third_in_burst               fail / fail / fail    pass / pass / pass
replays_among_17_byte_fragments     fail / fail / fail    pass / pass / pass
split_tail_rate                     fail / fail / pass    pass / pass / pass
latency_after_dropped_candidates    fail / fail / fail    pass / pass / pass
drain_clear_after_recommit          fail / fail / fail    pass / pass / pass
latency_after_withdrawn_candidate   fail / fail / fail    pass / pass / pass
=================================== ===================== =====================

``latency_after_withdrawn_candidate`` was added later, with its mend
(commit 66f713d). Its before and after columns are the phase alone,
``+test=repairs`` on a Verilator build of each revision's patched copy
(seed 1), with the RTL of 4e950ef without and with the mend: before, the
release one cycle ahead of the grant's handshake gave 12 cycles to the first
payload word on every revision; after, the worst of the 17 offsets is 11.

``replay_before_store_write`` drives the cycle-by-cycle case of a replay
taken a few cycles after its allocation with ``TIMER`` at divider 1 and
timeout 1. About 200 variations of it never gave a stale replay on the
frozen RTL, so the phase does not show that fault. It stays in, and the
fault is shown by ``replay_after_timeout_stall``, which failed in 5 of 12
rounds before the mend. A simulation monitor of store reads before their
writes (not in the repository) counted 33 such reads on the frozen RTL and
none after the mend, on all three revisions.

On the repaired RTL (run ``func1``, ``signoff run signoff/ufa.toml --only
lock,design,bench,coverage,mutants -j 6``, commit 3163b05):

- bench 16 of 16; coverage 99.87% of lines and 99.40% of branches;
- grant latency 11 cycles to the first payload word (10 before), the
  specification's limit, since the first issue of a burst now waits one
  cycle; first word 10 cycles; 0 burst stall cycles in ``workload``;
- mutants pass their bars: 28 of 30 in all and 18 of 20 in control. The
  survivors of the "all" draw (1, ``candidate_hot[29]`` in the acknowledge
  hold of entry 29, and 3, bit 7 of ``held_limit`` while slot 1 sums) are
  new with this RTL. Each got a check of its own: the ``profiles`` run now
  commits the other slot while one is WAITING and then the WAITING slot again
  under ``OLD_LIMIT``, and the ``retransmit`` run's acknowledge-across-pick
  sweeps keep the last lead fragment unreleased, so entry 29 is not the
  oldest. Run ``func2`` (the same command at commit 2acf381) then caught 30
  of 30 in all (one set aside) and 18 of 20 in control, with bench 16 of 16
  and the same coverage. The control survivors 100 and 107 are those argued
  in doc/design_review.rst;
- ``make revision-bench``: ``ufa_eco1`` and ``ufa_eco2`` 16 of 16 each.

``make short-frames`` (the listed failing case of frames of 1 to 7 bytes)
gives one stall cycle fewer at each length than before: 45, 45, 30, 29, 11,
10 and 6.

Replay after a split among 8-byte frames
----------------------------------------

The case: slot 0 VALID at 84 to 90 bytes, slot 1 INVALID, ``TIMER`` at
divider 4,096, timeout 15 and rtt 2. Fragment R, the 1- to 34-byte tail of
a frame of queue 2 whose head filled one symbol, is outstanding with the
8-byte frame S after it. Queue 1 holds the 1- or 2-byte tail of frame A and
six 8-byte frames. A grant of three symbols carries A's tail, three frames,
a fourth split at the first symbol's end, the fifth, and then the replay
of R, which a record at 5 to 9 cycles after the grant NACKs. The bench
phase ``replay_after_split_among_8_byte_frames`` (commit 7422704) sweeps
the 280 combinations and fails on any cycle with ``mod_valid`` low inside
the burst.

A trace of the 86-byte, 1-byte-tail case on the RTL before the mend (prints
in a scratch copy, not committed) showed the candidate shown at edge 38 of
the burst, the replay committed at edge 39 with the decision lead at 39
bytes, its header aligned at edge 43, and the emit stage stalled at edge 42
with the 8-byte frame's trailer item and the replay next, 0 items against
1 needed.

The mend (commit 9876f2d): when P1 commits a replay while the fetch stage's
job queue and the decision register are empty, the fetch stage takes the
replay as its job in that cycle and registers its first store read then;
the decision that arrives a cycle later continues the job, or is dropped
when that read took every word. The header then comes a cycle earlier. P1
compares the replay with the count of written fragments taken a cycle
late, so the earlier read still comes three cycles after the fragment's
last store write request, as before, and never passes its held write.

Runs on Verilator builds of each level's patched copy (the bench of commit
7422704, ``+test=repairs``, seed 1):

=========================================== ============== ==============
``replay_after_split_among_8_byte_frames``  before         after
=========================================== ============== ==============
``ufa``                                     40 of 280 gap  0 of 280
``ufa_eco1``                                40 of 280 gap  0 of 280
``ufa_eco2``                                0 of 280       0 of 280
=========================================== ============== ==============

The 40 are slots of 86 to 88 bytes with the record at 7 or 8 cycles, one
cycle each; on ``ufa_eco2`` the ECO 2 split rule pads the first symbol's
end instead. After the mend all twelve bench runs pass on each level's
build, and on the base ``signoff run signoff/ufa.toml --only
lock,design,bench,coverage,mutants -j 5`` (run ``replay_lead``, commit
9876f2d) reads bench 16 of 16, coverage 99.87% of lines and 99.41% of
branches, mutants 30 of 30 and 18 of 20 (survivors 99 and 106), 0 burst
stall cycles and 11 cycles to the first payload word. The same command
with ``--only lock,design,bench,mutants -j 3`` on each revision's patched
copy reads bench 16 of 16 and mutants 30 of 30 and 18 of 20 (survivors 99
and 106) on ``ufa_eco1`` and on ``ufa_eco2``, 0 stall cycles and 11 cycles
on both. Commit 2d193d3 then moved one register's declaration ahead of its
use, which the X check's strict reader required; the logic is the same,
and the layout runs below use that commit.

With that mend a replay that opened a burst was read a cycle earlier: a
scratch phase (not committed) of a 20- to 200-byte replay as the first
fragment measured 10 cycles to the first payload word after it and 11
before; new fragments stayed at 11. Scratch phases that found no gap before
or after that mend, so they do not tell the two apart: a replay as the first
fragment followed by 8-byte and 8- to 30-byte frames (0 of 300 rounds, seeds
5 to 8), and random NACKs at -2 to 14 cycles around grants of 2 to 4 symbols
of 40 to 200 bytes among frames of 8 to 90 bytes (0 of 400, seeds 6 to 8 and
11). ``make short-frames`` was unchanged (45, 45, 30, 29, 11, 10 and 6 stall
cycles at 1 to 7 bytes). The next section shows that reading a replay that
opens a burst early was itself a fault.

Replay opening a burst before 8-byte frames
-------------------------------------------

The case: slot 0 VALID at 84 to 172 bytes, slot 1 INVALID, ``TIMER`` at
divider 4,096, timeout 15 and rtt 2. Queue 0 holds fragment R, the 1- or
2-byte tail of frame P whose head filled one symbol, outstanding with the
8-byte frame S after it; a record acknowledges P's head. Queue 3 holds the 1-
or 2-byte tail of frame A, whose head filled one symbol, and six 8-byte
frames. A record that NACKs R and acknowledges S is taken 9 to 15 cycles
before a grant of three symbols, so the replay of R opens the burst, and A's
tail and the six frames follow it. On the RTL of commit 2d193d3 a replay that opens the
burst has its first payload word 10 cycles after the grant, a cycle ahead of
a new fragment, and ``mod_valid`` falls for one cycle inside the burst.

The cause: the read in the commit cycle (``direct`` in
``ufa_packer_fetch``) was meant for a replay committed inside a burst when
the lead has run out, but at a burst's first opening the fetch stage is
always empty, so it took that opening too. The replay's header went out at
edge 9 instead of 10, while the openings after it came at P1's two-cycle
rhythm and A's tail and the 8-byte frames waited for their queue's pop, so
the cycle of lead that the first issue's wait gives (``start_seen`` in
``ufa_packer_emit``) was spent, and the emit stage ran out of items.

The mend (commit 35f4ca3): ``ufa_packer_select`` keeps a flag ``opened``,
cleared at the grant and set by the burst's first commit of a replay, a new
fragment or a pad, and offers a replay to the fetch stage's read in its
commit cycle only when it is set. A replay that opens a burst is thus read
in the cycle after its commit, as before commit 9876f2d: header word at edge
10, first payload word at edge 11. The same commit evaluates the fetch
stage's issue logic twice, on the queue's head and on the replay read in its
commit cycle, and picks the result with the direct-read flag last. This
takes P1's commit off the address arithmetic, the worst path of run
``lead_pass`` (``packer.decision_valid_reg`` to ``packer.st_address[5]_reg``,
-0.212 ns). The logic is the same: ``eqy`` of ``ufa_packer_fetch`` against
the version before that change (scratch script, the issue-stage nets and
the direct flag left unmatched so that each partition runs from registers)
proved 460 of 460 partitions, and the twelve bench runs print the same logs
with either version. Synthesis gives 50,349 cells, 490 more than run
``lead_pass``.

The bench phase ``replay_opening_burst_before_8_byte_frames`` (commit
649510b) sweeps slots of 84, 95, 105, 118, 132, 150 and 172 bytes, replays
and tails of 1 and 2 bytes and records 9 to 15 cycles before the grant
(196 cases), and fails on a gap inside the burst or a first payload word
later than 11 cycles. Runs on Verilator builds of each level's patched copy
(``+test=repairs``, seed 1):

================================================ ============== ==============
``replay_opening_burst_before_8_byte_frames``    RTL 2d193d3    RTL 35f4ca3
================================================ ============== ==============
``ufa``                                          147 of 196 gap 0 of 196
``ufa_eco1``                                     147 of 196 gap 0 of 196
``ufa_eco2``                                     147 of 196 gap 0 of 196
first payload word, worst                        10 cycles      11 cycles
================================================ ============== ==============

The 147 are every case but a 2-byte replay with a 2-byte tail. The phase
``replay_after_split_among_8_byte_frames`` passes 280 of 280 on every level
both before and after, and the twelve bench runs pass on the base's build.
A scratch variant of the phase (not committed) with the six frames of 1 to 8
bytes and records 9, 12 and 15 cycles before the grant gapped, before and
after the mend, in 84 and 84 of 84 cases with 1- to 3-byte frames, 84 and 72
with 4- and 5-byte frames, 84 and 48 with 6-byte frames, 84 and 0 with
7-byte frames, and 63 and 0 of 84 with 8-byte frames. Frames of 1 to 7 bytes
back to back are the listed stall of short frames (doc/plan.rst, Short
frames).

Weaknesses found and not mended
-------------------------------

- The bench's check of a read across a core reset (``r4_core_read``)
  allows a fixed synchronizer delay. With a synchronizer model that passes a
  changing input one cycle late at random, the retry of a busy READ reads
  the reset value and the check reports an error, on the frozen and on the
  repaired RTL alike. The committed bench uses fixed two-flop delays and is
  not affected.
- ``mod_valid`` falls inside a burst of a 1- or 2-byte cut tail, frames of
  1 to 6 bytes of one queue and the replay of a 1- or 2-byte fragment (the
  scratch variant in the section above: 444 of 588 cases with 1- to 7-byte
  frames after the mend of commit 35f4ca3). It belongs with the listed
  stall of short frames (doc/plan.rst, Short frames), which no phase of the
  sign-off runs covers. An earlier scratch phase, with the
  replay later in the burst, gapped in 2 of 132 rounds with
  a 1- to 7-byte frame after the mend of commit 9876f2d and in 0 of 168 with
  an 8-byte frame; it was not run on commit 35f4ca3.
- The bench counts cycles with ``mod_valid`` low inside a burst everywhere,
  but only the sustained workload and a few phases that measure the gap
  fail on them, so a gap elsewhere in the other runs passes.
- The revisions' benches do not run ``r1_random.vec``. The survivor that only
  that file reached now has its own check, but others may not.
- The revision's case ``short_replay_after_cut_frames`` has no slack: the pad
  after the replay is decided in the last cycle that keeps ``mod_valid``
  high, so a change to the packer pipeline can let mutant 108 through again.

Layout
------

The repaired RTL is laid out again from an empty build folder (run
``repair_pass``, ``make gds THREADS=8``, scripts of commit 3163b05).
Synthesis gives 49,972 cells (7,405 flops, 165 clock gates), against
49,205 before; the fetch stage's hold registers add about 150 flops.
Placement reads -0.45 ns of setup at slow with ideal clocks (TNS -5.48 ns),
worst from ``sch_grant_count`` to ``packer.u_select.symbols_after``; the
probe of the RTL before the egress mends read -0.15 ns there.

Revisions' patches on the repaired base
---------------------------------------

``make ufa_eco2-patch THREADS=4`` (commit 2acf381) ran both revisions'
patched sources, synthesis and functional patches against the repaired
base's synthesis. ``ufa_eco1``: 709 gates and 12 flops, proved at 16,977 of
16,977 points after one strict retry (the first attempt left 14 points
unproved, among them the ``ID`` bit in ``cdc_read_data[0]``); the deliberately
broken copy of the patch fails at that point, as it must. ``ufa_eco2`` on
``ufa_eco1``: 143 gates, no flop, proved at 16,977 points. ECO 1's patch is
no smaller than on the frozen RTL (665 gates and 7 flops, then 671 and 12
for the reworked ECO 1 RTL), so its disturbance will again exceed 300
cells once placed.

The run then went on at eight threads:

=================== ==========================================================
stage               result
=================== ==========================================================
clock tree, first   -0.736 ns at slow after the last repair, through 26
                    ``buf_1`` rebuffers in series on ``sch_grant_count`` to
                    ``packer.u_select.symbols_after`` (3.1 ns of the path,
                    which has 1.37 ns of hold slack at fast without them);
                    stopped as the route began
clock tree          the same tree, then 84 interior rebuffer-chain cells
                    removed (flow/scripts/rebuffer_chains.tcl) and setup and
                    hold repaired again: +0.001 ns, hold +0.031 / +0.030 ns;
                    registers at 2.411 to 2.996 ns on estimates
global route        0 overflow; -0.723 ns before repair, +0.024 ns after it
                    and after 2 more chain cells were removed
detailed route      0 router violations after two antenna rounds; on the ECO
                    stage's extraction -0.455 ns on 33 endpoints, hold
                    -0.057 ns, 21 slew and 16 load pins, tree skew 0.931 ns
routed ECO round    576 cells added, 17 moved or resized; +0.102 ns on
                    estimates, -0.042 ns on 1 endpoint on its extraction
reroute, markers,   28 open nets routed, no marker, 0 antennas, 0 open nets,
settle              0 markers
settled route       ``polish_check.tcl`` on its own extraction: setup -0.042
                    ns, hold +0.165 ns slow and +0.066 ns fast, 15 slew and 16
                    load pins, 27 clock pins over 0.15 ns far from their
                    driver, 0 router markers, so polish round 1 runs
=================== ==========================================================

The frozen RTL's run ``release_pass`` read -0.442 ns after detailed routing
and -0.651 ns after its routed ECO round, with 104 open nets. Polish round 1
was running when this record was written; no sign-off of the repaired base
exists yet.


Second build and sign-off of the settled route
----------------------------------------------

The build folder was lost with its machine, so ``make gds THREADS=8`` was
run again from an empty folder (scripts of commit d953ef0). Every stage to
``settle`` gave the figures above again. Polish round 1 then read:

=========================== ==============================================
step                        result
=========================== ==============================================
edits on the settled route  setup +0.101 ns and hold +0.185 / +0.100 ns
                            on estimates, 0 slew and 0 load pins; 398
                            cells added, 29 moved or resized
route over the edits        8,691 nets with changed wiring, 4 router
                            violations, then 47 antenna nets; the
                            in-session marker passes held 73 markers for
                            three settle rounds (about 60 minutes)
marker session              0 markers, 0 antennas, 0 open nets
round 1 on its own          setup **-0.597 ns**, hold **-0.056 ns** at
extraction (polish2 check)  fast, 0 slew and 3 load pins, 0 far clock
                            pins
=========================== ==============================================

Round 1 lost 0.7 ns of setup and 0.16 ns of hold to its reroute, so round 2
was stopped and the settled route was finished instead (``make gds
POLISH_LAST=settle THREADS=8``). ``signoff run signoff/ufa.toml -j 8
--record`` on it: SIGNOFF FAIL, 25 groups pass (equiv, rtl, gatesim 24/24,
bench 16/16, coverage, mutants, crossings, routing, antenna, drc, lvs, ir,
power 20.71 mW, grid, macros among them). Open: setup -0.042 ns on 1 of
15,660 endpoints (``retransmit.ack_pipe.record_base[1]_reg`` to
``nack_bits[25]_reg``), hold met (+0.066 ns), 15 slew and 15 load pins at
slow (worst ``fb1.macro/A_DIN[24]`` 1.078 ns, ``place11830/X`` 405.8 fF).
Failed: ``clocks``, 12 of 7,405 clock pins over 150 ps at typical (worst
``packer.bad_pending_reg/CLK`` 421.5 ps), which the polish stage's sink
buffers mend; and ``goals``, die 2,223.4 um wide and 3.824e6 um2 against
the frozen 2,215.2 um and 3,793,175 um2. The floorplan had sized the core
from the netlist, and the repaired RTL's 760 more cells grew it. Commit
a493e90 fixes the core at the frozen outline; ``make check-floorplan``
on the new placement reads 49.9% of 3,708,871 um2. The layout has not been
built again on it.

Project checks on this layout: ``scan-shift`` PASS (8 chains, 0 errors);
the clock-tree check at the tree stage FAIL, insertion 3.049 ns and skew
0.730 ns. The final-layout checks (scan shift, clock tree, TopMetal2, idle
power) and the views were not run.

ECO 1 probe on the settled route (scratch folder, four threads): 721 cells
created and 329 swept; the twelve new flops went to chains 0 to 6 by the
shortest-chain rule; setup +0.005 ns and hold +0.165 / +0.100 ns on
estimates; its detailed route ended with 36 router markers, 861 cells
added or moved (limit 300) and 8,925 nets with changed wiring. Its settle
stage was stopped before it ended.


Third build on the frozen outline (run ``outline_pass``)
--------------------------------------------------------

The base was built again with ``make gds THREADS=8 POLISH_LAST=settle``
on the RTL of commit 66f713d (with the withdrawn-candidate mend) and the
scripts of commit 39367f4: the core at the frozen outline (die 2,215.20 x
1,712.34 um, 44.3% effective utilization at floorplan) and a new clock-tree
step for far sinks.

The cause of the clock-pin slew miss was read from run ``repair_pass``'s
final database. The tree builder had hung port registers and a few others
straight on branch nets up to 1,000 um from the branch's buffer
(``clknet_4_12__leaf_core_clk_regs`` drove sinks at x = 11 um and x = 1,027
um from a buffer at x = 518 um). The clock-tree stage now moves each
register clock pin more than 250 um from its driver to a copy of that driver
placed beside it, on the same input net. A buffer beside the far pins was
tried first and raised the latest register from 3.44 to 3.69 ns on
estimates, so it was not kept.

=================== ==========================================================
stage               result
=================== ==========================================================
synthesis           50,100 cells (7,405 flops, 165 clock gates)
clock tree          52 far-sink driver copies; registers 2.456 to 3.270 ns on
                    estimates after trimming; -0.445 ns at slow after the
                    last repair (``packer.u_select.symbols_after``)
global route        0 overflow; -0.659 ns before repair, +0.051 ns after
                    it; hold -0.006 ns at fast after the antenna diodes
detailed route      0 router violations; on the ECO stage's extraction
                    -0.149 ns on 33 endpoints, hold -0.119 ns at fast on
                    11, 15 slew and 14 load pins
routed ECO round    498 cells added, 17 moved or resized; +0.007 ns and
                    hold +0.100 ns on estimates; -0.176 ns on 6 endpoints
                    and hold +0.068 ns after its routing
reroute, markers,   78 open nets routed, 26 markers cleared by routing 22
settle              nets again, one antenna net mended; 0 antennas, 0 open
                    nets, 0 markers
=================== ==========================================================

``signoff run signoff/ufa.toml -j 6 --record`` on its final layout (bench of
commit 941375d): SIGNOFF FAIL, only because the pending row of the die
outline had nothing left to cover (the goals now pass, die 3,793,200 um2;
the row is removed). 25 groups pass, among them equiv, rtl, gatesim 24/24,
bench 16/16, coverage 99.87% / 99.41%, mutants 30/30 and 18/20, routing,
antenna, DRC, LVS, IR and power (21.51 mW). Open:

- setup -0.177 ns at slow on 15 of 15,675 endpoints, worst
  ``packer.u_select.eval_length[0]_reg`` to ``cut_frames[3]_reg``; hold met
  at +0.063 ns;
- at slow 13 slew, 19 load and 5 fanout pins (SRAM data pins, flop outputs,
  and tree buffers with 10 to 14 loads);
- 2 of 7,405 register clock pins over 150 ps at typical (197.6 ps), down
  from 12 (421.5 ps) in run ``repair_pass``.

The fanout pins are the far-sink step's own doing: it put up to six copies
on one input net. Commit baebbaf stops the copies at 8 loads and gives the
rest a buffer beside them; that version has not been through a layout.

Both revisions were started on this base with ``make ufa_eco2-gds THREADS=8
POLISH_LAST=settle``. ECO 1 (737 gates and 12 flops, proved at 16,977
points; its twelve flops joined chains 0 to 6) added 868 cells and removed
415, rerouted 6,399 nets over them, and read -0.030 ns on estimates after
its repair rounds. Its detailed route held at 45 to 68 router markers over
the thirty iterations, and its marker passes were still running when this
record was written, so neither revision has a layout or a sign-off on this
base.

Project checks on the final layout (``make -o cts scan-shift-final
clock-tree-final check-topmetal2 idle-power POLISH_LAST=settle THREADS=8``;
``-o cts`` because the head's clock-tree script is newer than this layout):

============== ===============================================================
check          result
============== ===============================================================
scan shift     PASS: 8 chains (1,033 to 1,034 flops, 172 on ``ring_clk``), 4
               loads of 1,034 shifts, 0 errors
clock tree     FAIL: insertion 3.712 ns, skew 1.421 ns (limits 2.7 and 0.6);
               earliest ``fb3.macro/A_CLK`` 2.291 ns, latest
               ``retransmit.entry[44].status[0]_reg/CLK``
TopMetal2      PASS: 0 of 528,888 shapes; the strap case fails as it must
idle power     first stopped (``stoll``) in OpenSTA's VCD reader, on the
               64-bit ``mac_tdata`` and ``mod_data`` and on the SRAM models'
               real variables. With buses of 64 bits written bit by bit and
               reals dropped, it ran and read FAIL, 1,239.5%: load 4.639 mW,
               idle 57.500 mW. The load window holds 16 times the value
               changes per nanosecond of the idle one, so the VCDs are in
               the right order; the cause of the inverted figures was not
               traced
============== ===============================================================

ECO 1 on this base
------------------

``make ufa_eco2-gds THREADS=8 POLISH_LAST=settle`` (scripts of commit
39367f4) built ECO 1 to its final database; ECO 2's routing was then
stopped, so ``ufa_eco2`` has no layout on this base. ``make -o cts
ufa_eco1-gds`` wrote its GDS.

=================== ==========================================================
step                result
=================== ==========================================================
patch               737 gates and 12 flops, proved at 16,977 points after
                    one strict retry; the broken copy fails
placement and       868 cells added, 415 removed, 3 moved, 10 resized; the
repair rounds       12 flops on chains 0 to 6; -0.030 ns on estimates
routing             6,399 nets routed again over the new cells, 981 and
                    1,034 more over router markers; 45 markers left by the
                    detailed route, cleared by the settle stage with 154
                    antenna diodes; 0 antennas, 0 open nets, 0 markers
=================== ==========================================================

``signoff run signoff/ufa_eco1.toml -j 6 --record``: SIGNOFF FAIL, 25
groups pass (equiv, rtl, gatesim 24/24, bench 16/16, coverage, mutants,
routing, antenna, DRC, LVS, IR, power 21.58 mW). Failed: ``frozen``, whose
exception named the third-frame flops ``queue_writer.qw_third_valid*``
while synthesis names them ``packer.qw_third_valid*`` (mended afterwards;
``--only frozen`` on the same layout passes 8 of 8), and ``clocks``, the
start's two pins at 198.6 ps. Open: setup -1.309 ns on 45 endpoints, worst
``packer.qw_nonempty[2]_reg`` to ``packer.u_select.eval_length[4]_reg``;
hold +0.023 ns; 23 slew, 16 load and 5 fanout pins at slow; 871 cells
disturbed against 300. The mutation check passes its bars but leaves
survivor 4 of the "all" draw (bit 4 of ``qw_head_length`` in the queue
writer's ``free_words``) and control survivor 108, which the base's
``short_replay_before_pad`` phase kills but the revision's bench does not.
Neither has a test on the revision yet. The revision's project checks were
not run.

ECO 2 on this base
------------------

``make -o cts ufa_eco2-gds THREADS=8 POLISH_LAST=settle`` (scripts of
commit 39367f4) built ECO 2 on ECO 1's final database of the same run.

=================== ==========================================================
step                result
=================== ==========================================================
patch               151 gates, proved at 16,977 points; the broken copy fails
placement and       184 cells added, 106 removed, 29 moved, 39 resized;
repair rounds       -1.513 ns on estimates after legalizing (ECO 1's misses
                    and the new logic), -0.235 ns after the three rounds
routing             4,989 nets with changed wiring; 1 router marker left,
                    cleared by the settle stage with 109 antenna diodes; 0
                    antennas, 0 open nets, 0 markers
=================== ==========================================================

``signoff run signoff/ufa_eco2.toml -j 6 --record`` (bench of commit
3b1cb80): SIGNOFF FAIL, 27 groups pass, among them frozen, equiv, rtl,
gatesim 24/24, bench 16/16, coverage, mutants (30 of 30, 18 of 20, with
survivors 99 and 106 only), routing, antenna, DRC, LVS, IR, power
(22.51 mW) and goals (213 cells disturbed against 300). Failed: ``clocks``,
the base's two pins at 197.9 ps (row added to the pending list). Open:

- setup -0.954 ns at slow on 30 of 15,699 endpoints, worst
  ``packer.u_select.eval_length[0]_reg`` to ``cut_frames[7]_reg``, the path
  that the base misses by 0.177 ns; hold met at +0.007 ns at fast;
- 32 slew, 14 load and the base's 5 fanout pins at slow.

Project checks of both revisions (``make -o cts ufa_eco1-checks`` and
``ufa_eco2-checks``, ``THREADS=8 POLISH_LAST=settle``, scripts of commit
3b1cb80):

============== ========================== ==========================
check          ``ufa_eco1``               ``ufa_eco2``
============== ========================== ==========================
frozen layout  PASS: 8 macros, 10,355     PASS: the same
               wires and 56,418 vias of
               supply, 0 differ
scan shift     PASS: 8 chains of 1,035    PASS: the same
               (172 on ``ring_clk``), 4
               loads, 0 errors
clock tree     FAIL: 3.676 / 1.395 ns     FAIL: 3.703 / 1.399 ns
TopMetal2      PASS: 0 of 544,118 shapes  PASS: 0 of 547,086 shapes
X check        PASS                       PASS
idle power     PASS: 50.900 / 4.639 mW,   PASS: 50.800 / 4.639 mW,
               9.1%                       9.1%
============== ========================== ==========================

The polish stage with its narrow reroute (``POLISH_REOPEN_MARGIN`` 0, commit
4b5c3c6) was tried on a copy of the base's settled route in a scratch folder
with four threads (``make -o settle polish FLOW_BUILD=...``). It placed 20
far clock buffers, cleared every slew and load pin and read -0.024 ns with
hold met on estimates, and its reroute took 2,066 nets instead of 8,051. The
detailed route then left 309 router markers (Metal2 spacing and shorts, most
of them in the west strip at x < 200 um and near x = 1,700 um, y = 800 um,
where the new cells sit), and two marker passes over 3,200 nets each kept
310, so the run was stopped and was not timed on its own extraction.

The clock-tree stage of commit baebbaf (far-sink copies stop at 8 loads on
their input net, the rest get a buffer beside them) was run on a copy of
this base's gates database in a scratch folder (``make -o gates clock-tree
FLOW_BUILD=... THREADS=8``). It made 28 copies and 24 buffers, and its
largest clock net fanout is 8, so the 5 fanout pins of this layout would
not return. Its setup on estimates matches run ``outline_pass`` (-0.445
ns). The project's clock-tree check on its estimates reads 3.311 / 1.025
ns, earliest ``fb3.macro/A_CLK`` 2.286 ns and latest
``capacity.drain_mark[2]_reg`` 3.311 ns, so the late tree is not the far
sinks' doing.

The route stage on that tree first stopped right after taking out 26
rebuffer-chain cells, at the next parasitic update (``GRT-0267``, a merged
net whose old segments no longer reached its pins). With the removal inside
an incremental global route (commit 606ffce) the same probe routed through:

=================== ==========================================================
step                result
=================== ==========================================================
global route        -0.610 ns at slow before repair, -0.043 ns after it;
                    -0.047 ns and hold +0.031 ns at fast after the chains'
                    repair, -0.048 ns after the antenna diodes
detailed route      0 router violations after five iterations, 0 antennas
routed ECO round    on its extraction -0.299 ns on 32 endpoints (outline_pass
                    -0.149 ns on 33), hold -0.109 ns at fast on 17, 12 slew
                    and 18 load pins; 494 cells added, +0.011 ns and hold
                    +0.100 ns on estimates, -0.230 ns on 14 endpoints, hold
                    +0.061 ns, 10 slew and 15 load pins once routed
                    (``outline_pass`` -0.176 ns on 6)
=================== ==========================================================

So the head's tree removes the fanout misses but does not by itself close
setup or the electrical pins; the probe stopped after this stage.

Idle power and mutants
----------------------

The 1,239.5% of the base's idle-power check in the table above was the
recipe's bad case, which swaps the two windows and must fail; it printed
after the real check's PASS at 8.1%. Tracing it found a real fault: the
workload simulation left every name that begins with an underscore out of
its VCD, so 108,528 of 188,214 pins (the synthesized logic and 160 of 439
clock gates) took OpenSTA's estimates. With ``--trace-underscore`` and a
check that each window annotates every pin itself (commit 8dee8f6), ``make
-o cts idle-power THREADS=8 POLISH_LAST=settle`` reads on the base's final
layout:

.. code-block:: text

   load: 188214 of 188214 pins annotated from build/ufa/power/load.vcd
   idle: 188214 of 188214 pins annotated from build/ufa/power/idle.vcd
   standard-cell power: load 50.700 mW (load.vcd), idle 4.629 mW (idle.vcd), idle/load 9.1% (limit 15%)
   IDLE POWER PASS

and the swapped case now stops on ``load: mac_tvalid is never asserted``.

ECO 1's two survivors without a test (4 and control 108) have checks of
their own since commit 3b1cb80 (doc/design_review.rst, Surviving mutants).
ECO 2's mutation check draws the same two and catches them, 4 in the
``malformed,registers`` run and 108 in the ``turn`` run, so only 99 and 106
survive there. ``signoff run signoff/ufa_eco1.toml --only mutants -j 4``
on the same sources (commit 3b1cb80, separate output folder) reads 30 of 30
and 18 of 20, also with only 99 and 106 left.


Layout of the replay read in its commit cycle
---------------------------------------------

The mend was laid out in a new run of the base from an empty start, not by
an ECO of the old routed database, so the tree holds no script or patch of
such an ECO.

The first run of the RTL of commit 2d193d3 (run ``lead_gated``, scripts of
commit 2d193d3, ``make gds THREADS=8 POLISH_LAST=settle``) placed at
-0.59 ns and read -1.094 ns after its clock tree. Its route stage stopped
before detailed routing, as the stage does above 0.1 ns of setup: -0.700 ns
after two repair passes on global routing, at the enable of a clock gate
that synthesis had now put in front of the eight ``symbols_after`` flops of
P1. The flops sit by the ``sch_`` pins on the west edge, 2 mm from their
enable logic, and the enable comes from ``sch_grant_count`` after its input
delay (4.3 ns) and from P1's commit; a gate needs it before its own clock,
a tree level ahead of the flops'. Run ``outline_pass`` had the same flops
ungated and met at the same stage. Commit af653f1 takes their enable apart
before synthesis's clock-gate pass (165 gates instead of 166).

Run ``lead_pass`` (scripts of commit af653f1, the same command) then went
through:

=================== ==========================================================
stage               result
=================== ==========================================================
placement           +0.16 ns at slow with ideal clocks; 49,859 cells
clock tree          +0.007 ns, hold +0.029 ns; largest clock net fanout 8;
                    the clock-tree check on estimates 2.765 / 0.637 ns
global route        -1.459 ns before repair, +0.033 ns after, -0.056 ns
                    after the antenna diodes
detailed route      0 violations
routed ECO round    -0.578 ns on 107 endpoints on its extraction; 415 cells
                    added, 15 moved; +0.116 ns on estimates, -0.212 ns on 7
                    once routed; 6 slew and 11 load pins
reroute, markers,   4 router markers cleared in one pass; settled with 0
settle              antenna nets, 0 open nets, 0 markers
sign-off            SIGNOFF OPEN, 26 groups pass; open slack (-0.212 ns),
                    electrical (6 / 11 / 0 at slow) and clocks (6 pins,
                    160.3 ps); power 21.33 mW
=================== ==========================================================

Its worst path is the one the mend added: from the decision register's
valid flag through P1's commit into the fetch stage's read of a replay in
its commit cycle. The project's checks on the final layout: clock tree
3.154 / 0.915 ns (fail), scan shift 0 errors, no TopMetal2 shape, idle
power 9.0%. ``.ci/run`` on a clean clone of commit e172b10 with an empty
HOME passed in 13 min 47 s, beside the route stage of this run.

``ufa_eco1`` was then laid out on this base (``make ufa_eco2-gds THREADS=8
POLISH_LAST=settle``; its route stage added 748 cells, removed 480, moved 8
and resized 15) and signed off with ``signoff run signoff/ufa_eco1.toml -j 6
--record``, which wrote its figures to runs/signoff.csv: setup -1.461 ns,
hold +0.020 ns, 756 cells disturbed. Its verdict and report, the layout of
``ufa_eco2`` that had started on it and the build folder were lost with the
machine before they were read.

Layout of the mended RTL (runs ``opened_*``)
--------------------------------------------

The RTL of commit 35f4ca3 and the two same-logic changes after it were laid
out from an empty build folder with ``make gds THREADS=12
POLISH_LAST=settle`` (stage figures in runs/runs.csv). Three runs stopped
at global route, where the route stage stops above 0.1 ns of setup, and
each cause was read from its paths and mended before the next run:

=================== ==========================================================
run                 stop and mend
=================== ==========================================================
``opened_gated``    -0.350 ns: a gate and its copies shared one enable net
                    driven by a nor3_1 (2.39 ns slew); commit ae4ff1b puts a
                    buf_8 on each such net at the clock-tree stage
``opened_enable``   -0.310 ns: ``sch_grant_profile`` to P1's ``space`` through
                    the capacity select and the overhead subtraction; commit
                    b3ce57c forms each slot's start space first
``opened_spaced``   -0.475 ns: ``sch_grant_count`` to ``space`` through the
                    start select and three commit selects; commit 03f0689
                    applies P1's start last
``opened_pass``     global route +0.017 ns after repair, detailed route 0
                    violations; the routed ECO round read -0.023 ns on
                    estimates and -0.720 ns once routed
=================== ==========================================================

``signoff run signoff/ufa.toml -j 10 --record`` on ``opened_pass``: SIGNOFF
OPEN, 26 groups pass; setup -0.720 ns on 60 endpoints, hold +0.013 ns, 11
slew and 17 load pins at slow, 2 clock pins at 162.9 ps; power 21.82 mW;
bench 16 of 16, gate-level 24 of 24, mutants 30 of 30 and 18 of 20. This
misses the -0.177 ns of run ``outline_pass``. The polish stage, the
project's own checks and the views were not run on this layout, and
neither revision was laid out on it. ``.ci/run`` on a clean clone of commit
03f0689 with an empty HOME passed in 16 min 54 s.
