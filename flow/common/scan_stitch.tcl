# ======================================================================
# scan_stitch.tcl   stitch scan chains by location after placement
# ======================================================================

# Each chain takes a slab of its clock's flops, runs north through the
# west half of the slab and back south through the east half, so that
# both ends lie near the pin edge. SDFHx has only QN, so every stage
# inverts the shifted data.

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Clock root of a clock pin
# ----------------------------------------------------------------------

proc clock_root {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inputs {}
        set clock_input ""
        foreach pin [[$driver getInst] getITerms] {
            if {[$pin isInputSignal]} {
                lappend inputs $pin
                if {[[$pin getMTerm] getName] eq "CLK"} {
                    set clock_input $pin
                }
            }
        }
        if {$clock_input ne ""} {
            set iterm $clock_input
        } elseif {[llength $inputs] == 1} {
            set iterm [lindex $inputs 0]
        } else {
            return ""
        }
    }
    return ""
}

# ----------------------------------------------------------------------
# Location order
# ----------------------------------------------------------------------

proc serpentine {flops band direction} {
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set row [expr {int(floor($y / $band))}]
        if {$direction eq "south"} {
            set row [expr {-$row}]
        }
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $flop]
    }
    set sorted [lsort -real -index 1 $keyed]
    set sorted [lsort -integer -index 0 $sorted]
    return [lmap item $sorted {lindex $item 2}]
}

proc split_sorted {items index parts} {
    set sorted [lsort -real -index $index $items]
    set count [llength $sorted]
    set result {}
    for {set part 0} {$part < $parts} {incr part} {
        set first [expr {$part * $count / $parts}]
        set last [expr {($part + 1) * $count / $parts - 1}]
        lappend result [lrange $sorted $first $last]
    }
    return $result
}

# ----------------------------------------------------------------------
# Scan flops by clock
# ----------------------------------------------------------------------

set flops_by_clock {}
set unclocked {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {$root eq ""} {
        lappend unclocked [$inst getName]
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    dict lappend flops_by_clock $root [list $inst $x $y]
}
if {[llength $unclocked]} {
    error "scan_stitch: [llength $unclocked] scan flops reach no clock port, first [lindex $unclocked 0]"
}

set chains_by_clock {}
foreach {clock scan_in scan_out} $::env(SCAN_CHAINS) {
    dict lappend chains_by_clock $clock [list $scan_in $scan_out]
}
dict for {clock flops} $flops_by_clock {
    if {![dict exists $chains_by_clock $clock]} {
        error "scan_stitch: [llength $flops] scan flops on clock $clock, which has no chain"
    }
}

# ----------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------

set band 2.16
set port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set order_file [open $::env(STAGE_DIR)/scan_chains.txt w]
set chain_index 0

dict for {clock chains} $chains_by_clock {
    set slabs [split_sorted [dict get $flops_by_clock $clock] 1 [llength $chains]]

    foreach chain $chains slab $slabs {
        lassign $chain scan_in scan_out
        lassign [split_sorted $slab 1 2] west_half east_half
        set ordered [concat [serpentine $west_half $band north] [serpentine $east_half $band south]]

        # A synchronizer's first stage may not end a chain, because its
        # output can be metastable when the chain is unloaded.
        set last [lindex $ordered end]
        if {[string match *first_stage* [[lindex $last 0] getName]] && [llength $ordered] > 1} {
            set ordered [concat [lrange $ordered 0 end-2] [list $last [lindex $ordered end-1]]]
        }

        set input_port [$block findBTerm $scan_in]
        set output_port [$block findBTerm $scan_out]
        if {$input_port eq "NULL" || $output_port eq "NULL"} {
            error "scan_stitch: port $scan_in or $scan_out is missing"
        }
        set port_net [$input_port getNet]
        if {$port_net eq "NULL"} {
            set port_net [odb::dbNet_create $block $scan_in]
            $input_port connect $port_net
        }

        # Each chain end gets a buffer of its own beside the flop, so that
        # no port meets a flop directly.
        lassign [[lindex $ordered 0 0] getLocation] first_x first_y
        set buffer [odb::dbInst_create $block $port_buffer_master scan_in_${chain_index}_port_buffer]
        $buffer setLocation $first_x $first_y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $port_net
        set previous [odb::dbNet_create $block scan_in_${chain_index}_buffered]
        [$buffer findITerm Y] connect $previous

        set position 0
        foreach flop $ordered {
            set inst [lindex $flop 0]
            [$inst findITerm SI] connect $previous
            set output [$inst findITerm QN]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_link_${chain_index}_$position"]
                $output connect $previous
            }
            puts $order_file "$chain_index $position $clock [$inst getName]"
            incr position
        }

        # The RTL ties the scan outputs low. A tie cell left with no load
        # goes with its net.
        lassign [[lindex $ordered end 0] getLocation] last_x last_y
        set buffer [odb::dbInst_create $block $port_buffer_master scan_out_${chain_index}_port_buffer]
        $buffer setLocation $last_x $last_y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $previous
        set previous [odb::dbNet_create $block scan_out_${chain_index}_buffered]
        [$buffer findITerm Y] connect $previous

        set tied [$output_port getNet]
        $output_port disconnect
        $output_port connect $previous
        if {$tied ne "NULL" && ![llength [$tied getBTerms]]} {
            set loads [lmap pin [$tied getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
            if {![llength $loads]} {
                foreach pin [$tied getITerms] {
                    odb::dbInst_destroy [$pin getInst]
                }
                odb::dbNet_destroy $tied
            }
        }
        puts "scan_stitch: chain $chain_index on $clock, $scan_in to $scan_out, [llength $ordered] flops"
        incr chain_index
    }
}
close $order_file
