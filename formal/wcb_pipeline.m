-- Saker-WCB bank pipeline model

const
  ENTRIES: 2;
  ROWS: 2;
  BYTES: 2;
  CREDITS: 2;
  COUNT_MAX: 4;
  IDS: ENTRIES * ROWS;

type
  entry_t: 0..ENTRIES-1;
  row_t: 0..ROWS-1;
  byte_t: 0..BYTES-1;
  tag_t: 0..1;
  -- Epoch numbers count from the drain epoch D, which is always 0. The value
  -- 2 is the D before, seen only in copies of D still on their way.
  epoch_t: 0..2;
  live_t: 0..1;
  count_t: 0..COUNT_MAX;
  credit_t: 0..CREDITS;
  enable_t: 1..2;
  pick_t: 0..ENTRIES;
  completion_t: 0..IDS;

  focus_t: enum { DATA, EPOCHS };
  state_t: enum { FREE, OPEN, CLOSED, WAITING };
  mask_t: array[byte_t] of boolean;
  row_flags_t: array[row_t] of boolean;

  -- Data bytes are true when they hold the tracked store's data
  store_t: record
    valid: boolean;
    tag: tag_t;
    row: row_t;
    enable: mask_t;
    epoch: live_t;
    tracked: boolean;
  end;

  write_t: record
    valid: boolean;
    tag: tag_t;
    row: row_t;
    enable: mask_t;
    epoch: live_t;
    tracked: boolean;
    entry: entry_t;
    allocate: boolean;
    written_seen: boolean;
  end;

  line_entry_t: record
    state: state_t;
    tag: tag_t;
    epoch: live_t;
    dirty: row_flags_t;
    written: row_flags_t;
    outstanding: row_flags_t;
  end;

  drain_t: record
    active: boolean;
    entry: entry_t;
    issued: row_flags_t;
  end;

  read_t: record
    valid: boolean;
    entry: entry_t;
    row: row_t;
    last: boolean;
    mask: mask_t;
    data: mask_t;
  end;

  id_t: record
    valid: boolean;
    entry: entry_t;
    row: row_t;
  end;

  report_t: record
    wrote: boolean;
    wrote_epoch: epoch_t;
    epoch: epoch_t;
    busy: boolean;
  end;

  ghost_row_t: record
    dirty: boolean;
    mask: mask_t;
    data: mask_t;
  end;

  ghost_entry_t: record
    held: boolean;
    closed: boolean;
    tag: tag_t;
    epoch: live_t;
    row: array[row_t] of ghost_row_t;
  end;

  bank_t: record
    -- store path
    b1: store_t;
    b2: write_t;

    -- tables and macros
    entry: array[entry_t] of line_entry_t;
    mask: array[entry_t] of array[row_t] of mask_t;
    data: array[entry_t] of array[row_t] of mask_t;

    -- drain path
    drain: drain_t;
    read: read_t;
    drain_register: id_t;
    credits: credit_t;
    credit_in: boolean;
    completion_in: id_t;

    -- report and drain epoch
    report: report_t;
    drain_epoch: epoch_t;

    -- top: output register, L2 and sequencer
    output: id_t;
    credit_return: boolean;
    l2: array[entry_t] of row_flags_t;
    top_report: report_t;
    broadcast: epoch_t;
    open_epoch: live_t;
    count: array[live_t] of count_t;

    -- reference
    ghost: array[entry_t] of ghost_entry_t;
  end;

var
  focus: focus_t;
  silent: boolean;
  s: bank_t;

-- Helpers on the current state

function dirty_rows(n: entry_t): 0..ROWS;
var
  total: 0..ROWS;
begin
  total := 0;
  for r: row_t do
    if s.entry[n].dirty[r] then
      total := total + 1;
    end;
  end;
  return total;
end;

function b1_hit(st: store_t): pick_t;
begin
  for n: entry_t do
    if s.entry[n].state = OPEN & s.entry[n].tag = st.tag & s.entry[n].epoch = st.epoch then
      return n;
    end;
  end;
  if s.b2.valid & s.b2.allocate & s.b2.tag = st.tag & s.b2.epoch = st.epoch then
    return s.b2.entry;
  end;
  return ENTRIES;
end;

-- The entry that B2 allocates is still free in the table, so B1 must skip it
function lowest_free(): pick_t;
begin
  for n: entry_t do
    if s.entry[n].state = FREE & !(s.b2.valid & s.b2.allocate & s.b2.entry = n) then
      return n;
    end;
  end;
  return ENTRIES;
end;

function b1_stalls(): boolean;
begin
  return s.b1.valid & b1_hit(s.b1) = ENTRIES & lowest_free() = ENTRIES;
end;

function b1_room(): boolean;
begin
  return !b1_stalls();
end;

function tracked_live(): boolean;
begin
  if (s.b1.valid & s.b1.tracked) | (s.b2.valid & s.b2.tracked) then
    return true;
  end;
  for n: entry_t do
    for r: row_t do
      if s.ghost[n].held & s.ghost[n].row[r].dirty then
        for k: byte_t do
          if s.ghost[n].row[r].mask[k] & s.ghost[n].row[r].data[k] then
            return true;
          end;
        end;
      end;
    end;
  end;
  return false;
end;

function may_pick(n: entry_t): boolean;
begin
  return !s.drain.active
    & s.entry[n].state = OPEN
    & s.entry[n].epoch = s.drain_epoch
    & dirty_rows(n) > 0
    & s.credits >= dirty_rows(n);
end;

-- Work of epoch e in the bank, as the report word covers it
function busy(e: epoch_t): boolean;
begin
  if (s.b1.valid & s.b1.epoch = e) | (s.b2.valid & s.b2.epoch = e) then
    return true;
  end;
  for n: entry_t do
    if s.entry[n].state != FREE & s.entry[n].epoch = e & dirty_rows(n) > 0 then
      return true;
    end;
  end;
  -- Rows in D1, D2 or the drain register count whatever their epoch
  return s.drain.active | s.read.valid | s.drain_register.valid;
end;

-- Work of the drain epoch anywhere in the bank, from the reference
function ghost_work(): boolean;
begin
  if (s.b1.valid & s.b1.epoch = 0) | (s.b2.valid & s.b2.epoch = 0) then
    return true;
  end;
  for n: entry_t do
    if s.ghost[n].held & s.ghost[n].epoch = 0 then
      for r: row_t do
        if s.ghost[n].row[r].dirty then
          return true;
        end;
      end;
    end;
  end;
  return (s.read.valid & s.ghost[s.read.entry].epoch = 0)
    | (s.drain_register.valid & s.ghost[s.drain_register.entry].epoch = 0);
end;

function outstanding_writes(): boolean;
begin
  return exists n: entry_t do exists r: row_t do s.l2[n][r] end end;
end;

function may_advance(): boolean;
begin
  return s.open_epoch != 0 & s.count[0] = 0
    & s.top_report.epoch = 0 & !s.top_report.busy
    & !s.output.valid & !outstanding_writes();
end;

-- Snoop match (S1): tag and bank_id against every entry that is not free
function snoop_hit(t: tag_t; own_bank: boolean): boolean;
begin
  return own_bank & exists n: entry_t do s.entry[n].state != FREE & s.entry[n].tag = t end;
end;

-- Store data of a line held in the bank, from the reference, leaving out the
-- entry that B2 allocates in this cycle
function ghost_held(t: tag_t): boolean;
begin
  for n: entry_t do
    if s.ghost[n].held & s.ghost[n].tag = t
       & !(s.b2.valid & s.b2.allocate & s.b2.entry = n) then
      return true;
    end;
  end;
  return false;
end;

function quiet(): boolean;
begin
  return !s.b1.valid & !s.b2.valid
    & (forall n: entry_t do s.entry[n].state = FREE end)
    & !s.drain.active & !s.read.valid & !s.drain_register.valid
    & !s.output.valid & !outstanding_writes()
    & !s.completion_in.valid & s.open_epoch = 0;
end;

-- Idle fields

procedure clear_store(var x: store_t);
begin
  x.valid := false;
  undefine x.tag;
  undefine x.row;
  undefine x.enable;
  undefine x.epoch;
  undefine x.tracked;
end;

procedure clear_write(var x: write_t);
begin
  x.valid := false;
  undefine x.tag;
  undefine x.row;
  undefine x.enable;
  undefine x.epoch;
  undefine x.tracked;
  undefine x.entry;
  undefine x.allocate;
  undefine x.written_seen;
end;

procedure clear_id(var x: id_t);
begin
  x.valid := false;
  undefine x.entry;
  undefine x.row;
end;

procedure clear_read(var x: read_t);
begin
  x.valid := false;
  undefine x.entry;
  undefine x.row;
  undefine x.last;
  undefine x.mask;
  undefine x.data;
end;

procedure clear_drain(var x: drain_t);
begin
  x.active := false;
  undefine x.entry;
  undefine x.issued;
end;

procedure free_entry(var b: bank_t; n: entry_t);
begin
  b.entry[n].state := FREE;
  undefine b.entry[n].tag;
  undefine b.entry[n].epoch;
  undefine b.entry[n].dirty;
  undefine b.entry[n].written;
  undefine b.entry[n].outstanding;
  undefine b.mask[n];
  undefine b.data[n];
end;

procedure clear_ghost_row(var g: ghost_row_t);
begin
  g.dirty := false;
  for k: byte_t do
    g.mask[k] := false;
  end;
  undefine g.data;
end;

procedure free_ghost(var b: bank_t; n: entry_t);
begin
  b.ghost[n].held := false;
  undefine b.ghost[n].closed;
  undefine b.ghost[n].tag;
  undefine b.ghost[n].epoch;
  undefine b.ghost[n].row;
end;

-- One clk_core cycle of the bank and of the top logic around it

procedure cycle(input: store_t; barrier: boolean; pick: pick_t; completion: completion_t);
var
  x: bank_t;
  target: pick_t;
  allocate: boolean;
  seen: boolean;
  last: boolean;
  returned: boolean;
  taken: boolean;
  reserved: 0..1;
  e: entry_t;
  r: row_t;
begin
  x := s;

  -- B2: write the tables and macros
  clear_write(x.b2);
  if s.b2.valid then
    alias w: s.b2 do
      if w.allocate then
        assert s.entry[w.entry].state = FREE "B2 allocates an entry that is not free";
        x.entry[w.entry].state := OPEN;
        x.entry[w.entry].tag := w.tag;
        x.entry[w.entry].epoch := w.epoch;
        for k: row_t do
          x.entry[w.entry].dirty[k] := false;
          x.entry[w.entry].written[k] := false;
          x.entry[w.entry].outstanding[k] := false;
        end;
      end;

      -- The first write of a row sets its whole mask, so masks never need clearing
      for k: byte_t do
        if w.enable[k] then
          x.mask[w.entry][w.row][k] := true;
          x.data[w.entry][w.row][k] := w.tracked;
        elsif !w.written_seen then
          x.mask[w.entry][w.row][k] := false;
          undefine x.data[w.entry][w.row][k];
        end;
      end;
      x.entry[w.entry].written[w.row] := true;
      x.entry[w.entry].dirty[w.row] := true;
    end;
  end;

  -- B1: match, allocate or stall
  target := ENTRIES;
  allocate := false;
  if s.b1.valid then
    alias st: s.b1 do
      target := b1_hit(st);
      if target = ENTRIES then
        target := lowest_free();
        allocate := true;
      end;
      if target < ENTRIES then
        -- Take the written bit as updated by the store now in B2
        if allocate then
          seen := false;
        elsif s.b2.valid & s.b2.entry = target & s.b2.allocate then
          seen := s.b2.row = st.row;
        elsif s.b2.valid & s.b2.entry = target then
          seen := s.entry[target].written[st.row] | s.b2.row = st.row;
        else
          seen := s.entry[target].written[st.row];
        end;

        x.b2.valid := true;
        x.b2.tag := st.tag;
        x.b2.row := st.row;
        x.b2.enable := st.enable;
        x.b2.epoch := st.epoch;
        x.b2.tracked := st.tracked;
        x.b2.entry := target;
        x.b2.allocate := allocate;
        x.b2.written_seen := seen;

        -- Commit the store to the reference entry
        if allocate then
          assert !s.ghost[target].held "entry allocated while it holds a line";
          for m: entry_t do
            assert !(s.ghost[m].held & !s.ghost[m].closed
                     & s.ghost[m].tag = st.tag & s.ghost[m].epoch = st.epoch)
              "second open entry for one line and epoch";
          end;
          x.ghost[target].held := true;
          x.ghost[target].closed := false;
          x.ghost[target].tag := st.tag;
          x.ghost[target].epoch := st.epoch;
          for k: row_t do
            clear_ghost_row(x.ghost[target].row[k]);
          end;
        else
          assert s.ghost[target].held & s.ghost[target].tag = st.tag
                 & s.ghost[target].epoch = st.epoch "store joined an entry of another line or epoch";
          assert !s.ghost[target].closed "store joined an entry closed before its match";
        end;
        x.ghost[target].row[st.row].dirty := true;
        for k: byte_t do
          if st.enable[k] then
            x.ghost[target].row[st.row].mask[k] := true;
            x.ghost[target].row[st.row].data[k] := st.tracked;
          end;
        end;
      end;
    end;
  end;

  -- B0 takes the store from the crossbar
  if !s.b1.valid | target < ENTRIES then
    x.b1 := input;
  else
    assert !input.valid "store sent to a stalled B1";
  end;
  if barrier then
    x.open_epoch := s.open_epoch + 1;
  end;

  -- D0: pick and close an entry
  if pick < ENTRIES then
    x.entry[pick].state := CLOSED;
    x.drain.active := true;
    x.drain.entry := pick;
    for k: row_t do
      x.drain.issued[k] := false;
    end;
    x.ghost[pick].closed := true;
  end;

  -- D1: send the index of a dirty row to the macros, one credit each. The
  -- dirty bits are taken in this cycle, so rows that the B2 stores of the pick
  -- cycle and the cycle after write are read too, and such a row waits for a
  -- credit. If B2 writes the row being read, the read is repeated.
  reserved := 0;
  clear_read(x.read);
  if s.drain.active & s.credits > 0 then
    alias d: s.drain do
      r := 0;
      while !(s.entry[d.entry].dirty[r] & !d.issued[r]) do
        assert r < ROWS - 1 "drained entry has no row left to read";
        r := r + 1;
      end;
      if !(s.b2.valid & s.b2.entry = d.entry & s.b2.row = r) then
        last := true;
        for k: row_t do
          if k != r & !d.issued[k]
             & (s.entry[d.entry].dirty[k] | (s.b2.valid & s.b2.entry = d.entry & s.b2.row = k)) then
            last := false;
          end;
        end;
        reserved := 1;
        x.read.valid := true;
        x.read.entry := d.entry;
        x.read.row := r;
        x.read.last := last;
        x.read.mask := s.mask[d.entry][r];
        x.read.data := s.data[d.entry][r];
        x.drain.issued[r] := true;
        if last then
          clear_drain(x.drain);
        end;
      end;
    end;
  end;

  -- D2: load the drain register and check it against the stores
  clear_id(x.drain_register);
  if s.read.valid then
    e := s.read.entry;
    r := s.read.row;
    assert s.ghost[e].row[r].dirty "row drained with no store in it";
    assert s.ghost[e].epoch = 0 "row drained outside the drain epoch";
    assert s.entry[e].dirty[r] "row read that is not dirty";
    assert !(s.b2.valid & s.b2.entry = e & s.b2.row = r) "B2 and D2 write one row in one cycle";
    for k: byte_t do
      assert s.read.mask[k] = s.ghost[e].row[r].mask[k] "drained byte enables differ from the bytes stored";
      if s.read.mask[k] then
        assert s.read.data[k] = s.ghost[e].row[r].data[k] "drained byte is not the last one stored";
      end;
    end;
    x.drain_register.valid := true;
    x.drain_register.entry := e;
    x.drain_register.row := r;
    x.entry[e].dirty[r] := false;
    x.entry[e].outstanding[r] := true;
    undefine x.mask[e][r];
    undefine x.data[e][r];
    if s.read.last then
      x.entry[e].state := WAITING;
    end;
    clear_ghost_row(x.ghost[e].row[r]);
  end;

  -- Top: output register, which the L2 takes in the next cycle
  if s.output.valid then
    assert !s.l2[s.output.entry][s.output.row] "write identifier reused while outstanding";
    x.l2[s.output.entry][s.output.row] := true;
  end;
  x.output := s.drain_register;
  x.credit_return := s.drain_register.valid;

  -- Drain credits
  x.credit_in := s.credit_return;
  if s.credit_in then
    assert s.credits - reserved < CREDITS "drain credit returned beyond the limit";
    x.credits := s.credits - reserved + 1;
  else
    x.credits := s.credits - reserved;
  end;

  -- L2 completion, passed to the bank
  clear_id(x.completion_in);
  if completion < IDS then
    e := completion / ROWS;
    r := completion % ROWS;
    x.l2[e][r] := false;
    x.completion_in.valid := true;
    x.completion_in.entry := e;
    x.completion_in.row := r;
  end;
  if s.completion_in.valid then
    e := s.completion_in.entry;
    r := s.completion_in.row;
    assert s.entry[e].state != FREE & s.entry[e].outstanding[r] "completion for a row that is not outstanding";
    x.entry[e].outstanding[r] := false;
    if x.entry[e].state = WAITING & forall k: row_t do !x.entry[e].outstanding[k] end then
      for k: row_t do
        assert !x.ghost[e].row[k].dirty "entry freed while it holds store data";
      end;
      free_entry(x, e);
      free_ghost(x, e);
    end;
  end;

  -- Forget written bits once no store can join the entry
  for n: entry_t do
    if x.entry[n].state = CLOSED | x.entry[n].state = WAITING then
      undefine x.entry[n].written;
    end;
  end;

  -- Report word, registered on both sides of the boundary. The data focus
  -- never closes an epoch, so it leaves the word at its reset value.
  if focus = EPOCHS then
    x.report.wrote := s.b2.valid;
    if s.b2.valid then
      x.report.wrote_epoch := s.b2.epoch;
    else
      undefine x.report.wrote_epoch;
    end;
    x.report.epoch := s.drain_epoch;
    x.report.busy := busy(s.drain_epoch);
    x.top_report := s.report;
    if s.top_report.wrote then
      assert s.top_report.wrote_epoch <= 1 & x.count[s.top_report.wrote_epoch] > 0
        "report of a store the sequencer did not count";
      x.count[s.top_report.wrote_epoch] := x.count[s.top_report.wrote_epoch] - 1;
    end;
    if input.valid then
      assert x.count[input.epoch] < COUNT_MAX "epoch count overflow";
      x.count[input.epoch] := x.count[input.epoch] + 1;
    end;
  end;

  -- Drain epoch broadcast, two registers to the bank
  x.broadcast := 0;
  x.drain_epoch := s.broadcast;

  -- Sequencer advances the drain epoch, and every epoch is renumbered
  if may_advance() then
    assert !ghost_work() "drain epoch advanced while the bank holds its work";
    assert s.broadcast = 0 & s.drain_epoch = 0 "drain epoch advanced before the bank saw it";
    assert x.count[0] = 0 "drain epoch advanced with stores uncounted";
    x.open_epoch := x.open_epoch - 1;
    x.count[0] := x.count[1];
    x.count[1] := 0;
    x.broadcast := 2;
    x.drain_epoch := 2;
    x.report.epoch := 2;
    assert x.top_report.epoch = 0 "report of an older drain epoch";
    x.top_report.epoch := 2;
    if x.report.wrote then
      x.report.wrote_epoch := x.report.wrote_epoch - 1;
    end;
    if x.top_report.wrote then
      x.top_report.wrote_epoch := x.top_report.wrote_epoch - 1;
    end;
    if x.b1.valid then
      x.b1.epoch := x.b1.epoch - 1;
    end;
    if x.b2.valid then
      x.b2.epoch := x.b2.epoch - 1;
    end;
    for n: entry_t do
      if x.entry[n].state != FREE then
        assert x.entry[n].epoch != 0 "entry of a drained epoch still held";
        x.entry[n].epoch := x.entry[n].epoch - 1;
      end;
      if x.ghost[n].held then
        x.ghost[n].epoch := x.ghost[n].epoch - 1;
      end;
    end;
  end;

  s := x;
end;

procedure reset_bank();
begin
  clear_store(s.b1);
  clear_write(s.b2);
  for n: entry_t do
    free_entry(s, n);
    free_ghost(s, n);
    for r: row_t do
      s.l2[n][r] := false;
    end;
  end;
  clear_drain(s.drain);
  clear_read(s.read);
  clear_id(s.drain_register);
  s.credits := CREDITS;
  s.credit_in := false;
  clear_id(s.completion_in);
  s.report.wrote := false;
  undefine s.report.wrote_epoch;
  s.report.epoch := 0;
  s.report.busy := false;
  s.top_report := s.report;
  s.drain_epoch := 0;
  clear_id(s.output);
  s.credit_return := false;
  s.broadcast := 0;
  s.open_epoch := 0;
  for e: live_t do
    s.count[e] := 0;
  end;
end;

-- Data through the store and drain paths, in one epoch, or epochs and the
-- report word with untracked data
startstate "data"
begin
  focus := DATA;
  silent := false;
  reset_bank();
end;

startstate "epochs"
begin
  focus := EPOCHS;
  silent := false;
  reset_bank();
end;

-- Every cycle takes one choice of each input: a store or barrier from the
-- crossbar, the pick among eligible entries and one completion

function inputs_allowed(pick: pick_t; completion: completion_t): boolean;
begin
  return (pick = ENTRIES | may_pick(pick))
    & (completion = IDS | s.l2[completion / ROWS][completion % ROWS]);
end;

ruleset pick: pick_t; completion: completion_t do

  ruleset t: tag_t; r: row_t; enable: enable_t; tracked: boolean do
    rule "cycle with a store"
      inputs_allowed(pick, completion) & !silent & b1_room()
      & (!tracked | (focus = DATA & !tracked_live()))
      & (focus = DATA | enable = 1)
      & (focus = EPOCHS | t = 0)
    ==>
    var
      st: store_t;
    begin
      st.valid := true;
      st.tag := t;
      st.row := r;
      for k: byte_t do
        st.enable[k] := ((enable >> k) & 1) = 1;
      end;
      st.epoch := s.open_epoch;
      st.tracked := tracked;
      cycle(st, false, pick, completion);
    end;
  end;

  rule "cycle with a barrier"
    inputs_allowed(pick, completion) & !silent & focus = EPOCHS & s.open_epoch = 0
  ==>
  var
    none: store_t;
  begin
    clear_store(none);
    cycle(none, true, pick, completion);
  end;

  rule "cycle with no input"
    inputs_allowed(pick, completion)
  ==>
  var
    none: store_t;
  begin
    clear_store(none);
    cycle(none, false, pick, completion);
  end;

end;

-- Deadlock check: once stores stop, a state in which no cycle changes
-- anything is a deadlock unless the bank is quiet, and a quiet bank lets
-- traffic resume

rule "stores stop"
  !silent
==>
begin
  silent := true;
end;

rule "bank is quiet, stores resume"
  silent & quiet()
==>
begin
  silent := false;
end;

-- Properties

invariant "an entry is never free while it holds store data"
  forall n: entry_t do
    (s.entry[n].state = FREE & s.ghost[n].held)
    -> (s.b2.valid & s.b2.allocate & s.b2.entry = n)
  end;

invariant "masks and data match the stores written"
  forall n: entry_t do
    forall r: row_t do
      (s.entry[n].state != FREE & s.ghost[n].held & s.ghost[n].row[r].dirty
       & !(s.b2.valid & s.b2.entry = n & s.b2.row = r))
      -> forall k: byte_t do
           s.mask[n][r][k] = s.ghost[n].row[r].mask[k]
           & (!s.mask[n][r][k] | s.data[n][r][k] = s.ghost[n].row[r].data[k])
         end
    end
  end;

invariant "one open entry per line and epoch"
  forall n: entry_t do
    forall m: entry_t do
      (n != m & s.entry[n].state = OPEN & s.entry[m].state = OPEN)
      -> (s.entry[n].tag != s.entry[m].tag | s.entry[n].epoch != s.entry[m].epoch)
    end
  end;

invariant "snoop pending matches the data held"
  forall t: tag_t do
    snoop_hit(t, true) = ghost_held(t) & !snoop_hit(t, false)
  end;

