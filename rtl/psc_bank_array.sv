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

  logic [LANES-1:0]                 select_valid;
  logic [LANES-1:0]                 select_tag;
  logic [LANES*4-1:0]               select_position;
  logic [LANES-1:0]                 select_duplicate;
  logic                             lane_load;
  logic                             lane_clk;

  logic [BANKS-1:0]                 fill_push_q;
  logic [AXI_DATA_BITS-1:0]         fill_data_q;
  logic [BANK_ADDR_BITS-1:0]        fill_address_q;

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

  // lane select register; it takes the pins every cycle, since a clock gate would need its
  // enable from the pins ahead of the register's own clock
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= '0;
      select_tag <= '0;
    end else begin
      select_valid <= bank_lane_valid;
      select_tag <= bank_lane_tag;
    end
  end

  always_ff @(posedge clk) begin
    select_position <= bank_lane_sel;
    select_duplicate <= bank_lane_dup;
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
    logic [3:0] position;
    logic [3:0] next_position;

    assign position = select_position[4*lane +: 4];
    assign next_position = select_duplicate[lane] ? position : position + 4'd1;

    always_ff @(posedge lane_clk) begin
      lane_first[4*lane +: 4] <= position;
      lane_second[4*lane +: 4] <= next_position;
    end
  end

  // fill register; it takes the pins every cycle, and fill_push_q says which banks push
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_push_q <= '0;
    end else begin
      fill_push_q <= fill_push;
    end
  end

  always_ff @(posedge clk) begin
    fill_data_q <= fill_data;
    fill_address_q <= fill_addr;
  end

  // write buffers and bank ports
  for (genvar bank = 0; bank < BANKS; bank++) begin : per_bank
    logic [BANK_ADDR_BITS-1:0]  address;
    logic [ENTRY_BITS-1:0]      buffer [2];
    logic                       write_index;
    logic                       read_index;
    logic [ENTRY_BITS-1:0]      head;
    logic [ENTRY_BITS-1:0]      fill_entry;

    // read address, taken from the pins every cycle and used only with command_read
    always_ff @(posedge clk) begin
      address <= bank_addr[BANK_ADDR_BITS*bank +: BANK_ADDR_BITS];
    end

    // two-word write buffer, even banks take the low half of the beat
    assign fill_entry = {fill_address_q, fill_data_q[BANK_WORD_BITS*(bank % 2) +: BANK_WORD_BITS]};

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
  end

  // banks
  psc_sram_256x128 u_bank0 (
    .clk    (clk),
    .enable (sram_enable[0]),
    .write  (command_write[0]),
    .addr   (sram_address[0]),
    .wdata  (sram_wdata[0]),
    .rdata  (read_data[0*BANK_WORD_BITS +: BANK_WORD_BITS])
  );

  psc_sram_256x128 u_bank1 (
    .clk    (clk),
    .enable (sram_enable[1]),
    .write  (command_write[1]),
    .addr   (sram_address[1]),
    .wdata  (sram_wdata[1]),
    .rdata  (read_data[1*BANK_WORD_BITS +: BANK_WORD_BITS])
  );

  psc_sram_256x128 u_bank2 (
    .clk    (clk),
    .enable (sram_enable[2]),
    .write  (command_write[2]),
    .addr   (sram_address[2]),
    .wdata  (sram_wdata[2]),
    .rdata  (read_data[2*BANK_WORD_BITS +: BANK_WORD_BITS])
  );

  psc_sram_256x128 u_bank3 (
    .clk    (clk),
    .enable (sram_enable[3]),
    .write  (command_write[3]),
    .addr   (sram_address[3]),
    .wdata  (sram_wdata[3]),
    .rdata  (read_data[3*BANK_WORD_BITS +: BANK_WORD_BITS])
  );

endmodule
