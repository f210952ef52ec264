module iommu_walker
  import iommu_pkg::*;
  import walker_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      scan_en,

  input  logic [SLICES-1:0]         miss_valid,
  input  miss_t                     miss [SLICES],
  output logic [SLICES-1:0]         miss_credit,

  output logic [SLICES-1:0]         fill_valid,
  output fill_t                     fill_west,
  output fill_t                     fill_east,

  output logic                      inv_valid,
  output logic [1:0]                inv_kind,
  output logic [INDEX_BITS-1:0]     inv_index,
  output logic [TLB_SET_BITS-1:0]   inv_set,
  input  logic [SLICES-1:0]         inv_ack,
  output logic                      ctl_prefetch,

  output logic                      mem_arvalid,
  input  logic                      mem_arready,
  output logic [PA_BITS-1:0]        mem_araddr,
  output logic [MEM_ID_BITS-1:0]    mem_arid,
  output logic [7:0]                mem_arlen,
  output logic [2:0]                mem_arsize,
  output logic [1:0]                mem_arburst,
  input  logic                      mem_rvalid,
  output logic                      mem_rready,
  input  logic [MEM_DATA_BITS-1:0]  mem_rdata,
  input  logic [MEM_ID_BITS-1:0]    mem_rid,
  input  logic [1:0]                mem_rresp,
  input  logic                      mem_rlast,

  input  logic                      enable,
  input  logic                      prefetch_enable,
  input  logic [DESC_BASE_BITS-1:0] desc_base,
  input  logic [COUNT_BITS-1:0]     desc_count,
  input  logic [TABLE_BITS-1:0]     root,
  input  logic                      command_pending,
  input  logic [1:0]                command_kind,
  input  logic [INDEX_BITS-1:0]     command_index,
  input  logic [VPN_BITS-1:0]       command_vpn,

  output logic                      inv_active,
  output logic                      inv_taken,
  output logic                      inv_done,
  output logic                      fault_event,
  output logic [VPN_BITS-1:0]       fault_vpn,
  output logic [2:0]                fault_slice,
  output logic [STREAM_BITS-1:0]    fault_stream,
  output logic                      fault_cause,
  output logic                      error_event,
  output logic [PA_BITS-1:0]        error_address,
  output logic [1:0]                error_response,
  output logic [MEM_ID_BITS-1:0]    error_id
);

  localparam int FAULT_RECORD_BITS = VPN_BITS + 3 + STREAM_BITS + 1;
  localparam int ERROR_RECORD_BITS = PA_BITS + 2 + MEM_ID_BITS;

  logic [SLICES-1:0]         head_valid;
  miss_t                     heads [SLICES];
  logic [SLICES-1:0]         pop;

  logic                      dispatch_valid;
  miss_t                     dispatch;
  logic [2:0]                dispatch_slice;
  logic [ENGINES-1:0]        dispatch_engine;
  logic                      dispatch_gap_hit;
  logic                      start_gap_hit;

  logic                      take;
  logic [INDEX_BITS-1:0]     engine_command_index [ENGINES];
  logic [8:0]                engine_command_level0 [ENGINES];

  logic [ENGINES-1:0]        engine_idle;
  logic [ENGINES-1:0]        engine_restart;
  logic [ENGINES-1:0]        gap_request;
  logic [ENGINES-1:0]        gap_grant;
  logic                      gap_has_previous [ENGINES];
  logic [VPN_BITS-1:0]       gap_previous_limit [ENGINES];
  logic                      gap_has_next [ENGINES];
  logic [VPN_BITS-1:0]       gap_next_base [ENGINES];
  logic                      insert_has_previous;
  logic [VPN_BITS-1:0]       insert_previous_limit;
  logic                      insert_has_next;
  logic [VPN_BITS-1:0]       insert_next_base;

  logic [ENGINES-1:0]        walk_request;
  logic [ENGINES-1:0]        walk_grant;
  logic [VPN_BITS-1:0]       engine_vpn [ENGINES];
  logic                      walk_response_valid;
  logic [ENGINES-1:0]        walk_response_engine;
  logic                      walk_response_hit;
  logic [1:0]                walk_response_level;
  logic [TABLE_BITS-1:0]     walk_response_table;
  logic [ENGINES-1:0]        walk_insert;
  logic [1:0]                walk_insert_level [ENGINES];
  logic [TABLE_BITS-1:0]     walk_insert_table [ENGINES];
  logic                      insert_walk;
  logic [1:0]                insert_level;
  logic [VPN_BITS-1:0]       insert_vpn;
  logic [TABLE_BITS-1:0]     insert_table;

  logic                      prefetch_idle;
  logic [READERS-1:0]        read_request;
  logic [PA_BITS-1:0]        read_address [READERS];
  logic [READERS-1:0]        read_grant;
  logic [READERS-1:0]        beat_valid;
  logic [MEM_DATA_BITS-1:0]  beat_data;
  logic                      beat_error;
  logic                      read_error;
  logic [ERROR_RECORD_BITS-1:0] error_record;

  logic [READERS-1:0]        fill_request;
  logic [2:0]                fill_slice [READERS];
  fill_t                     fill [READERS];
  logic [ENGINES-1:0]        fill_cause;
  logic [READERS-1:0]        west_grant;
  logic [READERS-1:0]        east_grant;
  logic [READERS-1:0]        fill_grant;

  logic                      demand_fault;
  logic [FAULT_RECORD_BITS-1:0] fault_record;
  logic [FAULT_RECORD_BITS-1:0] fault_held_record;

  // miss queues
  for (genvar s = 0; s < SLICES; s++) begin : g_queue
    walker_miss_queue u_queue (
      .clk         (clk),
      .reset_n     (reset_n),
      .scan_en     (scan_en),
      .miss_valid  (miss_valid[s]),
      .miss        (miss[s]),
      .miss_credit (miss_credit[s]),
      .head_valid  (head_valid[s]),
      .head        (heads[s]),
      .pop         (pop[s])
    );
  end

  walker_miss_arbiter u_miss_arbiter (
    .clk             (clk),
    .reset_n         (reset_n),
    .enable          (enable),
    .head_valid      (head_valid),
    .heads           (heads),
    .pop             (pop),
    .engine_idle     (engine_idle),
    .prefetch_idle   (prefetch_idle),
    .dispatch_valid  (dispatch_valid),
    .dispatch        (dispatch),
    .dispatch_slice  (dispatch_slice),
    .dispatch_engine (dispatch_engine)
  );

  // invalidation control
  walker_invalidation u_invalidation (
    .clk             (clk),
    .reset_n         (reset_n),
    .command_pending (command_pending),
    .command_kind    (command_kind),
    .command_index   (command_index),
    .command_vpn     (command_vpn),
    .take            (take),
    .inv_valid       (inv_valid),
    .inv_kind        (inv_kind),
    .inv_index       (inv_index),
    .inv_set         (inv_set),
    .inv_ack         (inv_ack),
    .active          (inv_active),
    .taken_held      (inv_taken),
    .done_held       (inv_done)
  );

  // gap cache
  always_comb begin
    insert_has_previous = 1'b0;
    insert_previous_limit = '0;
    insert_has_next = 1'b0;
    insert_next_base = '0;
    for (int e = 0; e < ENGINES; e++) begin
      if (gap_grant[e]) begin
        insert_has_previous = insert_has_previous | gap_has_previous[e];
        insert_previous_limit = insert_previous_limit | gap_previous_limit[e];
        insert_has_next = insert_has_next | gap_has_next[e];
        insert_next_base = insert_next_base | gap_next_base[e];
      end
    end
  end

  round_robin_arbiter #(
    .WIDTH (ENGINES)
  ) u_gap_arbiter (
    .clk     (clk),
    .reset_n (reset_n),
    .request (gap_request),
    .advance (1'b1),
    .grant   (gap_grant)
  );

  walker_gap_cache u_gap_cache (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .lookup_vpn        (dispatch.vpn),
    .lookup_hit        (dispatch_gap_hit),
    .insert            (gap_grant != '0),
    .insert_has_previous   (insert_has_previous),
    .insert_previous_limit (insert_previous_limit),
    .insert_has_next   (insert_has_next),
    .insert_next_base  (insert_next_base),
    .clear             (take && command_kind != INV_PAGE)
  );

  // a gap found before the clear must not send a new lookup to the walk
  assign start_gap_hit = dispatch_gap_hit && !(take && command_kind != INV_PAGE);

  // walk cache
  always_comb begin
    insert_walk = walk_insert != '0;
    insert_level = '0;
    insert_vpn = '0;
    insert_table = '0;
    for (int e = 0; e < ENGINES; e++) begin
      if (walk_insert[e]) begin
        insert_level = insert_level | walk_insert_level[e];
        insert_vpn = insert_vpn | engine_vpn[e];
        insert_table = insert_table | walk_insert_table[e];
      end
    end
  end

  walker_walk_cache u_walk_cache (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .request         (walk_request),
    .request_vpn     (engine_vpn),
    .grant           (walk_grant),
    .response_valid  (walk_response_valid),
    .response_engine (walk_response_engine),
    .response_hit    (walk_response_hit),
    .response_level  (walk_response_level),
    .response_table  (walk_response_table),
    .insert          (insert_walk),
    .insert_level    (insert_level),
    .insert_tag      (insert_vpn[VPN_BITS-1:9]),
    .insert_table    (insert_table),
    .clear_all       (take && command_kind == INV_ALL),
    .clear_page      (take && command_kind == INV_PAGE),
    .clear_level0_index       (command_vpn[35:27]),
    .flush           (engine_restart)
  );

  // lookup engines
  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    // each engine compares against its own copy of the operands, which shortens the launch cycle
    // the copy lags by one cycle, which is safe because the operands are written before the command
    // and refused while it is busy
    always_ff @(posedge clk) begin
      engine_command_index[e] <= command_index;
      engine_command_level0[e] <= command_vpn[35:27];
    end

    walker_lookup_engine u_engine (
      .clk                 (clk),
      .reset_n             (reset_n),
      .scan_en             (scan_en),
      .start               (dispatch_valid && dispatch.kind == MISS_DEMAND && dispatch_engine[e]),
      .start_vpn           (dispatch.vpn),
      .start_stream        (dispatch.stream),
      .start_slice         (dispatch_slice),
      .start_gap_hit       (start_gap_hit),
      .desc_base           (desc_base),
      .desc_count          (desc_count),
      .root                (root),
      .idle                (engine_idle[e]),
      .inv_take            (take),
      .inv_kind            (command_kind),
      .inv_index           (engine_command_index[e]),
      .inv_level0_index             (engine_command_level0[e]),
      .restart             (engine_restart[e]),
      .read_request        (read_request[e]),
      .read_address        (read_address[e]),
      .read_grant          (read_grant[e]),
      .beat_valid          (beat_valid[e]),
      .beat_data           (beat_data),
      .beat_error          (beat_error),
      .gap_request         (gap_request[e]),
      .gap_grant           (gap_grant[e]),
      .gap_has_previous        (gap_has_previous[e]),
      .gap_previous_limit      (gap_previous_limit[e]),
      .gap_has_next        (gap_has_next[e]),
      .gap_next_base       (gap_next_base[e]),
      .walk_request        (walk_request[e]),
      .walk_grant          (walk_grant[e]),
      .walk_response_valid (walk_response_valid && walk_response_engine[e]),
      .walk_response_hit   (walk_response_hit),
      .walk_response_level (walk_response_level),
      .walk_response_table (walk_response_table),
      .walk_insert         (walk_insert[e]),
      .walk_insert_level   (walk_insert_level[e]),
      .walk_insert_table   (walk_insert_table[e]),
      .fill_request        (fill_request[e]),
      .fill_slice          (fill_slice[e]),
      .fill                (fill[e]),
      .fill_cause          (fill_cause[e]),
      .fill_grant          (fill_grant[e]),
      .vpn                 (engine_vpn[e])
    );
  end

  walker_prefetch_engine u_prefetch_engine (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .start        (dispatch_valid && dispatch.kind == MISS_PREFETCH),
    .start_stream (dispatch.stream),
    .start_index  (dispatch.index),
    .start_slice  (dispatch_slice),
    .desc_base    (desc_base),
    .desc_count   (desc_count),
    .idle         (prefetch_idle),
    .read_request (read_request[PREFETCH_ID]),
    .read_address (read_address[PREFETCH_ID]),
    .read_grant   (read_grant[PREFETCH_ID]),
    .beat_valid   (beat_valid[PREFETCH_ID]),
    .beat_data    (beat_data),
    .beat_error   (beat_error),
    .fill_request (fill_request[PREFETCH_ID]),
    .fill_slice   (fill_slice[PREFETCH_ID]),
    .fill         (fill[PREFETCH_ID]),
    .fill_grant   (fill_grant[PREFETCH_ID])
  );

  // memory port
  walker_read_master u_read_master (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .request         (read_request),
    .request_address (read_address),
    .grant           (read_grant),
    .discard         (engine_restart),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_error      (beat_error),
    .error_event     (read_error),
    .error_address   (error_record[ERROR_RECORD_BITS-1 -: PA_BITS]),
    .error_response  (error_record[MEM_ID_BITS +: 2]),
    .error_id        (error_record[MEM_ID_BITS-1:0]),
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
    .mem_rlast       (mem_rlast)
  );

  walker_event_hold #(
    .WIDTH (ERROR_RECORD_BITS)
  ) u_error_hold (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .event_in   (read_error),
    .payload_in (error_record),
    .held       (error_event),
    .payload    ({error_address, error_response, error_id})
  );

  // fill buses
  walker_fill_arbiter #(
    .SIDE (1'b0)
  ) u_west_fill (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .request       (fill_request),
    .request_slice (fill_slice),
    .request_fill  (fill),
    .grant         (west_grant),
    .fill_valid    (fill_valid[3:0]),
    .fill          (fill_west)
  );

  walker_fill_arbiter #(
    .SIDE (1'b1)
  ) u_east_fill (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .request       (fill_request),
    .request_slice (fill_slice),
    .request_fill  (fill),
    .grant         (east_grant),
    .fill_valid    (fill_valid[7:4]),
    .fill          (fill_east)
  );

  assign fill_grant = west_grant | east_grant;

  // first demand fault of the cycle
  always_comb begin
    demand_fault = 1'b0;
    fault_record = '0;
    for (int e = ENGINES - 1; e >= 0; e--) begin
      if (fill_grant[e] && fill[e].fault) begin
        demand_fault = 1'b1;
        fault_record = {engine_vpn[e], fill_slice[e], fill[e].stream, fill_cause[e]};
      end
    end
  end

  walker_event_hold #(
    .WIDTH (FAULT_RECORD_BITS)
  ) u_fault_hold (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .event_in   (demand_fault),
    .payload_in (fault_record),
    .held       (fault_event),
    .payload    (fault_held_record)
  );

  assign {fault_vpn, fault_slice, fault_stream, fault_cause} = fault_held_record;

  // static control
  always_ff @(posedge clk) begin
    ctl_prefetch <= prefetch_enable;
  end

endmodule
