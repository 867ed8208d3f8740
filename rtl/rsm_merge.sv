// ============================================================================
// rsm_merge.sv    Early filter and arbitration of line headers
// ============================================================================

module rsm_merge
  import rsm_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset,
  input  logic                                scan_en,

  input  logic    [LINES-1:0]                 hdr_valid,
  input  header_t [LINES-1:0]                 hdr,
  input  logic    [LINES-1:0][TAG_W-1:0]      hdr_tag,
  output logic    [LINES-1:0]                 hdr_take,
  output drop_t   [LINES-1:0]                 hdr_drop,

  input  logic    [CHANNELS-1:0]              channel_enable,
  input  logic    [AGE_W-1:0]                 timeout,
  input  logic                                tick,

  input  logic    [CHANNELS-1:0][SEQ_W-1:0]   next_seq_delayed,
  input  logic    [CHANNELS-1:0]              synced,
  input  logic    [CHANNELS-1:0]              floor_valid,
  input  logic    [CHANNELS-1:0]              channel_open,
  input  logic    [CONTEXTS-1:0][FRAGS-1:0]   ctx_received,
  input  logic                                c1_valid,
  input  issue_t                              c1_issue,
  input  logic                                c2_valid,
  input  issue_t                              c2_issue,

  output logic                                issue_valid,
  output issue_t                              issue,
  output logic                                sync_valid,
  output logic    [CH_W-1:0]                  sync_channel,
  output logic    [SEQ_W-1:0]                 sync_seq,
  output logic                                sync_gap,
  output logic    [LINES-1:0]                 sync_armed,

  output logic    [LINES-1:0]                 fragment_late,
  output logic    [LINES-1:0]                 fragment_duplicate,
  output logic    [CHANNELS-1:0]              resync
);

  localparam int KEY_W  = CH_W + SEQ_W + INDEX_W;
  localparam int HIGH_W = SEQ_W - WIN_W;

  // --------------------------------------------------------------------------
  // Clock gates
  // --------------------------------------------------------------------------

  logic                            unit_enable;
  logic                            unit_clk;
  logic                            own_clk;
  logic                            any_issue;
  logic                            issue_clk;

  rsm_clock_gate u_gate_unit (
    .clk       (clk),
    .reset     (reset),
    .enable    (unit_enable),
    .scan_en   (scan_en),
    .gated_clk (unit_clk)
  );

  rsm_clock_open u_open_gate (
    .clk       (unit_clk),
    .scan_en   (scan_en),
    .gated_clk (own_clk)
  );

  rsm_clock_gate u_gate_issue (
    .clk       (unit_clk),
    .reset     (reset),
    .enable    (any_issue),
    .scan_en   (scan_en),
    .gated_clk (issue_clk)
  );

  // --------------------------------------------------------------------------
  // Classification
  // --------------------------------------------------------------------------

  logic [CHANNELS-1:0]             channel_busy;
  logic [CHANNELS-1:0]             sync_recent;
  logic [CHANNELS-1:0]             sync_settling;

  logic [KEY_W-1:0]                issue_key;
  logic [KEY_W-1:0]                c1_key;
  logic [KEY_W-1:0]                c2_key;
  logic [LINES-1:0][KEY_W-1:0]     line_key;
  logic [LINES-1:0]                enabled;
  logic [LINES-1:0]                window_open;
  logic [LINES-1:0]                window_busy;
  logic [LINES-1:0]                held;
  logic [LINES-1:0]                line_synced;
  logic [LINES-1:0]                line_floor;
  logic [LINES-1:0][SEQ_W-1:0]     distance;
  logic [LINES-1:0]                high_equal;
  logic [LINES-1:0]                high_next;
  logic [LINES-1:0]                late;
  logic [LINES-1:0]                in_window;
  logic [LINES-1:0]                ahead;
  logic [LINES-1:0]                received;
  logic [LINES-1:0]                in_flight;
  logic [LINES-1:0]                duplicate;

  always_comb begin
    for (int ch = 0; ch < CHANNELS; ch++) begin
      channel_busy[ch] = (issue_valid && issue.header.channel == CH_W'(ch))
                      || (c1_valid && c1_issue.header.channel == CH_W'(ch))
                      || (c2_valid && c2_issue.header.channel == CH_W'(ch));
    end
  end

  // Fragment keys
  assign issue_key = {issue.header.channel, issue.header.seq, issue.header.index};
  assign c1_key    = {c1_issue.header.channel, c1_issue.header.seq, c1_issue.header.index};
  assign c2_key    = {c2_issue.header.channel, c2_issue.header.seq, c2_issue.header.index};

  for (genvar line = 0; line < LINES; line++) begin : g_line
    logic [CH_W-1:0]      head_channel;
    logic [SEQ_W-1:0]     head_seq;
    logic [INDEX_W-1:0]   head_index;
    logic [HIGH_W-1:0]    seq_high;
    logic [HIGH_W-1:0]    base_high;
    logic [SEQ_W-1:0]     line_base;
    logic [SEQ_W-1:0]     line_distance;
    logic [HIGH_W-1:0]    next_bit;
    logic [FRAGS-1:0]     row;
    logic [CTX_W-1:0]     row_index;

    assign head_channel  = hdr[line].channel;
    assign head_seq      = hdr[line].seq;
    assign head_index    = hdr[line].index;
    assign line_base     = next_seq_delayed[head_channel];
    assign seq_high      = head_seq[SEQ_W-1:WIN_W];
    assign base_high     = line_base[SEQ_W-1:WIN_W];
    assign row_index     = {head_channel, head_seq[WIN_W-1:0]};

    // Late against ahead needs the full difference
    assign line_distance = head_seq - line_base;

    // The window test avoids the carry chain. The upper bits of the sequence
    // number equal those of the base, or the base plus one when the low bits
    // wrap. The second case holds when seq + ~base is zero, which each bit
    // decides from its own and the next lower bit.
    always_comb begin
      next_bit[0] = seq_high[0] != base_high[0];
      for (int bit_index = 1; bit_index < HIGH_W; bit_index++) begin
        next_bit[bit_index] = (seq_high[bit_index] == base_high[bit_index])
                           == (seq_high[bit_index - 1] || !base_high[bit_index - 1]);
      end
    end

    // Received bit, row first
    always_comb begin
      row = '0;
      for (int i = 0; i < CONTEXTS; i++) begin
        row |= {FRAGS{row_index == CTX_W'(i)}} & ctx_received[i];
      end
    end

    assign line_key[line]    = {head_channel, head_seq, head_index};
    assign enabled[line]     = channel_enable[head_channel];
    assign window_open[line] = channel_open[head_channel];
    assign window_busy[line] = channel_busy[head_channel];
    assign held[line]        = sync_recent[head_channel] || sync_settling[head_channel];
    assign line_synced[line] = synced[head_channel];
    assign line_floor[line]  = floor_valid[head_channel];
    assign distance[line]    = line_distance;
    assign late[line]        = line_distance[SEQ_W-1];
    assign high_equal[line]  = seq_high == base_high;
    assign high_next[line]   = &next_bit;
    assign in_window[line]   = (head_seq[WIN_W-1:0] >= line_base[WIN_W-1:0]) ? high_equal[line]
                                                                            : high_next[line];
    assign ahead[line]       = !late[line] && !in_window[line];
    assign received[line]    = |(row & (FRAGS'(1) << head_index));
    assign in_flight[line]   = (issue_valid && line_key[line] == issue_key)
                            || (c1_valid && line_key[line] == c1_key)
                            || (c2_valid && line_key[line] == c2_key);
    assign duplicate[line]   = received[line] || in_flight[line];
  end

  // --------------------------------------------------------------------------
  // Line against line
  // --------------------------------------------------------------------------

  logic [SEQ_W-1:0]                seq_difference;
  logic                            same_channel;
  logic [LINES-1:0]                other_earlier;

  assign seq_difference   = hdr[1].seq - hdr[0].seq;
  assign same_channel     = &hdr_valid && hdr[0].channel == hdr[1].channel;
  assign other_earlier[0] = seq_difference[SEQ_W-1];
  assign other_earlier[1] = !seq_difference[SEQ_W-1] && hdr[0].seq != hdr[1].seq;

  // --------------------------------------------------------------------------
  // Drops and candidates
  // --------------------------------------------------------------------------

  logic [LINES-1:0]                active;
  logic [LINES-1:0]                drop_disabled;
  logic [LINES-1:0]                drop_late;
  logic [LINES-1:0]                drop_duplicate;
  logic [LINES-1:0]                normal;
  logic [LINES-1:0]                first_wanted;
  logic [LINES-1:0]                resync_wanted;
  logic [LINES-1:0]                waiting;
  logic [LINES-1:0]                wait_expired;
  logic [LINES-1:0][AGE_W-1:0]     wait_count;

  always_comb begin
    for (int line = 0; line < LINES; line++) begin
      active[line]         = hdr_valid[line] && enabled[line] && !held[line];
      drop_disabled[line]  = hdr_valid[line] && !enabled[line];
      drop_late[line]      = active[line] && (line_synced[line] || line_floor[line]) && late[line];
      drop_duplicate[line] = active[line] && line_synced[line] && in_window[line] && duplicate[line];
      normal[line]         = active[line] && line_synced[line] && in_window[line] && !duplicate[line];

      // The earlier of two first headers sets next_seq. A header below the
      // floor kept after a disable is late instead, and never defers the
      // other line's first header.
      first_wanted[line]   = active[line] && !line_synced[line] && !drop_late[line]
                          && !(same_channel && other_earlier[line] && !drop_late[line ^ 1]);

      // A header ahead of an empty window waits for the other line or the timeout
      resync_wanted[line]  = active[line] && line_synced[line] && ahead[line]
                          && !window_open[line] && !window_busy[line]
                          && (wait_expired[line] || (same_channel && ahead[line ^ 1]))
                          && !(same_channel && in_window[line ^ 1] && !duplicate[line ^ 1])
                          && !(same_channel && ahead[line ^ 1] && other_earlier[line]);
    end
  end

  // --------------------------------------------------------------------------
  // Sync arming
  // --------------------------------------------------------------------------

  logic [LINES-1:0]                sync_armed_gap;
  logic [LINES-1:0]                other_waiting;
  logic [LINES-1:0]                armed;
  logic [LINES-1:0]                issuable;

  // A sync is decided in one cycle and issued in the next, from registers, so
  // the difference and the resync conditions stay off the issue path. A
  // waiting header does not move, and the state that gates a sync is checked
  // again. When the other line's head was empty or taken in the deciding
  // cycle, a header of the same channel there now is new, so the stored sync
  // is dropped and this cycle decides again with both heads. A new header
  // that is dropped as late there cannot be the earlier one, so it keeps the
  // stored sync, or a run of late copies would defer it for the whole run.
  always_comb begin
    for (int line = 0; line < LINES; line++) begin
      armed[line]    = sync_armed[line] && active[line]
                    && (sync_armed_gap[line]
                        ? (line_synced[line] && !window_open[line] && !window_busy[line])
                        : !line_synced[line])
                    && !(same_channel && !other_waiting[line] && !drop_late[line ^ 1]);
      issuable[line] = normal[line] || armed[line];
    end
  end

  always_ff @(posedge own_clk) begin
    for (int line = 0; line < LINES; line++) begin
      if (reset) begin
        sync_armed[line]     <= 1'b0;
        sync_armed_gap[line] <= 1'b0;
        other_waiting[line]  <= 1'b0;
      end else begin
        sync_armed[line]     <= (first_wanted[line] || resync_wanted[line]) && !hdr_take[line];
        sync_armed_gap[line] <= resync_wanted[line];
        other_waiting[line]  <= hdr_valid[line ^ 1] && !hdr_take[line ^ 1];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Arbitration
  // --------------------------------------------------------------------------

  logic                            both;
  logic                            tie;
  logic                            tie_line;
  logic                            winner;
  header_t                         winner_header;
  logic [LINES-1:0]                issued;
  logic [LINES-1:0]                tie_loss;

  assign both      = &issuable;
  assign any_issue = |issuable;

  // Alternate after line A took the last cycle
  always_comb begin
    if (tie)
      winner = tie_line;
    else if (both)
      winner = issue_valid && !issue.line;
    else
      winner = issuable[1];
  end

  always_comb begin
    for (int line = 0; line < LINES; line++) begin
      issued[line]   = issuable[line] && winner == 1'(line);
      tie_loss[line] = tie && winner != 1'(line);
      hdr_take[line] = drop_disabled[line] || drop_late[line] || drop_duplicate[line]
                    || issued[line] || tie_loss[line];

      if (drop_disabled[line])
        hdr_drop[line] = DROP_DISABLED;
      else if (drop_late[line])
        hdr_drop[line] = DROP_LATE;
      else if (drop_duplicate[line] || tie_loss[line])
        hdr_drop[line] = DROP_DUPLICATE;
      else
        hdr_drop[line] = DROP_NONE;
    end
  end

  // Sync rides with the header loaded into the merge register
  assign sync_valid    = any_issue && armed[winner];
  assign sync_gap      = sync_armed_gap[winner];
  assign winner_header = winner ? hdr[1] : hdr[0];
  assign sync_channel  = winner_header.channel;
  assign sync_seq      = winner_header.seq;

  // --------------------------------------------------------------------------
  // Tie rule
  // --------------------------------------------------------------------------

  logic                            last_winner;

  // Line A wins every tie in the base design. The last winner is tracked for
  // the respin's rule and has no load here.
  always_comb begin
    tie      = both && line_key[0] == line_key[1];
    tie_line = 1'b0;
  end

  always_ff @(posedge own_clk) begin
    if (reset)
      last_winner <= 1'b0;
    else if (any_issue)
      last_winner <= winner;
  end

  // --------------------------------------------------------------------------
  // Merge register
  // --------------------------------------------------------------------------

  always_ff @(posedge issue_clk) begin
    issue.header <= winner_header;
    issue.line   <= winner;
    issue.tag    <= winner ? hdr_tag[1] : hdr_tag[0];
  end

  always_ff @(posedge own_clk) begin
    if (reset)
      issue_valid <= 1'b0;
    else
      issue_valid <= any_issue;
  end

  // The completion unit applies a sync a cycle later, and next_seq_delayed
  // follows one more cycle after that, so the channel waits for two cycles
  always_ff @(posedge own_clk) begin
    for (int ch = 0; ch < CHANNELS; ch++) begin
      if (reset) begin
        sync_recent[ch]   <= 1'b0;
        sync_settling[ch] <= 1'b0;
      end else begin
        sync_recent[ch]   <= sync_valid && sync_channel == CH_W'(ch);
        sync_settling[ch] <= sync_recent[ch];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Wait before resynchronization
  // --------------------------------------------------------------------------

  always_comb begin
    for (int line = 0; line < LINES; line++) begin
      waiting[line]      = active[line] && line_synced[line] && ahead[line]
                        && !window_open[line] && !issued[line];
      wait_expired[line] = wait_count[line] >= timeout;
    end
  end

  always_ff @(posedge own_clk) begin
    for (int line = 0; line < LINES; line++) begin
      if (reset || !waiting[line])
        wait_count[line] <= '0;
      else if (tick && wait_count[line] != '1)
        wait_count[line] <= wait_count[line] + 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Events
  // --------------------------------------------------------------------------

  always_ff @(posedge own_clk) begin
    if (reset) begin
      fragment_late      <= '0;
      fragment_duplicate <= '0;
      resync             <= '0;
    end else begin
      fragment_late      <= drop_disabled | drop_late;
      fragment_duplicate <= drop_duplicate | tie_loss;
      for (int ch = 0; ch < CHANNELS; ch++) begin
        resync[ch] <= sync_valid && sync_gap && sync_channel == CH_W'(ch);
      end
    end
  end

  assign unit_enable = |hdr_valid || issue_valid || |sync_recent || |sync_settling || |sync_armed
                    || |fragment_late || |fragment_duplicate || |resync;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // Unit gate open for the merge register and every own register load
  logic                            unit_demand;

  assign unit_demand = any_issue || |hdr_take || |waiting || |sync_armed
                    || |sync_recent || |sync_settling || |wait_count
                    || (other_waiting != ({hdr_valid[0], hdr_valid[1]} & ~{hdr_take[0], hdr_take[1]}));

  assert property (@(posedge clk) disable iff (reset) !unit_demand || unit_enable);

  always @(posedge clk) begin
    if (!reset) begin
      for (int line = 0; line < LINES; line++) begin
        assert (hdr_valid[line] || !hdr_take[line]);
        assert (!hdr_valid[line] || in_window[line] == (distance[line] < SEQ_W'(WINDOW)));
      end
      assert (!any_issue || !held[winner]);
      assert (!any_issue || enabled[winner]);
    end
  end

endmodule
