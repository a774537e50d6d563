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

The picture is the final layout of run `second_pass` (scripts of commit
eea9905): frame buffer column west of centre with channels A and B, the
retransmit column east with channel C between `rt0` and `rt1`, `rtdesc`
north, `prof` south. The bands behind the macros' backs, under placement
blockages, hold only fill. It is drawn by `scripts/layout_picture.py`.

## Status

The design is **not signed off**. The first full pass is complete: the
flow ran from synthesis to GDS with the routed ECO stage, and
`signoff run signoff/ufa.toml` ran in full on it, both modes and every
check group (run `second_pass`, runs/second_pass.rst). It ended SIGNOFF FAIL
with 24 checks passed and slack, clocks, electrical, routing and drc
failed; each failure now stands in signoff/pending with its figure and
cause, and a second run of the command on the same layout with that list
reads SIGNOFF OPEN (25 passed; open: routing, drc, slack, clocks,
electrical).
The main cause is the clock tree: one clock gate inferred by synthesis
serves registers in both frame-buffer channels, its output runs round
`fb1` and `fb2`, and 209 sinks arrive up to 5.4 ns.

RTL freeze is declared at commit 3d5c085, the last commit that changed
rtl/ (the RTL of every later commit is the same). The outline that the 44%
utilization gave is fixed with it: die 2,215.20 x 1,712.34 um, core
2,195.04 x 1,689.66 um (3,708,871 um2). From here an RTL change needs a
reason from a report, a review or a failing test.

| target (specification) | limit | measured | run | commit |
|---|---|---|---|---|
| burst stall cycles, sustained workload | 0 | 0 | sign-off goals | eea9905 |
| grant to first payload word | at most 11 cycles | 10 | sign-off goals | eea9905 |
| testbench runs passing, RTL and both netlists | all | 16 of 16 bench items, 24 of 24 gatesim items | `second_pass` | eea9905 |
| line / branch coverage | 90% / 90% | passes (3 of 3 items) | `second_pass` | eea9905 |
| mutants caught, all / control | 26 of 30 / 14 of 20 | passes, 3 survivors | `second_pass` | eea9905 |
| final netlist against RTL and synthesis (rtl, equiv) | proved | pass | `second_pass` | eea9905 |
| crossings, structure | listed schemes | pass | `second_pass` | eea9905 |
| no control output unknown after reset | 0 cycles | 0 (bad case 413) | `make xcheck` | eea9905 |
| cells (estimate about 31,000) | see below | 38,781 logic, 49,213 all | `second_pass` | eea9905 |
| utilization at floorplan | 44% | 44% (49.5% placed) | `second_pass` | eea9905 |
| setup slack, slow, both modes | 0 ns | -0.873 ns, 41 endpoints | `second_pass` | eea9905 |
| hold slack, fast, both modes | 0 ns | -0.051 ns, 5 endpoints | `second_pass` | eea9905 |
| clock insertion, slow, extracted | 2.7 ns | 5.389 ns | `second_pass` | eea9905 |
| clock skew, slow, SRAM pins included, extracted | 0.6 ns | 3.189 ns | `second_pass` | eea9905 |
| clock-pin slew, typical | 150 ps | 344 ps on 14 pins | `second_pass` | eea9905 |
| slew / capacitance, slow | Liberty and SDC | 27 / 19 pins over | `second_pass` | eea9905 |
| SRAM input delay cells (R10) | as hold needs | 221 at the tree, none added by the ECO | `second_pass` | eea9905 |
| routing and antennas | clean | antennas clean; 19,317 minimum-area and 7 spacing markers | `second_pass` | eea9905 |
| DRC / LVS | clean | LVS passes; DRC 61,543 minimum-area and 3 M2.b markers | `second_pass` | eea9905 |
| static IR drop per rail | 3% | passes | `second_pass` | eea9905 |
| no shape on TopMetal2 | 0 | 0 of 432,451 shapes (bad case fails) | `scripts/check_topmetal2.py` | eea9905 |
| scan shift through every chain | 0 errors | 0 on the stitched and the final netlist, 4 loads of 1,010 shifts (swapped chain file fails) | `scripts/scan_shift_sim.py` | eea9905 |
| idle power over full load | at most 15% | 5.6% (idle 2.99 mW, load 53.0 mW; swapped windows fail) | `scripts/idle_power.tcl` | eea9905 |

`WINDOW` is 64. The first synthesis counted 44,487 logic cells at the planned
128, and 64, the smallest legal value, comes nearest the estimate of about
31,000 (runs/window64_placement.rst). The locked limits give `cells = 62000`,
twice that estimate; the row `locked_cells` in signoff/pending records it.
The SDC sets no `set_max_transition -clock_path`, so the project's own
clock-tree slew check is not needed; sign-off's clock-pin slew at typical
is the one in the table.

Closed:

- the specification (doc/plan.rst, doc/interface.rst), the review table
  (doc/design_review.rst), the integration notes (doc/integration.rst);
- the two Murphi models of the retransmit protocol (`make model`, outside CI);
- the Python reference model, its receiver and twelve directed vector cases;
- RTL of every unit and the testbench: every run passes on the RTL and both
  netlists, coverage and mutants over their bars, coverage in CI;
- constraints for `func` and `shift`, synthesis with registers kept apart,
  floorplan with blockages behind the macros, scan replacement, grid,
  placement, eight scan chains stitched by placement, clock tree, routing,
  the routed ECO stage, fill, GDS and the hand-off SPEF, LEF, netlist and
  SDC;
- the first full sign-off run in both modes, with its pending list;
- sign-off extraction reproduced by the flow's own (worst slacks to the
  picosecond, run `first_signoff`), and layer capacitance fitted to it.

Open:

- the clock tree: a clock gate whose sinks lie on both sides of a macro needs
  a copy on each side before the tree is built; insertion 5.389 ns and skew
  3.189 ns against 2.7 and 0.6, clock-pin slew at typical 344 ps on 14 pins;
- setup (-0.873 ns) and hold (-0.051 ns): the routed ECO routes the whole
  block again in each round, which undoes most of its repairs (it closed the
  setup miss from -0.613 to -0.414 ns in its first round and ended at
  -0.873 ns); an ECO that keeps the untouched wires is still to be found;
- routing and DRC minimum-area markers, from the ECO stage writing its
  database after extraction; the stage is mended (commit after eea9905) and
  has not run since;
- slew and capacitance on 27 and 19 pins at slow;
- the hand-off Liberty views of this layout are written by hand-run
  commands of the views stage, not yet by `make views`, and `make signoff`
  has not run from a clean checkout;
- a run of fragments of 1 to 4 bytes back to back stalls the egress, because
  the packer's selector makes one decision every two cycles; the workload and
  every bench run use larger frames and show no stall;
- the cell count is above the specification's estimate;
- three mutants survive: one needs a take pulse in the exact cycle after a
  release meets the candidate of window entry 29, and two (the emit stage's
  `padding` in `head_new`, the ack pipe's `active`) showed no effect at the
  ports in the cases tried.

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
stages `make stitch cts route eco finish gds views`, `make handoff` and
`make signoff` (a clean rebuild to GDS, the whole sign-off run and the
project's own checks; it runs outside CI and takes hours). Each stage is
redone when the content of its inputs, its settings or its command line
changes, and the command line holds the thread count: give every call on one
build folder the same `THREADS` (run `second_pass` used 8), or the stages run
again.
