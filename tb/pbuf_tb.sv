`timescale 1ns/1ps

// Self-checking top-level testbench of the packet buffer slice
module pbuf_tb;

  localparam int PORTS = 4;
  localparam int BANKS = 16;
  localparam int ROWS = 256;
  localparam int HANDLE_LATENCY = 2;
  localparam int READ_LATENCY = 6;
  localparam int NEVER = 32'h7fff_ffff;
  localparam int RING_IDS = 1024;
  localparam int HISTORY = 4;

  // Throughput is referred to the specified core clock, so a run at another period gives the same figures.
  localparam real SPEC_PERIOD_NS = 0.888;
  localparam real RING_PERIOD_NS = 5.0;

  // ring commands, answers and registers
  localparam logic [3:0] CMD_READ = 4'h1;
  localparam logic [3:0] CMD_WRITE = 4'h2;
  localparam logic [3:0] CMD_SNAPSHOT = 4'h3;
  localparam logic [3:0] CMD_SNAPSHOT_CLEAR = 4'h4;
  localparam logic [3:0] ANSWER_BUSY = 4'hE;
  localparam logic [3:0] ANSWER_ERROR = 4'hF;
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_BANK_MASK = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_STICKY = 8'h10;
  localparam logic [7:0] REG_DROPS = 8'h11;
  localparam logic [7:0] REG_STALLS = 8'h12;
  localparam logic [31:0] ID_VALUE = 32'h5042_5546;

  // row states seen by the queue manager
  localparam logic [1:0] ROW_FREE = 2'd0;
  localparam logic [1:0] ROW_OFFERED = 2'd1;
  localparam logic [1:0] ROW_GIVEN = 2'd2;
  localparam logic [1:0] ROW_STORED = 2'd3;

  // read modes
  localparam int READ_NONE = 0;
  localparam int READ_UNIFORM = 1;
  localparam int READ_HAMMER = 2;

  // timing rules of the interface
  localparam int MASK_DELAY = 8;
  localparam int SNAPSHOT_BOUND = 10;
  localparam int SHORT_RESET_CYCLES = 1;
  localparam int SHORT_RING_RESET_CYCLES = 2;

  // Bounds the interface leaves open. They are loose, to catch a port or a snapshot that never comes back.
  localparam int FIRST_READY_BOUND = 16;
  localparam int RELEASE_SNAPSHOT_BOUND = 14;
  localparam int STALL_LIMIT = 400;

  // ports
  logic          clk;
  logic          rst_n;
  logic          ring_clk;
  logic          ring_rst_n;
  logic          scan_en;
  logic          test_mode;
  logic [15:0]   scan_in;
  wire  [15:0]   scan_out;
  logic [3:0]    ing_valid;
  logic [3:0]    ing_last;
  wire  [3:0]    ing_ready;
  logic [511:0]  ing_data;
  wire  [3:0]    egr_valid;
  wire  [511:0]  egr_data;
  logic [15:0]   qm_free_valid;
  wire  [15:0]   qm_free_ready;
  logic [127:0]  qm_free_row;
  logic [3:0]    qm_rd_valid;
  logic [15:0]   qm_rd_bank;
  logic [31:0]   qm_rd_row;
  wire  [3:0]    qm_hdl_valid;
  wire  [3:0]    qm_hdl_last;
  wire  [15:0]   qm_hdl_bank;
  wire  [31:0]   qm_hdl_row;
  wire  [47:0]   qm_hdl_pkt;
  wire  [39:0]   qm_hdl_cell;
  wire  [23:0]   qm_hdl_oport;
  logic          ring_in_valid;
  logic [47:0]   ring_in_data;
  wire           ring_out_valid;
  wire  [47:0]   ring_out_data;

  pbuf dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .ing_valid      (ing_valid),
    .ing_last       (ing_last),
    .ing_ready      (ing_ready),
    .ing_data       (ing_data),
    .egr_valid      (egr_valid),
    .egr_data       (egr_data),
    .qm_free_valid  (qm_free_valid),
    .qm_free_ready  (qm_free_ready),
    .qm_free_row    (qm_free_row),
    .qm_rd_valid    (qm_rd_valid),
    .qm_rd_bank     (qm_rd_bank),
    .qm_rd_row      (qm_rd_row),
    .qm_hdl_valid   (qm_hdl_valid),
    .qm_hdl_last    (qm_hdl_last),
    .qm_hdl_bank    (qm_hdl_bank),
    .qm_hdl_row     (qm_hdl_row),
    .qm_hdl_pkt     (qm_hdl_pkt),
    .qm_hdl_cell    (qm_hdl_cell),
    .qm_hdl_oport   (qm_hdl_oport),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  typedef struct packed {
    logic [31:0]  edge_number;
    logic [127:0] data;
    logic         last;
    logic         first;
    logic [11:0]  packet;
    logic [9:0]   cell_index;
    logic [5:0]   oport;
  } accepted_cell_t;

  typedef struct packed {
    logic [31:0]  edge_number;
    logic [3:0]   bank;
    logic [7:0]   row;
    logic         defined;
  } read_request_t;

  typedef struct packed {
    logic [31:0]  edge_number;
    logic [127:0] data;
  } write_record_t;

  typedef struct packed {
    logic        valid;
    logic [47:0] word;
    logic [31:0] id;
    logic [31:0] capture_edge;
    logic        core_held;
  } ring_slot_t;

  // run set-up
  string       test_name;
  int unsigned seed;
  real         period_ns;
  real         ring_offset_ns;
  int          watchdog_cycles;
  int          error_count;
  bit          bench_running;

  // random streams, one for each process so that the simulators agree
  logic [63:0] core_rng;
  logic [63:0] ring_rng;
  logic [63:0] test_rng;

  // core timeline
  int          posedge_count;
  int          cycle;
  int          reset_edge;
  int          release_edge;
  bit          core_in_reset;
  bit          both_resets;
  int          ready_reset_lag;
  int          core_reset_lag;
  int          checks_from;
  bit          ingress_ready_seen [PORTS];
  bit          free_ready_seen [BANKS];
  bit          free_ready_before [BANKS];
  bit          offer_taken_before [BANKS];
  logic [27:0] held_outputs;

  // ring timeline
  int          ring_posedge_count;
  int          ring_cycle;
  int          core_edges_at_ring_edge;
  int          ring_reset_edge;
  int          ring_release_edge;
  int          ring_checks_from;
  logic        ring_held_valid;

  // traffic knobs
  int          load_percent;
  bit          ingress_hold;
  int          length_min;
  int          length_max;
  int          long_percent;
  int          long_max;
  int          forced_length [PORTS];
  bit          offer_enable [BANKS];
  int          offer_budget [BANKS];
  int          pool_limit;
  bit          offer_oldest;
  int          reuse_percent;
  int          early_offer_percent;
  int          double_offer_percent;
  int          hammer_percent;
  bit          hammer_pinned;
  int          read_mode;
  int          read_threshold;
  logic [BANKS-1:0] hammer_banks;
  int          hammer_keep;
  int          fresh_percent;
  int          drop_percent;
  logic [BANKS-1:0] drop_next_bank;
  int          conflict_lanes;
  bit          junk_reads;
  bit          expect_flow;

  // ingress senders
  logic [127:0] sender_data [PORTS];
  bit          sender_valid [PORTS];
  bit          sender_last [PORTS];
  int          sender_left [PORTS];

  // what the block is expected to do with each port's cells
  logic [11:0] model_packet [PORTS];
  logic [9:0]  model_cell [PORTS];
  logic [5:0]  model_oport [PORTS];
  bit          model_first [PORTS];
  bit          model_open [PORTS];
  bit          model_drop [PORTS];
  int          model_drops [PORTS];
  bit          first_after_reset [PORTS];
  accepted_cell_t handle_queue [PORTS][$];

  // queue manager, whose stored entries carry bit 8 once their row has been offered again
  logic [1:0]   row_state [BANKS][ROWS];
  bit           row_used [BANKS][ROWS];
  write_record_t row_history [BANKS][ROWS][$];
  logic [7:0]   free_rows [BANKS][$];
  logic [7:0]   parked_rows [BANKS][$];
  logic [7:0]   given_rows [BANKS][$];
  logic [8:0]   stored_rows [BANKS][$];
  logic [7:0]   pinned_rows [BANKS][$];
  logic [11:0]  release_list [$];
  logic [11:0]  fresh_list [$];
  int           stored_count;
  int           rows_used_count;
  bit           offer_valid [BANKS];
  logic [7:0]   offer_row [BANKS];
  bit           offer_double [BANKS];
  bit           double_offered [BANKS][ROWS];
  int           bank_cells [BANKS];
  int           watch_bank;
  int           watch_edges [$];
  bit           qm_drop_packet [PORTS];
  read_request_t read_queue [PORTS][$];
  int           bank_forbid_edge [BANKS];
  int           bank_last_used [BANKS];

  // reset bookkeeping
  bit           accepted_since_release [PORTS];
  int           waiting_cycles [PORTS];
  bit           stall_reported [PORTS];
  int           transfers_at_last_edge;
  int           offers_at_last_edge;
  int           junk_served;

  // accesses at the first edges after a core or ring reset that may take them
  int           rows_at_first_edge;
  int           cells_at_first_edge;
  int           reads_at_first_edge;
  int           ring_words_at_first_edge;

  // measurements
  bit           window_open;
  int           window_cycles;
  int           window_accepted;
  int           window_reads;
  int           window_valid_port_cycles;
  int           window_stalls;
  int           stall_counter;
  int           handle_latency_min;
  int           handle_latency_max;
  int           read_latency_min;
  int           read_latency_max;
  int           accepted_total;
  int           handles_total;
  int           reads_total;
  int           dropped_total;
  int           lost_total;
  int           conflicts_total;
  int           qm_dropped_total;
  int           early_offers_total;
  int           deferred_pairs;

  // ring agent
  logic [47:0]  ring_tx_word [$];
  int           ring_tx_id [$];
  int           ring_next_id;
  bit           ring_done [RING_IDS];
  bit           ring_answered [RING_IDS];
  logic [47:0]  ring_result [RING_IDS];
  ring_slot_t   ring_slot_new;
  ring_slot_t   ring_slot_old;
  logic [15:0]  ring_mask_model;
  bit           snapshot_pending;
  bit           snapshot_abandoned;
  bit           snapshot_done;
  int           snapshot_deadline;
  bit           snapshot_in_core_reset;
  int           ring_words_total;

  // Random numbers

  // Each stream is advanced in place. An inout state argument passed on between functions was seen to be
  // miscompiled when the simulator splits its generated code.
  function automatic logic [63:0] advance(input logic [63:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state;
  endfunction

  function automatic logic [31:0] core_draw();
    core_rng = advance(core_rng);
    return core_rng[63:32] ^ core_rng[31:0];
  endfunction

  function automatic int core_below(input int limit);
    logic [31:0] value;
    value = core_draw();
    return limit <= 1 ? 0 : int'(value % limit);
  endfunction

  function automatic bit core_chance(input int percent);
    return core_below(100) < percent;
  endfunction

  function automatic logic [31:0] test_draw();
    test_rng = advance(test_rng);
    return test_rng[63:32] ^ test_rng[31:0];
  endfunction

  function automatic int test_below(input int limit);
    logic [31:0] value;
    value = test_draw();
    return limit <= 1 ? 0 : int'(value % limit);
  endfunction

  function automatic logic [31:0] ring_draw();
    ring_rng = advance(ring_rng);
    return ring_rng[63:32] ^ ring_rng[31:0];
  endfunction

  function automatic int ring_below(input int limit);
    logic [31:0] value;
    value = ring_draw();
    return limit <= 1 ? 0 : int'(value % limit);
  endfunction

  function automatic logic [127:0] random_cell();
    return {core_draw(), core_draw(), core_draw(), core_draw()};
  endfunction

  // The built-in shuffle draws from each simulator's own generator, so the bench shuffles on its stream.
  function automatic void shuffle(ref int items [$]);
    int pick;
    int item;
    for (int k = items.size() - 1; k > 0; k--) begin
      pick = core_below(k + 1);
      item = items[k];
      items[k] = items[pick];
      items[pick] = item;
    end
  endfunction


  // Failure reporting

  task automatic fail(input string message);
    error_count++;
    $error("edge %0d: %s", cycle, message);
  endtask

  task automatic ring_fail(input string message);
    error_count++;
    $error("ring edge %0d: %s", ring_cycle, message);
  endtask

  // Set-up and clocks

  initial begin
    test_name = "workload";
    seed = 1;
    period_ns = SPEC_PERIOD_NS;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    core_rng = {seed, 32'h9e37_79b9} ^ 64'h2545_f491_4f6c_dd1d;
    ring_rng = {32'h7f4a_7c15, seed} ^ 64'h1b87_3593_cc9e_2d51;
    test_rng = {seed ^ 32'h85eb_ca6b, seed} ^ 64'h6a09_e667_f3bc_c909;

    // The ring clock starts 1 ps off the 4 ps grid of the core edges, so the two never share an instant.
    ring_offset_ns = (1.0 + 4.0 * (seed % 1200)) / 1000.0;

    error_count = 0;
    bench_running = 0;
    posedge_count = 0;
    cycle = 0;
    reset_edge = 1;
    release_edge = 0;
    core_in_reset = 1;
    both_resets = 1;
    ready_reset_lag = 2;
    core_reset_lag = 3;
    checks_from = 4;
    held_outputs = '0;
    ring_posedge_count = 0;
    ring_cycle = 0;
    core_edges_at_ring_edge = 0;
    ring_reset_edge = 1;
    ring_release_edge = 0;
    ring_checks_from = 4;
    ring_held_valid = 1'b0;

    load_percent = 100;
    ingress_hold = 1;
    length_min = 1;
    length_max = 8;
    long_percent = 0;
    long_max = 64;
    pool_limit = ROWS;
    offer_oldest = 0;
    reuse_percent = 0;
    early_offer_percent = 0;
    double_offer_percent = 0;
    hammer_percent = 100;
    hammer_pinned = 0;
    watch_bank = -1;
    read_mode = READ_NONE;
    read_threshold = 64;
    hammer_banks = '0;
    hammer_keep = 8;
    fresh_percent = 0;
    drop_percent = 0;
    drop_next_bank = '0;
    conflict_lanes = 0;
    junk_reads = 0;
    expect_flow = 0;
    for (int p = 0; p < PORTS; p++) begin
      forced_length[p] = 0;
      sender_data[p] = '0;
      sender_valid[p] = 0;
      sender_last[p] = 0;
      sender_left[p] = 0;
      ingress_ready_seen[p] = 0;
      waiting_cycles[p] = 0;
      stall_reported[p] = 0;
      accepted_since_release[p] = 0;
      qm_drop_packet[p] = 0;
      model_drop[p] = 0;
      model_open[p] = 0;
    end
    for (int b = 0; b < BANKS; b++) begin
      offer_enable[b] = 1;
      offer_valid[b] = 0;
      offer_row[b] = '0;
      offer_double[b] = 0;
      offer_budget[b] = -1;
      bank_cells[b] = 0;
      free_ready_seen[b] = 0;
      free_ready_before[b] = 0;
      offer_taken_before[b] = 0;
      bank_forbid_edge[b] = NEVER;
      bank_last_used[b] = 0;
    end
    reset_queue_manager();
    reset_block_model(1'b1);

    window_open = 0;
    window_cycles = 0;
    window_accepted = 0;
    window_reads = 0;
    window_valid_port_cycles = 0;
    window_stalls = 0;
    stall_counter = 0;
    handle_latency_min = NEVER;
    handle_latency_max = 0;
    read_latency_min = NEVER;
    read_latency_max = 0;
    accepted_total = 0;
    handles_total = 0;
    reads_total = 0;
    dropped_total = 0;
    lost_total = 0;
    conflicts_total = 0;
    qm_dropped_total = 0;
    early_offers_total = 0;
    deferred_pairs = 0;
    transfers_at_last_edge = 0;
    offers_at_last_edge = 0;
    junk_served = 0;
    rows_at_first_edge = 0;
    cells_at_first_edge = 0;
    reads_at_first_edge = 0;
    ring_words_at_first_edge = 0;

    ring_next_id = 0;
    for (int k = 0; k < RING_IDS; k++) begin
      ring_done[k] = 0;
      ring_answered[k] = 0;
      ring_result[k] = '0;
    end
    ring_slot_new = '0;
    ring_slot_old = '0;
    ring_mask_model = '0;
    snapshot_pending = 0;
    snapshot_abandoned = 0;
    snapshot_done = 0;
    snapshot_deadline = NEVER;
    snapshot_in_core_reset = 0;
    ring_words_total = 0;

    // both resets from time zero, inputs idle
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    ing_valid = '0;
    ing_last = '0;
    ing_data = '0;
    qm_free_valid = '0;
    qm_free_row = '0;
    qm_rd_valid = '0;
    qm_rd_bank = '0;
    qm_rd_row = '0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;

    case (test_name)
      "workload": watchdog_cycles = 30000;
      default: watchdog_cycles = 16000;
    endcase

    clk = 1'b0;
    ring_clk = 1'b0;
    bench_running = 1;
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(ring_offset_ns);
        forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
      end
    join_none
  end

  // Outputs come straight from registers, so they hold from the falling edge to the rising one.
  always @(posedge clk) begin
    if (bench_running && posedge_count >= checks_from
        && {ing_ready, qm_free_ready, qm_hdl_valid, egr_valid} !== held_outputs)
      fail($sformatf("outputs moved between clock edges: ready %b %h, valid %b %b, seen %h half a cycle before",
                     ing_ready, qm_free_ready, qm_hdl_valid, egr_valid, held_outputs));
    posedge_count = posedge_count + 1;
  end

  always @(posedge ring_clk) begin
    if (bench_running && ring_posedge_count >= ring_checks_from && ring_out_valid !== ring_held_valid)
      ring_fail("ring_out_valid moved between ring clock edges");
    ring_posedge_count = ring_posedge_count + 1;
    core_edges_at_ring_edge = posedge_count;
  end

  // Watchdog
  initial begin
    wait (bench_running);
    #1;
    #(period_ns * watchdog_cycles);
    fail($sformatf("watchdog: test %s still running after %0d core cycles", test_name, watchdog_cycles));
    $display("BENCH FAIL");
    $finish;
  end

  // Queue manager and block model state

  task automatic reset_queue_manager();
    for (int b = 0; b < BANKS; b++) begin
      free_rows[b].delete();
      parked_rows[b].delete();
      given_rows[b].delete();
      stored_rows[b].delete();
      pinned_rows[b].delete();
      for (int r = 0; r < ROWS; r++) begin
        if (offer_valid[b] && offer_row[b] == r[7:0]) begin
          row_state[b][r] = ROW_OFFERED;
        end else begin
          row_state[b][r] = ROW_FREE;
          free_rows[b].push_back(r[7:0]);
        end
        row_used[b][r] = 0;
        double_offered[b][r] = 0;
        row_history[b][r].delete();
      end
    end
    release_list.delete();
    fresh_list.delete();
    stored_count = 0;
    rows_used_count = 0;
    for (int p = 0; p < PORTS; p++) begin
      handle_queue[p].delete();
      read_queue[p].delete();
      qm_drop_packet[p] = 0;
    end
  endtask

  task automatic reset_block_model(input bit both);
    for (int p = 0; p < PORTS; p++) begin
      model_packet[p] = '0;
      model_cell[p] = '0;
      model_oport[p] = '0;
      model_first[p] = 1;
      model_drops[p] = 0;
      first_after_reset[p] = 1;
      if (both)
        model_open[p] = 0;
    end
    stall_counter = 0;
  endtask

  // Edges from R to S+2, where the ready outputs and the core are held. The synchronizers put the ready
  // outputs two edges and the rest of the core three edges behind the pin, and test mode takes both from it.
  function automatic bit reset_window(input int edge_number);
    return edge_number >= reset_edge && (release_edge == 0 || edge_number < release_edge + core_reset_lag);
  endfunction

  // Ports are marked to drop from the packet-open bits left by the cells accepted up to R+2, which is after S for
  // a reset seen at one edge.
  function automatic int drop_mark_edge();
    return release_edge > reset_edge + ready_reset_lag ? release_edge : reset_edge + ready_reset_lag;
  endfunction

  // edges at which no transfer can complete, as ready is given low from R+2 to S+2 (R to S-1 in test mode)
  function automatic bit transfer_blocked(input int edge_number);
    return edge_number > reset_edge + ready_reset_lag
           && (release_edge == 0 || edge_number <= release_edge + core_reset_lag);
  endfunction

  // Senders

  function automatic int next_length(input int p);
    int length;
    if (forced_length[p] > 0) begin
      length = forced_length[p];
      forced_length[p] = 0;
    end else if (long_percent > 0 && core_chance(long_percent)) begin
      length = length_max + 1 + core_below(long_max - length_max);
    end else begin
      length = length_min + core_below(length_max - length_min + 1);
    end
    return length;
  endfunction

  task automatic sender_present(input int p);
    if (sender_left[p] == 0)
      sender_left[p] = next_length(p);
    sender_data[p] = random_cell();
    sender_last[p] = sender_left[p] == 1;
    sender_valid[p] = 1;
  endtask

  task automatic sender_step(input int p, input bit taken);
    if (taken) begin
      sender_valid[p] = 0;
      sender_left[p]--;
    end
    if (!sender_valid[p] && !ingress_hold && core_chance(load_percent))
      sender_present(p);
  endtask

  // Transfers completed at this edge

  task automatic accept_cell(input int p);
    accepted_cell_t entry;
    logic [127:0] data;
    logic last;

    data = sender_data[p];
    last = sender_last[p];
    accepted_total++;
    accepted_since_release[p] = 1;
    if (release_edge > 0 && cycle == release_edge + core_reset_lag + 3)
      cells_at_first_edge++;
    if (window_open)
      window_accepted++;

    if (reset_edge > 1 && cycle > reset_edge + core_reset_lag - HANDLE_LATENCY - 1
        && cycle <= reset_edge + ready_reset_lag) begin
      // caught in the pipeline by the reset, so no handle, though packet_open follows it
      model_open[p] = !last;
      lost_total++;
      if (cycle == reset_edge + ready_reset_lag)
        transfers_at_last_edge++;
    end else if (transfer_blocked(cycle)) begin
      fail($sformatf("port %0d accepted a cell while the core was in reset", p));
    end else if (model_drop[p]) begin
      if (model_drops[p] < 255)
        model_drops[p]++;
      dropped_total++;
      if (last) begin
        model_drop[p] = 0;
        model_open[p] = 0;
      end
    end else begin
      if (model_first[p])
        model_oport[p] = data[5:0];
      entry.edge_number = cycle;
      entry.data = data;
      entry.last = last;
      entry.first = model_first[p];
      entry.packet = model_packet[p];
      entry.cell_index = model_cell[p];
      entry.oport = model_oport[p];
      handle_queue[p].push_back(entry);
      model_first[p] = last;
      model_open[p] = !last;
      if (last) begin
        model_packet[p] = model_packet[p] + 1'b1;
        model_cell[p] = '0;
      end else begin
        model_cell[p] = model_cell[p] + 1'b1;
      end
    end
  endtask

  task automatic take_offer(input int b);
    logic [7:0] row;
    row = offer_row[b];
    if (reset_edge > 1 && cycle == reset_edge + ready_reset_lag)
      offers_at_last_edge++;
    if (release_edge > 0 && cycle == release_edge + core_reset_lag + 1)
      rows_at_first_edge++;
    if (transfer_blocked(cycle))
      fail($sformatf("free-row link %0d took row %0d while the core was in reset", b, row));
    if (row_state[b][row] != ROW_OFFERED && !offer_double[b])
      fail($sformatf("bench: row %0d of bank %0d taken but not on offer", row, b));
    offer_double[b] = 0;
    row_state[b][row] = ROW_GIVEN;
    given_rows[b].push_back(row);
    if (!row_used[b][row]) begin
      row_used[b][row] = 1;
      rows_used_count++;
    end
    offer_valid[b] = 0;
  endtask

  // Handle lanes

  task automatic store_cell(input int p, input accepted_cell_t entry, input int bank, input int row);
    write_record_t record;
    bit drop;
    bit early;

    record.edge_number = entry.edge_number;
    record.data = entry.data;
    row_history[bank][row].push_back(record);
    if (row_history[bank][row].size() > HISTORY)
      void'(row_history[bank][row].pop_front());

    // the row was offered a second time before this handle, so the older cell keeps no claim on it
    if (double_offered[bank][row]) begin
      double_offered[bank][row] = 0;
      stored_rows[bank].push_back({1'b1, row[7:0]});
      stored_count++;
      early_offers_total++;
      return;
    end
    row_state[bank][row] = ROW_STORED;

    if (entry.first)
      qm_drop_packet[p] = core_chance(drop_percent);
    drop = qm_drop_packet[p];
    if (drop_next_bank[bank]) begin
      drop = 1;
      drop_next_bank[bank] = 0;
    end
    early = !drop && core_chance(early_offer_percent);

    if (drop || early) begin
      // the row is offered again at once
      row_state[bank][row] = ROW_FREE;
      free_rows[bank].push_back(row[7:0]);
    end
    if (drop) begin
      qm_dropped_total++;
    end else begin
      stored_rows[bank].push_back({early, row[7:0]});
      stored_count++;
      fresh_list.push_back({bank[3:0], row[7:0]});
      if (early)
        early_offers_total++;
    end
  endtask

  task automatic check_handles();
    logic [3:0] groups_seen;
    accepted_cell_t entry;
    int latency;
    int bank;
    int row;
    bit expected_ready;
    bit ready_known;

    groups_seen = '0;
    for (int p = 0; p < PORTS; p++) begin
      if (qm_hdl_valid[p] === 1'b1) begin
        bank = qm_hdl_bank[4*p +: 4];
        row = qm_hdl_row[8*p +: 8];
        if (handle_queue[p].size() == 0) begin
          fail($sformatf("handle on lane %0d (bank %0d row %0d) with no accepted cell waiting for it", p, bank, row));
          continue;
        end
        entry = handle_queue[p].pop_front();
        latency = cycle - int'(entry.edge_number);
        handles_total++;
        if (latency < handle_latency_min)
          handle_latency_min = latency;
        if (latency > handle_latency_max)
          handle_latency_max = latency;
        if (latency != HANDLE_LATENCY)
          fail($sformatf("handle on lane %0d for the cell accepted at edge %0d came %0d cycles later, not %0d",
                         p, entry.edge_number, latency, HANDLE_LATENCY));

        // fields
        if (qm_hdl_last[p] !== entry.last)
          fail($sformatf("handle lane %0d: last %b, the cell had ing_last %b", p, qm_hdl_last[p], entry.last));
        if (qm_hdl_pkt[12*p +: 12] !== entry.packet)
          fail($sformatf("handle lane %0d: packet %0d, expected %0d", p, qm_hdl_pkt[12*p +: 12], entry.packet));
        if (qm_hdl_cell[10*p +: 10] !== entry.cell_index)
          fail($sformatf("handle lane %0d: cell %0d, expected %0d", p, qm_hdl_cell[10*p +: 10], entry.cell_index));
        if (qm_hdl_oport[6*p +: 6] !== entry.oport)
          fail($sformatf("handle lane %0d: output port %0d, expected %0d from the first cell",
                         p, qm_hdl_oport[6*p +: 6], entry.oport));
        if (first_after_reset[p]) begin
          first_after_reset[p] = 0;
          if (qm_hdl_pkt[12*p +: 12] !== 12'd0 || qm_hdl_cell[10*p +: 10] !== 10'd0)
            fail($sformatf("first handle on lane %0d after reset is packet %0d cell %0d, not packet 0 cell 0",
                           p, qm_hdl_pkt[12*p +: 12], qm_hdl_cell[10*p +: 10]));
        end

        // bank and row against the offers
        bank_last_used[bank] = cycle;
        bank_cells[bank]++;
        if (bank == watch_bank)
          watch_edges.push_back(int'(entry.edge_number));
        if (groups_seen[bank / 4])
          fail($sformatf("two handles of one edge name banks of group %0d", bank / 4));
        groups_seen[bank / 4] = 1;
        if (int'(entry.edge_number) >= bank_forbid_edge[bank])
          fail($sformatf("cell accepted at edge %0d on port %0d went to bank %0d, masked for cells from edge %0d",
                         entry.edge_number, p, bank, bank_forbid_edge[bank]));
        if (given_rows[bank].size() == 0) begin
          fail($sformatf("handle lane %0d names bank %0d row %0d, but the block holds no row of that bank",
                         p, bank, row));
        end else if (given_rows[bank][0] != row[7:0]) begin
          fail($sformatf("handle lane %0d names bank %0d row %0d, but the oldest row the bank holds is %0d",
                         p, bank, row, given_rows[bank][0]));
        end else begin
          void'(given_rows[bank].pop_front());
          store_cell(p, entry, bank, row);
        end
      end else if (handle_queue[p].size() > 0 && cycle > int'(handle_queue[p][0].edge_number) + HANDLE_LATENCY) begin
        fail($sformatf("no handle on lane %0d for the cell accepted at edge %0d", p, handle_queue[p][0].edge_number));
        void'(handle_queue[p].pop_front());
      end
    end

    // The ready given one edge ago counted the FIFO after the edge before it, less the row that a grant then
    // removed, which shows in this edge's handles, plus one if ready was given at the edge before. In test mode
    // the handles given from R on are lost, so ready given at R-1 is not checked.
    ready_known = !(cycle - 1 >= reset_edge + core_reset_lag - 1 && cycle - 1 < reset_edge + ready_reset_lag);
    for (int b = 0; b < BANKS; b++) begin
      if (given_rows[b].size() > 2)
        fail($sformatf("bank %0d holds %0d rows, its free-row FIFO has two entries", b, given_rows[b].size()));
      if (reset_window(cycle - 1) && cycle - 1 >= reset_edge + ready_reset_lag)
        expected_ready = 0;
      else
        expected_ready = given_rows[b].size() - int'(offer_taken_before[b]) + int'(free_ready_before[b]) <= 1;
      if (cycle - 1 >= checks_from && ready_known && free_ready_seen[b] !== expected_ready)
        fail($sformatf("qm_free_ready[%0d] given %b at edge %0d, expected %b from %0d rows held after edge %0d and ready %b given at it",
                       b, free_ready_seen[b], cycle - 1, expected_ready,
                       given_rows[b].size() - int'(offer_taken_before[b]), cycle - 2, free_ready_before[b]));
    end
  endtask

  // Egress lanes

  function automatic bit newest_write(input int bank, input int row, input int taken, output logic [127:0] data);
    data = '0;
    for (int k = row_history[bank][row].size() - 1; k >= 0; k--)
      if (int'(row_history[bank][row][k].edge_number) <= taken - 2) begin
        data = row_history[bank][row][k].data;
        return 1;
      end
    return 0;
  endfunction

  task automatic check_egress();
    read_request_t request;
    logic [127:0] expected;
    int latency;
    for (int i = 0; i < PORTS; i++) begin
      if (egr_valid[i] === 1'b1) begin
        if (read_queue[i].size() == 0) begin
          fail($sformatf("egress lane %0d valid with no read outstanding", i));
          continue;
        end
        request = read_queue[i].pop_front();
        latency = cycle - int'(request.edge_number);
        reads_total++;
        if (release_edge > 0 && int'(request.edge_number) == release_edge + core_reset_lag)
          reads_at_first_edge++;
        if (window_open)
          window_reads++;
        if (latency < read_latency_min)
          read_latency_min = latency;
        if (latency > read_latency_max)
          read_latency_max = latency;
        if (latency != READ_LATENCY)
          fail($sformatf("egress lane %0d: read of bank %0d row %0d taken at edge %0d left after %0d cycles, not %0d",
                         i, request.bank, request.row, request.edge_number, latency, READ_LATENCY));
        if (newest_write(request.bank, request.row, request.edge_number, expected)) begin
          if (egr_data[128*i +: 128] !== expected)
            fail($sformatf("egress lane %0d: bank %0d row %0d read at edge %0d gave %h, the newest write was %h",
                           i, request.bank, request.row, request.edge_number, egr_data[128*i +: 128], expected));
        end else if (request.defined) begin
          fail($sformatf("bench: read of bank %0d row %0d at edge %0d names no known write",
                         request.bank, request.row, request.edge_number));
        end else begin
          junk_served++;
        end
      end else if (read_queue[i].size() > 0 && cycle > int'(read_queue[i][0].edge_number) + READ_LATENCY) begin
        fail($sformatf("egress lane %0d gave nothing for the read of bank %0d row %0d taken at edge %0d",
                       i, read_queue[i][0].bank, read_queue[i][0].row, read_queue[i][0].edge_number));
        void'(read_queue[i].pop_front());
      end
    end
  endtask

  // Outputs after reset

  task automatic check_unknown();
    if ($isunknown(ing_ready))
      fail($sformatf("ing_ready is unknown (%b)", ing_ready));
    if ($isunknown(qm_free_ready))
      fail($sformatf("qm_free_ready is unknown (%b)", qm_free_ready));
    if ($isunknown(qm_hdl_valid))
      fail($sformatf("qm_hdl_valid is unknown (%b)", qm_hdl_valid));
    if ($isunknown(egr_valid))
      fail($sformatf("egr_valid is unknown (%b)", egr_valid));
    for (int p = 0; p < PORTS; p++)
      if (qm_hdl_valid[p] === 1'b1 && $isunknown({qm_hdl_last[p], qm_hdl_bank[4*p +: 4], qm_hdl_row[8*p +: 8],
                                                   qm_hdl_pkt[12*p +: 12], qm_hdl_cell[10*p +: 10], qm_hdl_oport[6*p +: 6]}))
        fail($sformatf("handle lane %0d is valid with unknown fields", p));
  endtask

  task automatic check_reset_outputs();
    if (reset_window(cycle) && cycle >= reset_edge + ready_reset_lag && ing_ready !== '0)
      fail($sformatf("ing_ready %b given during the core reset (R = %0d)", ing_ready, reset_edge));
    if (expect_flow && release_edge > 0 && cycle == release_edge + FIRST_READY_BOUND)
      for (int p = 0; p < PORTS; p++)
        if (sender_valid[p] && !accepted_since_release[p])
          fail($sformatf("port %0d accepted nothing in the %0d cycles after the core reset ended",
                         p, FIRST_READY_BOUND));
  endtask

  // A core reset voids every handle and row, and the queue manager starts afresh.
  task automatic flush_for_reset();
    for (int p = 0; p < PORTS; p++)
      if (handle_queue[p].size() > 0)
        fail($sformatf("port %0d: %0d accepted cells had no handle before the core reset", p, handle_queue[p].size()));
    reset_queue_manager();
    reset_block_model(1'b0);
  endtask

  // Queue manager reads

  task automatic take_read(input int bank, input bit final_read, output logic [7:0] row);
    int index;
    logic [8:0] stored;
    if (stored_rows[bank].size() == 0 || (pinned_rows[bank].size() > 0 && (hammer_pinned || core_chance(50)))) begin
      row = pinned_rows[bank][core_below(pinned_rows[bank].size())];
    end else begin
      index = core_chance(50) ? stored_rows[bank].size() - 1 : core_below(stored_rows[bank].size());
      stored = stored_rows[bank][index];
      row = stored[7:0];
      if (final_read) begin
        stored_rows[bank].delete(index);
        stored_count--;
        if (!stored[8])
          release_list.push_back({bank[3:0], row});
      end
    end
  endtask

  function automatic bit bank_readable(input int bank);
    return stored_rows[bank].size() > 0 || pinned_rows[bank].size() > 0;
  endfunction

  task automatic issue_reads();
    bit          lane_on [PORTS];
    bit          lane_expect [PORTS];
    bit          lane_defined [PORTS];
    int          lane_bank [PORTS];
    logic [7:0]  lane_row [PORTS];
    int          plan_bank [$];
    logic [7:0]  plan_row [$];
    int          candidates [$];
    int          lanes [$];
    logic [BANKS-1:0] used;
    read_request_t request;
    int          bank;
    int          pick;
    int          lane;
    int          lanes_free;
    int          taken;
    logic [7:0]  row;
    logic [8:0]  stored;

    used = '0;
    taken = cycle + 1;
    for (int i = 0; i < PORTS; i++) begin
      lane_on[i] = 0;
      lane_expect[i] = 0;
      lane_defined[i] = 1;
      lane_bank[i] = 0;
      lane_row[i] = '0;
    end

    if (junk_reads && (core_in_reset || (release_edge > 0 && taken <= release_edge + core_reset_lag))) begin
      // Reads of whatever a row holds: only those taken from S+3 on (S in test mode) are served, with undefined
      // data.
      for (int b = 0; b < BANKS; b++)
        candidates.push_back(b);
      shuffle(candidates);
      for (int i = 0; i < PORTS; i++) begin
        lane_on[i] = 1;
        lane_bank[i] = candidates[i];
        lane_row[i] = 8'(core_draw());
        lane_expect[i] = release_edge > 0 && taken >= release_edge + core_reset_lag;
        lane_defined[i] = 0;
      end
      candidates.delete();
    end else if (!core_in_reset && taken > release_edge + core_reset_lag) begin
      // lane conflict on request
      if (conflict_lanes > 1) begin
        for (int b = 0; b < BANKS; b++)
          if (bank_readable(b))
            candidates.push_back(b);
        if (candidates.size() > 0) begin
          bank = candidates[core_below(candidates.size())];
          used[bank] = 1;
          for (int i = 0; i < PORTS; i++)
            lanes.push_back(i);
          shuffle(lanes);
          for (int k = 0; k < conflict_lanes && k < PORTS; k++) begin
            lane = lanes[k];
            take_read(bank, 1'b0, row);
            lane_on[lane] = 1;
            lane_bank[lane] = bank;
            lane_row[lane] = row;
          end
          for (int i = 0; i < PORTS; i++)
            if (lane_on[i]) begin
              lane_expect[i] = 1;
              break;
            end
          conflict_lanes = 0;
          conflicts_total++;
        end
        candidates.delete();
      end

      lanes_free = PORTS;
      for (int i = 0; i < PORTS; i++)
        if (lane_on[i])
          lanes_free--;

      // reads of cells whose handle came back at this edge
      foreach (fresh_list[k]) begin
        bank = fresh_list[k][11:8];
        row = fresh_list[k][7:0];
        if (fresh_percent == 0 || used[bank] || plan_bank.size() >= lanes_free || read_mode == READ_NONE)
          continue;
        if (read_mode == READ_HAMMER && !hammer_banks[bank])
          continue;
        if (!core_chance(fresh_percent))
          continue;
        for (int j = stored_rows[bank].size() - 1; j >= 0; j--) begin
          stored = stored_rows[bank][j];
          if (stored[7:0] == row) begin
            if (read_mode == READ_UNIFORM || stored_rows[bank].size() > hammer_keep) begin
              stored_rows[bank].delete(j);
              stored_count--;
              if (!stored[8])
                release_list.push_back({bank[3:0], row});
            end
            used[bank] = 1;
            plan_bank.push_back(bank);
            plan_row.push_back(row);
            break;
          end
        end
      end

      // the rest by mode
      if (read_mode == READ_UNIFORM && stored_count >= read_threshold) begin
        for (int b = 0; b < BANKS; b++)
          if (!used[b] && stored_rows[b].size() > 0)
            candidates.push_back(b);
        shuffle(candidates);
        foreach (candidates[k]) begin
          if (plan_bank.size() >= lanes_free)
            break;
          bank = candidates[k];
          take_read(bank, 1'b1, row);
          used[bank] = 1;
          plan_bank.push_back(bank);
          plan_row.push_back(row);
        end
      end else if (read_mode == READ_HAMMER) begin
        for (int b = 0; b < BANKS; b++)
          if (!used[b] && hammer_banks[b] && bank_readable(b) && core_chance(hammer_percent))
            candidates.push_back(b);
        shuffle(candidates);
        foreach (candidates[k]) begin
          if (plan_bank.size() >= lanes_free)
            break;
          bank = candidates[k];
          take_read(bank, stored_rows[bank].size() > hammer_keep, row);
          used[bank] = 1;
          plan_bank.push_back(bank);
          plan_row.push_back(row);
        end
      end
    end

    // spread the planned reads over the free lanes
    lanes.delete();
    for (int i = 0; i < PORTS; i++)
      if (!lane_on[i])
        lanes.push_back(i);
    shuffle(lanes);
    pick = 0;
    foreach (lanes[k]) begin
      if (pick >= plan_bank.size())
        break;
      lane = lanes[k];
      lane_on[lane] = 1;
      lane_expect[lane] = 1;
      lane_bank[lane] = plan_bank[pick];
      lane_row[lane] = plan_row[pick];
      pick++;
    end

    for (int i = 0; i < PORTS; i++) begin
      qm_rd_valid[i] = lane_on[i];
      qm_rd_bank[4*i +: 4] = lane_on[i] ? lane_bank[i][3:0] : 4'h0;
      qm_rd_row[8*i +: 8] = lane_on[i] ? lane_row[i] : 8'h00;
      if (lane_on[i] && lane_expect[i]) begin
        request.edge_number = taken;
        request.bank = lane_bank[i][3:0];
        request.row = lane_row[i];
        request.defined = lane_defined[i];
        read_queue[i].push_back(request);
      end
    end
  endtask

  task automatic release_rows();
    int bank;
    foreach (release_list[k]) begin
      bank = release_list[k][11:8];
      row_state[bank][release_list[k][7:0]] = ROW_FREE;
      free_rows[bank].push_back(release_list[k][7:0]);
    end
    release_list.delete();
  endtask

  // Queue manager offers

  task automatic drive_offers();
    int index;
    for (int b = 0; b < BANKS; b++) begin
      if (!offer_valid[b] && offer_enable[b] && given_rows[b].size() > 0 && !double_offered[b][given_rows[b][0]]
          && core_chance(double_offer_percent)) begin
        // against the rules, the row at the head of the FIFO is offered again before its handle returns
        offer_row[b] = given_rows[b][0];
        double_offered[b][offer_row[b]] = 1;
        offer_double[b] = 1;
        offer_valid[b] = 1;
      end else if (!offer_valid[b] && offer_enable[b] && offer_budget[b] != 0 && free_rows[b].size() > 0
          && given_rows[b].size() + stored_rows[b].size() + pinned_rows[b].size() < pool_limit) begin
        if (offer_budget[b] > 0)
          offer_budget[b]--;
        if (offer_oldest)
          index = 0;
        else if (core_chance(reuse_percent))
          index = free_rows[b].size() - 1;
        else
          index = core_below(free_rows[b].size());
        offer_row[b] = free_rows[b][index];
        free_rows[b].delete(index);
        row_state[b][offer_row[b]] = ROW_OFFERED;
        offer_valid[b] = 1;
      end
      qm_free_valid[b] = offer_valid[b];
      qm_free_row[8*b +: 8] = offer_valid[b] ? offer_row[b] : 8'h00;
    end
  endtask

  // Every check of the core-clock step looks at the outputs given at the last rising edge.
  always @(negedge clk) begin
    bit accepted [PORTS];
    bit taken [BANKS];
    if (bench_running) begin
      cycle = posedge_count;

      // transfers of this edge, from what was driven and seen half a cycle before it
      for (int p = 0; p < PORTS; p++)
        accepted[p] = cycle >= checks_from && ing_valid[p] && ingress_ready_seen[p];
      for (int b = 0; b < BANKS; b++)
        taken[b] = cycle >= checks_from && qm_free_valid[b] && free_ready_seen[b];

      if (cycle >= checks_from) begin
        check_unknown();
        check_reset_outputs();
        check_handles();
        check_egress();
      end
      for (int b = 0; b < BANKS; b++)
        if (taken[b])
          take_offer(b);
      for (int p = 0; p < PORTS; p++)
        if (accepted[p])
          accept_cell(p);

      // stalls
      for (int p = 0; p < PORTS; p++) begin
        if (ing_valid[p] && !accepted[p]) begin
          stall_counter++;
          waiting_cycles[p]++;
          if (expect_flow && waiting_cycles[p] > STALL_LIMIT && !stall_reported[p] && !reset_window(cycle)) begin
            fail($sformatf("port %0d has waited %0d cycles for ing_ready", p, waiting_cycles[p]));
            stall_reported[p] = 1;
          end
        end else begin
          waiting_cycles[p] = 0;
        end
        if (window_open && ing_valid[p]) begin
          window_valid_port_cycles++;
          if (!accepted[p])
            window_stalls++;
        end
      end
      if (window_open)
        window_cycles++;

      held_outputs = {ing_ready, qm_free_ready, qm_hdl_valid, egr_valid};
      for (int p = 0; p < PORTS; p++)
        ingress_ready_seen[p] = ing_ready[p] === 1'b1;
      for (int b = 0; b < BANKS; b++) begin
        free_ready_before[b] = free_ready_seen[b];
        offer_taken_before[b] = taken[b];
        free_ready_seen[b] = qm_free_ready[b] === 1'b1;
      end

      if (reset_edge > 1 && cycle == reset_edge + ready_reset_lag)
        flush_for_reset();
      if (release_edge > 0 && cycle == drop_mark_edge()) begin
        for (int p = 0; p < PORTS; p++) begin
          if (both_resets)
            model_open[p] = 0;
          model_drop[p] = model_open[p];
        end
      end

      // next inputs
      release_rows();
      issue_reads();
      fresh_list.delete();
      for (int p = 0; p < PORTS; p++) begin
        sender_step(p, accepted[p]);
        ing_valid[p] = sender_valid[p];
        ing_last[p] = sender_valid[p] && sender_last[p];
        ing_data[128*p +: 128] = sender_valid[p] ? sender_data[p] : '0;
      end
      drive_offers();
    end
  end

  // Ring agent

  // 1: the word is handled, 0: the ring reset drops it
  function automatic bit ring_handles(input int capture_edge);
    if (capture_edge <= ring_reset_edge + 1)
      return 1;
    return ring_release_edge > 0 && capture_edge >= ring_release_edge + 3;
  endfunction

  task automatic check_status_word(input logic [31:0] status, input ring_slot_t slot, input string what);
    if (status[31:2] != '0)
      ring_fail($sformatf("%s: STATUS %h has bits above bit 1", what, status));
    if (!snapshot_pending) begin
      if (status[1:0] != {snapshot_done, 1'b0})
        ring_fail($sformatf("%s: STATUS %h, expected %h", what, status, {snapshot_done, 1'b0}));
    end else if (status[0]) begin
      if (snapshot_in_core_reset && slot.core_held)
        ;
      else if (int'(slot.capture_edge) >= snapshot_deadline)
        ring_fail($sformatf("%s: snapshot still busy at ring edge %0d, it had to finish by %0d", what,
                            slot.capture_edge, snapshot_deadline));
      if (snapshot_abandoned && status[1])
        ring_fail($sformatf("%s: STATUS %h shows a snapshot completed, but the ring reset abandoned it", what, status));
    end else begin
      if (snapshot_in_core_reset && slot.core_held)
        ring_fail($sformatf("%s: snapshot finished while the core was still in reset", what));
      if (status[1] !== (snapshot_abandoned ? snapshot_done : 1'b1))
        ring_fail($sformatf("%s: STATUS %h after the snapshot finished", what, status));
      if (!snapshot_abandoned)
        snapshot_done = 1;
      snapshot_pending = 0;
      snapshot_abandoned = 0;
    end
  endtask

  task automatic check_ring_answer(input ring_slot_t slot, input logic [47:0] got);
    logic [3:0]  command;
    logic [3:0]  hop;
    logic [7:0]  address;
    logic [31:0] data;
    logic [47:0] expected;
    bit          check_data;

    command = slot.word[47:44];
    hop = slot.word[43:40];
    address = slot.word[39:32];
    data = slot.word[31:0];
    check_data = 1;

    if (command[3] || hop != 0) begin
      expected = {command, hop == 0 ? 4'h0 : hop - 4'h1, address, data};
      if (got !== expected)
        ring_fail($sformatf("word %h passing through left as %h, expected %h", slot.word, got, expected));
      return;
    end

    expected = {ANSWER_ERROR, 4'h0, address, 32'h0};
    case (command)
      CMD_READ: begin
        case (address)
          REG_ID: expected = {CMD_READ | 4'h8, 4'h0, address, ID_VALUE};
          REG_BANK_MASK: expected = {CMD_READ | 4'h8, 4'h0, address, 16'h0, ring_mask_model};
          REG_STATUS, REG_STICKY, REG_DROPS, REG_STALLS: begin
            expected = {CMD_READ | 4'h8, 4'h0, address, 32'h0};
            check_data = 0;
          end
          default: ;
        endcase
      end
      CMD_WRITE: begin
        if (address == REG_BANK_MASK)
          expected = {CMD_WRITE | 4'h8, 4'h0, address, 16'h0, data[15:0]};
      end
      CMD_SNAPSHOT, CMD_SNAPSHOT_CLEAR: begin
        // Both answers carry STATUS with busy set, where bit 1 may already show the snapshot in progress.
        check_data = 0;
        if (got[47:44] == ANSWER_BUSY) begin
          expected = {ANSWER_BUSY, 4'h0, address, 32'h0};
          if (!snapshot_pending)
            ring_fail($sformatf("command %h refused as busy with no snapshot in progress", slot.word));
        end else begin
          expected = {command | 4'h8, 4'h0, address, 32'h0};
        end
        if (got[31:2] != '0 || got[0] !== 1'b1
            || (got[1] !== snapshot_done && !(snapshot_pending && !snapshot_abandoned && got[1] === 1'b1)))
          ring_fail($sformatf("answer %h to %h does not carry STATUS with busy set (snapshot done %b)",
                              got, slot.word, snapshot_done));
        if (got[47:44] == (command | 4'h8)) begin
          if (snapshot_pending && !snapshot_abandoned)
            snapshot_done = 1;
          snapshot_pending = 1;
          snapshot_abandoned = 0;
          snapshot_in_core_reset = slot.core_held;
          snapshot_deadline = slot.core_held ? NEVER : int'(slot.capture_edge) + SNAPSHOT_BOUND;
        end
      end
      default: ;
    endcase

    if (got[47:32] !== expected[47:32] || (check_data && got[31:0] !== expected[31:0])) begin
      ring_fail($sformatf("command %h answered %h, expected %h%s", slot.word, got, expected,
                          check_data ? "" : " apart from the data"));
      return;
    end

    if (command == CMD_READ && address == REG_STATUS)
      check_status_word(got[31:0], slot, "READ STATUS");
    if (command == CMD_READ && address == REG_STICKY && got[31:1] != '0)
      ring_fail($sformatf("STICKY snapshot %h has bits above bit 0", got[31:0]));
    if (command == CMD_WRITE && address == REG_BANK_MASK)
      apply_mask(data[15:0]);
  endtask

  // Cells accepted more than MASK_DELAY core cycles after the ring edge of the answer avoid the bank.
  task automatic apply_mask(input logic [15:0] mask);
    for (int b = 0; b < BANKS; b++) begin
      if (mask[b] && !ring_mask_model[b])
        bank_forbid_edge[b] = core_edges_at_ring_edge + 1 + MASK_DELAY;
      else if (!mask[b])
        bank_forbid_edge[b] = NEVER;
    end
    ring_mask_model = mask;
  endtask

  // What a ring reset clears, as it acts at Q+3. A snapshot that it cuts no longer shows busy at P+3.
  task automatic apply_ring_reset();
    ring_mask_model = '0;
    for (int b = 0; b < BANKS; b++)
      bank_forbid_edge[b] = NEVER;
    snapshot_abandoned = snapshot_pending;
    snapshot_done = 0;
    snapshot_in_core_reset = 0;
    snapshot_deadline = ring_release_edge > 0 ? ring_release_edge + 3 : NEVER;
  endtask

  always @(negedge ring_clk) begin
    if (bench_running) begin
      ring_cycle = ring_posedge_count;

      if (ring_cycle >= ring_checks_from) begin
        if ($isunknown(ring_out_valid))
          ring_fail("ring_out_valid is unknown");
        else if (ring_out_valid === 1'b1 && $isunknown(ring_out_data))
          ring_fail("ring_out_valid with unknown data");
      end

      ring_held_valid = ring_out_valid;

      // the word taken at the edge before leaves at this one
      if (ring_slot_old.valid) begin
        ring_answered[ring_slot_old.id] = 0;
        if (ring_out_valid === 1'b1) begin
          if (!ring_handles(int'(ring_slot_old.capture_edge)))
            ring_fail($sformatf("word %h taken at ring edge %0d, in the ring reset, was answered",
                                ring_slot_old.word, ring_slot_old.capture_edge));
          else
            check_ring_answer(ring_slot_old, ring_out_data);
          if (ring_release_edge > 0 && int'(ring_slot_old.capture_edge) == ring_release_edge + 3)
            ring_words_at_first_edge++;
          ring_answered[ring_slot_old.id] = 1;
          ring_result[ring_slot_old.id] = ring_out_data;
        end else if (ring_handles(int'(ring_slot_old.capture_edge))) begin
          ring_fail($sformatf("word %h taken at ring edge %0d left no word in its slot",
                              ring_slot_old.word, ring_slot_old.capture_edge));
        end
        ring_done[ring_slot_old.id] = 1;
      end else if (ring_cycle >= ring_checks_from && ring_out_valid === 1'b1) begin
        ring_fail($sformatf("ring_out_valid with no word taken at the edge before (%h)", ring_out_data));
      end

      if (ring_cycle == ring_reset_edge + 3)
        apply_ring_reset();

      ring_slot_old = ring_slot_new;
      ring_slot_new = '0;
      if (ring_tx_word.size() > 0) begin
        ring_slot_new.valid = 1;
        ring_slot_new.word = ring_tx_word.pop_front();
        ring_slot_new.id = ring_tx_id.pop_front();
        ring_slot_new.capture_edge = ring_cycle + 1;
        ring_slot_new.core_held = core_in_reset && posedge_count >= reset_edge + 4;
        ring_words_total++;
      end
      ring_in_valid = ring_slot_new.valid;
      ring_in_data = ring_slot_new.valid ? ring_slot_new.word : '0;
    end
  end

  // Sequencer helpers

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_ring(input int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  // Core edges fall on a 4 ps grid and ring edges 1 ps off it. The sequencer wakes 2 ps off it, because the
  // simulator was seen to drop a clock edge that shared its instant with a sequencer delay.
  task automatic delay_from_core_edge(input real delay_ns);
    int delay_ps;
    delay_ps = int'(delay_ns * 1000.0);
    delay_ps = delay_ps - delay_ps % 4 + 2;
    #(delay_ps / 1000.0);
  endtask

  task automatic delay_from_ring_edge(input real delay_ns);
    int delay_ps;
    delay_ps = int'(delay_ns * 1000.0);
    delay_ps = delay_ps - delay_ps % 4 + 1;
    #(delay_ps / 1000.0);
  endtask

  task automatic ring_post(input logic [47:0] word, output int id);
    id = ring_next_id;
    ring_next_id = (ring_next_id + 1) % RING_IDS;
    ring_done[id] = 0;
    ring_answered[id] = 0;
    ring_tx_word.push_back(word);
    ring_tx_id.push_back(id);
  endtask

  task automatic ring_collect(input int id, output logic [47:0] answer, output bit answered);
    int waited;
    waited = 0;
    while (!ring_done[id]) begin
      @(posedge ring_clk);
      waited++;
      if (waited > 400) begin
        ring_fail("bench: a ring word never left the queue");
        break;
      end
    end
    answer = ring_result[id];
    answered = ring_answered[id];
  endtask

  task automatic ring_command(input logic [3:0] command, input logic [3:0] hop, input logic [7:0] address,
                              input logic [31:0] data, output logic [47:0] answer);
    int id;
    bit answered;
    ring_post({command, hop, address, data}, id);
    ring_collect(id, answer, answered);
    if (!answered) begin
      ring_fail($sformatf("command %h got no answer", {command, hop, address, data}));
      answer = '0;
    end
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] value);
    logic [47:0] answer;
    ring_command(CMD_READ, 4'h0, address, 32'h0, answer);
    value = answer[31:0];
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] value);
    logic [47:0] answer;
    ring_command(CMD_WRITE, 4'h0, address, value, answer);
  endtask

  task automatic ring_expect(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    ring_read(address, value);
    if (value !== expected)
      ring_fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
  endtask

  task automatic wait_snapshot();
    logic [31:0] status;
    for (int k = 0; k < 40; k++) begin
      ring_read(REG_STATUS, status);
      if (!status[0])
        return;
    end
    ring_fail("snapshot never finished");
  endtask

  task automatic snapshot(input bit clear);
    logic [47:0] answer;
    logic [3:0] command;
    command = clear ? CMD_SNAPSHOT_CLEAR : CMD_SNAPSHOT;
    ring_command(command, 4'h0, 8'h00, 32'h0, answer);
    if (answer[47:44] != (command | 4'h8))
      ring_fail($sformatf("%s answered %h", clear ? "SNAPSHOT_CLEAR" : "SNAPSHOT", answer));
    wait_snapshot();
  endtask

  task automatic expect_drops(input string what);
    logic [31:0] expected;
    for (int p = 0; p < PORTS; p++)
      expected[8*p +: 8] = model_drops[p][7:0];
    ring_expect(REG_DROPS, expected, what);
  endtask

  task automatic set_mask(input logic [15:0] mask);
    ring_write(REG_BANK_MASK, {16'h0, mask});
    wait_core(MASK_DELAY + 4);
  endtask

  // Core resets, with rst_n changed `before_ns` ahead of a rising edge
  task automatic core_reset_assert(input real before_ns, input bit with_ring);
    @(posedge clk);
    delay_from_core_edge(period_ns - before_ns);
    rst_n = 1'b0;
    reset_edge = posedge_count + 1;
    release_edge = 0;
    core_in_reset = 1;
    both_resets = with_ring;
    if (snapshot_pending)
      snapshot_deadline = NEVER;
    for (int p = 0; p < PORTS; p++)
      accepted_since_release[p] = 0;
    if (with_ring)
      ring_reset_assert();

    // In test mode the reset reaches the handle and egress registers at R, so cells and reads already taken
    // lose their outputs too.
    for (int p = 0; p < PORTS; p++) begin
      while (handle_queue[p].size() > 0
             && int'(handle_queue[p][$].edge_number) > reset_edge + core_reset_lag - HANDLE_LATENCY - 1) begin
        void'(handle_queue[p].pop_back());
        lost_total++;
      end
      while (read_queue[p].size() > 0
             && int'(read_queue[p][$].edge_number) > reset_edge + core_reset_lag - READ_LATENCY - 1)
        void'(read_queue[p].pop_back());
    end
  endtask

  task automatic core_reset_release(input real before_ns);
    @(posedge clk);
    delay_from_core_edge(period_ns - before_ns);
    rst_n = 1'b1;
    release_edge = posedge_count + 1;
    core_in_reset = 0;
    if (snapshot_pending)
      snapshot_deadline = ring_posedge_count + RELEASE_SNAPSHOT_BOUND;
  endtask

  task automatic ring_reset_assert();
    ring_rst_n = 1'b0;
    ring_reset_edge = ring_posedge_count + 1;
    ring_release_edge = 0;
  endtask

  task automatic ring_reset_release();
    ring_rst_n = 1'b1;
    ring_release_edge = ring_posedge_count + 1;
    if (snapshot_abandoned || ring_posedge_count < ring_reset_edge + 3)
      snapshot_deadline = ring_release_edge + 3;
  endtask

  // A core reset of `cycles` clock periods at a random phase. rst_n falls `before_ns` ahead of edge R and rises as
  // far ahead of edge R+cycles, so exactly `cycles` edges sample it low.
  task automatic core_reset_pulse(input int cycles, input real before_ns);
    core_reset_assert(before_ns, 1'b0);
    wait_core(cycles - 1);
    core_reset_release(before_ns);
  endtask

  // A ring reset of `cycles` ring clock periods, changed `after_ns` behind a ring edge
  task automatic ring_reset_pulse(input int cycles, input real after_ns);
    @(posedge ring_clk);
    delay_from_ring_edge(after_ns);
    ring_reset_assert();
    wait_ring(cycles);
    delay_from_ring_edge(after_ns);
    ring_reset_release();
  endtask

  task automatic power_up();
    wait_ring(8);
    delay_from_ring_edge(1.3);
    ring_reset_release();
    wait_core(60 - posedge_count);
    core_reset_release(0.3);
    wait_core(4);
    while (ring_posedge_count < ring_release_edge + 3)
      wait_ring(1);
  endtask

  // Test mode with scan_en low runs the block as in functional mode, apart from the reset bypass.
  task automatic enter_test_mode();
    @(posedge clk);
    delay_from_core_edge(0.3 * period_ns);
    test_mode = 1'b1;
    ready_reset_lag = 0;
    core_reset_lag = 0;
  endtask

  task automatic set_traffic(input int load, input int read, input int threshold);
    load_percent = load;
    ingress_hold = load == 0;
    read_mode = read;
    read_threshold = threshold;
  endtask

  task automatic wait_ingress_idle();
    int waited;
    ingress_hold = 1;
    waited = 0;
    while (sender_valid[0] || sender_valid[1] || sender_valid[2] || sender_valid[3]) begin
      wait_core(1);
      if (++waited > 2000) begin
        fail("ingress never went idle");
        break;
      end
    end
    wait_core(HANDLE_LATENCY + 2);
  endtask

  // Read every stored cell back and see the buffer empty.
  task automatic drain();
    int waited;
    wait_ingress_idle();
    hammer_banks = '0;
    for (int b = 0; b < BANKS; b++) begin
      while (pinned_rows[b].size() > 0) begin
        stored_rows[b].push_back({1'b0, pinned_rows[b].pop_front()});
        stored_count++;
      end
    end
    read_mode = READ_UNIFORM;
    read_threshold = 0;
    waited = 0;
    while (stored_count > 0) begin
      wait_core(1);
      if (++waited > 5000) begin
        fail($sformatf("bench: %0d stored cells were never read back", stored_count));
        break;
      end
    end
    wait_core(READ_LATENCY + 2);
  endtask

  task automatic wait_bank_used(input logic [15:0] banks, input int limit, input string what);
    int since;
    bit all_used;
    since = cycle + 1;
    for (int k = 0; k < limit; k++) begin
      all_used = 1;
      for (int b = 0; b < BANKS; b++)
        if (banks[b] && bank_last_used[b] <= since)
          all_used = 0;
      if (all_used)
        return;
      wait_core(1);
    end
    for (int b = 0; b < BANKS; b++)
      if (banks[b] && bank_last_used[b] <= since)
        fail($sformatf("%s: bank %0d took no cell in %0d cycles", what, b, limit));
  endtask

  function automatic logic [15:0] random_banks(input int count);
    logic [15:0] banks;
    banks = '0;
    while ($countones(banks) < count)
      banks[test_below(BANKS)] = 1'b1;
    return banks;
  endfunction

  task automatic finish_run();
    $display("INFO test %s seed %0d: %0d cells accepted, %0d handles, %0d reads, %0d dropped after reset, %0d lost in reset, %0d dropped by the queue manager, %0d offered early, %0d lane conflicts, %0d ring words",
             test_name, seed, accepted_total, handles_total, reads_total, dropped_total, lost_total,
             qm_dropped_total, early_offers_total, conflicts_total, ring_words_total);
    if (handles_total == 0 || reads_total == 0)
      fail("the run moved no traffic");
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endtask

  // Workload: full load both ways, figures over a window after warm-up
  task automatic test_workload();
    localparam int WARM_UP = 2000;
    localparam int WINDOW = 16000;
    real write_gbps;
    real read_gbps;
    int stall_ppm;

    length_min = 1;
    length_max = 8;
    long_percent = 3;
    long_max = 64;
    expect_flow = 1;
    set_traffic(100, READ_UNIFORM, 96);
    wait_core(WARM_UP);
    window_open = 1;
    wait_core(WINDOW);
    window_open = 0;

    stall_ppm = window_valid_port_cycles == 0 ? 1000000
              : int'((64'(window_stalls) * 1000000 + 64'(window_valid_port_cycles / 2)) / 64'(window_valid_port_cycles));
    write_gbps = real'(window_accepted) * 128.0 / (real'(window_cycles) * SPEC_PERIOD_NS);
    read_gbps = real'(window_reads) * 128.0 / (real'(window_cycles) * SPEC_PERIOD_NS);
    $display("FIGURE cycles %0d", window_cycles);
    $display("FIGURE stall_ppm %0d", stall_ppm);
    $display("FIGURE write_gbps %.2f", write_gbps);
    $display("FIGURE read_gbps %.2f", read_gbps);
    $display("FIGURE read_latency_min_cycles %0d", read_latency_min);
    $display("FIGURE read_latency_max_cycles %0d", read_latency_max);
    $display("FIGURE handle_latency_min_cycles %0d", handle_latency_min);
    $display("FIGURE handle_latency_max_cycles %0d", handle_latency_max);
    if (stall_ppm > 999)
      fail($sformatf("stall rate %0d ppm, the limit is 999", stall_ppm));
    if (write_gbps < 575.4)
      fail($sformatf("write throughput %.2f Gb/s, the limit is 575.4", write_gbps));
    if (read_gbps < 575.4)
      fail($sformatf("read throughput %.2f Gb/s, the limit is 575.4", read_gbps));
    expect_flow = 0;
    drain();
  endtask

  // Blocked groups: reads hammering one, rows withheld from another, banks masked over the ring
  task automatic test_block();
    int hammered;
    int starved;
    logic [15:0] mask;
    logic [15:0] kept;

    length_min = 1;
    length_max = 12;
    forced_length[0] = 1100;
    set_traffic(100, READ_UNIFORM, 48);
    fresh_percent = 30;
    wait_core(300);

    hammered = test_below(4);
    hammer_banks = 16'hf << (4 * hammered);
    read_mode = READ_HAMMER;
    wait_core(400);

    read_mode = READ_UNIFORM;
    starved = test_below(4);
    for (int b = 4 * starved; b < 4 * starved + 4; b++)
      offer_enable[b] = 0;
    offer_enable[test_below(BANKS)] = 0;
    wait_core(300);
    for (int b = 0; b < BANKS; b++)
      offer_enable[b] = 1;
    wait_bank_used(16'hf << (4 * starved), 300, "rows offered again");

    mask = (16'hf << (4 * test_below(4))) | random_banks(2);
    set_mask(mask);
    wait_core(300);
    set_mask(16'hffff);
    wait_core(100);
    set_mask(16'h0000);
    wait_bank_used(16'hffff, 300, "mask cleared");

    // one eligible bank in each group, holding a single row at a time
    kept = '0;
    for (int g = 0; g < 4; g++)
      kept[4 * g + test_below(4)] = 1'b1;
    set_mask(~kept);
    pool_limit = 1;
    fresh_percent = 100;
    read_threshold = 0;
    wait_core(400);
    pool_limit = ROWS;
    fresh_percent = 30;
    read_threshold = 48;
    set_mask(16'h0000);

    // all three at once
    hammered = test_below(4);
    hammer_banks = 16'hf << (4 * hammered);
    read_mode = READ_HAMMER;
    starved = test_below(4);
    for (int b = 4 * starved; b < 4 * starved + 4; b++)
      offer_enable[b] = 0;
    set_mask(random_banks(3));
    wait_core(300);
    for (int b = 0; b < BANKS; b++)
      offer_enable[b] = 1;
    set_mask(16'h0000);
    read_mode = READ_UNIFORM;
    hammer_banks = '0;
    wait_core(200);
    drain();
  endtask

  // Core resets in mid-packet on every port and between packets, with the cut tails dropped up to ing_last
  task automatic test_reset_packet();
    int waited;
    bit ready;
    bit between;
    bit both;
    length_min = 6;
    length_max = 30;
    set_traffic(100, READ_UNIFORM, 48);
    expect_flow = 1;
    fresh_percent = 20;
    wait_core(200);

    for (int trial = 0; trial < 5; trial++) begin
      between = trial == 1;
      both = trial == 3;
      if (trial == 2)
        forced_length[0] = 400;
      if (between) begin
        length_min = 1;
        length_max = 1;
        wait_core(40);
      end
      waited = 0;
      do begin
        wait_core(1);
        ready = 1;
        for (int p = 0; p < PORTS; p++)
          if (!between && (sender_left[p] < 9 || (trial == 2 && sender_left[0] < 270)))
            ready = 0;
        waited++;
      end while (!ready && waited < 2000);
      if (!ready)
        fail("bench: no moment with every port in mid-packet");

      core_reset_assert(0.01 + 0.01 * test_below(80), both);
      wait_core(both ? 50 : 3 + test_below(18));
      if (both) begin
        ring_reset_release();
        wait_core(10);
      end
      core_reset_release(0.01 + 0.01 * test_below(80));
      length_min = 6;
      length_max = 30;
      wait_core(2);

      waited = 0;
      while ((model_drop[0] || model_drop[1] || model_drop[2] || model_drop[3]) && waited < 3000) begin
        wait_core(1);
        waited++;
      end
      wait_core(20);
      $display("INFO reset %0d at edge %0d: drops %0d %0d %0d %0d", trial, reset_edge,
               model_drops[0], model_drops[1], model_drops[2], model_drops[3]);
      if ((between || both) != (model_drops[0] + model_drops[1] + model_drops[2] + model_drops[3] == 0))
        fail($sformatf("bench: reset %0d was meant to %s", trial, between || both ? "drop nothing" : "cut packets"));
      if (both)
        wait_snapshot();
      snapshot(1'b0);
      expect_drops($sformatf("DROPS after reset %0d", trial));
      wait_core(50);
    end

    // every row is offered again and used after the reset
    offer_oldest = 1;
    waited = 0;
    while (rows_used_count < BANKS * ROWS && waited < 4000) begin
      wait_core(1);
      waited++;
    end
    if (rows_used_count < BANKS * ROWS)
      fail($sformatf("only %0d of the %0d rows were used again after the core reset", rows_used_count, BANKS * ROWS));
    offer_oldest = 0;
    expect_flow = 0;
    drain();
  endtask

  // rst_n asserted just before a rising edge with every valid high
  task automatic test_reset_edge();
    length_min = 1;
    length_max = 8;
    set_traffic(100, READ_UNIFORM, 32);
    expect_flow = 1;
    wait_core(100);
    for (int trial = 0; trial < 10; trial++) begin
      wait_core(30 + test_below(60));
      junk_reads = trial % 3 == 1;
      core_reset_assert(0.005 + 0.005 * test_below(10), 1'b0);
      wait_core(3 + test_below(8));
      core_reset_release(trial % 2 == 0 ? 0.005 + 0.005 * test_below(10) : 0.1 + 0.01 * test_below(60));
      wait_core(6);
      junk_reads = 0;
      wait_core(34);
    end
    $display("INFO at edge R+2: %0d cells and %0d rows taken; %0d reads taken at S+3 served", transfers_at_last_edge,
             offers_at_last_edge, junk_served);
    if (transfers_at_last_edge == 0)
      fail("no cell was accepted at edge R+2 in any reset: ing_ready falls too early");
    if (offers_at_last_edge == 0)
      fail("no row was taken at edge R+2 in any reset: qm_free_ready falls too early");
    if (junk_served == 0)
      fail("bench: no read taken at S+3");
    expect_flow = 0;
    drain();
  endtask

  // Ring reset alone, in mid-traffic with banks masked
  task automatic test_ring_reset();
    logic [15:0] mask;
    int id;
    logic [47:0] word;
    length_min = 1;
    length_max = 8;
    set_traffic(100, READ_UNIFORM, 64);
    expect_flow = 1;
    wait_core(200);

    for (int trial = 0; trial < 3; trial++) begin
      mask = random_banks(3);
      set_mask(mask);
      ring_expect(REG_BANK_MASK, {16'h0, mask}, "mask written");
      wait_core(200);

      // a snapshot in flight when the ring reset comes, then a word in every slot
      if (trial != 1)
        ring_post({trial == 0 ? CMD_SNAPSHOT : CMD_SNAPSHOT_CLEAR, 4'h0, 8'h00, 32'h0}, id);
      wait_ring(1 + test_below(3));
      delay_from_ring_edge(0.2 + 0.1 * test_below(40));
      ring_reset_assert();
      for (int k = 0; k < 24; k++) begin
        case (k % 4)
          0: word = {CMD_READ, 4'h3, REG_ID, ring_draw()};
          1: word = {CMD_READ, 4'h0, REG_BANK_MASK, 32'h0};
          2: word = {CMD_READ, 4'h0, REG_STATUS, 32'h0};
          default: word = {CMD_WRITE, 4'h0, REG_BANK_MASK, 32'h0000_ffff};
        endcase
        ring_post(word, id);
      end
      wait_ring(6 + test_below(3));
      delay_from_ring_edge(0.2 + 0.1 * test_below(40));
      ring_reset_release();
      wait_ring(24);
      ring_write(REG_BANK_MASK, 32'h0);
      wait_snapshot();
      ring_expect(REG_STATUS, 32'h0, "STATUS after ring reset");
      ring_expect(REG_STICKY, 32'h0, "STICKY after ring reset");
      ring_expect(REG_DROPS, 32'h0, "DROPS after ring reset");
      ring_expect(REG_STALLS, 32'h0, "STALLS after ring reset");
      wait_bank_used(mask, 400, "after ring reset");
      snapshot(1'b0);
      expect_drops("DROPS after ring reset");
      ring_expect(REG_STICKY, 32'h0, "STICKY after ring reset and snapshot");
    end
    expect_flow = 0;
    drain();
  endtask

  // Core reset alone with banks masked: the mask stays and the ring answers throughout
  task automatic test_core_reset();
    logic [15:0] mask;
    logic [47:0] answer;
    logic [31:0] status;
    length_min = 4;
    length_max = 20;
    set_traffic(100, READ_UNIFORM, 64);
    expect_flow = 1;
    wait_core(150);
    mask = random_banks(2);
    set_mask(mask);
    wait_core(100);

    conflict_lanes = 2;
    wait_core(10);
    snapshot(1'b0);
    ring_expect(REG_STICKY, 32'h1, "STICKY after a lane conflict");

    // a core reset after the core has copied its values: the snapshot completes with them
    ring_command(CMD_SNAPSHOT_CLEAR, 4'h0, 8'h00, 32'h0, answer);
    wait_core(10);
    core_reset_assert(0.02 + 0.01 * test_below(60), 1'b0);
    wait_core(20 + test_below(20));
    core_reset_release(0.02 + 0.01 * test_below(60));
    wait_snapshot();
    ring_expect(REG_STICKY, 32'h1, "STICKY copied before a core reset");
    wait_core(100);

    // a snapshot started during a core reset waits for the core
    core_reset_assert(0.02 + 0.01 * test_below(60), 1'b0);
    wait_core(12);
    ring_expect(REG_ID, ID_VALUE, "ID during core reset");
    ring_expect(REG_BANK_MASK, {16'h0, mask}, "mask during core reset");
    mask = mask | random_banks(1);
    ring_write(REG_BANK_MASK, {16'h0, mask});
    ring_command(CMD_SNAPSHOT, 4'h0, 8'h00, 32'h0, answer);
    if (answer[47:44] != 4'hB)
      ring_fail($sformatf("SNAPSHOT during core reset answered %h", answer));
    for (int k = 0; k < 5; k++) begin
      ring_read(REG_STATUS, status);
      if (!status[0])
        ring_fail("snapshot finished while the core was in reset");
    end
    core_reset_release(0.02 + 0.01 * test_below(60));
    wait_snapshot();
    ring_expect(REG_STICKY, 32'h0, "STICKY from a snapshot taken after core reset");
    ring_expect(REG_BANK_MASK, {16'h0, mask}, "mask after core reset");

    wait_core(400);
    snapshot(1'b0);
    expect_drops("DROPS after core reset");
    set_mask(16'h0);
    wait_bank_used(mask, 400, "mask cleared after core reset");
    expect_flow = 0;
    drain();
  endtask

  // Ring commands, lane conflicts read back over the ring, and the stall counter
  task automatic test_ring();
    logic [47:0] answer;
    logic [31:0] first;
    logic [31:0] second;
    int id;
    int second_id;
    int ids [$];
    int stalls_expected;
    bit answered;
    logic [47:0] word;

    // registers after power-up
    ring_expect(REG_ID, ID_VALUE, "ID");
    ring_expect(REG_BANK_MASK, 32'h0, "mask at power-up");
    ring_expect(REG_STATUS, 32'h0, "STATUS at power-up");
    ring_expect(REG_STICKY, 32'h0, "STICKY at power-up");
    ring_expect(REG_DROPS, 32'h0, "DROPS at power-up");
    ring_expect(REG_STALLS, 32'h0, "STALLS at power-up");

    // unknown addresses and commands, writes to read-only registers
    ring_command(CMD_READ, 4'h0, 8'h03, 32'h0, answer);
    ring_command(CMD_READ, 4'h0, 8'hff, 32'h0, answer);
    ring_command(CMD_WRITE, 4'h0, REG_ID, 32'h1234_5678, answer);
    ring_command(CMD_WRITE, 4'h0, REG_STATUS, 32'h3, answer);
    ring_command(CMD_WRITE, 4'h0, REG_STICKY, 32'h1, answer);
    ring_command(CMD_WRITE, 4'h0, REG_DROPS, 32'h1, answer);
    ring_command(CMD_WRITE, 4'h0, REG_STALLS, 32'h1, answer);
    ring_command(CMD_WRITE, 4'h0, 8'h40, 32'h1, answer);
    ring_command(4'h0, 4'h0, REG_ID, 32'h0, answer);
    ring_command(4'h5, 4'h0, REG_ID, 32'h0, answer);
    ring_command(4'h6, 4'h0, REG_BANK_MASK, 32'hffff, answer);
    ring_command(4'h7, 4'h0, REG_STATUS, 32'h0, answer);
    ring_expect(REG_ID, ID_VALUE, "ID after the refused write");

    // words for other slices pass with one hop less, even a write to this slice's mask
    ring_command(CMD_WRITE, 4'h1, REG_BANK_MASK, 32'hffff, answer);
    ring_command(CMD_SNAPSHOT_CLEAR, 4'h2, 8'h00, 32'h0, answer);
    ring_command(CMD_READ, 4'hf, REG_ID, 32'h0, answer);
    ring_command(ANSWER_ERROR, 4'h0, REG_ID, 32'hdead_beef, answer);
    ring_command(CMD_READ | 4'h8, 4'h2, REG_ID, 32'h1, answer);
    ring_expect(REG_BANK_MASK, 32'h0, "mask after a passing write");
    ring_expect(REG_STATUS, 32'h0, "STATUS after a passing snapshot");
    ring_write(REG_BANK_MASK, 32'hdead_0001);
    ring_expect(REG_BANK_MASK, 32'h0000_0001, "mask written");
    ring_write(REG_BANK_MASK, 32'h0);

    // a burst of mixed words in consecutive slots
    for (int k = 0; k < 48; k++) begin
      case (ring_below(6))
        0: word = {CMD_READ, 4'h0, REG_ID, ring_draw()};
        1: word = {CMD_READ, 4'h0, REG_BANK_MASK, 32'h0};
        2: word = {4'(ring_below(16)), 4'(1 + ring_below(15)), 8'(ring_draw()), ring_draw()};
        3: word = {4'h8 | 4'(ring_below(8)), 4'h0, 8'(ring_draw()), ring_draw()};
        4: word = {CMD_READ, 4'h0, 8'(8'h03 + ring_below(12)), 32'h0};
        default: word = {CMD_READ, 4'h0, REG_STATUS, 32'h0};
      endcase
      ring_post(word, id);
      ids.push_back(id);
    end
    foreach (ids[k]) begin
      ring_collect(ids[k], answer, answered);
      if (!answered)
        ring_fail($sformatf("word %0d of the burst got no output", k));
    end

    // a second snapshot command while one is in progress is refused with BUSY
    ring_post({CMD_SNAPSHOT, 4'h0, 8'h00, 32'h0}, id);
    ring_post({CMD_SNAPSHOT_CLEAR, 4'h0, 8'h00, 32'h0}, second_id);
    ring_collect(id, answer, answered);
    if (answer !== {4'hB, 4'h0, 8'h00, 32'h1})
      ring_fail($sformatf("first SNAPSHOT answered %h", answer));
    ring_collect(second_id, answer, answered);
    if (answer !== {ANSWER_BUSY, 4'h0, 8'h00, 32'h1})
      ring_fail($sformatf("SNAPSHOT_CLEAR during a snapshot answered %h, expected BUSY with STATUS 1", answer));
    wait_snapshot();
    ring_expect(REG_STATUS, 32'h2, "STATUS after the first snapshot");
    ring_post({CMD_SNAPSHOT_CLEAR, 4'h0, 8'h00, 32'h0}, id);
    ring_post({CMD_SNAPSHOT, 4'h0, 8'h00, 32'h0}, second_id);
    ring_collect(id, answer, answered);
    if (answer !== {4'hC, 4'h0, 8'h00, 32'h3})
      ring_fail($sformatf("SNAPSHOT_CLEAR answered %h", answer));
    ring_collect(second_id, answer, answered);
    if (answer !== {ANSWER_BUSY, 4'h0, 8'h00, 32'h3})
      ring_fail($sformatf("SNAPSHOT during a snapshot answered %h, expected BUSY with STATUS 3", answer));
    wait_snapshot();

    // lane conflicts at random phases, each read back over the ring
    length_min = 1;
    length_max = 8;
    set_traffic(60, READ_UNIFORM, 32);
    wait_core(200);
    for (int trial = 0; trial < 6; trial++) begin
      snapshot(1'b1);
      snapshot(1'b0);
      ring_expect(REG_STICKY, 32'h0, "STICKY with no conflict since the clear");
      wait_core(1 + test_below(40));
      delay_from_core_edge(0.01 * test_below(80));
      conflict_lanes = 2 + test_below(3);
      wait (conflict_lanes == 0);
      wait_core(8 + test_below(6));
      snapshot(1'b0);
      ring_expect(REG_STICKY, 32'h1, $sformatf("STICKY after conflict %0d", trial));
    end

    // a conflict near a clear lands in exactly one of the two snapshots
    for (int trial = 0; trial < 8; trial++) begin
      snapshot(1'b1);
      ring_post({CMD_SNAPSHOT_CLEAR, 4'h0, 8'h00, 32'h0}, id);
      wait_core(test_below(24));
      conflict_lanes = 2;
      ring_collect(id, answer, answered);
      if (answer[47:44] != 4'hC)
        ring_fail($sformatf("SNAPSHOT_CLEAR answered %h", answer));
      wait (conflict_lanes == 0);
      wait_snapshot();
      wait_core(10);
      ring_read(REG_STICKY, first);
      snapshot(1'b0);
      ring_read(REG_STICKY, second);
      if (first[0] + second[0] != 1)
        ring_fail($sformatf("a conflict around a clear was seen in %0d snapshots, expected exactly one",
                            first[0] + second[0]));
    end

    // the stall counter, between idle boundaries
    wait_ingress_idle();
    snapshot(1'b1);
    stall_counter = 0;
    for (int b = 0; b < 8; b++)
      offer_enable[b] = 0;
    ingress_hold = 0;
    load_percent = 100;
    wait_core(300);
    for (int b = 0; b < 8; b++)
      offer_enable[b] = 1;
    wait_ingress_idle();
    stalls_expected = stall_counter;
    snapshot(1'b0);
    ring_expect(REG_STALLS, stalls_expected, "STALLS");
    ring_expect(REG_STICKY, 32'h0, "STICKY with no conflict");
    ring_expect(REG_DROPS, 32'h0, "DROPS with no reset");
    $display("INFO %0d stalled port-cycles counted", stalls_expected);
    if (stalls_expected == 0)
      fail("bench: the stall phase produced no stall");
    drain();
  endtask

  // Rows offered again at once, reads right after the handle, two writes to one row
  task automatic test_reuse();
    // dropped packets and a few rows per bank, so that rows come back while old cells may still wait in a bank
    length_min = 1;
    length_max = 4;
    set_traffic(100, READ_UNIFORM, 24);
    drop_percent = 30;
    fresh_percent = 60;
    reuse_percent = 80;
    wait_core(300);
    pool_limit = 4;
    hammer_banks = random_banks(4);
    read_mode = READ_HAMMER;
    hammer_keep = 2;
    wait_core(300);
    read_mode = READ_UNIFORM;
    hammer_keep = 8;
    wait_core(300);

    // rows offered again before their cells are read, against the queue manager's rules
    drop_percent = 10;
    early_offer_percent = 30;
    wait_core(300);
    early_offer_percent = 0;
    pool_limit = ROWS;
    drop_percent = 0;
    reuse_percent = 0;
    wait_core(50);

    // Two deferred writes to one row: the bank is read at every edge, so the first cell waits in its queue
    // when the row comes back and the second cell joins it. Reading the row must give the second.
    for (int trial = 0; trial < 3; trial++)
      two_writes_one_row(test_below(BANKS), 12);
    $display("INFO second write to one row granted behind a waiting first in %0d of 3 trials", deferred_pairs);
    drain();
  endtask

  // Cell X to row r of one bank, dropped at its handle so that r is offered again at once, and cell Y to r
  // behind it. The bank is read at every edge until `hammer_after` cycles after Y's handle.
  task automatic two_writes_one_row(input int bank, input int hammer_after);
    int waited;
    bit held;
    logic [7:0] pinned;
    logic [7:0] kept;

    length_min = 1;
    length_max = 1;
    fresh_percent = 0;
    for (int b = 0; b < BANKS; b++)
      offer_enable[b] = b == bank;
    read_mode = READ_NONE;
    waited = 0;
    while (stored_rows[bank].size() == 0 && waited < 500) begin
      wait_core(1);
      waited++;
    end
    offer_enable[bank] = 0;
    if (stored_rows[bank].size() == 0) begin
      fail("bench: no cell stored in the chosen bank");
    end else begin
      pinned = stored_rows[bank][stored_rows[bank].size() - 1][7:0];
      void'(stored_rows[bank].pop_back());
      stored_count--;
      pinned_rows[bank].push_back(pinned);

      // every row held by the block is used up first
      waited = 0;
      do begin
        wait_core(1);
        waited++;
        held = 0;
        for (int b = 0; b < BANKS; b++)
          if (offer_valid[b] || given_rows[b].size() > 0)
            held = 1;
      end while (held && waited < 500);

      hammer_banks = 16'h1 << bank;
      hammer_keep = 1000;
      read_mode = READ_HAMMER;
      wait_core(10);
      for (int b = 0; b < BANKS; b++)
        while (free_rows[b].size() > 0)
          parked_rows[b].push_back(free_rows[b].pop_front());
      kept = parked_rows[bank].pop_front();
      free_rows[bank].push_back(kept);
      drop_next_bank[bank] = 1;
      fresh_percent = 100;
      offer_enable[bank] = 1;
      waited = 0;
      while (!(row_state[bank][kept] == ROW_STORED && drop_next_bank[bank] == 0) && waited < 80) begin
        wait_core(1);
        waited++;
      end
      if (drop_next_bank[bank])
        fail("bench: the first cell never reached the chosen bank");
      else if (row_state[bank][kept] == ROW_STORED)
        deferred_pairs++;
      wait_core(hammer_after);
      hammer_banks = '0;
      read_mode = READ_UNIFORM;
      read_threshold = 0;
      wait_core(20);
      stored_rows[bank].push_back({1'b0, pinned_rows[bank].pop_front()});
      stored_count++;
    end
    for (int b = 0; b < BANKS; b++) begin
      while (parked_rows[b].size() > 0)
        free_rows[b].push_back(parked_rows[b].pop_front());
      offer_enable[b] = 1;
    end
    hammer_keep = 8;
    length_min = 1;
    length_max = 4;
    read_mode = READ_UNIFORM;
    read_threshold = 24;
    wait_core(100);
  endtask

  // Leave bank `bank` the only one of its group that is offered rows, once the others have used theirs.
  task automatic isolate_bank(input int bank);
    int waited;
    bit held;
    for (int b = 4 * (bank / 4); b < 4 * (bank / 4) + 4; b++)
      offer_enable[b] = b == bank;
    waited = 0;
    do begin
      wait_core(1);
      waited++;
      held = 0;
      for (int b = 4 * (bank / 4); b < 4 * (bank / 4) + 4; b++)
        if (b != bank && (offer_valid[b] || given_rows[b].size() > 0))
          held = 1;
    end while (held && waited < 500);
    if (held)
      fail("bench: the other banks of the group never used up their rows");
  endtask

  // The model checker's counterexamples, each replayed on the whole block
  task automatic test_findings();
    int bank;
    int group;
    int count;
    int watch_from;
    int watch_to;
    logic [7:0] pinned;

    length_min = 1;
    length_max = 6;
    set_traffic(100, READ_UNIFORM, 32);
    fresh_percent = 30;
    wait_core(200);

    // T1: a bank read at every edge takes no more cells than its deferral queue holds. Only a row that is in
    // the SRAM is read, since a read served from a deferral entry may leave the SRAM edge to a drain.
    fresh_percent = 0;
    hammer_pinned = 1;
    for (int trial = 0; trial < 2; trial++) begin
      bank = test_below(BANKS);
      read_mode = READ_NONE;
      wait_core(30);
      isolate_bank(bank);
      if (stored_rows[bank].size() == 0)
        wait_core(40);
      if (stored_rows[bank].size() == 0) begin
        fail("bench: no cell stored in the bank to read");
        continue;
      end
      pinned = stored_rows[bank][0][7:0];
      stored_rows[bank].delete(0);
      stored_count--;
      pinned_rows[bank].push_back(pinned);
      // The first read of the bank is taken at the next edge, so cells from this edge on meet reads. The
      // sequencer wakes at the edge itself, where the falling-edge count is one behind and stable.
      hammer_banks = 16'h1 << bank;
      hammer_keep = 1000;
      read_mode = READ_HAMMER;
      watch_bank = bank;
      watch_edges.delete();
      watch_from = cycle + 1;
      wait_core(60);
      watch_to = cycle;
      wait_core(HANDLE_LATENCY + 2);
      count = 0;
      foreach (watch_edges[k])
        if (watch_edges[k] >= watch_from && watch_edges[k] <= watch_to)
          count++;
      $display("INFO T1: bank %0d took %0d cells while read at every edge", bank, count);
      if (count > 3)
        fail($sformatf("bank %0d took %0d cells while it was read at every edge, its deferral queue holds 3 at most",
                       bank, count));
      if (count == 0)
        fail($sformatf("bank %0d took no cell at all while read at every edge", bank));
      watch_bank = -1;
      hammer_banks = '0;
      hammer_keep = 8;
      read_mode = READ_UNIFORM;
      stored_rows[bank].push_back({1'b0, pinned_rows[bank].pop_front()});
      stored_count++;
      for (int b = 0; b < BANKS; b++)
        offer_enable[b] = 1;
      wait_core(100);
    end

    hammer_pinned = 0;
    fresh_percent = 30;

    // T2 and T5: two writes to one row, with the reads of the bank stopping at each point around the second
    for (int stop = 0; stop < 7; stop++)
      two_writes_one_row(test_below(BANKS), stop);

    // T3: one row of credit in the only bank of a group that is offered rows
    bank = test_below(BANKS);
    isolate_bank(bank);
    offer_enable[bank] = 0;
    while (offer_valid[bank] || given_rows[bank].size() > 0)
      wait_core(1);
    wait_core(HANDLE_LATENCY + 2);
    count = bank_cells[bank];
    offer_budget[bank] = 1;
    offer_enable[bank] = 1;
    wait_core(40);
    if (bank_cells[bank] - count != 1)
      fail($sformatf("bank %0d held one row and took %0d cells", bank, bank_cells[bank] - count));
    offer_budget[bank] = -1;
    for (int b = 0; b < BANKS; b++)
      offer_enable[b] = 1;
    wait_core(50);

    // T4: a group with no rows at all, while every port keeps sending
    group = test_below(4);
    for (int b = 4 * group; b < 4 * group + 4; b++)
      offer_enable[b] = 0;
    wait_core(150);
    count = bank_cells[4 * group] + bank_cells[4 * group + 1] + bank_cells[4 * group + 2] + bank_cells[4 * group + 3];
    wait_core(100);
    if (bank_cells[4 * group] + bank_cells[4 * group + 1] + bank_cells[4 * group + 2] + bank_cells[4 * group + 3] != count)
      fail($sformatf("group %0d took cells with no row offered to it", group));
    for (int b = 0; b < BANKS; b++)
      offer_enable[b] = 1;
    wait_core(50);

    // T6 and T7: reads meeting writes at random edges in the only bank of a group, whose FIFO empties and refills
    bank = test_below(BANKS);
    isolate_bank(bank);
    hammer_banks = 16'h1 << bank;
    hammer_percent = 50;
    read_mode = READ_HAMMER;
    count = bank_cells[bank];
    wait_core(200);
    $display("INFO T6: bank %0d, the only one of its group with rows, took %0d cells in 200 cycles", bank,
             bank_cells[bank] - count);
    if (bank_cells[bank] - count < 10)
      fail($sformatf("bank %0d, the only one of its group with rows, took %0d cells in 200 cycles",
                     bank, bank_cells[bank] - count));
    hammer_percent = 100;
    hammer_banks = '0;
    read_mode = READ_UNIFORM;
    for (int b = 0; b < BANKS; b++)
      offer_enable[b] = 1;
    wait_core(50);

    // M4, M6 and M7: rows offered again against the rules, old handles read, packets dropped unread
    length_max = 4;
    read_threshold = 64;
    early_offer_percent = 40;
    double_offer_percent = 20;
    drop_percent = 20;
    wait_core(400);
    early_offer_percent = 0;
    double_offer_percent = 0;
    drop_percent = 0;
    read_threshold = 24;
    $display("INFO findings: second write granted behind a waiting first in %0d of 7 trials", deferred_pairs);
    drain();
  endtask

  // Partial ingress load, so that the port owning a group often takes no cell, with one bank of every group
  // masked, starved of rows or read at every edge, for each position in the group in turn
  task automatic test_partial_load();
    logic [15:0] blocked;
    int cells_before [BANKS];
    int group_cells;
    int busiest;
    int busiest_cells;

    for (int b = 0; b < BANKS; b++)
      cells_before[b] = bank_cells[b];
    length_min = 1;
    length_max = 8;
    set_traffic(50, READ_UNIFORM, 32);
    fresh_percent = 30;
    wait_core(300);

    for (int member = 0; member < 4; member++) begin
      blocked = 16'h1111 << member;
      load_percent = 20 + test_below(60);
      set_mask(blocked);
      wait_core(250);
      set_mask(16'h0000);

      load_percent = 20 + test_below(60);
      for (int b = 0; b < BANKS; b++)
        offer_enable[b] = !blocked[b];
      wait_core(250);
      for (int b = 0; b < BANKS; b++)
        offer_enable[b] = 1;

      load_percent = 20 + test_below(60);
      hammer_banks = blocked;
      read_mode = READ_HAMMER;
      wait_core(250);
      hammer_banks = '0;
      read_mode = READ_UNIFORM;
    end
    drain();

    // Spread of the bank choice
    // A choice that favours one sure bank leaves every write legal, so only the banks' shares show it. Every
    // position is blocked equally long, so each bank should take near a quarter of its group's cells. We fail a
    // share above 3/8, the largest chance that the search gives any bank when three are sure.
    for (int group = 0; group < 4; group++) begin
      group_cells = 0;
      busiest = 4 * group;
      for (int b = 4 * group; b < 4 * group + 4; b++) begin
        group_cells += bank_cells[b] - cells_before[b];
        if (bank_cells[b] - cells_before[b] > bank_cells[busiest] - cells_before[busiest])
          busiest = b;
      end
      busiest_cells = bank_cells[busiest] - cells_before[busiest];
      $display("INFO partial_load: group %0d took %0d cells, %0d of them in bank %0d", group, group_cells,
               busiest_cells, busiest);
      if (8 * busiest_cells > 3 * group_cells)
        fail($sformatf("bank %0d took %0d of the %0d cells of group %0d, over 3/8", busiest, busiest_cells,
                       group_cells, group));
    end
  endtask

  // Core resets in test mode, where both synchronizers are bypassed: the core is reset at the edge that first
  // samples rst_n low, given low outputs there, and runs again at the edge that first samples it high.
  task automatic test_in_test_mode();
    length_min = 1;
    length_max = 8;
    set_traffic(100, READ_UNIFORM, 32);
    wait_core(100);
    wait_ingress_idle();
    enter_test_mode();
    set_traffic(70, READ_UNIFORM, 32);
    fresh_percent = 30;
    expect_flow = 1;
    wait_core(200);

    for (int trial = 0; trial < 10; trial++) begin
      wait_core(30 + test_below(60));
      junk_reads = 1;
      core_reset_assert(0.01 + 0.01 * test_below(80), 1'b0);
      wait_core(3 + test_below(8));

      // A read driven in the cycle before S is served, so rst_n rises before that cycle's falling edge, where
      // the read is planned.
      core_reset_release(period_ns * (0.55 + 0.01 * test_below(40)));
      wait_core(4);
      junk_reads = 0;
      wait_core(40);
    end
    $display("INFO test mode: %0d cells and %0d rows taken at R; %0d reads taken at S served",
             transfers_at_last_edge, offers_at_last_edge, junk_served);
    if (transfers_at_last_edge == 0)
      fail("no cell was accepted at edge R in any reset: ing_ready falls too early in test mode");
    if (offers_at_last_edge == 0)
      fail("no row was taken at edge R in any reset: qm_free_ready falls too early in test mode");
    if (junk_served == 0)
      fail("bench: no read taken at S");
    expect_flow = 0;
    drain();
  endtask

  // The shortest resets, each alone in mid-traffic. A read is taken at S+3, every bank takes a row at S+4 and every
  // port a cell at S+6, and ring words go in every slot, so one is taken at P+3.
  task automatic test_short_reset();
    logic [15:0] mask;
    int id;
    int waited;
    int rows_before;
    int cells_before;
    int reads_before;
    int ring_words_before;

    length_min = 2;
    length_max = 12;
    set_traffic(100, READ_UNIFORM, 32);
    fresh_percent = 30;
    expect_flow = 1;
    wait_core(200);

    for (int trial = 0; trial < 6; trial++) begin
      wait_core(20 + test_below(60));
      rows_before = rows_at_first_edge;
      cells_before = cells_at_first_edge;
      reads_before = reads_at_first_edge;
      junk_reads = 1;
      core_reset_pulse(SHORT_RESET_CYCLES, period_ns * (0.005 + 0.01 * test_below(99)));
      wait_core(6);
      junk_reads = 0;
      wait_core(READ_LATENCY + 2);
      if (rows_at_first_edge - rows_before != BANKS)
        fail($sformatf("core reset %0d: %0d banks took a row at S+4, expected all %0d", trial,
                       rows_at_first_edge - rows_before, BANKS));
      if (cells_at_first_edge - cells_before != PORTS)
        fail($sformatf("core reset %0d: %0d ports took a cell at S+6, expected all %0d", trial,
                       cells_at_first_edge - cells_before, PORTS));
      if (reads_at_first_edge - reads_before != PORTS)
        fail($sformatf("core reset %0d: %0d of the %0d reads taken at S+3 were served", trial,
                       reads_at_first_edge - reads_before, PORTS));

      waited = 0;
      while ((model_drop[0] || model_drop[1] || model_drop[2] || model_drop[3]) && waited < 1000) begin
        wait_core(1);
        waited++;
      end
      snapshot(1'b0);
      expect_drops($sformatf("DROPS after short core reset %0d", trial));
      $display("INFO short core reset %0d at edge %0d: drops %0d %0d %0d %0d", trial, reset_edge,
               model_drops[0], model_drops[1], model_drops[2], model_drops[3]);
    end

    // A SNAPSHOT_CLEAR cut by a ring reset may or may not have emptied the live values, so they start empty.
    snapshot(1'b1);
    for (int p = 0; p < PORTS; p++)
      model_drops[p] = 0;

    for (int trial = 0; trial < 4; trial++) begin
      mask = random_banks(3);
      set_mask(mask);
      ring_words_before = ring_words_at_first_edge;

      // a snapshot in flight when the ring reset comes, then STATUS read in every slot past P+3
      ring_post({trial % 2 == 0 ? CMD_SNAPSHOT : CMD_SNAPSHOT_CLEAR, 4'h0, 8'h00, 32'h0}, id);
      for (int k = 0; k < 16; k++)
        ring_post({CMD_READ, 4'h0, REG_STATUS, 32'h0}, id);
      wait_ring(test_below(3));
      ring_reset_pulse(SHORT_RING_RESET_CYCLES, 0.2 + 0.1 * test_below(45));
      while (ring_tx_word.size() > 0)
        wait_ring(1);
      wait_ring(2);
      if (ring_words_at_first_edge - ring_words_before != 1)
        ring_fail($sformatf("ring reset %0d: no word taken at P+3 was answered", trial));
      wait_snapshot();
      ring_expect(REG_BANK_MASK, 32'h0, "BANK_MASK after short ring reset");
      ring_expect(REG_STATUS, 32'h0, "STATUS after short ring reset");
      ring_expect(REG_DROPS, 32'h0, "DROPS after short ring reset");
      wait_bank_used(mask, 400, "after short ring reset");
      snapshot(1'b0);
      expect_drops("DROPS after short ring reset");
    end
    $display("INFO short resets of %0d core and %0d ring cycles: %0d rows at S+4, %0d cells at S+6, %0d reads from S+3, %0d ring words at P+3",
             SHORT_RESET_CYCLES, SHORT_RING_RESET_CYCLES, rows_at_first_edge, cells_at_first_edge,
             reads_at_first_edge, ring_words_at_first_edge);
    expect_flow = 0;
    drain();
  endtask

  // Sequencer
  initial begin
    wait (bench_running);
    power_up();
    case (test_name)
      "workload": test_workload();
      "block": test_block();
      "reset_packet": test_reset_packet();
      "reset_edge": test_reset_edge();
      "ring_reset": test_ring_reset();
      "core_reset": test_core_reset();
      "ring": test_ring();
      "reuse": test_reuse();
      "findings": test_findings();
      "partial_load": test_partial_load();
      "test_mode": test_in_test_mode();
      "short_reset": test_short_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
