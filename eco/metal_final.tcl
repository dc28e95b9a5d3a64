source flow/lib/kit.tcl
set_thread_count $::env(FLOW_THREADS)

# LAYOUT FROM THE SPLICED DEF
set macros {fakeram_256x64 fakeram7_64x28}
set corners {SS FF}
read_kit_liberty $corners $macros
read_kit_lef $macros
read_def $::env(INPUT_DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set figures [open $::env(OUTPUT_FIGURES) w]
proc figure {name value} {
    puts "figure $name $value"
    puts $::figures "$name $value"
}

proc wire_length_um {} {
    set total 0
    foreach net [$::block getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            incr total [$wire getLength]
        }
    }
    return [format %.1f [expr {$total / double($::dbu)}]]
}
figure wire_um [wire_length_um]

# DATABASE AND NETLIST
write_db $::env(OUTPUT_DB)
write_verilog -remove_cells [get_lib_cells -quiet {*/FILLER* */DECAP* */TAPCELL*}] $::env(OUTPUT_NETLIST)

# ROUTING RULES
# The router's own check of the whole layout. The base layout is checked the same way by its own target, and the two
# reports are compared by the stage's make rule.
drt::check_drc -output_file $::env(OUTPUT_DRC)

# TIMING ON EXTRACTED WIRES
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUTPUT_SPEF)
foreach corner $corners {
    read_spef -corner $corner $::env(OUTPUT_SPEF)
}
figure setup_ps [format %.1f [sta::worst_slack -max]]
figure hold_ps [format %.1f [sta::worst_slack -min]]
figure setup_failing [sta::endpoint_violation_count max]
figure hold_failing [sta::endpoint_violation_count min]

# NEW PATHS
# Setup at SS and hold at FF of every register data and scan input that the change list connects, and the electrical
# checks of the whole layout.
set report $::env(OUTPUT_REPORT)
set channel [open $report w]
close $channel
set channel [open $::env(CHANGES)]
set endpoints {}
foreach line [split [read $channel] \n] {
    set fields [regexp -all -inline {\S+} [regsub {#.*} $line {}]]
    if {[llength $fields] == 3 && [lindex $fields 1] in {D SI}} {
        lappend endpoints [string trimleft [lindex $fields 0] \\]/[lindex $fields 1]
    }
}
close $channel
foreach endpoint $endpoints {
    set pin [get_pins [string map {[ \\[ ] \\]} $endpoint]]
    foreach {kind corner} {max SS min FF} {
        set paths [find_timing_paths -to $pin -path_delay $kind -corner $corner -group_path_count 1]
        if {[llength $paths] == 0} {
            error "metal final: no $kind path to $endpoint"
        }
        figure "path $endpoint $kind $corner ps" [format %.1f [get_property [lindex $paths 0] slack]]
        report_checks -to $pin -path_delay $kind -corner $corner -fields {slew cap fanout} >> $report
    }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
set electrical [sta::max_slew_violation_count]
figure slew_violations $electrical
figure capacitance_violations [sta::max_capacitance_violation_count]
close $figures
