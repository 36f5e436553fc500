// Reset synchronizer: asynchronous assertion at the handshake gates, two clock
// edges for the assertion in the logic, and release after two clock edges

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_gate,
  output logic rst_n_sync,
  output logic rst_n_logic
);

  // Synchronizer
  // The second stage has no asynchronous clear, so the assertion leaves it
  // only at a clock edge.
  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    stage2 <= stage1;
  end

  // Logic copy
  // It falls one cycle after the second stage and rises with it, so every
  // register behind the reset sees the assertion at one edge, and the gates,
  // which close within a period of the pin, are closed before that edge.
  logic stage3;
  logic held;

  always_ff @(posedge clk) begin
    stage3 <= stage2;
  end

  assign held = stage2 || stage3;

  // The second stage on its own, for a register of another domain that must
  // see the reset one cycle before the logic does
  assign rst_n_sync = stage2;

  // Gate flop
  // It clears with the pin and closes the handshake gates at once. Its release
  // reaches the gates only with the second stage's, so the gates open at the
  // edge where the logic lets go, whichever edge this flop took the release at.
  logic gate_stage;
  logic released;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      gate_stage <= 1'b0;
    end else begin
      gate_stage <= 1'b1;
    end
  end

  AND2x2_ASAP7_75t_R u_release (
    .A (gate_stage),
    .B (stage2),
    .Y (released)
  );

  // Scan test drives the reset straight from the pin. The select is built from
  // kit cells because a synthesized multiplexer may add the consensus term
  // (pin and second stage), which lets the raw pin reach the logic past the
  // synchronizer even with scan_mode held at 0.
  logic functional;

  INVx1_ASAP7_75t_R u_mode_invert (
    .A (scan_mode),
    .Y (functional)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (scan_mode),
    .A2 (rst_n_in),
    .B1 (functional),
    .B2 (released),
    .Y  (rst_n_gate)
  );

  AO22x1_ASAP7_75t_R u_logic_bypass (
    .A1 (scan_mode),
    .A2 (rst_n_in),
    .B1 (functional),
    .B2 (held),
    .Y  (rst_n_logic)
  );

endmodule
