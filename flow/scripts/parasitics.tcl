# WIRE ESTIMATES
# The platform's values, with the routing layers' capacitance fitted to sign-off's extraction of the first routed
# layout (run channel_c_420): a least-squares fit of 26,660 nets' wire capacitance to their length on each layer.
# The platform gives Metal5 under half of the extracted figure, which hid the cost of long Metal5 wires around the
# SRAMs until sign-off. Sign-off extracts the slow corner at 1.12 and the fast corner at 0.88 times nominal.
source $::env(PLATFORM_DIR)/setRC.tcl
set ::corner_capacitance_scale [dict create slow 1.12 fast 0.88]
set ::layer_capacitance [dict create Metal2 1.28e-4 Metal3 1.54e-4 Metal4 1.53e-4 Metal5 1.75e-4]

# Resistance stays the platform's. With no corner named, the slow corner's values go to the only one.
set ::layer_resistance [dict create Metal2 2.53519e-3 Metal3 1.54329e-3 Metal4 6.31424e-4 Metal5 6.84051e-4]

proc apply_layer_rc {corners} {
    foreach corner [expr {[llength $corners] ? $corners : {slow}}] {
        set scale [dict get $::corner_capacitance_scale $corner]
        set where [expr {[llength $corners] ? [list -corner $corner] : {}}]
        dict for {layer capacitance} $::layer_capacitance {
            set_layer_rc -layer $layer -capacitance [expr {$capacitance * $scale}] \
                -resistance [dict get $::layer_resistance $layer] {*}$where
        }
    }
}

# Clock nets are routed on Metal4 and Metal5, and estimated at the mean of the two
proc apply_clock_wire_rc {corners} {
    foreach corner [expr {[llength $corners] ? $corners : {slow}}] {
        set scale [dict get $::corner_capacitance_scale $corner]
        set where [expr {[llength $corners] ? [list -corner $corner] : {}}]
        set capacitance [expr {([dict get $::layer_capacitance Metal4] + [dict get $::layer_capacitance Metal5]) / 2 * $scale}]
        set resistance [expr {([dict get $::layer_resistance Metal4] + [dict get $::layer_resistance Metal5]) / 2}]
        set_wire_rc -clock -resistance $resistance -capacitance $capacitance {*}$where
    }
}

# EXTRACTION
# extract_parasitics alone leaves the timer without wire parasitics on most nets: only a SPEF read back annotates
# them. Each corner reads a copy whose capacitance unit carries the corner's scale.
proc extract_corners {spef corners} {
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner [expr {[llength $corners] ? $corners : {slow}}] {
        set scaled "[file rootname $spef]_$corner.spef"
        scale_spef $spef $scaled [dict get $::corner_capacitance_scale $corner]
        if {[llength $corners]} {
            read_spef -corner $corner $scaled
        } else {
            read_spef $scaled
        }
    }
}

proc scale_spef {source target scale} {
    set input [open $source]
    set output [open $target w]
    set found 0
    while {[gets $input line] >= 0} {
        if {[regexp {^\*C_UNIT 1 PF} $line]} {
            puts $output "*C_UNIT $scale PF"
            set found 1
            break
        }
        puts $output $line
    }
    if {!$found} {
        error "$source has no *C_UNIT 1 PF line"
    }
    fcopy $input $output
    close $input
    close $output
}

# Extraction rewrites the stored wires and drops the router's patches, after which a detailed route in the same
# session reads 555,153 violations. A session that routes again extracts in a child process from its written
# database and reads the corners' SPEF back.
proc extract_in_child {db spef corners} {
    set ::env(EXTRACT_DB) $db
    set ::env(EXTRACT_SPEF) $spef
    set ::env(EXTRACT_CORNERS) $corners
    exec openroad -no_init -no_splash -threads [sta::thread_count] -exit $::env(FLOW_SCRIPTS)/extract.tcl \
        > [file rootname $spef]_extract.log 2>@1
    foreach corner [expr {[llength $corners] ? $corners : {slow}}] {
        set scaled "[file rootname $spef]_$corner.spef"
        if {[llength $corners]} {
            read_spef -corner $corner $scaled
        } else {
            read_spef $scaled
        }
    }
}
