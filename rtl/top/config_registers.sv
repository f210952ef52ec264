module config_registers
  import iommu_pkg::*;
  import walker_pkg::*;
(
  input  logic                      cfg_clk,
  input  logic                      reset_n,

  input  logic                      cfg_awvalid,
  output logic                      cfg_awready,
  input  logic [CFG_ADDR_BITS-1:0]  cfg_awaddr,
  input  logic                      cfg_wvalid,
  output logic                      cfg_wready,
  input  logic [CFG_DATA_BITS-1:0]  cfg_wdata,
  input  logic [3:0]                cfg_wstrb,
  output logic                      cfg_bvalid,
  input  logic                      cfg_bready,
  output logic [1:0]                cfg_bresp,
  input  logic                      cfg_arvalid,
  output logic                      cfg_arready,
  input  logic [CFG_ADDR_BITS-1:0]  cfg_araddr,
  output logic                      cfg_rvalid,
  input  logic                      cfg_rready,
  output logic [CFG_DATA_BITS-1:0]  cfg_rdata,
  output logic [1:0]                cfg_rresp,
  output logic                      cfg_irq,

  output logic                      enable,
  output logic                      prefetch_enable,
  output logic [DESC_BASE_BITS-1:0] desc_base,
  output logic [COUNT_BITS-1:0]     desc_count,
  output logic [TABLE_BITS-1:0]     root,
  output logic                      inv_pending,
  output logic [1:0]                inv_kind,
  output logic [INDEX_BITS-1:0]     inv_index,
  output logic [VPN_BITS-1:0]       inv_vpn,

  input  logic                      core_in_reset,
  input  logic                      inv_active,
  input  logic                      inv_taken,
  input  logic                      inv_done,
  input  logic                      fault_event,
  input  logic [VPN_BITS-1:0]       fault_vpn,
  input  logic [2:0]                fault_slice,
  input  logic [STREAM_BITS-1:0]    fault_stream,
  input  logic                      fault_cause,
  input  logic                      error_event,
  input  logic [PA_BITS-1:0]        error_address,
  input  logic [1:0]                error_response,
  input  logic [MEM_ID_BITS-1:0]    error_id
);

  logic                     irq_enable;
  logic                     inv_launched;
  logic                     inv_busy;
  logic                     status_done;
  logic                     status_aborted;
  logic                     status_fault;
  logic                     status_error;
  logic [VPN_BITS-1:0]      fault_page;
  logic [2:0]               fault_source_slice;
  logic [STREAM_BITS-1:0]   fault_source_stream;
  logic                     fault_source_cause;
  logic [PA_BITS-1:0]       error_record_address;
  logic [1:0]               error_record_response;
  logic [MEM_ID_BITS-1:0]   error_record_id;

  logic                     address_held;
  logic [CFG_ADDR_BITS-1:0] held_address;
  logic                     data_held;
  logic [CFG_DATA_BITS-1:0] held_data;
  logic [3:0]               held_strobe;
  logic                     address_fire;
  logic                     data_fire;
  logic                     write_fire;
  logic                     response_next;
  logic [CFG_ADDR_BITS-1:0] write_address;
  logic [CFG_DATA_BITS-1:0] write_data;
  logic [3:0]               write_strobe;
  logic                     write_known;
  logic                     write_refused;
  logic [1:0]               write_response;
  logic                     write;

  logic                     read_fire;
  logic                     read_next;
  logic                     read_known;
  logic [CFG_DATA_BITS-1:0] read_value;

  logic                     launched_now;
  logic                     clear_done;
  logic                     clear_aborted;
  logic                     clear_fault;
  logic                     clear_error;

  // write channels
  assign address_fire = cfg_awvalid && cfg_awready;
  assign data_fire = cfg_wvalid && cfg_wready;
  assign write_fire = (address_held || address_fire) && (data_held || data_fire);
  assign response_next = write_fire || (cfg_bvalid && !cfg_bready);
  assign write_address = address_held ? held_address : cfg_awaddr;
  assign write_data = data_held ? held_data : cfg_wdata;
  assign write_strobe = data_held ? held_strobe : cfg_wstrb;

  always_ff @(posedge cfg_clk) begin
    if (!reset_n) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
      cfg_awready <= 1'b0;
      cfg_wready <= 1'b0;
      cfg_bvalid <= 1'b0;
    end else begin
      address_held <= (address_held || address_fire) && !write_fire;
      data_held <= (data_held || data_fire) && !write_fire;
      cfg_awready <= !((address_held || address_fire) && !write_fire) && !response_next;
      cfg_wready <= !((data_held || data_fire) && !write_fire) && !response_next;
      cfg_bvalid <= response_next;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (address_fire) begin
      held_address <= cfg_awaddr;
    end
    if (data_fire) begin
      held_data <= cfg_wdata;
      held_strobe <= cfg_wstrb;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!reset_n) begin
      cfg_bresp <= RESP_OKAY;
    end else if (write_fire) begin
      cfg_bresp <= write_response;
    end
  end

  // write decode
  assign inv_busy = inv_pending || inv_launched || inv_active;

  always_comb begin
    case (write_address)
      REG_CONTROL, REG_STATUS, REG_DESC_BASE_LO, REG_DESC_BASE_HI, REG_DESC_COUNT,
      REG_ROOT_LO, REG_ROOT_HI, REG_INV_CMD, REG_INV_INDEX, REG_INV_PAGE_LO,
      REG_INV_PAGE_HI, REG_FAULT_PAGE_LO, REG_FAULT_PAGE_HI, REG_FAULT_SOURCE,
      REG_MEM_ERROR_LO, REG_MEM_ERROR_HI: write_known = 1'b1;
      default: write_known = 1'b0;
    endcase
  end

  always_comb begin
    case (write_address)
      REG_INV_CMD: write_refused = inv_busy || write_data[1:0] == 2'd3;
      REG_INV_INDEX, REG_INV_PAGE_LO, REG_INV_PAGE_HI: write_refused = inv_busy;
      default: write_refused = 1'b0;
    endcase
  end

  always_comb begin
    if (!write_known) begin
      write_response = RESP_DECERR;
    end else if (write_strobe != 4'hF || write_refused) begin
      write_response = RESP_SLVERR;
    end else begin
      write_response = RESP_OKAY;
    end
  end

  assign write = write_fire && write_response == RESP_OKAY;

  // control and lookup settings
  always_ff @(posedge cfg_clk) begin
    if (!reset_n) begin
      enable <= 1'b0;
      irq_enable <= 1'b0;
      prefetch_enable <= 1'b0;
      desc_base <= '0;
      desc_count <= '0;
      root <= '0;
      inv_kind <= INV_ALL;
      inv_index <= '0;
      inv_vpn <= '0;
    end else if (write) begin
      case (write_address)
        REG_CONTROL: begin
          enable <= write_data[0];
          irq_enable <= write_data[1];
          prefetch_enable <= write_data[2];
        end
        REG_DESC_BASE_LO: desc_base[27:0] <= write_data[31:4];
        REG_DESC_BASE_HI: desc_base[39:28] <= write_data[11:0];
        REG_DESC_COUNT: desc_count <= write_data[12:0] > 13'(MAX_DESCRIPTORS) ? 13'(MAX_DESCRIPTORS) : write_data[12:0];
        REG_ROOT_LO: root[19:0] <= write_data[31:12];
        REG_ROOT_HI: root[31:20] <= write_data[11:0];
        REG_INV_CMD: inv_kind <= write_data[1:0];
        REG_INV_INDEX: inv_index <= write_data[11:0];
        REG_INV_PAGE_LO: inv_vpn[31:0] <= write_data;
        REG_INV_PAGE_HI: inv_vpn[35:32] <= write_data[3:0];
        default: begin
        end
      endcase
    end
  end

  // invalidation progress
  assign launched_now = inv_launched || (inv_pending && inv_taken);
  assign clear_done = write && write_address == REG_STATUS && write_data[1];
  assign clear_aborted = write && write_address == REG_STATUS && write_data[2];
  assign clear_fault = write && write_address == REG_STATUS && write_data[3];
  assign clear_error = write && write_address == REG_STATUS && write_data[4];

  always_ff @(posedge cfg_clk) begin
    if (!reset_n) begin
      inv_pending <= 1'b0;
      inv_launched <= 1'b0;
      status_done <= 1'b0;
      status_aborted <= 1'b0;
    end else begin
      inv_pending <= (inv_pending && !inv_taken) || (write && write_address == REG_INV_CMD);
      inv_launched <= launched_now && !inv_done && !core_in_reset;
      status_done <= (status_done && !clear_done) || (launched_now && inv_done);
      status_aborted <= (status_aborted && !clear_aborted) || (launched_now && !inv_done && core_in_reset);
    end
  end

  // first fault and memory error
  always_ff @(posedge cfg_clk) begin
    if (!reset_n) begin
      status_fault <= 1'b0;
      status_error <= 1'b0;
    end else begin
      status_fault <= (status_fault && !clear_fault) || fault_event;
      status_error <= (status_error && !clear_error) || error_event;
    end
  end

  // a record taken at the edge that clears its bit is kept
  always_ff @(posedge cfg_clk) begin
    if (!reset_n) begin
      fault_page <= '0;
      fault_source_slice <= '0;
      fault_source_stream <= '0;
      fault_source_cause <= 1'b0;
    end else if (fault_event && (!status_fault || clear_fault)) begin
      fault_page <= fault_vpn;
      fault_source_slice <= fault_slice;
      fault_source_stream <= fault_stream;
      fault_source_cause <= fault_cause;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!reset_n) begin
      error_record_address <= '0;
      error_record_response <= '0;
      error_record_id <= '0;
    end else if (error_event && (!status_error || clear_error)) begin
      error_record_address <= error_address;
      error_record_response <= error_response;
      error_record_id <= error_id;
    end
  end

  assign cfg_irq = status_done && irq_enable;

  // read channel
  assign read_fire = cfg_arvalid && cfg_arready;
  assign read_next = read_fire || (cfg_rvalid && !cfg_rready);

  always_comb begin
    read_known = 1'b1;
    read_value = '0;
    case (cfg_araddr)
      REG_CONTROL: read_value[2:0] = {prefetch_enable, irq_enable, enable};
      REG_STATUS: read_value[4:0] = {status_error, status_fault, status_aborted, status_done, inv_busy};
      REG_DESC_BASE_LO: read_value[31:4] = desc_base[27:0];
      REG_DESC_BASE_HI: read_value[11:0] = desc_base[39:28];
      REG_DESC_COUNT: read_value[12:0] = desc_count;
      REG_ROOT_LO: read_value[31:12] = root[19:0];
      REG_ROOT_HI: read_value[11:0] = root[31:20];
      REG_INV_CMD: read_value = '0;
      REG_INV_INDEX: read_value[11:0] = inv_index;
      REG_INV_PAGE_LO: read_value = inv_vpn[31:0];
      REG_INV_PAGE_HI: read_value[3:0] = inv_vpn[35:32];
      REG_FAULT_PAGE_LO: read_value = fault_page[31:0];
      REG_FAULT_PAGE_HI: read_value[3:0] = fault_page[35:32];
      REG_FAULT_SOURCE: read_value[8:0] = {fault_source_cause, 2'b00, fault_source_stream, 1'b0, fault_source_slice};
      REG_MEM_ERROR_LO: read_value = error_record_address[31:0];
      REG_MEM_ERROR_HI: read_value[23:0] = {error_record_id, 2'b00, error_record_response, 4'h0, error_record_address[43:32]};
      default: read_known = 1'b0;
    endcase
  end

  always_ff @(posedge cfg_clk) begin
    if (!reset_n) begin
      cfg_arready <= 1'b0;
      cfg_rvalid <= 1'b0;
    end else begin
      cfg_arready <= !read_next;
      cfg_rvalid <= read_next;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (read_fire) begin
      cfg_rdata <= read_value;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!reset_n) begin
      cfg_rresp <= RESP_OKAY;
    end else if (read_fire) begin
      cfg_rresp <= read_known ? RESP_OKAY : RESP_DECERR;
    end
  end

`ifndef SYNTHESIS
  // hold the checks off until a reset has acted, because the state before it is random or unknown: the reset must be low at 4 edges in a row, more than the random start of the synchronizer's three stages can give
  // the flag rises one edge late, since a check at the edge that applies the reset still samples the old state
  bit reset_applied = 1'b0; int unsigned reset_low = 0;
  bit reset_seen = 1'b0;
  always @(posedge cfg_clk) reset_low <= reset_n === 1'b0 ? reset_low + 1 : 0;
  always @(posedge cfg_clk) begin
    if (reset_n === 1'b0 && reset_low >= 3) begin
      reset_applied <= 1'b1;
    end
    reset_seen <= reset_applied;
  end

  one_command_state : assert property (@(posedge cfg_clk) disable iff (!reset_seen || reset_n !== 1'b1)
    !(inv_pending && inv_launched));

  write_response_held : assert property (@(posedge cfg_clk) disable iff (!reset_seen || reset_n !== 1'b1)
    cfg_bvalid && !cfg_bready |=> cfg_bvalid && $stable(cfg_bresp));

  read_response_held : assert property (@(posedge cfg_clk) disable iff (!reset_seen || reset_n !== 1'b1)
    cfg_rvalid && !cfg_rready |=> cfg_rvalid && $stable(cfg_rdata));
`endif

endmodule
