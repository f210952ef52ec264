package iommu_pkg;

  // address widths
  localparam int VA_BITS = 48;
  localparam int PA_BITS = 44;
  localparam int VPN_BITS = 36;
  localparam int PPN_BITS = 32;
  localparam int PAGE_BITS = 12;
  localparam int BEAT_BYTES_LOG2 = 5;

  // slice sizes
  localparam int STREAMS = 4;
  localparam int STREAM_BITS = 2;
  localparam int LEN_BITS = 8;
  localparam int INDEX_BITS = 12;
  localparam int PERM_BITS = 2;
  localparam int TLB_WAYS = 4;
  localparam int TLB_SETS = 128;
  localparam int TLB_SET_BITS = 7;
  localparam int TLB_TAG_BITS = VPN_BITS - TLB_SET_BITS;
  localparam int SCAN_CHAINS = 4;

  // top sizes
  localparam int SLICES = 8;
  localparam int SLICES_PER_SIDE = 4;
  localparam int TOP_SCAN_CHAINS = 36;
  localparam int MAX_DESCRIPTORS = 4096;
  localparam int COUNT_BITS = 13;
  localparam int MEM_ID_BITS = 4;
  localparam int MEM_DATA_BITS = 128;
  localparam int CFG_ADDR_BITS = 12;
  localparam int CFG_DATA_BITS = 32;

  // miss kinds
  localparam logic MISS_DEMAND = 1'b0;
  localparam logic MISS_PREFETCH = 1'b1;

  // fill kinds
  localparam logic [1:0] FILL_RANGE = 2'd0;
  localparam logic [1:0] FILL_PAGE = 2'd1;
  localparam logic [1:0] FILL_PREFETCH = 2'd2;

  // invalidation kinds
  localparam logic [1:0] INV_ALL = 2'd0;
  localparam logic [1:0] INV_INDEX = 2'd1;
  localparam logic [1:0] INV_PAGE = 2'd2;

  // permission bits
  localparam int PERM_READ = 0;
  localparam int PERM_WRITE = 1;

  // configuration register addresses
  localparam logic [11:0] REG_CONTROL = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_DESC_BASE_LO = 12'h008;
  localparam logic [11:0] REG_DESC_BASE_HI = 12'h00C;
  localparam logic [11:0] REG_DESC_COUNT = 12'h010;
  localparam logic [11:0] REG_ROOT_LO = 12'h014;
  localparam logic [11:0] REG_ROOT_HI = 12'h018;
  localparam logic [11:0] REG_INV_CMD = 12'h020;
  localparam logic [11:0] REG_INV_INDEX = 12'h024;
  localparam logic [11:0] REG_INV_PAGE_LO = 12'h028;
  localparam logic [11:0] REG_INV_PAGE_HI = 12'h02C;
  localparam logic [11:0] REG_FAULT_PAGE_LO = 12'h030;
  localparam logic [11:0] REG_FAULT_PAGE_HI = 12'h034;
  localparam logic [11:0] REG_FAULT_SOURCE = 12'h038;
  localparam logic [11:0] REG_MEM_ERROR_LO = 12'h040;
  localparam logic [11:0] REG_MEM_ERROR_HI = 12'h044;

  // AXI responses
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

endpackage
