// Behavioural inverter with the kit cell's name and pins, for simulator runs outside sign-off
module INVx1_ASAP7_75t_R (
  output logic Y,
  input  logic A
);

  assign Y = !A;

endmodule
