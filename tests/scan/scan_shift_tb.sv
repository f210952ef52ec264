`timescale 1ns / 1ps

module scan_shift_tb;
  import scan_chains_pkg::*;

  localparam realtime PERIOD = 10.0;
  localparam int MARGIN = 64;

  function automatic int longest_chain();
    int longest = 0;
    foreach (CHAIN_LENGTH[c]) begin
      if (CHAIN_LENGTH[c] > longest) begin
        longest = CHAIN_LENGTH[c];
      end
    end
    return longest;
  endfunction

  localparam int PHASE = longest_chain() + MARGIN;
  localparam int CYCLES = 2 * PHASE;

  // shift mode
  logic              clk = 1'b1;
  logic              rst_n = 1'b1;
  logic              test_mode = 1'b1;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #(PERIOD / 2) clk = ~clk;

`ifdef SCAN_TOP
  wire cfg_clk = clk;
  logic cfg_rst_n = 1'b1;

  iommu_top u_dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (cfg_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .req_valid   ('0),
    .req_ready   (),
    .req_vaddr   ('0),
    .req_len     ('0),
    .req_write   ('0),
    .req_stream  ('0),
    .out_valid   (),
    .out_ready   ('0),
    .out_paddr   (),
    .out_len     (),
    .out_write   (),
    .out_stream  (),
    .out_fault   (),
    .mem_arvalid (),
    .mem_arready (1'b0),
    .mem_araddr  (),
    .mem_arid    (),
    .mem_arlen   (),
    .mem_arsize  (),
    .mem_arburst (),
    .mem_rvalid  (1'b0),
    .mem_rready  (),
    .mem_rdata   ('0),
    .mem_rid     ('0),
    .mem_rresp   ('0),
    .mem_rlast   (1'b0),
    .cfg_awvalid (1'b0),
    .cfg_awready (),
    .cfg_awaddr  ('0),
    .cfg_wvalid  (1'b0),
    .cfg_wready  (),
    .cfg_wdata   ('0),
    .cfg_wstrb   ('0),
    .cfg_bvalid  (),
    .cfg_bready  (1'b0),
    .cfg_bresp   (),
    .cfg_arvalid (1'b0),
    .cfg_arready (),
    .cfg_araddr  ('0),
    .cfg_rvalid  (),
    .cfg_rready  (1'b0),
    .cfg_rdata   (),
    .cfg_rresp   (),
    .cfg_irq     ()
  );
`else
  iommu_slice u_dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .req_valid    (1'b0),
    .req_ready    (),
    .req_vaddr    ('0),
    .req_len      ('0),
    .req_write    (1'b0),
    .req_stream   ('0),
    .out_valid    (),
    .out_ready    (1'b0),
    .out_paddr    (),
    .out_len      (),
    .out_write    (),
    .out_stream   (),
    .out_fault    (),
    .miss_valid   (),
    .miss_kind    (),
    .miss_stream  (),
    .miss_vpn     (),
    .miss_index   (),
    .miss_credit  (1'b0),
    .fill_valid   (1'b0),
    .fill_kind    ('0),
    .fill_stream  ('0),
    .fill_fault   (1'b0),
    .fill_base    ('0),
    .fill_limit   ('0),
    .fill_offset  ('0),
    .fill_perm    ('0),
    .fill_index   ('0),
    .inv_valid    (1'b0),
    .inv_kind     ('0),
    .inv_index    ('0),
    .inv_set      ('0),
    .inv_ack      (),
    .ctl_prefetch (1'b0)
  );
`endif

  logic [CYCLES-1:0] shifted_in [CHAINS];
  logic [CYCLES-1:0] shifted_out [CHAINS];

  // patterns
  // the first phase holds a single one per chain, at a different cycle in each, so that the cycle at
  // which it leaves gives the chain's length and shows a short between chains; the second is random
  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      shifted_in[c] = '0;
      shifted_in[c][MARGIN / 2 + c] = 1'b1;
      for (int t = PHASE; t < CYCLES; t++) begin
        shifted_in[c][t] = 1'($urandom);
      end
    end
  end

  // shift
  // each bit is driven and each output sampled at the falling edge, half a cycle from the capturing edge
  initial begin
    for (int t = 0; t < CYCLES; t++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        shifted_out[c][t] = scan_out[c];
        scan_in[c] = shifted_in[c][t];
      end
    end
    check();
    $finish;
  end

  // every scan flop has only QN, so each one inverts and a chain of odd length returns the complement
  task automatic check();
    int compared = 0;
    int failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      int length = CHAIN_LENGTH[c];
      logic invert = length[0];
      int wrong = 0;
      int first_wrong = -1;
      int arrival = -1;
      for (int t = length; t < CYCLES; t++) begin
        logic expected = shifted_in[c][t - length] ^ invert;
        compared++;
        if (shifted_out[c][t] !== expected) begin
          wrong++;
          if (first_wrong < 0) begin
            first_wrong = t;
          end
        end
      end
      for (int t = MARGIN / 2 + c + 1; t < PHASE && arrival < 0; t++) begin
        if (!$isunknown(shifted_out[c][t-1 +: 3]) && shifted_out[c][t] != shifted_out[c][t-1]
            && shifted_out[c][t+1] == shifted_out[c][t-1]) begin
          arrival = t - (MARGIN / 2 + c);
        end
      end
      if (wrong) begin
        failed++;
        $error("chain %0d: %0d of %0d bits wrong from cycle %0d, the single one came out after %0d cycles (-1 for never), expected %0d",
               c, wrong, CYCLES - length, first_wrong, arrival, length);
      end
    end
    if (compared == 0) begin
      $fatal(1, "scan shift: no bit compared");
    end
    if (failed) begin
      $fatal(1, "scan shift: %0d of %0d chains failed", failed, CHAINS);
    end
    $display("scan shift: %0d chains, the longest of %0d flops, %0d bits compared, passed",
             CHAINS, longest_chain(), compared);
  endtask

endmodule
