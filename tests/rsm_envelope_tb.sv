// ============================================================================
// rsm_envelope_tb.sv    Line ready inside the traffic envelope
// ============================================================================

module rsm_envelope_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int LINES    = 2;
  localparam int CHANNELS = 4;

  localparam real RING_PERIOD_NS = 10.0;
  localparam real RING_OFFSET_NS = 3.217;

  // First copies may exceed one per cycle by this many, as in a burst of
  // 4 cycles in which both lines offer one.
  localparam int EXCESS_LIMIT = 4;

  localparam int COPY_LEAD       = 8;
  localparam int PLACED_SEGMENTS = 16;
  localparam int PLACED_BEATS    = 240;
  localparam int PLAIN_SEGMENTS  = 12;
  localparam int PLAIN_BEATS     = 1500;
  localparam int LOSS_PERCENT    = 5;
  localparam int FILL_RUN        = 8;

  // The lossy feed keeps every header within 12 messages of its channel's
  // estimated next_seq, 3 inside the window of 16.
  localparam int WINDOW_REACH    = 13;

  localparam int JUDGE_ANY_DROP  = 0;
  localparam int JUDGE_WAITING   = 1;
  localparam int JUDGE_STALL     = 2;
  localparam int JUDGE_NONE      = 3;

  // Bursts beyond the envelope. A line that goes on holds 4 headers of
  // excess without a stall, so a burst of 5 cycles stalls it, and a long
  // burst fills the queues of both lines.
  localparam int STALL_BURST     = 5;
  localparam int LONG_BURST      = 32;

  // New sessions start this many numbers ahead of the floor, well past the
  // window, so that a channel left synchronised would hold the header.
  localparam int SESSION_CHANNEL = 2;
  localparam int SESSION_LEAP    = 1000;
  localparam int SESSION_TAIL    = 40;

  localparam logic [1:0] OP_WRITE    = 2'd1;
  localparam logic [1:0] OP_READ     = 2'd2;
  localparam logic [1:0] OP_RESULT   = 2'd3;
  localparam logic [1:0] ST_OK       = 2'd1;
  localparam logic [1:0] ST_BUSY     = 2'd2;
  localparam logic [7:0] REG_CONTROL = 8'h00;
  localparam logic [7:0] REG_TIMEOUT = 8'h01;
  localparam logic [7:0] REG_LATE    = 8'h12;

  typedef logic [127:0] beat_t;

  // ==========================================================================
  // Messages and offers
  // ==========================================================================

  // Every message of this bench is a single fragment. An expected gap
  // record is a message with a count and no payload. An optional message
  // may be lost without a failure, and is then put on the passed list.
  class message;
    int          id;
    int          channel;
    logic [31:0] seq;
    int          length;
    int          gap_count = 0;
    bit          optional  = 0;
    beat_t       payload[$];
    longint      first_header = -1;

    function logic [56:0] header();
      return {14'(length), 5'd1, 4'd0, seq, 2'(channel)};
    endfunction
  endclass

  // One copy of a message on one line, from a given cycle
  class offer;
    message      owner;
    longint      at;
  endclass

  class egress_record;
    int          channel;
    logic [31:0] seq;
    bit          gap;
    bit          error;
    int          length;
    logic [15:0] timestamp;
    beat_t       beats[$];
    logic [15:0] keep_last;
    longint      first_valid;
  endclass

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real    period_ns  = 1.111;
  logic   clk_core   = 1'b0;
  logic   clk_ring   = 1'b0;
  logic   rst_core_n = 1'b0;
  logic   rst_ring_n = 1'b0;
  longint cycle      = 0;
  string  test_name;
  int     seed = 1;

  initial begin
    real high_ns;
    real low_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns  = period_ns - high_ns;
    forever begin
      #(low_ns)  clk_core = 1'b1;
      #(high_ns) clk_core = 1'b0;
    end
  end

  initial begin
    #(RING_OFFSET_NS);
    forever begin
      clk_ring = 1'b1;
      #(RING_PERIOD_NS / 2.0);
      clk_ring = 1'b0;
      #(RING_PERIOD_NS / 2.0);
    end
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         in_tvalid [LINES];
  logic         in_tready [LINES];
  logic [127:0] in_tdata  [LINES];
  logic [15:0]  in_tkeep  [LINES];
  logic         in_tlast  [LINES];
  logic [56:0]  in_tuser  [LINES];

  logic         out_tvalid;
  logic         out_tready = 1'b1;
  logic [127:0] out_tdata;
  logic [15:0]  out_tkeep;
  logic         out_tlast;
  logic [65:0]  out_tuser;

  logic         ring_in_valid = 1'b0;
  logic [15:0]  ring_in_data  = '0;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
  logic [15:0]  scan_out;

  initial
    for (int l = 0; l < LINES; l++) begin
      in_tvalid[l] = 1'b0;
      in_tdata[l]  = '0;
      in_tkeep[l]  = '0;
      in_tlast[l]  = 1'b0;
      in_tuser[l]  = '0;
    end

  rsm dut (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .ina_tvalid     (in_tvalid[0]),
    .ina_tready     (in_tready[0]),
    .ina_tdata      (in_tdata[0]),
    .ina_tkeep      (in_tkeep[0]),
    .ina_tlast      (in_tlast[0]),
    .ina_tuser      (in_tuser[0]),
    .inb_tvalid     (in_tvalid[1]),
    .inb_tready     (in_tready[1]),
    .inb_tdata      (in_tdata[1]),
    .inb_tkeep      (in_tkeep[1]),
    .inb_tlast      (in_tlast[1]),
    .inb_tuser      (in_tuser[1]),
    .out_tvalid     (out_tvalid),
    .out_tready     (out_tready),
    .out_tdata      (out_tdata),
    .out_tkeep      (out_tkeep),
    .out_tlast      (out_tlast),
    .out_tuser      (out_tuser),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (16'h0000),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  int           errors        = 0;
  int           message_count = 0;

  // line drivers
  offer         line_queue   [LINES][$];
  offer         line_current [LINES];
  int           line_beat    [LINES];
  longint       line_free    [LINES];

  logic         next_valid [LINES];
  logic [127:0] next_data  [LINES];
  logic [15:0]  next_keep  [LINES];
  logic         next_last  [LINES];
  logic [56:0]  next_user  [LINES];

  // stalls, drops and slips of the current event
  bit           watching = 0;
  longint       stall_cycles [LINES][$];
  longint       drop_cycles  [LINES][$];
  longint       first_take   [LINES];
  longint       last_take    [LINES];
  int           late_starts    = 0;
  offer         event_offers[$];
  int           stall_total    = 0;
  int           drop_total     = 0;
  int           stalled_events = 0;

  // egress scoreboard
  message       expected [CHANNELS][$];
  logic [31:0]  feed     [CHANNELS];
  egress_record out_record;
  longint       out_first_valid = -1;
  longint       egress_messages = 0;
  longint       egress_gaps     = 0;
  message       passed[$];

  int           core_high_edges = 0;
  longint       release_cycle   = 0;

  initial
    for (int l = 0; l < LINES; l++) begin
      next_valid[l] = 1'b0;
      next_data[l]  = '0;
      next_keep[l]  = '0;
      next_last[l]  = 1'b0;
      next_user[l]  = '0;
      line_free[l]  = 0;
    end

  function automatic void fail(string text);
    errors++;
    $display("ERROR cycle %0d (%0t): %s", cycle, $realtime, text);
    if (errors >= 100) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic string line_name(int l);
    return l == 0 ? "A" : "B";
  endfunction

  // ==========================================================================
  // Traffic
  // ==========================================================================

  function automatic beat_t random_beat();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic logic [15:0] keep_of(int length);
    int bytes;
    bytes = length % 16 == 0 ? 16 : length % 16;
    return 16'((17'd1 << bytes) - 1);
  endfunction

  // New message of the channel's next sequence number, expected once
  function automatic message new_message(int channel, int length);
    message m;
    m         = new();
    m.id      = message_count++;
    m.channel = channel;
    m.seq     = feed[channel];
    m.length  = length;
    feed[channel]++;
    repeat ((length + 15) / 16)
      m.payload.push_back(random_beat());
    expected[channel].push_back(m);
    return m;
  endfunction

  function automatic message one_beat(int channel);
    return new_message(channel, $urandom_range(16, 1));
  endfunction

  // Gap record of the channel's next 'count' numbers, expected once
  function automatic void expect_gap(int channel, int count);
    message m;
    m           = new();
    m.id        = message_count++;
    m.channel   = channel;
    m.seq       = feed[channel];
    m.gap_count = count;
    feed[channel] += 32'(count);
    expected[channel].push_back(m);
  endfunction

  // Offer a copy of the message on a line from the given cycle
  function automatic void schedule(int l, message m, longint at);
    offer o;
    if (at < line_free[l] || at <= cycle)
      fail($sformatf("bench: offer on line %s at cycle %0d is past or overlaps the one before", line_name(l), at));
    o       = new();
    o.owner = m;
    o.at    = at;
    line_free[l] = at + m.payload.size();
    line_queue[l].push_back(o);
    event_offers.push_back(o);
  endfunction

  // Largest excess of first copies over one per cycle in the offers given,
  // counted as a bucket that drains by one in every cycle. Copies of one
  // message in one cycle count once, because the merge keeps only one.
  function automatic int largest_excess(offer offers[$]);
    longint first [int];
    int     count [longint];
    longint low;
    longint high;
    int     excess;
    int     worst;
    foreach (offers[i])
      if (!first.exists(offers[i].owner.id) || offers[i].at < first[offers[i].owner.id])
        first[offers[i].owner.id] = offers[i].at;
    low  = -1;
    high = -1;
    foreach (first[id]) begin
      if (!count.exists(first[id]))
        count[first[id]] = 0;
      count[first[id]]++;
      if (low < 0 || first[id] < low)
        low = first[id];
      if (first[id] > high)
        high = first[id];
    end
    excess = 0;
    worst  = 0;
    for (longint c = low; c <= high && low >= 0; c++) begin
      excess += (count.exists(c) ? count[c] : 0) - 1;
      if (excess < 0)
        excess = 0;
      if (excess > worst)
        worst = excess;
    end
    return worst;
  endfunction

  // ==========================================================================
  // Core-clock drivers
  // ==========================================================================

  // Filler for unused inputs comes from a generator of its own, so that the
  // traffic drawn with $urandom does not depend on the design's timing.
  logic [63:0] filler_state = 64'h9e3779b97f4a7c15;

  function automatic logic [63:0] filler();
    filler_state ^= filler_state << 13;
    filler_state ^= filler_state >> 7;
    filler_state ^= filler_state << 17;
    return filler_state;
  endfunction

  function automatic void drive_idle(int l);
    next_valid[l] = 1'b0;
    next_data[l]  = {filler(), filler()};
    next_user[l]  = 57'(filler());
    next_keep[l]  = 16'(filler());
    next_last[l]  = 1'(filler());
  endfunction

  // The beat offered in the cycle before this edge is judged here. A beat
  // that is not taken stays offered, and the rest of the line slips.
  function automatic void drive_line(int l);
    message m;
    if (in_tvalid[l] && line_current[l] != null) begin
      if (in_tready[l]) begin
        m = line_current[l].owner;
        if (line_beat[l] == 0 && (m.first_header < 0 || cycle < m.first_header))
          m.first_header = cycle;
        if (first_take[l] < 0)
          first_take[l] = cycle - 1;
        last_take[l] = cycle - 1;
        line_beat[l]++;
        if (line_beat[l] == m.payload.size())
          line_current[l] = null;
      end else
        stall_cycles[l].push_back(cycle - 1);
    end else if (watching && !in_tready[l])
      drop_cycles[l].push_back(cycle - 1);

    if (line_current[l] == null) begin
      if (line_queue[l].size() == 0 || line_queue[l][0].at > cycle) begin
        drive_idle(l);
        return;
      end
      line_current[l] = line_queue[l].pop_front();
      line_beat[l]    = 0;
      if (line_current[l].at != cycle)
        late_starts++;
    end

    m = line_current[l].owner;
    next_valid[l] = 1'b1;
    next_data[l]  = m.payload[line_beat[l]];
    next_last[l]  = line_beat[l] == m.payload.size() - 1;
    next_keep[l]  = next_last[l] ? keep_of(m.length) : 16'hffff;
    next_user[l]  = line_beat[l] == 0 ? m.header() : 57'(filler());
  endfunction

  // ==========================================================================
  // Egress scoreboard
  // ==========================================================================

  function automatic string expected_name(message m);
    string name;
    name = $sformatf("%0d", m.seq);
    if (m.gap_count > 0)
      name = {name, " gap"};
    return name;
  endfunction

  function automatic void check_record(egress_record r);
    message e;
    string  tag;
    string  missing;
    int     found;
    tag = $sformatf("egress ch %0d seq %0d", r.channel, r.seq);
    if (r.gap)
      tag = {tag, " gap"};
    if (expected[r.channel].size() == 0) begin
      fail($sformatf("%s: nothing expected on the channel", tag));
      return;
    end

    // A record found further on fails once for the records it passed, which
    // are then written off, so that one loss does not fail every later
    // record of the channel
    found = -1;
    foreach (expected[r.channel][i])
      if (found < 0 && expected[r.channel][i].seq == r.seq && (expected[r.channel][i].gap_count > 0) == r.gap)
        found = i;
    if (found < 0) begin
      fail($sformatf("%s: not expected, the channel waits for seq %0s", tag, expected_name(expected[r.channel][0])));
      return;
    end
    if (found > 0) begin
      missing = "";
      for (int i = 0; i < found; i++)
        if (expected[r.channel][i].optional)
          passed.push_back(expected[r.channel][i]);
        else
          missing = {missing, " ", expected_name(expected[r.channel][i])};
      if (missing != "")
        fail($sformatf("%s: sent before seq%s, which never left", tag, missing));
      repeat (found)
        void'(expected[r.channel].pop_front());
    end
    e = expected[r.channel].pop_front();

    // gap record
    if (e.gap_count > 0) begin
      egress_gaps++;
      if (r.beats.size() != 1 || r.beats[0] != beat_t'(e.gap_count) || r.keep_last != 16'h000f || r.length != 0 ||
          r.timestamp != 0 || r.error)
        fail($sformatf("%s: count %0d in %0d beats, tkeep %04h, length %0d, stamp %0d, error %0d, expected count %0d",
                       tag, r.beats[0][31:0], r.beats.size(), r.keep_last, r.length, r.timestamp, r.error,
                       e.gap_count));
      return;
    end

    if (r.error)
      fail($sformatf("%s: error flag set", tag));

    egress_messages++;
    if (r.length != e.length || r.beats.size() != e.payload.size()) begin
      fail($sformatf("%s: length %0d in %0d beats, expected %0d in %0d", tag, r.length, r.beats.size(), e.length,
                     e.payload.size()));
      return;
    end
    if (r.keep_last != keep_of(e.length))
      fail($sformatf("%s: last tkeep %04h, expected %04h", tag, r.keep_last, keep_of(e.length)));
    foreach (r.beats[b]) begin
      beat_t mask;
      mask = '1;
      if (b == r.beats.size() - 1)
        for (int i = 0; i < 16; i++)
          if (!r.keep_last[i])
            mask[8 * i +: 8] = 8'h00;
      if ((r.beats[b] & mask) != (e.payload[b] & mask)) begin
        fail($sformatf("%s: beat %0d of %0d is %032h, expected %032h", tag, b, r.beats.size(), r.beats[b],
                       e.payload[b]));
        break;
      end
    end

    // The stamp counts from 0 two or three cycles after the first high edge
    // of the pin, and is taken between the header and the first beat out.
    begin
      longint low;
      longint high;
      low  = e.first_header - release_cycle - 4;
      high = r.first_valid - release_cycle;
      if (e.first_header < 0 || longint'(16'(r.timestamp - 16'(low))) > high - low)
        fail($sformatf("%s: timestamp %0d outside %0d to %0d", tag, r.timestamp, 16'(low), 16'(high)));
    end
  endfunction

  function automatic void monitor_egress();
    if (out_tvalid && out_first_valid < 0)
      out_first_valid = cycle;
    if (!(out_tvalid && out_tready))
      return;

    if (out_record == null) begin
      out_record             = new();
      out_record.error       = out_tuser[0];
      out_record.gap         = out_tuser[1];
      out_record.channel     = int'(out_tuser[3:2]);
      out_record.seq         = out_tuser[35:4];
      out_record.length      = int'(out_tuser[49:36]);
      out_record.timestamp   = out_tuser[65:50];
      out_record.first_valid = out_first_valid;
    end else if (out_tuser != {out_record.timestamp, 14'(out_record.length), out_record.seq,
                               2'(out_record.channel), out_record.gap, out_record.error})
      fail($sformatf("ch %0d seq %0d: out_tuser changed within the message", out_record.channel, out_record.seq));
    if (!out_tlast && out_tkeep != 16'hffff)
      fail($sformatf("ch %0d seq %0d: partial tkeep before tlast", out_record.channel, out_record.seq));
    out_record.beats.push_back(out_tdata);
    out_first_valid = -1;
    if (out_tlast) begin
      out_record.keep_last = out_tkeep;
      check_record(out_record);
      out_record = null;
    end else if (out_record.beats.size() > 32) begin
      fail("egress message longer than one fragment");
      out_record = null;
    end
  endfunction

  // ==========================================================================
  // Core-clock process
  // ==========================================================================

  always @(posedge clk_core) begin
    if (!rst_core_n)
      core_high_edges = 0;
    else
      core_high_edges++;
    if (rst_core_n && core_high_edges == 1)
      release_cycle = cycle;

    if (core_high_edges > 3)
      monitor_egress();
    for (int l = 0; l < LINES; l++)
      drive_line(l);
    cycle++;
  end

  // Inputs change 100 ps after the edge, clear of the gated flops that fire
  // a delta after it.
  always @(posedge clk_core) begin
    #0.1;
    for (int l = 0; l < LINES; l++) begin
      in_tvalid[l] = next_valid[l];
      in_tdata[l]  = next_data[l];
      in_tkeep[l]  = next_keep[l];
      in_tlast[l]  = next_last[l];
      in_tuser[l]  = next_user[l];
    end
  end

  // ==========================================================================
  // Waits and events
  // ==========================================================================

  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk_core);
  endtask

  function automatic bit lines_idle();
    for (int l = 0; l < LINES; l++)
      if (line_queue[l].size() > 0 || line_current[l] != null || in_tvalid[l])
        return 0;
    return 1;
  endfunction

  function automatic int pending();
    int n;
    n = 0;
    for (int ch = 0; ch < CHANNELS; ch++)
      foreach (expected[ch][i])
        if (!expected[ch][i].optional)
          n++;
    return n;
  endfunction

  // Optional messages still expected are taken as lost
  function automatic void pass_optional();
    for (int ch = 0; ch < CHANNELS; ch++)
      for (int i = expected[ch].size() - 1; i >= 0; i--)
        if (expected[ch][i].optional) begin
          passed.push_front(expected[ch][i]);
          expected[ch].delete(i);
        end
  endfunction

  task automatic wait_drained(input int limit = 20000);
    for (int n = 0; !lines_idle() || pending() > 0 || out_record != null || out_tvalid; n++) begin
      if (n == limit) begin
        for (int ch = 0; ch < CHANNELS; ch++)
          if (expected[ch].size() > 0)
            $display("  ch %0d: %0d expected, next seq %0d", ch, expected[ch].size(), expected[ch][0].seq);
        fail("the lines or egress did not drain");
        for (int ch = 0; ch < CHANNELS; ch++)
          expected[ch].delete();
        return;
      end
      @(posedge clk_core);
    end
    wait_cycles(4);
  endtask

  task automatic bring_up();
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    #(2.0 * (4.0 * RING_PERIOD_NS + 8.0 * period_ns));
    rst_ring_n = 1'b1;
    #(7.3);
    rst_core_n = 1'b1;
    for (int n = 0; !(in_tready[0] && in_tready[1]); n++) begin
      if (n == 20) begin
        fail("the lines are not ready after the reset");
        break;
      end
      @(posedge clk_core);
    end
    wait_cycles(10);
  endtask

  function automatic void begin_event();
    for (int l = 0; l < LINES; l++) begin
      stall_cycles[l].delete();
      drop_cycles[l].delete();
      first_take[l] = -1;
      last_take[l]  = -1;
    end
    late_starts = 0;
    event_offers.delete();
    watching    = 1;
  endfunction

  // Check the offers of an event against the envelope before it starts
  function automatic int event_excess(string label, bit enforce);
    int excess;
    excess = largest_excess(event_offers);
    if (enforce && excess > EXCESS_LIMIT)
      fail($sformatf("bench: %s exceeds one first copy per cycle by %0d", label, excess));
    return excess;
  endfunction

  function automatic string cycle_list(longint cycles[$], longint origin);
    string text;
    text = "";
    foreach (cycles[i])
      if (i < 12)
        text = {text, $sformatf(" %0d (t%0s%0d)", cycles[i], cycles[i] < origin ? "-" : "+",
                                cycles[i] < origin ? origin - cycles[i] : cycles[i] - origin)};
    if (cycles.size() > 12)
      text = {text, " ..."};
    return text;
  endfunction

  // Drain, then report the cycles of the event in which a line's tready was
  // low, with a beat offered (a stall) or without, relative to the event's
  // reference cycle t. The judgement is one of the JUDGE values.
  task automatic finish_event(input string label, input longint origin, input int judge);
    int stalls;
    int drops;
    wait_drained();
    watching = 0;
    stalls   = 0;
    drops    = 0;
    for (int l = 0; l < LINES; l++) begin
      string stall_text;
      string drop_text;
      stalls += stall_cycles[l].size();
      drops  += drop_cycles[l].size();
      stall_text = $sformatf("%s: line %s tready low with a beat offered in %0d cycles:%s", label, line_name(l),
                             stall_cycles[l].size(), cycle_list(stall_cycles[l], origin));
      drop_text  = $sformatf("%s: line %s tready low with no beat offered in %0d cycles:%s", label, line_name(l),
                             drop_cycles[l].size(), cycle_list(drop_cycles[l], origin));
      if (stall_cycles[l].size() > 0) begin
        if (judge == JUDGE_STALL || judge == JUDGE_NONE)
          $display("  %s", stall_text);
        else
          fail(stall_text);
      end
      if (drop_cycles[l].size() > 0) begin
        if (judge == JUDGE_ANY_DROP)
          fail(drop_text);
        else
          $display("  note: %s", drop_text);
      end
    end

    if (judge == JUDGE_STALL && stalls == 0)
      fail($sformatf("%s: no line stalled", label));
    if (judge == JUDGE_NONE && stalls == 0 && drops == 0)
      $display("  %s: tready high throughout", label);
    if (judge == JUDGE_ANY_DROP || judge == JUDGE_WAITING) begin
      stall_total += stalls;
      drop_total  += drops;
      if (stalls > 0 || (judge == JUDGE_ANY_DROP && drops > 0))
        stalled_events++;
      if (stalls == 0 && drops == 0)
        $display("  %s: tready high throughout", label);
      else if (stalls == 0 && judge == JUDGE_WAITING)
        $display("  %s: no stall", label);
    end
    if (stalls == 0 && late_starts > 0)
      fail($sformatf("bench: %s started %0d offers late with no stall", label, late_starts));
    wait_cycles(10);
  endtask

  // One message on every channel given, offered on both lines
  task automatic synchronise(input logic [CHANNELS-1:0] channels = '1);
    longint at;
    begin_event();
    at = cycle + 4;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      message m;
      if (!channels[ch])
        continue;
      m = new_message(ch, 20 + 50 * ch);
      schedule(0, m, at);
      schedule(1, m, at + ch);
      at += m.payload.size() + 4;
    end
    finish_event("synchronisation", at, JUDGE_ANY_DROP);
  endtask

  // ==========================================================================
  // Register ring
  // ==========================================================================

  // Words seen at ring_out, bit 16 set on the first word after a low cycle
  logic [16:0] ring_seen[$];
  logic        ring_out_prev = 1'b0;

  always @(posedge clk_ring) begin
    if (ring_out_valid)
      ring_seen.push_back({!ring_out_prev, ring_out_data});
    ring_out_prev = ring_out_valid;
  end

  // One frame to this node (hop 0), checked on its way back
  task automatic ring_frame(input logic [1:0] op, input logic [7:0] addr, input logic [15:0] data,
                            output logic [1:0] status, output logic [15:0] word);
    logic [15:0] words [2];
    words = '{{4'd0, op, 2'b00, addr}, data};
    ring_seen.delete();
    foreach (words[i]) begin
      @(posedge clk_ring);
      #0.1;
      ring_in_valid = 1'b1;
      ring_in_data  = words[i];
    end
    @(posedge clk_ring);
    #0.1;
    ring_in_valid = 1'b0;
    ring_in_data  = 16'($urandom);
    repeat (3) @(posedge clk_ring);
    #0.5;
    status = 2'd0;
    word   = '0;
    if (ring_seen.size() != 2 || !ring_seen[0][16] || ring_seen[1][16] ||
        ring_seen[0][15:0] != {4'hf, op, ring_seen[0][9:8], addr}) begin
      fail($sformatf("ring op %0d to %02h came back in %0d words", op, addr, ring_seen.size()));
      return;
    end
    status = ring_seen[0][9:8];
    word   = ring_seen[1][15:0];
  endtask

  // One write, repeated while it is answered busy
  task automatic reg_write(input logic [7:0] addr, input logic [15:0] data);
    logic [1:0]  status;
    logic [15:0] word;
    for (int attempt = 0; attempt < 40; attempt++) begin
      ring_frame(OP_WRITE, addr, data, status, word);
      if (status == 2'd0)
        return;
      if (word != data) begin
        fail($sformatf("ring write of %04h to %02h came back as %04h", data, addr, word));
        return;
      end
      if (status == ST_OK)
        return;
      if (status != ST_BUSY) begin
        fail($sformatf("ring write of %04h to %02h answered with status %0d", data, addr, status));
        return;
      end
    end
    fail($sformatf("ring write of %04h to %02h still busy", data, addr));
  endtask

  // A read request, then read result frames until the result is held
  task automatic reg_read(input logic [7:0] addr, output logic [15:0] data);
    logic [1:0]  status;
    logic [1:0]  op;
    data = '0;
    op   = OP_READ;
    for (int attempt = 0; attempt < 80; attempt++) begin
      ring_frame(op, addr, 16'h0000, status, data);
      if (status == 2'd0)
        return;
      if (status == ST_OK && op == OP_RESULT)
        return;
      if (status == ST_OK)
        op = OP_RESULT;
      else if (status != ST_BUSY) begin
        fail($sformatf("ring read of %02h answered with status %0d", addr, status));
        return;
      end
    end
    fail($sformatf("ring read of %02h still busy", addr));
  endtask

  // Disable and enable the channels together. They hold no message, so they
  // leave the disable unsynchronised, with next_seq kept as a floor, and
  // their next sessions start ahead of that floor.
  task automatic restart_channels(input logic [CHANNELS-1:0] channels);
    reg_write(REG_CONTROL, 16'h000f & ~16'(channels));
    wait_cycles(20);
    reg_write(REG_CONTROL, 16'h000f);
    wait_cycles(20);
    for (int ch = 0; ch < CHANNELS; ch++)
      if (channels[ch])
        feed[ch] += SESSION_LEAP;
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // Line A offers one-beat messages on channels 0 to 3 in turn and loses
  // message M of channel 0 in cycle t, which line B offers in cycle t+D.
  task automatic run_single_loss();
    foreach (feed[ch])
      feed[ch] = 32'hffffffc0 + 32'd5 * ch;
    bring_up();
    synchronise();
    $display("case single_loss, D from 1 to 12");
    for (int delay = 1; delay <= 12; delay++) begin
      longint origin;
      longint t;
      string  label;
      begin_event();
      origin = cycle + 8;
      t      = origin + CHANNELS * (8 + delay % 4);
      for (longint at = origin; at < t + 40; at++) begin
        message m;
        m = one_beat(int'(at - origin) % CHANNELS);
        if (at == t)
          schedule(1, m, t + delay);
        else
          schedule(0, m, at);
      end
      label = $sformatf("single loss, D = %0d, t = %0d", delay, t);
      void'(event_excess(label, 1));
      finish_event(label, t, JUDGE_ANY_DROP);
    end
  endtask

  // Line A offers one-beat messages without a loss, while line B adds k
  // first copies in consecutive cycles from cycle t. The copies are either of
  // messages that line A sends 8 cycles later, or of messages that line A
  // skips. Line A stops 40 cycles after the copies, so that the excess
  // drains before the next event.
  task automatic run_extra_copies();
    foreach (feed[ch])
      feed[ch] = 32'd70000 * (ch + 1);
    bring_up();
    synchronise();
    for (int skipped = 0; skipped < 2; skipped++) begin
      $display("case extra_copies, copies of messages that line A %0s", skipped ? "skips" : "sends later");
      for (int k = 1; k <= 4; k++) begin
        message all[$];
        longint origin;
        longint t;
        int     first;
        string  label;
        begin_event();
        origin = cycle + 8;
        t      = origin + 20 + k;
        first  = int'(t - origin) + (skipped ? 0 : COPY_LEAD);
        for (int i = 0; i < int'(t - origin) + 40 + k; i++)
          all.push_back(one_beat(i % CHANNELS));
        for (int j = 0; j < k; j++)
          schedule(1, all[first + j], t + j);
        for (int i = 0, at = 0; i < all.size(); i++)
          if (!skipped || i < first || i >= first + k) begin
            schedule(0, all[i], origin + at);
            at++;
          end
        label = $sformatf("extra copies, k = %0d, t = %0d", k, t);
        void'(event_excess(label, 1));
        finish_event(label, t, JUDGE_ANY_DROP);
      end
    end
  endtask

  // Both lines offer distinct one-beat first copies in n consecutive cycles
  // from cycle t. In mixes 0 to 3 both lines then go quiet, and the lines
  // alternate in sequence order (0), line A carries channels 0 and 1 and
  // line B channels 2 and 3 (1), line B carries the older half (2), or
  // line A runs alone for 24 cycles before (3). In mix 4 line A goes on
  // alone for 24 cycles after the burst. In mix 5 line A runs alone, loses
  // n messages in a row from cycle t-6, or from cycle t-n for a burst of
  // more than 6, and goes on, and line B offers the lost messages from
  // cycle t.
  localparam int MIXES = 6;

  task automatic burst(input int n, input int mix, input int judge);
    message all[$];
    longint origin;
    longint t;
    int     excess;
    string  label;
    begin_event();
    origin = cycle + 8;
    t      = origin + (mix == 3 ? 24 : mix == 5 ? 18 + (n > 6 ? n : 6) : 0);
    if (mix == 5) begin
      for (int i = 0; i < 48 + n; i++)
        all.push_back(one_beat(i % CHANNELS));
      for (int i = 0; i < 48 + n; i++)
        if (i < 18 || i >= 18 + n)
          schedule(0, all[i], origin + i);
      for (int i = 0; i < n; i++)
        schedule(1, all[18 + i], t + i);
    end else begin
      for (longint at = origin; at < t; at++)
        schedule(0, one_beat(int'(at - origin) % CHANNELS), at);
      for (int i = 0; i < 2 * n; i++)
        all.push_back(one_beat(mix == 1 ? (i % 2 == 0 ? i / 2 % 2 : 2 + i / 2 % 2) : (i + mix) % CHANNELS));
      for (int i = 0; i < n; i++)
        if (mix == 2) begin
          schedule(1, all[i], t + i);
          schedule(0, all[n + i], t + i);
        end else begin
          schedule(0, all[2 * i], t + i);
          schedule(1, all[2 * i + 1], t + i);
        end
      if (mix == 4)
        for (int i = 0; i < 24; i++)
          schedule(0, one_beat((2 * n + mix + i) % CHANNELS), t + n + i);
    end
    label  = $sformatf("burst of %0d, mix %0d, t = %0d", n, mix, t);
    excess = event_excess(label, judge == JUDGE_ANY_DROP || judge == JUDGE_WAITING);
    if (excess != n)
      fail($sformatf("bench: %s counted an excess of %0d", label, excess));
    finish_event(label, t, judge);
  endtask

  task automatic run_both_burst();
    foreach (feed[ch])
      feed[ch] = 32'h7fffffe0 + 32'd3 * ch;
    bring_up();
    synchronise();
    $display("case both_burst, bursts of 3 and 4 cycles");
    for (int n = 3; n <= 4; n++)
      for (int mix = 0; mix < MIXES; mix++)
        burst(n, mix, JUDGE_ANY_DROP);
  endtask

  // Outside the envelope. A stall is due in a burst of STALL_BURST cycles
  // while line A goes on, and in a burst of LONG_BURST cycles, in which both
  // lines stall and run at half rate or better. This shows that the counts
  // of the other runs see a stall.
  task automatic run_five_burst();
    longint origin;
    string  label;
    foreach (feed[ch])
      feed[ch] = 32'd900 * ch;
    bring_up();
    synchronise();
    $display("case five_burst, bursts of %0d cycles", STALL_BURST);
    for (int mix = 0; mix < MIXES; mix++)
      burst(STALL_BURST, mix, mix >= 4 ? JUDGE_STALL : JUDGE_NONE);

    $display("case five_burst, burst of %0d cycles", LONG_BURST);
    begin_event();
    origin = cycle + 8;
    for (int i = 0; i < LONG_BURST; i++)
      for (int l = 0; l < LINES; l++)
        schedule(l, one_beat((2 * i + l) % CHANNELS), origin + i);
    label = $sformatf("burst of %0d, t = %0d", LONG_BURST, origin);
    if (event_excess(label, 0) != LONG_BURST)
      fail($sformatf("bench: %s counted another excess", label));
    finish_event(label, origin, JUDGE_STALL);
    for (int l = 0; l < LINES; l++) begin
      $display("  line %s took its %0d beats in %0d cycles", line_name(l), LONG_BURST,
               last_take[l] - first_take[l] + 1);
      if (stall_cycles[l].size() == 0)
        fail($sformatf("%s: line %s did not stall", label, line_name(l)));
      if (first_take[l] < 0 || last_take[l] - first_take[l] + 1 > 2 * LONG_BURST)
        fail($sformatf("%s: line %s ran below half rate", label, line_name(l)));
    end
  endtask

  // The restarted channels start new sessions on line A from cycle t, while
  // the other channels stay synchronised. Line A sends one-beat messages on
  // every channel in turn from the lowest restarted one, loses n of them in
  // a row from message 'first' on and goes straight on. Line B offers the
  // lost messages from cycle t+first+delay.
  task automatic session_loss(input logic [CHANNELS-1:0] channels, input int first, input int n,
                              input int delay);
    message all[$];
    longint origin;
    int     start;
    string  label;
    restart_channels(channels);
    begin_event();
    origin = cycle + 8;
    for (start = 0; start < CHANNELS - 1 && !channels[start]; start++);
    for (int i = 0; i < first + SESSION_TAIL; i++)
      all.push_back(one_beat((start + i) % CHANNELS));
    for (int i = 0, at = 0; i < all.size(); i++)
      if (i < first || i >= first + n) begin
        schedule(0, all[i], origin + at);
        at++;
      end
    for (int i = 0; i < n; i++)
      schedule(1, all[first + i], origin + first + delay + i);
    label = $sformatf("sessions %04b start, %0d lost from message %0d, filled from t+%0d, t = %0d", channels, n,
                      first, first + delay, origin);
    void'(event_excess(label, 1));
    finish_event(label, origin, JUDGE_ANY_DROP);
  endtask

  // A burst of 4 losses that line B fills at once or up to 3 cycles later,
  // 0 to 7 messages after the session start
  task automatic run_session_burst();
    foreach (feed[ch])
      feed[ch] = 32'hfffff000 + 32'd40 * ch;
    bring_up();
    synchronise();
    $display("case session_burst, 4 losses after a session start");
    for (int first = 1; first <= 8; first++)
      for (int delay = 0; delay <= 3; delay++)
        session_loss(4'b1 << SESSION_CHANNEL, first, 4, delay);
  endtask

  // Line A loses the 3 messages after the session start and goes on with the
  // channel's next message, and line B fills them 0 to 3 cycles later
  task automatic run_session_skip();
    foreach (feed[ch])
      feed[ch] = 32'd5000 * (ch + 1);
    bring_up();
    synchronise();
    $display("case session_skip, 3 losses right after a session start");
    for (int delay = 0; delay <= 3; delay++)
      session_loss(4'b1 << SESSION_CHANNEL, 1, 3, delay);
  endtask

  // A core reset leaves every channel unsynchronised. Line A sends one-beat
  // messages on channels 0 to 3 in turn from cycle t, loses n of them in a
  // row from message 'first' on and goes straight on, and line B sends every
  // message 'lag' cycles after its place in the turn.
  task automatic reset_loss(input int lag, input int first, input int n);
    message all[$];
    longint origin;
    string  label;
    bring_up();
    begin_event();
    origin = cycle + 8;
    for (int i = 0; i < first + SESSION_TAIL; i++)
      all.push_back(one_beat(i % CHANNELS));
    for (int i = 0, at = 0; i < all.size(); i++)
      if (i < first || i >= first + n) begin
        schedule(0, all[i], origin + at);
        at++;
      end
    foreach (all[i])
      schedule(1, all[i], origin + lag + i);
    label = $sformatf("after reset, line B lags %0d, %0d lost from message %0d, t = %0d", lag, n, first, origin);
    void'(event_excess(label, 1));
    finish_event(label, origin, JUDGE_ANY_DROP);
  endtask

  // A burst of 4 losses 4 to 16 messages after the reset, with line B 1 to
  // 8 cycles behind
  task automatic run_reset_sessions();
    int lags [4] = '{1, 2, 4, 8};
    foreach (feed[ch])
      feed[ch] = 32'd777 * (ch + 1);
    $display("case reset_sessions, 4 losses after a core reset");
    foreach (lags[j])
      for (int first = 4; first <= 16; first += 4)
        reset_loss(lags[j], first, 4);
  endtask

  // All four channels restart at once and their sessions start back to
  // back. A burst of 4 losses follows 2 to 12 messages later, and line B
  // fills it at once or up to 3 cycles later. In a burst from message 2,
  // line B brings the first messages of two sessions 0 to 3 cycles after
  // line A's next message of their channels.
  task automatic run_restart_sessions();
    foreach (feed[ch])
      feed[ch] = 32'd3333 * (ch + 1);
    bring_up();
    synchronise();
    $display("case restart_sessions, 4 losses after four session starts");
    for (int first = 2; first <= 12; first += 2)
      for (int delay = 0; delay <= 3; delay++)
        session_loss(4'b1111, first, 4, delay);
  endtask

  // Late counters of both lines
  task automatic read_late(output logic [15:0] count [LINES]);
    for (int l = 0; l < LINES; l++)
      reg_read(REG_LATE + 8'(4 * l), count[l]);
  endtask

  task automatic check_late(input string label, input logic [15:0] first [LINES], input int due [LINES]);
    logic [15:0] last [LINES];
    read_late(last);
    for (int l = 0; l < LINES; l++)
      if (16'(last[l] - first[l]) != 16'(due[l]))
        fail($sformatf("%s: late counter of line %s rose by %0d, expected %0d", label, line_name(l),
                       16'(last[l] - first[l]), due[l]));
  endtask

  // Taken off the scoreboard, so that its arrival fails the run
  function automatic void expect_lost(message m);
    foreach (expected[m.channel][i])
      if (expected[m.channel][i] == m) begin
        expected[m.channel].delete(i);
        return;
      end
    fail($sformatf("bench: ch %0d seq %0d is not expected", m.channel, m.seq));
  endfunction

  // A new session of LOWER_TAIL messages on the channel. The leading line
  // loses its first 'below' messages and sends the rest up to the top of
  // the window from cycle t, and the other line sends the whole session
  // from cycle t+1, so its first message meets the leading line's second
  // header at the merge. A stale copy, when given, goes ahead of it on the
  // other line and shifts it by a cycle.
  localparam int WINDOW     = 16;
  localparam int LOWER_TAIL = 24;

  task automatic lower_copy(input int leader, input int channel, input int below, input message stale = null);
    message         all[$];
    logic [15:0]    late_before [LINES];
    int             late_due [LINES];
    longint         origin;
    longint         at;
    string          label;
    read_late(late_before);
    begin_event();
    origin = cycle + 8;
    for (int i = 0; i < LOWER_TAIL; i++)
      all.push_back(one_beat(channel));
    for (int i = below; i < WINDOW; i++)
      schedule(leader, all[i], origin + i - below);
    at = origin + 1;
    if (stale != null) begin
      schedule(1 - leader, stale, at);
      at++;
    end
    foreach (all[i])
      schedule(1 - leader, all[i], at + i);
    label = $sformatf("ch %0d seq %0d, line %s sends seq %0d first%0s, t = %0d", channel, all[0].seq,
                      line_name(leader), all[below].seq,
                      stale == null ? "" : $sformatf(", stale seq %0d at t+1", stale.seq), origin);
    void'(event_excess(label, 1));
    finish_event(label, origin, JUDGE_ANY_DROP);
    late_due[leader]     = 0;
    late_due[1 - leader] = stale == null ? 0 : 1;
    check_late(label, late_before, late_due);
  endtask

  // A new session on the channel, on one line only. The line sends N+1 in
  // cycle t, N in cycle t+1 and the rest of the session after it. The other
  // line sends a message of the other channel in cycle t+1, or stays idle
  // for a negative channel. Against that message N loses the merge and is
  // late a cycle later, so it is never sent. Alone it is issued and sent.
  task automatic same_line_lower(input int line, input int channel, input int other);
    message         all[$];
    logic [15:0]    late_before [LINES];
    int             late_due [LINES];
    longint         origin;
    string          label;
    read_late(late_before);
    begin_event();
    origin = cycle + 8;
    for (int i = 0; i < 12; i++)
      all.push_back(one_beat(channel));
    schedule(line, all[1], origin);
    schedule(line, all[0], origin + 1);
    for (int i = 2; i < all.size(); i++)
      schedule(line, all[i], origin + i);
    if (other >= 0) begin
      schedule(1 - line, one_beat(other), origin + 1);
      expect_lost(all[0]);
    end
    label = $sformatf("ch %0d seq %0d after %0d on line %s, %0s, t = %0d", channel, all[0].seq, all[1].seq,
                      line_name(line), other >= 0 ? $sformatf("ch %0d on line %s", other, line_name(1 - line)) :
                      $sformatf("line %s idle", line_name(1 - line)), origin);
    void'(event_excess(label, 1));
    finish_event(label, origin, JUDGE_ANY_DROP);
    late_due[line]     = other >= 0 ? 1 : 0;
    late_due[1 - line] = 0;
    check_late(label, late_before, late_due);
  endtask

  // Headers 1 to 15 below a session's first header, a cycle after it
  task automatic run_lower_sync();
    message last;
    foreach (feed[ch])
      feed[ch] = 32'd6000 * (ch + 1);
    bring_up();
    $display("case lower_sync, first message of a session lost after a core reset");
    lower_copy(0, 0, 1);
    lower_copy(0, 1, 15);
    lower_copy(1, 2, 1);

    $display("case lower_sync, first message of a session lost after a restart");
    restart_channels(4'b0001);
    lower_copy(0, 0, 1);
    restart_channels(4'b0110);
    lower_copy(1, 1, 4);
    lower_copy(0, 2, 15);

    $display("case lower_sync, first message of a session lost across the wrap");
    feed[0] = 32'hffffffff;
    feed[1] = 32'h00000000;
    feed[2] = 32'hfffffff3;
    bring_up();
    lower_copy(0, 0, 1);
    lower_copy(1, 1, 1);
    lower_copy(0, 2, 15);

    // The session starts at the floor F, the channel's next_seq at the
    // restart, and the stale copy F-1 was sent before the restart.
    $display("case lower_sync, new session at the floor after a restart");
    synchronise();
    begin_event();
    last = one_beat(3);
    schedule(0, last, cycle + 4);
    schedule(1, last, cycle + 6);
    finish_event("last message before the restart", cycle + 4, JUDGE_ANY_DROP);
    restart_channels(4'b1000);
    feed[3] -= SESSION_LEAP;
    lower_copy(0, 3, 0, last);

    $display("case lower_sync, lower header on the synchronising line after a core reset");
    bring_up();
    same_line_lower(0, 0, 1);
    same_line_lower(1, 2, -1);
    same_line_lower(1, 3, 0);

    $display("case lower_sync, lower header on the synchronising line after a restart");
    restart_channels(4'b0101);
    same_line_lower(0, 0, -1);
    same_line_lower(1, 2, 1);
    restart_channels(4'b1010);
    same_line_lower(0, 1, 3);
  endtask

  // A new session of channel 1 starts with S+1 on the leading line in cycle
  // t, while the other line offers N, channel 2's next message, in cycle t
  // and S in cycle t+1 or t+2. Both lost S and N on the leading line. N
  // loses the merge register to S+1 whenever the leading line goes first,
  // and S waits behind it. Options:
  //   prefix   the other line sends channel 3's next message in t-1, lost
  //            on the leading line, so the leading line goes first in t
  //   copy_at  the leading line also sends N, in t+1 or t+2 (0 for none)
  //   first_at cycle of S after t
  //   follow   the leading line goes on with S+2 to S+5
  // Half of the sessions, by the parity of the options, start after a core
  // reset and the others after a restart of channel 1.
  localparam int BEHIND_CHANNEL = 1;
  localparam int RIVAL_CHANNEL  = 2;
  localparam int PREFIX_CHANNEL = 3;
  localparam int FOLLOW_COUNT   = 4;

  task automatic first_behind(input int number, input int leader, input bit prefix, input int copy_at,
                              input int first_at, input bit follow, output bit failed);
    message      first;
    message      next;
    message      rival;
    message      further[$];
    logic [15:0] late_before [LINES];
    int          late_due [LINES];
    int          errors_before;
    int          other;
    bit          via_reset;
    longint      t;
    string       label;

    // unsynchronised channel 1
    via_reset = leader[0] ^ prefix ^ (copy_at == 1) ^ (first_at == 2) ^ follow;
    if (via_reset) begin
      bring_up();
      synchronise(~(CHANNELS'(1) << BEHIND_CHANNEL));
    end else
      restart_channels(CHANNELS'(1) << BEHIND_CHANNEL);
    read_late(late_before);
    errors_before = errors;

    // offers
    begin_event();
    other = 1 - leader;
    t     = cycle + 10;
    if (prefix)
      schedule(other, one_beat(PREFIX_CHANNEL), t - 1);
    first = one_beat(BEHIND_CHANNEL);
    next  = one_beat(BEHIND_CHANNEL);
    rival = one_beat(RIVAL_CHANNEL);
    if (follow)
      repeat (FOLLOW_COUNT)
        further.push_back(one_beat(BEHIND_CHANNEL));
    schedule(leader, next, t);
    schedule(other, rival, t);
    schedule(other, first, t + first_at);
    for (longint at = t + 1; further.size() > 0 || at <= t + copy_at; at++)
      if (at == t + copy_at)
        schedule(leader, rival, at);
      else if (further.size() > 0)
        schedule(leader, further.pop_front(), at);

    label = $sformatf("case %0d, line %s leads%0s, N%0s, S at t+%0d%0s, after a %0s, t = %0d", number,
                      line_name(leader), prefix ? $sformatf(", ch %0d at t-1", PREFIX_CHANNEL) : "",
                      copy_at == 0 ? " lost" : $sformatf(" again at t+%0d", copy_at), first_at,
                      follow ? $sformatf(", S+2 to S+%0d follow", FOLLOW_COUNT + 1) : "",
                      via_reset ? "core reset" : "restart", t);
    void'(event_excess(label, 1));
    finish_event(label, t, JUDGE_ANY_DROP);
    late_due = '{0, 0};
    check_late(label, late_before, late_due);
    failed = errors > errors_before;
    if (failed)
      $display("  case %0d fails", number);
  endtask

  task automatic run_first_behind();
    int    number;
    int    failures;
    string failed_list;
    foreach (feed[ch])
      feed[ch] = 32'd8000 * (ch + 1);
    bring_up();
    synchronise();
    $display("case first_behind, a session's first message behind the other line's head");
    number      = 0;
    failures    = 0;
    failed_list = "";
    for (int leader = 0; leader < LINES; leader++)
      for (int prefix = 0; prefix < 2; prefix++)
        for (int copy_at = 0; copy_at <= 2; copy_at++)
          for (int first_at = 1; first_at <= 2; first_at++)
            for (int follow = 0; follow < 2; follow++) begin
              bit failed;
              first_behind(number, leader, prefix, copy_at, first_at, follow, failed);
              if (failed) begin
                failures++;
                failed_list = {failed_list, $sformatf(" %0d", number)};
              end
              number++;
            end
    $display("  %0d of %0d cases fail:%0s", failures, number, failed_list);
  endtask

  // Channel 1 resynchronises to N+39, held by both lines in one cycle, and
  // line A loses four messages soon after, which line B fills. In cycle 0
  // to 23 line A sends channels 2, 3 and 0 in turn, and line B is idle. In
  // cycle 24 both lines offer N+39. From cycle 25 line A sends channels 2,
  // 3, 0 and 1 in turn, loses 4 messages in a row after 'place' of them and
  // goes straight on. Line B sends the 4 lost messages from their cycle on
  // line A plus 'delay'. The sweep takes place and delay from 0 to 6 each.
  localparam int RESYNC_LEAD   = 24;
  localparam int RESYNC_JUMP   = 39;
  localparam int RESYNC_TAIL   = 40;
  localparam int RESYNC_LOSSES = 4;
  localparam int RESYNC_SWEEP  = 7;

  task automatic resync_burst(input int place, input int delay, output bit failed);
    int     lead_channels [3] = '{2, 3, 0};
    message ahead;
    message after[$];
    longint origin;
    longint at;
    int     errors_before;
    string  label;
    errors_before = errors;
    begin_event();
    origin = cycle + 8;
    for (int i = 0; i < RESYNC_LEAD; i++)
      schedule(0, one_beat(lead_channels[i % 3]), origin + i);

    // the ahead header on both lines
    expect_gap(1, RESYNC_JUMP);
    ahead = one_beat(1);
    for (int l = 0; l < LINES; l++)
      schedule(l, ahead, origin + RESYNC_LEAD);

    // losses after the resynchronisation
    for (int i = 0; i < RESYNC_TAIL; i++)
      after.push_back(one_beat((2 + i) % CHANNELS));
    at = origin + RESYNC_LEAD + 1;
    foreach (after[i])
      if (i < place || i >= place + RESYNC_LOSSES) begin
        schedule(0, after[i], at);
        at++;
      end
    for (int i = 0; i < RESYNC_LOSSES; i++)
      schedule(1, after[place + i], origin + RESYNC_LEAD + 1 + place + delay + i);

    label = $sformatf("ch 1 resynchronises to seq %0d, %0d lost after %0d more, filled %0d cycles later, t = %0d",
                      ahead.seq, RESYNC_LOSSES, place, delay, origin);
    void'(event_excess(label, 1));
    finish_event(label, origin, JUDGE_ANY_DROP);
    failed = errors > errors_before;
  endtask

  task automatic run_resync_burst();
    int    failures;
    string failed_list;
    foreach (feed[ch])
      feed[ch] = 32'd9000 * (ch + 1);
    bring_up();
    synchronise();
    $display("case resync_burst, 4 losses after a resynchronisation held by both lines");
    failures    = 0;
    failed_list = "";
    for (int place = 0; place < RESYNC_SWEEP; place++)
      for (int delay = 0; delay < RESYNC_SWEEP; delay++) begin
        bit failed;
        resync_burst(place, delay, failed);
        if (failed) begin
          failures++;
          failed_list = {failed_list, $sformatf(" %0d/%0d", place, delay)};
        end
      end
    $display("  %0d of %0d inputs fail (place/delay):%0s", failures, RESYNC_SWEEP * RESYNC_SWEEP, failed_list);
  endtask

  // Channel 0 sends F-3 to F-1 on both lines and restarts, which keeps the
  // floor F, and line A starts a new session at F+1 in cycle t. Line B
  // offers a stale copy of F-1 in cycle t+stale, behind a message of
  // channel 1 offered in t+rival when rival is 0 or more. Line A's next
  // message of the session follows in t+next. The stale copy reaches the
  // merge 1 to 3 cycles after the synchronisation, where a lower header
  // would synchronise the channel again, and must be dropped as late
  // against the floor. Line B then sends the whole session.
  localparam int FLOOR_CHANNEL = 0;
  localparam int FLOOR_RIVAL   = 1;
  localparam int FLOOR_BEFORE  = 3;
  localparam int FLOOR_SESSION = 4;

  task automatic stale_below_floor(input int stale_at, input int rival_at, input int next_at, output bit failed);
    message      earlier[$];
    message      session[$];
    message      stale;
    logic [15:0] late_before [LINES];
    int          late_due [LINES];
    int          errors_before;
    longint      t;
    string       label;
    errors_before = errors;

    // last messages before the restart
    begin_event();
    t = cycle + 4;
    repeat (FLOOR_BEFORE)
      earlier.push_back(one_beat(FLOOR_CHANNEL));
    foreach (earlier[i]) begin
      schedule(0, earlier[i], t + i);
      schedule(1, earlier[i], t + i + 2);
    end
    finish_event("last messages before the restart", t, JUDGE_ANY_DROP);
    stale = earlier[FLOOR_BEFORE - 1];

    // The restart keeps floor F, and the session skips it.
    restart_channels(CHANNELS'(1) << FLOOR_CHANNEL);
    feed[FLOOR_CHANNEL] -= SESSION_LEAP - 1;
    read_late(late_before);

    // offers
    begin_event();
    t = cycle + 10;
    repeat (FLOOR_SESSION)
      session.push_back(one_beat(FLOOR_CHANNEL));
    schedule(0, session[0], t);
    for (int i = 1; i < FLOOR_SESSION; i++)
      schedule(0, session[i], t + next_at + i - 1);
    if (rival_at >= 0)
      schedule(1, one_beat(FLOOR_RIVAL), t + rival_at);
    schedule(1, stale, t + stale_at);
    foreach (session[i])
      schedule(1, session[i], t + 4 + i);

    label = $sformatf("floor %0d, seq %0d on line A at t, next at t+%0d, stale seq %0d on line B at t+%0d%0s, t = %0d",
                      session[0].seq - 1, session[0].seq, next_at, stale.seq, stale_at,
                      rival_at < 0 ? "" : $sformatf(" behind ch %0d at t+%0d", FLOOR_RIVAL, rival_at), t);
    void'(event_excess(label, 1));
    finish_event(label, t, JUDGE_ANY_DROP);
    late_due = '{0, 1};
    check_late(label, late_before, late_due);
    failed = errors > errors_before;
    if (failed)
      $display("  %s fails", label);
  endtask

  task automatic run_lower_floor();
    int next_cycles [2] = '{1, 4};
    int cases;
    int failures;
    foreach (feed[ch])
      feed[ch] = 32'd9 + 32'd2000 * ch;
    bring_up();
    synchronise();
    $display("case lower_floor, stale copy below the floor after a restart, 1 to 3 cycles after the session start");
    cases    = 0;
    failures = 0;
    for (int stale_at = 1; stale_at <= 3; stale_at++)
      for (int rival_at = -1; rival_at < stale_at; rival_at++)
        foreach (next_cycles[n]) begin
          bit failed;
          stale_below_floor(stale_at, rival_at, next_cycles[n], failed);
          cases++;
          if (failed)
            failures++;
        end
    $display("  %0d of %0d cases fail", failures, cases);
  endtask

  // Channel 1 is synchronised and channel 0 is not. Line A offers S, S+1
  // and S+2 of channel 0 from cycle t, and line B offers channel 1's next
  // message in t, then S-15 to S+2 of channel 0. S synchronises channel 0,
  // channel 1's message goes next, and S-15 follows as a lower header two
  // cycles after the synchronisation. A disable of channel 1, written over
  // the ring from a ring edge 'offset' cycles before t, drops channel 1's
  // message instead. The sweep puts the disable before, in and after the
  // cycle after the synchronisation. Where it drops channel 1's message in
  // that cycle, line A's S+1 is issued first and S-15 to S-1 are late, so
  // they are optional, and they must then all be lost.
  localparam int BETWEEN_BELOW = 15;
  localparam int BETWEEN_AFTER = 3;
  localparam int BETWEEN_FIRST = 22;
  localparam int BETWEEN_LAST  = 30;

  task automatic lower_between(input int offset, output string outcome, output bit short);
    message all[$];
    message rival;
    longint t;
    int     errors_before;
    int     lost;
    string  label;
    errors_before = errors;

    // synchronised channel 1 only
    bring_up();
    synchronise(~CHANNELS'(1));
    begin_event();
    @(posedge clk_ring);
    t = offset < 0 ? cycle + 10 : cycle + offset;

    // offers
    repeat (BETWEEN_BELOW + BETWEEN_AFTER)
      all.push_back(one_beat(0));
    rival = one_beat(1);
    for (int i = 0; i < BETWEEN_AFTER; i++)
      schedule(0, all[BETWEEN_BELOW + i], t + i);
    schedule(1, rival, t);
    foreach (all[i]) begin
      schedule(1, all[i], t + 1 + i);
      if (offset >= 0 && i < BETWEEN_BELOW)
        all[i].optional = 1;
    end
    rival.optional = offset >= 0;
    passed.delete();

    label = $sformatf("ch 0 seq %0d on line A, ch 1 then seq %0d on line B, %0s, t = %0d",
                      all[BETWEEN_BELOW].seq, all[0].seq,
                      offset < 0 ? "no disable" : $sformatf("ch 1 disabled from t-%0d", offset), t);
    void'(event_excess(label, 1));
    if (offset >= 0)
      reg_write(REG_CONTROL, 16'h000f & ~16'h0002);
    finish_event(label, t, JUDGE_ANY_DROP);
    pass_optional();

    // Either all of S-15 to S-1 leave, or none and channel 1's message with them.
    lost = 0;
    foreach (passed[i])
      if (passed[i].channel == 0)
        lost++;
    short = lost > 0;
    outcome = $sformatf("ch 1 %0s, ch 0 from seq %0d", passed.size() > lost ? "lost" : "sent",
                        short ? all[BETWEEN_BELOW].seq : all[0].seq);
    if (lost != 0 && lost != BETWEEN_BELOW)
      fail($sformatf("%s: %0d of seq %0d to %0d lost", label, lost, all[0].seq, all[BETWEEN_BELOW - 1].seq));
    if (short && passed.size() == lost)
      fail($sformatf("%s: seq %0d to %0d lost, though ch 1 was sent", label, all[0].seq,
                     all[BETWEEN_BELOW - 1].seq));
    if (errors > errors_before)
      $display("  %s fails", label);
    else
      $display("  %s: %s", label, outcome);
  endtask

  task automatic run_lower_between();
    string outcome;
    bit    short;
    int    shorts;
    foreach (feed[ch])
      feed[ch] = 32'd85 + 32'd4000 * ch;
    $display("case lower_between, lower header two cycles after a synchronisation, disable of the channel between");
    lower_between(-1, outcome, short);
    if (short)
      fail("lower header lost without a disable");
    shorts = 0;
    for (int offset = BETWEEN_FIRST; offset <= BETWEEN_LAST; offset++) begin
      lower_between(offset, outcome, short);
      shorts += short;
    end
    $display("  %0d of %0d disables fall in the cycle after the synchronisation", shorts,
             BETWEEN_LAST - BETWEEN_FIRST + 1);
    if (shorts == 0)
      fail("no disable of the sweep fell in the cycle after the synchronisation");
  endtask

  // A new session of the channel after a core reset. Line 'leader' offers N
  // in cycle t, and the other line offers L, lower_depth below N, in cycle
  // t+lower_at. M, under_depth below N and 1 to 15 below L, follows on line
  // 'under_line' under_at cycles after L. L is a lower header and syncs the
  // channel again, but it is no first sync, so M is late and is never taken
  // as a lower header of L. The other line sends L+1 to N-1 from t+6.
  localparam int UNDER_FEED    = 6;
  localparam int UNDER_TIMEOUT = 2;

  task automatic below_lower(input int channel, input int leader, input int lower_at, input int under_line,
                             input int under_at, input int lower_depth, input int under_depth, output bit failed);
    message      all[$];
    logic [15:0] late_before [LINES];
    int          late_due [LINES];
    int          lower;
    int          other;
    int          errors_before;
    longint      t;
    string       label;
    errors_before = errors;

    // A timeout of 2 ticks, 257 to 512 cycles, drains a session that a
    // fault starts at M long before the watchdog, and still lies far above
    // the skew of these offers.
    bring_up();
    reg_write(REG_TIMEOUT, 16'(UNDER_TIMEOUT));
    read_late(late_before);

    // M to N, of which M and L to N are offered
    for (int i = 0; i <= under_depth; i++)
      all.push_back(one_beat(channel));
    lower = under_depth - lower_depth;
    for (int i = 0; i < lower; i++)
      expect_lost(all[i]);

    // offers
    begin_event();
    other = 1 - leader;
    t     = cycle + 10;
    schedule(leader, all[under_depth], t);
    schedule(other, all[lower], t + lower_at);
    schedule(under_line, all[0], t + lower_at + under_at);
    for (int i = lower + 1; i < under_depth; i++)
      schedule(other, all[i], t + UNDER_FEED + i - lower - 1);

    label = $sformatf("ch %0d, N = %0d on line %s at t, L = N-%0d on %s at t+%0d, M = N-%0d on %s at t+%0d, t = %0d",
                      channel, all[under_depth].seq, line_name(leader), lower_depth, line_name(other), lower_at,
                      under_depth, line_name(under_line), lower_at + under_at, t);
    void'(event_excess(label, 1));
    finish_event(label, t, JUDGE_ANY_DROP);
    late_due             = '{0, 0};
    late_due[under_line] = 1;
    check_late(label, late_before, late_due);
    failed = errors > errors_before;
    if (failed)
      $display("  %s fails", label);
  endtask

  task automatic run_lower_below_lower();
    int cases;
    int failures;
    int number;
    bit failed;
    foreach (feed[ch])
      feed[ch] = 32'd700 + 32'd5000 * ch;
    $display("case lower_below_lower, a late header 1 to 15 below a lower header");
    cases    = 0;
    failures = 0;

    // M on the leading line a cycle after L, which comes two cycles after N
    for (int leader = 0; leader < LINES; leader++) begin
      below_lower(1, leader, 2, leader, 1, 9, 21, failed);
      cases++;
      failures += failed;
    end

    // 792 first, 780 a cycle later on the other line, and 772 on the
    // leading line two cycles after 780
    for (int leader = LINES - 1; leader >= 0; leader--) begin
      feed[2] = 32'd772;
      below_lower(2, leader, 1, leader, 2, 12, 20, failed);
      cases++;
      failures += failed;
    end

    // Every form, with M from N-16 to N-30 and L spread over the depths
    // that keep M within 15 below it. M comes 1 to 3 cycles after L on the
    // leading line, or a cycle after L on L's line.
    $display("case lower_below_lower, every form");
    number = 0;
    for (int leader = 0; leader < LINES; leader++)
      for (int lower_at = 1; lower_at <= 2; lower_at++)
        for (int form = 0; form < 4; form++) begin
          int under_line;
          int under_at;
          int under_depth;
          int lower_depth;
          under_line  = form < 3 ? leader : 1 - leader;
          under_at    = form < 3 ? form + 1 : 1;
          under_depth = 16 + number % 15;
          lower_depth = under_depth - 15 + (number * 7) % (31 - under_depth);
          below_lower(number % CHANNELS, leader, lower_at, under_line, under_at, lower_depth, under_depth, failed);
          number++;
          cases++;
          failures += failed;
        end
    $display("  %0d of %0d cases fail", failures, cases);
  endtask

  // Estimated cycle by which each message has left egress. A message lands
  // 6 cycles after the last beat of its first copy, and not before the older
  // messages of its channel, and egress sends one beat per cycle in landing
  // order.
  function automatic void estimate_egress(message all[$], longint first_at[$], output longint done[$]);
    longint ready[$];
    int     order[$];
    longint channel_ready [CHANNELS];
    longint free_at;
    done.delete();
    foreach (channel_ready[ch])
      channel_ready[ch] = 0;
    foreach (all[i]) begin
      longint r;
      int     k;
      r = first_at[i] + all[i].payload.size() + 6;
      if (r < channel_ready[all[i].channel])
        r = channel_ready[all[i].channel];
      channel_ready[all[i].channel] = r;
      ready.push_back(r);
      done.push_back(0);
      for (k = order.size(); k > 0 && ready[order[k - 1]] > r; k--);
      order.insert(k, i);
    end
    free_at = 0;
    foreach (order[k]) begin
      int i;
      i       = order[k];
      free_at = (ready[i] > free_at ? ready[i] : free_at) + all[i].payload.size();
      done[i] = free_at;
    end
  endfunction

  // Both bounds of the envelope for one segment of the lossy feed. Channels
  // take turns, so the message WINDOW_REACH back on its channel lies
  // WINDOW_REACH * CHANNELS back in the segment.
  function automatic bit segment_inside(message all[$], longint at[$], bit lost[$], int skew);
    offer   trial[$];
    longint first_at[$];
    longint done[$];
    foreach (all[i]) begin
      offer o;
      o       = new();
      o.owner = all[i];
      o.at    = lost[i] ? at[i] + skew : at[i];
      trial.push_back(o);
      first_at.push_back(o.at);
    end
    if (largest_excess(trial) > EXCESS_LIMIT)
      return 0;
    estimate_egress(all, first_at, done);
    for (int i = WINDOW_REACH * CHANNELS; i < all.size(); i++)
      if (done[i - WINDOW_REACH * CHANNELS] + 2 > first_at[i])
        return 0;
    return 1;
  endfunction

  // One segment of the A/B feed. The leading line sends the segment back to
  // back and loses 5% of it, and the other line sends all of it 'skew'
  // cycles later. In a placed segment most messages come in runs of
  // one-beat messages, and three losses in four are placed so that the fill
  // meets such a run on the leading line. A plain segment has lengths of 1
  // to 512 bytes and losses anywhere.
  task automatic lossy_segment(input int segment, input bit placed, input int skew, input int target,
                               inout int lost_total, inout int message_total, inout int refused_total);
    message all[$];
    longint at[$];
    bit     short[$];
    bit     lost[$];
    longint origin;
    int     leader;
    int     beats;
    int     channel;
    int     goal;
    int     losses;
    int     excess;
    string  label;
    begin_event();
    origin  = cycle + 8;
    leader  = segment % 2;
    beats   = 0;
    channel = 0;

    // messages
    while (beats < target) begin
      bit run;
      int group;
      run   = placed && $urandom_range(1, 0);
      group = run ? $urandom_range(40, FILL_RUN) : placed ? $urandom_range(3, 1) : 1;
      repeat (group) begin
        message m;
        m = run ? one_beat(channel) : new_message(channel, $urandom_range(512, placed ? 17 : 1));
        channel = (channel + 1) % CHANNELS;
        all.push_back(m);
        at.push_back(origin + beats);
        short.push_back(run);
        lost.push_back(0);
        beats += m.payload.size();
      end
    end

    // losses
    goal   = (all.size() * LOSS_PERCENT + 50) / 100;
    losses = 0;
    for (int attempt = 0; losses < goal && attempt < 200 * goal; attempt++) begin
      int index;
      index = $urandom_range(all.size() - 1, 0);
      if (lost[index])
        continue;
      if (placed && losses < (3 * goal + 3) / 4) begin
        int fill;
        bit meets;
        fill  = -1;
        meets = 0;
        foreach (at[i])
          if (at[i] == at[index] + skew)
            fill = i;
        if (fill >= 0 && fill + FILL_RUN <= all.size()) begin
          meets = 1;
          for (int i = fill; i < fill + FILL_RUN; i++)
            meets &= short[i];
        end
        if (!meets)
          continue;
      end
      lost[index] = 1;
      if (!segment_inside(all, at, lost, skew)) begin
        lost[index] = 0;
        refused_total++;
        continue;
      end
      losses++;
    end
    lost_total    += losses;
    message_total += all.size();

    foreach (all[i]) begin
      if (!lost[i])
        schedule(leader, all[i], at[i]);
      schedule(1 - leader, all[i], at[i] + skew);
    end
    label  = $sformatf("segment %0d, %0s, line %s leads by %0d, %0d of %0d lost", segment,
                       placed ? "placed" : "plain", line_name(leader), skew, losses, all.size());
    if (!segment_inside(all, at, lost, skew))
      fail($sformatf("bench: %s lies outside the envelope", label));
    excess = event_excess(label, 1);
    label  = $sformatf("%s, excess %0d, t = %0d", label, excess, origin);
    finish_event(label, origin, JUDGE_WAITING);
  endtask

  task automatic run_lossy_feed();
    int     skews [PLACED_SEGMENTS];
    int     lost_total    = 0;
    int     message_total = 0;
    int     refused_total = 0;
    longint start;
    foreach (skews[s])
      skews[s] = 2 * s;
    skews.shuffle();
    foreach (feed[ch])
      feed[ch] = 32'd123456 * (ch + 1);
    bring_up();
    synchronise();
    start = cycle;
    $display("case lossy_feed, %0d placed segments of %0d beats and %0d plain ones of %0d", PLACED_SEGMENTS,
             PLACED_BEATS, PLAIN_SEGMENTS, PLAIN_BEATS);
    for (int segment = 0; segment < PLACED_SEGMENTS + PLAIN_SEGMENTS; segment++)
      if (segment < PLACED_SEGMENTS)
        lossy_segment(segment, 1, skews[segment], PLACED_BEATS, lost_total, message_total, refused_total);
      else
        lossy_segment(segment, 0, $urandom_range(30, 0), PLAIN_BEATS, lost_total, message_total, refused_total);
    $display("  %0d of %0d messages lost on the leading line in %0d cycles, %0d losses refused outside the envelope",
             lost_total, message_total, cycle - start, refused_total);
  endtask

  // ==========================================================================
  // Top
  // ==========================================================================

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "single_loss";
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("run %s, clk_core %0.3f ns, clk_ring %0.3f ns", test_name, period_ns, RING_PERIOD_NS);

    case (test_name)
      "single_loss":       run_single_loss();
      "extra_copies":      run_extra_copies();
      "both_burst":        run_both_burst();
      "lossy_feed":        run_lossy_feed();
      "five_burst":        run_five_burst();
      "session_burst":     run_session_burst();
      "session_skip":      run_session_skip();
      "reset_sessions":    run_reset_sessions();
      "restart_sessions":  run_restart_sessions();
      "lower_sync":        run_lower_sync();
      "first_behind":      run_first_behind();
      "resync_burst":      run_resync_burst();
      "lower_floor":       run_lower_floor();
      "lower_between":     run_lower_between();
      "lower_below_lower": run_lower_below_lower();
      default:             fail($sformatf("unknown test %s", test_name));
    endcase

    wait_drained();
    if (pending() > 0)
      fail($sformatf("%0d messages never left egress", pending()));
    $display("%0d cycles, %0d messages and %0d gap records checked at egress", cycle, egress_messages, egress_gaps);
    $display("tready low with a beat offered in %0d cycles, and with none in %0d, in %0d failed events", stall_total,
             drop_total, stalled_events);
    if (errors > 0) begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end else if (egress_messages == 0)
      $display("BENCH FAIL");
    else
      $display("BENCH PASS");
    $finish;
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  initial begin
    #(100_000.0);
    fail("watchdog: the run did not finish within 100 us");
    for (int l = 0; l < LINES; l++)
      $display("  line %s: %0d offers queued, tvalid %0d tready %0d", line_name(l), line_queue[l].size(),
               in_tvalid[l], in_tready[l]);
    $display("  egress: tvalid %0d, %0d messages expected", out_tvalid, pending());
    $display("BENCH FAIL");
    $finish;
  end

endmodule
