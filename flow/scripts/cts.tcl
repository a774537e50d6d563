source $::env(FLOW_SCRIPTS)/libraries.tcl
read_db $::env(INPUT_DB)
read_sdc $::env(SDC_FILE)
source $::env(FLOW_SCRIPTS)/parasitics.tcl
apply_layer_rc {slow fast}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc slack_ns {scene min_max} {
    return [expr {[sta::worst_slack_scene [sta::find_scene $scene] $min_max] * 1e9}]
}

proc tns_ns {scene min_max} {
    return [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $min_max] * 1e9}]
}

proc report_stage {label} {
    estimate_parasitics -placement
    puts [format "TIMING %-12s setup slow %7.3f tns %9.2f  setup fast %7.3f  hold slow %7.3f  hold fast %7.3f" \
        $label [slack_ns slow max] [tns_ns slow max] [slack_ns fast max] [slack_ns slow min] [slack_ns fast min]]
}

# Clock nets of core_clk that no gate stops, from the port through buffers and inverters
proc free_clock_nets {} {
    set block [ord::get_db_block]
    set nets [list [[$block findBTerm core_clk] getNet]]
    set found {}
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        lappend found $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {![string match sg13g2_buf_* [$master getName]] && ![string match sg13g2_inv_* [$master getName]]} continue
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $found
}

# SRAM CLOCK PINS
# The macros' clock pins are taken off the net while the tree is built and hung on an earlier tap afterwards
set clock_pin [$block findBTerm core_clk]
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]]} continue
        if {[$iterm getNet] eq "NULL"} continue
        if {[[$iterm getNet] getName] ne [[$clock_pin getNet] getName]} {
            error "[$inst getName]/[[$iterm getMTerm] getName] is not on core_clk"
        }
        lappend sram_clocks $iterm
        $iterm disconnect
    }
}
puts "SRAM clock pins: [llength $sram_clocks]"

# CLOCK TREE
# Leaves of at most 6 sinks stay under the cells' fanout limit of 8 and leave room for added flops.
# Clock wires are estimated on Metal4 and Metal5, where the router is told to keep them.
report_stage placed
apply_clock_wire_rc {slow fast}
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_enable -sink_clustering_size 6 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 300 -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc arrival {iterm} {
    return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}

proc register_latencies {} {
    set result {}
    foreach pin [get_pins -of_objects [all_registers -clock core_clk -cells] -filter "direction == input"] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[get_property $pin is_register_clock] && ![[[$iterm getInst] getMaster] isBlock]} {
            lappend result [list $iterm [get_property $pin arrival_max_rise]]
        }
    }
    return [lsort -real -index 1 $result]
}

proc report_latency {label} {
    estimate_parasitics -placement
    set latencies [register_latencies]
    set sum 0.0
    foreach entry $latencies {
        set sum [expr {$sum + [lindex $entry 1]}]
    }
    puts [format "LATENCY %-12s registers %d min %.3f mean %.3f max %.3f ns" $label [llength $latencies] \
        [lindex $latencies 0 1] [expr {$sum / [llength $latencies]}] [lindex $latencies end 1]]
    return $latencies
}
report_latency tree

# CLOCK FANOUT
# Where the tree builder merges branch points into one net, a buffer drives up to 16 others. Those loads are
# split by position into groups of at most 8 behind new buffers, to keep the fanout limit of 8.
proc clock_nets {} {
    set block [ord::get_db_block]
    set nets [list [[$block findBTerm core_clk] getNet] [[$block findBTerm ring_clk] getNet]]
    set found {}
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        lappend found $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[[$iterm getInst] getMaster] getName]
            if {![string match sg13g2_buf_* $master] && $master ne "sg13g2_slgcp_1"} continue
            if {$master eq "sg13g2_slgcp_1" && [[$iterm getMTerm] getName] ne "CLK"} continue
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $found
}

set splits 0
foreach net [clock_nets] {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [pin_center $iterm] x y
            lappend loads [list $iterm $x $y]
        }
    }
    if {[llength $loads] <= 8} continue
    set groups [expr {([llength $loads] + 7) / 8}]
    set loads [lsort -integer -index 1 $loads]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
        set pins {}
        set sum_x 0
        set sum_y 0
        set group [lrange $loads $first [expr {$first + $size - 1}]]
        foreach entry $group {
            lassign $entry iterm x y
            lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            incr sum_x $x
            incr sum_y $y
        }
        insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins -buffer_name "clock_split_$splits" \
            -location [list [expr {double($sum_x) / [llength $group] / $dbu}] [expr {double($sum_y) / [llength $group] / $dbu}]]
        incr splits
    }
}
puts "Clock fanout split buffers: $splits"
report_latency fanout

# COARSE GATE BUFFERS
# The tree builder places each unit gate at a branch point, where its weak output drives long wires to its
# subtree. A strong buffer beside each gate takes that load, and the gated units' registers arrive earlier.
set index 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || ![regexp {\.gate$} [$inst getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets [$net getName]] \
        -location [list [expr {double($x) / $dbu + 3}] [expr {double($y) / $dbu}]] -buffer_name "coarse_gate_buffer_$index"
    incr index
}
puts "Coarse gate buffers: $index"
set latencies [report_latency gate_buffers]

# DELAY BUFFER TRIMMING
# The tree builder pads free branches with delay buffers (named delaybuf_*) to meet the gated branches. Now that
# those arrive earlier, padding is removed from the latest paths while every register below stays at or above
# the earliest register latency.
proc upstream_delay_buffer {term} {
    while {1} {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
            return ""
        }
        set inst [[$net getFirstOutput] getInst]
        if {[string match delaybuf_* [$inst getName]]} {
            return $inst
        }
        set term [$inst findITerm A]
        if {$term eq "NULL"} {
            set term [$inst findITerm CLK]
        }
        if {$term eq "NULL"} {
            return ""
        }
    }
}

proc earliest_below {inst} {
    set nets [list [[$inst findITerm X] getNet]]
    set earliest 1e9
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            set master [[$load getMaster] getName]
            if {[string match sram_clock_buffer_* [$load getName]]} continue
            if {[string match sg13g2_buf_* $master] || $master eq "sg13g2_slgcp_1"} {
                foreach output [$load getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } else {
                set earliest [expr {min($earliest, [arrival $iterm])}]
            }
        }
    }
    return $earliest
}

set floor [lindex $latencies 0 1]
set removed 0
while {1} {
    set candidates {}
    foreach entry [lreverse [register_latencies]] {
        if {[lindex $entry 1] <= $::env(CLOCK_LATENCY_TARGET)} break
        set buffer [upstream_delay_buffer [lindex $entry 0]]
        if {$buffer ne "" && [lsearch -exact $candidates $buffer] < 0} {
            lappend candidates $buffer
        }
        if {[llength $candidates] >= 20} break
    }
    set names {}
    foreach buffer $candidates {
        set step [expr {[arrival [$buffer findITerm X]] - [arrival [$buffer findITerm A]]}]
        if {[earliest_below $buffer] - $step >= $floor} {
            lappend names [$buffer getName]
        }
    }
    # remove_buffers with no name strips every buffer, the tree included
    if {[llength $names] == 0} break
    remove_buffers {*}$names
    incr removed [llength $names]
    estimate_parasitics -placement
}
puts "Delay buffers removed: $removed"
set worst_fanout 0
foreach net [clock_nets] {
    set worst_fanout [expr {max($worst_fanout, [llength [$net getITerms]] - 1)}]
}
puts "Largest clock net fanout: $worst_fanout"
report_latency trimmed
detailed_placement
estimate_parasitics -placement

# EARLY SRAM CLOCK
set sum 0.0
set count 0
foreach entry [register_latencies] {
    set sum [expr {$sum + [lindex $entry 1]}]
    incr count
}
set register_latency [expr {$sum / $count}]
set sram_target [expr {$register_latency - $::env(SRAM_CLOCK_LEAD)}]
puts [format "Mean register latency %.3f ns over %d clock pins, SRAM target %.3f ns" $register_latency $count $sram_target]

set taps {}
foreach net [free_clock_nets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lappend taps $driver
}
proc tap_arrival {tap} {
    return [get_property [get_pins "[[$tap getInst] getName]/[[$tap getMTerm] getName]"] arrival_max_rise]
}

proc sram_arrival {iterm} {
    return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}

# Each macro clock pin gets a buffer of its own beside it, so that the pin sees a sharp edge. The buffer is
# driven from the latest tap of the free tree that still lands it no more than 30 ps late, looked for within
# 250 um, then 500 and 1000 um and then anywhere. The buffer is taken as 0.1 ns plus 0.2 ps for each um of
# wire from its tap, and the wire's share is then measured twice on the choice made.
set wire_delay [dict create]
set sram_pin [dict create]
set sram_buffers {}
set index 0
foreach iterm $sram_clocks {
    lassign [pin_center $iterm] pin_x pin_y
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] "sram_clock_buffer_$index"]
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "sram_clock_$index"]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    $iterm connect $net
    lappend sram_buffers $buffer
    dict set sram_pin $buffer $iterm
    dict set wire_delay $buffer 0.0002
    incr index
}
foreach pass {estimate measure measure} {
    foreach buffer $sram_buffers {
        set input [$buffer findITerm A]
        lassign [pin_center $input] pin_x pin_y
        if {[$input getNet] ne "NULL"} {
            $input disconnect
        }
        set best ""
        foreach radius {250 500 1000 1e9} {
            set best_lead 1e9
            foreach tap $taps {
                if {[llength [[$tap getNet] getITerms]] >= 8} continue
                lassign [pin_center $tap] tap_x tap_y
                set distance [expr {double(abs($tap_x - $pin_x) + abs($tap_y - $pin_y)) / $dbu}]
                if {$distance > $radius} continue
                set delay [expr {0.1 + [dict get $wire_delay $buffer] * $distance}]
                set lead [expr {$sram_target - [tap_arrival $tap] - $delay}]
                if {$lead >= -0.03 && $lead < $best_lead} {
                    set best_lead $lead
                    set best $tap
                }
            }
            if {$best ne ""} break
        }
        $input connect [$best getNet]
    }
    estimate_parasitics -placement
    foreach buffer $sram_buffers {
        set tap [[[$buffer findITerm A] getNet] getFirstOutput]
        lassign [pin_center [$buffer findITerm A]] pin_x pin_y
        lassign [pin_center $tap] tap_x tap_y
        set distance [expr {max(1.0, double(abs($tap_x - $pin_x) + abs($tap_y - $pin_y)) / $dbu)}]
        set measured [expr {[sram_arrival [dict get $sram_pin $buffer]] - [tap_arrival $tap]}]
        dict set wire_delay $buffer [expr {max(0.0, $measured - 0.1) / $distance}]
    }
}

# A macro still early by over 50 ps gets a slower cell for its buffer, whichever lands nearest the target,
# and a delay cell ahead of it where even the slowest one is early
foreach buffer $sram_buffers {
    set pin [dict get $sram_pin $buffer]
    for {set stage 0} {$stage < 3 && [sram_arrival $pin] < $sram_target - 0.05} {incr stage} {
        set best_master [[$buffer getMaster] getName]
        set best_error [expr {abs([sram_arrival $pin] - $sram_target)}]
        foreach master {sg13g2_buf_4 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1} {
            replace_cell [$buffer getName] $master
            set error [expr {abs([sram_arrival $pin] - $sram_target)}]
            if {$error < $best_error} {
                set best_error $error
                set best_master $master
            }
        }
        replace_cell [$buffer getName] $best_master
        if {[sram_arrival $pin] >= $sram_target - 0.05} break
        set input [$buffer findITerm A]
        set tap_net [$input getNet]
        lassign [pin_center $input] x y
        set delay [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] "[$buffer getName]_delay_$stage"]
        $delay setLocation $x $y
        $delay setPlacementStatus PLACED
        set net [odb::dbNet_create $block "[$buffer getName]_delayed_$stage"]
        $net setSigType CLOCK
        $input disconnect
        $input connect $net
        [$delay findITerm X] connect $net
        [$delay findITerm A] connect $tap_net
        replace_cell [$buffer getName] sg13g2_buf_8
        estimate_parasitics -placement
    }
}
estimate_parasitics -placement
foreach iterm $sram_clocks {
    puts [format "SRAM clock %-24s %.3f ns, %.3f ns ahead of the registers" \
        "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [sram_arrival $iterm] \
        [expr {$register_latency - [sram_arrival $iterm]}]]
}

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean clock arrival, which exists only now
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
report_stage tree

# DESIGN REPAIR
# Slew and load of the data nets, with the clock nets left as built
# The coarse gates sit near the root, about 1.8 ns earlier than the registers that port budgets count from, so an
# enable that starts at a port has the least time of any path. A strong buffer beside each enable's driver takes
# the wire to the gate, since repair_timing does not work on clock-gating checks and this STA takes no slew
# limit on a pin.
set index 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || ![regexp {\.gate$} [$inst getName]]} continue
    set driver [[[$inst findITerm GATE] getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [pin_center $driver] x y
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins "[$inst getName]/GATE"] -buffer_name "gate_enable_buffer_$index" \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr index
}
repair_design
detailed_placement
report_stage design

# SETUP REPAIR
repair_timing -setup -repair_tns 100
report_stage setup

# SRAM INPUT DELAY CELLS
# One delay cell in front of each SRAM address and data pin that misses hold at either corner
set delay_cells 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![regexp {^[AB]_(ADDR|DIN)\[\d+\]$} [[$iterm getMTerm] getName]]} continue
        if {[$iterm getNet] eq "NULL" || ![$iterm isInputSignal]} continue
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        set pin [get_pins $name]
        set slack [get_property $pin slack_min]
        if {$slack eq "INF" || $slack >= $::env(HOLD_SLACK_MARGIN)} continue
        lassign [pin_center $iterm] x y
        insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name "sram_hold_delay_$delay_cells"
        incr delay_cells
    }
}
puts "SRAM input delay cells: $delay_cells"
detailed_placement
report_stage delay_cells

# HOLD REPAIR
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement
report_stage hold

repair_timing -setup -repair_tns 100 -skip_pin_swap
detailed_placement
check_placement
report_stage final

# REPORTS
report_clock_skew
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $::env(STAGE_DB)
