source flow/psc_top/setup.tcl
source flow/common/spares.tcl

read_stage $build_dir/3_1_global.odb
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

spare_insert $spare_cells $spare_distance $spare_share $spare_focus

# Each revision bit's two ties stand side by side, fixed where the bit's tie was placed, so that
# a change of metal alone can join the bit to either.
set block [ord::get_db_block]
for {set bit 0} {$bit < 8} {incr bit} {
    set high [$block findInst ${revision_prefix}u_bit$bit.u_high]
    set low [$block findInst ${revision_prefix}u_bit$bit.u_low]
    if {$high eq "NULL" || $low eq "NULL"} { error "revision bit $bit has lost a tie" }
    set joined {}
    foreach inst [list $high $low] {
        $inst setDoNotTouch 1
        set net [[lindex [$inst getITerms] [lsearch -exact [lmap iterm [$inst getITerms] { $iterm isOutputSignal }] 1]] getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] > 1} { lappend joined $inst }
    }
    if {[llength $joined] != 1} { error "revision bit $bit is joined to [llength $joined] ties" }
    lassign [spare_center [lindex $joined 0]] x y
    spare_place_pair $high $low $x $y
    puts "revision bit $bit: [[lindex $joined 0] getName] joined, both ties at [lmap value [$high getLocation] { format %.3f [expr {$value / double($dbu)}] }]"
}

estimate_parasitics -placement
check_top_constraints
report_stage 3_1_spares
save_stage 3_1_spares
