set platform_dir $::env(PLATFORM_DIR)
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 1}]

# placements and edges of the plan
set placements {u_part0 R0 u_part1 MY u_part2 MX u_part3 R180}
set part_edges {east south}
set top_interfaces {
    m_axi_* {AXI4 north}
    pix_* {compositor east}
    eye_* {{eye position} west}
    apb_* {APB west}
    pclk {APB west}
    presetn {APB west}
    clk {{clock and reset} any}
    rst_n {{clock and reset} any}
    scan_* {scan any}
}
set edge_order {north 0 east 1 south 2 west 3}

set failures 0
set checks 0

proc fail {text} {
    incr ::failures
    puts "pin table: FAIL: $text"
}

proc check {ok text} {
    incr ::checks
    if {!$ok} { fail $text }
    return $ok
}

# a layout from a database, or from a DEF with the kit's views and the partition's abstract
proc read_layout {path} {
    ord::clear
    if {![file readable $path]} { error "$path cannot be read" }
    if {[string match *.def $path]} {
        read_lef $::platform_dir/lef/asap7_tech_1x_201209.lef
        foreach flavour {L SL} { read_lef $::platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
        foreach macro $::env(MACROS) { read_lef $::platform_dir/lef/$macro.lef }
        read_lef $::env(PART_LEF)
        read_def $path
    } else {
        read_db $path
    }
    set block [ord::get_db_block]
    if {$block eq "NULL"} { error "$path holds no design" }
    set ::dbu [$block getDbUnitsPerMicron]
    return $block
}

# Coordinates are kept doubled in database units, so that the centre of a shape with an odd
# width stays an integer and every comparison is exact.
proc um {doubled} { format %.4f [expr {$doubled / 2.0 / $::dbu}] }

proc center {box} {
    lassign $box x0 y0 x1 y1
    list [expr {$x0 + $x1}] [expr {$y0 + $y1}]
}

proc box_list {box} {
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# the edge that a box touches or crosses, or empty where it reaches none or more than one
proc edge_of {box die} {
    lassign $box x0 y0 x1 y1
    lassign $die left bottom right top
    set edges {}
    if {$y1 >= $top} { lappend edges north }
    if {$x1 >= $right} { lappend edges east }
    if {$y0 <= $bottom} { lappend edges south }
    if {$x0 <= $left} { lappend edges west }
    return [expr {[llength $edges] == 1 ? [lindex $edges 0] : ""}]
}

# how far a box reaches beyond the die, in um
proc overhang {box die} {
    lassign $box x0 y0 x1 y1
    lassign $die left bottom right top
    expr {max($left - $x0, $bottom - $y0, $x1 - $right, $y1 - $top, 0) / double($::dbu)}
}

# signal pins of a block, each with its direction, its one layer, its bounding box and its edge
proc signal_pins {block label} {
    set die [box_list [$block getDieArea]]
    set pins {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set layers [lsort -unique [concat {*}[lmap bpin [$bterm getBPins] {
            lmap box [$bpin getBoxes] { [$box getTechLayer] getName }
        }]]]
        if {![check [expr {[llength $layers] == 1}] "$label/$name has shapes on [expr {[llength $layers] ? [join $layers {, }] : {no layer}}]"]} continue
        set box [box_list [$bterm getBBox]]
        set edge [edge_of $box $die]
        if {![check [expr {$edge ne ""}] "$label/$name is on no single edge of the die"]} continue
        set beyond [overhang $box $die]
        check [expr {$beyond == 0}] [format "%s/%s on %s reaches %.3f um beyond the %s edge of the die" $label $name [lindex $layers 0] $beyond $edge]
        dict set pins $name [dict create direction [string tolower [$bterm getIoType]] layer [lindex $layers 0] box $box edge $edge]
    }
    return $pins
}

# tracks of every routing layer across its direction: origin, count and step of each pattern,
# doubled
proc track_grids {block} {
    set grids {}
    foreach grid [$block getTrackGrids] {
        set layer [$grid getTechLayer]
        set patterns {}
        if {[$layer getDirection] eq "HORIZONTAL"} {
            for {set i 0} {$i < [$grid getNumGridPatternsY]} {incr i} {
                lassign [$grid getGridPatternY $i] origin count step
                lappend patterns [list [expr {2 * $origin}] $count [expr {2 * $step}]]
            }
            dict set grids [$layer getName] [list y $patterns]
        } elseif {[$layer getDirection] eq "VERTICAL"} {
            for {set i 0} {$i < [$grid getNumGridPatternsX]} {incr i} {
                lassign [$grid getGridPatternX $i] origin count step
                lappend patterns [list [expr {2 * $origin}] $count [expr {2 * $step}]]
            }
            dict set grids [$layer getName] [list x $patterns]
        }
    }
    return $grids
}

# the distance from a pin centre to the nearest track of its layer, in um, or empty where the
# layer has no tracks
proc track_offset {grids layer center} {
    if {![dict exists $grids $layer]} { return "" }
    lassign [dict get $grids $layer] axis patterns
    set position [lindex $center [expr {$axis eq "x" ? 0 : 1}]]
    set nearest ""
    foreach pattern $patterns {
        lassign $pattern origin count step
        set index [expr {round(double($position - $origin) / $step)}]
        set index [expr {min(max($index, 0), $count - 1)}]
        set distance [expr {abs($position - $origin - $index * $step)}]
        if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
    }
    if {$nearest eq ""} { return "" }
    return [list $axis [expr {$nearest / 2.0 / $::dbu}]]
}

# a box of the R0 master placed with its lower left corner at (x, y) in an orientation
proc place_box {box width height x y orientation} {
    lassign $box x0 y0 x1 y1
    switch $orientation {
        R0 { list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}] }
        MY { list [expr {$x + $width - $x1}] [expr {$y + $y0}] [expr {$x + $width - $x0}] [expr {$y + $y1}] }
        MX { list [expr {$x + $x0}] [expr {$y + $height - $y1}] [expr {$x + $x1}] [expr {$y + $height - $y0}] }
        R180 { list [expr {$x + $width - $x1}] [expr {$y + $height - $y1}] [expr {$x + $width - $x0}] [expr {$y + $height - $y0}] }
    }
}

proc write_table {path comments header rows} {
    set channel [open $path w]
    puts $channel "# generated by make pin-table from the routed layouts; do not edit"
    foreach line $comments { puts $channel "# $line" }
    puts $channel [join $header ,]
    foreach row $rows { puts $channel [join $row ,] }
    close $channel
}

proc run {} {
    set out_dir $::env(PIN_TABLE_DIR)
    file mkdir $out_dir

    # partition, as placed R0
    set block [read_layout $::env(PIN_TABLE_PART)]
    lassign [box_list [$block getDieArea]] left bottom right top
    set part_width [expr {$right - $left}]
    set part_height [expr {$top - $bottom}]
    set part_pins {}
    dict for {name pin} [signal_pins $block psc_part] {
        set edge [dict get $pin edge]
        if {![check [expr {$edge in $::part_edges}] "psc_part/$name is on the $edge edge, not the east or south"]} continue
        lassign [dict get $pin box] x0 y0 x1 y1
        dict set pin box [list [expr {$x0 - $left}] [expr {$y0 - $bottom}] [expr {$x1 - $left}] [expr {$y1 - $bottom}]]

        # offset from the south-east corner, which faces the die centre in R0
        dict set pin offset [expr {$edge eq "east" ? $y0 + $y1 - 2 * $bottom : 2 * $right - $x0 - $x1}]
        dict set part_pins $name $pin
    }
    if {![dict size $part_pins]} { error "the partition has no signal pins" }

    # top and the partition's copies in it
    set block [read_layout $::env(PIN_TABLE_TOP)]
    set grids [track_grids $block]
    set positions {}
    set placed_comment {}
    foreach {inst_name orientation} $::placements {
        set inst [$block findInst $inst_name]
        if {![check [expr {$inst ne "NULL"}] "$inst_name is missing from the top"]} continue
        set master [$inst getMaster]
        if {![check [expr {[$master getName] eq "psc_part"}] "$inst_name is a [$master getName], not a psc_part"]} continue
        check [expr {[$inst getOrient] eq $orientation}] "$inst_name is placed [$inst getOrient], not $orientation"
        set inst_box [$inst getBBox]
        check [expr {[$inst_box dx] == $part_width && [$inst_box dy] == $part_height}] \
            "$inst_name is [um [expr {2 * [$inst_box dx]}]] x [um [expr {2 * [$inst_box dy]}]] um in the top, the partition [um [expr {2 * $part_width}]] x [um [expr {2 * $part_height}]] um"
        lappend placed_comment "$inst_name [$inst getOrient] at ([um [expr {2 * [$inst_box xMin]}]] [um [expr {2 * [$inst_box yMin]}]])"

        # every pin of the abstract must be one of the partition's
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} continue
            check [dict exists $part_pins [$mterm getName]] "$inst_name/[$mterm getName] of the abstract is no pin of the partition"
        }

        dict for {name pin} $part_pins {
            set iterm [$inst findITerm $name]
            if {![check [expr {$iterm ne "NULL"}] "$inst_name/$name is missing from the abstract"]} continue

            # computed position against the instance pin in the top
            set box [place_box [dict get $pin box] $part_width $part_height [$inst_box xMin] [$inst_box yMin] $orientation]
            lassign $box x0 y0 x1 y1
            set computed [list [expr {$x0 + $x1}] [expr {$y0 + $y1}]]
            set layers [lsort -unique [concat {*}[lmap mpin [[$iterm getMTerm] getMPins] {
                lmap shape [$mpin getGeometry] { [$shape getTechLayer] getName }
            }]]]
            check [expr {$layers eq [list [dict get $pin layer]]}] \
                "$inst_name/$name is on [join $layers {, }] in the abstract, on [dict get $pin layer] in the partition"
            set top_box [box_list [$iterm getBBox]]
            set top_center [center $top_box]
            check [expr {$box eq $top_box}] [format "%s/%s computed at (%s %s), in the top at (%s %s)" $inst_name $name \
                {*}[lmap value $computed {um $value}] {*}[lmap value $top_center {um $value}]]
            dict set positions $inst_name $name $computed

            # instance pin on a track of the top
            set layer [dict get $pin layer]
            set found [track_offset $grids $layer $top_center]
            if {![check [expr {$found ne ""}] "$inst_name/$name: the top has no tracks on $layer"]} continue
            lassign $found axis distance
            check [expr {$distance == 0}] [format "%s/%s on %s at %s %s is %.4f um off the top's %s tracks" $inst_name $name \
                $layer $axis [um [lindex $top_center [expr {$axis eq "x" ? 0 : 1}]]] $distance $layer]
        }
    }

    # partition table
    set rows {}
    dict for {name pin} $part_pins {
        set row [list $name [dict get $pin direction] [dict get $pin edge] [dict get $pin layer] [um [dict get $pin offset]]]
        foreach {inst_name orientation} $::placements {
            if {[dict exists $positions $inst_name $name]} {
                lappend row {*}[lmap value [dict get $positions $inst_name $name] {um $value}]
            } else {
                lappend row {} {}
            }
        }
        lappend rows [list [dict get $::edge_order [dict get $pin edge]] [dict get $pin offset] $row]
    }
    set rows [lsort -integer -index 0 [lsort -integer -index 1 $rows]]
    write_table $out_dir/psc_part_pins.csv \
        [list "offset_um: along the edge from the partition's south-east corner, which faces the die centre in R0" \
             "x and y: pin centre in the die, in um; [join $placed_comment {, }]"] \
        {pin direction edge layer offset_um u_part0_x u_part0_y u_part1_x u_part1_y u_part2_x u_part2_y u_part3_x u_part3_y} \
        [lmap entry $rows {lindex $entry 2}]

    # top's own pins: on the edge of their interface and on a track of their layer
    lassign [box_list [$block getDieArea]] left bottom
    set top_rows {}
    dict for {name pin} [signal_pins $block psc_top] {
        set interface ""
        foreach {pattern entry} $::top_interfaces {
            if {[string match $pattern $name]} {
                lassign $entry interface planned
                break
            }
        }
        if {![check [expr {$interface ne ""}] "psc_top/$name belongs to no interface of the plan"]} continue
        set edge [dict get $pin edge]
        set layer [dict get $pin layer]
        check [expr {$planned eq "any" || $edge eq $planned}] "psc_top/$name ($interface) is on the $edge edge, not the $planned"
        set pin_center [center [dict get $pin box]]
        set found [track_offset $grids $layer $pin_center]
        if {[check [expr {$found ne ""}] "psc_top/$name: the top has no tracks on $layer"]} {
            lassign $found axis distance
            check [expr {$distance == 0}] [format "psc_top/%s on %s at %s %s is %.4f um off the top's %s tracks" $name $layer \
                $axis [um [lindex $pin_center [expr {$axis eq "x" ? 0 : 1}]]] $distance $layer]
        }

        # offset from the die's south-west corner
        lassign $pin_center x y
        set offset [expr {$edge in {north south} ? $x - 2 * $left : $y - 2 * $bottom}]
        lappend top_rows [list [dict get $::edge_order $edge] $layer $offset \
            [list $name [dict get $pin direction] $interface $edge $layer [um $offset] [um $x] [um $y]]]
    }
    set top_rows [lsort -integer -index 0 [lsort -index 1 [lsort -integer -index 2 $top_rows]]]
    write_table $out_dir/psc_top_pins.csv \
        [list "offset_um: along the edge from the die's south-west corner; x and y: pin centre in the die, in um"] \
        {pin direction interface edge layer offset_um x y} [lmap entry $top_rows {lindex $entry 3}]

    # counts by edge and layer
    set counts {}
    dict for {name pin} $part_pins { dict incr counts "psc_part [dict get $pin edge] [dict get $pin layer]" }
    foreach entry $top_rows { dict incr counts "psc_top [lindex $entry 3 3] [lindex $entry 3 4]" }
    dict for {key count} $counts { puts [format "pins %-22s %4d" $key $count] }

    return [list [dict size $part_pins] [llength $top_rows]]
}

if {[catch {run} result]} {
    fail "stopped: $result"
}
if {$failures} {
    puts "pin table: FAIL: $failures failures in $checks checks"
    exit 1
}
lassign $result part_count top_count
puts "pin table: PASS: $part_count partition pins in 4 placements, $top_count top pins, $checks checks"
exit 0
