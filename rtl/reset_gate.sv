// Handshake output forced low by its domain's reset

module reset_gate (
  input  logic data,
  input  logic reset_n,
  output logic gated
);

  // A kit cell under a fixed name, so the reset's bound can end at its pin
  AND2x2_ASAP7_75t_R u_cell (
    .A (data),
    .B (reset_n),
    .Y (gated)
  );

endmodule
