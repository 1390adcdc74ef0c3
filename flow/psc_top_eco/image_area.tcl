read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} { read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro $::env(MACROS) { read_lef $::env(PLATFORM_DIR)/lef/$macro.lef }
read_lef $::env(PART_LEF)
read_def $::env(IMAGE_DEF)

# the cells that the ECO added, highlighted, and the box around them with a margin
set block [ord::get_db_block]
set channel [open $::env(IMAGE_CELLS)]
set names [split [string trim [read $channel]] "\n"]
close $channel
set box {}
foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "added cell $name is not in $::env(IMAGE_DEF)" }
    set bbox [$inst getBBox]
    if {$box eq ""} {
        set box [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    } else {
        lassign $box x0 y0 x1 y1
        set box [list [expr {min($x0, [$bbox xMin])}] [expr {min($y0, [$bbox yMin])}] \
            [expr {max($x1, [$bbox xMax])}] [expr {max($y1, [$bbox yMax])}]]
    }
    gui::select Inst $name "" "" 1 0
}
if {$box eq ""} { error "no added cells in $::env(IMAGE_CELLS)" }
set margin 5.0
lassign $box x0 y0 x1 y1
set area [list [expr {[ord::dbu_to_microns $x0] - $margin}] [expr {[ord::dbu_to_microns $y0] - $margin}] \
    [expr {[ord::dbu_to_microns $x1] + $margin}] [expr {[ord::dbu_to_microns $y1] + $margin}]]
puts "changed area: $area um, [llength $names] added cells"

set options {}
foreach control {Nets/Power Nets/Ground} { lappend options -display_option [list $control false] }
save_image -area $area -resolution $::env(IMAGE_RESOLUTION) {*}$options $::env(IMAGE_PNG)
