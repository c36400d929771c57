-- Pelister-SR phase protocol

const
  STEPS: 3;
  MAX_SPIKES: 2;
  MAX_POSTS: 1;
  MAX_REMOTE: 1;
  PIPE_DEPTH: 1;
  QUEUE_DEPTH: 2;
  LINK_DEPTH: 2;
  MAX_DEPTH: 2;
  LINK_ENABLED: true;

  -- Faulty variants. To run one, copy this file with exactly one of these set
  -- to true and check it as usual (make model-faults does this). Each must
  -- end in an error.
  BUG_INPUT_OPEN: false;
  BUG_SKIP_LINK_DONE: false;

type
  step_t: 0..STEPS-1;
  port_t: enum { P0, P1, CL };
  phase_t: enum { IDLE, FWD, REV };
  kind_t: enum { SPIKE, POST, FWD_EVENT, REV_EVENT, END_FWD, END_REV };

  word_t: record
    kind: kind_t;
    step: step_t;
  end;

  fifo_t: record
    count: 0..MAX_DEPTH;
    slot: array[1..MAX_DEPTH] of word_t;
  end;

var
  seq: record
    phase: phase_t;
    step: step_t;
  end;

  cluster: array[port_t] of record
    step: step_t;
    reverse: boolean;
    sent: 0..MAX_SPIKES;
  end;

  pipe: array[port_t] of fifo_t;
  queue: array[port_t] of array[port_t] of fifo_t;
  seen_fwd: array[port_t] of array[port_t] of boolean;
  seen_rev: array[port_t] of array[port_t] of boolean;

  chip_out: record
    held: array[port_t] of boolean;
    sent: boolean;
    accepted: boolean;
  end;

  chip_in: record
    ready: boolean;
    fwd_marker: boolean;
    rev_marker: boolean;
  end;

  link_out: fifo_t;
  link_in: fifo_t;

  remote: record
    step: step_t;
    sent: 0..MAX_REMOTE;
    marker_sent: boolean;
    accepted: boolean;
    closed: boolean;
  end;

  -- Checker state, not hardware
  pending_fwd: array[port_t] of 0..7;
  pending_rev: array[port_t] of 0..3;
  pending_link: 0..7;

-- Queue helpers
function room(q: fifo_t; depth: 1..MAX_DEPTH): boolean;
begin
  return q.count < depth;
end;

procedure push(var q: fifo_t; kind: kind_t; tag: step_t);
begin
  q.count := q.count + 1;
  q.slot[q.count].kind := kind;
  q.slot[q.count].step := tag;
end;

procedure pop(var q: fifo_t);
begin
  for i := 1 to MAX_DEPTH - 1 do
    if i < q.count then
      q.slot[i] := q.slot[i + 1];
    end;
  end;
  undefine q.slot[q.count];
  q.count := q.count - 1;
end;

function next_step(s: step_t): step_t;
begin
  return (s + 1) % STEPS;
end;

-- Phase done reports
function idle_inputs(p: port_t): boolean;
begin
  return pipe[p].count = 0
       & queue[P0][p].count = 0 & queue[P1][p].count = 0
       & queue[CL][p].count = 0;
end;

function forward_done(p: port_t): boolean;
begin
  return seen_fwd[p][P0] & seen_fwd[p][P1] & seen_fwd[p][CL] & idle_inputs(p);
end;

function reverse_done(p: port_t): boolean;
begin
  return seen_rev[p][P0] & seen_rev[p][P1] & seen_rev[p][CL] & idle_inputs(p);
end;

function link_done(): boolean;
begin
  if LINK_ENABLED then
    return chip_out.accepted;
  else
    return chip_out.held[P0] & chip_out.held[P1];
  end;
end;

startstate
  seq.phase := IDLE;
  seq.step := 0;

  for p: port_t do
    for o: port_t do
      queue[p][o].count := 0;
    end;
    if p != CL then
      cluster[p].step := 0;
      cluster[p].reverse := false;
      cluster[p].sent := 0;
      pipe[p].count := 0;
      chip_out.held[p] := false;
      pending_fwd[p] := 0;
      pending_rev[p] := 0;
      for s: port_t do
        seen_fwd[p][s] := false;
        seen_rev[p][s] := false;
      end;
    end;
  end;

  chip_out.sent := false;
  chip_out.accepted := false;
  chip_in.ready := BUG_INPUT_OPEN;
  chip_in.fwd_marker := false;
  chip_in.rev_marker := false;
  link_out.count := 0;
  link_in.count := 0;

  remote.step := 0;
  remote.sent := 0;
  remote.marker_sent := false;
  remote.accepted := false;
  remote.closed := false;

  pending_link := 0;
end;

-- Sequencer
rule "sequencer opens FWD"
  seq.phase = IDLE
==>
  seq.phase := FWD;
  for p: port_t do
    if p != CL then
      chip_out.held[p] := false;
      for s: port_t do
        seen_fwd[p][s] := false;
        seen_rev[p][s] := false;
      end;
    end;
  end;
  chip_out.sent := false;
  chip_out.accepted := false;
  chip_in.ready := LINK_ENABLED;
  chip_in.fwd_marker := false;
  chip_in.rev_marker := false;
end;

rule "sequencer opens REV"
  seq.phase = FWD & forward_done(P0) & forward_done(P1)
  & (BUG_SKIP_LINK_DONE | link_done())
==>
  seq.phase := REV;
end;

-- Scrub takes no time here, so the step closes as soon as REV is done.
rule "sequencer closes step"
  seq.phase = REV & reverse_done(P0) & reverse_done(P1)
==>
  for p: port_t do
    if p != CL then
      assert pending_fwd[p] = 0 & pending_rev[p] = 0
        "event of this step never delivered";
    end;
  end;
  assert !LINK_ENABLED | chip_out.sent "step closed without a link marker";

  seq.phase := IDLE;
  seq.step := next_step(seq.step);
end;

-- Cluster into partition input
procedure accept(p: port_t; kind: kind_t);
begin
  assert cluster[p].step = seq.step "input accepted a word of another step";
  push(pipe[p], kind, cluster[p].step);
end;

ruleset p: port_t do
  rule "input accepts spike"
    p != CL & seq.phase = FWD & !cluster[p].reverse
    & cluster[p].sent < MAX_SPIKES & room(pipe[p], PIPE_DEPTH)
  ==>
    accept(p, SPIKE);
    cluster[p].sent := cluster[p].sent + 1;
  end;

  rule "input accepts end of forward"
    p != CL & seq.phase = FWD & !cluster[p].reverse & room(pipe[p], PIPE_DEPTH)
  ==>
    accept(p, END_FWD);
    cluster[p].reverse := true;
    cluster[p].sent := 0;
  end;

  rule "input accepts post spike"
    p != CL & seq.phase = REV & cluster[p].reverse
    & cluster[p].sent < MAX_POSTS & room(pipe[p], PIPE_DEPTH)
  ==>
    accept(p, POST);
    cluster[p].sent := cluster[p].sent + 1;
  end;

  rule "input accepts end of reverse"
    p != CL & seq.phase = REV & cluster[p].reverse & room(pipe[p], PIPE_DEPTH)
  ==>
    accept(p, END_REV);
    cluster[p].reverse := false;
    cluster[p].sent := 0;
    cluster[p].step := next_step(cluster[p].step);
  end;
end;

-- Lookup into crossbar
ruleset p: port_t; to_p0: boolean; to_p1: boolean; to_cl: boolean do
  rule "lookup routes spike"
    p != CL & pipe[p].count > 0 & pipe[p].slot[1].kind = SPIKE
    & (to_p0 | to_p1 | to_cl)
    & (!to_p0 | room(queue[p][P0], QUEUE_DEPTH))
    & (!to_p1 | room(queue[p][P1], QUEUE_DEPTH))
    & (!to_cl | room(queue[p][CL], QUEUE_DEPTH))
  ==>
  var tag: step_t;
  begin
    tag := pipe[p].slot[1].step;
    pop(pipe[p]);
    if to_p0 then
      push(queue[p][P0], FWD_EVENT, tag);
      pending_fwd[P0] := pending_fwd[P0] + 1;
    end;
    if to_p1 then
      push(queue[p][P1], FWD_EVENT, tag);
      pending_fwd[P1] := pending_fwd[P1] + 1;
    end;
    if to_cl then
      push(queue[p][CL], FWD_EVENT, tag);
      pending_link := pending_link + 1;
    end;
  end;
end;

ruleset p: port_t; to_p0: boolean; to_p1: boolean do
  rule "lookup routes post spike"
    p != CL & pipe[p].count > 0 & pipe[p].slot[1].kind = POST
    & (to_p0 | to_p1)
    & (!to_p0 | room(queue[p][P0], QUEUE_DEPTH))
    & (!to_p1 | room(queue[p][P1], QUEUE_DEPTH))
  ==>
  var tag: step_t;
  begin
    tag := pipe[p].slot[1].step;
    pop(pipe[p]);
    if to_p0 then
      push(queue[p][P0], REV_EVENT, tag);
      pending_rev[P0] := pending_rev[P0] + 1;
    end;
    if to_p1 then
      push(queue[p][P1], REV_EVENT, tag);
      pending_rev[P1] := pending_rev[P1] + 1;
    end;
  end;
end;

ruleset p: port_t do
  rule "lookup writes marker"
    p != CL & pipe[p].count > 0
    & (pipe[p].slot[1].kind = END_FWD | pipe[p].slot[1].kind = END_REV)
    & room(queue[p][P0], QUEUE_DEPTH) & room(queue[p][P1], QUEUE_DEPTH)
    & room(queue[p][CL], QUEUE_DEPTH)
  ==>
  var w: word_t;
  begin
    w := pipe[p].slot[1];
    pop(pipe[p]);
    push(queue[p][P0], w.kind, w.step);
    push(queue[p][P1], w.kind, w.step);
    push(queue[p][CL], w.kind, w.step);
  end;
end;

-- Partition output
ruleset s: port_t; o: port_t do
  rule "partition takes word"
    o != CL & queue[s][o].count > 0
  ==>
  var w: word_t;
  begin
    w := queue[s][o].slot[1];
    pop(queue[s][o]);
    switch w.kind
    case FWD_EVENT:
      assert seq.phase = FWD & w.step = seq.step
        "forward event delivered outside its step";
      pending_fwd[o] := pending_fwd[o] - 1;
    case REV_EVENT:
      assert pending_fwd[o] = 0 "reverse event ahead of a forward event";
      assert seq.phase = REV & w.step = seq.step
        "reverse event delivered outside its step";
      pending_rev[o] := pending_rev[o] - 1;
    case END_FWD:
      if seq.phase != FWD | seen_fwd[o][s] then
        error "wrong-phase or repeated forward marker";
      end;
      assert w.step = seq.step "forward marker of another step";
      seen_fwd[o][s] := true;
    case END_REV:
      if seq.phase != REV | seen_rev[o][s] then
        error "wrong-phase or repeated reverse marker";
      end;
      assert pending_fwd[o] = 0 "reverse marker ahead of a forward event";
      assert w.step = seq.step "reverse marker of another step";
      seen_rev[o][s] := true;
    else
      error "unexpected word at partition output";
    end;
  end;
end;

-- Chip-link output
ruleset s: port_t do
  rule "chip-link output takes word"
    s != CL & queue[s][CL].count > 0
    & (queue[s][CL].slot[1].kind != FWD_EVENT | !LINK_ENABLED
       | room(link_out, LINK_DEPTH))
  ==>
  var w: word_t;
  begin
    w := queue[s][CL].slot[1];
    pop(queue[s][CL]);
    switch w.kind
    case FWD_EVENT:
      if LINK_ENABLED then
        push(link_out, FWD_EVENT, w.step);
      end;
      pending_link := pending_link - 1;
    case END_FWD:
      if chip_out.held[s] then
        error "repeated forward marker at chip-link output";
      end;
      assert w.step = seq.step "stale forward marker at chip-link output";
      chip_out.held[s] := true;
    case END_REV:
    else
      error "unexpected word at chip-link output";
    end;
  end;
end;

rule "chip-link output sends marker"
  LINK_ENABLED & chip_out.held[P0] & chip_out.held[P1] & !chip_out.sent
  & room(link_out, LINK_DEPTH)
==>
  assert pending_link = 0 "link marker ahead of a forward event";
  push(link_out, END_FWD, seq.step);
  chip_out.sent := true;
end;

-- Remote chip
rule "remote sends event"
  LINK_ENABLED & !remote.marker_sent & remote.sent < MAX_REMOTE
  & room(link_in, LINK_DEPTH)
==>
  push(link_in, FWD_EVENT, remote.step);
  remote.sent := remote.sent + 1;
end;

rule "remote sends marker"
  LINK_ENABLED & !remote.marker_sent & room(link_in, LINK_DEPTH)
==>
  push(link_in, END_FWD, remote.step);
  remote.marker_sent := true;
end;

rule "remote takes word"
  LINK_ENABLED & link_out.count > 0 & !remote.closed
==>
var w: word_t;
begin
  w := link_out.slot[1];
  pop(link_out);
  assert w.step = remote.step "remote received a word of another step";
  if w.kind = END_FWD then
    remote.closed := true;
    chip_out.accepted := true;
  end;
end;

-- The remote REV and scrub phases are folded into this rule.
rule "remote advances"
  remote.marker_sent & remote.accepted & remote.closed
==>
  remote.step := next_step(remote.step);
  remote.sent := 0;
  remote.marker_sent := false;
  remote.accepted := false;
  remote.closed := false;
end;

-- Chip-link input
ruleset to_p0: boolean; to_p1: boolean do
  rule "chip-link input takes event"
    LINK_ENABLED & chip_in.ready & link_in.count > 0
    & link_in.slot[1].kind = FWD_EVENT
    & (to_p0 | to_p1)
    & (!to_p0 | room(queue[CL][P0], QUEUE_DEPTH))
    & (!to_p1 | room(queue[CL][P1], QUEUE_DEPTH))
  ==>
  var tag: step_t;
  begin
    tag := link_in.slot[1].step;
    pop(link_in);
    if to_p0 then
      push(queue[CL][P0], FWD_EVENT, tag);
      pending_fwd[P0] := pending_fwd[P0] + 1;
    end;
    if to_p1 then
      push(queue[CL][P1], FWD_EVENT, tag);
      pending_fwd[P1] := pending_fwd[P1] + 1;
    end;
  end;
end;

rule "chip-link input takes marker"
  LINK_ENABLED & chip_in.ready & link_in.count > 0
  & link_in.slot[1].kind = END_FWD
  & room(queue[CL][P0], QUEUE_DEPTH) & room(queue[CL][P1], QUEUE_DEPTH)
==>
var tag: step_t;
begin
  tag := link_in.slot[1].step;
  pop(link_in);
  push(queue[CL][P0], END_FWD, tag);
  push(queue[CL][P1], END_FWD, tag);
  chip_in.ready := false;
  remote.accepted := true;
end;

rule "chip-link input issues forward marker"
  !LINK_ENABLED & seq.phase = FWD & !chip_in.fwd_marker
  & room(queue[CL][P0], QUEUE_DEPTH) & room(queue[CL][P1], QUEUE_DEPTH)
==>
  push(queue[CL][P0], END_FWD, seq.step);
  push(queue[CL][P1], END_FWD, seq.step);
  chip_in.fwd_marker := true;
end;

rule "chip-link input issues reverse marker"
  seq.phase = REV & !chip_in.rev_marker
  & room(queue[CL][P0], QUEUE_DEPTH) & room(queue[CL][P1], QUEUE_DEPTH)
==>
  push(queue[CL][P0], END_REV, seq.step);
  push(queue[CL][P1], END_REV, seq.step);
  chip_in.rev_marker := true;
end;

-- Progress
liveness "local steps keep closing" seq.phase = IDLE;
liveness "remote steps keep advancing" !remote.marker_sent & remote.sent = 0;

-- Scenarios that must occur
cover "remote runs a step ahead"
  !LINK_ENABLED | remote.step = next_step(seq.step);
cover "remote word waits for the next local step"
  !LINK_ENABLED | link_in.count > 0 & link_in.slot[1].step != seq.step;
cover "remote event reaches a partition"
  !LINK_ENABLED | queue[CL][P1].count > 0 & queue[CL][P1].slot[1].kind = FWD_EVENT;
cover "cluster word waits for the next step" cluster[P0].step != seq.step;
cover "reverse event crosses partitions"
  queue[P0][P1].count > 0 & queue[P0][P1].slot[1].kind = REV_EVENT;
