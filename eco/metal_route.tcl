source flow/lib/kit.tcl
set_thread_count $::env(FLOW_THREADS)

# SCRATCH SESSION
# Read from the patched DEF, in which only the changed nets have no wires. The router moves the wires of other nets
# near the ones it routes, whatever their status, so every other net becomes special here and its wires special
# wires, which the router keeps as they are. Only the changed nets' wiring leaves this session.
read_kit_lef {fakeram_256x64 fakeram7_64x28}
read_def $::env(PATCHED_DEF)
set block [ord::get_db_block]
set_routing_layers -signal $::env(ROUTE_LAYERS)

set channel [open $::env(CHANGED_NETS)]
set changed [dict create]
foreach name [split [string trim [read $channel]] \n] {
    dict set changed $name 1
}
close $channel

# HELD NETS
set held 0
set shapes 0
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $changed $name]} {
        if {[$net getWire] ne "NULL"} {
            error "metal route: changed net $name still has wires"
        }
        dict set changed $name 0
        continue
    }
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        set paths [odb::new_dbWirePathItr]
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $path_shape]} {
                set shape [odb::dbWirePathShape_shape_get $path_shape]
                if {[$shape isVia]} {
                    set point [odb::dbWirePathShape_point_get $path_shape]
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    odb::dbSBox_create $special $via [$point getX] [$point getY] NONE
                } else {
                    odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                        [$shape xMax] [$shape yMax] NONE
                }
                incr shapes
            }
        }
        odb::delete_dbWirePathItr $paths
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
dict for {name seen} $changed {
    if {$seen} {
        error "metal route: changed net $name is not in the DEF"
    }
}
puts "metal route: $held nets held as special wiring ($shapes shapes), [dict size $changed] nets to route"

# BLOCKAGES
# M4 boxes kept from the changed nets, one a line: layer, the corners in um, and a note.
if {$::env(BLOCKAGES) ne ""} {
    set tech [ord::get_db_tech]
    set dbu [$block getDbUnitsPerMicron]
    set channel [open $::env(BLOCKAGES)]
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*(#|$)} $line]} continue
        lassign $line layer left bottom right top
        odb::dbObstruction_create $block [$tech findLayer $layer] [expr {round($left * $dbu)}] \
            [expr {round($bottom * $dbu)}] [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
        puts "metal route: $layer kept clear from ($left, $bottom) to ($right, $top)"
    }
    close $channel
}

# ROUTING OF THE CHANGED NETS
global_route -congestion_report_file $::env(OUTPUT_DIR)/congestion.rpt
detailed_route -output_drc $::env(OUTPUT_DIR)/route_drc.rpt
write_def $::env(OUTPUT_DEF)
