module psc_return_buffer
  import psc_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // this lane's texels from the crossbar
  input  logic [QUAD_BITS-1:0]              texel_in,
  input  logic                              texel_in_valid,
  input  logic                              texel_in_tag,

  // credits to the coalescer
  output logic                              credit_rb,
  output logic                              credit_tag_seen,

  // fraction queue
  input  logic                              fraction_valid,
  input  logic [2*FRAC_BITS-1:0]            fraction,
  output logic                              fraction_pop,

  // filter input register
  input  logic                              pixel_credit_available,
  output logic                              filter_take,
  output logic                              filter_valid,
  output logic [QUAD_BITS-1:0]              filter_texels,
  output logic [2*FRAC_BITS-1:0]            filter_fraction
);

  localparam int COUNT_BITS = $clog2(RB_ENTRIES + 1);

  logic                   lane_valid;
  logic                   lane_tag;
  logic                   lane_input_clk;
  logic [QUAD_BITS-1:0]   lane_texels;

  logic [QUAD_BITS-1:0]   buffer [RB_ENTRIES];
  logic [RB_ENTRIES-1:0]  write_select;
  logic [RB_ENTRIES-1:0]  read_select;
  logic [QUAD_BITS-1:0]   head;
  logic [COUNT_BITS-1:0]  count;
  logic                   empty;
  logic                   take;
  logic                   bypass;
  logic                   push;
  logic                   pop;
  logic                   filter_clk;

  // lane input register
  psc_clock_gate u_gate_lane_input (
    .clk         (clk),
    .enable      (texel_in_valid),
    .test_enable (scan_en),
    .gated_clk   (lane_input_clk)
  );

  always_ff @(posedge lane_input_clk) begin
    lane_texels <= texel_in;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
      lane_tag <= 1'b0;
      credit_tag_seen <= 1'b0;
    end else begin
      lane_valid <= texel_in_valid;
      lane_tag <= texel_in_tag;
      credit_tag_seen <= lane_tag & lane_valid;
    end
  end

  // take decision
  assign empty = (count == '0);
  assign take = pixel_credit_available & fraction_valid & (lane_valid | !empty);
  assign bypass = empty;
  assign push = lane_valid & !(take & empty);
  assign pop = take & !empty;

  assign filter_take = take;
  assign fraction_pop = take;

  // entries
  for (genvar entry = 0; entry < RB_ENTRIES; entry++) begin : per_entry
    logic                 entry_load;
    logic                 entry_clk;
    logic [QUAD_BITS-1:0] texels;

    assign entry_load = push & write_select[entry];

    psc_clock_gate u_gate_entry (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      texels <= lane_texels;
    end

    assign buffer[entry] = texels;
  end

  // one-hot ring pointers, which need no decoder at the head select
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= RB_ENTRIES'(1);
      read_select <= RB_ENTRIES'(1);
      count <= '0;
    end else begin
      if (push) begin
        write_select <= {write_select[RB_ENTRIES-2:0], write_select[RB_ENTRIES-1]};
      end
      if (pop) begin
        read_select <= {read_select[RB_ENTRIES-2:0], read_select[RB_ENTRIES-1]};
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  always_comb begin
    head = '0;
    for (int entry = 0; entry < RB_ENTRIES; entry++) begin
      head = head | (buffer[entry] & {QUAD_BITS{read_select[entry]}});
    end
  end

  // filter input register
  psc_clock_gate u_gate_filter (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (filter_clk)
  );

  always_ff @(posedge filter_clk) begin
    filter_texels <= bypass ? lane_texels : head;
    filter_fraction <= fraction;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filter_valid <= 1'b0;
      credit_rb <= 1'b0;
    end else begin
      filter_valid <= take;
      credit_rb <= take;
    end
  end

endmodule
