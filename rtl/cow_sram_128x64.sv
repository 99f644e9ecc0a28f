// Single-port SRAM, 128 words of 64 bits, behind a clock gate of its own

module cow_sram_128x64 (
  input  logic clk,
  input  logic test_enable,
  input  logic clock_enable,
  input  logic ce,
  input  logic we,
  input  logic [6:0] addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic sram_clk;

  // Pass the clock to the macro only in the cycles named by clock_enable,
  // and in every cycle while the scan chains shift
  cow_clock_gate u_gate (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(test_enable),
    .gated_clk(sram_clk)
  );

  fakeram7_128x64 u_macro (
    .clk(sram_clk),
    .ce_in(ce),
    .we_in(we),
    .addr_in(addr),
    .wd_in(wdata),
    .rd_out(rdata)
  );

  // Check that the gate is open in every cycle in which the macro is accessed
  property gate_open_on_access;
    @(posedge clk) ce |-> clock_enable;
  endproperty
  assert property (gate_open_on_access);

endmodule
