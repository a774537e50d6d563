Revisions on the release base: ECO 1 layout not completed
=========================================================

``make ufa_eco1-gds THREADS=8`` on the final database of run
``release_pass``. The patched RTL, its synthesis and the functional patch
were built by make (``ufa_eco1-rtl``, ``-synth``, ``-patch``, and the same
for ``ufa_eco2``); the routed ECO stage of ``ufa_eco1`` did not finish, so
neither revision has a layout, and sign-off has run on them only in CI's
``lock,design,bench`` (pass).

Patch
-----

=============================== ===================================
figure                          value
=============================== ===================================
ECO 1 patch                     14 changed endpoints; 681 gates
                                between cut points, 530 after
                                resynthesis alone (proved equal),
                                and 7 flops
ECO 2 patch (on ECO 1)          31 changed endpoints; 212 gates,
                                171 after resynthesis, no flop
ECO 1 in the database           537 cells created, 295 start cells
                                swept, 14 endpoints reconnected, 27
                                cut drivers replaced
repairs, estimate               setup -0.701 ns after the patch,
                                +0.003 ns after repair; hold +0.036
                                / +0.008 ns
legalized                       545 cells added, 4 moved or
                                resized, max displacement 157.8 um
=============================== ===================================

The disturbance is over the limit of 300 before routing (545 added, 4
moved).

Probe ``eco1_probe``
--------------------

The stage on a database made from the base's ``route.odb`` (before the
base's own ECO round), four threads: the patch went in as above, 4,597 nets
over the new cells were routed again with the changed ones, and detailed
routing reached 0 violations before its antenna passes; the probe was
stopped in its open-net pass to free the cores.

Attempt 1: whole first detailed route
-------------------------------------

Detailed routing fell from 6,841 violations to 660 (522 Metal2 shorts) in
six iterations of six minutes each, with 24 more allowed; stopped.

Attempt 2: six iterations, then marker passes
---------------------------------------------

The first detailed route stopped at six iterations (636 violations), and the
marker pass routed again the 350 nets that its 621 markers named and 773
more. Its own detailed route went from 4,368 violations to 621 in four
iterations and stayed at 621 (516 Metal2 shorts) for the rest; stopped.

Cause
-----

The log of attempt 2 reads ``routed again over changed cells: 0``, against
4,597 in the probe. A test on the base's final database (``global_route``
in a session of its own) showed why: the nets of the final database carry
no guides (56,895 nets with wires, 1 with a guide), because every routing
pass clears the guides of the nets that keep their wires, and
``global_route`` gives guides only to nets without a wire. The stage decides
which kept wires lie over new cells from their guides, so on a final
database it finds none, and the kept wires over the new cells' pins stay as
shorts. The marker pass has the same fault: it removes the named nets' wires
after its global route, so those nets get no guide either (how the router
then treated them in attempt 2 was not traced). On the base the marker stage
still ended clean: its pass left 10 nets open, and the open-net pass, which
runs its global route while they have no wire, routed them.

Fix for the next run (flow/scripts/wire_reopen.tcl, used by the revisions'
ECO stage): decide which kept nets cross new cells from their Metal1 and
Metal2 wire shapes, not their guides, remove every wire to be routed again
before the global route, so that those nets get guides, and take the guides
off the kept nets after it; the marker pass of the stage does the same. It
was first run on its own, on the base's final database with 300 packer cells
standing in for new ones (3,708 nets found in 7 s), then in the stage
(attempt 3).

Attempt 3: kept nets over new cells decided from their wires
--------------------------------------------------------------

Scripts of commit e1b3a05 (``wire_reopen.tcl`` in the stage), eight threads.
The stage found 4,393 nets whose Metal1 or Metal2 wires lie over the 545 new
cells and routed them again with the changed nets (49,091 kept). Detailed
routing went 11,401, 763, 519, 29, 2, 2, 0 violations in seven iterations,
and the marker pass found nothing to do. The antenna passes added diodes on
30 and then 3 nets and left 115 nets open; the open-net pass that followed
stood at 32 violations, about four minutes an iteration, when the run was
stopped for lack of time. So the fix works for the ECO's own routing; the
antenna passes, which route again every net that has a guide when a diode's
net has none, open nets as the base's open-net stage saw (104 there), and
the stage's end is still to be seen.

Attempt 4: open-net and antenna passes from the wires
------------------------------------------------------

Scripts of commit 8b806af, six threads, on a copy of the release base's
final database in a scratch build folder (the base's own final was being
rebuilt by the polish stage). ``wire_reopen.tcl`` now also replaces the
open-net pass and the antenna passes: the nets over the open nets' cells or
over the new diodes lose their wires before a global route, so they get
guides, and every kept net loses its guide after it. A first try that
cleared the gcell of each diode and the eight round it (as for new logic)
routed 1,274 nets again for 43 diodes, and the antenna counts fell only from
30 to 15 and 6 in three passes, so it was stopped; the pass now clears only
the diodes' own gcells. Then: the ECO routed to 0 violations in seven
iterations as in attempt 3, no net was left open, the antenna passes added
43 diodes on 30 nets (313 nets routed again) and 9 on 5 (58 nets), and the
route settled with 0 antenna nets, 0 open nets and 0 router markers in
about 60 minutes. Disturbance: 597 cells added (diodes included), 295
removed, 1 moved, 4 resized, 6,021 nets with changed wiring. That database
was not carried on to GDS or sign-off, since the base changed under it (run
``polish_pass``).

Attempt 5: on the polished base
-------------------------------

Scripts of commit b93dacd (the revision stage's parasitics as in attempt
4, see below), eight threads, ``make ufa_eco1-gds THREADS=8`` on
the final database of run ``polish_pass``. A first start with each changed
net estimated on its own (as the polish stage now does) read setup
-10.112 ns after the patch, against -0.801 ns with the extraction read back
over the estimates; the cause was not traced, that start was stopped, and
the stage keeps its reading of the extraction. After the patch and
``repair_timing``: setup +0.012 ns on estimates (the repair also took the
base's own misses), hold +0.115 / +0.043 ns; 544 cells added, 4 moved or
resized, 295 removed; 4,288 nets over the new cells routed again.
Routing went to 0 violations, the antenna passes left 21, 4 and then 0
nets, no net was open, and the route settled clean: 582 cells added
(diodes included), 1 moved, 4 resized, 295 removed, 5,797 nets with changed
wiring (over the 300 limit). Fill, netlist, SPEF and GDS followed
(``ufa_eco1-gds``).

Timing of attempt 5 on its extraction (own report, slow corner): setup
-13.708 ns, on a path of 17 new gates from
``queue_writer.stored_count[17]_reg`` to
``packer.u_select.eval_length[4]_reg``, with weak new gates on long nets
(``ufa_eco1_logic_40``, a ``nor4_1`` at 2.36 ns slew; ``ufa_eco1_logic_86``,
an ``inv_1`` with 31 loads). The stage had read +0.012 ns: the changed nets
that keep their names (the cut points, whose new driver takes the old
driver's place) were timed on their old extraction, which the stage reads
back over the placement estimates. The start that estimated each changed
net on its own read -10.112 ns after the patch, which was the true picture,
and was stopped as a fault. Fix for the next run: estimate every changed net
on its own (as the polish stage does), let ``repair_timing`` work on that,
and read the legalised cells' displacement before routing.

``ufa_eco2``: its routed ECO stopped at once (``_43786_ is not in the
database``): the patch of ``ufa_eco2`` is taken against the netlist that
synthesis made from ECO 1's RTL, whose cell names are not those of
``ufa_eco1``'s database (the base's cells with ECO 1's patch). A revision
that starts from another revision needs its patch taken against its start's
own final netlist. Not fixed.

Not run
-------

``ufa_eco1`` and ``ufa_eco2`` layouts, their sign-off runs, their project
checks (scan shift on the ECO netlist, clock tree, TopMetal2, four-state
reset, idle power) and their hand-off views.

Sign-off of attempt 5
---------------------

``signoff run signoff/ufa_eco1.toml -j 8 --record`` on the attempt-5 layout
(68 minutes): SIGNOFF FAIL. 22 groups pass: lock, design, size, structure,
placement, antenna, bench (15 of 15 on the patched RTL), crossings, grid,
parasitics, corners, constrained, clocks, exceptions, sdc, ``frozen`` (6 of
6: ports, pins, pin order, outline and clock tree against the polished
base, with the seven new flops excepted), coverage, macros, routing,
mutants, lvs, drc. Failed:

- ``equiv`` and ``rtl``: 7 registers' next states differ from the
  resynthesized netlist and from the patched RTL: ``cdc_read_data[0]``,
  ``packer.u_select.eval_close_new``, ``run_count[1]`` to ``[3]``,
  ``run_queue[0]`` and ``[1]``.
- ``gatesim``: 16 of 22; the final netlist fails the workload, retransmit,
  backpressure and malformed runs with "sequence ... from queue ..., which
  no count and waiting set gives" (the lower-queue turn misbehaves);
  ``power`` and ``ir`` could not run, since the workload fails on the final
  netlist.
- ``slack``: setup -13.708 ns at slow (92 endpoints) and -4.299 ns at
  typical; ``electrical``: 24 slew, 4 load and 28 fanout pins (new gates up
  to 46 loads).
- ``goals``: ``cells_disturbed`` 545 against 300.

Attempt 6: changed nets estimated alone
---------------------------------------

Scripts of commit 3afcb71, eight threads, in a scratch build folder (so
that the sign-off run above kept its layout). Each changed net is
estimated from placement on its own and ``repair_design`` always runs: after
the patch setup read -10.112 ns, -9.774 ns after ``repair_design`` and
-1.345 ns after ``repair_timing``; 668 cells added and 21 moved or resized
before routing. Routing went to 0 violations, antenna passes on 31 nets and
fewer, and the route settled with 0 antenna, 0 open and 0 markers: 716
cells added (diodes included), 13 moved, 21 resized, 295 removed, 6,741
nets with changed wiring. Fill, netlist and extraction followed
(``ufa_eco1-finish`` in the scratch folder); own report on that extraction
at slow: setup -2.938 ns, worst ``packer.qw_nonempty[1]_reg`` to
``packer.u_select.eval_length[4]_reg`` (against -13.708 ns in attempt 5).
Its function is that of attempt 5 (the same patch and mapping), so its
equivalence would fail the same way; it was not signed off.

Attempt 7: patches proved whole, on the second polish round
-----------------------------------------------------------

Scripts of commits 966d446 to c5e0e18, eight threads, on the base of run
``polish_pass`` round 2.

Patches (``make ufa_eco2-patch``): the start netlist as patched is now
proved against the revision's netlist at 16,637 points (flow/eco_diff.py).
ECO 1: the first attempt, the method of attempt 5, leaves 7 points
unproved, the 7 registers on which sign-off's equivalence failed attempt 5
(the patch of attempt 5, given alone to ``eco_diff.py --prove``, fails on
the same 7); the second attempt, with the revision's logic in those points'
cones and in the cut cones they read, is proved: 665 gates and 7 flops.
ECO 2, taken against the base netlist with ECO 1's patch applied: the first
attempt leaves ``cdc_read_data[1]`` unproved (the revision number read
back), the second is proved with 131 gates. Each stage's copy with one
endpoint inverted fails the proof, as it must. Each proof takes about 3.5
minutes in four parts side by side.

ECO 1 route (``make ufa_eco1-gds``): after the patch (672 cells created,
506 swept) setup read -11.118 ns at slow on the stage's estimate, -6.661 ns
after ``repair_design`` and -0.286 ns after ``repair_timing`` (the base
started at -0.266 ns on its extraction); routing went to 0 open nets and 0
markers; 794 cells added, 6 moved, 13 resized, 507 removed and 7,373 nets
with changed wiring before antenna repair. The antenna pass then crashed
inside ``repair_antennas`` (a segmentation fault in its diode placement),
once in the stage's process and again when the routed database was read
afresh by a settle stage of its own. Cause, as read in the tool's source
and borne out by the fix: ``repair_antennas`` names its
diodes ``ANTENNA_<n>`` from a counter that starts at the first free ``n``
and counts on without looking; the sweep had taken one diode on a dead net,
so a later name was taken and the tool read the instance that it failed to
create. The settle stage now closes such gaps first (flow/scripts/
diode_names.tcl: 413 diodes, 1 renamed), and the antenna passes ran.

Fill, netlist and extraction (``ufa_eco1-finish``), then ``signoff run
signoff/ufa_eco1.toml -j 6 --record``: SIGNOFF FAIL, 22 groups pass, among
them frozen (6 of 6 against the base's final database), DRC, LVS, routing,
antenna, clocks and bench (15 of 15). The groups equiv, rtl, gatesim,
power and ir failed only because their pending rows from attempt 5 no
longer had anything to cover: the final netlist is equal to the patched
RTL and to its synthesis, the gate-level bench passes 22 of 22, power over
the workload is 19.35 mW and IR drop passes. The rows are removed. Open:

- ``slack``: setup -2.058 ns at slow on 35 endpoints (20.45 ns in all),
  worst ``packer.qw_nonempty[3]_reg`` to
  ``packer.u_select.eval_length[4]_reg``: 30 levels of the patch's gates,
  mapped for area, with weak cells on long wires (``ufa_eco1_logic_335``,
  an ``o21ai_1``, drives 85 fF in 1.08 ns; ``ufa_eco1_logic_575`` 72 fF in
  0.91 ns). The stage read -0.286 ns on placement estimates.
- ``electrical``: 18 slew and 6 load pins at slow.
- ``goals``: ``cells_disturbed`` 800.

A probe of the polish stage on this revision's settled database (scripts
of commit 57cfca0, four threads, scratch folder): setup -2.058 ns on its
extraction, 0 slew and 0 load pins after its buffers, and -1.288 ns after
``repair_timing`` on its estimate, so a polish round does not close it. The
miss is in the patch's depth and placement: a mapping for delay (the
``default`` script gave 732 gates against 663) and placement of the new
cells by the placer rather than at centroids are the next attempts.

``ufa_eco2``, attempt 2
-----------------------

Attempt 1 (commit e344230) stopped at once: its patch named a cell of ECO
1's own synthesized netlist. Attempt 2, scripts of commit 5ab3bc9, eight
threads, on ``ufa_eco1`` attempt 7. The patch is taken against the base
netlist with ECO 1's patch applied and the gates that ECO 1's stage swept
removed (561): a first try without that sweep named ``_51642_``, a gate
that ECO 1's stage had removed, and stopped. The proof left
``cdc_read_data[0]`` and ``[1]`` unproved at the first attempt and proved
the second: 160 gates, no flop. The start, ECO 1's layout, read -2.058 ns
setup on its extraction with 18 slew and 6 load pins; after the patch the
stage read -2.416 ns, and -1.302 ns after its repairs, which mend what ECO
1 left as much as what ECO 2 adds: 323 cells added, 48 moved, 67 resized,
76 removed and 6,366 nets with changed wiring before antenna repair. The
settle stage renamed 1 diode into a gap of 466 and added 57 diodes in
three passes; 0 antenna nets, 0 open nets, 0 markers.

Sign-off (``signoff run signoff/ufa_eco2.toml -j 8 --record``): SIGNOFF
FAIL, 27 groups pass, among them equiv, rtl, gatesim (22 of 22), power
(19.44 mW), ir, frozen (5 of 5 against ``ufa_eco1``), DRC, LVS, routing and
antenna; failed: slack (setup -3.964 ns at slow on 61 endpoints, worst
``queue_writer.stored_count[15]_reg`` to
``packer.u_select.eval_length[9]_reg``; recovery -0.079 ns on 15 reset
endpoints), electrical (7 slew, 2 load pins at slow) and goals
(``cells_disturbed`` 375). Project checks, the commands of
``ufa_eco2-checks`` one by one: scan shift PASS (8 chains, 0 errors), clock
tree FAIL 3.247 / 1.045 ns, TopMetal2 PASS (0 of 541,393 shapes), four-state
reset PASS, idle power PASS 7.5% (idle 4.159 mW, load 55.800 mW).

Revisions on the round-5 base
-----------------------------

Both revisions were built again on the base of run ``polish_pass`` round 5
(commit 354788d). The ECO stage now legalizes the patch before each of three
repair rounds (commit bfde6c9). The cause: in attempt 7 the repairs were
judged with the new cells at the unlegalized centroids of their connections
(-0.286 ns on the estimate), and legalization in the crowded centre band then
moved them off their loads (-2.058 ns routed). A probe of the new order on
the round-2 base (probe ``eco1_legal``, four threads, stopped before routing)
read -0.936 ns after the last legalization. A second probe with
``repair_timing -skip_buffering`` read -3.154 ns, and a single round with
buffering read -0.671 ns before its final legalization and -1.716 ns after
it, with a chain of 40 ``rebuffer`` buffers on the worst path.

``ufa_eco1``, attempt 8 (``make ufa_eco1-gds THREADS=8``): the patch is
unchanged (665 gates, 7 flops, proved). 672 cells created, 506 swept; the
rounds read -12.247 ns after the patch, then -0.463, -0.683 / -0.602,
-0.661 / -0.593 and -0.634 ns on placement estimates after the last
legalization (build/ufa_eco1/route.log). Disturbance before antennas: 813
cells added, 5 moved, 12 resized, 507 removed, 7,163 nets with changed
wiring, 6,659 of them reopened because their Metal1 or Metal2 wires lay over
changed cells. The settle stage found 514 diodes, renamed 1 into a gap and
added 44 diodes in three passes; 0 antenna nets, 0 open nets, 0 markers.

Sign-off (``signoff run signoff/ufa_eco1.toml -j 6 --record``): slack fails
at -2.365 ns on 53 endpoints at slow, worst
``queue_writer.stored_count[18]_reg`` to
``packer.u_select.eval_length[4]_reg``, and hold now misses too: -0.126 ns
at fast on 35 endpoints and -0.048 ns at typical on 5, all scan inputs
(worst ``packer.u_fetch.fb_captured[80]_reg`` to
``fb2.a_address[6]_reg/SCD``). Electrical: 13 slew and 3 load pins at slow.

Two causes were read from the reports:

- The worst setup path runs through weak gates of the patch that drive long
  routed wires (``ufa_eco1_logic_326``, a ``mux4_1`` into 182 fF, 1.20 ns;
  ``_51814_``, a ``nor2_1`` into 64 fF, 1.14 ns). The placement estimate of
  the stage read the whole path 1.7 ns shorter.
- The hold misses come from the clock tree's wires, which the ECO rerouted.
  At fast, ``delaybuf_159_core_clk`` drives 137 fF in the base and 336 fF in
  the revision, so the queue writer's gate and every flop under it are
  clocked 0.22 ns later (own report of that endpoint on both layouts'
  extraction). The net's pins are unchanged; its wires were reopened because
  they pass over new cells.

The second is fixed in flow/scripts/wire_reopen.tcl: clock nets keep their
wires in the reopen pass, and a clock net loses them only where its own pins
change. That change came after both revisions' runs here and has not been
run; it also touches the polish rounds of the base, so the next full run
carries it.

Sign-off of ``ufa_eco1`` attempt 8 in full: SIGNOFF OPEN, 27 groups pass
(equiv, rtl, gatesim 22 of 22, power 19.43 mW, IR, frozen 6 of 6 against the
round-5 base, routing, antenna, DRC, LVS, mutants among them); open: slack
and electrical as above, and goals (``cells_disturbed`` 818 against 300).
Project checks, the commands of ``ufa_eco1-checks`` one by one: scan shift
PASS (8 chains, 4 loads of 1,016 shifts, 0 errors; the seven new flops all
joined chain 3), clock tree FAIL 3.564 / 1.291 ns (latest
``fb0.a_write_data[11]``, later than the base's 3.172 ns through the
rerouted trunk net), TopMetal2 PASS (0 of 540,568 shapes), four-state reset
PASS, idle power PASS 7.5% (idle 4.159 mW, load 55.600 mW). Views by
``make -o ufa_eco1-finish ufa_eco1-views THREADS=8``.

``ufa_eco2``, attempt 3 (``make ufa_eco2-gds THREADS=8`` with
``ufa_eco1_START_FINAL_TARGET=`` empty, so that make did not walk the base's
stage chain): the patch is unchanged (160 gates). On ``ufa_eco1`` attempt 8
(start -2.365 ns, hold -0.126 ns at fast, 13 slew and 4 load pins on the
stage's reading of that extraction) it created 160 cells and swept 74; the
first round read -2.458 ns, -1.815 ns after ``repair_timing``, and -2.029
ns once legalized. Rounds 2 and 3 ran no timing repair, since the stage
repairs only misses worse than its start's. Disturbance before antennas:
194 added, 10 moved, 15 resized, 77 removed, 4,174 nets with changed
wiring (3,248 reopened). The settle stage added 29 diodes in two passes; 0
antenna nets, 0 open nets, 0 markers.

Sign-off (``signoff run signoff/ufa_eco2.toml -j 6 --record``): SIGNOFF
FAIL, 27 groups pass (equiv, rtl, gatesim 22 of 22, power 19.48 mW, IR,
frozen 5 of 5 against ``ufa_eco1``, routing, antenna, DRC, LVS, mutants). The
one failed group is goals, and only because the pending row for the
disturbance goal covered nothing: ``cells_disturbed`` is 204 against 300,
so that row is removed. Open under their rows: setup -3.191 ns at slow on
117 endpoints (worst ``queue_writer.stored_count[17]_reg`` to
``packer.u_select.eval_close_new_reg``), hold -0.120 ns at fast on 35 scan
inputs (the same paths as ``ufa_eco1``'s) and -0.024 ns at typical on 4,
and electrical (16 slew and 4 load pins at slow, 2 and 1 at typical, 1 slew
pin at fast). Recovery, which attempt 2 missed, is met.

Project checks, the commands of ``ufa_eco2-checks`` one by one: scan shift
PASS (8 chains, 4 loads of 1,016 shifts, 0 errors), clock tree FAIL 3.548 /
1.295 ns, TopMetal2 PASS (0 of 544,306 shapes), four-state
reset PASS, idle power PASS 7.4% (idle 4.159 mW, load 55.900 mW). Views by
``make -o ufa_eco2-finish ufa_eco2-views THREADS=8``.

Probe ``eco1_rework``: the reworked ECO 1 RTL on the round-5 base
-----------------------------------------------------------------

The ECO 1 RTL of commit 26b1748 (third-frame bits from flops, turn test
beside the encoder) with the reopen pass that keeps clock nets' wires, run
outside the chain on a copy of the round-5 base's final database (``make
ufa_eco1-settle ECO_BUILD=<scratch> ufa_eco1_START_FINAL=<copy>
ufa_eco1_START_FINAL_TARGET= THREADS=6``, scripts of commit 0bca046),
while the base's polish rounds ran again beside it.

- Patch: resynthesized cone of 926 gates, 671 after area resynthesis, 12 new
  flops; proved at 16,647 points, and the broken copy fails on
  ``cdc_read_data[0]``. The patch is no smaller than attempt 8's (665 gates,
  7 flops): the new flops take the third-frame compare out of the path, but
  the changed cone (``choice``, ``choice_left``, ``length_new``,
  ``eval_frame_id``, ``eval_close_new``) is the same.
- ECO stage: 683 cells created, 439 swept; the three rounds read -11.124,
  -6.047 after ``repair_design``, -0.648 after ``repair_timing``, then
  -0.766 / -0.734, -0.741 / -0.696 ns on placement estimates (attempt 8:
  -0.634). 802 cells added, 16 moved or resized before antennas: the
  disturbance goal (300) stays out of reach with this patch method.
- Routing: detailed routing fell from 9,697 to 53 violations in 8
  iterations and then stayed at 48 through 16 stubborn-tile iterations
  (over an hour, six threads). The run was stopped there, so no routed
  timing exists for it; whether the reworked RTL shortens the routed path
  and whether the clock nets' kept wires remove the hold misses is not
  known.
- A second attempt with the marker passes that reopen clock nets (commit
  653ca37, same patch and stage figures) stood at 48 violations again after
  16 stubborn-tile iterations of its first detailed route, before any marker
  pass, and was stopped at the session's end.
