// ============================================================================
// rsm.sv    A/B-line multi-packet message reassembler, top level
// ============================================================================

module rsm
  import rsm_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   clk_ring,
  input  logic                   rst_core_n,
  input  logic                   rst_ring_n,

  input  logic                   ina_tvalid,
  output logic                   ina_tready,
  input  logic [BEAT_W-1:0]      ina_tdata,
  input  logic [KEEP_W-1:0]      ina_tkeep,
  input  logic                   ina_tlast,
  input  logic [IN_USER_W-1:0]   ina_tuser,

  input  logic                   inb_tvalid,
  output logic                   inb_tready,
  input  logic [BEAT_W-1:0]      inb_tdata,
  input  logic [KEEP_W-1:0]      inb_tkeep,
  input  logic                   inb_tlast,
  input  logic [IN_USER_W-1:0]   inb_tuser,

  output logic                   out_tvalid,
  input  logic                   out_tready,
  output logic [BEAT_W-1:0]      out_tdata,
  output logic [KEEP_W-1:0]      out_tkeep,
  output logic                   out_tlast,
  output logic [OUT_USER_W-1:0]  out_tuser,

  input  logic                   ring_in_valid,
  input  logic [RING_W-1:0]      ring_in_data,
  output logic                   ring_out_valid,
  output logic [RING_W-1:0]      ring_out_data,

  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [15:0]            scan_in,
  output logic [15:0]            scan_out
);

  // --------------------------------------------------------------------------
  // Always-open clocks
  // --------------------------------------------------------------------------

  logic root_open_clk;
  logic free_clk;
  logic west_root_clk;
  logic west_clk;

  // Registers that are never gated sit below two open cells, the same depth
  // as every gated register. The west band has its own pair for the read
  // bank copy beside the lines.
  rsm_clock_open u_open_root (
    .clk       (clk_core),
    .scan_en   (scan_en),
    .gated_clk (root_open_clk)
  );

  rsm_clock_open u_open_core (
    .clk       (root_open_clk),
    .scan_en   (scan_en),
    .gated_clk (free_clk)
  );

  rsm_clock_open u_open_west_root (
    .clk       (clk_core),
    .scan_en   (scan_en),
    .gated_clk (west_root_clk)
  );

  rsm_clock_open u_open_west (
    .clk       (west_root_clk),
    .scan_en   (scan_en),
    .gated_clk (west_clk)
  );

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic core_reset;
  logic ring_reset;

  rsm_reset_sync u_core_reset (
    .clk       (free_clk),
    .rst_n     (rst_core_n),
    .test_mode (test_mode),
    .reset     (core_reset)
  );

  rsm_reset_sync u_ring_reset (
    .clk       (clk_ring),
    .rst_n     (rst_ring_n),
    .test_mode (test_mode),
    .reset     (ring_reset)
  );

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Nets between units
  // --------------------------------------------------------------------------

  config_t                                   config_regs;
  events_t                                   events;
  logic                                      tick;

  // headers from the lines to the merge
  logic      [LINES-1:0]                     hdr_valid;
  header_t   [LINES-1:0]                     hdr;
  logic      [LINES-1:0][TAG_W-1:0]          hdr_tag;
  logic      [LINES-1:0]                     hdr_take;
  drop_t     [LINES-1:0]                     hdr_drop;
  logic      [LINES-1:0]                     next_valid;
  header_t   [LINES-1:0]                     next_hdr;
  logic      [LINES-1:0]                     in_valid;

  // merge to completion pipeline
  logic                                      issue_valid;
  issue_t                                    issue;
  logic                                      issue_sync;
  logic                                      issue_sync_gap;

  // completion state seen by the merge
  logic      [CHANNELS-1:0][SEQ_W-1:0]       next_seq;
  logic      [CHANNELS-1:0][SEQ_W-1:0]       next_seq_delayed;
  logic      [CHANNELS-1:0]                  synced;
  logic      [CHANNELS-1:0]                  floor_valid;
  logic      [CHANNELS-1:0]                  channel_open;
  logic      [CONTEXTS-1:0][FRAGS-1:0]       ctx_received;
  logic                                      c1_valid;
  issue_t                                    c1_issue;
  logic                                      c2_valid;
  issue_t                                    c2_issue;

  // verdicts back to the lines
  logic      [LINES-1:0]                     verdict_valid_next;
  logic      [TAG_W-1:0]                     verdict_tag_next;
  logic      [SLOT_W-1:0]                    verdict_slot_next;
  logic      [LINES-1:0]                     verdict_valid;
  logic      [2**TAG_W-1:0]                  verdict_select;
  verdict_t                                  verdict;
  logic      [SLOT_W-1:0]                    verdict_slot;
  logic      [CTX_W-1:0]                     verdict_ctx;

  // landing
  logic      [LINES-1:0]                     land_valid;
  logic      [LINES-1:0][CTX_W-1:0]          land_ctx;
  logic      [LINES-1:0]                     land_error;

  // bank writes, two row ports per line
  logic      [LINES-1:0][1:0]                wr_valid;
  logic      [LINES-1:0][1:0][BANK_W-1:0]    wr_bank;
  logic      [LINES-1:0][1:0][ROW_W-1:0]     wr_row;
  logic      [LINES-1:0][1:0][BEAT_W-1:0]    wr_data;
  logic      [BANKS-1:0]                     busy_read;

  // bank reads
  logic                                      rd_valid;
  logic      [BANK_W-1:0]                    rd_bank;
  logic                                      rd_valid_next;
  logic      [BANK_W-1:0]                    rd_bank_next;
  logic      [ROW_W-1:0]                     rd_row;
  logic      [BEAT_W-1:0]                    rd_data;

  // free list
  logic                                      free_pop;
  logic      [SLOT_W-1:0]                    free_head;
  logic                                      free_empty;
  logic                                      egress_free_valid;
  logic      [SLOT_W-1:0]                    egress_free_slot;
  logic                                      ager_free_valid;
  logic      [SLOT_W-1:0]                    ager_free_slot;

  // context state seen by egress and ager
  logic      [CONTEXTS-1:0]                  ctx_occupied;
  logic      [CONTEXTS-1:0]                  ctx_complete;
  logic      [CONTEXTS-1:0]                  ctx_landed;
  logic      [CONTEXTS-1:0]                  ctx_picked;
  logic      [CONTEXTS-1:0]                  ctx_ready;
  logic      [CONTEXTS-1:0]                  ctx_gap;
  logic      [CONTEXTS-1:0]                  ctx_error;
  logic      [CONTEXTS-1:0][SLOT_W-1:0]      ctx_slot0;
  logic                                      open_valid;
  logic      [CTX_W-1:0]                     open_ctx;

  // egress to completion
  logic                                      pick_valid;
  logic      [CTX_W-1:0]                     pick_ctx;
  logic                                      retire_valid;
  logic      [CH_W-1:0]                      retire_channel;
  logic      [CHANNELS-1:0]                  resync_gap_valid;
  logic      [CHANNELS-1:0][SEQ_W-1:0]       resync_gap_seq;
  logic      [CHANNELS-1:0][SEQ_W-1:0]       resync_gap_count;
  logic      [CHANNELS-1:0]                  resync_gap_taken;

  // ager to completion
  logic                                      timeout_valid;
  logic      [CTX_W-1:0]                     timeout_ctx;
  logic                                      timeout_accept;
  logic                                      freed_valid;
  logic      [CTX_W-1:0]                     freed_ctx;
  logic                                      head_gap_valid;
  logic      [CH_W-1:0]                      head_gap_channel;
  logic                                      head_gap_accept;

  // context macros
  logic                                      info_ren;
  logic      [CTX_W-1:0]                     info_raddr;
  logic      [63:0]                          info_rdata;
  logic                                      egress_map_ren;
  logic      [CTX_W-1:0]                     egress_map_raddr;
  logic                                      ager_map_ren;
  logic      [CTX_W-1:0]                     ager_map_raddr;
  logic                                      ager_map_grant;
  logic      [FRAGS-1:0][7:0]                map_rdata;

  // ring handshake
  logic                                      req_toggle;
  logic                                      req_write;
  logic      [REG_ADDR_W-1:0]                req_addr;
  logic      [RING_W-1:0]                    req_wdata;
  logic                                      ack_toggle;
  logic      [RING_W-1:0]                    ack_rdata;

  // --------------------------------------------------------------------------
  // Ingress lines
  // --------------------------------------------------------------------------

  rsm_ingress #(.LINE(0)) u_ingress_a (
    .clk            (clk_core),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .s_tvalid       (ina_tvalid),
    .s_tready       (ina_tready),
    .s_tdata        (ina_tdata),
    .s_tkeep        (ina_tkeep),
    .s_tlast        (ina_tlast),
    .s_tuser        (ina_tuser),
    .tick           (tick),
    .timeout        (config_regs.timeout),
    .hdr_valid      (hdr_valid[0]),
    .hdr            (hdr[0]),
    .hdr_tag        (hdr_tag[0]),
    .hdr_take       (hdr_take[0]),
    .hdr_drop       (hdr_drop[0]),
    .next_valid     (next_valid[0]),
    .next_hdr       (next_hdr[0]),
    .in_valid       (in_valid[0]),
    .verdict_valid_next (verdict_valid_next[0]),
    .verdict_tag_next   (verdict_tag_next),
    .verdict_slot_next  (verdict_slot_next),
    .verdict_valid  (verdict_valid[0]),
    .verdict_select (verdict_select),
    .verdict        (verdict),
    .verdict_slot   (verdict_slot),
    .verdict_ctx    (verdict_ctx),
    .busy_read      (busy_read),
    .other_valid    (2'b00),
    .other_bank     ('0),
    .wr_valid       (wr_valid[0]),
    .wr_bank        (wr_bank[0]),
    .wr_row         (wr_row[0]),
    .wr_data        (wr_data[0]),
    .land_valid     (land_valid[0]),
    .land_ctx       (land_ctx[0]),
    .land_error     (land_error[0]),
    .header_malformed (events.header_malformed[0]),
    .length_error   (events.length_error[0]),
    .fragment_stalled (events.fragment_stalled[0])
  );

  rsm_ingress #(.LINE(1)) u_ingress_b (
    .clk            (clk_core),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .s_tvalid       (inb_tvalid),
    .s_tready       (inb_tready),
    .s_tdata        (inb_tdata),
    .s_tkeep        (inb_tkeep),
    .s_tlast        (inb_tlast),
    .s_tuser        (inb_tuser),
    .tick           (tick),
    .timeout        (config_regs.timeout),
    .hdr_valid      (hdr_valid[1]),
    .hdr            (hdr[1]),
    .hdr_tag        (hdr_tag[1]),
    .hdr_take       (hdr_take[1]),
    .hdr_drop       (hdr_drop[1]),
    .next_valid     (next_valid[1]),
    .next_hdr       (next_hdr[1]),
    .in_valid       (in_valid[1]),
    .verdict_valid_next (verdict_valid_next[1]),
    .verdict_tag_next   (verdict_tag_next),
    .verdict_slot_next  (verdict_slot_next),
    .verdict_valid  (verdict_valid[1]),
    .verdict_select (verdict_select),
    .verdict        (verdict),
    .verdict_slot   (verdict_slot),
    .verdict_ctx    (verdict_ctx),
    .busy_read      (busy_read),
    .other_valid    (wr_valid[0]),
    .other_bank     (wr_bank[0]),
    .wr_valid       (wr_valid[1]),
    .wr_bank        (wr_bank[1]),
    .wr_row         (wr_row[1]),
    .wr_data        (wr_data[1]),
    .land_valid     (land_valid[1]),
    .land_ctx       (land_ctx[1]),
    .land_error     (land_error[1]),
    .header_malformed (events.header_malformed[1]),
    .length_error   (events.length_error[1]),
    .fragment_stalled (events.fragment_stalled[1])
  );

  // --------------------------------------------------------------------------
  // Merge
  // --------------------------------------------------------------------------

  rsm_merge u_merge (
    .clk              (clk_core),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .hdr_valid        (hdr_valid),
    .hdr              (hdr),
    .hdr_tag          (hdr_tag),
    .hdr_take         (hdr_take),
    .hdr_drop         (hdr_drop),
    .next_valid       (next_valid),
    .next_hdr         (next_hdr),
    .in_valid         (in_valid),
    .channel_enable   (config_regs.channel_enable),
    .timeout          (config_regs.timeout),
    .tick             (tick),
    .next_seq         (next_seq),
    .next_seq_delayed (next_seq_delayed),
    .synced           (synced),
    .floor_valid      (floor_valid),
    .channel_open     (channel_open),
    .ctx_received     (ctx_received),
    .c1_valid         (c1_valid),
    .c1_issue         (c1_issue),
    .c2_valid         (c2_valid),
    .c2_issue         (c2_issue),
    .issue_valid      (issue_valid),
    .issue            (issue),
    .issue_sync       (issue_sync),
    .issue_sync_gap   (issue_sync_gap),
    .fragment_late      (events.fragment_late),
    .fragment_duplicate (events.fragment_duplicate),
    .resync           (events.resync)
  );

  // --------------------------------------------------------------------------
  // Completion pipeline and context memories
  // --------------------------------------------------------------------------

  rsm_complete u_complete (
    .clk               (clk_core),
    .free_clk          (free_clk),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .issue_valid       (issue_valid),
    .issue             (issue),
    .issue_sync        (issue_sync),
    .issue_sync_gap    (issue_sync_gap),
    .channel_enable    (config_regs.channel_enable),
    .timeout           (config_regs.timeout),
    .tick              (tick),
    .next_seq          (next_seq),
    .next_seq_delayed  (next_seq_delayed),
    .synced            (synced),
    .floor_valid       (floor_valid),
    .channel_open      (channel_open),
    .ctx_received      (ctx_received),
    .c1_valid          (c1_valid),
    .c1_issue          (c1_issue),
    .c2_valid          (c2_valid),
    .c2_issue          (c2_issue),
    .verdict_valid_next (verdict_valid_next),
    .verdict_tag_next  (verdict_tag_next),
    .verdict_slot_next (verdict_slot_next),
    .verdict_valid     (verdict_valid),
    .verdict_select    (verdict_select),
    .verdict           (verdict),
    .verdict_slot      (verdict_slot),
    .verdict_ctx       (verdict_ctx),
    .free_pop          (free_pop),
    .free_head         (free_head),
    .free_empty        (free_empty),
    .land_valid        (land_valid),
    .land_ctx          (land_ctx),
    .land_error        (land_error),
    .ctx_occupied      (ctx_occupied),
    .ctx_complete      (ctx_complete),
    .ctx_landed        (ctx_landed),
    .ctx_picked        (ctx_picked),
    .ctx_ready         (ctx_ready),
    .ctx_gap           (ctx_gap),
    .ctx_error         (ctx_error),
    .ctx_slot0         (ctx_slot0),
    .open_valid        (open_valid),
    .open_ctx          (open_ctx),
    .pick_valid        (pick_valid),
    .pick_ctx          (pick_ctx),
    .retire_valid      (retire_valid),
    .retire_channel    (retire_channel),
    .resync_gap_valid  (resync_gap_valid),
    .resync_gap_seq    (resync_gap_seq),
    .resync_gap_count  (resync_gap_count),
    .resync_gap_taken  (resync_gap_taken),
    .timeout_valid     (timeout_valid),
    .timeout_ctx       (timeout_ctx),
    .timeout_accept    (timeout_accept),
    .freed_valid       (freed_valid),
    .freed_ctx         (freed_ctx),
    .head_gap_valid    (head_gap_valid),
    .head_gap_channel  (head_gap_channel),
    .head_gap_accept   (head_gap_accept),
    .info_ren          (info_ren),
    .info_raddr        (info_raddr),
    .info_rdata        (info_rdata),
    .egress_map_ren    (egress_map_ren),
    .egress_map_raddr  (egress_map_raddr),
    .ager_map_ren      (ager_map_ren),
    .ager_map_raddr    (ager_map_raddr),
    .ager_map_grant    (ager_map_grant),
    .map_rdata         (map_rdata),
    .fragment_accepted (events.fragment_accepted),
    .verdict_duplicate (events.verdict_duplicate),
    .verdict_late      (events.verdict_late),
    .no_slot           (events.no_slot)
  );

  rsm_freelist u_freelist (
    .clk          (clk_core),
    .reset        (core_reset),
    .scan_en      (scan_en),
    .c1_valid     (c1_valid),
    .pop          (free_pop),
    .head         (free_head),
    .empty        (free_empty),
    .push_a_valid (egress_free_valid),
    .push_a_slot  (egress_free_slot),
    .push_b_valid (ager_free_valid),
    .push_b_slot  (ager_free_slot)
  );

  // --------------------------------------------------------------------------
  // Ager
  // --------------------------------------------------------------------------

  rsm_ager u_ager (
    .clk              (clk_core),
    .free_clk         (free_clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .timeout          (config_regs.timeout),
    .tick_period      (config_regs.tick_period),
    .tick             (tick),
    .next_seq         (next_seq),
    .ctx_occupied     (ctx_occupied),
    .ctx_complete     (ctx_complete),
    .ctx_landed       (ctx_landed),
    .ctx_picked       (ctx_picked),
    .ctx_gap          (ctx_gap),
    .ctx_received     (ctx_received),
    .open_valid       (open_valid),
    .open_ctx         (open_ctx),
    .timeout_valid    (timeout_valid),
    .timeout_ctx      (timeout_ctx),
    .timeout_accept   (timeout_accept),
    .freed_valid      (freed_valid),
    .freed_ctx        (freed_ctx),
    .head_gap_valid   (head_gap_valid),
    .head_gap_channel (head_gap_channel),
    .head_gap_accept  (head_gap_accept),
    .map_ren          (ager_map_ren),
    .map_raddr        (ager_map_raddr),
    .map_grant        (ager_map_grant),
    .map_rdata        (map_rdata),
    .free_valid       (ager_free_valid),
    .free_slot        (ager_free_slot),
    .channel_timeout  (events.timeout)
  );

  // --------------------------------------------------------------------------
  // Egress
  // --------------------------------------------------------------------------

  rsm_egress u_egress (
    .clk              (clk_core),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .m_tvalid         (out_tvalid),
    .m_tready         (out_tready),
    .m_tdata          (out_tdata),
    .m_tkeep          (out_tkeep),
    .m_tlast          (out_tlast),
    .m_tuser          (out_tuser),
    .next_seq         (next_seq),
    .ctx_ready        (ctx_ready),
    .ctx_gap          (ctx_gap),
    .ctx_error        (ctx_error),
    .ctx_slot0        (ctx_slot0),
    .pick_valid       (pick_valid),
    .pick_ctx         (pick_ctx),
    .retire_valid     (retire_valid),
    .retire_channel   (retire_channel),
    .resync_gap_valid (resync_gap_valid),
    .resync_gap_seq   (resync_gap_seq),
    .resync_gap_count (resync_gap_count),
    .resync_gap_taken (resync_gap_taken),
    .info_ren         (info_ren),
    .info_raddr       (info_raddr),
    .info_rdata       (info_rdata),
    .map_ren          (egress_map_ren),
    .map_raddr        (egress_map_raddr),
    .map_rdata        (map_rdata),
    .rd_valid         (rd_valid),
    .rd_bank          (rd_bank),
    .rd_row           (rd_row),
    .rd_data          (rd_data),
    .rd_valid_next    (rd_valid_next),
    .rd_bank_next     (rd_bank_next),
    .free_valid       (egress_free_valid),
    .free_slot        (egress_free_slot),
    .message_sent     (events.message_sent),
    .gap_sent         (events.gap_sent)
  );

  // --------------------------------------------------------------------------
  // Payload banks
  // --------------------------------------------------------------------------

  rsm_payload u_payload (
    .clk           (clk_core),
    .west_clk      (west_clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .rd_valid      (rd_valid),
    .rd_bank       (rd_bank),
    .rd_valid_next (rd_valid_next),
    .rd_bank_next  (rd_bank_next),
    .rd_row        (rd_row),
    .rd_data       (rd_data),
    .busy_read     (busy_read),
    .wr_valid      (wr_valid),
    .wr_bank       (wr_bank),
    .wr_row        (wr_row),
    .wr_data       (wr_data)
  );

  // --------------------------------------------------------------------------
  // Registers and ring
  // --------------------------------------------------------------------------

  rsm_regs u_regs (
    .clk         (clk_core),
    .free_clk    (free_clk),
    .reset       (core_reset),
    .scan_en     (scan_en),
    .c2_valid    (c2_valid),
    .req_toggle  (req_toggle),
    .req_write   (req_write),
    .req_addr    (req_addr),
    .req_wdata   (req_wdata),
    .ack_toggle  (ack_toggle),
    .ack_rdata   (ack_rdata),
    .config_regs (config_regs),
    .events      (events)
  );

  rsm_ring_node u_ring_node (
    .clk            (clk_ring),
    .reset          (ring_reset),
    .scan_en        (scan_en),
    .core_reset     (core_reset),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .req_toggle     (req_toggle),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .ack_toggle     (ack_toggle),
    .ack_rdata      (ack_rdata)
  );

endmodule
