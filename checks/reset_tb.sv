// Control outputs known after every reset, with both clocks running and no traffic

`timescale 1ns/1ps

module reset_tb;

  localparam real CORE_PERIOD = 0.9375;

  logic clk = 1'b0;
  logic axil_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axil_rst_n = 1'b0;

  // axil_clk rises on every second rising edge of clk
  always #(CORE_PERIOD / 2) clk = ~clk;
  always #(CORE_PERIOD) axil_clk = ~axil_clk;

  logic tri_ready;
  logic m_axi_awvalid;
  logic m_axi_wvalid;
  logic m_axi_wlast;
  logic m_axi_bready;
  logic s_axil_awready;
  logic s_axil_wready;
  logic s_axil_bvalid;
  logic s_axil_arready;
  logic s_axil_rvalid;
  logic irq;

  tiler dut (
    .clk            (clk),
    .axil_clk       (axil_clk),
    .rst_n          (rst_n),
    .axil_rst_n     (axil_rst_n),
    .tri_valid      (1'b0),
    .tri_ready      (tri_ready),
    .tri_data       ('0),
    .m_axi_awvalid  (m_axi_awvalid),
    .m_axi_awready  (1'b0),
    .m_axi_awaddr   (),
    .m_axi_awlen    (),
    .m_axi_awsize   (),
    .m_axi_awburst  (),
    .m_axi_wvalid   (m_axi_wvalid),
    .m_axi_wready   (1'b0),
    .m_axi_wdata    (),
    .m_axi_wstrb    (),
    .m_axi_wlast    (m_axi_wlast),
    .m_axi_bvalid   (1'b0),
    .m_axi_bready   (m_axi_bready),
    .m_axi_bresp    (2'b00),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  ('0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   ('0),
    .s_axil_wstrb   ('0),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b0),
    .s_axil_bresp   (),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  ('0),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b0),
    .s_axil_rdata   (),
    .s_axil_rresp   (),
    .irq            (irq),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       ()
  );

  localparam int OUTPUTS = 11;
  localparam string NAMES [OUTPUTS] = '{
    "tri_ready", "m_axi_awvalid", "m_axi_wvalid", "m_axi_wlast", "m_axi_bready",
    "s_axil_awready", "s_axil_wready", "s_axil_bvalid", "s_axil_arready", "s_axil_rvalid", "irq"
  };

  logic [OUTPUTS-1:0] controls;
  assign controls = {irq, s_axil_rvalid, s_axil_arready, s_axil_bvalid, s_axil_wready, s_axil_awready,
                     m_axi_bready, m_axi_wlast, m_axi_wvalid, m_axi_awvalid, tri_ready};

  // Sampling
  // Checks start at the first edge of either clock after the power-up reset is
  // released, and sample shortly after every edge of clk from then on.
  bit checking = 1'b0;
  int samples = 0;
  int unknown [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  string phase = "power-up";
  string first_phase [OUTPUTS];

  initial
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown[index] = 0;
      first_unknown[index] = 0;
    end

  always @(clk or posedge axil_clk)
    if (checking) begin
      #(CORE_PERIOD / 8);
      samples++;
      for (int index = 0; index < OUTPUTS; index++)
        if ($isunknown(controls[index])) begin
          if (unknown[index] == 0) begin
            first_unknown[index] = $realtime;
            first_phase[index] = phase;
          end
          unknown[index]++;
        end
    end

  task automatic wait_core_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Resets are asserted and released away from the clock edges
  initial begin
    string failures;
    string label;
    int failed;

    if (!$value$plusargs("design=%s", label))
      label = "design";

    wait_core_cycles(8);
    #(CORE_PERIOD * 0.3);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    @(clk or posedge axil_clk);
    checking = 1'b1;
    wait_core_cycles(400);

    phase = "core reset";
    #(CORE_PERIOD * 0.4);
    rst_n = 1'b0;
    wait_core_cycles(6);
    #(CORE_PERIOD * 0.3);
    rst_n = 1'b1;
    wait_core_cycles(300);

    phase = "register-slave reset";
    #(CORE_PERIOD * 0.6);
    axil_rst_n = 1'b0;
    wait_core_cycles(6);
    #(CORE_PERIOD * 0.3);
    axil_rst_n = 1'b1;
    wait_core_cycles(100);

    // Verdict
    failed = 0;
    failures = "";
    for (int index = 0; index < OUTPUTS; index++)
      if (unknown[index] > 0) begin
        failed++;
        failures = {failures, $sformatf(" %s (%0d samples, first at %0.3f ns after the %s)",
                    NAMES[index], unknown[index], first_unknown[index], first_phase[index])};
      end
    if (failed == 0) begin
      $display("PASS  reset outputs: %0d control outputs of the %s known over %0d samples after 3 resets",
               OUTPUTS, label, samples);
      $finish;
    end
    $display("FAIL  reset outputs: %0d of %0d control outputs of the %s unknown:%s", failed, OUTPUTS, label, failures);
    $fatal(1, "reset outputs failed");
  end

endmodule
