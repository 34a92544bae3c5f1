-- ----------------------------------------------------------------------------
-- update_order.m
-- Table writes against lookups in flight, cycle by cycle
-- ----------------------------------------------------------------------------

-- ============================================================================
-- Sizes
-- ============================================================================

const
  SLOT_PERIOD : 4;     -- cycles from one key_slot to the next
  WRITE_GAP   : 0;     -- cycles the engine waits after a write is taken
  FOLD_EDGE   : 1;     -- phase whose closing edge is R2 for the slot
  CUCKOO_EDGE : 0;     -- phase whose closing edge is R5 for the slot (4 mod 4)

  SOURCES     : 2;     -- source addresses 1..2, 0 is the all-zero address
  GROUPS      : 2;     -- group addresses 1..2
  KEYS        : 4;     -- SOURCES * GROUPS
  IDS         : 3;     -- two fold slots and one fold stash entry
  STASH_ID    : 2;
  ROWS        : 2;     -- entries per cuckoo way
  PLACES      : 5;     -- two ways of two entries, then one stash entry
  STASH_PLACE : 4;
  PATH_MAX    : 4;     -- displaced entries in one insert
  QUEUE_MAX   : 6;     -- two fold writes, three moves, the key

-- ============================================================================
-- Types
-- ============================================================================

type
  phase_t      : 0..SLOT_PERIOD-1;
  address_t    : 0..SOURCES;
  table_t      : 0..1;
  id_t         : 0..IDS-1;
  id_or_miss_t : 0..IDS;
  way_t        : 0..1;
  place_t      : 0..PLACES-1;
  place_or_none_t : 0..PLACES;
  index_t      : 0..2*KEYS-1;          -- key number * 2 + version
  value_t      : 0..2;                 -- 0 miss, 1 + version
  count_t      : 0..SOURCES;
  queue_index_t : 0..QUEUE_MAX-1;
  stage_t      : 0..5;                 -- 0 at the pins, then R1..R5

  entry_t : record
    valid : boolean;
    sid   : id_t;
    gid   : id_t;
    index : index_t;
  end;

  write_kind_t : enum { WRITE_FOLD, WRITE_CUCKOO };

  write_t : record
    kind    : write_kind_t;
    table   : table_t;
    id      : id_t;
    address : address_t;               -- 0 deletes the fold entry
    place   : place_t;
    entry   : entry_t;
  end;

  fold_t   : array [table_t] of array [id_t] of address_t;
  cuckoo_t : array [place_t] of entry_t;

  probe_t : record
    stage   : stage_t;
    source  : address_t;
    group   : address_t;
    sid     : id_or_miss_t;
    gid     : id_or_miss_t;
    allowed : array [value_t] of boolean;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  phase          : phase_t;            -- key_slot is on the pins in phase 0

  -- lane
  lane_fold      : fold_t;
  lane_cuckoo    : cuckoo_t;
  pin_valid      : boolean;            -- write captured with the slot in R1
  pin_write      : write_t;
  held_valid     : boolean;            -- cuckoo holding registers, R2 to R5
  held_write     : write_t;

  -- engine
  shadow_fold    : fold_t;
  shadow_cuckoo  : cuckoo_t;
  source_count   : array [id_t] of count_t;
  group_count    : array [id_t] of count_t;
  queue          : array [queue_index_t] of write_t;
  queue_length   : 0..QUEUE_MAX;
  bus_enabled    : boolean;
  bus            : write_t;
  taken          : boolean;            -- key_slot registered with the bus enabled
  gap            : 0..WRITE_GAP;

  -- checks
  command_active : boolean;
  command_key    : 0..KEYS-1;
  command_old    : value_t;
  probe_active   : boolean;
  probe          : probe_t;

-- ============================================================================
-- Hashes and fold candidates
-- ============================================================================

function cuckoo_row(way : way_t; sid : id_t; gid : id_t) : 0..ROWS-1;
begin
  if way = 0 then
    return (sid + gid / 2) % ROWS;
  else
    return ((sid + 1) / 2) % ROWS;
  end;
end;

function cuckoo_place(way : way_t; sid : id_t; gid : id_t) : place_t;
begin
  return way * ROWS + cuckoo_row(way, sid, gid);
end;

-- Sources may use either fold slot, groups only slot 0, so that groups meet
-- in the stash.
function fold_candidate(table : table_t; id : id_t) : boolean;
begin
  if id = STASH_ID then
    return false;
  elsif table = 0 then
    return true;
  else
    return id = 0;
  end;
end;

function key_number(source : address_t; group : address_t) : 0..KEYS-1;
begin
  return (source - 1) * GROUPS + (group - 1);
end;

function index_source(index : index_t) : address_t;
begin
  return (index / 2) / GROUPS + 1;
end;

function index_group(index : index_t) : address_t;
begin
  return (index / 2) % GROUPS + 1;
end;

-- ============================================================================
-- Table searches
-- ============================================================================

-- An all-zero address marks an empty fold entry and never matches.
function fold_find(var fold : fold_t; table : table_t; address : address_t) : id_or_miss_t;
begin
  if address = 0 then
    return IDS;
  end;
  for id : id_t do
    if (fold_candidate(table, id) | id = STASH_ID) & fold[table][id] = address then
      return id;
    end;
  end;
  return IDS;
end;

function entry_matches(var e : entry_t; sid : id_t; gid : id_t) : boolean;
begin
  if !e.valid then
    return false;
  end;
  return e.sid = sid & e.gid = gid;
end;

function cuckoo_find(var cuckoo : cuckoo_t; sid : id_t; gid : id_t) : place_or_none_t;
begin
  for way : way_t do
    if entry_matches(cuckoo[cuckoo_place(way, sid, gid)], sid, gid) then
      return cuckoo_place(way, sid, gid);
    end;
  end;
  if entry_matches(cuckoo[STASH_PLACE], sid, gid) then
    return STASH_PLACE;
  end;
  return PLACES;
end;

function table_value(var fold : fold_t; var cuckoo : cuckoo_t;
                     source : address_t; group : address_t) : value_t;
var
  sid   : id_or_miss_t;
  gid   : id_or_miss_t;
  place : place_or_none_t;
begin
  sid := fold_find(fold, 0, source);
  gid := fold_find(fold, 1, group);
  if sid = IDS | gid = IDS then
    return 0;
  end;
  place := cuckoo_find(cuckoo, sid, gid);
  if place = PLACES then
    return 0;
  end;
  return 1 + cuckoo[place].index % 2;
end;

-- ============================================================================
-- Engine planning
-- ============================================================================

procedure push_write(var w : write_t);
begin
  assert queue_length < QUEUE_MAX "write queue overflow";
  queue[queue_length] := w;
  queue_length := queue_length + 1;
end;

procedure push_fold(table : table_t; id : id_t; address : address_t);
var
  w : write_t;
begin
  undefine w;
  w.kind := WRITE_FOLD;
  w.table := table;
  w.id := id;
  w.address := address;
  push_write(w);
  shadow_fold[table][id] := address;
end;

procedure push_cuckoo(place : place_t; var e : entry_t);
var
  w : write_t;
begin
  undefine w;
  w.kind := WRITE_CUCKOO;
  w.place := place;
  w.entry := e;
  push_write(w);
  shadow_cuckoo[place] := e;
end;

procedure push_cuckoo_clear(place : place_t);
var
  e : entry_t;
begin
  undefine e;
  e.valid := false;
  push_cuckoo(place, e);
end;

function fold_allocate(table : table_t) : id_or_miss_t;
begin
  for id : id_t do
    if fold_candidate(table, id) & shadow_fold[table][id] = 0 then
      return id;
    end;
  end;
  if shadow_fold[table][STASH_ID] = 0 then
    return STASH_ID;
  end;
  return IDS;
end;

procedure plan_insert(source : address_t; group : address_t; version : 0..1);
var
  sid      : id_or_miss_t;
  gid      : id_or_miss_t;
  new_sid  : boolean;
  new_gid  : boolean;
  place    : place_or_none_t;
  e        : entry_t;
  path     : array [0..PATH_MAX] of place_t;
  length   : 0..PATH_MAX;
  found    : boolean;
  ended    : boolean;
  depth    : 0..PATH_MAX;
  next     : place_t;
  way      : way_t;
begin
  sid := fold_find(shadow_fold, 0, source);
  gid := fold_find(shadow_fold, 1, group);

  -- update in place
  if sid != IDS & gid != IDS then
    place := cuckoo_find(shadow_cuckoo, sid, gid);
    if place != PLACES then
      e := shadow_cuckoo[place];
      e.index := key_number(source, group) * 2 + version;
      push_cuckoo(place, e);
      return;
    end;
  end;

  -- fold IDs, checked before any write
  new_sid := sid = IDS;
  new_gid := gid = IDS;
  if new_sid then
    sid := fold_allocate(0);
    if sid = IDS then
      return;
    end;
  end;
  if new_gid then
    gid := fold_allocate(1);
    if gid = IDS then
      return;
    end;
  end;

  -- cuckoo place: a free way, then a path, then the stash
  found := false;
  length := 0;
  undefine path;
  for w : way_t do
    if !found & !shadow_cuckoo[cuckoo_place(w, sid, gid)].valid then
      path[0] := cuckoo_place(w, sid, gid);
      found := true;
    end;
  end;
  for w : way_t do
    if !found then
      path[0] := cuckoo_place(w, sid, gid);
      depth := 0;
      ended := false;
      while !found & !ended do
        e := shadow_cuckoo[path[depth]];
        way := 1 - path[depth] / ROWS;
        next := cuckoo_place(way, e.sid, e.gid);
        for j := 0 to depth do
          if path[j] = next then
            ended := true;
          end;
        end;
        if !ended then
          path[depth + 1] := next;
          if !shadow_cuckoo[next].valid then
            found := true;
            length := depth + 1;
          elsif depth + 1 = PATH_MAX then
            ended := true;
          else
            depth := depth + 1;
          end;
        end;
      end;
      if !found then
        undefine path;
      end;
    end;
  end;
  if !found & !shadow_cuckoo[STASH_PLACE].valid then
    path[0] := STASH_PLACE;
    found := true;
  end;
  if !found then
    return;
  end;

  -- writes: fold entries, moves from the free end, then the key
  if new_sid then
    push_fold(0, sid, source);
  end;
  if new_gid then
    push_fold(1, gid, group);
  end;
  if length > 0 then
    for j := length to 1 by -1 do
      e := shadow_cuckoo[path[j - 1]];
      push_cuckoo(path[j], e);
    end;
  end;
  e.valid := true;
  e.sid := sid;
  e.gid := gid;
  e.index := key_number(source, group) * 2 + version;
  push_cuckoo(path[0], e);
  source_count[sid] := source_count[sid] + 1;
  group_count[gid] := group_count[gid] + 1;
end;

procedure plan_delete(source : address_t; group : address_t);
var
  sid   : id_or_miss_t;
  gid   : id_or_miss_t;
  place : place_or_none_t;
begin
  sid := fold_find(shadow_fold, 0, source);
  gid := fold_find(shadow_fold, 1, group);
  if sid = IDS | gid = IDS then
    return;
  end;
  place := cuckoo_find(shadow_cuckoo, sid, gid);
  if place = PLACES then
    return;
  end;

  push_cuckoo_clear(place);
  source_count[sid] := source_count[sid] - 1;
  group_count[gid] := group_count[gid] - 1;
  if source_count[sid] = 0 then
    push_fold(0, sid, 0);
  end;
  if group_count[gid] = 0 then
    push_fold(1, gid, 0);
  end;
end;

-- ============================================================================
-- Lane writes
-- ============================================================================

procedure lane_write_fold(var w : write_t);
begin
  if w.kind = WRITE_FOLD then
    lane_fold[w.table][w.id] := w.address;
  end;
end;

procedure lane_write_cuckoo(var w : write_t);
begin
  lane_cuckoo[w.place] := w.entry;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate "tables cleared"
  phase := 0;
  for t : table_t do
    for id : id_t do
      lane_fold[t][id] := 0;
      shadow_fold[t][id] := 0;
    end;
  end;
  for p : place_t do
    undefine lane_cuckoo[p];
    lane_cuckoo[p].valid := false;
    undefine shadow_cuckoo[p];
    shadow_cuckoo[p].valid := false;
  end;
  for id : id_t do
    source_count[id] := 0;
    group_count[id] := 0;
  end;
  pin_valid := false;
  undefine pin_write;
  held_valid := false;
  undefine held_write;
  undefine queue;
  queue_length := 0;
  bus_enabled := false;
  undefine bus;
  taken := false;
  gap := 0;
  command_active := false;
  undefine command_key;
  undefine command_old;
  probe_active := false;
  undefine probe;
end;

-- ============================================================================
-- Commands
-- ============================================================================

ruleset source : 1..SOURCES; group : 1..GROUPS; operation : 0..2 do
  rule "engine takes a command"
    queue_length = 0 & !bus_enabled
  ==>
  var
    old   : value_t;
    new   : value_t;
  begin
    old := table_value(shadow_fold, shadow_cuckoo, source, group);
    if operation = 2 then
      plan_delete(source, group);
    else
      plan_insert(source, group, operation);
    end;
    new := table_value(shadow_fold, shadow_cuckoo, source, group);

    if queue_length > 0 then
      command_active := true;
      command_key := key_number(source, group);
      command_old := old;
      if probe_active then
        if probe.source != 0 then
          if key_number(probe.source, probe.group) = command_key then
            probe.allowed[new] := true;
          end;
        end;
      end;
    end;
  end;
end;

-- ============================================================================
-- Lookups
-- ============================================================================

ruleset source : 0..SOURCES; group : 1..GROUPS do
  rule "key at the pins"
    !probe_active & phase != 0 & (queue_length > 0 | bus_enabled | pin_valid | held_valid)
  ==>
  begin
    probe_active := true;
    probe.stage := 0;
    probe.source := source;
    probe.group := group;
    undefine probe.sid;
    undefine probe.gid;
    for v : value_t do
      probe.allowed[v] := false;
    end;
    if source != 0 then
      probe.allowed[table_value(shadow_fold, shadow_cuckoo, source, group)] := true;
      if command_active then
        if command_key = key_number(source, group) then
          probe.allowed[command_old] := true;
        end;
      end;
    else
      probe.allowed[0] := true;
    end;
  end;
end;

-- ============================================================================
-- Clock edge
-- ============================================================================

rule "clk edge"
  true
==>
var
  place      : place_or_none_t;
  value      : value_t;
  e          : entry_t;
  slot_write : boolean;
begin
  slot_write := phase = 0 & bus_enabled;

  -- R5 edge of the slot: cuckoo write from the holding registers
  if phase = CUCKOO_EDGE & held_valid then
    lane_write_cuckoo(held_write);
    held_valid := false;
    undefine held_write;
  end;

  -- R2 edge of the slot: fold write from the pin registers
  if phase = FOLD_EDGE & pin_valid then
    lane_write_fold(pin_write);
    if pin_write.kind = WRITE_CUCKOO then
      held_valid := true;
      held_write := pin_write;
    end;
    pin_valid := false;
    undefine pin_write;
  end;

  -- lookup in flight
  if probe_active then
    switch probe.stage
    case 1:
      probe.sid := fold_find(lane_fold, 0, probe.source);
      probe.gid := fold_find(lane_fold, 1, probe.group);
    case 4:
      value := 0;
      if probe.sid != IDS & probe.gid != IDS then
        place := cuckoo_find(lane_cuckoo, probe.sid, probe.gid);
        if place != PLACES then
          e := lane_cuckoo[place];
          assert index_source(e.index) = probe.source & index_group(e.index) = probe.group
            "lookup returned another key's index";
          value := 1 + e.index % 2;
        end;
      end;
      assert probe.allowed[value] "lookup returned neither the old nor the new value";
    end;
    if probe.stage = 4 then
      probe_active := false;
      undefine probe;
    else
      probe.stage := probe.stage + 1;
    end;
  end;

  -- R1 edge of the slot: lane and engine register key_slot with the bus
  if phase = 0 then
    if bus_enabled then
      pin_valid := true;
      pin_write := bus;
      if queue_length = 1 then
        command_active := false;
        undefine command_key;
        undefine command_old;
      end;
    end;
  end;

  -- engine write bus
  if taken then
    bus_enabled := false;
    undefine bus;
    for i := 0 to QUEUE_MAX - 2 do
      queue[i] := queue[i + 1];
    end;
    undefine queue[QUEUE_MAX - 1];
    queue_length := queue_length - 1;
    gap := WRITE_GAP;
  elsif !bus_enabled & queue_length > 0 & gap = 0 then
    bus_enabled := true;
    bus := queue[0];
  elsif gap > 0 then
    gap := gap - 1;
  end;
  taken := slot_write;

  phase := (phase + 1) % SLOT_PERIOD;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "an ID names one address at a time"
  forall t : table_t do
    forall i : id_t do
      forall j : id_t do
        i = j | lane_fold[t][i] = 0 | lane_fold[t][i] != lane_fold[t][j]
      end
    end
  end;

invariant "every cuckoo entry names the addresses of its own key"
  forall p : place_t do
    !lane_cuckoo[p].valid |
    (lane_fold[0][lane_cuckoo[p].sid] = index_source(lane_cuckoo[p].index) &
     lane_fold[1][lane_cuckoo[p].gid] = index_group(lane_cuckoo[p].index))
  end;

invariant "lane equals shadow when no write is pending"
  queue_length > 0 | bus_enabled | pin_valid | held_valid |
  ((forall t : table_t do forall i : id_t do lane_fold[t][i] = shadow_fold[t][i] end end) &
   (forall p : place_t do
      lane_cuckoo[p].valid = shadow_cuckoo[p].valid &
      (!lane_cuckoo[p].valid |
       (lane_cuckoo[p].sid = shadow_cuckoo[p].sid & lane_cuckoo[p].gid = shadow_cuckoo[p].gid &
        lane_cuckoo[p].index = shadow_cuckoo[p].index))
    end));

liveness "the engine can always finish its command"
  queue_length = 0 & !bus_enabled & !pin_valid & !held_valid;
