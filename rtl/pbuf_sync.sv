// Two-flop synchronizer, one chain of kit flip-flops per bit
module pbuf_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  // The kit flops have an inverting output, so the two stages cancel and data_out has the polarity of data_in.
  // The first stage drives nothing but the second, to give it the whole cycle to settle.
  for (genvar i = 0; i < WIDTH; i++) begin : chain
    logic first_stage_n;

    DFFHQNx1_ASAP7_75t_R first_stage (
      .CLK (clk),
      .D   (data_in[i]),
      .QN  (first_stage_n)
    );

    DFFHQNx1_ASAP7_75t_R second_stage (
      .CLK (clk),
      .D   (first_stage_n),
      .QN  (data_out[i])
    );
  end

endmodule
