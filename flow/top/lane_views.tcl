# ======================================================================
# lane_views.tcl   abstract LEF and Liberty of a placed lane
# ======================================================================

# One corner a session, since with several loaded every arc takes the
# slow clock-to-output.
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "SS"}]
set role   [dict get {SS slow TT typical FF fast} $corner]
set library_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach flavour $::env(FLOW_VTS) {
    foreach group {INVBUF AO OA SIMPLE SEQ} {
        read_liberty [lindex [glob $library_dir/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_2*] 0]
    }
}
read_liberty $library_dir/fakeregfile_64x64.lib

read_db $::env(LANE_DB)

# A routed lane is timed on its tree and its extracted parasitics
set routed [info exists ::env(LANE_SPEF)]
if {$routed} {
    set ::clock_tree_built 1
}

# The model must not carry the clock port's driving cell into every arc
# (about 25 ps on ASAP7), so set_driving_cell is ignored while the lane's
# constraints are read.
rename set_driving_cell set_driving_cell_ignored
proc set_driving_cell {args} {}
read_sdc $::env(LANE_SDC)
rename set_driving_cell ""
rename set_driving_cell_ignored set_driving_cell

if {$routed} {
    set_propagated_clock [all_clocks]
    read_spef $::env(LANE_SPEF)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

file mkdir $::env(LANE_VIEWS)
write_timing_model -library_name dcmp_lane_$role $::env(LANE_VIEWS)/dcmp_lane_$role.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $::env(LANE_VIEWS)/dcmp_lane.lef
}
