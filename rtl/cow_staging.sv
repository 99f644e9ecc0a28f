// Copy staging buffers

module cow_staging
  import cow_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  // fill from the read channel
  input  logic fill_enable,
  input  logic [1:0] fill_buffer,
  input  logic [5:0] fill_beat,
  input  logic [AXI_DATA_BITS-1:0] fill_data,

  // drain to the write channel, data valid in the next cycle
  input  logic drain_enable,
  input  logic [1:0] drain_buffer,
  input  logic [5:0] drain_beat,
  output logic [AXI_DATA_BITS-1:0] drain_data
);

  logic [STAGING_BUFFERS-1:0] bank_fill;
  logic [STAGING_BUFFERS-1:0] bank_drain;
  logic [STAGING_BUFFERS-1:0] bank_ce;
  logic [STAGING_BUFFERS-1:0] drain_select;
  logic [AXI_DATA_BITS-1:0] bank_rdata [STAGING_BUFFERS];

  for (genvar bank = 0; bank < STAGING_BUFFERS; bank++) begin : gen_bank
    assign bank_fill[bank] = fill_enable && fill_buffer == 2'(bank);
    assign bank_drain[bank] = drain_enable && drain_buffer == 2'(bank);
    assign bank_ce[bank] = bank_fill[bank] | bank_drain[bank];

    cow_sram_64x256 u_sram (
      .clk(clk),
      .test_enable(test_enable),
      .clock_enable(bank_ce[bank]),
      .ce(bank_ce[bank]),
      .we(bank_fill[bank]),
      .addr(bank_fill[bank] ? fill_beat : drain_beat),
      .wdata(fill_data),
      .rdata(bank_rdata[bank])
    );
  end

  // Select the drained bank with a one-hot register, so that the SRAM
  // output passes only an AND-OR on its way to the write data registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_select <= '0;
    end else if (drain_enable) begin
      drain_select <= bank_drain;
    end
  end

  always_comb begin
    drain_data = '0;
    for (int bank = 0; bank < STAGING_BUFFERS; bank++) begin
      drain_data = drain_data | (bank_rdata[bank] & {AXI_DATA_BITS{drain_select[bank]}});
    end
  end

  // Check that a bank never fills and drains at once
  property one_port_per_bank;
    @(posedge clk) disable iff (!rst_n)
      (bank_fill & bank_drain) == '0;
  endproperty
  assert property (one_port_per_bank);

endmodule
