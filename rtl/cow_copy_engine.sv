// Copy engine

module cow_copy_engine
  import cow_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // jobs from the scoreboard
  input  logic job_valid,
  output logic job_ready,
  input  logic [ENTRY_BITS-1:0] job_entry,
  input  logic [VOLUME_BITS-1:0] job_volume,
  input  logic [CHUNK_BITS-1:0] job_chunk,
  input  logic [PHYS_CHUNK_BITS-1:0] job_new_chunk,
  input  logic [SECTOR_BITS-1:0] job_first_sector,
  input  logic [SECTOR_BITS-1:0] job_last_sector,

  // completion to the scoreboard
  output logic done_valid,
  output logic [ENTRY_BITS-1:0] done_entry,
  output logic done_error,

  // status and error commands
  output logic [COPY_CONTEXTS-1:0] copy_busy,
  output logic copy_err_valid,
  output logic [1:0] copy_err_context,
  output logic [ENTRY_BITS-1:0] copy_err_entry,
  output logic [1:0] copy_err_resp,
  output logic copy_err_channel,
  input  logic copy_err_restart,
  input  logic copy_err_release,

  // AXI4 write address
  output logic axi_awvalid,
  input  logic axi_awready,
  output logic [AXI_ID_BITS-1:0] axi_awid,
  output logic [AXI_ADDR_BITS-1:0] axi_awaddr,
  output logic [7:0] axi_awlen,
  output logic [2:0] axi_awsize,
  output logic [1:0] axi_awburst,

  // AXI4 write data
  output logic axi_wvalid,
  input  logic axi_wready,
  output logic [AXI_DATA_BITS-1:0] axi_wdata,
  output logic [AXI_STRB_BITS-1:0] axi_wstrb,
  output logic axi_wlast,

  // AXI4 write response
  input  logic axi_bvalid,
  output logic axi_bready,
  input  logic [1:0] axi_bresp,

  // AXI4 read address
  output logic axi_arvalid,
  input  logic axi_arready,
  output logic [AXI_ID_BITS-1:0] axi_arid,
  output logic [AXI_ADDR_BITS-1:0] axi_araddr,
  output logic [7:0] axi_arlen,
  output logic [2:0] axi_arsize,
  output logic [1:0] axi_arburst,

  // AXI4 read data
  input  logic axi_rvalid,
  output logic axi_rready,
  input  logic [AXI_DATA_BITS-1:0] axi_rdata,
  input  logic [1:0] axi_rresp
);

  localparam int CONTEXT_BITS = 2;
  localparam int BLOCK_BITS = 7;
  localparam int PENDING_BITS = 5;
  localparam int POINTER_BITS = 3;
  localparam int RESPONSE_DEPTH = 16;
  localparam int RESPONSE_BITS = 4;
  localparam int WRITE_CREDITS = 3;

  // context state seen by the common logic
  logic [COPY_CONTEXTS-1:0] context_busy;
  logic [COPY_CONTEXTS-1:0] context_stopped;
  logic [COPY_CONTEXTS-1:0] context_readable;
  logic [COPY_CONTEXTS-1:0] context_complete;
  logic [COPY_CONTEXTS-1:0] context_held;
  logic [COPY_CONTEXTS-1:0] context_releasing;
  logic [ENTRY_BITS-1:0] context_entry [COPY_CONTEXTS];
  logic [VOLUME_BITS-1:0] context_volume [COPY_CONTEXTS];
  logic [CHUNK_BITS-1:0] context_chunk [COPY_CONTEXTS];
  logic [PHYS_CHUNK_BITS-1:0] context_new_chunk [COPY_CONTEXTS];
  logic [BLOCK_BITS-1:0] context_block [COPY_CONTEXTS];
  logic [3:0] context_mask [COPY_CONTEXTS];
  logic [1:0] context_error_resp [COPY_CONTEXTS];
  logic [COPY_CONTEXTS-1:0] context_error_channel;

  // events from the common logic to the contexts
  logic [COPY_CONTEXTS-1:0] context_load;
  logic [COPY_CONTEXTS-1:0] context_read;
  logic [COPY_CONTEXTS-1:0] context_drop;
  logic [COPY_CONTEXTS-1:0] context_write_done;
  logic [COPY_CONTEXTS-1:0] context_read_error;
  logic [COPY_CONTEXTS-1:0] context_write_error;
  logic [COPY_CONTEXTS-1:0] context_restart;
  logic [COPY_CONTEXTS-1:0] context_release;
  logic [COPY_CONTEXTS-1:0] context_finish;

  // staging slots, used and freed in allocation order
  logic [POINTER_BITS-1:0] allocate_pointer;
  logic [POINTER_BITS-1:0] fill_pointer;
  logic [POINTER_BITS-1:0] address_pointer;
  logic [POINTER_BITS-1:0] drain_pointer;
  logic [CONTEXT_BITS-1:0] slot_context [STAGING_BUFFERS];
  logic [BLOCK_BITS-1:0] slot_block [STAGING_BUFFERS];
  logic [3:0] slot_mask [STAGING_BUFFERS];
  logic [STAGING_BUFFERS-1:0] slot_dropped;
  logic [POINTER_BITS-1:0] slots_used;

  // read side
  logic ar_valid_q;
  logic [AXI_ADDR_BITS-1:0] ar_addr_q;
  logic [CONTEXT_BITS-1:0] read_last;
  logic [COPY_CONTEXTS-1:0] read_candidate;
  logic read_found;
  logic [CONTEXT_BITS-1:0] read_index;
  logic read_issue;
  logic rready_q;
  logic rvalid_q;
  logic [1:0] rresp_q;
  logic [AXI_DATA_BITS-1:0] rdata_q;
  logic [5:0] fill_beat;
  logic [CONTEXT_BITS-1:0] fill_context;
  logic read_data_clk;
  logic reads_outstanding;

  // write address side
  logic aw_valid_q;
  logic [AXI_ADDR_BITS-1:0] aw_addr_q;
  logic address_step;
  logic [CONTEXT_BITS-1:0] address_context;
  logic address_drop;

  // write responses, in address order
  logic bready_q;
  logic bvalid_q;
  logic [1:0] bresp_q;
  logic [CONTEXT_BITS-1:0] response_context [RESPONSE_DEPTH];
  logic [RESPONSE_BITS-1:0] response_read;
  logic [RESPONSE_BITS-1:0] response_write;
  logic [RESPONSE_BITS:0] response_count;
  logic response_full;
  logic [CONTEXT_BITS-1:0] response_head;
  logic [RESPONSE_BITS-1:0] response_next;

  // write data side
  logic [5:0] drain_beat;
  logic drain_dropped;
  logic drain_issue;
  logic drain_skip;
  logic [1:0] write_credit;
  logic [AXI_DATA_BITS-1:0] drain_data;
  logic stage_valid;
  logic stage_strobe;
  logic stage_last;
  logic write_data_clk;
  logic write_data_enable;

  // output buffer: head register and two places behind it
  logic out_valid;
  logic out_strobe;
  logic out_last;
  logic [AXI_DATA_BITS-1:0] out_data;
  logic [AXI_DATA_BITS-1:0] skid_data [2];
  logic [1:0] skid_strobe;
  logic [1:0] skid_last;
  logic skid_read;
  logic skid_write;
  logic [1:0] skid_count;
  logic out_load;
  logic write_handshake;
  logic skid_push;
  logic skid_pop;
  logic stage_to_out;

  // job, completion and error registers
  logic job_ready_q;
  logic [COPY_CONTEXTS-1:0] context_free_next;
  logic [COPY_CONTEXTS-1:0] lowest_free;
  logic finish_found;
  logic [CONTEXT_BITS-1:0] finish_index;
  logic held_found;
  logic [CONTEXT_BITS-1:0] held_index;
  logic error_command_valid;

  // clock of the burst bookkeeping
  logic burst_clk;
  logic burst_enable;

  // Copy contexts
  for (genvar index = 0; index < COPY_CONTEXTS; index++) begin : gen_context
    logic context_clk;
    logic busy;
    logic stopped;
    logic releasing;
    logic [BLOCK_BITS:0] block;
    logic [PENDING_BITS-1:0] pending;
    logic [BLOCK_BITS:0] skip_first;
    logic [BLOCK_BITS:0] skip_end;
    logic [ENTRY_BITS-1:0] entry;
    logic [VOLUME_BITS-1:0] volume;
    logic [CHUNK_BITS-1:0] chunk;
    logic [PHYS_CHUNK_BITS-1:0] new_chunk;
    logic [SECTOR_BITS-1:0] first_sector;
    logic [SECTOR_BITS-1:0] last_sector;
    logic [1:0] error_resp;
    logic error_channel;
    logic [SECTOR_BITS+1:0] job_first_covered;
    logic [SECTOR_BITS+1:0] job_end_covered;
    logic job_covers_block;
    logic [BLOCK_BITS:0] job_skip_first;
    logic [BLOCK_BITS:0] job_skip_end;
    logic [BLOCK_BITS:0] block_increment;
    logic [BLOCK_BITS:0] block_next;
    logic [BLOCK_BITS:0] restart_block;

    cow_clock_gate u_context_gate (
      .clk(clk),
      .enable(!rst_n | busy | context_load[index]),
      .test_enable(scan_en),
      .gated_clk(context_clk)
    );

    // Find the blocks that the write covers whole
    assign job_first_covered = ({2'b00, job_first_sector} + 11'd3) >> 2;
    assign job_end_covered = ({2'b00, job_last_sector} + 11'd1) >> 2;
    assign job_covers_block = job_end_covered > job_first_covered;
    assign job_skip_first = job_covers_block ? job_first_covered[BLOCK_BITS:0] : '1;
    assign job_skip_end = job_end_covered[BLOCK_BITS:0];

    // Step to the next block, jumping over the covered ones
    assign block_increment = block + 1'b1;
    assign block_next = block_increment == skip_first ? skip_end : block_increment;
    assign restart_block = skip_first == '0 ? skip_end : '0;

    always_ff @(posedge context_clk) begin
      if (!rst_n) begin
        busy <= 1'b0;
        stopped <= 1'b0;
        releasing <= 1'b0;
        block <= '0;
        pending <= '0;
        skip_first <= '0;
        skip_end <= '0;
        entry <= '0;
        volume <= '0;
        chunk <= '0;
        new_chunk <= '0;
        first_sector <= '0;
        last_sector <= '0;
        error_resp <= '0;
        error_channel <= 1'b0;
      end else if (context_load[index]) begin
        busy <= 1'b1;
        stopped <= 1'b0;
        releasing <= 1'b0;
        block <= job_skip_first == '0 ? job_skip_end : '0;
        pending <= '0;
        skip_first <= job_skip_first;
        skip_end <= job_skip_end;
        entry <= job_entry;
        volume <= job_volume;
        chunk <= job_chunk;
        new_chunk <= job_new_chunk;
        first_sector <= job_first_sector;
        last_sector <= job_last_sector;
        error_resp <= '0;
        error_channel <= 1'b0;
      end else begin
        pending <= pending + PENDING_BITS'(context_read[index]) - PENDING_BITS'(context_drop[index]) - PENDING_BITS'(context_write_done[index]);

        if (context_read[index]) begin
          block <= block_next;
        end

        if (context_finish[index]) begin
          busy <= 1'b0;
          releasing <= 1'b0;
          stopped <= 1'b0;
        end else if (context_release[index]) begin
          releasing <= 1'b1;
        end else if (context_restart[index]) begin
          stopped <= 1'b0;
          block <= restart_block;
        end else if (!stopped && context_read_error[index]) begin
          stopped <= 1'b1;
          error_resp <= rresp_q;
          error_channel <= 1'b0;
        end else if (!stopped && context_write_error[index]) begin
          stopped <= 1'b1;
          error_resp <= bresp_q;
          error_channel <= 1'b1;
        end
      end
    end

    // Mark the sectors of the current block that the write covers
    for (genvar sector = 0; sector < 4; sector++) begin : gen_mask
      logic [SECTOR_BITS-1:0] sector_number;
      assign sector_number = {block[BLOCK_BITS-1:0], 2'(sector)};
      assign context_mask[index][sector] = sector_number >= first_sector && sector_number <= last_sector;
    end

    assign context_busy[index] = busy;
    assign context_stopped[index] = stopped;
    assign context_releasing[index] = releasing;
    assign context_readable[index] = busy && !stopped && !releasing && !block[BLOCK_BITS];
    assign context_complete[index] = busy && !stopped && block[BLOCK_BITS] && pending == '0;
    assign context_held[index] = busy && stopped && !releasing && pending == '0;
    assign context_entry[index] = entry;
    assign context_volume[index] = volume;
    assign context_chunk[index] = chunk;
    assign context_new_chunk[index] = new_chunk;
    assign context_block[index] = block[BLOCK_BITS-1:0];
    assign context_error_resp[index] = error_resp;
    assign context_error_channel[index] = error_channel;

    // Check the burst count
    property pending_in_range;
      @(posedge clk) disable iff (!rst_n)
        busy |-> pending <= PENDING_BITS'(STAGING_BUFFERS + RESPONSE_DEPTH)
                 && 2'(context_drop[index]) + 2'(context_write_done[index]) <= {1'b0, pending != '0} + {1'b0, pending > 1};
    endproperty
    assert property (pending_in_range);
  end

  // Take a job into the lowest free context
  always_comb begin
    lowest_free = '0;
    for (int candidate = COPY_CONTEXTS - 1; candidate >= 0; candidate--) begin
      if (!context_busy[candidate]) begin
        lowest_free = '0;
        lowest_free[candidate] = 1'b1;
      end
    end
  end

  assign context_load = job_valid && job_ready_q ? lowest_free : '0;

  // Gate the burst bookkeeping while no copy is in flight.
  // The registers on this clock change only while a context is busy, a burst
  // or beat is on its way, or a result is shown for one cycle.
  assign burst_enable = !rst_n || |context_busy || ar_valid_q || aw_valid_q || rvalid_q || bvalid_q
    || address_pointer != fill_pointer || drain_pointer != address_pointer || response_count != '0
    || stage_valid || out_valid || skid_count != 2'd0 || done_valid || copy_err_valid;

  cow_clock_gate u_burst_gate (
    .clk(clk),
    .enable(burst_enable),
    .test_enable(scan_en),
    .gated_clk(burst_clk)
  );

  assign context_free_next = (~context_busy & ~context_load) | context_finish;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_ready_q <= 1'b0;
    end else begin
      job_ready_q <= |context_free_next;
    end
  end

  assign job_ready = job_ready_q;
  assign copy_busy = context_busy;

  // Pick a context for the next read burst, leaving out one that fails now
  assign read_candidate = context_readable & ~context_read_error & ~context_write_error;

  always_comb begin
    read_found = 1'b0;
    read_index = '0;
    for (int step = 1; step <= COPY_CONTEXTS; step++) begin
      if (!read_found && read_candidate[read_last + CONTEXT_BITS'(step)]) begin
        read_found = 1'b1;
        read_index = read_last + CONTEXT_BITS'(step);
      end
    end
  end

  assign slots_used = allocate_pointer - drain_pointer;
  assign read_issue = !ar_valid_q && !slots_used[POINTER_BITS-1] && read_found;
  assign context_read = read_issue ? COPY_CONTEXTS'(1) << read_index : '0;

  // Issue read bursts and allocate their slots
  always_ff @(posedge burst_clk) begin
    if (!rst_n) begin
      ar_valid_q <= 1'b0;
      ar_addr_q <= '0;
      read_last <= '0;
      allocate_pointer <= '0;
      for (int slot = 0; slot < STAGING_BUFFERS; slot++) begin
        slot_context[slot] <= '0;
        slot_block[slot] <= '0;
        slot_mask[slot] <= '0;
      end
    end else if (read_issue) begin
      ar_valid_q <= 1'b1;
      ar_addr_q <= {1'b1, context_volume[read_index], 3'b000, context_chunk[read_index], context_block[read_index], BLOCK_OFFSET_BITS'(0)};
      read_last <= read_index;
      slot_context[allocate_pointer[1:0]] <= read_index;
      slot_block[allocate_pointer[1:0]] <= context_block[read_index];
      slot_mask[allocate_pointer[1:0]] <= context_mask[read_index];
      allocate_pointer <= allocate_pointer + 1'b1;
    end else if (axi_arready) begin
      ar_valid_q <= 1'b0;
    end
  end

  assign axi_arvalid = ar_valid_q;
  assign axi_araddr = ar_addr_q;
  assign axi_arid = '0;
  assign axi_arlen = AXI_LEN;
  assign axi_arsize = AXI_SIZE;
  assign axi_arburst = AXI_BURST_INCR;

  // Register the read channel.
  // Every burst has its slot before it is issued, so ready stays high.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rready_q <= 1'b0;
      rvalid_q <= 1'b0;
      rresp_q <= '0;
    end else begin
      rready_q <= 1'b1;
      rvalid_q <= axi_rvalid && rready_q;
      rresp_q <= axi_rresp;
    end
  end

  assign axi_rready = rready_q;
  assign reads_outstanding = allocate_pointer != fill_pointer;

  cow_clock_gate u_read_data_gate (
    .clk(clk),
    .enable(reads_outstanding),
    .test_enable(scan_en),
    .gated_clk(read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    rdata_q <= axi_rdata;
  end

  // Fill the slot of the oldest read burst
  always_ff @(posedge burst_clk) begin
    if (!rst_n) begin
      fill_beat <= '0;
      fill_pointer <= '0;
    end else if (rvalid_q) begin
      fill_beat <= fill_beat + 1'b1;
      if (fill_beat == 6'(BLOCK_BEATS - 1)) begin
        fill_pointer <= fill_pointer + 1'b1;
      end
    end
  end

  assign fill_context = slot_context[fill_pointer[1:0]];
  assign context_read_error = rvalid_q && rresp_q[1] ? COPY_CONTEXTS'(1) << fill_context : '0;

  cow_staging u_staging (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(scan_en),
    .fill_enable(rvalid_q),
    .fill_buffer(fill_pointer[1:0]),
    .fill_beat(fill_beat),
    .fill_data(rdata_q),
    .drain_enable(drain_issue),
    .drain_buffer(drain_pointer[1:0]),
    .drain_beat(drain_beat),
    .drain_data(drain_data)
  );

  // Issue the write burst of a full slot, or drop it for a stopped context
  assign address_context = slot_context[address_pointer[1:0]];
  assign address_drop = context_stopped[address_context];
  assign address_step = address_pointer != fill_pointer && !aw_valid_q && !response_full;
  assign context_drop = address_step && address_drop ? COPY_CONTEXTS'(1) << address_context : '0;

  always_ff @(posedge burst_clk) begin
    if (!rst_n) begin
      aw_valid_q <= 1'b0;
      aw_addr_q <= '0;
      address_pointer <= '0;
      slot_dropped <= '0;
    end else if (address_step) begin
      aw_valid_q <= !address_drop;
      aw_addr_q <= {1'b0, context_new_chunk[address_context], slot_block[address_pointer[1:0]], BLOCK_OFFSET_BITS'(0)};
      slot_dropped[address_pointer[1:0]] <= address_drop;
      address_pointer <= address_pointer + 1'b1;
    end else if (axi_awready) begin
      aw_valid_q <= 1'b0;
    end
  end

  assign axi_awvalid = aw_valid_q;
  assign axi_awaddr = aw_addr_q;
  assign axi_awid = '0;
  assign axi_awlen = AXI_LEN;
  assign axi_awsize = AXI_SIZE;
  assign axi_awburst = AXI_BURST_INCR;

  // Keep the context of every write burst until its response
  assign response_full = response_count == (RESPONSE_BITS + 1)'(RESPONSE_DEPTH);
  // Look up the context of a response as it is registered.
  // A response taken in the previous cycle leaves the queue at this edge,
  // so the place after the head is read in that case.
  assign response_next = response_read + RESPONSE_BITS'(bvalid_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bready_q <= 1'b0;
      bvalid_q <= 1'b0;
      bresp_q <= '0;
    end else begin
      bready_q <= 1'b1;
      bvalid_q <= axi_bvalid && bready_q;
      bresp_q <= axi_bresp;
    end
  end

  always_ff @(posedge burst_clk) begin
    if (!rst_n) begin
      response_head <= '0;
      response_read <= '0;
      response_write <= '0;
      response_count <= '0;
      for (int place = 0; place < RESPONSE_DEPTH; place++) begin
        response_context[place] <= '0;
      end
    end else begin
      response_head <= response_context[response_next];

      if (address_step && !address_drop) begin
        response_context[response_write] <= address_context;
        response_write <= response_write + 1'b1;
      end

      if (bvalid_q) begin
        response_read <= response_read + 1'b1;
      end

      response_count <= response_count + (RESPONSE_BITS + 1)'(address_step && !address_drop) - (RESPONSE_BITS + 1)'(bvalid_q);
    end
  end

  assign axi_bready = bready_q;
  assign context_write_done = bvalid_q ? COPY_CONTEXTS'(1) << response_head : '0;
  assign context_write_error = bvalid_q && bresp_q[1] ? context_write_done : '0;

  // Read the draining slot one beat a cycle while credits last.
  // A beat holds a credit from its SRAM read until the write channel takes
  // it, and the output buffer has room for every credit, so the SRAM output
  // never has to wait.
  assign drain_dropped = slot_dropped[drain_pointer[1:0]];
  assign drain_issue = drain_pointer != address_pointer && !drain_dropped && write_credit != 2'(WRITE_CREDITS);
  assign drain_skip = drain_pointer != address_pointer && drain_dropped;

  always_ff @(posedge burst_clk) begin
    if (!rst_n) begin
      drain_beat <= '0;
      drain_pointer <= '0;
      stage_valid <= 1'b0;
      stage_strobe <= 1'b0;
      stage_last <= 1'b0;
    end else begin
      stage_valid <= drain_issue;
      if (drain_issue) begin
        stage_strobe <= !slot_mask[drain_pointer[1:0]][drain_beat[5:4]];
        stage_last <= drain_beat == 6'(BLOCK_BEATS - 1);
        drain_beat <= drain_beat + 1'b1;
        if (drain_beat == 6'(BLOCK_BEATS - 1)) begin
          drain_pointer <= drain_pointer + 1'b1;
        end
      end else if (drain_skip) begin
        drain_pointer <= drain_pointer + 1'b1;
      end
    end
  end

  // Load the output buffer.
  // The write ready drives only load enables, never the SRAM read.
  assign write_handshake = out_valid && axi_wready;
  assign out_load = !out_valid || axi_wready;
  assign skid_pop = out_load && skid_count != 2'd0;
  assign stage_to_out = out_load && skid_count == 2'd0 && stage_valid;
  assign skid_push = stage_valid && !stage_to_out;

  always_ff @(posedge burst_clk) begin
    if (!rst_n) begin
      write_credit <= '0;
      out_valid <= 1'b0;
      out_strobe <= 1'b0;
      out_last <= 1'b0;
      skid_strobe <= '0;
      skid_last <= '0;
      skid_read <= 1'b0;
      skid_write <= 1'b0;
      skid_count <= '0;
    end else begin
      write_credit <= write_credit + 2'(drain_issue) - 2'(write_handshake);

      if (out_load) begin
        out_valid <= skid_count != 2'd0 || stage_valid;
        out_strobe <= skid_count != 2'd0 ? skid_strobe[skid_read] : stage_strobe;
        out_last <= skid_count != 2'd0 ? skid_last[skid_read] : stage_last;
      end

      if (stage_valid) begin
        skid_strobe[skid_write] <= stage_strobe;
        skid_last[skid_write] <= stage_last;
      end

      if (skid_push) begin
        skid_write <= !skid_write;
      end

      if (skid_pop) begin
        skid_read <= !skid_read;
      end

      skid_count <= skid_count + 2'(skid_push) - 2'(skid_pop);
    end
  end

  assign write_data_enable = stage_valid || skid_count != 2'd0;

  cow_clock_gate u_write_data_gate (
    .clk(clk),
    .enable(write_data_enable),
    .test_enable(scan_en),
    .gated_clk(write_data_clk)
  );

  // Write every staged beat into the free skid place.
  // Credits keep that place free, and only the pointers depend on the write
  // ready, which keeps the ready off the skid load enables.
  always_ff @(posedge write_data_clk) begin
    if (out_load) begin
      out_data <= skid_count != 2'd0 ? skid_data[skid_read] : drain_data;
    end
    if (stage_valid) begin
      skid_data[skid_write] <= drain_data;
    end
  end

  assign axi_wvalid = out_valid;
  assign axi_wdata = out_data;
  assign axi_wstrb = {AXI_STRB_BITS{out_strobe}};
  assign axi_wlast = out_last;

  // Report the lowest finished context, completed or released
  always_comb begin
    finish_found = 1'b0;
    finish_index = '0;
    for (int candidate = COPY_CONTEXTS - 1; candidate >= 0; candidate--) begin
      if (context_complete[candidate] || context_releasing[candidate]) begin
        finish_found = 1'b1;
        finish_index = CONTEXT_BITS'(candidate);
      end
    end
  end

  assign context_finish = finish_found ? COPY_CONTEXTS'(1) << finish_index : '0;

  always_ff @(posedge burst_clk) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
      done_entry <= '0;
      done_error <= 1'b0;
    end else begin
      done_valid <= finish_found;
      if (finish_found) begin
        done_entry <= context_entry[finish_index];
        done_error <= context_releasing[finish_index];
      end
    end
  end

  // Show the lowest stopped context once its responses are all in
  always_comb begin
    held_found = 1'b0;
    held_index = '0;
    for (int candidate = COPY_CONTEXTS - 1; candidate >= 0; candidate--) begin
      if (context_held[candidate]) begin
        held_found = 1'b1;
        held_index = CONTEXT_BITS'(candidate);
      end
    end
  end

  always_ff @(posedge burst_clk) begin
    if (!rst_n) begin
      copy_err_valid <= 1'b0;
      copy_err_context <= '0;
      copy_err_entry <= '0;
      copy_err_resp <= '0;
      copy_err_channel <= 1'b0;
    end else begin
      copy_err_valid <= held_found;
      copy_err_context <= held_index;
      copy_err_entry <= context_entry[held_index];
      copy_err_resp <= context_error_resp[held_index];
      copy_err_channel <= context_error_channel[held_index];
    end
  end

  // Apply firmware commands to the context shown
  assign error_command_valid = copy_err_valid && context_held[copy_err_context];
  assign context_restart = error_command_valid && copy_err_restart ? COPY_CONTEXTS'(1) << copy_err_context : '0;
  assign context_release = error_command_valid && copy_err_release ? COPY_CONTEXTS'(1) << copy_err_context : '0;

  // Count write beats for the burst check
  logic [5:0] write_beat_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_beat_count <= '0;
    end else if (write_handshake) begin
      write_beat_count <= write_beat_count + 1'b1;
    end
  end

  property write_burst_length;
    @(posedge clk) disable iff (!rst_n)
      write_handshake |-> axi_wlast == (write_beat_count == 6'(BLOCK_BEATS - 1));
  endproperty
  assert property (write_burst_length);

  // Check the slot pool and the channels
  property read_has_slot;
    @(posedge clk) disable iff (!rst_n)
      rvalid_q |-> reads_outstanding;
  endproperty
  assert property (read_has_slot);

  property slots_in_range;
    @(posedge clk) disable iff (!rst_n)
      slots_used <= POINTER_BITS'(STAGING_BUFFERS);
  endproperty
  assert property (slots_in_range);

  property output_buffer_room;
    @(posedge clk) disable iff (!rst_n)
      stage_valid |-> skid_count != 2'd2;
  endproperty
  assert property (output_buffer_room);

  property response_expected;
    @(posedge clk) disable iff (!rst_n)
      bvalid_q |-> response_count != '0;
  endproperty
  assert property (response_expected);

  property single_id;
    @(posedge clk) disable iff (!rst_n)
      axi_arid == '0 && axi_awid == '0;
  endproperty
  assert property (single_id);

  property read_address_held;
    @(posedge clk) disable iff (!rst_n)
      axi_arvalid && !axi_arready |=> axi_arvalid && $stable(axi_araddr);
  endproperty
  assert property (read_address_held);

  property write_address_held;
    @(posedge clk) disable iff (!rst_n)
      axi_awvalid && !axi_awready |=> axi_awvalid && $stable(axi_awaddr);
  endproperty
  assert property (write_address_held);

  property write_data_held;
    @(posedge clk) disable iff (!rst_n)
      axi_wvalid && !axi_wready |=> axi_wvalid && $stable(axi_wdata) && $stable(axi_wstrb) && $stable(axi_wlast);
  endproperty
  assert property (write_data_held);

endmodule
