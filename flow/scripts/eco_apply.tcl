package require json
source $::env(FLOW_SCRIPTS)/libraries.tcl
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(FLOW_SCRIPTS)/parasitics.tcl
apply_layer_rc {slow fast}
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
source $::env(FLOW_SCRIPTS)/eco_round.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stream [open $::env(ECO_PATCH)]
set patch [json::json2dict [read $stream]]
close $stream
set prefix [dict get $patch prefix]

# Synthesis names such as a[3]_reg are stored with escaped brackets
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [db_name $name]]
    if {$inst eq "NULL"} {
        error "$name is not in the database"
    }
    return $inst
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_location {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

proc reconnect {iterm net} {
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

proc is_buffer {inst} {
    return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

# Clock gates hold a latch, so the library counts them as sequential too
proc is_register {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || ([$master isSequential] && ![is_clock_gate $inst])}]
}

proc is_clock_gate {inst} {
    return [string match sg13g2_*lgcp* [[$inst getMaster] getName]]
}

proc slack_ns {scene min_max} {
    return [expr {[sta::worst_slack_scene [sta::find_scene $scene] $min_max] * 1e9}]
}

proc report_timing_state {label} {
    puts [format "TIMING %-8s setup slow %7.3f  setup fast %7.3f  hold slow %7.3f  hold fast %7.3f  slew %d  cap %d" \
        $label [slack_ns slow max] [slack_ns fast max] [slack_ns slow min] [slack_ns fast min] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    return [list [slack_ns slow max] [expr {min([slack_ns slow min], [slack_ns fast min])}] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Every net keeps its extraction but those that the patch changes, which the placement estimate covers. A changed
# net that keeps its name (a cut point, whose new driver takes the old one's place) would take its old wire from the
# extraction, so each net whose pins differ from the start is estimated again on its own: with the extraction read
# back over it, run release_eco1 (attempt 5) read +0.012 ns before routing and -13.708 ns once extracted.
proc annotate_parasitics {} {
    estimate_parasitics -placement
    read_spef -corner slow $::env(START_SPEF_SLOW)
    read_spef -corner fast $::env(START_SPEF_FAST)
    set count 0
    dict for {name pins} [net_snapshot] {
        if {[dict exists $::start_nets $name] && [dict get $::start_nets $name] eq $pins} continue
        est::estimate_parasitic_net [get_nets $name]
        incr count
    }
    puts "Changed nets estimated from placement: $count"
}

# START STATE
remove_fillers
set start_cells [cell_snapshot]
set start_nets [net_snapshot]
set start_wires [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        dict set start_wires [$net getName] [[$net getWire] count]
    }
}
annotate_parasitics
set start_timing [report_timing_state start]

# CLOCK NETWORK
# Every cell between a clock port and the register clock pins, found from the ports through buffers and gates
set clock_cells [dict create]
set clock_roots [dict create]
set frontier {}
foreach port {core_clk ring_clk} {
    set net [[$block findBTerm $port] getNet]
    dict set clock_roots [$net getName] $port
    lappend frontier $net
}
while {[llength $frontier] > 0} {
    set net [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_register $inst] || [dict exists $clock_cells [$inst getName]]} continue
        dict set clock_cells [$inst getName] 1
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                dict set clock_roots [[$output getNet] getName] [dict get $clock_roots [$net getName]]
                lappend frontier [$output getNet]
            }
        }
    }
}
puts "Clock network cells: [dict size $clock_cells]"

# START SCAN CHAINS
# Traced in the database: each scan input back through buffers to a flop or a scan_in port
proc scan_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]] > 0} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            error "scan path at [$iterm getInst] has no driver"
        }
        set inst [$driver getInst]
        if {[$inst findITerm SCD] ne "NULL"} {
            return [$inst getName]
        }
        if {![is_buffer $inst]} {
            error "scan path of [[$iterm getInst] getName] passes [$inst getName] ([[$inst getMaster] getName])"
        }
        set net [[$inst findITerm A] getNet]
    }
    error "scan path of [[$iterm getInst] getName] is open"
}

set successor [dict create]
set consumer [dict create]
set scan_flops {}
foreach inst [$block getInsts] {
    set scan_data [$inst findITerm SCD]
    if {$scan_data eq "NULL"} continue
    lappend scan_flops [$inst getName]
    set from [scan_source $scan_data]
    if {[dict exists $successor $from]} {
        error "$from feeds both [dict get $successor $from] and [$inst getName]"
    }
    dict set successor $from [$inst getName]
    dict set consumer $from $scan_data
}
set chain_count 0
while {[$block findBTerm "scan_out\[$chain_count\]"] ne "NULL"} {
    set port [$block findBTerm "scan_out\[$chain_count\]"]
    set buffer [[driver_of [$port getNet]] getInst]
    set last [scan_source [$buffer findITerm A]]
    dict set consumer $last [$buffer findITerm A]
    dict set successor $last "scan_out\[$chain_count\]"
    incr chain_count
}
set chained 0
set chain_of [dict create]
set chain_length [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set name [dict get $successor "scan_in\[$chain\]"]
    dict set chain_length $chain 0
    while {![string match scan_out* $name]} {
        incr chained
        dict set chain_of $name $chain
        dict incr chain_length $chain
        set name [dict get $successor $name]
    }
    if {$name ne "scan_out\[$chain\]"} {
        error "chain from scan_in\[$chain\] ends at $name"
    }
}
if {$chained != [llength $scan_flops]} {
    error "chains hold $chained of [llength $scan_flops] scan flops"
}
puts "Scan chains traced: $chain_count, $chained flops"

# CLOCK GATES AND TIES OF THE PATCH
set scan_enable [[[$block findInst [lindex $scan_flops 0]] findITerm SCE] getNet]
set created {}
set ties 0

proc tie_net {value near} {
    global block created prefix ties
    set master [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] "${prefix}_tie_$ties"]
    set net [odb::dbNet_create $block "${prefix}_tie_${ties}_net"]
    incr ties
    [$inst findITerm [expr {$value ? "L_HI" : "L_LO"}]] connect $net
    $inst setLocation {*}$near
    $inst setPlacementStatus PLACED
    lappend created $inst
    return $net
}

# A base net is tapped where its buffer tree comes nearest, at a net with fewer than 8 loads. An asynchronous
# reset is tapped where the nearest register takes it, since the tree's delay to there meets removal.
proc tap {net near {pin ""}} {
    set reset [expr {$pin in {RESET_B SET_B}}]
    set through [expr {$reset ? {^sg13g2_(buf|dlygate)} : {^sg13g2_buf_}}]
    set best $net
    set best_score ""
    set frontier [list $net]
    while {[llength $frontier] > 0} {
        set current [lindex $frontier end]
        set frontier [lrange $frontier 0 end-1]
        set driver [driver_of $current]
        set loads [expr {[llength [$current getITerms]] - ($driver ne "NULL")}]
        set gap ""
        if {$driver ne "NULL" && [llength [$current getBTerms]] == 0} {
            if {$reset} {
                foreach iterm [$current getITerms] {
                    if {[[$iterm getMTerm] getName] ne $pin} continue
                    set load_gap [distance [location [$iterm getInst]] $near]
                    if {$gap eq "" || $load_gap < $gap} {
                        set gap $load_gap
                    }
                }
            } else {
                set gap [distance [location [$driver getInst]] $near]
            }
        }
        if {$gap ne ""} {
            set score [list [expr {$loads >= 8}] $gap]
            if {$best_score eq "" || [lindex $score 0] < [lindex $best_score 0] ||
                ([lindex $score 0] == [lindex $best_score 0] && $gap < [lindex $best_score 1])} {
                set best $current
                set best_score $score
            }
        }
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp $through [[$inst getMaster] getName]]} continue
            set output [$inst findITerm X]
            if {[$output getNet] ne "NULL"} {
                lappend frontier [$output getNet]
            }
        }
    }
    return $best
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "port $name is not in the database"
    }
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
        set net [[[[lindex $loads 0] getInst] findITerm X] getNet]
    }
    return $net
}

proc reference_location {reference} {
    if {[dict exists $reference cell]} {
        return [location [find_inst [dict get $reference cell]]]
    }
    if {[dict exists $reference port]} {
        return [port_location [[ord::get_db_block] findBTerm [dict get $reference port]]]
    }
    return ""
}

proc reference_net {reference near {pin ""}} {
    global new_nets
    if {[dict exists $reference constant]} {
        return [tie_net [dict get $reference constant] $near]
    }
    if {[dict exists $reference new]} {
        return [dict get $new_nets [dict get $reference new] [dict get $reference pin]]
    }
    if {[dict exists $reference port]} {
        return [tap [port_net [dict get $reference port]] $near]
    }
    set inst [find_inst [dict get $reference cell]]
    set iterm [$inst findITerm [dict get $reference pin]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "[dict get $reference cell] has no net on [dict get $reference pin]"
    }
    return [tap [$iterm getNet] $near $pin]
}

# NEW CELLS
# Registers take the scan flop that the base uses in place of the plain flop of synthesis
set new_nets [dict create]
set records {}
set new_flops {}
foreach kind {gates registers} {
    foreach record [dict get $patch $kind] {
        set master_name [dict get $record master]
        if {$kind eq "registers"} {
            set master_name [regsub {^sg13g2_df} $master_name sg13g2_sdf]
        }
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} {
            error "no master $master_name for [dict get $record name]"
        }
        set name [db_name [dict get $record name]]
        if {[$block findInst $name] ne "NULL"} {
            error "[dict get $record name] is already in the database"
        }
        set inst [odb::dbInst_create $block $master $name]
        lappend created $inst
        dict for {pin net_name} [dict get $record outputs] {
            if {[$block findNet [db_name $net_name]] ne "NULL"} {
                error "net $net_name is already in the database"
            }
            set net [odb::dbNet_create $block [db_name $net_name]]
            [$inst findITerm $pin] connect $net
            dict set new_nets [dict get $record name] $pin $net
        }
        lappend records [list $inst $record]
        if {$kind eq "registers"} {
            lappend new_flops [list $inst $record]
        }
    }
}

# PLACES
# Each new cell goes to the centroid of the cells that it connects to, found by relaxation over the new cells.
# Resets are left out, since their tree's root can sit far from the logic.
set fixed [dict create]
set links [dict create]
foreach entry $records {
    lassign $entry inst record
    set name [dict get $record name]
    dict set fixed $name {}
    dict set links $name {}
}
foreach entry $records {
    lassign $entry inst record
    set name [dict get $record name]
    dict for {pin reference} [dict get $record inputs] {
        if {[dict exists $reference new]} {
            dict lappend links $name [dict get $reference new]
            dict lappend links [dict get $reference new] $name
        } elseif {$pin ni {RESET_B SET_B}} {
            set place [reference_location $reference]
            if {$place ne ""} {
                dict lappend fixed $name $place
            }
        }
    }
}
foreach reconnection [dict get $patch reconnections] {
    set source [dict get $reconnection source]
    set endpoint [dict get $reconnection endpoint]
    if {[dict exists $source new] && [dict exists $endpoint cell]} {
        dict lappend fixed [dict get $source new] [location [find_inst [dict get $endpoint cell]]]
    } elseif {[dict exists $source new]} {
        dict lappend fixed [dict get $source new] [port_location [$block findBTerm [dict get $endpoint port]]]
    }
}
foreach replacement [dict get $patch drivers] {
    dict lappend fixed [dict get $replacement source new] [location [find_inst [dict get $replacement driver cell]]]
}

proc centroid {points} {
    set x 0
    set y 0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

set all_fixed {}
dict for {name points} $fixed {
    lappend all_fixed {*}$points
}
set places [dict create]
dict for {name points} $fixed {
    dict set places $name [centroid [expr {[llength $points] ? $points : $all_fixed}]]
}
for {set pass 0} {$pass < 30} {incr pass} {
    set moved [dict create]
    dict for {name points} $fixed {
        foreach neighbour [dict get $links $name] {
            lappend points [dict get $places $neighbour]
        }
        dict set moved $name [centroid $points]
    }
    set places $moved
}
foreach entry $records {
    lassign $entry inst record
    lassign [dict get $places [dict get $record name]] x y
    set master [$inst getMaster]
    $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
}

# CONNECTIONS
foreach entry $records {
    lassign $entry inst record
    set near [location $inst]
    dict for {pin reference} [dict get $record inputs] {
        [$inst findITerm $pin] connect [reference_net $reference $near $pin]
    }
}

# Clock gate copies share the enable net of their original, so each takes the new enable too
set dropped {}
foreach reconnection [dict get $patch reconnections] {
    set endpoint [dict get $reconnection endpoint]
    if {[dict exists $endpoint port]} {
        set port [$block findBTerm [dict get $endpoint port]]
        set driver [driver_of [$port getNet]]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
            error "output [dict get $endpoint port] has no port buffer to reconnect"
        }
        set loads [list [[$driver getInst] findITerm A]]
    } else {
        set inst [find_inst [dict get $endpoint cell]]
        set iterm [$inst findITerm [dict get $endpoint pin]]
        if {$iterm eq "NULL"} {
            error "[dict get $endpoint cell] has no pin [dict get $endpoint pin]"
        }
        set loads [list $iterm]
        if {[dict get $endpoint pin] eq "GATE" && [$iterm getNet] ne "NULL"} {
            set loads {}
            foreach other [[$iterm getNet] getITerms] {
                if {[[$other getMTerm] getName] eq "GATE" && [[[$other getInst] getMaster] getName] eq [[$inst getMaster] getName]} {
                    lappend loads $other
                }
            }
        }
    }
    foreach load $loads {
        if {[$load getNet] ne "NULL"} {
            lappend dropped [$load getNet]
        }
        reconnect $load [reference_net [dict get $reconnection source] [location [$load getInst]] [[$load getMTerm] getName]]
    }
}

# CUT POINTS
# A changed cut keeps its database net, with the buffers and loads on it, and the new cone's output takes the
# old driver's place. The old driver is swept with the rest once nothing reads it.
set old_drivers {}
foreach replacement [dict get $patch drivers] {
    set driver [dict get $replacement driver]
    set old [find_inst [dict get $driver cell]]
    set old_output [$old findITerm [dict get $driver pin]]
    if {$old_output eq "NULL" || [$old_output getNet] eq "NULL"} {
        error "[dict get $driver cell] has no net on [dict get $driver pin] for cut [dict get $replacement name]"
    }
    set net [$old_output getNet]
    set source [dict get $replacement source]
    set new_output [[find_inst [dict get $source new]] findITerm [dict get $source pin]]
    set new_net [$new_output getNet]
    set loads {}
    foreach iterm [$new_net getITerms] {
        if {$iterm ne $new_output} {
            lappend loads $iterm
        }
    }
    foreach iterm $loads {
        reconnect $iterm $net
    }
    $old_output disconnect
    $new_output disconnect
    $new_output connect $net
    odb::dbNet_destroy $new_net
    dict set new_nets [dict get $source new] [dict get $source pin] $net
    lappend old_drivers [$old getName]
}
puts "Endpoints reconnected: [llength [dict get $patch reconnections]], cut drivers replaced:\
    [llength [dict get $patch drivers]], cells created: [llength $records]"

# CLOCK LEAVES OF NEW FLOPS
# A leaf is a tree net below the flop's gate, not below another gate, that drives register clock pins. The tree
# was built with at most 6 sinks a leaf, so a leaf with fewer than 8 loads takes a flop within the fanout limit.
proc clock_leaves {root_nets} {
    global clock_cells
    set leaves {}
    set frontier $root_nets
    while {[llength $frontier] > 0} {
        set net [lindex $frontier end]
        set frontier [lrange $frontier 0 end-1]
        set drives_register 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_register $inst]} {
                set drives_register 1
                continue
            }
            if {![dict exists $clock_cells [$inst getName]] || [is_clock_gate $inst]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend frontier [$output getNet]
                }
            }
        }
        if {$drives_register} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc gate_outputs {clock} {
    set block [ord::get_db_block]
    if {[dict exists $clock port]} {
        return [list [[$block findBTerm [dict get $clock port]] getNet]]
    }
    set gate [find_inst [dict get $clock cell]]
    set enable [[$gate findITerm GATE] getNet]
    set outputs {}
    foreach iterm [$enable getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "GATE" && [[$inst getMaster] getName] eq [[$gate getMaster] getName]} {
            lappend outputs [[$inst findITerm GCLK] getNet]
        }
    }
    return $outputs
}

set first_stage_pattern {(^|\.)meta(_reg)?$|reset_sync\.(stage\[0\]_reg|stage_reg\[0\]|stage\[0\])$}
set chain_root [dict create]
foreach name $scan_flops {
    dict set chain_root $name [dict get $clock_roots [[[[$block findInst $name] findITerm CLK] getNet] getName]]
}

foreach entry $new_flops {
    lassign $entry inst record
    set place [location $inst]
    set best ""
    foreach leaf [clock_leaves [gate_outputs [dict get $record clock]]] {
        if {[llength [$leaf getITerms]] - 1 >= 8} continue
        set gap [distance [location [[driver_of $leaf] getInst]] $place]
        if {$best eq "" || $gap < $best_gap} {
            set best $leaf
            set best_gap $gap
        }
    }
    if {$best eq ""} {
        error "no clock leaf with room below [dict get $record clock] for [dict get $record name]"
    }
    [$inst findITerm CLK] connect $best
    set root [dict get $clock_roots [$best getName]]
    puts [format "clock %-40s leaf %-44s %6.1f um" [dict get $record name] [$best getName] [expr {double($best_gap) / $dbu}]]

    # SCAN
    # The new flop joins a shortest chain of its clock, so that the chains stay within one flop of each other (in
    # run release_eco1, attempt 8, the nearest-flop rule put all seven new flops on chain 3, six shift cycles more a
    # load). Of the shortest chains' flops it follows its nearest on the same leaf, or else its nearest of all,
    # takes over that flop's scan path and feeds the flop's old successor. A synchronizer's first stage feeds only
    # its second stage, so it is passed over.
    set shortest {}
    set least ""
    dict for {chain length} $chain_length {
        set has_root 0
        foreach name $scan_flops {
            if {[dict exists $chain_of $name] && [dict get $chain_of $name] == $chain && [dict get $chain_root $name] eq $root} {
                set has_root 1
                break
            }
        }
        if {!$has_root} continue
        if {$least eq "" || $length < $least} {
            set least $length
            set shortest [list $chain]
        } elseif {$length == $least} {
            lappend shortest $chain
        }
    }
    if {[llength $shortest] == 0} {
        error "no scan chain of clock $root for [dict get $record name]"
    }
    set same_leaf {}
    foreach iterm [$best getITerms] {
        set sink [$iterm getInst]
        if {$sink ne $inst && [dict exists $chain_of [$sink getName]] && [dict get $chain_of [$sink getName]] in $shortest} {
            lappend same_leaf [$sink getName]
        }
    }
    set neighbour ""
    foreach candidates [list $same_leaf $scan_flops] {
        foreach name $candidates {
            if {![dict exists $chain_of $name] || [dict get $chain_of $name] ni $shortest} continue
            if {[dict get $chain_root $name] ne $root || [regexp $first_stage_pattern [string map {\\ {}} $name]]} continue
            set gap [distance [location [$block findInst $name]] $place]
            if {$neighbour eq "" || $gap < $neighbour_gap} {
                set neighbour $name
                set neighbour_gap $gap
            }
        }
        if {$neighbour ne ""} break
    }
    if {$neighbour eq ""} {
        error "no flop of chains $shortest to follow for [dict get $record name]"
    }
    set chain [dict get $chain_of $neighbour]
    set name [$inst getName]
    set end [dict get $consumer $neighbour]
    [$inst findITerm SCD] connect [$end getNet]
    [$inst findITerm SCE] connect $scan_enable
    reconnect $end [[$inst findITerm Q] getNet]
    dict set consumer $name $end
    dict set consumer $neighbour [$inst findITerm SCD]
    dict set successor $name [dict get $successor $neighbour]
    dict set successor $neighbour $name
    dict set chain_root $name $root
    dict set chain_of $name $chain
    dict incr chain_length $chain
    lappend scan_flops $name
    puts [format "scan  %-40s chain %d after %-44s %6.1f um" [dict get $record name] $chain \
        [string map {\\ {}} $neighbour] [expr {double($neighbour_gap) / $dbu}]]
}

# SWEEP
# Gates left without a load go, and then the gates that fed only them. Registers, macros, the clock network and
# port buffers stay. Antenna diodes on a dead net go with it.
proc live_loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
            incr count
        }
    }
    return $count
}

# Nets are held by name, since a handle to a destroyed net is not safe to touch
proc sweepable {inst} {
    global clock_cells
    if {[is_register $inst] || [is_clock_gate $inst] || [dict exists $clock_cells [$inst getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL"} continue
        if {[llength [[$iterm getNet] getBTerms]] > 0 && ![[$iterm getNet] isSpecial]} {
            return 0
        }
        if {[$iterm isOutputSignal] && [live_loads [$iterm getNet]] > 0} {
            return 0
        }
    }
    return 1
}

set removed 0
set candidates [lmap net $dropped {$net getName}]
foreach name $old_drivers {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![sweepable $inst]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial] && ![$iterm isOutputSignal]} {
            lappend candidates [[$iterm getNet] getName]
        }
    }
    odb::dbInst_destroy $inst
    incr removed
}
while {[llength $candidates] > 0} {
    set next {}
    foreach name [lsort -unique $candidates] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [live_loads $net] > 0} continue
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
            }
            continue
        }
        set inst [$driver getInst]
        if {![sweepable $inst]} continue
        set inputs {}
        set outputs {}
        foreach iterm [$inst getITerms] {
            set pin_net [$iterm getNet]
            if {$pin_net eq "NULL" || [$pin_net isSpecial]} continue
            if {[$iterm isOutputSignal]} {
                lappend outputs [$pin_net getName]
            } else {
                lappend inputs [$pin_net getName]
            }
        }
        odb::dbInst_destroy $inst
        incr removed
        foreach output $outputs {
            set output_net [$block findNet $output]
            foreach iterm [$output_net getITerms] {
                odb::dbInst_destroy [$iterm getInst]
                incr removed
            }
            odb::dbNet_destroy $output_net
        }
        lappend next {*}$inputs
    }
    set candidates $next
}
puts "Cells swept: $removed"

# TIMING
# Repairs run only where the patch leaves a miss that the start did not have. Each round legalizes first: repairs
# judged at the unlegalized centroids read -0.286 ns and routed to -2.058 (run release_eco1, attempt 7), since
# legalization in the crowded centre band moved the patch's cells away from their loads. Three rounds on
# legalized places converged to -0.936 ns on placement estimates (probe eco1_legal).
lassign $start_timing start_setup start_hold start_slew start_capacitance
for {set round 1} {$round <= 3} {incr round} {
    place_changed_cells $start_cells
    annotate_parasitics
    report_timing_state "legal$round"

    # repair_design runs whatever the counts: the patch's gates come from synthesis unbuffered (attempt 5 left 28
    # pins over the fanout limit, up to 46 loads), and it touches only nets that miss
    repair_design
    report_timing_state "design$round"
    if {[slack_ns slow max] < min(0.0, $start_setup)} {
        repair_timing -setup -repair_tns 100
        report_timing_state "setup$round"
    }
}
if {min([slack_ns slow min], [slack_ns fast min]) < min(0.0, $start_hold)} {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
    report_timing_state hold
}

# ROUTING
# Incremental global routing crashed (updateDirtyRoutes) once the patch had removed cells, so the changed nets get
# their guides from a global route of the whole block, and every net that keeps its wires loses its guide
# The start is a final database, whose nets carry no guides, so the nets over new or moved cells are found from
# their wires (wire_reopen.tcl, which also replaces the marker pass) and lose them before the global route gives
# them guides. With the guide test, run release_eco1 found no such net and routing stood at 621 markers; on a
# database that still had its guides (probe eco1_probe) the same patch routed to 0.
source $::env(FLOW_SCRIPTS)/open_nets.tcl
source $::env(FLOW_SCRIPTS)/router_markers.tcl
source $::env(FLOW_SCRIPTS)/wire_reopen.tcl
place_changed_cells $start_cells
annotate_parasitics
report_timing_state placed
destroy_changed_wires $start_cells $start_nets
reopen_wires_over [cell_boxes $::eco_changed_cells] "changed cells"
global_route -congestion_iterations 30 -congestion_report_file $::env(CONGESTION_REPORT)
clear_kept_guides
detailed_route -droute_end_iter 30 -output_drc $::env(ROUTE_DRC_REPORT) -verbose 1
route_open_nets $::env(ROUTE_DRC_REPORT)
route_marker_nets $::env(ROUTE_DRC_REPORT)
route_open_nets $::env(ROUTE_DRC_REPORT)
# Antennas are repaired in a stage of their own (eco_settle.tcl), which first closes the gaps that the sweep
# leaves in the diode names (diode_names.tcl)

# SCAN CHAIN FILE
set file [open $::env(SCAN_CHAINS) w]
puts $file "# Generated by flow/scripts/eco_apply.tcl: chain, clock, scan_in, scan_out, length, then one flop a line from scan_in"
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set flops {}
    set name [dict get $successor "scan_in\[$chain\]"]
    while {![string match scan_out* $name]} {
        lappend flops $name
        set name [dict get $successor $name]
    }
    puts $file "chain $chain [dict get $chain_root [lindex $flops 0]] scan_in\[$chain\] scan_out\[$chain\] [llength $flops]"
    foreach name $flops {
        puts $file [string map {\\ {}} $name]
    }
}
close $file

# DISTURBANCE
# Against the start without its fill
set added 0
set moved 0
set resized 0
set gone 0
set end_cells [cell_snapshot]
dict for {name state} $end_cells {
    if {![dict exists $start_cells $name]} {
        incr added
        continue
    }
    set before [dict get $start_cells $name]
    if {[lindex $before 0] ne [lindex $state 0]} {
        incr resized
    }
    if {[lrange $before 1 end] ne [lrange $state 1 end]} {
        incr moved
    }
}
dict for {name state} $start_cells {
    if {![dict exists $end_cells $name]} {
        incr gone
    }
}
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set count [expr {[$net getWire] eq "NULL" ? "" : [[$net getWire] count]}]
    if {![dict exists $start_wires [$net getName]] || [dict get $start_wires [$net getName]] ne $count} {
        incr rerouted
    }
}
puts "ECO DISTURBANCE before antenna repair: cells added $added, removed $gone, moved $moved, resized $resized,\
    nets with changed wiring $rerouted"

# Written before extraction, which drops the router's patches
write_db $::env(STAGE_DB)
# The limit is judged by sign-off's frozen figures; the stage reports it and goes on, so the revision is built whole
if {$added + $moved > $::env(ECO_INSTANCE_LIMIT)} {
    puts "ECO DISTURBANCE OVER LIMIT: [expr {$added + $moved}] cells added or moved, limit $::env(ECO_INSTANCE_LIMIT)"
}
