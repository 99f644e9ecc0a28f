// Barwing-COW reference model

package cow_reference;

  import cow_pkg::*;

  // expected piece
  typedef struct {
    longint unsigned key;
    logic [127:0] data;
    bit redirect;
    bit copy;
    bit write;
    bit error;
    bit [7:0] volume;
    bit [38:0] chunk;
    bit [8:0] offset;
    bit [9:0] length;
    bit [17:0] index;
    bit [7:0] generation;
    int serial;
    longint accept_cycle;
  } piece_t;

  // scoreboard entry as seen from the ports
  typedef struct {
    bit [7:0] volume;
    bit [17:0] chunk;
    bit [28:0] new_chunk;
    bit [7:0] generation;
    bit [17:0] index;
    bit copy;
    int first_sector;
    int last_sector;
    int blocks;
    longint taken_cycle;
    longint copy_done_cycle;
    bit copy_done;
    bit stopped;
    bit released;
    int serial;
  } entry_t;

  class cow_model;

    // reporting
    int errors;
    int max_errors = 20;
    string last_error;

    // random numbers, independent of the simulator's own
    longint unsigned state;

    // configuration and persistent state
    logic [63:0] gt[int];
    bit bitmap[int];
    bit unconfirmed[int];
    bit [28:0] chunk_map[longint unsigned];
    logic [255:0] physical[longint unsigned];
    int depth = 32;
    int slow_limit = 0;

    // free list, in push order
    bit [28:0] free_words[$];
    int free_window = 12;

    // pieces expected on be_
    piece_t by_tag[int][$];
    int order[longint unsigned][$];
    int next_serial;
    int outstanding;

    // copies decided but not retired, per volume and chunk
    piece_t pending_copy[longint unsigned][$];

    // live entries, from the redirect on be_ to the record on log_
    entry_t live[longint unsigned];
    longint unsigned by_new_chunk[int];

    // AXI progress per copy
    int read_blocks[longint unsigned][$];
    int write_blocks[int][$];
    int write_ok[int];
    int read_beats[longint unsigned];
    bit written_ones[int][int];
    bit written_zero[int][int];
    longint last_response_cycle[int];
    bit copy_failed[int];
    bit read_failed[longint unsigned];

    // counters as the registers should show them
    int unsigned decisions;
    int unsigned redirects;
    int unsigned copies;
    int unsigned error_pieces;
    int unsigned records;
    int unsigned pieces_seen;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'hD1B5_4A32_D192_ED03;
      if (state == 0)
        state = 1;
    endfunction

    function void fail(string message);
      errors++;
      last_error = message;
      if (errors <= max_errors)
        $display("ERROR at %0.1f ns: %s", $realtime, message);
    endfunction

    // xorshift64
    function int unsigned rand32();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[47:16];
    endfunction

    function int unsigned range(int unsigned low, int unsigned high);
      return low + rand32() % (high - low + 1);
    endfunction

    function bit chance(int percent);
      return (rand32() % 100) < percent;
    endfunction

    // data of chunks that no copy has written
    function logic [255:0] pattern(longint unsigned space, longint unsigned where, int beat);
      logic [255:0] word;
      longint unsigned mix;
      for (int lane = 0; lane < 4; lane++) begin
        mix = space * 64'h9E37_79B9_7F4A_7C15 ^ where * 64'hBF58_476D_1CE4_E5B9 ^ longint'(beat * 4 + lane) * 64'h94D0_49BB_1331_11EB;
        mix ^= mix >> 31;
        mix *= 64'hBF58_476D_1CE4_E5B9;
        mix ^= mix >> 29;
        word[lane*64 +: 64] = mix;
      end
      return word;
    endfunction

    static function longint unsigned chunk_key(bit [7:0] volume, bit [38:0] chunk);
      return {17'd0, volume, chunk};
    endfunction

    static function longint unsigned beat_key(bit [28:0] new_chunk, int beat);
      return {22'd0, new_chunk, beat[12:0]};
    endfunction

    // volume window read through the chunk map
    function logic [255:0] volume_read(bit [7:0] volume, bit [17:0] chunk, int beat);
      longint unsigned key = chunk_key(volume, {21'd0, chunk});
      if (chunk_map.exists(key))
        return physical_read(chunk_map[key], beat);
      return pattern(1, key, beat);
    endfunction

    function logic [255:0] physical_read(bit [28:0] new_chunk, int beat);
      longint unsigned key = beat_key(new_chunk, beat);
      if (physical.exists(key))
        return physical[key];
      return pattern(2, {35'd0, new_chunk}, beat);
    endfunction

    // bitmap
    function void set_bit(int index, bit value);
      bitmap[index & 32'h3FFFF] = value;
    endfunction

    function void fill(int first, int count, bit value);
      for (int i = 0; i < count; i++)
        bitmap[(first + i) & 32'h3FFFF] = value;
    endfunction

    static function int word_index(int bank, int row, int position);
      return (row << 10) | (position << 3) | bank;
    endfunction

    function bit word_known(int bank, int row);
      for (int position = 0; position < 128; position++)
        if (!bitmap.exists(word_index(bank, row, position)))
          return 0;
      return 1;
    endfunction

    function logic [127:0] word(int bank, int row);
      logic [127:0] value;
      for (int position = 0; position < 128; position++) begin
        int index = word_index(bank, row, position);
        value[position] = bitmap.exists(index) ? bitmap[index] : 1'bx;
      end
      return value;
    endfunction

    function void write_word(int bank, int row, logic [127:0] value);
      for (int position = 0; position < 128; position++)
        bitmap[word_index(bank, row, position)] = value[position];
    endfunction

    // free list
    function void push_free(logic [31:0] data);
      free_words.push_back(data[28:0]);
    endfunction

    function int free_level();
      return free_words.size();
    endfunction

    // split a command and decide every piece, in arrival order
    function void accept(logic [127:0] command, longint cycle);
      bit [3:0] opcode = command[CMD_OPCODE_MSB:CMD_OPCODE_LSB];
      bit [7:0] volume = command[CMD_VOLUME_MSB:CMD_VOLUME_LSB];
      bit [15:0] tag = command[CMD_TAG_MSB:CMD_TAG_LSB];
      bit [15:0] length = command[CMD_LENGTH_MSB:CMD_LENGTH_LSB];
      bit [47:0] lba = command[CMD_LBA_MSB:CMD_LBA_LSB];
      bit [47:0] position = lba;
      int remaining = length;
      bit first = 1;

      if (opcode > 1 || length == 0) begin
        add_piece(command, lba, length, first, 1, cycle);
        return;
      end
      while (remaining > 0) begin
        int size = 512 - position[8:0];
        if (size > remaining)
          size = remaining;
        remaining -= size;
        add_piece(command, position, size, first, remaining == 0, cycle);
        position += size;
        first = 0;
      end
    endfunction

    function void add_piece(logic [127:0] command, bit [47:0] lba, int length, bit first, bit last, longint cycle);
      piece_t piece;
      bit [3:0] opcode = command[CMD_OPCODE_MSB:CMD_OPCODE_LSB];
      bit [7:0] volume = command[CMD_VOLUME_MSB:CMD_VOLUME_LSB];
      bit [2:0] cause = CAUSE_NONE;
      logic [63:0] entry;
      bit [18:0] size;

      piece.volume = volume;
      piece.chunk = lba[47:9];
      piece.offset = lba[8:0];
      piece.length = length;
      piece.key = chunk_key(volume, lba[47:9]);
      piece.write = opcode == OPCODE_WRITE;
      piece.serial = next_serial++;
      piece.accept_cycle = cycle;

      // error cause, highest priority first
      if (opcode > 1)
        cause = CAUSE_OPCODE;
      else if (length == 0)
        cause = CAUSE_ZERO_LENGTH;
      else begin
        if (!gt.exists(volume)) begin
          fail($sformatf("bench used volume %0d without a generation-table entry", volume));
          entry = 0;
        end else
          entry = gt[volume];
        size = entry[GT_SIZE_MSB:GT_SIZE_LSB];
        piece.generation = entry[GT_GENERATION_MSB:GT_GENERATION_LSB];
        piece.index = entry[GT_BASE_MSB:GT_BASE_LSB] + lba[26:9];
        if (!entry[GT_VALID])
          cause = CAUSE_INVALID_VOLUME;
        else if ({20'd0, size} <= lba[47:9])
          cause = CAUSE_PAST_SIZE;
        else if (piece.write && !entry[GT_WRITABLE])
          cause = CAUSE_NOT_WRITABLE;
      end
      piece.error = cause != CAUSE_NONE;

      // decision
      if (!piece.error && piece.write) begin
        if (!bitmap.exists(piece.index))
          fail($sformatf("bench wrote chunk %0d of volume %0d whose bit %0d it never set", piece.chunk, volume, piece.index));
        else if (!bitmap[piece.index]) begin
          piece.redirect = 1;
          piece.copy = !(piece.offset == 0 && length == 512);
          bitmap[piece.index] = 1;
          unconfirmed[piece.index] = 1;
        end
      end

      piece.data = '0;
      piece.data[CMD_LBA_MSB:CMD_LBA_LSB] = lba;
      piece.data[CMD_LENGTH_MSB:CMD_LENGTH_LSB] = length;
      piece.data[CMD_TAG_MSB:CMD_TAG_LSB] = command[CMD_TAG_MSB:CMD_TAG_LSB];
      piece.data[CMD_VOLUME_MSB:CMD_VOLUME_LSB] = volume;
      piece.data[CMD_OPCODE_MSB:CMD_OPCODE_LSB] = opcode;
      piece.data[PIECE_REDIRECT] = piece.redirect;
      piece.data[PIECE_ERROR] = piece.error;
      piece.data[PIECE_CAUSE_MSB:PIECE_CAUSE_LSB] = cause;
      piece.data[PIECE_FIRST] = first;
      piece.data[PIECE_LAST] = last;

      by_tag[command[CMD_TAG_MSB:CMD_TAG_LSB]].push_back(piece);
      order[piece.key].push_back(piece.serial);
      if (piece.copy)
        pending_copy[piece.key].push_back(piece);
      outstanding++;
    endfunction

    // covered sectors and copied blocks
    static function bit block_copied(int first_sector, int last_sector, int block);
      return !(block * 4 >= first_sector && block * 4 + 3 <= last_sector);
    endfunction

    static function int copied_blocks(int first_sector, int last_sector);
      int count = 0;
      for (int block = 0; block < CHUNK_BLOCKS; block++)
        if (block_copied(first_sector, last_sector, block))
          count++;
      return count;
    endfunction

    // a piece taken on be_; returns 1 when it was a redirect
    function bit take_piece(logic [127:0] data, longint cycle, output piece_t piece);
      int tag = data[CMD_TAG_MSB:CMD_TAG_LSB];
      logic [127:0] mask = '1;
      bit [28:0] new_chunk;
      int slot = -1;

      pieces_seen++;
      piece = '{default: 0};
      if (!by_tag.exists(tag) || by_tag[tag].size() == 0) begin
        fail($sformatf("unexpected piece on be_: %h", data));
        return 0;
      end
      // pick the oldest piece of the tag that may leave now
      // Pieces of one command to different chunks may pass one another when one of them waits.
      begin
        int pick = 0;
        for (int i = 0; i < by_tag[tag].size(); i++) begin
          logic [127:0] candidate_mask = '1;
          if (by_tag[tag][i].redirect)
            candidate_mask[CMD_LBA_MSB:CMD_LBA_LSB] = '0;
          if ((data & candidate_mask) === (by_tag[tag][i].data & candidate_mask)
              && order[by_tag[tag][i].key].size() > 0
              && order[by_tag[tag][i].key][0] == by_tag[tag][i].serial
              && !live.exists(by_tag[tag][i].key)) begin
            pick = i;
            break;
          end
        end
        piece = by_tag[tag][pick];
        by_tag[tag].delete(pick);
      end
      if (by_tag[tag].size() == 0)
        by_tag.delete(tag);
      outstanding--;

      if (piece.redirect)
        mask[CMD_LBA_MSB:CMD_LBA_LSB] = '0;
      if ((data & mask) !== (piece.data & mask))
        fail($sformatf("piece on be_ %h, expected %h (tag %0d, volume %0d, chunk %0d)", data, piece.data, tag, piece.volume, piece.chunk));

      // order per volume and chunk only
      if (order[piece.key].size() == 0 || order[piece.key][0] != piece.serial)
        fail($sformatf("piece of tag %0d to volume %0d chunk %0d left ahead of an older piece to its chunk", tag, piece.volume, piece.chunk));
      else
        void'(order[piece.key].pop_front());
      if (order[piece.key].size() == 0)
        order.delete(piece.key);
      if (live.exists(piece.key))
        fail($sformatf("piece of tag %0d passed the live entry of volume %0d chunk %0d", tag, piece.volume, piece.chunk));

      if (slow_limit > 0 && cycle - piece.accept_cycle > slow_limit)
        $display("slow piece: tag %0d volume %0d chunk %0d taken at cycle %0d, left at cycle %0d", tag, piece.volume,
                 piece.chunk, piece.accept_cycle, cycle);
      decisions++;
      if (piece.error)
        error_pieces++;
      if (!piece.redirect)
        return 0;

      // redirect: new chunk from the head of the free list
      redirects++;
      new_chunk = data[37:9];
      if (data[47:38] != 0 || data[8:0] != piece.offset)
        fail($sformatf("redirected lba %h does not hold offset %0d", data[47:0], piece.offset));
      for (int i = 0; i < free_words.size() && i < free_window; i++)
        if (free_words[i] == new_chunk) begin
          slot = i;
          break;
        end
      if (slot < 0)
        fail($sformatf("redirect of volume %0d chunk %0d took new chunk %h, not among the next free-list words", piece.volume, piece.chunk, new_chunk));
      else
        free_words.delete(slot);
      open_entry(piece, new_chunk, cycle);
      return 1;
    endfunction

    function void open_entry(piece_t piece, bit [28:0] new_chunk, longint cycle);
      entry_t entry;
      entry = '{default: 0};
      entry.volume = piece.volume;
      entry.chunk = piece.chunk[17:0];
      entry.new_chunk = new_chunk;
      entry.generation = piece.generation;
      entry.index = piece.index;
      entry.copy = piece.copy;
      entry.first_sector = piece.offset;
      entry.last_sector = piece.offset + piece.length - 1;
      entry.blocks = piece.copy ? copied_blocks(entry.first_sector, entry.last_sector) : 0;
      entry.taken_cycle = cycle;
      entry.serial = piece.serial;
      if (live.exists(piece.key))
        fail($sformatf("second live entry for volume %0d chunk %0d", piece.volume, piece.chunk));
      live[piece.key] = entry;
      if (by_new_chunk.exists(new_chunk))
        fail($sformatf("new chunk %h used by two live entries", new_chunk));
      by_new_chunk[new_chunk] = piece.key;
      if (piece.copy)
        update_copy(piece.key, cycle);
    endfunction

    // copy completion from the responses seen so far
    function void update_copy(longint unsigned key, longint cycle);
      entry_t entry = live[key];
      if (!entry.copy || entry.copy_done || entry.stopped)
        return;
      if (write_ok.exists(entry.new_chunk) && write_ok[entry.new_chunk] == entry.blocks && !copy_failed.exists(entry.new_chunk)) begin
        entry.copy_done = 1;
        entry.copy_done_cycle = last_response_cycle[entry.new_chunk];
        live[key] = entry;
      end
    endfunction

    function longint ready_cycle(entry_t entry);
      if (entry.copy && entry.copy_done_cycle > entry.taken_cycle)
        return entry.copy_done_cycle;
      return entry.taken_cycle;
    endfunction

    // Two redirects without a copy are ready when their pieces are taken on be_, so their records keep be_ order
    // exactly. A copy completes some cycles after its last write response, so a pair with a copy has slack.
    static function int order_slack(entry_t older, entry_t younger);
      return older.copy || younger.copy ? 4 : 0;
    endfunction

    // a record taken on log_
    function void take_record(logic [63:0] data, longint cycle);
      bit [7:0] volume = data[REC_VOLUME_MSB:REC_VOLUME_LSB];
      bit [17:0] chunk = data[REC_CHUNK_MSB:REC_CHUNK_LSB];
      longint unsigned key = chunk_key(volume, {21'd0, chunk});
      entry_t entry;
      logic [63:0] expected;

      records++;
      if (!live.exists(key)) begin
        fail($sformatf("record %h for volume %0d chunk %0d, whose redirect has not left on be_", data, volume, chunk));
        return;
      end
      entry = live[key];
      expected = {entry.released, entry.volume, entry.new_chunk, entry.chunk, entry.generation};
      if (data !== expected)
        fail($sformatf("record %h, expected %h", data, expected));
      if (entry.copy && !entry.copy_done && !entry.released)
        fail($sformatf("record for volume %0d chunk %0d before its copy completed", volume, chunk));

      // records leave in the order their conditions were met
      if (!entry.released)
        foreach (live[other])
          if (other != key && !live[other].released && (!live[other].copy || live[other].copy_done)
              && ready_cycle(live[other]) + order_slack(live[other], entry) < ready_cycle(entry))
            fail($sformatf("record of volume %0d chunk %0d left before the older record of volume %0d chunk %0d",
                           volume, chunk, live[other].volume, live[other].chunk));

      if (entry.copy && !entry.released) begin
        check_copy(key, entry);
        copies++;
      end
      if (!entry.released)
        chunk_map[key] = entry.new_chunk;
      unconfirmed.delete(entry.index);
      forget_copy(key, entry.new_chunk);
      if (entry.copy) begin
        if (pending_copy.exists(key) && pending_copy[key].size() > 0)
          void'(pending_copy[key].pop_front());
        if (pending_copy.exists(key) && pending_copy[key].size() == 0)
          pending_copy.delete(key);
      end
      by_new_chunk.delete(entry.new_chunk);
      live.delete(key);
    endfunction

    static function bit same_blocks(int seen[$], int expected[$]);
      if (seen.size() != expected.size())
        return 0;
      foreach (seen[i])
        if (seen[i] != expected[i])
          return 0;
      return 1;
    endfunction

    // blocks, strobes and data of a completed copy
    function void check_copy(longint unsigned key, entry_t entry);
      int expected_blocks[$];
      int mistakes = 0;
      for (int block = 0; block < CHUNK_BLOCKS; block++)
        if (block_copied(entry.first_sector, entry.last_sector, block))
          expected_blocks.push_back(block);
      if (!read_blocks.exists(key) || !same_blocks(read_blocks[key], expected_blocks))
        fail($sformatf("copy of volume %0d chunk %0d read %0d blocks, expected %0d in ascending order",
                       entry.volume, entry.chunk, read_blocks.exists(key) ? read_blocks[key].size() : 0, expected_blocks.size()));
      if (!write_blocks.exists(entry.new_chunk) || !same_blocks(write_blocks[entry.new_chunk], expected_blocks))
        fail($sformatf("copy to new chunk %h wrote %0d blocks, expected %0d in ascending order",
                       entry.new_chunk, write_blocks.exists(entry.new_chunk) ? write_blocks[entry.new_chunk].size() : 0,
                       expected_blocks.size()));
      for (int beat = 0; beat < CHUNK_BLOCKS * BLOCK_BEATS && mistakes < 4; beat++) begin
        int sector = beat / 16;
        bit ones = written_ones.exists(entry.new_chunk) && written_ones[entry.new_chunk].exists(beat);
        bit zero = written_zero.exists(entry.new_chunk) && written_zero[entry.new_chunk].exists(beat);
        bit covered = sector >= entry.first_sector && sector <= entry.last_sector;
        if (!block_copied(entry.first_sector, entry.last_sector, beat / BLOCK_BEATS)) begin
          if (ones || zero) begin
            fail($sformatf("copy to new chunk %h wrote beat %0d of a block that the write covers", entry.new_chunk, beat));
            mistakes++;
          end
        end else if (covered) begin
          if (!zero || ones) begin
            fail($sformatf("copy to new chunk %h: beat %0d of covered sector %0d not written with zero strobes",
                           entry.new_chunk, beat, sector));
            mistakes++;
          end
        end else if (!ones || physical_read(entry.new_chunk, beat) !== volume_read(entry.volume, entry.chunk, beat)) begin
          fail($sformatf("copy to new chunk %h: beat %0d differs from the old chunk", entry.new_chunk, beat));
          mistakes++;
        end
      end
    endfunction

    function void forget_copy(longint unsigned key, bit [28:0] new_chunk);
      read_blocks.delete(key);
      read_beats.delete(key);
      read_failed.delete(key);
      write_blocks.delete(new_chunk);
      write_ok.delete(new_chunk);
      copy_failed.delete(new_chunk);
      last_response_cycle.delete(new_chunk);
      written_ones.delete(new_chunk);
      written_zero.delete(new_chunk);
    endfunction

    // AXI read burst of a copy
    function void copy_read(bit [7:0] volume, bit [17:0] chunk, int block);
      longint unsigned key = chunk_key(volume, {21'd0, chunk});
      piece_t piece;
      if (!pending_copy.exists(key) || pending_copy[key].size() == 0) begin
        fail($sformatf("read burst for volume %0d chunk %0d, which has no copy", volume, chunk));
        return;
      end
      piece = pending_copy[key][0];
      if (live.exists(key) && live[key].stopped)
        fail($sformatf("read burst for the stopped copy of volume %0d chunk %0d", volume, chunk));
      if (!block_copied(piece.offset, piece.offset + piece.length - 1, block))
        fail($sformatf("read burst for block %0d of volume %0d chunk %0d, which the write covers", block, volume, chunk));
      if (read_blocks.exists(key) && read_blocks[key].size() > 0 && read_blocks[key][$] >= block)
        fail($sformatf("read bursts of volume %0d chunk %0d not in ascending order (%0d after %0d)", volume, chunk, block,
                       read_blocks[key][$]));
      read_blocks[key].push_back(block);
    endfunction

    function void copy_read_beat(bit [7:0] volume, bit [17:0] chunk, bit [1:0] response, longint cycle);
      longint unsigned key = chunk_key(volume, {21'd0, chunk});
      if (response[1])
        read_failed[key] = 1;
      read_beats[key] = read_beats.exists(key) ? read_beats[key] + 1 : 1;
    endfunction

    // AXI write burst of a copy
    function void copy_write(bit [28:0] new_chunk, int block);
      if (write_blocks.exists(new_chunk) && write_blocks[new_chunk].size() > 0 && write_blocks[new_chunk][$] >= block)
        fail($sformatf("write bursts to new chunk %h not in ascending order (%0d after %0d)", new_chunk, block,
                       write_blocks[new_chunk][$]));
      if (by_new_chunk.exists(new_chunk) && live[by_new_chunk[new_chunk]].stopped)
        fail($sformatf("write burst for the stopped copy to new chunk %h", new_chunk));
      write_blocks[new_chunk].push_back(block);
    endfunction

    function void copy_write_beat(bit [28:0] new_chunk, int beat, logic [255:0] data, bit strobes);
      if (strobes) begin
        physical[beat_key(new_chunk, beat)] = data;
        written_ones[new_chunk][beat] = 1;
      end else
        written_zero[new_chunk][beat] = 1;
    endfunction

    function void copy_response(bit [28:0] new_chunk, bit [1:0] response, longint cycle);
      if (response[1])
        copy_failed[new_chunk] = 1;
      else
        write_ok[new_chunk] = write_ok.exists(new_chunk) ? write_ok[new_chunk] + 1 : 1;
      last_response_cycle[new_chunk] = cycle;
      if (by_new_chunk.exists(new_chunk))
        update_copy(by_new_chunk[new_chunk], cycle);
    endfunction

    // firmware's answers to a copy error
    function void stop_copy(longint unsigned key);
      if (live.exists(key))
        live[key].stopped = 1;
    endfunction

    function void restart_copy(longint unsigned key);
      if (!live.exists(key))
        return;
      live[key].stopped = 0;
      forget_copy(key, live[key].new_chunk);
    endfunction

    function void release_copy(longint unsigned key);
      if (!live.exists(key))
        return;
      live[key].stopped = 0;
      live[key].released = 1;
    endfunction

    function bit copy_in_flight();
      foreach (live[key])
        if (live[key].copy && !live[key].copy_done)
          return 1;
      foreach (pending_copy[key])
        if (pending_copy[key].size() > 0 && !live.exists(key))
          return 1;
      return 0;
    endfunction

    function bit idle();
      return outstanding == 0 && live.size() == 0;
    endfunction

    // bits of redirects whose records the last main reset lost
    int reverted[$];

    // main reset: every piece, entry, copy and free-list word in flight is lost
    function void reset();
      reverted.delete();
      foreach (unconfirmed[index]) begin
        bitmap[index] = 0;
        reverted.push_back(index);
      end
      unconfirmed.delete();
      by_tag.delete();
      order.delete();
      pending_copy.delete();
      live.delete();
      by_new_chunk.delete();
      read_blocks.delete();
      write_blocks.delete();
      write_ok.delete();
      read_beats.delete();
      written_ones.delete();
      written_zero.delete();
      last_response_cycle.delete();
      copy_failed.delete();
      read_failed.delete();
      free_words.delete();
      outstanding = 0;
      decisions = 0;
      redirects = 0;
      copies = 0;
      error_pieces = 0;
    endfunction

    function string summary();
      return $sformatf("%0d pieces, %0d redirects, %0d copies, %0d records, %0d error pieces",
                       pieces_seen, redirects, copies, records, error_pieces);
    endfunction

  endclass

endpackage
