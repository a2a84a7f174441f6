// Formal miter of a candidate bank tile against release 1.2's tile, with the bank SRAMs cut out
// The two tiles start from one common state, as after power-up or scan shift, and share every input and the SRAM
// read data of each bank. The registers that both tiles contain must stay equal, and the lane data register,
// which only the candidate gates, must match from the first reset edge on. Together these give equal ports and
// equal SRAM inputs in every cycle.
module pbuf_tile_gate_miter #(
  parameter int GROUP = 0,
  parameter int DEFER_DEPTH = 3,
  parameter bit HELD_ZERO = 1'b1
) (
  input  logic           clk,
  input  logic           reset_synced,
  input  logic           reset_early,
  input  logic           test_mode,
  input  logic           scan_en,
  input  logic           arrival_valid,
  input  logic [137:0]   arrival_word,
  input  logic [3:0]     request_valid,
  input  logic [47:0]    request_word,
  input  logic [3:0]     lane_in_valid,
  input  logic [511:0]   lane_in_data
);

  localparam int BANKS = 4;
  localparam int LANES = 4;

  wire  [3:0]   reference_valid;
  wire  [511:0] reference_data;
  wire  [7:0]   reference_occupancy;
  wire  [3:0]   candidate_valid;
  wire  [511:0] candidate_data;
  wire  [7:0]   candidate_occupancy;

  pbuf_tile_release_1_2 #(
    .GROUP       (GROUP),
    .DEFER_DEPTH (DEFER_DEPTH)
  ) reference (
    .clk           (clk),
    .reset_synced  (reset_synced),
    .reset_early   (reset_early),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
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
    .GROUP       (GROUP),
    .DEFER_DEPTH (DEFER_DEPTH)
  ) candidate (
    .clk           (clk),
    .reset_synced  (reset_synced),
    .reset_early   (reset_early),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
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

  // Power-up, and the first reset edge
  logic started = 1'b0;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    reset_seen <= reset_seen || candidate.reset;
  end

  // A register that both tiles contain starts alike in both and must stay alike.
  `define pbuf_same(label, register) \
    always_comb begin \
      if (!started) assume (reference.register == candidate.register); \
      label: assert (reference.register == candidate.register); \
    end

  // Tile registers outside the banks
  `pbuf_same(same_late_reset, late_reset)
  `pbuf_same(same_arrived, arrived)
  `pbuf_same(same_arrived_bank, arrived_bank)
  `pbuf_same(same_arrived_row, arrived_row)
  `pbuf_same(same_arrived_data, arrived_data)
  `pbuf_same(same_own_valid, own_valid)

  // Only the candidate gates the lane data register, which is unknown in both until the first reset edge.
  always_comb begin
    if (reset_seen) begin
      same_own_data: assert (reference.own_data == candidate.own_data);
    end
  end

  // The held-zero property of the candidate, proven on its own, closes the induction. Without it the miter serves
  // only a bounded check.
  if (HELD_ZERO) begin : g_held_zero
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      always_comb begin
        if (reset_seen && !candidate.own_loaded[lane]) begin
          lane_zero: assume (candidate.own_data[128*lane +: 128] == '0);
        end
      end
    end
  end

  // Ports
  always_comb begin
    same_lane_valid: assert (reference_valid == candidate_valid);
    same_occupancy: assert (reference_occupancy == candidate_occupancy);
    if (reset_seen) begin
      same_lane_data: assert (reference_data == candidate_data);
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank

    // SRAM cut
    // Both macros hold the same rows as long as their inputs agree, so one free read word per bank serves both.
    always_comb begin
      shared_read_data: assume (reference.g_bank[bank].u_bank.u_sram.read_data
                                == candidate.g_bank[bank].u_bank.u_sram.read_data);
    end

    always_comb begin
      same_sram_enable: assert (reference.g_bank[bank].u_bank.u_sram.enable == candidate.g_bank[bank].u_bank.u_sram.enable);
      same_sram_write: assert (reference.g_bank[bank].u_bank.u_sram.write == candidate.g_bank[bank].u_bank.u_sram.write);
      same_sram_address: assert (reference.g_bank[bank].u_bank.u_sram.address
                                 == candidate.g_bank[bank].u_bank.u_sram.address);
      same_sram_write_data: assert (reference.g_bank[bank].u_bank.u_sram.write_data
                                    == candidate.g_bank[bank].u_bank.u_sram.write_data);
    end

    // Bank registers
    `pbuf_same(same_read_valid, g_bank[bank].u_bank.read_valid)
    `pbuf_same(same_read_row, g_bank[bank].u_bank.read_row)
    `pbuf_same(same_read_lane, g_bank[bank].u_bank.read_lane)
    `pbuf_same(same_entry_valid, g_bank[bank].u_bank.entry_valid)
    `pbuf_same(same_head, g_bank[bank].u_bank.head)
    `pbuf_same(same_tail, g_bank[bank].u_bank.tail)
    `pbuf_same(same_forward, g_bank[bank].u_bank.forward)
    `pbuf_same(same_forward_data, g_bank[bank].u_bank.forward_data)
    `pbuf_same(same_out_select, g_bank[bank].u_bank.out_select)
    `pbuf_same(same_forward_gate, g_bank[bank].u_bank.u_forward_icg.gate.enable_latched)

    for (genvar entry = 0; entry < DEFER_DEPTH; entry++) begin : g_entry
      `pbuf_same(same_stored_row, g_bank[bank].u_bank.g_entry[entry].stored_row)
      `pbuf_same(same_stored_data, g_bank[bank].u_bank.g_entry[entry].stored_data)
      `pbuf_same(same_entry_gate, g_bank[bank].u_bank.g_entry[entry].u_icg.gate.enable_latched)
    end
  end

  `undef pbuf_same

endmodule

// The candidate tile alone, for the induction on its lane data registers
module pbuf_tile_held_zero #(
  parameter int GROUP = 0,
  parameter int DEFER_DEPTH = 3
) (
  input  logic           clk,
  input  logic           reset_synced,
  input  logic           reset_early,
  input  logic           test_mode,
  input  logic           scan_en,
  input  logic           arrival_valid,
  input  logic [137:0]   arrival_word,
  input  logic [3:0]     request_valid,
  input  logic [47:0]    request_word,
  input  logic [3:0]     lane_in_valid,
  input  logic [511:0]   lane_in_data
);

  pbuf_tile #(
    .GROUP       (GROUP),
    .DEFER_DEPTH (DEFER_DEPTH)
  ) candidate (
    .clk           (clk),
    .reset_synced  (reset_synced),
    .reset_early   (reset_early),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .arrival_valid (arrival_valid),
    .arrival_word  (arrival_word),
    .request_valid (request_valid),
    .request_word  (request_word),
    .lane_in_valid (lane_in_valid),
    .lane_in_data  (lane_in_data),
    .lane_valid    (),
    .lane_data     (),
    .occupancy     ()
  );

  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_seen <= reset_seen || candidate.reset;
  end

  // A lane whose select was clear at the last edge holds zero, which is also what release 1.2's register loaded.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    always_comb begin
      if (reset_seen && !candidate.own_loaded[lane]) begin
        lane_zero: assert (candidate.own_data[128*lane +: 128] == '0);
      end
    end
  end

endmodule
