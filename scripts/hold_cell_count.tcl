proc fail {message} {
    puts "hold cells: FAIL: $message"
    exit 1
}

foreach name {HOLD_LEVEL HOLD_ODB HOLD_TABLE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set level $::env(HOLD_LEVEL)
set source $::env(HOLD_ODB)
if {![file isfile $source]} { fail "missing database $source" }
read_db $source
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "$source holds no design" }

# Hold cells are known by the names that the repairs give them. Each is counted once, by the
# pins that its chain of hold cells ends at.
set hold_name {^hold(_input)?[0-9_]*$}

proc is_hold {inst} {
    regexp $::hold_name [string map {\\ {}} [$inst getName]]
}

proc chain_ends {inst} {
    set ends {}
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
    }
    if {$output eq "" || $output eq "NULL"} { fail "hold cell [$inst getName] drives nothing" }
    foreach bterm [$output getBTerms] { lappend ends port }
    foreach iterm [$output getITerms] {
        set load [$iterm getInst]
        if {$load eq $inst || ![$iterm isInputSignal]} continue
        if {[is_hold $load]} {
            lappend ends {*}[chain_ends $load]
            continue
        }
        set master [$load getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[$master isBlock]} {
            lappend ends [expr {[string match fakeram* [$master getName]] ? "memory" : "block"}]
        } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
            lappend ends [expr {$pin eq "SI" ? "scan" : ($pin eq "D" ? "data" : "other")}]
        } else {
            lappend ends other
        }
    }
    if {![llength $ends]} { fail "hold cell [$inst getName] reaches no pin" }
    return $ends
}

# a chain that ends at pins of several kinds counts under the first of them in this order
set classes {memory "memory inputs" data "flip-flop data inputs" scan "scan inputs"
    block "partition inputs" port "output ports" other "other"}
foreach {key label} $classes { set count($key) 0 }
set masters {}
set total 0
foreach inst [$block getInsts] {
    if {![is_hold $inst]} continue
    set ends [lsort -unique [chain_ends $inst]]
    foreach {key label} $classes {
        if {$key in $ends} {
            incr count($key)
            break
        }
    }
    dict incr masters [[$inst getMaster] getName]
    incr total
}

set lines [list "hold cells of $level in $source" [format "%-24s %8s" class cells]]
foreach {key label} $classes { lappend lines [format "%-24s %8d" $label $count($key)] }
lappend lines [format "%-24s %8d" total $total]
foreach master [lsort [dict keys $masters]] { lappend lines [format "%-24s %8d" $master [dict get $masters $master]] }
set channel [open $::env(HOLD_TABLE) w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
