// Shared types and sizes of the prefetch engine.
package ipf_pkg;

  // DESCRIPTOR, bits 224:0 of a written descriptor
  typedef struct packed {
    logic [5:0]  next;
    logic        next_valid;
    logic [9:0]  distance;
    logic [9:0]  pc_hash;
    logic        page_2mb;
    logic        paged;
    logic        ranged;
    logic        elem64;
    logic [1:0]  shift;
    logic [47:0] target_bound;
    logic [47:0] target_base;
    logic [47:0] index_bound;
    logic [47:0] index_base;
  } ipf_desc_t;

  localparam int DESC_BITS = $bits(ipf_desc_t);

  // CONFIGURATION PACKET
  localparam int CFG_BITS        = 272;
  localparam logic [7:0] OP_WRITE_DESC   = 8'd1;
  localparam logic [7:0] OP_INVALIDATE   = 8'd2;
  localparam logic [7:0] OP_ARM          = 8'd3;
  localparam logic [7:0] OP_DISARM       = 8'd4;
  localparam logic [7:0] OP_CONTROL      = 8'd5;

  // FILL KINDS
  localparam logic [1:0] FILL_DEMAND     = 2'd0;
  localparam logic [1:0] FILL_PREFETCH   = 2'd1;
  localparam logic [1:0] FILL_CONFIG     = 2'd2;

  // SIZES
  localparam int CONTEXTS        = 16;
  localparam int DESCRIPTORS     = 64;
  localparam int TRACKER_ENTRIES = 16;
  localparam int LINE_SLOTS      = 128;
  localparam int FILTER_WINDOW   = 16;
  localparam int MISS_WINDOW     = 8;
  localparam int TIMEOUT_CYCLES  = 1024;
  localparam int EPOCH_CYCLES    = 4096;
  localparam int WALK_LINES      = 16;

  // REQUEST QUEUES
  localparam int HEAD_QUEUE_DEPTH    = 6;    // per port, head-group leaves
  localparam int LEAF_QUEUE_DEPTH    = 24;   // per port, rounded up to a multiple of LANES
  localparam int HISTORY_WRITE_DEPTH = 4;    // per port, inserts waiting for the history bank

  // TRACKER ROOM
  localparam int CONTEXT_ROOM        = 4;    // free entries that a context request needs

endpackage
