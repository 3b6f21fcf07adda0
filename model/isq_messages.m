-- Issue queue message model
--
-- Two ports with two queue entries each, two cache slots and four tags (two
-- per bank). Every message is one atomic rule, and the rules interleave in any
-- order that the pipeline allows, so the model does not count cycles. The
-- dispatch group stays open in D1 for up to D1_EVENTS broadcasts, which reach
-- it as the D1 snoop. The insertion policy and the victim among valid slots
-- are free choices, which covers every setting. A source whose producer was
-- selected and not killed is ready on the forward path, which stands for the
-- age counts 1 to 4. The W1 of a one-cycle op follows its R directly.
--
-- Cut down to run in minutes: each op has at most one source, a long op has
-- none, and ops come in bursts of OP_BUDGET from an empty pipeline with any
-- cache contents. Left out: the bank arbiter, two-read ops, the age counts, the
-- replay hold-off and wb_reserve, which the pipeline model covers.

const
  ENTRY_COUNT: 2;
  SLOT_COUNT: 2;
  WORD_COUNT: 2;
  OP_BUDGET: 4;
  D1_EVENTS: 1;

type
  Port: scalarset(2);
  EntryIndex: scalarset(ENTRY_COUNT);
  Slot: scalarset(SLOT_COUNT);
  Word: scalarset(WORD_COUNT);
  Kind: enum { NoDestination, OneCycle, LongLatency };

  Tag: record
    bank: Port;
    word: Word;
  end;

  Phase: enum { Free, Dispatching, Waiting, Selected };
  Path: enum { Forward, Stored };
  Plan: enum { ViaBypass, ViaCache, ViaBank };
  Progress: enum { Written, Pending, Issued };

  Source: record
    used: boolean;
    tag: Tag;
    ready: boolean;
    path: Path;
    cached: boolean;
    slot: Slot;
    missed: boolean;
    plan: Plan;
  end;

  Entry: record
    phase: Phase;
    naming: boolean;
    writes: boolean;
    destination: Word;
    long: boolean;
    killed: boolean;
    source: Source;
  end;

  Writer: record
    progress: Progress;
    long: boolean;
  end;

  Line: record
    valid: boolean;
    tag: Tag;
    fresh: boolean;
  end;

  SlotSet: array [Slot] of boolean;

var
  queue: array [Port] of array [EntryIndex] of Entry;
  writer: array [Port] of array [Word] of Writer;
  bank_fresh: array [Port] of array [Word] of boolean;
  cache: array [Slot] of Line;
  remaining: 0..OP_BUDGET;
  snoops: 0..D1_EVENTS;
  group_open: boolean;
  settled: boolean;

-- Tag helpers

function make_tag(bank: Port; word: Word): Tag;
  var tag: Tag;
begin
  tag.bank := bank;
  tag.word := word;
  return tag;
end;

function writes_tag(port: Port; index: EntryIndex; tag: Tag): boolean;
begin
  return port = tag.bank
    & queue[port][index].writes
    & queue[port][index].destination = tag.word;
end;

function writer_selected(tag: Tag): boolean;
begin
  return exists index: EntryIndex do
    queue[tag.bank][index].phase = Selected & writes_tag(tag.bank, index, tag)
  end;
end;

function group_writes(tag: Tag): boolean;
begin
  return exists index: EntryIndex do
    queue[tag.bank][index].phase = Dispatching & writes_tag(tag.bank, index, tag)
  end;
end;

function has_reader(tag: Tag): boolean;
begin
  return exists port: Port do exists index: EntryIndex do
    queue[port][index].phase != Free
    & queue[port][index].source.used
    & queue[port][index].source.tag = tag
  end end;
end;

function port_dispatching(port: Port): boolean;
begin
  return exists index: EntryIndex do queue[port][index].phase = Dispatching end;
end;

function cache_holds(tag: Tag): boolean;
begin
  return exists slot: Slot do cache[slot].valid & cache[slot].tag = tag end;
end;

function quiet(): boolean;
begin
  return forall port: Port do forall index: EntryIndex do
      queue[port][index].phase = Free
    end end
    & forall bank: Port do forall word: Word do
      writer[bank][word].progress = Written
    end end;
end;

-- Step flags

-- A lane names its source, and a one-cycle op is written back, before any
-- other rule fires, so that each of those acts as one step.
procedure refresh();
begin
  group_open := exists port: Port do port_dispatching(port) end;
  settled := (forall port: Port do forall index: EntryIndex do
                 !(queue[port][index].phase = Dispatching & queue[port][index].naming)
               end end)
    & forall bank: Port do forall word: Word do
        writer[bank][word].progress = Issued -> writer[bank][word].long
      end end;
  if !group_open then
    undefine snoops;
  end;
end;

-- D1 lasts one cycle, so only a few broadcasts reach an open group.
function window_allows(): boolean;
begin
  return !group_open | snoops < D1_EVENTS;
end;

procedure count_snoop();
begin
  if group_open then
    snoops := snoops + 1;
  end;
end;

-- Dispatch-time lookup

function lookup(tag: Tag): Source;
  var source: Source;
begin
  undefine source;
  source.used := true;
  source.tag := tag;
  source.missed := false;
  source.ready := false;

  -- A destination written by an earlier lane of the same group is not yet
  -- in the status table, so the source waits for that lane's select.
  if group_writes(tag) then
    cover source.used "a lane reads the destination of an earlier lane";
    return source;
  end;

  alias producer: writer[tag.bank][tag.word] do
    if producer.progress = Written then
      source.ready := true;
      source.path := Stored;
      source.cached := false;
      for slot: Slot do
        if cache[slot].valid & cache[slot].tag = tag then
          source.cached := true;
          source.slot := slot;
        end;
      end;
    elsif !producer.long & (producer.progress = Issued | writer_selected(tag)) then
      source.ready := true;
      source.path := Forward;
    end;
  end;
  return source;
end;

-- Broadcasts to every queue entry and to the group in D1

procedure wakeup(tag: Tag);
begin
  for port: Port do for index: EntryIndex do
    alias source: queue[port][index].source do
      if queue[port][index].phase != Free & source.used & source.tag = tag then
        assert !source.ready "wakeup of a ready source";
        source.ready := true;
        source.path := Forward;
      end;
    end;
  end end;
end;

procedure kill(tag: Tag);
begin
  for port: Port do for index: EntryIndex do
    alias entry: queue[port][index] do alias source: entry.source do
      if entry.phase != Free & source.used & source.tag = tag then
        assert source.ready & source.path = Forward "kill of a source not woken by the select";
        source.ready := false;
        undefine source.path;
        if entry.phase = Selected then
          entry.killed := true;
          cover entry.killed "a kill reaches a selected op";
        end;
      end;
    end end;
  end end;
end;

procedure broadcast_writeback(tag: Tag; inserted: SlotSet; freed: SlotSet);
begin
  for port: Port do for index: EntryIndex do
    alias entry: queue[port][index] do alias source: entry.source do
      if entry.phase != Free & source.used then
        if source.tag = tag then
          assert !(source.ready & source.path = Stored) "second writeback of a tag";
          source.ready := true;
          source.path := Stored;
          source.cached := false;
          for slot: Slot do
            if inserted[slot] then
              source.cached := true;
              source.slot := slot;
            end;
          end;
          if !source.cached & entry.phase != Selected then
            undefine source.slot;
          end;
        elsif source.ready & source.path = Stored & source.cached then
          -- A selected op keeps the slot that it reads in R.
          if freed[source.slot] then
            cover entry.phase = Dispatching "the D1 snoop clears a cached source";
            cover entry.phase = Selected "a slot is freed between select and R";
            source.cached := false;
            if entry.phase != Selected then
              undefine source.slot;
            end;
          end;
        end;
      end;
    end end;
  end end;
end;

-- Cache update in W1

procedure write_cache(tag: Tag; take: boolean; victim: Slot;
                      var inserted: SlotSet;
                      var freed: SlotSet);
  var hit: boolean;
  var slot: Slot;
begin
  hit := false;
  for candidate: Slot do
    if cache[candidate].valid & cache[candidate].tag = tag then
      hit := true;
      slot := candidate;
    end;
  end;

  if hit then
    if take then
      cache[slot].fresh := true;
      inserted[slot] := true;
    else
      undefine cache[slot];
      cache[slot].valid := false;
      freed[slot] := true;
      cover freed[slot] "a writeback invalidates its tag in the cache";
    end;
  elsif take then
    if cache[victim].valid then
      freed[victim] := true;
    end;
    cache[victim].valid := true;
    cache[victim].tag := tag;
    cache[victim].fresh := true;
    inserted[victim] := true;
  end;
end;

-- An invalid slot is taken while there is one, and only a full cache leaves
-- the victim to the replacement policy. The lowest-number rule is left free.
function victim_allowed(victim: Slot): boolean;
begin
  if exists slot: Slot do !cache[slot].valid end then
    return !cache[victim].valid;
  end;
  return true;
end;

procedure writeback(tag: Tag; take: boolean; victim: Slot);
  var inserted: SlotSet;
  var freed: SlotSet;
begin
  assert writer[tag.bank][tag.word].progress = Issued "writeback without an issued writer";
  for slot: Slot do
    inserted[slot] := false;
    freed[slot] := false;
  end;
  write_cache(tag, take, victim, inserted, freed);
  bank_fresh[tag.bank][tag.word] := true;
  writer[tag.bank][tag.word].progress := Written;
  undefine writer[tag.bank][tag.word].long;
  broadcast_writeback(tag, inserted, freed);
end;

-- Dispatch one lane into D1

-- Rename reuses a register only after every reader of its old value has
-- issued, so an op never names its own destination as its source.
ruleset port: Port; kind: Kind; word: Word; sourced: boolean do
  rule "dispatch lane"
    settled
    & remaining > 0
    & !port_dispatching(port)
    & (kind = LongLatency -> !sourced)
    & (kind = NoDestination -> sourced)
    & (exists index: EntryIndex do queue[port][index].phase = Free end)
    & (kind != NoDestination ->
         (writer[port][word].progress = Written & !has_reader(make_tag(port, word))))
  ==>
    var chosen: boolean;
  begin
    if !group_open then
      snoops := 0;
    end;
    remaining := remaining - 1;
    chosen := false;
    for index: EntryIndex do
      alias entry: queue[port][index] do
        if !chosen & entry.phase = Free then
          chosen := true;
          undefine entry;
          entry.phase := Dispatching;
          entry.naming := sourced;
          entry.writes := kind != NoDestination;
          if entry.writes then
            entry.destination := word;
            entry.long := kind = LongLatency;
          end;
          undefine entry.source;
          entry.source.used := false;
        end;
      end;
    end;
    refresh();
  end;
end;

ruleset port: Port; index: EntryIndex; bank: Port; word: Word do
  rule "look up source"
    queue[port][index].phase = Dispatching
    & queue[port][index].naming
    & !writes_tag(port, index, make_tag(bank, word))
  ==>
  begin
    queue[port][index].source := lookup(make_tag(bank, word));
    queue[port][index].naming := false;
    refresh();
  end;
end;

-- Write the group at the end of D1

rule "write group"
  settled & group_open
==>
begin
  for port: Port do for index: EntryIndex do
    alias entry: queue[port][index] do
      if entry.phase = Dispatching then
        entry.phase := Waiting;
        undefine entry.naming;
        if entry.writes then
          writer[port][entry.destination].progress := Pending;
          writer[port][entry.destination].long := entry.long;
          bank_fresh[port][entry.destination] := false;
          for slot: Slot do
            if cache[slot].valid & cache[slot].tag = make_tag(port, entry.destination) then
              cache[slot].fresh := false;
            end;
          end;
        end;
      end;
    end;
  end end;
  refresh();
end;

-- Select and wakeup broadcast

-- A producer is selected again only after the R of every op that took its
-- previous select as a bypass, as the pipeline orders them.
function bypass_pending(tag: Tag): boolean;
begin
  return exists port: Port do exists index: EntryIndex do
    queue[port][index].phase = Selected
    & queue[port][index].source.used
    & queue[port][index].source.plan = ViaBypass
    & queue[port][index].source.tag = tag
  end end;
end;

ruleset port: Port; index: EntryIndex do
  rule "select"
    queue[port][index].phase = Waiting
    & settled
    & window_allows()
    & (queue[port][index].source.used -> queue[port][index].source.ready)
    & ((queue[port][index].writes & !queue[port][index].long)
       -> !bypass_pending(make_tag(port, queue[port][index].destination)))
  ==>
  begin
    count_snoop();
    alias entry: queue[port][index] do alias source: entry.source do
      entry.phase := Selected;
      entry.killed := false;
      if source.used then
        if source.path = Forward then
          source.plan := ViaBypass;
        elsif source.cached then
          source.plan := ViaCache;
        else
          source.plan := ViaBank;
        end;
      end;
      if entry.writes & !entry.long then
        wakeup(make_tag(port, entry.destination));
      end;
    end end;
    refresh();
  end;
end;

-- Stage-R read, replay and kill

-- The producer's R comes one cycle before the R of a consumer that it woke.
ruleset port: Port; index: EntryIndex do
  rule "read"
    queue[port][index].phase = Selected
    & settled
    & window_allows()
    & ((queue[port][index].source.used & queue[port][index].source.plan = ViaBypass)
       -> !writer_selected(queue[port][index].source.tag))
  ==>
    var cancel: boolean;
  begin
    count_snoop();
    alias entry: queue[port][index] do alias source: entry.source do
      cancel := entry.killed;
      if source.used & source.plan = ViaCache then
        if cache[source.slot].valid & cache[source.slot].tag = source.tag then
          assert cache[source.slot].fresh "cache hit on a stale value";
        else
          assert !source.missed "second cache miss of one source";
          source.missed := true;
          cover source.missed "a cached source misses in R";
          source.cached := false;
          cancel := true;
        end;
      end;

      if cancel then
        entry.phase := Waiting;
        undefine entry.killed;
        if source.used then
          undefine source.plan;
          if !(source.ready & source.path = Stored & source.cached) then
            undefine source.slot;
          end;
        end;
        if entry.writes & !entry.long then
          kill(make_tag(port, entry.destination));
        end;
      else
        if source.used then
          switch source.plan
            case ViaBypass:
              assert writer[source.tag.bank][source.tag.word].progress != Pending
                "bypass from a producer that did not issue";
            case ViaBank:
              assert bank_fresh[source.tag.bank][source.tag.word] "bank read of a stale value";
            case ViaCache:
          end;
        end;
        if entry.writes then
          writer[port][entry.destination].progress := Issued;
          writer[port][entry.destination].long := entry.long;
        end;
        undefine entry;
        entry.phase := Free;
      end;
    end end;
    refresh();
  end;
end;

-- Writeback in W1

-- Two writebacks of one cycle act as two in a row, because their broadcasts
-- touch different tags and different slots.
ruleset bank: Port; word: Word; take: boolean; victim: Slot do
  rule "writeback"
    writer[bank][word].progress = Issued
    & (writer[bank][word].long -> (settled & window_allows()))
    & ((take & !cache_holds(make_tag(bank, word))) -> victim_allowed(victim))
  ==>
  begin
    if writer[bank][word].long then
      count_snoop();
    end;
    writeback(make_tag(bank, word), take, victim);
    refresh();
  end;
end;

-- Start of a burst

procedure start(first_valid: boolean; first: Tag; second_valid: boolean; second: Tag);
  var filled: 0..SLOT_COUNT;
begin
  for port: Port do for index: EntryIndex do
    undefine queue[port][index];
    queue[port][index].phase := Free;
  end end;
  for bank: Port do for word: Word do
    undefine writer[bank][word];
    writer[bank][word].progress := Written;
    bank_fresh[bank][word] := true;
  end end;
  filled := 0;
  for slot: Slot do
    undefine cache[slot];
    cache[slot].valid := false;
    if filled = 0 & first_valid then
      cache[slot].valid := true;
      cache[slot].tag := first;
    elsif filled = 1 & second_valid & !(first_valid & first = second) then
      cache[slot].valid := true;
      cache[slot].tag := second;
    end;
    if cache[slot].valid then
      cache[slot].fresh := true;
    end;
    filled := filled + 1;
  end;
  remaining := OP_BUDGET;
  refresh();
end;

ruleset first_valid: boolean; first_bank: Port; first_word: Word;
        second_valid: boolean; second_bank: Port; second_word: Word do
  startstate "empty pipeline"
  begin
    start(first_valid, make_tag(first_bank, first_word),
          second_valid, make_tag(second_bank, second_word));
  end;

  -- A burst that has drained starts the next one. Any other state without a
  -- next step is a deadlock, which the checker reports.
  rule "next burst"
    remaining = 0 & quiet()
  ==>
  begin
    start(first_valid, make_tag(first_bank, first_word),
          second_valid, make_tag(second_bank, second_word));
  end;
end;

-- Ownership

invariant "one slot for each tag"
  forall slot: Slot do forall other: Slot do
    (slot != other & cache[slot].valid & cache[other].valid) -> cache[slot].tag != cache[other].tag
  end end;

invariant "a cached source names a slot that holds its current value"
  forall port: Port do forall index: EntryIndex do
    (queue[port][index].phase != Free
     & queue[port][index].source.used
     & queue[port][index].source.ready
     & queue[port][index].source.path = Stored
     & queue[port][index].source.cached)
    -> (cache[queue[port][index].source.slot].valid
        & cache[queue[port][index].source.slot].tag = queue[port][index].source.tag
        & cache[queue[port][index].source.slot].fresh)
  end end;

-- Data and order

invariant "a waiting source has a writer still to come"
  forall port: Port do forall index: EntryIndex do
    ((queue[port][index].phase = Waiting | queue[port][index].phase = Selected)
     & queue[port][index].source.used
     & !queue[port][index].source.ready)
    -> writer[queue[port][index].source.tag.bank][queue[port][index].source.tag.word].progress != Written
  end end;

invariant "a stored source has its value written"
  forall port: Port do forall index: EntryIndex do
    (queue[port][index].phase != Free
     & queue[port][index].source.used
     & queue[port][index].source.ready
     & queue[port][index].source.path = Stored)
    -> writer[queue[port][index].source.tag.bank][queue[port][index].source.tag.word].progress = Written
  end end;
