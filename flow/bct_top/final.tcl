# The tree is built, so the constraints' port budgets count from the registers' mean clock arrival.
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]
set_propagated_clock [all_clocks]

# FILL
# Each threshold voltage has its own implant, so each gets fillers and decaps of its own.
filler_placement [concat {*}[lmap master {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lmap vt {R L SL} { string cat $master _ASAP7_75t_ $vt }
}]]
global_connect
check_placement -verbose

# FINAL DATABASE
# Written before extraction, which drops the router's patches.
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)

# NETLIST AND PARASITICS
# The extraction is read back as SPEF, and the port budgets are read again on it, as sign-off reads them.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OUTPUT_SPEF)
write_verilog -remove_cells [get_lib_cells -quiet {*/FILLER* */DECAP* */TAPCELL*}] $::env(OUTPUT_NETLIST)
foreach corner $corners {
    read_spef -corner $corner $::env(OUTPUT_SPEF)
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# REPORTS
report_stage final
report_clock_skew
