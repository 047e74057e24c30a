const
  -- 0 is the specified design
  -- 1: a release flags only the oldest waiter and marks the entry until that
  --    waiter has compared, and a new message waits only on a marked entry
  -- 2: a release writes the entry from the lane's copy taken at its grant,
  --    and a way counts as held while its valid bit is set
  FAULT : 0;

  MESSAGES : 5;
  LANES : 3;
  WAYS : 2;

type
  message_id : 1..MESSAGES;
  lane_id : 0..LANES-1;
  way_id : 0..WAYS-1;
  address : enum { A, B, C };
  count : 0..MESSAGES;

  message_state : enum { absent, queued, waiting, flagged, granted, ended, finished };

  message_record : record
    state : message_state;
    addr : address;
    lane : lane_id;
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

  lane_phase : enum { idle, loaded, counted };

  lane_record : record
    phase : lane_phase;
    msg : message_id;
    value : count;
  end;

var
  arrived : count;
  message : array [message_id] of message_record;
  entry : entry_record;
  held : array [lane_id] of held_record;
  reserved : array [lane_id] of boolean;
  lane : array [lane_id] of lane_record;
  copy : array [lane_id] of entry_record;

  -- channels
  issue_full : array [lane_id] of boolean;
  issue_msg : array [lane_id] of message_id;
  done_full : array [lane_id] of boolean;

  counter : array [address] of count;

  -- plan rule of fault 1
  marked : boolean;
  marked_for : message_id;

function way_held (w : way_id) : boolean;
begin
  if !entry[w].valid then
    return false;
  end;
  if FAULT = 2 then
    return true;
  end;
  return held[entry[w].owner].valid & held[entry[w].owner].way = w;
end;

function address_held (a : address) : boolean;
begin
  return exists w : way_id do way_held(w) & entry[w].tag = a end;
end;

function waiter_ahead (m : message_id) : boolean;
begin
  if FAULT = 1 then
    return message[m].state = queued & marked;
  end;
  return exists j : message_id do
    j < m
    & (message[j].state = waiting | message[j].state = flagged)
    & message[j].addr = message[m].addr
  end;
end;

function oldest_candidate (m : message_id) : boolean;
begin
  if !(message[m].state = queued | message[m].state = flagged) then
    return false;
  end;
  return forall j : message_id do
    j >= m | !(message[j].state = queued | message[j].state = flagged)
  end;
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

function lane_free () : boolean;
begin
  return exists l : lane_id do !reserved[l] end;
end;

startstate
begin
  arrived := 0;
  for m : message_id do
    message[m].state := absent;
    undefine message[m].addr;
    undefine message[m].lane;
  end;
  for w : way_id do
    entry[w].valid := false;
    undefine entry[w].tag;
    undefine entry[w].owner;
  end;
  for l : lane_id do
    held[l].valid := false;
    undefine held[l].way;
    reserved[l] := false;
    lane[l].phase := idle;
    undefine lane[l].msg;
    undefine lane[l].value;
    undefine copy[l];
    issue_full[l] := false;
    undefine issue_msg[l];
    done_full[l] := false;
  end;
  for a : address do
    counter[a] := 0;
  end;
  marked := false;
  undefine marked_for;
end;

-- arrival in index order
ruleset a : address do
  rule "arrive"
    arrived < MESSAGES
  ==>
  begin
    arrived := arrived + 1;
    message[arrived].state := queued;
    message[arrived].addr := a;
  end;
end;

-- compare and grant
ruleset m : message_id do
  rule "dispatch"
    oldest_candidate(m) & lane_free()
  ==>
  var
    a : address;
    l : lane_id;
    w : way_id;
    found : boolean;
    retried : boolean;
    blocked : boolean;
  begin
    a := message[m].addr;
    retried := message[m].state = flagged;
    blocked := waiter_ahead(m);

    found := false;
    for k : way_id do
      if !found & !way_held(k) then
        w := k;
        found := true;
      end;
    end;

    if FAULT = 1 & retried & marked & marked_for = m then
      marked := false;
      undefine marked_for;
    end;

    if address_held(a) | !found | blocked then
      message[m].state := waiting;
    else
      found := false;
      for k : lane_id do
        if !found & !reserved[k] then
          l := k;
          found := true;
        end;
      end;

      for j : message_id do
        assert !(j < m & message[j].addr = a & message[j].state != finished
                 & message[j].state != granted & message[j].state != ended)
          "order: granted ahead of an older message to its address";
      end;

      entry[w].valid := true;
      entry[w].tag := a;
      entry[w].owner := l;
      held[l].valid := true;
      held[l].way := w;
      reserved[l] := true;
      if FAULT = 2 then
        copy[l] := entry;
      end;

      assert !issue_full[l] "issue sent to a full channel";
      issue_full[l] := true;
      issue_msg[l] := m;
      message[m].state := granted;
      message[m].lane := l;
    end;
  end;
end;

ruleset l : lane_id do
  rule "lane takes issue"
    issue_full[l]
  ==>
  begin
    assert lane[l].phase = idle "issue to a busy lane";
    lane[l].phase := loaded;
    lane[l].msg := issue_msg[l];
    issue_full[l] := false;
    undefine issue_msg[l];
  end;

  rule "lane reads counter"
    lane[l].phase = loaded
  ==>
  begin
    lane[l].value := counter[message[lane[l].msg].addr];
    lane[l].phase := counted;
  end;

  rule "lane writes counter and ends"
    lane[l].phase = counted
  ==>
  begin
    counter[message[lane[l].msg].addr] := lane[l].value + 1;
    assert !done_full[l] "done sent to a full channel";
    done_full[l] := true;
    message[lane[l].msg].state := ended;
    lane[l].phase := idle;
    undefine lane[l].msg;
    undefine lane[l].value;
  end;

  rule "release"
    done_full[l]
  ==>
  var
    oldest : boolean;
  begin
    assert held[l].valid "release from a lane that holds no lock";
    assert reserved[l] "release from a free lane";
    done_full[l] := false;

    if FAULT = 2 then
      entry := copy[l];
      entry[held[l].way].valid := false;
      undefine copy[l];
    end;

    held[l].valid := false;
    undefine held[l].way;
    reserved[l] := false;

    for m : message_id do
      if message[m].state = ended & message[m].lane = l then
        message[m].state := finished;
        undefine message[m].lane;
      end;
    end;

    oldest := true;
    for m : message_id do
      if message[m].state = waiting | message[m].state = flagged then
        if FAULT != 1 then
          message[m].state := flagged;
        elsif oldest then
          message[m].state := flagged;
          marked := true;
          marked_for := m;
        end;
        oldest := false;
      end;
    end;
  end;
end;

rule "all finished"
  forall m : message_id do message[m].state = finished end
==>
begin
end;

invariant "ownership: one lane an address"
  forall i : message_id do forall j : message_id do
    i = j
    | !(message[i].state = granted | message[i].state = ended)
    | !(message[j].state = granted | message[j].state = ended)
    | message[i].addr != message[j].addr
  end end;

invariant "ownership: a holder owns its way"
  forall m : message_id do
    !(message[m].state = granted | message[m].state = ended)
    | (held[message[m].lane].valid
       & entry[held[message[m].lane].way].valid
       & entry[held[message[m].lane].way].owner = message[m].lane
       & entry[held[message[m].lane].way].tag = message[m].addr)
  end;

invariant "data: no increment lost"
  !(forall m : message_id do message[m].state = finished end)
  | forall a : address do counter[a] = messages_to(a) end;

liveness "every message finishes"
  forall m : message_id do message[m].state = finished end;
