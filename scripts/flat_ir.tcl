source flow/lib/kit.tcl

# INPUTS
foreach name {DEF MACROS BLOCK_LEF POWER_FILE LIBERTY OUTPUT_DIR} {
    if {![info exists ::env($name)]} {
        puts "FAIL flat ir: $name is not set"
        exit 1
    }
}
foreach name {DEF BLOCK_LEF POWER_FILE LIBERTY} {
    foreach file $::env($name) {
        if {![file exists $file]} {
            puts "FAIL flat ir: $file does not exist"
            exit 1
        }
    }
}
set output_dir $::env(OUTPUT_DIR)
file mkdir $output_dir

# LAYOUT
read_kit_lef $::env(MACROS)
foreach lef $::env(BLOCK_LEF) {
    read_lef $lef
}
read_def $::env(DEF)

# The layer and via resistances are the platform's, in the units of the kit's Liberty. One Liberty file of the
# analysed corner is read for those units and its supply: without it the session's units are SI, which makes every
# layer a near short.
read_liberty $::env(LIBERTY)
set source [open $::env(LIBERTY)]
if {[string match *.gz $::env(LIBERTY)]} {
    zlib push gunzip $source
}
set supply ""
while {[gets $source line] >= 0} {
    if {[regexp {\mnom_voltage\s*:\s*"?([0-9.]+)} $line -> supply]} break
}
close $source
if {$supply eq ""} {
    puts "FAIL flat ir: $::env(LIBERTY) states no nom_voltage"
    exit 1
}
source $::env(PLATFORM_DIR)/setRC.tcl
set tech [ord::get_db_tech]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    set ohms [[$tech findLayer $layer] getResistance]
    if {$ohms < 0.05 || $ohms > 50} {
        puts "FAIL flat ir: $layer has $ohms ohm a square, which is no metal of the kit"
        exit 1
    }
}

# INSTANCE POWER
# One line an instance: its name without escapes and its power in watts. Every instance of a hardened block must have
# a line, because the block's Liberty view carries no power of its own.
set block [ord::get_db_block]
set instances {}
foreach inst [$block getInsts] {
    dict set instances [string map {\\ {}} [$inst getName]] $inst
}
set source [open $::env(POWER_FILE)]
set total 0.0
set given 0
set missing {}
set powered {}
foreach line [split [read $source] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
        puts "FAIL flat ir: unparsed line in $::env(POWER_FILE): $line"
        exit 1
    }
    lassign $line name watts
    dict set powered $name 1
    if {![dict exists $instances $name]} {
        lappend missing $name
        continue
    }
    set_pdnsim_inst_power -inst [[dict get $instances $name] getName] -power $watts
    set total [expr {$total + $watts}]
    incr given
}
close $source
if {[llength $missing]} {
    puts "FAIL flat ir: [llength $missing] instances of the power file are not in the layout, such as [lrange $missing 0 4]"
    exit 1
}
foreach {name inst} $instances {
    if {[[$inst getMaster] isBlock] && ![dict exists $powered $name]} {
        puts "FAIL flat ir: block $name has no power"
        exit 1
    }
}
puts [format "flat ir: %d instances draw %.3f mW" $given [expr {$total * 1e3}]]

# DROP ON EACH RAIL
# Each net is fed over its own pins, which span the top straps, as at the top's sign-off.
set nets {}
foreach net [$block getNets] {
    set kind [$net getSigType]
    if {$kind ni {POWER GROUND}} continue
    set_pdnsim_net_voltage -net [$net getName] -voltage [expr {$kind eq "POWER" ? $supply : 0.0}]
    lappend nets [$net getName]
}
if {![llength $nets]} {
    puts "FAIL flat ir: the layout has no supply net"
    exit 1
}
set summary [open [file join $output_dir run.txt] w]
puts $summary "def [file normalize $::env(DEF)]"
puts $summary [format "power_w %.6g" $total]
puts $summary "supply_v $supply"
foreach net $nets {
    analyze_power_grid -net $net -voltage_file [file join $output_dir $net.voltage.csv]
    puts $summary "net $net"
}
close $summary
puts "flat ir: [join $nets {, }] solved"
exit 0
