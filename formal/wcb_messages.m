-- Saker-WCB message model

const
  CORES: 2;
  LINES: 2;
  ENTRIES: 2;
  EPOCHS: 4;
  LOG_HALF: 1;
  COUNT_MAX: 2;

type
  core_t: scalarset(CORES);
  -- Line l is held by bank l, and both lines share one tag
  line_t: scalarset(LINES);
  entry_t: 0..ENTRIES-1;
  -- Epoch numbers count from the drain epoch, which is always 0
  epoch_t: 0..EPOCHS-1;
  count_t: 0..COUNT_MAX;
  half_index_t: 0..1;
  fill_t: 0..LOG_HALF+1;
  position_t: 0..LOG_HALF-1;

  focus_t: enum { STORES, ACQUIRES };
  op_t: enum { STORE, RELEASE, BARRIER, ACQUIRE };
  snoop_t: enum { QUERY, INVALIDATE };
  state_t: enum { FREE, OPEN, WAITING };
  message_t: enum { LINE, ALL, DONE };
  phase_t: enum { IDLE, WALK, DONES, RESET };

  port_t: record
    valid: boolean;
    op: op_t;
    line: line_t;
  end;

  -- A value is true when it is the data of the tracked store
  entry_rec: record
    state: state_t;
    epoch: epoch_t;
    value: boolean;
  end;

  place_t: enum { NOWHERE, DRAIN_REGISTER, ROW_BUFFER };

  row_t: record
    place: place_t;
    entry: entry_t;
    value: boolean;
  end;

  unreported_t: record
    valid: boolean;
    epoch: epoch_t;
  end;

  half_t: record
    fill: fill_t;
    line: array[0..LOG_HALF-1] of line_t;
  end;

  channel_t: record
    valid: boolean;
    op: message_t;
    line: line_t;
  end;

  track_t: record
    valid: boolean;
    line: line_t;
    epoch: epoch_t;
  end;

var
  focus: focus_t;
  silent: boolean;

  -- cores and their ports
  port: array[core_t] of port_t;
  hold: array[core_t] of boolean;
  acquired: array[core_t] of boolean;
  need: array[core_t] of array[line_t] of boolean;
  stale: array[core_t] of array[line_t] of boolean;
  reset_done: array[core_t] of boolean;

  -- epoch sequencer
  open_epoch: epoch_t;
  count: array[epoch_t] of count_t;
  latest_epoch: array[line_t] of epoch_t;
  latest_busy: array[line_t] of boolean;

  -- banks
  bank_drain: array[line_t] of epoch_t;
  entry: array[line_t] of array[entry_t] of entry_rec;
  unreported: array[line_t] of unreported_t;
  row: array[line_t] of row_t;

  -- L2
  sent: array[line_t] of array[entry_t] of boolean;
  l2: array[line_t] of boolean;

  -- invalidation log and walker
  log: array[half_index_t] of half_t;
  active: half_index_t;
  phase: phase_t;
  position: position_t;
  served: array[core_t] of boolean;
  pending: array[core_t] of boolean;
  outstanding: array[core_t] of boolean;
  inv: array[core_t] of channel_t;

  -- reference for the data check
  track: track_t;

-- Epoch arithmetic

function previous(e: epoch_t): epoch_t;
begin
  return (e + EPOCHS - 1) % EPOCHS;
end;

function may_close(): boolean;
begin
  return open_epoch <= EPOCHS - 3;
end;

-- Bank work of one epoch, as the report word covers it

function busy(b: line_t; e: epoch_t): boolean;
begin
  for n: entry_t do
    if entry[b][n].state = OPEN & entry[b][n].epoch = e then
      return true;
    end;
  end;
  return row[b].place = DRAIN_REGISTER & entry[b][row[b].entry].epoch = e;
end;

-- Store data of a line not yet completed at the L2

function held(l: line_t): boolean;
begin
  for n: entry_t do
    if entry[l][n].state = OPEN | sent[l][n] then
      return true;
    end;
  end;
  return row[l].place != NOWHERE;
end;

-- The tracked store is the last of its line in its epoch, so once that
-- epoch is complete the L2 must hold it

function l2_correct(): boolean;
begin
  return !track.valid | track.epoch != 0 | l2[track.line];
end;

function all_room(): boolean;
begin
  return forall c: core_t do !inv[c].valid end;
end;

function quiet(): boolean;
begin
  return open_epoch = 0 & phase = IDLE
    & (forall c: core_t do
         !port[c].valid & !hold[c] & !acquired[c] & !pending[c] & !inv[c].valid
       end)
    & (forall b: line_t do !held(b) & !unreported[b].valid end);
end;

procedure push(c: core_t; op: message_t);
begin
  assert !inv[c].valid "invalidate queue overflow";
  inv[c].valid := true;
  inv[c].op := op;
end;

procedure clear_half(h: half_index_t);
begin
  log[h].fill := 0;
  for i: 0..LOG_HALF-1 do
    undefine log[h].line[i];
  end;
end;

procedure clear_port(c: core_t);
begin
  port[c].valid := false;
  undefine port[c].op;
  undefine port[c].line;
end;

procedure free_entry(b: line_t; n: entry_t);
begin
  entry[b][n].state := FREE;
  undefine entry[b][n].epoch;
  undefine entry[b][n].value;
end;

procedure clear_row(b: line_t);
begin
  row[b].place := NOWHERE;
  undefine row[b].entry;
  undefine row[b].value;
end;

-- Stop tracking, and rename every copy of the tracked data to plain data
procedure clear_track();
begin
  if track.valid then
    alias l: track.line do
      l2[l] := false;
      for n: entry_t do
        if entry[l][n].state = OPEN then
          entry[l][n].value := false;
        end;
      end;
      if row[l].place != NOWHERE then
        row[l].value := false;
      end;
    end;
  end;
  track.valid := false;
  undefine track.line;
  undefine track.epoch;
end;

-- Crossbar and bank store path: a store leaves its port queue, takes the
-- open epoch and is matched and written in its bank

function can_write(b: line_t; e: epoch_t): boolean;
begin
  return !unreported[b].valid
    & exists n: entry_t do
        entry[b][n].state = FREE | (entry[b][n].state = OPEN & entry[b][n].epoch = e)
      end;
end;

procedure write_store(b: line_t; tracked: boolean);
var
  hit: boolean;
begin
  if track.valid & track.line = b & track.epoch = open_epoch then
    clear_track();
  end;
  if tracked then
    track.valid := true;
    track.line := b;
    track.epoch := open_epoch;
  end;

  hit := false;
  for n: entry_t do
    if !hit & entry[b][n].state = OPEN & entry[b][n].epoch = open_epoch then
      entry[b][n].value := tracked;
      hit := true;
    end;
  end;
  for n: entry_t do
    if !hit & entry[b][n].state = FREE then
      entry[b][n].state := OPEN;
      entry[b][n].epoch := open_epoch;
      entry[b][n].value := tracked;
      hit := true;
    end;
  end;
  assert hit "store written with no entry";

  unreported[b].valid := true;
  unreported[b].epoch := open_epoch;
  assert count[open_epoch] < COUNT_MAX "epoch count overflow";
  count[open_epoch] := count[open_epoch] + 1;
end;

-- Reset of the clk_core domain

procedure reset_block();
begin
  clear_track();
  open_epoch := 0;
  for e: epoch_t do
    count[e] := 0;
  end;
  for b: line_t do
    latest_epoch[b] := 0;
    latest_busy[b] := false;
    bank_drain[b] := 0;
    for n: entry_t do
      free_entry(b, n);
      sent[b][n] := false;
    end;
    unreported[b].valid := false;
    undefine unreported[b].epoch;
    clear_row(b);
  end;
  for h: half_index_t do
    clear_half(h);
  end;
  active := 0;
  phase := IDLE;
  undefine position;
  for c: core_t do
    clear_port(c);
    served[c] := false;
    pending[c] := false;
    outstanding[c] := false;
    inv[c].valid := false;
    undefine inv[c].op;
    undefine inv[c].line;
  end;
end;

procedure start(f: focus_t);
begin
  focus := f;
  silent := false;
  track.valid := false;
  reset_block();
  for c: core_t do
    hold[c] := false;
    acquired[c] := false;
    reset_done[c] := false;
    for l: line_t do
      need[c][l] := false;
      stale[c][l] := false;
    end;
  end;
  for l: line_t do
    l2[l] := false;
  end;
end;

startstate "stores, epochs, drain and snoop responses"
begin
  start(STORES);
end;

startstate "acquires, snoops into the log and the walker"
begin
  start(ACQUIRES);
end;

-- Cores

ruleset c: core_t do

  ruleset l: line_t do
    rule "core issues store"
      focus = STORES & !silent & !port[c].valid & !hold[c]
    ==>
    begin
      port[c].valid := true;
      port[c].op := STORE;
      port[c].line := l;
    end;

    rule "core issues store-release"
      focus = STORES & !silent & !port[c].valid & !hold[c]
    ==>
    begin
      port[c].valid := true;
      port[c].op := RELEASE;
      port[c].line := l;
    end;
  end;

  rule "core issues barrier"
    focus = STORES & !silent & !port[c].valid & !hold[c]
  ==>
  begin
    port[c].valid := true;
    port[c].op := BARRIER;
  end;

  -- Present an acquire only when none is unanswered, because the one done
  -- sent after a clk_core reset can answer only one
  rule "core issues acquire"
    focus = ACQUIRES & !silent & !port[c].valid & !hold[c] & !acquired[c]
  ==>
  begin
    port[c].valid := true;
    port[c].op := ACQUIRE;
    for l: line_t do
      need[c][l] := stale[c][l];
    end;
    acquired[c] := true;
  end;

  -- Port queue head leaves

  ruleset tracked: boolean do
    rule "store leaves its port"
      port[c].valid & port[c].op = STORE
      & can_write(port[c].line, open_epoch)
      & (!tracked | !track.valid)
    ==>
    begin
      write_store(port[c].line, tracked);
      clear_port(c);
    end;

    rule "store-release leaves its port"
      port[c].valid & port[c].op = RELEASE & may_close()
      & can_write(port[c].line, open_epoch + 1)
      & (!tracked | !track.valid)
    ==>
    begin
      open_epoch := open_epoch + 1;
      write_store(port[c].line, tracked);
      clear_port(c);
    end;
  end;

  rule "barrier leaves its port"
    port[c].valid & port[c].op = BARRIER & may_close()
  ==>
  begin
    open_epoch := open_epoch + 1;
    clear_port(c);
  end;

  rule "acquire leaves for the walker"
    port[c].valid & port[c].op = ACQUIRE & !outstanding[c]
  ==>
  begin
    pending[c] := true;
    outstanding[c] := true;
    clear_port(c);
  end;

  -- Core takes an invalidate message

  rule "core takes an invalidate message"
    inv[c].valid
  ==>
  begin
    switch inv[c].op
    case LINE:
      stale[c][inv[c].line] := false;
      need[c][inv[c].line] := false;
    case ALL:
      for l: line_t do
        stale[c][l] := false;
        need[c][l] := false;
      end;
    case DONE:
      if reset_done[c] then
        reset_done[c] := false;
        hold[c] := false;
      else
        assert acquired[c] "done without an accepted acquire";
        assert outstanding[c] "done for an acquire the walker was not given";
      end;
      for l: line_t do
        assert !acquired[c] | !need[c][l] "acquire answered before a logged line was sent";
      end;
      acquired[c] := false;
      outstanding[c] := false;
    end;
    inv[c].valid := false;
    undefine inv[c].op;
    undefine inv[c].line;
  end;

end;

-- Banks

ruleset b: line_t do

  rule "bank takes the drain epoch"
    bank_drain[b] != 0
  ==>
  begin
    assert bank_drain[b] = EPOCHS - 1 "bank skipped a drain epoch";
    bank_drain[b] := 0;
  end;

  ruleset n: entry_t do
    rule "bank picks an entry"
      entry[b][n].state = OPEN & entry[b][n].epoch = bank_drain[b] & row[b].place = NOWHERE
    ==>
    begin
      row[b].place := DRAIN_REGISTER;
      row[b].entry := n;
      row[b].value := entry[b][n].value;
      entry[b][n].state := WAITING;
      undefine entry[b][n].value;
    end;

    rule "L2 completes a write"
      sent[b][n]
    ==>
    begin
      assert entry[b][n].state = WAITING "completion for an entry that is not waiting";
      sent[b][n] := false;
      free_entry(b, n);
    end;
  end;

  rule "drain register moves to the row buffer"
    row[b].place = DRAIN_REGISTER
  ==>
  begin
    row[b].place := ROW_BUFFER;
  end;

  rule "row buffer sends to the L2"
    row[b].place = ROW_BUFFER
  ==>
  begin
    alias e: entry[b][row[b].entry].epoch do
      assert e = 0 "row sent outside the drain epoch";
      for x: line_t do
        for m: entry_t do
          assert !sent[x][m] | entry[x][m].epoch = e "row sent while an older write is outstanding";
        end;
      end;
    end;
    assert !sent[b][row[b].entry] "write identifier reused while outstanding";
    l2[b] := row[b].value;
    sent[b][row[b].entry] := true;
    clear_row(b);
  end;

  -- The sequencer takes the bank's report word, computed now and used until
  -- the next one is taken, so it may be of any age when a decision reads it
  rule "sequencer takes a report"
    unreported[b].valid
    | bank_drain[b] != latest_epoch[b]
    | busy(b, bank_drain[b]) != latest_busy[b]
  ==>
  begin
    if unreported[b].valid then
      assert count[unreported[b].epoch] > 0 "report of a store the sequencer did not count";
      count[unreported[b].epoch] := count[unreported[b].epoch] - 1;
      unreported[b].valid := false;
      undefine unreported[b].epoch;
    end;
    latest_epoch[b] := bank_drain[b];
    latest_busy[b] := busy(b, bank_drain[b]);
  end;

end;

rule "sequencer advances the drain epoch"
  open_epoch != 0
  & count[0] = 0
  & (forall b: line_t do
       latest_epoch[b] = 0 & !latest_busy[b] & row[b].place != ROW_BUFFER
       & forall n: entry_t do !sent[b][n] end
     end)
==>
begin
  assert l2_correct() "L2 does not hold the last store of the epoch";
  if track.valid & track.epoch = 0 then
    clear_track();
  end;

  -- Renumber every epoch from the new drain epoch
  open_epoch := open_epoch - 1;
  for e: epoch_t do
    if e < EPOCHS - 1 then
      count[e] := count[e + 1];
    else
      count[e] := 0;
    end;
  end;
  for b: line_t do
    bank_drain[b] := previous(bank_drain[b]);
    latest_epoch[b] := previous(latest_epoch[b]);
    for n: entry_t do
      if entry[b][n].state != FREE then
        assert entry[b][n].epoch != 0 "entry of a drained epoch still held";
        entry[b][n].epoch := entry[b][n].epoch - 1;
      end;
    end;
    if unreported[b].valid then
      assert unreported[b].epoch != 0 "write of a drained epoch not reported";
      unreported[b].epoch := unreported[b].epoch - 1;
    end;
  end;
  if track.valid then
    track.epoch := track.epoch - 1;
  end;
end;

-- Snoops, answered in the cycle of their match

ruleset op: snoop_t; l: line_t do
  rule "snoop"
    !silent
  ==>
  var
    hit: boolean;
  begin
    -- The tag compare always matches, so only bank_id keeps the other bank out
    hit := false;
    for b: line_t do
      for n: entry_t do
        if entry[b][n].state != FREE & b = l then
          hit := true;
        end;
      end;
    end;
    assert hit = held(l) "snoop pending does not match the data held";

    if op = INVALIDATE & focus = ACQUIRES then
      alias h: log[active] do
        if h.fill < LOG_HALF then
          h.line[h.fill] := l;
          h.fill := h.fill + 1;
        elsif h.fill = LOG_HALF then
          h.fill := LOG_HALF + 1;
          for i: 0..LOG_HALF-1 do
            undefine h.line[i];
          end;
        end;
      end;
      for c: core_t do
        stale[c][l] := true;
      end;
    end;
  end;
end;

-- Log walker

rule "walk starts"
  phase = IDLE & exists c: core_t do pending[c] end
==>
begin
  assert log[1 - active].fill = 0 "closed half not emptied by the last walk";
  active := 1 - active;
  for c: core_t do
    served[c] := pending[c];
    pending[c] := false;
  end;
  if log[1 - active].fill = 0 then
    phase := DONES;
  else
    phase := WALK;
    position := 0;
  end;
end;

rule "walker sends a line"
  phase = WALK & all_room()
==>
begin
  alias h: log[1 - active] do
    if h.fill > LOG_HALF then
      for c: core_t do
        push(c, ALL);
      end;
      phase := DONES;
      undefine position;
    else
      for c: core_t do
        push(c, LINE);
        inv[c].line := h.line[position];
      end;
      if position = h.fill - 1 then
        phase := DONES;
        undefine position;
      else
        position := position + 1;
      end;
    end;
  end;
end;

rule "walker sends all after a reset"
  phase = RESET & all_room()
==>
begin
  for c: core_t do
    push(c, ALL);
    served[c] := true;
  end;
  phase := DONES;
end;

rule "walker sends done"
  phase = DONES & forall c: core_t do !served[c] | !inv[c].valid end
==>
begin
  for c: core_t do
    if served[c] then
      push(c, DONE);
    end;
    served[c] := false;
  end;
  clear_half(1 - active);
  phase := IDLE;
end;

-- Reset of clk_core in the middle of traffic

rule "clk_core reset"
  !silent
==>
begin
  reset_block();
  phase := RESET;
  for c: core_t do
    hold[c] := true;
    reset_done[c] := true;
  end;
end;

-- Deadlock check: once the cores, snoops and resets stop, a state in which
-- no rule changes anything is a deadlock unless every store has drained and
-- every acquire is answered, and a quiet block lets traffic resume

rule "traffic stops"
  !silent
==>
begin
  silent := true;
end;

rule "block is quiet, traffic resumes"
  silent & quiet()
==>
begin
  silent := false;
end;

-- Properties

invariant "one open entry per line and epoch"
  forall b: line_t do
    forall n: entry_t do
      forall m: entry_t do
        (n != m & entry[b][n].state = OPEN & entry[b][m].state = OPEN)
        -> entry[b][n].epoch != entry[b][m].epoch
      end
    end
  end;

invariant "at most EPOCHS - 1 epochs live"
  open_epoch <= EPOCHS - 2;

invariant "L2 holds the last store when the open epoch is at rest"
  (open_epoch = 0 & count[0] = 0 & forall b: line_t do !held(b) end)
  -> l2_correct();
