// Scan shift testbench

module scan_shift_tb;

  // chain lengths and inversions traced from the netlist
  `include "scan_chains.svh"

  // shift at 100 MHz on both clocks, pclk 3 ns behind clk
  localparam real PERIOD_NS = 10.0;
  localparam real PCLK_DELAY_NS = 3.0;

  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 0;
  logic presetn = 0;
  logic scan_en = 0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // outputs of the functional ports, never checked
  logic cmd_ready;
  logic be_valid;
  logic [127:0] be_data;
  logic axi_awvalid;
  logic [3:0] axi_awid;
  logic [47:0] axi_awaddr;
  logic [7:0] axi_awlen;
  logic [2:0] axi_awsize;
  logic [1:0] axi_awburst;
  logic axi_wvalid;
  logic [255:0] axi_wdata;
  logic [31:0] axi_wstrb;
  logic axi_wlast;
  logic axi_bready;
  logic axi_arvalid;
  logic [3:0] axi_arid;
  logic [47:0] axi_araddr;
  logic [7:0] axi_arlen;
  logic [2:0] axi_arsize;
  logic [1:0] axi_arburst;
  logic axi_rready;
  logic fl_ready;
  logic log_valid;
  logic [63:0] log_data;
  logic apb_pready;
  logic [31:0] apb_prdata;
  logic apb_pslverr;

  // functional inputs held quiet
  barwing_cow dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .cmd_valid(1'b0),
    .cmd_ready(cmd_ready),
    .cmd_data(128'd0),
    .be_valid(be_valid),
    .be_ready(1'b0),
    .be_data(be_data),
    .axi_awvalid(axi_awvalid),
    .axi_awready(1'b0),
    .axi_awid(axi_awid),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awsize(axi_awsize),
    .axi_awburst(axi_awburst),
    .axi_wvalid(axi_wvalid),
    .axi_wready(1'b0),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_bvalid(1'b0),
    .axi_bready(axi_bready),
    .axi_bid(4'd0),
    .axi_bresp(2'd0),
    .axi_arvalid(axi_arvalid),
    .axi_arready(1'b0),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_rvalid(1'b0),
    .axi_rready(axi_rready),
    .axi_rid(4'd0),
    .axi_rdata(256'd0),
    .axi_rresp(2'd0),
    .axi_rlast(1'b0),
    .fl_valid(1'b0),
    .fl_ready(fl_ready),
    .fl_data(32'd0),
    .log_valid(log_valid),
    .log_ready(1'b0),
    .log_data(log_data),
    .apb_paddr(12'd0),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_pwdata(32'd0),
    .apb_pready(apb_pready),
    .apb_prdata(apb_prdata),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  initial begin
    forever begin
      #(PERIOD_NS / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(PCLK_DELAY_NS);
    forever begin
      #(PERIOD_NS / 2.0);
      pclk = ~pclk;
    end
  end

  // per-chain results
  int measured [CHAINS];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];

  // Stream of six windows: 0011 repeated, its complement, zeros, a walking one, ones, a walking
  // zero. A window is longer than every chain of the clock, so the walking one leaves the chain
  // after zeros alone and gives its length, which the 0011 pattern can only give modulo 4.
  function automatic bit stimulus(int cycle, int window);
    int offset;
    offset = cycle % window;
    case (cycle / window)
      0: return offset[1];
      1: return !offset[1];
      2: return 1'b0;
      3: return offset == 0;
      4: return 1'b1;
      5: return offset != 0;
      default: return 1'b0;
    endcase
  endfunction

  task automatic wait_falling(bit on_pclk);
    if (on_pclk) begin
      @(negedge pclk);
    end else begin
      @(negedge clk);
    end
  endtask

  // Drive and check the chains of one clock. The value seen before rising edge k is the bit
  // driven before edge k - length, inverted when the chain has an odd count of inversions.
  task automatic shift_chains(bit on_pclk);
    int longest;
    int window;
    int cycles;
    bit expected;
    bit inverted;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_ON_PCLK[chain] == on_pclk && CHAIN_LENGTH[chain] > longest) begin
        longest = CHAIN_LENGTH[chain];
      end
    end
    if (longest == 0) begin
      return;
    end
    window = (longest + 8) / 4 * 4;
    cycles = 6 * window + longest + 1;
    $display("SCAN %s: %0d shift cycles, window %0d", on_pclk ? "pclk" : "clk", cycles, window);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      wait_falling(on_pclk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (CHAIN_ON_PCLK[chain] != on_pclk) begin
          continue;
        end
        inverted = CHAIN_INVERSIONS[chain] % 2 == 1;

        // check the output
        if (cycle >= CHAIN_LENGTH[chain] && cycle < CHAIN_LENGTH[chain] + 6 * window) begin
          checked[chain]++;
          expected = stimulus(cycle - CHAIN_LENGTH[chain], window) ^ inverted;
          if ($isunknown(scan_out[chain])) begin
            unknowns[chain]++;
          end else if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3) begin
              $display("SCAN chain %0d: cycle %0d scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
          end
        end

        // time the walking one
        if (cycle > 3 * window && measured[chain] < 0 && (scan_out[chain] ^ inverted) === 1'b1) begin
          measured[chain] = cycle - 3 * window;
        end

        // drive the next bit
        scan_in[chain] = cycle < 6 * window ? stimulus(cycle, window) : 1'b0;
      end
    end
  endtask

  // one shifting process a clock
  bit shifting = 0;
  bit clk_done = 0;
  bit pclk_done = 0;

  initial begin
    wait (shifting);
    shift_chains(1'b0);
    clk_done = 1;
  end

  initial begin
    wait (shifting);
    shift_chains(1'b1);
    pclk_done = 1;
  end

  initial begin
    int failed;
    int stitched;
    for (int chain = 0; chain < CHAINS; chain++) begin
      measured[chain] = -1;
    end

    // reset both domains, then enter shift mode
    $display("SCAN reset");
    repeat (4) @(negedge clk);
    rst_n = 1;
    presetn = 1;
    repeat (4) @(negedge clk);
    scan_en = 1;
    repeat (2) @(negedge clk);

    $display("SCAN shifting %0d chains", CHAINS);
    shifting = 1;
    wait (clk_done && pclk_done);

    // report
    failed = 0;
    stitched = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit pass;
      pass = checked[chain] > 0 && mismatches[chain] == 0 && unknowns[chain] == 0 && measured[chain] == CHAIN_LENGTH[chain];
      stitched += CHAIN_LENGTH[chain];
      $display("SCAN chain %2d %-4s length %4d (traced %4d) inversions %4d output %-8s checked %5d mismatches %5d unknown %5d %s",
               chain, CHAIN_ON_PCLK[chain] ? "pclk" : "clk", measured[chain], CHAIN_LENGTH[chain],
               CHAIN_INVERSIONS[chain], CHAIN_INVERSIONS[chain] % 2 == 1 ? "inverted" : "true",
               checked[chain], mismatches[chain], unknowns[chain], pass ? "PASS" : "FAIL");
      if (!pass) begin
        failed++;
      end
    end
    $display("SCAN %0d flip-flops on %0d chains", stitched, CHAINS);
    if (failed > 0) begin
      $display("SCAN FAIL, %0d of %0d chains", failed, CHAINS);
      $fatal(1, "scan shift failed");
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule
