set insertion_limit 2.7
set skew_limit 0.6

# SLOW CORNER ONLY
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(FLOW_SCRIPTS)/parasitics.tcl
apply_layer_rc {}
set block [ord::get_db_block]

# PARASITICS
# A routed database is extracted, a placed one estimated from placement
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_corners [file rootname $::env(CHECK_DB)]_clock_check.spef {}
    puts "parasitics: extracted, slow corner"
} else {
    apply_clock_wire_rc {}
    estimate_parasitics -placement
    puts "parasitics: estimated from placement"
}

# SINKS
set sinks {}
foreach pin [get_pins -of_objects [all_registers -clock core_clk -cells] -filter "direction == input"] {
    if {[get_property $pin is_register_clock]} {
        lappend sinks [get_full_name $pin]
    }
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $sinks] == 0} {
    error "no core_clk sink found"
}

# LATENCIES
set latencies {}
foreach name $sinks {
    set pin [get_pins $name]
    if {![get_property [get_clocks core_clk] is_propagated]} {
        error "core_clk is not propagated"
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
        error "no clock arrival at $name"
    }
    lappend latencies [list $name $arrival]
}
set latencies [lsort -real -index 1 $latencies]
set earliest [lindex $latencies 0]
set latest [lindex $latencies end]
set insertion [lindex $latest 1]
set skew [expr {[lindex $latest 1] - [lindex $earliest 1]}]
set sum 0.0
foreach entry $latencies {
    set sum [expr {$sum + [lindex $entry 1]}]
}

puts [format "core_clk sinks %d, latency min %.3f mean %.3f max %.3f ns" [llength $latencies] \
    [lindex $earliest 1] [expr {$sum / [llength $latencies]}] $insertion]
puts [format "earliest %s %.3f, latest %s %.3f" {*}$earliest {*}$latest]
puts [format "%-4s insertion delay %.3f ns (limit %.1f)" [expr {$insertion <= $insertion_limit ? "PASS" : "FAIL"}] $insertion $insertion_limit]
puts [format "%-4s skew %.3f ns (limit %.1f)" [expr {$skew <= $skew_limit ? "PASS" : "FAIL"}] $skew $skew_limit]
if {$insertion > $insertion_limit || $skew > $skew_limit} {
    puts "CLOCK TREE FAIL"
    exit 1
}
puts "CLOCK TREE PASS"
