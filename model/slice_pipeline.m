-- rsu_slice pipeline, one clock rule firing per clk_core cycle
--
-- left out of this model:
-- 2 banks of 2 words (2 slots of 2 rows) and schedules of 1 to 3 steps, chosen
-- afresh for every tile. a value is the count of contributions added, not FP32
-- data, and a group is one lane. a last group's read marks its word undefined,
-- so a read that misses the next tile's first write is caught without a tile
-- number.
-- the crossbar sends a slot's groups in step order and a step's rows in any
-- order, and may start the next tile of a slot before the last one is released.
-- last and single groups enter the release fifo at E10 and its head leaves in
-- any cycle that the merge chooses; the sum_ register, merge credits and the
-- pairing of slices are left out. the release fifo holds 2 groups, a depth that
-- the plan leaves open. no scan, clock gating or reset in traffic.
-- with 2 words a bank the hazard check holds each write queue to one entry
-- and breaks every alternating run before its writes land, so BANK_STREAM
-- checks bank timing alone: every group reads and writes a word of its own,
-- and addresses and values are not modelled.
-- the clock rule is always enabled, so a slice that can never move again shows
-- up in the checker's stuttering deadlock check as a state that no rule changes.

const
  WORDS: 2;
  BANKS: 2;
  STEPS: 3;
  SLICE_QUEUE: 4;
  WRITE_QUEUE: 2;
  RELEASE_DEPTH: 2;

  -- bank read at E3 to bank write at E10
  DISTANCE: 7;

  BANK_STREAM: false;

type
  word_t: scalarset(WORDS);
  bank_t: scalarset(BANKS);
  step_t: 0..STEPS-1;
  length_t: 1..STEPS;
  value_t: 1..STEPS;
  op_t: enum { first, middle, last, single };
  queue_index_t: 0..SLICE_QUEUE-1;
  stage_t: 1..DISTANCE;
  write_index_t: 0..WRITE_QUEUE-1;

  group_t: record
    op: op_t;
    word: word_t;
    bank: bank_t;
    step: step_t;
  end;

  -- word and step are kept for writes only, bank for writes and for every
  -- BANK_STREAM group; a write stores its step plus one
  stage_entry_t: record
    op: op_t;
    word: word_t;
    bank: bank_t;
    step: step_t;
  end;

  write_t: record
    word: word_t;
    value: value_t;
  end;

  source_slot_t: record
    length: length_t;
    step: step_t;
    sent: array [bank_t] of boolean;
  end;

var
  queue: array [queue_index_t] of group_t;
  queue_count: 0..SLICE_QUEUE;
  pipe: array [stage_t] of stage_entry_t;
  write_queue: array [bank_t] of array [write_index_t] of write_t;
  write_count: array [bank_t] of 0..WRITE_QUEUE;
  memory: array [bank_t] of array [word_t] of value_t;
  release_reserved: 0..RELEASE_DEPTH;
  release_count: 0..RELEASE_DEPTH;

  group_credits: 0..SLICE_QUEUE;
  group_credit_pulse: boolean;
  slots: array [word_t] of source_slot_t;

function reads(op: op_t): boolean;
begin
  return op = middle | op = last;
end;

function writes(op: op_t): boolean;
begin
  return op = first | op = middle;
end;

function releases(op: op_t): boolean;
begin
  return op = last | op = single;
end;

-- issue checks on the queue head

function hazard(g: group_t): boolean;
begin
  if BANK_STREAM | g.op = single then
    return false;
  endif;
  if exists i: stage_t do
    !isundefined(pipe[i].op) & writes(pipe[i].op) & pipe[i].bank = g.bank & pipe[i].word = g.word
  endexists then
    return true;
  endif;
  return exists i: write_index_t do
    i < write_count[g.bank] & write_queue[g.bank][i].word = g.word
  endexists;
end;

function bank_reserved(g: group_t): boolean;
begin
  return reads(g.op) & write_count[g.bank] = WRITE_QUEUE;
end;

function release_full(g: group_t): boolean;
begin
  return releases(g.op) & release_reserved = RELEASE_DEPTH;
end;

function may_issue(): boolean;
begin
  if queue_count = 0 then
    return false;
  endif;
  return !hazard(queue[0]) & !bank_reserved(queue[0]) & !release_full(queue[0]);
end;

-- an issue on this bank continues a run of alternating banks through every stage
function alternating(bank: bank_t): boolean;
begin
  return forall i: stage_t do
    !isundefined(pipe[i].bank) & ((pipe[i].bank = bank) = (i % 2 = 0))
  endforall;
end;

procedure push_write(b: bank_t; e: stage_entry_t);
begin
  assert write_count[b] < WRITE_QUEUE "write queue overflow";
  if !BANK_STREAM then
    write_queue[b][write_count[b]].word := e.word;
    write_queue[b][write_count[b]].value := e.step + 1;
  endif;
  write_count[b] := write_count[b] + 1;
end;

procedure pop_write(b: bank_t);
begin
  if !BANK_STREAM then
    memory[b][write_queue[b][0].word] := write_queue[b][0].value;
  endif;
  for i: 0..WRITE_QUEUE-2 do
    write_queue[b][i] := write_queue[b][i+1];
  endfor;
  undefine write_queue[b][WRITE_QUEUE-1];
  write_count[b] := write_count[b] - 1;
end;

-- one clock edge, all decisions on the state before it
procedure clock_edge(drain: boolean);
var issue: boolean;
var head: group_t;
var out: stage_entry_t;
var entry: stage_entry_t;
var reading: boolean;
var writing: boolean;
begin
  issue := may_issue();
  if issue then
    head := queue[0];
  endif;
  out := pipe[DISTANCE];

  -- bank ports, reads first
  for b: bank_t do
    reading := issue & reads(head.op) & head.bank = b;
    writing := !isundefined(out.op) & writes(out.op) & out.bank = b;

    if reading & !BANK_STREAM then
      assert !isundefined(memory[b][head.word]) "read of a word that holds no partial sum";
      assert memory[b][head.word] = head.step "read misses the latest write of its address";
      if head.op = last then
        undefine memory[b][head.word];
      endif;
    endif;

    if reading & writing then
      assert !alternating(b) "alternating stream meets its own write";
      push_write(b, out);
    elsif !reading & write_count[b] > 0 then
      pop_write(b);
      if writing then
        push_write(b, out);
      endif;
    elsif writing & !BANK_STREAM then
      memory[b][out.word] := out.step + 1;
    endif;
  endfor;

  -- release fifo
  if drain then
    release_count := release_count - 1;
    release_reserved := release_reserved - 1;
  endif;
  if !isundefined(out.op) & releases(out.op) then
    assert release_count < RELEASE_DEPTH "release fifo overflow";
    release_count := release_count + 1;
  endif;

  -- pipeline advance
  for i := DISTANCE to 2 by -1 do
    pipe[i] := pipe[i-1];
  endfor;
  undefine pipe[1];
  if issue then
    entry.op := head.op;
    if head.op != single & (BANK_STREAM | writes(head.op)) then
      entry.bank := head.bank;
    endif;
    if writes(head.op) & !BANK_STREAM then
      entry.word := head.word;
      entry.step := head.step;
    endif;
    pipe[1] := entry;
    if releases(head.op) then
      release_reserved := release_reserved + 1;
    endif;

    for i: 0..SLICE_QUEUE-2 do
      queue[i] := queue[i+1];
    endfor;
    undefine queue[SLICE_QUEUE-1];
    queue_count := queue_count - 1;
  endif;

  -- credits back to the crossbar
  if group_credit_pulse then
    group_credits := group_credits + 1;
  endif;
  group_credit_pulse := issue;
end;

procedure push_group(g: group_t);
begin
  assert queue_count < SLICE_QUEUE "input queue overflow";
  queue[queue_count] := g;
  queue_count := queue_count + 1;
  group_credits := group_credits - 1;
end;

startstate "reset"
begin
  undefine queue;
  queue_count := 0;
  undefine pipe;
  undefine write_queue;
  undefine memory;
  for b: bank_t do
    write_count[b] := 0;
  endfor;
  release_reserved := 0;
  release_count := 0;

  group_credits := SLICE_QUEUE;
  group_credit_pulse := false;
  undefine slots;
end;

-- clock edges; drain set means that the release merge takes the head of the
-- release fifo

ruleset drain: boolean do
  rule "clock, no group sent"
    !drain | release_count > 0
  ==>
  begin
    clock_edge(drain);
  end;
end;

-- n is the number of steps of a new tile, taken when its first group is sent;
-- later groups of the tile fire only with n = STEPS, so a send is not repeated
-- once for every n

ruleset q: word_t; r: bank_t; n: length_t; drain: boolean do
  rule "clock, group sent"
    !BANK_STREAM & group_credits > 0 & (!drain | release_count > 0)
    & (isundefined(slots[q].length) | (n = STEPS & !slots[q].sent[r]))
  ==>
  var g: group_t;
  begin
    if isundefined(slots[q].length) then
      slots[q].length := n;
      slots[q].step := 0;
      for x: bank_t do
        slots[q].sent[x] := false;
      endfor;
    endif;

    g.word := q;
    g.bank := r;
    g.step := slots[q].step;
    if slots[q].length = 1 then
      g.op := single;
    elsif slots[q].step = 0 then
      g.op := first;
    elsif slots[q].step = slots[q].length - 1 then
      g.op := last;
    else
      g.op := middle;
    endif;

    clock_edge(drain);
    push_group(g);

    slots[q].sent[r] := true;
    if forall x: bank_t do slots[q].sent[x] endforall then
      if slots[q].step = slots[q].length - 1 then
        undefine slots[q];
      else
        slots[q].step := slots[q].step + 1;
        for x: bank_t do
          slots[q].sent[x] := false;
        endfor;
      endif;
    endif;
  end;
end;

ruleset r: bank_t do
  rule "clock, stream group sent"
    BANK_STREAM & group_credits > 0
  ==>
  var g: group_t;
  begin
    g.op := middle;
    g.bank := r;
    clock_edge(false);
    push_group(g);
  end;
end;

-- properties

invariant "group credits conserved"
  group_credits + queue_count + (group_credit_pulse ? 1 : 0) = SLICE_QUEUE;

-- reached cases

cover "issue held by the hazard check"
  BANK_STREAM | (queue_count > 0 & hazard(queue[0]));

cover "issue held by the release reservation"
  BANK_STREAM | (queue_count > 0 & !hazard(queue[0]) & release_full(queue[0]));

cover "write waits in a write queue"
  exists b: bank_t do write_count[b] > 0 endexists;

cover "input queue full"
  queue_count = SLICE_QUEUE;

cover "issue held by a full write queue"
  !BANK_STREAM | (queue_count > 0 & bank_reserved(queue[0]));

cover "alternating run reaches the write stage"
  !BANK_STREAM | (queue_count > 0 & may_issue() & alternating(queue[0].bank));
