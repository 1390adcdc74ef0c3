// Miter of the lane against a copy with mutant 101 applied (the vertex registers load at every
// pixel, not only at a tile's first), both under the descriptor rule, which binds to the reference
// lane and holds for both since they share their inputs.
//
// With VERTEX_CONE defined, the miter checks the registers that the vertex registers depend on
// and the vertex registers themselves, and leaves the stages behind them unobserved, so that the
// solver never compares the two copies of the carry-save trees. EDGE_STAGE adds the edge stage.
// With neither, the edge stage is assumed equal, as the EDGE_STAGE proof shows on the same model,
// and every other register and the lane outputs are compared. The two parts need different
// solvers, so they are two proofs.
module psc_lane_miter
  import psc_pkg::*;
(
  input  logic                      clk,
  input  logic                      initial_step,
  input  logic                      rst_n,
  input  logic                      tile_valid,
  input  logic [IMAGE_BITS-1:0]     tile_out_x,
  input  logic [IMAGE_BITS-1:0]     tile_out_y,
  input  logic [IMAGE_BITS-1:0]     tile_win_x,
  input  logic [IMAGE_BITS-1:0]     tile_win_y,
  input  logic [WIN_BITS-1:0]       tile_lim_x0,
  input  logic [WIN_BITS-1:0]       tile_lim_x1,
  input  logic [WIN_BITS-1:0]       tile_lim_y0,
  input  logic [WIN_BITS-1:0]       tile_lim_y1,
  input  logic [4*VERTEX_BITS-1:0]  tile_vertex,
  input  logic                      coord_credit,
  input  logic                      fraction_pop
);

  localparam int OUTPUT_BITS = 1 + 2*WIN_BITS + 2 + 1 + 2*FRAC_BITS;

  logic [OUTPUT_BITS-1:0]  reference_outputs;
  logic [OUTPUT_BITS-1:0]  mutant_outputs;
  logic                    reset_seen = 1'b0;

  psc_lane_coord u_reference (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .tile_valid     (tile_valid),
    .tile_out_x     (tile_out_x),
    .tile_out_y     (tile_out_y),
    .tile_win_x     (tile_win_x),
    .tile_win_y     (tile_win_y),
    .tile_lim_x0    (tile_lim_x0),
    .tile_lim_x1    (tile_lim_x1),
    .tile_lim_y0    (tile_lim_y0),
    .tile_lim_y1    (tile_lim_y1),
    .tile_vertex    (tile_vertex),
    .coord_valid    (reference_outputs[0]),
    .coord_x        (reference_outputs[1 +: WIN_BITS]),
    .coord_y        (reference_outputs[1 + WIN_BITS +: WIN_BITS]),
    .coord_x_edge   (reference_outputs[1 + 2*WIN_BITS]),
    .coord_y_edge   (reference_outputs[2 + 2*WIN_BITS]),
    .coord_credit   (coord_credit),
    .fraction_valid (reference_outputs[3 + 2*WIN_BITS]),
    .fraction       (reference_outputs[4 + 2*WIN_BITS +: 2*FRAC_BITS]),
    .fraction_pop   (fraction_pop)
  );

  psc_lane_coord_mutant u_mutant (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .tile_valid     (tile_valid),
    .tile_out_x     (tile_out_x),
    .tile_out_y     (tile_out_y),
    .tile_win_x     (tile_win_x),
    .tile_win_y     (tile_win_y),
    .tile_lim_x0    (tile_lim_x0),
    .tile_lim_x1    (tile_lim_x1),
    .tile_lim_y0    (tile_lim_y0),
    .tile_lim_y1    (tile_lim_y1),
    .tile_vertex    (tile_vertex),
    .coord_valid    (mutant_outputs[0]),
    .coord_x        (mutant_outputs[1 +: WIN_BITS]),
    .coord_y        (mutant_outputs[1 + WIN_BITS +: WIN_BITS]),
    .coord_x_edge   (mutant_outputs[1 + 2*WIN_BITS]),
    .coord_y_edge   (mutant_outputs[2 + 2*WIN_BITS]),
    .coord_credit   (coord_credit),
    .fraction_valid (mutant_outputs[3 + 2*WIN_BITS]),
    .fraction       (mutant_outputs[4 + 2*WIN_BITS +: 2*FRAC_BITS]),
    .fraction_pop   (fraction_pop)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

`define SAME(signal) (u_reference.signal == u_mutant.signal)

  // register groups of the two lanes
  logic same_input;
  logic same_queue;
  logic same_sequence;
  logic same_fetch;
  logic same_place;
  logic same_vertex;
  logic same_edge;
  logic same_mix;
  logic same_low;
  logic same_source;
  logic same_valid;
  logic same_coord;
  logic same_fraction;

  assign same_input = `SAME(input_valid) && `SAME(input_out_x) && `SAME(input_out_y) && `SAME(input_win_x) && `SAME(input_win_y) &&
      `SAME(input_lim_x0) && `SAME(input_lim_x1) && `SAME(input_lim_y0) && `SAME(input_lim_y1) && `SAME(input_vertex);
  assign same_queue = `SAME(queue[0]) && `SAME(queue[1]);
  assign same_sequence = `SAME(write_index) && `SAME(front_index) && `SAME(pending) && `SAME(pixel);
  assign same_fetch = `SAME(fetch_index) && `SAME(fetch_pixel) && `SAME(fetch_u) && `SAME(fetch_v) && `SAME(fetch_x) && `SAME(fetch_y);
  assign same_place = `SAME(place_index) && `SAME(place_u) && `SAME(place_v) && `SAME(place_x) && `SAME(place_y);
  assign same_vertex = `SAME(place_vertex);
  assign same_edge = `SAME(edge_sum) && `SAME(edge_carry) && `SAME(edge_index) && `SAME(edge_v) && `SAME(edge_x) && `SAME(edge_y);
  assign same_mix = `SAME(mix_sum) && `SAME(mix_carry) && `SAME(mix_index);
  assign same_low = `SAME(low_fraction) && `SAME(low_carry_out) && `SAME(low_upper) && `SAME(low_index);
  assign same_source = `SAME(source_position) && `SAME(source_fraction) && `SAME(source_index);
  assign same_valid = `SAME(fetch_valid) && `SAME(place_valid) && `SAME(edge_valid) && `SAME(mix_valid) && `SAME(low_valid) && `SAME(source_valid);
  assign same_coord = `SAME(coord_valid) && `SAME(coord_x) && `SAME(coord_y) && `SAME(coord_x_edge) && `SAME(coord_y_edge) &&
      `SAME(coord_credit_q) && `SAME(credits);
  assign same_fraction = `SAME(fraction_entry) && `SAME(fraction_write_select) && `SAME(fraction_read_select) && `SAME(fraction_count);

  // Both lanes start in one state, so that registers without reset hold the same unknown value,
  // and take reset at the first clock edge.
  always_comb begin
    if (initial_step) begin
      assume (!rst_n);
      assume (same_input && same_queue && same_sequence && same_fetch && same_place && same_vertex && same_edge);
      assume (same_mix && same_low && same_source && same_valid && same_coord && same_fraction);
    end
  end

`ifndef VERTEX_CONE
`ifndef EDGE_STAGE
  always_comb begin
    if (reset_seen)
      outputs_equal: assert (reference_outputs == mutant_outputs);
  end
`endif
`endif

  // Every register of the two lanes holds the same value in every step, except that the
  // vertex registers agree only while the place stage is valid. The mutant also loads them in
  // the reset cycle and at later pixels, where the reference keeps the vertex property.
`ifndef DROP_STATE_LEMMAS
  always_comb begin
    // reset comes at the first clock edge, in both lanes' rules and in the miter
    if (!initial_step)
      reset_taken: assert (reset_seen && u_reference.u_vertex_rules.reset_seen);
    assert (same_input);
    assert (same_queue);
    assert (same_sequence);
    assert (same_fetch);
    assert (same_place);
    if (u_reference.place_valid)
      vertex_equal: assert (same_vertex);
    assert (same_valid);
    assert (`SAME(coord_valid) && `SAME(coord_credit_q) && `SAME(credits));
    assert (`SAME(fraction_count));
`ifndef VERTEX_CONE
`ifdef EDGE_STAGE
    edge_equal: assert (same_edge);
`else
    // proved by the EDGE_STAGE proof
    edge_equal: assume (same_edge);
    assert (same_mix);
    assert (same_low);
    assert (same_source);
    assert (same_coord);
    assert (same_fraction);
`endif
`endif
  end
`elsif VERTEX_CONE
  // without the rule's lemmas, only the vertex registers are compared while the place stage holds
  always_comb begin
    if (reset_seen && u_reference.place_valid)
      vertex_equal: assert (same_vertex);
  end
`endif

  // the mutant reloads the vertices at a later pixel of a tile while a second descriptor is held
  always_comb begin
    if (reset_seen && rst_n)
      mutant_reload: cover (u_mutant.vertex_load && u_mutant.fetch_pixel != '0 && u_reference.pending == 2'd2);
  end

  // a request for a later pixel, which takes the reloaded vertices, leaves with a second descriptor held
`ifndef VERTEX_CONE
`ifndef DROP_STATE_LEMMAS
  always_comb begin
    if (reset_seen && rst_n)
      reloaded_request: cover (u_reference.coord_valid && u_reference.u_vertex_rules.requests != '0 && u_reference.pending == 2'd2);
  end
`endif
`endif

`undef SAME

endmodule
