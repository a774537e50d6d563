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

The picture is the final layout of the base, run `polish_pass` round 2
(scripts of commit 966d446): frame buffer column west of centre with
channels A and B, the retransmit column east with channel C between `rt0`
and `rt1`, `rtdesc` north, `prof` south. The bands behind the macros'
backs, under placement blockages, hold only fill. doc/img/ufa_clock.png
shows the routed clock nets of the same layout. Both are drawn by
scripts/layout_picture.py and scripts/clock_picture.py.

## Status: release 1.0

Release 1.0 is the best state after the listed misses. **No level is signed
off.** The base's last sign-off run (run `polish_pass` round 5, the layout
of the scripts of commit 354788d) ends SIGNOFF OPEN: 27 groups pass and only
setup and electrical stay open under their pending rows. What is and is not
met:

- Met at the base: function (bench on RTL and both netlists, coverage,
  mutants, equivalence of the final netlist to RTL and to synthesis),
  crossings, structure, hold at every corner, clock-pin slew and port skew
  (clocks), routing, antennas, DRC, LVS, parasitics, IR drop, power, grid,
  macros, placement, constraints; the project's TopMetal2, four-state reset,
  scan-shift and idle-power checks.
- Not met at the base (signoff/pending, each with its cause and the
  attempts made): setup at slow (-0.180 ns on 3 endpoints), slew and load
  at slow (3 SRAM data inputs, 1 SRAM output and 1 flop output), and the
  project's clock-tree check (insertion and skew 3.172 / 0.977 ns against
  2.7 / 0.6 ns). Five polish rounds took setup from -0.662 to -0.180 ns;
  the last two both end at -0.180 ns on `retransmit.rtdesc_address[3]`.
- Revisions: each patch is proved equal to its revision's netlist at every
  register, macro input and port, and both layouts pass sign-off's
  equivalence, RTL comparison, gate-level bench, frozen table, DRC and LVS.
  Both miss setup by more than 2 ns, electrical and the disturbance goal,
  and `ufa_eco1` now also misses hold on scan inputs, because the ECO
  rerouted clock-tree wires that passed over its new cells (fixed in the
  scripts after these runs, not yet run).

RTL freeze is at commit 3d5c085; the outline is fixed with it: die 2,215.20 x
1,712.34 um, core 2,195.04 x 1,689.66 um (3,708,871 um2).

### Targets of the base `ufa`

Figures are from run `polish_pass` round 5 (runs/polish_pass.rst): the
layout of run `release_pass` (the flow at commit 2b6f9e4 from an empty
build folder) mended by five rounds of the polish stage (rounds 1 and 2 with
the scripts of commits f2eea39 and 966d446, rounds 3 to 5 with those of
commits bfde6c9 and 354788d), `signoff run signoff/ufa.toml -j 6 --record`
on its final layout (runs/signoff.csv), and the project's checks on the same
layout. A figure marked `release_pass` was not measured again on this
layout.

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
| cells (estimate about 31,000; locked ceiling 62,000) | 62,000 | 49,205 synthesized | size |
| setup slack, slow, both modes | 0 ns | **-0.180 ns**, 3 of 15,327 endpoints (-0.624 on 13 after round 1, -0.266 on 4 after round 2) | slack |
| hold slack, every corner, both modes | 0 ns | met (+0.075 ns) | slack |
| slew / load, slow | Liberty and SDC | **3 / 2 pins over** (3 SRAM data inputs; 1 SRAM output, 1 flop output, also over at typical) (3 / 3 after round 2, 31 / 10 in `release_pass`) | electrical |
| clock-pin slew, typical | 150 ps | met | clocks |
| clock insertion / skew, slow, extracted, SRAM pins included | 2.7 / 0.6 ns | **3.172 / 0.977 ns** (earliest `rtdesc` A_CLK 2.195 ns, latest `fb0.a_write_data[11]` 3.172 ns) | scripts/clock_tree_check.tcl |
| routing, antennas, DRC, LVS | clean, no waiver | clean: 0 router markers, 0 antenna nets, DRC and LVS pass | routing, antenna, drc, lvs |
| static IR drop per rail | 3% | pass | ir |
| power over the workload | reported | 19.31 mW | power |
| no shape on TopMetal2 | 0 | 0 of 532,028 shapes (a strap case fails) | scripts/check_topmetal2.py |
| scan shift through every chain, final netlist | 0 errors | 0 errors, 8 chains, 4 loads of 1,010 shifts (swapped chain file fails, at stitching) | scripts/scan_shift_sim.py |
| idle power over full load | at most 15% | 7.4% (idle 4.099 mW, load 55.300 mW, standard cells at typical; swapped windows fail) | scripts/idle_power.tcl |

### Revisions `ufa_eco1` and `ufa_eco2`

Each revision is an ECO on the final database of its start (`ufa` for
`ufa_eco1`, `ufa_eco1` for `ufa_eco2`): the patched RTL is synthesized, the
changed logic is found by comparing the start's netlist with the new one,
and the start netlist as patched is proved against the new netlist at every
register's next state, macro input and output port (16,637 points, Yosys
SAT in four parts). Points that simulation matched wrongly are found by
that proof and take the new netlist's own logic in a second attempt: ECO 1
had 7 (the 7 registers on which its earlier layout failed sign-off's
equivalence), ECO 2 2 (the revision number read back). The patch is then
mapped into the routed database, placed beside its logic and routed
incrementally; antennas are repaired in a settle stage of their own
(doc/eco.rst, Implementation). Both revisions of this release were built on
the base of run `polish_pass` round 2 (run `release_eco1` attempt 7 and
`release_eco2` attempt 2, scripts of commits 966d446 to 5ab3bc9;
runs/release_revisions.rst).

| target | limit | `ufa_eco1` | `ufa_eco2` | source |
|---|---|---|---|---|
| bench with the revision's cases (lock, design, bench) | all pass | pass, 15 of 15 | pass, 15 of 15 | sign-off bench, CI |
| patch proved against the patched RTL's synthesis | proved | proved at 16,637 points: 665 gates and 7 flops | proved at 16,637 points: 160 gates | `ufa_eco1-patch`, `ufa_eco2-patch` |
| final netlist against patched RTL and its synthesis | proved | pass (equiv, rtl) | pass (equiv, rtl) | equiv, rtl |
| gate-level bench, power, IR drop | pass | 22 of 22; 19.35 mW; pass | 22 of 22; 19.44 mW; pass | gatesim, power, ir |
| frozen table against the start (ports, pins, outline, clock tree) | equal | pass, 6 of 6 | pass, 5 of 5 | frozen |
| routing, antennas, DRC, LVS | clean, no waiver | clean | clean | routing, antenna, drc, lvs |
| cells added plus moved | at most 300 | **800** | **375** (323 added and 48 moved before the antenna diodes; most of them repair what ECO 1 left) | goals |
| setup, slow, extracted | 0 ns | **-2.058 ns**, 35 endpoints (stage estimate -0.286) | **-3.964 ns**, 61 endpoints (stage estimate -1.302); recovery **-0.079 ns** on 15 reset endpoints | slack |
| slew / load, slow | Liberty and SDC | **18 / 6 pins** | **7 / 2 pins** | electrical |
| sign-off run | SIGNOFF PASS | **FAIL**: 22 groups pass; it failed only on its stale pending rows for equiv, rtl, gatesim, power and ir (now removed); open: slack, electrical, goals | **FAIL**: 27 groups pass (equiv, rtl, gatesim, power, ir, frozen, DRC, LVS, routing among them); failed: slack, electrical, goals | runs/signoff.csv |
| project checks | as the base | scan shift PASS (8 chains, 0 errors); clock tree **FAIL** 3.296 / 1.071 ns; TopMetal2 PASS; four-state reset PASS; idle power PASS 7.4% | scan shift PASS (8 chains, 0 errors); clock tree **FAIL** 3.247 / 1.045 ns; TopMetal2 PASS; four-state reset PASS; idle power PASS 7.5% | the commands of `make ufa_eco1-checks`, run one by one |

The ECO 1 setup miss is in the patch itself: its worst path runs through 30
levels of new gates (the cones are mapped for area) whose cells sit at the
centroid of their connections, so weak gates drive long wires; a polish
round on its extraction, run as a probe, reached only -1.288 ns before
routing. ECO 2 starts from that layout and its stage repairs what it
inherits, which is most of its disturbance.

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
  settle and two polish rounds, fill, GDS and the hand-off views by make;
- the patched sources, synthesis and proved patches of both revisions; the
  `ufa_eco1` layout equal to its RTL (sign-off equiv, rtl, gatesim);
- routing, DRC and LVS of the base and of `ufa_eco1` clean with no waiver;
- clock-pin slew at typical.

Open (each in signoff/pending with its figure, cause and attempts):

- base setup -0.266 ns on 4 endpoints at slow: the launch side of the worst
  path is the retransmit gate's late subtree (the clock tree miss) and a Q
  net that the second round rerouted; a third round reads -0.090 ns on 2
  endpoints (probe, not signed off);
- base slew (3 SRAM data inputs) and load (3 SRAM data outputs) at slow:
  nets that the round's own edits changed; the third round's probe leaves
  1 load pin;
- clock insertion and skew 3.168 / 0.978 ns over 2.7 and 0.6 ns: a third of
  the register sinks arrive after 2.7 ns, so the tree as built is late as a
  whole (14 delay buffers on the free branch to meet the gated ones), and
  the retransmit gate's subtree runs 400 um north and back; a rebuilt tree
  needs a full run;
- `ufa_eco1` setup -2.058 ns and electrical 18 / 6 pins, `ufa_eco2` setup
  -3.964 ns, recovery -0.079 ns and electrical 7 / 2 pins: the patches'
  deep area-mapped logic placed at centroids; a delay-mapped patch and
  placement by the placer instead of centroids are the next steps;
- ECO disturbance: ECO 1 800 cells added or moved, ECO 2 375,
  against 300;
- the hand-off views of the base and both revisions were built by make on these layouts (`views`, `ufa_eco1-views`, `ufa_eco2-views`); `make handoff` and `make signoff` from a clean checkout were not run;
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
stages `make stitch gates cts route eco reroute markers settle polish polish2
finish gds views` (`polish3` and `polish4` are further rounds outside the
chain), the checks `make back-checks`, each revision's `make ufa_eco1-gds`
(stages `-rtl -synth -patch -route -settle -finish -gds`; `-polish` outside
the chain), `ufa_eco1-views` and `ufa_eco1-checks` (and the same for `ufa_eco2`),
`make short-frames` (a listed failing case), `make handoff` and
`make signoff` (a clean rebuild to GDS, the whole sign-off run and the
project's own checks; it runs outside CI and takes hours). Each stage is
redone when the content of its inputs, its settings or its command line
changes, and the command line holds the thread count: give every call on one
build folder the same `THREADS` (run `release_pass` used 8), or the stages run
again.
