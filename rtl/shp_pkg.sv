// ============================================================================
// shp_pkg.sv  Shared parameters and types
// ============================================================================

package shp_pkg;

  // ==========================================================================
  // Widths
  // ==========================================================================

  localparam int TAG_W    = 40;
  localparam int WEIGHT_W = 20;
  localparam int LEN_W    = 16;
  localparam int INDEX_W  = 10;

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int BANKS        = 4;
  localparam int BANK_TUNNELS = 1024;
  localparam int BUCKETS      = 1024;
  localparam int FINE_SHIFT   = 10;
  localparam int COARSE_SHIFT = FINE_SHIFT + $clog2(BUCKETS);

  localparam logic [WEIGHT_W-1:0] DEFAULT_WEIGHT = 20'd4096;

  // ==========================================================================
  // Queue depths
  // ==========================================================================

  localparam int MAX_OUTSTANDING = 16;
  localparam int EXPIRY_VISITS   = 15;
  localparam int RELEASE_QUEUE   = MAX_OUTSTANDING;
  localparam int DEP_QUEUE_DEPTH = 8;
  localparam int EVQ_DEPTH       = 8;
  localparam int INTAKE_DEPTH    = 8;

  // ==========================================================================
  // Pace of outstanding departures
  // ==========================================================================

  // Marks and pace bounds are kept in units of 2^PACE_SHIFT byte times,
  // and each F whole. A mark lies at most MARK_LIMIT + 1 units after the
  // line count that it was taken from, so its distance fits MARK_W bits. No
  // departure is released within RELEASE_HOLD units of its transfer, which
  // covers a requeue's round trip in the design and the queue manager. A
  // departure closer than that keeps in LEAD_W bits how far its pass point
  // lies before its mark, and the pass point is found from V and C at the
  // transfer in steps of 2^(PACE_SHIFT-PASS_FINE_W) byte times. A held
  // departure whose F trails V by more than RELEASE_LAG units at a visit is
  // released there, so that tags refiled at S = F cannot drift behind V
  // without limit. RELEASE_LAG must be a power of two.
  localparam int PACE_SHIFT   = 10;
  localparam int PACE_W       = TAG_W - PACE_SHIFT;
  localparam int MARK_W       = 8;
  localparam int MARK_LIMIT   = 127;
  localparam int RELEASE_HOLD = 4;
  localparam int RELEASE_LAG  = 128;
  localparam int LEAD_W       = $clog2(RELEASE_HOLD) + 1;
  localparam int PASS_FINE_W  = 3;
  localparam int SLOT_W       = $clog2(MAX_OUTSTANDING);

  // ==========================================================================
  // Scan chains
  // ==========================================================================

  localparam int BANK_SCAN_CHAINS = 12;
  localparam int SEL_SCAN_CHAINS  = 8;
  localparam int TOP_SCAN_CHAINS  = 5;
  localparam int SCAN_CHAINS      = BANKS * BANK_SCAN_CHAINS + SEL_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // ==========================================================================
  // Tunnel table entry
  // ==========================================================================

  typedef enum logic [1:0] {
    STATE_IDLE       = 2'd0,
    STATE_IDLE_STALE = 2'd1,
    STATE_FILED      = 2'd2,
    STATE_IN_FLIGHT  = 2'd3
  } tunnel_state_t;

  // Packed from the top bit down, so start occupies bits [127:88]
  typedef struct packed {
    logic [TAG_W-1:0]    start;
    logic [TAG_W-1:0]    finish;
    logic [WEIGHT_W-1:0] weight;
    logic [LEN_W-1:0]    length;
    logic [INDEX_W-1:0]  link;
    tunnel_state_t       state;
  } table_entry_t;

  // ==========================================================================
  // Tag unit start rules
  // ==========================================================================

  typedef enum logic [1:0] {
    RULE_VT     = 2'd0,
    RULE_LATER  = 2'd1,
    RULE_FINISH = 2'd2
  } tag_rule_t;

endpackage
