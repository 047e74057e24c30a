const
  -- 0 is the specified design
  -- 1: a release flags only the oldest waiter and marks the entry until that
  --    waiter has compared, and a new message waits only on a marked entry
  --    (tested at the compare)
  -- 2: a release does not flag the message whose compare is in progress
  -- 3: a release writes the entry from the lane's copy taken at its grant,
  --    and a way counts as held while its valid bit is set
  -- 4: as 1, with the mark tested in cycle 2
  -- 5: the compare uses the registered read without the in-flight update
  FAULT : 0;

  -- n turns reachability point n into an assertion, which must fail
  REACH : 0;

  -- 2 starts with messages 1 and 2 holding A (way 0) and B (way 1) on lanes
  -- 0 and 1, for three addresses on a full entry
  HELD_AT_START : 0;

  MESSAGES : 3;
  LANES : 2;
  WAYS : 2;

  -- one bit a lane for the handler steps of a cycle, 2 to the power LANES
  STEP_CHOICES : 4;

type
  message_id : 1..MESSAGES;
  lane_id : 0..LANES-1;
  way_id : 0..WAYS-1;
  address : enum { A, B, C };
  count : 0..MESSAGES;
  step_choice : 0..STEP_CHOICES-1;

  message_state : enum { absent, new, flight, waiting, flagged, granted, ended, finished };

  message_record : record
    state : message_state;
    addr : address;
  end;

  way_record : record
    valid : boolean;
    tag : address;
    owner : lane_id;
  end;

  entry_record : array [way_id] of way_record;

  held_record : record
    valid : boolean;
    way : way_id;
  end;

  lane_phase : enum { free, reserved, loaded, counted, pending };

  lane_record : record
    phase : lane_phase;
    msg : message_id;
    value : count;
  end;

  cycle2_record : record
    valid : boolean;
    msg : message_id;
    retry : boolean;
  end;

  cycle3_record : record
    valid : boolean;
    msg : message_id;
    lane : lane_id;
    retry : boolean;
    ahead : boolean;
    read : entry_record;
    forward : boolean;
  end;

  write_record : record
    valid : boolean;
    data : entry_record;
  end;

var
  arrived : count;
  message : array [message_id] of message_record;
  lane : array [lane_id] of lane_record;
  held : array [lane_id] of held_record;
  counter : array [address] of count;

  -- dispatch pipeline
  started_last : boolean;
  cycle2 : cycle2_record;
  cycle3 : cycle3_record;
  cycle4 : write_record;

  -- lock bank
  sram : entry_record;
  held_write : write_record;
  last_grant : entry_record;

  -- fault variants only
  marked : boolean;
  marked_for : message_id;
  copy : array [lane_id] of entry_record;

function bit (value : step_choice; position : lane_id) : boolean;
var
  rest : step_choice;
begin
  rest := value;
  for k : lane_id do
    if k = position then
      return rest % 2 = 1;
    end;
    rest := rest / 2;
  end;
  return false;
end;

function way_held (e : entry_record; w : way_id) : boolean;
begin
  if !e[w].valid then
    return false;
  end;
  if FAULT = 3 then
    return true;
  end;
  return held[e[w].owner].valid & held[e[w].owner].way = w;
end;

function candidate (m : message_id) : boolean;
begin
  return message[m].state = new | message[m].state = flagged;
end;

function lane_free () : boolean;
begin
  return exists l : lane_id do lane[l].phase = free end;
end;

function can_step (l : lane_id) : boolean;
begin
  return lane[l].phase = loaded | lane[l].phase = counted;
end;

function messages_to (a : address) : count;
var
  total : count;
begin
  total := 0;
  for m : message_id do
    if message[m].state != absent & message[m].addr = a then
      total := total + 1;
    end;
  end;
  return total;
end;

function all_finished () : boolean;
begin
  return forall m : message_id do message[m].state = finished end;
end;

-- latest content of the way a lane holds, as the next compare will see it
function latest_names_owner (l : lane_id) : boolean;
var
  w : way_record;
begin
  if cycle4.valid then
    w := cycle4.data[held[l].way];
  elsif held_write.valid then
    w := held_write.data[held[l].way];
  else
    w := sram[held[l].way];
  end;
  return w.valid & w.owner = l & w.tag = message[lane[l].msg].addr;
end;

procedure clear_way (var w : way_record);
begin
  w.valid := false;
  undefine w.tag;
  undefine w.owner;
end;

startstate
begin
  arrived := 0;
  for m : message_id do
    message[m].state := absent;
    undefine message[m].addr;
  end;
  for l : lane_id do
    lane[l].phase := free;
    undefine lane[l].msg;
    undefine lane[l].value;
    held[l].valid := false;
    undefine held[l].way;
    undefine copy[l];
  end;
  for a : address do
    counter[a] := 0;
  end;

  started_last := false;
  cycle2.valid := false;
  undefine cycle2.msg;
  undefine cycle2.retry;
  cycle3.valid := false;
  undefine cycle3.msg;
  undefine cycle3.lane;
  undefine cycle3.retry;
  undefine cycle3.ahead;
  undefine cycle3.read;
  undefine cycle3.forward;
  cycle4.valid := false;
  undefine cycle4.data;

  for w : way_id do
    clear_way(sram[w]);
  end;
  held_write.valid := false;
  undefine held_write.data;
  undefine last_grant;
  marked := false;
  undefine marked_for;

  if HELD_AT_START = 2 then
    arrived := 2;
    for m : message_id do
      if m <= 2 then
        message[m].state := granted;
        lane[m - 1].phase := loaded;
        lane[m - 1].msg := m;
        held[m - 1].valid := true;
        held[m - 1].way := m - 1;
        sram[m - 1].valid := true;
        sram[m - 1].owner := m - 1;
      end;
    end;
    message[1].addr := A;
    message[2].addr := B;
    sram[0].tag := A;
    sram[1].tag := B;
    for l : lane_id do
      if FAULT = 3 & l <= 1 then
        copy[l] := sram;
      end;
    end;
  end;
end;

ruleset arrive : boolean; a : address; release : boolean; r : lane_id; step : step_choice do
  rule "cycle"
    (arrive ? arrived < MESSAGES : a = A)
    & (release ? lane[r].phase = pending : (r = 0 & !exists l : lane_id do lane[l].phase = pending end))
    & (forall l : lane_id do !bit(step, l) | can_step(l) end)
  ==>
  var
    start : boolean;
    start_msg : message_id;
    reserve : lane_id;
    found : boolean;
    entry : entry_record;
    w : way_id;
    m : message_id;
    owner : lane_id;
    ahead : boolean;
    grant : boolean;
    lost : boolean;
    write_now : write_record;
    flag_set : array [message_id] of boolean;
    oldest : boolean;
    mark : boolean;
    mark_msg : message_id;
    unmark : boolean;
  begin
    -- arrival into the scoreboard
    if arrive then
      arrived := arrived + 1;
      message[arrived].state := new;
      message[arrived].addr := a;
    end;

    -- cycle 1: dispatch choice
    start := false;
    if !started_last & lane_free() then
      for k : message_id do
        if !start & candidate(k) then
          start := true;
          start_msg := k;
        end;
      end;
    end;

    -- cycle 3: compare and forward
    grant := false;
    lost := false;
    mark := false;
    unmark := false;
    if cycle3.valid then
      m := cycle3.msg;
      owner := cycle3.lane;
      if cycle3.forward & FAULT != 5 then
        entry := last_grant;
      else
        entry := cycle3.read;
      end;

      found := false;
      for k : way_id do
        if !found & !way_held(entry, k) then
          w := k;
          found := true;
        end;
      end;

      if FAULT = 1 then
        ahead := marked & !cycle3.retry;
      else
        ahead := cycle3.ahead;
      end;
      grant := found & !ahead
               & !exists k : way_id do way_held(entry, k) & entry[k].tag = message[m].addr end;
      lost := !grant;

      assert lane[owner].phase = reserved "grant without a reserved lane";

      unmark := (FAULT = 1 | FAULT = 4) & marked & marked_for = m;
    end;

    -- release, with the flag set taken before the compare result lands
    if release then
      for k : message_id do
        flag_set[k] := message[k].state = waiting;
      end;
      if lost & FAULT != 2 then
        flag_set[m] := true;
      end;
      if FAULT = 1 | FAULT = 4 then
        oldest := true;
        for k : message_id do
          if flag_set[k] & oldest then
            oldest := false;
            mark := true;
            mark_msg := k;
          else
            flag_set[k] := false;
          end;
        end;
      end;
    else
      for k : message_id do
        flag_set[k] := false;
      end;
    end;

    -- reachability points
    assert !(REACH = 1 & grant & cycle3.forward) "reach: grant from the in-flight update";
    assert !(REACH = 2 & cycle4.valid & cycle2.valid) "reach: grant write meets a read";
    assert !(REACH = 3 & release & lost) "reach: release in the cycle of a losing compare";
    assert !(REACH = 4 & grant & exists k : message_id do
               k < m & (message[k].state = waiting | message[k].state = flagged) end)
      "reach: grant passes an older waiter";
    assert !(REACH = 5 & grant & exists k : way_id do k != w & way_held(entry, k) end)
      "reach: grant fills the entry";
    assert !(REACH = 6 & lost & ahead & found
             & !exists k : way_id do way_held(entry, k) & entry[k].tag = message[m].addr end)
      "reach: a message waits only behind an older waiter to its address";

    -- cycle 3 result
    if grant then
      for k : message_id do
        assert !(k < m & message[k].addr = message[m].addr
                 & message[k].state != granted & message[k].state != ended
                 & message[k].state != finished)
          "order: granted ahead of an older message to its address";
      end;

      entry[w].valid := true;
      entry[w].tag := message[m].addr;
      entry[w].owner := owner;

      for l : lane_id do
        if held[l].valid then
          assert entry[held[l].way].valid & entry[held[l].way].owner = l
            "grant write drops a way that its owner holds";
        end;
      end;
      message[m].state := granted;
      lane[owner].phase := loaded;
      lane[owner].msg := m;
      if FAULT = 3 then
        copy[owner] := entry;
      end;
    elsif lost then
      message[m].state := waiting;
      lane[owner].phase := free;
    end;

    -- lock bank port: reads first, a write that meets a read is held a cycle
    write_now.valid := false;
    undefine write_now.data;
    if held_write.valid then
      assert !cycle2.valid "held write meets a second read";
      assert !cycle4.valid "held write meets a second write";
      write_now := held_write;
      held_write.valid := false;
      undefine held_write.data;
    end;
    if cycle4.valid then
      last_grant := cycle4.data;
      if cycle2.valid then
        held_write := cycle4;
      else
        write_now := cycle4;
      end;
    end;

    -- cycle 2: lane reservation, bank read, same-address search
    if cycle2.valid then
      found := false;
      for k : lane_id do
        if !found & lane[k].phase = free then
          reserve := k;
          found := true;
        end;
      end;
      assert found "no lane free to reserve in cycle 2";
      lane[reserve].phase := reserved;

      cycle3.valid := true;
      cycle3.msg := cycle2.msg;
      cycle3.lane := reserve;
      cycle3.retry := cycle2.retry;
      cycle3.read := sram;
      cycle3.forward := cycle4.valid;
      if FAULT = 1 then
        cycle3.ahead := false;
      elsif FAULT = 4 then
        cycle3.ahead := marked & !cycle2.retry;
      else
        cycle3.ahead := exists k : message_id do
          (message[k].state = waiting | message[k].state = flagged)
          & message[k].addr = message[cycle2.msg].addr
          & (k < cycle2.msg | !cycle2.retry)
        end;
      end;
    else
      cycle3.valid := false;
      undefine cycle3.msg;
      undefine cycle3.lane;
      undefine cycle3.retry;
      undefine cycle3.ahead;
      undefine cycle3.read;
      undefine cycle3.forward;
    end;

    if write_now.valid then
      sram := write_now.data;
    end;

    -- cycle 4: grant write issued
    if grant then
      cycle4.valid := true;
      cycle4.data := entry;
      held[owner].valid := true;
      held[owner].way := w;
    else
      cycle4.valid := false;
      undefine cycle4.data;
    end;

    -- cycle 1 into cycle 2
    if start then
      cycle2.valid := true;
      cycle2.msg := start_msg;
      cycle2.retry := message[start_msg].state = flagged;
      message[start_msg].state := flight;
    else
      cycle2.valid := false;
      undefine cycle2.msg;
      undefine cycle2.retry;
    end;
    started_last := start;

    -- flags of the release
    for k : message_id do
      if flag_set[k] then
        message[k].state := flagged;
      end;
    end;
    if unmark then
      marked := false;
      undefine marked_for;
    end;
    if mark then
      marked := true;
      marked_for := mark_msg;
    end;

    -- release of one pending lane
    if release then
      if FAULT = 3 then
        sram := copy[r];
        clear_way(sram[held[r].way]);
        last_grant := sram;
        undefine copy[r];
      end;
      assert held[r].valid "release from a lane that holds no lock";
      held[r].valid := false;
      undefine held[r].way;
      message[lane[r].msg].state := finished;
      lane[r].phase := free;
      undefine lane[r].msg;
    end;

    -- handlers: read, increment and write the counter under the lock
    for l : lane_id do
      if bit(step, l) then
        if lane[l].phase = loaded then
          lane[l].value := counter[message[lane[l].msg].addr];
          lane[l].phase := counted;
        else
          counter[message[lane[l].msg].addr] := lane[l].value + 1;
          undefine lane[l].value;
          message[lane[l].msg].state := ended;
          lane[l].phase := pending;
        end;
      end;
    end;
  end;
end;

invariant "ownership: one lane an address"
  forall i : lane_id do forall j : lane_id do
    i = j | !held[i].valid | !held[j].valid
    | (held[i].way != held[j].way
       & message[lane[i].msg].addr != message[lane[j].msg].addr)
  end end;

invariant "ownership: a held way names its owner"
  forall l : lane_id do
    !held[l].valid
    | latest_names_owner(l)
  end;

invariant "data: no increment lost"
  !all_finished() | forall a : address do counter[a] = messages_to(a) end;

liveness "every message finishes"
  all_finished();
