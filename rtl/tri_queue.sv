// Queue of set-up triangles between setup and the walker. The occupancy
// counts every triangle released into setup and not yet taken by the walker or
// dropped, so a triangle may enter setup only while the queue has room for all
// of them, and setup never has to stall. Eight entries cover the six-cycle
// round trip of a credit at one triangle per cycle.

module tri_queue (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             release_taken,
  output logic             release_allowed,

  input  logic             in_write,
  input  logic             in_drop,
  input  logic             in_marker,
  input  logic [23:0]      in_prim,
  input  logic [2:0][23:0] in_edge_max,
  input  logic [2:0][33:0] in_edge_min,
  input  logic [2:0][16:0] in_step_x,
  input  logic [2:0][16:0] in_step_y,
  input  logic [2:0]       in_top_left,
  input  logic [4:0]       in_bin_x_low,
  input  logic [4:0]       in_bin_x_high,
  input  logic [4:0]       in_bin_y_low,
  input  logic [4:0]       in_bin_y_high,

  input  logic             out_take,
  output logic             out_valid,
  output logic             out_marker,
  output logic [23:0]      out_prim,
  output logic [2:0][23:0] out_edge_max,
  output logic [2:0][33:0] out_edge_min,
  output logic [2:0][16:0] out_step_x,
  output logic [2:0][16:0] out_step_y,
  output logic [2:0]       out_top_left,
  output logic [4:0]       out_bin_x_low,
  output logic [4:0]       out_bin_x_high,
  output logic [4:0]       out_bin_y_low,
  output logic [4:0]       out_bin_y_high
);

  localparam int DEPTH = 8;

  // E_max comes as bits 33:10 only, since its low bits never change a lane's
  // drop test.
  localparam int WIDTH = 1 + 24 + 3 * 24 + 3 * 34 + 6 * 17 + 3 + 4 * 5;
  localparam int INDEX = $clog2(DEPTH);

  // Credits
  logic [INDEX:0] occupancy;

  assign release_allowed = (occupancy < (INDEX + 1)'(DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= '0;
    end else begin
      occupancy <= occupancy + (INDEX + 1)'(release_taken) - (INDEX + 1)'(out_take) - (INDEX + 1)'(in_drop);
    end
  end

  // Storage
  logic [WIDTH-1:0] write_entry;
  logic [WIDTH-1:0] read_entry;
  logic [WIDTH-1:0] entries [DEPTH];
  logic [INDEX-1:0] write_pointer;
  logic [INDEX-1:0] read_pointer;
  logic [INDEX:0]   count;

  assign write_entry = {in_marker, in_prim, in_edge_max, in_edge_min, in_step_x, in_step_y, in_top_left, in_bin_x_low, in_bin_x_high, in_bin_y_low, in_bin_y_high};

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_data;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (in_write && (write_pointer == INDEX'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= write_entry;
    end

    assign entries[entry] = entry_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      write_pointer <= write_pointer + INDEX'(in_write);
      read_pointer  <= read_pointer + INDEX'(out_take);
      count         <= count + (INDEX + 1)'(in_write) - (INDEX + 1)'(out_take);
    end
  end

  assign read_entry = entries[read_pointer];
  assign out_valid  = (count != '0);

  assign {out_marker, out_prim, out_edge_max, out_edge_min, out_step_x, out_step_y, out_top_left, out_bin_x_low, out_bin_x_high, out_bin_y_low, out_bin_y_high} = read_entry;

endmodule
