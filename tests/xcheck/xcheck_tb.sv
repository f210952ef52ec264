`timescale 1ns / 1ps

module xcheck_tb;

  localparam int CORE_RESET_CYCLES = 8;
  localparam int CONFIG_RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 400;

  // both clocks from one process, cfg_clk rising with every other clk rise
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;

  always #0.5 begin
    clk = ~clk;
    if (clk) begin
      cfg_clk = ~cfg_clk;
    end
  end

  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

`ifdef XCHECK_TOP
  // the walker and the slices enter reset at the sixth edge at which rst_n is sampled low,
  // the configuration registers at the fourth cfg_clk edge
  localparam int CORE_ACTS = 6;
  localparam int CONFIG_ACTS = 4;
  localparam int SLICES = 8;

  logic [SLICES*4-1:0] req_ready;
  logic [SLICES-1:0]   out_valid;
  logic                mem_arvalid;
  logic                mem_rready;
  logic                cfg_awready;
  logic                cfg_wready;
  logic                cfg_bvalid;
  logic                cfg_arready;
  logic                cfg_rvalid;
  logic                cfg_irq;

  iommu_top u_dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (cfg_rst_n),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     ('0),
    .scan_out    (),
    .req_valid   ('0),
    .req_ready   (req_ready),
    .req_vaddr   ('0),
    .req_len     ('0),
    .req_write   ('0),
    .req_stream  ('0),
    .out_valid   (out_valid),
    .out_ready   ('1),
    .out_paddr   (),
    .out_len     (),
    .out_write   (),
    .out_stream  (),
    .out_fault   (),
    .mem_arvalid (mem_arvalid),
    .mem_arready (1'b1),
    .mem_araddr  (),
    .mem_arid    (),
    .mem_arlen   (),
    .mem_arsize  (),
    .mem_arburst (),
    .mem_rvalid  (1'b0),
    .mem_rready  (mem_rready),
    .mem_rdata   ('0),
    .mem_rid     ('0),
    .mem_rresp   ('0),
    .mem_rlast   (1'b0),
    .cfg_awvalid (1'b0),
    .cfg_awready (cfg_awready),
    .cfg_awaddr  ('0),
    .cfg_wvalid  (1'b0),
    .cfg_wready  (cfg_wready),
    .cfg_wdata   ('0),
    .cfg_wstrb   ('0),
    .cfg_bvalid  (cfg_bvalid),
    .cfg_bready  (1'b1),
    .cfg_bresp   (),
    .cfg_arvalid (1'b0),
    .cfg_arready (cfg_arready),
    .cfg_araddr  ('0),
    .cfg_rvalid  (cfg_rvalid),
    .cfg_rready  (1'b1),
    .cfg_rdata   (),
    .cfg_rresp   (),
    .cfg_irq     (cfg_irq)
  );

  wire [SLICES*5+1:0] core_controls = {req_ready, out_valid, mem_arvalid, mem_rready};
  wire [5:0] config_controls = {cfg_awready, cfg_wready, cfg_bvalid, cfg_arready, cfg_rvalid, cfg_irq};
  string core_names = "req_ready[31:0], out_valid[7:0], mem_arvalid, mem_rready";
  string config_names = "cfg_awready, cfg_wready, cfg_bvalid, cfg_arready, cfg_rvalid, cfg_irq";
`else
  // the slice's own reset register takes one edge
  localparam int CORE_ACTS = 2;
  localparam int CONFIG_ACTS = 0;

  logic [3:0] req_ready;
  logic       out_valid;
  logic       miss_valid;
  logic       inv_ack;

  iommu_slice u_dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      ('0),
    .scan_out     (),
    .req_valid    (1'b0),
    .req_ready    (req_ready),
    .req_vaddr    ('0),
    .req_len      ('0),
    .req_write    (1'b0),
    .req_stream   ('0),
    .out_valid    (out_valid),
    .out_ready    (1'b1),
    .out_paddr    (),
    .out_len      (),
    .out_write    (),
    .out_stream   (),
    .out_fault    (),
    .miss_valid   (miss_valid),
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
    .inv_ack      (inv_ack),
    .ctl_prefetch (1'b0)
  );

  wire [6:0] core_controls = {req_ready, out_valid, miss_valid, inv_ack};
  wire       config_controls = 1'b0;
  string core_names = "req_ready[3:0], out_valid, miss_valid, inv_ack";
  string config_names = "none";
`endif

  // resets at their minimum lengths, asserted from the start and released at a falling edge
  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  end

  initial begin
    repeat (CONFIG_RESET_CYCLES) @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
  end

  int core_edges = 0;
  int config_edges = 0;
  int core_checks = 0;
  int config_checks = 0;
  int failures = 0;

  always @(posedge clk) core_edges++;
  always @(posedge cfg_clk) config_edges++;

  // each output is sampled at the falling edge, from the one after the edge at which its reset acts
  // a start in which every output is already known would make the check empty
  bit unknown_before_reset = 0;

  always @(negedge clk) begin
    if (core_edges < CORE_ACTS && $isunknown(core_controls)) begin
      unknown_before_reset = 1;
    end
    if (core_edges >= CORE_ACTS) begin
      core_checks++;
      if ($isunknown(core_controls)) begin
        failures++;
        if (failures <= 10) begin
          $error("cycle %0d: core controls %b (%s)", core_edges, core_controls, core_names);
        end
      end
    end
  end

  always @(negedge cfg_clk) begin
    if (CONFIG_ACTS > 0 && config_edges >= CONFIG_ACTS) begin
      config_checks++;
      if ($isunknown(config_controls)) begin
        failures++;
        if (failures <= 10) begin
          $error("cfg_clk cycle %0d: configuration controls %b (%s)", config_edges, config_controls, config_names);
        end
      end
    end
  end

  initial begin
    repeat (CORE_RESET_CYCLES + IDLE_CYCLES) @(posedge clk);
    @(negedge clk);
    #0.1;
    if (core_checks == 0 || (CONFIG_ACTS > 0 && config_checks == 0)) begin
      $fatal(1, "four-state start: no output checked");
    end
    if (!unknown_before_reset) begin
      $fatal(1, "four-state start: the outputs were known before the reset acted, so the start was not unknown");
    end
    if (failures) begin
      $fatal(1, "four-state start: %0d samples with an unknown control output", failures);
    end
    $display("four-state start: %0d core and %0d configuration samples, every control output known, passed",
             core_checks, config_checks);
    $finish;
  end

endmodule
