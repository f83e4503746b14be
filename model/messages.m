-- ----------------------------------------------------------------------------
-- messages.m  Engine and fabric manager messages across resets
-- ----------------------------------------------------------------------------

-- ============================================================================
-- Sizes and rules under test
-- ============================================================================

const
  DESTS                 : 2;
  ENTRIES               : 2;
  RETRIES               : 0;
  CPIN_WORDS            : 3;
  CPOUT_WORDS           : 2;

  -- A core reset discards cpout words of a message that the core had not
  -- finished writing.
  CPOUT_ROLLBACK        : true;

  -- The clk_cp side releases a cpout message only after its last word has
  -- been sent, and after rst_cp_n sends it again from its first word.
  CPOUT_RESEND          : true;

  -- The core releases a cpin message only when it has finished it (write
  -- slot issued, CFG_DATA written), and after rst_core_n reads it again.
  CPIN_COMMIT           : true;

  -- The clk_cp side sends EVENT cp_reset itself after rst_cp_n, ahead of
  -- any cpout word already queued.
  CP_NOTICE_FROM_BRIDGE : true;

-- ============================================================================
-- Types
-- ============================================================================

type
  dest_t    : scalarset(DESTS);
  entry_t   : 0..ENTRIES-1;
  opcode_t  : enum { FILL, INVALIDATE, CFG_READ, LOOKUP, CFG_DATA, EV_CORE_RESET, EV_CP_RESET, EV_GIVEN_UP };
  domain_t  : enum { IN_RESET, SWEEP, RUNNING };

  -- The last word of FILL names the destination again, so that words of
  -- two messages cannot pair up unnoticed. The counts field is model-only
  -- and marks a reset notice written after the reset that it reports.
  word_t : record
    first   : boolean;
    last    : boolean;
    opcode  : opcode_t;
    dest    : dest_t;
    payload : dest_t;
    counts  : boolean;
  end;

  message_t : record
    opcode : opcode_t;
    dest   : dest_t;
  end;

  entry_word_t : record
    valid   : boolean;
    dest    : dest_t;
    ready   : boolean;
    leader  : boolean;
    sent    : boolean;
    retries : 0..RETRIES;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  core          : domain_t;
  control_plane : domain_t;

  -- fabric manager, sending
  fm_message    : message_t;
  fm_busy       : boolean;
  fm_words_sent : 0..2;
  fm_read       : boolean;

  -- fabric manager, receiving
  fm_partial          : boolean;
  fm_expect_cp_notice : boolean;

  -- cpin crossing FIFO: published words first, then the unfinished message
  cpin          : array [0..CPIN_WORDS-1] of word_t;
  cpin_count    : 0..CPIN_WORDS;
  cpin_visible  : 0..CPIN_WORDS;

  -- core reader
  reader_offset : 0..CPIN_WORDS;
  reader_drop   : boolean;
  reader_word   : word_t;
  reader_held   : boolean;
  answer_owed   : boolean;

  -- core engine
  route         : array [dest_t] of boolean;
  pending       : array [entry_t] of entry_word_t;
  given_up      : array [dest_t] of boolean;
  core_notice   : boolean;
  cp_notice     : boolean;
  cp_reset_seen : boolean;

  -- core writer and cpout crossing FIFO
  cpout         : array [0..CPOUT_WORDS-1] of word_t;
  cpout_count   : 0..CPOUT_WORDS;
  cpout_visible : 0..CPOUT_WORDS;
  writer_mid    : boolean;

  -- clk_cp reader of cpout
  sender_offset : 0..CPOUT_WORDS;
  sender_drop   : boolean;
  bridge_notice : boolean;

  -- reference: messages accepted whole and not yet finished, in order
  cpin_sent        : array [0..CPIN_WORDS] of message_t;
  cpin_sent_count  : 0..CPIN_WORDS+1;
  cpout_sent       : array [0..CPOUT_WORDS] of message_t;
  cpout_sent_count : 0..CPOUT_WORDS+1;

  -- reference: a reset whose notice has not reached the fabric manager
  core_notice_due : boolean;
  cp_notice_due   : boolean;

-- ============================================================================
-- Helpers
-- ============================================================================

function words_of(opcode: opcode_t): 1..2;
begin
  if opcode = FILL | opcode = CFG_DATA then
    return 2;
  end;
  return 1;
end;

function has_dest(opcode: opcode_t): boolean;
begin
  return opcode = FILL | opcode = LOOKUP | opcode = EV_GIVEN_UP;
end;

procedure cpin_pop(n: 0..CPIN_WORDS);
begin
  for k: 0..CPIN_WORDS-1 do
    if k + n < cpin_count then
      cpin[k] := cpin[k + n];
    else
      undefine cpin[k];
    end;
  end;
  cpin_count := cpin_count - n;
  cpin_visible := cpin_visible - n;
end;

procedure cpout_pop(n: 0..CPOUT_WORDS);
begin
  for k: 0..CPOUT_WORDS-1 do
    if k + n < cpout_count then
      cpout[k] := cpout[k + n];
    else
      undefine cpout[k];
    end;
  end;
  cpout_count := cpout_count - n;
  cpout_visible := cpout_visible - n;
end;

procedure cpin_sent_pop();
begin
  assert cpin_sent_count > 0 "cpin message finished that was never sent";
  for k: 0..CPIN_WORDS do
    if k + 1 < cpin_sent_count then
      cpin_sent[k] := cpin_sent[k + 1];
    else
      undefine cpin_sent[k];
    end;
  end;
  cpin_sent_count := cpin_sent_count - 1;
end;

procedure cpout_sent_pop();
begin
  assert cpout_sent_count > 0 "cpout message received that was never written";
  for k: 0..CPOUT_WORDS do
    if k + 1 < cpout_sent_count then
      cpout_sent[k] := cpout_sent[k + 1];
    else
      undefine cpout_sent[k];
    end;
  end;
  cpout_sent_count := cpout_sent_count - 1;
end;

function has_leader(dest: dest_t): boolean;
begin
  return exists e: entry_t do
    pending[e].valid & !pending[e].ready & pending[e].dest = dest & pending[e].leader
  end;
end;

procedure make_waiting(e: entry_t; dest: dest_t);
var leader: boolean;
begin
  leader := !has_leader(dest);
  undefine pending[e];
  pending[e].valid := true;
  pending[e].dest := dest;
  pending[e].ready := false;
  pending[e].leader := leader;
  if leader then
    pending[e].sent := false;
    pending[e].retries := 0;
  end;
end;

procedure clear_entry(e: entry_t);
begin
  undefine pending[e];
  pending[e].valid := false;
end;

-- the core finishes a cpin message: release its words and check it
procedure finish_cpin(message: message_t);
begin
  assert cpin_sent_count > 0 & cpin_sent[0].opcode = message.opcode "cpin message out of order or mixed";
  if has_dest(message.opcode) then
    assert cpin_sent[0].dest = message.dest "cpin message carries another destination";
  end;
  cpin_sent_pop();
  if CPIN_COMMIT then
    cpin_pop(words_of(message.opcode));
    reader_offset := 0;
  end;
end;

procedure apply_cpin(message: message_t);
begin
  switch message.opcode
  case FILL:
    route[message.dest] := true;
    for e: entry_t do
      if pending[e].valid & !pending[e].ready & pending[e].dest = message.dest then
        undefine pending[e].leader;
        undefine pending[e].sent;
        undefine pending[e].retries;
        pending[e].ready := true;
      end;
    end;
    finish_cpin(message);
  case INVALIDATE:
    for d: dest_t do
      route[d] := false;
    end;
    finish_cpin(message);
  case CFG_READ:
    answer_owed := true;
  else
    error "core received a cpout opcode";
  end;
end;

-- the core appends one word to cpout, publishing at the last word
procedure write_cpout(opcode: opcode_t; dest: dest_t; last: boolean; first: boolean; counts: boolean);
begin
  assert cpout_count < CPOUT_WORDS "cpout FIFO overflow";
  undefine cpout[cpout_count];
  cpout[cpout_count].first := first;
  cpout[cpout_count].last := last;
  if first then
    cpout[cpout_count].opcode := opcode;
    if has_dest(opcode) then
      cpout[cpout_count].dest := dest;
    end;
    if opcode = EV_CORE_RESET | opcode = EV_CP_RESET then
      cpout[cpout_count].counts := counts;
    end;
  end;
  cpout_count := cpout_count + 1;
  if last then
    cpout_visible := cpout_count;
    cpout_sent[cpout_sent_count].opcode := opcode;
    if has_dest(opcode) then
      cpout_sent[cpout_sent_count].dest := dest;
    end;
    cpout_sent_count := cpout_sent_count + 1;
  end;
end;

function writer_busy(): boolean;
begin
  return writer_mid;
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate "both domains out of reset"
begin
  core := RUNNING;
  control_plane := RUNNING;

  undefine fm_message;
  fm_busy := false;
  fm_words_sent := 0;
  fm_read := false;
  fm_partial := false;
  fm_expect_cp_notice := false;

  undefine cpin;
  cpin_count := 0;
  cpin_visible := 0;
  reader_offset := 0;
  reader_drop := false;
  undefine reader_word;
  reader_held := false;
  answer_owed := false;

  for d: dest_t do
    route[d] := false;
    given_up[d] := false;
  end;
  for e: entry_t do
    clear_entry(e);
  end;
  core_notice := false;
  cp_notice := false;
  cp_reset_seen := false;
  bridge_notice := false;

  undefine cpout;
  cpout_count := 0;
  cpout_visible := 0;
  writer_mid := false;
  sender_offset := 0;
  sender_drop := false;

  undefine cpin_sent;
  cpin_sent_count := 0;
  undefine cpout_sent;
  cpout_sent_count := 0;
  core_notice_due := false;
  cp_notice_due := false;
end;

-- ============================================================================
-- Fabric manager
-- ============================================================================

-- UPDATE is framed like FILL and left to the pipeline model
ruleset d : dest_t do
rule "FM starts FILL"
  !fm_busy & control_plane = RUNNING
==>
begin
  fm_busy := true;
  fm_message.opcode := FILL;
  fm_message.dest := d;
end;
end;

rule "FM starts INVALIDATE"
  !fm_busy & control_plane = RUNNING
==>
begin
  fm_busy := true;
  fm_message.opcode := INVALIDATE;
end;

rule "FM starts CFG_READ"
  !fm_busy & !fm_read & control_plane = RUNNING
==>
begin
  fm_busy := true;
  fm_message.opcode := CFG_READ;
end;

-- cpin_ready is low while either domain is in reset
rule "cpin word accepted"
  fm_busy & control_plane = RUNNING & core != IN_RESET & cpin_count < CPIN_WORDS
==>
var last: boolean;
begin
  last := fm_words_sent + 1 = words_of(fm_message.opcode);
  undefine cpin[cpin_count];
  cpin[cpin_count].first := fm_words_sent = 0;
  cpin[cpin_count].last := last;
  if fm_words_sent = 0 then
    cpin[cpin_count].opcode := fm_message.opcode;
    if has_dest(fm_message.opcode) then
      cpin[cpin_count].dest := fm_message.dest;
    end;
  end;
  if last & has_dest(fm_message.opcode) & words_of(fm_message.opcode) = 2 then
    cpin[cpin_count].payload := fm_message.dest;
  end;
  cpin_count := cpin_count + 1;
  fm_words_sent := fm_words_sent + 1;

  if last then
    cpin_visible := cpin_count;
    cpin_sent[cpin_sent_count] := fm_message;
    cpin_sent_count := cpin_sent_count + 1;
    if fm_message.opcode = CFG_READ then
      fm_read := true;
    end;
    fm_busy := false;
    fm_words_sent := 0;
    undefine fm_message;
  end;
end;

-- ============================================================================
-- clk_cp side sends cpout words
-- ============================================================================

rule "cp_reset notice sent by the clk_cp side"
  control_plane = RUNNING & bridge_notice
==>
begin
  bridge_notice := false;
  assert !fm_partial "FM: notice inside CFG_DATA";
  fm_expect_cp_notice := false;
  cp_notice_due := false;
end;

rule "cpout word sent"
  control_plane = RUNNING & !bridge_notice & sender_offset < cpout_visible
==>
var word: word_t;
begin
  word := cpout[sender_offset];

  if sender_drop & !word.first then
    cpout_pop(1);
  else
    sender_drop := false;

    if CPOUT_RESEND & !word.last then
      sender_offset := sender_offset + 1;
    elsif CPOUT_RESEND then
      cpout_pop(sender_offset + 1);
      sender_offset := 0;
    else
      cpout_pop(1);
    end;

    -- fabric manager frames the word
    if fm_partial then
      assert !word.first "FM: first word inside CFG_DATA";
      assert fm_read "FM: CFG_DATA without a CFG_READ";
      fm_read := false;
      fm_partial := false;
      assert cpout_sent_count > 0 & cpout_sent[0].opcode = CFG_DATA "FM: cpout message out of order";
      cpout_sent_pop();
    else
      assert word.first "FM: message starts with a later word";
      assert !fm_expect_cp_notice | word.opcode = EV_CP_RESET "FM: first message after rst_cp_n is not EVENT cp_reset";
      if word.opcode = EV_CP_RESET then
        fm_expect_cp_notice := false;
      end;
      if word.opcode = CFG_DATA then
        fm_partial := true;
      else
        assert cpout_sent_count > 0 & cpout_sent[0].opcode = word.opcode "FM: cpout message out of order";
        if has_dest(word.opcode) then
          assert cpout_sent[0].dest = word.dest "FM: cpout message carries another destination";
        end;
        cpout_sent_pop();
        if word.opcode = EV_CORE_RESET & word.counts then
          core_notice_due := false;
          cp_notice_due := false;
        end;
        if word.opcode = EV_CP_RESET & word.counts then
          cp_notice_due := false;
        end;
      end;
    end;
  end;
end;

-- ============================================================================
-- Core reader of cpin
-- ============================================================================

rule "cpin word read"
  core = RUNNING & !answer_owed &
  (CPIN_COMMIT & reader_offset < cpin_visible | !CPIN_COMMIT & cpin_visible > 0)
==>
var
  word    : word_t;
  message : message_t;
begin
  if CPIN_COMMIT then
    word := cpin[reader_offset];
  else
    word := cpin[0];
  end;

  if reader_drop & !word.first then
    cpin_pop(1);
  else
    reader_drop := false;
    if CPIN_COMMIT then
      reader_offset := reader_offset + 1;
    else
      cpin_pop(1);
    end;

    if reader_held then
      assert !word.first "core: first word inside a message";
      message.opcode := reader_word.opcode;
      if has_dest(message.opcode) then
        message.dest := reader_word.dest;
        assert word.payload = reader_word.dest "core: words of two messages joined";
      end;
      reader_held := false;
      undefine reader_word;
      apply_cpin(message);
    else
      assert word.first "core: message starts with a later word";
      if word.last then
        message.opcode := word.opcode;
        undefine message.dest;
        apply_cpin(message);
      else
        reader_word := word;
        reader_held := true;
      end;
    end;
  end;
end;

-- ============================================================================
-- Core engine
-- ============================================================================

ruleset d : dest_t do
rule "open misses"
  core = RUNNING & !route[d] & exists e: entry_t do !pending[e].valid end
==>
var found: boolean;
begin
  found := false;
  for e: entry_t do
    if !found & !pending[e].valid then
      make_waiting(e, d);
      found := true;
    end;
  end;
end;
end;

ruleset e : entry_t do
rule "replay"
  core = RUNNING & pending[e].valid & pending[e].ready
==>
begin
  if route[pending[e].dest] then
    clear_entry(e);
  else
    make_waiting(e, pending[e].dest);
  end;
end;

rule "lookup time-out"
  core = RUNNING & pending[e].valid & !pending[e].ready & pending[e].leader & pending[e].sent
==>
var dest: dest_t;
begin
  if pending[e].retries < RETRIES then
    pending[e].retries := pending[e].retries + 1;
    pending[e].sent := false;
  else
    dest := pending[e].dest;
    for f: entry_t do
      if pending[f].valid & !pending[f].ready & pending[f].dest = dest then
        clear_entry(f);
      end;
    end;
    given_up[dest] := true;
  end;
end;

rule "write LOOKUP"
  core = RUNNING & !core_notice & !writer_busy() & cpout_count < CPOUT_WORDS &
  pending[e].valid & !pending[e].ready & pending[e].leader & !pending[e].sent
==>
begin
  write_cpout(LOOKUP, pending[e].dest, true, true, false);
  pending[e].sent := true;
end;
end;

ruleset d : dest_t do
rule "write lookup given up"
  core = RUNNING & !core_notice & !writer_busy() & cpout_count < CPOUT_WORDS & given_up[d]
==>
begin
  write_cpout(EV_GIVEN_UP, d, true, true, false);
  given_up[d] := false;
end;
end;

rule "write core reset notice"
  core != IN_RESET & core_notice & !writer_busy() & cpout_count < CPOUT_WORDS
==>
var none: dest_t;
begin
  undefine none;
  write_cpout(EV_CORE_RESET, none, true, true, core_notice_due);
  core_notice := false;
end;

rule "write control-plane reset notice"
  core = RUNNING & !core_notice & cp_notice & !writer_busy() & cpout_count < CPOUT_WORDS
==>
var none: dest_t;
begin
  undefine none;
  write_cpout(EV_CP_RESET, none, true, true, cp_notice_due);
  cp_notice := false;
end;

rule "write CFG_DATA first word"
  core = RUNNING & !core_notice & answer_owed & !writer_busy() & cpout_count < CPOUT_WORDS
==>
var none: dest_t;
begin
  undefine none;
  write_cpout(CFG_DATA, none, false, true, false);
  writer_mid := true;
end;

rule "write CFG_DATA last word"
  core = RUNNING & answer_owed & writer_busy() & cpout_count < CPOUT_WORDS
==>
var
  none    : dest_t;
  message : message_t;
begin
  undefine none;
  write_cpout(CFG_DATA, none, true, false, false);
  writer_mid := false;
  answer_owed := false;
  undefine message;
  message.opcode := CFG_READ;
  finish_cpin(message);
end;

rule "core sees control-plane reset"
  core = RUNNING & cp_reset_seen
==>
begin
  cp_reset_seen := false;
  cp_notice := !CP_NOTICE_FROM_BRIDGE;
  for e: entry_t do
    if pending[e].valid & !pending[e].ready & pending[e].leader then
      pending[e].sent := false;
    end;
  end;
end;

-- ============================================================================
-- Resets
-- ============================================================================

rule "rst_core_n asserted"
  core != IN_RESET & control_plane != IN_RESET
==>
begin
  cover "core reset inside a cpin message" reader_held;
  cover "core reset before CFG_DATA is written" answer_owed & !writer_mid;
  cover "core reset inside CFG_DATA" writer_mid;
  core := IN_RESET;

  -- core reader: the unfinished message is lost, or read again
  if !CPIN_COMMIT & (reader_held | answer_owed) then
    cpin_sent_pop();
  end;
  reader_held := false;
  undefine reader_word;
  reader_offset := 0;
  reader_drop := !CPIN_COMMIT;
  answer_owed := false;

  -- core writer: the unfinished cpout message
  writer_mid := false;
  if CPOUT_ROLLBACK then
    cpout_count := cpout_visible;
    for k: 0..CPOUT_WORDS-1 do
      if k >= cpout_count then
        undefine cpout[k];
      end;
    end;
  end;

  for d: dest_t do
    route[d] := false;
    given_up[d] := false;
  end;
  for e: entry_t do
    clear_entry(e);
  end;
  core_notice := true;
  cp_notice := false;
  cp_reset_seen := false;

  -- notices already written were sent before this reset
  for k: 0..CPOUT_WORDS-1 do
    if k < cpout_count then
      if cpout[k].first then
        if cpout[k].opcode = EV_CORE_RESET | cpout[k].opcode = EV_CP_RESET then
          cpout[k].counts := false;
        end;
      end;
    end;
  end;
  core_notice_due := true;
end;

rule "rst_core_n released"
  core = IN_RESET
==>
begin
  core := SWEEP;
end;

rule "sweep ends"
  core = SWEEP
==>
begin
  core := RUNNING;
end;

rule "rst_cp_n asserted"
  control_plane != IN_RESET & core != IN_RESET
==>
begin
  cover "control-plane reset inside CFG_DATA" fm_partial;
  cover "control-plane reset inside a cpin message" fm_words_sent > 0;
  control_plane := IN_RESET;

  -- the fabric manager's own stream interface abandons partial messages
  fm_busy := false;
  fm_words_sent := 0;
  undefine fm_message;
  if fm_partial then
    fm_partial := false;
    if !CPOUT_RESEND then
      cpout_sent_pop();
    end;
  end;

  -- clk_cp side: drop the unfinished cpin message
  cpin_count := cpin_visible;
  for k: 0..CPIN_WORDS-1 do
    if k >= cpin_count then
      undefine cpin[k];
    end;
  end;

  -- clk_cp side: the cpout message it was sending
  sender_offset := 0;
  sender_drop := !CPOUT_RESEND;

  cp_reset_seen := true;
  bridge_notice := CP_NOTICE_FROM_BRIDGE;
  fm_expect_cp_notice := true;
  for k: 0..CPOUT_WORDS-1 do
    if k < cpout_count then
      if cpout[k].first then
        if cpout[k].opcode = EV_CP_RESET then
          cpout[k].counts := false;
        end;
      end;
    end;
  end;
  cp_notice_due := true;
end;

rule "rst_cp_n released"
  control_plane = IN_RESET
==>
begin
  control_plane := RUNNING;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "one leader per waiting destination"
  forall d: dest_t do
    (exists e: entry_t do pending[e].valid & !pending[e].ready & pending[e].dest = d end)
    ->
    (exists e: entry_t do pending[e].valid & !pending[e].ready & pending[e].dest = d & pending[e].leader &
       forall f: entry_t do
         f = e | !(pending[f].valid & !pending[f].ready & pending[f].dest = d & pending[f].leader)
       end
     end)
  end;

invariant "an outstanding CFG_READ is still on its way"
  fm_read ->
  ((exists k: 0..CPIN_WORDS do k < cpin_sent_count & cpin_sent[k].opcode = CFG_READ end) |
   (exists k: 0..CPOUT_WORDS do k < cpout_sent_count & cpout_sent[k].opcode = CFG_DATA end));

invariant "a due reset notice is on its way"
  (core_notice_due | cp_notice_due) ->
  (core_notice | cp_notice | cp_reset_seen | bridge_notice | core = IN_RESET | control_plane = IN_RESET |
   exists k: 0..CPOUT_WORDS-1 do
     k < cpout_count & cpout[k].first & (cpout[k].opcode = EV_CORE_RESET | cpout[k].opcode = EV_CP_RESET) & cpout[k].counts
   end);

liveness "every CFG_READ is answered"
  !fm_read;

liveness "every reset is followed by its notice"
  !core_notice_due & !cp_notice_due;

liveness "the pending table empties"
  forall e: entry_t do !pending[e].valid end;

cover "CFG_READ answered after a core reset" core = RUNNING & answer_owed & core_notice_due;
cover "duplicate LOOKUP in flight"
  exists d: dest_t do
    exists j: 0..CPOUT_WORDS do exists k: 0..CPOUT_WORDS do
      j < k & k < cpout_sent_count & cpout_sent[j].opcode = LOOKUP & cpout_sent[k].opcode = LOOKUP &
      cpout_sent[j].dest = d & cpout_sent[k].dest = d
    end end
  end;
