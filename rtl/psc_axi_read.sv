module psc_axi_read
  import psc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // read address
  output logic                      m_axi_arvalid,
  input  logic                      m_axi_arready,
  output logic [AXI_ID_BITS-1:0]    m_axi_arid,
  output logic [AXI_ADDR_BITS-1:0]  m_axi_araddr,
  output logic [7:0]                m_axi_arlen,
  output logic [2:0]                m_axi_arsize,
  output logic [1:0]                m_axi_arburst,
  output logic [3:0]                m_axi_arcache,
  output logic [2:0]                m_axi_arprot,

  // read data
  input  logic                      m_axi_rvalid,
  output logic                      m_axi_rready,
  input  logic [AXI_ID_BITS-1:0]    m_axi_rid,
  input  logic [AXI_DATA_BITS-1:0]  m_axi_rdata,
  input  logic [1:0]                m_axi_rresp,
  input  logic                      m_axi_rlast,

  // mesh row requests
  input  logic                      mesh_request_valid,
  output logic                      mesh_request_ready,
  input  logic [31:8]               mesh_request_addr,
  input  logic [2:0]                mesh_request_len,
  input  logic [2:0]                mesh_request_corner,
  input  logic                      mesh_request_buffer,
  input  logic                      mesh_request_row,

  // source row requests
  input  logic                      fill_request_valid,
  output logic                      fill_request_ready,
  input  logic [31:5]               fill_request_addr,
  input  logic [2:0]                fill_request_beats,
  input  logic [1:0]                fill_request_slot,
  input  logic [5:0]                fill_request_row,

  // mesh beats
  output logic                      mesh_beat_valid,
  input  logic                      mesh_beat_ready,
  output logic [AXI_DATA_BITS-1:0]  mesh_beat_data,
  output logic [2:0]                mesh_beat_corner,
  output logic [4:0]                mesh_beat_addr,

  // source beats
  output logic                      beat_valid,
  input  logic                      beat_ready,
  output logic [AXI_DATA_BITS-1:0]  beat_data,
  output logic [1:0]                beat_part,
  output logic                      beat_pair,
  output logic [BANK_ADDR_BITS-1:0] beat_addr,

  // error flag of the current frame
  input  logic                      frame_start,
  output logic                      axi_error,
  output psc_error_t                error,

  // error event of each taken beat
  output logic                      error_taken
);

  // one burst in flight, in issue order
  typedef struct packed {
    logic       mesh;
    logic [2:0] len;
    logic [2:0] first;
    logic [7:0] target;
  } burst_t;

  burst_t                     bursts [AXI_BURSTS];
  burst_t                     burst_new;
  burst_t                     burst_head;
  logic [3:0]                 write_pointer;
  logic [3:0]                 read_pointer;
  logic [4:0]                 burst_count;
  logic                       burst_push;
  logic                       burst_pop;
  logic                       burst_empty;
  logic [2:0]                 beat_count;
  logic                       last_beat;

  logic                       ar_valid;
  logic [31:5]                ar_addr;
  logic [2:0]                 ar_len;
  logic                       ar_free;
  logic                       mesh_take;
  logic                       fill_issue;
  logic                       ar_load;
  logic                       second_half;
  logic [7:0]                 page_beats;
  logic                       split;
  logic [2:0]                 first_len;
  logic [2:0]                 second_len;
  logic                       ar_clk;

  logic                       rready_q;
  logic                       accept;
  logic                       accept_known;
  logic                       stray;
  logic                       pin_valid;
  logic                       pin_new;
  logic [AXI_DATA_BITS-1:0]   pin_data;
  logic [1:0]                 pin_resp;
  logic [AXI_ID_BITS-1:0]     pin_id;
  logic                       pin_last;
  logic                       pin_expect_last;
  logic                       pin_mesh;
  logic [7:0]                 pin_target;
  logic [2:0]                 pin_index;
  logic                       skid_valid;
  logic [AXI_DATA_BITS-1:0]   skid_data;
  logic                       skid_mesh;
  logic [7:0]                 skid_target;
  logic [2:0]                 skid_index;
  logic                       move;
  logic                       head_valid;
  logic                       head_mesh;
  logic [7:0]                 head_target;
  logic [2:0]                 head_index;
  logic                       pop;
  logic [1:0]                 held;
  logic                       rready_next;
  logic                       pin_clk;
  logic                       skid_clk;
  logic                       pin_error;
  logic                       resp_error;
  logic                       id_error;
  logic                       last_error;
  logic                       beat_error;
  logic [15:0]                error_count;
  logic [1:0]                 error_resp;
  logic                       error_id;
  logic                       error_last;
  logic                       error_stray;

  // fixed address attributes
  assign m_axi_arid = '0;
  assign m_axi_arsize = 3'd5;
  assign m_axi_arburst = 2'd1;
  assign m_axi_arcache = 4'b0011;
  assign m_axi_arprot = '0;

  // 4 KB split of a source row
  assign page_beats = 8'd128 - {1'b0, fill_request_addr[11:5]};
  assign split = {5'b0, fill_request_beats} > page_beats;
  assign first_len = split ? page_beats[2:0] - 3'd1 : fill_request_beats - 3'd1;
  assign second_len = fill_request_beats - page_beats[2:0] - 3'd1;

  // address issue, mesh rows first
  assign ar_free = ~ar_valid & (burst_count != 5'd16);
  assign mesh_take = ar_free & mesh_request_valid;
  assign fill_issue = ar_free & ~mesh_request_valid & fill_request_valid;
  assign ar_load = mesh_take | fill_issue;
  assign mesh_request_ready = mesh_take;
  assign fill_request_ready = fill_issue & (second_half | ~split);

  always_ff @(posedge clk) begin
    if (!rst_n)
      ar_valid <= 1'b0;
    else if (ar_load)
      ar_valid <= 1'b1;
    else if (m_axi_arready)
      ar_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      second_half <= 1'b0;
    else if (fill_issue)
      second_half <= ~second_half & split;
  end

  psc_clock_gate u_gate_ar (
    .clk         (clk),
    .enable      (ar_load),
    .test_enable (scan_en),
    .gated_clk   (ar_clk)
  );

  always_ff @(posedge ar_clk) begin
    if (mesh_take) begin
      ar_addr <= {mesh_request_addr, 3'b0};
      ar_len <= mesh_request_len;
    end else if (second_half) begin
      ar_addr <= {fill_request_addr[31:12] + 20'd1, 7'b0};
      ar_len <= second_len;
    end else begin
      ar_addr <= fill_request_addr;
      ar_len <= first_len;
    end
  end

  assign m_axi_arvalid = ar_valid;
  assign m_axi_araddr = {ar_addr, 5'b0};
  assign m_axi_arlen = {5'b0, ar_len};

  // burst descriptors
  always_comb begin
    burst_new.mesh = mesh_take;
    burst_new.len = first_len;
    burst_new.first = '0;
    burst_new.target = {fill_request_slot, fill_request_row};
    if (mesh_take) begin
      burst_new.len = mesh_request_len;
      burst_new.target = {3'b0, mesh_request_corner, mesh_request_buffer, mesh_request_row};
    end else if (second_half) begin
      burst_new.len = second_len;
      burst_new.first = page_beats[2:0];
    end
  end

  assign burst_push = ar_load;

  for (genvar i = 0; i < AXI_BURSTS; i++) begin : gen_burst
    logic   burst_clk;
    burst_t entry;

    psc_clock_gate u_gate_burst (
      .clk         (clk),
      .enable      (burst_push & (write_pointer == 4'(i))),
      .test_enable (scan_en),
      .gated_clk   (burst_clk)
    );

    always_ff @(posedge burst_clk) begin
      entry <= burst_new;
    end

    assign bursts[i] = entry;
  end

  assign burst_head = bursts[read_pointer];
  // a burst takes beats only after the edge that takes its address, so an address that waits on
  // m_axi_arvalid, always the newest burst, is left out of the empty test
  assign burst_empty = burst_count == {4'b0, ar_valid};
  assign last_beat = beat_count == burst_head.len;

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_pointer <= '0;
    else if (burst_push)
      write_pointer <= write_pointer + 4'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_pointer <= '0;
    else if (burst_pop)
      read_pointer <= read_pointer + 4'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      burst_count <= '0;
    else if (burst_push && !burst_pop)
      burst_count <= burst_count + 5'd1;
    else if (burst_pop && !burst_push)
      burst_count <= burst_count - 5'd1;
  end

  // beats are steered by the oldest burst, counted at the pins
  assign accept = m_axi_rvalid & rready_q;
  assign accept_known = accept & ~burst_empty;
  assign burst_pop = accept_known & last_beat;

  always_ff @(posedge clk) begin
    if (!rst_n)
      beat_count <= '0;
    else if (burst_pop)
      beat_count <= '0;
    else if (accept_known)
      beat_count <= beat_count + 3'd1;
  end

  // pin register and one skid entry behind a registered ready
  psc_clock_gate u_gate_pin (
    .clk         (clk),
    .enable      (accept_known),
    .test_enable (scan_en),
    .gated_clk   (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    pin_data <= m_axi_rdata;
    pin_resp <= m_axi_rresp;
    pin_id <= m_axi_rid;
    pin_last <= m_axi_rlast;
    pin_expect_last <= last_beat;
    pin_mesh <= burst_head.mesh;
    pin_target <= burst_head.target;
    pin_index <= burst_head.first + beat_count;
  end

  assign head_valid = pin_valid | skid_valid;
  assign head_mesh = skid_valid ? skid_mesh : pin_mesh;
  assign head_target = skid_valid ? skid_target : pin_target;
  assign head_index = skid_valid ? skid_index : pin_index;
  assign pop = head_valid & (head_mesh ? mesh_beat_ready : beat_ready);
  assign move = pin_valid & rready_q & ~(pop & ~skid_valid);

  always_ff @(posedge clk) begin
    if (!rst_n)
      pin_valid <= 1'b0;
    else if (rready_q)
      pin_valid <= accept_known;
    else if (pop && !skid_valid)
      pin_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      skid_valid <= 1'b0;
    else
      skid_valid <= (skid_valid & ~pop) | move;
  end

  psc_clock_gate u_gate_skid (
    .clk         (clk),
    .enable      (move),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= pin_data;
    skid_mesh <= pin_mesh;
    skid_target <= pin_target;
    skid_index <= pin_index;
  end

  // ready for the next cycle only if the two entries can take a beat even without a pop
  assign held = {1'b0, pin_valid} + {1'b0, skid_valid};
  assign rready_next = ({1'b0, held} + {2'b0, rready_q}) <= ({2'b0, pop} + 3'd1);

  always_ff @(posedge clk) begin
    if (!rst_n)
      rready_q <= 1'b0;
    else
      rready_q <= rready_next;
  end

  assign m_axi_rready = rready_q;

  // beat outputs
  assign beat_data = skid_valid ? skid_data : pin_data;
  assign mesh_beat_data = beat_data;
  assign beat_valid = head_valid & ~head_mesh;
  assign beat_part = head_target[1:0];
  assign beat_pair = head_index[0];
  assign beat_addr = {head_target[7:6], head_target[5:2], head_index[2:1]};
  assign mesh_beat_valid = head_valid & head_mesh;
  assign mesh_beat_corner = head_target[4:2];
  assign mesh_beat_addr = {head_target[1:0], head_index};

  // error responses, wrong id, misplaced rlast and beats of no burst
  always_ff @(posedge clk) begin
    if (!rst_n)
      pin_new <= 1'b0;
    else
      pin_new <= accept_known;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      stray <= 1'b0;
    else
      stray <= accept & burst_empty;
  end

  assign resp_error = pin_new & (pin_resp != 2'b00);
  assign id_error = pin_new & (pin_id != '0);
  assign last_error = pin_new & (pin_last != pin_expect_last);
  assign pin_error = resp_error | id_error | last_error;
  assign beat_error = pin_error | stray;

  always_ff @(posedge clk) begin
    if (!rst_n)
      axi_error <= 1'b0;
    else if (pin_error || stray)
      axi_error <= 1'b1;
    else if (frame_start)
      axi_error <= 1'b0;
  end

  assign error_taken = rst_n & beat_error;

  // error details, restarted by a frame start that takes the error of its own cycle; the
  // response is the worst of the frame, the highest value
  always_ff @(posedge clk) begin
    if (!rst_n)
      error_count <= '0;
    else if (frame_start)
      error_count <= {15'b0, beat_error};
    else if (beat_error && error_count != 16'hffff)
      error_count <= error_count + 16'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      error_resp <= '0;
    else if (frame_start)
      error_resp <= resp_error ? pin_resp : 2'b00;
    else if (resp_error && pin_resp > error_resp)
      error_resp <= pin_resp;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_id <= 1'b0;
      error_last <= 1'b0;
      error_stray <= 1'b0;
    end else if (frame_start) begin
      error_id <= id_error;
      error_last <= last_error;
      error_stray <= stray;
    end else begin
      error_id <= error_id | id_error;
      error_last <= error_last | last_error;
      error_stray <= error_stray | stray;
    end
  end

  assign error.count = error_count;
  assign error.resp = error_resp;
  assign error.id = error_id;
  assign error.last = error_last;
  assign error.stray = error_stray;

endmodule
