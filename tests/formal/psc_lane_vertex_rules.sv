module psc_lane_vertex_rules
  import psc_pkg::*;
#(
  parameter int PIXEL_BITS_PER_TILE = $clog2(GROUPS_PER_TILE),
  parameter int TILE_INDEX_BITS = $clog2(TILE_QUEUE_DEPTH),
  parameter int PENDING_BITS = $clog2(TILE_QUEUE_DEPTH + 1)
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            tile_valid,
  input  logic                            coord_valid,
  input  logic                            input_valid,
  input  logic [PENDING_BITS-1:0]         pending,
  input  logic [TILE_INDEX_BITS-1:0]      write_index,
  input  logic [TILE_INDEX_BITS-1:0]      front_index,
  input  logic [PIXEL_BITS_PER_TILE-1:0]  pixel,
  input  logic                            advance,
  input  logic                            fetch_valid,
  input  logic [TILE_INDEX_BITS-1:0]      fetch_index,
  input  logic [PIXEL_BITS_PER_TILE-1:0]  fetch_pixel,
  input  logic [5:0]                      stage_valid,
  input  logic [4*VERTEX_BITS-1:0]        fetch_vertex,
  input  logic [4*VERTEX_BITS-1:0]        place_vertex
);

  logic                            reset_seen = 1'b0;
  logic [1:0]                      outstanding;
  logic [PIXEL_BITS_PER_TILE-1:0]  requests;
  logic                            retire;
  logic [3:0]                      unsent;
  logic                            tail;

  // the lane's 256th request of a tile ends that descriptor in its own cycle
  assign retire = coord_valid & (requests == '1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
      outstanding <= '0;
      requests <= '0;
    end else begin
      outstanding <= outstanding + 2'(tile_valid) - 2'(retire);
      requests <= requests + PIXEL_BITS_PER_TILE'(coord_valid);
    end
  end

  // descriptor rule
`ifndef DROP_DESCRIPTOR_RULE
  always_comb begin
    if (reset_seen && rst_n)
      assume (!tile_valid || outstanding - 2'(retire) < 2'd2);
  end
`endif

  // later pixels of a tile meet the vertices that its first pixel loaded
  always_comb begin
    if (reset_seen && advance && fetch_valid && fetch_pixel != '0)
      vertex_held: assert (fetch_vertex == place_vertex);
  end

  // the vertex property is active with two descriptors held and with requests going out; the
  // mutant miter leaves these to the lane proof and reaches its own
`ifndef SKIP_RULE_COVERS
  always_comb begin
    if (reset_seen && rst_n) begin
      cover (advance && fetch_valid && fetch_pixel == 8'd3 && outstanding == 2'd2 && input_valid);
      cover (advance && fetch_valid && fetch_pixel == 8'd9 && coord_valid && pending == 2'd2);
    end
  end
`endif

  // Pixels issued but not yet counted as requests, and whether some of them belong to a tile
  // that has left the queue front. These lemmas make the vertex property inductive.
  assign unsent = 4'($countones(stage_valid)) + 4'(coord_valid);
  assign tail = PIXEL_BITS_PER_TILE'(unsent) > pixel;

  always_comb begin
    if (reset_seen) begin
      assert (pixel == requests + PIXEL_BITS_PER_TILE'(unsent));
      assert (write_index == front_index + TILE_INDEX_BITS'(pending));
      assert (pixel == '0 || (pending != '0 && fetch_valid));
      if (fetch_valid) begin
        assert (fetch_pixel == pixel - 1'b1);
        assert (fetch_index == front_index - TILE_INDEX_BITS'(fetch_pixel == '1));
      end
`ifndef DROP_DESCRIPTOR_RULE
      assert (outstanding <= 2'd2);
      assert (3'(outstanding) == 3'(input_valid) + 3'(pending) + 3'(tail));
      if (fetch_valid && fetch_pixel != '0)
        assert (fetch_vertex == place_vertex);
`endif
    end
  end

endmodule

bind psc_lane_coord psc_lane_vertex_rules u_vertex_rules (
  .clk          (clk),
  .rst_n        (rst_n),
  .tile_valid   (tile_valid),
  .coord_valid  (coord_valid),
  .input_valid  (input_valid),
  .pending      (pending),
  .write_index  (write_index),
  .front_index  (front_index),
  .pixel        (pixel),
  .advance      (advance),
  .fetch_valid  (fetch_valid),
  .fetch_index  (fetch_index),
  .fetch_pixel  (fetch_pixel),
  .stage_valid  ({fetch_valid, place_valid, edge_valid, mix_valid, low_valid, source_valid}),
  .fetch_vertex (queue[fetch_index].vertex),
  .place_vertex (place_vertex)
);
