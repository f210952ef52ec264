module iommu_slice
  import iommu_pkg::*;
#(
  parameter int RANGE_ENTRIES = 12
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [3:0]             scan_in,
  output logic [3:0]             scan_out,

  input  logic                   req_valid,
  output logic [3:0]             req_ready,
  input  logic [47:0]            req_vaddr,
  input  logic [7:0]             req_len,
  input  logic                   req_write,
  input  logic [1:0]             req_stream,

  output logic                   out_valid,
  input  logic                   out_ready,
  output logic [43:0]            out_paddr,
  output logic [7:0]             out_len,
  output logic                   out_write,
  output logic [1:0]             out_stream,
  output logic                   out_fault,

  output logic                   miss_valid,
  output logic                   miss_kind,
  output logic [1:0]             miss_stream,
  output logic [35:0]            miss_vpn,
  output logic [11:0]            miss_index,
  input  logic                   miss_credit,

  input  logic                   fill_valid,
  input  logic [1:0]             fill_kind,
  input  logic [1:0]             fill_stream,
  input  logic                   fill_fault,
  input  logic [35:0]            fill_base,
  input  logic [35:0]            fill_limit,
  input  logic [35:0]            fill_offset,
  input  logic [1:0]             fill_perm,
  input  logic [11:0]            fill_index,

  input  logic                   inv_valid,
  input  logic [1:0]             inv_kind,
  input  logic [11:0]            inv_index,
  input  logic [35:0]            inv_vpn,
  output logic                   inv_ack,

  input  logic                   ctl_prefetch
);

endmodule
