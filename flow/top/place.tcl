# ======================================================================
# place.tcl   top electrical repair and detailed placement
# ======================================================================

source $::env(COMMON_DIR)/open_stage.tcl

# ----------------------------------------------------------------------
# Repair and legalize
# ----------------------------------------------------------------------

# repair_design leaves a net under case analysis alone, and scan_en drives
# every flop. Both scan controls are released while it buffers them, then
# held again at their functional values.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {scan_en scan_mode}]
detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------
# Reports at SS
# ----------------------------------------------------------------------

estimate_parasitics -placement
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_tns -max
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay max -scenes slow -fields {fanout capacitance slew} -digits 1

write_stage
