# ======================================================================
# eco.tcl   timing repair on the routed database, extracted parasitics
# ======================================================================

source $::env(COMMON_DIR)/open_stage.tcl

set block [ord::get_db_block]
set reports $::env(STAGE_DIR)/reports
file mkdir $reports

# ----------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------

proc extract {name} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $name
    read_spef -corner slow $name
    read_spef -corner fast $name
}

extract $::env(STAGE_DIR)/5_3_eco_before.spef
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# Cells that move or change, and the nets on their pins, are noted so
# that only those nets lose their wires
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

global_route -start_incremental
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0
detailed_placement
check_placement -verbose

set touched {}
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] $net
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: $changed cells added, moved or resized, [dict size $touched] nets to route again"

global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt

# ----------------------------------------------------------------------
# Route the changed nets
# ----------------------------------------------------------------------

detailed_route \
    -output_drc $reports/5_3_eco_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1
check_antennas -report_file $reports/antenna_eco.log
if {![design_is_routed]} {
    error "eco: unrouted nets remain"
}

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

extract $::env(STAGE_DIR)/5_3_eco.spef
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay max -scenes slow -fields {fanout capacitance slew} -digits 1
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

write_stage
