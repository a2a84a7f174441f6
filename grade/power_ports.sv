// Port activity of the workload's measured window, for the layout's pricing of power
`timescale 1ns/1ps
module power_ports;

  pbuf_tb pbuf_tb ();

  string file;
  int cycles;

  initial begin
    cycles = 0;
    if (!$value$plusargs("vcd=%s", file)) begin
      $fatal(1, "power_ports: no +vcd=FILE");
    end
  end

  always @(posedge pbuf_tb.window_open) begin
    $dumpfile(file);
    $dumpvars(1, pbuf_tb.dut);
  end

  // The layout tool plays at most 2,048 cycles of a test.
  always @(posedge pbuf_tb.dut.clk) begin
    if (pbuf_tb.window_open) begin
      cycles = cycles + 1;
      if (cycles == 2000) begin
        $finish;
      end
    end
  end

endmodule
