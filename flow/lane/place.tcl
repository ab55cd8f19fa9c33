# ======================================================================
# place.tcl   port buffers, electrical repair, detailed placement
# ======================================================================

source $::env(COMMON_DIR)/open_stage.tcl

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports -inputs -outputs

# The copy engine's merge selects each load about 90 cells across the lane.
# On one buffer their wire added 200 ps after extraction that the estimates
# before routing did not show, so fan-out is limited here for the flow only.
set_max_fanout 24 [current_design]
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
