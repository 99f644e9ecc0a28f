# Bad input for the clock report's SRAM gate checks
# The generation table's SRAM is taken off its gate and put on the gate's own clock net, and every
# gate's enable is asked for 5 ns of slack. The report must fail on both.

set gating_margin 5000.0
set sram [$block findInst u_lookup.u_table.u_macro]
set pin [$sram findITerm clk]
set gate_net [$pin getNet]
foreach term [$gate_net getITerms] {
  if {[$term isOutputSignal]} {
    set gate [$term getInst]
  }
}
set clock_net [[$gate findITerm CLK] getNet]
$pin disconnect
$pin connect $clock_net
puts "sram_gate_bypassed: [$sram getName] moved from [$gate_net getName] to [$clock_net getName]"
