Release pass: the base from a clean build folder
================================================

The whole flow of the base from an empty build folder on a new machine, with
the scripts of commit 4e58bc5 up to the open-net stage and two stages added
on the way (commits 068976e and 2b6f9e4), eight threads::

    make gds THREADS=8

Every stage up to the ECO round gave the same figures as run ``third_pass``
to the picosecond (the same 49,213 synthesized cells, 259 clock gate copies,
218 SRAM input delay cells, the same ``TIMING`` lines), so the flow repeats
exactly at a fixed thread count.

One slip on the way: a ``make scan-shift xcheck THREADS=4`` started beside
the run rebuilt floorplan to stitching at four threads (the thread count is
part of each stage's command line). Those stages were built again at eight
threads before the run went on; the stitched database came out byte for byte
as before (the clock gate stage found its inputs unchanged), so the routed
database and the chain file belong together.

Flow figures
------------

=============================== ===================================
step                            figure
=============================== ===================================
cells, synthesis                49,213 (38,781 logic, 10,430
                                buffers, 7,240 flops, 162 clock
                                gates, 8 macros)
clock gate copies               157 leaf gates, 70 split, 259 copies
register latency, estimate      2.388 to 2.786 ns, mean 2.520 ns
SRAM clock pins, estimate       2.218 to 2.283 ns (target 2.246 ns,
                                21 delay cells on the macro branch)
SRAM input delay cells          218
after the tree, estimate        setup +0.001 ns, hold +0.031 ns
                                (slow) and +0.032 ns (fast)
global route, before repair     setup -1.555 ns, TNS -69.03 ns
global route, after repair      setup +0.024 ns, hold +0.057 /
                                -0.031 ns
after antenna repair            setup +0.022 ns, hold -0.283 /
                                -0.279 ns
detailed route                  0 violations, 2 antenna rounds;
                                3,592,457 um, 412,816 vias
routed, extracted               setup -0.442 ns (27 endpoints),
                                hold -0.360 / -0.318 ns (23), 29
                                slew and 15 load misses
ECO round: repairs, estimate    setup +0.071 ns, hold +0.101 /
                                +0.100 ns, 15 slew and 11 load
ECO round: changes              400 cells added, 20 moved or
                                resized, 859 nets changed, 3,024
                                wires removed, 2 antenna passes
after the round, extracted      setup -0.651 ns (14 endpoints),
                                hold -0.115 ns slow (2), +0.008 ns
                                fast, 31 slew and 11 load misses
open nets after the round       104; routed again with 65 nets over
                                their cells, which left 23 Metal2
                                shorts after 15 iterations
marker stage (new)              the 20 nets of the 23 shorts and
                                35 nets over them routed again: 0
                                markers; 10 nets left open, routed
                                with 45 more: 0 open, 0 markers
settle stage (new)              1 antenna net (ratio 437 on Metal2,
                                broken by the marker pass), one
                                diode and its net routed: 0
                                antennas, 0 open, 0 markers;
                                3,603,139 um, 415,775 vias
=============================== ===================================

Why the round lost setup
------------------------

The worst path after the round (extracted, slow) runs from
``queue_writer.first_beat_reg`` to ``fb2.a_enable_reg``, -0.651 ns with
0.279 ns of clock skew against it. It spends 1.98 ns in one cell:
``fanout24763`` (``sg13g2_buf_1``) drives 0.425 pF, 0.406 pF of it wire,
with 2.67 ns of slew. Its net is the enable of clock gate ``_83201_`` and of
its six copies, which the clock gate stage placed at their sink groups, from
x = 95 to 918 um and y = 597 to 1,166 um. The copies share the original's
enable net, and the buffer that placement sized for the short net now drives
a net across the frame-buffer column. The next 10 setup misses are the
copies' own GATE pins on the same net (to -0.381 ns), and the same net gives
10 of the 31 slew misses.

A ``repair_design`` on the round's database and its extraction (a probe at
four threads) removed the load miss on that net (slew misses 31 to 20, load
11 to 10). The round's own ``repair_design`` ran on the routed extraction
before the round and left it.

Probe ``polish``: a second ECO round (flow/scripts/eco.tcl, one round) on the
rerouted database, four threads. Its repairs reached setup +0.100 ns and hold
+0.140 / +0.100 ns on estimates for the changed nets (``repair_design``
first took setup from -0.662 to -0.481 ns), with 20 slew and 10 load misses
left: the SRAM data inputs, whose Liberty limit is 0.6 ns, and four
placement buffers on long nets. Its detailed routing stood at 36 violations
from the fourth iteration on and was stopped after 50 minutes, so the round
is not in the flow and its routed figures are unknown. The remaining slew
misses on the SRAM data inputs come from write-data registers that drive two
macros' pins (``fb0.a_write_data`` also feeds ``fb1``), which
``repair_design`` does not split.

Cause to fix in the next full run: the clock gate stage should give each
copy's enable its own buffer, or rebuild the enable net's buffering once the
copies are placed (``repair_design`` on those nets before the tree).

Clock-pin slew at typical
-------------------------

Sign-off's clock check fails 15 register clock pins at typical, worst
427 ps on ``packer.pk_busy_reg/CLK`` and ``retransmit.tick_reg/CLK``. They
hang on few leaf nets of the free (ungated) register tree whose sinks lie
far apart: ``clknet_4_14__leaf_core_clk_regs`` drives 8 sinks from
x = 13 um (``sch_ack_ready_reg`` at the west edge) to x = 1,031 um
(``packer.pk_busy_reg``), from a buffer at (545, 510). The tree builder
clusters sinks within 60 um, but a free register with no neighbour on the
free tree is left to the level above, whose buffer then drives it across the
die. Fix for the next full run: give such lone free registers a buffer of
their own before the tree (as the clock gate stage does for gated sinks), or
put the free registers near the ports behind a gate copy of their own.

Sign-off
--------

``signoff run signoff/ufa.toml -j 6 --record`` on the final layout (60
minutes, both modes, every group; runs/signoff.csv holds its figures):

=============== =========================================================
result          groups
=============== =========================================================
pass (24)       lock, design, size, structure, antenna, equiv, crossings,
                grid, placement, parasitics, corners, constrained,
                exceptions, sdc, bench (15 of 15), power, coverage, ir,
                gatesim (22 of 22), macros, rtl, lvs (13 of 13), mutants
                (30 of 30, control 18 of 20), goals
open (pending)  slack: setup -0.662 ns at slow, 15 of 15,327 endpoints;
                hold met at every corner (worst +0.008 ns, fast).
                electrical: 31 slew and 10 load pins at slow.
                clocks: clock-pin slew 427 ps at typical on 15 pins
fail            routing and drc, each only because its pending row (from
                run second_pass) no longer had anything to hold; the router
                report and the kit's DRC decks found nothing. The rows are
                removed.
=============== =========================================================

Project checks on the same layout (``make scan-shift-final clock-tree-final
check-topmetal2 xcheck idle-power THREADS=8``):

- scan shift on the final netlist: PASS, 8 chains (7 on ``core_clk``, 1 on
  ``ring_clk``), 4 loads of 1,010 shifts, 0 errors;
- clock tree: FAIL, sinks 2.255 to 3.252 ns, mean 2.699 ns, skew 0.996 ns
  (limits 2.7 and 0.6 ns);
- TopMetal2: PASS, 0 of 521,448 shapes; the strap case fails;
- four-state reset: PASS, 0 core cycles with an unknown control output; the
  unreset case fails with 413;
- idle power: PASS, standard cells 4.019 mW idle against 55.300 mW under
  load, 7.3% (limit 15%); the swapped windows fail.

Power, reconciled
-----------------

Sign-off's power group reads 19.16 mW at the typical corner over the whole
workload run (4.02 mW in the eight macros, 15.14 mW in standard cells; every
instance annotated from the run's activity). The idle check reads standard
cells only, at the typical corner with the same SPEF, in two windows of the
same workload: load from 176,442 to 235,053 ns (58.6 us, the sustained
burst) and idle from 235,401 to 237,914 ns. The run is 28,018 cycles
(243.6 us). The load window alone gives 55.30 mW x 58.6 / 243.6 = 13.30 mW of
the 15.14 mW average, and the other 185 us at about the idle figure would
add 3.05 mW, 8% over the average, so the time outside the window runs below
the idle figure (reset and set-up with the unit gates closed). The load
window is therefore the run's full-load part, and the 7.3% ratio compares
idle with full load.
