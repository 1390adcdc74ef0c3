source flow/psc_top/setup.tcl

set out_dir $::env(EXCEPTION_OUT)
file mkdir $out_dir
set summary_file $out_dir/summary.txt
file delete -force $summary_file

proc fail {message} {
    puts "exception endpoints: FAIL: $message"
    exit 1
}

# routed top, with the partitions as their timing views
set odb_file $::env(EXCEPTION_ODB)
set spef_file $::env(EXCEPTION_SPEF)
foreach file [list $odb_file $spef_file $::env(SDC_FUNC) $::env(SDC_SHIFT) $::env(PART_LIB_SLOW) $::env(PART_LIB_FAST)] {
    if {![file isfile $file]} { fail "missing input $file" }
}
read_stage $odb_file
set ::clock_tree_built 1
if {[catch {read_constraints} message]} { fail "the constraints could not be read ($message)" }
read_spef $spef_file
read_constraints_after_tree
set modes {func shift}
foreach mode $modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
}

# Every command of a mode's SDC, with the files that it sources. Only SDC files are followed,
# since a sourced Tcl file defines procedures, not constraints.
proc sdc_commands {file} {
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
    set commands {}
    set text ""
    set first 0
    set number 0
    foreach line $lines {
        incr number
        if {$text eq ""} {
            if {[regexp {^\s*(#|$)} $line]} continue
            set first $number
        }
        append text $line \n
        if {![info complete $text]} continue
        set text [string trim $text]
        if {[regexp {^source\s+(.*)$} $text -> argument]} {
            set script [info script]
            info script $file
            set sourced [uplevel #0 [list subst $argument]]
            info script $script
            if {[file extension $sourced] eq ".sdc"} {
                lappend commands {*}[sdc_commands $sourced]
            }
        } else {
            lappend commands [list $file $first $text]
        }
        set text ""
    }
    return $commands
}

# The exception's own objects, evaluated in its mode as the SDC gives them.
proc exception_words {command args} {
    set words [dict create command $command from {} to {} through {} sides {}]
    set rest {}
    for {set i 0} {$i < [llength $args]} {incr i} {
        set word [lindex $args $i]
        switch -- $word {
            -from - -to { dict set words [string range $word 1 end] [lindex $args [incr i]] }
            -through { dict lappend words through [lindex $args [incr i]] }
            -setup { dict lappend words sides max }
            -hold { dict lappend words sides min }
            -ignore_clock_latency {}
            -comment { incr i }
            default {
                if {[string match -* $word]} { error "option $word is not counted" }
                lappend rest $word
            }
        }
    }
    switch -- $command {
        set_case_analysis {
            if {[llength $rest] != 2} { error "case analysis needs a value and objects" }
            dict set words from [lindex $rest 1]
        }
        set_max_delay - set_min_delay {
            if {[llength $rest] != 1} { error "$command needs one value" }
            dict set words sides [expr {$command eq "set_max_delay" ? "max" : "min"}]
        }
        set_false_path {
            if {[llength $rest]} { error "set_false_path takes no value" }
            if {![llength [dict get $words sides]]} { dict set words sides {max min} }
        }
        default { error "$command is not counted" }
    }
    return $words
}

# The endpoints of the paths that the exception names, and those of them whose start and end
# share a clock. A hold false path names the same paths as its setup side, which stays timed,
# so that side finds them.
proc path_endpoints {words scenes} {
    set options {}
    foreach key {from to} {
        if {[llength [dict get $words $key]]} { lappend options -$key [dict get $words $key] }
    }
    foreach through [dict get $words through] { lappend options -through $through }
    set sides [dict get $words sides]
    if {[dict get $words command] eq "set_false_path"} {
        if {"max" in $sides} { error "a false path on the setup side is not counted" }
        set side max
    } else {
        set side [lindex $sides 0]
    }
    set endpoints {}
    set same_clock {}
    foreach path [find_timing_paths {*}$options -path_delay $side -scenes $scenes \
                      -group_path_count 1000000 -endpoint_path_count 1] {
        set endpoint [get_full_name [get_property $path endpoint]]
        lappend endpoints $endpoint
        set start_clock [get_property $path startpoint_clock]
        if {$start_clock ne "" && $start_clock eq [get_property $path endpoint_clock]} {
            lappend same_clock $endpoint
        }
    }
    list [lsort -unique $endpoints] [lsort -unique $same_clock]
}

# exceptions of every mode, one entry for each line of the constraints
set exception_commands {set_false_path set_max_delay set_min_delay set_multicycle_path set_case_analysis
    set_disable_timing set_clock_groups set_data_check}
set exceptions [dict create]
foreach mode $modes {
    set_mode $mode
    foreach entry [sdc_commands $::env(SDC_[string toupper $mode])] {
        lassign $entry file line text
        regexp {^(\S+)} $text -> command
        if {$command ni $exception_commands} continue
        set key "$file:$line"
        strict_queries 1
        set status [catch {uplevel #0 "exception_words $text"} words]
        strict_queries 0
        if {$status} { fail "$key could not be counted ($words): $text" }
        set scenes [list ${mode}_slow ${mode}_fast]
        # A held pin has no timed paths, so its reach is walked through every arc.
        if {$command eq "set_case_analysis"} {
            set held [get_fanout -from [dict get $words from] -endpoints_only -flat -trace_arcs all]
            set found [list [lsort -unique [lmap pin $held { get_full_name $pin }]] {}]
        } else {
            set found [path_endpoints $words $scenes]
        }
        dict set exceptions $key place "[file tail $file]:$line"
        dict set exceptions $key text $text
        dict set exceptions $key modes $mode $found
    }
}
if {![dict size $exceptions]} { fail "the constraints hold no exception" }

# endpoints by kind: output ports, macro and partition pins, and register pins by their name
proc endpoint_kinds {names} {
    set kinds [dict create]
    foreach name $names {
        if {[llength [get_ports -quiet $name]]} {
            dict incr kinds port
        } elseif {[get_property [get_cells -of_objects [get_pins $name]] is_macro]} {
            dict incr kinds macro
        } else {
            dict incr kinds [lindex [split $name /] end]
        }
    }
    lsort -stride 2 -index 1 -integer -decreasing $kinds
}

# counts by exception and mode
set lines {}
set failures {}
set sums {path_by_mode 0 path_by_exception 0 held 0}
set path_endpoints {}
set number 0
dict for {key entry} $exceptions {
    incr number
    set counts {}
    set union {}
    set same {}
    set held [string match "set_case_analysis *" [dict get $entry text]]
    foreach mode $modes {
        if {[dict exists $entry modes $mode]} {
            lassign [dict get $entry modes $mode] endpoints same_clock
            lappend counts "$mode [llength $endpoints]"
            if {!$held} { dict incr sums path_by_mode [llength $endpoints] }
            lappend union {*}$endpoints
            lappend same {*}$same_clock
        } else {
            lappend counts "$mode -"
        }
    }
    set union [lsort -unique $union]
    set same [lsort -unique $same]
    if {$held} {
        dict incr sums held [llength $union]
    } else {
        dict incr sums path_by_exception [llength $union]
        lappend path_endpoints {*}$union
    }
    lappend lines [format "exception %d %s %s endpoints %d same_clock %d kinds {%s}: %s" $number \
        [dict get $entry place] [join $counts " "] \
        [llength $union] [llength $same] [endpoint_kinds $union] [dict get $entry text]]
    if {![llength $union]} { lappend failures "$key reaches no endpoint in any mode" }
    if {[llength $same]} {
        lappend failures "$key covers [llength $same] endpoints of paths within one clock ([lindex $same 0] first)"
    }
}
lappend lines "exceptions [dict size $exceptions]"
lappend lines "path_endpoints_by_mode [dict get $sums path_by_mode]"
lappend lines "path_endpoints_by_exception [dict get $sums path_by_exception]"
lappend lines "path_endpoints_distinct [llength [lsort -unique $path_endpoints]]"
lappend lines "held_endpoints [dict get $sums held]"
foreach failure $failures { lappend lines "failure $failure" }
lappend lines [expr {[llength $failures] ? "result FAIL" : "result PASS"}]

set channel [open $summary_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
if {[llength $failures]} { fail [lindex $failures 0] }
puts "exception endpoints: PASS"
