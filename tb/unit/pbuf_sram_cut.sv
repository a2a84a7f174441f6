// Bank SRAMs cut out for formal proofs
// read_data is an undriven net, not a variable, so that elaboration leaves it open for the proof to drive freely.
module pbuf_sram (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output wire  [127:0] read_data
);
endmodule

module pbuf_sram_release_1_2 (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output wire  [127:0] read_data
);
endmodule
