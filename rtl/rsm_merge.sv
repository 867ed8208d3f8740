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
  input  logic    [LINES-1:0]                 next_valid,
  input  header_t [LINES-1:0]                 next_hdr,
  input  logic    [LINES-1:0]                 in_valid,

  input  logic    [CHANNELS-1:0]              channel_enable,
  input  logic    [AGE_W-1:0]                 timeout,
  input  logic                                tick,

  input  logic    [CHANNELS-1:0][SEQ_W-1:0]   next_seq,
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
  output logic                                issue_sync,
  output logic                                issue_sync_gap,

  output logic    [LINES-1:0]                 fragment_late,
  output logic    [LINES-1:0]                 fragment_duplicate,
  output logic    [CHANNELS-1:0]              resync
);

  localparam int KEY_W  = CH_W + SEQ_W + INDEX_W;
  localparam int HIGH_W = SEQ_W - WIN_W;

  // The window test avoids the carry chain. The upper bits of the sequence
  // number equal those of the base, or the base plus one when the low bits
  // wrap. The second case holds when seq + ~base is zero, which each bit
  // decides from its own and the next lower bit.
  function automatic logic within_window(input logic [SEQ_W-1:0] seq, input logic [SEQ_W-1:0] base);
    logic [HIGH_W-1:0] seq_high;
    logic [HIGH_W-1:0] base_high;
    logic [HIGH_W-1:0] next_bit;
    seq_high    = seq[SEQ_W-1:WIN_W];
    base_high   = base[SEQ_W-1:WIN_W];
    next_bit[0] = seq_high[0] != base_high[0];
    for (int bit_index = 1; bit_index < HIGH_W; bit_index++) begin
      next_bit[bit_index] = (seq_high[bit_index] == base_high[bit_index])
                         == (seq_high[bit_index - 1] || !base_high[bit_index - 1]);
    end
    return (seq[WIN_W-1:0] >= base[WIN_W-1:0]) ? seq_high == base_high : &next_bit;
  endfunction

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
  logic [CHANNELS-1:0][SEQ_W-1:0]  channel_base;

  logic [KEY_W-1:0]                issue_key;
  logic [KEY_W-1:0]                c1_key;
  logic [KEY_W-1:0]                c2_key;
  logic [LINES-1:0][KEY_W-1:0]     line_key;
  logic [LINES-1:0]                enabled;
  logic [LINES-1:0]                window_open;
  logic [LINES-1:0]                window_busy;
  logic [LINES-1:0]                bypassed;
  logic [LINES-1:0]                line_synced;
  logic [LINES-1:0]                line_floor;
  logic [LINES-1:0][SEQ_W-1:0]     distance;
  logic [LINES-1:0]                below_sync;
  logic [LINES-1:0]                below_settling;
  logic [LINES-1:0]                below_verdict;
  logic [LINES-1:0][WIN_W-1:0]     verdict_depth;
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

  // For two cycles after a sync, next_seq_delayed still holds the value from
  // before it, so the channel's window starts at the sync header, which is
  // then in the merge register and next in the C1 register. The channel holds
  // no occupied context, so no received bit is set.
  always_comb begin
    for (int ch = 0; ch < CHANNELS; ch++) begin
      if (sync_recent[ch])
        channel_base[ch] = issue.header.seq;
      else if (sync_settling[ch])
        channel_base[ch] = c1_issue.header.seq;
      else
        channel_base[ch] = next_seq_delayed[ch];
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
    logic [SEQ_W-1:0]     line_base;
    logic [SEQ_W-1:0]     line_distance;
    logic [FRAGS-1:0]     row;
    logic [CTX_W-1:0]     row_index;

    assign head_channel  = hdr[line].channel;
    assign head_seq      = hdr[line].seq;
    assign head_index    = hdr[line].index;
    assign line_base     = channel_base[head_channel];
    assign row_index     = {head_channel, head_seq[WIN_W-1:0]};

    // Late against ahead needs the full difference
    assign line_distance = head_seq - line_base;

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
    assign bypassed[line]    = sync_recent[head_channel] || sync_settling[head_channel];
    assign line_synced[line] = synced[head_channel] || sync_recent[head_channel];
    assign line_floor[line]  = floor_valid[head_channel];
    assign distance[line]    = line_distance;
    assign late[line]        = line_distance[SEQ_W-1];
    assign in_window[line]   = within_window(head_seq, line_base);
    assign below_sync[line]  = within_window(issue.header.seq, head_seq) && issue.header.seq != head_seq;
    assign below_settling[line] = within_window(c1_issue.header.seq, head_seq) && c1_issue.header.seq != head_seq;
    assign below_verdict[line]  = within_window(c2_issue.header.seq, head_seq) && c2_issue.header.seq != head_seq;
    assign verdict_depth[line]  = c2_issue.header.seq[WIN_W-1:0] - head_seq[WIN_W-1:0];
    assign ahead[line]       = !late[line] && !in_window[line];
    assign received[line]    = |(row & (FRAGS'(1) << head_index));
    assign in_flight[line]   = (issue_valid && line_key[line] == issue_key)
                            || (c1_valid && line_key[line] == c1_key)
                            || (c2_valid && line_key[line] == c2_key);
    assign duplicate[line]   = received[line] || in_flight[line];
  end

  // --------------------------------------------------------------------------
  // Flags of the next heads
  // --------------------------------------------------------------------------

  logic [LINES-1:0]                offer_free;
  logic [LINES-1:0]                late_loaded;
  logic [LINES-1:0]                late_kept;
  logic [LINES-1:0]                head_late;
  logic [LINES-1:0]                head_earlier;
  logic [LINES-1:0]                head_ahead;

  // Earlier of two sequence numbers, by line: bit 0 when line B's is earlier,
  // bit 1 when line A's is
  function automatic logic [LINES-1:0] earlier(input logic [SEQ_W-1:0] seq_a, input logic [SEQ_W-1:0] seq_b);
    logic [SEQ_W-1:0] difference;
    difference = seq_b - seq_a;
    return {!difference[SEQ_W-1] && seq_a != seq_b, difference[SEQ_W-1]};
  endfunction

  // A sync or resync is issued in the cycle in which it is decided, so the
  // two carry chains that it needs come from flags that the previous cycle
  // computed for the headers now at the heads: the late test and the order
  // of the two lines' numbers. A head stays when it is not taken and is
  // replaced by the line's next header when it is. The late test uses
  // next_seq, which next_seq_delayed equals one cycle later, so the flag
  // matches the window base except in the two cycles after a sync of the
  // channel, when a sync or resync is not decided.
  always_comb begin
    for (int line = 0; line < LINES; line++) begin
      logic [SEQ_W-1:0] loaded_distance;
      logic [SEQ_W-1:0] kept_distance;
      offer_free[line]  = !hdr_valid[line] || hdr_take[line];
      loaded_distance   = next_hdr[line].seq - next_seq[next_hdr[line].channel];
      kept_distance     = hdr[line].seq - next_seq[hdr[line].channel];
      late_loaded[line] = loaded_distance[SEQ_W-1];
      late_kept[line]   = kept_distance[SEQ_W-1];
      head_ahead[line]  = !head_late[line] && !in_window[line];
    end
  end

  always_ff @(posedge own_clk) begin
    if (reset) begin
      head_late    <= '0;
      head_earlier <= '0;
    end else begin
      for (int line = 0; line < LINES; line++) begin
        head_late[line] <= offer_free[line] ? late_loaded[line] : late_kept[line];
      end
      case (offer_free)
        2'b00:   head_earlier <= earlier(hdr[0].seq, hdr[1].seq);
        2'b01:   head_earlier <= earlier(next_hdr[0].seq, hdr[1].seq);
        2'b10:   head_earlier <= earlier(hdr[0].seq, next_hdr[1].seq);
        default: head_earlier <= earlier(next_hdr[0].seq, next_hdr[1].seq);
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Drops and candidates
  // --------------------------------------------------------------------------

  logic                            same_channel;
  logic [LINES-1:0]                active;
  logic [LINES-1:0]                drop_disabled;
  logic [LINES-1:0]                drop_late;
  logic [LINES-1:0]                drop_duplicate;
  logic [LINES-1:0]                normal;
  logic [LINES-1:0]                first_sync;
  logic [LINES-1:0]                lower_next;
  logic [LINES-1:0]                lower_second;
  logic [LINES-1:0]                lower_third;
  logic [LINES-1:0]                lower_sync;
  logic [LINES-1:0]                resync_wanted;
  logic                            issue_first;
  logic                            settling_first;
  logic                            verdict_first;
  logic                            sync_floor;
  logic                            floor_near;
  logic [WIN_W-1:0]                floor_depth;
  logic                            sync_floor_near;
  logic [WIN_W-1:0]                sync_floor_depth;
  logic                            verdict_floor_near;
  logic [WIN_W-1:0]                verdict_floor_depth;
  logic [LINES-1:0]                waiting;
  logic [LINES-1:0]                wait_expired;
  logic [LINES-1:0][AGE_W-1:0]     wait_count;
  logic [LINES-1:0]                issuable;

  assign same_channel = &hdr_valid && hdr[0].channel == hdr[1].channel;

  always_comb begin
    for (int line = 0; line < LINES; line++) begin
      active[line]         = hdr_valid[line] && enabled[line];
      drop_disabled[line]  = hdr_valid[line] && !enabled[line];

      // A header 1 to 15 below a first sync, never below a lower sync, syncs
      // the channel again, so that the other line's copy of a session's lost
      // first message is not made late. It may come in the cycle after the
      // sync, or two or three cycles after it on the other line when the
      // merge register took no header of the channel in between. The sync
      // header then lies in the new window, and nothing else of the channel
      // has been issued.
      lower_next[line]     = active[line] && sync_recent[hdr[line].channel] && !sync_settling[hdr[line].channel]
                          && issue_first && below_sync[line];
      lower_second[line]   = active[line] && settling_first && sync_settling[hdr[line].channel]
                          && c1_issue.line != 1'(line)
                          && !(issue_valid && issue.header.channel == hdr[line].channel)
                          && below_settling[line];
      lower_third[line]    = active[line] && verdict_first && c2_valid
                          && c2_issue.header.channel == hdr[line].channel && c2_issue.line != 1'(line)
                          && !(issue_valid && issue.header.channel == hdr[line].channel)
                          && !(c1_valid && c1_issue.header.channel == hdr[line].channel)
                          && below_verdict[line];
      lower_sync[line]     = (lower_next[line] && !(line_floor[line] && head_late[line]))
                          || (lower_second[line] && !(sync_floor && head_late[line]))
                          || (lower_third[line] && !(verdict_floor_near && verdict_depth[line] > verdict_floor_depth));

      drop_late[line]      = active[line] && (line_synced[line] || line_floor[line]) && late[line]
                          && !lower_sync[line];
      drop_duplicate[line] = active[line] && line_synced[line] && in_window[line] && duplicate[line];
      normal[line]         = active[line] && line_synced[line] && in_window[line] && !duplicate[line];

      // The earlier of two first headers sets next_seq. A header below the
      // floor kept after a disable is late instead, and never defers the
      // other line's first header.
      first_sync[line]     = active[line] && !line_synced[line] && !(line_floor[line] && head_late[line])
                          && !(same_channel && head_earlier[line]
                               && !(line_floor[line ^ 1] && head_late[line ^ 1]));

      // A header ahead of an empty window waits for the other line or for the
      // timeout. The timer counts as expired from the cycle after it reaches
      // TIMEOUT, so that a header entering the other line's head then is
      // weighed with it.
      resync_wanted[line]  = active[line] && line_synced[line] && head_ahead[line]
                          && !window_open[line] && !window_busy[line]
                          && (wait_expired[line] || (same_channel && head_ahead[line ^ 1]))
                          && !(same_channel && in_window[line ^ 1] && !duplicate[line ^ 1])
                          && !(same_channel && head_ahead[line ^ 1] && head_earlier[line]);

      issuable[line]       = normal[line] || first_sync[line] || lower_sync[line] || resync_wanted[line];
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
  logic                            sync_valid;
  logic                            sync_gap;

  assign both      = &issuable;
  assign any_issue = |issuable;

  // Alternate after line A took the last cycle. A lower sync two cycles
  // after a first sync goes first, since its line may have taken the last
  // cycle.
  always_comb begin
    if (tie)
      winner = tie_line;
    else if (both && |(lower_second | lower_third))
      winner = lower_second[1] || lower_third[1];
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
  assign sync_valid    = any_issue && (first_sync[winner] || lower_sync[winner] || resync_wanted[winner]);
  assign sync_gap      = resync_wanted[winner];
  assign winner_header = winner ? hdr[1] : hdr[0];

  // The floor ends as a sync is applied, while next_seq still holds it,
  // which is what head_late is tested against two cycles after the sync.
  // Three cycles after it, next_seq holds the sync header, so the floor is
  // kept as its depth below the sync header when that is under 16.
  always_comb begin
    logic [SEQ_W-1:0] floor_distance;
    floor_distance = issue.header.seq - next_seq[issue.header.channel];
    floor_near     = floor_valid[issue.header.channel] && floor_distance < SEQ_W'(WINDOW);
    floor_depth    = floor_distance[WIN_W-1:0];
  end

  always_ff @(posedge own_clk) begin
    if (reset) begin
      issue_first         <= 1'b0;
      settling_first      <= 1'b0;
      verdict_first       <= 1'b0;
      sync_floor          <= 1'b0;
      sync_floor_near     <= 1'b0;
      sync_floor_depth    <= '0;
      verdict_floor_near  <= 1'b0;
      verdict_floor_depth <= '0;
    end else begin
      issue_first         <= any_issue && first_sync[winner];
      settling_first      <= issue_first;
      verdict_first       <= settling_first;
      sync_floor          <= floor_valid[issue.header.channel];
      sync_floor_near     <= floor_near;
      sync_floor_depth    <= floor_depth;
      verdict_floor_near  <= sync_floor_near;
      verdict_floor_depth <= sync_floor_depth;
    end
  end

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

  // The completion unit applies a sync while its header is in the merge
  // register, and next_seq_delayed follows two cycles after the issue
  always_ff @(posedge own_clk) begin
    if (reset) begin
      issue_valid    <= 1'b0;
      issue_sync     <= 1'b0;
      issue_sync_gap <= 1'b0;
      sync_recent    <= '0;
      sync_settling  <= '0;
    end else begin
      issue_valid    <= any_issue;
      issue_sync     <= sync_valid;
      issue_sync_gap <= sync_valid && sync_gap;
      for (int ch = 0; ch < CHANNELS; ch++) begin
        sync_recent[ch] <= sync_valid && winner_header.channel == CH_W'(ch);
      end
      sync_settling  <= sync_recent;
    end
  end

  // --------------------------------------------------------------------------
  // Wait before resynchronization
  // --------------------------------------------------------------------------

  always_comb begin
    for (int line = 0; line < LINES; line++) begin
      waiting[line] = active[line] && line_synced[line] && ahead[line]
                   && !window_open[line] && !hdr_take[line];
    end
  end

  always_ff @(posedge own_clk) begin
    for (int line = 0; line < LINES; line++) begin
      if (reset || !waiting[line]) begin
        wait_count[line]   <= '0;
        wait_expired[line] <= 1'b0;
      end else begin
        wait_expired[line] <= wait_count[line] >= timeout;
        if (tick && wait_count[line] != '1)
          wait_count[line] <= wait_count[line] + 1'b1;
      end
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
        resync[ch] <= sync_valid && sync_gap && winner_header.channel == CH_W'(ch);
      end
    end
  end

  // A header that enters an empty offer register comes from the line's input
  // register, whose valid opens the gate for the flags of the next heads
  assign unit_enable = |hdr_valid || |in_valid || issue_valid || |sync_recent || |sync_settling
                    || verdict_first || |fragment_late || |fragment_duplicate || |resync;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // Unit gate open for the merge register and every own register load
  logic                            unit_demand;

  assign unit_demand = any_issue || |hdr_take || |waiting || |next_valid || |hdr_valid
                    || issue_sync || |sync_recent || |sync_settling || |wait_count || |wait_expired
                    || issue_first || settling_first || verdict_first;

  assert property (@(posedge clk) disable iff (reset) !unit_demand || unit_enable);

  always @(posedge clk) begin
    if (!reset) begin
      for (int line = 0; line < LINES; line++) begin
        assert (hdr_valid[line] || !hdr_take[line]);
        assert (!hdr_valid[line] || in_window[line] == (distance[line] < SEQ_W'(WINDOW)));
        // The flags computed a cycle ahead equal the tests on the heads
        assert (!hdr_valid[line] || bypassed[line] || head_late[line] == late[line]);
        // A lower sync two cycles after a first sync wins the merge register
        assert (!(lower_sync[line] && (lower_second[line] || lower_third[line])) || issued[line] || tie_loss[line]);
      end
      assert (!(&hdr_valid) || head_earlier == earlier(hdr[0].seq, hdr[1].seq));
      assert (!any_issue || enabled[winner]);
      assert (!sync_valid || !bypassed[winner] || lower_sync[winner]);
      // Alternation gives a lower sync on the other line the merge register
      assert (!(lower_sync[!issue.line] && lower_next[!issue.line]) || issued[!issue.line] || tie_loss[!issue.line]);
    end
  end

endmodule
