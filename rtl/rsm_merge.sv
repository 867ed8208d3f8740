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
  logic [LINES-1:0]                head_late;
  logic [LINES-1:0]                head_earlier;

  // Earlier of two sequence numbers, by line: bit 0 when line B's is earlier,
  // bit 1 when line A's is
  function automatic logic [LINES-1:0] earlier(input logic [SEQ_W-1:0] seq_a, input logic [SEQ_W-1:0] seq_b);
    logic [SEQ_W-1:0] difference;
    difference = seq_b - seq_a;
    return {!difference[SEQ_W-1] && seq_a != seq_b, difference[SEQ_W-1]};
  endfunction

  // A first sync is issued in the cycle in which it is decided, so the two
  // carry chains that it needs come from flags that the previous cycle
  // computed for the headers now at the heads: the late test against the
  // floor and the order of the two lines' numbers. A head stays when it is
  // not taken and is replaced by the line's next header when it is. The
  // next_seq of an unsynchronised channel does not move, so the flag holds
  // for the cycle in which it is used.
  always_comb begin
    for (int line = 0; line < LINES; line++) begin
      logic [SEQ_W-1:0] loaded_distance;
      offer_free[line]  = !hdr_valid[line] || hdr_take[line];
      loaded_distance   = next_hdr[line].seq - next_seq_delayed[next_hdr[line].channel];
      late_loaded[line] = loaded_distance[SEQ_W-1];
    end
  end

  always_ff @(posedge own_clk) begin
    if (reset) begin
      head_late    <= '0;
      head_earlier <= '0;
    end else begin
      for (int line = 0; line < LINES; line++) begin
        head_late[line] <= offer_free[line] ? late_loaded[line] : late[line];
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
  logic [LINES-1:0]                lower_sync;
  logic [LINES-1:0]                other_earlier;
  logic [LINES-1:0]                resync_wanted;
  logic [LINES-1:0]                sync_armed;
  logic [LINES-1:0]                other_waiting;
  logic [LINES-1:0]                armed;
  logic [LINES-1:0]                waiting;
  logic [LINES-1:0]                wait_expired;
  logic [LINES-1:0][AGE_W-1:0]     wait_count;
  logic [LINES-1:0]                issuable;

  assign same_channel  = &hdr_valid && hdr[0].channel == hdr[1].channel;
  assign other_earlier = earlier(hdr[0].seq, hdr[1].seq);

  always_comb begin
    for (int line = 0; line < LINES; line++) begin
      active[line]         = hdr_valid[line] && enabled[line];
      drop_disabled[line]  = hdr_valid[line] && !enabled[line];

      // A header 1 to 15 below a first sync issued in the previous cycle syncs
      // the channel again, so that the other line's copy of a session's lost
      // first message, a cycle behind the leading line, is not made late. The
      // sync header then lies in the new window, and nothing else of the
      // channel has been issued.
      lower_sync[line]     = active[line] && sync_recent[hdr[line].channel] && !sync_settling[hdr[line].channel]
                          && issue_sync && !issue_sync_gap && below_sync[line]
                          && !(line_floor[line] && head_late[line]);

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

      // A header ahead of an empty window waits for the other line or the timeout
      resync_wanted[line]  = active[line] && line_synced[line] && ahead[line]
                          && !window_open[line] && !window_busy[line]
                          && (wait_expired[line] || (same_channel && ahead[line ^ 1]))
                          && !(same_channel && in_window[line ^ 1] && !duplicate[line ^ 1])
                          && !(same_channel && ahead[line ^ 1] && other_earlier[line]);

      issuable[line]       = normal[line] || first_sync[line] || lower_sync[line] || armed[line];
    end
  end

  // --------------------------------------------------------------------------
  // Resynchronisation arming
  // --------------------------------------------------------------------------

  // A resync is decided in one cycle and issued in the next, from registers,
  // so the difference and the resync conditions stay off the issue path. A
  // held header does not move, and the state that gates a resync is checked
  // again. When the other line's head was empty or taken in the deciding
  // cycle, a header of the same channel there now is new, so the stored
  // resync is dropped and this cycle decides again with both heads. A new
  // header that is dropped as late there keeps the stored resync.
  always_comb begin
    for (int line = 0; line < LINES; line++) begin
      armed[line] = sync_armed[line] && active[line] && line_synced[line] && !window_open[line]
                 && !window_busy[line]
                 && !(same_channel && !other_waiting[line] && !drop_late[line ^ 1]);
    end
  end

  always_ff @(posedge own_clk) begin
    for (int line = 0; line < LINES; line++) begin
      if (reset) begin
        sync_armed[line]    <= 1'b0;
        other_waiting[line] <= 1'b0;
      end else begin
        sync_armed[line]    <= resync_wanted[line] && !hdr_take[line];
        other_waiting[line] <= hdr_valid[line ^ 1] && !hdr_take[line ^ 1];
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
  logic                            sync_valid;
  logic                            sync_gap;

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
  assign sync_valid    = any_issue && (first_sync[winner] || lower_sync[winner] || armed[winner]);
  assign sync_gap      = armed[winner];
  assign winner_header = winner ? hdr[1] : hdr[0];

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
        resync[ch] <= sync_valid && sync_gap && winner_header.channel == CH_W'(ch);
      end
    end
  end

  // A header that enters an empty offer register comes from the line's input
  // register, whose valid opens the gate for the flags of the next heads
  assign unit_enable = |hdr_valid || |in_valid || issue_valid || |sync_recent || |sync_settling
                    || |sync_armed || |fragment_late || |fragment_duplicate || |resync;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // Unit gate open for the merge register and every own register load
  logic                            unit_demand;

  assign unit_demand = any_issue || |hdr_take || |waiting || |next_valid || |hdr_valid
                    || issue_sync || |sync_recent || |sync_settling || |wait_count || |sync_armed
                    || (other_waiting != ({hdr_valid[0], hdr_valid[1]} & ~{hdr_take[0], hdr_take[1]}));

  assert property (@(posedge clk) disable iff (reset) !unit_demand || unit_enable);

  always @(posedge clk) begin
    if (!reset) begin
      for (int line = 0; line < LINES; line++) begin
        assert (hdr_valid[line] || !hdr_take[line]);
        assert (!hdr_valid[line] || in_window[line] == (distance[line] < SEQ_W'(WINDOW)));
        // The flags computed a cycle ahead equal the tests on the heads
        assert (!hdr_valid[line] || line_synced[line] || head_late[line] == late[line]);
      end
      assert (!(&hdr_valid) || head_earlier == earlier(hdr[0].seq, hdr[1].seq));
      assert (!any_issue || enabled[winner]);
      assert (!sync_valid || !bypassed[winner] || lower_sync[winner]);
      // Alternation gives a lower sync on the other line the merge register
      assert (!lower_sync[!issue.line] || issued[!issue.line] || tie_loss[!issue.line]);
    end
  end

endmodule
