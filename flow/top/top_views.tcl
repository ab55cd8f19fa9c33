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
set view $::env(TOP_VIEWS)/dcmp_$role.lib
write_timing_model -library_name dcmp_$role $view

# ----------------------------------------------------------------------
# Boundary constraints under the derates
# ----------------------------------------------------------------------

# write_timing_model leaves out the SDC's derates and times each input
# from a sharp edge, as for the lane's views. Each input's setup and hold
# figures grow by the difference of its worst slack inside the block,
# timed from an ideal edge of its clock: with the derates (and for setup
# the specified BUFx2 driver) against neither.
set core_inputs [get_ports -filter "direction == input" {host_* mem_* scan_en scan_mode}]
foreach chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} {
    lappend core_inputs [get_ports "scan_in\[$chain\]"]
}
set port_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[15]}]
set_input_delay 0 -clock clk $core_inputs
set_input_delay 0 -clock reg_clk $port_inputs
set port_inputs [concat $core_inputs $port_inputs]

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

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $port_inputs
set derated_setup [view_slacks $port_inputs slack_max]
set_input_transition 0 $port_inputs
set derated_hold  [view_slacks $port_inputs slack_min]
unset_timing_derate
set plain_setup [view_slacks $port_inputs slack_max]
set plain_hold  [view_slacks $port_inputs slack_min]

set delta [dict create]
set largest {setup 0 hold 0}
foreach {kind plain derated} [list setup $plain_setup $derated_setup hold $plain_hold $derated_hold] {
    dict for {name slack} $plain {
        # Unread inputs (host_req_data[5:0]) have no path either way
        if {![dict exists $derated $name]} {
            continue
        }
        set grow [expr {max(0.0, $slack - [dict get $derated $name])}]
        dict set delta $name $kind $grow
        if {$grow > [dict get $largest $kind]} {
            dict set largest $kind $grow
        }
    }
}
puts "top_views: [dict size $delta] inputs corrected at $corner, largest setup [format %.1f [dict get $largest setup]] ps, hold [format %.1f [dict get $largest hold]] ps"

# Rewrite the model's scalar setup and hold figures
set in [open $view r]
set lines [split [read $in] "\n"]
close $in
set out [open $view.tmp w]
set pin ""
set kind ""
set changed 0
foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
        set pin $name
        set kind ""
    } elseif {[regexp {timing_type : (setup|hold)_rising;} $line -> which]} {
        set kind $which
    } elseif {[regexp {timing_type :} $line]} {
        set kind ""
    } elseif {$kind ne "" && [dict exists $delta $pin $kind]
              && [regexp {^(\s*values\(")([-0-9.eE+]+)("\);.*)$} $line -> head value tail]} {
        set line "$head[format %.5f [expr {$value + [dict get $delta $pin $kind]}]]$tail"
        incr changed
    }
    puts $out $line
}
close $out
file rename -force $view.tmp $view
puts "top_views: $changed constraint figures rewritten in $view"
if {$changed == 0} {
    error "top_views: no constraint of $view was rewritten"
}
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $::env(TOP_VIEWS)/dcmp.lef
}
