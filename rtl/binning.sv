// Front end of the tiler: triangle port, setup, queue and bin walker

module binning #(
  parameter int LANES = 4
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            tri_valid,
  input  logic [127:0]    tri_data,
  output logic            tri_ready,

  input  logic            config_enable,
  input  logic            config_cull_back,
  input  logic            config_cull_front,
  input  logic            config_front_ccw,
  input  logic [11:0]     config_width,
  input  logic [11:0]     config_height,

  output logic            step_valid,
  input  logic            step_ready,
  output logic [3:0]      step_append,
  output logic [3:0][7:0] step_bin,
  output logic [3:0]      step_inner,
  output logic [23:0]     step_prim,
  output logic            step_pass_end,
  output logic            pass_start,
  input  logic            core_ready,
  input  logic            pass_done,

  output logic            event_triangle,
  output logic            event_culled,
  output logic            event_input_error,
  output logic            busy
);

  // Port to setup
  logic         release_valid;
  logic         release_allowed;
  logic         release_marker;
  logic [125:0] release_data;
  logic         pass_first;

  tri_skid u_skid (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .tri_valid       (tri_valid),
    .tri_data        (tri_data),
    .tri_ready       (tri_ready),
    .config_enable   (config_enable),
    .core_ready      (core_ready),
    .pass_done       (pass_done),
    .release_allowed (release_allowed),
    .release_valid   (release_valid),
    .release_marker  (release_marker),
    .release_data    (release_data),
    .pass_first      (pass_first),
    .pass_start      (pass_start),
    .busy            (busy),
    .event_triangle  (event_triangle)
  );

  // Setup to queue
  logic             setup_write;
  logic             setup_drop;
  logic             setup_marker;
  logic [23:0]      setup_prim;
  logic [2:0][23:0] setup_edge_max;
  logic [2:0][33:0] setup_edge_min;
  logic [2:0][16:0] setup_step_x;
  logic [2:0][16:0] setup_step_y;
  logic [2:0]       setup_top_left;
  logic [4:0]       setup_bin_x_low;
  logic [4:0]       setup_bin_x_high;
  logic [4:0]       setup_bin_y_low;
  logic [4:0]       setup_bin_y_high;

  tri_setup u_setup (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .in_valid          (release_valid && release_allowed),
    .in_marker         (release_marker),
    .in_data           (release_data),
    .sample_config     (pass_first),
    .config_cull_back  (config_cull_back),
    .config_cull_front (config_cull_front),
    .config_front_ccw  (config_front_ccw),
    .config_width      (config_width),
    .config_height     (config_height),
    .out_write         (setup_write),
    .out_drop          (setup_drop),
    .out_marker        (setup_marker),
    .out_prim          (setup_prim),
    .out_edge_max      (setup_edge_max),
    .out_edge_min      (setup_edge_min),
    .out_step_x        (setup_step_x),
    .out_step_y        (setup_step_y),
    .out_top_left      (setup_top_left),
    .out_bin_x_low     (setup_bin_x_low),
    .out_bin_x_high    (setup_bin_x_high),
    .out_bin_y_low     (setup_bin_y_low),
    .out_bin_y_high    (setup_bin_y_high),
    .event_culled      (event_culled),
    .event_input_error (event_input_error)
  );

  // Queue to walker
  logic             queue_valid;
  logic             queue_take;
  logic             queue_marker;
  logic [23:0]      queue_prim;
  logic [2:0][23:0] queue_edge_max;
  logic [2:0][33:0] queue_edge_min;
  logic [2:0][16:0] queue_step_x;
  logic [2:0][16:0] queue_step_y;
  logic [2:0]       queue_top_left;
  logic [4:0]       queue_bin_x_low;
  logic [4:0]       queue_bin_x_high;
  logic [4:0]       queue_bin_y_low;
  logic [4:0]       queue_bin_y_high;

  tri_queue u_queue (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .release_taken   (release_valid && release_allowed),
    .release_allowed (release_allowed),
    .in_write        (setup_write),
    .in_drop         (setup_drop),
    .in_marker       (setup_marker),
    .in_prim         (setup_prim),
    .in_edge_max     (setup_edge_max),
    .in_edge_min     (setup_edge_min),
    .in_step_x       (setup_step_x),
    .in_step_y       (setup_step_y),
    .in_top_left     (setup_top_left),
    .in_bin_x_low    (setup_bin_x_low),
    .in_bin_x_high   (setup_bin_x_high),
    .in_bin_y_low    (setup_bin_y_low),
    .in_bin_y_high   (setup_bin_y_high),
    .out_take        (queue_take),
    .out_valid       (queue_valid),
    .out_marker      (queue_marker),
    .out_prim        (queue_prim),
    .out_edge_max    (queue_edge_max),
    .out_edge_min    (queue_edge_min),
    .out_step_x      (queue_step_x),
    .out_step_y      (queue_step_y),
    .out_top_left    (queue_top_left),
    .out_bin_x_low   (queue_bin_x_low),
    .out_bin_x_high  (queue_bin_x_high),
    .out_bin_y_low   (queue_bin_y_low),
    .out_bin_y_high  (queue_bin_y_high)
  );

  bin_walker #(
    .LANES (LANES)
  ) u_walker (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .in_valid      (queue_valid),
    .in_take       (queue_take),
    .in_marker     (queue_marker),
    .in_prim       (queue_prim),
    .in_edge_max   (queue_edge_max),
    .in_edge_min   (queue_edge_min),
    .in_step_x     (queue_step_x),
    .in_step_y     (queue_step_y),
    .in_top_left   (queue_top_left),
    .in_bin_x_low  (queue_bin_x_low),
    .in_bin_x_high (queue_bin_x_high),
    .in_bin_y_low  (queue_bin_y_low),
    .in_bin_y_high (queue_bin_y_high),
    .step_valid    (step_valid),
    .step_ready    (step_ready),
    .step_append   (step_append),
    .step_bin      (step_bin),
    .step_inner    (step_inner),
    .step_prim     (step_prim),
    .step_pass_end (step_pass_end)
  );

endmodule
