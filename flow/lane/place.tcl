# ======================================================================
# place.tcl   port buffers, electrical repair, detailed placement
# ======================================================================

source $::env(COMMON_DIR)/open_stage.tcl

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100

# ----------------------------------------------------------------------
# Legalize
# ----------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

source $::env(COMMON_DIR)/report_stage.tcl

write_stage
