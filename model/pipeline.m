-- Splitter, fill and bank pipeline, cycle level

const
  BANKS: 2;
  REQ_DEPTH: 2;
  FILL_ENTRIES: 2;
  BANK_FILLS: 1;
  SLOTS: 2;

type
  bank_t: 0..BANKS-1;
  value_t: 0..1;
  wait_t: 0..REQ_DEPTH;
  block_kind_t: 0..2 * BANKS;
  beat_kind_t: 0..2 * BANKS;

  beat_t: record
    bank: bank_t;
    value: value_t;
    ahead: boolean;
  end;

  fill_t: record
    value: value_t;
    reads_ahead: wait_t;
  end;

  bank_state_t: record
    requests: array [0..REQ_DEPTH-1] of value_t;
    request_count: 0..REQ_DEPTH;
    fills: array [0..BANK_FILLS-1] of fill_t;
    fill_count: 0..BANK_FILLS;
    row: value_t;
    slot_count: 0..SLOTS;
    reading: boolean;
    read_done: boolean;
    fill_free: boolean;
    slot_read: boolean;
    slot_capture: boolean;
  end;

  stage_t: record
    valid: boolean;
    expect: value_t;
  end;

var
  -- ports and ghost state
  quiet: boolean;
  l2_credit: 0..FILL_ENTRIES;
  credit_pulse: boolean;
  port_row: array [bank_t] of value_t;

  -- splitter
  input_valid: boolean;
  input_uses: array [bank_t] of boolean;
  input_expect: array [bank_t] of value_t;
  split_stage: array [bank_t] of stage_t;
  column_stage: array [bank_t] of stage_t;
  request_credit: array [bank_t] of 0..REQ_DEPTH;
  slot_credit: array [bank_t] of 0..SLOTS;

  -- fill receive
  port_valid: boolean;
  port_beat: beat_t;
  buffer: array [0..FILL_ENTRIES-1] of beat_t;
  buffer_count: 0..FILL_ENTRIES;
  ahead_mask: array [bank_t] of boolean;
  forward_valid: boolean;
  forward_beat: beat_t;
  fill_credit: array [bank_t] of 0..BANK_FILLS;

  -- banks and the pointer's slot counts
  banks: array [bank_t] of bank_state_t;
  written_slots: array [bank_t] of 0..SLOTS;
  slot_free: array [bank_t] of boolean;

function fill_ready(bank: bank_t): boolean;
begin
  return banks[bank].fill_count > 0 & banks[bank].fills[0].reads_ahead = 0;
end;

function empty(): boolean;
begin
  if input_valid | port_valid | buffer_count > 0 | forward_valid then
    return false;
  endif;
  for bank: bank_t do
    if split_stage[bank].valid | column_stage[bank].valid then
      return false;
    endif;
    alias q: banks[bank] do
      if q.request_count > 0 | q.fill_count > 0 | q.slot_count > 0 | q.reading | q.read_done
         | q.slot_read | q.slot_capture then
        return false;
      endif;
    endalias;
  endfor;
  return true;
end;

startstate "reset"
begin
  quiet := false;
  l2_credit := FILL_ENTRIES;
  credit_pulse := false;
  input_valid := false;
  undefine input_uses;
  undefine input_expect;
  port_valid := false;
  undefine port_beat;
  undefine buffer;
  buffer_count := 0;
  forward_valid := false;
  undefine forward_beat;
  for bank: bank_t do
    port_row[bank] := 0;
    split_stage[bank].valid := false;
    undefine split_stage[bank].expect;
    column_stage[bank].valid := false;
    undefine column_stage[bank].expect;
    request_credit[bank] := REQ_DEPTH;
    slot_credit[bank] := SLOTS;
    fill_credit[bank] := BANK_FILLS;
    ahead_mask[bank] := false;
    written_slots[bank] := 0;
    slot_free[bank] := false;
    undefine banks[bank].requests;
    undefine banks[bank].fills;
    banks[bank].request_count := 0;
    banks[bank].fill_count := 0;
    banks[bank].row := 0;
    banks[bank].slot_count := 0;
    banks[bank].reading := false;
    banks[bank].read_done := false;
    banks[bank].fill_free := false;
    banks[bank].slot_read := false;
    banks[bank].slot_capture := false;
  endfor;
end;

-- One clock edge
-- Block kind 0 is no block, kind k names first bank (k-1) % BANKS and two
-- chunks when k > BANKS. Beat kind 0 is no beat. The pointer reads each
-- written slot as soon as the top has counted it.
ruleset block_kind: block_kind_t; beat_kind: beat_kind_t do
  rule "clock"
    (beat_kind = 0 | l2_credit > 0)
    & (!quiet | (block_kind = 0 & beat_kind = 0))
  ==>
  var
    dispatch: boolean;
    take_block: boolean;
    forward_index: 0..FILL_ENTRIES;
    next_buffer: array [0..FILL_ENTRIES-1] of beat_t;
    next_count: 0..FILL_ENTRIES;
    first: bank_t;
    uses: array [bank_t] of boolean;
    issue_read: array [bank_t] of boolean;
    issue_fill: array [bank_t] of boolean;
    capture_request: boolean;
    issue_slot: array [bank_t] of boolean;
  begin
    -- decide dispatch from registered state
    dispatch := input_valid;
    for bank: bank_t do
      if input_valid & input_uses[bank] then
        if request_credit[bank] = 0 | slot_credit[bank] = 0 | ahead_mask[bank] then
          dispatch := false;
        endif;
      endif;
    endfor;
    take_block := block_kind > 0 & (!input_valid | dispatch);

    -- pick the oldest beat that may be forwarded
    forward_index := FILL_ENTRIES;
    for i: 0..FILL_ENTRIES-1 do
      if forward_index = FILL_ENTRIES & i < buffer_count then
        alias entry: buffer[i] do
          if fill_credit[entry.bank] > 0
             & !(input_valid & input_uses[entry.bank] & !entry.ahead) then
            forward_index := i;
          endif;
        endalias;
      endif;
    endfor;

    -- decide each bank's macro access
    for bank: bank_t do
      issue_fill[bank] := fill_ready(bank);
      issue_read[bank] := !fill_ready(bank) & banks[bank].request_count > 0;
    endfor;

    -- top credit and slot counters
    for bank: bank_t do
      alias q: banks[bank] do
        if q.read_done then
          assert request_credit[bank] < REQ_DEPTH "request credit overflow";
          request_credit[bank] := request_credit[bank] + 1;
          assert written_slots[bank] < SLOTS "written slot count overflow";
          written_slots[bank] := written_slots[bank] + 1;
        endif;
        if slot_free[bank] then
          assert slot_credit[bank] < SLOTS "slot credit overflow";
          slot_credit[bank] := slot_credit[bank] + 1;
        endif;
        if q.fill_free then
          assert fill_credit[bank] < BANK_FILLS "fill credit overflow";
          fill_credit[bank] := fill_credit[bank] + 1;
        endif;
        issue_slot[bank] := written_slots[bank] > 0;
        slot_free[bank] := issue_slot[bank];
        if issue_slot[bank] then
          written_slots[bank] := written_slots[bank] - 1;
        endif;
      endalias;
    endfor;

    -- bank partitions
    for bank: bank_t do
      alias q: banks[bank] do

        -- write the slot of last edge's read, then retire the slot read
        -- issued two edges ago; a write into the slot being read is an error
        if q.reading then
          assert q.slot_count < SLOTS "slot taken twice";
          q.slot_count := q.slot_count + 1;
        endif;
        if q.slot_capture then
          assert q.slot_count > 0 "slot read of an empty slot";
          q.slot_count := q.slot_count - 1;
        endif;
        q.slot_capture := q.slot_read;
        q.slot_read := issue_slot[bank];
        q.read_done := q.reading;

        -- macro access
        q.fill_free := issue_fill[bank];
        if issue_fill[bank] then
          q.row := q.fills[0].value;
          for i: 0..BANK_FILLS-1 do
            if i + 1 < q.fill_count then
              q.fills[i] := q.fills[i+1];
            else
              undefine q.fills[i];
            endif;
          endfor;
          q.fill_count := q.fill_count - 1;
        endif;
        q.reading := issue_read[bank];
        if issue_read[bank] then
          assert q.requests[0] = q.row "read data breaks port order";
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
        endif;

        -- capture the column register
        capture_request := column_stage[bank].valid;
        if capture_request then
          assert q.request_count < REQ_DEPTH "request queue overflow";
          q.requests[q.request_count] := column_stage[bank].expect;
          q.request_count := q.request_count + 1;
        endif;

        -- capture the forward register, ordered after a same-edge request
        if forward_valid & forward_beat.bank = bank then
          assert q.fill_count < BANK_FILLS "bank fill queue overflow";
          q.fills[q.fill_count].value := forward_beat.value;
          q.fills[q.fill_count].reads_ahead := q.request_count;
          q.fill_count := q.fill_count + 1;
        endif;

      endalias;
    endfor;

    -- request path: splitter register, column register
    for bank: bank_t do
      column_stage[bank] := split_stage[bank];
      if dispatch & input_uses[bank] then
        split_stage[bank].valid := true;
        split_stage[bank].expect := input_expect[bank];
        request_credit[bank] := request_credit[bank] - 1;
        slot_credit[bank] := slot_credit[bank] - 1;
      else
        split_stage[bank].valid := false;
        undefine split_stage[bank].expect;
      endif;
    endfor;

    -- fill path: forward register, buffer, port register
    if credit_pulse then
      assert l2_credit < FILL_ENTRIES "L2 credit overflow";
      l2_credit := l2_credit + 1;
    endif;
    credit_pulse := forward_index < FILL_ENTRIES;
    if forward_index < FILL_ENTRIES then
      forward_valid := true;
      forward_beat := buffer[forward_index];
      fill_credit[buffer[forward_index].bank] := fill_credit[buffer[forward_index].bank] - 1;
    else
      forward_valid := false;
      undefine forward_beat;
    endif;
    undefine next_buffer;
    next_count := 0;
    for i: 0..FILL_ENTRIES-1 do
      if i < buffer_count & i != forward_index then
        next_buffer[next_count] := buffer[i];
        next_count := next_count + 1;
      endif;
    endfor;
    if port_valid then
      assert next_count < FILL_ENTRIES "fill buffer overflow";
      next_buffer[next_count] := port_beat;
      next_count := next_count + 1;
    endif;

    -- flag the buffer for a new block, clear it once no block waits
    for i: 0..FILL_ENTRIES-1 do
      if i < next_count then
        next_buffer[i].ahead := take_block | (input_valid & !dispatch & next_buffer[i].ahead);
      endif;
    endfor;
    buffer := next_buffer;
    buffer_count := next_count;
    for bank: bank_t do
      ahead_mask[bank] := false;
    endfor;
    for i: 0..FILL_ENTRIES-1 do
      if i < next_count & next_buffer[i].ahead then
        ahead_mask[next_buffer[i].bank] := true;
      endif;
    endfor;

    -- input register and ghost row history, block first at one edge
    if take_block then
      first := (block_kind - 1) % BANKS;
      for bank: bank_t do
        uses[bank] := bank = first | (block_kind > BANKS & bank = (first + 1) % BANKS);
      endfor;
      input_valid := true;
      input_uses := uses;
      for bank: bank_t do
        if uses[bank] then
          input_expect[bank] := port_row[bank];
        else
          undefine input_expect[bank];
        endif;
      endfor;
    elsif dispatch then
      input_valid := false;
      undefine input_uses;
      undefine input_expect;
    endif;
    if beat_kind > 0 then
      l2_credit := l2_credit - 1;
      port_valid := true;
      port_beat.bank := (beat_kind - 1) % BANKS;
      port_beat.value := (beat_kind - 1) / BANKS;
      port_beat.ahead := false;
      port_row[port_beat.bank] := port_beat.value;
    else
      port_valid := false;
      undefine port_beat;
    endif;
  endrule;
endruleset;

-- Stop the ports and let the pipeline drain
-- A quiet state that does not change is reported as a deadlock.
rule "go quiet"
  !quiet
==>
begin
  quiet := true;
end;

rule "resume"
  quiet & empty()
==>
begin
  quiet := false;
end;
