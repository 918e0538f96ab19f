-- Miss buffer message model

const
  PEERS: 2;
  LINES: 1;
  FINAL: false;
  MERGES: 2;

  -- Rules broken on purpose. Each must make the check fail.
  CHAIN_INV_ON_WAIT: false;
  CHAIN_OWNED_FORWARDS: false;
  SKIP_EPOCH_CHECK: false;
  KEEP_OWNED_AFTER_FWDGETM: false;
  ALLOCATE_OVER_QUEUED_FORWARD: false;
  STALE_FWDGETS_DOWNGRADES: false;
  SKIP_USE_ONCE: false;
  KEEP_USE_ONCE_ON_DATAE: false;
  MERGE_AFTER_FORWARD: false;
  MERGE_WHEN_USE_ONCE: false;
  SKIP_HELD_FILL: false;

  CHAIN_SLOTS: PEERS + MERGES + 1;
  REPLAY_SLOTS: LINES * (PEERS + 1) + 1;
  FORWARD_SLOTS: LINES * PEERS + 1;

type
  Node: 0..PEERS;
  Peer: 1..PEERS;
  Line: 0..LINES - 1;
  Value: 0..1;
  Epoch: 0..1;
  AckCount: 0..PEERS;
  AckBalance: -PEERS..PEERS;

  RequestKind: enum {GetS, GetM};
  ForwardKind: enum {FwdGetS, FwdGetM, Inv};

  RequestSlot: record
    valid: boolean;
    kind: RequestKind;
  end;

  -- The ack count rides on FwdGetM for the owner's answer only.
  Forward: record
    kind: ForwardKind;
    line: Line;
    requester: Node;
    acks: AckCount;
    epoch: Epoch;
    after: array [Peer] of boolean;
  end;

  ForwardQueue: record
    count: 0..FORWARD_SLOTS;
    slot: array [0..FORWARD_SLOTS - 1] of Forward;
  end;

  Data: record
    valid: boolean;
    exclusive: boolean;
    value: Value;
    acks: AckCount;
    epoch: Epoch;
  end;

  -- A peer has at most one FwdGetM or Inv in flight to this node. Each
  -- forward to this node lists those sent before it, for the order check.
  Directory: record
    owned: boolean;
    owner: Node;
    sharer: array [Node] of boolean;
    epoch: Epoch;
    memory: Value;
    strong: array [Peer] of boolean;
  end;

  L2State: enum {L2_I, L2_S, L2_O, L2_M, L2_HELD};

  L2Line: record
    state: L2State;
    value: Value;
    epoch: Epoch;
  end;

  EntryState: enum {FREE, WAIT, DRAIN};
  ItemKind: enum {ReplayFwdGetS, ReplayFwdGetM, ReplayInv, MergedRead, MergedWrite};

  Item: record
    kind: ItemKind;
    requester: Node;
    acks: AckCount;
    epoch: Epoch;
    after: array [Peer] of boolean;
    seen: array [Value] of boolean;
  end;

  Entry: record
    state: EntryState;
    getm: boolean;
    owned: boolean;
    epoch: Epoch;
    use_once: boolean;
    forwarded: boolean;
    merges: 0..MERGES;
    data: boolean;
    exclusive: boolean;
    value: Value;
    granted: Epoch;
    acks: AckBalance;
    fill_state: 0..3;
    length: 0..CHAIN_SLOTS;
    chain: array [0..CHAIN_SLOTS - 1] of Item;
  end;

  ReplaySlot: record
    walk: boolean;
    line: Line;
    item: Item;
  end;

  PeerState: enum {P_I, P_S, P_O, P_M, P_IS, P_IM};

  PeerLine: record
    state: PeerState;
    value: Value;
    data: boolean;
    use_once: boolean;
    acks: AckBalance;
    deferred: 0..PEERS;
    held: array [0..PEERS - 1] of Forward;
  end;

var
  directory: array [Line] of Directory;
  request: array [Node] of array [Line] of RequestSlot;
  forward: array [Node] of ForwardQueue;
  data: array [Node] of array [Line] of Data;
  invack: array [Node] of array [Line] of AckCount;
  l2: array [Line] of L2Line;
  entry: array [Line] of Entry;
  replay_count: 0..REPLAY_SLOTS;
  replay: array [0..REPLAY_SLOTS - 1] of ReplaySlot;
  peer: array [Peer] of array [Line] of PeerLine;
  latest: array [Line] of Value;

-- Network

procedure send_request(n: Node; line: Line; kind: RequestKind);
begin
  assert !request[n][line].valid "second request from one node";
  request[n][line].valid := true;
  request[n][line].kind := kind;
end;

procedure send_forward(dest: Node; kind: ForwardKind; line: Line; requester: Node;
                       acks: AckCount; epoch: Epoch);
var f: Forward;
begin
  assert forward[dest].count < FORWARD_SLOTS "forward queue overflow";
  undefine f;
  f.kind := kind;
  f.line := line;
  f.requester := requester;
  if kind = FwdGetM then
    f.acks := acks;
  end;
  if kind != Inv then
    f.epoch := epoch;
  end;
  if dest = 0 then
    f.after := directory[line].strong;
    if kind != FwdGetS then
      directory[line].strong[requester] := true;
    end;
  end;
  forward[dest].slot[forward[dest].count] := f;
  forward[dest].count := forward[dest].count + 1;
end;

procedure pop_forward(dest: Node);
begin
  for i := 0 to FORWARD_SLOTS - 2 do
    forward[dest].slot[i] := forward[dest].slot[i + 1];
  end;
  undefine forward[dest].slot[FORWARD_SLOTS - 1];
  forward[dest].count := forward[dest].count - 1;
end;

procedure send_data(dest: Node; line: Line; exclusive: boolean; value: Value;
                    acks: AckCount; epoch: Epoch);
begin
  assert !data[dest][line].valid "second data message to one node";
  data[dest][line].valid := true;
  data[dest][line].exclusive := exclusive;
  data[dest][line].value := value;
  data[dest][line].acks := acks;
  if exclusive then
    data[dest][line].epoch := epoch;
  end;
end;

procedure clear_data(dest: Node; line: Line);
begin
  undefine data[dest][line];
  data[dest][line].valid := false;
end;

procedure send_invack(dest: Node; line: Line);
begin
  assert invack[dest][line] < PEERS "InvAck overflow";
  invack[dest][line] := invack[dest][line] + 1;
end;

-- Checker helpers

procedure note_write(line: Line; value: Value);
begin
  latest[line] := value;
  if entry[line].state != FREE then
    for i := 0 to CHAIN_SLOTS - 1 do
      if i < entry[line].length then
        if entry[line].chain[i].kind = MergedRead | entry[line].chain[i].kind = MergedWrite then
          entry[line].chain[i].seen[value] := true;
        end;
      end;
    end;
  end;
end;

-- Directory

ruleset n: Node; line: Line do
  rule "directory takes a request"
    request[n][line].valid
  ==>
  var count: AckCount;
  begin
    alias d: directory[line] do
      if request[n][line].kind = GetS then
        if d.owned then
          assert d.owner != n "owner asks for a shared copy";
          send_forward(d.owner, FwdGetS, line, n, 0, d.epoch);
          d.sharer[n] := true;
        elsif exists m: Node do m != n & d.sharer[m] endexists then
          d.sharer[n] := true;
          send_data(n, line, false, d.memory, 0, 0);
        else
          d.epoch := (d.epoch + 1) % 2;
          d.owned := true;
          d.owner := n;
          for m: Node do
            d.sharer[m] := false;
          end;
          send_data(n, line, true, d.memory, 0, d.epoch);
        end;
      else
        count := 0;
        for m: Node do
          if m != n & d.sharer[m] then
            send_forward(m, Inv, line, n, 0, 0);
            count := count + 1;
          end;
          d.sharer[m] := false;
        end;
        if d.owned & d.owner != n then
          send_forward(d.owner, FwdGetM, line, n, count, d.epoch);
        else
          send_data(n, line, true, d.memory, count, (d.epoch + 1) % 2);
        end;
        d.epoch := (d.epoch + 1) % 2;
        d.owned := true;
        d.owner := n;
      end;
    end;
    undefine request[n][line];
    request[n][line].valid := false;
  end;
end;

-- Miss buffer: chains and replay queue

procedure queue_item(line: Line; it: Item);
begin
  assert replay_count < REPLAY_SLOTS "replay queue overflow";
  replay[replay_count].walk := false;
  replay[replay_count].line := line;
  replay[replay_count].item := it;
  replay_count := replay_count + 1;
end;

procedure queue_walk(line: Line);
begin
  assert replay_count < REPLAY_SLOTS "replay queue overflow";
  replay[replay_count].walk := true;
  replay[replay_count].line := line;
  undefine replay[replay_count].item;
  replay_count := replay_count + 1;
end;

procedure pop_replay();
begin
  for i := 0 to REPLAY_SLOTS - 2 do
    replay[i] := replay[i + 1];
  end;
  undefine replay[REPLAY_SLOTS - 1];
  replay_count := replay_count - 1;
end;

procedure chain_item(line: Line; it: Item);
begin
  alias e: entry[line] do
    assert e.length < CHAIN_SLOTS "chain overflow";
    e.chain[e.length] := it;
    e.length := e.length + 1;
  end;
end;

procedure unchain_head(line: Line);
begin
  alias e: entry[line] do
    for i := 0 to CHAIN_SLOTS - 2 do
      e.chain[i] := e.chain[i + 1];
    end;
    undefine e.chain[CHAIN_SLOTS - 1];
    e.length := e.length - 1;
  end;
end;

procedure free_entry(line: Line);
begin
  undefine entry[line];
  entry[line].state := FREE;
end;

function item_of(f: Forward): Item;
var it: Item;
begin
  undefine it;
  if f.kind = FwdGetS then
    it.kind := ReplayFwdGetS;
    it.epoch := f.epoch;
  elsif f.kind = FwdGetM then
    it.kind := ReplayFwdGetM;
    it.acks := f.acks;
    it.epoch := f.epoch;
  else
    it.kind := ReplayInv;
  end;
  it.requester := f.requester;
  it.after := f.after;
  return it;
end;

-- Fill the L2 when the data and every ack are in.
procedure complete(line: Line);
begin
  alias e: entry[line]; c: l2[line] do
    if !e.exclusive & e.getm then
      error "shared data for a GetM miss";
    end;
    if !e.getm & e.use_once then
      if e.merges > 0 & !SKIP_HELD_FILL then
        e.fill_state := 3;
      else
        e.fill_state := 2;
      end;
    elsif e.exclusive then
      e.fill_state := 1;
    else
      e.fill_state := 0;
    end;

    cover "use-once fill" e.fill_state = 2;

    switch e.fill_state
    case 1:
      -- An owned upgrade keeps its own line while the L2 still holds it, since the directory's copy is stale.
      if !(e.owned & c.state = L2_O) then
        c.value := e.value;
      end;
      c.state := L2_M;
      c.epoch := e.granted;
    case 0:
      assert c.state = L2_I "shared fill over a held line";
      c.state := L2_S;
      c.value := e.value;
    case 2:
      assert c.state = L2_I "use-once fill over a held line";
    case 3:
      assert c.state = L2_I "held fill over a held line";
      c.state := L2_HELD;
      c.value := e.value;
    endswitch;

    e.state := DRAIN;
    undefine e.data;
    undefine e.exclusive;
    undefine e.value;
    undefine e.granted;
    undefine e.acks;
    undefine e.owned;
    undefine e.epoch;
    queue_walk(line);
  end;
end;

rule "block takes a forward"
  forward[0].count > 0
==>
var f: Forward;
    it: Item;
begin
  f := forward[0].slot[0];
  pop_forward(0);
  it := item_of(f);
  alias e: entry[f.line] do
    if e.state = FREE then
      queue_item(f.line, it);
    elsif e.state = WAIT & f.kind = Inv & !CHAIN_INV_ON_WAIT then
      cover "Inv to a waiting GetM goes to the L2 at once" e.getm;
      cover "Inv to a waiting GetS marks its fill use-once" !e.getm;
      queue_item(f.line, it);
      if !e.getm & !SKIP_USE_ONCE then
        e.use_once := true;
      end;
    elsif e.state = WAIT & f.kind != Inv & e.owned & !CHAIN_OWNED_FORWARDS
          & (SKIP_EPOCH_CHECK | f.epoch = e.epoch) then
      cover "FwdGetS for the held epoch goes to the L2 at once" f.kind = FwdGetS;
      cover "FwdGetM for the held epoch goes to the L2 at once" f.kind = FwdGetM;
      queue_item(f.line, it);

      -- Drop the owned flag once the held line is given away. Every later
      -- forward is then for the coming grant, whose epoch bit can equal the
      -- held one after two grants.
      if f.kind = FwdGetM & !KEEP_OWNED_AFTER_FWDGETM then
        e.owned := false;
        undefine e.epoch;
      end;
    else
      cover "forward for a coming grant is chained on an owned upgrade" e.state = WAIT & e.owned;
      cover "forward is chained on a draining entry" e.state = DRAIN;
      chain_item(f.line, it);
      e.forwarded := true;
    end;
  end;
end;

ruleset line: Line do
  rule "block takes data"
    data[0][line].valid
  ==>
  begin
    alias e: entry[line]; m: data[0][line] do
      if e.state != WAIT then
        error "data for a line with no waiting entry";
      end;
      if e.data then
        error "second data for one entry";
      end;
      e.data := true;
      e.exclusive := m.exclusive;
      e.value := m.value;
      e.acks := e.acks + m.acks;
      if m.exclusive then
        cover "DataE arrives after an Inv marked the fill use-once" e.use_once;
        e.granted := m.epoch;
        if !KEEP_USE_ONCE_ON_DATAE then
          e.use_once := false;
        end;
      end;
      clear_data(0, line);
      if e.acks = 0 then
        complete(line);
      end;
    end;
  end;

  rule "block takes an InvAck"
    invack[0][line] > 0
  ==>
  begin
    alias e: entry[line] do
      if e.state != WAIT then
        error "InvAck for a line with no waiting entry";
      end;
      invack[0][line] := invack[0][line] - 1;
      e.acks := e.acks - 1;
      if e.data & e.acks = 0 then
        complete(line);
      end;
    end;
  end;
end;

-- L2 of this node

-- A FwdGetS may be overtaken (see the notes on stale epochs), a FwdGetM or Inv never.
function overtakes(line: Line; it: Item): boolean;
begin
  return exists p: Peer do it.after[p] & directory[line].strong[p] endexists;
end;

procedure strong_done(line: Line; p: Peer);
begin
  directory[line].strong[p] := false;
  for i := 0 to FORWARD_SLOTS - 1 do
    if i < forward[0].count & forward[0].slot[i].line = line then
      forward[0].slot[i].after[p] := false;
    end;
  end;
  for i := 0 to REPLAY_SLOTS - 1 do
    if i < replay_count & !replay[i].walk & replay[i].line = line then
      replay[i].item.after[p] := false;
    end;
  end;
  if entry[line].state != FREE then
    for i := 0 to CHAIN_SLOTS - 1 do
      if i < entry[line].length then
        if entry[line].chain[i].kind != MergedRead & entry[line].chain[i].kind != MergedWrite then
          entry[line].chain[i].after[p] := false;
        end;
      end;
    end;
  end;
end;

procedure l2_take(line: Line; it: Item; last_held: boolean);
begin
  alias c: l2[line] do
    if it.kind = ReplayFwdGetS | it.kind = ReplayFwdGetM | it.kind = ReplayInv then
      assert !overtakes(line, it) "forward overtakes a FwdGetM or Inv sent before it";
      if it.kind != ReplayFwdGetS then
        strong_done(line, it.requester);
      end;
    end;

    switch it.kind
    case ReplayInv:
      -- The fill does not wait for the replay queue, so an Inv replayed at
      -- once can find the line already held for merged misses. It is acked
      -- and the line stays closed.
      cover "Inv reaches a line held for merged misses" !FINAL | c.state = L2_HELD;
      if c.state = L2_S then
        c.state := L2_I;
        undefine c.value;
      elsif c.state = L2_HELD then
      elsif c.state != L2_I then
        error "Inv reaches the L2 while it owns the line";
      end;
      send_invack(it.requester, line);
    case ReplayFwdGetS:
      if c.state != L2_O & c.state != L2_M then
        error "FwdGetS reaches the L2 while it does not own the line";
      end;
      send_data(it.requester, line, false, c.value, 0, 0);

      -- A FwdGetS replayed at once can reach the L2 after the fill of its
      -- upgrade. Its epoch then differs from the line's, its requester has
      -- been invalidated by the upgrade, and the line stays modified.
      if it.epoch = c.epoch | STALE_FWDGETS_DOWNGRADES then
        c.state := L2_O;
      else
        cover "FwdGetS for an older epoch leaves the line modified" true;
      end;
    case ReplayFwdGetM:
      if c.state != L2_O & c.state != L2_M then
        error "FwdGetM reaches the L2 while it does not own the line";
      end;
      send_data(it.requester, line, true, c.value, it.acks, (it.epoch + 1) % 2);
      c.state := L2_I;
      undefine c.value;
      undefine c.epoch;
    case MergedRead:
      if c.state = L2_I then
        error "merged read finds no line in the L2";
      end;
      assert it.seen[c.value] "merged read answered with a stale line";
      if c.state = L2_HELD & last_held then
        c.state := L2_I;
        undefine c.value;
      end;
    case MergedWrite:
      if c.state != L2_M then
        error "merged write finds no writable line in the L2";
      end;
    endswitch;
  end;
end;

rule "L2 takes a replay item"
  replay_count > 0
==>
var it: Item;
    line: Line;
    last: boolean;
begin
  line := replay[0].line;
  if replay[0].walk then
    alias e: entry[line] do
      if e.length = 0 then
        free_entry(line);
        pop_replay();
      else
        it := e.chain[0];
        unchain_head(line);
        last := (it.kind = MergedRead | it.kind = MergedWrite)
                & !exists i: 0..CHAIN_SLOTS - 1 do
                     i < e.length & (e.chain[i].kind = MergedRead | e.chain[i].kind = MergedWrite)
                   endexists;
        l2_take(line, it, last & e.fill_state = 3);
      end;
    end;
  else
    it := replay[0].item;
    pop_replay();
    l2_take(line, it, false);
  end;
end;

-- A miss is refused while a forward of its line waits in the replay queue,
-- because the L2 has not yet seen whether that forward took its line.
function queued_forward(line: Line): boolean;
begin
  return !ALLOCATE_OVER_QUEUED_FORWARD
    & exists i: 0..REPLAY_SLOTS - 1 do
        i < replay_count & !replay[i].walk & replay[i].line = line
      endexists;
end;

ruleset line: Line do
  rule "L2 misses with GetS"
    entry[line].state = FREE & l2[line].state = L2_I & !queued_forward(line)
  ==>
  begin
    undefine entry[line];
    entry[line].state := WAIT;
    entry[line].getm := false;
    entry[line].owned := false;
    entry[line].use_once := false;
    entry[line].forwarded := false;
    entry[line].merges := 0;
    entry[line].data := false;
    entry[line].acks := 0;
    entry[line].length := 0;
    send_request(0, line, GetS);
  end;

  rule "L2 misses with GetM"
    entry[line].state = FREE
    & (l2[line].state = L2_I | l2[line].state = L2_S | l2[line].state = L2_O)
    & !queued_forward(line)
  ==>
  begin
    undefine entry[line];
    entry[line].state := WAIT;
    entry[line].getm := true;
    entry[line].owned := l2[line].state = L2_O;
    if l2[line].state = L2_O then
      entry[line].epoch := l2[line].epoch;
    end;
    entry[line].use_once := false;
    entry[line].forwarded := false;
    entry[line].merges := 0;
    entry[line].data := false;
    entry[line].acks := 0;
    entry[line].length := 0;
    send_request(0, line, GetM);
  end;

  ruleset v: Value do
    rule "L2 writes"
      l2[line].state = L2_M
    ==>
    begin
      l2[line].value := v;
      note_write(line, v);
    end;
  end;

  -- The L2 keeps a filled line until the chain has been replayed, so that
  -- merged misses find it.
  rule "L2 drops a shared line"
    l2[line].state = L2_S & entry[line].state != DRAIN
  ==>
  begin
    l2[line].state := L2_I;
    undefine l2[line].value;
  end;

  rule "L2 writes back an owned line"
    (l2[line].state = L2_O | l2[line].state = L2_M)
    & entry[line].state = FREE
    & directory[line].owned & directory[line].owner = 0
    & !exists i: 0..FORWARD_SLOTS - 1 do i < forward[0].count & forward[0].slot[i].line = line endexists
    & !exists i: 0..REPLAY_SLOTS - 1 do i < replay_count & replay[i].line = line endexists
  ==>
  begin
    directory[line].owned := false;
    undefine directory[line].owner;
    directory[line].memory := l2[line].value;
    l2[line].state := L2_I;
    undefine l2[line].value;
    undefine l2[line].epoch;
  end;

  -- Secondary misses, final revision
  rule "L2 merges a read miss"
    FINAL
    & entry[line].state != FREE
    & (l2[line].state = L2_I | l2[line].state = L2_HELD)
    & entry[line].merges < MERGES
    & (!entry[line].forwarded | MERGE_AFTER_FORWARD)
    & (!entry[line].use_once | MERGE_WHEN_USE_ONCE)
  ==>
  var it: Item;
  begin
    undefine it;
    it.kind := MergedRead;
    for v: Value do
      it.seen[v] := v = latest[line];
    end;
    chain_item(line, it);
    entry[line].merges := entry[line].merges + 1;
  end;

  rule "L2 merges a write miss"
    FINAL
    & entry[line].state != FREE
    & entry[line].getm
    & l2[line].state != L2_M
    & entry[line].merges < MERGES
    & (!entry[line].forwarded | MERGE_AFTER_FORWARD)
    & (!entry[line].use_once | MERGE_WHEN_USE_ONCE)
  ==>
  var it: Item;
  begin
    undefine it;
    it.kind := MergedWrite;
    for v: Value do
      it.seen[v] := v = latest[line];
    end;
    chain_item(line, it);
    entry[line].merges := entry[line].merges + 1;
  end;
end;

-- Peers

procedure peer_answer(p: Peer; f: Forward);
begin
  alias pl: peer[p][f.line] do
    switch pl.state
    case P_S, P_I:
      if f.kind != Inv then
        error "peer gets a forward for a line it does not own";
      end;
      pl.state := P_I;
      undefine pl.value;
      send_invack(f.requester, f.line);
    case P_O, P_M:
      if f.kind = FwdGetS then
        send_data(f.requester, f.line, false, pl.value, 0, 0);
        pl.state := P_O;
      elsif f.kind = FwdGetM then
        send_data(f.requester, f.line, true, pl.value, f.acks, (f.epoch + 1) % 2);
        pl.state := P_I;
        undefine pl.value;
      else
        error "peer gets an Inv while it owns the line";
      end;
    else
      error "peer answers a forward while it waits";
    endswitch;
  end;
end;

procedure peer_complete(p: Peer; line: Line; exclusive: boolean; value: Value);
begin
  alias pl: peer[p][line] do
    if pl.state = P_IM & !exclusive then
      error "shared data for a peer's GetM";
    end;
    if exclusive then
      pl.state := P_M;
      pl.value := value;
    elsif pl.use_once then
      pl.state := P_I;
      undefine pl.value;
    else
      pl.state := P_S;
      pl.value := value;
    end;
    undefine pl.data;
    undefine pl.use_once;
    undefine pl.acks;
  end;
end;

ruleset p: Peer; line: Line do
  rule "peer misses with GetS"
    peer[p][line].state = P_I
  ==>
  begin
    alias pl: peer[p][line] do
      pl.state := P_IS;
      pl.data := false;
      pl.use_once := false;
      pl.acks := 0;
    end;
    send_request(p, line, GetS);
  end;

  rule "peer misses with GetM"
    peer[p][line].state = P_I
  ==>
  begin
    alias pl: peer[p][line] do
      pl.state := P_IM;
      pl.data := false;
      pl.use_once := false;
      pl.acks := 0;
    end;
    send_request(p, line, GetM);
  end;

  ruleset v: Value do
    rule "peer writes"
      peer[p][line].state = P_M
    ==>
    begin
      peer[p][line].value := v;
      note_write(line, v);
    end;
  end;

  rule "peer drops a shared line"
    peer[p][line].state = P_S
  ==>
  begin
    peer[p][line].state := P_I;
    undefine peer[p][line].value;
  end;

  rule "peer writes back an owned line"
    (peer[p][line].state = P_O | peer[p][line].state = P_M)
    & peer[p][line].deferred = 0
    & directory[line].owned & directory[line].owner = p
    & !exists i: 0..FORWARD_SLOTS - 1 do i < forward[p].count & forward[p].slot[i].line = line endexists
  ==>
  begin
    directory[line].owned := false;
    undefine directory[line].owner;
    directory[line].memory := peer[p][line].value;
    peer[p][line].state := P_I;
    undefine peer[p][line].value;
  end;

  rule "peer answers a held forward"
    peer[p][line].deferred > 0
    & peer[p][line].state != P_IS & peer[p][line].state != P_IM
  ==>
  var f: Forward;
  begin
    alias pl: peer[p][line] do
      f := pl.held[0];
      for i := 0 to PEERS - 2 do
        pl.held[i] := pl.held[i + 1];
      end;
      undefine pl.held[PEERS - 1];
      pl.deferred := pl.deferred - 1;
    end;
    peer_answer(p, f);
  end;

  rule "peer takes data"
    data[p][line].valid
  ==>
  begin
    alias pl: peer[p][line]; m: data[p][line] do
      if pl.state != P_IS & pl.state != P_IM then
        error "data for a peer that does not wait";
      end;
      pl.data := true;
      pl.acks := pl.acks + m.acks;
      if m.exclusive then
        pl.use_once := false;
      end;
      if pl.acks = 0 then
        peer_complete(p, line, m.exclusive, m.value);
      else
        pl.value := m.value;
      end;
      clear_data(p, line);
    end;
  end;
end;

ruleset p: Peer do
  rule "peer takes a forward"
    forward[p].count > 0
    & (peer[p][forward[p].slot[0].line].deferred = 0
       | peer[p][forward[p].slot[0].line].state = P_IS
       | peer[p][forward[p].slot[0].line].state = P_IM)
  ==>
  var f: Forward;
  begin
    f := forward[p].slot[0];
    pop_forward(p);
    alias pl: peer[p][f.line] do
      if pl.state = P_IS | pl.state = P_IM then
        if f.kind = Inv then
          send_invack(f.requester, f.line);
          if pl.state = P_IS then
            pl.use_once := true;
          end;
        else
          assert pl.deferred < PEERS "peer holds too many forwards";
          pl.held[pl.deferred] := f;
          pl.deferred := pl.deferred + 1;
        end;
      else
        peer_answer(p, f);
      end;
    end;
  end;
end;

ruleset p: Peer; line: Line do
  rule "peer takes an InvAck"
    invack[p][line] > 0
  ==>
  begin
    alias pl: peer[p][line] do
      if pl.state != P_IS & pl.state != P_IM then
        error "InvAck for a peer that does not wait";
      end;
      invack[p][line] := invack[p][line] - 1;
      pl.acks := pl.acks - 1;
      if pl.data & pl.acks = 0 then
        peer_complete(p, line, pl.state = P_IM, pl.value);
      end;
    end;
  end;
end;

-- Start

startstate
begin
  undefine directory;
  undefine request;
  undefine forward;
  undefine data;
  undefine l2;
  undefine entry;
  undefine replay;
  undefine peer;
  for line: Line do
    directory[line].owned := false;
    for n: Node do
      directory[line].sharer[n] := false;
    end;
    directory[line].epoch := 0;
    directory[line].memory := 0;
    for p: Peer do
      directory[line].strong[p] := false;
    end;
    latest[line] := 0;
    l2[line].state := L2_I;
    entry[line].state := FREE;
    for p: Peer do
      peer[p][line].state := P_I;
      peer[p][line].deferred := 0;
    end;
  end;
  for n: Node do
    forward[n].count := 0;
    for line: Line do
      request[n][line].valid := false;
      data[n][line].valid := false;
      invack[n][line] := 0;
    end;
  end;
  replay_count := 0;
end;

-- Properties

function owners(line: Line): 0..PEERS + 1;
var count: 0..PEERS + 1;
begin
  count := 0;
  if l2[line].state = L2_O | l2[line].state = L2_M then
    count := count + 1;
  end;
  for p: Peer do
    if peer[p][line].state = P_O | peer[p][line].state = P_M then
      count := count + 1;
    end;
  end;
  return count;
end;

invariant "at most one owner"
  forall line: Line do owners(line) <= 1 endforall;

invariant "no other copy beside a modified line"
  forall line: Line do
    (l2[line].state = L2_M
       -> forall p: Peer do peer[p][line].state != P_S & peer[p][line].state != P_O endforall)
    & forall p: Peer do
        peer[p][line].state = P_M
          -> (l2[line].state != L2_S & l2[line].state != L2_O
              & forall q: Peer do q = p | peer[q][line].state != P_S & peer[q][line].state != P_O endforall)
      endforall
  endforall;

invariant "every kept copy holds the last write"
  forall line: Line do
    ((l2[line].state = L2_S | l2[line].state = L2_O | l2[line].state = L2_M)
       -> l2[line].value = latest[line])
    & forall p: Peer do
        (peer[p][line].state = P_S | peer[p][line].state = P_O | peer[p][line].state = P_M)
          -> peer[p][line].value = latest[line]
      endforall
  endforall;

function quiet(): boolean;
begin
  return replay_count = 0
    & forall n: Node do
        forward[n].count = 0
        & forall line: Line do
            !request[n][line].valid & !data[n][line].valid & invack[n][line] = 0
          endforall
      endforall
    & forall line: Line do
        entry[line].state = FREE
        & forall p: Peer do
            peer[p][line].state != P_IS & peer[p][line].state != P_IM & peer[p][line].deferred = 0
          endforall
      endforall;
end;

liveness "every miss can finish"
  quiet();

cover "miss waits for a queued forward of its line"
  exists line: Line do
    entry[line].state = FREE & l2[line].state = L2_O & queued_forward(line)
  endexists;

cover "merged write waits behind the primary GetM"
  !FINAL | exists line: Line do
    entry[line].state = WAIT & exists i: 0..CHAIN_SLOTS - 1 do
      i < entry[line].length & entry[line].chain[i].kind = MergedWrite
    endexists
  endexists;

cover "forward is chained behind merged misses"
  !FINAL | exists line: Line do
    entry[line].state != FREE & entry[line].merges > 0 & entry[line].forwarded
  endexists;

cover "line held for merged misses"
  !FINAL | exists line: Line do l2[line].state = L2_HELD endexists;

cover "last merged read closes the held line"
  !FINAL | exists line: Line do
    entry[line].state = DRAIN & entry[line].fill_state = 3 & l2[line].state = L2_I
  endexists;
