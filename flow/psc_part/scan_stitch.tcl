source flow/common/setup.tcl
source flow/psc_part/settings.tcl

read_stage $build_dir/3_1_spares.odb
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# scan flops of clk, by place
set flops {}
foreach cell [all_registers -clock [get_clocks clk] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend flops [list [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $inst]
}
foreach inst [$block getInsts] {
    if {[string match spare_c* [$inst getName]]} continue
    if {[string match SDFH* [[$inst getMaster] getName]] && [lsearch -exact -index 0 $flops [$inst getName]] < 0} {
        error "scan flop [$inst getName] is not clocked by clk"
    }
}

# the chains start and end at the scan pins in the south-east corner
set pin_x 0.0
set pin_y 0.0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    foreach port [list scan_in\[$chain\] scan_out\[$chain\]] {
        set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
        set pin_x [expr {$pin_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set pin_y [expr {$pin_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
}
set pin_x [expr {$pin_x / (2 * $scan_chains)}]
set pin_y [expr {$pin_y / (2 * $scan_chains)}]

# each chain takes an equal sector of angle around the pins, runs out through one half of
# it and back through the other, ring by ring
set ring 8.0
set ranked {}
foreach flop $flops {
    lassign $flop name x y
    set angle [expr {atan2($y - $pin_y, $pin_x - $x)}]
    set radius [expr {hypot($x - $pin_x, $y - $pin_y)}]
    lappend ranked [list $angle $radius {*}$flop]
}
set ranked [lsort -real -index 0 $ranked]
set count [llength $ranked]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $count / $scan_chains}]
    set last [expr {($chain + 1) * $count / $scan_chains - 1}]
    set sector [lrange $ranked $first $last]
    set middle [expr {[llength $sector] / 2}]
    set order {}
    foreach half [list [lrange $sector 0 [expr {$middle - 1}]] [lrange $sector $middle end]] outward {1 0} {
        set rings {}
        foreach flop $half { dict lappend rings [expr {int([lindex $flop 1] / $ring)}] $flop }
        set keys [lsort -integer [dict keys $rings]]
        if {!$outward} { set keys [lreverse $keys] }
        set turn 0
        foreach key $keys {
            set members [lsort -real -index 0 [dict get $rings $key]]
            if {$turn} { set members [lreverse $members] }
            lappend order {*}$members
            set turn [expr {!$turn}]
        }
    }
    lappend chains $order
}

# Each chain ends on the flop nearest its scan_out pin among those with at most one other load,
# because that flop drives the port within the port budget. The port buffer stands beside the
# flop and drives the wire to the pin, so that the flop keeps its own load.
proc pin_center {name} {
    set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc other_loads {inst} {
    set count 0
    foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ne $inst} { incr count }
    }
    return $count
}

set ended {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set order [lindex $chains $chain]
    lassign [pin_center scan_out\[$chain\]] out_x out_y
    set best -1
    set best_distance 0.0
    for {set i 0} {$i < [llength $order]} {incr i} {
        lassign [lindex $order $i] angle radius name x y inst
        if {[other_loads $inst] > 1} continue
        set excluded 0
        foreach pattern $scan_chain_end_excludes { if {[string match $pattern $name]} { set excluded 1 } }
        if {$excluded} continue
        set distance [expr {hypot($x - $out_x, $y - $out_y)}]
        if {$best < 0 || $distance < $best_distance} {
            set best $i
            set best_distance $distance
        }
    }
    if {$best < 0} { error "chain $chain has no flop that can drive scan_out\[$chain\]" }
    set last [lindex $order $best]
    set order [lreplace $order $best $best]
    lappend order $last
    lappend ended $order
    puts [format "chain %d ends on %s, %.1f um from its pin" $chain [lindex $last 2] $best_distance]
}
set chains $ended

# no chain may end on the first stage of a synchronizer
foreach order $chains {
    set name [lindex $order end 2]
    foreach pattern $scan_chain_end_excludes {
        if {[string match $pattern $name]} { error "chain ends on synchronizer stage $name" }
    }
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [$inst getName].$pin]
        $iterm connect $net
    }
    return $net
}

proc place_near {inst x y} {
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
}

# stitch: scan_in, then each flop's QN into the next SI, then scan_out; every SDFH stores the
# complement of SI, so a chain of n flops inverts n times
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set scan_out_master [$db findMaster BUFx4f_ASAP7_75t_L]
set record [open $build_dir/reports/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set order [lindex $chains $chain]

    set port_net [[$block findBTerm scan_in\[$chain\]] getNet]
    set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
    [$buffer findITerm A] connect $port_net
    place_near $buffer {*}[pin_center scan_in\[$chain\]]
    set previous [odb::dbNet_create $block scan_in_buffered_$chain]
    [$buffer findITerm Y] connect $previous

    foreach flop $order {
        set inst [lindex $flop 5]
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [output_net $inst QN]
    }

    # the port keeps its output buffer, which now reads the last flop in place of a tie
    set port_net [[$block findBTerm scan_out\[$chain\]] getNet]
    set driver ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        error "scan_out\[$chain\] has no output buffer"
    }
    $driver swapMaster $scan_out_master
    place_near $driver [lindex $order end 3] [lindex $order end 4]
    set input [$driver findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $previous
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] <= 1} {
        foreach iterm [$tie_net getITerms] { odb::dbInst_destroy [$iterm getInst] }
        odb::dbNet_destroy $tie_net
    }

    puts $record "chain $chain length [llength $order] inversions [expr {[llength $order] % 2 ? "odd" : "even"}]"
    foreach flop $order { puts $record "  [lindex $flop 2]" }
}
close $record
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    puts "scan chain $chain: [llength [lindex $chains $chain]] flops"
}

global_connect
check_supplies
estimate_parasitics -placement
check_constraints
report_stage 3_2_stitch
save_stage 3_2_stitch
