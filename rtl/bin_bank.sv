// One bank of bin state: 256 bins in a state RAM, 32 open-block slots and the block allocator.
// A command passes a read stage, which reads the state word and looks the bin up in the slot
// table, and a loop stage, which takes the youngest copy of the word, decides the append and
// writes the new state back. Both stages advance together on move, and the outcome of the loop
// stage leaves as a registered action record for the block buffer and the write queue.

module bin_bank #(
  parameter logic [1:0] BANK = 2'd0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        move,
  input  logic [1:0]  command,
  input  logic [7:0]  command_index,
  input  logic        command_inner,

  input  logic        clear,
  input  logic [6:0]  clear_address,

  input  logic        pass_start,
  input  logic [19:0] pool_blocks,
  input  logic [31:5] list_base,

  output logic [3:0]  demand_ram,
  output logic        demand_descriptor,
  output logic        busy,

  output logic [3:0]  action_ram,
  output logic        action_write,
  output logic        action_open,
  output logic        action_drain,
  output logic        action_patch,
  output logic        action_known,
  output logic        action_link,
  output logic        action_extra,
  output logic        action_inner,
  output logic [4:0]  action_slot,
  output logic [2:0]  action_fill,
  output logic [2:0]  action_drain_fill,
  output logic [21:0] action_block,
  output logic [21:0] action_tail,

  output logic        event_entry,
  output logic        event_dropped
);

  localparam logic [1:0] COMMAND_NONE   = 2'd0;
  localparam logic [1:0] COMMAND_APPEND = 2'd1;
  localparam logic [1:0] COMMAND_FLUSH  = 2'd2;
  localparam logic [1:0] COMMAND_HEAD   = 2'd3;

  // Read stage
  logic [1:0]  read_command;
  logic [7:0]  read_index;
  logic        read_inner;
  logic        read_enable;
  logic [63:0] ram_data;

  always_ff @(posedge clk)
    if (!rst_n)
      read_command <= COMMAND_NONE;
    else if (move)
      read_command <= command;

  // The stage registers load only with a command, because every use of them is qualified by
  // the command that came with them.
  logic read_clock;

  clock_gate u_read_stage_gate (
    .clk         (clk),
    .enable      (move && command != COMMAND_NONE),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_index <= command_index;
    read_inner <= command_inner;
  end

  assign read_enable = read_command == COMMAND_APPEND || read_command == COMMAND_HEAD;

  // Slot table
  logic [31:0]      slot_valid;
  logic [31:0][7:0] slot_owner;
  logic [31:0][2:0] slot_fill;
  logic [4:0]       round_robin;

  // Loop stage registers
  logic [1:0] loop_command;
  logic [7:0] loop_index;
  logic       loop_inner;
  logic       loop_owned;
  logic [4:0] loop_slot;
  logic [2:0] loop_fill;
  logic       loop_victim;

  logic       loop_append;
  logic       loop_flush;
  logic       loop_head;
  logic       loop_full;
  logic [2:0] loop_new_fill;
  logic       loop_applies;

  assign loop_append = loop_command == COMMAND_APPEND;
  assign loop_flush = loop_command == COMMAND_FLUSH;
  assign loop_head = loop_command == COMMAND_HEAD;
  assign loop_full = loop_append && loop_owned && loop_fill == 3'd6;
  assign loop_new_fill = !loop_owned ? 3'd1 : loop_full ? 3'd0 : loop_fill + 3'd1;

  // Slot lookup
  logic [31:0] hit;
  logic        hit_any;
  logic [31:0] slot_match;
  logic [31:0] loop_match;
  logic [31:0] round_robin_match;
  logic [31:0] round_robin_next_match;

  always_comb
    for (int s = 0; s < 32; s++) begin
      hit[s] = slot_valid[s] && slot_owner[s] == read_index;
      slot_match[s] = read_index[4:0] == 5'(s);
      loop_match[s] = loop_slot == 5'(s);
      round_robin_match[s] = round_robin == 5'(s);
      round_robin_next_match[s] = round_robin + 5'd1 == 5'(s);
    end

  assign hit_any = |hit;

  // The loop stage may change the table at the same edge. Both outcomes are selected one-hot
  // from flops, and loop_applies, which depends on the RAM data, only picks one at the end.
  logic        same_bin;
  logic [31:0] hit_after;
  logic        owned_after;
  logic [31:0] select_before;
  logic [31:0] select_after;
  logic [4:0]  slot_before;
  logic [4:0]  slot_after;
  logic [2:0]  fill_before;
  logic [2:0]  fill_after;
  logic        victim_before;
  logic        victim_after;

  assign same_bin = read_index == loop_index;
  assign hit_after = (hit & ~loop_match) | (loop_match & {32{same_bin}});
  assign owned_after = |hit_after;

  always_comb begin
    if (read_command == COMMAND_FLUSH) begin
      select_before = slot_match;
      select_after = slot_match;
    end else begin
      select_before = hit_any ? hit : round_robin_match;
      select_after = owned_after ? hit_after : loop_owned ? round_robin_match : round_robin_next_match;
    end
    slot_before = '0;
    slot_after = '0;
    fill_before = '0;
    fill_after = '0;
    victim_before = 1'b0;
    victim_after = 1'b0;
    for (int s = 0; s < 32; s++) begin
      slot_before = slot_before | ({5{select_before[s]}} & 5'(s));
      slot_after = slot_after | ({5{select_after[s]}} & 5'(s));
      fill_before = fill_before | ({3{select_before[s]}} & slot_fill[s]);
      fill_after = fill_after | ({3{select_after[s]}} & (loop_match[s] ? loop_new_fill : slot_fill[s]));
      victim_before = victim_before || (select_before[s] && slot_valid[s]);
      victim_after = victim_after || (select_after[s] && (slot_valid[s] || loop_match[s]));
    end
  end

  always_ff @(posedge clk)
    if (!rst_n)
      loop_command <= COMMAND_NONE;
    else if (move)
      loop_command <= read_command;

  logic loop_clock;

  clock_gate u_loop_stage_gate (
    .clk         (clk),
    .enable      (move && read_command != COMMAND_NONE),
    .test_enable (scan_en),
    .gated_clk   (loop_clock)
  );

  always_ff @(posedge loop_clock) begin
    loop_index <= read_index;
    loop_inner <= read_inner;
    loop_owned <= loop_applies ? owned_after : hit_any;
    loop_slot <= loop_applies ? slot_after : slot_before;
    loop_fill <= loop_applies ? fill_after : fill_before;
    loop_victim <= loop_applies ? victim_after : victim_before;
  end

  // Word bypass
  logic        held_valid;
  logic [63:0] held_word;
  logic        forward_valid;
  logic [6:0]  forward_address;
  logic [63:0] forward_word;
  logic        forward_upper;
  logic        forward_full;
  logic        older_valid;
  logic [6:0]  older_address;
  logic [63:0] older_word;
  logic [63:0] word;

  always_comb
    if (held_valid)
      word = held_word;
    else if (forward_valid && forward_address == loop_index[7:1])
      word = forward_word;
    else if (older_valid && older_address == loop_index[7:1])
      word = older_word;
    else
      word = ram_data;

  // Append decision
  logic        touched;
  logic [21:0] old_tail;
  logic        needs_block;
  logic        drop;
  logic        commit_append;
  logic [21:0] head_block;
  logic [21:0] new_tail;
  logic [31:0] new_half;
  logic [21:0] next_block;
  logic [19:0] pool_left;
  logic        pool_empty;
  logic        allocate;

  assign touched = loop_index[0] ? word[62] : word[30];
  assign old_tail = loop_index[0] ? word[53:32] : word[21:0];
  assign needs_block = loop_append && (loop_full || (!loop_owned && touched));
  assign drop = needs_block && pool_empty;
  assign loop_applies = loop_append && !drop;
  assign commit_append = move && loop_applies;
  assign allocate = commit_append && needs_block;
  assign head_block = {12'd0, loop_index[7:4], BANK[1], loop_index[3:0], BANK[0]};
  assign new_tail = (loop_owned && !loop_full) ? old_tail : needs_block ? next_block : head_block;
  assign new_half = {1'b0, 1'b1, loop_slot, loop_new_fill, new_tail};

  // Held word while the loop stage waits. The read stage keeps reading its own word meanwhile,
  // so the RAM output no longer belongs to the loop stage after the first cycle of a stall.
  logic held_clock;

  always_ff @(posedge clk)
    if (!rst_n)
      held_valid <= 1'b0;
    else
      held_valid <= !move && loop_command != COMMAND_NONE;

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (!move),
    .test_enable (scan_en),
    .gated_clk   (held_clock)
  );

  always_ff @(posedge held_clock)
    held_word <= word;

  // State write and its two forwarding copies. The write leaves one cycle after the loop stage,
  // and the RAM does not define a read of the word written at the same edge, so the loop stage
  // takes the last two written words by word address (two bins share a word).
  always_ff @(posedge clk)
    if (!rst_n) begin
      forward_valid <= 1'b0;
      older_valid <= 1'b0;
    end else begin
      forward_valid <= clear || commit_append;
      older_valid <= forward_valid;
    end

  // The forwarding copies load only for a write. An append that the pool drops loads them too,
  // because the drop comes from the RAM data, too late for a gate's enable.
  logic forward_clock;
  logic older_clock;

  clock_gate u_forward_gate (
    .clk         (clk),
    .enable      (clear || (move && loop_append)),
    .test_enable (scan_en),
    .gated_clk   (forward_clock)
  );

  clock_gate u_older_gate (
    .clk         (clk),
    .enable      (forward_valid),
    .test_enable (scan_en),
    .gated_clk   (older_clock)
  );

  always_ff @(posedge forward_clock) begin
    if (clear) begin
      forward_address <= clear_address;
      forward_word <= '0;
      forward_full <= 1'b1;
    end else begin
      forward_address <= loop_index[7:1];
      forward_word <= loop_index[0] ? {new_half, word[31:0]} : {word[63:32], new_half};
      forward_full <= 1'b0;
    end
    forward_upper <= loop_index[0];
  end

  always_ff @(posedge older_clock) begin
    older_address <= forward_address;
    older_word <= forward_word;
  end

  logic [63:0] write_mask;

  assign write_mask = forward_full ? '1 : forward_upper ? {32'hFFFF_FFFF, 32'h0} : {32'h0, 32'hFFFF_FFFF};

  state_ram u_state_ram (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (read_enable),
    .read_address  (read_index[7:1]),
    .read_data     (ram_data),
    .write_enable  (forward_valid),
    .write_address (forward_address),
    .write_data    (forward_word),
    .write_mask    (write_mask)
  );

  // Slot table entries
  for (genvar s = 0; s < 32; s++) begin : g_slot
    logic       update;
    logic       entry_clock;
    logic       valid;
    logic [7:0] owner;
    logic [2:0] fill;

    assign update = !rst_n || clear || (commit_append && loop_slot == 5'(s));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (update),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      if (!rst_n || clear)
        valid <= 1'b0;
      else
        valid <= 1'b1;
      owner <= loop_index;
      fill <= loop_new_fill;
    end

    assign slot_valid[s] = valid;
    assign slot_owner[s] = owner;
    assign slot_fill[s] = fill;
  end

  // Block at byte address 0
  // A link of 0 ends a list, so the pool block whose address wraps to 0 is
  // passed over and its bank has one block fewer. Block indices are cut to 22
  // bits, so such a block exists only for LIST_BASE[31:27] all ones and
  // LIST_BASE[26:5] not 0, or for LIST_BASE 0, where it is cut index 0.
  // Each allocation checks whether the block after the one it takes is the
  // zero block, which holds when the one it takes is the complement of
  // LIST_BASE[26:5]. A bank whose first block is the zero block steps past it
  // in the cycle after the pass start, which no append of the pass reaches, so
  // that no check lies on the path from the configuration registers.
  logic        zero_exists;
  logic        start_check;
  logic        start_skip;
  logic        step_skip;

  assign zero_exists = (list_base == '0) || ((&list_base[31:27]) && (|list_base[26:5]));
  assign step_skip = zero_exists && next_block == ~list_base[26:5];
  assign start_skip = start_check && !pool_empty && zero_exists && next_block == ~list_base[26:5] + 22'd1;

  // Allocator
  // The gate opens for every append that may take a slot or a block, whether or not the pool
  // drops it, so that its enable does not wait for the RAM data.
  logic allocator_clock;

  clock_gate u_allocator_gate (
    .clk         (clk),
    .enable      (!rst_n || clear || pass_start || start_check || (loop_append && (loop_full || !loop_owned))),
    .test_enable (scan_en),
    .gated_clk   (allocator_clock)
  );

  always_ff @(posedge allocator_clock)
    if (!rst_n)
      start_check <= 1'b0;
    else
      start_check <= pass_start;

  always_ff @(posedge allocator_clock)
    if (!rst_n || clear)
      round_robin <= '0;
    else if (commit_append && !loop_owned)
      round_robin <= round_robin + 5'd1;

  always_ff @(posedge allocator_clock)
    if (!rst_n) begin
      pool_left <= '0;
      pool_empty <= 1'b1;
    end else if (pass_start) begin
      pool_left <= pool_blocks;
      pool_empty <= pool_blocks == '0;
    end else if (allocate) begin
      pool_left <= pool_left - 20'd1 - 20'(step_skip);
      pool_empty <= pool_left == 20'd1 || (step_skip && pool_left == 20'd2);
    end else if (start_skip) begin
      pool_left <= pool_left - 20'd1;
      pool_empty <= pool_left == 20'd1;
    end

  always_ff @(posedge allocator_clock)
    if (pass_start)
      next_block <= 22'd1024 + 22'(BANK) * {2'b00, pool_blocks};
    else if (allocate)
      next_block <= next_block + 22'd1 + 22'(step_skip);
    else if (start_skip)
      next_block <= next_block + 22'd1;

  // Action record
  logic drain_now;
  logic patch_now;

  assign drain_now = (loop_applies && (loop_full || (!loop_owned && loop_victim)))
                  || (loop_flush && loop_victim)
                  || (loop_head && !touched);
  assign patch_now = loop_applies && !loop_owned && touched;

  always_ff @(posedge clk)
    if (!rst_n) begin
      action_ram <= '0;
      action_write <= 1'b0;
      action_open <= 1'b0;
      action_drain <= 1'b0;
      action_patch <= 1'b0;
      event_entry <= 1'b0;
      event_dropped <= 1'b0;
    end else begin
      action_ram <= (move && !drop) ? demand_ram : 4'd0;
      action_write <= commit_append && !loop_full;
      action_open <= commit_append && (!loop_owned || loop_full);
      action_drain <= move && drain_now;
      action_patch <= move && patch_now;
      event_entry <= commit_append;
      event_dropped <= move && drop;
    end

  // The record's fields are read only under its flags, which a loop stage without a command
  // never sets.
  logic action_clock;

  clock_gate u_action_gate (
    .clk         (clk),
    .enable      (move && loop_command != COMMAND_NONE),
    .test_enable (scan_en),
    .gated_clk   (action_clock)
  );

  always_ff @(posedge action_clock) begin
    action_known <= loop_full || loop_head;
    action_link <= loop_full;
    action_extra <= loop_full;
    action_inner <= loop_inner;
    action_slot <= loop_slot;
    action_fill <= loop_owned ? loop_fill : 3'd0;
    action_drain_fill <= loop_head ? 3'd0 : loop_full ? 3'd6 : loop_fill;
    action_block <= new_tail;
    action_tail <= loop_head ? head_block : old_tail;
  end

  // Requests that the loop stage queues. Only a drop, which needs the RAM data, makes the
  // demand larger than what is queued, so the action record takes it as its request mask.
  logic [7:0] word_mask;
  logic [7:0] below_fill;
  logic [3:0] folded;

  always_comb
    case (loop_fill)
      3'd0:    below_fill = 8'h00;
      3'd1:    below_fill = 8'h01;
      3'd2:    below_fill = 8'h03;
      3'd3:    below_fill = 8'h07;
      3'd4:    below_fill = 8'h0F;
      3'd5:    below_fill = 8'h1F;
      3'd6:    below_fill = 8'h3F;
      default: below_fill = 8'h7F;
    endcase

  always_comb
    if (loop_full)
      word_mask = pool_empty ? 8'h00 : 8'hBF;
    else if (loop_append && loop_owned)
      word_mask = 8'h01 << loop_fill;
    else if (loop_append)
      word_mask = 8'h81 | (loop_victim ? below_fill : 8'h00);
    else if (loop_flush && loop_victim)
      word_mask = 8'h80 | below_fill;
    else
      word_mask = 8'h00;

  assign folded = word_mask[3:0] | word_mask[7:4];

  // Word k of the slot lies in RAM (k + slot) mod 4. The rotation is written as an AND-OR so
  // that an idle loop stage with an unset slot still gives no demand in four-state simulation.
  always_comb
    for (int r = 0; r < 4; r++) begin
      demand_ram[r] = 1'b0;
      for (int k = 0; k < 4; k++)
        demand_ram[r] = demand_ram[r] || (folded[k] && 2'(k) + loop_slot[1:0] == 2'(r));
    end

  assign demand_descriptor = (loop_full && !pool_empty)
                          || (loop_append && !loop_owned)
                          || (loop_flush && loop_victim)
                          || loop_head;

  assign busy = read_command != COMMAND_NONE
             || loop_command != COMMAND_NONE
             || action_write
             || action_open
             || action_drain
             || action_patch;

endmodule
