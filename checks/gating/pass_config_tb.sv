// Pass configuration copies: marker-only passes, writes in mid-pass and each reset in mid-pass

`timescale 1ns/1ps

module pass_config_tb;

  localparam real CORE_PERIOD = 0.9375;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] LIST_BASE = 12'h010;
  localparam int HEAD_BLOCKS = 1024;

  logic clk = 1'b0;
  logic axil_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axil_rst_n = 1'b0;

  always #(CORE_PERIOD / 2) clk = ~clk;
  always #(CORE_PERIOD) axil_clk = ~axil_clk;

  logic         tri_valid = 1'b0;
  logic         tri_ready;
  logic [127:0] tri_data = '0;
  logic         m_axi_awvalid;
  logic [31:0]  m_axi_awaddr;
  logic         m_axi_wvalid;
  logic         m_axi_wlast;
  logic         m_axi_bvalid = 1'b0;
  logic         m_axi_bready;
  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [11:0]  s_axil_awaddr = '0;
  logic         s_axil_wvalid = 1'b0;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata = '0;
  logic         s_axil_bvalid;
  logic         s_axil_bready = 1'b0;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [11:0]  s_axil_araddr = '0;
  logic         s_axil_rvalid;
  logic         s_axil_rready = 1'b0;
  logic [31:0]  s_axil_rdata;
  logic         irq;

  tiler dut (
    .clk            (clk),
    .axil_clk       (axil_clk),
    .rst_n          (rst_n),
    .axil_rst_n     (axil_rst_n),
    .tri_valid      (tri_valid),
    .tri_ready      (tri_ready),
    .tri_data       (tri_data),
    .m_axi_awvalid  (m_axi_awvalid),
    .m_axi_awready  (1'b1),
    .m_axi_awaddr   (m_axi_awaddr),
    .m_axi_awlen    (),
    .m_axi_awsize   (),
    .m_axi_awburst  (),
    .m_axi_wvalid   (m_axi_wvalid),
    .m_axi_wready   (1'b1),
    .m_axi_wdata    (),
    .m_axi_wstrb    (),
    .m_axi_wlast    (m_axi_wlast),
    .m_axi_bvalid   (m_axi_bvalid),
    .m_axi_bready   (m_axi_bready),
    .m_axi_bresp    (2'b00),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (4'hF),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (),
    .irq            (irq),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       ()
  );

  // L2 responses, one for each last beat
  int unanswered = 0;

  always @(posedge clk) begin
    if (m_axi_bvalid && m_axi_bready)
      unanswered = unanswered - 1;
    if (m_axi_wvalid === 1'b1 && m_axi_wlast === 1'b1)
      unanswered = unanswered + 1;
    if (!rst_n)
      unanswered = 0;
    m_axi_bvalid <= unanswered > 0 && rst_n;
  end

  // Block writes of the current pass
  longint      bursts = 0;
  logic [31:0] lowest;
  logic [31:0] highest;

  always @(posedge clk)
    if (m_axi_awvalid === 1'b1) begin
      if (bursts == 0 || m_axi_awaddr < lowest)
        lowest = m_axi_awaddr;
      if (bursts == 0 || m_axi_awaddr > highest)
        highest = m_axi_awaddr;
      bursts++;
    end

  int failures = 0;
  int passes = 0;

  // Register slave accesses on axil_clk
  task automatic write_register(logic [11:0] address, logic [31:0] data);
    @(negedge axil_clk);
    s_axil_awvalid = 1'b1;
    s_axil_awaddr = address;
    s_axil_wvalid = 1'b1;
    s_axil_wdata = data;
    fork
      begin
        @(posedge axil_clk iff s_axil_awready);
        #0.1 s_axil_awvalid = 1'b0;
      end
      begin
        @(posedge axil_clk iff s_axil_wready);
        #0.1 s_axil_wvalid = 1'b0;
      end
    join
    s_axil_bready = 1'b1;
    @(posedge axil_clk iff s_axil_bvalid);
    #0.1 s_axil_bready = 1'b0;
  endtask

  // One end-of-pass marker, which starts a pass with no triangles
  task automatic send_marker();
    @(negedge clk);
    tri_valid = 1'b1;
    tri_data = 128'd1 << 127;
    @(posedge clk iff tri_ready);
    #0.1 tri_valid = 1'b0;
  endtask

  task automatic wait_core_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // A pass must write its head blocks, and only them, from the given base
  task automatic start_pass();
    bursts = 0;
    send_marker();
  endtask

  task automatic finish_pass(string name, logic [31:0] base);
    int waited = 0;
    while (bursts < HEAD_BLOCKS && waited < 6000) begin
      @(posedge clk);
      waited++;
    end
    wait_core_cycles(200);
    passes++;
    if (bursts != HEAD_BLOCKS || lowest !== base || highest !== base + 32 * (HEAD_BLOCKS - 1)) begin
      failures++;
      $display("CONFIG %s: %0d block writes from %h to %h, expected %0d from %h to %h",
               name, bursts, lowest, highest, HEAD_BLOCKS, base, base + 32 * (HEAD_BLOCKS - 1));
    end else
      $display("CONFIG %s: %0d block writes from %h to %h", name, bursts, lowest, highest);
  endtask

  initial begin
    wait_core_cycles(8);
    #(CORE_PERIOD * 0.3);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    wait_core_cycles(200);
    write_register(CTRL, 32'h1);

    // A marker-only pass after each change of the base
    write_register(LIST_BASE, 32'h0010_0000);
    start_pass();
    finish_pass("marker pass after a base write", 32'h0010_0000);
    write_register(LIST_BASE, 32'h0020_0000);
    start_pass();
    finish_pass("marker pass after a second base write", 32'h0020_0000);

    // A base written in mid-pass takes effect at the next pass
    start_pass();
    wait_core_cycles(100);
    write_register(LIST_BASE, 32'h0030_0000);
    finish_pass("pass with a base written in mid-pass", 32'h0020_0000);
    start_pass();
    finish_pass("pass after the mid-pass write", 32'h0030_0000);

    // A register-slave reset in mid-pass leaves the pass on its sampled base
    start_pass();
    wait_core_cycles(300);
    #(CORE_PERIOD * 0.6);
    axil_rst_n = 1'b0;
    wait_core_cycles(6);
    #(CORE_PERIOD * 0.3);
    axil_rst_n = 1'b1;
    finish_pass("pass across a register-slave reset", 32'h0030_0000);
    write_register(CTRL, 32'h1);
    write_register(LIST_BASE, 32'h0040_0000);
    start_pass();
    finish_pass("pass after the register-slave reset", 32'h0040_0000);

    // A core reset in mid-pass drops the pass, and the next one samples again
    start_pass();
    wait_core_cycles(300);
    #(CORE_PERIOD * 0.4);
    rst_n = 1'b0;
    wait_core_cycles(6);
    #(CORE_PERIOD * 0.3);
    rst_n = 1'b1;
    wait_core_cycles(200);
    write_register(LIST_BASE, 32'h0050_0000);
    start_pass();
    finish_pass("pass after a core reset in mid-pass", 32'h0050_0000);

    if (failures == 0) begin
      $display("PASS  pass configuration: %0d passes, each with its %0d head blocks from the base it sampled", passes, HEAD_BLOCKS);
      $finish;
    end
    $display("FAIL  pass configuration: %0d of %0d passes wrote the wrong blocks", failures, passes);
    $fatal(1, "pass configuration failed");
  end

  initial begin
    #(CORE_PERIOD * 60000);
    $display("FAIL  pass configuration: time-out");
    $fatal(1, "pass configuration timed out");
  end

endmodule
