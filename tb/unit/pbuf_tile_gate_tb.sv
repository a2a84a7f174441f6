// Differential testbench of a candidate bank tile against release 1.2's tile, across resets from any state
`timescale 1ns/1ps

module pbuf_tile_gate_tb;

  parameter int DEFER_DEPTH = 3;

  localparam int BANKS = 4;
  localparam int LANES = 4;
  localparam int ROWS_USED = 24;
  localparam int LONG_RESET = 40;

  // Outputs are judged from the second edge after the last reset edge on
  localparam int SETTLE_EDGES = 2;

  logic clk = 1'b0;

  always #0.5 clk = !clk;

  // Tile inputs, shared by both tiles
  logic         reset_synced = 1'b1;
  logic         reset_early = 1'b1;
  logic         arrival_valid = 1'b0;
  logic [137:0] arrival_word = '0;
  logic [3:0]   request_valid = '0;
  logic [47:0]  request_word = '0;
  logic [3:0]   lane_in_valid = '0;
  logic [511:0] lane_in_data = '0;

  wire  [3:0]   reference_valid;
  wire  [511:0] reference_data;
  wire  [7:0]   reference_occupancy;
  wire  [3:0]   candidate_valid;
  wire  [511:0] candidate_data;
  wire  [7:0]   candidate_occupancy;

  pbuf_tile_release_1_2 #(
    .GROUP       (0),
    .DEFER_DEPTH (DEFER_DEPTH)
  ) reference (
    .clk           (clk),
    .reset_synced  (reset_synced),
    .reset_early   (reset_early),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .arrival_valid (arrival_valid),
    .arrival_word  (arrival_word),
    .request_valid (request_valid),
    .request_word  (request_word),
    .lane_in_valid (lane_in_valid),
    .lane_in_data  (lane_in_data),
    .lane_valid    (reference_valid),
    .lane_data     (reference_data),
    .occupancy     (reference_occupancy)
  );

  pbuf_tile #(
    .GROUP       (0),
    .DEFER_DEPTH (DEFER_DEPTH)
  ) candidate (
    .clk           (clk),
    .reset_synced  (reset_synced),
    .reset_early   (reset_early),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .arrival_valid (arrival_valid),
    .arrival_word  (arrival_word),
    .request_valid (request_valid),
    .request_word  (request_word),
    .lane_in_valid (lane_in_valid),
    .lane_in_data  (lane_in_data),
    .lane_valid    (candidate_valid),
    .lane_data     (candidate_data),
    .occupancy     (candidate_occupancy)
  );

  // Power-up or post-scan state, written into both tiles alike
  event                 deposit_now;
  logic [BANKS-1:0]     deposit_bank;
  logic [15:0]          deposit_select [BANKS];
  logic [3:0]           deposit_forward [BANKS];
  logic [127:0]         deposit_forward_data [BANKS];
  logic [127:0]         deposit_read_data [BANKS];
  logic [511:0]         deposit_lane_data;
  logic [BANKS-1:0]     bank_reading;
  logic [BANKS-1:0]     bank_forwarding;

  always @(deposit_now) begin
    reference.own_data = deposit_lane_data;
    candidate.own_data = deposit_lane_data;
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    always @(deposit_now) begin
      if (deposit_bank[bank]) begin
        reference.g_bank[bank].u_bank.out_select = deposit_select[bank];
        candidate.g_bank[bank].u_bank.out_select = deposit_select[bank];
        reference.g_bank[bank].u_bank.forward = deposit_forward[bank];
        candidate.g_bank[bank].u_bank.forward = deposit_forward[bank];
        reference.g_bank[bank].u_bank.forward_data = deposit_forward_data[bank];
        candidate.g_bank[bank].u_bank.forward_data = deposit_forward_data[bank];
        reference.g_bank[bank].u_bank.u_sram.macro.rd_out = deposit_read_data[bank];
        candidate.g_bank[bank].u_bank.u_sram.macro.rd_out = deposit_read_data[bank];
      end
    end

    assign bank_reading[bank] = reference.g_bank[bank].u_bank.read_valid;
    assign bank_forwarding[bank] = reference.g_bank[bank].u_bank.forward[0];
  end

  // Edges since the last reset edge at the tiles, whose reset is reset_synced one edge late
  logic tile_reset = 1'b0;
  bit   reset_seen = 1'b0;
  int   since_reset = 0;

  always @(posedge clk) begin
    if (tile_reset) begin
      since_reset = 0;
      reset_seen = 1'b1;
    end
    else if (since_reset < SETTLE_EDGES) begin
      since_reset++;
    end
    tile_reset <= reset_synced;
  end

  function automatic logic [127:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // Sparse words from the west, so that the OR hides little of the tile's own lanes
  function automatic logic [127:0] sparse_word();
    return random_word() & random_word() & random_word();
  endfunction

  // Occupancy of a bank after the coming edge, from the reference's state
  function automatic int next_occupancy(input int bank);
    logic [1:0] occupied;
    bit         arriving;

    occupied = reference_occupancy[2*bank +: 2];
    if ($isunknown(occupied)) return DEFER_DEPTH;
    arriving = reference.arrived === 1'b1 && reference.arrived_bank === 2'(bank);
    if (bank_reading[bank] !== 1'b0) return int'(occupied) + int'(arriving);
    if (occupied != 0) return int'(occupied) - 1 + int'(arriving);
    return 0;
  endfunction

  // Test
  int unsigned seed;
  int unsigned cycles;
  int unsigned cycle = 0;
  int unsigned checked = 0;
  int unsigned delivered = 0;
  int unsigned forwarded = 0;
  int unsigned full = 0;
  int unsigned resets = 0;
  int unsigned short_resets = 0;
  int unsigned deposits = 0;
  int unsigned reset_length = 0;
  int unsigned reset_left = 0;
  int unsigned next_reset = 0;
  bit          deposit_pending = 1'b0;
  bit          deposited_last = 1'b0;

  task automatic finish_fail(input string where, input logic [127:0] expected, input logic [127:0] got);
    $error("cycle %0d: %s differs, release 1.2 %h, candidate %h, after a reset of %0d edges%s", cycle, where,
           expected, got, reset_length, deposited_last ? " from deposited state" : "");
    $display("TILE GATE FAIL: cycle %0d, %s, reset of %0d edges, seed %0d, %0d resets (%0d of one edge), %0d deposits",
             cycle, where, reset_length, seed, resets, short_resets, deposits);
    $finish;
  endtask

  task automatic compare();
    for (int lane = 0; lane < LANES; lane++) begin
      if (reference_valid[lane] !== candidate_valid[lane]) begin
        finish_fail($sformatf("lane %0d lane_valid", lane), 128'(reference_valid[lane]), 128'(candidate_valid[lane]));
      end
      if (reference_data[128*lane +: 128] !== candidate_data[128*lane +: 128]) begin
        finish_fail($sformatf("lane %0d lane_data", lane), reference_data[128*lane +: 128],
                    candidate_data[128*lane +: 128]);
      end
    end
    if (reference_occupancy !== candidate_occupancy) begin
      finish_fail("occupancy", 128'(reference_occupancy), 128'(candidate_occupancy));
    end
    checked++;
    for (int lane = 0; lane < LANES; lane++) begin
      if (reference.own_valid[lane] === 1'b1) delivered++;
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      if (bank_forwarding[bank] === 1'b1) forwarded++;
      if (reference_occupancy[2*bank +: 2] == 2'(DEFER_DEPTH)) full++;
    end
  endtask

  task automatic plan_reset();
    int unsigned pick;

    pick = $urandom_range(99);
    reset_length = pick < 55 ? 1 : pick < 90 ? $urandom_range(5, 2) : $urandom_range(LONG_RESET, 6);
    reset_left = reset_length;
    resets++;
    if (reset_length == 1) short_resets++;
    deposit_pending = $urandom_range(99) < 60;
    deposited_last = deposit_pending;
    next_reset = cycle + reset_length + $urandom_range(300, 3);
  endtask

  task automatic deposit();
    int unsigned mode;

    deposit_bank = 4'($urandom_range(15, 1));
    for (int bank = 0; bank < BANKS; bank++) begin
      mode = $urandom_range(4);
      case (mode)
        0: deposit_select[bank] = 16'($urandom);
        1: deposit_select[bank] = 16'($urandom) & 16'($urandom);
        2: deposit_select[bank] = 16'($urandom) & 16'hfff0;
        3: deposit_select[bank] = {3{4'($urandom)}} << 4;
        default: deposit_select[bank] = '0;
      endcase
      deposit_forward[bank] = 4'($urandom);
      deposit_forward_data[bank] = random_word();
      deposit_read_data[bank] = random_word();
    end
    for (int lane = 0; lane < LANES; lane++) begin
      deposit_lane_data[128*lane +: 128] = $urandom_range(1) ? random_word() : '0;
    end
    -> deposit_now;
    deposits++;
  endtask

  // Legal traffic: valid lanes name distinct banks, and no arrival meets a read at a full queue
  task automatic drive();
    logic [15:0] named;
    int unsigned bank;
    bit          read_next [BANKS];

    named = '0;
    for (int b = 0; b < BANKS; b++) read_next[b] = 1'b0;
    request_word = {$urandom, $urandom};
    request_valid = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      bank = $urandom_range(99) < 70 ? $urandom_range(3) : $urandom_range(15);
      if ($urandom_range(99) < 55 && !named[bank]) begin
        named[bank] = 1'b1;
        request_valid[lane] = 1'b1;
        request_word[12*lane +: 12] = {4'(bank), 8'($urandom_range(ROWS_USED - 1))};
        if (bank < BANKS) read_next[bank] = 1'b1;
      end
    end

    arrival_word = {2'($urandom), 8'($urandom_range(ROWS_USED - 1)), random_word()};
    arrival_valid = $urandom_range(99) < 65;
    bank = arrival_word[137:136];
    if (arrival_valid && read_next[bank] && next_occupancy(bank) >= DEFER_DEPTH) arrival_valid = 1'b0;

    lane_in_valid = $urandom_range(99) < 20 ? 4'($urandom) : '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_in_data[128*lane +: 128] = $urandom_range(99) < 10 ? sparse_word() : '0;
    end
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 300000;
    void'($urandom(seed));

    // Power-up reset of random length, from unknown state or a deposit
    // reset_synced starts high, which gives the first reset edge, so one edge fewer is left to drive.
    plan_reset();
    reset_left--;

    forever begin
      @(negedge clk);
      cycle++;

      if (reset_seen && since_reset >= SETTLE_EDGES) compare();

      if (cycle >= cycles) begin
        $display("tile gate: %0d cycles compared, %0d lane words from the tile's banks, %0d from deferral entries, %0d full queues",
                 checked, delivered, forwarded, full);
        $display("TILE GATE PASS: %0d cycles, %0d resets (%0d of one edge), %0d deposits, seed %0d", cycle, resets,
                 short_resets, deposits, seed);
        $finish;
      end

      // The deposit lands after the edge that loads late_reset and before the first reset edge
      if (deposit_pending && tile_reset === 1'b1) begin
        deposit();
        deposit_pending = 1'b0;
      end

      if (reset_left == 0 && cycle >= next_reset) plan_reset();
      if (reset_left > 0) begin
        reset_left--;
        reset_synced = 1'b1;
      end
      else begin
        reset_synced = 1'b0;
      end
      reset_early = reset_synced;

      drive();
    end
  end

endmodule
