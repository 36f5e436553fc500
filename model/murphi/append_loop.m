-- Append loop of one bank, cycle by cycle

-- Two words of two bins each, so that partner bins and other words meet
const
  WORD_COUNT: 2;
  BIN_COUNT: 4;
  SLOT_COUNT: 2;
  POOL_COUNT: 3;
  BLOCK_ENTRIES: 2;

  -- Set to 1 to drop the older bypass register, or BYPASS_BY_WORD to false
  -- to match bypass entries by bin. Either one misses a write that lands at
  -- the same edge as the read of its word.
  BYPASS_DEPTH: 2;
  BYPASS_BY_WORD: true;

type
  BinIndex: 0..BIN_COUNT - 1;
  WordAddress: 0..WORD_COUNT - 1;
  HalfIndex: 0..1;
  SlotIndex: 0..SLOT_COUNT - 1;
  FillCount: 0..BLOCK_ENTRIES - 1;
  PoolCount: 0..POOL_COUNT;

  -- Block b < BIN_COUNT is the head of bin b, the rest the pool
  BlockIndex: 0..BIN_COUNT + POOL_COUNT - 1;

  BinState: record
    tail: BlockIndex;
    fill: FillCount;
    slot: SlotIndex;
    touched: boolean;
  end;

  StateWord: array [HalfIndex] of BinState;

  SlotState: record
    valid: boolean;
    owner: BinIndex;
    fill: FillCount;
  end;

  UpdateStage: record
    valid: boolean;
    bin: BinIndex;
  end;

  WriteStage: record
    valid: boolean;
    bin: BinIndex;
    word: WordAddress;
    data: StateWord;
  end;

var
  -- State RAM and its read data register
  ram: array [WordAddress] of StateWord;
  read_data: StateWord;

  -- Pipeline: update stage, write register and the word written at the last edge
  update: UpdateStage;
  write_stage: WriteStage;
  written: WriteStage;

  slots: array [SlotIndex] of SlotState;
  round_robin: SlotIndex;
  pool_used: PoolCount;

  -- Sequential reference, updated as each append leaves the update stage
  reference: array [BinIndex] of BinState;

function word_of(bin: BinIndex): WordAddress;
begin
  return bin / 2;
end;

function half_of(bin: BinIndex): HalfIndex;
begin
  return bin % 2;
end;

function bypass_hit(stage: WriteStage; bin: BinIndex): boolean;
begin
  if !stage.valid then
    return false;
  end;
  if BYPASS_BY_WORD then
    return stage.word = word_of(bin);
  end;
  return stage.bin = bin;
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

procedure clear_write_stage(var stage: WriteStage);
begin
  undefine stage;
  stage.valid := false;
end;

-- One clock cycle. The next state is registered before the RAM's write
-- port, so a word reaches the RAM one edge after it leaves the update stage,
-- and a read sampled at that edge is unknown. That is why two words are kept.

procedure clock(enter: boolean; entering_bin: BinIndex);
var
  source: StateWord;
  view: BinState;
  next: BinState;
  result: WriteStage;
  bin: BinIndex;
  half: HalfIndex;
  owned: boolean;
  slot: SlotIndex;
  needs_block: boolean;
  read_word: WordAddress;
begin
  clear_write_stage(result);

  -- Update stage
  if update.valid then
    bin := update.bin;
    half := half_of(bin);

    if bypass_hit(write_stage, bin) then
      source := write_stage.data;
    elsif BYPASS_DEPTH = 2 & bypass_hit(written, bin) then
      source := written.data;
    else
      source := read_data;
    end;

    if isundefined(source[half].touched) then
      error "append used a read of a word written at the same edge";
    end;
    view := source[half];
    if view != reference[bin] then
      error "append did not see the state left by an earlier append";
    end;

    -- Ownership from the slot table
    owned := owned_slot_exists(bin);
    if owned then
      slot := owned_slot(bin);
      if view.slot != slot | view.fill != slots[slot].fill then
        error "state word and slot table disagree";
      end;
      needs_block := view.fill = BLOCK_ENTRIES - 1;
    else
      needs_block := view.touched;
    end;

    -- A drop writes nothing
    if !(needs_block & pool_used = POOL_COUNT) then
      next := view;

      if owned & !needs_block then
        next.fill := view.fill + 1;
        slots[slot].fill := next.fill;
      elsif owned then
        next.tail := BIN_COUNT + pool_used;
        pool_used := pool_used + 1;
        next.fill := 0;
        slots[slot].fill := 0;
      else
        slot := round_robin;
        round_robin := (round_robin + 1) % SLOT_COUNT;
        if needs_block then
          next.tail := BIN_COUNT + pool_used;
          pool_used := pool_used + 1;
        else
          next.tail := bin;
        end;
        next.fill := 1;
        next.slot := slot;
        next.touched := true;
        slots[slot].valid := true;
        slots[slot].owner := bin;
        slots[slot].fill := next.fill;
      end;

      reference[bin] := next;
      result.valid := true;
      result.bin := bin;
      result.word := word_of(bin);
      result.data := source;
      result.data[half] := next;
    end;
  end;

  -- Read sampled at the edge, unknown if the same word is written there
  if enter then
    read_word := word_of(entering_bin);
    if write_stage.valid & write_stage.word = read_word then
      undefine read_data;
    else
      read_data := ram[read_word];
    end;
  else
    undefine read_data;
  end;

  -- Masked write of the write register
  if write_stage.valid then
    ram[write_stage.word][half_of(write_stage.bin)] := write_stage.data[half_of(write_stage.bin)];
  end;

  -- Shift
  if BYPASS_DEPTH = 2 then
    written := write_stage;
  end;
  write_stage := result;
  undefine update;
  update.valid := enter;
  if enter then
    update.bin := entering_bin;
  end;
end;

ruleset bin: BinIndex do
  rule "append enters"
  begin
    clock(true, bin);
  end;
end;

rule "no append"
begin
  clock(false, 0);
end;

-- After initialization every word is zero

startstate
var
  zero: BinState;
begin
  zero.tail := 0;
  zero.fill := 0;
  zero.slot := 0;
  zero.touched := false;
  for w: WordAddress do
    for h: HalfIndex do
      ram[w][h] := zero;
    end;
  end;
  for b: BinIndex do
    reference[b] := zero;
  end;
  for s: SlotIndex do
    undefine slots[s];
    slots[s].valid := false;
  end;
  undefine read_data;
  undefine update;
  update.valid := false;
  clear_write_stage(write_stage);
  clear_write_stage(written);
  round_robin := 0;
  pool_used := 0;
end;

-- Ownership

invariant "a bin owns at most one slot"
  forall s: SlotIndex do forall t: SlotIndex do
    (s != t & slots[s].valid & slots[t].valid) -> slots[s].owner != slots[t].owner
  end end;

invariant "an owned slot matches its owner's state"
  forall s: SlotIndex do
    slots[s].valid ->
      (reference[slots[s].owner].touched
       & reference[slots[s].owner].slot = s
       & reference[slots[s].owner].fill = slots[s].fill)
  end;

invariant "pool blocks are handed out once"
  forall b: BinIndex do forall c: BinIndex do
    (b != c & reference[b].tail >= BIN_COUNT) -> reference[b].tail != reference[c].tail
  end end;
