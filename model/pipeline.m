-- Cache and shard pipelines, cycle by cycle

const
  -- Part checked by this run: 0 the cache pipeline, 1 the home shard
  PART: 0;

  WAYS: 2;
  KEYS: 2;
  PORTS: 2;
  ENTRIES: 2;
  QUEUE: 2;
  FILLS: 2;
  VERSIONS: 1;
  LOOKUPS: 3;

  BANKS: 2;
  BANK_QUEUE: 2;
  BUFFER: 2;
  SHARD_REQUESTS: 5;

  -- Rules as the plan first gave them, each false in the checked design
  PLAN_NO_HOLD: false;
  PLAN_ENTRIES_AT_WAY_SEARCH: false;
  PLAN_VICTIM_ANY_WAY: false;
  PLAN_INSTALL_IGNORES_LOOKUPS: false;
  PLAN_NO_RESERVED_ENTRY: false;
  PLAN_NO_WRITE_RESERVATION: false;

  -- Entry 0 is the one kept for the head of the result queue
  RESERVED: 0;

type
  Key: 0..KEYS-1;
  Port: 1..PORTS;
  Version: 0..VERSIONS;
  Way: 0..WAYS-1;
  Entry: 0..ENTRIES-1;
  NoEntry: 0..ENTRIES;

  -- One lookup from stage 2 to the output register; start is observation only
  Lookup: record
    valid: boolean;
    key: Key;
    start: Version;
    mark: boolean;
    hit: boolean;
    way: Way;
    port: Port;
    version: Version;
    entry: NoEntry;
    merge_next: boolean;
  end;

  EntryState: enum { FREE, PENDING, FILLED, POISONED, SPENT };

  MissEntry: record
    state: EntryState;
    key: Key;
    port: Port;
    version: Version;
  end;

  LineWord: record
    key: Key;
    port: Port;
    version: Version;
  end;

  Fill: record
    tag: Entry;
    port: Port;
    version: Version;
  end;

  Invalidation: record
    key: Key;
    version: Version;
  end;

  InstallStep: enum { NO_INSTALL, READ_VICTIM, WRITE_COPIES };

  Bank: 0..BANKS-1;
  Word: 0..3;

  ShardOp: record
    valid: boolean;
    bank: Bank;
    writes: boolean;
    word: Word;
  end;

var
  -- Cache
  valid: array[Way] of boolean;
  line: array[Way] of LineWord;
  victim: Way;
  stage: array[2..6] of Lookup;
  queue: array[0..QUEUE-1] of Lookup;
  queued: 0..QUEUE;
  output: Lookup;
  entry: array[Entry] of MissEntry;
  install_step: InstallStep;
  install_entry: Entry;
  install_way: Way;
  inv_step: 0..3;
  inv_key: Key;
  inv_version: Version;
  budget: 0..LOOKUPS;
  accepted: array[Key] of Version;

  -- Home as seen by the cache
  home_port: array[Key] of Port;
  home_version: array[Key] of Version;
  history: array[Key] of array[Version] of Port;
  fills: array[0..FILLS-1] of Fill;
  fill_count: 0..FILLS;
  inv_waiting: boolean;
  inv_next: Invalidation;

  -- Home shard
  bank_queue: array[Bank] of array[0..BANK_QUEUE-1] of boolean;
  bank_count: array[Bank] of 0..BANK_QUEUE;
  last_bank: Bank;
  h: array[1..6] of ShardOp;
  memory: array[Bank] of Word;
  buffer: array[Bank] of array[0..BUFFER-1] of Word;
  buffer_count: array[Bank] of 0..BUFFER;
  latest: array[Bank] of Word;
  requests_left: 0..SHARD_REQUESTS;

  -- Toggled only once everything has drained, so that a state from which
  -- no clock changes anything is a deadlock
  drained: boolean;

-- Cache helpers

function Names(w: Way): boolean;
begin
  return (exists s: 5..6 do stage[s].valid & stage[s].hit & stage[s].way = w endexists)
       | (exists i: 0..QUEUE-1 do i < queued & queue[i].hit & queue[i].way = w endexists)
       | (output.valid & output.hit & output.way = w);
end;

function References(e: Entry): boolean;
begin
  return (exists s: 5..6 do stage[s].valid & !stage[s].hit & stage[s].entry = e endexists)
       | (exists i: 0..QUEUE-1 do i < queued & !queue[i].hit & !queue[i].mark & queue[i].entry = e endexists);
end;

function Matches(e: Entry; k: Key): boolean;
begin
  return (entry[e].state = PENDING | entry[e].state = FILLED) & entry[e].key = k;
end;

function Usable(e: Entry): boolean;
begin
  return entry[e].state = FREE
       | ((entry[e].state = FILLED | entry[e].state = SPENT) & !References(e)
          & !(install_step != NO_INSTALL & install_entry = e));
end;

-- A copy older than home may leave only while its invalidation is on its way.
function RemovalPending(k: Key; v: Version): boolean;
begin
  return (inv_waiting & inv_next.key = k & inv_next.version > v)
       | (inv_step != 0 & inv_key = k & inv_version > v);
end;

procedure Mark(var l: Lookup);
begin
  l.mark := true;
  l.hit := false;
  undefine l.way;
  undefine l.port;
  undefine l.version;
  l.entry := ENTRIES;
end;

procedure Allocate(e: Entry; k: Key);
begin
  entry[e].state := PENDING;
  entry[e].key := k;
  undefine entry[e].port;
  undefine entry[e].version;
  assert fill_count < FILLS "fill queue overflow";
  fills[fill_count].tag := e;
  fills[fill_count].port := home_port[k];
  fills[fill_count].version := home_version[k];
  fill_count := fill_count + 1;
end;

procedure Leave(l: Lookup);
var p: Port; v: Version;
begin
  if l.hit then
    p := l.port;
    v := l.version;
  else
    p := entry[l.entry].port;
    v := entry[l.entry].version;
  end;
  assert v >= accepted[l.key] "ownership: result older than an accepted invalidation";
  assert history[l.key][v] = p "data: result port never held by home";
  assert v >= l.start | RemovalPending(l.key, v)
    "data: result older than the lookup with no invalidation on its way";
  output := l;
  output.port := p;
  output.version := v;
end;

-- Mark the waiters on entries of k and poison those entries.
procedure Poison(k: Key);
begin
  for s: 5..6 do
    if stage[s].valid & !stage[s].hit & !stage[s].mark & stage[s].entry != ENTRIES
       & stage[s].key = k then
      Mark(stage[s]);
    end;
  end;
  for i: 0..QUEUE-1 do
    if i < queued & !queue[i].hit & !queue[i].mark & queue[i].key = k then
      Mark(queue[i]);
    end;
  end;
  for x: Entry do
    if entry[x].state = PENDING & entry[x].key = k then
      entry[x].state := POISONED;
    elsif entry[x].state = FILLED & entry[x].key = k then
      entry[x].state := SPENT;
    end;
  end;
  if install_step != NO_INSTALL & entry[install_entry].state != FILLED then
    install_step := NO_INSTALL;
    undefine install_entry;
    undefine install_way;
  end;
end;

-- One clock of the cache

procedure CacheClock(lookup: 0..KEYS; ready: boolean; take_inv: boolean; take_fill: boolean;
                     change: 0..KEYS);
var
  next: array[2..6] of Lookup;
  cleared: array[Way] of boolean;
  f: Fill;
  e: NoEntry;
  slot_idle: boolean;
  w: Way;
  head_goes: boolean;
  in_flight: 0..QUEUE+4;
begin
  for x: Way do cleared[x] := false; end;

  -- Result port
  if output.valid & ready then
    undefine output;
    output.valid := false;
  end;

  -- Fill arrives
  if take_fill & fill_count > 0 then
    f := fills[0];
    for i: 0..FILLS-1 do
      if i < FILLS-1 then fills[i] := fills[i+1]; end;
    end;
    undefine fills[FILLS-1];
    fill_count := fill_count - 1;
    if entry[f.tag].state = PENDING then
      entry[f.tag].state := FILLED;
      entry[f.tag].port := f.port;
      entry[f.tag].version := f.version;
    elsif entry[f.tag].state = POISONED then
      entry[f.tag].state := SPENT;
    else
      error "fill for a miss-CAM entry that is not waiting for one";
    end;
  end;

  -- Invalidation finds its ways three cycles after acceptance
  if inv_step = 3 then
    for x: Way do
      if valid[x] & line[x].key = inv_key then
        cleared[x] := true;
        valid[x] := false;
        undefine line[x];
      end;
    end;
    for s: 2..6 do
      if stage[s].valid then
        if s <= 4 & stage[s].key = inv_key then
          Mark(stage[s]);
        elsif stage[s].hit & s >= 5 & cleared[stage[s].way] then
          Mark(stage[s]);
        end;
      end;
    end;
    for i: 0..QUEUE-1 do
      if i < queued & queue[i].hit & cleared[queue[i].way] then
        Mark(queue[i]);
      end;
    end;
    if PLAN_ENTRIES_AT_WAY_SEARCH then
      Poison(inv_key);
    end;
    inv_step := 0;
    undefine inv_key;
    undefine inv_version;
  elsif inv_step != 0 then
    inv_step := inv_step + 1;
  end;

  -- Accept an invalidation
  if take_inv & inv_waiting & inv_step = 0 then
    inv_step := 1;
    inv_key := inv_next.key;
    inv_version := inv_next.version;
    if inv_version > accepted[inv_key] then
      accepted[inv_key] := inv_version;
    end;
    inv_waiting := false;
    undefine inv_next;
    if !PLAN_ENTRIES_AT_WAY_SEARCH then
      Poison(inv_key);
    end;
  end;

  -- Home rewrites a key and sends its invalidation
  if change != KEYS & !inv_waiting & home_version[change] < VERSIONS then
    home_version[change] := home_version[change] + 1;
    home_port[change] := PORTS + 1 - home_port[change];
    history[change][home_version[change]] := home_port[change];
    inv_waiting := true;
    inv_next.key := change;
    inv_next.version := home_version[change];
  end;

  -- Queue head to the output register
  head_goes := false;
  if queued > 0 & !output.valid then
    if queue[0].hit then
      head_goes := PLAN_NO_HOLD | inv_step = 0;
    elsif !queue[0].mark then
      head_goes := entry[queue[0].entry].state = FILLED;
    end;
  end;
  if head_goes then
    Leave(queue[0]);
    for i: 0..QUEUE-1 do
      if i < QUEUE-1 then queue[i] := queue[i+1]; end;
    end;
    undefine queue[QUEUE-1];
    queue[QUEUE-1].valid := false;
    queued := queued - 1;
  end;

  -- Marked head requests again
  if queued > 0 & queue[0].mark & fill_count < FILLS then
    e := ENTRIES;
    for x: Entry do
      if e = ENTRIES & x != RESERVED & Usable(x) then e := x; end;
    end;
    if e = ENTRIES & !PLAN_NO_RESERVED_ENTRY & Usable(RESERVED) then
      e := RESERVED;
    end;
    if e != ENTRIES then
      Allocate(e, queue[0].key);
      queue[0].mark := false;
      queue[0].entry := e;
    end;
  end;

  -- Stage 5 compares with the miss CAM
  if stage[5].valid & !stage[5].hit & !stage[5].mark & stage[5].entry = ENTRIES & !stage[5].merge_next then
    for x: Entry do
      if stage[5].entry = ENTRIES & Matches(x, stage[5].key) then
        stage[5].entry := x;
      end;
    end;
    if stage[5].entry = ENTRIES & stage[6].valid & !stage[6].hit & !stage[6].mark
       & stage[6].key = stage[5].key then
      stage[5].merge_next := true;
    end;
  end;

  -- Stage 6 allocates and writes the queue
  if stage[6].valid then
    if !stage[6].hit & !stage[6].mark & stage[6].entry = ENTRIES then
      e := ENTRIES;
      for x: Entry do
        if e = ENTRIES & x != RESERVED & Usable(x) & fill_count < FILLS then e := x; end;
      end;
      if e = ENTRIES then
        Mark(stage[6]);
      else
        Allocate(e, stage[6].key);
        stage[6].entry := e;
        if stage[5].valid & stage[5].merge_next then
          stage[5].entry := e;
        end;
      end;
    end;
    assert queued < QUEUE "result queue overflow";
    queue[queued] := stage[6];
    queue[queued].merge_next := false;
    queued := queued + 1;
  end;

  -- Shift stages 2 to 6
  for s: 3..6 do
    next[s] := stage[s-1];
  end;
  -- A lookup whose merge partner failed to allocate allocates for itself
  next[6].merge_next := false;

  -- Stage 2 reads the valid bits and the SRAM
  if stage[2].valid then
    next[3].hit := false;
    for x: Way do
      if !next[3].hit & !next[3].mark & valid[x] & line[x].key = stage[2].key then
        next[3].hit := true;
        next[3].way := x;
        next[3].port := line[x].port;
        next[3].version := line[x].version;
      end;
    end;
  end;

  -- Accept a lookup when the queue has room for every beat in flight
  undefine next[2];
  next[2].valid := false;
  slot_idle := true;
  in_flight := queued;
  for s: 3..6 do
    if next[s].valid then in_flight := in_flight + 1; end;
  end;
  if lookup != KEYS & budget > 0 & in_flight < QUEUE then
    next[2].valid := true;
    next[2].key := lookup;
    next[2].start := home_version[lookup];
    next[2].mark := false;
    next[2].hit := false;
    next[2].entry := ENTRIES;
    next[2].merge_next := false;
    budget := budget - 1;
    slot_idle := false;
  end;
  if inv_step = 1 then
    slot_idle := false;
  end;

  for s: 2..6 do
    stage[s] := next[s];
  end;

  -- Install in idle lane slots
  if install_step = WRITE_COPIES & slot_idle then
    line[install_way].key := entry[install_entry].key;
    line[install_way].port := entry[install_entry].port;
    line[install_way].version := entry[install_entry].version;
    assert entry[install_entry].version >= accepted[entry[install_entry].key]
      "order: a fill older than an accepted invalidation installs";
    valid[install_way] := true;
    install_step := NO_INSTALL;
    undefine install_entry;
    undefine install_way;
  elsif install_step = READ_VICTIM & slot_idle then
    install_step := WRITE_COPIES;
  elsif install_step = NO_INSTALL then
    e := ENTRIES;
    for x: Entry do
      if e = ENTRIES & entry[x].state = FILLED
         & !(exists y: Way do valid[y] & line[y].key = entry[x].key & line[y].version = entry[x].version endexists) then
        e := x;
      end;
    end;
    w := victim;
    if !PLAN_VICTIM_ANY_WAY & Names(w) then
      w := (w + 1) % WAYS;
    end;
    if e != ENTRIES & (PLAN_VICTIM_ANY_WAY | !Names(w))
       & (PLAN_INSTALL_IGNORES_LOOKUPS | !(exists s: 2..4 do stage[s].valid endexists)) then
      valid[w] := false;
      undefine line[w];
      install_step := READ_VICTIM;
      install_entry := e;
      install_way := w;
      victim := (w + 1) % WAYS;
    end;
  end;
end;

-- One clock of the home shard

function WritersIn(b: Bank): 0..6;
var n: 0..6;
begin
  n := 0;
  for s: 1..6 do
    if h[s].valid & h[s].writes & h[s].bank = b then n := n + 1; end;
  end;
  return n;
end;

procedure ShardClock(arrival: 0..BANKS; writes: boolean);
var admitted: ShardOp; b: Bank; take: 0..BANKS; read: array[Bank] of boolean;
begin
  -- H6 writes into the bank's write buffer
  if h[6].valid & h[6].writes then
    b := h[6].bank;
    assert h[6].word = latest[b] "write buffer: a read missed an earlier write";
    assert buffer_count[b] < BUFFER "write buffer overflow: a write is lost";
    latest[b] := (latest[b] + 1) % 4;
    buffer[b][buffer_count[b]] := latest[b];
    buffer_count[b] := buffer_count[b] + 1;
    -- Forward to younger reads of the same bucket
    for s: 3..5 do
      if h[s].valid & h[s].bank = b then h[s].word := latest[b]; end;
    end;
  end;

  -- H3 captures the read, with the buffer forwarded
  if h[2].valid then
    b := h[2].bank;
    if buffer_count[b] > 0 then
      h[2].word := buffer[b][buffer_count[b] - 1];
    else
      h[2].word := memory[b];
    end;
    if h[6].valid & h[6].writes & h[6].bank = b then
      h[2].word := latest[b];
    end;
  end;

  -- Buffers drain when their bank is not read
  for x: Bank do
    read[x] := h[2].valid & h[2].bank = x;
    if !read[x] & buffer_count[x] > 0 then
      memory[x] := buffer[x][0];
      for i: 0..BUFFER-1 do
        if i < buffer_count[x] - 1 then buffer[x][i] := buffer[x][i+1]; end;
      end;
      undefine buffer[x][buffer_count[x] - 1];
      buffer_count[x] := buffer_count[x] - 1;
    end;
  end;

  -- Advance H1 to H6
  for s: 2..6 do
    h[8-s] := h[7-s];
  end;
  undefine h[1];
  h[1].valid := false;

  -- H1 alternates banks and reserves a buffer entry for a writer
  take := BANKS;
  for i: 0..BANKS-1 do
    b := (last_bank + 1 + i) % BANKS;
    if take = BANKS & bank_count[b] > 0 then
      if !bank_queue[b][0] | PLAN_NO_WRITE_RESERVATION
         | WritersIn(b) + buffer_count[b] < BUFFER then
        take := b;
      end;
    end;
  end;
  if take != BANKS then
    h[1].valid := true;
    h[1].bank := take;
    h[1].writes := bank_queue[take][0];
    undefine h[1].word;
    for i: 0..BANK_QUEUE-1 do
      if i < bank_count[take] - 1 then bank_queue[take][i] := bank_queue[take][i+1]; end;
    end;
    undefine bank_queue[take][bank_count[take] - 1];
    bank_count[take] := bank_count[take] - 1;
    last_bank := take;
  end;

  -- Requests arrive into the bank queues
  if arrival != BANKS & requests_left > 0 & bank_count[arrival] < BANK_QUEUE then
    bank_queue[arrival][bank_count[arrival]] := writes;
    bank_count[arrival] := bank_count[arrival] + 1;
    requests_left := requests_left - 1;
  end;
end;

-- Start state

startstate
  undefine line;
  undefine queue;
  undefine entry;
  undefine fills;
  undefine history;
  for x: Way do valid[x] := false; end;
  victim := 0;
  for s: 2..6 do
    undefine stage[s];
    stage[s].valid := false;
  end;
  for i: 0..QUEUE-1 do queue[i].valid := false; end;
  queued := 0;
  undefine output;
  output.valid := false;
  for x: Entry do entry[x].state := FREE; end;
  install_step := NO_INSTALL;
  undefine install_entry;
  undefine install_way;
  inv_step := 0;
  undefine inv_key;
  undefine inv_version;
  budget := LOOKUPS;
  for k: Key do
    accepted[k] := 0;
    home_port[k] := 1;
    home_version[k] := 0;
    history[k][0] := 1;
  end;
  fill_count := 0;
  inv_waiting := false;
  undefine inv_next;

  undefine bank_queue;
  undefine buffer;
  for b: Bank do
    bank_count[b] := 0;
    buffer_count[b] := 0;
    memory[b] := 0;
    latest[b] := 0;
  end;
  last_bank := 0;
  for s: 1..6 do
    undefine h[s];
    h[s].valid := false;
  end;
  requests_left := SHARD_REQUESTS;
  drained := false;
  if PART = 0 then
    requests_left := 0;
  else
    budget := 0;
  end;
end;

ruleset lookup: 0..KEYS; ready: boolean; take_inv: boolean; take_fill: boolean;
        change: 0..KEYS do
  rule "cache clock"
    PART = 0
  ==>
    CacheClock(lookup, ready, take_inv, take_fill, change);
  end;
end;

ruleset arrival: 0..BANKS; writes: boolean do
  rule "shard clock"
    PART = 1
  ==>
    ShardClock(arrival, writes);
  end;
end;

rule "cache drained"
  PART = 0 & budget = 0 & queued = 0 & !output.valid & fill_count = 0
  & !inv_waiting & inv_step = 0 & forall s: 2..6 do !stage[s].valid endforall
==>
  drained := !drained;
end;

rule "shard drained"
  PART = 1 & requests_left = 0
  & forall b: Bank do bank_count[b] = 0 & buffer_count[b] = 0 endforall
  & forall s: 1..6 do !h[s].valid endforall
==>
  drained := !drained;
end;
