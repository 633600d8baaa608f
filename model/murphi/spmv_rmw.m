-- Partition scheduler and read-modify-write loop

const
  PIPES: 2;
  BANKS: 2;
  ROWS: 3;
  PORT_LANES: 3;
  QUEUE_DEPTH: 3;
  MUL_STAGES: 1;
  WINDOW: 4;
  LOOP: 7;
  UPDATES: 6;

  -- A row waits while it matches an issue of the previous HAZARD cycles.
  -- The fault run sets it to 5.
  HAZARD: 6;

type
  pipe_t: 0..PIPES-1;
  row_t: 0..ROWS-1;
  bank_t: 0..BANKS-1;
  word_t: 0..(ROWS-1)/(2*BANKS);
  half_t: 0..1;
  count_t: 0..UPDATES;
  index_t: 0..UPDATES-1;
  lane_t: 0..PORT_LANES-1;
  lanes_t: 0..PORT_LANES;
  queue_slot_t: 0..QUEUE_DEPTH-1;
  queue_count_t: 0..QUEUE_DEPTH;
  mul_stage_t: 1..MUL_STAGES;
  slot_t: 0..WINDOW-1;
  slot_count_t: 0..WINDOW;
  pick_t: -1..WINDOW-1;
  stage_t: 0..LOOP-1;
  hazard_t: 1..HAZARD-1;
  wait_t: 0..HAZARD;

  update_t: record
    valid: boolean;
    row: row_t;
    index: index_t;
  end;

  entry_t: record
    valid: boolean;
    row: row_t;
    index: index_t;
    hazard: array [hazard_t] of boolean;
  end;

  loop_t: record
    valid: boolean;
    row: row_t;
    index: index_t;
    data: count_t;
  end;

var
  sent: array [row_t] of count_t;
  queue: array [queue_slot_t] of update_t;
  multiply: array [mul_stage_t] of array [pipe_t] of update_t;
  window: array [slot_t] of entry_t;
  stage: array [pipe_t] of array [stage_t] of loop_t;
  bank: array [bank_t] of array [word_t] of array [half_t] of count_t;
  head_wait: wait_t;

-- Row placement

function bank_of(row: row_t): bank_t;
begin
  return (row / 2) % BANKS;
end;

function word_of(row: row_t): word_t;
begin
  return row / (2 * BANKS);
end;

function half_of(row: row_t): half_t;
begin
  return row % 2;
end;

-- Clear helpers

procedure clear_update(var u: update_t);
begin
  u.valid := false;
  undefine u.row;
  undefine u.index;
end;

procedure clear_entry(var e: entry_t);
begin
  e.valid := false;
  undefine e.row;
  undefine e.index;
  undefine e.hazard;
end;

procedure clear_loop(var s: loop_t);
begin
  s.valid := false;
  undefine s.row;
  undefine s.index;
  undefine s.data;
end;

-- Counts

function total_sent(): count_t;
var
  n: count_t;
begin
  n := 0;
  for r: row_t do
    n := n + sent[r];
  endfor;
  return n;
end;

function queue_count(): queue_count_t;
var
  n: queue_count_t;
begin
  n := 0;
  for i: queue_slot_t do
    if queue[i].valid then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function window_count(): slot_count_t;
var
  n: slot_count_t;
begin
  n := 0;
  for i: slot_t do
    if window[i].valid then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function multiply_count(): 0..PIPES*MUL_STAGES;
var
  n: 0..PIPES*MUL_STAGES;
begin
  n := 0;
  for m: mul_stage_t do
    for p: pipe_t do
      if multiply[m][p].valid then
        n := n + 1;
      endif;
    endfor;
  endfor;
  return n;
end;

-- Issue history

function issued_at(row: row_t; k: stage_t): boolean;
begin
  return exists p: pipe_t do
    stage[p][k].valid & stage[p][k].row = row
  endexists;
end;

function older_same_row(i: slot_t): boolean;
begin
  return exists j: slot_t do
    j < i & window[j].valid & window[j].row = window[i].row
  endexists;
end;

-- Eligibility, as the pick sees it: the registered hazard bits and the
-- live compare against last cycle's issues

function eligible(i: slot_t): boolean;
begin
  if !window[i].valid then
    return false;
  endif;
  if exists k: hazard_t do window[i].hazard[k] endexists then
    return false;
  endif;
  if issued_at(window[i].row, 0) then
    return false;
  endif;
  return !older_same_row(i);
end;

-- One clock edge with `arrivals` lanes from the crossbar port

procedure clock(arrivals: lanes_t; rows: array [lane_t] of row_t);
var
  pick: array [pipe_t] of pick_t;
  taken: boolean;
  live: array [slot_t] of boolean;
  read_data: array [pipe_t] of count_t;
  incoming: array [pipe_t] of update_t;
  kept: array [slot_t] of entry_t;
  n: slot_count_t;
  q: queue_count_t;
  room: -PIPES*MUL_STAGES..WINDOW;
  u: update_t;
begin
  -- Count free window entries from the registered state, so that the
  -- queue pop does not wait on this cycle's pick.
  room := WINDOW - window_count() - multiply_count();

  -- pick oldest eligible, one bank each
  for p: pipe_t do
    pick[p] := -1;
    for i: slot_t do
      if pick[p] = -1 & eligible(i) then
        taken := false;
        for o: pipe_t do
          if o < p & pick[o] != -1 then
            if pick[o] = i | bank_of(window[pick[o]].row) = bank_of(window[i].row) then
              taken := true;
            endif;
          endif;
        endfor;
        if !taken then
          pick[p] := i;
        endif;
      endif;
    endfor;
  endfor;

  -- bound the wait of the oldest entry
  if window[0].valid & pick[0] != 0 then
    assert head_wait < HAZARD "oldest update starved";
    head_wait := head_wait + 1;
  else
    head_wait := 0;
  endif;

  -- check picks against the full history and stream order
  for p: pipe_t do
    if pick[p] != -1 then
      assert forall k: stage_t do
        k >= HAZARD | !issued_at(window[pick[p]].row, k)
      endforall "pick inside hazard window";
      assert forall o: pipe_t do
        o = p | pick[o] != pick[p]
      endforall "entry owned by two pipes";
      assert forall i: queue_slot_t do
        !queue[i].valid | queue[i].row != window[pick[p]].row
        | queue[i].index > window[pick[p]].index
      endforall "row issued out of stream order";
    endif;
  endfor;

  -- record live compares for the hazard bits
  for i: slot_t do
    live[i] := window[i].valid & issued_at(window[i].row, 0);
  endfor;

  -- read at edge 1, before any write at this edge
  for p: pipe_t do
    if stage[p][0].valid then
      for o: pipe_t do
        assert o = p | !stage[o][0].valid
          | bank_of(stage[o][0].row) != bank_of(stage[p][0].row)
          "two reads of one bank";
      endfor;
      read_data[p] := bank[bank_of(stage[p][0].row)][word_of(stage[p][0].row)][half_of(stage[p][0].row)];
      assert read_data[p] = stage[p][0].index "read misses an earlier update of its row";
    else
      undefine read_data[p];
    endif;
  endfor;

  -- masked write at edge 7
  for p: pipe_t do
    if stage[p][LOOP-1].valid then
      for o: pipe_t do
        assert o = p | !stage[o][LOOP-1].valid
          | bank_of(stage[o][LOOP-1].row) != bank_of(stage[p][LOOP-1].row)
          "two writes meet one bank";
      endfor;
      assert stage[p][LOOP-1].data = stage[p][LOOP-1].index + 1 "write data out of order";
      bank[bank_of(stage[p][LOOP-1].row)][word_of(stage[p][LOOP-1].row)][half_of(stage[p][LOOP-1].row)] := stage[p][LOOP-1].data;
    endif;
  endfor;

  -- advance the loop stages
  for p: pipe_t do
    for k := LOOP-1 to 2 by -1 do
      stage[p][k] := stage[p][k-1];
    endfor;
    stage[p][1] := stage[p][0];
    if stage[p][1].valid then
      stage[p][1].data := read_data[p];
    endif;
    if stage[p][5].valid then
      stage[p][5].data := stage[p][5].data + 1;
    endif;
    clear_loop(stage[p][0]);
  endfor;

  -- register the issues at edge 0
  for p: pipe_t do
    if pick[p] != -1 then
      stage[p][0].valid := true;
      stage[p][0].row := window[pick[p]].row;
      stage[p][0].index := window[pick[p]].index;
      undefine stage[p][0].data;
    endif;
  endfor;

  -- keep unpicked entries in age order and age their hazard bits
  n := 0;
  for i: slot_t do
    clear_entry(kept[i]);
  endfor;
  for i: slot_t do
    if window[i].valid & !(exists p: pipe_t do pick[p] = i endexists) then
      kept[n] := window[i];
      for k := HAZARD-1 to 2 by -1 do
        kept[n].hazard[k] := window[i].hazard[k-1];
      endfor;
      kept[n].hazard[1] := live[i];
      n := n + 1;
    endif;
  endfor;

  -- take the products leaving the multiplier, hazard bits from the history
  incoming := multiply[MUL_STAGES];
  for p: pipe_t do
    if incoming[p].valid then
      assert n < WINDOW "window overflow";
      kept[n].valid := true;
      kept[n].row := incoming[p].row;
      kept[n].index := incoming[p].index;
      for k: hazard_t do
        kept[n].hazard[k] := issued_at(incoming[p].row, k);
      endfor;
      n := n + 1;
    endif;
  endfor;
  window := kept;

  -- pop the queue into space that no product in flight has claimed
  for m: mul_stage_t do
    if m > 1 then
      multiply[MUL_STAGES+2-m] := multiply[MUL_STAGES+1-m];
    endif;
  endfor;
  for p: pipe_t do
    clear_update(multiply[1][p]);
  endfor;
  for p: pipe_t do
    if queue[0].valid & room > 0 then
      multiply[1][p] := queue[0];
      for i := 0 to QUEUE_DEPTH-2 do
        queue[i] := queue[i+1];
      endfor;
      clear_update(queue[QUEUE_DEPTH-1]);
      room := room - 1;
    endif;
  endfor;

  -- accept the lanes of this edge in lane order
  q := queue_count();
  for j: lane_t do
    if j < arrivals then
      assert q < QUEUE_DEPTH "queue overflow";
      u.valid := true;
      u.row := rows[j];
      u.index := sent[rows[j]];
      queue[q] := u;
      sent[rows[j]] := sent[rows[j]] + 1;
      q := q + 1;
    endif;
  endfor;
end;

startstate "reset"
begin
  for r: row_t do
    sent[r] := 0;
  endfor;
  for i: queue_slot_t do
    clear_update(queue[i]);
  endfor;
  for m: mul_stage_t do
    for p: pipe_t do
      clear_update(multiply[m][p]);
    endfor;
  endfor;
  for i: slot_t do
    clear_entry(window[i]);
  endfor;
  for p: pipe_t do
    for k: stage_t do
      clear_loop(stage[p][k]);
    endfor;
  endfor;
  for b: bank_t do
    for w: word_t do
      for h: half_t do
        bank[b][w][h] := 0;
      endfor;
    endfor;
  endfor;
  head_wait := 0;
end;

-- Lanes never exceed the free queue entries, because the top holds no
-- more credits than that. Unused lane rows are fixed at 0 to avoid
-- duplicate transitions.
ruleset arrivals: lanes_t; row0: row_t; row1: row_t; row2: row_t do
  rule "clock"
    arrivals <= QUEUE_DEPTH - queue_count()
    & arrivals <= UPDATES - total_sent()
    & (arrivals > 0 | row0 = 0)
    & (arrivals > 1 | row1 = 0)
    & (arrivals > 2 | row2 = 0)
  ==>
  var
    rows: array [lane_t] of row_t;
  begin
    rows[0] := row0;
    rows[1] := row1;
    rows[2] := row2;
    clock(arrivals, rows);
  end;
end;

-- Start the next job once every update is written, clearing the banks as
-- the drain does. Without this rule a finished job would look like a
-- deadlock to the checker.
rule "drain"
  total_sent() = UPDATES
  & queue_count() = 0
  & multiply_count() = 0
  & window_count() = 0
  & forall p: pipe_t do forall k: stage_t do !stage[p][k].valid endforall endforall
==>
begin
  for r: row_t do
    assert bank[bank_of(r)][word_of(r)][half_of(r)] = sent[r] "row sum incomplete at drain";
    sent[r] := 0;
  endfor;
  for b: bank_t do
    for w: word_t do
      for h: half_t do
        bank[b][w][h] := 0;
      endfor;
    endfor;
  endfor;
end;

-- Ownership and data

function in_flight(row: row_t; index: index_t): 0..QUEUE_DEPTH+PIPES*(MUL_STAGES+LOOP)+WINDOW;
var
  n: 0..QUEUE_DEPTH+PIPES*(MUL_STAGES+LOOP)+WINDOW;
begin
  n := 0;
  for i: queue_slot_t do
    if queue[i].valid & queue[i].row = row & queue[i].index = index then
      n := n + 1;
    endif;
  endfor;
  for m: mul_stage_t do
    for p: pipe_t do
      if multiply[m][p].valid & multiply[m][p].row = row & multiply[m][p].index = index then
        n := n + 1;
      endif;
    endfor;
  endfor;
  for i: slot_t do
    if window[i].valid & window[i].row = row & window[i].index = index then
      n := n + 1;
    endif;
  endfor;
  for p: pipe_t do
    for k: stage_t do
      if stage[p][k].valid & stage[p][k].row = row & stage[p][k].index = index then
        n := n + 1;
      endif;
    endfor;
  endfor;
  return n;
end;

function stored(row: row_t): count_t;
begin
  return bank[bank_of(row)][word_of(row)][half_of(row)];
end;

invariant "every update held exactly once"
  forall r: row_t do
    forall i: index_t do
      i >= sent[r]
      | (i < stored(r) & in_flight(r, i) = 0)
      | (i >= stored(r) & in_flight(r, i) = 1)
    endforall
  endforall;

invariant "window in age order"
  forall i: slot_t do
    forall j: slot_t do
      !(i < j & window[i].valid & window[j].valid & window[i].row = window[j].row)
      | window[i].index < window[j].index
    endforall
  endforall;

invariant "window compacted"
  forall i: slot_t do
    i = 0 | window[i-1].valid | !window[i].valid
  endforall;

invariant "hazard bits match the issue history"
  forall i: slot_t do
    !window[i].valid
    | forall k: hazard_t do
        window[i].hazard[k] = issued_at(window[i].row, k)
      endforall
  endforall;

invariant "no update outside the window and multiplier limits"
  window_count() + multiply_count() <= WINDOW;
