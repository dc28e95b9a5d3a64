source flow/lib/kit.tcl

set_thread_count $::env(FLOW_THREADS)

# LIBRARIES
# One corner a session. With several loaded, every view takes the slow corner's clock-to-output.
set corner $::env(CORNER)
set macros {fakeram_256x64 fakeram7_64x28}
read_kit_liberty $corner $macros

read_db $::env(INPUT_DB)

# CONSTRAINTS
# The bank's SDC is read without its set_driving_cell lines, because a driving cell on the clock port would be
# counted into every arc of the view. The top gives the real drivers.
set output_dir $::env(OUTPUT_DIR)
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
set view_sdc [file join $output_dir bct_bank_$corner.sdc]
set sink [open $view_sdc w]
puts -nonewline $sink [join $kept \n]
close $sink

# A placed bank, before its routes exist, gives early views with ideal clocks and estimated wires, so that the top
# can start. A routed bank gives the final views.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
set ::clock_tree_built $routed
read_mode_constraints $view_sdc

# PARASITICS
# The kit has one set of extraction rules, so every corner's SPEF comes from the same extraction.
if {$routed} {
    set_propagated_clock [all_clocks]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    set spef [file join $output_dir bct_bank_$corner.spef]
    write_spef $spef
    read_spef $spef
} else {
    puts "abstract: $::env(INPUT_DB) is not routed, so the views have ideal clocks and estimated wires"
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# ESTIMATES
# The SRAMs have typical views only, with a 10% derate, so an arc whose worst path passes through one is an
# estimate. Each port's worst paths are traced, and the clock pin's minimum period is that of the worst path between
# registers.
proc through_macro {end macros} {
    foreach pin [[$end path] pins] {
        if {![$pin is_top_level_port] && [get_property [$pin instance] ref_name] in $macros} {
            return 1
        }
    }
    return 0
}

set estimates {}
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    foreach delay {max min} {
        foreach end [find_timing_paths $direction $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
            if {![$end is_unconstrained] && [through_macro $end $macros]} {
                dict lappend estimates $name [expr {[$end is_output_delay] ? "clock to output $delay" : [$end check_role]}]
            }
        }
    }
}
foreach clock [all_clocks] {
    set registers [all_registers -clock [get_name $clock]]
    set end [lindex [find_timing_paths -from $registers -to $registers -path_delay max -group_path_count 1 \
        -endpoint_path_count 1] 0]
    if {$end ne "" && [through_macro $end $macros]} {
        foreach pin [get_property $clock sources] {
            dict lappend estimates [get_full_name $pin] "minimum period"
        }
    }
}
set marked [lmap {name arcs} $estimates { format "%s (%s)" $name [join [lsort -unique $arcs] ", "] }]
set marked [expr {[llength $marked] ? [join $marked {; }] : "none"}]
puts "abstract: pins with an arc through an SRAM: $marked"

# VIEWS
# The library comment names the pins with an estimate, as the top's views say that theirs have some.
set liberty [file join $output_dir bct_bank_$corner.lib]
write_timing_model -library_name bct_bank_$corner -cell_name bct_bank $liberty.part
set source [open $liberty.part]
set text [read $source]
close $source
set note "Estimates: arcs through the SRAMs, which rest on their typical-only views with a 10% derate. Pins with\
    such an arc: $marked."
if {![regsub {\n  comment : "[^"]*";} $text "\n  comment : \"[string map {\\ \\\\ & \\&} $note]\";" text]} {
    error "abstract: no library comment in $liberty.part"
}
set sink [open $liberty w]
puts -nonewline $sink $text
close $sink
file delete $liberty.part
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers [file join $output_dir bct_bank.lef]
    # Fillers, decaps and taps have no Liberty view and no logic, so the netlist leaves them out.
    set physical [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^(FILLER|DECAP|TAPCELL)} $master]} continue
        set master
    }]]
    write_verilog -remove_cells $physical [file join $output_dir bct_bank.v]
}
