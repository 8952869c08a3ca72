-- Completion scoreboard, clock cycle by clock cycle

const
  QUEUES: 2;
  TAGS: 3;
  IDS: 2;
  MAX_SEGMENTS: 1;
  JOB_END_DEPTH: 1;
  COMPLETION_ROOM: 2;

type
  queue_t: 0..QUEUES-1;
  tag_t: 0..TAGS-1;
  id_t: 0..IDS-1;
  count_t: 0..IDS;
  segments_t: 0..MAX_SEGMENTS;
  room_t: 0..COMPLETION_ROOM;
  fifo_index_t: 0..JOB_END_DEPTH-1;
  fifo_count_t: 0..JOB_END_DEPTH;
  skid_index_t: 0..COMPLETION_ROOM-2;
  skid_count_t: 0..COMPLETION_ROOM-1;
  order_count_t: 0..TAGS;

  -- The context stands for the whole record, which carries its tag
  context_t: record
    tag: tag_t;
  end;

  completion_t: record
    tag: tag_t;
    write_error: boolean;
    context: context_t;
  end;

var
  -- B register
  b_valid: boolean;
  b_id: id_t;
  b_error: boolean;

  -- Write ID table and its encoder register
  id_busy: array[id_t] of boolean;
  id_tag: array[id_t] of tag_t;
  id_avail: boolean;
  id_next: id_t;

  -- Tag table and its encoder register
  tag_busy: array[tag_t] of boolean;
  tag_avail: boolean;
  tag_next: tag_t;
  count: array[tag_t] of count_t;
  written: array[tag_t] of boolean;
  write_error: array[tag_t] of boolean;
  next: array[tag_t] of tag_t;

  -- Per-queue order lists
  occupied: array[queue_t] of boolean;
  head: array[queue_t] of tag_t;
  tail: array[queue_t] of tag_t;
  head_done: array[queue_t] of boolean;

  -- Done events, one edge old
  b_event_valid: boolean;
  b_event_tag: tag_t;
  w_event_valid: boolean;
  w_event_tag: tag_t;

  -- Job-end FIFO, context write register and context memory
  job_end_fifo: array[fifo_index_t] of context_t;
  job_end_count: fifo_count_t;
  write_valid: boolean;
  write_context: context_t;
  memory: array[tag_t] of context_t;

  -- Release pick and context read
  last_queue: queue_t;
  pick_valid: boolean;
  pick_tag: tag_t;
  pick_queue: queue_t;
  macro_valid: boolean;
  macro_tag: tag_t;
  macro_error: boolean;
  macro_data: context_t;
  read_valid: boolean;
  read_tag: tag_t;
  read_error: boolean;
  read_data: context_t;
  reserved: room_t;

  -- Completion register and its skid buffer
  skid: array[skid_index_t] of completion_t;
  skid_count: skid_count_t;
  completion_valid: boolean;
  completion: completion_t;

  -- DMA writer and host
  jobs: array[tag_t] of tag_t;
  job_count: order_count_t;
  planned: array[tag_t] of segments_t;
  issued: array[tag_t] of segments_t;
  host_pending: array[id_t] of boolean;
  host_tag: array[id_t] of tag_t;

  -- Reference state
  ref_queue: array[tag_t] of queue_t;
  ref_order: array[queue_t] of array[tag_t] of tag_t;
  ref_order_count: array[queue_t] of order_count_t;
  ref_outstanding: array[tag_t] of count_t;
  ref_error: array[tag_t] of boolean;
  ref_ended: array[tag_t] of boolean;
  ref_context: array[tag_t] of context_t;
  ref_taken: array[tag_t] of boolean;

function done(t: tag_t): boolean;
begin
  return written[t] & count[t] = 0;
end;

function segment_tag(): tag_t;
var found: boolean; result: tag_t;
begin
  found := false;
  for k: tag_t do
    if !found & k < job_count then
      if issued[jobs[k]] < planned[jobs[k]] then
        found := true;
        result := jobs[k];
      end;
    end;
  end;
  return result;
end;

function can_issue(): boolean;
begin
  return exists k: tag_t do k < job_count & issued[jobs[k]] < planned[jobs[k]] end;
end;

function reference_done(t: tag_t): boolean;
begin
  return ref_ended[t] & ref_outstanding[t] = 0 & ref_taken[t];
end;

procedure check_release(t: tag_t);
begin
  assert tag_busy[t] "released tag is free";
  assert reference_done(t) "packet released before it is done";
end;

procedure check_completion(c: completion_t);
var q: queue_t;
begin
  q := ref_queue[c.tag];
  assert reference_done(c.tag) "completion before the packet is done";
  assert ref_order_count[q] > 0 & ref_order[q][0] = c.tag "completion out of admission order";
  assert !isundefined(c.context.tag) "completion carries an unwritten context";
  assert c.context = ref_context[c.tag] "completion carries another packet's context";
  assert c.write_error = ref_error[c.tag] "completion write error wrong";
  for k: tag_t do
    if k + 1 < ref_order_count[q] then
      ref_order[q][k] := ref_order[q][k + 1];
    end;
  end;
  undefine ref_order[q][ref_order_count[q] - 1];
  ref_order_count[q] := ref_order_count[q] - 1;
end;

-- One clock edge: every register takes its next value from the present ones
procedure clock(
  alloc: boolean; alloc_queue: queue_t; alloc_segments: segments_t;
  issue: boolean; issue_tag: tag_t;
  response: boolean; response_id: id_t; response_error: boolean;
  job_end: boolean; end_context: context_t;
  ready: boolean);
var
  hit: boolean;
  b_tag: tag_t;
  issue_id: id_t;
  accept: boolean;
  write_taken: boolean;
  b_event_done: boolean;
  w_event_done: boolean;
  eligible: array[queue_t] of boolean;
  any_eligible: boolean;
  winner: queue_t;
  candidate: queue_t;
  landing: completion_t;
  out_free: boolean;
  found: boolean;
  -- next values
  n_id_busy: array[id_t] of boolean;
  n_id_tag: array[id_t] of tag_t;
  n_tag_busy: array[tag_t] of boolean;
  n_count: array[tag_t] of count_t;
  n_written: array[tag_t] of boolean;
  n_write_error: array[tag_t] of boolean;
  n_next: array[tag_t] of tag_t;
  n_occupied: array[queue_t] of boolean;
  n_head: array[queue_t] of tag_t;
  n_tail: array[queue_t] of tag_t;
  n_head_done: array[queue_t] of boolean;
  n_memory: array[tag_t] of context_t;
  n_fifo: array[fifo_index_t] of context_t;
  n_fifo_count: fifo_count_t;
  n_skid: array[skid_index_t] of completion_t;
  n_skid_count: skid_count_t;
begin
  n_id_busy := id_busy;
  n_id_tag := id_tag;
  n_tag_busy := tag_busy;
  n_count := count;
  n_written := written;
  n_write_error := write_error;
  n_next := next;
  n_occupied := occupied;
  n_head := head;
  n_tail := tail;
  n_head_done := head_done;
  n_memory := memory;
  n_fifo := job_end_fifo;
  n_fifo_count := job_end_count;
  n_skid := skid;
  n_skid_count := skid_count;

  accept := completion_valid & ready;

  -- Segment issue takes id_next
  if issue then
    issue_id := id_next;
    assert id_avail & !id_busy[issue_id] "issued write ID is outstanding";
    assert tag_busy[issue_tag] "segment for a free tag";
    n_id_busy[issue_id] := true;
    n_id_tag[issue_id] := issue_tag;
  end;

  -- One-cycle loop: ID table read, counter update, zero test
  hit := b_valid & id_busy[b_id];
  if hit then
    b_tag := id_tag[b_id];
    n_id_busy[b_id] := false;
    undefine n_id_tag[b_id];
    if b_error then
      n_write_error[b_tag] := true;
    end;
  end;
  for t: tag_t do
    if issue & issue_tag = t & !(hit & b_tag = t) then
      n_count[t] := count[t] + 1;
    elsif hit & b_tag = t & !(issue & issue_tag = t) then
      n_count[t] := count[t] - 1;
    end;
  end;

  -- Context write when the release read leaves the port free
  write_taken := write_valid & !pick_valid;
  assert !(write_taken & pick_valid) "context memory read and written in one cycle";
  if write_taken then
    n_memory[write_context.tag] := write_context;
    n_written[write_context.tag] := true;
    ref_taken[write_context.tag] := true;
  end;

  -- Job-end FIFO push
  if job_end then
    assert job_end_count < JOB_END_DEPTH "job end taken without room";
    n_fifo[n_fifo_count] := end_context;
    n_fifo_count := n_fifo_count + 1;
  end;

  -- Release pick, round robin over queues whose head is done
  b_event_done := b_event_valid & done(b_event_tag);
  any_eligible := false;
  for q: queue_t do
    eligible[q] := occupied[q]
      & (head_done[q] | (b_event_done & b_event_tag = head[q]))
      & !(pick_valid & pick_queue = q)
      & reserved < COMPLETION_ROOM;
    any_eligible := any_eligible | eligible[q];
  end;
  if any_eligible then
    found := false;
    for k: queue_t do
      candidate := (last_queue + 1 + k) % QUEUES;
      if !found & eligible[candidate] then
        found := true;
        winner := candidate;
      end;
    end;
    check_release(head[winner]);
  end;

  -- Per-queue lists: append, advance and the head's done state
  w_event_done := w_event_valid & done(w_event_tag);
  for q: queue_t do
    if pick_valid & pick_queue = q then
      if pick_tag = tail[q] then
        if alloc & alloc_queue = q then
          n_head[q] := tag_next;
          n_tail[q] := tag_next;
        else
          n_occupied[q] := false;
          undefine n_head[q];
          undefine n_tail[q];
        end;
        n_head_done[q] := false;
      else
        n_head[q] := next[pick_tag];
        n_head_done[q] := done(next[pick_tag]);
        if alloc & alloc_queue = q then
          n_next[tail[q]] := tag_next;
          n_tail[q] := tag_next;
        end;
      end;
    else
      if occupied[q] then
        n_head_done[q] := head_done[q]
          | (b_event_done & b_event_tag = head[q])
          | (w_event_done & w_event_tag = head[q]);
      end;
      if alloc & alloc_queue = q then
        if occupied[q] then
          n_next[tail[q]] := tag_next;
        else
          n_head[q] := tag_next;
          n_head_done[q] := false;
          n_occupied[q] := true;
        end;
        n_tail[q] := tag_next;
      end;
    end;
  end;

  -- Tag allocation
  if alloc then
    assert tag_avail & !tag_busy[tag_next] "allocated tag is in use";
    n_tag_busy[tag_next] := true;
    ref_queue[tag_next] := alloc_queue;
    ref_order[alloc_queue][ref_order_count[alloc_queue]] := tag_next;
    ref_order_count[alloc_queue] := ref_order_count[alloc_queue] + 1;
    ref_outstanding[tag_next] := 0;
    ref_error[tag_next] := false;
    ref_ended[tag_next] := false;
    ref_taken[tag_next] := false;
  end;

  -- Completion accepted: the tag is free and its fields idle
  if accept then
    check_completion(completion);
    n_tag_busy[completion.tag] := false;
    n_written[completion.tag] := false;
    n_write_error[completion.tag] := false;
    undefine n_next[completion.tag];
    undefine n_memory[completion.tag];
    undefine ref_queue[completion.tag];
    undefine ref_context[completion.tag];
    ref_taken[completion.tag] := false;
  end;

  -- Landing of read data in the completion register or the skid buffer
  out_free := !completion_valid | accept;
  if read_valid then
    landing.tag := read_tag;
    landing.write_error := read_error;
    landing.context := read_data;
  end;
  if out_free & skid_count > 0 then
    completion := skid[0];
    completion_valid := true;
    for k: skid_index_t do
      if k + 1 < skid_count then
        n_skid[k] := skid[k + 1];
      end;
    end;
    undefine n_skid[skid_count - 1];
    n_skid_count := skid_count - 1;
    if read_valid then
      n_skid[n_skid_count] := landing;
      n_skid_count := n_skid_count + 1;
    end;
  elsif out_free then
    if read_valid then
      completion := landing;
      completion_valid := true;
    else
      completion_valid := false;
      undefine completion;
    end;
  elsif read_valid then
    assert skid_count < COMPLETION_ROOM - 1 "read data lands with no room";
    n_skid[n_skid_count] := landing;
    n_skid_count := n_skid_count + 1;
  end;

  -- Read pipeline: pick, macro, wrapper register
  read_valid := macro_valid;
  if macro_valid then
    read_tag := macro_tag;
    read_error := macro_error;
    read_data := macro_data;
  else
    undefine read_tag;
    undefine read_error;
  end;
  macro_valid := pick_valid;
  if pick_valid then
    macro_tag := pick_tag;
    macro_error := write_error[pick_tag];
    macro_data := memory[pick_tag];
  else
    undefine macro_tag;
    undefine macro_error;
    undefine macro_data;
  end;
  if any_eligible then
    pick_valid := true;
    pick_tag := head[winner];
    pick_queue := winner;
    last_queue := winner;
  else
    pick_valid := false;
    undefine pick_tag;
    undefine pick_queue;
  end;
  reserved := reserved + (any_eligible ? 1 : 0) - (accept ? 1 : 0);

  -- Context write register loads from the FIFO
  w_event_valid := write_taken;
  if write_taken then
    w_event_tag := write_context.tag;
  else
    undefine w_event_tag;
  end;
  if (!write_valid | write_taken) & job_end_count > 0 then
    write_valid := true;
    write_context := job_end_fifo[0];
    for k: fifo_index_t do
      if k + 1 < n_fifo_count then
        n_fifo[k] := n_fifo[k + 1];
      end;
    end;
    undefine n_fifo[n_fifo_count - 1];
    n_fifo_count := n_fifo_count - 1;
  elsif write_taken then
    write_valid := false;
    undefine write_context;
  end;

  -- Done events for the next cycle
  b_event_valid := hit;
  if hit then
    b_event_tag := b_tag;
  else
    undefine b_event_tag;
  end;
  -- Encoders register a free entry, leaving out the one taken this cycle
  id_avail := false;
  undefine id_next;
  for i: id_t do
    if !id_avail & !id_busy[i] & !(issue & i = issue_id) then
      id_avail := true;
      id_next := i;
    end;
  end;
  tag_avail := false;
  found := false;
  for t: tag_t do
    if !found & !tag_busy[t] & !(alloc & t = tag_next) then
      found := true;
      tag_avail := true;
    end;
  end;
  if found then
    found := false;
    for t: tag_t do
      if !found & !tag_busy[t] & !(alloc & t = tag_next) then
        found := true;
        tag_next := t;
      end;
    end;
  else
    undefine tag_next;
  end;

  -- B register
  b_valid := response;
  if response then
    b_id := response_id;
    b_error := response_error;
  else
    undefine b_id;
    undefine b_error;
  end;

  id_busy := n_id_busy;
  id_tag := n_id_tag;
  tag_busy := n_tag_busy;
  count := n_count;
  written := n_written;
  write_error := n_write_error;
  next := n_next;
  occupied := n_occupied;
  head := n_head;
  tail := n_tail;
  head_done := n_head_done;
  memory := n_memory;
  job_end_fifo := n_fifo;
  job_end_count := n_fifo_count;
  skid := n_skid;
  skid_count := n_skid_count;
end;

-- Environment: splitter, DMA writer and host, after the edge
procedure environment(
  alloc: boolean; alloc_tag: tag_t; alloc_segments: segments_t;
  issue: boolean; issue_tag: tag_t; issue_id: id_t;
  response: boolean; response_id: id_t; response_error: boolean;
  job_end: boolean; end_context: context_t);
var
  t: tag_t;
begin
  if issue then
    issued[issue_tag] := issued[issue_tag] + 1;
    host_pending[issue_id] := true;
    host_tag[issue_id] := issue_tag;
    ref_outstanding[issue_tag] := ref_outstanding[issue_tag] + 1;
  end;
  if response then
    if host_pending[response_id] then
      t := host_tag[response_id];
      host_pending[response_id] := false;
      undefine host_tag[response_id];
      ref_outstanding[t] := ref_outstanding[t] - 1;
      if response_error then
        ref_error[t] := true;
      end;
    end;
  end;
  if job_end then
    t := end_context.tag;
    ref_ended[t] := true;
    ref_context[t] := end_context;
    undefine planned[t];
    undefine issued[t];
    for k: tag_t do
      if k + 1 < job_count then
        jobs[k] := jobs[k + 1];
      end;
    end;
    undefine jobs[job_count - 1];
    job_count := job_count - 1;
  end;
  if alloc then
    jobs[job_count] := alloc_tag;
    job_count := job_count + 1;
    planned[alloc_tag] := alloc_segments;
    issued[alloc_tag] := 0;
  end;
end;

-- Each rule is one clock cycle with one choice of inputs
ruleset alloc_choice: 0..QUEUES; alloc_segments: segments_t; issue: boolean;
        response_choice: 0..IDS; response_error: boolean; job_end: boolean; ready: boolean do
  rule "clock"
    (alloc_choice < QUEUES | alloc_segments = 0)
    & (response_choice = IDS
       | host_pending[response_choice]
       | (!response_error & b_valid & b_id = response_choice))
    & (completion_valid | !ready)
    & (alloc_choice = QUEUES | tag_avail)
    & (!issue | (id_avail & can_issue()))
    & (!job_end
       | (job_count > 0 & job_end_count < JOB_END_DEPTH
          & (issued[jobs[0]] = planned[jobs[0]]
             | (issue & segment_tag() = jobs[0] & issued[jobs[0]] + 1 = planned[jobs[0]]))))
  ==>
  var
    alloc: boolean;
    alloc_queue: queue_t;
    alloc_tag: tag_t;
    issue_tag: tag_t;
    issue_id: id_t;
    response: boolean;
    response_id: id_t;
    end_context: context_t;
  begin
    alloc := alloc_choice < QUEUES;
    if alloc then
      alloc_queue := alloc_choice;
      alloc_tag := tag_next;
    end;
    if issue then
      issue_tag := segment_tag();
      issue_id := id_next;
    end;
    response := response_choice < IDS;
    if response then
      response_id := response_choice;
    end;
    if job_end then
      end_context.tag := jobs[0];
    end;
    clock(alloc, alloc_queue, alloc_segments, issue, issue_tag, response, response_id,
          response_error, job_end, end_context, ready);
    environment(alloc, alloc_tag, alloc_segments, issue, issue_tag, issue_id, response,
                response_id, response_error, job_end, end_context);
  end;
end;

startstate
begin
  b_valid := false;
  undefine b_id;
  undefine b_error;
  for i: id_t do
    id_busy[i] := false;
    undefine id_tag[i];
    host_pending[i] := false;
    undefine host_tag[i];
  end;
  id_avail := true;
  id_next := 0;
  for t: tag_t do
    tag_busy[t] := false;
    count[t] := 0;
    written[t] := false;
    write_error[t] := false;
    undefine next[t];
    undefine memory[t];
    undefine jobs[t];
    undefine planned[t];
    undefine issued[t];
    undefine ref_queue[t];
    ref_outstanding[t] := 0;
    ref_error[t] := false;
    ref_ended[t] := false;
    undefine ref_context[t];
    ref_taken[t] := false;
  end;
  tag_avail := true;
  tag_next := 0;
  for q: queue_t do
    occupied[q] := false;
    undefine head[q];
    undefine tail[q];
    head_done[q] := false;
    undefine ref_order[q];
    ref_order_count[q] := 0;
  end;
  b_event_valid := false;
  undefine b_event_tag;
  w_event_valid := false;
  undefine w_event_tag;
  undefine job_end_fifo;
  job_end_count := 0;
  write_valid := false;
  undefine write_context;
  last_queue := QUEUES - 1;
  pick_valid := false;
  undefine pick_tag;
  undefine pick_queue;
  macro_valid := false;
  undefine macro_tag;
  undefine macro_error;
  undefine macro_data;
  read_valid := false;
  undefine read_tag;
  undefine read_error;
  undefine read_data;
  reserved := 0;
  undefine skid;
  skid_count := 0;
  completion_valid := false;
  undefine completion;
  job_count := 0;
end;

-- Properties

invariant "reserved completions match the pipeline"
  reserved = (pick_valid ? 1 : 0) + (macro_valid ? 1 : 0) + (read_valid ? 1 : 0)
    + skid_count + (completion_valid ? 1 : 0);

invariant "counter matches the writes outstanding"
  forall t: tag_t do
    tag_busy[t] -> count[t] = ref_outstanding[t]
      + (b_valid & id_busy[b_id] & id_tag[b_id] = t ? 1 : 0)
  end;

invariant "head done only when the head is done"
  forall q: queue_t do
    (occupied[q] & head_done[q] & !(pick_valid & pick_queue = q)) -> done(head[q])
  end;

invariant "an ID is outstanding only for a busy tag"
  forall i: id_t do id_busy[i] -> tag_busy[id_tag[i]] end;
