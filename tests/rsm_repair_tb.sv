// ============================================================================
// rsm_repair_tb.sv    Ring framing, enable, floor, timeout and first header cases
// ============================================================================

module rsm_repair_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int LINES          = 2;
  localparam int CHANNELS       = 4;
  localparam int FRAGMENT_BEATS = 32;

  // The ring period is 0.14% long, so that the phase between the clocks
  // sweeps a whole core cycle every 75 ring cycles.
  localparam real RING_PERIOD_NS = 10.014;
  localparam real RING_OFFSET_NS = 3.217;

  localparam logic [1:0] OP_WRITE  = 2'd1;
  localparam logic [1:0] OP_READ   = 2'd2;
  localparam logic [1:0] OP_RESULT = 2'd3;

  localparam logic [1:0] ST_OK     = 2'd1;
  localparam logic [1:0] ST_BUSY   = 2'd2;

  localparam logic [7:0] REG_CONTROL  = 8'h00;
  localparam logic [7:0] REG_TIMEOUT  = 8'h01;
  localparam logic [7:0] REG_TICK     = 8'h02;
  localparam logic [7:0] REG_STATUS   = 8'h03;
  localparam logic [7:0] REG_ACCEPTED = 8'h10;
  localparam logic [7:0] REG_LATE     = 8'h12;
  localparam logic [7:0] REG_LATE_B   = 8'h16;
  localparam logic [7:0] REG_SENT     = 8'h18;
  localparam logic [7:0] REG_GAPS     = 8'h1c;

  // Enable case: expiry after 193 to 256 cycles, above the 150-cycle skew
  localparam int ENABLE_TIMEOUT = 4;
  localparam int ENABLE_TICK    = 64;
  localparam int SKEW           = 150;
  localparam int LONG_DISABLE   = 1000;

  // Disable at the merge: header sent 4 to 12 cycles after the CONTROL data word
  localparam int MERGE_FIRST    = 4;
  localparam int MERGE_LAST     = 12;

  // Floor cases: expiry after 63 ticks of 60000 cycles, far past the run
  localparam int FLOOR_TIMEOUT  = 64;
  localparam int FLOOR_TICK     = 60000;
  localparam int NEW_MESSAGES   = 30;
  localparam int LATE_COPIES[3] = '{2, 4, 8};

  // Head timeout cases: expiry after 151 to 200 cycles
  localparam int HEAD_TIMEOUT   = 4;
  localparam int HEAD_TICK      = 50;

  // First pair cases: expiry after 49 to 64 cycles, inside the disable
  localparam int PAIR_TIMEOUT   = 4;
  localparam int PAIR_TICK      = 16;
  localparam int PAIR_DISABLE   = 120;
  localparam int PAIR_LEAD      = 6;
  localparam int PAIR_TRAIL     = 3;
  localparam int PAIR_STEPS[2]  = '{1, 3};
  localparam logic [31:0] PAIR_BASES[4] = '{32'd40000, 32'hfffffffe, 32'h7fffffff, 32'd17};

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
    longint      first_header = -1;
    longint      start  [LINES] = '{-1, -1};
  endclass

  class fragment;
    message      owner;
    int          index;
    int          count;
    beat_t       beats[$];

    function logic [56:0] header();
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
  longint cycle = 0;
  string  test_name;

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

  int           errors = 0;

  // line drivers
  fragment      line_queue   [LINES][$];
  fragment      line_current [LINES];
  int           line_beat    [LINES];

  logic         next_valid [LINES];
  logic [127:0] next_data  [LINES];
  logic [15:0]  next_keep  [LINES];
  logic         next_last  [LINES];
  logic [56:0]  next_user  [LINES];
  logic         next_ready = 1'b1;

  // egress sink and scoreboard
  bit           sink_ready = 1'b1;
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
  longint       egress_messages = 0;
  longint       egress_gaps     = 0;
  egress_record egress_log[$];

  // resets
  int           core_high_edges = 0;
  longint       release_cycle   = 0;
  int           ring_low_edges  = 0;
  int           ring_high_edges = 0;
  bit           ring_reset_seen = 0;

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

  // Queue the fragments of a message on the lines of the mask (bit 0 line A),
  // leaving out fragment 'skip'
  function automatic void send(message m, logic [1:0] lines, int skip = -1);
    int count;
    count = (m.length + 511) / 512;
    for (int i = 0; i < count; i++) begin
      if (i == skip)
        continue;
      for (int l = 0; l < LINES; l++)
        if (lines[l]) begin
          fragment f;
          f       = new();
          f.owner = m;
          f.index = i;
          f.count = count;
          for (int b = FRAGMENT_BEATS * i; b < FRAGMENT_BEATS * (i + 1) && b < m.payload.size(); b++)
            f.beats.push_back(m.payload[b]);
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
  function automatic message deliver(int channel, int length, logic [1:0] lines);
    message m;
    m = new_message(channel, length);
    send(m, lines);
    expect_message(m);
    return m;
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

  function automatic void drive_line(int l);
    fragment f;
    if (in_tvalid[l] && in_tready[l] && line_current[l] != null) begin
      f = line_current[l];
      if (line_beat[l] == 0 && (f.owner.first_header < 0 || cycle < f.owner.first_header))
        f.owner.first_header = cycle;
      if (line_beat[l] == 0 && f.owner.start[l] < 0)
        f.owner.start[l] = cycle;
      line_beat[l]++;
      if (line_beat[l] == f.beats.size())
        line_current[l] = null;
    end

    if (line_current[l] == null) begin
      if (line_queue[l].size() == 0) begin
        drive_idle(l);
        return;
      end
      line_current[l] = line_queue[l].pop_front();
      line_beat[l]    = 0;
    end

    f = line_current[l];
    next_valid[l] = 1'b1;
    next_data[l]  = f.beats[line_beat[l]];
    next_last[l]  = line_beat[l] == f.beats.size() - 1;
    next_keep[l]  = line_beat[l] == f.beats.size() - 1 ? keep_of(f.owner.length) : 16'hffff;
    next_user[l]  = line_beat[l] == 0 ? f.header() : {$urandom, $urandom};
  endfunction

  // ==========================================================================
  // Egress scoreboard
  // ==========================================================================

  function automatic void check_record(egress_record r);
    message e;
    string  tag;
    tag = $sformatf("egress ch %0d seq %0d", r.channel, r.seq);
    if (r.gap)
      tag = $sformatf("%s gap of %0d", tag, r.beats[0][31:0]);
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
  endfunction

  function automatic void monitor_egress();
    if (!rst_core_n || core_high_edges <= 3) begin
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
    if (!rst_core_n)
      core_high_edges = 0;
    else
      core_high_edges++;
    if (rst_core_n && core_high_edges == 1)
      release_cycle = cycle;

    monitor_egress();
    for (int l = 0; l < LINES; l++)
      drive_line(l);
    next_ready = sink_ready;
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

  // Words seen at ring_out, bit 16 set on the first word after a low cycle
  logic [16:0] ring_seen[$];
  logic        ring_out_prev = 1'b0;

  always @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      ring_low_edges++;
      ring_high_edges = 0;
    end else begin
      ring_high_edges++;
      ring_low_edges = 0;
    end
    // Judged from the fifth edge with the pin low
    if (ring_reset_seen && ring_out_valid && ((!rst_ring_n && ring_low_edges >= 5) ||
                                              (rst_ring_n && ring_high_edges <= 2)))
      fail("ring_out_valid is high while the ring is in reset");
    if (rst_ring_n && ring_high_edges == 1)
      ring_reset_seen = 1;

    if (ring_out_valid)
      ring_seen.push_back({!ring_out_prev, ring_out_data});
    ring_out_prev = ring_out_valid;
  end

  // Every ring access is made by this one process, so that the word sequence
  // is built once and not at each call. A request is a list of clk_ring
  // cycles, bit 16 set for a valid word.
  localparam int RING_RUN   = 0;
  localparam int RING_WRITE = 1;
  localparam int RING_READ  = 2;

  bit          ring_go = 0;
  int          ring_kind;
  logic [16:0] ring_request[$];
  logic [16:0] ring_reply[$];
  int          ring_driven = 0;
  logic [15:0] ring_data;

  task automatic drive_ring(input logic [16:0] items[$]);
    ring_seen.delete();
    ring_driven = 0;
    foreach (items[i]) begin
      @(posedge clk_ring);
      #0.1;
      ring_in_valid = items[i][16];
      ring_in_data  = items[i][16] ? items[i][15:0] : 16'($urandom);
      ring_driven++;
    end
    @(posedge clk_ring);
    #0.1;
    ring_in_valid = 1'b0;
    ring_in_data  = 16'($urandom);
    repeat (3) @(posedge clk_ring);
    #0.5;
    ring_reply = ring_seen;
  endtask

  function automatic string words_text(logic [16:0] words[$]);
    string text;
    text = "";
    foreach (words[i])
      text = {text, words[i][16] && i > 0 ? " | " : " ", $sformatf("%04h", words[i][15:0])};
    return text.len() > 0 ? text : " nothing";
  endfunction

  // One frame to this node (hop 0), repeated while it is answered busy
  task automatic ring_access(input logic [1:0] op, input logic [7:0] addr, input logic [15:0] data,
                             output logic [1:0] status, output logic [15:0] answer);
    logic [15:0] word0;
    word0 = {4'd0, op, 2'b00, addr};
    status = 2'd0;
    answer = '0;
    for (int attempt = 0; attempt < 40; attempt++) begin
      drive_ring('{{1'b1, word0}, {1'b1, data}});
      if (ring_reply.size() != 2 || !ring_reply[0][16] || ring_reply[1][16] ||
          ring_reply[0][15:0] != {4'hf, op, ring_reply[0][9:8], addr} ||
          (ring_reply[0][9:8] != ST_OK || op != OP_RESULT) && ring_reply[1][15:0] != data) begin
        fail($sformatf("ring frame %04h %04h came back as%s", word0, data, words_text(ring_reply)));
        return;
      end
      status = ring_reply[0][9:8];
      answer = ring_reply[1][15:0];
      if (status != ST_BUSY)
        return;
    end
  endtask

  initial
    forever begin
      logic [1:0]  status;
      logic [15:0] answer;
      logic [7:0]  addr;
      wait (ring_go);
      addr = ring_request[0][7:0];
      case (ring_kind)
        RING_RUN:
          drive_ring(ring_request);
        RING_WRITE: begin
          ring_access(OP_WRITE, addr, ring_request[1][15:0], status, answer);
          if (status != ST_OK)
            fail($sformatf("ring write of %04h to %02h answered with status %0d", ring_request[1][15:0], addr,
                           status));
        end
        default: begin
          ring_access(OP_READ, addr, 16'h0000, status, answer);
          if (status != ST_OK)
            fail($sformatf("ring read of %02h answered with status %0d", addr, status));
          else begin
            ring_access(OP_RESULT, addr, 16'h0000, status, answer);
            if (status != ST_OK)
              fail($sformatf("ring read result of %02h answered with status %0d", addr, status));
          end
          ring_data = answer;
        end
      endcase
      ring_go = 0;
    end

  task automatic ring_call(input int kind, input logic [16:0] items[$]);
    ring_kind    = kind;
    ring_request = items;
    ring_go      = 1;
    wait (!ring_go);
  endtask

  // Words on consecutive clk_ring cycles, 0 for a low cycle
  task automatic ring_run(input logic [16:0] items[$], output logic [16:0] reply[$]);
    ring_call(RING_RUN, items);
    reply = ring_reply;
  endtask

  task automatic reg_write(input logic [7:0] addr, input logic [15:0] data);
    ring_call(RING_WRITE, '{{9'h000, addr}, {1'b1, data}});
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [15:0] data);
    ring_call(RING_READ, '{{9'h000, addr}});
    data = ring_data;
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

  task automatic wait_lines_idle(input int limit = 20000);
    for (int n = 0; !lines_idle(); n++) begin
      if (n == limit) begin
        fail("the lines did not finish sending");
        return;
      end
      @(posedge clk_core);
    end
  endtask

  task automatic wait_drained(input int limit = 5000);
    wait_lines_idle();
    for (int n = 0; pending() > 0 || out_record != null || out_tvalid; n++) begin
      if (n == limit) begin
        for (int ch = 0; ch < CHANNELS; ch++)
          if (expected[ch].size() > 0)
            $display("  ch %0d: %0d expected, next %0s seq %0d", ch, expected[ch].size(),
                     expected[ch][0].gap ? "gap record" : "message", expected[ch][0].seq);
        fail("egress did not drain");
        for (int ch = 0; ch < CHANNELS; ch++)
          expected[ch].delete();
        return;
      end
      @(posedge clk_core);
    end
    wait_cycles(4);
  endtask

  // Wait until the record of 'm' has left egress, looking from log entry
  // 'from' on
  task automatic wait_sent(input message m, input int from, input int limit = 3000);
    for (int n = 0; n < limit; n++) begin
      for (int i = from; i < egress_log.size(); i++)
        if (egress_log[i].channel == m.channel && egress_log[i].seq == m.seq)
          return;
      @(posedge clk_core);
    end
    fail($sformatf("ch %0d seq %0d did not leave egress", m.channel, m.seq));
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  function automatic real min_reset_ns();
    return 4.0 * RING_PERIOD_NS + 8.0 * period_ns;
  endfunction

  task automatic bring_up();
    logic [15:0] value;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    #(2.0 * min_reset_ns());
    rst_ring_n = 1'b1;
    #(7.3);
    rst_core_n = 1'b1;
    repeat (8) @(posedge clk_ring);
    reg_check(REG_CONTROL, 16'h000f, "CONTROL after the power-up reset");
  endtask

  // ==========================================================================
  // Ring framing
  // ==========================================================================

  function automatic logic [16:0] word(logic [15:0] data);
    return {1'b1, data};
  endfunction

  function automatic logic [16:0] first(logic [15:0] data);
    return {1'b1, data};
  endfunction

  function automatic logic [16:0] later(logic [15:0] data);
    return {1'b0, data};
  endfunction

  function automatic bit same_words(logic [16:0] seen[$], logic [16:0] wanted[$]);
    if (seen.size() != wanted.size())
      return 0;
    foreach (seen[i])
      if (seen[i] != wanted[i])
        return 0;
    return 1;
  endfunction

  task automatic check_run(input string what, input logic [16:0] items[$], input logic [16:0] expected_words[$]);
    logic [16:0] reply[$];
    ring_run(items, reply);
    if (!same_words(reply, expected_words))
      fail($sformatf("%s: the ring returned%s, expected%s", what, words_text(reply), words_text(expected_words)));
  endtask

  // Runs of valid words that do not form frames, then frames after a low
  // cycle, then a run that starts while the node is in its own reset
  task automatic run_ring_runs();
    logic [16:0] reply[$];
    int          tail;
    bring_up();
    foreach (feed[ch])
      feed[ch] = 32'd100 * ch;

    $display("case ring_runs four words without a low cycle after a frame for another node");
    check_run("four-word run", '{word(16'h3400), word(16'h1234), word(16'h0400), word(16'h000a)},
              '{first(16'h2400), later(16'h1234), later(16'h0400), later(16'h000a)});
    reg_check(REG_CONTROL, 16'h000f, "CONTROL after the four-word run");
    reg_write(REG_CONTROL, 16'h000f);

    $display("case ring_runs three words without a low cycle after a frame for another node");
    check_run("three-word run", '{word(16'h3400), word(16'h1234), word(16'h0400)},
              '{first(16'h2400), later(16'h1234), later(16'h0400)});
    reg_check(REG_CONTROL, 16'h000f, "CONTROL after the three-word run");
    reg_write(REG_CONTROL, 16'h000f);

    // The first two words form a frame, which disables channels 1 and 3
    $display("case ring_runs three words without a low cycle after a write to this node");
    check_run("three-word run to this node", '{word(16'h0400), word(16'h0005), word(16'h1234)},
              '{first(16'hf500), later(16'h0005), later(16'h1234)});
    reg_check(REG_CONTROL, 16'h0005, "CONTROL after the three-word run to this node");
    reg_write(REG_CONTROL, 16'h000f);
    reg_check(REG_CONTROL, 16'h000f, "CONTROL restored after the three-word run to this node");

    $display("case ring_runs write to this node one low cycle after a frame for another node");
    check_run("two frames", '{word(16'h3400), word(16'h1234), 17'h0, word(16'h0401), word(16'h0020)},
              '{first(16'h2400), later(16'h1234), first(16'hf501), later(16'h0020)});
    reg_check(REG_TIMEOUT, 16'h0020, "TIMEOUT written one low cycle after another frame");
    reg_write(REG_CONTROL, 16'h0005);
    reg_check(REG_CONTROL, 16'h0005, "CONTROL written after the runs");
    reg_write(REG_CONTROL, 16'h000f);
    reg_check(REG_CONTROL, 16'h000f, "CONTROL restored");

    // Every word of the run is a write of 0x0401 to TIMEOUT. The ring pin
    // rises in the run, so the node never sees a low cycle before its first
    // word and must take that word as word 0 and the next as its data.
    $display("case ring_runs valid words across the end of a ring reset");
    @(posedge clk_ring);
    #(RING_PERIOD_NS - 0.3);
    rst_ring_n = 1'b0;
    repeat (6) @(posedge clk_ring);
    ring_driven = 0;
    fork
      begin
        logic [16:0] items[$];
        repeat (14)
          items.push_back(word(16'h0401));
        ring_run(items, reply);
      end
      begin
        wait (ring_driven == 4);
        #(RING_PERIOD_NS / 2.0);
        rst_ring_n = 1'b1;
      end
    join
    tail = reply.size() - 1;
    if (reply.size() < 8 || reply.size() > 12 || reply[0] != first(16'hf501))
      fail($sformatf("run across the ring reset came back as%s, expected f501 and then 0401 only",
                     words_text(reply)));
    else
      for (int i = 1; i <= tail; i++)
        if (reply[i] != later(16'h0401)) begin
          fail($sformatf("run across the ring reset came back as%s, expected f501 and then 0401 only",
                         words_text(reply)));
          break;
        end
    $display("  %0d words came back:%s", reply.size(), words_text(reply));
    repeat (3) @(posedge clk_ring);
    reg_check(REG_TIMEOUT, 16'h0001, "TIMEOUT written by the first word after the ring reset");
    reg_check(REG_CONTROL, 16'h000f, "CONTROL after the ring reset");
    configure(64, 256);

    $display("case ring_runs traffic on every channel after the runs");
    for (int i = 0; i < 3; i++)
      for (int ch = 0; ch < CHANNELS; ch++)
        void'(deliver(ch, 20 + 150 * i + ch, i == 1 ? 2'b10 : 2'b11));
    wait_drained();
  endtask

  // ==========================================================================
  // Channel disable and enable
  // ==========================================================================

  // CONTROL written twice, word 0 of the second frame eight clk_ring cycles
  // after the first, and both frames checked on their way back
  task automatic control_pulse(input logic [15:0] off, input logic [15:0] on);
    logic [16:0] items[$];
    logic [16:0] reply[$];
    items = '{word(16'h0400), word(off), 17'h0, 17'h0, 17'h0, 17'h0, 17'h0, 17'h0, word(16'h0400), word(on)};
    ring_run(items, reply);
    if (!same_words(reply, '{first(16'hf500), later(off), first(16'hf500), later(on)}))
      fail($sformatf("CONTROL %04h then %04h came back as%s", off, on, words_text(reply)));
  endtask

  // Line A delivers 'count' messages of channel 1, which leave. Then the
  // channel is disabled for eight ring cycles, and line B, trailing A,
  // delivers its copies 'delay' core cycles after word 1 of the enable.
  task automatic disable_under_copies(input int count, input int delay);
    message sent[$];
    longint skew;
    int     from;
    from = egress_log.size();
    for (int i = 0; i < count; i++) begin
      sent.push_back(new_message(1, i == 0 ? 210 : 30 + 70 * i));
      send(sent[i], 2'b01);
      expect_message(sent[i]);
    end
    wait_sent(sent[count - 1], from);
    ring_driven = 0;
    fork
      control_pulse(16'h000d, 16'h000f);
      begin
        wait (ring_driven == 10);
        wait_cycles(delay);
        foreach (sent[i])
          send(sent[i], 2'b10);
      end
    join
    wait_lines_idle();
    wait_cycles(60);
    skew = sent[0].start[1] - sent[0].start[0];
    $display("  line B delivered seq %0d to %0d %0d cycles after line A", sent[0].seq, sent[count - 1].seq, skew);
    if (skew < SKEW - 30 || skew + 5 > (ENABLE_TIMEOUT - 1) * ENABLE_TICK)
      fail($sformatf("skew of %0d cycles outside the case", skew));
    wait_drained();

    for (int i = 0; i < 3; i++) begin
      message m;
      m = deliver(1, 100 + 20 * i, 2'b01);
      wait_cycles(SKEW);
      send(m, 2'b10);
    end
    wait_drained();
  endtask

  // Channels of the mask, disabled together for longer than the timeout,
  // start new sessions at the first header after the enable, with no gap
  // record for the numbers they skip.
  task automatic new_session(input logic [3:0] channels, input logic [31:0] distance[CHANNELS]);
    logic [15:0] value;
    reg_write(REG_STATUS, 16'hffff);
    reg_write(REG_CONTROL, 16'h000f & ~16'(channels));
    wait_cycles(LONG_DISABLE);
    reg_write(REG_CONTROL, 16'h000f);
    wait_cycles(20);
    for (int ch = 0; ch < CHANNELS; ch++)
      if (channels[ch])
        feed[ch] += distance[ch];
    for (int i = 0; i < 4; i++)
      for (int ch = 0; ch < CHANNELS; ch++)
        if (channels[ch])
          void'(deliver(ch, 40 + 300 * i + 16 * ch, i % 2 == 0 ? 2'b11 : 2'b01));
    wait_drained();
    reg_read(REG_STATUS, value);
    if (value[7:0] != 8'h00)
      fail($sformatf("STATUS reads %04h after new sessions on channels %04b", value, channels));
  endtask

  // A one-beat message meets the disable of its channel at the merge, sent
  // on line A 'delay' core cycles after the CONTROL data word. Egress is held
  // inside a long message of another channel until the channel is enabled
  // again and its next message has arrived. A message that passed the merge
  // before the disable keeps the session open, so it leaves first, while one
  // dropped there leaves nothing and the next message starts a new session.
  task automatic disable_at_merge(input int channel, input int delay, inout int passed, inout int dropped);
    message      head;
    logic [15:0] accepted [2];
    logic [15:0] late     [2];
    sink_ready = 0;
    void'(deliver(channel == 0 ? 1 : 0, 1024, 2'b01));
    for (int n = 0; !out_tvalid; n++) begin
      if (n == 1000) begin
        fail("the long message did not reach egress");
        break;
      end
      @(posedge clk_core);
    end
    reg_read(REG_ACCEPTED, accepted[0]);
    reg_read(REG_LATE, late[0]);

    head = new_message(channel, 16 + delay);
    ring_driven = 0;
    fork
      reg_write(REG_CONTROL, 16'h000f & ~(16'd1 << channel));
      begin
        wait (ring_driven == 2);
        wait_cycles(delay);
        send(head, 2'b01);
      end
    join
    wait_lines_idle();
    wait_cycles(10);
    reg_read(REG_ACCEPTED, accepted[1]);
    reg_read(REG_LATE, late[1]);
    if (accepted[1] - accepted[0] == 16'd1 && late[1] == late[0]) begin
      expect_message(head);
      passed++;
    end else if (late[1] - late[0] == 16'd1 && accepted[1] == accepted[0])
      dropped++;
    else
      fail($sformatf("ch %0d seq %0d sent %0d cycles after the CONTROL word: line A accepted %0d and late %0d",
                     channel, head.seq, delay, accepted[1] - accepted[0], late[1] - late[0]));

    reg_write(REG_CONTROL, 16'h000f);
    void'(deliver(channel, 48, 2'b01));
    wait_lines_idle();
    wait_cycles(20);
    sink_ready = 1;
    wait_drained();
  endtask

  task automatic run_enable_late_copy();
    logic [15:0] gaps [CHANNELS];
    bring_up();
    foreach (feed[ch])
      feed[ch] = 32'd5000 + 1000 * ch;
    configure(ENABLE_TIMEOUT, ENABLE_TICK);
    for (int i = 0; i < 2; i++)
      for (int ch = 0; ch < CHANNELS; ch++)
        void'(deliver(ch, 64 + 16 * ch, 2'b11));
    wait_drained();
    for (int ch = 0; ch < CHANNELS; ch++)
      reg_read(REG_GAPS + 8'(ch), gaps[ch]);

    $display("case enable_late_copy line B copy of a sent message arrives after a short disable");
    disable_under_copies(1, 10);
    $display("case enable_late_copy line B copies of three sent messages arrive after a short disable");
    disable_under_copies(3, 10);
    $display("case enable_late_copy line B copy arrives 40 cycles after the enable");
    disable_under_copies(1, 40);

    $display("case enable_late_copy channel 2 starts a session far behind after a long disable");
    new_session(4'b0100, '{0, 0, 32'hffff0000, 0});
    $display("case enable_late_copy channel 3 starts a session far ahead after a long disable");
    new_session(4'b1000, '{0, 0, 0, 32'd100000});
    $display("case enable_late_copy every channel starts a session behind its floor after a long disable");
    new_session(4'b1111, '{32'hffffffff, 32'hfffffff0, 32'h80000000, 32'hffff0000});

    $display("case enable_late_copy header sent %0d to %0d cycles after the CONTROL data word meets the disable",
             MERGE_FIRST, MERGE_LAST);
    for (int ch = 0; ch < CHANNELS; ch++) begin
      int passed;
      int dropped;
      passed  = 0;
      dropped = 0;
      for (int delay = MERGE_FIRST; delay <= MERGE_LAST; delay++)
        disable_at_merge(ch, delay, passed, dropped);
      $display("  ch %0d: %0d headers passed the merge and %0d were dropped there", ch, passed, dropped);
      if (passed == 0 || dropped == 0)
        fail($sformatf("ch %0d: the sweep did not cross the cycle in which the disable takes effect", ch));
    end

    for (int ch = 0; ch < CHANNELS; ch++)
      reg_check(REG_GAPS + 8'(ch), gaps[ch], "GAPS after the disables");
  endtask

  // ==========================================================================
  // Floor kept after a disable
  // ==========================================================================

  // tready low on line A with a beat offered
  bit stall_watch  = 0;
  int stall_cycles = 0;

  always @(posedge clk_core)
    if (stall_watch && in_tvalid[0] && !in_tready[0])
      stall_cycles++;

  // Line A delivers 'copies' one-beat messages of channel 1, which leave, and
  // the channel is disabled and enabled again, so it keeps a floor. Line B
  // then sends its copies of them back to back while line A starts the next
  // messages in the same cycle at full rate.
  task automatic late_copies(input int copies);
    message      sent[$];
    int          from;
    logic [15:0] late [2];
    from = egress_log.size();
    for (int i = 0; i < copies; i++)
      sent.push_back(deliver(1, 16, 2'b01));
    wait_sent(sent[copies - 1], from);
    reg_write(REG_CONTROL, 16'h000d);
    wait_cycles(40);
    reg_write(REG_CONTROL, 16'h000f);
    wait_cycles(10);
    reg_read(REG_LATE_B, late[0]);

    stall_cycles = 0;
    stall_watch  = 1;
    @(posedge clk_core);
    foreach (sent[i])
      send(sent[i], 2'b10);
    for (int i = 0; i < NEW_MESSAGES; i++)
      void'(deliver(1, 16, 2'b01));
    wait_drained();
    stall_watch = 0;

    reg_read(REG_LATE_B, late[1]);
    $display("  line A stalled %0d cycles, line B dropped %0d copies as late", stall_cycles, late[1] - late[0]);
    if (stall_cycles > 0)
      fail($sformatf("line A held %0d cycles by %0d late copies on line B", stall_cycles, copies));
    if (late[1] - late[0] != 16'(copies))
      fail($sformatf("line B dropped %0d of %0d copies as late", late[1] - late[0], copies));
  endtask

  // Channel 2 keeps a floor from a disable. A session numbered behind it is
  // dropped after the enable, and starts once TIMEOUT is written to 0 in a
  // second disable.
  task automatic floor_timeout_zero();
    message      behind;
    logic [15:0] late [2];
    feed[2] -= 32'd100;

    reg_write(REG_CONTROL, 16'h000b);
    wait_cycles(40);
    reg_write(REG_CONTROL, 16'h000f);
    wait_cycles(10);
    reg_read(REG_LATE, late[0]);
    behind = new_message(2, 48);
    send(behind, 2'b01);
    wait_lines_idle();
    wait_cycles(50);
    reg_read(REG_LATE, late[1]);
    if (late[1] - late[0] != 16'd1)
      fail($sformatf("ch 2 seq %0d behind the floor: line A dropped %0d headers as late, expected 1", behind.seq,
                     late[1] - late[0]));

    reg_write(REG_CONTROL, 16'h000b);
    wait_cycles(40);
    reg_write(REG_TIMEOUT, 16'h0000);
    reg_check(REG_TIMEOUT, 16'h0000, "TIMEOUT written to 0");
    reg_write(REG_CONTROL, 16'h000f);
    wait_cycles(10);
    reg_read(REG_LATE, late[0]);
    behind = deliver(2, 48, 2'b11);
    wait_lines_idle();
    wait_cycles(50);
    reg_read(REG_LATE, late[1]);
    $display("  ch 2 seq %0d behind the floor with TIMEOUT 0: line A dropped %0d headers as late", behind.seq,
             late[1] - late[0]);
    if (pending() > 0) begin
      fail($sformatf("ch 2 seq %0d did not start a session with TIMEOUT 0", behind.seq));
      expected[2].delete();
    end

    // The floor must have expired by the write alone, with no tick since it
    // started.
    if (cycle - release_cycle > FLOOR_TICK - 1000)
      fail("the floor case ran into the second tick period");
  endtask

  task automatic run_kept_floor();
    bring_up();
    configure(FLOOR_TIMEOUT, FLOOR_TICK);
    foreach (feed[ch])
      feed[ch] = 32'd3000 + 1000 * ch;
    for (int ch = 0; ch < CHANNELS; ch++)
      void'(deliver(ch, 16, 2'b11));
    wait_drained();

    foreach (LATE_COPIES[i]) begin
      $display("case kept_floor line B sends %0d late copies after the enable while line A starts at full rate",
               LATE_COPIES[i]);
      late_copies(LATE_COPIES[i]);
    end
    $display("case kept_floor session behind the floor after TIMEOUT is written to 0");
    floor_timeout_zero();
  endtask

  // ==========================================================================
  // Head timeout after a retiring head
  // ==========================================================================

  // Align to the tick: the prescaler runs free, so a start that is a whole
  // number of tick periods after the last starts at the same phase.
  task automatic align(input longint period);
    while (cycle % period != 0)
      @(posedge clk_core);
  endtask

  // Head N is held at egress past the timeout, N+2 waits, and N+1 comes on
  // line B 20 cycles after N leaves. Release 'offset' sweeps the tick phase.
  task automatic held_head(input int channel, input int offset);
    message head;
    message second;
    message behind;
    int     from;
    align(2 * HEAD_TICK);
    from       = egress_log.size();
    sink_ready = 0;
    head    = new_message(channel, 81 + offset % 20);
    second  = new_message(channel, 48);
    behind  = new_message(channel, 33);
    expect_message(head);
    expect_message(second);
    expect_message(behind);
    send(head, 2'b01);
    wait_cycles(300 + offset - 40);
    send(behind, 2'b01);
    wait_cycles(40);
    sink_ready = 1;
    wait_sent(head, from);
    wait_cycles(20);
    send(second, 2'b10);
    wait_drained();
  endtask

  task automatic run_held_head();
    bring_up();
    foreach (feed[ch])
      feed[ch] = 32'd700 + 100 * ch;
    configure(HEAD_TIMEOUT, HEAD_TICK);
    for (int ch = 0; ch < CHANNELS; ch++)
      void'(deliver(ch, 16, 2'b11));
    wait_drained();

    $display("case held_head head held at egress for 300 cycles and more, release at 8 points over two ticks");
    for (int point = 0; point < 8; point++)
      held_head(point % CHANNELS, 2 * HEAD_TICK * point / 8);
  endtask

  // N has lost its second fragment and times out, N+2 came 120 cycles after
  // N, and N+1 comes on line B 20 cycles after N's gap record.
  task automatic timed_out_head(input int channel, input int later_by);
    message head;
    message second;
    message behind;
    int     from;
    from    = egress_log.size();
    head    = new_message(channel, 600);
    second  = new_message(channel, 64 + 16 * channel);
    behind  = new_message(channel, 17);
    expect_gap(channel, head.seq, 1);
    expect_message(second);
    expect_message(behind);
    send(head, 2'b01, 1);
    wait_cycles(later_by);
    send(behind, 2'b01);
    wait_sent(head, from);
    wait_cycles(20);
    send(second, 2'b10);
    wait_drained();
  endtask

  task automatic run_timed_out_head();
    bring_up();
    foreach (feed[ch])
      feed[ch] = 32'd900 + 100 * ch;
    configure(HEAD_TIMEOUT, HEAD_TICK);
    for (int ch = 0; ch < CHANNELS; ch++)
      void'(deliver(ch, 16, 2'b11));
    wait_drained();

    $display("case timed_out_head head times out with its second fragment lost, next head 20 cycles later");
    for (int i = 0; i < 8; i++)
      timed_out_head(i % CHANNELS, 110 + 3 * i);
  endtask

  // N never arrives, so N+1 waits past the timeout and leaves after N's gap
  // record. N+3 comes 'later_by' cycles after that record, and N+2 on line B
  // 20 cycles after N+1 leaves. The retired N+1 keeps its expired age until
  // its clear a cycle later, and N+3 is still young, so N+2 must not time out.
  task automatic lost_head(input int channel, input int later_by);
    message      head;
    message      waiting;
    message      second;
    message      behind;
    int          from;
    logic [15:0] gaps [2];
    logic [15:0] sent [2];
    logic [15:0] late [2];
    reg_read(REG_GAPS + 8'(channel), gaps[0]);
    reg_read(REG_SENT + 8'(channel), sent[0]);
    reg_read(REG_LATE_B, late[0]);

    from    = egress_log.size();
    head    = new_message(channel, 40);
    waiting = new_message(channel, 600 + 16 * channel);
    second  = new_message(channel, 48);
    behind  = new_message(channel, 17 + channel);
    expect_gap(channel, head.seq, 1);
    expect_message(waiting);
    expect_message(second);
    expect_message(behind);
    send(waiting, 2'b01);
    wait_sent(head, from);
    wait_cycles(later_by);
    send(behind, 2'b01);
    wait_sent(waiting, from);
    wait_cycles(20);
    send(second, 2'b10);
    wait_drained();

    reg_read(REG_GAPS + 8'(channel), gaps[1]);
    reg_read(REG_SENT + 8'(channel), sent[1]);
    reg_read(REG_LATE_B, late[1]);
    if (gaps[1] - gaps[0] != 16'd1 || sent[1] - sent[0] != 16'd3 || late[1] != late[0])
      fail($sformatf("ch %0d seq %0d lost: GAPS rose by %0d, SENT by %0d and line B late by %0d, expected 1, 3 and 0",
                     channel, head.seq, gaps[1] - gaps[0], sent[1] - sent[0], late[1] - late[0]));
  endtask

  task automatic run_lost_head();
    bring_up();
    foreach (feed[ch])
      feed[ch] = 32'd1100 + 100 * ch;
    configure(HEAD_TIMEOUT, HEAD_TICK);
    for (int ch = 0; ch < CHANNELS; ch++)
      void'(deliver(ch, 16, 2'b11));
    wait_drained();

    $display("case lost_head head never arrives, the next message leaves after its gap record, N+2 20 cycles later");
    for (int i = 0; i < 8; i++)
      lost_head(i % CHANNELS, 2 * i);
  endtask

  // ==========================================================================
  // First headers of one channel on both lines
  // ==========================================================================

  function automatic int other_channel(int channel, int n);
    return (channel + 1 + n % (CHANNELS - 1)) % CHANNELS;
  endfunction

  // The channel is disabled past the expiry of its floor, so it starts a new
  // session at 'base'. Line 'low' then offers message 'base' and the other
  // line message base + 'distance' in the same cycle, the first header of the
  // channel on each line. In the cycle before, line 'previous' alone sends a
  // message of another channel (neither for -1). With 'busy' the other
  // channels carry copies on both lines before the pair and between the
  // channel's later messages.
  task automatic first_pair(input int channel, input int low, input int distance, input int previous,
                            input bit busy, input logic [31:0] base);
    message      pair[$];
    message      lead[$];
    message      prior;
    int          high;
    longint      pair_cycle;
    logic [15:0] late [LINES][2];
    logic [15:0] gaps [2];
    high = low ^ 1;

    reg_write(REG_CONTROL, 16'h000f & ~(16'd1 << channel));
    wait_cycles(PAIR_DISABLE);
    reg_write(REG_CONTROL, 16'h000f);
    wait_cycles(10);
    reg_read(REG_LATE, late[0][0]);
    reg_read(REG_LATE_B, late[1][0]);
    reg_read(REG_GAPS + 8'(channel), gaps[0]);

    // New session
    feed[channel] = base;
    for (int i = 0; i < distance + PAIR_TRAIL; i++) begin
      pair.push_back(new_message(channel, 1 + 5 * i));
      expect_message(pair[i]);
    end

    // Lead and previous cycle
    @(posedge clk_core);
    if (busy)
      for (int i = 0; i < PAIR_LEAD; i++) begin
        lead.push_back(deliver(other_channel(channel, i), 16, 2'b11));
        @(posedge clk_core);
      end
    prior = null;
    if (previous >= 0)
      prior = deliver(other_channel(channel, 1), 12, 2'(1 << previous));
    @(posedge clk_core);

    // Pair, then the rest of each line
    send(pair[0], 2'b01 << low);
    send(pair[distance], 2'b01 << high);
    for (int i = 1; i < pair.size(); i++) begin
      if (busy && i <= PAIR_TRAIL)
        void'(deliver(other_channel(channel, i), 16, 2'b11));
      send(pair[i], 2'b01 << low);
      if (distance + i < pair.size())
        send(pair[distance + i], 2'b01 << high);
    end
    wait_drained();

    // Timing of the case at the line inputs
    pair_cycle = pair[0].start[low];
    if (pair[distance].start[high] != pair_cycle)
      fail($sformatf("ch %0d seq %0d on line %0d started in cycle %0d, seq %0d on line %0d in cycle %0d", channel,
                     pair[0].seq, low, pair_cycle, pair[distance].seq, high, pair[distance].start[high]));
    if (prior != null && prior.start[previous] != pair_cycle - 1)
      fail($sformatf("ch %0d: the previous header started %0d cycles before the pair", prior.channel,
                     pair_cycle - prior.start[previous]));
    if (busy && (lead[PAIR_LEAD - 1].start[0] != pair_cycle - 2 || lead[PAIR_LEAD - 1].start[1] != pair_cycle - 2))
      fail($sformatf("ch %0d: the lead ended %0d and %0d cycles before the pair", lead[PAIR_LEAD - 1].channel,
                     pair_cycle - lead[PAIR_LEAD - 1].start[0], pair_cycle - lead[PAIR_LEAD - 1].start[1]));

    reg_read(REG_LATE, late[0][1]);
    reg_read(REG_LATE_B, late[1][1]);
    reg_read(REG_GAPS + 8'(channel), gaps[1]);
    if (late[0][1] != late[0][0] || late[1][1] != late[1][0])
      fail($sformatf("ch %0d first headers seq %0d on line %0d and %0d on line %0d: lines dropped %0d and %0d as late",
                     channel, pair[0].seq, low, pair[distance].seq, high, late[0][1] - late[0][0],
                     late[1][1] - late[1][0]));
    if (gaps[1] != gaps[0])
      fail($sformatf("ch %0d: GAPS rose by %0d in the new session", channel, gaps[1] - gaps[0]));
  endtask

  task automatic run_first_pair();
    int number;
    bring_up();
    foreach (feed[ch])
      feed[ch] = 32'd200 + 1000 * ch;
    configure(PAIR_TIMEOUT, PAIR_TICK);
    for (int ch = 0; ch < CHANNELS; ch++)
      void'(deliver(ch, 16, 2'b11));
    wait_drained();

    number = 0;
    for (int busy = 0; busy < 2; busy++)
      for (int previous = -1; previous < LINES; previous++) begin
        $display("case first_pair first headers in one cycle, other channels %0s, previous cycle %0s",
                 busy ? "busy" : "idle", previous < 0 ? "idle" : previous == 0 ? "line A" : "line B");
        for (int low = 0; low < LINES; low++)
          foreach (PAIR_STEPS[d]) begin
            first_pair(number % CHANNELS, low, PAIR_STEPS[d], previous, 1'(busy),
                       PAIR_BASES[(number / CHANNELS) % 4]);
            number++;
          end
      end
  endtask

  // ==========================================================================
  // Top
  // ==========================================================================

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "ring_runs";
    $display("run %s, clk_core %0.3f ns, clk_ring %0.3f ns", test_name, period_ns, RING_PERIOD_NS);

    case (test_name)
      "ring_runs":        run_ring_runs();
      "enable_late_copy": run_enable_late_copy();
      "held_head":        run_held_head();
      "timed_out_head":   run_timed_out_head();
      "lost_head":        run_lost_head();
      "kept_floor":       run_kept_floor();
      "first_pair":       run_first_pair();
      default:            fail($sformatf("unknown test %s", test_name));
    endcase

    wait_drained();
    wait_cycles(20);
    if (pending() > 0)
      fail($sformatf("%0d records never left egress", pending()));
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
