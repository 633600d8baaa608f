-- Top to partition links

const
  PARTS: 2;
  PIPES: 2;
  PORT_LANES: 3;
  QUEUE_DEPTH: 3;
  PENDING_MAX: 3;
  JOB_LANES: 4;
  WORK_STAGES: 2;
  CREDIT_STAGES: 3;
  DRAIN_LATENCY: 3;
  WORDS: 3;
  SKID: 2;
  CLEAR_CYCLES: 2;

  -- The enable flop also samples lane_valid, end_mark and drain_req, so
  -- that the cycle after a message is captured is clocked. The fault run
  -- clears it.
  ENABLE_ON_MESSAGE: true;

type
  part_t: 0..PARTS-1;
  lanes_t: 0..PORT_LANES;
  depth_t: 0..QUEUE_DEPTH;
  pending_t: 0..PENDING_MAX;
  job_t: 0..JOB_LANES;
  pops_t: 0..PIPES;
  work_stage_t: 1..WORK_STAGES;
  credit_stage_t: 1..CREDIT_STAGES;
  drain_stage_t: 1..DRAIN_LATENCY;
  words_t: 0..WORDS;
  skid_t: 0..SKID;
  clear_t: 0..CLEAR_CYCLES;
  phase_t: enum { INIT, RUN, ENDING, WAIT_DONE, DRAIN };

  -- one register stage of the top's outputs to a partition
  message_t: record
    lanes: lanes_t;
    end_mark: boolean;
    drain_req: boolean;
  end;

  partition_t: record
    enable: boolean;
    clearing: clear_t;
    ready: boolean;
    queue: depth_t;
    work: array [work_stage_t] of pops_t;
    credit: pops_t;
    end_seen: boolean;
    done: boolean;
    done_sent: boolean;
    drain: array [drain_stage_t] of boolean;
    received: job_t;
    written: job_t;
  end;

var
  phase: phase_t;
  nz_last: boolean;
  vec_last: boolean;
  end_sent: boolean;
  accepted: array [part_t] of job_t;
  pending: array [part_t] of pending_t;
  credits: array [part_t] of depth_t;
  slot: array [part_t] of message_t;
  port: array [part_t] of message_t;
  credit_back: array [part_t] of array [credit_stage_t] of pops_t;
  ready_in: array [part_t] of boolean;
  done_in: array [part_t] of boolean;
  done_seen: array [part_t] of boolean;
  expect: array [drain_stage_t] of boolean;
  reply_in: boolean;
  requested: words_t;
  outstanding: skid_t;
  skid: skid_t;
  beats: words_t;
  part: array [part_t] of partition_t;

-- Partition state

function work_empty(p: part_t): boolean;
begin
  return forall k: work_stage_t do part[p].work[k] = 0 endforall;
end;

function drain_busy(p: part_t): boolean;
begin
  return exists k: drain_stage_t do part[p].drain[k] endexists;
end;

function busy(p: part_t): boolean;
begin
  return part[p].clearing > 0
    | part[p].queue > 0
    | !work_empty(p)
    | part[p].end_seen
    | drain_busy(p);
end;

function message(m: message_t): boolean;
begin
  return m.lanes > 0 | m.end_mark | m.drain_req;
end;

function in_flight(p: part_t): 0..PENDING_MAX+2*PORT_LANES+QUEUE_DEPTH+PIPES*WORK_STAGES;
var
  n: 0..PENDING_MAX+2*PORT_LANES+QUEUE_DEPTH+PIPES*WORK_STAGES;
begin
  n := pending[p] + slot[p].lanes + port[p].lanes + part[p].queue;
  for k: work_stage_t do
    n := n + part[p].work[k];
  endfor;
  return n;
end;

function credits_out(p: part_t): 0..2*PORT_LANES+QUEUE_DEPTH+PIPES*(CREDIT_STAGES+1);
var
  n: 0..2*PORT_LANES+QUEUE_DEPTH+PIPES*(CREDIT_STAGES+1);
begin
  n := slot[p].lanes + port[p].lanes + part[p].queue + part[p].credit;
  for k: credit_stage_t do
    n := n + credit_back[p][k];
  endfor;
  return n;
end;

-- One edge of a partition, from the pins of the cycle before it

procedure partition_edge(p: part_t; pins: message_t; wake: boolean);
var
  pops: pops_t;
  next_enable: boolean;
  quiet: boolean;
begin
  next_enable := wake | busy(p) | (ENABLE_ON_MESSAGE & message(pins));
  quiet := part[p].queue = 0 & work_empty(p);

  if !part[p].enable then
    assert !message(pins) "message while the partition clock is stopped";
  else
    -- write lanes straight into the queue
    assert part[p].queue + pins.lanes <= QUEUE_DEPTH "queue overflow";
    assert pins.lanes = 0 | part[p].ready "lanes before the banks are cleared";
    assert pins.lanes = 0 | !part[p].end_seen "lanes after the end marker";
    if part[p].queue > PIPES then
      pops := PIPES;
    else
      pops := part[p].queue;
    endif;

    -- write back the last work stage and advance
    part[p].written := part[p].written + part[p].work[WORK_STAGES];
    for k: work_stage_t do
      if k > 1 then
        part[p].work[WORK_STAGES+2-k] := part[p].work[WORK_STAGES+1-k];
      endif;
    endfor;
    part[p].work[1] := pops;
    part[p].queue := part[p].queue - pops + pins.lanes;
    part[p].received := part[p].received + pins.lanes;
    part[p].credit := pops;

    -- pulse done once the end marker has passed every lane
    part[p].done := part[p].end_seen & quiet;
    if part[p].done then
      part[p].end_seen := false;
      part[p].done_sent := true;
    endif;
    if pins.end_mark then
      assert !part[p].end_seen & !part[p].done_sent "second end marker";
      part[p].end_seen := true;
    endif;

    -- read a drain word
    for k: drain_stage_t do
      if k > 1 then
        part[p].drain[DRAIN_LATENCY+2-k] := part[p].drain[DRAIN_LATENCY+1-k];
      endif;
    endfor;
    part[p].drain[1] := pins.drain_req;
    if pins.drain_req then
      assert part[p].done_sent "drain request before done";
      assert part[p].written = part[p].received "drain request with a lane unwritten";
    endif;

    -- sweep the banks after reset
    if part[p].clearing > 0 then
      part[p].clearing := part[p].clearing - 1;
      part[p].ready := part[p].clearing = 0;
    endif;
  endif;

  part[p].enable := next_enable;
end;

-- One edge of the whole block. The arguments are the stream's choices
-- for the cycle before it.

procedure clock(take: array [part_t] of lanes_t; last: boolean; vector_last: boolean; drain_ready: boolean);
var
  send: array [part_t] of lanes_t;
  next_slot: array [part_t] of message_t;
  flushed: boolean;
  request: boolean;
  all_done: boolean;
  replies: boolean;
begin
  -- dispatch pending lanes within the credits
  for p: part_t do
    send[p] := pending[p];
    if send[p] > PORT_LANES then
      send[p] := PORT_LANES;
    endif;
    if send[p] > credits[p] then
      send[p] := credits[p];
    endif;
  endfor;

  -- send the end marker behind the last lanes of every partition
  flushed := (phase = ENDING) & !end_sent
    & forall p: part_t do pending[p] = send[p] endforall;

  -- request a drain word only into free skid space
  request := phase = DRAIN & requested < WORDS & skid + outstanding < SKID;

  for p: part_t do
    next_slot[p].lanes := send[p];
    next_slot[p].end_mark := flushed;
    next_slot[p].drain_req := request;
  endfor;

  -- check drain replies against the request times
  replies := part[0].drain[DRAIN_LATENCY];
  for p: part_t do
    assert part[p].drain[DRAIN_LATENCY] = expect[DRAIN_LATENCY] "drain reply out of step";
  endfor;

  -- top registers of partition outputs
  for p: part_t do
    credits[p] := credits[p] - send[p] + credit_back[p][CREDIT_STAGES];
    for k: credit_stage_t do
      if k > 1 then
        credit_back[p][CREDIT_STAGES+2-k] := credit_back[p][CREDIT_STAGES+1-k];
      endif;
    endfor;
    credit_back[p][1] := part[p].credit;
    if done_in[p] then
      assert phase = WAIT_DONE | phase = ENDING "done outside a job end";
      assert !done_seen[p] "second done";
      done_seen[p] := true;
    endif;
  endfor;
  for p: part_t do
    done_in[p] := part[p].done;
    ready_in[p] := part[p].ready;
  endfor;

  -- partition edges, wake taken from the slot stage
  for p: part_t do
    partition_edge(p, port[p], message(slot[p]));
  endfor;

  -- skid buffer and drain beats
  if reply_in then
    assert skid < SKID "skid buffer overflow";
    skid := skid + 1;
    outstanding := outstanding - 1;
  endif;
  if skid > 0 & drain_ready then
    skid := skid - 1;
    beats := beats + 1;
  endif;
  reply_in := replies;
  for k: drain_stage_t do
    if k > 1 then
      expect[DRAIN_LATENCY+2-k] := expect[DRAIN_LATENCY+1-k];
    endif;
  endfor;
  expect[1] := port[0].drain_req;
  if request then
    requested := requested + 1;
    outstanding := outstanding + 1;
  endif;

  -- output stages: slot then port
  for p: part_t do
    port[p] := slot[p];
    slot[p] := next_slot[p];
    pending[p] := pending[p] - send[p] + take[p];
    accepted[p] := accepted[p] + take[p];
  endfor;
  if flushed then
    end_sent := true;
  endif;

  -- job sequence
  all_done := forall p: part_t do done_seen[p] endforall;
  switch phase
  case INIT:
    if forall p: part_t do ready_in[p] endforall then
      phase := RUN;
    endif;
  case RUN:
    nz_last := nz_last | last;
    vec_last := vec_last | vector_last;
    if nz_last & vec_last then
      phase := ENDING;
    endif;
  case ENDING:
    if end_sent then
      phase := WAIT_DONE;
    endif;
  case WAIT_DONE:
    if all_done then
      phase := DRAIN;
    endif;
  case DRAIN:
    if beats = WORDS then
      for p: part_t do
        assert part[p].written = accepted[p] "lane lost or duplicated";
        assert !drain_busy(p) "drain word left behind";
        accepted[p] := 0;
        part[p].received := 0;
        part[p].written := 0;
        part[p].done_sent := false;
        done_seen[p] := false;
      endfor;
      nz_last := false;
      vec_last := false;
      end_sent := false;
      requested := 0;
      beats := 0;
      phase := RUN;
    endif;
  endswitch;
end;

startstate "reset released"
begin
  phase := INIT;
  nz_last := false;
  vec_last := false;
  end_sent := false;
  for p: part_t do
    accepted[p] := 0;
    pending[p] := 0;
    credits[p] := QUEUE_DEPTH;
    slot[p].lanes := 0;
    slot[p].end_mark := false;
    slot[p].drain_req := false;
    port[p] := slot[p];
    for k: credit_stage_t do
      credit_back[p][k] := 0;
    endfor;
    ready_in[p] := false;
    done_in[p] := false;
    done_seen[p] := false;
    part[p].enable := true;
    part[p].clearing := CLEAR_CYCLES;
    part[p].ready := false;
    part[p].queue := 0;
    for k: work_stage_t do
      part[p].work[k] := 0;
    endfor;
    part[p].credit := 0;
    part[p].end_seen := false;
    part[p].done := false;
    part[p].done_sent := false;
    for k: drain_stage_t do
      part[p].drain[k] := false;
    endfor;
    part[p].received := 0;
    part[p].written := 0;
  endfor;
  for k: drain_stage_t do
    expect[k] := false;
  endfor;
  reply_in := false;
  requested := 0;
  outstanding := 0;
  skid := 0;
  beats := 0;
end;

-- The stream offers lanes to the dispatch buffer only while the job is
-- open, and the drain sink may stall at any cycle.
ruleset take0: lanes_t; take1: lanes_t; last: boolean; vector_last: boolean; drain_ready: boolean do
  rule "clock"
    (phase = RUN & !nz_last
       | (take0 = 0 & take1 = 0 & !last))
    & (phase = RUN & !vec_last | !vector_last)
    & (phase = DRAIN | !drain_ready)
    & pending[0] + take0 <= PENDING_MAX & accepted[0] + take0 <= JOB_LANES
    & pending[1] + take1 <= PENDING_MAX & accepted[1] + take1 <= JOB_LANES
  ==>
  var
    take: array [part_t] of lanes_t;
  begin
    take[0] := take0;
    take[1] := take1;
    clock(take, last, vector_last, drain_ready);
  end;
end;

-- Credits and lanes

invariant "credits within the queue depth"
  forall p: part_t do credits[p] <= QUEUE_DEPTH endforall;

invariant "every credit accounted for"
  forall p: part_t do credits[p] + credits_out(p) = QUEUE_DEPTH endforall;

invariant "every lane accounted for"
  forall p: part_t do
    accepted[p] = in_flight(p) + part[p].written
  endforall;

invariant "drain only after every done"
  requested = 0 | forall p: part_t do done_seen[p] endforall;

invariant "no drain request beside lanes or an end marker"
  forall p: part_t do
    !slot[p].drain_req | (slot[p].lanes = 0 & !slot[p].end_mark)
  endforall;
