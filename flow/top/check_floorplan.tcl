# ======================================================================
# check_floorplan.tcl   top floorplan held to its targets
# ======================================================================

read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set failures 0

proc report_item {ok item detail} {
    global failures
    if {$ok} {
        puts "check_floorplan: pass $item ($detail)"
    } else {
        puts "check_floorplan: FAIL $item ($detail)"
        incr failures
    }
}

proc microns {dbu} {
    return [format %.3f [ord::dbu_to_microns $dbu]]
}

# Pins of an instance as {name layer xMin yMin xMax yMax}, in the top's
# coordinates. Each pin's box is the union of its shapes.
proc pin_shapes {inst sig_type} {
    set shapes {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne $sig_type} continue
        set geometry [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
        set box [$iterm getBBox]
        lappend shapes [list [$mterm getName] [[$geometry getTechLayer] getName] \
                            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $shapes
}

# ----------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------

set max_channel  [ord::microns_to_dbu 12.0]
set macro_halo   [ord::microns_to_dbu 2.0]
set edge_reach   [ord::microns_to_dbu 1.0]

# Routing layers come from the specification's limits file
set limits_file [file join [file dirname [info script]] .. .. signoff dcmp.limits.toml]
set limits [read [open $limits_file]]
if {![regexp {\ntop_layer\s*=\s*"(\w+)"} $limits -> signal_top] ||
    ![regexp {\ntop_supply_layer\s*=\s*"(\w+)"} $limits -> supply_top]} {
    error "check_floorplan: no routing layers in $limits_file"
}

# ----------------------------------------------------------------------
# Blocks
# ----------------------------------------------------------------------

set lanes {}
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    if {[$master getName] eq "dcmp_lane"} {
        lappend lanes $inst
    } else {
        lappend srams $inst
    }
}
report_item [expr {[llength $lanes] == 4}] lanes "[llength $lanes] dcmp_lane instances"
report_item [expr {[llength $srams] == 10}] srams "[llength $srams] SRAM instances"
if {[llength $lanes] != 4} {
    puts "check_floorplan: FAIL, $failures items"
    exit 1
}

# The spine lies between the north and south lanes
set die [$block getDieArea]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set north {}
set south {}
foreach inst $lanes {
    set box [$inst getBBox]
    if {[$box yMin] >= $middle_y} { lappend north $inst } else { lappend south $inst }
}
report_item [expr {[llength $north] == 2 && [llength $south] == 2}] lane_rows \
    "[llength $north] north, [llength $south] south"

set spine_bottom [$die yMin]
set spine_top    [$die yMax]
foreach inst $south { set spine_bottom [expr {max($spine_bottom, [[$inst getBBox] yMax])}] }
foreach inst $north { set spine_top    [expr {min($spine_top,    [[$inst getBBox] yMin])}] }
report_item [expr {$spine_top > $spine_bottom}] spine \
    "[microns $spine_bottom] to [microns $spine_top] um, [microns [expr {$spine_top - $spine_bottom}]] um high"

# ----------------------------------------------------------------------
# Lane orientation and pin edges
# ----------------------------------------------------------------------

foreach inst $lanes {
    set name [$inst getName]
    set box [$inst getBBox]
    set is_north [expr {[lsearch $north $inst] >= 0}]
    set expected [expr {$is_north ? "R0" : "MX"}]
    report_item [expr {[$inst getOrient] eq $expected}] orientation/$name \
        "[$inst getOrient], expected $expected"

    # Every signal pin must lie on the edge against the spine
    set edge_y [expr {$is_north ? [$box yMin] : [$box yMax]}]
    set astray {}
    foreach shape [pin_shapes $inst SIGNAL] {
        lassign $shape pin layer x0 y0 x1 y1
        if {abs(($y0 + $y1) / 2 - $edge_y) > $edge_reach} {
            lappend astray $pin
        }
    }
    report_item [expr {![llength $astray]}] pin_edge/$name \
        "[llength $astray] pins off the spine edge[expr {[llength $astray] ? ", first [lindex $astray 0]" : ""}]"
}

# ----------------------------------------------------------------------
# Channels between lanes
# ----------------------------------------------------------------------

foreach row {north south} {
    set boxes [lsort -integer -index 0 [lmap inst [set $row] {
        set box [$inst getBBox]
        list [$box xMin] [$box xMax]
    }]]
    set gap [expr {[lindex $boxes 1 0] - [lindex $boxes 0 1]}]
    report_item [expr {$gap > 0 && $gap <= $max_channel}] channel/$row "[microns $gap] um, at most 12"
}

# ----------------------------------------------------------------------
# Macro halos, overlaps and pin faces
# ----------------------------------------------------------------------

set blocks [concat $lanes $srams]
foreach inst $blocks {
    set box [$inst getBBox]
    lappend halo_boxes [list [$inst getName] \
        [expr {[$box xMin] - $macro_halo}] [expr {[$box yMin] - $macro_halo}] \
        [expr {[$box xMax] + $macro_halo}] [expr {[$box yMax] + $macro_halo}]]
}

# Blocks may meet halo to halo, never overlap
set overlaps {}
foreach first $blocks {
    foreach second $blocks {
        if {$first eq $second} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend overlaps "[$first getName]/[$second getName]"
        }
    }
}
report_item [expr {![llength $overlaps]}] block_overlap "[llength $overlaps] overlapping pairs"

# No standard cell inside a block's 2 um halo
set intruders {}
set checked 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    incr checked
    set box [$inst getBBox]
    foreach halo $halo_boxes {
        lassign $halo name x0 y0 x1 y1
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
            lappend intruders "[$inst getName] in $name"
            break
        }
    }
}
report_item [expr {![llength $intruders]}] halos \
    "$checked cells, [llength $intruders] inside a halo[expr {[llength $intruders] ? ", first [lindex $intruders 0]" : ""}]"

# Spine SRAMs face the middle of the spine
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
foreach inst $srams {
    set box [$inst getBBox]
    set pins [pin_shapes $inst SIGNAL]
    set pin_y 0
    foreach shape $pins { set pin_y [expr {$pin_y + ([lindex $shape 3] + [lindex $shape 5]) / 2}] }
    set pin_y [expr {$pin_y / max(1, [llength $pins])}]
    set inside [expr {[$box yMin] >= $spine_bottom && [$box yMax] <= $spine_top}]
    set toward [expr {([$box yMin] + [$box yMax]) / 2 < $spine_middle ? $pin_y >= [$box yMax] - $edge_reach
                                                                     : $pin_y <= [$box yMin] + $edge_reach}]
    report_item [expr {$inside && $toward}] pin_face/[$inst getName] \
        "[$inst getOrient], pins at y [microns $pin_y], spine middle [microns $spine_middle]"
}

# Block signal pins sit on the top's routing tracks
foreach inst $blocks {
    set off_track {}
    foreach shape [pin_shapes $inst SIGNAL] {
        lassign $shape pin layer_name x0 y0 x1 y1
        if {$layer_name ni {M3 M4 M5 M6 M7}} continue
        set layer [$tech findLayer $layer_name]
        set grid [$block findTrackGrid $layer]
        if {[$layer getDirection] eq "VERTICAL"} {
            set coordinates [$grid getGridX]
            set centre [expr {($x0 + $x1) / 2}]
        } else {
            set coordinates [$grid getGridY]
            set centre [expr {($y0 + $y1) / 2}]
        }
        set origin [lindex $coordinates 0]
        set pitch [expr {[lindex $coordinates 1] - $origin}]
        if {($centre - $origin) % $pitch != 0} {
            lappend off_track "$pin on $layer_name"
        }
    }
    report_item [expr {![llength $off_track]}] on_track/[$inst getName] \
        "[llength $off_track] pins off track[expr {[llength $off_track] ? ", first [lindex $off_track 0]" : ""}]"
}

# ----------------------------------------------------------------------
# Top pins
# ----------------------------------------------------------------------

set channel_west [$die xMin]
set channel_east [$die xMax]
foreach inst $south {
    set box [$inst getBBox]
    if {[$box xMax] <= $middle_x} { set channel_west [expr {max($channel_west, [$box xMax])}] }
    if {[$box xMin] >= $middle_x} { set channel_east [expr {min($channel_east, [$box xMin])}] }
}

set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            incr counted
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set on_spine [expr {$y > $spine_bottom && $y < $spine_top}]
            if {[string match host_* $name]} {
                set ok [expr {[$box xMin] == [$die xMin] && $on_spine}]
            } elseif {[string match mem_* $name]} {
                set ok [expr {[$box xMax] == [$die xMax] && $on_spine}]
            } else {
                set ok [expr {[$box yMin] == [$die yMin] && $x > $channel_west && $x < $channel_east}]
            }
            if {!$ok} {
                lappend misplaced "$name at ([microns $x], [microns $y])"
            }
            if {[[$box getTechLayer] getRoutingLevel] > [[$tech findLayer $signal_top] getRoutingLevel]} {
                lappend misplaced "$name on [[$box getTechLayer] getName]"
            }
        }
    }
}
report_item [expr {$counted > 0 && ![llength $misplaced]}] pin_sides \
    "$counted pins, [llength $misplaced] misplaced[expr {[llength $misplaced] ? ", first [lindex $misplaced 0]" : ""}]"

# ----------------------------------------------------------------------
# Routing and supply layers
# ----------------------------------------------------------------------

set flow_top [expr {[info exists ::env(MAX_ROUTING_LAYER)] ? $::env(MAX_ROUTING_LAYER) : ""}]
report_item [expr {$flow_top eq $signal_top}] signal_layers "flow routes to '$flow_top', limit $signal_top"

# Supply straps: M1 and M2 rails, M8 and M9 mesh. Via stacks leave short
# landing pads on the layers between, which are not straps.
set strap_length [ord::microns_to_dbu 5.0]
set supply_layers {}
set stray_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            if {max([$wire getDX], [$wire getDY]) < $strap_length} continue
            set layer_name [[$wire getTechLayer] getName]
            if {$layer_name ni $supply_layers} { lappend supply_layers $layer_name }
        }
    }
}
foreach layer_name $supply_layers {
    if {$layer_name ni [list M1 M2 M8 $supply_top]} { lappend stray_layers $layer_name }
}
set has_mesh [expr {"M8" in $supply_layers && $supply_top in $supply_layers}]
report_item [expr {$has_mesh && ![llength $stray_layers]}] supply_layers \
    "straps on [lsort $supply_layers][expr {[llength $stray_layers] ? ", not allowed: $stray_layers" : ""}]"

set supply_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer_name [[$box getTechLayer] getName]
            if {$layer_name ni $supply_pins} { lappend supply_pins $layer_name }
        }
    }
}
report_item [expr {$supply_pins eq [list $supply_top]}] supply_pins "supply pins on [lsort $supply_pins]"

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

if {$failures} {
    puts "check_floorplan: FAIL, $failures items"
    exit 1
}
puts "check_floorplan: PASS"
