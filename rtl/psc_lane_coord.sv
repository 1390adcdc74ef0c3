module psc_lane_coord
  import psc_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // tile descriptor
  input  logic                              tile_valid,
  input  logic [IMAGE_BITS-1:0]             tile_out_x,
  input  logic [IMAGE_BITS-1:0]             tile_out_y,
  input  logic [IMAGE_BITS-1:0]             tile_win_x,
  input  logic [IMAGE_BITS-1:0]             tile_win_y,
  input  logic [WIN_BITS-1:0]               tile_lim_x0,
  input  logic [WIN_BITS-1:0]               tile_lim_x1,
  input  logic [WIN_BITS-1:0]               tile_lim_y0,
  input  logic [WIN_BITS-1:0]               tile_lim_y1,
  input  logic [4*VERTEX_BITS-1:0]          tile_vertex,

  // coordinate requests
  output logic                              coord_valid,
  output logic [WIN_BITS-1:0]               coord_x,
  output logic [WIN_BITS-1:0]               coord_y,
  output logic                              coord_x_edge,
  output logic                              coord_y_edge,
  input  logic                              coord_credit,

  // fraction queue, read by the filter
  output logic                              fraction_valid,
  output logic [2*FRAC_BITS-1:0]            fraction,
  input  logic                              fraction_pop
);

  // a mesh cell spans 64 output pixels, and the source sum has its binary point at bit 16
  localparam int CELL_BITS = 6;
  localparam int COMPONENT_BITS = VERTEX_BITS / 2;
  localparam int POINT_BITS = 2*CELL_BITS + FRAC_BITS;
  localparam int OFFSET_BITS = IMAGE_BITS + 1;
  localparam int PLACE_BITS = IMAGE_BITS + 2;
  localparam int SUM_BITS = PLACE_BITS + POINT_BITS + 1;
  localparam int SOURCE_BITS = SUM_BITS - POINT_BITS;

  // carry-save rows of the edge and mix stages
  localparam int EDGE_ROWS = CELL_BITS + 1;
  localparam int EDGE_BITS = COMPONENT_BITS + CELL_BITS;
  localparam int MIX_ROWS = 2 + 2*CELL_BITS + 2;
  localparam logic [COMPONENT_BITS-1:0] VERTEX_OFFSET = 1 << (COMPONENT_BITS - 1);
  localparam logic [SUM_BITS-1:0] BIAS = SUM_BITS'(VERTEX_OFFSET) << (2*CELL_BITS);

  localparam int PIXEL_BITS_PER_TILE = $clog2(GROUPS_PER_TILE);
  localparam int COLUMN_BITS = $clog2(TILE_SIZE / LANES);
  localparam int ROW_BITS = PIXEL_BITS_PER_TILE - COLUMN_BITS;
  localparam int TILE_INDEX_BITS = $clog2(TILE_QUEUE_DEPTH);
  localparam int PENDING_BITS = $clog2(TILE_QUEUE_DEPTH + 1);
  localparam int CREDIT_BITS = $clog2(COORD_FIFO_DEPTH + 1);
  localparam int FRACTION_COUNT_BITS = $clog2(FRAC_FIFO_DEPTH + 1);

  typedef struct packed {
    logic [CELL_BITS-1:0]               cell_u;
    logic [CELL_BITS-1:0]               cell_v;
    logic signed [OFFSET_BITS-1:0]      offset_x;
    logic signed [OFFSET_BITS-1:0]      offset_y;
    logic [WIN_BITS-1:0]                lim_x0;
    logic [WIN_BITS-1:0]                lim_x1;
    logic [WIN_BITS-1:0]                lim_y0;
    logic [WIN_BITS-1:0]                lim_y1;
    logic [4*VERTEX_BITS-1:0]           vertex;
  } tile_t;

  logic                                 input_valid;
  logic                                 input_clk;
  logic [IMAGE_BITS-1:0]                input_out_x;
  logic [IMAGE_BITS-1:0]                input_out_y;
  logic [IMAGE_BITS-1:0]                input_win_x;
  logic [IMAGE_BITS-1:0]                input_win_y;
  logic [WIN_BITS-1:0]                  input_lim_x0;
  logic [WIN_BITS-1:0]                  input_lim_x1;
  logic [WIN_BITS-1:0]                  input_lim_y0;
  logic [WIN_BITS-1:0]                  input_lim_y1;
  logic [4*VERTEX_BITS-1:0]             input_vertex;

  tile_t                                incoming;
  tile_t                                queue [TILE_QUEUE_DEPTH];
  logic [TILE_INDEX_BITS-1:0]           write_index;
  logic [TILE_INDEX_BITS-1:0]           front_index;
  logic [PENDING_BITS-1:0]              pending;
  logic [PIXEL_BITS_PER_TILE-1:0]       pixel;
  logic                                 last_pixel;

  logic                                 coord_credit_q;
  logic [CREDIT_BITS-1:0]               credits;
  logic [FRACTION_COUNT_BITS-1:0]       fraction_count;
  logic                                 output_ready;
  logic                                 output_load;
  logic                                 advance;
  logic                                 issue;

  logic                                 fetch_valid;
  logic [TILE_INDEX_BITS-1:0]           fetch_index;
  logic [PIXEL_BITS_PER_TILE-1:0]       fetch_pixel;
  logic [CELL_BITS-1:0]                 fetch_u;
  logic [CELL_BITS-1:0]                 fetch_v;
  logic signed [OFFSET_BITS-1:0]        fetch_x;
  logic signed [OFFSET_BITS-1:0]        fetch_y;
  logic                                 fetch_clk;

  logic [COLUMN_BITS+1:0]               column_step;
  logic [ROW_BITS-1:0]                  row_step;
  logic                                 place_valid;
  logic [TILE_INDEX_BITS-1:0]           place_index;
  logic [CELL_BITS-1:0]                 place_u;
  logic [CELL_BITS-1:0]                 place_v;
  logic signed [PLACE_BITS-1:0]         place_x;
  logic signed [PLACE_BITS-1:0]         place_y;
  logic [4*VERTEX_BITS-1:0]             place_vertex;
  logic                                 vertex_load;
  logic                                 place_clk;
  logic                                 vertex_clk;

  logic                                 edge_valid;
  logic [TILE_INDEX_BITS-1:0]           edge_index;
  logic [CELL_BITS-1:0]                 edge_v;
  logic signed [PLACE_BITS-1:0]         edge_x;
  logic signed [PLACE_BITS-1:0]         edge_y;
  logic [EDGE_BITS-1:0]                 edge_sum [2][2];
  logic [EDGE_BITS-1:0]                 edge_carry [2][2];
  logic                                 edge_clk;

  logic                                 mix_valid;
  logic [TILE_INDEX_BITS-1:0]           mix_index;
  logic [SUM_BITS-1:0]                  mix_sum [2];
  logic [SUM_BITS-1:0]                  mix_carry [2];
  logic                                 mix_clk;

  logic                                 low_valid;
  logic [TILE_INDEX_BITS-1:0]           low_index;
  logic [FRAC_BITS-1:0]                 low_fraction [2];
  logic                                 low_carry_out [2];
  logic [SOURCE_BITS-1:0]               low_upper [2];
  logic                                 low_clk;

  logic                                 source_valid;
  logic [TILE_INDEX_BITS-1:0]           source_index;
  logic signed [SOURCE_BITS-1:0]        source_position [2];
  logic [FRAC_BITS-1:0]                 source_fraction [2];
  logic                                 source_clk;

  logic [WIN_BITS-1:0]                  limit_low [2];
  logic [WIN_BITS-1:0]                  limit_high [2];
  logic [WIN_BITS-1:0]                  clamped [2];
  logic [FRAC_BITS-1:0]                 clamped_fraction [2];
  logic                                 edge_flag [2];
  logic                                 coord_clk;

  // tile input register
  psc_clock_gate u_gate_input (
    .clk         (clk),
    .enable      (tile_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_out_x <= tile_out_x;
    input_out_y <= tile_out_y;
    input_win_x <= tile_win_x;
    input_win_y <= tile_win_y;
    input_lim_x0 <= tile_lim_x0;
    input_lim_x1 <= tile_lim_x1;
    input_lim_y0 <= tile_lim_y0;
    input_lim_y1 <= tile_lim_y1;
    input_vertex <= tile_vertex;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= tile_valid;
    end
  end

  // tile queue, with the output origin taken relative to the window
  always_comb begin
    incoming.cell_u = input_out_x[CELL_BITS-1:0];
    incoming.cell_v = input_out_y[CELL_BITS-1:0];
    incoming.offset_x = $signed({1'b0, input_out_x}) - $signed({1'b0, input_win_x});
    incoming.offset_y = $signed({1'b0, input_out_y}) - $signed({1'b0, input_win_y});
    incoming.lim_x0 = input_lim_x0;
    incoming.lim_x1 = input_lim_x1;
    incoming.lim_y0 = input_lim_y0;
    incoming.lim_y1 = input_lim_y1;
    incoming.vertex = input_vertex;
  end

  for (genvar entry = 0; entry < TILE_QUEUE_DEPTH; entry++) begin : per_tile_entry
    logic   entry_load;
    logic   entry_clk;
    tile_t  tile;

    assign entry_load = input_valid & (write_index == TILE_INDEX_BITS'(entry));

    psc_clock_gate u_gate_tile (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      tile <= incoming;
    end

    assign queue[entry] = tile;
  end

  // pixel sequence of the front tile
  assign output_ready = (credits != '0) & (fraction_count != FRACTION_COUNT_BITS'(FRAC_FIFO_DEPTH));
  assign advance = !source_valid | output_ready;
  assign issue = advance & (pending != '0);
  assign last_pixel = (pixel == '1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      front_index <= '0;
      pending <= '0;
      pixel <= '0;
    end else begin
      if (input_valid) begin
        write_index <= write_index + 1'b1;
      end
      if (issue) begin
        pixel <= pixel + 1'b1;
      end
      if (issue & last_pixel) begin
        front_index <= front_index + 1'b1;
      end
      pending <= pending + PENDING_BITS'(input_valid) - PENDING_BITS'(issue & last_pixel);
    end
  end

  // fetch stage, the origin of the front tile registered ahead of the adders
  psc_clock_gate u_gate_fetch (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    fetch_index <= front_index;
    fetch_pixel <= pixel;
    fetch_u <= queue[front_index].cell_u;
    fetch_v <= queue[front_index].cell_v;
    fetch_x <= queue[front_index].offset_x;
    fetch_y <= queue[front_index].offset_y;
  end

  // place stage, X and Y relative to the window and u, v within the mesh cell
  assign column_step = {fetch_pixel[COLUMN_BITS-1:0], 2'b00};
  assign row_step = fetch_pixel[PIXEL_BITS_PER_TILE-1:COLUMN_BITS];

  psc_clock_gate u_gate_place (
    .clk         (clk),
    .enable      (advance & fetch_valid),
    .test_enable (scan_en),
    .gated_clk   (place_clk)
  );

  always_ff @(posedge place_clk) begin
    place_index <= fetch_index;
    place_u <= fetch_u + CELL_BITS'(column_step);
    place_v <= fetch_v + CELL_BITS'(row_step);
    place_x <= PLACE_BITS'(fetch_x) + PLACE_BITS'(column_step);
    place_y <= PLACE_BITS'(fetch_y) + PLACE_BITS'(row_step);
  end

  // vertices of the tile in the place stage, loaded with its first pixel
  assign vertex_load = advance & fetch_valid & (fetch_pixel == '0);

  psc_clock_gate u_gate_vertex (
    .clk         (clk),
    .enable      (vertex_load),
    .test_enable (scan_en),
    .gated_clk   (vertex_clk)
  );

  always_ff @(posedge vertex_clk) begin
    place_vertex <= queue[fetch_index].vertex;
  end

  // Every sum stays in carry-save form until the low and source stages resolve it in two halves,
  // because synthesis builds a whole sum as one chain of full adders that fills the period. Each
  // vertex is offset by 2^15 so that all rows are unsigned, and the bias row takes that back.

  // edge stage, V00 (64 - u) + V10 u on the top edge and V01 (64 - u) + V11 u on the bottom edge,
  // taken as the near vertex plus one row per bit of u holding the far or the near vertex
  psc_clock_gate u_gate_edge (
    .clk         (clk),
    .enable      (advance & place_valid),
    .test_enable (scan_en),
    .gated_clk   (edge_clk)
  );

  for (genvar component = 0; component < 2; component++) begin : per_component_edge
    for (genvar side = 0; side < 2; side++) begin : per_side
      logic [COMPONENT_BITS-1:0] near;
      logic [COMPONENT_BITS-1:0] far;
      logic [EDGE_BITS-1:0]      rows [3*EDGE_ROWS - 4];

      assign near = place_vertex[(2*side)*VERTEX_BITS + COMPONENT_BITS*component +: COMPONENT_BITS] ^ VERTEX_OFFSET;
      assign far = place_vertex[(2*side + 1)*VERTEX_BITS + COMPONENT_BITS*component +: COMPONENT_BITS] ^ VERTEX_OFFSET;

      // each step takes three rows from the front and appends their sum and carry
      always_comb begin
        rows[0] = EDGE_BITS'(near);
        for (int bit_index = 0; bit_index < CELL_BITS; bit_index++) begin
          rows[1 + bit_index] = EDGE_BITS'(place_u[bit_index] ? far : near) << bit_index;
        end
        for (int step = 0; step < EDGE_ROWS - 2; step++) begin
          rows[EDGE_ROWS + 2*step] = rows[3*step] ^ rows[3*step + 1] ^ rows[3*step + 2];
          rows[EDGE_ROWS + 2*step + 1] = ((rows[3*step] & rows[3*step + 1]) | (rows[3*step] & rows[3*step + 2]) | (rows[3*step + 1] & rows[3*step + 2])) << 1;
        end
      end

      always_ff @(posedge edge_clk) begin
        edge_sum[component][side] <= rows[3*EDGE_ROWS - 6];
        edge_carry[component][side] <= rows[3*EDGE_ROWS - 5];
      end
    end
  end

  always_ff @(posedge edge_clk) begin
    edge_index <= place_index;
    edge_v <= place_v;
    edge_x <= place_x;
    edge_y <= place_y;
  end

  // mix stage, 65536 X' + a (64 - v) + b v with a and b from the top and bottom edges, each
  // bit of v choosing both vectors of b or of a
  psc_clock_gate u_gate_mix (
    .clk         (clk),
    .enable      (advance & edge_valid),
    .test_enable (scan_en),
    .gated_clk   (mix_clk)
  );

  for (genvar component = 0; component < 2; component++) begin : per_component_mix
    logic signed [PLACE_BITS-1:0] relative;
    logic [SUM_BITS-1:0]          rows [3*MIX_ROWS - 4];

    assign relative = (component == 0) ? edge_x : edge_y;

    always_comb begin
      rows[0] = SUM_BITS'(edge_sum[component][0]);
      rows[1] = SUM_BITS'(edge_carry[component][0]);
      for (int bit_index = 0; bit_index < CELL_BITS; bit_index++) begin
        rows[2 + 2*bit_index] = SUM_BITS'(edge_v[bit_index] ? edge_sum[component][1] : edge_sum[component][0]) << bit_index;
        rows[3 + 2*bit_index] = SUM_BITS'(edge_v[bit_index] ? edge_carry[component][1] : edge_carry[component][0]) << bit_index;
      end
      rows[MIX_ROWS - 2] = SUM_BITS'(relative) << POINT_BITS;
      rows[MIX_ROWS - 1] = -BIAS;
      for (int step = 0; step < MIX_ROWS - 2; step++) begin
        rows[MIX_ROWS + 2*step] = rows[3*step] ^ rows[3*step + 1] ^ rows[3*step + 2];
        rows[MIX_ROWS + 2*step + 1] = ((rows[3*step] & rows[3*step + 1]) | (rows[3*step] & rows[3*step + 2]) | (rows[3*step + 1] & rows[3*step + 2])) << 1;
      end
    end

    always_ff @(posedge mix_clk) begin
      mix_sum[component] <= rows[3*MIX_ROWS - 6];
      mix_carry[component] <= rows[3*MIX_ROWS - 5];
    end
  end

  always_ff @(posedge mix_clk) begin
    mix_index <= edge_index;
  end

  // low stage, the lower 16 bits with the fraction and their carry out, and the upper bits apart
  psc_clock_gate u_gate_low (
    .clk         (clk),
    .enable      (advance & mix_valid),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  for (genvar component = 0; component < 2; component++) begin : per_component_low
    logic [POINT_BITS:0] lower;

    assign lower = (POINT_BITS+1)'(mix_sum[component][POINT_BITS-1:0]) + (POINT_BITS+1)'(mix_carry[component][POINT_BITS-1:0]);

    always_ff @(posedge low_clk) begin
      low_fraction[component] <= lower[POINT_BITS-1:POINT_BITS-FRAC_BITS];
      low_carry_out[component] <= lower[POINT_BITS];
      low_upper[component] <= mix_sum[component][SUM_BITS-1:POINT_BITS] + mix_carry[component][SUM_BITS-1:POINT_BITS];
    end
  end

  always_ff @(posedge low_clk) begin
    low_index <= mix_index;
  end

  // source stage, the integer part relative to the window takes the carry of the lower bits
  psc_clock_gate u_gate_source (
    .clk         (clk),
    .enable      (advance & low_valid),
    .test_enable (scan_en),
    .gated_clk   (source_clk)
  );

  for (genvar component = 0; component < 2; component++) begin : per_component_source
    always_ff @(posedge source_clk) begin
      source_position[component] <= low_upper[component] + SOURCE_BITS'(low_carry_out[component]);
      source_fraction[component] <= low_fraction[component];
    end
  end

  always_ff @(posedge source_clk) begin
    source_index <= low_index;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      place_valid <= 1'b0;
      edge_valid <= 1'b0;
      mix_valid <= 1'b0;
      low_valid <= 1'b0;
      source_valid <= 1'b0;
    end else if (advance) begin
      fetch_valid <= issue;
      place_valid <= fetch_valid;
      edge_valid <= place_valid;
      mix_valid <= edge_valid;
      low_valid <= mix_valid;
      source_valid <= low_valid;
    end
  end

  // clamp to the footprint
  assign limit_low[0] = queue[source_index].lim_x0;
  assign limit_high[0] = queue[source_index].lim_x1;
  assign limit_low[1] = queue[source_index].lim_y0;
  assign limit_high[1] = queue[source_index].lim_y1;

  for (genvar component = 0; component < 2; component++) begin : per_component_clamp
    logic below;
    logic above;

    assign below = source_position[component] < $signed(SOURCE_BITS'(limit_low[component]));
    assign above = below ? (limit_low[component] >= limit_high[component]) : (source_position[component] >= $signed(SOURCE_BITS'(limit_high[component])));
    assign clamped[component] = above ? limit_high[component] : (below ? limit_low[component] : source_position[component][WIN_BITS-1:0]);
    assign clamped_fraction[component] = (below | above) ? '0 : source_fraction[component];
    assign edge_flag[component] = above;
  end

  // coordinate output register and credits
  assign output_load = source_valid & output_ready;

  psc_clock_gate u_gate_coord (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (coord_clk)
  );

  always_ff @(posedge coord_clk) begin
    coord_x <= clamped[0];
    coord_y <= clamped[1];
    coord_x_edge <= edge_flag[0];
    coord_y_edge <= edge_flag[1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coord_valid <= 1'b0;
      coord_credit_q <= 1'b0;
      credits <= CREDIT_BITS'(COORD_FIFO_DEPTH);
    end else begin
      coord_valid <= output_load;
      coord_credit_q <= coord_credit;
      credits <= credits - CREDIT_BITS'(output_load) + CREDIT_BITS'(coord_credit_q);
    end
  end

  // fraction queue
  logic [2*FRAC_BITS-1:0]           fraction_entry [FRAC_FIFO_DEPTH];
  logic [FRAC_FIFO_DEPTH-1:0]       fraction_write_select;
  logic [FRAC_FIFO_DEPTH-1:0]       fraction_read_select;

  for (genvar entry = 0; entry < FRAC_FIFO_DEPTH; entry++) begin : per_fraction_entry
    logic                   entry_load;
    logic                   entry_clk;
    logic [2*FRAC_BITS-1:0] word;

    assign entry_load = output_load & fraction_write_select[entry];

    psc_clock_gate u_gate_fraction (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= {clamped_fraction[1], clamped_fraction[0]};
    end

    assign fraction_entry[entry] = word;
  end

  // one-hot ring pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fraction_write_select <= FRAC_FIFO_DEPTH'(1);
      fraction_read_select <= FRAC_FIFO_DEPTH'(1);
      fraction_count <= '0;
    end else begin
      if (output_load) begin
        fraction_write_select <= {fraction_write_select[FRAC_FIFO_DEPTH-2:0], fraction_write_select[FRAC_FIFO_DEPTH-1]};
      end
      if (fraction_pop) begin
        fraction_read_select <= {fraction_read_select[FRAC_FIFO_DEPTH-2:0], fraction_read_select[FRAC_FIFO_DEPTH-1]};
      end
      fraction_count <= fraction_count + FRACTION_COUNT_BITS'(output_load) - FRACTION_COUNT_BITS'(fraction_pop);
    end
  end

  always_comb begin
    fraction = '0;
    for (int entry = 0; entry < FRAC_FIFO_DEPTH; entry++) begin
      fraction = fraction | (fraction_entry[entry] & {(2*FRAC_BITS){fraction_read_select[entry]}});
    end
  end

  assign fraction_valid = (fraction_count != '0);

endmodule
