# ======================================================================
# detail_route.tcl   detailed route and antenna repair
# ======================================================================

source $::env(COMMON_DIR)/open_stage.tcl

set reports $::env(STAGE_DIR)/reports
file mkdir $reports

# ----------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------

# A run that is judged before it converges can stop the router early
set end_iteration 64
if {[info exists ::env(DRT_END_ITER)]} {
    set end_iteration $::env(DRT_END_ITER)
}

# The database keeps the global route's guides, and the layers come from
# set_routing_layers
set route_args [list \
    -droute_end_iter $end_iteration \
    -drc_report_iter_step 10 \
    -verbose 1]

detailed_route -output_drc $reports/5_route_drc.rpt {*}$route_args

# ----------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------

# Each repair needs another detailed route
for {set round 0} {$round < 3} {incr round} {
    if {[check_antennas -report_file $reports/antenna_$round.log] == 0} break
    repair_antennas -iterations 3
    detailed_route -output_drc $reports/5_route_drc_$round.rpt {*}$route_args
}
check_antennas -report_file $reports/antenna.log

if {![design_is_routed]} {
    error "detail_route: unrouted nets remain"
}

write_stage
