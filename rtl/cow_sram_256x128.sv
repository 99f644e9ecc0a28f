// Single-port SRAM, 256 words of 128 bits, behind a clock gate of its own

module cow_sram_256x128 (
  input  logic clk,
  input  logic test_enable,
  input  logic clock_enable,
  input  logic ce,
  input  logic we,
  input  logic [7:0] addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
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

  fakeram_256x128 u_macro (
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
