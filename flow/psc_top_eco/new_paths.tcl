source flow/psc_top/setup.tcl
source flow/psc_top_eco/edits.tcl

read_stage $build_dir/final.odb
read_constraints
read_spef $build_dir/final.spef
read_constraints_after_tree

# the new paths end at a new register or at a changed end point of the change list
set changes [read_change_list $::env(ECO_CHANGES)]
set ends {}
foreach register [dict get $changes registers] {
    lappend ends [[find_inst [dict get $register name]] findITerm D]
}
foreach point [dict get $changes endpoints] {
    if {[dict exists $point inst]} {
        lappend ends [[find_inst [dict get $point inst]] findITerm [dict get $point pin]]
    }
}
set pins {}
foreach iterm $ends {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins $name]
    if {[llength $pin] != 1} { error "$name gives [llength $pin] pins" }
    lappend pins $pin
}

set channel [open $build_dir/reports/new_paths.rpt w]
puts $channel "worst slack in ps of the paths that end at the [llength $pins] new registers and changed end points"
foreach {scene side} {func_slow max shift_slow max func_fast min shift_fast min} {
    set worst ""
    set end ""
    foreach path [find_timing_paths -to $pins -path_delay $side -scenes $scene -group_path_count [llength $pins] -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set end [get_full_name [get_property $path endpoint]]
        }
    }
    if {$worst eq ""} { error "no $side path ends at the new registers at $scene" }
    puts $channel [format "%-10s %-5s %8.1f  %s" $scene [expr {$side eq "max" ? "setup" : "hold"}] $worst $end]
}
close $channel
puts [exec cat $build_dir/reports/new_paths.rpt]
