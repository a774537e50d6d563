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
