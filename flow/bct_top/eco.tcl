# The tree is built, so the constraints' port budgets count from the registers' mean clock arrival.
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]
set_propagated_clock [all_clocks]

# TIMING ON EXTRACTED WIRES
# The extraction goes to the timer through a SPEF file, read for each corner.
proc time_extracted {} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    set spef $::env(OUTPUT_DB).spef
    write_spef $spef
    foreach corner $::corners {
        read_spef -corner $corner $spef
    }

    # The port budgets count from the registers' mean clock arrival, which moves with the wires.
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
}
define_process_corner -ext_model_index 0 X
time_extracted
report_stage eco_before

# REPAIR ROUNDS
# Every round is timed on extracted wires, and only its changed nets are routed again. The port buffers stay, as the
# sign-off checks ask for one at each port. scan_en is released from its case analysis, because on the routed wires a
# branch of its tree that crosses the channel was over the slew limit of the clock gates' enable pins.
set_dont_touch [get_cells -quiet {input* output*}]
unset_case_analysis [get_ports scan_en]
source $::env(ROUTED_REPAIR_TCL)
set_case_analysis 0 [get_ports scan_en]
check_placement -verbose

# The database is written before the last extraction, which drops the router's patches.
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)

# REPORTS
time_extracted
report_stage eco
