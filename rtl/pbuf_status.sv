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

  // The events come from the far edges of the block, so we register them before they reach the counters.
  logic       conflict_seen;
  logic [3:0] drop_seen;
  logic [3:0] stall_seen;

  always_ff @(posedge clk) begin
    if (reset) begin
      conflict_seen <= 1'b0;
      drop_seen <= 4'd0;
      stall_seen <= 4'd0;
    end
    else begin
      conflict_seen <= lane_conflict;
      drop_seen <= drop_event;
      stall_seen <= stall_event;
    end
  end

  // Snapshot handshake
  // The take is registered, because it enables every held bit and clears every live one. The acknowledge rises
  // at the edge that loads the held registers.
  logic request_synced;
  logic take;
  logic clear_live;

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
    end
    else begin
      take <= request_synced && !snapshot_acknowledge && !take;
    end
  end

  assign clear_live = take && snapshot_clear;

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
  logic [2:0]  stall_count;
  logic [3:0]  stalls_low;
  logic [28:0] stalls_high_next;
  logic        stalls_high_full;

  assign stall_count = {2'd0, stall_seen[0]} + {2'd0, stall_seen[1]} + {2'd0, stall_seen[2]} + {2'd0, stall_seen[3]};
  assign stalls_low = {1'b0, stalls[2:0]} + {1'b0, stall_count};
  assign stalls_high_next = stalls[31:3] + 29'd1;
  assign stalls_high_full = &stalls[31:3];

  always_ff @(posedge clk) begin
    if (reset) begin
      stalls <= 32'd0;
    end
    else if (clear_live) begin
      stalls <= {29'd0, stall_count};
    end
    else if (!stalls_low[3]) begin
      stalls[2:0] <= stalls_low[2:0];
    end
    else if (stalls_high_full) begin
      stalls <= 32'hFFFF_FFFF;
    end
    else begin
      stalls <= {stalls_high_next, stalls_low[2:0]};
    end
  end

  // Held registers, layout {stalls[31:0], drops[31:0], lane conflict}
  always_ff @(posedge clk) begin
    if (take) begin
      snapshot_data <= {stalls, drops[3], drops[2], drops[1], drops[0], sticky_conflict};
    end
  end

endmodule
