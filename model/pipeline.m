-- ----------------------------------------------------------------------------
-- pipeline.m  Issue pipeline and its tables, cycle by cycle
-- ----------------------------------------------------------------------------

-- ============================================================================
-- Sizes
-- ============================================================================

const
  WAYS          : 2;
  DESTS         : 2;
  ENTRIES       : 2;
  IDS           : 2;
  QUEUE_DEPTH   : 1;
  BUFFER_DEPTH  : 5;
  CREDITS       : 2;
  VERSIONS      : 4;
  BUMP_CAP      : 1;
  LAST_STAGE    : 7;
  QUIET_LIMIT   : 20;

-- VERSIONS is 2^w for a version width w of 2 bits, and BUMP_CAP is
-- 2^(w-1) - 1, the scaled limit of bumps in one scrub pass.

-- ============================================================================
-- Types
-- ============================================================================

type
  way_t     : scalarset(WAYS);
  dest_t    : scalarset(DESTS);
  entry_t   : 0..ENTRIES-1;
  id_t      : 0..IDS-1;
  bank_t    : 0..1;
  version_t : 0..VERSIONS-1;
  stage_t   : 2..LAST_STAGE;
  credit_t  : 0..CREDITS;
  count_t   : 0..8;

  kind_t        : enum { EMPTY, OPEN, CLOSE, REJECT, UE_READ, UE_WRITE };
  op_t          : enum { OP_IDLE, OP_FILL, OP_UPDATE, OP_INVALIDATE, OP_SCRUB_OTHER, OP_SCRUB };
  entry_state_t : enum { WAITING, READY, GIVEN_UP };

  way_word_t : record
    valid   : boolean;
    tag     : dest_t;
    version : version_t;
  end;

  -- a row holds the open's data, here only a model-only name of that open
  connection_t : record
    instance : boolean;
  end;

  buffer_word_t : record
    id   : id_t;
    data : connection_t;
  end;

  slot_t : record
    kind      : kind_t;
    dest      : dest_t;
    hit       : boolean;
    version   : version_t;
    stale     : boolean;
    woken     : boolean;
    id        : id_t;
    op        : op_t;
    way       : way_t;
    stale_way : array [way_t] of boolean;
    data      : connection_t;
    marked    : boolean;
    was_open  : boolean;
    instance  : boolean;
  end;

  input_t : record
    request : kind_t;
    dest    : dest_t;
    id      : id_t;
    message : op_t;
    drain   : boolean;
  end;

  entry_word_t : record
    valid   : boolean;
    dest    : dest_t;
    state   : entry_state_t;
    leader  : boolean;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  -- tag and generation macros
  tags        : array [way_t] of way_word_t;
  generation  : version_t;

  -- pipeline S2..S7, S1 is chosen in each cycle
  stage       : array [stage_t] of slot_t;

  -- update engine
  ue_op       : op_t;
  ue_dest     : dest_t;
  ue_phase    : 0..6;
  ue_way      : way_t;
  ue_version  : version_t;
  ue_clear    : array [way_t] of boolean;
  next_visit  : op_t;
  pass_bumps  : 0..BUMP_CAP;

  -- pending-open table
  pending     : array [entry_t] of entry_word_t;

  -- connection IDs
  committed   : array [id_t] of boolean;
  held        : array [id_t] of boolean;
  queue       : array [0..QUEUE_DEPTH-1] of id_t;
  queue_count : 0..QUEUE_DEPTH;

  -- connection banks and write buffers
  connection   : array [id_t] of connection_t;
  buffer       : array [bank_t] of array [0..BUFFER_DEPTH-1] of buffer_word_t;
  buffer_count : array [bank_t] of 0..BUFFER_DEPTH;

  -- descriptor FIFO
  fifo_count  : credit_t;

  -- reference state, not hardware
  live         : array [dest_t] of boolean;
  live_version : array [dest_t] of version_t;
  open_ref     : array [id_t] of boolean;
  open_data    : array [id_t] of connection_t;
  outstanding  : count_t;

  -- deadlock check: no new work, every lookup given up
  draining     : boolean;
  quiet_cycles : 0..QUIET_LIMIT;

-- ============================================================================
-- Helpers
-- ============================================================================

function is_request(kind: kind_t): boolean;
begin
  return kind = OPEN | kind = CLOSE | kind = REJECT;
end;

function requests_in_pipe(): count_t;
var n: count_t;
begin
  n := 0;
  for s: stage_t do
    if is_request(stage[s].kind) then
      n := n + 1;
    end;
  end;
  return n;
end;

function pending_count(): count_t;
var n: count_t;
begin
  n := 0;
  for e: entry_t do
    if pending[e].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function credit_free(): boolean;
begin
  return fifo_count + requests_in_pipe() < CREDITS;
end;

function ue_slot_due(): boolean;
begin
  if ue_op = OP_IDLE then
    return false;
  end;
  if ue_phase = 0 then
    return false;
  end;
  if ue_op = OP_SCRUB then
    return (ue_phase = 3 & exists w: way_t do tags[w].valid end) |
           (ue_phase = 6 & exists w: way_t do ue_clear[w] end);
  end;
  return ue_phase = 3;
end;

-- lowest entry that can replay, ENTRIES if none
function replay_entry(): 0..ENTRIES;
begin
  for e: entry_t do
    if pending[e].valid & pending[e].state != WAITING then
      return e;
    end;
  end;
  return ENTRIES;
end;

function has_leader(dest: dest_t): boolean;
begin
  for e: entry_t do
    if pending[e].valid & pending[e].state = WAITING & pending[e].leader & pending[e].dest = dest then
      return true;
    end;
  end;
  return false;
end;

-- free entry other than the one issued this cycle, ENTRIES if none
function free_entry(issued: 0..ENTRIES): 0..ENTRIES;
begin
  for e: entry_t do
    if !pending[e].valid & e != issued then
      return e;
    end;
  end;
  return ENTRIES;
end;

function closes_in_bank(bank: bank_t): count_t;
var n: count_t;
begin
  n := 0;
  for s := 3 to LAST_STAGE do
    if stage[s].kind = CLOSE then
      if stage[s].id % 2 = bank then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

procedure clear_slot(var slot: slot_t);
begin
  undefine slot;
  slot.kind := EMPTY;
end;

procedure emit(var slot: slot_t);
begin
  assert fifo_count < CREDITS "descriptor FIFO overflow";
  fifo_count := fifo_count + 1;
  outstanding := outstanding - 1;
  clear_slot(slot);
end;

procedure make_reject(var slot: slot_t);
begin
  clear_slot(slot);
  slot.kind := REJECT;
end;

procedure insert_entry(e: entry_t; dest: dest_t; state: entry_state_t);
var leader: boolean;
begin
  leader := !has_leader(dest);
  undefine pending[e];
  pending[e].valid := true;
  pending[e].dest := dest;
  pending[e].state := state;
  if state = WAITING then
    pending[e].leader := leader;
  end;
end;

procedure wake_entries(dest: dest_t);
begin
  for e: entry_t do
    if pending[e].valid & pending[e].state = WAITING & pending[e].dest = dest then
      insert_entry(e, dest, READY);
    end;
  end;
end;

procedure buffer_push(bank: bank_t; id: id_t; data: connection_t);
begin
  assert buffer_count[bank] < BUFFER_DEPTH "connection write buffer overflow";
  buffer[bank][buffer_count[bank]].id := id;
  buffer[bank][buffer_count[bank]].data := data;
  buffer_count[bank] := buffer_count[bank] + 1;
end;

procedure buffer_retire(bank: bank_t);
begin
  connection[buffer[bank][0].id] := buffer[bank][0].data;
  for i := 1 to BUFFER_DEPTH-1 do
    buffer[bank][i-1] := buffer[bank][i];
  end;
  undefine buffer[bank][BUFFER_DEPTH-1];
  buffer_count[bank] := buffer_count[bank] - 1;
end;

-- close read in S2: youngest buffered write of the ID, else the bank row
function read_connection(id: id_t): connection_t;
var bank: bank_t;
begin
  bank := id % 2;
  for i := BUFFER_DEPTH-1 to 0 by -1 do
    if i < buffer_count[bank] then
      if buffer[bank][i].id = id then
        return buffer[bank][i].data;
      end;
    end;
  end;
  return connection[id];
end;

-- Only differences between versions matter, so every version is kept
-- relative to the group's, which is then always 0.
procedure normalise_versions();
var base: version_t;
begin
  base := generation;
  for w: way_t do
    if tags[w].valid then
      tags[w].version := (tags[w].version + VERSIONS - base) % VERSIONS;
    end;
  end;
  for s: stage_t do
    if (stage[s].kind = OPEN | stage[s].kind = UE_WRITE) & !isundefined(stage[s].version) then
      stage[s].version := (stage[s].version + VERSIONS - base) % VERSIONS;
    end;
  end;
  if !isundefined(ue_version) then
    ue_version := (ue_version + VERSIONS - base) % VERSIONS;
  end;
  for d: dest_t do
    if live[d] then
      live_version[d] := (live_version[d] + VERSIONS - base) % VERSIONS;
    end;
  end;
  generation := 0;
end;

-- The instance bits only need to differ while a close or a buffered
-- write of the ID is in flight, so they are reset when neither is.
procedure normalise_instances();
begin
  for i: id_t do
    if !(exists s: stage_t do stage[s].kind = CLOSE & stage[s].id = i end) &
       !(exists k: 0..BUFFER_DEPTH-1 do k < buffer_count[i % 2] & buffer[i % 2][k].id = i end) &
       connection[i].instance = open_data[i].instance then
      connection[i].instance := false;
      open_data[i].instance := false;
    end;
  end;
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate "reset"
begin
  for w: way_t do
    tags[w].valid := false;
    undefine tags[w].tag;
    undefine tags[w].version;
  end;
  generation := 0;

  for s: stage_t do
    clear_slot(stage[s]);
  end;

  ue_op := OP_IDLE;
  undefine ue_dest;
  ue_phase := 0;
  undefine ue_way;
  undefine ue_version;
  undefine ue_clear;
  next_visit := OP_SCRUB_OTHER;
  pass_bumps := 0;

  for e: entry_t do
    undefine pending[e];
    pending[e].valid := false;
  end;

  for i: id_t do
    committed[i] := false;
    held[i] := false;
    clear connection[i];
    open_ref[i] := false;
    open_data[i].instance := false;
  end;
  undefine queue;
  queue_count := 0;

  undefine buffer;
  for b: bank_t do
    buffer_count[b] := 0;
  end;

  fifo_count := 0;
  for d: dest_t do
    live[d] := false;
    undefine live_version[d];
  end;
  outstanding := 0;
  draining := false;
  undefine quiet_cycles;
end;

-- ============================================================================
-- Clock cycle
-- ============================================================================

procedure clock(input: input_t);
var
  issue      : slot_t;
  issued     : 0..ENTRIES;
  e          : 0..ENTRIES;
  write      : slot_t;
  bumped     : boolean;
  installed  : boolean;
  new_write  : boolean;
  new_bank   : bank_t;
  new_word   : buffer_word_t;
  read_bank  : array [bank_t] of boolean;
  found      : boolean;
begin

  -- ------------------------------------------------------------------------
  -- S1 issue: write slot, read slot, replay, request
  -- ------------------------------------------------------------------------
  clear_slot(issue);
  issued := ENTRIES;

  -- a scrub visit ends early when there is nothing to read or clear
  if ue_op = OP_SCRUB then
    if (ue_phase = 3 & forall w: way_t do !tags[w].valid end) |
       (ue_phase = 6 & forall w: way_t do !ue_clear[w] end) then
      ue_op := OP_IDLE;
      ue_phase := 0;
      undefine ue_clear;
    end;
  end;

  if ue_slot_due() then
    if ue_op = OP_SCRUB & ue_phase = 3 then
      issue.kind := UE_READ;
      issue.op := OP_SCRUB;
    else
      issue.kind := UE_WRITE;
      issue.op := ue_op;
      if ue_op = OP_SCRUB then
        issue.stale_way := ue_clear;
      else
        if ue_op != OP_INVALIDATE then
          issue.dest := ue_dest;
          issue.way := ue_way;
        end;
        issue.version := ue_version;
        if ue_op = OP_UPDATE | ue_op = OP_INVALIDATE then
          issue.version := (ue_version + 1) % VERSIONS;
        end;
      end;
      ue_op := OP_IDLE;
      undefine ue_dest;
      undefine ue_way;
      undefine ue_version;
      undefine ue_clear;
      ue_phase := 0;
    end;

  elsif input.message != OP_IDLE then
    ue_op := input.message;
    if ue_op = OP_SCRUB then
      ue_op := next_visit;
    end;
    if ue_op = OP_FILL | ue_op = OP_UPDATE then
      ue_dest := input.dest;
    end;
    if ue_op = OP_UPDATE | ue_op = OP_INVALIDATE then
      pass_bumps := pass_bumps + 1;
    end;

    -- a pass is the other set's visit followed by this set's visit
    if ue_op = OP_SCRUB_OTHER then
      pass_bumps := 0;
      next_visit := OP_SCRUB;
    elsif ue_op = OP_SCRUB then
      next_visit := OP_SCRUB_OTHER;
    end;

    issue.kind := UE_READ;
    issue.op := ue_op;
    if ue_op = OP_SCRUB_OTHER then
      ue_op := OP_IDLE;
    else
      ue_phase := 0;
    end;

  elsif replay_entry() != ENTRIES & credit_free() then
    issued := replay_entry();
    if pending[issued].state = GIVEN_UP then
      issue.kind := REJECT;
    else
      issue.kind := OPEN;
      issue.dest := pending[issued].dest;
    end;
    undefine pending[issued];
    pending[issued].valid := false;

  elsif input.request = OPEN then
    outstanding := outstanding + 1;
    issue.kind := OPEN;
    issue.dest := input.dest;

  elsif input.request = CLOSE then
    outstanding := outstanding + 1;
    issue.kind := CLOSE;
    issue.id := input.id;
    issue.marked := false;
  end;

  -- ------------------------------------------------------------------------
  -- Broadcast of the write slot in S2
  -- ------------------------------------------------------------------------
  write := stage[2];
  bumped := write.kind = UE_WRITE & (write.op = OP_UPDATE | write.op = OP_INVALIDATE);
  installed := write.kind = UE_WRITE & (write.op = OP_FILL | write.op = OP_UPDATE);

  if bumped then
    for s := 3 to LAST_STAGE do
      if stage[s].kind = OPEN then
        if stage[s].hit then
          stage[s].stale := true;
          undefine stage[s].version;
        end;
      end;
    end;
  end;

  if installed then
    for s := 3 to LAST_STAGE do
      if stage[s].kind = OPEN then
        if !stage[s].hit & stage[s].dest = write.dest then
          stage[s].woken := true;
        end;
      end;
    end;
    wake_entries(write.dest);
  end;

  -- reference view of the routes after this cycle's write
  if write.kind = UE_WRITE then
    if write.op = OP_INVALIDATE then
      for d: dest_t do
        live[d] := false;
        undefine live_version[d];
      end;
    elsif write.op = OP_UPDATE then
      for d: dest_t do
        live[d] := false;
        undefine live_version[d];
      end;
      live[write.dest] := true;
      live_version[write.dest] := write.version;
    elsif write.op = OP_FILL then
      live[write.dest] := true;
      live_version[write.dest] := write.version;
    end;
  end;

  -- close in S2 samples the reference before this cycle's commit
  if stage[2].kind = CLOSE then
    stage[2].was_open := open_ref[stage[2].id];
    if open_ref[stage[2].id] then
      stage[2].instance := open_data[stage[2].id].instance;
    end;
  end;

  -- ------------------------------------------------------------------------
  -- S7 commit
  -- ------------------------------------------------------------------------
  new_write := false;
  for b: bank_t do
    read_bank[b] := false;
  end;
  if stage[2].kind = CLOSE then
    read_bank[stage[2].id % 2] := true;
  end;

  switch stage[7].kind
  case REJECT:
    emit(stage[7]);

  case OPEN:
    assert stage[7].hit "missed open reached S7";
    if stage[7].stale then
      held[stage[7].id] := false;
      e := free_entry(issued);
      if e = ENTRIES then
        emit(stage[7]);
      else
        insert_entry(e, stage[7].dest, READY);
        clear_slot(stage[7]);
      end;
    else
      -- data: the route used must be the live one, at the live version
      assert live[stage[7].dest] "descriptor carries a withdrawn route";
      assert live_version[stage[7].dest] = stage[7].version "descriptor carries a stale route version";
      assert generation = stage[7].version "descriptor version differs from its group";

      -- ownership: the ID must be free of any live connection
      assert !committed[stage[7].id] "ID committed twice";
      assert !open_ref[stage[7].id] "ID given to two connections";
      committed[stage[7].id] := true;
      held[stage[7].id] := false;

      open_ref[stage[7].id] := true;
      open_data[stage[7].id].instance := !open_data[stage[7].id].instance;

      for s := 2 to LAST_STAGE-1 do
        if stage[s].kind = CLOSE then
          if stage[s].id = stage[7].id then
            stage[s].marked := true;
          end;
        end;
      end;

      new_write := true;
      new_bank := stage[7].id % 2;
      new_word.id := stage[7].id;
      new_word.data := open_data[stage[7].id];
      emit(stage[7]);
    end;

  case CLOSE:
    -- reference: the connection open at S2 is still open
    if committed[stage[7].id] & !stage[7].marked then
      assert stage[7].was_open & open_ref[stage[7].id] "close accepted on an ID that was not open";
      assert open_data[stage[7].id].instance = stage[7].instance "close accepted against a later connection";
      assert stage[7].data = open_data[stage[7].id] "close read a stale connection record";
      committed[stage[7].id] := false;
      open_ref[stage[7].id] := false;
    else
      assert !(stage[7].was_open & open_ref[stage[7].id] &
               open_data[stage[7].id].instance = stage[7].instance)
        "close of an open connection rejected";
    end;
    emit(stage[7]);

  else
  end;

  -- ------------------------------------------------------------------------
  -- Connection banks
  -- ------------------------------------------------------------------------
  for b: bank_t do
    if new_write & new_bank = b then
      if read_bank[b] | buffer_count[b] > 0 then
        buffer_push(b, new_word.id, new_word.data);
      else
        connection[new_word.id] := new_word.data;
      end;
    end;
    if !read_bank[b] & buffer_count[b] > 0 then
      buffer_retire(b);
    end;
  end;

  -- ------------------------------------------------------------------------
  -- S5 path select and ID
  -- ------------------------------------------------------------------------
  if stage[5].kind = OPEN then
    if queue_count = 0 then
      make_reject(stage[5]);
    else
      stage[5].id := queue[0];
      assert held[queue[0]] & !committed[queue[0]] "queued ID not held";
      for i: 0..QUEUE_DEPTH-1 do
        if i + 1 < queue_count then
          queue[i] := queue[i+1];
        else
          undefine queue[i];
        end;
      end;
      queue_count := queue_count - 1;
    end;
  end;

  -- ------------------------------------------------------------------------
  -- S4 way select, misses leave for the pending table
  -- ------------------------------------------------------------------------
  if stage[4].kind = OPEN then
    if !stage[4].hit then
      e := free_entry(issued);
      if e = ENTRIES then
        make_reject(stage[4]);
      else
        if stage[4].woken then
          insert_entry(e, stage[4].dest, READY);
        else
          insert_entry(e, stage[4].dest, WAITING);
        end;
        clear_slot(stage[4]);
      end;
    else
      undefine stage[4].woken;
    end;
  end;

  -- ------------------------------------------------------------------------
  -- S2 macro access
  -- ------------------------------------------------------------------------
  switch stage[2].kind
  case OPEN:
    stage[2].hit := exists w: way_t do
      tags[w].valid & tags[w].tag = stage[2].dest & tags[w].version = generation
    end;
    if stage[2].hit then
      stage[2].version := generation;
      stage[2].stale := false;
    else
      stage[2].woken := false;
    end;

  case CLOSE:
    stage[2].data := read_connection(stage[2].id);

  case UE_READ:
    switch stage[2].op
    case OP_FILL, OP_UPDATE:
      -- way: matching tag at any version, else an invalid way
      found := false;
      for w: way_t do
        if !found & tags[w].valid then
          if tags[w].tag = ue_dest then
            ue_way := w;
            found := true;
          end;
        end;
      end;
      for w: way_t do
        if !found & !tags[w].valid then
          ue_way := w;
          found := true;
        end;
      end;
      assert found "replacement victim needed";
      ue_version := generation;
    case OP_INVALIDATE:
      ue_version := generation;
    case OP_SCRUB:
      -- tag read, then generation read; nothing else writes either meanwhile
      for w: way_t do
        ue_clear[w] := tags[w].valid;
        if tags[w].valid then
          ue_clear[w] := tags[w].version != generation;
        end;
      end;
    else
    end;

  case UE_WRITE:
    switch stage[2].op
    case OP_FILL, OP_UPDATE:
      tags[stage[2].way].valid := true;
      tags[stage[2].way].tag := stage[2].dest;
      tags[stage[2].way].version := stage[2].version;
      generation := stage[2].version;
    case OP_INVALIDATE:
      generation := stage[2].version;
    case OP_SCRUB:
      for w: way_t do
        if stage[2].stale_way[w] then
          tags[w].valid := false;
          undefine tags[w].tag;
          undefine tags[w].version;
        end;
      end;
    else
    end;
  else
  end;

  -- ------------------------------------------------------------------------
  -- ID prefetch, lowest free ID as early as possible
  -- ------------------------------------------------------------------------
  if queue_count < QUEUE_DEPTH then
    found := false;
    for i: id_t do
      if !found & !committed[i] & !held[i] then
        found := true;
        queue[queue_count] := i;
        held[i] := true;
      end;
    end;
    if found then
      queue_count := queue_count + 1;
    end;
  end;

  -- ------------------------------------------------------------------------
  -- Descriptor port
  -- ------------------------------------------------------------------------
  if input.drain then
    fifo_count := fifo_count - 1;
  end;

  -- ------------------------------------------------------------------------
  -- Advance
  -- ------------------------------------------------------------------------
  -- update-engine slots have no work after S2
  for s := LAST_STAGE to 4 by -1 do
    stage[s] := stage[s-1];
  end;
  if stage[2].kind = UE_READ | stage[2].kind = UE_WRITE then
    clear_slot(stage[3]);
  else
    stage[3] := stage[2];
  end;
  stage[2] := issue;

  if ue_op != OP_IDLE then
    ue_phase := ue_phase + 1;
  end;

  normalise_versions();
  normalise_instances();
end;

function can_request(): boolean;
begin
  return !ue_slot_due() & replay_entry() = ENTRIES & credit_free();
end;

function can_bump(): boolean;
begin
  return ue_op = OP_IDLE & pass_bumps < BUMP_CAP;
end;

-- inputs of one cycle: at most one request or one started message
rule "cycle, no request"
  !draining
==>
var input: input_t;
begin
  undefine input;
  input.request := EMPTY;
  input.message := OP_IDLE;
  input.drain := fifo_count > 0;
  clock(input);
end;

rule "cycle, INVALIDATE starts"
  !draining &
  can_bump()
==>
var input: input_t;
begin
  undefine input;
  input.request := EMPTY;
  input.message := OP_INVALIDATE;
  input.drain := fifo_count > 0;
  clock(input);
end;

rule "cycle, scrub visit starts"
  !draining &
  ue_op = OP_IDLE
==>
var input: input_t;
begin
  undefine input;
  input.request := EMPTY;
  input.message := OP_SCRUB;
  input.drain := fifo_count > 0;
  clock(input);
end;

ruleset d : dest_t do
rule "cycle, open"
  !draining &
  can_request()
==>
var input: input_t;
begin
  undefine input;
  input.request := OPEN;
  input.dest := d;
  input.message := OP_IDLE;
  input.drain := fifo_count > 0;
  clock(input);
end;

rule "cycle, FILL starts"
  !draining &
  ue_op = OP_IDLE
==>
var input: input_t;
begin
  undefine input;
  input.request := EMPTY;
  input.message := OP_FILL;
  input.dest := d;
  input.drain := fifo_count > 0;
  clock(input);
end;

rule "cycle, UPDATE starts"
  !draining &
  can_bump()
==>
var input: input_t;
begin
  undefine input;
  input.request := EMPTY;
  input.message := OP_UPDATE;
  input.dest := d;
  input.drain := fifo_count > 0;
  clock(input);
end;
end;

ruleset i : id_t do
rule "cycle, close"
  !draining &
  can_request()
==>
var input: input_t;
begin
  undefine input;
  input.request := CLOSE;
  input.id := i;
  input.message := OP_IDLE;
  input.drain := fifo_count > 0;
  clock(input);
end;
end;

-- ============================================================================
-- Lookup events between edges
-- ============================================================================

ruleset e : entry_t do
rule "lookup given up"
  !draining &
  pending[e].valid & pending[e].state = WAITING & pending[e].leader
==>
var dest: dest_t;
begin
  dest := pending[e].dest;
  for f: entry_t do
    if pending[f].valid & pending[f].state = WAITING & pending[f].dest = dest then
      insert_entry(f, dest, GIVEN_UP);
    end;
  end;
end;
end;

-- ============================================================================
-- Deadlock check
-- ============================================================================

-- From any state, with no new request or message and every lookup given up,
-- each request must leave within a bounded number of cycles.
rule "start draining"
  !draining & !(outstanding = 0 & ue_op = OP_IDLE)
==>
begin
  draining := true;
  quiet_cycles := 0;
end;

rule "draining cycle"
  draining
==>
var
  input  : input_t;
  before : count_t;
  busy   : boolean;
begin
  for e: entry_t do
    if pending[e].valid & pending[e].state = WAITING then
      insert_entry(e, pending[e].dest, GIVEN_UP);
    end;
  end;

  before := outstanding;
  busy := ue_op != OP_IDLE;
  undefine input;
  input.request := EMPTY;
  input.message := OP_IDLE;
  input.drain := fifo_count > 0;
  clock(input);

  if outstanding = 0 & ue_op = OP_IDLE then
    draining := false;
    undefine quiet_cycles;
  elsif outstanding < before | (busy & ue_op = OP_IDLE) then
    quiet_cycles := 0;
  else
    assert quiet_cycles + 1 < QUIET_LIMIT "no progress while draining";
    quiet_cycles := quiet_cycles + 1;
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "one descriptor per request"
  outstanding = requests_in_pipe() + pending_count();

invariant "credits cover the descriptor FIFO"
  fifo_count + requests_in_pipe() <= CREDITS;

invariant "one leader per waiting destination"
  forall d: dest_t do
    (exists e: entry_t do pending[e].valid & pending[e].state = WAITING & pending[e].dest = d end)
    ->
    (exists e: entry_t do pending[e].valid & pending[e].state = WAITING & pending[e].dest = d & pending[e].leader &
       forall f: entry_t do
         f = e | !(pending[f].valid & pending[f].state = WAITING & pending[f].dest = d & pending[f].leader)
       end
     end)
  end;

invariant "a set never holds one tag twice"
  forall v: way_t do forall w: way_t do
    v = w | !(tags[v].valid & tags[w].valid & tags[v].tag = tags[w].tag)
  end end;

invariant "committed bitmap matches the connections"
  forall i: id_t do committed[i] = open_ref[i] end;

invariant "IDs held exactly by the queue and opens in S5..S7"
  forall i: id_t do
    held[i] = ((exists q: 0..QUEUE_DEPTH-1 do q < queue_count & queue[q] = i end) |
               (exists s: stage_t do s >= 6 & stage[s].kind = OPEN & stage[s].id = i end))
  end;

invariant "held and committed are disjoint"
  forall i: id_t do !(held[i] & committed[i]) end;

invariant "write buffer bounded by closes in S3..S7"
  forall b: bank_t do buffer_count[b] <= closes_in_bank(b) end;


cover "stale open replays" exists e: entry_t do pending[e].valid & pending[e].state = READY end &
  exists s: stage_t do s >= 3 & stage[s].kind = OPEN & stage[s].hit & stage[s].stale end;
cover "pending table full with a stale open in S7"
  pending_count() = ENTRIES & stage[LAST_STAGE].kind = OPEN & stage[LAST_STAGE].stale;
cover "write buffer used" exists b: bank_t do buffer_count[b] > 0 end;
cover "cached way behind its group by twice the cap"
  exists w: way_t do tags[w].valid & tags[w].version = (generation + VERSIONS - 2*BUMP_CAP) % VERSIONS end;
cover "close marked by an open commit"
  exists s: stage_t do stage[s].kind = CLOSE & !isundefined(stage[s].marked) & stage[s].marked end;
cover "bump held at the cap" pass_bumps = BUMP_CAP & ue_op = OP_IDLE;
cover "long quiet stretch while draining" draining & quiet_cycles >= 10;
cover "given-up entry" exists e: entry_t do pending[e].valid & pending[e].state = GIVEN_UP end;
