source $::env(FLOW_SCRIPTS)/libraries.tcl
read_db $::env(INPUT_DB)
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set span [expr {round($::env(CLOCK_GATE_SPAN) * $dbu)}]
set most_sinks $::env(CLOCK_GATE_SINKS)

proc pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SINK GROUPS
# A group wider or taller than the span, or with more sinks than a gate's subtree of two buffer levels takes, is
# cut across its longer side: at the widest gap between sinks where that gap is a quarter of the span or more (a
# macro or a blocked band between them), else at the median sink. The span is below the smallest macro side, so
# no group can hold sinks on both sides of a macro.
proc split_group {members span most_sinks} {
    set xs [lsort -integer [lmap entry $members {lindex $entry 1}]]
    set ys [lsort -integer [lmap entry $members {lindex $entry 2}]]
    set width [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    if {$width <= $span && $height <= $span && [llength $members] <= $most_sinks} {
        return [list $members]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $members]
    set cut [expr {[llength $sorted] / 2}]
    set widest 0
    for {set index 1} {$index < [llength $sorted]} {incr index} {
        set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
        if {$gap > $widest} {
            set widest $gap
            set widest_index $index
        }
    }
    if {$widest >= $span / 4} {
        set cut $widest_index
    }
    return [concat [split_group [lrange $sorted 0 [expr {$cut - 1}]] $span $most_sinks] \
        [split_group [lrange $sorted $cut end] $span $most_sinks]]
}

proc centroid {members} {
    set sum_x 0
    set sum_y 0
    foreach entry $members {
        incr sum_x [lindex $entry 1]
        incr sum_y [lindex $entry 2]
    }
    return [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
}

# LEAF GATES
# Gates that drive only registers. The unit gates near the root, which drive other gates, stay as they are.
set leaf_gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(CLOCK_GATE_CELL)} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set sinks {}
    set drives_gate 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[[$iterm getInst] getMaster] getName] eq $::env(CLOCK_GATE_CELL)} {
            set drives_gate 1
        }
        lappend sinks [list $iterm {*}[pin_center $iterm]]
    }
    if {!$drives_gate && [llength $sinks] > 0} {
        lappend leaf_gates [list $inst $sinks]
    }
}

# COPIES
# Each group gets its own copy of the gate at the group's centre, with the same clock, enable and scan enable
set copies 0
set split_gates 0
set master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
foreach entry $leaf_gates {
    lassign $entry gate sinks
    set groups [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} [split_group $sinks $span $most_sinks]]
    lassign [centroid [lindex $groups 0]] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    if {[llength $groups] == 1} continue
    incr split_gates
    foreach group [lrange $groups 1 end] {
        set copy [odb::dbInst_create $block $master "clock_gate_copy_$copies"]
        foreach input {CLK GATE SCE} {
            [$copy findITerm $input] connect [[$gate findITerm $input] getNet]
        }
        set net [odb::dbNet_create $block "clock_gate_copy_${copies}_clock"]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        foreach member $group {
            set iterm [lindex $member 0]
            $iterm disconnect
            $iterm connect $net
        }
        lassign [centroid $group] x y
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        puts [format "copy %-18s of %-26s %4d sinks at %8.1f %8.1f" [$copy getName] [$gate getName] \
            [llength $group] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        incr copies
    }
}
puts "Leaf clock gates: [llength $leaf_gates], split: $split_gates, copies added: $copies"

detailed_placement
check_placement

# REPORT
set widest 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(CLOCK_GATE_CELL)} continue
    set net [[$inst findITerm GCLK] getNet]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [pin_center $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    if {[llength $xs] == 0} continue
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set size [expr {max([lindex $xs end] - [lindex $xs 0], [lindex $ys end] - [lindex $ys 0])}]
    if {[lsearch -exact [lmap entry $leaf_gates {lindex $entry 0}] $inst] >= 0 || [string match clock_gate_copy_* [$inst getName]]} {
        set widest [expr {max($widest, $size)}]
    }
}
puts [format "Widest leaf gate group: %.1f um (span %.1f um)" [expr {double($widest) / $dbu}] $::env(CLOCK_GATE_SPAN)]

write_db $::env(STAGE_DB)
