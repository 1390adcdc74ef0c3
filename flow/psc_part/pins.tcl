source flow/common/setup.tcl
source flow/psc_part/settings.tcl

read_stage $build_dir/2_2_macros.odb

# ports by edge, found by pattern; every port must fall on one edge
set east {}
set south {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set side ""
    foreach pattern $east_patterns { if {[string match $pattern $name]} { set side east } }
    foreach pattern $south_patterns { if {[string match $pattern $name]} { set side south } }
    if {$side eq ""} { error "port $name matches no edge pattern" }
    lappend $side $name
}
puts "pins: [llength $east] east, [llength $south] south"

# The pins stand where release 1.0 put them, whatever the netlist, read from the R0 columns of the
# committed pin table and moved to the partition's own origin.
set sides {}
foreach side {east south} { foreach name [set $side] { dict set sides $name $side } }
set channel [open $pin_table]
regexp {u_part0 R0 at \(([-0-9.]+) ([-0-9.]+)\)} [read $channel] -> origin_x origin_y
close $channel
place_pins_from_table $pin_table u_part0_x u_part0_y [list $origin_x $origin_y] $sides

save_stage 2_3_pins
