source flow/bct_bank/setup.tcl

# OUTLINE
# The bank is a slice of 231 rows. Its width is given as a number, 291.33 um as set at RTL freeze or that of the
# second floorplan (BANK_WIDTH), both derived in the specification, so that a netlist change cannot move it.
set site_width 0.054
set row_height 0.27
set core_height [expr {231 * $row_height}]
set core_width 291.33
if {[info exists ::env(BANK_WIDTH)] && $::env(BANK_WIDTH) ne ""} {
    set core_width $::env(BANK_WIDTH)
}

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match DFFHQNx*_ASAP7_75t_* [$master getName]]} {
        set scan_master [[ord::get_db] findMaster [regsub {^DFFHQN} [$master getName] SDFH]]
        set cell_area [expr {$cell_area + [$scan_master getWidth] * [$scan_master getHeight] / double($dbu * $dbu)}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um" $cell_area $macro_area $core_width $core_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $core_width $core_height] \
    -core_area [list 0 0 $core_width $core_height]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# TAG MACROS
# Four facing pairs in one row along the north edge. The macro pins are on M4 at the west edge, so the west macro of
# each pair is mirrored (MY) and the pins of a pair face each other across its channel. The channel keeps rows of
# 14 um between the halos, and the five spaces around the pairs are equal.
set halo 1.08
set channel [expr {14.04 + 2 * $halo}]
set tag_macros [lsort -dictionary [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    $inst getName
}]]
set tag_master [[ord::get_db] findMaster fakeram_256x64]
set tag_width [expr {[$tag_master getWidth] / double($dbu)}]
set tag_height [expr {[$tag_master getHeight] / double($dbu)}]
set pair_width [expr {2 * $tag_width + $channel}]
set space [expr {($core_width - 4 * $pair_width) / 5}]

# Macro pins must sit on M4 tracks, whose pitch is 0.048 um.
set tag_y [expr {floor(($core_height - $tag_height) / 0.048) * 0.048}]

foreach {west east} $tag_macros pair {0 1 2 3} {
    set pair_x [expr {$space + $pair * ($pair_width + $space)}]
    set west_x [expr {round($pair_x / $site_width) * $site_width}]
    set east_x [expr {round(($pair_x + $tag_width + $channel) / $site_width) * $site_width}]
    place_macro -macro_name $west -location [list $west_x $tag_y] -orientation MY -exact
    place_macro -macro_name $east -location [list $east_x $tag_y] -orientation R0 -exact
}

# WAITER MACRO
# Against the south edge in the middle, among the MSHR file and the control, pins facing west.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_64x28"} continue
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set waiter_x [expr {round(($core_width - $width) / 2 / $site_width) * $site_width}]
    place_macro -macro_name [$inst getName] -location [list $waiter_x 0] -orientation R0 -exact
}

# PINS
# West edge from north to south, then east edge from north to south, each bus with its most significant bit north.
# Pins of one edge are spread evenly over the M4 tracks of the edge.
proc ports_in_order {block patterns} {
    set ordered {}
    foreach pattern $patterns {
        set group {}
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {[$bterm getSigType] in {POWER GROUND}} continue
            if {$name eq $pattern || [regexp "^${pattern}\\\[(\\d+)\\\]$" $name -> bit]} {
                lappend group [list [expr {[info exists bit] ? $bit : 0}] $name]
                unset -nocomplain bit
            }
        }
        foreach entry [lsort -integer -decreasing -index 0 $group] {
            lappend ordered [lindex $entry 1]
        }
    }
    return $ordered
}

set west_pins [ports_in_order $block {
    cfg_in_valid cfg_in_data clk rst_n scan_en scan_in scan_out
    lk_valid lk_ready lk_data fill_valid fill_ready fill_data cfg_out_valid cfg_out_data
}]
set east_pins [ports_in_order $block {
    hit_valid hit_data hit_credit miss_valid miss_data miss_credit miss_done_valid miss_done_id
}]
set unplaced [llength [$block getBTerms]]
foreach {edge_x pins} [list 0 $west_pins $core_width $east_pins] {
    set first_track 4
    set last_track [expr {int(($core_height - 0.012) / 0.048) - 4}]
    set count [llength $pins]
    set index 0
    foreach pin $pins {
        set track [expr {$last_track - round($index * double($last_track - $first_track) / ($count - 1))}]
        place_pin -pin_name $pin -layer M4 -location [list $edge_x [expr {0.012 + $track * 0.048}]] \
            -force_to_die_boundary
        incr index
    }
    incr unplaced -$count
}
if {$unplaced != 0} {
    error "floorplan: $unplaced ports have no place on the west or east edge"
}

# TAPS AND KEEP-OUTS
# Rows are cut back by the halo around every macro, which keeps cells off the macro edges.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo -halo_width_y $halo

# SCAN FLOPS
source scripts/scan_swap.tcl

write_db $::env(OUTPUT_DB)
