// Simulation model of the kit inverter
module INVx1_ASAP7_75t_R (
  output wire Y,
  input  wire A
);

  assign Y = !A;

endmodule
