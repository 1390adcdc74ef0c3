proc fail {message} {
    puts "hold census: FAIL: $message"
    exit 1
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
    return $::env($name)
}

set level [setting HOLD_LEVEL]
set odb [setting HOLD_ODB]
set spef [setting HOLD_SPEF]
set placed_def [setting HOLD_PLACED_DEF]
set table_file [setting HOLD_TABLE]
set stages [setting HOLD_STAGES]
foreach file [list $odb $spef $placed_def [setting HOLD_SETUP] {*}[dict values $stages]] {
    if {![file isfile $file]} { fail "missing input $file" }
}
file mkdir [file dirname $table_file]
file delete -force $table_file

source [setting HOLD_SETUP]
read_stage $odb
set block [ord::get_db_block]

proc plain {name} { string map {\\ {}} $name }

proc add_count {array_name key amount} {
    upvar #0 $array_name table
    if {![info exists table($key)]} { set table($key) 0 }
    incr table($key) $amount
}

# names of the cells of a DEF file
proc def_cells {file array_name} {
    upvar #0 $array_name names
    set channel [open $file]
    set inside 0
    set count 0
    while {[gets $channel line] >= 0} {
        if {[string match "COMPONENTS *" $line]} { set inside 1; continue }
        if {[string match "END COMPONENTS*" $line]} break
        if {$inside && [regexp {^\s*-\s+(\S+)\s+\S+} $line -> name]} {
            set names([plain $name]) 1
            incr count
        }
    }
    close $channel
    if {$count == 0} { fail "no cells in $file" }
}

# cells of the stitched placement, before the clock tree and every repair
def_cells $placed_def placed

# Hold cells are the buffers that the hold repair names hold<n>, or hold_input<n> in the
# partition's routed ECO. Every other cell added since the stitched placement must carry the name
# of another step, so that a hold cell under a strange name stops the census.
set hold_pattern {^hold(_input)?[0-9]*$}
# A functional ECO adds copies of synthesized logic under the prefix eco_, and new registers
# under the names that synthesis gives registers. Spare cells carry the names of their clusters.
set spare_name {^spare_c[0-9][0-9]_}
set added_patterns [list \
    {^clkbuf_} {\.clock_buffer[0-9]+$} {^port_} {^input[0-9]+$} {^output[0-9]+$} \
    {^rebuffer[0-9]+$} {^load_slew[0-9]+$} {^max_length[0-9]+$} {^remap[0-9]+$} \
    {^eco__[0-9]+_$} {\$_[A-Z0-9_]*DFF[A-Z0-9_]*_$} $spare_name]
set hold_cells {}
set added 0
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[regexp $hold_pattern $name]} {
        if {[info exists placed($name)]} { fail "hold cell $name was in the stitched placement already" }
        if {![regexp {^(BUF|HB)} $master_name]} { fail "hold cell $name is a $master_name, not a buffer or delay cell" }
        lappend hold_cells $inst
        continue
    }
    if {[info exists placed($name)]} continue
    incr added
    if {[regexp {^(FILLER|TAPCELL|DECAP|TIE)} $master_name]} continue
    set known 0
    foreach pattern $added_patterns { if {[regexp $pattern $name]} { set known 1 } }
    if {!$known} { fail "cell $name ($master_name) was added after the stitched placement under a name of no known step" }
}
if {![llength $hold_cells]} { fail "no hold cells in $odb" }
foreach inst $hold_cells { set is_hold([plain [$inst getName]]) 1 }

# timing on the extracted wires in every mode and corner
read_constraints
read_spef $spef
read_constraints_after_tree
set scenes [lmap scene [sta::scenes] { $scene name }]

# class of an input pin where a timing path can end; logic for the inputs of combinational cells
proc pin_class {inst pin} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        if {[$master getName] eq "psc_part"} { return "partition input" }
        return "macro input"
    }
    if {[$master findMTerm GCLK] ne "NULL"} {
        switch -- $pin {
            ENA { return "clock gate enable" }
            SE { return "clock gate scan enable" }
        }
        return ""
    }
    if {[$master isSequential]} {
        switch -- $pin {
            SI { return "scan input" }
            D { return "flop data input" }
            SE { return "scan enable" }
        }
        return ""
    }
    return logic
}

# pins where the chain of hold cells through a cell ends, following only hold cells
proc chain_ends {inst} {
    set name [plain [$inst getName]]
    if {[info exists ::ends($name)]} {
        if {$::ends($name) eq "walking"} { fail "hold cells loop through $name" }
        return $::ends($name)
    }
    set ::ends($name) walking
    set found {}
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} { fail "hold cell $name drives no net" }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list [$bterm getName] "output port"] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        set load_name [plain [$load getName]]
        if {[info exists ::is_hold($load_name)]} {
            lappend found {*}[chain_ends $load]
            continue
        }
        set pin [[$iterm getMTerm] getName]
        set class [pin_class $load $pin]
        if {$class eq ""} { fail "hold cell $name ends at $load_name/$pin of no known class" }
        lappend found [list $load_name/$pin $class]
    }
    if {![llength $found]} { fail "hold cell $name feeds nothing" }
    set ::ends($name) [lsort -unique $found]
    return $::ends($name)
}

# first hold cell of the chain that a cell belongs to
proc chain_head {inst} {
    for {set depth 0} {$depth < 1000} {incr depth} {
        set driver ""
        foreach iterm [[[$inst findITerm A] getNet] getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![info exists ::is_hold([plain [$driver getName]])]} { return [plain [$inst getName]] }
        set inst $driver
    }
    fail "no head found for the chain through [$inst getName]"
}

# Structural class, read where the chain ends: a cell whose chain reaches the input of a logic
# cell is counted as ending on logic, the rest by the one class of their end pins.
foreach inst $hold_cells {
    set name [plain [$inst getName]]
    set classes [lsort -unique [lmap end [chain_ends $inst] { lindex $end 1 }]]
    if {"logic" in $classes} {
        set structural($name) "logic ahead of the endpoint"
    } elseif {[llength $classes] == 1} {
        set structural($name) [lindex $classes 0]
    } else {
        set structural($name) "several end classes"
    }
    set head($name) [chain_head $inst]
}

# the stage that added each hold cell, the first whose layout holds it
foreach {stage file} $stages { def_cells $file stage_cells_$stage }
foreach inst $hold_cells {
    set name [plain [$inst getName]]
    foreach {stage file} $stages {
        if {[info exists stage_cells_${stage}($name)]} {
            set stage_of($name) $stage
            break
        }
    }
    if {![info exists stage_of($name)]} { fail "hold cell $name is in none of the stages [dict keys $stages]" }
}

# clock pin of a register, clock gate or macro
proc clock_iterm {inst} {
    foreach pin {CLK clk} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} { return $iterm }
    }
    fail "[$inst getName] has no clock pin"
}

# Walk up the clock tree from a clock pin through buffers and clock gates to the clock port. Any
# other driver stops the census, because the relations below would then mean nothing.
proc clock_path {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { fail "clock pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is unconnected" }
    set leaf [$net getName]
    if {[info exists ::clock_paths($leaf)]} { return $::clock_paths($leaf) }
    set gates {}
    for {set depth 0} {$depth < 100} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            set ::clock_paths($leaf) [list $leaf $gates [[lindex $ports 0] getName]]
            return $::clock_paths($leaf)
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq ""} { fail "clock net [$net getName] has no driver" }
        set master [$driver getMaster]
        if {[$master findMTerm GCLK] ne "NULL"} {
            lappend gates [plain [$driver getName]]
            set net [[$driver findITerm CLK] getNet]
        } elseif {[string match BUF* [$master getName]]} {
            set net [[$driver findITerm A] getNet]
        } else {
            fail "the clock of $leaf passes through [$driver getName] ([$master getName]), which the census does not follow"
        }
    }
    fail "the clock tree above $leaf is deeper than 100 cells"
}

proc db_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { set inst [sta::sta_to_db_inst [get_cells $name]] }
    if {$inst eq "NULL"} { fail "no instance $name" }
    return $inst
}

# launch and capture registers or clock gates by their place in the clock tree
proc clock_relation {launch capture} {
    lassign [clock_path [clock_iterm $launch]] launch_leaf launch_gates launch_root
    lassign [clock_path [clock_iterm $capture]] capture_leaf capture_gates capture_root
    if {$launch_root ne $capture_root} { return "across clocks" }
    if {$launch_leaf eq $capture_leaf} { return "same leaf" }
    set launch_gate [lindex $launch_gates 0]
    set capture_gate [lindex $capture_gates 0]
    if {$launch_gate eq "" && $capture_gate eq ""} { return "ungated, different leaves" }
    if {$launch_gate eq $capture_gate} { return "same gate" }
    if {$launch_gate eq ""} { return "ungated to gated" }
    if {$capture_gate eq ""} { return "gated to ungated" }
    return "across gates"
}

proc relation {path} {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    if {[get_property $start is_port]} { return "from an input port" }
    set launch [db_inst [get_full_name [get_property $start instance]]]
    set launch_master [$launch getMaster]
    if {[get_property $end is_port]} { return "to an output port" }
    set capture [db_inst [get_full_name [get_property $end instance]]]
    set capture_master [$capture getMaster]
    if {[$launch_master getName] eq "psc_part" || [$capture_master getName] eq "psc_part"} { return "across levels" }
    if {[$capture_master isBlock]} { return "to a macro" }
    if {[$launch_master isBlock]} { return "from a macro" }
    clock_relation $launch $capture
}

proc endpoint_class {path} {
    set end [get_property $path endpoint]
    if {[get_property $end is_port]} { return "output port" }
    set name [get_full_name $end]
    set inst [db_inst [get_full_name [get_property $end instance]]]
    set class [pin_class $inst [lindex [split $name /] end]]
    if {$class eq "" || $class eq "logic"} { fail "a hold path ends at $name, of no known class" }
    return $class
}

# worst hold path through a pin over every scene, with its scene
proc worst_hold_path {pin} {
    set worst ""
    set worst_scene ""
    foreach scene $::scenes {
        foreach path [find_timing_paths -path_delay min -through $pin -scenes $scene -group_path_count 1] {
            if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
                set worst $path
                set worst_scene $scene
            }
        }
    }
    return [list $worst $worst_scene]
}

# Each hold cell is classified by the worst hold path through it: its endpoint, and the place of
# its launch and capture in the clock tree.
set endpoint_objects {}
set hold_pins_of {}
foreach inst $hold_cells {
    set name [plain [$inst getName]]
    lassign [worst_hold_path [get_pins $name/Y]] path scene
    if {$path eq ""} { fail "hold cell $name lies on no timed path" }
    set end [get_property $path endpoint]
    set endpoint [get_full_name $end]
    set start [get_property $path startpoint]
    set class($name) [endpoint_class $path]
    set relation($name) [relation $path]
    set endpoint_of($name) $endpoint
    set source_of($name) [expr {[get_property $start is_port] ? [get_full_name $start] : [get_full_name [get_property $start instance]]}]
    dict set endpoint_objects $endpoint $end
    dict lappend hold_pins_of $endpoint [get_pins $name/Y]

    # the worst path ends at one of the pins of its chain, unless logic lies between
    set end_pins [lmap end [chain_ends $inst] { lindex $end 0 }]
    if {$structural($name) ne "logic ahead of the endpoint" && $endpoint ni $end_pins} {
        fail "the worst hold path through $name ends at $endpoint, which its chain does not reach"
    }
}

# delay of the hold cells on a path, each with its output wire
proc hold_delay {path} {
    set points [get_property $path points]
    set delay 0.0
    set cells 0
    for {set i 0} {$i < [llength $points] - 2} {incr i} {
        if {[regexp {^(.*)/A$} [get_full_name [get_property [lindex $points $i] pin]] -> cell] && [info exists ::is_hold($cell)]} {
            set delay [expr {$delay + [get_property [lindex $points [expr {$i + 2}]] arrival] - [get_property [lindex $points $i] arrival]}]
            incr cells
        }
    }
    list $delay $cells
}

# Early clock arrival at a launch register in a scene, which a setup path into the register
# gives as its capture clock delay.
proc launch_clock_arrival {inst scene} {
    set key [get_full_name $inst],$scene
    if {[info exists ::launch_arrival($key)]} { return $::launch_arrival($key) }
    set arrival ""
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        if {[lindex [split [get_full_name $pin] /] end] ni {D SI}} continue
        set path [lindex [find_timing_paths -path_delay max -to $pin -scenes $scene] 0]
        if {$path ne ""} {
            set arrival [expr {[$path target_clk_delay] * 1e12}]
            break
        }
    }
    set ::launch_arrival($key) $arrival
    return $arrival
}

# Figures of each endpoint, from its worst hold path through its hold cells: the capture clock
# less the launch clock with the reconvergence credit (skew), uncertainty, library hold time, the
# data path without the hold cells, and their delay. An input port launches when its data
# reaches the pin. Without its hold cells the endpoint would keep its slack less their delay on
# that path, or the slack of its worst path if that passes none, in every scene. This leaves out
# the lighter load on the driver, so it is an estimate.
foreach {endpoint end} $endpoint_objects {
    set through [dict get $hold_pins_of $endpoint]
    set worst ""
    set unpadded ""
    foreach scene $scenes {
        set path [lindex [find_timing_paths -path_delay min -through $through -to $end -scenes $scene] 0]
        if {$path eq ""} continue
        lassign [hold_delay $path] delay cells
        set any [lindex [find_timing_paths -path_delay min -to $end -scenes $scene] 0]
        set without [expr {min([get_property $any slack], [get_property $path slack] - $delay)}]
        if {$unpadded eq "" || $without < $unpadded} { set unpadded $without }
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
            set worst_scene $scene
            set worst_delay $delay
        }
    }
    if {$worst eq ""} { fail "no hold path through the hold cells of $endpoint" }

    set setup ""
    foreach scene $scenes {
        set path [lindex [find_timing_paths -path_delay max -to $end -scenes $scene] 0]
        if {$path ne "" && ($setup eq "" || [get_property $path slack] < $setup)} { set setup [get_property $path slack] }
    }

    set capture [expr {[$worst target_clk_arrival] * 1e12}]
    set crpr [expr {[$worst check_crpr] * 1e12}]
    set library_hold [expr {[$worst margin] * 1e12}]
    set uncertainty [expr {[get_property $worst required] - $capture - $crpr - $library_hold}]
    set start [get_property $worst startpoint]
    set launch ""
    if {[get_property $start is_port]} {
        set launch [get_property [lindex [get_property $worst points] 0] arrival]
    } else {
        set start_inst [get_property $start instance]
        if {[get_property $start_inst is_sequential] && ![get_property $start_inst is_macro]} {
            set launch [launch_clock_arrival $start_inst $worst_scene]
        }
    }
    set skew ""
    set data ""
    if {$launch ne ""} {
        set skew [expr {$capture + $crpr - $launch}]
        set data [expr {[get_property $worst arrival] - $launch - $worst_delay}]
    }
    dict set figures $endpoint [dict create scene $worst_scene skew $skew uncertainty $uncertainty library_hold $library_hold \
        data $data delay $worst_delay slack [get_property $worst slack] setup $setup unpadded $unpadded]
}

# Every scan connection, with hold cells or without, by the relation of its two registers: the
# register or port that drives each scan input, through hold cells and buffers. Spare flops, whose
# scan inputs are tied, are in no chain.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master findMTerm GCLK] ne "NULL"} continue
    if {[regexp $spare_name [plain [$inst getName]]]} continue
    set iterm [$inst findITerm SI]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} { fail "scan input [plain [$inst getName]]/SI is unconnected" }
    set cells 0
    set kind ""
    for {set depth 0} {$depth < 1000 && $kind eq ""} {incr depth} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq ""} {
            if {![llength [$net getBTerms]]} { fail "scan input of [plain [$inst getName]] has no driver" }
            set kind "from an input port"
        } elseif {[[$driver getMaster] isBlock]} {
            set kind "across levels"
        } elseif {[[$driver getMaster] isSequential]} {
            set kind [clock_relation $driver $inst]
        } elseif {[regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
            if {[info exists is_hold([plain [$driver getName]])]} { incr cells }
            set net [[$driver findITerm A] getNet]
        } else {
            fail "scan input of [plain [$inst getName]] is driven through [plain [$driver getName]], which the census does not follow"
        }
    }
    if {$kind eq ""} { fail "no register found ahead of the scan input of [plain [$inst getName]]" }
    add_count scan_connections $kind 1
    if {$cells} {
        add_count scan_padded $kind 1
        add_count scan_cells $kind $cells
    }
}

# tables
proc unique_count {dictionary key} {
    if {![dict exists $dictionary $key]} { return 0 }
    llength [lsort -unique [dict get $dictionary $key]]
}

proc mean {values} {
    set values [lsearch -all -inline -not -exact $values ""]
    if {![llength $values]} { return "-" }
    format %.1f [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}

proc least {values} {
    set values [lsearch -all -inline -not -exact $values ""]
    if {![llength $values]} { return "-" }
    format %.1f [tcl::mathfunc::min {*}$values]
}

proc column {endpoints field} {
    lmap endpoint $endpoints { dict get $::figures $endpoint $field }
}

set area 0.0
foreach inst $hold_cells {
    set name [plain [$inst getName]]
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    add_count cells_by_class $class($name) 1
    add_count cells_by_relation $relation($name) 1
    add_count cells_by_pair "$class($name)|$relation($name)" 1
    add_count cells_by_structure $structural($name) 1
    add_count cells_by_master [$master getName] 1
    dict lappend endpoints_by_class $class($name) $endpoint_of($name)
    dict lappend endpoints_by_relation $relation($name) $endpoint_of($name)
    dict lappend endpoints_by_pair "$class($name)|$relation($name)" $endpoint_of($name)
    set group [regsub -all {\[[0-9]+\]} $source_of($name) {[*]}]
    add_count cells_by_source $group 1
    dict lappend endpoints_by_source $group $endpoint_of($name)
    dict lappend classes_by_source $group "$class($name), $relation($name)"
    set chains($head($name)) 1
}
set total [llength $hold_cells]
set endpoint_total [dict size $endpoint_objects]

# standard cells and their area, taps, fill, spare cells and macros aside
set cell_count 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} continue
    if {[regexp $spare_name [plain [$inst getName]]]} continue
    incr cell_count
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
}
set dbu [$block getDbUnitsPerMicron]
set area [expr {$area / ($dbu * $dbu)}]
set cell_area [expr {$cell_area / ($dbu * $dbu)}]

set class_order {"scan input" "flop data input" "macro input" "partition input" "clock gate enable"
    "clock gate scan enable" "scan enable" "output port"}
set relation_order {"same leaf" "same gate" "across gates" "ungated to gated" "gated to ungated"
    "ungated, different leaves" "from an input port" "to a macro" "from a macro" "to an output port"
    "across levels" "across clocks"}
foreach item [array names cells_by_class] { if {$item ni $class_order} { fail "class $item has no place in the table" } }
foreach item [array names cells_by_relation] { if {$item ni $relation_order} { fail "relation $item has no place in the table" } }
set classes [lmap item $class_order { if {![info exists cells_by_class($item)]} continue; set item }]
set relations [lmap item $relation_order { if {![info exists cells_by_relation($item)]} continue; set item }]

set lines {}
lappend lines "hold census of $level in $odb"
lappend lines [format "hold cells %d of %d standard cells (%.1f%%), %.1f of %.1f um2 (%.1f%%), in %d chains to %d endpoints" \
    $total $cell_count [expr {100.0 * $total / $cell_count}] $area $cell_area [expr {100.0 * $area / $cell_area}] \
    [array size chains] $endpoint_total]
lappend lines [join [lmap master [lsort [array names cells_by_master]] { format "%s %d" $master $cells_by_master($master) }] ", "]
lappend lines "cells added since the stitched placement, fill included: $added"

# by endpoint class
lappend lines "" "by endpoint class, in ps, mean over the endpoints of their worst hold path (setup: least slack)"
set format "%-24s %6s %9s %7s %7s %7s %8s %7s %10s %7s %7s %8s"
lappend lines [format $format class cells endpoints "per end" skew uncert "lib hold" data "hold cells" slack setup "total ns"]
foreach item $classes {
    set class_ends [lsort -unique [dict get $endpoints_by_class $item]]
    lappend lines [format $format $item $cells_by_class($item) [llength $class_ends] \
        [format %.2f [expr {$cells_by_class($item) / double([llength $class_ends])}]] \
        [mean [column $class_ends skew]] [mean [column $class_ends uncertainty]] [mean [column $class_ends library_hold]] \
        [mean [column $class_ends data]] [mean [column $class_ends delay]] [mean [column $class_ends slack]] \
        [least [column $class_ends setup]] [format %.2f [expr {[tcl::mathop::+ 0.0 {*}[column $class_ends delay]] / 1000.0}]]]
}
lappend lines [format $format total $total $endpoint_total "" "" "" "" "" "" [least [column [dict keys $figures] slack]] \
    [least [column [dict keys $figures] setup]] [format %.2f [expr {[tcl::mathop::+ 0.0 {*}[column [dict keys $figures] delay]] / 1000.0}]]]

# what each endpoint would keep without its hold cells
set bins {"below -40" -1e9 -40 "-40 to -30" -40 -30 "-30 to -20" -30 -20 "-20 to -10" -20 -10 "-10 to 0" -10 0
    "0 to 4" 0 4 "4 to 8" 4 8 "8 and more" 8 1e9}
lappend lines "" "cells (endpoints) by the hold slack that each endpoint would keep without its hold cells, in ps"
set line [format "%-26s" ""]
foreach {label low high} $bins { append line [format " %12s" $label] }
lappend lines $line
foreach {kind items} [list class $classes relation $relations] {
    if {$kind eq "relation"} { lappend lines "" }
    foreach item $items {
        set line [format "%-26s" $item]
        foreach {label low high} $bins {
            set bin_ends {}
            set bin_cells 0
            foreach inst $hold_cells {
                set name [plain [$inst getName]]
                if {[set ${kind}($name)] ne $item} continue
                set unpadded [dict get $figures $endpoint_of($name) unpadded]
                if {$unpadded >= $low && $unpadded < $high} {
                    incr bin_cells
                    lappend bin_ends $endpoint_of($name)
                }
            }
            append line [format " %12s" "$bin_cells ([llength [lsort -unique $bin_ends]])"]
        }
        lappend lines $line
    }
}

# stage that added the cells
lappend lines "" "cells by the stage that added them and the slack their endpoints would keep without hold cells"
set line [format "%-32s" ""]
foreach {label low high} $bins { append line [format " %10s" $label] }
lappend lines $line
foreach stage [dict keys $stages] {
    foreach item $classes {
        set line [format "%-32s" "$stage, $item"]
        set row 0
        foreach {label low high} $bins {
            set count 0
            foreach inst $hold_cells {
                set name [plain [$inst getName]]
                if {$stage_of($name) ne $stage || $class($name) ne $item} continue
                set unpadded [dict get $figures $endpoint_of($name) unpadded]
                if {$unpadded >= $low && $unpadded < $high} { incr count }
            }
            append line [format " %10d" $count]
            incr row $count
        }
        if {$row} { lappend lines $line }
    }
}

# worst scene of the endpoints of each class
lappend lines "" "endpoints by the scene of their worst hold path, the first of equal ones"
set line [format "%-24s" ""]
foreach scene $scenes { append line [format " %11s" $scene] }
lappend lines $line
foreach item $classes {
    set line [format "%-24s" $item]
    foreach scene $scenes {
        set count 0
        foreach endpoint [lsort -unique [dict get $endpoints_by_class $item]] {
            if {[dict get $figures $endpoint scene] eq $scene} { incr count }
        }
        append line [format " %11d" $count]
    }
    lappend lines $line
}

# by clock-tree relation
lappend lines "" "by relation of launch and capture, in ps as above"
set format "%-26s %6s %9s %7s %7s %7s %10s %7s"
lappend lines [format $format relation cells endpoints "per end" skew data "hold cells" slack]
foreach item $relations {
    set relation_ends [lsort -unique [dict get $endpoints_by_relation $item]]
    lappend lines [format $format $item $cells_by_relation($item) [llength $relation_ends] \
        [format %.2f [expr {$cells_by_relation($item) / double([llength $relation_ends])}]] \
        [mean [column $relation_ends skew]] [mean [column $relation_ends data]] [mean [column $relation_ends delay]] \
        [mean [column $relation_ends slack]]]
}

# every scan connection of the level
lappend lines "" "scan connections by relation of their registers"
set format "%-26s %11s %16s %10s"
lappend lines [format $format relation connections "with hold cells" "hold cells"]
foreach item $relation_order {
    if {![info exists scan_connections($item)]} continue
    foreach array {scan_padded scan_cells} { if {![info exists ${array}($item)]} { set ${array}($item) 0 } }
    lappend lines [format $format $item $scan_connections($item) \
        [format "%d (%.1f%%)" $scan_padded($item) [expr {100.0 * $scan_padded($item) / $scan_connections($item)}]] $scan_cells($item)]
}
foreach item [array names scan_connections] { if {$item ni $relation_order} { fail "scan relation $item has no place in the table" } }

# class against relation
lappend lines "" "cells (endpoints) by class and relation"
set width 14
set header [format "%-24s" ""]
foreach item $relations { append header [format " %${width}s" [string range $item 0 [expr {$width - 1}]]] }
lappend lines $header
foreach item $classes {
    set line [format "%-24s" $item]
    foreach other $relations {
        set key "$item|$other"
        if {[info exists cells_by_pair($key)]} {
            append line [format " %${width}s" "$cells_by_pair($key) ([unique_count $endpoints_by_pair $key])"]
        } else {
            append line [format " %${width}s" -]
        }
    }
    lappend lines $line
}

# by the pin where the chain ends, as the netlist shows it
lappend lines "" "cells by the pin where their chain of hold cells ends"
foreach item [concat $class_order {"logic ahead of the endpoint" "several end classes"}] {
    if {[info exists cells_by_structure($item)]} { lappend lines [format "%-30s %6d" $item $cells_by_structure($item)] }
}

# sources
lappend lines "" "top sources: launch registers, macros and ports, bits as \[*\]"
set format "%6s %9s  %-56s %s"
lappend lines [format $format cells endpoints source "most cells in"]
set ranked [lsort -integer -decreasing -stride 2 -index 1 [lsort -stride 2 -index 0 [array get cells_by_source]]]
foreach {group count} [lrange $ranked 0 29] {
    set kinds {}
    foreach kind [dict get $classes_by_source $group] { dict incr kinds $kind }
    set main [lindex [lsort -integer -decreasing -stride 2 -index 1 [lsort -stride 2 -index 0 $kinds]] 0]
    lappend lines [format $format $count [unique_count $endpoints_by_source $group] $group $main]
}

# Macro pins, whose clocking sets their hold: a macro clocked earlier by some amount gives its
# inputs that much hold and takes as much from their setup and from the hold of its outputs.
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq "psc_part"} continue
    set cell [get_cells -quiet [string map {[ \\[ ] \\]} [plain [$inst getName]]]]
    if {[llength $cell] != 1} { fail "macro [plain [$inst getName]] is not found by the timer" }
    lappend macros $cell
}
if {[llength $macros]} {
    set inputs [get_pins -of_objects $macros -filter "direction == input"]
    lappend lines "" "macro pins, least slack over every scene in ps"
    set format "%-24s %10s %10s"
    lappend lines [format $format "" hold setup]
    foreach {label option objects} [list "into the macros" -to $inputs "out of the macros" -from $macros] {
        set figures_of_side {}
        foreach side {min max} {
            set worst ""
            foreach scene $scenes {
                foreach path [find_timing_paths -path_delay $side $option $objects -scenes $scene -group_path_count 1] {
                    if {$worst eq "" || [get_property $path slack] < $worst} { set worst [get_property $path slack] }
                }
            }
            if {$worst eq ""} { fail "no $side path $label" }
            lappend figures_of_side [format %.1f $worst]
        }
        lappend lines [format $format $label {*}$figures_of_side]
    }
}

# every cell in exactly one row of each table
foreach table {cells_by_class cells_by_relation cells_by_pair cells_by_structure cells_by_master cells_by_source} {
    set sum 0
    foreach {key count} [array get $table] { incr sum $count }
    if {$sum != $total} { fail "the rows of $table sum to $sum, not $total" }
}

set channel [open $table_file w]
puts $channel [join $lines \n]
close $channel

# one line for each hold cell, beside the table
set cell_file [file rootname $table_file]_cells.txt
set channel [open $cell_file w]
puts $channel [join {cell master stage class relation endpoint source "chain end" "slack without"} \t]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $hold_cells] {
    set name [plain [$inst getName]]
    puts $channel [join [list $name [[$inst getMaster] getName] $stage_of($name) $class($name) $relation($name) $endpoint_of($name) \
        $source_of($name) $structural($name) [format %.1f [dict get $figures $endpoint_of($name) unpadded]]] \t]
}
close $channel
puts [join $lines \n]
puts "hold census: $level, $total hold cells classified, table in $table_file, cells in $cell_file"
