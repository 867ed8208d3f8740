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
@@ -0,0 +1,811 @@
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
+    STEP_RING_RESET,
+    STEP_FIRST_TIE,
+    STEP_FILL_SLOTS,
+    STEP_NO_SLOT,
+    STEP_FREE_SLOTS,
+    STEP_LATE_SWEEP,
+    STEP_RING_TIMEOUT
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
+
+    // Line A loses a tie of first headers and its next header, a first header
+    // of another channel, still gives way to a smaller one on line B that
+    // reaches the merge in the same cycle or one cycle later
+    begin_case("tie rule: line A's next first header after losing a tie of first headers");
+    for (int offset = 0; offset <= 2; offset++) begin
+      add(STEP_ALONE, 1, 0, 0, "line B issues");
+      add(STEP_FIRST_TIE, offset, 0, 1, $sformatf("line B's smaller header %0d cycles after line A's issue", offset));
+    end
+
+    // The payload is full while tready is low, so every issued fragment is
+    // dropped in C2 for want of a slot
+    begin_case("tie rule: a winner dropped in C2 for want of a slot still counts as won");
+    add(STEP_FILL_SLOTS, 0, 0, 0, "every slot taken, line A last");
+    add(STEP_NO_SLOT, 3, 0, 0, "tie without a slot after line A won");
+    add(STEP_NO_SLOT, 2, 0, 0, "line B alone without a slot");
+    add(STEP_NO_SLOT, 3, 0, 0, "tie without a slot after line B won a header dropped in C2");
+    add(STEP_FREE_SLOTS, 0, 0, 1, "slots freed, the fragment on line A");
+
+    begin_case("tie rule: a tie winner found late in C1 still counts as won");
+    add(STEP_LATE_SWEEP, 2, 0, 1, "ties swept across the head timeout of their message");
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
+
+    begin_case("timeout flags: set by a timeout during a ring reset");
+    add(STEP_STATUS, 0, 16'hf000, 0, "clear of every flag");
+    add(STEP_RING_TIMEOUT, 1, 0, 0, "timeout of channel 1 in a ring reset");
+  endfunction
+
+  real core_edge_ns;
+
+  always @(posedge clk_core)
+    core_edge_ns = $realtime;
+
+  // The clear starts at a ring edge in the middle of a core cycle, so that it
+  // reaches the core at the same offset in every trial. The message behind
+  // the lost head follows 'offset' core cycles after that edge. With 'read'
+  // set, a STATUS read takes the place of the clear and gives the flag as the
+  // core had it in that cycle. 'gap_at' is the first cycle of the lost
+  // head's gap record, counted from the edge.
+  task automatic clear_trial(input int ch, input int offset, input bit read, output bit flag, output longint gap_at);
+    logic [15:0] status;
+    logic [31:0] lost;
+    longint      edge_cycle;
+    real         phase;
+    wait_drained();
+    do begin
+      @(posedge clk_ring);
+      phase = ($realtime - core_edge_ns) / period_ns;
+    end while (phase < 0.3 || phase > 0.7);
+    edge_cycle = cycle;
+    lost       = next_seq(ch);
+    fork
+      begin
+        repeat (2) @(posedge clk_ring);
+        if (read)
+          reg_read(REG_STATUS, status);
+        else
+          reg_write(REG_STATUS, 16'h1000 << ch);
+      end
+      begin
+        wait_cycles(offset);
+        #0.2;
+        model.expect_message(ch, lost, EXPECT_GAP);
+        model.expect_message(ch, feed_seq[ch], EXPECT_DELIVER);
+        send_message(ch, next_seq(ch), 16, 2'b11);
+      end
+    join
+    wait_drained();
+    if (!read)
+      reg_read(REG_STATUS, status);
+    flag   = status[12 + ch];
+    gap_at = -1;
+    foreach (model.log[i])
+      if (model.log[i].channel == ch && model.log[i].gap && model.log[i].seq == lost)
+        gap_at = model.log[i].first_valid_cycle - edge_cycle;
+  endtask
+
+  // The sweep moves the timeout past the clear one cycle at a time, so one
+  // trial has both in the same cycle. The ports show neither the cycle of the
+  // ager's decision nor that of the write, so that trial cannot be picked out,
+  // and the check is that the flag ends clear for early timeouts and set for
+  // later ones, with exactly one change between neighbouring offsets. The
+  // flag's value before a trial does not matter, because both events happen.
+  task automatic clear_sweep(input int ch);
+    bit     flags [int];
+    int     offsets[$];
+    int     offset;
+    bit     flag;
+    bit     refined;
+    int     first_set;
+    int     last_clear;
+    bit     ordered;
+    bit     seen_before;
+    bit     seen_meeting;
+    longint gap_before;
+    longint gap_meeting;
+    for (int k = 0; k <= 64; k += 4)
+      offsets.push_back(k);
+    refined = 0;
+    while (offsets.size() > 0) begin
+      offset = offsets.pop_front();
+      clear_trial(ch, offset, 0, flag, gap_before);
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
+    end else if (!ordered || first_set < 0 || last_clear < 0 || first_set != last_clear + 1) begin
+      fail($sformatf("STATUS[%0d] clear across a timeout: set from offset %0d, cleared up to %0d, in order %0d",
+                     12 + ch, first_set, last_clear, ordered));
+    end else begin
+      // The first set offset must be the trial whose timeout meets the clear.
+      // A read in place of the clear sees the flag from the trial before and
+      // not yet from that trial, and the two gap records leave one cycle
+      // apart, so the timeout moved by exactly one cycle between them.
+      clear_trial(ch, last_clear, 1, seen_before, gap_before);
+      reg_write(REG_STATUS, 16'h1000 << ch);
+      clear_trial(ch, first_set, 1, seen_meeting, gap_meeting);
+      reg_write(REG_STATUS, 16'h1000 << ch);
+      $display("  STATUS[%0d] read in the clear's cycle: %0d at offset %0d, %0d at offset %0d, gap records %0d cycles apart",
+               12 + ch, seen_before, last_clear, seen_meeting, first_set, gap_meeting - gap_before);
+      if (!seen_before || seen_meeting || gap_before < 0 || gap_meeting != gap_before + 1)
+        fail($sformatf("STATUS[%0d]: offset %0d is not the trial whose timeout meets the clear", 12 + ch, first_set));
+    end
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
+  // Accepted, duplicate and late steps of both lines since the last read
+  task automatic read_line_steps(output int step [LINES][3]);
+    logic [15:0] value;
+    for (int k = 0; k < 3 * LINES; k++) begin
+      reg_read(REG_LINE + 8'(4 * (k / 3) + k % 3), value);
+      step[k / 3][k % 3]       = int'(value) - line_count[k / 3][k % 3];
+      line_count[k / 3][k % 3] = int'(value);
+    end
+  endtask
+
+  // Accepted, duplicate and late steps of both lines against 'expected'
+  task automatic check_line_steps(input string what, input int expected [LINES][3]);
+    int step [LINES][3];
+    bit same;
+    read_line_steps(step);
+    same = 1;
+    for (int k = 0; k < 3 * LINES; k++)
+      if (step[k / 3][k % 3] != expected[k / 3][k % 3])
+        same = 0;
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
+  // Tie found late
+  // ==========================================================================
+
+  // The head of channel 'ch' is lost and the three messages behind it come on
+  // line B alone. The lost head's header follows on both lines, a cycle later
+  // in each trial, so the tie goes to the last winner. Across the head
+  // timeout the winner is accepted, then issued and found late, and at last
+  // both copies are dropped late at the merge. The merge tests against
+  // next_seq one cycle old, so the last trial issued before that is the one
+  // whose winner C1 finds late.
+  localparam int LATE_FIRST = 11;
+  localparam int LATE_LAST  = 0;
+
+  task automatic late_tie_sweep(input int ch);
+    int          outcome [int];
+    int          step [LINES][3];
+    int          winner;
+    int          loser;
+    int          found_in_c1;
+    logic [31:0] base;
+    longint      queued;
+    longint      delay;
+
+    configure(24, 1);
+    base = feed_seq[ch];
+    model.expect_message(ch, base, EXPECT_GAP);
+    for (int i = 1; i <= 3; i++) begin
+      model.expect_message(ch, base + i, EXPECT_DELIVER);
+      send_message(ch, base + i, 16, 2'b10);
+    end
+    restart_feed(ch, base + 4);
+    queued = cycle;
+    wait_drained();
+    read_line_steps(step);
+    delay = -1;
+    foreach (model.log[i])
+      if (model.log[i].channel == ch && model.log[i].gap && model.log[i].seq == base)
+        delay = model.log[i].first_valid_cycle - queued;
+    if (delay < LATE_FIRST) begin
+      fail($sformatf("late ties: gap record %0d cycles after the messages were queued", delay));
+      return;
+    end
+
+    for (int k = LATE_FIRST; k >= LATE_LAST; k--) begin
+      base = feed_seq[ch];
+      for (int i = 1; i <= 3; i++) begin
+        model.expect_message(ch, base + i, EXPECT_DELIVER);
+        send_message(ch, base + i, 16, 2'b10);
+      end
+      model.issued(1);
+      winner = model.tie_winner();
+      loser  = 1 - winner;
+      wait_cycles(int'(delay) - k);
+      send_message(ch, base, 16, 2'b11);
+      restart_feed(ch, base + 4);
+      wait_drained();
+
+      read_line_steps(step);
+      step[1][0] -= 3;
+      if (step[winner][0] == 1 && step[winner][2] == 0 && step[loser][1] == 1 && step[loser][2] == 0)
+        outcome[k] = 0;
+      else if (step[winner][0] == 0 && step[winner][2] == 1 && step[loser][1] == 1 && step[loser][2] == 0)
+        outcome[k] = 1;
+      else if (step[winner][0] == 0 && step[winner][2] == 1 && step[loser][1] == 0 && step[loser][2] == 1)
+        outcome[k] = 2;
+      else begin
+        fail($sformatf("late ties: header %0d cycles before its gap counted as accepted, duplicate and late A %0d %0d %0d, B %0d %0d %0d, line %s the last winner",
+                       k, step[0][0], step[0][1], step[0][2], step[1][0], step[1][1], step[1][2], line_text(winner)));
+        outcome[k] = -1;
+      end
+      if (outcome[k] < 2)
+        model.issued(winner);
+    end
+
+    found_in_c1 = -1;
+    for (int k = LATE_FIRST; k >= LATE_LAST; k--) begin
+      if (k < LATE_FIRST && outcome[k] < outcome[k + 1])
+        fail($sformatf("late ties: outcome %0d at %0d cycles before the gap after %0d", outcome[k], k, outcome[k + 1]));
+      if (k < LATE_FIRST && outcome[k] == 2 && outcome[k + 1] == 1)
+        found_in_c1 = k + 1;
+    end
+    if (outcome[LATE_FIRST] != 0 || found_in_c1 < 0)
+      fail($sformatf("late ties: the sweep from %0d to %0d cycles before the gap has no accepted trial or none found late in C1",
+                     LATE_FIRST, LATE_LAST));
+    else
+      $display("  tie winner found late in C1 with its header %0d cycles before the gap", found_in_c1);
+    configure(64, 256);
+  endtask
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
+    longint       start;
+    longint       ring_start;
+    longint       ring_end;
+    longint       gap_cycle;
+    bit           pressure;
+    logic [15:0]  slots_before;
+    logic [15:0]  slots_after;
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
+        // Channels 2 and 3 start unsynchronised. Both lines offer a first
+        // header of channel 2 in one cycle. Line A's next header is a first
+        // header of channel 3, issued a cycle after the first headers reached
+        // their heads, and line B's is smaller and reaches its head
+        // 'argument' cycles after that issue.
+        STEP_FIRST_TIE: begin
+          set_channels(4'b0011);
+          wait_cycles(20);
+          set_channels(4'b1111);
+          s     = feed_seq[2] + 32'd1000;
+          head  = feed_seq[3] + 32'd1000;
+          start = cycle + 8;
+          offer_at(0, 2, s, start);
+          offer_at(1, 2, s, start);
+          offer_at(0, 3, head + 1, 0);
+          offer_at(1, 3, head, start + 1 + step.argument);
+          model.expect_message(2, s, EXPECT_DELIVER);
+          model.expect_message(3, head + 1, EXPECT_DELIVER);
+          expected[winner][0]     = 1;
+          expected[1 - winner][1] = 1;
+          expected[0][0]         += 1;
+          if (step.argument <= 1) begin
+            model.expect_message(3, head, EXPECT_DELIVER);
+            expected[1][0] += 1;
+          end else
+            expected[1][2] = 1;
+          restart_feed(2, s + 1);
+          restart_feed(3, head + 2);
+          model.issued(0);
+        end
+
+        // Every context holds a two-slot message, the last one of channel 3 a
+        // third fragment short, and that message's second fragment comes alone
+        // on line A after the rest
+        STEP_FILL_SLOTS: begin
+          configure(255, 256);
+          pressure   = model.slot_pressure_seen;
+          ready_mode = READY_OFF;
+          for (int ch = 0; ch < CHANNELS; ch++)
+            for (int j = 0; j < WINDOW; j++) begin
+              s = next_seq(ch);
+              model.expect_message(ch, s, EXPECT_DELIVER);
+              if (ch == 3 && j == WINDOW - 1) begin
+                build_message(ch, s, 512 * SLOTS / CONTEXTS + 16, fragments);
+                used[ch] = 1;
+                push(1, fragments[0].copy());
+              end else
+                send_message(ch, s, 512 * (SLOTS / CONTEXTS - 1) + 16, ch < 2 ? 2'b01 : 2'b10);
+            end
+          wait_lines_idle();
+          wait_cycles(40);
+          push(0, fragments[1].copy());
+          expected[0][0] = 4 * WINDOW + 1;
+          expected[1][0] = 4 * WINDOW - 1;
+          model.issued(0);
+        end
+
+        // The third fragment on the lines that 'argument' names
+        STEP_NO_SLOT: begin
+          reg_read(REG_NO_SLOT, slots_before);
+          for (int l = 0; l < LINES; l++)
+            if (step.argument[l])
+              push(l, fragments[2].copy());
+          wait_lines_idle();
+          wait_cycles(24);
+          reg_read(REG_NO_SLOT, slots_after);
+          if (slots_after != slots_before + 1)
+            fail($sformatf("%s: no-slot counter went from %0d to %0d", step.what, slots_before, slots_after));
+          no_slot_expected++;
+          if (step.argument == 3)
+            expected[1 - winner][1] = 1;
+          model.issued(step.argument == 3 ? winner : step.argument - 1);
+        end
+
+        STEP_FREE_SLOTS: begin
+          ready_mode = READY_ON;
+          wait_cycles(400);
+          push(0, fragments[2].copy());
+          expected[0][0] = 1;
+          model.issued(0);
+          model.slot_pressure_seen = pressure;
+          configure(64, 256);
+        end
+
+        STEP_LATE_SWEEP:
+          late_tie_sweep(step.argument);
+
+        // The ring stays in reset while a message of channel 'argument' times
+        // out at the head. Its gap record leaves before the reset ends.
+        STEP_RING_TIMEOUT: begin
+          s = next_seq(step.argument);
+          model.expect_message(step.argument, s, EXPECT_GAP);
+          model.expect_message(step.argument, feed_seq[step.argument], EXPECT_DELIVER);
+          fork
+            begin
+              pulse_reset(0, 1, 100.0 * RING_PERIOD_NS);
+              ring_end = cycle;
+            end
+            begin
+              wait_cycles(2);
+              ring_start = cycle;
+              send_message(step.argument, next_seq(step.argument), 16, 2'b11);
+            end
+          join
+          repeat (5) @(posedge clk_ring);
+          wait_drained();
+          gap_cycle = -1;
+          foreach (model.log[i])
+            if (model.log[i].channel == step.argument && model.log[i].gap && model.log[i].seq == s)
+              gap_cycle = model.log[i].first_valid_cycle;
+          if (gap_cycle < ring_start || gap_cycle > ring_end)
+            fail($sformatf("%s: gap record at cycle %0d, ring reset from %0d to %0d", step.what, gap_cycle,
+                           ring_start, ring_end));
+          model.timed_out(step.argument);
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
