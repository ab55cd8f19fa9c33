# ======================================================================
# global_place.tcl   top global placement, pins and scan chains
# ======================================================================

source $::env(COMMON_DIR)/open_stage.tcl

# ----------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------

# Synthesis buffers go, since the placer and repair_design size the nets
# again. No clock tree exists yet.
remove_buffers
buffer_ports -inputs -outputs

# host_rsp_ready reaches the eight enables of the output groups through
# its port buffer with 320 ps left, and the default BUFx2 gave a 97 ps
# slew there, so that buffer is sized up.
set ready_load [get_pins -of_objects [get_nets host_rsp_ready] -filter "direction == input"]
replace_cell [get_cells -of_objects $ready_load] BUFx6f_ASAP7_75t_R

# buffer_ports skips inputs under case analysis
foreach port {scan_mode scan_en} {
    insert_buffer -net $port -buffer_cell BUFx2_ASAP7_75t_L -buffer_name ${port}_port_buffer
}

# One tie cell for each load, placed beside it
foreach tie_pin {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
    set tie_library [get_name [get_property [lindex [get_lib_cells */[file dirname $tie_pin]] 0] library]]
    repair_tie_fanout -separation 0 $tie_library/$tie_pin
}

# ----------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------

# The cells fill about half of the rows (50% with the pin density
# allowance on the release 1.1 RTL). A target density near that spreads
# every unit evenly over the spine and the channels, away from its nets, so
# the target sits above it. At 0.75 the timing-driven pass packed the
# release 1.1 top at 78%, left the spine's east end empty and read 37% of
# the routing tiles overflowed; 0.66 fills the spine (runs T20 and T22).
set target_density 0.66

# A first pass without pins shows where the logic wants them
global_placement -skip_io -density $target_density -pad_left 1 -pad_right 1

source $::env(TOP_FLOW_DIR)/pins.tcl

# ----------------------------------------------------------------------
# Port gate synchronizers
# ----------------------------------------------------------------------

# The reset gates of the host and memory handshakes follow their own
# synchronizers, and rst_n on the south edge draws those flops to the
# middle of the die, 130 um from the gates. They are held beside their
# handshake pins for the timing-driven pass and legalized later.
proc hold_beside_pins {prefix pin_names inset} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set sum_y 0
    foreach name $pin_names {
        set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set y [expr {$sum_y / [llength $pin_names]}]
    if {$inset > 0} {
        set x [expr {[$core xMin] + [ord::microns_to_dbu $inset]}]
    } else {
        set x [expr {[$core xMax] + [ord::microns_to_dbu $inset]}]
    }
    set held {}
    foreach inst [$block getInsts] {
        if {![string match "${prefix}.*" [$inst getName]]} continue
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend held $inst
    }
    if {![llength $held]} {
        error "global_place: no instance of $prefix"
    }

    # So do the gates in front of each pin, up to three levels back to the
    # first flop
    foreach name $pin_names {
        set front [list [[$block findBTerm $name] getNet]]
        for {set level 0} {$level < 3} {incr level} {
            set behind {}
            foreach net $front {
                foreach iterm [$net getITerms] {
                    set gate [$iterm getInst]
                    set master [$gate getMaster]
                    if {![$iterm isOutputSignal] || [$master isBlock] || [$master isSequential]} continue
                    if {[lsearch -exact $held $gate] >= 0} continue
                    $gate setLocation $x $y
                    $gate setPlacementStatus FIRM
                    lappend held $gate
                    foreach input [$gate getITerms] {
                        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                            lappend behind [$input getNet]
                        }
                    }
                }
            }
            set front $behind
        }
    }

    # The test-mode bypass after the second stage goes with them
    foreach inst $held {
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                set gate [$load getInst]
                if {[$load isInputSignal] && [lsearch -exact $held $gate] < 0 && ![[$gate getMaster] isBlock]} {
                    $gate setLocation $x $y
                    $gate setPlacementStatus FIRM
                    lappend held $gate
                }
            }
        }
    }
    return $held
}

set held_synchronizers [concat \
    [hold_beside_pins u_host_reset_sync   {host_rsp_valid host_req_ready}  3.0] \
    [hold_beside_pins u_memory_reset_sync {mem_req_valid mem_rsp_ready}   -5.0]]

global_placement \
    -timing_driven \
    -routability_driven \
    -density $target_density \
    -pad_left 1 \
    -pad_right 1

foreach inst $held_synchronizers {
    $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------
# Scan chains by location
# ----------------------------------------------------------------------

source $::env(COMMON_DIR)/scan_stitch.tcl

estimate_parasitics -placement
report_worst_slack -max
report_tns -max

write_stage
