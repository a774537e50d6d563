Clock gate copies and the macro clock branch
============================================

Run ``second_pass`` ended with an insertion delay of 5.389 ns and a skew of
3.189 ns on extracted parasitics. The cause was one clock gate inferred by
synthesis, ``_83201_`` (enable ``queue_writer.store_beat``), whose 112 sinks
lie in both frame-buffer channels and in the west strip. The placer put the
gate in channel A, the tree builder put its subtree's root in channel B, and
the routed wire between them went round ``fb1`` and ``fb2``. The same can
happen to any gate whose sinks lie on both sides of a macro.

Fix
---

A new stage, ``gates`` (``flow/scripts/clock_gates.tcl``), runs between scan
stitching and the tree. For each leaf gate (one that drives only registers)
it splits the sinks into groups no wider or taller than ``CLOCK_GATE_SPAN``
(180 um, under the shortest macro side of 191 um, so no group can hold sinks
on both sides of a macro) and with at most ``CLOCK_GATE_SINKS`` sinks, and
gives each group its own copy of the gate at the group's centre. The five
unit gates near the root, which the idle figure needs, stay as they are.

The macro clock pins were hung on taps of the free tree near the root and
padded with delay cells. Those taps are few, early and far from most
macros, so the macros landed 0.25 ns early to 0.55 ns late of their target.
They now get a branch of their own from the clock port: one buffer beside
each macro's clock pins, one root buffer at the port, long wires buffered,
and delay cells in front of each macro's buffer until its pins land within
30 ps of the target.

Runs
----

Each figure below is from the tree stage's own report (placement
estimate) unless it says extracted. The CTS probes ran the stage's script
on the stitched database of commit 3d1ba61 into folders of their own.

====================== ===== ====== ============ ============== ==============
run                    span  sinks  gates added  registers      macro pins
====================== ===== ====== ============ ============== ==============
second_pass            none  none   0            2.269 to 2.709 2.154 to 2.787
gate_copies            180   none   214          2.336 to 2.767 2.246 to 2.826
gate_sinks_24          180   24     259          2.388 to 2.786 2.226 to 2.797
gate_sinks_6           80    6      1,263        2.556 to 3.009 not reached
sram_on_tree           180   24     259          2.439 to 3.117 2.492 to 3.360
sram_branch            180   24     259          2.388 to 2.786 2.241 to 2.309
====================== ===== ====== ============ ============== ==============

- ``gate_copies`` was routed. On its extracted parasitics (the routed ECO's
  first extraction) the sinks spread from 2.342 ns (``fb3`` A clock) to
  3.190 ns, skew 0.849 ns. The crossing is gone: the latest sinks are a
  group of 64 registers in the west strip behind one copy of ``_83201_``,
  whose subtree needs three buffer levels. The sink limit of 24 splits it.
  Most other late sinks are 348 registers directly below the retransmit
  unit's gate, eight buffer levels under it.
- ``gate_sinks_6`` gives each copy one buffer level but puts 1,420 gates on
  the tree above, which then arrives later everywhere. Not taken.
- ``sram_on_tree`` left the macro pins on the net while the tree was built.
  The tree builder placed them 0.5 to 0.8 ns after the registers. Not taken.
- A second ``clock_tree_synthesis`` for the macro branch alone stopped with
  CTS-0065, so the branch is built by the stage's own script.
- ``sram_branch`` (22 delay cells) sets every macro pin within 63 ps of its
  target 2.246 ns, 0.30 ns ahead of the registers' mean latency of
  2.546 ns. This and ``gate_sinks_24`` are the settings of the next full run.

Extraction adds 0.15 to 0.3 ns to the estimate on this tree, so registers up
to 2.786 ns by estimate come to about 3.0 ns routed, over the 2.7 ns limit.
The trim of the tree builder's padding is bounded by the earliest register
(2.388 ns), and lowering its target from 2.5 to 2.4 ns removed nothing more.
The insertion is set by the depth of the tree below each unit gate: on the
path to ``packer.u_select.eval_queue[0]_reg`` the port reaches the packer's
gate at 0.73 ns, a buffer and three padding buffers follow, and then seven
levels of ``sg13g2_buf_16`` (about 0.13 ns each, three of them within
30 um of each other at the leaf end) bring the register to 2.52 ns.
