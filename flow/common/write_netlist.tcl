source flow/common/setup.tcl

read_stage $::env(STAGE_ODB)

# ports that the netlist leaves out, such as scan outputs for an equivalence check in functional mode
set block [ord::get_db_block]
foreach pattern $::env(REMOVE_PORTS) {
    foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
    }
}

write_verilog -remove_cells {TAPCELL* FILLER*} $::env(NETLIST_OUT)
