# holds the placed top to the floorplan and scan targets of the plan
set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} { read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro $::env(MACROS) { read_lef $platform_dir/lef/$macro.lef }
read_lef $::env(PART_LEF)
read_def $::env(CHECK_DEF)
source $::env(SETTINGS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc um {value} { expr {$value / double($::dbu)} }

proc verdict {name ok detail} {
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr ::failures
    }
}

# the largest stretch of [low, high] that no interval covers
proc widest_gap {low high intervals} {
    set widest 0.0
    set reach $low
    foreach interval [lsort -real -index 0 $intervals] {
        lassign $interval start end
        if {$end <= $low || $start >= $high} continue
        set widest [expr {max($widest, $start - $reach)}]
        set reach [expr {max($reach, $end)}]
    }
    return [expr {max($widest, $high - $reach)}]
}

# die
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
verdict die_square [expr {abs($die_width - $die_height) < 0.001}] [format "%.3f x %.3f um" $die_width $die_height]

# partitions: each in its corner and orientation
set corners {0 {west north R0} 1 {east north MY} 2 {west south MX} 3 {east south R180}}
set parts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "psc_part"} continue
    if {![regexp {(\d+)} [$inst getName] -> number] || ![dict exists $corners $number]} {
        verdict partition_names 0 "[$inst getName] is not one of u_part0 to u_part3"
        continue
    }
    dict set parts $number $inst
}
verdict partition_count [expr {[dict size $parts] == 4}] "[dict size $parts] partitions"
set tolerance 0.5
dict for {number inst} $parts {
    lassign [dict get $corners $number] side end orientation
    set box [$inst getBBox]
    set at_side [expr {$side eq "west" ? [um [$box xMin]] < $tolerance : $die_width - [um [$box xMax]] < $tolerance}]
    set at_end [expr {$end eq "south" ? [um [$box yMin]] < $tolerance : $die_height - [um [$box yMax]] < $tolerance}]
    verdict partition_$number [expr {$at_side && $at_end && [$inst getOrient] eq $orientation}] \
        "[$inst getName] [$inst getOrient] at the [expr {$at_side ? $side : "inner"}] [expr {$at_end ? $end : "inner"}] corner, planned $orientation $end-$side"
}
if {[dict size $parts] != 4} {
    puts "top floorplan check: $failures failures"
    exit 1
}

# partitions inside the die and clear of each other and of the other macros
set clashes {}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach first $macros {
    set a [$first getBBox]
    if {[[$first getMaster] getName] eq "psc_part" && ([$a xMin] < [$die xMin] || [$a yMin] < [$die yMin] ||
                                                       [$a xMax] > [$die xMax] || [$a yMax] > [$die yMax])} {
        lappend clashes "[$first getName] outside the die"
    }
    foreach second $macros {
        if {[$first getId] >= [$second getId]} continue
        if {[[$first getMaster] getName] ne "psc_part" && [[$second getMaster] getName] ne "psc_part"} continue
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend clashes "[$first getName] overlaps [$second getName]"
        }
    }
}
verdict partition_overlap [expr {![llength $clashes]}] "[llength $clashes] faults: [lrange $clashes 0 3]"

# Every partition pin must stand on a routing track of the top on its own layer, across the
# layer's direction; a layer without tracks counts its pins as off track.
set tracks {}
foreach grid [$block getTrackGrids] {
    set layer [$grid getTechLayer]
    set axis [expr {[$layer getDirection] eq "HORIZONTAL" ? "Y" : "X"}]
    set count [expr {$axis eq "Y" ? [$grid getNumGridPatternsY] : [$grid getNumGridPatternsX]}]
    for {set index 0} {$index < $count} {incr index} {
        dict lappend tracks [$layer getName] [$grid getGridPattern$axis $index]
    }
}
# positions are given doubled, as the sum of a pin's two edges
proc on_track {layer position} {
    if {![dict exists $::tracks $layer]} { return 0 }
    foreach pattern [dict get $::tracks $layer] {
        lassign $pattern origin count step
        set offset [expr {$position - 2 * $origin}]
        if {$offset % (2 * $step) == 0 && $offset >= 0 && $offset / (2 * $step) < $count} { return 1 }
    }
    return 0
}
dict for {number inst} $parts {
    set off {}
    set counted 0
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
        set box [$iterm getBBox]
        set position [expr {[$layer getDirection] eq "HORIZONTAL" ? [$box yMin] + [$box yMax] : [$box xMin] + [$box xMax]}]
        incr counted
        if {![on_track [$layer getName] $position]} { lappend off "[$mterm getName] ([$layer getName])" }
    }
    verdict pins_on_track_$number [expr {$counted > 0 && ![llength $off]}] \
        "[$inst getName] [$inst getOrient]: [llength $off] of $counted pins off the top's tracks [lrange $off 0 2]"
}

# arms between the partitions
proc box_of {number} { [dict get $::parts $number] getBBox }
set arm_west [um [expr {max([[box_of 0] xMax], [[box_of 2] xMax])}]]
set arm_east [um [expr {min([[box_of 1] xMin], [[box_of 3] xMin])}]]
set arm_south [um [expr {max([[box_of 2] yMax], [[box_of 3] yMax])}]]
set arm_north [um [expr {min([[box_of 0] yMin], [[box_of 1] yMin])}]]
set ns_arm [expr {$arm_east - $arm_west}]
set ew_arm [expr {$arm_north - $arm_south}]
verdict ns_arm [expr {$ns_arm >= 36.0}] [format "north-south arm %.3f um, at least 36" $ns_arm]
verdict ew_arm [expr {$ew_arm <= 12.0 && $ew_arm > 0}] [format "east-west arm %.3f um, at most 12" $ew_arm]

# Between each pair of facing partitions, the widest strip along the channel that holds no top
# cell (taps, fillers and end caps aside) may be 12 um at most.
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "psc_part" || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    lappend cells [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
foreach {name first second across} {north 0 1 x south 2 3 x west 0 2 y east 1 3 y} {
    set a [box_of $first]
    set b [box_of $second]
    if {$across eq "x"} {
        set low [um [$a xMax]]
        set high [um [$b xMin]]
        set from [um [expr {max([$a yMin], [$b yMin])}]]
        set to [um [expr {min([$a yMax], [$b yMax])}]]
    } else {
        set low [um [$b yMax]]
        set high [um [$a yMin]]
        set from [um [expr {max([$a xMin], [$b xMin])}]]
        set to [um [expr {min([$a xMax], [$b xMax])}]]
    }
    set covered {}
    foreach cell $cells {
        lassign $cell x0 y0 x1 y1
        if {$across eq "x" && $y1 > $from && $y0 < $to} { lappend covered [list $x0 $x1] }
        if {$across eq "y" && $x1 > $from && $x0 < $to} { lappend covered [list $y0 $y1] }
    }
    set gap [widest_gap $low $high $covered]
    verdict empty_strip_$name [expr {$gap <= 12.0}] [format "widest strip without top cells %.3f um of %.3f, at most 12" $gap [expr {$high - $low}]]
}

# utilization of the rows in the arms, which leaves room for the clock tree and repair
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER}} continue
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$row_area > 0 ? 100.0 * $cell_area / $row_area : 100.0}]
verdict utilization [expr {$utilization <= 70.0}] [format "%.0f um2 of cells in %.0f um2 of rows, %.1f%%, at most 70%%" $cell_area $row_area $utilization]

# pins: each interface on its edge, within the end of its arm
set edges {m_axi_* north pix_* east eye_* west apb_* west}
set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
    set edge ""
    foreach {pattern side} $edges { if {[string match $pattern [$bterm getName]]} { set edge $side } }
    if {$edge eq ""} continue
    incr counted
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    switch $edge {
        north { set ok [expr {$die_height - [um [$box yMax]] < 0.01 && $x > $arm_west && $x < $arm_east}] }
        south { set ok [expr {[um [$box yMin]] < 0.01 && $x > $arm_west && $x < $arm_east}] }
        east { set ok [expr {$die_width - [um [$box xMax]] < 0.01 && $y > $arm_south && $y < $arm_north}] }
        west { set ok [expr {[um [$box xMin]] < 0.01 && $y > $arm_south && $y < $arm_north}] }
    }
    if {!$ok} { lappend misplaced [$bterm getName] }
}
verdict pin_sides [expr {$counted > 0 && ![llength $misplaced]}] \
    "$counted interface pins, [llength $misplaced] off their edge: [lrange $misplaced 0 4]"

# mesh SRAMs: mirrored pairs in the north-south arm, each with its pins on the side facing a
# channel (the drawn SRAM has them on its west edge)
set faults {}
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    lappend srams $inst
    set box [$inst getBBox]
    set center_x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set center_y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set orientation [$inst getOrient]
    set north [expr {$center_y > $die_height / 2}]
    set west [expr {$center_x < $die_width / 2}]
    set planned [expr {$north ? ($west ? "R0" : "MY") : ($west ? "MX" : "R180")}]
    if {[um [$box xMin]] < $arm_west || [um [$box xMax]] > $arm_east} { lappend faults "[$inst getName] outside the arm" }
    if {$orientation ne $planned} { lappend faults "[$inst getName] $orientation, planned $planned" }
}
foreach inst $srams {
    set box [$inst getBBox]
    set mates 0
    foreach other $srams {
        if {$other ne $inst && [[$other getBBox] yMin] == [$box yMin] && [$other getOrient] ne [$inst getOrient]} { incr mates }
    }
    if {$mates != 1} { lappend faults "[$inst getName] has $mates mirrored partners" }
}
verdict sram_orientation [expr {[llength $srams] == 8 && ![llength $faults]}] "[llength $srams] SRAMs: [lrange $faults 0 3]"

# routing layers: signals on M7 at most, M8 and M9 for supply only
set top_layer [lindex [split $signal_layers -] end]
set high_wires {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > 7} { lappend high_wires [$net getName] }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > 7} { lappend high_wires [$bterm getName] }
        }
    }
}
verdict routing_layers [expr {$top_layer eq "M7" && ![llength $high_wires]}] \
    "signal layers $signal_layers, [llength [lsort -unique $high_wires]] signals above M7"

# scan chains, traced through buffers and inverters from each scan input to its scan output
proc through_buffers {net} {
    set loads {}
    set visited {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net in $visited} continue
        lappend visited $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|HB)} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
                }
            } else {
                lappend loads $iterm
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend loads $bterm }
        }
    }
    return $loads
}

# the clock port that reaches a flop's clock pin, back through buffers, inverters and gates
proc clock_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq ""} { return "" }
        set input ""
        foreach name {A CLK} {
            set iterm [$driver findITerm $name]
            if {$iterm ne "NULL"} { set input $iterm; break }
        }
        if {$input eq ""} { return "" }
        set net [$input getNet]
    }
    return ""
}

set chain_clocks {}
foreach chain $clk_chains { dict set chain_clocks $chain clk }
foreach chain $pclk_chains { dict set chain_clocks $chain pclk }
set lengths {}
dict for {chain clock} $chain_clocks {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    set faults [expr {$net eq "NULL" ? [list "scan_in\[$chain\] drives nothing"] : {}}]
    set count 0
    set last ""
    while {$net ne "NULL"} {
        set loads [through_buffers $net]
        if {[llength $loads] == 0} { lappend faults "ends without reaching scan_out"; break }
        set next ""
        foreach load $loads {
            if {[string match *dbBTerm* $load]} {
                if {[$load getName] eq "scan_out\[$chain\]"} { set next done }
            } elseif {[$load getMTerm] ne "NULL" && [[$load getMTerm] getName] eq "SI"} {
                set next $load
            }
        }
        if {$next eq "done"} break
        if {$next eq ""} { lappend faults "breaks after [expr {$last eq "" ? "its input" : [$last getName]}]"; break }
        set last [$next getInst]
        incr count
        set found [clock_of $last]
        if {$found ne $clock} { lappend faults "[$last getName] on [expr {$found eq "" ? "no clock" : $found}]" }
        if {$count > 100000} { lappend faults "loops"; break }
        set net [[$last findITerm QN] getNet]
    }
    if {$last ne "" && [string match $sync_first_stage [$last getName]]} {
        lappend faults "ends on synchronizer stage [$last getName]"
    }
    verdict chain_$chain [expr {$count > 0 && ![llength $faults]}] "$count flops on $clock: [lrange $faults 0 3]"
    lappend lengths $count
}

# every scan flop is in a chain
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[string match spare_c* [$inst getName]]} {
        incr spare_flops
    } else {
        incr scan_flops
    }
}
set chained [tcl::mathop::+ {*}$lengths]
verdict chain_cover [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops in the top chains, $spare_flops spare flops apart"

# partition chains reach their own ports, through buffers only
set faults {}
dict for {number inst} $parts {
    for {set chain 0} {$chain < 4} {incr chain} {
        set port [expr {4 + 4 * $number + $chain}]
        set input [$block findBTerm "scan_in\[$port\]"]
        set output [$inst findITerm "scan_out\[$chain\]"]
        set reached 0
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
            foreach load [through_buffers [$input getNet]] {
                if {[string match *dbITerm* $load] && [$load getInst] eq $inst && [[$load getMTerm] getName] eq "scan_in\[$chain\]"} { set reached 1 }
            }
        }
        if {!$reached} { lappend faults "scan_in\[$port\]" }
        set reached 0
        if {[$output getNet] ne "NULL"} {
            foreach load [through_buffers [$output getNet]] {
                if {[string match *dbBTerm* $load] && [$load getName] eq "scan_out\[$port\]"} { set reached 1 }
            }
        }
        if {!$reached} { lappend faults "scan_out\[$port\]" }
    }
}
verdict partition_chains [expr {![llength $faults]}] "16 chains, [llength $faults] ports misconnected: [lrange $faults 0 3]"

puts "top floorplan check: $failures failures"
exit [expr {$failures ? 1 : 0}]
