// apb_pslverr left undriven after the APB reset

// The output floats for two APB clock cycles after presetn is released, before the first
// access, so that only the check of control outputs can see it.
module control_undriven;

  initial begin
    @(posedge barwing_cow_tb.presetn);
    @(posedge barwing_cow_tb.pclk);
    force barwing_cow_tb.dut.apb_pslverr = 1'bz;
    $display("control_undriven: apb_pslverr undriven at %0t", $realtime);
    repeat (2) @(posedge barwing_cow_tb.pclk);
    release barwing_cow_tb.dut.apb_pslverr;
  end

endmodule

bind barwing_cow_tb control_undriven control_undriven_case ();
