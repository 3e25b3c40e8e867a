-- Translation, write buffer and allocation pipeline

const
  BLOCKS: 3;
  TABLES: 2;
  PORTS: 2;
  ROWS: 2;
  BUFFER: 4;

  -- lookups and writes address ordinal 0 of each table, in the row that is zero-filled last
  ADDRESSED_ORDINALS: 1;

  -- the ma register stands for MA to OUT, so TM to OUT is 2 edges here against 10 in the design
  HOLD_OFF: 3;

  -- cycles without new lookups, writes or engine work after which the buffer must be empty
  DRAIN_LIMIT: 8;

type
  block_t: 0..BLOCKS - 1;
  table_t: 0..TABLES - 1;
  ordinal_t: 0..BLOCKS - 1;
  length_t: 0..BLOCKS;
  addressed_t: 0..ADDRESSED_ORDINALS - 1;
  row_t: 0..ROWS - 1;
  port_t: 0..PORTS - 1;
  slot_t: 0..BUFFER - 1;
  free_slot_t: 0..BLOCKS - 1;
  count_t: 0..BUFFER;
  block_state_t: enum { FREE, FILLING, LIVE };
  engine_t: enum { ENGINE_IDLE, ENGINE_FILL, ENGINE_COMMIT, ENGINE_HOLD };

  -- 0 is no input, otherwise one plus table and ordinal packed
  address_choice_t: 0..TABLES * ADDRESSED_ORDINALS;
  -- 0 none, 1 + table append, 1 + TABLES + table release
  command_choice_t: 0..2 * TABLES;

  descriptor_t: record
    state: block_state_t;
    table: table_t;
    ordinal: ordinal_t;
    successor: block_t;
  end;

  table_descriptor_t: record
    head: block_t;
    tail: block_t;
    length: length_t;
  end;

  lookup_t: record
    valid: boolean;
    table: table_t;
    ordinal: addressed_t;
    block: block_t;
  end;

  flight_t: record
    valid: boolean;
    block: block_t;
  end;

  buffered_t: record
    table: table_t;
    ordinal: addressed_t;
    matched: boolean;
    block: block_t;
  end;

  lane_t: record
    valid: boolean;
    zero: boolean;
    table: table_t;
    ordinal: ordinal_t;
    row: row_t;
    block: block_t;
  end;

  -- the table row whose write or zero fill a row holds
  content_t: record
    table: table_t;
    ordinal: ordinal_t;
  end;

var
  -- descriptors and free list
  blocks: array [block_t] of descriptor_t;
  tables: array [table_t] of table_descriptor_t;
  free_list: array [free_slot_t] of block_t;
  free_count: length_t;

  -- allocation engine
  engine: engine_t;
  engine_block: block_t;
  fill_row: row_t;
  hold_timer: 1..HOLD_OFF;

  -- lookup stages per port
  tm: array [port_t] of lookup_t;
  tx: array [port_t] of lookup_t;
  ma: array [port_t] of flight_t;

  -- write buffer, oldest first, and the write lane at TX
  buffer: array [slot_t] of buffered_t;
  buffer_count: count_t;
  write_ready: boolean;
  lane: lane_t;

  -- macros and observers
  memory: array [block_t] of content_t;
  zeroed: array [block_t] of boolean;
  pushed: boolean;
  quiet: 0..DRAIN_LIMIT;

-- Decode inputs

function ChoiceTable(choice: address_choice_t): table_t;
begin
  return (choice - 1) / ADDRESSED_ORDINALS;
end;

function ChoiceOrdinal(choice: address_choice_t): addressed_t;
begin
  return (choice - 1) % ADDRESSED_ORDINALS;
end;

-- Translate against LIVE descriptors

function Matches(table: table_t; ordinal: ordinal_t): boolean;
begin
  return exists b: block_t do
    blocks[b].state = LIVE & blocks[b].table = table & blocks[b].ordinal = ordinal
  endexists;
end;

function MatchBlock(table: table_t; ordinal: ordinal_t): block_t;
begin
  for b: block_t do
    if blocks[b].state = LIVE & blocks[b].table = table & blocks[b].ordinal = ordinal then
      return b;
    endif;
  endfor;
  error "no LIVE block matches";
end;

procedure ClearLookup(var lookup: lookup_t);
begin
  lookup.valid := false;
  undefine lookup.table;
  undefine lookup.ordinal;
  undefine lookup.block;
end;

procedure ClearFlight(var flight: flight_t);
begin
  flight.valid := false;
  undefine flight.block;
end;

procedure ClearLane(var write: lane_t);
begin
  write.valid := false;
  undefine write.zero;
  undefine write.table;
  undefine write.ordinal;
  undefine write.row;
  undefine write.block;
end;

function OnFreeList(b: block_t): boolean;
begin
  return exists i: free_slot_t do i < free_count & free_list[i] = b endexists;
end;

-- Macros at MA

procedure ReadMacro(lookup: lookup_t);
var
  b: block_t;
begin
  b := lookup.block;
  assert zeroed[b] "lookup reads a row before its zero write";
  assert memory[b].table = lookup.table & memory[b].ordinal = lookup.ordinal
    "lookup returns a row that another table row wrote";
  cover "lookup reads a released block" blocks[b].state = FREE;
end;

procedure WriteMacro(write: lane_t);
var
  b: block_t;
begin
  b := write.block;
  assert !OnFreeList(b) "write lands in a block on the free list";
  if write.row = ROWS - 1 then
    zeroed[b] := zeroed[b] | write.zero;
    memory[b].table := write.table;
    memory[b].ordinal := write.ordinal;
  endif;
  cover "write lands in a released block" !write.zero & blocks[b].state = FREE;
  cover "entry write lands in a LIVE block" !write.zero & blocks[b].state = LIVE;
end;

-- Descriptor consistency

function LiveCount(table: table_t): length_t;
var
  count: length_t;
begin
  count := 0;
  for b: block_t do
    if blocks[b].state = LIVE & blocks[b].table = table then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function Places(b: block_t): 0..3;
var
  count: 0..3;
begin
  count := 0;
  if OnFreeList(b) then
    count := count + 1;
  endif;
  if engine != ENGINE_IDLE & engine_block = b then
    count := count + 1;
  endif;
  if blocks[b].state = LIVE then
    count := count + 1;
  endif;
  return count;
end;

-- Run after every engine step, the only place where descriptors change
procedure CheckDescriptors();
begin
  for i: free_slot_t do
    if i < free_count then
      assert blocks[free_list[i]].state = FREE "free list holds a block that is not FREE";
    endif;
  endfor;

  for b: block_t do
    assert Places(b) = 1 "block is not exactly one of free, filling, held off or LIVE";
    if blocks[b].state = LIVE then
      assert !OnFreeList(b) "block on the free list and in a table";
      assert blocks[b].ordinal < tables[blocks[b].table].length "LIVE ordinal past the table length";
      if blocks[b].ordinal + 1 < tables[blocks[b].table].length then
        assert blocks[blocks[b].successor].state = LIVE
          & blocks[blocks[b].successor].table = blocks[b].table
          & blocks[blocks[b].successor].ordinal = blocks[b].ordinal + 1
          "successor does not hold the next ordinal";
      endif;
      for c: block_t do
        if c != b & blocks[c].state = LIVE then
          assert !(blocks[b].table = blocks[c].table & blocks[b].ordinal = blocks[c].ordinal)
            "two LIVE blocks with one table and ordinal";
        endif;
      endfor;
    endif;
  endfor;

  for t: table_t do
    assert tables[t].length = LiveCount(t) "table length differs from its LIVE blocks";
    if tables[t].length > 0 then
      assert blocks[tables[t].head].state = LIVE & blocks[tables[t].head].table = t
        & blocks[tables[t].head].ordinal = 0
        "head is not ordinal 0";
      assert blocks[tables[t].tail].state = LIVE & blocks[tables[t].tail].table = t
        & blocks[tables[t].tail].ordinal = tables[t].length - 1
        "tail is not the last ordinal";
    endif;
  endfor;
end;

-- Allocation engine

procedure PushFree(b: block_t);
begin
  assert forall p: port_t do
      !(tm[p].valid & tm[p].block = b) & !(tx[p].valid & tx[p].block = b)
      & !(ma[p].valid & ma[p].block = b)
    endforall
    "released block returns to the free list while a lookup to it is in flight";
  assert !(lane.valid & lane.block = b)
    & !(exists i: slot_t do i < buffer_count & buffer[i].matched & buffer[i].block = b endexists)
    "released block returns to the free list while a write to it is in flight";

  -- forget the contents, the zero fill rewrites them before reuse
  undefine memory[b];
  zeroed[b] := false;
  pushed := true;
  free_list[free_count] := b;
  free_count := free_count + 1;
end;

procedure Append(table: table_t; just_pushed: boolean);
var
  b: block_t;
begin
  if free_count = 0 then
    cover "append finds no free block" true;
    return;
  endif;
  cover "released block reissued at the first chance" just_pushed & free_count = 1;

  -- pop the head of the free list
  b := free_list[0];
  for i: free_slot_t do
    if i + 1 < free_count then
      free_list[i] := free_list[i + 1];
    endif;
  endfor;
  free_count := free_count - 1;
  undefine free_list[free_count];

  blocks[b].state := FILLING;
  blocks[b].table := table;
  blocks[b].ordinal := tables[table].length;
  engine := ENGINE_FILL;
  engine_block := b;
  fill_row := 0;
end;

procedure Release(table: table_t);
var
  b: block_t;
  length: length_t;
begin
  length := tables[table].length;
  if length = 0 then
    cover "release finds an empty table" true;
    return;
  endif;

  -- the tail turns FREE at once
  b := tables[table].tail;
  blocks[b].state := FREE;
  undefine blocks[b].table;
  undefine blocks[b].ordinal;
  tables[table].length := length - 1;
  if length = 1 then
    undefine tables[table].head;
    undefine tables[table].tail;
  else
    tables[table].tail := MatchBlock(table, length - 2);
    undefine blocks[tables[table].tail].successor;
  endif;

  engine := ENGINE_HOLD;
  engine_block := b;
  hold_timer := HOLD_OFF;
end;

procedure Commit();
var
  b: block_t;
  table: table_t;
begin
  b := engine_block;
  table := blocks[b].table;
  if tables[table].length = 0 then
    tables[table].head := b;
  else
    blocks[tables[table].tail].successor := b;
  endif;
  tables[table].tail := b;
  tables[table].length := tables[table].length + 1;
  blocks[b].state := LIVE;
end;

-- One clk edge

ruleset lookup0: address_choice_t; lookup1: address_choice_t;
        write_choice: address_choice_t; command: command_choice_t do
rule "clk edge"
  (lookup1 = 0 | lookup0 != 0)
  & (write_choice = 0 | write_ready)
  & (command = 0 | engine = ENGINE_IDLE)
==>
var
  choice: array [port_t] of address_choice_t;
  issue: lane_t;
  issued: boolean;
  engine_was: engine_t;
  kept: array [slot_t] of buffered_t;
  kept_count: count_t;
  blocked_slot: boolean;
  served: boolean;
  table: table_t;
  just_pushed: boolean;
begin
  choice[0] := lookup0;
  choice[1] := lookup1;

  -- land the write lane and read at MA
  if lane.valid then
    WriteMacro(lane);
  endif;
  for p: port_t do
    if tx[p].valid then
      ReadMacro(tx[p]);
    endif;
  endfor;

  -- choose the write lane, zero-fill first
  ClearLane(issue);
  engine_was := engine;
  if engine = ENGINE_FILL then
    issue.valid := true;
    issue.zero := true;
    issue.table := blocks[engine_block].table;
    issue.ordinal := blocks[engine_block].ordinal;
    issue.row := fill_row;
    issue.block := engine_block;
  endif;

  -- issue the oldest write whose block is free at TX, drop unmatched writes
  issued := issue.valid;
  kept_count := 0;
  for i: slot_t do
    if i < buffer_count then
      if !buffer[i].matched then
        cover "unmatched write dropped" true;
      else
        blocked_slot := issued
          | (exists p: port_t do tm[p].valid & tm[p].block = buffer[i].block endexists)
          | (exists j: slot_t do
               j < i & buffer[j].matched & buffer[j].block = buffer[i].block
             endexists);
        cover "write waits behind a lookup at TX"
          exists p: port_t do tm[p].valid & tm[p].block = buffer[i].block endexists;
        cover "zero fill holds a write back" issued & issue.zero;
        if !blocked_slot then
          assert !(exists j: slot_t do
                     j < i & buffer[j].matched
                     & buffer[j].table = buffer[i].table & buffer[j].ordinal = buffer[i].ordinal
                   endexists)
            "writes to one row issue out of arrival order";
          cover "write passes an older waiting write" kept_count > 0;
          issue.valid := true;
          issue.zero := false;
          issue.table := buffer[i].table;
          issue.ordinal := buffer[i].ordinal;
          issue.row := ROWS - 1;
          issue.block := buffer[i].block;
          issued := true;
        else
          kept[kept_count] := buffer[i];
          kept_count := kept_count + 1;
        endif;
      endif;
    endif;
  endfor;

  -- accept a new write
  if write_choice != 0 then
    assert kept_count < BUFFER "write buffer overflows";
    kept[kept_count].table := ChoiceTable(write_choice);
    kept[kept_count].ordinal := ChoiceOrdinal(write_choice);
    kept_count := kept_count + 1;
  endif;

  -- translate every buffered write again
  for i: slot_t do
    if i < kept_count then
      buffer[i].table := kept[i].table;
      buffer[i].ordinal := kept[i].ordinal;
      buffer[i].matched := Matches(kept[i].table, kept[i].ordinal);
      if buffer[i].matched then
        buffer[i].block := MatchBlock(kept[i].table, kept[i].ordinal);
      else
        undefine buffer[i].block;
      endif;
    else
      undefine buffer[i];
    endif;
  endfor;
  buffer_count := kept_count;
  write_ready := kept_count < BUFFER;
  cover "write buffer full" !write_ready;

  -- move lookups on, the lowest port wins a shared block
  for p: port_t do
    if tx[p].valid then
      ma[p].valid := true;
      ma[p].block := tx[p].block;
    else
      ClearFlight(ma[p]);
    endif;
    served := tm[p].valid
      & !(exists q: port_t do q < p & tm[q].valid & tm[q].block = tm[p].block endexists);
    cover "lookups collide on one block" tm[p].valid & !served;
    if served then
      tx[p] := tm[p];
      assert !(issue.valid & issue.block = tm[p].block) "write displaces a lookup";
    else
      ClearLookup(tx[p]);
    endif;
  endfor;
  lane := issue;

  -- translate new lookups at TM
  for p: port_t do
    ClearLookup(tm[p]);
    if choice[p] != 0 then
      if Matches(ChoiceTable(choice[p]), ChoiceOrdinal(choice[p])) then
        tm[p].valid := true;
        tm[p].table := ChoiceTable(choice[p]);
        tm[p].ordinal := ChoiceOrdinal(choice[p]);
        tm[p].block := MatchBlock(tm[p].table, tm[p].ordinal);
      endif;
    endif;
  endfor;

  -- step the engine, or start a command
  just_pushed := pushed;
  pushed := false;
  switch engine_was
  case ENGINE_FILL:
    if fill_row = ROWS - 1 then
      engine := ENGINE_COMMIT;
      undefine fill_row;
    else
      fill_row := fill_row + 1;
    endif;
  case ENGINE_COMMIT:
    Commit();
    engine := ENGINE_IDLE;
    undefine engine_block;
  case ENGINE_HOLD:
    if hold_timer = 1 then
      PushFree(engine_block);
      engine := ENGINE_IDLE;
      undefine engine_block;
      undefine hold_timer;
    else
      hold_timer := hold_timer - 1;
    endif;
  case ENGINE_IDLE:
    if command != 0 then
      if command <= TABLES then
        table := command - 1;
        Append(table, just_pushed);
      else
        table := command - 1 - TABLES;
        Release(table);
      endif;
    endif;
  endswitch;

  if engine != engine_was then
    CheckDescriptors();
  endif;

  -- count cycles without lookups, new writes or engine work
  if lookup0 != 0 | lookup1 != 0 | write_choice != 0 | engine != ENGINE_IDLE then
    quiet := 0;
  elsif quiet < DRAIN_LIMIT then
    quiet := quiet + 1;
  endif;
end;
end;

startstate "reset"
begin
  for b: block_t do
    blocks[b].state := FREE;
    undefine blocks[b].table;
    undefine blocks[b].ordinal;
    undefine blocks[b].successor;
    free_list[b] := b;
    undefine memory[b];
    zeroed[b] := false;
  endfor;
  free_count := BLOCKS;
  for t: table_t do
    undefine tables[t].head;
    undefine tables[t].tail;
    tables[t].length := 0;
  endfor;

  engine := ENGINE_IDLE;
  undefine engine_block;
  undefine fill_row;
  undefine hold_timer;
  pushed := false;

  for p: port_t do
    ClearLookup(tm[p]);
    ClearLookup(tx[p]);
    ClearFlight(ma[p]);
  endfor;
  undefine buffer;
  buffer_count := 0;
  write_ready := true;
  ClearLane(lane);

  quiet := 0;
end;

-- Progress

invariant "accepted writes issue or drop once lookups stop"
  quiet = DRAIN_LIMIT -> buffer_count = 0 & !lane.valid;
