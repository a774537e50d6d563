Second pass: whole flow, routed ECO and sign-off
================================================

The whole flow from synthesis to GDS with the fixes that runs
``first_signoff``, ``fitted_rc`` and ``back_band_blockages`` called for:
registers kept apart in synthesis, placement blockages behind the SRAMs,
fitted layer capacitance, a buffer beside every data port, and the routed
ECO stage (two rounds). Scripts of commit eea9905, eight threads::

    make gds THREADS=8

The run was stopped once after routing and started again with the ECO
settings moved out of the earlier stages' stamps; the stitched database was
rebuilt on the way and gave the same figures to the picosecond (``TIMING
placed`` line of the tree stage), so the routed database is that of the
first start.

Synthesis and placement
-----------------------

=============================== ===================================
figure                          value
=============================== ===================================
cells                           49,213 (38,781 logic, 10,430
                                buffers, 7,240 flops, 162 clock
                                gates, 8 macros)
die / core                      2,215.20 x 1,712.34 um /
                                2,195.04 x 1,689.66 um
placed utilization              49% (1,834,735 um2 with macros)
port buffers                    255
placed setup WNS, slow          -0.301 ns (TNS -1.17 ns)
=============================== ===================================

Keeping registers apart added 67 flops against the merged netlist (7,173).
The south test-pin span grew from 50 to 55 um, since 19 pins found only 18
slots in 50 um on the new outline.

Clock tree and routing
----------------------

=============================== ===================================
figure                          value
=============================== ===================================
register latency before trim    2.589 to 3.314 ns (estimate)
register latency after trim     2.269 to 2.709 ns, mean 2.460
                                (estimate, 60 padding buffers off)
SRAM input delay cells          221
after the tree, setup / hold    -0.013 ns / +0.029 and +0.029 ns
global route, before repair     -1.364 ns, TNS -96.9 ns; hold
                                -1.743 / -0.894 ns
global route, after repair      -0.387 ns, TNS -4.89 ns; hold
                                +0.029 / +0.026 ns
after antenna repair            -0.384 ns; hold -0.230 / -0.165 ns
global-route overflow           0
detailed route                  0 violations after 2 antenna rounds;
                                3,593,783 um, 412,066 vias
=============================== ===================================

Global routing before repair had a total negative slack of 97 ns, against
1,109 ns without the blockages (run ``fitted_rc``).

Routed, extracted and read back at both corners (first lines of the ECO
stage)::

    TIMING routed   setup slow -0.613 tns -14.16  setup fast 2.479  hold slow -0.243  hold fast -0.156  hold misses 49
    TREE routed     sinks 7092 min 2.201 (prof.macro/A_CLK) mean 2.621 max 5.258 (fb1.a_write_data[7]_reg/CLK) skew 3.057 ns

The clock tree misses insertion and skew by far, on 209 sinks later than
3.0 ns, all behind one clock gate. Synthesis inferred ``_83201_``
(enable ``queue_writer.store_beat``) for the frame buffer's address and
write-data registers and part of the queue writer: 112 sinks spanning
y = 597 to 1,217 um, in channel A and channel B. The gate sits in channel A
at (600, 1,108), the tree builder put the first buffer of its tree in
channel B at (528, 612), and ``fb1`` and ``fb2`` lie between them, so the
gate's weak output goes round the column's end: 0.324 pF, 2.04 ns of slew,
1.43 ns through the gate. With registers merged (run ``fitted_rc``) the
worst sink was 3.35 ns, behind the packer's emit stage. A gate whose sinks
lie on both sides of a macro needs a copy on each side before the tree is
built.

Routed ECO
----------

================ ========= ========= ========= ========= ======= =========
step             setup     TNS       hold      hold      hold    skew
                 slow (ns) (ns)      slow (ns) fast (ns) misses  (ns)
================ ========= ========= ========= ========= ======= =========
routed           -0.613    -14.16    -0.243    -0.156    49      3.057
round 1, repair  +0.009    0         +0.067    +0.050    0
round 1, routed  -0.414    -4.71     -0.284    -0.258    35      3.246
round 2, repair  0.000     0         +0.083    +0.050    0
================ ========= ========= ========= ========= ======= =========

The repairs meet timing on their own estimate, but each round routes the
whole block again and the new routes move the figures back: the ECO closes
less than half of the setup miss and none of the hold miss. Clock padding
trim took 8 buffers off and left the worst sink where it was, since its
delay is in the gate's wire, not in padding.

After the ECO the flow filled the layout, wrote the database, DEF, netlist,
abstract LEF, SDC and SPEF, and streamed out the GDS (``make gds``).

Sign-off
--------

The whole sign-off, both modes and every check group, on this layout::

    signoff run signoff/ufa.toml -j 8 --record      (signoff 1.6d, 32 min 15 s)
    SIGNOFF FAIL ufa (not signed off): 24 passed; failed: routing, drc, slack, clocks, electrical

============ ====== ==========================================================
check        result what it said
============ ====== ==========================================================
lock, design pass
size         pass   49,205 cells counted by the command
structure    pass   ``sch_grant_start`` listed as unread
bench        pass   16 items
coverage     pass
mutants      pass   the same three survivors
gatesim      pass   24 items, synthesized and final netlists
equiv        pass
rtl          pass   every register paired, now that synthesis merges none
crossings    pass   8 items, every crossing under a listed scheme
placement    pass
macros, grid pass
antenna      pass
routing      fail   15,748 Metal2, 2,623 Metal3, 946 Metal4 minimum-area and
                    7 Metal2 spacing markers; "no wire has a patch"
power        pass   17.55 mW
ir           pass
drc          fail   M2.d 49,072, M3.d 9,275, M4.d 3,196 minimum area; M2.b 3
lvs          pass
corners,     pass
parasitics
slack        fail   setup -0.873 ns at slow (41 endpoints, TNS -10.23 ns),
                    ``packer.rt_replay_sequence[2]`` to
                    ``packer.decision_sequence[6]``; hold -0.051 ns at fast (5
                    endpoints, worst ``queue_writer.frame_words[6]``), both
                    modes
clocks       fail   clock-pin slew 344 ps at typical on 14 pins (limit 150),
                    worst ``fb2.a_address[7]_reg/CLK``; port skew passes
electrical   fail   slew on 27 pins at slow (worst 3.33 ns), capacitance on 19
                    (worst 503 fF on ``hold25825``)
sdc,         pass
constrained,
exceptions
goals        pass   burst stall 0, grant latency 10 cycles
record       n/a    22 figures written to runs/signoff.csv
============ ====== ==========================================================

The routing and DRC markers come from the ECO stage: it extracted before it
wrote its database, and extraction drops the router's patches (the command
says so). The stage now writes first; it has not run since. The timing,
clock and electrical failures follow from the clock gate above and from the
ECO's whole-block reroute. Every failure stands in signoff/pending.

Project checks
--------------

Each on the final layout of this run, with its bad input, which must fail:

============================ ============================================ ===============
check                        result                                       bad input
============================ ============================================ ===============
clock tree                   FAIL: 7,092 sinks, 2.200 to 5.389 ns;        not run: the
(``clock_tree_check.tcl``)   insertion 5.389 ns (2.7), skew 3.189 ns      check fails on
                             (0.6), latest ``fb1.a_write_data[21]``       this layout
idle power                   PASS: idle 2.99 mW, load 53.0 mW, 5.6%       windows swapped:
(``idle_power.tcl``)         (15%), typical corner                        fails
TopMetal2                    PASS: 0 of 432,451 shapes                    one strap: fails
scan shift, stitched netlist PASS: 8 chains (1,009 to 1,010 and 172       two flops
                             flops), 4 loads, 0 errors                    swapped: fails
scan shift, final netlist    PASS: the same, 0 errors, 27.6 min in        not repeated
                             Icarus
four-state reset             PASS: 0 cycles with an unknown control       413 cycles:
(``xcheck``)                 output                                       fails
floorplan and scan targets   PASS: utilization 49.5% placed (sized at     pins on the
(``check_floorplan.tcl``)    44%), macros, pins, layers                   wrong side
============================ ============================================ ===============

The timing views (slow, fast, typical) were written by the views stage's
commands run by hand on this layout, each corner in a session of its own.

With those rows in signoff/pending the command was run again on the same
layout, without ``--record``::

    signoff run signoff/ufa.toml -j 8
    SIGNOFF OPEN ufa (not signed off): 25 passed; open: routing, drc, slack, clocks, electrical

The figures equal the first run's (``record``: 24 of 24 items within 2% of
runs/signoff.csv).
