// Sizes, word formats and fixed latencies shared by every unit of the track finder.
package htf_pkg;

  // SIZING
  localparam int NUM_COLUMNS = 16;          // curvature columns per slice, 12 to 20
  localparam int NUM_SLICES = 8;
  localparam int NUM_ROWS = 64;             // phi0 rows per bank
  localparam int NUM_ZBINS = 8;
  localparam int NUM_LAYERS = 8;
  localparam int MAX_STUBS = 384;           // per event
  localparam int WINDOW_CYCLES = 477;       // least spacing of end-of-event words
  localparam int NUM_TRACKS = 8;            // track table entries and readback lanes
  localparam int NUM_PAIRS = 3;             // stub buffer events in flight

  localparam int COLUMN_BITS = 5;
  localparam int ROW_BITS = 6;
  localparam int ZBIN_BITS = 3;
  localparam int LAYER_BITS = 3;
  localparam int COUNT_BITS = 4;
  localparam int INDEX_BITS = 9;
  localparam int TAG_BITS = 12;
  localparam int PHI_BITS = 16;             // 10 fraction bits below the row number
  localparam int TERM_BITS = 14;
  localparam int ROW_FRACTION = 10;

  // FIXED LATENCIES
  // Cycles from the end-of-event word in the slice input register to row 0 of
  // that event at the slice output register.
  localparam int SCAN_DELAY = 16;
  // Cycles between the post-reset release and the first word that htf_stub_in
  // may take; covers the stations and the 128-write clear sweep.
  localparam int OPEN_DELAY = 192;

  // STUB INPUT WORD
  typedef struct packed {
    logic                  end_of_event;    // 0 for a stub
    logic [LAYER_BITS-1:0] layer;
    logic [5:0]            radius;
    logic [PHI_BITS-1:0]   phi;
    logic signed [11:0]    z;
    logic                  two_strip;       // 2S module, no z measurement
    logic [24:0]           reserved;
  } stub_word_t;

  typedef struct packed {
    logic                  end_of_event;    // 1
    logic [50:0]           reserved;
    logic [TAG_BITS-1:0]   tag;
  } end_word_t;

  // VOTE WORD
  typedef struct packed {
    logic                  end_of_event;    // 0
    logic [PHI_BITS-1:0]   phi;
    logic [TERM_BITS-1:0]  slope;
    logic [TERM_BITS-1:0]  impact;
    logic [ZBIN_BITS-1:0]  zbin;
    logic [LAYER_BITS-1:0] layer;
    logic                  two_strip;
  } vote_stub_t;

  typedef struct packed {
    logic                  end_of_event;    // 1
    logic [COUNT_BITS-1:0] threshold;
    logic [NUM_LAYERS-1:0] seed_mask;
    logic [TAG_BITS-1:0]   tag;
    logic                  merged;
    logic                  stubs_dropped;
    logic [24:0]           zero;
  } vote_end_t;

  // CANDIDATE SLOT
  typedef struct packed {
    logic                   valid;
    logic                   truncated;
    logic [COLUMN_BITS-1:0] column;
    logic [ROW_BITS-1:0]    row;
    logic [ZBIN_BITS-1:0]   zbin;
    logic [COUNT_BITS-1:0]  count;
  } cand_slot_t;

  // TRACK RECORD
  typedef struct packed {
    logic                                  last;
    logic                                  empty;
    logic                                  merged;
    logic                                  stubs_dropped;
    logic                                  overflow;
    logic                                  truncated;
    logic [TAG_BITS-1:0]                   tag;
    logic [2:0]                            slice;
    logic [COLUMN_BITS-1:0]                column;
    logic [ROW_BITS-1:0]                   row;
    logic [ZBIN_BITS-1:0]                  zbin;
    logic [COUNT_BITS-1:0]                 count;
    logic [NUM_LAYERS-1:0]                 layer_hit;
    logic [NUM_LAYERS-1:0][INDEX_BITS-1:0] stub_index;   // layer 7 first
    logic [INDEX_BITS-1:0]                 stub_count;
  } track_record_t;

endpackage
