// Triangle setup in four stages. Stage 1 checks the guard band, finds the bin
// range and forms the edge coefficients, stage 2 forms each product in three
// parts, stage 3 adds the parts, and stage 4 culls and normalizes the winding.
// The pipeline never stalls, because triangles only enter it when the queue
// behind it has room for every triangle in flight.
//
// Widths. Inside the guard band every coordinate difference lies within
// +-65535 sixteenths (17 bits). The lanes see pixel centers of bins 0 to 34
// (the footprint may overhang bin 31 by three bins), so x - xa stays within
// +-52216 and |E| < 2 * 65535 * 52216 < 2^33. Edge values are therefore
// carried in 34 bits, and every sum below is exact modulo 2^34.

module tri_setup (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                in_valid,
  input  logic                in_marker,
  input  logic [125:0]        in_data,

  input  logic                sample_config,
  input  logic                config_cull_back,
  input  logic                config_cull_front,
  input  logic                config_front_ccw,
  input  logic [11:0]         config_width,
  input  logic [11:0]         config_height,

  output logic                out_write,
  output logic                out_drop,
  output logic                out_marker,
  output logic [23:0]         out_prim,
  output logic [2:0][23:0]    out_edge_max,
  output logic [2:0][33:0]    out_edge_min,
  output logic [2:0][16:0]    out_step_x,
  output logic [2:0][16:0]    out_step_y,
  output logic [2:0]          out_top_left,
  output logic [4:0]          out_bin_x_low,
  output logic [4:0]          out_bin_x_high,
  output logic [4:0]          out_bin_y_low,
  output logic [4:0]          out_bin_y_high,

  output logic                event_culled,
  output logic                event_input_error
);

  localparam logic signed [16:0] GUARD_LOW  = -17'sd16384;
  localparam logic signed [16:0] GUARD_HIGH = 17'sd49152;

  // Pass configuration
  // A render target of width 0 has no bins, so its last bin is -1.
  logic              pass_cull_back;
  logic              pass_cull_front;
  logic              pass_front_ccw;
  logic signed [6:0] pass_bin_x_last;
  logic signed [6:0] pass_bin_y_last;

  function automatic logic signed [6:0] last_bin(input logic [11:0] size);
    logic [5:0] whole;
    whole = 6'((size - 12'd1) >> 6);
    if (size == 12'd0) begin
      return -7'sd1;
    end else if (whole > 6'd31) begin
      return 7'sd31;
    end else begin
      return 7'(whole);
    end
  endfunction

  logic config_clk;

  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (sample_config),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    pass_cull_back  <= config_cull_back;
    pass_cull_front <= config_cull_front;
    pass_front_ccw  <= config_front_ccw;
    pass_bin_x_last <= last_bin(config_width);
    pass_bin_y_last <= last_bin(config_height);
  end

  // Stage valids
  logic stage1_valid;
  logic stage2_valid;
  logic stage3_valid;
  logic stage4_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
    end else begin
      stage1_valid <= in_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
    end
  end

  logic stage1_clk;
  logic stage2_clk;
  logic stage3_clk;
  logic stage4_clk;

  clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_valid),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (stage2_valid),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  clock_gate u_stage4_gate (
    .clk         (clk),
    .enable      (stage3_valid),
    .test_enable (scan_en),
    .gated_clk   (stage4_clk)
  );

  // Stage 1: vertices
  logic         stage1_marker;
  logic [23:0]  stage1_prim;
  logic [101:0] stage1_vertices;

  always_ff @(posedge stage1_clk) begin
    stage1_marker   <= in_marker;
    stage1_prim     <= in_data[125:102];
    stage1_vertices <= in_data[101:0];
  end

  logic signed [16:0] x [3];
  logic signed [16:0] y [3];
  logic [2:0]         outside;

  for (genvar k = 0; k < 3; k++) begin : g_vertex
    assign x[k] = stage1_vertices[34 * k +: 17];
    assign y[k] = stage1_vertices[34 * k + 17 +: 17];
    assign outside[k] = (x[k] < GUARD_LOW) || (x[k] >= GUARD_HIGH) || (y[k] < GUARD_LOW) || (y[k] >= GUARD_HIGH);
  end

  // Bin range
  // The top seven bits of a coordinate are its bin, rounded toward minus
  // infinity, so the extremes can be taken on bins alone.
  logic signed [6:0] bin_x [3];
  logic signed [6:0] bin_y [3];
  logic signed [6:0] bin_x_min;
  logic signed [6:0] bin_x_max;
  logic signed [6:0] bin_y_min;
  logic signed [6:0] bin_y_max;
  logic signed [6:0] bin_x_low;
  logic signed [6:0] bin_x_high;
  logic signed [6:0] bin_y_low;
  logic signed [6:0] bin_y_high;

  for (genvar k = 0; k < 3; k++) begin : g_vertex_bin
    assign bin_x[k] = x[k][16:10];
    assign bin_y[k] = y[k][16:10];
  end

  function automatic logic signed [6:0] minimum3(input logic signed [6:0] first, input logic signed [6:0] second, input logic signed [6:0] third);
    logic signed [6:0] smaller;
    smaller = (second < first) ? second : first;
    return (third < smaller) ? third : smaller;
  endfunction

  function automatic logic signed [6:0] maximum3(input logic signed [6:0] first, input logic signed [6:0] second, input logic signed [6:0] third);
    logic signed [6:0] larger;
    larger = (second > first) ? second : first;
    return (third > larger) ? third : larger;
  endfunction

  assign bin_x_min = minimum3(bin_x[0], bin_x[1], bin_x[2]);
  assign bin_x_max = maximum3(bin_x[0], bin_x[1], bin_x[2]);
  assign bin_y_min = minimum3(bin_y[0], bin_y[1], bin_y[2]);
  assign bin_y_max = maximum3(bin_y[0], bin_y[1], bin_y[2]);

  assign bin_x_low  = bin_x_min[6] ? 7'sd0 : bin_x_min;
  assign bin_y_low  = bin_y_min[6] ? 7'sd0 : bin_y_min;
  assign bin_x_high = (bin_x_max > pass_bin_x_last) ? pass_bin_x_last : bin_x_max;
  assign bin_y_high = (bin_y_max > pass_bin_y_last) ? pass_bin_y_last : bin_y_max;

  // Edge coefficients
  // Edge k runs from vertex k to vertex k + 1. The distances run from the
  // vertex to the first pixel center of the first bin, (1024 bin_x_low + 8,
  // 1024 bin_y_low + 8), so E there is a dx + b dy. The bin only enters the
  // upper bits, and a triangle whose first bin lies past bin 31 is off target.
  logic signed [16:0] coefficient_a [3];
  logic signed [16:0] coefficient_b [3];
  logic signed [16:0] distance_x [3];
  logic signed [16:0] distance_y [3];

  for (genvar k = 0; k < 3; k++) begin : g_edge_coefficients
    assign coefficient_a[k] = y[k] - y[(k + 1) % 3];
    assign coefficient_b[k] = x[(k + 1) % 3] - x[k];
    assign distance_x[k] = 17'sd8 - x[k] + {2'd0, bin_x_low[4:0], 10'd0};
    assign distance_y[k] = 17'sd8 - y[k] + {2'd0, bin_y_low[4:0], 10'd0};
  end

  // Stage 2: coefficients
  logic               stage2_marker;
  logic               stage2_error;
  logic [23:0]        stage2_prim;
  logic signed [16:0] stage2_a [3];
  logic signed [16:0] stage2_b [3];
  logic signed [16:0] stage2_distance_x [3];
  logic signed [16:0] stage2_distance_y [3];
  logic signed [6:0]  stage2_bin_x_low;
  logic signed [6:0]  stage2_bin_x_high;
  logic signed [6:0]  stage2_bin_y_low;
  logic signed [6:0]  stage2_bin_y_high;

  always_ff @(posedge stage2_clk) begin
    stage2_marker     <= stage1_marker;
    stage2_error      <= |outside;
    stage2_prim       <= stage1_prim;
    stage2_a          <= coefficient_a;
    stage2_b          <= coefficient_b;
    stage2_distance_x <= distance_x;
    stage2_distance_y <= distance_y;
    stage2_bin_x_low  <= bin_x_low;
    stage2_bin_x_high <= bin_x_high;
    stage2_bin_y_low  <= bin_y_low;
    stage2_bin_y_high <= bin_y_high;
  end

  logic off_target;

  assign off_target = (stage2_bin_x_low > stage2_bin_x_high) || (stage2_bin_y_low > stage2_bin_y_high);

  // Partial products
  // Each 17-bit product is split on its second operand into two unsigned
  // six-bit parts and a signed five-bit top part, and stage 3 adds the parts.
  // Twice the area is (x1 - x0)(y2 - y0) - (x2 - x0)(y1 - y0) = b0 a2 - a0 b2.
  logic signed [22:0] area_left [3];
  logic signed [22:0] area_right [3];
  logic signed [22:0] product_x [3][3];
  logic signed [22:0] product_y [3][3];
  logic [17:0]        positive_sum [3];
  logic signed [17:0] negative_sum [3];

  function automatic logic signed [22:0] partial(input logic signed [16:0] left, input logic signed [16:0] right, input int part);
    if (part == 0) begin
      return left * $signed({1'b0, right[5:0]});
    end else if (part == 1) begin
      return left * $signed({1'b0, right[11:6]});
    end else begin
      return left * $signed(right[16:12]);
    end
  endfunction

  for (genvar part = 0; part < 3; part++) begin : g_part
    assign area_left[part]  = partial(stage2_b[0], stage2_a[2], part);
    assign area_right[part] = partial(stage2_a[0], stage2_b[2], part);

    for (genvar k = 0; k < 3; k++) begin : g_edge
      assign product_x[k][part] = partial(stage2_a[k], stage2_distance_x[k], part);
      assign product_y[k][part] = partial(stage2_b[k], stage2_distance_y[k], part);
    end
  end

  for (genvar k = 0; k < 3; k++) begin : g_sign_sums
    assign positive_sum[k] = 18'(stage2_a[k][16] ? 17'd0 : stage2_a[k]) + 18'(stage2_b[k][16] ? 17'd0 : stage2_b[k]);
    assign negative_sum[k] = 18'(stage2_a[k][16] ? stage2_a[k] : 17'sd0) + 18'(stage2_b[k][16] ? stage2_b[k] : 17'sd0);
  end

  // Stage 3: partial products
  logic               stage3_marker;
  logic               stage3_error;
  logic               stage3_off_target;
  logic [23:0]        stage3_prim;
  logic signed [16:0] stage3_a [3];
  logic signed [16:0] stage3_b [3];
  logic signed [22:0] stage3_area_left [3];
  logic signed [22:0] stage3_area_right [3];
  logic signed [22:0] stage3_product_x [3][3];
  logic signed [22:0] stage3_product_y [3][3];
  logic [17:0]        stage3_positive_sum [3];
  logic signed [17:0] stage3_negative_sum [3];
  logic [4:0]         stage3_bin_x_low;
  logic [4:0]         stage3_bin_x_high;
  logic [4:0]         stage3_bin_y_low;
  logic [4:0]         stage3_bin_y_high;

  always_ff @(posedge stage3_clk) begin
    stage3_marker       <= stage2_marker;
    stage3_error        <= stage2_error;
    stage3_off_target   <= off_target;
    stage3_prim         <= stage2_prim;
    stage3_a            <= stage2_a;
    stage3_b            <= stage2_b;
    stage3_area_left    <= area_left;
    stage3_area_right   <= area_right;
    stage3_product_x    <= product_x;
    stage3_product_y    <= product_y;
    stage3_positive_sum <= positive_sum;
    stage3_negative_sum <= negative_sum;
    stage3_bin_x_low    <= stage2_bin_x_low[4:0];
    stage3_bin_x_high   <= stage2_bin_x_high[4:0];
    stage3_bin_y_low    <= stage2_bin_y_low[4:0];
    stage3_bin_y_high   <= stage2_bin_y_high[4:0];
  end

  // Sums
  // The corner terms move E from a bin's first pixel center to its most and
  // least positive centers, 63 pixels (1008 sixteenths) away on each axis.
  function automatic logic signed [33:0] whole(input logic signed [22:0] low, input logic signed [22:0] middle, input logic signed [22:0] high);
    return (34'(high) <<< 12) + (34'(middle) <<< 6) + 34'(low);
  endfunction

  logic signed [33:0] area;
  logic signed [33:0] edge_first [3];
  logic signed [27:0] corner_positive [3];
  logic signed [27:0] corner_negative [3];

  assign area = whole(stage3_area_left[0], stage3_area_left[1], stage3_area_left[2]) - whole(stage3_area_right[0], stage3_area_right[1], stage3_area_right[2]);

  for (genvar k = 0; k < 3; k++) begin : g_sums
    assign edge_first[k] = whole(stage3_product_x[k][0], stage3_product_x[k][1], stage3_product_x[k][2]) + whole(stage3_product_y[k][0], stage3_product_y[k][1], stage3_product_y[k][2]);
    assign corner_positive[k] = $signed(28'(stage3_positive_sum[k]) * 28'd1008);
    assign corner_negative[k] = 28'(stage3_negative_sum[k]) * 28'sd1008;
  end

  // Stage 4: cull and normalize
  logic               stage4_marker;
  logic               stage4_error;
  logic               stage4_off_target;
  logic [23:0]        stage4_prim;
  logic signed [16:0] stage4_a [3];
  logic signed [16:0] stage4_b [3];
  logic signed [33:0] stage4_area;
  logic signed [33:0] stage4_edge_first [3];
  logic signed [27:0] stage4_corner_positive [3];
  logic signed [27:0] stage4_corner_negative [3];
  logic [4:0]         stage4_bin_x_low;
  logic [4:0]         stage4_bin_x_high;
  logic [4:0]         stage4_bin_y_low;
  logic [4:0]         stage4_bin_y_high;

  always_ff @(posedge stage4_clk) begin
    stage4_marker          <= stage3_marker;
    stage4_error           <= stage3_error;
    stage4_off_target      <= stage3_off_target;
    stage4_prim            <= stage3_prim;
    stage4_a               <= stage3_a;
    stage4_b               <= stage3_b;
    stage4_area            <= area;
    stage4_edge_first      <= edge_first;
    stage4_corner_positive <= corner_positive;
    stage4_corner_negative <= corner_negative;
    stage4_bin_x_low       <= stage3_bin_x_low;
    stage4_bin_x_high      <= stage3_bin_x_high;
    stage4_bin_y_low       <= stage3_bin_y_low;
    stage4_bin_y_high      <= stage3_bin_y_high;
  end

  logic zero_area;
  logic negative_area;
  logic front_facing;
  logic culled;
  logic keep;

  assign zero_area     = (stage4_area == 34'sd0);
  assign negative_area = stage4_area[33];
  assign front_facing  = (negative_area != pass_front_ccw);
  assign culled        = zero_area || (pass_cull_back && !front_facing) || (pass_cull_front && front_facing)
                         || stage4_off_target;
  assign keep          = stage4_marker || (!stage4_error && !culled);

  // Normalizing swaps vertices 1 and 2. The new edges are the old ones
  // reversed, and a reversed edge has exactly the negated coefficients and
  // values. The lane tests treat all three edges alike, so we negate in place
  // and leave the edge order alone. The negation is folded into the adders as
  // -(s + c) = ~s + ~c + 2.
  logic [33:0] flip;

  assign flip = {34{negative_area}};

  for (genvar k = 0; k < 3; k++) begin : g_normalize
    logic signed [27:0] corner_for_max;
    logic signed [27:0] corner_for_min;
    logic [33:0]        most;
    logic               a_positive;
    logic               a_zero;
    logic               b_positive;

    assign corner_for_max = negative_area ? stage4_corner_negative[k] : stage4_corner_positive[k];
    assign corner_for_min = negative_area ? stage4_corner_positive[k] : stage4_corner_negative[k];

    // Only bits 33:10 of E_max go on, because the lanes add whole bins
    // (multiples of 1024) to it and test nothing but its sign.
    assign most            = (stage4_edge_first[k] ^ flip) + (34'(corner_for_max) ^ flip) + {32'd0, negative_area, 1'b0};
    assign out_edge_max[k] = 24'(most >> 10);
    assign out_edge_min[k] = (stage4_edge_first[k] ^ flip) + (34'(corner_for_min) ^ flip) + {32'd0, negative_area, 1'b0};
    assign out_step_x[k]   = negative_area ? -stage4_a[k] : stage4_a[k];
    assign out_step_y[k]   = negative_area ? -stage4_b[k] : stage4_b[k];

    // Top-left edge: E rises with x, or the edge is horizontal and E rises
    // with y.
    assign a_zero     = (stage4_a[k] == 17'sd0);
    assign a_positive = !a_zero && (stage4_a[k][16] == negative_area);
    assign b_positive = (stage4_b[k] != 17'sd0) && (stage4_b[k][16] == negative_area);
    assign out_top_left[k] = a_positive || (a_zero && b_positive);
  end

  assign out_write      = stage4_valid && keep;
  assign out_drop       = stage4_valid && !keep;
  assign out_marker     = stage4_marker;
  assign out_prim       = stage4_prim;
  assign out_bin_x_low  = stage4_bin_x_low;
  assign out_bin_x_high = stage4_bin_x_high;
  assign out_bin_y_low  = stage4_bin_y_low;
  assign out_bin_y_high = stage4_bin_y_high;

  // Events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_culled      <= 1'b0;
      event_input_error <= 1'b0;
    end else begin
      event_culled      <= stage4_valid && !stage4_marker && !stage4_error && culled;
      event_input_error <= stage4_valid && !stage4_marker && stage4_error;
    end
  end

endmodule
