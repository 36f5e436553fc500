-- List writes of one bank, from appends to the L2 image

-- The design has seven entries a block and 32 slots a bank. Two entries
-- and two slots are enough for completions, evictions and patches to meet.
const
  BIN_COUNT: 3;
  SLOT_COUNT: 2;
  POOL_COUNT: 3;
  BLOCK_ENTRIES: 2;
  APPEND_LIMIT: 8;
  RAM_QUEUE_DEPTH: 6;
  WRITE_QUEUE_DEPTH: 3;
  OUTSTANDING_LIMIT: 2;

  -- Set false to queue a drain only when its read data returns. That is the
  -- ordering fault in which a patch overtakes the block it patches.
  RESERVE_DRAIN_PLACE: true;

  BLOCK_COUNT: BIN_COUNT + POOL_COUNT;
  ENTRY_VALUES: BIN_COUNT * APPEND_LIMIT;

type
  BinIndex: 0..BIN_COUNT - 1;
  SlotIndex: 0..SLOT_COUNT - 1;
  WordIndex: 0..BLOCK_ENTRIES - 1;
  FillCount: 0..BLOCK_ENTRIES;
  PoolCount: 0..POOL_COUNT;
  AppendCount: 0..APPEND_LIMIT;

  -- Blocks 1 to BIN_COUNT are the heads, the rest the pool. Link 0 ends a list.
  BlockIndex: 1..BLOCK_COUNT;
  Link: 0..BLOCK_COUNT;

  -- Entry 0 is empty. Entry k of bin b is b * APPEND_LIMIT + k.
  Entry: 0..ENTRY_VALUES;

  BinState: record
    touched: boolean;
    tail: BlockIndex;
  end;

  SlotState: record
    valid: boolean;
    owner: BinIndex;
    fill: FillCount;
  end;

  RamKind: enum { RAM_ENTRY, RAM_LINK_WORD, RAM_DRAIN };

  RamRequest: record
    kind: RamKind;
    slot: SlotIndex;
    word: WordIndex;
    entry: Entry;
    block: BlockIndex;
    fill: FillCount;
    link: Link;
  end;

  WriteKind: enum { WRITE_BLOCK, WRITE_PATCH };

  WriteRequest: record
    kind: WriteKind;
    ready: boolean;
    block: BlockIndex;
    entries: array [WordIndex] of Entry;
    link: Link;
  end;

  L2Block: record
    written: boolean;
    patched: boolean;
    entries: array [WordIndex] of Entry;
    link: Link;
  end;

  Phase: enum { PASS_OPEN, PASS_END, PASS_DONE };

var
  phase: Phase;
  appends: AppendCount;
  expected: array [BinIndex] of AppendCount;
  head_written: array [BinIndex] of boolean;

  bins: array [BinIndex] of BinState;
  slots: array [SlotIndex] of SlotState;
  round_robin: SlotIndex;
  pool_used: PoolCount;

  -- Block RAM contents of each slot: entry words and word 7
  slot_entries: array [SlotIndex] of array [WordIndex] of Entry;
  slot_block: array [SlotIndex] of BlockIndex;

  -- The four block RAMs are one in-order queue here. Every word lives in
  -- one RAM and each RAM keeps its own order, so a drain reads the same data.
  ram_queue: array [0..RAM_QUEUE_DEPTH - 1] of RamRequest;
  ram_count: 0..RAM_QUEUE_DEPTH;

  write_queue: array [0..WRITE_QUEUE_DEPTH - 1] of WriteRequest;
  write_count: 0..WRITE_QUEUE_DEPTH;

  -- AXI requests on their way to the L2, and responses on their way back
  request_channel: array [0..OUTSTANDING_LIMIT - 1] of WriteRequest;
  request_count: 0..OUTSTANDING_LIMIT;
  response_count: 0..OUTSTANDING_LIMIT;
  outstanding: 0..OUTSTANDING_LIMIT;

  l2: array [BlockIndex] of L2Block;

-- Helpers

function head_block(bin: BinIndex): BlockIndex;
begin
  return bin + 1;
end;

function entry_of(bin: BinIndex; count: AppendCount): Entry;
begin
  return bin * APPEND_LIMIT + count;
end;

function owned_slot_exists(bin: BinIndex): boolean;
begin
  return exists s: SlotIndex do slots[s].valid & slots[s].owner = bin end;
end;

function owned_slot(bin: BinIndex): SlotIndex;
begin
  for s: SlotIndex do
    if slots[s].valid & slots[s].owner = bin then
      return s;
    end;
  end;
  error "no slot owned by the bin";
end;

-- Queue operations

procedure push_ram(kind: RamKind; slot: SlotIndex);
begin
  assert ram_count < RAM_QUEUE_DEPTH "RAM queue overflow";
  undefine ram_queue[ram_count];
  ram_queue[ram_count].kind := kind;
  ram_queue[ram_count].slot := slot;
  ram_count := ram_count + 1;
end;

procedure pop_ram();
begin
  for i: 0..RAM_QUEUE_DEPTH - 2 do
    ram_queue[i] := ram_queue[i + 1];
  end;
  undefine ram_queue[RAM_QUEUE_DEPTH - 1];
  ram_count := ram_count - 1;
end;

procedure push_write(request: WriteRequest);
begin
  assert write_count < WRITE_QUEUE_DEPTH "write queue overflow";
  write_queue[write_count] := request;
  write_count := write_count + 1;
end;

procedure pop_write();
begin
  for i: 0..WRITE_QUEUE_DEPTH - 2 do
    write_queue[i] := write_queue[i + 1];
  end;
  undefine write_queue[WRITE_QUEUE_DEPTH - 1];
  write_count := write_count - 1;
end;

-- Bank actions

procedure write_entry(slot: SlotIndex; word: WordIndex; entry: Entry);
begin
  push_ram(RAM_ENTRY, slot);
  ram_queue[ram_count - 1].word := word;
  ram_queue[ram_count - 1].entry := entry;
end;

procedure write_link_word(slot: SlotIndex; block: BlockIndex);
begin
  push_ram(RAM_LINK_WORD, slot);
  ram_queue[ram_count - 1].block := block;
end;

procedure queue_drain(slot: SlotIndex; fill: FillCount; link: Link);
var
  request: WriteRequest;
begin
  push_ram(RAM_DRAIN, slot);
  ram_queue[ram_count - 1].fill := fill;
  ram_queue[ram_count - 1].link := link;
  if RESERVE_DRAIN_PLACE then
    undefine request;
    request.kind := WRITE_BLOCK;
    request.ready := false;
    push_write(request);
  end;
end;

procedure queue_patch(block: BlockIndex; link: Link);
var
  request: WriteRequest;
begin
  undefine request;
  request.kind := WRITE_PATCH;
  request.ready := true;
  request.block := block;
  request.link := link;
  push_write(request);
end;

procedure take_slot(bin: BinIndex; block: BlockIndex; entry: Entry);
var
  slot: SlotIndex;
begin
  slot := round_robin;
  round_robin := (round_robin + 1) % SLOT_COUNT;

  if slots[slot].valid then
    queue_drain(slot, slots[slot].fill, 0);
  end;

  write_link_word(slot, block);
  write_entry(slot, 0, entry);
  slots[slot].valid := true;
  slots[slot].owner := bin;
  slots[slot].fill := 1;
end;

-- Appends. An append waits until both queues have room for all it can issue

ruleset bin: BinIndex do
  rule "append"
    phase = PASS_OPEN & appends < APPEND_LIMIT
    & ram_count + 3 <= RAM_QUEUE_DEPTH
    & write_count + 2 <= WRITE_QUEUE_DEPTH
  ==>
  var
    owned: boolean;
    slot: SlotIndex;
    needs_block: boolean;
    next_block: BlockIndex;
    entry: Entry;
  begin
    appends := appends + 1;
    owned := owned_slot_exists(bin);
    if owned then
      slot := owned_slot(bin);
      needs_block := slots[slot].fill = BLOCK_ENTRIES - 1;
    else
      needs_block := bins[bin].touched;
    end;

    -- A drop changes nothing
    if !(needs_block & pool_used = POOL_COUNT) then
      expected[bin] := expected[bin] + 1;
      entry := entry_of(bin, expected[bin]);
      if needs_block then
        next_block := BIN_COUNT + 1 + pool_used;
        pool_used := pool_used + 1;
      end;

      if owned & !needs_block then
        write_entry(slot, slots[slot].fill, entry);
        slots[slot].fill := slots[slot].fill + 1;
      elsif owned then
        write_entry(slot, slots[slot].fill, entry);
        queue_drain(slot, BLOCK_ENTRIES, next_block);
        write_link_word(slot, next_block);
        slots[slot].fill := 0;
        bins[bin].tail := next_block;
      elsif !needs_block then
        take_slot(bin, head_block(bin), entry);
        bins[bin].touched := true;
        bins[bin].tail := head_block(bin);
      else
        take_slot(bin, next_block, entry);
        queue_patch(bins[bin].tail, next_block);
        bins[bin].tail := next_block;
      end;
    end;
  end;
end;

-- End of pass

rule "end of pass marker"
  phase = PASS_OPEN
==>
begin
  phase := PASS_END;
end;

ruleset slot: SlotIndex do
  rule "end of pass drain"
    phase = PASS_END & slots[slot].valid
    & ram_count < RAM_QUEUE_DEPTH & write_count < WRITE_QUEUE_DEPTH
  ==>
  begin
    queue_drain(slot, slots[slot].fill, 0);
    undefine slots[slot];
    slots[slot].valid := false;
  end;
end;

ruleset bin: BinIndex do
  rule "end of pass head block"
    phase = PASS_END & !bins[bin].touched & !head_written[bin]
    & write_count < WRITE_QUEUE_DEPTH
  ==>
  var
    request: WriteRequest;
  begin
    request.kind := WRITE_BLOCK;
    request.ready := true;
    request.block := head_block(bin);
    for w: WordIndex do
      request.entries[w] := 0;
    end;
    request.link := 0;
    push_write(request);
    head_written[bin] := true;
  end;
end;

-- Block RAM queue, served in order with any latency

rule "block RAM serves its oldest request"
  ram_count > 0
  & (RESERVE_DRAIN_PLACE | ram_queue[0].kind != RAM_DRAIN | write_count < WRITE_QUEUE_DEPTH)
==>
var
  request: RamRequest;
  data: WriteRequest;
  place: 0..WRITE_QUEUE_DEPTH;
begin
  request := ram_queue[0];
  pop_ram();

  switch request.kind
  case RAM_ENTRY:
    slot_entries[request.slot][request.word] := request.entry;

  case RAM_LINK_WORD:
    slot_block[request.slot] := request.block;

  case RAM_DRAIN:
    assert !isundefined(slot_block[request.slot]) "drain read an unwritten word 7";
    data.kind := WRITE_BLOCK;
    data.ready := true;
    data.block := slot_block[request.slot];
    for w: WordIndex do
      if w < request.fill then
        assert !isundefined(slot_entries[request.slot][w]) "drain read an unwritten entry";
        data.entries[w] := slot_entries[request.slot][w];
      else
        data.entries[w] := 0;
      end;
    end;
    data.link := request.link;

    if RESERVE_DRAIN_PLACE then
      place := WRITE_QUEUE_DEPTH;
      for i: 0..WRITE_QUEUE_DEPTH - 1 do
        if place = WRITE_QUEUE_DEPTH & i < write_count then
          if write_queue[i].kind = WRITE_BLOCK & !write_queue[i].ready then
            place := i;
          end;
        end;
      end;
      if place = WRITE_QUEUE_DEPTH then
        error "drain data with no place waiting for it";
      end;
      write_queue[place] := data;
    else
      push_write(data);
    end;
  end;
end;

-- Write master and L2

rule "issue the oldest write"
  write_count > 0 & write_queue[0].ready & outstanding < OUTSTANDING_LIMIT
==>
begin
  request_channel[request_count] := write_queue[0];
  request_count := request_count + 1;
  outstanding := outstanding + 1;
  pop_write();
end;

rule "L2 takes a write"
  request_count > 0
==>
var
  request: WriteRequest;
begin
  request := request_channel[0];
  for i: 0..OUTSTANDING_LIMIT - 2 do
    request_channel[i] := request_channel[i + 1];
  end;
  undefine request_channel[OUTSTANDING_LIMIT - 1];
  request_count := request_count - 1;

  switch request.kind
  case WRITE_BLOCK:
    if l2[request.block].written then
      error "block written twice";
    end;
    if l2[request.block].patched then
      error "a drain overwrote the patch of its link";
    end;
    l2[request.block].written := true;
    l2[request.block].entries := request.entries;
    l2[request.block].link := request.link;

  case WRITE_PATCH:
    if l2[request.block].patched then
      error "link patched twice";
    end;
    l2[request.block].patched := true;
    l2[request.block].link := request.link;
  end;

  assert response_count < OUTSTANDING_LIMIT "response channel overflow";
  response_count := response_count + 1;
end;

rule "write response"
  response_count > 0
==>
begin
  if outstanding = 0 then
    error "write response with no write outstanding";
  end;
  response_count := response_count - 1;
  outstanding := outstanding - 1;
end;

-- Pass completion and list check

rule "pass done"
  phase = PASS_END
  & (forall s: SlotIndex do !slots[s].valid end)
  & (forall b: BinIndex do bins[b].touched | head_written[b] end)
  & ram_count = 0 & write_count = 0 & outstanding = 0
==>
var
  block: Link;
  count: AppendCount;
  reached: array [BlockIndex] of boolean;
begin
  for k: BlockIndex do
    reached[k] := false;
  end;

  for b: BinIndex do
    block := head_block(b);
    count := 0;
    for step: 0..BLOCK_COUNT do
      if block != 0 then
        if step = BLOCK_COUNT then
          error "list does not end";
        end;
        if !l2[block].written then
          error "list reaches a block that was never written";
        end;
        if reached[block] then
          error "block reached twice";
        end;
        reached[block] := true;
        for w: WordIndex do
          if l2[block].entries[w] != 0 then
            if count = expected[b] then
              error "list holds more entries than were appended";
            end;
            count := count + 1;
            if l2[block].entries[w] != entry_of(b, count) then
              error "list entry out of order or from another bin";
            end;
          end;
        end;
        block := l2[block].link;
      end;
    end;
    if count != expected[b] then
      error "list misses entries";
    end;
  end;

  for k: BlockIndex do
    if k <= BIN_COUNT + pool_used & !reached[k] then
      error "allocated block not on any list";
    end;
    if k > BIN_COUNT + pool_used & l2[k].written then
      error "unallocated block written";
    end;
  end;

  phase := PASS_DONE;
end;

-- Next pass

procedure initialize();
begin
  phase := PASS_OPEN;
  appends := 0;
  round_robin := 0;
  pool_used := 0;
  ram_count := 0;
  write_count := 0;
  request_count := 0;
  response_count := 0;
  outstanding := 0;
  undefine slot_entries;
  undefine slot_block;
  undefine ram_queue;
  undefine write_queue;
  undefine request_channel;
  for b: BinIndex do
    expected[b] := 0;
    head_written[b] := false;
    undefine bins[b];
    bins[b].touched := false;
  end;
  for s: SlotIndex do
    undefine slots[s];
    slots[s].valid := false;
  end;
  for k: BlockIndex do
    undefine l2[k];
    l2[k].written := false;
    l2[k].patched := false;
  end;
end;

rule "next pass"
  phase = PASS_DONE
==>
begin
  initialize();
end;

startstate
begin
  initialize();
end;

-- Properties

invariant "outstanding writes match the channels"
  outstanding = request_count + response_count;

invariant "a bin owns at most one slot"
  forall s: SlotIndex do forall t: SlotIndex do
    (s != t & slots[s].valid & slots[t].valid) -> slots[s].owner != slots[t].owner
  end end;

liveness "every pass completes"
  phase = PASS_DONE;
