source flow/common/setup.tcl
source flow/psc_top/settings.tcl

# the partition's abstract and timing views join the kit's macros
lappend macro_lefs $::env(PART_LEF)
lappend libs(slow) $::env(PART_LIB_SLOW)
lappend libs(fast) $::env(PART_LIB_FAST)

proc microns {value} {
    return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# instances of a master, each with the first number in its name, in that order
proc numbered_insts {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        if {![regexp {(\d+)} [$inst getName] -> number]} { error "[$inst getName] has no number in its name" }
        lappend found [list $number $inst]
    }
    return [lsort -integer -index 0 $found]
}

# check_setup in every mode, where only the asynchronous reset pins may lack an input delay, and
# only their synchronizers' first stages, which nothing else reaches, count as unconstrained
proc check_top_constraints {} {
    foreach mode {func shift} {
        set_mode $mode
        with_output_to_variable text { check_setup -verbose }
        set kind ""
        foreach line [split $text \n] {
            # warnings on partition view pins that the top ties or joins, which leave no gap
            if {[llength [info commands benign_setup_warning]] && [benign_setup_warning $line]} continue
            if {[regexp {^Warning: There (?:are|is) \d+ (.*)\.$} $line -> kind]} continue
            if {![regexp {^\s+(\S+)$} $line -> name]} {
                if {[string trim $line] ne ""} { error "mode $mode: $line" }
                continue
            }
            switch -glob -- $kind {
                "input port* missing set_input_delay" {
                    if {$name ni $::async_inputs} { error "mode $mode: input $name has no input delay" }
                }
                "unconstrained endpoint*" {
                    foreach start [get_fanin -to [get_pins $name] -startpoints_only -flat] {
                        set start_name [get_full_name $start]
                        if {$start_name ni $::async_inputs} { error "mode $mode: $name is unconstrained" }
                    }
                }
                "unclocked register*" {
                    if {![spare_clock_pin $name]} { error "mode $mode: $kind: $name" }
                }
                default { error "mode $mode: $kind: $name" }
            }
        }
    }
    set_mode func
}

# Flat timing counts the ports of clk from the register nearest the mean clk arrival of the
# assembled design, and most of its registers are the partitions'. Where they are clocked before
# the top's own registers, the inputs of clk have that much less hold there than the top's own
# timing shows, by up to the largest offset at the slow corner. For hold repair, the minimum input
# delay of each port of clk whose hold at the slow corner would then fall under the margin is
# lowered by that offset, until the constraints are read again. Only those ports are lowered,
# because at the fast corner the partitions lie much closer to the top's mean, and every port
# lowered there takes hold cells that cost its setup.
proc count_input_hold_from_partitions {offset margin} {
    if {$offset >= 0} return
    foreach mode {func shift} {
        set written $::build_dir/constraints_inputs_$mode.sdc
        write_sdc -mode $mode -digits 6 $written
        set channel [open $written]
        set lines [split [read -nonewline $channel] \n]
        close $channel
        file delete $written

        set_mode $mode
        set ports 0
        set lowered {}
        foreach line $lines {
            if {![string match "set_input_delay *-clock \\\[get_clocks {clk}\\\] -min *" $line]} continue
            if {![regexp {^set_input_delay (\S+) -clock \[get_clocks \{clk\}\] -min -add_delay -reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]$} \
                    $line -> delay pin port]} {
                error "mode $mode: an input delay in a form that is not read: $line"
            }
            incr ports
            set slack ""
            foreach path [find_timing_paths -from [get_ports $port] -path_delay min -scene ${mode}_slow -group_path_count 1] {
                set slack [get_property $path slack]
            }
            if {$slack eq "" || $slack + $offset >= $margin} continue
            lappend lowered [list $port $delay $pin]
        }
        if {!$ports} { error "mode $mode: no minimum input delay of clk found" }
        foreach item $lowered {
            lassign $item port delay pin
            set_input_delay [expr {$delay + $offset}] -clock clk -min -add_delay -reference_pin [get_pins $pin] [get_ports $port]
        }
        puts [format "mode %s: minimum input delays of %d of %d ports of clk lowered by %.1f ps for hold repair: %s" \
            $mode [llength $lowered] $ports [expr {-$offset}] [join [lmap item [lrange $lowered 0 9] { lindex $item 0 }] " "]]
    }
    set_mode func
}

# worst setup slack at the slow corner of func for each interface and partition edge
proc report_interfaces {name} {
    set classes [list \
        "memory fabric in" [list -from [get_ports -filter "direction == input" m_axi_*]] \
        "memory fabric out" [list -to [get_ports -filter "direction == output" m_axi_*]] \
        "eye position in" [list -from [get_ports -filter "direction == input" eye_*]] \
        "eye position out" [list -to [get_ports -filter "direction == output" eye_*]] \
        "compositor in" [list -from [get_ports -filter "direction == input" pix_*]] \
        "compositor out" [list -to [get_ports -filter "direction == output" pix_*]] \
        "control in" [list -from [get_ports -filter "direction == input" apb_*]] \
        "control out" [list -to [get_ports -filter "direction == output" apb_*]] \
        "into partitions" [list -to [get_pins -of_objects [get_cells -filter "ref_name == psc_part" *] -filter "direction == input"]] \
        "out of partitions" [list -from [get_pins -of_objects [get_cells -filter "ref_name == psc_part" *] -filter "direction == output"]] \
        "texel crossbar" [list -from [get_pins u_part*/texel_out*] -to [get_pins u_part*/texel_in*]]]
    set lines [list [format "%-20s %10s  %s" "paths" "slack ps" "endpoint"]]
    foreach {label options} $classes {
        set path [lindex [find_timing_paths {*}$options -path_delay max -scenes func_slow] 0]
        if {$path eq ""} {
            lappend lines [format "%-20s %10s" $label "none"]
        } else {
            lappend lines [format "%-20s %10.1f  %s" $label [get_property $path slack] [get_full_name [get_property $path endpoint]]]
        }
    }
    set channel [open $::build_dir/reports/${name}_interfaces.rpt w]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
}
