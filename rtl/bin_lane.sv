// Drop and inner tests of one bin of the footprint

module bin_lane (
  input  logic             enable,
  input  logic [2:0][23:0] edge_max,
  input  logic [2:0][33:0] edge_min,
  input  logic [2:0][18:0] offset,
  input  logic [2:0]       top_left,
  output logic             append,
  output logic             inner
);

  // The offset moves the walker's anchor bin to this lane's bin and is a
  // whole number of bins, so its low ten bits are zero. E_max arrives as
  // bits 33:10, because bits below the offset cannot change its sign.
  logic [2:0] outside;
  logic [2:0] covered;

  for (genvar k = 0; k < 3; k++) begin : g_edge
    logic signed [23:0] bin_offset;
    logic signed [23:0] most;
    logic signed [33:0] least;

    assign bin_offset = 24'($signed(offset[k]));
    assign most       = $signed(edge_max[k]) + bin_offset;
    assign least      = $signed(edge_min[k]) + $signed({bin_offset, 10'd0});

    assign outside[k] = (most < 24'sd0);
    assign covered[k] = !least[33] && ((least != 34'sd0) || top_left[k]);
  end

  assign append = enable && !(|outside);
  assign inner  = append && (&covered);

endmodule
