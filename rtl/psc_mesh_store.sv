module psc_mesh_store
  import psc_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  // frame
  input  logic [31:14]                   mesh_base,
  input  logic [6:0]                     tiles_x,
  input  logic [3:0]                     cell_x,
  input  logic [3:0]                     cell_y,
  input  logic [3:0]                     cell_z,

  // band fetch
  input  logic                           fetch_start,
  input  logic [5:0]                     fetch_band,
  output logic                           fetch_done,

  // row requests
  output logic                           mesh_request_valid,
  input  logic                           mesh_request_ready,
  output logic [31:8]                    mesh_request_addr,
  output logic [2:0]                     mesh_request_len,
  output logic [2:0]                     mesh_request_corner,
  output logic                           mesh_request_buffer,
  output logic                           mesh_request_row,

  // mesh beats
  input  logic                           mesh_beat_valid,
  output logic                           mesh_beat_ready,
  input  logic [AXI_DATA_BITS-1:0]       mesh_beat_data,
  input  logic [2:0]                     mesh_beat_corner,
  input  logic [4:0]                     mesh_beat_addr,

  // blender reads
  input  logic                           read_enable,
  input  logic [7:0]                     read_addr,
  output logic [CORNERS*VERTEX_BITS-1:0] read_data
);

  logic [5:0]               band;
  logic [3:0]               request_index;
  logic                     requesting;
  logic                     request_load;
  logic [2:0]               row_len;
  logic [3:0]               row_beats;
  logic [2:0]               corner;
  logic [3:0]               point_x;
  logic [3:0]               point_y;
  logic [3:0]               point_z;
  logic [5:0]               mesh_row;
  logic [17:0]              point_base;
  logic [7:0]               beats_left;
  logic                     band_clk;
  logic                     request_clk;
  logic                     count_clk;

  logic                     fetch_open;
  logic [2:0]               word;
  logic                     word_load;
  logic                     beat_end;
  logic                     write_valid;
  logic                     write_now;
  logic [2:0]               write_corner;
  logic [7:0]               write_addr;
  logic [VERTEX_BITS-1:0]   write_data;
  logic                     write_clk;
  logic [CORNERS-1:0]       corner_write;
  logic [CORNERS-1:0]       corner_enable;
  logic [CORNERS-1:0]       mesh_clk;
  logic [7:0]               sram_addr;

  // row length, eight vertices a beat up to column ((tiles_x - 1) >> 1) + 1, which is (tiles_x + 1) >> 1
  assign row_len = 3'((tiles_x + 7'd1) >> 4);
  assign row_beats = {1'b0, row_len} + 4'd1;

  // sixteen row requests per band, two rows of each corner
  psc_clock_gate u_gate_band (
    .clk         (clk),
    .enable      (fetch_start),
    .test_enable (scan_en),
    .gated_clk   (band_clk)
  );

  always_ff @(posedge band_clk) begin
    band <= fetch_band;
  end

  assign request_load = requesting & (~mesh_request_valid | mesh_request_ready);

  always_ff @(posedge clk) begin
    if (!rst_n)
      requesting <= 1'b0;
    else if (fetch_start)
      requesting <= 1'b1;
    else if (request_load && request_index == 4'd15)
      requesting <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      request_index <= '0;
    else if (fetch_start)
      request_index <= '0;
    else if (request_load)
      request_index <= request_index + 4'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      mesh_request_valid <= 1'b0;
    else if (request_load)
      mesh_request_valid <= 1'b1;
    else if (mesh_request_ready)
      mesh_request_valid <= 1'b0;
  end

  assign corner = request_index[3:1];
  assign point_x = cell_x + {3'b0, corner[0]};
  assign point_y = cell_y + {3'b0, corner[1]};
  assign point_z = cell_z + {3'b0, corner[2]};
  assign point_base = mesh_base + {6'b0, point_z, point_y, point_x};
  assign mesh_row = band + {5'b0, request_index[0]};

  psc_clock_gate u_gate_request (
    .clk         (clk),
    .enable      (request_load),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    mesh_request_addr <= {point_base, mesh_row};
    mesh_request_len <= row_len;
    mesh_request_corner <= corner;
    mesh_request_buffer <= band[0];
    mesh_request_row <= request_index[0];
  end

  // band complete once every beat is written
  psc_clock_gate u_gate_count (
    .clk         (clk),
    .enable      (fetch_start | beat_end | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n)
      beats_left <= '0;
    else if (fetch_start)
      beats_left <= {row_beats, 4'b0};
    else
      beats_left <= beats_left - 8'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      fetch_open <= 1'b0;
    else if (fetch_start)
      fetch_open <= 1'b1;
    else if (fetch_done)
      fetch_open <= 1'b0;
  end

  assign fetch_done = fetch_open & (beats_left == 8'd0) & ~write_valid;

  // the beat waits in the read master's skid register, which holds the read
  // channel, while its eight vertices pass one a cycle through the write
  // register into the corner's sram, after any blender read
  assign write_now = write_valid & ~read_enable;
  assign word_load = mesh_beat_valid & (~write_valid | write_now);
  assign beat_end = word_load & (word == 3'd7);
  assign mesh_beat_ready = (word == 3'd7) & (~write_valid | write_now);

  always_ff @(posedge clk) begin
    if (!rst_n)
      word <= '0;
    else if (word_load)
      word <= word + 3'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_valid <= 1'b0;
    else if (word_load)
      write_valid <= 1'b1;
    else if (write_now)
      write_valid <= 1'b0;
  end

  psc_clock_gate u_gate_write (
    .clk         (clk),
    .enable      (word_load),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_corner <= mesh_beat_corner;
    write_addr <= {mesh_beat_addr, word};
    write_data <= mesh_beat_data[VERTEX_BITS*word +: VERTEX_BITS];
  end

  // sram ports
  always_comb begin
    for (int k = 0; k < CORNERS; k++) begin
      corner_write[k] = write_now & (write_corner == 3'(k));
      corner_enable[k] = read_enable | corner_write[k];
    end
  end

  assign sram_addr = read_enable ? read_addr : write_addr;

  // sram clocks, gated by the chip enables
  for (genvar k = 0; k < CORNERS; k++) begin : per_corner
    psc_clock_gate u_gate_mesh (
      .clk         (clk),
      .enable      (corner_enable[k]),
      .test_enable (scan_en),
      .gated_clk   (mesh_clk[k])
    );
  end

  psc_sram_256x32 u_mesh0 (
    .clk    (mesh_clk[0]),
    .enable (corner_enable[0]),
    .write  (corner_write[0]),
    .addr   (sram_addr),
    .wdata  (write_data),
    .rdata  (read_data[0*VERTEX_BITS +: VERTEX_BITS])
  );

  psc_sram_256x32 u_mesh1 (
    .clk    (mesh_clk[1]),
    .enable (corner_enable[1]),
    .write  (corner_write[1]),
    .addr   (sram_addr),
    .wdata  (write_data),
    .rdata  (read_data[1*VERTEX_BITS +: VERTEX_BITS])
  );

  psc_sram_256x32 u_mesh2 (
    .clk    (mesh_clk[2]),
    .enable (corner_enable[2]),
    .write  (corner_write[2]),
    .addr   (sram_addr),
    .wdata  (write_data),
    .rdata  (read_data[2*VERTEX_BITS +: VERTEX_BITS])
  );

  psc_sram_256x32 u_mesh3 (
    .clk    (mesh_clk[3]),
    .enable (corner_enable[3]),
    .write  (corner_write[3]),
    .addr   (sram_addr),
    .wdata  (write_data),
    .rdata  (read_data[3*VERTEX_BITS +: VERTEX_BITS])
  );

  psc_sram_256x32 u_mesh4 (
    .clk    (mesh_clk[4]),
    .enable (corner_enable[4]),
    .write  (corner_write[4]),
    .addr   (sram_addr),
    .wdata  (write_data),
    .rdata  (read_data[4*VERTEX_BITS +: VERTEX_BITS])
  );

  psc_sram_256x32 u_mesh5 (
    .clk    (mesh_clk[5]),
    .enable (corner_enable[5]),
    .write  (corner_write[5]),
    .addr   (sram_addr),
    .wdata  (write_data),
    .rdata  (read_data[5*VERTEX_BITS +: VERTEX_BITS])
  );

  psc_sram_256x32 u_mesh6 (
    .clk    (mesh_clk[6]),
    .enable (corner_enable[6]),
    .write  (corner_write[6]),
    .addr   (sram_addr),
    .wdata  (write_data),
    .rdata  (read_data[6*VERTEX_BITS +: VERTEX_BITS])
  );

  psc_sram_256x32 u_mesh7 (
    .clk    (mesh_clk[7]),
    .enable (corner_enable[7]),
    .write  (corner_write[7]),
    .addr   (sram_addr),
    .wdata  (write_data),
    .rdata  (read_data[7*VERTEX_BITS +: VERTEX_BITS])
  );

endmodule
