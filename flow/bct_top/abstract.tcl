source flow/lib/kit.tcl
source flow/lib/view_tables.tcl

set_thread_count $::env(FLOW_THREADS)

# LIBRARIES
# One corner a session, because with several loaded every view takes the slow corner's clock-to-output. The bank
# is read as its own view of the same corner.
set corner $::env(CORNER)
set mode $::env(MODE)
set name [expr {$mode eq "func" ? "bct_top_$corner" : "bct_top_${mode}_$corner"}]
read_kit_liberty $corner {fakeram7_256x32 fakeregfile_64x64}
read_liberty $::env(BANK_DIR)/bct_bank_$corner.lib

read_db $::env(INPUT_DB)

# CONSTRAINTS
# The top's SDC is read without its set_driving_cell lines, because a driving cell on the clock port would be
# counted into every arc of the view. The chip gives the real drivers.
set output_dir $::env(OUTPUT_DIR)
set work_dir $::env(WORK_DIR)
file mkdir $output_dir $work_dir
set source [open $::env(SDC)]
set lines [split [read $source] \n]
close $source
set kept {}
foreach line $lines {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
        if {[regexp {\\\s*$} $line]} {
            error "abstract: a set_driving_cell line of $::env(SDC) goes on over the next line"
        }
        continue
    }
    lappend kept $line
}
if {[lsearch -regexp $kept {set_driving_cell}] >= 0} {
    error "abstract: $::env(SDC) names set_driving_cell other than at the start of a line"
}
puts "abstract: [expr {[llength $lines] - [llength $kept]}] set_driving_cell lines left out of $::env(SDC)"
set view_sdc [file join $work_dir $name.sdc]
set sink [open $view_sdc w]
puts -nonewline $sink [join $kept \n]
close $sink

set ::clock_tree_built 1
read_mode_constraints $view_sdc
set_propagated_clock [all_clocks]

# PARASITICS
# The final stage's extraction, which is also the delivered SPEF. The kit has one set of extraction rules, so it
# serves every corner.
read_spef $::env(SPEF)

# LIBERTY
# Paths through the SRAMs, the banks' among them, rest on the macros' typical views with a 10% derate, so the
# library says that its figures are estimates. It also says that its arcs carry the constraints' derates, so that a
# chip does not derate them again.
set liberty [file join $output_dir $name.lib]
write_timing_model -library_name $name -cell_name bct_top $liberty.part

# The writer leaves the derates out of the clock-to-output tables, so these are measured again with them.
set python [expr {[info exists ::env(VIEW_PYTHON)] ? $::env(VIEW_PYTHON) : "python3"}]
set points [file join $work_dir $name.points.tsv]
set figures [file join $work_dir $name.figures.tsv]
puts [exec $python scripts/view_tables.py points $liberty.part $points]
view_table_figures $points $figures
puts [exec $python scripts/view_tables.py rewrite $liberty.part $figures $liberty.part]

set source [open $liberty.part]
set text [read $source]
close $source
set note "Estimate: arcs through the SRAMs rest on their typical-only views, with a 10% derate. The setup, hold and\
    clock-to-output arcs carry the derates of the block's constraints (5%, 10% on the SRAMs), the insertion delay\
    arcs none."
if {![regsub {\n  comment : "[^"]*";} $text "\n  comment : \"$note\";" text]} {
    error "abstract: no library comment in $liberty.part"
}
set sink [open $liberty w]
puts -nonewline $sink $text
close $sink
file delete $liberty.part

# ABSTRACT
if {$corner eq "SS" && $mode eq "func"} {
    write_abstract_lef -bloat_occupied_layers [file join $output_dir bct_top.lef]
}
