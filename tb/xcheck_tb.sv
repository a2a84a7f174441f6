`timescale 1ns/1ps

// No control output may be unknown once both resets have been applied and released
module xcheck_tb;

  parameter int DEFER_DEPTH = 2;

  localparam int PORTS = 4;
  localparam int BANKS = 16;
  localparam int LANES = 4;
  localparam real CORE_HALF_NS = 0.444;
  localparam real RING_HALF_NS = 2.5;
  localparam int RESET_RING_CYCLES = 12;
  localparam int REPORT_LIMIT = 20;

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

`ifdef GATE_LEVEL
  pbuf dut (
`else
  pbuf #(.DEFER_DEPTH(DEFER_DEPTH)) dut (
`endif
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

  // Clocks
  initial begin
    clk = 1'b0;
    forever #(CORE_HALF_NS) clk = !clk;
  end

  // Ring edges sit 1 ps off the even picosecond grid of the core edges and of the drive points, because the
  // simulator can drop an edge that shares its instant with another delay.
  initial begin
    ring_clk = 1'b0;
    #0.001;
    forever #(RING_HALF_NS) ring_clk = !ring_clk;
  end

  // Idle inputs from time zero
  initial begin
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
  end

  // Unknown control outputs
  // In a netlist with its scan chains stitched, scan_out is the last flop of each chain, which may be a datapath
  // register without reset, so +chains_stitched leaves it out.
  bit checking;
  bit chains_stitched = $test$plusargs("chains_stitched");
  int unknown_count;

  task automatic report_unknown(string name, string value);
    unknown_count++;
    if (unknown_count <= REPORT_LIMIT) begin
      $display("xcheck: %s is %s at %.3f ns", name, value, $realtime);
    end
  endtask

  always @(posedge clk) begin
    if (checking) begin
      if ($isunknown(ing_ready)) report_unknown("ing_ready", $sformatf("%b", ing_ready));
      if ($isunknown(qm_free_ready)) report_unknown("qm_free_ready", $sformatf("%b", qm_free_ready));
      if ($isunknown(qm_hdl_valid)) report_unknown("qm_hdl_valid", $sformatf("%b", qm_hdl_valid));
      if ($isunknown(qm_hdl_last)) report_unknown("qm_hdl_last", $sformatf("%b", qm_hdl_last));
      if ($isunknown(egr_valid)) report_unknown("egr_valid", $sformatf("%b", egr_valid));
      if (!chains_stitched && $isunknown(scan_out)) report_unknown("scan_out", $sformatf("%b", scan_out));
    end
  end

  always @(posedge ring_clk) begin
    if (checking && $isunknown(ring_out_valid)) begin
      report_unknown("ring_out_valid", $sformatf("%b", ring_out_valid));
    end
  end

  // Queue manager and ingress traffic
  int seed;
  int cycles;
  int core_edges;
  int accepted;
  int handles;
  int reads;
  int cells_out;
  int ring_words;
  logic [7:0] next_row [BANKS];
  logic [3:0] pending_bank [$];
  logic [7:0] pending_row [$];

  // Take what the block gave at this edge, then drive the next cycle.
  task automatic core_edge();
    logic [BANKS-1:0] read_banks;

    for (int p = 0; p < PORTS; p++) begin
      if (ing_valid[p] === 1'b1 && ing_ready[p] === 1'b1) begin
        accepted++;
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      if (qm_free_valid[b] === 1'b1 && qm_free_ready[b] === 1'b1) begin
        next_row[b]++;
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      if (qm_hdl_valid[p] === 1'b1) begin
        handles++;
        pending_bank.push_back(qm_hdl_bank[4*p +: 4]);
        pending_row.push_back(qm_hdl_row[8*p +: 8]);
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (egr_valid[lane] === 1'b1) begin
        cells_out++;
      end
    end

    #(CORE_HALF_NS / 2);

    for (int p = 0; p < PORTS; p++) begin
      ing_valid[p] = $urandom_range(3) != 0;
      ing_last[p] = $urandom_range(3) == 0;
      ing_data[128*p +: 128] = {$urandom, $urandom, $urandom, $urandom};
    end
    for (int b = 0; b < BANKS; b++) begin
      qm_free_valid[b] = $urandom_range(7) != 0;
      qm_free_row[8*b +: 8] = next_row[b];
    end

    // Reads of handles already seen, on distinct banks
    read_banks = '0;
    qm_rd_valid = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (pending_bank.size() > 0 && !read_banks[pending_bank[0]]) begin
        qm_rd_valid[lane] = 1'b1;
        qm_rd_bank[4*lane +: 4] = pending_bank[0];
        qm_rd_row[8*lane +: 8] = pending_row[0];
        read_banks[pending_bank[0]] = 1'b1;
        void'(pending_bank.pop_front());
        void'(pending_row.pop_front());
        reads++;
      end
    end
  endtask

  // Ring words: READ of ID, WRITE of BANK_MASK, SNAPSHOT, READ of STALLS, and one for another slice
  logic [47:0] ring_script [5] = '{
    {4'h1, 4'h0, 8'h00, 32'h0},
    {4'h2, 4'h0, 8'h01, 32'h0000_0010},
    {4'h3, 4'h0, 8'h00, 32'h0},
    {4'h1, 4'h0, 8'h12, 32'h0},
    {4'h1, 4'h2, 8'h00, 32'h0}
  };

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 400;
    void'($urandom(seed));
    for (int b = 0; b < BANKS; b++) begin
      next_row[b] = 8'(b * 16);
    end

    // Both resets together, long enough for both synchronizers, then released
    repeat (RESET_RING_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;

    fork
      begin
        for (core_edges = 0; core_edges < cycles; core_edges++) begin
          @(posedge clk);
          core_edge();
        end
      end
      begin
        for (int step = 0; step < 4 * $size(ring_script); step++) begin
          @(negedge ring_clk);
          ring_in_valid = step % 4 == 0;
          ring_in_data = ring_script[step / 4];
          ring_words += ring_in_valid;
        end
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
      end
    join

    // Inputs idle again, and a few more edges
    ing_valid = '0;
    qm_free_valid = '0;
    qm_rd_valid = '0;
    repeat (16) @(posedge clk);

    $display("xcheck: %0d core cycles after reset, %0d cells accepted, %0d handles, %0d reads, %0d cells out, %0d ring words",
        cycles, accepted, handles, reads, cells_out, ring_words);
    if (unknown_count > 0) begin
      $error("xcheck: %0d unknown control output samples after reset", unknown_count);
      $display("XCHECK FAIL");
    end else if (accepted == 0 || cells_out == 0) begin
      $error("xcheck: no traffic went through the block, so the check proves nothing");
      $display("XCHECK FAIL");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
