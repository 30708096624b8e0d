-- ----------------------------------------------------------------------------
-- transient_ring.m  transient ring write, freeze, readout and release
-- ----------------------------------------------------------------------------

-- ============================================================================
-- sizes
-- ============================================================================
const
  BLOCKS              : 4;
  RECORDS             : 2;
  TAGS                : 2;
  WINDOW              : 2;
  PASSES              : 3;
  COUNT_BLOCKS        : BLOCKS * PASSES;
  COUNT_RECORDS       : COUNT_BLOCKS * RECORDS;
  RESTARTS            : 1;
  ABORTS              : 1;
  CLEARING_AT_RESTART : true;
  RESTART_BLOCK_CHECK : true;

  -- Planted protocol errors, each of which must fail the check.
  --   0  none
  --   1  the writer looks only at the window, not at the frame that the
  --      readout is finishing after a restart
  --   2  a block counts as complete once the writer has passed its last
  --      record, before its last burst is written
  --   3  the readout releases a block when its frame starts
  --   4  the writer marks a block valid that it began after its record 0
  --   5  an abort leaves the valid bits of the unsent blocks set
  --   6  the readout also waits for a block to become valid
  --   7  the writer looks at that frame at record 0 only, not at its first
  --      record after a restart
  PLANT               : 0;

type
  slot_t     : 0 .. BLOCKS - 1;
  record_t   : 0 .. RECORDS - 1;
  block_t    : 0 .. COUNT_BLOCKS - 1;
  bound_t    : 0 .. COUNT_BLOCKS;
  count_t    : 0 .. COUNT_RECORDS - 1;
  position_t : 0 .. COUNT_RECORDS;
  tag_t      : 0 .. TAGS - 1;

  -- block and sent are not stored in the design; the checks use them
  entry_t : record
    valid : boolean;
    tag   : tag_t;
    mask  : boolean;
    bank  : boolean;
    block : block_t;
    sent  : boolean;
  end;

  readout_state_t : enum { READ_IDLE, READ_WAIT, READ_READY, READ_STREAM,
                           READ_RELEASE, READ_ABANDON };

-- ============================================================================
-- state
-- ============================================================================
var
  -- every record holds the count it was written with
  ram   : array [slot_t] of array [record_t] of count_t;
  table : array [slot_t] of entry_t;

  writer : record
    running  : boolean;
    next     : position_t;
    first    : boolean;
    dropping : boolean;
    whole    : boolean;
    mask     : boolean;
  end;

  -- a record on its way to the SDRAM, with its table update
  write_buffer : record
    full           : boolean;
    slot           : slot_t;
    index          : record_t;
    count          : count_t;
    begins         : boolean;
    ends           : boolean;
    mask           : boolean;
    before_restart : boolean;
  end;

  freeze : record
    open     : boolean;
    first    : block_t;
    last     : block_t;
    released : bound_t;
  end;

  readout : record
    state    : readout_state_t;
    current  : block_t;
    last     : block_t;
    mask     : boolean;
    bank     : boolean;
    abort    : boolean;
    stopping : boolean;
  end;

  clearing : record
    running : boolean;
    slot    : slot_t;
    left    : 0 .. BLOCKS;
  end;

  data_path_running : boolean;
  restart_block     : block_t;
  restarts_left     : 0 .. RESTARTS;
  aborts_left       : 0 .. ABORTS;

-- ============================================================================
-- record contents
-- ============================================================================
function record_mask(count : count_t) : boolean;
begin
  return count % 3 = 0;
end;

function block_mask(block : block_t) : boolean;
begin
  return exists index : record_t do record_mask(block * RECORDS + index) end;
end;

function block_bank(block : block_t) : boolean;
begin
  return (block / 2) % 2 = 1;
end;

function block_tag(block : block_t) : tag_t;
begin
  return (block / BLOCKS) % TAGS;
end;

-- ============================================================================
-- positions
-- ============================================================================
-- Records of this pass below this count are in the SDRAM.
function written() : position_t;
begin
  if write_buffer.full & !write_buffer.before_restart then
    return write_buffer.count;
  end;
  return writer.next;
end;

function block_complete(block : block_t) : boolean;
begin
  if PLANT = 2 then
    return writer.next > block * RECORDS + RECORDS - 1;
  end;
  return written() > block * RECORDS + RECORDS - 1;
end;

function unreleased(block : block_t) : boolean;
begin
  return freeze.open & block >= freeze.released & block >= freeze.first &
         block <= freeze.last;
end;

-- the writer's decision at the first record of a block
function frozen_before(slot : slot_t; now : block_t) : boolean;
begin
  return exists block : block_t do
    unreleased(block) & block % BLOCKS = slot & block < now
  end;
end;

-- what the checks call frozen
function frozen_from(slot : slot_t; lowest : block_t) : boolean;
begin
  return exists block : block_t do
    unreleased(block) & block % BLOCKS = slot & block >= lowest &
    block_complete(block)
  end;
end;

function streaming(slot : slot_t) : boolean;
begin
  return readout.state = READ_STREAM & readout.current % BLOCKS = slot;
end;

-- ============================================================================
-- idle fields
-- ============================================================================
procedure clear_entry(slot : slot_t);
begin
  table[slot].valid := false;
  undefine table[slot].tag;
  undefine table[slot].mask;
  undefine table[slot].bank;
  undefine table[slot].block;
  undefine table[slot].sent;
end;

procedure readout_idle();
begin
  readout.state := READ_IDLE;
  undefine readout.current;
  undefine readout.last;
  undefine readout.mask;
  undefine readout.bank;
  readout.abort := false;
  readout.stopping := false;
end;

procedure freeze_end();
begin
  freeze.open := false;
  undefine freeze.first;
  undefine freeze.last;
  undefine freeze.released;
end;

procedure write_buffer_empty();
begin
  write_buffer.full := false;
  undefine write_buffer.slot;
  undefine write_buffer.index;
  undefine write_buffer.count;
  undefine write_buffer.begins;
  undefine write_buffer.ends;
  undefine write_buffer.mask;
  undefine write_buffer.before_restart;
end;

procedure writer_block_idle();
begin
  undefine writer.dropping;
  undefine writer.whole;
  undefine writer.mask;
end;

procedure clearing_idle();
begin
  clearing.running := false;
  undefine clearing.slot;
  undefine clearing.left;
end;

-- ============================================================================
-- shared steps
-- ============================================================================
procedure release(block : block_t);
begin
  if !freeze.open then
    error "release without a window";
  end;
  if block != freeze.released then
    error "release out of order";
  end;
  freeze.released := freeze.released + 1;
end;

procedure window_end();
begin
  if !freeze.open then
    error "window end without a window";
  end;
  freeze_end();
end;

procedure clearing_start();
begin
  clearing.running := true;
  clearing.slot := 0;
  clearing.left := BLOCKS;
end;

-- A burst already handed to the controller is still written, and no longer
-- counts for completion.
procedure writer_stop();
begin
  writer.running := false;
  undefine writer.next;
  undefine writer.first;
  writer_block_idle();
  if write_buffer.full then
    write_buffer.before_restart := true;
  end;
end;

procedure writer_start(count : count_t);
begin
  writer.running := true;
  writer.next := count;
  writer.first := true;
  restart_block := count / RECORDS;
end;

-- ============================================================================
-- power-on
-- ============================================================================
startstate "PowerOn"
begin
  undefine ram;
  for slot : slot_t do
    clear_entry(slot);
  end;
  write_buffer_empty();
  writer_stop();
  freeze_end();
  readout_idle();
  clearing_idle();
  data_path_running := false;
  undefine restart_block;
  restarts_left := RESTARTS;
  aborts_left := ABORTS;
end;

-- ============================================================================
-- timing unit
-- ============================================================================
rule "Start"
  !data_path_running & isundefined(restart_block)
==>
begin
  data_path_running := true;
  writer_start(0);
end;

-- The reset clears the readout. The pass starts at the reset release, which
-- the model merges with the assertion because nothing else happens between.
rule "ArrayReset"
  data_path_running & restarts_left > 0
==>
begin
  restarts_left := restarts_left - 1;
  data_path_running := false;
  writer_stop();
  freeze_end();
  readout_idle();
  clearing_start();
end;

ruleset count : count_t do
  rule "StartAfterReset"
    !data_path_running & !isundefined(restart_block)
  ==>
  begin
    data_path_running := true;
    writer_start(count);
  end;

  -- The readout finishes the frame in progress and then leaves the table
  -- alone.
  rule "ArmedRestart"
    data_path_running & restarts_left > 0
  ==>
  begin
    restarts_left := restarts_left - 1;
    writer_stop();
    writer_start(count);
    freeze_end();
    if readout.state = READ_STREAM then
      readout.stopping := true;
    else
      readout_idle();
    end;
    if CLEARING_AT_RESTART then
      clearing_start();
    end;
  end;
end;

-- ============================================================================
-- writer
-- ============================================================================
rule "WriterRecord"
  writer.running & writer.next < COUNT_RECORDS & !write_buffer.full
==>
var
  count  : count_t;
  block  : block_t;
  index  : record_t;
  slot   : slot_t;
  begins : boolean;
begin
  count := writer.next;
  block := count / RECORDS;
  index := count % RECORDS;
  slot := block % BLOCKS;
  begins := index = 0 | writer.first;

  if begins then
    writer.dropping := frozen_before(slot, block) |
                       PLANT != 1 & (PLANT != 7 | index = 0) & streaming(slot);
    writer.whole := index = 0 | PLANT = 4;
    writer.mask := false;
  end;

  if !writer.dropping then
    writer.mask := writer.mask | record_mask(count);
    write_buffer.full := true;
    write_buffer.slot := slot;
    write_buffer.index := index;
    write_buffer.count := count;
    write_buffer.begins := begins;
    write_buffer.ends := index = RECORDS - 1 & writer.whole;
    write_buffer.mask := writer.mask;
    write_buffer.before_restart := false;
  end;

  writer.first := false;
  writer.next := count + 1;
  if index = RECORDS - 1 then
    writer_block_idle();
  end;
end;

-- ============================================================================
-- SDRAM controller
-- ============================================================================
-- While the clearing pass runs it alone writes the table. The last record of
-- a block of the new pass reaches the writer only after the pass, so a block
-- of this pass is not completed then.
rule "SdramWrite"
  write_buffer.full &
  !(write_buffer.ends & !write_buffer.before_restart & clearing.running)
==>
var
  slot  : slot_t;
  block : block_t;
begin
  slot := write_buffer.slot;
  block := write_buffer.count / RECORDS;
  assert !streaming(slot) "writer overwrote the block in readout";
  if write_buffer.before_restart then
    assert !frozen_from(slot, restart_block)
      "burst from before the restart overwrote a frozen block";
  else
    assert !frozen_from(slot, 0) "writer overwrote a frozen block";
  end;

  ram[slot][write_buffer.index] := write_buffer.count;
  if !clearing.running then
    if write_buffer.begins then
      clear_entry(slot);
    end;
    if write_buffer.ends then
      table[slot].valid := true;
      table[slot].tag := block_tag(block);
      table[slot].mask := write_buffer.mask;
      table[slot].bank := block_bank(block);
      table[slot].block := block;
      table[slot].sent := false;
    end;
  end;
  write_buffer_empty();
end;

-- ============================================================================
-- clearing pass
-- ============================================================================
-- A burst handed over before the restart is written within 272 cycles, and
-- the frame in progress ends within about 4,160, both inside the pass of
-- 8,192 cycles.
rule "ClearingStep"
  clearing.running &
  !(clearing.left = 1 & (write_buffer.full & write_buffer.before_restart |
                         readout.stopping))
==>
begin
  clear_entry(clearing.slot);
  if clearing.left = 1 then
    clearing_idle();
  else
    clearing.slot := (clearing.slot + 1) % BLOCKS;
    clearing.left := clearing.left - 1;
  end;
end;

-- ============================================================================
-- trigger
-- ============================================================================
-- A trigger that finds an open window, a stopped data path or the clearing
-- pass is only counted, which the model leaves out. The trigger block is
-- that of the count at the pins, which can lead the writer by a record.
ruleset before : 0 .. WINDOW - 1; after : 0 .. WINDOW - 1; lead : 0 .. 1 do
  rule "Trigger"
    data_path_running & !clearing.running & !freeze.open &
    before + after + 1 <= WINDOW &
    (writer.next + lead) / RECORDS >= before &
    (writer.next + lead) / RECORDS + after < COUNT_BLOCKS
  ==>
  var
    block : block_t;
  begin
    if readout.state != READ_IDLE then
      error "trigger while the readout is busy";
    end;
    block := (writer.next + lead) / RECORDS;
    freeze.open := true;
    freeze.first := block - before;
    freeze.last := block + after;
    freeze.released := block - before;
    readout.state := READ_WAIT;
    readout.current := block - before;
    readout.last := block + after;
  end;
end;

-- ============================================================================
-- host
-- ============================================================================
rule "HostAbort"
  data_path_running & aborts_left > 0
==>
begin
  aborts_left := aborts_left - 1;
  if freeze.open then
    switch readout.state
    case READ_WAIT, READ_READY:
      readout.state := READ_ABANDON;
      undefine readout.mask;
      undefine readout.bank;
    case READ_STREAM, READ_RELEASE:
      readout.abort := true;
    case READ_ABANDON:
    else
      error "window open with the readout idle";
    end;
  end;
end;

-- The environment can give up its remaining aborts and restarts at any
-- time, so that neither can meet the liveness properties by itself.
rule "EnvironmentSettles"
  aborts_left > 0 | restarts_left > 0
==>
begin
  aborts_left := 0;
  restarts_left := 0;
end;

-- ============================================================================
-- readout
-- ============================================================================
rule "ReadoutChecksBlock"
  readout.state = READ_WAIT & block_complete(readout.current) &
  (PLANT != 6 | table[readout.current % BLOCKS].valid)
==>
var
  slot : slot_t;
begin
  slot := readout.current % BLOCKS;
  if table[slot].valid & table[slot].tag = block_tag(readout.current) &
     (readout.current >= restart_block | !RESTART_BLOCK_CHECK) then
    assert table[slot].block = readout.current
      "readout accepted the entry of another block";
    assert !table[slot].sent "block sent twice";
    readout.mask := table[slot].mask;
    readout.bank := table[slot].bank;
    readout.state := READ_READY;
  else
    readout.state := READ_RELEASE;
  end;
end;

-- Taken means that at least one port could take frames. The readout waits
-- for FIFO room, which the model leaves to the interleaving. The block is
-- checked as it is read, and the writer must stay off it until the frame
-- ends.
ruleset taken : boolean do
  rule "ReadoutStartsFrame"
    readout.state = READ_READY
  ==>
  var
    slot : slot_t;
  begin
    slot := readout.current % BLOCKS;
    if taken then
      for index : record_t do
        assert ram[slot][index] = readout.current * RECORDS + index
          "sent block holds records of another count";
      end;
      assert readout.mask = block_mask(readout.current)
        "sent block has a wrong mask";
      assert readout.bank = block_bank(readout.current)
        "sent block has a wrong bank";
      table[slot].sent := true;
    end;
    readout.state := READ_STREAM;
    if PLANT = 3 & readout.current < readout.last then
      clear_entry(slot);
      release(readout.current);
    end;
  end;
end;

rule "ReadoutEndsFrame"
  readout.state = READ_STREAM
==>
begin
  if readout.stopping then
    readout_idle();
  elsif PLANT = 3 & readout.current < readout.last & !readout.abort then
    readout.current := readout.current + 1;
    readout.state := READ_WAIT;
  else
    readout.state := READ_RELEASE;
  end;
  undefine readout.mask;
  undefine readout.bank;
end;

rule "ReadoutReleases"
  readout.state = READ_RELEASE
==>
begin
  clear_entry(readout.current % BLOCKS);
  if readout.current = readout.last then
    window_end();
    readout_idle();
  else
    release(readout.current);
    readout.current := readout.current + 1;
    if readout.abort then
      readout.state := READ_ABANDON;
    else
      readout.state := READ_WAIT;
    end;
  end;
end;

-- After an abort the rest of the window is released one block at a time,
-- each complete one with a clear.
rule "ReadoutAbandons"
  readout.state = READ_ABANDON
==>
begin
  if PLANT != 5 & block_complete(readout.current) then
    clear_entry(readout.current % BLOCKS);
  end;
  if readout.current = readout.last then
    window_end();
    readout_idle();
  else
    release(readout.current);
    readout.current := readout.current + 1;
  end;
end;

-- ============================================================================
-- properties
-- ============================================================================
invariant "ValidEntryMatchesRecords"
  !clearing.running ->
  forall slot : slot_t do
    table[slot].valid ->
      table[slot].block % BLOCKS = slot &
      forall index : record_t do
        !isundefined(ram[slot][index]) &
        ram[slot][index] = table[slot].block * RECORDS + index
      end
  end;

-- Outside an open window no valid entry is more than one pass behind the
-- writer, which is what lets a short tag stand for the epoch.
invariant "NoStaleEntry"
  writer.running & !clearing.running ->
  forall slot : slot_t do
    table[slot].valid & !unreleased(table[slot].block) ->
      table[slot].block + BLOCKS >= written() / RECORDS
  end;

invariant "WindowHasReadout"
  freeze.open -> readout.state != READ_IDLE & !readout.stopping;

liveness "ReadoutFinishes"
  readout.state = READ_IDLE & !freeze.open;

liveness "WriterAdvances"
  !writer.running | writer.next = COUNT_RECORDS;
