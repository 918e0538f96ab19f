-- Miss buffer bank pipeline model

const
  ENTRIES: 2;
  RECORDS: 4;
  LINES: 2;
  BUFFER_SLOTS: 2;
  QUEUE_FORWARDS: 1;
  QUEUE_SLOTS: ENTRIES + QUEUE_FORWARDS;
  ACK_FILLS: false;
  FINAL: false;
  MERGES: 1;
  IDLE_CHECK: true;

  -- Cycles a walk with merged records may wait for its context read. With the
  -- allocations held, only the other entry can take the context SRAM first,
  -- once, before it drains behind the walk.
  CONTEXT_WAIT_LIMIT: 1;

  -- Rules broken on purpose. Each must make the check fail.
  EXIT_DESPITE_APPEND: false;
  LAST_DECIDED_AT_READ: false;
  EXIT_ONLY_ON_ACCEPT: false;
  ALLOCATION_WINS_CONTEXT: false;
  SKIP_SQUASH: false;
  RESERVE_IGNORES_ALLOCATION: false;
  ALLOCATE_BESIDE_FORWARD_IN_M: false;
  SKIP_MERGE_RECHECK: false;

  RESPONSE_KINDS: ACK_FILLS ? 4 : 2;
  FLIT_CHOICES: 2 + RESPONSE_KINDS * ENTRIES;
  FORWARD_CHOICES: 3 * LINES;
  MISS_KINDS: FINAL ? 2 : 1;
  MISS_CHOICES: 1 + MISS_KINDS * LINES;

type
  -- Entries, records and lines are interchangeable, so the verifier merges
  -- states that differ only by their numbering.
  EntryId: scalarset(ENTRIES);
  RecordId: scalarset(RECORDS);
  Line: scalarset(LINES);
  Position: 0..RECORDS - 2;
  FlitNumber: 0..FLIT_CHOICES - 1;
  ForwardNumber: 0..FORWARD_CHOICES - 1;
  MissNumber: 0..MISS_CHOICES - 1;

  ForwardKind: enum {Inv, FwdGetS, FwdGetM};
  EntryState: enum {FREE, WAIT, FILL, DRAIN};
  ResponseKind: enum {Head, Tail, Ack};
  InputKind: enum {NoInput, ResponseInput, ForwardInput};
  FlitChoice: enum {NoFlit, ForwardArrives, DataHead, DataTail, DataHeadWithAck, InvAck};
  MissChoice: enum {NoMiss, MissGetS, MissGetM};
  AckFillState: enum {AF_IDLE, AF_BEAT1, AF_SEND0, AF_SEND1};

  Entry: record
    state: EntryState;
    line: Line;
    getm: boolean;
    head: RecordId;
    tail: RecordId;
    beat0: boolean;
    beat1: boolean;
    acks: -1..1;
    ack_fill: boolean;
    fwdgetm: boolean;
    use_once: boolean;
    forwarded: boolean;
    merges: 0..MERGES;
    length: 0..RECORDS - 1;
  end;

  -- The position counts from the head and is checked when the record is replayed.
  ChainRecord: record
    next: RecordId;
    position: Position;
    merge: boolean;
  end;

  Forward: record
    kind: ForwardKind;
    line: Line;
  end;

  -- A forward item keeps its line and whether it matched an entry (checker).
  QueueItem: record
    walk: boolean;
    entry: EntryId;
    line: Line;
    matched: boolean;
  end;

  Offer: record
    valid: boolean;
    from_chain: boolean;
    entry: EntryId;
    chain: RecordId;
    next: RecordId;
    position: Position;
    merge: boolean;
    last: boolean;
    line: Line;
    matched: boolean;
  end;

  BankInput: record
    kind: InputKind;
    entry: EntryId;
    response: ResponseKind;
    count: 0..1;
    slot: 0..BUFFER_SLOTS - 1;
  end;

  Miss: record
    valid: boolean;
    line: Line;
    getm: boolean;
    live: boolean;
    matched: boolean;
    target: EntryId;
    merge: boolean;
    waited: boolean;
  end;

  FillStage: record
    valid: boolean;
    entry: EntryId;
  end;

  Bank: record
    entry: array [EntryId] of Entry;
    chain: array [RecordId] of ChainRecord;
    free: array [RecordId] of boolean;
    buffer_count: 0..BUFFER_SLOTS;
    held: boolean;
    head: Forward;
    next_issue: 0..BUFFER_SLOTS;
    squash: boolean;
    input: BankInput;
    queue_count: 0..QUEUE_SLOTS;
    queue: array [0..QUEUE_SLOTS - 1] of QueueItem;
    offer: Offer;
    a2: Miss;
    fill_r: FillStage;
    fill_f: FillStage;
    ack_fill: AckFillState;
    ack_entry: EntryId;
    context_ready: boolean;
    context_wait: 0..CONTEXT_WAIT_LIMIT;
    quiet: boolean;
  end;

var
  bank: Bank;

-- Counting helpers

function free_count(var b: Bank): 0..RECORDS;
var count: 0..RECORDS;
begin
  count := 0;
  for r: RecordId do
    if b.free[r] then
      count := count + 1;
    end;
  end;
  return count;
end;

-- Each waiting entry that has not chained a FwdGetM keeps one record in hand.
function reserved(var b: Bank): 0..ENTRIES;
var count: 0..ENTRIES;
begin
  count := 0;
  for e: EntryId do
    if b.entry[e].state = WAIT then
      if !b.entry[e].fwdgetm then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

-- An append takes the first free record and an allocation the last, so
-- the two never collide in one cycle.
function lowest_free(var b: Bank): RecordId;
begin
  for r: RecordId do
    if b.free[r] then
      return r;
    end;
  end;
  error "no free record";
end;

function highest_free(var b: Bank): RecordId;
var found: RecordId;
begin
  undefine found;
  for r: RecordId do
    if b.free[r] then
      found := r;
    end;
  end;
  if isundefined(found) then
    error "no free record";
  end;
  return found;
end;

function queued_forwards(var b: Bank): 0..QUEUE_SLOTS;
var count: 0..QUEUE_SLOTS;
begin
  count := 0;
  for i: 0..QUEUE_SLOTS - 1 do
    if i < b.queue_count then
      if !b.queue[i].walk then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function live_entry(var b: Bank; line: Line): boolean;
begin
  return exists e: EntryId do b.entry[e].state != FREE & b.entry[e].line = line endexists;
end;

function entry_of(var b: Bank; line: Line): EntryId;
begin
  for e: EntryId do
    if b.entry[e].state != FREE & b.entry[e].line = line then
      return e;
    end;
  end;
  error "no live entry for the line";
end;

-- The walk at the head of the drain order wants the context of its entry once
-- that entry has merged records, even while forwards are ahead of it.
function context_wanted(var b: Bank): boolean;
begin
  if !FINAL | b.context_ready then
    return false;
  end;
  for i: 0..QUEUE_SLOTS - 1 do
    if i < b.queue_count then
      if b.queue[i].walk then
        return b.entry[b.queue[i].entry].merges > 0;
      end;
    end;
  end;
  return false;
end;

-- The beats an entry holds, counting a response already in the bank input register
function beat0_after(var b: Bank; e: EntryId): boolean;
begin
  return b.entry[e].beat0
    | (b.input.kind = ResponseInput & b.input.entry = e & b.input.response = Head);
end;

function beat1_after(var b: Bank; e: EntryId): boolean;
begin
  return b.entry[e].beat1
    | (b.input.kind = ResponseInput & b.input.entry = e & b.input.response = Tail);
end;

-- Responses the network may still send to a waiting entry. A data message
-- holds the response VC from head to tail, so nothing comes between them.
function response_legal(var b: Bank; e: EntryId; kind: ResponseKind; count: 0..1): boolean;
var beat0: boolean;
    beat1: boolean;
    acks: -2..2;
begin
  if b.entry[e].state != WAIT then
    return false;
  end;
  if exists x: EntryId do
       x != e & b.entry[x].state = WAIT & beat0_after(b, x) & !beat1_after(b, x)
     endexists then
    return false;
  end;
  beat0 := beat0_after(b, e);
  beat1 := beat1_after(b, e);
  acks := b.entry[e].acks;
  if b.input.kind = ResponseInput then
    if b.input.entry = e then
      switch b.input.response
      case Head:
        acks := acks + b.input.count;
      case Ack:
        acks := acks - 1;
      else
      endswitch;
    end;
  end;
  if beat1 & acks = 0 then
    return false;
  end;
  if beat0 & !beat1 & kind != Tail then
    return false;
  end;
  switch kind
  case Head:
    return !beat0 & acks + count >= 0;
  case Tail:
    return beat0 & !beat1;
  case Ack:
    return (!beat0 & acks = 0) | (beat0 & acks > 0);
  endswitch;
  return false;
end;

function flit_legal(var b: Bank; flit: FlitChoice; e: EntryId): boolean;
begin
  switch flit
  case NoFlit:
    return true;
  case ForwardArrives:
    return b.buffer_count < BUFFER_SLOTS;
  case DataHead:
    return response_legal(b, e, Head, 0);
  case DataTail:
    return response_legal(b, e, Tail, 0);
  case DataHeadWithAck:
    return ACK_FILLS & response_legal(b, e, Head, 1);
  case InvAck:
    return ACK_FILLS & response_legal(b, e, Ack, 0);
  endswitch;
  return false;
end;

-- A forward's kind and line are chosen when it first reaches stage M. The
-- buffer keeps them only for a forward that had to wait.
function forward_open(var b: Bank): boolean;
begin
  return b.input.kind = ForwardInput & !(b.squash & !SKIP_SQUASH)
    & !(b.held & b.input.slot = 0);
end;

-- The kind of a forward matters only to a waiting entry. Elsewhere the
-- first kind stands for all three.
function forward_differs(var b: Bank; f: Forward): boolean;
begin
  return f.kind = Inv
    | exists e: EntryId do b.entry[e].state = WAIT & b.entry[e].line = f.line endexists;
end;

-- Numbered choices of the environment, mapped onto entries and lines
function nth_entry(k: 0..ENTRIES - 1): EntryId;
var count: 0..ENTRIES;
begin
  count := 0;
  for e: EntryId do
    if count = k then
      return e;
    end;
    count := count + 1;
  end;
  error "no such entry";
end;

function nth_line(k: 0..LINES - 1): Line;
var count: 0..LINES;
begin
  count := 0;
  for l: Line do
    if count = k then
      return l;
    end;
    count := count + 1;
  end;
  error "no such line";
end;

function flit_of(n: FlitNumber): FlitChoice;
begin
  if n = 0 then
    return NoFlit;
  elsif n = 1 then
    return ForwardArrives;
  end;
  switch (n - 2) % RESPONSE_KINDS
  case 0:
    return DataHead;
  case 1:
    return DataTail;
  case 2:
    return DataHeadWithAck;
  else
    return InvAck;
  endswitch;
end;

function flit_entry_of(n: FlitNumber): EntryId;
begin
  if n < 2 then
    return nth_entry(0);
  end;
  return nth_entry((n - 2) / RESPONSE_KINDS);
end;

function forward_of(n: ForwardNumber): Forward;
var f: Forward;
begin
  switch n / LINES
  case 0:
    f.kind := Inv;
  case 1:
    f.kind := FwdGetS;
  else
    f.kind := FwdGetM;
  endswitch;
  f.line := nth_line(n % LINES);
  return f;
end;

function miss_of(n: MissNumber): MissChoice;
begin
  if n = 0 then
    return NoMiss;
  elsif (n - 1) % MISS_KINDS = 0 then
    return MissGetS;
  else
    return MissGetM;
  end;
end;

function miss_line_of(n: MissNumber): Line;
begin
  if n = 0 then
    return nth_line(0);
  end;
  return nth_line((n - 1) / MISS_KINDS);
end;

-- One clock cycle of the bank

procedure step(var bank: Bank; flit_choice: FlitChoice; flit_entry: EntryId;
               forward: Forward; miss: MissChoice; miss_line: Line; ready: boolean);
  var now: Bank;
      accept: boolean;
      accept_entry: EntryId;
      flit: boolean;
      f: Forward;
      e: EntryId;
      r: RecordId;
      append: boolean;
      append_entry: EntryId;
      append_record: RecordId;
      lb_read: boolean;
      line_busy: boolean;
      reject: boolean;
      pop: boolean;
      to_queue: boolean;
      matched: boolean;
      spare: boolean;
      room: boolean;
      refuse_queued: boolean;
      placed: boolean;
      alloc: boolean;
      alloc_record: RecordId;
      a2_done: boolean;
      merge_now: boolean;
      squashed: boolean;
      merge_waited: boolean;
      merge_refused: boolean;
      completing_beside_allocation: boolean;
      refused_for_room: boolean;
      ack_fill_sent: boolean;
      block_issue: boolean;
      context_busy: boolean;
      context_hold: boolean;
      held_for_context: boolean;
      follows: boolean;
      alloc_entry: EntryId;
      p: RecordId;
      holding: boolean;
      issued: boolean;
      slot: 0..BUFFER_SLOTS;
      line: Line;
  begin
    now := bank;
    append := false;
    undefine append_entry;
    undefine append_record;
    lb_read := false;
    line_busy := false;
    reject := false;
    pop := false;
    alloc := false;
    a2_done := false;
    merge_now := false;
    squashed := false;
    merge_waited := false;
    merge_refused := false;
    completing_beside_allocation := false;
    refused_for_room := false;
    ack_fill_sent := false;
    block_issue := false;
    context_busy := false;
    context_hold := context_wanted(now);
    held_for_context := false;
    follows := false;
    undefine alloc_entry;

    -- Replay port transfer
    accept := now.offer.valid & ready & !(now.offer.from_chain & now.offer.merge & !now.context_ready);
    undefine accept_entry;
    if accept & now.offer.from_chain then
      accept_entry := now.offer.entry;
      assert now.offer.position = 0 "chain replayed out of order";
      bank.entry[accept_entry].head := now.offer.next;
      bank.entry[accept_entry].length := now.entry[accept_entry].length - 1;
      p := now.offer.next;
      while p != now.entry[accept_entry].tail do
        bank.chain[p].position := now.chain[p].position - 1;
        p := now.chain[p].next;
      end;
      bank.free[now.offer.chain] := true;
      undefine bank.chain[now.offer.chain];
    end;
    if accept then
      undefine bank.offer;
      bank.offer.valid := false;
    end;

    -- Squash a forward issued behind one that had to wait
    flit := now.input.kind != NoInput;
    if now.input.kind = ForwardInput & now.squash & !SKIP_SQUASH then
      squashed := true;
      flit := false;
    end;
    if flit & now.input.kind = ForwardInput then
      if now.held & now.input.slot = 0 then
        f := now.head;
      else
        f := forward;
      end;
    end;

    -- Allocation candidate in A2, before the context SRAM arbitration
    room := exists x: EntryId do now.entry[x].state = FREE endexists
            & free_count(now) >= reserved(now) + 2;
    refuse_queued := false;
    if now.a2.valid then
      refuse_queued :=
        exists i: 0..QUEUE_SLOTS - 1 do
          i < now.queue_count & !now.queue[i].walk & now.queue[i].line = now.a2.line
        endexists
        | (now.offer.valid & !now.offer.from_chain & now.offer.line = now.a2.line)
        | (!ALLOCATE_BESIDE_FORWARD_IN_M & flit & now.input.kind = ForwardInput
           & f.line = now.a2.line);
    end;
    alloc := now.a2.valid & !now.a2.live & !now.a2.merge & !refuse_queued & room & !context_hold;

    -- Stage M, bank input register
    if flit & now.input.kind = ResponseInput then
      e := now.input.entry;
      alias x: bank.entry[e] do
        assert x.state = WAIT "response to an entry that is not waiting";
        switch now.input.response
        case Head:
          x.beat0 := true;
          x.acks := x.acks + now.input.count;
          line_busy := true;
        case Tail:
          x.beat1 := true;
          line_busy := true;
          if x.acks = 0 then
            lb_read := true;
          end;
        case Ack:
          x.acks := x.acks - 1;
          if x.beat1 & x.acks = 0 then
            x.state := FILL;
            x.ack_fill := true;
          end;
        endswitch;
        if x.state = FILL | lb_read then
          undefine x.beat0;
          undefine x.beat1;
          undefine x.acks;
          undefine x.fwdgetm;
        end;
        if lb_read then
          x.state := FILL;
          x.ack_fill := false;
          bank.fill_r.valid := true;
          bank.fill_r.entry := e;
        end;
      end;
    end;

    if flit & now.input.kind = ForwardInput then
      assert now.input.slot = 0 "forward taken ahead of an older waiting forward";
      matched := live_entry(now, f.line);
      to_queue := false;
      if matched then
        e := entry_of(now, f.line);
      end;

      -- A record can be spent while the reservations and a same-cycle allocation stay covered.
      if RESERVE_IGNORES_ALLOCATION | !alloc then
        spare := free_count(now) > reserved(now);
      else
        spare := free_count(now) > reserved(now) + 2;
      end;

      if !matched then
        to_queue := true;
      elsif now.entry[e].state = WAIT & f.kind = Inv then
        to_queue := true;
        if FINAL & !now.entry[e].getm then
          bank.entry[e].use_once := true;
        end;
      elsif now.entry[e].state = WAIT & f.kind = FwdGetM & !now.entry[e].fwdgetm then
        append := true;
        bank.entry[e].fwdgetm := true;
      elsif spare then
        append := true;
      elsif now.entry[e].state = WAIT & f.kind = FwdGetS then
        cover "FwdGetS refused for want of a record" true;
        to_queue := true;
      else
        cover "forward waits for a record" true;
        reject := true;
      end;

      if to_queue then
        if queued_forwards(now) < QUEUE_FORWARDS then
          assert now.queue_count < QUEUE_SLOTS "replay queue overflow";
          bank.queue[now.queue_count].walk := false;
          bank.queue[now.queue_count].line := f.line;
          bank.queue[now.queue_count].matched := matched;
          bank.queue_count := now.queue_count + 1;
        else
          cover "forward waits for the replay queue" true;
          reject := true;
        end;
      end;

      if append then
        append_entry := e;
        if FINAL then
          bank.entry[e].forwarded := true;
        end;
      end;
      pop := !reject;
    end;

    -- Merge in stage M, checked again against the entry as updated above
    if FINAL & now.a2.valid & now.a2.merge then
      if now.input.kind = ForwardInput & !now.a2.waited & !(now.squash & !SKIP_SQUASH) then
        merge_waited := true;
        bank.a2.waited := true;
        block_issue := true;
      else
        merge_now := true;
        a2_done := true;
        e := now.a2.target;
        if SKIP_MERGE_RECHECK
           | (bank.entry[e].state != FREE & bank.entry[e].line = now.a2.line
              & !bank.entry[e].forwarded & !bank.entry[e].use_once
              & bank.entry[e].merges < MERGES
              & free_count(now) > reserved(now)) then
          if bank.entry[e].state = FREE then
            error "merge chained on a free entry";
          end;
          assert bank.entry[e].line = now.a2.line "merge chained on another line";
          assert !bank.entry[e].forwarded "merged miss chained behind a forward";
          assert !append "merge and append in one cycle";
          append := true;
          append_entry := e;
          bank.entry[e].merges := bank.entry[e].merges + 1;
        else
          merge_refused := true;
        end;
      end;
    end;

    -- Chain write of an append or merge
    if append then
      alias x: bank.entry[append_entry] do
        append_record := lowest_free(now);
        bank.chain[x.tail].next := append_record;
        bank.chain[x.tail].position := x.length;
        bank.chain[x.tail].merge := merge_now;
        x.tail := append_record;
        x.length := x.length + 1;
        bank.free[append_record] := false;
      end;
    end;

    -- Replay queue and chain walk
    if now.queue_count > 0 then
      if !now.queue[0].walk then
        if !now.offer.valid | accept then
          bank.offer.valid := true;
          bank.offer.from_chain := false;
          bank.offer.line := now.queue[0].line;
          bank.offer.matched := now.queue[0].matched;
          for i := 0 to QUEUE_SLOTS - 2 do
            bank.queue[i] := bank.queue[i + 1];
          end;
          undefine bank.queue[QUEUE_SLOTS - 1];
          bank.queue_count := bank.queue_count - 1;
        end;
      else
        e := now.queue[0].entry;
        assert now.entry[e].state = DRAIN "walk of an entry that is not draining";
        holding := now.offer.valid & now.offer.from_chain & !accept;
        if holding then
          holding := now.offer.entry = e;
        end;

        if LAST_DECIDED_AT_READ & accept & now.offer.from_chain & now.offer.last then
          -- Broken rule: the walk ends on the record that was last when it was read.
          assert bank.entry[e].length = 0 "forward lost at the end of a chain";
          bank.free[bank.entry[e].tail] := true;
          undefine bank.chain[bank.entry[e].tail];
          undefine bank.entry[e];
          bank.entry[e].state := FREE;
          bank.context_ready := false;
          for i := 0 to QUEUE_SLOTS - 2 do
            bank.queue[i] := bank.queue[i + 1];
          end;
          undefine bank.queue[QUEUE_SLOTS - 1];
          bank.queue_count := bank.queue_count - 1;
        elsif !holding then
          if accept & now.offer.from_chain then
            p := now.offer.next;
          else
            p := now.entry[e].head;
          end;
          if p != now.entry[e].tail then
            -- A read waits while a chain write is made, as if both
            -- records were in one SRAM.
            if !append & (!now.offer.valid | accept) then
              bank.offer.valid := true;
              bank.offer.from_chain := true;
              bank.offer.entry := e;
              bank.offer.chain := p;
              bank.offer.next := now.chain[p].next;
              bank.offer.position := bank.chain[p].position;
              bank.offer.merge := now.chain[p].merge;
              if LAST_DECIDED_AT_READ then
                bank.offer.last := now.chain[p].next = now.entry[e].tail;
              end;
            end;
          elsif (!append | append_entry != e | EXIT_DESPITE_APPEND)
                & (accept & now.offer.from_chain | !EXIT_ONLY_ON_ACCEPT) then
            assert bank.entry[e].length = 0 "forward lost at the end of a chain";
            bank.free[bank.entry[e].tail] := true;
            undefine bank.chain[bank.entry[e].tail];
            undefine bank.entry[e];
            bank.entry[e].state := FREE;
            bank.context_ready := false;
            for i := 0 to QUEUE_SLOTS - 2 do
              bank.queue[i] := bank.queue[i + 1];
            end;
            undefine bank.queue[QUEUE_SLOTS - 1];
            bank.queue_count := bank.queue_count - 1;
          else
            cover "append while the last record is accepted" append & append_entry = e & accept;
          end;
        else
          cover "append while the last record waits on replay_ready"
            append & append_entry = e & now.offer.next = now.entry[e].tail;
        end;
      end;
    end;

    -- Fill pipeline, latency-bound beats
    if now.fill_f.valid then
      e := now.fill_f.entry;
      cover "fill ends with an empty chain" bank.entry[e].length = 0;
      bank.entry[e].state := DRAIN;
      undefine bank.entry[e].ack_fill;
      assert bank.queue_count < QUEUE_SLOTS "replay queue overflow at a fill";
      bank.queue[bank.queue_count].walk := true;
      bank.queue[bank.queue_count].entry := e;
      bank.queue_count := bank.queue_count + 1;
    end;
    bank.fill_f := now.fill_r;
    if !lb_read then
      undefine bank.fill_r;
      bank.fill_r.valid := false;
    end;

    -- Context SRAM: latency-bound fill read, then allocation write, then the rest
    if lb_read then
      context_busy := true;
      if alloc then
        completing_beside_allocation := true;
        if ALLOCATION_WINS_CONTEXT then
          error "latency-bound fill lost the context SRAM to an allocation";
        end;
        alloc := false;
      end;
    end;
    if alloc then
      context_busy := true;
    end;

    -- Ack-completed fill: read both beats when the line SRAM is idle,
    -- send them in two free fill port cycles.
    switch now.ack_fill
    case AF_IDLE:
      if !context_busy & !line_busy
         & exists x: EntryId do now.entry[x].state = FILL & now.entry[x].ack_fill endexists then
        for x: EntryId do
          if bank.ack_fill = AF_IDLE & now.entry[x].state = FILL & now.entry[x].ack_fill then
            bank.ack_fill := AF_BEAT1;
            bank.ack_entry := x;
            bank.entry[x].ack_fill := false;
          end;
        end;
        context_busy := true;
      end;
    case AF_BEAT1:
      if !line_busy then
        bank.ack_fill := AF_SEND0;
      end;
    case AF_SEND0:
      if !now.fill_r.valid & !now.fill_f.valid
         & !(now.input.kind = ResponseInput & now.input.response = Tail) then
        bank.ack_fill := AF_SEND1;
      end;
    case AF_SEND1:
      ack_fill_sent := true;
      assert !now.fill_r.valid & !now.fill_f.valid "two fill beats in one cycle";
      e := now.ack_entry;
      bank.entry[e].state := DRAIN;
      undefine bank.entry[e].ack_fill;
      assert bank.queue_count < QUEUE_SLOTS "replay queue overflow at a fill";
      bank.queue[bank.queue_count].walk := true;
      bank.queue[bank.queue_count].entry := e;
      bank.queue_count := bank.queue_count + 1;
      bank.ack_fill := AF_IDLE;
      undefine bank.ack_entry;
    endswitch;
    assert !(now.fill_r.valid & now.fill_f.valid) "two fill beats in one cycle";

    -- Context read for the merged records of the walk comes last
    if context_hold then
      if context_busy then
        assert now.context_wait < CONTEXT_WAIT_LIMIT "merged records wait past their bound for the context read";
        bank.context_wait := now.context_wait + 1;
      else
        bank.context_ready := true;
        bank.context_wait := 0;
      end;
    end;

    -- Stage A2: allocate, merge or refuse
    if now.a2.valid & !now.a2.merge then
      a2_done := true;
      if now.a2.live then
        if FINAL & now.a2.matched then
          e := now.a2.target;
          if now.entry[e].state != FREE & now.entry[e].line = now.a2.line
             & (!now.a2.getm | now.entry[e].getm)
             & !now.entry[e].forwarded & !now.entry[e].use_once
             & now.entry[e].merges < MERGES
             & free_count(now) > reserved(now) then
            a2_done := false;
            bank.a2.merge := true;
            bank.a2.waited := false;
          end;
        end;
      elsif refuse_queued then
        cover "miss refused beside a queued forward of its line" true;
      elsif !room then
        refused_for_room := true;
      elsif !alloc then
        -- Lost the context SRAM to the fill or held for the walk's read
        held_for_context := context_hold;
        a2_done := false;
      else
        alloc_record := highest_free(now);
        assert !append | alloc_record != append_record "one record taken twice";
        placed := false;
        for x: EntryId do
          if !placed & now.entry[x].state = FREE then
            placed := true;
            alloc_entry := x;
            bank.entry[x].state := WAIT;
            bank.entry[x].line := now.a2.line;
            if FINAL then
              bank.entry[x].getm := now.a2.getm;
              bank.entry[x].use_once := false;
              bank.entry[x].forwarded := false;
              bank.entry[x].merges := 0;
            end;
            bank.entry[x].head := alloc_record;
            bank.entry[x].tail := alloc_record;
            bank.entry[x].beat0 := false;
            bank.entry[x].beat1 := false;
            bank.entry[x].acks := 0;
            bank.entry[x].ack_fill := false;
            bank.entry[x].fwdgetm := false;
            bank.entry[x].length := 0;
            bank.free[alloc_record] := false;
          end;
        end;
      end;
    end;
    if a2_done then
      undefine bank.a2;
      bank.a2.valid := false;
    end;

    -- Stage A1: the miss presented in this cycle is matched against the
    -- entries and the miss in A2. It moves to A2 if A2 is free at the edge,
    -- else alloc_ready is low and it is presented again.
    if miss != NoMiss & (!now.a2.valid | a2_done) then
      line := miss_line;
      undefine bank.a2;
      bank.a2.valid := true;
      bank.a2.line := line;
      bank.a2.live := live_entry(now, line) | (now.a2.valid & now.a2.line = line);
      bank.a2.merge := false;
      if FINAL then
        bank.a2.getm := miss = MissGetM;
        bank.a2.matched := live_entry(now, line);
        if bank.a2.matched then
          bank.a2.target := entry_of(now, line);
        end;

        -- The entry allocated in A2 in this cycle counts as a hit of the same line
        if alloc & now.a2.line = line then
          follows := true;
          bank.a2.matched := true;
          bank.a2.target := alloc_entry;
        end;
      end;
    end;

    -- Forward buffer and bank input register
    if pop then
      bank.buffer_count := bank.buffer_count - 1;
      bank.held := false;
      undefine bank.head;
    end;
    if reject then
      bank.held := true;
      bank.head := f;
    end;

    undefine bank.input;
    bank.input.kind := NoInput;
    issued := false;
    slot := now.next_issue;
    if now.input.kind = ForwardInput & now.squash & !SKIP_SQUASH then
      slot := 0;
    end;
    if flit_choice != NoFlit & flit_choice != ForwardArrives then
      bank.input.kind := ResponseInput;
      bank.input.entry := flit_entry;
      switch flit_choice
      case DataHead:
        bank.input.response := Head;
        bank.input.count := 0;
      case DataTail:
        bank.input.response := Tail;
      case DataHeadWithAck:
        bank.input.response := Head;
        bank.input.count := 1;
      else
        bank.input.response := Ack;
      endswitch;
    elsif !block_issue & slot < now.buffer_count then
      issued := true;
      bank.input.kind := ForwardInput;
      bank.input.slot := slot - (pop ? 1 : 0);
    end;
    if reject then
      bank.next_issue := 0;
      bank.squash := true;
    else
      bank.squash := false;
      bank.next_issue := slot + (issued ? 1 : 0) - (pop ? 1 : 0);
    end;
    if flit_choice = ForwardArrives then
      bank.buffer_count := bank.buffer_count + 1;
    end;

    cover "forward squashed behind a waiting forward" BUFFER_SLOTS = 1 | squashed;
    cover "merge waits one cycle for a forward in stage M" !FINAL | merge_waited;
    cover "merge refused by the check in stage M" !FINAL | merge_refused;
    cover "completing tail and allocation in one cycle" LINES = 1 | completing_beside_allocation;
    cover "miss refused for want of an entry or record" LINES = 1 | refused_for_room;
    cover "fill completed by an InvAck" !ACK_FILLS | ack_fill_sent;
    cover "duplicate miss matched to the entry allocated beside it" !FINAL | follows;
    cover "allocation held for the context read of merged records" !FINAL | LINES = 1 | held_for_context;
end;

ruleset flit_number: FlitNumber; forward_number: ForwardNumber; miss_number: MissNumber;
        ready: boolean do
  rule "cycle"
    (!ready | bank.offer.valid)
    & (!bank.quiet | flit_number != 1 & miss_number = 0)
    & (forward_number = 0
       | forward_open(bank) & forward_differs(bank, forward_of(forward_number)))
    & flit_legal(bank, flit_of(flit_number), flit_entry_of(flit_number))
  ==>
  begin
    step(bank, flit_of(flit_number), flit_entry_of(flit_number), forward_of(forward_number),
         miss_of(miss_number), miss_line_of(miss_number), ready);
  end;
end;

-- New misses and forwards stop for good. Every state has such a quiet
-- copy, and the liveness check below must hold from it too.
rule "inputs stop"
  IDLE_CHECK & !bank.quiet
==>
begin
  bank.quiet := true;
end;

-- Start

startstate
begin
  undefine bank;
  for e: EntryId do
    bank.entry[e].state := FREE;
  end;
  for r: RecordId do
    bank.free[r] := true;
  end;
  bank.buffer_count := 0;
  bank.held := false;
  bank.next_issue := 0;
  bank.squash := false;
  bank.input.kind := NoInput;
  bank.queue_count := 0;
  bank.offer.valid := false;
  bank.a2.valid := false;
  bank.fill_r.valid := false;
  bank.fill_f.valid := false;
  bank.ack_fill := AF_IDLE;
  bank.context_ready := false;
  bank.context_wait := 0;
  bank.quiet := false;
end;

-- Properties

-- Walk every chain once: each must reach its tail, no record may sit in
-- two chains, and the free map must hold exactly the other records.
function chains_consistent(): boolean;
var owners: array [RecordId] of 0..ENTRIES;
    p: RecordId;
    closed: boolean;
begin
  for r: RecordId do
    owners[r] := 0;
  end;
  for e: EntryId do
    if bank.entry[e].state != FREE then
      p := bank.entry[e].head;
      closed := false;
      for i: RecordId do
        if !closed then
          owners[p] := owners[p] + 1;
          if p = bank.entry[e].tail then
            closed := true;
          else
            p := bank.chain[p].next;
          end;
        end;
      end;
      if !closed then
        return false;
      end;
    end;
  end;
  return forall r: RecordId do
    owners[r] <= 1 & bank.free[r] = (owners[r] = 0)
  endforall;
end;

invariant "each record is free or in exactly one chain"
  chains_consistent();

invariant "free records cover the reservations"
  free_count(bank) >= reserved(bank);

invariant "one live entry per line"
  forall e: EntryId do forall x: EntryId do
    (x != e & bank.entry[e].state != FREE & bank.entry[x].state != FREE)
      -> bank.entry[e].line != bank.entry[x].line
  endforall endforall;

invariant "no entry allocated behind a queued forward of its line"
  forall i: 0..QUEUE_SLOTS - 1 do
    (i < bank.queue_count & !bank.queue[i].walk & !bank.queue[i].matched)
      -> !live_entry(bank, bank.queue[i].line)
  endforall
  & ((bank.offer.valid & !bank.offer.from_chain & !bank.offer.matched)
      -> !live_entry(bank, bank.offer.line));

function idle(var b: Bank): boolean;
begin
  return forall e: EntryId do b.entry[e].state = FREE endforall
    & b.queue_count = 0 & !b.offer.valid & b.buffer_count = 0
    & b.input.kind = NoInput & !b.a2.valid
    & !b.fill_r.valid & !b.fill_f.valid & b.ack_fill = AF_IDLE;
end;

invariant "the free map is full whenever the bank is idle"
  idle(bank) -> free_count(bank) = RECORDS;

liveness "the bank goes idle once new misses and forwards stop"
  !IDLE_CHECK | idle(bank);

cover "both entries live with chained records"
  LINES = 1 | forall e: EntryId do bank.entry[e].state != FREE endforall
  & exists e: EntryId do bank.entry[e].head != bank.entry[e].tail endexists;

cover "merged record offered before its context is read"
  !FINAL | LINES = 1 | (bank.offer.valid & bank.offer.from_chain & bank.offer.merge & !bank.context_ready);

cover "merged records wait their bound for the context read"
  !FINAL | LINES = 1 | bank.context_wait = CONTEXT_WAIT_LIMIT;
