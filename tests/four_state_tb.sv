`timescale 1ns / 1ps

module four_state_tb;

  import psc_pkg::*;

  localparam realtime PCLK_PERIOD = 10.0;

  // minimum reset lengths
  localparam realtime PRESET_LOW = 5 * PCLK_PERIOD;

  localparam logic [31:0] SRC_BASE = 32'h0001_0000;
  localparam logic [31:0] MESH_BASE = 32'h1000_0000;
  localparam int SRC_WIDTH = 64;
  localparam int SRC_HEIGHT = 64;

  int run_cycles = 3000;
  int frame_limit = 20000;

  logic                           clk = 1'b0;
  logic                           pclk = 1'b0;
  logic                           rst_n = 1'b0;
  logic                           presetn = 1'b0;
  logic                           scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0]         scan_in = '0;
  logic [SCAN_CHAINS-1:0]         scan_out;
  logic                           m_axi_arvalid;
  logic                           m_axi_arready;
  logic [AXI_ID_BITS-1:0]         m_axi_arid;
  logic [AXI_ADDR_BITS-1:0]       m_axi_araddr;
  logic [7:0]                     m_axi_arlen;
  logic [2:0]                     m_axi_arsize;
  logic [1:0]                     m_axi_arburst;
  logic [3:0]                     m_axi_arcache;
  logic [2:0]                     m_axi_arprot;
  logic                           m_axi_rvalid;
  logic                           m_axi_rready;
  logic [AXI_ID_BITS-1:0]         m_axi_rid;
  logic [AXI_DATA_BITS-1:0]       m_axi_rdata;
  logic [1:0]                     m_axi_rresp;
  logic                           m_axi_rlast;
  logic                           eye_valid = 1'b0;
  logic                           eye_ready;
  logic [15:0]                    eye_x = '0;
  logic [15:0]                    eye_y = '0;
  logic [15:0]                    eye_z = '0;
  logic                           eye_sel = 1'b0;
  logic                           pix_valid;
  logic                           pix_ready = 1'b1;
  logic [LANES*PIXEL_BITS-1:0]    pix_data;
  logic                           pix_first;
  logic                           pix_last;
  logic                           apb_psel = 1'b0;
  logic                           apb_penable = 1'b0;
  logic                           apb_pwrite = 1'b0;
  logic [11:0]                    apb_paddr = '0;
  logic [31:0]                    apb_pwdata = '0;
  logic [31:0]                    apb_prdata;
  logic                           apb_pready;
  logic                           apb_pslverr;

  realtime clk_period;
  realtime rst_low;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period) || clk_period <= 0.0)
      $fatal(1, "no +period_ns= given");
    rst_low = (8 * clk_period > 5 * PCLK_PERIOD) ? 8 * clk_period : 5 * PCLK_PERIOD;
    forever #(clk_period / 2) clk = ~clk;
  end
  always #(PCLK_PERIOD / 2) pclk = ~pclk;

  psc_top dut (.*);

  // memory fabric, reset with rst_n
  typedef struct {
    logic [31:0] addr;
    int          beats;
  } burst_t;

  burst_t bursts[$];
  int     beat;
  int     address_count;
  int     beat_count;

  assign m_axi_arready = rst_n;

  function automatic logic [AXI_DATA_BITS-1:0] beat_data(logic [31:0] addr);
    logic [AXI_DATA_BITS-1:0] data;

    // zero displacements in the mesh region keep the mapping to identity
    for (int word = 0; word < 8; word++)
      data[32*word +: 32] = addr >= MESH_BASE ? 32'h0 : {2'b00, 30'((addr + 4 * word) * 32'h9e37_79b1)};
    return data;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      bursts.delete();
      beat <= 0;
      m_axi_rvalid <= 1'b0;
      m_axi_rlast <= 1'b0;
      m_axi_rdata <= '0;
      m_axi_rid <= '0;
      m_axi_rresp <= '0;
    end else begin
      if (m_axi_arvalid === 1'b1 && m_axi_arready) begin
        bursts.push_back('{addr: m_axi_araddr, beats: int'(m_axi_arlen) + 1});
        address_count++;
      end
      if (m_axi_rvalid && m_axi_rready === 1'b1) begin
        beat_count++;
        if (m_axi_rlast) begin
          void'(bursts.pop_front());
          beat <= 0;
        end else begin
          beat <= beat + 1;
        end
      end
    end
  end

  // read data of the oldest burst
  always @(negedge clk) begin
    if (rst_n && bursts.size() != 0) begin
      m_axi_rvalid <= 1'b1;
      m_axi_rdata <= beat_data(bursts[0].addr + 32 * beat);
      m_axi_rlast <= beat == bursts[0].beats - 1;
    end else begin
      m_axi_rvalid <= 1'b0;
      m_axi_rlast <= 1'b0;
    end
  end

  // control outputs, sampled mid-cycle on both clocks
  int     checking = 0;
  int     unknowns = 0;
  int     failures = 0;
  int     clk_checks = 0;
  int     pclk_checks = 0;

  task automatic check_known(string name, logic value, string clock_name);
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= 20)
        $error("%s is %b at %t (%s)", name, value, $realtime, clock_name);
    end
  endtask

  task automatic check_outputs(string clock_name);
    check_known("pix_valid", pix_valid, clock_name);
    check_known("pix_first", pix_first, clock_name);
    check_known("pix_last", pix_last, clock_name);
    check_known("m_axi_arvalid", m_axi_arvalid, clock_name);
    check_known("m_axi_rready", m_axi_rready, clock_name);
    check_known("eye_ready", eye_ready, clock_name);
    check_known("apb_pready", apb_pready, clock_name);
    check_known("apb_pslverr", apb_pslverr, clock_name);
  endtask

  always @(negedge clk) begin
    if (checking) begin
      check_outputs("clk");
      clk_checks++;
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      check_outputs("pclk");
      pclk_checks++;
    end
  end

  // read address while arvalid is high
  always @(negedge clk) begin
    if (checking && m_axi_arvalid === 1'b1 && $isunknown({m_axi_araddr, m_axi_arlen})) begin
      unknowns++;
      $error("AR address or length unknown with m_axi_arvalid at %t", $realtime);
    end
  end

  // frame progress at the compositor
  int groups = 0;
  int frames_out = 0;
  int first_seen = 0;

  always @(posedge clk) begin
    if (checking && pix_valid === 1'b1 && pix_ready) begin
      groups++;
      if (pix_first === 1'b1)
        first_seen++;
      if (pix_last === 1'b1)
        frames_out++;
    end
  end

  // apb master
  task automatic apb_transfer(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata);
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= addr;
    apb_pwdata <= wdata;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do @(posedge pclk); while (apb_pready !== 1'b1);
    rdata = apb_prdata;
    if (apb_pslverr !== 1'b0) begin
      failures++;
      $error("APB %s of 0x%03h gave an error response", write ? "write" : "read", addr);
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
  endtask

  task automatic apb_write(logic [11:0] addr, logic [31:0] data);
    logic [31:0] unused;
    apb_transfer(1'b1, addr, data, unused);
  endtask

  task automatic apb_read(logic [11:0] addr, output logic [31:0] data);
    apb_transfer(1'b0, addr, '0, data);
  endtask

  // watchdog
  initial begin
    #(1us * 100);
    $fatal(1, "four-state run did not reach its end");
  end

  initial begin
    logic [31:0] id;
    logic [31:0] expected_id;
    logic [31:0] status;
    int          cycles;

    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("cycles=%d", run_cycles));
    if (!$value$plusargs("id=%h", expected_id)) begin
      $fatal(1, "no +id= given");
    end

    // both resets from time 0, each released after its minimum length
    wait (rst_low > 0.0);
    fork
      #(rst_low) rst_n = 1'b1;
      #(PRESET_LOW) presetn = 1'b1;
    join
    checking = 1;
    $display("resets released at %t: rst_n after %0.3f ns, presetn after %0.3f ns", $realtime, rst_low, PRESET_LOW);

    repeat (4) @(posedge pclk);
    apb_read(12'h000, id);
    if (id !== expected_id) begin
      failures++;
      $error("ID reads 0x%08h", id);
    end

    // one 1 x 1-tile frame of a 64 x 64 image over a 2 x 2 x 2 eye grid
    apb_write(12'h00c, SRC_BASE);
    apb_write(12'h010, SRC_WIDTH * 4);
    apb_write(12'h014, (SRC_HEIGHT << 16) | SRC_WIDTH);
    apb_write(12'h018, (1 << 8) | 1);
    apb_write(12'h01c, MESH_BASE);
    apb_write(12'h020, (2 << 16) | (2 << 8) | 2);
    apb_write(12'h004, 32'h1);
    $display("frame started over APB at %t", $realtime);

    // run on until the frame has left, within a limit
    cycles = 0;
    while (cycles < run_cycles || (frames_out == 0 && cycles < frame_limit)) begin
      @(posedge clk);
      cycles++;
    end
    apb_read(12'h008, status);

    $display("checked %0d clk and %0d pclk cycles after reset", clk_checks, pclk_checks);
    $display("bursts %0d, beats %0d, groups %0d, first %0d, last %0d, STATUS 0x%08h",
             address_count, beat_count, groups, first_seen, frames_out, status);
    if (address_count == 0 || beat_count == 0) begin
      failures++;
      $error("the frame did not start: no read on the memory fabric");
    end
    $display("four-state check: %0d unknown control outputs", unknowns);
    if (unknowns == 0 && failures == 0)
      $display("FOUR-STATE PASS");
    else
      $display("FOUR-STATE FAIL");
    $finish;
  end

endmodule
