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
set spine_height  72.0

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

# The return buffer's macros lie on their long side along the spine's north
# and south edges, pins toward its middle, so that they block M1 to M4 over
# 17 um of its height instead of 56. R90 turns the pin edge south, R270 north.
# place_macro can't snap a rotated macro, so each is moved until its
# first signal pin is centred on an M5 and an M4 track.
proc place_rotated {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set box [$iterm getBBox]
        set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
        break
    }
    set pitch [ord::microns_to_dbu 0.048]
    set offset [ord::microns_to_dbu 0.012]
    set shift_x [expr {$pitch - ($centre_x - $offset) % $pitch}]
    set shift_y [expr {$pitch - ($centre_y - $offset) % $pitch}]
    if {$shift_x == $pitch} { set shift_x 0 }
    if {$shift_y == $pitch} { set shift_y 0 }
    lassign [$inst getLocation] location_x location_y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$location_x + $shift_x}] [expr {$location_y + $shift_y}]
    $inst setPlacementStatus LOCKED
}

set macro_halo      2.0
set host_region    16.0
set column_master  [[lindex $columns 0] getMaster]
set column_length  [ord::dbu_to_microns [$column_master getHeight]]
set column_depth   [ord::dbu_to_microns [$column_master getWidth]]
set column_step    [expr {$column_length + $macro_halo}]

# Return buffer: columns 0 to 3 north, 4 to 7 south, west to east
set buffer_x [on_grid [expr {$west_x + $host_region}]]
foreach inst $columns index {0 1 2 3 4 5 6 7} {
    set x [expr {$buffer_x + ($index % 4) * $column_step}]
    if {$index < 4} {
        place_rotated $inst $x [expr {$spine_y1 - $macro_halo - $column_depth}] R90
    } else {
        place_rotated $inst $x [expr {$spine_y0 + $macro_halo}] R270
    }
}

# Header cache east of the return buffer, upright in the middle of the
# spine: tags with pins west, data with pins east. Turned on their side,
# the corner pin of both macros had no access point (DRT-0073), because
# their M4 obstruction covers the pin edge and M4 then runs across it.
set tag_master    [[lindex $tags 0] getMaster]
set header_master [[lindex $headers 0] getMaster]
set tag_width     [ord::dbu_to_microns [$tag_master getWidth]]
set header_height [ord::dbu_to_microns [$header_master getHeight]]
set header_x [on_grid [expr {$buffer_x + 4 * $column_step + 2 * $macro_halo}]]
set header_y [on_grid [expr {$spine_y0 + ($spine_height - $header_height) / 2}]]
place_macro -macro_name [[lindex $tags 0] getName] -location [list $header_x $header_y] -orientation R0
place_macro -macro_name [[lindex $headers 0] getName] \
    -location [list [on_grid [expr {$header_x + $tag_width + 2 * $macro_halo}]] $header_y] -orientation MY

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
