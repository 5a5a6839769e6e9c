// Simulation model of the ASAP7 inverter
module INVx2_ASAP7_75t_L (
  input  A,
  output Y
);

  assign Y = !A;

endmodule
