// ============================================================================
// rsm_ingress.sv    Line input, fragment queue, line buffer and bank writes
// ============================================================================

module rsm_ingress
  import rsm_pkg::*;
#(
  parameter int LINE = 0
)
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,

  input  logic                          s_tvalid,
  output logic                          s_tready,
  input  logic [BEAT_W-1:0]             s_tdata,
  // The byte count of a fragment follows from its header, so tkeep is not used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [KEEP_W-1:0]             s_tkeep,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                          s_tlast,
  input  logic [IN_USER_W-1:0]          s_tuser,

  input  logic                          tick,
  input  logic [AGE_W-1:0]              timeout,

  output logic                          hdr_valid,
  output header_t                       hdr,
  output logic [TAG_W-1:0]              hdr_tag,
  input  logic                          hdr_take,
  input  drop_t                         hdr_drop,
  output logic                          next_valid,
  output header_t                       next_hdr,
  output logic                          in_valid,

  input  logic                          verdict_valid_next,
  input  logic [TAG_W-1:0]              verdict_tag_next,
  input  logic [SLOT_W-1:0]             verdict_slot_next,
  input  logic                          verdict_valid,
  input  logic [2**TAG_W-1:0]           verdict_select,
  input  verdict_t                      verdict,
  input  logic [SLOT_W-1:0]             verdict_slot,
  input  logic [CTX_W-1:0]              verdict_ctx,

  input  logic [BANKS-1:0]              busy_read,
  // Line A's write registers, seen by line B only
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]                    other_valid,
  input  logic [1:0][BANK_W-1:0]        other_bank,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]                    wr_valid,
  output logic [1:0][BANK_W-1:0]        wr_bank,
  output logic [1:0][ROW_W-1:0]         wr_row,
  output logic [1:0][BEAT_W-1:0]        wr_data,

  output logic                          land_valid,
  output logic [CTX_W-1:0]              land_ctx,
  output logic                          land_error,

  output logic                          header_malformed,
  output logic                          length_error,
  output logic                          fragment_stalled
);

  localparam int DEPTH    = LINE_DEPTH;
  localparam int POS_W    = $clog2(DEPTH);
  localparam int TAGS     = 2 ** TAG_W;
  localparam int BEAT_IDX = 5;

  // The queue holds the four headers of excess that the traffic envelope
  // leaves behind the offer register, and one more, because a push needs its
  // entry free before the pop of the same cycle.
  localparam int QUEUE    = 5;
  localparam int QUEUE_W  = $clog2(QUEUE);

  typedef enum logic [1:0] {
    MODE_IDLE,
    MODE_OPEN,
    MODE_PAD,
    MODE_DISCARD
  } mode_t;

  // Oldest requesting entry, given for each entry the entries older than it
  function automatic logic [DEPTH-1:0] oldest(input logic [DEPTH-1:0]            request,
                                              input logic [DEPTH-1:0][DEPTH-1:0] ahead);
    logic [DEPTH-1:0] first;
    for (int e = 0; e < DEPTH; e++) begin
      first[e] = request[e] && !(|(request & ahead[e]));
    end
    return first;
  endfunction

  // Header queue entry after the given one
  function automatic logic [QUEUE_W-1:0] next_entry(input logic [QUEUE_W-1:0] entry);
    return (entry == QUEUE_W'(QUEUE - 1)) ? '0 : entry + QUEUE_W'(1);
  endfunction

  // --------------------------------------------------------------------------
  // Clock gates
  // --------------------------------------------------------------------------

  logic unit_enable;
  logic unit_clk;
  logic own_enable;
  logic own_clk;
  logic s_accept;
  logic input_clk;

  rsm_clock_gate u_unit_gate (
    .clk       (clk),
    .reset     (reset),
    .enable    (unit_enable),
    .scan_en   (scan_en),
    .gated_clk (unit_clk)
  );

  // The unit gate must stay open while the line is ready, since a beat may
  // arrive in any such cycle. The line's own registers therefore take a
  // gate of their own below it, which stays closed while no beat arrives.
  rsm_clock_gate u_own_gate (
    .clk       (unit_clk),
    .reset     (reset),
    .enable    (own_enable),
    .scan_en   (scan_en),
    .gated_clk (own_clk)
  );

  rsm_clock_gate u_input_gate (
    .clk       (unit_clk),
    .reset     (reset),
    .enable    (s_accept),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------

  logic [BEAT_W-1:0]            in_data;
  logic                         in_last;
  header_t                      in_header;
  logic                         in_consume;

  assign s_accept = s_tvalid & s_tready;

  always_ff @(posedge input_clk) begin
    in_data   <= s_tdata;
    in_last   <= s_tlast;
    in_header <= header_t'(s_tuser);
  end

  always_ff @(posedge own_clk) begin
    if (reset) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= s_accept | (in_valid & !in_consume);
    end
  end

  // --------------------------------------------------------------------------
  // Header checks
  // --------------------------------------------------------------------------

  logic [LENGTH_W-5:0]          last_word;
  logic [INDEX_W-1:0]           final_index;
  logic                         header_ok;
  logic [BEAT_IDX-1:0]          header_last;

  // A consistent header has count = ceil(length / 512). The message's last
  // 16-byte word then gives the index of the final fragment and its last beat.
  assign last_word   = (LENGTH_W-4)'((in_header.length - LENGTH_W'(1)) >> 4);
  assign final_index = last_word[8:5];

  assign header_ok = (in_header.length != '0)
                   && !last_word[9]
                   && (in_header.count == {1'b0, final_index} + COUNT_W'(1))
                   && (in_header.index <= final_index);

  assign header_last = (in_header.index == final_index) ? last_word[4:0] : '1;

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  mode_t                        mode;
  logic                         pad_discard;
  logic [TAG_W-1:0]             cur_tag;
  logic [BEAT_IDX-1:0]          cur_beat;
  logic [BEAT_IDX-1:0]          cur_last;
  logic                         cur_accepted;
  logic                         cur_dropped;
  logic [SLOT_W-1:0]            cur_slot;
  logic [AGE_W-1:0]             stall_timer;
  logic [TAG_W-1:0]             alloc_ptr;

  logic [TAGS-1:0]              frag_live;
  logic [TAGS-1:0]              frag_error;
  logic [CTX_W-1:0]             frag_ctx [TAGS];

  logic [DEPTH-1:0]             buf_valid;
  logic [DEPTH-1:0]             buf_zero;
  logic [BEAT_W-1:0]            buf_data [DEPTH];
  logic [POS_W:0]               head;
  logic [POS_W:0]               tail;

  logic [QUEUE-1:0]             queue_valid;
  header_t                      queue_header [QUEUE];
  logic [TAG_W-1:0]             queue_tag [QUEUE];
  logic [QUEUE_W-1:0]           queue_read;
  logic [QUEUE_W-1:0]           queue_write;

  // --------------------------------------------------------------------------
  // Verdicts and merge drops
  // --------------------------------------------------------------------------

  logic                         verdict_accept;
  logic                         verdict_reject;
  logic                         cur_judged;
  logic                         merge_drop;
  logic [TAG_W-1:0]             merge_drop_tag;
  logic                         cur_open;
  logic                         drop_cur;
  logic                         cur_gone;

  assign verdict_accept = verdict_valid && (verdict == VERDICT_ACCEPT);
  assign verdict_reject = verdict_valid && (verdict != VERDICT_ACCEPT);

  // A merge drop takes effect a cycle late, because hdr_take comes at the end
  // of the merge's classification. Beats stored meanwhile are freed with the
  // rest of the fragment.
  always_ff @(posedge own_clk) begin
    if (reset) begin
      merge_drop <= 1'b0;
    end else begin
      merge_drop <= hdr_valid && hdr_take && (hdr_drop != DROP_NONE);
    end
  end

  always_ff @(posedge own_clk) begin
    merge_drop_tag <= hdr_tag;
  end

  assign cur_open = (mode == MODE_OPEN) || (mode == MODE_PAD);
  assign drop_cur = cur_open && ((verdict_reject && cur_judged)
                              || (merge_drop && (merge_drop_tag == cur_tag)));
  assign cur_gone = cur_dropped || drop_cur;

  // --------------------------------------------------------------------------
  // Fragment framing
  // --------------------------------------------------------------------------

  logic [POS_W:0]               span;
  logic                         buffer_room;
  logic                         queue_room;
  logic                         starved;
  logic                         stall_expired;
  mode_t                        mode_after_pad;

  mode_t                        mode_next;
  logic                         pad_discard_next;
  logic [BEAT_IDX-1:0]          cur_beat_next;
  logic                         store;
  logic                         store_zero;
  logic [BEAT_IDX-1:0]          store_beat;
  logic [TAG_W-1:0]             store_tag;
  logic                         allocate;
  logic                         close_cur;
  logic                         set_error;
  logic                         malformed_event;
  logic                         length_event;
  logic                         stall_event;

  assign span        = tail - head;
  assign buffer_room = (span != (POS_W + 1)'(DEPTH));
  assign queue_room  = !queue_valid[queue_write];

  // The timer runs only while this line is ready and its parser sends nothing
  assign starved       = (mode == MODE_OPEN) && !in_valid && s_tready && !s_tvalid;
  assign stall_expired = starved && (stall_timer >= timeout);

  always_comb begin
    if (pad_discard) begin
      mode_after_pad = MODE_DISCARD;
    end else begin
      mode_after_pad = MODE_IDLE;
    end
  end

  always_comb begin
    mode_next        = mode;
    pad_discard_next = pad_discard;
    cur_beat_next    = cur_beat;
    in_consume       = 1'b0;
    store            = 1'b0;
    store_zero       = 1'b0;
    store_beat       = cur_beat;
    store_tag        = cur_tag;
    allocate         = 1'b0;
    close_cur        = 1'b0;
    set_error        = 1'b0;
    malformed_event  = 1'b0;
    length_event     = 1'b0;
    stall_event      = 1'b0;

    case (mode)

      // header beat
      MODE_IDLE: begin
        if (in_valid && !header_ok) begin
          in_consume      = 1'b1;
          malformed_event = 1'b1;
          if (!in_last) begin
            mode_next = MODE_DISCARD;
          end
        end else if (in_valid && !frag_live[alloc_ptr] && queue_room && buffer_room) begin
          in_consume    = 1'b1;
          allocate      = 1'b1;
          store         = 1'b1;
          store_beat    = '0;
          store_tag     = alloc_ptr;
          cur_beat_next = BEAT_IDX'(1);
          if (header_last == '0) begin
            if (!in_last) begin
              set_error    = 1'b1;
              length_event = 1'b1;
              mode_next    = MODE_DISCARD;
            end
          end else if (in_last) begin
            set_error        = 1'b1;
            length_event     = 1'b1;
            pad_discard_next = 1'b0;
            mode_next        = MODE_PAD;
          end else begin
            mode_next = MODE_OPEN;
          end
        end
      end

      // payload beats
      MODE_OPEN: begin
        if (in_valid && (cur_gone || buffer_room)) begin
          in_consume    = 1'b1;
          store         = !cur_gone;
          cur_beat_next = cur_beat + BEAT_IDX'(1);
          if (cur_beat == cur_last) begin
            close_cur = 1'b1;
            if (in_last) begin
              mode_next = MODE_IDLE;
            end else begin
              set_error    = 1'b1;
              length_event = 1'b1;
              mode_next    = MODE_DISCARD;
            end
          end else if (in_last) begin
            set_error        = 1'b1;
            length_event     = 1'b1;
            pad_discard_next = 1'b0;
            mode_next        = MODE_PAD;
          end
        end else if (stall_expired) begin
          set_error        = 1'b1;
          stall_event      = 1'b1;
          pad_discard_next = 1'b1;
          mode_next        = MODE_PAD;
        end
      end

      // zero beats up to the expected length while the input register waits
      MODE_PAD: begin
        if (cur_gone) begin
          close_cur = 1'b1;
          mode_next = mode_after_pad;
        end else if (buffer_room) begin
          store         = 1'b1;
          store_zero    = 1'b1;
          cur_beat_next = cur_beat + BEAT_IDX'(1);
          if (cur_beat == cur_last) begin
            close_cur = 1'b1;
            mode_next = mode_after_pad;
          end
        end
      end

      // rest of a malformed, overlong or stalled fragment
      MODE_DISCARD: begin
        if (in_valid) begin
          in_consume = 1'b1;
          if (in_last) begin
            mode_next = MODE_IDLE;
          end
        end
      end

      default: begin
        mode_next = MODE_IDLE;
      end

    endcase
  end

  always_ff @(posedge own_clk) begin
    if (reset) begin
      mode         <= MODE_IDLE;
      pad_discard  <= 1'b0;
      cur_tag      <= '0;
      cur_beat     <= '0;
      cur_last     <= '0;
      cur_accepted <= 1'b0;
      cur_dropped  <= 1'b0;
      cur_slot     <= '0;
      alloc_ptr    <= '0;
      stall_timer  <= '0;
    end else begin
      mode        <= mode_next;
      pad_discard <= pad_discard_next;
      cur_beat    <= cur_beat_next;

      if (allocate) begin
        cur_tag      <= alloc_ptr;
        cur_last     <= header_last;
        cur_accepted <= 1'b0;
        cur_dropped  <= 1'b0;
        alloc_ptr    <= alloc_ptr + TAG_W'(1);
      end else begin
        if (verdict_accept && cur_judged) begin
          cur_accepted <= 1'b1;
          cur_slot     <= verdict_slot;
        end
        if (drop_cur) begin
          cur_dropped <= 1'b1;
        end
      end

      if ((mode != MODE_OPEN) || s_accept) begin
        stall_timer <= '0;
      end else if (starved && tick && (stall_timer != '1)) begin
        stall_timer <= stall_timer + AGE_W'(1);
      end
    end
  end

  // The header in C2 is matched with the current fragment a cycle ahead of
  // its verdict, which then needs no tag compare
  logic [TAG_W-1:0]             cur_tag_next;

  assign cur_tag_next = allocate ? alloc_ptr : cur_tag;

  always_ff @(posedge own_clk) begin
    if (reset) begin
      cur_judged <= 1'b0;
    end else begin
      cur_judged <= verdict_valid_next && (cur_tag_next == verdict_tag_next);
    end
  end

  // --------------------------------------------------------------------------
  // Header queue and offer register
  // --------------------------------------------------------------------------

  logic                         offer_free;
  logic                         offer_from_queue;
  logic                         offer_clk;
  logic                         queue_push;
  logic                         queue_pop;
  header_t                      offer_header;
  logic [TAG_W-1:0]             offer_tag;

  assign offer_free       = !hdr_valid || hdr_take;
  assign offer_from_queue = queue_valid[queue_read];
  assign queue_push       = allocate && !(offer_free && !offer_from_queue);
  assign queue_pop        = offer_free && offer_from_queue;

  assign offer_header = offer_from_queue ? queue_header[queue_read] : in_header;
  assign offer_tag    = offer_from_queue ? queue_tag[queue_read] : alloc_ptr;

  // The merge computes its flags for the head of the next cycle from these
  assign next_valid = offer_from_queue || allocate;
  assign next_hdr   = offer_header;

  // The gate opens on a header to offer, and offer_free selects at the
  // register inputs. offer_free waits for the merge's hdr_take, which would
  // otherwise have to reach the gate's enable a gate delay before the
  // registers' clock.
  rsm_clock_gate u_offer_gate (
    .clk       (unit_clk),
    .reset     (reset),
    .enable    (next_valid),
    .scan_en   (scan_en),
    .gated_clk (offer_clk)
  );

  always_ff @(posedge offer_clk) begin
    if (offer_free) begin
      hdr     <= offer_header;
      hdr_tag <= offer_tag;
    end
  end

  always_ff @(posedge own_clk) begin
    if (reset) begin
      hdr_valid   <= 1'b0;
      queue_valid <= '0;
      queue_read  <= '0;
      queue_write <= '0;
    end else begin
      if (offer_free) begin
        hdr_valid <= offer_from_queue || allocate;
      end
      if (queue_pop) begin
        queue_valid[queue_read] <= 1'b0;
        queue_read              <= next_entry(queue_read);
      end
      if (queue_push) begin
        queue_valid[queue_write] <= 1'b1;
        queue_write              <= next_entry(queue_write);
      end
    end
  end

  for (genvar q = 0; q < QUEUE; q++) begin : g_queue
    logic             write_here;
    logic             queue_clk;
    header_t          held_header;
    logic [TAG_W-1:0] held_tag;

    // An allocate needs queue_room, so the entry at queue_write is free and
    // may take the header whether or not the offer register takes it. The
    // gate enable thus does not wait for the merge's hdr_take; queue_valid
    // alone says whether the entry was pushed.
    assign write_here = allocate && (queue_write == QUEUE_W'(q));

    rsm_clock_gate u_queue_gate (
      .clk       (unit_clk),
      .reset     (reset),
      .enable    (write_here),
      .scan_en   (scan_en),
      .gated_clk (queue_clk)
    );

    always_ff @(posedge queue_clk) begin
      held_header <= in_header;
      held_tag    <= alloc_ptr;
    end

    assign queue_header[q] = held_header;
    assign queue_tag[q]    = held_tag;
  end

  // --------------------------------------------------------------------------
  // Line buffer entries
  // --------------------------------------------------------------------------

  logic                         store_accepted;
  logic [SLOT_W-1:0]            store_slot;
  logic [DEPTH-1:0]             store_here;
  logic [DEPTH-1:0]             verdict_hit;
  logic [DEPTH-1:0]             drop_hit;
  logic [DEPTH-1:0]             entry_ready;
  logic [DEPTH-1:0]             entry_south;
  logic [DEPTH-1:0]             entry_done;
  logic [DEPTH-1:0]             land_match;
  logic [DEPTH-1:0]             land_remaining;
  logic [DEPTH-1:0]             slot_demand;
  logic                         store_open;
  logic [BANK_W-1:0]            entry_bank [DEPTH];
  logic [ROW_W-1:0]             entry_row [DEPTH];
  logic [DEPTH-1:0]             pick [2];
  logic [DEPTH-1:0]             pending [2];
  logic [1:0]                   lost;
  logic [1:0]                   write;
  logic [TAG_W-1:0]             land_tag;

  assign store_accepted = !allocate && (cur_accepted || (verdict_accept && cur_judged));
  assign store_slot     = cur_accepted ? cur_slot : verdict_slot;

  // The gates of the entry at the tail open on every beat that may be stored,
  // from registers alone. A store needs the header checks of the input
  // register, which would otherwise have to reach the gate enables a gate
  // delay before the registers' clock. The entry at the tail is free whenever
  // there is room, so what it loads without a store is never read.
  assign store_open = buffer_room && (in_valid || (mode == MODE_PAD));

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic                entry_clk;
    logic                slot_clk;
    logic                valid;
    logic                accepted;
    logic [SLOT_W-1:0]   slot;
    logic [TAG_W-1:0]    tag;
    logic [BEAT_IDX-1:0] beat;
    logic                zero;
    logic [BEAT_W-1:0]   data;
    logic [TAG_W-1:0]    tag_next;
    logic                judged_next;
    logic                judged;
    logic                entry_open;
    logic                slot_load;

    assign store_here[e]  = store && (tail[POS_W-1:0] == POS_W'(e));
    assign verdict_hit[e] = verdict_accept && valid && !accepted && judged;
    assign drop_hit[e]    = valid && ((verdict_reject && judged)
                                   || (merge_drop && (tag == merge_drop_tag)));
    assign entry_ready[e] = valid && (accepted || verdict_hit[e]);

    // The tag of the header in C2 is compared here a cycle before its
    // verdict, and the slot that C2 pops is loaded in the same cycle. A
    // rejected header leaves a stale slot, which is never used.
    assign tag_next       = store_here[e] ? store_tag : tag;
    assign judged_next    = verdict_valid_next && (tag_next == verdict_tag_next);
    assign entry_open     = store_open && (tail[POS_W-1:0] == POS_W'(e));

    // The entry being stored is not valid, so the verdict term of the slot
    // gate reads the entry's own tag and not tag_next.
    assign slot_load      = entry_open || (valid && !accepted && verdict_valid_next && (tag == verdict_tag_next));
    assign slot_demand[e] = slot_load;

    always_ff @(posedge own_clk) begin
      if (reset) begin
        judged <= 1'b0;
      end else begin
        judged <= judged_next;
      end
    end

    // Beat k of slot s goes to bank (s + k) mod 16, row {s, k[4]}
    assign entry_bank[e]  = slot[BANK_W-1:0] + beat[BANK_W-1:0];
    assign entry_south[e] = slot[0] ^ beat[0];
    assign entry_row[e]   = {slot, beat[BEAT_IDX-1]};

    // A beat leaves its entry when its bank write is performed
    assign entry_done[e] = (pending[0][e] && !lost[0]) || (pending[1][e] && !lost[1]);
    assign land_match[e] = valid && (tag == land_tag);

    // beats still to write for the landing fragment
    if (LINE == 0) begin : g_land_pick
      assign land_remaining[e] = land_match[e] && !entry_done[e] && !pick[0][e] && !pick[1][e];
    end else begin : g_land_write
      assign land_remaining[e] = land_match[e] && !entry_done[e];
    end

    // Payload, tag and beat number, loaded at the tail until a beat is stored
    rsm_clock_gate u_entry_gate (
      .clk       (unit_clk),
      .reset     (reset),
      .enable    (entry_open),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= in_data;
      tag  <= store_tag;
      beat <= store_beat;
      zero <= store_zero;
    end

    always_ff @(posedge own_clk) begin
      if (reset) begin
        valid    <= 1'b0;
        accepted <= 1'b0;
      end else if (store_here[e]) begin
        valid    <= 1'b1;
        accepted <= store_accepted;
      end else if (entry_done[e] || drop_hit[e]) begin
        valid    <= 1'b0;
        accepted <= 1'b0;
      end else if (verdict_hit[e]) begin
        accepted <= 1'b1;
      end
    end

    // The slot arrives with the beat or while its header is in C2
    rsm_clock_gate u_slot_gate (
      .clk       (unit_clk),
      .reset     (reset),
      .enable    (slot_load),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (store_here[e] && store_accepted) begin
        slot <= store_slot;
      end else begin
        slot <= verdict_slot_next;
      end
    end

    assign buf_valid[e] = valid;
    assign buf_zero[e]  = zero;
    assign buf_data[e]  = data;
  end

  // --------------------------------------------------------------------------
  // Bank write scheduling
  // --------------------------------------------------------------------------

  logic [POS_W-1:0]             head_pos;
  logic [DEPTH-1:0][DEPTH-1:0]  older;

  // Age order from the head pointer
  assign head_pos = head[POS_W-1:0];

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      for (int other = 0; other < DEPTH; other++) begin
        older[e][other] = (POS_W'(other) - head_pos) < (POS_W'(e) - head_pos);
      end
    end
  end

  // Port 0 writes the north row of even banks, port 1 the south row of odd
  // banks. Each port takes the oldest ready beat of its row whose bank is not
  // read next cycle. Only the entry select is registered here, and the beat is
  // read out of its entry in the write cycle, so the 128-bit select stays off
  // the busy_read path.
  //
  // Line A wins a bank that both lines write in one cycle. Line B compares its
  // write registers with line A's in the write cycle, and a beat that lost
  // stays in its entry and competes again in that same cycle.
  for (genvar r = 0; r < 2; r++) begin : g_port
    logic [DEPTH-1:0]  candidate;
    logic [DEPTH-1:0]  chosen;
    logic [BANK_W-1:0] bank;
    logic [ROW_W-1:0]  row;
    logic              valid_q;
    logic [BANK_W-1:0] bank_q;
    logic [ROW_W-1:0]  row_q;
    logic [DEPTH-1:0]  pick_q;
    logic [DEPTH-1:0]  select;
    logic [BEAT_W-1:0] data;

    for (genvar e = 0; e < DEPTH; e++) begin : g_candidate
      assign candidate[e] = entry_ready[e]
                         && !entry_done[e]
                         && (entry_south[e] == 1'(r))
                         && !busy_read[entry_bank[e]];
    end

    assign chosen   = oldest(candidate, older);
    assign pick[r]  = chosen;
    assign write[r] = |candidate;

    // bank and row of the chosen beat
    always_comb begin
      bank = '0;
      row  = '0;
      for (int e = 0; e < DEPTH; e++) begin
        bank = bank | ({BANK_W{chosen[e]}} & entry_bank[e]);
        row  = row | ({ROW_W{chosen[e]}} & entry_row[e]);
      end
    end

    assert property (@(posedge clk) disable iff (reset) !(write[r] && busy_read[bank]));

    // pick registers
    always_ff @(posedge own_clk) begin
      if (reset) begin
        valid_q <= 1'b0;
        pick_q  <= '0;
      end else begin
        valid_q <= write[r];
        pick_q  <= chosen;
      end
    end

    always_ff @(posedge own_clk) begin
      bank_q <= bank;
      row_q  <= row;
    end

    // Loss to line A
    if (LINE == 0) begin : g_first
      assign lost[r] = 1'b0;
    end else begin : g_second
      assign lost[r] = valid_q && other_valid[r] && (bank_q == other_bank[r]);
    end

    // write data from the held entry, padding beats as zero
    assign select = pick_q & ~buf_zero;

    always_comb begin
      data = '0;
      for (int e = 0; e < DEPTH; e++) begin
        data = data | ({BEAT_W{select[e]}} & buf_data[e]);
      end
    end

    assign pending[r]  = pick_q;
    assign wr_valid[r] = valid_q;
    assign wr_bank[r]  = bank_q;
    assign wr_row[r]   = row_q;
    assign wr_data[r]  = data;
  end

  // --------------------------------------------------------------------------
  // Landing
  // --------------------------------------------------------------------------

  logic                         land_now;
  logic [TAG_W-1:0]             land_tag_next;

  // Fragments land in the order they arrived. The fragment at land_tag lands
  // once it is closed and none of its beats is left to write. Line A counts
  // this cycle's picks as written. Line B can lose a pick to line A, so it
  // counts only the writes performed in this cycle and lands a cycle later.
  assign land_now = frag_live[land_tag]
                 && !(cur_open && (cur_tag == land_tag))
                 && !(|land_remaining);

  // Released fragments ahead of it are passed over two per cycle
  always_comb begin
    land_tag_next = land_tag;
    if ((land_tag != alloc_ptr) && !frag_live[land_tag]) begin
      land_tag_next = land_tag + TAG_W'(1);
      if ((land_tag_next != alloc_ptr) && !frag_live[land_tag_next]) begin
        land_tag_next = land_tag + TAG_W'(2);
      end
    end
  end

  always_ff @(posedge own_clk) begin
    if (reset) begin
      land_tag   <= '0;
      land_valid <= 1'b0;
    end else begin
      land_valid <= land_now;
      if (land_now) begin
        land_tag <= land_tag + TAG_W'(1);
      end else begin
        land_tag <= land_tag_next;
      end
    end
  end

  // The verdict may arrive in the landing cycle of a one-beat fragment
  always_ff @(posedge own_clk) begin
    if (verdict_accept && verdict_select[land_tag]) begin
      land_ctx <= verdict_ctx;
    end else begin
      land_ctx <= frag_ctx[land_tag];
    end
    land_error <= frag_error[land_tag];
  end

  // --------------------------------------------------------------------------
  // Line buffer pointers
  // --------------------------------------------------------------------------

  logic [POS_W:0]               head_next;
  logic [POS_W:0]               head_second;

  // The head passes over up to two freed entries per cycle
  assign head_second = head + (POS_W + 1)'(1);

  always_comb begin
    head_next = head;
    if ((head != tail) && !buf_valid[head[POS_W-1:0]]) begin
      head_next = head_second;
      if ((head_second != tail) && !buf_valid[head_second[POS_W-1:0]]) begin
        head_next = head + (POS_W + 1)'(2);
      end
    end
  end

  always_ff @(posedge own_clk) begin
    if (reset) begin
      head <= '0;
      tail <= '0;
    end else begin
      head <= head_next;
      if (store) begin
        tail <= tail + (POS_W + 1)'(1);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Fragment table
  // --------------------------------------------------------------------------

  for (genvar t = 0; t < TAGS; t++) begin : g_fragment
    logic             live;
    logic             error;
    logic [CTX_W-1:0] ctx;
    logic             own;
    logic             release_now;
    logic             accept_here;

    assign own         = allocate && (alloc_ptr == TAG_W'(t));
    assign accept_here = verdict_accept && verdict_select[t];

    // A dropped fragment stays live until its last beat has passed the input
    always_comb begin
      release_now = (land_now && (land_tag == TAG_W'(t)))
                 || (close_cur && cur_gone && (cur_tag == TAG_W'(t)));
      if (!(cur_open && (cur_tag == TAG_W'(t)) && !close_cur)) begin
        release_now = release_now
                   || (verdict_reject && verdict_select[t])
                   || (merge_drop && (merge_drop_tag == TAG_W'(t)));
      end
    end

    always_ff @(posedge own_clk) begin
      if (reset) begin
        live <= 1'b0;
      end else if (own) begin
        live <= 1'b1;
      end else if (release_now) begin
        live <= 1'b0;
      end
    end

    always_ff @(posedge own_clk) begin
      if (own) begin
        error <= set_error;
      end else if (set_error && !allocate && (cur_tag == TAG_W'(t))) begin
        error <= 1'b1;
      end
      if (accept_here) begin
        ctx <= verdict_ctx;
      end
    end

    assign frag_live[t]  = live;
    assign frag_error[t] = error;
    assign frag_ctx[t]   = ctx;
  end

  // --------------------------------------------------------------------------
  // Flow control and events
  // --------------------------------------------------------------------------

  logic [POS_W:0]               tail_next;
  logic [TAG_W-1:0]             alloc_next;
  logic [QUEUE_W-1:0]           queue_write_next;
  logic                         ready_next;
  logic                         ready_q;
  logic                         started;

  assign tail_next        = tail + (POS_W + 1)'(store);
  assign alloc_next       = alloc_ptr + TAG_W'(allocate);
  assign queue_write_next = queue_push ? next_entry(queue_write) : queue_write;

  // Ready promises room in the line buffer for the beat in the input register
  // and one more, and a free fragment table entry, judged before this cycle's
  // frees. The header queue is judged after this cycle's pop. An occupied
  // entry at the next write position is always the one at the read pointer,
  // so a pop frees it.
  assign ready_next = (mode_next != MODE_PAD)
                   && ((tail_next - head_next) <= (POS_W + 1)'(DEPTH - 2))
                   && !frag_live[alloc_next]
                   && (!queue_valid[queue_write_next] || queue_pop);

  always_ff @(posedge own_clk) begin
    if (reset) begin
      ready_q          <= 1'b0;
      header_malformed <= 1'b0;
      length_error     <= 1'b0;
      fragment_stalled <= 1'b0;
    end else begin
      ready_q          <= ready_next;
      header_malformed <= malformed_event;
      length_error     <= length_event;
      fragment_stalled <= stall_event;
    end
  end

  // Ready falls with the reset itself, so that no beat is taken in its first cycle
  assign s_tready = ready_q & !reset;

  // --------------------------------------------------------------------------
  // Clock enables
  // --------------------------------------------------------------------------

  logic                         line_busy;

  assign line_busy = in_valid | (mode != MODE_IDLE) | (|frag_live)
                   | (head != tail) | (land_tag != alloc_ptr) | (|wr_valid)
                   | land_valid
                   | header_malformed | length_error | fragment_stalled;

  // Ready itself stands in for the parser's tvalid, which is a port. A low
  // ready always follows work that is still in the line, except in the first
  // cycle after reset, which started covers.
  always_ff @(posedge own_clk) begin
    started <= !reset;
  end

  assign unit_enable = ready_q | !started | line_busy;
  assign own_enable  = s_accept | !ready_q | line_busy;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // Unit gate open for every gate below it
  assert property (@(posedge clk) disable iff (reset)
                   !(own_enable || s_accept || next_valid || allocate || store || (|slot_demand))
                   || unit_enable);

  assert property (@(posedge clk) disable iff (reset) !(store && !buffer_room));
  assert property (@(posedge clk) disable iff (reset) !store || store_open);
  assert property (@(posedge clk) disable iff (reset) !(s_accept && in_valid && !in_consume));
  assert property (@(posedge clk) disable iff (reset) !(allocate && frag_live[alloc_ptr]));
  assert property (@(posedge clk) disable iff (reset) !(allocate && !queue_room));
  assert property (@(posedge clk) disable iff (reset)
                   !(queue_pop && queue_valid[queue_write_next]) || (queue_read == queue_write_next));
  assert property (@(posedge clk) disable iff (reset) !verdict_valid || ((verdict_select & ~frag_live) == '0));
  assert property (@(posedge clk) disable iff (reset) (pick[0] & pick[1]) == '0);
  assert property (@(posedge clk) disable iff (reset) (store_here & buf_valid) == '0);
  assert property (@(posedge clk) disable iff (reset) (pending[0] & pending[1]) == '0);
  assert property (@(posedge clk) disable iff (reset) ((pending[0] | pending[1]) & ~buf_valid) == '0);
  assert property (@(posedge clk) disable iff (reset) ((pick[0] | pick[1]) & entry_done) == '0);
  assert property (@(posedge clk) disable iff (reset) (busy_read & (busy_read - 1'b1)) == '0);

endmodule
