set_thread_count $::env(THREADS)

foreach lef $::env(EXTRACT_LEFS) { read_lef $lef }
read_def $::env(EXTRACT_DEF)

# The technology LEF gives the cut layers no resistance. Each takes the kit's via resistance
# from the platform's RC settings, which are in kilohms.
set vias 0
set channel [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $channel] \n] {
    if {[regexp {^set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
        set tech_layer [[ord::get_db_tech] findLayer $layer]
        if {$tech_layer eq "NULL"} { error "the RC settings name a via layer $layer that the technology lacks" }
        $tech_layer setResistance [expr {$kilohms * 1000.0}]
        incr vias
    }
}
close $channel
if {!$vias} { error "no via resistance found in the RC settings" }

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_OUT)
