// Reference model of the slice

package yl2_model_pkg;
  import yl2_tb_pkg::*;

  class request_record;
    int tag = 0;
    bit write = 0;
    int core = 0;
    int id = 0;
    line_addr_t line = '0;
    int chunk = 0;
    logic [15:0] enables = '0;
    logic [127:0] bytes = '0;
    int unsigned order = 0;
    line_data_t expected = '0;
    logic [15:0] poisoned = '0;
    bit changes = 0;
    bit beat0_seen = 0;
    longint unsigned beat0_cycle = 0;
  endclass

  typedef struct {
    int unsigned order;
    line_data_t data;
  } snapshot_t;

  // A store that changed a line
  typedef struct {
    int unsigned order;
    int core;
  } change_t;

  // An invalidation that a store made necessary, with the cores not yet reached
  typedef struct {
    int unsigned order;
    logic [7:0] targets;
    int core;
  } owed_invalidation_t;

  class yl2_model;
    // Memory image and the line as left by every store taken, in taking order
    line_data_t memory[line_addr_t];
    line_data_t current[line_addr_t];
    logic [15:0] poisoned[line_addr_t];
    line_data_t poisoned_bits[line_addr_t];

    // Requests taken and not answered
    request_record outstanding[8][16];
    int outstanding_count = 0;
    int unsigned next_order = 0;

    // Line states that a writeback may carry, from the last acknowledged store on
    snapshot_t writeback_choices[line_addr_t][$];

    // Copies in the cores' L1 caches, each with the order number of the read that brought it
    int unsigned l1_copy[8][line_addr_t];

    // Invalidations still owed, and the stores that changed each line
    owed_invalidation_t owed[line_addr_t][$];
    change_t changed_by[line_addr_t][$];

    // The last read beat of each cycle, for same-cycle checks against invalidations
    longint unsigned beat_cycle = 0;
    bit beat_seen = 0;
    int beat_core = 0;
    line_addr_t beat_line = 0;

    // Timing of every request by tag
    longint unsigned accept_cycle[int];
    longint unsigned first_beat_cycle[int];
    longint unsigned done_cycle[int];

    // Counts for directed checks and figures
    int invalidations_of[line_addr_t];
    logic [7:0] last_cores_of[line_addr_t];
    int writebacks_of[line_addr_t];
    int reads_of[line_addr_t];
    longint unsigned last_accept_of[line_addr_t];
    int invalidate_all_count = 0;
    int read_done_count = 0;
    int store_done_count = 0;
    int silent_count = 0;

    // Bits 7:6 that replace req_addr[3:2] in the line of a request, when a test sets them
    int slice = -1;

    // Memory image
    function line_data_t memory_line(line_addr_t line);
      if (memory.exists(line))
        return memory[line];
      return pattern_line(line);
    endfunction

    function line_data_t current_line(line_addr_t line);
      if (current.exists(line))
        return current[line];
      return memory_line(line);
    endfunction

    function logic [15:0] poisoned_words(line_addr_t line);
      if (poisoned.exists(line))
        return poisoned[line];
      return 16'h0;
    endfunction

    // Words of a chunk
    function logic [15:0] chunk_words(int chunk);
      return 16'hF << (4 * chunk);
    endfunction

    function bit has_older_read(int core, line_addr_t line, int unsigned limit);
      for (int id = 0; id < 16; id++) begin
        request_record record = outstanding[core][id];
        if (record != null && !record.write && record.line == line && record.order < limit)
          return 1;
      end
      return 0;
    endfunction

    function bit has_read(int core, line_addr_t line);
      for (int id = 0; id < 16; id++) begin
        request_record record = outstanding[core][id];
        if (record != null && !record.write && record.line == line)
          return 1;
      end
      return 0;
    endfunction

    function bit holds(int core, line_addr_t line);
      return l1_copy[core].exists(line);
    endfunction

    function int copies(int core);
      return l1_copy[core].num();
    endfunction

    // Request taken by the slice
    function void accept(int tag, int core, int id, bit write, logic [37:0] address, logic [15:0] enables,
                         logic [127:0] bytes);
      request_record record;
      line_data_t old_line;
      line_data_t after;
      logic [15:0] bad;

      if (outstanding[core][id] != null)
        fail($sformatf("core %0d id %0d taken again before its response", core, id));
      record = new;
      next_order++;
      record.tag = tag;
      record.write = write;
      record.core = core;
      record.id = id;
      record.line = line_of(address);
      if (slice >= 0)
        record.line[1:0] = 2'(slice);
      record.chunk = int'(address[1:0]);
      record.enables = enables;
      record.bytes = bytes;
      record.order = next_order;
      accept_cycle[tag] = cycle;
      last_accept_of[record.line] = cycle;

      old_line = current_line(record.line);
      bad = poisoned_words(record.line);
      if (!write) begin
        record.expected = old_line;
        record.poisoned = bad;
      end else begin
        after = merge_chunk(old_line, record.chunk, enables, bytes);

        // Uncorrectable words are rewritten as the fixed pattern, whatever the bytes
        for (int word = 0; word < 16; word++)
          if (bad[word] && chunk_words(record.chunk)[word]) begin
            after[32 * word +: 32] = old_line[32 * word +: 32];
            poisoned_bits[record.line][32 * word +: 32] = 32'h0;
          end
        record.changes = (after != old_line) || ((bad & chunk_words(record.chunk)) != 0);
        if (record.changes) begin
          logic [7:0] targets = 0;
          current[record.line] = after;
          changed_by[record.line].push_back('{order: record.order, core: core});
          if (changed_by[record.line].size() > 64)
            void'(changed_by[record.line].pop_front());
          for (int other = 0; other < 8; other++)
            if (other != core && (holds(other, record.line) || has_read(other, record.line)))
              targets[other] = 1'b1;
          if (targets != 0)
            owed[record.line].push_back('{order: record.order, targets: targets, core: core});
        end else begin
          silent_count++;
        end
        record.expected = current_line(record.line);
        if (!writeback_choices.exists(record.line) || writeback_choices[record.line].size() == 0)
          writeback_choices[record.line].push_back('{order: 0, data: old_line});
        writeback_choices[record.line].push_back('{order: record.order, data: record.expected});
      end
      outstanding[core][id] = record;
      outstanding_count++;
    endfunction

    // Every invalidation owed before this response must have crossed
    function void check_order(request_record record, bit inclusive, string what);
      if (!owed.exists(record.line))
        return;
      foreach (owed[record.line][index]) begin
        owed_invalidation_t entry = owed[record.line][index];
        if (entry.targets != 0 && (entry.order < record.order
                                   || (inclusive && entry.order == record.order)))
          fail($sformatf("%s of line %s to core %0d (id %0d) left before the invalidation to cores %08b owed by the store of core %0d taken earlier",
                         what, hex_line(record.line), record.core, record.id, entry.targets, entry.core));
      end
    endfunction

    // Fail when another core keeps a copy that misses a store acknowledged by now. A core's own stores
    // reach its write-through L1 directly, so they never make its copy old.
    function void check_coherence(request_record record);
      for (int other = 0; other < 8; other++) begin
        if (other == record.core || !holds(other, record.line))
          continue;
        foreach (changed_by[record.line][index]) begin
          change_t change = changed_by[record.line][index];
          if (change.core != other && change.order > l1_copy[other][record.line] && change.order <= record.order) begin
            fail($sformatf("store of core %0d to line %s acknowledged while core %0d still holds an old copy",
                           record.core, hex_line(record.line), other));
            break;
          end
        end
      end
    endfunction

    function void complete(request_record record);
      done_cycle[record.tag] = cycle;
      outstanding[record.core][record.id] = null;
      outstanding_count--;
    endfunction

    // Response port, returning 1 when the request is answered
    function bit response(int core, int id, bit acknowledge, bit beat, bit error, logic [255:0] data);
      request_record record = outstanding[core][id];
      bit error_expected;

      if (record == null) begin
        fail($sformatf("response to core %0d id %0d, which has no request outstanding", core, id));
        return 0;
      end

      // Store acknowledgement
      if (acknowledge) begin
        if (!record.write) begin
          fail($sformatf("acknowledgement to core %0d id %0d, which is a read", core, id));
          return 0;
        end
        check_order(record, 1, "acknowledgement");
        check_coherence(record);
        while (writeback_choices.exists(record.line) && writeback_choices[record.line].size() > 1
               && writeback_choices[record.line][0].order < record.order)
          void'(writeback_choices[record.line].pop_front());
        store_done_count++;
        complete(record);
        return 1;
      end

      // Read beats
      if (record.write) begin
        fail($sformatf("read beat to core %0d id %0d, which is a store", core, id));
        return 0;
      end
      if (beat == 1'b0) begin
        if (record.beat0_seen)
          fail($sformatf("second beat 0 to core %0d id %0d", core, id));
        record.beat0_seen = 1;
        record.beat0_cycle = cycle;
        first_beat_cycle[record.tag] = cycle;
        check_order(record, 0, "read beat");
      end else begin
        if (!record.beat0_seen)
          fail($sformatf("beat 1 to core %0d id %0d before its beat 0", core, id));
        else if (cycle != record.beat0_cycle + 1)
          fail($sformatf("beats of core %0d id %0d not in consecutive cycles", core, id));
      end
      beat_seen = 1;
      beat_cycle = cycle;
      beat_core = core;
      beat_line = record.line;

      // Data and error flag of the half
      error_expected = |record.poisoned[8 * beat +: 8];
      if (error != error_expected)
        fail($sformatf("rsp_error %0b on beat %0d of line %s to core %0d, expected %0b", error, beat,
                       hex_line(record.line), core, error_expected));
      for (int slot = 0; slot < 8; slot++) begin
        int word = 8 * beat + slot;
        if (!record.poisoned[word] && data[32 * slot +: 32] !== record.expected[32 * word +: 32])
          fail($sformatf("word %0d of line %s to core %0d is %08h, expected %08h", word,
                         hex_line(record.line), core, data[32 * slot +: 32], record.expected[32 * word +: 32]));
      end

      if (beat == 1'b1) begin
        l1_copy[core][record.line] = record.order;
        read_done_count++;
        complete(record);
        return 1;
      end
      return 0;
    endfunction

    // Invalidation port
    function void invalidation(bit everything, line_addr_t line, logic [7:0] cores);
      line_addr_t lines[$];

      if (everything)
        invalidate_all_count++;
      else begin
        invalidations_of[line] = invalidations_of.exists(line) ? invalidations_of[line] + 1 : 1;
        last_cores_of[line] = cores;
      end

      for (int core = 0; core < 8; core++) begin
        if (!cores[core])
          continue;

        // A read beat of the same line in the same cycle has no defined order
        if (beat_seen && beat_cycle == cycle && beat_core == core && (everything || beat_line == line))
          fail($sformatf("invalidation and a read beat of line %s reach core %0d in one cycle",
                         hex_line(beat_line), core));

        // A read whose beat 0 has left must not be split by an invalidation of its line
        for (int id = 0; id < 16; id++) begin
          request_record record = outstanding[core][id];
          if (record != null && !record.write && record.beat0_seen && (everything || record.line == line))
            fail($sformatf("invalidation of line %s crossed between the beats of core %0d id %0d",
                           hex_line(record.line), core, id));
        end

        if (everything)
          l1_copy[core].delete();
        else
          l1_copy[core].delete(line);
      end

      // Settle the owed invalidations that this one delivers
      if (everything) begin
        foreach (owed[key])
          lines.push_back(key);
      end else if (owed.exists(line)) begin
        lines.push_back(line);
      end
      foreach (lines[index]) begin
        line_addr_t key = lines[index];
        owed_invalidation_t kept[$];
        foreach (owed[key][entry]) begin
          owed_invalidation_t item = owed[key][entry];
          for (int core = 0; core < 8; core++)
            if (cores[core] && item.targets[core] && !has_older_read(core, key, item.order))
              item.targets[core] = 1'b0;
          if (item.targets != 0)
            kept.push_back(item);
        end
        owed[key] = kept;
      end
    endfunction

    // Memory read burst
    function line_data_t memory_read(line_addr_t line);
      reads_of[line] = reads_of.exists(line) ? reads_of[line] + 1 : 1;
      return memory_line(line);
    endfunction

    // Memory write burst, which must carry the line after some prefix of its stores
    function void memory_write(line_addr_t line, line_data_t data);
      logic [15:0] bad = poisoned_words(line);
      bit matched = 0;
      line_data_t mask = '1;
      line_data_t raw = poisoned_bits.exists(line) ? poisoned_bits[line] : '0;
      snapshot_t choices[$];

      for (int word = 0; word < 16; word++)
        if (bad[word])
          mask[32 * word +: 32] = 32'h0;
      if (writeback_choices.exists(line) && writeback_choices[line].size() > 0)
        choices = writeback_choices[line];
      else
        choices.push_back('{order: 0, data: current_line(line)});
      foreach (choices[index])
        if (((choices[index].data ^ data) & mask) == '0)
          matched = 1;
      for (int word = 0; word < 16; word++)
        if (bad[word] && data[32 * word +: 32] !== raw[32 * word +: 32]) begin
          fail($sformatf("writeback of line %s word %0d is %08h, expected the stored bits %08h",
                         hex_line(line), word, data[32 * word +: 32], raw[32 * word +: 32]));
          matched = 1;
        end
      if (!matched) begin
        line_data_t latest = choices[choices.size() - 1].data;
        for (int word = 0; word < 16; word++)
          if (data[32 * word +: 32] !== latest[32 * word +: 32]) begin
            fail($sformatf("writeback of line %s word %0d is %08h, expected %08h (no order of its stores gives it)",
                           hex_line(line), word, data[32 * word +: 32], latest[32 * word +: 32]));
            break;
          end
      end
      memory[line] = data;
      writebacks_of[line] = writebacks_of.exists(line) ? writebacks_of[line] + 1 : 1;

      // The line left the slice, so its uncorrectable words are now the bits written
      if (bad != 0) begin
        line_data_t value = current_line(line);
        for (int word = 0; word < 16; word++)
          if (bad[word])
            value[32 * word +: 32] = data[32 * word +: 32];
        current[line] = value;
        poisoned.delete(line);
        poisoned_bits.delete(line);
      end
    endfunction

    // Error planting
    function void plant_uncorrectable(line_addr_t line, int word, logic [31:0] flips);
      line_data_t value = current_line(line);
      poisoned[line] = poisoned_words(line) | (16'h1 << word);
      if (!poisoned_bits.exists(line))
        poisoned_bits[line] = '0;
      poisoned_bits[line][32 * word +: 32] = value[32 * word +: 32] ^ flips;
    endfunction

    // A dropped way loses whatever the slice held of its line
    function void drop_line(line_addr_t line);
      current.delete(line);
      poisoned.delete(line);
      poisoned_bits.delete(line);
      writeback_choices.delete(line);
    endfunction

    // Drop every request and forget the lines at rst_n
    function void reset_core_domain();
      for (int core = 0; core < 8; core++)
        for (int id = 0; id < 16; id++)
          outstanding[core][id] = null;
      outstanding_count = 0;
      current.delete();
      poisoned.delete();
      poisoned_bits.delete();
      writeback_choices.delete();
      owed.delete();
      changed_by.delete();
      beat_seen = 0;
    endfunction

    // Lines that differ between the slice's data and the memory image
    function int unflushed_lines();
      int count = 0;
      foreach (current[line])
        if ((current[line] ^ memory_line(line)) != '0) begin
          if (count < 4)
            note($sformatf("line %s differs from memory", hex_line(line)));
          count++;
        end
      return count;
    endfunction

    function int owed_count();
      int count = 0;
      foreach (owed[line])
        count += owed[line].size();
      return count;
    endfunction
  endclass

  yl2_model model;

endpackage
