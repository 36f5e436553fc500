// Scan shift of a stitched netlist through every chain

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 4096;
  localparam int TAIL = 64;
  localparam real PERIOD = 10.0;

  logic         clk = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  always #(PERIOD / 2) clk = ~clk;

  // Both clock pins get the tester's clock, so they are in phase
  tiler dut (
    .clk            (clk),
    .axil_clk       (clk),
    .rst_n          (1'b0),
    .axil_rst_n     (1'b0),
    .tri_valid      (1'b0),
    .tri_ready      (),
    .tri_data       ('0),
    .m_axi_awvalid  (),
    .m_axi_awready  (1'b0),
    .m_axi_awaddr   (),
    .m_axi_awlen    (),
    .m_axi_awsize   (),
    .m_axi_awburst  (),
    .m_axi_wvalid   (),
    .m_axi_wready   (1'b0),
    .m_axi_wdata    (),
    .m_axi_wstrb    (),
    .m_axi_wlast    (),
    .m_axi_bvalid   (1'b0),
    .m_axi_bready   (),
    .m_axi_bresp    (2'b00),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (),
    .s_axil_awaddr  ('0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (),
    .s_axil_wdata   ('0),
    .s_axil_wstrb   ('0),
    .s_axil_bvalid  (),
    .s_axil_bready  (1'b0),
    .s_axil_bresp   (),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (),
    .s_axil_araddr  ('0),
    .s_axil_rvalid  (),
    .s_axil_rready  (1'b0),
    .s_axil_rdata   (),
    .s_axil_rresp   (),
    .irq            (),
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  int length [CHAINS];
  bit invert [CHAINS];
  bit pattern [CHAINS][MAX_LENGTH + TAIL];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];

  initial begin
    int longest;
    int total_flops;
    int total_compared;
    int failed;
    string failed_chains;

    // Chain lengths and polarity from the layout
    longest = 0;
    total_flops = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("invert_%0d=%%d", chain), value))
        $fatal(1, "FAIL  scan shift: no length or polarity given for chain %0d", chain);
      invert[chain] = value[0];
      if (length[chain] < 1 || length[chain] > MAX_LENGTH)
        $fatal(1, "FAIL  scan shift: chain %0d has length %0d", chain, length[chain]);
      longest = length[chain] > longest ? length[chain] : longest;
      total_flops += length[chain];
      for (int bit_index = 0; bit_index < MAX_LENGTH + TAIL; bit_index++)
        pattern[chain][bit_index] = $urandom_range(1, 0);
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end

    // Shift, driving scan_in while the clock is low
    // Every SDFH stores its input inverted, so a chain of odd length (or with an odd
    // number of inverters from repair) gives the pattern back inverted.
    for (int edge_count = 1; edge_count <= longest + TAIL; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern[chain][edge_count - 1];
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_count >= length[chain]) begin
          logic expected;
          expected = pattern[chain][edge_count - length[chain]] ^ invert[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0)
              first_mismatch[chain] = edge_count;
          end
        end
      end
    end

    // Verdict
    failed = 0;
    total_compared = 0;
    failed_chains = "";
    for (int chain = 0; chain < CHAINS; chain++) begin
      total_compared += compared[chain];
      if (mismatches[chain] > 0) begin
        failed++;
        failed_chains = {failed_chains, $sformatf(" %0d (%0d of %0d bits wrong from edge %0d)",
                         chain, mismatches[chain], compared[chain], first_mismatch[chain])};
      end
    end
    if (failed == 0) begin
      $display("PASS  scan shift: %0d chains, %0d flops, %0d bits compared at scan_out",
               CHAINS, total_flops, total_compared);
      $finish;
    end
    $display("FAIL  scan shift: %0d of %0d chains wrong:%s", failed, CHAINS, failed_chains);
    $fatal(1, "scan shift failed");
  end

endmodule
