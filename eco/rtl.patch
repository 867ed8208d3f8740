--- a/rtl/rsm.sv
+++ b/rtl/rsm.sv
@@ -324,6 +324,7 @@
 
   rsm_merge u_merge (
     .clk              (clk_core),
+    .free_clk         (free_clk),
     .reset            (core_reset),
     .scan_en          (scan_en),
     .hdr_valid        (hdr_valid),
--- a/rtl/rsm_merge.sv
+++ b/rtl/rsm_merge.sv
@@ -6,6 +6,7 @@
   import rsm_pkg::*;
 (
   input  logic                                clk,
+  input  logic                                free_clk,
   input  logic                                reset,
   input  logic                                scan_en,
 
@@ -439,14 +440,14 @@
 
   logic                            last_winner;
 
-  // Line A wins every tie in the base design. The last winner is tracked for
-  // the respin's rule and has no load here.
+  // A tie goes to the line issued last
   always_comb begin
     tie      = both && line_key[0] == line_key[1];
-    tie_line = 1'b0;
+    tie_line = last_winner;
   end
 
-  always_ff @(posedge own_clk) begin
+  // The flop is a spare on the always-open clock, so the enable is in its data
+  always_ff @(posedge free_clk) begin
     if (reset)
       last_winner <= 1'b0;
     else if (any_issue)
--- a/rtl/rsm_regs.sv
+++ b/rtl/rsm_regs.sv
@@ -124,11 +124,7 @@
     end
   end
 
-  // The timeout pulses have no load until the respin, which builds sticky
-  // flags from them in the reserved status bits. Keep the nets for it.
-  /* verilator lint_off UNUSEDSIGNAL */
   (* keep *) logic [CHANNELS-1:0] timeout_event;
-  /* verilator lint_on UNUSEDSIGNAL */
 
   assign timeout_event = events.timeout;
 
@@ -206,9 +202,11 @@
     end
   end
 
-  // Reserved bits reach the read mux from tie cells so that synthesis keeps
-  // their mux inputs. The respin moves these inputs to spare flops.
+  // The tie cells of the former reserved bits stay in the layout without a
+  // load, because the respin removes no instance.
+  /* verilator lint_off UNUSEDSIGNAL */
   (* keep *) logic [3:0] status_reserved;
+  /* verilator lint_on UNUSEDSIGNAL */
 
   for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_reserved
     TIELOx1_ASAP7_75t_L u_tie (
@@ -217,6 +215,25 @@
   end
 
   // --------------------------------------------------------------------------
+  // Timeout flags
+  // --------------------------------------------------------------------------
+
+  logic [CHANNELS-1:0] timeout_flag;
+  logic [CHANNELS-1:0] timeout_clear;
+
+  assign timeout_clear = status_write ? req_wdata[15:12] : '0;
+
+  // Spare flops on the always-open clock. The event is taken straight from the
+  // ager, so a flag is set two cycles earlier than a registered STATUS bit.
+  always_ff @(posedge free_clk) begin
+    if (reset) begin
+      timeout_flag <= '0;
+    end else begin
+      timeout_flag <= (timeout_flag & ~timeout_clear) | timeout_event;
+    end
+  end
+
+  // --------------------------------------------------------------------------
   // Counters
   // --------------------------------------------------------------------------
 
@@ -276,7 +293,7 @@
     read_data |= {RING_W{req_addr == ADDR_CONTROL}} & RING_W'(config_regs.channel_enable);
     read_data |= {RING_W{req_addr == ADDR_TIMEOUT}} & RING_W'(config_regs.timeout);
     read_data |= {RING_W{req_addr == ADDR_TICK}}    & config_regs.tick_period;
-    read_data |= {RING_W{req_addr == ADDR_STATUS}}  & {status_reserved, status};
+    read_data |= {RING_W{req_addr == ADDR_STATUS}}  & {timeout_flag, status};
 
     for (int index = 0; index < COUNTERS; index++) begin
       read_data |= {RING_W{req_addr == ADDR_COUNTER + REG_ADDR_W'(index)}} & counter[index];
@@ -313,4 +330,14 @@
                      || (|status_set) || (|counting) || read_access)
                    || unit_enable);
 
+  // --------------------------------------------------------------------------
+  // Assertions
+  // --------------------------------------------------------------------------
+
+  // A timeout outside reset leaves its flag set, even with a clear in its cycle
+  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_flag_check
+    assert property (@(posedge free_clk) disable iff (reset)
+                     !$past(timeout_event[channel] && !reset) || timeout_flag[channel]);
+  end
+
 endmodule
