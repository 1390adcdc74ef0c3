source flow/psc_top/setup.tcl

# A scratch session from the DEF, in which every net but the changed ones becomes special, with
# its shapes as special wires, so that the router routes the changed nets alone and moves no
# other wire. Only the changed nets' wiring is taken from it.
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_libraries
read_def $build_dir/6_0_connect.def
set block [ord::get_db_block]

set changed {}
foreach name [split [string trim [read [open $build_dir/metal_nets.txt]]] \n] { dict set changed $name 1 }

set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held 0
foreach net [$block getNets] {
    if {[dict exists $changed [$net getName]] || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set box [$via getBBox]
            odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    $net setSpecial
    odb::dbWire_destroy $wire
    incr held
}
puts "metal fix: $held nets held as special wires, [dict size $changed] nets to route"

set_routing_layers -signal $signal_layers -clock $signal_layers
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -verbose

set bottom_layer [lindex [split $signal_layers -] 0]
set top_layer [lindex [split $signal_layers -] 1]
set drc_report $build_dir/reports/6_0_route_drc.rpt
file mkdir [file dirname $drc_report]
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $drc_report -verbose 1
write_def $build_dir/6_0_route_scratch.def

set violations [route_violations $drc_report]
if {$violations > 0} { error "routing the changed nets left $violations violations" }
