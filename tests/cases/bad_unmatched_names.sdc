# ======================================================================
# bad_unmatched_names.sdc   lane constraints plus a port that is not there
# ======================================================================

source constraints/dcmp_lane.sdc

set_input_delay 100 -clock clk [get_ports lane_no_such_port]
