// Simulation model of the kit flip-flop with inverted output
module DFFHQNx1_ASAP7_75t_R (
  output reg  QN,
  input  wire D,
  input  wire CLK
);

  always @(posedge CLK) begin
    QN <= !D;
  end

endmodule
