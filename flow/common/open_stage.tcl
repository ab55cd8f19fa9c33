# ======================================================================
# open_stage.tcl   read libraries, database and constraints of a stage
# ======================================================================

# ----------------------------------------------------------------------
# Libraries at SS and FF
# ----------------------------------------------------------------------

set library_dir $::env(PLATFORM_DIR)/lib/NLDM
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow fast

# Release tags as in the platform's own lists; other releases ship beside them.
set library_groups {INVBUF 220122.lib.gz AO 211120.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}

foreach {corner process} {slow SS fast FF} {
    foreach flavour $::env(FLOW_VTS) {
        foreach {group release} $library_groups {
            read_liberty -corner $corner $library_dir/asap7sc7p5t_${group}_${flavour}VT_${process}_nldm_$release
        }
    }

    # SRAMs have a typical view only, derated in the SDC. A hardened block
    # has a view for each corner.
    foreach file $::env(MACRO_LIBS) {
        set corner_file [string map [list _slow.lib _$corner.lib] $file]
        if {[file exists $corner_file]} {
            set file $corner_file
        }
        read_liberty -corner $corner $file
    }
}

# ----------------------------------------------------------------------
# Database and constraints
# ----------------------------------------------------------------------

read_db $::env(STAGE_INPUT)

# From the clock tree on, clocks propagate and the port budgets follow
# the tree's latency
if {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)} {
    set ::clock_tree_built 1
}

# OpenSTA only warns when an SDC name matches nothing, so the warnings are
# caught here and stop the stage.
utl::teeStringBegin
read_sdc $::env(STAGE_SDC)
set sdc_messages [utl::teeStringEnd]
set unmatched [regexp -all -inline -line {^\[WARNING STA-\d+\].*(?:not found|no valid objects).*$} $sdc_messages]
if {[llength $unmatched]} {
    error "open_stage: [llength $unmatched] SDC names match nothing, first: [lindex $unmatched 0]"
}

# Unclocked registers, ports without a delay, unconstrained endpoints,
# loops. A scan input is left out while it is unconnected, because the
# chains are stitched only after global placement.
set setup_findings 0
foreach finding [sta::check_timing_cmd 1 1 1 1 1 1 1] {
    set objects {}
    foreach name [lrange $finding 1 end] {
        if {[string match */SI $name]} {
            set scan_input [sta::sta_to_db_pin [sta::find_pin $name]]
            if {[$scan_input getNet] eq "NULL"} continue
        }
        lappend objects $name
    }
    if {[llength $objects]} {
        puts "open_stage: [lindex $finding 0]"
        foreach name [lrange $objects 0 19] {
            puts "  $name"
        }
        incr setup_findings [llength $objects]
    }
}
if {$setup_findings} {
    error "open_stage: $setup_findings unconstrained or unclocked timing objects"
}

if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------
# Cells and layers
# ----------------------------------------------------------------------

set_dont_use $::env(DONT_USE_CELLS)

# Tracks exist from the floorplan on
if {[llength [[ord::get_db_block] getTrackGrids]]} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
}

# ----------------------------------------------------------------------
# Parasitic estimates
# ----------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock estimate is 51 ohm/um. The tree is routed on M5,
# which has 19.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------
# Supplies and macros before writing
# ----------------------------------------------------------------------

# Cells added after the power grid (port buffers, repair) get their
# supply pins from the stored global connections. Every supply pin must
# then be on a net, and every macro placed inside the core without
# overlap, before a stage writes its database.
proc check_stage {} {
    set block [ord::get_db_block]

    if {[$block findNet VDD] ne "NULL"} {
        global_connect
        set unconnected {}
        foreach inst [$block getInsts] {
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                    lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
        if {[llength $unconnected]} {
            error "check_stage: [llength $unconnected] supply pins unconnected, first [lindex $unconnected 0]"
        }
    }

    set core [$block getCoreArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    foreach inst $macros {
        set box [$inst getBBox]
        if {![$inst isPlaced]} {
            error "check_stage: macro [$inst getName] is not placed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "check_stage: macro [$inst getName] reaches outside the core"
        }
        foreach other $macros {
            if {$other eq $inst} break
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                error "check_stage: macros [$inst getName] and [$other getName] overlap"
            }
        }
    }
}

# ----------------------------------------------------------------------
# Stage output
# ----------------------------------------------------------------------

proc write_stage {} {
    set output $::env(STAGE_OUTPUT)
    if {[llength [[ord::get_db_block] getRows]]} {
        check_stage
    }
    set base [file rootname $output]
    write_db $output
    write_verilog $base.v
    write_def $base.def
}
