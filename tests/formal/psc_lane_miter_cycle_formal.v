module psc_lane_miter_cycle_formal (
  input          clk,
  input          rst_n,
  input          tile_valid,
  input  [11:0]  tile_out_x,
  input  [11:0]  tile_out_y,
  input  [11:0]  tile_win_x,
  input  [11:0]  tile_win_y,
  input  [5:0]   tile_lim_x0,
  input  [5:0]   tile_lim_x1,
  input  [5:0]   tile_lim_y0,
  input  [5:0]   tile_lim_y1,
  input  [127:0] tile_vertex,
  input          coord_credit,
  input          fraction_pop
);

  // One step is one clock cycle. The script turns every clock gate into a clock enable on clk,
  // which takes the gate's enable in the cycle before the edge, as its latch does.
  psc_lane_miter u_miter (
    .clk          (clk),
    .initial_step ($initstate),
    .rst_n        (rst_n),
    .tile_valid   (tile_valid),
    .tile_out_x   (tile_out_x),
    .tile_out_y   (tile_out_y),
    .tile_win_x   (tile_win_x),
    .tile_win_y   (tile_win_y),
    .tile_lim_x0  (tile_lim_x0),
    .tile_lim_x1  (tile_lim_x1),
    .tile_lim_y0  (tile_lim_y0),
    .tile_lim_y1  (tile_lim_y1),
    .tile_vertex  (tile_vertex),
    .coord_credit (coord_credit),
    .fraction_pop (fraction_pop)
  );

endmodule
