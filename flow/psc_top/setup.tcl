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
