# ======================================================================
# global_place.tcl   timing-driven global placement, scan stitching
# ======================================================================

source $::env(COMMON_DIR)/open_stage.tcl

# ----------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------

global_placement \
    -timing_driven \
    -routability_driven \
    -density 0.72 \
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
