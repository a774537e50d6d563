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
