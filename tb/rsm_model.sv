// ============================================================================
// rsm_model.sv    Reference model and scoreboard of the reassembler
// ============================================================================

package rsm_model_pkg;

  import rsm_pkg::*;

  typedef logic [BEAT_W-1:0] beat_t;

  typedef enum int {
    EXPECT_FREE,
    EXPECT_DELIVER,
    EXPECT_GAP
  } expect_t;

  localparam longint MARGIN = 64;

  function automatic int beats_of(int length);
    return (length + 15) / 16;
  endfunction

  function automatic int fragment_beats(int length, int count, int index);
    if (index < count - 1)
      return 32;
    return (length - 512 * (count - 1) + 15) / 16;
  endfunction

  function automatic logic [15:0] keep_of(int bytes);
    logic [15:0] keep;
    keep = '0;
    for (int i = 0; i < 16; i++)
      if (i < bytes)
        keep[i] = 1'b1;
    return keep;
  endfunction

  function automatic bit header_ok(header_t header);
    int length;
    int count;
    length = int'(header.length);
    count  = int'(header.count);
    if (count < 1 || count > FRAGS)
      return 0;
    if (int'(header.index) >= count)
      return 0;
    if (length < 1 || length > 8192)
      return 0;
    if (count != (length + 511) / 512)
      return 0;
    return 1;
  endfunction

  // ==========================================================================
  // Records
  // ==========================================================================

  class fragment_copy;
    int       line;
    header_t  header;
    int       expected;
    beat_t    beats[$];
    bit       damaged;
    bit       stalled;
    bit       delayed;
    bit       done;
    longint   head_cycle;
    longint   done_cycle;
  endclass

  class message_record;
    int            channel;
    logic [31:0]   seq;
    int            count;
    int            length;
    fragment_copy  copies[$];
    longint        first_cycle;
    longint        ahead_cycle[LINES];
    bit            slot_pressure;
    bit            seen[FRAGS];
    int            distinct;
  endclass

  class egress_item;
    int            channel;
    logic [31:0]   seq;
    bit            gap;
    bit            error;
    int            length;
    logic [15:0]   timestamp;
    beat_t         beats[$];
    logic [15:0]   keep_last;
    longint        first_valid_cycle;
    longint        done_cycle;
  endclass

  class hold_record;
    int            channel;
    logic [31:0]   seq;
    longint        released;
  endclass

  // ==========================================================================
  // Model and scoreboard
  // ==========================================================================

  class rsm_model;

    int            timeout      = 64;
    int            tick_period  = 256;
    logic [3:0]    enable       = 4'hF;
    longint        now;
    int            errors;
    int            max_errors   = 12;

    message_record messages[longint];
    expect_t       expectation[longint];
    bit            delivered_key[longint];
    bit            gapped_key[longint];

    bit            synced[CHANNELS];
    logic [31:0]   cursor[CHANNELS];
    longint        epoch_first[CHANNELS];
    logic [31:0]   candidates[CHANNELS][$];
    bit            gaps_forbidden[CHANNELS];
    bit            disabled_seen[CHANNELS];

    hold_record    holds[LINES][$];
    int            slots_bound;
    bit            slot_pressure_seen;

    // counts since the last core reset
    int            headers[LINES];
    int            malformed[LINES];
    int            sent[CHANNELS];
    int            gap_records[CHANNELS];
    int            gapped_messages[CHANNELS];
    int            delivered_fragments;
    int            distinct_fragments;
    int            gaps_seen;
    bit            damaged_seen;
    bit            stalled_seen;

    egress_item    log[$];

    function new();
      core_reset();
    endfunction

    // ------------------------------------------------------------------------
    // Helpers
    // ------------------------------------------------------------------------

    function longint key(int channel, logic [31:0] seq);
      longint k;
      k = longint'(seq) | (longint'(channel) << 32);
      return k;
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= max_errors)
        $display("ERROR cycle %0d: %s", now, text);
    endfunction

    function longint ticks_low();
      longint period;
      period = (tick_period == 0) ? 1 : tick_period;
      return (timeout > 0 ? timeout - 1 : 0) * period;
    endfunction

    // earliest expiry of a line timer
    function longint stall_limit();
      longint period;
      period = (tick_period == 0) ? 1 : tick_period;
      return timeout == 0 ? 1 : (timeout - 1) * period + 1;
    endfunction

    function bit behind(int channel, logic [31:0] seq);
      logic [31:0] d;
      d = seq - cursor[channel];
      return d[31];
    endfunction

    function bit ahead_risk(int channel, logic [31:0] seq);
      logic [31:0] d;
      if (synced[channel])
        d = seq - cursor[channel];
      else if (candidates[channel].size() > 0)
        d = seq - candidates[channel][0];
      else
        return 0;
      return !d[31] && d >= WINDOW;
    endfunction

    function bit line_held(int line);
      bit held;
      hold_record keep_list[$];
      held = 0;
      foreach (holds[line][i]) begin
        hold_record h;
        h = holds[line][i];
        if (h.released < 0 && !ahead_risk(h.channel, h.seq))
          h.released = now;
        if (h.released < 0 || now - h.released < MARGIN) begin
          held = 1;
          keep_list.push_back(h);
        end
      end
      holds[line] = keep_list;
      return held;
    endfunction

    // ------------------------------------------------------------------------
    // Resets, configuration and expectations
    // ------------------------------------------------------------------------

    function void core_reset();
      messages.delete();
      expectation.delete();
      delivered_key.delete();
      gapped_key.delete();
      for (int ch = 0; ch < CHANNELS; ch++) begin
        restart_channel(ch);
        sent[ch]            = 0;
        gap_records[ch]     = 0;
        gapped_messages[ch] = 0;
        gaps_forbidden[ch]  = 0;
        disabled_seen[ch]   = 0;
      end
      for (int l = 0; l < LINES; l++) begin
        holds[l].delete();
        headers[l]   = 0;
        malformed[l] = 0;
      end
      slots_bound         = 0;
      slot_pressure_seen  = 0;
      delivered_fragments = 0;
      distinct_fragments  = 0;
      gaps_seen           = 0;
      damaged_seen        = 0;
      stalled_seen        = 0;
      timeout             = 64;
      tick_period         = 256;
      enable              = 4'hF;
    endfunction

    function void restart_channel(int channel);
      longint keys[$];
      synced[channel]      = 0;
      cursor[channel]      = '0;
      epoch_first[channel] = -1;
      candidates[channel].delete();
      foreach (messages[k])
        if (messages[k].channel == channel)
          keys.push_back(k);
      foreach (keys[i]) begin
        slots_bound -= messages[keys[i]].distinct;
        messages.delete(keys[i]);
      end
    endfunction

    function void set_enable(logic [3:0] mask);
      for (int ch = 0; ch < CHANNELS; ch++) begin
        if (mask[ch] && !enable[ch])
          restart_channel(ch);
        if (!mask[ch])
          disabled_seen[ch] = 1;
      end
      enable = mask;
    endfunction

    function void expect_message(int channel, logic [31:0] seq, expect_t what);
      expectation[key(channel, seq)] = what;
    endfunction

    function void expect_range(int channel, logic [31:0] first, int count, expect_t what);
      for (int i = 0; i < count; i++)
        expect_message(channel, first + i, what);
    endfunction

    // ------------------------------------------------------------------------
    // Line side
    // ------------------------------------------------------------------------

    function void malformed_header(int line);
      malformed[line]++;
    endfunction

    function void header_arrived(fragment_copy copy);
      message_record m;
      longint        k;
      int            ch;
      bit            ahead;
      ch = int'(copy.header.channel);
      headers[copy.line]++;
      if (!enable[ch])
        return;
      if (synced[ch] && behind(ch, copy.header.seq))
        return;
      if (!synced[ch]) begin
        if (epoch_first[ch] < 0)
          epoch_first[ch] = now;
        if (now <= epoch_first[ch] + 8)
          candidates[ch].push_back(copy.header.seq);
      end

      k = key(ch, copy.header.seq);
      if (!messages.exists(k)) begin
        m = new();
        m.channel        = ch;
        m.seq            = copy.header.seq;
        m.count          = int'(copy.header.count);
        m.length         = int'(copy.header.length);
        m.first_cycle    = now;
        m.ahead_cycle[0] = -1;
        m.ahead_cycle[1] = -1;
        messages[k]      = m;
      end
      m = messages[k];

      ahead = ahead_risk(ch, copy.header.seq);
      copy.delayed = line_held(copy.line) || ahead;
      if (ahead) begin
        hold_record h;
        h = new();
        h.channel  = ch;
        h.seq      = copy.header.seq;
        h.released = -1;
        holds[copy.line].push_back(h);
        if (m.ahead_cycle[copy.line] < 0)
          m.ahead_cycle[copy.line] = now;
      end

      if (!m.seen[copy.header.index]) begin
        m.seen[copy.header.index] = 1;
        m.distinct++;
        distinct_fragments++;
        slots_bound++;
      end
      if (slots_bound > SLOTS - 16) begin
        m.slot_pressure    = 1;
        slot_pressure_seen = 1;
      end
      m.copies.push_back(copy);
    endfunction

    // ------------------------------------------------------------------------
    // Whether a message must be delivered, as far as is known now
    // ------------------------------------------------------------------------

    function bit must_deliver(message_record m, output string reason);
      longint prompt_first;
      longint all_done;
      longint k;
      k = key(m.channel, m.seq);
      reason = "";
      if (expectation.exists(k)) begin
        if (expectation[k] == EXPECT_DELIVER) begin
          reason = "expected by the test";
          return 1;
        end
        if (expectation[k] == EXPECT_GAP)
          return 0;
      end
      if (!synced[m.channel] || m.slot_pressure || !enable[m.channel])
        return 0;

      prompt_first = -1;
      all_done     = 0;
      for (int index = 0; index < m.count; index++) begin
        longint done_at;
        done_at = -1;
        foreach (m.copies[i]) begin
          fragment_copy c;
          c = m.copies[i];
          if (int'(c.header.index) != index || c.delayed || c.stalled || !c.done)
            continue;
          if (done_at < 0 || c.done_cycle < done_at)
            done_at = c.done_cycle;
          if (prompt_first < 0 || c.head_cycle < prompt_first)
            prompt_first = c.head_cycle;
        end
        if (done_at < 0)
          return 0;
        if (done_at > all_done)
          all_done = done_at;
      end
      if (all_done > now - MARGIN)
        return 0;
      if (all_done - m.first_cycle + MARGIN >= ticks_low())
        return 0;

      // a later message that waited a timeout, or held on both lines
      foreach (messages[j]) begin
        message_record other;
        logic [31:0]   d;
        other = messages[j];
        if (other.channel != m.channel)
          continue;
        d = other.seq - m.seq;
        if (d == 0 || d[31])
          continue;
        if (other.first_cycle + ticks_low() <= prompt_first + MARGIN)
          return 0;
        if (other.ahead_cycle[0] >= 0 && other.ahead_cycle[1] >= 0 &&
            other.ahead_cycle[0] <= prompt_first + MARGIN &&
            other.ahead_cycle[1] <= prompt_first + MARGIN)
          return 0;
      end
      reason = "complete and clear of every timeout";
      return 1;
    endfunction

    // ------------------------------------------------------------------------
    // Egress side
    // ------------------------------------------------------------------------

    function void retire(message_record m, bit gap);
      longint k;
      k = key(m.channel, m.seq);
      slots_bound -= m.distinct;
      if (gap)
        gapped_key[k] = 1;
      else
        delivered_key[k] = 1;
      messages.delete(k);
    endfunction

    function void sync_channel(egress_item item);
      bit found;
      longint keys[$];
      found = 0;
      foreach (candidates[item.channel][i])
        if (candidates[item.channel][i] == item.seq)
          found = 1;
      if (!found)
        fail($sformatf("channel %0d starts at seq %0d, which was not among its first headers",
                       item.channel, item.seq));
      synced[item.channel] = 1;
      cursor[item.channel] = item.seq;
      foreach (messages[k])
        if (messages[k].channel == item.channel && behind(item.channel, messages[k].seq))
          keys.push_back(k);
      foreach (keys[i]) begin
        slots_bound -= messages[keys[i]].distinct;
        messages.delete(keys[i]);
      end
    endfunction

    function void check_message(message_record m, egress_item item);
      int first_beat;
      bit all_good;
      bit any_bad;
      if (item.length != m.length)
        fail($sformatf("ch %0d seq %0d: length %0d, expected %0d", item.channel, item.seq, item.length, m.length));
      if (item.beats.size() != beats_of(m.length)) begin
        fail($sformatf("ch %0d seq %0d: %0d beats, expected %0d", item.channel, item.seq,
                       item.beats.size(), beats_of(m.length)));
        return;
      end
      if (item.keep_last != keep_of(m.length - 16 * (beats_of(m.length) - 1)))
        fail($sformatf("ch %0d seq %0d: last tkeep %h", item.channel, item.seq, item.keep_last));

      first_beat = 0;
      all_good   = 1;
      any_bad    = 0;
      for (int index = 0; index < m.count; index++) begin
        int n;
        bit good_match;
        bit bad_match;
        bit any_copy;
        n = fragment_beats(m.length, m.count, index);
        good_match = 0;
        bad_match  = 0;
        any_copy   = 0;
        foreach (m.copies[i]) begin
          fragment_copy c;
          bit same;
          c = m.copies[i];
          if (int'(c.header.index) != index || !c.done)
            continue;
          any_copy = 1;
          same = 1;
          for (int b = 0; b < n; b++) begin
            beat_t mask;
            mask = '1;
            if (first_beat + b == item.beats.size() - 1)
              for (int byte_index = 0; byte_index < 16; byte_index++)
                if (!item.keep_last[byte_index])
                  mask[8*byte_index +: 8] = 8'h00;
            if (((c.beats[b] ^ item.beats[first_beat + b]) & mask) != '0)
              same = 0;
          end
          if (same && c.damaged)
            bad_match = 1;
          if (same && !c.damaged)
            good_match = 1;
        end
        if (!any_copy)
          fail($sformatf("ch %0d seq %0d: sent without fragment %0d ever arriving", item.channel, item.seq, index));
        else if (!good_match && !bad_match)
          fail($sformatf("ch %0d seq %0d: data of fragment %0d matches no copy", item.channel, item.seq, index));
        if (!good_match)
          all_good = 0;
        if (bad_match)
          any_bad = 1;
        first_beat += n;
      end
      if (!item.error && !all_good)
        fail($sformatf("ch %0d seq %0d: error flag clear but a damaged copy was stored", item.channel, item.seq));
      if (item.error && !any_bad)
        fail($sformatf("ch %0d seq %0d: error flag set without a damaged copy", item.channel, item.seq));
    endfunction

    function void egress(egress_item item);
      int    ch;
      string reason;
      ch = item.channel;
      log.push_back(item);
      if (!synced[ch])
        sync_channel(item);
      if (item.seq != cursor[ch]) begin
        fail($sformatf("ch %0d: %s seq %0d out of order, expected %0d", ch, item.gap ? "gap" : "message",
                       item.seq, cursor[ch]));
        cursor[ch] = item.seq;
      end

      if (item.gap) begin
        message_record covered[$];
        logic [31:0]   count;
        count = item.beats[0][31:0];
        gap_records[ch]++;
        gaps_seen++;
        if (gaps_forbidden[ch])
          fail($sformatf("ch %0d: gap record at seq %0d count %0d where none may occur", ch, item.seq, count));
        if (count == 0)
          fail($sformatf("ch %0d: gap record with count 0", ch));
        if (item.beats.size() != 1 || item.beats[0][127:32] != '0 || item.keep_last != 16'h000f ||
            item.length != 0 || item.timestamp != 0 || item.error)
          fail($sformatf("ch %0d: gap record at seq %0d is malformed", ch, item.seq));
        foreach (messages[k]) begin
          logic [31:0] d;
          if (messages[k].channel != ch)
            continue;
          d = messages[k].seq - item.seq;
          if (d < count)
            covered.push_back(messages[k]);
        end
        foreach (covered[i]) begin
          if (must_deliver(covered[i], reason))
            fail($sformatf("ch %0d: gap covers seq %0d (%s)", ch, covered[i].seq, reason));
          retire(covered[i], 1);
        end
        foreach (expectation[k]) begin
          logic [31:0] d;
          logic [31:0] expected_seq;
          if (int'(k >> 32) != ch || expectation[k] != EXPECT_DELIVER)
            continue;
          expected_seq = k[31:0];
          d = expected_seq - item.seq;
          if (d < count)
            fail($sformatf("ch %0d: gap covers seq %0d, which the test expects", ch, k[31:0]));
        end
        if (count < 65536)
          for (int i = 0; i < int'(count); i++)
            gapped_key[key(ch, item.seq + i)] = 1;
        gapped_messages[ch] += int'(count);
        cursor[ch] = item.seq + count;
        return;
      end

      if (!messages.exists(key(ch, item.seq))) begin
        fail($sformatf("ch %0d: seq %0d sent but never received", ch, item.seq));
        cursor[ch] = item.seq + 1;
        return;
      end
      begin
        message_record m;
        m = messages[key(ch, item.seq)];
        check_message(m, item);
        if (expectation.exists(key(ch, item.seq)) && expectation[key(ch, item.seq)] == EXPECT_GAP)
          fail($sformatf("ch %0d: seq %0d sent, the test expects a gap", ch, item.seq));
        sent[ch]++;
        delivered_fragments += m.count;
        retire(m, 0);
      end
      cursor[ch] = item.seq + 1;
    endfunction

    // ------------------------------------------------------------------------
    // End of run
    // ------------------------------------------------------------------------

    function int pending(int channel);
      int n;
      n = 0;
      foreach (messages[k])
        if (messages[k].channel == channel)
          n++;
      return n;
    endfunction

    function void drain_check();
      string reason;
      foreach (messages[k])
        if (must_deliver(messages[k], reason))
          fail($sformatf("ch %0d: seq %0d never sent (%s)", messages[k].channel, messages[k].seq, reason));
      foreach (expectation[k]) begin
        if (expectation[k] == EXPECT_DELIVER && !delivered_key.exists(k))
          fail($sformatf("ch %0d: expected seq %0d was not sent", int'(k >> 32), k[31:0]));
        if (expectation[k] == EXPECT_GAP && !gapped_key.exists(k))
          fail($sformatf("ch %0d: expected gap at seq %0d did not come", int'(k >> 32), k[31:0]));
      end
    endfunction

  endclass

  // ==========================================================================
  // Line parser: turns the beats at one ingress into fragment copies
  // ==========================================================================

  class line_parser;

    int            line;
    rsm_model      model;
    fragment_copy  current;
    int            state;
    longint        silent;

    localparam int IDLE    = 0;
    localparam int COLLECT = 1;
    localparam int DISCARD = 2;

    function new(int line_index, rsm_model owner);
      line  = line_index;
      model = owner;
      reset();
    endfunction

    function void reset();
      current = null;
      state   = IDLE;
      silent  = 0;
    endfunction

    function void finish(bit damaged, bit stalled);
      while (current.beats.size() < current.expected)
        current.beats.push_back('0);
      current.damaged    = damaged;
      current.stalled    = stalled;
      current.done       = 1;
      current.done_cycle = model.now;
      if (damaged)
        model.damaged_seen = 1;
      if (stalled)
        model.stalled_seen = 1;
      current = null;
    endfunction

    function void cycle(bit ready, bit beat, beat_t data, bit last, logic [IN_USER_W-1:0] user);
      case (state)
        IDLE: begin
          header_t header;
          if (!beat)
            return;
          header = header_t'(user);
          if (!header_ok(header)) begin
            model.malformed_header(line);
            state = last ? IDLE : DISCARD;
            return;
          end
          current = new();
          current.line       = line;
          current.header     = header;
          current.expected   = fragment_beats(int'(header.length), int'(header.count), int'(header.index));
          current.head_cycle = model.now;
          model.header_arrived(current);
          current.beats.push_back(data);
          silent = 0;
          if (current.expected == 1) begin
            finish(!last, 0);
            state = last ? IDLE : DISCARD;
          end else if (last) begin
            finish(1, 0);
            state = IDLE;
          end else
            state = COLLECT;
        end

        COLLECT: begin
          if (!ready) begin
            silent = 0;
            return;
          end
          if (!beat) begin
            silent++;
            if (silent >= model.stall_limit()) begin
              finish(1, 1);
              state = DISCARD;
            end
            return;
          end
          silent = 0;
          current.beats.push_back(data);
          if (current.beats.size() == current.expected) begin
            finish(!last, 0);
            state = last ? IDLE : DISCARD;
          end else if (last) begin
            finish(1, 0);
            state = IDLE;
          end
        end

        default: begin
          if (beat && last)
            state = IDLE;
        end
      endcase
    endfunction

  endclass

endpackage
