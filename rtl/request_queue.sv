// In-order queue that takes up to PUSHES entries a cycle, in port order, and gives one a cycle

module request_queue #(
  parameter int WIDTH  = 32,
  parameter int DEPTH  = 8,
  parameter int PUSHES = 1
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [PUSHES-1:0]             push_valid,
  input  logic [PUSHES-1:0][WIDTH-1:0]  push_data,
  input  logic                          pop,
  output logic [$clog2(DEPTH):0]        count,
  output logic [$clog2(DEPTH)-1:0]      head,
  output logic [DEPTH-1:0][WIDTH-1:0]   entries
);

  localparam int POINTER = $clog2(DEPTH);
  localparam int OFFSET  = $clog2(PUSHES + 1);

  logic [POINTER-1:0]             tail;
  logic [PUSHES-1:0][POINTER-1:0] position;
  logic [OFFSET-1:0]              pushed;
  logic [DEPTH-1:0]               entry_write;
  logic [DEPTH-1:0][WIDTH-1:0]    entry_data;

  // Push positions
  always_comb begin
    pushed = '0;
    for (int p = 0; p < PUSHES; p++) begin
      position[p] = tail + POINTER'(pushed);
      pushed = pushed + OFFSET'(push_valid[p]);
    end
  end

  // Entry selection
  always_comb
    for (int k = 0; k < DEPTH; k++) begin
      entry_write[k] = 1'b0;
      entry_data[k] = '0;
      for (int p = 0; p < PUSHES; p++)
        if (push_valid[p] && position[p] == POINTER'(k)) begin
          entry_write[k] = 1'b1;
          entry_data[k] = entry_data[k] | push_data[p];
        end
    end

  // Storage
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic             entry_clock;
    logic [WIDTH-1:0] value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[k]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock)
      value <= entry_data[k];

    assign entries[k] = value;
  end

  // Pointers
  always_ff @(posedge clk)
    if (!rst_n) begin
      tail <= '0;
      head <= '0;
      count <= '0;
    end else begin
      tail <= tail + POINTER'(pushed);
      head <= head + POINTER'(pop);
      count <= count + (POINTER + 1)'(pushed) - (POINTER + 1)'(pop);
    end

endmodule
