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

# FAR SINKS
# Registers more than 250 um from their branch's buffer get a copy of that buffer of their own
source $::env(FLOW_SCRIPTS)/clock_far_sinks.tcl
puts "Far clock sink drivers: [far_sink_drivers [clock_nets] 250]"
detailed_placement
report_latency far_sinks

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
# The macros are clocked from a branch of their own off the clock port: one buffer beside each macro's clock pins,
# all hung on one root buffer at the port through repeaters. Delay cells in front of each macro's buffer then
# set its pins at the target lead ahead of the registers' mean latency.
set sum 0.0
set count 0
foreach entry [register_latencies] {
    set sum [expr {$sum + [lindex $entry 1]}]
    incr count
}
set register_latency [expr {$sum / $count}]
set sram_target [expr {$register_latency - $::env(SRAM_CLOCK_LEAD)}]
puts [format "Mean register latency %.3f ns over %d clock pins, SRAM target %.3f ns" $register_latency $count $sram_target]

proc place_cell {master name x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

proc clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

set port_box [[lindex [$clock_pin getBPins] 0] getBBox]
set sram_root [place_cell sg13g2_buf_16 sram_clock_root [expr {([$port_box xMin] + [$port_box xMax]) / 2}] \
    [expr {[[$block getCoreArea] yMin] + 5 * $dbu}]]
[$sram_root findITerm A] connect [$clock_pin getNet]
set root_net [clock_net sram_clock_root_net]
[$sram_root findITerm X] connect $root_net

set macro_pins [dict create]
foreach iterm $sram_clocks {
    dict lappend macro_pins [[$iterm getInst] getName] $iterm
}
set sram_buffers {}
dict for {macro pins} $macro_pins {
    set sum_x 0
    set sum_y 0
    foreach iterm $pins {
        lassign [pin_center $iterm] x y
        incr sum_x $x
        incr sum_y $y
    }
    set name "sram_clock_buffer_[lindex [split $macro .] 0]"
    set buffer [place_cell sg13g2_buf_8 $name [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
    set net [clock_net "${name}_net"]
    [$buffer findITerm X] connect $net
    foreach iterm $pins {
        $iterm connect $net
    }
    lappend sram_buffers [list $buffer $pins]

    # Repeaters every 400 um on the way from the root, first up the centre band and then along the macro's
    # channel, so that no macro lies under the path
    lassign [$sram_root getLocation] root_x root_y
    lassign [$buffer getLocation] end_x end_y
    set rise [expr {abs($end_y - $root_y)}]
    set length [expr {$rise + abs($end_x - $root_x)}]
    set feed $root_net
    set step [expr {400 * $dbu}]
    for {set index 1} {$index * $step < $length} {incr index} {
        set along [expr {$index * $step}]
        if {$along <= $rise} {
            set x $root_x
            set y [expr {$root_y + ($end_y > $root_y ? $along : -$along)}]
        } else {
            set x [expr {$root_x + ($end_x > $root_x ? $along - $rise : $rise - $along)}]
            set y $end_y
        }
        set repeater [place_cell sg13g2_buf_8 "${name}_repeater_$index" $x $y]
        [$repeater findITerm A] connect $feed
        set feed [clock_net "${name}_repeater_${index}_net"]
        [$repeater findITerm X] connect $feed
    }
    [$buffer findITerm A] connect $feed
}
detailed_placement
estimate_parasitics -placement

proc pins_arrival {pins} {
    set latest 0.0
    foreach iterm $pins {
        set latest [expr {max($latest, [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise])}]
    }
    return $latest
}

# Slowest cell first; a cell that lands more than 30 ps late is taken out again and the next faster one tried
set delay_masters {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
set delay_cells 0
foreach entry $sram_buffers {
    lassign $entry buffer pins
    lassign [$buffer getLocation] x y
    foreach master $delay_masters {
        while {[pins_arrival $pins] < $sram_target - 0.03} {
            set input [$buffer findITerm A]
            set feed [$input getNet]
            set delay [place_cell $master "sram_clock_delay_$delay_cells" $x $y]
            set net [clock_net "sram_clock_delay_${delay_cells}_net"]
            $input disconnect
            [$delay findITerm A] connect $feed
            [$delay findITerm X] connect $net
            $input connect $net
            estimate_parasitics -placement
            if {[pins_arrival $pins] > $sram_target + 0.03} {
                $input disconnect
                odb::dbInst_destroy $delay
                odb::dbNet_destroy $net
                $input connect $feed
                estimate_parasitics -placement
                break
            }
            incr delay_cells
        }
    }
}
puts "SRAM clock delay cells: $delay_cells"
detailed_placement
estimate_parasitics -placement
foreach iterm $sram_clocks {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set arrival [get_property [get_pins $name] arrival_max_rise]
    puts [format "SRAM clock %-24s %.3f ns, %.3f ns ahead of the registers" $name $arrival [expr {$register_latency - $arrival}]]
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
# A gate and its copies near their sinks share one enable net, which then runs to every copy. One weak driver
# there missed the clock-gating check by 0.39 ns at this stage (run opened_gated). The same strong buffer takes
# each such net's gate pins.
set shared_index 0
set shared_nets {}
set shared_seen [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set net [[$inst findITerm GATE] getNet]
    if {$net eq "NULL" || [dict exists $shared_seen [$net getName]]} continue
    dict set shared_seen [$net getName] 1
    lappend shared_nets $net
}
foreach net $shared_nets {
    set gate_pins {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] ne "GATE" || [[[$iterm getInst] getMaster] getName] ne "sg13g2_slgcp_1"} continue
        lappend gate_pins [get_pins "[[$iterm getInst] getName]/GATE"]
    }
    if {[llength $gate_pins] < 2} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [pin_center $driver] x y
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $gate_pins -buffer_name "shared_enable_buffer_$shared_index" \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr shared_index
}
puts "Shared enable buffers: $shared_index"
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

source $::env(FLOW_SCRIPTS)/rebuffer_chains.tcl
for {set pass 1} {$pass <= 2 && [remove_rebuffer_chains] > 0} {incr pass} {
    repair_timing -setup -repair_tns 100 -skip_pin_swap
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
    detailed_placement
    check_placement
    report_stage "chains_$pass"
}

# REPORTS
report_clock_skew
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $::env(STAGE_DB)
