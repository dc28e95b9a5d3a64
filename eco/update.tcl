# The tree is built, so the constraints' port budgets count from the registers' mean clock arrival.
set ::clock_tree_built 1
source flow/bct_top/setup.tcl
source flow/bct_top/report.tcl
set_propagated_clock [all_clocks]
source $::env(ECO_NETLIST_TCL)

# BASE LAYOUT
# Places of every design cell, for the list of cells that move. Fill is taken out and put back in the final stage.
set base_places [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
        dict set base_places [$inst getName] [$inst getLocation]
    }
}
set fill_before [expr {[llength [$block getInsts]] - [dict size $base_places]}]
remove_fillers
puts "figure eco_fill_removed $fill_before"
report_area eco_base

# NETLIST
eco_begin
set changed_nets [eco_take_netlist $::env(ECO_TARGET)]
puts "figure eco_nets_changed $changed_nets"

set new_insts {}
foreach inst [$block getInsts] {
    if {![dict exists $base_places [$inst getName]]} {
        lappend new_insts $inst
    }
}
set removed {}
foreach name [dict keys $base_places] {
    if {[$block findInst $name] eq "NULL"} {
        lappend removed $name
    }
}
puts "figure eco_cells_new [llength $new_insts]"
puts "figure eco_cells_gone [llength $removed]"

# PLACEMENT OF THE NEW CELLS
# Every cell of the base is locked, so that only the new cells are legalized, into the room that the fill left.
foreach inst [$block getInsts] {
    if {[dict exists $base_places [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[dict exists $base_places [$inst getName]]} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

# CLOCK
# Each new register hangs on the leaf of the clk tree whose buffer is nearest, so that it is clocked like the
# registers around it.
set leaves {}
foreach net [$block getNets] {
    if {[string match clknet_leaf_*_clk [$net getName]] && ![string match *ring_clk [$net getName]]} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend leaves [list $net [$iterm getInst]]
            }
        }
    }
}
proc distance {first second} {
    lassign [$first getLocation] x1 y1
    lassign [$second getLocation] x2 y2
    return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}
foreach inst $new_insts {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} continue
    set best {}
    foreach leaf $leaves {
        set length [distance $inst [lindex $leaf 1]]
        if {$best eq {} || $length < [lindex $best 0]} {
            set best [list $length [lindex $leaf 0]]
        }
    }
    set leaf_net [lindex $best 1]
    set old_net [$clock getNet]
    if {$old_net ne $leaf_net} {
        $clock disconnect
        $clock connect $leaf_net
        puts "eco: [$inst getName] CLK moved from [$old_net getName] to [$leaf_net getName]"
    }
    puts [format "eco: %s on %s, %.1f um from its buffer" [$inst getName] [$leaf_net getName] \
        [expr {[lindex $best 0] / double($dbu)}]]
}

# MOVED CELLS
set moved 0
set channel [open $::env(OUTPUT_DB).moved.txt w]
dict for {name place} $base_places {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getLocation] ne $place} {
        puts $channel "$name [join $place ,] -> [join [$inst getLocation] ,]"
        incr moved
    }
}
close $channel
puts "figure eco_cells_moved $moved"

# ROUTING OF THE CHANGED NETS
set routed [eco_route_changes]
puts "eco: $routed"
check_placement -verbose

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)

# REPORTS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_stage eco_update
