# SCAN CHAIN REORDER BY CLOCK LEAF
# Runs after the clock tree is built. A shift path from QN to SI has no logic, so any skew between two neighbours of
# a chain becomes hold repair: at the top, two thirds of the hold buffers stood on SI pins. Each chain keeps its
# flops, its ends and its lockup latches, which keep their places and clock nets. Only the order inside each run
# between two lockups changes: the flops of one clock leaf follow each other, and the leaves follow the nearest one
# from the run's first flop.
set reorder_block [ord::get_db_block]
set reorder_dbu [$reorder_block getDbUnitsPerMicron]

# The first stage of a two-flop synchronizer keeps its second stage right behind it.
set reorder_sync_first {^(.*)\.meta(\$.*)?$}

proc reorder_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc reorder_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Greedy walk over items {key x y}, from a start point, to the nearest item each time.
proc reorder_walk {items x y} {
    set order {}
    while {[llength $items]} {
        set best 0
        set best_distance Inf
        set index 0
        foreach item $items {
            set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set item [lindex $items $best]
        lappend order [lindex $item 0]
        set x [lindex $item 1]
        set y [lindex $item 2]
        set items [lreplace $items $best $best]
    }
    return $order
}

# The SI pin or lockup input that a net reaches, through plain buffers that repair put on the shift path.
proc reorder_next {net} {
    set stack [list $net]
    set seen {}
    while {[llength $stack]} {
        set net [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI" && [string match SDFH* $master]} {
                return [list flop $inst]
            }
            if {$pin eq "D" && [string match scan_lockup_* [$inst getName]]} {
                return [list lockup $inst]
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                set output [$inst findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend stack [$output getNet]
                }
            }
        }
    }
    return ""
}

# The pin at the end of a run that takes the last flop's bit: the lockup latch's D pin, or at the chain's end the
# input of the scan output's port buffer, or the port itself where it has no buffer of its own.
proc reorder_tail_pin {chain lockup} {
    if {$lockup ne ""} {
        return [$lockup findITerm D]
    }
    set port [$::reorder_block findBTerm "scan_out\[$chain\]"]
    set net [$port getNet]
    set driver [reorder_driver $net]
    if {$driver ne "" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]] &&
        [llength [$net getITerms]] == 1} {
        return [[$driver getInst] findITerm A]
    }
    return $port
}

# Removes buffers that drive nothing any more, and those that fed only them.
proc reorder_sweep {net} {
    while {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        set driver [reorder_driver $net]
        if {$driver eq ""} return
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} return
        set input [[$inst findITerm A] getNet]
        $driver disconnect
        [$inst findITerm A] disconnect
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr ::reorder_swept
        set net $input
    }
}

# CHAINS AS STITCHED
# A chain is followed from its scan_in port through each SI pin that the previous stage drives. Units are flops,
# or a synchronizer's two stages together; a lockup latch closes a run.
set reorder_chains 0
set reorder_moved 0
set reorder_links 0
set reorder_same_before 0
set reorder_same_after 0
set reorder_swept 0
foreach chain $::env(SCAN_CHAINS) {
    set port [$reorder_block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "scan_reorder: scan_in\[$chain\] is not connected"
    }
    set net [$port getNet]
    set runs {}
    set run {}
    set run_input $net
    set visited 0
    while {1} {
        set next [reorder_next $net]
        if {$next eq ""} break
        lassign $next kind inst
        incr visited
        if {$visited > 4000} {
            error "scan_reorder: chain $chain does not end"
        }
        if {$kind eq "lockup"} {
            lappend runs [list $run_input $run $inst]
            set run {}
            set net [[$inst findITerm Q] getNet]
            set run_input $net
            continue
        }
        lappend run $inst
        set net [[$inst findITerm QN] getNet]
    }
    if {[llength $run]} {
        lappend runs [list $run_input $run ""]
    }

    # REORDER EACH RUN
    foreach entry $runs {
        lassign $entry input flops lockup
        if {[llength $flops] < 3} continue
        set first [lindex $flops 0]
        set rest [lrange $flops 1 end]

        # Units: a synchronizer's first stage carries its second.
        set followers {}
        set units {}
        for {set index 0} {$index < [llength $rest]} {incr index} {
            set inst [lindex $rest $index]
            if {[regexp $::reorder_sync_first [$inst getName]]} {
                dict set followers [$inst getName] [lindex $rest [expr {$index + 1}]]
                lappend units $inst
                incr index
                continue
            }
            lappend units $inst
        }
        if {[regexp $::reorder_sync_first [$first getName]]} {
            continue
        }

        # Leaves by their clock net, each with the mean place of its flops.
        set leaves {}
        foreach inst $units {
            dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
        }
        set leaf_items {}
        dict for {leaf members} $leaves {
            set sum_x 0.0
            set sum_y 0.0
            foreach inst $members {
                lassign [reorder_center $inst] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
            lappend leaf_items [list $leaf [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
        }

        # The first flop's own leaf comes first.
        set first_leaf [[[$first findITerm CLK] getNet] getName]
        lassign [reorder_center $first] x y
        set leaf_order {}
        if {[dict exists $leaves $first_leaf]} {
            lappend leaf_order $first_leaf
            set leaf_items [lsearch -all -inline -not -exact -index 0 $leaf_items $first_leaf]
        }
        set leaf_order [concat $leaf_order [reorder_walk $leaf_items $x $y]]
        set order [list $first]
        foreach leaf $leaf_order {
            set items {}
            foreach inst [dict get $leaves $leaf] {
                lassign [reorder_center $inst] cx cy
                lappend items [list $inst $cx $cy]
            }
            foreach inst [reorder_walk $items $x $y] {
                lappend order $inst
                lassign [reorder_center $inst] x y
                if {[dict exists $followers [$inst getName]]} {
                    set follower [dict get $followers [$inst getName]]
                    lappend order $follower
                    lassign [reorder_center $follower] x y
                }
            }
        }
        if {[llength $order] != [llength $flops]} {
            error "scan_reorder: chain $chain lost flops in a run ([llength $order] of [llength $flops])"
        }

        # Neighbours on one leaf, before and after.
        foreach list [list $flops $order] name {before after} {
            set same 0
            for {set index 1} {$index < [llength $list]} {incr index} {
                set a [[[lindex $list [expr {$index - 1}]] findITerm CLK] getNet]
                set b [[[lindex $list $index] findITerm CLK] getNet]
                if {$a eq $b} {
                    incr same
                }
            }
            incr ::reorder_same_$name $same
        }
        incr reorder_links [expr {[llength $flops] - 1}]

        # RESTITCH
        # Each SI pin is connected straight to the QN net of its new predecessor, and buffers left driving nothing
        # go. The run's tail (a lockup latch or the scan output) moves to the new last flop.
        set old_last [lindex $flops end]
        set tail_pin [reorder_tail_pin $chain $lockup]

        set previous $first
        foreach inst [lrange $order 1 end] {
            set si [$inst findITerm SI]
            set target [[$previous findITerm QN] getNet]
            set old [$si getNet]
            if {$old ne $target} {
                $si disconnect
                $si connect $target
                reorder_sweep $old
                incr reorder_moved
            }
            set previous $inst
        }
        set last [lindex $order end]
        set last_net [[$last findITerm QN] getNet]
        if {$last ne $old_last} {
            # Only the tail pin moves. A buffer on the way to it may also feed logic, so it stays where it is, and
            # goes only if the tail was its last load.
            set old_tail_net [$tail_pin getNet]
            $tail_pin disconnect
            $tail_pin connect $last_net
            reorder_sweep $old_tail_net
        }
    }
    incr reorder_chains
}
puts "scan_reorder: $reorder_chains chains, $reorder_moved SI pins moved;\
$reorder_swept buffers removed;\
neighbours on one clock leaf $reorder_same_before of $reorder_links before, $reorder_same_after after"
