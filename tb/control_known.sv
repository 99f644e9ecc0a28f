// Control outputs known after reset

module control_known (
  input logic clk,
  input logic rst_n,
  input logic pclk,
  input logic presetn,
  input logic cmd_ready,
  input logic be_valid,
  input logic fl_ready,
  input logic log_valid,
  input logic axi_awvalid,
  input logic [3:0] axi_awid,
  input logic [7:0] axi_awlen,
  input logic [2:0] axi_awsize,
  input logic [1:0] axi_awburst,
  input logic axi_wvalid,
  input logic axi_wlast,
  input logic axi_bready,
  input logic axi_arvalid,
  input logic [3:0] axi_arid,
  input logic [7:0] axi_arlen,
  input logic [2:0] axi_arsize,
  input logic [1:0] axi_arburst,
  input logic axi_rready,
  input logic apb_pready,
  input logic apb_pslverr
);

  bit main_released = 0;
  bit apb_released = 0;
  longint unsigned main_samples = 0;
  longint unsigned apb_samples = 0;
  int unsigned failures = 0;

  function automatic void expect_known(string name, logic [31:0] value);
    if ($isunknown(value)) begin
      failures++;
      $error("control_known: %s is %0b at %0t after reset", name, value, $realtime);
    end
  endfunction

  // Arm each domain at the first release of its reset
  always @(posedge rst_n)
    main_released = 1;

  always @(posedge presetn)
    apb_released = 1;

  // Sample the main domain on both edges of clk
  // Every ready and valid is checked in every cycle, also during a later reset, which must hold
  // it low. The AXI burst fields are checked while their valid is high.
  always @(clk) begin
    if (main_released) begin
      main_samples++;
      expect_known("cmd_ready", cmd_ready);
      expect_known("be_valid", be_valid);
      expect_known("fl_ready", fl_ready);
      expect_known("log_valid", log_valid);
      expect_known("axi_awvalid", axi_awvalid);
      expect_known("axi_wvalid", axi_wvalid);
      expect_known("axi_bready", axi_bready);
      expect_known("axi_arvalid", axi_arvalid);
      expect_known("axi_rready", axi_rready);
      if (axi_awvalid === 1'b1)
        expect_known("axi_aw id, len, size and burst", {axi_awid, axi_awlen, axi_awsize, axi_awburst});
      if (axi_arvalid === 1'b1)
        expect_known("axi_ar id, len, size and burst", {axi_arid, axi_arlen, axi_arsize, axi_arburst});
      if (axi_wvalid === 1'b1)
        expect_known("axi_wlast", axi_wlast);
    end
  end

  // Sample the APB outputs on both edges of pclk
  always @(pclk) begin
    if (apb_released) begin
      apb_samples++;
      expect_known("apb_pready", apb_pready);
      expect_known("apb_pslverr", apb_pslverr);
    end
  end

  // A run in which a domain never left reset has checked nothing.
  final begin
    if (main_samples == 0 || apb_samples == 0) begin
      $error("control_known: FAIL, %0d main and %0d APB samples taken", main_samples, apb_samples);
    end else if (failures == 0) begin
      $display("control_known: PASS, %0d main and %0d APB samples, no control output unknown", main_samples,
               apb_samples);
    end else begin
      $display("control_known: FAIL, %0d unknown control outputs", failures);
    end
  end

endmodule

bind barwing_cow control_known control_known_check (
  .clk(clk),
  .rst_n(rst_n),
  .pclk(pclk),
  .presetn(presetn),
  .cmd_ready(cmd_ready),
  .be_valid(be_valid),
  .fl_ready(fl_ready),
  .log_valid(log_valid),
  .axi_awvalid(axi_awvalid),
  .axi_awid(axi_awid),
  .axi_awlen(axi_awlen),
  .axi_awsize(axi_awsize),
  .axi_awburst(axi_awburst),
  .axi_wvalid(axi_wvalid),
  .axi_wlast(axi_wlast),
  .axi_bready(axi_bready),
  .axi_arvalid(axi_arvalid),
  .axi_arid(axi_arid),
  .axi_arlen(axi_arlen),
  .axi_arsize(axi_arsize),
  .axi_arburst(axi_arburst),
  .axi_rready(axi_rready),
  .apb_pready(apb_pready),
  .apb_pslverr(apb_pslverr)
);
