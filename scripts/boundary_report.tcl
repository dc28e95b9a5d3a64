source flow/lib/kit.tcl

# INPUTS
# SIDE=bank times the bank alone, SIDE=top the top against the bank's view of CORNER. Both write records in ps and um
# into OUTPUT, which scripts/boundary_report.py turns into tables.
set side $::env(SIDE)
set corner $::env(CORNER)
set partition $::env(PARTITION)
set clock_name $::env(CLOCK)
set required [dict get {
    bank {PARTITION_NETLIST PARTITION_SPEF PARTITION_SDC PARTITION_MACROS}
    top {TOP TOP_DEF TOP_SPEF TOP_SDC TOP_MACROS PARTITION_LEF PARTITION_LIB BANKS PORT_GROUPS}
} $side]
foreach name [concat $required OUTPUT] {
    if {![info exists ::env($name)]} {
        puts "FAIL boundary: $name is not set"
        exit 1
    }
}
foreach name $required {
    if {[string match *_MACROS $name] || $name in {TOP BANKS}} continue
    if {![file exists $::env($name)]} {
        puts "FAIL boundary: $::env($name) does not exist"
        exit 1
    }
}

proc fail {message} {
    puts "FAIL boundary: $message"
    exit 1
}

# CLOCK ARRIVALS
# Early and late arrival of the rising edge of the clock at a pin of its network, in ps, over both transitions at
# the pin, so that an inverting stage on the way is followed.
proc clock_times {pin} {
    global clock_name
    set early {}
    set late {}
    foreach vertex [$pin vertices] {
        foreach side {min max} {
            foreach edge {rise fall} {
                set paths [$vertex path_iterator $edge $side]
                while {[$paths has_next]} {
                    set path [$paths next]
                    if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) \^ \(clock prop\)} [$path tag] -> clock]} continue
                    if {$clock ne $clock_name} continue
                    lappend [expr {$side eq "min" ? "early" : "late"}] [sta::time_sta_ui [$path arrival]]
                }
                $paths finish
            }
        }
    }
    if {![llength $early] || ![llength $late]} { return {} }
    return [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}

# The late clock path from the source to a clock pin, source first.
proc clock_path {pin} {
    global clock_name
    set found {}
    set latest {}
    foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
            set paths [$vertex path_iterator $edge max]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) \^ \(clock prop\)} [$path tag] -> clock]} continue
                if {$clock ne $clock_name} continue
                if {$latest eq "" || [$path arrival] > $latest} {
                    set latest [$path arrival]
                    set found [lreverse [$path pins]]
                }
            }
            $paths finish
        }
    }
    return $found
}

set output [open $::env(OUTPUT) w]
puts $output "# $side $corner"

# BANK ALONE
# The bank's own netlist and parasitics with its functional constraints, read without their driving cells as its
# views are made, so that every insertion counts from an ideal edge at its clock pin. Each output is listed with the
# clock pins of the registers that launch it, and each of those with its arrival as timed and without derates.
if {$side eq "bank"} {
    read_kit_liberty $corner $::env(PARTITION_MACROS)
    read_verilog $::env(PARTITION_NETLIST)
    link_design $partition
    read_spef $::env(PARTITION_SPEF)

    set source [open $::env(PARTITION_SDC)]
    set lines [split [read $source] \n]
    close $source
    set sdc [file rootname $::env(OUTPUT)].sdc
    set sink [open $sdc w]
    puts -nonewline $sink [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] \n]
    close $sink
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]

    set launches {}
    foreach port [get_ports -filter "direction == output" *] {
        set name [get_full_name $port]
        set registers {}
        foreach start [get_fanin -to [sta::get_port_pin $port] -startpoints_only -flat] {
            if {[get_property $start is_register_clock]} {
                lappend registers $start
            }
        }
        if {![llength $registers]} {
            fail "no register of $partition launches its output $name"
        }
        dict set launches $name $registers
    }

    set timed {}
    foreach pass {derated nominal} {
        if {$pass eq "nominal"} {
            unset_timing_derate
        }
        dict for {name registers} $launches {
            foreach register $registers {
                set times [clock_times $register]
                if {![llength $times]} {
                    fail "$clock_name reaches no clock pin of [get_full_name $register] in $partition"
                }
                dict set timed [get_full_name $register] $pass $times
            }
        }
    }
    dict for {name registers} $launches {
        foreach register $registers {
            set register [get_full_name $register]
            puts $output [format "launch %s %s %.2f %.2f %.2f %.2f" $name $register \
                {*}[dict get $timed $register derated] {*}[dict get $timed $register nominal]]
        }
    }
    close $output
    exit 0
}

# TOP AGAINST THE BANK'S VIEW
# The routed layout gives the places and the wires, the parasitics and the bank's view of this corner give the
# times, and the top's constraints of the functional mode are read with the tree built.
read_kit_lef $::env(TOP_MACROS)
read_lef $::env(PARTITION_LEF)
read_def $::env(TOP_DEF)
read_kit_liberty $corner $::env(TOP_MACROS)
read_liberty $::env(PARTITION_LIB)
read_spef $::env(TOP_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set period [sta::time_sta_ui [[get_clocks $clock_name] period]]
puts $output "period $period"

# The global derates, and the register that each port's delays count from, read back from the timer's own copy of
# the constraints.
set written [file rootname $::env(OUTPUT)].written.sdc
write_sdc -no_timestamp $written
set source [open $written]
set derates {}
set references {}
set delay {^set_(?:input|output)_delay\s.*-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]}
append delay { \[get_ports \{([^\}]+)\}\]\s*$}
foreach line [split [read $source] \n] {
    if {[regexp {^set_timing_derate\s+-(early|late)\s+([0-9.]+)\s*$} $line -> side_name value]} {
        dict set derates $side_name $value
    }
    if {[regexp $delay $line -> clock reference names] && $clock eq $clock_name} {
        foreach name $names { dict set references $name $reference }
    }
}
close $source
foreach side_name {early late} {
    if {![dict exists $derates $side_name]} {
        fail "the constraints set no global $side_name derate"
    }
    puts $output "derate $side_name [dict get $derates $side_name]"
}

# PORT GROUPS
# Read from the groups file that boundary_report.py writes from the budget check's own list.
set groups {}
set unbudgeted {}
set source [open $::env(PORT_GROUPS)]
foreach line [split [read $source] \n] {
    if {[regexp {^unbudgeted\s+(\S+)\s*$} $line -> port]} {
        lappend unbudgeted $port
    } elseif {[regexp {^(\w+)\s+(west|east)\s+(\S+)\s*$} $line -> group edge pattern]} {
        lappend groups $group $pattern
    } elseif {[string trim $line] ne ""} {
        fail "unparsed line of $::env(PORT_GROUPS): $line"
    }
}
close $source
if {![llength $groups]} {
    fail "$::env(PORT_GROUPS) names no port group"
}
proc group_of {port} {
    regsub {\[\d+\]$} $port {} base
    foreach {name pattern} $::groups {
        if {[regexp "^(?:$pattern)\$" $base]} { return $name }
    }
    return ""
}

# PLACES
proc center {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# Place of a pin: the middle of its shapes for a pin of a cell or of the bank, of its first shape for a port.
proc pin_place {pin} {
    if {[$pin is_top_level_port]} {
        set port [$::block findBTerm [get_full_name $pin]]
        if {$port eq "NULL"} { fail "no port [get_full_name $pin] in the layout" }
        return [center [$port getBBox]]
    }
    set instance [$::block findInst [get_full_name [$pin instance]]]
    if {$instance eq "NULL"} { fail "no instance [get_full_name [$pin instance]] in the layout" }
    set term [$instance findITerm [get_property $pin lib_pin_name]]
    if {$term eq "NULL"} { fail "no pin [get_full_name $pin] in the layout" }
    lassign [$term getAvgXY] found x y
    if {!$found} { return [center [$instance getBBox]] }
    list [expr {$x / $::dbu}] [expr {$y / $::dbu}]
}

proc cell_place {instance} {
    set cell [$::block findInst [get_full_name $instance]]
    if {$cell eq "NULL"} { fail "no instance [get_full_name $instance] in the layout" }
    center [$cell getBBox]
}

proc distance {first second} {
    expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}
}

# Routed length of a whole net, in um, from the wires of the layout.
proc routed_length {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { fail "no net $name in the layout" }
    set wire [$net getWire]
    if {$wire eq "NULL"} { fail "net $name has no routed wire in the layout" }
    expr {[$wire getLength] / $::dbu}
}

# FAR ENDS
# Each far end is a register, clock gate or memory of the top, a port, or a pin of another bank. The clock pin that
# times it is the one that its checks or its launch name, the reference register of its delays for a port, and the
# other bank's clock pin for a bank.
set instances [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} \
    [get_cells -filter "ref_name == $partition" *]]
set names [lmap instance $instances { get_full_name $instance }]
foreach name $::env(BANKS) {
    if {$name ni $names} { fail "no instance $name of $partition in $::env(TOP)" }
}
foreach name $names {
    if {$name ni $::env(BANKS)} { fail "$name is an instance of $partition that BANKS does not list" }
}

proc far_end {pin} {
    global partition clock_name references
    if {[$pin is_top_level_port]} {
        set name [get_full_name $pin]
        if {![dict exists $references $name]} { fail "the delays of port $name count from no register" }
        set reference [get_pins [dict get $references $name]]
        if {[llength $reference] != 1} { fail "the reference register of port $name is not one pin" }
        return [list port $name $reference]
    }
    set instance [$pin instance]
    if {[get_property $instance ref_name] eq $partition} {
        return [list bank [get_full_name $pin] [get_pins [get_full_name $instance]/$clock_name]]
    }
    if {[sta::is_clock $pin]} {
        set clock $pin
    } else {
        set clocks {}
        foreach vertex [$pin vertices] {
            set edges [$vertex in_edge_iterator]
            while {[$edges has_next]} {
                set edge [$edges next]
                if {[$edge role] in {setup hold "Reg Clk to Q"} && [$edge from_pin] ni $clocks} {
                    lappend clocks [$edge from_pin]
                }
            }
            $edges finish
        }
        if {[llength $clocks] != 1} {
            fail "[get_full_name $pin] is a far end timed from [llength $clocks] clock pins"
        }
        set clock [lindex $clocks 0]
    }
    set kind register
    if {[get_property $instance is_macro]} {
        set kind macro
    } else {
        foreach other [get_pins -of_objects $instance] {
            if {[get_property $other direction] eq "output" && [sta::is_clock $other]} { set kind gate }
        }
    }
    list $kind [get_full_name $instance] $clock
}

# The fan-in of a bank input stops at another bank's clock pin, through the view's clock-to-output arcs. Such a
# start is replaced by the outputs of that bank that drive the input.
proc bank_outputs {pin ends} {
    global partition clock_name
    set result {}
    set cone {}
    foreach end $ends {
        if {[$end is_top_level_port] || [get_property [$end instance] ref_name] ne $partition
                || [get_property $end lib_pin_name] ne $clock_name} {
            lappend result $end
            continue
        }
        if {![llength $cone]} {
            set cone [get_fanin -to $pin -flat]
        }
        set found 0
        foreach other $cone {
            if {![$other is_top_level_port] && [$other instance] eq [$end instance]
                    && [get_property $other direction] eq "output"} {
                lappend result $other
                incr found
            }
        }
        if {!$found} { fail "[get_full_name $pin] starts at [get_full_name $end] through no output of its bank" }
    }
    return $result
}

# WORST TIMES AT A PIN
# Latest and earliest arrival at an input of the bank, and earliest and latest required time at an output, for each
# edge, in ps, as the budget check reads them. Unconstrained paths carry an infinite required time and are left out.
proc pin_times {pin side what} {
    global clock_name
    set found {}
    foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
            set paths [$vertex path_iterator $edge $side]
            while {[$paths has_next]} {
                set path [$paths next]
                set tag [$path tag]
                if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) [v^]( \(clock)?} $tag -> clock clock_path]} continue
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

# Of two figures, the one that is worse for the check.
proc worse {first second side what} {
    set later [expr {($side eq "max") == ($what eq "arrival")}]
    expr {$later ? ($first > $second) : ($first < $second)}
}

# BANK PINS
# Setup is checked at SS only, hold at every corner.
set checks [expr {$corner eq "SS" ? {setup max hold min} : {hold min}}]
set sinks {}
set worst {}
foreach instance $instances {
    set name [get_full_name $instance]
    set clock_pin [get_pins $name/$clock_name]
    set bank_clock [clock_times $clock_pin]
    if {![llength $bank_clock]} { fail "$clock_name reaches no clock pin of $name" }
    dict set sinks $name $clock_pin 1
    set box [[$block findInst $name] getBBox]
    puts $output [format "bank %s %.3f %.3f %.3f %.3f %.2f %.2f" $name {*}[center $box] \
        [expr {[$box dx] / $dbu}] [expr {[$box dy] / $dbu}] \
        [get_property $clock_pin slew_min] [get_property $clock_pin slew_max]]

    foreach pin [get_pins -of_objects $instance] {
        set port [get_property $pin lib_pin_name]
        if {$port eq $clock_name} continue
        set direction [get_property $pin direction]
        set dir [expr {$direction eq "input" ? "in" : "out"}]
        set place [pin_place $pin]
        if {$port in $unbudgeted} {
            puts $output [format "pin %s %s %s - %.3f %.3f" $name $port $dir {*}$place]
            continue
        }
        set group [group_of $port]
        if {$group eq ""} { fail "$name/$port belongs to no port group" }
        puts $output [format "pin %s %s %s %s %.3f %.3f" $name $port $dir $group {*}$place]

        # Figures of each check, and the worst pin and edge of each group.
        set what [expr {$dir eq "in" ? "arrival" : "required"}]
        foreach {check side} $checks {
            set times [pin_times $pin $side $what]
            if {![dict size $times]} { fail "no $check path at $name/$port" }
            dict for {edge time} $times {
                puts $output [format "figure %s %s %s %s %.2f" $name $port $check $edge $time]
                set key [list $name $group $dir $check]
                if {![dict exists $worst $key] || [worse $time [lindex [dict get $worst $key] 2] $side $what]} {
                    dict set worst $key [list $pin $edge $time]
                }
            }
        }

        # Far ends, with the distance from each to the pin.
        if {$dir eq "in"} {
            set ends [get_fanin -to $pin -startpoints_only -flat]
        } else {
            set ends [get_fanout -from $pin -endpoints_only -flat]
        }
        set count 0
        foreach end [bank_outputs $pin $ends] {
            if {![$end is_top_level_port] && [get_full_name [$end instance]] eq $name} continue
            lassign [far_end $end] kind far clock
            if {$kind eq "port" || $kind eq "bank"} {
                set far_place [pin_place $end]
            } else {
                set far_place [cell_place [$end instance]]
            }
            puts $output [format "end %s %s %s %s %s %.3f %.3f %.3f" $name $port $kind $far [get_full_name $clock] \
                {*}$far_place [distance $place $far_place]]
            dict set sinks $name $clock 1
            incr count
        }
        if {!$count} { fail "$name/$port exchanges data with nothing in the top" }
    }
}

# WORST PATHS
# The path that sets the worst figure of each group: its cells and places, its nets with their routed length and
# the Manhattan length from each driver to its load, the data delay, and the clock of its far end.
proc path_record {key pin edge} {
    global output clock_name
    lassign $key name group dir check
    set side [expr {$check eq "setup" ? "max" : "min"}]
    set port [get_property $pin lib_pin_name]
    set through [expr {$dir eq "in" ? "to" : "through"}]
    set path_ends [find_timing_paths -path_delay $side -${edge}_$through $pin -group_path_count 1 \
        -endpoint_path_count 1]
    if {![llength $path_ends]} { fail "no $check path found at $name/$port ($edge)" }
    set path_end [lindex $path_ends 0]
    set points [$path_end points]
    set first [lindex $points 0]
    set last [lindex $points end]
    set at_pin ""
    foreach point $points {
        if {[get_full_name [$point pin]] eq "$name/$port"} { set at_pin [$point arrival] }
    }
    if {$at_pin eq ""} { fail "the $check path found at $name/$port does not pass it" }
    set slack [$path_end slack]

    # The far end, and where the data delay starts: the launch clock of a register, else the first pin.
    set far_pin [expr {$dir eq "in" ? [$first pin] : [$last pin]}]
    lassign [far_end $far_pin] kind far clock
    set at_pin [sta::time_sta_ui $at_pin]
    if {$dir eq "out"} {
        set delay [expr {[sta::time_sta_ui [$last arrival]] - $at_pin}]
    } elseif {$kind in {register gate macro}} {
        set delay [expr {$at_pin - [lindex [clock_times $clock] [expr {$check eq "setup" ? 1 : 0}]]}]
    } else {
        set delay [expr {$at_pin - [sta::time_sta_ui [$first arrival]]}]
    }
    set slack [sta::time_sta_ui $slack]
    puts $output [format "path %s %s %s %s %s %s %s %s %s %.2f %.2f %.2f %.2f" $name $group $dir $check $port $edge \
        $kind $far [get_full_name $clock] $slack $at_pin [expr {$at_pin + $slack}] $delay]

    # Cells from launch to capture, with the pin of another bank or a port where the path starts or ends there.
    set previous ""
    set index 0
    foreach point $points {
        set step [$point pin]
        if {[$step is_top_level_port]} {
            set entry [list [get_full_name $step] port {*}[pin_place $step]]
        } elseif {[get_property [$step instance] ref_name] eq $::partition} {
            if {[get_full_name [$step instance]] eq $name} continue
            set entry [list [get_full_name $step] $::partition {*}[pin_place $step]]
        } else {
            set cell [$step instance]
            set entry [list [get_full_name $cell] [get_property $cell ref_name] {*}[cell_place $cell]]
        }
        if {[lindex $entry 0] eq $previous} continue
        set previous [lindex $entry 0]
        puts $output [format "cell %s %s %s %s %d %s %s %.3f %.3f" $name $group $dir $check $index {*}$entry]
        incr index
    }
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
        set driver [$from pin]
        set load [$to pin]
        if {![$driver is_driver] || [$load is_driver]} continue
        set net [get_nets -of_objects $load]
        puts $output [format "net %s %s %s %s %s %.3f %.3f" $name $group $dir $check [get_full_name $net] \
            [routed_length [get_full_name $net]] [distance [pin_place $driver] [pin_place $load]]]
    }
}

foreach instance $instances {
    set name [get_full_name $instance]
    foreach {group pattern} $groups {
        set found 0
        foreach dir {in out} {
            foreach {check side} $checks {
                set key [list $name $group $dir $check]
                if {![dict exists $worst $key]} continue
                lassign [dict get $worst $key] pin edge time
                path_record $key $pin $edge
                incr found
            }
        }
        if {!$found} { fail "$name has no pin of the $group group with a path" }
    }
}

# CLOCK BRANCHES
# For each bank and each clock pin that times one of its far ends, the last pin that the two clock paths share.
set paths {}
set clock_pins {}
foreach instance $instances {
    set name [get_full_name $instance]
    foreach sink [dict keys [dict get $sinks $name]] {
        if {[dict exists $paths $sink]} continue
        set path [clock_path $sink]
        if {![llength $path]} { fail "$clock_name reaches no clock pin [get_full_name $sink]" }
        dict set paths $sink $path
        dict set clock_pins $sink 1
    }
}
foreach instance $instances {
    set name [get_full_name $instance]
    set clock_pin [get_pins $name/$clock_name]
    set bank_path [dict get $paths $clock_pin]
    foreach sink [dict keys [dict get $sinks $name]] {
        if {$sink eq $clock_pin} continue
        set branch ""
        foreach mine $bank_path theirs [dict get $paths $sink] {
            if {$mine ne $theirs} break
            set branch $mine
        }
        if {$branch eq ""} { fail "the clock paths to $name/$clock_name and [get_full_name $sink] share no pin" }
        puts $output "branch $name [get_full_name $sink] [get_full_name $branch]"
        dict set clock_pins $branch 1
    }
}

# Early and late arrival at every sink and branch, as timed and then without derates.
set timed {}
foreach pass {derated nominal} {
    if {$pass eq "nominal"} {
        unset_timing_derate
    }
    foreach pin [dict keys $clock_pins] {
        set times [clock_times $pin]
        if {![llength $times]} { fail "$clock_name reaches no pin [get_full_name $pin]" }
        dict set timed $pin $pass $times
    }
}
dict for {pin passes} $timed {
    puts $output [format "clock %s %.2f %.2f %.2f %.2f" [get_full_name $pin] {*}[dict get $passes derated] \
        {*}[dict get $passes nominal]]
}
close $output
exit 0
