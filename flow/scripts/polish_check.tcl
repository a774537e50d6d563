# POLISH ROUND CHECK
# A further polish round first reads its input on its own extraction. When nothing misses there (setup at slow,
# hold at slow and fast, slew and load, register and clock gate clock pins that the round would buffer, router
# markers left by the previous round), the round has
# nothing to mend and its input passes through unchanged: each round costs 40 to 90 minutes of routing and antenna
# passes (run polish_margin), and a round with no miss to start from only adds disturbance.
# Exit status 0: nothing misses. 3: something misses, and the round runs. Any other status (a crash) also makes the
# round run, so a check that cannot finish never skips one.
source $::env(FLOW_SCRIPTS)/libraries.tcl
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(FLOW_SCRIPTS)/parasitics.tcl
set_propagated_clock [all_clocks]
extract_in_child $::env(INPUT_DB) $::env(CHECK_SPEF) {slow fast}

proc slack_ns {scene min_max} {
    return [expr {[sta::worst_slack_scene [sta::find_scene $scene] $min_max] * 1e9}]
}

set misses {}
foreach {scene min_max label} {slow max "setup slow" slow min "hold slow" fast min "hold fast" fast max "setup fast"} {
    set slack [slack_ns $scene $min_max]
    puts [format "CHECK %-10s %7.3f ns" $label $slack]
    if {$slack < 0} {
        lappend misses "$label [format %.3f $slack] ns"
    }
}
set slew [sta::max_slew_violation_count]
set cap [sta::max_capacitance_violation_count]
puts "CHECK slew pins $slew, load pins $cap"
if {$slew > 0} {
    lappend misses "$slew slew pins"
}
if {$cap > 0} {
    lappend misses "$cap load pins"
}
# Only pins that the round would mend count: a clock pin over the slew limit farther than POLISH_CLOCK_GROUP from
# its leaf's driver (a group nearer than that keeps the driver, and the round leaves it)
proc far_from_driver {iterm} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
        return 1
    }
    set a [$iterm getBBox]
    set b [$driver getBBox]
    set gap [expr {abs(([$a xMin] + [$a xMax]) - ([$b xMin] + [$b xMax])) / 2 + abs(([$a yMin] + [$a yMax]) - ([$b yMin] + [$b yMax])) / 2}]
    return [expr {$gap > $::env(POLISH_CLOCK_GROUP) * [[ord::get_db_block] getDbUnitsPerMicron]}]
}
set clock_pins 0
foreach pin [get_pins -of_objects [all_registers -cells] -filter "direction == input"] {
    if {[get_property $pin is_register_clock] && [get_property $pin slew_max] > $::env(POLISH_CLOCK_SLEW) &&
        [far_from_driver [sta::sta_to_db_pin $pin]]} {
        incr clock_pins
    }
}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::env(CLOCK_GATE_CELL)} continue
    set iterm [$inst findITerm CLK]
    if {[$iterm getNet] eq "NULL"} continue
    if {[get_property [get_pins "[$inst getName]/CLK"] slew_max] > $::env(POLISH_CLOCK_SLEW) && [far_from_driver $iterm]} {
        incr clock_pins
    }
}
puts "CHECK clock pins over $::env(POLISH_CLOCK_SLEW) ns and $::env(POLISH_CLOCK_GROUP) um from their driver: $clock_pins"
if {$clock_pins > 0} {
    lappend misses "$clock_pins clock pins over $::env(POLISH_CLOCK_SLEW) ns"
}
# Router markers that the previous round's detailed routing left (its DRC report): round 1 of run polish_margin
# ended with 40 shorts and spacing markers in the centre band that its marker passes did not clear
set report [open $::env(PREVIOUS_DRC_REPORT)]
set markers [regexp -all -line {^violation type:} [read $report]]
close $report
puts "CHECK router markers in $::env(PREVIOUS_DRC_REPORT): $markers"
if {$markers > 0} {
    lappend misses "$markers router markers"
}
if {[llength $misses] == 0} {
    puts "POLISH CHECK: nothing misses, the input passes through"
    exit 0
}
puts "POLISH CHECK: [join $misses {, }]; the round runs"
exit 3
