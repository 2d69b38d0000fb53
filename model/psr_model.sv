// Reference model of the resolver's tables, check codes and lookups.
// It keeps every copy of every table word as the set of values that the copy
// may hold. A word being written, or cut by a reset, holds more than one, and a
// lookup then yields every result that some choice of those values gives, plus
// the busy results that an open configuration access allows.
package psr_model_pkg;

  localparam int RANGE = 0;
  localparam int SID = 1;
  localparam int MEMBER = 2;
  localparam int NEIGHBOR = 3;
  localparam int STATUS = 4;

  localparam int OP_WRITE = 1;
  localparam int OP_RAW_WRITE = 2;
  localparam int OP_READ = 3;
  localparam int OP_READ_BACK = 8;

  localparam int FLAG_NO_RANGE = 0;
  localparam int FLAG_SID_INVALID = 1;
  localparam int FLAG_CORRECTED = 2;
  localparam int FLAG_UNCORRECTABLE = 3;
  localparam int FLAG_MEMBER_INVALID = 4;
  localparam int FLAG_NEIGHBOR_INVALID = 5;
  localparam int FLAG_OUTSIDE_BLOCK = 6;
  localparam int FLAG_BUSY = 7;

  localparam int ACTION_SWAP = 0;
  localparam int ACTION_POP = 1;
  localparam int ACTION_IPV4_NULL = 2;
  localparam int ACTION_IPV6_NULL = 3;

  localparam int MAX_DECISIONS = 16;

  // Where a busy flag came from, for the lane's busy counter
  localparam int BUSY_NONE = 0;
  localparam int BUSY_LANE = 1;
  localparam int BUSY_TOP = 2;

  localparam logic [63:0] ERROR_BEAT = 64'hF000_0000_0000_0000;

  typedef struct packed {
    logic        valid;
    logic [19:0] label;
    logic [7:0]  port;
    logic [5:0]  neighbor;
    logic [1:0]  action;
    logic [7:0]  flags;
    logic [7:0]  tag;
  } result_t;

  typedef struct packed {
    result_t    result;
    logic [1:0] busy_place;
  } outcome_t;

  typedef struct packed {
    int lane;
    int table_code;
    int bank;
    int seq;
  } window_t;

  typedef struct packed {
    int          length;
    logic [63:0] choices;
  } prefix_t;

  // The functions carry no_inline_task, so that Verilator compiles each once;
  // inlined at every call of the bench, they made its build take minutes.

  // Header beat of a configuration packet
  function automatic logic [63:0] header(int operation, int table_code, int address, int count = 0, int lane = 0);
    /* verilator no_inline_task */
    logic [63:0] beat;
    beat = '0;
    beat[15:0] = address[15:0];
    beat[39:32] = count[7:0];
    beat[53:52] = lane[1:0];
    beat[59:56] = table_code[3:0];
    beat[63:60] = operation[3:0];
    return beat;
  endfunction

  // SEC-DED code
  function automatic int data_position(int index);
    /* verilator no_inline_task */
    int position;
    int seen;
    seen = 0;
    for (position = 1; position < 32; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (seen == index)
          return position;
        seen++;
      end
    end
    return -1;
  endfunction

  function automatic logic [5:0] secded_check(logic [25:0] data);
    /* verilator no_inline_task */
    logic [5:0] check;
    int position;
    check = '0;
    for (int index = 0; index < 26; index++) begin
      position = data_position(index);
      for (int i = 0; i < 5; i++)
        if (position[i] && data[index])
          check[i] = ~check[i];
    end
    check[5] = ^{data, check[4:0]};
    return check;
  endfunction

  function automatic logic [31:0] secded_entry(logic [25:0] data);
    /* verilator no_inline_task */
    return {secded_check(data), data};
  endfunction

  function automatic void secded_decode(input logic [31:0] raw, output logic [25:0] data,
                                        output bit corrected, output bit uncorrectable);
    /* verilator no_inline_task */
    logic [5:0] check;
    logic [4:0] syndrome;
    check = secded_check(raw[25:0]);
    syndrome = raw[30:26] ^ check[4:0];
    data = raw[25:0];
    corrected = 0;
    uncorrectable = 0;
    if (^raw) begin
      corrected = 1;
      for (int index = 0; index < 26; index++)
        if (data_position(index) == int'(syndrome))
          data[index] = ~data[index];
    end else if (syndrome != 0) begin
      uncorrectable = 1;
    end
  endfunction

  // A SID word as a normal write stores it
  function automatic logic [63:0] sid_word(logic [63:0] beat);
    /* verilator no_inline_task */
    return {secded_entry(beat[57:32]), secded_entry(beat[25:0])};
  endfunction

  // A member word as a normal write stores it
  function automatic logic [63:0] member_word(logic [63:0] beat);
    /* verilator no_inline_task */
    logic [63:0] word;
    word = beat;
    for (int slot = 0; slot < 4; slot++)
      word[16 * slot] = ^beat[16 * slot + 1 +: 15];
    return word;
  endfunction

  // SID entry fields
  function automatic logic [25:0] sid_data(bit valid, int action, int member_base, int slots, int spare = 0);
    /* verilator no_inline_task */
    logic [25:0] data;
    data = '0;
    data[0] = valid;
    data[2:1] = action[1:0];
    data[14:3] = member_base[11:0];
    data[20:15] = 6'(slots - 1);
    data[25:21] = spare[4:0];
    return data;
  endfunction

  function automatic logic [15:0] member_slot(bit valid, int neighbor, int port);
    /* verilator no_inline_task */
    logic [15:0] slot;
    slot = '0;
    slot[15] = valid;
    slot[14:9] = neighbor[5:0];
    slot[8:1] = port[7:0];
    slot[0] = ^slot[15:1];
    return slot;
  endfunction

  function automatic logic [31:0] neighbor_entry(bit valid, int size, int base);
    /* verilator no_inline_task */
    return {valid, size[10:0], base[19:0]};
  endfunction

  function automatic logic [63:0] range_word(bit valid, int base, int limit, int start, int algorithm);
    /* verilator no_inline_task */
    logic [63:0] word;
    word = '0;
    word[19:0] = base[19:0];
    word[39:20] = limit[19:0];
    word[49:40] = start[9:0];
    word[51:50] = algorithm[1:0];
    word[63] = valid;
    return word;
  endfunction

  function automatic string result_text(result_t result);
    /* verilator no_inline_task */
    return $sformatf("valid %0d label 0x%05h port %0d neighbor %0d action %0d flags 0x%02h tag 0x%02h",
                     result.valid, result.label, result.port, result.neighbor, result.action, result.flags, result.tag);
  endfunction

  // Totals when a clear of the counters was taken and when it was known done
  class status_clear;
    longint low[4][3] = '{default: '{default: 0}};
    longint high[4][3] = '{default: '{default: 0}};
  endclass

  class psr_model;

    int range_entries = 0;

    // Values that each copy of a word may hold, keyed by key_of()
    logic [63:0] values[int][$];
    bit          maybe_unknown[int];
    logic [63:0] latest[int];
    logic [63:0] earlier[int][$];
    bit          earlier_unknown[int];
    int          pending_seq[int];
    bit          finished[int];
    bit          cut[int];
    window_t     windows[$];
    int          version = 0;

    // Range entries start with their valid bit clear and the rest unknown
    bit          range_written[int];

    // Words with one known value, kept flat for the common case
    logic [63:0] firm[32768] = '{default: '0};
    bit          firm_known[32768] = '{default: 0};

    // Status counters as running totals of the results seen, per lane, for
    // corrected, uncorrectable and busy in the lane. A busy result that may
    // come from the lane or from the top counts only in the high total.
    longint      total_low[4][3] = '{default: '{default: 0}};
    longint      total_high[4][3] = '{default: '{default: 0}};
    status_clear clears[$];

    function new(int entries);
      range_entries = entries;
      // Range valid bits start clear after the first reset
      for (int lane = 0; lane < 4; lane++)
        for (int entry = 0; entry < 64; entry++) begin
          values[key_of(RANGE, lane, entry)] = {64'h0};
          refresh(key_of(RANGE, lane, entry));
        end
    endfunction

    function void refresh(int key);
      firm_known[key] = values.exists(key) && values[key].size() == 1 && !maybe_unknown.exists(key);
      firm[key] = firm_known[key] ? values[key][0] : '0;
    endfunction

    function int key_of(int table_code, int lane, int address);
      return (table_code * 4 + lane) * 2048 + address;
    endfunction

    function int table_words(int table_code);
      case (table_code)
        RANGE: return range_entries;
        SID: return 2048;
        MEMBER: return 1024;
        NEIGHBOR: return 256;
        default: return 1;
      endcase
    endfunction

    function int bank_of(int table_code, int address);
      case (table_code)
        SID: return address % 8;
        MEMBER: return address % 4;
        default: return 0;
      endcase
    endfunction

    // The word that a write stores, from its beat
    function logic [63:0] stored_word(int operation, int table_code, logic [63:0] beat);
      case (table_code)
        RANGE: return beat & {1'b1, 11'h0, 52'hF_FFFF_FFFF_FFFF};
        SID: return operation == OP_RAW_WRITE ? beat : sid_word(beat);
        MEMBER: return operation == OP_RAW_WRITE ? beat : member_word(beat);
        NEIGHBOR: return {32'h0, beat[31:0]};
        default: return beat;
      endcase
    endfunction

    function void add_value(int key, logic [63:0] word);
      logic [63:0] held[$];
      if (values.exists(key))
        held = values[key];
      foreach (held[i])
        if (held[i] === word)
          return;
      held.push_back(word);
      values[key] = held;
    endfunction

    // A write of one word to every copy, issued in packet seq. A word written
    // again before its earlier write is known complete may hold any of them.
    function void write(int operation, int table_code, int address, logic [63:0] beat, int seq);
      logic [63:0] word;
      int key;
      if (table_code == STATUS || table_code > NEIGHBOR)
        return;
      if (table_code == RANGE && address >= range_entries)
        return;
      word = stored_word(operation, table_code, beat);
      version++;
      for (int lane = 0; lane < 4; lane++) begin
        key = key_of(table_code, lane, address);
        earlier_unknown[key] = !values.exists(key) || maybe_unknown.exists(key);
        earlier[key] = {};
        if (values.exists(key))
          earlier[key] = values[key];
        if (!values.exists(key))
          maybe_unknown[key] = 1;
        add_value(key, word);
        refresh(key);
        latest[key] = word;
        range_written[key] = 1;
        pending_seq[key] = seq;
        finished.delete(key);
        cut.delete(key);
        if (table_code != RANGE)
          windows.push_back('{lane, table_code, bank_of(table_code, address), seq});
      end
    endfunction

    // A read of one copy takes a slot of its bank
    function void read(int table_code, int lane, int address, int seq);
      version++;
      if (table_code == SID || table_code == MEMBER || table_code == NEIGHBOR)
        windows.push_back('{lane, table_code, bank_of(table_code, address), seq});
    endfunction

    // Every packet before seq has finished
    function void commit(int seq);
      int keys[$];
      version++;
      foreach (pending_seq[key])
        if (pending_seq[key] < seq)
          keys.push_back(key);
      foreach (keys[i]) begin
        if (!cut.exists(keys[i])) begin
          values[keys[i]] = {latest[keys[i]]};
          maybe_unknown.delete(keys[i]);
          refresh(keys[i]);
        end
        pending_seq.delete(keys[i]);
        finished.delete(keys[i]);
        earlier.delete(keys[i]);
        earlier_unknown.delete(keys[i]);
      end
      for (int i = windows.size() - 1; i >= 0; i--)
        if (windows[i].seq < seq)
          windows.delete(i);
    endfunction

    // Every packet before seq has been answered, so a reset can no longer cut it
    function void finish(int seq);
      foreach (pending_seq[key])
        if (pending_seq[key] < seq)
          finished[key] = 1;
    endfunction

    // A reset dropped every packet not yet finished, perhaps between copies
    function void cut_pending();
      version++;
      foreach (pending_seq[key])
        if (!finished.exists(key))
          cut[key] = 1;
    endfunction

    function void cut_packet(int seq);
      version++;
      foreach (pending_seq[key])
        if (pending_seq[key] == seq)
          cut[key] = 1;
    endfunction

    // Nothing is being written, cut or read, so a lookup has one result
    function bit settled();
      return pending_seq.size() == 0 && cut.size() == 0 && windows.size() == 0;
    endfunction

    function int unsettled_words();
      return cut.size();
    endfunction

    function void core_reset();
      logic [63:0] cleared[$];
      version++;
      for (int lane = 0; lane < 4; lane++)
        for (int entry = 0; entry < 64; entry++) begin
          cleared = values[key_of(RANGE, lane, entry)];
          foreach (cleared[i])
            cleared[i][63] = 1'b0;
          values[key_of(RANGE, lane, entry)] = {};
          foreach (cleared[i])
            add_value(key_of(RANGE, lane, entry), cleared[i]);
          refresh(key_of(RANGE, lane, entry));
          if (latest.exists(key_of(RANGE, lane, entry)))
            latest[key_of(RANGE, lane, entry)][63] = 1'b0;
        end
    endfunction

    // Values that a read in packet seq may return
    function void read_options(int table_code, int lane, int address, int seq, ref logic [63:0] options[$], output bit unknown);
      int key;
      options = {};
      unknown = 0;
      if (table_code == RANGE && address >= range_entries) begin
        options = {64'h0};
        return;
      end
      key = key_of(table_code, lane, address);
      if (!values.exists(key) || (table_code == RANGE && !range_written[key])) begin
        unknown = 1;
        return;
      end
      if (pending_seq.exists(key) && pending_seq[key] >= seq) begin
        options = earlier[key];
        unknown = earlier_unknown[key];
      end else if (pending_seq.exists(key) && !cut.exists(key)) begin
        options = {latest[key]};
      end else begin
        options = values[key];
        unknown = maybe_unknown.exists(key);
      end
    endfunction

    // A read-back showed what one copy holds
    function void observed(int table_code, int lane, int address, logic [63:0] word);
      int key;
      key = key_of(table_code, lane, address);
      if (table_code == RANGE && address >= range_entries)
        return;
      if (pending_seq.exists(key) || !values.exists(key))
        return;
      version++;
      values[key] = {word};
      maybe_unknown.delete(key);
      cut.delete(key);
      refresh(key);
    endfunction

    // The value of a settled word
    function logic [63:0] word_now(int table_code, int lane, int address);
      int key;
      key = key_of(table_code, lane, address);
      if (!values.exists(key) || values[key].size() != 1)
        $fatal(1, "model: word %0d of table %0d in lane %0d is not settled", address, table_code, lane);
      return values[key][0];
    endfunction

    function bit window_open(int lane, int table_code, int bank);
      if (windows.size() == 0)
        return 0;
      foreach (windows[i])
        if (windows[i].lane == lane && windows[i].table_code == table_code && windows[i].bank == bank)
          return 1;
      return 0;
    endfunction

    // Distinct values of a word in the part that a lookup uses
    function void used_values(int key, int shift, int width, ref logic [63:0] found[$], output bit unknown);
      logic [63:0] mask;
      logic [63:0] part;
      logic [63:0] held[$];
      bit seen;
      mask = width == 64 ? '1 : (64'h1 << width) - 1;
      if (firm_known[key]) begin
        found = {(firm[key] >> shift) & mask};
        unknown = 0;
        return;
      end
      found = {};
      unknown = !values.exists(key) || maybe_unknown.exists(key);
      if (!values.exists(key))
        return;
      held = values[key];
      foreach (held[i]) begin
        part = (held[i] >> shift) & mask;
        seen = 0;
        foreach (found[j])
          if (found[j] === part)
            seen = 1;
        if (!seen)
          found.push_back(part);
      end
    endfunction

    function bit range_hits(logic [63:0] word, logic [19:0] label);
      return word[63] && word[19:0] <= label && label <= word[39:20];
    endfunction

    // One walk through the tables, taking the given choice at each word with
    // several values and the first value past the prefix
    function void walk(int lane, logic [19:0] label, logic [15:0] hash, logic [7:0] tag,
                       prefix_t prefix, ref int alternatives[$], ref logic [63:0] taken,
                       ref outcome_t found[$], ref bit unknown);
      result_t result;
      result_t busy;
      logic [63:0] options[$];
      logic [63:0] entry;
      logic [63:0] winner;
      logic [31:0] raw;
      logic [25:0] data;
      logic [15:0] slot_bits;
      logic [31:0] neighbor_bits;
      bit missing;
      bit corrected;
      bit uncorrectable;
      bit hit;
      bit racing;
      int decision;
      int choice;
      int index;
      int algorithm;
      int word_address;
      int member_base;
      int slots;
      int slot;
      int neighbor;
      int action;
      int block_base;
      int block_size;
      int outgoing;

      decision = 0;
      alternatives = {};
      taken = '0;
      result = '0;
      result.valid = 1;
      result.tag = tag;
      busy = result;
      busy.flags[FLAG_BUSY] = 1;

      // Range compare and select
      hit = 0;
      racing = 0;
      // A lookup whose compare saw the entry before its write, and hit it, may race
      for (int e = 0; e < range_entries && pending_seq.size() > 0; e++) begin
        if (pending_seq.exists(key_of(RANGE, lane, e))) begin
          options = earlier[key_of(RANGE, lane, e)];
          foreach (options[i])
            if (range_hits(options[i], label))
              racing = 1;
        end
      end

      // The race is checked first, and a racing lookup needs no SID bank
      if (racing)
        found.push_back('{busy, 2'(BUSY_LANE)});
      for (int e = 0; e < range_entries && !hit; e++) begin
        if (firm_known[key_of(RANGE, lane, e)]) begin
          if (range_hits(firm[key_of(RANGE, lane, e)], label)) begin
            hit = 1;
            winner = firm[key_of(RANGE, lane, e)];
          end
          continue;
        end
        used_values(key_of(RANGE, lane, e), 0, 64, options, missing);
        if (missing) begin
          unknown = 1;
          return;
        end
        // Values that miss alike are one choice
        for (int i = options.size() - 1; i >= 0; i--)
          if (!range_hits(options[i], label))
            options[i] = '0;
        used_values_dedupe(options);
        choice = 0;
        if (options.size() > 1) begin
          choice = decision < prefix.length ? int'(prefix.choices[4 * decision +: 4]) : 0;
          alternatives.push_back(options.size());
          taken[4 * decision +: 4] = 4'(choice);
          decision++;
        end
        entry = options[choice];
        if (range_hits(entry, label)) begin
          hit = 1;
          winner = entry;
        end
      end
      if (!hit) begin
        result.flags[FLAG_NO_RANGE] = 1;
        found.push_back('{result, 2'(BUSY_NONE)});
        return;
      end
      index = int'(label) - int'(winner[19:0]) + int'(winner[49:40]);
      algorithm = int'(winner[51:50]);
      if (index > 1023) begin
        result.flags[FLAG_NO_RANGE] = 1;
        found.push_back('{result, 2'(BUSY_NONE)});
        return;
      end

      // SID entry
      word_address = algorithm * 512 + index / 2;
      if (window_open(lane, SID, bank_of(SID, word_address)))
        found.push_back('{busy, 2'(BUSY_LANE)});
      used_values(key_of(SID, lane, word_address), 32 * (index % 2), 32, options, missing);
      if (missing) begin
        unknown = 1;
        return;
      end
      choice = 0;
      if (options.size() > 1) begin
        choice = decision < prefix.length ? int'(prefix.choices[4 * decision +: 4]) : 0;
        alternatives.push_back(options.size());
        taken[4 * decision +: 4] = 4'(choice);
        decision++;
      end
      raw = options[choice][31:0];
      secded_decode(raw, data, corrected, uncorrectable);
      result.flags[FLAG_CORRECTED] = corrected;
      busy.flags[FLAG_CORRECTED] = corrected;
      if (uncorrectable) begin
        result.flags[FLAG_UNCORRECTABLE] = 1;
        found.push_back('{result, 2'(BUSY_NONE)});
        return;
      end
      if (!data[0]) begin
        result.flags[FLAG_SID_INVALID] = 1;
        found.push_back('{result, 2'(BUSY_NONE)});
        return;
      end
      action = int'(data[2:1]);
      member_base = int'(data[14:3]);
      slots = int'(data[20:15]) + 1;
      slot = member_base + ((int'(hash) * slots) >> 16);
      if (slot > 4095) begin
        result.flags[FLAG_MEMBER_INVALID] = 1;
        found.push_back('{result, 2'(BUSY_NONE)});
        return;
      end

      // Member slot
      if (window_open(lane, MEMBER, bank_of(MEMBER, slot / 4)))
        found.push_back('{busy, 2'(BUSY_LANE)});
      used_values(key_of(MEMBER, lane, slot / 4), 16 * (slot % 4), 16, options, missing);
      if (missing) begin
        unknown = 1;
        return;
      end
      choice = 0;
      if (options.size() > 1) begin
        choice = decision < prefix.length ? int'(prefix.choices[4 * decision +: 4]) : 0;
        alternatives.push_back(options.size());
        taken[4 * decision +: 4] = 4'(choice);
        decision++;
      end
      slot_bits = options[choice][15:0];
      if (!slot_bits[15] || ^slot_bits) begin
        result.flags[FLAG_MEMBER_INVALID] = 1;
        found.push_back('{result, 2'(BUSY_NONE)});
        return;
      end
      neighbor = int'(slot_bits[14:9]);

      // Neighbor entry and translate
      if (window_open(lane, NEIGHBOR, 0))
        found.push_back('{busy, 2'(BUSY_TOP)});
      used_values(key_of(NEIGHBOR, lane, neighbor * 4 + algorithm), 0, 32, options, missing);
      if (missing) begin
        unknown = 1;
        return;
      end
      choice = 0;
      if (options.size() > 1) begin
        choice = decision < prefix.length ? int'(prefix.choices[4 * decision +: 4]) : 0;
        alternatives.push_back(options.size());
        taken[4 * decision +: 4] = 4'(choice);
        decision++;
      end
      neighbor_bits = options[choice][31:0];
      if (!neighbor_bits[31]) begin
        result.flags[FLAG_NEIGHBOR_INVALID] = 1;
        found.push_back('{result, 2'(BUSY_NONE)});
        return;
      end
      block_base = int'(neighbor_bits[19:0]);
      block_size = int'(neighbor_bits[30:20]);
      case (action)
        ACTION_SWAP: begin
          outgoing = block_base + index;
          if (index >= block_size || outgoing > 20'hFFFFF) begin
            result.flags[FLAG_OUTSIDE_BLOCK] = 1;
            found.push_back('{result, 2'(BUSY_NONE)});
            return;
          end
          result.label = 20'(outgoing);
        end
        ACTION_IPV6_NULL: result.label = 20'd2;
        default: result.label = 20'd0;
      endcase
      result.port = slot_bits[8:1];
      result.neighbor = 6'(neighbor);
      result.action = 2'(action);
      found.push_back('{result, 2'(BUSY_NONE)});
    endfunction

    function void used_values_dedupe(ref logic [63:0] options[$]);
      logic [63:0] kept[$];
      bit seen;
      foreach (options[i]) begin
        seen = 0;
        foreach (kept[j])
          if (kept[j] === options[i])
            seen = 1;
        if (!seen)
          kept.push_back(options[i]);
      end
      options = kept;
    endfunction

    // Every result that a lookup may give; unknown when it reaches a word that was never written
    function void resolve(int lane, logic [19:0] label, logic [15:0] hash, logic [7:0] tag,
                          ref outcome_t outcomes[$], output bit unknown);
      prefix_t work[$];
      prefix_t prefix;
      int alternatives[$];
      logic [63:0] taken;
      outcome_t found[$];
      bit seen;
      outcomes = {};
      unknown = 0;
      work.push_back('{0, 64'h0});
      while (work.size() > 0) begin
        prefix = work.pop_front();
        found = {};
        walk(lane, label, hash, tag, prefix, alternatives, taken, found, unknown);
        if (unknown)
          return;
        if (alternatives.size() > MAX_DECISIONS)
          $fatal(1, "model: a lookup meets more than %0d words with several values", MAX_DECISIONS);
        foreach (found[i]) begin
          seen = 0;
          foreach (outcomes[j])
            if (outcomes[j] === found[i])
              seen = 1;
          if (!seen)
            outcomes.push_back(found[i]);
        end
        for (int d = prefix.length; d < alternatives.size(); d++)
          for (int c = 1; c < alternatives[d]; c++) begin
            prefix_t next;
            next.length = d + 1;
            next.choices = taken & ((64'h1 << (4 * d)) - 1);
            next.choices[4 * d +: 4] = 4'(c);
            work.push_back(next);
          end
      end
    endfunction

    // The one result of a lookup whose words are all settled
    function result_t expected(int lane, logic [19:0] label, logic [15:0] hash, logic [7:0] tag);
      outcome_t outcomes[$];
      bit unknown;
      resolve(lane, label, hash, tag, outcomes, unknown);
      if (unknown || outcomes.size() != 1)
        $fatal(1, "model: lookup of label 0x%05h in lane %0d has %0d results (unknown %0d)",
               label, lane, outcomes.size(), unknown);
      return outcomes[0].result;
    endfunction

    // Status counters
    function void count_result(int lane, result_t seen, outcome_t outcomes[$]);
      bit lane_busy;
      bit top_busy;
      if (seen.flags[FLAG_CORRECTED]) begin
        total_low[lane][0]++;
        total_high[lane][0]++;
      end
      if (seen.flags[FLAG_UNCORRECTABLE]) begin
        total_low[lane][1]++;
        total_high[lane][1]++;
      end
      if (seen.flags[FLAG_BUSY]) begin
        lane_busy = 0;
        top_busy = 0;
        foreach (outcomes[i])
          if (outcomes[i].result === seen) begin
            lane_busy |= int'(outcomes[i].busy_place) == BUSY_LANE;
            top_busy |= int'(outcomes[i].busy_place) == BUSY_TOP;
          end
        if (lane_busy)
          total_high[lane][2]++;
        if (lane_busy && !top_busy)
          total_low[lane][2]++;
      end
    endfunction

    // A clear taken by a status write or a core reset; returns its number
    function int clear_started();
      status_clear clear;
      clear = new();
      clear.low = total_low;
      clear.high = total_high;
      clears.push_back(clear);
      return clears.size() - 1;
    endfunction

    function void clear_done(int number);
      clears[number].high = total_high;
    endfunction

    // Check a status word read between the totals low_at_read and now, after clear number
    function string status_mismatch(logic [63:0] word, int lane, longint low_at_read[3], int clear_number);
      longint low;
      longint high;
      if (int'(word[63:48]) != range_entries)
        return $sformatf("status bits 63:48 are %0d, RANGE_ENTRIES is %0d", word[63:48], range_entries);
      for (int c = 0; c < 3; c++) begin
        low = clear_number < 0 ? low_at_read[c] : low_at_read[c] - clears[clear_number].high[lane][c];
        high = clear_number < 0 ? total_high[lane][c] : total_high[lane][c] - clears[clear_number].low[lane][c];
        if (low < 0)
          low = 0;
        if (low > 65535)
          low = 65535;
        if (high > 65535)
          high = 65535;
        if (longint'(word[16 * c +: 16]) < low || longint'(word[16 * c +: 16]) > high)
          return $sformatf("status counter %0d of lane %0d is %0d, expected %0d to %0d", c, lane, word[16 * c +: 16], low, high);
      end
      return "";
    endfunction

  endclass

endpackage
