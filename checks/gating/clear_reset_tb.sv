// Clear copies, status, counters and irq known from power-up and after each reset in mid-pass

`timescale 1ns/1ps

module clear_reset_tb;

  localparam real CORE_PERIOD = 0.9375;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] COMMAND = 12'h018;
  localparam logic [11:0] TRI_COUNT = 12'h020;
  localparam logic [11:0] PASS_COUNT = 12'h034;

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
    .m_axi_awaddr   (),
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

  // The copies of the clear toggles, on RTL or on a synthesized netlist
  logic [4:0] copies;

`ifdef NETLIST
  assign copies = ~{dut.\u_regs.counter_clear_seen$_DFF_P_ .QN,
                    dut.\u_regs.status_clear_seen[3]$_DFF_P_ .QN, dut.\u_regs.status_clear_seen[2]$_DFF_P_ .QN,
                    dut.\u_regs.status_clear_seen[1]$_DFF_P_ .QN, dut.\u_regs.status_clear_seen[0]$_DFF_P_ .QN};
`else
  assign copies = {dut.u_regs.counter_clear_seen, dut.u_regs.status_clear_seen};
`endif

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

  // Unknown values after the first release
  longint cycle = 0;
  bit     checking = 1'b0;
  longint copies_known = -1;
  int     failures = 0;
  string  first_failure = "";
  string  phase = "power-up";

  // The first unknown sample of each kind is printed
  bit shown [string];

  task automatic fail(string kind, string text);
    failures++;
    if (first_failure == "")
      first_failure = text;
    if (!shown.exists(kind)) begin
      shown[kind] = 1'b1;
      $display("CLEAR RESET unknown: %s", text);
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (copies_known < 0 && !$isunknown(copies)) begin
      copies_known = cycle;
      $display("CLEAR RESET clear copies known at core cycle %0d (%0t ps)", cycle, $realtime * 1000);
    end
    if (checking) begin
      if ($isunknown({tri_ready, m_axi_awvalid, m_axi_wvalid, m_axi_bready, s_axil_awready, s_axil_wready,
                      s_axil_bvalid, s_axil_arready, s_axil_rvalid, irq}))
        fail("control", $sformatf("control output or irq at core cycle %0d after the %s (irq %b)", cycle, phase, irq));
      if ($isunknown(copies))
        fail("copies", $sformatf("clear copies %b at core cycle %0d after the %s", copies, cycle, phase));
    end
  end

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

  task automatic read_register(logic [11:0] address, string name);
    s_axil_arvalid = 1'b1;
    s_axil_araddr = address;
    @(posedge axil_clk iff s_axil_arready);
    #0.1 s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    @(posedge axil_clk iff s_axil_rvalid);
    if ($isunknown(s_axil_rdata))
      fail({name, phase}, $sformatf("%s reads %h at core cycle %0d after the %s", name, s_axil_rdata, cycle, phase));
    else
      $display("CLEAR RESET %s = %h at core cycle %0d after the %s", name, s_axil_rdata, cycle, phase);
    #0.1 s_axil_rready = 1'b0;
  endtask

  task automatic read_all();
    read_register(STATUS, "STATUS");
    read_register(TRI_COUNT, "TRI_COUNT");
    read_register(PASS_COUNT, "PASS_COUNT");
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

  initial begin
    wait_core_cycles(8);
    #(CORE_PERIOD * 0.3);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    wait_core_cycles(4);
    checking = 1'b1;

    // A pass from power-up with the interrupt enabled
    wait_core_cycles(200);
    read_all();
    write_register(CTRL, 32'h9);
    send_marker();
    wait_core_cycles(3000);
    read_all();

    // Core reset in mid-pass, and a read in the first cycle after it
    phase = "core reset";
    send_marker();
    wait_core_cycles(300);
    #(CORE_PERIOD * 0.4);
    rst_n = 1'b0;
    wait_core_cycles(6);
    #(CORE_PERIOD * 0.3);
    rst_n = 1'b1;
    read_all();
    wait_core_cycles(3000);
    read_all();

    // Register-slave reset in mid-pass, with an address offered as it ends
    phase = "register-slave reset";
    send_marker();
    wait_core_cycles(300);
    #(CORE_PERIOD * 0.6);
    axil_rst_n = 1'b0;
    wait_core_cycles(6);
    #(CORE_PERIOD * 0.3);
    axil_rst_n = 1'b1;
    read_all();
    wait_core_cycles(3000);
    write_register(CTRL, 32'h9);
    read_all();

    // Software clears
    phase = "clears";
    write_register(STATUS, 32'hF);
    write_register(COMMAND, 32'h1);
    wait_core_cycles(20);
    read_all();

    if (failures == 0 && copies_known >= 0) begin
      $display("PASS  clear copies: known from core cycle %0d, STATUS, counters and irq known through a pass, a core reset and a register-slave reset in mid-pass",
               copies_known);
      $finish;
    end
    if (copies_known < 0)
      $display("FAIL  clear copies: u_regs.status_clear_seen and counter_clear_seen never known from power-up, %0d unknown samples, first %s",
               failures, first_failure);
    else
      $display("FAIL  clear copies: %0d unknown samples, first %s", failures, first_failure);
    $fatal(1, "clear copies failed");
  end

  initial begin
    #(CORE_PERIOD * 20000);
    $display("FAIL  clear copies: time-out");
    $fatal(1, "clear copies timed out");
  end

endmodule
