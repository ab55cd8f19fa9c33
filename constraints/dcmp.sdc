# ======================================================================
# dcmp.sdc   timing constraints of the Kington-DCMP top level
# ======================================================================

# Times in ps, capacitances in fF. Sign-off names the mode in SIGNOFF_MODE,
# a flow session may set dcmp_mode before reading this file.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::dcmp_mode]} {
    set mode $::dcmp_mode
} else {
    set mode func
}
if {$mode ni {func shift}} {
    error "dcmp.sdc: unknown mode '$mode', expected func or shift"
}

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

set core_period [dict get {func 1000 shift 10000} $mode]
set port_period 10000

create_clock -name clk     -period $core_period [get_ports clk]
create_clock -name reg_clk -period $port_period [get_ports reg_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------
# Test mode
# ----------------------------------------------------------------------

# SDFH checks SI against the clock whatever SE holds, so shift paths keep
# their hold checks while scan_en is held.
if {$mode eq "func"} {
    # Functional operation keeps scan_mode low, so the reset synchronizers
    # are in the path
    set_case_analysis 0 [get_ports scan_mode]
    # No shift in functional operation
    set_case_analysis 0 [get_ports scan_en]
} else {
    # Scan shift: reset synchronizers bypassed
    set_case_analysis 1 [get_ports scan_mode]
    # Shift enable held for the whole shift mode
    set_case_analysis 1 [get_ports scan_en]
    # The tester holds both resets released while it shifts. With the
    # synchronizers bypassed, a reset would otherwise reach reg_rdata and
    # the ready gates within a core cycle.
    set_case_analysis 1 [get_ports {rst_n reg_rst_n}]
}

# ----------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# ----------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# These SRAMs ship a typical view only, so they carry twice the derate.
foreach macro {fakeregfile_64x64 fakeram_256x64 fakeram7_256x32} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# ----------------------------------------------------------------------
# clk interfaces
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# Host
set host_inputs  [get_ports -filter "direction == input"  host_*]
set host_outputs [get_ports -filter "direction == output" host_*]
set_input_delay  {*}$core_clock -max 650 $host_inputs
set_input_delay  {*}$core_clock -min 0   $host_inputs
set_output_delay {*}$core_clock -max 650 $host_outputs
set_output_delay {*}$core_clock -min 0   $host_outputs

# Memory
set memory_inputs  [get_ports -filter "direction == input"  mem_*]
set memory_outputs [get_ports -filter "direction == output" mem_*]
set_input_delay  {*}$core_clock -max 450 $memory_inputs
set_input_delay  {*}$core_clock -min 0   $memory_inputs
set_output_delay {*}$core_clock -max 450 $memory_outputs
set_output_delay {*}$core_clock -min 0   $memory_outputs

# Scan chains 0 to 14
set scan_delay     [expr {0.4 * $core_period}]
set core_scan_in   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
                               scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]
                               scan_in[14]}]
set core_scan_out  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
                               scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]
                               scan_out[14]}]
set_input_delay  {*}$core_clock -max $scan_delay $core_scan_in
set_input_delay  {*}$core_clock -min 0           $core_scan_in
set_output_delay {*}$core_clock -max $scan_delay $core_scan_out
set_output_delay {*}$core_clock -min 0           $core_scan_out

# Implementation margin on the clk inputs' hold. The flow repairs hold
# on global route estimates, and on run T10 two host input paths lost
# 12 ps from there to extraction (capture registers clocked 50 ps after
# the mean arrival that the budget counts from). A flow session that sets
# FLOW_PORT_HOLD_MARGIN (ps) times these inputs that much earlier;
# sign-off and every other reader of this file keep the budget above.
if {![info exists ::env(SIGNOFF_MODE)] && [info exists ::env(FLOW_PORT_HOLD_MARGIN)]} {
    set port_hold_margin [expr {-1.0 * $::env(FLOW_PORT_HOLD_MARGIN)}]
    set_input_delay {*}$core_clock -min $port_hold_margin [concat $host_inputs $memory_inputs]
}

# ----------------------------------------------------------------------
# reg_clk interfaces
# ----------------------------------------------------------------------

set port_clock [at_mean_arrival reg_clk]

# Register port
set register_inputs  [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay  {*}$port_clock -max 4000 $register_inputs
set_input_delay  {*}$port_clock -min 0    $register_inputs
set_output_delay {*}$port_clock -max 4000 $register_outputs
set_output_delay {*}$port_clock -min 0    $register_outputs

# Scan chain 15
set port_scan_delay [expr {0.4 * $port_period}]
set_input_delay  {*}$port_clock -max $port_scan_delay [get_ports {scan_in[15]}]
set_input_delay  {*}$port_clock -min 0                [get_ports {scan_in[15]}]
set_output_delay {*}$port_clock -max $port_scan_delay [get_ports {scan_out[15]}]
set_output_delay {*}$port_clock -min 0                [get_ports {scan_out[15]}]

# ----------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------

set_input_delay 0 {*}$core_clock [get_ports rst_n]
set_input_delay 0 {*}$port_clock [get_ports reg_rst_n]

# rst_n is asynchronous to clk. It clears the two-flop synchronizer and
# closes the ready and valid gates at once, which must happen within one
# core cycle. Release is retimed by the synchronizer.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer absorbs removal, so rst_n has no hold relation to clk
set_false_path -hold -from [get_ports rst_n]

# reg_rst_n is asynchronous to reg_clk and bounded like rst_n, so reg_ack
# falls within one core cycle of its assertion.
set_max_delay 1000 -ignore_clock_latency -from [get_ports reg_rst_n]
# The synchronizer absorbs removal, so reg_rst_n has no hold relation
set_false_path -hold -from [get_ports reg_rst_n]

# ----------------------------------------------------------------------
# Crossings between clk and reg_clk
# ----------------------------------------------------------------------

# The request level goes through a two-flop synchronizer on clk, and the
# address, write data and write flag stay still until the core has seen
# it, at least two core cycles later. One core cycle bounds every
# reg_clk to clk path so that the held data settles before it is used.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# Hold is meaningless between asynchronous clocks
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# The acknowledge level goes through a two-flop synchronizer on reg_clk,
# and the read data stays still until reg_clk has captured it, at least
# two reg_clk cycles later. The same one-cycle bound keeps the held data
# well ahead of its qualifier.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# Hold is meaningless between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
