source [file join [file dirname [info script]] read_layout.tcl]

set target 53.0
set tolerance 2.0
set hard_blocks [expr {[info exists ::env(HARD_BLOCKS)] ? $::env(HARD_BLOCKS) : {}}]

# AREAS
# The level's own standard cells, taps included, and its own macros count. Fillers and decaps do not, because they
# only fill what is left. The hardened blocks that HARD_BLOCKS names are taken off the core instead. Spare cells
# (spare_*) are summed apart, so that both figures can be judged.
set cell_area 0.0
set macro_area 0.0
set block_area 0.0
set spare_area 0.0
set cells 0
set macros 0
set blocks 0
set spares 0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    if {![$inst isPlaced]} {
        incr unplaced
    }
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[$master getName] in $hard_blocks} {
        set block_area [expr {$block_area + $area}]
        incr blocks
    } elseif {[string match spare_* [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
        incr spares
    } elseif {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macros
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]

if {[llength $hard_blocks] && $blocks == 0} {
    puts "FAIL utilization: no instance of $hard_blocks in $::env(DEF)"
    exit 1
}
if {$unplaced} {
    puts "FAIL utilization: $unplaced instances are not placed"
    exit 1
}
set available [expr {$core_area - $block_area}]
if {$available <= 0} {
    puts "FAIL utilization: no core area left outside the hardened blocks"
    exit 1
}

# RESULT
# Spares count toward the upper bound. LOW_BOUND_WITHOUT_SPARES=1 judges the lower bound on the design alone, so
# that spares cannot lift a level that misses it.
set design [expr {100.0 * ($cell_area + $macro_area) / $available}]
set spared [expr {100.0 * ($cell_area + $macro_area + $spare_area) / $available}]
puts [format "cells %d, %.1f um2; macros %d, %.1f um2" $cells $cell_area $macros $macro_area]
puts [format "spares %d, %.1f um2" $spares $spare_area]
puts [format "core %.1f um2, less %d hardened blocks of %.1f um2, leaves %.1f um2" \
    $core_area $blocks $block_area $available]
puts [format "utilization %.2f%% without spares, %.2f%% with spares" $design $spared]

set low [expr {$target - $tolerance}]
set high [expr {$target + $tolerance}]
set without_spares [expr {[info exists ::env(LOW_BOUND_WITHOUT_SPARES)] && $::env(LOW_BOUND_WITHOUT_SPARES)}]
set low_figure [expr {$without_spares ? $design : $spared}]
set verdict [expr {$low_figure >= $low && $spared <= $high ? "PASS" : "FAIL"}]
if {$spares == 0} {
    puts [format "%s utilization: %.2f%% (%.0f to %.0f)" $verdict $spared $low $high]
} elseif {$without_spares} {
    puts [format "%s utilization: %.2f%% without spares against %.0f, %.2f%% with spares against %.0f" \
        $verdict $design $low $spared $high]
} else {
    puts [format "%s utilization: %.2f%% with spares (%.0f to %.0f)" $verdict $spared $low $high]
}
exit [expr {$verdict eq "PASS" ? 0 : 1}]
