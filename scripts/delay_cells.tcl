proc fail {message} {
    puts "delay cells: FAIL: $message"
    exit 1
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
    return $::env($name)
}

set lib_dir [setting DELAY_LIB_DIR]
set table_file [setting DELAY_TABLE]
set slew [setting DELAY_SLEW]
set load [setting DELAY_LOAD]
set buffers [setting DELAY_CELLS]
set registers [setting DELAY_REGISTERS]
set macros [setting DELAY_MACROS]

proc read_text {file} {
    if {![file isfile $file]} { fail "missing Liberty file $file" }
    set channel [open $file rb]
    set data [read $channel]
    close $channel
    if {[string match *.gz $file]} { set data [zlib gunzip $data] }
    return $data
}

# body of the group that opens with the first brace at or after start
proc group_body {text start} {
    set open [string first "\{" $text $start]
    if {$open < 0} { fail "no group after offset $start" }
    set depth 1
    set index [expr {$open + 1}]
    while {$depth > 0} {
        set next_open [string first "\{" $text $index]
        set next_close [string first "\}" $text $index]
        if {$next_close < 0} { fail "unbalanced group at offset $open" }
        if {$next_open >= 0 && $next_open < $next_close} {
            incr depth
            set index [expr {$next_open + 1}]
        } else {
            incr depth -1
            set index [expr {$next_close + 1}]
        }
    }
    string range $text [expr {$open + 1}] [expr {$index - 2}]
}

# groups of a kind directly inside a body, each as its argument and body
proc groups {body kind} {
    set found {}
    set start 0
    while {[regexp -indices -start $start "(?:^|\[\\s;\{\}\])${kind}\\s*\\((\[^)\]*)\\)\\s*\\\{" $body match argument]} {
        set inner [group_body $body [lindex $match 1]]
        lappend found [string trim [string range $body {*}$argument] "\" "] $inner
        set start [expr {[lindex $match 1] + [string length $inner] + 2}]
    }
    return $found
}

proc attribute {body name} {
    if {![regexp "(?:^|\\s)${name}\\s*:\\s*\"?(\[^;\"\n\]+)" $body -> value]} { return "" }
    string trim $value
}

proc numbers {text} { regexp -all -inline {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?} $text }

# table value at (x, y) by bilinear interpolation, or by the line through the nearest two points
# outside the index
proc bracket {index value} {
    set count [llength $index]
    if {$count == 1} { return {0 0 0.0} }
    for {set i 0} {$i < $count - 2} {incr i} {
        if {$value <= [lindex $index [expr {$i + 1}]]} break
    }
    set low [lindex $index $i]
    set high [lindex $index [expr {$i + 1}]]
    list $i [expr {$i + 1}] [expr {($value - $low) / double($high - $low)}]
}

proc lookup {table x y} {
    if {![regexp {index_1\s*\(\s*"([^"]*)"} $table -> text_1]} { fail "table without index_1" }
    set index_1 [numbers $text_1]
    set index_2 {0}
    if {[regexp {index_2\s*\(\s*"([^"]*)"} $table -> text_2]} { set index_2 [numbers $text_2] }
    if {![regexp {values\s*\((.*)\)} $table -> text_values]} { fail "table without values" }
    set values [numbers $text_values]
    if {[llength $values] != [llength $index_1] * [llength $index_2]} { fail "table of [llength $values] values for its index" }
    set columns [llength $index_2]
    lassign [bracket $index_1 $x] i0 i1 fx
    lassign [bracket $index_2 $y] j0 j1 fy
    set v00 [lindex $values [expr {$i0 * $columns + $j0}]]
    set v01 [lindex $values [expr {$i0 * $columns + $j1}]]
    set v10 [lindex $values [expr {$i1 * $columns + $j0}]]
    set v11 [lindex $values [expr {$i1 * $columns + $j1}]]
    expr {(1 - $fx) * ((1 - $fy) * $v00 + $fy * $v01) + $fx * ((1 - $fy) * $v10 + $fy * $v11)}
}

proc mean_of {tables kinds x y} {
    set values {}
    foreach {kind argument table} $tables {
        if {$kind in $kinds} { lappend values [lookup $table $x $y] }
    }
    if {![llength $values]} { fail "no table of kind $kinds" }
    expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}
}

# tables of a group by kind, as kind, argument and body
proc tables {body} {
    set found {}
    foreach kind {cell_rise cell_fall rise_power fall_power rise_constraint fall_constraint} {
        foreach {argument table} [groups $body $kind] { lappend found $kind $argument $table }
    }
    return $found
}

# The tables are read in ps, fF and pW, so a library in other units stops the run.
proc check_units {file text units} {
    foreach {name value} $units {
        set found none
        regexp "$name\\s*(?::|\\()\\s*\"?(\[^;\"\n\]+)" $text -> found
        set found [string map {" " "" ( "" ) ""} $found]
        if {$found ne $value} { fail "$file has $name $found, not $value" }
    }
}

# cells of the kit by name, from the libraries of a corner
proc find_cell {corner name} {
    foreach file $::files($corner) {
        if {![info exists ::text($file)]} {
            set ::text($file) [read_text $file]
            check_units $file $::text($file) {time_unit 1ps capacitive_load_unit 1,ff leakage_power_unit 1pW}
        }
        set start [string first "cell ($name)" $::text($file)]
        if {$start >= 0} { return [group_body $::text($file) $start] }
    }
    fail "no cell $name at $corner"
}

set corners {FF SS}
foreach corner $corners {
    set files($corner) [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_INVBUF_*_${corner}_nldm_*.lib* $lib_dir/asap7sc7p5t_SEQ_*_${corner}_nldm_*.lib*]]
    if {![llength $files($corner)]} { fail "no Liberty files for $corner in $lib_dir" }
}

set lines {}
lappend lines "delay cells of the kit at input slew $slew ps and load $load fF; leakage the cell's default, energy per output edge"
set format "%-22s %-3s %8s %8s %8s %8s %9s %9s %10s"
lappend lines [format $format cell corner "area um2" "A fF" "delay ps" "leak nW" "energy fJ" "ps/um2" "ps/nW"]
foreach name $buffers {
    foreach corner $corners {
        set body [find_cell $corner $name]
        set area [attribute $body area]
        if {$area eq ""} { fail "$name has no area" }
        set leakage ""
        foreach {argument group} [groups $body leakage_power] {
            if {[attribute $group when] eq "" && [attribute $group related_pg_pin] eq "VDD"} { set leakage [expr {[attribute $group value] / 1000.0}] }
        }
        if {$leakage eq ""} { fail "$name has no default leakage" }
        set input_cap ""
        set delay ""
        set energy ""
        foreach {pin group} [groups $body pin] {
            if {$pin eq "A"} { set input_cap [attribute $group capacitance] }
            if {$pin ne "Y"} continue
            foreach {argument timing} [groups $group timing] {
                if {[attribute $timing related_pin] eq "A"} { set delay [mean_of [tables $timing] {cell_rise cell_fall} $slew $load] }
            }
            foreach {argument power} [groups $group internal_power] {
                if {[attribute $power related_pin] eq "A" && [attribute $power related_pg_pin] in {VDD ""}} {
                    set energy [mean_of [tables $power] {rise_power fall_power} $slew $load]
                }
            }
        }
        if {$delay eq "" || $energy eq "" || $input_cap eq ""} { fail "$name lacks its arc from A to Y" }
        lappend lines [format $format $name $corner [format %.4f $area] [format %.3f $input_cap] [format %.1f $delay] \
            [format %.2f $leakage] [format %.3f $energy] [format %.0f [expr {$delay / $area}]] [format %.1f [expr {$delay / $leakage}]]]
    }
}

# hold and setup times of the registers' data and scan inputs against CLK
lappend lines "" "register constraints at data slew $slew ps and clock slew $slew ps (ps, mean of rise and fall)"
set format "%-22s %-3s %-4s %8s %8s"
lappend lines [format $format cell corner pin hold setup]
foreach name $registers {
    foreach corner $corners {
        set body [find_cell $corner $name]
        foreach {pin group} [groups $body pin] {
            if {$pin ni {D SI}} continue
            set figures {}
            foreach type {hold_rising setup_rising} {
                set value ""
                foreach {argument timing} [groups $group timing] {
                    if {[attribute $timing timing_type] ne $type} continue
                    set constraint [mean_of [tables $timing] {rise_constraint fall_constraint} $slew $slew]
                    if {$value eq "" || $constraint > $value} { set value $constraint }
                }
                if {$value eq ""} { fail "$name/$pin has no $type" }
                lappend figures [format %.1f $value]
            }
            lappend lines [format $format $name $corner $pin {*}$figures]
        }
    }
}

# Macro constraints: the SRAM views are typical only and serve every corner, in ns.
lappend lines "" "macro constraints, one view for every corner (ps)"
set format "%-22s %-10s %8s %8s"
lappend lines [format $format macro pin hold setup]
foreach macro $macros {
    set macro_text [read_text $lib_dir/$macro.lib]
    check_units $lib_dir/$macro.lib $macro_text {time_unit 1ns}
    if {![regexp -indices {cell\s*\(} $macro_text match]} { fail "no cell in $macro.lib" }
    set body [group_body $macro_text [lindex $match 0]]
    foreach kind {pin bus} {
        foreach {pin group} [groups $body $kind] {
            set figures {}
            foreach type {hold_rising setup_rising} {
                set value ""
                foreach {argument timing} [groups $group timing] {
                    if {[attribute $timing timing_type] eq $type} { set value [expr {1000 * [mean_of [tables $timing] {rise_constraint fall_constraint} [expr {$slew / 1000.0}] [expr {$slew / 1000.0}]]}] }
                }
                lappend figures [expr {$value eq "" ? "-" : [format %.1f $value]}]
            }
            if {$figures ne {- -}} { lappend lines [format $format $macro $pin {*}$figures] }
        }
    }
}

file mkdir [file dirname $table_file]
set channel [open $table_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
puts "delay cells: table in $table_file"
