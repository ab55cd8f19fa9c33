# ======================================================================
# floorplan_targets.tcl   lane targets for check_floorplan
# ======================================================================

set target(utilization_pct)           53
set target(utilization_tolerance_pct) 2
set target(halo_um)                   2.0
set target(pin_edge)                  south
set target(top_layer)                 M6
set target(flow_top_layer)            M6
set target(scan_chains)               {scan_in[0] scan_out[0] scan_in[1] scan_out[1]}
set target(unchained_pattern)         *reset_sync*
