source flow/psc_top/setup.tcl

read_stage $build_dir/2_3_macros.odb

# every port on the edge of its interface, at the end of the arm that meets that edge
set block [ord::get_db_block]
set sides {north {} east {} west {} south {}}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set side ""
    foreach edge {north east west south} {
        foreach pattern [set ${edge}_patterns] {
            if {[string match $pattern $name]} { set side $edge }
        }
    }
    if {$side eq ""} { error "port $name matches no edge pattern" }
    dict lappend sides $side $name
}

# The pins stand where release 1.0 put them, whatever the netlist, read from the committed pin
# table.
set names {}
dict for {side list} $sides { foreach name $list { dict set names $name $side } }
place_pins_from_table $pin_table x y {0 0} $names

save_stage 2_4_pins
