module walker_prefetch_engine
  import iommu_pkg::*;
  import walker_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      scan_en,

  input  logic                      start,
  input  logic [STREAM_BITS-1:0]    start_stream,
  input  logic [INDEX_BITS-1:0]     start_index,
  input  logic [2:0]                start_slice,
  input  logic [DESC_BASE_BITS-1:0] desc_base,
  input  logic [COUNT_BITS-1:0]     desc_count,
  output logic                      idle,

  output logic                      read_request,
  output logic [PA_BITS-1:0]        read_address,
  input  logic                      read_grant,
  input  logic                      beat_valid,
  input  logic [MEM_DATA_BITS-1:0]  beat_data,
  input  logic                      beat_error,

  output logic                      fill_request,
  output logic [2:0]                fill_slice,
  output fill_t                     fill,
  input  logic                      fill_grant
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_CHECK,
    STATE_CARRY,
    STATE_UPPER,
    STATE_READ,
    STATE_WAIT,
    STATE_FILL
  } state_t;

  state_t                    state;
  logic [STREAM_BITS-1:0]    stream;
  logic [COUNT_BITS-1:0]     next_index;
  logic [DESC_BASE_BITS-1:0] lookup_desc_base;
  logic [COUNT_BITS-1:0]     lookup_count;
  logic                      in_array;
  logic                      fill_fault;
  logic [VPN_BITS-1:0]       base_field;
  logic [VPN_BITS-1:0]       limit_field;
  logic [PPN_BITS-1:0]       offset_field;
  logic [PERM_BITS-1:0]      perm_field;
  logic                      context_clk;
  logic [6:0]                address_low;
  logic [6:0]                address_middle;
  logic                      address_carry;

  assign in_array = next_index < lookup_count;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (start) begin
            state <= STATE_CHECK;
          end
        end
        STATE_CHECK: begin
          state <= in_array ? STATE_CARRY : STATE_FILL;
        end
        STATE_CARRY: begin
          state <= STATE_UPPER;
        end
        STATE_UPPER: begin
          state <= STATE_READ;
        end
        STATE_READ: begin
          if (read_grant) begin
            state <= STATE_WAIT;
          end
        end
        STATE_WAIT: begin
          if (beat_valid) begin
            state <= STATE_FILL;
          end
        end
        default: begin
          if (fill_grant) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  clock_gate u_context_gate (
    .clk         (clk),
    .enable      (state == STATE_IDLE && start),
    .test_enable (scan_en),
    .gated_clk   (context_clk)
  );

  always_ff @(posedge context_clk) begin
    stream <= start_stream;
    fill_slice <= start_slice;
    next_index <= COUNT_BITS'(start_index) + 1'b1;
    lookup_desc_base <= desc_base;
    lookup_count <= desc_count;
  end

  // the descriptor address is added in three steps, low, middle and upper bits, to keep each carry short
  assign address_low = {1'b0, lookup_desc_base[5:0]} + {1'b0, next_index[5:0]};
  assign address_middle = {1'b0, lookup_desc_base[11:6]} + {1'b0, next_index[11:6]} + 7'(address_carry);

  always_ff @(posedge clk) begin
    if (state == STATE_CHECK) begin
      read_address[9:0] <= {address_low[5:0], 4'h0};
      address_carry <= address_low[6];
    end else if (state == STATE_CARRY) begin
      read_address[15:10] <= address_middle[5:0];
      address_carry <= address_middle[6];
    end else if (state == STATE_UPPER) begin
      read_address[PA_BITS-1:16] <= lookup_desc_base[DESC_BASE_BITS-1:12] + 28'(address_carry);
    end
  end

  // a prefetch past the last descriptor reads nothing and returns a fault fill
  always_ff @(posedge clk) begin
    if (state == STATE_CHECK) begin
      fill_fault <= !in_array;
    end else if (state == STATE_WAIT && beat_valid) begin
      fill_fault <= beat_error;
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_WAIT && beat_valid) begin
      base_field <= beat_data[35:0];
      limit_field <= beat_data[71:36];
      offset_field <= beat_data[103:72];
      perm_field <= beat_data[109:108];
    end
  end

  assign fill.kind = FILL_PREFETCH;
  assign fill.stream = stream;
  assign fill.fault = fill_fault;
  assign fill.base = base_field;
  assign fill.limit = limit_field;
  assign fill.offset = offset_field;
  assign fill.perm = perm_field;
  assign fill.index = next_index[INDEX_BITS-1:0];

  assign idle = state == STATE_IDLE;
  assign read_request = state == STATE_READ;
  assign fill_request = state == STATE_FILL;

endmodule
