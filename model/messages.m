-- Cache and home message protocol

const
  CACHES: 2;
  KEYS: 2;
  PORTS: 2;
  ENTRIES: 2;
  DEPTH: 2;
  CHANNEL: 1;
  VERSIONS: 2;
  LOOKUPS: 4;

  -- Rules as the plan first gave them, each false in the checked design
  PLAN_FILLED_KEEPS_ANSWERING: false;
  PLAN_POISONED_FILL_DISCARDED: false;
  PLAN_MOVED_FROM_RESULT_ONLY: false;
  STRICT_NOT_FOUND: false;
  PLAN_NO_RESERVED_ENTRY: false;

  -- Entry 0 is the one kept for the head of the result queue
  RESERVED: 0;

type
  Cache: scalarset(CACHES);
  Key: scalarset(KEYS);
  Port: 1..PORTS;
  Value: 0..PORTS;
  Entry: 0..ENTRIES-1;
  Slot: 0..DEPTH-1;
  Fullness: 0..CHANNEL;
  Version: 0..VERSIONS;

  RequestKind: enum { LOOKUP, SOURCE, MOVE };

  Request: record
    kind: RequestKind;
    key: Key;
    port: Port;
    tag: Entry;
  end;

  Fill: record
    tag: Entry;
    found: boolean;
    port: Port;
    moved: boolean;
    version: Version;
  end;

  Invalidation: record
    key: Key;
    version: Version;
  end;

  RequestQueue: record
    count: Fullness;
    item: array[0..CHANNEL-1] of Request;
  end;

  FillQueue: record
    count: Fullness;
    item: array[0..CHANNEL-1] of Fill;
  end;

  InvalidationQueue: record
    count: Fullness;
    item: array[0..CHANNEL-1] of Invalidation;
  end;

  EntryState: enum { FREE, PENDING, FILLED, POISONED };

  MissEntry: record
    state: EntryState;
    key: Key;
    source: boolean;
    ingress: Port;
    found: boolean;
    port: Port;
    moved: boolean;
    version: Version;
  end;

  LaneState: enum { ANSWERED, WAITING, REFETCH };

  -- version, start and caused_move are observation only
  Lane: record
    state: LaneState;
    key: Key;
    source: boolean;
    ingress: Port;
    plain: boolean;
    move_seen: boolean;
    origin: 0..ENTRIES;
    from_line: boolean;
    entry: Entry;
    found: boolean;
    port: Port;
    moved: boolean;
    version: Version;
    start: Version;
    caused_move: boolean;
  end;

  Line: record
    valid: boolean;
    key: Key;
    port: Port;
    version: Version;
  end;

  CacheState: record
    line: Line;
    entry: array[Entry] of MissEntry;
    count: 0..DEPTH;
    lane: array[Slot] of Lane;
    accepted: array[Key] of Version;
  end;

  HomeEntry: record
    valid: boolean;
    port: Port;
    sharer: array[Cache] of boolean;
    version: Version;
    history: array[Version] of Value;
  end;

var
  home: array[Key] of HomeEntry;
  cache: array[Cache] of CacheState;
  budget: 0..LOOKUPS;
  request: array[Cache] of RequestQueue;
  fill: array[Cache] of FillQueue;
  inval: array[Cache] of InvalidationQueue;

-- Queue helpers

procedure SendRequest(c: Cache; kind: RequestKind; k: Key; p: Port; t: Entry; has_port: boolean; has_tag: boolean);
var n: Fullness;
begin
  n := request[c].count;
  assert n < CHANNEL "request queue overflow";
  undefine request[c].item[n];
  request[c].item[n].kind := kind;
  request[c].item[n].key := k;
  if has_port then request[c].item[n].port := p; end;
  if has_tag then request[c].item[n].tag := t; end;
  request[c].count := n + 1;
end;

procedure PopRequest(c: Cache);
begin
  for i: 0..CHANNEL-1 do
    if i < CHANNEL-1 then
      request[c].item[i] := request[c].item[i+1];
    end;
  end;
  undefine request[c].item[CHANNEL-1];
  request[c].count := request[c].count - 1;
end;

procedure SendFill(c: Cache; t: Entry; found: boolean; p: Value; moved: boolean; v: Version);
var n: Fullness;
begin
  n := fill[c].count;
  assert n < CHANNEL "fill queue overflow";
  undefine fill[c].item[n];
  fill[c].item[n].tag := t;
  fill[c].item[n].found := found;
  if found then fill[c].item[n].port := p; end;
  fill[c].item[n].moved := moved;
  fill[c].item[n].version := v;
  fill[c].count := n + 1;
end;

procedure PopFill(c: Cache);
begin
  for i: 0..CHANNEL-1 do
    if i < CHANNEL-1 then
      fill[c].item[i] := fill[c].item[i+1];
    end;
  end;
  undefine fill[c].item[CHANNEL-1];
  fill[c].count := fill[c].count - 1;
end;

procedure SendInvalidation(c: Cache; k: Key; v: Version);
var n: Fullness;
begin
  n := inval[c].count;
  assert n < CHANNEL "invalidation queue overflow";
  inval[c].item[n].key := k;
  inval[c].item[n].version := v;
  inval[c].count := n + 1;
end;

procedure PopInvalidation(c: Cache);
begin
  for i: 0..CHANNEL-1 do
    if i < CHANNEL-1 then
      inval[c].item[i] := inval[c].item[i+1];
    end;
  end;
  undefine inval[c].item[CHANNEL-1];
  inval[c].count := inval[c].count - 1;
end;

procedure FreeEntry(c: Cache; e: Entry);
begin
  undefine cache[c].entry[e];
  cache[c].entry[e].state := FREE;
end;

-- Observation helpers

-- A copy older than home may be used only while something still on its
-- way to the cache will remove it.
function RemovalPending(c: Cache; k: Key; v: Version): boolean;
begin
  return exists i: 0..CHANNEL-1 do
    i < inval[c].count & inval[c].item[i].key = k & inval[c].item[i].version > v
  endexists;
end;

function Waiters(c: Cache; e: Entry): boolean;
begin
  return exists i: Slot do
    i < cache[c].count & cache[c].lane[i].state = WAITING & cache[c].lane[i].entry = e
  endexists;
end;

function LineNamed(c: Cache): boolean;
begin
  return exists i: Slot do
    i < cache[c].count & cache[c].lane[i].state = ANSWERED & cache[c].lane[i].from_line
  endexists;
end;

-- Invalidation in a cache

-- Clear the line, mark lanes of k for refetch and poison entries of k.
procedure Invalidate(c: Cache; k: Key; v: Version);
var e: Entry;
begin
  if v > cache[c].accepted[k] then
    cache[c].accepted[k] := v;
  end;

  if cache[c].line.valid & cache[c].line.key = k then
    undefine cache[c].line;
    cache[c].line.valid := false;
  end;

  for i: Slot do
    if i < cache[c].count & cache[c].lane[i].key = k then
      if cache[c].lane[i].state != REFETCH then
        if cache[c].lane[i].source then
          cache[c].lane[i].plain := true;
        end;
        if cache[c].lane[i].state = WAITING then
          e := cache[c].lane[i].entry;
          if cache[c].entry[e].state = FILLED & cache[c].entry[e].moved
             & !PLAN_POISONED_FILL_DISCARDED then
            cache[c].lane[i].move_seen := true;
          elsif cache[c].entry[e].state = PENDING & cache[c].entry[e].source
                & cache[c].lane[i].origin = ENTRIES then
            cache[c].lane[i].origin := e;
          end;
        end;
        cache[c].lane[i].state := REFETCH;
        undefine cache[c].lane[i].entry;
        undefine cache[c].lane[i].found;
        undefine cache[c].lane[i].port;
        undefine cache[c].lane[i].moved;
        undefine cache[c].lane[i].version;
        undefine cache[c].lane[i].from_line;
      end;
    end;
  end;

  for f: Entry do
    e := f;
    if cache[c].entry[e].state != FREE & cache[c].entry[e].key = k then
      if cache[c].entry[e].state = PENDING then
        cache[c].entry[e].state := POISONED;
      elsif cache[c].entry[e].state = FILLED & !PLAN_FILLED_KEEPS_ANSWERING then
        FreeEntry(c, e);
      end;
    end;
  end;
end;

-- Lookup in a cache

function FreeEntryFor(c: Cache; head: boolean): 0..ENTRIES;
begin
  for e: Entry do
    if cache[c].entry[e].state = FREE & ((head & !PLAN_NO_RESERVED_ENTRY) | e != RESERVED) then
      return e;
    end;
  end;
  return ENTRIES;
end;

-- A lookup of k merges into a pending entry, and a source lookup only into
-- a pending source lookup from the same ingress port.
function MergeEntry(c: Cache; k: Key; source: boolean; ingress: Port): 0..ENTRIES;
begin
  for e: Entry do
    if cache[c].entry[e].state = PENDING & cache[c].entry[e].key = k then
      if !source | (cache[c].entry[e].source & cache[c].entry[e].ingress = ingress) then
        return e;
      end;
    end;
  end;
  return ENTRIES;
end;

function FilledEntry(c: Cache; k: Key): 0..ENTRIES;
begin
  for e: Entry do
    if cache[c].entry[e].state = FILLED & cache[c].entry[e].key = k & cache[c].entry[e].found then
      return e;
    end;
  end;
  return ENTRIES;
end;

function CanPlace(c: Cache; i: Slot): boolean;
var source: boolean;
begin
  source := cache[c].lane[i].source & !cache[c].lane[i].plain;
  if source then
    if MergeEntry(c, cache[c].lane[i].key, true, cache[c].lane[i].ingress) != ENTRIES then
      return true;
    end;
  elsif MergeEntry(c, cache[c].lane[i].key, false, 1) != ENTRIES then
    return true;
  end;
  return request[c].count < CHANNEL & FreeEntryFor(c, i = 0) != ENTRIES;
end;

-- Try to give lane i an entry: merge, or allocate and send a request.
procedure Place(c: Cache; i: Slot);
var k: Key; e: 0..ENTRIES; source: boolean;
begin
  k := cache[c].lane[i].key;
  source := cache[c].lane[i].source & !cache[c].lane[i].plain;
  if source then
    e := MergeEntry(c, k, true, cache[c].lane[i].ingress);
  else
    e := MergeEntry(c, k, false, 1);
  end;
  if e = ENTRIES then
    if request[c].count = CHANNEL then
      return;
    end;
    e := FreeEntryFor(c, i = 0);
    if e = ENTRIES then
      return;
    end;
    undefine cache[c].entry[e];
    cache[c].entry[e].state := PENDING;
    cache[c].entry[e].key := k;
    cache[c].entry[e].source := source;
    if source then
      cache[c].entry[e].ingress := cache[c].lane[i].ingress;
      SendRequest(c, SOURCE, k, cache[c].lane[i].ingress, e, true, true);
    else
      SendRequest(c, LOOKUP, k, 1, e, false, true);
    end;
  end;
  cache[c].lane[i].state := WAITING;
  cache[c].lane[i].entry := e;
end;

procedure Answer(c: Cache; i: Slot; found: boolean; p: Port; v: Version; from_line: boolean);
begin
  cache[c].lane[i].state := ANSWERED;
  cache[c].lane[i].found := found;
  cache[c].lane[i].port := p;
  cache[c].lane[i].version := v;
  cache[c].lane[i].from_line := from_line;
  cache[c].lane[i].moved := cache[c].lane[i].source & p != cache[c].lane[i].ingress;
  if cache[c].lane[i].moved then
    SendRequest(c, MOVE, cache[c].lane[i].key, cache[c].lane[i].ingress, 0, true, false);
    cache[c].lane[i].move_seen := true;
  end;
end;

procedure Accept(c: Cache; k: Key; source: boolean; ingress: Port);
var i: Slot; e: 0..ENTRIES;
begin
  i := cache[c].count;
  cache[c].count := i + 1;
  budget := budget - 1;
  undefine cache[c].lane[i];
  cache[c].lane[i].key := k;
  cache[c].lane[i].source := source;
  if source then cache[c].lane[i].ingress := ingress; end;
  cache[c].lane[i].plain := false;
  cache[c].lane[i].move_seen := false;
  cache[c].lane[i].origin := ENTRIES;
  cache[c].lane[i].caused_move := false;
  cache[c].lane[i].start := home[k].version;

  e := FilledEntry(c, k);
  if cache[c].line.valid & cache[c].line.key = k then
    Answer(c, i, true, cache[c].line.port, cache[c].line.version, true);
  elsif e != ENTRIES then
    Answer(c, i, true, cache[c].entry[e].port, cache[c].entry[e].version, false);
  else
    cache[c].lane[i].state := REFETCH;
    Place(c, i);
  end;
end;

-- Result checks

procedure Deliver(c: Cache);
var k: Key; found: boolean; p: Value; v: Version; moved: boolean; e: Entry;
begin
  k := cache[c].lane[0].key;
  if cache[c].lane[0].state = ANSWERED then
    found := cache[c].lane[0].found;
    if found then p := cache[c].lane[0].port; else p := 0; end;
    v := cache[c].lane[0].version;
    moved := cache[c].lane[0].moved | cache[c].lane[0].move_seen;
  else
    e := cache[c].lane[0].entry;
    found := cache[c].entry[e].found;
    if found then p := cache[c].entry[e].port; else p := 0; end;
    v := cache[c].entry[e].version;
    moved := cache[c].entry[e].moved
           | (cache[c].lane[0].source & found & p != cache[c].lane[0].ingress);
    if !PLAN_MOVED_FROM_RESULT_ONLY then
      moved := moved | cache[c].lane[0].move_seen;
    end;
  end;

  assert v >= cache[c].accepted[k] "ownership: result older than an accepted invalidation";
  assert home[k].history[v] = p "data: result port never held by home";
  assert v >= cache[c].lane[0].start | RemovalPending(c, k, v)
         | (!STRICT_NOT_FOUND & !found)
         "data: result older than the lookup with no invalidation on its way";
  if cache[c].lane[0].source then
    assert moved | !(cache[c].lane[0].move_seen | cache[c].lane[0].caused_move)
           "order: moved lost after the lane caused a move";
  end;

  for i: 0..DEPTH-2 do
    cache[c].lane[i] := cache[c].lane[i+1];
  end;
  undefine cache[c].lane[DEPTH-1];
  cache[c].count := cache[c].count - 1;
end;

-- Home

function InvalidationRoom(k: Key): boolean;
begin
  return forall d: Cache do
    !home[k].sharer[d] | inval[d].count < CHANNEL
  endforall;
end;

-- Rewrite k and send invalidations to all its sharers.
procedure Change(k: Key; valid: boolean; p: Port);
begin
  home[k].version := home[k].version + 1;
  home[k].valid := valid;
  if valid then
    home[k].port := p;
    home[k].history[home[k].version] := p;
  else
    undefine home[k].port;
    home[k].history[home[k].version] := 0;
  end;
  for d: Cache do
    if home[k].sharer[d] then
      SendInvalidation(d, k, home[k].version);
    end;
    home[k].sharer[d] := false;
  end;
end;

procedure MarkCausedMove(c: Cache; t: Entry);
begin
  for i: Slot do
    if i < cache[c].count & cache[c].lane[i].state = WAITING & cache[c].lane[i].entry = t then
      cache[c].lane[i].caused_move := true;
    end;
  end;
end;

-- Start state

startstate
  budget := LOOKUPS;
  for k: Key do
    undefine home[k];
    home[k].valid := false;
    home[k].version := 0;
    home[k].history[0] := 0;
    for c: Cache do
      home[k].sharer[c] := false;
    end;
  end;
  for c: Cache do
    undefine cache[c];
    cache[c].line.valid := false;
    cache[c].count := 0;
    for e: Entry do
      cache[c].entry[e].state := FREE;
    end;
    for k: Key do
      cache[c].accepted[k] := 0;
    end;
    undefine request[c];
    request[c].count := 0;
    undefine fill[c];
    fill[c].count := 0;
    undefine inval[c];
    inval[c].count := 0;
  end;
end;

-- Pipe side

ruleset c: Cache; k: Key do
  rule "destination lookup"
    cache[c].count < DEPTH & budget > 0 & request[c].count < CHANNEL
  ==>
    Accept(c, k, false, 1);
  end;
end;

ruleset c: Cache; k: Key; p: Port do
  rule "source lookup"
    cache[c].count < DEPTH & budget > 0 & request[c].count < CHANNEL
  ==>
    Accept(c, k, true, p);
  end;
end;

ruleset c: Cache do
  rule "head requests again"
    cache[c].count > 0 & cache[c].lane[0].state = REFETCH & CanPlace(c, 0)
  ==>
    Place(c, 0);
  end;

  rule "result leaves"
    cache[c].count > 0
    & (cache[c].lane[0].state = ANSWERED
       | (cache[c].lane[0].state = WAITING
          & cache[c].entry[cache[c].lane[0].entry].state = FILLED))
  ==>
    Deliver(c);
  end;
end;

-- Cache side

ruleset c: Cache; e: Entry do
  rule "entry installs"
    cache[c].entry[e].state = FILLED & cache[c].entry[e].found & !LineNamed(c)
    & !(cache[c].line.valid & cache[c].line.key = cache[c].entry[e].key
        & cache[c].line.version = cache[c].entry[e].version)
  ==>
    assert cache[c].entry[e].version >= cache[c].accepted[cache[c].entry[e].key]
      "order: a fill older than an accepted invalidation installs";
    cache[c].line.valid := true;
    cache[c].line.key := cache[c].entry[e].key;
    cache[c].line.port := cache[c].entry[e].port;
    cache[c].line.version := cache[c].entry[e].version;
  end;

  rule "entry given up"
    cache[c].entry[e].state = FILLED & !Waiters(c, e)
  ==>
    FreeEntry(c, e);
  end;
end;

ruleset c: Cache do
  rule "fill arrives"
    fill[c].count > 0
  ==>
    var f: Fill; e: Entry;
  begin
    f := fill[c].item[0];
    PopFill(c);
    e := f.tag;
    if cache[c].entry[e].state = POISONED then
      for i: Slot do
        if i < cache[c].count & cache[c].lane[i].origin = e then
          if f.moved & !PLAN_POISONED_FILL_DISCARDED then
            cache[c].lane[i].move_seen := true;
          end;
          cache[c].lane[i].origin := ENTRIES;
        end;
      end;
      FreeEntry(c, e);
    elsif cache[c].entry[e].state = PENDING then
      cache[c].entry[e].state := FILLED;
      cache[c].entry[e].found := f.found;
      if f.found then cache[c].entry[e].port := f.port; end;
      cache[c].entry[e].moved := f.moved;
      cache[c].entry[e].version := f.version;
    else
      error "fill for a miss-CAM entry that is not waiting for one";
    end;
  end;

  rule "invalidation accepted"
    inval[c].count > 0
  ==>
    var i: Invalidation;
  begin
    i := inval[c].item[0];
    PopInvalidation(c);
    Invalidate(c, i.key, i.version);
  end;
end;

-- Home side

ruleset c: Cache; full: boolean do
  rule "home takes a request"
    request[c].count > 0
    & (request[c].item[0].kind = MOVE
       | fill[c].count < CHANNEL)
    & (request[c].item[0].kind = LOOKUP | InvalidationRoom(request[c].item[0].key))
  ==>
    var r: Request; k: Key; can_write: boolean; v: Version;
  begin
    r := request[c].item[0];
    PopRequest(c);
    k := r.key;
    can_write := !full & home[k].version < VERSIONS;
    v := home[k].version;

    switch r.kind
    case LOOKUP:
      if home[k].valid then
        home[k].sharer[c] := true;
        SendFill(c, r.tag, true, home[k].port, false, v);
      else
        SendFill(c, r.tag, false, 0, false, v);
      end;

    case SOURCE:
      if !home[k].valid then
        if can_write then
          Change(k, true, r.port);
        end;
        SendFill(c, r.tag, false, 0, false, v);
      elsif home[k].port = r.port then
        home[k].sharer[c] := true;
        SendFill(c, r.tag, true, r.port, false, v);
      elsif can_write then
        Change(k, true, r.port);
        home[k].sharer[c] := true;
        MarkCausedMove(c, r.tag);
        SendFill(c, r.tag, true, r.port, true, home[k].version);
      else
        home[k].sharer[c] := true;
        SendFill(c, r.tag, true, home[k].port, true, v);
      end;

    case MOVE:
      if home[k].valid & home[k].port != r.port & can_write then
        Change(k, true, r.port);
      end;
    end;
  end;
end;

ruleset k: Key do
  rule "host deletes or ages out"
    home[k].valid & home[k].version < VERSIONS & InvalidationRoom(k)
  ==>
    Change(k, false, 1);
  end;
end;

-- Properties

invariant "copies are tracked"
  forall c: Cache do
    (!cache[c].line.valid
     | cache[c].line.version = home[cache[c].line.key].version
     | RemovalPending(c, cache[c].line.key, cache[c].line.version))
    & forall e: Entry do
        !(cache[c].entry[e].state = FILLED & cache[c].entry[e].found)
        | cache[c].entry[e].version = home[cache[c].entry[e].key].version
        | RemovalPending(c, cache[c].entry[e].key, cache[c].entry[e].version)
      endforall
  endforall;

-- Deadlock shows as a state with no rule enabled before every lookup is answered.
rule "every lookup answered"
  budget = 0 & forall c: Cache do cache[c].count = 0 endforall
==>
end;
