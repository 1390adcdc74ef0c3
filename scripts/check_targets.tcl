set platform_dir $::env(PLATFORM_DIR)
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 1}]

set target_utilization 53.0
set utilization_tolerance 1.5
set max_aspect 1.4
set max_channel 12.0
set max_slvt_share 25.0

set results {}
set failures 0

proc verdict {name figure limit ok} {
    lappend ::results [list $name $figure $limit [expr {$ok ? "PASS" : "FAIL"}]]
    if {!$ok} { incr ::failures }
}

proc not_measured {name limit reason} {
    verdict $name "not measured: $reason" $limit 0
}

# a layout from a database, or from a DEF with the kit's views, the macros' and the partition's
# abstract
proc read_layout {path} {
    ord::clear
    if {![file exists $path]} { error "$path does not exist" }
    if {[string match *.def $path]} {
        read_lef $::platform_dir/lef/asap7_tech_1x_201209.lef
        foreach flavour {L SL} { read_lef $::platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
        foreach macro $::env(MACROS) { read_lef $::platform_dir/lef/$macro.lef }
        if {[info exists ::env(PART_LEF)]} { read_lef $::env(PART_LEF) }
        read_def $path
    } else {
        read_db $path
    }
    set block [ord::get_db_block]
    set ::dbu [$block getDbUnitsPerMicron]
    return $block
}

proc um {value} { expr {$value / double($::dbu)} }

# Standard cells are logic cells, spare cells or physical ones (fill, decap, taps and end caps),
# and the flavour comes from the kit's name suffix. Spare cells and their tie cells are known by
# their names. Sequential cells, clock gates and spare flops included, and macros are listed by
# name, so that a placement can be matched to its final layout.
set spare_name {^spare_c[0-9][0-9]_}

proc census {block} {
    set logic 0
    set logic_slvt 0
    set cells 0
    set cells_slvt 0
    set unknown {}
    set logic_area 0.0
    set tap_area 0.0
    set macro_area 0.0
    set flops 0
    set plain {}
    set registers {}
    set spares 0
    set spare_ties 0
    set spare_flops 0
    set spare_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            lappend registers [$inst getName]
            continue
        }
        if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
            lappend unknown [$master getName]
            continue
        }
        set slvt [expr {$flavour eq "SL"}]
        incr cells
        incr cells_slvt $slvt
        set type [$master getType]
        if {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
            set tap_area [expr {$tap_area + $area}]
            continue
        }
        if {$type in {CORE_SPACER CORE_ANTENNACELL}} continue
        if {[regexp $::spare_name [$inst getName]]} {
            set spare_area [expr {$spare_area + $area}]
            if {[string match TIE* [$master getName]]} {
                incr spare_ties
                continue
            }
            incr spares
            if {[$master isSequential]} {
                lappend registers [$inst getName]
                incr spare_flops
            }
            continue
        }
        incr logic
        incr logic_slvt $slvt
        set logic_area [expr {$logic_area + $area}]
        if {[$master isSequential]} {
            lappend registers [$inst getName]
            if {[$master findMTerm GCLK] ne "NULL"} continue
            incr flops
            if {[$master findMTerm SI] eq "NULL"} { lappend plain [$inst getName] }
        }
    }
    set core [$block getCoreArea]
    set die [$block getDieArea]
    return [dict create logic $logic logic_slvt $logic_slvt cells $cells cells_slvt $cells_slvt \
                unknown [lsort -unique $unknown] logic_area $logic_area tap_area $tap_area \
                macro_area $macro_area flops $flops plain $plain registers [lsort $registers] \
                spares $spares spare_ties $spare_ties spare_flops $spare_flops spare_area $spare_area \
                core_area [expr {[um [$core dx]] * [um [$core dy]]}] \
                die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \
                core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] \
                width [um [$die dx]] height [um [$die dy]]]
}

proc share {part whole} { expr {$whole ? 100.0 * $part / $whole : 0.0} }

# SLVT share of logic cells, with the share over all standard cells for reference
proc slvt_verdict {name counts} {
    set limit [format "at most %.0f%% of logic cells" $::max_slvt_share]
    if {[llength [dict get $counts unknown]]} {
        not_measured $name $limit "no flavour for [lrange [dict get $counts unknown] 0 2]"
        return
    }
    if {[dict get $counts logic] == 0} {
        not_measured $name $limit "no logic cells"
        return
    }
    set logic_share [share [dict get $counts logic_slvt] [dict get $counts logic]]
    set cell_share [share [dict get $counts cells_slvt] [dict get $counts cells]]
    verdict $name [format "%.2f%% of %d logic cells, %.2f%% of all %d" $logic_share \
                       [dict get $counts logic] $cell_share [dict get $counts cells]] \
        $limit [expr {$logic_share <= $::max_slvt_share}]
}

proc scan_verdict {name counts} {
    set plain [dict get $counts plain]
    if {[dict get $counts flops] == 0} {
        not_measured $name "every flop a scan flop" "no flops"
        return
    }
    set figure [format "%d of %d flops without scan" [llength $plain] [dict get $counts flops]]
    if {[llength $plain]} { append figure " ([lrange $plain 0 1])" }
    append figure [format ", %d spare flops apart" [dict get $counts spare_flops]]
    verdict $name $figure "every flop a scan flop" [expr {![llength $plain]}]
}

proc describe {what path counts} {
    set spare_cells [expr {[dict get $counts spares] + [dict get $counts spare_ties]}]
    puts [format "%s: %s, %.3f x %.3f um, %d logic cells, %d spare cells and %d of their tie cells (%.1f um2), %d fill, tap and decap cells, %.0f um2 of macros" \
              $what $path [dict get $counts width] [dict get $counts height] [dict get $counts logic] \
              [dict get $counts spares] [dict get $counts spare_ties] [dict get $counts spare_area] \
              [expr {[dict get $counts cells] - [dict get $counts logic] - $spare_cells}] [dict get $counts macro_area]]
}

# partition, final layout
set part_path $::env(TARGETS_PART_ODB)
set part {}
if {[catch {census [read_layout $part_path]} part]} {
    puts "psc_part: $part"
    set part_error $part
    set part {}
} else {
    describe "psc_part final" $part_path $part
}

# partition, placement
set placed_path $::env(TARGETS_PART_PLACED_ODB)
set placed {}
if {[catch {census [read_layout $placed_path]} placed]} {
    puts "psc_part placement: $placed"
    set placed_error $placed
    set placed {}
} else {
    describe "psc_part placed" $placed_path $placed
}

# The core is sized for 53% at placement (cells, taps and banks over the core), with no margin
# set for growth after it, so the placement is judged and the final figure, without taps, fill
# and decap, is printed beside it. Spare cells occupy the core, so the judged figure holds them,
# and the figure without them is printed beside it.
set limit [format "%.0f%% +-%.1f at placement" $target_utilization $utilization_tolerance]
set final_figure ""
if {$part ne {}} {
    set final_utilization [share [expr {[dict get $part logic_area] + [dict get $part spare_area] + [dict get $part macro_area]}] \
                               [dict get $part core_area]]
    set final_figure [format "%.2f%% final" $final_utilization]
}
if {$part eq {}} {
    not_measured partition_utilization $limit $part_error
} elseif {$placed eq {}} {
    not_measured partition_utilization $limit "$final_figure, $placed_error"
} elseif {[dict get $part die] ne [dict get $placed die] || [dict get $part core] ne [dict get $placed core] ||
          [dict get $part registers] ne [dict get $placed registers]} {
    not_measured partition_utilization $limit "$final_figure, placement of another netlist"
} else {
    set placed_area [expr {[dict get $placed logic_area] + [dict get $placed tap_area] + [dict get $placed macro_area]}]
    set placed_utilization [share [expr {$placed_area + [dict get $placed spare_area]}] [dict get $placed core_area]]
    set without_spares [share $placed_area [dict get $placed core_area]]
    verdict partition_utilization [format "%.2f%% placed, %.2f%% without spares, %s" $placed_utilization $without_spares $final_figure] \
        $limit [expr {abs($placed_utilization - $target_utilization) <= $utilization_tolerance}]
}

# aspect ratio of the final outline
set limit [format "at most %.1f" $max_aspect]
if {$part eq {}} {
    not_measured partition_aspect $limit $part_error
} else {
    set width [dict get $part width]
    set height [dict get $part height]
    set aspect [expr {max($width, $height) / min($width, $height)}]
    verdict partition_aspect [format "%.3f (%.3f x %.3f um)" $aspect $width $height] $limit [expr {$aspect <= $max_aspect}]
}

# top, final layout
set top_path $::env(TARGETS_TOP_ODB)
set top {}
set parts {}
if {[catch {read_layout $top_path} block]} {
    puts "psc_top: $block"
    set top_error $block
} else {
    set top [census $block]
    describe "psc_top final" $top_path $top
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "psc_part"} continue
        if {[regexp {^u_part([0-3])$} [$inst getName] -> number]} { dict set parts $number [$inst getBBox] }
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

# Between each pair of facing partitions, the widest strip along the channel that holds no top
# cell (taps, fill, decap, end caps and spare cells aside), as at placement. The east-west arm is
# a plain channel by design, so its whole width counts too.
set limit [format "at most %.0f um" $max_channel]
if {$top eq {}} {
    not_measured channel_width $limit $top_error
} elseif {[dict size $parts] != 4} {
    not_measured channel_width $limit "[dict size $parts] partitions named u_part0 to u_part3"
} else {
    set cells {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set type [$master getType]
        if {[$master getName] eq "psc_part" || $type in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* $type]} continue
        if {[regexp $spare_name [$inst getName]]} continue
        if {![$inst isPlaced]} continue
        set box [$inst getBBox]
        lappend cells [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
    set widest 0.0
    set widest_name ""
    foreach {name first second across} {north 0 1 x south 2 3 x west 0 2 y east 1 3 y} {
        set a [dict get $parts $first]
        set b [dict get $parts $second]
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
        puts [format "channel %s: %.3f um wide, widest strip without top cells %.3f um" $name [expr {$high - $low}] $gap]
        if {$gap > $widest || $widest_name eq ""} {
            set widest $gap
            set widest_name $name
        }
    }
    set ew_arm [um [expr {min([[dict get $parts 0] yMin], [[dict get $parts 1] yMin]) - max([[dict get $parts 2] yMax], [[dict get $parts 3] yMax])}]]
    verdict channel_width [format "%.3f um strip (%s), east-west arm %.3f um" $widest $widest_name $ew_arm] $limit \
        [expr {$widest <= $max_channel && $ew_arm <= $max_channel}]
}

# threshold mix at each level and over the assembled design
set limit [format "at most %.0f%% of logic cells" $max_slvt_share]
if {$part eq {}} { not_measured slvt_share_psc_part $limit $part_error } else { slvt_verdict slvt_share_psc_part $part }
if {$top eq {}} { not_measured slvt_share_psc_top $limit $top_error } else { slvt_verdict slvt_share_psc_top $top }
if {$part eq {} || $top eq {}} {
    not_measured slvt_share_assembled $limit "a level is missing"
} elseif {[dict size $parts] != 4} {
    not_measured slvt_share_assembled $limit "[dict size $parts] partitions in the top"
} else {
    set assembled [dict create unknown [concat [dict get $part unknown] [dict get $top unknown]]]
    foreach key {logic logic_slvt cells cells_slvt} {
        dict set assembled $key [expr {[dict get $top $key] + [dict size $parts] * [dict get $part $key]}]
    }
    slvt_verdict slvt_share_assembled $assembled
}

# full scan at each level
if {$part eq {}} { not_measured full_scan_psc_part "every flop a scan flop" $part_error } else { scan_verdict full_scan_psc_part $part }
if {$top eq {}} { not_measured full_scan_psc_top "every flop a scan flop" $top_error } else { scan_verdict full_scan_psc_top $top }

# table and summary
set lines [list [format "%-22s %-56s %-28s %s" target figure limit verdict]]
foreach result $results {
    lappend lines [format "%-22s %-56s %-28s %s" {*}$result]
}
lappend lines [expr {$failures ? "target check: $failures failures" : "target check: PASS"}]
set summary [open $::env(TARGETS_SUMMARY) w]
puts $summary "psc_part final: $part_path"
puts $summary "psc_part placed: $placed_path"
puts $summary "psc_top final: $top_path"
foreach line $lines {
    puts $line
    puts $summary $line
}
close $summary
exit [expr {$failures ? 1 : 0}]
