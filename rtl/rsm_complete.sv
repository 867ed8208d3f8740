// ============================================================================
// rsm_complete.sv    Completion pipeline, context state and context macros
// ============================================================================

module rsm_complete
  import rsm_pkg::*;
(
  input  logic                                clk,
  input  logic                                free_clk,
  input  logic                                reset,
  input  logic                                scan_en,

  input  logic                                issue_valid,
  input  issue_t                              issue,
  input  logic                                issue_sync,
  input  logic                                issue_sync_gap,
  input  logic    [CHANNELS-1:0]              channel_enable,
  input  logic    [AGE_W-1:0]                 timeout,
  input  logic                                tick,

  output logic    [CHANNELS-1:0][SEQ_W-1:0]   next_seq,
  output logic    [CHANNELS-1:0][SEQ_W-1:0]   next_seq_delayed,
  output logic    [CHANNELS-1:0]              synced,
  output logic    [CHANNELS-1:0]              floor_valid,
  output logic    [CHANNELS-1:0]              channel_open,
  output logic    [CONTEXTS-1:0][FRAGS-1:0]   ctx_received,
  output logic                                c1_valid,
  output issue_t                              c1_issue,
  output logic                                c2_valid,
  output issue_t                              c2_issue,

  output logic    [LINES-1:0]                 verdict_valid_next,
  output logic    [TAG_W-1:0]                 verdict_tag_next,
  output logic    [SLOT_W-1:0]                verdict_slot_next,
  output logic    [LINES-1:0]                 verdict_valid,
  output logic    [2**TAG_W-1:0]              verdict_select,
  output verdict_t                            verdict,
  output logic    [SLOT_W-1:0]                verdict_slot,
  output logic    [CTX_W-1:0]                 verdict_ctx,

  output logic                                free_pop,
  input  logic    [SLOT_W-1:0]                free_head,
  input  logic                                free_empty,

  input  logic    [LINES-1:0]                 land_valid,
  input  logic    [LINES-1:0][CTX_W-1:0]      land_ctx,
  input  logic    [LINES-1:0]                 land_error,

  output logic    [CONTEXTS-1:0]              ctx_occupied,
  output logic    [CONTEXTS-1:0]              ctx_complete,
  output logic    [CONTEXTS-1:0]              ctx_landed,
  output logic    [CONTEXTS-1:0]              ctx_picked,
  output logic    [CONTEXTS-1:0]              ctx_ready,
  output logic    [CONTEXTS-1:0]              ctx_gap,
  output logic    [CONTEXTS-1:0]              ctx_error,
  output logic    [CONTEXTS-1:0][SLOT_W-1:0]  ctx_slot0,
  output logic                                open_valid,
  output logic    [CTX_W-1:0]                 open_ctx,

  input  logic                                pick_valid,
  input  logic    [CTX_W-1:0]                 pick_ctx,
  input  logic                                retire_valid,
  input  logic    [CH_W-1:0]                  retire_channel,
  output logic    [CHANNELS-1:0]              resync_gap_valid,
  output logic    [CHANNELS-1:0][SEQ_W-1:0]   resync_gap_seq,
  output logic    [CHANNELS-1:0][SEQ_W-1:0]   resync_gap_count,
  input  logic    [CHANNELS-1:0]              resync_gap_taken,

  input  logic                                timeout_valid,
  input  logic    [CTX_W-1:0]                 timeout_ctx,
  output logic                                timeout_accept,
  input  logic                                freed_valid,
  input  logic    [CTX_W-1:0]                 freed_ctx,
  input  logic                                head_gap_valid,
  input  logic    [CH_W-1:0]                  head_gap_channel,
  output logic                                head_gap_accept,

  input  logic                                info_ren,
  input  logic    [CTX_W-1:0]                 info_raddr,
  output logic    [63:0]                      info_rdata,
  input  logic                                egress_map_ren,
  input  logic    [CTX_W-1:0]                 egress_map_raddr,
  input  logic                                ager_map_ren,
  input  logic    [CTX_W-1:0]                 ager_map_raddr,
  output logic                                ager_map_grant,
  output logic    [FRAGS-1:0][7:0]            map_rdata,

  output logic    [LINES-1:0]                 fragment_accepted,
  output logic    [LINES-1:0]                 verdict_duplicate,
  output logic    [LINES-1:0]                 verdict_late,
  output logic                                no_slot
);

  localparam logic [1:0] CTX_EMPTY       = 2'd0;
  localparam logic [1:0] CTX_OPEN        = 2'd1;
  localparam logic [1:0] CTX_GAP_FREEING = 2'd2;
  localparam logic [1:0] CTX_GAP_READY   = 2'd3;

  localparam int         HALF            = FRAGS / 2;
  localparam int         HALF_SEQ        = SEQ_W / 2;

  // --------------------------------------------------------------------------
  // Clock gates
  // --------------------------------------------------------------------------

  logic                      unit_enable;
  logic                      unit_clk;
  logic                      control_enable;
  logic                      control_clk;

  rsm_clock_gate u_gate_unit (
    .clk       (clk),
    .reset     (reset),
    .enable    (unit_enable),
    .scan_en   (scan_en),
    .gated_clk (unit_clk)
  );

  rsm_clock_gate u_gate_control (
    .clk       (unit_clk),
    .reset     (reset),
    .enable    (control_enable),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  // --------------------------------------------------------------------------
  // Sequence state of each channel
  // --------------------------------------------------------------------------

  logic                      sync_pending;
  logic                      sync_pending_gap;
  logic [CHANNELS-1:0]       retire_hit;
  logic [CHANNELS-1:0]       sync_hit;
  logic [CHANNELS-1:0]       moved;
  logic [CHANNELS-1:0]       pipeline_channel;
  logic                      delayed_clk;

  // A sync takes effect in the cycle after the merge decides it, for the
  // header then in the merge register
  assign sync_pending     = issue_sync;
  assign sync_pending_gap = issue_sync_gap;

  always_comb begin
    for (int ch = 0; ch < CHANNELS; ch++) begin
      retire_hit[ch]       = retire_valid && retire_channel == CH_W'(ch);
      sync_hit[ch]         = sync_pending && issue.header.channel == CH_W'(ch);
      pipeline_channel[ch] = (issue_valid && issue.header.channel == CH_W'(ch))
                          || (c1_valid && c1_issue.header.channel == CH_W'(ch));
    end
  end

  for (genvar ch = 0; ch < CHANNELS; ch++) begin : g_channel
    logic             seq_clk;
    logic [SEQ_W-1:0] value;
    logic [SEQ_W-1:0] incremented;
    logic             low_full;

    rsm_clock_gate u_gate_seq (
      .clk       (unit_clk),
      .reset     (reset),
      .enable    (retire_hit[ch] || sync_hit[ch]),
      .scan_en   (scan_en),
      .gated_clk (seq_clk)
    );

    // The upper half takes its carry from a flag kept with the value, so the
    // increment is two short chains side by side, as synthesis ripples a +1
    assign incremented[HALF_SEQ-1:0]     = value[HALF_SEQ-1:0] + 1'b1;
    assign incremented[SEQ_W-1:HALF_SEQ] = value[SEQ_W-1:HALF_SEQ] + HALF_SEQ'(low_full);

    always_ff @(posedge seq_clk) begin
      if (reset) begin
        value    <= '0;
        low_full <= 1'b0;
      end else if (sync_hit[ch]) begin
        value    <= issue.header.seq;
        low_full <= &issue.header.seq[HALF_SEQ-1:0];
      end else begin
        value    <= incremented;
        low_full <= value[HALF_SEQ-1:0] == {{(HALF_SEQ - 1){1'b1}}, 1'b0};
      end
    end

    assign next_seq[ch] = value;
  end

  // next_seq_delayed moves in the cycle that the old head context is cleared
  rsm_clock_gate u_gate_delayed (
    .clk       (unit_clk),
    .reset     (reset),
    .enable    (|moved),
    .scan_en   (scan_en),
    .gated_clk (delayed_clk)
  );

  always_ff @(posedge delayed_clk) begin
    if (reset)
      next_seq_delayed <= '0;
    else
      next_seq_delayed <= next_seq;
  end
  always_ff @(posedge control_clk) begin
    if (reset)
      moved <= '0;
    else
      moved <= retire_hit | sync_hit;
  end

  logic [CHANNELS-1:0]             drained;
  logic [CHANNELS-1:0]             floor_held;
  logic [CHANNELS-1:0][AGE_W-1:0]  floor_count;

  // The floor compares its count with TIMEOUT in every cycle, as the other
  // timers do, so a lowered TIMEOUT ends it at once rather than on the next tick
  always_comb begin
    for (int ch = 0; ch < CHANNELS; ch++) begin
      drained[ch]     = synced[ch] && !channel_enable[ch] && !channel_open[ch] && !pipeline_channel[ch];
      floor_valid[ch] = floor_held[ch] && floor_count[ch] < timeout;
    end
  end

  // A disabled channel with nothing left in flight drops its sync. Its
  // next_seq stays a floor for the timeout, below which headers are late, so
  // that copies still on the slower line cannot start a new window.
  always_ff @(posedge control_clk) begin
    for (int ch = 0; ch < CHANNELS; ch++) begin
      if (reset) begin
        synced[ch]      <= 1'b0;
        floor_held[ch]  <= 1'b0;
        floor_count[ch] <= '0;
      end else if (sync_hit[ch]) begin
        synced[ch]      <= 1'b1;
        floor_held[ch]  <= 1'b0;
      end else if (drained[ch]) begin
        synced[ch]      <= 1'b0;
        floor_held[ch]  <= timeout != '0;
        floor_count[ch] <= '0;
      end else if (tick && floor_held[ch]) begin
        floor_held[ch]  <= floor_count[ch] + 1'b1 < timeout;
        floor_count[ch] <= floor_count[ch] + 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Resynchronization gap
  // --------------------------------------------------------------------------

  logic                      gap_calc;
  logic [CH_W-1:0]           gap_channel;

  // The first missing number is taken from next_seq in the cycle of the sync
  // and the count in the next cycle, each within its channel. A second
  // resync before egress takes the first widens the pending record.
  always_ff @(posedge control_clk) begin
    if (reset) begin
      gap_calc         <= 1'b0;
      gap_channel      <= '0;
      resync_gap_valid <= '0;
    end else begin
      gap_calc <= sync_pending_gap;
      if (sync_pending_gap)
        gap_channel <= issue.header.channel;
      for (int ch = 0; ch < CHANNELS; ch++) begin
        if (sync_hit[ch] && sync_pending_gap)
          resync_gap_valid[ch] <= 1'b0;
        else if (gap_calc && gap_channel == CH_W'(ch))
          resync_gap_valid[ch] <= 1'b1;
        else if (resync_gap_taken[ch])
          resync_gap_valid[ch] <= 1'b0;
      end
    end
  end

  for (genvar ch = 0; ch < CHANNELS; ch++) begin : g_gap
    logic             gap_clk;
    logic             gap_start;
    logic             gap_finish;
    logic             gap_pending;
    logic [SEQ_W-1:0] first_missing;
    logic [SEQ_W-1:0] missing;

    assign gap_start   = sync_hit[ch] && sync_pending_gap;
    assign gap_finish  = gap_calc && gap_channel == CH_W'(ch);
    assign gap_pending = resync_gap_valid[ch] && !resync_gap_taken[ch];

    rsm_clock_gate u_gate_gap (
      .clk       (unit_clk),
      .reset     (reset),
      .enable    (gap_start || gap_finish),
      .scan_en   (scan_en),
      .gated_clk (gap_clk)
    );

    always_ff @(posedge gap_clk) begin
      if (gap_start) begin
        if (!gap_pending)
          first_missing <= next_seq[ch];
      end else begin
        missing <= next_seq[ch] - first_missing;
      end
    end

    assign resync_gap_seq[ch]   = first_missing;
    assign resync_gap_count[ch] = missing;
  end

  // --------------------------------------------------------------------------
  // C1: window check against the current next_seq
  // --------------------------------------------------------------------------

  logic [SEQ_W-1:0]          c1_distance;
  logic                      c1_late_next;
  logic                      c1_clk;

  logic                      c1_late;
  logic [CTX_W-1:0]          c1_ctx;
  logic [CONTEXTS-1:0]       c1_ctx_onehot;
  logic [FRAGS-1:0]          c1_frag_onehot;
  logic [FRAGS-1:0]          c1_count_mask;
  logic                      c1_first;

  assign c1_distance = issue.header.seq - next_seq[issue.header.channel];

  // A header whose message retires in this cycle is behind next_seq by the
  // time it reaches C2. A sync header sets next_seq to its own number.
  assign c1_late_next = !sync_pending
                     && (c1_distance >= SEQ_W'(WINDOW)
                         || (retire_hit[issue.header.channel] && c1_distance == '0));

  rsm_clock_gate u_gate_c1 (
    .clk       (unit_clk),
    .reset     (reset),
    .enable    (issue_valid),
    .scan_en   (scan_en),
    .gated_clk (c1_clk)
  );

  always_ff @(posedge c1_clk) begin
    c1_issue       <= issue;
    c1_late        <= c1_late_next;
    c1_ctx         <= {issue.header.channel, issue.header.seq[WIN_W-1:0]};
    c1_ctx_onehot  <= CONTEXTS'(1) << {issue.header.channel, issue.header.seq[WIN_W-1:0]};
    c1_frag_onehot <= FRAGS'(1) << issue.header.index;
    c1_first       <= issue.header.index == '0;
    for (int fragment = 0; fragment < FRAGS; fragment++) begin
      c1_count_mask[fragment] <= COUNT_W'(fragment) < issue.header.count;
    end
  end

  always_ff @(posedge control_clk) begin
    if (reset)
      c1_valid <= 1'b0;
    else
      c1_valid <= issue_valid;
  end

  // --------------------------------------------------------------------------
  // Context state
  // --------------------------------------------------------------------------

  logic [CONTEXTS-1:0][1:0]          ctx_state;
  logic [CONTEXTS-1:0][COUNT_W-1:0]  ctx_count;
  logic [CONTEXTS-1:0][COUNT_W-1:0]  ctx_outstanding;

  for (genvar i = 0; i < CONTEXTS; i++) begin : g_flags
    assign ctx_occupied[i] = ctx_state[i] != CTX_EMPTY;
    assign ctx_gap[i]      = ctx_state[i][1];
    assign ctx_ready[i]    = !ctx_picked[i]
                          && ((ctx_state[i] == CTX_OPEN && ctx_complete[i] && ctx_landed[i])
                           || ctx_state[i] == CTX_GAP_READY);
  end

  for (genvar ch = 0; ch < CHANNELS; ch++) begin : g_open
    assign channel_open[ch] = |ctx_occupied[ch*WINDOW +: WINDOW];
  end

  // --------------------------------------------------------------------------
  // C2: single-cycle loop
  // --------------------------------------------------------------------------

  logic [1:0]                selected_state;
  logic [FRAGS-1:0]          selected_received;
  logic [COUNT_W-1:0]        selected_count;
  logic                      fragment_seen;
  logic                      count_differs;
  logic                      complete_next;
  verdict_t                  c2_verdict;
  logic                      accept;

  // Context select
  always_comb begin
    selected_state    = '0;
    selected_received = '0;
    selected_count    = '0;
    for (int i = 0; i < CONTEXTS; i++) begin
      selected_state    |= {2{c1_ctx_onehot[i]}} & ctx_state[i];
      selected_received |= {FRAGS{c1_ctx_onehot[i]}} & ctx_received[i];
      selected_count    |= {COUNT_W{c1_ctx_onehot[i]}} & ctx_count[i];
    end
  end

  // Bit test and decision
  assign fragment_seen = |(selected_received & c1_frag_onehot);
  assign count_differs = selected_count != c1_issue.header.count;
  assign complete_next = &(selected_received | c1_frag_onehot | ~c1_count_mask);

  always_comb begin
    if (c1_late || selected_state[1])
      c2_verdict = VERDICT_LATE;
    else if (selected_state == CTX_OPEN && (fragment_seen || count_differs))
      c2_verdict = VERDICT_DUPLICATE;
    else if (free_empty)
      c2_verdict = VERDICT_NO_SLOT;
    else
      c2_verdict = VERDICT_ACCEPT;
  end

  assign accept   = c1_valid && c2_verdict == VERDICT_ACCEPT;
  assign free_pop = accept;

  // --------------------------------------------------------------------------
  // Write-back
  // --------------------------------------------------------------------------

  logic                      clear_valid;
  logic [CTX_W-1:0]          clear_ctx;
  logic [CHANNELS-1:0][WIN_W-1:0] head_index;
  logic [CTX_W-1:0]          head_ctx;
  logic                      c2_accepted;

  logic [CONTEXTS-1:0]       write_hit;
  logic [CONTEXTS-1:0]       c1_hit;
  logic [CONTEXTS-1:0]       clear_hit;
  logic [CONTEXTS-1:0]       pick_hit;
  logic [CONTEXTS-1:0]       timeout_hit;
  logic [CONTEXTS-1:0]       timeout_request_hit;
  logic [CONTEXTS-1:0]       freed_hit;
  logic [CONTEXTS-1:0]       head_gap_hit;
  logic [LINES-1:0][CONTEXTS-1:0] land_hit;
  logic [CONTEXTS-1:0]       ctx_demand;

  for (genvar ch = 0; ch < CHANNELS; ch++) begin : g_head
    assign head_index[ch] = next_seq[ch][WIN_W-1:0];
  end

  // The head context is cleared one cycle after its channel advances
  always_ff @(posedge control_clk) begin
    if (reset)
      clear_valid <= 1'b0;
    else
      clear_valid <= retire_valid;
    clear_ctx <= {retire_channel, head_index[retire_channel]};
  end

  // Ager requests stem from last cycle's state, so a C2 write of that
  // context in this or the previous cycle turns them down
  assign timeout_accept = timeout_valid
                       && !(accept && c1_ctx == timeout_ctx)
                       && !(c2_accepted && verdict_ctx == timeout_ctx);

  // A head gap needs a waiting context in its channel, and a sync needs an
  // empty or unsynchronized window, so the two never meet
  assign head_ctx        = {head_gap_channel, head_index[head_gap_channel]};
  assign head_gap_accept = head_gap_valid
                        && channel_open[head_gap_channel]
                        && !ctx_occupied[head_ctx]
                        && !(c1_valid && c1_ctx == head_ctx);

  always_comb begin
    for (int i = 0; i < CONTEXTS; i++) begin
      c1_hit[i]       = c1_valid && c1_ctx_onehot[i];
      write_hit[i]    = accept && c1_ctx_onehot[i];
      clear_hit[i]    = clear_valid && clear_ctx == CTX_W'(i);
      pick_hit[i]     = pick_valid && pick_ctx == CTX_W'(i);
      timeout_hit[i]  = timeout_accept && timeout_ctx == CTX_W'(i);
      timeout_request_hit[i] = timeout_valid && timeout_ctx == CTX_W'(i);
      freed_hit[i]    = freed_valid && freed_ctx == CTX_W'(i);
      head_gap_hit[i] = head_gap_accept && head_ctx == CTX_W'(i);
      land_hit[0][i]  = land_valid[0] && land_ctx[0] == CTX_W'(i);
      land_hit[1][i]  = land_valid[1] && land_ctx[1] == CTX_W'(i);
    end
  end

  for (genvar i = 0; i < CONTEXTS; i++) begin : g_ctx
    logic               mark_clk;
    logic               slot_clk;
    logic               state_clk;
    logic               state_enable;
    logic               land_failed;
    logic [FRAGS-1:0]   received;
    logic [COUNT_W-1:0] count;
    logic [SLOT_W-1:0]  slot0;
    logic [1:0]         state;
    logic               complete;
    logic               picked;
    logic [COUNT_W-1:0] outstanding;
    logic [COUNT_W-1:0] outstanding_landed;
    logic               pending;
    logic               error;

    // The context's gates open on C1's context and on the ager's request,
    // from registers, and the accept of the completion loop selects at the
    // register inputs. The accept would otherwise have to reach 64 contexts'
    // gate enables a gate delay before the registers' clock.
    assign state_enable = c1_hit[i] || clear_hit[i] || pick_hit[i] || timeout_request_hit[i]
                       || freed_hit[i] || head_gap_hit[i] || land_hit[0][i] || land_hit[1][i];
    assign outstanding_landed = outstanding - COUNT_W'(land_hit[0][i]) - COUNT_W'(land_hit[1][i]);
    assign land_failed  = (land_hit[0][i] && land_error[0]) || (land_hit[1][i] && land_error[1]);

    assign ctx_demand[i] = state_enable;

    rsm_clock_gate u_gate_mark (
      .clk       (unit_clk),
      .reset     (reset),
      .enable    (c1_hit[i] || clear_hit[i]),
      .scan_en   (scan_en),
      .gated_clk (mark_clk)
    );

    rsm_clock_gate u_gate_slot (
      .clk       (unit_clk),
      .reset     (reset),
      .enable    (c1_hit[i] && c1_first),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    rsm_clock_gate u_gate_state (
      .clk       (unit_clk),
      .reset     (reset),
      .enable    (state_enable),
      .scan_en   (scan_en),
      .gated_clk (state_clk)
    );

    // Received bits and fragment count
    always_ff @(posedge mark_clk) begin
      if (reset || clear_hit[i])
        received <= '0;
      else if (write_hit[i])
        received <= received | c1_frag_onehot;
      if (write_hit[i] || clear_hit[i])
        count <= c1_issue.header.count;
    end

    always_ff @(posedge slot_clk) begin
      if (write_hit[i])
        slot0 <= free_head;
    end

    // State, flags and outstanding landings
    always_ff @(posedge state_clk) begin
      if (reset || clear_hit[i]) begin
        state       <= CTX_EMPTY;
        complete    <= 1'b0;
        picked      <= 1'b0;
        outstanding <= '0;
        pending     <= 1'b0;
        error       <= 1'b0;
      end else begin
        if (write_hit[i]) begin
          state    <= CTX_OPEN;
          complete <= complete_next;
        end else if (timeout_hit[i]) begin
          state    <= CTX_GAP_FREEING;
        end else if (freed_hit[i] || head_gap_hit[i]) begin
          state    <= CTX_GAP_READY;
        end
        if (pick_hit[i])
          picked <= 1'b1;
        if (land_failed)
          error <= 1'b1;
        outstanding <= write_hit[i] ? outstanding_landed + COUNT_W'(1) : outstanding_landed;
        // Nonzero count kept as a flag, so that egress's pick starts at a register
        pending     <= write_hit[i] ? outstanding_landed != '1 : outstanding_landed != '0;
      end
    end

    assign ctx_received[i]    = received;
    assign ctx_count[i]       = count;
    assign ctx_slot0[i]       = slot0;
    assign ctx_state[i]       = state;
    assign ctx_complete[i]    = complete;
    assign ctx_picked[i]      = picked;
    assign ctx_outstanding[i] = outstanding;
    assign ctx_landed[i]      = !pending;
    assign ctx_error[i]       = error;
  end

  // --------------------------------------------------------------------------
  // Verdict register
  // --------------------------------------------------------------------------

  logic                      verdict_clk;
  logic                      c2_open;

  rsm_clock_gate u_gate_verdict (
    .clk       (unit_clk),
    .reset     (reset),
    .enable    (c1_valid),
    .scan_en   (scan_en),
    .gated_clk (verdict_clk)
  );

  // The lines see the tag and slot of the header in C2 a cycle ahead of its
  // verdict, so that their own matching is done before the verdict arrives
  assign verdict_tag_next  = c1_issue.tag;
  assign verdict_slot_next = free_head;

  always_comb begin
    for (int line = 0; line < LINES; line++) begin
      verdict_valid_next[line] = c1_valid && c1_issue.line == 1'(line);
    end
  end

  always_ff @(posedge verdict_clk) begin
    c2_issue       <= c1_issue;
    verdict        <= c2_verdict;
    verdict_select <= (2**TAG_W)'(1) << verdict_tag_next;
    verdict_slot   <= verdict_slot_next;
    verdict_ctx    <= c1_ctx;
    c2_open        <= selected_state == CTX_EMPTY;
  end

  always_ff @(posedge control_clk) begin
    if (reset)
      c2_valid <= 1'b0;
    else
      c2_valid <= c1_valid;
  end

  assign c2_accepted = c2_valid && verdict == VERDICT_ACCEPT;
  assign open_valid  = c2_accepted && c2_open;
  assign open_ctx    = verdict_ctx;

  always_comb begin
    for (int line = 0; line < LINES; line++) begin
      verdict_valid[line]     = c2_valid && c2_issue.line == 1'(line);
      fragment_accepted[line] = verdict_valid[line] && verdict == VERDICT_ACCEPT;
      verdict_duplicate[line] = verdict_valid[line] && verdict == VERDICT_DUPLICATE;
      verdict_late[line]      = verdict_valid[line] && verdict == VERDICT_LATE;
    end
  end

  assign no_slot = c2_valid && verdict == VERDICT_NO_SLOT;

  // --------------------------------------------------------------------------
  // Slot map and context info
  // --------------------------------------------------------------------------

  logic                      map_ren;
  logic [CTX_W-1:0]          map_raddr;
  logic [FRAGS-1:0][7:0]     map_wdata;
  logic [FRAGS-1:0][7:0]     map_wmask;
  logic                      map_wen_low;
  logic                      map_wen_high;
  logic                      info_wen;
  logic [63:0]               info_wdata;
  logic [STAMP_W-1:0]        timestamp;

  // Map rows are written a cycle after C2, from the verdict register. The
  // first fragment of a message writes the whole row in both macros, so bit 7
  // of each byte marks the fragments received since the context opened.
  always_comb begin
    for (int fragment = 0; fragment < FRAGS; fragment++) begin
      if (c2_issue.header.index == INDEX_W'(fragment)) begin
        map_wdata[fragment] = {1'b1, verdict_slot};
        map_wmask[fragment] = 8'hff;
      end else begin
        map_wdata[fragment] = 8'h00;
        map_wmask[fragment] = {8{c2_open}};
      end
    end
  end

  assign map_wen_low    = c2_accepted && (c2_open || !c2_issue.header.index[INDEX_W-1]);
  assign map_wen_high   = c2_accepted && (c2_open || c2_issue.header.index[INDEX_W-1]);
  assign info_wen       = open_valid;
  assign info_wdata     = {c2_issue.header.seq, c2_issue.header.channel,
                           c2_issue.header.length, timestamp};

  // Egress has the map read port first
  assign map_ren        = egress_map_ren || ager_map_ren;
  assign map_raddr      = egress_map_ren ? egress_map_raddr : ager_map_raddr;
  assign ager_map_grant = ager_map_ren && !egress_map_ren;

  // Arrival stamp, never gated
  always_ff @(posedge free_clk) begin
    if (reset)
      timestamp <= '0;
    else
      timestamp <= timestamp + 1'b1;
  end

  rsm_regfile u_map_low (
    .clk     (unit_clk),
    .reset   (reset),
    .scan_en (scan_en),
    .ren     (map_ren),
    .raddr   (map_raddr),
    .rdata   (map_rdata[HALF-1:0]),
    .wen     (map_wen_low),
    .waddr   (verdict_ctx),
    .wdata   (map_wdata[HALF-1:0]),
    .wmask   (map_wmask[HALF-1:0])
  );

  rsm_regfile u_map_high (
    .clk     (unit_clk),
    .reset   (reset),
    .scan_en (scan_en),
    .ren     (map_ren),
    .raddr   (map_raddr),
    .rdata   (map_rdata[FRAGS-1:HALF]),
    .wen     (map_wen_high),
    .waddr   (verdict_ctx),
    .wdata   (map_wdata[FRAGS-1:HALF]),
    .wmask   (map_wmask[FRAGS-1:HALF])
  );

  rsm_regfile u_info (
    .clk     (unit_clk),
    .reset   (reset),
    .scan_en (scan_en),
    .ren     (info_ren),
    .raddr   (info_raddr),
    .rdata   (info_rdata),
    .wen     (info_wen),
    .waddr   (verdict_ctx),
    .wdata   (info_wdata),
    .wmask   ('1)
  );

  // --------------------------------------------------------------------------
  // Clock enables
  // --------------------------------------------------------------------------

  assign control_enable = issue_valid || c1_valid || c2_valid || retire_valid || clear_valid
                       || sync_pending || |moved || gap_calc || |resync_gap_taken
                       || |(synced & ~channel_enable) || (tick && |floor_held);

  // The unit gate takes registers only. An occupied context covers ager
  // timeouts, picks, landings and the map and info reads of a message, and
  // a pending gap record covers egress's info read and gap take.
  assign unit_enable = issue_valid || sync_pending || c1_valid || c2_valid
                    || retire_valid || clear_valid || |moved || gap_calc
                    || |resync_gap_valid || |(synced & ~channel_enable) || (tick && |floor_held)
                    || |ctx_occupied || |land_valid || pick_valid
                    || head_gap_valid || freed_valid || egress_map_ren || ager_map_ren;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  logic [CH_W-1:0]           clear_channel;
  logic [CH_W-1:0]           c1_channel;
  logic [SEQ_W-1:0]          clear_delayed;
  logic                      unit_demand;

  // Unit gate open for every gate, macro port and register load below it
  assign unit_demand = control_enable || |ctx_demand || |(retire_hit | sync_hit)
                    || |moved || sync_pending_gap || gap_calc || issue_valid || c1_valid
                    || map_ren || map_wen_low || map_wen_high || info_ren || info_wen;

  assert property (@(posedge clk) disable iff (reset) !unit_demand || unit_enable);

  assign clear_channel = clear_ctx[CTX_W-1:WIN_W];
  assign clear_delayed = next_seq_delayed[clear_channel];
  assign c1_channel    = c1_issue.header.channel;

  always @(posedge clk) begin
    if (!reset) begin
      // Clear exactly one cycle after the advance, of the old head context
      if (clear_valid) begin
        assert (clear_delayed[WIN_W-1:0] == clear_ctx[WIN_W-1:0]);
        assert (next_seq[clear_channel] == clear_delayed + 1'b1);
        assert (ctx_picked[clear_ctx] && ctx_landed[clear_ctx]);
        assert (!(accept && c1_ctx == clear_ctx));
      end

      // An accepted header belongs to the sequence number its context holds
      if (accept)
        assert (c1_issue.header.seq - next_seq[c1_channel] < SEQ_W'(WINDOW));

      if (timeout_accept) begin
        assert (ctx_state[timeout_ctx] == CTX_OPEN && !ctx_complete[timeout_ctx]);
        assert (!ctx_picked[timeout_ctx] && ctx_landed[timeout_ctx]);
      end

      for (int i = 0; i < CONTEXTS; i++) begin
        assert (ctx_outstanding[i] + COUNT_W'(write_hit[i])
                >= COUNT_W'(land_hit[0][i]) + COUNT_W'(land_hit[1][i]));
        assert (ctx_landed[i] == (ctx_outstanding[i] == '0));
      end

      assert ((synced & floor_held) == '0);

      // The sync applies to the header that the merge loaded with it
      assert (!sync_pending || issue_valid);
      assert (!(retire_valid && sync_pending && retire_channel == issue.header.channel));
      assert (!(head_gap_accept && sync_pending && head_gap_channel == issue.header.channel));
      assert (!(map_ren && (map_wen_low || map_wen_high) && map_raddr == verdict_ctx));
      // Egress may read the info row of a context that is not ready, and
      // drops the data, so only a ready context must never collide
      assert (!(info_ren && info_wen && info_raddr == verdict_ctx && ctx_ready[info_raddr]));
    end
  end

endmodule
