module psc_apb_regs
  import psc_pkg::*;
(
  // apb side
  input  logic        pclk,
  input  logic        preset_n,
  input  logic        scan_en,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // engine side
  input  logic        clk,
  input  logic        rst_n,
  input  logic        engine_busy,
  output logic        frame_start,
  output psc_cfg_t    cfg,
  input  psc_status_t status,
  input  logic        error_taken
);

  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CTRL = 10'h001;
  localparam logic [9:0] WORD_STATUS = 10'h002;
  localparam logic [9:0] WORD_SRC_BASE = 10'h003;
  localparam logic [9:0] WORD_SRC_STRIDE = 10'h004;
  localparam logic [9:0] WORD_SRC_SIZE = 10'h005;
  localparam logic [9:0] WORD_TILES = 10'h006;
  localparam logic [9:0] WORD_MESH_BASE = 10'h007;
  localparam logic [9:0] WORD_GRID = 10'h008;
  localparam logic [9:0] WORD_ERROR = 10'h009;
  localparam logic [9:0] WORD_LATENCY0 = 10'h00c;
  localparam logic [9:0] WORD_LATENCY1 = 10'h00d;
  localparam logic [9:0] WORD_LATENCY2 = 10'h00e;
  localparam logic [9:0] WORD_LATENCY3 = 10'h00f;
  localparam logic [31:0] ID_VALUE = 32'h5053_4305;

  typedef struct packed {
    logic         eye;
    logic [4:0]   grid_z;
    logic [4:0]   grid_y;
    logic [4:0]   grid_x;
    logic [17:0]  mesh_base;
    logic [6:0]   tiles_y;
    logic [6:0]   tiles_x;
    logic [12:0]  src_height;
    logic [12:0]  src_width;
    logic [10:0]  src_stride;
    logic [26:0]  src_base;
  } config_word_t;

  logic [7:0]   revision;
  config_word_t config_live;
  config_word_t config_hold;
  config_word_t config_copy;
  psc_status_t  status_hold;
  psc_status_t  status_copy;

  logic [26:0] src_base;
  logic [10:0] src_stride;
  logic [12:0] src_width;
  logic [12:0] src_height;
  logic [6:0]  tiles_x;
  logic [6:0]  tiles_y;
  logic [17:0] mesh_base;
  logic [4:0]  grid_x;
  logic [4:0]  grid_y;
  logic [4:0]  grid_z;
  logic        frame_eye;
  logic [9:0]  word;
  logic        access;
  logic        write_strobe;
  logic        ready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;
  logic [31:0] read_data;
  logic        address_error;
  logic        read_only;
  logic        engine_running;
  logic        engine_reset;
  logic        config_ack_seen;
  logic        status_ack_seen;
  logic        config_request;
  logic        status_request;
  logic        pending;
  logic        cancelled;
  logic        in_flight;
  logic        start_flag;
  logic        start_write;
  logic        status_write;
  logic        handshake_idle;
  logic        launch;
  logic        status_load;
  logic        config_request_seen;
  logic        status_request_seen;
  logic        config_ack;
  logic        status_ack;
  logic        take;
  logic        status_capture;
  logic        read_clk;
  logic        src_base_clk;
  logic        src_stride_clk;
  logic        src_size_clk;
  logic        tiles_clk;
  logic        mesh_base_clk;
  logic        grid_clk;
  logic        config_hold_clk;
  logic        status_copy_clk;
  logic        config_copy_clk;
  logic        status_hold_clk;
  logic        error_seen;
  logic        error_seen_set;
  logic        error_seen_clear;
  logic        error_preset_n;
  logic        error_flag;
  logic        error_in_flight;
  logic        error_hold;
  logic        error_copy;

  // crossings
  psc_sync u_sync_engine_reset (
    .clk (pclk),
    .d   (rst_n),
    .q   (engine_running)
  );

  psc_sync u_sync_config_ack (
    .clk (pclk),
    .d   (config_ack),
    .q   (config_ack_seen)
  );

  psc_sync u_sync_status_ack (
    .clk (pclk),
    .d   (status_ack),
    .q   (status_ack_seen)
  );

  psc_sync u_sync_config_request (
    .clk (clk),
    .d   (config_request),
    .q   (config_request_seen)
  );

  psc_sync u_sync_status_request (
    .clk (clk),
    .d   (status_request),
    .q   (status_request_seen)
  );

  psc_sync u_sync_error_reset (
    .clk (clk),
    .d   (preset_n),
    .q   (error_preset_n)
  );

  assign engine_reset = ~engine_running;

  // apb transfer, registered ready so that every transfer takes two cycles
  assign word = apb_paddr[11:2];
  assign access = apb_psel & ~(apb_penable & ready_q);
  assign write_strobe = apb_psel & apb_penable & ready_q & apb_pwrite;

  // ready and error load in every cycle without a reset and the output gates
  // ready with the reset, so a setup phase in the last cycle of the
  // synchronized reset still gives a two-cycle transfer
  always_ff @(posedge pclk) begin
    ready_q <= access;
    pslverr_q <= access & (address_error | (apb_pwrite & read_only));
  end

  always_comb begin
    read_data = '0;
    address_error = 1'b0;
    read_only = 1'b0;
    case (word)
      WORD_ID: begin
        read_data = {ID_VALUE[31:8], revision};
        read_only = 1'b1;
      end
      WORD_CTRL: begin
        read_data[0] = start_flag;
        read_data[1] = config_live.eye;
      end
      WORD_STATUS: begin
        read_data[0] = start_flag;
        read_data[1] = status_copy.busy;
        read_data[2] = engine_reset;
        read_data[3] = cancelled;
        read_data[4] = status_copy.axi_error;
        read_data[5] = status_copy.oversize;
        read_data[6] = error_seen | status_copy.axi_error;
        read_data[31:16] = status_copy.frames;
      end
      WORD_SRC_BASE: begin
        read_data[31:5] = config_live.src_base;
      end
      WORD_SRC_STRIDE: begin
        read_data[15:5] = config_live.src_stride;
      end
      WORD_SRC_SIZE: begin
        read_data[12:0] = config_live.src_width;
        read_data[28:16] = config_live.src_height;
      end
      WORD_TILES: begin
        read_data[6:0] = config_live.tiles_x;
        read_data[14:8] = config_live.tiles_y;
      end
      WORD_MESH_BASE: begin
        read_data[31:14] = config_live.mesh_base;
      end
      WORD_GRID: begin
        read_data[4:0] = config_live.grid_x;
        read_data[12:8] = config_live.grid_y;
        read_data[20:16] = config_live.grid_z;
      end
      WORD_ERROR: begin
        read_data[15:0] = status_copy.error.count;
        read_data[17:16] = status_copy.error.resp;
        read_data[18] = status_copy.error.id;
        read_data[19] = status_copy.error.last;
        read_data[20] = status_copy.error.stray;
        read_only = 1'b1;
      end
      WORD_LATENCY0: begin
        read_data = status_copy.latency[31:0];
        read_only = 1'b1;
      end
      WORD_LATENCY1: begin
        read_data = status_copy.latency[63:32];
        read_only = 1'b1;
      end
      WORD_LATENCY2: begin
        read_data = status_copy.latency[95:64];
        read_only = 1'b1;
      end
      WORD_LATENCY3: begin
        read_data = status_copy.latency[127:96];
        read_only = 1'b1;
      end
      default: begin
        address_error = 1'b1;
      end
    endcase
  end

  psc_clock_gate u_gate_read (
    .clk         (pclk),
    .enable      (access & ~apb_pwrite),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    prdata_q <= read_data;
  end

  assign apb_prdata = prdata_q;
  assign apb_pready = ready_q & preset_n;
  assign apb_pslverr = pslverr_q;

  // configuration registers
  psc_clock_gate u_gate_src_base (
    .clk         (pclk),
    .enable      ((write_strobe & word == WORD_SRC_BASE) | ~preset_n),
    .test_enable (scan_en),
    .gated_clk   (src_base_clk)
  );

  always_ff @(posedge src_base_clk) begin
    if (!preset_n)
      src_base <= '0;
    else
      src_base <= apb_pwdata[31:5];
  end

  psc_clock_gate u_gate_src_stride (
    .clk         (pclk),
    .enable      ((write_strobe & word == WORD_SRC_STRIDE) | ~preset_n),
    .test_enable (scan_en),
    .gated_clk   (src_stride_clk)
  );

  always_ff @(posedge src_stride_clk) begin
    if (!preset_n)
      src_stride <= '0;
    else
      src_stride <= apb_pwdata[15:5];
  end

  psc_clock_gate u_gate_src_size (
    .clk         (pclk),
    .enable      ((write_strobe & word == WORD_SRC_SIZE) | ~preset_n),
    .test_enable (scan_en),
    .gated_clk   (src_size_clk)
  );

  always_ff @(posedge src_size_clk) begin
    if (!preset_n) begin
      src_width <= '0;
      src_height <= '0;
    end else begin
      src_width <= apb_pwdata[12:0];
      src_height <= apb_pwdata[28:16];
    end
  end

  psc_clock_gate u_gate_tiles (
    .clk         (pclk),
    .enable      ((write_strobe & word == WORD_TILES) | ~preset_n),
    .test_enable (scan_en),
    .gated_clk   (tiles_clk)
  );

  always_ff @(posedge tiles_clk) begin
    if (!preset_n) begin
      tiles_x <= '0;
      tiles_y <= '0;
    end else begin
      tiles_x <= apb_pwdata[6:0];
      tiles_y <= apb_pwdata[14:8];
    end
  end

  psc_clock_gate u_gate_mesh_base (
    .clk         (pclk),
    .enable      ((write_strobe & word == WORD_MESH_BASE) | ~preset_n),
    .test_enable (scan_en),
    .gated_clk   (mesh_base_clk)
  );

  always_ff @(posedge mesh_base_clk) begin
    if (!preset_n)
      mesh_base <= '0;
    else
      mesh_base <= apb_pwdata[31:14];
  end

  psc_clock_gate u_gate_grid (
    .clk         (pclk),
    .enable      ((write_strobe & word == WORD_GRID) | ~preset_n),
    .test_enable (scan_en),
    .gated_clk   (grid_clk)
  );

  always_ff @(posedge grid_clk) begin
    if (!preset_n) begin
      grid_x <= '0;
      grid_y <= '0;
      grid_z <= '0;
    end else begin
      grid_x <= apb_pwdata[4:0];
      grid_y <= apb_pwdata[12:8];
      grid_z <= apb_pwdata[20:16];
    end
  end

  always_ff @(posedge pclk) begin
    if (!preset_n)
      frame_eye <= 1'b0;
    else if (write_strobe && word == WORD_CTRL)
      frame_eye <= apb_pwdata[1];
  end

  assign config_live.src_base = src_base;
  assign config_live.src_stride = src_stride;
  assign config_live.src_width = src_width;
  assign config_live.src_height = src_height;
  assign config_live.tiles_x = tiles_x;
  assign config_live.tiles_y = tiles_y;
  assign config_live.mesh_base = mesh_base;
  assign config_live.grid_x = grid_x;
  assign config_live.grid_y = grid_y;
  assign config_live.grid_z = grid_z;
  assign config_live.eye = frame_eye;

  // start request and cancel by the engine reset
  assign start_write = write_strobe & (word == WORD_CTRL) & apb_pwdata[0];
  assign status_write = write_strobe & (word == WORD_STATUS);
  assign in_flight = config_request & ~config_ack_seen;
  assign start_flag = pending | in_flight;
  assign handshake_idle = ~config_request & ~config_ack_seen & ~engine_reset;
  assign launch = pending & handshake_idle;

  always_ff @(posedge pclk) begin
    if (!preset_n)
      pending <= 1'b0;
    else if (engine_reset)
      pending <= 1'b0;
    else if (start_write && !start_flag)
      pending <= 1'b1;
    else if (launch)
      pending <= 1'b0;
  end

  always_ff @(posedge pclk) begin
    if (!preset_n)
      config_request <= 1'b0;
    else if (engine_reset)
      config_request <= 1'b0;
    else if (launch)
      config_request <= 1'b1;
    else if (config_ack_seen)
      config_request <= 1'b0;
  end

  always_ff @(posedge pclk) begin
    if (!preset_n)
      cancelled <= 1'b0;
    else if (engine_reset && (start_flag || start_write))
      cancelled <= 1'b1;
    else if (status_write && apb_pwdata[3])
      cancelled <= 1'b0;
  end

  // sticky error, set by every copy that holds AXI_ERROR or an error taken since the copy before
  assign error_seen_set = status_copy.axi_error | error_copy;
  assign error_seen_clear = status_write & apb_pwdata[6];

  always_ff @(posedge pclk) begin
    if (!preset_n)
      error_seen <= 1'b0;
    else if (error_seen_set)
      error_seen <= 1'b1;
    else if (error_seen_clear)
      error_seen <= 1'b0;
  end

  // holding registers keep their value through presetn, so a request already seen stays whole
  psc_clock_gate u_gate_config_hold (
    .clk         (pclk),
    .enable      (launch),
    .test_enable (scan_en),
    .gated_clk   (config_hold_clk)
  );

  always_ff @(posedge config_hold_clk) begin
    config_hold <= config_live;
  end

  // status handshake, pclk side
  always_ff @(posedge pclk) begin
    if (!preset_n)
      status_request <= 1'b0;
    else if (!status_request && !status_ack_seen)
      status_request <= 1'b1;
    else if (status_request && status_ack_seen)
      status_request <= 1'b0;
  end

  assign status_load = status_request & status_ack_seen;

  psc_clock_gate u_gate_status_copy (
    .clk         (pclk),
    .enable      (status_load | ~preset_n),
    .test_enable (scan_en),
    .gated_clk   (status_copy_clk)
  );

  always_ff @(posedge status_copy_clk) begin
    if (!preset_n) begin
      status_copy <= '0;
      error_copy <= 1'b0;
    end else begin
      status_copy <= status_hold;
      error_copy <= error_hold;
    end
  end

  // configuration handshake, clk side
  assign take = config_request_seen & ~config_ack & ~engine_busy & rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n)
      config_ack <= 1'b0;
    else if (take)
      config_ack <= 1'b1;
    else if (!config_request_seen)
      config_ack <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      frame_start <= 1'b0;
    else
      frame_start <= take;
  end

  psc_clock_gate u_gate_config_copy (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (config_copy_clk)
  );

  always_ff @(posedge config_copy_clk) begin
    config_copy <= config_hold;
  end

  assign cfg.src_base = {config_copy.src_base, 5'b0};
  assign cfg.src_stride = {config_copy.src_stride, 5'b0};
  assign cfg.src_width = config_copy.src_width;
  assign cfg.src_height = config_copy.src_height;
  assign cfg.tiles_x = config_copy.tiles_x;
  assign cfg.tiles_y = config_copy.tiles_y;
  assign cfg.mesh_base = {config_copy.mesh_base, 14'b0};
  assign cfg.grid_x = config_copy.grid_x;
  assign cfg.grid_y = config_copy.grid_y;
  assign cfg.grid_z = config_copy.grid_z;
  assign cfg.eye = config_copy.eye;

  // status handshake, clk side
  assign status_capture = status_request_seen & ~status_ack & rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n)
      status_ack <= 1'b0;
    else if (status_capture)
      status_ack <= 1'b1;
    else if (!status_request_seen)
      status_ack <= 1'b0;
  end

  psc_clock_gate u_gate_status_hold (
    .clk         (clk),
    .enable      (status_capture),
    .test_enable (scan_en),
    .gated_clk   (status_hold_clk)
  );

  always_ff @(posedge status_hold_clk) begin
    status_hold <= status;
    error_hold <= error_flag | error_in_flight;
  end

  // Errors taken since the last status capture, for ERROR_SEEN. The registers take presetn
  // through their own synchronizer and never rst_n, and neither a frame start nor rst_n clears
  // them, so an error taken just before either reaches a copy. An error taken in the cycle of a
  // capture waits for the next one, as AXI_ERROR does.
  always_ff @(posedge clk) begin
    if (!error_preset_n)
      error_flag <= 1'b0;
    else if (error_taken)
      error_flag <= 1'b1;
    else if (status_capture)
      error_flag <= 1'b0;
  end

  // A captured record stays in flight until the request falls, which the pclk side does only
  // once the copy has landed. rst_n drops the acknowledge of a capture whose copy has not landed,
  // and the same request is then captured again, so the record goes with that capture too.
  always_ff @(posedge clk) begin
    if (!error_preset_n)
      error_in_flight <= 1'b0;
    else if (status_capture)
      error_in_flight <= error_flag | error_in_flight;
    else if (!status_request_seen)
      error_in_flight <= 1'b0;
  end

  // revision in the low byte of ID
  psc_revision #(.VALUE(ID_VALUE[7:0])) u_revision (
    .value (revision)
  );

endmodule
