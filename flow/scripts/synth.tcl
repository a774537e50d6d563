source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# GENERIC SYNTHESIS
# Registers are kept apart even where two hold equal values: merged, the frame buffer's write data drove two
# SRAMs 440 um apart (0.5 pF), and sign-off's RTL comparison found no partner for 75 RTL registers
synth -flatten -run :coarse
yosys proc
setattr -set keep 1 t:\$dff t:\$adff t:\$dffe t:\$adffe t:\$sdff t:\$sdffe t:\$sdffce t:\$aldff t:\$aldffe t:\$dffsr t:\$dffsre
synth -flatten -run coarse:fine -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $::env(DESIGN_NAME) -run fine: -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
opt -purge

# CLOCK GATES
# Enable groups below CLOCK_GATE_MIN_FLOPS keep their muxes, since a gate there costs more area than it saves.
# P1's symbol count keeps its muxes too. It loads at the grant handshake, so its enable comes from the sch_ ports
# after their input delay and from P1's commit, and a gate's enable must settle before the gate's own clock, a
# tree level ahead of the flops' clock. Gated, it missed setup by 0.70 ns at global route (run lead_gated); as
# plain flops it met at the same stage (run outline_pass, +0.05 ns).
foreach wire {packer.u_select.symbols_after} {
    select -assert-min 1 w:$wire %ci1 w:$wire %d
    dffunmap -ce-only w:$wire %ci1 w:$wire %d
}
clockgate -pos $::env(CLOCK_GATE_CELL) GATE:CLK:GCLK -tie_lo SCE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# REGISTER NAMES
# Each flop is named after the single bit it drives, so that equivalence can pair it with its RTL register
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# FLOPS AND LATCHES
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# CELL MAPPING
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)

# REPORTS
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
