source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]

# NORTH CHANNEL
# Every east-west net of the top runs in the channel above the banks, on its horizontal layers. Global placement may
# fill it only thinly, so that the logic of the ingress, the egress and their ring stations stays in the strips and
# leaves the channel's tracks to the nets that must cross. The limit is lifted before legalization, because the
# channel's taps are fixed under it and its repeaters must stand there.
set bank_west Inf
set bank_east -Inf
set bank_north -Inf
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "bct_bank"} {
        set box [$inst getBBox]
        set bank_west [expr {min($bank_west, [$box xMin] / double($dbu))}]
        set bank_east [expr {max($bank_east, [$box xMax] / double($dbu))}]
        set bank_north [expr {max($bank_north, [$box yMax] / double($dbu))}]
    }
}
set die [$block getDieArea]
set die_north [expr {[$die yMax] / double($dbu)}]
set channel_density 20
create_blockage -region [list $bank_west $bank_north $bank_east $die_north] -max_density $channel_density

# IDEAL CLOCK LATENCY
# The banks' views carry their own clock tree, about 310 ps at the slow corner, and the top's tree will clock the
# top's registers and macros that much later than the banks' clock pins. With ideal clocks every path out of a bank
# would seem that much late and pull the egress into a heap at the banks' east edge, so the top's sinks are given
# the banks' insertion delay as ideal latency for placement. The value is the view's shortest clock tree path.
set view [open $::env(BANK_DIR)/bct_bank_SS.lib]
set text [read $view]
close $view
if {![regexp {timing_type\s*:\s*max_clock_tree_path\s*;\s*cell_rise\s*\([^)]*\)\s*\{\s*values\s*\(\s*"([^"]*)"} $text -> row]} {
    error "place: no max_clock_tree_path in $::env(BANK_DIR)/bct_bank_SS.lib"
}
set insertion [tcl::mathfunc::min {*}[split [string map {" " ""} $row] ,]]
set top_sinks {}
foreach pin [concat [all_registers -clock_pins] [get_pins -of_objects [get_cells -filter "ref_name =~ faker*"] -filter "direction == input"]] {
    if {![string match u_bank* [get_full_name $pin]] && [get_property $pin is_clock]} {
        lappend top_sinks $pin
    }
}
set_clock_latency $insertion $top_sinks
puts [format "place: ideal latency %.1f ps on %d clock pins of the top" $insertion [llength $top_sinks]]

# PORT DRIVER GUIDES
# The cells that drive a bank's lookup and fill pins stand in a band along that bank's west edge, in its slice of the
# strip, so that no pin is reached along the bank's edge from a driver in another slice. The placer keeps other cells
# out of a region, so the band is 3 um wide, most of it in the bank's halo, where only such small cells fit. A band
# that also held registers had to leave the halo, and the ingress it displaced then crowded the north channel.
set guide_density 0.5
set site [expr {round(0.054 * $dbu)}]
foreach bank [lsort -dictionary [lmap inst [$block getInsts] {
        expr {[[$inst getMaster] getName] eq "bct_bank" ? [$inst getName] : [continue]} }]] {
    set box [[$block findInst $bank] getBBox]
    set cells [get_cells -of_objects [get_pins -of_objects \
        [get_nets -of_objects [get_pins [list $bank/lk_* $bank/fill_*] -filter "direction == input"]] \
        -filter "direction == output"]]
    set members {}
    set area 0.0
    foreach cell $cells {
        set inst [$block findInst [get_full_name $cell]]
        if {[lsearch -exact $members $inst] >= 0 || [[$inst getMaster] isBlock]} continue
        lappend members $inst
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    }
    set width [expr {max(round(3.0 * $dbu / $site), int(ceil($area / $guide_density / [$box dy] / $site))) * $site}]
    set region [odb::dbRegion_create $block guide_$bank]
    odb::dbBox_create $region [expr {[$box xMin] - $width}] [$box yMin] [$box xMin] [$box yMax]
    foreach inst $members {
        $region addInst $inst
    }
    puts [format "place: %d drivers of %s in a %.2f um band on its west edge" [llength $members] $bank \
        [expr {$width / double($dbu)}]]
}

# FIRST GLOBAL PLACEMENT
# Only to give the scan flops their places for stitching. The rows left beside the macros and their halos start about
# 60 % full, and a target of 72 % keeps each unit close to its pins with room for the repair buffers. At 65 % the
# egress spread out of the east strip into the channel, whose east end then ran short of tracks.
set density 0.72
if {[info exists ::env(PLACE_DENSITY)] && $::env(PLACE_DENSITY) ne ""} {
    set density $::env(PLACE_DENSITY)
}
global_placement -density $density

# SCAN CHAINS
source $::env(SCAN_STITCH_TCL)

# TIMING-DRIVEN PLACEMENT
global_placement -incremental -timing_driven -density $density

foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
}

# PORT BUFFERS AND REPAIR
# Every switching port gets a buffer of its own. scan_en is held by case analysis, which buffer_ports skips, so its
# buffer is put in by hand.
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_full_name [get_nets -of_objects [get_ports scan_en]]] \
    -buffer_name scan_en_port -net_name scan_en_port
# scan_en is released from its case analysis for the repair, so that it gets a buffer tree for the slew limit at
# the scan flops and clock gates.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
foreach tie {TIEHIx1_ASAP7_75t_R/H TIELOx1_ASAP7_75t_R/L TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L} {
    repair_tie_fanout $tie
}

# LEGALIZATION
detailed_placement
check_placement -verbose

# REPORTS
# Ideal clocks at the slow corner, with the derates and uncertainty of the constraints and wires estimated from the
# placement.
estimate_parasitics -placement
report_stage place

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
