source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

proc instances_of {master} {
    return [lsort -dictionary [lmap cell [get_cells -hierarchical -filter "ref_name == $master" *] { get_full_name $cell }]]
}

# Area of the design's own cells and macros, with every flop counted at the size of its scan twin, which replaces it
# before placement. The banks are left out. With a pattern, only instances whose names match it are counted.
proc top_area {{pattern *}} {
    set area 0.0
    foreach inst [$::block getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        set master [$inst getMaster]
        set name [$master getName]
        if {$name eq "bct_bank"} continue
        if {[regexp {^DFFHQNx\d_ASAP7_75t_(\w+)$} $name -> vt]} {
            set master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_$vt]
        }
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    return $area
}

# BANK SLICES
set banks [instances_of bct_bank]
if {[llength $banks] != 4} {
    error "expected four bct_bank instances, found [llength $banks]"
}
set bank_master [[ord::get_db] findMaster bct_bank]
set bank_width [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]

# The bank's edge rails reach 23 nm past its outline, so the slices stand one row apart and the rails of neighbouring
# banks never touch.
set row_height 0.27
set site_width 0.054
set bank_gap $row_height

# OUTLINE
# The outline was fixed at RTL freeze and is derived in the specification (section Floorplan): the die is 1.3 wide to
# 1 tall and holds the four bank slices, the west and east strips beside them and the north channel above them. The
# numbers are given here, so that no netlist change can move the die, the strips or the channel. The east strip is
# wider than its share of the top's cells, because the egress had spread into the channel's east end. The second
# floorplan keeps the die and gives its own bank width and west strip (BANK_WIDTH, WEST_STRIP).
set die_width 332.046
set die_height 255.42
set frozen_west_strip 24.192
set west_strip $frozen_west_strip
if {[info exists ::env(WEST_STRIP)] && $::env(WEST_STRIP) ne ""} {
    set west_strip $::env(WEST_STRIP)
}
set expected_bank_width 291.33
if {[info exists ::env(BANK_WIDTH)] && $::env(BANK_WIDTH) ne ""} {
    set expected_bank_width $::env(BANK_WIDTH)
}
set east_strip [expr {$die_width - $west_strip - $bank_width}]
set north_channel [expr {$die_height - 4 * $bank_height - 3 * $bank_gap}]
if {abs($bank_width - $expected_bank_width) > 0.001 || abs($bank_height - 62.37) > 0.001} {
    error "floorplan: the bank is [format %.3f $bank_width] x [format %.3f $bank_height] um, not [format %.3f $expected_bank_width] x 62.37 um"
}
if {$north_channel > 12.0 || $east_strip < 12.0} {
    error "floorplan: north channel [format %.3f $north_channel] um, east strip [format %.3f $east_strip] um"
}
set top_cells [top_area]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
source $platform/openRoad/make_tracks.tcl
puts [format "figure die_width_um %.3f" $die_width]
puts [format "figure die_height_um %.3f" $die_height]
puts [format "figure west_strip_um %.3f" $west_strip]
puts [format "figure east_strip_um %.3f" $east_strip]
puts [format "figure north_channel_um %.3f" $north_channel]
puts [format "figure top_area_scan_um2 %.1f" $top_cells]

# BANKS
# u_bank0 lies under the north channel and u_bank3 on the south edge. Every bank keeps R0, so its west-edge pins face
# the ingress.
set index 0
foreach bank $banks {
    set y [expr {(3 - $index) * ($bank_height + $bank_gap)}]
    place_macro -macro_name $bank -location [list $west_strip $y] -orientation R0
    incr index
}

# The row between two banks is narrower than the pitch of the layers that the banks block, and the router's wires
# there broke spacing to the banks' edges. It is closed to signal routing on M1 to M6, and M7 passes over it.
set tech [[ord::get_db] getTech]
for {set index 0} {$index < 3} {incr index} {
    set y [expr {($index + 1) * ($bank_height + $bank_gap) - $bank_gap}]
    foreach layer {M1 M2 M3 M4 M5 M6} {
        set obstruction [odb::dbObstruction_create $block [$tech findLayer $layer] \
            [expr {round($west_strip * $dbu)}] [expr {round($y * $dbu)}] \
            [expr {round(($west_strip + $bank_width) * $dbu)}] [expr {round(($y + $bank_gap) * $dbu)}]]
        $obstruction setExceptPGNetsObstruction
    }
}

# VOLUME TABLE
# One table macro stands beside each bank at the west edge, mirrored so that its pins face the ingress logic and the
# bank.
set tables [instances_of fakeram7_256x32]
if {[llength $tables] != 4} {
    error "expected four fakeram7_256x32 instances, found [llength $tables]"
}
set table_master [[ord::get_db] findMaster fakeram7_256x32]
set table_height [microns [$table_master getHeight]]
set index 0
foreach table $tables {
    set slice_bottom [expr {(3 - $index) * ($bank_height + $bank_gap)}]
    set y [expr {$slice_bottom + ($bank_height - $table_height) / 2}]
    place_macro -macro_name $table -location [list 0 $y] -orientation MY
    incr index
}

# BACKEND FIFO
# The FIFO stands at the east edge, level with the gap between u_bank1 and u_bank2, where the two pair merges of the
# miss streams meet. Its pins face west.
set fifo [instances_of fakeregfile_64x64]
if {[llength $fifo] != 1} {
    error "expected one fakeregfile_64x64 instance, found [llength $fifo]"
}
set fifo_master [[ord::get_db] findMaster fakeregfile_64x64]
set fifo_width [microns [$fifo_master getWidth]]
set fifo_height [microns [$fifo_master getHeight]]
set middle_y [expr {2 * ($bank_height + $bank_gap) - $bank_gap / 2}]
place_macro -macro_name $fifo \
    -location [list [expr {$die_width - $fifo_width}] [expr {$middle_y - $fifo_height / 2}]] -orientation R0

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# PINS
# Ports are spread evenly over a stretch of one edge, in the order given: west and east on M6, which passes over the
# macros in the strips, north on M5.
proc spread_pins {ports edge from to} {
    set count [llength $ports]
    set step [expr {($to - $from) / double(max($count, 1))}]
    set index 0
    foreach port $ports {
        set along [expr {$from + ($index + 0.5) * $step}]
        if {$port eq "-"} {
            incr index
            continue
        }
        switch $edge {
            west  { place_pin -pin_name $port -layer M6 -location [list 0 $along] -force_to_die_boundary }
            east  { place_pin -pin_name $port -layer M6 -location [list $::die_width $along] -force_to_die_boundary }
            north { place_pin -pin_name $port -layer M5 -location [list $along $::die_height] -force_to_die_boundary }
        }
        incr index
    }
}

proc bus {pattern} {
    set names [lmap port [get_ports $pattern] { get_full_name $port }]
    return [lsort -dictionary -decreasing $names]
}

# West edge, north to south: lookups beside u_bank0 and u_bank1, fill completions beside u_bank2 and u_bank3. The
# scan chains that pass through a bank enter and leave at the north end of its slice, level with the bank's own scan
# pins, so that no chain runs the height of the die to the north edge.
set half [expr {2 * ($bank_height + $bank_gap)}]
set lookup [concat lk_valid lk_ready [bus lk_data*]]
set fill [concat fill_valid fill_ready [bus fill_data*]]
set scan_window 6.0
set slice_top [expr {$die_height - $north_channel}]
set lookup_split [expr {[llength $lookup] / 2}]
set fill_split [expr {[llength $fill] / 2}]
set west_data [list [lrange $lookup 0 [expr {$lookup_split - 1}]] [lrange $lookup $lookup_split end] \
    [lrange $fill 0 [expr {$fill_split - 1}]] [lrange $fill $fill_split end]]
for {set index 0} {$index < 4} {incr index} {
    set top_edge [expr {$slice_top - $index * ($bank_height + $bank_gap)}]
    set bottom_edge [expr {$top_edge - $bank_height}]
    set chains [lmap chain {3 2 1 0} {expr {4 * $index + $chain}}]
    set scan [concat [lmap chain $chains {string cat "scan_in\[$chain\]"}] [lmap chain $chains {string cat "scan_out\[$chain\]"}]]
    spread_pins [lreverse $scan] west [expr {$top_edge - $scan_window}] $top_edge
    spread_pins [lreverse [lindex $west_data $index]] west $bottom_edge [expr {$top_edge - $scan_window}]
}

# East edge, north to south: descriptors beside u_bank0 and u_bank1, backend messages beside u_bank2 and u_bank3. The
# FIFO stands against the east edge, so no pin faces its back and the halo beside it.
set fifo_clear 2.0
set descriptor [concat hit_valid hit_ready [bus hit_data*]]
set backend [concat be_valid be_ready [bus be_data*]]
spread_pins [lreverse $descriptor] east [expr {$middle_y + $fifo_height / 2 + $fifo_clear}] \
    [expr {$die_height - $north_channel}]
spread_pins [lreverse $backend] east 0 [expr {$middle_y - $fifo_height / 2 - $fifo_clear}]

# North edge, west to east, over the west strip and the start of the north channel, where the clock root, the reset
# synchronizers, the ring interface and the heads of the top's own scan chains are placed.
# The bank chains' old places stay empty, so that the top's own chains keep theirs. The stretch ends 20 um past the
# west strip of RTL freeze, whatever the strip, so that no north pin moves with it.
set bank_chain_ports [lmap port [concat [bus scan_in*] [bus scan_out*]] {
    expr {[regexp {\[(\d+)\]$} $port -> chain] && $chain < 16 ? "-" : $port}
}]
set north [concat clk rst_n scan_en ring_clk ring_rst_n ring_in_valid [bus ring_in_data*] \
    ring_out_valid [bus ring_out_data*] $bank_chain_ports]
spread_pins $north north 1.0 [expr {$frozen_west_strip + 20.0}]

# ROWS AND TAPS
# Every macro keeps cells 2 um away at its pin edges and four rows away above and below, so that a 2 um north channel
# still has rows for the repeaters of the east-west nets. Row pieces under 4 um beside the table macros are dropped.
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 2 -halo_width_y 1.08 \
    -row_min_width 4

# SCAN FLOPS
source $::env(SCAN_SWAP_TCL)

# FIGURES
report_area floorplan

write_db $::env(OUTPUT_DB)
