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

The picture is the final layout of the base, run `opened_pass` (the RTL of
commit 03f0689, scripts of commit ae4ff1b, `make gds THREADS=12
POLISH_LAST=settle`): frame buffer column west of centre with channels A
and B, the retransmit column east with channel C between `rt0` and `rt1`,
`rtdesc` north, `prof` south. The bands behind the macros' backs, under
placement blockages, hold only fill. doc/img/ufa_clock.png shows the routed
clock nets of the same layout. Both are drawn by scripts/layout_picture.py
and scripts/clock_picture.py.

## Status

**No level is signed off.** The base `ufa` has been laid out and signed
off on the head's RTL (run `opened_pass`): SIGNOFF OPEN (setup -0.720 ns, electrical and clock-pin slew open). The revisions
`ufa_eco1` and `ufa_eco2` have **not** been laid out on the head's RTL: their
last finished layouts are of run `outline_pass` (RTL of commit 66f713d,
scripts of commit 39367f4), which carries neither of the last two egress
mends below, and they read FAIL there (below).

After release 1.0 eight faults of the frozen RTL were found at the ports and
mended, and a ninth came with the eighth's mend (the story and the
before-and-after runs are in runs/rtl_repairs.rst):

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
- `STATUS.drain` stayed 1 after the WAITING slot was committed again;
- `mod_valid` fell for a cycle before a replay after an 8-byte frame cut at
  a symbol's end, among 8-byte frames of one queue;
- `mod_valid` fell for a cycle in a burst that a 1- or 2-byte replay opens
  before a cut tail and 8-byte frames of one queue (the mend of the fault
  before had the replay read a cycle early).

Each has a phase of the bench run `repairs` that failed before its mend and
passes after it, on the base and on both revisions, whose patches in eco/
carry every mend. They reach the layout through new runs of the base, not
through an ECO of an old routed database, so the tree holds no script or
patch of such an ECO. A drain that ends while its slot is summed again is
specified (doc/plan.rst, Profiles and capacity): the slot reads VALID during
that sum.

### Base `ufa`, run `opened_pass`

The base was built from an empty start of every stage on the RTL of commit
03f0689 with the scripts of commit ae4ff1b (`make gds THREADS=12
POLISH_LAST=settle`) and signed off with `signoff run signoff/ufa.toml -j 6
--record` at commit 03f0689 (runs/signoff.csv): SIGNOFF OPEN, 26 groups pass, and slack (setup -0.720 ns), electrical and clocks are open, each on its pending row.
Three earlier runs of the mended RTL stopped at global route, where the
route stage stops above 0.1 ns of setup, and each cause was mended before
the next (runs/runs.csv, runs/rtl_repairs.rst): a clock-gate enable shared
by a gate and its copies (commit ae4ff1b), and two port paths from the
grant into P1's space register (commits b3ce57c and 03f0689, the same logic
in a shallower form).

| target (specification) | limit | measured (`opened_pass`) | source |
|---|---|---|---|
| burst stall cycles, sustained workload | 0 | 0 | sign-off goals |
| grant to first payload word | at most 11 cycles | 11 (first word 10); the same when a replay opens the burst | sign-off goals; `repairs` phase `replay_opening_burst_before_8_byte_frames` |
| testbench runs, RTL | all pass | 16 of 16 items | bench |
| testbench runs, gate netlists | all pass | 24 of 24 items | gatesim |
| line / branch coverage | 90% / 90% | pass | coverage |
| mutants caught, all / control | bars of the limits | 30 of 30 / 18 of 20 (two argued in doc/design_review.rst) | mutants |
| final netlist against RTL and synthesis | proved | pass | rtl, equiv |
| crossings, structure | listed schemes | pass | crossings, structure |
| no control output unknown after reset | 0 cycles | 0 (bad case fails; `make xcheck` at commit 35f4ca3, before two same-logic RTL changes) | `make xcheck` |
| cells (estimate about 31,000; locked ceiling 62,000) | 62,000 | 49,561 synthesized | size |
| die outline frozen with the RTL | 2,215.20 x 1,712.34 um | equal | goals |
| setup slack, slow, both modes | 0 ns | **-0.720 ns**, 60 of 15,701 endpoints (9.746 ns in all), worst `retransmit.ack_pipe.above_highest[30]_reg` to `retransmit.ack_pipe.nack_bits[1]_reg` | slack |
| hold slack, every corner, both modes | 0 ns | met (+0.013 ns) | slack |
| slew / load, slow | Liberty and SDC | **11 / 17 pins over** (worst slew 2.71 ns at `_56045_/A_N`, load 418.8 fF at `packer.u_fetch.fb_captured[105]_reg/Q`) | electrical |
| clock-pin slew, typical | 150 ps | **2 of 7,419 pins over**, 162.9 ps (`mod_valid_reg`) | clocks |
| routing, antennas, DRC, LVS | clean, no waiver | pass | routing, antenna, drc, lvs |
| static IR drop per rail | 3% | pass | ir |
| power over the workload | reported | 21.82 mW | power |
| clock insertion / skew, scan shift, TopMetal2, idle power (project checks) | see doc | **not run on this layout** | scripts/ |

The routed ECO round read -0.621 ns on its extraction before its repairs,
-0.023 ns on estimates after them (505 cells added, 34 moved or resized),
and -0.720 ns on 44 endpoints once routed: the repaired nets routed longer
than their estimates, as in runs `outline_pass` (-0.177 ns) and `lead_pass`
(-0.212 ns). This is worse than the -0.177 ns of run `outline_pass`, the
layout that it replaces; the polish stage, which mends such misses on the
routed database, was not run on it. The project's own checks (clock tree,
scan shift, TopMetal2, idle power) and the hand-off views were not run on
this layout; their last figures are of run `lead_pass` (runs/rtl_repairs.rst).

### Revisions `ufa_eco1` and `ufa_eco2`

Each revision is an ECO on the final database of its start (`ufa` for
`ufa_eco1`, `ufa_eco1` for `ufa_eco2`): the patched RTL is synthesized, the
changed logic is found by comparing the start's netlist with the new one,
and the start netlist as patched is proved against the new netlist at every
register's next state, macro input and output port (Yosys SAT in four
parts). The patch is then mapped into the routed database, legalized and
repaired in three rounds, routed incrementally and settled (doc/eco.rst,
Implementation).

Neither revision has been laid out on `opened_pass`. Their patched RTL at
the head passes the function checks: `signoff run signoff/ufa_eco1.toml
--only lock,design,bench,mutants` and the same for `ufa_eco2` (run
`opened_bench`, RTL of commit 35f4ca3, the same logic as the head) read
bench 16 of 16 on each, mutants 30 of 30 and 18 of 20 on `ufa_eco1`, and 29
of 30 and 18 of 20 on `ufa_eco2`, whose survivor 29 (the early store read's
flag stuck at 0) no case found (doc/design_review.rst, Surviving mutants).

Their last finished layouts are ECOs on the `outline_pass` base with the
scripts of commit 39367f4 (`make ufa_eco2-gds THREADS=8
POLISH_LAST=settle`, ECO 2's routing restarted with `make -o cts
ufa_eco2-gds`), signed off with `signoff run signoff/ufa_eco1.toml -j 6
--record` (bench of commit 941375d) and `signoff run signoff/ufa_eco2.toml
-j 6 --record` (bench of commit 3b1cb80), and checked with `make -o cts
ufa_eco1-checks ufa_eco2-checks THREADS=8 POLISH_LAST=settle` (scripts of
commit 3b1cb80). That RTL lacks the last two mends of the list above. A
layout of `ufa_eco1` on run `lead_pass` (RTL of commit 2d193d3) was signed
off with `--record` (setup -1.461 ns, 756 cells disturbed, runs/signoff.csv),
but its verdict and database were lost with the machine before they were
read; the figures in signoff/pending are those of `outline_pass`.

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

ECO 1's twelve flops joined chains 0 to 6. ECO 1's patch is large because
it changes the queue choice, which feeds the whole fragment-sizing cone
(signoff/pending, `ufa_eco1:goals`).

### Closed

- the specification (doc/plan.rst, doc/interface.rst, doc/eco.rst), the
  review table (doc/design_review.rst), the integration notes
  (doc/integration.rst);
- the two Murphi models of the retransmit protocol (`make model`, outside CI);
- the Python reference model with its revision option, its receiver and the
  directed vector cases;
- RTL of every unit and the testbench, on the base and on both revisions,
  with the nine repairs after the freeze and the `repairs` run that shows
  each;
- constraints for `func` and `shift`, synthesis, floorplan on the frozen
  outline, scan, grid, placement, scan stitching, clock gate copies, clock
  tree with the SRAM branch and far-sink copies, routing, the incremental
  routed ECO, the open-net, router-marker, settle and polish stages, fill,
  GDS and the hand-off views by make;
- the proved functional patches of both revisions (on the `outline_pass`
  base);
- the function, equivalence, gate-level bench, routing, antennas, DRC, LVS,
  IR drop, power, grid, macros, constraints and outline at sign-off of the
  base on the head's RTL (run `opened_pass`), and of both revisions on the
  `outline_pass` base;
- `make test` through `.ci/run` on a clean clone of commit 03f0689 with an
  empty HOME (16 min 54 s, beside the base's detailed route; later commits change only documents, run records and the pending list).

### Open

Each is in signoff/pending with its figure, cause and attempts.

- base setup -0.720 ns on 60 endpoints (run `opened_pass`): nets that the
  routed ECO round changed routed longer than their estimates; the target
  of not ending worse than run `outline_pass` (-0.177 ns) is missed; the
  polish stage on this routed database is the next step;
- base slew and load at slow (11 / 17 pins) and 2 clock pins at typical
  over 150 ps (162.9 ps);
- the project's clock-tree, scan-shift, TopMetal2 and idle-power checks and
  the hand-off views on run `opened_pass` were not run; the clock-tree
  check failed on every earlier layout (3.154 / 0.915 ns on `lead_pass`
  against 2.7 / 0.6 ns);
- both revisions on the head's RTL: not laid out; their layouts of run
  `outline_pass` read `ufa_eco1` setup -1.309 ns, electrical, the base's
  clock pins and the disturbance goal (871 against 300), and `ufa_eco2`
  setup -0.954 ns, electrical and the base's clock pins; the scripts of
  commit 39367f4 rebuild them, and `make ufa_eco2-gds THREADS=12
  POLISH_LAST=settle` on this base lays out the head's;
- `make handoff` and `make signoff` from a clean checkout were not run;
- a run of frames of 1 to 7 bytes back to back stalls the egress (`make
  short-frames`, a listed failing case, 45 stall cycles at 1 and 2 bytes),
  also when a 1- or 2-byte replay opens the burst before frames of 1 to 6
  bytes of one queue (runs/rtl_repairs.rst);
- two control mutants survive on every level (99 and 106), and mutant 29 on
  `ufa_eco2`; doc/design_review.rst argues 99 and 106 as equivalent at the
  ports, by reasoning, not proof, and records the probes that did not reach
  29;
- weaknesses found and not mended (runs/rtl_repairs.rst): the bench phase
  for a replay taken right after its allocation
  (`replay_before_store_write`) never showed the stale replay on the frozen
  RTL; the bench's read across a core reset allows a fixed synchronizer
  delay only; a gap inside a burst fails only the sustained workload and
  the phases that measure it; the revisions' benches do not run
  `r1_random.vec`.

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
build folder the same `THREADS` (runs `release_pass` and `outline_pass` used 8,
`opened_pass` 12),
or the stages run again. `POLISH_LAST` names the database that `finish`
takes (`polish5` by default; runs `outline_pass` and `opened_pass` used `settle`), and every
call on that build folder must give the same value.
