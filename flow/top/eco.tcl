# ======================================================================
# eco.tcl   electrical repair of the routed top, incremental route
# ======================================================================

# The repair judges the routed top on the sign-off budgets, without the
# implementation margin of the earlier stages.
unset -nocomplain ::env(FLOW_PORT_HOLD_MARGIN)
source $::env(COMMON_DIR)/open_stage.tcl

set block   [ord::get_db_block]
set base    [file rootname $::env(STAGE_OUTPUT)]
set reports $::env(STAGE_DIR)/reports
file mkdir $reports

# ----------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------

# The repair judges the routed nets on their extraction. On the lane
# input nets the global route estimate was up to a third low.
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_worst_slack -min

# Nothing to repair: the final database is handed on as it is
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0}]
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set hold_slack [worst_slack -min]
set setup_slack [worst_slack -max]
puts "eco: $electrical slew or capacitance violations, worst hold slack [format %.2f $hold_slack] ps, worst setup slack [format %.2f $setup_slack] ps"
if {$electrical == 0 && $hold_slack >= $hold_margin && $setup_slack >= $setup_margin} {
    puts "eco: nothing to repair"
    write_stage
    file copy -force $::env(ECO_SPEF) $base.spef
    set physical_only {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            set signals 0
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
            }
            if {$signals == 0} { lappend physical_only [$master getName] }
        }
    }
    write_verilog -remove_cells $physical_only $base.v
    write_sdc -no_timestamp $base.sdc
    exit 0
}

# ----------------------------------------------------------------------
# Placement before the repair
# ----------------------------------------------------------------------

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# Each signal net's pins before the repair, so that every net whose pins
# change is routed again, whichever move changed it
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    dict set pins_before [$net getName] [net_pins $net]
}

remove_fillers
global_route -start_incremental
set placed_cells {}
foreach inst [$block getInsts] {
    lappend placed_cells [$inst getName]
}

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

set slew_margin 10
if {[info exists ::env(ECO_SLEW_MARGIN)]} {
    set slew_margin $::env(ECO_SLEW_MARGIN)
}
repair_design -slew_margin $slew_margin -cap_margin $slew_margin

# Setup on the extracted parasitics, with a margin. The port budgets count
# from the mean clock arrival of the registers. With the lanes as their
# views that mean leaves out the lanes' own registers, and flat timing,
# which counts them, read the host input host_rsp_ready into
# u_host_return 14.6 ps tighter than the sign-off's timing of the top on
# run T13 (-3.1 ps against +11.5 ps at SS), which in turn read it 8.5 ps
# tighter than this session (+20.0 ps). Paths within ECO_SETUP_MARGIN (ps)
# of their budget here are therefore repaired.
#
# The database is routed, so the setup repair has an explicit move set:
# threshold swaps and sizing, which keep each net's pins, and buffers
# that split a net, whose two halves are routed again below. Moves that
# remove a buffer (unbuffer), clone a gate or swap a cell's input pins
# restructure nets whose wires stay, and are left out: on a clean build
# of release 1.0.1 the buffer removal crashed the tool inside its slew
# estimate (UnbufferMove, signal 11) and the stage failed. The buffer move,
# which lays a new tree along a net's global route, stopped the stage on
# release 1.1 at its first move (RSZ-0074 on a net of three pins, two of
# them 0.3 um apart, whose route it found to one pin; run T22, also with
# the design routed globally again before it), so it is left out too and
# split loads are the only buffers the repair adds.
set setup_moves "vt_swap,sizeup,split"
if {$setup_margin > 0} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 \
        -sequence $setup_moves -skip_buffer_removal -skip_gate_cloning -skip_pin_swap
}

# Hold on the extracted parasitics, for port paths whose capture clock
# grew from global route to extraction
# The setup margin holds here too: on run T13, with the setup repair's
# faster cells, a hold buffer placed behind the host_rsp_ready input pad
# added 27 ps to every path from that input and ended at -5.8 ps of setup
# in sign-off.
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $setup_margin
}

# No cell of the routed database may go: the move sets above remove none,
# and a removed cell would leave its nets' wires on pins it no longer has.
set removed {}
foreach name $placed_cells {
    if {[$block findInst $name] eq "NULL"} {
        lappend removed $name
    }
}
if {[llength $removed] > 0} {
    error "eco: [llength $removed] cells of the routed database were removed by the repair, first [lindex $removed 0]"
}

# New and resized cells are legalized around the others, which are locked
# so that their wires stay valid. A cell that only changed its threshold
# flavour has the same footprint and pins, as in the final stage's swaps,
# so it stays where it is.
proc threshold_stem {name} {
    if {[regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $name -> stem flavour]} { return $stem }
    return $name
}
set changed {}
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $before $name]} {
        lappend changed $inst
        continue
    }
    set old_master [lindex [dict get $before $name] 0]
    if {$old_master ne $master && [threshold_stem $old_master] ne [threshold_stem $master]} {
        lappend changed $inst
        continue
    }
    if {$old_master ne $master} { incr swapped }
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
puts "eco: [llength $changed] new or resized cells, $swapped threshold swaps kept in place with their wires"

detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus [lindex [dict get $before $name] 2]
    }
}
check_placement -verbose

# ----------------------------------------------------------------------
# Nets to route again
# ----------------------------------------------------------------------

# Every new net, every net whose pins changed and every net on a new,
# resized or moved cell loses its wires and is routed again from a fresh
# guide. With ECO_REROUTE_ALL, every signal net is
# routed again from the guides of the first route.
set moved $changed
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
        lappend moved $inst
    }
}
set reroute [dict create]
set rewired 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        dict set reroute $name $net
        incr rewired
    }
}
puts "eco: $rewired new nets or nets whose pins changed"
foreach inst [lsort -unique $moved] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set reroute [$net getName] $net
    }
}
# Nets that a previous pass left with router violations are routed again
# too, along their guides from the first global route.
if {[info exists ::env(ECO_EXTRA_NETS)] && [file exists $::env(ECO_EXTRA_NETS)]} {
    set handle [open $::env(ECO_EXTRA_NETS)]
    foreach name [split [string trim [read $handle]]] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
            dict set reroute $name $net
        }
    }
    close $handle
}
set reroute_all [expr {[info exists ::env(ECO_REROUTE_ALL)] && $::env(ECO_REROUTE_ALL)}]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {$reroute_all || [dict exists $reroute [$net getName]]} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
puts "eco: [dict size $reroute] nets lose their wires"

# The repair's cells can leave a few global cells over their capacity,
# which the detailed router then resolves; its violations are counted after
# the last pass, and any left fail the stage.
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_eco.rpt

# The database still holds every net's guide from the first global route.
# The detailed router lays a net along its guide even where the net keeps
# its wires, which drew every net of the routed top twice (1.76 million
# violations). Nets that keep their wires therefore lose their guides.
if {!$reroute_all} {
    set kept 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        if {[$net getWire] ne "NULL"} {
            $net clearGuides
            incr kept
        }
    }
    puts "eco: $kept nets keep their wires"
}

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------

detailed_route -output_drc $reports/6_eco_drc.rpt -droute_end_iter 64 -drc_report_iter_step 10 -verbose 1
check_antennas -report_file $reports/antenna_eco.log
if {![design_is_routed]} {
    error "eco: unrouted nets remain"
}

# ----------------------------------------------------------------------
# Fill and outputs
# ----------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_stage
set physical_only {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
        }
        if {$signals == 0} { lappend physical_only [$master getName] }
    }
}
write_verilog -remove_cells $physical_only $base.v
write_sdc -no_timestamp $base.sdc

# ----------------------------------------------------------------------
# Extraction and reports
# ----------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $base.spef
read_spef -corner slow $base.spef
read_spef -corner fast $base.spef

report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
