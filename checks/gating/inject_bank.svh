// Random values in the bank's gated fields whenever their qualifier is low
// Included at the end of a copy of bin_bank. After every edge, each field group whose
// command, valid bit or action flags are low gets new random bits, so any reader that takes
// it unqualified sees a changing value.

  longint injections = 0;

  always @(posedge clk) begin
    #0.1;
    if (read_command == COMMAND_NONE) begin
      read_index = 8'($urandom);
      read_inner = 1'($urandom);
      injections++;
    end
    if (loop_command == COMMAND_NONE) begin
      loop_index = 8'($urandom);
      loop_inner = 1'($urandom);
      loop_owned = 1'($urandom);
      loop_slot = 5'($urandom);
      loop_fill = 3'($urandom);
      loop_victim = 1'($urandom);
      injections++;
    end
    if (!forward_valid) begin
      forward_address = 7'($urandom);
      forward_word = {$urandom, $urandom};
      forward_full = 1'($urandom);
      forward_upper = 1'($urandom);
      injections++;
    end
    if (!older_valid) begin
      older_address = 7'($urandom);
      older_word = {$urandom, $urandom};
      injections++;
    end
    if (!action_write && !action_open && !action_drain && !action_patch && action_ram == 4'd0) begin
      action_known = 1'($urandom);
      action_link = 1'($urandom);
      action_extra = 1'($urandom);
      action_inner = 1'($urandom);
      action_slot = 5'($urandom);
      action_fill = 3'($urandom);
      action_drain_fill = 3'($urandom);
      action_block = 22'($urandom);
      action_tail = 22'($urandom);
      injections++;
    end
  end

  final
    $display("INJECT bank %0d: %0d field groups overwritten", BANK, injections);
