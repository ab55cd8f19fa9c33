# ======================================================================
# open_stage.tcl   read libraries, database and constraints of a stage
# ======================================================================

# ----------------------------------------------------------------------
# Libraries at SS and FF
# ----------------------------------------------------------------------

set library_dir $::env(PLATFORM_DIR)/lib/NLDM
define_corners slow fast

foreach {corner process} {slow SS fast FF} {
    foreach flavour $::env(FLOW_VTS) {
        foreach group {INVBUF AO OA SIMPLE SEQ} {
            set files [glob $library_dir/asap7sc7p5t_${group}_${flavour}VT_${process}_nldm_2*]
            read_liberty -corner $corner [lindex $files 0]
        }
    }

    # Macros have a typical view only, derated in the SDC
    foreach file $::env(MACRO_LIBS) {
        read_liberty -corner $corner $file
    }
}

# ----------------------------------------------------------------------
# Database and constraints
# ----------------------------------------------------------------------

read_db $::env(STAGE_INPUT)
read_sdc $::env(STAGE_SDC)

# ----------------------------------------------------------------------
# Parasitic estimates
# ----------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock estimate is 51 ohm/um. The tree is routed on M5,
# which has 19.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------
# Stage output
# ----------------------------------------------------------------------

proc write_stage {} {
    set output $::env(STAGE_OUTPUT)
    set base [file rootname $output]
    write_db $output
    write_verilog $base.v
    write_def $base.def
}
