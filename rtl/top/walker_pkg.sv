package walker_pkg;

  import iommu_pkg::*;

  // walker sizes
  localparam int ENGINES = 4;
  localparam int READERS = ENGINES + 1;
  localparam int PREFETCH_ID = ENGINES;
  localparam int QUEUE_SLOTS = 2;
  localparam int SEARCH_STEPS = 13;
  localparam int GAP_ENTRIES = 8;
  localparam int WALK_ENTRIES = 16;
  localparam int READ_SLOTS = 2;
  localparam int DESC_BASE_BITS = PA_BITS - 4;
  localparam int TABLE_BITS = PA_BITS - PAGE_BITS;
  localparam int WALK_TAG_BITS = VPN_BITS - 9;

  typedef struct packed {
    logic                    kind;
    logic [STREAM_BITS-1:0]  stream;
    logic [VPN_BITS-1:0]     vpn;
    logic [INDEX_BITS-1:0]   index;
  } miss_t;

  typedef struct packed {
    logic [1:0]              kind;
    logic [STREAM_BITS-1:0]  stream;
    logic                    fault;
    logic [VPN_BITS-1:0]     base;
    logic [VPN_BITS-1:0]     limit;
    logic [PPN_BITS-1:0]     offset;
    logic [PERM_BITS-1:0]    perm;
    logic [INDEX_BITS-1:0]   index;
  } fill_t;

  // fault causes
  localparam logic CAUSE_MISSING = 1'b0;
  localparam logic CAUSE_MEMORY = 1'b1;

endpackage
