source flow/lib/kit.tcl

# INPUTS
# SIDE=partition times the partition alone against its own constraints, SIDE=top times the top against the
# partition's Liberty view. Both write their figures for each pin into OUTPUT for scripts/check_budgets.py.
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

    # BUDGETS
    # Each port's own input or output delay, as the constraints set it, from the timer's own copy of them.
    set written [file rootname $::env(OUTPUT)].written.sdc
    write_sdc -no_timestamp $written
    set source [open $written]
    set budgets {}
    set references {}
    foreach line [split [read $source] \n] {
        if {![regexp {^set_(input|output)_delay\s} $line]} continue
        if {![regexp {^set_\w+_delay\s+(\S+)\s.*\s-(min|max)\s.*\[get_ports \{([^\}]+)\}\]\s*$} $line -> value side names]
            || [regexp {\s-(rise|fall)\s} $line]} {
            puts "FAIL budgets: unparsed line of the written constraints: $line"
            exit 1
        }
        set reference ""
        if {[regexp {\s-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> reference_name]} {
            set reference [get_pins $reference_name]
        }
        foreach name $names {
            dict set budgets $name $side $value
            dict set references $name $reference
        }
    }
    close $source

    # The sign-off's timer counts an output delay from the late clock arrival at its reference register for setup
    # and from the early one for hold, with no reconvergence credit, where this timer takes the capture side with
    # credit. The outputs' times are read without credit and moved to the sign-off's side, so that the budget is
    # judged against what the partition was signed off to.
    sta::set_crpr_enabled 0

    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name eq $clock_name} continue
        set port [sta::get_port_pin $port]
        if {[dict exists $budgets $name]} {
            foreach side {max min} {
                if {![dict exists $budgets $name $side]} {
                    puts "FAIL budgets: $name has no -$side delay in $::env(PARTITION_SDC)"
                    exit 1
                }
            }
            puts $output "budget $name [dict get $budgets $name max] [dict get $budgets $name min]"
        }
        if {[get_property $port direction] eq "input"} {
            puts $output "in $name max [format_times [data_times $port max arrival]]"
            puts $output "in $name min [format_times [data_times $port min arrival]]"
        } else {
            set shift 0.0
            if {[dict exists $references $name] && [dict get $references $name] ne ""} {
                lassign [clock_times [dict get $references $name]] early late
                set shift [expr {$late - $early}]
            }
            foreach side {max min} sign {1 -1} {
                set times [data_times $port $side required]
                dict for {edge time} $times { dict set times $edge [expr {$time + $sign * $shift}] }
                puts $output "out $name $side [format_times $times]"
            }
        }
    }
    sta::set_crpr_enabled 1

    # DRIVE AND LOAD
    # The constraints promise the partition's times at their own output load, and at each input behind their own
    # driving cell. A different load or edge at the top changes the slack of the partition's own paths, and the top
    # is charged with the slack lost, or credited with the slack gained. It is read as each port's setup and hold
    # slack over a sweep of loads and of input transitions. The parasitics are read again after each change, because
    # the timer otherwise keeps the old load.
    set outputs [get_ports -filter "direction == output" *]
    set inputs [lsearch -all -inline -not -exact [get_ports -filter "direction == input" *] [get_ports $clock_name]]
    proc slacks {port} {
        set pin [sta::get_port_pin $port]
        format "%.2f %.2f" [get_property $pin slack_max] [get_property $pin slack_min]
    }
    foreach port $outputs {
        puts $output "slack [get_full_name $port] [slacks $port]"
    }
    foreach load {0.5 1 2 4 8 12 16 24 32 48 64} {
        set_load -pin_load $load $outputs
        read_spef $::env(PARTITION_SPEF)
        foreach port $outputs {
            puts $output "sweep load $load [get_full_name $port] [slacks $port]"
        }
    }
    foreach transition {0 25 50 75 100 150 200 300 400} {
        set_input_transition $transition $inputs
        read_spef $::env(PARTITION_SPEF)
        foreach port $inputs {
            puts $output "sweep slew $transition [get_full_name $port] [slacks $port]"
        }
    }

    # The driving cell that the constraints name, put back on the data inputs alone, gives each input's slacks as the
    # partition was timed.
    set drivers [lsearch -all -inline -regexp $lines {^\s*set_driving_cell\M}]
    if {[llength $drivers] > 1} {
        puts "FAIL budgets: $::env(PARTITION_SDC) has more than one set_driving_cell line"
        exit 1
    }
    set_input_transition 0 $inputs
    if {[llength $drivers]} {
        if {![regexp {^\s*set_driving_cell\s+-lib_cell\s+(\S+)\s+-pin\s+(\S+)\s+\[all_inputs\]\s*$} [lindex $drivers 0] -> cell pin]} {
            puts "FAIL budgets: unparsed driving cell in $::env(PARTITION_SDC): [lindex $drivers 0]"
            exit 1
        }
        set_driving_cell -lib_cell $cell -pin $pin $inputs
    }
    read_spef $::env(PARTITION_SPEF)
    foreach port $inputs {
        puts $output "slack [get_full_name $port] [slacks $port]"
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

set scene [lindex [sta::scenes] 0]
set instances [get_cells -filter "ref_name == $partition" *]
if {![llength $instances]} {
    puts "FAIL budgets: no instance of $partition in $::env(TOP)"
    exit 1
}
set instances [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $instances]

# The times at the pins are read without reconvergence credit. With credit, the required time at a bank output
# would carry the credit of whichever path arrives last at each top register, which need not start at that bank.
sta::set_crpr_enabled 0
set plain {}
foreach instance $instances {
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
            foreach side {max min} {
                set times [data_times $pin $side arrival]
                dict set plain $name $port $side $times
                puts $output "in $name $port $side [format_times $times]"
            }
            puts $output "slew $name $port [format %.2f [get_property $pin slew_max]]"
        } else {
            foreach side {max min} {
                set times [data_times $pin $side required]
                dict set plain $name $port $side $times
                puts $output "out $name $port $side [format_times $times]"
            }
            # Wire and the pins that the output drives, without its own pin.
            set net [get_nets -of_objects $pin]
            set load [expr {[$net capacitance $scene max] - [[$pin liberty_port] capacitance $scene max]}]
            puts $output "load $name $port [format %.2f [sta::capacitance_sta_ui $load]]"
        }
    }
}
sta::set_crpr_enabled 1

# RECONVERGENCE CREDIT
# The top's clock path from the root to the branch towards the bank's clock pin is timed late on one side of the
# crossing and early on the other. The timer's credit for it comes from the worst path of each pin, side and edge,
# timed with credit: into an input the path ends at the view's check against the bank's clock pin, and out of an
# output it starts at that pin. The credit written is the distance from that path's time to the worst time without
# credit. It is the path's own credit where one path is worst both ways, and lies between the two paths' credits
# otherwise, so that the figure less the credit is always the timer's worst figure with credit.
proc credited_path {clock_pin pin direction side edge} {
    global clock_name
    if {$direction eq "input"} {
        set path_ends [find_timing_paths -path_delay $side -${edge}_to $pin -group_path_count 1 \
            -endpoint_path_count 1]
    } else {
        set path_ends [find_timing_paths -path_delay $side -from $clock_pin -${edge}_through $pin \
            -group_path_count 1 -endpoint_path_count 1]
    }
    set worst ""
    foreach path_end $path_ends {
        if {[$path_end is_unconstrained]} continue
        if {[get_name [$path_end source_clk]] ne $clock_name} continue
        if {$direction eq "input"} {
            set target [$path_end target_clk_path]
            if {$target eq "NULL"} continue
            if {[get_full_name [lindex [$target pins] 0]] ne [get_full_name $clock_pin]} continue
        }
        if {$worst eq "" || [$path_end slack] < [$worst slack]} {
            set worst $path_end
        }
    }
    if {$worst eq ""} { return {} }

    set crpr [sta::time_sta_ui [$worst check_crpr]]
    if {$direction eq "input"} {
        set time [expr {[sta::time_sta_ui [$worst data_arrival_time]] - $crpr}]
        set far [get_full_name [$worst startpoint]]
    } else {
        set at_pin ""
        foreach point [$worst points] {
            if {[get_full_name [$point pin]] eq [get_full_name $pin]} {
                set at_pin [sta::time_sta_ui [$point arrival]]
            }
        }
        if {$at_pin eq ""} { return {} }
        set time [expr {[sta::time_sta_ui [$worst data_required_time]]
            - [sta::time_sta_ui [$worst data_arrival_time]] + $at_pin}]
        set far [get_full_name [$worst endpoint]]
    }
    list $time [expr {abs($crpr)}] $far
}

set missing 0
foreach instance $instances {
    set name [get_full_name $instance]
    set clock_pin [get_pins $name/$clock_name]
    foreach pin [get_pins -of_objects $instance] {
        set port [get_property $pin lib_pin_name]
        if {$port eq $clock_name} continue
        set direction [get_property $pin direction]
        foreach side {max min} {
            # With credit an input's latest arrival comes earlier and its earliest later, an output's earliest
            # required time later and its latest earlier.
            set sign [expr {($direction eq "input") == ($side eq "max") ? 1 : -1}]
            dict for {edge time} [dict get $plain $name $port $side] {
                set found [credited_path $clock_pin $pin $direction $side $edge]
                if {![llength $found]} {
                    puts "FAIL budgets: no credited $side path at $name/$port ($edge)"
                    incr missing
                    continue
                }
                lassign $found credited path_credit far
                set credit [expr {$sign * ($time - $credited)}]
                if {$credit < $path_credit - 0.01 || $credit < -0.01} {
                    puts "FAIL budgets: credit of $name/$port $side $edge is [format %.2f $credit] ps, below its\
                        path's [format %.2f $path_credit] ps from $far"
                    incr missing
                    continue
                }
                puts $output [format "credit %s %s %s %s %.2f %.2f %s" $name $port $side $edge $credit \
                    $path_credit $far]
            }
        }
    }
}
close $output
exit [expr {$missing ? 1 : 0}]
