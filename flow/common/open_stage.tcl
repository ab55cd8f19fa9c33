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

    # Macros have a typical view only, derated in the SDC
    foreach file $::env(MACRO_LIBS) {
        read_liberty -corner $corner $file
    }
}

# ----------------------------------------------------------------------
# Database and constraints
# ----------------------------------------------------------------------

read_db $::env(STAGE_INPUT)
read_sdc $::env(STAGE_SDC)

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
# Stage output
# ----------------------------------------------------------------------

proc write_stage {} {
    set output $::env(STAGE_OUTPUT)
    set base [file rootname $output]
    write_db $output
    write_verilog $base.v
    write_def $base.def
}
