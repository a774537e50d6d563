Third pass: clock gate copies, macro branch and the incremental ECO
==================================================================

The whole flow with the settings that runs ``gate_sinks_24`` and
``sram_branch`` chose (runs/gate_copies.rst) and the incremental routed ECO
(runs/incremental_eco.rst). Scripts of commit d3db6cf, eight threads::

    make gds THREADS=8

The machine that ran it was replaced before its records were copied, so the
figures below are the ones noted from the stage logs while it ran; the logs
and databases are gone. Run ``release_pass`` repeats the flow from a clean
build with the scripts of the release.

Clock tree
----------

=============================== ===================================
figure                          value
=============================== ===================================
clock gate copies               259 (span 180 um, 24 sinks)
register latency, estimate      2.388 to 2.786 ns
SRAM clock pins, estimate       2.218 to 2.280 ns (target 2.246 ns,
                                22 delay cells on the macro branch)
SRAM input delay cells          218
=============================== ===================================

Routing and the ECO round
-------------------------

=============================== ===================================
step                            figure
=============================== ===================================
global route, after repair      setup +0.024 ns, hold fast -0.031 ns
after antenna repair            hold -0.28 ns
routed, extracted               setup -0.442 ns, hold -0.36 (slow) /
                                -0.318 ns (fast), 29 slew and 15
                                load misses; sinks 2.265 to 3.252
                                ns, skew 0.986 ns
ECO round                       400 cells added, 9,416 nets routed
                                again
after the round, extracted      setup -0.651 ns (14 endpoints),
                                hold -0.115 ns slow (2), +0.008 ns
                                fast, 31 slew and 11 load misses
=============================== ===================================

The round's detailed routing left 104 nets without a wire, which sign-off's
parasitics check failed. A stage of its own (``reroute``,
flow/scripts/reroute.tcl) now routes such nets again, with the nets that run
over their cells.

Project checks on the final layout
----------------------------------

- Clock tree (scripts/clock_tree_check.tcl): FAIL, insertion 3.248 ns,
  skew 0.993 ns. The latest sinks were the retransmit unit's
  ``ack_pipe.candidate_index`` registers, which hang directly below the
  unit's gate eight buffer levels down, and frame-buffer write-data
  registers of the west strip, whose copy's wire detours round the column.
- Idle power: PASS, 7.3% (load 55.2 mW, idle 4.0 mW); the swapped windows
  fail as they must.
- TopMetal2 and four-state reset: PASS.

Sign-off, partial
-----------------

``signoff run signoff/ufa.toml`` ran on the layout before the reroute stage
existed and was stopped after most groups had reported. Failing: parasitics
(the 104 open nets), electrical (31 slew misses, worst 2.679 ns on a clock
gate copy's enable pin; 10 load misses, worst 425 fF on a frame-buffer
write-data net that drives two SRAMs), clocks (427 ps of clock-pin slew at
typical on 15 pins), hold in ``shift`` at slow (-0.115 ns,
``fb0.a_write_data[9]`` to ``fb0`` A_DIN) and gatesim (the bench judged the
ports before the first core reset; the bench now starts its core monitor at
that reset, and gatesim then passed 22 of 22). The other groups that
reported passed: lock, design, size, structure, placement, equiv, antenna,
corners, crossings, grid, coverage, bench, exceptions, constrained, sdc,
power, ir, macros.
