# ======================================================================
# pins.tcl   top pin sides, taken from the lanes' placement
# ======================================================================

set pin_block [ord::get_db_block]

# Spine and south channel from the lanes' boxes
set lane_boxes {}
foreach inst [$pin_block getInsts] {
    if {[[$inst getMaster] getName] ne "dcmp_lane"} continue
    set box [$inst getBBox]
    lappend lane_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set die [$pin_block getDieArea]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set spine_bottom [$die yMin]
set spine_top    [$die yMax]
set channel_west [$die xMin]
set channel_east [$die xMax]
foreach box $lane_boxes {
    lassign $box x0 y0 x1 y1
    if {$y1 <= $middle_y} {
        set spine_bottom [expr {max($spine_bottom, $y1)}]
        if {$x1 <= $middle_x} { set channel_west [expr {max($channel_west, $x1)}] }
        if {$x0 >= $middle_x} { set channel_east [expr {min($channel_east, $x0)}] }
    } else {
        set spine_top [expr {min($spine_top, $y0)}]
    }
}

# Keep pins half a micron clear of the lane corners
set clearance [ord::microns_to_dbu 0.5]
set spine_range   [format "%.3f-%.3f" [ord::dbu_to_microns [expr {$spine_bottom + $clearance}]] \
                                      [ord::dbu_to_microns [expr {$spine_top - $clearance}]]]
set channel_range [format "%.3f-%.3f" [ord::dbu_to_microns [expr {$channel_west + $clearance}]] \
                                      [ord::dbu_to_microns [expr {$channel_east - $clearance}]]]

set host_pins   {}
set memory_pins {}
set south_pins  {}
foreach bterm [$pin_block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {[string match host_* $name]} {
        lappend host_pins $name
    } elseif {[string match mem_* $name]} {
        lappend memory_pins $name
    } else {
        lappend south_pins $name
    }
}

# Host west, memory east, both on the spine; register port, clocks,
# resets and scan south, in the channel between the south lanes
set_io_pin_constraint -pin_names $host_pins   -region left:$spine_range
set_io_pin_constraint -pin_names $memory_pins -region right:$spine_range
set_io_pin_constraint -pin_names $south_pins  -region bottom:$channel_range

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7}
