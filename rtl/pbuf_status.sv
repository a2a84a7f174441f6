// Core-domain status of the slice.
// We count the core's error, drop and stall events in live registers, and answer the ring node's snapshot
// request by copying them into held registers and raising the acknowledge. A snapshot with clear empties the
// live registers in that same cycle, while that cycle's events are counted into the new values. The bank mask
// from the ring domain is synchronized here for the core.
module pbuf_status (
  input  logic        clk,
  input  logic        reset_synced,
  input  logic        reset_early,
  input  logic        test_mode,
  input  logic        lane_conflict,
  input  logic [3:0]  drop_event,
  input  logic [3:0]  stall_event,
  input  logic [15:0] bank_mask_ring,
  output logic [15:0] bank_mask,
  input  logic        snapshot_request,
  input  logic        snapshot_clear,
  output logic        snapshot_acknowledge,
  output logic [64:0] snapshot_data
);

  // Late reset
  logic late_reset;
  logic reset;

  always_ff @(posedge clk) begin
    late_reset <= reset_synced;
  end

  assign reset = test_mode ? reset_early : late_reset;

  // Bank mask synchronizers
  pbuf_sync #(
    .WIDTH (16)
  ) bank_mask_sync (
    .clk      (clk),
    .data_in  (bank_mask_ring),
    .data_out (bank_mask)
  );

  // The events come from the far edges of the block, so we register them before they reach the counters. The
  // stalled ports are registered as their count, which keeps that adder off the stall counter's carry.
  logic       conflict_seen;
  logic [3:0] drop_seen;
  logic [2:0] stall_event_count;
  logic [2:0] stall_count;

  assign stall_event_count = {2'd0, stall_event[0]} + {2'd0, stall_event[1]} + {2'd0, stall_event[2]}
    + {2'd0, stall_event[3]};

  always_ff @(posedge clk) begin
    if (reset) begin
      conflict_seen <= 1'b0;
      drop_seen <= 4'd0;
      stall_count <= 3'd0;
    end
    else begin
      conflict_seen <= lane_conflict;
      drop_seen <= drop_event;
      stall_count <= stall_event_count;
    end
  end

  // Snapshot handshake
  // The take is registered, because it enables every held bit and clears every live one. A second copy clears
  // the stall counter, so that neither register drives all of them. The acknowledge rises at the edge that loads
  // the held registers.
  logic request_synced;
  logic take;
  logic take_stalls;
  logic clear_live;
  logic clear_stalls;

  pbuf_sync #(
    .WIDTH (1)
  ) request_sync (
    .clk      (clk),
    .data_in  (snapshot_request),
    .data_out (request_synced)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      take <= 1'b0;
      take_stalls <= 1'b0;
    end
    else begin
      take <= request_synced && !snapshot_acknowledge && !take;
      take_stalls <= request_synced && !snapshot_acknowledge && !take;
    end
  end

  assign clear_live = take && snapshot_clear;
  assign clear_stalls = take_stalls && snapshot_clear;

  // During a core reset the acknowledge may fall but never rise. A request that comes in reset waits until the
  // counters are out of it, and one that is already acknowledged completes with the data it holds, so the held
  // registers never change while the ring node may be copying them.
  always_ff @(posedge clk) begin
    if (reset) begin
      snapshot_acknowledge <= snapshot_acknowledge && request_synced;
    end
    else begin
      snapshot_acknowledge <= take || (snapshot_acknowledge && request_synced);
    end
  end

  // Live registers
  logic        sticky_conflict;
  logic [7:0]  drops [4];
  logic [31:0] stalls;

  always_ff @(posedge clk) begin
    if (reset) begin
      sticky_conflict <= 1'b0;
    end
    else if (clear_live) begin
      sticky_conflict <= conflict_seen;
    end
    else begin
      sticky_conflict <= sticky_conflict || conflict_seen;
    end
  end

  for (genvar p = 0; p < 4; p++) begin : port_drops
    always_ff @(posedge clk) begin
      if (reset) begin
        drops[p] <= 8'd0;
      end
      else if (clear_live) begin
        drops[p] <= {7'd0, drop_seen[p]};
      end
      else if (drops[p] != 8'hFF) begin
        drops[p] <= drops[p] + {7'd0, drop_seen[p]};
      end
    end
  end

  // Up to four stalled ports a cycle, saturating at the top. The low three bits take the count, and their carry
  // only selects between the upper bits and their increment, which is built beside the low adder. The clear
  // selects last, so the handshake's take, which fans out to every bit, stays off the carry.
  logic [3:0]  stalls_low;
  logic [28:0] stalls_high_next;
  logic        stalls_high_full;

  assign stalls_low = {1'b0, stalls[2:0]} + {1'b0, stall_count};

  // Upper increment in segments
  // Synthesis builds a 29-bit increment as one long carry chain. We split the upper bits into segments of eight
  // and keep a register per segment that is set while the segment holds all ones, so every segment's carry in
  // and the saturation come straight from registers.
  logic [3:0] segment_ones;
  logic [3:0] segment_ones_next;

  assign stalls_high_full = &segment_ones;

  for (genvar segment = 0; segment < 4; segment++) begin : segments
    localparam int FIRST = 8 * segment;
    localparam int WIDTH = segment < 3 ? 8 : 5;
    localparam logic [3:0] BELOW = 4'((1 << segment) - 1);
    localparam logic [WIDTH-1:0] LAST_BUT_ONE = {{(WIDTH-1){1'b1}}, 1'b0};

    logic [WIDTH-1:0] value;
    logic             carry_in;

    assign value = stalls[3 + FIRST +: WIDTH];
    assign carry_in = &(segment_ones | ~BELOW);
    assign stalls_high_next[FIRST +: WIDTH] = value + {{(WIDTH-1){1'b0}}, carry_in};
    assign segment_ones_next[segment] = carry_in ? value == LAST_BUT_ONE : segment_ones[segment];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stalls <= 32'd0;
      segment_ones <= 4'd0;
    end
    else if (clear_stalls) begin
      stalls <= {29'd0, stall_count};
      segment_ones <= 4'd0;
    end
    else if (!stalls_low[3]) begin
      stalls[2:0] <= stalls_low[2:0];
    end
    else if (stalls_high_full) begin
      stalls <= 32'hFFFF_FFFF;
    end
    else begin
      stalls <= {stalls_high_next, stalls_low[2:0]};
      segment_ones <= segment_ones_next;
    end
  end

  // Held registers, layout {stalls[31:0], drops[31:0], lane conflict}
  always_ff @(posedge clk) begin
    if (take) begin
      snapshot_data <= {stalls, drops[3], drops[2], drops[1], drops[0], sticky_conflict};
    end
  end

  // Checks
  for (genvar segment = 0; segment < 4; segment++) begin : segment_checks
    localparam int FIRST = 3 + 8 * segment;
    localparam int LAST = segment < 3 ? FIRST + 7 : 31;

    segment_all_ones: assert property (@(posedge clk) disable iff (reset !== 1'b0)
      segment_ones[segment] == &stalls[LAST:FIRST]);
  end

endmodule
