# INPUTS
# DB names a database, or DEF and EXTRA_LEF a layout. GCELL_GRID=stored takes only a grid that the router saved,
# auto also forms one by the router's rule where none was saved.
set bank_master [expr {[info exists ::env(BANK_MASTER)] ? $::env(BANK_MASTER) : "bct_bank"}]
set grid_mode [expr {[info exists ::env(GCELL_GRID)] ? $::env(GCELL_GRID) : "auto"}]
set routing_layers [expr {[info exists ::env(ROUTING_LAYERS)] ? $::env(ROUTING_LAYERS) : "M2-M7"}]
if {$grid_mode ni {auto stored}} {
    puts "FAIL bank gcells: GCELL_GRID is $grid_mode, not auto or stored"
    exit 1
}
if {[info exists ::env(DB)] && $::env(DB) ne ""} {
    if {![file readable $::env(DB)]} {
        puts "FAIL bank gcells: cannot read $::env(DB)"
        exit 1
    }
    read_db $::env(DB)
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set layout $::env(DB)
} else {
    source [file join [file dirname [info script]] read_layout.tcl]
    set layout $::env(DEF)
}

proc um {value} {
    return [format %.3f [expr {$value / $::dbu}]]
}

set die [$block getDieArea]
set failures {}

# GCELL GRID
# The router saves its grid with the routes. Without one, the grid is formed as the router forms it: gcells of 15
# times the middle of the mean track pitches of M2, M3 and M4 (each taken down to an even number of database
# units), counted from the die's lower left corner, with the remainder added to the last column and row.
set lines_x {}
set lines_y {}
set grid [$block getGCellGrid]
if {$grid ne "NULL" && $grid ne ""} {
    set lines_x [$grid getGridX]
    set lines_y [$grid getGridY]
    set grid_source "saved by the router"
}
if {![llength $lines_x] || ![llength $lines_y]} {
    if {$grid_mode eq "stored"} {
        lappend failures "no gcell grid in $layout"
    } else {
        if {[$block getMaxRoutingLayer] < 1} {
            catch {set_routing_layers -signal $routing_layers}
        }
        if {[catch {$block getGCellTileSize} step] || $step <= 0} {
            lappend failures "no gcell grid in $layout, and none can be formed ($step)"
        } else {
            set count_x [expr {max(1, [$die dx] / $step)}]
            set count_y [expr {max(1, [$die dy] / $step)}]
            for {set index 0} {$index < $count_x} {incr index} {
                lappend lines_x [expr {[$die xMin] + $index * $step}]
            }
            for {set index 0} {$index < $count_y} {incr index} {
                lappend lines_y [expr {[$die yMin] + $index * $step}]
            }
            set grid_source "formed by the router's rule, gcell [um $step] um"
        }
    }
}
if {[llength $lines_x] && [llength $lines_y]} {
    puts "gcell grid: $grid_source, [llength $lines_x] x [llength $lines_y] gcells,\
        x lines from [um [lindex $lines_x 0]] to [um [lindex $lines_x end]] um,\
        y lines from [um [lindex $lines_y 0]] to [um [lindex $lines_y end]] um"
}

# BANKS
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $bank_master && [$inst isPlaced]} {
        lappend banks $inst
    }
}
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks]
if {![llength $banks]} {
    lappend failures "no placed instance of $bank_master in $layout"
}

if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL bank gcells: $failure"
    }
    exit 1
}

# Every edge of every bank: name, axis of its line, place of the line, and its span along the line.
set edges {}
foreach bank $banks {
    set box [$bank getBBox]
    set name [$bank getName]
    lappend edges [list "$name west edge" x [$box xMin] [$box yMin] [$box yMax]]
    lappend edges [list "$name east edge" x [$box xMax] [$box yMin] [$box yMax]]
    lappend edges [list "$name south edge" y [$box yMin] [$box xMin] [$box xMax]]
    lappend edges [list "$name north edge" y [$box yMax] [$box xMin] [$box xMax]]
    puts "bank $name: [um [$box xMin]] [um [$box yMin]] to [um [$box xMax]] [um [$box yMax]] um"
}

# GCELL OF A PIN
# The router takes the gcell that holds the pin's outer end across the bank edge, and the one outside the bank where
# that end lies on a gcell line. Along the edge it takes the gcell of the pin's centre.
proc gcell_index {lines value low_side} {
    set index [lsearch -bisect -integer -sorted $lines $value]
    if {$index < 0} {
        return 0
    }
    if {$low_side && $index > 0 && [lindex $lines $index] == $value} {
        incr index -1
    }
    return $index
}

proc gcell_span {lines index end} {
    set next [expr {$index + 1 < [llength $lines] ? [lindex $lines [expr {$index + 1}]] : $end}]
    return [list [lindex $lines $index] $next]
}

# Edges that lie strictly inside the gcell. One that runs along the gcell's border does not cut it.
proc cutting_edges {x0 y0 x1 y1} {
    set found {}
    foreach edge $::edges {
        lassign $edge name axis place from to
        if {$axis eq "x"} {
            set inside [expr {$place > $x0 && $place < $x1 && $from < $y1 && $to > $y0}]
        } else {
            set inside [expr {$place > $y0 && $place < $y1 && $from < $x1 && $to > $x0}]
        }
        if {$inside} {
            lappend found "$name at $axis = [um $place]"
        }
    }
    return $found
}

# PINS
set pins 0
set cut 0
set tally [dict create]
foreach bank $banks {
    set outline [$bank getBBox]
    foreach iterm [$bank getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set pin "[$bank getName]/[$mterm getName]"
        set box [$iterm getBBox]
        if {[$box dx] == 0 && [$box dy] == 0} {
            puts "FAIL bank gcells: $pin has no shape"
            exit 1
        }
        set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$box xMin] == [$outline xMin]} {
            set side west
            set column [gcell_index $lines_x [$box xMin] 1]
            set row [gcell_index $lines_y $centre_y 0]
        } elseif {[$box xMax] == [$outline xMax]} {
            set side east
            set column [gcell_index $lines_x [$box xMax] 0]
            set row [gcell_index $lines_y $centre_y 0]
        } elseif {[$box yMin] == [$outline yMin]} {
            set side south
            set column [gcell_index $lines_x $centre_x 0]
            set row [gcell_index $lines_y [$box yMin] 1]
        } elseif {[$box yMax] == [$outline yMax]} {
            set side north
            set column [gcell_index $lines_x $centre_x 0]
            set row [gcell_index $lines_y [$box yMax] 0]
        } else {
            set side inside
            set column [gcell_index $lines_x $centre_x 0]
            set row [gcell_index $lines_y $centre_y 0]
        }
        lassign [gcell_span $lines_x $column [$die xMax]] x0 x1
        lassign [gcell_span $lines_y $row [$die yMax]] y0 y1
        set found [cutting_edges $x0 $y0 $x1 $y1]
        set where "$pin $side, gcell ($column, $row) [um $x0] [um $y0] to [um $x1] [um $y1] um"
        set key "[$bank getName] $side"
        if {![dict exists $tally $key]} {
            dict set tally $key [list 0 0]
        }
        lassign [dict get $tally $key] seen bad
        incr seen
        incr pins
        if {[llength $found]} {
            incr bad
            incr cut
            puts "cut $where: [join $found {, }]"
        } else {
            puts "clear $where"
        }
        dict set tally $key [list $seen $bad]
    }
}

# RESULT
dict for {key counts} $tally {
    lassign $counts seen bad
    puts "$key: $seen pins, $bad in a gcell cut by a bank edge"
}
if {$pins == 0} {
    puts "FAIL bank gcells: the [llength $banks] banks have no signal pins"
    exit 1
}
if {$cut} {
    puts "FAIL bank gcells: $cut of $pins pins of [llength $banks] banks lie in a gcell cut by a bank edge"
    exit 1
}
puts "PASS bank gcells: none of $pins pins of [llength $banks] banks lies in a gcell cut by a bank edge"
exit 0
