-- Issue pipeline model
--
-- Two ports with two queue entries each, two cache slots and four tags (two
-- per bank), clocked one cycle per "clock" rule through D1, S, R, X, E, W0 and
-- W1. The tables are the queue entries (ready, age count, cached bit and
-- slot), the status table, the cache, the select and kill history of D1, the
-- two-read hold and the registered wb_reserve. The checks compare every
-- operand read with what the execution cluster and the macros hold in that
-- cycle. Before each clock, the rules "offer lane" and "name source" build the
-- D1 group, and "decide writeback" and "decide reservation" choose the cache
-- insertion, the victim and the wb_reserve pins.
--
-- A port with candidates picks any one of them, which covers both pick
-- preferences and the age-out. The replay hold-off is 0, its tightest value.
-- The insertion policy and the victim among valid slots are free choices, and
-- two writebacks of one cycle are handled in pointer order, so both orders
-- occur. A D1 group is taken when its ports have a free entry, in place of the
-- three-entry margin of disp_ready, which two entries cannot hold.
--
-- Cut down to run in minutes: ops come in bursts of OP_BUDGET from an empty
-- pipeline with any cache contents. A long op has no sources, an op without a
-- destination has one, and a one-cycle op has up to two in one bank. The
-- second lane of a group reads the first lane's destination. Reset and
-- configuration packets are left out.

const
  ENTRY_COUNT: 2;
  SLOT_COUNT: 2;
  WORD_COUNT: 2;
  OP_BUDGET: 3;
  HISTORY: 4;
  DENIAL_LIMIT: 3;

type
  Port: scalarset(2);
  EntryIndex: scalarset(ENTRY_COUNT);
  Slot: scalarset(SLOT_COUNT);
  Word: scalarset(WORD_COUNT);
  Operand: 0..1;
  Age: 1..5;
  Distance: 1..HISTORY;
  KillDistance: 1..HISTORY - 1;
  Kind: enum { NoDestination, OneCycle, LongLatency };
  Plan: enum { ViaBypassOne, ViaBypassTwo, ViaW0InX, ViaW0InR, ViaCache, ViaBank, ViaHold };
  ReadKind: enum { Idle, FirstRead, Operands };
  PickNumber: 0..ENTRY_COUNT;

  Tag: record
    bank: Port;
    word: Word;
  end;

  Source: record
    used: boolean;
    tag: Tag;
    ready: boolean;
    age: Age;
    cached: boolean;
    slot: Slot;
    missed: boolean;
  end;

  Entry: record
    valid: boolean;
    selected: boolean;
    held: boolean;
    writes: boolean;
    destination: Word;
    long: boolean;
    source: array [Operand] of Source;
  end;

  ReadStage: record
    kind: ReadKind;
    entry: EntryIndex;
    plan: array [Operand] of Plan;
    slot: array [Operand] of Slot;
  end;

  Result: record
    valid: boolean;
    word: Word;
  end;

  Issue: record
    valid: boolean;
    writes: boolean;
    long: boolean;
    word: Word;
  end;

  Line: record
    valid: boolean;
    tag: Tag;
    fresh: boolean;
  end;

  Lane: record
    port: Port;
    kind: Kind;
    word: Word;
    count: 0..2;
    named: 0..2;
    tag: array [Operand] of Tag;
  end;

  WritebackChoice: record
    decided: boolean;
    take: boolean;
    victim: Slot;
  end;

  Reservation: record
    decided: boolean;
    valid: boolean;
    word: Word;
  end;

  Choice: record
    found: boolean;
    index: EntryIndex;
  end;

  SlotSet: array [Slot] of boolean;
  PortResult: array [Port] of Result;

var
  queue: array [Port] of array [EntryIndex] of Entry;
  read_stage: array [Port] of ReadStage;
  execute_stage: array [Port] of Issue;
  issue_stage: array [Port] of Issue;
  returning: PortResult;
  w0: PortResult;
  long_wait: array [Port] of array [Distance] of Result;
  unreserved: array [Port] of array [Word] of boolean;
  registered_reserve: array [Port] of boolean;
  status: array [Port] of array [Word] of boolean;
  cache: array [Slot] of Line;
  bank_fresh: array [Port] of array [Word] of boolean;
  select_history: array [Distance] of PortResult;
  kill_history: array [KillDistance] of PortResult;
  pointer: Port;
  denied: array [Port] of 0..DENIAL_LIMIT;
  lanes: array [0..1] of Lane;
  lane_count: 0..2;
  writeback_choice: array [Port] of WritebackChoice;
  reservation: array [Port] of Reservation;
  remaining: 0..OP_BUDGET;

-- Helpers

function make_tag(bank: Port; word: Word): Tag;
  var tag: Tag;
begin
  tag.bank := bank;
  tag.word := word;
  return tag;
end;

function other_port(port: Port): Port;
begin
  for candidate: Port do
    if candidate != port then
      return candidate;
    end;
  end;
  return port;
end;

function holds(result: Result; word: Word): boolean;
begin
  return result.valid & result.word = word;
end;

function one_cycle(entry: Entry): boolean;
begin
  return entry.writes & !entry.long;
end;

function needs_bank(source: Source): boolean;
begin
  return source.used & source.ready & source.age = 5 & !source.cached;
end;

-- Two sources in one bank with different tags take two reads.
function two_read(entry: Entry): boolean;
begin
  return needs_bank(entry.source[0]) & needs_bank(entry.source[1])
    & entry.source[0].tag.bank = entry.source[1].tag.bank
    & entry.source[0].tag.word != entry.source[1].tag.word;
end;

function candidate(port: Port; index: EntryIndex): boolean;
begin
  return queue[port][index].valid
    & !queue[port][index].selected
    & !queue[port][index].held
    & (forall operand: Operand do
         queue[port][index].source[operand].used -> queue[port][index].source[operand].ready
       end)
    & !(registered_reserve[port] & one_cycle(queue[port][index]));
end;

function port_held(port: Port): boolean;
begin
  return exists index: EntryIndex do queue[port][index].valid & queue[port][index].held end;
end;

function has_reader(tag: Tag): boolean;
begin
  return (exists port: Port do exists index: EntryIndex do
      queue[port][index].valid
      & exists operand: Operand do
          queue[port][index].source[operand].used
          & queue[port][index].source[operand].tag = tag
        end
    end end)
    | exists lane: 0..1 do
        lane < lane_count
        & exists operand: Operand do
            operand < lanes[lane].named & lanes[lane].tag[operand] = tag
          end
      end;
end;

function lane_on(port: Port): boolean;
begin
  return exists lane: 0..1 do lane < lane_count & lanes[lane].port = port end;
end;

function lanes_named(): boolean;
begin
  return forall lane: 0..1 do lane < lane_count -> lanes[lane].named = lanes[lane].count end;
end;

function decisions_open(): boolean;
begin
  return exists port: Port do writeback_choice[port].decided | reservation[port].decided end;
end;

-- The execution cluster may reserve a long op's writeback from its issue
-- cycle on.
function long_pending(port: Port; word: Word): boolean;
begin
  return unreserved[port][word]
    | (issue_stage[port].valid & issue_stage[port].writes & issue_stage[port].long
       & issue_stage[port].word = word);
end;

function decisions_complete(): boolean;
begin
  return forall port: Port do
      (w0[port].valid -> writeback_choice[port].decided)
      & ((exists word: Word do long_pending(port, word) end) -> reservation[port].decided)
    end;
end;

function quiet(): boolean;
begin
  return forall port: Port do
      read_stage[port].kind = Idle
      & !execute_stage[port].valid
      & !issue_stage[port].valid
      & !returning[port].valid
      & !w0[port].valid
      & (forall index: EntryIndex do !queue[port][index].valid end)
      & (forall distance: Distance do !long_wait[port][distance].valid end)
      & (forall word: Word do !unreserved[port][word] end)
    end;
end;

function cache_holds(tag: Tag): boolean;
begin
  return exists slot: Slot do cache[slot].valid & cache[slot].tag = tag end;
end;

-- Build the D1 group

-- Rename reuses a register only after its previous writer has passed W1 and
-- every reader of its old value has issued.
ruleset port: Port; kind: Kind; word: Word; count: 0..2 do
  rule "offer lane"
    remaining > 0
    & lane_count < 2
    & !decisions_open()
    & lanes_named()
    & !lane_on(port)
    & (kind = LongLatency -> count = 0)
    & (kind = NoDestination -> count = 1)
    & (lane_count = 1 -> (count > 0 & lanes[0].kind != NoDestination))
    & (exists index: EntryIndex do !queue[port][index].valid end)
    & (kind != NoDestination ->
         (bank_fresh[port][word] & !has_reader(make_tag(port, word))))
  ==>
  begin
    alias lane: lanes[lane_count] do
      undefine lane;
      lane.port := port;
      lane.kind := kind;
      lane.word := word;
      lane.count := count;
      lane.named := 0;
    end;
    lane_count := lane_count + 1;
    remaining := remaining - 1;
  end;
end;

ruleset bank: Port; word: Word do
  rule "name source"
    lane_count > 0
    & lanes[lane_count - 1].named < lanes[lane_count - 1].count
    & !(lanes[lane_count - 1].kind != NoDestination
        & lanes[lane_count - 1].port = bank & lanes[lane_count - 1].word = word)
    & (lanes[lane_count - 1].named = 1 -> lanes[lane_count - 1].tag[0].bank = bank)
    & ((lane_count = 2 & lanes[1].named = 0) -> (lanes[0].port = bank & lanes[0].word = word))
  ==>
  begin
    alias lane: lanes[lane_count - 1] do
      lane.tag[lane.named] := make_tag(bank, word);
      lane.named := lane.named + 1;
    end;
  end;
end;

-- Choose the cache write of each W1 and the wb_reserve pins

-- An invalid slot is taken while there is one, and only a full cache leaves
-- the victim to the replacement policy. The lowest-number rule is left free.
ruleset port: Port; take: boolean; victim: Slot do
  rule "decide writeback"
    lanes_named()
    & w0[port].valid
    & !writeback_choice[port].decided
    & ((take & !cache_holds(make_tag(port, w0[port].word)))
       -> (!cache[victim].valid | forall slot: Slot do cache[slot].valid end))
  ==>
  begin
    writeback_choice[port].decided := true;
    writeback_choice[port].take := take;
    writeback_choice[port].victim := victim;
  end;
end;

ruleset port: Port; reserve: boolean; word: Word do
  rule "decide reservation"
    lanes_named()
    & !reservation[port].decided
    & (exists pending: Word do long_pending(port, pending) end)
    & (reserve -> long_pending(port, word))
  ==>
  begin
    reservation[port].decided := true;
    reservation[port].valid := reserve;
    if reserve then
      reservation[port].word := word;
    end;
  end;
end;

-- One clock cycle

procedure clear_choices();
begin
  for port: Port do
    undefine writeback_choice[port];
    writeback_choice[port].decided := false;
    undefine reservation[port];
    reservation[port].decided := false;
  end;
  undefine lanes;
  lane_count := 0;
end;

-- Pick number k takes the k-th candidate in entry order, and 0 picks
-- nothing. Any candidate may be picked, which covers both pick preferences
-- and the age-out, but a port with a candidate always picks one.
function nth_candidate(port: Port; number: PickNumber): Choice;
  var choice: Choice;
  var seen: PickNumber;
begin
  undefine choice;
  choice.found := false;
  seen := 0;
  for index: EntryIndex do
    if candidate(port, index) then
      seen := seen + 1;
      if seen = number then
        choice.found := true;
        choice.index := index;
      end;
    end;
  end;
  return choice;
end;

function pick_allowed(port: Port; number: PickNumber): boolean;
  var count: PickNumber;
begin
  count := 0;
  if !port_held(port) then
    for index: EntryIndex do
      if candidate(port, index) then
        count := count + 1;
      end;
    end;
  end;
  if count = 0 then
    return number = 0;
  end;
  return number > 0 & number <= count;
end;

ruleset top_pick: PickNumber; other_pick: PickNumber do
  rule "clock"
    lanes_named()
    & decisions_complete()
    & pick_allowed(pointer, top_pick)
    & pick_allowed(other_port(pointer), other_pick)
  ==>
    var picked: array [Port] of boolean;
    var pick: array [Port] of EntryIndex;
    var choice: Choice;
    var order: array [0..1] of Port;
    var requests: array [Port] of array [Port] of boolean;
    var reserved_for: array [Port] of array [Port] of boolean;
    var granted: array [Port] of boolean;
    var waiting_hold: array [Port] of boolean;
    var selects: PortResult;
    var kills: PortResult;
    var written: PortResult;
    var inserted: SlotSet;
    var freed: SlotSet;
    var touched: SlotSet;
    var cache_before: array [Slot] of Line;
    var status_before: array [Port] of array [Word] of boolean;
    var next_read: array [Port] of ReadStage;
    var next_execute: array [Port] of Issue;
    var cancel: boolean;
    var killed_source: boolean;
    var missed: array [Operand] of boolean;
    var hit: boolean;
    var slot: Slot;
    var tag: Tag;
    var new_entry: Entry;
    var found: boolean;
    var killed: boolean;
  begin
    order[0] := pointer;
    order[1] := other_port(pointer);
    for position: 0..1 do
      if position = 0 then
        choice := nth_candidate(order[position], top_pick);
      else
        choice := nth_candidate(order[position], other_pick);
      end;
      picked[order[position]] := choice.found;
      if choice.found then
        pick[order[position]] := choice.index;
      else
        undefine pick[order[position]];
      end;
    end;
    cache_before := cache;
    status_before := status;

    for port: Port do
      selects[port].valid := false;
      undefine selects[port].word;
      kills[port].valid := false;
      undefine kills[port].word;
      written[port] := w0[port];
      next_read[port].kind := Idle;
      undefine next_read[port].entry;
      undefine next_read[port].plan;
      undefine next_read[port].slot;
      undefine next_execute[port];
      next_execute[port].valid := false;
      granted[port] := false;
      waiting_hold[port] := false;
    end;

    -- Bank requests and reservations held from the previous cycle
    for port: Port do for bank: Port do
      requests[port][bank] := false;
      reserved_for[port][bank] := false;
    end end;
    for port: Port do for index: EntryIndex do
      alias entry: queue[port][index] do
        if entry.valid & entry.held then
          reserved_for[port][entry.source[0].tag.bank] := true;
        end;
      end;
    end end;
    for port: Port do
      if picked[port] then
        alias entry: queue[port][pick[port]] do
          for operand: Operand do
            if needs_bank(entry.source[operand]) then
              requests[port][entry.source[operand].tag.bank] := true;
            end;
          end;
        end;
      end;
    end;

    -- Grant by the rotating pointer, higher priority first
    for position: 0..1 do
      alias port: order[position] do
        if picked[port] then
          granted[port] := forall bank: Port do
              requests[port][bank] ->
                ((position = 0 | !requests[order[0]][bank])
                 & !reserved_for[other_port(port)][bank])
            end;
        end;
      end;
    end;

    -- S stage: select, two-read hold and select broadcast
    for port: Port do
      for index: EntryIndex do
        alias entry: queue[port][index] do
          if entry.valid & entry.held then
            if registered_reserve[port] & one_cycle(entry) then
              waiting_hold[port] := true;
              cover waiting_hold[port] "a two-read op meets a registered reservation";
            else
              next_read[port].kind := Operands;
              next_read[port].entry := index;
              next_read[port].plan[0] := ViaHold;
              next_read[port].plan[1] := ViaBank;
              if one_cycle(entry) then
                selects[port].valid := true;
                selects[port].word := entry.destination;
              end;
              cover selects[port].valid "a two-read op broadcasts in its second cycle";
            end;
          end;
        end;
      end;
      if picked[port] & granted[port] then
        alias entry: queue[port][pick[port]] do
          if two_read(entry) then
            next_read[port].kind := FirstRead;
            next_read[port].entry := pick[port];
          else
            next_read[port].kind := Operands;
            next_read[port].entry := pick[port];
            for operand: Operand do
              alias source: entry.source[operand] do
                if source.used then
                  switch source.age
                    case 1: next_read[port].plan[operand] := ViaBypassOne;
                    case 2: next_read[port].plan[operand] := ViaBypassTwo;
                    case 3: next_read[port].plan[operand] := ViaW0InX;
                    case 4: next_read[port].plan[operand] := ViaW0InR;
                  else
                    if source.cached then
                      next_read[port].plan[operand] := ViaCache;
                      next_read[port].slot[operand] := source.slot;
                    else
                      next_read[port].plan[operand] := ViaBank;
                    end;
                  end;
                end;
              end;
            end;
            if one_cycle(entry) then
              selects[port].valid := true;
              selects[port].word := entry.destination;
            end;
          end;
        end;
      end;
    end;

    cover exists port: Port do exists index: EntryIndex do
        registered_reserve[port] & queue[port][index].valid & one_cycle(queue[port][index])
        & !queue[port][index].selected & !queue[port][index].held
        & forall operand: Operand do
            queue[port][index].source[operand].used -> queue[port][index].source[operand].ready
          end
      end end "a registered reservation holds back a one-cycle op";

    -- Requests that the arbiter turned down
    for port: Port do
      if picked[port] & !granted[port]
         & exists bank: Port do requests[port][bank] end then
        if !waiting_hold[other_port(port)] then
          assert denied[port] + 1 < DENIAL_LIMIT "bank request turned down too often";
          denied[port] := denied[port] + 1;
        end;
      else
        denied[port] := 0;
      end;
    end;

    -- R stage: operand reads, cancellation, kill and entry free
    for port: Port do
      alias stage: read_stage[port] do
        if stage.kind = FirstRead then
          tag := queue[port][stage.entry].source[0].tag;
          assert !holds(w0[tag.bank], tag.word) "bank word read on the edge on which it is written";
          assert bank_fresh[tag.bank][tag.word] "first read of a two-read op is stale";
        elsif stage.kind = Operands then
          alias entry: queue[port][stage.entry] do
            cancel := false;
            killed_source := false;
            for operand: Operand do
              missed[operand] := false;
              alias source: entry.source[operand] do
                if source.used then
                  if stage.plan[operand] = ViaBypassOne & holds(kill_history[1][source.tag.bank], source.tag.word) then
                    cancel := true;
                    killed_source := true;
                    cover killed_source "a kill cancels a dependent";
                    assert !(execute_stage[source.tag.bank].valid
                             & execute_stage[source.tag.bank].writes
                             & execute_stage[source.tag.bank].word = source.tag.word)
                      "kill cancels an op whose producer issues";
                  end;
                  if stage.plan[operand] = ViaCache
                     & !(cache_before[stage.slot[operand]].valid
                         & cache_before[stage.slot[operand]].tag = source.tag) then
                    cancel := true;
                    missed[operand] := true;
                    cover missed[operand] "a cached source misses in R";
                  end;
                end;
              end;
            end;

            if cancel then
              for operand: Operand do
                if missed[operand] then
                  assert !entry.source[operand].missed "second cache miss of one source";
                  entry.source[operand].missed := true;
                  if entry.source[operand].cached then
                    entry.source[operand].cached := false;
                    undefine entry.source[operand].slot;
                  end;
                end;
              end;
              entry.selected := false;
              if one_cycle(entry) then
                kills[port].valid := true;
                kills[port].word := entry.destination;
              end;
            else
              for operand: Operand do
                alias source: entry.source[operand] do
                  if source.used then
                    alias bank: source.tag.bank do alias word: source.tag.word do
                      switch stage.plan[operand]
                        case ViaBypassOne:
                          assert execute_stage[bank].valid & execute_stage[bank].writes
                                 & !execute_stage[bank].long & execute_stage[bank].word = word
                            "bypass from an op not issued one cycle earlier";
                        case ViaBypassTwo:
                          assert issue_stage[bank].valid & issue_stage[bank].writes
                                 & !issue_stage[bank].long & issue_stage[bank].word = word
                            "bypass from an op not issued two cycles earlier";
                        case ViaW0InX:
                          assert holds(returning[bank], word) "W0 register read in X holds another result";
                        case ViaW0InR:
                          assert holds(w0[bank], word) "W0 register read in R holds another result";
                        case ViaCache:
                          assert cache_before[stage.slot[operand]].fresh "cache hit on a stale value";
                        case ViaBank:
                          assert !holds(w0[bank], word) "bank word read on the edge on which it is written";
                          assert bank_fresh[bank][word] "bank read of a stale value";
                        case ViaHold:
                      end;
                      cover stage.plan[operand] = ViaBypassOne "an operand from the bypass one cycle back";
                      cover stage.plan[operand] = ViaBypassTwo "an operand from the bypass two cycles back";
                      cover stage.plan[operand] = ViaW0InX "an operand from the W0 register in X";
                      cover stage.plan[operand] = ViaW0InR "an operand from the W0 register in R";
                      cover stage.plan[operand] = ViaCache "an operand from the cache";
                      cover stage.plan[operand] = ViaBank "an operand from the bank";
                      cover stage.plan[operand] = ViaHold "an operand from the two-read hold";
                    end end;
                  end;
                end;
              end;
              next_execute[port].valid := true;
              next_execute[port].writes := entry.writes;
              if entry.writes then
                next_execute[port].long := entry.long;
                next_execute[port].word := entry.destination;
              end;
              undefine entry;
              entry.valid := false;
            end;
          end;
        end;
      end;
    end;

    -- W1: cache and status update, bank write
    for slot: Slot do
      inserted[slot] := false;
      freed[slot] := false;
      touched[slot] := false;
    end;
    for position: 0..1 do
      alias port: order[position] do
        if w0[port].valid then
          tag := make_tag(port, w0[port].word);
          hit := false;
          for candidate_slot: Slot do
            if cache[candidate_slot].valid & cache[candidate_slot].tag = tag then
              hit := true;
              slot := candidate_slot;
            end;
          end;
          if hit then
            assert !touched[slot] "two writebacks on one slot";
            touched[slot] := true;
            if writeback_choice[port].take then
              cache[slot].fresh := true;
              inserted[slot] := true;
            else
              undefine cache[slot];
              cache[slot].valid := false;
              freed[slot] := true;
            end;
          elsif writeback_choice[port].take then
            slot := writeback_choice[port].victim;
            if touched[slot] then
              -- The four writebacks of one cycle take four different slots.
              for other_slot: Slot do
                if !touched[other_slot] then
                  slot := other_slot;
                end;
              end;
            end;
            touched[slot] := true;
            if cache[slot].valid then
              freed[slot] := true;
            end;
            cache[slot].valid := true;
            cache[slot].tag := tag;
            cache[slot].fresh := true;
            inserted[slot] := true;
          end;
          status[port][w0[port].word] := true;
          bank_fresh[port][w0[port].word] := true;
        end;
      end;
    end;

    -- Queue entries: age counts and broadcasts
    for port: Port do for index: EntryIndex do
      alias entry: queue[port][index] do
        if entry.valid then
          for operand: Operand do
            alias source: entry.source[operand] do
              if source.used then
                alias bank: source.tag.bank do alias word: source.tag.word do
                  if source.ready then
                    if holds(kills[bank], word) then
                      assert source.age = 1 "kill of a source not woken by the select";
                      source.ready := false;
                      undefine source.age;
                    elsif source.age < 5 then
                      source.age := source.age + 1;
                    end;
                  elsif holds(selects[bank], word) then
                    source.ready := true;
                    source.age := 1;
                  end;
                  if holds(written[bank], word) then
                    source.ready := true;
                    source.age := 5;
                    source.cached := false;
                    undefine source.slot;
                    for candidate_slot: Slot do
                      if inserted[candidate_slot] & cache[candidate_slot].tag = source.tag then
                        source.cached := true;
                        source.slot := candidate_slot;
                      end;
                    end;
                  elsif source.ready & source.age = 5 & source.cached then
                    if freed[source.slot] then
                      source.cached := false;
                      undefine source.slot;
                    end;
                  end;
                  if source.ready & source.age < 5 then
                    source.cached := false;
                    undefine source.slot;
                  end;
                end end;
              end;
            end;
          end;
        end;
      end;
    end end;

    -- Selected and held flags for the next cycle
    for port: Port do
      if next_read[port].kind = FirstRead then
        queue[port][next_read[port].entry].held := true;
      elsif next_read[port].kind = Operands then
        queue[port][next_read[port].entry].selected := true;
        queue[port][next_read[port].entry].held := false;
      end;
    end;

    -- D1: lookup of each lane and entry write
    for lane: 0..1 do
      if lane < lane_count then
        alias offer: lanes[lane] do
          undefine new_entry;
          new_entry.valid := true;
          new_entry.selected := false;
          new_entry.held := false;
          new_entry.writes := offer.kind != NoDestination;
          if new_entry.writes then
            new_entry.destination := offer.word;
            new_entry.long := offer.kind = LongLatency;
          end;
          for operand: Operand do
            alias source: new_entry.source[operand] do
              undefine source;
              source.used := operand < offer.count;
              if source.used then
                tag := offer.tag[operand];
                source.tag := tag;
                source.missed := false;
                source.ready := false;
                found := false;

                -- A destination of an earlier lane of the group is not yet in
                -- the status table, so the source waits for that lane's select.
                for earlier: 0..1 do
                  if earlier < lane & lanes[earlier].kind != NoDestination
                     & lanes[earlier].port = tag.bank & lanes[earlier].word = tag.word then
                    found := true;
                  end;
                end;

                if !found & holds(written[tag.bank], tag.word) then
                  found := true;
                  source.ready := true;
                  source.age := 5;
                  cover found "a dependent dispatched in its producer's W1 cycle";
                elsif !found & holds(selects[tag.bank], tag.word) then
                  found := true;
                  source.ready := true;
                  source.age := 1;
                  cover found "a dependent dispatched in its producer's select cycle";
                end;
                for distance: Distance do
                  if !found & holds(select_history[distance][tag.bank], tag.word) then
                    if distance = 1 then
                      killed := holds(kills[tag.bank], tag.word);
                    else
                      killed := holds(kill_history[distance - 1][tag.bank], tag.word);
                    end;
                    if !killed then
                      found := true;
                      source.ready := true;
                      source.age := distance + 1;
                      cover distance = 1 "a dependent dispatched one cycle after its producer's select";
                      cover distance = 2 "a dependent dispatched two cycles after its producer's select";
                      cover distance = 3 "a dependent dispatched three cycles after its producer's select";
                      cover distance = 4 "a dependent dispatched four cycles after its producer's select";
                    end;
                  end;
                end;
                if !found & status_before[tag.bank][tag.word] then
                  source.ready := true;
                  source.age := 5;
                end;

                if source.ready & source.age = 5 then
                  source.cached := false;
                  for candidate_slot: Slot do
                    if inserted[candidate_slot] & cache[candidate_slot].tag = tag then
                      source.cached := true;
                      source.slot := candidate_slot;
                    elsif cache_before[candidate_slot].valid & cache_before[candidate_slot].tag = tag
                          & !freed[candidate_slot] & !inserted[candidate_slot] then
                      source.cached := true;
                      source.slot := candidate_slot;
                      cover !cache_before[candidate_slot].fresh "D1 takes a cache entry that its writeback will replace";
                    end;
                    cover cache_before[candidate_slot].valid & cache_before[candidate_slot].tag = tag
                          & freed[candidate_slot]
                      "D1 looks up a slot that W1 frees in the same cycle";
                  end;
                else
                  source.cached := false;
                end;
              end;
            end;
          end;

          found := false;
          for index: EntryIndex do
            if !found & !queue[offer.port][index].valid then
              found := true;
              queue[offer.port][index] := new_entry;
            end;
          end;

          if new_entry.writes then
            status[offer.port][offer.word] := false;
            bank_fresh[offer.port][offer.word] := false;
            for candidate_slot: Slot do
              if cache[candidate_slot].valid & cache[candidate_slot].tag = make_tag(offer.port, offer.word) then
                cache[candidate_slot].fresh := false;
              end;
            end;
          end;
        end;
      end;
    end;

    -- X, E, W0 and the execution cluster
    for port: Port do
      if issue_stage[port].valid & issue_stage[port].writes & issue_stage[port].long then
        unreserved[port][issue_stage[port].word] := true;
      end;
      if reservation[port].decided & reservation[port].valid then
        unreserved[port][reservation[port].word] := false;
      end;

      w0[port] := returning[port];
      if issue_stage[port].valid & issue_stage[port].writes & !issue_stage[port].long then
        assert !long_wait[port][1].valid "one-cycle result meets a long result on one writeback port";
        returning[port].valid := true;
        returning[port].word := issue_stage[port].word;
      else
        returning[port] := long_wait[port][1];
      end;
      for distance: Distance do
        if distance < HISTORY then
          long_wait[port][distance] := long_wait[port][distance + 1];
        end;
      end;
      undefine long_wait[port][HISTORY];
      long_wait[port][HISTORY].valid := reservation[port].decided & reservation[port].valid;
      if long_wait[port][HISTORY].valid then
        long_wait[port][HISTORY].word := reservation[port].word;
      end;
      registered_reserve[port] := long_wait[port][HISTORY].valid;

      issue_stage[port] := execute_stage[port];
      execute_stage[port] := next_execute[port];
      read_stage[port] := next_read[port];
      if !returning[port].valid then
        undefine returning[port].word;
      end;
      if !w0[port].valid then
        undefine w0[port].word;
      end;
    end;

    -- Select and kill history
    for distance: Distance do
      if distance < HISTORY then
        select_history[HISTORY + 1 - distance] := select_history[HISTORY - distance];
      end;
      if distance < HISTORY - 1 then
        kill_history[HISTORY - distance] := kill_history[HISTORY - 1 - distance];
      end;
    end;
    select_history[1] := selects;
    kill_history[1] := kills;

    -- A port turned down by another port's reservation gets top priority in
    -- the next cycle. Advancing the pointer alone lets a port that issues
    -- two-read ops back to back keep the bank for ever.
    found := false;
    for port: Port do
      if picked[port] & !granted[port]
         & exists bank: Port do requests[port][bank] & reserved_for[other_port(port)][bank] end then
        found := true;
        pointer := port;
        cover found "a reservation turns a request down";
      end;
    end;
    if !found then
      pointer := other_port(pointer);
    end;

    clear_choices();
  end;
end;

-- Start of a burst

procedure start(first_valid: boolean; first: Tag; second_valid: boolean; second: Tag; top: Port);
  var filled: 0..SLOT_COUNT;
begin
  for port: Port do
    for index: EntryIndex do
      undefine queue[port][index];
      queue[port][index].valid := false;
    end;
    undefine read_stage[port];
    read_stage[port].kind := Idle;
    undefine execute_stage[port];
    execute_stage[port].valid := false;
    undefine issue_stage[port];
    issue_stage[port].valid := false;
    undefine returning[port];
    returning[port].valid := false;
    undefine w0[port];
    w0[port].valid := false;
    for distance: Distance do
      undefine long_wait[port][distance];
      long_wait[port][distance].valid := false;
      undefine select_history[distance][port];
      select_history[distance][port].valid := false;
    end;
    for distance: KillDistance do
      undefine kill_history[distance][port];
      kill_history[distance][port].valid := false;
    end;
    for word: Word do
      unreserved[port][word] := false;
      status[port][word] := true;
      bank_fresh[port][word] := true;
    end;
    registered_reserve[port] := false;
    denied[port] := 0;
  end;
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
  pointer := top;
  remaining := OP_BUDGET;
  clear_choices();
end;

ruleset first_valid: boolean; first_bank: Port; first_word: Word;
        second_valid: boolean; second_bank: Port; second_word: Word; top: Port do
  startstate "empty pipeline"
  begin
    start(first_valid, make_tag(first_bank, first_word),
          second_valid, make_tag(second_bank, second_word), top);
  end;
end;

-- A drained burst starts the next one with the cache as it stands.
rule "next burst"
  remaining = 0 & quiet() & lane_count = 0
==>
begin
  remaining := OP_BUDGET;
end;

-- Ownership

invariant "one slot for each tag"
  forall slot: Slot do forall other: Slot do
    (slot != other & cache[slot].valid & cache[other].valid) -> cache[slot].tag != cache[other].tag
  end end;

invariant "a cached source names a slot that holds its tag"
  forall port: Port do forall index: EntryIndex do forall operand: Operand do
    (queue[port][index].valid
     & queue[port][index].source[operand].used
     & queue[port][index].source[operand].ready
     & queue[port][index].source[operand].cached)
    -> (cache[queue[port][index].source[operand].slot].valid
        & cache[queue[port][index].source[operand].slot].tag = queue[port][index].source[operand].tag)
  end end end;

-- Order

invariant "a waiting source has a writer still to come"
  forall port: Port do forall index: EntryIndex do forall operand: Operand do
    (queue[port][index].valid
     & queue[port][index].source[operand].used
     & !queue[port][index].source[operand].ready)
    -> !bank_fresh[queue[port][index].source[operand].tag.bank][queue[port][index].source[operand].tag.word]
  end end end;

-- Deadlock

-- With every pick taken, an op in a queue that is not a candidate must wait
-- for something still in the pipeline, or it waits for ever.
function in_flight(): boolean;
begin
  return exists port: Port do
      read_stage[port].kind != Idle
      | execute_stage[port].valid
      | issue_stage[port].valid
      | returning[port].valid
      | w0[port].valid
      | (exists distance: Distance do long_wait[port][distance].valid end)
      | (exists word: Word do unreserved[port][word] end)
      | (exists index: EntryIndex do
           queue[port][index].valid & (queue[port][index].selected | queue[port][index].held)
         end)
    end;
end;

invariant "every op in a queue can go on"
  (exists port: Port do exists index: EntryIndex do queue[port][index].valid end end)
  -> (in_flight() | exists port: Port do exists index: EntryIndex do candidate(port, index) end end);
