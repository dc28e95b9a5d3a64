# Holds a placed design and the flow's settings to the floorplan and scan targets of its level. Reads the DEF with
# the kit's abstracts, prints one line for each check, and exits with 1 if any check fails or cannot be made.

# TARGETS
set targets {
    bct_bank {
        utilization {51.0 55.0}
        halo 1.0
        sides {
            west {clk rst_n lk_* fill_* cfg_* scan_*}
            east {hit_* miss_*}
        }
        paired_macro fakeram_256x64
        chains {0 1 2 3}
        chain_length 2000
        unscanned {}
        top_layer M6
    }
    bct_top {
        utilization {51.0 55.0}
        utilization_stage final
        halo 1.0
        sides {
            west {lk_* fill_* scan_*\\\[?\\\] scan_*\\\[1\[0-5\]\\\]}
            east {hit_* be_*}
            north {clk rst_n scan_en ring_* scan_*\\\[1\[6-9\]\\\]}
        }
        paired_macro {}
        chains {16 17 18 19}
        chain_length 2000
        unscanned {*reset_sync*}
        top_layer M7
    }
}

set failures 0
proc result {name ok detail} {
    global failures
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

proc microns {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc run_checks {} {
    global targets

    # DESIGN
    set level $::env(LEVEL)
    if {![dict exists $targets $level]} {
        error "no targets for level $level"
    }
    set target [dict get $targets $level]
    set folder $::env(PLATFORM_DIR)/lef
    read_lef $folder/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $folder/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach lef $::env(EXTRA_LEF) {
        read_lef $lef
    }
    read_def $::env(DEF)
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set core [$block getCoreArea]

    # UTILIZATION
    # At the bank: every cell and macro over the core. At the top: the top's own cells and macros over the core less
    # the banks.
    set used 0.0
    set banks 0.0
    set unplaced 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {![$inst isPlaced]} {
            incr unplaced
        }
        if {[$master getName] eq "bct_bank"} {
            set banks [expr {$banks + $area}]
        } else {
            set used [expr {$used + $area}]
        }
    }
    result placed [expr {$unplaced == 0}] "$unplaced instances without a place"
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]] - $banks}]
    set utilization [expr {100.0 * $used / $core_area}]
    lassign [dict get $target utilization] low high
    # The top's floorplan leaves room for the clock tree and hold repair, which add about six points after
    # placement, so its target is held on the final layout (own utilization check) and only printed here.
    if {[dict exists $target utilization_stage] && [info exists ::env(STAGE)] && $::env(STAGE) eq "placed"} {
        puts [format "NOTE utilization: %.2f %% after placement, judged on the final layout (target %.1f to %.1f)" \
            $utilization $low $high]
    } else {
        result utilization [expr {$utilization >= $low && $utilization <= $high}] \
            [format "%.2f %% (target %.1f to %.1f)" $utilization $low $high]
    }

    # MACROS AND KEEP-OUTS
    set halo [dict get $target halo]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "bct_bank"} {
            lappend macros $inst
        }
    }
    set wrong {}
    foreach macro $macros {
        if {[$macro getOrient] ni {R0 MY}} {
            lappend wrong "[$macro getName] [$macro getOrient]"
        }
    }
    result macro_orientation [expr {![llength $wrong]}] \
        "[llength $macros] macros, [llength $wrong] not R0 or MY [lrange $wrong 0 3]"

    set intruders {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$inst isPlaced]} continue
        set box [$inst getBBox]
        foreach macro $macros {
            set keep [$macro getBBox]
            set margin [expr {round($halo * [$block getDbUnitsPerMicron]) - 1}]
            if {[$box xMax] > [$keep xMin] - $margin && [$box xMin] < [$keep xMax] + $margin &&
                [$box yMax] > [$keep yMin] - $margin && [$box yMin] < [$keep yMax] + $margin} {
                lappend intruders [$inst getName]
            }
        }
    }
    result keep_out [expr {![llength $intruders]}] \
        "[llength $intruders] cells within $halo um of a macro [lrange $intruders 0 3]"

    set paired [dict get $target paired_macro]
    if {$paired ne ""} {
        set row {}
        foreach macro $macros {
            if {[[$macro getMaster] getName] eq $paired} {
                lappend row [list [[$macro getBBox] xMin] $macro]
            }
        }
        set row [lsort -integer -index 0 $row]
        set faults {}
        if {[llength $row] % 2} {
            lappend faults "odd count [llength $row]"
        }
        foreach {west east} $row {
            set west [lindex $west 1]
            set east [lindex $east 1]
            if {$east eq ""} break
            if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
                lappend faults "[$west getName] [$west getOrient] / [$east getName] [$east getOrient]"
            }
        }
        result macro_pairs [expr {![llength $faults]}] \
            "[expr {[llength $row] / 2}] pairs of $paired, pins facing unless listed: [lrange $faults 0 3]"
    }

    # PIN SIDES
    set misplaced {}
    set count 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set expected ""
        dict for {side patterns} [dict get $target sides] {
            foreach pattern $patterns {
                if {[string match $pattern $name]} {
                    set expected $side
                }
            }
        }
        set found ""
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box xMin] <= [$die xMin]} {
                    set found west
                } elseif {[$box xMax] >= [$die xMax]} {
                    set found east
                } elseif {[$box yMax] >= [$die yMax]} {
                    set found north
                } elseif {[$box yMin] <= [$die yMin]} {
                    set found south
                }
            }
        }
        if {$expected eq "" || $found ne $expected} {
            lappend misplaced "$name ($found, wanted [expr {$expected eq "" ? "none" : $expected}])"
        }
        incr count
    }
    result pin_sides [expr {![llength $misplaced]}] \
        "$count pins, [llength $misplaced] off their side [lrange $misplaced 0 3]"

    # SCAN CHAINS
    set scan_flops {}
    set plain {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            dict set scan_flops [$inst getName] 0
        } elseif {[regexp {^(DFF|DHL|DLL[^_]*_ASAP7_75t_[A-Z]+$)} $master] && ![string match scan_lockup_* [$inst getName]]} {
            set allowed 0
            foreach pattern [dict get $target unscanned] {
                if {[string match $pattern [$inst getName]]} {
                    set allowed 1
                }
            }
            if {!$allowed} {
                lappend plain [$inst getName]
            }
        }
    }
    result scan_flops [expr {![llength $plain]}] "[llength $plain] registers are no scan flops [lrange $plain 0 3]"
    set limit [dict get $target chain_length]
    set on_chains 0
    foreach chain [dict get $target chains] {
        set input [$block findBTerm "scan_in\[$chain\]"]
        set output [$block findBTerm "scan_out\[$chain\]"]
        if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL"} {
            result chain_$chain 0 "scan_in\[$chain\] or scan_out\[$chain\] is missing or open"
            continue
        }
        lassign [trace_chain $block [$input getNet] "scan_out\[$chain\]" $scan_flops] length last fault
        if {$fault eq ""} {
            foreach name $last {
                dict incr scan_flops $name
            }
            set end [lindex $last end]
            if {[regexp {\.meta(\$.*)?$} $end]} {
                set fault "ends on the synchronizer first stage $end"
            }
        }
        incr on_chains $length
        result chain_$chain [expr {$fault eq "" && $length <= $limit && $length > 0}] \
            "$length flops (at most $limit) [expr {$fault eq "" ? "" : $fault}]"
    }
    set left_out [llength [lmap {name seen} $scan_flops { if {$seen == 1} continue; set name }]]
    result chain_cover [expr {$left_out == 0}] \
        "[dict size $scan_flops] scan flops, $left_out not on exactly one chain"

    # ROUTING LAYERS
    set top_layer [dict get $target top_layer]
    set top_level [[[$block getTech] findLayer $top_layer] getRoutingLevel]
    set setting ""
    set text [read [set channel [open $::env(SETUP)]]]
    close $channel
    regexp {set_routing_layers\s+-signal\s+\S+-(\S+)} $text -> setting
    result routing_setting [expr {$setting eq $top_layer}] \
        "flow sets the top routing layer to [expr {$setting eq "" ? "nothing" : $setting}], target $top_layer"
    set above {}
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia]} continue
                set layer [$wire getTechLayer]
                if {[$layer getRoutingLevel] > $top_level} {
                    lappend above "[$net getName] [$layer getName]"
                }
            }
        }
    }
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                    lappend above "[$bterm getName] [[$box getTechLayer] getName]"
                }
            }
        }
    }
    result routing_layers [expr {![llength $above]}] \
        "[llength [lsort -unique $above]] supply shapes or pins above $top_layer [lrange [lsort -unique $above] 0 3]"
}

# Follows a chain from a net through buffers, inverters (clock inverters too, which repair may place on a scan
# output) and lockup latches to the scan input of the next flop, until it reaches the named output port. Returns the
# length, the flops in order, and a fault or "".
proc trace_chain {block net output scan_flops} {
    set order {}
    set visited {}
    while {1} {
        set next {}
        set port 0
        set frontier [list $net]
        set seen {}
        while {[llength $frontier]} {
            set current [lindex $frontier 0]
            set frontier [lrange $frontier 1 end]
            if {[dict exists $seen [$current getName]]} continue
            dict set seen [$current getName] 1
            foreach bterm [$current getBTerms] {
                if {[$bterm getName] eq $output} {
                    set port 1
                }
            }
            foreach iterm [$current getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {[string match SDFH* $master] && $pin eq "SI"} {
                    lappend next $inst
                } elseif {[regexp {^(BUF|INV|CKINV|HB|DLL)} $master] && $pin in {A D}} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                            lappend frontier [$out getNet]
                        }
                    }
                }
            }
        }
        if {$port && ![llength $next]} {
            return [list [llength $order] $order ""]
        }
        if {[llength $next] != 1} {
            return [list [llength $order] $order "forks or stops after [llength $order] flops ([llength $next] next)"]
        }
        set flop [lindex $next 0]
        set name [$flop getName]
        if {[dict exists $visited $name]} {
            return [list [llength $order] $order "loops at $name"]
        }
        dict set visited $name 1
        lappend order $name
        set out [$flop findITerm QN]
        if {[$out getNet] eq "NULL"} {
            return [list [llength $order] $order "$name has no scan output"]
        }
        set net [$out getNet]
    }
}

if {[catch run_checks message]} {
    puts "FAIL check: $message"
    incr failures
}
puts [expr {$failures ? "FLOORPLAN CHECK FAILED ($failures)" : "FLOORPLAN CHECK PASSED"}]
exit [expr {$failures ? 1 : 0}]
