Routed ECO that keeps the untouched wires
=========================================

In run ``second_pass`` each ECO round removed every signal wire and routed
the whole block again, and the new routes undid the repairs (setup -0.613,
then -0.414, then -0.873 ns). The round is now incremental: repairs on the
last extraction, ``global_route -start_incremental``, legalisation of the
new and resized cells with every other cell locked, wires removed only on
nets whose pins changed or moved, ``global_route -end_incremental``,
detailed routing, antenna passes, and the database written before any
extraction. Getting there took four probes, each on a copy of the routed
database of run ``gate_copies`` (scripts of commit c2d498b or the edits
named), at four to eight threads.

Probes
------

``eco_probe``: the first incremental round stopped in detailed routing with
DRT-1010 on 34 nets::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1913.04, 644.81) end=(1913.76, 646.8), layer Metal2 on net net22610

Decoding the stored wires showed the cause. The router writes a path point
with an explicit extension at off-grid macro and port pins (2,606 nets, all on
a macro or port pin), and on reading it back it pairs that point with the
last point of the path before. The wires of those nets are removed in every
round, so they are routed again.

With those wires removed, the first pass of detailed routing read 556,132
violations (134,894 Metal2 minimum-area markers, 167,914 Metal3 shorts) and
the next one 555,110, so the probe was stopped. The router had routed every
net that had a guide over the stored wires.

``eco_guides``: the same database with the guides taken off every net that
keeps its wires and 2,656 nets left to route. The first pass had 2,331
violations, then 169, 102 and 0.

``eco_child_extract``: a full round, which still gave 555,153 violations in
the first pass. The difference from ``eco_guides`` was the extraction at the
start of the round: ``extract_parasitics`` rewrites the stored wires and
drops the router's patches. Extraction now runs in a child process from the
written database, and the round reads the corners' SPEF back. The first pass
then had 3,963 violations, and the passes stopped at 111 (102 Metal2 shorts,
7 Metal2 spacing), where kept wires ran over new cells' pins.

``eco_reopen``: a net whose Metal1 or Metal2 guide covers a new or moved cell
keeps its guide and loses its wire (5,706 nets, beside 2,842 changed ones).
The first pass had 15,014 violations, then 861, 603, 8, 2, 1, 1 and 0.

Timing of the ``eco_reopen`` round
----------------------------------

====================== ========= ========= ========= ========= ======= =====
step                   setup     TNS       hold slow hold fast slew    load
====================== ========= ========= ========= ========= ======= =====
routed, extracted      -1.751    -15.54    +0.019    -0.058    23      19
after repair_design    -0.550    -9.01     +0.019    -0.058    10      14
after setup repair     +0.002    0.00      +0.019    -0.058    10      12
after hold repair      +0.002    0.00      +0.094    +0.050    10      12
====================== ========= ========= ========= ========= ======= =====

====================== ========= ========= ========= ========= ======= =====
routed again, extracted -0.219    -2.85     -0.008    -0.060    11      13
====================== ========= ========= ========= ========= ======= =====

The round added 188 cells and resized or moved 17, routed 8,548 nets again
(2,842 changed, 5,706 over changed cells) and needed three antenna passes,
about 60 minutes at six threads. Its repairs ran on placement estimates for
the changed nets, and routing took 0.22 ns of setup and 0.11 ns of hold from
them. The stage now repairs with 0.1 ns of margin for both and runs up to two
rounds. The clock tree of this run (``gate_copies``) read 2.328 to 3.209 ns
after the round, skew 0.881 ns.

Each antenna pass had routed again every net with a guide (93,461 guides,
8,548 nets). A pass now routes only the nets that its diodes join.
