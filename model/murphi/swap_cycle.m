const
  LBA_COUNT : 3;
  SLOT_COUNT : 2;
  COMPLETION_LIMIT : 3;
  HOST_WRITE_LIMIT : 1;
  BOGUS_LIMIT : 1;
  QUEUE_DEPTH : 2;
  FRONT_STAGES : 4;
  ANSWER_BOUND : 12;
  ISSUE_BOUND : 6;

  -- design rules, each true in the checked model
  HAZARD_CHECK : true;
  FREE_AT_RESPONSE_EDGE : true;
  FREE_SLOT_ON_DROP : true;
  IGNORE_UNSENT_SLOT : true;
  COMPARE_AT_MAP_CACHE : true;
  WAITING_COMPLETION_IS_CONTENTION : true;

  -- design option, checked both ways
  REFILL_ON_TRANSFER : false;

  FIRST_HOST_ADDRESS : LBA_COUNT;
  FIRST_DESTINATION : LBA_COUNT + HOST_WRITE_LIMIT;
  ADDRESS_COUNT : LBA_COUNT + HOST_WRITE_LIMIT + COMPLETION_LIMIT;
  HAZARD_STAGE : FRONT_STAGES;
  NO_ADDRESS : ADDRESS_COUNT;
  NO_SLOT : SLOT_COUNT;

type
  lba_t : 0..LBA_COUNT-1;
  slot_t : 0..SLOT_COUNT-1;
  slot_choice_t : 0..SLOT_COUNT;
  entry_t : 0..COMPLETION_LIMIT-1;
  count_t : 0..COMPLETION_LIMIT;
  counter_t : 0..COMPLETION_LIMIT + BOGUS_LIMIT;
  address_t : 0..ADDRESS_COUNT-1;
  address_choice_t : 0..ADDRESS_COUNT;
  version_t : 0..HOST_WRITE_LIMIT;
  stage_t : 1..FRONT_STAGES;
  queue_index_t : 0..QUEUE_DEPTH-1;

  unit_t : record
    written : boolean;
    lba : lba_t;
    version : version_t;
    moving : boolean;
    arriving : boolean;
    retired : boolean;
  end;

  completion_t : record
    lba : lba_t;
    src : address_t;
    dst : address_t;
    age : 0..ISSUE_BOUND-1;
    contended : boolean;
  end;

  stage_entry_t : record
    valid : boolean;
    entry : entry_t;
  end;

  slot_state_t : enum { FREE, ISSUED, SENT };

  slot_entry_t : record
    state : slot_state_t;
    lba : lba_t;
    entry : entry_t;
  end;

  request_register_t : record
    valid : boolean;
    slot : slot_t;
    entry : entry_t;
  end;

  map_cache_entry_t : record
    busy : boolean;
    entry : entry_t;
    wait : 0..ANSWER_BOUND-1;
  end;

var
  -- flash contents and forward map
  unit : array [address_t] of unit_t;
  map : array [lba_t] of address_t;
  latest : array [lba_t] of version_t;

  -- engine
  completion : array [entry_t] of completion_t;
  queue : array [queue_index_t] of entry_t;
  queue_count : 0..QUEUE_DEPTH;
  stage : array [stage_t] of stage_entry_t;
  slot : array [slot_t] of slot_entry_t;
  request : request_register_t;
  late_free : slot_choice_t;
  units_retired : counter_t;
  units_dropped : counter_t;
  err_rsp : counter_t;

  -- map cache, one place for each slot
  map_cache : array [slot_t] of map_cache_entry_t;
  took_request : boolean;

  -- scenario budget and checker state
  accepted : count_t;
  answered : count_t;
  host_writes : 0..HOST_WRITE_LIMIT;
  bogus_sent : 0..BOGUS_LIMIT;

function movable(address : address_t) : boolean;
begin
  return unit[address].written
    & !unit[address].moving
    & !unit[address].arriving
    & !unit[address].retired;
end;

function overdue_slot() : slot_choice_t;
begin
  for s : slot_t do
    if map_cache[s].busy & map_cache[s].wait = ANSWER_BOUND - 1 then
      return s;
    endif;
  end;
  return NO_SLOT;
end;

function settled() : boolean;
begin
  return queue_count = 0
    & !request.valid
    & late_free = NO_SLOT
    & (forall i : stage_t do !stage[i].valid end)
    & (forall s : slot_t do slot[s].state = FREE & !map_cache[s].busy end);
end;

procedure release_slot(s : slot_t);
begin
  undefine slot[s];
  slot[s].state := FREE;
end;

startstate "idle engine"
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

  undefine completion;
  undefine queue;
  queue_count := 0;
  for i : stage_t do
    undefine stage[i];
    stage[i].valid := false;
  end;
  for s : slot_t do
    release_slot(s);
    undefine map_cache[s];
    map_cache[s].busy := false;
  end;
  undefine request;
  request.valid := false;
  late_free := NO_SLOT;
  units_retired := 0;
  units_dropped := 0;
  err_rsp := 0;
  took_request := false;

  accepted := 0;
  answered := 0;
  host_writes := 0;
  bogus_sent := 0;
end;

-- host writes reach the map cache between engine edges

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

-- one clk edge, with the port inputs of the cycle before it

ruleset offer : address_choice_t;
        ready : boolean;
        answer : slot_choice_t;
        bogus : slot_choice_t do
  rule "clock edge"
    (offer = NO_ADDRESS
      | (accepted < COMPLETION_LIMIT & queue_count < QUEUE_DEPTH & movable(offer)))
    & (!ready | (request.valid & !took_request))
    & (answer = NO_SLOT | map_cache[answer].busy)
    & (overdue_slot() = NO_SLOT | overdue_slot() = answer)
    & (bogus = NO_SLOT
      | (answer = NO_SLOT & bogus_sent < BOGUS_LIMIT & slot[bogus].state != SENT))
  ==>
  var response : slot_choice_t;
      taken : boolean;
      free_now : array [slot_t] of boolean;
      any_free : boolean;
      head_valid : boolean;
      head : entry_t;
      lba_busy : boolean;
      issue : boolean;
      head_waits : boolean;
      contention : boolean;
      applied : boolean;
      entry : entry_t;
      swap : completion_t;
      chosen : slot_t;
      vacant : boolean;
  begin
    -- response port
    response := NO_SLOT;
    if answer != NO_SLOT then
      response := answer;
    elsif bogus != NO_SLOT then
      response := bogus;
    endif;
    taken := false;
    if response != NO_SLOT then
      taken := slot[response].state = SENT
        | (!IGNORE_UNSENT_SLOT & slot[response].state = ISSUED);
    endif;

    -- hazard check against this cycle's slot states
    any_free := false;
    for s : slot_t do
      free_now[s] := slot[s].state = FREE | (taken & response = s);
      if free_now[s] then
        any_free := true;
      endif;
    end;
    head_valid := stage[HAZARD_STAGE].valid;
    issue := false;
    if head_valid then
      head := stage[HAZARD_STAGE].entry;
      lba_busy := false;
      for s : slot_t do
        if !free_now[s] & !isundefined(slot[s].lba) then
          if slot[s].lba = completion[head].lba then
            lba_busy := HAZARD_CHECK;
          endif;
        endif;
      end;
      issue := !lba_busy & any_free
        & (!request.valid | (ready & REFILL_ON_TRANSFER));
    endif;
    head_waits := head_valid & !issue;

    -- issue bound for completions still in the front end
    for e : entry_t do
      if !isundefined(completion[e].contended) & !(issue & e = head) then
        contention := !any_free | (request.valid & !ready);
        for s : slot_t do
          if !free_now[s] & !isundefined(slot[s].lba) then
            if slot[s].lba = completion[e].lba then
              contention := true;
            endif;
          endif;
        end;
        if WAITING_COMPLETION_IS_CONTENTION & head_waits then
          if head != e then
            contention := true;
          endif;
        endif;
        if completion[e].contended | contention then
          completion[e].contended := true;
          undefine completion[e].age;
        else
          assert completion[e].age + 1 < ISSUE_BOUND
            "completion not requested within the issue bound";
          completion[e].age := completion[e].age + 1;
        endif;
      endif;
    end;

    -- map cache answers
    applied := false;
    if answer != NO_SLOT then
      entry := map_cache[answer].entry;
      swap := completion[entry];
      applied := map[swap.lba] = swap.src | !COMPARE_AT_MAP_CACHE;
      if applied then
        map[swap.lba] := swap.dst;
      endif;
      unit[swap.src].moving := false;
      unit[swap.src].retired := true;
      unit[swap.dst].arriving := false;
      undefine completion[entry];
      undefine map_cache[answer];
      map_cache[answer].busy := false;
      answered := answered + 1;
    endif;
    for s : slot_t do
      if map_cache[s].busy then
        map_cache[s].wait := map_cache[s].wait + 1;
      endif;
    end;
    if bogus != NO_SLOT then
      bogus_sent := bogus_sent + 1;
    endif;

    -- engine takes the response
    if late_free != NO_SLOT then
      release_slot(late_free);
      late_free := NO_SLOT;
    endif;
    if taken then
      if applied then
        units_retired := units_retired + 1;
      else
        units_dropped := units_dropped + 1;
      endif;
      if !applied & !FREE_SLOT_ON_DROP then
        slot[response].state := SENT;
      elsif FREE_AT_RESPONSE_EDGE then
        release_slot(response);
      else
        late_free := response;
      endif;
    elsif response != NO_SLOT then
      err_rsp := err_rsp + 1;
    endif;

    -- request transfer
    if request.valid & ready then
      entry := request.entry;
      for s : slot_t do
        if map_cache[s].busy then
          assert completion[map_cache[s].entry].lba != completion[entry].lba
            "two swaps for one LBA at the map cache";
        endif;
      end;
      map_cache[request.slot].busy := true;
      map_cache[request.slot].entry := entry;
      map_cache[request.slot].wait := 0;
      slot[request.slot].state := SENT;
      undefine request;
      request.valid := false;
      took_request := true;
    else
      took_request := false;
    endif;

    -- issue into the lowest free slot
    if issue then
      chosen := 0;
      while !free_now[chosen] do
        chosen := chosen + 1;
      end;
      slot[chosen].state := ISSUED;
      slot[chosen].lba := completion[head].lba;
      slot[chosen].entry := head;
      request.valid := true;
      request.slot := chosen;
      request.entry := head;
      undefine completion[head].age;
      undefine completion[head].contended;
    endif;

    -- front end moves up into vacated stages
    vacant := !head_waits;
    for i := FRONT_STAGES to 2 by -1 do
      if vacant then
        stage[i] := stage[i - 1];
      else
        vacant := !stage[i - 1].valid;
      endif;
    end;
    if vacant then
      if queue_count > 0 then
        stage[1].valid := true;
        stage[1].entry := queue[0];
        for q : queue_index_t do
          if q + 1 < queue_count then
            queue[q] := queue[q + 1];
          endif;
        end;
        queue_count := queue_count - 1;
        undefine queue[queue_count];
      else
        undefine stage[1];
        stage[1].valid := false;
      endif;
    endif;

    -- completion accepted, its destination already programmed
    if offer != NO_ADDRESS then
      completion[accepted].lba := unit[offer].lba;
      completion[accepted].src := offer;
      completion[accepted].dst := FIRST_DESTINATION + accepted;
      completion[accepted].age := 0;
      completion[accepted].contended := false;
      unit[offer].moving := true;
      unit[FIRST_DESTINATION + accepted].written := true;
      unit[FIRST_DESTINATION + accepted].lba := unit[offer].lba;
      unit[FIRST_DESTINATION + accepted].version := unit[offer].version;
      unit[FIRST_DESTINATION + accepted].arriving := true;
      queue[queue_count] := accepted;
      queue_count := queue_count + 1;
      accepted := accepted + 1;
    endif;
  end;
end;

-- properties

invariant "map holds the latest write"
  forall l : lba_t do
    unit[map[l]].version = latest[l]
  end;

invariant "counters account for every response"
  err_rsp = bogus_sent
  & units_retired + units_dropped = answered;

invariant "request register holds an issued slot"
  request.valid ->
    slot[request.slot].state = ISSUED & slot[request.slot].entry = request.entry;

invariant "every swap at the map cache holds a sent slot"
  forall s : slot_t do
    map_cache[s].busy ->
      slot[s].state = SENT
      & !isundefined(slot[s].entry)
      & slot[s].entry = map_cache[s].entry
  end;

liveness "every run can settle"
  settled();
