proc revision_inst {bit name} {
    set name u_apb_regs.u_revision.u_bit$bit.$name
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "the layout has no revision cell $name" }
    return $inst
}

proc via_cut {sbox layer} {
    set via [$sbox getTechVia]
    if {$via eq "NULL"} { set via [$sbox getBlockVia] }
    set dx [expr {[$sbox xMin] - [[$via getBBox] xMin]}]
    set dy [expr {[$sbox yMin] - [[$via getBBox] yMin]}]
    foreach box [$via getBoxes] {
        set cut [$box getTechLayer]
        if {$cut ne "NULL" && [$cut getName] eq $layer} {
            return [list [expr {$dx + ([$box xMin] + [$box xMax]) / 2}] [expr {$dy + ([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    return ""
}

# the y of a tie's stub: that of its V1
proc stub_y {net inst} {
    set box [$inst getBBox]
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} continue
            lassign [via_cut $sbox V1] x y
            if {$x ne "" && $x > [$box xMin] && $x < [$box xMax]} { return $y }
        }
    }
    error "[$net getName] has no V1 in [$inst getName]"
}

# The final layout carries the bits' wiring as the nets' own, so each revision net's wiring is
# turned back into special wiring with the same shapes before it is changed below.
proc to_special {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} return
    set swire [odb::dbSWire_create $net ROUTED]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set last ""
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
            set layer [$decoder getLayer]
            set last ""
        } elseif {$op == $odb::dbWireDecoder_POINT} {
            set point [$decoder getPoint]
            if {$last ne ""} {
                lassign $last x0 y0
                lassign $point x1 y1
                odb::dbSBox_create $swire $layer [expr {min($x0, $x1) - 9}] [expr {min($y0, $y1) - 9}] \
                    [expr {max($x0, $x1) + 9}] [expr {max($y0, $y1) + 9}] NONE
            }
            set last $point
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
            set via [$decoder getTechVia]
            odb::dbSBox_create $swire $via {*}$last NONE
            set layer [$via getTopLayer]
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
}
for {set bit 0} {$bit < 8} {incr bit} {
    foreach {name pin} {u_high H u_low L} {
        set net [[[revision_inst $bit $name] findITerm $pin] getNet]
        if {$net ne "NULL"} { to_special $net }
    }
}

# bit 0 loses its selecting via, on the stub of whichever tie its buffer reads
set net [[[revision_inst 0 u_drive] findITerm A] getNet]
set tie ""
foreach {name pin} {u_high H u_low L} {
    if {[[[revision_inst 0 $name] findITerm $pin] getNet] eq $net} { set tie [revision_inst 0 $name] }
}
if {$tie eq ""} { error "revision bit 0: the buffer's input is on neither tie's net" }
set y [stub_y $net $tie]
set removed 0
foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
        if {[$sbox isVia] && [lindex [via_cut $sbox V2] 1] == $y} {
            odb::dbSBox_destroy $sbox
            incr removed
        }
    }
}
if {$removed != 1} { error "revision bit 0 had $removed selecting vias on the stub of [$tie getName]" }
puts "bad case: revision bit 0 lost its selecting via on the stub of [$tie getName]"

# bit 1's tie-low two rows up
set tie [revision_inst 1 u_low]
$tie setDoNotTouch 0
lassign [$tie getLocation] x y
$tie setPlacementStatus PLACED
$tie setLocation $x [expr {$y + 2 * [[$tie getMaster] getHeight]}]
$tie setPlacementStatus FIRM
puts "bad case: [$tie getName] moved two rows up"

# bit 2's buffer input moved to the tie-low net with its wiring left as it was
set drive [revision_inst 2 u_drive]
set low [revision_inst 2 u_low]
set input [$drive findITerm A]
$input disconnect
$input connect [[$low findITerm L] getNet]
puts "bad case: [$drive getName]/A moved to the tie-low net, its wiring left"

# bit 3 gets a second selecting via, on the tie-high stub
set high [revision_inst 3 u_high]
set low [revision_inst 3 u_low]
set selected [[$low findITerm L] getNet]
set column ""
foreach swire [$selected getSWires] {
    foreach sbox [$swire getWires] {
        if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M3"} { set column [expr {([$sbox xMin] + [$sbox xMax]) / 2}] }
    }
}
if {$column eq ""} { error "revision bit 3 has no M3 segment on its tie-low net" }
set y [stub_y [[$high findITerm H] getNet] $high]
odb::dbSBox_create [lindex [$selected getSWires] 0] [[ord::get_db_tech] findVia VIA23] $column $y NONE
puts "bad case: revision bit 3 got a second selecting via"
