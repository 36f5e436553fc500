// Reset synchronizer: asynchronous assertion at the handshake gates, one clock
// edge for the assertion in the logic, and release after two clock edges

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_gate,
  output logic rst_n_logic
);

  // Gate chain
  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Logic chain
  // The second flop has no asynchronous clear, so the assertion leaves it only
  // at a clock edge and every register behind it sees the reset at the same
  // edge. A chain of its own keeps each first stage feeding one flop alone.
  logic logic_stage1;
  logic logic_stage2;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      logic_stage1 <= 1'b0;
    end else begin
      logic_stage1 <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    logic_stage2 <= logic_stage1;
  end

  // The gates open only once both chains have let go, so no handshake is
  // offered while the logic behind it still loads its reset values.
  logic released;

  AND2x2_ASAP7_75t_R u_release (
    .A (stage2),
    .B (logic_stage2),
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
    .B2 (logic_stage2),
    .Y  (rst_n_logic)
  );

endmodule
