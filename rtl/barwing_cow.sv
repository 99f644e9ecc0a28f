// Barwing-COW top level

module barwing_cow
  import cow_pkg::*;
#(
  parameter int SCOREBOARD_DEPTH = 29
) (
  // clocks and resets
  input  logic clk,
  input  logic rst_n,
  input  logic pclk,
  input  logic presetn,

  // commands in
  input  logic cmd_valid,
  output logic cmd_ready,
  input  logic [127:0] cmd_data,

  // commands out
  output logic be_valid,
  input  logic be_ready,
  output logic [127:0] be_data,

  // copy AXI4 write address
  output logic axi_awvalid,
  input  logic axi_awready,
  output logic [3:0] axi_awid,
  output logic [47:0] axi_awaddr,
  output logic [7:0] axi_awlen,
  output logic [2:0] axi_awsize,
  output logic [1:0] axi_awburst,

  // copy AXI4 write data
  output logic axi_wvalid,
  input  logic axi_wready,
  output logic [255:0] axi_wdata,
  output logic [31:0] axi_wstrb,
  output logic axi_wlast,

  // copy AXI4 write response
  input  logic axi_bvalid,
  output logic axi_bready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0] axi_bid,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [1:0] axi_bresp,

  // copy AXI4 read address
  output logic axi_arvalid,
  input  logic axi_arready,
  output logic [3:0] axi_arid,
  output logic [47:0] axi_araddr,
  output logic [7:0] axi_arlen,
  output logic [2:0] axi_arsize,
  output logic [1:0] axi_arburst,

  // copy AXI4 read data
  input  logic axi_rvalid,
  output logic axi_rready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0] axi_rid,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [255:0] axi_rdata,
  input  logic [1:0] axi_rresp,
  // verilator lint_off UNUSEDSIGNAL
  input  logic axi_rlast,
  // verilator lint_on UNUSEDSIGNAL

  // free-list refill
  input  logic fl_valid,
  output logic fl_ready,
  input  logic [31:0] fl_data,

  // remap log
  output logic log_valid,
  input  logic log_ready,
  output logic [63:0] log_data,

  // control
  input  logic [11:0] apb_paddr,
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic apb_pready,
  output logic [31:0] apb_prdata,
  output logic apb_pslverr,

  // scan
  input  logic scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0] scan_out
);

  // synchronized resets
  logic main_rst_n;
  logic apb_rst_n;

  // input buffer and splitter
  logic cmd_ready_reg;
  logic cmd_open;
  logic cmd_empty;
  logic head_valid;
  logic [127:0] head_data;
  logic head_pop;
  logic splitter_idle;
  logic gt_steal;
  logic s1_load;
  logic next_available;
  logic [VOLUME_BITS-1:0] next_volume;
  logic s1_valid;
  logic [PIECE_BITS-1:0] s1_piece;
  logic s1_advance;

  // lookup
  logic s2_valid;
  logic s2_write;
  logic [BUNDLE_BITS-1:0] s2_bundle;
  logic s2_leave;

  // read slot and later stages
  logic read_slot_valid;
  logic read_slot_write;
  logic read_slot_reserved;
  logic read_slot_holds_place;
  logic [BUNDLE_BITS-1:0] read_slot_bundle;
  logic s3_valid;
  logic s3_write;
  logic s3_reserved;
  logic s3_holds_place;
  logic [BUNDLE_BITS-1:0] s3_bundle;
  logic s3_read;
  logic [2:0] s3_bank;
  logic s4_valid;
  logic s4_potential;
  logic s4_reserved;
  logic s4_holds_place;
  logic [BUNDLE_BITS-1:0] s4_bundle;
  logic owned;
  logic buffers_empty;
  logic queue_empty;

  // decision
  logic take_allowed;
  logic [ENTRY_BITS-1:0] insert_entry;
  logic fl_pop;
  logic fl_pop_available;
  logic [PHYS_CHUNK_BITS-1:0] fl_pop_data;
  logic [9:0] fl_level;
  logic writeback_load;
  logic insert_valid;
  logic [VOLUME_BITS-1:0] insert_volume;
  logic [CHUNK_BITS-1:0] insert_chunk;
  logic [PHYS_CHUNK_BITS-1:0] insert_new_chunk;
  logic [GENERATION_BITS-1:0] insert_generation;
  logic [SECTOR_BITS-1:0] insert_first_sector;
  logic [SECTOR_BITS-1:0] insert_last_sector;
  logic insert_copy;
  logic wait_valid;
  logic [BUNDLE_BITS-1:0] wait_bundle;
  logic s5_valid;
  logic [PIECE_BITS-1:0] s5_piece;
  logic [ENTRY_BITS-1:0] s5_entry;

  // east output
  logic be_valid_reg;
  logic taken_valid;
  logic [ENTRY_BITS-1:0] taken_entry;
  logic [2:0] out_count;
  logic out_empty;

  // copy engine
  logic job_valid;
  logic job_ready;
  logic [ENTRY_BITS-1:0] job_entry;
  logic [VOLUME_BITS-1:0] job_volume;
  logic [CHUNK_BITS-1:0] job_chunk;
  logic [PHYS_CHUNK_BITS-1:0] job_new_chunk;
  logic [SECTOR_BITS-1:0] job_first_sector;
  logic [SECTOR_BITS-1:0] job_last_sector;
  logic done_valid;
  logic [ENTRY_BITS-1:0] done_entry;
  logic done_error;
  logic [COPY_CONTEXTS-1:0] copy_busy;
  logic copy_err_valid;
  logic [1:0] copy_err_context;
  logic [ENTRY_BITS-1:0] copy_err_entry;
  logic [1:0] copy_err_resp;
  logic copy_err_channel;
  logic copy_err_restart;
  logic copy_err_release;
  logic axi_awvalid_reg;
  logic axi_wvalid_reg;
  logic axi_bready_reg;
  logic axi_arvalid_reg;
  logic axi_rready_reg;

  // free list and log
  logic fl_ready_reg;
  logic log_valid_reg;
  logic push_valid;
  logic [63:0] push_data;
  logic pop_taken;
  logic [8:0] log_level;
  logic log_draining;

  // registers
  logic reg_req;
  logic [11:0] reg_addr;
  logic reg_write;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic reg_slverr;
  logic maint_hold;
  logic drained;
  logic drained_now;
  logic bm_maint_en;
  logic [BANKS-1:0] bm_maint_we;
  logic [7:0] bm_maint_row;
  logic [BANKS*WORD_BITS-1:0] bm_maint_wdata;
  logic [BANKS*WORD_BITS-1:0] bm_maint_rdata;
  logic gt_req;
  logic gt_write;
  logic [VOLUME_BITS-1:0] gt_index;
  logic [63:0] gt_wdata;
  logic gt_ack;
  logic [63:0] gt_rdata;
  logic count_decision;
  logic count_redirect;
  logic count_error;
  logic count_stall;
  logic [6:0] sb_level;
  logic sb_full;
  logic [7:0] jobs_waiting;

  // reset synchronizers
  cow_reset_sync u_main_reset (
    .clk(clk),
    .rst_n_in(rst_n),
    .rst_n_out(main_rst_n)
  );

  cow_reset_sync u_apb_reset (
    .clk(pclk),
    .rst_n_in(presetn),
    .rst_n_out(apb_rst_n)
  );

  // command input
  cow_cmd_in u_cmd_in (
    .clk(clk),
    .rst_n(main_rst_n),
    .test_enable(scan_en),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready_reg),
    .cmd_data(cmd_data),
    .cmd_open(cmd_open),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_pop(head_pop),
    .empty(cmd_empty)
  );

  cow_splitter u_splitter (
    .clk(clk),
    .rst_n(main_rst_n),
    .test_enable(scan_en),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_pop(head_pop),
    .gt_steal(gt_steal),
    .s1_advance(s1_advance),
    .s1_load(s1_load),
    .next_available(next_available),
    .next_volume(next_volume),
    .s1_valid(s1_valid),
    .s1_piece(s1_piece),
    .idle(splitter_idle)
  );

  cow_lookup u_lookup (
    .clk(clk),
    .rst_n(main_rst_n),
    .test_enable(scan_en),
    .next_available(next_available),
    .s1_load(s1_load),
    .next_volume(next_volume),
    .s1_valid(s1_valid),
    .s1_piece(s1_piece),
    .s1_advance(s1_advance),
    .gt_steal(gt_steal),
    .s2_leave(s2_leave),
    .s2_valid(s2_valid),
    .s2_write(s2_write),
    .s2_bundle(s2_bundle),
    .gt_req(gt_req),
    .gt_write(gt_write),
    .gt_index(gt_index),
    .gt_wdata(gt_wdata),
    .gt_ack(gt_ack),
    .gt_rdata(gt_rdata)
  );

  // overlap check, wait queue and entries
  cow_scoreboard #(
    .DEPTH(SCOREBOARD_DEPTH)
  ) u_scoreboard (
    .clk(clk),
    .rst_n(main_rst_n),
    .test_enable(scan_en),
    .s1_valid(s1_valid),
    .s1_volume(s1_piece[CMD_VOLUME_MSB:CMD_VOLUME_LSB]),
    .s1_chunk(s1_piece[SECTOR_BITS +: CHUNK_BITS]),
    .s1_chunk_high(|s1_piece[CMD_LBA_MSB:SECTOR_BITS + CHUNK_BITS]),
    .s1_advance(s1_advance),
    .s2_valid(s2_valid),
    .s2_write(s2_write),
    .s2_bundle(s2_bundle),
    .s2_leave(s2_leave),
    .s3_valid(s3_valid),
    .s3_write(s3_write),
    .s3_reserved(s3_reserved),
    .s3_holds_place(s3_holds_place),
    .s3_bundle(s3_bundle),
    .s3_read(s3_read),
    .s3_bank(s3_bank),
    .s4_valid(s4_valid),
    .s4_potential(s4_potential),
    .s4_reserved(s4_reserved),
    .s4_holds_place(s4_holds_place),
    .s4_bundle(s4_bundle),
    .s5_valid(s5_valid),
    .out_count(out_count),
    .read_slot_valid(read_slot_valid),
    .read_slot_write(read_slot_write),
    .read_slot_reserved(read_slot_reserved),
    .read_slot_holds_place(read_slot_holds_place),
    .read_slot_bundle(read_slot_bundle),
    .take_allowed(take_allowed),
    .insert_entry(insert_entry),
    .insert_valid(insert_valid),
    .insert_volume(insert_volume),
    .insert_chunk(insert_chunk),
    .insert_new_chunk(insert_new_chunk),
    .insert_generation(insert_generation),
    .insert_first_sector(insert_first_sector),
    .insert_last_sector(insert_last_sector),
    .insert_copy(insert_copy),
    .wait_valid(wait_valid),
    .wait_bundle(wait_bundle),
    .fl_pop_available(fl_pop_available),
    .fl_level(fl_level),
    .taken_valid(taken_valid),
    .taken_entry(taken_entry),
    .job_valid(job_valid),
    .job_ready(job_ready),
    .job_entry(job_entry),
    .job_volume(job_volume),
    .job_chunk(job_chunk),
    .job_new_chunk(job_new_chunk),
    .job_first_sector(job_first_sector),
    .job_last_sector(job_last_sector),
    .done_valid(done_valid),
    .done_entry(done_entry),
    .done_error(done_error),
    .push_valid(push_valid),
    .push_data(push_data),
    .pop_taken(pop_taken),
    .log_draining(log_draining),
    .count_stall(count_stall),
    .sb_level(sb_level),
    .sb_full(sb_full),
    .jobs_waiting(jobs_waiting),
    .queue_empty(queue_empty)
  );

  // ownership bitmap
  cow_bitmap u_bitmap (
    .clk(clk),
    .rst_n(main_rst_n),
    .test_enable(scan_en),
    .read_slot_valid(read_slot_valid),
    .read_slot_write(read_slot_write),
    .read_slot_bank(read_slot_bundle[BUNDLE_INDEX_LSB +: 3]),
    .read_slot_row(read_slot_bundle[BUNDLE_INDEX_MSB -: 8]),
    .read_slot_bit(read_slot_bundle[BUNDLE_INDEX_LSB + 3 +: 7]),
    .s3_read(s3_read),
    .s3_bank(s3_bank),
    .owned(owned),
    .writeback_load(writeback_load),
    .bm_maint_en(bm_maint_en),
    .bm_maint_we(bm_maint_we),
    .bm_maint_row(bm_maint_row),
    .bm_maint_wdata(bm_maint_wdata),
    .bm_maint_rdata(bm_maint_rdata),
    .buffers_empty(buffers_empty)
  );

  cow_decide u_decide (
    .clk(clk),
    .rst_n(main_rst_n),
    .test_enable(scan_en),
    .read_slot_possible(s2_valid | ~queue_empty),
    .read_slot_valid(read_slot_valid),
    .read_slot_write(read_slot_write),
    .read_slot_reserved(read_slot_reserved),
    .read_slot_holds_place(read_slot_holds_place),
    .read_slot_bundle(read_slot_bundle),
    .s3_valid(s3_valid),
    .s3_write(s3_write),
    .s3_reserved(s3_reserved),
    .s3_holds_place(s3_holds_place),
    .s3_bundle(s3_bundle),
    .s4_valid(s4_valid),
    .s4_potential(s4_potential),
    .s4_reserved(s4_reserved),
    .s4_holds_place(s4_holds_place),
    .s4_bundle(s4_bundle),
    .owned(owned),
    .take_allowed(take_allowed),
    .insert_entry(insert_entry),
    .fl_pop_available(fl_pop_available),
    .fl_pop_data(fl_pop_data),
    .fl_pop(fl_pop),
    .writeback_load(writeback_load),
    .insert_valid(insert_valid),
    .insert_volume(insert_volume),
    .insert_chunk(insert_chunk),
    .insert_new_chunk(insert_new_chunk),
    .insert_generation(insert_generation),
    .insert_first_sector(insert_first_sector),
    .insert_last_sector(insert_last_sector),
    .insert_copy(insert_copy),
    .wait_valid(wait_valid),
    .wait_bundle(wait_bundle),
    .s5_valid(s5_valid),
    .s5_piece(s5_piece),
    .s5_entry(s5_entry),
    .count_decision(count_decision),
    .count_redirect(count_redirect),
    .count_error(count_error)
  );

  // east output
  cow_cmd_out u_cmd_out (
    .clk(clk),
    .rst_n(main_rst_n),
    .test_enable(scan_en),
    .s5_valid(s5_valid),
    .s5_piece(s5_piece),
    .s5_entry(s5_entry),
    .be_valid(be_valid_reg),
    .be_ready(be_ready),
    .be_data(be_data),
    .taken_valid(taken_valid),
    .taken_entry(taken_entry),
    .out_count(out_count),
    .empty(out_empty)
  );

  // free list and remap log
  cow_free_list u_free_list (
    .clk(clk),
    .rst_n(main_rst_n),
    .test_enable(scan_en),
    .fl_valid(fl_valid),
    .fl_ready(fl_ready_reg),
    .fl_data(fl_data),
    .pop_available(fl_pop_available),
    .pop_data(fl_pop_data),
    .pop_possible(s4_valid),
    .pop(fl_pop),
    .level(fl_level)
  );

  cow_remap_log u_remap_log (
    .clk(clk),
    .rst_n(main_rst_n),
    .test_enable(scan_en),
    .push_valid(push_valid),
    .push_data(push_data),
    .log_valid(log_valid_reg),
    .log_ready(log_ready),
    .log_data(log_data),
    .pop_taken(pop_taken),
    .level(log_level),
    .draining(log_draining)
  );

  // background copy
  cow_copy_engine u_copy_engine (
    .clk(clk),
    .rst_n(main_rst_n),
    .scan_en(scan_en),
    .job_valid(job_valid),
    .job_ready(job_ready),
    .job_entry(job_entry),
    .job_volume(job_volume),
    .job_chunk(job_chunk),
    .job_new_chunk(job_new_chunk),
    .job_first_sector(job_first_sector),
    .job_last_sector(job_last_sector),
    .done_valid(done_valid),
    .done_entry(done_entry),
    .done_error(done_error),
    .copy_busy(copy_busy),
    .copy_err_valid(copy_err_valid),
    .copy_err_context(copy_err_context),
    .copy_err_entry(copy_err_entry),
    .copy_err_resp(copy_err_resp),
    .copy_err_channel(copy_err_channel),
    .copy_err_restart(copy_err_restart),
    .copy_err_release(copy_err_release),
    .axi_awvalid(axi_awvalid_reg),
    .axi_awready(axi_awready),
    .axi_awid(axi_awid),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awsize(axi_awsize),
    .axi_awburst(axi_awburst),
    .axi_wvalid(axi_wvalid_reg),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready_reg),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid_reg),
    .axi_arready(axi_arready),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready_reg),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp)
  );

  // control and status
  cow_apb_bridge u_apb_bridge (
    .pclk(pclk),
    .prst_n(apb_rst_n),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_pready(apb_pready),
    .apb_prdata(apb_prdata),
    .apb_pslverr(apb_pslverr),
    .clk(clk),
    .rst_n(main_rst_n),
    .rst_n_in(rst_n),
    .test_enable(scan_en),
    .reg_req(reg_req),
    .reg_addr(reg_addr),
    .reg_write(reg_write),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .reg_slverr(reg_slverr)
  );

  cow_regs #(
    .SCOREBOARD_DEPTH(SCOREBOARD_DEPTH)
  ) u_regs (
    .clk(clk),
    .rst_n(main_rst_n),
    .scan_en(scan_en),
    .reg_req(reg_req),
    .reg_addr(reg_addr),
    .reg_write(reg_write),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .reg_slverr(reg_slverr),
    .cmd_open(cmd_open),
    .maint_hold(maint_hold),
    .drained(drained),
    .bm_maint_en(bm_maint_en),
    .bm_maint_we(bm_maint_we),
    .bm_maint_row(bm_maint_row),
    .bm_maint_wdata(bm_maint_wdata),
    .bm_maint_rdata(bm_maint_rdata),
    .gt_req(gt_req),
    .gt_write(gt_write),
    .gt_index(gt_index),
    .gt_wdata(gt_wdata),
    .gt_ack(gt_ack),
    .gt_rdata(gt_rdata),
    .count_decision(count_decision),
    .count_redirect(count_redirect),
    .count_error(count_error),
    .count_stall(count_stall),
    .done_valid(done_valid),
    .done_error(done_error),
    .sb_level(sb_level),
    .sb_full(sb_full),
    .jobs_waiting(jobs_waiting),
    .fl_level(fl_level),
    .log_level(log_level),
    .copy_busy(copy_busy),
    .copy_err_valid(copy_err_valid),
    .copy_err_context(copy_err_context),
    .copy_err_entry(copy_err_entry),
    .copy_err_resp(copy_err_resp),
    .copy_err_channel(copy_err_channel),
    .copy_err_restart(copy_err_restart),
    .copy_err_release(copy_err_release)
  );

  // report an empty command path
  // A command taken at the next edge counts already, so the registered flag
  // never shows empty while a command enters.
  assign drained_now = cmd_empty & ~(cmd_valid & cmd_ready_reg) & splitter_idle & ~s2_valid & queue_empty
    & ~s3_valid & ~s4_valid & ~s5_valid & buffers_empty & out_empty;

  always_ff @(posedge clk) begin
    if (!main_rst_n) begin
      drained <= 1'b0;
    end else begin
      drained <= drained_now;
    end
  end

  // gate every handshake output with the main reset
  assign cmd_ready = cmd_ready_reg & main_rst_n;
  assign be_valid = be_valid_reg & main_rst_n;
  assign fl_ready = fl_ready_reg & main_rst_n;
  assign log_valid = log_valid_reg & main_rst_n;
  assign axi_awvalid = axi_awvalid_reg & main_rst_n;
  assign axi_wvalid = axi_wvalid_reg & main_rst_n;
  assign axi_bready = axi_bready_reg & main_rst_n;
  assign axi_arvalid = axi_arvalid_reg & main_rst_n;
  assign axi_rready = axi_rready_reg & main_rst_n;

  // scan chains are stitched in the layout
  assign scan_out = '0;

  // check the pipeline against the register side
  always_ff @(posedge clk) begin
    if (main_rst_n) begin
      assert (!(bm_maint_en & ~drained))
        else $error("bitmap maintenance before the command path drained");
      assert (!(maint_hold & cmd_open))
        else $error("commands open during a maintenance hold");
      assert (log_level <= 9'(SCOREBOARD_DEPTH))
        else $error("remap log holds more records than scoreboard entries");
    end
  end

endmodule
