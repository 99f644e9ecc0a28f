// Remap record log

module cow_remap_log
  import cow_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        push_valid,
  input  logic [63:0] push_data,

  output logic        log_valid,
  input  logic        log_ready,
  output logic [63:0] log_data,

  output logic        pop_taken,
  output logic [8:0]  level,
  output logic        draining
);

  localparam int HEAD_RECORDS = 3;
  localparam int ADDRESS_BITS = $clog2(LOG_WORDS);
  localparam int POINTER_BITS = ADDRESS_BITS + 1;

  logic                    pop;
  logic [8:0]              level_next;

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] stored_count;
  logic                    stored;
  logic                    read_pending;

  logic                    head_valid [HEAD_RECORDS];
  logic [63:0]             head_record [HEAD_RECORDS];
  logic                    shifted_valid [HEAD_RECORDS];
  logic [63:0]             shifted_record [HEAD_RECORDS];
  logic                    insert_here [HEAD_RECORDS];

  logic                    read_issue;
  logic                    bypass;
  logic                    to_head;
  logic                    memory_push;
  logic                    to_memory;

  logic                    incoming_valid;
  logic [63:0]             incoming_record;

  logic                    gated_clk_log;
  logic                    log_gate_enable;

  logic                    memory_ce;
  logic [ADDRESS_BITS-1:0] memory_addr;
  logic [63:0]             memory_rdata;

  // output handshake
  assign pop = head_valid[0] & log_ready;

  // gate every register while the log is empty and nothing arrives
  assign log_gate_enable = head_valid[0] | read_pending | push_valid | pop_taken | stored | ~rst_n;

  cow_clock_gate u_gate_log (
    .clk(clk),
    .enable(log_gate_enable),
    .test_enable(test_enable),
    .gated_clk(gated_clk_log)
  );

  // Count a taken record one cycle late, from pop_taken, to keep log_ready
  // out of the level adder.
  always_comb begin
    case ({push_valid, pop_taken})
      2'b10: level_next = level + 9'd1;
      2'b01: level_next = level - 9'd1;
      default: level_next = level;
    endcase
  end

  always_ff @(posedge gated_clk_log) begin
    if (!rst_n) begin
      level <= '0;
      pop_taken <= 1'b0;
    end else begin
      level <= level_next;
      pop_taken <= pop;
    end
  end

  // Let a push bypass the memory only while it holds nothing older. A push
  // always gets the memory port, because the pipeline cannot wait for it.
  // A push also takes the last head place in the cycle in which a record
  // leaves, since in a stream one place always holds the record on log_.
  // log_ready comes too late for the memory port, so the memory is written
  // then as well, but the write pointer stays and the word is never read.
  assign stored_count = write_pointer - read_pointer;
  assign stored = stored_count != '0;
  assign bypass = push_valid & !stored & !read_pending & !head_valid[HEAD_RECORDS-1];
  assign to_head = push_valid & !stored & !read_pending & (!head_valid[HEAD_RECORDS-1] | pop);
  assign to_memory = push_valid & !bypass;
  assign memory_push = push_valid & !to_head;
  assign read_issue = stored & !push_valid & !head_valid[HEAD_RECORDS - 1 - 32'(read_pending)];

  // Hold admission while the memory drains at the consumer's rate, so that
  // pushes stop and the memory is read every cycle. The hold starts in the
  // cycle after the memory held records, the head had room for a read and a
  // record was taken in that cycle and the one before, and lasts until the
  // memory is empty or the head is full with no record taken. A slow
  // consumer therefore starts no hold, and a stall ends one, so that the
  // memory absorbs the stall as before. The request is registered on the
  // free-running clock, so that it can sit beside the admission logic in the
  // middle of the block: the compare and the wire from the log's edge take
  // most of a cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      draining <= 1'b0;
    end else begin
      draining <= stored & ((draining & !(head_valid[HEAD_RECORDS - 1] & !pop))
        | (!head_valid[HEAD_RECORDS - 1 - 32'(read_pending)] & pop & pop_taken));
    end
  end

  // memory pointers
  always_ff @(posedge gated_clk_log) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      read_pending <= 1'b0;
    end else begin
      if (memory_push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (read_issue) begin
        read_pointer <= read_pointer + 1'b1;
      end
      read_pending <= read_issue;
    end
  end

  // record memory
  assign memory_ce = to_memory | read_issue;
  assign memory_addr = to_memory ? write_pointer[ADDRESS_BITS-1:0] : read_pointer[ADDRESS_BITS-1:0];

  cow_sram_128x64 u_memory (
    .clk   (clk),
    .test_enable (test_enable),
    .clock_enable (memory_ce),
    .ce    (memory_ce),
    .we    (to_memory),
    .addr  (memory_addr),
    .wdata (push_data),
    .rdata (memory_rdata)
  );

  // head records
  assign incoming_valid = read_pending | to_head;
  assign incoming_record = read_pending ? memory_rdata : push_data;

  always_comb begin
    for (int i = 0; i < HEAD_RECORDS; i++) begin
      if (!pop) begin
        shifted_valid[i] = head_valid[i];
        shifted_record[i] = head_record[i];
      end else if (i < HEAD_RECORDS - 1) begin
        shifted_valid[i] = head_valid[i+1];
        shifted_record[i] = head_record[i+1];
      end else begin
        shifted_valid[i] = 1'b0;
        shifted_record[i] = head_record[i];
      end
    end
  end

  // append after the last valid record
  always_comb begin
    for (int i = 0; i < HEAD_RECORDS; i++) begin
      if (i == 0) begin
        insert_here[i] = incoming_valid & !shifted_valid[i];
      end else begin
        insert_here[i] = incoming_valid & !shifted_valid[i] & shifted_valid[i-1];
      end
    end
  end

  always_ff @(posedge gated_clk_log) begin
    if (!rst_n) begin
      for (int i = 0; i < HEAD_RECORDS; i++) begin
        head_valid[i] <= 1'b0;
      end
    end else begin
      for (int i = 0; i < HEAD_RECORDS; i++) begin
        head_valid[i] <= shifted_valid[i] | insert_here[i];
      end
    end
  end

  always_ff @(posedge gated_clk_log) begin
    for (int i = 0; i < HEAD_RECORDS; i++) begin
      if (insert_here[i]) begin
        head_record[i] <= incoming_record;
      end else begin
        head_record[i] <= shifted_record[i];
      end
    end
  end

  assign log_valid = head_valid[0];
  assign log_data = head_record[0];

  // invariants
  logic [8:0] records_held;
  always_comb begin
    records_held = 9'(stored_count) + 9'(read_pending) + 9'(pop_taken);
    for (int i = 0; i < HEAD_RECORDS; i++) begin
      records_held = records_held + 9'(head_valid[i]);
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) to_memory |-> stored_count < POINTER_BITS'(LOG_WORDS));
  assert property (@(posedge clk) disable iff (!rst_n) level == records_held);
  assert property (@(posedge clk) disable iff (!rst_n) log_valid && !log_ready |=> log_valid && $stable(log_data));

endmodule
