source flow/lib/kit.tcl
source scripts/clock_view.tcl

set clock_name $::env(CLOCK)
set hard_block $::env(HARD_BLOCK)
set macro_groups $::env(MACRO_GROUPS)

proc fail {message} {
    puts "FAIL clock groups: $message"
    exit 1
}

# LIBRARIES
read_kit_liberty $::env(CORNER) $::env(MACROS)
if {![file readable $::env(BLOCK_LIB)]} {
    fail "cannot read $::env(BLOCK_LIB)"
}
read_liberty $::env(BLOCK_LIB)
puts "read $::env(BLOCK_LIB)"
set view_early [read_clock_view $::env(BLOCK_LIB) $clock_name min_clock_tree_path]
set view_late [read_clock_view $::env(BLOCK_LIB) $clock_name max_clock_tree_path]

# LAYOUT
source scripts/read_layout.tcl
read_sdc $::env(SDC)
puts "read $::env(SDC)"
source $::env(PLATFORM_DIR)/setRC.tcl

# Insertion delay is stated without derates, as the view's clock tree arcs are.
unset_timing_derate
set_propagated_clock [all_clocks]
if {![file readable $::env(SPEF)]} {
    fail "cannot read $::env(SPEF)"
}
read_spef $::env(SPEF)
puts "read $::env(SPEF)"
if {[get_clocks -quiet $clock_name] eq ""} {
    fail "no clock $clock_name in $::env(SDC)"
}
set register_pins [all_registers -clock_pins -clock $clock_name]

proc arrival {pin kind} {
    set value [get_property $pin $kind]
    if {![string is double -strict $value]} {
        fail "no clock arrival at [get_full_name $pin]"
    }
    return $value
}

# GROUPS
# Each group is a list of {earliest latest} pairs. A clock pin gives its arrival twice, and a bank the arrival at its
# clock pin plus the view's earliest and latest register.
set groups {}
set macro_masters {}
foreach entry $macro_groups {
    lassign [split $entry =] name master
    lappend macro_masters $master
    dict set groups $name {}
}
foreach pin $register_pins {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master eq $hard_block} continue
    set group top_flops
    foreach entry $macro_groups {
        lassign [split $entry =] name macro
        if {$master eq $macro} {
            set group $name
        }
    }
    if {$group eq "top_flops" && $master in $macro_masters} continue
    set late [arrival $pin arrival_max_rise]
    dict lappend groups $group [list $late $late]
}

# The banks' registers are reached through each bank's clock pin and the view's insertion at that pin's slew.
set bank_pins {}
set bank_registers {}
foreach inst [get_cells -quiet -filter "ref_name == $hard_block" *] {
    set name [get_full_name $inst]
    set pin [get_pins -quiet $name/$clock_name]
    if {$pin eq ""} {
        fail "$name has no pin $clock_name"
    }
    set late [arrival $pin arrival_max_rise]
    set slew [get_property $pin slew_max_rise]
    lappend bank_pins [list $late $late]
    set registers [list [expr {$late + [clock_view_at $view_early $slew]}] [expr {$late + [clock_view_at $view_late $slew]}]]
    lappend bank_registers $registers
    puts [format "%s: clock pin %.1f ps at a slew of %.1f ps, registers %.1f to %.1f ps by the view" $name $late $slew \
        {*}$registers]
}
set groups [dict merge [dict create bank_clock_pins $bank_pins bank_registers $bank_registers] $groups]
if {![dict exists $groups top_flops]} {
    dict set groups top_flops {}
}

# REPORT
puts [format "%-18s %6s %10s %10s %10s" group pins min max mean]
set missing {}
dict for {name pairs} $groups {
    if {![llength $pairs]} {
        lappend missing $name
        puts [format "%-18s %6d" $name 0]
        continue
    }
    set early [lmap pair $pairs {lindex $pair 0}]
    set late [lmap pair $pairs {lindex $pair 1}]
    # The view gives no mean of the banks' registers.
    set mean [expr {$name eq "bank_registers" ? "n/a" : [format %.1f [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]]}]
    puts [format "%-18s %6d %10.1f %10.1f %10s" $name [llength $pairs] [tcl::mathfunc::min {*}$early] \
        [tcl::mathfunc::max {*}$late] $mean]
}
if {[llength $missing]} {
    fail "no clock pins in [join $missing {, }]"
}
puts "PASS clock groups: [dict size $groups] groups at $::env(CORNER), latest rising arrivals in ps without derates"
