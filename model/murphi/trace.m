-- Pelister-SR trace pipeline

const
  WORDS: 2;
  MAX_VALUE: 3;
  INCREMENT: 1;
  LAST_STEP: 1;

  -- Faulty variants. To run one, copy this file with exactly one of these set
  -- to true and check it as usual (make model-faults does this). Each must
  -- end in an error.
  BUG_FORWARD_TWO: false;
  BUG_CONFIG_NO_DRAIN: false;

type
  -- With two words each bank holds one word, so the word address also names
  -- the bank and the addresses are symmetric.
  address_t: scalarset(WORDS);
  value_t: 0..MAX_VALUE;
  step_t: 0..LAST_STEP;
  half_t: 0..1;
  kind_t: enum { INC_EVEN, INC_ODD, DECAY };

  trace_t: record
    value: value_t;
    stamp: step_t;
  end;

  word_t: array[half_t] of trace_t;

  stage_t: record
    valid: boolean;
    kind: kind_t;
    address: address_t;
    data: word_t;
    expected_input: word_t;
    expected_result: word_t;
  end;

  result_t: record
    valid: boolean;
    address: address_t;
    data: word_t;
  end;

var
  step: step_t;
  bank: array[address_t] of word_t;
  read_stage: stage_t;
  data_stage: stage_t;
  decay_stage: stage_t;
  history: array[1..3] of result_t;
  reference: array[address_t] of word_t;

-- Abstract decay, halving whenever the stamp is behind the step
function decay(w: word_t): word_t;
var d: word_t;
begin
  for h: half_t do
    if w[h].stamp = step then
      d[h].value := w[h].value;
    else
      d[h].value := w[h].value / 2;
    end;
    d[h].stamp := step;
  end;
  return d;
end;

function saturate(v: 0..MAX_VALUE + INCREMENT): value_t;
begin
  return (v > MAX_VALUE) ? MAX_VALUE : v;
end;

function add(w: word_t; kind: kind_t): word_t;
var r: word_t;
begin
  r := w;
  if kind = INC_EVEN then
    r[0].value := saturate(w[0].value + INCREMENT);
  elsif kind = INC_ODD then
    r[1].value := saturate(w[1].value + INCREMENT);
  end;
  return r;
end;

function pipeline_empty(): boolean;
begin
  return !read_stage.valid & !data_stage.valid & !decay_stage.valid;
end;

-- Newest in-flight result for this address, 0 if none
function forward_hit(a: address_t; depth: 1..3): 0..3;
begin
  for i := 1 to 3 do
    if i <= depth & history[i].valid then
      if history[i].address = a then
        return i;
      end;
    end;
  end;
  return 0;
end;

procedure clear_stage(var s: stage_t);
begin
  undefine s;
  s.valid := false;
end;

procedure clear_result(var r: result_t);
begin
  undefine r;
  r.valid := false;
end;

-- One clock cycle, the new command (if any) already in fresh
procedure clock(fresh: stage_t);
var
  input: word_t;
  result: word_t;
  hit: 0..3;
begin
  -- Add stage
  if decay_stage.valid then
    hit := forward_hit(decay_stage.address, BUG_FORWARD_TWO ? 2 : 3);
    if hit = 0 then
      input := decay_stage.data;
    else
      input := history[hit].data;
    end;
    assert input = decay_stage.expected_input "update did not see the latest value";
    result := add(input, decay_stage.kind);
    assert result = decay_stage.expected_result "write-back differs from reference";
  end;

  -- Write port B and the write-back register
  history[3] := history[2];
  history[2] := history[1];
  if decay_stage.valid then
    bank[decay_stage.address] := result;
    history[1].valid := true;
    history[1].address := decay_stage.address;
    history[1].data := result;
  else
    clear_result(history[1]);
  end;

  -- Advance stages
  decay_stage := data_stage;
  if decay_stage.valid then
    decay_stage.data := decay(data_stage.data);
  end;
  data_stage := read_stage;
  read_stage := fresh;

  -- Drop results that no command still in flight can be forwarded
  if !decay_stage.valid then
    clear_result(history[3]);
  end;
  if !decay_stage.valid & !data_stage.valid then
    clear_result(history[2]);
  end;
  if pipeline_empty() then
    clear_result(history[1]);
  end;
end;

procedure idle();
var none: stage_t;
begin
  clear_stage(none);
  clock(none);
end;

startstate
  step := 0;
  for a: address_t do
    for h: half_t do
      reference[a][h].value := 0;
      reference[a][h].stamp := 0;
    end;
    bank[a] := reference[a];
  end;
  clear_stage(read_stage);
  clear_stage(data_stage);
  clear_stage(decay_stage);
  for i := 1 to 3 do
    clear_result(history[i]);
  end;
end;

-- Update commands
ruleset kind: kind_t; a: address_t do
  rule "issue update"
    true
  ==>
  var fresh: stage_t;
  begin
    -- Read port A before this cycle's port B write lands
    fresh.valid := true;
    fresh.kind := kind;
    fresh.address := a;
    fresh.data := bank[a];
    fresh.expected_input := decay(reference[a]);
    fresh.expected_result := add(fresh.expected_input, kind);
    reference[a] := fresh.expected_result;
    clock(fresh);
  end;
end;

-- An idle cycle also stands for a stall without write-back credit.
rule "idle cycle"
  true
==>
  idle();
end;

-- Configuration access
ruleset a: address_t do
  rule "configuration read"
    BUG_CONFIG_NO_DRAIN | pipeline_empty()
  ==>
    assert bank[a] = reference[a] "configuration read differs from reference";
    idle();
  end;
end;

ruleset a: address_t; even: value_t; odd: value_t do
  rule "configuration write"
    BUG_CONFIG_NO_DRAIN | pipeline_empty()
  ==>
  var w: word_t;
  begin
    w[0].value := even;
    w[0].stamp := step;
    w[1].value := odd;
    w[1].stamp := step;
    bank[a] := w;
    reference[a] := w;
    idle();
  end;
end;

-- Step number changes only between phases, with the pipeline empty.
rule "next step"
  pipeline_empty() & step < LAST_STEP
==>
  step := step + 1;
end;

invariant "drained SRAM matches reference"
  pipeline_empty() -> forall a: address_t do bank[a] = reference[a] end;

cover "same-cycle read and write forwarded"
  decay_stage.valid & history[3].valid & history[3].address = decay_stage.address
  & (!history[1].valid | history[1].address != decay_stage.address)
  & (!history[2].valid | history[2].address != decay_stage.address);
cover "back-to-back updates to one word"
  read_stage.valid & data_stage.valid & read_stage.address = data_stage.address;
cover "decay across a step"
  step = LAST_STEP & read_stage.valid & read_stage.data[0].stamp != step;
