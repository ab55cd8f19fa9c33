# ======================================================================
# pdn.tcl   lane power grid from M1 rails to M6 pins
# ======================================================================

source $::env(COMMON_DIR)/open_stage.tcl

# ----------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------

# The M6 straps become the lane's supply pins. The top crosses them with
# its M7 straps. M5 runs at half the platform's pitch because the lane
# keeps only 0.5% of the drop and the rows beside the macro columns are fed
# from one side.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 2.70 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40 -offset 0.513 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------
# Register file grid
# ----------------------------------------------------------------------

# The macro supply pins are M4 bars across its width. M5 straps over the
# macro pick them up and reach the core grid's M6. At a 2.16 um pitch the
# macros dropped 0.58%, over the lane's 0.5% share, so the straps stand
# every 1.08 um.
define_pdn_grid -name regfile -voltage_domains CORE -macro -cells fakeregfile_64x64 \
    -orient {R0 MY MX R180} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid regfile -layer M5 -width 0.120 -spacing 0.072 -pitch 1.08 -offset 0.80
add_pdn_connect -grid regfile -layers {M4 M5}
add_pdn_connect -grid regfile -layers {M5 M6}

# ----------------------------------------------------------------------
# Build and save
# ----------------------------------------------------------------------

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_stage
