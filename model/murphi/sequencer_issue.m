-- sequencer issue pipeline, one rule firing per ck_core cycle

const
  RANKS: 2;
  BEATS: 2;
  -- scaled from 4096, 310 and 16
  TREFI: 16;
  TRFC: 5;
  TMRD: 4;
  STALL: 1;
  OWED_MAX: 4;
  EVENTS: 2;
  WAIT_LIMIT: 100;
  -- two PHY resets can lose a refresh of an urgent rank below trefi 18
  PHY_RESETS: 1;
  PHY_RESET_MAX: 2;
  -- timer load: the timer starts one cycle after acceptance and the next
  -- command is accepted at least one cycle after it enters the head
  RFC_LOAD: (TRFC > 3) ? TRFC - 3 : 0;
  MRD_LOAD: (TMRD > 3) ? TMRD - 3 : 0;

type
  rank_t: 0..RANKS-1;
  beat_t: 0..BEATS-1;
  owed_t: 0..OWED_MAX+1;
  timer_t: 0..RFC_LOAD + MRD_LOAD;
  kind_t: enum { MRW, WR, RD, REF };
  program_t: enum { NO_PROGRAM, LAST_MRW, LAST_WR, LAST_RD };

  state_t: enum { IDLE, RUN, DONE };
  phase_t: enum { P_DFE, P_VREF, P_DELAY, P_SETTLE, P_RELOAD, P_WRITE, P_READ,
                  P_WAIT, P_STORE, P_GAP, P_EDGE, P_END };
  after_gap_t: enum { G_DELAY, G_VREF };
  event_t: enum { E_NONE, E_DONE, E_OTHER, E_ABORT, E_STOP, E_START, E_NEXT,
                  E_PHY };
  -- which side still sees the previous level of the synchronized PHY reset
  lag_t: enum { LAG_NONE, LAG_BUFFER, LAG_REGISTER };

var
  state: state_t;
  phase: phase_t;
  after_gap: after_gap_t;
  end_to_idle: boolean;
  index: beat_t;
  target: rank_t;

  -- head (the ctl_cmd register) and spare entry
  cmd_valid: boolean;
  cmd_kind: kind_t;
  cmd_rank: rank_t;
  cmd_index: beat_t;
  spare_valid: boolean;
  spare_kind: kind_t;
  spare_rank: rank_t;
  spare_index: beat_t;

  -- registered acceptance
  accepted: boolean;
  accepted_kind: kind_t;
  accepted_rank: rank_t;

  timer: array [rank_t] of timer_t;
  owed: array [rank_t] of owed_t;
  interval: 0..TREFI-1;
  tick: boolean;
  mode_owed: boolean;

  -- synchronized PHY reset, and the registered PHY reset one edge behind it
  phy_reset_sync: boolean;
  phy_lag: lag_t;
  phy_reset_cycles: 0..PHY_RESET_MAX;
  phy_reset: boolean;
  phy_resets_left: 0..PHY_RESETS;

  -- environment and checks
  stall: 0..STALL;
  events_left: 0..EVENTS;
  due: array [rank_t] of owed_t;
  since_refresh: array [rank_t] of 0..TRFC;
  since_mode: array [rank_t] of 0..TMRD;
  cmd_current_duty: boolean;
  spare_current_duty: boolean;
  accepted_current_duty: boolean;
  last_program: program_t;
  last_index: beat_t;
  waited: 0..WAIT_LIMIT;
  mode_unaccepted: boolean;
  mode_withdrawn: boolean;
  buffer_withdrawn: boolean;

function duty(): boolean;
begin
  return state != IDLE;
end;

function program_phase(p: phase_t): boolean;
begin
  return p = P_DFE | p = P_VREF | p = P_WRITE | p = P_READ;
end;

function refresh_phase(): boolean;
begin
  if state = DONE then return true; endif;
  if state = RUN then
    return phase = P_GAP | phase = P_EDGE | phase = P_END;
  endif;
  return false;
end;

function special(k: kind_t): boolean;
begin
  return k = REF | k = MRW;
end;

startstate
begin
  state := IDLE;
  undefine phase;
  undefine after_gap;
  end_to_idle := false;
  index := 0;
  target := 0;
  cmd_valid := false;
  undefine cmd_kind;
  undefine cmd_rank;
  undefine cmd_index;
  spare_valid := false;
  undefine spare_kind;
  undefine spare_rank;
  undefine spare_index;
  accepted := false;
  undefine accepted_kind;
  undefine accepted_rank;
  for r: rank_t do
    timer[r] := 0;
    owed[r] := 0;
    due[r] := 0;
    since_refresh[r] := TRFC;
    since_mode[r] := TMRD;
  endfor;
  interval := 0;
  tick := false;
  mode_owed := false;
  phy_reset_sync := false;
  phy_lag := LAG_NONE;
  phy_reset_cycles := 0;
  phy_reset := false;
  phy_resets_left := PHY_RESETS;
  stall := 0;
  events_left := EVENTS;
  cmd_current_duty := false;
  spare_current_duty := false;
  accepted_current_duty := false;
  last_program := NO_PROGRAM;
  undefine last_index;
  waited := 0;
  mode_unaccepted := false;
  mode_withdrawn := false;
  buffer_withdrawn := false;
end;

ruleset ready: boolean; event: event_t; train: rank_t; lag: lag_t do
rule "cycle"
  -- the controller accepts within STALL cycles
  !(cmd_valid & !ready & stall = STALL)
  & (ready | cmd_valid)
  & (train = 0 | event = E_START | event = E_NEXT)
  & (event != E_ABORT | (state = RUN & phase != P_END & events_left > 0))
  & (event != E_STOP | (state != IDLE & events_left > 0))
  & (event != E_START | state != RUN)
  & (event != E_NEXT | state = DONE)
  & (event != E_PHY | phy_reset_sync | (events_left > 0 & phy_resets_left > 0))
  & (event = E_PHY | phy_reset_cycles < PHY_RESET_MAX)
  -- a split edge reaches the other side at the next edge, before any new one
  & (event != E_PHY | phy_lag = LAG_NONE)
  & (lag = LAG_NONE | event = E_PHY)
  & (event != E_DONE | (state = RUN & (phase = P_SETTLE | phase = P_WAIT
                                       | phase = P_STORE | phase = P_EDGE
                                       | phase = P_END)))
  & (event != E_OTHER | (state = RUN & (phase = P_STORE | phase = P_EDGE)))
==>
var
  accept: boolean;
  head_free: boolean;
  special_busy: boolean;
  spare_release: boolean;
  can_load: boolean;
  load_refresh: boolean;
  load_program: boolean;
  load_kind: kind_t;
  load_rank: rank_t;
  urgent: array [rank_t] of boolean;
  any_urgent: boolean;
  progress: boolean;
  next_owed: array [rank_t] of 0..OWED_MAX+1;
  next_due: 0..OWED_MAX+1;
  paying: 0..1;
  buffer_reset: boolean;
  register_reset: boolean;
  reset_ends: boolean;
  load_mode: boolean;
  mode_settled: boolean;
  delay_update: boolean;
begin
  -- PHY reset as the valid bits and phy_reset_q see it
  buffer_reset := phy_reset_sync != (phy_lag = LAG_BUFFER);
  register_reset := phy_reset_sync != (phy_lag = LAG_REGISTER);
  reset_ends := phy_reset & state = RUN & phase != P_END;

  accept := cmd_valid & ready;
  head_free := !cmd_valid | ready;
  progress := false;

  -- spec checks at acceptance
  if accept then
    assert since_refresh[cmd_rank] >= TRFC - 1 "command within trfc of a refresh";
    assert since_mode[cmd_rank] >= TMRD - 1 "command within tmrd of a mode-register write";
    if cmd_kind != REF then
      progress := true;
      -- accepted program commands of a sweep are a prefix of its program
      switch cmd_kind
      case MRW:
        assert !mode_withdrawn "withdrawn MR write accepted";
        assert last_program = NO_PROGRAM | last_program = LAST_MRW
               | (last_program = LAST_RD & last_index = BEATS - 1)
          "mode-register write out of program order";
        last_program := LAST_MRW;
        undefine last_index;
      case WR:
        if cmd_index = 0 then
          assert last_program = LAST_MRW
                 | (last_program = LAST_RD & last_index = BEATS - 1)
            "first write out of program order";
        else
          assert last_program = LAST_WR & last_index = cmd_index - 1
            "write out of program order";
        endif;
        last_program := LAST_WR;
        last_index := cmd_index;
      case RD:
        if cmd_index = 0 then
          assert last_program = LAST_WR & last_index = BEATS - 1
            "first read out of program order";
        else
          assert last_program = LAST_RD & last_index = cmd_index - 1
            "read out of program order";
        endif;
        last_program := LAST_RD;
        last_index := cmd_index;
      else
      endswitch;
    endif;
  endif;
  if accepted & accepted_kind = REF & duty() & accepted_current_duty then
    assert owed[accepted_rank] > 0 "refresh issued with nothing owed";
  endif;

  -- owed refreshes: the tick adds one and an accepted refresh pays one an
  -- edge later, so five stands for one cycle and then falls to four
  for r: rank_t do
    if owed[r] = OWED_MAX + 1 then
      next_owed[r] := OWED_MAX;
    else
      next_owed[r] := owed[r];
      if tick & duty() then
        next_owed[r] := next_owed[r] + 1;
      endif;
      if accepted & accepted_kind = REF & accepted_rank = r & duty() & owed[r] > 0 then
        next_owed[r] := next_owed[r] - 1;
      endif;
    endif;
    -- the count as the specification keeps it, paid at the acceptance edge
    next_due := due[r];
    if tick & duty() then
      next_due := next_due + 1;
    endif;
    paying := 0;
    if accept & cmd_kind = REF & cmd_rank = r & duty() & next_due > 0 then
      paying := 1;
      next_due := next_due - 1;
    endif;
    assert next_due <= OWED_MAX "a rank owes a fifth refresh";
    assert next_owed[r] = next_due + paying "owed count differs from the refreshes due";
    due[r] := next_due;
  endfor;

  -- urgency seen one edge ahead of the tick
  any_urgent := false;
  for r: rank_t do
    urgent[r] := owed[r] >= OWED_MAX | (owed[r] = OWED_MAX - 1 & tick & duty());
    if urgent[r] then any_urgent := true; endif;
  endfor;

  -- issue decision from the registered state
  special_busy := (cmd_valid & special(cmd_kind)) | (accepted & special(accepted_kind));
  spare_release := spare_valid & !any_urgent & !special_busy & timer[spare_rank] = 0;
  can_load := !special_busy & !phy_reset & state != IDLE;
  load_refresh := false;
  load_program := false;
  undefine load_kind;
  undefine load_rank;
  if can_load then
    if any_urgent then
      for r: rank_t do
        if !load_refresh & urgent[r] & timer[r] = 0 then
          load_refresh := true;
          load_kind := REF;
          load_rank := r;
        endif;
      endfor;
    elsif refresh_phase() then
      for r: rank_t do
        if !load_refresh & owed[r] > 0 & timer[r] = 0 then
          load_refresh := true;
          load_kind := REF;
          load_rank := r;
        endif;
      endfor;
    elsif state = RUN & program_phase(phase) & !spare_valid & timer[target] = 0 then
      load_program := true;
      load_rank := target;
      if phase = P_WRITE then
        load_kind := WR;
      elsif phase = P_READ then
        load_kind := RD;
      else
        load_kind := MRW;
      endif;
    endif;
  endif;
  assert !(load_program & spare_valid) "program command loaded over the spare";

  -- a rank that owes four gets its refresh before any other command is shown
  if head_free & !buffer_reset & (spare_release | load_refresh | load_program) then
    for r: rank_t do
      if next_owed[r] >= OWED_MAX then
        assert !spare_release & load_refresh & next_owed[load_rank] >= OWED_MAX
          "command shown while a rank owes four refreshes";
      endif;
    endfor;
  endif;

  -- per-rank timers, loaded one cycle after acceptance
  for r: rank_t do
    if accepted & accepted_rank = r & accepted_kind = REF then
      timer[r] := RFC_LOAD;
    elsif accepted & accepted_rank = r & accepted_kind = MRW then
      timer[r] := MRD_LOAD;
    elsif timer[r] > 0 then
      timer[r] := timer[r] - 1;
    endif;
  endfor;

  -- ghost spacing counters, from the acceptance edge
  for r: rank_t do
    if accept & cmd_rank = r & cmd_kind = REF then
      since_refresh[r] := 0;
    elsif since_refresh[r] < TRFC then
      since_refresh[r] := since_refresh[r] + 1;
    endif;
    if accept & cmd_rank = r & cmd_kind = MRW then
      since_mode[r] := 0;
    elsif since_mode[r] < TMRD then
      since_mode[r] := since_mode[r] + 1;
    endif;
  endfor;

  -- MR write owed until its registered acceptance
  load_mode := load_program & (phase = P_DFE | phase = P_VREF);
  mode_settled := !mode_owed | (accepted & accepted_kind = MRW);
  if state != RUN then
    mode_owed := false;
  elsif load_mode then
    mode_owed := true;
  elsif accepted & accepted_kind = MRW then
    mode_owed := false;
  endif;

  -- the update leaves even at the edge at which the sweep ends, so it must
  -- never rely on the ending
  delay_update := state = RUN & phase = P_DELAY & !cmd_valid & !spare_valid
                  & mode_settled;
  if delay_update then
    assert !mode_unaccepted "delay update ahead of its MR write's acceptance";
  endif;

  -- registered acceptance
  accepted := accept;
  if accept then
    accepted_kind := cmd_kind;
    accepted_rank := cmd_rank;
    accepted_current_duty := cmd_current_duty;
  else
    undefine accepted_kind;
    undefine accepted_rank;
    accepted_current_duty := false;
  endif;
  if accept | buffer_reset | !cmd_valid then
    stall := 0;
  else
    stall := stall + 1;
  endif;

  -- ghosts: an MR write of the program from its load to its handshake, and
  -- one that the synchronized reset withdrew
  if accept & cmd_kind = MRW then
    mode_unaccepted := false;
  endif;
  if load_mode then
    mode_unaccepted := true;
    mode_withdrawn := false;
  endif;
  if buffer_reset
     & ((cmd_valid & cmd_kind = MRW & !accept) | (spare_valid & spare_kind = MRW)
        | load_mode) then
    mode_withdrawn := true;
  endif;
  buffer_withdrawn := buffer_reset | (buffer_withdrawn & phy_reset);

  -- output buffer: ready selects what the head and the spare take, and the
  -- synchronized PHY reset clears both valid bits
  if buffer_reset then
    cmd_valid := false;
    spare_valid := false;
  else
    if head_free then
      if spare_release then
        cmd_valid := true;
        cmd_kind := spare_kind;
        cmd_rank := spare_rank;
        if spare_kind != MRW then
          cmd_index := spare_index;
        endif;
        cmd_current_duty := spare_current_duty;
        spare_valid := false;
      elsif load_refresh | load_program then
        cmd_valid := true;
        cmd_kind := load_kind;
        cmd_rank := load_rank;
        cmd_index := index;
        cmd_current_duty := true;
      else
        cmd_valid := false;
      endif;
    elsif load_program then
      spare_valid := true;
      spare_kind := load_kind;
      spare_rank := load_rank;
      spare_index := index;
      spare_current_duty := true;
    endif;
  endif;
  if !cmd_valid then
    undefine cmd_kind;
    undefine cmd_rank;
    undefine cmd_index;
    cmd_current_duty := false;
  endif;
  if !spare_valid then
    undefine spare_kind;
    undefine spare_rank;
    undefine spare_index;
    spare_current_duty := false;
  endif;
  if cmd_valid & cmd_kind = MRW then
    undefine cmd_index;
  endif;
  if spare_valid & spare_kind = MRW then
    undefine spare_index;
  endif;

  for r: rank_t do
    owed[r] := next_owed[r];
  endfor;

  -- refresh interval, the tick is registered one cycle ahead of the count
  if duty() then
    tick := interval = TREFI - 1;
    if interval = TREFI - 1 then
      interval := 0;
    else
      interval := interval + 1;
    endif;
  endif;

  -- program phases, unless the registered PHY reset ends the sweep
  if state = RUN & !reset_ends then
    if load_program then
      switch phase
      case P_DFE:
        phase := P_VREF;
      case P_VREF:
        phase := P_DELAY;
      case P_WRITE:
        if index = BEATS - 1 then
          index := 0;
          phase := P_READ;
        else
          index := index + 1;
        endif;
      case P_READ:
        if index = BEATS - 1 then
          index := 0;
          phase := P_WAIT;
        else
          index := index + 1;
        endif;
      else
      endswitch;
    else
      switch phase
      case P_DELAY:
        if delay_update then
          phase := P_SETTLE;
          progress := true;
        endif;
      case P_SETTLE:
        if event = E_DONE then
          phase := P_RELOAD;
          progress := true;
        endif;
      case P_RELOAD:
        phase := P_WRITE;
        progress := true;
      case P_WAIT:
        -- the reads return some cycles after their acceptance
        if event = E_DONE & !cmd_valid & !spare_valid & !accepted then
          phase := P_STORE;
          progress := true;
        endif;
      case P_STORE:
        if event = E_DONE then
          phase := P_EDGE;
        else
          after_gap := G_DELAY;
          phase := P_GAP;
        endif;
        progress := true;
      case P_EDGE:
        if event = E_DONE then
          state := DONE;
          undefine phase;
          progress := true;
        elsif event = E_OTHER then
          after_gap := G_VREF;
          phase := P_GAP;
          progress := true;
        endif;
      case P_GAP:
        if !cmd_valid & !accepted
           & forall r: rank_t do owed[r] = 0 end then
          if after_gap = G_DELAY then
            phase := P_DELAY;
          else
            phase := P_VREF;
          endif;
          undefine after_gap;
          progress := true;
        endif;
      case P_END:
        if event = E_DONE & !cmd_valid & !spare_valid & !accepted then
          progress := true;
          undefine phase;
          if end_to_idle then
            state := IDLE;
          else
            state := DONE;
          endif;
          end_to_idle := false;
        endif;
      else
      endswitch;
    endif;
  endif;

  -- packet commands and aborts
  switch event
  case E_ABORT:
    events_left := events_left - 1;
    phase := P_END;
    undefine after_gap;
    index := 0;
  case E_STOP:
    events_left := events_left - 1;
    if state = RUN then
      phase := P_END;
      undefine after_gap;
      index := 0;
      end_to_idle := true;
    else
      state := IDLE;
    endif;
  case E_START, E_NEXT:
    if state = IDLE then
      interval := 0;
      tick := false;
    endif;
    state := RUN;
    phase := P_DFE;
    undefine after_gap;
    index := 0;
    target := train;
    end_to_idle := false;
    last_program := NO_PROGRAM;
    undefine last_index;
  else
  endswitch;

  -- the registered PHY reset ends a sweep whenever it is seen in RUN
  if reset_ends then
    phase := P_END;
    undefine after_gap;
    index := 0;
  endif;

  -- registered PHY reset one edge behind, split edges
  phy_reset := register_reset;
  phy_lag := LAG_NONE;
  if event = E_PHY then
    if phy_reset_sync then
      phy_reset_sync := false;
    else
      events_left := events_left - 1;
      phy_resets_left := phy_resets_left - 1;
      phy_reset_sync := true;
    endif;
    phy_lag := lag;
  endif;
  if phy_reset_sync then
    phy_reset_cycles := phy_reset_cycles + 1;
  else
    phy_reset_cycles := 0;
  endif;

  -- leaving refresh duty
  if state = IDLE then
    for r: rank_t do
      owed[r] := 0;
      due[r] := 0;
    endfor;
    interval := 0;
    tick := false;
    cmd_current_duty := false;
    accepted_current_duty := false;
  endif;
  if state != RUN then
    last_program := NO_PROGRAM;
    undefine last_index;
    mode_unaccepted := false;
    mode_withdrawn := false;
  endif;

  -- bounded wait for the sequencer's own progress
  if state = RUN & !progress & !phy_reset
     & (program_phase(phase) | phase = P_DELAY | phase = P_GAP
        | (phase = P_END & (cmd_valid | spare_valid))) then
    assert waited < WAIT_LIMIT "sequencer makes no progress";
    waited := waited + 1;
  else
    waited := 0;
  endif;
end;
endruleset;

invariant "spare entry holds a program command to the training rank"
  !spare_valid | (spare_kind != REF & spare_rank = target & state = RUN);

invariant "spare entry empty outside the program phases and the early end"
  !spare_valid | program_phase(phase) | phase = P_WAIT | phase = P_END;

invariant "buffer empty from its withdrawal to the end of the PHY reset"
  !(buffer_withdrawn & (cmd_valid | spare_valid));
