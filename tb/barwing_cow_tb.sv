// Barwing-COW testbench

module barwing_cow_tb;

  import cow_pkg::*;
  import cow_reference::*;

  // run options
  string test = "workload";
  int seed = 1;
  real period_ns = 1.111;
  int read_latency = 40;
  longint watchdog_cycles = 150000;

  cow_model model;

  // clocks and resets
  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 0;
  logic presetn = 0;
  longint cycle = 0;
  longint pclk_cycle = 0;
  bit checking = 0;
  bit apb_checking = 0;
  bit reset_since_edge = 0;

  // The bench announces each move of rst_n and presetn before its time step. A check on a clock edge in
  // that step waits 10 ps for the move to settle, so that it never reads outputs halfway through it.
  longint rst_n_move_ps = -1;
  longint presetn_move_ps = -1;

  // The simulator truncates $realtime to whole ns inside a cast, so it is read into a real first.
  function automatic longint now_ps();
    real now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  // announce a move after a delay, and return the delay rounded to the time precision
  function automatic real announce_rst_n(real delay_ns);
    longint delay_ps = longint'(delay_ns * 1000.0);
    rst_n_move_ps = now_ps() + delay_ps;
    return delay_ps / 1000.0;
  endfunction

  function automatic real announce_presetn(real delay_ns);
    longint delay_ps = longint'(delay_ns * 1000.0);
    presetn_move_ps = now_ps() + delay_ps;
    return delay_ps / 1000.0;
  endfunction

  task automatic move_rst_n(logic value, real delay_ns);
    #(announce_rst_n(delay_ns));
    rst_n = value;
  endtask

  task automatic move_presetn(logic value, real delay_ns);
    #(announce_presetn(delay_ns));
    presetn = value;
  endtask

  // wait out a reset move in this time step
  task automatic settle_rst_n();
    if (now_ps() == rst_n_move_ps)
      #0.01;
  endtask

  task automatic settle_presetn();
    if (now_ps() == presetn_move_ps)
      #0.01;
  endtask

  // block ports
  logic cmd_valid = 0;
  logic cmd_ready;
  logic [127:0] cmd_data = '0;
  logic be_valid;
  logic be_ready = 0;
  logic [127:0] be_data;
  logic axi_awvalid;
  logic axi_awready = 0;
  logic [3:0] axi_awid;
  logic [47:0] axi_awaddr;
  logic [7:0] axi_awlen;
  logic [2:0] axi_awsize;
  logic [1:0] axi_awburst;
  logic axi_wvalid;
  logic axi_wready = 0;
  logic [255:0] axi_wdata;
  logic [31:0] axi_wstrb;
  logic axi_wlast;
  logic axi_bvalid = 0;
  logic axi_bready;
  logic [3:0] axi_bid = 0;
  logic [1:0] axi_bresp = 0;
  logic axi_arvalid;
  logic axi_arready = 0;
  logic [3:0] axi_arid;
  logic [47:0] axi_araddr;
  logic [7:0] axi_arlen;
  logic [2:0] axi_arsize;
  logic [1:0] axi_arburst;
  logic axi_rvalid = 0;
  logic axi_rready;
  logic [3:0] axi_rid = 0;
  logic [255:0] axi_rdata = '0;
  logic [1:0] axi_rresp = 0;
  logic axi_rlast = 0;
  logic fl_valid = 0;
  logic fl_ready;
  logic [31:0] fl_data = '0;
  logic log_valid;
  logic log_ready = 0;
  logic [63:0] log_data;
  logic [11:0] apb_paddr = '0;
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [31:0] apb_pwdata = '0;
  logic apb_pready;
  logic [31:0] apb_prdata;
  logic apb_pslverr;
  logic scan_en = 0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  barwing_cow dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data),
    .be_valid(be_valid),
    .be_ready(be_ready),
    .be_data(be_data),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awid(axi_awid),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awsize(axi_awsize),
    .axi_awburst(axi_awburst),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bid(axi_bid),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rid(axi_rid),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .fl_valid(fl_valid),
    .fl_ready(fl_ready),
    .fl_data(fl_data),
    .log_valid(log_valid),
    .log_ready(log_ready),
    .log_data(log_data),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_pready(apb_pready),
    .apb_prdata(apb_prdata),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // times of the last two rising edges of clk
  longint rise_ps = 0;
  longint rise_before_ps = 0;

  // main clock, period from the command line
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      cycle++;
      rise_before_ps = rise_ps;
      rise_ps = now_ps();
      clk = 1;
      #(period_ns / 2.0);
      clk = 0;
    end
  end

  // APB clock, 100 MHz at an unrelated phase
  initial begin
    #3.7;
    forever begin
      pclk_cycle++;
      pclk = 1;
      #5.0;
      pclk = 0;
      #5.0;
    end
  end

  // volumes: valid, writable, generation, bitmap base, size in chunks
  bit volume_valid[8] = '{1, 1, 1, 1, 0, 1, 1, 1};
  bit volume_writable[8] = '{1, 1, 1, 0, 1, 1, 1, 0};
  bit [7:0] volume_generation[8] = '{8'h10, 8'h21, 8'h32, 8'h43, 8'h54, 8'h05, 8'h66, 8'h77};
  int volume_base[8] = '{0, 256, 2307, 10499, 0, 11520, 261890, 12544};
  int volume_size[8] = '{0, 2048, 8189, 1021, 64, 1024, 510, 262144};
  bit volume_owned[8] = '{0, 1, 0, 0, 0, 1, 0, 0};

  // bitmap indices that the volumes can reach, in two runs
  int tracked_first[2] = '{0, 261890};
  int tracked_count[2] = '{12544, 254};

  function automatic logic [63:0] volume_entry(int volume);
    logic [63:0] entry = '0;
    entry[GT_VALID] = volume_valid[volume];
    entry[GT_WRITABLE] = volume_writable[volume];
    entry[GT_GENERATION_MSB:GT_GENERATION_LSB] = volume_generation[volume];
    entry[GT_BASE_MSB:GT_BASE_LSB] = volume_base[volume];
    entry[GT_SIZE_MSB:GT_SIZE_LSB] = volume_size[volume];
    return entry;
  endfunction

  function automatic int bank_of(int volume, longint chunk);
    return int'((volume_base[volume] + chunk) & 7);
  endfunction

  // error reporting
  function automatic void fail(string message);
    model.fail(message);
  endfunction

  task automatic phase(string name);
    $display("test %s: phase %s at %0.1f ns, cycle %0d", test, name, $realtime, cycle);
  endtask

  // front-end: command driver

  logic [127:0] command_queue[$];
  int command_gap_percent = 0;
  int unsigned accepted = 0;
  longint last_accept_cycle = 0;
  bit [15:0] next_tag = 0;

  always @(posedge clk) begin
    settle_rst_n();
    if (cmd_valid && cmd_ready) begin
      model.accept(cmd_data, cycle);
      accepted++;
      last_accept_cycle = cycle;
      void'(command_queue.pop_front());
    end
    if (cmd_valid && !cmd_ready)
      ;
    else if (command_queue.size() > 0 && !(command_gap_percent > 0 && model.chance(command_gap_percent))) begin
      cmd_valid <= 1;
      cmd_data <= command_queue[0];
    end else
      cmd_valid <= 0;
  end

  function automatic logic [127:0] command(bit [3:0] opcode, int volume, longint lba, int length);
    logic [127:0] data;
    data[127:92] = {model.rand32(), model.rand32()};
    data[CMD_LBA_MSB:CMD_LBA_LSB] = lba;
    data[CMD_LENGTH_MSB:CMD_LENGTH_LSB] = length;
    data[CMD_TAG_MSB:CMD_TAG_LSB] = next_tag++;
    data[CMD_VOLUME_MSB:CMD_VOLUME_LSB] = volume;
    data[CMD_OPCODE_MSB:CMD_OPCODE_LSB] = opcode;
    return data;
  endfunction

  function automatic void send(bit [3:0] opcode, int volume, longint lba, int length);
    command_queue.push_back(command(opcode, volume, lba, length));
  endfunction

  function automatic void send_read(int volume, longint chunk, int offset = 0, int length = 8);
    send(OPCODE_READ, volume, chunk * 512 + offset, length);
  endfunction

  function automatic void send_write(int volume, longint chunk, int offset = 0, int length = 512);
    send(OPCODE_WRITE, volume, chunk * 512 + offset, length);
  endfunction

  // back-end: piece sink

  int be_ready_percent = 100;
  bit be_hold = 0;

  // ready pattern from a start cycle, bit 0 first, 1 for ready
  longint be_pattern_start = -1;
  logic [63:0] be_pattern = '1;

  int unsigned pieces_taken = 0;
  longint last_piece_cycle = 0;
  longint be_valid_rise = 0;
  bit [15:0] watched_tag = 0;
  bit watch_tag = 0;
  longint watched_tag_cycle = 0;

  // decision window
  bit window_open = 0;
  int unsigned window_pieces = 0;
  longint window_first = 0;
  longint window_last = 0;

  always @(posedge clk) begin
    piece_t piece;
    settle_rst_n();
    if (be_valid && be_ready) begin
      void'(model.take_piece(be_data, cycle, piece));
      pieces_taken++;
      last_piece_cycle = cycle;
      if (window_open) begin
        if (window_pieces == 0)
          window_first = cycle;
        window_last = cycle;
        window_pieces++;
      end
      if (watch_tag && be_data[CMD_TAG_MSB:CMD_TAG_LSB] == watched_tag)
        watched_tag_cycle = cycle;
    end
    if (be_pattern_start >= 0 && cycle >= be_pattern_start && cycle < be_pattern_start + 64)
      be_ready <= be_pattern[cycle - be_pattern_start];
    else
      be_ready <= !be_hold && (be_ready_percent >= 100 || model.chance(be_ready_percent));
  end

  // firmware: free-list refill and log consumer

  logic [31:0] free_queue[$];
  int free_gap_percent = 0;
  int free_target = 512;
  bit free_auto = 1;
  int unsigned physical_serial = 1;
  int unsigned words_pushed = 0;

  function automatic logic [31:0] next_free_word();
    logic [31:0] word;
    word[28:0] = 29'(physical_serial * 32'h0B5A_D4E7);
    word[31:29] = model.rand32();
    physical_serial++;
    return word;
  endfunction

  always @(posedge clk) begin
    settle_rst_n();
    if (fl_valid && fl_ready) begin
      model.push_free(fl_data);
      words_pushed++;
      void'(free_queue.pop_front());
    end
    if (free_auto && free_queue.size() < 2 && model.free_level() + free_queue.size() < free_target)
      free_queue.push_back(next_free_word());
    if (fl_valid && !fl_ready)
      ;
    else if (free_queue.size() > 0 && !(free_gap_percent > 0 && model.chance(free_gap_percent))) begin
      fl_valid <= 1;
      fl_data <= free_queue[0];
    end else
      fl_valid <= 0;
  end

  int log_ready_percent = 100;
  bit log_hold = 0;
  int log_stall_period = 0;
  int log_ready_period = 0;
  longint log_pattern_start = -1;
  logic [63:0] log_pattern = '1;
  int unsigned records_taken = 0;
  longint last_record_cycle = 0;
  logic [63:0] last_record = '0;

  // the record of one volume and chunk, while a case watches for it
  longint unsigned record_watch_key = 0;
  bit record_watched = 0;
  logic [63:0] watched_record = '0;

  always @(posedge clk) begin
    settle_rst_n();
    if (log_valid && log_ready) begin
      model.take_record(log_data, cycle);
      records_taken++;
      last_record_cycle = cycle;
      last_record = log_data;
      if (record_watch_key != 0
          && cow_model::chunk_key(log_data[REC_VOLUME_MSB:REC_VOLUME_LSB], {21'd0, log_data[REC_CHUNK_MSB:REC_CHUNK_LSB]})
             == record_watch_key) begin
        watched_record = log_data;
        record_watched = 1;
      end
    end
    if (log_pattern_start >= 0 && cycle >= log_pattern_start && cycle < log_pattern_start + 64)
      log_ready <= log_pattern[cycle - log_pattern_start];
    else if (log_hold)
      log_ready <= 0;
    else if (log_stall_period > 0)
      log_ready <= (cycle % log_stall_period) != 0;
    else if (log_ready_period > 0)
      log_ready <= (cycle % log_ready_period) == 0;
    else
      log_ready <= log_ready_percent >= 100 || model.chance(log_ready_percent);
  end

  // AXI4 slave memory, reset with rst_n

  typedef struct {
    bit [7:0] volume;
    bit [17:0] chunk;
    int block;
    longint due;
    int error_beat;
    bit [1:0] error_response;
  } read_burst_t;

  typedef struct {
    bit [28:0] new_chunk;
    int block;
    bit [1:0] response;
  } write_burst_t;

  typedef struct {
    longint due;
    bit [1:0] response;
    bit [28:0] new_chunk;
  } write_response_t;

  int ar_ready_percent = 100;
  int aw_ready_percent = 100;
  int w_ready_percent = 100;
  int r_gap_percent = 0;
  int b_delay_max = 2;
  bit scramble_ids = 0;
  bit exokay = 0;

  read_burst_t read_bursts[$];
  int read_beat = 0;
  write_burst_t write_bursts[$];
  int write_beat = 0;
  logic [255:0] early_data[$];
  logic [31:0] early_strobes[$];
  logic early_last[$];
  write_response_t write_responses[$];

  // error injection, armed by a test
  longint unsigned inject_read_key = 0;
  int inject_read_after = -1;
  int inject_read_beat = 0;
  bit [1:0] inject_read_response = 2;
  longint inject_write_chunk = -1;
  int inject_write_after = -1;
  bit [1:0] inject_write_response = 2;
  longint read_error_cycle = 0;
  longint write_error_cycle = 0;

  // An error placed at a chosen edge: the first read beat of the armed chunk taken at or after
  // inject_read_edge, or the next write response of the armed new chunk, held until hold_b_edge.
  longint inject_read_edge = 0;
  longint hold_b_chunk = -1;
  longint hold_b_edge = 0;

  // copy rate window
  bit copy_window_open = 0;
  int unsigned copy_beats = 0;
  longint copy_first = 0;
  longint copy_last = 0;
  int unsigned w_beats_total = 0;
  int unsigned ar_total = 0;

  longint ar_offered = 0;
  longint aw_offered = 0;
  bit ar_previous = 0;
  bit aw_previous = 0;

  function automatic void write_beat_in(logic [255:0] data, logic [31:0] strobes, logic last);
    write_burst_t burst = write_bursts[0];
    if (strobes != '0 && strobes != '1)
      fail($sformatf("W beat %0d of new chunk %h block %0d has strobes %h", write_beat, burst.new_chunk, burst.block, strobes));
    if (last !== (write_beat == BLOCK_BEATS - 1))
      fail($sformatf("axi_wlast is %b on beat %0d of a burst", last, write_beat));
    model.copy_write_beat(burst.new_chunk, burst.block * BLOCK_BEATS + write_beat, data, strobes == '1);
    write_beat++;
    if (write_beat == BLOCK_BEATS) begin
      write_response_t response;
      response.due = cycle + 1 + (b_delay_max > 1 ? model.range(0, b_delay_max - 1) : 0);
      response.response = burst.response;
      response.new_chunk = burst.new_chunk;
      write_responses.push_back(response);
      void'(write_bursts.pop_front());
      write_beat = 0;
    end
  endfunction

  always @(posedge clk or negedge rst_n) begin
    settle_rst_n();
    if (!rst_n) begin
      read_bursts.delete();
      write_bursts.delete();
      write_responses.delete();
      early_data.delete();
      early_strobes.delete();
      early_last.delete();
      read_beat = 0;
      write_beat = 0;
      axi_rvalid <= 0;
      axi_bvalid <= 0;
      axi_arready <= 0;
      axi_awready <= 0;
      axi_wready <= 0;
      ar_previous = 0;
      aw_previous = 0;
    end else begin
      // burst shape on every cycle
      if (checking && (axi_arid !== 0 || axi_awid !== 0))
        fail($sformatf("AXI ID not 0 (arid %0d, awid %0d)", axi_arid, axi_awid));
      if (checking && (axi_arlen !== AXI_LEN || axi_awlen !== AXI_LEN || axi_arsize !== AXI_SIZE || axi_awsize !== AXI_SIZE
                       || axi_arburst !== AXI_BURST_INCR || axi_awburst !== AXI_BURST_INCR))
        fail("AXI burst length, size or type differs from 63, 5 and INCR");

      // read address
      if (axi_arvalid && !ar_previous)
        ar_offered = cycle;
      if (axi_arvalid && axi_arready) begin
        read_burst_t burst;
        burst.volume = axi_araddr[46:39];
        burst.chunk = axi_araddr[35:18];
        burst.block = axi_araddr[17:11];
        burst.due = cycle + read_latency;
        burst.error_beat = -1;
        burst.error_response = 0;
        ar_total++;
        if (!axi_araddr[47] || axi_araddr[38:36] != 0 || axi_araddr[10:0] != 0)
          fail($sformatf("read address %h is not a block of the volume window", axi_araddr));
        if ({1'b0, axi_araddr[11:0]} + 13'd2048 > 13'd4096)
          fail($sformatf("read burst at %h crosses a 4 KiB boundary", axi_araddr));
        if (read_error_cycle > 0 && ar_offered > read_error_cycle + 2
            && cow_model::chunk_key(burst.volume, {21'd0, burst.chunk}) == inject_read_key)
          fail($sformatf("read burst offered at cycle %0d for a copy stopped at cycle %0d", ar_offered, read_error_cycle));
        model.copy_read(burst.volume, burst.chunk, burst.block);
        if (inject_read_after >= 0 && cow_model::chunk_key(burst.volume, {21'd0, burst.chunk}) == inject_read_key) begin
          if (inject_read_after == 0) begin
            burst.error_beat = inject_read_beat;
            burst.error_response = inject_read_response;
          end
          inject_read_after--;
        end
        read_bursts.push_back(burst);
        if (read_bursts.size() > 4)
          fail("more than four read bursts outstanding");
      end
      ar_previous = axi_arvalid && !axi_arready;

      // read data
      if (axi_rvalid && axi_rready) begin
        automatic read_burst_t burst = read_bursts[0];
        model.copy_read_beat(burst.volume, burst.chunk, axi_rresp, cycle);
        if (axi_rresp[1])
          read_error_cycle = cycle;
        read_beat++;
        if (read_beat == BLOCK_BEATS) begin
          void'(read_bursts.pop_front());
          read_beat = 0;
        end
      end

      // write address
      if (axi_awvalid && !aw_previous)
        aw_offered = cycle;
      if (axi_awvalid && axi_awready) begin
        write_burst_t burst;
        burst.new_chunk = axi_awaddr[46:18];
        burst.block = axi_awaddr[17:11];
        burst.response = exokay && model.chance(30) ? 2'd1 : 2'd0;
        if (axi_awaddr[47] || axi_awaddr[10:0] != 0)
          fail($sformatf("write address %h is not a block of the physical window", axi_awaddr));
        if (write_error_cycle > 0 && aw_offered > write_error_cycle + 2 && burst.new_chunk == inject_write_chunk[28:0])
          fail($sformatf("write burst offered at cycle %0d for a copy stopped at cycle %0d", aw_offered, write_error_cycle));
        if (inject_write_after >= 0 && burst.new_chunk == inject_write_chunk[28:0]) begin
          if (inject_write_after == 0)
            burst.response = inject_write_response;
          inject_write_after--;
        end
        model.copy_write(burst.new_chunk, burst.block);
        write_bursts.push_back(burst);
        while (early_data.size() > 0 && write_bursts.size() > 0)
          write_beat_in(early_data.pop_front(), early_strobes.pop_front(), early_last.pop_front());
      end
      aw_previous = axi_awvalid && !axi_awready;

      // write data, at most one burst ahead of its address
      if (axi_wvalid && axi_wready) begin
        w_beats_total++;
        if (copy_window_open) begin
          if (copy_beats == 0)
            copy_first = cycle;
          copy_last = cycle;
          copy_beats++;
        end
        if (write_bursts.size() > 0)
          write_beat_in(axi_wdata, axi_wstrb, axi_wlast);
        else begin
          early_data.push_back(axi_wdata);
          early_strobes.push_back(axi_wstrb);
          early_last.push_back(axi_wlast);
          if (early_data.size() > BLOCK_BEATS)
            fail("W beats that belong to no write burst");
        end
      end

      // write response
      if (axi_bvalid && axi_bready) begin
        automatic write_response_t response = write_responses.pop_front();
        model.copy_response(response.new_chunk, axi_bresp, cycle);
        if (axi_bresp[1])
          write_error_cycle = cycle;
      end

      // next read beat
      if (!(axi_rvalid && !axi_rready)) begin
        if (read_bursts.size() > 0 && cycle + 1 >= read_bursts[0].due && !(r_gap_percent > 0 && model.chance(r_gap_percent))) begin
          automatic read_burst_t burst = read_bursts[0];
          axi_rvalid <= 1;
          axi_rdata <= model.volume_read(burst.volume, burst.chunk, burst.block * BLOCK_BEATS + read_beat);
          if (inject_read_edge > 0 && cycle + 1 >= inject_read_edge
              && cow_model::chunk_key(burst.volume, {21'd0, burst.chunk}) == inject_read_key) begin
            axi_rresp <= inject_read_response;
            inject_read_edge = 0;
          end else
            axi_rresp <= read_beat == burst.error_beat ? burst.error_response : (exokay && model.chance(20) ? 2'd1 : 2'd0);
          axi_rlast <= scramble_ids ? model.chance(50) : read_beat == BLOCK_BEATS - 1;
          axi_rid <= scramble_ids ? model.rand32() : 0;
        end else
          axi_rvalid <= 0;
      end

      // next write response
      if (!(axi_bvalid && !axi_bready)) begin
        if (write_responses.size() > 0 && hold_b_chunk == write_responses[0].new_chunk
            && (hold_b_edge == 0 || cycle + 1 < hold_b_edge))
          axi_bvalid <= 0;
        else if (write_responses.size() > 0 && cycle + 1 >= write_responses[0].due) begin
          axi_bvalid <= 1;
          axi_bresp <= write_responses[0].response;
          if (hold_b_chunk == write_responses[0].new_chunk) begin
            axi_bresp <= inject_write_response;
            hold_b_chunk = -1;
          end
          axi_bid <= scramble_ids ? model.rand32() : 0;
        end else
          axi_bvalid <= 0;
      end

      axi_arready <= ar_ready_percent >= 100 || model.chance(ar_ready_percent);
      axi_awready <= aw_ready_percent >= 100 || model.chance(aw_ready_percent);
      axi_wready <= w_ready_percent >= 100 || model.chance(w_ready_percent);
    end
  end

  function automatic bit axi_idle();
    return read_bursts.size() == 0 && write_bursts.size() == 0 && write_responses.size() == 0 && early_data.size() == 0
           && !axi_rvalid && !axi_bvalid;
  endfunction

  // port rules on every edge

  logic previous_cmd_ready = 0;
  logic previous_be_valid = 0;
  logic previous_be_ready = 0;
  logic [127:0] previous_be_data = '0;
  logic previous_log_valid = 0;
  logic previous_log_ready = 0;
  logic [63:0] previous_log_data = '0;
  logic previous_arvalid = 0;
  logic previous_arready = 0;
  logic [47:0] previous_araddr = '0;
  logic previous_awvalid = 0;
  logic previous_awready = 0;
  logic [47:0] previous_awaddr = '0;
  logic previous_wvalid = 0;
  logic previous_wready = 0;
  logic [288:0] previous_w = '0;
  logic previous_fl_ready = 1;
  int fl_ready_low = 0;
  longint released_cycle = 0;

  // CTRL as firmware last wrote it
  logic [1:0] control = 0;
  bit control_changing = 1;
  longint control_cycle = 0;

  function automatic bit gated_outputs_low();
    return !cmd_ready && !be_valid && !fl_ready && !log_valid && !axi_arvalid && !axi_awvalid && !axi_wvalid
           && !axi_rready && !axi_bready;
  endfunction

  always @(negedge rst_n) begin
    reset_since_edge = 1;
    model.reset();
    control = 0;
    control_changing = 0;
    control_cycle = cycle;
    if (checking) begin
      #0.01;
      if (!rst_n && !gated_outputs_low())
        fail("a ready or valid output stayed high after rst_n fell");
    end
  end

  always @(posedge rst_n)
    released_cycle = cycle;

  always @(posedge clk) begin
    settle_rst_n();
    if (checking) begin
      if (!rst_n && !gated_outputs_low())
        fail("a ready or valid output is high during the main reset");
      if (rst_n && $isunknown({cmd_ready, be_valid, fl_ready, log_valid, axi_arvalid, axi_awvalid, axi_wvalid, axi_rready,
                               axi_bready}))
        fail("unknown value on a ready or valid output");
      if (be_valid === 1 && ($isunknown(be_data) || be_data[127:99] != 0))
        fail($sformatf("be_data %h unknown or with bits 127:99 set", be_data));
      if (log_valid === 1 && $isunknown(log_data))
        fail("log_data unknown while log_valid");
      if (axi_arvalid === 1 && $isunknown(axi_araddr))
        fail("axi_araddr unknown while axi_arvalid");
      if (axi_awvalid === 1 && $isunknown(axi_awaddr))
        fail("axi_awaddr unknown while axi_awvalid");
      if (axi_wvalid === 1 && $isunknown({axi_wdata, axi_wstrb, axi_wlast}))
        fail("W channel unknown while axi_wvalid");

      // valid held and data stable until taken
      if (!reset_since_edge && rst_n) begin
        if (previous_be_valid && !previous_be_ready && (!be_valid || be_data !== previous_be_data))
          fail("be_valid dropped or be_data changed before the piece was taken");
        if (previous_log_valid && !previous_log_ready && (!log_valid || log_data !== previous_log_data))
          fail("log_valid dropped or log_data changed before the record was taken");
        if (previous_arvalid && !previous_arready && (!axi_arvalid || axi_araddr !== previous_araddr))
          fail("axi_arvalid dropped or axi_araddr changed before the address was taken");
        if (previous_awvalid && !previous_awready && (!axi_awvalid || axi_awaddr !== previous_awaddr))
          fail("axi_awvalid dropped or axi_awaddr changed before the address was taken");
        if (previous_wvalid && !previous_wready && (!axi_wvalid || {axi_wdata, axi_wstrb, axi_wlast} !== previous_w))
          fail("axi_wvalid dropped or W data changed before the beat was taken");
      end

      // cmd_ready follows ENABLE and HOLD
      if (rst_n && cmd_ready && !control_changing && cycle > control_cycle + 2 && (!control[0] || control[1]))
        fail($sformatf("cmd_ready high with CTRL %b", control));

      // fl_ready low for at most one cycle while the list has room
      if (rst_n && !reset_since_edge && cycle > released_cycle + 4) begin
        fl_ready_low = fl_ready ? 0 : fl_ready_low + 1;
        if (fl_ready_low > 1 && model.free_level() < 510)
          fail($sformatf("fl_ready low for %0d cycles with %0d words in the free list", fl_ready_low, model.free_level()));
      end else
        fl_ready_low = 0;

      if (be_valid && !previous_be_valid)
        be_valid_rise = cycle;
    end
    previous_cmd_ready = cmd_ready;
    previous_be_valid = be_valid;
    previous_be_ready = be_ready;
    previous_be_data = be_data;
    previous_log_valid = log_valid;
    previous_log_ready = log_ready;
    previous_log_data = log_data;
    previous_arvalid = axi_arvalid;
    previous_arready = axi_arready;
    previous_araddr = axi_araddr;
    previous_awvalid = axi_awvalid;
    previous_awready = axi_awready;
    previous_awaddr = axi_awaddr;
    previous_wvalid = axi_wvalid;
    previous_wready = axi_wready;
    previous_w = {axi_wdata, axi_wstrb, axi_wlast};
    reset_since_edge = 0;
  end

  // pclk edge of the setup phase of the latest access
  longint apb_setup_edge = 0;

  // last pclk edge with apb_pready low, which is the edge that registered the latest answer
  longint pready_low_edge_ps = 0;

  // delay of psel after the pclk edge at which an access starts
  real apb_psel_delay_ns = 0.0;

  always @(posedge pclk)
    if (apb_pready !== 1)
      pready_low_edge_ps = now_ps();

  // APB outputs low during the APB reset
  always @(posedge pclk) begin
    settle_presetn();
    if (apb_checking && !presetn && (apb_pready !== 0 || apb_pslverr !== 0))
      fail("apb_pready or apb_pslverr high during the APB reset");
    if (apb_checking && presetn && $isunknown(apb_pready))
      fail("apb_pready unknown");
    if (apb_psel === 1 && apb_penable === 0)
      apb_setup_edge = pclk_cycle;
  end

  // firmware: APB3 master

  // Accesses are queued to one process, so each caller waits for its own ticket.
  typedef struct {
    bit write;
    logic [11:0] address;
    logic [31:0] data;
  } apb_request_t;

  apb_request_t apb_requests[$];
  int unsigned apb_issued = 0;
  int unsigned apb_completed = 0;
  logic [31:0] apb_read_data[int unsigned];
  bit apb_error[int unsigned];
  bit apb_aborted = 0;

  initial begin
    apb_request_t request;
    int waited;
    forever begin
      wait (apb_requests.size() > 0);
      request = apb_requests.pop_front();
      if (apb_psel_delay_ns > 0)
        #(apb_psel_delay_ns);
      apb_aborted = 0;
      apb_read_data[apb_completed] = '0;
      apb_error[apb_completed] = 0;
      apb_psel <= 1;
      apb_penable <= 0;
      apb_pwrite <= request.write;
      apb_paddr <= request.address;
      apb_pwdata <= request.data;
      @(posedge pclk);
      settle_presetn();
      apb_penable <= 1;
      @(posedge pclk);
      settle_presetn();
      waited = 0;
      while (apb_pready !== 1 && presetn && waited < 4000) begin
        waited++;
        @(posedge pclk);
        settle_presetn();
      settle_presetn();
      end
      if (!presetn)
        apb_aborted = 1;
      else if (apb_pready !== 1)
        fail($sformatf("APB access to %h never completed", request.address));
      else begin
        apb_read_data[apb_completed] = apb_prdata;
        apb_error[apb_completed] = apb_pslverr;
        if ($isunknown(apb_pslverr) || (!request.write && $isunknown(apb_prdata)))
          fail($sformatf("unknown read data or error from %h", request.address));
      end
      apb_psel <= 0;
      apb_penable <= 0;
      apb_completed++;
    end
  end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error);
    apb_request_t request;
    int unsigned ticket = apb_issued++;
    request.write = write;
    request.address = address;
    request.data = data;
    apb_requests.push_back(request);
    wait (apb_completed > ticket);
    read_data = apb_read_data[ticket];
    error = apb_error[ticket];
    apb_read_data.delete(ticket);
    apb_error.delete(ticket);
  endtask

  // start an access on the next edge of pclk
  task automatic apb_start();
    @(posedge pclk);
  endtask

  // An access from the next pclk edge, and its length in pclk cycles from its setup phase. An access that follows
  // another within three pclk cycles can wait for the acknowledge to be seen low, so callers take a reference
  // length after five idle pclk cycles.
  task automatic timed_access(bit write, logic [11:0] address, logic [31:0] write_data, output logic [31:0] read_data,
                              output bit error, output int cycles);
    apb_start();
    apb_access(write, address, write_data, read_data, error);
    cycles = int'(pclk_cycle - apb_setup_edge);
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] ignored;
    bit error;
    bit control_write = address == REG_CTRL;
    if (control_write)
      control_changing = 1;
    apb_start();
    apb_access(1, address, data, ignored, error);
    if (error)
      fail($sformatf("APB write of %h to %h ended with pslverr", data, address));
    if (control_write) begin
      control = data[1:0];
      control_cycle = cycle;
      control_changing = 0;
    end
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_start();
    apb_access(0, address, 0, data, error);
    if (error)
      fail($sformatf("APB read of %h ended with pslverr", address));
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = '1);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register %h reads %h, expected %h (mask %h)", address, data, expected, mask));
  endtask

  task automatic poll(logic [11:0] address, logic [31:0] mask, logic [31:0] value, int limit = 2000);
    logic [31:0] data;
    for (int i = 0; i < limit; i++) begin
      reg_read(address, data);
      if ((data & mask) == value)
        return;
    end
    fail($sformatf("register %h never reached %h under mask %h (last %h)", address, value, mask, data));
  endtask

  // generation-table entry through GT_*
  task automatic write_volume(int volume, logic [63:0] entry);
    reg_write(REG_GT_INDEX, volume);
    reg_write(REG_GT_DATA_LO, entry[31:0]);
    reg_write(REG_GT_DATA_HI, entry[63:32]);
    reg_write(REG_GT_CMD, 32'h2);
    model.gt[volume] = entry;
  endtask

  task automatic check_volume(int volume);
    reg_write(REG_GT_INDEX, volume);
    reg_write(REG_GT_DATA_LO, 32'hDEAD_0001);
    reg_write(REG_GT_CMD, 32'h1);
    reg_expect(REG_GT_DATA_LO, model.gt[volume][31:0]);
    reg_expect(REG_GT_DATA_HI, model.gt[volume][63:32]);
  endtask

  // bitmap fill, waiting until it is done
  int unsigned accepted_at_fill = 0;

  // A FILL_CMD is ignored while an indirect access runs and the reverse, so concurrent callers take turns.
  bit bitmap_port_busy = 0;

  task automatic take_bitmap_port();
    while (bitmap_port_busy)
      @(posedge pclk);
    bitmap_port_busy = 1;
  endtask

  task automatic fill(int first, int count, bit value, bit wait_done = 1);
    take_bitmap_port();
    reg_write(REG_FILL_FIRST, first);
    reg_write(REG_FILL_COUNT, count);
    reg_write(REG_FILL_CMD, {30'd0, value, 1'b1});
    accepted_at_fill = accepted;
    model.fill(first, count, value);
    if (wait_done)
      poll(REG_STATUS, 32'h4, 32'h0);
    bitmap_port_busy = 0;
  endtask

  // indirect bitmap word access
  task automatic write_word(int bank, int row, logic [127:0] value);
    take_bitmap_port();
    reg_write(REG_BM_ADDR, {row[7:0], bank[2:0]});
    reg_write(REG_BM_DATA0, value[31:0]);
    reg_write(REG_BM_DATA1, value[63:32]);
    reg_write(REG_BM_DATA2, value[95:64]);
    reg_write(REG_BM_DATA3, value[127:96]);
    reg_write(REG_BM_CMD, 32'h2);
    model.write_word(bank, row, value);
    poll(REG_STATUS, 32'h8, 32'h0);
    bitmap_port_busy = 0;
  endtask

  task automatic read_word(int bank, int row, output logic [127:0] value);
    logic [31:0] data;
    take_bitmap_port();
    reg_write(REG_BM_ADDR, {row[7:0], bank[2:0]});
    reg_write(REG_BM_CMD, 32'h1);
    poll(REG_STATUS, 32'h8, 32'h0);
    for (int i = 0; i < 4; i++) begin
      reg_read(REG_BM_DATA0 + 4 * i, data);
      value[32*i +: 32] = data;
    end
    bitmap_port_busy = 0;
  endtask

  task automatic check_word(int bank, int row);
    logic [127:0] value;
    logic [127:0] expected = model.word(bank, row);
    read_word(bank, row, value);
    // Bits that the bench never wrote hold what the memory held at power-up. They are skipped by index, because
    // a two-state simulator reads an X in the expected word as a value.
    for (int position = 0; position < 128; position++)
      if (model.bitmap.exists(cow_model::word_index(bank, row, position)) && value[position] !== expected[position]) begin
        fail($sformatf("bitmap bank %0d row %0d reads %h, expected %h", bank, row, value, expected));
        break;
      end
  endtask

  // check every word that holds a bit of the index range
  task automatic check_words(int first, int count);
    bit done[int];
    for (int i = 0; i < count; i++) begin
      int index = (first + i) & 32'h3FFFF;
      int word = index & 32'h3FC07;
      if (!done.exists(word)) begin
        done[word] = 1;
        check_word(index & 7, index >> 10);
      end
    end
  endtask

  // write the bitmap as the model holds it, one fill per run of equal bits
  task automatic rebuild_bitmap();
    for (int part = 0; part < 2; part++) begin
      int start = tracked_first[part];
      int length = 0;
      bit value = model.bitmap[start];
      for (int i = 0; i <= tracked_count[part]; i++) begin
        int index = (tracked_first[part] + i) & 32'h3FFFF;
        if (i == tracked_count[part] || model.bitmap[index] != value) begin
          fill(start, length, value);
          start = index;
          length = 0;
          if (i < tracked_count[part])
            value = model.bitmap[index];
        end
        length++;
      end
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic longint activity();
    return pieces_taken + records_taken + w_beats_total + ar_total + accepted + words_pushed;
  endfunction

  // wait until every command has left and every entry has retired, failing when nothing moves for too long
  task automatic wait_idle(int limit = 20000, int longest = 150000);
    int still = 0;
    int waited = 0;
    longint seen = activity();
    while (!(command_queue.size() == 0 && !cmd_valid && model.idle() && axi_idle())) begin
      @(posedge clk);
      still = activity() == seen ? still + 1 : 0;
      seen = activity();
      waited++;
      if (still > limit || waited > longest) begin
        fail($sformatf("not idle after %0d cycles, %0d without a transfer: %0d pieces outstanding, %0d live entries, %0d commands queued",
                       waited, still, model.outstanding, model.live.size(), command_queue.size()));
        $display("test %s: %0d pieces, %0d records, %0d W beats, %0d read bursts, %0d commands, %0d free-list words so far",
                 test, pieces_taken, records_taken, w_beats_total, ar_total, accepted, words_pushed);
        foreach (model.live[key])
          $display("test %s: live entry volume %0d chunk %0d new chunk %h, copy %b done %b stopped %b", test,
                   model.live[key].volume, model.live[key].chunk, model.live[key].new_chunk, model.live[key].copy,
                   model.live[key].copy_done, model.live[key].stopped);
        foreach (model.by_tag[tag])
          foreach (model.by_tag[tag][i])
            $display("test %s: piece of tag %0d outstanding, volume %0d chunk %0d, taken at cycle %0d", test, tag,
                     model.by_tag[tag][i].volume, model.by_tag[tag][i].chunk, model.by_tag[tag][i].accept_cycle);
        break;
      end
    end
    wait_cycles(4);
  endtask

  // set-up

  int depth = 32;

  task automatic reset_both();
    checking = 0;
    apb_checking = 0;
    rst_n = 0;
    presetn = 0;
    repeat (3) @(posedge pclk);
    wait_cycles(4);
    checking = 1;
    apb_checking = 1;
    wait_cycles(8);
    move_rst_n(1, period_ns * 0.3);
    @(negedge pclk);
    presetn = 1;
    wait_cycles(4);
  endtask

  task automatic configure();
    logic [31:0] data;
    reg_expect(REG_ID, BLOCK_ID);
    reg_read(REG_CONFIG, data);
    depth = data[7:0];
    model.depth = depth;
    if (depth < 16 || depth > 48 || data[11:8] != 4 || data[15:12] != 4 || data[25:16] != 512)
      fail($sformatf("CONFIG reads %h", data));
    reg_expect(REG_CTRL, 0);
    reg_expect(REG_STATUS, 0, 32'h1);
    for (int volume = 0; volume < 8; volume++)
      write_volume(volume, volume_entry(volume));

    // bitmap, including the range that wraps past index 2**18 - 1
    fill(tracked_first[1], tracked_count[1] + tracked_count[0], 0);
    for (int volume = 0; volume < 8; volume++)
      if (volume_owned[volume])
        fill(volume_base[volume], volume_size[volume], 1);
  endtask

  task automatic open_block();
    int waited = 0;
    while (model.free_level() < free_target && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
    reg_write(REG_CTRL, 32'h1);
    reg_expect(REG_STATUS, 32'h1, 32'h1);
  endtask

  task automatic setup();
    phase("reset");
    reset_both();
    phase("configure");
    configure();
    open_block();
  endtask

  // stream generation

  int last_bank = -1;
  bit shared_used[longint];
  int shared_cursor[8] = '{0, 0, 0, 0, 0, 0, 0, 0};
  int shared_limit = 7000;
  int owned_first = 0;

  // an unused shared chunk of volume 2 in the given bank
  function automatic longint fresh_shared(int bank);
    longint chunk = shared_cursor[bank] * 8 + ((bank - volume_base[2]) & 7);
    while (shared_used.exists(chunk))
      chunk += 8;
    if (chunk >= shared_limit) begin
      fail("bench ran out of shared chunks");
      chunk = bank;
    end
    shared_cursor[bank] = int'(chunk / 8) + 1;
    shared_used[chunk] = 1;
    return chunk;
  endfunction

  // an unused shared chunk of volume 2 in the given bank and bitmap row
  function automatic longint shared_in_row(int bank, int row);
    longint chunk = row * 1024 + bank - volume_base[2];
    while (chunk < 0 || shared_used.exists(chunk))
      chunk += 8;
    if (((volume_base[2] + chunk) >> 10) != row || chunk >= shared_limit)
      fail($sformatf("bench ran out of shared chunks in bank %0d row %0d", bank, row));
    shared_used[chunk] = 1;
    return chunk;
  endfunction

  function automatic int other_bank();
    return last_bank < 0 ? model.range(0, 7) : (last_bank + model.range(1, 7)) & 7;
  endfunction

  // a chunk of the volume in the bank, from a window of the volume
  function automatic longint chunk_in_bank(int volume, int bank, longint low, longint high);
    longint chunk = model.range(low, high);
    chunk += (bank - bank_of(volume, chunk)) & 7;
    if (chunk > high)
      chunk -= 8;
    return chunk;
  endfunction

  typedef enum {READ, OWNED_WRITE, WHOLE_REDIRECT, COPY_REDIRECT} kind_t;

  // one command whose first piece avoids the bank of the last piece
  function automatic void stream_command(kind_t kind, int copy_blocks = 16);
    int bank = other_bank();
    longint chunk;
    case (kind)
      READ: begin
        int volume = model.chance(50) ? 7 : (model.chance(50) ? 1 : 3);
        int pieces = model.chance(25) ? model.range(2, 3) : 1;
        int offset = model.range(0, 511);
        int length = pieces == 1 ? model.range(1, 512 - offset) : (pieces - 1) * 512 - offset + model.range(1, 512);
        chunk = chunk_in_bank(volume, bank, 0, volume_size[volume] > 4096 ? 4000 : volume_size[volume] - 4);
        send_read(volume, chunk, offset, length);
        last_bank = bank_of(volume, chunk + pieces - 1);
      end
      OWNED_WRITE: begin
        int offset = model.range(0, 511);
        chunk = chunk_in_bank(1, bank, owned_first, volume_size[1] - 1);
        send_write(1, chunk, offset, model.range(1, 512 - offset));
        last_bank = bank;
      end
      WHOLE_REDIRECT: begin
        chunk = fresh_shared(bank);
        send_write(2, chunk, 0, 512);
        last_bank = bank;
      end
      COPY_REDIRECT: begin
        chunk = fresh_shared(bank);
        send_write(2, chunk, 0, 512 - 4 * copy_blocks);
        last_bank = bank;
      end
    endcase
  endfunction

  function automatic void mixed_stream(int count, int read_percent, int owned_percent);
    for (int i = 0; i < count; i++) begin
      int pick = model.range(0, 99);
      stream_command(pick < read_percent ? READ : pick < read_percent + owned_percent ? OWNED_WRITE : WHOLE_REDIRECT);
    end
  endfunction

  task automatic open_window();
    window_open = 1;
    window_pieces = 0;
  endtask

  function automatic real close_window(string name, bit check = 1);
    real rate = window_pieces == 0 ? 0.0 : real'(window_pieces) / real'(window_last - window_first + 1);
    window_open = 0;
    $display("FIGURE %s %0.4f", name, rate);
    $display("test %s: %0d pieces in %0d cycles", test, window_pieces, window_last - window_first + 1);
    if (check && rate < 0.98)
      fail($sformatf("%s is %0.4f, below 0.98", name, rate));
    return rate;
  endfunction

  // closing checks

  task automatic check_counters();
    logic [31:0] data;
    reg_expect(REG_CNT_DECISIONS, model.decisions);
    reg_expect(REG_CNT_REDIRECTS, model.redirects);
    reg_expect(REG_CNT_COPIES, model.copies);
    reg_expect(REG_CNT_ERRORS, model.error_pieces);
  endtask

  task automatic check_quiet();
    logic [31:0] data;
    int waited = 0;
    while (free_queue.size() > 0 && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(8);
    check_counters();
    reg_expect(REG_FL_LEVEL, model.free_level(), 32'h3FF);
    reg_expect(REG_LOG_LEVEL, 0, 32'h1FF);
    reg_expect(REG_SB_LEVEL, 0, 32'h7F);
    reg_expect(REG_COPY_STATE, 0, 32'hFF0F);
    reg_expect(REG_COPY_ERR, 0, 32'h1);
    reg_read(REG_STATUS, data);
    if (data[1] !== 1 || data[2] !== 0 || data[3] !== 0 || data[4] !== 0 || data[6] !== 0 || data[5] !== (model.free_level() == 0)
        || data[0] !== (control == 2'b01))
      fail($sformatf("STATUS reads %h when idle", data));
  endtask

  task automatic finish_test();
    phase("closing checks");
    wait_idle();
    check_quiet();
    $display("test %s: %s", test, model.summary());
    $display("test %s: %0d commands, %0d W beats, %0d read bursts", test, accepted, w_beats_total, ar_total);
    if (model.errors == 0) begin
      $display("test %s: passed", test);
      $display("BENCH PASS");
    end else begin
      $display("test %s: %0d errors, first shown above", test, model.errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // runs

  int log_valid_cycles = 0;

  always @(posedge clk) begin
    settle_rst_n();
    if (log_valid === 1)
      log_valid_cycles++;
  end

  // wait until every queued command has been taken and has left on be_
  task automatic wait_stream(int limit = 100000);
    int waited = 0;
    while ((command_queue.size() > 0 || cmd_valid || model.outstanding > 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("stream still running after %0d cycles (%0d pieces outstanding)", limit, model.outstanding));
  endtask

  // redirects that waited for free-list words, in arrival order, take them in push order
  function automatic void expect_words(int volume, longint chunks[$], logic [31:0] words[$]);
    foreach (chunks[i]) begin
      longint unsigned key = cow_model::chunk_key(volume, chunks[i]);
      if (!model.chunk_map.exists(key))
        fail($sformatf("no record for the redirect of volume %0d chunk %0d", volume, chunks[i]));
      else if (model.chunk_map[key] != words[i][28:0])
        fail($sformatf("redirect %0d of the case (volume %0d chunk %0d) took new chunk %h, expected %h, word %0d pushed",
                       i, volume, chunks[i], model.chunk_map[key], words[i][28:0], i));
    end
  endfunction

  // wait until the redirect of a chunk has left on be_
  task automatic wait_live(int volume, longint chunk, int limit = 2000);
    longint unsigned key = cow_model::chunk_key(volume, chunk);
    int waited = 0;
    while (!model.live.exists(key) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!model.live.exists(key))
      fail($sformatf("redirect of volume %0d chunk %0d never left on be_", volume, chunk));
  endtask

  task automatic wait_retired(int volume, longint chunk, int limit = 100000);
    longint unsigned key = cow_model::chunk_key(volume, chunk);
    int waited = 0;
    while (model.live.exists(key) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (model.live.exists(key))
      fail($sformatf("entry of volume %0d chunk %0d never retired", volume, chunk));
  endtask

  task automatic wait_accepted(int unsigned count, int limit = 5000);
    int waited = 0;
    while (accepted < count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (accepted < count)
      fail($sformatf("only %0d of %0d commands taken", accepted, count));
  endtask

  // pieces that entered the wait queue since the last call
  int unsigned stalls_seen = 0;

  task automatic expect_stalls(int unsigned expected);
    logic [31:0] data;
    reg_read(REG_CNT_STALLS, data);
    if (data - stalls_seen != expected)
      fail($sformatf("%0d pieces entered the wait queue, expected %0d", data - stalls_seen, expected));
    stalls_seen = data;
  endtask

  // workload: full-rate stream and copies, then an idle phase
  task automatic run_workload();
    real busy_start;
    real busy_end;
    real idle_start;
    real idle_end;
    real decisions;
    real beats;
    int moved;

    setup();
    phase("steady");
    busy_start = $realtime;
    open_window();
    copy_window_open = 1;
    copy_beats = 0;
    for (int i = 0; i < 3000; i++)
      if (i % 16 == 0 && i < 96)
        stream_command(COPY_REDIRECT, 16);
      else begin
        int pick = model.range(0, 99);
        stream_command(pick < 40 ? READ : pick < 70 ? OWNED_WRITE : WHOLE_REDIRECT);
      end
    wait_stream();
    decisions = close_window("chunk_decisions_per_cycle");
    wait_idle();
    copy_window_open = 0;
    beats = copy_beats == 0 ? 0.0 : real'(copy_beats) / real'(copy_last - copy_first + 1);
    $display("FIGURE copy_beats_per_cycle %0.4f", beats);
    $display("test %s: %0d W beats in %0d cycles", test, copy_beats, copy_last - copy_first + 1);
    if (beats < 0.98)
      fail($sformatf("copy_beats_per_cycle is %0.4f, below 0.98", beats));
    busy_end = $realtime;

    phase("idle");
    wait_cycles(200);
    idle_start = $realtime;
    moved = pieces_taken + records_taken + w_beats_total + ar_total + accepted + words_pushed;
    wait_cycles(2000);
    idle_end = $realtime;
    if (pieces_taken + records_taken + w_beats_total + ar_total + accepted + words_pushed != moved)
      fail("transfers during the idle phase");
    $display("FIGURE busy_start_ns %0.1f", busy_start);
    $display("FIGURE busy_end_ns %0.1f", busy_end);
    $display("FIGURE idle_start_ns %0.1f", idle_start);
    $display("FIGURE idle_end_ns %0.1f", idle_end);
    finish_test();
  endtask

  // Records of whole-chunk redirects must leave in the order of their pieces on be_, also when the head
  // flip-flops and the log memory both hold records.
  task automatic record_order_stalls();
    int low_runs[9] = '{2, 1, 3, 4, 5, 6, 8, 11, 16};
    int high_runs[7] = '{1, 2, 3, 5, 9, 4, 1};
    int unsigned base = records_taken;
    int stalls = 0;

    phase("record order under log_ready stalls of 1 to 16 cycles");
    last_bank = -1;
    for (int i = 0; i < 600; i++)
      stream_command(model.chance(i < 250 ? 100 : i < 450 ? 60 : 35) ? WHOLE_REDIRECT : READ);
    while ((command_queue.size() > 0 || cmd_valid || model.outstanding > 0) && stalls < 2000) begin
      log_hold = 1;
      wait_cycles(low_runs[stalls % 9]);
      log_hold = 0;
      wait_cycles(high_runs[(stalls + stalls / 9) % 7]);
      stalls++;
    end
    if (stalls >= 2000)
      fail($sformatf("stream still running after %0d log_ready stalls (%0d pieces outstanding)", stalls, model.outstanding));
    wait_idle();
    $display("test %s: %0d records behind %0d log_ready stalls", test, records_taken - base, stalls);
  endtask

  // R1, R3 and R6: full-rate streams
  task automatic run_streams();
    longint first;
    longint second;

    setup();
    phase("R1 redirects alternating banks 0 and 1");
    open_window();
    for (int i = 0; i < 800; i++)
      send_write(2, fresh_shared(i % 2), 0, 512);
    wait_stream();
    void'(close_window("alternating_redirect_decisions_per_cycle"));
    wait_idle();

    phase("R3 owned writes alternating banks 0 and 1");
    first = chunk_in_bank(1, 0, 100, 1000);
    second = chunk_in_bank(1, 1, 100, 1000);
    open_window();
    for (int i = 0; i < 800; i++) begin
      int offset = model.range(0, 511);
      send_write(1, i % 2 ? second : first, offset, model.range(1, 512 - offset));
    end
    wait_stream();
    void'(close_window("alternating_owned_decisions_per_cycle"));

    phase("reads behind owned writes to the same chunks");
    open_window();
    for (int i = 0; i < 200; i++) begin
      send_write(1, first, 0, 64);
      send_write(1, second, 64, 64);
      send_read(1, first, 0, 64);
      send_read(1, second, 64, 64);
    end
    wait_stream();
    void'(close_window("owned_write_read_decisions_per_cycle"));
    wait_idle();

    phase("R6 whole-chunk redirects with log_ready stalls");
    log_stall_period = 12;
    last_bank = -1;
    open_window();
    for (int i = 0; i < 1200; i++)
      stream_command(model.chance(75) ? WHOLE_REDIRECT : READ);
    wait_stream();
    void'(close_window("stalled_log_decisions_per_cycle"));
    log_stall_period = 0;
    wait_idle();

    record_order_stalls();

    phase("two pieces in a row to one bank");
    for (int i = 0; i < 64; i++)
      send_write(2, fresh_shared(3), 0, 512);
    for (int i = 0; i < 64; i++)
      send_read(7, 8 * i + bank_of(7, 0), 0, 8);
    finish_test();
  endtask

  // directed contention cases

  longint unrelated_chunk = 20000;
  int unsigned commands_refused = 0;

  always @(posedge clk) begin
    settle_rst_n();
    if (cmd_valid && !cmd_ready)
      commands_refused++;
  end

  function automatic void unrelated_read();
    send_read(7, unrelated_chunk++, 0, 8);
  endfunction

  task automatic arm_be_pattern(int offset, logic [63:0] pattern);
    be_pattern = pattern;
    be_pattern_start = cycle + offset;
  endtask

  task automatic arm_log_pattern(int offset, logic [63:0] pattern);
    log_pattern = pattern;
    log_pattern_start = cycle + offset;
  endtask

  // number of commands taken once every queued command is in
  function automatic int unsigned queued_target();
    return accepted + command_queue.size();
  endfunction

  // Six unrelated reads go first, so that the east output is full when be_ready falls and the writes behind
  // them are released to their bank reads at the pace of the pattern.
  task automatic stall_before_write_back();
    int banks[2] = '{1, 6};
    int rows[3] = '{4, 5, 6};
    logic [63:0] patterns[4] = '{64'hFFFF_FFFF_FFFF_FFE0, 64'hFFFF_FFFF_FFFF_F000, 64'hFFFF_FFFF_5555_5555,
                                 64'hFFFF_FFFF_3333_3333};
    longint written[$];
    int iteration = 0;

    phase("stall-before-write-back");
    for (int offset = 1; offset <= 15; offset += 2)
      for (int p = 0; p < 4; p++)
        for (int log_low = 0; log_low <= 24; log_low += 24) begin
          int bank = banks[iteration % 2];
          longint first = shared_in_row(bank, rows[iteration % 3]);
          longint second = shared_in_row(bank, rows[(iteration + 1) % 3]);
          longint third = shared_in_row(bank, rows[(iteration + 2) % 3]);
          longint owned = chunk_in_bank(1, bank, 100, 2000);
          $display("test %s: stall-before-write-back, bank %0d, be_ready %h from cycle +%0d, log_ready low %0d cycles",
                   test, bank, patterns[p], offset, log_low);
          written.push_back(first);
          written.push_back(second);
          written.push_back(third);
          for (int i = 0; i < 6; i++)
            unrelated_read();
          send_read(2, first, 0, 8);
          send_write(2, first, 0, 512);
          send_write(2, second, 0, 512);
          send_read(2, first, 8, 8);
          send_write(1, owned, 0, 16);
          send_write(2, third, 0, 512);
          send_write(2, first, 16, 16);
          send_write(2, second, 32, 16);
          send_read(2, third, 0, 8);
          arm_be_pattern(offset, patterns[p]);
          arm_log_pattern(1, ~64'd0 << log_low);
          wait_idle(2000);
          iteration++;
        end

    phase("stall-before-write-back, bitmap words read back");
    foreach (banks[b])
      foreach (rows[r])
        check_word(banks[b], rows[r]);

    phase("stall-before-write-back, second writes in place");
    foreach (written[i])
      send_write(2, written[i], 300, 8);
    wait_idle(2000);
  endtask

  // An older read waits on a redirect of its chunk while a younger read arrives around the entry's retire.
  task automatic reads_not_matched();
    phase("reads-not-matched");
    for (int variant = 0; variant < 3; variant++)
      for (int delay = -1; delay <= 20; delay++) begin
        longint chunk = fresh_shared((delay + 3 * variant) & 7);
        $display("test %s: reads-not-matched, %s, younger read %0d cycles behind", test,
                 variant == 0 ? "no stall" : variant == 1 ? "be_ready low 9 cycles" : "log_ready low 12 cycles", delay);
        if (variant == 1) begin
          for (int i = 0; i < 6; i++)
            unrelated_read();
          arm_be_pattern(4, 64'hFFFF_FFFF_FFFF_FE00);
        end
        if (variant == 2)
          arm_log_pattern(1, ~64'd0 << 12);
        send_write(2, chunk, 0, 512);
        send_read(2, chunk, 0, 8);
        if (delay >= 0) begin
          wait_accepted(queued_target());
          wait_cycles(delay);
        end
        send_read(2, chunk, 8, 8);
        send_read(2, chunk, 16, 496);
        wait_idle(2000);
      end
  endtask

  // A redirect waits for a free-list word with younger pieces of its chunk behind it, and one word arrives later.
  task automatic queue_out_of_order();
    phase("queue-out-of-order");
    for (int variant = 0; variant < 2; variant++)
      for (int spacing = 0; spacing < 3; spacing++)
        for (int refill = 0; refill <= 13; refill++) begin
          longint chunk = fresh_shared((refill + spacing) & 7);
          int word_cycle = refill < 12 ? refill : 20 + 10 * (refill - 12);
          bit counted = word_cycle == 0 || word_cycle >= 20;
          logic [31:0] data;
          $display("test %s: queue-out-of-order, %s, %0d pieces between, word after %0d cycles", test,
                   variant == 0 ? "be_ready high" : "be_ready alternating", spacing, word_cycle);
          if (model.free_level() != 0)
            fail($sformatf("free list holds %0d words at the start of the case", model.free_level()));
          if (counted) begin
            reg_read(REG_CNT_STALLS, data);
            stalls_seen = data;
          end
          send_write(2, chunk, 0, 512);
          for (int i = 0; i < 3; i++) begin
            for (int j = 0; j < spacing; j++)
              unrelated_read();
            case (i)
              0: send_read(2, chunk, 0, 8);
              1: send_write(2, chunk, 64, 8);
              default: send_read(2, chunk, 128, 8);
            endcase
          end
          if (variant == 1)
            arm_be_pattern(3, 64'hFFFF_FFFF_5555_5555);
          wait_cycles(word_cycle);
          free_queue.push_back(next_free_word());
          wait_idle(2000);

          // the three younger pieces wait on the entry, and the write itself waits without a word
          if (counted)
            expect_stalls(word_cycle == 0 ? 3 : 4);
        end
  endtask

  // The wait queue fills with redirects that have no free-list word, more pieces press behind them, and the
  // words then arrive one at a time.
  task automatic no_wait_credit();
    int spacings[4] = '{0, 1, 3, 9};
    int starts[5] = '{6, 9, 12, 15, 42};
    phase("no-wait-credit");
    for (int variant = 0; variant < 3; variant++)
      foreach (spacings[s])
        foreach (starts[t]) begin
          int start = starts[t];
          longint chunks[$];
          logic [31:0] words[$];
          int waiting = variant == 1 ? 2 : 4;
          int unsigned refused = commands_refused;
          $display("test %s: no-wait-credit, %s, words from cycle +%0d, %0d cycles apart", test,
                   variant == 0 ? "four redirects" : variant == 1 ? "two redirects, each with a read behind"
                   : "four redirects to one bank", start, spacings[s]);
          if (model.free_level() != 0)
            fail($sformatf("free list holds %0d words at the start of the case", model.free_level()));
          for (int i = 0; i < waiting; i++) begin
            chunks.push_back(fresh_shared(variant == 2 ? 3 : i));
            send_write(2, chunks[i], 0, 512);
            if (variant == 1)
              send_read(2, chunks[i], 0, 8);
          end
          for (int i = 0; i < 4; i++) begin
            unrelated_read();
            chunks.push_back(fresh_shared(variant == 2 ? 3 : 4 + i));
            send_write(2, chunks[$], 0, 512);
            send_read(2, chunks[i % waiting], 8, 8);
            send_write(2, chunks[i % waiting], 16, 8);
            send_write(1, chunk_in_bank(1, i, 100, 2000), 0, 8);
          end
          wait_cycles(start);
          if (start > 40 && commands_refused == refused)
            fail("case not reached: cmd_ready stayed high with the wait queue full");
          foreach (chunks[i]) begin
            words.push_back(next_free_word());
            free_queue.push_back(words[$]);
            wait_cycles(spacings[s]);
          end
          wait_idle(2000);
          expect_words(2, chunks, words);
        end
  endtask

  // Waiting redirects must take free-list words oldest first, also when younger ones hold lower queue places.
  // Reads that wait on a held entry take some places first and leave, and new redirects then take those places.
  task automatic queue_age_order();
    string patterns[3] = '{"RAAR", "RRAA", "RAAA"};
    logic [31:0] data;

    phase("wait queue age order");
    for (int variant = 0; variant < 6; variant++) begin
      string pattern = patterns[variant % 3];
      int spacing = variant < 3 ? 0 : 5;
      longint held = fresh_shared(variant & 7);
      longint redirects[$];
      logic [31:0] words[$];
      int reads = 0;

      $display("test %s: wait queue age order, places %s, words %0d cycles apart", test, pattern, spacing);
      if (model.free_level() != 0)
        fail($sformatf("free list holds %0d words at the start of the case", model.free_level()));
      reg_read(REG_CNT_STALLS, data);
      stalls_seen = data;

      // fill the wait queue behind a held entry and an empty free list
      log_hold = 1;
      free_queue.push_back(next_free_word());
      for (int i = 0; i < 100 && model.free_level() == 0; i++)
        @(posedge clk);
      send_write(2, held, 0, 512);
      wait_live(2, held);
      foreach (pattern[i])
        if (pattern[i] == "R") begin
          send_read(2, held, 8 * i, 8);
          reads++;
        end else begin
          redirects.push_back(fresh_shared((variant + i) & 7));
          send_write(2, redirects[$], 0, 512);
        end
      wait_accepted(queued_target());
      wait_cycles(20);

      // retire the held entry, so that the reads leave and free their places
      log_hold = 0;
      wait_retired(2, held);
      for (int i = 0; i < 500 && model.outstanding > redirects.size(); i++)
        @(posedge clk);
      if (model.outstanding != redirects.size())
        fail($sformatf("%0d pieces outstanding after the held entry retired, expected %0d", model.outstanding,
                       redirects.size()));

      // younger redirects into the freed places, then the words
      for (int i = 0; i < reads; i++) begin
        redirects.push_back(fresh_shared((variant + 4 + i) & 7));
        send_write(2, redirects[$], 0, 512);
      end
      wait_accepted(queued_target());
      wait_cycles(20);
      if (model.outstanding != 4)
        fail($sformatf("case not reached: %0d redirects waiting, expected 4", model.outstanding));
      foreach (redirects[i]) begin
        words.push_back(next_free_word());
        free_queue.push_back(words[$]);
        wait_cycles(spacing);
      end
      wait_idle(2000);
      expect_words(2, redirects, words);
      expect_stalls(reads + 4);
    end
  endtask

  // Whole-chunk redirects retire while copies that cannot read stay live, which leaves the free scoreboard
  // entries scattered. A burst of redirects must then take exactly the free entries at full rate, and the rest wait.
  task automatic scoreboard_fragments();
    string names[3] = '{"every second entry", "the thirteenth entry", "every fourth entry"};
    logic [31:0] data;

    phase("scoreboard with scattered free entries");
    for (int variant = 0; variant < 3; variant++) begin
      int whole = 0;
      int copies;
      int span;
      int unsigned base = pieces_taken;
      int unsigned records_base = records_taken;

      $display("test %s: scattered free entries, %s retires first", test, names[variant]);
      reg_read(REG_CNT_STALLS, data);
      stalls_seen = data;

      // fill the scoreboard with copies that cannot read and whole-chunk redirects whose records wait
      ar_ready_percent = 0;
      log_hold = 1;
      for (int i = 0; i < depth; i++) begin
        bit retires = variant == 0 ? i % 2 == 1 : variant == 1 ? i == 12 : i % 4 == 0;
        whole += retires;
        send_write(2, fresh_shared(i % 8), 0, retires ? 512 : 508);
      end
      copies = depth - whole;
      for (int i = 0; i < 2000 && pieces_taken < base + depth; i++)
        @(posedge clk);
      if (pieces_taken != base + depth)
        fail($sformatf("%0d of %0d redirects left with free entries", pieces_taken - base, depth));
      reg_expect(REG_SB_LEVEL, depth, 32'h7F);
      reg_expect(REG_STATUS, 32'h40, 32'h40);
      reg_expect(REG_COPY_STATE, {16'd0, 8'(copies - 4), 4'd0, 4'd4}, 32'hFF0F);

      // retire the whole-chunk redirects only
      log_hold = 0;
      for (int i = 0; i < 2000 && records_taken < records_base + whole; i++)
        @(posedge clk);
      log_hold = 1;
      if (records_taken != records_base + whole)
        fail($sformatf("%0d of %0d records taken while the copies cannot read", records_taken - records_base, whole));
      wait_cycles(4);
      reg_expect(REG_SB_LEVEL, copies, 32'h7F);
      reg_expect(REG_STATUS, 32'h0, 32'h40);

      // a burst two redirects longer than the free entries, with reads behind
      base = pieces_taken;
      window_open = 1;
      window_pieces = 0;
      for (int i = 0; i < whole + 2; i++)
        send_write(2, fresh_shared(i % 8), 0, 512);
      for (int i = 0; i < 4; i++)
        send_read(7, 3200 + 10 * variant + i, 0, 8);
      for (int i = 0; i < 500 && pieces_taken < base + whole + 4; i++)
        @(posedge clk);
      wait_cycles(40);
      window_open = 0;
      span = window_last - window_first + 1;
      $display("test %s: %0d pieces in %0d cycles, %0d waiting", test, window_pieces, span, model.outstanding);
      if (window_pieces != whole + 4 || model.outstanding != 2)
        fail($sformatf("%0d pieces left and %0d wait with %0d free entries, expected %0d and 2", window_pieces,
                       model.outstanding, whole, whole + 4));
      else if (span > whole + 4 + 2 + 1)
        fail($sformatf("%0d pieces took %0d cycles to leave with free entries scattered", window_pieces, span));
      reg_expect(REG_SB_LEVEL, depth, 32'h7F);
      reg_expect(REG_STATUS, 32'h40, 32'h40);

      ar_ready_percent = 100;
      log_hold = 0;
      wait_idle();
      expect_stalls(2);
    end
  endtask

  // A redirect that finds a free slot and word at its decision must redirect without waiting. Slots are given
  // lowest first and retire in record order, so depth - 4 records taken and depth - 6 redirects sent leave free
  // only slots depth - 6 and depth - 5, below four live entries. Two redirects then take them in consecutive
  // cycles, each holding a wait place, and the second decides in the cycle after the first one's insert.
  task automatic last_two_free_slots();
    int retired = depth - 4;
    int refilled = depth - 6;
    int unsigned base = pieces_taken;
    int unsigned records_base = records_taken;
    int remaining;
    logic [31:0] data;

    phase("last two free scoreboard slots taken in consecutive cycles");
    for (int i = 0; i < 5000 && model.free_level() < free_target; i++)
      @(posedge clk);
    reg_read(REG_CNT_STALLS, data);
    stalls_seen = data;

    // fill the scoreboard with records held
    log_hold = 1;
    for (int i = 0; i < depth; i++)
      send_write(2, fresh_shared(i % 8), 0, 512);
    for (int i = 0; i < 2000 && pieces_taken < base + depth; i++)
      @(posedge clk);
    if (pieces_taken != base + depth)
      fail($sformatf("%0d of %0d redirects left with the scoreboard empty", pieces_taken - base, depth));
    reg_expect(REG_SB_LEVEL, depth, 32'h7F);
    reg_expect(REG_LOG_LEVEL, depth, 32'h1FF);

    // take the oldest records, never more ready cycles than records still to take
    for (int i = 0; i < 16 && records_taken < records_base + retired; i++) begin
      remaining = records_base + retired - records_taken;
      arm_log_pattern(1, (64'd1 << remaining) - 1);
      wait_cycles(remaining + 4);
    end
    if (records_taken != records_base + retired)
      fail($sformatf("%0d of %0d records taken", records_taken - records_base, retired));
    wait_cycles(8);
    reg_expect(REG_SB_LEVEL, depth - retired, 32'h7F);
    reg_expect(REG_LOG_LEVEL, depth - retired, 32'h1FF);

    // refill the low slots, leaving two free
    base = pieces_taken;
    for (int i = 0; i < refilled; i++)
      send_write(2, fresh_shared(i % 8), 0, 512);
    for (int i = 0; i < 2000 && pieces_taken < base + refilled; i++)
      @(posedge clk);
    if (pieces_taken != base + refilled)
      fail($sformatf("%0d of %0d redirects left with %0d free slots", pieces_taken - base, refilled, retired));
    reg_expect(REG_SB_LEVEL, depth - 2, 32'h7F);
    reg_expect(REG_STATUS, 32'h0, 32'h40);
    expect_stalls(0);

    // be_valid rises at edge 6 and the piece is taken at edge 7, so the bench counts 7 cycles from the edge
    // that takes the command.
    base = pieces_taken;
    open_window();
    send_write(2, fresh_shared(2), 0, 512);
    send_write(2, fresh_shared(5), 0, 512);
    for (int i = 0; i < 200 && pieces_taken < base + 2; i++)
      @(posedge clk);
    wait_cycles(4);
    window_open = 0;
    $display("test %s: redirects into the last two free slots taken at cycles %0d and %0d, the second command at cycle %0d",
             test, window_first, window_last, last_accept_cycle);
    if (window_pieces != 2)
      fail($sformatf("%0d of 2 redirects left with two free scoreboard slots", window_pieces));
    else if (window_last != window_first + 1 || window_last != last_accept_cycle + 7)
      fail($sformatf("redirects into the last two free slots left %0d and %0d cycles after the second command, expected 6 and 7",
                     window_first - last_accept_cycle, window_last - last_accept_cycle));
    reg_expect(REG_SB_LEVEL, depth, 32'h7F);
    reg_expect(REG_STATUS, 32'h40, 32'h40);
    expect_stalls(0);

    log_hold = 0;
    wait_idle();
  endtask

  // order on one chunk, bitmap words, latency and splitting
  task automatic run_ordering();
    longint chunk;
    longint start;
    int latency;
    int rows[5] = '{3, 4, 5, 6, 7};

    setup();
    phase("latency of an isolated read");
    wait_idle();
    send_read(1, 10, 0, 8);
    wait_stream();
    latency = be_valid_rise - last_accept_cycle;
    $display("FIGURE command_latency_cycles %0d", latency);
    if (latency > 8)
      fail($sformatf("first piece valid %0d cycles after its command was taken, more than 8", latency));

    phase("latency of a redirect");
    wait_idle();
    send_write(2, fresh_shared(5), 0, 512);
    wait_stream();
    latency = be_valid_rise - last_accept_cycle;
    $display("FIGURE redirect_latency_cycles %0d", latency);
    if (latency > 8)
      fail($sformatf("redirect valid %0d cycles after its command was taken, more than 8", latency));
    wait_idle();

    phase("R2 back-to-back writes to one owned chunk");
    send_write(1, 40, 0, 16);
    send_write(1, 40, 16, 16);
    send_write(1, 40, 32, 480);
    wait_stream(100);

    phase("R2 back-to-back writes to one shared chunk");
    chunk = fresh_shared(4);
    send_write(2, chunk, 0, 512);
    send_write(2, chunk, 0, 100);
    chunk = fresh_shared(5);
    send_write(2, chunk, 10, 400);
    send_write(2, chunk, 100, 20);
    send_write(2, chunk, 0, 512);
    wait_idle();

    phase("read one cycle behind a write to the same chunk");
    chunk = fresh_shared(6);
    send_write(2, chunk, 0, 512);
    send_read(2, chunk, 0, 8);
    chunk = fresh_shared(7);
    send_write(2, chunk, 448, 64);
    send_read(2, chunk, 0, 512);
    wait_idle();

    phase("error piece behind a redirect of its chunk");
    chunk = fresh_shared(0);
    send_write(2, chunk, 0, 448);
    send(4'd7, 2, chunk * 512 + 3, 8);
    send(OPCODE_READ, 2, chunk * 512 + 5, 0);
    wait_idle();

    phase("read held in the east output buffer, then a redirected write to its chunk");
    be_hold = 1;
    chunk = fresh_shared(1);
    send_read(2, chunk, 0, 8);
    send_write(2, chunk, 0, 512);
    wait_accepted(accepted + 2);
    start = log_valid_cycles;
    wait_cycles(150);
    if (log_valid_cycles != start)
      fail("a record was offered on log_ before its redirected piece was taken on be_");
    be_hold = 0;
    wait_idle();

    phase("five writes to different rows of one bank");
    for (int i = 0; i < 5; i++) begin
      chunk = rows[i] * 1024 + 8 * 5 - volume_base[2];
      shared_used[chunk] = 1;
      send_write(2, chunk, 0, 512);
    end
    wait_idle();
    for (int i = 0; i < 5; i++)
      check_word(0, rows[i]);
    for (int i = 0; i < 5; i++)
      send_write(2, rows[i] * 1024 + 8 * 5 - volume_base[2], 0, 512);
    wait_idle();

    phase("five writes to one bitmap word");
    for (int i = 0; i < 5; i++) begin
      chunk = 9 * 1024 + 8 * (i + 1) + 2 - volume_base[2];
      shared_used[chunk] = 1;
      send_write(2, chunk, 0, 512);
    end
    wait_idle();
    check_word(2, 9);
    for (int i = 0; i < 5; i++)
      send_write(2, 9 * 1024 + 8 * (i + 1) + 2 - volume_base[2], 100, 4);

    phase("writes alternating two banks within one row");
    for (int i = 0; i < 6; i++) begin
      chunk = 8 * 1024 + 8 * (20 + i / 2) + 4 + i % 2 - volume_base[2];
      shared_used[chunk] = 1;
      send_write(2, chunk, 0, 512);
    end
    wait_idle();
    check_word(4, 8);
    check_word(5, 8);

    phase("write across three chunks");
    send_write(2, 7000, 100, 412 + 512 + 412);
    send_read(2, 7001, 0, 1024);
    wait_idle();

    stall_before_write_back();
    reads_not_matched();

    phase("zero length and bad opcodes");
    send(4'd0, 1, 5 * 512 + 7, 0);
    send(4'd9, 1, 6 * 512, 8);
    send(4'd15, 4, 0, 8);
    send(OPCODE_WRITE, 4, 0, 0);
    send(4'd2, 2, 7002 * 512, 1000);
    finish_test();
  endtask

  // wait queue, full scoreboard and empty free list
  task automatic run_wait_queue();
    longint chunk;
    longint other;
    int unsigned base;
    longint record_cycle;
    logic [31:0] word;
    logic [31:0] data;

    setup();
    phase("R4 read to a copying chunk with unrelated traffic behind it");
    chunk = fresh_shared(0);
    send_write(2, chunk, 0, 512 - 4 * 40);
    wait_live(2, chunk);
    send_read(2, chunk, 0, 8);
    wait_accepted(accepted + 1);
    base = pieces_taken;
    last_bank = bank_of(2, chunk);
    open_window();
    for (int i = 0; i < 300; i++)
      stream_command(READ);
    while (window_pieces < 300 && model.live.exists(cow_model::chunk_key(2, chunk)))
      @(posedge clk);
    if (window_pieces < 300)
      fail("unrelated pieces did not pass the read waiting on a copy");
    void'(close_window("waiting_read_decisions_per_cycle"));
    wait_idle();
    expect_stalls(1);

    phase("five pieces waiting on one chunk hold later pieces");
    chunk = fresh_shared(1);
    send_write(2, chunk, 0, 512 - 4 * 24);
    wait_live(2, chunk);
    for (int i = 0; i < 5; i++)
      send_read(2, chunk, 8 * i, 8);
    watched_tag = next_tag;
    watch_tag = 1;
    watched_tag_cycle = 0;
    for (int i = 0; i < 40; i++)
      send_read(7, 1000 + i, 0, 8);
    wait_retired(2, chunk);
    record_cycle = cycle;
    wait_idle();
    watch_tag = 0;
    if (watched_tag_cycle < record_cycle)
      fail("a piece passed the fifth waiting piece");
    expect_stalls(5);

    phase("scoreboard full");
    log_hold = 1;
    base = pieces_taken;
    for (int i = 0; i < depth + 3; i++)
      send_write(2, fresh_shared(i % 8), 0, 512);
    for (int i = 0; i < 20; i++)
      send_read(7, 2000 + i, 0, 8);
    for (int i = 0; i < 3000 && pieces_taken < base + depth + 20; i++)
      @(posedge clk);
    if (pieces_taken != base + depth + 20)
      fail($sformatf("%0d pieces left with the scoreboard full, expected %0d", pieces_taken - base, depth + 20));
    reg_expect(REG_STATUS, 32'h40, 32'h40);
    reg_expect(REG_SB_LEVEL, depth, 32'h7F);
    reg_expect(REG_LOG_LEVEL, depth, 32'h1FF);
    log_hold = 0;
    wait_idle();
    expect_stalls(3);

    scoreboard_fragments();
    last_two_free_slots();

    phase("free list empty, one word while another redirect is in flight");
    free_auto = 0;
    wait_cycles(4);
    for (int i = model.free_level(); i > 0; i--)
      send_write(2, fresh_shared(i % 8), 0, 512);
    wait_idle();
    reg_expect(REG_FL_LEVEL, 0, 32'h3FF);
    reg_expect(REG_STATUS, 32'h20, 32'h20);
    chunk = fresh_shared(2);
    send_write(2, chunk, 0, 512);
    send_read(2, chunk, 0, 8);
    for (int i = 0; i < 10; i++)
      send_read(7, 3000 + i, 0, 8);
    wait_cycles(60);
    if (model.outstanding != 2)
      fail($sformatf("%0d pieces outstanding with the free list empty, expected 2", model.outstanding));
    other = fresh_shared(4);
    send_write(2, other, 0, 512);
    wait_accepted(accepted + 1);
    wait_cycles(2);
    word = next_free_word();
    free_queue.push_back(word);
    for (int i = 0; i < 60 && !model.live.exists(cow_model::chunk_key(2, chunk)); i++)
      @(posedge clk);
    if (!model.live.exists(cow_model::chunk_key(2, chunk)))
      fail("the waiting write did not take the refill word");
    else if (model.live[cow_model::chunk_key(2, chunk)].new_chunk != word[28:0])
      fail("the waiting write did not get the refill word");
    wait_retired(2, chunk);
    wait_cycles(40);
    if (model.outstanding != 1)
      fail($sformatf("%0d pieces outstanding after the first refill word, expected 1", model.outstanding));
    free_queue.push_back(next_free_word());
    wait_idle();
    expect_stalls(3);

    queue_out_of_order();
    no_wait_credit();
    queue_age_order();
    free_auto = 1;
    finish_test();
  endtask

  // edges of cmd_ready
  logic cmd_ready_seen = 0;
  longint cmd_ready_fall = 0;
  longint cmd_ready_rise = 0;

  always @(posedge clk) begin
    settle_rst_n();
    if (cmd_ready_seen === 1 && cmd_ready === 0)
      cmd_ready_fall = cycle;
    if (cmd_ready_seen === 0 && cmd_ready === 1)
      cmd_ready_rise = cycle;
    cmd_ready_seen = cmd_ready;
  end

  // A GO without HOLD must keep cmd_ready low until every piece taken before the hold has left on be_. One piece
  // is sent at a sweep of delays around the measured time that the FILL_CMD request takes to drop cmd_ready, so
  // that the hold meets it at each stage of the lookup, and be_ready is then low for 40 cycles, which keeps the
  // piece in the east output buffer.
  task automatic fill_against_piece();
    longint request = 0;
    int latency;
    int reached = 0;

    phase("fill hold against one piece in flight");
    reg_write(REG_FILL_FIRST, 200000);
    reg_write(REG_FILL_COUNT, 1);
    fork
      reg_write(REG_FILL_CMD, 32'h3);
      begin
        wait (apb_psel === 1 && apb_paddr == REG_FILL_CMD);
        request = cycle;
      end
    join
    poll(REG_STATUS, 32'h4, 32'h0);
    latency = int'(cmd_ready_fall - request);
    $display("test %s: FILL_CMD drops cmd_ready %0d cycles after its access starts", test, latency);

    for (int step = 0; step < 14; step++) begin
      int delay = latency > 12 ? latency - 12 + step : step;
      longint accept = 0;
      int unsigned accepted_before = accepted;
      fork
        reg_write(REG_FILL_CMD, 32'h3);
        begin
          wait (apb_psel === 1 && apb_paddr == REG_FILL_CMD);
          wait_cycles(delay);
          watched_tag = next_tag;
          watched_tag_cycle = 0;
          watch_tag = 1;
          case (step % 3)
            0: send_write(2, fresh_shared(step & 7), 0, 512);
            1: send_read(7, 9500 + step, 0, 8);
            default: send_write(1, 1500 + step, 0, 8);
          endcase
          wait_accepted(accepted_before + 1, 2000);
          accept = last_accept_cycle;
          be_hold = 1;
          wait_cycles(40);
          be_hold = 0;
        end
      join
      poll(REG_STATUS, 32'h4, 32'h0);
      model.fill(200000, 1, 1);
      wait_idle(2000);
      watch_tag = 0;
      $display("test %s: fill hold, piece taken %0d cycles before cmd_ready fell, left on be_ %0d cycles before it rose",
               test, cmd_ready_fall - accept, cmd_ready_rise - watched_tag_cycle);
      if (accept < cmd_ready_fall) begin
        if (cmd_ready_fall - accept <= 6)
          reached++;
        if (cmd_ready_rise <= watched_tag_cycle)
          fail($sformatf("cmd_ready rose at cycle %0d after a fill, before the piece taken at cycle %0d left on be_",
                         cmd_ready_rise, accept));
      end
    end
    if (reached == 0)
      fail("case not reached: no piece was inside the lookup when the fill hold began");
  endtask

  function automatic logic [63:0] table_entry(bit valid, bit writable, bit [7:0] generation, int base, int size);
    logic [63:0] entry = '0;
    entry[GT_VALID] = valid;
    entry[GT_WRITABLE] = writable;
    entry[GT_GENERATION_MSB:GT_GENERATION_LSB] = generation;
    entry[GT_BASE_MSB:GT_BASE_LSB] = base;
    entry[GT_SIZE_MSB:GT_SIZE_LSB] = size;
    return entry;
  endfunction

  // Volumes 0, 1, 2 and 4 keep their entries from the set-up, and the others get entries of their own, so that
  // every pair of volumes that differ in one address bit reads back and decides differently. The new volumes use
  // the unused bitmap indices 2304 to 2306 and 10496 to 10498, and the owned range of volume 1.
  task automatic table_address_bits();
    int volumes[10] = '{0, 1, 2, 4, 8, 16, 32, 64, 128, 255};
    longint chunk = fresh_shared(model.range(0, 7));

    phase("generation-table entries one address bit apart");
    write_volume(8, table_entry(1, 0, 8'h88, 2304, 3));
    write_volume(16, table_entry(1, 1, 8'h16, 2304, 3));
    write_volume(32, table_entry(1, 1, 8'h20, volume_base[1], volume_size[1]));
    write_volume(64, table_entry(0, 1, 8'h64, 0, 100));
    write_volume(128, table_entry(1, 1, 8'h80, 10496, 3));
    write_volume(255, table_entry(1, 1, 8'hFF, 10498, 1));
    foreach (volumes[i])
      check_volume(volumes[i]);

    phase("one command to each of those volumes");
    send_read(0, 0, 0, 8);
    send_write(1, 9, 3, 5);
    send_write(2, chunk, 0, 512);
    send_read(4, 1, 0, 8);
    send_write(8, 0, 0, 512);
    send_write(16, 0, 0, 512);
    send_write(32, 7, 100, 40);
    send_read(64, 2, 0, 8);
    send_write(128, 1, 0, 508);
    send_write(255, 0, 0, 512);
    send_write(255, 1, 0, 8);
    send_read(8, 2, 0, 8);
    wait_idle();
    check_counters();
  endtask

  // fills, snapshots, indirect access and error causes
  task automatic run_fill();
    int unsigned start;
    longint chunk;
    logic [63:0] entry;
    logic [127:0] value;
    logic [31:0] data;
    int unsigned errors;

    setup();
    phase("error causes");
    send(4'd2, 1, 5 * 512, 8);
    send(4'd15, 4, 0, 8);
    send(OPCODE_READ, 1, 6 * 512, 0);
    send(OPCODE_WRITE, 4, 0, 0);
    send_read(4, 3, 0, 8);
    send_read(0, 0, 0, 8);
    send_read(1, 2048, 0, 8);
    send_write(3, 5, 0, 8);
    send_read(3, 5, 0, 8);
    send_read(1, 2047, 500, 30);
    send_write(3, 100, 0, 1100);
    send_read(6, 509, 0, 8);
    send_write(6, 509, 0, 512);
    send_write(6, 0, 0, 512);
    send_read(6, 510, 0, 8);
    send(4'd3, 2, 100 * 512, 0);
    send_read(7, 262143, 500, 24);
    wait_idle();
    check_counters();

    phase("generation table access");
    entry = {11'd0, 19'd77, 18'd3, 8'hA5, 6'd0, 2'b11};
    write_volume(9, entry);
    check_volume(9);
    reg_write(REG_GT_INDEX, 10);
    reg_write(REG_GT_DATA_LO, 32'h1234_5601);
    reg_write(REG_GT_DATA_HI, 32'h0000_0155);
    reg_write(REG_GT_CMD, 32'h3);
    model.gt[10] = 64'h0000_0155_1234_5601;
    check_volume(10);
    check_volume(2);
    table_address_bits();

    phase("indirect bitmap access");
    value = {model.rand32(), model.rand32(), model.rand32(), model.rand32()};
    write_word(3, 250, value);
    check_word(3, 250);
    value = ~value;
    reg_write(REG_BM_DATA0, value[31:0]);
    reg_write(REG_BM_DATA1, value[63:32]);
    reg_write(REG_BM_DATA2, value[95:64]);
    reg_write(REG_BM_DATA3, value[127:96]);
    reg_write(REG_BM_CMD, 32'h3);
    model.write_word(3, 250, value);
    poll(REG_STATUS, 32'h8, 32'h0);
    check_word(3, 250);

    phase("FILL_CMD ignored while an indirect access waits");
    be_hold = 1;
    send_read(7, 3, 0, 8);
    wait_accepted(accepted + 1);
    wait_cycles(12);
    reg_write(REG_BM_ADDR, {8'd250, 3'd3});
    reg_write(REG_BM_CMD, 32'h1);
    reg_expect(REG_STATUS, 32'h8, 32'hA);
    reg_write(REG_FILL_FIRST, 250 * 1024);
    reg_write(REG_FILL_COUNT, 1024);
    reg_write(REG_FILL_CMD, 32'h1);
    reg_expect(REG_STATUS, 32'h8, 32'hE);
    be_hold = 0;
    poll(REG_STATUS, 32'hC, 32'h0);
    check_word(3, 250);

    phase("BM_CMD ignored while a fill runs");
    reg_write(REG_BM_DATA0, 32'h5A5A_0F0F);
    fill(102400, 143360, 1, 0);
    reg_read(REG_STATUS, data);
    if (data[2]) begin
      reg_write(REG_BM_ADDR, {8'd100, 3'd0});
      reg_write(REG_BM_CMD, 32'h1);
      reg_read(REG_STATUS, data);
      if (data[2]) begin
        poll(REG_STATUS, 32'hC, 32'h0);
        reg_expect(REG_BM_DATA0, 32'h5A5A_0F0F);
      end else
        $display("test %s: fill ended before BM_CMD arrived, case not reached", test);
    end else
      $display("test %s: fill ended before STATUS was read, case not reached", test);
    poll(REG_STATUS, 32'hC, 32'h0);
    check_word(0, 100);
    check_word(7, 239);

    phase("DRAINED waits for the east output buffer");
    be_hold = 1;
    send_write(5, 7, 0, 8);
    wait_accepted(accepted + 1);
    wait_cycles(12);
    reg_write(REG_CTRL, 32'h3);
    for (int i = 0; i < 8; i++)
      reg_expect(REG_STATUS, 32'h0, 32'h3);
    be_hold = 0;
    poll(REG_STATUS, 32'h2, 32'h2);
    volume_generation[5] = 8'h06;
    write_volume(5, volume_entry(5));
    fill(volume_base[5], volume_size[5], 0);
    reg_write(REG_CTRL, 32'h1);

    fill_against_piece();

    phase("R17 snapshot during a copy");
    send_write(5, 20, 0, 512 - 4 * 48);
    wait_live(5, 20);
    wait_cycles(300);
    volume_generation[5] = 8'h07;
    write_volume(5, volume_entry(5));
    fill(volume_base[5], volume_size[5], 0);
    if (!model.live.exists(cow_model::chunk_key(5, 20)))
      fail("copy ended before the snapshot, case not reached");
    send_write(5, 20, 0, 480);
    send_write(5, 21, 0, 512);
    wait_idle();

    // While the fill request crosses from APB, the stream holds only pieces whose outcome the fill cannot change:
    // reads, and redirects of volume 6 chunks whose bits share bitmap words with the filled range.
    phase("R5 fill started under full traffic");
    last_bank = -1;
    for (int i = 0; i < 400; i++) begin
      int pick = model.range(0, 99);
      stream_command(pick < 40 ? READ : pick < 75 ? OWNED_WRITE : WHOLE_REDIRECT);
    end
    start = accepted + 400;
    for (int i = 0; i < 300; i++)
      if (i % 3 == 0)
        send_write(6, 254 + i / 3, 0, 512);
      else
        send_read(7, 9000 + 8 * i + (i % 2) * 3, 0, 8);
    owned_first = 1024;
    for (int i = 0; i < 800; i++) begin
      int pick = model.range(0, 99);
      if (i % 40 == 0)
        send_write(1, 8 * (i / 40) + model.range(0, 7), 0, 512);
      else
        stream_command(pick < 40 ? READ : pick < 75 ? OWNED_WRITE : WHOLE_REDIRECT);
    end
    wait_accepted(start, 20000);
    fill(volume_base[1], 1024, 0);
    if (accepted_at_fill > start + 250)
      fail("case not reached: the fill request took longer than the stream that covers it");
    wait_idle();
    check_words(volume_base[1], 1024);

    phase("fill of zero bits");
    fill(volume_base[1], 0, 1);
    check_words(volume_base[1], 8);

    phase("bitmap words of the snapshot volume");
    check_words(volume_base[5], volume_size[5]);
    finish_test();
  endtask

  // R10, R12 and R16
  task automatic arm_read_error(int volume, longint chunk, int after, bit [1:0] response);
    inject_read_key = cow_model::chunk_key(volume, chunk);
    inject_read_after = after;
    inject_read_beat = 10;
    inject_read_response = response;
    read_error_cycle = 0;
  endtask

  task automatic arm_write_error(int volume, longint chunk, int after, bit [1:0] response);
    wait_live(volume, chunk);
    inject_write_chunk = model.live[cow_model::chunk_key(volume, chunk)].new_chunk;
    inject_write_after = after;
    inject_write_response = response;
    write_error_cycle = 0;
  endtask

  // wait for COPY_ERR and check it
  task automatic expect_copy_error(int volume, longint chunk, bit [1:0] response, bit channel);
    logic [31:0] data;
    longint unsigned key = cow_model::chunk_key(volume, chunk);
    poll(REG_STATUS, 32'h10, 32'h10);
    reg_read(REG_COPY_ERR, data);
    if (!data[0] || data[10:9] != response || data[11] != channel || data[8:3] >= depth)
      fail($sformatf("COPY_ERR reads %h, expected response %0d on channel %0d", data, response, channel));
    foreach (read_bursts[i])
      if (cow_model::chunk_key(read_bursts[i].volume, {21'd0, read_bursts[i].chunk}) == key)
        fail("COPY_ERR valid with read data of the stopped copy still due");
    if (model.live.exists(key)) begin
      foreach (write_responses[i])
        if (write_responses[i].new_chunk == model.live[key].new_chunk)
          fail("COPY_ERR valid with a write response of the stopped copy still due");
      model.stop_copy(key);
    end else
      fail($sformatf("copy error for volume %0d chunk %0d, whose redirect has not left", volume, chunk));
  endtask

  task automatic restart_copy(int volume, longint chunk);
    model.restart_copy(cow_model::chunk_key(volume, chunk));
    read_error_cycle = 0;
    write_error_cycle = 0;
    reg_write(REG_COPY_ERR_CMD, 32'h1);
  endtask

  task automatic release_copy(int volume, longint chunk);
    model.release_copy(cow_model::chunk_key(volume, chunk));
    read_error_cycle = 0;
    write_error_cycle = 0;
    reg_write(REG_COPY_ERR_CMD, 32'h2);
  endtask

  task automatic single_copy(string name);
    real beats;
    wait_idle();
    copy_window_open = 1;
    copy_beats = 0;
    send_write(2, fresh_shared(0), 0, 512 - 4 * 64);
    wait_idle();
    copy_window_open = 0;
    beats = copy_beats == 0 ? 0.0 : real'(copy_beats) / real'(copy_last - copy_first + 1);
    $display("FIGURE %s %0.4f", name, beats);
    if (beats < 0.98)
      fail($sformatf("%s is %0.4f, below 0.98", name, beats));
  endtask

  // Traces and bounds of the log drain, declared ahead of the copy-error and APB-reset phases that read them

  // edges with a record taken, a piece taken and log_ready low, while a case traces them
  bit log_trace = 0;
  longint record_edges[$];
  longint piece_edges[$];
  longint log_low_edges[$];
  int free_low = 0;
  int live_peak = 0;

  int log_window = 512;

  // The drain starts two edges after log_ready rises, from the records taken at the first two. Redirects admitted
  // before it leave on be_ within the command latency of eight cycles and push their records, the memory is then
  // read at every edge, and no redirect is admitted until it is empty. The memory is empty at the latest three
  // records before the log, which holds three records in its head.
  localparam int ADMITTED_CYCLES = 8;
  localparam int HEAD_RECORDS = 3;
  real drain_records_min = 0.95;

  // first edge without a record after the drain's run, as the last check_drain found it
  longint drain_end_seen = -1;

  // A copy of 16 blocks runs while a stream of whole-chunk redirects drains the log after a stall of 16 cycles. Its
  // read beat or write response, which the slave holds back, is taken with SLVERR 12 edges into the drain. The drain
  // must end when the memory is empty and redirects must then leave, while the copy stays stopped. Firmware then
  // restarts or releases the copy.
  task automatic copy_error_in_drain(bit on_write, bit released);
    string response = on_write ? "a write response" : "a read beat";
    string command = released ? "RELEASE" : "RESTART";
    string why = $sformatf("SLVERR on %s in a log drain, then %s", response, command);
    int unsigned base_records = records_taken;
    int unsigned base_redirects = model.redirects;
    int stall = 16;
    longint chunk = fresh_shared(model.range(0, 7));
    longint unsigned key = cow_model::chunk_key(2, chunk);
    longint release_edge;
    longint error_edge;
    longint stop_edge;

    phase(why);
    record_watch_key = key;
    record_watched = 0;
    send_write(2, chunk, 0, 512 - 4 * 16);
    wait_live(2, chunk);
    if (on_write) begin
      inject_write_chunk = model.live[key].new_chunk;
      inject_write_response = 2;
      write_error_cycle = 0;
      hold_b_chunk = model.live[key].new_chunk;
      hold_b_edge = 0;
      for (int i = 0; i < 2000 && !(write_responses.size() > 0 && write_responses[0].due <= cycle); i++)
        @(posedge clk);
      if (!(write_responses.size() > 0 && write_responses[0].due <= cycle))
        fail($sformatf("%s: case not reached: no write response of the copy held back", why));
    end else begin
      inject_read_key = key;
      inject_read_response = 2;
      read_error_cycle = 0;
    end

    // stall, then the error inside the drain
    start_redirect_stream(800);
    arm_log_pattern(1, ~64'd0 << stall);
    wait_cycles(stall + 2);
    release_edge = log_low_edges[$] + 1;
    error_edge = release_edge + 2 + 12;
    if (on_write)
      hold_b_edge = error_edge;
    else
      inject_read_edge = error_edge;
    while (cycle < release_edge + log_window)
      @(posedge clk);
    if (command_queue.size() == 0)
      fail($sformatf("%s: redirects ran out before the end of the window", why));
    check_drain(stall, release_edge, why);
    stop_edge = on_write ? write_error_cycle : read_error_cycle;
    $display("test %s: %s: SLVERR taken at cycle %0d", test, why, stop_edge);
    if (stop_edge < release_edge + 2 || drain_end_seen < 0 || stop_edge >= drain_end_seen - HEAD_RECORDS)
      fail($sformatf("%s: case not reached: SLVERR taken at cycle %0d, outside the drain from cycle %0d to %0d", why,
                     stop_edge, release_edge + 2, drain_end_seen - HEAD_RECORDS));
    else if (edges_between(piece_edges, drain_end_seen, drain_end_seen + 31) == 0)
      fail($sformatf("%s: no piece taken on be_ in the 32 cycles after the drain ended at cycle %0d, with the copy stopped",
                     why, drain_end_seen));

    // firmware's answer
    expect_copy_error(2, chunk, 2, on_write);
    if (released)
      release_copy(2, chunk);
    else
      restart_copy(2, chunk);
    wait_idle();
    log_trace = 0;
    if (records_taken - base_records != model.redirects - base_redirects)
      fail($sformatf("%s: %0d records for %0d redirects", why, records_taken - base_records, model.redirects - base_redirects));
    if (!record_watched)
      fail($sformatf("%s: no record for volume 2 chunk %0d", why, chunk));
    else if (watched_record[REC_ERROR] !== released)
      fail($sformatf("%s: record %h has the error flag %b", why, watched_record, watched_record[REC_ERROR]));
    record_watch_key = 0;
    inject_read_key = 0;
    inject_write_chunk = -1;
  endtask

  task automatic run_copy_errors();
    longint chunk;
    longint other;
    int unsigned copies;
    logic [31:0] data;

    setup();
    scramble_ids = 1;
    exokay = 1;
    phase("R16 one copy at the stated read latency");
    single_copy("single_copy_beats_per_cycle");
    phase("one copy at a read latency of 100 cycles");
    read_latency = 100;
    single_copy("slow_memory_copy_beats_per_cycle");
    read_latency = 40;

    phase("R10 SLVERR on a read beat, then restart");
    chunk = fresh_shared(1);
    other = fresh_shared(2);
    arm_read_error(2, chunk, 2, 2);
    send_write(2, chunk, 0, 512 - 4 * 20);
    send_write(2, other, 0, 512 - 4 * 10);
    send_read(2, chunk, 0, 8);
    expect_copy_error(2, chunk, 2, 0);
    wait_retired(2, other);
    wait_cycles(300);
    if (model.outstanding != 1)
      fail("the read of the stopped copy's chunk did not wait");
    reg_expect(REG_SB_LEVEL, 1, 32'h7F);
    reg_expect(REG_COPY_STATE, 0, 32'hFF00);
    restart_copy(2, chunk);
    wait_idle();
    reg_expect(REG_COPY_ERR, 0, 32'h1);
    reg_expect(REG_STATUS, 0, 32'h10);

    phase("R10 SLVERR on a write response, then release");
    chunk = fresh_shared(3);
    send_write(2, chunk, 0, 512 - 4 * 10);
    arm_write_error(2, chunk, 1, 2);
    send_read(2, chunk, 0, 8);
    expect_copy_error(2, chunk, 2, 1);
    wait_cycles(200);
    if (model.outstanding != 1)
      fail("the read of the stopped copy's chunk did not wait");
    release_copy(2, chunk);
    wait_idle();
    if (!last_record[REC_ERROR])
      fail("released copy posted its record without the error flag");

    phase("DECERR on a read beat, then release");
    chunk = fresh_shared(4);
    arm_read_error(2, chunk, 0, 3);
    send_write(2, chunk, 0, 512 - 4 * 6);
    expect_copy_error(2, chunk, 3, 0);
    release_copy(2, chunk);
    wait_idle();

    phase("DECERR on a write response, then restart");
    chunk = fresh_shared(5);
    send_write(2, chunk, 0, 512 - 4 * 6);
    arm_write_error(2, chunk, 0, 3);
    expect_copy_error(2, chunk, 3, 1);
    restart_copy(2, chunk);
    wait_idle();

    phase("two stopped copies");
    chunk = fresh_shared(6);
    other = fresh_shared(7);
    arm_read_error(2, chunk, 1, 2);
    send_write(2, chunk, 0, 512 - 4 * 8);
    send_write(2, other, 0, 512 - 4 * 8);
    arm_write_error(2, other, 2, 2);
    poll(REG_STATUS, 32'h10, 32'h10);
    for (int i = 0; i < 2000 && (read_error_cycle == 0 || write_error_cycle == 0); i++)
      @(posedge clk);
    wait_cycles(200);
    for (int round = 0; round < 2; round++) begin
      reg_read(REG_COPY_ERR, data);
      if (!data[0])
        fail("COPY_ERR not valid with two copies stopped");
      else if (data[11]) begin
        expect_copy_error(2, other, 2, 1);
        restart_copy(2, other);
      end else begin
        expect_copy_error(2, chunk, 2, 0);
        release_copy(2, chunk);
      end
      wait_cycles(20);
    end
    wait_idle();

    // The cases are called from one place, because the simulator copies a task's event controls into every
    // call site and each copy costs time at every edge.
    for (int i = 0; i < 4; i++)
      copy_error_in_drain(i % 2, i % 3 != 0);
    finish_test();
  endtask

  // R7, R8 and R9
  task automatic main_reset(string why, bit apb_across = 0);
    int unsigned pushed;
    logic [31:0] data;
    logic [31:0] across_data;
    bit error;
    bit across_error;
    bit across_done;

    phase($sformatf("rst_n asserted between edges, %s", why));
    across_done = 0;
    if (apb_across) begin
      // ENABLE writes whose request is up as a short main reset begins. Each either took effect before the
      // reset, which then cleared it, or ends with pslverr; none may take effect after the reset.
      int refused = 0;
      for (int offset = 4; offset <= 60; offset += 4) begin
        bit finished_early;
        across_done = 0;
        control_changing = 1;
        apb_start();
        fork
          begin
            apb_access(1, REG_CTRL, 32'h1, across_data, across_error);
            across_done = 1;
          end
        join_none
        #(announce_rst_n(offset * 1.0));
        finished_early = across_done;
        rst_n = 0;
        #0.02;
        control_changing = 1;
        wait_cycles(16);
        move_rst_n(1, period_ns * 0.3);
        for (int i = 0; i < 4000 && !(across_done && i >= 40); i++) begin
          @(posedge clk);
          if (cmd_ready)
            fail($sformatf("cmd_ready rose after an ENABLE write begun %0d ns before a short main reset", offset));
        end
        if (!across_done)
          fail("APB write across a short main reset never completed");
        if (!finished_early && across_error)
          refused++;
        control = 0;
        control_cycle = cycle;
        control_changing = 0;
        reg_expect(REG_CTRL, 0);
      end
      $display("test %s: %0d of 15 ENABLE writes across a short main reset ended with pslverr", test, refused);
      if (refused == 0)
        fail("case not reached: no APB write was cut by the main reset");
    end
    @(posedge clk);
    move_rst_n(0, period_ns * 0.4);
    wait_cycles(3);
    apb_start();
    apb_access(1, REG_CTRL, 32'h1, data, error);
    if (!error)
      fail("APB write during the main reset completed without pslverr");
    apb_start();
    apb_access(0, REG_ID, 0, data, error);
    if (!error)
      fail("APB read during the main reset completed without pslverr");
    wait_cycles(10);
    #(announce_rst_n(period_ns * 0.3));
    pushed = words_pushed;
    rst_n = 1;
    wait_cycles(5);
    if (words_pushed == pushed)
      fail("fl_ready did not rise as the main reset ended");

    phase("registers after the main reset");
    reg_expect(REG_CTRL, 0);
    reg_expect(REG_STATUS, 0, 32'h5D);
    reg_expect(REG_CNT_DECISIONS, 0);
    reg_expect(REG_CNT_REDIRECTS, 0);
    reg_expect(REG_CNT_COPIES, 0);
    reg_expect(REG_CNT_ERRORS, 0);
    reg_expect(REG_CNT_STALLS, 0);
    reg_expect(REG_LOG_LEVEL, 0);
    reg_expect(REG_SB_LEVEL, 0);
    reg_expect(REG_COPY_STATE, 0);
    reg_expect(REG_COPY_ERR, 0);

    phase("rebuild after the main reset");
    for (int volume = 0; volume < 8; volume++)
      write_volume(volume, model.gt[volume]);
    rebuild_bitmap();
    free_target = 512;
    phase("enable with a command waiting");
    pushed = accepted;
    open_block();
    wait_cycles(20);
    if (accepted == pushed && command_queue.size() > 0)
      fail("the waiting command was not taken after ENABLE");
  endtask

  function automatic string outputs_high();
    string names = "";
    if (cmd_ready !== 0)
      names = {names, " cmd_ready"};
    if (be_valid !== 0)
      names = {names, " be_valid"};
    if (fl_ready !== 0)
      names = {names, " fl_ready"};
    if (log_valid !== 0)
      names = {names, " log_valid"};
    if (axi_arvalid !== 0)
      names = {names, " axi_arvalid"};
    if (axi_awvalid !== 0)
      names = {names, " axi_awvalid"};
    if (axi_wvalid !== 0)
      names = {names, " axi_wvalid"};
    if (axi_rready !== 0)
      names = {names, " axi_rready"};
    if (axi_bready !== 0)
      names = {names, " axi_bready"};
    return names;
  endfunction

  // Firmware's short rebuild after a main reset takes volume 2, where the bench's redirects land, as a new snapshot
  // with one fill. That also clears the bits of the redirects whose records the reset lost, and a lost bit
  // elsewhere gets a fill of its own. The SRAMs keep the rest of the bitmap, as the model holds it. Used chunks
  // stay used, so the commands still queued find their chunks shared.
  task automatic rebuild_lost_bits();
    int first = volume_base[2];
    int outside = 0;
    fill(first, shared_limit, 0);
    foreach (model.reverted[i])
      if (model.reverted[i] < first || model.reverted[i] >= first + shared_limit) begin
        fill(model.reverted[i], 1, 0);
        outside++;
      end
    $display("test %s: %0d bits of redirects lost in the main reset, %0d outside volume 2", test, model.reverted.size(),
             outside);
  endtask

  // first transfers after a main reset, while a case watches them
  bit first_watch = 0;
  bit enable_begun = 0;
  longint first_accept_edge = -1;
  longint first_piece_edge = -1;

  task automatic watch_first_transfers(string why);
    bit early_ready = 0;
    bit stale_record = 0;
    first_accept_edge = -1;
    first_piece_edge = -1;
    while (first_watch) begin
      @(posedge clk);
      settle_rst_n();
      if (cmd_ready && !enable_begun && !early_ready) begin
        fail($sformatf("%s: cmd_ready high at cycle %0d after the main reset, before ENABLE was written", why, cycle));
        early_ready = 1;
      end
      if (log_valid && first_piece_edge < 0 && !stale_record) begin
        fail($sformatf("%s: record %h offered on log_ at cycle %0d after the main reset, before any piece left on be_", why,
                       log_data, cycle));
        stale_record = 1;
      end
      if (cmd_valid && cmd_ready && first_accept_edge < 0)
        first_accept_edge = cycle;
      if (be_valid && be_ready && first_piece_edge < 0)
        first_piece_edge = cycle;
    end
  endtask

  // After rst_n has fallen: an APB write and read during the reset, then its end with a command, a free-list word
  // and log_ready waiting, and an APB access from the first pclk edge after the synchronizer releases. Firmware
  // then clears the lost bits, refills the free list and sets ENABLE, and the first command must leave on be_
  // within the command latency. apb_cycles is the length of the same access before the reset.
  task automatic after_main_reset(string why, int apb_cycles);
    logic [11:0] cleared[6] = '{REG_CTRL, REG_STATUS, REG_SB_LEVEL, REG_COPY_STATE, REG_COPY_ERR, REG_CNT_STALLS};
    logic [31:0] data;
    bit error;
    int cycles;

    stalls_seen = 0;
    enable_begun = 0;
    first_watch = 1;
    fork
      watch_first_transfers(why);
    join_none

    // a write and a read during the reset
    wait_cycles(3);
    for (int write = 1; write >= 0; write--) begin
      string kind = write ? "write" : "read";
      apb_start();
      apb_access(write, write ? REG_CTRL : REG_ID, 32'h1, data, error);
      if (!error)
        fail($sformatf("%s: APB %s during the main reset completed without pslverr", why, kind));
    end
    wait_cycles(10);
    if (!cmd_valid || !fl_valid || !log_ready)
      fail($sformatf("%s: case not reached: cmd_valid %b, fl_valid %b and log_ready %b at the end of the main reset", why,
                     cmd_valid, fl_valid, log_ready));

    // release, and the synchronizer's two edges
    @(posedge clk);
    move_rst_n(1, period_ns * 0.3);
    for (int i = 1; i <= 2; i++) begin
      @(posedge clk);
      if (!gated_outputs_low())
        fail($sformatf("%s:%s high at clk edge %0d after rst_n rose, before the reset synchronizer released", why,
                       outputs_high(), i));
    end

    // first cycle after the reset: a free-list word on clk, and an access on pclk
    fork
      begin
        real released = $realtime;
        timed_access(0, REG_LOG_LEVEL, 0, data, error, cycles);
        $display("test %s: %s: first APB access after the main reset, with psel high %0.1f ns after the release, took %0d pclk cycles, %0d before it",
                 test, why, 3.7 + 10.0 * (apb_setup_edge - 2) - released, cycles, apb_cycles);
        if (error || data[8:0] !== 0)
          fail($sformatf("%s: first APB read after the main reset gave LOG_LEVEL %h, pslverr %b", why, data, error));
        if (cycles != apb_cycles)
          fail($sformatf("%s: first APB read after the main reset took %0d pclk cycles, against %0d before it", why, cycles,
                         apb_cycles));
      end
      begin
        @(posedge clk);
        if (!(fl_valid && fl_ready))
          fail($sformatf("%s: no free-list word taken at cycle %0d, the first cycle after the main reset (fl_valid %b, fl_ready %b)",
                         why, cycle, fl_valid, fl_ready));
      end
    join

    phase($sformatf("%s, registers and rebuild", why));
    foreach (cleared[i])
      reg_expect(cleared[i], 0, i == 1 ? 32'h5D : 32'hFFFF_FFFF);
    rebuild_lost_bits();
    for (int i = 0; i < 5000 && model.free_level() < free_target; i++)
      @(posedge clk);

    // enable, and the first command after the reset
    enable_begun = 1;
    reg_write(REG_CTRL, 32'h1);
    for (int i = 0; i < 200 && first_piece_edge < 0; i++)
      @(posedge clk);
    first_watch = 0;
    if (first_accept_edge < 0 || first_piece_edge < 0)
      fail($sformatf("%s: the first command after the main reset %s", why,
                     first_accept_edge < 0 ? "was not taken within 200 cycles of ENABLE" :
                     $sformatf("was taken at cycle %0d and did not leave on be_ within 200 cycles", first_accept_edge)));
    else if (first_piece_edge - first_accept_edge > 8)
      fail($sformatf("%s: the first command after the main reset was taken at cycle %0d and left on be_ %0d cycles later", why,
                     first_accept_edge, first_piece_edge - first_accept_edge));
    else
      $display("test %s: %s: first command taken at cycle %0d and left on be_ at cycle %0d", test, why, first_accept_edge,
               first_piece_edge);
  endtask

  // rst_n falls exactly at the next rising edge of clk, or 0.7 of a period after it, with cmd_ready, be_valid,
  // fl_ready, log_valid, axi_rready and axi_bready high in the half cycle before
  task automatic reset_at_instant(bit on_edge);
    string why = on_edge ? "rst_n falls on a clk edge" : "rst_n falls between clk edges";
    longint period_ps;
    longint target_ps;
    logic [31:0] data;
    bit error;
    int apb_cycles;
    string high;

    phase(why);
    repeat (5)
      @(posedge pclk);
    timed_access(0, REG_LOG_LEVEL, 0, data, error, apb_cycles);
    free_target = 400;
    log_ready_percent = 50;
    send_write(2, fresh_shared(0), 0, 512 - 4 * 32);
    mixed_stream(300, 40, 20);
    for (int i = 0; i < 4000 && !(cmd_ready && be_valid && log_valid && fl_ready && axi_rready && axi_bready); i++)
      @(negedge clk);
    if (!(cmd_ready && be_valid && log_valid && fl_ready && axi_rready && axi_bready))
      fail($sformatf("%s: case not reached: no cycle with every handshake output high", why));

    // time the fall from the last two rising edges
    period_ps = rise_ps - rise_before_ps;
    target_ps = rise_ps + period_ps + (on_edge ? 0 : longint'(0.7 * period_ps));
    #(announce_rst_n((target_ps - now_ps()) / 1000.0));
    rst_n = 0;
    log_ready_percent = 100;
    free_target = 512;
    #0.01;
    high = outputs_high();
    $display("test %s: %s at %0d ps, period %0d ps, last rising edge at %0d ps", test, why, target_ps, period_ps, rise_ps);
    if (on_edge && rise_ps != target_ps)
      fail($sformatf("%s: case not reached: rst_n fell at %0d ps, the last rising edge of clk was at %0d ps", why, target_ps,
                     rise_ps));
    if (high != "")
      fail($sformatf("%s at %0d ps:%s still high 10 ps later", why, target_ps, high));
    send_write(2, fresh_shared(1), 0, 512);
    after_main_reset(why, apb_cycles);
    wait_idle();
    expect_stalls(0);
  endtask

  task automatic run_main_reset();
    longint chunk;

    setup();
    phase("traffic with a copy in flight");
    chunk = fresh_shared(0);
    send_write(2, chunk, 0, 512 - 4 * 64);
    command_gap_percent = 30;
    mixed_stream(80, 50, 20);
    for (int i = 0; i < 300; i++)
      send_read(7, 5000 + i, 0, 8);
    free_target = 600;
    for (int i = 0; i < 40000 && !(write_bursts.size() > 0 && write_beat == 20); i++)
      @(posedge clk);
    if (write_beat != 20)
      fail("no write burst reached its twentieth beat");
    main_reset("a write burst 20 beats in");
    wait_idle();

    phase("write to the chunk whose copy the reset cut");
    send_write(2, chunk, 0, 512 - 4 * 8);
    wait_idle();

    phase("pieces and records waiting, with copy data on R");
    command_gap_percent = 0;
    log_hold = 1;
    send_write(2, fresh_shared(4), 0, 512 - 4 * 64);
    for (int i = 0; i < 4; i++)
      send_write(2, fresh_shared(i), 0, 512);
    wait_stream();
    be_hold = 1;
    for (int i = 0; i < 30; i++)
      send_read(7, 6000 + i, 0, 8);
    wait_cycles(30);
    if (!be_valid || !log_valid || !cmd_valid)
      fail("case not reached: be_, log_ and cmd_ not all waiting");
    free_target = 600;

    // assert the reset just after the edge that takes an R beat
    for (int i = 0; i < 2000 && !(axi_rvalid && axi_rready); i++)
      @(negedge clk);
    if (!(axi_rvalid && axi_rready))
      fail("case not reached: no R beat taken with the copy running");
    fork
      main_reset("valid high on be_, log_, cmd_ and fl_, an R beat just taken");
      begin
        wait (!rst_n);
        be_hold = 0;
        log_hold = 0;
      end
    join
    wait_idle();

    phase("copy after the reset that cut an R beat");
    send_write(2, fresh_shared(5), 0, 512 - 4 * 16);
    send_write(2, fresh_shared(6), 6, 506);
    wait_idle();

    main_reset("after an ENABLE write that spanned a short main reset", 1);
    wait_idle();
    send_write(2, fresh_shared(7), 0, 512 - 4 * 16);
    wait_idle();

    for (int on_edge = 1; on_edge >= 0; on_edge--)
      reset_at_instant(on_edge);
    wait_idle();
    bridge_reset_phases();
    finish_test();
  endtask

  // R11 and the register map
  bit traffic_on = 0;

  task automatic background_traffic();
    while (traffic_on) begin
      if (command_queue.size() < 4) begin
        int pick = model.range(0, 99);
        stream_command(pick < 50 ? READ : pick < 80 ? OWNED_WRITE : WHOLE_REDIRECT);
      end
      @(posedge clk);
    end
  endtask

  task automatic run_apb_reset();
    logic [31:0] data;
    logic [31:0] pattern;
    bit error;
    logic [11:0] unmapped[11] = '{12'h034, 12'h038, 12'h03C, 12'h068, 12'h06C, 12'h07C, 12'h088, 12'h0FC, 12'h100, 12'h800,
                                  12'hFFC};

    setup();
    phase("register map");
    reg_expect(REG_ID + 1, BLOCK_ID);
    reg_expect(REG_ID + 3, BLOCK_ID);
    reg_write(REG_ID, 0);
    reg_expect(REG_ID, BLOCK_ID);
    reg_read(REG_CONFIG, data);
    reg_write(REG_CONFIG, 0);
    reg_expect(REG_CONFIG, data);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_write(REG_FL_LEVEL, 32'hFFFF_FFFF);
    reg_write(REG_COPY_ERR, 32'hFFFF_FFFF);
    reg_expect(REG_COPY_ERR, 0);
    reg_write(REG_GT_INDEX, 32'hFFFF_FFFF);
    reg_expect(REG_GT_INDEX, 32'hFF);
    reg_write(REG_BM_ADDR, 32'hFFFF_FFFF);
    reg_expect(REG_BM_ADDR, 32'h7FF);
    reg_write(REG_FILL_FIRST, 32'hFFFF_FFFF);
    reg_expect(REG_FILL_FIRST, 32'h3FFFF);
    reg_write(REG_FILL_COUNT, 32'hFFFF_FFFF);
    reg_expect(REG_FILL_COUNT, 32'h7FFFF);
    for (int i = 0; i < 4; i++) begin
      pattern = model.rand32();
      reg_write(REG_BM_DATA0 + 4 * i, pattern);
      reg_expect(REG_BM_DATA0 + 4 * i, pattern);
    end
    for (int i = 0; i < 2; i++) begin
      pattern = model.rand32();
      reg_write(REG_GT_DATA_LO + 4 * i, pattern);
      reg_expect(REG_GT_DATA_LO + 4 * i, pattern);
    end
    reg_write(REG_CTRL, 32'hFFFF_FFFF);
    reg_expect(REG_CTRL, 32'h3);
    reg_expect(REG_STATUS, 32'h0, 32'h1);
    reg_write(REG_CTRL, 32'h1);
    reg_expect(REG_CTRL, 32'h1);
    foreach (unmapped[i]) begin
      apb_start();
      apb_access(0, unmapped[i], 0, data, error);
      if (!error || data !== 0)
        fail($sformatf("read of unmapped %h gave %h, pslverr %b", unmapped[i], data, error));
      apb_start();
      apb_access(1, unmapped[i], 32'hFFFF_FFFF, data, error);
      if (!error)
        fail($sformatf("write of unmapped %h without pslverr", unmapped[i]));
    end

    phase("counters clear on write");
    mixed_stream(200, 50, 30);
    send(4'd5, 1, 0, 8);
    wait_idle();
    check_counters();
    reg_write(REG_CNT_DECISIONS, 32'hFFFF_FFFF);
    reg_write(REG_CNT_REDIRECTS, 0);
    reg_write(REG_CNT_COPIES, 0);
    reg_write(REG_CNT_ERRORS, 1);
    reg_write(REG_CNT_STALLS, 0);
    model.decisions = 0;
    model.redirects = 0;
    model.copies = 0;
    model.error_pieces = 0;
    check_counters();
    reg_expect(REG_CNT_STALLS, 0);

    phase("R11 APB reset during accesses, with traffic running");
    command_gap_percent = 20;
    traffic_on = 1;
    fork
      background_traffic();
    join_none
    for (int round = 0; round < 12; round++) begin
      bit write = round % 3 == 1;
      bit indirect = round % 3 == 2;
      if (indirect) begin
        be_hold = 1;
        wait_cycles(20);
      end
      fork
        begin
          apb_start();
          if (indirect)
            apb_access(1, REG_BM_CMD, 32'h1, data, error);
          else
            apb_access(write, write ? REG_GT_DATA_HI : REG_STATUS, 32'h0BAD_0BAD, data, error);
        end
      join_none
      @(posedge pclk);
      move_presetn(0, 1.0 + 1.7 * (round / 3));
      repeat (2 + round % 2)
        @(posedge pclk);
      move_presetn(1, 3.0);
      pattern = model.rand32();
      apb_access(1, REG_GT_DATA_HI, pattern, data, error);
      if (error)
        fail("first APB write after the APB reset ended with pslverr");
      reg_expect(REG_GT_DATA_HI, pattern);
      if (indirect) begin
        be_hold = 0;
        poll(REG_STATUS, 32'h8, 32'h0);
      end
    end
    traffic_on = 0;
    wait_idle();

    apb_reset_in_drain();
    finish_test();
  endtask

  // presetn falls as a drain starts after a stall of 16 cycles, cutting an access, and stays low for five pclk
  // periods, longer than the drain. The drain and the command path must go on as without it.
  task automatic apb_reset_in_drain();
    string why = "APB reset alone in a log drain";
    int unsigned base_records = records_taken;
    int unsigned base_redirects = model.redirects;
    int stall = 16;
    longint release_edge;
    longint presetn_rise;
    logic [31:0] data;
    logic [31:0] pattern;
    bit error;
    bit cut;
    int records;

    phase(why);
    command_gap_percent = 0;
    start_redirect_stream(800);
    arm_log_pattern(1, ~64'd0 << stall);
    fork
      begin
        apb_start();
        apb_access(0, REG_LOG_LEVEL, 0, data, error);
      end
    join_none
    wait_cycles(stall + 2);
    release_edge = log_low_edges[$] + 1;
    move_presetn(0, period_ns * 1.4);
    #0.01;
    cut = apb_psel === 1;
    repeat (5)
      @(posedge pclk);
    move_presetn(1, 3.0);
    presetn_rise = cycle;
    if (!cut)
      fail($sformatf("%s: case not reached: no APB access in progress when presetn fell", why));

    // first access after the APB reset
    pattern = model.rand32();
    apb_access(1, REG_GT_DATA_HI, pattern, data, error);
    if (error)
      fail($sformatf("%s: first APB write after the APB reset ended with pslverr", why));
    reg_expect(REG_GT_DATA_HI, pattern);

    while (cycle < release_edge + log_window)
      @(posedge clk);
    check_drain(stall, release_edge, why);
    records = edges_between(record_edges, release_edge, release_edge + log_window - 1);
    $display("test %s: %s: presetn low from cycle %0d to %0d, %0d records in %0d cycles", test, why, release_edge + 2,
             presetn_rise, records, log_window);
    if (drain_end_seen < 0 || drain_end_seen >= presetn_rise)
      fail($sformatf("%s: case not reached: the drain did not end before presetn rose at cycle %0d", why, presetn_rise));
    else if (edges_between(piece_edges, drain_end_seen, presetn_rise) == 0)
      fail($sformatf("%s: no piece taken on be_ from the end of the drain at cycle %0d to the end of the APB reset at cycle %0d",
                     why, drain_end_seen, presetn_rise));
    if (per_edge(records, log_window) < drain_records_min)
      fail($sformatf("%s: %0.4f records per cycle in the window, below %0.4f", why, per_edge(records, log_window),
                     drain_records_min));
    end_redirect_stream(base_records, base_redirects);
  endtask

  // R13: random traffic with back-pressure on every port
  bit shadow[int];

  function automatic bit will_own(int volume, longint chunk);
    int index = (volume_base[volume] + chunk) & 32'h3FFFF;
    return shadow.exists(index) ? shadow[index] : model.bitmap[index];
  endfunction

  function automatic void random_command(longint pools[8][$]);
    int pick = model.range(0, 99);
    int volume;
    longint chunk;
    int offset;
    int length;
    if (pick < 4) begin
      send(model.chance(50) ? 4'(model.range(2, 15)) : 4'(model.range(0, 1)), model.range(0, 7), model.range(0, 3000) * 512,
           model.chance(50) ? 0 : model.range(1, 600));
      return;
    end
    volume = pick < 40 ? (model.chance(50) ? 1 : 2) : pick < 55 ? 5 : pick < 65 ? 6 : pick < 75 ? 3 : pick < 82 ? 7 : 2;
    chunk = pools[volume][model.range(0, pools[volume].size() - 1)];
    if (volume == 7 || volume == 3 || model.chance(40)) begin
      offset = model.range(0, 511);
      length = model.chance(20) ? model.range(1, 1100) : model.range(1, 512 - offset);
      if (chunk * 512 + offset + length > volume_size[volume] * 512 + 600)
        length = 8;
      send(OPCODE_READ, volume, chunk * 512 + offset, length);
      return;
    end
    if (!will_own(volume, chunk))
      case (model.range(0, 2))
        0: begin
          offset = 0;
          length = model.range(480, 512);
        end
        1: begin
          offset = model.range(1, 32);
          length = 512 - offset;
        end
        default: begin
          offset = 0;
          length = 512;
        end
      endcase
    else begin
      offset = model.range(0, 511);
      length = model.range(1, 512 - offset);
    end
    shadow[(volume_base[volume] + chunk) & 32'h3FFFF] = 1;
    send(OPCODE_WRITE, volume, chunk * 512 + offset, length);
  endfunction

  task automatic background_reads();
    logic [31:0] data;
    while (traffic_on) begin
      reg_read(REG_FL_LEVEL, data);
      if (data[9:0] > 512)
        fail($sformatf("FL_LEVEL reads %0d", data[9:0]));
      reg_read(REG_SB_LEVEL, data);
      if (data[6:0] > depth)
        fail($sformatf("SB_LEVEL reads %0d", data[6:0]));
      reg_read(REG_LOG_LEVEL, data);
      if (data[8:0] > depth)
        fail($sformatf("LOG_LEVEL reads %0d", data[8:0]));
      reg_read(REG_COPY_STATE, data);
      if (data[3:0] > 4)
        fail($sformatf("COPY_STATE reads %h", data));
      reg_read(REG_STATUS, data);
      check_word(3, 10);
      repeat (20)
        @(posedge pclk);
    end
  endtask

  task automatic run_random();
    longint pools[8][$];
    int count = 500;

    setup();
    phase("random traffic with back-pressure on every port");
    be_ready_percent = 60 + 10 * (seed % 3);
    log_ready_percent = 50 + 15 * (seed % 3);
    ar_ready_percent = 70;
    aw_ready_percent = 75;
    w_ready_percent = 80 + 5 * (seed % 3);
    r_gap_percent = 20;
    b_delay_max = 8;
    free_gap_percent = 20;
    command_gap_percent = 15;
    exokay = 1;
    if (seed % 3 == 0)
      free_target = 6;
    for (int volume = 0; volume < 8; volume++)
      for (int i = 0; i < 24; i++)
        pools[volume].push_back(volume == 2 ? 7100 + 3 * i : volume == 7 ? model.range(0, 200000)
                                : model.range(0, volume_size[volume] > 0 ? volume_size[volume] - 1 : 0));
    traffic_on = 1;
    fork
      background_reads();
    join_none
    for (int batch = 0; batch < count / 250; batch++) begin
      for (int i = 0; i < 250; i++)
        random_command(pools);
      while (command_queue.size() > 0)
        @(posedge clk);
      phase($sformatf("snapshot of volumes 2 and 5 after batch %0d", batch));
      fill(volume_base[2] + 7100, 80, 0);
      fill(volume_base[5], volume_size[5], 0);
      for (int i = 0; i < 80; i++)
        shadow[volume_base[2] + 7100 + i] = 0;
      for (int i = 0; i < volume_size[5]; i++)
        shadow[volume_base[5] + i] = 0;
    end
    traffic_on = 0;
    be_ready_percent = 100;
    log_ready_percent = 100;
    wait_idle();
    check_words(volume_base[2] + 7100, 80);
    finish_test();
  endtask

  // free-list words and commands in the order the ports took them
  int unsigned word_serial[bit [28:0]];
  int unsigned command_serial[bit [15:0]];
  int unsigned words_seen = 0;
  int unsigned commands_seen = 0;
  bit order_trace = 0;
  int unsigned order_command[$];
  int unsigned order_word[$];
  int unsigned order_tag[$];
  longint order_cycle[$];

  always @(posedge clk) begin
    settle_rst_n();
    if (fl_valid && fl_ready)
      word_serial[fl_data[28:0]] = words_seen++;
    if (cmd_valid && cmd_ready)
      command_serial[cmd_data[CMD_TAG_MSB:CMD_TAG_LSB]] = commands_seen++;
    if (order_trace && be_valid && be_ready && be_data[PIECE_REDIRECT]) begin
      if (!word_serial.exists(be_data[37:9]))
        fail($sformatf("redirect of tag %0d took new chunk %h, which was never pushed", be_data[CMD_TAG_MSB:CMD_TAG_LSB],
                       be_data[37:9]));
      order_command.push_back(command_serial[be_data[CMD_TAG_MSB:CMD_TAG_LSB]]);
      order_word.push_back(word_serial[be_data[37:9]]);
      order_tag.push_back(be_data[CMD_TAG_MSB:CMD_TAG_LSB]);
      order_cycle.push_back(cycle);
    end
  end

  // log drain and fill

  always @(posedge clk) begin
    settle_rst_n();
    if (log_trace) begin
      if (log_valid && log_ready)
        record_edges.push_back(cycle);
      if (be_valid && be_ready)
        piece_edges.push_back(cycle);
      if (!log_ready)
        log_low_edges.push_back(cycle);
      if (model.free_level() < free_low)
        free_low = model.free_level();
      if (model.live.size() > live_peak)
        live_peak = model.live.size();
    end
  end

  function automatic int edges_between(longint edges[$], longint first, longint last);
    int count = 0;
    foreach (edges[i])
      if (edges[i] >= first && edges[i] <= last)
        count++;
    return count;
  endfunction

  function automatic real per_edge(int count, int edges);
    return real'(count) / real'(edges);
  endfunction

  // first edge from first up to last at which a transfer is taken (taken = 1) or not taken (taken = 0), or -1
  function automatic longint first_edge(longint edges[$], longint first, longint last, bit taken);
    for (longint edge_cycle = first; edge_cycle <= last; edge_cycle++)
      if ((edges_between(edges, edge_cycle, edge_cycle) > 0) == taken)
        return edge_cycle;
    return -1;
  endfunction

  // A stall shorter than the head starts no drain, because the record on log_ leaves a place for each stalled
  // cycle: a record and a piece are taken at every edge of the window.
  task automatic check_no_drain(int stall, longint release_edge, int records, int pieces);
    if (records != log_window || pieces != log_window)
      fail($sformatf("stall %0d cycles: %0d records and %0d pieces in the %0d cycles from cycle %0d, expected one of each at every edge",
                     stall, records, pieces, log_window, release_edge));
  endtask

  task automatic check_drain(int stall, longint release_edge, string label = "");
    string what = label == "" ? $sformatf("stall %0d cycles", stall) : label;
    longint last = release_edge + log_window - 1;
    longint drain_start = release_edge + 2;
    longint gap_start;
    longint resume;
    longint drain_end;
    int late_pieces;
    int owed;

    // find the drain's run of records
    gap_start = first_edge(record_edges, release_edge, last, 0);
    resume = gap_start < 0 ? -1 : first_edge(record_edges, gap_start, last, 1);
    drain_end = resume < 0 ? -1 : first_edge(record_edges, resume, last, 0);
    drain_end_seen = drain_end;
    if (drain_end < 0) begin
      fail($sformatf("%s: no drain found in the %0d cycles from cycle %0d", what, log_window, release_edge));
      return;
    end
    $display("test %s: %s: drain from cycle %0d, records at every edge from cycle %0d to %0d",
             test, what, drain_start, resume, drain_end - 1);

    // check that admission is held while the memory drains
    late_pieces = edges_between(piece_edges, drain_start + ADMITTED_CYCLES, drain_end - HEAD_RECORDS);
    if (late_pieces > 0)
      fail($sformatf("%s: %0d pieces taken on be_ from cycle %0d to %0d, after the drain started at cycle %0d and before the log memory was empty",
                     what, late_pieces, drain_start + ADMITTED_CYCLES, drain_end - HEAD_RECORDS, drain_start));

    // check that the records leave at every edge until the log is empty
    owed = edges_between(piece_edges, 0, drain_end - 1) - edges_between(record_edges, 0, drain_end - 1);
    if (owed != 0)
      fail($sformatf("%s: no record taken at cycle %0d with log_ready high, while %0d records were owed",
                     what, drain_end, owed));
  endtask

  // Queue whole-chunk redirects to fresh chunks in changing banks, and wait until a record has left at each of
  // the last 64 edges, which shows a push in every cycle.
  task automatic start_redirect_stream(int commands);
    int unsigned base = records_taken;
    int waited = 0;
    record_edges.delete();
    piece_edges.delete();
    log_low_edges.delete();
    free_low = model.free_level();
    live_peak = 0;
    log_trace = 1;
    last_bank = -1;
    for (int i = 0; i < commands; i++)
      stream_command(WHOLE_REDIRECT);
    while (records_taken - base < 100 && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (edges_between(record_edges, cycle - 64, cycle - 1) != 64)
      fail($sformatf("case not reached: %0d records in the 64 cycles before the stall, expected 64",
                     edges_between(record_edges, cycle - 64, cycle - 1)));
  endtask

  // Let the rest of the stream leave, then check that every redirect of the case gave exactly one record.
  task automatic end_redirect_stream(int unsigned base_records, int unsigned base_redirects);
    if (command_queue.size() == 0)
      fail("redirects ran out before the end of the window");
    if (free_low == 0)
      fail("the free list ran empty during the case");
    wait_idle();
    log_trace = 0;
    if (records_taken - base_records != model.redirects - base_redirects)
      fail($sformatf("%0d records for %0d redirects", records_taken - base_records, model.redirects - base_redirects));
  endtask

  // The window starts at the first edge after the stall at which log_ready is high and spans log_window edges.
  task automatic log_drain_case(int stall, output real records_rate, output real decisions_rate);
    int unsigned base_records = records_taken;
    int unsigned base_redirects = model.redirects;
    longint release_edge;
    int records;
    int pieces;

    phase($sformatf("log_ready low %0d cycles under a redirect in every cycle", stall));
    start_redirect_stream(800);
    arm_log_pattern(1, ~64'd0 << stall);
    wait_cycles(stall + 2);
    release_edge = log_low_edges.size() > 0 ? log_low_edges[$] + 1 : cycle;
    while (cycle < release_edge + log_window)
      @(posedge clk);
    if (log_low_edges.size() != stall || log_low_edges[$] - log_low_edges[0] != stall - 1)
      fail($sformatf("log_ready low at %0d edges, expected %0d in a row", log_low_edges.size(), stall));
    records = edges_between(record_edges, release_edge, release_edge + log_window - 1);
    pieces = edges_between(piece_edges, release_edge, release_edge + log_window - 1);
    records_rate = per_edge(records, log_window);
    decisions_rate = per_edge(pieces, log_window);
    $display("test %s: stall %0d cycles: %0d records and %0d decisions in %0d cycles from cycle %0d, up to %0d live entries",
             test, stall, records, pieces, log_window, release_edge, live_peak);
    if (stall < HEAD_RECORDS)
      check_no_drain(stall, release_edge, records, pieces);
    else
      check_drain(stall, release_edge);
    if (records_rate < drain_records_min)
      fail($sformatf("stall %0d cycles: %0.4f records per cycle in the window, below %0.4f", stall, records_rate,
                     drain_records_min));
    end_redirect_stream(base_records, base_redirects);
  endtask

  // log_ready is held low for 320 edges, long enough for every scoreboard entry to hold a record in the log, and
  // then released. The held window is the last 256 held edges, and the release window starts at the first edge
  // after them, at which log_ready is high.
  task automatic log_fill_case(output real held_decisions, output real release_records, output real release_decisions);
    int unsigned base_records = records_taken;
    int unsigned base_redirects = model.redirects;
    longint first_low;
    longint release_edge;
    int held_pieces;
    int records;
    int pieces;
    logic [31:0] data;

    phase("log_ready held low under a redirect in every cycle");
    start_redirect_stream(800);
    log_hold = 1;
    wait (log_low_edges.size() > 0);
    first_low = log_low_edges[0];
    wait_cycles(64);
    reg_read(REG_LOG_LEVEL, data);
    $display("test %s: LOG_LEVEL reads %0d with log_ready held low, scoreboard depth %0d", test, data[8:0], depth);
    if (data[8:0] != depth)
      fail($sformatf("LOG_LEVEL reads %0d with log_ready held low, expected %0d", data[8:0], depth));
    reg_read(REG_SB_LEVEL, data);
    if (data[6:0] != depth)
      fail($sformatf("SB_LEVEL reads %0d with log_ready held low, expected %0d", data[6:0], depth));
    while (log_low_edges.size() < 320)
      @(posedge clk);
    log_hold = 0;
    wait_cycles(2);
    release_edge = log_low_edges[$] + 1;
    while (cycle < release_edge + log_window)
      @(posedge clk);
    if (log_low_edges.size() != release_edge - first_low || release_edge - first_low < 320)
      fail($sformatf("log_ready low at %0d edges from cycle %0d to %0d, expected at least 320 in a row",
                     log_low_edges.size(), first_low, release_edge - 1));
    held_pieces = edges_between(piece_edges, release_edge - 256, release_edge - 1);
    records = edges_between(record_edges, release_edge, release_edge + log_window - 1);
    pieces = edges_between(piece_edges, release_edge, release_edge + log_window - 1);
    held_decisions = per_edge(held_pieces, 256);
    release_records = per_edge(records, log_window);
    release_decisions = per_edge(pieces, log_window);
    $display("test %s: log_ready low from cycle %0d to %0d: %0d decisions in the last 256 cycles, up to %0d live entries",
             test, first_low, release_edge - 1, held_pieces, live_peak);
    $display("test %s: released at cycle %0d: %0d records and %0d decisions in %0d cycles", test, release_edge, records,
             pieces, log_window);
    end_redirect_stream(base_records, base_redirects);
  endtask

  // log_ready is high at every period-th edge from the first edge of the case. The window starts 64 edges later,
  // when every scoreboard entry holds a record, and spans log_window edges.
  task automatic slow_log_case(int period, output real records_rate, output real decisions_rate);
    string counts[5] = '{"zero", "one", "two", "three", "four"};
    int unsigned base_records = records_taken;
    int unsigned base_redirects = model.redirects;
    longint first_low;
    int records;
    int pieces;

    phase($sformatf("log_ready high one cycle in %s under a redirect in every cycle", counts[period]));
    start_redirect_stream(800);
    log_ready_period = period;
    wait (log_low_edges.size() > 0);
    first_low = log_low_edges[0];
    while (cycle < first_low + 64 + log_window)
      @(posedge clk);
    records = edges_between(record_edges, first_low + 64, first_low + 63 + log_window);
    pieces = edges_between(piece_edges, first_low + 64, first_low + 63 + log_window);
    records_rate = per_edge(records, log_window);
    decisions_rate = per_edge(pieces, log_window);
    $display("test %s: log_ready high one cycle in %s from cycle %0d: %0d records and %0d decisions in %0d cycles from cycle %0d, up to %0d live entries",
             test, counts[period], first_low, records, pieces, log_window, first_low + 64, live_peak);
    log_ready_period = 0;
    end_redirect_stream(base_records, base_redirects);
  endtask

  // A log_ready stall under a stream of whole-chunk redirects fills the scoreboard, and redirects then wait for
  // entries that the log frees about one every two cycles. Released redirects alternate with new ones, so a
  // redirect that holds a wait place defers at edge 4 while a released one with its reservation is at edge 3, and
  // the write two pieces behind it can reach edge 2 just as enough entries are free again. Every redirect must
  // still take its free-list word in the order its command arrived, because none of them waits on its chunk. A read to another volume every period
  // commands moves the writes against the releases.
  task automatic passing_case(int stall, int period, int offset, output int inversions, output int unsigned stalls);
    int unsigned records_base = records_taken;
    int unsigned redirects_base = model.redirects;
    logic [31:0] data;

    reg_read(REG_CNT_STALLS, data);
    stalls_seen = data;
    order_command.delete();
    order_word.delete();
    order_tag.delete();
    order_cycle.delete();
    order_trace = 1;
    last_bank = -1;
    for (int i = 0; i < 160; i++)
      stream_command(i % period == offset ? READ : WHOLE_REDIRECT);
    for (int i = 0; i < 2000 && records_taken - records_base < 40; i++)
      @(posedge clk);
    arm_log_pattern(1, ~64'd0 << stall);
    wait_idle();
    order_trace = 0;
    reg_read(REG_CNT_STALLS, data);
    stalls = data - stalls_seen;
    stalls_seen = data;
    if (records_taken - records_base != model.redirects - redirects_base)
      fail($sformatf("%0d records for %0d redirects", records_taken - records_base, model.redirects - redirects_base));

    // count pairs of redirects whose words went out against the order of their commands
    inversions = 0;
    foreach (order_command[i])
      for (int j = 0; j < order_command.size(); j++)
        if (order_command[i] < order_command[j] && order_word[i] > order_word[j]) begin
          if (inversions == 0)
            fail($sformatf("read every %0d commands from %0d: redirect of tag %0d, left at cycle %0d with free-list word %0d, was passed by the younger redirect of tag %0d, left at cycle %0d with word %0d",
                           period, offset, order_tag[i], order_cycle[i], order_word[i], order_tag[j], order_cycle[j],
                           order_word[j]));
          inversions++;
        end
  endtask

  // clear the bits that the redirects of volume 2 set, so that its chunks are shared again
  task automatic share_volume_again();
    wait_idle();
    fill(volume_base[2], shared_limit, 0);
    shared_used.delete();
    foreach (shared_cursor[b])
      shared_cursor[b] = 0;
  endtask

  task automatic run_passing_cases();
    int alignments = 0;
    int passed = 0;
    int waited = 0;
    int inversions;
    int unsigned pieces_waited;
    bit cursor_high = 0;

    phase("younger writes against redirects that wait behind a released one");
    share_volume_again();
    for (int period = 7; period <= 14; period++)
      for (int offset = 0; offset < period; offset++) begin
        foreach (shared_cursor[b])
          if (shared_cursor[b] * 8 > shared_limit - 400)
            cursor_high = 1;
        if (cursor_high)
          share_volume_again();
        cursor_high = 0;
        passing_case(6, period, offset, inversions, pieces_waited);
        alignments++;
        waited += pieces_waited > 0;
        passed += inversions > 0;
      end
    $display("test %s: case reached: %0d of %0d alignments put redirects into the wait queue with writes behind them",
             test, waited, alignments);
    $display("test %s: case reached: %0d alignments where a write passed a waiting redirect", test, passed);
    if (waited == 0)
      fail("case not reached: no redirect waited in any alignment");
  endtask

  // A main reset falls between edges in the middle of a drain after a stall of 16 cycles, while the memory is
  // read at every edge. A command, a free-list word, log_ready and an APB access wait for the first cycle after it.
  task automatic main_reset_in_drain();
    string why = "main reset in a log drain";
    int stall = 16;
    longint release_edge;
    longint drain_start;
    int owed;
    logic [31:0] data;
    bit error;
    int apb_cycles;

    phase(why);
    repeat (5)
      @(posedge pclk);
    timed_access(0, REG_LOG_LEVEL, 0, data, error, apb_cycles);
    start_redirect_stream(800);
    arm_log_pattern(1, ~64'd0 << stall);
    wait_cycles(stall + 2);
    release_edge = log_low_edges[$] + 1;
    drain_start = release_edge + 2;
    while (cycle < drain_start + 15)
      @(posedge clk);
    owed = edges_between(piece_edges, 0, cycle - 1) - edges_between(record_edges, 0, cycle - 1);
    $display("test %s: %s: drain from cycle %0d, rst_n falls after edge %0d with %0d records owed", test, why, drain_start,
             cycle, owed);
    if (edges_between(record_edges, release_edge, release_edge + 1) != 2 || owed < HEAD_RECORDS + 4)
      fail($sformatf("%s: case not reached: %0d records owed in cycle %0d, the log memory may be empty", why, owed, cycle));
    log_trace = 0;
    move_rst_n(0, period_ns * 0.3);
    after_main_reset(why, apb_cycles);
    wait_idle();
    expect_stalls(0);
  endtask

  // R29: drain after log_ready stalls, a log that fills and slow log consumers
  task automatic run_log_drain();
    int stalls[4] = '{2, 4, 8, 16};
    real records_rate;
    real decisions_rate;
    real lowest = 1.0;
    real held_decisions;
    int consumer_periods[2] = '{2, 3};
    string consumer_figures[2] = '{"half_rate_log_records_per_cycle", "third_rate_log_records_per_cycle"};

    setup();
    foreach (stalls[s]) begin
      log_drain_case(stalls[s], records_rate, decisions_rate);
      if (records_rate < lowest)
        lowest = records_rate;
    end
    $display("FIGURE log_drain_records_per_cycle %0.4f", lowest);

    log_fill_case(held_decisions, records_rate, decisions_rate);
    $display("FIGURE log_full_decisions_per_cycle %0.4f", held_decisions);
    $display("FIGURE log_full_release_records_per_cycle %0.4f", records_rate);
    $display("FIGURE log_full_release_decisions_per_cycle %0.4f", decisions_rate);

    slow_log_case(4, records_rate, decisions_rate);
    $display("FIGURE slow_log_decisions_per_cycle %0.4f", decisions_rate);

    // Clear the shared chunks first, so that the two streams below find fresh chunks in every bank. Eight
    // streams of 800 redirects would take about 800 of the 875 chunks in each bank.
    share_volume_again();
    foreach (consumer_periods[c]) begin
      slow_log_case(consumer_periods[c], records_rate, decisions_rate);
      $display("FIGURE %s %0.4f", consumer_figures[c], records_rate);
      if (records_rate < 0.9 / consumer_periods[c])
        fail($sformatf("log_ready high one cycle in %0d: %0.4f records per cycle, below %0.4f (90%% of the consumer rate %0.4f)",
                       consumer_periods[c], records_rate, 0.9 / consumer_periods[c], 1.0 / consumer_periods[c]));
    end

    main_reset_in_drain();
    run_passing_cases();
    finish_test();
  endtask

  // Main resets that meet an APB access, and the first access after a main reset

  string bridge_phase = "both";
  string bridge_kind_name[3] = '{"read of ID", "write of FILL_FIRST", "write of CTRL.ENABLE"};
  logic [11:0] bridge_address[3] = '{REG_ID, REG_FILL_FIRST, REG_CTRL};
  logic [31:0] bridge_value[3] = '{32'h0, 32'h0002_A5A5, 32'h1};
  logic [31:0] bridge_mask[3] = '{32'hFFFF_FFFF, 32'h0003_FFFF, 32'h3};
  string bridge_register[3] = '{"ID", "FILL_FIRST", "CTRL"};

  // cmd_ready seen high since the reset of a case fell
  bit ready_watch = 0;
  bit ready_seen = 0;

  always @(posedge clk) begin
    settle_rst_n();
    if (ready_watch && cmd_ready === 1)
      ready_seen = 1;
  end

  // An access from the pclk edge after five idle ones, with psel 20 ps after that edge, so that every fall below
  // stays off the pclk edges. rst_n falls fall_ns after psel and stays low 20.3 ns; with fall_ns 0 there is no reset
  // and the access is the reference. The reset must refuse the access (pslverr, no effect) unless apb_pready had
  // already risen at a pclk edge before the fall.
  task automatic reset_through_access(int kind, real fall_ns, output bit failed, output real done_ns);
    bit write = kind != 0;
    string why = $sformatf("main reset through an access, %s, rst_n falls %0.1f ns after psel, clk %0.3f ns",
                           bridge_kind_name[kind], fall_ns, period_ns);
    string problems = "";
    logic [31:0] data;
    logic [31:0] readback;
    logic [31:0] expected;
    bit error;
    bit readback_error;
    bit done;
    longint psel_ps;
    longint fall_ps;
    longint answer_ps;
    longint done_ps;

    if (fall_ns == 0)
      why = $sformatf("main reset through an access, %s, reference without a reset, clk %0.3f ns", bridge_kind_name[kind],
                      period_ns);
    repeat (5)
      @(posedge pclk);
    if (kind == 2)
      control_changing = 1;
    ready_seen = 0;
    apb_start();
    psel_ps = now_ps() + 20;
    apb_psel_delay_ns = 0.02;
    done = 0;
    fork
      begin
        apb_access(write, bridge_address[kind], bridge_value[kind], data, error);
        answer_ps = pready_low_edge_ps;
        done_ps = now_ps();
        done = 1;
      end
    join_none

    // reset, with the cmd_ready check of the bench held off for ENABLE, which ready_watch covers
    fall_ps = -1;
    if (fall_ns > 0) begin
      #(announce_rst_n(0.02 + fall_ns));
      rst_n = 0;
      fall_ps = now_ps();
      ready_watch = kind == 2;
      #0.02;
      if (kind == 2)
        control_changing = 1;
      move_rst_n(1, 20.28);
    end
    wait (done);
    apb_psel_delay_ns = 0.0;
    done_ns = (done_ps - psel_ps) / 1000.0;

    // judge the answer by the edge that registered it
    if (fall_ps < 0 || answer_ps < fall_ps) begin
      if (error)
        problems = {problems, $sformatf(" ended with pslverr at the pclk edge %0.1f ns after psel, answered %0.1f ns after psel, before any fall;",
                                        done_ns, (answer_ps - psel_ps) / 1000.0)};
      else if (!write && data !== BLOCK_ID)
        problems = {problems, $sformatf(" ended OKAY with prdata %h, expected %h;", data, BLOCK_ID)};
    end else if (!error) begin
      string read_data = "";
      if (!write)
        read_data = $sformatf(" with prdata %h", data);
      problems = {problems, $sformatf(" ended OKAY%s at the pclk edge %0.1f ns after psel, answered %0.1f ns after psel, after the fall, expected pslverr;",
                                      read_data, done_ns, (answer_ps - psel_ps) / 1000.0)};
    end

    // back to idle after the synchronizers
    wait_cycles(2);
    repeat (5)
      @(posedge pclk);
    ready_watch = 0;
    if ((cmd_ready !== 0 && !(kind == 2 && fall_ps < 0)) || be_valid !== 0 || log_valid !== 0 || axi_arvalid !== 0
        || axi_awvalid !== 0 || axi_wvalid !== 0)
      problems = {problems, $sformatf("%s high when idle after the access;", outputs_high())};
    if (ready_seen)
      problems = {problems, " cmd_ready rose after rst_n fell;"};

    // read a written register back: the written value without a reset, else the reset value
    if (write) begin
      expected = fall_ps < 0 ? bridge_value[kind] : 32'h0;
      apb_start();
      apb_access(0, bridge_address[kind], 0, readback, readback_error);
      if (readback_error)
        problems = {problems, $sformatf(" the read-back of %s ended with pslverr;", bridge_register[kind])};
      else if ((readback & bridge_mask[kind]) !== expected)
        problems = {problems, $sformatf(" %s then read %h, expected %h;", bridge_register[kind], readback, expected)};
      if (kind == 2 && readback[0] !== 0) begin
        apb_start();
        apb_access(1, REG_CTRL, 0, data, error);
      end
    end
    if (kind == 2) begin
      control = 0;
      control_cycle = cycle;
      control_changing = 0;
    end

    failed = problems != "";
    if (failed)
      fail($sformatf("%s:%s", why, problems.substr(0, problems.len() - 2)));
  endtask

  // The three kinds of access, with rst_n falling at every 0.5 ns from psel to a pclk period past the completion
  // edge of the reference.
  task automatic reset_through_accesses();
    for (int kind = 0; kind < 3; kind++) begin
      real done_ns;
      real reference_ns;
      bit failed;
      int cases = 0;
      int failures = 0;

      phase($sformatf("main reset through an access, %s", bridge_kind_name[kind]));
      reset_through_access(kind, 0.0, failed, reference_ns);
      for (int step = 1; step <= int'((reference_ns + 10.0) / 0.5); step++) begin
        reset_through_access(kind, step * 0.5, failed, done_ns);
        cases++;
        failures += failed;
      end
      $display("test %s: main reset through an access, %s: %0d cases, %0d passed, %0d failed (falls 0.5 to %0.1f ns after psel, reference completed %0.1f ns after psel)",
               test, bridge_kind_name[kind], cases, cases - failures, failures, cases * 0.5, reference_ns);
    end
  endtask

  // A reference access after five idle pclk cycles, psel offset_ns after the pclk edge E that starts it, then
  // rst_n low for 30 ns, rising lead_ns before the pclk edge E0, edges pclk periods after E, and the same access
  // with psel offset_ns after E0. With lead_ns 0 there is no reset and only the reference runs. A case whose psel
  // does not rise after the second clk edge that follows the rise of rst_n is skipped.
  task automatic first_access_after_reset(int kind, real lead_ns, real offset_ns, int edges, output int verdict,
                                          output int reference_cycles);
    bit write = kind != 0;
    string why = $sformatf("first access after a main reset, %s, rst_n rises %0.2f ns before E0, psel %0.1f ns after E0, clk %0.3f ns",
                           bridge_kind_name[kind], lead_ns, offset_ns, period_ns);
    string problems = "";
    logic [31:0] reference_value = 32'h0001_5A5A;
    logic [31:0] data;
    logic [31:0] readback;
    bit error;
    bit readback_error;
    int cycles;
    longint period_ps = rise_ps - rise_before_ps;
    longint reference_ps;
    longint edge_ps;
    longint rise_at_ps;
    longint release_ps;

    verdict = 0;
    repeat (5)
      @(posedge pclk);
    reference_ps = now_ps();

    // skip before the reference when psel would not follow the release
    edge_ps = reference_ps + edges * 10000;
    rise_at_ps = edge_ps - longint'(lead_ns * 1000.0);
    release_ps = rise_ps + ((rise_at_ps - rise_ps) / period_ps + 2) * period_ps;
    if (lead_ns > 0 && edge_ps + longint'(offset_ns * 1000.0) <= release_ps) begin
      verdict = 2;
      return;
    end

    apb_psel_delay_ns = offset_ns;
    apb_access(write, bridge_address[kind], reference_value, data, error);
    apb_psel_delay_ns = 0.0;
    reference_cycles = int'(pclk_cycle - apb_setup_edge);
    if (error || (!write && data !== BLOCK_ID))
      problems = {problems, $sformatf(" reference access ended with pslverr %b, prdata %h;", error, data)};

    if (lead_ns > 0 && now_ps() + 40000 > rise_at_ps)
      problems = {problems, $sformatf(" case not reached: the reference access ended only %0.1f ns before E0;",
                                      (edge_ps - now_ps()) / 1000.0)};
    else if (lead_ns > 0) begin
      // Reset and the access after it. The fall stays announced for 20 ps, because a fall on a clk edge must
      // let the checks of that edge settle.
      #(announce_rst_n((rise_at_ps - 30000 - now_ps()) / 1000.0));
      rst_n = 0;
      #0.02;
      move_rst_n(1, 29.98);
      #((edge_ps - now_ps()) / 1000.0);
      apb_psel_delay_ns = offset_ns;
      apb_access(write, bridge_address[kind], bridge_value[kind], data, error);
      apb_psel_delay_ns = 0.0;
      cycles = int'(pclk_cycle - apb_setup_edge);
      if (error)
        problems = {problems, " ended with pslverr;"};
      else if (!write && data !== BLOCK_ID)
        problems = {problems, $sformatf(" ended OKAY with prdata %h, expected %h;", data, BLOCK_ID)};
      if (cycles != reference_cycles)
        problems = {problems, $sformatf(" took %0d pclk cycles, the reference %0d;", cycles, reference_cycles)};
      if (write) begin
        repeat (5)
          @(posedge pclk);
        apb_start();
        apb_access(0, bridge_address[kind], 0, readback, readback_error);
        if (readback_error)
          problems = {problems, " the read-back of FILL_FIRST ended with pslverr;"};
        else if ((readback & bridge_mask[kind]) !== bridge_value[kind])
          problems = {problems, $sformatf(" FILL_FIRST then read %h, expected %h;", readback, bridge_value[kind])};
      end
    end

    if (problems != "") begin
      verdict = 1;
      fail($sformatf("%s:%s", why, problems.substr(0, problems.len() - 2)));
    end
  endtask

  // The rise of rst_n at every 250 ps through the two clk periods before E0, with psel 2 ns and 6 ns after E0, for
  // a write of FILL_FIRST and a read of ID. E0 lies a multiple of six pclk periods after the reference's own edge, so
  // that clk has the same phase at both for every period that divides 60 ns.
  task automatic first_accesses();
    real offsets[2] = '{2.0, 6.0};
    int kinds[2] = '{1, 0};
    foreach (kinds[k]) begin
      int cases = 0;
      int passed = 0;
      int skipped = 0;
      int verdict;
      int reference_cycles;
      int edges;

      phase($sformatf("first access after a main reset, %s", bridge_kind_name[kinds[k]]));
      foreach (offsets[o]) begin
        first_access_after_reset(kinds[k], 0.0, offsets[o], 0, verdict, reference_cycles);
        edges = 6 * ((reference_cycles + 8 + int'($ceil(2.0 * period_ns / 10.0))) / 6 + 1);
        for (int step = 1; step * 0.25 <= 2.0 * period_ns + 0.001; step++) begin
          first_access_after_reset(kinds[k], step * 0.25, offsets[o], edges, verdict, reference_cycles);
          cases++;
          passed += verdict == 0;
          skipped += verdict == 2;
        end
      end
      $display("test %s: first access after a main reset, %s: %0d cases, %0d passed, %0d failed, %0d skipped with psel before the release (rise 0.25 to %0.2f ns before E0, psel 2 and 6 ns after E0)",
               test, bridge_kind_name[kinds[k]], cases, passed, cases - passed - skipped, skipped,
               $floor(2.0 * period_ns / 0.25 + 0.001) * 0.25);
      if (skipped == cases)
        fail($sformatf("first access after a main reset, %s, clk %0.3f ns: case not reached: psel rose before the release in every case",
                       bridge_kind_name[kinds[k]], period_ns));
    end
  endtask

  // Sweep main resets through APB accesses and before the first access after them.
  // The main_reset run ends with these phases, and the bridge_reset run runs them alone.
  task automatic bridge_reset_phases();
    void'($value$plusargs("phase=%s", bridge_phase));
    if (bridge_phase != "both" && bridge_phase != "through_access" && bridge_phase != "first_access") begin
      fail($sformatf("unknown phase %s", bridge_phase));
      $display("BENCH FAIL");
      $finish;
    end
    model.max_errors = 1000;
    if (!$test$plusargs("watchdog="))
      watchdog_cycles = cycle + longint'(400000.0 / period_ns);
    free_auto = 0;
    phase("reset");
    reset_both();
    reg_expect(REG_ID, BLOCK_ID);
    if (bridge_phase != "first_access")
      reset_through_accesses();
    if (bridge_phase != "through_access")
      first_accesses();
  endtask

  task automatic run_bridge_reset();
    bridge_reset_phases();
    finish_test();
  endtask

  // run selection and watchdog
  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("latency=%d", read_latency));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    model = new(seed);
    void'($value$plusargs("slow=%d", model.slow_limit));
    $display("test %s: seed %0d, read latency %0d cycles", test, seed, read_latency);
    fork
      begin
        wait (cycle >= watchdog_cycles);
        fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
        $display("BENCH FAIL");
        $finish;
      end
    join_none
    case (test)
      "workload": run_workload();
      "streams": run_streams();
      "ordering": run_ordering();
      "wait_queue": run_wait_queue();
      "fill": run_fill();
      "copy_errors": run_copy_errors();
      "main_reset": run_main_reset();
      "apb_reset": run_apb_reset();
      "random": run_random();
      "log_drain": run_log_drain();
      "bridge_reset": run_bridge_reset();
      default: begin
        fail($sformatf("unknown test %s", test));
        $display("BENCH FAIL");
        $finish;
      end
    endcase
  end

endmodule
