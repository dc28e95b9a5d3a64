source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]

# SRAM CLOCK PINS
# The tree builder puts the table and FIFO macros on the early branch that it builds for the banks, whose views carry
# their own insertion delay, and the FIFO came out 180 ps ahead of its registers. Their clock pins are therefore
# taken off before the tree is built and given buffers of their own afterwards.
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macros} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk rclk wclk} || [$iterm getNet] eq "NULL"} continue
        dict lappend sram_pins $inst [list $iterm [[$iterm getNet] getName]]
        $iterm disconnect
    }
}

# CLOCK TREES
# The root and trunk buffers are strong enough for the run along the north channel to the far banks.
estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
    -sink_clustering_enable -balance_levels

set_propagated_clock [all_clocks]

# SRAM CLOCK BUFFERS
# Each macro gets one buffer beside its clock pin, fed from the net of the nearest leaf buffer or from the net one
# level up, so that it shares that leaf's path. A copy of the leaf itself is sized for a few registers and left among
# them: at release 1.1 three of them were BUFx4 copies that drove the 25 fF pin over 13 to 24 um and came 20 to 44 ps
# after the leaf's registers. The feed and size are instead the pair that brings the clock pin nearest the mean
# arrival at the leaf's registers. The level up is tried only when no size on the leaf's own net comes within 10 ps,
# as for the FIFO's two clock pins.
set sram_feed_tolerance 10
set sram_buffer_sizes {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
set db [ord::get_db]

proc sta_pin {iterm} {
    get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc latest_arrival {iterms} {
    tcl::mathfunc::max {*}[lmap iterm $iterms {get_property [sta_pin $iterm] arrival_max_rise}]
}

set sram_buffers 0
dict for {inst pins} $sram_pins {
    set root [lindex $pins 0 1]
    set macro_box [$inst getBBox]
    set best ""
    set best_distance Inf
    foreach net [$block getNets] {
        if {![regexp {^clknet_leaf_\d+_(.*)$} [$net getName] -> leaf_root] || $leaf_root ne $root} continue
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set box [[$driver getInst] getBBox]
            set distance [expr {abs([$box xCenter] - [$macro_box xCenter]) + abs([$box yCenter] - [$macro_box yCenter])}]
            if {$distance < $best_distance} {
                set best [$driver getInst]
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "cts: no leaf of the $root tree for [$inst getName]"
    }
    set leaf_arrivals {}
    foreach iterm [[[$best findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend leaf_arrivals [get_property [sta_pin $iterm] arrival_max_rise]
        }
    }
    set target [expr {[tcl::mathop::+ {*}$leaf_arrivals] / [llength $leaf_arrivals]}]

    set feeds [list [[$best findITerm A] getNet]]
    foreach iterm [[lindex $feeds 0] getITerms] {
        if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm A] ne "NULL"} {
            lappend feeds [[[$iterm getInst] findITerm A] getNet]
        }
    }

    set buffer [odb::dbInst_create $block [$db findMaster [lindex $sram_buffer_sizes 0]] "sram_clock_buffer_$sram_buffers"]
    set net [odb::dbNet_create $block "sram_clock_$sram_buffers"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    set clock_iterms [lmap entry $pins {lindex $entry 0}]
    foreach iterm $clock_iterms {
        $iterm connect $net
    }

    # Beside the first clock pin, outside the macro on the pin's side; detailed placement legalizes it later.
    lassign [[lindex $clock_iterms 0] getAvgXY] found pin_x pin_y
    set width [[$buffer getMaster] getWidth]
    set height [[$buffer getMaster] getHeight]
    if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
        set x [expr {[$macro_box xMin] - $width}]
    } else {
        set x [$macro_box xMax]
    }
    $buffer setLocation $x [expr {$pin_y - $height / 2}]
    $buffer setPlacementStatus PLACED

    set chosen {}
    set chosen_gap Inf
    set tried {}
    foreach feed $feeds {
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $feed
        foreach size $sram_buffer_sizes {
            $buffer swapMaster [$db findMaster $size]
            estimate_parasitics -placement
            set arrival [latest_arrival $clock_iterms]
            lappend tried [format "%s %s %.1f" [$feed getName] $size $arrival]
            if {abs($arrival - $target) < $chosen_gap} {
                set chosen [list $feed $size]
                set chosen_gap [expr {abs($arrival - $target)}]
            }
        }
        if {$chosen_gap <= $sram_feed_tolerance} break
    }
    lassign $chosen feed size
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $feed
    $buffer swapMaster [$db findMaster $size]
    puts [format "cts: %s on %s from %s, beside leaf %s; its registers at %.1f ps; tried %s" \
        [$inst getName] $size [$feed getName] [$best getName] $target [join $tried ", "]]
    incr sram_buffers
}
global_connect
set_dont_touch [get_cells sram_clock_buffer_*]

# SCAN ORDER BY CLOCK LEAF
source $::env(SCAN_REORDER_TCL)

# PORT BUDGETS AFTER THE TREE
# The port delays count from the mean arrival of the clock at the registers, which is known only now.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# REPAIR
estimate_parasitics -placement
repair_clock_nets
repair_timing -setup -hold -hold_margin 10
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_clock_skew
report_stage cts

write_db $::env(OUTPUT_DB)
