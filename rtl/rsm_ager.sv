// ============================================================================
// rsm_ager.sv    Context ages, timeouts and release of slots
// ============================================================================

module rsm_ager
  import rsm_pkg::*;
(
  input  logic                                clk,
  input  logic                                free_clk,
  input  logic                                reset,
  input  logic                                scan_en,

  input  logic    [AGE_W-1:0]                 timeout,
  input  logic    [15:0]                      tick_period,
  output logic                                tick,

  input  logic    [CHANNELS-1:0][SEQ_W-1:0]   next_seq,
  input  logic    [CONTEXTS-1:0]              ctx_occupied,
  input  logic    [CONTEXTS-1:0]              ctx_complete,
  input  logic    [CONTEXTS-1:0]              ctx_landed,
  input  logic    [CONTEXTS-1:0]              ctx_picked,
  input  logic    [CONTEXTS-1:0]              ctx_gap,
  input  logic    [CONTEXTS-1:0][FRAGS-1:0]   ctx_received,
  input  logic                                open_valid,
  input  logic    [CTX_W-1:0]                 open_ctx,

  output logic                                timeout_valid,
  output logic    [CTX_W-1:0]                 timeout_ctx,
  input  logic                                timeout_accept,
  output logic                                freed_valid,
  output logic    [CTX_W-1:0]                 freed_ctx,
  output logic                                head_gap_valid,
  output logic    [CH_W-1:0]                  head_gap_channel,
  input  logic                                head_gap_accept,

  output logic                                map_ren,
  output logic    [CTX_W-1:0]                 map_raddr,
  input  logic                                map_grant,
  input  logic    [FRAGS-1:0][7:0]            map_rdata,
  output logic                                free_valid,
  output logic    [SLOT_W-1:0]                free_slot,

  output logic    [CHANNELS-1:0]              channel_timeout
);

  // --------------------------------------------------------------------------
  // Clock gates
  // --------------------------------------------------------------------------

  logic                            unit_enable;
  logic                            unit_clk;
  logic                            own_clk;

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

  // --------------------------------------------------------------------------
  // Tick prescaler
  // --------------------------------------------------------------------------

  logic [15:0]                     prescale;
  logic [15:0]                     prescale_limit;

  assign prescale_limit = (tick_period == '0) ? '0 : tick_period - 1'b1;

  always_ff @(posedge free_clk) begin
    if (reset) begin
      prescale <= '0;
      tick     <= 1'b0;
    end else if (prescale >= prescale_limit) begin
      prescale <= '0;
      tick     <= 1'b1;
    end else begin
      prescale <= prescale + 1'b1;
      tick     <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Ages
  // --------------------------------------------------------------------------

  logic [CONTEXTS-1:0][AGE_W-1:0]  age;
  logic [CONTEXTS-1:0]             open_hit;
  logic [CONTEXTS-1:0]             expired;
  logic [CONTEXTS-1:0]             age_enable;

  // Every occupied context ages, complete or not. A context that opened in
  // the last cycle still shows its old age and is not counted as expired.
  for (genvar i = 0; i < CONTEXTS; i++) begin : g_age
    logic age_clk;

    assign open_hit[i]   = open_valid && open_ctx == CTX_W'(i);
    assign expired[i]    = ctx_occupied[i] && !open_hit[i] && age[i] >= timeout;
    assign age_enable[i] = open_hit[i] || (tick && ctx_occupied[i]);

    rsm_clock_gate u_gate_age (
      .clk       (unit_clk),
      .reset     (reset),
      .enable    (age_enable[i]),
      .scan_en   (scan_en),
      .gated_clk (age_clk)
    );

    always_ff @(posedge age_clk) begin
      if (reset || open_hit[i])
        age[i] <= '0;
      else if (age[i] != '1)
        age[i] <= age[i] + 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Requests
  // --------------------------------------------------------------------------

  logic [CONTEXTS-1:0]             candidate;
  logic                            candidate_found;
  logic [CTX_W-1:0]                candidate_ctx;
  logic                            candidate_valid;
  logic [CHANNELS-1:0]             head_request;
  logic                            head_found;
  logic [CH_W-1:0]                 head_channel;

  logic                            free_busy;
  logic                            free_loaded;
  logic                            map_due;
  logic [FRAGS-1:0]                free_pending;

  // Timeout of an open, incomplete context whose fragments have all landed
  assign candidate = ctx_occupied & ~ctx_gap & ~ctx_complete & ~ctx_picked & ctx_landed & expired;

  always_comb begin
    candidate_found = 1'b0;
    candidate_ctx   = '0;
    for (int i = CONTEXTS - 1; i >= 0; i--) begin
      if (candidate[i]) begin
        candidate_found = 1'b1;
        candidate_ctx   = CTX_W'(i);
      end
    end
  end

  // Head timeout: the head has not arrived while a later message waits. A
  // retired head stays occupied with its old age until its clear, a cycle
  // after the advance, so picked contexts are left out of the ages.
  for (genvar ch = 0; ch < CHANNELS; ch++) begin : g_head
    logic [WIN_W-1:0] head_index;

    assign head_index       = next_seq[ch][WIN_W-1:0];
    assign head_request[ch] = !ctx_occupied[{CH_W'(ch), head_index}]
                           && |(expired[ch*WINDOW +: WINDOW] & ~ctx_picked[ch*WINDOW +: WINDOW]);
  end

  always_comb begin
    head_found   = 1'b0;
    head_channel = '0;
    for (int ch = CHANNELS - 1; ch >= 0; ch--) begin
      if (head_request[ch]) begin
        head_found   = 1'b1;
        head_channel = CH_W'(ch);
      end
    end
  end

  // Both requests are registered, and the completion unit checks them again
  // against the state of the cycle in which they are presented
  always_ff @(posedge own_clk) begin
    if (reset) begin
      candidate_valid  <= 1'b0;
      timeout_ctx      <= '0;
      head_gap_valid   <= 1'b0;
      head_gap_channel <= '0;
    end else begin
      candidate_valid  <= candidate_found;
      timeout_ctx      <= candidate_ctx;
      head_gap_valid   <= head_found;
      head_gap_channel <= head_channel;
    end
  end

  assign timeout_valid = candidate_valid && !free_busy && !freed_valid;

  always_comb begin
    for (int ch = 0; ch < CHANNELS; ch++) begin
      channel_timeout[ch] = (timeout_valid && timeout_accept
                             && timeout_ctx[CTX_W-1:WIN_W] == CH_W'(ch))
                         || (head_gap_valid && head_gap_accept && head_gap_channel == CH_W'(ch));
    end
  end

  // --------------------------------------------------------------------------
  // Slot release
  // --------------------------------------------------------------------------

  logic [FRAGS-1:0]                row_valid;
  logic [FRAGS-1:0]                free_mask;
  logic [FRAGS-1:0]                free_remaining;
  logic [INDEX_W-1:0]              free_index;
  logic [FRAGS-1:0][SLOT_W-1:0]    row_slot;

  // The row is read again in every cycle of the release, so that only the
  // mask of fragments still to free is kept
  for (genvar fragment = 0; fragment < FRAGS; fragment++) begin : g_row
    assign row_valid[fragment] = map_rdata[fragment][7];
    assign row_slot[fragment]  = map_rdata[fragment][SLOT_W-1:0];
  end

  always_comb begin
    free_mask  = free_loaded ? free_pending : row_valid;
    free_index = '0;
    for (int fragment = FRAGS - 1; fragment >= 0; fragment--) begin
      if (free_mask[fragment])
        free_index = INDEX_W'(fragment);
    end
    free_remaining             = free_mask;
    free_remaining[free_index] = 1'b0;
  end

  assign map_ren   = free_busy;
  assign map_raddr = freed_ctx;

  always_ff @(posedge own_clk) begin
    if (reset) begin
      free_busy    <= 1'b0;
      free_loaded  <= 1'b0;
      map_due      <= 1'b0;
      free_pending <= '0;
      freed_ctx    <= '0;
      free_valid   <= 1'b0;
      free_slot    <= '0;
      freed_valid  <= 1'b0;
    end else begin
      map_due     <= map_ren && map_grant;
      free_valid  <= 1'b0;
      freed_valid <= 1'b0;
      if (timeout_valid && timeout_accept) begin
        free_busy   <= 1'b1;
        free_loaded <= 1'b0;
        map_due     <= 1'b0;
        freed_ctx   <= timeout_ctx;
      end else if (free_busy && map_due) begin
        free_loaded  <= 1'b1;
        free_pending <= free_remaining;
        if (|free_mask) begin
          free_valid <= 1'b1;
          free_slot  <= row_slot[free_index];
        end
        if (free_remaining == '0) begin
          free_busy   <= 1'b0;
          freed_valid <= 1'b1;
        end
      end
    end
  end

  assign unit_enable = |ctx_occupied || candidate_valid || head_gap_valid || free_busy
                    || map_due || free_valid || freed_valid;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // Unit gate open for every age gate and every request or release load
  assert property (@(posedge clk) disable iff (reset)
                   !(|age_enable || candidate_found || head_found || timeout_valid || free_busy)
                   || unit_enable);

  always @(posedge clk) begin
    if (!reset) begin
      // The map marks exactly the fragments that the context received
      if (free_busy && map_due && !free_loaded)
        assert (row_valid == ctx_received[freed_ctx]);
      if (open_valid)
        assert (ctx_occupied[open_ctx] && !ctx_gap[open_ctx]);
      if (free_busy)
        assert (ctx_gap[freed_ctx] && ctx_occupied[freed_ctx]);
    end
  end

endmodule
