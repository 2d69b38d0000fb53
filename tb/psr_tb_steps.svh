// Host, read-back and result checks of psr_top_tb, as methods of its class bench

    static function automatic int unsigned random_word();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 7;
      random_state ^= random_state << 17;
      return random_state[47:16];
    endfunction

    static function automatic int random_below(int limit);
      int unsigned divisor;
      divisor = limit;
      return int'(random_word() % divisor);
    endfunction

    static function automatic int random_between(int low, int high);
      return low + random_below(high - low + 1);
    endfunction

    static function automatic bit chance(int percent);
      return random_below(100) < percent;
    endfunction

    static function automatic void report(string text);
      errors++;
      if (errors <= MAX_PRINTED)
        $display("ERROR at %0.3f ns, core edge %0d: %s", $realtime, core_edge, text);
      if (errors == 200) begin
        $display("BENCH FAIL %0d errors, stopped", errors);
        $finish;
      end
    endfunction

    static function automatic void case_note(string name, string text);
      $display("CASE %s %s", name, text);
    endfunction

    static function automatic lookup_t next_lookup(int pipe, longint edge_number);
      lookup_t sent;
      sent = '0;
      sent.edge_number = edge_number;
      if (planned[pipe].size() > 0) begin
        sent = planned[pipe].pop_front();
        sent.edge_number = edge_number;
      end else if (pipe_pool[pipe].size() > 0 && chance(lookup_percent[pipe])) begin
        sent.valid = 1;
        sent.label = pipe_pool[pipe][random_below(pipe_pool[pipe].size())];
        sent.hash = 16'(random_word());
        sent.tag = 8'(random_word());
      end else if (label_pool.size() > 0 && chance(lookup_percent[pipe])) begin
        sent.valid = 1;
        sent.label = label_pool[random_below(label_pool.size())];
        sent.hash = fixed_hash >= 0 ? 16'(fixed_hash) : 16'(random_word());
        sent.tag = 8'(random_word());
      end else begin
        sent.label = 20'(random_word());
        sent.hash = 16'(random_word());
        sent.tag = 8'(random_word());
      end
      return sent;
    endfunction

    static function automatic void core_drive(longint edge_number);
      lookup_t sent;
      for (int pipe = 0; pipe < 4; pipe++) begin
        sent = next_lookup(pipe, edge_number);
        history[pipe][edge_number % HISTORY] = sent;
        lookup_drive[pipe] = sent;
      end
    endfunction

    static function automatic void plan(int pipe, logic [19:0] label, logic [15:0] hash, logic [7:0] tag = 8'h5A);
      lookup_t sent;
      sent = '0;
      sent.valid = 1;
      sent.label = label;
      sent.hash = hash;
      sent.tag = tag;
      planned[pipe].push_back(sent);
    endfunction

    static function automatic void lookups_off();
      for (int pipe = 0; pipe < 4; pipe++)
        lookup_percent[pipe] = 0;
    endfunction

    static function automatic void lookups_on(int percent);
      for (int pipe = 0; pipe < 4; pipe++)
        lookup_percent[pipe] = percent;
    endfunction

    static function automatic bit dropped(longint edge_number);
      foreach (drop_from[i])
        if (edge_number >= drop_from[i] && edge_number <= drop_to[i])
          return 1;
      return 0;
    endfunction

    static function automatic void check_result(int pipe, longint edge_number);
      result_t  seen;
      lookup_t  sent;
      outcome_t outcomes[$];
      bit       unknown;
      bit       matched;
      bit       expected;
      longint   sent_edge;
      string    text;

      seen.valid = result_valid[pipe];
      seen.label = result_label[pipe];
      seen.port = result_port[pipe];
      seen.neighbor = result_neighbor[pipe];
      seen.action = result_action[pipe];
      seen.flags = result_flags[pipe];
      seen.tag = result_tag[pipe];
      last_result[pipe] = seen;

      // Ports at rest and zeroed fields
      assert (seen.valid || (seen.label == 0 && seen.port == 0 && seen.neighbor == 0 && seen.action == 0 && seen.flags == 0 && seen.tag == 0))
        else report($sformatf("pipe %0d: result ports not 0 while result%0d_valid is low: %s", pipe, pipe, result_text(seen)));
      assert (!seen.valid || (seen.flags & 8'hFB) == 0 || (seen.label == 0 && seen.port == 0 && seen.neighbor == 0 && seen.action == 0))
        else report($sformatf("pipe %0d: flagged result with fields not 0: %s", pipe, result_text(seen)));

      // R1: every result exactly 11 cycles after its lookup
      sent_edge = edge_number - LATENCY;
      sent = '0;
      if (sent_edge >= 1 && history[pipe][sent_edge % HISTORY].edge_number == sent_edge)
        sent = history[pipe][sent_edge % HISTORY];
      expected = sent.valid && !dropped(sent_edge);
      foreach (first_edges[i]) begin
        if (sent_edge == first_edges[i] - 1 && sent.valid && !seen.valid)
          tenth_dropped++;
        if (sent_edge == first_edges[i] && sent.valid && seen.valid)
          eleventh_resolved++;
      end
      if (!expected) begin
        assert (!seen.valid)
          else report($sformatf("R1 pipe %0d: result with no lookup 11 cycles before (lookup at edge %0d %s): %s", pipe, sent_edge,
                                either(sent.valid, "dropped by reset", "absent"), result_text(seen)));
        return;
      end
      assert (seen.valid)
        else begin
          report($sformatf("R1 pipe %0d: lookup of label 0x%05h at edge %0d has no result 11 cycles later", pipe, sent.label, sent_edge));
          return;
        end

      model.resolve(pipe, sent.label, sent.hash, sent.tag, outcomes, unknown);
      if (unknown) begin
        report($sformatf("pipe %0d: the bench looked up label 0x%05h, which reaches a word never written", pipe, sent.label));
        return;
      end
      matched = 0;
      foreach (outcomes[i])
        if (outcomes[i].result === seen)
          matched = 1;
      if (!matched) begin
        text = $sformatf("pipe %0d: lookup label 0x%05h hash 0x%04h tag 0x%02h at edge %0d gave %s; expected", pipe, sent.label, sent.hash,
                         sent.tag, sent_edge, result_text(seen));
        foreach (outcomes[i])
          text = {text, either(i == 0, " ", " or "), result_text(outcomes[i].result)};
        report(text);
      end
      model.count_result(pipe, seen, outcomes);
      results_checked++;
      for (int f = 0; f < 8; f++)
        if (seen.flags[f])
          results_by_flag[f]++;
      if (seen.flags == 0)
        results_by_flag[8]++;
      if (seen.flags[FLAG_BUSY])
        busy_edges[pipe].push_back(edge_number);
      if (edge_number >= window_start && edge_number <= window_end) begin
        window_results++;
        if ((seen.flags & 8'hFB) == 0)
          window_forwarded++;
      end
    endfunction

    static function automatic void core_sample(longint edge_number);
      while (commit_queue.size() > 0 && commit_queue[0].due <= edge_number)
        finish_commit(commit_queue.pop_front().packet);
      if (edge_number >= check_from)
        for (int pipe = 0; pipe < 4; pipe++)
          check_result(pipe, edge_number);
      if (edge_number == core_clear_edge) begin
        model.core_reset();
        current_clear = model.clear_started();
        model.clear_done(current_clear);
      end
    endfunction

    // A concatenation as one queue element; inside a queue literal its braces would make a queue
    static function automatic logic [63:0] as_word(logic [63:0] word);
      return word;
    endfunction

    static function automatic cfg_packet make_write(int table_code, int address, logic [63:0] words[$], int operation = OP_WRITE);
      cfg_packet packet;
      packet = new();
      packet.operation = operation;
      packet.table_code = table_code;
      packet.address = address;
      packet.beats.push_back(header(operation, table_code, address));
      foreach (words[i])
        packet.beats.push_back(words[i]);
      foreach (packet.beats[i])
        packet.lasts.push_back(i == packet.beats.size() - 1);
      packet.is_write = 1;
      return packet;
    endfunction

    static function automatic cfg_packet make_read(int table_code, int lane, int address, int count);
      cfg_packet packet;
      packet = new();
      packet.operation = OP_READ;
      packet.table_code = table_code;
      packet.lane = lane;
      packet.address = address;
      packet.count = count;
      packet.beats.push_back(header(OP_READ, table_code, address, count, lane));
      packet.lasts.push_back(1);
      packet.is_read = 1;
      return packet;
    endfunction

    // A packet that the engine must consume and ignore
    static function automatic cfg_packet make_raw(logic [63:0] beats[$]);
      cfg_packet packet;
      packet = new();
      packet.operation = int'(beats[0][63:60]);
      packet.table_code = int'(beats[0][59:56]);
      foreach (beats[i]) begin
        packet.beats.push_back(beats[i]);
        packet.lasts.push_back(i == beats.size() - 1);
      end
      return packet;
    endfunction

    static function automatic void note_cut(cfg_packet packet);
      int key;
      if (!packet.is_write || packet.table_code > NEIGHBOR)
        return;
      for (int i = 1; i < packet.beats.size(); i++) begin
        if (packet.table_code == RANGE && packet.address + i - 1 >= range_entries)
          continue;
        key = model.key_of(packet.table_code, 0, (packet.address + i - 1) % words_of(packet.table_code));
        cut_words.push_back(key);
      end
    endfunction

    static function automatic void send(cfg_packet packet);
      send_queue.push_back(packet);
    endfunction

    static function automatic int words_of(int table_code);
      return table_code == RANGE ? 64 : model.table_words(table_code);
    endfunction

    // The header of a packet is taken: from here its words may change
    static function automatic void issue(cfg_packet packet);
      packet.seq = next_seq++;
      packet.header_accepted = 1;
      packet.header_cfg_edge = cfg_edge;
      if (packet.is_write && packet.table_code == STATUS) begin
        if (packet.beats.size() > 1) begin
          packet.clear_number = model.clear_started();
          current_clear = packet.clear_number;
        end
      end else if (packet.is_write) begin
        for (int i = 1; i < packet.beats.size(); i++)
          model.write(packet.operation, packet.table_code, (packet.address + i - 1) % words_of(packet.table_code),
                      packet.beats[i], packet.seq);
      end else if (packet.is_read) begin
        for (int i = 0; i <= packet.count; i++)
          model.read(packet.table_code, packet.lane, (packet.address + i) % words_of(packet.table_code), packet.seq);
        if (packet.table_code == STATUS) begin
          for (int c = 0; c < 3; c++)
            packet.low_at_read[c] = model.total_low[packet.lane][c];
          packet.clear_number = current_clear;
        end
        expect_queue.push_back(packet);
      end
      if (in_reset_window) begin
        packet.cut = 1;
        packet.maybe_lost = 1;
        model.cut_packet(packet.seq);
        note_cut(packet);
      end
      outstanding.push_back(packet);
    endfunction

    static function automatic void cfg_drive();
      if (!presenting) begin
        if (current == null && send_queue.size() > 0) begin
          current = send_queue.pop_front();
          beat_index = 0;
        end
        if (current != null && !(current.pause_at == beat_index && !current.resumed) && !chance(host_gap_percent)) begin
          cfg_valid_drive = 1;
          cfg_data_drive = current.beats[beat_index];
          cfg_last_drive = current.lasts[beat_index];
          presenting = 1;
        end else begin
          cfg_valid_drive = 0;
          cfg_data_drive = '0;
          cfg_last_drive = 0;
        end
      end
      out_ready_drive = out_ready_budget != 0 && (out_ready_budget > 0 || chance(out_ready_percent));
    endfunction

    // Host side of a reset of the cfg_clk domain: the packet being sent is dropped
    static function automatic void host_abort();
      if (current != null && current.header_accepted)
        current.cut = 1;
      current = null;
      presenting = 0;
      cfg_valid_drive = 0;
      cfg_data_drive = '0;
      cfg_last_drive = 0;
      -> inputs_changed;
    endfunction

    static function automatic logic [63:0] echo_of(cfg_packet packet);
      logic [63:0] beat;
      beat = packet.beats[0];
      beat[63:60] = 4'(OP_READ_BACK);
      return beat;
    endfunction

    static function automatic void out_beat(logic [63:0] data, bit last);
      logic [63:0] options[$];
      int found;
      bit unknown;
      bit matched;
      int address;
      if (out_ready_budget > 0)
        out_ready_budget--;
      if (error_beat_due) begin
        error_beat_due = 0;
        error_beats_seen++;
        assert (data == ERROR_BEAT && last)
          else report($sformatf("RA-2: first read-back beat after a core reset that cut a read-back is 0x%016h last %0d, not the error beat",
                                data, last));
        return;
      end
      if (receiving == null) begin
        // A read that may have been lost to a reset is passed over; one that may not is reported once
        found = -1;
        foreach (expect_queue[i])
          if (found < 0 && echo_of(expect_queue[i]) == data)
            found = i;
        if (found < 0) begin
          report($sformatf("read-back beat 0x%016h last %0d where a read-back header was expected%s", data, last,
                           expect_queue.size() > 0 ? $sformatf(" (0x%016h)", echo_of(expect_queue[0])) : ""));
          return;
        end
        for (int i = 0; i < found; i++)
          if (!expect_queue[0].maybe_lost) begin
            report($sformatf("read packet %0d (header 0x%016h) was never answered; a later one was", expect_queue[0].seq,
                             expect_queue[0].beats[0]));
            void'(expect_queue.pop_front());
          end else begin
            void'(expect_queue.pop_front());
          end
        receiving = expect_queue.pop_front();
        received = 0;
        assert (!last)
          else report("read-back header with cfg_out_last high");
        return;
      end
      address = (receiving.address + received) % words_of(receiving.table_code);
      receiving.read_words.push_back(data);
      if (receiving.table_code == STATUS) begin
        matched = 1;
      end else begin
        model.read_options(receiving.table_code, receiving.lane, address, receiving.seq, options, unknown);
        if (unknown)
          report($sformatf("the bench read word %0d of table %0d, which was never written", address, receiving.table_code));
        matched = unknown;
        foreach (options[i])
          if (receiving.table_code == NEIGHBOR ? options[i][31:0] == data[31:0] : options[i] == data)
            matched = 1;
        if (!matched && receiving.tally)
          receiving.mismatches++;
        else if (!matched)
          report($sformatf("read-back of table %0d lane %0d word %0d is 0x%016h, expected 0x%016h%s", receiving.table_code,
                           receiving.lane, address, data, options.size() > 0 ? options[0] : 64'h0, either(options.size() > 1, " or another", "")));
        else
          model.observed(receiving.table_code, receiving.lane, address,
                         receiving.table_code == NEIGHBOR ? {32'h0, data[31:0]} : data);
      end
      assert (last == (received == receiving.count))
        else report($sformatf("read-back beat %0d of %0d has cfg_out_last %0d", received, receiving.count + 1, last));
      received++;
      if (received == receiving.count + 1 || last) begin
        answered(receiving);
        receiving = null;
      end
    endfunction

    static function automatic void answered(cfg_packet packet);
      commit_t entry;
      packet.answered = 1;
      foreach (outstanding[i])
        if (outstanding[i].seq <= packet.seq)
          outstanding[i].done = 1;
      model.finish(packet.seq + 1);
      entry.due = core_edge + COMMIT_DELAY;
      entry.packet = packet;
      commit_queue.push_back(entry);
    endfunction

    // A read-back is known to be out, and the lookups in flight with it have left
    static function automatic void finish_commit(cfg_packet packet);
      string text;
      model.commit(packet.seq + 1);
      for (int i = outstanding.size() - 1; i >= 0; i--)
        if (outstanding[i].seq <= packet.seq) begin
          if (outstanding[i].clear_number >= 0 && outstanding[i].is_write)
            model.clear_done(outstanding[i].clear_number);
          outstanding[i].committed = 1;
          outstanding.delete(i);
        end
      if (packet.table_code == STATUS && range_entries == 0 && packet.read_words.size() > 0) begin
        range_entries = int'(packet.read_words[0][63:48]);
        model.range_entries = range_entries;
        case_note("EXTREMES-RANGE-ENTRIES", $sformatf("status bits 63:48 give RANGE_ENTRIES = %0d", range_entries));
        if (range_entries < 16 || range_entries > 48)
          report($sformatf("RANGE_ENTRIES %0d is outside 16 to 48", range_entries));
      end
      if (packet.table_code == STATUS)
        foreach (packet.read_words[i]) begin
          text = model.status_mismatch(packet.read_words[i], packet.lane, packet.low_at_read, packet.clear_number);
          if (text != "")
            report(text);
        end
      packet.committed = 1;
    endfunction

    static function automatic void cfg_sample();
      bit stopped;
      if (in_reset_window && core_rst_n && cfg_rst_n && cfg_in_ready)
        in_reset_window = 0;
      stopped = (!core_rst_n || !cfg_rst_n || in_reset_window) && edges_since_fall >= 3 && (!core_rst_n || !cfg_rst_n);

      // RA-4: ports stopped from the third cfg_clk edge of a reset
      if (stopped) begin
        assert (!cfg_in_ready)
          else report($sformatf("RA-4: cfg_in_ready high %0d cfg_clk edges after a reset fell, with the reset still low", edges_since_fall));
        assert (!cfg_out_valid)
          else report($sformatf("RA-4: cfg_out_valid high %0d cfg_clk edges after a reset fell, with the reset still low", edges_since_fall));
      end

      if (ports_defined && cfg_in_valid && cfg_in_ready && current != null) begin
        beats_accepted++;
        if (stopped)
          beats_accepted_stopped++;
        else if (in_reset_window)
          beats_accepted_early++;
        if (trace)
          $display("%0.3f cfg_in beat %0d of packet %0d: 0x%016h last %0d%s", $realtime, beat_index, beat_index == 0 ? next_seq : current.seq,
                   cfg_in_data, cfg_in_last, either(in_reset_window, " (reset window)", ""));
        if (beat_index == 0)
          issue(current);
        current.accepted_beats++;
        beat_index++;
        presenting = 0;
        if (beat_index == current.beats.size()) begin
          current.last_core_edge = core_edge;
          current = null;
        end
      end

      // Read-back handshake: valid holds its beat until it moves
      if (ports_defined && !in_reset_window && core_rst_n && cfg_rst_n && last_out_valid && !last_out_moved)
        assert (cfg_out_valid && cfg_out_data == last_out_data && cfg_out_last == last_out_last)
          else report("cfg_out_valid fell or its beat changed before the beat moved");
      // The ports are judged once the first reset has stopped them
      if (edges_since_fall >= 3)
        ports_defined = 1;
      if (edges_since_fall >= 3 && receiver_reset_due) begin
        receiver_reset_due = 0;
        receiving = null;
        error_beat_due = 0;
      end
      if (ports_defined) begin
        last_out_valid = cfg_out_valid;
        last_out_moved = cfg_out_valid && cfg_out_ready;
        last_out_data = cfg_out_data;
        last_out_last = cfg_out_last;
        if (cfg_out_valid && cfg_out_ready && trace)
          $display("%0.3f cfg_out beat 0x%016h last %0d", $realtime, cfg_out_data, cfg_out_last);
        if (cfg_out_valid && cfg_out_ready)
          out_beat(cfg_out_data, cfg_out_last);
      end
    endfunction

    // Either reset falls: both FIFOs and the packet in flight are dropped
    static function automatic void note_fall(bit core, bit cfg);
      if (trace)
        $display("%0.3f reset falls: core %0d cfg %0d, core edge %0d, receiving %0d", $realtime, core, cfg, core_edge, receiving != null);
      if (core_rst_drive && cfg_rst_drive)
        episode_cfg = 0;
      episode_cfg |= cfg;
      edges_since_fall = 0;
      in_reset_window = 1;
      model.cut_pending();
      foreach (expect_queue[i])
        expect_queue[i].maybe_lost = 1;
      foreach (outstanding[i])
        if (!outstanding[i].done && !outstanding[i].cut) begin
          outstanding[i].cut = 1;
          note_cut(outstanding[i]);
        end
      if (core) begin
        drop_from.push_back(core_edge + 1);
        drop_to.push_back(64'h7FFF_FFFF_FFFF_FFFF);
        core_clear_edge = core_edge + LATENCY;
      end
      // Read-back beats may still move until the cfg_clk side stops, so the host's
      // receiver drops its packet only then
      if (cfg) begin
        host_abort();
        receiver_reset_due = 1;
      end
    endfunction

    static function automatic void note_rise(bit core);
      if (trace)
        $display("%0.3f reset rises: core %0d, core edge %0d, receiving %0d", $realtime, core, core_edge, receiving != null);
      if (core) begin
        drop_to[drop_to.size() - 1] = core_edge + LATENCY - 1;
        first_edges.push_back(core_edge + LATENCY);
      end
      if (core_rst_drive && cfg_rst_drive && !episode_cfg && receiving != null) begin
        error_beat_due = 1;
        receiving = null;
      end
    endfunction

    // Resets, changed just after a rising edge of the named clock
    static task automatic reset_pulse(bit core, bit cfg, real length_ns, bit on_cfg_edge = 0);
      if (on_cfg_edge)
        @(posedge cfg_clk);
      else
        @(posedge core_clk);
      #(AFTER_EDGE);
      note_fall(core, cfg);
      if (core)
        core_rst_drive = 0;
      if (cfg)
        cfg_rst_drive = 0;
      -> inputs_changed;
      #(length_ns);
      if (core)
        core_rst_drive = 1;
      if (cfg)
        cfg_rst_drive = 1;
      -> inputs_changed;
      note_rise(core);
    endtask

    static task automatic wait_core(int cycles);
      repeat (cycles)
        @(posedge core_clk);
    endtask

    static task automatic wait_ready();
      while (in_reset_window)
        @(posedge cfg_clk);
    endtask

    // The engine must answer within a bound, else the run stops here
    static task automatic wait_committed(cfg_packet packet);
      longint start;
      start = core_edge;
      while (!packet.committed) begin
        @(posedge core_clk);
        if (core_edge - start > 40000) begin
          report($sformatf("packet %0d (header 0x%016h) not done after 40000 core cycles", packet.seq, packet.beats[0]));
          stop_run();
        end
      end
    endtask

    // All packets so far are done in every copy, and the lookups that met them have left
    static task automatic cfg_sync();
      cfg_packet packet;
      packet = make_read(STATUS, 0, 0, 0);
      send(packet);
      wait_committed(packet);
    endtask

    // Writes finish only when a later read is answered, so a status read is sent to let them finish
    static task automatic wait_outstanding(int most);
      if (outstanding.size() + send_queue.size() > most)
        cfg_sync();
    endtask

    // Lookups stop and every result is out
    static task automatic quiesce();
      lookups_off();
      for (int pipe = 0; pipe < 4; pipe++)
        planned[pipe] = {};
      wait_core(LATENCY + 4);
    endtask

    // Table contents
    static function automatic logic [25:0] random_sid_data(int valid_percent, int base_low = 0, int base_high = 960);
      int action;
      int slots;
      int roll;
      roll = random_below(100);
      action = roll < 70 ? ACTION_SWAP : roll < 80 ? ACTION_POP : roll < 90 ? ACTION_IPV4_NULL : ACTION_IPV6_NULL;
      roll = random_below(100);
      slots = roll < 70 ? random_between(1, 4) : roll < 95 ? random_between(5, 16) : random_between(17, 64);
      return sid_data(chance(valid_percent), action, random_between(base_low, base_high), slots, random_below(32));
    endfunction

    // A SID beat for a normal write, with junk where the check bits go
    static function automatic logic [63:0] random_sid_beat(int valid_percent = 97);
      return {6'(random_word()), random_sid_data(valid_percent), 6'(random_word()), random_sid_data(valid_percent)};
    endfunction

    static function automatic logic [63:0] random_member_beat(int valid_percent = 97);
      logic [63:0] beat;
      for (int slot = 0; slot < 4; slot++) begin
        beat[16 * slot +: 16] = member_slot(chance(valid_percent), random_below(64), random_below(256));
        beat[16 * slot] = 1'(random_word());
      end
      return beat;
    endfunction

    static function automatic logic [63:0] random_neighbor_beat(int valid_percent = 97);
      int size;
      size = chance(95) ? random_between(1024, 2047) : random_between(0, 1023);
      return {32'h0, neighbor_entry(chance(valid_percent), size, random_between(0, 20'hFF000))};
    endfunction

    static function automatic void plan_range(int entry, logic [63:0] word, logic [63:0] alternate);
      range_plan[entry] = word;
      range_alternate[entry] = alternate;
    endfunction

    static function automatic void mark_reach(logic [63:0] word);
      int index;
      if (!word[63] || word[39:20] < word[19:0])
        return;
      for (int label = int'(word[19:0]); label <= int'(word[39:20]); label++) begin
        index = label - int'(word[19:0]) + int'(word[49:40]);
        if (index <= 1023)
          sid_loaded[int'(word[51:50]) * 512 + index / 2] = 1;
      end
    endfunction

    static function automatic void base_ranges();
      foreach (range_plan[i]) begin
        range_plan[i] = '0;
        range_alternate[i] = '0;
      end
      plan_range(0, range_word(1, 16000, 16127, 0, 0), range_word(1, 16000, 16127, 4, 0));
      plan_range(1, range_word(1, 20000, 20127, 512, 1), range_word(1, 20000, 20127, 516, 1));
      plan_range(2, range_word(1, 30000, 30063, 960, 2), range_word(1, 30000, 30063, 956, 2));
      plan_range(3, range_word(1, 40000, 40127, 0, 3), range_word(1, 40000, 40127, 0, 0));
      plan_range(4, range_word(1, 16100, 16200, 28, 2), range_word(1, 16100, 16200, 30, 2));
      plan_range(5, range_word(1, 50000, 49999, 0, 1), range_word(1, 50000, 49999, 0, 1));
      plan_range(6, range_word(0, 60000, 60100, 0, 1), range_word(1, 60000, 60015, 700, 1));
      plan_range(7, range_word(1, 0, 15, 700, 1), range_word(1, 0, 15, 702, 1));
      plan_range(8, range_word(1, 20'hFFFF0, 20'hFFFFF, 1000, 3), range_word(1, 20'hFFFF0, 20'hFFFFF, 1008, 3));
      // Every other entry holds 16 labels of its own, so that lookups reach every
      // entry, and the index passes 1023 within them. Its alternate has the other
      // value in both algorithm bits and passes 1023 four labels earlier.
      for (int e = 9; e < 64; e++)
        plan_range(e, range_word(1, 200000 + 16 * e, 200000 + 16 * e + 15, 1016, e % 4),
                   range_word(1, 200000 + 16 * e, 200000 + 16 * e + 15, 1012, 3 - e % 4));
    endfunction

    // Labels of the base ranges, without those past index 1023 unless asked, and a
    // share of labels that no range holds
    static function automatic void base_pool(int miss_percent, bit past_limit = 1);
      label_pool = {};
      for (int e = 0; e < range_entries; e++)
        for (int i = 0; i < 2; i++) begin
          logic [63:0] word;
          word = i == 0 ? range_plan[e] : range_alternate[e];
          if (word[39:20] >= word[19:0])
            for (int label = int'(word[19:0]); label <= int'(word[39:20]); label++)
              if (past_limit || label - int'(word[19:0]) + int'(word[49:40]) <= 1023)
                label_pool.push_back(20'(label));
        end
      repeat (label_pool.size() * miss_percent / 100)
        label_pool.push_back(20'(random_between(100000, 20'hFFF00)));
    endfunction

    // Packets of consecutive words from a list of addresses
    static task automatic write_list(int table_code, int addresses[$], int most);
      logic [63:0] words[$];
      int start;
      int i;
      i = 0;
      while (i < addresses.size()) begin
        start = addresses[i];
        words = {};
        while (i < addresses.size() && addresses[i] == start + words.size() && words.size() < most) begin
          case (table_code)
            SID: words.push_back(random_sid_beat());
            MEMBER: words.push_back(random_member_beat());
            default: words.push_back(random_neighbor_beat());
          endcase
          i++;
        end
        send(make_write(table_code, start, words));
      end
    endtask

    static task automatic load_ranges(int first, int last_entry, bit alternate = 0);
      logic [63:0] words[$];
      words = {};
      for (int e = first; e <= last_entry; e++)
        words.push_back(alternate ? range_alternate[e] : range_plan[e]);
      send(make_write(RANGE, first, words));
    endtask

    // Bring-up: reset, RANGE_ENTRIES, and the base tables
    static task automatic start_up(bit load);
      int addresses[$];
      cfg_packet packet;
      lookups_on(100);
      base_ranges();
      // Labels that no table of any case reaches, until a case sets its own
      label_pool = {};
      for (int label = 20'hE0000; label < 20'hE0100; label++)
        label_pool.push_back(20'(label));
      #(40.0);
      cfg_rst_drive = 1;
      core_rst_drive = 1;
      -> inputs_changed;
      note_rise(1);
      case_note("RESET-START", $sformatf("both resets released at %0.3f ns after 40 ns low", $realtime));
      wait_ready();
      for (int lane = 0; lane < 4; lane++)
        send(make_read(STATUS, lane, 0, 0));
      packet = make_read(STATUS, 0, 0, 0);
      send(packet);
      wait_committed(packet);
      if (!load)
        return;
      base_pool(5);
      addresses = {};
      for (int i = 0; i < 256; i++)
        addresses.push_back(i);
      write_list(NEIGHBOR, addresses, 64);
      write_list(MEMBER, addresses, 64);
      foreach (sid_loaded[i])
        sid_loaded[i] = 0;
      for (int e = 0; e < range_entries; e++) begin
        mark_reach(range_plan[e]);
        mark_reach(range_alternate[e]);
      end
      addresses = {};
      sid_loaded_list = {};
      foreach (sid_loaded[i])
        if (sid_loaded[i]) begin
          addresses.push_back(i);
          sid_loaded_list.push_back(i);
        end
      write_list(SID, addresses, 64);
      cfg_sync();
      load_ranges(0, range_entries - 1);
      cfg_sync();
      $display("base tables loaded at core edge %0d: %0d SID words, 256 member words, 256 neighbor entries, %0d range entries",
               core_edge, sid_loaded_list.size(), range_entries);
    endtask

    static task automatic finish_run();
      quiesce();
      cfg_sync();
      for (int lane = 0; lane < 4; lane++)
        send(make_read(STATUS, lane, 0, 0));
      cfg_sync();
      foreach (expect_queue[i])
        assert (expect_queue[i].maybe_lost)
          else report($sformatf("read packet %0d (header 0x%016h) was never answered", expect_queue[i].seq, expect_queue[i].beats[0]));
      stop_run();
    endtask

    static function automatic void stop_run();
      case_note("R1", $sformatf("%0d results checked, each exactly 11 cycles after its lookup", results_checked));
      case_note("RESET-FIRST-LOOKUP", $sformatf("%0d core resets rose: the lookup at the tenth edge after the rise gave no result %0d times, the one at the eleventh a result %0d times",
                                                first_edges.size(), tenth_dropped, eleventh_resolved));
      $display("results by flag: none %0d, no range %0d, SID invalid %0d, corrected %0d, uncorrectable %0d, member %0d, neighbor %0d, block %0d, busy %0d",
               results_by_flag[8], results_by_flag[0], results_by_flag[1], results_by_flag[2], results_by_flag[3], results_by_flag[4],
               results_by_flag[5], results_by_flag[6], results_by_flag[7]);
      $display("configuration beats accepted %0d, in a reset before the stop %0d, after the stop %0d", beats_accepted,
               beats_accepted_early, beats_accepted_stopped);
      if (errors > 0)
        $display("BENCH FAIL %0d errors", errors);
      else
        $display("BENCH PASS");
      $finish;
    endfunction
