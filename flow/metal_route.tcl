source flow/settings.tcl
set metal $build_root/metal
set corners {SS}
source flow/corners.tcl
read_def $metal/1_fix.def
set_thread_count $threads
set block [ord::get_db_block]
file mkdir $metal/reports

set file [open $metal/touched_nets.txt]
set touched {}
foreach name [split [string trim [read $file]] "\n"] {
    dict set touched $name 1
}
close $file

# the router rips up and moves wires of nets near the ones it routes, so every other net is held as special wiring,
# shape by shape, which it takes as fixed metal; this session is a scratch copy and only the touched nets leave it
set held 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lassign [$shape getViaXY] x y
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "metal route: $held nets held, [dict size $touched] to route"

# new wires stay on m2 to m4, and the fix taps only nets whose old wires reach m5 at most, so v5 and the layers above
# stay as they were
set metal_layers M2-M4
set_routing_layers -signal $metal_layers -clock $metal_layers
global_route -verbose
detailed_route -output_drc $metal/reports/2_route_drc.rpt -bottom_routing_layer [lindex [split $metal_layers -] 0] \
    -top_routing_layer [lindex [split $metal_layers -] 1]

write_def $metal/2_route_nets.def
