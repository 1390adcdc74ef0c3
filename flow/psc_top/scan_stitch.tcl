source flow/psc_top/setup.tcl

read_stage $build_dir/3_1_spares.odb
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

set db [ord::get_db]
set block [ord::get_db_block]

proc pin_center {name} {
    set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# scan flops by clock; each must belong to exactly one
set domain {}
foreach clock {clk pclk} {
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {[dict exists $domain [$inst getName]]} { error "[$inst getName] is clocked by clk and pclk" }
        dict set domain [$inst getName] $clock
    }
}
foreach inst [$block getInsts] {
    if {[string match spare_c* [$inst getName]]} continue
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $domain [$inst getName]]} {
        error "scan flop [$inst getName] is clocked by neither clk nor pclk"
    }
}

# Each chain takes an equal sector of angle around its scan pins, runs out through one half of
# the sector and back through the other, and zigzags across bands of distance, so that it starts
# and ends beside its pins.
proc order_chains {names chains} {
    set x 0.0
    set y 0.0
    foreach chain $chains {
        foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
            lassign [pin_center $port] px py
            set x [expr {$x + $px}]
            set y [expr {$y + $py}]
        }
    }
    set x [expr {$x / (2 * [llength $chains])}]
    set y [expr {$y / (2 * [llength $chains])}]
    set ranked {}
    foreach name $names {
        set box [[[ord::get_db_block] findInst $name] getBBox]
        set fx [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set fy [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        lappend ranked [list [expr {atan2($fy - $y, $fx - $x)}] [expr {hypot($fx - $x, $fy - $y)}] $name]
    }
    set ranked [lsort -real -index 0 $ranked]
    set orders {}
    set count [llength $ranked]
    set band 6.0
    foreach chain $chains index [lsearch -all $chains *] {
        set sector [lrange $ranked [expr {$index * $count / [llength $chains]}] [expr {($index + 1) * $count / [llength $chains] - 1}]]
        set middle [expr {[llength $sector] / 2}]
        set order {}
        foreach half [list [lrange $sector 0 [expr {$middle - 1}]] [lrange $sector $middle end]] outward {1 0} {
            set bands {}
            foreach flop $half { dict lappend bands [expr {int([lindex $flop 1] / $band)}] $flop }
            set keys [lsort -integer [dict keys $bands]]
            if {!$outward} { set keys [lreverse $keys] }
            set flip 0
            foreach key $keys {
                set members [lsort -real -index 0 [dict get $bands $key]]
                if {$flip} { set members [lreverse $members] }
                foreach flop $members { lappend order [lindex $flop 2] }
                set flip [expr {!$flip}]
            }
        }
        lappend orders $order
    }
    return $orders
}

# The second stage of each synchronizer follows its first stage directly, so that the first
# stage feeds nothing but the second, and no chain ends on a first stage. The second stage is
# the register that the first one reaches whose name has stage2 in place of stage1. Only the
# first stage takes part when the flops are shared out among the chains, so that the pair can't
# be split at the edge of a sector.
proc second_stage {name} {
    set prefix [lindex [split [string map {stage1 stage2} $name] $] 0]
    set found {}
    foreach pin [get_fanout -from [get_pins "$name/QN"] -endpoints_only -flat] {
        set other [get_full_name [get_cells -of_objects $pin]]
        if {[string first $prefix $other] == 0} { lappend found $other }
    }
    if {[llength [lsort -unique $found]] != 1} { error "$name has no single second stage: $found" }
    return [lindex $found 0]
}

set chains {}
foreach clock {clk pclk} chain_numbers [list $clk_chains $pclk_chains] {
    set names [lsort [dict keys [dict filter $domain value $clock]]]
    set pairs {}
    foreach name $names {
        if {![string match $sync_first_stage $name]} continue
        set second [second_stage $name]
        if {![dict exists $domain $second] || [dict get $domain $second] ne $clock} {
            error "$name has its second stage $second on another clock"
        }
        dict set pairs $name $second
    }
    set seconds [dict values $pairs]
    set shared {}
    foreach name $names {
        if {$name ni $seconds} { lappend shared $name }
    }
    foreach chain $chain_numbers order [order_chains $shared $chain_numbers] {
        set linked {}
        foreach name $order {
            lappend linked $name
            if {[dict exists $pairs $name]} { lappend linked [dict get $pairs $name] }
        }
        dict set chains $chain $linked
    }
}

# the net that drives a scan output, through its port buffer where there is one
proc scan_out_input {chain} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            return [[$iterm getInst] findITerm A]
        }
    }
    error "scan_out\[$chain\] has no port buffer"
}

# Stitch scan_in, each QN into the next SI, and the last QN into scan_out, whose port buffer
# read a tie until now. SDFH stores the complement of SI, so a chain of n flops inverts n times.
file mkdir $build_dir/reports
set record [open $build_dir/reports/scan_chains.txt w]
dict for {chain order} [lsort -stride 2 -integer -index 0 $chains] {
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach name $order {
        set si [[$block findInst $name] findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[[$block findInst $name] findITerm QN] getNet]
    }
    set input [scan_out_input $chain]
    set tie [$input getNet]
    $input disconnect
    $input connect $previous
    if {$tie ne "NULL" && [llength [$tie getITerms]] == 1} {
        set driver [[lindex [$tie getITerms] 0] getInst]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $tie
    }
    puts "scan chain $chain: [llength $order] flops, [dict get $domain [lindex $order 0]]"
    puts $record "chain $chain clock [dict get $domain [lindex $order 0]] length [llength $order]"
    foreach name $order { puts $record "  $name" }
}
close $record

global_connect
estimate_parasitics -placement
check_top_constraints
report_stage 3_2_stitch
save_stage 3_2_stitch
