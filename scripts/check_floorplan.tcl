# floorplan and scan targets of the partition
set target_utilization 53.0
set utilization_tolerance 1.5
set max_aspect 1.4
set top_layer M6
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set east_targets {texel_out* texel_in* fill_* bank_* tile_*}
set south_targets {coord_* credit_* pixel_* scan_* rst_n clk}
set east_layer_target M4
set south_layer_target M3
set corner_reach 62.0
set bank_targets {fakeram_256x128 4}
set chain_target 4

set failures 0
proc fail {text} {
    puts "FAIL: $text"
    incr ::failures
}

proc layer_index {layer} { lsearch -exact $::layer_order $layer }

# the flow's settings
source $::env(SETTINGS)
foreach {name value target} [list east_layer $east_layer $east_layer_target \
                                 south_layer $south_layer $south_layer_target \
                                 scan_chains $scan_chains $chain_target] {
    if {$value ne $target} { fail "setting $name is $value, not $target" }
}
foreach {name value} [list signal_layers $signal_layers clock_layers $clock_layers] {
    lassign [split $value -] low high
    if {[layer_index $low] < 0 || [layer_index $high] > [layer_index $top_layer]} {
        fail "setting $name $value reaches beyond M1-$top_layer"
    }
}
foreach pattern [concat $east_targets $south_targets] {
    if {$pattern ni [concat $east_patterns $south_patterns]} { fail "no edge setting for $pattern" }
}

# the layout
set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL} { read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
foreach macro $::env(MACROS) { read_lef $platform_dir/lef/$macro.lef }
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }

# outline: on the grid of rows, sites and the M5 and M6 tracks, taller than wide
set die [$block getDieArea]
set core [$block getCoreArea]
set width [expr {[$die xMax] - [$die xMin]}]
set height [expr {[$die yMax] - [$die yMin]}]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set m5_pitch [[$tech findLayer M5] getPitchX]
set m6_pitch [[$tech findLayer M6] getPitchY]
foreach {what value step} [list width $width $site_width width $width $m5_pitch \
                               height $height $row_height height $height $m6_pitch] {
    if {$value % $step} { fail "die $what [um $value] um is no multiple of [um $step] um" }
}
set aspect [expr {double($height) / $width}]
if {$aspect > $max_aspect || $aspect < 1.0} {
    fail [format "aspect %.3f is not within 1 to %.1f, taller than wide" $aspect $max_aspect]
}

# utilization: cells, taps and macros over the core
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $area / $core_area}]
if {abs($utilization - $target_utilization) > $utilization_tolerance} {
    fail [format "utilization %.2f%% is not within %.1f of %.1f%%" $utilization $utilization_tolerance $target_utilization]
}

# banks: inside the core, legally oriented, along the north edge from the west edge,
# in mirrored pairs whose pin edges face a channel
lassign $bank_targets bank_master bank_count
set banks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[[$inst getMaster] getName] ne $bank_master} { fail "unexpected macro [$inst getName]" ; continue }
    lappend banks $inst
}
if {[llength $banks] != $bank_count} { fail "[llength $banks] banks, not $bank_count" }
set pin_edges {}
set west [$core xMax]
foreach bank $banks {
    set box [$bank getBBox]
    set name [$bank getName]
    set orientation [$bank getOrient]
    if {$orientation ni {R0 MY}} { fail "bank $name is oriented $orientation, not R0 or MY" }
    if {[$bank getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "bank $name is not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "bank $name lies outside the core"
    }
    if {[$core yMax] - [$box yMax] > $m6_pitch} { fail "bank $name does not stand on the north edge" }
    set west [expr {min($west, [$box xMin])}]
    dict set pin_edges $name [expr {$orientation eq "MY" ? [list [$box xMax] east] : [list [$box xMin] west]}]
    foreach other $banks {
        if {$other eq $bank} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "banks $name and [$other getName] overlap"
        }
    }
}
if {$west != [$core xMin]} { fail "no bank stands on the west edge of the core" }
dict for {name edge} $pin_edges {
    lassign $edge x side
    set facing 0
    dict for {other other_edge} $pin_edges {
        lassign $other_edge other_x other_side
        if {$other ne $name && $other_side ne $side && abs(abs($other_x - $x) - round($bank_channel * $dbu)) <= 1} { incr facing }
    }
    if {$facing != 1} { fail "the pins of bank $name face no channel of [format %.2f $bank_channel] um" }
}

# pins: busy buses on the east edge near the south-east corner on M4, the rest on the south
# edge on M3, supplies on the top layer
set reach [expr {round($corner_reach * $dbu)}]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$bterm getSigType] in {POWER GROUND}} {
                if {$layer ne $top_layer} { fail "supply pin $name on $layer" }
                continue
            }
            set side ""
            foreach pattern $east_targets { if {[string match $pattern $name]} { set side east } }
            foreach pattern $south_targets { if {[string match $pattern $name]} { set side south } }
            if {$side eq "east"} {
                if {[$box xMax] != [$die xMax] || [$box yMin] - [$die yMin] > $reach || $layer ne $east_layer_target} {
                    fail "pin $name is on $layer at ([um [$box xMin]], [um [$box yMin]]), not on the east edge near the corner on $east_layer_target"
                }
            } elseif {$side eq "south"} {
                if {[$box yMin] != [$die yMin] || [$die xMax] - [$box xMax] > $reach || $layer ne $south_layer_target} {
                    fail "pin $name is on $layer at ([um [$box xMin]], [um [$box yMin]]), not on the south edge near the corner on $south_layer_target"
                }
            } else {
                fail "pin $name belongs to no edge"
            }
        }
    }
}

# routing: no wire above the top layer
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [layer_index [$layer getName]] > [layer_index $top_layer]} {
                fail "supply wire of [$net getName] on [$layer getName]"
            }
        }
    }
}

# scan chains: each runs from scan_in[k] through buffers to a scan flop, from flop to flop and out
# to scan_out[k]; every scan flop is in one chain, and the chains are balanced
proc is_scan_flop {inst} { string match SDFH* [[$inst getMaster] getName] }
proc is_repeater {inst} {
    regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}
proc is_inverter {inst} {
    regexp {^(INV|CKINV)} [[$inst getMaster] getName]
}

# the scan inputs and output ports that a net reaches through buffers and inverters
proc scan_loads {net} {
    set found {}
    set visited {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        if {[dict exists $visited [$current getId]]} continue
        dict set visited [$current getId] 1
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found $inst
            } elseif {[is_repeater $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
                }
            }
        }
        foreach bterm [$current getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [$bterm getName] }
        }
    }
    return $found
}

# scan_en must reach every scan flop's SE pin through an even number of inverters
set enable [[$block findBTerm scan_en] getNet]
set enable_loads {}
set queue [list $enable 0]
set visited {}
while {[llength $queue]} {
    set queue [lassign $queue current parity]
    if {[dict exists $visited [$current getId]]} continue
    dict set visited [$current getId] 1
    foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SE" && !$parity} { dict set enable_loads [$inst getName] 1 }
        if {[is_repeater $inst] && [$iterm isInputSignal]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet] [expr {$parity ^ [is_inverter $inst]}]
                }
            }
        }
    }
}

set chained {}
set lengths {}
for {set chain 0} {$chain < $chain_target} {incr chain} {
    set port [$block findBTerm scan_in\[$chain\]]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { fail "no scan_in\[$chain\]"; continue }
    set loads [scan_loads [$port getNet]]
    set length 0
    set last ""
    while {1} {
        if {[llength $loads] != 1} { fail "chain $chain breaks after [expr {$last eq "" ? "scan_in" : [$last getName]}]: it reaches [llength $loads] scan inputs"; break }
        set next [lindex $loads 0]
        if {$next eq "scan_out\[$chain\]"} break
        if {[string match scan_out* $next]} { fail "chain $chain ends on $next"; break }
        if {[dict exists $chained [$next getName]]} { fail "flop [$next getName] is in two chains or a loop"; break }
        dict set chained [$next getName] $chain
        incr length
        set last $next
        set loads [scan_loads [[$next findITerm QN] getNet]]
    }
    if {$last ne ""} {
        foreach pattern $scan_chain_end_excludes {
            if {[string match $pattern [$last getName]]} { fail "chain $chain ends on synchronizer stage [$last getName]" }
        }
    }
    lappend lengths $length
}
# spare flops stand apart, tied and in no chain, as the spare check on the final layout shows
set flops 0
set spare_flops 0
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    if {[string match spare_c* [$inst getName]]} {
        incr spare_flops
        continue
    }
    incr flops
    if {![dict exists $chained [$inst getName]]} { fail "scan flop [$inst getName] is in no chain" }
    if {![dict exists $enable_loads [$inst getName]]} { fail "scan flop [$inst getName] is not enabled by scan_en" }
}
set plain 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match DFF* [$master getName]]} { incr plain }
}
if {$plain} { fail "$plain flops have no scan" }
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    fail "chains are unbalanced: $lengths"
}

puts [format "outline %.3f x %.3f um, aspect %.3f, utilization %.2f%%, %d banks, chains %s of %d scan flops, %d spare flops apart" \
    [um $width] [um $height] $aspect $utilization [llength $banks] $lengths $flops $spare_flops]
if {$failures} {
    puts "floorplan check: $failures failures"
    exit 1
}
puts "floorplan check: PASS"
