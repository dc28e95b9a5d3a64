# INSERTION DELAY OF A BLOCK VIEW
# The rising min_clock_tree_path or max_clock_tree_path arc of the clock pin, as a dict of slews and values in ps.
# The caller defines fail.
proc read_clock_view {lib clock_name kind} {
    if {![file readable $lib]} {
        fail "cannot read $lib"
    }
    set source [open $lib]
    set view [read $source]
    close $source
    if {![regexp -indices "pin\\s*\\(\\s*\"?$clock_name\"?\\s*\\)" $view pin_at]} {
        fail "$lib has no pin $clock_name"
    }
    set rest [string range $view [lindex $pin_at 1] end]
    set next_pin [regexp -inline -indices {\n\s*pin\s*\(} $rest]
    set pin_text [expr {[llength $next_pin] ? [string range $rest 0 [lindex $next_pin 0 0]] : $rest}]
    if {![regexp -indices "timing_type\\s*:\\s*$kind\\s*;" $pin_text arc_at] || ![regexp \
            {cell_rise\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(\s*"([-0-9.eE, ]+)"} \
            [string range $pin_text [lindex $arc_at 0] end] -> arc_template arc_values]} {
        fail "$lib states no $kind on $clock_name"
    }
    set arc_values [lmap value [split $arc_values ,] {string trim $value}]
    if {[llength $arc_values] == 1} {
        set arc_slews {0}
    } elseif {![regexp "lu_table_template\\(\\s*$arc_template\\s*\\)\\s*\\{\[^\\}\]*index_1\\s*\\(\\s*\"(\[-0-9.eE, \]+)\"" \
            $view -> arc_slews]} {
        fail "$lib has no index of the table $arc_template"
    } else {
        set arc_slews [lmap value [split $arc_slews ,] {string trim $value}]
    }
    if {[llength $arc_slews] != [llength $arc_values]} {
        fail "$lib: the insertion table has [llength $arc_values] values for [llength $arc_slews] slews"
    }
    if {![regexp {time_unit\s*:\s*"1(ps|ns)"} $view -> unit]} {
        fail "$lib states its time unit in neither ps nor ns"
    }
    set scale [expr {$unit eq "ns" ? 1000.0 : 1.0}]
    dict create slews [lmap value $arc_slews {expr {$value * $scale}}] \
        values [lmap value $arc_values {expr {$value * $scale}}]
}

# The insertion at a clock slew in ps, linear between the table's entries and held at its ends.
proc clock_view_at {table slew} {
    set slews [dict get $table slews]
    set values [dict get $table values]
    if {$slew <= [lindex $slews 0]} {
        return [lindex $values 0]
    }
    for {set index 1} {$index < [llength $slews]} {incr index} {
        set high [lindex $slews $index]
        if {$slew <= $high} {
            set low [lindex $slews [expr {$index - 1}]]
            set share [expr {($slew - $low) / ($high - $low)}]
            set below [lindex $values [expr {$index - 1}]]
            return [expr {$below + $share * ([lindex $values $index] - $below)}]
        }
    }
    return [lindex $values end]
}
