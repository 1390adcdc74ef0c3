read_db $::env(STAGE_ODB)

set block [ord::get_db_block]

# chains of the partition, for the chains that run through its instances
set part_chains {}
if {[info exists ::env(PART_TABLE)] && $::env(PART_TABLE) ne ""} {
    set channel [open $::env(PART_TABLE)]
    foreach line [split [read $channel] \n] {
        if {[regexp {^(\d+) (\S+) (\d+) (\d+)$} $line -> chain clock length inversions]} {
            dict set part_chains $chain [list $length $inversions]
        } elseif {[string trim $line] ne ""} {
            error "unparsed line in $::env(PART_TABLE): $line"
        }
    }
    close $channel
}

# the chains as the stitching step recorded them
set recorded {}
set channel [open $::env(SCAN_REPORT)]
foreach line [split [read $channel] \n] {
    if {[regexp {^chain (\d+) (?:clock (\S+) )?length (\d+)(?: inversions (odd|even))?$} $line -> chain clock length parity]} {
        if {$clock eq ""} { set clock clk }
        dict set recorded $chain [dict create clock $clock length $length parity $parity flops {}]
    } elseif {[regexp {^  (\S+)$} $line -> name]} {
        dict with recorded $chain { lappend flops $name }
    } elseif {[string trim $line] ne ""} {
        error "unparsed line in $::env(SCAN_REPORT): $line"
    }
}
close $channel

proc inverts {master} {
    if {[regexp {^(INV|CKINV)} $master]} { return 1 }
    if {[regexp {^(BUF|HB)} $master]} { return 0 }
    error "$master on a scan path is neither a buffer nor an inverter"
}

# The next stage that a scan net reaches: a scan flop's SI, a partition's scan input, or a scan
# output port. Buffers and inverters in between are passed, since a repair step may add them.
proc next_stage {net} {
    set found {}
    set through {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "SI"} {
            lappend found [list flop $inst 0]
        } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> chain]} {
            lappend found [list part $inst $chain 0]
        } elseif {[regexp {^(INV|CKINV|BUF|HB)} $master]} {
            lappend through $inst
        }
    }
    foreach bterm [$net getBTerms] {
        if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} { lappend found [list port $chain 0] }
    }
    if {[llength $found] > 1} { error "net [$net getName] reaches [llength $found] scan stages" }
    if {[llength $found] == 1} { return [lindex $found 0] }
    foreach inst $through {
        set out [$inst findITerm Y]
        if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
        set stage [next_stage [$out getNet]]
        if {$stage ne ""} {
            lset stage end [expr {[lindex $stage end] + [inverts [[$inst getMaster] getName]]}]
            return $stage
        }
    }
    return ""
}

# spare flops are known by their names and belong to no chain, except those that a metal fix
# joined to a chain, which SPARES_USED names
set spare_name {^spare_c[0-9][0-9]_}
set spares_used [expr {[info exists ::env(SPARES_USED)] ? $::env(SPARES_USED) : {}}]

set rows {}
set port_rows {}
dict for {chain record} [lsort -stride 2 -integer -index 0 $recorded] {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "scan_in\[$chain\] is not connected" }
    set net [$bterm getNet]
    set flops {}
    set length 0
    set inversions 0
    while 1 {
        set stage [next_stage $net]
        if {$stage eq ""} { error "chain $chain stops at net [$net getName] after $length flops" }
        incr inversions [lindex $stage end]
        switch [lindex $stage 0] {
            flop {
                set inst [lindex $stage 1]
                if {[regexp $spare_name [$inst getName]] && [$inst getName] ni $spares_used} {
                    error "spare flop [$inst getName] is in chain $chain"
                }
                lappend flops [$inst getName]
                incr length
                incr inversions
                set net [[$inst findITerm QN] getNet]
            }
            part {
                lassign $stage kind inst part_chain
                if {![dict exists $part_chains $part_chain]} { error "no table entry for partition chain $part_chain" }
                lassign [dict get $part_chains $part_chain] part_length part_inversions
                incr length $part_length
                incr inversions $part_inversions
                set net [[$inst findITerm "scan_out\[$part_chain\]"] getNet]
                lappend flops "[$inst getName]/$part_chain"
            }
            port {
                if {[lindex $stage 1] != $chain} { error "chain $chain ends at scan_out\[[lindex $stage 1]\]" }
                break
            }
        }
        if {$net eq "NULL"} { error "chain $chain is open after $length flops" }
    }

    # the netlist must hold the recorded chain, flop by flop
    set wanted [dict get $record flops]
    set own [lsearch -all -inline -not -glob $flops */*]
    if {[llength $own] != [dict get $record length] || $own ne $wanted} {
        error "chain $chain in the netlist differs from the stitching record: [llength $own] flops against [dict get $record length]"
    }
    set parity [dict get $record parity]
    if {$parity ne "" && $parity ne [expr {$inversions % 2 ? "odd" : "even"}]} {
        error "chain $chain inverts $inversions times, recorded $parity"
    }
    dict set rows $chain "$chain [dict get $record clock] $length $inversions"
    dict set port_rows $chain [list $chain [dict get $record clock] $length [$bterm getName] "scan_out\[$chain\]" $inversions]
    puts "chain $chain: [dict get $record clock], $length flops, $inversions inversions"
}

# chains that run only through partitions have no record of their own at this level
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain] || [dict exists $recorded $chain]} continue
    set stage [next_stage [$bterm getNet]]
    if {[lindex $stage 0] ne "part"} { error "scan_in\[$chain\] has no record and reaches no partition" }
    lassign $stage kind inst part_chain inversions
    lassign [dict get $part_chains $part_chain] part_length part_inversions
    incr inversions $part_inversions
    set end [next_stage [[$inst findITerm "scan_out\[$part_chain\]"] getNet]]
    if {[lindex $end 0] ne "port" || [lindex $end 1] != $chain} {
        error "chain $chain does not return from [$inst getName] to scan_out\[$chain\]"
    }
    incr inversions [lindex $end end]
    dict set rows $chain "$chain clk $part_length $inversions"
    dict set port_rows $chain [list $chain clk $part_length [$bterm getName] "scan_out\[$chain\]" $inversions]
    puts "chain $chain: clk, $part_length flops in [$inst getName] chain $part_chain, $inversions inversions"
}

# every scan flop belongs to a chain, the spare flops aside
set total 0
set spares 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[regexp $spare_name [$inst getName]] && [$inst getName] ni $spares_used} {
        incr spares
    } else {
        incr total
    }
}
set chained 0
dict for {chain record} $recorded { incr chained [dict get $record length] }
if {$total != $chained} { error "$total scan flops, $chained in chains" }
puts "scan flops: $total, all in chains, [llength $spares_used] of them spares that a fix uses, and $spares spare flops in none"

set table [open $::env(TABLE_OUT) w]
foreach chain [lsort -integer [dict keys $rows]] { puts $table [dict get $rows $chain] }
close $table

# the same chains with their ports, for the tester
if {[info exists ::env(PORT_TABLE_OUT)] && $::env(PORT_TABLE_OUT) ne ""} {
    set table [open $::env(PORT_TABLE_OUT) w]
    puts $table [format "%-5s %-5s %6s  %-13s %-13s %s" chain clock length "scan input" "scan output" inversions]
    foreach chain [lsort -integer [dict keys $port_rows]] {
        puts $table [format "%-5s %-5s %6d  %-13s %-13s %d" {*}[dict get $port_rows $chain]]
    }
    close $table
}
