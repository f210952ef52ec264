module iommu_top
  import iommu_pkg::*;
  import walker_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   cfg_clk,
  input  logic                   cfg_rst_n,
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [35:0]            scan_in,
  output logic [35:0]            scan_out,

  input  logic [7:0]             req_valid,
  output logic [31:0]            req_ready,
  input  logic [383:0]           req_vaddr,
  input  logic [63:0]            req_len,
  input  logic [7:0]             req_write,
  input  logic [15:0]            req_stream,

  output logic [7:0]             out_valid,
  input  logic [7:0]             out_ready,
  output logic [351:0]           out_paddr,
  output logic [63:0]            out_len,
  output logic [7:0]             out_write,
  output logic [15:0]            out_stream,
  output logic [7:0]             out_fault,

  output logic                   mem_arvalid,
  input  logic                   mem_arready,
  output logic [43:0]            mem_araddr,
  output logic [3:0]             mem_arid,
  output logic [7:0]             mem_arlen,
  output logic [2:0]             mem_arsize,
  output logic [1:0]             mem_arburst,
  input  logic                   mem_rvalid,
  output logic                   mem_rready,
  input  logic [127:0]           mem_rdata,
  input  logic [3:0]             mem_rid,
  input  logic [1:0]             mem_rresp,
  input  logic                   mem_rlast,

  input  logic                   cfg_awvalid,
  output logic                   cfg_awready,
  input  logic [11:0]            cfg_awaddr,
  input  logic                   cfg_wvalid,
  output logic                   cfg_wready,
  input  logic [31:0]            cfg_wdata,
  input  logic [3:0]             cfg_wstrb,
  output logic                   cfg_bvalid,
  input  logic                   cfg_bready,
  output logic [1:0]             cfg_bresp,
  input  logic                   cfg_arvalid,
  output logic                   cfg_arready,
  input  logic [11:0]            cfg_araddr,
  output logic                   cfg_rvalid,
  input  logic                   cfg_rready,
  output logic [31:0]            cfg_rdata,
  output logic [1:0]             cfg_rresp,
  output logic                   cfg_irq
);

  logic                      core_reset_n;
  logic                      config_reset_n;
  logic                      spine_reset_n;
  logic                      walker_reset_register_n;
  logic                      walker_reset_n;
  logic                      gate_test_enable;

  logic [SLICES-1:0]         miss_valid;
  miss_t                     miss [SLICES];
  logic [SLICES-1:0]         miss_credit;
  logic [SLICES-1:0]         fill_valid;
  fill_t                     fill_west;
  fill_t                     fill_east;
  logic                      inv_valid;
  logic [1:0]                inv_kind;
  logic [INDEX_BITS-1:0]     inv_index;
  logic [TLB_SET_BITS-1:0]   inv_set;
  logic [SLICES-1:0]         inv_ack;
  logic                      ctl_prefetch;

  logic                      enable;
  logic                      prefetch_enable;
  logic [DESC_BASE_BITS-1:0] desc_base;
  logic [COUNT_BITS-1:0]     desc_count;
  logic [TABLE_BITS-1:0]     root;
  logic                      command_pending;
  logic [1:0]                command_kind;
  logic [INDEX_BITS-1:0]     command_index;
  logic [VPN_BITS-1:0]       command_vpn;
  logic                      inv_active;
  logic                      inv_taken;
  logic                      inv_done;
  logic                      fault_event;
  logic [VPN_BITS-1:0]       fault_vpn;
  logic [2:0]                fault_slice;
  logic [STREAM_BITS-1:0]    fault_stream;
  logic                      fault_cause;
  logic                      error_event;
  logic [PA_BITS-1:0]        error_address;
  logic [1:0]                error_response;
  logic [MEM_ID_BITS-1:0]    error_id;

  // reset synchronizers
  reset_sync u_core_reset_sync (
    .clk            (clk),
    .reset_n        (rst_n),
    .synced_reset_n (core_reset_n)
  );

  reset_sync u_config_reset_sync (
    .clk            (cfg_clk),
    .reset_n        (cfg_rst_n),
    .synced_reset_n (config_reset_n)
  );

  // the walker's reset takes the same two stages as the slices' logic,
  // so both leave reset at one edge and no miss credit is lost
  always_ff @(posedge clk) begin
    spine_reset_n <= core_reset_n;
    walker_reset_register_n <= spine_reset_n;
  end

  assign walker_reset_n = walker_reset_register_n;

  // clock gates open in scan shift and for the whole test mode
  assign gate_test_enable = scan_en | test_mode;

  // top chains are stitched after placement
  assign scan_out[TOP_SCAN_CHAINS-1:SLICES*SCAN_CHAINS] = '0;

  // slices, 0 to 3 west and 4 to 7 east

  iommu_slice u_slice_0 (
    .clk          (clk),
    .rst_n        (spine_reset_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:0]),
    .scan_out     (scan_out[3:0]),
    .req_valid    (req_valid[0]),
    .req_ready    (req_ready[3:0]),
    .req_vaddr    (req_vaddr[47:0]),
    .req_len      (req_len[7:0]),
    .req_write    (req_write[0]),
    .req_stream   (req_stream[1:0]),
    .out_valid    (out_valid[0]),
    .out_ready    (out_ready[0]),
    .out_paddr    (out_paddr[43:0]),
    .out_len      (out_len[7:0]),
    .out_write    (out_write[0]),
    .out_stream   (out_stream[1:0]),
    .out_fault    (out_fault[0]),
    .miss_valid   (miss_valid[0]),
    .miss_kind    (miss[0].kind),
    .miss_stream  (miss[0].stream),
    .miss_vpn     (miss[0].vpn),
    .miss_index   (miss[0].index),
    .miss_credit  (miss_credit[0]),
    .fill_valid   (fill_valid[0]),
    .fill_kind    (fill_west.kind),
    .fill_stream  (fill_west.stream),
    .fill_fault   (fill_west.fault),
    .fill_base    (fill_west.base),
    .fill_limit   (fill_west.limit),
    .fill_offset  (fill_west.offset),
    .fill_perm    (fill_west.perm),
    .fill_index   (fill_west.index),
    .inv_valid    (inv_valid),
    .inv_kind     (inv_kind),
    .inv_index    (inv_index),
    .inv_set      (inv_set),
    .inv_ack      (inv_ack[0]),
    .ctl_prefetch (ctl_prefetch)
  );

  iommu_slice u_slice_1 (
    .clk          (clk),
    .rst_n        (spine_reset_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:4]),
    .scan_out     (scan_out[7:4]),
    .req_valid    (req_valid[1]),
    .req_ready    (req_ready[7:4]),
    .req_vaddr    (req_vaddr[95:48]),
    .req_len      (req_len[15:8]),
    .req_write    (req_write[1]),
    .req_stream   (req_stream[3:2]),
    .out_valid    (out_valid[1]),
    .out_ready    (out_ready[1]),
    .out_paddr    (out_paddr[87:44]),
    .out_len      (out_len[15:8]),
    .out_write    (out_write[1]),
    .out_stream   (out_stream[3:2]),
    .out_fault    (out_fault[1]),
    .miss_valid   (miss_valid[1]),
    .miss_kind    (miss[1].kind),
    .miss_stream  (miss[1].stream),
    .miss_vpn     (miss[1].vpn),
    .miss_index   (miss[1].index),
    .miss_credit  (miss_credit[1]),
    .fill_valid   (fill_valid[1]),
    .fill_kind    (fill_west.kind),
    .fill_stream  (fill_west.stream),
    .fill_fault   (fill_west.fault),
    .fill_base    (fill_west.base),
    .fill_limit   (fill_west.limit),
    .fill_offset  (fill_west.offset),
    .fill_perm    (fill_west.perm),
    .fill_index   (fill_west.index),
    .inv_valid    (inv_valid),
    .inv_kind     (inv_kind),
    .inv_index    (inv_index),
    .inv_set      (inv_set),
    .inv_ack      (inv_ack[1]),
    .ctl_prefetch (ctl_prefetch)
  );

  iommu_slice u_slice_2 (
    .clk          (clk),
    .rst_n        (spine_reset_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:8]),
    .scan_out     (scan_out[11:8]),
    .req_valid    (req_valid[2]),
    .req_ready    (req_ready[11:8]),
    .req_vaddr    (req_vaddr[143:96]),
    .req_len      (req_len[23:16]),
    .req_write    (req_write[2]),
    .req_stream   (req_stream[5:4]),
    .out_valid    (out_valid[2]),
    .out_ready    (out_ready[2]),
    .out_paddr    (out_paddr[131:88]),
    .out_len      (out_len[23:16]),
    .out_write    (out_write[2]),
    .out_stream   (out_stream[5:4]),
    .out_fault    (out_fault[2]),
    .miss_valid   (miss_valid[2]),
    .miss_kind    (miss[2].kind),
    .miss_stream  (miss[2].stream),
    .miss_vpn     (miss[2].vpn),
    .miss_index   (miss[2].index),
    .miss_credit  (miss_credit[2]),
    .fill_valid   (fill_valid[2]),
    .fill_kind    (fill_west.kind),
    .fill_stream  (fill_west.stream),
    .fill_fault   (fill_west.fault),
    .fill_base    (fill_west.base),
    .fill_limit   (fill_west.limit),
    .fill_offset  (fill_west.offset),
    .fill_perm    (fill_west.perm),
    .fill_index   (fill_west.index),
    .inv_valid    (inv_valid),
    .inv_kind     (inv_kind),
    .inv_index    (inv_index),
    .inv_set      (inv_set),
    .inv_ack      (inv_ack[2]),
    .ctl_prefetch (ctl_prefetch)
  );

  iommu_slice u_slice_3 (
    .clk          (clk),
    .rst_n        (spine_reset_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:12]),
    .scan_out     (scan_out[15:12]),
    .req_valid    (req_valid[3]),
    .req_ready    (req_ready[15:12]),
    .req_vaddr    (req_vaddr[191:144]),
    .req_len      (req_len[31:24]),
    .req_write    (req_write[3]),
    .req_stream   (req_stream[7:6]),
    .out_valid    (out_valid[3]),
    .out_ready    (out_ready[3]),
    .out_paddr    (out_paddr[175:132]),
    .out_len      (out_len[31:24]),
    .out_write    (out_write[3]),
    .out_stream   (out_stream[7:6]),
    .out_fault    (out_fault[3]),
    .miss_valid   (miss_valid[3]),
    .miss_kind    (miss[3].kind),
    .miss_stream  (miss[3].stream),
    .miss_vpn     (miss[3].vpn),
    .miss_index   (miss[3].index),
    .miss_credit  (miss_credit[3]),
    .fill_valid   (fill_valid[3]),
    .fill_kind    (fill_west.kind),
    .fill_stream  (fill_west.stream),
    .fill_fault   (fill_west.fault),
    .fill_base    (fill_west.base),
    .fill_limit   (fill_west.limit),
    .fill_offset  (fill_west.offset),
    .fill_perm    (fill_west.perm),
    .fill_index   (fill_west.index),
    .inv_valid    (inv_valid),
    .inv_kind     (inv_kind),
    .inv_index    (inv_index),
    .inv_set      (inv_set),
    .inv_ack      (inv_ack[3]),
    .ctl_prefetch (ctl_prefetch)
  );

  iommu_slice u_slice_4 (
    .clk          (clk),
    .rst_n        (spine_reset_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[19:16]),
    .scan_out     (scan_out[19:16]),
    .req_valid    (req_valid[4]),
    .req_ready    (req_ready[19:16]),
    .req_vaddr    (req_vaddr[239:192]),
    .req_len      (req_len[39:32]),
    .req_write    (req_write[4]),
    .req_stream   (req_stream[9:8]),
    .out_valid    (out_valid[4]),
    .out_ready    (out_ready[4]),
    .out_paddr    (out_paddr[219:176]),
    .out_len      (out_len[39:32]),
    .out_write    (out_write[4]),
    .out_stream   (out_stream[9:8]),
    .out_fault    (out_fault[4]),
    .miss_valid   (miss_valid[4]),
    .miss_kind    (miss[4].kind),
    .miss_stream  (miss[4].stream),
    .miss_vpn     (miss[4].vpn),
    .miss_index   (miss[4].index),
    .miss_credit  (miss_credit[4]),
    .fill_valid   (fill_valid[4]),
    .fill_kind    (fill_east.kind),
    .fill_stream  (fill_east.stream),
    .fill_fault   (fill_east.fault),
    .fill_base    (fill_east.base),
    .fill_limit   (fill_east.limit),
    .fill_offset  (fill_east.offset),
    .fill_perm    (fill_east.perm),
    .fill_index   (fill_east.index),
    .inv_valid    (inv_valid),
    .inv_kind     (inv_kind),
    .inv_index    (inv_index),
    .inv_set      (inv_set),
    .inv_ack      (inv_ack[4]),
    .ctl_prefetch (ctl_prefetch)
  );

  iommu_slice u_slice_5 (
    .clk          (clk),
    .rst_n        (spine_reset_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[23:20]),
    .scan_out     (scan_out[23:20]),
    .req_valid    (req_valid[5]),
    .req_ready    (req_ready[23:20]),
    .req_vaddr    (req_vaddr[287:240]),
    .req_len      (req_len[47:40]),
    .req_write    (req_write[5]),
    .req_stream   (req_stream[11:10]),
    .out_valid    (out_valid[5]),
    .out_ready    (out_ready[5]),
    .out_paddr    (out_paddr[263:220]),
    .out_len      (out_len[47:40]),
    .out_write    (out_write[5]),
    .out_stream   (out_stream[11:10]),
    .out_fault    (out_fault[5]),
    .miss_valid   (miss_valid[5]),
    .miss_kind    (miss[5].kind),
    .miss_stream  (miss[5].stream),
    .miss_vpn     (miss[5].vpn),
    .miss_index   (miss[5].index),
    .miss_credit  (miss_credit[5]),
    .fill_valid   (fill_valid[5]),
    .fill_kind    (fill_east.kind),
    .fill_stream  (fill_east.stream),
    .fill_fault   (fill_east.fault),
    .fill_base    (fill_east.base),
    .fill_limit   (fill_east.limit),
    .fill_offset  (fill_east.offset),
    .fill_perm    (fill_east.perm),
    .fill_index   (fill_east.index),
    .inv_valid    (inv_valid),
    .inv_kind     (inv_kind),
    .inv_index    (inv_index),
    .inv_set      (inv_set),
    .inv_ack      (inv_ack[5]),
    .ctl_prefetch (ctl_prefetch)
  );

  iommu_slice u_slice_6 (
    .clk          (clk),
    .rst_n        (spine_reset_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[27:24]),
    .scan_out     (scan_out[27:24]),
    .req_valid    (req_valid[6]),
    .req_ready    (req_ready[27:24]),
    .req_vaddr    (req_vaddr[335:288]),
    .req_len      (req_len[55:48]),
    .req_write    (req_write[6]),
    .req_stream   (req_stream[13:12]),
    .out_valid    (out_valid[6]),
    .out_ready    (out_ready[6]),
    .out_paddr    (out_paddr[307:264]),
    .out_len      (out_len[55:48]),
    .out_write    (out_write[6]),
    .out_stream   (out_stream[13:12]),
    .out_fault    (out_fault[6]),
    .miss_valid   (miss_valid[6]),
    .miss_kind    (miss[6].kind),
    .miss_stream  (miss[6].stream),
    .miss_vpn     (miss[6].vpn),
    .miss_index   (miss[6].index),
    .miss_credit  (miss_credit[6]),
    .fill_valid   (fill_valid[6]),
    .fill_kind    (fill_east.kind),
    .fill_stream  (fill_east.stream),
    .fill_fault   (fill_east.fault),
    .fill_base    (fill_east.base),
    .fill_limit   (fill_east.limit),
    .fill_offset  (fill_east.offset),
    .fill_perm    (fill_east.perm),
    .fill_index   (fill_east.index),
    .inv_valid    (inv_valid),
    .inv_kind     (inv_kind),
    .inv_index    (inv_index),
    .inv_set      (inv_set),
    .inv_ack      (inv_ack[6]),
    .ctl_prefetch (ctl_prefetch)
  );

  iommu_slice u_slice_7 (
    .clk          (clk),
    .rst_n        (spine_reset_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[31:28]),
    .scan_out     (scan_out[31:28]),
    .req_valid    (req_valid[7]),
    .req_ready    (req_ready[31:28]),
    .req_vaddr    (req_vaddr[383:336]),
    .req_len      (req_len[63:56]),
    .req_write    (req_write[7]),
    .req_stream   (req_stream[15:14]),
    .out_valid    (out_valid[7]),
    .out_ready    (out_ready[7]),
    .out_paddr    (out_paddr[351:308]),
    .out_len      (out_len[63:56]),
    .out_write    (out_write[7]),
    .out_stream   (out_stream[15:14]),
    .out_fault    (out_fault[7]),
    .miss_valid   (miss_valid[7]),
    .miss_kind    (miss[7].kind),
    .miss_stream  (miss[7].stream),
    .miss_vpn     (miss[7].vpn),
    .miss_index   (miss[7].index),
    .miss_credit  (miss_credit[7]),
    .fill_valid   (fill_valid[7]),
    .fill_kind    (fill_east.kind),
    .fill_stream  (fill_east.stream),
    .fill_fault   (fill_east.fault),
    .fill_base    (fill_east.base),
    .fill_limit   (fill_east.limit),
    .fill_offset  (fill_east.offset),
    .fill_perm    (fill_east.perm),
    .fill_index   (fill_east.index),
    .inv_valid    (inv_valid),
    .inv_kind     (inv_kind),
    .inv_index    (inv_index),
    .inv_set      (inv_set),
    .inv_ack      (inv_ack[7]),
    .ctl_prefetch (ctl_prefetch)
  );

  // walker
  iommu_walker u_walker (
    .clk             (clk),
    .reset_n         (walker_reset_n),
    .scan_en         (gate_test_enable),
    .miss_valid      (miss_valid),
    .miss            (miss),
    .miss_credit     (miss_credit),
    .fill_valid      (fill_valid),
    .fill_west       (fill_west),
    .fill_east       (fill_east),
    .inv_valid       (inv_valid),
    .inv_kind        (inv_kind),
    .inv_index       (inv_index),
    .inv_set         (inv_set),
    .inv_ack         (inv_ack),
    .ctl_prefetch    (ctl_prefetch),
    .mem_arvalid     (mem_arvalid),
    .mem_arready     (mem_arready),
    .mem_araddr      (mem_araddr),
    .mem_arid        (mem_arid),
    .mem_arlen       (mem_arlen),
    .mem_arsize      (mem_arsize),
    .mem_arburst     (mem_arburst),
    .mem_rvalid      (mem_rvalid),
    .mem_rready      (mem_rready),
    .mem_rdata       (mem_rdata),
    .mem_rid         (mem_rid),
    .mem_rresp       (mem_rresp),
    .mem_rlast       (mem_rlast),
    .enable          (enable),
    .prefetch_enable (prefetch_enable),
    .desc_base       (desc_base),
    .desc_count      (desc_count),
    .root            (root),
    .command_pending (command_pending),
    .command_kind    (command_kind),
    .command_index   (command_index),
    .command_vpn     (command_vpn),
    .inv_active      (inv_active),
    .inv_taken       (inv_taken),
    .inv_done        (inv_done),
    .fault_event     (fault_event),
    .fault_vpn       (fault_vpn),
    .fault_slice     (fault_slice),
    .fault_stream    (fault_stream),
    .fault_cause     (fault_cause),
    .error_event     (error_event),
    .error_address   (error_address),
    .error_response  (error_response),
    .error_id        (error_id)
  );

  // configuration registers
  config_registers u_config (
    .cfg_clk         (cfg_clk),
    .reset_n         (config_reset_n),
    .cfg_awvalid     (cfg_awvalid),
    .cfg_awready     (cfg_awready),
    .cfg_awaddr      (cfg_awaddr),
    .cfg_wvalid      (cfg_wvalid),
    .cfg_wready      (cfg_wready),
    .cfg_wdata       (cfg_wdata),
    .cfg_wstrb       (cfg_wstrb),
    .cfg_bvalid      (cfg_bvalid),
    .cfg_bready      (cfg_bready),
    .cfg_bresp       (cfg_bresp),
    .cfg_arvalid     (cfg_arvalid),
    .cfg_arready     (cfg_arready),
    .cfg_araddr      (cfg_araddr),
    .cfg_rvalid      (cfg_rvalid),
    .cfg_rready      (cfg_rready),
    .cfg_rdata       (cfg_rdata),
    .cfg_rresp       (cfg_rresp),
    .cfg_irq         (cfg_irq),
    .enable          (enable),
    .prefetch_enable (prefetch_enable),
    .desc_base       (desc_base),
    .desc_count      (desc_count),
    .root            (root),
    .inv_pending     (command_pending),
    .inv_kind        (command_kind),
    .inv_index       (command_index),
    .inv_vpn         (command_vpn),
    .core_in_reset   (!walker_reset_n),
    .inv_active      (inv_active),
    .inv_taken       (inv_taken),
    .inv_done        (inv_done),
    .fault_event     (fault_event),
    .fault_vpn       (fault_vpn),
    .fault_slice     (fault_slice),
    .fault_stream    (fault_stream),
    .fault_cause     (fault_cause),
    .error_event     (error_event),
    .error_address   (error_address),
    .error_response  (error_response),
    .error_id        (error_id)
  );

endmodule
