// ============================================================================
// rsm_pkg.sv    Sizes and types shared by the reassembler units
// ============================================================================

package rsm_pkg;

  // Sizing
  localparam int CONTEXTS    = 64;
  localparam int CHANNELS    = 4;
  localparam int WINDOW      = CONTEXTS / CHANNELS;
  localparam int CTX_W       = $clog2(CONTEXTS);
  localparam int WIN_W       = $clog2(WINDOW);
  localparam int SLOTS       = 128;
  localparam int SLOT_W      = 7;
  localparam int BANKS       = 16;
  localparam int BANK_W      = 4;
  localparam int ROW_W       = 8;
  localparam int BEAT_W      = 128;
  localparam int KEEP_W      = 16;
  localparam int FRAGS       = 16;
  localparam int LINE_DEPTH  = 16;
  localparam int TAG_W       = 4;
  localparam int LINES       = 2;

  // Field widths
  localparam int SEQ_W       = 32;
  localparam int CH_W        = 2;
  localparam int INDEX_W     = 4;
  localparam int COUNT_W     = 5;
  localparam int LENGTH_W    = 14;
  localparam int STAMP_W     = 16;
  localparam int AGE_W       = 8;
  localparam int IN_USER_W   = 57;
  localparam int OUT_USER_W  = 66;

  // Ring transport
  localparam int RING_W      = 16;
  localparam int REG_ADDR_W  = 8;

  // First-beat tuser of a fragment
  typedef struct packed {
    logic [LENGTH_W-1:0] length;
    logic [COUNT_W-1:0]  count;
    logic [INDEX_W-1:0]  index;
    logic [SEQ_W-1:0]    seq;
    logic [CH_W-1:0]     channel;
  } header_t;

  // Egress tuser, valid on every beat of a message
  typedef struct packed {
    logic [STAMP_W-1:0]  timestamp;
    logic [LENGTH_W-1:0] length;
    logic [SEQ_W-1:0]    seq;
    logic [CH_W-1:0]     channel;
    logic                gap;
    logic                error;
  } out_user_t;

  // Merge drop reasons, also the counter events of each line
  typedef enum logic [1:0] {
    DROP_NONE      = 2'd0,
    DROP_LATE      = 2'd1,
    DROP_DUPLICATE = 2'd2,
    DROP_DISABLED  = 2'd3
  } drop_t;

  // Verdict of the completion loop for one header
  typedef enum logic [1:0] {
    VERDICT_ACCEPT    = 2'd0,
    VERDICT_DUPLICATE = 2'd1,
    VERDICT_LATE      = 2'd2,
    VERDICT_NO_SLOT   = 2'd3
  } verdict_t;

  // Header on its way through the merge and the completion pipeline
  typedef struct packed {
    header_t            header;
    logic               line;
    logic [TAG_W-1:0]   tag;
  } issue_t;

  // Core registers reached over the ring
  typedef struct packed {
    logic [CHANNELS-1:0] channel_enable;
    logic [AGE_W-1:0]    timeout;
    logic [15:0]         tick_period;
  } config_t;

  // Counter events, one pulse per cycle each
  typedef struct packed {
    logic [LINES-1:0]    fragment_accepted;
    logic [LINES-1:0]    fragment_duplicate;
    logic [LINES-1:0]    fragment_late;
    logic [LINES-1:0]    verdict_duplicate;
    logic [LINES-1:0]    verdict_late;
    logic [LINES-1:0]    header_malformed;
    logic [LINES-1:0]    length_error;
    logic [LINES-1:0]    fragment_stalled;
    logic                no_slot;
    logic [CHANNELS-1:0] message_sent;
    logic [CHANNELS-1:0] gap_sent;
    logic [CHANNELS-1:0] resync;
    logic [CHANNELS-1:0] timeout;
  } events_t;

endpackage
