source [file join [file dirname [info script]] read_layout.tcl]

# STRIPS
# The west strip runs from the die's west edge to the banks' west edges, the east strip from their east edges to the
# die's east edge, each from the south edge to the top of the bank slices. The north channel above is left out.
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "bct_bank"} {
        lappend banks $inst
    }
}
if {[llength $banks] != 4} {
    puts "FAIL strip fill: [llength $banks] bct_bank instances in $::env(DEF), not four"
    exit 1
}
set die [$block getDieArea]
set bank_west [$die xMax]
set bank_east [$die xMin]
set slice_top [$die yMin]
foreach bank $banks {
    set box [$bank getBBox]
    set bank_west [expr {min($bank_west, [$box xMin])}]
    set bank_east [expr {max($bank_east, [$box xMax])}]
    set slice_top [expr {max($slice_top, [$box yMax])}]
}
set strips [list west [$die xMin] $bank_west east $bank_east [$die xMax]]

# AREAS
# The fill is given twice: over the strip's area beside the banks less its macros, as the east strip's 63% of the top
# closure was taken, and over the rows that the tap insertion left after cutting them back around the macros. A cell
# counts in the strip that holds its centre. Fill and decap cells are left out, taps and spares count.
proc overlap {low high from to} {
    return [expr {max(0, min($high, $to) - max($low, $from))}]
}

foreach {name x0 x1} $strips {
    set strip_area [expr {double($x1 - $x0) * ($slice_top - [$die yMin])}]
    set row_area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= $slice_top} continue
        set row_area [expr {$row_area + [overlap [$box xMin] [$box xMax] $x0 $x1] * double([$box dy])}]
    }
    set cell_area 0.0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] eq "bct_bank" || [$master getType] eq "CORE_SPACER"} continue
        if {[string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} continue
        set box [$inst getBBox]
        set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        if {$centre_x < $x0 || $centre_x >= $x1 || $centre_y >= $slice_top} continue
        set area [expr {[$master getWidth] * double([$master getHeight])}]
        if {[$master isBlock]} {
            set strip_area [expr {$strip_area - $area}]
            continue
        }
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
    set strip_um2 [expr {$strip_area / $dbu / $dbu}]
    set row_um2 [expr {$row_area / $dbu / $dbu}]
    set cell_um2 [expr {$cell_area / $dbu / $dbu}]
    if {$row_um2 <= 0 || $strip_um2 <= 0} {
        puts "FAIL strip fill: the $name strip has no rows"
        exit 1
    }
    puts [format "strip %s: x %.3f to %.3f um (%.3f um), %d cells of %.1f um2" $name [expr {$x0 / $dbu}] \
        [expr {$x1 / $dbu}] [expr {($x1 - $x0) / $dbu}] $cells $cell_um2]
    puts [format "strip %s: fill %.1f%% of %.1f um2 beside the banks less macros, %.1f%% of %.1f um2 of rows" \
        $name [expr {100.0 * $cell_um2 / $strip_um2}] $strip_um2 [expr {100.0 * $cell_um2 / $row_um2}] $row_um2]
}
exit 0
