source flow/lib/kit.tcl

set clock_name $::env(CLOCK)
set limit $::env(LIMIT_PS)
set hard_block [expr {[info exists ::env(HARD_BLOCK)] ? $::env(HARD_BLOCK) : ""}]

proc fail {message} {
    puts "FAIL clock tree: $message"
    exit 1
}

# LIBRARIES
read_kit_liberty $::env(CORNER) $::env(MACROS)
if {![file readable $::env(BLOCK_LIB)]} {
    fail "cannot read $::env(BLOCK_LIB)"
}
if {$hard_block ne ""} {
    read_liberty $::env(BLOCK_LIB)
}

# The view's insertion delay: the rising max_clock_tree_path arc of its clock pin. A table gives the insertion for
# each input transition at the clock pin. The block's own layout is timed with an ideal edge, so its check takes the
# first entry; the top takes the entry at the slew that its tree gives each pin.
source scripts/clock_view.tcl
set view_table [read_clock_view $::env(BLOCK_LIB) $clock_name max_clock_tree_path]
set insertion [lindex [dict get $view_table values] 0]

proc insertion_at {slew} {
    clock_view_at $::view_table $slew
}
puts [format "view insertion delay: %.1f ps (%s)" $insertion $::env(BLOCK_LIB)]

# LAYOUT
source scripts/read_layout.tcl
read_sdc $::env(SDC)
puts "read $::env(SDC)"
source $::env(PLATFORM_DIR)/setRC.tcl

# The view's clock tree arcs are written without derates, so the arrivals here are taken without them too.
unset_timing_derate
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    if {![file readable $::env(SPEF)]} {
        fail "cannot read $::env(SPEF)"
    }
    read_spef $::env(SPEF)
    puts "parasitics: $::env(SPEF)"
} else {
    estimate_parasitics -placement
    puts "parasitics: estimated from placement, no SPEF given"
}

# REGISTER LATENCY
set clock [get_clocks -quiet $clock_name]
if {$clock eq ""} {
    fail "no clock $clock_name in $::env(SDC)"
}
set latencies {}
foreach pin [all_registers -clock_pins -clock $clock_name] {
    if {$hard_block ne "" && [get_property [get_cells -of_objects $pin] ref_name] eq $hard_block} continue
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
        fail "no clock arrival at [get_full_name $pin]"
    }
    lappend latencies $arrival
}
if {![llength $latencies]} {
    fail "no registers on $clock_name"
}
set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
set minimum [tcl::mathfunc::min {*}$latencies]
set maximum [tcl::mathfunc::max {*}$latencies]
puts [format "register latency: %d clock pins, %.1f to %.1f ps, mean %.1f ps" \
    [llength $latencies] $minimum $maximum $mean]

# BLOCK LEVEL
# Insertion delay is the latest rising arrival at a register's clock pin. The block's own must be the one that its
# view states, because the top balances its tree to the view.
if {$hard_block eq ""} {
    set difference [expr {$insertion - $maximum}]
    set verdict [expr {abs($difference) <= $limit ? "PASS" : "FAIL"}]
    puts [format "%s clock tree: the view's insertion delay is %.1f ps off the layout's (at most %s ps)" \
        $verdict $difference $limit]
    exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# TOP LEVEL
# Each block pin's arrival plus the view's insertion delay must meet the top's own insertion delay, and the block
# pins must meet each other.
set arrivals {}
foreach inst [get_cells -quiet -filter "ref_name == $hard_block" *] {
    set name [get_full_name $inst]
    set pin [get_pins -quiet $name/$clock_name]
    if {$pin eq ""} {
        fail "$name has no pin $clock_name"
    }
    set arrival [get_property $pin arrival_max_rise]
    set slew [get_property $pin slew_max_rise]
    if {![string is double -strict $arrival] || ![string is double -strict $slew]} {
        fail "no clock arrival or slew at $name/$clock_name"
    }
    lappend arrivals [list $name $arrival $slew]
}
if {![llength $arrivals]} {
    fail "no instance of $hard_block"
}
set failed 0
foreach entry $arrivals {
    lassign $entry name arrival slew
    set pin_insertion [insertion_at $slew]
    set difference [expr {$arrival + $pin_insertion - $maximum}]
    set verdict [expr {abs($difference) <= $limit ? "pass" : "FAIL"}]
    if {$verdict ne "pass"} {
        incr failed
    }
    puts [format "%s %s: pin %.1f ps at a slew of %.1f ps, with the view's insertion %.1f ps, %.1f ps off the top's\
registers" $verdict $name $arrival $slew [expr {$arrival + $pin_insertion}] $difference]
}
set pin_arrivals [lmap entry $arrivals {lindex $entry 1}]
set spread [expr {[tcl::mathfunc::max {*}$pin_arrivals] - [tcl::mathfunc::min {*}$pin_arrivals]}]
set verdict [expr {$spread <= $limit ? "pass" : "FAIL"}]
if {$verdict ne "pass"} {
    incr failed
}
puts [format "%s skew between the %d block pins: %.1f ps" $verdict [llength $arrivals] $spread]
if {$failed} {
    puts "FAIL clock tree: $failed of [expr {[llength $arrivals] + 1}] figures over $limit ps"
    exit 1
}
puts "PASS clock tree: every block pin within $limit ps"
