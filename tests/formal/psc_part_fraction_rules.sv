module psc_part_fraction_rules
  import psc_pkg::*;
#(
  parameter int FRACTION_COUNT_BITS = $clog2(FRAC_FIFO_DEPTH + 1),
  parameter int COORD_CREDIT_BITS = $clog2(COORD_FIFO_DEPTH + 1),
  parameter int BUFFER_COUNT_BITS = $clog2(RB_ENTRIES + 1),
  parameter int FRACTION_LIMIT = COORD_FIFO_DEPTH + RB_ENTRIES
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            tile_valid,
  input  logic                            coord_valid,
  input  logic                            coord_credit,
  input  logic                            texel_in_valid,
  input  logic                            credit_rb,
  input  logic                            pixel_valid,
  input  logic                            pixel_credit,
  input  logic [FRACTION_COUNT_BITS-1:0]  fraction_count,
  input  logic [COORD_CREDIT_BITS-1:0]    coord_credits,
  input  logic                            coord_credit_q,
  input  logic                            lane_valid,
  input  logic [BUFFER_COUNT_BITS-1:0]    buffer_count
);

  logic        reset_seen = 1'b0;
  logic [1:0]  outstanding;
  logic [7:0]  requests;
  logic        retire;
  logic [5:0]  requests_held;
  logic [5:0]  reads_in_flight;
  logic [5:0]  buffer_credits;
  logic [5:0]  pixels_held;
  logic [7:0]  coord_loop;
  logic [7:0]  buffer_loop;
  logic [7:0]  texels_owed;

  // descriptor rule, with the 256th request of a tile ending its descriptor in its own cycle
  assign retire = coord_valid & (requests == '1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
      requests <= '0;
    end else begin
      outstanding <= outstanding + 2'(tile_valid) - 2'(retire);
      requests <= requests + 8'(coord_valid);
    end
  end

  always_comb begin
    if (reset_seen && rst_n)
      assume (!tile_valid || outstanding - 2'(retire) < 2'd2);
  end

  // The top's side at the partition pins. A coordinate credit stands for the issue of that
  // request's read, so it also takes a return-buffer credit. Every step is allowed in the same
  // cycle as its cause, which no top can do, so that any top with more delay is covered too.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
      requests_held <= '0;
      reads_in_flight <= '0;
      buffer_credits <= 6'(RB_ENTRIES);
      pixels_held <= '0;
    end else begin
      requests_held <= requests_held + 6'(coord_valid) - 6'(coord_credit);
      reads_in_flight <= reads_in_flight + 6'(coord_credit) - 6'(texel_in_valid);
      buffer_credits <= buffer_credits + 6'(credit_rb) - 6'(coord_credit);
      pixels_held <= pixels_held + 6'(pixel_valid) - 6'(pixel_credit);
    end
  end

  // credit rules
  always_comb begin
    if (reset_seen && rst_n) begin
      assume (!coord_credit || requests_held + 6'(coord_valid) != '0);
`ifndef DROP_BUFFER_CREDIT_RULE
      assume (!coord_credit || buffer_credits + 6'(credit_rb) != '0);
`endif
      assume (!texel_in_valid || reads_in_flight + 6'(coord_credit) != '0);
      assume (!pixel_credit || pixels_held + 6'(pixel_valid) != '0);
    end
  end

  // the queue never holds the lane
  always_comb begin
    if (reset_seen) begin
      fraction_room: assert (fraction_count != FRACTION_COUNT_BITS'(FRAC_FIFO_DEPTH));
`ifndef DROP_BUFFER_CREDIT_RULE
      fraction_bound: assert (fraction_count <= FRACTION_COUNT_BITS'(FRACTION_LIMIT));
`endif
    end
  end

  // the bound is reached under the rules
  always_comb begin
    if (reset_seen && rst_n)
      fraction_full: cover (fraction_count == FRACTION_COUNT_BITS'(FRACTION_LIMIT));
  end

  // Each credit loop keeps its own count, and every fraction belongs to a request that the top
  // holds, a read in flight, or texels in the lane input register or the return buffer. These
  // lemmas make the bound inductive.
  assign coord_loop = 8'(coord_credits) + 8'(coord_credit_q) + 8'(coord_valid) + 8'(requests_held);
  assign buffer_loop = 8'(buffer_credits) + 8'(credit_rb) + 8'(reads_in_flight) + 8'(lane_valid) + 8'(buffer_count);
  assign texels_owed = 8'(coord_valid) + 8'(requests_held) + 8'(reads_in_flight) + 8'(lane_valid) + 8'(buffer_count);

  always_comb begin
    if (reset_seen) begin
      assert (coord_loop == 8'(COORD_FIFO_DEPTH));
      assert (8'(fraction_count) == texels_owed);
`ifndef DROP_BUFFER_CREDIT_RULE
      assert (buffer_loop == 8'(RB_ENTRIES));
`endif
    end
  end

endmodule

bind psc_part psc_part_fraction_rules u_fraction_rules (
  .clk            (clk),
  .rst_n          (rst_q),
  .tile_valid     (tile_valid),
  .coord_valid    (coord_valid),
  .coord_credit   (coord_credit),
  .texel_in_valid (texel_in_valid),
  .credit_rb      (credit_rb),
  .pixel_valid    (pixel_valid),
  .pixel_credit   (pixel_credit),
  .fraction_count (u_lane_coord.fraction_count),
  .coord_credits  (u_lane_coord.credits),
  .coord_credit_q (u_lane_coord.coord_credit_q),
  .lane_valid     (u_return_buffer.lane_valid),
  .buffer_count   (u_return_buffer.count)
);
