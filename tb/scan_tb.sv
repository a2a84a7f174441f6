`timescale 1ns/1ps

// Scan shift through every chain of the stitched netlist
module scan_tb;

  localparam int CHAINS = 16;
  localparam int RING_CHAIN = 15;
  localparam real SHIFT_HALF_NS = 5.0;
  localparam int PATTERN_BITS = 256;
  localparam int MARGIN = 16;

  logic          clk;
  logic          ring_clk;
  logic [15:0]   scan_in;
  wire  [15:0]   scan_out;
  wire  [3:0]    ing_ready;
  wire  [3:0]    egr_valid;
  wire  [511:0]  egr_data;
  wire  [15:0]   qm_free_ready;
  wire  [3:0]    qm_hdl_valid;
  wire  [3:0]    qm_hdl_last;
  wire  [15:0]   qm_hdl_bank;
  wire  [31:0]   qm_hdl_row;
  wire  [47:0]   qm_hdl_pkt;
  wire  [39:0]   qm_hdl_cell;
  wire  [23:0]   qm_hdl_oport;
  wire           ring_out_valid;
  wire  [47:0]   ring_out_data;

  // Shift mode, with every functional input held low and both resets released
  pbuf dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .ing_valid      (4'b0),
    .ing_last       (4'b0),
    .ing_ready      (ing_ready),
    .ing_data       (512'b0),
    .egr_valid      (egr_valid),
    .egr_data       (egr_data),
    .qm_free_valid  (16'b0),
    .qm_free_ready  (qm_free_ready),
    .qm_free_row    (128'b0),
    .qm_rd_valid    (4'b0),
    .qm_rd_bank     (16'b0),
    .qm_rd_row      (32'b0),
    .qm_hdl_valid   (qm_hdl_valid),
    .qm_hdl_last    (qm_hdl_last),
    .qm_hdl_bank    (qm_hdl_bank),
    .qm_hdl_row     (qm_hdl_row),
    .qm_hdl_pkt     (qm_hdl_pkt),
    .qm_hdl_cell    (qm_hdl_cell),
    .qm_hdl_oport   (qm_hdl_oport),
    .ring_in_valid  (1'b0),
    .ring_in_data   (48'b0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // Both clocks at 100 MHz. The ring clock is offset by a quarter period, since nothing ties the two.
  initial begin
    clk = 1'b0;
    forever #(SHIFT_HALF_NS) clk = !clk;
  end

  initial begin
    ring_clk = 1'b0;
    #(SHIFT_HALF_NS / 2);
    forever #(SHIFT_HALF_NS) ring_clk = !ring_clk;
  end

  // Chain lengths and inversion, as counted in the netlist
  int expected_length [CHAINS];
  int expected_inverting [CHAINS];
  int measured_length [CHAINS];
  bit passed [CHAINS];
  int failures;

  // A bit driven after falling edge k is taken at rising edge k+1 and leaves a chain of n flops after rising edge
  // k+n, where it is sampled at falling edge k+n.
  task automatic shift_edge(int chain);
    if (chain == RING_CHAIN) begin
      @(negedge ring_clk);
    end else begin
      @(negedge clk);
    end
  endtask

  task automatic run_chain(int chain);
    int length;
    logic settled;
    logic pattern [PATTERN_BITS];
    int mismatches;

    length = expected_length[chain];

    // Flush with zeros, so every flop is known
    scan_in[chain] = 1'b0;
    repeat (length + MARGIN) shift_edge(chain);
    settled = scan_out[chain];
    if ($isunknown(settled)) begin
      $display("scan: chain %0d is still unknown after %0d shifts of zeros", chain, length + MARGIN);
      failures++;
      return;
    end
    if (settled !== 1'(expected_inverting[chain])) begin
      $display("scan: chain %0d settles at %b after zeros, but the netlist inverts it %s times", chain, settled,
          expected_inverting[chain] ? "an odd number of" : "an even number of");
      failures++;
      return;
    end

    // One marker bit, counted to the output
    scan_in[chain] = 1'b1;
    shift_edge(chain);
    scan_in[chain] = 1'b0;
    measured_length[chain] = 0;
    for (int shift = 1; shift <= 2 * length + MARGIN; shift++) begin
      if (scan_out[chain] !== settled) begin
        measured_length[chain] = shift;
        break;
      end
      shift_edge(chain);
    end
    if (measured_length[chain] != length) begin
      $display("scan: chain %0d has %0d flops in the netlist, but its marker came out after %0d shifts", chain, length,
          measured_length[chain]);
      failures++;
      return;
    end

    // Random pattern, each bit checked after exactly the chain's length
    repeat (length + MARGIN) shift_edge(chain);
    for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++) begin
      pattern[bit_index] = 1'($urandom);
    end
    mismatches = 0;
    for (int shift = 0; shift < PATTERN_BITS + length; shift++) begin
      scan_in[chain] = shift < PATTERN_BITS ? pattern[shift] : 1'b0;
      shift_edge(chain);
      if (shift + 1 >= length && shift + 1 - length < PATTERN_BITS) begin
        if (scan_out[chain] !== (pattern[shift + 1 - length] ^ settled)) begin
          mismatches++;
        end
      end
    end
    if (mismatches > 0) begin
      $display("scan: chain %0d gave %0d of %0d pattern bits wrong", chain, mismatches, PATTERN_BITS);
      failures++;
      return;
    end
    passed[chain] = 1'b1;
  endtask

  initial begin
    scan_in = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), expected_length[chain])
          || !$value$plusargs($sformatf("chain_inverting_%0d=%%d", chain), expected_inverting[chain])
          || expected_length[chain] < 1) begin
        $fatal(1, "scan: no length from the netlist for chain %0d", chain);
      end
    end

    // Chains shift side by side, each on its own clock.
    for (int chain = 0; chain < CHAINS; chain++) begin
      fork
        automatic int index = chain;
        run_chain(index);
      join_none
    end
    wait fork;

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %2d on %s %5d flops, marker after %5d shifts, %0d-bit pattern %s", chain,
          chain == RING_CHAIN ? "ring_clk" : "clk     ", expected_length[chain], measured_length[chain], PATTERN_BITS,
          passed[chain] ? "passed" : "failed");
    end
    if (failures > 0) begin
      $error("scan: %0d chains failed", failures);
      $display("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
