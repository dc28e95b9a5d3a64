source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]

# SRAM CLOCK PINS
# The tree builder puts the table and FIFO macros on the early branch that it builds for the banks, whose views carry
# their own insertion delay, and the FIFO came out 180 ps ahead of its registers. Their clock pins are therefore
# taken off before the tree is built. Afterwards each macro gets a copy of the nearest leaf buffer of its clock,
# driven from the same net as that leaf, because a macro's clock pin loads a leaf as much as 40 registers do.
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
    set buffer [odb::dbInst_create $block [$best getMaster] "sram_clock_buffer_$sram_buffers"]
    set net [odb::dbNet_create $block "sram_clock_$sram_buffers"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    foreach entry $pins {
        [lindex $entry 0] connect $net
    }
    set box [$best getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    puts "cts: [$inst getName] on a copy of [$best getName] ([[$best getMaster] getName])"
    incr sram_buffers
}
global_connect
set_dont_touch [get_cells sram_clock_buffer_*]
set_propagated_clock [all_clocks]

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
