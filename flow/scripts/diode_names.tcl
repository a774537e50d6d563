# DIODE NAMES
# repair_antennas names its diodes ANTENNA_<n> from a counter that starts at the first free n and then counts on
# without looking, and it crashes on the name that it finds taken (odb returns no instance, and its diode placement
# reads it). A routed ECO that sweeps dead logic takes the diodes on dead nets with it, which leaves gaps in the
# numbering: the ECO 1 patch of run release_eco1 (attempt 7) crashed the antenna pass twice this way. The diodes
# above each gap are renamed down into it, the highest first, so that ANTENNA_1 to ANTENNA_<count> are taken and
# every name after them is free. Each rename is one diode under a new name.
proc close_diode_gaps {} {
    set block [ord::get_db_block]
    set numbers {}
    foreach inst [$block getInsts] {
        if {[regexp {^ANTENNA_([0-9]+)$} [$inst getName] -> number]} {
            lappend numbers $number
        }
    }
    set numbers [lsort -integer $numbers]
    set taken [dict create]
    foreach number $numbers {
        dict set taken $number 1
    }
    set renamed 0
    set next 1
    while {[llength $numbers] > 0} {
        while {[dict exists $taken $next]} {
            incr next
        }
        set highest [lindex $numbers end]
        if {$highest < $next} {
            break
        }
        set inst [$block findInst "ANTENNA_$highest"]
        if {![$inst rename "ANTENNA_$next"]} {
            error "cannot rename ANTENNA_$highest to ANTENNA_$next"
        }
        dict unset taken $highest
        dict set taken $next 1
        set numbers [lrange $numbers 0 end-1]
        incr renamed
    }
    puts "Diode names: [dict size $taken] diodes, $renamed renamed into gaps"
    return $renamed
}
