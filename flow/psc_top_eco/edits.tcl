# change list, read as nested dicts and lists
proc read_change_list {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    set tokens [regexp -all -inline {"(?:[^"\\]|\\.)*"|-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?|true|false|null|[][{}:,]|[^][{}:,\s"]+} $text]
    set position 0
    set value [json_value $tokens position $path]
    if {$position != [llength $tokens]} { error "$path: unparsed text after the change list: [lindex $tokens $position]" }
    return $value
}

proc json_value {tokens position_name path} {
    upvar $position_name position
    set token [lindex $tokens $position]
    incr position
    switch -- $token {
        "\{" {
            set object {}
            if {[lindex $tokens $position] eq "\}"} {
                incr position
                return $object
            }
            while 1 {
                set key [lindex $tokens $position]
                if {[string index $key 0] ne "\"" || [lindex $tokens [incr position]] ne ":"} {
                    error "$path: a key and a colon expected at token $position, found $key"
                }
                incr position
                dict set object [json_string $key] [json_value $tokens position $path]
                set separator [lindex $tokens $position]
                incr position
                if {$separator eq "\}"} { return $object }
                if {$separator ne ","} { error "$path: a comma or a closing brace expected after $key, found $separator" }
            }
        }
        "\[" {
            set items {}
            if {[lindex $tokens $position] eq "\]"} {
                incr position
                return $items
            }
            while 1 {
                lappend items [json_value $tokens position $path]
                set separator [lindex $tokens $position]
                incr position
                if {$separator eq "\]"} { return $items }
                if {$separator ne ","} { error "$path: a comma or a closing bracket expected, found $separator" }
            }
        }
        true { return 1 }
        false { return 0 }
        null { return "" }
    }
    if {[string index $token 0] eq "\""} { return [json_string $token] }
    if {[string is double -strict $token]} { return $token }
    error "$path: unexpected text $token"
}

# JSON escapes are Tcl's own where brackets and dollars stay as they are
proc json_string {token} {
    return [subst -nocommands -novariables [string range $token 1 end-1]]
}

# The change list names instances as the netlist writes them, while the database keeps the
# brackets of a flattened name escaped, as its netlist reader stored them.
proc database_name {name} {
    if {[string first "\\\[" $name] >= 0} { return $name }
    return [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
}

proc find_inst {name} {
    set block [ord::get_db_block]
    foreach candidate [list [database_name $name] $name] {
        set inst [$block findInst $candidate]
        if {$inst ne "NULL"} { return $inst }
    }
    error "the change list names an instance $name that the database lacks"
}

proc find_iterm {inst_name pin} {
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} { error "the change list names a pin $pin that $inst_name lacks" }
    return $iterm
}

proc find_bterm {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "the change list names a port $name that the design lacks" }
    return $bterm
}

# A new net takes its name from the change list, or that name behind eco_ where synthesis of
# the new netlist gave it a name that the database already holds.
proc new_net {key} {
    set block [ord::get_db_block]
    set name [database_name $key]
    if {[$block findNet $name] ne "NULL"} { set name eco_$name }
    if {[$block findNet $name] ne "NULL"} { error "the change list's net $key is taken in the database, also with eco_ before it" }
    return [odb::dbNet_create $block $name]
}

proc signal_iterms {inst} {
    lmap iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set iterm
    }
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc bterm_center {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# cells of the clock trees: buffers, inverters, clock gates and dummy loads from the clock ports
# down to the clock pins
proc clock_tree_cells {ports} {
    set block [ord::get_db_block]
    set cells {}
    set queue [lmap port $ports { [$block findBTerm $port] getNet }]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[dict exists $cells [$inst getName]] || [$master isBlock]} continue
            if {[$master isSequential] && ![string match ICG* [$master getName]]} continue
            dict set cells [$inst getName] 1
            foreach output [signal_iterms $inst] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
            }
        }
    }
    return $cells
}

# cells with no output, such as antenna diodes
proc pin_only {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} { return 0 }
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] in {OUTPUT INOUT}} { return 0 }
    }
    return 1
}

proc removable {inst kept} {
    set master [$inst getMaster]
    if {[dict exists $kept [$inst getName]] || [$inst isDoNotTouch]} { return 0 }
    if {[$master isBlock] || [$master isSequential] || [regexp {^(ICG|TAPCELL|FILLER)} [$master getName]]} { return 0 }
    return [expr {![pin_only $inst]}]
}

proc live_loads {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![pin_only [$iterm getInst]]} { incr loads }
    }
    return $loads
}

# Logic that drives nothing after the edits is taken out, back from the given nets, cell by cell,
# with the diodes on its dead nets. Registers, clock gates, macros, partitions, taps, the cells of
# the clock trees (kept) and held cells stay, and so does every net with a port. Returns the cells
# and nets removed.
proc remove_dead_logic {nets kept} {
    set block [ord::get_db_block]
    set cells {}
    set net_names {}
    set queue [lmap net $nets { $net getName }]
    while {[llength $queue]} {
        set queue [lassign $queue name]
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial] || [live_loads $net]} continue
        set dead_nets [list $net]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver ne ""} {
            if {![removable $driver $kept]} continue
            set dead_nets {}
            set inputs {}
            foreach iterm [signal_iterms $driver] {
                set other [$iterm getNet]
                if {$other eq "NULL"} continue
                if {[$iterm isOutputSignal]} {
                    lappend dead_nets $other
                } else {
                    lappend inputs [$other getName]
                }
            }
            if {[lsearch -not -exact [lmap other $dead_nets { live_loads $other }] 0] >= 0} continue
            lappend cells [list [$driver getName] [[$driver getMaster] getName]]
            odb::dbInst_destroy $driver
            lappend queue {*}$inputs
        }
        foreach dead $dead_nets {
            foreach iterm [$dead getITerms] {
                set inst [$iterm getInst]
                if {[pin_only $inst] && ![$inst isDoNotTouch]} {
                    lappend cells [list [$inst getName] [[$inst getMaster] getName]]
                    odb::dbInst_destroy $inst
                }
            }
            if {![llength [$dead getITerms]] && ![llength [$dead getBTerms]]} {
                lappend net_names [$dead getName]
                odb::dbNet_destroy $dead
            }
        }
    }
    return [list $cells $net_names]
}

# each net by its pins, their cells and places, so that the nets that an edit touches are found
proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set list {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend list [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                [$inst getLocation] [$inst getOrient]]
        }
        dict set pins [$net getName] [lsort $list]
    }
    return $pins
}

# each routed net by the length, the entries and the shapes of its wire
proc wire_states {} {
    set states {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            dict set states [$net getName] {}
        } else {
            dict set states [$net getName] [list [$wire getLength] [$wire length] [$wire count]]
        }
    }
    return $states
}

proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $states
}

# legalization of the new cells beside the locked released ones, which must not move
proc legalize_new_cells {released} {
    set block [ord::get_db_block]
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $released [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set failed [catch { detailed_placement } message]
    foreach inst $locked { $inst setPlacementStatus PLACED }
    if {$failed} { error "the new cells found no legal place beside the locked released cells: $message" }
    check_placement -verbose

    set moved {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $released $name]} continue
        lassign [dict get $released $name] master location orient
        if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
            lappend moved "$name from $location $orient to [$inst getLocation] [$inst getOrient]"
        }
    }
    if {[llength $moved]} { error "[llength $moved] released cells moved: [join [lrange $moved 0 9] {; }]" }
}

# Repairs change only the new nets and those that the change touched, and leave the released
# cells, the other released nets and the clock nets as they are, so that masters, places and the
# clock trees stay. Otherwise the electrical repair would also buffer hundreds of released nets
# into the partitions for sharper edges that no limit asks for.
proc hold_released {released clock_cells free_nets} {
    set block [ord::get_db_block]
    set free {}
    foreach name $free_nets { dict set free $name 1 }
    set clock_nets {}
    foreach name [dict keys $clock_cells] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        foreach iterm [signal_iterms $inst] {
            if {[$iterm getNet] ne "NULL"} { dict set clock_nets [[$iterm getNet] getName] 1 }
        }
    }
    set held {}
    foreach inst [$block getInsts] {
        if {[dict exists $released [$inst getName]] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
    }
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net isDoNotTouch]} continue
        if {[dict exists $free [$net getName]] && ![dict exists $clock_nets [$net getName]]} continue
        $net setDoNotTouch 1
        lappend held $net
    }
    return $held
}

proc release_held {held} {
    foreach object $held { $object setDoNotTouch 0 }
}

# The nets whose pins changed or moved since the snapshot lose their wires and are routed
# again. The detailed router may still move the wires of other nets to make way, clock nets
# too, whatever their dont-touch marks say. Returns the nets and the router's violation count.
proc route_touched_nets {pins_before report} {
    set block [ord::get_db_block]
    set touched {}
    dict for {name list} [net_pins] {
        if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $list} continue
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        lappend touched $name
    }
    puts "nets routed again: [llength $touched]"
    global_route -end_incremental

    set bottom_layer [lindex [split $::signal_layers -] 0]
    set top_layer [lindex [split $::signal_layers -] 1]
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -output_drc $report -verbose 1
    return [list $touched [route_violations $report]]
}

# extraction for timing, with the layout tool's coupling setting where it has one
proc extract_routed {} {
    if {[llength [info commands extract_for_timing]]} {
        extract_for_timing -ext_model_file $::platform_dir/rcx_patterns.rules
    } else {
        extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    }
}

proc worst_slack {side} {
    set worst ""
    foreach path [find_timing_paths -path_delay $side -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

# clock arrival at every register clock pin, the latest over the scenes and the earliest
proc clock_arrivals {} {
    set arrivals {}
    foreach pin [all_registers -clock_pins] {
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {[string is double -strict $late] && [string is double -strict $early]} {
            dict set arrivals [get_full_name $pin] [list $late $early]
        }
    }
    return $arrivals
}

proc limit_violations {} {
    with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout -violators }
    return [regexp -all {\(VIOLATED\)} $limits]
}

# The leaves of the tree below a clock net: the nets that reach flop clock pins through buffers
# and an even number of inverters, each with its flops. A clock gate below starts a tree of its
# own and is not passed.
proc clock_leaves {net} {
    set leaves {}
    set queue [list $net 0]
    while {[llength $queue]} {
        set queue [lassign $queue net inverted]
        set flops {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
                set output [$inst findITerm Y]
                if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
                lappend queue [$output getNet] [expr {$inverted ^ [string match *INV* [$master getName]]}]
            } elseif {[$master isSequential] && ![string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend flops $inst
            }
        }
        if {[llength $flops] && !$inverted} { lappend leaves $net $flops }
    }
    return $leaves
}

# The nearest leaf to a place that has room for another new flop, with the distance to the
# nearest of its flops or its driver in microns, and that point. A leaf takes new flops up to a
# share of its own flops, at least one (taken counts them by leaf).
proc nearest_leaf {x y leaves taken share} {
    set best ""
    foreach {leaf flops} $leaves {
        set room [expr {max(1, int(ceil($share * [llength $flops])))}]
        if {[dict exists $taken [$leaf getName]] && [dict get $taken [$leaf getName]] >= $room} continue
        set points [lmap flop $flops { center $flop }]
        foreach iterm [$leaf getITerms] {
            if {[$iterm isOutputSignal]} { lappend points [center [$iterm getInst]] }
        }
        foreach point $points {
            set distance [microns [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]]
            if {$best eq "" || $distance < [lindex $best 1]} { set best [list $leaf $distance $point] }
        }
    }
    return $best
}

# the clock port at the root of a clock net, up through buffers, inverters and clock gates
proc clock_root {net} {
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} {
            set bterms [$net getBTerms]
            if {![llength $bterms]} { error "clock net [$net getName] has no driver" }
            return [[lindex $bterms 0] getName]
        }
        set master_name [[$driver getMaster] getName]
        if {[string match ICG* $master_name]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV)} $master_name]} {
            set net [[$driver findITerm A] getNet]
        } else {
            error "clock net [$net getName] is driven by [$driver getName] ($master_name)"
        }
    }
}

# The scan path from a net to the next stage: the input pins of the buffers, delay cells and
# inverters on the way, then the pin of the stage itself, a scan flop's SI, a partition's scan
# input or a scan output port. Returns the kind of the stage and the pins.
proc scan_path {net} {
    set found {}
    set through {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master_name] && $pin eq "SI"} {
            lappend found [list flop $iterm]
        } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
            lappend found [list part $iterm]
        } elseif {[regexp {^(INV|CKINV|BUF|HB)} $master_name]} {
            lappend through $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { lappend found [list port $bterm] }
    }
    if {[llength $found] > 1} { error "net [$net getName] reaches [llength $found] scan stages" }
    if {[llength $found] == 1} {
        lassign [lindex $found 0] kind pin
        return [list $kind [list $pin]]
    }
    foreach iterm $through {
        set output [[$iterm getInst] findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        set rest [scan_path [$output getNet]]
        if {$rest ne ""} {
            lassign $rest kind pins
            return [list $kind [linsert $pins 0 $iterm]]
        }
    }
    return ""
}
