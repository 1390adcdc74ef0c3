module psc_bank_array
  import psc_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // bank commands and lane selects
  input  logic [BANKS-1:0]                  bank_read,
  input  logic [BANKS-1:0]                  bank_write,
  input  logic [BANKS*BANK_ADDR_BITS-1:0]   bank_addr,
  input  logic [LANES-1:0]                  bank_lane_valid,
  input  logic [LANES*4-1:0]                bank_lane_sel,
  input  logic [LANES-1:0]                  bank_lane_dup,
  input  logic [LANES-1:0]                  bank_lane_tag,

  // fill bus
  input  logic [AXI_DATA_BITS-1:0]          fill_data,
  input  logic [BANK_ADDR_BITS-1:0]         fill_addr,
  input  logic [BANKS-1:0]                  fill_push,

  // bank words and lane selects for extraction
  output logic [BANKS*BANK_WORD_BITS-1:0]   read_data,
  output logic [LANES-1:0]                  lane_valid,
  output logic [LANES-1:0]                  lane_tag,
  output logic [LANES*4-1:0]                lane_first,
  output logic [LANES*4-1:0]                lane_second
);

  localparam int ENTRY_BITS = BANK_ADDR_BITS + BANK_WORD_BITS;

  logic [BANKS-1:0]                 command_read;
  logic [BANKS-1:0]                 command_write;

  logic [BANKS-1:0]                 sram_enable;
  logic [BANK_ADDR_BITS-1:0]        sram_address [BANKS];
  logic [BANK_WORD_BITS-1:0]        sram_wdata [BANKS];

  logic [BANKS-1:0]                 bank_clk;

  logic [LANES-1:0]                 select_valid;
  logic [LANES-1:0]                 select_tag;
  logic                             lane_load;
  logic                             lane_clk;

  logic [BANKS-1:0]                 fill_push_q;
  logic                             fill_low_load;
  logic                             fill_high_load;
  logic                             fill_low_clk;
  logic                             fill_high_clk;
  logic [BANK_WORD_BITS-1:0]        fill_low_q;
  logic [BANK_WORD_BITS-1:0]        fill_high_q;
  logic [BANK_ADDR_BITS-1:0]        fill_address_low_q;
  logic [BANK_ADDR_BITS-1:0]        fill_address_high_q;

  // bank command register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_read <= '0;
      command_write <= '0;
    end else begin
      command_read <= bank_read;
      command_write <= bank_write;
    end
  end

  // lane select register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= '0;
      select_tag <= '0;
    end else begin
      select_valid <= bank_lane_valid;
      select_tag <= bank_lane_tag;
    end
  end

  // lane selects carried to the extraction stage
  assign lane_load = |select_valid;

  psc_clock_gate u_gate_lane (
    .clk         (clk),
    .enable      (lane_load),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= '0;
      lane_tag <= '0;
    end else begin
      lane_valid <= select_valid;
      lane_tag <= select_tag & select_valid;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : per_lane
    logic       select_clk;
    logic [3:0] position_q;
    logic       duplicate_q;
    logic [3:0] next_position;

    // first texel and duplicate flag
    psc_clock_gate u_gate_select (
      .clk         (clk),
      .enable      (bank_lane_valid[lane]),
      .test_enable (scan_en),
      .gated_clk   (select_clk)
    );

    always_ff @(posedge select_clk) begin
      position_q <= bank_lane_sel[4*lane +: 4];
      duplicate_q <= bank_lane_dup[lane];
    end

    assign next_position = duplicate_q ? position_q : position_q + 4'd1;

    always_ff @(posedge lane_clk) begin
      lane_first[4*lane +: 4] <= position_q;
      lane_second[4*lane +: 4] <= next_position;
    end
  end

  // fill register, fill_push_q says which banks push
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_push_q <= '0;
    end else begin
      fill_push_q <= fill_push;
    end
  end

  // Each half of the beat keeps its own copy of the address, so that each half's enable is a
  // single OR of two pins, which is all that the pins' budget leaves time for.
  assign fill_low_load = fill_push[0] | fill_push[2];
  assign fill_high_load = fill_push[1] | fill_push[3];

  psc_clock_gate u_gate_fill_low (
    .clk         (clk),
    .enable      (fill_low_load),
    .test_enable (scan_en),
    .gated_clk   (fill_low_clk)
  );

  always_ff @(posedge fill_low_clk) begin
    fill_low_q <= fill_data[BANK_WORD_BITS-1:0];
    fill_address_low_q <= fill_addr;
  end

  psc_clock_gate u_gate_fill_high (
    .clk         (clk),
    .enable      (fill_high_load),
    .test_enable (scan_en),
    .gated_clk   (fill_high_clk)
  );

  always_ff @(posedge fill_high_clk) begin
    fill_high_q <= fill_data[AXI_DATA_BITS-1:BANK_WORD_BITS];
    fill_address_high_q <= fill_addr;
  end

  // write buffers and bank ports
  for (genvar bank = 0; bank < BANKS; bank++) begin : per_bank
    logic                       address_clk;
    logic [BANK_ADDR_BITS-1:0]  address;
    logic [ENTRY_BITS-1:0]      buffer [2];
    logic                       write_index;
    logic                       read_index;
    logic [ENTRY_BITS-1:0]      head;
    logic [ENTRY_BITS-1:0]      fill_entry;

    // read address
    psc_clock_gate u_gate_address (
      .clk         (clk),
      .enable      (bank_read[bank]),
      .test_enable (scan_en),
      .gated_clk   (address_clk)
    );

    always_ff @(posedge address_clk) begin
      address <= bank_addr[BANK_ADDR_BITS*bank +: BANK_ADDR_BITS];
    end

    // two-word write buffer, even banks take the low half of the beat
    if (bank % 2 == 0) begin : low_half
      assign fill_entry = {fill_address_low_q, fill_low_q};
    end else begin : high_half
      assign fill_entry = {fill_address_high_q, fill_high_q};
    end

    for (genvar entry = 0; entry < 2; entry++) begin : per_entry
      logic                   entry_load;
      logic                   entry_clk;
      logic [ENTRY_BITS-1:0]  word;

      assign entry_load = fill_push_q[bank] & (write_index == 1'(entry));

      psc_clock_gate u_gate_entry (
        .clk         (clk),
        .enable      (entry_load),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        word <= fill_entry;
      end

      assign buffer[entry] = word;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_index <= 1'b0;
        read_index <= 1'b0;
      end else begin
        write_index <= write_index ^ fill_push_q[bank];
        read_index <= read_index ^ command_write[bank];
      end
    end

    assign head = buffer[read_index];

    // bank port
    assign sram_enable[bank] = command_read[bank] | command_write[bank];
    assign sram_address[bank] = command_write[bank] ? head[BANK_WORD_BITS +: BANK_ADDR_BITS] : address;
    assign sram_wdata[bank] = head[BANK_WORD_BITS-1:0];

    // bank clock, gated by the chip enable
    psc_clock_gate u_gate_bank (
      .clk         (clk),
      .enable      (sram_enable[bank]),
      .test_enable (scan_en),
      .gated_clk   (bank_clk[bank])
    );
  end

  // banks
  psc_sram_256x128 u_bank0 (
    .clk    (bank_clk[0]),
    .enable (sram_enable[0]),
    .write  (command_write[0]),
    .addr   (sram_address[0]),
    .wdata  (sram_wdata[0]),
    .rdata  (read_data[0*BANK_WORD_BITS +: BANK_WORD_BITS])
  );

  psc_sram_256x128 u_bank1 (
    .clk    (bank_clk[1]),
    .enable (sram_enable[1]),
    .write  (command_write[1]),
    .addr   (sram_address[1]),
    .wdata  (sram_wdata[1]),
    .rdata  (read_data[1*BANK_WORD_BITS +: BANK_WORD_BITS])
  );

  psc_sram_256x128 u_bank2 (
    .clk    (bank_clk[2]),
    .enable (sram_enable[2]),
    .write  (command_write[2]),
    .addr   (sram_address[2]),
    .wdata  (sram_wdata[2]),
    .rdata  (read_data[2*BANK_WORD_BITS +: BANK_WORD_BITS])
  );

  psc_sram_256x128 u_bank3 (
    .clk    (bank_clk[3]),
    .enable (sram_enable[3]),
    .write  (command_write[3]),
    .addr   (sram_address[3]),
    .wdata  (sram_wdata[3]),
    .rdata  (read_data[3*BANK_WORD_BITS +: BANK_WORD_BITS])
  );

endmodule
