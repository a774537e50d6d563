set idle_limit 0.15

# TYPICAL CORNER
foreach lib $::env(TYP_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(IDLE_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(IDLE_SPEF)
set_propagated_clock [all_clocks]

# WINDOW ACTIVITY
# Each window's VCD must give every leaf pin its own activity. A pin that one read misses keeps the previous
# window's activity, or else OpenSTA's propagated estimate, as the synthesized cells did while the simulator left
# their underscore names out of the trace. The counts of report_activity_annotation add up over both reads, so
# each read is held to its own count.
proc read_window {window vcd} {
    # with_output_to_variable catches errors, so a failed read shows as a missing count
    set result [with_output_to_variable message [list read_vcd -scope $::env(IDLE_SCOPE) $vcd]]
    if {![regexp {Annotated (\d+) pin activities} $message -> read_count]} {
        error "$window: no annotation count from reading $vcd: $result"
    }
    with_output_to_variable report {report_activity_annotation -report_unannotated}
    if {![regexp -line {^unannotated\s+(\d+)$} $report -> unannotated]} {
        error "$window: no annotation summary after reading $vcd"
    }
    set pin_count 0
    foreach {line origin count} [regexp -all -inline -line {^(\w+)\s+(\d+)$} $report] {
        incr pin_count $count
    }
    if {$read_count == 0} {
        error "$window: no pin of $vcd lies under scope $::env(IDLE_SCOPE)"
    }
    if {$unannotated > 0} {
        set pins {}
        foreach {line pin} [lrange [regexp -all -inline -line {^ (\S+)$} $report] 0 9] {
            lappend pins $pin
        }
        error "$window: $unannotated pins have no activity in $vcd, such as [join $pins {, }]"
    }
    if {$read_count != $pin_count} {
        error "$window: $vcd gives activity to $read_count of $pin_count pins, and the rest keep the previous window's"
    }
    puts "$window: $read_count of $pin_count pins annotated from $vcd"
}

proc port_activity {window port} {
    lassign [get_property [get_ports $port] activity] density duty origin
    if {$origin ne "vcd"} {
        error "$window: $port has $origin activity, not the VCD's"
    }
    return [list $density $duty]
}

# Resets stay released through both windows. The duty also shows that OpenSTA measured the window from its
# first timestamp, since a VCD timed from zero reads a lower duty.
proc check_window {window} {
    foreach port {core_rst_n ring_rst_n} {
        lassign [port_activity $window $port] density duty
        if {$duty < 0.999} {
            error "$window: $port is high for only [format %.3f $duty] of the window"
        }
    }
    foreach port {mac_tvalid sch_grant_valid mod_valid} {
        lassign [port_activity $window $port] density duty
        set busy($port) $duty
        if {$window eq "idle" && ($density > 0 || $duty > 0)} {
            error "idle: $port is asserted for [format %.3f $duty] of the window"
        }
        if {$window eq "load" && $duty == 0} {
            error "load: $port is never asserted"
        }
    }
    if {$window eq "load"} {
        puts [format "load: valid for %.3f (mac_tvalid), %.3f (sch_grant_valid), %.3f (mod_valid) of the window" \
            $busy(mac_tvalid) $busy(sch_grant_valid) $busy(mod_valid)]
    }
}

# Standard-cell power is the design's total less its macros
proc cell_power {vcd} {
    set report [file rootname $vcd].power.json
    report_power -format json > $report
    set stream [open $report]
    set text [read $stream]
    close $stream
    foreach group {Macro Pad Total} {
        if {![regexp "\"$group\": \{\[^\}\]*\"total\": (\[-0-9.e+\]+)" $text -> value($group)]} {
            error "no $group power in $report"
        }
    }
    return [expr {$value(Total) - $value(Macro) - $value(Pad)}]
}

if {[file normalize $::env(LOAD_VCD)] eq [file normalize $::env(IDLE_VCD)]} {
    error "the load and idle windows name the same VCD, $::env(LOAD_VCD)"
}
foreach window {load idle} {
    set vcd $::env([string toupper $window]_VCD)
    read_window $window $vcd
    check_window $window
    set power($window) [cell_power $vcd]
}

if {$power(load) <= 0} {
    error "no standard-cell power under load"
}
set ratio [expr {$power(idle) / $power(load)}]
puts [format "standard-cell power: load %.3f mW (%s), idle %.3f mW (%s), idle/load %.1f%% (limit %.0f%%)" \
    [expr {$power(load) * 1e3}] [file tail $::env(LOAD_VCD)] [expr {$power(idle) * 1e3}] [file tail $::env(IDLE_VCD)] \
    [expr {$ratio * 100}] [expr {$idle_limit * 100}]]
if {$ratio > $idle_limit} {
    puts "IDLE POWER FAIL"
    exit 1
}
puts "IDLE POWER PASS"
