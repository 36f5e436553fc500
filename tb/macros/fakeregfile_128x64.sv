// Behavioural model of the 128 x 64 register file macro (one read port, one masked write port)

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [128];

  always_ff @(posedge wclk)
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);

  // The macro does not define a read of the word written at the same edge, nor the output after
  // an edge without a read, so both give X here. This assumes that rclk and wclk are one clock.
  always_ff @(posedge rclk)
    if (!ren_in)
      rdata_out <= 'x;
    else if (wen_in && waddr_in == raddr_in)
      rdata_out <= 'x;
    else
      rdata_out <= memory[raddr_in];

endmodule
