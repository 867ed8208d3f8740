// ============================================================================
// rsm_egress.sv    Message scheduler, payload reads and output stream
// ============================================================================

module rsm_egress
  import rsm_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              scan_en,

  output logic                              m_tvalid,
  input  logic                              m_tready,
  output logic [BEAT_W-1:0]                 m_tdata,
  output logic [KEEP_W-1:0]                 m_tkeep,
  output logic                              m_tlast,
  output logic [OUT_USER_W-1:0]             m_tuser,

  input  logic [CHANNELS-1:0][SEQ_W-1:0]    next_seq,
  input  logic [CONTEXTS-1:0]               ctx_ready,
  input  logic [CONTEXTS-1:0]               ctx_gap,
  input  logic [CONTEXTS-1:0]               ctx_error,
  input  logic [CONTEXTS-1:0][SLOT_W-1:0]   ctx_slot0,

  output logic                              pick_valid,
  output logic [CTX_W-1:0]                  pick_ctx,
  output logic                              retire_valid,
  output logic [CH_W-1:0]                   retire_channel,

  input  logic [CHANNELS-1:0]               resync_gap_valid,
  input  logic [CHANNELS-1:0][SEQ_W-1:0]    resync_gap_seq,
  input  logic [CHANNELS-1:0][SEQ_W-1:0]    resync_gap_count,
  output logic [CHANNELS-1:0]               resync_gap_taken,

  output logic                              info_ren,
  output logic [CTX_W-1:0]                  info_raddr,
  input  logic [63:0]                       info_rdata,

  output logic                              map_ren,
  output logic [CTX_W-1:0]                  map_raddr,
  input  logic [FRAGS-1:0][7:0]             map_rdata,

  output logic                              rd_valid,
  output logic [BANK_W-1:0]                 rd_bank,
  output logic [ROW_W-1:0]                  rd_row,
  input  logic [BEAT_W-1:0]                 rd_data,
  output logic                              rd_valid_next,
  output logic [BANK_W-1:0]                 rd_bank_next,

  output logic                              free_valid,
  output logic [SLOT_W-1:0]                 free_slot,

  output logic [CHANNELS-1:0]               message_sent,
  output logic [CHANNELS-1:0]               gap_sent
);

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------

  localparam int BEAT_INDEX_W = 9;            // up to 512 beats in a message
  localparam int HELD_W       = 3;
  localparam int HELD_LIMIT   = 5;            // output register and four skid entries
  localparam int SKID_DEPTH   = 4;
  localparam int SKID_PTR_W   = 2;
  localparam int ENTRY_W      = BEAT_W + 1 + OUT_USER_W;

  // --------------------------------------------------------------------------
  // Declarations
  // --------------------------------------------------------------------------

  logic                                 unit_clk;
  logic                                 unit_enable;
  logic                                 own_clk;
  logic                                 tvalid_q;

  // issue pointers
  logic [CHANNELS-1:0][1:0]             in_flight;
  logic [CHANNELS-1:0][WIN_W-1:0]       issue_index;
  logic [CHANNELS-1:0][WINDOW-1:0]      issue_select;
  logic [CHANNELS-1:0]                  issue_stale;
  logic [CHANNELS-1:0][CTX_W-1:0]       head_ctx;
  logic [CHANNELS-1:0]                  head_ready;
  logic [CHANNELS-1:0]                  head_gap;
  logic [CHANNELS-1:0]                  head_error;
  logic [CHANNELS-1:0][SLOT_W-1:0]      head_slot0;
  logic [CHANNELS-1:0]                  candidate;

  // scheduler
  logic [CH_W-1:0]                      last_channel;
  logic [CH_W-1:0]                      grant_channel;
  logic [CHANNELS-1:0]                  grant;
  logic [CHANNELS-1:0][CH_W-1:0]        rank;
  logic [CHANNELS-1:0][CHANNELS-1:0]    ahead;
  logic                                 any_candidate;
  logic [CTX_W-1:0]                     picked_ctx;
  logic                                 picked_resync;
  logic                                 picked_gap;
  logic                                 picked_error;
  logic [SLOT_W-1:0]                    picked_slot0;
  logic                                 picked_head;

  // message being read
  logic                                 message_active;
  logic                                 message_fresh;
  logic [BEAT_INDEX_W-1:0]              message_beat;
  logic [BEAT_INDEX_W-1:0]              message_last;
  logic [SLOT_W-1:0]                    message_slot;
  logic [SLOT_W-1:0]                    next_slot;
  logic                                 next_slot_loaded;
  logic [CTX_W-1:0]                     message_ctx;
  logic [CH_W-1:0]                      message_channel;
  logic                                 map_wait;
  logic [INDEX_W-1:0]                   map_fragment;
  logic [7:0]                           map_byte;

  // context information, valid in the cycle after a pick
  logic [SEQ_W-1:0]                     info_seq;
  logic [CH_W-1:0]                      info_channel;
  logic [LENGTH_W-1:0]                  info_length;
  logic [STAMP_W-1:0]                   info_stamp;
  logic [BEAT_INDEX_W-1:0]              info_last;
  logic                                 info_single;
  logic                                 info_double;

  // read issue
  logic [HELD_W-1:0]                    beats_held;
  logic                                 read_allowed;
  logic                                 has_beat;
  logic                                 continue_fire;
  logic                                 pick_fire;
  logic                                 issue_fire;
  logic                                 beat_is_last;
  logic                                 fragment_start;
  logic [SLOT_W-1:0]                    beat_slot;
  logic                                 map_trigger;

  // sideband delay line, one stage per cycle of the bank read
  logic                                 stage1_valid;
  logic                                 stage1_first;
  logic                                 stage1_last;
  logic                                 stage1_gap;
  logic                                 stage1_resync;
  logic                                 stage1_error;
  logic                                 stage1_fragment_end;
  logic [CH_W-1:0]                      stage1_channel;
  logic [SLOT_W-1:0]                    stage1_slot;
  logic                                 stage1_done;
  logic                                 retire_next;
  logic                                 free_next;
  logic [SEQ_W-1:0]                     stage1_seq;
  logic                                 stage1_head;
  out_user_t                            stage1_user;
  logic [SEQ_W-1:0]                     stage1_count;
  logic [SEQ_W-1:0]                     stage1_gap_seq;
  logic [SEQ_W-1:0]                     stage1_gap_count;
  logic                                 resync_clk;
  logic                                 stage1_load;

  logic                                 stage2_valid;
  logic                                 stage2_first;
  logic                                 stage2_last;
  out_user_t                            stage2_user;
  logic [SEQ_W-1:0]                     stage2_count;
  logic                                 stage2_clk;
  logic                                 stage2_load;

  logic                                 stage3_valid;
  logic                                 stage3_last;
  out_user_t                            stage3_user;
  logic [SEQ_W-1:0]                     stage3_count;
  logic                                 stage3_clk;

  // output register and skid buffer
  logic [BEAT_W-1:0]                    incoming_data;
  logic [ENTRY_W-1:0]                   incoming_entry;
  logic [SKID_DEPTH-1:0][ENTRY_W-1:0]   skid_entry;
  logic [SKID_DEPTH-1:0]                skid_clk;
  logic [SKID_DEPTH-1:0]                skid_write;
  logic [SKID_PTR_W-1:0]                skid_write_ptr;
  logic [SKID_PTR_W-1:0]                skid_read_ptr;
  logic [HELD_W-1:0]                    skid_count;
  logic                                 skid_empty;
  logic                                 output_free;
  logic                                 output_load;
  logic                                 output_clk;
  logic                                 to_output;
  logic                                 to_skid;
  logic                                 skid_pop;
  logic                                 departure;
  logic [ENTRY_W-1:0]                   next_entry;
  logic [BEAT_W-1:0]                    next_data;
  logic                                 next_last;
  out_user_t                            next_user;
  logic [KEEP_W-1:0]                    next_keep;
  out_user_t                            output_user;

  // --------------------------------------------------------------------------
  // Unit clock gates
  // --------------------------------------------------------------------------

  // Any ready context or pending resynchronization gap wakes the unit, and
  // so does a move of next_seq that the issue pointer has not followed. The
  // wide OR of ctx_ready keeps the enable early for the gate's setup.
  assign unit_enable = tvalid_q
                     | stage1_valid
                     | stage2_valid
                     | stage3_valid
                     | message_active
                     | message_fresh
                     | map_ren
                     | map_wait
                     | pick_valid
                     | retire_valid
                     | free_valid
                     | rd_valid
                     | (|in_flight)
                     | (|issue_stale)
                     | (|message_sent)
                     | (|gap_sent)
                     | (|ctx_ready)
                     | (|resync_gap_valid);

  rsm_clock_gate u_unit_gate (
    .clk       (clk),
    .reset     (reset),
    .enable    (unit_enable),
    .scan_en   (scan_en),
    .gated_clk (unit_clk)
  );

  // Own registers, one open cell deep like those behind the entry gates
  rsm_clock_open u_open_gate (
    .clk       (unit_clk),
    .scan_en   (scan_en),
    .gated_clk (own_clk)
  );

  // --------------------------------------------------------------------------
  // Channel heads
  // --------------------------------------------------------------------------

  // Flags of the context at each issue pointer
  for (genvar ch = 0; ch < CHANNELS; ch++) begin : g_head
    assign head_ctx[ch] = {CH_W'(ch), issue_index[ch]};

    always_comb begin
      head_ready[ch] = 1'b0;
      head_gap[ch]   = 1'b0;
      head_error[ch] = 1'b0;
      head_slot0[ch] = '0;
      for (int index = 0; index < WINDOW; index++) begin
        head_ready[ch] = head_ready[ch] | (issue_select[ch][index] & ctx_ready[ch * WINDOW + index]);
        head_gap[ch]   = head_gap[ch]   | (issue_select[ch][index] & ctx_gap[ch * WINDOW + index]);
        head_error[ch] = head_error[ch] | (issue_select[ch][index] & ctx_error[ch * WINDOW + index]);
        head_slot0[ch] = head_slot0[ch] | ({SLOT_W{issue_select[ch][index]}} & ctx_slot0[ch * WINDOW + index]);
      end
    end

    // A sync by a lower header moves next_seq back after the first header's
    // context opened, so a head is not picked until the pointer follows
    assign candidate[ch] = resync_gap_valid[ch] | (head_ready[ch] & ~issue_stale[ch]);
  end

  // --------------------------------------------------------------------------
  // Round robin over channels
  // --------------------------------------------------------------------------

  // Channels after the last winner come first
  for (genvar ch = 0; ch < CHANNELS; ch++) begin : g_rank
    assign rank[ch] = CH_W'(ch) - last_channel - CH_W'(1);
  end

  for (genvar ch = 0; ch < CHANNELS; ch++) begin : g_grant
    for (genvar other = 0; other < CHANNELS; other++) begin : g_other
      assign ahead[ch][other] = rank[other] < rank[ch];
    end
    assign grant[ch] = candidate[ch] & ~|(candidate & ahead[ch]);
  end

  assign any_candidate = |candidate;

  // Fields of the winner
  always_comb begin
    grant_channel = '0;
    picked_ctx    = '0;
    picked_resync = 1'b0;
    picked_gap    = 1'b0;
    picked_error  = 1'b0;
    picked_slot0  = '0;
    picked_head   = 1'b0;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      grant_channel = grant_channel | ({CH_W{grant[ch]}} & CH_W'(ch));
      picked_ctx    = picked_ctx    | ({CTX_W{grant[ch]}} & head_ctx[ch]);
      picked_resync = picked_resync | (grant[ch] & resync_gap_valid[ch]);
      picked_gap    = picked_gap    | (grant[ch] & (resync_gap_valid[ch] | head_gap[ch]));
      picked_error  = picked_error  | (grant[ch] & ~resync_gap_valid[ch] & ~head_gap[ch] & head_error[ch]);
      picked_slot0  = picked_slot0  | ({SLOT_W{grant[ch]}} & head_slot0[ch]);
      picked_head   = picked_head   | (grant[ch] & (in_flight[ch] == 2'd0));
    end
  end

  // Taken in the pick cycle itself, so that a resynchronization of the same
  // channel in that cycle opens a new record and does not widen this one.
  always_comb begin
    for (int ch = 0; ch < CHANNELS; ch++) begin
      resync_gap_taken[ch] = pick_fire & grant[ch] & resync_gap_valid[ch];
    end
  end

  // --------------------------------------------------------------------------
  // Context information
  // --------------------------------------------------------------------------

  assign info_seq             = info_rdata[63:32];
  assign info_channel         = info_rdata[31:30];
  assign info_length          = info_rdata[29:16];
  assign info_stamp           = info_rdata[15:0];
  assign info_last            = info_length[12:4] - BEAT_INDEX_W'(info_length[3:0] == 4'd0);

  // Lengths of 1 to 16 and of 17 to 32 bytes, decoded straight from the
  // macro output because they decide the next pick in the same cycle
  assign info_single = (info_length[13:5] == '0) & ~(info_length[4] & (info_length[3:0] != '0));
  assign info_double = (info_length[13:6] == '0)
                     & (info_length[5] ? (info_length[4:0] == '0) : (info_length[4] & (info_length[3:0] != '0)));

  // The read is started for every pick candidate that could be taken this
  // cycle, so that the enable does not wait for the info data of the
  // message picked in the cycle before.
  assign info_ren   = any_candidate & read_allowed & (~message_active | message_fresh);
  assign info_raddr = picked_ctx;

  // --------------------------------------------------------------------------
  // Read issue
  // --------------------------------------------------------------------------

  // Next beat of the current message, or a pick
  assign read_allowed   = (beats_held < HELD_W'(HELD_LIMIT));
  assign has_beat       = message_active & ~(message_fresh & info_single);
  assign continue_fire  = has_beat & read_allowed;
  assign pick_fire      = any_candidate & read_allowed & ~has_beat;
  assign issue_fire     = continue_fire | pick_fire;
  assign beat_is_last   = message_fresh ? info_double : (message_beat == message_last);
  assign fragment_start = (message_beat[4:0] == 5'd0);
  assign beat_slot      = fragment_start ? next_slot : message_slot;
  assign map_trigger    = continue_fire
                        & (message_beat[4:0] == 5'd29)
                        & (message_beat[8:5] != message_last[8:5]);

  // Bank requests. The next bank also loads the lines' copy in the west band.
  logic [ROW_W-1:0]                     rd_row_next;

  always_comb begin
    rd_valid_next = continue_fire | (pick_fire & ~picked_gap);
    rd_bank_next  = rd_bank;
    rd_row_next   = rd_row;
    if (continue_fire) begin
      rd_bank_next = beat_slot[3:0] + message_beat[3:0];
      rd_row_next  = {beat_slot, message_beat[4]};
    end else if (pick_fire) begin
      rd_bank_next = picked_slot0[3:0];
      rd_row_next  = {picked_slot0, 1'b0};
    end
  end

  always_ff @(posedge own_clk) begin
    if (reset) begin
      rd_valid <= 1'b0;
      rd_bank  <= '0;
      rd_row   <= '0;
    end else begin
      rd_valid <= rd_valid_next;
      rd_bank  <= rd_bank_next;
      rd_row   <= rd_row_next;
    end
  end

  // Message being read
  always_ff @(posedge own_clk) begin
    if (reset) begin
      message_active   <= 1'b0;
      message_fresh    <= 1'b0;
      message_ctx      <= '0;
      next_slot_loaded <= 1'b0;
    end else begin
      message_fresh <= pick_fire & ~picked_gap;

      if (pick_fire) begin
        message_active <= ~picked_gap;
        message_ctx    <= picked_ctx;
      end else if (continue_fire) begin
        message_active <= ~beat_is_last;
      end else if (message_fresh && info_single) begin
        message_active <= 1'b0;
      end

      if (map_wait) begin
        next_slot_loaded <= 1'b1;
      end else if (continue_fire && fragment_start) begin
        next_slot_loaded <= 1'b0;
      end
    end
  end

  always_ff @(posedge own_clk) begin
    if (pick_fire) begin
      message_beat    <= BEAT_INDEX_W'(1);
      message_slot    <= picked_slot0;
      message_channel <= grant_channel;
    end else if (continue_fire) begin
      message_beat <= message_beat + BEAT_INDEX_W'(1);
      message_slot <= beat_slot;
    end

    if (message_fresh) begin
      message_last <= info_last;
    end

    if (map_wait) begin
      next_slot <= map_byte[SLOT_W-1:0];
    end
  end

  // Slot map reads for fragments 1 to 15. The read is made at beat 29 of the
  // fragment, so the next slot is in a register before beat 32 is issued,
  // stalls or not.
  always_ff @(posedge own_clk) begin
    if (reset) begin
      map_ren  <= 1'b0;
      map_wait <= 1'b0;
    end else begin
      map_ren  <= map_trigger;
      map_wait <= map_ren;
      if (map_trigger) begin
        map_fragment <= message_beat[8:5] + INDEX_W'(1);
      end
    end
  end

  assign map_raddr = message_ctx;
  assign map_byte  = map_rdata[map_fragment];

  // --------------------------------------------------------------------------
  // Channel state and handshakes with the completion unit
  // --------------------------------------------------------------------------

  // The issue pointer is next_seq plus the picks in flight, at most two. It
  // is kept in registers, binary and one-hot, so that ctx_ready passes one
  // AND-OR level. With nothing in flight it follows next_seq one cycle late.
  // That lag matters only after a resynchronization, when the channel's
  // window is empty.
  for (genvar ch = 0; ch < CHANNELS; ch++) begin : g_channel
    logic              picked_here;
    logic              retired_here;
    logic [1:0]        picks;
    logic [WIN_W-1:0]  pointer;
    logic [WINDOW-1:0] pointer_onehot;

    assign picked_here     = pick_fire & ~picked_resync & grant[ch];
    assign retired_here    = retire_valid & (retire_channel == CH_W'(ch));
    assign issue_stale[ch] = (picks == 2'd0) & (pointer != next_seq[ch][WIN_W-1:0]);

    always_ff @(posedge own_clk) begin
      if (reset) begin
        picks          <= '0;
        pointer        <= '0;
        pointer_onehot <= WINDOW'(1);
      end else begin
        picks <= picks + {1'b0, picked_here} - {1'b0, retired_here};
        if (picked_here) begin
          pointer        <= pointer + WIN_W'(1);
          pointer_onehot <= {pointer_onehot[WINDOW-2:0], pointer_onehot[WINDOW-1]};
        end else if (issue_stale[ch]) begin
          pointer        <= next_seq[ch][WIN_W-1:0];
          pointer_onehot <= WINDOW'(1) << next_seq[ch][WIN_W-1:0];
        end
      end
    end

    assign in_flight[ch]    = picks;
    assign issue_index[ch]  = pointer;
    assign issue_select[ch] = pointer_onehot;
  end

  // Round-robin pointer and pick

  always_ff @(posedge own_clk) begin
    if (reset) begin
      last_channel <= '0;
      pick_valid   <= 1'b0;
      pick_ctx     <= '0;
    end else begin
      if (pick_fire) begin
        last_channel <= grant_channel;
      end

      pick_valid <= pick_fire & ~picked_resync;
      if (pick_fire) begin
        pick_ctx <= picked_ctx;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage 1: beat request registered with the bank read
  // --------------------------------------------------------------------------

  always_ff @(posedge own_clk) begin
    if (reset) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= issue_fire;
    end
  end

  // Beat fields
  always_ff @(posedge own_clk) begin
    stage1_first <= pick_fire;
    if (pick_fire) begin
      stage1_last         <= picked_gap;
      stage1_gap          <= picked_gap;
      stage1_resync       <= picked_resync;
      stage1_head         <= picked_head;
      stage1_error        <= picked_error;
      stage1_fragment_end <= 1'b0;
      stage1_channel      <= grant_channel;
      stage1_slot         <= picked_slot0;
    end else begin
      stage1_last         <= beat_is_last;
      stage1_gap          <= 1'b0;
      stage1_resync       <= 1'b0;
      stage1_head         <= 1'b0;
      stage1_error        <= 1'b0;
      stage1_fragment_end <= beat_is_last | (message_beat[4:0] == 5'd31);
      stage1_channel      <= message_channel;
      stage1_slot         <= beat_slot;
    end
  end

  // Resynchronization records are copied in the pick cycle, because the
  // completion unit may post the channel's next record one cycle later.
  rsm_clock_gate u_resync_gate (
    .clk       (unit_clk),
    .reset     (reset),
    .enable    (|resync_gap_valid),
    .scan_en   (scan_en),
    .gated_clk (resync_clk)
  );

  always_ff @(posedge resync_clk) begin
    stage1_gap_seq   <= resync_gap_seq[grant_channel];
    stage1_gap_count <= resync_gap_count[grant_channel];
  end

  // The first beat of a record gets its fields here, one cycle after the
  // pick. A context picked with nothing of its channel in flight is the head,
  // and next_seq names it. Any other context was opened by a header and has
  // valid information. A head timeout marks a context without information,
  // but that context is always the head.
  assign stage1_done = stage1_first ? (stage1_gap | info_single) : stage1_last;

  always_comb begin
    if (stage1_resync) begin
      stage1_seq   = stage1_gap_seq;
      stage1_count = stage1_gap_count;
    end else if (stage1_head) begin
      stage1_seq   = next_seq[stage1_channel];
      stage1_count = SEQ_W'(1);
    end else begin
      stage1_seq   = info_seq;
      stage1_count = SEQ_W'(1);
    end
    stage1_user.timestamp = stage1_gap ? '0 : info_stamp;
    stage1_user.length    = stage1_gap ? '0 : info_length;
    stage1_user.seq       = stage1_seq;
    stage1_user.channel   = stage1_channel;
    stage1_user.gap       = stage1_gap;
    stage1_user.error     = stage1_error;
  end

  // Retire and slot release
  assign retire_next = stage1_valid & ~stage1_resync & stage1_done;
  assign free_next   = stage1_valid & ~stage1_gap & (stage1_first ? info_single : stage1_fragment_end);

  always_ff @(posedge own_clk) begin
    if (reset) begin
      retire_valid   <= 1'b0;
      retire_channel <= '0;
      free_valid     <= 1'b0;
      free_slot      <= '0;
    end else begin
      retire_valid <= retire_next;
      free_valid   <= free_next;
      if (retire_next) begin
        retire_channel <= stage1_channel;
      end
      if (free_next) begin
        free_slot <= stage1_slot;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: bank input register
  // --------------------------------------------------------------------------

  // Message fields load on first beats only
  assign stage1_load = stage1_valid & stage1_first;

  rsm_clock_gate u_stage2_gate (
    .clk       (unit_clk),
    .reset     (reset),
    .enable    (stage1_load),
    .scan_en   (scan_en),
    .gated_clk (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_user  <= stage1_user;
    stage2_count <= stage1_count;
  end

  // Beat fields
  always_ff @(posedge own_clk) begin
    if (reset) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge own_clk) begin
    stage2_first <= stage1_first;
    stage2_last  <= stage1_done;
  end

  // --------------------------------------------------------------------------
  // Stage 3: bank read, data on rd_data
  // --------------------------------------------------------------------------

  assign stage2_load = stage2_valid & stage2_first;

  rsm_clock_gate u_stage3_gate (
    .clk       (unit_clk),
    .reset     (reset),
    .enable    (stage2_load),
    .scan_en   (scan_en),
    .gated_clk (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    stage3_user  <= stage2_user;
    stage3_count <= stage2_count;
  end

  // Beat fields
  always_ff @(posedge own_clk) begin
    if (reset) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge own_clk) begin
    stage3_last <= stage2_last;
  end

  // A gap record carries its count in place of payload
  always_comb begin
    if (stage3_user.gap) begin
      incoming_data = {{(BEAT_W-SEQ_W){1'b0}}, stage3_count};
    end else begin
      incoming_data = rd_data;
    end
  end

  assign incoming_entry = {incoming_data, stage3_last, stage3_user};

  // --------------------------------------------------------------------------
  // Skid buffer
  // --------------------------------------------------------------------------

  // Arrival and departure
  // Valid falls with the reset itself, so that no beat leaves in its first cycle
  assign m_tvalid    = tvalid_q & !reset;

  assign output_free = ~tvalid_q | m_tready;
  assign departure   = tvalid_q & m_tready;
  assign skid_empty  = (skid_count == '0);
  assign to_output   = stage3_valid & skid_empty & output_free;
  assign to_skid     = stage3_valid & ~to_output;
  assign skid_pop    = ~skid_empty & output_free;
  assign output_load = output_free & (~skid_empty | stage3_valid);

  always_comb begin
    for (int i = 0; i < SKID_DEPTH; i++) begin
      skid_write[i] = to_skid & (skid_write_ptr == SKID_PTR_W'(i));
    end
  end

  // Entries, each behind its own gate
  for (genvar i = 0; i < SKID_DEPTH; i++) begin : g_skid
    rsm_clock_gate u_entry_gate (
      .clk       (unit_clk),
      .reset     (reset),
      .enable    (skid_write[i]),
      .scan_en   (scan_en),
      .gated_clk (skid_clk[i])
    );

    logic [ENTRY_W-1:0] entry;

    always_ff @(posedge skid_clk[i]) begin
      entry <= incoming_entry;
    end

    assign skid_entry[i] = entry;
  end

  // A read is issued only while fewer than five beats are held between the
  // request and the pins (stages 1 to 3, the output register and the skid
  // entries). Four skid entries then absorb every beat in flight when
  // m_tready falls, and the read pipeline never has to stop.
  always_ff @(posedge own_clk) begin
    if (reset) begin
      skid_write_ptr <= '0;
      skid_read_ptr  <= '0;
      skid_count     <= '0;
      beats_held     <= '0;
    end else begin
      if (to_skid) begin
        skid_write_ptr <= skid_write_ptr + SKID_PTR_W'(1);
      end
      if (skid_pop) begin
        skid_read_ptr <= skid_read_ptr + SKID_PTR_W'(1);
      end
      skid_count <= skid_count + {2'b0, to_skid} - {2'b0, skid_pop};
      beats_held <= beats_held + {2'b0, issue_fire} - {2'b0, departure};
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  // Oldest beat, from the skid head or the read data
  assign next_entry = skid_empty ? incoming_entry : skid_entry[skid_read_ptr];
  assign {next_data, next_last, next_user} = next_entry;

  // Byte enables from the length on a message's last beat
  always_comb begin
    for (int i = 0; i < KEEP_W; i++) begin
      next_keep[i] = ~next_last | (next_user.length[3:0] == 4'd0) | (4'(i) < next_user.length[3:0]);
    end
    if (next_user.gap) begin
      next_keep = 16'h000f;
    end
  end

  always_ff @(posedge own_clk) begin
    if (reset) begin
      tvalid_q <= 1'b0;
      m_tlast  <= 1'b0;
    end else begin
      if (output_free) begin
        tvalid_q <= ~skid_empty | stage3_valid;
      end
      if (output_load) begin
        m_tlast <= next_last;
      end
    end
  end

  rsm_clock_gate u_output_gate (
    .clk       (unit_clk),
    .reset     (reset),
    .enable    (output_load),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    m_tdata     <= next_data;
    m_tkeep     <= next_keep;
    output_user <= next_user;
  end

  assign m_tuser = output_user;

  // --------------------------------------------------------------------------
  // Events
  // --------------------------------------------------------------------------

  // Registered once more, since the counters sit in another band
  always_ff @(posedge own_clk) begin
    if (reset) begin
      message_sent <= '0;
      gap_sent     <= '0;
    end else begin
      for (int ch = 0; ch < CHANNELS; ch++) begin
        logic last_here;
        last_here = departure & m_tlast & (output_user.channel == CH_W'(ch));
        message_sent[ch] <= last_here & ~output_user.gap;
        gap_sent[ch]     <= last_here & output_user.gap;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // Unit gate open for every gate and register load below it
  logic                                 unit_demand;

  assign unit_demand = issue_fire
                     | stage1_load
                     | stage2_load
                     | output_load
                     | departure
                     | (|skid_write)
                     | (|resync_gap_valid)
                     | (rd_valid_next != rd_valid)
                     | (rd_bank_next != rd_bank)
                     | (rd_row_next != rd_row);

  assert property (@(posedge clk) disable iff (reset) !unit_demand || unit_enable);

  // Read pipeline against the skid buffer
  assert property (@(posedge clk) disable iff (reset)
    beats_held == HELD_W'(stage1_valid) + HELD_W'(stage2_valid) + HELD_W'(stage3_valid)
                + HELD_W'(tvalid_q) + skid_count);

  assert property (@(posedge clk) disable iff (reset)
    !issue_fire || beats_held < HELD_W'(HELD_LIMIT));

  assert property (@(posedge clk) disable iff (reset)
    !to_skid || skid_count < HELD_W'(SKID_DEPTH));

  // AXI4-Stream master rules
  assert property (@(posedge clk) disable iff (reset)
    !$past(tvalid_q && !m_tready)
    || (tvalid_q
        && m_tdata == $past(m_tdata)
        && m_tkeep == $past(m_tkeep)
        && m_tlast == $past(m_tlast)
        && m_tuser == $past(m_tuser)));

  assert property (@(posedge clk)
    !$past(reset) || !tvalid_q);

  // Picks and retires in order within each channel
  for (genvar ch = 0; ch < CHANNELS; ch++) begin : g_channel_checks
    assert property (@(posedge clk) disable iff (reset)
      in_flight[ch] != 2'd3);

    assert property (@(posedge clk) disable iff (reset)
      !(retire_valid && retire_channel == CH_W'(ch)) || in_flight[ch] != 2'd0);

    assert property (@(posedge clk) disable iff (reset)
      in_flight[ch] == 2'd0
      || issue_index[ch] == next_seq[ch][WIN_W-1:0] + WIN_W'(in_flight[ch]));

    assert property (@(posedge clk) disable iff (reset)
      !(pick_fire && grant[ch]) || issue_select[ch] == WINDOW'(1) << issue_index[ch]);

    assert property (@(posedge clk) disable iff (reset)
      !$past(in_flight[ch] != 2'd0)
      || next_seq[ch] == $past(next_seq[ch])
                       + SEQ_W'($past(retire_valid && retire_channel == CH_W'(ch))));
  end

  // The message that retires next is the head of its channel
  assert property (@(posedge clk) disable iff (reset)
    !retire_next
    || (stage1_first ? stage1_seq : stage2_user.seq)
       == next_seq[stage1_channel]
        + SEQ_W'(retire_valid && retire_channel == stage1_channel));

  // Message fields agree with the context information
  assert property (@(posedge clk) disable iff (reset)
    !(stage1_valid && stage1_first && !stage1_gap)
    || (info_seq == stage1_seq
        && info_channel == stage1_channel
        && info_length != '0
        && info_length <= LENGTH_W'(8192)));

  assert property (@(posedge clk) disable iff (reset)
    !(continue_fire && fragment_start) || next_slot_loaded);

  assert property (@(posedge clk) disable iff (reset)
    !map_wait || map_byte[7]);

endmodule
