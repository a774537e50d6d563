Polish pass: the last misses of the base mended on its routed database
======================================================================

Run ``release_pass`` left the base open on setup (-0.662 ns), slew and load
(31 and 10 pins at slow) and clock-pin slew at typical (427 ps on 15 pins),
with their causes found (runs/release_pass.rst). A full run with the fixes
in the clock gate and tree stages would have taken about 3.5 hours; instead a
new stage, ``polish`` (flow/scripts/polish.tcl), mends them by edits on the
settled route, as the ECO round of ``signoff help levels`` does, and routes
again only over its edits. Its input is the unchanged ``settle.odb`` of run
``release_pass`` (every stage up to ``settle`` found its inputs unchanged),
and ``finish`` now reads ``polish.odb``::

    make gds THREADS=8

The edits
---------

Figures from build/ufa/polish.log (scripts of commit 8b806af), on sign-off's
extraction of the settled route for the kept nets and placement estimates for
the changed ones:

=========================== ==============================================
step                        result
=========================== ==============================================
start (extracted)           setup -0.662 ns, hold +0.036 / +0.008 ns,
                            31 slew and 11 load pins
clock sinks                 5 leaves with a register clock pin over
                            0.15 ns at slow; 14 buffers (``sg13g2_buf_8``)
                            beside groups of far sinks, 191 to 1,243 um
                            from their leaf's driver
repair_design               12 buffers: setup -0.481 ns, 20 slew and 10
                            load pins left
slew and load buffers       17 beside SRAM data inputs (``sg13g2_buf_4``),
                            10 beside drivers over their load: the enable
                            driver ``fanout24763``, three placement
                            buffers, three registers, three ``rtdesc``
                            outputs; 3 slew and 1 load pin left on
                            estimates
repair_timing -setup        setup +0.101 ns, 0 slew and 0 load
repair_timing -hold         29 hold buffers: hold +0.140 / +0.100 ns
changes                     87 cells added before routing, 14 resized,
                            221 nets changed, 2,598 nets with extension
                            points, 3,633 nets over new cells routed again
=========================== ==============================================

The first buffers beside the SRAM inputs and the strong drivers cost
0.3 ns of setup and 0.4 ns of hold on estimates; the resizer then repaired
both.

Routing: two attempts
---------------------

Attempt 1 (antenna passes clearing each new diode's gcell and the eight
round it, as for new logic): detailed routing went from 12,313 violations to
0 in seven iterations, no net was left open (the wire-based open-net pass
found none), and 34 nets broke an antenna rule. The antenna passes then
routed again 1,505, 966, 1,060, 336, 608 and 427 nets over the new diodes
and left 19, 15, 4, 10 and 8 nets over the limit: about one net in a hundred
routed again broke the rule anew, so the passes did not converge. Stopped
after 90 minutes.

Attempt 2 (commit 8b806af: the antenna pass clears only the diodes' own
gcells): the same edits and routing to 0 violations; the antenna passes
routed again 341, 79 and 27 nets and left 5, 3 and 0 nets over the limit.
Settled with 0 antenna nets, 0 open nets and 0 router markers. In all, 170
cells added (diodes included) and 14 resized; 4,782 nets have changed
wiring. The stage took 60 minutes at eight threads.

Sign-off of attempt 2 (``signoff run signoff/ufa.toml -j 6 --record``, 62
minutes): 26 groups pass, routing, antenna, DRC and LVS among them, and the
clock-pin slew at typical now passes (the ``clocks`` group failed only on
its stale pending row). But setup was -1.416 ns on 11 endpoints and 35 slew
and 4 load pins missed: the worst path ran through ``fanout25177``, a
``sg13g2_buf_1`` that ``repair_design`` had put on the shared enable net
(30 loads, 22 of them antenna diodes that the passes had added to the net,
443 fF, 2.16 ns). Cause: after each edit the stage read the old extraction
back over the placement estimates, so a changed net that kept its name was
timed on its old wire; the enable net looked fine and the targeted repair
never saw it.

Attempt 3 (commit f2eea39): the violators are read on the extraction before
the resizer runs; a driver whose net is a shared clock gate enable gets a
``sg13g2_buf_4`` beside each gate's GATE pin as well as the strong buffer
beside it; each net that an edit changes is estimated from placement on its
own (``est::estimate_parasitic_net``) and the extraction is not read back;
``repair_design`` runs after the targeted buffers with a 20% slew and load
margin. On the estimates:

=========================== ==============================================
step                        result
=========================== ==============================================
start (extracted)           setup -0.662 ns, hold +0.036 / +0.008 ns,
                            31 slew and 11 load pins
clock sinks                 14 buffers on 5 leaves; hold at fast -0.054 ns
targeted buffers            18 beside SRAM data inputs, 7 beside the GATE
                            pins of ``_83201_`` and its copies, 11 beside
                            drivers: setup -0.162 ns, 0 slew, 0 load
repair_design, 20% margin   30 buffers in 64 nets
repair_timing               setup +0.101 ns (5 buffers, 14 resized);
                            49 hold buffers, hold +0.140 / +0.100 ns
routing                     134 cells added, 19 resized, 4,876 nets over
                            them routed again; 0 violations; antenna
                            passes on 42, 9, 4, 2, 1 and 1 nets (575 to 12
                            nets routed again each); settled clean in
                            three rounds
in all                      233 cells added (diodes included), 19 resized,
                            5,938 nets with changed wiring; 115 minutes
=========================== ==============================================

Sign-off and project checks of attempt 3
----------------------------------------

``signoff run signoff/ufa.toml -j 6 --record`` on the final layout (65
minutes): SIGNOFF FAIL, 26 groups pass (lock, design, size, structure,
placement, antenna, crossings, grid, equiv, bench 15/15, parasitics,
corners, constrained, exceptions, sdc, coverage, routing, power 19.27 mW,
lvs, macros, ir, gatesim 22/22, rtl, mutants, drc, goals). ``clocks``
failed only because its pending row no longer held anything (clock-pin slew
at typical and port skew pass on every pin); the row is removed. Open:

- ``slack``: setup -0.624 ns at slow on 13 endpoints, worst
  ``queue_writer.beat_user[1]_reg`` to ``fb2.a_enable_reg``. Of it, 1.24 ns
  is ``fanout25213``, a ``sg13g2_buf_2`` that ``repair_design`` put behind
  the stage's new ``sg13g2_buf_8`` on the shared enable net (9 loads with
  the diode, over the fanout limit of 8 as the resizer counts), which routed
  to 522 fF; on the placement estimate it read under its limit. The launch
  also starts 0.36 ns later through the new clock buffer of
  ``beat_user[1]``. Hold passes at every corner.
- ``electrical``: 1 slew pin (``fb3.macro/A_DIN[20]``, 0.641 ns against
  0.595) and 6 load pins (``fb0.a_write_data[16]_reg/Q`` 363 fF; five SRAM
  data outputs 66 to 81 fF against 64 fF), none of them missing before the
  stage routed its own changes.

The lesson for the next round: the stage's changed nets are judged on
placement estimates, which read long nets around the macros short of their
routes, so a second polish round on the stage's own extraction (the
targeted buffers find these pins directly) is the next step; it was not
run.

Project checks on the same layout: ``make clock-tree-final``: insertion
3.173 ns, skew 0.958 ns (FAIL against 2.7 / 0.6; earliest ``rtdesc``
A_CLK 2.215 ns, latest ``retransmit.ack_pipe.candidate_index[2]``
3.173 ns); ``make check-topmetal2``: PASS, 0 of 526,590 shapes (the strap
case fails); ``make scan-shift-final``: PASS, 8 chains, 4 loads of 1,010
shifts, 0 errors; ``make idle-power``: PASS, 7.5% (idle 4.119 mW, load
55.200 mW; swapped windows fail).

Round 2
-------

The same stage run again on the first round's result (``make polish2``,
commit 966d446, eight threads), so that it reads its own extraction: the
first round had judged its edits on placement estimates. It found one leaf
with far sinks (5 clock buffers), 1 SRAM data input over slew and 6 drivers
over load (a write-data register and five SRAM data outputs, each given a
buffer beside the driver); ``repair_design`` with its 20% margin inserted
18 buffers, ``repair_timing`` resized 7 cells, removed 1 buffer and
inserted 2 (setup -0.624 to +0.101 ns on the stage's estimate), and hold
repair inserted 46 buffers. 111 cells added, 7 moved or resized, 4,231
nets with changed wiring; routing settled in two antenna passes (28 and 6
diodes) with 0 antenna nets, 0 open nets and 0 markers. 40 minutes.

Sign-off of its final layout (``signoff run signoff/ufa.toml -j 6
--record``, runs/signoff.csv): SIGNOFF OPEN, 27 groups pass (DRC, LVS,
routing, antenna, IR, power 19.28 mW, gatesim 22/22, equiv, rtl, mutants,
clocks among them); open:

- ``slack``: setup -0.266 ns at slow on 4 of 15,327 endpoints (0.485 ns in
  all), worst ``retransmit.ack_pipe.candidate_index[0]_reg`` to
  ``retransmit.rtdesc_address[3]_reg``: the launch clock arrives 0.92 ns
  after the capture clock (the retransmit gate's subtree, the clock tree
  miss below), and the flop's Q net, rerouted by the round (its wire 12% longer than
  after round 1, own probe of both databases), drives 168 fF at 1.06 ns
  slew. Hold passes at every corner.
- ``electrical``: 3 SRAM data inputs over slew at slow (``fb0`` and ``fb2``
  ``A_DIN[27]``, 0.715 and 0.685 ns against 0.595; ``fb0.macro/A_DIN[19]``
  also over at typical and fast) and 3 SRAM data outputs over load
  (``fb2.macro/B_DOUT[26]`` 72.4 fF, ``B_DOUT[22]`` 67.6 fF,
  ``rtdesc.macro/A_DOUT[5]`` against 64 fF). None of them missed before the
  round; each is a net that its own edits changed.

Each round mends what it reads and leaves fewer and smaller misses on the
nets that it changed: setup -0.624 to -0.266 ns, 13 to 4 endpoints, slew
and load 7 to 6 pins.

Round 3
-------

The same stage once more on round 2's result (``make polish3``, commit
530c775, eight threads). Its log was cut short at 23:37 by a second copy of
the stage that a make call on a revision started by mistake (the base's
``finish`` then depended on ``polish3``); that copy was stopped at once and
the first ran on. Lines read before the cut: it buffered the 3 SRAM data
inputs and the 3 SRAM data outputs that sign-off had named, setup read
+0.063 ns after ``repair_timing`` on its estimate, hold +0.135 / +0.100 ns
after hold repair; at the end 101 cells added, 2 moved or resized, 3,248
nets with changed wiring, settled in three antenna passes (37, 21, 3
diodes) with 0 antenna nets, 0 open nets and 0 markers.

Own report on its extraction (``finish.tcl`` into a scratch folder, then
both corners in one session, so the fast figures stand only as a probe):
setup -0.090 ns at slow on 2 endpoints (``retransmit.rtdesc_address[3]``,
``retransmit.entry[1].status[1]``), no hold miss, no slew pin and 1 load
pin (``fb3.macro/B_DOUT[25]``, 70 fF against 64). Round 3 stayed outside
the chain until the revisions could be built again; commit bfde6c9 takes
it in, with round 4 after it.

Round 4
-------

``make polish4`` (commit bfde6c9, eight threads, 31 minutes): on round 3's
extraction it read -0.090 ns, buffered one far register clock sink, the
load pin and the setup paths (+0.063 ns on its estimate), repaired hold to
+0.148 / +0.101 ns; 50 cells added, 2,723 nets with changed wiring, settled
in two antenna passes (9 nets, then 0). ``make gds THREADS=8`` with
``finish`` reading ``polish4.odb``.

Sign-off (``signoff run signoff/ufa.toml -j 6 --record``) was stopped after
its slack group, once the cause below was read: setup -0.180 ns at slow on
4 endpoints, worst again ``retransmit.ack_pipe.candidate_index[0]`` to
``retransmit.rtdesc_address[3]``. The ECO stage of ``ufa_eco1``, which read
the same extraction, counted 2 slew pins and no load pin.

The launch clock of that path is 0.92 ns late, and the report shows where:

::

     5  570.7665  0.0900  0.1738  1.9699 ^ clkbuf_leaf_3_retransmit.ack_pipe.gated_clk/X
     1   18.1150  0.1440  0.8854  2.8553 ^ clock_gate_copy_235/GCLK (sg13g2_slgcp_1)

One leaf of the retransmit gate, driven from (855, 839) um, reaches four
clock gates at (406, 574), (592, 597), (632, 604) and (1,143, 1,459) um, 0.86
ns of slew at their CLK pins (own probe on the final extraction). The
polish stage buffers far register clock pins only, so no round had touched
it; every round's repair mended the data side on estimates and lost it again
once routed.

Round 5
-------

``make polish5`` (commit 354788d, eight threads, 48 minutes) runs
flow/scripts/polish_gates.tcl: the polish script with clock gate CLK pins
among the clock sinks, and a second buffer halfway to any group more than
240 um from its driver. Rounds 1 to 4 keep flow/scripts/polish.tcl, the
script that they ran with, so that their stamps stand.

=========================== ==============================================
step                        result (build/ufa/polish5.log)
=========================== ==============================================
start (round 4 extracted)   setup -0.180 ns, hold +0.146 / +0.083 ns,
                            2 slew pins
clock sinks                 2 leaves (queue writer, retransmit): 6 buffers
                            beside gate groups 81 to 909 um from their
                            driver, 5 of them with a halfway repeater
after clock buffers         setup -0.002 ns, hold fast -0.043 ns
slew, load, setup           +0.111 ns on its estimate, 0 slew, 0 load
hold                        +0.132 / +0.100 ns
routed and settled          87 added, 1 moved or resized, 3,436 nets with
                            changed wiring; antenna passes 12, 0 nets
=========================== ==============================================

Sign-off of its final layout (``make gds THREADS=8``, then ``signoff run
signoff/ufa.toml -j 6 --record``, runs/signoff.csv): SIGNOFF OPEN, 27
groups pass (DRC, LVS, routing, antenna, IR, power 19.31 mW, gatesim 22/22,
equiv, rtl, mutants, clocks among them); open:

- ``slack``: setup -0.180 ns at slow on 3 endpoints (0.298 ns in all), worst
  ``retransmit.pick_index[1]`` to ``retransmit.rtdesc_address[3]``. The late
  gate copies are gone from the path; it now launches 0.44 ns after its
  capture clock through the register tree of the retransmit gate, and its
  weak gates drive long wires (``_42996_``, a ``nand3_1`` into 96 fF, 1.37
  ns). Hold is met at every corner (+0.075 ns).
- ``electrical``: 3 SRAM data inputs over slew at slow (``fb2.macro/A_DIN[2]``
  0.644 ns, ``fb3.macro/A_DIN[29]`` 0.641 ns, against 0.595) and 2 pins over
  load (``fb0.a_write_data[21]_reg/Q`` 341 fF against 300, also at typical;
  ``fb2.macro/B_DOUT[25]`` 68.8 fF against 64).

Rounds 4 and 5 both end at -0.180 ns on the same endpoint, each from a
different start, and each round's estimate read setup met. The polish stage
has now had five rounds; what it reads before routing no longer predicts
what it gets after (+0.111 ns estimated, -0.180 ns signed off), and one
cause was found after this run, in the revisions' record
(runs/release_revisions.rst): the reopen pass also reroutes clock-tree nets
whose wires pass over changed cells (2,457 nets reopened in round 5). It
now keeps clock nets' wires; that change needs the polish rounds run again.

Project checks on the same layout, the commands of ``back.mk`` run one by
one on the final database: ``clock-tree-final`` FAIL, insertion 3.172 ns and
skew 0.977 ns (earliest ``rtdesc`` A_CLK 2.195 ns, latest
``fb0.a_write_data[11]`` 3.172 ns); ``scan-shift-final`` PASS (8 chains, 4
loads of 1,010 shifts, 0 errors); ``check-topmetal2`` PASS (0 of 532,028
shapes; the strap case fails); ``idle-power`` PASS 7.4% (idle 4.099 mW, load
55.300 mW; the swapped windows fail). The idle check first stopped in
OpenSTA's ``read_vcd`` with ``stoll``: the bench's 66-bit ``previous_word``
had bit 64 set in the idle window. scripts/workload_activity.py now keeps
only the design's scope in each VCD. Base views were built with
``make -o finish views THREADS=8``.

A ``make clock-tree-final THREADS=4`` ran by mistake before these checks. The
thread count is part of each stage's stamp, so it ran the floorplan, scan,
grid, placement, stitching and gate stages again at four threads and was
stopped in the clock tree stage, whose stamp it had cleared. The final
database and every stage after the tree were not touched, and the scan chain
file came out equal to the eight-thread one. The build folder's chain no
longer matches its stamps, so the next base run starts from an empty build
folder; that is also what ``make signoff`` from a clean checkout does.

Clock tree
----------

A histogram of the register sinks' arrival at slow on the release layout
(own probe on its extraction): 17 sinks below 2.5 ns, 4,668 from 2.5 to
2.7 ns, 2,386 after 2.7 ns (up to 3.25). The tree as built is late as a
whole, not in one branch: the free branch carries 14 delay buffers
(``delaybuf_183`` to ``196``, 1.4 ns) to meet the gated branches, three
more stand ahead of the retransmit unit's gate, and below it the
``ack_pipe`` subtree runs from the gate (855, 850 um) north to its level-1
buffer at (469, 1,096 um) and back south to sinks at y = 325 to 700 um.
Meeting 2.7 ns needs the tree built again with less padding and that
subtree's first levels placed among its sinks: a change to the tree stage
and a full run, not an edit on the routed layout.

Run ``polish_margin``: the rounds again, with margins
-----------------------------------------------------

The base's chain from the settled route, run again (``make gds THREADS=8``)
with the reopen pass that keeps clock nets' wires (commit 5b2ca19) and three
changes made at its start, each from the figures of rounds 4 and 5 above:

- All five rounds run one script, flow/scripts/polish.tcl, the round-5
  version with clock gate CLK pins among the clock sinks (commit 6732e49).
- SRAM pins within ``POLISH_DESIGN_MARGIN`` (20%) of their slew or load
  limit get their buffer before they miss: every round's routing had moved
  SRAM pins that it had not touched over their limits. On the round-5 final
  this reads 12 input pins within 20% of the 0.595 ns slew limit (3 over)
  and 6 output pins within 20% of 64 fF (own probe on its extraction).
- Setup is repaired toward ``POLISH_SETUP_MARGIN`` = 0.3 ns on each round's
  estimates, the gap between estimate and sign-off in rounds 4 and 5 (0.24
  and 0.29 ns). 70 endpoints lie within 0.3 ns on the round-5 final.
- Rounds 2 to 5 first read their input on their own extraction
  (flow/scripts/polish_check.tcl, commits 775881f to dc0f444) and pass it
  through unchanged when nothing misses: setup, hold, slew, load, clock pins
  that the round would buffer, and router markers in the previous round's
  DRC report. On the round-5 final the check reads -0.180 ns, 3 slew, 2 load
  and 6 clock pins and exits 3 (the round runs).

Before the rounds, ``make cts THREADS=8`` ran the floorplan to the clock tree
again after the four-thread mistake above: the gate and tree databases came
out byte-equal to the earlier eight-thread run, so the route, ECO, reroute,
marker and settle stages kept their stamps.

Round 1 (scripts of commit 6732e49, 2 h 43 min with a revision probe on six
threads beside it): from -0.662 ns, 31 slew and 11 load pins on the settled
route's extraction, 43 clock buffers on 8 leaves, 36 SRAM inputs and 22 SRAM
outputs within 20% buffered, repair to +0.095 ns on estimates (it did not
reach the 0.3 ns margin), hold repaired. 379 cells added, 47 moved or
resized, 8,034 nets rewired. Antenna passes took 60, 14, 11 and 2 nets;
then 40 router markers (Metal2 shorts and spacing among ordinary cells of
``packer.u_record`` around (1,090 to 1,160, 1,280 to 1,380) um, no new cell
there) stayed through two marker passes in each of the last two settle
rounds. Round 2's check on round 1's database: setup -0.356 ns (the earlier
round 1 read -0.624), hold +0.002 ns slow and +0.029 ns fast, 2 slew and 3
load pins, 40 markers; so the estimate-to-routed gap was 0.45 ns here,
larger than the margin. Its worst path, ``queue_writer.beat_user[1]`` to
``fb2.a_enable_reg``, launches at 3.054 ns through a halfway repeater and a
group buffer of the polish clock step (0.42 ns after the leaf's 2.63 ns), so
the clock-sink buffering that mends slew also costs launch time.

Round 2 of this run started from that check (clock step nothing to do,
2 slew and 3 load pins buffered, ``repair_design`` with its margin took
setup to -1.656 ns on estimates and ``repair_timing`` back to +0.245 ns,
hold repaired) and was stopped in its detailed routing, for the cause below.

The markers (probe ``markers_clock``, a scratch session on round 1's
database with its DRC report, six threads): 28 clock nets have wires over
the 40 markers. The reopen pass keeps clock nets' wires, and a kept wire
loses its guide, so the router can neither move those wires nor route round
them where the space is short; the marker passes had rerouted 289 other nets
twice in each settle round without effect. With the marker pass reopening
the clock nets over its markers as well (``reopen_wires_over`` with clock
nets, flow/scripts/wire_reopen.tcl), one pass left 0 markers. The reopen
over changed cells still keeps clock wires; only a marker's own gcells
reopen them. Commit 653ca37 carries this, and since wire_reopen.tcl is an
input of every round, the rounds run again from round 1 as run
``polish_margin2`` (scripts of commit 653ca37, ``make gds THREADS=8``).

Run ``polish_margin2``, round 1 (scripts of commit 653ca37, eight threads,
a revision probe on six beside it): the same edits and estimates as
``polish_margin`` round 1 (the stage is deterministic up to routing: +0.095
ns after repair, hold repaired), the same antenna passes (60, 14, 11 nets),
and then the same 40 markers. This time the marker passes reopened the clock
nets over them (325 and 316 nets routed again, against 289 without), and
still 40 markers were left after two passes; the settle stage's second
round had taken 2 more antenna nets and its marker passes had again left
40 when the run was stopped at the session's end (2 h 1 min in), so round
1 has no stamp and runs again next time. The probe ``markers_clock`` had cleared the same 40
markers in one pass, in a fresh session that read round 1's written
database; inside the round's own session, after its detailed route and
antenna passes, the same pass does not. What differs between the two
sessions was not traced. A marker pass in a session of its own, after the
settle, is the next attempt that the probe supports.
