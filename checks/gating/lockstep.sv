// Release 1.2 beside the current RTL, bound into tiler
//
// Both designs take the same inputs. Every output port and every register of the exact gated
// groups must agree in every cycle. The release 1.2 modules carry the prefix release12_.

// Exact groups, with the hierarchy prefix of either design
`define EXACT_BANK(prefix, b) \
  prefix``u_list_builder.g_bank[b].u_bank.round_robin, \
  prefix``u_list_builder.g_bank[b].u_bank.pool_left, \
  prefix``u_list_builder.g_bank[b].u_bank.pool_empty, \
  prefix``u_list_builder.g_bank[b].u_bank.next_block

`define EXACT_GROUPS(prefix) { \
  `EXACT_BANK(prefix, 0), `EXACT_BANK(prefix, 1), `EXACT_BANK(prefix, 2), `EXACT_BANK(prefix, 3), \
  prefix``u_list_builder.list_base, \
  prefix``u_list_builder.u_sequencer.state, \
  prefix``u_list_builder.u_sequencer.counter, \
  prefix``u_binning.u_setup.pass_cull_back, \
  prefix``u_binning.u_setup.pass_front_ccw, \
  prefix``u_binning.u_setup.pass_bin_x_last, \
  prefix``u_binning.u_setup.pass_bin_y_last, \
  prefix``u_regs.write_address, \
  prefix``u_regs.write_data, \
  prefix``u_regs.write_strobe, \
  prefix``u_regs.read_address, \
  prefix``u_regs.status_clear_seen, \
  prefix``u_regs.counter_clear_seen }

module release12_lockstep (
  input logic         clk,
  input logic         axil_clk,
  input logic         rst_n,
  input logic         axil_rst_n,
  input logic         tri_valid,
  input logic         tri_ready,
  input logic [127:0] tri_data,
  input logic         m_axi_awvalid,
  input logic         m_axi_awready,
  input logic [31:0]  m_axi_awaddr,
  input logic [7:0]   m_axi_awlen,
  input logic [2:0]   m_axi_awsize,
  input logic [1:0]   m_axi_awburst,
  input logic         m_axi_wvalid,
  input logic         m_axi_wready,
  input logic [127:0] m_axi_wdata,
  input logic [15:0]  m_axi_wstrb,
  input logic         m_axi_wlast,
  input logic         m_axi_bvalid,
  input logic         m_axi_bready,
  input logic [1:0]   m_axi_bresp,
  input logic         s_axil_awvalid,
  input logic         s_axil_awready,
  input logic [11:0]  s_axil_awaddr,
  input logic         s_axil_wvalid,
  input logic         s_axil_wready,
  input logic [31:0]  s_axil_wdata,
  input logic [3:0]   s_axil_wstrb,
  input logic         s_axil_bvalid,
  input logic         s_axil_bready,
  input logic [1:0]   s_axil_bresp,
  input logic         s_axil_arvalid,
  input logic         s_axil_arready,
  input logic [11:0]  s_axil_araddr,
  input logic         s_axil_rvalid,
  input logic         s_axil_rready,
  input logic [31:0]  s_axil_rdata,
  input logic [1:0]   s_axil_rresp,
  input logic         irq,
  input logic         scan_en,
  input logic         scan_mode,
  input logic [15:0]  scan_in,
  input logic [15:0]  scan_out,
  input logic [1023:0] exact
);

  localparam int REPORT_LIMIT = 10;

  logic         tri_ready_12;
  logic         m_axi_awvalid_12;
  logic [31:0]  m_axi_awaddr_12;
  logic [7:0]   m_axi_awlen_12;
  logic [2:0]   m_axi_awsize_12;
  logic [1:0]   m_axi_awburst_12;
  logic         m_axi_wvalid_12;
  logic [127:0] m_axi_wdata_12;
  logic [15:0]  m_axi_wstrb_12;
  logic         m_axi_wlast_12;
  logic         m_axi_bready_12;
  logic         s_axil_awready_12;
  logic         s_axil_wready_12;
  logic         s_axil_bvalid_12;
  logic [1:0]   s_axil_bresp_12;
  logic         s_axil_arready_12;
  logic         s_axil_rvalid_12;
  logic [31:0]  s_axil_rdata_12;
  logic [1:0]   s_axil_rresp_12;
  logic         irq_12;
  logic [15:0]  scan_out_12;

  release12_tiler u_release12 (
    .clk            (clk),
    .axil_clk       (axil_clk),
    .rst_n          (rst_n),
    .axil_rst_n     (axil_rst_n),
    .tri_valid      (tri_valid),
    .tri_ready      (tri_ready_12),
    .tri_data       (tri_data),
    .m_axi_awvalid  (m_axi_awvalid_12),
    .m_axi_awready  (m_axi_awready),
    .m_axi_awaddr   (m_axi_awaddr_12),
    .m_axi_awlen    (m_axi_awlen_12),
    .m_axi_awsize   (m_axi_awsize_12),
    .m_axi_awburst  (m_axi_awburst_12),
    .m_axi_wvalid   (m_axi_wvalid_12),
    .m_axi_wready   (m_axi_wready),
    .m_axi_wdata    (m_axi_wdata_12),
    .m_axi_wstrb    (m_axi_wstrb_12),
    .m_axi_wlast    (m_axi_wlast_12),
    .m_axi_bvalid   (m_axi_bvalid),
    .m_axi_bready   (m_axi_bready_12),
    .m_axi_bresp    (m_axi_bresp),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready_12),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready_12),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid_12),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp_12),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready_12),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid_12),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata_12),
    .s_axil_rresp   (s_axil_rresp_12),
    .irq            (irq_12),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out_12)
  );

  logic [1023:0] exact_12;

  assign exact_12 = 1024'(`EXACT_GROUPS(u_release12.));

  longint cycle = 0;
  longint compared = 0;
  longint mismatches = 0;
  string  first_mismatch = "";

  task automatic compare(string name, logic [1023:0] current, logic [1023:0] release12);
    if (current !== release12) begin
      mismatches++;
      if (first_mismatch == "")
        first_mismatch = $sformatf("%s at cycle %0d", name, cycle);
      if (mismatches <= REPORT_LIMIT)
        $display("LOCKSTEP MISMATCH cycle %0d: %s is %h, release 1.2 %h", cycle, name, current, release12);
    end
  endtask

  // Compared just before each core edge, where both designs have settled
  always @(posedge clk) begin
    cycle <= cycle + 1;
    compared++;
    compare("tri_ready", 1024'(tri_ready), 1024'(tri_ready_12));
    compare("m_axi_awvalid", 1024'(m_axi_awvalid), 1024'(m_axi_awvalid_12));
    compare("m_axi_awaddr", 1024'(m_axi_awaddr), 1024'(m_axi_awaddr_12));
    compare("m_axi_awlen", 1024'(m_axi_awlen), 1024'(m_axi_awlen_12));
    compare("m_axi_awsize", 1024'(m_axi_awsize), 1024'(m_axi_awsize_12));
    compare("m_axi_awburst", 1024'(m_axi_awburst), 1024'(m_axi_awburst_12));
    compare("m_axi_wvalid", 1024'(m_axi_wvalid), 1024'(m_axi_wvalid_12));
    compare("m_axi_wdata", 1024'(m_axi_wdata), 1024'(m_axi_wdata_12));
    compare("m_axi_wstrb", 1024'(m_axi_wstrb), 1024'(m_axi_wstrb_12));
    compare("m_axi_wlast", 1024'(m_axi_wlast), 1024'(m_axi_wlast_12));
    compare("m_axi_bready", 1024'(m_axi_bready), 1024'(m_axi_bready_12));
    compare("s_axil_awready", 1024'(s_axil_awready), 1024'(s_axil_awready_12));
    compare("s_axil_wready", 1024'(s_axil_wready), 1024'(s_axil_wready_12));
    compare("s_axil_bvalid", 1024'(s_axil_bvalid), 1024'(s_axil_bvalid_12));
    compare("s_axil_bresp", 1024'(s_axil_bresp), 1024'(s_axil_bresp_12));
    compare("s_axil_arready", 1024'(s_axil_arready), 1024'(s_axil_arready_12));
    compare("s_axil_rvalid", 1024'(s_axil_rvalid), 1024'(s_axil_rvalid_12));
    compare("s_axil_rdata", 1024'(s_axil_rdata), 1024'(s_axil_rdata_12));
    compare("s_axil_rresp", 1024'(s_axil_rresp), 1024'(s_axil_rresp_12));
    compare("irq", 1024'(irq), 1024'(irq_12));
    compare("scan_out", 1024'(scan_out), 1024'(scan_out_12));
    compare("exact register groups", exact, exact_12);
  end

  final
    if (mismatches == 0)
      $display("LOCKSTEP PASS: every output port and exact register group equal to release 1.2 over %0d core cycles", compared);
    else
      $display("LOCKSTEP FAIL: %0d mismatches with release 1.2 over %0d core cycles, first %s", mismatches, compared, first_mismatch);

endmodule

bind tiler release12_lockstep u_release12_lockstep (
  .clk            (clk),
  .axil_clk       (axil_clk),
  .rst_n          (rst_n),
  .axil_rst_n     (axil_rst_n),
  .tri_valid      (tri_valid),
  .tri_ready      (tri_ready),
  .tri_data       (tri_data),
  .m_axi_awvalid  (m_axi_awvalid),
  .m_axi_awready  (m_axi_awready),
  .m_axi_awaddr   (m_axi_awaddr),
  .m_axi_awlen    (m_axi_awlen),
  .m_axi_awsize   (m_axi_awsize),
  .m_axi_awburst  (m_axi_awburst),
  .m_axi_wvalid   (m_axi_wvalid),
  .m_axi_wready   (m_axi_wready),
  .m_axi_wdata    (m_axi_wdata),
  .m_axi_wstrb    (m_axi_wstrb),
  .m_axi_wlast    (m_axi_wlast),
  .m_axi_bvalid   (m_axi_bvalid),
  .m_axi_bready   (m_axi_bready),
  .m_axi_bresp    (m_axi_bresp),
  .s_axil_awvalid (s_axil_awvalid),
  .s_axil_awready (s_axil_awready),
  .s_axil_awaddr  (s_axil_awaddr),
  .s_axil_wvalid  (s_axil_wvalid),
  .s_axil_wready  (s_axil_wready),
  .s_axil_wdata   (s_axil_wdata),
  .s_axil_wstrb   (s_axil_wstrb),
  .s_axil_bvalid  (s_axil_bvalid),
  .s_axil_bready  (s_axil_bready),
  .s_axil_bresp   (s_axil_bresp),
  .s_axil_arvalid (s_axil_arvalid),
  .s_axil_arready (s_axil_arready),
  .s_axil_araddr  (s_axil_araddr),
  .s_axil_rvalid  (s_axil_rvalid),
  .s_axil_rready  (s_axil_rready),
  .s_axil_rdata   (s_axil_rdata),
  .s_axil_rresp   (s_axil_rresp),
  .irq            (irq),
  .scan_en        (scan_en),
  .scan_mode      (scan_mode),
  .scan_in        (scan_in),
  .scan_out       (scan_out),
  .exact          (1024'(`EXACT_GROUPS()))
);
