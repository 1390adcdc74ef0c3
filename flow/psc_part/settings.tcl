# outline in um, so that the placed partition fills 53% of its core
set die_width 122.688
set die_height 146.88
set core_margin 1.08
set site asap7sc7p5t
set signal_layers M2-M6
set clock_layers M4-M6

# banks: all four along the north edge, as two mirrored pairs whose pins face a channel
set bank_master fakeram_256x128
set bank_channel 12.0
set bank_halo 1.0

# pins: busy buses on the east edge, low-rate ones and the clock on the south edge
set east_patterns {texel_out* texel_in* fill_* bank_* tile_*}
set south_patterns {coord_* credit_* pixel_* scan_* rst_n clk}

# Each edge has its pins on one layer, because a mirrored copy can then be put on the top's
# tracks of that layer by a shift of less than one pitch. The 907 east pins fill 60 um of M4 with
# a pin on every track. The assignment is that of the pin table.
set east_layer M4
set south_layer M3
set pin_table doc/psc_part_pins.csv

# taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25.0

# power grid
set rail_width 0.018
set m5_width 0.12
set m5_pitch 5.376
set m6_width 0.288
set m6_pitch 5.376

# feed of the M6 straps by the top's M7 straps of each net
set feed_pitch 10.752
set feed_width 0.544

# scan
set scan_chains 4
set scan_pairs {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_chain_end_excludes {*sync*stage1*}

# placement
set place_density 0.62

# Spares: one set a cluster, drawn from the netlist's mix, about 2% of the logic cells as finally
# placed, every logic cell within 30 um along x plus y of a whole cluster, and more beside the lane and the
# return buffers
set spare_cells {
    flop SDFHx1_ASAP7_75t_L
    inv0 INVx2_ASAP7_75t_L inv1 INVx2_ASAP7_75t_L
    buf0 BUFx2_ASAP7_75t_L buf1 BUFx2_ASAP7_75t_L
    nand0 NAND2x1_ASAP7_75t_L nor0 NOR2x1_ASAP7_75t_L
    aoi0 AOI21x1_ASAP7_75t_L oai0 OAI22x1_ASAP7_75t_L
    xor0 XOR2x1_ASAP7_75t_L mux0 AO22x1_ASAP7_75t_L ao0 AO32x1_ASAP7_75t_L
}
set spare_distance 30.0
# repair, the clock tree and hold repair add about a tenth more logic cells after the spares stage
set spare_share 0.022
set spare_focus {lane u_lane_coord.* return u_return_buffer.*}
