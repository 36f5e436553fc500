// Behavioural model of the 256 x 32 single-port RAM macro

module fakeram7_256x32 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [31:0] wd_in,
  output logic [31:0] rd_out
);

  logic [31:0] memory [256];

  always_ff @(posedge clk)
    if (ce_in && we_in)
      memory[addr_in] <= wd_in;

  // Read data is defined only after a read cycle, so a write cycle or an idle cycle gives X.
  always_ff @(posedge clk)
    if (ce_in && !we_in)
      rd_out <= memory[addr_in];
    else
      rd_out <= 'x;

endmodule
