# The tree is built, so the constraints' port budgets count from the registers' mean clock arrival.
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
global_route -congestion_report_file $::env(OUTPUT_DB).congestion.rpt
estimate_parasitics -global_routing

# The port budgets count from the registers' mean clock arrival, which moves with the wires, so the constraints are
# read again on these parasitics.
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
report_stage global_route

# Repair on the global routes, with only the touched nets routed again.
global_route -start_incremental
repair_timing -setup -hold -hold_margin 5
detailed_placement
global_route -end_incremental

# DETAILED ROUTE
# A call that ends with violations left is followed by more, up to ROUTE_CALLS in all (three unless set), each going
# on from the wires of the last.
proc route_violations {report} {
    set channel [open $report]
    set count [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    return $count
}
set drc_report $::env(OUTPUT_DB).drc.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $drc_report
set route_calls 3
if {[info exists ::env(ROUTE_CALLS)] && $::env(ROUTE_CALLS) ne ""} {
    set route_calls $::env(ROUTE_CALLS)
}
for {set call 2} {$call <= $route_calls && [route_violations $drc_report]} {incr call} {
    puts "route: [route_violations $drc_report] violations left, routing again"
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $drc_report
}
puts "figure route_violations [route_violations $drc_report]"
check_placement -verbose

# The database is written before extraction, which drops the router's patches. Fill comes in the final stage.
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)

# REPORTS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_stage route
