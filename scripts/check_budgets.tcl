source flow/lib/kit.tcl

# INPUTS
# SIDE=partition times the partition alone against its own constraints, SIDE=top times the top against the
# partition's Liberty view. Both write one line a pin into OUTPUT for scripts/check_budgets.py.
set side $::env(SIDE)
set mode $::env(MODE)
set corner $::env(CORNER)
set partition $::env(PARTITION)
set clock_name $::env(CLOCK)
set required [dict get {
    partition {PARTITION_NETLIST PARTITION_SPEF PARTITION_SDC PARTITION_MACROS}
    top {TOP TOP_NETLIST TOP_SPEF TOP_SDC TOP_MACROS PARTITION_LIB}
} $side]
foreach name [concat $required OUTPUT] {
    if {![info exists ::env($name)]} {
        puts "FAIL budgets: $name is not set"
        exit 1
    }
}
foreach name $required {
    if {[string match *_MACROS $name] || $name eq "TOP"} continue
    if {![file exists $::env($name)]} {
        puts "FAIL budgets: $::env($name) does not exist"
        exit 1
    }
}

# PATHS AT A PIN
# Worst arrival or required time, in ps, of the data paths that the clock launches and some check captures.
# Unconstrained paths carry an infinite required time and are left out.
proc data_times {pin side what} {
    global clock_name
    set found {}
    foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
            set paths [$vertex path_iterator $edge $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) [v^]( \(clock)?} [$path tag] -> clock clock_path]} continue
                if {$clock ne $clock_name || $clock_path ne ""} continue
                if {abs([$path required]) > 1e-3} continue
                set time [sta::time_sta_ui [expr {$what eq "arrival" ? [$path arrival] : [$path required]}]]
                dict lappend found $edge $time
            }
            $paths finish
        }
    }
    set worst [dict create arrival,max max arrival,min min required,max min required,min max]
    set result {}
    dict for {edge times} $found {
        dict set result $edge [tcl::mathfunc::[dict get $worst $what,$side] {*}$times]
    }
    return $result
}

# Early and late arrival of the rising clock edge at a clock pin, in ps.
proc clock_times {pin} {
    global clock_name
    set early {}
    set late {}
    foreach vertex [$pin vertices] {
        foreach side {min max} {
            set paths [$vertex path_iterator rise $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> clock]} continue
                if {$clock ne $clock_name} continue
                lappend [expr {$side eq "min" ? "early" : "late"}] [sta::time_sta_ui [$path arrival]]
            }
            $paths finish
        }
    }
    if {![llength $early] || ![llength $late]} { return {} }
    return [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}

proc format_times {times} {
    join [lmap edge {rise fall} {
        expr {[dict exists $times $edge] ? [format %.2f [dict get $times $edge]] : "-"}
    }] " "
}

set output [open $::env(OUTPUT) w]
puts $output "# $side $mode $corner"

# PARTITION ALONE
# The partition's own constraints of the mode, read without their driving cells as its views are made, so that
# every time counts from an ideal edge at its clock pin. An input's arrival less the input delay, and an output's
# required time plus the output delay, give the reference that the budgets count from.
if {$side eq "partition"} {
    read_kit_liberty $corner $::env(PARTITION_MACROS)
    read_verilog $::env(PARTITION_NETLIST)
    link_design $partition
    read_spef $::env(PARTITION_SPEF)

    set source [open $::env(PARTITION_SDC)]
    set lines [split [read $source] \n]
    close $source
    set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}]
    if {[lsearch -regexp $kept {set_driving_cell}] >= 0} {
        puts "FAIL budgets: $::env(PARTITION_SDC) names set_driving_cell other than at the start of a line"
        exit 1
    }
    set sdc [file rootname $::env(OUTPUT)].sdc
    set sink [open $sdc w]
    puts -nonewline $sink [join $kept \n]
    close $sink
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]

    # The budget is the constraints' own variable, unless the make call names another.
    if {![info exists ::outside]} {
        puts "FAIL budgets: $::env(PARTITION_SDC) sets no variable outside, so its budget is unknown"
        exit 1
    }
    puts $output "budget $::outside 0"
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name eq $clock_name} continue
        set port [sta::get_port_pin $port]
        if {[get_property $port direction] eq "input"} {
            puts $output "in $name max [format_times [data_times $port max arrival]]"
            puts $output "in $name min [format_times [data_times $port min arrival]]"
        } else {
            puts $output "out $name max [format_times [data_times $port max required]]"
            puts $output "out $name min [format_times [data_times $port min required]]"
        }
    }
    close $output
    exit 0
}

# TOP AGAINST THE PARTITION'S VIEW
# The top's netlist and parasitics with the partition's Liberty view of this corner, one corner a session, and the
# top's constraints of the mode with the tree built.
read_kit_liberty $corner $::env(TOP_MACROS)
read_liberty $::env(PARTITION_LIB)
read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP)
read_spef $::env(TOP_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

set instances [get_cells -filter "ref_name == $partition" *]
if {![llength $instances]} {
    puts "FAIL budgets: no instance of $partition in $::env(TOP)"
    exit 1
}
foreach instance [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $instances] {
    set name [get_full_name $instance]
    set clock_pin [get_pins $name/$clock_name]
    set times [clock_times $clock_pin]
    if {![llength $times]} {
        puts "FAIL budgets: $clock_name reaches no clock pin of $name"
        exit 1
    }
    puts $output "instance $name [format %.2f [lindex $times 0]] [format %.2f [lindex $times 1]]"
    foreach pin [get_pins -of_objects $instance] {
        set port [get_property $pin lib_pin_name]
        if {$port eq $clock_name} continue
        if {[get_property $pin direction] eq "input"} {
            puts $output "in $name $port max [format_times [data_times $pin max arrival]]"
            puts $output "in $name $port min [format_times [data_times $pin min arrival]]"
        } else {
            puts $output "out $name $port max [format_times [data_times $pin max required]]"
            puts $output "out $name $port min [format_times [data_times $pin min required]]"
        }
    }
}
close $output
exit 0
