source flow/lib/kit.tcl

# INPUTS
foreach name {CORNER TOP PARTITION TOP_NETLIST TOP_SPEF PARTITION_NETLIST PARTITION_SPEF SDC PARTITION_SDC POINTS OUTPUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL model vs flat: $name is not set"
        exit 1
    }
}
foreach name {TOP_NETLIST TOP_SPEF PARTITION_NETLIST PARTITION_SPEF SDC PARTITION_SDC} {
    if {![file exists $::env($name)]} {
        puts "FAIL model vs flat: $::env($name) does not exist"
        exit 1
    }
}
set corner $::env(CORNER)

# LIBRARIES, NETLISTS AND PARASITICS
# Loaded as the flat timing loads them, the partition once for each of its instances.
read_kit_liberty $corner [concat $::env(TOP_MACROS) $::env(PARTITION_MACROS)]
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP)
set instances [lmap cell [get_cells -filter "ref_name == $::env(PARTITION)" *] { get_full_name $cell }]
if {![llength $instances]} {
    puts "FAIL model vs flat: no instance of $::env(PARTITION) in $::env(TOP)"
    exit 1
}
read_spef $::env(TOP_SPEF)
foreach instance $instances {
    read_spef -path $instance $::env(PARTITION_SPEF)
}

# CONSTRAINTS
# The top's SDC with its exceptions, but without its drivers and port delays. A model arc is measured from a clock
# edge at the clock pin, with no delay outside, at a given slew and load, so the flat paths are set up the same way
# below. A line that goes on over the next one could hide a command, so it stops the run.
set source [open $::env(SDC)]
set lines [split [read $source] \n]
close $source
set kept {}
foreach line $lines {
    if {[regexp {^\s*(set_driving_cell|set_input_delay|set_output_delay|set_input_transition|set_load)\M} $line]} {
        if {[regexp {\\\s*$} $line]} {
            puts "FAIL model vs flat: a port line of $::env(SDC) goes on over the next line"
            exit 1
        }
        continue
    }
    lappend kept $line
}
if {[lsearch -regexp $kept {set_driving_cell|set_input_delay|set_output_delay}] >= 0} {
    puts "FAIL model vs flat: $::env(SDC) sets a port delay or driver other than at the start of a line"
    exit 1
}
set sdc [file join [file dirname $::env(OUTPUT)] [file rootname [file tail $::env(OUTPUT)]].sdc]
set sink [open $sdc w]
puts -nonewline $sink [join $kept \n]
close $sink
puts "model vs flat: [expr {[llength $lines] - [llength $kept]}] port lines left out of $::env(SDC)"

set ::clock_tree_built 1
read_sdc $sdc

# PARTITION MEMORIES
# The top's constraints derate only the top's memories. Every memory of the partition must be in the list that
# PARTITION_SDC derates, or its paths are timed with the plain derate.
read_sdc $::env(PARTITION_SDC)
set derated [expr {[info exists ::partition_typical_only] ? [lmap cell $::partition_typical_only { get_name $cell }] : {}}]
foreach macro $::env(PARTITION_MACROS) {
    if {[lsearch -exact $derated $macro] < 0} {
        puts "FAIL model vs flat: memory $macro of the partition is not derated by $::env(PARTITION_SDC)"
        exit 1
    }
}
puts "model vs flat: partition memories derated by $::env(PARTITION_SDC): $derated"

set_propagated_clock [all_clocks]

# PORTS
set clock_ports {}
foreach clock [all_clocks] {
    foreach pin [get_property $clock sources] {
        lappend clock_ports [get_full_name $pin]
    }
}
set data_inputs [lmap port [all_inputs] {
    expr {[get_full_name $port] in $clock_ports ? [continue] : $port}
}]
set outputs [all_outputs]

# MEASUREMENT
# Every figure is in ps and follows the model's definition of its arc. An input's setup is its data arrival at the
# register less the capture clock's latency plus the setup time, and its hold the latency less the arrival plus the
# hold time, each against the capture edge. A clock to output is the data arrival at the pin after the launch edge.
# With no delay outside, a path under an exception of the SDC (max or min delay) has a slack that no clock edge
# gives. Its figure is the arc that leaves the same slack under the clock's own check: edge time less the setup
# uncertainty less the slack for setup, and the slack plus the hold uncertainty less the edge time for hold.
proc ps {seconds} { expr {$seconds * 1e12} }

proc edge_of {clock time} {
    set period [ps [$clock period]]
    set fall [ps [lindex [$clock waveform] 1]]
    set offset [expr {fmod(fmod($time, $period) + $period, $period)}]
    expr {abs($offset - $fall) < 0.01 ? "fall" : "rise"}
}

# Setup and hold uncertainty of each clock, from the first clock-checked path that ends on one of its registers.
proc uncertainty {end check} {
    set arrival [ps [$end target_clk_arrival]]
    set margin [ps [$end margin]]
    set required [ps [$end data_required_time]]
    set pessimism [ps [$end check_crpr]]
    expr {$check eq "max" ? $arrival - $margin + $pessimism - $required : $required - $arrival - $margin + $pessimism}
}

proc record {key value detail} {
    global figures
    if {![dict exists $figures $key] || [lindex [dict get $figures $key] 0] < $value} {
        dict set figures $key [list $value $detail]
    }
}

# An input's figures against the ends captured by the clock of its delay. Ends of other clocks are measured in the
# pass of their own clock. An end at an output is a path through the macro.
proc measure_input {port clock edge delay} {
    global uncertainties unmeasured
    set name [get_full_name $port]
    set clock_name [get_name $clock]
    set ends [find_timing_paths -${edge}_from $port -path_delay $delay -group_path_count 1000000 \
        -endpoint_path_count 1]
    foreach end $ends {
        if {[$end is_unconstrained] || [$end endpoint_clock] eq "NULL"} continue
        if {[get_name [$end endpoint_clock]] ne $clock_name} continue
        if {[$end is_latch_check]} {
            lappend unmeasured "$name $edge $delay: a latch end, whose borrowing this measurement does not follow"
            continue
        }
        set edge_time [ps [$end target_clk_time]]
        set slack [ps [$end slack]]
        set other [get_full_name [$end pin]]
        if {[$end is_output_delay]} {
            set kind [expr {$delay eq "max" ? "through_max" : "through_min"}]
            set value [expr {$delay eq "max" ? [ps [$end data_arrival_time]] : -[ps [$end data_arrival_time]]}]
            set check output
        } elseif {[$end is_path_delay]} {
            if {![dict exists $uncertainties $clock_name $delay]} {
                lappend unmeasured "$name $edge $delay: no clock-checked path gives the uncertainty of $clock_name"
                continue
            }
            set margin [dict get $uncertainties $clock_name $delay]
            set kind [expr {$delay eq "max" ? "setup" : "hold"}]
            set value [expr {$delay eq "max" ? $edge_time - $margin - $slack : -$slack - $margin - $edge_time}]
            set check exception
        } else {
            set arrival [ps [$end data_arrival_time]]
            set latency [ps [$end target_clk_delay]]
            set library [ps [$end margin]]
            set kind [expr {$delay eq "max" ? "setup" : "hold"}]
            set value [expr {$delay eq "max" ? $arrival - $latency + $library : $latency - $arrival + $library}]
            set check [$end check_role]
        }
        set capture [edge_of [$end endpoint_clock] $edge_time]
        record [list $kind $name $edge $clock_name $capture] $value [list $check $other]
    }
}

# An output's figures for the paths launched by one edge of the clock of its delay. Under an exception the arrival
# is the one that leaves the same slack under the clock's own check.
proc measure_output {port clock edge delay} {
    global uncertainties unmeasured
    set name [get_full_name $port]
    set clock_name [get_name $clock]
    set launch [expr {$edge eq "rise" ? 0.0 : [ps [lindex [$clock waveform] 1]]}]
    foreach out_edge {rise fall} {
        set ends [find_timing_paths -${edge}_from $clock -${out_edge}_to $port -path_delay $delay \
            -group_path_count 1 -endpoint_path_count 1]
        foreach end $ends {
            if {[$end is_unconstrained]} continue
            set other [get_full_name [$end startpoint]]
            if {[$end is_output_delay]} {
                set arrival [ps [$end data_arrival_time]]
                set check output
            } elseif {[$end is_path_delay] && [dict exists $uncertainties $clock_name $delay]} {
                set edge_time [ps [$end target_clk_time]]
                set slack [ps [$end slack]]
                set margin [dict get $uncertainties $clock_name $delay]
                set arrival [expr {$delay eq "max" ? $edge_time - $margin - $slack : $slack + $edge_time + $margin}]
                set check exception
            } else {
                lappend unmeasured "$name $out_edge from $clock_name $edge $delay: an end of a kind not measured"
                continue
            }
            if {$delay eq "max"} {
                record [list c2o_max $name $out_edge $clock_name $edge] [expr {$arrival - $launch}] [list $check $other]
            } else {
                record [list c2o_min $name $out_edge $clock_name $edge] [expr {$launch - $arrival}] [list $check $other]
            }
        }
    }
}

set output [open $::env(OUTPUT).part w]
puts $output "# corner\tslew_ps\tload_ff\tkind\tport\tedge\tclock\tclock_edge\tvalue_ps\tcheck\tother_pin"
set unmeasured {}
foreach point $::env(POINTS) {
    lassign [split $point :] slew load
    set_input_transition $slew [all_inputs]
    set_load $load $outputs

    foreach clock [all_clocks] {
        set clock_name [get_name $clock]
        set_input_delay 0 -clock $clock_name $data_inputs
        set_output_delay 0 -clock $clock_name $outputs

        # Uncertainty from a register path of this clock, for the ends under an exception.
        set uncertainties {}
        foreach delay {max min} {
            foreach end [find_timing_paths -path_delay $delay -group_path_count 100 -endpoint_path_count 1] {
                if {[$end is_check] && [$end endpoint_clock] ne "NULL" &&
                        [get_name [$end endpoint_clock]] eq $clock_name} {
                    dict set uncertainties $clock_name $delay [uncertainty $end $delay]
                    break
                }
            }
        }

        set figures {}
        foreach port $data_inputs {
            foreach edge {rise fall} {
                foreach delay {max min} {
                    measure_input $port $clock $edge $delay
                }
            }
        }
        foreach port $outputs {
            foreach edge {rise fall} {
                foreach delay {max min} {
                    measure_output $port $clock $edge $delay
                }
            }
        }
        dict for {key figure} $figures {
            lassign $key kind name edge figure_clock clock_edge
            lassign $figure value detail
            # The minimum figures were stored negated, so that the largest is kept for every kind.
            if {$kind in {c2o_min through_min}} {
                set value [expr {-$value}]
            }
            puts $output [join [list $corner $slew $load $kind $name $edge $figure_clock $clock_edge \
                [format %.2f $value] {*}$detail] \t]
        }
        unset_input_delay -clock $clock_name $data_inputs
        unset_output_delay -clock $clock_name $outputs
    }
}
close $output

if {[llength $unmeasured]} {
    foreach line $unmeasured {
        puts "FAIL model vs flat $corner: $line"
    }
    exit 1
}
file rename -force $::env(OUTPUT).part $::env(OUTPUT)
puts "PASS flat figures $corner: $::env(OUTPUT)"
