module walker_lookup_engine
  import iommu_pkg::*;
  import walker_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      scan_en,

  input  logic                      start,
  input  logic [VPN_BITS-1:0]       start_vpn,
  input  logic [STREAM_BITS-1:0]    start_stream,
  input  logic [2:0]                start_slice,
  input  logic                      start_gap_hit,
  input  logic [DESC_BASE_BITS-1:0] desc_base,
  input  logic [COUNT_BITS-1:0]     desc_count,
  input  logic [TABLE_BITS-1:0]     root,
  output logic                      idle,

  input  logic                      inv_take,
  input  logic [1:0]                inv_kind,
  input  logic [INDEX_BITS-1:0]     inv_index,
  input  logic [8:0]                inv_level0_index,
  output logic                      restart,

  output logic                      read_request,
  output logic [PA_BITS-1:0]        read_address,
  input  logic                      read_grant,
  input  logic                      beat_valid,
  input  logic [MEM_DATA_BITS-1:0]  beat_data,
  input  logic                      beat_error,

  output logic                      gap_request,
  input  logic                      gap_grant,
  output logic                      gap_has_previous,
  output logic [VPN_BITS-1:0]       gap_previous_limit,
  output logic                      gap_has_next,
  output logic [VPN_BITS-1:0]       gap_next_base,

  output logic                      walk_request,
  input  logic                      walk_grant,
  input  logic                      walk_response_valid,
  input  logic                      walk_response_hit,
  input  logic [1:0]                walk_response_level,
  input  logic [TABLE_BITS-1:0]     walk_response_table,
  output logic                      walk_insert,
  output logic [1:0]                walk_insert_level,
  output logic [TABLE_BITS-1:0]     walk_insert_table,

  output logic                      fill_request,
  output logic [2:0]                fill_slice,
  output fill_t                     fill,
  output logic                      fill_cause,
  input  logic                      fill_grant,
  output logic [VPN_BITS-1:0]       vpn
);

  typedef enum logic [3:0] {
    STATE_IDLE,
    STATE_SEARCH_MID,
    STATE_SEARCH_ADDRESS,
    STATE_SEARCH_CARRY,
    STATE_SEARCH_UPPER,
    STATE_READ,
    STATE_WAIT,
    STATE_GAP_INSERT,
    STATE_WALK_LOOKUP,
    STATE_WALK_LOOKUP_WAIT,
    STATE_FILL
  } state_t;

  state_t                    state;
  logic                      walking;
  logic [STREAM_BITS-1:0]    stream;
  logic [DESC_BASE_BITS-1:0] lookup_desc_base;
  logic [COUNT_BITS-1:0]     lookup_count;
  logic [TABLE_BITS-1:0]     lookup_root;

  logic [COUNT_BITS-1:0]     low;
  logic [COUNT_BITS-1:0]     high;
  logic [INDEX_BITS-1:0]     middle;
  logic [3:0]                step;
  logic [INDEX_BITS-1:0]     record [SEARCH_STEPS];
  logic                      has_previous;
  logic                      has_next;

  logic [VPN_BITS-1:0]       base_field;
  logic [VPN_BITS-1:0]       limit_field;
  logic [PPN_BITS-1:0]       offset_field;
  logic [PERM_BITS-1:0]      perm_field;
  logic [1:0]                fill_kind;
  logic                      fill_fault;
  logic [1:0]                level;

  logic [VPN_BITS-1:0]       descriptor_base;
  logic [VPN_BITS-1:0]       descriptor_limit;
  logic                      above_base;
  logic                      within_limit;
  logic [63:0]               entry;
  logic [TABLE_BITS-1:0]     entry_table;
  logic                      search_beat;
  logic                      walk_beat;
  logic [1:0]                lookup_level;
  logic [TABLE_BITS-1:0]     lookup_table;

  logic                      recorded;
  logic                      in_window;
  logic                      stale;
  logic                      context_clk;
  logic [6:0]                address_low;
  logic [6:0]                address_middle;
  logic                      address_carry;

  function automatic logic [8:0] level_index(logic [VPN_BITS-1:0] page, logic [1:0] walk_level);
    case (walk_level)
      2'd0: level_index = page[35:27];
      2'd1: level_index = page[26:18];
      2'd2: level_index = page[17:9];
      default: level_index = page[8:0];
    endcase
  endfunction

  // beat decode
  assign descriptor_base = beat_data[35:0];
  assign descriptor_limit = beat_data[71:36];
  assign above_base = vpn >= descriptor_base;
  assign within_limit = vpn <= descriptor_limit;
  assign entry = read_address[3] ? beat_data[127:64] : beat_data[63:0];
  assign entry_table = entry[43:12];
  assign search_beat = state == STATE_WAIT && beat_valid && !beat_error && !walking;
  assign walk_beat = state == STATE_WAIT && beat_valid && !beat_error && walking;

  // walk cache answer
  assign lookup_level = walk_response_hit ? walk_response_level + 2'd1 : 2'd0;
  assign lookup_table = walk_response_hit ? walk_response_table : lookup_root;

  // staleness
  always_comb begin
    recorded = 1'b0;
    for (int k = 0; k < SEARCH_STEPS; k++) begin
      if (4'(k) < step && record[k] == inv_index) begin
        recorded = 1'b1;
      end
    end
  end

  assign in_window = !walking && {1'b0, inv_index} >= low && {1'b0, inv_index} < high;

  always_comb begin
    case (inv_kind)
      INV_ALL: stale = state != STATE_IDLE;
      INV_INDEX: stale = state != STATE_IDLE && (walking || in_window || recorded);
      default: stale = state != STATE_IDLE && walking && vpn[35:27] == inv_level0_index;
    endcase
  end

  // a lookup whose fill leaves at the launch edge has ended and is not restarted
  assign restart = inv_take && stale && !(state == STATE_FILL && fill_grant);

  // state
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= STATE_IDLE;
    end else if (restart) begin
      state <= inv_kind == INV_PAGE ? STATE_WALK_LOOKUP : STATE_SEARCH_MID;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (start) begin
            state <= start_gap_hit ? STATE_WALK_LOOKUP : STATE_SEARCH_MID;
          end
        end
        STATE_SEARCH_MID: begin
          state <= low == high ? STATE_GAP_INSERT : STATE_SEARCH_ADDRESS;
        end
        STATE_SEARCH_ADDRESS: begin
          state <= STATE_SEARCH_CARRY;
        end
        STATE_SEARCH_CARRY: begin
          state <= STATE_SEARCH_UPPER;
        end
        STATE_SEARCH_UPPER: begin
          state <= STATE_READ;
        end
        STATE_READ: begin
          if (read_grant) begin
            state <= STATE_WAIT;
          end
        end
        STATE_WAIT: begin
          if (beat_valid) begin
            if (beat_error) begin
              state <= STATE_FILL;
            end else if (walking) begin
              state <= !entry[0] || level == 2'd3 ? STATE_FILL : STATE_READ;
            end else begin
              state <= above_base && within_limit ? STATE_FILL : STATE_SEARCH_MID;
            end
          end
        end
        STATE_GAP_INSERT: begin
          if (gap_grant) begin
            state <= STATE_WALK_LOOKUP;
          end
        end
        STATE_WALK_LOOKUP: begin
          if (walk_grant) begin
            state <= STATE_WALK_LOOKUP_WAIT;
          end
        end
        STATE_WALK_LOOKUP_WAIT: begin
          if (walk_response_valid) begin
            state <= STATE_READ;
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

  // lookup context
  clock_gate u_context_gate (
    .clk         (clk),
    .enable      (state == STATE_IDLE && start),
    .test_enable (scan_en),
    .gated_clk   (context_clk)
  );

  always_ff @(posedge context_clk) begin
    vpn <= start_vpn;
    stream <= start_stream;
    fill_slice <= start_slice;
    lookup_desc_base <= desc_base;
    lookup_count <= desc_count;
    lookup_root <= root;
  end

  always_ff @(posedge clk) begin
    if (restart) begin
      walking <= inv_kind == INV_PAGE;
    end else if (state == STATE_IDLE && start) begin
      walking <= start_gap_hit;
    end else if (state == STATE_GAP_INSERT && gap_grant) begin
      walking <= 1'b1;
    end
  end

  // binary search
  always_ff @(posedge clk) begin
    if ((state == STATE_IDLE && start) || (restart && inv_kind != INV_PAGE)) begin
      low <= '0;
      high <= (state == STATE_IDLE) ? desc_count : lookup_count;
      step <= '0;
      has_previous <= 1'b0;
      has_next <= 1'b0;
    end else if (search_beat) begin
      step <= step + 1'b1;
      if (above_base && !within_limit) begin
        low <= COUNT_BITS'(middle) + 1'b1;
        has_previous <= 1'b1;
      end else if (!above_base) begin
        high <= COUNT_BITS'(middle);
        has_next <= 1'b1;
      end
    end
  end

  // descriptors read so far
  for (genvar k = 0; k < SEARCH_STEPS; k++) begin : g_record
    logic                  record_clk;
    logic [INDEX_BITS-1:0] read_index;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (search_beat && step == 4'(k)),
      .test_enable (scan_en),
      .gated_clk   (record_clk)
    );

    always_ff @(posedge record_clk) begin
      read_index <= middle;
    end

    assign record[k] = read_index;
  end

  always_ff @(posedge clk) begin
    if (state == STATE_SEARCH_MID) begin
      middle <= INDEX_BITS'((COUNT_BITS'(low) + COUNT_BITS'(high)) >> 1);
    end
  end

  // read address
  // the descriptor address is added in three steps, low, middle and upper bits, to keep each carry short
  assign address_low = {1'b0, lookup_desc_base[5:0]} + {1'b0, middle[5:0]};
  assign address_middle = {1'b0, lookup_desc_base[11:6]} + {1'b0, middle[11:6]} + 7'(address_carry);

  always_ff @(posedge clk) begin
    if (state == STATE_SEARCH_ADDRESS) begin
      address_carry <= address_low[6];
    end else if (state == STATE_SEARCH_CARRY) begin
      address_carry <= address_middle[6];
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_SEARCH_ADDRESS) begin
      read_address[9:0] <= {address_low[5:0], 4'h0};
    end else if (state == STATE_SEARCH_CARRY) begin
      read_address[15:10] <= address_middle[5:0];
    end else if (state == STATE_SEARCH_UPPER) begin
      read_address[PA_BITS-1:16] <= lookup_desc_base[DESC_BASE_BITS-1:12] + 28'(address_carry);
    end else if (state == STATE_WALK_LOOKUP_WAIT && walk_response_valid) begin
      read_address <= {lookup_table, level_index(vpn, lookup_level), 3'h0};
    end else if (walk_beat) begin
      read_address <= {entry_table, level_index(vpn, level + 2'd1), 3'h0};
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_WALK_LOOKUP_WAIT && walk_response_valid) begin
      level <= lookup_level;
    end else if (walk_beat) begin
      level <= level + 2'd1;
    end
  end

  // fill payload
  always_ff @(posedge clk) begin
    if (state == STATE_WAIT && beat_valid) begin
      fill_kind <= walking ? FILL_PAGE : FILL_RANGE;
      fill_fault <= beat_error || (walking && !entry[0]);
      fill_cause <= beat_error ? CAUSE_MEMORY : CAUSE_MISSING;
    end
  end

  always_ff @(posedge clk) begin
    if (search_beat) begin
      if (above_base) begin
        limit_field <= descriptor_limit;
      end
      if (!above_base || within_limit) begin
        base_field <= descriptor_base;
      end
      offset_field <= beat_data[103:72];
      perm_field <= beat_data[109:108];
    end else if (walk_beat && level == 2'd3) begin
      base_field <= vpn;
      limit_field <= vpn;
      offset_field <= PPN_BITS'(entry_table);
      perm_field <= entry[2:1];
    end
  end

  assign fill.kind = fill_kind;
  assign fill.stream = stream;
  assign fill.fault = fill_fault;
  assign fill.base = base_field;
  assign fill.limit = limit_field;
  assign fill.offset = offset_field;
  assign fill.perm = perm_field;
  assign fill.index = middle;

  // requests
  assign idle = state == STATE_IDLE;
  assign read_request = state == STATE_READ;
  assign gap_request = state == STATE_GAP_INSERT;
  assign walk_request = state == STATE_WALK_LOOKUP;
  assign fill_request = state == STATE_FILL;

  assign gap_has_previous = has_previous;
  assign gap_previous_limit = limit_field;
  assign gap_has_next = has_next;
  assign gap_next_base = base_field;

  assign walk_insert = walk_beat && entry[0] && level != 2'd3;
  assign walk_insert_level = level;
  assign walk_insert_table = entry_table;

`ifndef SYNTHESIS
  // hold the checks off until a reset has acted, because the state before it is random or unknown: the reset must be low at 6 edges in a row, more than the random start of the synchronizer's three stages and the reset registers behind it can give
  // the flag rises one edge late, since a check at the edge that applies the reset still samples the old state
  bit reset_applied = 1'b0; int unsigned reset_low = 0;
  bit reset_seen = 1'b0;
  always @(posedge clk) reset_low <= reset_n === 1'b0 ? reset_low + 1 : 0;
  always @(posedge clk) begin
    if (reset_n === 1'b0 && reset_low >= 5) begin
      reset_applied <= 1'b1;
    end
    reset_seen <= reset_applied;
  end

  search_steps_bounded : assert property (@(posedge clk) disable iff (!reset_seen || reset_n !== 1'b1)
    search_beat |-> step < 4'(SEARCH_STEPS));
`endif

endmodule
