// Mures-TLR conservative binning tiler, top level

module tiler #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         axil_clk,
  input  logic         rst_n,
  input  logic         axil_rst_n,

  // Triangle input
  input  logic         tri_valid,
  output logic         tri_ready,
  input  logic [127:0] tri_data,

  // L2 write master
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [31:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  output logic [127:0] m_axi_wdata,
  output logic [15:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  input  logic [1:0]   m_axi_bresp,

  // Register slave
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [11:0]  s_axil_araddr,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         irq,

  // Test
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Resets
  // The gate copies fall with the pin and close the handshakes at once, and
  // the logic copies reach every register at one edge.
  logic core_gate_reset_n;
  logic core_sync_reset_n;
  logic core_reset_n;
  logic axil_gate_reset_n;
  logic axil_reset_n;

  reset_sync u_core_reset (
    .clk         (clk),
    .rst_n_in    (rst_n),
    .scan_mode   (scan_mode),
    .rst_n_gate  (core_gate_reset_n),
    .rst_n_sync  (core_sync_reset_n),
    .rst_n_logic (core_reset_n)
  );

  reset_sync u_axil_reset (
    .clk         (axil_clk),
    .rst_n_in    (axil_rst_n),
    .scan_mode   (scan_mode),
    .rst_n_gate  (axil_gate_reset_n),
    .rst_n_sync  (),
    .rst_n_logic (axil_reset_n)
  );

  // Handshake flops ahead of the reset gating
  logic tri_ready_ungated;
  logic m_axi_awvalid_ungated;
  logic m_axi_wvalid_ungated;
  logic m_axi_bready_ungated;
  logic s_axil_awready_ungated;
  logic s_axil_wready_ungated;
  logic s_axil_bvalid_ungated;
  logic s_axil_arready_ungated;
  logic s_axil_rvalid_ungated;

  // Front end to back end
  logic             step_valid;
  logic             step_ready;
  logic [3:0]       step_append;
  logic [3:0][7:0]  step_bin;
  logic [3:0]       step_inner;
  logic [23:0]      step_prim;
  logic             step_pass_end;
  logic             pass_start;
  logic             core_ready;
  logic             pass_done;
  logic             init_busy;
  logic             busy;

  // Events
  logic             event_triangle;
  logic             event_culled;
  logic             event_input_error;
  logic [2:0]       event_entries;
  logic [2:0]       event_dropped;
  logic             event_bus_error;

  // Configuration
  logic             config_enable;
  logic             config_cull_back;
  logic             config_cull_front;
  logic             config_front_ccw;
  logic [11:0]      config_width;
  logic [11:0]      config_height;
  logic [31:5]      config_list_base;
  logic [19:0]      config_pool_blocks;

  binning #(
    .LANES (LANES)
  ) u_binning (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .tri_valid         (tri_valid),
    .tri_data          (tri_data),
    .tri_ready         (tri_ready_ungated),
    .config_enable     (config_enable),
    .config_cull_back  (config_cull_back),
    .config_cull_front (config_cull_front),
    .config_front_ccw  (config_front_ccw),
    .config_width      (config_width),
    .config_height     (config_height),
    .step_valid        (step_valid),
    .step_ready        (step_ready),
    .step_append       (step_append),
    .step_bin          (step_bin),
    .step_inner        (step_inner),
    .step_prim         (step_prim),
    .step_pass_end     (step_pass_end),
    .pass_start        (pass_start),
    .core_ready        (core_ready),
    .pass_done         (pass_done),
    .event_triangle    (event_triangle),
    .event_culled      (event_culled),
    .event_input_error (event_input_error),
    .busy              (busy)
  );

  list_builder u_list_builder (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .step_valid         (step_valid),
    .step_ready         (step_ready),
    .step_append        (step_append),
    .step_bin           (step_bin),
    .step_inner         (step_inner),
    .step_prim          (step_prim),
    .step_pass_end      (step_pass_end),
    .pass_start         (pass_start),
    .core_ready         (core_ready),
    .pass_done          (pass_done),
    .init_busy          (init_busy),
    .config_list_base   (config_list_base),
    .config_pool_blocks (config_pool_blocks),
    .m_axi_awvalid      (m_axi_awvalid_ungated),
    .m_axi_awready      (m_axi_awready),
    .m_axi_awaddr       (m_axi_awaddr),
    .m_axi_awlen        (m_axi_awlen),
    .m_axi_awsize       (m_axi_awsize),
    .m_axi_awburst      (m_axi_awburst),
    .m_axi_wvalid       (m_axi_wvalid_ungated),
    .m_axi_wready       (m_axi_wready),
    .m_axi_wdata        (m_axi_wdata),
    .m_axi_wstrb        (m_axi_wstrb),
    .m_axi_wlast        (m_axi_wlast),
    .m_axi_bvalid       (m_axi_bvalid),
    .m_axi_bready       (m_axi_bready_ungated),
    .m_axi_bresp        (m_axi_bresp),
    .event_entries      (event_entries),
    .event_dropped      (event_dropped),
    .event_bus_error    (event_bus_error)
  );

  axil_regs #(
    .LANES (LANES)
  ) u_regs (
    .axil_clk           (axil_clk),
    .axil_rst_n         (axil_reset_n),
    .axil_gate_rst_n    (axil_gate_reset_n),
    .clk                (clk),
    .rst_n              (core_reset_n),
    .core_sync_rst_n    (core_sync_reset_n),
    .scan_en            (scan_en),
    .s_axil_awvalid     (s_axil_awvalid),
    .s_axil_awready     (s_axil_awready_ungated),
    .s_axil_awaddr      (s_axil_awaddr),
    .s_axil_wvalid      (s_axil_wvalid),
    .s_axil_wready      (s_axil_wready_ungated),
    .s_axil_wdata       (s_axil_wdata),
    .s_axil_wstrb       (s_axil_wstrb),
    .s_axil_bvalid      (s_axil_bvalid_ungated),
    .s_axil_bready      (s_axil_bready),
    .s_axil_bresp       (s_axil_bresp),
    .s_axil_arvalid     (s_axil_arvalid),
    .s_axil_arready     (s_axil_arready_ungated),
    .s_axil_araddr      (s_axil_araddr),
    .s_axil_rvalid      (s_axil_rvalid_ungated),
    .s_axil_rready      (s_axil_rready),
    .s_axil_rdata       (s_axil_rdata),
    .s_axil_rresp       (s_axil_rresp),
    .irq                (irq),
    .config_enable      (config_enable),
    .config_cull_back   (config_cull_back),
    .config_cull_front  (config_cull_front),
    .config_front_ccw   (config_front_ccw),
    .config_width       (config_width),
    .config_height      (config_height),
    .config_list_base   (config_list_base),
    .config_pool_blocks (config_pool_blocks),
    .event_triangle     (event_triangle),
    .event_culled       (event_culled),
    .event_input_error  (event_input_error),
    .event_entries      (event_entries),
    .event_dropped      (event_dropped),
    .event_bus_error    (event_bus_error),
    .pass_done          (pass_done),
    .busy               (busy),
    .init_busy          (init_busy)
  );

  // Reset gating of handshake outputs
  // The synchronizer flops clear asynchronously, so a handshake drops in the
  // same cycle as its reset pin and no transfer completes at that edge.
  reset_gate u_tri_ready_gate (
    .data    (tri_ready_ungated),
    .reset_n (core_gate_reset_n),
    .gated   (tri_ready)
  );

  reset_gate u_m_axi_awvalid_gate (
    .data    (m_axi_awvalid_ungated),
    .reset_n (core_gate_reset_n),
    .gated   (m_axi_awvalid)
  );

  reset_gate u_m_axi_wvalid_gate (
    .data    (m_axi_wvalid_ungated),
    .reset_n (core_gate_reset_n),
    .gated   (m_axi_wvalid)
  );

  reset_gate u_m_axi_bready_gate (
    .data    (m_axi_bready_ungated),
    .reset_n (core_gate_reset_n),
    .gated   (m_axi_bready)
  );

  reset_gate u_s_axil_awready_gate (
    .data    (s_axil_awready_ungated),
    .reset_n (axil_gate_reset_n),
    .gated   (s_axil_awready)
  );

  reset_gate u_s_axil_wready_gate (
    .data    (s_axil_wready_ungated),
    .reset_n (axil_gate_reset_n),
    .gated   (s_axil_wready)
  );

  reset_gate u_s_axil_bvalid_gate (
    .data    (s_axil_bvalid_ungated),
    .reset_n (axil_gate_reset_n),
    .gated   (s_axil_bvalid)
  );

  reset_gate u_s_axil_arready_gate (
    .data    (s_axil_arready_ungated),
    .reset_n (axil_gate_reset_n),
    .gated   (s_axil_arready)
  );

  reset_gate u_s_axil_rvalid_gate (
    .data    (s_axil_rvalid_ungated),
    .reset_n (axil_gate_reset_n),
    .gated   (s_axil_rvalid)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

endmodule
