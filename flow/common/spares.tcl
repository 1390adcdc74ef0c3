# Spare clusters go in after global placement, FIRM, so that the legalizer moves the logic
# around them.

proc spare_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc spare_is_logic {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match spare_* [$inst getName]]} { return 0 }
    foreach pattern {TAPCELL* FILLER* DECAP*} {
        if {[string match $pattern [$master getName]]} { return 0 }
    }
    return 1
}

# cell counts on a grid of bins, keyed by column and row
proc spare_bins {insts bin} {
    set bins [dict create]
    foreach inst $insts {
        lassign [spare_center $inst] x y
        dict incr bins "[expr {int(floor($x / $bin))}] [expr {int(floor($y / $bin))}]"
    }
    return $bins
}

# Greedy cover: the candidate that covers the most weight still uncovered, until none is left or
# the count is reached. Candidates are bins that hold cells. A bin counts as covered once its
# centre lies within the radius of the cluster as placed.
proc spare_cover {bins radius bin covered limit place} {
    set reach [expr {int(floor($radius / $bin))}]
    set offsets {}
    for {set dx -$reach} {$dx <= $reach} {incr dx} {
        set rest [expr {$reach - abs($dx)}]
        for {set dy -$rest} {$dy <= $rest} {incr dy} { lappend offsets $dx $dy }
    }
    set wide_offsets {}
    for {set dx [expr {-$reach - 1}]} {$dx <= $reach + 1} {incr dx} {
        set rest [expr {$reach + 1 - abs($dx)}]
        for {set dy -$rest} {$dy <= $rest} {incr dy} { lappend wide_offsets $dx $dy }
    }
    set reaches [dict create]
    dict for {key count} $bins {
        lassign $key i j
        set list {}
        foreach {dx dy} $offsets {
            set other "[expr {$i + $dx}] [expr {$j + $dy}]"
            if {[dict exists $bins $other]} { lappend list $other }
        }
        dict set reaches $key $list
    }
    set weights [dict create]
    dict for {key list} $reaches {
        set weight 0
        foreach other $list {
            if {![dict exists $covered $other]} { incr weight [dict get $bins $other] }
        }
        dict set weights $key $weight
    }
    set picked {}
    while {$limit < 0 || [llength $picked] < $limit} {
        set best ""
        set best_weight 0
        dict for {key weight} $weights {
            if {$weight > $best_weight} {
                set best $key
                set best_weight $weight
            }
        }
        if {$best eq ""} break
        lassign $best i j
        set center [{*}$place [expr {($i + 0.5) * $bin}] [expr {($j + 0.5) * $bin}]]
        if {![llength $center]} {
            dict set weights $best 0
            continue
        }
        lassign $center x y
        set i [expr {int(floor($x / $bin))}]
        set j [expr {int(floor($y / $bin))}]
        foreach {dx dy} $wide_offsets {
            set other "[expr {$i + $dx}] [expr {$j + $dy}]"
            if {![dict exists $bins $other] || [dict exists $covered $other]} continue
            lassign $other k l
            if {abs(($k + 0.5) * $bin - $x) + abs(($l + 0.5) * $bin - $y) > $radius} continue
            dict set covered $other 1
            set count [dict get $bins $other]
            foreach candidate [dict get $reaches $other] {
                dict set weights $candidate [expr {[dict get $weights $candidate] - $count}]
            }
        }
        lappend picked $best
    }
    return [list $picked $covered]
}

# intervals less the spans, in database units
proc spare_subtract {free spans} {
    foreach span $spans {
        lassign $span x0 x1
        set next {}
        foreach interval $free {
            lassign $interval a b
            if {$x1 <= $a || $x0 >= $b} {
                lappend next $interval
                continue
            }
            if {$x0 > $a} { lappend next [list $a $x0] }
            if {$x1 < $b} { lappend next [list $x1 $b] }
        }
        set free $next
    }
    return $free
}

# A start on the site grid where both rows are free for the width, nearest the wanted start,
# within the search distance, or "" if none.
proc spare_fit {free_a free_b origin site width wanted search} {
    set best ""
    foreach a $free_a {
        foreach b $free_b {
            set low [expr {max([lindex $a 0], [lindex $b 0])}]
            set high [expr {min([lindex $a 1], [lindex $b 1]) - $width}]
            if {$high < $low} continue
            set low [expr {$origin + int(ceil(($low - $origin) / double($site))) * $site}]
            set high [expr {$origin + int(floor(($high - $origin) / double($site))) * $site}]
            if {$high < $low} continue
            set x [expr {min(max($origin + int(round(($wanted - $origin) / double($site))) * $site, $low), $high)}]
            if {abs($x - $wanted) > $search} continue
            if {$best eq "" || abs($x - $wanted) < abs($best - $wanted)} { set best $x }
        }
    }
    return $best
}

# the cluster's cells in two rows of near equal width
proc spare_rows {masters} {
    set sorted [lsort -integer -decreasing -index 1 [lmap {name master} $masters { list $name [$master getWidth] $master }]]
    set rows {{} {}}
    set widths {0 0}
    foreach item $sorted {
        set row [expr {[lindex $widths 0] <= [lindex $widths 1] ? 0 : 1}]
        lset rows $row [concat [lindex $rows $row] [list $item]]
        lset widths $row [expr {[lindex $widths $row] + [lindex $item 1]}]
    }
    list $rows $widths
}

# Greedy cover leaves some clusters whose every bin another cluster covers too: they go, fewest
# bins first, and give their sites back.
proc spare_prune {bins bin radius} {
    set reach [expr {int(floor($radius / $bin)) + 1}]
    set members {}
    set counts [dict create]
    foreach place $::spare_places {
        lassign $place x y
        set i [expr {int(floor($x / $bin))}]
        set j [expr {int(floor($y / $bin))}]
        set list {}
        for {set dx -$reach} {$dx <= $reach} {incr dx} {
            set rest [expr {$reach - abs($dx)}]
            for {set dy -$rest} {$dy <= $rest} {incr dy} {
                set key "[expr {$i + $dx}] [expr {$j + $dy}]"
                if {![dict exists $bins $key]} continue
                if {abs(($i + $dx + 0.5) * $bin - $x) + abs(($j + $dy + 0.5) * $bin - $y) > $radius} continue
                lappend list $key
                dict incr counts $key
            }
        }
        lappend members [list [llength $list] $list $place]
    }
    set kept {}
    foreach item [lsort -integer -index 0 $members] {
        lassign $item size list place
        set needed 0
        foreach key $list {
            if {[dict get $counts $key] < 2} {
                set needed 1
                break
            }
        }
        if {$needed} {
            lappend kept $place
            continue
        }
        foreach key $list { dict incr counts $key -1 }
        lassign $place x y rows starts
        foreach y $rows start $starts {
            dict lappend ::spare_free $y [list $start [expr {$start + $::spare_width}]]
        }
    }
    puts [format "spare clusters pruned: %d of %d" [expr {[llength $::spare_places] - [llength $kept]}] [llength $::spare_places]]
    set ::spare_places $kept
}

proc spare_insert {spare_cells distance share focus} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set ::dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set dbu $::dbu

    # cluster members: the set, then one tie-low cell per eight inputs, and a spare tie-high
    set tie_fanout 8
    set members {}
    set inputs 0
    dict for {role name} $spare_cells {
        set master [$db findMaster $name]
        if {$master eq "NULL"} { error "spare cell $name is not in the libraries" }
        lappend members $role $master
        foreach mterm [$master getMTerms] {
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} { incr inputs }
        }
    }
    set tie_low [$db findMaster TIELOx1_ASAP7_75t_L]
    set tie_high [$db findMaster TIEHIx1_ASAP7_75t_L]
    set tie_count [expr {($inputs + $tie_fanout - 1) / $tie_fanout}]
    for {set tie 0} {$tie < $tie_count} {incr tie} { lappend members tielo$tie $tie_low }
    lappend members tiehi0 $tie_high
    lassign [spare_rows $members] ::spare_row_members widths
    set ::spare_width [expr {max([lindex $widths 0], [lindex $widths 1])}]

    # logic cells and the budget
    set logic [lmap inst [$block getInsts] { expr {[spare_is_logic $inst] ? $inst : [continue]} }]
    if {![llength $logic]} { error "no logic cells to cover with spares" }
    set per_cluster [dict size $spare_cells]
    set budget [expr {max(1, int(round($share * [llength $logic] / $per_cluster)))}]

    # free sites of each row: the rows less macros with their halos, blockages and fixed cells
    set obstacles {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} continue
        set box [$inst getBBox]
        set halo [$inst getHalo]
        if {$halo ne "NULL"} {
            lappend obstacles [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
        } else {
            lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set ::spare_site [[[lindex [$block getRows] 0] getSite] getWidth]
    set ::spare_origin [[[lindex [$block getRows] 0] getBBox] xMin]
    set ::spare_free [dict create]
    set ::spare_orient [dict create]
    set ::spare_row_height $row_height
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend ::spare_free [$box yMin] [list [$box xMin] [$box xMax]]
        dict set ::spare_orient [$box yMin] [$row getOrient]
    }
    set row_obstacles [dict create]
    foreach obstacle $obstacles {
        lassign $obstacle x0 y0 x1 y1
        dict for {y intervals} $::spare_free {
            if {$y1 <= $y || $y0 >= $y + $row_height} continue
            dict lappend row_obstacles $y [list $x0 $x1]
        }
    }
    dict for {y list} $row_obstacles {
        dict set ::spare_free $y [spare_subtract [dict get $::spare_free $y] $list]
    }
    set ::spare_places {}

    # The coverage radius leaves room for the cluster's own width, for the bins and for the
    # legalizer's moves, so that the final layout meets the distance.
    set bin 2.16
    set margin [expr {$::spare_width / 2.0 / $dbu + 0.27 + $bin + 1.0}]
    set radius [expr {$distance - $margin}]

    # Repair, the clock tree and hold repair add about a tenth more cells after this stage, some
    # of them where no cell stood yet, so the cover takes every bin with free sites, weighted by
    # the logic cells that it holds now.
    set area [spare_bins $logic $bin]
    dict for {y intervals} $::spare_free {
        set j [expr {int(floor(($y + $::spare_row_height / 2.0) / $dbu / $bin))}]
        foreach interval $intervals {
            lassign $interval a b
            for {set i [expr {int(floor($a / double($dbu) / $bin))}]} {$i <= int(floor(($b - 1) / double($dbu) / $bin))} {incr i} {
                dict incr area "$i $j"
            }
        }
    }
    lassign [spare_cover $area $radius $bin [dict create] -1 spare_place] picked covered
    spare_prune $area $bin $radius
    set cover_count [llength $::spare_places]
    puts [format "spare clusters for cover: %d within %.2f um of every free site and logic cell" $cover_count $radius]

    # the rest of the budget by the focus units' share of cells, each around its densest places
    set extra [expr {$budget - $cover_count}]
    set focus_cells {}
    foreach {unit pattern} $focus {
        set cells [lmap inst $logic { expr {[string match $pattern [$inst getName]] ? $inst : [continue]} }]
        if {![llength $cells]} { error "spare focus $unit ($pattern) matches no logic cell" }
        lappend focus_cells $unit $cells
    }
    set focus_total 0
    foreach {unit cells} $focus_cells { incr focus_total [llength $cells] }
    set focus_radius 10.0
    foreach {unit cells} $focus_cells {
        if {$extra <= 0} break
        set count [expr {max(1, int(round($extra * double([llength $cells]) / $focus_total)))}]
        set bins [spare_bins $cells $bin]
        set near [dict create]
        foreach place $::spare_places {
            lassign $place x y
            dict for {key weight} $bins {
                lassign $key i j
                if {abs(($i + 0.5) * $bin - $x) + abs(($j + 0.5) * $bin - $y) <= $focus_radius} { dict set near $key 1 }
            }
        }
        lassign [spare_cover $bins $focus_radius $bin $near $count spare_place] unit_picked
        puts [format "spare clusters for %s: %d (%d cells)" $unit [llength $unit_picked] [llength $cells]]
    }

    # the clusters, numbered from the die's south-west
    set places [lsort -real -index 1 [lsort -real -index 0 $::spare_places]]
    set number 0
    foreach place $places {
        lassign $place x y rows starts orients
        set prefix [format spare_c%02d $number]
        set tie_inputs {}
        set untouched {}
        foreach row_members $::spare_row_members start $starts row_y $rows orient $orients {
            set at $start
            foreach item $row_members {
                lassign $item role width master
                set inst [odb::dbInst_create $block $master ${prefix}_$role]
                $inst setOrient $orient
                $inst setLocation $at $row_y
                $inst setPlacementStatus FIRM
                set at [expr {$at + $width}]
                if {$role ne "flop"} { lappend untouched $inst }
                if {[string match tie* $role]} continue
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} { lappend tie_inputs $iterm }
                }
            }
        }
        for {set tie 0} {$tie < $tie_count} {incr tie} {
            set net [odb::dbNet_create $block ${prefix}_tie$tie]
            [[$block findInst ${prefix}_tielo$tie] findITerm L] connect $net
            foreach iterm [lrange $tie_inputs [expr {$tie * $tie_fanout}] [expr {($tie + 1) * $tie_fanout - 1}]] {
                $iterm connect $net
            }
            $net setDoNotTouch 1
        }
        foreach inst $untouched { $inst setDoNotTouch 1 }
        incr number
    }
    global_connect
    puts [format "spare clusters: %d, %d spare cells and %d ties each, %d spare cells for %d logic cells (%.2f%%)" \
        $number $per_cluster [expr {$tie_count + 1}] [expr {$number * $per_cluster}] [llength $logic] \
        [expr {100.0 * $number * $per_cluster / [llength $logic]}]]
    return $number
}

# Finds free sites for a cluster around (x, y) in um, in two rows one above the other, and takes
# them from the free sites. Returns the cluster's centre in um, or nothing where no place lies
# within the search distance.
proc spare_place {x y} {
    set dbu $::dbu
    set width $::spare_width
    set wanted_x [expr {int($x * $dbu) - $width / 2}]
    set wanted_y [expr {int($y * $dbu) - $::spare_row_height}]
    set search [expr {int(4.0 * $dbu)}]
    set best ""
    set best_cost 0
    dict for {low_y free_a} $::spare_free {
        set dy [expr {abs($low_y - $wanted_y)}]
        if {$dy > $search} continue
        set high_y [expr {$low_y + $::spare_row_height}]
        if {![dict exists $::spare_free $high_y]} continue
        set start [spare_fit $free_a [dict get $::spare_free $high_y] $::spare_origin $::spare_site $width $wanted_x \
            [expr {$search - $dy}]]
        if {$start eq ""} continue
        set cost [expr {abs($start - $wanted_x) + $dy}]
        if {$best eq "" || $cost < $best_cost} {
            set best [list $start $low_y $high_y]
            set best_cost $cost
        }
    }
    if {$best eq ""} { return {} }
    lassign $best start low_y high_y
    foreach y [list $low_y $high_y] {
        dict set ::spare_free $y [spare_subtract [dict get $::spare_free $y] [list [list $start [expr {$start + $width}]]]]
    }
    set center [list [expr {($start + $width / 2.0) / $dbu}] [expr {$high_y / double($dbu)}]]
    lappend ::spare_places [list {*}$center [list $low_y $high_y] [list $start $start] \
        [list [dict get $::spare_orient $low_y] [dict get $::spare_orient $high_y]]]
    return $center
}

# Two cells side by side in one row, on free sites nearest (x, y) in um, placed FIRM.
proc spare_place_pair {first second x y} {
    set dbu $::dbu
    set width [expr {[[$first getMaster] getWidth] + [[$second getMaster] getWidth]}]
    set wanted_x [expr {int($x * $dbu) - $width / 2}]
    set wanted_y [expr {int($y * $dbu)}]
    set search [expr {int(4.0 * $dbu)}]
    set best ""
    set best_cost 0
    dict for {row_y free} $::spare_free {
        set dy [expr {abs($row_y - $wanted_y)}]
        if {$dy > $search} continue
        set start [spare_fit $free $free $::spare_origin $::spare_site $width $wanted_x [expr {$search - $dy}]]
        if {$start eq ""} continue
        set cost [expr {abs($start - $wanted_x) + $dy}]
        if {$best eq "" || $cost < $best_cost} {
            set best [list $start $row_y]
            set best_cost $cost
        }
    }
    if {$best eq ""} { error "no free sites for [$first getName] and [$second getName]" }
    lassign $best start row_y
    dict set ::spare_free $row_y [spare_subtract [dict get $::spare_free $row_y] [list [list $start [expr {$start + $width}]]]]
    foreach inst [list $first $second] {
        $inst setOrient [dict get $::spare_orient $row_y]
        $inst setLocation $start $row_y
        $inst setPlacementStatus FIRM
        set start [expr {$start + [[$inst getMaster] getWidth]}]
    }
}
