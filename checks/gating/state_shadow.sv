// Shadow copy of one bank's state RAM, bound into bin_bank
//
// The shadow takes every write at the write port's own conditions, on the free clock, so a
// write that the gated macro clock loses shows up as well. In every cycle where the loop stage
// holds an append or HEAD, the word it decides on (held_word while it stalls) must equal the
// shadow word of its address with the write of that cycle's forwarding copy merged in.

module state_shadow #(
  parameter logic [1:0] BANK = 2'd0
) (
  input logic        clk,
  input logic        rst_n,
  input logic        move,
  input logic [1:0]  read_command,
  input logic [1:0]  loop_command,
  input logic [7:0]  loop_index,
  input logic [63:0] word,
  input logic        held_valid,
  input logic [63:0] held_word,
  input logic        forward_valid,
  input logic [6:0]  forward_address,
  input logic [63:0] forward_word,
  input logic [63:0] write_mask,
  input logic        older_valid,
  input logic [6:0]  older_address
);

  localparam logic [1:0] COMMAND_APPEND = 2'd1;
  localparam logic [1:0] COMMAND_HEAD   = 2'd3;
  localparam int REPORT_LIMIT = 5;

  logic [63:0] shadow [128];
  bit          written [128];
  longint      written_cycle [128];
  longint      cycle = 0;

  initial
    for (int a = 0; a < 128; a++) begin
      written[a] = 1'b0;
      written_cycle[a] = -100;
    end

  // Word sources, for the summary
  localparam int FROM_RAM = 0;
  localparam int FROM_FORWARD = 1;
  localparam int FROM_OLDER = 2;
  localparam int FROM_HELD = 3;
  localparam string SOURCE_NAMES [4] = '{"RAM", "forward", "older", "held"};

  longint checks = 0;
  longint failures = 0;
  longint unchecked = 0;
  longint sources [4];
  longint stall_lengths [6];
  longint stall_from [4];
  longint ram_after_write [4];
  longint empty_read_stalls = 0;
  int     stall_length = 0;
  int     stall_source = FROM_RAM;

  initial
    for (int index = 0; index < 6; index++) begin
      stall_lengths[index] = 0;
      if (index < 4) begin
        sources[index] = 0;
        stall_from[index] = 0;
        ram_after_write[index] = 0;
      end
    end

  logic [6:0]  address;
  logic [63:0] expected;
  int          source;

  assign address = loop_index[7:1];

  always_comb begin
    expected = shadow[address];
    if (forward_valid && forward_address == address)
      expected = (shadow[address] & ~write_mask) | (forward_word & write_mask);
  end

  always_comb
    if (held_valid)
      source = FROM_HELD;
    else if (forward_valid && forward_address == address)
      source = FROM_FORWARD;
    else if (older_valid && older_address == address)
      source = FROM_OLDER;
    else
      source = FROM_RAM;

  always @(posedge clk) begin
    cycle <= cycle + 1;

    // Loop stage against the shadow
    if (rst_n && (loop_command == COMMAND_APPEND || loop_command == COMMAND_HEAD)) begin
      if (!written[address]) begin
        unchecked++;
      end else begin
        checks++;
        sources[source]++;
        if (source == FROM_RAM && cycle - written_cycle[address] <= 4)
          ram_after_write[cycle - written_cycle[address] - 1]++;
        if (word !== expected || (held_valid && held_word !== expected)) begin
          failures++;
          if (failures <= REPORT_LIMIT)
            $display("SHADOW MISMATCH bank %0d cycle %0d: word %0d (bin %0d) from %s is %h, shadow %h, move %b held %b",
                     BANK, cycle, address, loop_index, SOURCE_NAMES[source], word, expected, move, held_valid);
        end
      end
    end

    // Stall lengths and what the loop stage held when the stall began
    if (rst_n && !move && loop_command != 2'd0) begin
      if (stall_length == 0) begin
        stall_source = source;
        if (read_command == 2'd0)
          empty_read_stalls++;
      end
      stall_length++;
    end else if (stall_length != 0) begin
      stall_lengths[stall_length >= 5 ? 5 : stall_length]++;
      stall_from[stall_source]++;
      stall_length = 0;
    end

    // Write port, masked
    if (rst_n && forward_valid) begin
      if (write_mask == '1)
        written[forward_address] = 1'b1;
      shadow[forward_address] <= (shadow[forward_address] & ~write_mask) | (forward_word & write_mask);
      written_cycle[forward_address] = cycle;
    end
  end

  final begin
    $display("SHADOW bank %0d: %0d loop-stage words checked (RAM %0d, forward %0d, older %0d, held %0d), %0d before initialization",
             BANK, checks, sources[FROM_RAM], sources[FROM_FORWARD], sources[FROM_OLDER], sources[FROM_HELD], unchecked);
    $display("SHADOW bank %0d: stalls of 1/2/3/4/5+ cycles %0d/%0d/%0d/%0d/%0d, begun on RAM/forward/older word %0d/%0d/%0d, %0d with the read stage empty",
             BANK, stall_lengths[1], stall_lengths[2], stall_lengths[3], stall_lengths[4], stall_lengths[5],
             stall_from[FROM_RAM], stall_from[FROM_FORWARD], stall_from[FROM_OLDER], empty_read_stalls);
    $display("SHADOW bank %0d: RAM word taken 2/3/4 cycles after its write %0d/%0d/%0d",
             BANK, ram_after_write[1], ram_after_write[2], ram_after_write[3]);
    if (failures != 0)
      $display("SHADOW FAIL bank %0d: %0d of %0d loop-stage words differ from the shadow copy", BANK, failures, checks);
    else if (checks == 0)
      $display("SHADOW FAIL bank %0d: no loop-stage word was checked", BANK);
    else
      $display("SHADOW PASS bank %0d: %0d loop-stage words equal the shadow copy", BANK, checks);
  end

endmodule

bind bin_bank state_shadow #(.BANK(BANK)) u_state_shadow (
  .clk             (clk),
  .rst_n           (rst_n),
  .move            (move),
  .read_command    (read_command),
  .loop_command    (loop_command),
  .loop_index      (loop_index),
  .word            (word),
  .held_valid      (held_valid),
  .held_word       (held_word),
  .forward_valid   (forward_valid),
  .forward_address (forward_address),
  .forward_word    (forward_word),
  .write_mask      (write_mask),
  .older_valid     (older_valid),
  .older_address   (older_address)
);
