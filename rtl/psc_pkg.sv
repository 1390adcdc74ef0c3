package psc_pkg;

  // return buffer depth, set once from the first synthesis
  localparam int RB_ENTRIES = 16;

  // lanes, partitions and banks
  localparam int LANES = 4;
  localparam int PARTS = 4;
  localparam int BANKS = 4;
  localparam int BANK_ADDR_BITS = 8;
  localparam int BANK_WORD_BITS = 128;
  localparam int SLOTS = 4;

  // pixels and coordinates
  localparam int PIXEL_BITS = 30;
  localparam int CHANNEL_BITS = 10;
  localparam int PAIR_BITS = 2 * PIXEL_BITS;
  localparam int QUAD_BITS = 4 * PIXEL_BITS;
  localparam int FRAC_BITS = 4;
  localparam int WIN_BITS = 6;
  localparam int IMAGE_BITS = 12;
  localparam int TILE_SIZE = 32;
  localparam int GROUPS_PER_TILE = 256;

  // mesh
  localparam int VERTEX_BITS = 32;
  localparam int MESH_WORDS = 256;
  localparam int MESH_COLUMNS = 61;
  localparam int CORNERS = 8;
  localparam int WEIGHT_BITS = 9;

  // memory fabric
  localparam int AXI_ADDR_BITS = 32;
  localparam int AXI_DATA_BITS = 256;
  localparam int AXI_ID_BITS = 4;

  // scan chains
  localparam int PART_SCAN_CHAINS = 4;
  localparam int TOP_CLK_SCAN_CHAINS = 3;
  localparam int TOP_PCLK_SCAN_CHAINS = 1;
  localparam int TOP_SCAN_CHAINS = TOP_CLK_SCAN_CHAINS + TOP_PCLK_SCAN_CHAINS;
  localparam int SCAN_CHAINS = TOP_SCAN_CHAINS + PARTS * PART_SCAN_CHAINS;

  // queue depths
  localparam int COORD_FIFO_DEPTH = 8;
  localparam int PIXEL_FIFO_DEPTH = 12;
  localparam int FRAC_FIFO_DEPTH = 32;
  localparam int TILE_QUEUE_DEPTH = 2;
  localparam int AXI_BURSTS = 16;

  // configuration copied into the clk domain at frame start
  typedef struct packed {
    logic [31:0] src_base;
    logic [15:0] src_stride;
    logic [12:0] src_width;
    logic [12:0] src_height;
    logic [6:0]  tiles_x;
    logic [6:0]  tiles_y;
    logic [31:0] mesh_base;
    logic [4:0]  grid_x;
    logic [4:0]  grid_y;
    logic [4:0]  grid_z;
    logic        eye;
  } psc_cfg_t;

  // read errors of the current or last frame
  typedef struct packed {
    logic          stray;
    logic          last;
    logic          id;
    logic [1:0]    resp;
    logic [15:0]   count;
  } psc_error_t;

  // engine status sampled into the pclk domain, new fields above the older ones
  typedef struct packed {
    psc_error_t    error;
    logic          busy;
    logic          axi_error;
    logic          oversize;
    logic [15:0]   frames;
    logic [127:0]  latency;
  } psc_status_t;

endpackage
