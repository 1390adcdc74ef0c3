set block [ord::get_db_block]

# spares of the first three clusters, ties apart
set spares {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_c([0-9][0-9])_(.+)$} [$inst getName] -> cluster role] && ![string match tie* $role]} {
        dict lappend spares $cluster $inst
    }
}
set clusters [lsort [dict keys $spares]]
if {[llength $clusters] < 3} { error "the bad case needs three spare clusters, the layout has [llength $clusters]" }
lassign $clusters first second third

# two nets between logic cells, off the clock tree and the scan chains
set logic_nets {}
foreach inst [$block getInsts] {
    if {[llength $logic_nets] == 2} break
    set master [$inst getMaster]
    if {[string match spare_* [$inst getName]] || [$master isBlock] || [$master isSequential]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
        if {$net in $logic_nets} continue
        set plain 1
        foreach other [$net getITerms] {
            set other_master [[$other getInst] getMaster]
            if {[$other_master isBlock] || [$other_master isSequential] || [string match TIE* [$other_master getName]]} { set plain 0 }
        }
        if {$plain} {
            lappend logic_nets $net
            break
        }
    }
}
if {[llength $logic_nets] < 2} { error "no two nets between logic cells" }
lassign $logic_nets input_net output_net

# an input of the first cluster on a logic net
set inst [lindex [dict get $spares $first] 0]
set iterm ""
foreach candidate [$inst getITerms] {
    if {$iterm eq "" && [$candidate isInputSignal]} { set iterm $candidate }
}
$iterm disconnect
$iterm connect $input_net
puts "bad case: [$inst getName]/[[$iterm getMTerm] getName] moved to net [$input_net getName]"

# an output of the first cluster driving a logic input
set inst [lindex [dict get $spares $first] 1]
set iterm ""
foreach candidate [$inst getITerms] {
    if {$iterm eq "" && [$candidate isOutputSignal]} { set iterm $candidate }
}
$iterm connect $output_net
puts "bad case: [$inst getName]/[[$iterm getMTerm] getName] joined to net [$output_net getName]"

# a member of the second cluster deleted
set inst [lindex [dict get $spares $second] 0]
puts "bad case: [$inst getName] deleted"
odb::dbInst_destroy $inst

# the spare flop of the third cluster on the clock
set clock [[$block findBTerm clk] getNet]
set flop ""
foreach inst [dict get $spares $third] {
    if {[[$inst getMaster] isSequential]} { set flop $inst }
}
if {$flop eq ""} { error "cluster $third has no spare flop" }
[$flop findITerm CLK] disconnect
[$flop findITerm CLK] connect $clock
puts "bad case: [$flop getName]/CLK joined to net [$clock getName]"
