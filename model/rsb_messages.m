-- Messages between the block's units and its neighbours

const
  QUEUES: 2;
  TAGS: 2;
  IDS: 2;
  SLOTS: 2;
  ENTRIES: 2;
  MAX_SEGMENTS: 2;

type
  queue_t: 0..QUEUES-1;
  tag_t: 0..TAGS-1;
  id_t: 0..IDS-1;
  slot_t: 0..SLOTS-1;
  entries_t: 0..ENTRIES;
  segments_t: 0..MAX_SEGMENTS;
  count_t: 0..IDS;
  tag_count_t: 0..TAGS;
  slot_count_t: 0..SLOTS;

  completion_t: record
    tag: tag_t;
    queue: queue_t;
    written: segments_t;
    no_buffer: boolean;
    write_error: boolean;
  end;

var
  -- Header buffer and cluster
  slot_busy: array[slot_t] of boolean;
  doorbells: array[slot_t] of slot_t;
  doorbell_count: slot_count_t;
  cluster_holds: array[slot_t] of boolean;

  -- Scoreboard
  tag_busy: array[tag_t] of boolean;
  tag_queue: array[tag_t] of queue_t;
  count: array[tag_t] of count_t;
  ended: array[tag_t] of boolean;
  write_error: array[tag_t] of boolean;
  context_written: array[tag_t] of segments_t;
  context_no_buffer: array[tag_t] of boolean;
  order: array[queue_t] of array[tag_t] of tag_t;
  order_count: array[queue_t] of tag_count_t;
  id_busy: array[id_t] of boolean;
  id_tag: array[id_t] of tag_t;
  completion_valid: boolean;
  completion: completion_t;

  -- DMA writer
  jobs: array[tag_t] of tag_t;
  job_count: tag_count_t;
  need: array[tag_t] of segments_t;
  issued: array[tag_t] of segments_t;
  no_buffer: array[tag_t] of boolean;
  has_buffer: boolean;

  -- Descriptors
  pusher_credits: array[queue_t] of entries_t;
  returning: array[queue_t] of entries_t;
  held: array[queue_t] of entries_t;
  drain: boolean;

  -- Host and reference state
  host_pending: array[id_t] of boolean;
  host_tag: array[id_t] of tag_t;
  ref_order: array[queue_t] of array[tag_t] of tag_t;
  ref_order_count: array[queue_t] of tag_count_t;
  ref_need: array[tag_t] of segments_t;
  ref_buffers: array[tag_t] of segments_t;
  ref_writes: array[tag_t] of segments_t;
  ref_error: array[tag_t] of boolean;

function tag_done(t: tag_t): boolean;
begin
  return ended[t] & count[t] = 0;
end;

function free_tag_exists(): boolean;
begin
  return exists t: tag_t do !tag_busy[t] end;
end;

function first_free_tag(): tag_t;
var result: tag_t; found: boolean;
begin
  found := false;
  for t: tag_t do
    if !found & !tag_busy[t] then
      found := true;
      result := t;
    end;
  end;
  return result;
end;

function free_slot_exists(): boolean;
begin
  return exists s: slot_t do !slot_busy[s] end;
end;

function first_free_slot(): slot_t;
var result: slot_t; found: boolean;
begin
  found := false;
  for s: slot_t do
    if !found & !slot_busy[s] then
      found := true;
      result := s;
    end;
  end;
  return result;
end;

function free_id_exists(): boolean;
begin
  return exists i: id_t do !id_busy[i] end;
end;

function first_free_id(): id_t;
var result: id_t; found: boolean;
begin
  found := false;
  for i: id_t do
    if !found & !id_busy[i] then
      found := true;
      result := i;
    end;
  end;
  return result;
end;

function nothing_admitted(): boolean;
begin
  return forall t: tag_t do !tag_busy[t] end & job_count = 0 & !completion_valid;
end;

-- Splitter admits a packet: slot, tag, order list, job and doorbell

ruleset q: queue_t; segments: segments_t do
  rule "admit packet"
    !drain & free_slot_exists() & free_tag_exists()
  ==>
  var s: slot_t; t: tag_t;
  begin
    s := first_free_slot();
    t := first_free_tag();
    assert !cluster_holds[s] "slot given while the cluster holds it";
    slot_busy[s] := true;
    doorbells[doorbell_count] := s;
    doorbell_count := doorbell_count + 1;

    tag_busy[t] := true;
    tag_queue[t] := q;
    count[t] := 0;
    ended[t] := false;
    write_error[t] := false;
    order[q][order_count[q]] := t;
    order_count[q] := order_count[q] + 1;

    jobs[job_count] := t;
    job_count := job_count + 1;
    need[t] := segments;
    issued[t] := 0;
    no_buffer[t] := false;

    ref_order[q][ref_order_count[q]] := t;
    ref_order_count[q] := ref_order_count[q] + 1;
    ref_need[t] := segments;
    ref_buffers[t] := 0;
    ref_writes[t] := 0;
    ref_error[t] := false;
  end;
end;

-- Doorbells and slot credits

rule "doorbell to the cluster"
  doorbell_count > 0
==>
var s: slot_t;
begin
  s := doorbells[0];
  assert slot_busy[s] & !cluster_holds[s] "doorbell for a slot that is not the packet's";
  cluster_holds[s] := true;
  for k: slot_t do
    if k + 1 < doorbell_count then
      doorbells[k] := doorbells[k + 1];
    end;
  end;
  undefine doorbells[doorbell_count - 1];
  doorbell_count := doorbell_count - 1;
end;

ruleset s: slot_t do
  rule "slot credit"
    cluster_holds[s]
  ==>
  begin
    assert slot_busy[s] "credit frees a slot that is not in use";
    slot_busy[s] := false;
    cluster_holds[s] := false;
  end;

  -- A stray credit is taken only for a slot that is not in use at the handshake
  rule "stray slot credit"
    !slot_busy[s]
  ==>
  begin
    assert !cluster_holds[s] "the cluster holds a free slot";
  end;
end;

-- Descriptor push, use, credit return and flush

ruleset q: queue_t do
  rule "descriptor push"
    !drain & pusher_credits[q] > 0
  ==>
  begin
    pusher_credits[q] := pusher_credits[q] - 1;
    assert held[q] < ENTRIES "descriptor pushed to a full queue";
    held[q] := held[q] + 1;
  end;

  rule "descriptor credit"
    returning[q] > 0
  ==>
  begin
    returning[q] := returning[q] - 1;
    assert pusher_credits[q] < ENTRIES "credit returned beyond the queue's entries";
    pusher_credits[q] := pusher_credits[q] + 1;
  end;

  rule "flush held descriptor"
    drain & nothing_admitted() & held[q] > 0
  ==>
  begin
    held[q] := held[q] - 1;
    assert returning[q] < ENTRIES "flush credit beyond the queue's entries";
    returning[q] := returning[q] + 1;
  end;
end;

-- DMA writer, one job at a time in admission order

rule "take buffer"
  job_count > 0 & !has_buffer
  & issued[jobs[0]] < need[jobs[0]] & !no_buffer[jobs[0]]
  & held[tag_queue[jobs[0]]] > 0
==>
var t: tag_t; q: queue_t;
begin
  t := jobs[0];
  q := tag_queue[t];
  held[q] := held[q] - 1;
  assert returning[q] < ENTRIES "use credit beyond the queue's entries";
  returning[q] := returning[q] + 1;
  has_buffer := true;
  ref_buffers[t] := ref_buffers[t] + 1;
end;

rule "no buffer"
  job_count > 0 & !has_buffer
  & issued[jobs[0]] < need[jobs[0]] & !no_buffer[jobs[0]]
  & held[tag_queue[jobs[0]]] = 0
==>
begin
  no_buffer[jobs[0]] := true;
end;

rule "segment issue"
  job_count > 0 & has_buffer & free_id_exists()
==>
var t: tag_t; i: id_t;
begin
  t := jobs[0];
  i := first_free_id();
  assert !host_pending[i] "write ID reused while the host holds it";
  assert tag_busy[t] "segment for a free tag";
  id_busy[i] := true;
  id_tag[i] := t;
  count[t] := count[t] + 1;
  issued[t] := issued[t] + 1;
  has_buffer := false;
  host_pending[i] := true;
  host_tag[i] := t;
  ref_writes[t] := ref_writes[t] + 1;
end;

rule "job end"
  job_count > 0 & !has_buffer
  & (issued[jobs[0]] = need[jobs[0]] | no_buffer[jobs[0]])
==>
var t: tag_t;
begin
  t := jobs[0];
  assert tag_busy[t] & !ended[t] "job end for a tag that does not expect one";
  ended[t] := true;
  context_written[t] := issued[t];
  context_no_buffer[t] := no_buffer[t];
  undefine need[t];
  undefine issued[t];
  undefine no_buffer[t];
  for k: tag_t do
    if k + 1 < job_count then
      jobs[k] := jobs[k + 1];
    end;
  end;
  undefine jobs[job_count - 1];
  job_count := job_count - 1;
end;

-- Host write responses, in any order

ruleset i: id_t; failed: boolean do
  rule "write response"
    host_pending[i]
  ==>
  var t: tag_t;
  begin
    t := host_tag[i];
    host_pending[i] := false;
    undefine host_tag[i];
    if failed then
      ref_error[t] := true;
    end;

    assert id_busy[i] "response for an ID that is not outstanding";
    assert id_tag[i] = t "response counted for another packet";
    assert count[t] > 0 "response to a packet with no write outstanding";
    id_busy[i] := false;
    undefine id_tag[i];
    count[t] := count[t] - 1;
    if failed then
      write_error[t] := true;
    end;
  end;
end;

-- A stray response names an ID with no write at the host
ruleset i: id_t do
  rule "stray write response"
    !host_pending[i]
  ==>
  begin
    assert !id_busy[i] "stray response would free an outstanding ID";
  end;
end;

-- Release, in admission order within a queue, and completion handshake

ruleset q: queue_t do
  rule "release"
    !completion_valid & order_count[q] > 0 & tag_done(order[q][0])
  ==>
  var t: tag_t;
  begin
    t := order[q][0];
    completion.tag := t;
    completion.queue := q;
    completion.written := context_written[t];
    completion.no_buffer := context_no_buffer[t];
    completion.write_error := write_error[t];
    completion_valid := true;
    for k: tag_t do
      if k + 1 < order_count[q] then
        order[q][k] := order[q][k + 1];
      end;
    end;
    undefine order[q][order_count[q] - 1];
    order_count[q] := order_count[q] - 1;
  end;
end;

rule "completion accepted"
  completion_valid
==>
var t: tag_t; q: queue_t;
begin
  t := completion.tag;
  q := completion.queue;
  assert ref_order_count[q] > 0 & ref_order[q][0] = t "completion out of admission order";
  assert forall i: id_t do !(host_pending[i] & host_tag[i] = t) end "completion before every write landed";
  assert completion.written = ref_writes[t] "written bytes differ from the writes";
  assert completion.written = ref_buffers[t] "descriptors used differ from the buffers taken";
  assert completion.no_buffer = (ref_buffers[t] < ref_need[t]) "no-buffer status wrong";
  assert completion.write_error = ref_error[t] "write error not reported in its packet";
  for k: tag_t do
    if k + 1 < ref_order_count[q] then
      ref_order[q][k] := ref_order[q][k + 1];
    end;
  end;
  undefine ref_order[q][ref_order_count[q] - 1];
  ref_order_count[q] := ref_order_count[q] - 1;

  tag_busy[t] := false;
  undefine tag_queue[t];
  ended[t] := false;
  write_error[t] := false;
  undefine context_written[t];
  undefine context_no_buffer[t];
  undefine ref_need[t];
  undefine ref_buffers[t];
  undefine ref_writes[t];
  ref_error[t] := false;
  completion_valid := false;
  undefine completion;
end;

-- Drain

rule "set drain"
  !drain
==>
begin
  drain := true;
end;

rule "clear drain once drained"
  drain & nothing_admitted()
  & (forall s: slot_t do !slot_busy[s] end)
  & (forall q: queue_t do held[q] = 0 end)
==>
begin
  assert forall i: id_t do !id_busy[i] & !host_pending[i] end "drained with a write outstanding";
  drain := false;
end;

startstate
begin
  for s: slot_t do
    slot_busy[s] := false;
    cluster_holds[s] := false;
  end;
  undefine doorbells;
  doorbell_count := 0;
  for t: tag_t do
    tag_busy[t] := false;
    undefine tag_queue[t];
    count[t] := 0;
    ended[t] := false;
    write_error[t] := false;
    undefine context_written[t];
    undefine context_no_buffer[t];
    undefine need[t];
    undefine issued[t];
    undefine no_buffer[t];
    undefine ref_need[t];
    undefine ref_buffers[t];
    undefine ref_writes[t];
    ref_error[t] := false;
  end;
  undefine order;
  undefine ref_order;
  for q: queue_t do
    order_count[q] := 0;
    ref_order_count[q] := 0;
    pusher_credits[q] := ENTRIES;
    returning[q] := 0;
    held[q] := 0;
  end;
  for i: id_t do
    id_busy[i] := false;
    undefine id_tag[i];
    host_pending[i] := false;
    undefine host_tag[i];
  end;
  completion_valid := false;
  undefine completion;
  undefine jobs;
  job_count := 0;
  has_buffer := false;
  drain := false;
end;

invariant "an outstanding ID belongs to a packet in flight"
  forall i: id_t do id_busy[i] -> (tag_busy[id_tag[i]] & !tag_done(id_tag[i])) end;

invariant "the host and the scoreboard agree on outstanding IDs"
  forall i: id_t do id_busy[i] = host_pending[i] end;

invariant "a slot in use has one owner"
  forall s: slot_t do
    slot_busy[s] = (cluster_holds[s] | exists k: slot_t do k < doorbell_count & doorbells[k] = s end)
  end;

invariant "descriptor credits are conserved"
  forall q: queue_t do pusher_credits[q] + returning[q] + held[q] = ENTRIES end;
