// ============================================================================
// rsm_gating_tb.sv    Idle, clock gating and reset cases of the reassembler
// ============================================================================

module rsm_gating_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int LINES          = 2;
  localparam int CHANNELS       = 4;
  localparam int WINDOW         = 16;
  localparam int FRAGMENT_BEATS = 32;

  // The ring period is 0.14% long, so that the phase between the clocks
  // sweeps a whole core cycle every 75 ring cycles.
  localparam real RING_PERIOD_NS = 10.014;
  localparam real RING_OFFSET_NS = 3.217;

  localparam int LONG_IDLE      = 5000;
  localparam int LATENCY_LIMIT  = 12;
  localparam int AGER_TIMEOUT   = 8;
  localparam int AGER_TICK      = 64;

  localparam logic [1:0] OP_WRITE  = 2'd1;
  localparam logic [1:0] OP_READ   = 2'd2;
  localparam logic [1:0] OP_RESULT = 2'd3;

  localparam logic [1:0] ST_OK     = 2'd1;
  localparam logic [1:0] ST_BUSY   = 2'd2;
  localparam logic [1:0] ST_RESET  = 2'd3;

  localparam logic [7:0] REG_CONTROL = 8'h00;
  localparam logic [7:0] REG_TIMEOUT = 8'h01;
  localparam logic [7:0] REG_TICK    = 8'h02;
  localparam logic [7:0] REG_STATUS  = 8'h03;
  localparam logic [7:0] REG_LINE    = 8'h10;
  localparam logic [7:0] REG_SENT    = 8'h18;
  localparam logic [7:0] REG_GAPS    = 8'h1c;
  localparam logic [7:0] REG_NO_SLOT = 8'h20;

  localparam int READY_ON     = 0;
  localparam int READY_OFF    = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_TOGGLE = 3;

  typedef logic [127:0] beat_t;

  // ==========================================================================
  // Messages and fragments
  // ==========================================================================

  class message;
    int          channel;
    logic [31:0] seq;
    int          length;
    beat_t       payload[$];
    bit          gap;
    logic [31:0] missing;
    bit          timed;
    longint      first_header = -1;
    longint      last_beat    = -1;
    longint      start  [LINES] = '{-1, -1};
    longint      finish [LINES] = '{-1, -1};
  endclass

  class fragment;
    message      owner;
    int          index;
    int          count;
    beat_t       beats[$];
    bit          raw;
    logic [56:0] raw_header;
    int          idle_before;
    int          after_line = -1;

    function fragment clone();
      fragment twin;
      twin            = new();
      twin.owner      = owner;
      twin.index      = index;
      twin.count      = count;
      twin.beats      = beats;
      twin.raw        = raw;
      twin.raw_header = raw_header;
      return twin;
    endfunction

    function logic [56:0] header();
      if (raw)
        return raw_header;
      return {14'(owner.length), 5'(count), 4'(index), owner.seq, 2'(owner.channel)};
    endfunction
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
    longint      done;
  endclass

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real    period_ns  = 1.111;
  logic   clk_core   = 1'b0;
  logic   clk_ring   = 1'b0;
  logic   rst_core_n = 1'b0;
  logic   rst_ring_n = 1'b0;
  longint cycle;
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
  logic         out_tready = 1'b0;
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

  int           errors;

  // line drivers
  fragment      line_queue   [LINES][$];
  fragment      line_current [LINES];
  int           line_beat    [LINES];
  int           line_idle    [LINES];
  bit           line_flush   [LINES];

  logic         next_valid [LINES];
  logic [127:0] next_data  [LINES];
  logic [15:0]  next_keep  [LINES];
  logic         next_last  [LINES];
  logic [56:0]  next_user  [LINES];
  logic         next_ready = 1'b0;

  // egress sink and scoreboard
  int           ready_mode = READY_ON;
  int           ready_pct  = 50;
  message       expected [CHANNELS][$];
  logic [31:0]  feed     [CHANNELS];
  egress_record out_record;
  longint       out_first_valid = -1;
  logic         prev_valid;
  logic         prev_ready;
  logic [127:0] prev_data;
  logic [15:0]  prev_keep;
  logic         prev_last;
  logic [65:0]  prev_user;
  longint       egress_messages;
  longint       egress_gaps;
  egress_record egress_log[$];

  // checks switched on by the runs
  bit           quiet_watch;
  bit           ready_watch;
  int           latency_worst;
  int           latency_count;

  // resets
  int           core_low_edges;
  int           core_high_edges;
  longint       release_cycle;
  bit           reset_seen;
  int           ring_low_edges;
  int           ring_high_edges;
  bit           ring_reset_seen;

  // ring
  logic [31:0]  ring_frames[$];
  logic [15:0]  ring_word0;
  bit           ring_half;
  bit           ring_expect_loss;

  initial
    for (int l = 0; l < LINES; l++) begin
      next_valid[l] = 1'b0;
      next_data[l]  = '0;
      next_keep[l]  = '0;
      next_last[l]  = 1'b0;
      next_user[l]  = '0;
    end

  function automatic void fail(string text);
    errors++;
    $display("ERROR cycle %0d (%0t): %s", cycle, $realtime, text);
    if (errors >= 20) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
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

  function automatic message new_message(int channel, int length);
    message m;
    m         = new();
    m.channel = channel;
    m.seq     = feed[channel];
    m.length  = length;
    feed[channel]++;
    repeat ((length + 15) / 16)
      m.payload.push_back(random_beat());
    return m;
  endfunction

  function automatic void split(message m, output fragment parts[$]);
    int count;
    parts.delete();
    count = (m.length + 511) / 512;
    for (int i = 0; i < count; i++) begin
      fragment f;
      f       = new();
      f.owner = m;
      f.index = i;
      f.count = count;
      for (int b = FRAGMENT_BEATS * i; b < FRAGMENT_BEATS * (i + 1) && b < m.payload.size(); b++)
        f.beats.push_back(m.payload[b]);
      parts.push_back(f);
    end
  endfunction

  // Queue the fragments of a message on the lines of the mask (bit 0 line A),
  // leaving out fragment 'skip'
  function automatic void send(message m, logic [1:0] lines, int idle_a = 0, int idle_b = 0, int skip = -1,
                               int after_line = -1);
    fragment parts[$];
    bit      first [LINES];
    split(m, parts);
    first = '{1, 1};
    foreach (parts[i]) begin
      if (i == skip)
        continue;
      for (int l = 0; l < LINES; l++)
        if (lines[l]) begin
          fragment f;
          f = parts[i].clone();
          if (first[l]) begin
            f.idle_before = l == 0 ? idle_a : idle_b;
            f.after_line  = after_line;
            first[l]      = 0;
          end
          line_queue[l].push_back(f);
        end
    end
  endfunction

  function automatic void expect_message(message m);
    expected[m.channel].push_back(m);
  endfunction

  function automatic void expect_gap(int channel, logic [31:0] seq, logic [31:0] missing);
    message m;
    m         = new();
    m.channel = channel;
    m.seq     = seq;
    m.gap     = 1;
    m.missing = missing;
    expected[channel].push_back(m);
  endfunction

  // New message, sent and expected once at egress
  function automatic message deliver(int channel, int length, logic [1:0] lines, int idle_a = 0, int idle_b = 0,
                                     int after_line = -1);
    message m;
    m = new_message(channel, length);
    send(m, lines, idle_a, idle_b, -1, after_line);
    expect_message(m);
    return m;
  endfunction

  function automatic fragment malformed_fragment();
    fragment f;
    f            = new();
    f.raw        = 1;
    f.raw_header = {$urandom, $urandom};
    f.raw_header[42:38] = 5'd0;
    f.beats.push_back(random_beat());
    return f;
  endfunction

  // ==========================================================================
  // Core-clock drivers
  // ==========================================================================

  function automatic void drive_idle(int l);
    next_valid[l] = 1'b0;
    next_data[l]  = random_beat();
    next_user[l]  = {$urandom, $urandom};
    next_keep[l]  = 16'($urandom);
    next_last[l]  = 1'($urandom);
  endfunction

  function automatic void note_beat(int l);
    fragment f;
    f = line_current[l];
    if (f.raw)
      return;
    if (line_beat[l] == 0 && (f.owner.first_header < 0 || cycle < f.owner.first_header))
      f.owner.first_header = cycle;
    if (line_beat[l] == 0 && f.owner.start[l] < 0)
      f.owner.start[l] = cycle;
    if (line_beat[l] == f.beats.size() - 1)
      f.owner.finish[l] = cycle;
    if (line_beat[l] == f.beats.size() - 1 && f.count == 1 &&
        (f.owner.last_beat < 0 || cycle < f.owner.last_beat))
      f.owner.last_beat = cycle;
  endfunction

  function automatic bit may_start(int l);
    fragment f;
    int      r;
    f = line_queue[l][0];
    r = f.after_line < 0 ? l : f.after_line;
    if (r != l && (line_queue[r].size() > 0 || line_current[r] != null))
      return 0;
    // a line handled earlier in this edge has already counted the edge
    return line_idle[r] - (r < l ? 1 : 0) >= f.idle_before;
  endfunction

  function automatic void drive_line(int l);
    fragment f;
    if (in_tvalid[l] && in_tready[l] && line_current[l] != null) begin
      note_beat(l);
      line_beat[l]++;
      if (line_beat[l] == line_current[l].beats.size())
        line_current[l] = null;
    end

    if (line_flush[l]) begin
      line_queue[l].delete();
      line_current[l] = null;
      line_flush[l]   = 0;
    end

    if (line_current[l] == null) begin
      bit start;
      start = 0;
      if (line_queue[l].size() > 0)
        start = may_start(l);
      if (!start) begin
        if (line_idle[l] < 1000000)
          line_idle[l]++;
        drive_idle(l);
        return;
      end
      line_current[l] = line_queue[l].pop_front();
      line_beat[l]    = 0;
      line_idle[l]    = 0;
    end

    f = line_current[l];
    next_valid[l] = 1'b1;
    next_data[l]  = f.beats[line_beat[l]];
    next_last[l]  = line_beat[l] == f.beats.size() - 1;
    next_keep[l]  = 16'hffff;
    if (line_beat[l] == f.beats.size() - 1 && !f.raw)
      next_keep[l] = keep_of(f.owner.length);
    next_user[l]  = line_beat[l] == 0 ? f.header() : {$urandom, $urandom};
  endfunction

  function automatic void drive_sink();
    case (ready_mode)
      READY_ON:     next_ready = 1'b1;
      READY_OFF:    next_ready = 1'b0;
      READY_TOGGLE: next_ready = !next_ready;
      default:      next_ready = ($urandom % 100) < ready_pct;
    endcase
  endfunction

  // ==========================================================================
  // Egress scoreboard
  // ==========================================================================

  function automatic void check_record(egress_record r);
    message e;
    string  tag;
    tag = $sformatf("egress ch %0d seq %0d", r.channel, r.seq);
    if (r.gap)
      tag = {tag, " gap"};
    egress_log.push_back(r);
    if (expected[r.channel].size() == 0) begin
      fail($sformatf("%s: nothing expected on the channel", tag));
      return;
    end
    e = expected[r.channel].pop_front();
    if (r.seq != e.seq || r.gap != e.gap) begin
      fail($sformatf("%s: expected %0s seq %0d", tag, e.gap ? "a gap record" : "a message", e.seq));
      return;
    end
    if (r.error)
      fail($sformatf("%s: error flag set", tag));

    if (e.gap) begin
      egress_gaps++;
      if (r.beats.size() != 1 || r.beats[0][31:0] != e.missing || r.beats[0][127:32] != '0 ||
          r.keep_last != 16'h000f || r.length != 0 || r.timestamp != 0)
        fail($sformatf("%s: %0d beats, count %0d, tkeep %04h, length %0d, timestamp %0d, expected count %0d",
                       tag, r.beats.size(), r.beats[0][31:0], r.keep_last, r.length, r.timestamp, e.missing));
      return;
    end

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

    if (e.timed) begin
      int latency;
      latency = int'(r.first_valid - e.last_beat);
      latency_count++;
      if (latency > latency_worst)
        latency_worst = latency;
      if (latency > LATENCY_LIMIT)
        fail($sformatf("%s: latency %0d cycles from the last beat to out_tvalid, limit %0d", tag, latency,
                       LATENCY_LIMIT));
    end
  endfunction

  function automatic bit core_in_reset();
    return !rst_core_n || core_high_edges <= 3;
  endfunction

  function automatic void monitor_egress();
    if (core_in_reset()) begin
      out_record      = null;
      out_first_valid = -1;
      prev_valid      = 1'b0;
      return;
    end

    if (prev_valid && !prev_ready) begin
      if (!out_tvalid)
        fail("out_tvalid fell without a transfer");
      else if (out_tdata != prev_data || out_tkeep != prev_keep || out_tlast != prev_last ||
               out_tuser != prev_user)
        fail("egress beat changed while out_tready was low");
    end
    prev_valid = out_tvalid;
    prev_ready = out_tready;
    prev_data  = out_tdata;
    prev_keep  = out_tkeep;
    prev_last  = out_tlast;
    prev_user  = out_tuser;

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
      out_record.done      = cycle;
      check_record(out_record);
      out_record = null;
    end else if (out_record.beats.size() > 512) begin
      fail("egress message longer than 8192 bytes");
      out_record = null;
    end
  endfunction

  // ==========================================================================
  // Core-clock monitors
  // ==========================================================================

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      core_high_edges++;
      core_low_edges = 0;
    end

    // Two synchroniser edges, the reset edge of the port register and the
    // sampling edge: the ports are judged from the fifth edge with the pin
    // low. After the pin rises the core stays in reset for two or three
    // edges, and the lines stay not ready for one more cycle.
    if (reset_seen && ((!rst_core_n && core_low_edges >= 5) || (rst_core_n && core_high_edges <= 3))) begin
      if (in_tready[0] || in_tready[1])
        fail("a line is ready while the core is in reset");
      if (!rst_core_n && out_tvalid)
        fail("out_tvalid is high while the core is in reset");
    end
    if (reset_seen && rst_core_n && core_high_edges > 3 && core_high_edges <= 5 && out_tvalid)
      fail("out_tvalid is high after a core reset with no message");
    if (rst_core_n && core_high_edges == 1) begin
      release_cycle = cycle;
      reset_seen    = 1;
    end
    if (rst_core_n && core_high_edges == 6 && (!in_tready[0] || !in_tready[1]))
      fail("a line is not ready five cycles after the core reset");

    if (quiet_watch) begin
      if (out_tvalid)
        fail("out_tvalid is high in an idle window");
      if (!in_tready[0] || !in_tready[1])
        fail("a line is not ready in an idle window");
    end
    for (int l = 0; l < LINES; l++)
      if (ready_watch && !in_tready[l])
        fail($sformatf("line %0d tready fell while landing at line rate", l));

    monitor_egress();
    for (int l = 0; l < LINES; l++)
      drive_line(l);
    drive_sink();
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
    out_tready = next_ready;
  end

  // ==========================================================================
  // Ring controller
  // ==========================================================================

  always @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      ring_low_edges++;
      ring_high_edges = 0;
    end else begin
      ring_high_edges++;
      ring_low_edges = 0;
    end
    // Judged as the core ports are, from the fifth edge with the pin low
    if (ring_reset_seen && ring_out_valid && ((!rst_ring_n && ring_low_edges >= 5) ||
                                              (rst_ring_n && ring_high_edges <= 2)))
      fail("ring_out_valid is high while the ring is in reset");
    if (rst_ring_n && ring_high_edges == 1)
      ring_reset_seen = 1;

    if (ring_out_valid) begin
      if (!ring_half) begin
        ring_word0 = ring_out_data;
        ring_half  = 1;
      end else begin
        ring_frames.push_back({ring_word0, ring_out_data});
        ring_half = 0;
      end
    end else begin
      if (ring_half && rst_ring_n && !ring_expect_loss)
        fail("ring frame of one word");
      ring_half = 0;
    end
  end

  // Every ring access is made by this one process, so that the frame
  // sequence is built once and not at each call.
  localparam int RING_FRAME  = 0;
  localparam int RING_ACCESS = 1;
  localparam int RING_WRITE  = 2;
  localparam int RING_READ   = 3;

  bit          ring_go;
  int          ring_kind;
  logic [15:0] ring_request [2];
  bit          ring_returned;
  logic [31:0] ring_answer;

  task automatic send_frame(input logic [15:0] word0, input logic [15:0] word1);
    ring_frames.delete();
    @(posedge clk_ring);
    #0.1;
    ring_in_valid = 1'b1;
    ring_in_data  = word0;
    @(posedge clk_ring);
    #0.1;
    ring_in_data  = word1;
    @(posedge clk_ring);
    #0.1;
    ring_in_valid = 1'b0;
    ring_in_data  = 16'($urandom);
    ring_returned = 0;
    ring_answer   = '0;
    repeat (4) begin
      @(posedge clk_ring);
      #0.5;
      if (ring_frames.size() > 0) begin
        ring_returned = 1;
        ring_answer   = ring_frames.pop_front();
        break;
      end
    end
  endtask

  // One frame to this node (hop 0), checked on its way back
  task automatic send_access(input logic [1:0] op, input logic [7:0] addr, input logic [15:0] data);
    send_frame({4'd0, op, 2'b00, addr}, data);
    if (!ring_returned) begin
      if (!ring_expect_loss)
        fail($sformatf("ring frame op %0d addr %02h was lost", op, addr));
      return;
    end
    if (ring_answer[31:28] != 4'hf || ring_answer[27:26] != op || ring_answer[23:16] != addr)
      fail($sformatf("ring frame op %0d addr %02h came back as %08h", op, addr, ring_answer));
    if (ring_answer[25:24] == 2'd0)
      fail($sformatf("ring frame op %0d addr %02h came back unanswered", op, addr));
    if ((op != OP_RESULT || ring_answer[25:24] != ST_OK) && ring_answer[15:0] != data)
      fail($sformatf("ring frame op %0d addr %02h came back with data %04h", op, addr, ring_answer[15:0]));
  endtask

  // Repeat a frame while the node answers busy
  task automatic send_until_done(input logic [1:0] op, input logic [7:0] addr, input logic [15:0] data);
    for (int attempt = 0; attempt < 40; attempt++) begin
      send_access(op, addr, data);
      if (ring_answer[25:24] != ST_BUSY)
        return;
    end
  endtask

  initial
    forever begin
      logic [7:0]  addr;
      logic [15:0] data;
      wait (ring_go);
      addr = ring_request[0][7:0];
      data = ring_request[1];
      case (ring_kind)
        RING_FRAME:
          send_frame(ring_request[0], ring_request[1]);
        RING_ACCESS:
          send_access(ring_request[0][11:10], addr, data);
        RING_WRITE: begin
          send_until_done(OP_WRITE, addr, data);
          if (ring_answer[25:24] != ST_OK)
            fail($sformatf("ring write of %04h to %02h answered with status %0d", data, addr, ring_answer[25:24]));
        end
        default: begin
          send_until_done(OP_READ, addr, 16'h0000);
          if (ring_answer[25:24] != ST_OK)
            fail($sformatf("ring read of %02h answered with status %0d", addr, ring_answer[25:24]));
          else begin
            send_until_done(OP_RESULT, addr, 16'h0000);
            if (ring_answer[25:24] != ST_OK)
              fail($sformatf("ring read result of %02h answered with status %0d", addr, ring_answer[25:24]));
          end
        end
      endcase
      ring_go = 0;
    end

  task automatic ring_call(input int kind, input logic [15:0] word0, input logic [15:0] word1);
    ring_kind       = kind;
    ring_request[0] = word0;
    ring_request[1] = word1;
    ring_go         = 1;
    wait (!ring_go);
  endtask

  task automatic ring_frame(input logic [15:0] word0, input logic [15:0] word1, output bit returned,
                            output logic [31:0] frame);
    ring_call(RING_FRAME, word0, word1);
    returned = ring_returned;
    frame    = ring_answer;
  endtask

  task automatic ring_access(input logic [1:0] op, input logic [7:0] addr, input logic [15:0] data,
                             output bit returned, output logic [1:0] status, output logic [15:0] word1);
    ring_call(RING_ACCESS, {4'd0, op, 2'b00, addr}, data);
    returned = ring_returned;
    status   = ring_answer[25:24];
    word1    = ring_answer[15:0];
  endtask

  task automatic reg_write(input logic [7:0] addr, input logic [15:0] data);
    ring_call(RING_WRITE, {8'h00, addr}, data);
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [15:0] data);
    ring_call(RING_READ, {8'h00, addr}, 16'h0000);
    data = ring_answer[15:0];
  endtask

  task automatic reg_check(input logic [7:0] addr, input logic [15:0] expected_value, input string what);
    logic [15:0] value;
    reg_read(addr, value);
    if (value != expected_value)
      fail($sformatf("%s: register %02h reads %04h, expected %04h", what, addr, value, expected_value));
  endtask

  task automatic configure(input int timeout, input int tick);
    reg_write(REG_TIMEOUT, 16'(timeout));
    reg_write(REG_TICK, 16'(tick));
    reg_check(REG_TIMEOUT, 16'(timeout), "timeout");
    reg_check(REG_TICK, 16'(tick), "tick");
  endtask

  // ==========================================================================
  // Waits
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
      n += expected[ch].size();
    return n;
  endfunction

  task automatic wait_lines_idle(input int limit = 100000);
    for (int n = 0; !lines_idle(); n++) begin
      if (n == limit) begin
        fail("the lines did not finish sending");
        return;
      end
      @(posedge clk_core);
    end
  endtask

  task automatic wait_drained(input int limit = 60000);
    wait_lines_idle();
    for (int n = 0; pending() > 0 || out_record != null || out_tvalid; n++) begin
      if (n == limit) begin
        for (int ch = 0; ch < CHANNELS; ch++)
          if (expected[ch].size() > 0)
            $display("  ch %0d: %0d expected, next seq %0d", ch, expected[ch].size(), expected[ch][0].seq);
        fail("egress did not drain");
        for (int ch = 0; ch < CHANNELS; ch++)
          expected[ch].delete();
        return;
      end
      @(posedge clk_core);
    end
    wait_cycles(4);
  endtask

  // Idle window in which every port must rest
  task automatic idle_window(input int n);
    wait_drained();
    quiet_watch = 1;
    wait_cycles(n);
    quiet_watch = 0;
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  function automatic real min_reset_ns();
    return 4.0 * RING_PERIOD_NS + 8.0 * period_ns;
  endfunction

  task automatic bring_up();
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    for (int l = 0; l < LINES; l++)
      line_flush[l] = 1;
    #(2.0 * min_reset_ns());
    rst_ring_n = 1'b1;
    #(7.3);
    rst_core_n = 1'b1;
    wait_core_ready("power-up reset");
  endtask

  // The node may answer status 3 up to four ring cycles after the pin rises
  task automatic wait_core_ready(input string what);
    bit          returned;
    logic [1:0]  status;
    logic [15:0] value;
    wait (rst_core_n);
    repeat (5) @(posedge clk_ring);
    ring_access(OP_READ, REG_CONTROL, 16'h0000, returned, status, value);
    if (status != ST_OK)
      fail($sformatf("%s: ring read request answered with status %0d five ring cycles after the reset", what,
                     status));
    for (int attempt = 0; attempt < 10; attempt++) begin
      ring_access(OP_RESULT, REG_CONTROL, 16'h0000, returned, status, value);
      if (status != ST_BUSY)
        break;
    end
  endtask

  // Core reset of the specification's minimum length. The pin falls 0.3 ns
  // before a ring edge, so the fifth ring edge after the fall lies in the
  // reset, more than four ring cycles after the fall, and an access taken
  // there must be refused.
  task automatic core_reset_minimum();
    bit          returned;
    logic [1:0]  status;
    logic [15:0] value;
    if (pending() > 0 || !lines_idle())
      fail("core reset applied with traffic in flight");
    @(posedge clk_ring);
    #(RING_PERIOD_NS - 0.3);
    fork
      begin
        rst_core_n = 1'b0;
        #(min_reset_ns());
        rst_core_n = 1'b1;
      end
      begin
        repeat (3) @(posedge clk_ring);
        ring_access(OP_READ, REG_CONTROL, 16'h0000, returned, status, value);
        if (status != ST_RESET)
          fail($sformatf("ring read during the core reset answered with status %0d", status));
      end
    join
    out_record = null;
    wait_core_ready("core reset");
  endtask

  // Ring reset of the minimum length, with a write to TIMEOUT sent into it
  // that must be lost
  task automatic ring_reset_minimum();
    bit          returned;
    logic [1:0]  status;
    logic [15:0] value;
    logic [31:0] frame;
    @(posedge clk_ring);
    #(RING_PERIOD_NS - 0.3);
    ring_expect_loss = 1;
    fork
      begin
        rst_ring_n = 1'b0;
        #(min_reset_ns());
        rst_ring_n = 1'b1;
      end
      begin
        repeat (3) @(posedge clk_ring);
        ring_frame({4'd0, OP_WRITE, 2'b00, REG_TIMEOUT}, 16'd7, returned, frame);
        if (returned)
          fail($sformatf("ring frame sent during the ring reset came back as %08h", frame));
      end
      for (int i = 0; i < 60; i++) begin
        @(posedge clk_core);
        if (!in_tready[0] || !in_tready[1] || out_tvalid)
          fail("a core port changed during the ring reset");
      end
    join
    repeat (3) @(posedge clk_ring);
    ring_expect_loss = 0;
  endtask

  // ==========================================================================
  // Shared checks
  // ==========================================================================

  // Fill every payload slot with egress stopped, offer one fragment more,
  // which must be dropped for want of a slot, then drain.
  task automatic check_free_slots(input string tag);
    logic [15:0] slots_before;
    logic [15:0] slots_after;
    message      last;
    fragment     parts[$];
    $display("  %s: all 128 payload slots free", tag);
    wait_drained();
    configure(255, 256);
    reg_read(REG_NO_SLOT, slots_before);
    ready_mode = READY_OFF;
    for (int ch = 0; ch < CHANNELS; ch++)
      for (int j = 0; j < WINDOW; j++)
        if (ch == CHANNELS - 1 && j == WINDOW - 1) begin
          last = new_message(ch, 1040);
          expect_message(last);
          split(last, parts);
          line_queue[1].push_back(parts[0]);
          line_queue[1].push_back(parts[1]);
        end else
          void'(deliver(ch, 528, ch < 2 ? 2'b01 : 2'b10));
    wait_lines_idle();
    wait_cycles(40);
    line_queue[1].push_back(parts[2].clone());
    wait_lines_idle();
    wait_cycles(40);
    reg_read(REG_NO_SLOT, slots_after);
    if (slots_after != slots_before + 16'd1)
      fail($sformatf("%s: no-slot counter went from %0d to %0d with one fragment more than the slots", tag,
                     slots_before, slots_after));
    ready_mode = READY_ON;
    wait_cycles(300);
    line_queue[0].push_back(parts[2].clone());
    wait_drained();
    configure(64, 256);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // First message on each line after a long idle, with every gate closed
  task automatic run_idle_first();
    int lengths [4] = '{9, 200, 512, 1300};
    bring_up();
    foreach (feed[ch])
      feed[ch] = 32'd100 * ch;
    $display("case idle_first single-beat, multi-beat and multi-fragment messages after %0d idle cycles",
             LONG_IDLE);
    for (int l = 0; l < LINES; l++)
      foreach (lengths[i]) begin
        message m;
        idle_window(LONG_IDLE);
        m = deliver(i % CHANNELS, lengths[i] - l, l == 0 ? 2'b01 : 2'b10);
        m.timed = lengths[i] <= 512;
        wait_drained();
      end

    // n fragments ahead move the free list, so the lone beat after the idle
    // lands in another bank each time.
    $display("case idle_first lone beat after an idle at each bank");
    for (int n = 1; n < 16; n++) begin
      message m;
      void'(deliver(n % CHANNELS, 512 * n - 3 * n, n % 2 == 0 ? 2'b01 : 2'b10));
      idle_window(200);
      m = deliver((n + 1) % CHANNELS, 1 + n, n % 2 == 0 ? 2'b10 : 2'b01);
      m.timed = 1;
      wait_drained();
    end
    if (latency_count != 2 * 3 + 15)
      fail($sformatf("latency measured on %0d messages", latency_count));
  endtask

  // Landings while egress has stopped reading
  task automatic run_stalled_landing();
    int a_lengths [8] = '{1, 16, 17, 200, 512, 513, 1300, 40};
    int b_lengths [8] = '{5, 100, 600, 1024, 33, 2000, 48, 700};
    int c_lengths [6] = '{64, 300, 1100, 1, 90, 520};
    bring_up();
    foreach (feed[ch])
      feed[ch] = 32'd7000 + ch;

    $display("case stalled_landing both lines land with out_tready low for 3000 cycles");
    idle_window(LONG_IDLE);
    ready_mode = READY_OFF;
    foreach (a_lengths[i])
      void'(deliver(0, a_lengths[i], 2'b01));
    foreach (b_lengths[i])
      void'(deliver(1, b_lengths[i], 2'b10));
    foreach (c_lengths[i])
      void'(deliver(2, c_lengths[i], 2'b11, 0, i == 0 ? 7 : 0));
    wait_lines_idle();
    wait_cycles(3000);
    ready_mode = READY_ON;
    wait_drained();

    $display("case stalled_landing egress stops in mid-message while both lines land");
    idle_window(500);
    void'(deliver(3, 8192, 2'b01));
    wait (out_tvalid && out_tready);
    ready_mode = READY_OFF;
    foreach (b_lengths[i])
      void'(deliver(1, b_lengths[i], 2'b10));
    foreach (a_lengths[i])
      void'(deliver(0, a_lengths[i], 2'b01));
    foreach (c_lengths[i])
      void'(deliver(2, c_lengths[i], 2'b11, 3, 0));
    wait_lines_idle();
    wait_cycles(2500);
    ready_mode = READY_ON;
    wait_drained();

    $display("case stalled_landing out_tready low for 25 cycles in 30 while both lines land");
    idle_window(500);
    ready_mode = READY_RANDOM;
    ready_pct  = 17;
    for (int i = 0; i < 12; i++) begin
      void'(deliver(i % 2, 16 + 97 * i, i % 2 == 0 ? 2'b01 : 2'b10));
      void'(deliver(3, 600 - 40 * i, 2'b11, 0, i == 0 ? 11 : 0));
    end
    wait_drained();
    ready_mode = READY_ON;
  endtask

  // Egress drains a backlog while both lines land at line rate
  task automatic run_backlog_landing();
    bring_up();
    foreach (feed[ch])
      feed[ch] = 32'hfffffff0 + ch;

    $display("case backlog_landing 64-byte backlog drains while both lines land 8192-byte messages");
    ready_mode = READY_OFF;
    for (int i = 0; i < WINDOW - 1; i++) begin
      void'(deliver(2, 64, 2'b11));
      void'(deliver(3, 64, 2'b11));
    end
    wait_lines_idle();
    wait_cycles(30);
    for (int i = 0; i < 2; i++) begin
      void'(deliver(0, 8192, 2'b01));
      void'(deliver(1, 8192, 2'b10));
    end
    wait_cycles(1);
    ready_mode  = READY_ON;
    ready_watch = 1;
    wait_lines_idle();
    ready_watch = 0;
    wait_drained();

    $display("case backlog_landing mixed backlog drains while both lines land multi-fragment messages");
    ready_mode = READY_OFF;
    for (int i = 0; i < WINDOW - 1; i++) begin
      void'(deliver(2, 16 * (1 + (7 * i) % 40), 2'b11));
      void'(deliver(3, 100 + 211 * i % 1400, i % 2 == 0 ? 2'b01 : 2'b10));
    end
    wait_lines_idle();
    wait_cycles(30);
    for (int i = 0; i < 4; i++) begin
      void'(deliver(0, 3000 - 130 * i, 2'b01));
      void'(deliver(1, 2500 + 17 * i, 2'b10));
    end
    wait_cycles(1);
    ready_mode = READY_ON;
    wait_drained();

    $display("case backlog_landing backlog drains while both lines carry copies of one feed");
    ready_mode = READY_OFF;
    for (int i = 0; i < WINDOW - 1; i++)
      void'(deliver(i % 2 == 0 ? 2 : 3, 16 + 48 * (i % 5), 2'b11));
    wait_lines_idle();
    wait_cycles(30);
    for (int i = 0; i < 8; i++)
      void'(deliver(0, 1500 - 31 * i, 2'b11, 0, i == 0 ? 5 : 0));
    for (int i = 0; i < 8; i++)
      void'(deliver(1, 700 + 29 * i, 2'b11, i == 0 ? 9 : 0, 0));
    wait_cycles(1);
    ready_mode = READY_ON;
    wait_drained();
  endtask

  // Message on line A and message on line B, started in one cycle after a
  // long idle, with the first given to the merge first
  task automatic start_pair(input message on_a, input message on_b, input message first);
    idle_window(LONG_IDLE);
    send(on_a, 2'b01);
    send(on_b, 2'b10);
    expect_message(first);
    if (on_a != on_b)
      expect_message(first == on_a ? on_b : on_a);
    wait_drained();
    if (on_a.start[0] < 0 || on_a.start[0] != on_b.start[1])
      fail($sformatf("the lines started in cycles %0d and %0d", on_a.start[0], on_b.start[1]));
  endtask

  // Both lines start in the same cycle after a long idle
  task automatic run_both_start();
    int     lengths [4] = '{3, 300, 512, 1500};
    message m;
    message other;
    bring_up();
    foreach (feed[ch])
      feed[ch] = 32'd1000 * (ch + 1);

    $display("case both_start copies of one message on both lines in one cycle");
    foreach (feed[ch]) begin
      m       = new_message(ch, lengths[ch]);
      m.timed = lengths[ch] <= 512;
      start_pair(m, m, m);
    end

    $display("case both_start different channels on the two lines in one cycle");
    m     = new_message(1, 16);
    other = new_message(2, 7);
    start_pair(m, other, m);
    m     = new_message(3, 1100);
    other = new_message(0, 700);
    start_pair(m, other, m);

    $display("case both_start consecutive messages of one channel on the two lines in one cycle");
    m     = new_message(2, 40);
    other = new_message(2, 40);
    start_pair(other, m, m);
    m     = new_message(1, 800);
    other = new_message(1, 80);
    start_pair(m, other, m);

    $display("case both_start first headers of an unsynchronised channel, smaller one on line B");
    core_reset_minimum();
    foreach (feed[ch])
      feed[ch] = 32'd5000000 + ch;
    m     = new_message(0, 50);
    other = new_message(0, 700);
    start_pair(other, m, m);
  endtask

  // This case is aimed at the gating in two levels: a unit gate closes some
  // cycles after its last activity, and the next burst is swept through that
  // cycle on each line and at egress. A burst whose first edge is lost to a
  // closing unit gate drops a beat or a header.
  task automatic run_gate_close_burst();
    bring_up();
    foreach (feed[ch])
      feed[ch] = 32'd9000 * ch;
    for (int kind = 0; kind < 4; kind++) begin
      string where;
      case (kind)
        0:       where = "line A";
        1:       where = "line B";
        2:       where = "line A then line B";
        default: where = "both lines";
      endcase
      $display("case gate_close_burst %0s, gap 0 to 20 cycles, out_tready steady, toggling and random", where);
      for (int gap = 0; gap <= 20; gap++)
        for (int sink = 0; sink < 3; sink++) begin
          int     ch;
          int     first_length;
          int     second_length;
          int     first_line;
          int     second_line;
          message first;
          message second;
          idle_window(40);
          ready_mode = sink == 0 ? READY_ON : sink == 1 ? READY_TOGGLE : READY_RANDOM;
          ready_pct  = 50;
          ch         = (gap + kind) % CHANNELS;
          case ((gap + sink) % 3)
            0:       begin first_length = 16;  second_length = 16;  end
            1:       begin first_length = 48;  second_length = 40;  end
            default: begin first_length = 600; second_length = 9;   end
          endcase
          first_line  = kind == 1 ? 1 : 0;
          second_line = kind == 0 ? 0 : 1;
          case (kind)
            0: begin
              first  = deliver(ch, first_length, 2'b01);
              second = deliver(ch, second_length, 2'b01, gap, 0);
            end
            1: begin
              first  = deliver(ch, first_length, 2'b10);
              second = deliver(ch, second_length, 2'b10, 0, gap);
            end
            2: begin
              first  = deliver(ch, first_length, 2'b01);
              second = deliver((ch + 1) % CHANNELS, second_length, 2'b10, 0, gap, 0);
            end
            default: begin
              first  = deliver(ch, first_length, 2'b11);
              second = deliver(ch, second_length, 2'b11, gap, gap);
            end
          endcase
          wait_drained();
          ready_mode = READY_ON;
          if (second.start[second_line] - first.finish[first_line] - 1 != gap ||
              (kind == 3 && second.start[0] - first.finish[0] - 1 != gap))
            fail($sformatf("burst after a gap of %0d: line %0d ended in cycle %0d and line %0d started in %0d", gap,
                           first_line, first.finish[first_line], second_line, second.start[second_line]));
        end
    end

    // The first message is four beats long and the second follows it on the
    // other line, so the idle cycles at egress between them run from none to
    // about twenty.
    $display("case gate_close_burst egress, second message 0 to 24 cycles after the first");
    begin
      int shortest;
      int longest;
      shortest = 1000;
      longest  = -1;
      for (int gap = 0; gap <= 24; gap++) begin
        int idle;
        idle_window(40);
        void'(deliver(gap % CHANNELS, 64, 2'b01));
        void'(deliver((gap + 1) % CHANNELS, 16, 2'b10, 0, gap, 0));
        wait_drained();
        idle = int'(egress_log[egress_log.size() - 1].first_valid - egress_log[egress_log.size() - 2].done) - 1;
        shortest = idle < shortest ? idle : shortest;
        longest  = idle > longest ? idle : longest;
      end
      $display("  idle cycles at egress between the two messages: %0d to %0d", shortest, longest);
      if (shortest > 0 || longest < 20)
        fail("the egress sweep did not cover 0 to 20 idle cycles");
    end
  endtask

  // Resets at the minimum length while every unit is idle
  task automatic run_idle_reset();
    logic [15:0] value;
    bring_up();
    foreach (feed[ch])
      feed[ch] = 32'd300 + 50 * ch;

    $display("case idle_reset core reset at %0.2f ns with every unit idle", min_reset_ns());
    configure(40, 100);
    reg_write(REG_CONTROL, 16'h000f);
    line_queue[0].push_back(malformed_fragment());
    for (int i = 0; i < 8; i++)
      for (int ch = 0; ch < CHANNELS; ch++)
        void'(deliver(ch, 20 + 100 * i, 2'b11, 0, i == 0 ? 4 : 0));
    wait_drained();
    reg_read(REG_STATUS, value);
    if (!value[9])
      fail($sformatf("STATUS reads %04h after a malformed header", value));
    reg_check(REG_SENT, 16'd8, "sent before the core reset");
    idle_window(LONG_IDLE);
    core_reset_minimum();
    reg_check(REG_CONTROL, 16'h000f, "control after the core reset");
    reg_check(REG_TIMEOUT, 16'd64, "timeout after the core reset");
    reg_check(REG_TICK, 16'd256, "tick after the core reset");
    reg_check(REG_STATUS, 16'h0000, "status after the core reset");
    for (int a = REG_LINE; a <= REG_NO_SLOT; a++)
      reg_check(8'(a), 16'h0000, "counter after the core reset");

    // Every channel is unsynchronised again, so a far sequence number starts
    // it without a gap record.
    foreach (feed[ch])
      feed[ch] = 32'd2000000 + 1000 * ch;
    idle_window(LONG_IDLE);
    for (int i = 0; i < 6; i++)
      for (int ch = 0; ch < CHANNELS; ch++)
        void'(deliver(ch, 1 + 170 * i, ch % 2 == 0 ? 2'b01 : 2'b11));
    wait_drained();
    check_free_slots("after the core reset");

    $display("case idle_reset ring reset at %0.2f ns with every unit idle", min_reset_ns());
    configure(50, 128);
    reg_read(REG_SENT, value);
    idle_window(LONG_IDLE);
    ring_reset_minimum();
    reg_check(REG_TIMEOUT, 16'd50, "timeout after the ring reset");
    reg_check(REG_TICK, 16'd128, "tick after the ring reset");
    reg_check(REG_SENT, value, "sent after the ring reset");
    for (int i = 0; i < 6; i++)
      for (int ch = 0; ch < CHANNELS; ch++)
        void'(deliver(ch, 1 + 170 * i, ch % 2 == 0 ? 2'b10 : 2'b11));
    wait_drained();
    reg_check(REG_SENT, value + 16'd6, "sent after traffic");
    reg_check(REG_GAPS, 16'd0, "gap records after traffic");
  endtask

  // Every register read and written with the core idle
  task automatic run_ring_idle();
    logic [15:0] patterns [4] = '{16'hffff, 16'h0000, 16'ha5a5, 16'h5a5a};
    logic [7:0]  unused [8] = '{8'h04, 8'h08, 8'h0f, 8'h21, 8'h2f, 8'h40, 8'h80, 8'hff};
    int          fragments;
    bring_up();
    quiet_watch = 1;

    $display("case ring_idle reset values of the register map");
    reg_check(REG_CONTROL, 16'h000f, "CONTROL reset value");
    reg_check(REG_TIMEOUT, 16'd64, "TIMEOUT reset value");
    reg_check(REG_TICK, 16'd256, "TICK reset value");
    reg_check(REG_STATUS, 16'h0000, "STATUS reset value");
    for (int a = REG_LINE; a <= REG_NO_SLOT; a++)
      reg_check(8'(a), 16'h0000, "counter reset value");
    foreach (unused[i])
      reg_check(unused[i], 16'h0000, "unused address");

    $display("case ring_idle writes and read-back by access type");
    foreach (patterns[i]) begin
      reg_write(REG_CONTROL, patterns[i]);
      reg_check(REG_CONTROL, patterns[i] & 16'h000f, "CONTROL read-back");
      reg_write(REG_TIMEOUT, patterns[i]);
      reg_check(REG_TIMEOUT, patterns[i] & 16'h00ff, "TIMEOUT read-back");
      reg_write(REG_TICK, patterns[i]);
      reg_check(REG_TICK, patterns[i], "TICK read-back");
      reg_write(REG_STATUS, patterns[i]);
      reg_check(REG_STATUS, 16'h0000, "STATUS after a write with nothing set");
    end
    for (int a = REG_LINE; a <= REG_NO_SLOT; a++) begin
      reg_write(8'(a), 16'hffff ^ 16'(a));
      reg_check(8'(a), 16'h0000, "read-only counter after a write");
    end
    foreach (unused[i]) begin
      reg_write(unused[i], 16'h1234);
      reg_check(unused[i], 16'h0000, "unused address after a write");
    end
    reg_write(REG_CONTROL, 16'h000f);
    reg_write(REG_TIMEOUT, 16'd64);
    reg_write(REG_TICK, 16'd256);
    reg_check(REG_CONTROL, 16'h000f, "CONTROL restored");
    reg_check(REG_TIMEOUT, 16'd64, "TIMEOUT restored");
    reg_check(REG_TICK, 16'd256, "TICK restored");
    quiet_watch = 0;

    $display("case ring_idle counters after traffic, read back with the core idle");
    foreach (feed[ch])
      feed[ch] = 32'd40 * ch;
    fragments = 0;
    for (int i = 0; i < 5; i++)
      for (int ch = 0; ch < CHANNELS; ch++) begin
        void'(deliver(ch, 30 + 290 * i, ch < 2 ? 2'b01 : 2'b10));
        if (ch == 0)
          fragments += (30 + 290 * i + 511) / 512;
      end
    wait_drained();
    quiet_watch = 1;
    reg_check(REG_LINE + 8'd0, 16'(2 * fragments), "line A accepted");
    reg_check(REG_LINE + 8'd4, 16'(2 * fragments), "line B accepted");
    for (int n = 1; n < 4; n++) begin
      reg_check(REG_LINE + 8'(n), 16'd0, "line A drop counter");
      reg_check(REG_LINE + 8'(4 + n), 16'd0, "line B drop counter");
    end
    for (int ch = 0; ch < CHANNELS; ch++) begin
      reg_check(REG_SENT + 8'(ch), 16'd5, "SENT");
      reg_check(REG_GAPS + 8'(ch), 16'd0, "GAPS");
    end
    reg_check(REG_NO_SLOT, 16'd0, "NO_SLOT");
    reg_check(REG_STATUS, 16'h0000, "STATUS after clean traffic");
    for (int ch = 0; ch < CHANNELS; ch++) begin
      reg_write(REG_SENT + 8'(ch), 16'h0000);
      reg_check(REG_SENT + 8'(ch), 16'd5, "SENT after a write");
    end
    quiet_watch = 0;
  endtask

  // Ager timeouts while both lines are idle
  task automatic run_idle_timeout();
    message      lost [CHANNELS];
    message      waiting;
    logic [15:0] value;
    int          log_start;
    bring_up();
    foreach (feed[ch])
      feed[ch] = 32'd60 + 1000 * ch;
    configure(AGER_TIMEOUT, AGER_TICK);
    reg_write(REG_STATUS, 16'hffff);
    for (int ch = 0; ch < CHANNELS; ch++)
      void'(deliver(ch, 100, 2'b11));
    wait_drained();

    $display("case idle_timeout fragment 1 of 3 missing on both lines, channel 1");
    log_start = egress_log.size();
    lost[1] = new_message(1, 1200);
    send(lost[1], 2'b11, 0, 3, 1);
    expect_gap(1, lost[1].seq, 1);
    idle_until_gap(1, log_start);
    check_gap_time(lost[1], log_start, 1);
    for (int i = 0; i < 4; i++)
      void'(deliver(1, 80 + 400 * i, 2'b11));
    wait_drained();

    $display("case idle_timeout fragments missing on channels 2 and 3, one line each");
    log_start = egress_log.size();
    lost[2] = new_message(2, 1600);
    send(lost[2], 2'b01, 0, 0, 2);
    expect_gap(2, lost[2].seq, 1);
    lost[3] = new_message(3, 700);
    send(lost[3], 2'b10, 0, 0, 0);
    expect_gap(3, lost[3].seq, 1);
    idle_until_gap(2, log_start);
    check_gap_time(lost[2], log_start, 2);
    check_gap_time(lost[3], log_start, 3);
    for (int i = 0; i < 3; i++) begin
      void'(deliver(2, 513 + 9 * i, 2'b11));
      void'(deliver(3, 17 + 9 * i, 2'b11));
    end
    wait_drained();

    $display("case idle_timeout head message missing on both lines, channel 0");
    log_start = egress_log.size();
    lost[0] = new_message(0, 64);
    expect_gap(0, lost[0].seq, 1);
    waiting = deliver(0, 900, 2'b11);
    idle_until_gap(2, log_start);
    check_gap_time(waiting, log_start, 0);
    for (int i = 0; i < 3; i++)
      void'(deliver(0, 48, 2'b11));
    wait_drained();

    reg_read(REG_STATUS, value);
    if (value[3:0] != 4'hf)
      fail($sformatf("STATUS reads %04h after a gap record on every channel", value));
    for (int ch = 0; ch < CHANNELS; ch++)
      reg_check(REG_GAPS + 8'(ch), 16'd1, "GAPS after the timeouts");
    check_free_slots("after the timeouts");
  endtask

  // Wait with no traffic until 'count' records have left since 'log_start'
  task automatic idle_until_gap(input int count, input int log_start);
    wait_lines_idle();
    for (int n = 0; egress_log.size() < log_start + count; n++) begin
      if (n == AGER_TIMEOUT * AGER_TICK + 2000) begin
        fail("no gap record within the timeout");
        return;
      end
      if (!in_tready[0] || !in_tready[1])
        fail("a line is not ready while waiting for a timeout");
      @(posedge clk_core);
    end
  endtask

  // The ager sees the context from its open, about four cycles after the
  // header, and the gap leaves within a few cycles of the expiry.
  task automatic check_gap_time(input message m, input int log_start, input int channel);
    for (int i = log_start; i < egress_log.size(); i++)
      if (egress_log[i].gap && egress_log[i].channel == channel) begin
        longint elapsed;
        elapsed = egress_log[i].first_valid - m.first_header;
        $display("  gap record of channel %0d seq %0d, %0d cycles after the first header", channel,
                 egress_log[i].seq, elapsed);
        if (m.first_header < 0 || elapsed < (AGER_TIMEOUT - 1) * AGER_TICK + 1 || elapsed > AGER_TIMEOUT * AGER_TICK + 60)
          fail($sformatf("gap record of channel %0d came %0d cycles after the first header, expected %0d to %0d",
                         channel, elapsed, (AGER_TIMEOUT - 1) * AGER_TICK + 1, AGER_TIMEOUT * AGER_TICK + 60));
        return;
      end
    fail($sformatf("no gap record of channel %0d", channel));
  endtask

  // ==========================================================================
  // Top
  // ==========================================================================

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "idle_first";
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("run %s, clk_core %0.3f ns, clk_ring %0.3f ns", test_name, period_ns, RING_PERIOD_NS);

    case (test_name)
      "idle_first":       run_idle_first();
      "stalled_landing":  run_stalled_landing();
      "backlog_landing":  run_backlog_landing();
      "both_start":       run_both_start();
      "gate_close_burst": run_gate_close_burst();
      "idle_reset":       run_idle_reset();
      "ring_idle":        run_ring_idle();
      "idle_timeout":     run_idle_timeout();
      default:            fail($sformatf("unknown test %s", test_name));
    endcase

    wait_drained();
    wait_cycles(20);
    if (pending() > 0)
      fail($sformatf("%0d records never left egress", pending()));
    if (latency_count > 0)
      $display("latency %0d messages, worst %0d cycles", latency_count, latency_worst);
    $display("%0d cycles, %0d messages and %0d gap records checked at egress", cycle, egress_messages,
             egress_gaps);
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
    #(200_000.0);
    fail("watchdog: the run did not finish within 200 us");
    for (int l = 0; l < LINES; l++)
      $display("  line %0d: %0d fragments queued, tvalid %0d tready %0d", l, line_queue[l].size(), in_tvalid[l],
               in_tready[l]);
    $display("  egress: tvalid %0d tready %0d, %0d records expected", out_tvalid, out_tready, pending());
    $display("BENCH FAIL");
    $finish;
  end

endmodule
