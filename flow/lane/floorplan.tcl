# ======================================================================
# floorplan.tcl   lane outline, register file columns, pins, taps
# ======================================================================

source $::env(COMMON_DIR)/open_stage.tcl

# Scan flops are larger than plain ones, so they are swapped in before the
# outline is sized.
source $::env(COMMON_DIR)/scan_swap.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------

set target_utilization 0.53
set utilization_limit  0.56
set row_height         0.270
set site_width         0.054
set halo               2.0
set macro_gap          2.0
set south_rows         10
set edge_margin        1.08

set macros {}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_width  [expr {[$master getWidth]  / double($dbu)}]
        set macro_height [expr {[$master getHeight] / double($dbu)}]
    }
    set cell_area [expr {$cell_area + $area}]
}
if {[llength $macros] != 6} {
    error "floorplan: expected six register file macros, found [llength $macros]"
}

# The columns set the height: rows at the pin edge, a halo, three macros
# with one halo between each pair, and the north macro against the core edge.
set column_height [expr {3 * $macro_height + 2 * $macro_gap}]
set core_height   [expr {$south_rows * $row_height + $halo + $column_height}]
set core_height   [expr {ceil($core_height / $row_height) * $row_height}]

# The width is frozen at release 1.0.2's, which followed from the area at
# the starting utilization, since the top's frozen floorplan is built around
# the lane. Cells that grow raise the starting utilization instead.
set frozen_core_width 181.494
set sized_width [expr {$cell_area / $target_utilization / $core_height}]
set core_width  $frozen_core_width
set starting_utilization [expr {$cell_area / ($core_width * $core_height)}]
puts [format "floorplan: width at %.0f%% would be %.3f um, frozen at %.3f um, starting utilization %.1f%%" \
    [expr {100 * $target_utilization}] $sized_width $core_width [expr {100 * $starting_utilization}]]
if {$starting_utilization > $utilization_limit} {
    error [format "floorplan: starting utilization %.1f%% above %.0f%% in the frozen outline" \
        [expr {100 * $starting_utilization}] [expr {100 * $utilization_limit}]]
}

set die_width  [expr {$core_width + 2 * $edge_margin}]
set die_height [expr {$core_height + 2 * $edge_margin}]
puts [format "floorplan: cells and macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
    $cell_area $core_width $core_height $die_width $die_height]

initialize_floorplan \
    -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $edge_margin $edge_margin [expr {$edge_margin + $core_width}] [expr {$edge_margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------
# Register file columns
# ----------------------------------------------------------------------

# Pins of fakeregfile_64x64 sit on its west edge on M4. The west column is
# mirrored (MY) so that both columns face the logic between them. From the
# pin edge northward each column holds an input buffer bank, then two
# history banks: banks 0 and 2 west, banks 1 and 3 east, so that the two
# words of every window write fall in opposite columns.
proc macro_role {name} {
    if {[regexp {input_buffer\\?\.u_bank_(even|odd)\\?\.} $name -> parity]} {
        return [list [expr {$parity eq "even" ? "west" : "east"}] 0]
    }
    if {[regexp {u_history\\?\.g_bank\\?\[(\d)\\?\]\\?\.} $name -> bank]} {
        return [list [expr {$bank % 2 == 0 ? "west" : "east"}] [expr {1 + $bank / 2}]]
    }
    error "floorplan: register file $name is neither an input buffer bank nor a history bank"
}

set core [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]

# With the macro origin on a multiple of 0.048 um, the M4 pitch, every
# macro pin centre lands on an M4 track.
set track_pitch 0.048
set placed {}
foreach inst $macros {
    set name [$inst getName]
    lassign [macro_role $name] side stack
    if {[dict exists $placed $side,$stack]} {
        error "floorplan: $name and [dict get $placed $side,$stack] both map to the $side column, position $stack"
    }
    dict set placed $side,$stack $name

    set y [expr {$core_bottom + $south_rows * $row_height + $halo + $stack * ($macro_height + $macro_gap)}]
    set y [expr {ceil($y / $track_pitch) * $track_pitch}]
    if {$side eq "west"} {
        set x $core_left
        set orientation MY
    } else {
        set x [expr {$core_right - $macro_width}]
        set orientation R0
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    puts [format "floorplan: %-40s %s column, position %d, %s at (%.3f, %.3f)" $name $side $stack $orientation $x $y]
}

# Keep-outs: the halo is kept on each macro, and tapcell cuts the rows
# back to it below.
set margin [expr {round($halo * $dbu)}]
foreach inst $macros {
    odb::dbBox_create $inst $margin $margin $margin $margin
}

# ----------------------------------------------------------------------
# Pins on the south edge
# ----------------------------------------------------------------------

# Every signal pin faces the spine. Drain pins go west, toward the top's
# return buffer, input beats east, toward fetch and steering.
set pin_groups {
    drain_data drain_valid drain_line drain_pair drain_last drain_error drain_phase drain_free
    stat_copy_window stat_error stat_decode_cycles stat_done
    cmd_valid cmd_ready cmd_length cmd_skip cmd_raw cmd_error cmd_first
    clk rst_n scan_en scan_in scan_out
    in_valid in_ready in_credit in_data
}
set pin_pitch [expr {2 * $track_pitch}]
set group_gap [expr {4 * $track_pitch}]

set ordered {}
foreach group $pin_groups {
    set bits {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {$name eq $group} {
            lappend bits [list 0 $name]
        } elseif {[regexp {^(\w+)\[(\d+)\]$} $name -> base index] && $base eq $group} {
            lappend bits [list $index $name]
        }
    }
    if {![llength $bits]} {
        error "floorplan: no port matches pin group $group"
    }
    lappend ordered [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

set signal_count 0
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
        incr signal_count
    }
}
set ordered_count [llength [concat {*}$ordered]]
if {$ordered_count != $signal_count} {
    error "floorplan: pin groups hold $ordered_count ports, the lane has $signal_count"
}

set span [expr {($ordered_count - 1) * $pin_pitch + ([llength $ordered] - 1) * $group_gap}]
set free_left  [expr {$core_left + $macro_width + $halo}]
set free_right [expr {$core_right - $macro_width - $halo}]
if {$span > $free_right - $free_left} {
    error [format "floorplan: pins need %.2f um of the south edge, %.2f um is free between the columns" \
        $span [expr {$free_right - $free_left}]]
}
set x [expr {($free_left + $free_right - $span) / 2}]
set x [expr {round(($x - 0.012) / $track_pitch) * $track_pitch + 0.012}]

foreach group $ordered {
    foreach name $group {
        place_pin -pin_name $name -layer M5 -location [list $x 0] -pin_size {0.024 0.240} \
            -force_to_die_boundary -placed_status
        set x [expr {$x + $pin_pitch}]
    }
    set x [expr {$x - $pin_pitch + $group_gap}]
}
puts [format "floorplan: %d pins on the south edge over %.2f um" $ordered_count $span]

# ----------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------

set tap_master [lindex [lmap flavour $::env(FLOW_VTS) {string cat TAPCELL_ASAP7_75t_ $flavour}] 0]
tapcell \
    -distance 25 \
    -tapcell_master $tap_master \
    -endcap_master $tap_master \
    -halo_width_x $halo \
    -halo_width_y $halo

# ----------------------------------------------------------------------
# Report and save
# ----------------------------------------------------------------------

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "floorplan: utilization %.1f%% with taps" \
    [expr {100 * $cell_area / ($core_width * $core_height)}]]

write_stage
