# ======================================================================
# report_stage.tcl   slack, area, cell and threshold voltage counts
# ======================================================================

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Timing at SS
# ----------------------------------------------------------------------

estimate_parasitics -placement
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay max -scenes slow -fields {fanout capacitance slew} -digits 1
report_worst_slack -max
report_tns -max
report_worst_slack -min

# ----------------------------------------------------------------------
# Cells and area
# ----------------------------------------------------------------------

set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set counts {logic 0 tap 0 macro 0 slvt 0 lvt 0 rvt 0}
set areas {logic 0.0 tap 0.0 macro 0.0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set name [$master getName]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
        set kind tap
    } else {
        set kind logic
        switch -glob -- $name {
            *_ASAP7_75t_SL { dict incr counts slvt }
            *_ASAP7_75t_L  { dict incr counts lvt }
            *_ASAP7_75t_R  { dict incr counts rvt }
        }
    }
    dict incr counts $kind
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
}

set used [expr {[dict get $areas logic] + [dict get $areas tap] + [dict get $areas macro]}]
puts [format "report: core %.1f um2, logic %.1f um2, taps %.1f um2, macros %.1f um2" \
    $core_area [dict get $areas logic] [dict get $areas tap] [dict get $areas macro]]
puts [format "report: utilization %.1f%%" [expr {100 * $used / $core_area}]]
puts [format "report: cells %d (logic %d, taps and endcaps %d, macros %d)" \
    [expr {[dict get $counts logic] + [dict get $counts tap] + [dict get $counts macro]}] \
    [dict get $counts logic] [dict get $counts tap] [dict get $counts macro]]
puts [format "report: threshold voltage share of logic cells: SLVT %.1f%%, LVT %.1f%%, RVT %.1f%%" \
    [expr {100.0 * [dict get $counts slvt] / [dict get $counts logic]}] \
    [expr {100.0 * [dict get $counts lvt] / [dict get $counts logic]}] \
    [expr {100.0 * [dict get $counts rvt] / [dict get $counts logic]}]]
puts [format "report: setup WNS %.1f ps, TNS %.1f ps at SS" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
