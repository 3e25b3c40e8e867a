-- Register port and block messages

const
  -- clk edges in one cfg_clk period (5 ns over 0.7407 ns is 6.75)
  CLK_EDGES_MIN: 6;
  CLK_EDGES_MAX: 7;

  -- synchronised reset lengths for rst_n low 4 clk and cfg_rst_n low 3 cfg_clk cycles
  CORE_RESET_MIN: 3;
  CFG_RESET_MIN: 2;

  -- clk edges that the core stays blocked after its reset ends, 15 is the least that passes
  BLOCKED_HOLD: 32;

  -- translation to MA and to OUT, 4 and 10 edges in the design, hold-off 16, fill of any length
  MACRO_LATENCY: 2;
  RETURN_LATENCY: 3;
  HOLD_OFF: 4;

  TAGS: 4;
  GENERATIONS: 3;

  -- cfg_clk edges that a transfer can wait with the engine idle, after its start and the core reset
  WAIT_LIMIT: 11;

type
  tag_t: 0..TAGS - 1;
  kind_t: enum { READ, APPEND, RELEASE };
  cfg_state_t: enum { CFG_IDLE, CFG_WAIT, CFG_RETRY };
  core_state_t: enum { CORE_IDLE, CORE_WAIT_ENGINE, CORE_ACK };
  engine_t: enum { ENGINE_IDLE, ENGINE_FILL, ENGINE_COMMIT, ENGINE_HOLD };
  block_state_t: enum { FREE, FILLING, LIVE };
  generation_t: 0..GENERATIONS - 1;
  message_t: record
    valid: boolean;
    age: 0..RETURN_LATENCY;
    generation: generation_t;
    discarded: boolean;
  end;

var
  -- host and cfg_clk side
  host_busy: boolean;
  host_tag: tag_t;
  host_kind: kind_t;
  cfg_in_reset: boolean;
  cfg_reset_edges: 1..CFG_RESET_MIN;
  cfg_state: cfg_state_t;
  request: boolean;
  held_tag: tag_t;
  held_kind: kind_t;
  acknowledge_first: boolean;
  acknowledge_second: boolean;
  blocked_first: boolean;
  blocked_second: boolean;

  -- clk side
  clk_edges: 0..CLK_EDGES_MAX;
  core_in_reset: boolean;
  core_reset_edges: 1..CORE_RESET_MIN;
  request_first: boolean;
  request_second: boolean;
  blocked: boolean;
  blocked_timer: 0..BLOCKED_HOLD;
  core_state: core_state_t;
  latched_tag: tag_t;
  latched_kind: kind_t;
  read_tag: tag_t;
  engine: engine_t;
  engine_timer: 1..HOLD_OFF;

  -- one block of one table
  block_state: block_state_t;
  generation: generation_t;
  on_free_list: boolean;
  fill_message: message_t;
  lookup_message: message_t;
  write_message: message_t;

  -- observers
  request_changed: boolean;
  acknowledge_changed: boolean;
  blocked_changed: boolean;
  held_fresh: boolean;
  read_fresh: boolean;
  raised_since_reset: boolean;
  performed_current: boolean;
  acknowledged_current: boolean;
  abandoned_valid: boolean;
  abandoned_tag: tag_t;
  performed_abandoned: boolean;
  filled: boolean;
  wait_edges: 0..WAIT_LIMIT;

-- Block messages

procedure ClearMessage(var message: message_t);
begin
  message.valid := false;
  undefine message.age;
  undefine message.generation;
  undefine message.discarded;
end;

procedure SendMessage(var message: message_t);
begin
  assert !message.valid "message slot of the model already in use";
  message.valid := true;
  message.age := 0;
  message.generation := generation;
  message.discarded := false;
end;

procedure MoveMessages();
begin
  -- land zero write
  if fill_message.valid then
    fill_message.age := fill_message.age + 1;
    if fill_message.age = MACRO_LATENCY then
      if fill_message.generation = generation then
        cover "zero write lands after its commit" block_state = LIVE;
        filled := true;
      else
        assert !filled "zero write of an earlier issue lands in a filled block";
      endif;
      ClearMessage(fill_message);
    endif;
  endif;

  -- land entry write
  if write_message.valid then
    write_message.age := write_message.age + 1;
    if write_message.age = MACRO_LATENCY then
      assert write_message.generation = generation | !filled
        "write lands in a block that was reissued and filled";
      cover "write lands in a released block" block_state = FREE;
      ClearMessage(write_message);
    endif;
  endif;

  -- read and return lookup
  if lookup_message.valid then
    lookup_message.age := lookup_message.age + 1;
    if lookup_message.age = MACRO_LATENCY & !lookup_message.discarded then
      assert lookup_message.generation = generation & filled
        "lookup reads a block before its zero fill or after its reissue";
      cover "lookup reads a released block" block_state = FREE;
    endif;
    if lookup_message.age = RETURN_LATENCY then
      assert lookup_message.discarded | lookup_message.generation = generation
        "block reissued while a lookup to it is in flight";
      ClearMessage(lookup_message);
    endif;
  endif;
end;

-- Allocation engine

procedure StepEngine(fill_more: boolean);
begin
  switch engine
  case ENGINE_FILL:
    -- send the last zero write, commit follows in the next cycle
    if !fill_more then
      SendMessage(fill_message);
      engine := ENGINE_COMMIT;
    endif;
  case ENGINE_COMMIT:
    block_state := LIVE;
    engine := ENGINE_IDLE;
  case ENGINE_HOLD:
    if engine_timer = 1 then
      on_free_list := true;
      engine := ENGINE_IDLE;
      undefine engine_timer;
    else
      engine_timer := engine_timer - 1;
    endif;
  else
  endswitch;
end;

procedure StartCommand(kind: kind_t);
begin
  switch kind
  case APPEND:
    if on_free_list then
      on_free_list := false;
      generation := (generation + 1) % GENERATIONS;
      filled := false;
      block_state := FILLING;
      engine := ENGINE_FILL;
    endif;
  case RELEASE:
    if block_state = LIVE then
      block_state := FREE;
      engine := ENGINE_HOLD;
      engine_timer := HOLD_OFF;
    endif;
  else
  endswitch;
end;

-- Register port, clk side

procedure Perform(tag: tag_t; kind: kind_t);
begin
  assert raised_since_reset "request raised before a core reset performed without being raised again";
  if host_busy & tag = host_tag then
    assert !performed_current "transfer performed twice";
    performed_current := true;
    acknowledged_current := true;
    abandoned_valid := false;
    undefine abandoned_tag;
    undefine performed_abandoned;
  elsif abandoned_valid & tag = abandoned_tag then
    assert !performed_abandoned "transfer cut by cfg_rst_n performed twice";
    cover "transfer cut by cfg_rst_n performed" true;
    performed_abandoned := true;
  else
    error "performed a transfer that the host no longer waits for";
  endif;
  read_tag := tag;
  read_fresh := true;
  StartCommand(kind);
  core_state := CORE_ACK;
end;

procedure StepPort(seen_request: boolean; engine_was_idle: boolean; fresh: boolean);
begin
  if blocked then
    if blocked_timer > 0 then
      blocked_timer := blocked_timer - 1;
    elsif !seen_request then
      blocked := false;
      undefine blocked_timer;
    endif;
    return;
  endif;

  switch core_state
  case CORE_ACK:
    if !seen_request then
      core_state := CORE_IDLE;
    endif;
  case CORE_WAIT_ENGINE:
    if !seen_request then
      -- cancel the waiting command
      cover "waiting command cancelled" true;
      core_state := CORE_IDLE;
      undefine latched_tag;
      undefine latched_kind;
    else
      assert held_tag = latched_tag & held_kind = latched_kind
        "held request changes while its command waits";
      if engine_was_idle then
        Perform(latched_tag, latched_kind);
        undefine latched_tag;
        undefine latched_kind;
      endif;
    endif;
  case CORE_IDLE:
    if seen_request then
      assert !fresh "held request sampled while it changes";
      if held_kind = READ | engine_was_idle then
        Perform(held_tag, held_kind);
      else
        latched_tag := held_tag;
        latched_kind := held_kind;
        core_state := CORE_WAIT_ENGINE;
        cover "command waits for the engine" true;
      endif;
    endif;
  endswitch;
end;

procedure CoreReset();
begin
  if core_in_reset then
    if core_reset_edges < CORE_RESET_MIN then
      core_reset_edges := core_reset_edges + 1;
    endif;
  else
    core_in_reset := true;
    core_reset_edges := 1;
  endif;

  -- reset port and engine
  blocked := true;
  blocked_timer := BLOCKED_HOLD;
  core_state := CORE_IDLE;
  undefine latched_tag;
  undefine latched_kind;
  engine := ENGINE_IDLE;
  undefine engine_timer;
  block_state := FREE;
  on_free_list := true;

  -- discard results in flight
  if lookup_message.valid then
    lookup_message.discarded := true;
  endif;

  -- forget effects wiped by the reset
  wait_edges := 0;
  raised_since_reset := false;
  performed_current := false;
  if abandoned_valid then
    performed_abandoned := false;
  endif;
end;

ruleset metastable: boolean; reset_in: boolean; send_lookup: boolean; send_write: boolean;
        fill_more: boolean do
rule "clk edge"
  clk_edges < CLK_EDGES_MAX
  & (!metastable | request_changed)
  & (reset_in | !core_in_reset | core_reset_edges = CORE_RESET_MIN)
  & (!fill_more | engine = ENGINE_FILL & !reset_in)
  & (!send_lookup | block_state = LIVE & !reset_in & !lookup_message.valid)
  & (!send_write | block_state = LIVE & !reset_in & !write_message.valid)
==>
var
  seen_request: boolean;
  old_acknowledge: boolean;
  old_blocked: boolean;
  engine_was_idle: boolean;
  fresh: boolean;
begin
  clk_edges := clk_edges + 1;

  -- synchronise request
  seen_request := request_second;
  request_second := request_first;
  if request_changed & metastable then
    request_first := !request;
  else
    request_first := request;
  endif;
  request_changed := false;

  fresh := held_fresh;
  held_fresh := false;
  read_fresh := false;
  old_acknowledge := core_state = CORE_ACK;
  old_blocked := blocked;
  engine_was_idle := engine = ENGINE_IDLE;

  MoveMessages();

  if reset_in then
    CoreReset();
  else
    core_in_reset := false;
    undefine core_reset_edges;

    -- translate against the descriptors before this edge
    if send_lookup then
      SendMessage(lookup_message);
    endif;
    if send_write then
      SendMessage(write_message);
    endif;

    StepEngine(fill_more);
    StepPort(seen_request, engine_was_idle, fresh);
  endif;

  acknowledge_changed := (core_state = CORE_ACK) != old_acknowledge;
  blocked_changed := blocked != old_blocked;
end;
end;

-- Register port, cfg_clk side

ruleset kind: kind_t do
rule "host starts transfer"
  !host_busy & !cfg_in_reset
==>
begin
  host_busy := true;
  host_tag := (host_tag + 1) % TAGS;
  host_kind := kind;
  performed_current := false;
  acknowledged_current := false;
  wait_edges := 0;
end;
end;

ruleset metastable_acknowledge: boolean; metastable_blocked: boolean; reset_in: boolean do
rule "cfg_clk edge"
  clk_edges >= CLK_EDGES_MIN
  & (!metastable_acknowledge | acknowledge_changed)
  & (!metastable_blocked | blocked_changed)
  & (reset_in | !cfg_in_reset | cfg_reset_edges = CFG_RESET_MIN)
==>
var
  seen_acknowledge: boolean;
  seen_blocked: boolean;
  old_request: boolean;
  acknowledge: boolean;
begin
  clk_edges := 0;

  -- synchronise acknowledge and blocked
  acknowledge := core_state = CORE_ACK;
  seen_acknowledge := acknowledge_second;
  acknowledge_second := acknowledge_first;
  if acknowledge_changed & metastable_acknowledge then
    acknowledge_first := !acknowledge;
  else
    acknowledge_first := acknowledge;
  endif;
  seen_blocked := blocked_second;
  blocked_second := blocked_first;
  if blocked_changed & metastable_blocked then
    blocked_first := !blocked;
  else
    blocked_first := blocked;
  endif;

  old_request := request;
  if reset_in then
    if cfg_in_reset then
      if cfg_reset_edges < CFG_RESET_MIN then
        cfg_reset_edges := cfg_reset_edges + 1;
      endif;
    else
      cfg_in_reset := true;
      cfg_reset_edges := 1;
    endif;
    request := false;
    cfg_state := CFG_IDLE;

    -- the host gives up its transfer
    if host_busy then
      abandoned_valid := true;
      abandoned_tag := host_tag;
      performed_abandoned := performed_current;
      host_busy := false;
      undefine host_kind;
      performed_current := false;
      acknowledged_current := false;
    endif;
  else
    cfg_in_reset := false;
    undefine cfg_reset_edges;

    switch cfg_state
    case CFG_IDLE:
      if host_busy & !seen_acknowledge & !seen_blocked then
        held_tag := host_tag;
        held_kind := host_kind;
        held_fresh := true;
        request := true;
        raised_since_reset := true;
        cfg_state := CFG_WAIT;
      endif;
    case CFG_WAIT:
      if seen_acknowledge then
        assert !read_fresh "read data sampled while it changes";
        assert read_tag = host_tag "acknowledge or read data of another transfer";
        assert acknowledged_current "transfer completed without an acknowledge from the core";
        cover "command completes" host_kind != READ;
        cover "acknowledge reaches the host after a core reset" !performed_current;
        host_busy := false;
        undefine host_kind;
        performed_current := false;
        acknowledged_current := false;
        request := false;
        cfg_state := CFG_IDLE;
      elsif seen_blocked then
        request := false;
        cfg_state := CFG_RETRY;
      endif;
    case CFG_RETRY:
      if seen_acknowledge then
        error "acknowledge seen for a withdrawn request";
      elsif !seen_blocked then
        cover "request raised again after a core reset" true;
        request := true;
        raised_since_reset := true;
        cfg_state := CFG_WAIT;
      endif;
    endswitch;
  endif;
  request_changed := request != old_request;

  -- count cfg_clk edges that a transfer waits with both resets released and the engine idle
  if !host_busy | cfg_in_reset | core_in_reset then
    wait_edges := 0;
  elsif engine = ENGINE_IDLE then
    assert wait_edges < WAIT_LIMIT "transfer does not complete";
    wait_edges := wait_edges + 1;
  endif;
end;
end;

-- Power-up with both resets asserted and synchronisers at random

ruleset request_start: boolean; request_middle: boolean;
        acknowledge_start: boolean; acknowledge_middle: boolean;
        blocked_start: boolean; blocked_middle: boolean do
startstate "power-up"
begin
  host_busy := false;
  host_tag := 0;
  undefine host_kind;
  cfg_in_reset := true;
  cfg_reset_edges := 1;
  cfg_state := CFG_IDLE;
  request := false;
  undefine held_tag;
  undefine held_kind;
  acknowledge_first := acknowledge_start;
  acknowledge_second := acknowledge_middle;
  blocked_first := blocked_start;
  blocked_second := blocked_middle;

  clk_edges := 0;
  core_in_reset := true;
  core_reset_edges := 1;
  request_first := request_start;
  request_second := request_middle;
  blocked := true;
  blocked_timer := BLOCKED_HOLD;
  core_state := CORE_IDLE;
  undefine latched_tag;
  undefine latched_kind;
  undefine read_tag;
  engine := ENGINE_IDLE;
  undefine engine_timer;

  block_state := FREE;
  generation := 0;
  on_free_list := true;
  ClearMessage(fill_message);
  ClearMessage(lookup_message);
  ClearMessage(write_message);

  request_changed := false;
  acknowledge_changed := false;
  blocked_changed := false;
  held_fresh := false;
  read_fresh := false;
  raised_since_reset := false;
  performed_current := false;
  acknowledged_current := false;
  abandoned_valid := false;
  undefine abandoned_tag;
  undefine performed_abandoned;
  filled := false;
  wait_edges := 0;
end;
end;

invariant "block on the free list is FREE"
  on_free_list -> block_state = FREE;

invariant "acknowledge only for a performed transfer"
  core_state = CORE_ACK -> !isundefined(read_tag);

cover "block reissued" generation = 2;
cover "both resets at once" cfg_in_reset & core_in_reset & cfg_state = CFG_IDLE & engine = ENGINE_IDLE;
