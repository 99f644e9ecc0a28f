// Range scoreboard and wait queue

module cow_scoreboard
  import cow_pkg::*;
#(
  parameter int DEPTH = 32
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  // piece at edge 1
  input  logic s1_valid,
  input  logic [VOLUME_BITS-1:0] s1_volume,
  input  logic [CHUNK_BITS-1:0] s1_chunk,
  input  logic s1_chunk_high,
  output logic s1_advance,

  // piece at edge 2
  input  logic s2_valid,
  input  logic s2_write,
  input  logic [BUNDLE_BITS-1:0] s2_bundle,
  output logic s2_leave,

  // pieces at edges 3 to 5
  input  logic s3_valid,
  input  logic s3_write,
  input  logic s3_reserved,
  input  logic s3_holds_place,
  input  logic [BUNDLE_BITS-1:0] s3_bundle,
  input  logic s3_read,
  input  logic [2:0] s3_bank,
  input  logic s4_valid,
  input  logic s4_potential,
  input  logic s4_reserved,
  input  logic s4_holds_place,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [BUNDLE_BITS-1:0] s4_bundle,
  // verilator lint_on UNUSEDSIGNAL
  input  logic s5_valid,
  input  logic [2:0] out_count,

  // read slot, edge 3
  output logic read_slot_valid,
  output logic read_slot_write,
  output logic read_slot_reserved,
  output logic read_slot_holds_place,
  output logic [BUNDLE_BITS-1:0] read_slot_bundle,

  // decision at edge 5
  output logic take_allowed,
  output logic [ENTRY_BITS-1:0] insert_entry,
  input  logic insert_valid,
  input  logic [VOLUME_BITS-1:0] insert_volume,
  input  logic [CHUNK_BITS-1:0] insert_chunk,
  input  logic [PHYS_CHUNK_BITS-1:0] insert_new_chunk,
  input  logic [GENERATION_BITS-1:0] insert_generation,
  input  logic [SECTOR_BITS-1:0] insert_first_sector,
  input  logic [SECTOR_BITS-1:0] insert_last_sector,
  input  logic insert_copy,
  input  logic wait_valid,
  input  logic [BUNDLE_BITS-1:0] wait_bundle,

  // free list
  input  logic fl_pop_available,
  input  logic [9:0] fl_level,

  // redirected piece taken on the east port
  input  logic taken_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [ENTRY_BITS-1:0] taken_entry,
  // verilator lint_on UNUSEDSIGNAL

  // copy engine
  output logic job_valid,
  input  logic job_ready,
  output logic [ENTRY_BITS-1:0] job_entry,
  output logic [VOLUME_BITS-1:0] job_volume,
  output logic [CHUNK_BITS-1:0] job_chunk,
  output logic [PHYS_CHUNK_BITS-1:0] job_new_chunk,
  output logic [SECTOR_BITS-1:0] job_first_sector,
  output logic [SECTOR_BITS-1:0] job_last_sector,
  input  logic done_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [ENTRY_BITS-1:0] done_entry,
  // verilator lint_on UNUSEDSIGNAL
  input  logic done_error,

  // remap log
  output logic push_valid,
  output logic [63:0] push_data,
  input  logic pop_taken,
  input  logic log_draining,

  // status
  output logic count_stall,
  output logic [6:0] sb_level,
  output logic sb_full,
  output logic [7:0] jobs_waiting,
  output logic queue_empty
);

  localparam int SLOT_BITS = $clog2(DEPTH);
  localparam int ORDER_DEPTH = 1 << SLOT_BITS;
  localparam int PLACES = WAIT_PLACES;
  localparam int PLENTY = 5;
  localparam int CHUNK_LSB = CMD_LBA_LSB + SECTOR_BITS;
  localparam int HIGH_LSB = CHUNK_LSB + CHUNK_BITS;

  // scoreboard entries
  logic [DEPTH-1:0] entry_valid;
  logic [DEPTH-1:0] entry_sent;
  logic [DEPTH-1:0] entry_copy;
  logic [DEPTH-1:0] entry_ready;
  logic [DEPTH-1:0] entry_error;
  logic [VOLUME_BITS-1:0] entry_volume [DEPTH];
  logic [CHUNK_BITS-1:0] entry_chunk [DEPTH];
  logic [PHYS_CHUNK_BITS-1:0] entry_new_chunk [DEPTH];
  logic [GENERATION_BITS-1:0] entry_generation [DEPTH];
  logic [SECTOR_BITS-1:0] entry_first [DEPTH];
  logic [SECTOR_BITS-1:0] entry_last [DEPTH];

  // insert slot
  logic [SLOT_BITS-1:0] free_slot;
  logic free_slot_valid;
  logic [DEPTH-1:0] free_onehot;
  logic [DEPTH-1:0] insert_onehot;
  logic [SLOT_BITS-1:0] lowest_free;
  logic lowest_free_found;
  logic [SLOT_BITS-1:0] second_free;
  logic second_free_found;
  logic [SLOT_BITS-1:0] free_slot_next;
  logic free_slot_valid_next;

  // counts
  logic [6:0] live_count;
  logic retire_last;
  logic [6:0] free_count;
  logic [6:0] free_before_insert;
  logic [PLENTY+2:0] free_at_least;
  logic [PLENTY+2:0] free_at_least_next;
  logic [PLENTY+2:0] words_at_least;
  logic [PLENTY+2:0] free_open;
  logic resources_one;
  logic [1:0] reserved_count;
  logic [1:0] holders_count;
  logic [2:0] queue_count;
  logic [3:0] out_load;
  logic credit_ok;
  logic place_free;
  logic plentiful;
  logic release_allowed;
  logic avail_one;

  // record order and retire
  logic [SLOT_BITS-1:0] order [ORDER_DEPTH];
  logic [SLOT_BITS:0] order_write;
  logic [SLOT_BITS:0] order_push;
  logic [SLOT_BITS:0] order_retire;
  logic [DEPTH-1:0] retire_head;
  logic [DEPTH-1:0] retire_mask;
  logic ready_sent;
  logic ready_done;
  logic ready_sent_q;
  logic ready_done_q;
  logic [SLOT_BITS-1:0] ready_sent_slot;
  logic [SLOT_BITS-1:0] ready_done_slot;
  logic [SLOT_BITS-1:0] taken_slot;
  logic [SLOT_BITS-1:0] done_slot;
  logic [SLOT_BITS-1:0] push_head;
  logic push_head_valid;
  logic push_advance;
  logic [SLOT_BITS:0] order_push_next;
  logic gated_clk_order;
  logic order_gate_enable;
  logic gated_clk_record;
  logic record_gate_enable;

  // copy jobs
  logic [SLOT_BITS-1:0] job_order [ORDER_DEPTH];
  logic [SLOT_BITS:0] job_write;
  logic [SLOT_BITS:0] job_read;
  logic [SLOT_BITS-1:0] job_head;
  logic job_head_valid;
  logic [SLOT_BITS:0] job_read_next;
  logic [SLOT_BITS:0] job_count;
  logic job_load;
  logic gated_clk_job;
  logic job_gate_enable;
  logic gated_clk_offer;
  logic offer_gate_enable;

  // wait queue
  logic [PLACES-1:0] queue_valid;
  logic [PLACES-1:0] queue_write;
  logic [PLACES-1:0] queue_redirect;
  logic [BUNDLE_BITS-1:0] queue_bundle [PLACES];
  logic [DEPTH-1:0] queue_hit [PLACES];
  logic [PLACES-1:0] queue_match [PLACES];
  logic [PLACES-1:0] queue_pending3;
  logic [PLACES-1:0] queue_pending4;
  logic [PLACES-1:0] queue_older [PLACES];
  logic [PLACES-1:0] release_candidate;
  logic [PLACES-1:0] release_candidate_next;
  logic release_pending;
  logic gated_clk_queue;
  logic queue_gate_enable;

  // piece at edge 2
  logic [DEPTH-1:0] s2_hit;
  logic [PLACES-1:0] s2_match;
  logic s2_pending3;
  logic s2_pending4;

  // compares at edge 1
  logic [DEPTH-1:0] s1_entry_hit;
  logic [PLACES-1:0] s1_queue_hit;
  logic s1_match_s2;
  logic s1_match_s3;
  logic s1_match_s4;

  // field views
  logic [VOLUME_BITS-1:0] s2_volume;
  logic [CHUNK_BITS-1:0] s2_chunk;
  logic s2_chunk_high;
  logic [2:0] s2_bank;
  logic [VOLUME_BITS-1:0] s3_volume;
  logic [CHUNK_BITS-1:0] s3_chunk;
  logic s3_chunk_high;
  logic s3_pending;
  logic [VOLUME_BITS-1:0] s4_volume;
  logic [CHUNK_BITS-1:0] s4_chunk;
  logic s4_chunk_high;
  logic [VOLUME_BITS-1:0] queue_volume [PLACES];
  logic [CHUNK_BITS-1:0] queue_chunk [PLACES];
  logic [PLACES-1:0] queue_chunk_high;
  logic [2:0] queue_bank [PLACES];

  // decisions
  logic [PLACES-1:0] queue_ready;
  logic [PLACES-1:0] queue_waiter;
  logic [PLACES-1:0] oldest_waiter;
  logic waiter_any;
  logic [PLACES-1:0] release_can;
  logic [PLACES-1:0] release_onehot;
  logic release_any;
  logic [PLACES-1:0] release_write;
  logic s2_must_wait;
  logic s2_hold;
  logic s2_read;
  logic s2_wait;
  logic [PLACES-1:0] s2_place;
  logic [PLACES-1:0] s4_place;
  logic [PLACES-1:0] queue_free;

  // next state of the tracked pieces
  logic [DEPTH-1:0] hit_fold;
  logic [PLACES-1:0] match_fold;
  logic [DEPTH-1:0] s2_hit_next;
  logic [PLACES-1:0] s2_match_next;
  logic s2_pending3_next;
  logic s2_pending4_next;
  logic [DEPTH-1:0] s2_held_hit;
  logic [PLACES-1:0] s2_held_match;
  logic s2_held_pending3;
  logic [DEPTH-1:0] queue_hit_next [PLACES];
  logic [PLACES-1:0] queue_match_next [PLACES];
  logic [PLACES-1:0] queue_pending3_next;
  logic [PLACES-1:0] queue_pending4_next;
  logic [PLACES-1:0] queue_valid_next;
  logic [PLACES-1:0] queue_write_next;
  logic [PLACES-1:0] queue_redirect_next;

  // stall count
  logic [2:0] stall_pending;
  logic [2:0] stall_events;

  // entry state, insert slot and counts
  logic gated_clk_state;
  logic state_gate_enable;

  // read the fields of the carried pieces
  assign s2_volume = s2_bundle[CMD_VOLUME_MSB:CMD_VOLUME_LSB];
  assign s2_chunk = s2_bundle[CHUNK_LSB +: CHUNK_BITS];
  assign s2_chunk_high = |s2_bundle[CMD_LBA_MSB:HIGH_LSB];
  assign s2_bank = s2_bundle[BUNDLE_INDEX_LSB +: 3];
  assign s3_volume = s3_bundle[CMD_VOLUME_MSB:CMD_VOLUME_LSB];
  assign s3_chunk = s3_bundle[CHUNK_LSB +: CHUNK_BITS];
  assign s3_chunk_high = |s3_bundle[CMD_LBA_MSB:HIGH_LSB];
  assign s3_pending = s3_valid & s3_write & ~s3_bundle[PIECE_ERROR];
  assign s4_volume = s4_bundle[CMD_VOLUME_MSB:CMD_VOLUME_LSB];
  assign s4_chunk = s4_bundle[CHUNK_LSB +: CHUNK_BITS];
  assign s4_chunk_high = |s4_bundle[CMD_LBA_MSB:HIGH_LSB];

  always_comb begin
    for (int i = 0; i < PLACES; i++) begin
      queue_volume[i] = queue_bundle[i][CMD_VOLUME_MSB:CMD_VOLUME_LSB];
      queue_chunk[i] = queue_bundle[i][CHUNK_LSB +: CHUNK_BITS];
      queue_chunk_high[i] = |queue_bundle[i][CMD_LBA_MSB:HIGH_LSB];
      queue_bank[i] = queue_bundle[i][BUNDLE_INDEX_LSB +: 3];
    end
  end

  // compare the piece at edge 1 with every entry
  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      s1_entry_hit[k] = entry_valid[k] & ~retire_mask[k] & ~s1_chunk_high
        & (entry_volume[k] == s1_volume) & (entry_chunk[k] == s1_chunk);
    end
  end

  // compare it with the wait queue and the pieces ahead
  always_comb begin
    for (int i = 0; i < PLACES; i++) begin
      s1_queue_hit[i] = queue_valid[i] & ~queue_chunk_high[i] & ~s1_chunk_high
        & (queue_volume[i] == s1_volume) & (queue_chunk[i] == s1_chunk);
    end
    s1_match_s2 = s2_valid & ~s2_chunk_high & ~s1_chunk_high
      & (s2_volume == s1_volume) & (s2_chunk == s1_chunk);
    s1_match_s3 = s3_pending & ~s3_chunk_high & ~s1_chunk_high
      & (s3_volume == s1_volume) & (s3_chunk == s1_chunk);
    s1_match_s4 = s4_valid & ~s4_chunk_high & ~s1_chunk_high
      & (s4_volume == s1_volume) & (s4_chunk == s1_chunk);
  end

  // count resources
  assign reserved_count = 2'(s3_reserved) + 2'(s4_reserved);
  assign holders_count = 2'(s3_holds_place) + 2'(s4_holds_place);

  // compare the free entries and words, less the reserved ones, with small
  // counts from registered flags; resources are not plentiful for a new
  // write while a redirect waits for them
  // A write is not admitted as plentiful while a released redirect with its
  // reservation is in edge 3, because the redirect ahead of it then defers
  // into the wait queue and the write would take a word ahead of it.
  always_comb begin
    for (int n = 0; n <= PLENTY + 2; n++) begin
      words_at_least[n] = fl_level >= 10'(n);
    end
  end

  // While the log memory drains, admission counts no free entry, as if the
  // scoreboard were full: no redirect takes an entry and a word, none is
  // released from the wait queue and no write is admitted as plentiful, so
  // records stop and the memory is read every cycle. The plenty flags also
  // fall while a write that holds a wait place is in edge 3 or 4, because a
  // drain can start before that write decides and make it wait, and a
  // younger write admitted as plentiful would then take a word ahead of it.
  always_comb begin
    for (int n = 0; n <= PLENTY + 2; n++) begin
      free_open[n] = free_at_least[n] & ~log_draining;
      if (n >= PLENTY) begin
        free_open[n] = free_open[n] & ~s3_holds_place & ~s4_holds_place;
      end
    end
  end

  always_comb begin
    avail_one = fl_pop_available & free_slot_valid;
    plentiful = fl_pop_available & free_slot_valid & ~|(queue_valid & queue_redirect) & ~s3_reserved;
    case (reserved_count)
      2'd0: begin
        avail_one = avail_one & free_open[1] & words_at_least[1];
        plentiful = plentiful & free_open[PLENTY] & words_at_least[PLENTY];
      end
      2'd1: begin
        avail_one = avail_one & free_open[2] & words_at_least[2];
        plentiful = plentiful & free_open[PLENTY + 1] & words_at_least[PLENTY + 1];
      end
      default: begin
        avail_one = avail_one & free_open[3] & words_at_least[3];
        plentiful = plentiful & free_open[PLENTY + 2] & words_at_least[PLENTY + 2];
      end
    endcase
  end

  always_comb begin
    queue_count = '0;
    for (int i = 0; i < PLACES; i++) begin
      queue_count = queue_count + 3'(queue_valid[i]);
    end
  end

  assign out_load = 4'(out_count) + 4'(s3_valid) + 4'(s4_valid) + 4'(s5_valid);
  assign credit_ok = out_load < 4'(EAST_PLACES);
  assign place_free = (3'(queue_count) + 3'(holders_count)) < 3'(PLACES);

  // find the pieces in the wait queue that may leave
  always_comb begin
    for (int i = 0; i < PLACES; i++) begin
      queue_ready[i] = queue_valid[i] & ~|queue_hit[i] & ~|queue_match[i] & ~queue_pending3[i] & ~queue_pending4[i];
      queue_waiter[i] = queue_ready[i] & queue_redirect[i];
    end
    waiter_any = |queue_waiter;
    for (int i = 0; i < PLACES; i++) begin
      oldest_waiter[i] = queue_waiter[i];
      for (int j = 0; j < PLACES; j++) begin
        if (queue_waiter[j] & queue_older[j][i]) begin
          oldest_waiter[i] = 1'b0;
        end
      end
    end
  end

  // Waiting redirects take freed entries and new words oldest first. A new
  // redirect defers while a redirect waits for them, and while a released
  // redirect with its reservation is one edge behind it, so that it cannot
  // take a word ahead of an older redirect.
  assign take_allowed = avail_one & ~waiter_any & ~s3_reserved;

  // resources of a redirect at edge 5, drain aside, for the checks
  always_comb begin
    case (reserved_count)
      2'd0: resources_one = fl_pop_available & free_slot_valid & free_at_least[1] & words_at_least[1];
      2'd1: resources_one = fl_pop_available & free_slot_valid & free_at_least[2] & words_at_least[2];
      default: resources_one = fl_pop_available & free_slot_valid & free_at_least[3] & words_at_least[3];
    endcase
  end
  assign release_allowed = avail_one;

  // release the oldest waiting piece that may read now
  // Only a redirect that waited for a free slot or word is released with
  // them reserved. A write that waited on its chunk is released without them
  // and holds a wait place instead, so it can wait again at edge 5.
  always_comb begin
    for (int i = 0; i < PLACES; i++) begin
      release_can[i] = release_candidate[i] & credit_ok
        & ~(queue_write[i] & s3_read & (s3_bank == queue_bank[i]))
        & (~queue_redirect[i] | (release_allowed & oldest_waiter[i]));
    end
    for (int i = 0; i < PLACES; i++) begin
      release_onehot[i] = release_can[i];
      for (int j = 0; j < PLACES; j++) begin
        if (release_can[j] & queue_older[j][i]) begin
          release_onehot[i] = 1'b0;
        end
      end
    end
    release_any = |release_onehot;
    release_write = release_onehot & queue_write;
  end

  // decide the piece at edge 2
  // A write in edge 4 to the same chunk whose bit is clear will redirect
  // or wait, so the younger piece waits behind it either way. A write in
  // edge 3 to the same chunk is not resolved yet and holds the piece.
  assign s2_must_wait = |s2_hit | |s2_match | (s2_pending4 & s4_potential);
  assign s2_hold = s2_pending3 | (s2_write & s3_read & (s3_bank == s2_bank));
  assign s2_wait = s2_valid & ~s2_hold & s2_must_wait & place_free;
  assign s2_read = s2_valid & ~s2_hold & ~s2_must_wait & credit_ok & ~release_pending
    & (~s2_write | plentiful | place_free);
  assign s2_leave = s2_read | s2_wait;
  assign s1_advance = s1_valid & (~s2_valid | s2_leave);

  // drive the read slot
  always_comb begin
    read_slot_valid = release_any | s2_read;
    read_slot_write = s2_write;
    read_slot_bundle = s2_bundle;
    read_slot_reserved = 1'b0;
    read_slot_holds_place = s2_write & ~plentiful;
    for (int i = 0; i < PLACES; i++) begin
      if (release_onehot[i]) begin
        read_slot_write = queue_write[i];
        read_slot_bundle = queue_bundle[i];
        read_slot_reserved = queue_redirect[i];
        read_slot_holds_place = queue_write[i] & ~queue_redirect[i];
      end
    end
  end

  // pick wait places: edge 5 takes the highest free one, edge 2 the lowest
  always_comb begin
    queue_free = ~queue_valid;
    s2_place = '0;
    s4_place = '0;
    for (int i = PLACES - 1; i >= 0; i--) begin
      if (queue_free[i]) begin
        s2_place = '0;
        s2_place[i] = 1'b1;
      end
    end
    for (int i = 0; i < PLACES; i++) begin
      if (queue_free[i]) begin
        s4_place = '0;
        s4_place[i] = 1'b1;
      end
    end
  end

  // fold the decision at edge 5 into the pieces that match it
  assign hit_fold = insert_valid ? insert_onehot : '0;
  assign match_fold = wait_valid ? s4_place : '0;

  // update the piece held at edge 2, also when it moves to the queue
  always_comb begin
    s2_held_hit = (s2_hit & ~retire_mask) | (s2_pending4 ? hit_fold : '0);
    s2_held_match = (s2_match & ~release_onehot) | (s2_pending4 ? match_fold : '0);
    s2_held_pending3 = |(s2_match & release_write);
  end

  // load the piece from edge 1 or keep the one at edge 2
  always_comb begin
    if (s1_advance) begin
      s2_hit_next = s1_entry_hit | (s1_match_s4 ? hit_fold : '0);
      s2_match_next = (s1_queue_hit & ~release_onehot)
        | (s1_match_s2 & s2_wait ? s2_place : '0)
        | (s1_match_s4 ? match_fold : '0);
      s2_pending3_next = (s1_match_s2 & s2_read & s2_write & ~s2_bundle[PIECE_ERROR])
        | |(s1_queue_hit & release_write);
      s2_pending4_next = s1_match_s3;
    end else begin
      s2_hit_next = s2_held_hit;
      s2_match_next = s2_held_match;
      s2_pending3_next = s2_held_pending3;
      s2_pending4_next = s2_pending3;
    end
  end

  // update the wait queue
  // A piece that waits at edge 5 lacks only resources: every older piece to
  // its chunk had been resolved before it read the bitmap.
  always_comb begin
    for (int i = 0; i < PLACES; i++) begin
      queue_valid_next[i] = queue_valid[i] & ~release_onehot[i];
      queue_write_next[i] = queue_write[i];
      queue_redirect_next[i] = queue_redirect[i];
      queue_hit_next[i] = (queue_hit[i] & ~retire_mask) | (queue_pending4[i] ? hit_fold : '0);
      queue_match_next[i] = (queue_match[i] & ~release_onehot) | (queue_pending4[i] ? match_fold : '0);
      queue_pending3_next[i] = |(queue_match[i] & release_write);
      queue_pending4_next[i] = queue_pending3[i];
      if (wait_valid & s4_place[i]) begin
        queue_valid_next[i] = 1'b1;
        queue_write_next[i] = 1'b1;
        queue_redirect_next[i] = 1'b1;
        queue_hit_next[i] = '0;
        queue_match_next[i] = '0;
        queue_pending3_next[i] = 1'b0;
        queue_pending4_next[i] = 1'b0;
      end
      if (s2_wait & s2_place[i]) begin
        queue_valid_next[i] = 1'b1;
        queue_write_next[i] = s2_write;
        queue_redirect_next[i] = 1'b0;
        queue_hit_next[i] = s2_held_hit;
        queue_match_next[i] = s2_held_match;
        queue_pending3_next[i] = s2_held_pending3;
        queue_pending4_next[i] = s2_pending3;
      end
    end
  end

  // find the pieces that may leave the queue in the next cycle
  // A piece that enters the queue, or whose released predecessor is at
  // edge 4, is found one cycle later, which keeps the decisions at edge 2
  // and edge 4 off this path.
  always_comb begin
    for (int i = 0; i < PLACES; i++) begin
      release_candidate_next[i] = queue_valid[i] & ~release_onehot[i] & ~queue_pending3[i] & ~queue_pending4[i]
        & ~|(queue_hit[i] & ~retire_mask) & ~|queue_match[i]
        & (~queue_redirect[i] | avail_one);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_pending3 <= 1'b0;
      s2_pending4 <= 1'b0;
      queue_valid <= '0;
      queue_write <= '0;
      queue_redirect <= '0;
      queue_pending3 <= '0;
      queue_pending4 <= '0;
      release_candidate <= '0;
      release_pending <= 1'b0;
    end else begin
      s2_pending3 <= s2_pending3_next;
      s2_pending4 <= s2_pending4_next;
      queue_valid <= queue_valid_next;
      queue_write <= queue_write_next;
      queue_redirect <= queue_redirect_next;
      queue_pending3 <= queue_pending3_next;
      queue_pending4 <= queue_pending4_next;
      release_candidate <= release_candidate_next;
      release_pending <= |release_candidate_next;
    end
  end

  // gate the hit and match vectors and the arrival order
  // They change only with a piece at edge 1, 2 or 4, a retire or a release.
  assign queue_gate_enable = s1_valid | s2_valid | s4_valid | pop_taken | release_pending | ~rst_n;

  cow_clock_gate u_gate_queue (
    .clk(clk),
    .enable(queue_gate_enable),
    .test_enable(test_enable),
    .gated_clk(gated_clk_queue)
  );

  always_ff @(posedge gated_clk_queue) begin
    if (!rst_n) begin
      s2_hit <= '0;
      s2_match <= '0;
      for (int i = 0; i < PLACES; i++) begin
        queue_hit[i] <= '0;
        queue_match[i] <= '0;
        queue_older[i] <= '0;
      end
    end else begin
      s2_hit <= s2_hit_next;
      s2_match <= s2_match_next;
      for (int i = 0; i < PLACES; i++) begin
        queue_hit[i] <= queue_hit_next[i];
        queue_match[i] <= queue_match_next[i];
      end
      // keep the arrival order: a new piece is younger than every other
      for (int i = 0; i < PLACES; i++) begin
        for (int j = 0; j < PLACES; j++) begin
          if ((wait_valid & s4_place[j]) | (s2_wait & s2_place[j])) begin
            queue_older[j][i] <= 1'b0;
            queue_older[i][j] <= queue_valid[i] & ~release_onehot[i];
          end
        end
      end
      if (wait_valid & s2_wait) begin
        for (int i = 0; i < PLACES; i++) begin
          for (int j = 0; j < PLACES; j++) begin
            if (s4_place[i] & s2_place[j]) begin
              queue_older[i][j] <= 1'b1;
            end
          end
        end
      end
    end
  end

  // store the waiting pieces
  for (genvar i = 0; i < PLACES; i++) begin : g_place
    logic gated_clk_place;
    logic place_gate_enable;

    assign place_gate_enable = (queue_free[i] & (s2_valid | s4_valid)) | ~rst_n;

    cow_clock_gate u_gate_place (
      .clk(clk),
      .enable(place_gate_enable),
      .test_enable(test_enable),
      .gated_clk(gated_clk_place)
    );

    logic [BUNDLE_BITS-1:0] bundle_q;

    always_ff @(posedge gated_clk_place) begin
      if (!rst_n) begin
        bundle_q <= '0;
      end else if (s2_wait & s2_place[i]) begin
        bundle_q <= s2_bundle;
      end else if (wait_valid & s4_place[i]) begin
        bundle_q <= wait_bundle;
      end
    end

    assign queue_bundle[i] = bundle_q;
  end

  assign queue_empty = ~|queue_valid;

  // count pieces that entered the wait queue, one a cycle
  assign stall_events = 3'(s2_wait) + 3'(wait_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_pending <= '0;
      count_stall <= 1'b0;
    end else begin
      count_stall <= (stall_pending != 3'd0) | (stall_events != 3'd0);
      if ((stall_pending != 3'd0) | (stall_events != 3'd0)) begin
        stall_pending <= stall_pending + stall_events - 3'd1;
      end
    end
  end

  // find free slots for inserts
  always_comb begin
    lowest_free = '0;
    lowest_free_found = 1'b0;
    second_free = '0;
    second_free_found = 1'b0;
    for (int k = DEPTH - 1; k >= 0; k--) begin
      if (~entry_valid[k]) begin
        lowest_free = SLOT_BITS'(k);
        lowest_free_found = 1'b1;
      end
      if (~entry_valid[k] & ~free_onehot[k]) begin
        second_free = SLOT_BITS'(k);
        second_free_found = 1'b1;
      end
    end
    if (insert_valid) begin
      free_slot_next = second_free;
      free_slot_valid_next = second_free_found;
    end else if (free_slot_valid) begin
      free_slot_next = free_slot;
      free_slot_valid_next = 1'b1;
    end else begin
      free_slot_next = lowest_free;
      free_slot_valid_next = lowest_free_found;
    end
  end

  // gate the entry state, the insert slot and the counts
  // They change only on an insert, a redirect taken, a copy done or a retire,
  // and the insert slot also while it has found no free entry.
  assign state_gate_enable = s4_valid | taken_valid | done_valid | pop_taken | retire_last | ~free_slot_valid | ~rst_n;

  cow_clock_gate u_gate_state (
    .clk(clk),
    .enable(state_gate_enable),
    .test_enable(test_enable),
    .gated_clk(gated_clk_state)
  );

  always_ff @(posedge gated_clk_state) begin
    if (!rst_n) begin
      free_slot <= '0;
      free_slot_valid <= 1'b0;
      free_onehot <= '0;
    end else begin
      free_slot <= free_slot_next;
      free_slot_valid <= free_slot_valid_next;
      for (int k = 0; k < DEPTH; k++) begin
        free_onehot[k] <= free_slot_valid_next & (free_slot_next == SLOT_BITS'(k));
      end
    end
  end

  assign insert_onehot = free_onehot;
  assign insert_entry = ENTRY_BITS'(free_slot);

  // count live and free entries
  // A retired slot is counted free one cycle late, when the insert slot
  // register has found it. The flags for both outcomes of the decision at
  // edge 5 are ready early, so the decision only selects between them.
  assign free_before_insert = free_count + 7'(retire_last);

  always_comb begin
    for (int n = 0; n <= PLENTY + 2; n++) begin
      free_at_least_next[n] = insert_valid ? (free_before_insert >= 7'(n + 1)) : (free_before_insert >= 7'(n));
    end
  end

  always_ff @(posedge gated_clk_state) begin
    if (!rst_n) begin
      live_count <= '0;
      retire_last <= 1'b0;
      free_count <= 7'(DEPTH);
      for (int n = 0; n <= PLENTY + 2; n++) begin
        free_at_least[n] <= DEPTH >= n;
      end
    end else begin
      live_count <= live_count + 7'(insert_valid) - 7'(pop_taken);
      retire_last <= pop_taken;
      free_count <= free_before_insert - 7'(insert_valid);
      free_at_least <= free_at_least_next;
    end
  end

  assign sb_level = live_count;
  assign sb_full = live_count == 7'(DEPTH);

  // write entry fields on insert
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic gated_clk_entry;

    cow_clock_gate u_gate_entry (
      .clk(clk),
      .enable((free_onehot[k] & s4_valid) | ~rst_n),
      .test_enable(test_enable),
      .gated_clk(gated_clk_entry)
    );

    logic [VOLUME_BITS-1:0] volume_q;
    logic [CHUNK_BITS-1:0] chunk_q;
    logic [PHYS_CHUNK_BITS-1:0] new_chunk_q;
    logic [GENERATION_BITS-1:0] generation_q;
    logic [SECTOR_BITS-1:0] first_q;
    logic [SECTOR_BITS-1:0] last_q;

    always_ff @(posedge gated_clk_entry) begin
      if (!rst_n) begin
        volume_q <= '0;
        chunk_q <= '0;
        new_chunk_q <= '0;
        generation_q <= '0;
        first_q <= '0;
        last_q <= '0;
      end else if (insert_valid) begin
        volume_q <= insert_volume;
        chunk_q <= insert_chunk;
        new_chunk_q <= insert_new_chunk;
        generation_q <= insert_generation;
        first_q <= insert_first_sector;
        last_q <= insert_last_sector;
      end
    end

    assign entry_volume[k] = volume_q;
    assign entry_chunk[k] = chunk_q;
    assign entry_new_chunk[k] = new_chunk_q;
    assign entry_generation[k] = generation_q;
    assign entry_first[k] = first_q;
    assign entry_last[k] = last_q;
  end

  // find records that may enter the log
  assign taken_slot = SLOT_BITS'(taken_entry);
  assign done_slot = SLOT_BITS'(done_entry);

  always_comb begin
    ready_sent = taken_valid & entry_valid[taken_slot] & ~entry_ready[taken_slot]
      & (~entry_copy[taken_slot] | (done_valid & (done_slot == taken_slot)));
    ready_done = done_valid & entry_valid[done_slot] & ~entry_ready[done_slot]
      & entry_sent[done_slot] & ~(ready_sent & (done_slot == taken_slot));
  end

  // keep entry state
  always_ff @(posedge gated_clk_state) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_sent <= '0;
      entry_copy <= '0;
      entry_ready <= '0;
      entry_error <= '0;
    end else begin
      for (int k = 0; k < DEPTH; k++) begin
        if (insert_valid & insert_onehot[k]) begin
          entry_valid[k] <= 1'b1;
          entry_sent[k] <= 1'b0;
          entry_copy[k] <= insert_copy;
          entry_ready[k] <= 1'b0;
          entry_error[k] <= 1'b0;
        end else begin
          if (retire_mask[k]) begin
            entry_valid[k] <= 1'b0;
          end
          if (taken_valid & (taken_slot == SLOT_BITS'(k))) begin
            entry_sent[k] <= 1'b1;
          end
          if (done_valid & (done_slot == SLOT_BITS'(k))) begin
            entry_copy[k] <= 1'b0;
            entry_error[k] <= done_error;
          end
          if ((ready_sent & (taken_slot == SLOT_BITS'(k))) | (ready_done & (done_slot == SLOT_BITS'(k)))) begin
            entry_ready[k] <= 1'b1;
          end
        end
      end
    end
  end

  // register the records that became ready, to write them in the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_sent_q <= 1'b0;
      ready_done_q <= 1'b0;
      ready_sent_slot <= '0;
      ready_done_slot <= '0;
    end else begin
      ready_sent_q <= ready_sent;
      ready_done_q <= ready_done;
      ready_sent_slot <= taken_slot;
      ready_done_slot <= done_slot;
    end
  end

  // queue records in the order their conditions were met
  assign order_gate_enable = ready_sent_q | ready_done_q | ~rst_n;

  cow_clock_gate u_gate_order (
    .clk(clk),
    .enable(order_gate_enable),
    .test_enable(test_enable),
    .gated_clk(gated_clk_order)
  );

  always_ff @(posedge gated_clk_order) begin
    if (!rst_n) begin
      order_write <= '0;
      for (int p = 0; p < ORDER_DEPTH; p++) begin
        order[p] <= '0;
      end
    end else begin
      if (ready_sent_q) begin
        order[order_write[SLOT_BITS-1:0]] <= ready_sent_slot;
      end
      if (ready_done_q) begin
        order[order_write[SLOT_BITS-1:0] + SLOT_BITS'(ready_sent_q)] <= ready_done_slot;
      end
      order_write <= order_write + (SLOT_BITS+1)'(ready_sent_q) + (SLOT_BITS+1)'(ready_done_q);
    end
  end

  // push one record a cycle
  // The head of the order is read one cycle ahead into a register, so the
  // entry fields are selected from a register. A head written in the
  // same edge is taken in the next cycle.
  assign push_advance = push_head_valid;
  assign order_push_next = order_push + (SLOT_BITS+1)'(push_advance);

  // gate the push and retire side while no record is queued
  assign record_gate_enable = (order_write != order_retire) | push_head_valid | push_valid | ~rst_n;

  cow_clock_gate u_gate_record (
    .clk(clk),
    .enable(record_gate_enable),
    .test_enable(test_enable),
    .gated_clk(gated_clk_record)
  );

  always_ff @(posedge gated_clk_record) begin
    if (!rst_n) begin
      order_push <= '0;
      push_head <= '0;
      push_head_valid <= 1'b0;
      push_valid <= 1'b0;
      push_data <= '0;
    end else begin
      order_push <= order_push_next;
      push_head <= order[order_push_next[SLOT_BITS-1:0]];
      push_head_valid <= order_push_next != order_write;
      push_valid <= push_advance;
      if (push_advance) begin
        push_data[REC_GENERATION_MSB:REC_GENERATION_LSB] <= entry_generation[push_head];
        push_data[REC_CHUNK_MSB:REC_CHUNK_LSB] <= entry_chunk[push_head];
        push_data[REC_NEW_CHUNK_MSB:REC_NEW_CHUNK_LSB] <= entry_new_chunk[push_head];
        push_data[REC_VOLUME_MSB:REC_VOLUME_LSB] <= entry_volume[push_head];
        push_data[REC_ERROR] <= entry_error[push_head];
      end
    end
  end

  // retire the entry whose record left the log
  always_ff @(posedge gated_clk_record) begin
    if (!rst_n) begin
      order_retire <= '0;
      retire_head <= '0;
    end else begin
      if (pop_taken) begin
        order_retire <= order_retire + 1'b1;
      end
      for (int k = 0; k < DEPTH; k++) begin
        if (pop_taken) begin
          retire_head[k] <= order[order_retire[SLOT_BITS-1:0] + 1'b1] == SLOT_BITS'(k);
        end else begin
          retire_head[k] <= order[order_retire[SLOT_BITS-1:0]] == SLOT_BITS'(k);
        end
      end
    end
  end

  assign retire_mask = pop_taken ? retire_head : '0;

  // queue copy jobs in insert order
  assign job_gate_enable = s4_valid | ~rst_n;

  cow_clock_gate u_gate_job (
    .clk(clk),
    .enable(job_gate_enable),
    .test_enable(test_enable),
    .gated_clk(gated_clk_job)
  );

  always_ff @(posedge gated_clk_job) begin
    if (!rst_n) begin
      job_write <= '0;
      for (int p = 0; p < ORDER_DEPTH; p++) begin
        job_order[p] <= '0;
      end
    end else if (insert_valid & insert_copy) begin
      job_order[job_write[SLOT_BITS-1:0]] <= free_slot;
      job_write <= job_write + 1'b1;
    end
  end

  // offer the oldest job
  // The head slot is read one cycle ahead, as for the records.
  assign job_load = (~job_valid | job_ready) & job_head_valid;
  assign job_read_next = job_read + (SLOT_BITS+1)'(job_load);

  // gate the offer while no job is queued or offered
  assign offer_gate_enable = (job_write != job_read) | job_head_valid | job_valid | ~rst_n;

  cow_clock_gate u_gate_offer (
    .clk(clk),
    .enable(offer_gate_enable),
    .test_enable(test_enable),
    .gated_clk(gated_clk_offer)
  );

  always_ff @(posedge gated_clk_offer) begin
    if (!rst_n) begin
      job_read <= '0;
      job_head <= '0;
      job_head_valid <= 1'b0;
    end else begin
      job_read <= job_read_next;
      job_head <= job_order[job_read_next[SLOT_BITS-1:0]];
      job_head_valid <= job_read_next != job_write;
    end
  end

  always_ff @(posedge gated_clk_offer) begin
    if (!rst_n) begin
      job_valid <= 1'b0;
      job_entry <= '0;
      job_volume <= '0;
      job_chunk <= '0;
      job_new_chunk <= '0;
      job_first_sector <= '0;
      job_last_sector <= '0;
    end else if (job_load) begin
      job_valid <= 1'b1;
      job_entry <= ENTRY_BITS'(job_head);
      job_volume <= entry_volume[job_head];
      job_chunk <= entry_chunk[job_head];
      job_new_chunk <= entry_new_chunk[job_head];
      job_first_sector <= entry_first[job_head];
      job_last_sector <= entry_last[job_head];
    end else if (job_ready) begin
      job_valid <= 1'b0;
    end
  end

  // count in the width of the job pointers, so that the difference wraps
  assign job_count = job_write - job_read;
  assign jobs_waiting = 8'(job_count) + 8'(job_valid);

  // check the invariants
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(insert_valid & ~free_slot_valid))
        else $error("scoreboard insert without a free slot");
      assert (!(insert_valid & free_slot_valid & entry_valid[free_slot]))
        else $error("scoreboard insert into a live slot");
      assert (!(wait_valid & ~|queue_free))
        else $error("wait queue overflow at edge 5");
      assert (!(wait_valid & s2_wait & ~|(queue_free & ~s4_place)))
        else $error("wait queue overflow at edge 2");
      assert (!(wait_valid & ~s4_holds_place))
        else $error("redirect without a wait place lacks resources");
      assert (!(insert_valid & ~s4_reserved & ~s4_holds_place & ~(resources_one & ~waiter_any & ~s3_reserved)))
        else $error("redirect admitted as plentiful found no resources");
      for (int n = 0; n <= PLENTY + 2; n++) begin
        assert (free_at_least[n] == ((7'(DEPTH) - live_count - 7'(retire_last)) >= 7'(n)))
          else $error("free entry flags lost track");
      end
      assert (!(wait_valid & s4_reserved))
        else $error("reserved write at edge 4 went back to the wait queue");
      assert ((order_write - order_retire) <= (SLOT_BITS+1)'(DEPTH))
        else $error("remap log holds more records than live entries");
      assert (!(pop_taken & (order_push == order_retire)))
        else $error("record taken from the log that was never pushed");
      assert (!(pop_taken & ~|(retire_head & entry_valid)))
        else $error("retire of an entry that is not live");
      assert (!(done_valid & ~entry_valid[done_slot]))
        else $error("copy done for an entry that is not live");
    end
  end

endmodule
