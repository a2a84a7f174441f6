diff --git a/rtl/pbuf.sv b/rtl/pbuf.sv
index 0af516e..7a21447 100644
--- a/rtl/pbuf.sv
+++ b/rtl/pbuf.sv
@@ -77,9 +77,10 @@ module pbuf #(
     );
 
     // The ring reset seen from the core clears packet_open at power-up
+    // The core takes the ring node's own reset, so that a ring_rst_n pulse that the ring node misses changes nothing.
     pbuf_sync #(.WIDTH(1)) u_ring_reset_core (
         .clk      (clk),
-        .data_in  (ring_rst_n),
+        .data_in  (!ring_reset),
         .data_out (ring_reset_n_core)
     );
 
diff --git a/tb/pbuf_tb.sv b/tb/pbuf_tb.sv
index 9153492..e586310 100644
--- a/tb/pbuf_tb.sv
+++ b/tb/pbuf_tb.sv
@@ -48,6 +48,15 @@ module pbuf_tb;
   localparam int SHORT_RESET_CYCLES = 1;
   localparam int SHORT_RING_RESET_CYCLES = 2;
 
+  // Both resets together. The packet-open bits clear when rst_n is low for 3 core cycles inside the window from 3
+  // ring cycles after ring_rst_n falls to 2 ring cycles after it rises. They are kept when rst_n rises within 5 ns
+  // of the fall or falls 20 ns or more after the rise.
+  localparam int OVERLAP_RING_CYCLES = 3;
+  localparam int OVERLAP_END_RING_CYCLES = 2;
+  localparam int OVERLAP_CORE_CYCLES = 3;
+  localparam int ALONE_BEFORE_PS = 5000;
+  localparam int ALONE_AFTER_PS = 20000;
+
   // Bounds the interface leaves open. They are loose, to catch a port or a snapshot that never comes back.
   localparam int FIRST_READY_BOUND = 16;
   localparam int RELEASE_SNAPSHOT_BOUND = 14;
@@ -158,6 +167,10 @@ module pbuf_tb;
   int          watchdog_cycles;
   int          error_count;
   bit          bench_running;
+  int          run_index;
+  bit          clocks_stopping;
+  bit          core_clock_running;
+  bit          ring_clock_running;
 
   // random streams, one for each process so that the simulators agree
   logic [63:0] core_rng;
@@ -185,6 +198,7 @@ module pbuf_tb;
   int          ring_cycle;
   int          core_edges_at_ring_edge;
   int          ring_reset_edge;
+  longint      ring_edge_ps;
   int          ring_release_edge;
   int          ring_checks_from;
   logic        ring_held_valid;
@@ -377,6 +391,19 @@ module pbuf_tb;
   endfunction
 
 
+  // Parts of a list such as NAME+NAME
+  function automatic void split_list(input string text, ref string parts [$]);
+    int start;
+    parts.delete();
+    start = 0;
+    for (int k = 0; k <= text.len(); k++)
+      if (k == text.len() || text[k] == "+") begin
+        parts.push_back(text.substr(start, k - 1));
+        start = k + 1;
+      end
+  endfunction
+
+
   // Failure reporting
 
   task automatic fail(input string message);
@@ -391,13 +418,8 @@ module pbuf_tb;
 
   // Set-up and clocks
 
-  initial begin
-    test_name = "workload";
-    seed = 1;
-    period_ns = SPEC_PERIOD_NS;
-    void'($value$plusargs("test=%s", test_name));
-    void'($value$plusargs("seed=%d", seed));
-    void'($value$plusargs("period_ns=%f", period_ns));
+  // Every bench variable and input of the block, for the test and seed of this power-up
+  task automatic set_up();
     core_rng = {seed, 32'h9e37_79b9} ^ 64'h2545_f491_4f6c_dd1d;
     ring_rng = {32'h7f4a_7c15, seed} ^ 64'h1b87_3593_cc9e_2d51;
     test_rng = {seed ^ 32'h85eb_ca6b, seed} ^ 64'h6a09_e667_f3bc_c909;
@@ -439,6 +461,7 @@ module pbuf_tb;
     hammer_percent = 100;
     hammer_pinned = 0;
     watch_bank = -1;
+    watch_edges.delete();
     read_mode = READ_NONE;
     read_threshold = 64;
     hammer_banks = '0;
@@ -522,6 +545,8 @@ module pbuf_tb;
     snapshot_deadline = NEVER;
     snapshot_in_core_reset = 0;
     ring_words_total = 0;
+    ring_tx_word.delete();
+    ring_tx_id.delete();
 
     // both resets from time zero, inputs idle
     rst_n = 1'b0;
@@ -544,18 +569,61 @@ module pbuf_tb;
       "workload": watchdog_cycles = 30000;
       default: watchdog_cycles = 16000;
     endcase
+  endtask
+
+  // $realtime goes through a real variable, because the sign-off simulator was seen to take it as whole ns inside a
+  // cast.
+  function automatic longint time_ps();
+    real now_ns;
+    now_ns = $realtime;
+    return longint'(now_ns * 1000.0 + 0.5);
+  endfunction
+
+  task automatic drive_core_clock();
+    forever begin
+      #(period_ns / 2.0);
+      if (clocks_stopping && !clk)
+        break;
+      clk = ~clk;
+    end
+    core_clock_running = 0;
+  endtask
+
+  task automatic drive_ring_clock();
+    #(ring_offset_ns);
+    forever begin
+      #(RING_PERIOD_NS / 2.0);
+      if (clocks_stopping && !ring_clk)
+        break;
+      ring_clk = ~ring_clk;
+    end
+    ring_clock_running = 0;
+  endtask
 
+  task automatic start_clocks();
     clk = 1'b0;
     ring_clk = 1'b0;
     bench_running = 1;
+    core_clock_running = 1;
+    ring_clock_running = 1;
     fork
-      forever #(period_ns / 2.0) clk = ~clk;
-      begin
-        #(ring_offset_ns);
-        forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
-      end
+      drive_core_clock();
+      drive_ring_clock();
+      watchdog(run_index);
     join_none
-  end
+  endtask
+
+  // Both clocks stop low, and the next power-up starts them on a whole 4 ns, which keeps the core edges on the
+  // 4 ps grid and the ring edges 1 ps off it.
+  task automatic stop_clocks();
+    longint now_ps;
+    bench_running = 0;
+    clocks_stopping = 1;
+    wait (!core_clock_running && !ring_clock_running);
+    clocks_stopping = 0;
+    now_ps = time_ps();
+    #(real'(((now_ps + 20000) / 4000 + 1) * 4000 - now_ps) / 1000.0);
+  endtask
 
   // Outputs come straight from registers, so they hold from the falling edge to the rising one.
   always @(posedge clk) begin
@@ -571,17 +639,19 @@ module pbuf_tb;
       ring_fail("ring_out_valid moved between ring clock edges");
     ring_posedge_count = ring_posedge_count + 1;
     core_edges_at_ring_edge = posedge_count;
+    ring_edge_ps = time_ps();
   end
 
-  // Watchdog
-  initial begin
-    wait (bench_running);
+  // Watchdog, one for each power-up
+  task automatic watchdog(input int run);
     #1;
     #(period_ns * watchdog_cycles);
-    fail($sformatf("watchdog: test %s still running after %0d core cycles", test_name, watchdog_cycles));
-    $display("BENCH FAIL");
-    $finish;
-  end
+    if (run == run_index) begin
+      fail($sformatf("watchdog: test %s still running after %0d core cycles", test_name, watchdog_cycles));
+      $display("BENCH FAIL");
+      $finish;
+    end
+  endtask
 
   // Queue manager and block model state
 
@@ -1604,6 +1674,11 @@ module pbuf_tb;
   task automatic core_reset_assert(input real before_ns, input bit with_ring);
     @(posedge clk);
     delay_from_core_edge(period_ns - before_ns);
+    core_reset_assert_now(with_ring);
+  endtask
+
+  // rst_n asserted at once, for an assertion timed from something other than a core edge
+  task automatic core_reset_assert_now(input bit with_ring);
     rst_n = 1'b0;
     reset_edge = posedge_count + 1;
     release_edge = 0;
@@ -1772,7 +1847,6 @@ module pbuf_tb;
       $display("BENCH PASS");
     else
       $display("BENCH FAIL (%0d errors)", error_count);
-    $finish;
   endtask
 
   // Workload: full load both ways, figures over a window after warm-up
@@ -2709,26 +2783,501 @@ module pbuf_tb;
     drain();
   endtask
 
+  // rst_n released at once, for a release timed from something other than a core edge
+  task automatic core_reset_release_now();
+    rst_n = 1'b1;
+    release_edge = posedge_count + 1;
+    core_in_reset = 0;
+    if (snapshot_pending)
+      snapshot_deadline = ring_posedge_count + RELEASE_SNAPSHOT_BOUND;
+  endtask
+
+  // Single cells on every port, then a packet of at least `min_left` more cells open on each port of `ports`
+  task automatic open_packets(input logic [3:0] ports, input int min_left);
+    int waited;
+    bit ready;
+    length_min = 1;
+    length_max = 1;
+    waited = 0;
+    do begin
+      wait_core(1);
+      ready = 1;
+      for (int p = 0; p < PORTS; p++)
+        if (model_open[p] || sender_left[p] > 1)
+          ready = 0;
+      waited++;
+    end while (!ready && waited < 500);
+    if (!ready)
+      fail("bench: the ports never came to the end of a packet together");
+
+    for (int p = 0; p < PORTS; p++)
+      if (ports[p])
+        forced_length[p] = min_left + 8 + test_below(16);
+    waited = 0;
+    do begin
+      wait_core(1);
+      ready = 1;
+      for (int p = 0; p < PORTS; p++)
+        if (ports[p] && !(model_open[p] && sender_left[p] >= min_left))
+          ready = 0;
+      waited++;
+    end while (!ready && waited < 500);
+    if (!ready)
+      fail($sformatf("bench: ports %b never had their packets open together", ports));
+  endtask
+
+  function automatic string port_list(input logic [3:0] ports);
+    string text;
+    text = "";
+    for (int p = 0; p < PORTS; p++)
+      if (ports[p])
+        text = {text, text == "" ? "" : " ", $sformatf("%0d", p)};
+    return text;
+  endfunction
+
+  function automatic logic [3:0] random_ports();
+    logic [3:0] ports;
+    int count;
+    ports = '0;
+    count = 2 + test_below(PORTS - 1);
+    while ($countones(ports) < count)
+      ports[test_below(PORTS)] = 1'b1;
+    return ports;
+  endfunction
+
+  // Glitches of ring_rst_n between two ring edges, each inside a core reset that cuts packets on some ports.
+  // The ring node misses the glitch, so each cut packet is dropped up to its last cell and BANK_MASK stays.
+  // Then pulses that one ring edge samples, which act as a ring reset.
+  task automatic test_ring_glitch();
+    localparam int RING_MARGIN_PS = 600;
+    logic [15:0] mask;
+    logic [3:0] cut;
+    int id;
+    int glitch_ps;
+    int offset_ps;
+    int fall_ps;
+    int rise_ps;
+    int gap_ps;
+    int core_edges;
+    int ring_edges;
+    int waited;
+
+    length_min = 1;
+    length_max = 8;
+    set_traffic(100, READ_UNIFORM, 48);
+    expect_flow = 1;
+    fresh_percent = 20;
+    wait_core(200);
+
+    for (int trial = 0; trial < 5; trial++) begin
+      mask = random_banks(2 + test_below(2));
+      set_mask(mask);
+      cut = random_ports();
+      open_packets(cut, 8);
+
+      // BANK_MASK read in every ring slot across the reset
+      for (int k = 0; k < 10; k++)
+        ring_post({CMD_READ, 4'h0, REG_BANK_MASK, 32'h0}, id);
+      core_reset_assert(0.01 + 0.01 * test_below(80), 1'b0);
+      wait_core(2 + test_below(4));
+
+      // The glitch lasts 2.2 to 3 ns, so at least two core edges sample it low with 0.2 ns to spare.
+      glitch_ps = 4 * (550 + test_below(201));
+      offset_ps = RING_MARGIN_PS
+                + 4 * test_below((int'(RING_PERIOD_NS * 1000.0) - 2 * RING_MARGIN_PS - glitch_ps) / 4 + 1);
+      @(posedge ring_clk);
+      delay_from_ring_edge(offset_ps / 1000.0);
+      core_edges = posedge_count;
+      ring_edges = ring_posedge_count;
+      ring_rst_n = 1'b0;
+      #(glitch_ps / 1000.0);
+      ring_rst_n = 1'b1;
+      core_edges = posedge_count - core_edges;
+      if (ring_posedge_count != ring_edges || core_edges < 2)
+        fail($sformatf("bench: the glitch met %0d ring edges and %0d core edges", ring_posedge_count - ring_edges,
+                       core_edges));
+      $display("INFO glitch %0d of %0d ps, %0d ps after ring edge %0d, low at %0d core edges up to edge %0d, in the core reset at edge %0d",
+               trial, glitch_ps, offset_ps, ring_edges, core_edges, posedge_count, reset_edge);
+      wait_core(2 + test_below(8));
+      core_reset_release(0.01 + 0.01 * test_below(80));
+      length_min = 1;
+      length_max = 8;
+      wait_core(2);
+
+      waited = 0;
+      while ((model_drop[0] || model_drop[1] || model_drop[2] || model_drop[3]) && waited < 1000) begin
+        wait_core(1);
+        waited++;
+      end
+      wait_core(20);
+      $display("INFO glitch %0d: ports %s cut, drops %0d %0d %0d %0d", trial, port_list(cut), model_drops[0],
+               model_drops[1], model_drops[2], model_drops[3]);
+      for (int p = 0; p < PORTS; p++) begin
+        if (cut[p] != (model_drops[p] > 0))
+          fail($sformatf("bench: port %0d %s, and %0d of its cells were dropped", p,
+                         cut[p] ? "was cut" : "was not cut", model_drops[p]));
+        if (first_after_reset[p])
+          fail($sformatf("port %0d gave no handle after the core reset", p));
+      end
+
+      snapshot(1'b0);
+      expect_drops($sformatf("DROPS after glitch %0d", trial));
+      ring_expect(REG_BANK_MASK, {16'h0, mask}, $sformatf("BANK_MASK after glitch %0d", trial));
+      wait_core(50);
+    end
+
+    // Pulses that exactly one ring edge samples, each inside a core reset that cuts packets on some ports. The
+    // ring node takes them as a ring reset, so BANK_MASK returns to 0, the packet-open bits clear and the rest of
+    // each cut packet is taken as a new packet. The first two fall between two core edges.
+    for (int trial = 0; trial < 4; trial++) begin
+      mask = random_banks(2 + test_below(2));
+      set_mask(mask);
+      cut = random_ports();
+      open_packets(cut, 24);
+      for (int k = 0; k < 12; k++)
+        ring_post({CMD_READ, 4'h0, REG_BANK_MASK, 32'h0}, id);
+      core_reset_assert(0.01 + 0.01 * test_below(80), 1'b0);
+      wait_core(2 + test_below(4));
+
+      if (trial < 2) begin
+        // low from 0.1 ns after a core edge to 0.2 ns before the next, around a ring edge with 0.15 ns to spare
+        fall_ps = 100;
+        rise_ps = int'(period_ns * 1000.0) - 200;
+        rise_ps = rise_ps - rise_ps % 4;
+        waited = 0;
+        do begin
+          @(posedge clk);
+          gap_ps = int'(ring_edge_ps + longint'(RING_PERIOD_NS * 1000.0) - time_ps());
+          waited++;
+        end while ((gap_ps < fall_ps + 150 || gap_ps > rise_ps - 150) && waited < 200);
+        if (waited >= 200)
+          fail("bench: no core cycle held a ring edge where the narrow pulse needs it");
+        delay_from_core_edge(fall_ps / 1000.0);
+        glitch_ps = rise_ps - fall_ps;
+      end else begin
+        // 0.4 to 1.5 ns either side of a ring edge
+        offset_ps = 4 * (100 + test_below(276));
+        glitch_ps = offset_ps + 4 * (100 + test_below(276));
+        @(posedge ring_clk);
+        delay_from_ring_edge(RING_PERIOD_NS - offset_ps / 1000.0);
+      end
+      core_edges = posedge_count;
+      ring_edges = ring_posedge_count;
+      ring_reset_assert();
+      #(glitch_ps / 1000.0);
+      ring_reset_release();
+      core_edges = posedge_count - core_edges;
+      if (ring_posedge_count - ring_edges != 1 || (trial < 2 && core_edges != 0) || (trial >= 2 && core_edges == 0))
+        fail($sformatf("bench: the pulse met %0d ring edges and %0d core edges", ring_posedge_count - ring_edges,
+                       core_edges));
+      both_resets = 1;
+      $display("INFO one-edge pulse %0d of %0d ps, low at ring edge %0d and at %0d core edges, in the core reset at edge %0d",
+               trial, glitch_ps, ring_reset_edge, core_edges, reset_edge);
+
+      // rst_n stays low over the ring node's reset, which lasts from just after Q+2 to just after P+2 = Q+3
+      while (ring_posedge_count < ring_reset_edge + 3)
+        wait_ring(1);
+      wait_core(test_below(8));
+      core_reset_release(0.01 + 0.01 * test_below(80));
+      length_min = 1;
+      length_max = 8;
+
+      while (ring_tx_word.size() > 0 || ring_posedge_count < ring_release_edge + 3)
+        wait_ring(1);
+      wait_ring(2);
+      ring_expect(REG_BANK_MASK, 32'h0, $sformatf("BANK_MASK after one-edge pulse %0d", trial));
+      ring_expect(REG_STATUS, 32'h0, $sformatf("STATUS after one-edge pulse %0d", trial));
+      wait_bank_used(mask, 400, $sformatf("after one-edge pulse %0d", trial));
+      for (int p = 0; p < PORTS; p++) begin
+        if (model_drops[p] != 0)
+          fail($sformatf("bench: port %0d dropped %0d cells after one-edge pulse %0d", p, model_drops[p], trial));
+        if (first_after_reset[p])
+          fail($sformatf("port %0d gave no handle after one-edge pulse %0d", p, trial));
+      end
+      snapshot(1'b0);
+      ring_expect(REG_DROPS, 32'h0, $sformatf("DROPS after one-edge pulse %0d", trial));
+      $display("INFO one-edge pulse %0d: ports %s cut, none dropped", trial, port_list(cut));
+      wait_core(50);
+    end
+    set_mask(16'h0);
+    expect_flow = 0;
+    drain();
+  endtask
+
+  // Proper ring resets that meet a core reset in mid-packet. Trials 0 to 7 keep rst_n low for exactly the 3 core
+  // cycles of the interface's window in four orders, then for up to 1 ns more. The packet-open bits clear, so the
+  // rest of each cut packet is taken as a new packet and nothing is dropped. Trials 8 to 11 time rst_n at the
+  // bounds for a core reset alone, so each cut packet is dropped up to its last cell. Every ring reset clears the
+  // ring registers.
+  task automatic test_ring_core_overlap();
+    logic [15:0] mask;
+    logic [3:0] cut;
+    int window_start_ps;
+    int window_end_ps;
+    int inside_ps;
+    int extra_ps;
+    int after_ps;
+    int phase_ps;
+    int order;
+    int id;
+    int waited;
+    bit exact;
+    bit kept;
+    longint fall_at;
+    longint rise_at;
+    string order_text [6];
+
+    order_text = '{"rst_n low first and high first", "rst_n low first, ring_rst_n high first",
+                   "ring_rst_n low first and high first", "rst_n low after ring_rst_n rises",
+                   "rst_n high within 5 ns of ring_rst_n falling", "rst_n low 20 ns after ring_rst_n rises"};
+    window_start_ps = OVERLAP_RING_CYCLES * int'(RING_PERIOD_NS * 1000.0);
+    window_end_ps = OVERLAP_END_RING_CYCLES * int'(RING_PERIOD_NS * 1000.0);
+    inside_ps = int'($ceil(1000.0 * OVERLAP_CORE_CYCLES * period_ns));
+    inside_ps = inside_ps + (4 - inside_ps % 4) % 4;
+
+    length_min = 1;
+    length_max = 8;
+    set_traffic(100, READ_UNIFORM, 48);
+    expect_flow = 1;
+    fresh_percent = 20;
+    wait_core(200);
+
+    for (int trial = 0; trial < 12; trial++) begin
+      order = trial < 8 ? trial % 4 : 4 + trial % 2;
+      exact = trial < 4 || trial == 8 || trial == 9;
+      kept = order >= 4;
+      extra_ps = exact ? 0 : 4 * test_below(250);
+      after_ps = 4 * (25 + test_below(2476));
+
+      // Ring edges that make the resets meet least: ring_rst_n falls just after one (just before one for the
+      // early release) and, where the window's end counts, rises just before one (just after one for the late
+      // assertion).
+      phase_ps = exact ? 4 * (1 + test_below(25)) : 4 * (1 + test_below(1249));
+
+      // a lane conflict in the snapshot registers, for the ring reset to clear
+      mask = random_banks(2 + test_below(2));
+      set_mask(mask);
+      conflict_lanes = 2;
+      wait (conflict_lanes == 0);
+      wait_core(10);
+      snapshot(1'b0);
+      ring_expect(REG_STICKY, 32'h1, "STICKY before the ring reset");
+      cut = random_ports();
+      open_packets(cut, order == 3 || order == 5 ? 100 : 24);
+
+      // words in every ring slot across both resets
+      for (int k = 0; k < 16; k++)
+        ring_post({CMD_READ, 4'h0, k % 2 == 0 ? REG_BANK_MASK : REG_STATUS, 32'h0}, id);
+
+      case (order)
+        // rst_n first, released 3 core cycles into the window, ring_rst_n after it
+        0: begin
+          core_reset_assert(0.01 + 0.01 * test_below(80), 1'b0);
+          both_resets = !kept;
+          wait_core(1 + test_below(4));
+          @(posedge ring_clk);
+          delay_from_ring_edge(phase_ps / 1000.0);
+          ring_reset_assert();
+          fall_at = time_ps();
+          delay_until(fall_at + window_start_ps + inside_ps + extra_ps);
+          expect_open(cut);
+          core_reset_release_now();
+          #(after_ps / 1000.0);
+          ring_reset_release();
+        end
+
+        // rst_n first, ring_rst_n released after 3 ring cycles and before rst_n
+        1: begin
+          core_reset_assert(0.01 + 0.01 * test_below(80), 1'b0);
+          both_resets = !kept;
+          wait_core(1 + test_below(4));
+          @(posedge ring_clk);
+          delay_from_ring_edge(phase_ps / 1000.0);
+          ring_reset_assert();
+          fall_at = time_ps();
+          delay_until(fall_at + window_start_ps + 4 * test_below((inside_ps + extra_ps) / 4));
+          ring_reset_release();
+          delay_until(fall_at + window_start_ps + inside_ps + extra_ps);
+          expect_open(cut);
+          core_reset_release_now();
+        end
+
+        // ring_rst_n first and released first, as in order 1
+        2: begin
+          @(posedge ring_clk);
+          delay_from_ring_edge(phase_ps / 1000.0);
+          ring_reset_assert();
+          fall_at = time_ps();
+          wait_core(test_below(4));
+          core_reset_assert(0.01 + 0.01 * test_below(80), 1'b0);
+          both_resets = !kept;
+          delay_until(fall_at + window_start_ps + 4 * test_below((inside_ps + extra_ps) / 4));
+          ring_reset_release();
+          delay_until(fall_at + window_start_ps + inside_ps + extra_ps);
+          expect_open(cut);
+          core_reset_release_now();
+        end
+
+        // a ring reset of 4 ring cycles or more, then rst_n low for the last 3 core cycles of the window
+        3: begin
+          @(posedge ring_clk);
+          delay_from_ring_edge(0.004 * (1 + test_below(1249)));
+          ring_reset_assert();
+          wait_ring(4 + test_below(2));
+          delay_from_ring_edge(RING_PERIOD_NS - phase_ps / 1000.0);
+          ring_reset_release();
+          rise_at = time_ps();
+          delay_until(rise_at + window_end_ps - inside_ps - extra_ps);
+          core_reset_assert_now(1'b0);
+          both_resets = !kept;
+          delay_until(rise_at + window_end_ps + after_ps);
+          expect_open(cut);
+          core_reset_release_now();
+        end
+
+        // rst_n first, released no later than 5 ns after ring_rst_n falls
+        4: begin
+          core_reset_assert(0.01 + 0.01 * test_below(80), 1'b0);
+          both_resets = !kept;
+          wait_core(1 + test_below(4));
+          @(posedge ring_clk);
+          delay_from_ring_edge(RING_PERIOD_NS - phase_ps / 1000.0);
+          ring_reset_assert();
+          fall_at = time_ps();
+          delay_until(fall_at + ALONE_BEFORE_PS - extra_ps);
+          expect_open(cut);
+          core_reset_release_now();
+          wait_ring(4 + test_below(2));
+          delay_from_ring_edge(0.004 * (1 + test_below(1249)));
+          ring_reset_release();
+        end
+
+        // a ring reset of 4 ring cycles or more, then rst_n low from 20 ns after it ends
+        default: begin
+          @(posedge ring_clk);
+          delay_from_ring_edge(0.004 * (1 + test_below(1249)));
+          ring_reset_assert();
+          wait_ring(4 + test_below(2));
+          delay_from_ring_edge(phase_ps / 1000.0);
+          ring_reset_release();
+          rise_at = time_ps();
+          delay_until(rise_at + ALONE_AFTER_PS + extra_ps);
+          expect_open(cut);
+          core_reset_assert_now(1'b0);
+          both_resets = !kept;
+          wait_core(2 + test_below(8));
+          core_reset_release(0.01 + 0.01 * test_below(80));
+        end
+      endcase
+      length_min = 1;
+      length_max = 8;
+
+      while (ring_tx_word.size() > 0 || ring_posedge_count < ring_release_edge + 3)
+        wait_ring(1);
+      wait_ring(2);
+      ring_expect(REG_BANK_MASK, 32'h0, $sformatf("BANK_MASK after the ring reset of trial %0d", trial));
+      ring_expect(REG_STATUS, 32'h0, $sformatf("STATUS after the ring reset of trial %0d", trial));
+      ring_expect(REG_STICKY, 32'h0, $sformatf("STICKY after the ring reset of trial %0d", trial));
+      ring_expect(REG_DROPS, 32'h0, $sformatf("DROPS after the ring reset of trial %0d", trial));
+      ring_expect(REG_STALLS, 32'h0, $sformatf("STALLS after the ring reset of trial %0d", trial));
+      wait_bank_used(mask, 400, $sformatf("after the ring reset of trial %0d", trial));
+
+      waited = 0;
+      while ((model_drop[0] || model_drop[1] || model_drop[2] || model_drop[3]) && waited < 1000) begin
+        wait_core(1);
+        waited++;
+      end
+      wait_core(20);
+      for (int p = 0; p < PORTS; p++) begin
+        if ((kept && cut[p]) != (model_drops[p] > 0))
+          fail($sformatf("bench: port %0d %s, and %0d of its cells were dropped in trial %0d", p,
+                         cut[p] ? "was cut" : "was not cut", model_drops[p], trial));
+        if (first_after_reset[p])
+          fail($sformatf("port %0d gave no handle after the resets of trial %0d", p, trial));
+      end
+
+      snapshot(1'b0);
+      expect_drops($sformatf("DROPS after trial %0d", trial));
+      ring_expect(REG_STICKY, 32'h0, $sformatf("STICKY after the core reset of trial %0d", trial));
+      $display("INFO resets %0d, %s%s: rst_n %0d ps in the window, ring edge %0d ps %s ring_rst_n %s, core reset at edge %0d, ring reset at ring edge %0d, ports %s cut, drops %0d %0d %0d %0d",
+               trial, order_text[order], exact ? " at the bound" : "",
+               kept ? 0 : inside_ps + extra_ps, phase_ps, order == 3 || order == 4 ? "after" : "before",
+               order == 3 || order == 5 ? "rises" : "falls", reset_edge, ring_reset_edge, port_list(cut),
+               model_drops[0], model_drops[1], model_drops[2], model_drops[3]);
+      wait_core(50);
+    end
+    expect_flow = 0;
+    drain();
+  endtask
+
+  // Absolute times in ps, for a pin timed from another pin's change
+  task automatic delay_until(input longint at_ps);
+    longint now;
+    now = time_ps();
+    if (at_ps < now)
+      fail($sformatf("bench: a pin change due at %0d ps came at %0d ps", at_ps, now));
+    else
+      #((at_ps - now) / 1000.0);
+  endtask
+
+  // The ports of `ports` still hold the packets that the core reset cut.
+  task automatic expect_open(input logic [3:0] ports);
+    for (int p = 0; p < PORTS; p++)
+      if (ports[p] && !model_open[p])
+        fail($sformatf("bench: port %0d had no open packet when the core reset cut", p));
+  endtask
+
   // Sequencer
+  // A run may pack tests as +test=NAME+NAME with +seed=SEED+SEED, or one seed for all. Each test has a power-up
+  // of its own and runs as it would alone.
   initial begin
-    wait (bench_running);
-    power_up();
-    case (test_name)
-      "workload": test_workload();
-      "block": test_block();
-      "reset_packet": test_reset_packet();
-      "reset_edge": test_reset_edge();
-      "ring_reset": test_ring_reset();
-      "core_reset": test_core_reset();
-      "ring": test_ring();
-      "reuse": test_reuse();
-      "findings": test_findings();
-      "partial_load": test_partial_load();
-      "test_mode": test_in_test_mode();
-      "short_reset": test_short_reset();
-      default: fail($sformatf("unknown test %s", test_name));
-    endcase
-    finish_run();
+    string tests;
+    string seeds;
+    string names [$];
+    string seed_texts [$];
+
+    tests = "workload";
+    seeds = "1";
+    period_ns = SPEC_PERIOD_NS;
+    void'($value$plusargs("test=%s", tests));
+    void'($value$plusargs("seed=%s", seeds));
+    void'($value$plusargs("period_ns=%f", period_ns));
+    split_list(tests, names);
+    split_list(seeds, seed_texts);
+    if (seed_texts.size() != 1 && seed_texts.size() != names.size()) begin
+      $error("%0d tests with %0d seeds", names.size(), seed_texts.size());
+      $display("BENCH FAIL");
+      $finish;
+    end
+
+    for (run_index = 0; run_index < names.size(); run_index++) begin
+      if (run_index > 0)
+        stop_clocks();
+      test_name = names[run_index];
+      seed = seed_texts[seed_texts.size() == 1 ? 0 : run_index].atoi();
+      set_up();
+      start_clocks();
+      power_up();
+      case (test_name)
+        "workload": test_workload();
+        "block": test_block();
+        "reset_packet": test_reset_packet();
+        "reset_edge": test_reset_edge();
+        "ring_reset": test_ring_reset();
+        "core_reset": test_core_reset();
+        "ring": test_ring();
+        "reuse": test_reuse();
+        "findings": test_findings();
+        "partial_load": test_partial_load();
+        "test_mode": test_in_test_mode();
+        "short_reset": test_short_reset();
+        "ring_glitch": test_ring_glitch();
+        "ring_core_overlap": test_ring_core_overlap();
+        default: fail($sformatf("unknown test %s", test_name));
+      endcase
+      finish_run();
+    end
+    $finish;
   end
 
 endmodule
