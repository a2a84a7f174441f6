diff -ruN a/rtl/pbuf.sv b/rtl/pbuf.sv
--- a/rtl/pbuf.sv
+++ b/rtl/pbuf.sv
@@ -95,7 +95,8 @@
     logic        snapshot_request;
     logic        snapshot_clear;
     logic        snapshot_acknowledge;
-    logic [64:0] snapshot_data;
+    logic [96:0] snapshot_data;
+    logic [3:0]  deferral_flag;
 
     pbuf_ring_node u_ring_node (
         .ring_clk             (ring_clk),
@@ -119,6 +120,7 @@
         .lane_conflict        (conflict_event),
         .drop_event           (drop_event),
         .stall_event          (stall_event),
+        .deferral_flag        (deferral_flag),
         .bank_mask_ring       (bank_mask_ring),
         .bank_mask            (bank_mask),
         .snapshot_request     (snapshot_request),
@@ -337,7 +339,8 @@
         .lane_in_data  (tile_lane_data[0*512 +: 512]),
         .lane_valid    (tile_lane_valid[1*4 +: 4]),
         .lane_data     (tile_lane_data[1*512 +: 512]),
-        .occupancy     (tile_occupancy[0*8 +: 8])
+        .occupancy     (tile_occupancy[0*8 +: 8]),
+        .deferral_flag (deferral_flag[0])
     );
 
     pbuf_tile #(
@@ -357,7 +360,8 @@
         .lane_in_data  (tile_lane_data[1*512 +: 512]),
         .lane_valid    (tile_lane_valid[2*4 +: 4]),
         .lane_data     (tile_lane_data[2*512 +: 512]),
-        .occupancy     (tile_occupancy[1*8 +: 8])
+        .occupancy     (tile_occupancy[1*8 +: 8]),
+        .deferral_flag (deferral_flag[1])
     );
 
     pbuf_tile #(
@@ -377,7 +381,8 @@
         .lane_in_data  (tile_lane_data[2*512 +: 512]),
         .lane_valid    (tile_lane_valid[3*4 +: 4]),
         .lane_data     (tile_lane_data[3*512 +: 512]),
-        .occupancy     (tile_occupancy[2*8 +: 8])
+        .occupancy     (tile_occupancy[2*8 +: 8]),
+        .deferral_flag (deferral_flag[2])
     );
 
     pbuf_tile #(
@@ -397,7 +402,8 @@
         .lane_in_data  (tile_lane_data[3*512 +: 512]),
         .lane_valid    (tile_lane_valid[4*4 +: 4]),
         .lane_data     (tile_lane_data[4*512 +: 512]),
-        .occupancy     (tile_occupancy[3*8 +: 8])
+        .occupancy     (tile_occupancy[3*8 +: 8]),
+        .deferral_flag (deferral_flag[3])
     );
 
     // Egress stations
diff -ruN a/rtl/pbuf_bank.sv b/rtl/pbuf_bank.sv
--- a/rtl/pbuf_bank.sv
+++ b/rtl/pbuf_bank.sv
@@ -21,7 +21,8 @@
     output logic [15:0]  out_select,
     output logic [127:0] out_data,
 
-    output logic [1:0]   occupancy
+    output logic [1:0]   occupancy,
+    output logic         deferral_push
 );
 
     localparam int POINTER_BITS = DEFER_DEPTH > 2 ? 2 : 1;
@@ -58,6 +59,7 @@
     assign queued = |entry_valid;
     assign drain = !read_valid && queued;
     assign push = arrival_valid && (read_valid || queued);
+    assign deferral_push = push;
 
     // Pending-write lookup, newest match
     logic [DEFER_DEPTH-1:0] match;
diff -ruN a/rtl/pbuf_ring_node.sv b/rtl/pbuf_ring_node.sv
--- a/rtl/pbuf_ring_node.sv
+++ b/rtl/pbuf_ring_node.sv
@@ -14,7 +14,7 @@
   output logic        snapshot_request,
   output logic        snapshot_clear,
   input  logic        snapshot_acknowledge,
-  input  logic [64:0] snapshot_data
+  input  logic [96:0] snapshot_data
 );
 
   // Command and response codes
@@ -33,6 +33,7 @@
   localparam logic [7:0] ADDRESS_STICKY = 8'h10;
   localparam logic [7:0] ADDRESS_DROPS = 8'h11;
   localparam logic [7:0] ADDRESS_STALLS = 8'h12;
+  localparam logic [7:0] ADDRESS_DEFERRALS = 8'h13;
 
   localparam logic [31:0] ID_VALUE = 32'h5042_5546;
 
@@ -93,6 +94,7 @@
   logic        snapshot_sticky;
   logic [31:0] snapshot_drops;
   logic [31:0] snapshot_stalls;
+  logic [31:0] snapshot_deferrals;
 
   // Register read
   logic        read_known;
@@ -108,6 +110,7 @@
       ADDRESS_STICKY: read_value = {31'd0, snapshot_sticky};
       ADDRESS_DROPS: read_value = snapshot_drops;
       ADDRESS_STALLS: read_value = snapshot_stalls;
+      ADDRESS_DEFERRALS: read_value = snapshot_deferrals;
       default: read_known = 1'b0;
     endcase
   end
@@ -203,7 +206,7 @@
     end
   end
 
-  // Snapshot copy, layout {stalls[31:0], drops[31:0], lane conflict}
+  // Snapshot copy, layout {deferrals[31:0], stalls[31:0], drops[31:0], lane conflict}
   always_ff @(posedge ring_clk) begin
     if (reset) begin
       snapshot_sticky <= 1'b0;
@@ -217,6 +220,15 @@
     end
   end
 
+  always_ff @(posedge ring_clk) begin
+    if (reset) begin
+      snapshot_deferrals <= 32'd0;
+    end
+    else if (snapshot_copy) begin
+      snapshot_deferrals <= snapshot_data[96:65];
+    end
+  end
+
   always_ff @(posedge ring_clk) begin
     if (reset) begin
       snapshot_done <= 1'b0;
diff -ruN a/rtl/pbuf_status.sv b/rtl/pbuf_status.sv
--- a/rtl/pbuf_status.sv
+++ b/rtl/pbuf_status.sv
@@ -1,7 +1,7 @@
 // Core-domain status of the slice.
-// We count the core's error, drop and stall events in live registers, and answer the ring node's snapshot
-// request by copying them into held registers and raising the acknowledge. A snapshot with clear empties the
-// live registers in that same cycle, while that cycle's events are counted into the new values. The bank mask
+// We count the core's error, drop, stall and deferral events in live registers, and answer the ring node's
+// snapshot request by copying them into held registers and raising the acknowledge. A snapshot with clear empties
+// the live registers in that same cycle, while that cycle's events are counted into the new values. The bank mask
 // from the ring domain is synchronized here for the core.
 module pbuf_status (
   input  logic        clk,
@@ -11,12 +11,13 @@
   input  logic        lane_conflict,
   input  logic [3:0]  drop_event,
   input  logic [3:0]  stall_event,
+  input  logic [3:0]  deferral_flag,
   input  logic [15:0] bank_mask_ring,
   output logic [15:0] bank_mask,
   input  logic        snapshot_request,
   input  logic        snapshot_clear,
   output logic        snapshot_acknowledge,
-  output logic [64:0] snapshot_data
+  output logic [96:0] snapshot_data
 );
 
   // Late reset
@@ -39,14 +40,19 @@
   );
 
   // The events come from the far edges of the block, so we register them before they reach the counters. The
-  // stalled ports are registered as their count, which keeps that adder off the stall counter's carry.
+  // stalled ports and the tiles' deferral flags are registered as their counts, which keeps those adders off the
+  // counters' carries.
   logic       conflict_seen;
   logic [3:0] drop_seen;
   logic [2:0] stall_event_count;
   logic [2:0] stall_count;
+  logic [2:0] deferral_flag_count;
+  logic [2:0] deferral_count;
 
   assign stall_event_count = {2'd0, stall_event[0]} + {2'd0, stall_event[1]} + {2'd0, stall_event[2]}
     + {2'd0, stall_event[3]};
+  assign deferral_flag_count = {2'd0, deferral_flag[0]} + {2'd0, deferral_flag[1]} + {2'd0, deferral_flag[2]}
+    + {2'd0, deferral_flag[3]};
 
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -61,10 +67,19 @@
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      deferral_count <= 3'd0;
+    end
+    else begin
+      deferral_count <= deferral_flag_count;
+    end
+  end
+
   // Snapshot handshake
   // The take is registered, because it enables every held bit and clears every live one. A second copy clears
-  // the stall counter, so that neither register drives all of them. The acknowledge rises at the edge that loads
-  // the held registers.
+  // the stall and deferral counters, so that neither register drives all of them. The acknowledge rises at the
+  // edge that loads the held registers.
   logic request_synced;
   logic take;
   logic take_stalls;
@@ -190,10 +205,58 @@
     end
   end
 
-  // Held registers, layout {stalls[31:0], drops[31:0], lane conflict}
+  // Deferral counter
+  // Up to four pushes a cycle, one per tile. It is built like the stall counter, with segment registers of its own.
+  logic [31:0] deferrals;
+  logic [3:0]  deferrals_low;
+  logic [28:0] deferrals_high_next;
+  logic        deferrals_high_full;
+  logic [3:0]  deferral_segment_ones;
+  logic [3:0]  deferral_segment_ones_next;
+
+  assign deferrals_low = {1'b0, deferrals[2:0]} + {1'b0, deferral_count};
+  assign deferrals_high_full = &deferral_segment_ones;
+
+  for (genvar segment = 0; segment < 4; segment++) begin : deferral_segments
+    localparam int FIRST = 8 * segment;
+    localparam int WIDTH = segment < 3 ? 8 : 5;
+    localparam logic [3:0] BELOW = 4'((1 << segment) - 1);
+    localparam logic [WIDTH-1:0] LAST_BUT_ONE = {{(WIDTH-1){1'b1}}, 1'b0};
+
+    logic [WIDTH-1:0] value;
+    logic             carry_in;
+
+    assign value = deferrals[3 + FIRST +: WIDTH];
+    assign carry_in = &(deferral_segment_ones | ~BELOW);
+    assign deferrals_high_next[FIRST +: WIDTH] = value + {{(WIDTH-1){1'b0}}, carry_in};
+    assign deferral_segment_ones_next[segment] = carry_in ? value == LAST_BUT_ONE : deferral_segment_ones[segment];
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      deferrals <= 32'd0;
+      deferral_segment_ones <= 4'd0;
+    end
+    else if (clear_stalls) begin
+      deferrals <= {29'd0, deferral_count};
+      deferral_segment_ones <= 4'd0;
+    end
+    else if (!deferrals_low[3]) begin
+      deferrals[2:0] <= deferrals_low[2:0];
+    end
+    else if (deferrals_high_full) begin
+      deferrals <= 32'hFFFF_FFFF;
+    end
+    else begin
+      deferrals <= {deferrals_high_next, deferrals_low[2:0]};
+      deferral_segment_ones <= deferral_segment_ones_next;
+    end
+  end
+
+  // Held registers, layout {deferrals[31:0], stalls[31:0], drops[31:0], lane conflict}
   always_ff @(posedge clk) begin
     if (take) begin
-      snapshot_data <= {stalls, drops[3], drops[2], drops[1], drops[0], sticky_conflict};
+      snapshot_data <= {deferrals, stalls, drops[3], drops[2], drops[1], drops[0], sticky_conflict};
     end
   end
 
@@ -204,6 +267,12 @@
 
     segment_all_ones: assert property (@(posedge clk) disable iff (reset !== 1'b0)
       segment_ones[segment] == &stalls[LAST:FIRST]);
+
+    deferral_segment_all_ones: assert property (@(posedge clk) disable iff (reset !== 1'b0)
+      deferral_segment_ones[segment] == &deferrals[LAST:FIRST]);
   end
 
+  deferrals_never_wrap: assert property (@(posedge clk) disable iff (reset !== 1'b0)
+    $past(reset) === 1'b0 && !$past(clear_stalls) |-> deferrals >= $past(deferrals));
+
 endmodule
diff -ruN a/rtl/pbuf_tile.sv b/rtl/pbuf_tile.sv
--- a/rtl/pbuf_tile.sv
+++ b/rtl/pbuf_tile.sv
@@ -24,7 +24,8 @@
     output logic [3:0]     lane_valid,
     output logic [511:0]   lane_data,
 
-    output logic [7:0]     occupancy
+    output logic [7:0]     occupancy,
+    output logic           deferral_flag
 );
 
     // Late reset
@@ -58,6 +59,7 @@
     // Banks
     logic [15:0]  bank_select [4];
     logic [127:0] bank_data [4];
+    logic [3:0]   bank_push;
 
     for (genvar bank = 0; bank < 4; bank++) begin : g_bank
         logic       request_here;
@@ -90,10 +92,21 @@
             .request_lane  (request_lane),
             .out_select    (bank_select[bank]),
             .out_data      (bank_data[bank]),
-            .occupancy     (occupancy[2*bank +: 2])
+            .occupancy     (occupancy[2*bank +: 2]),
+            .deferral_push (bank_push[bank])
         );
     end
 
+    // Deferral flag
+    // The tile takes one cell a cycle, so at most one bank pushes and the OR loses no count.
+    always_ff @(posedge clk) begin
+        if (reset) begin
+            deferral_flag <= 1'b0;
+        end else begin
+            deferral_flag <= |bank_push;
+        end
+    end
+
     // Lane output registers
     logic [3:0]   own_valid;
     logic [511:0] own_data;
diff -ruN a/tb/pbuf_tb.sv b/tb/pbuf_tb.sv
--- a/tb/pbuf_tb.sv
+++ b/tb/pbuf_tb.sv
@@ -11,6 +11,10 @@
   localparam int NEVER = 32'h7fff_ffff;
   localparam int RING_IDS = 1024;
   localparam int HISTORY = 4;
+  localparam int WRITE_SRAM_DELAY = 4;
+  localparam int READ_SRAM_DELAY = 3;
+  localparam int COUNT_DELAY = 2;
+  localparam int RELEASE_READ_EDGES = 5;
 
   // Throughput is referred to the specified core clock, so a run at another period gives the same figures.
   localparam real SPEC_PERIOD_NS = 0.888;
@@ -29,6 +33,7 @@
   localparam logic [7:0] REG_STICKY = 8'h10;
   localparam logic [7:0] REG_DROPS = 8'h11;
   localparam logic [7:0] REG_STALLS = 8'h12;
+  localparam logic [7:0] REG_DEFERRALS = 8'h13;
   localparam logic [31:0] ID_VALUE = 32'h5042_5546;
 
   // row states seen by the queue manager
@@ -157,6 +162,7 @@
     logic [31:0] id;
     logic [31:0] capture_edge;
     logic        core_held;
+    logic [31:0] core_edge;
   } ring_slot_t;
 
   // run set-up
@@ -229,6 +235,7 @@
   logic [BANKS-1:0] drop_next_bank;
   int          conflict_lanes;
   bit          junk_reads;
+  int          release_tile;
   bit          expect_flow;
 
   // ingress senders
@@ -326,6 +333,33 @@
   bit           snapshot_in_core_reset;
   int           ring_words_total;
 
+  // Deferral model
+  // Each bank's deferral queue is replayed from the handles and the reads, which show the SRAM edge of every write
+  // (a+4) and read (t+3). The count after each edge is kept for the whole run, because the core copies it at an
+  // edge the pins don't show: a snapshot is checked against every edge between the command and the end of busy.
+  // A SNAPSHOT_CLEAR leaves a list of possible clear edges, narrowed by the value read back.
+  int           defer_level [BANKS];
+  bit           defer_read_at [8][BANKS];
+  bit           defer_write_at [8][BANKS];
+  int           defer_pending [8];
+  int           defer_raw_now;
+  int           defer_base_now;
+  int           defer_raw [];
+  int           defer_base [];
+  int           defer_pushes_total;
+  int           defer_cut_pushes;
+  int           defer_first_pushes;
+  int           defer_cut_from;
+  int           defer_cut_to;
+  int           defer_offsets [$];
+  bit           defer_clear;
+  int           defer_from;
+  int           defer_pair_edge [$];
+  int           defer_pair_offset [$];
+  int           defer_pair_value [$];
+  int           defer_values [$];
+  string        defer_what;
+
   // Random numbers
 
   // Each stream is advanced in place. An inout state argument passed on between functions was seen to be
@@ -471,6 +505,7 @@
     drop_next_bank = '0;
     conflict_lanes = 0;
     junk_reads = 0;
+    release_tile = -1;
     expect_flow = 0;
     for (int p = 0; p < PORTS; p++) begin
       forced_length[p] = 0;
@@ -569,6 +604,33 @@
       "workload": watchdog_cycles = 30000;
       default: watchdog_cycles = 16000;
     endcase
+
+    for (int b = 0; b < BANKS; b++)
+      defer_level[b] = 0;
+    for (int k = 0; k < 8; k++) begin
+      defer_pending[k] = 0;
+      for (int b = 0; b < BANKS; b++) begin
+        defer_read_at[k][b] = 0;
+        defer_write_at[k][b] = 0;
+      end
+    end
+    defer_raw_now = 0;
+    defer_base_now = 0;
+    defer_raw = new[watchdog_cycles + 64];
+    defer_base = new[watchdog_cycles + 64];
+    defer_pushes_total = 0;
+    defer_cut_pushes = 0;
+    defer_first_pushes = 0;
+    defer_offsets = '{0};
+    defer_clear = 0;
+    defer_from = 0;
+    defer_cut_from = 0;
+    defer_cut_to = -1;
+    defer_pair_edge.delete();
+    defer_pair_offset.delete();
+    defer_pair_value.delete();
+    defer_values = '{0};
+    defer_what = "DEFERRALS read";
   endtask
 
   // $realtime goes through a real variable, because the sign-off simulator was seen to take it as whole ns inside a
@@ -894,6 +956,8 @@
         entry = handle_queue[p].pop_front();
         latency = cycle - int'(entry.edge_number);
         handles_total++;
+        if (!$isunknown(qm_hdl_bank[4*p +: 4]))
+          defer_write_at[(int'(entry.edge_number) + WRITE_SRAM_DELAY) % 8][bank] = 1;
         if (latency < handle_latency_min)
           handle_latency_min = latency;
         if (latency > handle_latency_max)
@@ -1052,6 +1116,222 @@
         fail($sformatf("port %0d: %0d accepted cells had no handle before the core reset", p, handle_queue[p].size()));
     reset_queue_manager();
     reset_block_model(1'b0);
+    defer_flush();
+  endtask
+
+  // Deferral model
+
+  function automatic int defer_raw_at(input int edge_number);
+    if (edge_number < 0)
+      return 0;
+    return defer_raw[edge_number < defer_raw.size() ? edge_number : defer_raw.size() - 1];
+  endfunction
+
+  function automatic int defer_base_at(input int edge_number);
+    if (edge_number < 0)
+      return 0;
+    return defer_base[edge_number < defer_base.size() ? edge_number : defer_base.size() - 1];
+  endfunction
+
+  // The live count after edge `edge_number`, if the last clear copied at edge `offset_edge` + 1
+  function automatic int defer_count(input int edge_number, input int offset_edge);
+    int base;
+    base = defer_base_at(edge_number);
+    if (defer_raw_at(offset_edge) > base)
+      base = defer_raw_at(offset_edge);
+    return defer_raw_at(edge_number) - base;
+  endfunction
+
+  // Clear edges are kept once for each count they leave behind.
+  function automatic void defer_add_offset(ref int offsets [$], input int edge_number);
+    foreach (offsets[k])
+      if (defer_raw_at(offsets[k]) == defer_raw_at(edge_number))
+        return;
+    offsets.push_back(edge_number);
+  endfunction
+
+  // SRAM edge `cycle` of every bank: the read, else the oldest deferred write, else the arriving write. An arriving
+  // write that doesn't get the SRAM is pushed, and the live count takes it COUNT_DELAY edges later.
+  task automatic defer_step();
+    int slot;
+    int pushes;
+    slot = cycle % 8;
+    defer_raw_now += defer_pending[slot];
+    defer_pending[slot] = 0;
+    pushes = 0;
+    for (int b = 0; b < BANKS; b++) begin
+      if (defer_read_at[slot][b]) begin
+        if (defer_write_at[slot][b]) begin
+          pushes++;
+          defer_level[b]++;
+        end
+      end else if (defer_level[b] > 0) begin
+        if (defer_write_at[slot][b])
+          pushes++;
+        else
+          defer_level[b]--;
+      end
+      defer_read_at[slot][b] = 0;
+      defer_write_at[slot][b] = 0;
+    end
+    defer_pending[(cycle + COUNT_DELAY) % 8] += pushes;
+    defer_pushes_total += pushes;
+    if (release_edge > 0 && cycle == release_edge + core_reset_lag + 3 + WRITE_SRAM_DELAY)
+      defer_first_pushes += pushes;
+    if (cycle < defer_raw.size()) begin
+      defer_raw[cycle] = defer_raw_now;
+      defer_base[cycle] = defer_base_now;
+    end
+  endtask
+
+  // A core reset empties the queues and clears the live count together with the pushes on their way to it. In
+  // test mode the count is already cleared at edge R, where this runs.
+  task automatic defer_flush();
+    for (int b = 0; b < BANKS; b++)
+      defer_level[b] = 0;
+    for (int k = 0; k < 8; k++) begin
+      defer_cut_pushes += defer_pending[k];
+      defer_pending[k] = 0;
+      for (int b = 0; b < BANKS; b++) begin
+        defer_read_at[k][b] = 0;
+        defer_write_at[k][b] = 0;
+      end
+    end
+    defer_base_now = defer_raw_now;
+    if (core_reset_lag == 0 && cycle < defer_base.size())
+      defer_base[cycle] = defer_base_now;
+  endtask
+
+  // A snapshot has finished before the word taken at core edge count `to`. It copied the count after some edge
+  // from the command's edge count up to `to` - 1, and a clear restarted the count behind that edge.
+  task automatic defer_snapshot_done(input int to);
+    int last;
+    int value;
+    bit seen [int];
+    int kept [$];
+
+    if (defer_cut_to >= 0) begin
+      for (int n = defer_cut_from; n <= defer_cut_to && n <= cycle; n++)
+        defer_add_offset(defer_offsets, n);
+      defer_cut_to = -1;
+    end
+    last = to - 1 < cycle ? to - 1 : cycle;
+    if (last < defer_from)
+      last = defer_from;
+
+    defer_pair_edge.delete();
+    defer_pair_offset.delete();
+    defer_pair_value.delete();
+    defer_values.delete();
+    for (int n = defer_from; n <= last; n++)
+      foreach (defer_offsets[j])
+        if (defer_offsets[j] < n) begin
+          value = defer_count(n, defer_offsets[j]);
+          defer_pair_edge.push_back(n);
+          defer_pair_offset.push_back(defer_offsets[j]);
+          defer_pair_value.push_back(value);
+          if (!seen.exists(value)) begin
+            seen[value] = 1;
+            defer_values.push_back(value);
+          end
+        end
+    if (defer_clear) begin
+      for (int n = defer_from; n <= last; n++)
+        defer_add_offset(kept, n);
+      defer_offsets = kept;
+    end
+  endtask
+
+  // The ring reset clears the snapshot register. A SNAPSHOT_CLEAR that it cuts may have cleared the live count
+  // at any edge until the core drops its acknowledge, within 4 core cycles of Q+3.
+  task automatic defer_ring_reset();
+    if (snapshot_pending && !snapshot_abandoned && defer_clear) begin
+      if (defer_cut_to < 0)
+        defer_cut_from = defer_from;
+      defer_cut_to = core_edges_at_ring_edge + 8;
+    end
+    defer_clear = 0;
+    defer_pair_edge.delete();
+    defer_pair_offset.delete();
+    defer_pair_value.delete();
+    defer_values = '{0};
+  endtask
+
+  // A read of DEFERRALS, which must give one of the counts that the last snapshot can have copied. The value
+  // then fixes the copy edge, and for a clear the edge behind which the count started again.
+  task automatic defer_check_read(input logic [31:0] value);
+    bit found;
+    int low;
+    int high;
+    int kept [$];
+
+    if (snapshot_pending)
+      return;
+    found = 0;
+    low = NEVER;
+    high = 0;
+    foreach (defer_values[k]) begin
+      if (defer_values[k] == int'(value))
+        found = 1;
+      if (defer_values[k] < low)
+        low = defer_values[k];
+      if (defer_values[k] > high)
+        high = defer_values[k];
+    end
+    if (!found) begin
+      if (defer_values.size() == 1)
+        ring_fail($sformatf("%s: %0d cells, expected %0d", defer_what, value, defer_values[0]));
+      else
+        ring_fail($sformatf("%s: %0d cells, expected one of %0d counts from %0d to %0d", defer_what, value,
+                            defer_values.size(), low, high));
+    end else if (defer_pair_value.size() > 0) begin
+      foreach (defer_pair_value[k])
+        if (defer_pair_value[k] == int'(value))
+          defer_add_offset(kept, defer_clear ? defer_pair_edge[k] : defer_pair_offset[k]);
+      defer_offsets = kept;
+    end
+    defer_pair_edge.delete();
+    defer_pair_offset.delete();
+    defer_pair_value.delete();
+    defer_values = '{int'(value)};
+  endtask
+
+  task automatic expect_deferrals(input string what);
+    logic [31:0] value;
+    defer_what = what;
+    ring_read(REG_DEFERRALS, value);
+    defer_what = "DEFERRALS read";
+  endtask
+
+  // Taken at an idle boundary, where the count stands still over the snapshot and the model gives one value
+  task automatic expect_deferrals_exact(input string what);
+    if (defer_values.size() != 1)
+      fail($sformatf("bench: %s: the model leaves %0d counts open", what, defer_values.size()));
+    expect_deferrals(what);
+  endtask
+
+  // A READ of DEFERRALS in the first word handled after a ring reset, taken at P+3. It is posted half a nanosecond
+  // after edge P+2, which keeps it clear of the edge count's own update.
+  task automatic expect_deferrals_at_first_word(input string what);
+    logic [47:0] answer;
+    int id;
+    bit answered;
+    int words_before;
+
+    while (ring_posedge_count < ring_release_edge + 2) begin
+      @(posedge ring_clk);
+      delay_from_ring_edge(0.5);
+    end
+    words_before = ring_words_at_first_edge;
+    defer_what = what;
+    ring_post({CMD_READ, 4'h0, REG_DEFERRALS, 32'h0}, id);
+    ring_collect(id, answer, answered);
+    defer_what = "DEFERRALS read";
+    if (ring_words_at_first_edge - words_before != 1)
+      ring_fail($sformatf("bench: %s: the READ was not taken at P+3", what));
+    else if (!answered || answer !== {CMD_READ | 4'h8, 4'h0, REG_DEFERRALS, 32'h0})
+      ring_fail($sformatf("%s: answered %h, expected %h", what, answer,
+                          {CMD_READ | 4'h8, 4'h0, REG_DEFERRALS, 32'h0}));
   endtask
 
   // Queue manager reads
@@ -1108,7 +1388,18 @@
       lane_row[i] = '0;
     end
 
-    if (junk_reads && (core_in_reset || (release_edge > 0 && taken <= release_edge + core_reset_lag))) begin
+    if (release_tile >= 0
+        && (core_in_reset || (release_edge > 0 && taken <= release_edge + core_reset_lag + RELEASE_READ_EDGES))) begin
+      // Every bank of one tile is read at each edge through the release, so the first cell that the tile accepts
+      // meets a read at its SRAM edge. The rows are drawn at random, and their data is undefined.
+      for (int i = 0; i < PORTS; i++) begin
+        lane_on[i] = 1;
+        lane_bank[i] = 4 * release_tile + i;
+        lane_row[i] = 8'(core_draw());
+        lane_expect[i] = release_edge > 0 && taken >= release_edge + core_reset_lag;
+        lane_defined[i] = 0;
+      end
+    end else if (junk_reads && (core_in_reset || (release_edge > 0 && taken <= release_edge + core_reset_lag))) begin
       // Reads of whatever a row holds: only those taken from S+3 on (S in test mode) are served, with undefined
       // data.
       for (int b = 0; b < BANKS; b++)
@@ -1239,6 +1530,7 @@
       qm_rd_bank[4*i +: 4] = lane_on[i] ? lane_bank[i][3:0] : 4'h0;
       qm_rd_row[8*i +: 8] = lane_on[i] ? lane_row[i] : 8'h00;
       if (lane_on[i] && lane_expect[i]) begin
+        defer_read_at[(taken + READ_SRAM_DELAY) % 8][lane_bank[i]] = 1;
         request.edge_number = taken;
         request.bank = lane_bank[i][3:0];
         request.row = lane_row[i];
@@ -1309,6 +1601,7 @@
         check_handles();
         check_egress();
       end
+      defer_step();
       for (int b = 0; b < BANKS; b++)
         if (taken[b])
           take_offer(b);
@@ -1398,8 +1691,10 @@
         ring_fail($sformatf("%s: snapshot finished while the core was still in reset", what));
       if (status[1] !== (snapshot_abandoned ? snapshot_done : 1'b1))
         ring_fail($sformatf("%s: STATUS %h after the snapshot finished", what, status));
-      if (!snapshot_abandoned)
+      if (!snapshot_abandoned) begin
         snapshot_done = 1;
+        defer_snapshot_done(int'(slot.core_edge));
+      end
       snapshot_pending = 0;
       snapshot_abandoned = 0;
     end
@@ -1432,7 +1727,7 @@
         case (address)
           REG_ID: expected = {CMD_READ | 4'h8, 4'h0, address, ID_VALUE};
           REG_BANK_MASK: expected = {CMD_READ | 4'h8, 4'h0, address, 16'h0, ring_mask_model};
-          REG_STATUS, REG_STICKY, REG_DROPS, REG_STALLS: begin
+          REG_STATUS, REG_STICKY, REG_DROPS, REG_STALLS, REG_DEFERRALS: begin
             expected = {CMD_READ | 4'h8, 4'h0, address, 32'h0};
             check_data = 0;
           end
@@ -1458,8 +1753,12 @@
           ring_fail($sformatf("answer %h to %h does not carry STATUS with busy set (snapshot done %b)",
                               got, slot.word, snapshot_done));
         if (got[47:44] == (command | 4'h8)) begin
-          if (snapshot_pending && !snapshot_abandoned)
+          if (snapshot_pending && !snapshot_abandoned) begin
             snapshot_done = 1;
+            defer_snapshot_done(int'(slot.core_edge));
+          end
+          defer_clear = command == CMD_SNAPSHOT_CLEAR;
+          defer_from = slot.core_edge;
           snapshot_pending = 1;
           snapshot_abandoned = 0;
           snapshot_in_core_reset = slot.core_held;
@@ -1477,6 +1776,8 @@
 
     if (command == CMD_READ && address == REG_STATUS)
       check_status_word(got[31:0], slot, "READ STATUS");
+    if (command == CMD_READ && address == REG_DEFERRALS)
+      defer_check_read(got[31:0]);
     if (command == CMD_READ && address == REG_STICKY && got[31:1] != '0)
       ring_fail($sformatf("STICKY snapshot %h has bits above bit 0", got[31:0]));
     if (command == CMD_WRITE && address == REG_BANK_MASK)
@@ -1496,6 +1797,7 @@
 
   // What a ring reset clears, as it acts at Q+3. A snapshot that it cuts no longer shows busy at P+3.
   task automatic apply_ring_reset();
+    defer_ring_reset();
     ring_mask_model = '0;
     for (int b = 0; b < BANKS; b++)
       bank_forbid_edge[b] = NEVER;
@@ -1544,6 +1846,7 @@
         apply_ring_reset();
 
       ring_slot_old = ring_slot_new;
+      ring_slot_old.core_edge = core_edges_at_ring_edge;
       ring_slot_new = '0;
       if (ring_tx_word.size() > 0) begin
         ring_slot_new.valid = 1;
@@ -1838,6 +2141,7 @@
   endfunction
 
   task automatic finish_run();
+    check_deferrals_at_end();
     $display("INFO test %s seed %0d: %0d cells accepted, %0d handles, %0d reads, %0d dropped after reset, %0d lost in reset, %0d dropped by the queue manager, %0d offered early, %0d lane conflicts, %0d ring words",
              test_name, seed, accepted_total, handles_total, reads_total, dropped_total, lost_total,
              qm_dropped_total, early_offers_total, conflicts_total, ring_words_total);
@@ -1849,6 +2153,18 @@
       $display("BENCH FAIL (%0d errors)", error_count);
   endtask
 
+  // Every run ends idle, so the count stands still over a last snapshot.
+  task automatic check_deferrals_at_end();
+    wait_core(WRITE_SRAM_DELAY + COUNT_DELAY + 4);
+    snapshot(1'b0);
+    if (defer_values.size() == 1)
+      expect_deferrals_exact("DEFERRALS at the end of the run");
+    else
+      expect_deferrals("DEFERRALS at the end of the run");
+    $display("INFO %0d cells pushed into deferral queues, %0d of them cut by core resets; DEFERRALS %0d (%0d counts open)",
+             defer_pushes_total, defer_cut_pushes, defer_values[0], defer_values.size());
+  endtask
+
   // Workload: full load both ways, figures over a window after warm-up
   task automatic test_workload();
     localparam int WARM_UP = 2000;
@@ -2019,6 +2335,7 @@
         wait_snapshot();
       snapshot(1'b0);
       expect_drops($sformatf("DROPS after reset %0d", trial));
+      expect_deferrals($sformatf("DEFERRALS after reset %0d", trial));
       wait_core(50);
     end
 
@@ -2107,9 +2424,11 @@
       ring_expect(REG_STICKY, 32'h0, "STICKY after ring reset");
       ring_expect(REG_DROPS, 32'h0, "DROPS after ring reset");
       ring_expect(REG_STALLS, 32'h0, "STALLS after ring reset");
+      ring_expect(REG_DEFERRALS, 32'h0, "DEFERRALS after ring reset");
       wait_bank_used(mask, 400, "after ring reset");
       snapshot(1'b0);
       expect_drops("DROPS after ring reset");
+      expect_deferrals("DEFERRALS after ring reset and snapshot");
       ring_expect(REG_STICKY, 32'h0, "STICKY after ring reset and snapshot");
     end
     expect_flow = 0;
@@ -2168,6 +2487,7 @@
     wait_core(400);
     snapshot(1'b0);
     expect_drops("DROPS after core reset");
+    expect_deferrals("DEFERRALS after core reset");
     set_mask(16'h0);
     wait_bank_used(mask, 400, "mask cleared after core reset");
     expect_flow = 0;
@@ -2193,6 +2513,7 @@
     ring_expect(REG_STICKY, 32'h0, "STICKY at power-up");
     ring_expect(REG_DROPS, 32'h0, "DROPS at power-up");
     ring_expect(REG_STALLS, 32'h0, "STALLS at power-up");
+    ring_expect(REG_DEFERRALS, 32'h0, "DEFERRALS at power-up");
 
     // unknown addresses and commands, writes to read-only registers
     ring_command(CMD_READ, 4'h0, 8'h03, 32'h0, answer);
@@ -2202,6 +2523,7 @@
     ring_command(CMD_WRITE, 4'h0, REG_STICKY, 32'h1, answer);
     ring_command(CMD_WRITE, 4'h0, REG_DROPS, 32'h1, answer);
     ring_command(CMD_WRITE, 4'h0, REG_STALLS, 32'h1, answer);
+    ring_command(CMD_WRITE, 4'h0, REG_DEFERRALS, 32'h1, answer);
     ring_command(CMD_WRITE, 4'h0, 8'h40, 32'h1, answer);
     ring_command(4'h0, 4'h0, REG_ID, 32'h0, answer);
     ring_command(4'h5, 4'h0, REG_ID, 32'h0, answer);
@@ -2314,6 +2636,7 @@
     stalls_expected = stall_counter;
     snapshot(1'b0);
     ring_expect(REG_STALLS, stalls_expected, "STALLS");
+    expect_deferrals_exact("DEFERRALS over the stall phase");
     ring_expect(REG_STICKY, 32'h0, "STICKY with no conflict");
     ring_expect(REG_DROPS, 32'h0, "DROPS with no reset");
     $display("INFO %0d stalled port-cycles counted", stalls_expected);
@@ -2743,6 +3066,7 @@
       end
       snapshot(1'b0);
       expect_drops($sformatf("DROPS after short core reset %0d", trial));
+      expect_deferrals($sformatf("DEFERRALS after short core reset %0d", trial));
       $display("INFO short core reset %0d at edge %0d: drops %0d %0d %0d %0d", trial, reset_edge,
                model_drops[0], model_drops[1], model_drops[2], model_drops[3]);
     end
@@ -2772,9 +3096,11 @@
       ring_expect(REG_BANK_MASK, 32'h0, "BANK_MASK after short ring reset");
       ring_expect(REG_STATUS, 32'h0, "STATUS after short ring reset");
       ring_expect(REG_DROPS, 32'h0, "DROPS after short ring reset");
+      ring_expect(REG_DEFERRALS, 32'h0, "DEFERRALS after short ring reset");
       wait_bank_used(mask, 400, "after short ring reset");
       snapshot(1'b0);
       expect_drops("DROPS after short ring reset");
+      expect_deferrals("DEFERRALS after short ring reset and snapshot");
     end
     $display("INFO short resets of %0d core and %0d ring cycles: %0d rows at S+4, %0d cells at S+6, %0d reads from S+3, %0d ring words at P+3",
              SHORT_RESET_CYCLES, SHORT_RING_RESET_CYCLES, rows_at_first_edge, cells_at_first_edge,
@@ -2922,6 +3248,7 @@
 
       snapshot(1'b0);
       expect_drops($sformatf("DROPS after glitch %0d", trial));
+      expect_deferrals($sformatf("DEFERRALS after glitch %0d", trial));
       ring_expect(REG_BANK_MASK, {16'h0, mask}, $sformatf("BANK_MASK after glitch %0d", trial));
       wait_core(50);
     end
@@ -3180,6 +3507,7 @@
       ring_expect(REG_STICKY, 32'h0, $sformatf("STICKY after the ring reset of trial %0d", trial));
       ring_expect(REG_DROPS, 32'h0, $sformatf("DROPS after the ring reset of trial %0d", trial));
       ring_expect(REG_STALLS, 32'h0, $sformatf("STALLS after the ring reset of trial %0d", trial));
+      ring_expect(REG_DEFERRALS, 32'h0, $sformatf("DEFERRALS after the ring reset of trial %0d", trial));
       wait_bank_used(mask, 400, $sformatf("after the ring reset of trial %0d", trial));
 
       waited = 0;
@@ -3198,6 +3526,7 @@
 
       snapshot(1'b0);
       expect_drops($sformatf("DROPS after trial %0d", trial));
+      expect_deferrals($sformatf("DEFERRALS after trial %0d", trial));
       ring_expect(REG_STICKY, 32'h0, $sformatf("STICKY after the core reset of trial %0d", trial));
       $display("INFO resets %0d, %s%s: rst_n %0d ps in the window, ring edge %0d ps %s ring_rst_n %s, core reset at edge %0d, ring reset at ring edge %0d, ports %s cut, drops %0d %0d %0d %0d",
                trial, order_text[order], exact ? " at the bound" : "",
@@ -3210,6 +3539,160 @@
     drain();
   endtask
 
+  // Reads meeting writes at most edges, with DEFERRALS checked against the bench's deferral queues over
+  // snapshots and clears in mid-traffic, core resets alone and ring resets alone
+  task automatic test_deferrals();
+    localparam int MIN_PUSHES = 2000;
+    logic [47:0] answer;
+    logic [31:0] value;
+    int waited;
+    int first_before;
+
+    ring_expect(REG_DEFERRALS, 32'h0, "DEFERRALS at power-up");
+    ring_command(CMD_WRITE, 4'h0, REG_DEFERRALS, 32'hffff_ffff, answer);
+    ring_command(CMD_WRITE, 4'h1, REG_DEFERRALS, 32'h1, answer);
+    ring_command(CMD_READ, 4'h2, REG_DEFERRALS, 32'h0, answer);
+    ring_expect(REG_DEFERRALS, 32'h0, "DEFERRALS after a refused write");
+
+    length_min = 1;
+    length_max = 8;
+    set_traffic(100, READ_UNIFORM, 16);
+    fresh_percent = 50;
+    expect_flow = 1;
+    wait_core(200);
+
+    // snapshots and clears in mid-traffic, some with banks read at every edge
+    for (int trial = 0; trial < 6; trial++) begin
+      if (trial % 2 == 1) begin
+        hammer_banks = random_banks(4 + test_below(4));
+        read_mode = READ_HAMMER;
+      end
+      wait_core(50 + test_below(100));
+      snapshot(trial % 3 != 2);
+      expect_deferrals($sformatf("DEFERRALS after mid-traffic %s %0d", trial % 3 != 2 ? "clear" : "snapshot", trial));
+      wait_core(20 + test_below(40));
+      expect_deferrals($sformatf("DEFERRALS read again after snapshot %0d", trial));
+      hammer_banks = '0;
+      read_mode = READ_UNIFORM;
+    end
+    wait_ingress_idle();
+    wait_core(WRITE_SRAM_DELAY + COUNT_DELAY + 4);
+    snapshot(1'b0);
+    expect_deferrals_exact("DEFERRALS at an idle boundary after mid-traffic clears");
+
+    // a clear at idle leaves nothing
+    snapshot(1'b1);
+    snapshot(1'b0);
+    expect_deferrals_exact("DEFERRALS after a clear at idle");
+    ring_expect(REG_DEFERRALS, 32'h0, "DEFERRALS after a clear at idle");
+
+    // core resets alone in mid-traffic, the odd ones of a single edge
+    for (int trial = 0; trial < 6; trial++) begin
+      set_traffic(100, READ_UNIFORM, 16);
+      if (trial % 3 == 0) begin
+        hammer_banks = random_banks(4);
+        read_mode = READ_HAMMER;
+      end
+      wait_core(80 + test_below(80));
+      if (trial % 2 == 1) begin
+        core_reset_pulse(SHORT_RESET_CYCLES, period_ns * (0.005 + 0.01 * test_below(99)));
+      end else begin
+        core_reset_assert(0.01 + 0.01 * test_below(80), 1'b0);
+        wait_core(6 + test_below(10));
+        expect_deferrals($sformatf("DEFERRALS during core reset %0d", trial));
+        core_reset_release(0.01 + 0.01 * test_below(80));
+      end
+      hammer_banks = '0;
+      read_mode = READ_UNIFORM;
+      waited = 0;
+      while ((model_drop[0] || model_drop[1] || model_drop[2] || model_drop[3]) && waited < 1000) begin
+        wait_core(1);
+        waited++;
+      end
+      wait_core(40 + test_below(60));
+      wait_ingress_idle();
+      wait_core(WRITE_SRAM_DELAY + COUNT_DELAY + 4);
+      snapshot(1'b0);
+      expect_deferrals_exact($sformatf("DEFERRALS after core reset %0d", trial));
+      expect_drops($sformatf("DROPS after core reset %0d", trial));
+      $display("INFO deferrals: core reset %0d at edge %0d, %0d pushes cut so far", trial, reset_edge,
+               defer_cut_pushes);
+    end
+    if (defer_cut_pushes == 0)
+      fail("bench: no push was on its way to the count at any core reset");
+
+    // Core resets alone with the first cell deferred, the odd ones of a single edge. The tile read through the
+    // release pushes the cell it accepts at S+6 at S+10, and the count takes it at S+12. The packets are single
+    // cells, because a port marked to drop would write nothing at S+6.
+    length_max = 1;
+    for (int trial = 0; trial < 4; trial++) begin
+      set_traffic(100, READ_UNIFORM, 16);
+      wait_core(80 + test_below(80));
+      while (model_open[0] || model_open[1] || model_open[2] || model_open[3])
+        wait_core(1);
+      first_before = defer_first_pushes;
+      release_tile = test_below(4);
+      if (trial % 2 == 1) begin
+        core_reset_pulse(SHORT_RESET_CYCLES, period_ns * (0.005 + 0.01 * test_below(99)));
+      end else begin
+        core_reset_assert(0.01 + 0.01 * test_below(80), 1'b0);
+        wait_core(6 + test_below(10));
+        core_reset_release(0.01 + 0.01 * test_below(80));
+      end
+      wait_core(core_reset_lag + 3 + WRITE_SRAM_DELAY + 2);
+      if (defer_first_pushes == first_before)
+        fail($sformatf("bench: no cell accepted at S+6 was deferred after core reset %0d (tile %0d read)", trial,
+                       release_tile));
+      release_tile = -1;
+      waited = 0;
+      while ((model_drop[0] || model_drop[1] || model_drop[2] || model_drop[3]) && waited < 1000) begin
+        wait_core(1);
+        waited++;
+      end
+      wait_core(test_below(40));
+      wait_ingress_idle();
+      wait_core(WRITE_SRAM_DELAY + COUNT_DELAY + 4);
+      snapshot(1'b0);
+      expect_deferrals_exact($sformatf("DEFERRALS after core reset %0d with the first cell deferred", trial));
+      expect_drops($sformatf("DROPS after core reset %0d with the first cell deferred", trial));
+    end
+    $display("INFO deferrals: %0d cells accepted at S+6 were deferred", defer_first_pushes);
+    length_max = 8;
+
+    // ring resets alone in mid-traffic, which clear the snapshot register but not the live count
+    set_traffic(100, READ_UNIFORM, 16);
+    wait_core(100);
+    snapshot(1'b1);
+    expect_deferrals("DEFERRALS after a clear before the ring resets");
+    for (int trial = 0; trial < 3; trial++) begin
+      wait_core(50 + test_below(50));
+      snapshot(1'b0);
+      defer_what = $sformatf("DEFERRALS before ring reset %0d", trial);
+      ring_read(REG_DEFERRALS, value);
+      defer_what = "DEFERRALS read";
+      if (value == 0)
+        fail($sformatf("bench: DEFERRALS read 0 before ring reset %0d, so its clear would go unseen", trial));
+      ring_reset_pulse(trial == 2 ? SHORT_RING_RESET_CYCLES : 3 + test_below(3), 0.2 + 0.1 * test_below(40));
+      expect_deferrals_at_first_word($sformatf("DEFERRALS at P+3 after ring reset %0d", trial));
+      while (ring_posedge_count < ring_release_edge + 3)
+        wait_ring(1);
+      wait_ring(2);
+      ring_expect(REG_DEFERRALS, 32'h0, $sformatf("DEFERRALS after ring reset %0d", trial));
+      wait_core(100);
+    end
+    wait_ingress_idle();
+    wait_core(WRITE_SRAM_DELAY + COUNT_DELAY + 4);
+    snapshot(1'b0);
+    expect_deferrals_exact("DEFERRALS after ring resets, which keep the live count");
+
+    $display("INFO deferrals: %0d cells pushed into deferral queues, %0d cut by core resets", defer_pushes_total,
+             defer_cut_pushes);
+    if (defer_pushes_total < MIN_PUSHES)
+      fail($sformatf("bench: only %0d cells were deferred", defer_pushes_total));
+    expect_flow = 0;
+    drain();
+  endtask
+
   // Absolute times in ps, for a pin timed from another pin's change
   task automatic delay_until(input longint at_ps);
     longint now;
@@ -3273,6 +3756,7 @@
         "short_reset": test_short_reset();
         "ring_glitch": test_ring_glitch();
         "ring_core_overlap": test_ring_core_overlap();
+        "deferrals": test_deferrals();
         default: fail($sformatf("unknown test %s", test_name));
       endcase
       finish_run();
