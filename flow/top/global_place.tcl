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

# The cells fill about half of the rows. A target density near that
# spreads every unit evenly over the spine and the channels, away from its
# nets, so the target sits well above it.
set target_density 0.75

# A first pass without pins shows where the logic wants them
global_placement -skip_io -density $target_density -pad_left 1 -pad_right 1

source $::env(TOP_FLOW_DIR)/pins.tcl

global_placement \
    -timing_driven \
    -routability_driven \
    -density $target_density \
    -pad_left 1 \
    -pad_right 1

# ----------------------------------------------------------------------
# Scan chains by location
# ----------------------------------------------------------------------

source $::env(COMMON_DIR)/scan_stitch.tcl

estimate_parasitics -placement
report_worst_slack -max
report_tns -max

write_stage
