// Triangle port. Every beat is captured in flops at the port and tri_ready
// comes from a flop, so tri_ready is computed a cycle ahead on the assumption
// that a beat arrives whenever it is high. Two skid entries take the beats that
// are already on their way when setup stops taking them or tri_ready falls.

module tri_skid (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         tri_valid,
  input  logic [127:0] tri_data,
  output logic         tri_ready,

  input  logic         config_enable,
  input  logic         core_ready,
  input  logic         pass_done,

  input  logic         release_allowed,
  output logic         release_valid,
  output logic         release_marker,
  output logic [125:0] release_data,

  output logic         pass_first,
  output logic         pass_start,
  output logic         busy,
  output logic         event_triangle
);

  // Port capture
  logic         capture_valid;
  logic         capture_marker;
  logic [125:0] capture_data;
  logic         capture_clk;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (tri_ready),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_marker <= tri_data[127];
    capture_data   <= tri_data[125:0];
  end

  // Bit 126 is reserved and never captured.
  logic unused_reserved;
  assign unused_reserved = tri_data[126];

  // Skid entries
  logic         skid_marker [2];
  logic [125:0] skid_data [2];
  logic [1:0]   skid_count;
  logic         skid_write;
  logic         skid_read;
  logic         push;
  logic         pop;

  assign release_valid = (skid_count != 2'd0) || capture_valid;

  always_comb begin
    if (skid_count != 2'd0) begin
      release_marker = skid_marker[skid_read];
      release_data   = skid_data[skid_read];
    end else begin
      release_marker = capture_marker;
      release_data   = capture_data;
    end
  end

  // The capture register empties every cycle, either straight into setup or
  // into a skid entry.
  assign pop  = release_valid && release_allowed && (skid_count != 2'd0);
  assign push = capture_valid && !(release_allowed && (skid_count == 2'd0));

  for (genvar entry = 0; entry < 2; entry++) begin : g_skid
    logic         entry_clk;
    logic         entry_marker;
    logic [125:0] entry_data;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && (skid_write == 1'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_marker <= capture_marker;
      entry_data   <= capture_data;
    end

    assign skid_marker[entry] = entry_marker;
    assign skid_data[entry]   = entry_data;
  end

  // Ready and pass state
  // A marker accepted in this cycle must drop tri_ready at once, so the marker
  // bit and tri_valid reach the ready flop through two gates besides their
  // capture flops.
  logic       marker_accept;
  logic       marker_hold;
  logic       marker_hold_next;
  logic [1:0] skid_count_next;
  logic       ready_next;

  assign marker_accept    = tri_valid && tri_ready && tri_data[127];
  assign marker_hold_next = (marker_hold || marker_accept) && !pass_done;
  assign skid_count_next  = skid_count + 2'(push) - 2'(pop);

  always_comb begin
    ready_next = config_enable && core_ready && !marker_hold_next;
    if (tri_ready) begin
      ready_next = ready_next && (skid_count_next == 2'd0);
    end else begin
      ready_next = ready_next && (skid_count_next <= 2'd1);
    end
  end

  assign pass_first = capture_valid && !busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tri_ready      <= 1'b0;
      capture_valid  <= 1'b0;
      marker_hold    <= 1'b0;
      skid_count     <= 2'd0;
      skid_write     <= 1'b0;
      skid_read      <= 1'b0;
      busy           <= 1'b0;
      pass_start     <= 1'b0;
      event_triangle <= 1'b0;
    end else begin
      tri_ready      <= ready_next;
      capture_valid  <= tri_valid && tri_ready;
      marker_hold    <= marker_hold_next;
      skid_count     <= skid_count_next;
      skid_write     <= skid_write ^ push;
      skid_read      <= skid_read ^ pop;
      busy           <= (busy || capture_valid) && !pass_done;
      pass_start     <= pass_first;
      event_triangle <= capture_valid && !capture_marker;
    end
  end

endmodule
