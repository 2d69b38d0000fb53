// Test cases of psr_top_tb, as methods of its class bench

    // Checks that need the model settled
    static function automatic void expect_lookup(int pipe, logic [19:0] label, logic [15:0] hash, logic [7:0] flags, logic [19:0] outgoing = 0,
                                          int action = -1);
      result_t result;
      result = model.expected(pipe, label, hash, 8'h00);
      assert (result.flags == flags && (flags != 0 || result.label == outgoing) && (action < 0 || int'(result.action) == action))
        else report($sformatf("model gives %s for label 0x%05h hash 0x%04h, the hand value is flags 0x%02h label 0x%05h",
                              result_text(result), label, hash, flags, outgoing));
      plan(pipe, label, hash, 8'(random_word()));
    endfunction

    static task automatic run_planned();
      int most;
      most = 0;
      for (int pipe = 0; pipe < 4; pipe++)
        if (planned[pipe].size() > most)
          most = planned[pipe].size();
      wait_core(most + LATENCY + 2);
    endtask

    static function automatic int busy_total(int pipe);
      return busy_edges[pipe].size();
    endfunction

    // Sustained workload
    static task automatic test_workload();
      int word_address;
      logic [63:0] word;
      longint first_edge;
      real figure;
      start_up(1);

      // A few planted single errors, so that some results carry the corrected flag
      for (int i = 0; i < 6; i++) begin
        word_address = sid_loaded_list[random_below(sid_loaded_list.size())];
        if (reserved_word(SID, word_address))
          continue;
        word = model.word_now(SID, 0, word_address);
        word[random_below(64)] ^= 1'b1;
        send(make_write(SID, word_address, {word}, OP_RAW_WRITE));
        cfg_sync();
      end

      base_pool(3, 0);
      lookups_on(100);
      wait_core(200);
      first_edge = core_edge + 20;
      window_start = first_edge;
      window_end = first_edge + 3999;
      window_results = 0;
      wait_core(int'(window_end - core_edge) + 2);
      figure = real'(window_results) / 4000.0;
      case_note("WORKLOAD", $sformatf("%0d results in the 4000 cycles from core edge %0d on all four pipes, %0d of them forwardable",
                                      window_results, first_edge, window_forwarded));
      $display("FIGURE resolutions_per_cycle %0.4f", figure);
      $display("FIGURE workload_from_ns %0.1f", real'(window_start) * core_period);
      $display("FIGURE workload_to_ns %0.1f", real'(window_end) * core_period);
      assert (window_results == 16000)
        else report($sformatf("the workload window has %0d results, not 16000", window_results));

      // RA-1 in every range entry: under full-rate lookups that hit it, the entry
      // moves to a label that nothing looks up, which makes exactly one lookup per
      // lane busy, and moves back, which makes none busy, since the lookup that
      // raced saw no hit
      for (int e = 0; e < range_entries; e++) begin
        label_pool = {};
        for (int label = int'(range_plan[e][19:0]); label <= int'(range_plan[e][39:20]); label++)
          if (first_hit(20'(label)) == e)
            label_pool.push_back(20'(label));
        if (label_pool.size() == 0)
          continue;
        wait_core(LATENCY + 4);
        entry_race(e, {range_plan[e][63:40], 20'hEFFFF, 20'hEFFFF}, 1);
        entry_race(e, range_plan[e], 0);
      end
      case_note("RA-1-EVERY-ENTRY", $sformatf("each of the %0d range entries moved away and back under full-rate lookups that hit it: one busy lookup per lane, then none",
                                              range_entries));
    endtask

    static task automatic entry_race(int entry, logic [63:0] word, int busy_wanted);
      int busy_before[4];
      for (int pipe = 0; pipe < 4; pipe++)
        busy_before[pipe] = busy_total(pipe);
      send(make_write(RANGE, entry, {word}));
      cfg_sync();
      for (int pipe = 0; pipe < 4; pipe++)
        assert (busy_total(pipe) - busy_before[pipe] == busy_wanted)
          else report($sformatf("RA-1 entry %0d lane %0d: %0d busy lookups for a write of the entry, expected %0d", entry, pipe,
                                busy_total(pipe) - busy_before[pipe], busy_wanted));
    endtask

    static function automatic bit reserved_word(int table_code, int address);
      int key;
      key = model.key_of(table_code, 0, address);
      return reservations.exists(key) && !reservations[key].committed;
    endfunction

    static function automatic void reserve(cfg_packet packet);
      for (int i = 1; i < packet.beats.size(); i++)
        reservations[model.key_of(packet.table_code, 0, (packet.address + i - 1) % words_of(packet.table_code))] = packet;
    endfunction

    // One random configuration packet
    static task automatic random_operation(bit allow_clear);
      bit raw;
      int roll;
      int count;
      int start;
      int lane;
      int table_code;
      logic [63:0] words[$];
      logic [63:0] word;
      cfg_packet packet;
      roll = random_below(100);
      lane = random_below(4);
      words = {};
      packet = null;
      if (roll < 30) begin
        // A raw write carries a good codeword with no, one or two flipped bits
        raw = chance(25);
        start = sid_loaded_list[random_below(sid_loaded_list.size())];
        count = random_between(1, 3);
        while (words.size() < count && start + words.size() < 2048 && sid_loaded[start + words.size()]
               && !reserved_word(SID, start + words.size())) begin
          word = raw ? sid_word(random_sid_beat()) : random_sid_beat();
          if (raw && chance(80))
            word[random_below(64)] ^= 1'b1;
          if (raw && chance(25))
            word[random_below(64)] ^= 1'b1;
          words.push_back(word);
        end
        if (words.size() > 0)
          packet = make_write(SID, start, words, raw ? OP_RAW_WRITE : OP_WRITE);
      end else if (roll < 45) begin
        start = random_below(256);
        count = random_between(1, 3);
        while (words.size() < count && start + words.size() < 256 && !reserved_word(MEMBER, start + words.size())) begin
          word = random_member_beat();
          words.push_back(word);
        end
        if (words.size() > 0) begin
          packet = make_write(MEMBER, start, words, chance(85) ? OP_WRITE : OP_RAW_WRITE);
          if (packet.operation == OP_RAW_WRITE)
            foreach (words[i])
              packet.beats[i + 1] = member_word(words[i]) ^ (chance(30) ? 64'h1 << random_below(64) : 64'h0);
        end
      end else if (roll < 53) begin
        start = random_below(256);
        count = random_between(1, 3);
        while (words.size() < count && start + words.size() < 256 && !reserved_word(NEIGHBOR, start + words.size()))
          words.push_back(random_neighbor_beat());
        if (words.size() > 0)
          packet = make_write(NEIGHBOR, start, words, chance(80) ? OP_WRITE : OP_RAW_WRITE);
      end else if (roll < 61) begin
        start = random_below(range_entries);
        if (!reserved_word(RANGE, start))
          packet = make_write(RANGE, start, {chance(50) ? range_alternate[start] : range_plan[start]});
      end else if (roll < 86) begin
        table_code = random_below(4);
        count = random_between(0, 7);
        case (table_code)
          RANGE: start = random_below(range_entries + 4);
          SID: begin
            start = sid_loaded_list[random_below(sid_loaded_list.size())];
            while (count > 0 && (start + count >= 2048 || !sid_loaded[start + count]))
              count--;
          end
          MEMBER: start = random_below(256 - count);
          default: start = random_below(256 - count);
        endcase
        packet = make_read(table_code, lane, start, count);
      end else if (roll < 93) begin
        packet = make_read(STATUS, lane, random_below(2048), random_below(2));
      end else if (roll < 97) begin
        if (allow_clear)
          packet = make_write(STATUS, 0, {64'(random_word())}, chance(50) ? OP_WRITE : OP_RAW_WRITE);
      end else begin
        packet = random_malformed();
      end
      if (packet != null) begin
        if (packet.is_write)
          reserve(packet);
        send(packet);
      end
    endtask

    // Packets that are consumed through their last beat and do nothing
    static function automatic cfg_packet random_malformed();
      logic [63:0] beats[$];
      int kind;
      kind = random_below(4);
      case (kind)
        0: beats = {header(0, SID, random_below(2048)), header(OP_WRITE, NEIGHBOR, 3), 64'(random_word())};
        1: beats = {header(random_between(4, 7), SID, random_below(2048)), header(OP_READ, RANGE, 0), 64'(random_word())};
        2: beats = {header(OP_WRITE, random_between(5, 15), random_below(2048)), header(OP_WRITE, NEIGHBOR, 9), 64'(random_word())};
        default: beats = {header(OP_READ, SID, random_below(2048)), header(OP_READ, STATUS, 0)};
      endcase
      if (kind == 3)
        return make_raw(beats);
      beats[0][63:60] = kind == 0 ? 4'(random_between(9, 15) * random_below(2)) : beats[0][63:60];
      return make_raw(beats);
    endfunction

    // Random lookups with configuration traffic
    static task automatic test_random();
      int operations;
      operations = 150;
      void'($value$plusargs("operations=%d", operations));
      start_up(1);
      out_ready_percent = random_between(40, 100);
      host_gap_percent = random_between(0, 40);
      for (int pipe = 0; pipe < 4; pipe++)
        lookup_percent[pipe] = random_between(60, 100);
      base_pool(5);
      case_note("RANDOM", $sformatf("%0d configuration packets, cfg_out_ready %0d%%, host gaps %0d%%", operations, out_ready_percent,
                                    host_gap_percent));
      for (int i = 0; i < operations; i++) begin
        random_operation(1);
        wait_core(random_below(30));
        wait_outstanding(3);

        // Halfway, every range entry takes its alternate
        if (i == operations / 2) begin
          cfg_sync();
          load_ranges(0, range_entries - 1, 1);
          cfg_sync();
        end
      end
      cfg_sync();
      quiesce();
      for (int lane = 0; lane < 4; lane++)
        send(make_read(STATUS, lane, 0, 0));
      cfg_sync();
    endtask

    // Labels of the base tables whose SID word is in one bank
    static function automatic void pool_for_sid_bank(int bank);
      logic [19:0] all[$];
      int index;
      all = label_pool;
      label_pool = {};
      foreach (all[i])
        for (int e = 0; e < 9; e++)
          if (range_hits(range_plan[e], all[i])) begin
            index = int'(all[i]) - int'(range_plan[e][19:0]) + int'(range_plan[e][49:40]);
            if (index <= 1023 && (index / 2) % 8 == bank && first_hit(all[i]) == e)
              label_pool.push_back(all[i]);
            break;
          end
    endfunction

    static function automatic int first_hit(logic [19:0] label);
      for (int e = 0; e < range_entries; e++)
        if (range_hits(range_plan[e], label))
          return e;
      return -1;
    endfunction

    static function automatic bit range_hits(logic [63:0] word, logic [19:0] label);
      return word[63] && word[19:0] <= label && label <= word[39:20];
    endfunction

    // Configuration at full lookup rate on one bank. The slot is taken in the 17th
    // cycle after the lane or neighbor table receives the command, which is no
    // earlier than the core edge after its last beat was taken, so a busy result
    // leaves at least soonest cycles after that edge (24 for a SID bank, 20 for a
    // member bank, 18 for a neighbor table, from their pipeline stages).
    static task automatic busy_phase(string name, cfg_packet packets[$], int expected[4], int soonest);
      int busy_before[4];
      int gap;
      int word;
      int earliest;
      earliest = 1 << 30;
      lookups_on(100);
      wait_core(30);
      for (int pipe = 0; pipe < 4; pipe++)
        busy_before[pipe] = busy_total(pipe);
      foreach (packets[i])
        send(packets[i]);
      cfg_sync();
      for (int pipe = 0; pipe < 4; pipe++) begin
        assert (busy_total(pipe) - busy_before[pipe] == expected[pipe])
          else report($sformatf("%s: lane %0d gave %0d busy lookups, expected %0d", name, pipe, busy_total(pipe) - busy_before[pipe],
                                expected[pipe]));
        for (int i = busy_before[pipe] + 1; i < busy_total(pipe); i++) begin
          gap = int'(busy_edges[pipe][i] - busy_edges[pipe][i - 1]);
          assert (gap >= 17)
            else report($sformatf("%s: lane %0d busy lookups only %0d cycles apart, less than the 16-cycle wait and its slot", name,
                                  pipe, gap));
        end
        word = 0;
        for (int i = busy_before[pipe]; i < busy_total(pipe); i++) begin
          while (word < packets.size() && packets[word].is_read && packets[word].lane != pipe)
            word++;
          if (word < packets.size() && busy_edges[pipe][i] - packets[word].last_core_edge < earliest)
            earliest = int'(busy_edges[pipe][i] - packets[word].last_core_edge);
          if (word < packets.size())
            assert (busy_edges[pipe][i] >= packets[word].last_core_edge + soonest)
              else report($sformatf("%s: lane %0d busy result at core edge %0d, %0d cycles after the command's last beat was taken, before the 16-cycle wait",
                                    name, pipe, busy_edges[pipe][i], busy_edges[pipe][i] - packets[word].last_core_edge));
          word++;
        end
      end
      case_note(name, $sformatf("busy lookups per lane %0d %0d %0d %0d, expected %0d %0d %0d %0d, none lost; the first %0d cycles after its command, at least %0d",
                                busy_total(0) - busy_before[0], busy_total(1) - busy_before[1], busy_total(2) - busy_before[2],
                                busy_total(3) - busy_before[3], expected[0], expected[1], expected[2], expected[3], earliest, soonest));
    endtask

    static task automatic test_busy();
      logic [63:0] word;
      logic [63:0] words[$];
      cfg_packet packets[$];
      int addresses[$];
      logic [19:0] all[$];
      start_up(0);

      // Labels 100000 to 100511 reach SID entries 0 to 511 of algorithm 0; entry i
      // uses member slot 4i mod 1024, so its member bank is i mod 4
      words = {};
      for (int w = 0; w < 256; w++)
        words.push_back({6'h0, sid_data(1, ACTION_SWAP, (8 * w + 4) % 1024, 1), 6'h0, sid_data(1, ACTION_SWAP, (8 * w) % 1024, 1)});
      send(make_write(SID, 0, words));
      // Words 512 to 543 take the busy cases' writes; no lookup reads them, and
      // they hold planted errors (one flipped bit in each half of 512 to 519,
      // two in 520 to 527), so that a busy lookup that went on to count the
      // word that the write displaced shows in the ECC counters
      words = {};
      for (int w = 512; w < 544; w++) begin
        word = sid_word(random_sid_beat());
        if (w < 528) begin
          word[random_below(32)] ^= 1'b1;
          word[32 + random_below(32)] ^= 1'b1;
        end
        if (w >= 520 && w < 528) begin
          word[(w * 7) % 32] ^= 1'b1;
          word[32 + (w * 7 + 3) % 32] ^= 1'b1;
        end
        words.push_back(word);
      end
      send(make_write(SID, 512, words, OP_RAW_WRITE));
      addresses = {};
      for (int i = 0; i < 272; i++)
        addresses.push_back(i);
      words = {};
      foreach (addresses[i])
        words.push_back({member_slot(1, random_below(64), random_below(256)), member_slot(1, random_below(64), random_below(256)),
                         member_slot(1, random_below(64), random_below(256)), member_slot(1, random_below(64), random_below(256))});
      send(make_write(MEMBER, 0, words));
      words = {};
      for (int i = 0; i < 256; i++)
        words.push_back({32'h0, neighbor_entry(1, 2047, random_between(0, 20'hFF000))});
      send(make_write(NEIGHBOR, 0, words));
      send(make_write(RANGE, 0, {range_word(1, 100000, 100511, 0, 0)}));
      cfg_sync();
      all = {};
      for (int label = 100000; label <= 100511; label++)
        all.push_back(20'(label));

      // Each SID bank b: lookups read words b, b + 8 and so on, the writes go to words 512 + b and 520 + b
      for (int bank = 0; bank < 8; bank++) begin
        label_pool = {};
        foreach (all[i])
          if (((all[i] - 100000) / 2) % 8 == bank)
            label_pool.push_back(all[i]);
        packets = {make_write(SID, 512 + bank, {random_sid_beat()}), make_write(SID, 520 + bank, {random_sid_beat()})};
        busy_phase($sformatf("BUSY-SID-BANK%0d", bank), packets, '{2, 2, 2, 2}, 24);
      end

      // Each member bank m: lookups use entries i with i mod 4 = m, the writes go to words 256 + m and 260 + m
      for (int bank = 0; bank < 4; bank++) begin
        label_pool = {};
        foreach (all[i])
          if ((all[i] - 100000) % 4 == bank)
            label_pool.push_back(all[i]);
        packets = {make_write(MEMBER, 256 + bank, {random_member_beat(100)}), make_write(MEMBER, 260 + bank, {random_member_beat(100)})};
        busy_phase($sformatf("BUSY-MEMBER-BANK%0d", bank), packets, '{2, 2, 2, 2}, 20);
      end

      // Neighbor tables: every lookup is good and needs its neighbor table
      label_pool = all;
      packets = {};
      for (int n = 0; n < 4; n++)
        packets.push_back(make_write(NEIGHBOR, 4 * n + 3, {random_neighbor_beat()}));
      busy_phase("BUSY-NEIGHBOR", packets, '{4, 4, 4, 4}, 18);

      // A read takes a slot in the named copy alone
      label_pool = {};
      foreach (all[i])
        if (((all[i] - 100000) / 2) % 8 == 3)
          label_pool.push_back(all[i]);
      packets = {make_read(SID, 2, 515, 0), make_read(SID, 2, 523, 0), make_read(SID, 2, 531, 0)};
      busy_phase("BUSY-READ", packets, '{0, 0, 3, 0}, 24);

      // The lane's busy counter counts the SID, member and read cases but not the neighbor tables'
      quiesce();
      for (int lane = 0; lane < 4; lane++)
        send(make_read(STATUS, lane, 0, 0));
      cfg_sync();
      case_note("BUSY-COUNTER", "status busy counters read back after the four cases");
      send(make_write(STATUS, 0, {64'h0}));
      for (int lane = 0; lane < 4; lane++)
        send(make_read(STATUS, lane, 0, 0));
      cfg_sync();
      busy_gap_17(all);
    endtask

    // Every lookup needs its neighbor table but for one free cycle in 17, at an offset drawn
    // again for each pipe and word. A copy that receives the word in its free cycle can't use
    // that cycle and finds no other before its 17th, where the access is forced and one lookup
    // is busy. Over 80 words, some copies must receive it there.
    static task automatic busy_gap_17(logic [19:0] labels[$]);
      lookup_t idle;
      int busy_before[4];
      int busy_seen;
      int offset;
      idle = '0;
      lookups_off();
      for (int pipe = 0; pipe < 4; pipe++)
        busy_before[pipe] = busy_total(pipe);
      for (int word = 0; word < 80; word++) begin
        for (int pipe = 0; pipe < 4; pipe++) begin
          offset = random_below(17);
          for (int cycle = 0; cycle < 160; cycle++)
            if ((cycle + offset) % 17 == 0)
              planned[pipe].push_back(idle);
            else
              plan(pipe, labels[random_below(labels.size())], 16'(random_word()), 8'(random_word()));
        end
        wait_core(20);
        send(make_write(NEIGHBOR, random_below(256), {random_neighbor_beat()}));
        cfg_sync();
        run_planned();
      end
      busy_seen = 0;
      for (int pipe = 0; pipe < 4; pipe++) begin
        assert (busy_total(pipe) - busy_before[pipe] <= 80)
          else report($sformatf("BUSY-NEIGHBOR-GAP-17: lane %0d gave %0d busy lookups for 80 words", pipe, busy_total(pipe) - busy_before[pipe]));
        busy_seen += busy_total(pipe) - busy_before[pipe];
      end
      assert (busy_seen > 0)
        else report("BUSY-NEIGHBOR-GAP-17: no busy lookup in 80 neighbor words with one free cycle in 17, so an access received in the free cycle waited past its 17th cycle");
      case_note("BUSY-NEIGHBOR-GAP-17", $sformatf("%0d busy lookups over 80 neighbor words x 4 copies with one free cycle in 17", busy_seen));
    endtask

    // Planted ECC errors and the status counters
    static task automatic test_ecc();
      logic [63:0] words[$];
      logic [31:0] entries[64];
      logic [63:0] beats[$];
      int member_words;
      int saturate;
      start_up(0);
      saturate = 0;
      void'($value$plusargs("saturate=%d", saturate));

      // Labels 200000 to 200063 reach SID entries 0 to 63 of algorithm 2 (words 1024 to 1055)
      words = {};
      for (int w = 0; w < 64; w++)
        words.push_back({member_slot(1, (w * 4 + 3) % 64, w), member_slot(1, (w * 4 + 2) % 64, w), member_slot(1, (w * 4 + 1) % 64, w),
                         member_slot(w != 44, (w * 4) % 64, w)});
      send(make_write(MEMBER, 0, words));
      words = {};
      for (int i = 0; i < 256; i++)
        words.push_back({32'h0, neighbor_entry(1, 2047, 1000 * i)});
      send(make_write(NEIGHBOR, 0, words));
      for (int i = 0; i < 64; i++)
        entries[i] = secded_entry(sid_data(!(i >= 40 && i < 44), i % 4, 4 * i, 1, i % 32));

      // Entries 0 to 31: one flipped bit at each position of the 32-bit entry
      for (int i = 0; i < 32; i++)
        entries[i][i] ^= 1'b1;
      // Entries 32 to 39: two flipped bits
      for (int i = 32; i < 40; i++) begin
        entries[i][(i * 7) % 32] ^= 1'b1;
        entries[i][(i * 7 + 1 + i % 5) % 32] ^= 1'b1;
      end
      // Entries 40 to 43: invalid entries with one flipped bit; 44: member slot invalid, one flipped bit
      for (int i = 40; i < 45; i++)
        entries[i][(i * 3) % 32] ^= 1'b1;
      beats = {};
      for (int w = 0; w < 32; w++)
        beats.push_back({entries[2 * w + 1], entries[2 * w]});
      send(make_write(SID, 1024, beats, OP_RAW_WRITE));
      send(make_write(RANGE, 0, {range_word(1, 200000, 200063, 0, 2)}));
      cfg_sync();

      for (int i = 0; i < 64; i++) begin
        logic [7:0] flags;
        flags = i < 32 ? 8'h04 : i < 40 ? 8'h08 : i < 44 ? 8'h06 : i == 44 ? 8'h14 : 8'h00;
        for (int pipe = 0; pipe < 4; pipe++)
          expect_lookup(pipe, 20'(200000 + i), 16'(random_word()), flags, flags == 0 || flags == 8'h04 ? model.expected(pipe, 20'(200000 + i), 0, 0).label : 0);
      end
      run_planned();
      case_note("ECC-SINGLE", "one flipped bit at each of the 32 positions of an entry: corrected and resolved");
      case_note("ECC-DOUBLE", "two flipped bits in eight entries: uncorrectable, fields zero");

      // Raw words read back as planted, without correction
      send(make_read(SID, 1, 1024, 31));
      quiesce();
      for (int lane = 0; lane < 4; lane++)
        send(make_read(STATUS, lane, 0, 0));
      cfg_sync();
      case_note("ECC-COUNTERS", "corrected and uncorrectable counters read back in each lane");

      // A status write clears the counters in every lane, whatever its data
      send(make_write(STATUS, 7, {64'hFFFF_FFFF_FFFF_FFFF}));
      for (int lane = 0; lane < 4; lane++)
        send(make_read(STATUS, lane, 0, 0));
      cfg_sync();
      case_note("ECC-CLEAR", "counters cleared in every lane by a status write");

      // Counters stop at 0xFFFF: lanes 0 and 1 see a corrected entry, lanes 2 and 3 an uncorrectable one
      if (saturate > 0) begin
        pipe_pool[0] = {20'd200000};
        pipe_pool[1] = {20'd200001};
        pipe_pool[2] = {20'd200033};
        pipe_pool[3] = {20'd200034};
        lookups_on(100);
        wait_core(saturate);
        quiesce();
        for (int pipe = 0; pipe < 4; pipe++)
          pipe_pool[pipe] = {};
        for (int lane = 0; lane < 4; lane++)
          send(make_read(STATUS, lane, 0, 0));
        cfg_sync();
        case_note("ECC-SATURATE", $sformatf("%0d cycles of lookups on corrected entries in lanes 0 and 1 and uncorrectable ones in lanes 2 and 3; counters read back at 0xFFFF",
                                            saturate));
      end
    endtask

    // Table extremes, whole words (R3), action codes (R4) and sums at the limits (R5)
    static task automatic test_extremes();
      logic [63:0] words[$];
      logic [63:0] word;
      logic [63:0] slots;
      start_up(0);

      // Member slots 0 to 255 lead to neighbor 7, port 77; slots 256 + n lead to
      // neighbor n; slot 266 is invalid and slot 267 has bad parity
      words = {};
      for (int w = 0; w < 64; w++)
        words.push_back({4{member_slot(1, 7, 77)}});
      send(make_write(MEMBER, 0, words));
      send(make_write(MEMBER, 64, {as_word({member_slot(1, 3, 13), member_slot(1, 2, 12), member_slot(1, 1, 11), member_slot(1, 0, 10)}),
                                   as_word({member_slot(1, 7, 17), member_slot(1, 6, 16), member_slot(1, 5, 15), member_slot(1, 4, 14)})}));
      slots = {member_slot(1, 8, 21), member_slot(0, 8, 20), member_slot(1, 8, 19), member_slot(1, 8, 18)};
      slots[48] ^= 1'b1;
      send(make_write(MEMBER, 66, {slots}, OP_RAW_WRITE));
      send(make_write(MEMBER, 1022, {as_word({member_slot(1, 7, 80), member_slot(1, 7, 79), member_slot(1, 7, 78), member_slot(1, 7, 77)}),
                                     as_word({member_slot(1, 7, 84), member_slot(1, 7, 83), member_slot(1, 7, 82), member_slot(1, 7, 81)})}));
      send(make_write(MEMBER, 25, {as_word({member_slot(1, 7, 103), member_slot(1, 7, 102), member_slot(1, 7, 101), member_slot(1, 7, 100)})}));

      // Neighbor entries: base 4000 and size 2047, except neighbors 0 to 8 of algorithm 2
      words = {};
      for (int i = 0; i < 256; i++)
        words.push_back({32'h0, neighbor_entry(1, 2047, 4000)});
      send(make_write(NEIGHBOR, 0, words));
      send(make_write(NEIGHBOR, 0 * 4 + 2, {as_word({32'h0, neighbor_entry(1, 100, 5000)})}));
      send(make_write(NEIGHBOR, 1 * 4 + 2, {as_word({32'h0, neighbor_entry(0, 2047, 6000)})}));
      send(make_write(NEIGHBOR, 2 * 4 + 2, {as_word({32'h0, neighbor_entry(1, 6, 7000)})}));
      send(make_write(NEIGHBOR, 3 * 4 + 2, {as_word({32'h0, neighbor_entry(1, 0, 8000)})}));
      send(make_write(NEIGHBOR, 4 * 4 + 2, {as_word({32'h0, neighbor_entry(1, 11, 9000)})}));
      send(make_write(NEIGHBOR, 5 * 4 + 2, {as_word({32'h0, neighbor_entry(1, 2047, 20'hFFFF4)})}));
      send(make_write(NEIGHBOR, 6 * 4 + 2, {as_word({32'h0, neighbor_entry(1, 2047, 20'hFFFF4)})}));
      send(make_write(NEIGHBOR, 7 * 4 + 2, {as_word({32'h0, neighbor_entry(1, 2047, 0)})}));
      send(make_write(NEIGHBOR, 8 * 4 + 2, {as_word({32'h0, neighbor_entry(1, 2047, 1048000)})}));

      // Range entries
      send(make_write(RANGE, 0, {range_word(1, 0, 10, 700, 1), range_word(1, 20'hFFFF0, 20'hFFFFF, 1008, 3),
                                 range_word(1, 16000, 16999, 100, 0), range_word(1, 500, 499, 0, 1),
                                 range_word(1, 600, 600, 5, 2), range_word(1, 700, 800, 10, 0),
                                 range_word(1, 750, 900, 20, 1), range_word(1, 30000, 30100, 0, 2),
                                 range_word(1, 31000, 31999, 0, 2), range_word(0, 90000, 90000, 0, 0)}));
      for (int e = 10; e < range_entries; e++)
        send(make_write(RANGE, e, {range_word(0, 0, 0, 0, 0)}));

      // Labels 30000 + i reach algorithm 2 index i (SID words 1024 to 1039)
      words = {};
      for (int w = 0; w < 16; w++)
        words.push_back({6'h3F, extreme_entry(2 * w + 1), 6'h3F, extreme_entry(2 * w)});
      send(make_write(SID, 1024, words));
      send(make_write(SID, 1024 + 287, {as_word({6'h0, sid_data(1, ACTION_SWAP, 256 + 8, 1), 6'h0, sid_data(1, ACTION_SWAP, 256 + 8, 1)}),
                                        as_word({6'h0, sid_data(1, ACTION_SWAP, 256 + 8, 1), 6'h0, sid_data(1, ACTION_SWAP, 256 + 8, 1)})}));
      // Label 0 (algorithm 1 index 700), 0xFFFFF (algorithm 3 index 1023, written with
      // a wrap into word 0), the R5 range (algorithm 0 indices 100 and 1023) and the
      // overlapping ranges
      send(make_write(SID, 512 + 350, {as_word({6'h0, sid_data(1, ACTION_SWAP, 5, 1), 6'h0, sid_data(1, ACTION_SWAP, 4, 1)})}));
      send(make_write(SID, 2047, {as_word({6'h3F, sid_data(1, ACTION_SWAP, 9, 1), 6'h3F, sid_data(1, ACTION_POP, 8, 1)}),
                                  as_word({6'h0, sid_data(1, ACTION_IPV6_NULL, 1, 1), 6'h0, sid_data(1, ACTION_SWAP, 0, 1)})}));
      send(make_write(SID, 50, {as_word({6'h0, sid_data(1, ACTION_POP, 3, 1), 6'h0, sid_data(1, ACTION_SWAP, 2, 1)})}));
      send(make_write(SID, 511, {as_word({6'h0, sid_data(1, ACTION_SWAP, 12, 1), 6'h0, sid_data(0, ACTION_SWAP, 11, 1)})}));
      send(make_write(SID, 5, {as_word({6'h0, sid_data(1, ACTION_IPV4_NULL, 14, 1), 6'h0, sid_data(1, ACTION_SWAP, 13, 1)})}));
      send(make_write(SID, 42, {as_word({6'h0, sid_data(1, ACTION_SWAP, 16, 1), 6'h0, sid_data(1, ACTION_SWAP, 15, 1)})}));
      send(make_write(SID, 512 + 35, {as_word({6'h0, sid_data(1, ACTION_SWAP, 18, 1), 6'h0, sid_data(1, ACTION_SWAP, 17, 1)})}));
      send(make_write(SID, 512 + 85, {as_word({6'h0, sid_data(1, ACTION_SWAP, 20, 1), 6'h0, sid_data(1, ACTION_SWAP, 19, 1)})}));
      cfg_sync();
      send(make_read(SID, 2, 2047, 0));
      send(make_read(SID, 1, 0, 0));
      cfg_sync();
      case_note("EXTREMES-WRAP", "a SID write from word 2047 wrapped to word 0, and both read back");

      // R4: every action code, the neighbor valid bit for each, the block check for swap alone
      expect_lookup(0, 30000, 0, 8'h00, 5000, ACTION_SWAP);
      expect_lookup(1, 30001, 0, 8'h00, 0, ACTION_POP);
      expect_lookup(2, 30002, 0, 8'h00, 0, ACTION_IPV4_NULL);
      expect_lookup(3, 30003, 0, 8'h00, 2, ACTION_IPV6_NULL);
      expect_lookup(0, 30004, 0, 8'h20);
      expect_lookup(1, 30005, 0, 8'h20);
      expect_lookup(2, 30006, 0, 8'h40);
      expect_lookup(3, 30007, 0, 8'h00, 0, ACTION_POP);
      expect_lookup(0, 30008, 0, 8'h00, 2, ACTION_IPV6_NULL);
      expect_lookup(1, 30009, 0, 8'h40);
      expect_lookup(2, 30010, 0, 8'h00, 9010, ACTION_SWAP);
      expect_lookup(3, 30011, 0, 8'h00, 20'hFFFFF, ACTION_SWAP);
      expect_lookup(0, 30012, 0, 8'h40);
      expect_lookup(1, 30013, 0, 8'h02);
      expect_lookup(2, 30014, 0, 8'h00, 14, ACTION_SWAP);
      expect_lookup(3, 30015, 0, 8'h00, 0, ACTION_IPV4_NULL);
      run_planned();
      case_note("R4", "swap, pop, IPv4 and IPv6 explicit null resolved; neighbor valid bit checked for every action, the block check for swap alone");
      case_note("EXTREMES-BLOCK", "block size 0, index = size - 1, index = size, block base + index at 0xFFFFF and at 0x100000");

      // R5: sums that would wrap
      expect_lookup(0, 16000, 0, 8'h00, 4100, ACTION_SWAP);
      expect_lookup(1, 16923, 0, 8'h00, 4000 + 1023, ACTION_SWAP);
      expect_lookup(2, 16924, 0, 8'h01);
      expect_lookup(3, 16950, 0, 8'h01);
      expect_lookup(0, 31576, 0, 8'h40);
      expect_lookup(1, 31575, 0, 8'h00, 20'hFFFFF, ACTION_SWAP);
      expect_lookup(2, 30020, 16'd5120, 8'h00, 20, ACTION_SWAP);
      expect_lookup(3, 30020, 16'd6144, 8'h10);
      expect_lookup(0, 30020, 16'hFFFF, 8'h10);
      expect_lookup(1, 30020, 16'h0000, 8'h00, 20, ACTION_SWAP);
      run_planned();
      case_note("R5", "index above 1023, slot above 4095 and outgoing label above 0xFFFFF are flagged, not wrapped");

      // Slot count 64, the spread example of the specification and member slot checks
      expect_lookup(0, 30021, 16'hFFFF, 8'h00, 21, ACTION_SWAP);
      expect_lookup(1, 30021, 16'h0400, 8'h00, 21, ACTION_SWAP);
      expect_lookup(2, 30021, 16'h03FF, 8'h00, 21, ACTION_SWAP);
      expect_lookup(3, 30022, 16'hAAAB, 8'h00, 22, ACTION_SWAP);
      expect_lookup(0, 30023, 16'h1234, 8'h00, 23, ACTION_SWAP);
      expect_lookup(1, 30024, 16'h0000, 8'h10);
      expect_lookup(2, 30025, 16'h0000, 8'h10);
      run_planned();
      assert (model.expected(3, 30022, 16'hAAAB, 0).port == 102 && model.expected(0, 30021, 16'hFFFF, 0).neighbor == 7)
        else report("model: the spread example does not reach slot 102");
      case_note("EXTREMES-SLOTS", "slot count 64 with hash 0, 0x03FF, 0x0400 and 0xFFFF; member base 4090 and 4095; invalid slot; bad parity");

      // Labels 0 and 0xFFFFF, index 1023, overlapping ranges, limit below base, a single-label range
      expect_lookup(0, 0, 0, 8'h00, 4000 + 700, ACTION_SWAP);
      expect_lookup(1, 20'hFFFFF, 0, 8'h00, 4000 + 1023, ACTION_SWAP);
      expect_lookup(2, 20'hFFFFE, 0, 8'h00, 0, ACTION_POP);
      expect_lookup(3, 700, 0, 8'h00, 4010, ACTION_SWAP);
      expect_lookup(0, 775, 0, 8'h00, 4000 + 85, ACTION_SWAP);
      expect_lookup(1, 801, 0, 8'h00, 4000 + 71, ACTION_SWAP);
      expect_lookup(2, 900, 0, 8'h00, 4000 + 170, ACTION_SWAP);
      expect_lookup(3, 499, 0, 8'h01);
      expect_lookup(0, 500, 0, 8'h01);
      expect_lookup(1, 599, 0, 8'h01);
      expect_lookup(2, 600, 0, 8'h20);
      expect_lookup(3, 601, 0, 8'h01);
      expect_lookup(0, 11, 0, 8'h01);
      run_planned();
      case_note("EXTREMES-RANGES", "labels 0 and 0xFFFFF, index 1023, the lowest of two overlapping entries wins, limit below base never hits");

      // Range writes at and above RANGE_ENTRIES are ignored, reads there give 0
      send(make_write(RANGE, range_entries, {range_word(1, 90000, 90000, 0, 2), range_word(1, 90000, 90000, 0, 2)}));
      send(make_write(RANGE, 63, {range_word(1, 90000, 90000, 0, 2)}));
      send(make_write(RANGE, 2047, {range_word(1, 90000, 90000, 0, 2)}));
      cfg_sync();
      expect_lookup(0, 90000, 0, 8'h01);
      expect_lookup(1, 90000, 0, 8'h01);
      expect_lookup(2, 30000, 0, 8'h00, 5000, ACTION_SWAP);
      expect_lookup(3, 0, 0, 8'h00, 4700, ACTION_SWAP);
      run_planned();
      send(make_read(RANGE, 0, 0, range_entries + 1));
      send(make_read(RANGE, 3, 63, 0));
      send(make_read(RANGE, 2, 2047, 0));
      cfg_sync();
      case_note("EXTREMES-RANGE-ADDRESS", $sformatf("writes to range words %0d, %0d, 63 and 2047 ignored, reads there give 0",
                                                    range_entries, range_entries + 1));

      // R3: a SID word is two entries and a member word four slots; the parity
      // and check bits of the beats are junk that a normal write replaces
      word = {6'h15, sid_data(1, ACTION_POP, 269, 1), 6'h2A, sid_data(1, ACTION_SWAP, 268, 1)};
      send(make_write(SID, 1024 + 14, {word}));
      send(make_write(SID, 1024 + 15, {as_word({6'h00, sid_data(1, ACTION_SWAP, 271, 1), 6'h3F, sid_data(1, ACTION_SWAP, 270, 1)})}));
      send(make_write(MEMBER, 67, {as_word({member_slot(1, 8, 31), member_slot(1, 8, 30), member_slot(1, 8, 29), member_slot(1, 8, 28)}
                                   ^ 64'h0001_0000_0001_0000)}));
      cfg_sync();
      for (int lane = 0; lane < 4; lane++) begin
        send(make_read(SID, lane, 1024 + 14, 1));
        send(make_read(MEMBER, lane, 67, 0));
      end
      expect_lookup(0, 30028, 0, 8'h00, 1048028, ACTION_SWAP);
      expect_lookup(1, 30029, 0, 8'h00, 0, ACTION_POP);
      expect_lookup(2, 30030, 0, 8'h00, 1048030, ACTION_SWAP);
      expect_lookup(3, 30031, 0, 8'h00, 1048031, ACTION_SWAP);
      run_planned();
      word[31:0] = {6'h00, sid_data(1, ACTION_SWAP, 270, 1)};
      send(make_write(SID, 1024 + 14, {word}));
      cfg_sync();
      expect_lookup(0, 30028, 0, 8'h00, 1048028, ACTION_SWAP);
      expect_lookup(1, 30029, 0, 8'h00, 0, ACTION_POP);
      expect_lookup(2, 30027, 0, 8'h00, 1048027, ACTION_SWAP);
      run_planned();
      assert (model.expected(0, 30028, 0, 0).port == 30 && model.expected(3, 30031, 0, 0).port == 31)
        else report("model: R3 ports");
      send(make_read(SID, 3, 1024 + 13, 2));
      send(make_read(MEMBER, 2, 65, 2));
      cfg_sync();
      case_note("R3", "whole-word SID and member writes read back with both halves and all four slots; lookups on the neighboring entries still resolve");

      // Write wrap at the end of the member and neighbor tables
      send(make_write(MEMBER, 1023, {model.word_now(MEMBER, 0, 1023), model.word_now(MEMBER, 0, 0)}, OP_RAW_WRITE));
      send(make_write(NEIGHBOR, 255, {model.word_now(NEIGHBOR, 0, 255), as_word({32'h0, neighbor_entry(1, 2047, 4001)})}));
      cfg_sync();
      send(make_read(MEMBER, 1, 1023, 0));
      send(make_read(MEMBER, 1, 0, 0));
      send(make_read(NEIGHBOR, 2, 255, 0));
      send(make_read(NEIGHBOR, 2, 0, 0));
      cfg_sync();
      case_note("EXTREMES-WRAP", "a member write from word 1023 and a neighbor write from entry 255 wrapped to 0");

      // Packets that do nothing, each with beats that would be a write if taken as a header
      send(make_raw({header(0, SID, 3), header(OP_WRITE, NEIGHBOR, 3), 64'h8000_0000_0000_0001}));
      send(make_raw({header(4, SID, 3), header(OP_WRITE, NEIGHBOR, 3), 64'h8000_0000_0000_0001}));
      send(make_raw({header(7, NEIGHBOR, 3), 64'h8000_0000_0000_0001}));
      send(make_raw({header(9, NEIGHBOR, 3), 64'h8000_0000_0000_0001}));
      send(make_raw({header(15, SID, 3), 64'h8000_0000_0000_0001}));
      send(make_raw({header(OP_WRITE, 5, 3), header(OP_WRITE, NEIGHBOR, 3), 64'h8000_0000_0000_0001}));
      send(make_raw({header(OP_RAW_WRITE, 15, 3), 64'h8000_0000_0000_0001}));
      send(make_raw({header(OP_READ, 7, 3, 0, 0)}));
      send(make_raw({header(OP_READ, NEIGHBOR, 3, 0, 0), header(OP_WRITE, NEIGHBOR, 3), 64'h8000_0000_0000_0001}));
      send(make_raw({header(OP_WRITE, NEIGHBOR, 3)}));
      send(make_read(NEIGHBOR, 1, 0, 7));
      send(make_read(SID, 0, 1024, 3));
      cfg_sync();
      case_note("EXTREMES-MALFORMED", "operations 0, 4, 7, 9 and 15, tables 5, 7 and 15, a read without last and a write with no data consumed with no effect");

      // Raw writes of the range, neighbor and status tables act as writes; reads from every lane; a long read
      send(make_write(RANGE, 9, {range_word(1, 90001, 90001, 14, 2)}, OP_RAW_WRITE));
      send(make_write(NEIGHBOR, 7 * 4 + 2, {as_word({32'h0, neighbor_entry(1, 2047, 123)})}, OP_RAW_WRITE));
      send(make_write(STATUS, 0, {64'h0}, OP_RAW_WRITE));
      cfg_sync();
      expect_lookup(0, 90001, 0, 8'h00, 137, ACTION_SWAP);
      run_planned();
      for (int lane = 0; lane < 4; lane++)
        send(make_read(RANGE, lane, 0, range_entries - 1));
      send(make_read(NEIGHBOR, 3, 0, 255));
      send(make_read(STATUS, 1, 5, 3));
      cfg_sync();
      case_note("EXTREMES-READS", "raw writes of range, neighbor and status tables act as writes; a 256-word read; the status word at every address");
    endtask

    // SID entry i of algorithm 2 for the action, block and slot cases
    static function automatic logic [25:0] extreme_entry(int index);
      case (index)
        0: return sid_data(1, ACTION_SWAP, 256 + 0, 1);
        1: return sid_data(1, ACTION_POP, 256 + 0, 1);
        2: return sid_data(1, ACTION_IPV4_NULL, 256 + 0, 1);
        3: return sid_data(1, ACTION_IPV6_NULL, 256 + 0, 1);
        4: return sid_data(1, ACTION_SWAP, 256 + 1, 1);
        5: return sid_data(1, ACTION_POP, 256 + 1, 1);
        6: return sid_data(1, ACTION_SWAP, 256 + 2, 1);
        7: return sid_data(1, ACTION_POP, 256 + 2, 1);
        8: return sid_data(1, ACTION_IPV6_NULL, 256 + 2, 1);
        9: return sid_data(1, ACTION_SWAP, 256 + 3, 1);
        10: return sid_data(1, ACTION_SWAP, 256 + 4, 1);
        11: return sid_data(1, ACTION_SWAP, 256 + 5, 1);
        12: return sid_data(1, ACTION_SWAP, 256 + 6, 1);
        13: return sid_data(0, ACTION_SWAP, 256 + 7, 1);
        14: return sid_data(1, ACTION_SWAP, 256 + 7, 1);
        15: return sid_data(1, ACTION_IPV4_NULL, 256 + 7, 1);
        20: return sid_data(1, ACTION_SWAP, 4090, 64);
        21: return sid_data(1, ACTION_SWAP, 0, 64);
        22: return sid_data(1, ACTION_SWAP, 100, 3);
        23: return sid_data(1, ACTION_SWAP, 4095, 1);
        24: return sid_data(1, ACTION_SWAP, 256 + 10, 1);
        25: return sid_data(1, ACTION_SWAP, 256 + 11, 1);
        default: return sid_data(1, ACTION_SWAP, 256 + 8, 1);
      endcase
    endfunction

    // R2 and RA-1: a range write around lookups that hit the entry
    static task automatic race_case(string name, logic [63:0] old_word, logic [63:0] new_word, int busy_wanted, int entry = 5);
      result_t old_result[4];
      result_t new_result[4];
      result_t seen;
      bit changed;
      int busy_count;
      send(make_write(RANGE, entry, {old_word}));
      cfg_sync();
      fixed_hash = 16'h1234;
      label_pool = {20'd16500};
      for (int pipe = 0; pipe < 4; pipe++) begin
        old_result[pipe] = model.expected(pipe, 16500, 16'h1234, 0);
        race_trace[pipe] = {};
      end
      lookups_on(100);
      wait_core(LATENCY + 5);
      race_tracing = 1;
      send(make_write(RANGE, entry, {new_word}));
      cfg_sync();
      race_tracing = 0;

      // Old results, then at most one busy, then new results, in each lane
      for (int pipe = 0; pipe < 4; pipe++) begin
        new_result[pipe] = model.expected(pipe, 16500, 16'h1234, 0);
        changed = 0;
        busy_count = 0;
        foreach (race_trace[pipe][i]) begin
          seen = race_trace[pipe][i];
          seen.tag = 0;
          if (seen.flags[FLAG_BUSY]) begin
            busy_count++;
            changed = 1;
          end else if (seen === old_result[pipe] && !changed) begin
            continue;
          end else if (seen === new_result[pipe]) begin
            changed = 1;
          end else begin
            report($sformatf("%s lane %0d: result %0d of the trace %s is neither the old nor the new entry's in order", name, pipe, i,
                             result_text(seen)));
          end
        end
        assert (busy_count == busy_wanted)
          else report($sformatf("%s lane %0d: %0d busy lookups around the range write, expected %0d", name, pipe, busy_count, busy_wanted));
      end
      case_note(name, $sformatf("range write around a full-rate stream of hitting lookups: %0d busy per lane as required", busy_wanted));
      fixed_hash = -1;
    endtask

    static task automatic test_race();
      logic [63:0] words[$];
      start_up(0);

      // Label 16500 reaches algorithm 0 index 500, algorithm 1 index 200, algorithm 2 index 400,
      // algorithm 0 index 800 or algorithm 3 index 10, each a different forwardable result
      send(make_write(SID, 250, {as_word({6'h0, sid_data(1, ACTION_SWAP, 2, 1), 6'h0, sid_data(1, ACTION_SWAP, 1, 1)})}));
      send(make_write(SID, 512 + 100, {as_word({6'h0, sid_data(1, ACTION_SWAP, 4, 1), 6'h0, sid_data(1, ACTION_SWAP, 3, 1)})}));
      send(make_write(SID, 1024 + 200, {as_word({6'h0, sid_data(1, ACTION_SWAP, 6, 1), 6'h0, sid_data(1, ACTION_SWAP, 5, 1)})}));
      send(make_write(SID, 400, {as_word({6'h0, sid_data(1, ACTION_SWAP, 8, 1), 6'h0, sid_data(1, ACTION_SWAP, 7, 1)})}));
      send(make_write(SID, 1536 + 5, {as_word({6'h0, sid_data(1, ACTION_SWAP, 10, 1), 6'h0, sid_data(1, ACTION_SWAP, 9, 1)})}));
      words = {};
      for (int w = 0; w < 4; w++)
        words.push_back({member_slot(1, 4 * w + 3, 40 + 4 * w), member_slot(1, 4 * w + 2, 30 + 4 * w), member_slot(1, 4 * w + 1, 20 + 4 * w),
                         member_slot(1, 4 * w, 10 + 4 * w)});
      send(make_write(MEMBER, 0, words));
      words = {};
      for (int i = 0; i < 256; i++)
        words.push_back({32'h0, neighbor_entry(1, 2047, 10000 * (i % 64) + 17 * (i / 64))});
      send(make_write(NEIGHBOR, 0, words));
      for (int e = 0; e < range_entries; e++)
        send(make_write(RANGE, e, {range_word(0, 0, 0, 0, 0)}));
      send(make_write(RANGE, 9, {range_word(1, 16400, 16600, 100, 1), range_word(1, 25000, 25100, 150, 1)}));
      cfg_sync();

      // RA-1: a select that would take the new entry with the old compare gives a third index
      race_case("RA-1", range_word(1, 16000, 16999, 0, 0), range_word(1, 16100, 16200, 0, 2), 1);
      // R2: the review's case, entry 5 moved away from the label
      race_case("R2", range_word(1, 16000, 16999, 0, 0), range_word(1, 20000, 20999, 200, 0), 1);
      race_case("R2-BOTH-HIT", range_word(1, 16000, 16999, 0, 0), range_word(1, 16000, 16999, 300, 0), 1);
      race_case("R2-NEW-HIT", range_word(1, 20000, 20999, 0, 0), range_word(1, 16000, 16999, 0, 0), 0);
      race_case("R2-SAME", range_word(1, 16000, 16999, 0, 0), range_word(1, 16000, 16999, 0, 0), 1);
      // A new lower entry that the old compare did not see: entry 9's result, then entry 3's
      race_case("R2-LOWER", range_word(0, 0, 0, 0, 0), range_word(1, 16490, 16510, 0, 3), 0, 3);
      send(make_write(RANGE, 3, {range_word(0, 0, 0, 0, 0)}));
      cfg_sync();

      // Sparse hitting lookups, so that the write meets each position around one of them
      for (int trial = 0; trial < 12; trial++) begin
        int busy_before[4];
        for (int pipe = 0; pipe < 4; pipe++)
          busy_before[pipe] = busy_total(pipe);
        lookups_off();
        for (int pipe = 0; pipe < 4; pipe++)
          for (int i = 0; i < 120; i++)
            if (i % (trial % 4 + 2) == pipe % 2)
              plan(pipe, 16500, 16'(random_word()), 8'(i));
            else
              plan(pipe, chance(50) ? 20'd25050 : 20'd70000, 16'(random_word()), 8'(i));
        wait_core(random_below(10));
        send(make_write(RANGE, 5, {range_word(1, 16000, 16999, trial % 2 == 0 ? 0 : 300, 0)}));
        run_planned();
        cfg_sync();
        for (int pipe = 0; pipe < 4; pipe++)
          assert (busy_total(pipe) - busy_before[pipe] <= 1)
            else report($sformatf("RA-1 sparse trial %0d lane %0d: %0d busy lookups for one range write", trial, pipe,
                                  busy_total(pipe) - busy_before[pipe]));
      end
      case_note("RA-1-SPARSE", "12 range writes among sparse hitting lookups: at most one busy per lane per write, every other result old or new");
    endtask

    // After a reset: every word that a cut packet may have written, and after a core reset every range entry
    static task automatic reload_after_reset(bit ranges);
      int keys[$];
      bit seen[int];
      cfg_sync();
      keys = {};
      foreach (cut_words[i])
        if (!seen.exists(cut_words[i])) begin
          seen[cut_words[i]] = 1;
          keys.push_back(cut_words[i]);
        end
      cut_words = {};
      foreach (keys[i])
        if (keys[i] / 8192 != RANGE)
          send(make_write(keys[i] / 8192, keys[i] % 2048, {model.latest[keys[i]]}, OP_RAW_WRITE));
      if (ranges || keys.size() > 0)
        load_ranges(0, range_entries - 1);
      cfg_sync();
      assert (model.unsettled_words() == 0)
        else report($sformatf("%0d words still unsettled after the reload", model.unsettled_words()));
    endtask

    // Resets in mid-traffic, from a random start state, alone and together
    static task automatic test_reset_traffic();
      int kinds[$];
      bit core;
      bit cfg;
      real length;
      string name;
      cfg_packet first;
      longint rise_edge;
      start_up(1);
      base_pool(5);
      kinds = {0, 1, 2, 0, 1, 2, 3, 4, 5};
      foreach (kinds[k]) begin
        core = kinds[k] % 3 != 1;
        cfg = kinds[k] % 3 != 0;
        length = kinds[k] < 3 ? RESET_MIN_NS : kinds[k] < 6 ? RESET_MIN_NS : 100.0 + random_below(50);
        name = {"RESET-", case_suffix(core, cfg)};
        out_ready_percent = random_between(50, 100);
        for (int pipe = 0; pipe < 4; pipe++)
          lookup_percent[pipe] = kinds[k] < 3 ? 100 : random_between(50, 100);
        repeat (random_between(3, 8))
          random_operation(0);
        wait_core(random_below(60));
        first = make_read(SID, random_below(4), sid_loaded_list[random_below(sid_loaded_list.size())], 0);
        fork
          reset_pulse(core, cfg, length, !core);
          offer_during_reset(first);
        join
        rise_edge = core_edge;
        wait_ready();
        wait_core(40);
        assert (first.header_accepted && !first.cut)
          else report($sformatf("%s: the read offered during the reset was not taken after it", name));
        reload_after_reset(core);
        assert (first.answered)
          else report($sformatf("%s: the first read after the reset was not answered", name));
        case_note(name, $sformatf("%0.1f ns in mid-traffic with packets in flight, first read taken at cfg edge %0d and answered; lookups from core edge %0d on resolved",
                                  length, first.header_cfg_edge, rise_edge + LATENCY));
      end
    endtask

    // R6: each reset in each cycle of a beat's passage through the FIFOs
    static task automatic fifo_trial(bit core, bit cfg, bit outbound, int delay);
      cfg_packet probe;
      cfg_packet first;
      probe = make_read(STATUS, delay % 4, delay, outbound ? 3 : 0);
      send(probe);
      while (!probe.header_accepted)
        @(posedge cfg_clk);
      if (cfg && !core)
        repeat (delay)
          @(posedge cfg_clk);
      else
        repeat (delay)
          @(posedge core_clk);
      first = make_read(STATUS, 3 - delay % 4, delay + 1, 0);
      fork
        reset_pulse(core, cfg, RESET_MIN_NS, cfg && !core);
        offer_during_reset(first);
      join
      wait_ready();
      cfg_sync();
      assert (first.answered)
        else report($sformatf("R6-%s-%s delay %0d: the read offered during the reset was not answered", case_suffix(core, cfg),
                              either(outbound, "OUT", "IN"), delay));
      reload_after_reset(0);
    endtask

    static function automatic string either(bit condition, string yes, string no);
      return condition ? yes : no;
    endfunction

    static function automatic string case_suffix(bit core, bit cfg);
      return core && cfg ? either(1, "BOTH", "") : either(core, "CORE", "CFG");
    endfunction

    static task automatic test_reset_fifo();
      cfg_packet reads[$];
      start_up(0);
      for (int e = 0; e < range_entries; e++)
        range_plan[e] = range_word(0, random_below(1 << 20), random_below(1 << 20), random_below(1024), random_below(4));
      load_ranges(0, range_entries - 1);
      cfg_sync();
      label_pool = {};
      for (int i = 0; i < 64; i++)
        label_pool.push_back(20'(random_word()));
      lookups_on(100);
      for (int kind = 0; kind < 3; kind++) begin
        bit core;
        bit cfg;
        core = kind != 1;
        cfg = kind != 0;
        load_ranges(0, range_entries - 1);
        cfg_sync();
        for (int delay = 0; delay <= (core ? 12 : 6); delay++)
          fifo_trial(core, cfg, 0, delay);

        // Table contents survive the reset, with the range valid bits cleared by core_rst_n
        reads = {};
        for (int lane = 0; lane < 4; lane++) begin
          reads.push_back(make_read(RANGE, lane, 0, range_entries - 1));
          reads[lane].tally = 1;
          send(reads[lane]);
        end
        cfg_sync();
        foreach (reads[lane])
          assert (reads[lane].answered && reads[lane].mismatches == 0)
            else report($sformatf("%s: %0d of %0d range entries of lane %0d read back other than written after the resets",
                                  {"RESET-CONTENTS-", case_suffix(core, cfg)},
                                  reads[lane].mismatches, range_entries, lane));
        case_note({"RESET-CONTENTS-", case_suffix(core, cfg)},
                  "every range entry of every lane read back after the resets");
        case_note({"R6-", case_suffix(core, cfg), "-IN"},
                  $sformatf("minimum-length reset swept over %0d %s edges after a beat was taken, then a read in the first ready cycle",
                            core ? 13 : 7, either(core, "core_clk", "cfg_clk")));
        for (int delay = 0; delay <= (core ? 40 : 20); delay += core ? 1 : 1)
          fifo_trial(core, cfg, 1, delay);
        case_note({"R6-", case_suffix(core, cfg), "-OUT"},
                  $sformatf("minimum-length reset swept over %0d %s edges of a read and its read-back, then a read in the first ready cycle",
                            core ? 41 : 21, either(core, "core_clk", "cfg_clk")));
      end
    endtask

    // A read offered once the ports have stopped, to be taken in the first cycle that cfg_in_ready is high
    static task automatic offer_during_reset(cfg_packet packet);
      while (core_rst_n && cfg_rst_n)
        #(0.1);
      repeat (4)
        @(posedge cfg_clk);
      send_queue.push_front(packet);
    endtask

    // A packet of SID words 1203 to 1243 that writes new values to the six words
    // of bank 3 and rewrites the rest as they are
    static function automatic cfg_packet bank_packet(ref logic [63:0] fresh[$]);
      cfg_packet packet;
      logic [63:0] none[$];
      fresh = {};
      for (int i = 0; i < 6; i++)
        fresh.push_back(sid_word(random_sid_beat()));
      packet = make_write(SID, 1203, none, OP_RAW_WRITE);
      packet.beats = {header(OP_RAW_WRITE, SID, 1203)};
      packet.lasts = {0};
      for (int i = 0; i <= 40; i++) begin
        packet.beats.push_back(i % 8 == 0 ? fresh[i / 8] : model.word_now(SID, 0, 1203 + i));
        packet.lasts.push_back(i == 40);
      end
      return packet;
    endfunction

    static task automatic test_reset_cut();
      logic [63:0] old_words[$];
      logic [63:0] beats[$];
      logic [63:0] fresh[$];
      logic [63:0] words[$];
      cfg_packet packet;
      cfg_packet reads[$];
      longint after_reset;
      int new_words;
      start_up(1);

      // SID words 1200 to 1247 (algorithm 2, indices 352 to 447) are loaded and
      // reached by no label; lookups of the bank-3 pool need SID bank 3 in every cycle
      words = {};
      for (int w = 1200; w < 1248; w++)
        words.push_back(random_sid_beat());
      send(make_write(SID, 1200, words));
      cfg_sync();

      // R7: core reset while a broadcast waits on full-rate lookups
      base_pool(0);
      pool_for_sid_bank(3);
      lookups_on(100);
      wait_core(20);
      packet = bank_packet(fresh);
      send(packet);
      while (!packet.header_accepted)
        @(posedge core_clk);
      wait_core(70);
      base_pool(5);
      reset_pulse(1, 0, RESET_MIN_NS);
      after_reset = core_edge + LATENCY;
      wait_ready();
      r7_from = after_reset;
      r7_to = 64'h7FFF_FFFF_FFFF_FFFF;
      r7_results = 0;
      r7_matched = 0;
      wait_core(60);
      cfg_sync();
      reads = {};
      for (int lane = 0; lane < 4; lane++) begin
        reads.push_back(make_read(SID, lane, 1203, 40));
        send(reads[lane]);
      end
      cfg_sync();
      r7_to = core_edge;
      new_words = 0;
      for (int i = 0; i < 6; i++)
        for (int lane = 0; lane < 4; lane++)
          if (reads[lane].read_words.size() == 41 && reads[lane].read_words[8 * i] == fresh[i])
            new_words++;
      reload_after_reset(1);
      assert (r7_results > 0 && r7_results == r7_matched)
        else report($sformatf("R7: %0d of %0d results between the core reset and the reload were not 'no range match'",
                              r7_results - r7_matched, r7_results));
      case_note("R7", $sformatf("core reset during a broadcast at full lookup rate, %0d of 24 word copies new: %0d lookups before the reload, all no range match",
                                new_words, r7_results));

      // RA-2: a packet cut by core_rst_n alone; the rest of it must not be decoded
      lookups_on(100);
      old_words = {};
      for (int i = 0; i < 8; i++)
        old_words.push_back(model.word_now(SID, 0, 1203 + i));
      beats = {header(OP_WRITE, NEIGHBOR, 200), as_word({32'h0, neighbor_entry(0, 0, 0)}), header(OP_READ, NEIGHBOR, 200, 3, 1),
               header(OP_WRITE, RANGE, 0), range_word(1, 0, 20'hFFFFF, 0, 0), header(OP_WRITE, STATUS, 0)};
      packet = make_write(SID, 1203, {random_sid_beat(), random_sid_beat(), beats[0], beats[1], beats[2], beats[3],
                                      beats[4], beats[5]}, OP_WRITE);
      packet.pause_at = 3;
      send(packet);
      while (packet.accepted_beats < 3)
        @(posedge core_clk);
      wait_core(random_below(20));
      reset_pulse(1, 0, RESET_MIN_NS);
      packet.resumed = 1;
      wait_ready();
      send(make_read(NEIGHBOR, 1, 200, 4));
      cfg_sync();
      reads = {};
      for (int lane = 0; lane < 4; lane++) begin
        reads.push_back(make_read(SID, lane, 1205, 5));
        send(reads[lane]);
      end
      cfg_sync();
      foreach (reads[lane])
        for (int i = 0; i < 6; i++)
          assert (reads[lane].read_words.size() == 6 && reads[lane].read_words[i] == old_words[i + 2])
            else report($sformatf("RA-2: SID word %0d of lane %0d changed by a beat sent after the core reset cut its packet", 1205 + i, lane));
      reload_after_reset(1);
      case_note("RA-2-INPUT", "the beats of a packet cut by core_rst_n were discarded through last; none was taken as a header or written");

      // RA-2: a read-back cut after its first beat is closed by the error beat
      for (int variant = 0; variant < 4; variant++) begin
        int errors_before;
        errors_before = error_beats_seen;
        out_ready_budget = variant == 3 ? 0 : variant == 0 ? 1 : 3;
        packet = make_read(SID, 1, 1203, 15);
        send(packet);
        while (!packet.header_accepted)
          @(posedge cfg_clk);
        wait_core(60);
        reset_pulse(1, variant == 2, RESET_MIN_NS);
        out_ready_budget = -1;
        out_ready_percent = 100;
        wait_ready();
        send(make_read(NEIGHBOR, 2, 17, 1));
        cfg_sync();
        assert (error_beats_seen - errors_before == (variant < 2 ? 1 : 0))
          else report($sformatf("RA-2 read-back variant %0d: %0d error beats, expected %0d", variant, error_beats_seen - errors_before,
                                variant < 2 ? 1 : 0));
        reload_after_reset(1);
      end
      case_note("RA-2-OUTPUT", "read-backs cut by core_rst_n after one and after three beats closed by 0xF000_0000_0000_0000 with last; none when cut before the first beat or by both resets");

      // RA-3: cfg_rst_n alone during a broadcast; every word ends equal in all four copies
      for (int trial = 0; trial < 4; trial++) begin
        base_pool(0);
        pool_for_sid_bank(3);
        lookups_on(100);
        wait_core(20);
        packet = bank_packet(fresh);
        send(packet);
        while (!packet.header_accepted)
          @(posedge core_clk);
        wait_core(25 + 30 * trial);
        reset_pulse(0, 1, RESET_MIN_NS, 1);
        wait_ready();
        cfg_sync();
        reads = {};
        for (int lane = 0; lane < 4; lane++) begin
          reads.push_back(make_read(SID, lane, 1203, 40));
          send(reads[lane]);
        end
        cfg_sync();
        new_words = 0;
        for (int i = 0; i <= 40; i++) begin
          for (int lane = 1; lane < 4; lane++)
            assert (reads[lane].read_words.size() == 41 && reads[0].read_words.size() == 41 && reads[lane].read_words[i] == reads[0].read_words[i])
              else report($sformatf("RA-3 trial %0d: SID word %0d differs between lane 0 and lane %0d after cfg_rst_n", trial, 1203 + i, lane));
          if (i % 8 == 0 && reads[0].read_words.size() == 41 && reads[0].read_words[i] == fresh[i / 8])
            new_words++;
        end
        case_note("RA-3", $sformatf("trial %0d: cfg_rst_n %0d cycles into a broadcast, %0d of 6 bank-3 words written, every word equal in the four copies",
                                    trial, 25 + 30 * trial, new_words));
        base_pool(5);
        reload_after_reset(0);
      end

      // RA-4: a stream of reads through each reset; nothing is taken while stopped
      for (int kind = 0; kind < 3; kind++) begin
        longint accepted_before;
        longint stopped_before;
        int stream_after;
        cfg_packet stream[$];
        accepted_before = beats_accepted;
        stopped_before = beats_accepted_stopped;
        stream = {};
        for (int i = 0; i < 60; i++) begin
          stream.push_back(make_read(NEIGHBOR, i % 4, 4 * i, i % 3));
          send(stream[i]);
        end
        wait_core(40);
        reset_pulse(kind != 1, kind != 0, RESET_MIN_NS, kind == 1);
        wait_ready();
        while (send_queue.size() > 0)
          @(posedge core_clk);
        cfg_sync();
        stream_after = 0;
        foreach (stream[i])
          if (stream[i].header_accepted && !stream[i].cut) begin
            stream_after++;
            assert (stream[i].answered)
              else report($sformatf("RA-4: read %0d, taken after the reset, was not answered", i));
          end
        case_note("RA-4", $sformatf("%s: %0d beats taken, %0d while stopped, %0d reads taken after the reset and all answered",
                                    case_suffix(kind != 1, kind != 0), beats_accepted - accepted_before,
                                    beats_accepted_stopped - stopped_before, stream_after));
        reload_after_reset(kind != 1);
      end
    endtask
