// Unit testbench of the ring node with the core status and its snapshot handshake
`timescale 1ns/1ps

module pbuf_ring_node_tb;

  // Clocks and resets
  // The core clock starts 100 ps late, so its edges never coincide with the ring clock's.
  logic clk;
  logic ring_clk;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic test_mode = 1'b0;

  initial begin
    clk = 1'b0;
    #0.1;
    forever #0.444 clk = !clk;
  end

  initial begin
    ring_clk = 1'b0;
    forever #2.5 ring_clk = !ring_clk;
  end

  logic core_reset;
  logic ring_reset;

  pbuf_reset_sync core_reset_sync (
    .clk         (clk),
    .reset_n     (rst_n),
    .test_mode   (test_mode),
    .reset_early (),
    .reset_late  (core_reset)
  );

  pbuf_reset_sync ring_reset_sync (
    .clk         (ring_clk),
    .reset_n     (ring_rst_n),
    .test_mode   (test_mode),
    .reset_early (),
    .reset_late  (ring_reset)
  );

  // Devices under test
  logic        ring_in_valid = 1'b0;
  logic [47:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [47:0] ring_out_data;
  logic [15:0] bank_mask_ring;
  logic [15:0] bank_mask;
  logic        snapshot_request;
  logic        snapshot_clear;
  logic        snapshot_acknowledge;
  logic [64:0] snapshot_data;
  logic        lane_conflict = 1'b0;
  logic [3:0]  drop_event = '0;
  logic [3:0]  stall_event = '0;

  pbuf_ring_node ring_node (
    .ring_clk             (ring_clk),
    .reset                (ring_reset),
    .ring_in_valid        (ring_in_valid),
    .ring_in_data         (ring_in_data),
    .ring_out_valid       (ring_out_valid),
    .ring_out_data        (ring_out_data),
    .bank_mask            (bank_mask_ring),
    .snapshot_request     (snapshot_request),
    .snapshot_clear       (snapshot_clear),
    .snapshot_acknowledge (snapshot_acknowledge),
    .snapshot_data        (snapshot_data)
  );

  pbuf_status status (
    .clk                  (clk),
    .reset                (core_reset),
    .lane_conflict        (lane_conflict),
    .drop_event           (drop_event),
    .stall_event          (stall_event),
    .bank_mask_ring       (bank_mask_ring),
    .bank_mask            (bank_mask),
    .snapshot_request     (snapshot_request),
    .snapshot_clear       (snapshot_clear),
    .snapshot_acknowledge (snapshot_acknowledge),
    .snapshot_data        (snapshot_data)
  );

  // Checking
  int errors = 0;
  bit wrong_code = 1'b0;

  // No output is judged until both resets have acted
  bit checking = 1'b0;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %0t: %s", $realtime, message);
  endtask

  function automatic logic [47:0] word(input logic [3:0] command, input logic [3:0] hop, input logic [7:0] address,
                                       input logic [31:0] data);
    return {command, hop, address, data};
  endfunction

  // Expected words, checked in order under their masks as they leave one ring cycle after capture
  logic [47:0] expected [$];
  logic [47:0] expected_mask [$];
  logic [47:0] left_words [$];
  bit          loose = 1'b0;

  always @(negedge ring_clk) begin
    if (!checking) begin
    end
    else if (ring_out_valid === 1'b1) begin
      left_words.push_back(ring_out_data);
      if (loose) begin
      end
      else if (expected.size() == 0) begin
        fail($sformatf("unexpected ring word %h", ring_out_data));
      end
      else begin
        if ((ring_out_data & expected_mask[0]) !== (expected[0] & expected_mask[0])) begin
          fail($sformatf("ring word %h, expected %h", ring_out_data, expected[0]));
        end
        void'(expected.pop_front());
        void'(expected_mask.pop_front());
      end
    end
    else if (ring_out_valid !== 1'b0) begin
      fail("ring_out_valid unknown");
    end
  end

  // Handshake rules between the two clock domains, judged one edge late from values sampled at the edges. The
  // ring node decides at an edge on the acknowledge sampled two edges before, which is the oldest sample here.
  logic        last_request;
  logic        last_clear;
  logic [2:0]  ring_acknowledge;
  logic        last_acknowledge;
  logic [64:0] last_data;

  always @(posedge ring_clk) begin
    if (!checking) begin
    end
    else if (snapshot_request === 1'b1 && last_request === 1'b0 && ring_acknowledge[2] !== 1'b0) begin
      fail("request rose before the ring saw the acknowledge fall");
    end
    if (checking && snapshot_request === 1'b1 && last_request === 1'b1 && snapshot_clear !== last_clear) begin
      fail("clear changed while the request was high");
    end
    if (checking && snapshot_request === 1'b0 && last_request === 1'b1 && ring_reset === 1'b0 &&
        ring_acknowledge[2] !== 1'b1) begin
      fail("request fell before the ring saw the acknowledge");
    end
    last_request <= snapshot_request;
    last_clear <= snapshot_clear;
    ring_acknowledge <= {ring_acknowledge[1:0], snapshot_acknowledge};
  end

  always @(posedge clk) begin
    if (!checking) begin
    end
    else if (snapshot_acknowledge === 1'b1 && last_acknowledge === 1'b0 && snapshot_request !== 1'b1) begin
      fail("acknowledge rose without a request");
    end
    if (checking && snapshot_acknowledge === 1'b1 && last_acknowledge === 1'b1 && snapshot_data !== last_data) begin
      fail("held data changed while acknowledged");
    end
    last_acknowledge <= snapshot_acknowledge;
    last_data <= snapshot_data;
  end

  // Drives a word until the next ring edge has captured it, so calls made on falling edges run back to back
  task automatic drive(input logic [47:0] data, input logic [47:0] answer, input logic [47:0] mask);
    expected.push_back(answer);
    expected_mask.push_back(mask);
    ring_in_valid = 1'b1;
    ring_in_data = data;
    @(posedge ring_clk);
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 48'h5A5A_5A5A_5A5A;
  endtask

  task automatic send(input logic [47:0] data, input logic [47:0] answer);
    drive(data, answer, '1);
  endtask

  // Words taken by the input register out of reset that are still out of reset at the output register
  int   captured;
  bit   counting = 1'b0;
  logic last_in_valid;
  logic last_reset;

  always @(posedge ring_clk) begin
    if (counting && last_in_valid && last_reset === 1'b0 && ring_reset === 1'b0) begin
      captured <= captured + 1;
    end
    last_in_valid <= ring_in_valid;
    last_reset <= ring_reset;
  end

  // Stall events registered and counted out of core reset, which clears the count
  int   core_stalls;
  bit   core_counting = 1'b0;
  logic last_stall;
  logic last_core_reset;

  always @(posedge clk) begin
    if (core_reset === 1'b1) begin
      core_stalls <= 0;
    end
    else if (core_counting && last_stall && last_core_reset === 1'b0) begin
      core_stalls <= core_stalls + 1;
    end
    last_stall <= stall_event[0];
    last_core_reset <= core_reset;
  end

  task automatic drain();
    repeat (3) @(negedge ring_clk);
    if (expected.size() != 0) begin
      fail($sformatf("%0d ring words never left", expected.size()));
      expected.delete();
    end
  endtask

  // The answer leaves one cycle after capture, and we take its data once the monitor has checked its header
  task automatic read(input logic [7:0] address, output logic [31:0] value);
    drive(word(4'h1, 4'd0, address, 32'hDEAD_BEEF), word(4'h9, 4'd0, address, 32'h0), {16'hFFFF, 32'h0});
    @(negedge ring_clk);
    #0.1;
    value = ring_out_data[31:0];
  endtask

  task automatic check_read(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] seen;
    read(address, seen);
    if (seen !== value) begin
      fail($sformatf("register %h reads %h, expected %h", address, seen, value));
    end
  endtask

  // Polls STATUS until the snapshot in progress has completed
  task automatic wait_idle();
    logic [31:0] status_value;
    int polls = 0;
    do begin
      read(8'h02, status_value);
      polls++;
    end while (status_value[0] !== 1'b0 && polls < 40);
    if (status_value !== 32'h2) begin
      fail($sformatf("snapshot never completed, STATUS %h", status_value));
    end
  endtask

  // Core events and the bench's own counts
  int total_stalls = 0;
  int total_drops [4] = '{0, 0, 0, 0};
  bit total_conflict = 1'b0;

  task automatic pulse(input logic conflict, input logic [3:0] drops, input logic [3:0] stalls);
    @(negedge clk);
    lane_conflict = conflict;
    drop_event = drops;
    stall_event = stalls;
    total_conflict = total_conflict || conflict;
    for (int p = 0; p < 4; p++) begin
      total_drops[p] += drops[p];
      total_stalls += stalls[p];
    end
    @(negedge clk);
    lane_conflict = 1'b0;
    drop_event = '0;
    stall_event = '0;
  endtask

  function automatic logic [31:0] saturated_drops();
    logic [31:0] value;
    for (int p = 0; p < 4; p++) begin
      value[8*p +: 8] = (total_drops[p] > 255) ? 8'hFF : total_drops[p][7:0];
    end
    return value;
  endfunction

  task automatic clear_totals();
    total_stalls = 0;
    total_drops = '{0, 0, 0, 0};
    total_conflict = 1'b0;
  endtask

  // Sequence
  logic [31:0] first_stalls;
  logic [31:0] second_stalls;
  logic [31:0] first_drops;
  logic [31:0] second_drops;
  int          accepted;

  task automatic random_burst(input int cycles);
    logic [3:0] drops;
    logic [3:0] stalls;
    repeat (cycles) begin
      @(negedge clk);
      drops = 4'($urandom);
      stalls = 4'($urandom);
      drop_event = drops;
      stall_event = stalls;
      for (int p = 0; p < 4; p++) begin
        total_drops[p] += drops[p];
        total_stalls += stalls[p];
      end
    end
    @(negedge clk);
    drop_event = '0;
    stall_event = '0;
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);
    wrong_code = $test$plusargs("wrong_code");
    repeat (4) @(negedge ring_clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (3) @(negedge ring_clk);
    checking = 1'b1;

    // Identity, in place and with a deliberately wrong expectation when asked
    send(word(4'h1, 4'd0, 8'h00, 32'h0), word(wrong_code ? 4'hA : 4'h9, 4'd0, 8'h00, 32'h5042_5546));
    drain();

    // Words for other slices pass with one hop less, responses keep hop zero
    send(word(4'h1, 4'd3, 8'h00, 32'h1234_5678), word(4'h1, 4'd2, 8'h00, 32'h1234_5678));
    send(word(4'h9, 4'd0, 8'h02, 32'hCAFE_0001), word(4'h9, 4'd0, 8'h02, 32'hCAFE_0001));
    send(word(4'hA, 4'd5, 8'h01, 32'h0000_00FF), word(4'hA, 4'd4, 8'h01, 32'h0000_00FF));
    drain();

    // Bank mask, and its copy in the core
    send(word(4'h2, 4'd0, 8'h01, 32'hFFFF_A5C3), word(4'hA, 4'd0, 8'h01, 32'h0000_A5C3));
    drain();
    check_read(8'h01, 32'h0000_A5C3);
    if (bank_mask !== 16'hA5C3) begin
      fail($sformatf("core bank mask %h", bank_mask));
    end

    // Errors: read-only register, unknown address, unknown command
    send(word(4'h2, 4'd0, 8'h00, 32'h1), word(4'hF, 4'd0, 8'h00, 32'h0));
    send(word(4'h2, 4'd0, 8'h12, 32'h1), word(4'hF, 4'd0, 8'h12, 32'h0));
    send(word(4'h1, 4'd0, 8'h03, 32'h1), word(4'hF, 4'd0, 8'h03, 32'h0));
    send(word(4'h5, 4'd0, 8'h01, 32'h1), word(4'hF, 4'd0, 8'h01, 32'h0));
    send(word(4'h0, 4'd0, 8'h01, 32'h1), word(4'hF, 4'd0, 8'h01, 32'h0));
    drain();
    check_read(8'h02, 32'h0);

    // Snapshot, and a second one refused while the first is busy
    pulse(1'b1, 4'b0101, 4'b1111);
    pulse(1'b0, 4'b0100, 4'b0010);
    repeat (2) @(negedge ring_clk);
    send(word(4'h3, 4'd0, 8'h00, 32'h0), word(4'hB, 4'd0, 8'h00, 32'h1));
    send(word(4'h4, 4'd0, 8'h00, 32'h0), word(4'hE, 4'd0, 8'h00, 32'h1));
    drain();
    wait_idle();
    check_read(8'h02, 32'h2);
    check_read(8'h10, {31'd0, total_conflict});
    check_read(8'h11, saturated_drops());
    check_read(8'h12, total_stalls);

    // Snapshot with clear while events run, then a plain one: no event is lost
    fork
      random_burst(300);
      begin
        repeat (20) @(negedge ring_clk);
        send(word(4'h4, 4'd0, 8'h00, 32'h0), word(4'hC, 4'd0, 8'h00, 32'h3));
        drain();
        wait_idle();
        read(8'h12, first_stalls);
        read(8'h11, first_drops);
      end
    join
    repeat (4) @(negedge ring_clk);
    send(word(4'h3, 4'd0, 8'h00, 32'h0), word(4'hB, 4'd0, 8'h00, 32'h3));
    drain();
    wait_idle();
    read(8'h12, second_stalls);
    read(8'h11, second_drops);
    check_read(8'h10, 32'h0);
    if (first_stalls + second_stalls != total_stalls) begin
      fail($sformatf("stalls %0d + %0d, expected %0d", first_stalls, second_stalls, total_stalls));
    end
    for (int p = 0; p < 4; p++) begin
      if (int'(first_drops[8*p +: 8]) + int'(second_drops[8*p +: 8]) != total_drops[p]) begin
        fail($sformatf("port %0d drops %0d + %0d, expected %0d", p, first_drops[8*p +: 8], second_drops[8*p +: 8],
                       total_drops[p]));
      end
    end

    // A stream of snapshots: each is answered at once, and a new one starts only after the old handshake ends
    left_words.delete();
    repeat (24) begin
      drive(word(4'h3, 4'd0, 8'h00, 32'h0), word(4'h0, 4'd0, 8'h00, 32'h0), {4'h0, 12'hFFF, 32'h0});
    end
    drain();
    accepted = 0;
    foreach (left_words[i]) begin
      if (left_words[i][47:44] == 4'hB) begin
        accepted++;
      end
      else if (left_words[i][47:44] != 4'hE) begin
        fail($sformatf("snapshot answered %h", left_words[i]));
      end
    end
    if (accepted < 2) begin
      fail($sformatf("%0d of 24 streamed snapshots accepted", accepted));
    end
    wait_idle();

    // An event in the very cycle that a clear takes the counters goes into the new values
    pulse(1'b1, 4'b0000, 4'b0000);
    fork
      send(word(4'h4, 4'd0, 8'h00, 32'h0), word(4'hC, 4'd0, 8'h00, 32'h3));
      begin
        @(posedge snapshot_request);
        @(posedge clk);
        @(negedge clk);
        lane_conflict = 1'b1;
        @(negedge clk);
        lane_conflict = 1'b0;
      end
    join
    drain();
    wait_idle();
    check_read(8'h10, 32'h1);
    send(word(4'h3, 4'd0, 8'h00, 32'h0), word(4'hB, 4'd0, 8'h00, 32'h3));
    drain();
    wait_idle();
    check_read(8'h10, 32'h1);
    send(word(4'h4, 4'd0, 8'h00, 32'h0), word(4'hC, 4'd0, 8'h00, 32'h3));
    drain();
    wait_idle();
    check_read(8'h10, 32'h1);
    send(word(4'h3, 4'd0, 8'h00, 32'h0), word(4'hB, 4'd0, 8'h00, 32'h3));
    drain();
    wait_idle();
    check_read(8'h10, 32'h0);

    // Drop counters saturate
    clear_totals();
    send(word(4'h4, 4'd0, 8'h00, 32'h0), word(4'hC, 4'd0, 8'h00, 32'h3));
    drain();
    wait_idle();
    clear_totals();
    repeat (300) pulse(1'b0, 4'b0100, 4'b0000);
    pulse(1'b0, 4'b0001, 4'b0000);
    send(word(4'h3, 4'd0, 8'h00, 32'h0), word(4'hB, 4'd0, 8'h00, 32'h3));
    drain();
    wait_idle();
    check_read(8'h11, 32'h00FF_0001);

    // A snapshot started during a core reset waits for it to end and reads the cleared counters
    pulse(1'b1, 4'b0000, 4'b1000);
    rst_n = 1'b0;
    repeat (2) @(negedge ring_clk);
    send(word(4'h3, 4'd0, 8'h00, 32'h0), word(4'hB, 4'd0, 8'h00, 32'h3));
    drain();
    repeat (6) @(negedge ring_clk);
    check_read(8'h02, 32'h3);
    check_read(8'h01, 32'h0000_A5C3);
    rst_n = 1'b1;
    wait_idle();
    check_read(8'h10, 32'h0);
    check_read(8'h11, 32'h0);
    check_read(8'h12, 32'h0);

    // Events through a core reset count only from the first cycle after it, and a conflict that ends with the
    // reset is not seen
    core_counting = 1'b1;
    for (int cycle = 0; cycle < 24; cycle++) begin
      @(negedge clk);
      rst_n = !(cycle >= 5 && cycle < 13);
      stall_event = {3'b000, cycle < 20};
      lane_conflict = core_reset;
    end
    @(negedge clk);
    stall_event = 4'b0000;
    lane_conflict = 1'b0;
    repeat (3) @(negedge clk);
    core_counting = 1'b0;
    send(word(4'h4, 4'd0, 8'h00, 32'h0), word(4'hC, 4'd0, 8'h00, 32'h3));
    drain();
    wait_idle();
    check_read(8'h10, 32'h0);
    check_read(8'h12, core_stalls);

    // A snapshot acknowledged just before a core reset completes with the data taken before it
    pulse(1'b1, 4'b1000, 4'b0011);
    repeat (2) @(negedge ring_clk);
    fork
      send(word(4'h3, 4'd0, 8'h00, 32'h0), word(4'hB, 4'd0, 8'h00, 32'h3));
      begin
        @(posedge snapshot_acknowledge);
        rst_n = 1'b0;
      end
    join
    drain();
    repeat (4) @(negedge ring_clk);
    rst_n = 1'b1;
    wait_idle();
    check_read(8'h10, 32'h1);
    check_read(8'h11, 32'h0100_0000);
    check_read(8'h12, 32'h2);

    // Ring reset drops words, restores the mask and clears the snapshot registers
    pulse(1'b1, 4'b0011, 4'b0110);
    repeat (2) @(negedge ring_clk);
    send(word(4'h3, 4'd0, 8'h00, 32'h0), word(4'hB, 4'd0, 8'h00, 32'h3));
    drain();
    wait_idle();
    check_read(8'h10, 32'h1);
    check_read(8'h11, 32'h0000_0101);
    check_read(8'h12, 32'h2);

    // Words arrive every cycle through the reset, and only those captured out of reset are answered
    left_words.delete();
    loose = 1'b1;
    captured = 0;
    counting = 1'b1;
    ring_in_valid = 1'b1;
    ring_in_data = word(4'h1, 4'd0, 8'h00, 32'h0);
    repeat (3) @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (5) @(negedge ring_clk);
    if (ring_out_valid !== 1'b0) begin
      fail("ring node answers in reset");
    end
    ring_rst_n = 1'b1;
    repeat (5) @(negedge ring_clk);
    ring_in_valid = 1'b0;
    repeat (3) @(negedge ring_clk);
    counting = 1'b0;
    loose = 1'b0;
    if (left_words.size() != captured) begin
      fail($sformatf("%0d words left the node, %0d were captured out of reset", left_words.size(), captured));
    end
    foreach (left_words[i]) begin
      if (left_words[i] !== word(4'h9, 4'd0, 8'h00, 32'h5042_5546)) begin
        fail($sformatf("answer %h around the ring reset", left_words[i]));
      end
    end
    if (bank_mask !== 16'h0) begin
      fail($sformatf("core bank mask %h after ring reset", bank_mask));
    end
    check_read(8'h01, 32'h0);
    check_read(8'h02, 32'h0);
    check_read(8'h10, 32'h0);
    check_read(8'h11, 32'h0);
    check_read(8'h12, 32'h0);
    drain();

    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end
    else begin
      $display("BENCH FAIL %0d errors", errors);
      $fatal(1, "ring node bench failed");
    end
  end

  // Watchdog
  initial begin
    #100us;
    $display("BENCH FAIL watchdog");
    $fatal(1, "watchdog");
  end

endmodule
