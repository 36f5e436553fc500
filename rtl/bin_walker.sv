// Bin walker. It takes one triangle at a time from the queue and steps a
// footprint of LANES/2 x 2 bins over its bin range, row by row from the first
// bin, one step per cycle. It holds each edge's extreme values at the anchor bin
// and at the start of the row, and the lanes add a fixed offset per lane. With
// more than four lanes a step whose third column is in range goes out as two
// beats (columns 0 and 1, then 2 and 3), so that no bank gets two bins at once.

module bin_walker #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             in_valid,
  output logic             in_take,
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

  output logic             step_valid,
  input  logic             step_ready,
  output logic [3:0]       step_append,
  output logic [3:0][7:0]  step_bin,
  output logic [3:0]       step_inner,
  output logic [23:0]      step_prim,
  output logic             step_pass_end
);

  localparam int WIDTH = LANES / 2;
  localparam logic [5:0] WIDTH_BINS = 6'(WIDTH);

  // Walker state
  logic                    valid;
  logic                    half;
  logic                    marker;
  logic [23:0]             prim;
  logic [2:0]              top_left;
  logic [4:0]              bin_x_low;
  logic [4:0]              bin_x_high;
  logic [4:0]              bin_y_high;
  logic [2:0][18:0]        column_step;
  logic [2:0][16:0]        row_step;
  logic [4:0]              bin_x;
  logic [4:0]              bin_y;
  logic [2:0][23:0]        anchor_max;
  logic [2:0][33:0]        anchor_min;
  logic [2:0][23:0]        row_max;
  logic [2:0][33:0]        row_min;

  // Step control
  logic row_end;
  logic last_row;
  logic split;
  logic finish;
  logic take;
  logic output_free;
  logic move;
  logic anchor_enable;
  logic row_enable;

  assign row_end  = ({1'b0, bin_x} + WIDTH_BINS) > {1'b0, bin_x_high};
  assign last_row = ({1'b0, bin_y} + 6'd2) > {1'b0, bin_y_high};

  // The second beat is needed only when the footprint's third column lies in
  // the range.
  if (WIDTH > 2) begin : g_split
    assign split = !marker && !half && (({1'b0, bin_x} + 6'd2) <= {1'b0, bin_x_high});

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        half <= 1'b0;
      end else if (move) begin
        half <= valid && split;
      end
    end
  end else begin : g_whole
    assign split = 1'b0;
    assign half  = 1'b0;
  end

  assign finish        = marker || (row_end && last_row && !split);
  assign take          = !valid || finish;
  assign output_free   = !step_valid || step_ready;
  assign move          = !valid || output_free;
  assign in_take       = move && take && in_valid;
  assign anchor_enable = move && (take ? in_valid : !split);
  assign row_enable    = move && (take ? in_valid : (!split && row_end));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else if (move) begin
      valid <= take ? in_valid : 1'b1;
    end
  end

  // Triangle constants
  logic constant_clk;

  clock_gate u_constant_gate (
    .clk         (clk),
    .enable      (in_take),
    .test_enable (scan_en),
    .gated_clk   (constant_clk)
  );

  always_ff @(posedge constant_clk) begin
    marker     <= in_marker;
    prim       <= in_prim;
    top_left   <= in_top_left;
    bin_x_low  <= in_bin_x_low;
    bin_x_high <= in_bin_x_high;
    bin_y_high <= in_bin_y_high;
    row_step   <= in_step_y;
  end

  logic [2:0][18:0] in_a;
  logic [2:0][18:0] in_b;

  for (genvar k = 0; k < 3; k++) begin : g_edge_constant
    assign in_a[k] = 19'($signed(in_step_x[k]));
    assign in_b[k] = 19'($signed(in_step_y[k]));

    always_ff @(posedge constant_clk) begin
      column_step[k] <= 19'(WIDTH) * in_a[k];
    end
  end

  // Anchor and row start
  logic anchor_clk;
  logic row_clk;

  clock_gate u_anchor_gate (
    .clk         (clk),
    .enable      (anchor_enable),
    .test_enable (scan_en),
    .gated_clk   (anchor_clk)
  );

  clock_gate u_row_gate (
    .clk         (clk),
    .enable      (row_enable),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  // A step moves E by whole bins, so the shifts count in units of 1024. They
  // add to E_max, which keeps bits 33:10 only, as they are, and to E_min with
  // ten zero bits below.
  for (genvar k = 0; k < 3; k++) begin : g_edge_step
    logic [23:0] row_shift;
    logic [23:0] column_shift;
    logic [23:0] next_row_max;
    logic [33:0] next_row_min;

    assign row_shift    = {{6{row_step[k][16]}}, row_step[k], 1'b0};
    assign column_shift = {{5{column_step[k][18]}}, column_step[k]};
    assign next_row_max = row_max[k] + row_shift;
    assign next_row_min = row_min[k] + {row_shift, 10'd0};

    always_ff @(posedge anchor_clk) begin
      if (take) begin
        anchor_max[k] <= in_edge_max[k];
        anchor_min[k] <= in_edge_min[k];
      end else if (row_end) begin
        anchor_max[k] <= next_row_max;
        anchor_min[k] <= next_row_min;
      end else begin
        anchor_max[k] <= anchor_max[k] + column_shift;
        anchor_min[k] <= anchor_min[k] + {column_shift, 10'd0};
      end
    end

    always_ff @(posedge row_clk) begin
      if (take) begin
        row_max[k] <= in_edge_max[k];
        row_min[k] <= in_edge_min[k];
      end else begin
        row_max[k] <= next_row_max;
        row_min[k] <= next_row_min;
      end
    end
  end

  always_ff @(posedge anchor_clk) begin
    if (take) begin
      bin_x <= in_bin_x_low;
      bin_y <= in_bin_y_low;
    end else if (row_end) begin
      bin_x <= bin_x_low;
      bin_y <= bin_y + 5'd2;
    end else begin
      bin_x <= bin_x + 5'(WIDTH);
    end
  end

  // Lanes
  // Lane l tests the bin (l mod WIDTH, l div WIDTH) from the anchor, and its
  // offset is that many steps of each edge.
  logic [LANES-1:0] lane_append;
  logic [LANES-1:0] lane_inner;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int COLUMN = lane % WIDTH;
    localparam int ROW = lane / WIDTH;

    logic             in_range;
    logic             in_beat;
    logic [2:0][18:0] offset;

    if (lane == 0) begin : g_anchor
      assign offset = '0;
    end else begin : g_offset
      for (genvar k = 0; k < 3; k++) begin : g_edge
        always_ff @(posedge constant_clk) begin
          offset[k] <= 19'(COLUMN) * in_a[k] + 19'(ROW) * in_b[k];
        end
      end
    end

    assign in_range = (({1'b0, bin_x} + 6'(COLUMN)) <= {1'b0, bin_x_high}) && (({1'b0, bin_y} + 6'(ROW)) <= {1'b0, bin_y_high});

    if (WIDTH > 2) begin : g_beat
      assign in_beat = (COLUMN >= 2) == half;
    end else begin : g_single
      assign in_beat = 1'b1;
    end

    bin_lane u_lane (
      .enable    (valid && !marker && in_range && in_beat),
      .edge_max  (anchor_max),
      .edge_min  (anchor_min),
      .offset    (offset),
      .top_left  (top_left),
      .append    (lane_append[lane]),
      .inner     (lane_inner[lane])
    );
  end

  // Bank mapping
  // Bank b takes the bin whose x parity is b[0] and whose y parity is b[1].
  // Within a beat at most one lane of the footprint matches.
  logic [3:0]      bank_append;
  logic [3:0]      bank_inner;
  logic [3:0][7:0] bank_bin;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic       row;
    logic [2:0] column;
    logic [3:0] half_x;
    logic [3:0] half_y;

    assign row    = bin_y[0] ^ 1'(bank / 2);
    assign column = {1'b0, half, bin_x[0] ^ 1'(bank % 2)};
    assign half_x = 4'((bin_x + 5'(column)) >> 1);
    assign half_y = 4'((bin_y + 5'(row)) >> 1);

    always_comb begin
      bank_append[bank] = 1'b0;
      bank_inner[bank]  = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        if ((lane % WIDTH == int'(column)) && (lane / WIDTH == int'(row))) begin
          bank_append[bank] = lane_append[lane];
          bank_inner[bank]  = lane_inner[lane];
        end
      end
    end

    assign bank_bin[bank] = {half_y, half_x};
  end

  // Step output
  logic output_load;
  logic output_clk;

  assign output_load = valid && output_free && (marker || (|bank_append));

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    step_append   <= bank_append;
    step_bin      <= bank_bin;
    step_inner    <= bank_inner;
    step_prim     <= prim;
    step_pass_end <= marker;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= output_load || (step_valid && !step_ready);
    end
  end

endmodule
