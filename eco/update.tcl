# The tree is built, so the constraints' port budgets count from the registers' mean clock arrival.
set ::clock_tree_built 1
source flow/bct_top/setup.tcl
source flow/bct_top/report.tcl
set_propagated_clock [all_clocks]
source $::env(ECO_NETLIST_TCL)

# BASE LAYOUT
# Places of every design cell, for the list of cells that move, and their placement status, which each legalization
# below restores after it has locked them. Fill is taken out and put back in the final stage.
set base_places [dict create]
set base_status [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
        dict set base_places [$inst getName] [$inst getLocation]
        dict set base_status [$inst getName] [$inst getPlacementStatus]
    }
}
proc base_status {inst} {
    if {[dict exists $::base_status [$inst getName]]} {
        return [dict get $::base_status [$inst getName]]
    }
    return PLACED
}
set fill_before [expr {[llength [$block getInsts]] - [dict size $base_places]}]
remove_fillers
puts "figure eco_fill_removed $fill_before"
report_area eco_base

# NETLIST
set base_routes [eco_begin]
puts "figure eco_base_overflow [dict get $base_routes overflow]"
set changed_nets [eco_take_netlist $::env(ECO_TARGET)]
puts "figure eco_nets_changed $changed_nets"

# The new registers are named in the constraints, which are read again now that they exist.
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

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
# Each new cell starts at the median place of the cells that it connects to, leaving out clock nets and nets of more
# than 30 pins. The median keeps a cell on the side of the banks where most of its logic is, where a mean could put
# it over a bank. Every cell of the base is then locked, so that only the new cells are legalized, into the room that
# the fill left.
proc median {values} {
    set sorted [lsort -integer $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}
foreach inst $new_insts {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 30} continue
        if {[string match clknet* [$net getName]]} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || [lsearch -exact $new_insts $neighbour] >= 0} continue
            lassign [$neighbour getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs]} {
        $inst setLocation [median $xs] [median $ys]
    }
}

foreach inst [$block getInsts] {
    if {[dict exists $base_places [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[dict exists $base_places [$inst getName]]} {
        $inst setPlacementStatus [base_status $inst]
    }
}
check_placement -verbose

# CHANNEL BUFFERS
# No top wire crosses a bank, so every net between the west and the east strip runs in the north channel. Where a new
# net reaches pins in a strip other than its driver's, those pins get a buffer at the north end of their strip, beside
# the channel. The global router then takes the channel rather than the banks, over which the top has no horizontal
# capacity, because the channel is no longer a detour.
set banks [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq "bct_bank" ? $inst : [continue]} }]
set banks_west [tcl::mathfunc::min {*}[lmap bank $banks { [$bank getBBox] xMin }]]
set banks_east [tcl::mathfunc::max {*}[lmap bank $banks { [$bank getBBox] xMax }]]
set banks_north [tcl::mathfunc::max {*}[lmap bank $banks { [$bank getBBox] yMax }]]
proc side {x} {
    expr {$x < $::banks_west ? "west" : ($x >= $::banks_east ? "east" : "middle")}
}
set new_nets [dict create]
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![string match clknet* [$net getName]]} {
            dict set new_nets [$net getName] $net
        }
    }
}
set channel_buffers {}
dict for {name net} $new_nets {
    set driver_side middle
    set loads {west {} east {}}
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        if {[$iterm isOutputSignal]} {
            set driver_side [side $x]
        } elseif {[side $x] ne "middle"} {
            dict lappend loads [side $x] [get_pins [$iterm getName]]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set driver_side [side [[[lindex [$bterm getBPins] 0] getBBox] xMin]]
        }
    }
    foreach far {west east} {
        if {$far eq $driver_side || ![llength [dict get $loads $far]]} continue
        set x [expr {$far eq "west" ? $banks_west - $dbu : $banks_east + $dbu}]
        set location [list [expr {$x / double($dbu)}] [expr {$banks_north / double($dbu)}]]
        set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [dict get $loads $far] -location $location \
            -buffer_name eco_channel -net_name eco_channel]
        lappend channel_buffers [$block findInst [get_full_name $buffer]]
        puts "eco: net $name from the $driver_side gets a channel buffer for [llength [dict get $loads $far]] pins in the $far strip"
    }
}
puts "figure eco_channel_buffers [llength $channel_buffers]"
foreach inst [$block getInsts] {
    if {[lsearch -exact $channel_buffers $inst] < 0} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[lsearch -exact $channel_buffers $inst] < 0} {
        $inst setPlacementStatus [base_status $inst]
    }
}
set new_insts [concat $new_insts $channel_buffers]

# CLOCK
# Each new register hangs on the leaf of the clk tree that clocks the nearest register of the base, so that it is
# clocked like the registers around it. A leaf chosen by the distance to its buffer alone can be an early one.
set base_flops {}
foreach inst [$block getInsts] {
    if {![dict exists $base_places [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL" && [string match clknet_leaf_*_clk [$net getName]] && ![string match *ring_clk [$net getName]]} {
        lappend base_flops [list $inst $net]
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
    foreach flop $base_flops {
        set length [distance $inst [lindex $flop 0]]
        if {$best eq {} || $length < [lindex $best 0]} {
            set best [list $length [lindex $flop 1] [lindex $flop 0]]
        }
    }
    lassign $best length leaf_net neighbour
    set old_net [$clock getNet]
    if {$old_net ne $leaf_net} {
        $clock disconnect
        $clock connect $leaf_net
    }
    puts [format "eco: %s on %s, the leaf of %s, %.1f um away" [$inst getName] [$leaf_net getName] \
        [$neighbour getName] [expr {$length / double($dbu)}]]
}

# ROUTING OF THE CHANGED NETS
# Global routes first, whose overflow is reported, then the detailed route of the nets without wires.
set routed [eco_route_changes]
puts "eco: $routed"
puts "figure eco_global_overflow [dict get $routed overflow]"
foreach inst $new_insts {
    lassign [$inst getLocation] x y
    puts [format "eco: placed %s at %.2f %.2f" [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# REPAIR OF THE NEW LOGIC
# The new logic is sized and buffered on its global routes before any detailed wire is drawn, because its nets across
# the channel are several hundred microns long. Every cell and net of the base is kept as it is here, and hold waits for
# the repair stage after routing, which times the whole layout on extracted wires.
estimate_parasitics -global_routing
foreach inst [$block getInsts] {
    if {[dict exists $base_places [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
set held_nets {}
foreach net [$block getNets] {
    set free 0
    foreach iterm [$net getITerms] {
        if {![dict exists $base_places [[$iterm getInst] getName]]} {
            set free 1
            break
        }
    }
    if {!$free && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
global_route -start_incremental
repair_design
repair_timing -setup
foreach net $held_nets {
    $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
    if {[dict exists $base_places [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[dict exists $base_places [$inst getName]]} {
        $inst setPlacementStatus [base_status $inst]
        $inst setDoNotTouch 0
    }
}
global_route -end_incremental
estimate_parasitics -global_routing
puts [format "figure eco_global_setup_wns_ps %.1f" [worst_slack -max]]
puts [format "figure eco_global_hold_wns_ps %.1f" [worst_slack -min]]

# Detailed routing starts only from global routes whose overflow is no more than ECO_OVERFLOW_LIMIT edges over the
# base's. The north channel is full in the global router's view, although the base's wires in it route clean.
if {[dict get $routed overflow] > [dict get $base_routes overflow] + $::env(ECO_OVERFLOW_LIMIT)} {
    write_db $::env(OUTPUT_DB).global.odb
    error "eco: global routes overflow by [dict get $routed overflow], the base by [dict get $base_routes overflow]"
}
set drc_report $::env(OUTPUT_DB).drc.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $drc_report
set channel [open $drc_report]
puts "figure eco_route_violations [regexp -all -line {^violation type:} [read $channel]]"
close $channel
check_placement -verbose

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

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)

# REPORTS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_stage eco_update
