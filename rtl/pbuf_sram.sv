// Bank SRAM, one fakeram_256x128 macro
module pbuf_sram (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  // read_data is valid only in the cycle after a read, because the macro gives no defined value otherwise.
  fakeram_256x128 macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
