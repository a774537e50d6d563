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

The picture is the final layout of the base, run `outline_pass` (the
repaired RTL of commit 66f713d, scripts of commit 39367f4, `make gds
THREADS=8 POLISH_LAST=settle`): frame buffer column west of centre with
channels A and B, the retransmit column east with channel C between `rt0`
and `rt1`, `rtdesc` north, `prof` south. The bands behind the macros'
backs, under placement blockages, hold only fill. doc/img/ufa_clock.png
shows the routed clock nets of the same layout. Both are drawn by
scripts/layout_picture.py and scripts/clock_picture.py.

## Status

**No level is signed off.** The base `ufa` and both revisions have been
laid out on the repaired RTL and the frozen outline and signed off. The base
reads OPEN on setup, electrical and clock-pin slew. `ufa_eco1` fails
(setup -1.309 ns, electrical, disturbance, and a frozen-table exception
mended after the run), and `ufa_eco2` fails only on the base's two clock
pins, now a pending row, with setup -0.954 ns and electrical open.

After release 1.0 seven faults of the frozen RTL were found at the ports and
mended (the story and the before-and-after runs are in runs/rtl_repairs.rst):

- a replay taken before its fragment's store words were written, after a
  timeout during a `mod_ready` stall, sent stale words;
- a commit that left no slot VALID or WAITING inside a burst gave fragments
  of length 0, and hung both revisions;
- a ring reset dropped a profile word write or commit that the core side had
  started;
- `mod_valid` fell for a cycle around replays after short pads, among
  17-byte fragments, third in a burst, and around split tails at a burst's
  start;
- the first payload word came 12 cycles after the grant when the first
  opening dropped a candidate;
- the first payload word came 12 cycles after the grant when a release
  withdrew the offered candidate at the burst's first commit;
- `STATUS.drain` stayed 1 after the WAITING slot was committed again.

Each has a phase of the bench run `repairs` that failed before its mend and
passes after it, on the base and on both revisions, whose patches in eco/
carry every mend. They reached the layout through a new run of the base
(run `outline_pass`) and of both revisions' ECOs on it, not through an ECO
of the old routed database, so the tree holds no script or patch of such an
ECO. A drain that ends while its slot is summed again is now
specified (doc/plan.rst, Profiles and capacity): the slot reads VALID
during that sum.

### Base `ufa`, run `outline_pass`

The base was built from an empty start of every stage after synthesis on
the RTL of commit 66f713d with the scripts of commit 39367f4 (`make gds
THREADS=8 POLISH_LAST=settle`), and its settled route was finished and
signed off with `signoff run signoff/ufa.toml -j 6 --record` (bench of
commit 941375d; runs/signoff.csv). The verdict was SIGNOFF FAIL only on the
pending row of the die outline, which had nothing left to cover and is
removed, so the same layout reads OPEN with the pending list at the head:
25 groups pass, slack, electrical and clocks are open.

Three script changes at the head have not been through a signed-off
layout: the clock-tree stage's far-sink copies now stop at 8 loads on their
input net (commit baebbaf; this run's copies left 5 tree buffers over the
fanout limit), the route stage takes out rebuffer chains inside an
incremental global route (commit 606ffce; without it the route stage
stopped on the new tree), and the polish stage reroutes only nets over the
gcells of its new cells (commit 4b5c3c6). The first two were run on a
scratch copy of this base through the routed ECO round: clock nets keep
8 loads or fewer and detailed routing ends with 0 violations, but setup
reads -0.230 ns on 14 endpoints once routed, against -0.176 ns on 6 at the
same stage of this run (runs/rtl_repairs.rst). `make gds` at the head
therefore builds a different clock tree from the one signed off here; the
scripts of commit 39367f4 rebuild this layout.

| target (specification) | limit | measured (`outline_pass` unless named) | source |
|---|---|---|---|
| burst stall cycles, sustained workload | 0 | 0 | sign-off goals |
| grant to first payload word | at most 11 cycles | 11 (first word 10) | sign-off goals |
| testbench runs, RTL | all pass | 16 of 16 items | bench |
| testbench runs, gate netlists | all pass | 24 of 24 items | gatesim |
| line / branch coverage | 90% / 90% | 99.87% / 99.41% | coverage |
| mutants caught, all / control | bars of the limits | 30 of 30 / 18 of 20 (two argued in doc/design_review.rst) | mutants |
| final netlist against RTL and synthesis | proved | pass | rtl, equiv |
| crossings, structure | listed schemes | pass | crossings, structure |
| no control output unknown after reset | 0 cycles | 0 (bad case fails; repaired RTL, `make xcheck` at commit 2acf381) | `make xcheck` |
| cells (estimate about 31,000; locked ceiling 62,000) | 62,000 | 50,100 synthesized | size |
| die outline frozen with the RTL | 2,215.20 x 1,712.34 um | equal (3,793,200 um2) | goals |
| setup slack, slow, both modes | 0 ns | **-0.177 ns**, 15 of 15,675 endpoints (1.065 ns in all) | slack |
| hold slack, every corner, both modes | 0 ns | met (+0.063 ns) | slack |
| slew / load / fanout, slow | Liberty and SDC | **13 / 19 / 5 pins over** (SRAM data pins, flop outputs; tree buffers with 10 to 14 loads) | electrical |
| clock-pin slew, typical | 150 ps | **2 of 7,405 pins over**, 197.6 ps (12 pins, 421.5 ps, in run `repair_pass`) | clocks |
| routing, antennas, DRC, LVS | clean, no waiver | clean: 0 opens, 0 shorts, 0 antenna nets, DRC and LVS pass | routing, antenna, drc, lvs |
| static IR drop per rail | 3% | pass | ir |
| power over the workload | reported | 21.51 mW | power |
| clock insertion / skew, slow, extracted, SRAM pins included | 2.7 / 0.6 ns | **3.712 / 1.421 ns** (earliest `fb3` A_CLK 2.291 ns, latest `retransmit.entry[44].status[0]` 3.712 ns) | scripts/clock_tree_check.tcl |
| no shape on TopMetal2 | 0 | 0 of 528,888 shapes (a strap case fails) | scripts/check_topmetal2.py |
| scan shift through every chain, final netlist | 0 errors | 0 errors, 8 chains, 4 loads of 1,034 shifts (`make -o cts scan-shift-final`; the swapped-chain bad case of `make scan-shift` was not run on this layout) | scripts/scan_shift_sim.py |
| idle power over full load | at most 15% | 9.1% (load 50.700 mW, idle 4.629 mW, every pin annotated from its window's VCD; `make -o cts idle-power` at commit 8dee8f6; the swapped-window case fails) | scripts/idle_power.tcl |

### Revisions `ufa_eco1` and `ufa_eco2`

Each revision is an ECO on the final database of its start (`ufa` for
`ufa_eco1`, `ufa_eco1` for `ufa_eco2`): the patched RTL is synthesized, the
changed logic is found by comparing the start's netlist with the new one,
and the start netlist as patched is proved against the new netlist at every
register's next state, macro input and output port (Yosys SAT in four
parts). The patch is then mapped into the routed database, legalized and
repaired in three rounds, routed incrementally and settled (doc/eco.rst,
Implementation).

Both were laid out on the `outline_pass` base with the scripts of commit
39367f4 (`make ufa_eco2-gds THREADS=8 POLISH_LAST=settle`, ECO 2's routing
restarted with `make -o cts ufa_eco2-gds`) and signed off with `signoff run
signoff/ufa_eco1.toml -j 6 --record` (bench of commit 941375d) and
`signoff run signoff/ufa_eco2.toml -j 6 --record` (bench of commit
3b1cb80). Their project checks ran with `make -o cts ufa_eco1-checks
ufa_eco2-checks THREADS=8 POLISH_LAST=settle` (scripts of commit 3b1cb80).

| target (specification) | limit | `ufa_eco1` | `ufa_eco2` |
|---|---|---|---|
| patch, proved at 16,977 points | proved | 737 gates, 12 flops | 151 gates |
| final netlist against patched RTL and its synthesis | proved | pass | pass |
| testbench runs, RTL / gate netlists | all pass | 16 / 24 of 24 | 16 / 24 of 24 |
| mutants caught, all / control | bars of the limits | 30 of 30 / 18 of 20 (`--only mutants` with the checks of commit 3b1cb80; 29 / 17 at its sign-off) | 30 of 30 / 18 of 20 |
| routing, antennas, DRC, LVS, IR drop | clean, pass | pass | pass |
| frozen macros and grid | unchanged | pass (`frozen` with the exception mended at commit 9c5763d, `--only frozen` 8 of 8) | pass |
| cells added plus moved | at most 300 | **871** | 213 |
| setup slack, slow | 0 ns | **-1.309 ns**, 45 endpoints | **-0.954 ns**, 30 endpoints |
| hold slack, every corner | 0 ns | met (+0.023 ns) | met (+0.007 ns) |
| slew / load / fanout, slow | Liberty and SDC | **23 / 16 / 5 pins** | **32 / 14 / 5 pins** |
| clock-pin slew, typical | 150 ps | **2 pins**, 198.6 ps (the base's) | **2 pins**, 197.9 ps (the base's) |
| power over the workload | reported | 21.58 mW | 22.51 mW |
| clock insertion / skew (project check) | 2.7 / 0.6 ns | **3.676 / 1.395 ns** | **3.703 / 1.399 ns** |
| scan shift, TopMetal2, X check, idle power (project checks) | pass | pass (idle 9.1%) | pass (idle 9.1%) |

ECO 1's twelve flops joined chains 0 to 6. Its mutation check left survivor
4 of the whole draw and control 108; each now has a check of its own
(commit 3b1cb80), and both revisions' mutation checks now catch them. ECO 1's patch is large
because it changes the queue choice, which feeds the whole fragment-sizing
cone (signoff/pending, `ufa_eco1:goals`).

### Closed

- the specification (doc/plan.rst, doc/interface.rst, doc/eco.rst), the
  review table (doc/design_review.rst), the integration notes
  (doc/integration.rst);
- the two Murphi models of the retransmit protocol (`make model`, outside CI);
- the Python reference model with its revision option, its receiver and the
  directed vector cases;
- RTL of every unit and the testbench, on the base and on both revisions,
  with the seven repairs after the freeze and the `repairs` run that shows
  each;
- constraints for `func` and `shift`, synthesis, floorplan on the frozen
  outline, scan, grid, placement, scan stitching, clock gate copies, clock
  tree with the SRAM branch and far-sink copies, routing, the incremental
  routed ECO, the open-net, router-marker, settle and polish stages, fill,
  GDS and the hand-off views by make;
- the proved functional patches of both revisions on the repaired base;
- the function, equivalence, gate-level bench, routing, antennas, DRC, LVS,
  IR drop, power, grid, macros, constraints and outline at sign-off of the
  base (run `outline_pass`) and of both revisions on it, and ECO 2's
  disturbance;
- the project's scan-shift, TopMetal2, X and idle-power checks on all
  three levels, and the frozen-layout check on both revisions;
- `make test` through `.ci/run` on a clean clone of commit 610381e with an
  empty HOME (8 min 11 s), which runs both revisions' benches with the
  new mutant checks;
- the base's hand-off Liberty views at slow, fast and typical, one corner a
  session (`make -o cts views THREADS=8 POLISH_LAST=settle`, this layout).

### Open

Each is in signoff/pending with its figure, cause and attempts.

- base setup -0.177 ns on 15 endpoints: nets that the routed ECO round
  changed routed longer than their estimates; the polish stage with a
  narrow reroute cleared slew and load and read -0.024 ns on estimates on a
  scratch copy, but held 310 router markers where its new cells sit and was
  stopped (runs/rtl_repairs.rst);
- base slew, load and fanout at slow (13 / 19 / 5 pins) and 2 clock pins at
  typical over 150 ps: the polish stage mends the first two and the far
  clock sinks, and the fanout comes from this run's far-sink copies, fixed
  at commit baebbaf, whose clock-tree stage on a scratch copy of this base
  keeps every clock net at 8 loads or fewer (not yet routed);
- the project's clock-tree check on all three levels (3.712 / 1.421 ns on
  the base against 2.7 / 0.6 ns);
- `ufa_eco1`: setup -1.309 ns, electrical, the base's clock pins and the
  disturbance goal (871 against 300); `ufa_eco2`: setup -0.954 ns,
  electrical and the base's clock pins; both revisions inherit what the
  base misses, and a new base means both ECOs are laid out again;
- `make handoff` and `make signoff` from a clean checkout were not run;
- a run of frames of 1 to 7 bytes back to back stalls the egress (`make
  short-frames`, a listed failing case, 45 stall cycles at 1 and 2 bytes);
- two control mutants survive on every level (99 and 106);
  doc/design_review.rst argues them as equivalent at the ports, by
  reasoning, not proof;
- weaknesses found and not mended (runs/rtl_repairs.rst): the bench phase
  for a replay taken right after its allocation
  (`replay_before_store_write`) never showed the stale replay on the frozen
  RTL; the bench's read across a core reset allows a fixed synchronizer
  delay only; `mod_valid` falls inside a burst of a 1- or 2-byte cut tail,
  a frame of 1 to 8 bytes in the same queue and a 1- or 2-byte replay, with
  no phase on the base; a gap inside a burst fails only the sustained
  workload and the phases that measure it; the revisions' benches do not
  run `r1_random.vec`.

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
lock,design,bench,coverage,mutants`, each revision's bench, the flow through
placement, `signoff run --early` on the placed database and
`scripts/check_floorplan.tcl` (with its bad case, which must fail), and the
frozen-layout check's bad case on the placed database. CI gives
it `THREADS` and `SIGNOFF_CORES` from the machine's core count (at most 8 and
12). Build output goes to build/, which should be a link to a scratch
folder.

Other targets: `make vectors` (regenerates tests/cases/*.vec), `make model`,
`make mutants`, `make groute` (congestion probe), `make xcheck`, the back-end
stages `make stitch gates cts route eco reroute markers settle polish polish2
polish3 polish4 polish5 finish gds views`, the checks `make back-checks`, each revision's `make ufa_eco1-gds`
(stages `-rtl -synth -patch -route -settle -finish -gds`; `-polish` outside
the chain), `ufa_eco1-views` and `ufa_eco1-checks` (and the same for `ufa_eco2`),
`make short-frames` (a listed failing case), `make handoff` and
`make signoff` (a clean rebuild to GDS, the whole sign-off run and the
project's own checks; it runs outside CI and takes hours). Each stage is
redone when the content of its inputs, its settings or its command line
changes, and the command line holds the thread count: give every call on one
build folder the same `THREADS` (runs `release_pass` and `outline_pass` used 8),
or the stages run again. `POLISH_LAST` names the database that `finish`
takes (`polish5` by default; run `outline_pass` used `settle`), and every
call on that build folder must give the same value.
