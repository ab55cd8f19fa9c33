# ======================================================================
# top_views.tcl   abstract LEF and Liberty of the routed top
# ======================================================================

# One corner a session, since with several loaded every arc takes the
# slow clock-to-output
set corner $::env(VIEW_CORNER)
set role   [dict get {SS slow TT typical FF fast} $corner]
set library_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach flavour $::env(FLOW_VTS) {
    foreach group {INVBUF AO OA SIMPLE SEQ} {
        read_liberty [lindex [glob $library_dir/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_2*] 0]
    }
}
foreach name {fakeregfile_64x64 fakeram_256x64 fakeram7_256x32} {
    read_liberty $library_dir/$name.lib
}
set lane_views [file dirname [lindex [regexp -all -inline {\S+dcmp_lane_slow\.lib} $::env(MACRO_LIBS)] 0]]
read_liberty $lane_views/dcmp_lane_$role.lib

read_db $::env(TOP_DB)
set ::clock_tree_built 1

# The model must not carry the driving cells of the clock ports into
# every arc
rename set_driving_cell set_driving_cell_ignored
proc set_driving_cell {args} {}
read_sdc $::env(STAGE_SDC)
rename set_driving_cell ""
rename set_driving_cell_ignored set_driving_cell

set_propagated_clock [all_clocks]
read_spef $::env(TOP_SPEF)
set_clock_latency -source 0 [all_clocks]

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------

file mkdir $::env(TOP_VIEWS)
write_timing_model -library_name dcmp_$role $::env(TOP_VIEWS)/dcmp_$role.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $::env(TOP_VIEWS)/dcmp.lef
}
