source flow/lib/kit.tcl

proc fail {message} {
    puts "FAIL plain sdc: $message"
    exit 1
}

# INPUTS
foreach name {SDC OUTPUT DEF CORNER SPEF MACROS} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
set corner $::env(CORNER)
set block [expr {[info exists ::env(BLOCK)] ? $::env(BLOCK) : ""}]
set block_views [expr {[info exists ::env(BLOCK_VIEWS)] ? $::env(BLOCK_VIEWS) : ""}]
if {[llength $corner] != 1 || [llength $::env(SPEF)] != 1} {
    fail "CORNER and SPEF must name one corner and one file, not '$corner' and '$::env(SPEF)'"
}
set inputs [list $::env(SDC) $::env(DEF) $::env(SPEF)]
if {$block ne ""} {
    lappend inputs $block_views/$block.lef $block_views/${block}_$corner.lib
}
foreach path $inputs {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
    puts "read $path"
}

# LAYOUT, LIBRARIES AND PARASITICS
# One corner a session, as the sign-off run resolves each corner's reference register on its own.
read_kit_lef $::env(MACROS)
if {$block ne ""} {
    read_lef $block_views/$block.lef
}
read_kit_liberty $corner $::env(MACROS)
if {$block ne ""} {
    read_liberty $block_views/${block}_$corner.lib
}
read_def $::env(DEF)
read_spef $::env(SPEF)

# The clock arrival helper measures the tree only when it is told that the tree is built.
set ::clock_tree_built 1

# PLAIN TEXT
set sdc_commands {
    create_clock create_generated_clock group_path set_clock_gating_check set_clock_groups set_clock_latency
    set_clock_sense set_clock_transition set_clock_uncertainty set_data_check set_disable_timing set_false_path
    set_ideal_latency set_ideal_network set_ideal_transition set_max_delay set_max_time_borrow set_min_delay
    set_min_pulse_width set_multicycle_path set_propagated_clock set_sense set_case_analysis set_drive
    set_driving_cell set_fanout_load set_input_delay set_input_transition set_load set_logic_dc set_logic_one
    set_logic_zero set_max_area set_max_capacitance set_max_fanout set_max_transition set_min_capacitance
    set_operating_conditions set_output_delay set_port_fanout_number set_resistance set_timing_derate
    set_wire_load_min_block_size set_wire_load_mode set_wire_load_model set_wire_load_selection_group set_units
}
set sdc_queries {
    all_clocks all_inputs all_outputs all_registers current_design get_cells get_clocks get_lib_cells get_lib_pins
    get_nets get_pins get_ports
}
set queries {Port get_ports Pin get_pins Clock get_clocks Instance get_cells Net get_nets LibertyCell get_lib_cells}
set helper_procs {}

proc object_type {word} {
    if {[regexp {^_[0-9a-f]+_p_(\w+)$} $word -> type]} {
        if {![dict exists $::queries $type]} {
            fail "a value holds an object of type $type, which has no query here"
        }
        return $type
    }
    return ""
}

proc object_name {object type} {
    set name [expr {$type eq "Clock" ? [get_name $object] : [get_full_name $object]}]
    if {[regexp {[\s{}\\"]} $name]} {
        fail "the name '$name' cannot be written in braces"
    }
    return $name
}

# One query for objects of one type, checked by reading it back. A macro's Liberty cell is read once a corner under
# the same name, so names are compared, not objects. Long lists go on over several lines.
proc object_query {objects type} {
    set names [lsort -unique [lmap object $objects { object_name $object $type }]]
    set lines {}
    for {set at 0} {$at < [llength $names]} {incr at 8} {
        lappend lines [join [lrange $names $at [expr {$at + 7}]]]
    }
    set query "\[[dict get $::queries $type] {[join $lines " \\\n    "]}\]"
    set found [lsort -unique [lmap object [uplevel #0 [list subst $query]] { object_name $object $type }]]
    if {$found ne $names} {
        fail "the query $query finds other objects than the [llength $names] named"
    }
    return $query
}

# The words of a value as SDC. Runs of objects of one type become one query.
proc plain_words {value} {
    set words {}
    set run {}
    set run_type ""
    foreach word [concat $value [list {}]] {
        set type [expr {$word eq "" ? "" : [object_type $word]}]
        if {[llength $run] && $type ne $run_type} {
            lappend words [object_query $run $run_type]
            set run {}
        }
        if {$type ne ""} {
            lappend run $word
            set run_type $type
        } elseif {$word ne ""} {
            if {![regexp {^[-+\w.:/*]+$} $word]} {
                fail "the word '$word' of a value cannot be written as it stands"
            }
            lappend words $word
        }
    }
    return $words
}

proc plain_value {value expand label} {
    if {![llength $value]} {
        fail "$label is empty"
    }
    set words [plain_words $value]
    if {!$expand && [llength $words] != 1} {
        fail "$label holds several words and is not expanded"
    }
    return [join $words]
}

# The end of the word that opens at 'at' with a brace or bracket.
proc word_end {text at close} {
    for {set end $at} {$end < [string length $text]} {incr end} {
        if {[string index $text $end] eq $close && [info complete [string range $text $at $end]]} {
            return $end
        }
    }
    fail "no closing $close in: $text"
}

# The text with every variable and every call of the helper replaced by numbers and object queries. With check set,
# any such place fails instead.
proc plain_text {text {check 0}} {
    set out ""
    set at 0
    set quoted 0
    while {$at < [string length $text]} {
        set char [string index $text $at]
        set expand [expr {[string range $text $at [expr {$at + 2}]] eq "\{*\}"}]
        if {$expand} {
            incr at 3
            set char [string index $text $at]
            if {$char ni {$ [}} {
                fail "an expansion of a literal in: $text"
            }
        }
        if {$char eq "\\"} {
            append out [string range $text $at [expr {$at + 1}]]
            incr at 2
        } elseif {$char eq "\""} {
            set quoted [expr {!$quoted}]
            append out $char
            incr at
        } elseif {$char eq "\{" && !$quoted} {
            set end [word_end $text $at "\}"]
            append out [string range $text $at $end]
            set at [expr {$end + 1}]
        } elseif {$char eq "\$"} {
            if {![regexp -start $at {\A\$(?:\{([^\}]+)\}|((?:::)?\w+(?:::\w+)*))(\()?} $text match braced bare array]} {
                fail "a lone \$ in: $text"
            }
            set name [expr {$braced ne "" ? $braced : $bare}]
            if {$array ne "" || $check} {
                fail "the variable $name stays in: $text"
            }
            if {![uplevel #0 [list info exists $name]]} {
                fail "the variable $name is not set before: $text"
            }
            append out [plain_value [uplevel #0 [list set $name]] $expand "the variable $name"]
            incr at [string length $match]
        } elseif {$char eq "\["} {
            set end [word_end $text $at "\]"]
            set inner [string range $text [expr {$at + 1}] [expr {$end - 1}]]
            set command [lindex [regexp -inline {^\s*(\S+)} $inner] 1]
            if {$command in $::helper_procs} {
                if {$check} {
                    fail "the helper's $command stays in: $text"
                }
                append out [plain_value [uplevel #0 $inner] $expand "the result of $command"]
            } elseif {$expand} {
                fail "an expansion of $command in: $text"
            } elseif {$command ni $::sdc_queries} {
                fail "$command is no SDC query, in: $text"
            } else {
                append out "\[[plain_text $inner $check]\]"
            }
            set at [expr {$end + 1}]
        } else {
            append out $char
            incr at
        }
    }
    return $out
}

proc propagated_clocks {} {
    lsort [lmap clock [all_clocks] { expr {[$clock is_propagated] ? [get_name $clock] : [continue]} }]
}

# CONSTRAINTS
# Comments and blank lines are kept. The helper's source line and the variables are left out, every other command
# is written as plain text and read in that form, so that each later call of the helper sees the plain constraints.
set source [open $::env(SDC)]
set lines [split [read $source] \n]
close $source

set written {}
set references {}
set pending ""
set line_number 0
foreach line $lines {
    incr line_number
    if {$pending eq ""} {
        set first_line $line_number
        if {[regexp {^\s*(#.*)?$} $line]} {
            lappend written [string trimright $line]
            continue
        }
    }
    append pending $line \n
    if {![info complete $pending]} {
        continue
    }
    set command [string trim $pending]
    set pending ""
    set where "$::env(SDC) line $first_line"
    set bare $command
    while {[regsub -all {\{[^\{\}]*\}} $bare {} bare]} {}
    if {[string first ";" $bare] >= 0} {
        fail "$where holds more than one command"
    }
    set word [lindex [regexp -inline {^(\S+)} $command] 1]
    set before [propagated_clocks]

    if {$word eq "source"} {
        set known [info procs ::*]
        if {[catch { uplevel #0 $command } message]} {
            fail "$where: $message"
        }
        set added [lmap name [info procs ::*] { expr {$name in $known ? [continue] : [namespace tail $name]} }]
        if {![llength $added]} {
            fail "$where sources a file that defines no procedure, and only the clock arrival helper is left out"
        }
        lappend helper_procs {*}$added
        continue
    } elseif {$word eq "set"} {
        if {![regexp {^set\s+\w+\s+\S} $command]} {
            fail "$where is no plain assignment"
        }
        if {[catch { uplevel #0 $command } message]} {
            fail "$where: $message"
        }
        set plain ""
    } elseif {$word in $sdc_commands} {
        set plain [plain_text $command]
        if {[catch { uplevel #0 $plain } message]} {
            fail "$where, written as '$plain': $message"
        }
    } else {
        fail "$where: $word is no SDC command"
    }

    # The helper sets the clocks propagated when it measures the tree, and the plain text says so where it did.
    set now [propagated_clocks]
    set newly [lmap clock $now { expr {$clock in $before ? [continue] : $clock} }]
    if {[llength $newly] && $word ne "set_propagated_clock"} {
        lappend written "# Propagated clocks, as the layout has its clock tree" "set_propagated_clock \[get_clocks {$newly}\]"
    }
    if {$plain ne ""} {
        lappend written $plain
        foreach {match pin} [regexp -all -inline -- {-reference_pin \[get_pins \{([^\}]*)\}\]} $plain] {
            dict set references $pin 1
        }
    }
}
if {$pending ne ""} {
    fail "$::env(SDC) ends inside a command"
}

# CHECK AND WRITE
# The written commands are scanned once more: no variable, expansion or helper call may be left.
foreach line $written {
    if {![regexp {^\s*(#|$)} $line]} {
        plain_text $line 1
    }
}
set time_units {1e-12 ps 1e-09 ns}
set capacitance_units {1e-15 fF 1e-12 pF}
set time_scale [format %.0e [sta::unit_scale time]]
set capacitance_scale [format %.0e [sta::unit_scale capacitance]]
if {![dict exists $time_units $time_scale] || ![dict exists $capacitance_units $capacitance_scale]} {
    fail "the session's units ($time_scale s, $capacitance_scale F) have no SDC name here"
}
set units "set_units -time [dict get $time_units $time_scale] -capacitance [dict get $capacitance_units $capacitance_scale]"

file mkdir [file dirname $::env(OUTPUT)]
set sink [open $::env(OUTPUT).part w]
set origin "$::env(SDC), $::env(DEF) and $::env(SPEF) at $corner"
puts $sink "# Generated by scripts/write_plain_sdc.tcl from $origin; do not edit."
puts $sink $units
puts $sink ""
puts $sink [string trimright [join $written \n]]
close $sink
file rename -force $::env(OUTPUT).part $::env(OUTPUT)

foreach pin [dict keys $references] {
    puts "reference pin: $pin"
}
puts "PASS plain sdc: $::env(OUTPUT), corner $corner, [dict size $references] reference pins"
