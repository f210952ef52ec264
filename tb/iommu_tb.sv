`timescale 1ns / 1ps

module iommu_tb;
  import iommu_ref_pkg::*;

  localparam bit [11:0] CONTROL = 12'h000;
  localparam bit [11:0] STATUS = 12'h004;
  localparam bit [11:0] DESC_BASE_LO = 12'h008;
  localparam bit [11:0] DESC_BASE_HI = 12'h00C;
  localparam bit [11:0] DESC_COUNT = 12'h010;
  localparam bit [11:0] ROOT_LO = 12'h014;
  localparam bit [11:0] ROOT_HI = 12'h018;
  localparam bit [11:0] INV_CMD = 12'h020;
  localparam bit [11:0] INV_INDEX = 12'h024;
  localparam bit [11:0] INV_PAGE_LO = 12'h028;
  localparam bit [11:0] INV_PAGE_HI = 12'h02C;
  localparam bit [11:0] FAULT_PAGE_LO = 12'h030;
  localparam bit [11:0] FAULT_PAGE_HI = 12'h034;
  localparam bit [11:0] FAULT_SOURCE = 12'h038;
  localparam bit [11:0] MEM_ERROR_LO = 12'h040;
  localparam bit [11:0] MEM_ERROR_HI = 12'h044;

  localparam bit [1:0] OKAY = 2'b00;
  localparam bit [1:0] SLVERR = 2'b10;
  localparam bit [1:0] DECERR = 2'b11;

  localparam bit [31:0] ENABLE = 32'h1;
  localparam bit [31:0] IRQ_ENABLE = 32'h2;
  localparam bit [31:0] PREFETCH_ENABLE = 32'h4;

  localparam bit [31:0] INV_BUSY = 32'h1;
  localparam bit [31:0] INV_DONE = 32'h2;
  localparam bit [31:0] INV_ABORTED = 32'h4;
  localparam bit [31:0] FAULT = 32'h8;
  localparam bit [31:0] MEM_ERROR = 32'h10;

  // edges from a reset port to the last register behind it: three
  // synchronizer stages, then the spine and slice registers in the core
  localparam int CORE_RESET_LAG = 5;
  localparam int CFG_RESET_LAG = 3;

  // minimum reset lengths, in cycles of each reset's own clock
  localparam int CORE_RESET_MIN = 8;
  localparam int CFG_RESET_MIN = 4;

  localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;

  // dut ports

  logic         clk;
  logic         rst_n;
  logic         cfg_clk;
  logic         cfg_rst_n;
  logic         test_mode;
  logic         scan_en;
  logic [35:0]  scan_in;
  logic [35:0]  scan_out;

  logic [7:0]   req_valid;
  logic [31:0]  req_ready;
  logic [383:0] req_vaddr;
  logic [63:0]  req_len;
  logic [7:0]   req_write;
  logic [15:0]  req_stream;

  logic [7:0]   out_valid;
  logic [7:0]   out_ready;
  logic [351:0] out_paddr;
  logic [63:0]  out_len;
  logic [7:0]   out_write;
  logic [15:0]  out_stream;
  logic [7:0]   out_fault;

  logic         mem_arvalid;
  logic         mem_arready;
  logic [43:0]  mem_araddr;
  logic [3:0]   mem_arid;
  logic [7:0]   mem_arlen;
  logic [2:0]   mem_arsize;
  logic [1:0]   mem_arburst;
  logic         mem_rvalid;
  logic         mem_rready;
  logic [127:0] mem_rdata;
  logic [3:0]   mem_rid;
  logic [1:0]   mem_rresp;
  logic         mem_rlast;

  logic         cfg_awvalid;
  logic         cfg_awready;
  logic [11:0]  cfg_awaddr;
  logic         cfg_wvalid;
  logic         cfg_wready;
  logic [31:0]  cfg_wdata;
  logic [3:0]   cfg_wstrb;
  logic         cfg_bvalid;
  logic         cfg_bready;
  logic [1:0]   cfg_bresp;
  logic         cfg_arvalid;
  logic         cfg_arready;
  logic [11:0]  cfg_araddr;
  logic         cfg_rvalid;
  logic         cfg_rready;
  logic [31:0]  cfg_rdata;
  logic [1:0]   cfg_rresp;
  logic         cfg_irq;

  iommu_top dut (.*);

  // run state

  string            test_name;
  int unsigned      seed;
  int               failures;
  longint           edge_count;
  bit               checking;
  ref_model         model_now;
  ref_model         model_old;
  stream_scoreboard board;

  logic [63:0]      start_probe;

  initial begin
    failures = 0;
    edge_count = 0;
    checking = 1'b0;
    seed = 1;
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    model_now = new();
    model_old = null;
    board = new();
  end

  function automatic void fail(string message);
    failures++;
    $display("ERROR edge %0d (%0t): %s", edge_count, $time, message);
  endfunction

  function automatic int unsigned random_range(int unsigned low, int unsigned high);
      if (high <= low)
      return low;
    return low + $urandom_range(high - low);
  endfunction

  // clocks

  real period_ns;

  initial begin : clock_source
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    cfg_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk)
    edge_count <= edge_count + 1;

  assign test_mode = 1'b0;
  assign scan_en = 1'b0;
  assign scan_in = '0;

  // reset tracking

  longint core_low_edge;
  longint core_high_edge;
  longint cfg_low_edge;
  longint cfg_high_edge;
  longint ready_return_edge;
  longint first_accept_after_reset;

  initial begin
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    core_low_edge = 0;
    core_high_edge = NEVER;
    cfg_low_edge = 0;
    cfg_high_edge = NEVER;
    ready_return_edge = NEVER;
    first_accept_after_reset = NEVER;
  end

  // the bench samples and drives on the falling edge, so every value it sees
  // is the one that the next rising edge takes; edge_count is that edge
  task automatic track_resets();
    if (rst_n === 1'b0 && core_high_edge != NEVER) begin
      core_low_edge = edge_count;
      core_high_edge = NEVER;
      ready_return_edge = NEVER;
      first_accept_after_reset = NEVER;
    end else if (rst_n === 1'b1 && core_high_edge == NEVER)
      core_high_edge = edge_count;
    else if (core_high_edge != NEVER && ready_return_edge == NEVER && edge_count > core_high_edge + CORE_RESET_LAG &&
             req_ready !== '0 && !$isunknown(req_ready))
      ready_return_edge = edge_count;
    if (cfg_clk === 1'b0) begin
      if (cfg_rst_n === 1'b0 && cfg_high_edge != NEVER) begin
        cfg_low_edge = edge_count;
        cfg_high_edge = NEVER;
      end else if (cfg_rst_n === 1'b1 && cfg_high_edge == NEVER)
        cfg_high_edge = edge_count;
    end
  endtask

  // edge 1 is core_high_edge, so the logic is out of reset from edge 6 and
  // the ports can transfer from edge 7
  function automatic bit core_reset_near(longint at_edge);
    return at_edge >= core_low_edge && (core_high_edge == NEVER || at_edge <= core_high_edge + CORE_RESET_LAG);
  endfunction

  function automatic bit core_in_reset_window(longint at_edge);
    return at_edge >= core_low_edge + CORE_RESET_LAG + 1 &&
         (core_high_edge == NEVER || at_edge <= core_high_edge + CORE_RESET_LAG);
  endfunction

  // cfg edges fall on every other clk edge, so the window is counted in clk edges
  function automatic bit cfg_in_reset_window(longint at_edge);
    return at_edge >= cfg_low_edge + 2 * (CFG_RESET_LAG + 1) &&
         (cfg_high_edge == NEVER || at_edge <= cfg_high_edge + 2 * CFG_RESET_LAG);
  endfunction

  task automatic check_reset_outputs();
    if (core_in_reset_window(edge_count)) begin
      if (req_ready !== '0)
        fail($sformatf("req_ready 0x%0h while the core is in reset", req_ready));
      if (mem_arvalid !== 1'b0)
        fail("mem_arvalid high while the core is in reset");
      if (mem_rready !== 1'b0)
        fail("mem_rready high while the core is in reset");
      if (out_valid !== '0)
        fail($sformatf("out_valid 0x%0h while the core is in reset", out_valid));
    end
    if (core_high_edge != NEVER && edge_count == core_high_edge + CORE_RESET_LAG + 1 && req_ready !== '1)
      fail($sformatf("req_ready 0x%0h at edge 7 after the core reset, expected every bit high", req_ready));
    if (cfg_clk === 1'b0 && cfg_in_reset_window(edge_count)) begin
      if (cfg_awready !== 1'b0 || cfg_wready !== 1'b0 || cfg_arready !== 1'b0)
        fail("configuration port ready high while the configuration domain is in reset");
      if (cfg_bvalid !== 1'b0 || cfg_rvalid !== 1'b0)
        fail("configuration response valid while the configuration domain is in reset");
    end
  endtask

  // dma requesters

  request_t   request_queue[8][4][$];
  bit         driving[8];
  int         driven_stream[8];
  bit         accepted_now[8];
  int         round_robin[8];
  int         idle_pct;
  int         out_ready_pct[8];
  bit         out_hold[8];
  bit         serial_stream[8][4];
  longint     out_ready_low_edge[8];
  longint     request_timeout;
  longint     enable_edge;

  initial begin
    idle_pct = 0;
    request_timeout = 20000;
    enable_edge = 0;
    for (int s = 0; s < 8; s++) begin
      driving[s] = 1'b0;
      driven_stream[s] = 0;
      accepted_now[s] = 1'b0;
      round_robin[s] = 0;
      out_ready_pct[s] = 100;
      out_hold[s] = 1'b0;
      out_ready_low_edge[s] = 0;
      for (int k = 0; k < 4; k++)
        serial_stream[s][k] = 1'b0;
    end
    req_valid = '0;
    req_vaddr = '0;
    req_len = '0;
    req_write = '0;
    req_stream = '0;
    out_ready = '0;
  end

  function automatic void push(int slice, int stream, bit [47:0] vaddr, bit [7:0] len = 8'd0, bit write = 1'b0,
                               bit measure = 1'b0, bit wait_enable = 1'b0);
    request_t request;
    request.vaddr = vaddr;
    request.len = len;
    request.write = write;
    request.measure_latency = measure;
    request.wait_enable = wait_enable;
    request_queue[slice][stream].push_back(request);
  endfunction

  function automatic int queued_requests();
    int total;
    total = 0;
    for (int s = 0; s < 8; s++)
      for (int k = 0; k < 4; k++)
        total += request_queue[s][k].size();
    return total;
  endfunction

  // a serial stream offers its next request only once the last has left
  function automatic bit offerable(int slice, int stream);
    if (request_queue[slice][stream].size() == 0)
      return 1'b0;
    return !serial_stream[slice][stream] || board.pending[slice][stream].size() == 0;
  endfunction

  // a stream whose ready has just fallen is passed over in the same cycle, as
  // a requester that looks at req_ready before it offers would do
  task automatic drive_requests();
    for (int s = 0; s < 8; s++) begin
      int chosen;
      if (accepted_now[s]) begin
        void'(request_queue[s][driven_stream[s]].pop_front());
        accepted_now[s] = 1'b0;
      end
      chosen = -1;
      for (int i = 1; i <= 4; i++) begin
        int k;
        k = (round_robin[s] + i) % 4;
        if (chosen < 0 && offerable(s, k) && req_ready[4 * s + k] === 1'b1)
          chosen = k;
      end
      if (chosen < 0 && $urandom_range(3) == 0)
        for (int i = 1; i <= 4; i++) begin
          int k;
          k = (round_robin[s] + i) % 4;
          if (chosen < 0 && offerable(s, k))
            chosen = k;
        end
      if (chosen >= 0 && idle_pct != 0 && $urandom_range(99) < idle_pct)
        chosen = -1;
      if (chosen >= 0) begin
        request_t request;
        request = request_queue[s][chosen][0];
        round_robin[s] = chosen;
        driven_stream[s] = chosen;
        driving[s] = 1'b1;
        req_valid[s] = 1'b1;
        req_vaddr[48 * s +: 48] = request.vaddr;
        req_len[8 * s +: 8] = request.len;
        req_write[s] = request.write;
        req_stream[2 * s +: 2] = 2'(chosen);
      end else begin
        driving[s] = 1'b0;
        req_valid[s] = 1'b0;
        req_vaddr[48 * s +: 48] = {$urandom, $urandom};
        req_len[8 * s +: 8] = 8'($urandom);
        req_write[s] = 1'($urandom);
        req_stream[2 * s +: 2] = 2'($urandom);
      end
      if (out_hold[s])
        out_ready[s] = 1'b0;
      else
        out_ready[s] = $urandom_range(99) < out_ready_pct[s];
    end
  endtask

  // invalidation windows

  int     mutation_id;
  bit     window_open;
  longint window_end;
  bit     measure_invalidation;
  longint new_edges[8][$];
  int     invalidation_figure;
  int     invalidation_count;

  initial begin
    mutation_id = 0;
    window_open = 1'b0;
    window_end = NEVER;
    measure_invalidation = 1'b0;
    invalidation_figure = -1;
    invalidation_count = 0;
  end

  function automatic void begin_mutation();
    model_old = model_now.copy();
    mutation_id++;
    window_open = 1'b1;
    window_end = NEVER;
  endfunction

  // requests already accepted may be translated on either side of the change
  function automatic void apply_mutation();
    for (int s = 0; s < 8; s++)
      for (int k = 0; k < 4; k++)
        for (int i = 0; i < board.pending[s][k].size(); i++) begin
          if (!board.pending[s][k][i].has_old) begin
            board.pending[s][k][i].old_result = board.pending[s][k][i].now_result;
            board.pending[s][k][i].has_old = 1'b1;
            board.pending[s][k][i].mutation = mutation_id;
          end
          board.pending[s][k][i].now_result = model_now.translate(board.pending[s][k][i].request.vaddr,
                                                                  board.pending[s][k][i].request.len,
                                                                  board.pending[s][k][i].request.write, s);
        end
  endfunction

  // acceptance and output monitors

  int     latency_figure;
  int     latency_count;
  longint accepted_count[8];
  longint output_count[8];
  longint stream_accepted[8][4];
  bit     out_was_stalled[8];
  logic [43:0] stalled_paddr[8];
  logic [7:0]  stalled_len[8];
  logic        stalled_write[8];
  logic [1:0]  stalled_stream[8];
  logic        stalled_fault[8];
  longint valid_since[8];
  longint flush_edge;

  initial begin
    latency_figure = -1;
    latency_count = 0;
    flush_edge = NEVER;
    for (int s = 0; s < 8; s++) begin
      accepted_count[s] = 0;
      output_count[s] = 0;
      out_was_stalled[s] = 1'b0;
      valid_since[s] = NEVER;
      for (int k = 0; k < 4; k++)
        stream_accepted[s][k] = 0;
    end
  end

  task automatic monitor_slices();
    if (rst_n === 1'b0 && flush_edge == NEVER)
      flush_edge = edge_count + CORE_RESET_LAG + 1;
    if (edge_count == flush_edge) begin
      board.flush();
      flush_edge = NEVER;
    end

    for (int s = 0; s < 8; s++) begin
      int k;
      k = int'(req_stream[2 * s +: 2]);
      if (checking && req_valid[s] === 1'b1 && req_ready[4 * s + k] === 1'b1) begin
        expected_t entry;
        if (!driving[s] || driven_stream[s] != k)
          fail("requester state lost");
        entry.request = request_queue[s][k][0];
        entry.accept_edge = edge_count;
        entry.now_result = model_now.translate(entry.request.vaddr, entry.request.len, entry.request.write, s);
        entry.has_old = window_open && edge_count < window_end;
        entry.mutation = mutation_id;

        // the old result is kept past the window too, so the delay measurement
        // can tell a request served under the new state
        if (entry.has_old || (measure_invalidation && model_old != null))
          entry.old_result = model_old.translate(entry.request.vaddr, entry.request.len, entry.request.write, s);
        else
          entry.old_result = entry.now_result;
        entry.deadline = entry.request.wait_enable ? NEVER : edge_count + request_timeout;
        board.push(s, k, entry);
        if (first_accept_after_reset == NEVER && core_high_edge != NEVER && edge_count > core_high_edge + CORE_RESET_LAG)
          first_accept_after_reset = edge_count;
        accepted_now[s] = 1'b1;
        accepted_count[s]++;
        stream_accepted[s][k]++;
      end

      if (out_ready[s] !== 1'b1)
        out_ready_low_edge[s] = edge_count;

      if (checking && out_was_stalled[s] && !core_reset_near(edge_count)) begin
        if (out_valid[s] !== 1'b1)
          fail($sformatf("slice %0d dropped out_valid without out_ready", s));
        else if (out_paddr[44 * s +: 44] !== stalled_paddr[s] || out_len[8 * s +: 8] !== stalled_len[s] ||
                 out_write[s] !== stalled_write[s] || out_stream[2 * s +: 2] !== stalled_stream[s] ||
                 out_fault[s] !== stalled_fault[s])
          fail($sformatf("slice %0d changed out_* while stalled", s));
      end
      out_was_stalled[s] = checking && out_valid[s] === 1'b1 && out_ready[s] !== 1'b1 && !core_reset_near(edge_count);
      if (out_valid[s] !== 1'b1)
        valid_since[s] = NEVER;
      else if (valid_since[s] == NEVER)
        valid_since[s] = edge_count;
      stalled_paddr[s] = out_paddr[44 * s +: 44];
      stalled_len[s] = out_len[8 * s +: 8];
      stalled_write[s] = out_write[s];
      stalled_stream[s] = out_stream[2 * s +: 2];
      stalled_fault[s] = out_fault[s];

      if (out_valid[s] === 1'b1 && out_ready[s] === 1'b1)
        valid_since[s] = NEVER;

      if (checking && out_valid[s] === 1'b1 && out_ready[s] === 1'b1) begin
        expected_t head;
        int        state;
        string     message;
        if ($isunknown({out_paddr[44 * s +: 44], out_len[8 * s +: 8], out_write[s], out_stream[2 * s +: 2], out_fault[s]}))
          fail($sformatf("slice %0d output has unknown bits", s));
        message = board.check(s, int'(out_stream[2 * s +: 2]), out_len[8 * s +: 8], out_write[s], out_fault[s],
                              out_paddr[44 * s +: 44], edge_count, head, state);
        output_count[s]++;
        if (message != "")
          fail($sformatf("slice %0d stream %0d: %s", s, out_stream[2 * s +: 2], message));
        else begin
          if (head.request.wait_enable && edge_count < enable_edge)
            fail($sformatf("slice %0d: a miss accepted at edge %0d was served while ENABLE was 0", s, head.accept_edge));
          // the output is taken one edge after out_valid rises
          if (head.request.measure_latency && out_ready_low_edge[s] < head.accept_edge - 8) begin
            int latency;
            latency = int'(edge_count - head.accept_edge) - 1;
            latency_count++;
            if (latency > latency_figure)
              latency_figure = latency;
            if (latency != 4)
              fail($sformatf("slice %0d: hit accepted at edge %0d reached out_valid after %0d cycles", s,
                             head.accept_edge, latency));
          end
          if (measure_invalidation && state == 0 && head.mutation == mutation_id &&
              !same_result(head.now_result, head.old_result))
            new_edges[s].push_back(head.accept_edge);
        end
      end
    end
  endtask

  // memory model

  typedef struct {
    bit [43:0]  addr;
    bit [3:0]   id;
    longint     due;
    bit [127:0] data;
    bit [1:0]   resp;
    bit         last;
  } read_t;

  read_t  read_queue[16][$];
  int     latency_min;
  int     latency_max;
  int     ar_stall_pct;
  int     r_stall_pct;
  bit     ar_block;
  bit     r_block;
  longint ar_count;
  longint ar_count_by_id[16];
  longint prefetch_reads;
  bit     ar_was_waiting;
  bit     r_taken;
  logic [43:0] waiting_addr;
  logic [3:0]  waiting_id;
  bit     error_seen;
  bit [43:0] first_error_addr;
  bit [1:0]  first_error_resp;
  bit [3:0]  first_error_id;
  longint read_bound_count;
  int     beat_reads[bit [39:0]];
  int     prefetch_reads_of[int];
  bit     hold_read;
  bit [39:0] hold_beat;
  longint hold_taken_edge;

  initial begin
    latency_min = 2;
    latency_max = 20;
    ar_stall_pct = 0;
    r_stall_pct = 0;
    ar_block = 1'b0;
    r_block = 1'b0;
    ar_count = 0;
    prefetch_reads = 0;
    ar_was_waiting = 1'b0;
    r_taken = 1'b0;
    error_seen = 1'b0;
    first_error_addr = '0;
    first_error_resp = '0;
    first_error_id = '0;
    read_bound_count = 0;
    hold_read = 1'b0;
    hold_beat = '0;
    hold_taken_edge = NEVER;
    for (int i = 0; i < 16; i++)
      ar_count_by_id[i] = 0;
    mem_arready = 1'b0;
    mem_rvalid = 1'b0;
    mem_rdata = '0;
    mem_rid = '0;
    mem_rresp = '0;
    mem_rlast = 1'b0;
  end

  function automatic void check_read(bit [43:0] addr, bit [3:0] id);
    longint index;
    longint bound;
    if (addr < model_now.desc_base)
      return;
    index = longint'(addr - model_now.desc_base) / 16;
    if (index > 4096)
      return;
    bound = read_bound_count;
    if (model_now.desc_count > bound)
      bound = model_now.desc_count;
    if (bound > 4096)
      bound = 4096;
    if (index >= bound)
      fail($sformatf("read of descriptor %0d (ID %0d) with DESC_COUNT %0d", index, id, bound));
    if (id == 4 && index == 0)
      fail("prefetch read of descriptor 0, so an index + 1 wrapped");
  endfunction

  // the interconnect is reset by the rst_n pin itself, so it ignores
  // mem_arvalid in the five cycles before the walker enters reset
  task automatic serve_memory();
    if (rst_n !== 1'b1) begin
      for (int i = 0; i < 16; i++)
        read_queue[i].delete();
      mem_arready = 1'b0;
      mem_rvalid = 1'b0;
      r_taken = 1'b0;
      ar_was_waiting = 1'b0;
    end else begin

      // address channel
      if (ar_was_waiting && (mem_arvalid !== 1'b1 || mem_araddr !== waiting_addr || mem_arid !== waiting_id))
        fail("mem_arvalid, mem_araddr or mem_arid changed before the handshake");
      mem_arready = !ar_block && $urandom_range(99) >= ar_stall_pct;
      ar_was_waiting = mem_arvalid === 1'b1 && mem_arready !== 1'b1;
      waiting_addr = mem_araddr;
      waiting_id = mem_arid;
      if (mem_arvalid === 1'b1 && mem_arready === 1'b1) begin
        read_t  read;
        longint due;
        if ($isunknown({mem_araddr, mem_arid, mem_arlen, mem_arsize, mem_arburst}))
          fail("unknown bits on the read address channel");
        if (mem_arlen !== 8'd0 || mem_arsize !== 3'd4 || mem_arburst !== 2'd1)
          fail($sformatf("read with arlen %0d arsize %0d arburst %0d", mem_arlen, mem_arsize, mem_arburst));
        if (mem_arid > 4'd4)
          fail($sformatf("read with ID %0d", mem_arid));
        check_read(mem_araddr, mem_arid);
        ar_count++;
        ar_count_by_id[mem_arid]++;
        if (beat_reads.exists(mem_araddr[43:4]))
          beat_reads[mem_araddr[43:4]]++;
        else
          beat_reads[mem_araddr[43:4]] = 1;
        if (mem_arid == 4'd4) begin
          int index;
          prefetch_reads++;
          index = int'((mem_araddr - model_now.desc_base) >> 4);
          if (prefetch_reads_of.exists(index))
            prefetch_reads_of[index]++;
          else
            prefetch_reads_of[index] = 1;
        end
        read.addr = mem_araddr;
        read.id = mem_arid;
        read.data = model_now.image.read_beat(mem_araddr);
        read.resp = OKAY;
        if (model_now.image.error_resp.exists(mem_araddr[43:4]))
          read.resp = model_now.image.error_resp[mem_araddr[43:4]];
        read.last = !model_now.image.no_last.exists(mem_araddr[43:4]);

        // data with an error response has no meaning, so it is returned as a
        // descriptor over every page, which shows if it is ever installed
        if (read.resp != OKAY || !read.last)
          read.data = {18'h0, 2'b11, 36'(mem_araddr), 36'hF_FFFF_FFFF, 36'h0};
        due = edge_count + random_range(latency_min, latency_max);
        if (read_queue[mem_arid].size() != 0 && read_queue[mem_arid][$].due > due)
          due = read_queue[mem_arid][$].due;
        read.due = due;
        read_queue[mem_arid].push_back(read);
      end

      // data channel, in order within an ID and in any order across IDs
      if (r_taken) begin
        mem_rvalid = 1'b0;
        r_taken = 1'b0;
      end
      if (!mem_rvalid) begin
        int candidates[$];
        for (int i = 0; i < 16; i++)
          if (read_queue[i].size() != 0 && read_queue[i][0].due <= edge_count &&
              !(hold_read && read_queue[i][0].addr[43:4] == hold_beat))
            candidates.push_back(i);
        if (candidates.size() != 0 && !r_block && $urandom_range(99) >= r_stall_pct) begin
          int id;
          id = candidates[$urandom_range(candidates.size() - 1)];
          mem_rvalid = 1'b1;
          mem_rid = 4'(id);
          mem_rdata = read_queue[id][0].data;
          mem_rresp = read_queue[id][0].resp;
          mem_rlast = read_queue[id][0].last;
        end else begin
          mem_rid = 4'($urandom);
          mem_rdata = {$urandom, $urandom, $urandom, $urandom};
          mem_rresp = 2'($urandom);
          mem_rlast = 1'($urandom);
        end
      end
      if (mem_rvalid && mem_rready === 1'b1) begin
        read_t read;
        read = read_queue[mem_rid].pop_front();
        r_taken = 1'b1;
        if (read.addr[43:4] == hold_beat && hold_taken_edge == NEVER)
          hold_taken_edge = edge_count;
        if ((read.resp != OKAY || !read.last) && !error_seen) begin
          error_seen = 1'b1;
          first_error_addr = read.addr;
          first_error_resp = read.resp;
          first_error_id = read.id;
        end
      end
    end
  endtask

  always @(negedge clk) begin
    track_resets();
    check_reset_outputs();
    drive_requests();
    monitor_slices();
    serve_memory();
  end

  function automatic int reads_outstanding();
    int total;
    total = 0;
    for (int i = 0; i < 16; i++)
      total += read_queue[i].size();
    return total;
  endfunction

  // watchdog on every outstanding request

  always @(posedge clk) begin
    if (checking && edge_count % 64 == 0)
      for (int s = 0; s < 8; s++)
        for (int k = 0; k < 4; k++)
          if (board.pending[s][k].size() != 0 && board.pending[s][k][0].deadline < edge_count) begin
            $display("note: reads outstanding by ID %0d %0d %0d %0d %0d, mem_arvalid %b, mem_rready %b",
                     read_queue[0].size(), read_queue[1].size(), read_queue[2].size(), read_queue[3].size(),
                     read_queue[4].size(), mem_arvalid, mem_rready);
            fail($sformatf("slice %0d stream %0d: request 0x%0h accepted at edge %0d has no output after %0d cycles",
                           s, k, board.pending[s][k][0].request.vaddr, board.pending[s][k][0].accept_edge,
                           edge_count - board.pending[s][k][0].accept_edge));
            board.pending[s][k][0].deadline = NEVER;
          end
  end

  // configuration master

  int  b_stall_pct;
  int  r_wait_pct;
  bit  b_was_waiting;
  bit  cfg_r_was_waiting;
  logic [1:0]  waiting_bresp;
  logic [31:0] waiting_rdata;
  logic [1:0]  waiting_rresp;
  longint irq_edge;
  longint command_edge;

  initial begin
    command_edge = -1;
    b_stall_pct = 30;
    r_wait_pct = 30;
    b_was_waiting = 1'b0;
    cfg_r_was_waiting = 1'b0;
    irq_edge = NEVER;
    cfg_awvalid = 1'b0;
    cfg_awaddr = '0;
    cfg_wvalid = 1'b0;
    cfg_wdata = '0;
    cfg_wstrb = '0;
    cfg_bready = 1'b0;
    cfg_arvalid = 1'b0;
    cfg_araddr = '0;
    cfg_rready = 1'b0;
  end

  // one transfer state machine for each direction, stepped on the falling
  // clk edge before every cfg_clk rise

  bit          write_pending;
  bit          write_active;
  bit          write_finishing;
  bit [11:0]   write_addr;
  bit [31:0]   write_data;
  bit [3:0]    write_strb;
  int          write_aw_delay;
  int          write_w_delay;
  bit [1:0]    write_resp;
  longint      write_result_edge;
  bit          write_aborted;
  bit          aw_done;
  bit          w_done;
  longint      aw_edge;
  longint      w_edge;
  int          write_cycle;
  bit          read_pending;
  bit          read_active;
  bit          read_finishing;
  bit [11:0]   read_addr;
  bit [31:0]   read_data;
  bit [1:0]    read_resp;
  longint      read_result_edge;
  bit          read_aborted;
  bit          ar_done;
  int          read_cycle;

  initial begin
    write_pending = 1'b0;
    write_active = 1'b0;
    write_finishing = 1'b0;
    read_pending = 1'b0;
    read_active = 1'b0;
    read_finishing = 1'b0;
  end

  task automatic step_write();
    if (write_finishing) begin
      cfg_bready = 1'b0;
      write_finishing = 1'b0;
      write_active = 1'b0;
      write_pending = 1'b0;
    end
    if (write_pending && !write_active) begin
      write_active = 1'b1;
      aw_done = 1'b0;
      w_done = 1'b0;
      aw_edge = 0;
      w_edge = 0;
      write_cycle = 0;
      write_aborted = 1'b0;
      write_resp = 2'bxx;
      write_result_edge = NEVER;
    end
    if (!write_active)
      return;
    if (cfg_bvalid === 1'b1 && !(aw_done && w_done))
      fail("write response before both handshakes");
    cfg_awvalid = !aw_done && write_cycle >= write_aw_delay;
    cfg_awaddr = write_addr;
    cfg_wvalid = !w_done && write_cycle >= write_w_delay;
    cfg_wdata = write_data;
    cfg_wstrb = write_strb;
    cfg_bready = aw_done && w_done && $urandom_range(99) >= b_stall_pct;
    if (cfg_awvalid && cfg_awready === 1'b1) begin
      aw_done = 1'b1;
      aw_edge = edge_count;
    end
    if (cfg_wvalid && cfg_wready === 1'b1) begin
      w_done = 1'b1;
      w_edge = edge_count;
    end
    if (cfg_bvalid === 1'b1 && cfg_bready) begin
      write_resp = cfg_bresp;
      write_result_edge = aw_edge > w_edge ? aw_edge : w_edge;
      write_finishing = 1'b1;
    end
    write_cycle++;
    if (write_cycle > 400 && !write_finishing) begin
      fail($sformatf("configuration write to 0x%03h not answered", write_addr));
      write_aborted = 1'b1;
      cfg_awvalid = 1'b0;
      cfg_wvalid = 1'b0;
      write_finishing = 1'b1;
    end
  endtask

  task automatic step_read();
    if (read_finishing) begin
      cfg_rready = 1'b0;
      read_finishing = 1'b0;
      read_active = 1'b0;
      read_pending = 1'b0;
    end
    if (read_pending && !read_active) begin
      read_active = 1'b1;
      ar_done = 1'b0;
      read_cycle = 0;
      read_aborted = 1'b0;
      read_data = 'x;
      read_resp = 2'bxx;
      read_result_edge = NEVER;
    end
    if (!read_active)
      return;
    if (cfg_rvalid === 1'b1 && !ar_done)
      fail("read data before the address handshake");
    cfg_arvalid = !ar_done;
    cfg_araddr = read_addr;
    cfg_rready = ar_done && $urandom_range(99) >= r_wait_pct;
    if (cfg_arvalid && cfg_arready === 1'b1) begin
      ar_done = 1'b1;
      read_result_edge = edge_count;
    end
    if (cfg_rvalid === 1'b1 && cfg_rready) begin
      read_data = cfg_rdata;
      read_resp = cfg_rresp;
      read_finishing = 1'b1;
    end
    read_cycle++;
    if (read_cycle > 400 && !read_finishing) begin
      fail($sformatf("configuration read of 0x%03h not answered", read_addr));
      read_aborted = 1'b1;
      cfg_arvalid = 1'b0;
      read_finishing = 1'b1;
    end
  endtask

  // the master is reset with cfg_rst_n, and a transfer it cuts is reported aborted
  always @(negedge clk) begin
    if (cfg_clk === 1'b0) begin
      if (cfg_irq === 1'b1 && irq_edge == NEVER) begin
        irq_edge = edge_count;

        // an output held since the write edge was translated under the old state
        for (int s = 0; s < 8; s++)
          if (checking && out_valid[s] === 1'b1 && valid_since[s] <= command_edge && !core_reset_near(edge_count))
            fail($sformatf("INV_DONE for the command written at edge %0d while slice %0d still holds an output valid since edge %0d",
                           command_edge, s, valid_since[s]));
      end
      if (cfg_rst_n !== 1'b1) begin
        cfg_awvalid = 1'b0;
        cfg_wvalid = 1'b0;
        cfg_bready = 1'b0;
        cfg_arvalid = 1'b0;
        cfg_rready = 1'b0;
        // a transfer asked for but not yet started is cut as well, or it
        // would start while the port is still in reset and land after it
        if (write_pending || write_active) begin
          write_aborted = 1'b1;
          write_active = 1'b0;
          write_finishing = 1'b0;
          write_pending = 1'b0;
        end
        if (read_pending || read_active) begin
          read_aborted = 1'b1;
          read_active = 1'b0;
          read_finishing = 1'b0;
          read_pending = 1'b0;
        end
        b_was_waiting = 1'b0;
        cfg_r_was_waiting = 1'b0;
      end else begin
        if (b_was_waiting && (cfg_bvalid !== 1'b1 || cfg_bresp !== waiting_bresp))
          fail("cfg_bvalid or cfg_bresp changed before cfg_bready");
        if (cfg_r_was_waiting && (cfg_rvalid !== 1'b1 || cfg_rdata !== waiting_rdata || cfg_rresp !== waiting_rresp))
          fail("cfg_rvalid, cfg_rdata or cfg_rresp changed before cfg_rready");
        step_write();
        step_read();
        b_was_waiting = cfg_bvalid === 1'b1 && cfg_bready !== 1'b1;
        cfg_r_was_waiting = cfg_rvalid === 1'b1 && cfg_rready !== 1'b1;
        waiting_bresp = cfg_bresp;
        waiting_rdata = cfg_rdata;
        waiting_rresp = cfg_rresp;
      end
    end
  end

  // configuration and memory image

  bit [31:0] control_value;
  int        command_index;
  int        stream_descriptor[8][4];
  bit [35:0] far_page_next;
  bit [35:0] gap_page_next[4096];

  initial begin
    control_value = 0;
    command_index = 0;
    far_page_next = 36'h0_2000_0000;
    for (int s = 0; s < 8; s++)
      for (int k = 0; k < 4; k++)
        stream_descriptor[s][k] = 0;
  end

  // class methods are compiled once, where module tasks would be copied into every caller
  class test_sequence;

    // a transfer cut by a configuration reset returns aborted = 1
    task cfg_write(input bit [11:0] addr, input bit [31:0] data, output bit [1:0] resp,
                   output longint write_edge, output bit aborted, input bit [3:0] strb = 4'hF,
                   input int aw_delay = -1, input int w_delay = -1);
      while (write_pending)
        @(posedge cfg_clk);
      write_addr = addr;
      write_data = data;
      write_strb = strb;
      write_aw_delay = aw_delay >= 0 ? aw_delay : ($urandom_range(3) == 0 ? $urandom_range(2) : 0);
      write_w_delay = w_delay >= 0 ? w_delay : ($urandom_range(3) == 0 ? $urandom_range(2) : 0);
      write_pending = 1'b1;
      wait (!write_pending);
      resp = write_resp;
      write_edge = write_result_edge;
      aborted = write_aborted;
    endtask

    task cfg_read(input bit [11:0] addr, output bit [31:0] data, output bit [1:0] resp,
                  output longint ar_edge, output bit aborted);
      while (read_pending)
        @(posedge cfg_clk);
      read_addr = addr;
      read_pending = 1'b1;
      wait (!read_pending);
      data = read_data;
      resp = read_resp;
      ar_edge = read_result_edge;
      aborted = read_aborted;
    endtask

    task write_register(bit [11:0] addr, bit [31:0] data, bit [1:0] expected = OKAY);
      bit [1:0] resp;
      longint   write_edge;
      bit       aborted;
      cfg_write(addr, data, resp, write_edge, aborted);
      if (!aborted && resp !== expected)
        fail($sformatf("write of 0x%0h to 0x%03h answered %0d, expected %0d", data, addr, resp, expected));
    endtask

    task read_register(bit [11:0] addr, output bit [31:0] data, input bit [1:0] expected = OKAY);
      bit [1:0] resp;
      longint   ar_edge;
      bit       aborted;
      cfg_read(addr, data, resp, ar_edge, aborted);
      if (!aborted && resp !== expected)
        fail($sformatf("read of 0x%03h answered %0d, expected %0d", addr, resp, expected));
    endtask

    task expect_register(bit [11:0] addr, bit [31:0] value, bit [31:0] mask = 32'hffff_ffff);
      bit [31:0] data;
      read_register(addr, data);
      if ((data & mask) !== (value & mask))
        fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)", addr, data, value, mask));
    endtask

    function void build_image(int count);
      model_now.desc_base = 44'h5_1234_5670;
      model_now.root = 44'h3_4560_0000;
      model_now.next_table = model_now.root + 44'h1000;
      model_now.desc_count = count;
      for (int i = 0; i < count; i++) begin
        bit [35:0] first;
        bit [35:0] length;
        bit [1:0]  rights;
        first = 36'h8_0000_0000 + 36'(i) * 36'h400;
        length = 36'h100 + 36'($urandom_range(255));
        rights = 2'b11;
        if (i % 11 == 10)
          rights = 2'b01;
        if (i % 13 == 12)
          rights = 2'b10;
        model_now.set_descriptor(i, first, first + length - 1, {4'($urandom), $urandom}, rights);
        gap_page_next[i] = first + 36'h300;
      end

      // a plausible range past the end, so a read beyond DESC_COUNT is visible
      if (count < 4096)
        model_now.write_raw_descriptor(count, {18'h0, 2'b11, 36'h0, 36'hF_FFFF_FFFF, 36'h0});
    endfunction

    function bit [47:0] range_vaddr(int index, int page, int byte_offset = 0);
      bit [35:0] vpn;
      vpn = model_now.base[index] + 36'(page);
      return {vpn, 12'(byte_offset)};
    endfunction

    function int range_pages(int index);
      return int'(model_now.limit[index] - model_now.base[index]) + 1;
    endfunction

    // gap pages sit above each descriptor's limit and share its level-0 entry
    function bit [35:0] new_gap_page(int index, bit mapped = 1'b1, bit [1:0] rights = 2'b11);
      bit [35:0] vpn;
      vpn = gap_page_next[index];
      gap_page_next[index] = gap_page_next[index] + 1;
      if (mapped)
        model_now.map_page(vpn, $urandom, rights);
      return vpn;
    endfunction

    // far pages lie below descriptor 0, each under a level-0 entry of its own group
    function bit [35:0] new_far_page(bit mapped = 1'b1, bit [1:0] rights = 2'b11);
      bit [35:0] vpn;
      vpn = far_page_next;
      far_page_next = far_page_next + 36'h1_0001;
      if (mapped)
        model_now.map_page(vpn, $urandom, rights);
      return vpn;
    endfunction

    task program_registers(bit [31:0] control);
      write_register(DESC_BASE_LO, model_now.desc_base[31:0]);
      write_register(DESC_BASE_HI, 32'(model_now.desc_base[43:32]));
      write_register(DESC_COUNT, model_now.desc_count);
      write_register(ROOT_LO, model_now.root[31:0]);
      write_register(ROOT_HI, 32'(model_now.root[43:32]));
      expect_register(DESC_BASE_LO, {model_now.desc_base[31:4], 4'h0});
      expect_register(DESC_BASE_HI, 32'(model_now.desc_base[43:32]));
      expect_register(DESC_COUNT, model_now.desc_count > 4096 ? 4096 : model_now.desc_count);
      expect_register(ROOT_LO, {model_now.root[31:12], 12'h0});
      expect_register(ROOT_HI, 32'(model_now.root[43:32]));
      set_control(control);
    endtask

    task set_control(bit [31:0] control);
      bit [1:0] resp;
      longint   write_edge;
      bit       aborted;
      if (control[0] && !control_value[0])
        enable_edge = NEVER;
      cfg_write(CONTROL, control, resp, write_edge, aborted);
      if (aborted || resp !== OKAY)
        fail("CONTROL write failed");
      if (control[0] && (!control_value[0] || enable_edge == NEVER))
        enable_edge = write_edge;
      control_value = control;
      expect_register(CONTROL, control, 32'h7);
    endtask

    task wait_edges(int count);
      repeat (count)
        @(posedge clk);
    endtask

    task wait_drain(int limit = 50000);
      longint start;
      start = edge_count;
      while ((board.outstanding() != 0 || queued_requests() != 0) && edge_count - start < limit)
        @(posedge clk);
      if (board.outstanding() != 0 || queued_requests() != 0)
        fail($sformatf("%0d accepted and %0d queued requests left after %0d cycles", board.outstanding(),
                       queued_requests(), limit));
      @(posedge clk);
    endtask

    // lengths in cycles of each reset's own clock, 0 leaving that reset alone;
    // the resets change a quarter period after a rising edge, so the bench's
    // falling-edge sampling sees each change before the edge that takes it
    task reset_pulse(int core_cycles, int cfg_cycles);
      @(posedge clk);
      #(period_ns / 4.0);
      if (core_cycles > 0)
        rst_n = 1'b0;
      if (cfg_cycles > 0) begin
        cfg_rst_n = 1'b0;
        control_value = 0;
        enable_edge = NEVER;
      end
      fork
        begin
          if (core_cycles > 0) begin
            repeat (core_cycles)
              @(posedge clk);
            #(period_ns / 4.0);
            rst_n = 1'b1;
          end
        end
        begin
          if (cfg_cycles > 0) begin
            repeat (2 * cfg_cycles)
              @(posedge clk);
            #(period_ns / 4.0);
            cfg_rst_n = 1'b1;
          end
        end
      join
    endtask

    task start_core(int core_cycles = 10, int cfg_cycles = 10);
      checking = 1'b0;
      reset_pulse(core_cycles, cfg_cycles);
      wait_edges(2 * CORE_RESET_LAG + 6);
      checking = 1'b1;
    endtask

    // invalidation

    task write_operand(bit [1:0] kind, bit [35:0] operand);
      if (kind == 2'd1) begin
        write_register(INV_INDEX, 32'(operand[11:0]));
        command_index = int'(operand[11:0]);
      end else if (kind == 2'd2) begin
        write_register(INV_PAGE_LO, operand[31:0]);
        write_register(INV_PAGE_HI, 32'(operand[35:32]));
      end
    endtask

    task issue_command(bit [1:0] kind, output longint write_edge, input bit measure = 1'b0,
                       input bit [1:0] expected = OKAY, input int delay = -1);
      bit [1:0] resp;
      bit       aborted;
      irq_edge = NEVER;
      command_edge = -1;
      if (measure) begin
        for (int s = 0; s < 8; s++)
          new_edges[s].delete();
        measure_invalidation = 1'b1;
      end
      cfg_write(INV_CMD, 32'(kind), resp, write_edge, aborted, 4'hF, delay, delay);
      if (aborted || resp !== expected)
        fail($sformatf("INV_CMD write of kind %0d answered %0d, expected %0d", kind, resp, expected));
      if (!aborted && resp === OKAY) begin
        command_edge = write_edge;
        invalidation_count++;
        model_now.clear_held(kind, command_index);
        if (window_open)
          window_end = write_edge + 3;
      end
    endtask

    task finish_invalidation(longint write_edge, int limit = 20000);
      bit [31:0] status;
      longint    start;
      start = edge_count;
      while (irq_edge == NEVER && edge_count - start < limit)
        @(posedge clk);
      if (irq_edge == NEVER) begin
        fail($sformatf("invalidation written at edge %0d never set INV_DONE", write_edge));
        measure_invalidation = 1'b0;
        return;
      end
      if (window_open) begin
        board.done_edge[mutation_id] = irq_edge;
        window_open = 1'b0;
      end
      read_register(STATUS, status);
      if ((status & (INV_BUSY | INV_DONE | INV_ABORTED)) !== INV_DONE)
        fail($sformatf("STATUS 0x%0h after the invalidation, expected INV_DONE alone", status));
      write_register(STATUS, INV_DONE);
      expect_register(STATUS, 0, INV_DONE);
      if (cfg_irq !== 1'b0)
        fail("cfg_irq still high after INV_DONE was cleared");
    endtask

    // run after every output has left, since requests under the new state miss
    task close_measurement(longint write_edge);
      if (!measure_invalidation)
        return;
      for (int s = 0; s < 8; s++) begin
        longint first;
        first = NEVER;
        for (int i = 0; i < new_edges[s].size(); i++)
          if (new_edges[s][i] > write_edge && new_edges[s][i] < first)
            first = new_edges[s][i];
        if (first == NEVER) begin
          fail($sformatf("slice %0d: no request after the command was seen under the new state", s));
          continue;
        end
        if (first - write_edge > 3)
          $display("note: slice %0d first served under the new state at write + %0d", s, first - write_edge);
        if (first - write_edge > invalidation_figure)
          invalidation_figure = int'(first - write_edge);
      end
      measure_invalidation = 1'b0;
    endtask

    task invalidate(bit [1:0] kind, bit [35:0] operand = '0);
      longint write_edge;
      write_operand(kind, operand);
      issue_command(kind, write_edge);
      finish_invalidation(write_edge);
    endtask

    task warm_all_slices(bit [47:0] vaddr);
      for (int s = 0; s < 8; s++)
        push(s, 0, vaddr);
      wait_drain();
    endtask

    // the mutation is made between warm_all_slices and this task; vaddr is then
    // offered back to back on every slice around the command, so the first
    // request seen under the new state gives the invalidation delay
    task measured_command(bit [1:0] kind, bit [35:0] operand, bit [47:0] vaddr);
      longint write_edge;
      int idle;
      int ready[8];
      idle = idle_pct;
      ready = out_ready_pct;
      idle_pct = 0;
      for (int s = 0; s < 8; s++)
        out_ready_pct[s] = 100;
      write_operand(kind, operand);
      for (int s = 0; s < 8; s++)
        for (int i = 0; i < 64; i++)
          push(s, i % 4, vaddr + 48'(32 * (i % 8)));
      wait_edges(6);
      issue_command(kind, write_edge, 1'b1);
      finish_invalidation(write_edge);
      wait_drain();
      close_measurement(write_edge);
      idle_pct = idle;
      out_ready_pct = ready;
    endtask

    // a prefetch fill that returns after an invalidation is installed in the
    // frozen slice, so prefetch is stopped and drained before the descriptor
    // changes; the late_prefetch run alone checks that case
    task move_descriptor(int index, bit [35:0] shift, int page);
      bit [31:0] prefetch;
      warm_all_slices(range_vaddr(index, page));
      prefetch = control_value & PREFETCH_ENABLE;
      if (prefetch != 0) begin
        set_control(control_value & ~PREFETCH_ENABLE);
        wait_edges(2 * latency_max + 50);
      end
      begin_mutation();
      model_now.set_descriptor(index, model_now.base[index], model_now.limit[index], model_now.offset[index] + shift,
                               model_now.perm[index]);
      apply_mutation();
      measured_command(2'd1, 36'(index), range_vaddr(index, page));
      set_control(control_value | prefetch);
    endtask

    task latency_probe();
      bit [31:0] prefetch;
      for (int s = 0; s < 8; s++)
        out_ready_pct[s] = 100;
      idle_pct = 0;
      wait_drain();

      // prefetch fills may replace the probed entries, so none may be in flight
      prefetch = control_value & PREFETCH_ENABLE;
      set_control(control_value & ~PREFETCH_ENABLE);
      wait_edges(400);

      // a fill of one stream can replace the entry that another stream has just
      // filled, so the ranges are warmed until a whole pass reads no memory
      for (int pass = 0; pass < 12; pass++) begin
        longint reads;
        reads = ar_count;
        for (int s = 0; s < 8; s++)
          for (int k = 0; k < 4; k++)
            push(s, k, range_vaddr(stream_descriptor[s][k], 1));
        wait_drain();
        if (ar_count == reads)
          break;
        if (pass == 11)
          fail("the streams' range entries still miss after 12 passes");
      end
      wait_edges(16);
      for (int s = 0; s < 8; s++)
        for (int i = 0; i < 24; i++)
          push(s, i % 4, range_vaddr(stream_descriptor[s][i % 4], 1, 32 * (i / 4)), 8'd0, 1'b0, 1'b1);
      wait_drain();
      set_control(control_value | prefetch);
    endtask

    function void assign_streams(int spacing, int first = 0);
      for (int s = 0; s < 8; s++)
        for (int k = 0; k < 4; k++)
          stream_descriptor[s][k] = first + (4 * s + k) * spacing;
    endfunction

    function bit readable(int index);
      return model_now.perm[index][0];
    endfunction

    function bit streamed(int index);
      for (int s = 0; s < 8; s++)
        for (int k = 0; k < 4; k++)
          if (stream_descriptor[s][k] == index)
            return 1'b1;
      return 1'b0;
    endfunction

    // common set-up

    task setup(int count, bit prefetch, int spacing, int core_cycles = 10, int cfg_cycles = 10);
      build_image(count);
      start_core(core_cycles, cfg_cycles);
      program_registers(ENABLE | IRQ_ENABLE | (prefetch ? PREFETCH_ENABLE : 0));
      assign_streams(spacing);
      for (int s = 0; s < 8; s++)
        for (int k = 0; k < 4; k++)
          while (!readable(stream_descriptor[s][k]))
            stream_descriptor[s][k]++;
    endtask

    task warm_streams();
      for (int s = 0; s < 8; s++)
        for (int k = 0; k < 4; k++)
          push(s, k, range_vaddr(stream_descriptor[s][k], 0));
      wait_drain();
    endtask

    task set_pressure(int idle, int out_ready, int ar_stall, int r_stall);
      idle_pct = idle;
      for (int s = 0; s < 8; s++)
        out_ready_pct[s] = out_ready;
      ar_stall_pct = ar_stall;
      r_stall_pct = r_stall;
    endtask

    function bit [47:0] random_request(int s, int k, output bit [7:0] len, output bit write);
      int        index;
      int        choice;
      int        page;
      bit [47:0] vaddr;
      bit [35:0] vpn;
      index = stream_descriptor[s][k];
      len = 8'($urandom_range(7));
      write = $urandom_range(9) == 0;
      page = $urandom_range(range_pages(index) / 2);
      choice = $urandom_range(99);
      if (choice < 40)
        vaddr = range_vaddr(index, page);
      else if (choice < 50)
        vaddr = range_vaddr(index, range_pages(index) - 1 - $urandom_range(range_pages(index) / 5));
      else if (choice < 60)
        vaddr = range_vaddr(index + 1 < model_now.desc_count ? index + 1 : index, page);
      else if (choice < 70)
        vaddr = range_vaddr(stream_descriptor[$urandom_range(7)][$urandom_range(3)], page);
      else if (choice < 80) begin
        vpn = model_now.base[index] + 36'h300 + 36'($urandom_range(int'(gap_page_next[index] - model_now.base[index] - 36'h300)));
        vaddr = {vpn, 12'h0};
      end else if (choice < 85)
        vaddr = {new_gap_page(index, $urandom_range(1)), 12'h0};
      else if (choice < 90) begin
        vaddr = range_vaddr(index, page, 4096 - 32 * int'(len));
        len = len + 8'd1;
      end else if (choice < 95)
        vaddr = {new_far_page($urandom_range(3) != 0, 2'($urandom_range(1, 3))), 12'h0};
      else begin
        len = 8'($urandom_range(127));
        vaddr = range_vaddr(index, page);
      end
      if (!crosses_page(vaddr, len) && choice < 85)
        vaddr[11:0] = 12'(32 * $urandom_range((4096 - 32 * (int'(len) + 1)) / 32));
      return vaddr;
    endfunction

    task random_traffic(int per_stream);
      for (int i = 0; i < per_stream; i++)
        for (int s = 0; s < 8; s++)
          for (int k = 0; k < 4; k++) begin
            bit [47:0] vaddr;
            bit [7:0]  len;
            bit        write;
            vaddr = random_request(s, k, len, write);
            push(s, k, vaddr, len, write);
          end
    endtask

    task expect_status(bit [31:0] value, bit [31:0] mask, string when);
      bit [31:0] status;
      read_register(STATUS, status);
      if ((status & mask) !== (value & mask))
        fail($sformatf("STATUS 0x%0h %s, expected 0x%0h under mask 0x%0h", status, when, value, mask));
    endtask

    task wait_not_busy(output bit [31:0] status, input int limit = 5000);
      longint start;
      start = edge_count;
      forever begin
        read_register(STATUS, status);
        if (!status[0] || edge_count - start > limit)
          break;
      end
      if (status[0])
        fail("INV_BUSY did not fall");
    endtask

    // workload

    task test_workload();
      longint window_start;
      longint counts[8];
      int     lowest;
      latency_min = 10;
      latency_max = 40;
      setup(4096, 1'b1, 128);
      for (int s = 0; s < 8; s++)
        for (int k = 0; k < 4; k++)
          stream_descriptor[s][k] += 5;
      stream_descriptor[7][3] = 4095;
      warm_streams();

      // throughput over range hits
      for (int i = 0; i < 640; i++)
        for (int s = 0; s < 8; s++)
          for (int k = 0; k < 4; k++)
            push(s, k, range_vaddr(stream_descriptor[s][k], 1 + i / 16, 256 * (i % 16)), 8'd7, 1'b0, 1'b1);
      wait_edges(100);
      window_start = edge_count;
      for (int s = 0; s < 8; s++)
        counts[s] = output_count[s];
      wait_edges(2000);
      lowest = 1000000;
      for (int s = 0; s < 8; s++)
        if (int'(output_count[s] - counts[s]) < lowest)
          lowest = int'(output_count[s] - counts[s]);
      $display("FIGURE translations_per_kcycle %0d", lowest * 1000 / 2000);
      if (lowest != 2000)
        fail($sformatf("lowest slice gave %0d outputs in 2000 cycles of range hits", lowest));
      wait_drain();

      // one stream walks while three hit, with hits for the whole window; the
      // walks go one at a time, since each fill replays the whole queue behind it
      for (int s = 0; s < 8; s++)
        serial_stream[s][0] = 1'b1;
      for (int i = 0; i < 8; i++)
        for (int s = 0; s < 8; s++)
          push(s, 0, {new_far_page(), 12'h0});
      for (int i = 0; i < 1200; i++)
        for (int s = 0; s < 8; s++)
          push(s, 1 + i % 3, range_vaddr(stream_descriptor[s][1 + i % 3], 50 + i / 48, 32 * (i % 48)), 8'd0, 1'b0, 1'b1);
      wait_edges(50);
      begin
        longint accepted_before[8];
        longint walks_before[8];
        for (int s = 0; s < 8; s++) begin
          accepted_before[s] = accepted_count[s];
          walks_before[s] = stream_accepted[s][0];
        end
        wait_edges(1000);
        for (int s = 0; s < 8; s++) begin
          longint lost;
          longint walks;
          lost = 1000 - (accepted_count[s] - accepted_before[s]);
          walks = stream_accepted[s][0] - walks_before[s];
          if (s == 0)
            $display("note: one stream walking: slice 0 took %0d requests in 1000 cycles, %0d of them walks",
                     accepted_count[s] - accepted_before[s], walks);
          if (lost > 2 * walks + 2)
            fail($sformatf("slice %0d took %0d requests in 1000 cycles while one stream walked (%0d walks)", s,
                           1000 - lost, walks));
        end
      end
      wait_drain();
      for (int s = 0; s < 8; s++)
        serial_stream[s][0] = 1'b0;

      // last quarter of every range, so each stream prefetches, 4095 included
      for (int s = 0; s < 8; s++)
        for (int k = 0; k < 4; k++) begin
          int index;
          index = stream_descriptor[s][k];
          for (int i = 0; i < 8; i++)
            push(s, k, range_vaddr(index, range_pages(index) - 1 - i));
        end
      wait_drain();
      wait_edges(200);
      for (int s = 0; s < 8; s++)
        for (int k = 0; k < 4; k++) begin
          int index;
          index = stream_descriptor[s][k] + 1 < 4096 ? stream_descriptor[s][k] + 1 : 0;
          push(s, k, range_vaddr(index, 2));
          push(s, k, range_vaddr(stream_descriptor[s][k], 3));
        end
      wait_drain();
      if (prefetch_reads == 0)
        fail("no prefetch read was seen");
      prefetch_rules();
      latency_probe();
    endtask

    // prefetch rules

    task expect_prefetch_reads(int first[8], int second[8], int first_count, int second_count, string when);
      int expected[int];
      for (int s = 0; s < 8; s++) begin
        expected[first[s] + 1] = first_count;
        expected[second[s] + 1] = second_count;
      end
      foreach (expected[index]) begin
        int seen;
        seen = prefetch_reads_of.exists(index) ? prefetch_reads_of[index] : 0;
        if (seen != expected[index])
          fail($sformatf("%0d prefetch reads of descriptor %0d %s, expected %0d", seen, index, when, expected[index]));
      end
      foreach (prefetch_reads_of[index])
        if (!expected.exists(index))
          fail($sformatf("prefetch read of descriptor %0d %s, which no stream predicts", index, when));
    endtask

    // one stream at a time on every slice; the last three rounds skip a stream
    // or go back, so a stream is not always the next after the last one served
    task prefetch_rules();
      int saved_min;
      int saved_max;
      int order[7];
      saved_min = latency_min;
      saved_max = latency_max;
      latency_min = 2;
      latency_max = 8;
      order = '{0, 1, 2, 3, 1, 0, 2};
      for (int round = 0; round < 7; round++) begin
        int first[8];
        int second[8];
        int k;
        k = order[round];
        for (int s = 0; s < 8; s++) begin
          first[s] = 128 * (4 * s + k) + (round < 4 ? 40 : 10);
          while (!readable(first[s]))
            first[s]++;
          second[s] = first[s] + 60;
          while (!readable(second[s]))
            second[s]++;
          push(s, k, range_vaddr(first[s], 0));
          push(s, k, range_vaddr(second[s], 0));
        end
        wait_drain();
        wait_memory_quiet(100);
        prefetch_reads_of.delete();

        // the first entry's read is held, so its prefetch stays outstanding
        r_block = 1'b1;
        for (int s = 0; s < 8; s++)
          push(s, k, range_vaddr(first[s], range_pages(first[s]) - 1));
        wait_drain();
        for (int s = 0; s < 8; s++) begin
          push(s, k, range_vaddr(second[s], range_pages(second[s]) - 1));
          push(s, k, range_vaddr(second[s], range_pages(second[s]) - 2));
        end
        wait_drain();
        wait_edges(20);
        r_block = 1'b0;
        wait_memory_quiet(100);
        expect_prefetch_reads(first, second, 1, 0, $sformatf("for stream %0d while a prefetch was outstanding", k));

        for (int s = 0; s < 8; s++)
          push(s, k, range_vaddr(second[s], range_pages(second[s]) - 1));
        wait_drain();
        wait_memory_quiet(100);
        expect_prefetch_reads(first, second, 1, 1, $sformatf("for stream %0d after the first prefetch returned", k));

        for (int s = 0; s < 8; s++)
          push(s, k, range_vaddr(second[s], range_pages(second[s]) - 3));
        wait_drain();
        wait_memory_quiet(100);
        expect_prefetch_reads(first, second, 1, 1, $sformatf("for stream %0d on an entry already prefetched", k));
      end
      latency_min = saved_min;
      latency_max = saved_max;
    endtask

    // tlb across a core reset
    task tlb_reset_sweep();
      bit [35:0] pages[8][$];
      for (int s = 0; s < 8; s++)
        for (int set = 0; set < 128; set++)
          if (s == 0 || set / 8 == s || set / 8 == s + 8) begin
            pages[s].push_back(table_page(s, 3, {2'($urandom), 7'(set)}));
            model_now.map_page(pages[s][$], $urandom, 2'b11);
          end
      for (int s = 0; s < 8; s++)
        foreach (pages[s][i])
          push(s, i % 4, {pages[s][i], 12'h0});
      wait_drain();
      reset_pulse(CORE_RESET_MIN, 0);
      for (int s = 0; s < 8; s++)
        foreach (pages[s][i])
          model_now.map_page(pages[s][i], $urandom, 2'b11);
      wait_edges(CORE_RESET_LAG + 4);
      for (int s = 0; s < 8; s++)
        foreach (pages[s][i])
          push(s, i % 4, {pages[s][i], 12'h80});
      wait_drain();
    endtask

    // random traffic with back-pressure everywhere

    task register_traffic(int rounds);
      bit [11:0] scratch[3];
      bit [31:0] mask[3];
      bit [31:0] value[3];
      bit [11:0] unmapped[5];
      scratch = '{INV_INDEX, INV_PAGE_LO, INV_PAGE_HI};
      mask = '{32'hfff, 32'hffff_ffff, 32'hf};
      unmapped = '{12'h01C, 12'h03C, 12'h048, 12'h800, 12'hFFC};
      for (int i = 0; i < 3; i++) begin
        value[i] = $urandom & mask[i];
        write_register(scratch[i], value[i]);
      end
      for (int r = 0; r < rounds; r++) begin
        int        pick;
        bit [31:0] next;
        bit [31:0] data;
        bit [1:0]  write_resp;
        bit [1:0]  read_resp;
        longint    write_edge;
        longint    ar_edge;
        bit        write_aborted;
        bit        read_aborted;
        pick = $urandom_range(2);
        next = $urandom & mask[pick];
        case ($urandom_range(3))
          0, 1: begin
            fork
              cfg_write(scratch[pick], next, write_resp, write_edge, write_aborted);
              begin
                repeat ($urandom_range(4))
                  @(posedge cfg_clk);
                cfg_read(scratch[pick], data, read_resp, ar_edge, read_aborted);
              end
            join
            if (write_resp !== OKAY || read_resp !== OKAY)
              fail("scratch register access refused");
            else if (ar_edge <= write_edge && data !== value[pick])
              fail($sformatf("read of 0x%03h at edge %0d, write at %0d: got 0x%0h, expected the old 0x%0h",
                             scratch[pick], ar_edge, write_edge, data, value[pick]));
            else if (ar_edge > write_edge && data !== next)
              fail($sformatf("read of 0x%03h at edge %0d, write at %0d: got 0x%0h, expected the new 0x%0h",
                             scratch[pick], ar_edge, write_edge, data, next));
            value[pick] = next;
          end
          2: begin
            cfg_write(scratch[pick], next, write_resp, write_edge, write_aborted, 4'(1 << $urandom_range(3)));
            if (write_resp !== SLVERR)
              fail("write with partial strobes not answered SLVERR");
            expect_register(scratch[pick], value[pick]);
          end
          default: begin
            int u;
            u = $urandom_range(4);
            read_register(unmapped[u], data, DECERR);
            if (data !== 0)
              fail($sformatf("DECERR read of 0x%03h returned data 0x%0h", unmapped[u], data));
            write_register(unmapped[u], $urandom, DECERR);
          end
        endcase
      end
    endtask

    task test_traffic();
      int count;
      count = seed % 2 == 1 ? 100 : 2500;
      latency_min = 5;
      latency_max = 60;
      request_timeout = 60000;
      setup(count, 1'b1, count / 40);
      stream_descriptor[7][3] = count - 1;
      warm_streams();
      set_pressure(20, 70, 20, 20);

      // a miss followed by hits of its own stream on another page
      for (int s = 0; s < 8; s++) begin
        push(s, 0, {new_gap_page(stream_descriptor[s][0]), 12'h0});
        for (int i = 0; i < 3; i++)
          push(s, 0, range_vaddr(stream_descriptor[s][0], 2, 32 * i));
      end
      wait_drain();

      fork
        random_traffic(seed % 2 == 1 ? 80 : 40);
        register_traffic(40);
      join
      wait_drain(150000);

      // through the last descriptor
      for (int i = 0; i < 12; i++)
        push(7, 3, range_vaddr(count - 1, range_pages(count - 1) - 1 - i));
      wait_drain();
      wait_edges(300);
      push(7, 3, range_vaddr(count - 1, 4));
      push(7, 3, {model_now.limit[count - 1] + 36'h10, 12'h0});
      wait_drain();
      if (prefetch_reads == 0)
        fail("no prefetch read was seen");
      set_pressure(0, 100, 0, 0);
      latency_probe();
    endtask

    // faults and error responses

    function bit [35:0] page_at(bit [8:0] l0, bit [8:0] l1, bit [8:0] l2, bit [8:0] l3);
      return {l0, l1, l2, l3};
    endfunction

    task check_fault_record(bit [35:0] vpn, int slice, int stream, int cause);
      expect_status(FAULT, FAULT, "after a lookup fault");
      expect_register(FAULT_PAGE_LO, vpn[31:0]);
      expect_register(FAULT_PAGE_HI, 32'(vpn[35:32]), 32'hf);
      expect_register(FAULT_SOURCE, (cause << 8) | (stream << 4) | slice, 32'h137);
    endtask

    task check_error_record(bit check_resp);
      if (!error_seen) begin
        fail("no error response was delivered");
        return;
      end
      expect_status(MEM_ERROR, MEM_ERROR, "after an error response");
      expect_register(MEM_ERROR_LO, first_error_addr[31:0]);
      expect_register(MEM_ERROR_HI, (32'(first_error_id) << 20) | (32'(first_error_resp) << 16) |
                      32'(first_error_addr[43:32]), check_resp ? 32'hf3_0fff : 32'hf0_0fff);
    endtask

    task clear_records();
      write_register(STATUS, FAULT | MEM_ERROR);
      expect_status(0, FAULT | MEM_ERROR, "after clearing FAULT and MEM_ERROR");
      error_seen = 1'b0;
    endtask

    // pages in the last 128 of a range whose gap above is cached, each asked
    // for by a slice that does not hold the range
    task gap_edge_pages();
      int        e;
      bit [35:0] below[$];
      e = 3;
      while (!readable(e) || range_pages(e) < 257 || streamed(e))
        e += 2;
      push(0, 3, {new_gap_page(e), 12'h0});
      wait_drain();
      for (int p = range_pages(e) - 128; p < range_pages(e); p++) begin
        bit [35:0] vpn;
        vpn = model_now.base[e] + 36'(p);
        if (!vpn[7])
          below.push_back(vpn);
      end
      for (int s = 1; s < 8; s++) begin
        push(s, 1, {below[(s - 1) * below.size() / 7], 12'h0});
        push(s, 1, {below[below.size() - 1 - (s - 1) * below.size() / 14], 12'h0});
      end
      wait_drain();
    endtask

    // a search in the upper half holds engine 0, so the next lookup takes
    // engine 1; its second read fails in one round and its third in the
    // other, so the two errors sit in different slots of its read queue
    task error_slots(int busy_first, int busy_second);
      int low;
      low = 1;
      while (streamed(low))
        low += 2;
      for (int round = 0; round < 2; round++) begin
        bit [43:0] failing;
        failing = model_now.descriptor_addr(round == 0 ? 16 : 8);
        model_now.image.error_resp[failing >> 4] = DECERR;
        model_now.descriptor_errors = 1;
        push(2, 0, range_vaddr(round == 0 ? busy_first : busy_second, 2));
        wait_edges(3);
        push(3, 0, range_vaddr(low, 2));
        wait_drain();
        check_error_record(1'b1);
        if (first_error_addr != failing || first_error_id != 1)
          $display("note: the error read went to 0x%0h with ID %0d", first_error_addr, first_error_id);
        model_now.image.error_resp.delete(failing >> 4);
        model_now.descriptor_errors = 0;
        clear_records();
      end
    endtask

    task test_errors();
      int        d;
      bit [35:0] vpn;
      bit [35:0] pages[4];
      latency_min = 2;
      latency_max = 10;
      setup(64, 1'b0, 2);
      warm_streams();
      gap_edge_pages();
      d = stream_descriptor[0][0];

      // bursts across a 4 KB boundary
      push(0, 0, range_vaddr(d, 1, 12'hFE0), 8'd1);
      push(0, 0, range_vaddr(d, 1, 12'hFE0), 8'd0);
      push(0, 0, range_vaddr(d, 1, 0), 8'd127);
      push(0, 0, range_vaddr(d, 1, 12'h020), 8'd127);
      push(0, 0, range_vaddr(d, 1, 0), 8'd255);
      push(0, 0, range_vaddr(d, range_pages(d) - 1, 12'hFC0), 8'd1);
      push(0, 0, range_vaddr(d, range_pages(d) - 1, 12'hFC0), 8'd2);
      push(0, 1, range_vaddr(d, range_pages(d) - 1, 12'hFF0), 8'd0, 1'b1);
      pages[0] = new_gap_page(d);
      pages[1] = new_gap_page(d);
      push(0, 2, {pages[0], 12'h0});
      push(0, 2, {pages[1], 12'h0});
      wait_drain();
      push(0, 2, {pages[0], 12'hFF0}, 8'd0);
      push(0, 2, {pages[0], 12'hFE0}, 8'd0);
      push(0, 2, {pages[0], 12'hF00}, 8'd7, 1'b1);
      push(0, 3, {pages[1], 12'hFE1}, 8'd0);

      // permissions
      push(1, 0, range_vaddr(10, 3), 8'd0, 1'b1);
      push(1, 0, range_vaddr(10, 3), 8'd0, 1'b0);
      push(1, 1, range_vaddr(12, 3), 8'd0, 1'b0);
      push(1, 1, range_vaddr(12, 3), 8'd0, 1'b1);
      pages[2] = new_gap_page(20, 1'b1, 2'b01);
      push(1, 2, {pages[2], 12'h0}, 8'd0, 1'b1);
      push(1, 2, {pages[2], 12'h0}, 8'd0, 1'b0);
      wait_drain();
      expect_status(0, FAULT | MEM_ERROR, "after crossing and permission faults");

      // a missing entry at each level
      vpn = page_at(9'h1F0, 9'h1, 9'h1, 9'h1);
      push(3, 2, {vpn, 12'h0});
      wait_drain();
      check_fault_record(vpn, 3, 2, 0);
      model_now.map_page(page_at(9'h1F1, 9'h1, 9'h1, 9'h1), $urandom, 2'b11);
      model_now.map_page(page_at(9'h1F2, 9'h1, 9'h1, 9'h1), $urandom, 2'b11);
      model_now.map_page(page_at(9'h1F3, 9'h1, 9'h1, 9'h1), $urandom, 2'b11);
      push(4, 0, {page_at(9'h1F1, 9'h2, 9'h1, 9'h1), 12'h0});
      push(5, 1, {page_at(9'h1F2, 9'h1, 9'h2, 9'h1), 12'h0});
      push(6, 2, {page_at(9'h1F3, 9'h1, 9'h1, 9'h2), 12'h0});
      push(6, 3, {page_at(9'h1F3, 9'h1, 9'h1, 9'h1), 12'h0});
      wait_drain();
      check_fault_record(vpn, 3, 2, 0);
      clear_records();

      // a page under level-0 entry 0
      vpn = page_at(9'h0, 9'h5, 9'h6, 9'h7);
      model_now.map_page(vpn, 32'h0123_4567, 2'b11);
      push(2, 0, {vpn, 12'h0});
      push(6, 1, {vpn, 12'h40});
      wait_drain();

      // error responses on page-table reads
      pages[0] = page_at(9'h1E0, 9'h3, 9'h3, 9'h3);
      pages[1] = page_at(9'h1E1, 9'h3, 9'h3, 9'h3);
      pages[2] = page_at(9'h1E2, 9'h3, 9'h3, 9'h3);
      pages[3] = page_at(9'h1E3, 9'h3, 9'h3, 9'h3);
      for (int i = 0; i < 4; i++)
        model_now.map_page(pages[i], $urandom, 2'b11);
      model_now.image.error_resp[model_now.leaf_addr(pages[0]) >> 4] = SLVERR;
      begin
        bit [43:0] table_addr;
        bit [63:0] entry;
        table_addr = model_now.root;
        for (int level = 0; level < 2; level++) begin
          entry = model_now.image.read_word(model_now.entry_addr(table_addr, pages[1], level));
          table_addr = {entry[43:12], 12'h0};
        end
        model_now.image.error_resp[model_now.entry_addr(table_addr, pages[1], 2) >> 4] = DECERR;
        table_addr = model_now.root;
        entry = model_now.image.read_word(model_now.entry_addr(table_addr, pages[2], 0));
        table_addr = {entry[43:12], 12'h0};
        model_now.image.no_last[model_now.entry_addr(table_addr, pages[2], 1) >> 4] = 1'b1;
      end
      push(2, 1, {pages[0], 12'h0});
      wait_drain();
      check_error_record(1'b1);
      check_fault_record(pages[0], 2, 1, 1);
      push(3, 0, {pages[1], 12'h0});
      push(4, 3, {pages[2], 12'h0});
      push(5, 2, {pages[3], 12'h0});
      wait_drain();
      check_error_record(1'b1);
      clear_records();
      push(6, 1, {pages[2], 12'h80}, 8'd3);
      wait_drain();
      check_error_record(1'b0);
      clear_records();

      error_slots(45, 53);

      // error response on a descriptor read
      model_now.image.error_resp[model_now.descriptor_addr(41) >> 4] = SLVERR;
      model_now.descriptor_errors = 1;
      push(7, 0, range_vaddr(41, 7));
      push(7, 1, range_vaddr(41, 9), 8'd0, 1'b1);
      wait_drain();
      check_error_record(1'b1);
      model_now.image.error_resp.delete(model_now.descriptor_addr(41) >> 4);
      model_now.descriptor_errors = 0;
      push(7, 0, range_vaddr(41, 7));
      wait_drain();
      clear_records();

      // error response on a prefetch read, which sets no FAULT
      set_control(ENABLE | IRQ_ENABLE | PREFETCH_ENABLE);
      wait_edges(10);
      d = stream_descriptor[5][1];
      model_now.image.error_resp[model_now.descriptor_addr(d + 1) >> 4] = SLVERR;
      model_now.descriptor_errors = 1;
      for (int i = 0; i < 6; i++)
        push(5, 1, range_vaddr(d, range_pages(d) - 1 - i));
      wait_drain();
      wait_edges(100);
      check_error_record(1'b1);
      if (first_error_id != 4)
        fail($sformatf("prefetch error recorded with ID %0d", first_error_id));
      expect_status(0, FAULT, "after a prefetch error");
      model_now.image.error_resp.delete(model_now.descriptor_addr(d + 1) >> 4);
      model_now.descriptor_errors = 0;
      clear_records();
      begin
        bit [39:0] beat;
        int        earlier;
        beat = 40'(model_now.descriptor_addr(d + 1) >> 4);
        earlier = beat_reads.exists(beat) ? beat_reads[beat] : 0;
        push(5, 1, range_vaddr(d + 1, 1));
        wait_drain();
        if (!beat_reads.exists(beat) || beat_reads[beat] == earlier)
          fail($sformatf("descriptor %0d hit without a read after its prefetch read failed", d + 1));
      end

      // register errors
      write_register(INV_INDEX, 32'h2A5);
      begin
        bit [1:0] resp;
        longint   write_edge;
        bit       aborted;
        cfg_write(INV_INDEX, 32'h3C3, resp, write_edge, aborted, 4'h7);
        if (resp !== SLVERR)
          fail("INV_INDEX write with strobes 0x7 not answered SLVERR");
      end
      expect_register(INV_INDEX, 32'h2A5);
      write_register(INV_CMD, 32'h3, SLVERR);
      expect_status(0, INV_BUSY | INV_DONE, "after a refused INV_CMD");
      expect_register(INV_CMD, 0);
      write_register(STATUS, INV_BUSY);
      expect_status(0, INV_BUSY, "after writing 1 to INV_BUSY");
      write_register(DESC_COUNT, 32'h1FFF);
      expect_register(DESC_COUNT, 4096);
      read_bound_count = 64;
      write_register(DESC_COUNT, 64);
      expect_register(DESC_COUNT, 64);
      latency_probe();
    endtask


    // pages of one slice under one last-level table, clear of every range
    function bit [35:0] table_page(int slice, int part, bit [8:0] entry);
      return {2'b01, 7'(part), 3'(slice), 15'h0, entry};
    endfunction

    task wait_memory_quiet(int cycles, int limit = 20000);
      longint start;
      longint last;
      int     quiet;
      start = edge_count;
      last = ar_count;
      quiet = 0;
      while (quiet < cycles && edge_count - start < limit) begin
        @(posedge clk);
        if (ar_count != last || reads_outstanding() != 0) begin
          last = ar_count;
          quiet = 0;
        end else
          quiet++;
      end
      if (quiet < cycles)
        fail($sformatf("memory port still busy after %0d cycles", limit));
    endtask

    // tlb ways

    // odd rounds complement the tags and page numbers of even rounds, so each
    // bit of the fill path takes both values
    task tlb_way_sweep(int rounds);
      bit [35:0] pages[8][8];
      bit [26:0] tags[8][8];
      bit [31:0] numbers[8][8];
      int        set_of[8];
      for (int r = 0; r < rounds; r++) begin
        for (int s = 0; s < 8; s++) begin
          if (r % 2 == 0)
            set_of[s] = $urandom_range(127);
          for (int i = 0; i < 8; i++) begin
            if (r % 2 == 0) begin
              tags[s][i] = 27'($urandom);
              numbers[s][i] = $urandom;
            end else begin
              tags[s][i] = ~tags[s][i];
              numbers[s][i] = ~numbers[s][i];
            end
            pages[s][i] = {2'b01, tags[s][i], 7'(set_of[s])};
            model_now.map_page(pages[s][i], numbers[s][i], 2'b11);
          end
        end

        // an invalidation of every entry also restarts the fill queue at its first slot
        invalidate(2'd0);
        beat_reads.delete();
        for (int half = 0; half < 2; half++) begin
          longint reads;
          for (int i = 4 * half; i < 4 * half + 4; i++) begin
            for (int s = 0; s < 8; s++)
              push(s, 0, {pages[s][i], 12'h0});
            wait_drain();
            for (int s = 0; s < 8; s++) begin
              bit [39:0] leaf;
              leaf = 40'(model_now.leaf_addr(pages[s][i]) >> 4);
              if (beat_reads.exists(leaf) && beat_reads[leaf] > 1)
                fail($sformatf("slice %0d: one miss on page 0x%0h read its last-level entry %0d times", s,
                               pages[s][i], beat_reads[leaf]));
            end
          end
          wait_edges(16);
          reads = ar_count;
          for (int s = 0; s < 8; s++)
            for (int i = 4 * half; i < 4 * half + 4; i++)
              push(s, i % 4, {pages[s][i], 12'(32 * i)}, 8'd0, 1'b0, 1'b1);
          wait_drain();
          if (ar_count != reads)
            fail($sformatf("%0d reads while the last four pages filled into one set were read again", ar_count - reads));
        end
      end
    endtask

    // an invalidation leaves the old words in the ways, so the remapped pages
    // show a cleared way that a fill into a neighbouring set makes valid again
    task tlb_revive_round(int filled, bit [7:0] checked);
      bit [35:0] pages[8][$];
      invalidate(2'd0);
      for (int s = 0; s < 8; s++)
        for (int set = 0; set < 128; set++)
          if ((s == 0 || set / 8 == s || set / 8 == s + 8) && checked[set % 8]) begin
            pages[s].push_back(table_page(s, 1 + filled, {2'b00, 7'(set)}));
            model_now.map_page(pages[s][$], $urandom, 2'b11);
          end
      for (int s = 0; s < 8; s++)
        foreach (pages[s][i])
          push(s, i % 4, {pages[s][i], 12'h0});
      wait_drain();
      for (int s = 0; s < 8; s++)
        foreach (pages[s][i])
          model_now.map_page(pages[s][i], $urandom, 2'b11);
      invalidate(2'd0);
      for (int s = 0; s < 8; s++)
        for (int group = 0; group < 16; group++)
          if (s == 0 || group == s || group == s + 8) begin
            bit [35:0] other;
            other = table_page(s, 1 + filled, {2'b01, 7'(8 * group + filled)});
            model_now.map_page(other, $urandom, 2'b11);
            push(s, group % 4, {other, 12'h0});
          end
      wait_drain();
      for (int s = 0; s < 8; s++)
        foreach (pages[s][i])
          push(s, i % 4, {pages[s][i], 12'h40});
      wait_drain();
    endtask

    // the read is released 6 to 8 cycles after a cfg_clk edge and the command
    // write starts 8 cycles after it, which puts the prefetch fill in its slot
    // or the pin register at the clearing edge
    task held_prefetch_sweep();
      int first;
      int second;
      set_control(control_value | PREFETCH_ENABLE);
      first = stream_descriptor[0][0];
      second = stream_descriptor[0][1];
      invalidate(2'd0);
      push(0, 0, range_vaddr(first, 1));
      push(0, 0, range_vaddr(second, 0));
      wait_drain();
      wait_memory_quiet(40);
      for (int slot = 0; slot < 8; slot++)
        for (int lag = 6; lag <= 8; lag++) begin
          longint write_edge;
          int     sent_earlier;
          int     sent_later;
          invalidate(2'd2, new_gap_page(60, 1'b0));
          for (int i = 0; i < slot; i++)
            push(0, 1 + i % 3, range_vaddr(20 + i, 0));
          wait_drain();
          r_block = 1'b1;
          push(0, 0, range_vaddr(first, range_pages(first) - 1));
          wait_drain();
          wait_edges(20);
          @(posedge cfg_clk);
          fork
            begin
              wait_edges(8);
              issue_command(2'd0, write_edge, 1'b0, OKAY, 0);
            end
            begin
              wait_edges(lag);
              r_block = 1'b0;
            end
          join
          finish_invalidation(write_edge);
          wait_memory_quiet(40);
          sent_earlier = prefetch_reads_of.exists(first + 1) ? prefetch_reads_of[first + 1] : 0;
          push(0, 0, range_vaddr(first, 1));
          push(0, 0, range_vaddr(first, range_pages(first) - 1));
          push(0, 0, range_vaddr(second, 0));
          wait_drain();
          wait_memory_quiet(40);
          sent_later = prefetch_reads_of.exists(first + 1) ? prefetch_reads_of[first + 1] : 0;
          if (sent_later - sent_earlier != 1)
            fail($sformatf("slice 0 stream 0 sent %0d prefetches for descriptor %0d after a command that met its prefetch fill (slot %0d, lag %0d)",
                           sent_later - sent_earlier, first, slot, lag));
        end
      set_control(control_value & ~PREFETCH_ENABLE);
      wait_memory_quiet(40);
    endtask

    // the first read of every search is the middle descriptor, and all four
    // lookup engines hold it in flight with its old value at the command
    task stale_search_engines();
      int     d;
      longint write_edge;
      d = model_now.desc_count / 2;
      invalidate(2'd0);
      write_operand(2'd1, 36'(d));
      r_block = 1'b1;
      for (int s = 0; s < 4; s++)
        push(s, 1, range_vaddr(d, 5 + s));
      wait_edges(40);
      begin_mutation();
      model_now.set_descriptor(d, model_now.base[d], model_now.limit[d], model_now.offset[d] + 36'h2000, model_now.perm[d]);
      apply_mutation();
      issue_command(2'd1, write_edge);
      wait_edges(8);
      r_block = 1'b0;
      finish_invalidation(write_edge);
      wait_drain();
      for (int s = 0; s < 8; s++)
        push(s, 1, range_vaddr(d, 5 + s % 4, 32));
      wait_drain();
    endtask

    task expect_no_reads(int indices[$], string when);
      longint reads;
      wait_edges(16);
      reads = ar_count;
      for (int s = 0; s < 8; s++)
        foreach (indices[i])
          push(s, i % 4, range_vaddr(indices[i], 2), 8'd0, 1'b0, 1'b1);
      wait_drain();
      if (ar_count != reads)
        fail($sformatf("%0d reads for cached ranges %s", ar_count - reads, when));
    endtask

    // sixteen ranges fill every entry of each slice; commands of other kinds
    // keep them, and a fill after a by-index command takes the freed entry
    task range_entries_kept();
      int indices[$];
      int spare;
      invalidate(2'd0);
      for (int i = 0; i < 16; i++)
        indices.push_back(1 + 2 * i);
      spare = 1 + 2 * 16;
      for (int s = 0; s < 8; s++)
        push(s, 0, range_vaddr(indices[0], 1));
      wait_drain();
      for (int s = 0; s < 8; s++)
        for (int i = 1; i < 16; i++)
          push(s, i % 4, range_vaddr(indices[i], 1));
      wait_drain();
      expect_no_reads(indices, "after they were filled");
      invalidate(2'd2, new_gap_page(indices[3], 1'b0));
      expect_no_reads(indices, "after a by-page command");
      invalidate(2'd1, 36'(spare + 2));
      expect_no_reads(indices, "after a by-index command on another descriptor");
      invalidate(2'd1, 36'(indices[5]));
      indices[5] = spare;
      for (int s = 0; s < 8; s++)
        push(s, 1, range_vaddr(spare, 1));
      wait_drain();
      expect_no_reads(indices, "after one entry was freed and filled again");
    endtask

    // streams 0 to 2 of slice 7 replay a page hit and then meet a second miss,
    // while the walk of stream 3 returns; every page is walked once, and no
    // descriptor is read, so a stream whose replay is lost shows an extra lookup
    task replay_during_rewind(int rounds);
      for (int k = 0; k < 4; k++) begin
        push(7, k, {new_gap_page(stream_descriptor[7][k]), 12'h0});
        push(7, k, range_vaddr(stream_descriptor[7][k], 4));
      end
      wait_drain();
      for (int r = 0; r < rounds; r++) begin
        bit [35:0] pages[$];
        int        expected[bit [39:0]];
        wait_memory_quiet(20);
        beat_reads.delete();
        for (int k = 0; k < 3; k++) begin
          pages.push_back(new_gap_page(stream_descriptor[7][k]));
          push(7, k, {pages[$], 12'h0});
          for (int i = 0; i < r % 3; i++)
            push(7, k, range_vaddr(stream_descriptor[7][k], 4 + i));
          pages.push_back(new_gap_page(stream_descriptor[7][k]));
          push(7, k, {pages[$], 12'h0});
        end
        pages.push_back(new_gap_page(stream_descriptor[7][3]));
        push(7, 3, {pages[$], 12'h0});
        for (int i = 0; i < 4; i++)
          push(7, 3, range_vaddr(stream_descriptor[7][3], 4 + i));
        wait_drain();
        wait_memory_quiet(20);
        foreach (pages[i]) begin
          bit [39:0] leaf;
          leaf = 40'(model_now.leaf_addr(pages[i]) >> 4);
          expected[leaf] = expected.exists(leaf) ? expected[leaf] + 1 : 1;
        end
        foreach (expected[leaf])
          if (!beat_reads.exists(leaf) || beat_reads[leaf] != expected[leaf])
            fail($sformatf("slice 7: %0d misses read the last-level beat 0x%0h %0d times (round %0d)", expected[leaf],
                           leaf, beat_reads.exists(leaf) ? beat_reads[leaf] : 0, r));
        for (int i = 0; i < model_now.desc_count; i++)
          if (beat_reads.exists(40'(model_now.descriptor_addr(i) >> 4)))
            fail($sformatf("slice 7: descriptor %0d read while every range was cached (round %0d)", i, r));
      end
    endtask

    // one held result at a time
    task held_result_commands();
      for (int s = 0; s < 8; s++) begin
        longint    write_edge;
        bit [47:0] vaddr;
        vaddr = range_vaddr(stream_descriptor[s][1], 2);
        push(s, 1, vaddr);
        wait_drain();
        out_hold[s] = 1'b1;
        push(s, 1, vaddr + 48'h20);
        wait_edges(20);
        if (out_valid[s] !== 1'b1)
          fail($sformatf("slice %0d: no output held before the command", s));
        write_operand(2'd2, new_gap_page(40 + s, 1'b0));
        issue_command(2'd2, write_edge);
        wait_edges(60);
        expect_status(INV_BUSY, INV_BUSY | INV_DONE, $sformatf("while slice %0d holds one result", s));
        if (cfg_irq !== 1'b0)
          fail($sformatf("cfg_irq high while slice %0d holds one result", s));
        out_hold[s] = 1'b0;
        finish_invalidation(write_edge);
        wait_drain();
      end
    endtask

    // invalidations

    task test_invalidate();
      int        d;
      bit [35:0] vpn;
      bit [35:0] other;
      latency_min = 3;
      latency_max = 12;
      setup(64, 1'b0, 2);
      warm_streams();

      // by index, by page and all, each measured at the ports
      move_descriptor(50, 36'h123, 5);

      vpn = new_gap_page(44);
      warm_all_slices({vpn, 12'h0});
      begin_mutation();
      model_now.map_page(vpn, $urandom, 2'b11);
      apply_mutation();
      measured_command(2'd2, vpn, {vpn, 12'h0});

      d = 52;
      vpn = new_gap_page(46);
      warm_all_slices(range_vaddr(d, 6));
      warm_all_slices({vpn, 12'h0});
      begin_mutation();
      model_now.set_descriptor(d, model_now.base[d], model_now.limit[d], model_now.offset[d] + 36'h77, model_now.perm[d]);
      model_now.map_page(vpn, $urandom, 2'b11);
      apply_mutation();
      measured_command(2'd0, '0, range_vaddr(d, 6));

      // held page and range fills against the clearing edge
      for (int k = 0; k < 12; k++) begin
        int        s;
        int        e;
        bit [35:0] page;
        longint    write_edge;
        s = k % 8;
        e = 1 + 2 * ((3 * k + 1) % 31);
        push(s, 0, {new_gap_page(stream_descriptor[s][0]), 12'h0});
        wait_drain();
        page = new_gap_page(stream_descriptor[s][0]);
        if (k % 2 == 1)
          write_operand(2'd1, 36'(e));
        for (int i = 0; i < 240; i++)
          push(s, 2 + i % 2, range_vaddr(stream_descriptor[s][2 + i % 2], 3, 32 * (i % 64)));
        r_block = 1'b1;
        push(s, 0, {page, 12'h0});
        push(s, 1, range_vaddr(e, 4));
        wait_edges(30);
        begin_mutation();
        model_now.map_page(page, $urandom, 2'b11);
        model_now.set_descriptor(e, model_now.base[e], model_now.limit[e], model_now.offset[e] + 36'h1000, model_now.perm[e]);
        apply_mutation();
        r_block = 1'b0;
        wait_edges(k);
        issue_command(k % 2 == 1 ? 2'd1 : 2'd0, write_edge);
        finish_invalidation(write_edge);
        push(s, 0, {page, 12'h0});
        push(s, 1, range_vaddr(e, 4));
        push(s, 2, {page, 12'h40});
        wait_drain();
      end

      // a gap page that a lowered base comes to cover
      begin
        bit [35:0] pages[3];
        bit [35:0] first;
        first = model_now.base[7];
        for (int i = 0; i < 3; i++) begin
          pages[i] = first - 36'(2 + i);
          model_now.map_page(pages[i], $urandom, 2'b11);
        end
        push(0, 0, {pages[0], 12'h0});
        wait_drain();
        push(2, 0, {pages[2], 12'h0});
        wait_drain();
        latency_min = 150;
        latency_max = 200;
        push(1, 0, {pages[1], 12'h0});
        wait_edges(60);
        begin_mutation();
        model_now.set_descriptor(7, first - 36'd4, model_now.limit[7], model_now.offset[7], model_now.perm[7]);
        apply_mutation();
        invalidate(2'd1, 36'd7);
        latency_min = 3;
        latency_max = 12;
        wait_drain();
        for (int s = 0; s < 8; s++)
          for (int i = 0; i < 3; i++)
            push(s, i, {pages[i], 12'h0});
        wait_drain();
      end

      // two pages under one last-level table, the table moved
      begin
        bit [35:0] x;
        bit [35:0] y;
        bit [43:0] upper;
        bit [43:0] old_table;
        bit [43:0] new_table;
        bit [63:0] entry;
        x = new_gap_page(30);
        y = new_gap_page(30);
        if (x[8:0] == 9'h1FF) begin
          x = y;
          y = new_gap_page(30);
        end
        push(0, 0, {x, 12'h0});
        push(2, 0, {y, 12'h0});
        wait_drain();
        latency_min = 150;
        latency_max = 200;
        push(1, 0, {y, 12'h0});
        push(3, 1, {x, 12'h0});
        wait_edges(20);
        begin_mutation();
        upper = model_now.root;
        for (int level = 0; level < 2; level++) begin
          entry = model_now.image.read_word(model_now.entry_addr(upper, x, level));
          upper = {entry[43:12], 12'h0};
        end
        upper = model_now.entry_addr(upper, x, 2);
        entry = model_now.image.read_word(upper);
        old_table = {entry[43:12], 12'h0};
        new_table = model_now.allocate_table();
        for (int i = 0; i < 512; i++)
          model_now.image.write_word(new_table + 44'(8 * i), model_now.image.read_word(old_table + 44'(8 * i)));
        entry[43:12] = new_table[43:12];
        model_now.image.write_word(upper, entry);
        model_now.map_page(x, $urandom, 2'b11);
        apply_mutation();
        invalidate(2'd2, x);
        latency_min = 3;
        latency_max = 12;
        wait_drain();
        for (int s = 0; s < 8; s++) begin
          push(s, 0, {x, 12'h0});
          push(s, 1, {y, 12'h0});
        end
        wait_drain();
      end

      // INV_BUSY until the last acknowledge, and writes refused meanwhile
      begin
        bit [35:0] page;
        longint    write_edge;
        page = new_gap_page(24);
        write_operand(2'd2, page);
        write_register(INV_INDEX, 32'h5A);
        for (int k = 0; k < 4; k++)
          push(4, k, range_vaddr(stream_descriptor[4][k], 2));
        wait_drain();
        out_hold[4] = 1'b1;
        for (int i = 0; i < 8; i++)
          push(4, i % 4, range_vaddr(stream_descriptor[4][i % 4], 2, 32 * i));
        wait_edges(20);
        issue_command(2'd2, write_edge);
        for (int i = 0; i < 4; i++) begin
          expect_status(INV_BUSY, INV_BUSY | INV_DONE, "while a slice holds old results");
          wait_edges(30);
        end
        write_register(INV_CMD, 32'h0, SLVERR);
        write_register(INV_INDEX, 32'h3, SLVERR);
        write_register(INV_PAGE_LO, 32'h1234, SLVERR);
        write_register(INV_PAGE_HI, 32'h7, SLVERR);
        expect_register(INV_INDEX, 32'h5A);
        expect_register(INV_PAGE_LO, page[31:0]);
        expect_register(INV_PAGE_HI, 32'(page[35:32]), 32'hf);
        expect_status(INV_BUSY, INV_BUSY | INV_DONE, "after refused writes");
        out_hold[4] = 1'b0;
        finish_invalidation(write_edge);
        wait_edges(100);
        expect_status(0, INV_BUSY | INV_DONE, "after the only command completed");
        wait_drain();
      end
      held_result_commands();

      // tlb way choice and stale ways
      tlb_way_sweep(2);
      tlb_revive_round(0, 8'hFE);
      tlb_revive_round(1, 8'h01);
      held_prefetch_sweep();
      stale_search_engines();
      range_entries_kept();
      replay_during_rewind(12);

      // by-page commands on unrelated pages while every stream walks; they go
      // on until the walks end and could outlast the request watchdog, and
      // each read takes longer than the gap between commands, so a walker
      // that restarts every lookup at each command is caught
      latency_min = 150;
      latency_max = 200;
      request_timeout = 9000;
      begin
        longint start;
        int     commands;
        start = edge_count;
        commands = 0;
        for (int s = 0; s < 8; s++)
          for (int k = 0; k < 4; k++)
            push(s, k, {new_far_page(), 12'h0});
        while (commands < 250 && (board.outstanding() != 0 || queued_requests() != 0)) begin
          invalidate(2'd2, new_gap_page(commands % 60, 1'b0));
          commands++;
        end
        $display("note: walks ended %0d cycles into a burst of %0d by-page commands", edge_count - start, commands);
      end
      wait_drain();
      request_timeout = 20000;
      latency_min = 3;
      latency_max = 12;
      latency_probe();
    endtask

    // long, reordered reads across an invalidation, a core reset and a stall

    task test_reorder();
      bit [35:0] pages[$];
      latency_min = 100;
      latency_max = 300;
      setup(64, 1'b1, 2);
      warm_streams();
      set_pressure(10, 80, 20, 30);

      for (int s = 0; s < 8; s++)
        for (int k = 0; k < 2; k++)
          for (int i = 0; i < 2; i++) begin
            bit [35:0] page;
            page = new_far_page();
            pages.push_back(page);
            push(s, k, {page, 12'h0});
          end
      for (int s = 0; s < 8; s++)
        for (int i = 0; i < 40; i++)
          push(s, 2 + i % 2, range_vaddr(stream_descriptor[s][2 + i % 2], 1 + i / 8, 32 * (i % 8)));
      wait_edges(250);
      if (reads_outstanding() < 2)
        fail("too few reads outstanding for the reordering case");
      begin_mutation();
      foreach (pages[i])
        if (i % 2 == 0)
          model_now.map_page(pages[i], $urandom, 2'b11);
      apply_mutation();
      invalidate(2'd0);
      wait_drain();
      foreach (pages[i])
        push((i + 3) % 8, i % 4, {pages[i], 12'h0});
      wait_drain();

      // core reset while walks and an address handshake are pending
      for (int s = 0; s < 8; s++)
        for (int k = 0; k < 4; k++)
          push(s, k, {new_far_page(), 12'h0});
      wait_edges(150);
      ar_block = 1'b1;
      wait_edges(20);
      reset_pulse(CORE_RESET_MIN, 0);
      ar_block = 1'b0;
      wait_edges(CORE_RESET_LAG + 4);
      for (int s = 0; s < 8; s++)
        for (int k = 0; k < 4; k++) begin
          push(s, k, {new_far_page(), 12'h0});
          push(s, k, range_vaddr(stream_descriptor[s][k], 2));
        end
      wait_drain();

      // every stream misses while the memory port is stalled
      ar_block = 1'b1;
      request_timeout = 40000;
      for (int s = 0; s < 8; s++)
        for (int k = 0; k < 4; k++) begin
          push(s, k, {new_far_page(), 12'h0});
          push(s, k, {new_gap_page(stream_descriptor[s][k]), 12'h0});
        end
      wait_edges(3000);
      ar_block = 1'b0;
      wait_drain(40000);
      request_timeout = 20000;
      latency_min = 3;
      latency_max = 12;
      set_pressure(0, 100, 0, 0);
      move_descriptor(17, 36'h31, 4);
      latency_probe();
    endtask

    // core reset alone

    task check_kept_registers();
      expect_register(CONTROL, control_value, 32'h7);
      expect_register(DESC_BASE_LO, {model_now.desc_base[31:4], 4'h0});
      expect_register(DESC_COUNT, model_now.desc_count);
      expect_register(ROOT_LO, {model_now.root[31:12], 12'h0});
    endtask

    task core_reset_in_traffic(int cycles);
      longint accepted;
      random_traffic(10);
      wait_edges(200 + $urandom_range(100));
      fork
        reset_pulse(cycles, 0);
        begin
          bit [31:0] data;
          for (int i = 0; i < 4; i++)
            read_register(CONTROL, data);
          if (data[2:0] !== control_value[2:0])
            fail("CONTROL changed during a core reset");
        end
      join
      wait_edges(CORE_RESET_LAG + 4);
      $display("note: core reset of %0d cycles: ready back %0d edges after rst_n rose, first request taken at +%0d",
               cycles, ready_return_edge - core_high_edge, first_accept_after_reset - core_high_edge);
      if (queued_requests() != 0 && first_accept_after_reset != ready_return_edge)
        fail("no request was taken in the first cycle of ready after the core reset");
      first_accept_after_reset = NEVER;
      check_kept_registers();
      wait_drain();
    endtask

    task test_reset_core();
      bit [31:0] status;
      latency_min = 5;
      latency_max = 40;
      setup(64, 1'b1, 2);
      warm_streams();
      tlb_reset_sweep();
      set_pressure(10, 80, 10, 10);

      core_reset_in_traffic(CORE_RESET_MIN);
      core_reset_in_traffic(CORE_RESET_MIN + 1 + $urandom_range(8));
      core_reset_in_traffic(CORE_RESET_MIN);

      // a core reset during an invalidation aborts it
      for (int k = 0; k < 4; k++)
        push(2, k, range_vaddr(stream_descriptor[2][k], 1));
      wait_drain();
      out_hold[2] = 1'b1;
      for (int i = 0; i < 8; i++)
        push(2, i % 4, range_vaddr(stream_descriptor[2][i % 4], 1, 32 * i));
      wait_edges(20);
      begin
        longint write_edge;
        issue_command(2'd0, write_edge);
      end
      wait_edges(20);
      expect_status(INV_BUSY, INV_BUSY | INV_DONE | INV_ABORTED, "before the core reset");
      reset_pulse(CORE_RESET_MIN, 0);
      out_hold[2] = 1'b0;
      wait_edges(CORE_RESET_LAG + 4);
      wait_not_busy(status);
      if ((status & (INV_DONE | INV_ABORTED)) !== INV_ABORTED)
        fail($sformatf("STATUS 0x%0h after a core reset during an invalidation, expected INV_ABORTED", status));
      write_register(STATUS, INV_ABORTED);
      expect_status(0, INV_ABORTED, "after clearing INV_ABORTED");
      wait_drain();

      // a core reset in each cycle around the last acknowledge and its crossing
      // into the configuration domain; the command ends exactly once
      for (int k = 0; k < 14; k++) begin
        longint write_edge;
        out_hold[2] = 1'b1;
        for (int i = 0; i < 8; i++)
          push(2, i % 4, range_vaddr(stream_descriptor[2][i % 4], 1, 32 * i));
        wait_edges(20);
        issue_command(2'd0, write_edge);
        wait_edges(10);
        fork
          begin
            wait_edges(4);
            out_hold[2] = 1'b0;
          end
          begin
            wait_edges(k);
            reset_pulse(CORE_RESET_MIN, 0);
          end
        join
        wait_edges(CORE_RESET_LAG + 4);
        wait_not_busy(status);
        if ((status & (INV_DONE | INV_ABORTED)) !== INV_DONE && (status & (INV_DONE | INV_ABORTED)) !== INV_ABORTED)
          fail($sformatf("STATUS 0x%0h after a core reset %0d cycles from the acknowledges, expected one of INV_DONE and INV_ABORTED",
                         status, k));
        write_register(STATUS, INV_DONE | INV_ABORTED);
        wait_drain();
      end

      // commands written around the end of a core reset
      for (int k = 0; k < 20; k++) begin
        longint write_edge;
        longint low_edge;
        bit     need_done;
        bit     need_abort;

        // the reset starts on alternate phases of cfg_clk, so the writes
        // fall on both even and odd edges from it
        wait_edges(k % 2);
        fork
          reset_pulse(CORE_RESET_MIN, 0);
          begin
            wait_edges(k - k % 2);
            issue_command(2'd0, write_edge, 1'b0, OKAY, 0);
          end
        join
        low_edge = core_low_edge;
        wait_edges(CORE_RESET_LAG + 4);
        wait_not_busy(status);

        // the walker is held in reset from low_edge + 5, so a command written
        // from low_edge + 4 on waits and is launched after the reset; one
        // launched from low_edge + 1 to + 4 cannot have collected its
        // acknowledges before the walker is reset
        need_done = write_edge >= low_edge + CORE_RESET_LAG - 1;
        need_abort = !need_done && write_edge >= low_edge;
        $display("note: command written at core reset + %0d: STATUS 0x%0h", write_edge - low_edge, status);
        if (need_done && (status & (INV_DONE | INV_ABORTED)) !== INV_DONE)
          fail($sformatf("command written at edge %0d, core reset from %0d: STATUS 0x%0h, expected INV_DONE",
                         write_edge, low_edge, status));
        if (need_abort && (status & (INV_DONE | INV_ABORTED)) !== INV_ABORTED)
          fail($sformatf("command written at edge %0d, core reset from %0d: STATUS 0x%0h, expected INV_ABORTED",
                         write_edge, low_edge, status));
        if ((status & (INV_DONE | INV_ABORTED)) == 0)
          fail($sformatf("command written at edge %0d, core reset from %0d: lost (STATUS 0x%0h)",
                         write_edge, low_edge, status));
        write_register(STATUS, INV_DONE | INV_ABORTED);
      end
      expect_status(0, INV_BUSY | INV_DONE | INV_ABORTED, "after the reset sweep");

      // later invalidations still work
      warm_streams();
      move_descriptor(40, 36'h9, 2);
      set_pressure(0, 100, 0, 0);
      latency_probe();
    endtask

    // configuration reset alone

    task check_reset_registers(bit [31:0] settable = 0);
      bit [11:0] names[9];
      names = '{CONTROL, DESC_BASE_LO, DESC_BASE_HI, DESC_COUNT, ROOT_LO, ROOT_HI, INV_INDEX, INV_PAGE_LO, INV_PAGE_HI};
      foreach (names[i])
        expect_register(names[i], 0);
      expect_status(0, 32'h1e & ~settable, "after a configuration reset");
    endtask

    task test_reset_cfg();
      bit [31:0] status;
      latency_min = 5;
      latency_max = 30;
      setup(64, 1'b1, 2);
      warm_streams();

      // each phase of a transfer, with hits running and no reprogramming
      for (int p = 0; p < 12; p++) begin
        bit [31:0] data;
        bit [1:0]  resp;
        longint    at_edge;
        bit        aborted;
        b_stall_pct = p % 3 == 2 ? 90 : 30;
        r_wait_pct = p % 3 == 2 ? 90 : 30;
        for (int s = 0; s < 8; s++)
          for (int i = 0; i < 30; i++)
            push(s, i % 4, range_vaddr(stream_descriptor[s][i % 4], 1, 32 * i));
        fork
          cfg_write(INV_INDEX, 32'h100 + p, resp, at_edge, aborted, 4'hF, p % 2, (p / 2) % 3);
          cfg_read(STATUS, data, resp, at_edge, aborted);
          begin
            wait_edges(p);
            reset_pulse(0, CFG_RESET_MIN);
          end
        join
        fork
          read_register(CONTROL, data);
          write_register(INV_PAGE_HI, 32'h3);
        join
        if (data !== 0)
          fail($sformatf("CONTROL reads 0x%0h after a configuration reset", data));
        write_register(INV_PAGE_HI, 32'h0);
        check_reset_registers();
        wait_drain();
      end
      b_stall_pct = 30;
      r_wait_pct = 30;
      program_registers(ENABLE | IRQ_ENABLE | PREFETCH_ENABLE);

      // lookups in progress keep their values, and no lookup starts with ENABLE
      // at 0; one miss for each of the four engines, so all are in progress
      latency_min = 150;
      latency_max = 250;
      for (int s = 0; s < 4; s++)
        push(s, 0, {new_far_page(), 12'h0});
      wait_edges(120);
      reset_pulse(0, CFG_RESET_MIN);
      for (int s = 4; s < 8; s++)
        for (int k = 0; k < 2; k++)
          push(s, k, {new_far_page(), 12'h0}, 8'd0, 1'b0, 1'b0, 1'b1);
      for (int s = 0; s < 8; s++)
        for (int i = 0; i < 40; i++)
          push(s, 2 + i % 2, range_vaddr(stream_descriptor[s][2 + i % 2], 1, 32 * (i % 32)));
      begin
        longint start;
        longint reads;
        start = edge_count;
        while (edge_count - start < 20000) begin
          int left;
          left = 0;
          for (int s = 0; s < 4; s++)
            for (int k = 0; k < 4; k++)
              left += board.pending[s][k].size();
          if (left == 0)
            break;
          @(posedge clk);
        end
        wait_edges(60);
        reads = ar_count;
        wait_edges(1500);
        if (ar_count != reads)
          fail($sformatf("%0d reads while ENABLE was 0 after a configuration reset", ar_count - reads));
      end
      latency_min = 5;
      latency_max = 30;
      program_registers(ENABLE | IRQ_ENABLE | PREFETCH_ENABLE);
      wait_drain();

      // an invalidation runs on through a configuration reset and sets no status bit
      for (int k = 0; k < 4; k++)
        push(5, k, range_vaddr(stream_descriptor[5][k], 1));
      wait_drain();
      out_hold[5] = 1'b1;
      for (int i = 0; i < 8; i++)
        push(5, i % 4, range_vaddr(stream_descriptor[5][i % 4], 1, 32 * i));
      wait_edges(20);
      begin
        longint write_edge;
        write_operand(2'd2, new_gap_page(9));
        issue_command(2'd2, write_edge);
      end
      wait_edges(20);
      reset_pulse(0, CFG_RESET_MIN);
      expect_status(INV_BUSY, INV_BUSY | INV_DONE, "after a configuration reset during an invalidation");
      out_hold[5] = 1'b0;
      wait_not_busy(status);
      if ((status & (INV_DONE | INV_ABORTED)) !== 0)
        fail($sformatf("STATUS 0x%0h after an invalidation that a configuration reset crossed", status));
      if (cfg_irq !== 1'b0)
        fail("cfg_irq high after a configuration reset");
      program_registers(ENABLE | IRQ_ENABLE | PREFETCH_ENABLE);
      wait_drain();

      // the same with the reset in each cycle around the last acknowledge and
      // its crossing into the configuration domain
      for (int k = 0; k < 14; k++) begin
        longint write_edge;
        out_hold[5] = 1'b1;
        for (int i = 0; i < 8; i++)
          push(5, i % 4, range_vaddr(stream_descriptor[5][i % 4], 1, 32 * i));
        wait_edges(20);
        write_operand(2'd2, new_gap_page(9));
        issue_command(2'd2, write_edge);
        wait_edges(10);
        fork
          begin
            wait_edges(6);
            out_hold[5] = 1'b0;
          end
          begin
            wait_edges(k);
            reset_pulse(0, CFG_RESET_MIN);
          end
        join
        wait_not_busy(status);
        if ((status & (INV_DONE | INV_ABORTED)) !== 0)
          fail($sformatf("STATUS 0x%0h after a configuration reset %0d cycles from the acknowledges", status, k));
        program_registers(ENABLE | IRQ_ENABLE | PREFETCH_ENABLE);
        expect_status(0, INV_DONE | INV_ABORTED, "after re-enabling");
        if (cfg_irq !== 1'b0)
          fail("cfg_irq high after a configuration reset");
        wait_drain();
      end

      // mid-traffic, with misses
      set_pressure(10, 80, 10, 10);
      random_traffic(8);
      wait_edges(150);
      reset_pulse(0, CFG_RESET_MIN);

      // lookups in progress run on, and one that ends with a fault may set FAULT
      check_reset_registers(FAULT);
      program_registers(ENABLE | IRQ_ENABLE | PREFETCH_ENABLE);
      wait_drain();
      move_descriptor(21, 36'h5, 3);
      set_pressure(0, 100, 0, 0);
      latency_probe();
    endtask

    // prefetch fills against a command

    function string fill_outcome(bit dropped);
      if (dropped)
        return "dropped";
      return "installed";
    endfunction

    function string kind_name(bit [1:0] kind);
      if (kind == 2'd0)
        return "all";
      if (kind == 2'd1)
        return "by-index";
      return "by-page";
    endfunction

    function int reads_of(bit [39:0] beat);
      return beat_reads.exists(beat) ? beat_reads[beat] : 0;
    endfunction

    task wait_read(bit [39:0] beat, int earlier, string what);
      longint start;
      start = edge_count;
      while (reads_of(beat) == earlier && edge_count - start < 2000)
        @(posedge clk);
      if (reads_of(beat) == earlier)
        fail($sformatf("no read of %s was seen", what));
    endtask

    // the held read is released lag edges after a cfg_clk edge and the command
    // is written from 8 edges after it; offset is the edge of the read's data
    // handshake less the write edge
    task release_against_command(bit [1:0] kind, int lag, output int offset);
      longint write_edge;
      @(posedge cfg_clk);
      fork
        begin
          wait_edges(8);
          issue_command(kind, write_edge, 1'b0, OKAY, 0);
        end
        begin
          wait_edges(lag);
          hold_read = 1'b0;
        end
      join
      finish_invalidation(write_edge);
      wait_memory_quiet(40);
      if (hold_taken_edge == NEVER)
        fail("the held read never returned");
      offset = int'(hold_taken_edge - write_edge);
    endtask

    // a search ends with the read of the descriptor that it finds, so holding
    // that beat holds the demand fill; a by-page command makes no search stale
    task demand_fill_trial(int index, int lag, output int offset, output bit dropped);
      bit [39:0] beat;
      int        earlier;
      beat = 40'(model_now.descriptor_addr(index) >> 4);
      invalidate(2'd0);
      write_operand(2'd2, new_gap_page(50, 1'b0));
      hold_beat = beat;
      hold_read = 1'b1;
      hold_taken_edge = NEVER;
      earlier = reads_of(beat);
      push(0, 1, range_vaddr(index, 1));
      wait_read(beat, earlier, $sformatf("descriptor %0d", index));
      release_against_command(2'd2, lag, offset);
      wait_drain();
      wait_memory_quiet(40);
      dropped = reads_of(beat) - earlier > 1;
    endtask

    // the prefetch of index + 1 is held, and for kinds all and by index the
    // descriptor changes under it, so the fill carries the old entry
    task prefetch_fill_trial(int stream, int index, bit [1:0] kind, int lag, output int offset, output range_t old);
      bit [39:0] beat;
      int        next;
      int        earlier;
      next = index + 1;
      beat = 40'(model_now.descriptor_addr(next) >> 4);
      invalidate(2'd0);
      push(0, stream, range_vaddr(index, 1));
      wait_drain();
      wait_memory_quiet(20);
      hold_beat = beat;
      hold_read = 1'b1;
      hold_taken_edge = NEVER;
      earlier = reads_of(beat);
      push(0, stream, range_vaddr(index, range_pages(index) - 1));
      wait_drain();
      wait_read(beat, earlier, $sformatf("descriptor %0d by the prefetch", next));
      old = model_now.entry(next);
      if (kind != 2'd2)
        model_now.set_descriptor(next, old.base, old.limit, old.offset + 36'h4000, old.perm);
      write_operand(kind, kind == 2'd1 ? 36'(next) : new_gap_page(50, 1'b0));
      release_against_command(kind, lag, offset);
    endtask

    // a request of the stream in the next range hits the prefetched entry or misses
    task next_range_probe(int stream, int index, output bit missed);
      longint reads;
      reads = ar_count;
      push(0, stream, range_vaddr(index + 1, 1));
      wait_drain();
      wait_memory_quiet(20);
      missed = ar_count != reads;
    endtask

    // the edges at which a fill reaches the slice pin are not seen at the
    // ports, so every sweep releases the held read from 6 edges before the
    // write edge to past INV_DONE, and the held window of the demand fills
    // places the prefetch fills against the clearing edge
    task test_late_prefetch();
      int d;
      int searched;
      int offsets[$];
      bit drops[$];
      int first_drop;
      int last_drop;
      int held_edges;
      int fill_at_clear;
      latency_min = 2;
      latency_max = 4;
      setup(64, 1'b1, 2);
      d = 20;
      searched = model_now.desc_count / 2;

      // demand range fills against a by-page command
      for (int lag = 3; lag < 23; lag++) begin
        int offset;
        bit dropped;
        demand_fill_trial(searched, lag, offset, dropped);
        offsets.push_back(offset);
        drops.push_back(dropped);
      end
      first_drop = 1000;
      last_drop = -1000;
      foreach (offsets[i])
        if (drops[i]) begin
          if (offsets[i] < first_drop)
            first_drop = offsets[i];
          if (offsets[i] > last_drop)
            last_drop = offsets[i];
        end
      if (last_drop < first_drop) begin
        fail("no demand fill was held in the slice at the clearing edge");
        return;
      end
      $display("note: demand fills with data at write %0d to %0d were held at the clearing edge", first_drop, last_drop);
      foreach (offsets[i])
        if (drops[i] != (offsets[i] >= first_drop && offsets[i] <= last_drop))
          fail($sformatf("demand fill with data at write %0d %s outside one held window", offsets[i],
                         fill_outcome(drops[i])));
      if (offsets[0] >= first_drop || offsets[$] <= last_drop + 2)
        fail("the demand sweep does not reach past both ends of the held window");
      held_edges = last_drop - first_drop + 1;

      // prefetch fills against a by-page command; the first dropped one is the
      // earliest held, since both kinds of range fill take one path in the slice
      offsets.delete();
      drops.delete();
      for (int lag = 3; lag < 23; lag++) begin
        int     offset;
        range_t old;
        bit     missed;
        prefetch_fill_trial(lag & 3, d, 2'd2, lag, offset, old);
        next_range_probe(lag & 3, d, missed);
        offsets.push_back(offset);
        drops.push_back(missed);
      end
      first_drop = 1000;
      foreach (offsets[i])
        if (drops[i] && offsets[i] < first_drop)
          first_drop = offsets[i];
      if (first_drop == 1000 || offsets[0] >= first_drop) begin
        fail("no prefetch fill was installed before the clearing edge and then one held there");
        return;
      end
      fill_at_clear = first_drop + held_edges;
      $display("note: prefetch fill at the pin at the clearing edge for data at write %0d, held for %0d edges",
               fill_at_clear, held_edges);
      foreach (offsets[i])
        if (drops[i] == model_now.prefetch_fill_kept(2'd2, 1'b0, offsets[i] - fill_at_clear, held_edges))
          fail($sformatf("by-page command: prefetch fill at the pin at clearing edge %0d %s", offsets[i] - fill_at_clear,
                         fill_outcome(drops[i])));
      check_pin_edges(offsets, fill_at_clear, "by-page");

      // kinds all and by index of the prefetched descriptor change it, so a
      // kept fill gives the old offset until the next command
      for (int kind = 0; kind < 2; kind++) begin
        offsets.delete();
        for (int lag = 3; lag < 23; lag++) begin
          int     offset;
          range_t old;
          bit     kept;
          bit     missed;
          prefetch_fill_trial(lag & 3, d, 2'(kind), lag, offset, old);
          kept = model_now.prefetch_fill_kept(2'(kind), 1'b1, offset - fill_at_clear, held_edges);
          if (kept)
            model_now.hold_entry(0, d + 1, old);
          next_range_probe(lag & 3, d, missed);
          offsets.push_back(offset);
          if (missed == kept)
            fail($sformatf("%s command: prefetch fill at the pin at clearing edge %0d %s", kind_name(2'(kind)),
                           offset - fill_at_clear, fill_outcome(missed)));
        end
        check_pin_edges(offsets, fill_at_clear, kind_name(2'(kind)));
      end
      invalidate(2'd0);
      move_descriptor(40, 36'h11, 3);
      latency_probe();
    endtask

    // the sweep must place a fill at the pin at the edge before the clearing
    // edge, at it and one edge after it
    task check_pin_edges(int offsets[$], int fill_at_clear, string kind);
      for (int pin = -1; pin <= 1; pin++) begin
        int found[$];
        found = offsets.find_index(x) with (x == fill_at_clear + pin);
        if (found.size() == 0)
          fail($sformatf("%s sweep put no prefetch fill at the pin at clearing edge %0d", kind, pin));
      end
      if (offsets[$] < fill_at_clear + 8)
        fail($sformatf("%s sweep ends %0d edges after the clearing edge", kind, offsets[$] - fill_at_clear));
    endtask

    // both resets, from a random start

    task test_reset_both();
      if ($test$plusargs("verilator+rand+reset+2")) begin
        if ($isunknown(start_probe))
          $display("note: four-state start, the random start is not applied");
        else if (start_probe == 0)
          fail("random start state requested but bench variables start at 0");
        else
          $display("note: random start state applied (probe 0x%0h)", start_probe);
      end
      latency_min = 5;
      latency_max = 30;
      setup(64, 1'b1, 2, CORE_RESET_MIN, CFG_RESET_MIN);
      warm_streams();
      set_pressure(10, 80, 10, 10);
      for (int r = 0; r < 3; r++) begin
        random_traffic(8);
        wait_edges(150 + 40 * r);
        if (r == 2) begin
          fork
            reset_pulse(CORE_RESET_MIN, 0);
            begin
              wait_edges(2);
              reset_pulse(0, CFG_RESET_MIN);
            end
          join
        end else
          reset_pulse(CORE_RESET_MIN, CFG_RESET_MIN);
        wait_edges(CORE_RESET_LAG + 4);
        check_reset_registers();
        program_registers(ENABLE | IRQ_ENABLE | PREFETCH_ENABLE);
        wait_drain();
      end
      move_descriptor(33, 36'h3, 3);
      set_pressure(0, 100, 0, 0);
      latency_probe();
    endtask

    task run_test();
      case (test_name)
        "workload": test_workload();
        "traffic": test_traffic();
        "errors": test_errors();
        "invalidate": test_invalidate();
        "reorder": test_reorder();
        "reset_core": test_reset_core();
        "reset_cfg": test_reset_cfg();
        "reset_both": test_reset_both();
        "late_prefetch": test_late_prefetch();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      wait_drain();
    endtask

    function void print_summary();
      $display("note: %0d requests accepted, %0d outputs, %0d left; %0d reads, %0d of them prefetches",
               board.accepted, board.translated, board.outstanding(), ar_count, prefetch_reads);
    endfunction

    // run

  endclass

  test_sequence tests;

  bit finished;

  task automatic finish_run();
      if (finished)
      return;
    finished = 1'b1;
    $display("FIGURE hit_latency_cycles %0d", latency_figure);
    if (latency_count == 0)
      fail("no hit latency was measured");
    if (invalidation_count != 0) begin
      $display("FIGURE invalidation_cycles %0d", invalidation_figure);
      if (invalidation_figure < 0)
        fail("no invalidation delay was measured");
    end
    tests.print_summary();
    if (failures == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL");
      $error("%0d checks failed", failures);
    end
    $finish;
  endtask

  initial begin : watchdog
    longint limit;
    finished = 1'b0;
    limit = 200000;
    void'($value$plusargs("watchdog=%d", limit));
    wait (edge_count >= limit);
    fail($sformatf("watchdog: run not finished after %0d cycles", limit));
    finish_run();
  end

  initial begin : run
    tests = new();
    tests.run_test();
    finish_run();
  end

endmodule
