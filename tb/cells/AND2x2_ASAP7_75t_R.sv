// Behavioural AND gate with the kit cell's name and pins, for simulator runs outside sign-off
module AND2x2_ASAP7_75t_R (
  output logic Y,
  input  logic A,
  input  logic B
);

  assign Y = A & B;

endmodule
