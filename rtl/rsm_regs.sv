// ============================================================================
// rsm_regs.sv    Core registers, counters and ring access handshake
// ============================================================================

module rsm_regs
  import rsm_pkg::*;
(
  input  logic                   clk,
  input  logic                   free_clk,
  input  logic                   reset,
  input  logic                   scan_en,

  input  logic                   c2_valid,

  input  logic                   req_toggle,
  input  logic                   req_write,
  input  logic [REG_ADDR_W-1:0]  req_addr,
  input  logic [RING_W-1:0]      req_wdata,
  output logic                   ack_toggle,
  output logic [RING_W-1:0]      ack_rdata,

  output config_t                config_regs,
  input  events_t                events
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [REG_ADDR_W-1:0] ADDR_CONTROL = 8'h00;
  localparam logic [REG_ADDR_W-1:0] ADDR_TIMEOUT = 8'h01;
  localparam logic [REG_ADDR_W-1:0] ADDR_TICK    = 8'h02;
  localparam logic [REG_ADDR_W-1:0] ADDR_STATUS  = 8'h03;
  localparam logic [REG_ADDR_W-1:0] ADDR_COUNTER = 8'h10;

  localparam int COUNTERS      = 17;
  localparam int LINE_COUNTER  = 0;
  localparam int SENT_COUNTER  = 8;
  localparam int GAP_COUNTER   = 12;
  localparam int SLOT_COUNTER  = 16;

  localparam logic [CHANNELS-1:0] CONTROL_RESET = 4'hF;
  localparam logic [AGE_W-1:0]    TIMEOUT_RESET = 8'd64;
  localparam logic [15:0]         TICK_RESET    = 16'd256;

  // --------------------------------------------------------------------------
  // Unit clock gate
  // --------------------------------------------------------------------------

  logic    unit_enable;
  logic    unit_clk;
  logic    events_pending;
  events_t events_q;

  rsm_clock_gate u_unit_gate (
    .clk       (clk),
    .reset     (reset),
    .enable    (unit_enable),
    .scan_en   (scan_en),
    .gated_clk (unit_clk)
  );

  // Event pulses of the completion unit are decoded from its verdict
  // register, so its valid stands in for them here
  assign events_pending = (|events.fragment_duplicate) || (|events.fragment_late)
                       || (|events.header_malformed) || (|events.length_error)
                       || (|events.fragment_stalled) || (|events.message_sent)
                       || (|events.gap_sent) || (|events.resync) || c2_valid;

  // --------------------------------------------------------------------------
  // Request handshake
  // --------------------------------------------------------------------------

  logic req_sync;
  logic access;
  logic write_access;
  logic read_access;

  // The core side of the handshake is never gated
  rsm_sync u_req_sync (
    .clk (free_clk),
    .d   (req_toggle),
    .q   (req_sync)
  );

  // The acknowledge always follows the synchronised request one cycle later.
  // Outside reset this flips it once per access, and during reset it absorbs
  // the ring's toggle so that no access is replayed afterwards.
  always_ff @(posedge free_clk) begin
    ack_toggle <= req_sync;
  end

  assign access       = (req_sync != ack_toggle) && !reset;
  assign write_access = access && req_write;
  assign read_access  = access && !req_write;

  // --------------------------------------------------------------------------
  // Event capture
  // --------------------------------------------------------------------------

  // Events arrive from every corner of the block, so they are registered
  // before the counters and the status bits use them.
  events_t events_used;
  logic    events_gated_clk;

  always_comb begin
    events_used         = events;
    events_used.timeout = '0;
  end

  rsm_clock_gate u_events_gate (
    .clk       (unit_clk),
    .reset     (reset),
    .enable    ((|events_used) || (|events_q)),
    .scan_en   (scan_en),
    .gated_clk (events_gated_clk)
  );

  always_ff @(posedge events_gated_clk) begin
    if (reset) begin
      events_q <= '0;
    end else begin
      events_q <= events_used;
    end
  end

  // The timeout pulses have no load until the respin, which builds sticky
  // flags from them in the reserved status bits. Keep the nets for it.
  /* verilator lint_off UNUSEDSIGNAL */
  (* keep *) logic [CHANNELS-1:0] timeout_event;
  /* verilator lint_on UNUSEDSIGNAL */

  assign timeout_event = events.timeout;

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------

  logic config_write;
  logic config_gated_clk;

  assign config_write = write_access && (req_addr == ADDR_CONTROL || req_addr == ADDR_TIMEOUT || req_addr == ADDR_TICK);

  rsm_clock_gate u_config_gate (
    .clk       (unit_clk),
    .reset     (reset),
    .enable    (config_write),
    .scan_en   (scan_en),
    .gated_clk (config_gated_clk)
  );

  always_ff @(posedge config_gated_clk) begin
    if (reset) begin
      config_regs.channel_enable <= CONTROL_RESET;
      config_regs.timeout        <= TIMEOUT_RESET;
      config_regs.tick_period    <= TICK_RESET;
    end else begin
      if (req_addr == ADDR_CONTROL) begin
        config_regs.channel_enable <= req_wdata[CHANNELS-1:0];
      end
      if (req_addr == ADDR_TIMEOUT) begin
        config_regs.timeout <= req_wdata[AGE_W-1:0];
      end
      if (req_addr == ADDR_TICK) begin
        config_regs.tick_period <= req_wdata;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Status register
  // --------------------------------------------------------------------------

  logic [11:0] status;
  logic [11:0] status_set;
  logic [11:0] status_clear;
  logic        status_write;
  logic        status_gated_clk;

  assign status_set = {
    |events_q.fragment_stalled,
    |events_q.length_error,
    |events_q.header_malformed,
    events_q.no_slot,
    events_q.resync,
    events_q.gap_sent
  };

  assign status_write = write_access && (req_addr == ADDR_STATUS);
  assign status_clear = status_write ? req_wdata[11:0] : '0;

  rsm_clock_gate u_status_gate (
    .clk       (unit_clk),
    .reset     (reset),
    .enable    (status_write || (|status_set)),
    .scan_en   (scan_en),
    .gated_clk (status_gated_clk)
  );

  // A flag raised in the cycle that clears it stays set
  always_ff @(posedge status_gated_clk) begin
    if (reset) begin
      status <= '0;
    end else begin
      status <= (status & ~status_clear) | status_set;
    end
  end

  // Reserved bits reach the read mux from tie cells so that synthesis keeps
  // their mux inputs. The respin moves these inputs to spare flops.
  (* keep *) logic [3:0] status_reserved;

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_reserved
    TIELOx1_ASAP7_75t_L u_tie (
      .L (status_reserved[bit_index])
    );
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  logic [1:0]  increment [COUNTERS];
  logic [15:0] counter   [COUNTERS];

  // Per line counters
  for (genvar line = 0; line < LINES; line++) begin : g_line_events
    assign increment[LINE_COUNTER + 4*line + 0] = {1'b0, events_q.fragment_accepted[line]};
    assign increment[LINE_COUNTER + 4*line + 1] = events_q.fragment_duplicate[line] + events_q.verdict_duplicate[line];
    assign increment[LINE_COUNTER + 4*line + 2] = events_q.fragment_late[line] + events_q.verdict_late[line];
    assign increment[LINE_COUNTER + 4*line + 3] = {1'b0, events_q.header_malformed[line]};
  end

  // Per channel counters
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel_events
    assign increment[SENT_COUNTER + channel] = {1'b0, events_q.message_sent[channel]};
    assign increment[GAP_COUNTER + channel]  = {1'b0, events_q.gap_sent[channel]};
  end

  assign increment[SLOT_COUNTER] = {1'b0, events_q.no_slot};

  // Each counter has its own gate, open only when it moves
  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic        counter_gated_clk;
    logic [15:0] count;

    rsm_clock_gate u_gate (
      .clk       (unit_clk),
      .reset     (reset),
      .enable    (|increment[index]),
      .scan_en   (scan_en),
      .gated_clk (counter_gated_clk)
    );

    always_ff @(posedge counter_gated_clk) begin
      if (reset) begin
        count <= '0;
      end else begin
        count <= count + 16'(increment[index]);
      end
    end

    assign counter[index] = count;
  end

  // --------------------------------------------------------------------------
  // Read
  // --------------------------------------------------------------------------

  logic [RING_W-1:0] read_data;
  logic              read_gated_clk;

  // Addresses are exclusive, so the mux is a plain AND-OR
  always_comb begin
    read_data = '0;
    read_data |= {RING_W{req_addr == ADDR_CONTROL}} & RING_W'(config_regs.channel_enable);
    read_data |= {RING_W{req_addr == ADDR_TIMEOUT}} & RING_W'(config_regs.timeout);
    read_data |= {RING_W{req_addr == ADDR_TICK}}    & config_regs.tick_period;
    read_data |= {RING_W{req_addr == ADDR_STATUS}}  & {status_reserved, status};

    for (int index = 0; index < COUNTERS; index++) begin
      read_data |= {RING_W{req_addr == ADDR_COUNTER + REG_ADDR_W'(index)}} & counter[index];
    end
  end

  // The snapshot is not reset, so a core reset leaves the last result alone
  rsm_clock_gate u_read_gate (
    .clk       (unit_clk),
    .reset     (1'b0),
    .enable    (read_access),
    .scan_en   (scan_en),
    .gated_clk (read_gated_clk)
  );

  always_ff @(posedge read_gated_clk) begin
    ack_rdata <= read_data;
  end

  // --------------------------------------------------------------------------
  // Unit enable
  // --------------------------------------------------------------------------

  logic [COUNTERS-1:0] counting;

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counting
    assign counting[index] = |increment[index];
  end

  assign unit_enable = events_pending || (|events_q) || (req_sync != ack_toggle);

  assert property (@(posedge clk) disable iff (reset)
                   !((|events_used) || (|events_q) || config_write || status_write
                     || (|status_set) || (|counting) || read_access)
                   || unit_enable);

endmodule
