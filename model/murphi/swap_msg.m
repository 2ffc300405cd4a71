const
  LBA_COUNT : 2;
  SLOT_COUNT : 2;
  TAG_COUNT : 2;
  MOVE_LIMIT : 3;
  HOST_WRITE_LIMIT : 1;
  RESET_LIMIT : 1;

  -- protocol rules, each true in the checked model
  HAZARD_CHECK : true;
  IN_ORDER_ISSUE : true;
  FREE_TAG_ON_READ : true;
  FREE_SLOT_ON_DROP : true;
  COMPARE_AT_MAP_CACHE : true;
  BACKEND_DROPS_ON_RESET : true;
  MAP_CACHE_DROPS_ON_RESET : true;
  FRESH_RANGE_AFTER_RESET : true;
  MOVE_ANSWERED_COPIES_ONLY : true;

  FIRST_HOST_ADDRESS : LBA_COUNT;
  FIRST_DESTINATION : LBA_COUNT + HOST_WRITE_LIMIT;
  ADDRESS_COUNT : LBA_COUNT + HOST_WRITE_LIMIT + MOVE_LIMIT;

type
  lba_t : 0..LBA_COUNT-1;
  slot_t : 0..SLOT_COUNT-1;
  tag_t : 0..TAG_COUNT-1;
  move_t : 0..MOVE_LIMIT-1;
  count_t : 0..MOVE_LIMIT;
  address_t : 0..ADDRESS_COUNT-1;
  version_t : 0..HOST_WRITE_LIMIT;

  unit_t : record
    written : boolean;
    lba : lba_t;
    version : version_t;
    moving : boolean;
    arriving : boolean;
    retired : boolean;
  end;

  swap_t : record
    lba : lba_t;
    src : address_t;
    dst : address_t;
    stamp : move_t;
  end;

  phase_t : enum { IDLE, PROGRAMMING, COMPLETED };

  flash_move_t : record
    phase : phase_t;
    tag : tag_t;
    src : address_t;
    dst : address_t;
  end;

  accepted_t : record
    tag : tag_t;
    stamp : move_t;
  end;

  slot_entry_t : record
    busy : boolean;
    swap : swap_t;
  end;

  request_t : record
    valid : boolean;
    swap : swap_t;
  end;

  response_t : record
    valid : boolean;
    applied : boolean;
    swap : swap_t;
  end;

var
  -- flash contents and forward map
  unit : array [address_t] of unit_t;
  map : array [lba_t] of address_t;
  latest : array [lba_t] of version_t;
  next_destination : FIRST_DESTINATION..ADDRESS_COUNT;

  -- flash back end, one entry for each move issued
  flash : array [move_t] of flash_move_t;

  -- engine
  tag_busy : array [tag_t] of boolean;
  staging : array [tag_t] of swap_t;
  accepted : array [move_t] of accepted_t;
  accepted_count : count_t;
  waiting : array [move_t] of swap_t;
  waiting_count : count_t;
  slot : array [slot_t] of slot_entry_t;

  -- map cache channels, one place for each slot
  request : array [slot_t] of request_t;
  response : array [slot_t] of response_t;

  -- scenario budget and order bookkeeping
  moves : count_t;
  host_writes : 0..HOST_WRITE_LIMIT;
  resets : 0..RESET_LIMIT;
  stamps : count_t;
  last_stamp : array [lba_t] of move_t;

function movable(address : address_t) : boolean;
begin
  return unit[address].written
    & !unit[address].moving
    & !unit[address].retired
    & (!MOVE_ANSWERED_COPIES_ONLY | !unit[address].arriving);
end;

function lba_busy(lba : lba_t) : boolean;
begin
  for s : slot_t do
    if slot[s].busy & slot[s].swap.lba = lba then
      return true;
    endif;
  end;
  return false;
end;

function issuable(lba : lba_t) : boolean;
begin
  return !(HAZARD_CHECK & lba_busy(lba))
    & exists s : slot_t do !slot[s].busy end;
end;

function swaps_at_map_cache(lba : lba_t) : 0..2 * SLOT_COUNT;
var count : 0..2 * SLOT_COUNT;
begin
  count := 0;
  for s : slot_t do
    if request[s].valid & request[s].swap.lba = lba then
      count := count + 1;
    endif;
    if response[s].valid & response[s].swap.lba = lba then
      count := count + 1;
    endif;
  end;
  return count;
end;

function settled() : boolean;
begin
  return accepted_count = 0
    & waiting_count = 0
    & (forall m : move_t do flash[m].phase = IDLE end)
    & (forall t : tag_t do !tag_busy[t] end)
    & (forall s : slot_t do !slot[s].busy & !request[s].valid & !response[s].valid end);
end;

procedure clear_engine();
begin
  for t : tag_t do
    tag_busy[t] := false;
    undefine staging[t];
  end;
  undefine accepted;
  accepted_count := 0;
  undefine waiting;
  waiting_count := 0;
  for s : slot_t do
    slot[s].busy := false;
    undefine slot[s].swap;
  end;
end;

startstate "settled map"
begin
  for a : address_t do
    undefine unit[a];
    unit[a].written := false;
    unit[a].moving := false;
    unit[a].arriving := false;
    unit[a].retired := false;
  end;
  for l : lba_t do
    unit[l].written := true;
    unit[l].lba := l;
    unit[l].version := 0;
    map[l] := l;
    latest[l] := 0;
  end;
  next_destination := FIRST_DESTINATION;

  for m : move_t do
    undefine flash[m];
    flash[m].phase := IDLE;
  end;

  clear_engine();
  for s : slot_t do
    undefine request[s];
    request[s].valid := false;
    undefine response[s];
    response[s].valid := false;
  end;

  moves := 0;
  host_writes := 0;
  resets := 0;
  stamps := 0;
  undefine last_stamp;
end;

-- host

ruleset l : lba_t do
  rule "host write"
    host_writes < HOST_WRITE_LIMIT
  ==>
  var address : address_t;
  begin
    address := FIRST_HOST_ADDRESS + host_writes;
    latest[l] := latest[l] + 1;
    unit[address].written := true;
    unit[address].lba := l;
    unit[address].version := latest[l];
    map[l] := address;
    host_writes := host_writes + 1;
  end;
end;

-- move issue

ruleset source : address_t do
  rule "move issued"
    moves < MOVE_LIMIT
    & next_destination < ADDRESS_COUNT
    & movable(source)
    & exists t : tag_t do !tag_busy[t] end
  ==>
  var tag : tag_t;
      destination : address_t;
  begin
    tag := 0;
    while tag_busy[tag] do
      tag := tag + 1;
    end;
    destination := next_destination;
    next_destination := next_destination + 1;

    tag_busy[tag] := true;
    staging[tag].lba := unit[source].lba;
    staging[tag].src := source;
    staging[tag].dst := destination;

    flash[moves].phase := PROGRAMMING;
    flash[moves].tag := tag;
    flash[moves].src := source;
    flash[moves].dst := destination;

    unit[source].moving := true;
    unit[destination].arriving := true;
    moves := moves + 1;
  end;
end;

-- flash back end

ruleset m : move_t do
  rule "destination programmed"
    flash[m].phase = PROGRAMMING
  ==>
  var source : address_t;
      destination : address_t;
  begin
    source := flash[m].src;
    destination := flash[m].dst;
    unit[destination].written := true;
    unit[destination].lba := unit[source].lba;
    unit[destination].version := unit[source].version;
    unit[destination].retired := false;
    flash[m].phase := COMPLETED;
  end;

  rule "completion accepted"
    flash[m].phase = COMPLETED
  ==>
  var tag : tag_t;
  begin
    tag := flash[m].tag;
    assert tag_busy[tag] "completion for a tag not in flight";

    accepted[accepted_count].tag := tag;
    accepted[accepted_count].stamp := stamps;
    accepted_count := accepted_count + 1;
    stamps := stamps + 1;
    if !FREE_TAG_ON_READ then
      tag_busy[tag] := false;
    endif;

    undefine flash[m];
    flash[m].phase := IDLE;
  end;
end;

-- engine

rule "staging read"
  accepted_count > 0
==>
var tag : tag_t;
    swap : swap_t;
begin
  tag := accepted[0].tag;
  swap := staging[tag];
  swap.stamp := accepted[0].stamp;
  if FREE_TAG_ON_READ then
    tag_busy[tag] := false;
    undefine staging[tag];
  endif;

  for i : move_t do
    if i + 1 < accepted_count then
      accepted[i] := accepted[i + 1];
    endif;
  end;
  accepted_count := accepted_count - 1;
  undefine accepted[accepted_count];

  waiting[waiting_count] := swap;
  waiting_count := waiting_count + 1;
end;

ruleset position : move_t do
  rule "swap requested"
    position < waiting_count
    & (position = 0 | !IN_ORDER_ISSUE)
    & issuable(waiting[position].lba)
  ==>
  var s : slot_t;
  begin
    s := 0;
    while slot[s].busy do
      s := s + 1;
    end;
    assert !request[s].valid & !response[s].valid
      "request on a slot that the map cache still holds";

    slot[s].busy := true;
    slot[s].swap := waiting[position];
    request[s].valid := true;
    request[s].swap := waiting[position];

    for i : move_t do
      if i >= position & i + 1 < waiting_count then
        waiting[i] := waiting[i + 1];
      endif;
    end;
    waiting_count := waiting_count - 1;
    undefine waiting[waiting_count];
  end;
end;

ruleset s : slot_t do
  rule "response taken"
    response[s].valid
  ==>
  var swap : swap_t;
  begin
    assert slot[s].busy "response for a slot not in flight";
    swap := slot[s].swap;
    unit[swap.src].moving := false;
    unit[swap.src].retired := true;
    unit[swap.dst].arriving := false;
    if response[s].applied | FREE_SLOT_ON_DROP then
      slot[s].busy := false;
      undefine slot[s].swap;
    endif;

    undefine response[s];
    response[s].valid := false;
  end;
end;

-- map cache

ruleset s : slot_t do
  rule "swap taken by the map cache"
    request[s].valid
  ==>
  var swap : swap_t;
      applied : boolean;
  begin
    swap := request[s].swap;
    if !isundefined(last_stamp[swap.lba]) then
      assert swap.stamp > last_stamp[swap.lba]
        "swaps for one LBA out of completion order";
    endif;
    last_stamp[swap.lba] := swap.stamp;

    applied := map[swap.lba] = swap.src | !COMPARE_AT_MAP_CACHE;
    if applied then
      map[swap.lba] := swap.dst;
    endif;

    undefine request[s];
    request[s].valid := false;
    response[s].valid := true;
    response[s].applied := applied;
    response[s].swap := swap;
  end;
end;

-- clk domain reset, shared with the back end and the map cache

rule "reset"
  resets < RESET_LIMIT & !settled()
==>
begin
  clear_engine();

  if BACKEND_DROPS_ON_RESET then
    for m : move_t do
      undefine flash[m];
      flash[m].phase := IDLE;
    end;
  endif;

  if MAP_CACHE_DROPS_ON_RESET then
    for s : slot_t do
      undefine request[s];
      request[s].valid := false;
      undefine response[s];
      response[s].valid := false;
    end;
  endif;

  for a : address_t do
    unit[a].moving := false;
    unit[a].arriving := false;
  end;
  if !FRESH_RANGE_AFTER_RESET then
    next_destination := FIRST_DESTINATION;
  endif;
  resets := resets + 1;
end;

-- properties

invariant "map points to programmed data of its LBA"
  forall l : lba_t do
    unit[map[l]].written & unit[map[l]].lba = l
  end;

invariant "map holds the latest write"
  forall l : lba_t do
    unit[map[l]].version = latest[l]
  end;

invariant "map never points to a retired source"
  forall l : lba_t do
    !unit[map[l]].retired
  end;

invariant "at most one swap for an LBA at the map cache"
  forall l : lba_t do
    swaps_at_map_cache(l) <= 1
  end;

invariant "engine, back end or map cache can move unless settled"
  settled()
  | accepted_count > 0
  | (exists m : move_t do flash[m].phase != IDLE end)
  | (exists s : slot_t do request[s].valid | response[s].valid end)
  | (exists i : move_t do
      i < waiting_count & (i = 0 | !IN_ORDER_ISSUE) & issuable(waiting[i].lba)
    end);
