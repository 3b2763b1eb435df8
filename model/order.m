-- Chunk and fill ordering, message level

const
  BANKS: 2;
  REQ_DEPTH: 2;
  FILL_ENTRIES: 2;
  BANK_FILLS: 1;
  SLOTS: 2;
  WINDOWS: 2;
  RETURN_ENTRIES: 1;
  IDS: 5;

type
  bank_t: 0..BANKS-1;
  value_t: 0..1;
  id_t: 0..IDS-1;
  wait_t: 0..REQ_DEPTH;
  half_t: 0..1;

  block_t: record
    first: bank_t;
    two: boolean;
    id: id_t;
    expect: array [half_t] of value_t;
  end;

  beat_t: record
    bank: bank_t;
    value: value_t;
    ahead: boolean;
  end;

  fill_t: record
    value: value_t;
    reads_ahead: wait_t;
  end;

  slot_t: record
    id: id_t;
    data: value_t;
  end;

  window_t: record
    id: id_t;
    two: boolean;
    data: array [half_t] of value_t;
    expect: array [half_t] of value_t;
  end;

  bank_state_t: record
    requests: array [0..REQ_DEPTH-1] of id_t;
    request_count: 0..REQ_DEPTH;
    fills: array [0..BANK_FILLS-1] of fill_t;
    fill_count: 0..BANK_FILLS;
    row: value_t;
    slots: array [0..SLOTS-1] of slot_t;
    slot_count: 0..SLOTS;
  end;

var
  -- ports and ghost state
  l2_credit: 0..FILL_ENTRIES;
  port_row: array [bank_t] of value_t;
  next_id: id_t;

  -- splitter
  waiting: boolean;
  block: block_t;
  request_credit: array [bank_t] of 0..REQ_DEPTH;
  slot_credit: array [bank_t] of 0..SLOTS;
  window_credit: 0..WINDOWS;

  -- fill receive
  buffer: array [0..FILL_ENTRIES-1] of beat_t;
  buffer_count: 0..FILL_ENTRIES;
  fill_credit: array [bank_t] of 0..BANK_FILLS;

  -- banks
  banks: array [bank_t] of bank_state_t;

  -- reassembly
  queue: array [0..WINDOWS-1] of block_t;
  queue_count: 0..WINDOWS;
  returns: array [0..RETURN_ENTRIES-1] of window_t;
  return_count: 0..RETURN_ENTRIES;

function chunk_bank(first: bank_t; half: half_t): bank_t;
begin
  return (first + half) % BANKS;
end;

function uses(b: block_t; bank: bank_t): boolean;
begin
  return bank = b.first | (b.two & bank = chunk_bank(b.first, 1));
end;

function ahead_of_block(bank: bank_t): boolean;
begin
  for i: 0..FILL_ENTRIES-1 do
    if i < buffer_count & buffer[i].ahead & buffer[i].bank = bank then
      return true;
    endif;
  endfor;
  return false;
end;

function held_back(i: 0..FILL_ENTRIES-1): boolean;
begin
  return waiting & !buffer[i].ahead & uses(block, buffer[i].bank);
end;

function forwardable(i: 0..FILL_ENTRIES-1): boolean;
begin
  return i < buffer_count & fill_credit[buffer[i].bank] > 0 & !held_back(i);
end;

function fill_ready(bank: bank_t): boolean;
begin
  return banks[bank].fill_count > 0 & banks[bank].fills[0].reads_ahead = 0;
end;

function dispatch_ready(): boolean;
begin
  if !waiting | window_credit = 0 then
    return false;
  endif;
  for bank: bank_t do
    if uses(block, bank) then
      if request_credit[bank] = 0 | slot_credit[bank] = 0 | ahead_of_block(bank) then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

function empty(): boolean;
begin
  if waiting | buffer_count > 0 | queue_count > 0 | return_count > 0 then
    return false;
  endif;
  for bank: bank_t do
    if banks[bank].request_count > 0 | banks[bank].fill_count > 0 | banks[bank].slot_count > 0 then
      return false;
    endif;
  endfor;
  return true;
end;

-- Push a request into a bank queue
procedure request_arrives(bank: bank_t; id: id_t);
begin
  alias q: banks[bank] do
    assert q.request_count < REQ_DEPTH "request queue overflow";
    q.requests[q.request_count] := id;
    q.request_count := q.request_count + 1;
  endalias;
end;

-- Push a fill into a bank fill queue
procedure fill_arrives(bank: bank_t; value: value_t);
begin
  alias q: banks[bank] do
    assert q.fill_count < BANK_FILLS "bank fill queue overflow";
    q.fills[q.fill_count].value := value;
    q.fills[q.fill_count].reads_ahead := q.request_count;
    q.fill_count := q.fill_count + 1;
  endalias;
end;

-- Remove a slot and check its tags
procedure read_slot(bank: bank_t; id: id_t; var data: value_t);
begin
  alias q: banks[bank] do
    assert q.slot_count > 0 "read of an empty slot";
    assert q.slots[0].id = id "slot block ID differs from the window";
    data := q.slots[0].data;
    for i: 0..SLOTS-1 do
      if i + 1 < q.slot_count then
        q.slots[i] := q.slots[i+1];
      else
        undefine q.slots[i];
      endif;
    endfor;
    q.slot_count := q.slot_count - 1;
  endalias;
  assert slot_credit[bank] < SLOTS "slot credit overflow";
  slot_credit[bank] := slot_credit[bank] + 1;
end;

-- Renumber block IDs after a delivery
-- The oldest block in flight always carries ID 0, so states that differ only
-- in the ID offset are merged.
procedure renumber();
begin
  next_id := next_id - 1;
  if waiting then
    block.id := block.id - 1;
  endif;
  for i: 0..WINDOWS-1 do
    if i < queue_count then
      queue[i].id := queue[i].id - 1;
    endif;
  endfor;
  for i: 0..RETURN_ENTRIES-1 do
    if i < return_count then
      returns[i].id := returns[i].id - 1;
    endif;
  endfor;
  for bank: bank_t do
    for i: 0..REQ_DEPTH-1 do
      if i < banks[bank].request_count then
        banks[bank].requests[i] := banks[bank].requests[i] - 1;
      endif;
    endfor;
    for i: 0..SLOTS-1 do
      if i < banks[bank].slot_count then
        banks[bank].slots[i].id := banks[bank].slots[i].id - 1;
      endif;
    endfor;
  endfor;
end;

startstate "reset"
begin
  undefine block;
  undefine buffer;
  undefine queue;
  undefine returns;
  waiting := false;
  buffer_count := 0;
  queue_count := 0;
  return_count := 0;
  window_credit := WINDOWS;
  l2_credit := FILL_ENTRIES;
  next_id := 0;
  for bank: bank_t do
    port_row[bank] := 0;
    request_credit[bank] := REQ_DEPTH;
    slot_credit[bank] := SLOTS;
    fill_credit[bank] := BANK_FILLS;
    undefine banks[bank].requests;
    undefine banks[bank].fills;
    undefine banks[bank].slots;
    banks[bank].request_count := 0;
    banks[bank].fill_count := 0;
    banks[bank].slot_count := 0;
    banks[bank].row := 0;
  endfor;
end;

-- Accept a fetch block
ruleset first: bank_t; two: boolean do
  rule "ftq accept"
    !waiting
  ==>
  begin
    waiting := true;
    block.first := first;
    block.two := two;
    block.id := next_id;
    next_id := next_id + 1;
    block.expect[0] := port_row[first];
    if two then
      block.expect[1] := port_row[chunk_bank(first, 1)];
    else
      undefine block.expect[1];
    endif;

    -- flag every buffered beat as ahead of this block
    for i: 0..FILL_ENTRIES-1 do
      if i < buffer_count then
        buffer[i].ahead := true;
      endif;
    endfor;
  endrule;
endruleset;

-- Accept a fill beat
ruleset bank: bank_t; value: value_t do
  rule "fill beat"
    l2_credit > 0
  ==>
  begin
    assert buffer_count < FILL_ENTRIES "fill buffer overflow";
    l2_credit := l2_credit - 1;
    buffer[buffer_count].bank := bank;
    buffer[buffer_count].value := value;
    buffer[buffer_count].ahead := false;
    buffer_count := buffer_count + 1;
    port_row[bank] := value;
  endrule;
endruleset;

-- Dispatch the waiting block
rule "dispatch"
  dispatch_ready()
==>
begin
  for half: half_t do
    if half = 0 | block.two then
      alias bank: chunk_bank(block.first, half) do
        request_credit[bank] := request_credit[bank] - 1;
        slot_credit[bank] := slot_credit[bank] - 1;
        request_arrives(bank, block.id);
      endalias;
    endif;
  endfor;
  assert queue_count < WINDOWS "window queue overflow";
  queue[queue_count] := block;
  queue_count := queue_count + 1;
  window_credit := window_credit - 1;
  waiting := false;
  undefine block;
  for i: 0..FILL_ENTRIES-1 do
    if i < buffer_count then
      buffer[i].ahead := false;
    endif;
  endfor;
end;

-- Forward the oldest eligible beat
ruleset i: 0..FILL_ENTRIES-1 do
  rule "forward"
    forwardable(i) & !exists j: 0..FILL_ENTRIES-1 do j < i & forwardable(j) endexists
  ==>
  begin
    alias bank: buffer[i].bank do
      fill_credit[bank] := fill_credit[bank] - 1;
      fill_arrives(bank, buffer[i].value);
    endalias;
    for j: 0..FILL_ENTRIES-1 do
      if j >= i then
        if j + 1 < buffer_count then
          buffer[j] := buffer[j+1];
        else
          undefine buffer[j];
        endif;
      endif;
    endfor;
    buffer_count := buffer_count - 1;
    assert l2_credit < FILL_ENTRIES "L2 credit overflow";
    l2_credit := l2_credit + 1;
  endrule;
endruleset;

ruleset bank: bank_t do
  alias q: banks[bank] do

    -- Write the head fill once its stamp is reached
    rule "bank fill"
      fill_ready(bank)
    ==>
    begin
      q.row := q.fills[0].value;
      for i: 0..BANK_FILLS-1 do
        if i + 1 < q.fill_count then
          q.fills[i] := q.fills[i+1];
        else
          undefine q.fills[i];
        endif;
      endfor;
      q.fill_count := q.fill_count - 1;
      assert fill_credit[bank] < BANK_FILLS "fill credit overflow";
      fill_credit[bank] := fill_credit[bank] + 1;
    endrule;

    -- Read the head request into the next slot
    rule "bank read"
      q.request_count > 0 & !fill_ready(bank)
    ==>
    begin
      assert q.slot_count < SLOTS "slot taken twice";
      q.slots[q.slot_count].id := q.requests[0];
      q.slots[q.slot_count].data := q.row;
      q.slot_count := q.slot_count + 1;
      for i: 0..REQ_DEPTH-1 do
        if i + 1 < q.request_count then
          q.requests[i] := q.requests[i+1];
        else
          undefine q.requests[i];
        endif;
      endfor;
      q.request_count := q.request_count - 1;
      for i: 0..BANK_FILLS-1 do
        if i < q.fill_count then
          q.fills[i].reads_ahead := q.fills[i].reads_ahead - 1;
        endif;
      endfor;
      assert request_credit[bank] < REQ_DEPTH "request credit overflow";
      request_credit[bank] := request_credit[bank] + 1;
    endrule;

  endalias;
endruleset;

-- Issue the head window
rule "pointer issue"
  queue_count > 0
  & return_count < RETURN_ENTRIES
  & banks[queue[0].first].slot_count > 0
  & (!queue[0].two | banks[chunk_bank(queue[0].first, 1)].slot_count > 0)
==>
var
  data: value_t;
begin
  alias head: queue[0]; entry: returns[return_count] do
    entry.id := head.id;
    entry.two := head.two;
    entry.expect := head.expect;
    read_slot(head.first, head.id, data);
    entry.data[0] := data;
    if head.two then
      read_slot(chunk_bank(head.first, 1), head.id, data);
      entry.data[1] := data;
    else
      undefine entry.data[1];
    endif;
  endalias;
  return_count := return_count + 1;
  for i: 0..WINDOWS-1 do
    if i + 1 < queue_count then
      queue[i] := queue[i+1];
    else
      undefine queue[i];
    endif;
  endfor;
  queue_count := queue_count - 1;
  assert window_credit < WINDOWS "window credit overflow";
  window_credit := window_credit + 1;
end;

-- Deliver a window to decode
rule "decode accept"
  return_count > 0
==>
begin
  alias w: returns[0] do
    assert w.id = 0 "window out of acceptance order";
    assert w.data[0] = w.expect[0] "chunk 0 data breaks port order";
    assert !w.two | w.data[1] = w.expect[1] "chunk 1 data breaks port order";
  endalias;
  for i: 0..RETURN_ENTRIES-1 do
    if i + 1 < return_count then
      returns[i] := returns[i+1];
    else
      undefine returns[i];
    endif;
  endfor;
  return_count := return_count - 1;
  renumber();
end;

invariant "block IDs in flight fit the ID range"
  next_id = (waiting ? 1 : 0) + queue_count + return_count;

-- Every internal step moves work toward decode, so a state that is not empty
-- and has one enabled drains without any port activity.
invariant "work in flight can always move"
  empty()
  | dispatch_ready()
  | (exists i: 0..FILL_ENTRIES-1 do forwardable(i) endexists)
  | (exists bank: bank_t do
       fill_ready(bank) | banks[bank].request_count > 0
     endexists)
  | (queue_count > 0
     & return_count < RETURN_ENTRIES
     & banks[queue[0].first].slot_count > 0
     & (!queue[0].two | banks[chunk_bank(queue[0].first, 1)].slot_count > 0))
  | return_count > 0;
