source $::env(FLOW_SCRIPTS)/libraries.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# ABC BUFFERS
# ABC's buffers go now, and repair_design buffers from placed wire lengths later
remove_buffers

# MACROS BY MASTER
set frame_buffer {}
set store {}
set descriptor {}
set profile {}
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + $area}]
        continue
    }
    set macro_area [expr {$macro_area + $area}]
    switch -glob [$master getName] {
        RM_IHPSG13_2P_512x32_* {lappend frame_buffer $inst}
        RM_IHPSG13_1P_512x64_* {lappend store $inst}
        RM_IHPSG13_1P_256x32_* {lappend descriptor $inst}
        RM_IHPSG13_1P_256x16_* {lappend profile $inst}
        default {error "unexpected macro [$inst getName] of [$master getName]"}
    }
}
proc by_name {insts} {
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts]
}
set frame_buffer [by_name $frame_buffer]
set store [by_name $store]
if {[llength $frame_buffer] != 4 || [llength $store] != 2 || [llength $descriptor] != 1 || [llength $profile] != 1} {
    error "expected four frame buffer, two store, one descriptor and one profile macro"
}
puts [format "standard cells %.0f um2, macros %.0f um2" $cell_area $macro_area]

# CORE AND DIE
set site_width 0.48
set row_height 3.78
set core_width [expr {round($::env(CORE_WIDTH) / $site_width) * $site_width}]
set core_height [expr {round($::env(CORE_HEIGHT) / $row_height) * $row_height}]
set margin_x [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 [expr {$core_x1 + $margin_x}] [expr {$core_y1 + $margin_y}]] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
puts [format "core %.2f x %.2f um" $core_width $core_height]

# ROUTING TRACKS
# Tracks on the cells' own grid, 0.48 um across and 0.42 um up, in place of the platform's offsets
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# MACRO PLACEMENT
proc place_sram {inst x y orient} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set x [expr {round($x / 0.48) * 0.48}]
    set y [expr {round($y / 3.78) * 3.78}]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    puts [format "%-14s %-34s %2s at %8.2f %8.2f" [$inst getName] [[$inst getMaster] getName] $orient $x $y]
}
proc height_of {inst} {
    return [microns [[$inst getMaster] getHeight]]
}
proc width_of {inst} {
    return [microns [[$inst getMaster] getWidth]]
}
set halo $::env(MACRO_HALO)

# Frame buffer column, pins facing channels A and B
lassign $frame_buffer fb0 fb1 fb2 fb3
set fb_height [height_of $fb0]
set fb_width [width_of $fb0]
set back_gap [expr {2 * $halo}]
set column_height [expr {4 * $fb_height + $::env(CHANNEL_A_HEIGHT) + $::env(CHANNEL_B_HEIGHT) + $back_gap}]
if {$column_height > $core_height} {
    error "frame buffer column needs [format %.0f $column_height] um, core is [format %.0f $core_height] um"
}
set fb_x [expr {$core_x0 + $::env(WEST_STRIP_WIDTH)}]
set top [expr {$core_y1 - ($core_height - $column_height) / 2}]
set fb0_y [expr {$top - $fb_height}]
set fb1_y [expr {$fb0_y - $::env(CHANNEL_A_HEIGHT) - $fb_height}]
set fb2_y [expr {$fb1_y - $back_gap - $fb_height}]
set fb3_y [expr {$fb2_y - $::env(CHANNEL_B_HEIGHT) - $fb_height}]
place_sram $fb0 $fb_x $fb0_y R0
place_sram $fb1 $fb_x $fb1_y MX
place_sram $fb2 $fb_x $fb2_y R0
place_sram $fb3 $fb_x $fb3_y MX

# Retransmit column on the east edge, pins facing channel C at mid height
lassign $store rt0 rt1
set rt_height [height_of $rt0]
set rt_width [width_of $rt0]
set rt_x [expr {$core_x1 - $rt_width}]
set middle [expr {($core_y0 + $core_y1) / 2}]
set channel_c_y0 [expr {$middle - $::env(CHANNEL_C_HEIGHT) / 2.0}]
set channel_c_y1 [expr {$middle + $::env(CHANNEL_C_HEIGHT) / 2.0}]
place_sram $rt0 $rt_x $channel_c_y1 R0
place_sram $rt1 $rt_x [expr {$channel_c_y0 - $rt_height}] MX
set descriptor_inst [lindex $descriptor 0]
place_sram $descriptor_inst $rt_x [expr {$core_y1 - [height_of $descriptor_inst]}] R0

# Profile memory on the south edge of the centre band, pins facing north
set band_x0 [expr {$fb_x + $fb_width}]
set band_x1 $rt_x
if {$band_x1 - $band_x0 < $::env(CENTRE_BAND_WIDTH)} {
    error "centre band is [format %.0f [expr {$band_x1 - $band_x0}]] um, less than $::env(CENTRE_BAND_WIDTH)"
}
set die_x1 [expr {$core_x1 + $margin_x}]
set centre_x [expr {round($die_x1 / 2 / 0.48) * 0.48}]

# The south pins need open rows above them: with the macro under them, their nets could leave only on Metal5
# and global routing overflowed there. The macro therefore sits east of the pin span.
set south_pins_x0 [expr {$centre_x - $::env(SOUTH_PINS_WEST)}]
set south_pins_x1 [expr {$centre_x + $::env(SOUTH_PINS_EAST)}]
set profile_inst [lindex $profile 0]
set profile_width [width_of $profile_inst]
set profile_x [expr {$south_pins_x1 + $halo + 10}]
if {$profile_x + $profile_width > $band_x1} {
    error "profile macro does not fit between the south pins and the retransmit column"
}
place_sram $profile_inst $profile_x $core_y0 MX

# KEEP-OUTS
# Rows are cut around every macro, so no cell sits within the halo
cut_rows -halo_width_x $halo -halo_width_y $halo

# The SRAMs block Metal1 to Metal4, so no signal crosses one upright. Behind a macro's back, where no pin faces,
# cells would talk to the rest only round the macro's end: nets of 1.3 mm for 0.3 mm and clock leaves of
# 0.34 pF were seen there (run channel_c_420). Those bands get placement blockages. Between rt0 and rtdesc a
# strip under rtdesc's pins stays open for its pin logic.
proc block_band {x0 y0 x1 y1} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    if {$x1 <= $x0 || $y1 <= $y0} return
    odb::dbBlockage_create [ord::get_db_block] [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    puts [format "Placement blockage %.0f %.0f %.0f %.0f" $x0 $y0 $x1 $y1]
}
set rt1_y [expr {$channel_c_y0 - $rt_height}]
set rt0_top [expr {$channel_c_y1 + $rt_height}]
set descriptor_y [expr {$core_y1 - [height_of $descriptor_inst]}]
set descriptor_strip [expr {$descriptor_y - $::env(DESCRIPTOR_STRIP_HEIGHT)}]
block_band $rt_x $core_y0 $core_x1 [expr {$rt1_y - $halo}]
block_band $rt_x [expr {$rt0_top + $halo}] $core_x1 $descriptor_strip
block_band [expr {$rt_x + [width_of $descriptor_inst] + $halo}] $descriptor_strip $core_x1 $core_y1
block_band $fb_x [expr {$top + $halo}] [expr {$fb_x + $fb_width}] $core_y1
block_band $fb_x $core_y0 [expr {$fb_x + $fb_width}] [expr {$fb3_y - $halo}]

# PINS
proc ports_matching {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return $names
}
place_pin -pin_name core_clk -layer Metal2 -location [list $centre_x 1.0] -pin_size {0.2 2.0}

set mac_y0 [expr {$fb3_y + $fb_height}]
set mac_y1 $fb0_y
set_io_pin_constraint -pin_names [ports_matching mac_*] -region left:[format %.2f-%.2f $mac_y0 $mac_y1]
set_io_pin_constraint -pin_names [ports_matching sch_*] -region left:[format %.2f-%.2f [expr {$core_y0 + 20}] [expr {$mac_y0 - 10}]]
set_io_pin_constraint -pin_names [ports_matching mod_*] -region right:[format %.2f-%.2f $channel_c_y0 $channel_c_y1]
set_io_pin_constraint -pin_names [ports_matching ring_*] -region bottom:[format %.2f-%.2f $south_pins_x0 [expr {$centre_x - 5}]]
set test_ports [concat core_rst_n scan_en test_mode [ports_matching scan_in*] [ports_matching scan_out*]]
set_io_pin_constraint -pin_names $test_ports -region bottom:[format %.2f-%.2f [expr {$centre_x + 5}] $south_pins_x1]
place_pins -hor_layers Metal3 -ver_layers Metal2 -corner_avoidance 20 -min_distance 2

write_db $::env(STAGE_DB)
