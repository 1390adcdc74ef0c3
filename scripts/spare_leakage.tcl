# leakage of a level's spare and tie cells at the typical corner, against the whole level's
set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} { read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro $::env(MACROS) {
    read_lef $platform_dir/lef/$macro.lef
    read_liberty $platform_dir/lib/NLDM/$macro.lib
}
if {[info exists ::env(PART_LEF)]} {
    read_lef $::env(PART_LEF)
    read_liberty $::env(PART_LIB)
}
foreach vt {LVT SLVT} {
    foreach lib [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_TT_nldm_*.lib*] {
        if {![string match *FAKE* $lib]} { read_liberty $lib }
    }
}
read_def $::env(LEAKAGE_DEF)

# leakage of each instance, the spares and ties by their names
proc leakage {cells} {
    set total 0.0
    foreach cell $cells {
        set power [sta::instance_power $cell [sta::cmd_scene]]
        set total [expr {$total + [lindex $power 2]}]
    }
    return $total
}
set spares [get_cells -quiet spare_c*]
if {![llength $spares]} { error "no spare cells in $::env(LEAKAGE_DEF)" }
set all [get_cells *]
set spare_leakage [leakage $spares]
set level_leakage [leakage $all]
set text [format "leakage at TT: spare and tie cells %.3f uW (%d cells), level %.3f uW, spares %.2f%%" \
    [expr {$spare_leakage * 1e6}] [llength $spares] [expr {$level_leakage * 1e6}] [expr {100.0 * $spare_leakage / $level_leakage}]]
puts $text
set channel [open $::env(LEAKAGE_OUT) w]
puts $channel $text
close $channel
