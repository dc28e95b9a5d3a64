source flow/lib/kit.tcl

# INPUTS

set corner $::env(CORNER)
set mode $::env(MODE)
set top $::env(TOP)
set partition $::env(PARTITION)
foreach name {TOP_NETLIST TOP_SPEF PARTITION_NETLIST PARTITION_SPEF SDC PARTITION_SDC REPORT} {
    if {![info exists ::env($name)]} {
        puts "FAIL flat timing: $name is not set"
        exit 1
    }
}
foreach name {TOP_NETLIST TOP_SPEF PARTITION_NETLIST PARTITION_SPEF SDC PARTITION_SDC} {
    if {![file exists $::env($name)]} {
        puts "FAIL flat timing: $::env($name) does not exist"
        exit 1
    }
}

# LIBRARIES AND NETLISTS
# Only the cells and the memories have Liberty here. The partition is a module of its own netlist, so that its
# registers and clock tree are timed together with the top's.
read_kit_liberty $corner [concat $::env(TOP_MACROS) $::env(PARTITION_MACROS)]
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $top
set instances [lmap cell [get_cells -filter "ref_name == $partition" *] { get_full_name $cell }]
if {![llength $instances]} {
    puts "FAIL flat timing: no instance of $partition in $top"
    exit 1
}

# PARASITICS
# The extractor has one set of rules, so each level's SPEF serves every corner.
read_spef $::env(TOP_SPEF)
foreach instance $instances {
    read_spef -path $instance $::env(PARTITION_SPEF)
}

# CONSTRAINTS
# The top's constraints, with the tree built, so that the port budgets count from the mean arrival at all
# registers, the partitions' included.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# PARTITION MEMORIES
# The top's constraints derate only the top's memories. Every memory of the partition must be in the list that
# PARTITION_SDC derates, or its paths are timed with the plain derate.
read_sdc $::env(PARTITION_SDC)
set derated [expr {[info exists ::partition_typical_only] ? [lmap cell $::partition_typical_only { get_name $cell }] : {}}]
foreach macro $::env(PARTITION_MACROS) {
    if {[lsearch -exact $derated $macro] < 0} {
        puts "FAIL flat timing: memory $macro of the partition is not derated by $::env(PARTITION_SDC)"
        exit 1
    }
}
puts "flat timing: partition memories derated by $::env(PARTITION_SDC): $derated"

# CHECKS
set setup [expr {$corner eq "SS" ? [sta::worst_slack -max] : ""}]
set hold [sta::worst_slack -min]
set report [open $::env(REPORT) w]
puts $report "flat timing of $top, mode $mode, corner $corner, [llength $instances] instances of $partition"
if {$setup ne ""} {
    puts $report [format "setup_wns_ps %.1f" $setup]
    puts $report [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
}
puts $report [format "hold_wns_ps %.1f" $hold]
puts $report [format "hold_tns_ps %.1f" [sta::total_negative_slack -min]]
close $report
if {$setup ne ""} {
    report_checks -path_delay max -group_path_count 10 -format end >> $::env(REPORT)
    report_checks -path_delay max -group_path_count 3 -fields {slew cap} >> $::env(REPORT)
}
report_checks -path_delay min -group_path_count 10 -format end >> $::env(REPORT)
report_checks -path_delay min -group_path_count 3 >> $::env(REPORT)
report_clock_skew >> $::env(REPORT)

# PATHS FROM THE PARTITION MEMORIES
# The worst path launched by any memory of the partition, for each check, so that the memories' derate shows.
set filter [join [lmap macro $::env(PARTITION_MACROS) { string cat "ref_name == " $macro }] " || "]
set memory_clocks {}
foreach cell [get_cells -hierarchical -filter $filter *] {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq "clk"} { lappend memory_clocks $pin }
    }
}
set channel [open $::env(REPORT) a]
puts $channel "\npaths from [llength $memory_clocks] partition memories"
foreach delay [expr {$corner eq "SS" ? {max min} : {min}}] {
    foreach end [find_timing_paths -path_delay $delay -from $memory_clocks -group_path_count 1 -endpoint_path_count 1] {
        puts $channel [format "%s worst_ps %.1f %s to %s" [expr {$delay eq "max" ? "setup" : "hold"}] \
            [sta::time_sta_ui [$end slack]] [get_full_name [[[$end path] start_path] pin]] [get_full_name [$end pin]]]
    }
}
close $channel

# PATHS BY CLASS
# Each class is its own search from the startpoints of one side to the endpoints of the other, so the worst path of a
# class is found even where a path of another class is worse at the same endpoint. A class counts the endpoints that
# its paths reach, one path each. Every endpoint of the design must fall into some class.
set sides [dict create top [concat [all_inputs] [all_outputs]]]
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} continue
    set side top
    foreach instance $instances {
        if {[string first $instance/ [get_full_name $cell]] == 0} {
            set side $instance
            break
        }
    }
    dict lappend sides $side $cell
}
set banks [concat {*}[lmap instance $instances { dict get $sides $instance }]]

# Slack in ps, startpoint and endpoint of each path. The path objects are read at once, because a later search
# makes them stale.
proc class_paths {delay {from {}} {to {}}} {
    set range [concat [expr {[llength $from] ? [list -from $from] : {}}] [expr {[llength $to] ? [list -to $to] : {}}]]
    lmap end [find_timing_paths -path_delay $delay {*}$range -group_path_count 1000000 -endpoint_path_count 1] {
        list [sta::time_sta_ui [$end slack]] [get_full_name [$end startpoint]] [get_full_name [$end pin]]
    }
}

proc write_classes {delay file} {
    global sides banks instances
    set classes {}
    foreach instance $instances {
        set own [dict get $sides $instance]
        set others [concat {*}[lmap other $instances { expr {$other eq $instance ? "" : [dict get $sides $other]} }]]
        dict lappend classes "inside a bank" {*}[class_paths $delay $own $own]
        if {[llength $others]} {
            dict lappend classes "bank to bank" {*}[class_paths $delay $own $others]
        }
    }
    dict set classes "top to bank" [class_paths $delay [dict get $sides top] $banks]
    dict set classes "bank to top" [class_paths $delay $banks [dict get $sides top]]
    dict set classes "top only" [class_paths $delay [dict get $sides top] [dict get $sides top]]

    set check [expr {$delay eq "max" ? "setup" : "hold"}]
    set reached {}
    set channel [open $file a]
    puts $channel "\npaths by class, $check"
    puts $channel [format "%-14s %10s %10s %10s" class worst_ps endpoints failing]
    foreach class {"inside a bank" "bank to bank" "top to bank" "bank to top" "top only"} {
        set paths [lsort -real -index 0 [expr {[dict exists $classes $class] ? [dict get $classes $class] : {}}]]
        dict set classes $class $paths
        foreach path $paths { dict set reached [lindex $path 2] 1 }
        set failing [llength [lmap path $paths { expr {[lindex $path 0] < 0 ? 1 : [continue]} }]]
        puts $channel [format "%-14s %10s %10d %10d" $class \
            [expr {[llength $paths] ? [format %.1f [lindex $paths 0 0]] : "none"}] [llength $paths] $failing]
    }
    foreach class {"inside a bank" "bank to bank" "top to bank" "bank to top" "top only"} {
        puts $channel "\nworst $class paths, $check"
        foreach path [lrange [dict get $classes $class] 0 9] {
            puts $channel [format "%9.1f  %s -> %s" {*}$path]
        }
    }

    # Every endpoint of the design, one path each, against those that the classes reached.
    set missed [lmap path [class_paths $delay] {
        expr {[dict exists $reached [lindex $path 2]] ? [continue] : [lindex $path 2]}
    }]
    puts $channel "\nendpoints in no class, $check: [llength $missed] [lrange $missed 0 9]"
    close $channel
    return [llength $missed]
}

set unclassed 0
if {$setup ne ""} {
    incr unclassed [write_classes max $::env(REPORT)]
}
incr unclassed [write_classes min $::env(REPORT)]

set failed 0
if {$unclassed} {
    puts "FAIL flat timing $mode $corner: $unclassed endpoints fall into no class of path"
    set failed 1
}
if {$setup ne "" && $setup < 0} {
    puts [format "FAIL flat timing %s %s: setup %.1f ps" $mode $corner $setup]
    set failed 1
}
if {$hold < 0} {
    puts [format "FAIL flat timing %s %s: hold %.1f ps" $mode $corner $hold]
    set failed 1
}
if {!$failed} {
    puts [format "PASS flat timing %s %s: setup %s, hold %.1f ps" $mode $corner \
        [expr {$setup eq "" ? "not judged" : [format "%.1f ps" $setup]}] $hold]
}
exit $failed
