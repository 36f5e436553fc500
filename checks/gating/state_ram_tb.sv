// State RAM behind its two clock gates: same-edge collision, held output, pre-edge sampling

`timescale 1ns/1ps

module state_ram_tb;

  localparam real PERIOD = 0.9375;

  logic        clk = 1'b0;
  logic        read_enable = 1'b0;
  logic [6:0]  read_address = '0;
  logic [63:0] read_data;
  logic        write_enable = 1'b0;
  logic [6:0]  write_address = '0;
  logic [63:0] write_data = '0;
  logic [63:0] write_mask = '0;

  always #(PERIOD / 2) clk = ~clk;

  state_ram dut (
    .clk           (clk),
    .scan_en       (1'b0),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    (write_mask)
  );

  int failures = 0;

  task automatic expect_data(string step, logic [63:0] expected);
    if (read_data !== expected) begin
      failures++;
      $display("STATE RAM %s: read %h, expected %h", step, read_data, expected);
    end
  endtask

  // Inputs change right after each edge, as from a flop
  task automatic cycle(bit read, logic [6:0] read_at, bit write, logic [6:0] write_at,
                       logic [63:0] data, logic [63:0] mask);
    read_enable = read;
    read_address = read_at;
    write_enable = write;
    write_address = write_at;
    write_data = data;
    write_mask = mask;
    @(posedge clk);
    #0.01;
  endtask

  initial begin
    @(posedge clk);
    #0.01;

    // Two writes, the second one masked to the upper half
    cycle(0, 0, 1, 7'd5, 64'h1111_2222_3333_4444, '1);
    cycle(0, 0, 1, 7'd9, 64'h5555_6666_7777_8888, '1);
    cycle(1, 7'd5, 1, 7'd9, 64'hAAAA_BBBB_0000_0000, {32'hFFFF_FFFF, 32'h0});
    expect_data("read of word 5", 64'h1111_2222_3333_4444);

    // Read and write of one word at one edge through the two gates
    cycle(1, 7'd9, 1, 7'd9, 64'hCCCC_DDDD_EEEE_FFFF, '1);
    expect_data("read of word 9 at its write edge", 'x);
    cycle(1, 7'd9, 0, 0, '0, '0);
    expect_data("read of word 9 after its write", 64'hCCCC_DDDD_EEEE_FFFF);

    // No read edge: the output keeps its last word while the address moves
    cycle(0, 7'd5, 1, 7'd5, 64'h9999_9999_9999_9999, '1);
    expect_data("output without a read edge", 64'hCCCC_DDDD_EEEE_FFFF);
    cycle(0, 7'd1, 0, 0, '0, '0);
    expect_data("output two cycles without a read edge", 64'hCCCC_DDDD_EEEE_FFFF);

    // Address and data change at every edge: each access takes the values from before it
    cycle(1, 7'd5, 1, 7'd20, 64'h0123_4567_89AB_CDEF, '1);
    expect_data("read of word 5 while word 20 is written", 64'h9999_9999_9999_9999);
    cycle(1, 7'd20, 1, 7'd21, 64'hFEDC_BA98_7654_3210, '1);
    expect_data("read of word 20 while word 21 is written", 64'h0123_4567_89AB_CDEF);
    cycle(1, 7'd21, 0, 0, '0, '0);
    expect_data("read of word 21", 64'hFEDC_BA98_7654_3210);

    if (failures == 0) begin
      $display("PASS  state RAM gates: same-edge read of a written word unknown, output held without an edge, every access on its pre-edge inputs");
      $finish;
    end
    $display("FAIL  state RAM gates: %0d of 8 reads wrong", failures);
    $fatal(1, "state RAM gates failed");
  end

endmodule
