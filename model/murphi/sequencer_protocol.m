-- sequencer command protocol, message level

const
  RANKS: 2;
  BEATS: 2;
  VREF_STEPS: 2;
  DELAY_STEPS: 2;
  QUEUE_DEPTH: 2;
  RETURN_DEPTH: 3;
  SWEEPS: 2;
  EVENTS: 2;
  OWED_MAX: 4;
  VREF_SPAN: 1 + DELAY_STEPS * 2 * BEATS;

type
  rank_t: 0..RANKS-1;
  beat_t: 0..BEATS-1;
  count_t: 0..BEATS;
  vref_t: 0..VREF_STEPS-1;
  delay_t: 0..DELAY_STEPS-1;
  sweep_t: 0..SWEEPS-1;
  owed_t: 0..OWED_MAX;
  sub_t: 0..1;
  code_t: 0..4;
  order_t: 0..VREF_STEPS * VREF_SPAN;
  duty_t: 0..SWEEPS;

  kind_t: enum { MRW_DFE, MRW_VREF, WR, RD, REF };

  command_t: record
    kind: kind_t;
    rank: rank_t;
    sweep: sweep_t;
    vref: vref_t;
    delay: delay_t;
    column: beat_t;
    duty: duty_t;
    paid: boolean;
  end;

  state_t: enum { IDLE, RUN, DONE };
  phase_t: enum { P_DFE, P_VREF, P_DELAY, P_RELOAD, P_WRITE, P_READ, P_WAIT,
                  P_STORE, P_GAP, P_EDGE };
  after_gap_t: enum { G_DELAY, G_VREF };

  -- what a column holds after a write
  cell_t: record
    sweep: sweep_t;
    vref: vref_t;
    delay: delay_t;
    position: count_t;
    trained: boolean;
  end;

  beat_msg_t: record
    sweep: sweep_t;
    vref: vref_t;
    delay: delay_t;
    position: count_t;
    trained: boolean;
  end;

var
  -- sequencer
  state: state_t;
  phase: phase_t;
  after_gap: after_gap_t;
  vref: vref_t;
  delay: delay_t;
  index: beat_t;
  sweep: sweep_t;
  sweeps_left: 0..SWEEPS;
  out_valid: boolean;
  out: command_t;
  spare_valid: boolean;
  spare: command_t;
  owed: array [rank_t] of owed_t;
  reads_accepted: count_t;
  step_accepted: boolean;
  compared: array [sub_t] of count_t;
  corrupt: array [sub_t] of boolean;
  compare_enable: boolean;
  ending: boolean;
  end_to_idle: boolean;
  timed_out: boolean;
  error_code: code_t;
  edge_pending: boolean;

  -- environment
  events_left: 0..EVENTS;
  phy_reset: boolean;
  drain: array [sub_t] of boolean;
  queue: array [0..QUEUE_DEPTH-1] of command_t;
  queued: 0..QUEUE_DEPTH;
  returns: array [sub_t] of array [0..RETURN_DEPTH-1] of beat_msg_t;
  returned: array [sub_t] of 0..RETURN_DEPTH;
  memory: array [beat_t] of cell_t;
  rank_vref: vref_t;
  rank_dfe: sweep_t;
  phy_delay: delay_t;
  pattern_sweep: sweep_t;
  pattern_vref: vref_t;
  pattern_delay: delay_t;
  pattern_position: count_t;
  edge_busy: boolean;
  edge_done: boolean;
  last_order: order_t;
  last_sweep: sweep_t;
  duty: duty_t;
  ghost_owed: array [rank_t] of 0..OWED_MAX+QUEUE_DEPTH;

-- helpers

-- position of a training command in its sweep's program
function order_of(c: command_t): order_t;
begin
  switch c.kind
  case MRW_DFE:
    return 0;
  case MRW_VREF:
    return 1 + c.vref * VREF_SPAN;
  case WR:
    return 2 + c.vref * VREF_SPAN + c.delay * 2 * BEATS + c.column;
  case RD:
    return 2 + c.vref * VREF_SPAN + c.delay * 2 * BEATS + BEATS + c.column;
  else
    return 0;
  endswitch;
end;

-- accepted by the controller and not yet executed
function refresh_in_flight(r: rank_t): 0..QUEUE_DEPTH;
var n: 0..QUEUE_DEPTH;
begin
  n := 0;
  for i: 0..QUEUE_DEPTH-1 do
    if i < queued then
      if queue[i].kind = REF & queue[i].rank = r & queue[i].paid & queue[i].duty = duty then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

-- a command or beat of the running step is still on its way
function step_in_flight(): boolean;
begin
  if out_valid & out.kind != REF & out.sweep = sweep then return true; endif;
  if spare_valid & spare.sweep = sweep then return true; endif;
  for i: 0..QUEUE_DEPTH-1 do
    if i < queued then
      if queue[i].kind != REF & queue[i].sweep = sweep then return true; endif;
    endif;
  endfor;
  for s: sub_t do
    for i: 0..RETURN_DEPTH-1 do
      if i < returned[s] then
        if returns[s][i].sweep = sweep then return true; endif;
      endif;
    endfor;
  endfor;
  return false;
end;

function urgent_rank(): boolean;
begin
  for r: rank_t do
    if owed[r] = OWED_MAX then return true; endif;
  endfor;
  return false;
end;

function any_owed(): boolean;
begin
  for r: rank_t do
    if owed[r] > 0 then return true; endif;
  endfor;
  return false;
end;

function program_phase(): boolean;
begin
  return state = RUN & !ending
       & (phase = P_DFE | phase = P_VREF | phase = P_WRITE | phase = P_READ);
end;

function refresh_phase(): boolean;
begin
  return state = DONE
       | (state = RUN & (ending | phase = P_GAP | phase = P_EDGE));
end;

procedure load(kind: kind_t; rank: rank_t; column: beat_t);
begin
  out_valid := true;
  out.kind := kind;
  out.rank := rank;
  out.sweep := sweep;
  out.vref := vref;
  out.delay := delay;
  out.column := column;
  out.duty := duty;
  out.paid := false;
end;

-- a program command goes to the spare entry while the head is held
procedure load_program(kind: kind_t; column: beat_t);
begin
  if out_valid then
    spare_valid := true;
    spare.kind := kind;
    spare.rank := 0;
    spare.sweep := sweep;
    spare.vref := vref;
    spare.delay := delay;
    spare.column := column;
    spare.duty := duty;
    spare.paid := false;
  else
    load(kind, 0, column);
  endif;
end;

procedure begin_end(code: code_t; to_idle: boolean);
begin
  if state = RUN & !ending then
    ending := true;
    error_code := code;
    end_to_idle := to_idle;
    timed_out := false;
  elsif state = RUN & to_idle then
    end_to_idle := true;
  endif;
end;

procedure end_duty();
begin
  for r: rank_t do
    owed[r] := 0;
    ghost_owed[r] := refresh_in_flight(r);
  endfor;
end;

procedure start_sweep(next_sweep: sweep_t);
begin
  state := RUN;
  phase := P_DFE;
  sweep := next_sweep;
  sweeps_left := sweeps_left - 1;
  vref := 0;
  delay := 0;
  index := 0;
  ending := false;
  error_code := 0;
  reads_accepted := 0;
  step_accepted := false;
  for s: sub_t do
    compared[s] := 0;
    corrupt[s] := false;
  endfor;
  undefine after_gap;
end;

procedure new_step();
begin
  reads_accepted := 0;
  step_accepted := false;
  for s: sub_t do
    compared[s] := 0;
    corrupt[s] := false;
  endfor;
  index := 0;
end;

procedure drain_subchannel(s: sub_t);
begin
  drain[s] := true;
  -- the beat in the output register or skid buffer is still delivered
  if returned[s] > 1 then
    for i: 1..RETURN_DEPTH-1 do
      undefine returns[s][i];
    endfor;
    returned[s] := 1;
  endif;
end;

startstate
begin
  state := IDLE;
  undefine phase;
  undefine after_gap;
  vref := 0;
  delay := 0;
  index := 0;
  sweep := 0;
  sweeps_left := SWEEPS;
  out_valid := false;
  undefine out;
  spare_valid := false;
  undefine spare;
  for r: rank_t do owed[r] := 0; endfor;
  reads_accepted := 0;
  step_accepted := false;
  for s: sub_t do
    compared[s] := 0;
    corrupt[s] := false;
  endfor;
  compare_enable := false;
  ending := false;
  end_to_idle := false;
  timed_out := false;
  error_code := 0;
  edge_pending := false;
  events_left := EVENTS;
  phy_reset := false;
  drain[0] := false;
  drain[1] := false;
  undefine queue;
  queued := 0;
  undefine returns;
  returned[0] := 0;
  returned[1] := 0;
  undefine memory;
  rank_vref := 0;
  rank_dfe := 0;
  phy_delay := 0;
  undefine pattern_sweep;
  undefine pattern_vref;
  undefine pattern_delay;
  pattern_position := BEATS;
  edge_busy := false;
  edge_done := false;
  undefine last_order;
  undefine last_sweep;
  for r: rank_t do ghost_owed[r] := 0; endfor;
  duty := 0;
end;

-- packet port

rule "start"
  (state = IDLE | state = DONE) & sweeps_left > 0
==>
begin
  if state = IDLE then
    duty := duty + 1;
    end_duty();
  endif;
  start_sweep(SWEEPS - sweeps_left);
end;

rule "next"
  state = DONE & sweeps_left > 0
==>
begin
  start_sweep(SWEEPS - sweeps_left);
end;

rule "abort"
  events_left > 0 & state = RUN & !ending
==>
begin
  events_left := events_left - 1;
  begin_end(1, false);
end;

rule "stop"
  events_left > 0 & state != IDLE
==>
begin
  events_left := events_left - 1;
  if state = DONE then
    state := IDLE;
    end_duty();
  else
    begin_end(1, true);
  endif;
end;

-- deskew and lanes

rule "phy reset asserted"
  events_left > 0 & !phy_reset
==>
begin
  events_left := events_left - 1;
  phy_reset := true;
  out_valid := false;
  undefine out;
  spare_valid := false;
  undefine spare;
  drain_subchannel(0);
  drain_subchannel(1);
  begin_end(2, false);
end;

rule "phy reset released"
  phy_reset
==>
begin
  phy_reset := false;
end;

ruleset s: sub_t do
  rule "overrun flush"
    events_left > 0 & !drain[s]
  ==>
  begin
    events_left := events_left - 1;
    drain_subchannel(s);
    begin_end(3, false);
  end;

  rule "drain ends"
    drain[s] & !phy_reset
  ==>
  begin
    drain[s] := false;
  end;

  rule "beat lost"
    events_left > 0 & returned[s] > 0
  ==>
  begin
    events_left := events_left - 1;
    for i: 0..RETURN_DEPTH-2 do
      returns[s][i] := returns[s][i+1];
    endfor;
    undefine returns[s][RETURN_DEPTH-1];
    returned[s] := returned[s] - 1;
  end;

  -- comparator
  rule "beat returned"
    returned[s] > 0
  ==>
  var b: beat_msg_t;
  begin
    b := returns[s][0];
    for i: 0..RETURN_DEPTH-2 do
      returns[s][i] := returns[s][i+1];
    endfor;
    undefine returns[s][RETURN_DEPTH-1];
    returned[s] := returned[s] - 1;
    if compare_enable then
      if b.sweep != sweep | b.vref != vref | b.delay != delay
         | compared[s] = BEATS | !b.trained then
        corrupt[s] := true;
      elsif b.position != compared[s] then
        corrupt[s] := true;
      endif;
      if compared[s] < BEATS then
        compared[s] := compared[s] + 1;
      endif;
    endif;
  end;
endruleset;

-- refresh timer

rule "trefi"
  state != IDLE & !urgent_rank()
==>
begin
  for r: rank_t do
    owed[r] := owed[r] + 1;
    ghost_owed[r] := ghost_owed[r] + 1;
  endfor;
end;

-- controller

rule "command accepted"
  out_valid & queued < QUEUE_DEPTH
==>
begin
  if out.kind = REF then
    if state != IDLE & owed[out.rank] > 0 then
      owed[out.rank] := owed[out.rank] - 1;
      out.paid := true;
      out.duty := duty;
    else
      assert state = IDLE | out.duty != duty "refresh issued with nothing owed";
    endif;
  elsif out.sweep = sweep & state = RUN then
    if out.kind = RD then
      reads_accepted := reads_accepted + 1;
    endif;
    if out.kind = WR | out.kind = RD then
      step_accepted := true;
    endif;
  endif;
  queue[queued] := out;
  queued := queued + 1;
  out_valid := false;
  undefine out;
end;

rule "command executed"
  queued > 0
  & ((queue[0].kind != RD & queue[0].kind != WR)
     | (!drain[0] & !drain[1] & !phy_reset))
  & (queue[0].kind != RD | (returned[0] < RETURN_DEPTH & returned[1] < RETURN_DEPTH))
==>
var c: command_t;
    b: beat_msg_t;
begin
  c := queue[0];
  for i: 0..QUEUE_DEPTH-2 do
    queue[i] := queue[i+1];
  endfor;
  undefine queue[QUEUE_DEPTH-1];
  queued := queued - 1;

  if c.kind = REF then
    if c.paid & c.duty = duty then
      assert ghost_owed[c.rank] > 0 "refresh that no rank owes";
      ghost_owed[c.rank] := ghost_owed[c.rank] - 1;
    endif;
  else
    assert c.rank = 0 "training command to a rank outside the sweep";
    if !isundefined(last_sweep) then
      if c.sweep = last_sweep then
        assert order_of(c) > last_order "command out of program order";
      endif;
    endif;
    last_sweep := c.sweep;
    last_order := order_of(c);
  endif;

  switch c.kind
  case MRW_DFE:
    rank_dfe := c.sweep;
  case MRW_VREF:
    rank_vref := c.vref;
  case WR:
    memory[c.column].sweep := c.sweep;
    memory[c.column].vref := c.vref;
    memory[c.column].delay := c.delay;
    memory[c.column].trained := state = RUN & !isundefined(pattern_sweep)
      & pattern_sweep = c.sweep & pattern_vref = c.vref & pattern_delay = c.delay
      & phy_delay = c.delay & rank_vref = c.vref & rank_dfe = c.sweep;
    memory[c.column].position := pattern_position;
    -- every write beat sent in RUN advances the write-side LFSRs
    if state = RUN & pattern_position < BEATS then
      pattern_position := pattern_position + 1;
    endif;
  case RD:
    if isundefined(memory[c.column].sweep) then
      b.sweep := c.sweep;
      b.vref := c.vref;
      b.delay := c.delay;
      b.position := BEATS;
      b.trained := false;
    else
      b.sweep := c.sweep;
      b.vref := c.vref;
      b.delay := c.delay;
      b.position := memory[c.column].position;
      b.trained := memory[c.column].trained
        & memory[c.column].sweep = c.sweep & memory[c.column].vref = c.vref
        & memory[c.column].delay = c.delay;
    endif;
    for s: sub_t do
      returns[s][returned[s]] := b;
      returned[s] := returned[s] + 1;
    endfor;
  else
  endswitch;
end;

-- edge finder

rule "edge finder done"
  edge_busy
==>
begin
  edge_busy := false;
  edge_done := true;
end;

-- sequencer: command issue into the head and the spare entry

rule "issue urgent refresh"
  !out_valid & !phy_reset & state != IDLE & urgent_rank()
==>
begin
  for r: rank_t do
    if !out_valid & owed[r] = OWED_MAX then
      load(REF, r, 0);
    endif;
  endfor;
end;

ruleset r: rank_t do
  rule "issue owed refresh"
    !out_valid & !phy_reset & refresh_phase() & !urgent_rank() & owed[r] > 0
  ==>
  begin
    load(REF, r, 0);
  end;
endruleset;

-- nothing is loaded behind a refresh or MR write
rule "issue program command"
  !spare_valid & !(out_valid & (out.kind = REF | out.kind = MRW_DFE | out.kind = MRW_VREF))
  & !phy_reset & program_phase() & !urgent_rank()
==>
begin
  switch phase
  case P_DFE:
    load_program(MRW_DFE, 0);
    phase := P_VREF;
  case P_VREF:
    load_program(MRW_VREF, 0);
    phase := P_DELAY;
  case P_WRITE:
    load_program(WR, index);
    if index = BEATS - 1 then
      index := 0;
      phase := P_READ;
      compare_enable := true;
    else
      index := index + 1;
    endif;
  case P_READ:
    load_program(RD, index);
    if index = BEATS - 1 then
      index := 0;
      phase := P_WAIT;
    else
      index := index + 1;
    endif;
  else
  endswitch;
end;

rule "release spare"
  spare_valid & !out_valid & !phy_reset & !urgent_rank()
==>
begin
  out_valid := true;
  out := spare;
  spare_valid := false;
  undefine spare;
end;

-- sequencer: phases without commands

rule "delay update"
  state = RUN & !ending & phase = P_DELAY & !out_valid & !spare_valid
==>
begin
  phy_delay := delay;
  phase := P_RELOAD;
end;

rule "pattern reload"
  state = RUN & !ending & phase = P_RELOAD
==>
begin
  new_step();
  pattern_sweep := sweep;
  pattern_vref := vref;
  pattern_delay := delay;
  pattern_position := 0;
  phase := P_WRITE;
end;

rule "reads compared"
  state = RUN & !ending & phase = P_WAIT
  & compared[0] = BEATS & compared[1] = BEATS
==>
begin
  compare_enable := false;
  phase := P_STORE;
end;

rule "step timeout"
  state = RUN & !ending & phase = P_WAIT & !out_valid & !spare_valid & !step_in_flight()
  & (compared[0] < BEATS | compared[1] < BEATS)
==>
begin
  begin_end(4, false);
end;

rule "counts stored"
  state = RUN & !ending & phase = P_STORE
==>
begin
  assert !edge_busy "map write while the edge finder reads the maps";
  assert !corrupt[0] & !corrupt[1] "counts stored from beats that are not the step's own";
  if delay = DELAY_STEPS - 1 then
    edge_busy := true;
    edge_pending := true;
    phase := P_EDGE;
  else
    delay := delay + 1;
    after_gap := G_DELAY;
    phase := P_GAP;
  endif;
end;

rule "edge done seen"
  state = RUN & edge_done
==>
begin
  edge_done := false;
  edge_pending := false;
  if !ending then
    if vref = VREF_STEPS - 1 then
      state := DONE;
      undefine phase;
      undefine after_gap;
    else
      vref := vref + 1;
      delay := 0;
      after_gap := G_VREF;
      phase := P_GAP;
    endif;
  endif;
end;

rule "gap done"
  state = RUN & !ending & phase = P_GAP & !any_owed() & !out_valid & !spare_valid
==>
begin
  if after_gap = G_DELAY then
    phase := P_DELAY;
  else
    phase := P_VREF;
  endif;
  undefine after_gap;
end;

-- sequencer: early end

rule "ending timeout"
  state = RUN & ending & !timed_out & !out_valid & !spare_valid & !step_in_flight()
==>
begin
  timed_out := true;
end;

rule "ending done"
  state = RUN & ending & !out_valid & !spare_valid & !edge_pending
  & (timed_out | !step_accepted
     | (reads_accepted > 0 & compared[0] = reads_accepted
        & compared[1] = reads_accepted))
==>
begin
  compare_enable := false;
  ending := false;
  timed_out := false;
  undefine phase;
  undefine after_gap;
  if end_to_idle then
    state := IDLE;
    end_duty();
  else
    state := DONE;
  endif;
  end_to_idle := false;
end;

rule "quiet"
  state != RUN & !out_valid & !spare_valid & queued = 0 & returned[0] = 0 & returned[1] = 0
  & !phy_reset & !drain[0] & !drain[1]
==>
begin
end;

-- properties

invariant "owed counts match the refreshes still due"
  forall r: rank_t do
    state = IDLE | ghost_owed[r] = owed[r] + refresh_in_flight(r)
  end;

invariant "no command presented or held during a PHY reset"
  !(phy_reset & (out_valid | spare_valid));

invariant "spare entry holds a program command of the running sweep"
  !spare_valid | (spare.kind != REF & state = RUN & spare.sweep = sweep);

invariant "edge done only while the sequencer waits for it"
  !edge_done | (state = RUN & edge_pending);

invariant "compare enabled only in the read phase of a sweep"
  !compare_enable | (state = RUN & (phase = P_READ | phase = P_WAIT | ending));
