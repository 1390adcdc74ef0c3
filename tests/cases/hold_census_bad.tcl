read_db $::env(HOLD_CASE_SOURCE)
set block [ord::get_db_block]
set db [ord::get_db]

# the first hold cell by number whose chain ends at a scan input
set first ""
set first_number 0
set first_flop ""
foreach inst [$block getInsts] {
    if {![regexp {^hold([0-9]+)$} [$inst getName] -> number]} continue
    if {$first ne "" && $number >= $first_number} continue
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
            set first $inst
            set first_number $number
            set first_flop [$iterm getInst]
        }
    }
}
if {$first eq ""} { error "no hold cell ends at a scan input" }

switch -- $::env(HOLD_CASE) {
    renamed_hold_cell {
        # a hold cell under a name that no step gives
        puts "[$first getName] renamed to spare_buffer"
        $first rename spare_buffer
    }
    dangling_hold_cell {
        # a hold cell that drives nothing, beside the one it copies
        set copy [odb::dbInst_create $block [$first getMaster] hold900000]
        [$copy findITerm A] connect [[$first findITerm A] getNet]
        [$copy findITerm Y] connect [odb::dbNet_create $block hold900000_out]
        $copy setLocation {*}[$first getLocation]
        $copy setPlacementStatus PLACED
        puts "hold900000 added beside [$first getName], driving nothing"
    }
    inverted_clock_leaf {
        # the leaf buffer that clocks the scan flop at the end of that chain, made an inverter
        set driver ""
        foreach iterm [[[$first_flop findITerm CLK] getNet] getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { error "no leaf buffer above [$first_flop getName]" }
        $driver swapMaster [$db findMaster INVx8_ASAP7_75t_SL]
        puts "[$driver getName] above [$first_flop getName] is now an inverter"
    }
    default { error "no case $::env(HOLD_CASE)" }
}

write_db $::env(HOLD_CASE_ODB)
