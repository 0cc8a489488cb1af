const
  PIPES: 2;
  BEATS: 2;
  MEMORY_DROPS_ON_RESET: true;

type
  pipe_t: 0..PIPES-1;
  line_t: scalarset(2);
  beat_t: 0..BEATS-1;
  count_t: 0..BEATS;
  passed_t: 0..PIPES;

  pipe_state_t: enum { P_RESET, P_IDLE, P_MISS, P_FILL };

  pipe_rec: record
    state: pipe_state_t;
    line: line_t;
    count: count_t;
    err: boolean;
  end;

  request_rec: record
    valid: boolean;
    line: line_t;
  end;

  ar_rec: record
    valid: boolean;
    id: pipe_t;
    line: line_t;
  end;

  burst_rec: record
    valid: boolean;
    line: line_t;
    next: beat_t;
    err: boolean;
    epoch: boolean;
  end;

var
  pipe: array[pipe_t] of pipe_rec;

  -- top and its AXI master
  top_reset: boolean;
  request: array[pipe_t] of request_rec;
  issued: array[pipe_t] of boolean;
  ar: ar_rec;
  round_robin: pipe_t;
  passed: array[pipe_t] of passed_t;

  -- memory, one burst per ID
  burst: array[pipe_t] of burst_rec;

  reset_done: boolean;

procedure clear_pipe(p: pipe_t; s: pipe_state_t);
begin
  pipe[p].state := s;
  undefine pipe[p].line;
  undefine pipe[p].count;
  undefine pipe[p].err;
end;

procedure clear_request(p: pipe_t);
begin
  request[p].valid := false;
  undefine request[p].line;
end;

procedure clear_ar();
begin
  ar.valid := false;
  undefine ar.id;
  undefine ar.line;
end;

procedure clear_burst(id: pipe_t);
begin
  burst[id].valid := false;
  undefine burst[id].line;
  undefine burst[id].next;
  undefine burst[id].err;
  undefine burst[id].epoch;
end;

procedure enter_reset();
begin
  for p: pipe_t do
    clear_pipe(p, P_RESET);
    clear_request(p);
    issued[p] := false;
    passed[p] := 0;
  end;
  top_reset := true;
  clear_ar();
  round_robin := 0;
end;

startstate "power-up"
begin
  enter_reset();
  for id: pipe_t do
    clear_burst(id);
  end;
  reset_done := false;
end;

-- reset and its release

-- one reset per run is enough, because everything reachable before it is
-- reachable again after it with no reset left, so liveness cannot lean on it
rule "rst_n asserted"
  !reset_done
==>
begin
  cover "reset with a burst in flight" exists id: pipe_t do burst[id].valid end;
  enter_reset();
  if MEMORY_DROPS_ON_RESET then
    for id: pipe_t do
      clear_burst(id);
    end;
  end;
  reset_done := true;
end;

rule "top leaves reset"
  top_reset
==>
begin
  top_reset := false;
end;

-- pipes restart later because they synchronize the reset again
ruleset p: pipe_t do
  rule "pipe leaves reset"
    !top_reset & pipe[p].state = P_RESET
  ==>
  begin
    pipe[p].state := P_IDLE;
  end;
end;

-- pipe requests a line

ruleset p: pipe_t; l: line_t do
  rule "miss_valid raised"
    pipe[p].state = P_IDLE
  ==>
  begin
    pipe[p].state := P_MISS;
    pipe[p].line := l;
    pipe[p].count := 0;
    pipe[p].err := false;
  end;
end;

ruleset p: pipe_t do
  rule "miss handshake"
    !top_reset & pipe[p].state = P_MISS & !request[p].valid
  ==>
  begin
    assert "second request from a pipe before its fill_last" !issued[p];
    request[p].valid := true;
    request[p].line := pipe[p].line;
    pipe[p].state := P_FILL;
  end;
end;

-- round-robin grant onto AR

rule "arbiter grant"
  !top_reset & !ar.valid & exists p: pipe_t do request[p].valid end
==>
var
  winner: pipe_t;
  q: pipe_t;
begin
  -- first waiting pipe at or after the pointer
  winner := round_robin;
  for k: 0..PIPES-1 do
    q := (round_robin + PIPES - 1 - k) % PIPES;
    if request[q].valid then
      winner := q;
    end;
  end;

  assert "grant to a pipe with a read outstanding" !issued[winner];
  for p: pipe_t do
    if p != winner & request[p].valid then
      passed[p] := passed[p] + 1;
      assert "round robin passed a waiting pipe too often" passed[p] <= PIPES - 1;
    end;
  end;
  passed[winner] := 0;

  ar.valid := true;
  ar.id := winner;
  ar.line := request[winner].line;
  clear_request(winner);
  issued[winner] := true;
  round_robin := (winner + 1) % PIPES;
end;

rule "AR handshake"
  !top_reset & ar.valid
==>
begin
  assert "AR with an ID that is already outstanding" !burst[ar.id].valid;
  burst[ar.id].valid := true;
  burst[ar.id].line := ar.line;
  burst[ar.id].next := 0;
  burst[ar.id].err := false;
  burst[ar.id].epoch := reset_done;
  clear_ar();
end;

-- memory returns any outstanding burst's next beat

ruleset id: pipe_t; err: boolean do
  rule "R beat"
    !top_reset & burst[id].valid
  ==>
  var
    line: line_t;
    beat: beat_t;
    last: boolean;
    epoch: boolean;
    burst_err: boolean;
  begin
    -- memory
    line := burst[id].line;
    beat := burst[id].next;
    last := beat = BEATS - 1;
    epoch := burst[id].epoch;
    burst_err := burst[id].err | err;
    if last then
      clear_burst(id);
    else
      burst[id].next := beat + 1;
      burst[id].err := burst_err;
    end;

    -- master routes by RID
    assert "R beat with an ID that has no read outstanding" issued[id];
    if last then
      issued[id] := false;
    end;

    -- fill port of the pipe
    assert "fill beat at a pipe in reset" pipe[id].state != P_RESET;
    assert "fill beat at a pipe with no request outstanding" pipe[id].state = P_FILL;
    assert "stale beat from before reset" epoch = reset_done;
    assert "fill beat of another pipe's line" line = pipe[id].line;
    assert "fill beats out of order" beat = pipe[id].count;
    pipe[id].count := pipe[id].count + 1;
    pipe[id].err := pipe[id].err | err;

    if last then
      assert "fill_last on the wrong beat" pipe[id].count = BEATS;
      assert "line error differs from the OR of its beats" pipe[id].err = burst_err;
      clear_pipe(id, P_IDLE);
    end;
  end;
end;

-- properties

invariant "pipe waits for a fill the master does not know"
  forall p: pipe_t do
    pipe[p].state = P_FILL -> (request[p].valid | issued[p])
  end;

invariant "master holds a read the pipe does not wait for"
  forall p: pipe_t do
    (request[p].valid | issued[p]) -> pipe[p].state = P_FILL
  end;

invariant "read outstanding without a burst or AR"
  !top_reset ->
  forall p: pipe_t do
    issued[p] -> (burst[p].valid | (ar.valid & ar.id = p))
  end;

invariant "reset leaves state behind"
  top_reset ->
  (!ar.valid & forall p: pipe_t do
     !request[p].valid & !issued[p] & pipe[p].state = P_RESET
   end);

liveness "quiescent state reachable"
  !top_reset & !ar.valid &
  forall p: pipe_t do
    pipe[p].state = P_IDLE & !request[p].valid & !issued[p] & !burst[p].valid
  end;

cover "both pipes wait for the same line"
  exists p: pipe_t do exists q: pipe_t do
    p != q & pipe[p].state = P_FILL & pipe[q].state = P_FILL &
    pipe[p].line = pipe[q].line
  end end;

cover "bursts interleaved"
  exists p: pipe_t do exists q: pipe_t do
    p != q & burst[p].valid & burst[q].valid &
    burst[p].next > 0 & burst[q].next > 0
  end end;

cover "both pipes wait on the arbiter"
  forall p: pipe_t do request[p].valid end;

cover "error beat received"
  exists p: pipe_t do pipe[p].state = P_FILL & pipe[p].count > 0 & pipe[p].err end;
