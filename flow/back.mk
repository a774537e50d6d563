# CLOCK TREE SETTINGS
# Sinks of one leaf clock gate are split into groups no wider or taller than this, each with its own copy of the
# gate. It stays under the shortest macro side (rt0 and rt1, 191 um) plus halos, so no group spans a macro.
export CLOCK_GATE_SPAN        = 180
# and hold no more sinks than this, so that each gate's subtree has the same two levels below the gate
export CLOCK_GATE_SINKS       = 24
export SRAM_CLOCK_LEAD        = 0.3
# The tree builder's padding is trimmed down to this latency. Extraction adds 0.15 to 0.3 ns to the placement
# estimate (run gate_copies), so this leaves the 2.7 ns limit about that much.
export CLOCK_LATENCY_TARGET   = 2.4

# ROUTING SETTINGS
# Detailed routing starts within this setup miss at global route; the routed ECO mends the rest
export ROUTE_SETUP_MISS_LIMIT = 0.1
export ROUTE_HOLD_MISS_LIMIT  = 0.05
# Setup is repaired at global route to this margin, ahead of what detailed routing and extraction change
export ROUTE_SETUP_MARGIN     = 0.1
export RCX_RULES              = $(PLATFORM_DIR)/rcx_patterns.rules

# ROUTED ECO SETTINGS
# An SRAM input that misses hold by more than this gets a delay cell ahead of the resizer's repair
export SRAM_DELAY_CELL_NS     = 0.3
# Repairs of changed nets run on placement estimates, which routing made 0.22 ns worse for setup and 0.11 ns
# for hold in run eco_reopen, so both are repaired with margin
export ECO_HOLD_MARGIN        = 0.1
# Rounds stop early once one gains nothing on setup, hold, slew or load. A round took 60 minutes at six threads in
# run eco_reopen, most of it in detailed routing and its antenna passes.
export ECO_ROUNDS             = 1
BACK_SETTINGS := CLOCK_GATE_SPAN CLOCK_GATE_SINKS SRAM_CLOCK_LEAD CLOCK_LATENCY_TARGET ROUTE_SETUP_MISS_LIMIT ROUTE_HOLD_MISS_LIMIT ROUTE_SETUP_MARGIN RCX_RULES
ECO_SETTINGS := SRAM_DELAY_CELL_NS ECO_HOLD_MARGIN ECO_ROUNDS

# POLISH SETTINGS
# Register clock pins over this slew at slow get a buffer beside their group of sinks; typical read about 0.8 of
# slow on the leaves that missed in run release_pass, so this leaves the 150 ps limit at typical a margin
export POLISH_CLOCK_SLEW      = 0.15
# Sinks within this many um of a group's first sink share its buffer; a group this near the leaf's driver keeps it
export POLISH_CLOCK_GROUP     = 60
# repair_design mends nets within this many percent of their slew and load limits: placement estimates of changed
# nets read short of their routed wires (run polish_pass: an enable net estimated under its 300 fF limit was
# 443 fF once routed)
export POLISH_DESIGN_MARGIN   = 20
# Setup is repaired to this margin on each round's estimates: changed nets are estimated from placement, and
# rounds 4 and 5 of run polish_pass read +0.063 and +0.111 ns there and -0.180 ns at sign-off once routed
export POLISH_SETUP_MARGIN    = 0.3
# Nets whose Metal1 or Metal2 wire lies within this many gcells of a changed cell are routed again. Round 1 of run
# repair_pass, at 1, added 276 cells, routed 8,051 nets again over them and lost 0.64 ns of setup and 0.12 ns of hold
# at fast on its own extraction; at 0 only the gcells under the cells are cleared.
export POLISH_REOPEN_MARGIN   = 0
POLISH_SETTINGS := POLISH_CLOCK_SLEW POLISH_CLOCK_GROUP POLISH_DESIGN_MARGIN POLISH_SETUP_MARGIN POLISH_REOPEN_MARGIN
BACK_STAGE := python3 flow/stage.py --settings '$(SETTINGS) $(BACK_SETTINGS)'
ECO_STAGE := python3 flow/stage.py --settings '$(SETTINGS) $(BACK_SETTINGS) $(ECO_SETTINGS)'
POLISH_STAGE := python3 flow/stage.py --settings '$(SETTINGS) $(BACK_SETTINGS) $(ECO_SETTINGS) $(POLISH_SETTINGS)'
BACK_COMMON := $(TCL_COMMON) flow/scripts/parasitics.tcl

PLACED_DB ?= $(FLOW_BUILD)/place.odb
FINAL := $(FLOW_BUILD)/final
SRAM_LEFS := $(filter $(PDK_ROOT)/%,$(ADDITIONAL_LEFS))
SRAM_GDS := $(filter $(PDK_ROOT)/%,$(ADDITIONAL_GDS))

.PHONY: stitch scan-shift gates cts clock-tree route eco reroute markers settle polish polish2 polish3 polish4 polish5 finish gds views back-checks scan-shift-final \
        clock-tree-final check-topmetal2 check-frozen-layout-bad xcheck idle-power

# SCAN STITCHING
stitch: place
	INPUT_DB=$(PLACED_DB) STAGE_DB=$(FLOW_BUILD)/stitch.odb SCAN_CHAINS=$(FLOW_BUILD)/scan_chains.txt \
	  STITCHED_NETLIST=$(FLOW_BUILD)/stitch.v \
	  $(BACK_STAGE) $(FLOW_BUILD)/stitch.stamp --log $(FLOW_BUILD)/stitch.log \
	  --inputs $(PLACED_DB) flow/scripts/scan_stitch.tcl $(TCL_COMMON) $(CONSTRAINTS) \
	  --outputs $(FLOW_BUILD)/stitch.odb $(FLOW_BUILD)/scan_chains.txt $(FLOW_BUILD)/stitch.v \
	  -- $(OPENROAD) flow/scripts/scan_stitch.tcl

# A chain file with two flops swapped must fail, so the shift is known to see the order
scan-shift: stitch
	$(BACK_STAGE) $(FLOW_BUILD)/scan_shift.stamp --log $(FLOW_BUILD)/scan_shift.log \
	  --inputs $(FLOW_BUILD)/stitch.v $(FLOW_BUILD)/scan_chains.txt scripts/scan_shift_sim.py tests/cases/swap_scan_flops.py \
	  --outputs $(FLOW_BUILD)/scan_shift/shift.log -- sh -c '\
	  python3 scripts/scan_shift_sim.py --netlist $(FLOW_BUILD)/stitch.v --chains $(FLOW_BUILD)/scan_chains.txt \
	    --work $(FLOW_BUILD)/scan_shift && \
	  python3 tests/cases/swap_scan_flops.py $(FLOW_BUILD)/scan_chains.txt $(FLOW_BUILD)/scan_chains_swapped.txt 0 && \
	  ! python3 scripts/scan_shift_sim.py --netlist $(FLOW_BUILD)/stitch.v --chains $(FLOW_BUILD)/scan_chains_swapped.txt \
	    --work $(FLOW_BUILD)/scan_shift_swapped'

# CLOCK GATE COPIES
gates: stitch
	INPUT_DB=$(FLOW_BUILD)/stitch.odb STAGE_DB=$(FLOW_BUILD)/gates.odb \
	  $(BACK_STAGE) $(FLOW_BUILD)/gates.stamp --log $(FLOW_BUILD)/gates.log \
	  --inputs $(FLOW_BUILD)/stitch.odb flow/scripts/clock_gates.tcl $(TCL_COMMON) $(CONSTRAINTS) \
	  --outputs $(FLOW_BUILD)/gates.odb -- $(OPENROAD) flow/scripts/clock_gates.tcl

# CLOCK TREE
cts: gates
	INPUT_DB=$(FLOW_BUILD)/gates.odb STAGE_DB=$(FLOW_BUILD)/cts.odb \
	  $(BACK_STAGE) $(FLOW_BUILD)/cts.stamp --log $(FLOW_BUILD)/cts.log \
	  --inputs $(FLOW_BUILD)/gates.odb flow/scripts/cts.tcl flow/scripts/clock_far_sinks.tcl flow/scripts/rebuffer_chains.tcl $(BACK_COMMON) $(CONSTRAINTS) \
	  --outputs $(FLOW_BUILD)/cts.odb -- $(OPENROAD) flow/scripts/cts.tcl

# The stitched database has no tree yet, so the check must fail on it
clock-tree: cts
	$(BACK_STAGE) $(FLOW_BUILD)/clock_tree.stamp --log $(FLOW_BUILD)/clock_tree.log \
	  --inputs $(FLOW_BUILD)/cts.odb $(FLOW_BUILD)/stitch.odb scripts/clock_tree_check.tcl $(BACK_COMMON) $(CONSTRAINTS) \
	  --outputs $(FLOW_BUILD)/clock_tree_cts.log -- sh -c '\
	  CHECK_DB=$(FLOW_BUILD)/cts.odb $(OPENROAD) scripts/clock_tree_check.tcl > $(FLOW_BUILD)/clock_tree_cts.log 2>&1; \
	  status=$$?; cat $(FLOW_BUILD)/clock_tree_cts.log; test $$status -eq 0 && \
	  ! CHECK_DB=$(FLOW_BUILD)/stitch.odb $(OPENROAD) scripts/clock_tree_check.tcl'

# ROUTING
route: cts
	INPUT_DB=$(FLOW_BUILD)/cts.odb STAGE_DB=$(FLOW_BUILD)/route.odb GLOBAL_ROUTE_DB=$(FLOW_BUILD)/route_global.odb \
	  CONGESTION_REPORT=$(FLOW_BUILD)/route_congestion.rpt \
	  ROUTE_DRC_REPORT=$(FLOW_BUILD)/route_drc.rpt ANTENNA_REPORT=$(FLOW_BUILD)/route_antennas.rpt \
	  $(BACK_STAGE) $(FLOW_BUILD)/route.stamp --log $(FLOW_BUILD)/route.log \
	  --inputs $(FLOW_BUILD)/cts.odb flow/scripts/route.tcl flow/scripts/rebuffer_chains.tcl $(BACK_COMMON) $(CONSTRAINTS) \
	  --outputs $(FLOW_BUILD)/route.odb -- $(OPENROAD) flow/scripts/route.tcl

# ROUTED ECO
# Slew, setup and hold mended on the routed database with extracted parasitics, then routed again
eco: route
	INPUT_DB=$(FLOW_BUILD)/route.odb STAGE_DB=$(FLOW_BUILD)/eco.odb CONGESTION_REPORT=$(FLOW_BUILD)/eco_congestion.rpt \
	  ROUTE_DRC_REPORT=$(FLOW_BUILD)/eco_drc.rpt ANTENNA_REPORT=$(FLOW_BUILD)/eco_antennas.rpt \
	  $(ECO_STAGE) $(FLOW_BUILD)/eco.stamp --log $(FLOW_BUILD)/eco.log \
	  --inputs $(FLOW_BUILD)/route.odb flow/scripts/eco.tcl flow/scripts/eco_round.tcl flow/scripts/extract.tcl $(BACK_COMMON) $(CONSTRAINTS) \
	  --outputs $(FLOW_BUILD)/eco.odb -- $(OPENROAD) flow/scripts/eco.tcl

# OPEN NETS
# Nets that the ECO's detailed routing left without a wire are routed again
reroute: eco
	INPUT_DB=$(FLOW_BUILD)/eco.odb STAGE_DB=$(FLOW_BUILD)/reroute.odb ROUTE_DRC_REPORT=$(FLOW_BUILD)/reroute_drc.rpt \
	  $(BACK_STAGE) $(FLOW_BUILD)/reroute.stamp --log $(FLOW_BUILD)/reroute.log \
	  --inputs $(FLOW_BUILD)/eco.odb flow/scripts/reroute.tcl flow/scripts/open_nets.tcl flow/scripts/eco_round.tcl $(TCL_COMMON) \
	  --outputs $(FLOW_BUILD)/reroute.odb -- $(OPENROAD) flow/scripts/reroute.tcl

# ROUTER MARKERS
# Nets of the markers that the open-net passes left are routed again with their neighbours
markers: reroute
	INPUT_DB=$(FLOW_BUILD)/reroute.odb STAGE_DB=$(FLOW_BUILD)/markers.odb START_DRC_REPORT=$(FLOW_BUILD)/reroute_drc.rpt \
	  ROUTE_DRC_REPORT=$(FLOW_BUILD)/markers_drc.rpt \
	  $(BACK_STAGE) $(FLOW_BUILD)/markers.stamp --log $(FLOW_BUILD)/markers.log \
	  --inputs $(FLOW_BUILD)/reroute.odb $(FLOW_BUILD)/reroute_drc.rpt flow/scripts/markers.tcl flow/scripts/router_markers.tcl flow/scripts/open_nets.tcl \
	    flow/scripts/eco_round.tcl $(TCL_COMMON) \
	  --outputs $(FLOW_BUILD)/markers.odb -- $(OPENROAD) flow/scripts/markers.tcl

# SETTLED ROUTE
# Antennas that the passes above broke, and the open nets and markers that their repair leaves
settle: markers
	INPUT_DB=$(FLOW_BUILD)/markers.odb STAGE_DB=$(FLOW_BUILD)/settle.odb START_DRC_REPORT=$(FLOW_BUILD)/markers_drc.rpt \
	  ROUTE_DRC_REPORT=$(FLOW_BUILD)/settle_drc.rpt ANTENNA_REPORT=$(FLOW_BUILD)/settle_antennas.rpt \
	  $(BACK_STAGE) $(FLOW_BUILD)/settle.stamp --log $(FLOW_BUILD)/settle.log \
	  --inputs $(FLOW_BUILD)/markers.odb $(FLOW_BUILD)/markers_drc.rpt flow/scripts/settle.tcl flow/scripts/settle_routing.tcl \
	    flow/scripts/router_markers.tcl flow/scripts/open_nets.tcl flow/scripts/eco_round.tcl $(TCL_COMMON) \
	  --outputs $(FLOW_BUILD)/settle.odb -- $(OPENROAD) flow/scripts/settle.tcl

# POLISHED ROUTE
# Clock-sink slew, slew, load, setup and hold that the settled route still misses, mended by edits on it and
# routed again over the edits only. Markers, open nets or antennas that a round leaves are settled again from its
# database in a session of its own (marker_session.tcl).
polish: settle
	INPUT_DB=$(FLOW_BUILD)/settle.odb STAGE_DB=$(FLOW_BUILD)/polish.odb CONGESTION_REPORT=$(FLOW_BUILD)/polish_congestion.rpt \
	  ROUTE_DRC_REPORT=$(FLOW_BUILD)/polish_drc.rpt ANTENNA_REPORT=$(FLOW_BUILD)/polish_antennas.rpt \
	  $(POLISH_STAGE) $(FLOW_BUILD)/polish.stamp --log $(FLOW_BUILD)/polish.log \
	  --inputs $(FLOW_BUILD)/settle.odb flow/scripts/polish.tcl flow/scripts/marker_session.tcl flow/scripts/settle_routing.tcl flow/scripts/router_markers.tcl \
	    flow/scripts/open_nets.tcl flow/scripts/eco_round.tcl flow/scripts/wire_reopen.tcl flow/scripts/extract.tcl $(BACK_COMMON) $(CONSTRAINTS) \
	  --outputs $(FLOW_BUILD)/polish.odb -- sh -c '$(OPENROAD) flow/scripts/polish.tcl && $(OPENROAD) flow/scripts/marker_session.tcl'

# SECOND POLISH ROUND
# Rounds 2 to 5 first read their input on its own extraction (polish_check.tcl); when nothing misses there, the
# input passes through unchanged, since a round took 40 to 90 minutes (run polish_margin) and one with no miss to
# start from only adds disturbance.
# The same stage on the first round's result, with its own extraction: the first round's edits are timed there on
# placement estimates, and in run polish_pass its new enable buffer's net routed to 523 fF (1.24 ns of the worst
# path) and five SRAM outputs went over their load once its hold buffers were routed
polish2: polish
	INPUT_DB=$(FLOW_BUILD)/polish.odb STAGE_DB=$(FLOW_BUILD)/polish2.odb CONGESTION_REPORT=$(FLOW_BUILD)/polish2_congestion.rpt \
	  ROUTE_DRC_REPORT=$(FLOW_BUILD)/polish2_drc.rpt ANTENNA_REPORT=$(FLOW_BUILD)/polish2_antennas.rpt \
	  $(POLISH_STAGE) $(FLOW_BUILD)/polish2.stamp --log $(FLOW_BUILD)/polish2.log \
	  --inputs $(FLOW_BUILD)/polish.odb $(FLOW_BUILD)/polish_drc.rpt flow/scripts/polish.tcl flow/scripts/polish_check.tcl flow/scripts/marker_session.tcl flow/scripts/settle_routing.tcl flow/scripts/router_markers.tcl \
	    flow/scripts/open_nets.tcl flow/scripts/eco_round.tcl flow/scripts/wire_reopen.tcl flow/scripts/extract.tcl $(BACK_COMMON) $(CONSTRAINTS) \
	  --outputs $(FLOW_BUILD)/polish2.odb -- sh -c '\
	  if CHECK_SPEF=$(FLOW_BUILD)/polish2_check.spef PREVIOUS_DRC_REPORT=$(FLOW_BUILD)/polish_drc.rpt $(OPENROAD) flow/scripts/polish_check.tcl; then \
	    cp $(FLOW_BUILD)/polish.odb $(FLOW_BUILD)/polish2.odb && \
	    cp $(FLOW_BUILD)/polish_drc.rpt $(FLOW_BUILD)/polish2_drc.rpt; else $(OPENROAD) flow/scripts/polish.tcl && $(OPENROAD) flow/scripts/marker_session.tcl; fi'

# THIRD POLISH ROUND
# The second round left 4 setup endpoints (-0.266 ns), 3 SRAM data inputs over slew and 3 SRAM data outputs over
# load at slow (run polish_pass, round 2), each on a net that its own edits changed
polish3: polish2
	INPUT_DB=$(FLOW_BUILD)/polish2.odb STAGE_DB=$(FLOW_BUILD)/polish3.odb CONGESTION_REPORT=$(FLOW_BUILD)/polish3_congestion.rpt \
	  ROUTE_DRC_REPORT=$(FLOW_BUILD)/polish3_drc.rpt ANTENNA_REPORT=$(FLOW_BUILD)/polish3_antennas.rpt \
	  $(POLISH_STAGE) $(FLOW_BUILD)/polish3.stamp --log $(FLOW_BUILD)/polish3.log \
	  --inputs $(FLOW_BUILD)/polish2.odb $(FLOW_BUILD)/polish2_drc.rpt flow/scripts/polish.tcl flow/scripts/polish_check.tcl flow/scripts/marker_session.tcl flow/scripts/settle_routing.tcl flow/scripts/router_markers.tcl \
	    flow/scripts/open_nets.tcl flow/scripts/eco_round.tcl flow/scripts/wire_reopen.tcl flow/scripts/extract.tcl $(BACK_COMMON) $(CONSTRAINTS) \
	  --outputs $(FLOW_BUILD)/polish3.odb -- sh -c '\
	  if CHECK_SPEF=$(FLOW_BUILD)/polish3_check.spef PREVIOUS_DRC_REPORT=$(FLOW_BUILD)/polish2_drc.rpt $(OPENROAD) flow/scripts/polish_check.tcl; then \
	    cp $(FLOW_BUILD)/polish2.odb $(FLOW_BUILD)/polish3.odb && \
	    cp $(FLOW_BUILD)/polish2_drc.rpt $(FLOW_BUILD)/polish3_drc.rpt; else $(OPENROAD) flow/scripts/polish.tcl && $(OPENROAD) flow/scripts/marker_session.tcl; fi'

# FOURTH POLISH ROUND
# Round 3 left 2 setup endpoints (-0.090 ns) and 1 SRAM data output over load at slow (own report, run
# polish_pass, round 3)
polish4: polish3
	INPUT_DB=$(FLOW_BUILD)/polish3.odb STAGE_DB=$(FLOW_BUILD)/polish4.odb CONGESTION_REPORT=$(FLOW_BUILD)/polish4_congestion.rpt \
	  ROUTE_DRC_REPORT=$(FLOW_BUILD)/polish4_drc.rpt ANTENNA_REPORT=$(FLOW_BUILD)/polish4_antennas.rpt \
	  $(POLISH_STAGE) $(FLOW_BUILD)/polish4.stamp --log $(FLOW_BUILD)/polish4.log \
	  --inputs $(FLOW_BUILD)/polish3.odb $(FLOW_BUILD)/polish3_drc.rpt flow/scripts/polish.tcl flow/scripts/polish_check.tcl flow/scripts/marker_session.tcl flow/scripts/settle_routing.tcl flow/scripts/router_markers.tcl \
	    flow/scripts/open_nets.tcl flow/scripts/eco_round.tcl flow/scripts/wire_reopen.tcl flow/scripts/extract.tcl $(BACK_COMMON) $(CONSTRAINTS) \
	  --outputs $(FLOW_BUILD)/polish4.odb -- sh -c '\
	  if CHECK_SPEF=$(FLOW_BUILD)/polish4_check.spef PREVIOUS_DRC_REPORT=$(FLOW_BUILD)/polish3_drc.rpt $(OPENROAD) flow/scripts/polish_check.tcl; then \
	    cp $(FLOW_BUILD)/polish3.odb $(FLOW_BUILD)/polish4.odb && \
	    cp $(FLOW_BUILD)/polish3_drc.rpt $(FLOW_BUILD)/polish4_drc.rpt; else $(OPENROAD) flow/scripts/polish.tcl && $(OPENROAD) flow/scripts/marker_session.tcl; fi'

# FIFTH POLISH ROUND
# Round 4 read setup -0.180 ns at sign-off on the path that every round had named
# (retransmit.ack_pipe.candidate_index[0] to rtdesc_address[3]): its launch gate copy hangs on a leaf 600 um
# from its driver, with 0.86 ns of slew at its CLK pin. Clock gate CLK pins have since counted among the clock
# sinks of every round (polish.tcl), with a repeater on far groups.
polish5: polish4
	INPUT_DB=$(FLOW_BUILD)/polish4.odb STAGE_DB=$(FLOW_BUILD)/polish5.odb CONGESTION_REPORT=$(FLOW_BUILD)/polish5_congestion.rpt \
	  ROUTE_DRC_REPORT=$(FLOW_BUILD)/polish5_drc.rpt ANTENNA_REPORT=$(FLOW_BUILD)/polish5_antennas.rpt \
	  $(POLISH_STAGE) $(FLOW_BUILD)/polish5.stamp --log $(FLOW_BUILD)/polish5.log \
	  --inputs $(FLOW_BUILD)/polish4.odb $(FLOW_BUILD)/polish4_drc.rpt flow/scripts/polish.tcl flow/scripts/polish_check.tcl flow/scripts/marker_session.tcl flow/scripts/settle_routing.tcl flow/scripts/router_markers.tcl \
	    flow/scripts/open_nets.tcl flow/scripts/eco_round.tcl flow/scripts/wire_reopen.tcl flow/scripts/extract.tcl $(BACK_COMMON) $(CONSTRAINTS) \
	  --outputs $(FLOW_BUILD)/polish5.odb -- sh -c '\
	  if CHECK_SPEF=$(FLOW_BUILD)/polish5_check.spef PREVIOUS_DRC_REPORT=$(FLOW_BUILD)/polish4_drc.rpt $(OPENROAD) flow/scripts/polish_check.tcl; then \
	    cp $(FLOW_BUILD)/polish4.odb $(FLOW_BUILD)/polish5.odb && \
	    cp $(FLOW_BUILD)/polish4_drc.rpt $(FLOW_BUILD)/polish5_drc.rpt; else $(OPENROAD) flow/scripts/polish.tcl && $(OPENROAD) flow/scripts/marker_session.tcl; fi'

# FINAL DATABASE AND HAND-OFF VIEWS
# POLISH_LAST names the stage whose database is finished: polish5 after all rounds, polish to polish4 after fewer,
# settle before any. A round took up to 115 minutes, and in run repair_pass round 1 read setup -0.597 ns and hold
# -0.056 ns on its own extraction where the settled route read -0.042 and +0.066 ns, so that run's sign-off took the
# settled route (POLISH_LAST=settle)
POLISH_LAST ?= polish5
finish: $(POLISH_LAST)
	INPUT_DB=$(FLOW_BUILD)/$(POLISH_LAST).odb STAGE_DB=$(FINAL)/ufa.odb \
	  $(BACK_STAGE) $(FLOW_BUILD)/finish.stamp --log $(FLOW_BUILD)/finish.log \
	  --inputs $(FLOW_BUILD)/$(POLISH_LAST).odb flow/scripts/finish.tcl $(BACK_COMMON) $(CONSTRAINTS) \
	  --outputs $(FINAL)/ufa.odb $(FINAL)/ufa.def $(FINAL)/ufa.v $(FINAL)/ufa.lef $(FINAL)/ufa_func.sdc $(FINAL)/ufa.spef \
	    $(FINAL)/ufa_slow.spef $(FINAL)/ufa_fast.spef \
	  -- $(OPENROAD) flow/scripts/finish.tcl

# The technology file names its LEFs from the DEF's folder, so it is written there. The kit's SRAM GDS holds its
# BITKIT cells empty, which the stream-out counts as errors unless allowed.
gds: finish
	$(BACK_STAGE) $(FLOW_BUILD)/gds.stamp --log $(FLOW_BUILD)/gds.log \
	  --inputs $(FINAL)/ufa.def $(PLATFORM_DIR)/sg13g2.lyt $(PLATFORM_DIR)/sg13g2.map \
	  --outputs $(FINAL)/ufa.gds -- sh -c '\
	  python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	    --output $(FINAL)/ufa.lyt --lef-files $(TECH_LEF) $(SC_LEF) $(SRAM_LEFS) \
	    --reference-dir $(CURDIR)/$(FINAL) --map-files $(PLATFORM_DIR)/sg13g2.map && \
	  GDS_ALLOW_EMPTY='RM_IHPSG13_[12]P_BITKIT_.*' klayout -zz -rd design_name=ufa -rd in_def=$(CURDIR)/$(FINAL)/ufa.def \
	    -rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_GDS)" -rd seal_file="" \
	    -rd out_file=$(CURDIR)/$(FINAL)/ufa.gds -rd tech_file=$(CURDIR)/$(FINAL)/ufa.lyt \
	    -rd layer_map=$(PLATFORM_DIR)/sg13g2.map -r $(FLOW_HOME)/util/def2stream.py'

views: finish
	for corner in slow fast typ; do \
	  spef=$(FINAL)/ufa_$$corner.spef; test $$corner = typ && spef=$(FINAL)/ufa.spef; \
	  VIEW_CORNER=$$corner INPUT_DB=$(FINAL)/ufa.odb VIEW_SDC=$(FINAL)/ufa_func.sdc VIEW_SPEF=$$spef \
	  VIEW_LIBERTY=$(FINAL)/ufa_$$corner.lib TYP_LIB_FILES="$(TYP_LIB_FILES)" \
	  $(BACK_STAGE) $(FLOW_BUILD)/view_$$corner.stamp --log $(FLOW_BUILD)/view_$$corner.log \
	    --inputs $(FINAL)/ufa.odb $(FINAL)/ufa_func.sdc $$spef flow/scripts/timing_view.tcl \
	    --outputs $(FINAL)/ufa_$$corner.lib -- $(OPENROAD) flow/scripts/timing_view.tcl || exit 1; \
	done
	cp $(CONSTRAINTS) $(FINAL)/

# PROJECT CHECKS
# Each check also runs once on a bad input and must fail there
scan-shift-final: finish
	python3 scripts/scan_shift_sim.py --netlist $(FINAL)/ufa.v --chains $(FLOW_BUILD)/scan_chains.txt \
	  --work $(FLOW_BUILD)/scan_shift_final

clock-tree-final: finish
	CHECK_DB=$(FINAL)/ufa.odb $(OPENROAD) scripts/clock_tree_check.tcl

check-topmetal2: gds
	python3 scripts/check_topmetal2.py $(FINAL)/ufa.gds
	python3 tests/cases/topmetal2_strap.py $(FLOW_BUILD)/topmetal2_strap.gds
	! python3 scripts/check_topmetal2.py $(FLOW_BUILD)/topmetal2_strap.gds

# The revisions compare their own databases. Here the placed database must match itself, and fail on a copy
# with one SRAM moved and one strap removed, naming both.
check-frozen-layout-bad: place
	FROZEN_START_DB=$(PLACED_DB) FROZEN_FINAL_DB=$(PLACED_DB) $(OPENROAD) scripts/check_frozen_layout.tcl
	INPUT_DB=$(PLACED_DB) STAGE_DB=$(FLOW_BUILD)/frozen_layout_moved.odb $(OPENROAD) tests/cases/frozen_layout_moved.tcl
	FROZEN_START_DB=$(PLACED_DB) FROZEN_FINAL_DB=$(FLOW_BUILD)/frozen_layout_moved.odb $(OPENROAD) scripts/check_frozen_layout.tcl \
	  > $(FLOW_BUILD)/frozen_layout_moved.log 2>&1; \
	  status=$$?; cat $(FLOW_BUILD)/frozen_layout_moved.log; \
	  test $$status -ne 0 && grep -q '^FAIL  macro ' $(FLOW_BUILD)/frozen_layout_moved.log && \
	  grep -q '^FAIL  removed VDD Metal5 ' $(FLOW_BUILD)/frozen_layout_moved.log

xcheck:
	scripts/xcheck
	! XCHECK_WORK=build/xcheck_unreset XCHECK_RTL=tests/cases/xcheck_unreset_ufa.sv scripts/xcheck

# The windows swapped make idle the load, which must fail
idle-power: finish
	python3 scripts/workload_activity.py --netlist $(FINAL)/ufa.v --work $(FLOW_BUILD)/power --threads $(THREADS)
	IDLE_DB=$(FINAL)/ufa.odb IDLE_SPEF=$(FINAL)/ufa.spef IDLE_SCOPE=power_top/bench/dut \
	  LOAD_VCD=$(FLOW_BUILD)/power/load.vcd IDLE_VCD=$(FLOW_BUILD)/power/idle.vcd $(OPENROAD) scripts/idle_power.tcl
	@echo "bad case, windows swapped (must fail):"
	! IDLE_DB=$(FINAL)/ufa.odb IDLE_SPEF=$(FINAL)/ufa.spef IDLE_SCOPE=power_top/bench/dut \
	  LOAD_VCD=$(FLOW_BUILD)/power/idle.vcd IDLE_VCD=$(FLOW_BUILD)/power/load.vcd $(OPENROAD) scripts/idle_power.tcl

back-checks: scan-shift scan-shift-final clock-tree clock-tree-final check-topmetal2 check-frozen-layout-bad xcheck idle-power views
