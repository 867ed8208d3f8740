diff -ruN a/tb/rsm_model.sv b/tb/rsm_model.sv
--- a/tb/rsm_model.sv
+++ b/tb/rsm_model.sv
@@ -16,6 +16,14 @@
 
   localparam longint MARGIN = 64;
 
+  // Revision 1.1 gives ties to the last winner and adds the timeout flags.
+  // RSM_REVISION_1_0 checks the base design's rules instead.
+`ifdef RSM_REVISION_1_0
+  localparam bit REVISION_1_1 = 1'b0;
+`else
+  localparam bit REVISION_1_1 = 1'b1;
+`endif
+
   function automatic int beats_of(int length);
     return (length + 15) / 16;
   endfunction
@@ -141,6 +149,11 @@
     bit            damaged_seen;
     bit            stalled_seen;
 
+    // tie rule and timeout flags
+    int            last_winner;
+    logic [3:0]    timeout_flags;
+    logic [3:0]    gap_channels;
+
     egress_item    log[$];
 
     function new();
@@ -240,6 +253,9 @@
       gaps_seen           = 0;
       damaged_seen        = 0;
       stalled_seen        = 0;
+      last_winner         = 0;
+      timeout_flags       = '0;
+      gap_channels        = '0;
       timeout             = 64;
       tick_period         = 256;
       enable              = 4'hF;
@@ -531,6 +547,7 @@
         logic [31:0]   count;
         count = item.beats[0][31:0];
         gap_records[ch]++;
+        gap_channels[ch] = 1;
         gaps_seen++;
         if (gaps_forbidden[ch])
           fail($sformatf("ch %0d: gap record at seq %0d count %0d where none may occur", ch, item.seq, count));
@@ -589,6 +606,39 @@
     endfunction
 
     // ------------------------------------------------------------------------
+    // Tie rule and timeout flags
+    // ------------------------------------------------------------------------
+
+    function int tie_winner();
+      return REVISION_1_1 ? last_winner : 0;
+    endfunction
+
+    function void issued(int line);
+      last_winner = line;
+    endfunction
+
+    function void timed_out(int channel);
+      if (REVISION_1_1)
+        timeout_flags[channel] = 1'b1;
+    endfunction
+
+    function void status_written(logic [15:0] data);
+      timeout_flags = timeout_flags & ~data[15:12];
+    endfunction
+
+    function logic [3:0] flags_expected();
+      return timeout_flags;
+    endfunction
+
+    // Every timeout sends a gap record, so in revision 1.1 a flag may be set
+    // only for a channel that sent one since the core reset.
+    function bit reserved_ok(logic [3:0] value);
+      if (REVISION_1_1)
+        return (value & ~gap_channels) == 4'h0;
+      return value == 4'h0;
+    endfunction
+
+    // ------------------------------------------------------------------------
     // End of run
     // ------------------------------------------------------------------------
 
diff -ruN a/tb/rsm_respin.svh b/tb/rsm_respin.svh
--- a/tb/rsm_respin.svh
+++ b/tb/rsm_respin.svh
@@ -0,0 +1,528 @@
+// ============================================================================
+// rsm_respin.svh    Tie rule and timeout flag cases of revision 1.1
+// ============================================================================
+
+  // The simulator inlines a task at each of its calls, so the cases are a list
+  // of steps run by one loop in a process of their own, which keeps the
+  // compiled bench small.
+
+  // ==========================================================================
+  // Steps
+  // ==========================================================================
+
+  typedef enum int {
+    STEP_ALONE,
+    STEP_TIE,
+    STEP_OPEN,
+    STEP_CLOSE,
+    STEP_RECOUNT,
+    STEP_RECEIVED,
+    STEP_LATE,
+    STEP_DISABLED,
+    STEP_LONG,
+    STEP_HOLD,
+    STEP_RELEASE,
+    STEP_FILL,
+    STEP_CONFIGURE,
+    STEP_TRAFFIC,
+    STEP_RESYNC,
+    STEP_TIMEOUT,
+    STEP_STATUS,
+    STEP_SWEEP,
+    STEP_CORE_RESET,
+    STEP_RING_RESET
+  } step_action_t;
+
+  typedef struct {
+    step_action_t action;
+    int           argument;
+    int           value;
+    bit           drain;
+    string        title;
+    string        what;
+  } step_t;
+
+  step_t steps[$];
+  string step_title;
+
+  function automatic void begin_case(string title);
+    step_title = title;
+  endfunction
+
+  function automatic void add(step_action_t action, int argument, int value, bit drain, string what);
+    step_t step;
+    step.action   = action;
+    step.argument = argument;
+    step.value    = value;
+    step.drain    = drain;
+    step.title    = step_title;
+    step.what     = what;
+    step_title    = "";
+    steps.push_back(step);
+  endfunction
+
+  function automatic string line_text(int line);
+    return line == 0 ? "A" : "B";
+  endfunction
+
+  // ==========================================================================
+  // Tie rule
+  // ==========================================================================
+
+  // Channel 0 carries the ties. Each step is checked by the accepted,
+  // duplicate and late counters of both lines.
+  function automatic void tie_steps();
+    begin_case("tie rule: tie in the first cycle after a core reset");
+    add(STEP_ALONE, 1, 0, 0, "line B synchronises channel 0");
+    add(STEP_TIE, 0, 0, 0, "tie after line B won");
+    add(STEP_CORE_RESET, 1, 0, 0, "first tie after a core reset");
+
+    begin_case("tie rule: ties alternate with the last winner");
+    add(STEP_TIE, 0, 0, 0, "second tie after the core reset");
+    add(STEP_ALONE, 1, 0, 0, "line B issues");
+    add(STEP_TIE, 0, 0, 0, "tie after line B issued");
+    add(STEP_TIE, 0, 0, 0, "tie after line B won a tie");
+    add(STEP_ALONE, 0, 0, 0, "line A issues");
+    add(STEP_TIE, 0, 0, 0, "tie after line A issued");
+    add(STEP_ALONE, 1, 0, 0, "line B issues");
+    add(STEP_TIE, 0, 0, 1, "tie after line B issued");
+
+    // A header whose fragment count differs from the open message's is
+    // dropped in C2 as a duplicate.
+    begin_case("tie rule: a winner dropped in C2 still counts as won");
+    add(STEP_OPEN, 0, 0, 0, "first fragment on line A");
+    add(STEP_RECOUNT, 2, 0, 0, "other fragment count on line B alone");
+    add(STEP_TIE, 0, 0, 0, "tie after line B won a header dropped in C2");
+    add(STEP_RECOUNT, 3, 0, 0, "tie of another fragment count");
+    add(STEP_TIE, 0, 0, 0, "tie after a tie dropped in C2");
+    add(STEP_RECOUNT, 1, 0, 0, "other fragment count on line A alone");
+    add(STEP_TIE, 0, 0, 0, "tie after line A won a header dropped in C2");
+    add(STEP_CLOSE, 1, 0, 1, "last fragment on line B");
+
+    begin_case("tie rule: ties dropped at the merge leave the last winner");
+    add(STEP_LATE, 0, 0, 0, "tie of a late message");
+    add(STEP_TIE, 0, 0, 0, "tie after a late tie");
+    add(STEP_OPEN, 0, 0, 0, "first fragment on line A");
+    add(STEP_RECEIVED, 0, 0, 0, "tie of a received fragment");
+    add(STEP_TIE, 0, 0, 0, "tie after a tie of a received fragment");
+    add(STEP_CLOSE, 1, 0, 1, "last fragment on line B");
+    add(STEP_DISABLED, 0, 0, 0, "tie on a disabled channel");
+    add(STEP_TIE, 0, 0, 1, "tie after a tie on a disabled channel");
+
+    // A long message on channel 1 fills the egress pipeline while tready is
+    // low, so the head message of channel 0 is not picked and holds the window.
+    for (int line = 1; line >= 0; line--) begin
+      begin_case($sformatf("tie rule: tie held ahead of the window, line %s the last winner", line_text(line)));
+      add(STEP_LONG, 0, 0, 0, "long message on line A with tready low");
+      add(STEP_ALONE, line, 0, 0, "head message");
+      add(STEP_HOLD, 0, 0, 0, "tie ahead of the window");
+      add(STEP_RELEASE, 0, 0, 0, "tie released into the window");
+      add(STEP_FILL, 0, 0, 1, "messages between the head and the released tie");
+    end
+  endfunction
+
+  // ==========================================================================
+  // Timeout flags
+  // ==========================================================================
+
+  // Each step is checked by STATUS[15:12]. Even channels time out by their
+  // context and odd channels at the head.
+  function automatic void flag_steps();
+    begin_case("timeout flags: set by a timeout of each channel and held");
+    add(STEP_CONFIGURE, 4, 4, 0, "short timeout");
+    add(STEP_TRAFFIC, 1, 0, 1, "first message of each channel");
+    add(STEP_RESYNC, 3, 30, 1, "resynchronisation of channel 3");
+    for (int ch = 0; ch < CHANNELS; ch++)
+      add(STEP_TIMEOUT, ch, int'(ch % 2 == 0), 1, $sformatf("timeout of channel %0d", ch));
+    add(STEP_TRAFFIC, 3, 0, 1, "more traffic");
+
+    begin_case("timeout flags: cleared by a ring write of one");
+    add(STEP_STATUS, 0, 16'h0000, 0, "write of zero");
+    add(STEP_STATUS, 0, 16'h0fff, 0, "write of ones to the other bits");
+    add(STEP_STATUS, 0, 16'h2000, 0, "clear of channel 1");
+    add(STEP_STATUS, 0, 16'h9000, 0, "clear of channels 0 and 3");
+    add(STEP_STATUS, 0, 16'hffff, 0, "clear of every bit");
+
+    begin_case("timeout flags: clear of channel 2 swept across its timeout");
+    add(STEP_CONFIGURE, 8, 1, 0, "timeout of 8 cycles");
+    add(STEP_SWEEP, 2, 0, 1, "clear swept across a timeout");
+
+    begin_case("timeout flags: a core reset alone clears them");
+    add(STEP_CONFIGURE, 4, 4, 0, "short timeout");
+    add(STEP_TIMEOUT, 0, 1, 1, "timeout of channel 0");
+    add(STEP_TIMEOUT, 1, 0, 1, "timeout of channel 1");
+    add(STEP_CORE_RESET, 0, 0, 0, "core reset alone");
+
+    begin_case("timeout flags: a ring reset alone keeps them");
+    add(STEP_CONFIGURE, 4, 4, 0, "short timeout");
+    add(STEP_TRAFFIC, 1, 0, 1, "first message of each channel");
+    add(STEP_TIMEOUT, 2, 1, 1, "timeout of channel 2");
+    add(STEP_TIMEOUT, 3, 0, 1, "timeout of channel 3");
+    add(STEP_RING_RESET, 0, 0, 0, "ring reset alone");
+  endfunction
+
+  real core_edge_ns;
+
+  always @(posedge clk_core)
+    core_edge_ns = $realtime;
+
+  // The clear starts at a ring edge in the middle of a core cycle, so that it
+  // reaches the core at the same offset in every trial. The message behind
+  // the lost head follows 'offset' core cycles after that edge.
+  task automatic clear_trial(input int ch, input int offset, output bit flag);
+    logic [15:0] status;
+    real         phase;
+    wait_drained();
+    do begin
+      @(posedge clk_ring);
+      phase = ($realtime - core_edge_ns) / period_ns;
+    end while (phase < 0.3 || phase > 0.7);
+    fork
+      begin
+        repeat (2) @(posedge clk_ring);
+        reg_write(REG_STATUS, 16'h1000 << ch);
+      end
+      begin
+        wait_cycles(offset);
+        #0.2;
+        model.expect_message(ch, next_seq(ch), EXPECT_GAP);
+        model.expect_message(ch, feed_seq[ch], EXPECT_DELIVER);
+        send_message(ch, next_seq(ch), 16, 2'b11);
+      end
+    join
+    wait_drained();
+    reg_read(REG_STATUS, status);
+    flag = status[12 + ch];
+  endtask
+
+  // The sweep moves the timeout past the clear one cycle at a time, so one
+  // trial has both in the same cycle. The ports show neither the cycle of the
+  // ager's decision nor that of the write, so that trial cannot be picked out,
+  // and the check is that the flag ends clear for early timeouts and set for
+  // later ones, with exactly one change between neighbouring offsets. The
+  // flag's value before a trial does not matter, because both events happen.
+  task automatic clear_sweep(input int ch);
+    bit flags [int];
+    int offsets[$];
+    int offset;
+    bit flag;
+    bit refined;
+    int first_set;
+    int last_clear;
+    bit ordered;
+    for (int k = 0; k <= 64; k += 4)
+      offsets.push_back(k);
+    refined = 0;
+    while (offsets.size() > 0) begin
+      offset = offsets.pop_front();
+      clear_trial(ch, offset, flag);
+      flags[offset] = flag;
+      if (offsets.size() == 0 && !refined) begin
+        refined   = 1;
+        first_set = -1;
+        foreach (flags[k])
+          if (flags[k] && first_set < 0)
+            first_set = k;
+        for (int k = first_set - 3; k < first_set; k++)
+          if (k > 0)
+            offsets.push_back(k);
+        // an early timeout last, so that the flag ends clear
+        offsets.push_back(0);
+      end
+    end
+
+    first_set  = -1;
+    last_clear = -1;
+    ordered    = 1;
+    foreach (flags[k]) begin
+      if (flags[k] && first_set < 0)
+        first_set = k;
+      if (!flags[k]) begin
+        last_clear = k;
+        if (first_set >= 0)
+          ordered = 0;
+      end
+    end
+    $display("  STATUS[%0d] left set from offset %0d, cleared up to offset %0d", 12 + ch, first_set, last_clear);
+    if (!REVISION_1_1) begin
+      if (first_set >= 0)
+        fail($sformatf("STATUS[%0d] set by a timeout in revision 1.0", 12 + ch));
+    end else if (!ordered || first_set < 0 || last_clear < 0 || first_set != last_clear + 1)
+      fail($sformatf("STATUS[%0d] clear across a timeout: set from offset %0d, cleared up to %0d, in order %0d",
+                     12 + ch, first_set, last_clear, ordered));
+  endtask
+
+  // ==========================================================================
+  // Counters and checks
+  // ==========================================================================
+
+  int line_count [LINES][3];
+
+  function automatic void forget_line_counters();
+    for (int l = 0; l < LINES; l++)
+      for (int n = 0; n < 3; n++)
+        line_count[l][n] = 0;
+  endfunction
+
+  // Accepted, duplicate and late steps of both lines against 'expected'
+  task automatic check_line_steps(input string what, input int expected [LINES][3]);
+    int          step [LINES][3];
+    logic [15:0] value;
+    bit          same;
+    same = 1;
+    for (int k = 0; k < 3 * LINES; k++) begin
+      reg_read(REG_LINE + 8'(4 * (k / 3) + k % 3), value);
+      step[k / 3][k % 3]       = int'(value) - line_count[k / 3][k % 3];
+      line_count[k / 3][k % 3] = int'(value);
+      if (step[k / 3][k % 3] != expected[k / 3][k % 3])
+        same = 0;
+    end
+    if (!same)
+      fail($sformatf("%s: accepted, duplicate and late went up by A %0d %0d %0d, B %0d %0d %0d, expected A %0d %0d %0d, B %0d %0d %0d",
+                     what, step[0][0], step[0][1], step[0][2], step[1][0], step[1][1], step[1][2], expected[0][0],
+                     expected[0][1], expected[0][2], expected[1][0], expected[1][1], expected[1][2]));
+  endtask
+
+  task automatic check_flags(input string what);
+    logic [15:0] status;
+    reg_read(REG_STATUS, status);
+    if (status[15:12] != model.flags_expected())
+      fail($sformatf("%s: STATUS[15:12] reads %h, expected %h", what, status[15:12], model.flags_expected()));
+  endtask
+
+  function automatic void push_both(line_fragment f);
+    push(0, f.copy());
+    push(1, f.copy());
+  endfunction
+
+  // ==========================================================================
+  // Run
+  // ==========================================================================
+
+  task automatic respin_cases(input bit flag_run);
+    step_t        step;
+    line_fragment whole[$];
+    line_fragment recount[$];
+    line_fragment held[$];
+    line_fragment fragments[$];
+    logic [31:0]  s;
+    logic [31:0]  head;
+    int           expected [LINES][3];
+    int           winner;
+
+    bring_up();
+    forget_line_counters();
+    for (int ch = 0; ch < CHANNELS; ch++)
+      restart_feed(ch, 32'd1000 * (ch + 1));
+    steps.delete();
+    if (flag_run)
+      flag_steps();
+    else
+      tie_steps();
+
+    foreach (steps[i]) begin
+      step = steps[i];
+      if (step.title != "")
+        $display("case %s", step.title);
+      for (int k = 0; k < 3 * LINES; k++)
+        expected[k / 3][k % 3] = 0;
+      winner = model.tie_winner();
+
+      case (step.action)
+        STEP_ALONE: begin
+          model.expect_message(0, feed_seq[0], EXPECT_DELIVER);
+          send_message(0, next_seq(0), 16, 2'(1 << step.argument));
+          expected[step.argument][0] = 1;
+          model.issued(step.argument);
+        end
+
+        STEP_TIE: begin
+          model.expect_message(0, feed_seq[0], EXPECT_DELIVER);
+          send_message(0, next_seq(0), 16, 2'b11);
+          expected[winner][0]     = 1;
+          expected[1 - winner][1] = 1;
+          model.issued(winner);
+        end
+
+        STEP_OPEN: begin
+          s = next_seq(0);
+          build_message(0, s, 600, whole);
+          build_message(0, s, 1100, recount);
+          model.expect_message(0, s, EXPECT_DELIVER);
+          push(step.argument, whole[0].copy());
+          expected[step.argument][0] = 1;
+          model.issued(step.argument);
+        end
+
+        STEP_CLOSE: begin
+          push(step.argument, whole[1].copy());
+          expected[step.argument][0] = 1;
+          model.issued(step.argument);
+        end
+
+        STEP_RECOUNT: begin
+          for (int l = 0; l < LINES; l++)
+            if (step.argument[l]) begin
+              push(l, recount[2].copy());
+              expected[l][1] = 1;
+            end
+          model.issued(step.argument == 3 ? winner : step.argument - 1);
+        end
+
+        STEP_RECEIVED: begin
+          push_both(whole[0]);
+          expected[0][1] = 1;
+          expected[1][1] = 1;
+        end
+
+        STEP_LATE: begin
+          send_message(0, feed_seq[0] - 1, 16, 2'b11);
+          expected[0][2] = 1;
+          expected[1][2] = 1;
+        end
+
+        STEP_DISABLED: begin
+          for (int k = 0; k < 2; k++) begin
+            set_channels(k == 0 ? 4'b1101 : 4'b1111);
+            if (k == 0) begin
+              send_message(1, feed_seq[1], 16, 2'b11);
+              used[1] = 0;
+              wait_lines_idle();
+              wait_cycles(24);
+            end
+          end
+          expected[0][2] = 1;
+          expected[1][2] = 1;
+        end
+
+        STEP_LONG: begin
+          ready_mode = READY_OFF;
+          model.expect_message(1, feed_seq[1], EXPECT_DELIVER);
+          send_message(1, next_seq(1), 8192, 2'b01);
+          expected[0][0] = 16;
+          model.issued(0);
+        end
+
+        STEP_HOLD: begin
+          head = feed_seq[0] - 1;
+          build_message(0, head + WINDOW, 16, held);
+          model.expect_message(0, head + WINDOW, EXPECT_DELIVER);
+          push_both(held[0]);
+          wait_cycles(100);
+        end
+
+        STEP_RELEASE: begin
+          ready_mode = READY_ON;
+          wait_cycles(800);
+          expected[winner][0]     = 1;
+          expected[1 - winner][1] = 1;
+          model.issued(winner);
+        end
+
+        STEP_FILL: begin
+          for (int k = 1; k < WINDOW; k++) begin
+            model.expect_message(0, head + k, EXPECT_DELIVER);
+            send_message(0, head + k, 16, 2'(1 << winner));
+          end
+          restart_feed(0, head + WINDOW + 1);
+          expected[winner][0] = WINDOW - 1;
+        end
+
+        STEP_CONFIGURE:
+          configure(step.argument, step.value);
+
+        STEP_TRAFFIC:
+          for (int k = 0; k < step.argument; k++)
+            for (int ch = 0; ch < CHANNELS; ch++) begin
+              model.expect_message(ch, feed_seq[ch], EXPECT_DELIVER);
+              send_message(ch, next_seq(ch), 16 + 100 * k, 2'b11);
+            end
+
+        STEP_RESYNC:
+          both_lines_first(step.argument, 1, feed_seq[step.argument] + 32'(step.value), 1);
+
+        // A context timeout loses the second fragment on both lines, and a
+        // head timeout the whole message.
+        STEP_TIMEOUT: begin
+          s = next_seq(step.argument);
+          model.expect_message(step.argument, s, EXPECT_GAP);
+          if (step.value != 0) begin
+            build_message(step.argument, s, 600, fragments);
+            push_both(fragments[0]);
+          end
+          model.expect_message(step.argument, feed_seq[step.argument], EXPECT_DELIVER);
+          send_message(step.argument, next_seq(step.argument), 16, 2'b11);
+          model.timed_out(step.argument);
+        end
+
+        STEP_STATUS: begin
+          reg_write(REG_STATUS, 16'(step.value));
+          model.status_written(16'(step.value));
+        end
+
+        STEP_SWEEP:
+          clear_sweep(step.argument);
+
+        // With 'argument' set, a tie waits at both ports for the end of the reset
+        STEP_CORE_RESET: begin
+          fork
+            pulse_reset(1, 0, MIN_RESET_NS);
+            begin
+              wait_cycles(8);
+              forget_channels();
+              if (step.argument != 0) begin
+                model.expect_message(0, feed_seq[0], EXPECT_DELIVER);
+                send_message(0, next_seq(0), 16, 2'b11);
+              end
+            end
+          join
+          wait_core_ready("core reset");
+          forget_line_counters();
+          if (step.argument != 0) begin
+            winner                  = model.tie_winner();
+            expected[winner][0]     = 1;
+            expected[1 - winner][1] = 1;
+            model.issued(winner);
+          end
+        end
+
+        STEP_RING_RESET: begin
+          pulse_reset(0, 1, MIN_RESET_NS);
+          repeat (5) @(posedge clk_ring);
+        end
+
+        default:
+          fail("unknown step");
+      endcase
+
+      if (step.drain)
+        wait_drained();
+      else begin
+        wait_lines_idle();
+        wait_cycles(24);
+      end
+      if (flag_run)
+        check_flags(step.what);
+      else
+        check_line_steps($sformatf("%s, line %s the last winner before", step.what, line_text(winner)), expected);
+    end
+    check_counters(flag_run ? "flags" : "ties");
+  endtask
+
+  bit respin_start    = 1'b0;
+  bit respin_finished = 1'b0;
+  bit respin_flag_run = 1'b0;
+
+  task automatic respin_run(input string name);
+    if (name != "race" && name != "ties" && name != "timeout" && name != "flags")
+      return;
+    respin_flag_run = name == "timeout" || name == "flags";
+    respin_start    = 1'b1;
+    wait (respin_finished);
+  endtask
+
+  initial begin
+    wait (respin_start);
+    respin_cases(respin_flag_run);
+    respin_finished = 1'b1;
+  end
diff -ruN a/tb/rsm_tb.sv b/tb/rsm_tb.sv
--- a/tb/rsm_tb.sv
+++ b/tb/rsm_tb.sv
@@ -1839,8 +1839,8 @@
     reg_read(REG_STATUS, status);
     if (!status[10])
       fail("STATUS length-error bit is clear after tlast mismatches");
-    if (status[15:12] != 4'h0)
-      fail("STATUS reserved bits are not zero");
+    if (!model.reserved_ok(status[15:12]))
+      fail($sformatf("STATUS timeout flags %h without a timeout", status[15:12]));
 
     $display("case no free slot");
     check_free_slots("no free slot");
@@ -1949,7 +1949,7 @@
     send_message(2, next_seq(2), 16, 2'b11);
     wait_drained();
     reg_read(REG_STATUS, value);
-    if (!value[9] || value[15:12] != 0)
+    if (!value[9] || !model.reserved_ok(value[15:12]))
       fail($sformatf("STATUS %04h after a malformed header", value));
     reg_write(REG_STATUS, 16'h0000);
     reg_read(REG_STATUS, value);
@@ -2429,6 +2429,8 @@
     check_counters("resets");
   endtask
 
+`include "rsm_respin.svh"
+
   // ==========================================================================
   // Top
   // ==========================================================================
@@ -2461,8 +2463,11 @@
       "resets":   run_resets();
       "rates":    run_rates();
       "random":   run_random();
+      "ties":     ;
+      "flags":    ;
       default:    fail($sformatf("unknown test %s", test_name));
     endcase
+    respin_run(test_name);
 
     wait_cycles(50);
     model.drain_check();
