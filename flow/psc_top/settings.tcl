# floorplan: the die and both arms follow from the partition outline, as derived in
# runs/psc_top_floorplan.rst
set ew_arm_limit 12.0
set ns_arm_least 36.0
set site asap7sc7p5t
set row_height 0.27
set signal_layers M2-M7
set clock_layers M4-M7

# partitions in the corners, their pins facing the center
set part_master psc_part
set part_slots {0 {north west R0} 1 {north east MY} 2 {south west MX} 3 {south east R180}}

# mesh SRAMs: back-to-back pairs in the middle of the north-south arm, pins facing the side
# channels; corners 0 to 3 in the north part, 4 to 7 in the south part, stacked from the die edge
set sram_master fakeram7_256x32
set sram_pair_gap 0.0
set sram_stack_gap 1.08
set macro_halo_x 1.08
set macro_halo_y 0.54

# pins by interface and edge
set north_patterns {m_axi_*}
set east_patterns {pix_*}
set west_patterns {eye_* apb_* pclk presetn}
set south_patterns {clk rst_n scan_*}
set horizontal_pin_layers {M4 M6}
set vertical_pin_layers {M5 M7}
set pin_table doc/psc_top_pins.csv

# taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25.0

# power grid: rails, M5 and M6 straps in the arms, M7 straps in the arms and at the feed columns
# of each partition, where they meet its M6 pins, and an M8 and M9 mesh fed from a bump array
set rail_width 0.018
set m5_width 0.12
set m5_pitch 5.376
set sram_m5_pitch 2.688
set m6_width 0.288
set m6_pitch 5.376
set m7_width 0.544
set m7_pitch 10.752
set mesh_width 1.6
set mesh_pitch 8.0
set m67_cut_pitch 0.078
set m89_cut_pitch 0.114
set bump_pitch 30.0
set bump_size 16.0

# scan: three chains on clk and one on pclk, numbered as the ports
set clk_chains {0 1 2}
set pclk_chains {3}
set scan_pairs {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set sync_first_stage {*sync*.stage1*}
set async_inputs {rst_n presetn}

# placement
set place_density 0.60

# Spares: one set a cluster, drawn from the netlist's mix, about 2% of the logic cells as finally
# placed, every logic cell within 30 um along x plus y of a whole cluster, and more beside the APB registers
# and status copies, the AXI read master, the coalescer and the scheduler
set spare_cells {
    flop SDFHx1_ASAP7_75t_L
    inv0 INVx2_ASAP7_75t_L inv1 INVx2_ASAP7_75t_L
    buf0 BUFx2_ASAP7_75t_L buf1 BUFx2_ASAP7_75t_L
    nand0 NAND2x1_ASAP7_75t_L nor0 NOR2x1_ASAP7_75t_L
    oai0 OAI21x1_ASAP7_75t_L xor0 XOR2x1_ASAP7_75t_L
    mux0 AO22x1_ASAP7_75t_L ao0 AO32x1_ASAP7_75t_L
}
set spare_distance 30.0
# repair, the clock tree and hold repair add about a tenth more logic cells after the spares stage
set spare_share 0.022
set spare_focus {apb u_apb_regs.* axi u_axi_read.* coalescer u_coalescer.* scheduler u_tile_sched.*}

# the revision field's cells, three for each bit of the low byte of ID, and the value it reads
set revision_prefix u_apb_regs.u_revision.
set revision_value 0x05
