// Formats and variant parameters shared by every unit
package seeder_pkg;

  // link and event sizes
  localparam int LANES_IN        = 24;
  localparam int LANES_OUT       = 8;
  localparam int HITS_PER_LANE   = 8;
  localparam int HITS_MAX        = LANES_IN * HITS_PER_LANE;
  localparam int SEEDS_MAX       = 32;
  localparam int ENGINES         = 4;
  localparam int SLOT_CORE_CYCLES = 48;

  // 8b/10b specials
  localparam logic [7:0] K28_5 = 8'hBC;
  localparam logic [7:0] K27_7 = 8'hFB;

  // fixed latency in symbols from input frame start to output frame start
  localparam int LATENCY_SYMBOLS = 95;

  // slot count that sync never reloads, wide enough that no slot in flight
  // shares its tag with a later one
  localparam int SLOT_TAG_BITS = 7;
  typedef logic [SLOT_TAG_BITS-1:0] slot_tag_t;

  // Pre-buffer slot of an event: the slots that ran their full length before
  // it, modulo the pre-buffer's 16 records. Cut slots have no record, so they
  // do not step it.
  localparam int PREBUFFER_SLOT_BITS = 4;
  typedef logic [PREBUFFER_SLOT_BITS-1:0] prebuffer_slot_t;

  typedef logic [23:0] hit_word_t;
  typedef logic [7:0]  hit_id_t;
  typedef logic [47:0] seed_word_t;
  typedef logic [39:0] event_word_t;

  function automatic logic [9:0]  hit_wire (hit_word_t h); return h[23:14]; endfunction
  function automatic logic [2:0]  hit_layer(hit_word_t h); return h[13:11]; endfunction
  function automatic logic [10:0] hit_drift(hit_word_t h); return h[10:0];  endfunction

  // lane status codes
  typedef enum logic [2:0] {
    LANE_GOOD      = 3'd0,
    LANE_TRUNCATED = 3'd1,
    LANE_CRC       = 3'd2,
    LANE_CODE      = 3'd3,
    LANE_MISMATCH  = 3'd4,
    LANE_COUNT     = 3'd5,
    LANE_MISSING   = 3'd6,
    LANE_DISABLED  = 3'd7
  } lane_status_t;

  function automatic logic lane_flagged(lane_status_t s);
    return !(s == LANE_GOOD || s == LANE_TRUNCATED);
  endfunction

  // event word fields
  localparam int EW_SEED_COUNT_LO = 16;
  localparam int EW_SEED_OVF      = 22;
  localparam int EW_WORK_OVF      = 23;
  localparam int EW_HIT_OVF       = 24;
  localparam int EW_TRUNCATED     = 25;
  localparam int EW_RELOAD        = 26;
  localparam int EW_FLUSHED       = 27;
  localparam int EW_LEFT_OUT_LO   = 28;

  // engine slices, relative cells
  localparam int AXIAL_RHO_MIN   = -8;
  localparam int AXIAL_CELLS     = 48;
  localparam int STEREO_RHO_MIN  = -16;
  localparam int STEREO_CELLS    = 64;
  localparam int MIDDLE_CELLS    = 32;
  localparam int MIDDLE_MAX      = 16;
  localparam int SLOTS_PER_CELL  = 2;

  // engine schedule
  localparam int ROUTE_WINDOW    = 52;
  localparam int ROUTE_QUEUE     = 8;
  localparam int T_TEST          = 40;
  localparam int C_P             = 36;
  localparam int CIRCLE_DELAY    = 3;
  localparam int QUEUE_MAX       = 128;
  localparam int STORE_MAX       = 64;
  localparam int MERGE_MAX       = 48;

  // variant parameters, 0 = A (beam-constrained), 1 = B (displaced)
  function automatic int window_cells (int variant); return (variant != 0) ? 8 : 6;     endfunction
  function automatic int step_lanes   (int variant); return (variant != 0) ? 8 : 4;     endfunction
  function automatic int line_units   (int variant); return (variant != 0) ? 4 : 2;     endfunction
  function automatic int tol_r        (int variant); return (variant != 0) ? 96 : 28;   endfunction
  function automatic int tol_k        (int variant); return 720;                 endfunction
  function automatic int cost_r       (int variant); return (variant != 0) ? 1 : 8;     endfunction
  localparam int TOL_W2 = 480;
  localparam int TOL_12 = 40;
  localparam int TOL_23 = 28;
  localparam int TOL_L  = 1000;

  // stereo prediction, Q_s = p2 + ((G_s * K + H_s * R) >>> 8)
  function automatic int pred_g(int layer); // layer index 0, 1, 2 for sense layers 1, 3, 5
    case (layer) 0: return -115; 1: return 13; default: return 141; endcase
  endfunction
  function automatic int pred_h(int variant, int layer);
    if (variant == 0) return 85;
    case (layer) 0: return 93; 1: return 5; default: return 148; endcase
  endfunction

  // engine results, ids: inner, middle, outer, stereo 1, stereo 3, stereo 5
  typedef struct packed {
    logic [3:0]        bucket;
    hit_id_t [5:0]     ids;
    seed_word_t        word;
  } engine_seed_t;

  typedef struct packed {
    logic [7:0]  bin_overflow;
    logic [7:0]  middle_overflow;
    logic [7:0]  pair_overflow;
    logic [7:0]  queue_overflow;
    logic [7:0]  line_overflow;
    logic [7:0]  store_overflow;
  } engine_counts_t;

  // per-event counts from the core to the event counters
  typedef struct packed {
    logic                         route_report;
    logic [9:0]                   router_drops;
    logic                         merge_start;
    logic [ENGINES-1:0]           merge_mask;
    engine_counts_t [ENGINES-1:0] engine;
  } count_report_t;

  // drift table write from the register port to every engine
  typedef struct packed {
    logic        write;
    logic [2:0]  layer;
    logic [10:0] entry;
    logic [4:0]  data;
  } table_write_t;

  // step stage to line stage, one candidate with its one side combination
  typedef struct packed {
    hit_id_t            middle_id;
    logic [4:0]         middle_rho;
    logic [4:0]         middle_d;
    hit_id_t            inner_id;
    hit_id_t            outer_id;
    logic [2:0]         signs;
    logic signed [9:0]  r;
    logic signed [11:0] k;
  } step_candidate_t;

  // pipeline delays of the coincidence engine beyond the logical schedule
  localparam int STEP_EXTRA   = 2;
  localparam int LINE_LATENCY = 7;

  // seed store and merger
  localparam int BUCKETS = 16;

  // population count as a balanced tree; a running sum would build a carry chain per bit
  function automatic logic [7:0] ones(logic [127:0] bits);
    logic [7:0] level [128];
    for (int i = 0; i < 128; i++)
      level[i] = 8'(bits[i]);
    for (int width = 1; width < 128; width = width * 2)
      for (int i = 0; i < 128; i = i + 2 * width)
        level[i] = level[i] + level[i + width];
    return level[0];
  endfunction

  // A slot starts where m_slot_start rises or, while syncs on consecutive
  // machine edges hold it high, where the slot tag steps. Every slot start
  // steps the tag, so its lowest bit tells the steps apart.
  function automatic logic slot_begins(logic start, logic start_last, logic tag_bit, logic tag_bit_last);
    return start && (!start_last || tag_bit != tag_bit_last);
  endfunction

endpackage
