set ::clock_tree_built 1
source $::env(LEVEL_SETUP)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set platform $::env(PLATFORM_DIR)
set db [ord::get_db]
define_process_corner -ext_model_index 0 X

proc figure {name value} {
    puts "figure $name $value"
    puts $::figures "$name $value"
}
set figures [open $::env(OUTPUT_FIGURES) w]

# TIMING ON EXTRACTED WIRES
proc time_extracted {stage} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    set spef $::env(OUTPUT_DB).$stage.spef
    write_spef $spef
    foreach corner $::corners {
        read_spef -corner $corner $spef
    }
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    figure ${stage}_setup_ps [format %.1f [sta::worst_slack -max]]
    figure ${stage}_hold_ps [format %.1f [sta::worst_slack -min]]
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

proc spare {inst} {
    string match spare_* [$inst getName]
}

# PLAN
# Group lines give a name and a place, cell lines the cells of every group and scan lines each group's scan flops.
set groups {}
set cells {}
set ties {}
set scan [dict create]
set channel [open $::env(SPARE_PLAN)]
foreach line [split [read $channel] \n] {
    set line [string trim [regsub {#.*} $line {}]]
    if {$line eq ""} continue
    switch -- [lindex $line 0] {
        bound {}
        group { lappend groups [lrange $line 1 3] }
        cell {
            if {[lindex $line 3] eq "tie"} {
                lappend ties [lindex $line 1]
            } else {
                lappend cells [lindex $line 1] [lindex $line 2]
            }
        }
        scan { dict lappend scan [lindex $line 1] [lindex $line 2] [lindex $line 3] }
        default { error "spare plan: cannot read '$line'" }
    }
}
close $channel

# BASE
set base_places [dict create]
set base_status [dict create]
set base_held [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
        dict set base_places [$inst getName] [$inst getLocation]
        dict set base_status [$inst getName] [$inst getPlacementStatus]
        dict set base_held [$inst getName] [$inst isDoNotTouch]
    }
}
figure base_cells [dict size $base_places]
figure base_wire_um [wire_length_um]
time_extracted base

set fill_before [expr {[llength [$block getInsts]] - [dict size $base_places]}]
remove_fillers
figure fill_removed $fill_before

# SPARE CELLS
# Every cell of a group starts at the group's place. With every base cell locked, the legalizer then puts them into
# the nearest room that the fill left.
global_route -start_incremental
set spares {}
set spare_flops {}
foreach group $groups {
    lassign $group name x y
    set location [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
    set masters {}
    foreach {master count} $cells {
        lappend masters {*}[lrepeat $count $master]
    }
    if {[dict exists $scan $name]} {
        foreach {master count} [dict get $scan $name] {
            lappend masters {*}[lrepeat $count $master]
        }
    }
    set members {}
    set index 0
    foreach master $masters {
        lappend members [list spare_${name}_$index $master]
        incr index
    }
    foreach master $ties {
        lappend members [list spare_${name}_[string tolower [string range $master 0 4]] $master]
    }
    set low [odb::dbNet_create $block spare_${name}_lo]
    set high [odb::dbNet_create $block spare_${name}_hi]
    foreach member $members {
        lassign $member inst_name master_name
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spare: no master $master_name"
        }
        set inst [odb::dbInst_create $block $master $inst_name]
        $inst setLocation {*}$location
        $inst setPlacementStatus PLACED
        lappend spares $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set pin [[$iterm getMTerm] getName]
            if {$master_name eq "TIELOx1_ASAP7_75t_R" && $pin eq "L"} {
                $iterm connect $low
            } elseif {$master_name eq "TIEHIx1_ASAP7_75t_R" && $pin eq "H"} {
                $iterm connect $high
            } elseif {$pin eq "CLK"} {
                lappend spare_flops $inst
            } elseif {[$iterm isInputSignal]} {
                $iterm connect [expr {$pin in {SETN RESETN} ? $high : $low}]
            }
        }
    }
}
global_connect
figure spare_cells [llength $spares]

foreach inst [$block getInsts] {
    if {[dict exists $base_places [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[dict exists $base_places [$inst getName]]} {
        $inst setPlacementStatus [dict get $base_status [$inst getName]]
    }
}
check_placement -verbose

# Distance of each spare from its group's place, which the legalizer chose.
set farthest 0.0
foreach inst $spares {
    regexp {^spare_([^_]+)_} [$inst getName] -> name
    set group [lsearch -inline -index 0 $groups $name]
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set distance [expr {abs($cx - [lindex $group 1]) + abs($cy - [lindex $group 2])}]
    set farthest [expr {max($farthest, $distance)}]
    puts [format "spare: %s %s at %.3f %.3f, %.2f um from its group's place" [$inst getName] \
        [[$inst getMaster] getName] $cx $cy $distance]
}
figure spare_farthest_from_place_um [format %.2f $farthest]

# CLOCK OF THE SPARE FLOPS
# Each spare flop hangs on the clk leaf of the nearest scan flop of the base, so that a fix needs no clock change and
# sign-off finds no register without a clock. Leaves of ring_clk and of the clock gates are left out.
set leaf_flops {}
foreach inst [$block getInsts] {
    if {![dict exists $base_places [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL" && [string match clknet_leaf_*_clk [$net getName]] && ![string match *ring_clk [$net getName]]} {
        lassign [$inst getLocation] x y
        lappend leaf_flops [list $x $y $net [$inst getName]]
    }
}
if {![llength $leaf_flops]} {
    error "spare: no scan flop of the base on a clk leaf"
}
set longest 0.0
foreach inst $spare_flops {
    lassign [$inst getLocation] x y
    set best {}
    foreach flop $leaf_flops {
        set length [expr {abs($x - [lindex $flop 0]) + abs($y - [lindex $flop 1])}]
        if {$best eq {} || $length < [lindex $best 0]} {
            set best [list $length {*}[lrange $flop 2 3]]
        }
    }
    lassign $best length leaf neighbour
    [$inst findITerm CLK] connect $leaf
    set longest [expr {max($longest, $length / double($dbu))}]
    puts [format "spare: %s on %s, the leaf of %s, %.1f um away" [$inst getName] [$leaf getName] $neighbour \
        [expr {$length / double($dbu)}]]
}
figure spare_flops_on_leaves [llength $spare_flops]
foreach inst $spares {
    $inst setDoNotTouch 1
}
figure spare_flop_leaf_distance_um [format %.1f $longest]

# ROUTING OF THE NEW NETS AND LEAF BRANCHES
global_route -end_incremental
detailed_route {*}$::env(ROUTE_ARGS) -output_drc $::env(OUTPUT_DB).route_drc.rpt
set channel [open $::env(OUTPUT_DB).route_drc.rpt]
figure route_violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
figure routed_wire_um [wire_length_um]

# REPAIR ROUND
# On extracted wires, with every base cell and every spare held, so that the repair can only add buffers, and only
# those are legalized. The hold margin is set just under zero, because the router pads every endpoint that meets hold
# narrowly otherwise, and the base's own repair has already set those margins.
time_extracted routed
foreach inst [$block getInsts] {
    $inst setDoNotTouch 1
}
set before [llength [$block getInsts]]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin -0.1
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $base_places [$inst getName]] && [lsearch -exact $spares $inst] < 0} {
        lappend added $inst
    } else {
        $inst setPlacementStatus LOCKED
    }
}
figure repair_cells_added [llength $added]
detailed_placement
foreach inst [$block getInsts] {
    if {[dict exists $base_places [$inst getName]]} {
        $inst setPlacementStatus [dict get $base_status [$inst getName]]
    } else {
        $inst setPlacementStatus PLACED
    }
    if {[dict exists $base_held [$inst getName]]} {
        $inst setDoNotTouch [dict get $base_held [$inst getName]]
    } elseif {![spare $inst]} {
        $inst setDoNotTouch 0
    }
}
global_route -end_incremental
if {[llength $added]} {
    detailed_route {*}$::env(ROUTE_ARGS) -output_drc $::env(OUTPUT_DB).repair_drc.rpt
    set channel [open $::env(OUTPUT_DB).repair_drc.rpt]
    figure repair_route_violations [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    time_extracted repaired
}

# FILL
filler_placement [concat {*}[lmap master {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lmap vt {R L SL} { string cat $master _ASAP7_75t_ $vt }
}]]
global_connect
check_placement -verbose

# MOVED CELLS AND AREA
set moved 0
dict for {name place} $base_places {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst getLocation] ne $place} {
        puts "spare: base cell $name moved or removed"
        incr moved
    }
}
figure cells_moved $moved
set design_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match CORE* [$master getType]] || [$master getType] in {CORE_SPACER CORE_WELLTAP}
        || [string match TAPCELL* [$master getName]]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[spare $inst]} {
        set spare_area [expr {$spare_area + $area}]
    } else {
        set design_area [expr {$design_area + $area}]
    }
}
figure design_cell_area_um2 [format %.2f $design_area]
figure spare_area_um2 [format %.2f $spare_area]
figure spare_area_pct [format %.3f [expr {100.0 * $spare_area / $design_area}]]
figure final_wire_um [wire_length_um]

# DATABASE, NETLIST AND PARASITICS
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
write_verilog -remove_cells [get_lib_cells -quiet {*/FILLER* */DECAP* */TAPCELL*}] $::env(OUTPUT_NETLIST)
time_extracted final
file rename -force $::env(OUTPUT_DB).final.spef $::env(OUTPUT_SPEF)
close $figures
