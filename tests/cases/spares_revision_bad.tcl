set block [ord::get_db_block]

# bit 0 of the revision field moved from its tie to the other, as a metal fix would, and bit 1's
# unread tie moved a row away
set prefix u_apb_regs.u_revision.
set low [$block findInst ${prefix}u_bit0.u_low]
set high [$block findInst ${prefix}u_bit0.u_high]
if {$low eq "NULL" || $high eq "NULL"} { error "the layout has no revision bit 0" }
foreach inst [list $low $high] { $inst setDoNotTouch 0 }
set net [[$low findITerm L] getNet]
if {$net eq "NULL"} { error "revision bit 0 is not on its tie-low cell" }
[$low findITerm L] disconnect
[$high findITerm H] disconnect
[$high findITerm H] connect $net
puts "bad case: revision bit 0 moved from [$low getName] to [$high getName]"

set tie [$block findInst ${prefix}u_bit1.u_low]
$tie setDoNotTouch 0
lassign [$tie getLocation] x y
$tie setPlacementStatus PLACED
$tie setLocation $x [expr {$y + 2 * [[$tie getMaster] getHeight]}]
$tie setPlacementStatus FIRM
puts "bad case: [$tie getName] moved two rows up"
