// Pool blocks that the four banks hand out, against the rule of section Lists in L2

`timescale 1ns/1ps

module bank_zero_tb;

  localparam real PERIOD = 0.9375;

  localparam logic [1:0] COMMAND_NONE   = 2'd0;
  localparam logic [1:0] COMMAND_APPEND = 2'd1;

  localparam int BANKS = 4;
  localparam int HEAD_BLOCKS = 1024;
  localparam logic [21:0] INDEX_MASK = 22'h3F_FFFF;

  // A round over one more bin than a bank has slots evicts every bin just
  // before its next append, so after the first round every append needs a block.
  localparam int ROUND_BINS = 33;

  logic clk = 1'b0;

  always #(PERIOD / 2.0) clk = !clk;

  logic        rst_n = 1'b0;
  logic        clear = 1'b0;
  logic [6:0]  clear_address = '0;
  logic        pass_start = 1'b0;
  logic [19:0] pool_blocks = '0;
  logic [31:0] case_base = '0;
  logic [31:5] list_base = '0;

  logic [1:0]  command [BANKS];
  logic [7:0]  command_index [BANKS];

  logic [BANKS-1:0]       action_open;
  logic [BANKS-1:0]       action_patch;
  logic [BANKS-1:0]       action_link;
  logic [BANKS-1:0][21:0] action_block;
  logic [BANKS-1:0]       event_dropped;

  // The pass configuration loads with the pass start, as in the list builder
  always @(posedge clk)
    if (pass_start)
      list_base <= case_base[31:5];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    bin_bank #(
      .BANK (2'(b))
    ) u_bank (
      .clk               (clk),
      .rst_n             (rst_n),
      .scan_en           (1'b0),
      .move              (1'b1),
      .command           (command[b]),
      .command_index     (command_index[b]),
      .command_inner     (1'b0),
      .clear             (clear),
      .clear_address     (clear_address),
      .pass_start        (pass_start),
      .pool_blocks       (pool_blocks),
      .list_base         (list_base),
      .demand_ram        (),
      .demand_descriptor (),
      .busy              (),
      .action_ram        (),
      .action_write      (),
      .action_open       (action_open[b]),
      .action_drain      (),
      .action_patch      (action_patch[b]),
      .action_known      (),
      .action_link       (action_link[b]),
      .action_extra      (),
      .action_inner      (),
      .action_slot       (),
      .action_fill       (),
      .action_drain_fill (),
      .action_block      (action_block[b]),
      .action_tail       (),
      .event_entry       (),
      .event_dropped     (event_dropped[b])
    );
  end

  // Rule
  function automatic logic [21:0] pool_block(int bank, int position);
    return 22'(HEAD_BLOCKS + bank * int'(pool_blocks) + position) & INDEX_MASK;
  endfunction

  function automatic bit at_zero(logic [21:0] block);
    return case_base + 32'({block, 5'd0}) == 32'd0;
  endfunction

  // Expected state of each bank
  int position [BANKS];
  int expected_blocks [BANKS];
  int zero_position [BANKS];

  function automatic void expect_bank(int bank);
    expected_blocks[bank] = 0;
    zero_position[bank] = -1;
    for (int p = 0; p < int'(pool_blocks); p++)
      if (at_zero(pool_block(bank, p)))
        zero_position[bank] = p;
      else
        expected_blocks[bank]++;
    position[bank] = 0;
  endfunction

  function automatic logic [21:0] next_expected(int bank);
    if (position[bank] < int'(pool_blocks) && at_zero(pool_block(bank, position[bank])))
      position[bank]++;
    return pool_block(bank, position[bank]);
  endfunction

  function automatic string position_text(int bank);
    return zero_position[bank] < 0 ? "none" : $sformatf("%0d", zero_position[bank]);
  endfunction

  // Observed allocations and drops
  int  allocated [BANKS];
  int  dropped [BANKS];
  int  appends_sent [BANKS];
  bit  watching = 1'b0;
  int  case_errors;
  string first_error;

  int     cases = 0;
  int     failed_cases = 0;
  longint blocks_checked = 0;
  string  failed_names = "";

  function automatic void case_fail(string message);
    if (case_errors == 0)
      first_error = message;
    case_errors++;
  endfunction

  // An append's action record leaves two edges after its command is taken.
  always @(negedge clk)
    if (watching)
      for (int b = 0; b < BANKS; b++) begin
        if (action_open[b] && (action_patch[b] || action_link[b])) begin
          logic [21:0] expected;
          expected = next_expected(b);
          if (dropped[b] > 0)
            case_fail($sformatf("bank %0d allocated block %h after a drop", b, action_block[b]));
          else if (allocated[b] >= expected_blocks[b])
            case_fail($sformatf("bank %0d allocated block %h (address %h) beyond its %0d blocks",
                                b, action_block[b], case_base + 32'({action_block[b], 5'd0}), expected_blocks[b]));
          else if (action_block[b] !== expected)
            case_fail($sformatf("bank %0d block %0d is %h (address %h), the rule gives %h",
                                b, allocated[b], action_block[b], case_base + 32'({action_block[b], 5'd0}), expected));
          position[b]++;
          allocated[b]++;
        end
        if (event_dropped[b])
          dropped[b]++;
      end

  // Initialization, pass start and appends
  // Each bank gets the first round, then one append for each block of the rule
  // and one more, which must find the pool used up.
  task automatic run_case(logic [31:0] base, logic [19:0] pool);
    string name;
    int    total;
    bit    sending;

    name = $sformatf("LIST_BASE %h, POOL_BLOCKS %h", base, pool);

    @(negedge clk);
    for (int address = 0; address < 128; address++) begin
      clear = 1'b1;
      clear_address = 7'(address);
      @(negedge clk);
    end
    clear = 1'b0;

    case_base = base;
    pool_blocks = pool;
    for (int b = 0; b < BANKS; b++) begin
      expect_bank(b);
      allocated[b] = 0;
      dropped[b] = 0;
      appends_sent[b] = 0;
    end
    case_errors = 0;
    first_error = "";
    watching = 1'b1;

    pass_start = 1'b1;
    @(negedge clk);
    pass_start = 1'b0;
    repeat (4) @(negedge clk);

    sending = 1'b1;
    while (sending) begin
      sending = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        if (appends_sent[b] < ROUND_BINS + expected_blocks[b] + 1) begin
          command[b] = COMMAND_APPEND;
          command_index[b] = 8'(appends_sent[b] % ROUND_BINS);
          appends_sent[b]++;
          sending = 1'b1;
        end else
          command[b] = COMMAND_NONE;
      end
      @(negedge clk);
    end
    repeat (6) @(negedge clk);
    watching = 1'b0;

    // Verdict of the case
    total = 0;
    for (int b = 0; b < BANKS; b++) begin
      total += allocated[b];
      if (allocated[b] != expected_blocks[b])
        case_fail($sformatf("bank %0d allocated %0d blocks, the rule gives %0d", b, allocated[b], expected_blocks[b]));
      if (dropped[b] != 1)
        case_fail($sformatf("bank %0d dropped %0d appends, the rule gives the last one alone", b, dropped[b]));
    end
    blocks_checked += total;
    cases++;
    if (case_errors == 0)
      $display("CASE PASS %s: %0d, %0d, %0d and %0d blocks, zero block at position %s, %s, %s, %s",
               name, allocated[0], allocated[1], allocated[2], allocated[3],
               position_text(0), position_text(1), position_text(2), position_text(3));
    else begin
      failed_cases++;
      $display("CASE FAIL %s: %s (%0d errors)", name, first_error, case_errors);
      failed_names = {failed_names, failed_names == "" ? "" : "; ", name};
    end
  endtask

  // Base that puts pool position k of bank b at address 0
  function automatic logic [31:0] zero_at(int bank, int pool, int k);
    return 32'd0 - 32'(32 * (HEAD_BLOCKS + bank * pool + k));
  endfunction

  localparam int POSITIONS [3] = '{0, 7, 15};

  initial begin
    for (int b = 0; b < BANKS; b++) begin
      command[b] = COMMAND_NONE;
      command_index[b] = '0;
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // Cut index 0 at address 0, late in bank 3's pool
    run_case(32'h0000_0000, 20'hF_FFFF);
    run_case(32'h0000_0000, 20'hF_FF01);

    // Cut index 2 at address 0, past bank 3's wrap
    run_case(32'hFFFF_FFC0, 20'hF_FFFF);

    // Zero block first, in the middle and last of each bank
    for (int b = 0; b < BANKS; b++)
      foreach (POSITIONS[index])
        run_case(zero_at(b, 16, POSITIONS[index]), 20'd16);

    // Pools of no block and of one, at address 0 or not
    run_case(zero_at(0, 0, 0), 20'd0);
    run_case(zero_at(2, 1, 0), 20'd1);
    run_case(32'h8000_0000, 20'd1);

    // Nothing passed over: an ordinary base, the head block of bin 1023 at
    // address 0, the block after the last pool at address 0, and base 0 with a
    // small pool, where only bin 0's head block lies at address 0
    run_case(32'h8000_0000, 20'd256);
    run_case(32'hFFFF_8020, 20'd16);
    run_case(zero_at(3, 16, 16), 20'd16);
    run_case(32'h0000_0000, 20'd16);

    if (failed_cases == 0)
      $display("BANKS PASS %0d cases, %0d blocks", cases, blocks_checked);
    else
      $display("BANKS FAIL %0d of %0d cases: %s", failed_cases, cases, failed_names);
    $finish;
  end

endmodule
