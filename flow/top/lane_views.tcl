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
set view $::env(LANE_VIEWS)/dcmp_lane_$role.lib
write_timing_model -library_name dcmp_lane_$role $view

# ----------------------------------------------------------------------
# Boundary constraints under the derates and a slow input edge
# ----------------------------------------------------------------------

# write_timing_model leaves out the SDC's derates and writes each input's
# setup and hold as one figure for a sharp edge at the pin. On runs L14
# and T10 that made the lane's setup at in_data[113] 29 ps easier in the
# top's timing than in flat timing (117.7 ps against 146.9 ps at SS):
# 21 ps from the derates (late data and early clock inside the lane) and
# the rest from the 183 ps edge that the top gave the pin. Each input's
# constraints therefore grow by the difference of its worst slack inside
# the lane, timed from an ideal clock edge at the clk pin:
#   setup: derates and an edge of VIEW_INPUT_SLEW_PS, against neither;
#   hold:  derates and a sharp edge, against neither.
# The view then limits the input edge to VIEW_INPUT_SLEW_PS with
# max_transition, so that the top's repair keeps every lane pin within
# the edge that its setup figures assume.
set input_slew [expr {[info exists ::env(VIEW_INPUT_SLEW_PS)] ? $::env(VIEW_INPUT_SLEW_PS) : 100}]
set inputs [all_inputs -no_clocks]
set_input_delay 0 -clock clk $inputs

proc view_slacks {ports property} {
    set result [dict create]
    foreach port $ports {
        set slack [get_property $port $property]
        if {[string is double -strict $slack] && abs($slack) < 1e20} {
            dict set result [get_full_name $port] $slack
        }
    }
    return $result
}

set_input_transition $input_slew $inputs
set derated_setup [view_slacks $inputs slack_max]
set_input_transition 0 $inputs
set derated_hold  [view_slacks $inputs slack_min]
unset_timing_derate
set plain_setup [view_slacks $inputs slack_max]
set plain_hold  [view_slacks $inputs slack_min]

# The history banks' read clock comes late by design, as useful skew
# inside the lane, and write_timing_model takes it as the lane's largest
# clock tree path. The top's tree balances each lane on that figure, so on
# run T10 it clocked the lanes' registers 50 to 100 ps ahead of its own.
# The largest path is therefore the latest of the other sinks.
set late_pattern [expr {[info exists ::env(VIEW_LATE_CLOCK_PINS)] ? $::env(VIEW_LATE_CLOCK_PINS) : "u_history.*/rclk"}]
set latest {rise -1e30 fall -1e30}
set edge_time [dict create rise 0.0 fall [expr {[get_property [get_clocks clk] period] / 2.0}]]
set late 0
foreach pin [all_registers -clock_pins] {
    if {[string match $late_pattern [get_full_name $pin]]} {
        incr late
        continue
    }
    foreach edge {rise fall} {
        set arrival [get_property $pin arrival_max_$edge]
        if {[string is double -strict $arrival] && abs($arrival) < 1e20} {
            set latency [expr {$arrival - [dict get $edge_time $edge]}]
            if {$latency > [dict get $latest $edge]} {
                dict set latest $edge $latency
            }
        }
    }
}
if {$late == 0 || [dict get $latest rise] < 0 || [dict get $latest fall] < 0} {
    error "lane_views: $late late clock pins, latest register clock [dict get $latest rise] ps"
}
puts "lane_views: largest clock tree path without $late late pins [format %.1f [dict get $latest rise]] ps rising, [format %.1f [dict get $latest fall]] ps falling"

set delta [dict create]
set largest {setup 0 hold 0}
foreach {kind plain derated} [list setup $plain_setup $derated_setup hold $plain_hold $derated_hold] {
    dict for {name slack} $plain {
        if {![dict exists $derated $name]} {
            error "lane_views: $name has a $kind slack without derates but none with them"
        }
        set grow [expr {max(0.0, $slack - [dict get $derated $name])}]
        dict set delta $name $kind $grow
        if {$grow > [dict get $largest $kind]} {
            dict set largest $kind $grow
        }
    }
}
puts "lane_views: [dict size $delta] inputs corrected at $corner, largest setup [format %.1f [dict get $largest setup]] ps, hold [format %.1f [dict get $largest hold]] ps"

# Rewrite the model: each input pin's scalar setup and hold figures grow by
# its delta, and each input but the clock gets the edge limit.
set in [open $view r]
set lines [split [read $in] "\n"]
close $in
set out [open $view.tmp w]
set pin ""
set kind ""
set changed 0
set trees 0
foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
        set pin $name
        set kind ""
    } elseif {[regexp {timing_type : (setup|hold)_rising;} $line -> which]} {
        set kind $which
    } elseif {[regexp {timing_type : max_clock_tree_path;} $line]} {
        set kind tree
    } elseif {[regexp {timing_type :} $line]} {
        set kind ""
    } elseif {$kind eq "tree" && [regexp {cell_(rise|fall)} $line -> edge]} {
        set tree_edge $edge
    } elseif {$kind eq "tree" && [regexp {^(\s*values\(")([-0-9.eE+]+)("\);.*)$} $line -> head value tail]} {
        set line "$head[format %.5f [dict get $latest $tree_edge]]$tail"
        incr trees
    } elseif {$kind ne "" && [dict exists $delta $pin $kind]
              && [regexp {^(\s*values\(")([-0-9.eE+]+)("\);.*)$} $line -> head value tail]} {
        set line "$head[format %.5f [expr {$value + [dict get $delta $pin $kind]}]]$tail"
        incr changed
    }
    puts $out $line
    if {[dict exists $delta $pin] && [regexp {^(\s*)direction : input;} $line -> indent]} {
        puts $out "${indent}max_transition : [format %.1f $input_slew];"
    }
}
close $out
file rename -force $view.tmp $view
puts "lane_views: $changed constraint figures rewritten in $view"
if {$changed == 0 || $trees != 2} {
    error "lane_views: $changed constraints and $trees largest clock tree paths rewritten in $view"
}
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $::env(LANE_VIEWS)/dcmp_lane.lef
}
