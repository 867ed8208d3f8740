// ============================================================================
// rsm_tb.sv    Self-checking top-level testbench of the reassembler
// ============================================================================

module rsm_tb;

  import rsm_pkg::*;
  import rsm_model_pkg::*;
  import rsm_stimulus_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Constants
  // ==========================================================================

  // The ring period is 0.14% long so that the phase between the clocks
  // sweeps a whole core cycle every 75 ring cycles.
  localparam real    RING_PERIOD_NS  = 10.014;
  localparam real    RING_OFFSET_NS  = 3.217;
  localparam real    MIN_RESET_NS    = 4.0 * RING_PERIOD_NS + 0.1;
  localparam real    JOINT_CORE_NS   = 5.0 * RING_PERIOD_NS + 0.1;

  localparam logic [1:0] OP_WRITE    = 2'd1;
  localparam logic [1:0] OP_READ     = 2'd2;
  localparam logic [1:0] OP_RESULT   = 2'd3;

  localparam logic [1:0] ST_OK       = 2'd1;
  localparam logic [1:0] ST_BUSY     = 2'd2;
  localparam logic [1:0] ST_RESET    = 2'd3;

  localparam logic [7:0] REG_CONTROL = 8'h00;
  localparam logic [7:0] REG_TIMEOUT = 8'h01;
  localparam logic [7:0] REG_TICK    = 8'h02;
  localparam logic [7:0] REG_STATUS  = 8'h03;
  localparam logic [7:0] REG_LINE    = 8'h10;
  localparam logic [7:0] REG_SENT    = 8'h18;
  localparam logic [7:0] REG_GAPS    = 8'h1c;
  localparam logic [7:0] REG_NO_SLOT = 8'h20;

  // Cycles from the last beat before a line stall to tready low, less the
  // timer's own count from start to expiry
  localparam int     STALL_OFFSET    = 3;

  localparam int     READY_ON        = 0;
  localparam int     READY_OFF       = 1;
  localparam int     READY_RANDOM    = 2;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  real    period_ns = 1.111;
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

  logic                  in_tvalid [LINES];
  logic                  in_tready [LINES];
  logic [BEAT_W-1:0]     in_tdata  [LINES];
  logic [KEEP_W-1:0]     in_tkeep  [LINES];
  logic                  in_tlast  [LINES];
  logic [IN_USER_W-1:0]  in_tuser  [LINES];

  logic                  out_tvalid;
  logic                  out_tready;
  logic [BEAT_W-1:0]     out_tdata;
  logic [KEEP_W-1:0]     out_tkeep;
  logic                  out_tlast;
  logic [OUT_USER_W-1:0] out_tuser;

  logic                  ring_in_valid = 1'b0;
  logic [RING_W-1:0]     ring_in_data  = '0;
  logic                  ring_out_valid;
  logic [RING_W-1:0]     ring_out_data;

  logic [15:0]           scan_out;

  initial begin
    for (int l = 0; l < LINES; l++) begin
      in_tvalid[l]  = 1'b0;
      in_tdata[l]   = '0;
      in_tkeep[l]   = '0;
      in_tlast[l]   = 1'b0;
      in_tuser[l]   = '0;
      next_valid[l] = 1'b0;
      next_data[l]  = '0;
      next_keep[l]  = '0;
      next_last[l]  = 1'b0;
      next_user[l]  = '0;
    end
    out_tready = 1'b0;
    next_ready = 1'b0;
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

  rsm_model      model;
  line_parser    parser [LINES];

  // line drivers
  line_fragment  line_queue   [LINES][$];
  line_fragment  line_current [LINES];
  int            line_beat    [LINES];
  int            line_idle    [LINES];
  int            line_stall   [LINES];
  bit            line_flush   [LINES];

  // values applied to the inputs just after each edge
  logic                  next_valid [LINES];
  logic [BEAT_W-1:0]     next_data  [LINES];
  logic [KEEP_W-1:0]     next_keep  [LINES];
  logic                  next_last  [LINES];
  logic [IN_USER_W-1:0]  next_user  [LINES];
  logic                  next_ready;

  // egress sink
  int            ready_mode = READY_ON;
  int            ready_pct  = 100;
  egress_item    out_item;
  longint        out_first_valid = -1;
  logic          prev_valid;
  logic          prev_ready;
  logic [BEAT_W-1:0]     prev_data;
  logic [KEEP_W-1:0]     prev_keep;
  logic                  prev_last;
  logic [OUT_USER_W-1:0] prev_user;
  longint        egress_beats;
  longint        last_egress_cycle;

  // reset tracking
  int            core_low_edges;
  int            core_high_edges;
  longint        release_cycle;
  bit            reset_seen;

  // line rate window
  bit            rate_check;
  longint        rate_presented [LINES];
  longint        rate_beats     [LINES];
  longint        rate_ready_low [LINES];

  // egress rate window
  bit            egress_measure;
  longint        egress_window_beats;
  longint        egress_window_first;
  longint        egress_window_last;

  // both lines carry the same traffic in the same cycles
  bit            lockstep_watch;

  // line A stall timer
  bit            stall_watch;
  longint        stall_last_beat;
  longint        stall_fall;

  // latency
  bit            latency_on;
  longint        latency_worst;
  int            latency_count;

  // traffic bookkeeping
  logic [31:0]   feed_seq [CHANNELS];
  bit            used     [CHANNELS];
  int            no_slot_expected;
  bit            no_slot_exact = 1;
  int            load_beats      = 14000;
  int            random_messages = 700;
  int            random_length   = 900;

  // ring
  logic [31:0]   ring_frames[$];
  logic [15:0]   ring_word0;
  bit            ring_half;
  bit            ring_expect_loss;

  function automatic void fail(string text);
    model.fail(text);
  endfunction

  // ==========================================================================
  // Core-clock monitors and drivers
  // ==========================================================================

  function automatic bit core_reset_window();
    return !rst_core_n || core_high_edges <= 2;
  endfunction

  function automatic void drive_idle(int l);
    next_valid[l] = 1'b0;
    next_data[l] = random_beat();
    next_user[l] = {$urandom, $urandom};
    next_keep[l] = 16'($urandom);
    next_last[l] = 1'($urandom);
  endfunction

  function automatic void drive_line(int l);
    line_fragment f;
    if (in_tvalid[l] && in_tready[l] && line_current[l] != null) begin
      line_beat[l]++;
      if (line_beat[l] == line_current[l].beats.size())
        line_current[l] = null;
    end

    if (line_flush[l]) begin
      line_queue[l].delete();
      line_current[l] = null;
      line_flush[l]   = 0;
      line_idle[l]    = 0;
      drive_idle(l);
      return;
    end

    if (in_tvalid[l] && !in_tready[l] && line_current[l] != null)
      return;

    if (line_current[l] == null) begin
      if (line_queue[l].size() == 0 || cycle < line_queue[l][0].start_cycle) begin
        drive_idle(l);
        return;
      end
      if (line_idle[l] < line_queue[l][0].idle_before) begin
        line_idle[l]++;
        drive_idle(l);
        return;
      end
      line_current[l] = line_queue[l].pop_front();
      line_beat[l]    = 0;
      line_idle[l]    = 0;
      line_stall[l]   = line_current[l].stall_cycles;
    end

    f = line_current[l];
    if (line_beat[l] == f.stall_at && line_stall[l] > 0) begin
      line_stall[l]--;
      drive_idle(l);
      return;
    end
    next_valid[l] = 1'b1;
    next_data[l] = f.beats[line_beat[l]];
    next_last[l] = (line_beat[l] == f.beats.size() - 1);
    next_keep[l] = (line_beat[l] == f.beats.size() - 1) ? f.keep_last : 16'hffff;
    next_user[l] = (line_beat[l] == 0) ? IN_USER_W'(f.header) : {$urandom, $urandom};
  endfunction

  function automatic void drive_sink();
    case (ready_mode)
      READY_ON:  next_ready = 1'b1;
      READY_OFF: next_ready = 1'b0;
      default:   next_ready = ($urandom % 100) < ready_pct;
    endcase
  endfunction

  bit trace_egress;
  initial trace_egress = $test$plusargs("trace_egress");

  function automatic void finish_item(egress_item item);
    longint k;
    if (trace_egress)
      $display("egress %0d ch %0d seq %0d %s %0d beats, error %0d", cycle, item.channel, item.seq,
               item.gap ? "gap" : "message", item.gap ? int'(item.beats[0][31:0]) : item.beats.size(), item.error);
    k = model.key(item.channel, item.seq);
    if (!item.gap && model.messages.exists(k)) begin
      logic [15:0] offset;
      longint      first;
      first  = model.messages[k].first_cycle;
      offset = item.timestamp - 16'(first - release_cycle);
      if (longint'(offset) > item.first_valid_cycle - first)
        fail($sformatf("ch %0d seq %0d: timestamp %0d outside its arrival window", item.channel, item.seq,
                       item.timestamp));
    end
    if (latency_on && !item.gap && model.messages.exists(k)) begin
      longint done_at;
      done_at = -1;
      foreach (model.messages[k].copies[i])
        if (model.messages[k].copies[i].done &&
            (done_at < 0 || model.messages[k].copies[i].done_cycle < done_at))
          done_at = model.messages[k].copies[i].done_cycle;
      if (done_at >= 0) begin
        if (item.first_valid_cycle - done_at > latency_worst)
          latency_worst = item.first_valid_cycle - done_at;
        latency_count++;
      end
    end
    model.egress(item);
  endfunction

  function automatic void monitor_egress();
    if (core_reset_window()) begin
      out_item        = null;
      out_first_valid = -1;
      prev_valid      = 1'b0;
      return;
    end

    // AXI4-Stream master rules
    if (prev_valid && !prev_ready) begin
      if (!out_tvalid)
        fail("out_tvalid fell without out_tready");
      else if (out_tdata != prev_data || out_tkeep != prev_keep || out_tlast != prev_last ||
               out_tuser != prev_user)
        fail("egress beat changed while stalled");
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

    egress_beats++;
    last_egress_cycle = cycle;
    if (egress_measure) begin
      if (egress_window_beats == 0)
        egress_window_first = cycle;
      egress_window_last = cycle;
      egress_window_beats++;
    end

    begin
      out_user_t user;
      user = out_user_t'(out_tuser);
      if (out_item == null) begin
        out_item = new();
        out_item.channel           = int'(user.channel);
        out_item.seq               = user.seq;
        out_item.gap               = user.gap;
        out_item.error             = user.error;
        out_item.length            = int'(user.length);
        out_item.timestamp         = user.timestamp;
        out_item.first_valid_cycle = out_first_valid;
      end else if (int'(user.channel) != out_item.channel || user.seq != out_item.seq ||
                   user.gap != out_item.gap || user.error != out_item.error ||
                   int'(user.length) != out_item.length || user.timestamp != out_item.timestamp)
        fail($sformatf("ch %0d seq %0d: tuser changed within the message", out_item.channel, out_item.seq));
      if (!out_tlast && out_tkeep != 16'hffff)
        fail($sformatf("ch %0d seq %0d: partial tkeep before tlast", out_item.channel, out_item.seq));
      out_item.beats.push_back(out_tdata);
      out_first_valid = -1;
      if (out_tlast) begin
        out_item.keep_last  = out_tkeep;
        out_item.done_cycle = cycle;
        finish_item(out_item);
        out_item = null;
      end else if (out_item.beats.size() > 600) begin
        fail("egress message longer than 8192 bytes");
        out_item = null;
      end
    end
  endfunction

  always @(posedge clk_core) begin
    model.now = cycle;

    // reset tracking and the no-transfer-in-reset rule
    if (!rst_core_n) begin
      core_low_edges++;
      core_high_edges = 0;
      if (core_low_edges == 1) begin
        model.core_reset();
        no_slot_expected = 0;
        no_slot_exact    = 1;
        for (int l = 0; l < LINES; l++)
          parser[l].reset();
      end
    end else begin
      core_high_edges++;
      core_low_edges = 0;
    end
    // Two synchroniser stages, the gate latch and the reset edge come before
    // the port registers clear, so they are judged from the fifth low edge.
    if ((!rst_core_n && core_low_edges >= 5 && reset_seen) || (rst_core_n && core_high_edges <= 2)) begin
      if (in_tready[0] || in_tready[1])
        fail("a line is ready while the core is in reset");
      if (out_tvalid)
        fail("out_tvalid is high while the core is in reset");
    end
    if (rst_core_n && core_high_edges == 1) begin
      release_cycle = cycle;
      reset_seen    = 1;
    end
    if (rst_core_n && core_high_edges == 4 && (!in_tready[0] || !in_tready[1]))
      fail("a line is not ready three cycles after the core reset");

    // ingress
    for (int l = 0; l < LINES; l++) begin
      if (!rst_core_n)
        parser[l].reset();
      else
        parser[l].cycle(in_tready[l], in_tvalid[l] && in_tready[l], in_tdata[l], in_tlast[l], in_tuser[l]);
      if (rate_check) begin
        if (!in_tready[l]) begin
          if (rate_ready_low[l] == 0)
            fail($sformatf("line %s tready fell in the rate window", l == 0 ? "A" : "B"));
          rate_ready_low[l]++;
        end
        if (in_tvalid[l]) begin
          rate_presented[l]++;
          if (in_tready[l])
            rate_beats[l]++;
        end
      end
    end

    monitor_egress();

    // lines out of step once line A stalls alone
    if (lockstep_watch && !in_tready[0] && in_tready[1])
      lockstep_watch = 0;
    if (lockstep_watch && in_tready[0] && !in_tready[1])
      fail("line B stalled while line A, with the same traffic, was ready");

    if (stall_watch && stall_fall < 0) begin
      if (in_tvalid[0] && in_tready[0])
        stall_last_beat = cycle;
      else if (!in_tready[0] && stall_last_beat >= 0)
        stall_fall = cycle;
    end

    for (int l = 0; l < LINES; l++)
      drive_line(l);
    drive_sink();
    cycle++;
  end

  // The units' flops sit behind clock gates and fire a delta after the edge,
  // so the inputs change 100 ps after it to keep the bench out of that race.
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

  bit ring_trace;
  initial ring_trace = $test$plusargs("ring_trace");

  always @(posedge clk_ring) begin
    if (ring_trace)
      $display("ring %0t rst %0d in %0d %04h out %0d %04h", $time, rst_ring_n, ring_in_valid, ring_in_data,
               ring_out_valid, ring_out_data);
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

  task automatic ring_frame(input logic [15:0] word0, input logic [15:0] word1,
                            output bit returned, output logic [31:0] frame);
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
    returned = 0;
    frame    = '0;
    repeat (4) begin
      @(posedge clk_ring);
      #0.5;
      if (ring_frames.size() > 0) begin
        returned = 1;
        frame    = ring_frames.pop_front();
        break;
      end
    end
    if (returned && ring_frames.size() > 0)
      fail("ring returned more frames than were sent");
  endtask

  // One access frame with hop 0, checked on its way back
  task automatic ring_access(input logic [1:0] op, input logic [7:0] addr, input logic [15:0] data,
                             output bit returned, output logic [1:0] status, output logic [15:0] word1);
    logic [31:0] frame;
    ring_frame({4'd0, op, 2'b00, addr}, data, returned, frame);
    status = frame[25:24];
    word1  = frame[15:0];
    if (!returned) begin
      if (!ring_expect_loss)
        fail($sformatf("ring frame op %0d addr %02h was lost", op, addr));
      return;
    end
    if (frame[31:28] != 4'hf)
      fail($sformatf("ring frame came back with hop %0d", frame[31:28]));
    if (frame[27:26] != op || frame[23:16] != addr)
      fail($sformatf("ring frame came back as op %0d addr %02h", frame[27:26], frame[23:16]));
    if (status == 2'd0)
      fail("ring frame came back without a status");
    if (op != OP_RESULT && status != ST_OK && word1 != data)
      fail("ring frame data changed on a refused access");
    if (op == OP_WRITE && word1 != data)
      fail("ring write data changed");
  endtask

  task automatic ring_write(input logic [7:0] addr, input logic [15:0] data, output logic [1:0] status);
    bit          returned;
    logic [15:0] word1;
    for (int attempt = 0; attempt < 60; attempt++) begin
      ring_access(OP_WRITE, addr, data, returned, status, word1);
      if (!returned) begin
        status = 2'd0;
        return;
      end
      if (status != ST_BUSY)
        return;
    end
    fail($sformatf("ring write to %02h stays busy", addr));
  endtask

  task automatic ring_read(input logic [7:0] addr, output logic [15:0] data, output logic [1:0] status);
    bit returned;
    data = '0;
    for (int attempt = 0; attempt < 60; attempt++) begin
      ring_access(OP_READ, addr, 16'h0000, returned, status, data);
      if (!returned) begin
        status = 2'd0;
        return;
      end
      if (status != ST_BUSY)
        break;
    end
    if (status != ST_OK)
      return;
    for (int attempt = 0; attempt < 60; attempt++) begin
      ring_access(OP_RESULT, addr, 16'h0000, returned, status, data);
      if (!returned) begin
        status = 2'd0;
        return;
      end
      if (status != ST_BUSY)
        return;
    end
    fail($sformatf("ring read of %02h never completes", addr));
  endtask

  task automatic reg_write(input logic [7:0] addr, input logic [15:0] data);
    logic [1:0] status;
    ring_write(addr, data, status);
    if (status != ST_OK)
      fail($sformatf("ring write to %02h refused with status %0d", addr, status));
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [15:0] data);
    logic [1:0] status;
    ring_read(addr, data, status);
    if (status != ST_OK)
      fail($sformatf("ring read of %02h refused with status %0d", addr, status));
  endtask

  task automatic reg_check(input logic [7:0] addr, input logic [15:0] expected, input string what);
    logic [15:0] data;
    reg_read(addr, data);
    if (data != expected)
      fail($sformatf("%s: register %02h reads %04h, expected %04h", what, addr, data, expected));
  endtask

  task automatic configure(input int timeout, input int tick);
    reg_write(REG_TIMEOUT, 16'(timeout));
    reg_write(REG_TICK, 16'(tick));
    reg_check(REG_TIMEOUT, 16'(timeout), "timeout");
    reg_check(REG_TICK, 16'(tick), "tick");
    model.timeout     = timeout;
    model.tick_period = tick;
  endtask

  task automatic set_channels(input logic [3:0] mask);
    reg_write(REG_CONTROL, {12'h000, mask});
    reg_check(REG_CONTROL, {12'h000, mask}, "control");
    model.set_enable(mask);
  endtask

  // ==========================================================================
  // Traffic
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

  task automatic wait_lines_idle(input int limit = 400000);
    int n;
    n = 0;
    while (!lines_idle()) begin
      @(posedge clk_core);
      n++;
      if (n == limit) begin
        fail("lines did not finish sending");
        return;
      end
    end
  endtask

  function automatic bit drained();
    for (int ch = 0; ch < CHANNELS; ch++)
      if (used[ch] && model.enable[ch] && (!model.synced[ch] || model.cursor[ch] != feed_seq[ch]))
        return 0;
    return out_item == null && !out_tvalid;
  endfunction

  task automatic wait_drained(input int limit = 100000);
    int n;
    wait_lines_idle();
    n = 0;
    while (!drained()) begin
      @(posedge clk_core);
      n++;
      if (n == limit) begin
        for (int ch = 0; ch < CHANNELS; ch++)
          if (used[ch])
            $display("  ch %0d synced %0d cursor %0d next %0d", ch, model.synced[ch], model.cursor[ch],
                     feed_seq[ch]);
        fail("egress did not drain");
        return;
      end
    end
    wait_cycles(8);
  endtask

  function automatic void push(int l, line_fragment f);
    line_queue[l].push_back(f);
  endfunction

  // Queue one message on the lines named in 'lines' (bit 0 line A, bit 1 line B)
  function automatic void send_message(int channel, logic [31:0] seq, int length, logic [1:0] lines,
                                       int idle_b = 0, int idle_a = 0);
    line_fragment fragments[$];
    build_message(channel, seq, length, fragments);
    used[channel] = 1;
    foreach (fragments[i]) begin
      if (lines[0]) begin
        line_fragment a;
        a = fragments[i].copy();
        if (i == 0)
          a.idle_before = idle_a;
        push(0, a);
      end
      if (lines[1]) begin
        line_fragment b;
        b = fragments[i].copy();
        if (i == 0)
          b.idle_before = idle_b;
        push(1, b);
      end
    end
  endfunction

  function automatic logic [31:0] next_seq(int channel);
    logic [31:0] seq;
    seq = feed_seq[channel];
    feed_seq[channel] = feed_seq[channel] + 1;
    return seq;
  endfunction

  function automatic void restart_feed(int channel, logic [31:0] seq);
    feed_seq[channel] = seq;
  endfunction

  // Forget every channel's position after a core reset
  function automatic void forget_channels();
    for (int ch = 0; ch < CHANNELS; ch++)
      used[ch] = 0;
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic flush_lines();
    for (int l = 0; l < LINES; l++)
      line_flush[l] = 1;
  endtask

  // In a joint reset the core pin stays low five ring cycles past the later fall
  task automatic pulse_reset(input bit core, input bit ring, input real length_ns);
    if (core) begin
      flush_lines();
      rst_core_n = 1'b0;
    end
    if (ring)
      rst_ring_n = 1'b0;
    if (core && ring && length_ns < JOINT_CORE_NS) begin
      #(length_ns);
      rst_ring_n = 1'b1;
      #(JOINT_CORE_NS - length_ns);
      rst_core_n = 1'b1;
    end else begin
      #(length_ns);
      if (core)
        rst_core_n = 1'b1;
      if (ring)
        rst_ring_n = 1'b1;
    end
  endtask

  task automatic bring_up();
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    flush_lines();
    #(2.0 * MIN_RESET_NS);
    rst_ring_n = 1'b1;
    #(7.3);
    rst_core_n = 1'b1;
    wait_cycles(10);
    forget_channels();
    wait_core_ready("power-up reset");
    reg_check(REG_CONTROL, 16'h000f, "reset value");
  endtask

  // Status 3 may last four ring cycles after the core pin rises
  task automatic wait_core_ready(input string what);
    logic [15:0] value;
    logic [1:0]  status;
    wait (rst_core_n);
    repeat (5) @(posedge clk_ring);
    ring_read(REG_CONTROL, value, status);
    if (status != ST_OK)
      fail($sformatf("%s: ring read answered with status %0d five ring cycles after the reset", what, status));
  endtask

  // ==========================================================================
  // Rate windows
  // ==========================================================================

  task automatic rate_begin();
    for (int l = 0; l < LINES; l++) begin
      rate_presented[l] = 0;
      rate_beats[l]     = 0;
      rate_ready_low[l] = 0;
    end
    rate_check = 1;
  endtask

  function automatic real line_gbps(int l);
    if (rate_presented[l] == 0)
      return 0.0;
    return 128.0 * real'(rate_beats[l]) / (real'(rate_presented[l]) * period_ns);
  endfunction

  // ==========================================================================
  // Counter and slot checks
  // ==========================================================================

  task automatic check_counters(input string tag);
    logic [15:0] value;
    int          accepted [LINES];
    int          dropped  [LINES];
    int          no_slot;
    int          total;
    for (int l = 0; l < LINES; l++) begin
      reg_read(REG_LINE + 8'(4 * l + 0), value);
      accepted[l] = int'(value);
      dropped[l]  = 0;
      reg_read(REG_LINE + 8'(4 * l + 1), value);
      dropped[l] += int'(value);
      reg_read(REG_LINE + 8'(4 * l + 2), value);
      dropped[l] += int'(value);
      reg_read(REG_LINE + 8'(4 * l + 3), value);
      if (value != 16'(model.malformed[l]))
        fail($sformatf("%s: line %0d malformed counter %0d, expected %0d", tag, l, value, model.malformed[l]));
    end
    for (int ch = 0; ch < CHANNELS; ch++) begin
      reg_read(REG_SENT + 8'(ch), value);
      if (value != 16'(model.sent[ch]))
        fail($sformatf("%s: ch %0d sent counter %0d, expected %0d", tag, ch, value, model.sent[ch]));
      reg_read(REG_GAPS + 8'(ch), value);
      if (value != 16'(model.gap_records[ch]))
        fail($sformatf("%s: ch %0d gap counter %0d, expected %0d", tag, ch, value, model.gap_records[ch]));
    end
    reg_read(REG_NO_SLOT, value);
    no_slot = int'(value);
    if (no_slot_exact && !model.slot_pressure_seen && no_slot != no_slot_expected)
      fail($sformatf("%s: no-slot counter %0d, expected %0d", tag, no_slot, no_slot_expected));

    total = no_slot;
    for (int l = 0; l < LINES; l++)
      total += accepted[l] + dropped[l];
    if (16'(total) != 16'(model.headers[0] + model.headers[1]))
      fail($sformatf("%s: accepted, duplicate, late and no-slot add to %0d, %0d headers arrived", tag,
                     total, model.headers[0] + model.headers[1]));
    if (no_slot == 0)
      for (int l = 0; l < LINES; l++)
        if (16'(accepted[l] + dropped[l]) != 16'(model.headers[l]))
          fail($sformatf("%s: line %0d counts %0d headers, %0d arrived", tag, l, accepted[l] + dropped[l],
                         model.headers[l]));
    if (accepted[0] + accepted[1] < model.delivered_fragments ||
        accepted[0] + accepted[1] > model.distinct_fragments)
      fail($sformatf("%s: %0d fragments accepted, %0d delivered of %0d distinct", tag,
                     accepted[0] + accepted[1], model.delivered_fragments, model.distinct_fragments));
    $display("  %s: counters read back, %0d headers, %0d messages, %0d gap records", tag,
             model.headers[0] + model.headers[1], model.sent[0] + model.sent[1] + model.sent[2] + model.sent[3],
             model.gap_records[0] + model.gap_records[1] + model.gap_records[2] + model.gap_records[3]);
  endtask

  // Fill every payload slot, ask for one more, then drain
  task automatic check_free_slots(input string tag);
    logic [15:0]  slots_before;
    logic [15:0]  slots_after;
    logic [31:0]  first [CHANNELS];
    line_fragment fragments[$];
    bit           pressure;
    int           saved_timeout;
    int           saved_tick;
    $display("case %s all 128 slots free", tag);
    wait_drained();
    saved_timeout = model.timeout;
    saved_tick    = model.tick_period;
    configure(255, 256);
    reg_read(REG_NO_SLOT, slots_before);
    pressure = model.slot_pressure_seen;
    ready_mode = READY_OFF;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      first[ch] = feed_seq[ch];
      for (int j = 0; j < WINDOW; j++) begin
        logic [31:0] seq;
        seq = next_seq(ch);
        model.expect_message(ch, seq, EXPECT_DELIVER);
        if (ch == 3 && j == WINDOW - 1) begin
          build_message(ch, seq, 512 * SLOTS / CONTEXTS + 16, fragments);
          used[ch] = 1;
          for (int f = 0; f < fragments.size() - 1; f++)
            push(1, fragments[f]);
        end else
          send_message(ch, seq, 512 * (SLOTS / CONTEXTS - 1) + 16, ch < 2 ? 2'b01 : 2'b10);
      end
    end
    wait_lines_idle();
    wait_cycles(40);
    push(1, fragments[fragments.size() - 1].copy());
    wait_lines_idle();
    wait_cycles(40);
    reg_read(REG_NO_SLOT, slots_after);
    if (slots_after != slots_before + 1)
      fail($sformatf("%s: no-slot counter went from %0d to %0d with one fragment more than the slots", tag,
                     slots_before, slots_after));
    no_slot_expected++;
    model.slot_pressure_seen = pressure;
    ready_mode = READY_ON;
    wait_cycles(400);
    push(0, fragments[fragments.size() - 1].copy());
    wait_drained();
    configure(saved_timeout, saved_tick);
  endtask

  // ==========================================================================
  // Traffic patterns
  // ==========================================================================

  function automatic line_fragment malformed_fragment();
    line_fragment junk;
    junk = new();
    junk.header       = header_t'({$urandom, $urandom});
    junk.header.count = 5'd0;
    repeat (1 + $urandom % 4)
      junk.beats.push_back(random_beat());
    junk.keep_last = 16'hffff;
    return junk;
  endfunction

  // Lengths for a sustained feed: at most two windows of messages in 512 beats
  int recent_starts[$];
  longint feed_beats;

  function automatic int feed_length();
    int length;
    int pick;
    pick = $urandom % 100;
    if (pick < 25)
      length = 1 + $urandom % 16;
    else if (pick < 45)
      length = 17 + $urandom % 112;
    else if (pick < 70)
      length = 129 + $urandom % 384;
    else if (pick < 90)
      length = 513 + $urandom % 1536;
    else
      length = 2049 + $urandom % 6144;
    if (recent_starts.size() >= 2 * WINDOW && feed_beats - recent_starts[0] < 512) begin
      int need;
      need = 16 * (512 - int'(feed_beats - recent_starts[0]));
      if (length < need)
        length = need > 8192 ? 8192 : need;
    end
    recent_starts.push_back(int'(feed_beats));
    if (recent_starts.size() > 2 * WINDOW)
      void'(recent_starts.pop_front());
    feed_beats += beats_of(length);
    return length;
  endfunction

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic run_workload();
    real    gbps;
    real    start_ns;
    int     ch;
    longint main_beats;

    bring_up();
    configure(64, 256);
    start_ns = $realtime;

    // backlog on two channels, then both lines land long messages
    $display("case R8 64-byte backlog drains while both lines land 8192-byte messages");
    ready_mode = READY_OFF;
    for (int i = 0; i < WINDOW - 1; i++) begin
      send_message(2, next_seq(2), 64, 2'b11);
      send_message(3, next_seq(3), 64, 2'b11);
    end
    wait_lines_idle();
    wait_cycles(30);
    model.gaps_forbidden = '{1, 1, 1, 1};
    send_message(0, next_seq(0), 8192, 2'b01);
    send_message(0, next_seq(0), 8192, 2'b01);
    send_message(1, next_seq(1), 8192, 2'b10);
    send_message(1, next_seq(1), 8192, 2'b10);
    wait_cycles(1);
    ready_mode = READY_ON;
    rate_begin();
    wait_lines_idle();
    rate_check = 0;
    $display("  R8 window: line A %0.2f Gb/s, line B %0.2f Gb/s", line_gbps(0), line_gbps(1));
    gbps = line_gbps(0) < line_gbps(1) ? line_gbps(0) : line_gbps(1);
    wait_drained();

    // sustained feed on all channels with line B 13 cycles behind
    $display("case workload mixed lengths on four channels, line B 13 cycles behind");
    main_beats = 0;
    ch = 0;
    for (int i = 0; main_beats < load_beats; i++) begin
      int length;
      length = feed_length();
      main_beats += beats_of(length);
      send_message(ch, next_seq(ch), length, 2'b11, i == 0 ? 13 : 0);
      ch = (ch + 1) % CHANNELS;
    end
    rate_begin();
    wait_lines_idle();
    rate_check = 0;
    $display("  feed window: line A %0.2f Gb/s over %0d cycles, line B %0.2f Gb/s over %0d cycles",
             line_gbps(0), rate_presented[0], line_gbps(1), rate_presented[1]);
    if (line_gbps(0) < gbps)
      gbps = line_gbps(0);
    if (line_gbps(1) < gbps)
      gbps = line_gbps(1);
    if (rate_presented[0] < main_beats || rate_presented[1] < main_beats)
      fail("the rate window is shorter than the feed");
    wait_drained();
    $display("FIGURE load_start_ns %0.1f", start_ns);
    $display("FIGURE load_end_ns %0.1f", $realtime);
    $display("FIGURE line_gbps %0.2f", gbps);
    if (gbps < 128.0 / period_ns * 0.9999)
      fail($sformatf("line rate %0.2f Gb/s is below one beat per cycle", gbps));
    check_counters("workload");
  endtask

  task automatic run_backlog();
    int  beat_counts [5] = '{1, 2, 4, 32, 512};
    real worst;
    worst = 1.0e9;
    bring_up();
    configure(64, 256);
    for (int c = 0; c < 5; c++) begin
      int  ch;
      int  beats;
      int  prefill;
      int  more;
      real rate;
      ch      = c % CHANNELS;
      beats   = beat_counts[c];
      prefill = beats == 512 ? 5 : WINDOW - 1;
      more    = beats == 512 ? 4 : 1600 / beats;
      $display("case R7 backlog of %0d-beat messages on channel %0d", beats, ch);
      model.gaps_forbidden[ch] = 1;
      ready_mode = READY_OFF;
      for (int i = 0; i < prefill; i++)
        send_message(ch, next_seq(ch), 16 * beats, 2'b11);
      if (beats != 512)
        for (int i = 0; i < more; i++)
          send_message(ch, next_seq(ch), 16 * beats, 2'b11);
      wait_cycles(prefill * beats + 200);
      egress_window_beats = 0;
      egress_measure      = 1;
      ready_mode          = READY_ON;
      if (beats == 512)
        for (int i = 0; i < more; i++)
          send_message(ch, next_seq(ch), 16 * beats, 2'b11);
      wait_drained();
      egress_measure = 0;
      rate = real'(egress_window_beats) / real'(egress_window_last - egress_window_first + 1);
      $display("  %0d beats in %0d cycles, %0.2f Gb/s", egress_window_beats,
               egress_window_last - egress_window_first + 1, rate * 128.0 / period_ns);
      if (rate < worst)
        worst = rate;
    end
    $display("FIGURE egress_gbps %0.2f", worst * 128.0 / period_ns);
    check_counters("backlog");
  endtask

  task automatic run_latency();
    int lengths [8] = '{1, 16, 17, 100, 256, 257, 500, 512};
    bring_up();
    configure(64, 256);
    latency_on = 1;
    $display("case latency single-fragment messages without contention");
    for (int l = 0; l < LINES; l++)
      foreach (lengths[i]) begin
        int ch;
        ch = (i + l) % CHANNELS;
        send_message(ch, next_seq(ch), lengths[i], l == 0 ? 2'b01 : 2'b10);
        wait_drained();
        wait_cycles(20);
      end
    latency_on = 0;
    $display("  %0d messages, worst %0d cycles", latency_count, latency_worst);
    if (latency_count != 2 * 8)
      fail("latency was not measured on every message");
    $display("FIGURE latency_cycles %0d", latency_worst);
    if (latency_worst > 12)
      fail($sformatf("latency %0d cycles exceeds 12", latency_worst));
  endtask

  task automatic run_idle();
    real start_ns;
    bring_up();
    configure(64, 256);
    set_channels(4'hf);
    reg_check(REG_STATUS, 16'h0000, "idle status");
    $display("case idle no traffic after configuration");
    start_ns = $realtime;
    for (int i = 0; i < 20000; i++) begin
      @(posedge clk_core);
      if (out_tvalid)
        fail("egress is active in the idle window");
      if (!in_tready[0] || !in_tready[1])
        fail("a line is not ready in the idle window");
    end
    $display("FIGURE idle_start_ns %0.1f", start_ns);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    send_message(0, next_seq(0), 64, 2'b11);
    model.expect_message(0, feed_seq[0] - 1, EXPECT_DELIVER);
    wait_drained();
  endtask

  task automatic run_window();
    logic [31:0] s;
    longint      gap_cycle;
    longint      after_cycle;
    bring_up();
    configure(32, 16);

    $display("case R1 first header after reset at seq 1000000");
    restart_feed(0, 32'd1000000);
    for (int i = 0; i < 6; i++) begin
      model.expect_message(0, feed_seq[0], EXPECT_DELIVER);
      send_message(0, next_seq(0), 16 + 40 * i, 2'b11, 3);
    end
    wait_drained();
    if (model.log.size() == 0 || model.log[0].seq != 32'd1000000)
      fail("R1: channel 0 did not start at 1000000");

    $display("case R11 channel synchronized at 2^32-8 runs across the wrap");
    restart_feed(1, 32'hffff_fff8);
    for (int i = 0; i < 20; i++) begin
      model.expect_message(1, feed_seq[1], EXPECT_DELIVER);
      send_message(1, next_seq(1), 1 + 37 * i, 2'b11);
    end
    wait_drained();

    $display("case R1 one message lost on both lines gives one gap");
    restart_feed(2, 32'd500);
    for (int i = 0; i < 20; i++) begin
      s = next_seq(2);
      if (i == 5) begin
        model.expect_message(2, s, EXPECT_GAP);
        continue;
      end
      model.expect_message(2, s, EXPECT_DELIVER);
      send_message(2, s, 16 * (1 + i % 4), 2'b11, 2);
    end
    after_cycle = cycle;
    wait_drained();
    gap_cycle = -1;
    foreach (model.log[i])
      if (model.log[i].gap && model.log[i].channel == 2) begin
        if (gap_cycle >= 0 || model.log[i].seq != 32'd505 || model.log[i].beats[0][31:0] != 1)
          fail("R1: expected one gap record of count 1 at seq 505");
        gap_cycle = model.log[i].done_cycle;
      end
    if (gap_cycle < 0 || gap_cycle > after_cycle + 32 * 16 + 400)
      fail($sformatf("R1: the gap came %0d cycles after the feed", gap_cycle - after_cycle));

    $display("case R15 message lost on both lines with the window full of complete messages");
    restart_feed(3, 32'd99);
    send_message(3, next_seq(3), 16, 2'b11);
    wait_drained();
    s = next_seq(3);
    model.expect_message(3, s, EXPECT_GAP);
    for (int i = 0; i < 25; i++) begin
      model.expect_message(3, feed_seq[3], EXPECT_DELIVER);
      send_message(3, next_seq(3), 16, 2'b11);
    end
    wait_drained(20000);

    $display("case R16 held header enters the window as the head retires");
    ready_mode = READY_OFF;
    for (int i = 0; i < 22; i++) begin
      model.expect_message(0, feed_seq[0], EXPECT_DELIVER);
      send_message(0, next_seq(0), 16, 2'b11);
    end
    wait_cycles(200);
    ready_mode = READY_ON;
    wait_drained();

    $display("case R18 line B loses a burst of %0d while line A runs 180 cycles behind", WINDOW);
    for (int i = 0; i <= WINDOW; i++) begin
      model.expect_message(1, feed_seq[1], EXPECT_DELIVER);
      send_message(1, next_seq(1), 16, i == WINDOW ? 2'b11 : 2'b01, 0, i == 0 ? 180 : 0);
    end
    for (int i = 0; i < 4; i++) begin
      model.expect_message(1, feed_seq[1], EXPECT_DELIVER);
      send_message(1, next_seq(1), 16, 2'b11);
    end
    wait_drained();
    foreach (model.log[i])
      if (model.log[i].gap && model.log[i].channel == 1)
        fail("R18: channel 1 sent a gap record");

    $display("case resynchronisation with an ahead header on both lines");
    begin
      logic [31:0] old_next;
      logic [15:0] status;
      int          log_start;
      reg_write(REG_STATUS, 16'hffff);
      old_next  = feed_seq[3];
      log_start = model.log.size();
      restart_feed(3, old_next + 100);
      for (int i = 0; i < 5; i++) begin
        model.expect_message(3, feed_seq[3], EXPECT_DELIVER);
        send_message(3, next_seq(3), 80, 2'b11, 4);
      end
      wait_drained();
      if (model.log.size() <= log_start || !model.log[log_start].gap || model.log[log_start].seq != old_next ||
          model.log[log_start].beats[0][31:0] != 100)
        fail("resynchronisation did not send one gap record of count 100");
      reg_read(REG_STATUS, status);
      if (!status[7])
        fail("STATUS resynchronisation bit of channel 3 is clear");

      $display("case resynchronisation after a header held on one line for the timeout");
      old_next  = feed_seq[3];
      log_start = model.log.size();
      restart_feed(3, old_next + 50);
      after_cycle = cycle;
      for (int i = 0; i < 4; i++) begin
        model.expect_message(3, feed_seq[3], EXPECT_DELIVER);
        send_message(3, next_seq(3), 80, 2'b01);
      end
      wait_drained();
      if (model.log.size() <= log_start || !model.log[log_start].gap || model.log[log_start].seq != old_next ||
          model.log[log_start].beats[0][31:0] != 50)
        fail("held header did not resynchronise with one gap record of count 50");
      else if (model.log[log_start].done_cycle - after_cycle < 31 * 16)
        fail($sformatf("held header resynchronised after %0d cycles, before the timeout",
                       model.log[log_start].done_cycle - after_cycle));
    end

    configure(64, 64);
    for (int skew = 0; skew <= 100; skew += 100) begin
      $display("case R2 skew %0d 8192-byte message followed by 64-byte messages", skew);
      model.gaps_forbidden[2] = 1;
      model.expect_message(2, feed_seq[2], EXPECT_DELIVER);
      send_message(2, next_seq(2), 8192, 2'b11, skew);
      for (int i = 0; i < 40; i++) begin
        model.expect_message(2, feed_seq[2], EXPECT_DELIVER);
        send_message(2, next_seq(2), 64, 2'b11);
      end
      wait_drained();
    end

    // Disabling a drained channel makes it unsynchronised again
    set_channels(4'b0011);
    wait_cycles(20);
    set_channels(4'b1111);
    used[2] = 0;
    used[3] = 0;
    for (int order = 0; order < 2; order++)
      both_lines_first(2 + order, order, 32'd7000 + 32'd1000 * order, 0);
    for (int order = 0; order < 2; order++)
      both_lines_first(3 - order, order, feed_seq[3 - order] + 32'd40, 1);
    stored_sync_sweep();
    check_counters("window");
  endtask

  // Both lines offer a first or ahead header of one channel in the same
  // cycle, the smaller one on 'low_line'. The smaller must win.
  task automatic both_lines_first(input int ch, input int low_line, input logic [31:0] low, input bit resync);
    logic [31:0] old_next;
    int          log_start;
    int          count;
    $display("case %s headers on both lines in one cycle, line %s smaller", resync ? "ahead" : "first",
             low_line == 0 ? "A" : "B");
    old_next  = feed_seq[ch];
    log_start = model.log.size();
    if (resync) begin
      model.gaps_forbidden[ch] = 0;
      model.expect_range(ch, old_next, int'(low - old_next), EXPECT_GAP);
    end
    restart_feed(ch, low);
    for (int i = 0; i < 6; i++) begin
      model.expect_message(ch, feed_seq[ch], EXPECT_DELIVER);
      send_message(ch, next_seq(ch), 16, i < 3 ? 2'(1 << low_line) : 2'b11);
    end
    wait_drained();

    count = 0;
    for (int i = log_start; i < model.log.size(); i++) begin
      egress_item item;
      item = model.log[i];
      if (item.channel != ch)
        continue;
      if (resync && count == 0 && !(item.gap && item.seq == old_next && item.beats[0][31:0] == low - old_next))
        fail($sformatf("ch %0d: resynchronisation did not start with a gap record of %0d at %0d", ch,
                       low - old_next, old_next));
      if (!item.gap && item.seq == low && count != int'(resync))
        fail($sformatf("ch %0d: seq %0d is not the first message after the synchronisation", ch, low));
      count++;
    end
    if (count != 6 + int'(resync))
      fail($sformatf("ch %0d: %0d records after both lines offered, expected %0d", ch, count, 6 + int'(resync)));
  endtask

  // Stored synchronisation cases
  localparam int SYNC_FIRST   = 0;
  localparam int SYNC_WINDOW  = 1;
  localparam int SYNC_EARLIER = 2;

  // Wait timeout in cycles, with TICK at 1
  localparam int WAIT_TIMEOUT = 16;

  // One 16-byte message offered on line 'l' from cycle 'start'
  function automatic void offer_at(int l, int ch, logic [31:0] seq, longint start);
    line_fragment fragments[$];
    build_message(ch, seq, 16, fragments);
    fragments[0].start_cycle = start;
    used[ch] = 1;
    push(l, fragments[0]);
  endfunction

  function automatic string record_text(bit gap, logic [31:0] seq, logic [31:0] count);
    return gap ? $sformatf(" gap %0d+%0d", seq, count) : $sformatf(" %0d", seq);
  endfunction

  // Line 'armed_line' decides a synchronisation of channel 'ch' and issues it
  // in the next cycle from its stored decision. The other line's first header
  // of the channel reaches its head 'offset' cycles after that issue cycle,
  // both lines being idle before. Kinds:
  //   SYNC_FIRST    first sync at base+1, other line brings base .. base+3
  //   SYNC_WINDOW   head wait timeout at base+24, other line brings base
  //   SYNC_EARLIER  head wait timeout at base+40, other line brings base+20 ..
  // A header at the head in the issue cycle cancels the stored decision, which
  // is made again with it, so up to offset 0 the other line's header counts.
  // The wait timer expires WAIT_TIMEOUT cycles after the held header reaches
  // the merge, and the decision is issued a cycle later.
  task automatic stored_sync_case(input int kind, input int ch, input int armed_line, input int offset);
    string       kind_text [3] = '{"first synchronisation, smaller header",
                                   "wait timeout, in-window header",
                                   "wait timeout, smaller ahead header"};
    int          other;
    bit          counted;
    logic [31:0] base;
    logic [31:0] last;
    longint      start;
    longint      other_start;
    int          log_start;
    string       wanted;
    string       seen;

    other   = 1 - armed_line;
    counted = offset <= 0;
    $display("case stored sync of line %s, %s on line %s at issue cycle %0d", armed_line == 0 ? "A" : "B",
             kind_text[kind], other == 0 ? "A" : "B", offset);
    wait_drained();

    // Unsynchronised again after a disable, or synchronised at base
    if (kind == SYNC_FIRST) begin
      set_channels(4'hf & ~(4'b0001 << ch));
      wait_cycles(20);
      set_channels(4'hf);
      base = feed_seq[ch] + 32'd1000;
    end else
      base = feed_seq[ch];
    model.gaps_forbidden[ch] = (kind == SYNC_FIRST);
    log_start = model.log.size();
    start     = cycle + 8;

    // Traffic and expected records
    wanted = "";
    case (kind)
      SYNC_FIRST: begin
        other_start = start + 1 + offset;
        for (int i = 1; i <= 3; i++)
          offer_at(armed_line, ch, base + i, i == 1 ? start : 0);
        for (int i = 0; i <= 3; i++)
          offer_at(other, ch, base + i, i == 0 ? other_start : 0);
        last = base + 3;
        for (int i = counted ? 0 : 1; i <= 3; i++) begin
          model.expect_message(ch, base + i, EXPECT_DELIVER);
          wanted = {wanted, record_text(0, base + i, 0)};
        end
      end

      SYNC_WINDOW: begin
        other_start = start + 1 + WAIT_TIMEOUT + offset;
        for (int i = 0; i < 3; i++)
          offer_at(armed_line, ch, base + 24 + i, i == 0 ? start : 0);
        offer_at(other, ch, base, other_start);
        last = base + 26;
        if (counted) begin
          model.expect_message(ch, base, EXPECT_DELIVER);
          model.expect_range(ch, base + 1, 23, EXPECT_GAP);
          wanted = {record_text(0, base, 0), record_text(1, base + 1, 23)};
        end else begin
          model.expect_range(ch, base, 24, EXPECT_GAP);
          wanted = record_text(1, base, 24);
        end
        for (int i = 24; i < 27; i++) begin
          model.expect_message(ch, base + i, EXPECT_DELIVER);
          wanted = {wanted, record_text(0, base + i, 0)};
        end
      end

      default: begin
        other_start = start + 1 + WAIT_TIMEOUT + offset;
        for (int i = 0; i < 3; i++)
          offer_at(armed_line, ch, base + 40 + i, i == 0 ? start : 0);
        for (int i = 20; i < 40; i++)
          offer_at(other, ch, base + i, i == 20 ? other_start : 0);
        last = base + 42;
        model.expect_range(ch, base, counted ? 20 : 40, EXPECT_GAP);
        wanted = record_text(1, base, counted ? 20 : 40);
        for (int i = counted ? 20 : 40; i <= 42; i++) begin
          model.expect_message(ch, base + i, EXPECT_DELIVER);
          wanted = {wanted, record_text(0, base + i, 0)};
        end
      end
    endcase
    restart_feed(ch, last + 1);
    wait_drained();

    seen = "";
    for (int i = log_start; i < model.log.size(); i++)
      if (model.log[i].channel == ch)
        seen = {seen, record_text(model.log[i].gap, model.log[i].seq, model.log[i].beats[0][31:0])};
    if (seen != wanted)
      fail($sformatf("ch %0d stored sync of line %s, other line at issue cycle %0d: sent%s, expected%s", ch,
                     armed_line == 0 ? "A" : "B", offset, seen, wanted));
  endtask

  // Sweep the other line's header from 3 cycles before to 3 after the issue cycle
  task automatic stored_sync_sweep();
    for (int armed_line = 0; armed_line < LINES; armed_line++)
      for (int offset = -3; offset <= 3; offset++)
        stored_sync_case(SYNC_FIRST, 2, armed_line, offset);
    configure(WAIT_TIMEOUT, 1);
    for (int kind = SYNC_WINDOW; kind <= SYNC_EARLIER; kind++)
      for (int armed_line = 0; armed_line < LINES; armed_line++)
        for (int offset = -3; offset <= 3; offset++)
          stored_sync_case(kind, 1, armed_line, offset);
    configure(64, 64);
  endtask

  task automatic run_race();
    int          lengths [4] = '{16, 48, 512, 7681};
    logic [31:0] base;
    longint      calibration;
    longint      delay;
    bring_up();
    configure(64, 256);

    foreach (lengths[n]) begin
      int count;
      count = lengths[n] > 512 ? 21 : 41;
      $display("case R3 skew of line B swept 0 to %0d with %0d-byte messages", count - 1, lengths[n]);
      model.gaps_forbidden[0] = 1;
      for (int i = 0; i < count; i++) begin
        line_fragment fragments[$];
        logic [31:0] seq;
        seq = next_seq(0);
        model.expect_message(0, seq, EXPECT_DELIVER);
        build_message(0, seq, lengths[n], fragments);
        used[0] = 1;
        foreach (fragments[f]) begin
          line_fragment b;
          b = fragments[f].copy();
          if (f == 0)
            b.idle_before = (lengths[n] > 512) ? 2 : 1;
          push(0, fragments[f]);
          push(1, b);
        end
      end
      wait_drained();
    end

    $display("case R12 two-fragment messages landing from both lines in one cycle");
    model.gaps_forbidden[1] = 1;
    for (int i = 0; i < 24; i++) begin
      line_fragment fragments[$];
      logic [31:0] seq;
      seq = next_seq(1);
      model.expect_message(1, seq, EXPECT_DELIVER);
      build_message(1, seq, 1024, fragments);
      used[1] = 1;
      push(i % 2, fragments[0]);
      push(1 - i % 2, fragments[1]);
      push(i % 2, fragments[1].copy());
      push(1 - i % 2, fragments[0].copy());
    end
    wait_drained();

    // head timeout of an absent message against its own late header
    configure(24, 1);
    send_message(2, next_seq(2), 16, 2'b11);
    wait_drained();
    base = feed_seq[2];
    $display("case R19 calibration of the head timeout");
    model.expect_message(2, base, EXPECT_GAP);
    for (int i = 1; i <= 3; i++) begin
      model.expect_message(2, base + i, EXPECT_DELIVER);
      send_message(2, base + i, 16, 2'b01);
    end
    restart_feed(2, base + 4);
    calibration = cycle;
    wait_drained();
    delay = -1;
    foreach (model.log[i])
      if (model.log[i].gap && model.log[i].seq == base)
        delay = model.log[i].first_valid_cycle - calibration;
    if (delay < 0) begin
      fail("R19: no gap record in calibration");
      return;
    end
    $display("  gap record %0d cycles after the messages behind it were queued", delay);
    for (int k = 0; k < 32; k++) begin
      base = feed_seq[2];
      $display("case R19 header of the absent head %0d cycles before its gap", 32 - k);
      for (int i = 1; i <= 3; i++) begin
        model.expect_message(2, base + i, EXPECT_DELIVER);
        send_message(2, base + i, 16, 2'b01);
      end
      if (delay - 34 + k > 0)
        wait_cycles(int'(delay - 34 + k));
      send_message(2, base, 16, 2'b10);
      for (int i = 4; i <= 20; i++) begin
        model.expect_message(2, base + i, EXPECT_DELIVER);
        send_message(2, base + i, 16 + i, 2'b11, i == 4 ? 40 : 0, i == 4 ? 40 : 0);
      end
      restart_feed(2, base + 21);
      wait_drained();
    end
    configure(64, 256);
    check_free_slots("R19");
    check_counters("race");
  endtask

  task automatic run_timeout();
    logic [31:0] s;
    bring_up();
    configure(64, 16);

    $display("case R4 egress held for twice the timeout with complete messages queued");
    model.gaps_forbidden[0] = 1;
    ready_mode = READY_OFF;
    for (int i = 0; i < WINDOW - 1; i++) begin
      model.expect_message(0, feed_seq[0], EXPECT_DELIVER);
      send_message(0, next_seq(0), 100 + 97 * i, 2'b11);
    end
    wait_lines_idle();
    wait_cycles(2 * 64 * 16 + 200);
    ready_mode = READY_ON;
    wait_drained();

    $display("case R4 sending of one message spans the timeout");
    model.gaps_forbidden[1] = 1;
    model.expect_message(1, feed_seq[1], EXPECT_DELIVER);
    send_message(1, next_seq(1), 8192, 2'b11);
    model.expect_message(1, feed_seq[1], EXPECT_DELIVER);
    send_message(1, next_seq(1), 100, 2'b11);
    ready_mode = READY_RANDOM;
    ready_pct  = 25;
    wait_drained();
    ready_mode = READY_ON;

    $display("case R17 line A stops in mid-fragment of a single-fragment message");
    begin
      line_fragment fragments[$];
      s = next_seq(2);
      build_message(2, s, 512, fragments);
      used[2] = 1;
      model.expect_message(2, s, EXPECT_DELIVER);
      fragments[0].stall_at     = 10;
      fragments[0].stall_cycles = 64 * 16 + 300;
      push(0, fragments[0]);
      begin
        line_fragment b;
        b = fragments[0].copy();
        b.stall_at    = -1;
        b.idle_before = 5;
        push(1, b);
      end
      for (int i = 0; i < 5; i++) begin
        model.expect_message(2, feed_seq[2], EXPECT_DELIVER);
        send_message(2, next_seq(2), 64, 2'b11);
      end
      wait_drained();
      foreach (model.log[i])
        if (!model.log[i].gap && model.log[i].channel == 2 && model.log[i].seq == s && !model.log[i].error)
          fail("R17: the padded message left without its error flag");
    end

    $display("case R17 line A stops in mid-fragment of a three-fragment message");
    begin
      line_fragment fragments[$];
      s = next_seq(3);
      build_message(3, s, 1200, fragments);
      used[3] = 1;
      model.expect_message(3, s, EXPECT_DELIVER);
      fragments[1].stall_at     = 7;
      fragments[1].stall_cycles = 64 * 16 + 300;
      foreach (fragments[f]) begin
        line_fragment b;
        b = fragments[f].copy();
        b.stall_at = -1;
        if (f == 0)
          b.idle_before = 5;
        push(0, fragments[f]);
        push(1, b);
      end
      for (int i = 0; i < 5; i++) begin
        model.expect_message(3, feed_seq[3], EXPECT_DELIVER);
        send_message(3, next_seq(3), 300, 2'b11);
      end
      wait_drained();
    end

    $display("case head timeout of a message lost on both lines");
    s = next_seq(0);
    model.gaps_forbidden[0] = 0;
    model.expect_message(0, s, EXPECT_GAP);
    for (int i = 0; i < 4; i++) begin
      model.expect_message(0, feed_seq[0], EXPECT_DELIVER);
      send_message(0, next_seq(0), 48, 2'b11);
    end
    wait_drained();

    $display("case ager frees incomplete messages");
    for (int i = 0; i < 8; i++) begin
      line_fragment fragments[$];
      s = next_seq(i % 2 == 0 ? 0 : 3);
      build_message(i % 2 == 0 ? 0 : 3, s, 1300, fragments);
      used[i % 2 == 0 ? 0 : 3] = 1;
      model.expect_message(i % 2 == 0 ? 0 : 3, s, (i % 3 == 0) ? EXPECT_GAP : EXPECT_DELIVER);
      foreach (fragments[f]) begin
        if (i % 3 == 0 && f == 1)
          continue;
        push(0, fragments[f]);
        push(1, fragments[f].copy());
      end
    end
    for (int ch = 0; ch < CHANNELS; ch += 3)
      for (int i = 0; i < 2; i++) begin
        model.expect_message(ch, feed_seq[ch], EXPECT_DELIVER);
        send_message(ch, next_seq(ch), 64, 2'b11);
      end
    wait_drained();
    $display("case line stall timer against TIMEOUT and TICK");
    for (int tick = 1; tick <= 3; tick += 2)
      for (int timeout = 4; timeout <= 7; timeout++) begin
        line_fragment fragments[$];
        longint       expiry;
        configure(timeout, tick);
        s = next_seq(1);
        build_message(1, s, 512, fragments);
        model.expect_message(1, s, EXPECT_DELIVER);
        fragments[0].stall_at     = 4 + timeout;
        fragments[0].stall_cycles = timeout * tick + 20;
        stall_last_beat = -1;
        stall_fall      = -1;
        stall_watch     = 1;
        push(0, fragments[0]);
        wait_drained();
        stall_watch = 0;
        expiry = stall_fall - stall_last_beat - STALL_OFFSET;
        $display("  TIMEOUT %0d, TICK %0d: padding %0d cycles after the last beat", timeout, tick,
                 stall_fall - stall_last_beat);
        if (stall_fall < 0 || expiry < (timeout - 1) * tick + 1 || expiry > timeout * tick)
          fail($sformatf("line stall with TIMEOUT %0d and TICK %0d expired %0d cycles after the timer started",
                         timeout, tick, expiry));
        foreach (model.log[i])
          if (model.log[i].channel == 1 && model.log[i].seq == s && !model.log[i].error)
            fail("line stall: the padded message left without its error flag");
      end

    // Egress is held past the timeout first, so every context is old when it
    // opens again. The last fragment then comes 40 cycles after the first,
    // well inside the timeout of at least 257 cycles.
    $display("case every context ages from its own open");
    configure(2, 256);
    ready_mode = READY_OFF;
    for (int i = 0; i < CONTEXTS; i++) begin
      model.expect_message(i % CHANNELS, feed_seq[i % CHANNELS], EXPECT_DELIVER);
      send_message(i % CHANNELS, next_seq(i % CHANNELS), 16, 2'b01);
    end
    wait_lines_idle();
    wait_cycles(2 * 256 + 100);
    ready_mode = READY_ON;
    wait_drained();
    for (int i = 0; i < CONTEXTS; i++) begin
      line_fragment fragments[$];
      s = next_seq(i % CHANNELS);
      build_message(i % CHANNELS, s, 528, fragments);
      model.expect_message(i % CHANNELS, s, EXPECT_DELIVER);
      fragments[1].idle_before = 40;
      push(0, fragments[0]);
      push(0, fragments[1]);
    end
    wait_drained();

    $display("case head timeout at every context");
    configure(4, 8);
    for (int ch = 0; ch < CHANNELS; ch++)
      model.gaps_forbidden[ch] = 0;
    for (int i = 0; i < 3 * WINDOW; i++)
      for (int ch = 0; ch < CHANNELS; ch++) begin
        s = next_seq(ch);
        if (i % 3 == 1)
          model.expect_message(ch, s, EXPECT_GAP);
        else begin
          model.expect_message(ch, s, EXPECT_DELIVER);
          send_message(ch, s, 16, 2'b11);
        end
      end
    wait_drained(20000);
    configure(64, 16);

    check_free_slots("R4 after timeouts");
    check_counters("timeout");
  endtask

  task automatic run_errors();
    logic [15:0] status;
    bring_up();
    configure(32, 16);

    $display("case malformed headers are dropped at the line");
    begin
      header_t bad [6];
      foreach (bad[i]) begin
        bad[i].channel = 2'd1;
        bad[i].seq     = feed_seq[1];
        bad[i].index   = 4'd0;
        bad[i].count   = 5'd1;
        bad[i].length  = 14'd64;
      end
      bad[0].count  = 5'd0;
      bad[1].count  = 5'd17;
      bad[1].length = 14'd8192;
      bad[2].index  = 4'd1;
      bad[3].length = 14'd0;
      bad[4].length = 14'd8193;
      bad[4].count  = 5'd17;
      bad[5].count  = 5'd2;
      foreach (bad[i]) begin
        line_fragment f;
        f = new();
        f.header = bad[i];
        repeat (1 + i)
          f.beats.push_back(random_beat());
        f.keep_last = 16'hffff;
        push(i % 2, f);
        model.expect_message(1, feed_seq[1], EXPECT_DELIVER);
        send_message(1, next_seq(1), 64, 2'b11);
      end
    end
    wait_drained();
    reg_read(REG_STATUS, status);
    if (!status[9])
      fail("STATUS malformed bit is clear after malformed headers");

    $display("case early tlast pads the fragment and flags the message");
    begin
      line_fragment fragments[$];
      logic [31:0] s;
      s = next_seq(2);
      build_message(2, s, 160, fragments);
      used[2] = 1;
      fragments[0].cut(6);
      push(0, fragments[0]);
      model.expect_message(2, s, EXPECT_DELIVER);
      s = next_seq(2);
      build_message(2, s, 700, fragments);
      fragments[0].cut(20);
      push(1, fragments[0]);
      push(1, fragments[1]);
      model.expect_message(2, s, EXPECT_DELIVER);
      model.expect_message(2, feed_seq[2], EXPECT_DELIVER);
      send_message(2, next_seq(2), 64, 2'b11);
    end
    wait_drained();

    $display("case late tlast cuts the fragment and flags the message");
    begin
      line_fragment fragments[$];
      logic [31:0] s;
      s = next_seq(3);
      build_message(3, s, 160, fragments);
      used[3] = 1;
      fragments[0].stretch(4);
      push(0, fragments[0]);
      model.expect_message(3, s, EXPECT_DELIVER);
      s = next_seq(3);
      build_message(3, s, 1000, fragments);
      fragments[0].stretch(3);
      fragments[1].stretch(1);
      push(1, fragments[0]);
      push(1, fragments[1]);
      model.expect_message(3, s, EXPECT_DELIVER);
      model.expect_message(3, feed_seq[3], EXPECT_DELIVER);
      send_message(3, next_seq(3), 64, 2'b11);
    end
    wait_drained();
    foreach (model.log[i])
      if (!model.log[i].gap && model.log[i].channel >= 2 && model.log[i].seq == feed_seq[model.log[i].channel] - 1
          && model.log[i].error)
        fail("a clean message after a damaged one carries the error flag");
    reg_read(REG_STATUS, status);
    if (!status[10])
      fail("STATUS length-error bit is clear after tlast mismatches");
    if (status[15:12] != 4'h0)
      fail("STATUS reserved bits are not zero");

    $display("case no free slot");
    check_free_slots("no free slot");
    reg_read(REG_STATUS, status);
    if (!status[8])
      fail("STATUS no-slot bit is clear after a no-slot drop");

    $display("case disabled channel drops its traffic");
    begin
      int log_start;
      set_channels(4'b1110);
      log_start = model.log.size();
      for (int i = 0; i < 6; i++) begin
        send_message(0, feed_seq[0] + i, 64, 2'b11);
        model.expect_message(1, feed_seq[1], EXPECT_DELIVER);
        send_message(1, next_seq(1), 64, 2'b11);
      end
      wait_drained();
      wait_cycles(300);
      for (int i = log_start; i < model.log.size(); i++)
        if (model.log[i].channel == 0)
          fail("a disabled channel sent a message");
    end
    set_channels(4'b1111);
    $display("case enabled channel starts again at a new sequence number");
    restart_feed(0, 32'd77777);
    for (int i = 0; i < 5; i++) begin
      model.expect_message(0, feed_seq[0], EXPECT_DELIVER);
      send_message(0, next_seq(0), 64, 2'b11);
    end
    wait_drained();
    check_counters("errors");
  endtask

  task automatic run_ring();
    logic [15:0] value;
    logic [1:0]  status;
    bit          returned;
    logic [31:0] frame;
    bring_up();

    $display("case ring reset values and unused addresses");
    reg_check(REG_CONTROL, 16'h000f, "reset value");
    reg_check(REG_TIMEOUT, 16'd64, "reset value");
    reg_check(REG_TICK, 16'd256, "reset value");
    reg_check(REG_STATUS, 16'h0000, "reset value");
    for (int a = 8'h10; a <= 8'h20; a++)
      reg_check(8'(a), 16'h0000, "counter after reset");
    reg_check(8'h04, 16'h0000, "unused address");
    reg_check(8'h0f, 16'h0000, "unused address");
    reg_check(8'h21, 16'h0000, "unused address");
    reg_check(8'hff, 16'h0000, "unused address");

    $display("case ring writes and read-back");
    reg_write(REG_CONTROL, 16'hfff5);
    reg_check(REG_CONTROL, 16'h0005, "control write");
    reg_write(REG_CONTROL, 16'h000f);
    reg_write(REG_TIMEOUT, 16'h12c3);
    reg_check(REG_TIMEOUT, 16'h00c3, "timeout write");
    reg_write(REG_TICK, 16'ha55a);
    reg_check(REG_TICK, 16'ha55a, "tick write");
    reg_write(8'h10, 16'h1234);
    reg_check(8'h10, 16'h0000, "write to a counter");
    reg_write(8'h44, 16'h5678);
    reg_check(8'h44, 16'h0000, "write to an unused address");
    reg_check(REG_CONTROL, 16'h000f, "control after other writes");
    configure(32, 16);

    $display("case ring frames addressed to a later node pass unchanged");
    for (int hop = 1; hop < 16; hop += 5) begin
      ring_frame({4'(hop), OP_WRITE, 2'b10, REG_CONTROL}, 16'h0000, returned, frame);
      if (!returned || frame[31:28] != 4'(hop - 1) || frame[27:16] != {OP_WRITE, 2'b10, REG_CONTROL} ||
          frame[15:0] != 16'h0000)
        fail($sformatf("ring frame with hop %0d came back as %08h", hop, frame));
    end
    reg_check(REG_CONTROL, 16'h000f, "frames for other nodes");

    $display("case ring access while one is outstanding");
    begin
      logic [1:0] write_status;
      ring_access(OP_READ, REG_TIMEOUT, 16'h0000, returned, status, value);
      if (status != ST_OK)
        fail("read request refused with nothing outstanding");
      ring_access(OP_WRITE, REG_TICK, 16'h0033, returned, write_status, value);
      status = ST_BUSY;
      for (int i = 0; i < 10 && status == ST_BUSY; i++)
        ring_access(OP_RESULT, REG_TIMEOUT, 16'h0000, returned, status, value);
      if (status != ST_OK || value != 16'd32)
        fail($sformatf("outstanding read returned %04h with status %0d", value, status));
      reg_check(REG_TICK, write_status == ST_OK ? 16'h0033 : 16'd16, "write behind a read");
      configure(32, 16);
    end

    $display("case status bits and write-one-to-clear");
    begin
      line_fragment f;
      f = new();
      f.header         = '0;
      f.header.count   = 5'd3;
      f.header.length  = 14'd10;
      f.beats.push_back(random_beat());
      f.keep_last = 16'hffff;
      push(0, f);
    end
    restart_feed(2, 32'd40);
    send_message(2, next_seq(2), 16, 2'b11);
    wait_drained();
    reg_read(REG_STATUS, value);
    if (!value[9] || value[15:12] != 0)
      fail($sformatf("STATUS %04h after a malformed header", value));
    reg_write(REG_STATUS, 16'h0000);
    reg_read(REG_STATUS, value);
    if (!value[9])
      fail("writing zero cleared a STATUS bit");
    reg_write(REG_STATUS, 16'hf000 | (value & ~16'h0200));
    reg_read(REG_STATUS, value);
    if (!value[9])
      fail("writing one to other bits cleared the malformed bit");
    reg_write(REG_STATUS, 16'hffff);
    reg_check(REG_STATUS, 16'h0000, "STATUS after clearing every bit");

    $display("case counters against the traffic");
    model.expect_message(3, 32'd900, EXPECT_GAP);
    restart_feed(3, 32'd899);
    send_message(3, next_seq(3), 16, 2'b11);
    wait_drained();
    void'(next_seq(3));
    for (int i = 0; i < 12; i++) begin
      model.expect_message(3, feed_seq[3], EXPECT_DELIVER);
      send_message(3, next_seq(3), 16 + 50 * i, i % 3 == 0 ? 2'b01 : 2'b11, 20);
      send_message(3, feed_seq[3] - 1, 16 + 50 * i, 2'b01, 40);
    end
    wait_drained();
    reg_read(REG_STATUS, value);
    if (!value[3])
      fail("STATUS gap bit of channel 3 is clear after its gap record");

    $display("case read result is the snapshot taken at the access");
    begin
      logic [15:0] snapshot;
      logic [15:0] result;
      for (int target = 0; target < 2; target++) begin
        logic [7:0] addr;
        addr = target == 0 ? REG_SENT + 8'd3 : REG_STATUS;
        if (target == 1)
          reg_write(REG_STATUS, 16'hffff);
        reg_read(addr, snapshot);
        ring_access(OP_READ, addr, 16'h0000, returned, status, value);
        if (status != ST_OK)
          fail($sformatf("read request of %02h refused with status %0d", addr, status));

        // change the register after the core has taken the snapshot
        wait_cycles(60);
        if (target == 0) begin
          model.expect_message(3, feed_seq[3], EXPECT_DELIVER);
          send_message(3, next_seq(3), 16, 2'b11);
        end else
          push(1, malformed_fragment());
        wait_drained();

        status = ST_BUSY;
        for (int i = 0; i < 10 && status == ST_BUSY; i++)
          ring_access(OP_RESULT, addr, 16'h0000, returned, status, result);
        if (status != ST_OK || result != snapshot)
          fail($sformatf("read of %02h returned %04h with status %0d, the value at the access was %04h", addr,
                         result, status, snapshot));
        reg_read(addr, value);
        if (value == snapshot)
          fail($sformatf("register %02h did not change after the read was taken", addr));
      end
    end
    check_counters("ring");
  endtask

  task automatic random_traffic(input int messages, input int max_length, input int loss_pct,
                                input bit damage);
    for (int i = 0; i < messages; i++) begin
      line_fragment fragments[$];
      int           ch;
      int           length;
      logic [31:0]  seq;
      bit           tail;
      ch     = $urandom % CHANNELS;
      seq    = next_seq(ch);
      length = 1 + $urandom % max_length;
      tail   = i >= messages - 24;
      build_message(ch, seq, length, fragments);
      used[ch] = 1;
      foreach (fragments[f]) begin
        bit lost [LINES];
        for (int l = 0; l < LINES; l++)
          lost[l] = !tail && ($urandom % 1000) < loss_pct * 10;
        for (int l = 0; l < LINES; l++) begin
          line_fragment c;
          if (lost[l])
            continue;
          c = fragments[f].copy();
          if (f == 0)
            c.idle_before = ($urandom % 100 < 30) ? $urandom % 6 : 0;
          if (damage && !tail && $urandom % 100 < 2) begin
            if ($urandom % 2)
              c.cut(1 + $urandom % c.beats.size());
            else
              c.stretch(1 + $urandom % 3);
          end
          push(l, c);
          if (!tail && $urandom % 100 < 3)
            push(l, fragments[f].copy());
          if (damage && $urandom % 100 < 1)
            push(l, malformed_fragment());
        end
      end
    end
  endtask

  task automatic run_random();
    bring_up();
    configure(64, 32);
    $display("case random traffic with loss, duplication, damage and skew");
    for (int ch = 0; ch < CHANNELS; ch++)
      restart_feed(ch, $urandom);
    ready_mode = READY_RANDOM;
    ready_pct  = 85;
    random_traffic(random_messages, random_length, 3, 1);
    wait_lines_idle();
    ready_mode = READY_ON;
    wait_drained(40000);
    $display("  %0d gap records, damaged copies %0d, slot pressure %0d", model.gaps_seen, model.damaged_seen,
             model.slot_pressure_seen);
    check_counters("random");
  endtask

  task automatic run_rates();
    bring_up();
    configure(16, 16);

    // Every first synchronisation is a tie here. Line B's copy is dropped in
    // the cycle in which line A's is issued, and its buffer and fragment
    // entries free no later than line A's, so line B must not stall alone.
    $display("case first headers of one fragment on both lines in one cycle at line rate");
    for (int i = 0; i < 200; i++) begin
      int ch;
      ch = i % CHANNELS;
      model.expect_message(ch, feed_seq[ch], EXPECT_DELIVER);
      send_message(ch, next_seq(ch), 16, 2'b11);
    end
    lockstep_watch = 1;
    wait_lines_idle();
    lockstep_watch = 0;
    wait_drained();

    $display("case R9 timeouts reorder the free list");
    for (int i = 0; i < 24; i++) begin
      line_fragment fragments[$];
      int ch;
      logic [31:0] s;
      ch = i % CHANNELS;
      s  = next_seq(ch);
      build_message(ch, s, 16 + 530 * (i % 3), fragments);
      used[ch] = 1;
      foreach (fragments[f]) begin
        if (i % 5 == 2 && f == fragments.size() - 1 && f > 0)
          continue;
        push(0, fragments[f]);
        push(1, fragments[f].copy());
      end
    end
    for (int ch = 0; ch < CHANNELS; ch++)
      send_message(ch, next_seq(ch), 16, 2'b11);
    wait_drained();

    $display("case R9 16-byte messages on line A alone at line rate");
    for (int i = 0; i < 3000; i++) begin
      int ch;
      ch = i % CHANNELS;
      model.expect_message(ch, feed_seq[ch], EXPECT_DELIVER);
      send_message(ch, next_seq(ch), 16, 2'b01);
    end
    rate_begin();
    wait_lines_idle();
    rate_check = 0;
    $display("  line A %0.2f Gb/s over %0d cycles", line_gbps(0), rate_presented[0]);
    if (rate_beats[0] != 3000 || rate_ready_low[0] != 0)
      fail("R9: line A ran below one beat per cycle");
    wait_drained();

    // Late copies of every context index, caught by the match against the
    // pipeline (1 and 3), by the received bits (6) or as late (20)
    for (int n = 0; n < 8; n++) begin
      int offsets [4] = '{1, 3, 6, 20};
      int offset;
      int late_line;
      offset    = offsets[n % 4];
      late_line = n / 4 == 0 ? 1 : 0;
      $display("case R10 16-byte messages on both lines, line %s %0d messages behind", late_line ? "B" : "A",
               offset);
      for (int i = 0; i < 1500; i++) begin
        int ch;
        ch = i % CHANNELS;
        model.expect_message(ch, feed_seq[ch], EXPECT_DELIVER);
        if (late_line == 1)
          send_message(ch, next_seq(ch), 16, 2'b11, i == 0 ? offset : 0);
        else
          send_message(ch, next_seq(ch), 16, 2'b11, 0, i == 0 ? offset : 0);
      end
      rate_begin();
      wait_lines_idle();
      rate_check = 0;
      $display("  line A %0.2f Gb/s, line B %0.2f Gb/s", line_gbps(0), line_gbps(1));
      if (rate_beats[0] != 1500 || rate_beats[1] != 1500 || rate_ready_low[0] != 0 || rate_ready_low[1] != 0)
        fail("R10: a line ran below one beat per cycle");
      wait_drained();
    end

    // The last fragment of a message of 512 * n + 16 bytes is one beat, so one
    // line can repeat it at line rate while the other line sends first copies
    // on the other channels.
    configure(255, 64);
    repeated_copies(1, 0, 14, 0);
    repeated_copies(1, 0, 15, 8);
    repeated_copies(0, 1, 13, 15);
    repeated_copies(0, 1, 15, 7);
    configure(16, 16);
    check_counters("rates");
  endtask

  // Late copies of the last fragment of an open message, on 'copy_line' at
  // line rate, with the message at 'position' in its channel's contexts
  task automatic repeated_copies(input int copy_line, input int ch, input int last, input int position);
    line_fragment fragments[$];
    logic [31:0]  s;
    int           first_line;
    $display("case copies of fragment %0d repeated on line %s at line rate", last, copy_line ? "B" : "A");
    first_line = 1 - copy_line;
    while (feed_seq[ch][WIN_W-1:0] != WIN_W'(position)) begin
      model.expect_message(ch, feed_seq[ch], EXPECT_DELIVER);
      send_message(ch, next_seq(ch), 16, 2'b11);
    end
    wait_drained();

    s = next_seq(ch);
    build_message(ch, s, 512 * last + 16, fragments);
    model.expect_message(ch, s, EXPECT_DELIVER);
    for (int f = 1; f <= last; f++)
      push(first_line, fragments[f]);
    for (int i = 0; i < 600; i++) begin
      int           other;
      line_fragment copy;
      other = (ch + 1 + i % 3) % CHANNELS;
      model.expect_message(other, feed_seq[other], EXPECT_DELIVER);
      send_message(other, next_seq(other), 16, 2'(1 << first_line));
      copy = fragments[last].copy();
      if (i == 0)
        copy.idle_before = 32 * last + 20;
      push(copy_line, copy);
    end
    rate_begin();
    wait_lines_idle();
    rate_check = 0;
    $display("  line A %0.2f Gb/s, line B %0.2f Gb/s", line_gbps(0), line_gbps(1));
    if (rate_ready_low[0] != 0 || rate_ready_low[1] != 0)
      fail($sformatf("copies of fragment %0d held a line below one beat per cycle", last));
    push(first_line, fragments[0]);
    wait_drained();
  endtask

  task automatic run_resets();
    logic [15:0] value;
    logic [1:0]  status;
    bit          returned;

    bring_up();
    configure(64, 32);

    // core alone in mid-traffic, ring keeps working
    $display("case core reset alone in mid-traffic");
    reg_write(REG_TIMEOUT, 16'd50);
    model.timeout = 50;
    random_traffic(60, 600, 0, 0);
    wait_cycles(300 + $urandom % 200);
    fork
      pulse_reset(1, 0, 3.0 * MIN_RESET_NS);
      begin
        #(MIN_RESET_NS);
        ring_write(REG_TICK, 16'd99, status);
        if (status != ST_RESET)
          fail($sformatf("ring write during a core reset answered %0d", status));
      end
    join
    forget_channels();
    wait_core_ready("core reset");
    reg_check(REG_TIMEOUT, 16'd64, "timeout after a core reset");
    reg_check(REG_TICK, 16'd256, "tick after a core reset");
    restart_feed(0, 32'd3000);
    for (int i = 0; i < 6; i++) begin
      model.expect_message(0, feed_seq[0], EXPECT_DELIVER);
      send_message(0, next_seq(0), 200, 2'b11);
    end
    wait_drained();

    $display("case ring reset alone in mid-traffic");
    configure(64, 32);
    random_traffic(80, 600, 0, 0);
    wait_cycles(200);
    ring_write(REG_TIMEOUT, 16'd70, status);
    pulse_reset(0, 1, MIN_RESET_NS);
    wait_drained();
    begin
      logic [15:0] held;
      ring_access(OP_RESULT, REG_TIMEOUT, 16'h5555, returned, status, held);
      if (status == ST_OK && held != 16'h0000)
        fail($sformatf("read data after a ring reset is %04h", held));
    end
    reg_check(REG_TIMEOUT, 16'd70, "timeout after a ring reset");
    reg_check(REG_CONTROL, 16'h000f, "control after a ring reset");
    model.timeout = 70;

    $display("case beat in the first cycle after a core reset");
    fork
      pulse_reset(1, 0, MIN_RESET_NS);
      begin
        wait_cycles(8);
        forget_channels();
        restart_feed(1, 32'd60000);
        model.expect_message(1, feed_seq[1], EXPECT_DELIVER);
        send_message(1, next_seq(1), 40, 2'b01);
        model.expect_message(1, feed_seq[1], EXPECT_DELIVER);
        send_message(1, next_seq(1), 40, 2'b11);
      end
    join
    wait_drained();

    $display("case ring read in the first frame after a core reset");
    fork
      pulse_reset(1, 0, MIN_RESET_NS);
      begin
        #(MIN_RESET_NS - 12.0);
        ring_expect_loss = 0;
        for (int i = 0; i < 6; i++) begin
          ring_read(REG_TIMEOUT, value, status);
          if (status == ST_OK) begin
            if (value != 16'd64)
              fail($sformatf("first read after a core reset returned %0d", value));
            break;
          end
        end
      end
    join

    $display("case ring write in the first frame after a ring reset");
    ring_expect_loss = 1;
    fork
      pulse_reset(0, 1, MIN_RESET_NS);
      begin
        for (int i = 0; i < 10; i++) begin
          ring_write(REG_TIMEOUT, 16'd71, status);
          if (status == ST_OK)
            break;
        end
      end
    join
    ring_expect_loss = 0;
    reg_check(REG_TIMEOUT, 16'd71, "first write after a ring reset");
    reg_check(REG_CONTROL, 16'h000f, "control after a ring reset");

    $display("case R6 core reset at minimum length during full-rate traffic");
    for (int n = 0; n < 4; n++) begin
      configure(64, 32);
      ready_mode = READY_RANDOM;
      ready_pct  = 40;
      for (int i = 0; i < 200; i++) begin
        int ch;
        ch = i % CHANNELS;
        send_message(ch, next_seq(ch), 16 + 48 * (i % 7), 2'b11, i == 0 ? 5 : 0);
      end
      wait_cycles(100 + $urandom % 600);
      pulse_reset(1, 0, MIN_RESET_NS);
      forget_channels();
      ready_mode = READY_ON;
      wait_core_ready("R6 core reset");
    end
    check_free_slots("R6 after core resets");

    $display("case R5 and R20 resets in each cycle of a ring transfer");
    begin
      logic [15:0] old_timeout;
      reg_read(REG_TIMEOUT, old_timeout);
      for (int kind = 0; kind < 3; kind++)
        for (int k = 0; k < 32; k++) begin
          logic [15:0] new_timeout;
          bit          accepted;
          new_timeout = 16'(10 + (k + 11 * kind) % 200);
          if (new_timeout == old_timeout)
            new_timeout++;
          ring_expect_loss = 1;
          accepted = 0;
          fork
            begin
              ring_access(OP_WRITE, REG_TIMEOUT, new_timeout, returned, status, value);
              accepted = returned && status == ST_OK;
            end
            begin
              repeat (3) @(posedge clk_ring);
              repeat (k) @(posedge clk_core);
              #0.2;
              pulse_reset(kind != 1, kind != 0, MIN_RESET_NS);
            end
          join
          ring_expect_loss = 0;
          wait_cycles(20);
          if (kind != 1) begin
            forget_channels();
            wait_core_ready("R5 reset in a transfer");
          end
          reg_read(REG_TIMEOUT, value);
          if (kind != 1 && value != 16'd64)
            fail($sformatf("R5 %0s reset, cycle %0d of the transfer: timeout reads %0d",
                           kind == 0 ? "core" : "joint", k, value));
          if (kind == 1 && accepted && value != new_timeout)
            fail($sformatf("R20 cycle %0d of the transfer: accepted write lost in a ring reset", k));
          if (kind == 1 && value != new_timeout && value != old_timeout)
            fail($sformatf("R20 cycle %0d of the transfer: timeout reads %0d after a ring reset", k, value));
          old_timeout = value;
          if (k % 4 == 3) begin
            reg_check(REG_CONTROL, 16'h000f, "control after a reset in a transfer");
            reg_write(REG_TICK, 16'(300 + k));
            reg_check(REG_TICK, 16'(300 + k), "write after a reset in a transfer");
          end
        end
    end

    $display("case R20 ring reset does not repeat a write-one-to-clear");
    for (int k = 0; k < 4; k++) begin
      push(0, malformed_fragment());
      wait_cycles(30);
      ring_expect_loss = 1;
      fork
        ring_access(OP_WRITE, REG_STATUS, 16'h0200, returned, status, value);
        begin
          repeat (3) @(posedge clk_ring);
          repeat (3 * k) @(posedge clk_core);
          pulse_reset(0, 1, 12.0 * RING_PERIOD_NS);
        end
        begin
          repeat (3) @(posedge clk_ring);
          for (int i = 0; i < 3; i++) begin
            repeat (3) @(posedge clk_ring);
            push(0, malformed_fragment());
          end
        end
      join
      ring_expect_loss = 0;
      wait_cycles(20);
      reg_read(REG_STATUS, value);
      if (!value[9])
        fail($sformatf("R20 k %0d: a write-one-to-clear was repeated during a ring reset", k));
      reg_write(REG_STATUS, 16'h0200);
      reg_read(REG_STATUS, value);
      if (value[9])
        fail("R20: the malformed bit does not clear");
    end

    $display("case both resets together at minimum length from a random state");
    for (int n = 0; n < 3; n++) begin
      configure(64, 32);
      ready_mode = READY_RANDOM;
      ready_pct  = 60;
      random_traffic(100, 900, 2, 1);
      wait_cycles(200 + $urandom % 500);
      fork
        pulse_reset(1, 1, MIN_RESET_NS);
        begin
          ring_expect_loss = 1;
          ring_write(REG_TIMEOUT, 16'd33, status);
        end
      join
      ring_expect_loss = 0;
      forget_channels();
      ready_mode = READY_ON;
      wait_core_ready("joint reset");
      reg_check(REG_TIMEOUT, 16'd64, "timeout after both resets");
      reg_check(REG_CONTROL, 16'h000f, "control after both resets");
      reg_check(REG_STATUS, 16'h0000, "status after both resets");
    end
    check_free_slots("R6 after both resets");
    check_counters("resets");
  endtask

  // ==========================================================================
  // Top
  // ==========================================================================

  initial begin
    model = new();
    for (int l = 0; l < LINES; l++)
      parser[l] = new(l, model);
    core_low_edges  = 0;
    core_high_edges = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("load_beats=%d", load_beats));
    void'($value$plusargs("random_messages=%d", random_messages));
    void'($value$plusargs("random_length=%d", random_length));
    void'($urandom(seed));
    $display("run %s, clk_core %0.3f ns, clk_ring %0.3f ns", test_name, period_ns, RING_PERIOD_NS);

    case (test_name)
      "workload": run_workload();
      "backlog":  run_backlog();
      "latency":  run_latency();
      "idle":     run_idle();
      "window":   run_window();
      "race":     run_race();
      "timeout":  run_timeout();
      "errors":   run_errors();
      "ring":     run_ring();
      "resets":   run_resets();
      "rates":    run_rates();
      "random":   run_random();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase

    wait_cycles(50);
    model.drain_check();
    finish_run();
  end

  task automatic finish_run();
    if (model.errors > 0) begin
      $display("%0d errors in %0d cycles", model.errors, cycle);
      $display("BENCH FAIL");
    end else begin
      $display("%0d cycles, %0d egress beats", cycle, egress_beats);
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  longint last_activity;

  always @(posedge clk_core)
    if (in_tvalid[0] && in_tready[0] || in_tvalid[1] && in_tready[1] || out_tvalid && out_tready ||
        lines_idle() && !out_tvalid)
      last_activity = cycle;

  initial begin
    fork
      #(400_000.0);
      wait (cycle - last_activity > 60000);
    join_any
    fail("watchdog: the run did not finish or made no progress for 60000 cycles");
    for (int l = 0; l < LINES; l++)
      $display("  line %0d: %0d fragments queued, tvalid %0d tready %0d", l, line_queue[l].size(), in_tvalid[l],
               in_tready[l]);
    $display("  egress: tvalid %0d tready %0d, ready mode %0d", out_tvalid, out_tready, ready_mode);
    for (int ch = 0; ch < CHANNELS; ch++)
      $display("  ch %0d: synced %0d next expected %0d, next sent %0d, %0d pending", ch, model.synced[ch],
               model.cursor[ch], feed_seq[ch], model.pending(ch));
    $display("BENCH FAIL");
    $finish;
  end

  always @(posedge clk_core)
    if (model != null && model.errors >= model.max_errors) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end

endmodule
