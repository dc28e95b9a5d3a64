source flow/lib/kit.tcl

proc fail {message} {
    puts "FAIL plain sdc check: $message"
    exit 1
}

# INPUTS
foreach name {LEVEL MODE CORNER CHECKS NETLIST SPEF SDC CONSTRAINTS MACROS SIGNOFF TOLERANCE_PS} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
set level $::env(LEVEL)
set corner $::env(CORNER)
set checks $::env(CHECKS)
set tolerance $::env(TOLERANCE_PS)
set block_lib [expr {[info exists ::env(BLOCK_LIB)] ? $::env(BLOCK_LIB) : ""}]
foreach path [concat [list $::env(NETLIST) $::env(SPEF) $::env(SDC) $::env(CONSTRAINTS) $::env(SIGNOFF)] $block_lib] {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
    puts "read $path"
}
if {![string is double -strict $tolerance] || $tolerance < 0} {
    fail "TOLERANCE_PS is no number of picoseconds: $tolerance"
}
foreach check $checks {
    if {$check ni {setup hold}} {
        fail "CHECKS may name setup and hold, not $check"
    }
}
set label "$level $::env(MODE) $corner"

# THE VIEWS ALONE
# Notes on the kit's timing groups, and the fill, decap and tap cells of the netlist, which have no Liberty.
suppress_msg 1212 198
set source [open $::env(SDC)]
set sdc_text [read $source]
close $source
if {[regexp -line {^\s*source\M} $sdc_text]} {
    fail "$::env(SDC) sources another file"
}
read_kit_liberty $corner $::env(MACROS)
if {$block_lib ne ""} {
    read_liberty $block_lib
}
read_verilog $::env(NETLIST)
link_design $level
read_spef $::env(SPEF)
if {[catch { read_sdc $::env(SDC) } message]} {
    fail "$::env(SDC): $message"
}
if {[info commands at_mean_arrival] ne "" || [info commands mean_clock_arrival] ne "" || [namespace exists ::clock_arrival]} {
    fail "the clock arrival helper is loaded, so this is no session of the views alone"
}

# Every object that the file names must be found in the view netlist and libraries.
set missing {}
foreach {match query names} [regexp -all -inline {\[(get_[a-z_]+)\s+(\{[^\}]*\}|[^\s\[\]\{\}]+)\]} $sdc_text] {
    foreach name [string map {\\\n " "} [string trim $names "{}"]] {
        if {![llength [$query -quiet $name]]} {
            lappend missing "$query $name"
        }
    }
}
if {[llength $missing]} {
    fail "[llength $missing] objects of $::env(SDC) are not in the views, first [lindex $missing 0]"
}

# Timer settings of the sign-off run: on-chip variation, recovery and removal, gated clock checks.
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# PORT GROUPS
# A group is a section of the level's constraints, named by its heading in capitals, with the ports that its
# commands name. The ports of clocks, case analysis, drivers and loads form no group. A false path from a group's
# ports leaves that check untimed, and then neither source may time it.
set groups {}
set group_of {}
set untimed {}
set section ""
set pending ""
set source [open $::env(CONSTRAINTS)]
set constraint_lines [split [read $source] \n]
close $source
foreach line $constraint_lines {
    if {$pending eq "" && [regexp {^\s*#\s*([A-Z][A-Z0-9]+\M( [^\s(]+)*)} $line -> heading]} {
        set section [string tolower [string trim $heading]]
        continue
    }
    if {$pending eq "" && [regexp {^\s*(#|$)} $line]} {
        continue
    }
    append pending $line \n
    if {![info complete $pending]} {
        continue
    }
    set command $pending
    set pending ""
    set word [lindex [regexp -inline {^\s*(\S+)} $command] 1]
    if {$section eq "" || $word in {create_clock create_generated_clock set_case_analysis set_driving_cell set_load
            set_input_transition}} {
        continue
    }
    set ports {}
    foreach {match pattern} [regexp -all -inline {get_ports\s+(\{[^\}]*\}|[^\s\]]+)} $command] {
        foreach item [string trim $pattern "{}"] {
            set found [get_ports -quiet $item]
            if {![llength $found]} {
                fail "$::env(CONSTRAINTS), section '$section': no port matches $item"
            }
            lappend ports {*}[lmap port $found { get_full_name $port }]
        }
    }
    foreach port [lsort -unique $ports] {
        if {[dict exists $group_of $port] && [dict get $group_of $port] ne $section} {
            fail "$port is named in the sections '[dict get $group_of $port]' and '$section'"
        }
        if {![dict exists $group_of $port]} {
            dict set group_of $port $section
            dict lappend groups $section $port
        }
    }
    if {$word eq "set_false_path" && [regexp {\-from\s+\[get_ports} $command]} {
        set sides [expr {[regexp {\-hold\M} $command] ? "hold" : [regexp {\-setup\M} $command] ? "setup" : "setup hold"}]
        foreach port $ports {
            foreach side $sides {
                dict set untimed $port $side 1
            }
        }
    }
}
if {![dict size $groups]} {
    fail "$::env(CONSTRAINTS) has no section that names ports"
}

# Each group splits into its inputs and its outputs.
set entries {}
set direction_of {}
dict for {group ports} $groups {
    foreach port $ports {
        set direction [get_property [get_ports $port] direction]
        if {$direction ni {input output}} {
            fail "$port of '$group' is a $direction port"
        }
        dict set direction_of $port $direction
        set key [list $group [expr {$direction eq "input" ? "inputs" : "outputs"}]]
        dict lappend entries $key $port
    }
}

# SLACKS
# One path to every endpoint, as the sign-off run lists them. A path counts for the group of its startpoint port and
# for the group of its endpoint port.
proc add_slack {figures check slack start end end_is_port} {
    upvar #0 group_of group_of direction_of direction_of
    if {[dict exists $group_of $start] && [dict get $direction_of $start] eq "input"} {
        set key [list [dict get $group_of $start] inputs $check]
        if {![dict exists $figures $key] || $slack < [dict get $figures $key]} {
            dict set figures $key $slack
        }
    }
    if {$end_is_port && [dict exists $group_of $end] && [dict get $direction_of $end] eq "output"} {
        set key [list [dict get $group_of $end] outputs $check]
        if {![dict exists $figures $key] || $slack < [dict get $figures $key]} {
            dict set figures $key $slack
        }
    }
    return $figures
}

set views {}
foreach check $checks {
    set side [dict get {setup max hold min} $check]
    foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
        set pin [$end pin]
        set views [add_slack $views $check [sta::time_sta_ui [$end slack]] [get_full_name [get_property $end startpoint]] \
            [get_full_name $pin] [$pin is_top_level_port]]
    }
}

# The sign-off run's figures: its slack records, in ns, with the same columns, and its reference pins.
set signoff {}
set signoff_references {}
set source [open $::env(SIGNOFF)]
set records [split [string trimright [read $source] \n] \n]
close $source
if {[lindex $records end] ne "end"} {
    fail "$::env(SIGNOFF) does not end with its end record, so the run did not finish"
}
set slack_records 0
foreach record $records {
    set fields [split $record \t]
    switch -- [lindex $fields 0] {
        slack {
            if {[llength $fields] != 7 || ![string is double -strict [lindex $fields 4]]} {
                fail "$::env(SIGNOFF): cannot read the slack record '$record'"
            }
            lassign $fields kind side role end_is_port slack end start
            incr slack_records
            set check [dict get {max setup min hold} $side]
            if {$check in $checks} {
                set signoff [add_slack $signoff $check [expr {$slack * 1000.0}] $start $end $end_is_port]
            }
        }
        reference {
            lassign $fields kind clock pin latency
            dict set signoff_references $clock [list $pin [expr {$latency * 1000.0}]]
        }
    }
}
if {!$slack_records} {
    fail "$::env(SIGNOFF) holds no slack records"
}

# REFERENCES
# Each clock's reference register must be the one that the sign-off run chose at this corner. The mean arrival at it
# is printed, here and in the sign-off run, and is not judged.
proc latency {pin clock} {
    sta::redirect_string_begin
    report_arrival [get_pins $pin]
    set text [sta::redirect_string_end]
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [format %.3f [expr {($early + $late) / 2.0}]]
    }
    return "none"
}
puts "plain sdc check of $label, tolerance $tolerance ps"
set failed 0
set references {}
foreach {match clock pin} [regexp -all -inline -- {-clock (\S+) -reference_pin \[get_pins \{([^\}]*)\}\]} $sdc_text] {
    dict set references $clock $pin
}
foreach clock [lsort -unique [concat [dict keys $references] [dict keys $signoff_references]]] {
    set pin [expr {[dict exists $references $clock] ? [dict get $references $clock] : "none"}]
    lassign {none 0} other time
    if {[dict exists $signoff_references $clock]} {
        lassign [dict get $signoff_references $clock] other time
    }
    set result [expr {$pin eq $other ? "ok" : "FAIL differs"}]
    if {$result ne "ok"} {
        incr failed
    }
    puts [format "reference %s: %s at %s ps; sign-off %s at %.3f ps  %s" $clock $pin \
        [expr {$pin eq "none" ? "-" : [latency $pin $clock]}] $other $time $result]
}

# COMPARISON
puts [format "%-28s %-7s %-6s %10s %10s %9s  %s" group ports check views_ps signoff_ps delta_ps result]
dict for {key ports} $entries {
    lassign $key group direction
    foreach check $checks {
        set figure [list $group $direction $check]
        set here [dict exists $views $figure]
        set there [dict exists $signoff $figure]
        set off [llength [lmap port $ports { expr {[dict exists $untimed $port $check] ? $port : [continue]} }]]
        set views_text none
        set signoff_text none
        if {$here} {
            set views_text [format %.3f [dict get $views $figure]]
        }
        if {$there} {
            set signoff_text [format %.3f [dict get $signoff $figure]]
        }
        set delta_text ""
        if {$off == [llength $ports]} {
            set result [expr {$here || $there ? "FAIL timed, but the constraints untime it" : "untimed"}]
        } elseif {$here && $there} {
            set delta [expr {[dict get $views $figure] - [dict get $signoff $figure]}]
            set delta_text [format %+.3f $delta]
            set result [expr {abs($delta) > $tolerance ? "FAIL differs" : "ok"}]
        } elseif {$here || $there} {
            set result "FAIL only in [expr {$here ? {the views} : {the sign-off run}}]"
        } else {
            set result "FAIL in neither"
        }
        if {[string match FAIL* $result]} {
            incr failed
        }
        puts [format "%-28s %7d %-6s %10s %10s %9s  %s" "$group $direction" [llength $ports] $check \
            $views_text $signoff_text $delta_text $result]
    }
}

if {$failed} {
    puts "FAIL plain sdc check $label: $failed of the references and groups' figures fail"
    exit 1
}
puts "PASS plain sdc check $label: the sign-off run's reference registers, every group within $tolerance ps"
