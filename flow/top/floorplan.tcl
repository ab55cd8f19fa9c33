# ======================================================================
# floorplan.tcl   top outline, lanes, spine macros, pins and taps
# ======================================================================

source $::env(COMMON_DIR)/open_stage.tcl

set block [ord::get_db_block]

proc instances_of {master_name expected} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    if {[llength $found] != $expected} {
        error "floorplan: found [llength $found] instances of $master_name, expected $expected"
    }
    set sorted {}
    foreach entry [lsort -dictionary -index 0 $found] {
        lappend sorted [lindex $entry 1]
    }
    return $sorted
}

# Every edge and offset sits on 0.576 um, a multiple of the M1 to M7
# track pitches, so that a lane placed on it keeps its pins on the top's
# tracks.
proc on_grid {microns} {
    set grid 0.576
    return [expr {ceil($microns / $grid - 1e-9) * $grid}]
}

set lanes   [instances_of dcmp_lane 4]
set columns [instances_of fakeregfile_64x64 8]
set headers [instances_of fakeram_256x64 1]
set tags    [instances_of fakeram7_256x32 1]

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

set lane_master [[lindex $lanes 0] getMaster]
set lane_width  [ord::dbu_to_microns [$lane_master getWidth]]
set lane_height [ord::dbu_to_microns [$lane_master getHeight]]

set edge_margin    5.0
set lane_channel  10.0
set spine_height  90.0

set west_x   [on_grid $edge_margin]
set east_x   [on_grid [expr {$west_x + $lane_width + $lane_channel}]]
set south_y  [on_grid $edge_margin]
set spine_y0 [expr {$south_y + $lane_height}]
set north_y  [on_grid [expr {$spine_y0 + $spine_height}]]
set spine_y1 $north_y
set die_x    [on_grid [expr {$east_x + $lane_width + $edge_margin}]]
set die_y    [on_grid [expr {$north_y + $lane_height + $edge_margin}]]

# The core stops two rows short of the die so that the outer rails and
# their vias stay inside it.
set core_inset_x 0.216
set core_inset_y 0.540
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_x $die_y] \
    -core_area [list $core_inset_x $core_inset_y [expr {$die_x - $core_inset_x}] [expr {$die_y - $core_inset_y}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

puts [format "floorplan: die %.3f x %.3f um, lane %.3f x %.3f um, spine %.3f um, channel %.3f um" \
          $die_x $die_y $lane_width $lane_height [expr {$spine_y1 - $spine_y0}] \
          [expr {$east_x - $west_x - $lane_width}]]

# ----------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------

# Each lane's pin edge is its south edge, so the south lanes are mirrored
# to face the spine.
foreach inst $lanes {x y orientation} [list $west_x $north_y R0 $east_x $north_y R0 \
                                            $west_x $south_y MX $east_x $south_y MX] {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

# ----------------------------------------------------------------------
# Spine macros
# ----------------------------------------------------------------------

# The return buffer's macros stand upright in two rows of four along the
# spine's north and south edges, so that their M4 pins are reached along
# M4. Each pair faces inward across a 13.24 um gap for its own logic, and
# the pairs stand back to back. Every macro spans straps of both supplies
# of the top's M9 grid, which its own grid reaches on M8, and so does every
# gap, whose rails meet the straps only there. With 7.84 um gaps that held
# one strap, the rails of the other supply dropped 1.7%.
set macro_halo     2.0
set host_region   16.0
set track_pitch    0.048
set column_master [[lindex $columns 0] getMaster]
set column_width  [ord::dbu_to_microns [$column_master getWidth]]
set column_height [ord::dbu_to_microns [$column_master getHeight]]

# Columns are set out on steps of 5.4 um from the middle of the channels
# between the lanes, a multiple of the grid's strap pitch
set strap_pitch    5.4
set strap_width    2.0
set channel_middle [expr {($west_x + $lane_width + $east_x) / 2}]
set strap_origin   [expr {$core_inset_x + fmod($channel_middle - 2.7 - $strap_width / 2 - $core_inset_x, 2 * $strap_pitch)}]
set first_strap    [expr {int(ceil(($west_x + $host_region - $strap_origin) / $strap_pitch)) + 1}]

set north_row_y [expr {floor(($spine_y1 - $macro_halo - $column_height) / $track_pitch) * $track_pitch}]
set south_row_y [expr {ceil(($spine_y0 + $macro_halo) / $track_pitch) * $track_pitch}]

# Columns 0 to 3 north, 4 to 7 south, west to east. Even columns have
# their pins east (MY), odd columns west (R0).
foreach inst $columns index {0 1 2 3 4 5 6 7} strap_step {0 4 6 10 0 4 6 10} {
    set strap_x [expr {$strap_origin + ($first_strap + $strap_step) * $strap_pitch}]
    set x [expr {$strap_x - ($column_width - $strap_pitch - $strap_width) / 2}]
    set x [expr {round($x / $track_pitch) * $track_pitch}]
    set y [expr {$index < 4 ? $north_row_y : $south_row_y}]
    set orientation [expr {$index % 2 ? "R0" : "MY"}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    puts [format "floorplan: %-50s %s at (%.3f, %.3f)" [$inst getName] $orientation $x $y]
}

# Header cache at the spine's east end, upright in the middle of the
# spine: tags with pins west, data with pins east. Standing east of the
# return buffer at strap step 14, the two macros took 42 um of the spine's
# height out of M1 to M4 right where the drains of the east lanes and the
# line registers cross to the return buffer, and global routing of the
# release 1.1 top crowded M3 and M4 above and below them to 80 to 100% of
# the tracks (run T20). At step 54 they stand east of the east lanes' pins,
# where only the memory nets cross. Turned on their side, the corner pin of
# both macros had no access point (DRT-0073), because their M4 obstruction
# covers the pin edge and M4 then runs across it.
set header_step 54
set tag_master    [[lindex $tags 0] getMaster]
set header_master [[lindex $headers 0] getMaster]
set tag_width     [ord::dbu_to_microns [$tag_master getWidth]]
set header_height [ord::dbu_to_microns [$header_master getHeight]]
set header_x [expr {$strap_origin + ($first_strap + $header_step) * $strap_pitch - ($tag_width - $strap_pitch - $strap_width) / 2}]
set header_x [expr {round($header_x / $track_pitch) * $track_pitch}]
set header_y [on_grid [expr {$spine_y0 + ($spine_height - $header_height) / 2}]]
place_macro -macro_name [[lindex $tags 0] getName] -location [list $header_x $header_y] -orientation R0 -exact
set data_x [expr {floor(($header_x + $tag_width + 2 * $macro_halo) / $track_pitch) * $track_pitch}]
place_macro -macro_name [[lindex $headers 0] getName] -location [list $data_x $header_y] -orientation MY -exact

# ----------------------------------------------------------------------
# Rows, taps and pins
# ----------------------------------------------------------------------

# Rows are kept in the spine and the two channels only. Rows in the edge
# margins beside the lanes drew logic far away from its nets, and their
# rails meet no strap of one of the supplies. The lanes' halo is cut here
# as well, since tapcell left two rows of it east of the tag RAM.
set channel_x0 [expr {$west_x + $lane_width}]
set channel_x1 $east_x
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[ord::dbu_to_microns [$box yMin]] >= $spine_y0 + $macro_halo &&
        [ord::dbu_to_microns [$box yMax]] <= $spine_y1 - $macro_halo} continue
    set site [$row getSite]
    set site_width [$site getWidth]
    lassign [$row getOrigin] origin_x origin_y
    set first [expr {int(ceil(([ord::microns_to_dbu $channel_x0] - $origin_x) / double($site_width)))}]
    set last  [expr {int(floor(([ord::microns_to_dbu $channel_x1] - $origin_x) / double($site_width)))}]
    odb::dbRow_create $block [$row getName]_channel $site [expr {$origin_x + $first * $site_width}] $origin_y \
        [$row getOrient] [$row getDirection] [expr {$last - $first}] $site_width
    odb::dbRow_destroy $row
}

# Cutting the rows around every block keeps cells out of its halo
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

source $::env(TOP_FLOW_DIR)/pins.tcl

# ----------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------

source $::env(COMMON_DIR)/scan_swap.tcl

write_stage
