# CLOCK TO OUTPUT OF A TIMING VIEW
# write_timing_model sets the constraints' derates aside while it measures delays, so the clock-to-output tables of
# the views carry none, while their setup, hold, pulse width and period tables do. Each point of those tables is
# measured again in the same session, with the derates in force, and the tables are written again.
# Clock slews and output loads are set at the table's indices, as the timer sets them for its own tables. The
# session's port delays are replaced, so the view must be written before this runs.
proc view_table_figures {points_file figures_file} {
    set source [open $points_file]
    set lines [split [string trim [read $source]] \n]
    close $source

    # Clock of each clock pin
    set clock_of {}
    foreach clock [all_clocks] {
        foreach pin [get_property $clock sources] {
            dict set clock_of [get_full_name $pin] $clock
        }
    }

    # POINTS BY CLOCK PIN AND SLEW
    set groups {}
    foreach line $lines {
        lassign [split $line \t] pin related type delay edge slew load
        if {![dict exists $clock_of $related]} {
            error "view tables: $related, the related pin of $pin, is the source of no clock"
        }
        dict lappend groups [list $related $slew] [list $pin $type $delay $edge $load]
    }

    set outputs [all_outputs]
    set figures [open $figures_file w]
    set count 0
    dict for {group members} $groups {
        lassign $group related slew
        set clock [dict get $clock_of $related]
        set clock_name [get_name $clock]
        set fall_time [expr {[lindex [$clock waveform] 1] * 1e12}]
        set_input_transition $slew [get_ports $related]
        unset_output_delay $outputs
        set_output_delay 0 -clock $clock_name $outputs

        # One round for each load that a pin's tables need, each pin at its own load.
        set loads {}
        foreach member $members {
            lassign $member pin type delay edge load
            set known [expr {[dict exists $loads $pin] ? [dict get $loads $pin] : {}}]
            if {[lsearch -exact -real $known $load] < 0} {
                dict lappend loads $pin $load
            }
        }
        set rounds [tcl::mathfunc::max 0 {*}[lmap {pin list} $loads { llength $list }]]
        for {set round 0} {$round < $rounds} {incr round} {
            set loaded {}
            dict for {pin list} $loads {
                if {$round < [llength $list]} {
                    set_load [lindex $list $round] [get_ports $pin]
                    dict set loaded $pin [lindex $list $round]
                }
            }
            foreach member $members {
                lassign $member pin type delay edge load
                if {![dict exists $loaded $pin] || [dict get $loaded $pin] != $load} continue
                set launch [expr {$type eq "falling_edge" ? "fall" : "rise"}]
                set value [view_clock_to_output $clock $launch $pin $edge $delay]
                set value [expr {$value - ($launch eq "fall" ? $fall_time : 0.0)}]
                puts $figures [join [list $pin $related $type $delay $edge $slew $load [format %.4f $value]] \t]
                incr count
            }
        }
    }
    close $figures
    if {$count != [llength $lines]} {
        error "view tables: [llength $lines] points asked for, $count measured"
    }
    puts "view tables: $count points measured"
}

# Latest or earliest arrival at the pin of one edge of the clock, in ps, with no delay outside.
proc view_clock_to_output {clock launch pin edge delay} {
    set ends [find_timing_paths -${launch}_from $clock -${edge}_to [get_ports $pin] -path_delay $delay \
        -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] != 1 || [[lindex $ends 0] is_unconstrained] || ![[lindex $ends 0] is_output_delay]} {
        error "view tables: no timed path from [get_name $clock] $launch to $pin $edge ($delay)"
    }
    expr {[[lindex $ends 0] data_arrival_time] * 1e12}
}
