run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
first_rtl_synthesis,before 146a696,synth,,,,,,1819391,"56622 cells (44487 logic, 12133 buffers, 8677 flops, 171 clock gates); area with macros"
first_rtl_placement,before 146a696,place,-1.854,-309.3,-0.69,,,1980582,"slow corner, ideal clocks, 50.4% utilization; hold before the tree"
first_rtl_placement,before 146a696,place repair probe,-1.00,-45.9,,,,1981881,"repair_timing -setup probe on the placed database, not part of the flow"
first_rtl_placement,before 146a696,global route probe,-8.49,-6965.3,-0.67,2,,1980582,"overflow at the west mouth of channel C; worst path not read"
first_rtl_scan_stitch,before 146a696,scan stitch,,,,,,,"8 chains: 7 of 1217-1218 core_clk flops, 154 ring_clk; 6 first stages ahead of their second stage; 171 gates and 8677 flops with SCE on scan_en; 1589 repair buffers"
first_rtl_scan_stitch,before 146a696,scan shift,,,,,,,"stitched netlist without Q delay: 13541 errors from chain 0 position 539, first flop behind the register file gate"
first_rtl_scan_stitch,before 146a696,scan shift,,,,,,,"4 loads of 1218 shifts, 0.1 ns CLK to Q by SDF: 0 errors"
first_rtl_scan_stitch,before 146a696,scan shift bad input,,,,,,,"chain 0 positions 1 and 2 swapped: 8 errors, fails as required"
first_rtl_clock_tree,before 146a696,cts 100 um buffers,-5.601,-8759.85,-2.025,,,,"after the tree, before repair; register latency mean 3.876 ns; stopped"
first_rtl_clock_tree,before 146a696,cts pins on taps,-1.036,-48.09,0.022,,,2139164,"insertion 2.858 ns, skew 0.885 ns (estimate); SRAM clock slew to 0.91 ns; 326 SRAM delay cells"
first_rtl_clock_tree,before 146a696,cts pin buffers,-1.036,-48.09,0.030,,,2130830,"insertion 2.637 ns, skew 0.840 ns (estimate); 190 SRAM delay cells"
first_rtl_clock_tree,before 146a696,cts third version,-1.036,-51.08,0.030,,,2131097,"insertion 2.535 ns, skew 0.636 ns (estimate); 212 SRAM delay cells"
first_rtl_clock_tree,before 146a696,cts fourth version,-1.006,-47.36,0.031,,,2133383,"newer SDC; insertion 2.668 ns, skew 0.603 ns (estimate); 254 SRAM delay cells; 288 hold buffers"
first_rtl_route,before 146a696,global route probe,-7.93,-1327.3,-0.528,5254,,,"third-version tree, clock rules off, clocks on Metal4-Metal5, 10 iterations, 135 s"
first_rtl_route,before 146a696,global route probe,-6.40,-2088.1,-1.272,4944,,,"same, clocks on Metal2-Metal5, 147 s"
first_rtl_route,before 146a696,global route,,,,,,,"stage and two probes with clock rules on: stopped by hand after 35 min each"
window64_synthesis,df6608d,synth,,,,,,,"47693 cells (37559 logic, 10132 buffers, 7162 flops, 163 clock gates), WINDOW 64"
window64_placement,df6608d,place,0.23,0.00,-0.68,,,1814597,"slow corner, ideal clocks, 49% utilization; repair_design only"
window64_groute,df6608d,global route probe,-6.51,-943.07,-0.67,139,,1814597,"channel C 220 um; overflow at its west mouth; before timing repair"
channel_c_340,00ecc67,place,-0.17,-0.34,-0.69,,,1827171,"channel C 340 um, slow corner, ideal clocks, 49% utilization"
channel_c_340,00ecc67,global route probe,-4.46,-1335.01,-0.67,0,,1827171,"no overflow; before timing repair"
first_cts,00ecc67,cts,-0.216,-0.22,0.031,,,,"252 SRAM delay cells, 437 hold buffers; insertion 2.628 ns, skew 0.679 ns with SRAM pins; placement parasitics"
post_cts_route,00ecc67,global route,,,,4025,,1952090,"channel C 340 um, tree of first_cts; ring and test pins over the profile macro; stopped at GRT-0116"
post_cts_route,15bca9c,cts,0.016,0.00,0.031,,,,"249 SRAM delay cells, 368 hold buffers; insertion 2.634 ns, skew 0.608 ns; placement parasitics"
post_cts_route,15bca9c,global route,,,,2980,,,"south pins off the profile macro; 2638 congested tiles over rt0 and rt1 from set_macro_extension 2; stopped at GRT-0116"
post_cts_route,15bca9c,global route probe,-5.32,,-1.57,320,,,"same tree without macro extension; overflow at the west mouth of channel C; before repair"
channel_c_420,ea5d10f,place,0.06,0.00,-0.68,,,,"channel C 420 um"
channel_c_420,ea5d10f,cts,0.010,0.00,0.030,,,,"237 SRAM delay cells, 342 hold buffers; insertion 2.647 ns, skew 0.731 ns (estimates)"
channel_c_420,ea5d10f,global route,-0.105,-0.67,0.021,0,,,"after repair on global-route parasitics; detailed routing started"
channel_c_420,ea5d10f,detailed route,1.215,0.00,-0.791,0,0,,"router violations 0, antenna violations 0 after 2 rounds; extracted, both corners in one session; 238 hold misses at slow, -0.334 ns at fast"
first_signoff,18d5565,sign-off,-2.575,-537.3,-0.299,0,0,974270,"route of channel_c_420 without ECO; whole sign-off in both modes, 30 min; 23 checks pass, 7 fail; hold -0.278 ns at fast; cell area from the run"
fitted_rc,5ba15de,cts,-0.516,-1.17,-0.019,,,,"fitted layer capacitance, 254 port buffers; 233 SRAM delay cells; register latency 1.956 to 2.491 ns (estimate)"
fitted_rc,5ba15de,global route,-0.141,-1.23,0.011,0,,,"after repair; -3.564 ns and TNS -1108.9 ns before"
fitted_rc,5ba15de,sign-off timing,-0.416,-9.39,-0.065,0,0,,"partial sign-off, stopped; 124 clock pins over 150 ps at typical; output ports read as loops (netlist naming)"
fitted_rc,5ba15de,routed ECO probe,-0.183,-1.34,0.030,,0,,"one round on the fitted_rc route: repair, all signal wires removed, detailed route to 0 violations; skew 1.364 ns"
back_band_blockages,5ba15de,global route,-0.414,-3.59,-0.030,0,,,"placement blockages behind the SRAMs; -2.315 ns and TNS -550.2 ns before repair; stopped at the 0.2 ns gate"
second_pass,eea9905,place,-0.301,-1.17,0.277,,,1834735,"registers kept apart (49,213 cells, 7,240 flops), placement blockages behind the SRAMs, 255 port buffers; 49% utilization"
second_pass,eea9905,cts,-0.013,-0.02,0.029,,,,"221 SRAM delay cells; register latency 2.269 to 2.709 ns (estimate)"
second_pass,eea9905,global route,-0.387,-4.89,0.026,0,,,"after repair; -1.364 ns and TNS -96.9 ns before"
second_pass,eea9905,detailed route,-0.613,-14.16,-0.243,0,0,,"extracted and read back; hold -0.156 ns at fast; clock sinks 2.201 to 5.258 ns behind clock gate _83201_"
second_pass,eea9905,routed ECO,-0.873,-9.54,-0.051,,,,"two rounds, each a whole-block reroute; 0 router violations, but minimum-area patches lost to extraction"
second_pass,eea9905,sign-off,-0.873,-10.23,-0.051,0,19324,999854,"whole run, both modes, 32 min: 24 checks pass; slack, clocks, electrical, routing, drc fail; DRC 61,546 markers"
second_pass,eea9905,sign-off with pending,-0.873,-10.23,-0.051,0,19324,999854,"same layout with the pending rows: SIGNOFF OPEN, 25 passed; record 24 of 24 figures within 2%"
gate_copies,3d1ba61,cts,,,,,,,"clock gate copies, span 180 um: 214 copies; register latency 2.336 to 2.767 ns (estimate); routed and extracted 2.342 to 3.190 ns, skew 0.849 ns"
gate_sinks_24,3d1ba61,cts,,,,,,,"copies of at most 24 sinks: 259 copies; register latency 2.388 to 2.786 ns (estimate)"
gate_sinks_6,3d1ba61,cts,,,,,,,"copies of at most 6 sinks, span 80 um: 1,263 copies; register latency 2.556 to 3.009 ns; not taken"
sram_on_tree,3d1ba61,cts,,,,,,,"SRAM clock pins left on the net for the tree builder: pins 2.492 to 3.360 ns, 0.5 to 0.8 ns after the registers; not taken"
sram_branch,3d1ba61,cts,,,,,,,"own SRAM clock branch with 22 delay cells: pins within 63 ps of 2.246 ns"
eco_probe,c2d498b,routed ECO probe,,,,,,,"incremental round: DRT-1010 on 34 nets with extension points; with those wires removed 556,132 violations in the first pass; stopped"
eco_guides,c2d498b,routed ECO probe,,,,,,,"guides taken off kept nets: 2,331 violations, then 0 in three passes"
eco_child_extract,c2d498b,routed ECO probe,,,,,,,"extraction in a child process: 3,963 violations, stopped at 111 where kept wires ran over new cells"
eco_reopen,c2d498b,routed ECO,-0.219,-2.85,-0.060,,0,,"nets over changed cells routed again: 0 violations; 188 cells added, 8,548 nets routed again, 60 minutes at six threads"
third_pass,d3db6cf,routed ECO,-0.651,-3.41,-0.115,,,,"one incremental round, 400 cells added; 104 nets left open; clock tree 3.248 ns, skew 0.993 ns; figures from notes, logs lost with the machine"
release_pass,2b6f9e4,cts,0.001,0.00,0.031,,,,"same figures as third_pass; 259 gate copies, 218 SRAM input delay cells"
release_pass,2b6f9e4,global route,0.024,0.00,-0.031,0,,,"after repair; -1.555 ns and TNS -69.03 ns before"
release_pass,2b6f9e4,detailed route,-0.442,-3.07,-0.360,,0,,"extracted at the ECO stage's start; 29 slew and 15 load misses"
release_pass,2b6f9e4,routed ECO,-0.651,-3.41,-0.115,,,,"one round: 400 cells added, 20 moved or resized; 104 nets left open"
release_pass,2b6f9e4,reroute,,,,,23,,"open nets routed: 0 open, 23 Metal2 shorts left after 15 iterations"
release_pass,2b6f9e4,markers,,,,,0,,"nets of the 23 shorts and 35 neighbours routed again: 0 markers, 10 open nets routed: 0 open"
release_pass,2b6f9e4,settle,,,,,0,,"one antenna net (ratio 437) mended: 0 antennas, 0 open, 0 markers"
release_pass,2b6f9e4,sign-off,-0.6622,-3.058,0.007856,0,0,1003300,"whole run, both modes, 60 min at -j 6: 24 pass; slack, clocks, electrical open; routing and drc fail only on pending rows no longer needed, since removed"
polish,2b6f9e4,routed ECO probe,0.100,0.00,0.100,,36,,"second round on the rerouted base: repairs reach +0.100 ns on estimates, 20 slew and 10 load left; detailed routing stood at 36 violations and was stopped"
eco1_probe,068976e,revision ECO probe,0.003,,0.036,,0,,"ECO 1 on a database from the base's route.odb: 537 cells created, 295 swept, 4,597 nets routed again over new cells, 0 violations before the antenna passes; stopped in the open-net pass"
release_eco1,2b6f9e4,revision ECO,0.003,,0.036,,660,,"attempt 1 on the release base: 545 added, 4 moved; 0 nets found over new cells (no guides in a final database); 660 violations after six of 30 iterations; stopped"
release_eco1,9c13e41,revision ECO,0.003,,0.036,,621,,"attempt 2: six iterations, then the marker pass on 621 markers: stood at 621 (516 Metal2 shorts); stopped; cause in runs/release_revisions.rst"
release_eco1,e1b3a05,revision ECO,0.003,,0.036,,32,,"attempt 3, kept nets over new cells from their wires: 4,393 nets routed again, 0 violations in seven iterations; antenna passes left 115 nets open, open-net pass at 32 violations when stopped for time"
polish_pass,8b806af,polish (attempt 1),0.101,,0.100,,0,,"polish stage on the settle.odb of release_pass: 14 clock-sink, 27 slew/load buffers, resizer; routed to 0 violations; antenna passes clearing each diode's gcell and the eight round it routed 1505/966/1060/336/608/427 nets again and left 19/15/4/10/8 antenna nets; stopped"
polish_pass,8b806af,polish (attempt 2),0.101,,0.100,,0,,"antenna passes clearing only the diodes' gcells: 341/79/27 nets routed again, 5/3/0 antenna nets; settled clean; 170 cells added, 14 resized"
polish_pass,8b806af,signoff ufa (attempt 2),-1.416,-10.77,,,,,"setup -1.416 ns on 11 endpoints (repair_design had put a buf_1 on the enable net and its estimate, read back from the old extraction, missed 443 fF); 35 slew, 4 load pins; clock-pin slew at typical passes (pending row stale)"
polish_pass,f2eea39,polish (attempt 3),0.101,,0.100,,0,,"violators read on the extraction, enable buffered at each gate, changed nets estimated alone, repair_design 20% margin: 233 cells added, 19 resized, 5,938 nets rewired; antenna nets 42/9/4/2/1/1/0; settled clean"
polish_pass,f2eea39,signoff ufa,-0.624,-3.217,,,0,,"26 groups pass incl. routing, antenna, drc, lvs, ir, gatesim, power, mutants; setup -0.624 ns on 13 endpoints (fanout25213, a buf_2 from repair_design on the enable net, 522 fF); 1 slew and 6 load pins; clock-pin slew met (clocks failed only on its stale pending row)"
polish_pass,f2eea39,clock-tree-final,,,,,,,"insertion 3.173 ns, skew 0.958 ns (earliest rtdesc A_CLK 2.215, latest retransmit.ack_pipe.candidate_index[2] 3.173); FAIL against 2.7/0.6"
release_eco1,8b806af,revision ECO (attempt 4),0.003,,0.036,,0,,"on a copy of the release base: wire-based open-net and antenna passes; 0 violations, 0 antenna nets (30, 5, 0), 0 open nets; 597 added, 1 moved, 4 resized, 295 removed"
polish_pass,f2eea39,back checks,,,,,,,"scan shift on the final netlist PASS (8 chains, 0 errors); TopMetal2 PASS (0 of 526,590 shapes; strap case fails); idle power PASS 7.5% (idle 4.119, load 55.200 mW; swapped windows fail)"
release_eco1,b93dacd,revision ECO (attempt 5),0.012,,0.043,,0,,"on the polished base: 0 violations, antenna nets 21/4/0, 0 open; 582 added (diodes included), 295 removed, 1 moved, 4 resized; 5,797 nets rewired; over the 300 limit"
release_eco1,b93dacd,signoff ufa_eco1 (attempt 5),-13.708,-338,,,0,,"SIGNOFF FAIL: 22 pass (frozen, drc, lvs, routing, antenna, clocks, bench 15/15); equiv and rtl differ on 7 registers, gatesim 16/22, power and ir not run (workload fails), slack, electrical (24 slew, 4 load, 28 fanout), cells_disturbed 545"
release_eco1,3afcb71,revision ECO (attempt 6),-1.345,,0.043,,0,,"changed nets estimated alone: -10.112 after the patch, -1.345 after repair; 716 added, 13 moved, 21 resized; settled clean; extracted setup -2.938 ns at slow (own report); not signed off"
polish_pass,966d446,polish round 2,0.101,,0.100,,0,,"on its own extraction (estimate after repair): 5 clock buffers, 7 slew/load buffers, 18 repair_design buffers, 7 resized, 46 hold buffers; 111 added, 7 moved or resized; settled 0 antenna (28 and 6 diodes), 0 open, 0 markers"
polish_pass,966d446,signoff ufa (round 2),-0.266,-0.485,0.052,,0,,"SIGNOFF OPEN: 27 pass (drc, lvs, routing, antenna, ir, power 19.28 mW, gatesim 22/22, equiv, rtl, mutants, clocks); open: slack (4 endpoints), electrical (3 SRAM A_DIN slew, 3 SRAM DOUT load)"
release_eco1,966d446,ECO patch (attempt 7),,,,,,,"whole-patch proof at 16,637 points: attempt 1 (the method of attempt 5) leaves 7 unproved (the 7 registers of sign-off equiv), attempt 2 proves it with 665 gates and 7 flops; the copy with one endpoint inverted fails the proof"
release_eco2,966d446,ECO patch (attempt 2),,,,,,,"against the base netlist with ECO 1 applied: attempt 1 leaves 1 unproved (the revision read-back bit), attempt 2 proves it with 131 gates; the copy with one endpoint inverted fails the proof"
release_eco1,2e8f26f,revision ECO (attempt 7),-0.286,,0.109,,0,,"proved patch (665 gates, 7 flops) on the round-2 base: 672 created, 506 swept; -11.118 after the patch, -0.286 after repair (estimate); 794 added, 6 moved before antennas; antenna pass crashed on a diode-name gap"
release_eco1,c5e0e18,revision settle (attempt 7),,,,,0,,"diode numbering closed (413 diodes, 1 renamed); antenna passes 43/8/3 diodes; 0 antenna, 0 open, 0 markers; 54 diodes added"
release_eco1,c5e0e18,signoff ufa_eco1 (attempt 7),-2.058,-20.45,0.057,,0,,"SIGNOFF FAIL: 22 pass (frozen 6/6, drc, lvs, routing, antenna, clocks, bench); equiv, rtl, gatesim 22/22, power 19.35 mW and ir pass but failed on stale pending rows; open: slack (35 endpoints), electrical (18 slew, 6 load), cells_disturbed 800"
release_eco1,57cfca0,polish probe (attempt 7),-1.288,,0.100,,,,"polish stage on the settled ECO 1, four threads, scratch folder: -2.058 on extraction, 0 slew/load after its buffers, -1.288 after repair_timing (estimate)"
release_eco1,f18f303,revision checks (attempt 7),,,,,,,"scan shift PASS (8 chains, 0 errors); clock tree FAIL 3.296/1.071; TopMetal2 PASS (0 of 536,445); xcheck PASS; idle power PASS 7.4% (idle 4.129, load 55.500 mW)"
release_eco2,5ab3bc9,revision ECO (attempt 2),-1.302,,0.145,,0,,"on ufa_eco1 attempt 7 (start -2.058 extracted): 160 gates; -2.416 after the patch, -1.302 after repair (estimate); 323 added, 48 moved, 67 resized, 76 removed before antennas; settle 57 diodes, 0 antenna, 0 open, 0 markers"
polish_pass,530c775,polish round 3 (probe),-0.090,,,,0,,"round 3 on round 2, outside the chain: own report on its extraction (both corners in one session): setup -0.090 on 2 endpoints, 0 slew, 1 load pin; 101 added, 2 moved or resized; settled 0/0/0"
polish_pass,f18f303,back checks (round 2),,,,,,,"clock tree FAIL 3.168/0.978; scan shift final PASS (8 chains, 0 errors); TopMetal2 PASS (0 of 528,133; strap case fails); idle power PASS 7.4% (idle 4.119, load 55.300 mW; swapped windows fail)"
eco1_legal,f76067f,ECO stage probe (legalize first),-0.936,,0.038,,,,"ufa_eco1 patch on the round-2 base, four threads, stopped before routing: three rounds of legalize, repair_design, repair_timing; -0.936 on placement estimates after the last legalization (one round: -0.671 before and -1.716 after legalization, 40-buffer rebuffer chain; -skip_buffering: -3.154)"
polish_pass,bfde6c9,polish round 4,0.063,,0.101,,0,,"on round 3's extraction (-0.090): 1 clock buffer, load and setup repair, hold repair; 50 added; settled 0 antenna (9 diodes), 0 open, 0 markers"
polish_pass,bfde6c9,signoff ufa (round 4 stopped),-0.180,-0.268,,,,,"stopped after slack: setup -0.180 on 4 endpoints, worst retransmit.ack_pipe.candidate_index[0] to rtdesc_address[3], launch 0.92 ns late through a gate copy 600 um down a clock leaf (0.86 ns slew at its CLK pin)"
polish_pass,354788d,polish round 5,0.111,,0.100,,0,,"polish_gates.tcl: clock gate CLK pins as clock sinks, 6 buffers and 5 halfway repeaters on 2 leaves (-0.180 to -0.002 before repair); 87 added, 1 moved or resized; settled 0 antenna (12 nets in pass 1), 0 open, 0 markers"
polish_pass,354788d,signoff ufa (round 5),-0.180,-0.298,0.075,,0,,"SIGNOFF OPEN: 27 pass (drc, lvs, routing, antenna, ir, power 19.31 mW, gatesim 22/22, equiv, rtl, mutants, clocks); open: slack (3 endpoints, worst retransmit.pick_index[1] to rtdesc_address[3]), electrical (3 SRAM A_DIN slew; fb0.a_write_data[21] Q 341 fF, fb2 B_DOUT[25] 68.8 fF)"
polish_pass,5b2ca19,back checks (round 5),,,,,,,"clock tree FAIL 3.172/0.977; scan shift final PASS (8 chains, 0 errors); TopMetal2 PASS (0 of 532,028; strap case fails); idle power PASS 7.4% (idle 4.099, load 55.300 mW; swapped fails) after the VCD scope filter (read_vcd had stopped on stoll); the commands of back.mk run one by one"
release_eco1,354788d,revision ECO (attempt 8),-0.634,,0.075,,0,,"on round 5: 672 created, 506 swept; three legalize-and-repair rounds, -0.634 estimate; 813 added, 5 moved, 12 resized; 6,659 nets reopened over changed cells; settle 44 diodes, 0 antenna, 0 open, 0 markers"
release_eco1,354788d,signoff ufa_eco1 (attempt 8),-2.365,-28.03,-0.126,,0,,"SIGNOFF OPEN: 27 pass (equiv, rtl, gatesim 22/22, power 19.43 mW, ir, frozen 6/6, drc, lvs, routing); open: slack (53 setup endpoints; hold -0.126 fast on 35 scan inputs, -0.048 typical on 5, from a clock trunk net rerouted by the ECO, 137 to 336 fF), electrical (13/3), goals (cells_disturbed 818)"
release_eco1,5b2ca19,revision checks (attempt 8),,,,,,,"scan shift PASS (8 chains, 0 errors, chain 3 at 1,016); clock tree FAIL 3.564/1.291; TopMetal2 PASS (0 of 540,568); xcheck PASS; idle power PASS 7.5% (idle 4.159, load 55.600 mW)"
release_eco2,354788d,revision ECO (attempt 3),-2.029,,-0.126,,0,,"on ufa_eco1 attempt 8 (start -2.365): 160 created, 74 swept; -1.815 after repair, -2.029 legalized; 194 added, 10 moved, 15 resized; settle 29 diodes, 0 antenna, 0 open, 0 markers"
release_eco2,354788d,signoff ufa_eco2 (attempt 3),-3.191,-59.31,-0.120,,0,,"SIGNOFF FAIL only on a stale pending row (goals: cells_disturbed 204, met; row removed): 27 pass (equiv, rtl, gatesim 22/22, power 19.48 mW, ir, frozen 5/5, drc, lvs, routing); open: slack (117 setup endpoints; hold -0.120 fast on 35, -0.024 typical on 4), electrical (16/4 slow)"
release_eco2,be73cfa,revision checks (attempt 3),,,,,,,"scan shift PASS (8 chains, 0 errors); clock tree FAIL 3.548/1.295; TopMetal2 PASS (0 of 544,306); xcheck PASS; idle power PASS 7.4% (idle 4.159, load 55.900 mW)"
polish_margin,6732e49,clock tree stage (rerun),,,,,,,"make cts THREADS=8 after the four-thread mistake: floorplan to gates again at eight threads, gates.odb and cts.odb byte-equal to the earlier eight-thread run, so route to settle kept their stamps"
polish_margin,6732e49,polish round 1,-0.356,,0.002,,40,,"margins: SRAM pins within 20% of their limits buffered (36 slew, 22 load), setup repaired toward 0.3 ns (+0.095 on estimates), clock nets keep their wires; 379 added, 47 moved or resized, 8,034 nets rewired; antenna 60, 14, 11, 2 nets, then 40 router markers (Metal2 shorts and spacing in packer.u_record) that three settle rounds left; routed figures from round 2's check on its own extraction: setup -0.356 (worst fb2.a_enable_reg, launched 0.42 ns late through two polish clock buffers), hold 0.002 slow, 2 slew, 3 load pins"
eco1_rework,0bca046,revision ECO (probe),-0.696,,0.075,,48,,"reworked ECO 1 RTL on a copy of the round-5 base, six threads: 671-gate patch and 12 flops, proved; 802 added, 16 moved or resized; -0.696 on estimates after three rounds; detailed routing stayed at 48 violations through 16 stubborn-tile iterations, stopped"
polish_margin,775881f,polish round 2 (stopped),0.245,,0.144,,,,"estimates only, stopped in detailed routing once the markers' cause was found: 2 slew and 3 load pins buffered, repair_design with its margin to -1.656, repair_timing to +0.245, hold repaired"
markers_clock,6732e49,marker pass probe,,,,,0,,"scratch session on polish_margin round 1 (40 markers): 28 clock nets with wires over the markers; the marker pass with those clock nets reopened left 0 markers in one pass (two passes in each of two settle rounds with clock wires kept had left 40)"
repair_pass,3163b05,synth,,,,,,,"repaired RTL: 49972 cells (39425 logic, 10545 buffers, 7405 flops, 165 clock gates)"
repair_pass,3163b05,place,-0.45,-5.48,-0.65,,,1838549,"slow corner, ideal clocks, 50% utilization; worst sch_grant_count to packer.u_select.symbols_after"
repair_pass,3163b05,cts (attempt 1),-0.736,-2.36,0.002,,,1990967,"register latency 2.411 / 2.622 / 2.996 ns after trimming; worst through 26 rebuffers in series; stopped at route start"
repair_pass,2acf381,cts,0.001,0.00,0.030,,,1990458,"same tree; 84 interior rebuffer-chain cells removed, setup and hold repaired again; hold +0.031 slow / +0.030 fast"
repair_pass,2acf381,global route,0.024,0.00,0.030,0,,,"0 overflow (Metal2 40%, Metal3 37%); -0.723 ns before repair; 2 rebuffer-chain cells removed after it"
repair_pass,2acf381,detailed route,-0.455,-4.52,-0.057,,0,,"extracted at the ECO stage's start: 33 setup and 10 hold endpoints, 21 slew and 16 load pins; 0 router violations, two antenna rounds; skew 0.931 ns on the routed tree"
repair_pass,2acf381,routed ECO,-0.042,-0.04,0.054,,,,"one round: 576 cells added, 17 moved or resized; +0.102 ns on estimates; 16 slew and 15 load pins on its own extraction; 28 open nets left for the reroute stage"
repair_pass,2acf381,settle,-0.042,,0.066,,0,,"reroute (28 open nets routed), markers (none) and settle (0 antennas, 0 open, 0 markers); polish_check.tcl on its own extraction: 15 slew and 16 load pins, 27 far clock pins over 0.15 ns"
repair_pass,d953ef0,polish round 1,-0.597,,-0.056,,0,,"second build from an empty folder; +0.101 estimate; 398 added, 29 moved; 8,691 nets rerouted; 73 markers held in-session, cleared by the marker session; 0 slew, 3 load pins on its own extraction; round 2 stopped"
repair_pass,699dfac,signoff (settled route),-0.042,-0.04,0.066,,0,3824000,"make gds POLISH_LAST=settle; SIGNOFF FAIL: 25 pass; failed clocks (12 pins over 150 ps at typical) and goals (die 2,223.4 um wide, 3.824e6 um2 against the frozen outline); open slack (1 endpoint), electrical (15 slew, 15 load at slow); power 20.71 mW"
probe_eco1_settled,d953ef0,revision ECO (probe),0.005,,0.100,,36,,"ECO 1 on the settled route, four threads, scratch folder: 721 created, 329 swept; new flops on chains 0 to 6; estimate +0.005; 36 router markers left; 861 added or moved against 300"
outline_pass,39367f4,cts,-0.445,-0.74,0.030,,,,"frozen outline; 52 far-sink driver copies; registers 2.456 to 3.270 ns on estimates"
outline_pass,39367f4,route,-0.149,-2.03,-0.119,0,0,,"on the ECO stage's extraction; 15 slew, 14 load pins; +0.051 at global route after repair"
outline_pass,39367f4,eco,-0.176,-0.45,0.068,,0,,"498 added, 17 moved; +0.007 on estimates; 13 slew, 20 load pins"
outline_pass,941375d,signoff (settled route),-0.177,-1.07,0.063,,0,3793200,"SIGNOFF FAIL on the stale goals row only (removed); open slack (15 endpoints), electrical (13 slew, 19 load, 5 fanout at slow), clocks (2 pins, 197.6 ps); power 21.51 mW"
outline_pass_eco1,39367f4,signoff (ECO 1),-1.309,-18.23,0.023,,0,,"SIGNOFF FAIL: 25 pass; failed frozen (exception named the flops under queue_writer, mended), clocks (start's 2 pins); open slack (45 endpoints), electrical (23/16/5 at slow), goals (871 disturbed); power 21.58 mW"
outline_pass_eco2,39367f4,signoff (ECO 2),-0.954,-7.92,0.007,,0,,"on ufa_eco1 of outline_pass; 184 added, 29 moved (213 disturbed, goal met); SIGNOFF FAIL: 27 pass; failed clocks (the base's 2 pins, row added); open slack (30 endpoints), electrical (32/14/5 at slow); mutants 30/30 and 18/20; power 22.51 mW"
outline_polish_probe,3b1cb80,polish round 1 (probe),-0.024,,0.100,,310,,"POLISH_REOPEN_MARGIN 0 on the outline_pass settled route, four threads, scratch folder; 20 far clock buffers, 0 slew and 0 load pins and -0.024 on estimates; 2,066 nets rerouted; 309 to 310 router markers (Metal2 spacing and shorts, west strip x < 200 um and x = 1,600 to 1,800 um, y = 800 um) held through two marker passes; stopped"
outline_cts_probe,dcf94d8,cts (probe),-0.445,-0.74,0.030,,,,"clock-tree stage of commit baebbaf on the outline_pass gates database, scratch folder; 28 far-sink copies and 24 far buffers; largest clock net fanout 8; clock-tree check on estimates 3.311/1.025 ns"
outline_cts_probe,606ffce,eco (probe),-0.230,-2.08,0.061,,0,,"head's clock tree and route stage on the outline_pass gates database, scratch folder; route 0 violations; on the ECO stage's extraction -0.299 before its round; 494 added; 10 slew, 15 load pins; stopped after this stage"
replay_lead,9876f2d,"bench (--only lock,design,bench,coverage,mutants)",,,,,,,"replay read in its commit cycle; bench 16/16, coverage 99.87% lines 99.41% branches, mutants 30/30 and 18/20 (99, 106); 0 stall cycles, 11 cycles to the first payload word; revisions (--only lock,design,bench,mutants) 16/16, 30/30, 18/20 each"
lead_gated,2d193d3,place,-0.59,-5.85,,,,1854272,"make gds THREADS=8 POLISH_LAST=settle; 49,906 cells, 161 clock gates; symbols_after behind a clock gate"
lead_gated,2d193d3,cts,-1.094,-4.88,0.030,,,,"largest clock net fanout 8; registers 2.534 to 3.251 ns on estimates after trimming; worst the symbols_after clock gate's enable"
lead_gated,2d193d3,route (global),-0.700,-5.71,0.030,0,,,"stopped before detailed routing (limit 0.1 ns): the symbols_after gate's enable from sch_grant_count and P1's commit, the gate placed with its flops by the sch_ pins 2 mm from its enable logic; fixed at af653f1 by keeping the muxes"
lead_pass,af653f1,place,0.16,0.00,,,,,"RTL 2d193d3 (replay read in its commit cycle), symbols_after left ungated; make gds THREADS=8 POLISH_LAST=settle; 49,859 cells, 165 clock gates"
lead_pass,af653f1,cts,0.007,0.00,0.029,,,,"head's tree (far-sink copies stop at 8 loads): largest clock net fanout 8; clock-tree check on estimates 2.765/0.637 ns"
lead_pass,af653f1,route,-0.056,-0.06,0.026,0,0,,"global route -1.459 before repair, +0.033 after, -0.056 after antennas; detailed route 0 violations; tree on global route 2.266 to 3.176 ns"
lead_pass,af653f1,eco,-0.212,-0.49,0.021,,0,,"on its extraction -0.578 on 107 endpoints before the round; 415 added, 15 moved; +0.116 on estimates, -0.212 on 7 once routed; 6 slew, 11 load pins"
lead_pass,e172b10,signoff (settled route),-0.212,-0.49,0.021,,0,3793176,"SIGNOFF OPEN: 26 pass; open slack (7 endpoints, worst packer.decision_valid_reg to packer.st_address[5]_reg), electrical (6 slew, 11 load, 0 fanout at slow), clocks (6 pins, 160.3 ps); power 21.33 mW; mutants 30/30 and 18/20"
lead_pass_eco1,e172b10,signoff (ECO 1),-1.461,,0.020,,,,"on ufa_eco1 of lead_pass (make ufa_eco2-gds THREADS=8 POLISH_LAST=settle, route stage 748 added, 480 removed, 8 moved, 15 resized); signoff run signoff/ufa_eco1.toml -j 6 --record wrote these figures to runs/signoff.csv (disturbed 756, power 21.36 mW, 49,698 synthesized cells); its verdict, report and build folder were lost with the machine before they were read"
opened_gated,35f4ca3,place,-1.63,-13.26,-0.67,,,1857457,"RTL 35f4ca3 (no early read of a replay that opens a burst; issue stage picked last); make gds THREADS=12 POLISH_LAST=settle; 50,349 cells, 165 clock gates; ideal clocks; worst sch_grant_profile to packer.u_select.space[10] through a nor2b_1 on 0.10 pF"
opened_gated,35f4ca3,cts,-0.319,-5.02,0.015,,,,"largest clock net fanout 8; registers 2.659 to 3.352 ns after trimming; worst the clock-gating checks of a gate and its copies on one enable (nor3_1 driving 7 gate pins, 2.39 ns slew), then space[*] from sch_grant_profile (-0.30)"
opened_gated,35f4ca3,route (global),-0.350,-1.31,0.033,,,,"-0.808 before repair; stopped before detailed routing (limit 0.1 ns); fixed at ae4ff1b by a buf_8 on each enable shared by a gate and its copies (99 on this database, no enable under 0 ns on estimates)"
opened_bench,35f4ca3,bench (base),,,,,,,"signoff run signoff/ufa.toml --only lock,design,bench,coverage,mutants -j 3: bench 16 of 16, coverage 99.88% lines and 99.42% branches, mutants 30 of 30 and 18 of 20 (survivors 99 and 106), 0 stall cycles, 11 cycles to the first payload word (first word 10)"
opened_bench,35f4ca3,bench (ufa_eco1),,,,,,,"signoff run signoff/ufa_eco1.toml --only lock,design,bench,mutants -j 2: bench 16 of 16, mutants 30 of 30 and 18 of 20 (survivors 99 and 106), 0 stall cycles, 11 cycles"
opened_enable,ae4ff1b,cts,-0.162,-0.60,0.015,,,,restarted from the clock tree (make gds THREADS=12 POLISH_LAST=settle) with a buf_8 on each enable shared by a gate and its copies (88); no clock-gate enable left under 0 ns
opened_enable,ae4ff1b,route (global),-0.310,-1.04,0.037,,,,"-1.116 before repair; stopped before detailed routing (limit 0.1 ns); left packer.u_select.space[10] from sch_grant_profile at -0.31 ns, which no repair mended (same figure on a fresh global route of this database); fixed at b3ce57c by forming each slot's start space ahead of the profile select"
opened_spaced,b3ce57c,place,-0.14,-0.65,-0.67,,,,"make gds THREADS=12 POLISH_LAST=settle from synthesis; 50,184 cells; ideal clocks; worst sch_grant_count[0] to packer.u_select.space[4]"
opened_spaced,b3ce57c,cts,-0.655,-0.77,0.031,,,,"-0.033 after the tree's repairs, then -0.999 and -0.655 after the two rebuffer-chain removals (39 and 70 cells); largest clock net fanout 8"
opened_spaced,b3ce57c,route (global),-0.475,-5.49,-0.059,,,,"-1.079 before repair; stopped before detailed routing; space[*] from sch_grant_count[0] through the start select and three commit selects (-0.38 on estimates), hold at fb0/fb1 write data; fixed at 03f0689 by applying P1's start last"
opened_pass,03f0689,place,-0.34,-1.73,-0.67,,,,"make gds THREADS=12 POLISH_LAST=settle from synthesis, scripts ae4ff1b; 49,561 synthesized cells; ideal clocks; worst sch_grant_count[4] to packer.u_select.symbols_after[6]"
opened_pass,03f0689,cts,0.013,0.00,0.030,,,,"70 shared enable buffers; -0.008 after the tree's repairs, +0.013 after one rebuffer-chain cell removed"
opened_pass,03f0689,route,-0.010,-0.01,-0.002,0,0,,"global route -2.206 before repair, +0.017 after, -0.010 after antennas; detailed route 0 violations"
opened_pass,03f0689,eco,-0.720,-7.28,-0.011,,,,"on its extraction -0.621 on 32 endpoints before the round; 505 added, 34 moved or resized; -0.023 on estimates, -0.720 on 44 once routed"
opened_pass,03f0689,signoff (settled route),-0.720,-9.75,0.013,,0,,"signoff run signoff/ufa.toml -j 10 --record: SIGNOFF OPEN, 26 pass; open slack (60 endpoints, worst retransmit.ack_pipe.above_highest[30] to nack_bits[1]), electrical (11 slew, 17 load at slow), clocks (2 pins, 162.9 ps); power 21.82 mW; mutants 30/30 and 18/20; project checks not run"
opened_bench,35f4ca3,bench (ufa_eco2),,,,,,,"signoff run signoff/ufa_eco2.toml --only lock,design,bench,mutants -j 2: bench 16 of 16, mutants 29 of 30 (survivor 29, replay_now stuck at 0) and 18 of 20 (99 and 106)"
ci_opened,03f0689,ci,,,,,,,".ci/run on a clean clone with an empty HOME: passed, 16 min 54 s, beside the base's detailed route"
