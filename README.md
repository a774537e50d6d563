# Kinta-UFA

Kinta-UFA is the upstream frame aggregator and fragmenter of a HINOC coax
terminal. It takes Ethernet frames from the MAC on a 64-bit AXI4-Stream port,
keeps them in four priority queues, and fills each symbol that the scheduler
grants exactly with fragments (8-byte header, payload, CRC-32 trailer) and
pad. Every fragment sent stays in a retransmit store until the head end
acknowledges it, and NACKed or timed-out fragments are sent again ahead of new
data. Registers are reached over a daisy-chained register ring at 25 MHz.

The block is one flat hardened level, `ufa`, in IHP SG13G2 at 115 MHz
(`core_clk` 8.695 ns, `ring_clk` 40 ns), with eight SRAM macros: the frame
buffer (four 2P 512x32), the retransmit store (two 1P 512x64), its descriptors
(1P 256x32) and the bit-loading profiles (1P 256x16).

![Final layout](doc/img/ufa_final.png)

The picture is the final layout of the base, run `polish_pass` (commit
f2eea39): frame buffer column west of centre with channels A and B, the
retransmit column east with channel C between `rt0` and `rt1`, `rtdesc`
north, `prof` south. The bands behind the macros' backs, under placement
blockages, hold only fill. doc/img/ufa_clock.png shows the routed clock nets
of the same layout. Both are drawn by scripts/layout_picture.py and
scripts/clock_picture.py.

## Status: release 1.0

Release 1.0 is the best state after the listed misses. **No level is signed
off.** The base's last sign-off run (run `polish_pass`, on the layout of
commit f2eea39) leaves `ufa` open on setup and electrical under their
pending rows; every other group passes or is not applicable. What is and is
not met:

- Met at the base: function (bench on RTL and both netlists, coverage,
  mutants, equivalence of the final netlist to RTL and to synthesis),
  crossings, structure, hold at every corner, clock-pin slew and port skew
  (clocks), routing, antennas, DRC, LVS, parasitics, IR drop, power, grid,
  macros, placement, constraints; the project's TopMetal2, four-state reset
  and scan-shift checks.
- Not met at the base (signoff/pending, each with its cause and the
  attempts made): setup at slow (-0.624 ns on 13 endpoints), slew and load
  at slow (1 and 6 pins), and the project's clock-tree check (insertion and
  skew 3.173 / 0.958 ns against 2.7 / 0.6 ns).
- Revisions: function and benches are in; the patches are only partly
  proved (143 start-net matches of ECO 1 rest on simulation) and the ECO 1
  layout fails equivalence on 7 registers; the routed ECO
  of `ufa_eco1` now converges (0 router violations, 0 antenna and 0 open
  nets on the release base), its run on the present base and everything
  after it are listed below.

RTL freeze is at commit 3d5c085; the outline is fixed with it: die 2,215.20 x
1,712.34 um, core 2,195.04 x 1,689.66 um (3,708,871 um2).

### Targets of the base `ufa`

Figures are from run `polish_pass` (runs/polish_pass.rst): the layout of
run `release_pass` (the flow at commit 2b6f9e4 from an empty build folder)
mended by the polish stage of commit f2eea39, `signoff run signoff/ufa.toml
-j 6 --record` on its final layout (runs/signoff.csv), and the project's
checks on the same layout. A figure marked `release_pass` was not measured
again on the polished layout.

| target (specification) | limit | measured | source |
|---|---|---|---|
| burst stall cycles, sustained workload | 0 | 0 | sign-off goals |
| grant to first payload word | at most 11 cycles | 9 (latency 10) | sign-off goals |
| testbench runs, RTL / gate netlists | all pass | 15 of 15 / 22 of 22 items | bench, gatesim |
| line / branch coverage | 90% / 90% | pass (3 of 3 items) | coverage |
| mutants caught, all / control | bars of the limits | 30 of 30 / 18 of 20 (two argued in doc/design_review.rst) | mutants |
| final netlist against RTL and synthesis | proved | pass | rtl, equiv |
| crossings, structure | listed schemes | pass | crossings, structure |
| no control output unknown after reset | 0 cycles | 0 (bad case fails; on RTL, `release_pass`) | `make xcheck` |
| cells (estimate about 31,000; locked ceiling 62,000) | 62,000 | 49,213 synthesized | size |
| setup slack, slow, both modes | 0 ns | **-0.624 ns**, 13 of 15,327 endpoints | slack |
| hold slack, every corner, both modes | 0 ns | met | slack |
| slew / load, slow | Liberty and SDC | **1 / 6 pins over** (31 / 10 in `release_pass`) | electrical |
| clock-pin slew, typical | 150 ps | met on 7,240 pins (427 ps on 15 in `release_pass`) | clocks |
| clock insertion / skew, slow, extracted, SRAM pins included | 2.7 / 0.6 ns | **3.173 / 0.958 ns** (earliest `rtdesc` A_CLK 2.215 ns, latest `retransmit.ack_pipe.candidate_index[2]` 3.173 ns) | scripts/clock_tree_check.tcl |
| routing, antennas, DRC, LVS | clean, no waiver | clean: 0 router markers, 0 antenna nets, DRC and LVS pass | routing, antenna, drc, lvs |
| static IR drop per rail | 3% | pass | ir |
| no shape on TopMetal2 | 0 | 0 of 526,590 shapes (a strap case fails) | scripts/check_topmetal2.py |
| scan shift through every chain, final netlist | 0 errors | 0 errors, 8 chains, 4 loads of 1,010 shifts (swapped chain file fails) | scripts/scan_shift_sim.py |
| idle power over full load | at most 15% | 7.5% (idle 4.119 mW, load 55.200 mW, standard cells at typical; swapped windows fail) | scripts/idle_power.tcl |

### Revisions `ufa_eco1` and `ufa_eco2`

Each revision is an ECO on the final database of its start (`ufa` for
`ufa_eco1`, `ufa_eco1` for `ufa_eco2`): the patched RTL is synthesized, the
changed logic is found by comparing the two netlists (doc/eco.rst says
which parts are proved), and it is
mapped into the routed database, placed beside its logic and routed
incrementally (doc/eco.rst, Implementation). **Neither revision has a
finished layout yet** (runs/release_revisions.rst). The routed ECO stage
did not converge on a final database in attempts 1 to 3: a final
database's nets carry no global-route guides, so the stage's guide tests
found no kept wire over new cells, and its antenna passes then left nets
open. With every such test decided from the wires (flow/scripts/
wire_reopen.tcl), attempt 4 routed ECO 1 on a copy of the release base to
0 router violations, 0 antenna nets and 0 open nets. Attempt 5, the same
stage on the polished base (run `polish_pass`), settled with 0 router
violations, 0 antenna nets and 0 open nets (5,797 nets with changed
wiring) and was carried to GDS, but its timing is far off: setup
-13.708 ns at slow on extraction, on a chain of 17 new gates, where the
stage had read +0.012 ns. The stage timed the changed nets that keep their
names on their old extraction; the fix (estimate each changed net on its
own, then repair) is known and not yet run. `ufa_eco2` stopped at its
start: its patch names cells of ECO 1's synthesized netlist, not of
`ufa_eco1`'s database. Sign-off of the attempt-5 layout: 22 groups
pass (frozen, DRC, LVS, routing among them), but its netlist differs from
the patched RTL on 7 registers (the lower-queue turn), so the patch as
mapped is wrong; attempt 6 (commit 3afcb71) fixes the timing reading
(-1.345 ns before routing instead of a false +0.012) and routed clean to
-2.938 ns on extraction (own report at slow), not signed off.

| target | limit | `ufa_eco1` | `ufa_eco2` | source |
|---|---|---|---|---|
| bench with the revision's cases (lock, design, bench) | all pass | pass, 15 of 15 | pass, 15 of 15 | CI, `make revision-bench` |
| patch equal to the patched RTL's synthesis | proved | **partly**: 530 gates and 7 flops, each resynthesized cone proved against the cone it replaces; 143 reused start nets and 1 cut point rest on simulation only; the layout's netlist fails sign-off equivalence on 7 registers and gate-level bench on 6 of 22 runs | 171 gates, same method, not run through sign-off | `ufa_eco1-patch`, sign-off `equiv` and `gatesim` of attempt 5 |
| cells added plus moved | at most 300 | **583** (582 added with the antenna diodes, 1 moved, 4 resized; 295 removed) | not built | `release_eco1` attempt 5 log |
| setup, slow, extracted (stage's estimate) | 0 ns | **-13.708 ns** (+0.012 ns) | not built | own report, `release_eco1` attempt 5 |
| sign-off run | SIGNOFF PASS | **FAIL** (attempt 5): 22 groups pass, frozen, DRC, LVS, routing and clocks among them; equiv, rtl, gatesim, power, ir, slack, electrical and goals fail | not built | runs/release_revisions.rst |
| project checks, views | as the base | not run | not built | |

The sign-off command has not been run on any level from a clean checkout
with `make signoff` in one go; each level's figures come from the stages
run one after another in one build folder, which is what `make signoff` runs.

Closed:

- the specification (doc/plan.rst, doc/interface.rst, doc/eco.rst), the
  review table (doc/design_review.rst), the integration notes
  (doc/integration.rst);
- the two Murphi models of the retransmit protocol (`make model`, outside CI);
- the Python reference model with its revision option, its receiver and the
  directed vector cases;
- RTL of every unit and the testbench, on the base and on both revisions;
- constraints for `func` and `shift`, synthesis, floorplan, scan, grid,
  placement, scan stitching, clock gate copies, clock tree with the SRAM
  branch, routing, the incremental routed ECO, the open-net, router-marker,
  settle and polish stages, fill, GDS and the hand-off views by make;
- the patched sources and synthesis of both revisions;
- routing, DRC and LVS of the base clean with no waiver (runs
  `release_pass` and `polish_pass`);
- clock-pin slew at typical (run `polish_pass`: a buffer beside each group
  of far sinks of the free tree's leaves).

Open (each in signoff/pending with its figure, cause and attempts):

- setup -0.624 ns on 13 endpoints at slow (run `polish_pass`): the polish
  stage buffered the shared enable of clock gate `_83201_` at each gate and
  gave it a strong driver, but `repair_design` then split that driver's
  net with a `sg13g2_buf_2` that routed to 522 fF; a second polish round
  on the stage's own extraction is the next step, not run;
- slew (1 pin) and load (6 pins) at slow: nets that the polish stage's own
  changes lengthened (an SRAM data input, a write-data register, five SRAM
  data outputs against the macros' 64 fF);
- clock insertion and skew 3.173 / 0.958 ns over 2.7 and 0.6 ns: a third of
  the register sinks arrive after 2.7 ns, so the tree as built is late as a
  whole (14 delay buffers on the free branch to meet the gated ones), and
  the retransmit gate's subtree runs 400 um north and back; a rebuilt tree
  needs a full run;
- the revisions' layouts: the routed ECO stage now converges, but the
  `ufa_eco1` layout misses setup by 13.7 ns (its changed nets were timed on
  their old extraction); `ufa_eco2`'s patch names cells that `ufa_eco1`'s
  database does not hold, so it has no layout; neither revision is signed
  off or given its views;
- the ECO patches are not fully proved: 143 of ECO 1's start-net matches
  rest on simulation only, and the ECO 1 layout's netlist differs from its
  RTL on 7 registers (sign-off equiv) and fails 6 of 22 gate-level bench
  runs; not traced;
- ECO disturbance: ECO 1 adds 544 cells before routing against the limit of 300, after
  three patch methods (cone copy 761, cut points 681, resynthesis 530 gates
  and 7 flops);
- a run of frames of 1 to 7 bytes back to back stalls the egress (`make
  short-frames`, a listed failing case); the selector's fix is not taken on
  the frozen RTL;
- two control mutants survive (100 and 108); doc/design_review.rst argues
  them as equivalent at the ports, by reasoning, not proof.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; top `ufa` in rtl/ufa.sv |
| tb/ | self-checking top-level testbench (runs listed in design.json) |
| model/ | Python reference model and receiver; model/murphi/ the protocol models |
| tests/ | model self-tests; tests/cases/ directed vectors with their generator and bad inputs for the project's checks |
| flow/ | synthesis settings, constraints by mode, the Tcl stages and their make rules |
| scripts/ | the project's own checks and the layout picture |
| signoff/ | sign-off configuration, locked limits and the pending list |
| runs/ | runs.csv and a record of each run that decided something |
| doc/ | specification, interface, review table, integration notes |

## Use

Tools needed: the `signoff` command (the project's sign-off), OpenROAD,
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog,
KLayout, Python 3.11 and the IHP SG13G2 kit in `$PDK_ROOT`. `make model`
also needs rumur.

The test command, which CI runs through `.ci/run`, is

    make test

It runs the model self-tests, `signoff run signoff/ufa.toml --only
lock,design,bench,coverage,mutants`, the flow through placement, `signoff run --early` on the
placed database and `scripts/check_floorplan.tcl` (with its bad case, which
must fail). Build output goes to build/, which should be a link to a scratch
folder.

Other targets: `make vectors` (regenerates tests/cases/*.vec), `make model`,
`make mutants`, `make groute` (congestion probe), `make xcheck`, the back-end
stages `make stitch gates cts route eco reroute markers settle polish finish
gds views`, the checks `make back-checks`, each revision's `make ufa_eco1-gds`,
`ufa_eco1-views` and `ufa_eco1-checks` (and the same for `ufa_eco2`),
`make short-frames` (a listed failing case), `make handoff` and
`make signoff` (a clean rebuild to GDS, the whole sign-off run and the
project's own checks; it runs outside CI and takes hours). Each stage is
redone when the content of its inputs, its settings or its command line
changes, and the command line holds the thread count: give every call on one
build folder the same `THREADS` (run `release_pass` used 8), or the stages run
again.
