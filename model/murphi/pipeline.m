-- ----------------------------------------------------------------------------
-- pipeline.m   Action pipeline of one flow-cache set, per clk_div2 edge
-- ----------------------------------------------------------------------------
--
-- One edge rule is one clk_div2 edge at phase 1. A frame is read at its R
-- edge (E11), decided at H (E13), reads the meter at E15, writes it at E17
-- and may commit from E19 once its verdict is in. Frames of other sets take
-- the flow-cache slot at R, a counter slot-A way at R+2 and the meter read
-- slot at R+2, and change nothing in this set.
--
-- Frames in flight are kept oldest first, so frame 0 is the next to commit.
-- The in-flight table is the set of counted frames that have not committed.
--
-- The rule switches are set to the rules of the specification. Clearing
-- HOLD_UNTIL_DONE, SAME_EDGE, DROP_DISPLACED or THROTTLE brings back the
-- counterexamples MC-1, MC-2, MC-3 and (in the full model) MC-6. STRICT
-- makes any other drop of a good frame of a cached flow an error.
--
-- A register counter access is not modelled as such. With REG_HOLD the
-- slot-B head may instead wait for one edge at which it could run, once
-- until the queue next empties, as for the one cycle that each access takes.

const
  WAYS      : 2;
  FLOWS     : 3;
  INFLIGHT  : 3;
  PITS      : 2;
  LEARNS    : 2;
  COUNT     : 2;
  BURST     : 1;
  QDEPTH    : 8;
  THRESHOLD : 2;
  RUN       : 2;

  HOLD_UNTIL_DONE  : true;
  SAME_EDGE        : true;
  DROP_DISPLACED   : true;
  THROTTLE         : true;
  STRICT           : true;
  BYPASS           : true;

  -- Frames with lookup = 0 (which take a seq and commit with no flags) and
  -- frames of other sets are left out of the run of make model, which must
  -- finish in five minutes. Setting both gives the full model.
  NO_LOOKUP_FRAMES : false;
  OTHER_SETS       : false;
  METER            : true;

  -- Cycles held for register counter accesses nearly triple the states and
  -- are left out of the run of make model for the same reason.
  REG_HOLD         : false;

type
  way_t     : 0..WAYS-1;
  flow_t    : scalarset(FLOWS);
  pos_t     : 0..INFLIGHT-1;
  nframe_t  : 0..INFLIGHT;
  pit_t     : 0..PITS-1;
  learn_t   : 0..LEARNS-1;
  nlearn_t  : 0..LEARNS;
  count_t   : 0..COUNT-1;
  token_t   : 0..BURST;
  age_t     : 0..3;
  run_t     : 0..RUN;
  nqueue_t  : 0..QDEPTH;
  nrevert_t : 0..INFLIGHT;

  verdict_t : enum { NONE, GOOD, BAD };

  result_t  : enum { LINE_HIT, PEND_HIT, INSERT, DROP, DISPLACED, BUSY, NO_LOOKUP };
  arrival_t : enum { FRAME, NO_LOOKUP_FRAME, OTHER_SET, IDLE };
  aop_t     : enum { INC, RESTART, FOREIGN };
  bop_t     : enum { DEC, RESTORE };
  lstate_t  : enum { RESERVED, RELEASED, DISCARDED };

  line_t : record
    valid : boolean;
    flow  : flow_t;
  end;

  counter_t : record
    owned : boolean;
    flow  : flow_t;
    count : count_t;
  end;

  frame_t : record
    lookup   : boolean;
    flow     : flow_t;
    age      : age_t;
    result   : result_t;
    way      : way_t;
    pit_user : boolean;
    pit      : pit_t;
    counted  : boolean;
    meter_in : token_t;
    taken    : boolean;
  end;

  pit_entry_t : record
    valid       : boolean;
    closing     : boolean;
    written     : boolean;
    confirmed   : boolean;
    way         : way_t;
    flow        : flow_t;
    latest      : pos_t;
    old         : line_t;
    write_due   : boolean;
    restore_due : boolean;
  end;

  slot_a_t : record
    valid : boolean;
    op    : aop_t;
    way   : way_t;
    flow  : flow_t;
    pit   : pit_t;
  end;

  slot_b_t : record
    op   : bop_t;
    way  : way_t;
    flow : flow_t;
    pit  : pit_t;
  end;

  revert_write_t : record
    valid : boolean;
    way   : way_t;
    old   : line_t;
  end;

  learn_rec_t : record
    state : lstate_t;
    pit   : pit_t;
  end;

  saved_t : record
    valid : boolean;
    value : counter_t;
  end;

  other_t : record
    valid : boolean;
    way   : way_t;
  end;

var
  lines       : array[way_t] of line_t;
  counters    : array[way_t] of counter_t;
  saved       : array[pit_t] of saved_t;
  frames      : array[pos_t] of frame_t;
  frames_n    : nframe_t;
  pit         : array[pit_t] of pit_entry_t;
  slot_a      : slot_a_t;
  slot_b      : array[0..QDEPTH-1] of slot_b_t;
  slot_b_n    : nqueue_t;
  reg_held    : boolean;
  revert_q    : array[pit_t] of revert_write_t;
  learn_q     : array[learn_t] of learn_rec_t;
  learn_n     : nlearn_t;
  rr          : way_t;
  tokens      : token_t;
  meter_rev   : nrevert_t;
  rev_reading : boolean;
  rev_value   : token_t;
  other_r     : other_t;
  other_h     : other_t;
  run         : run_t;
  arrival_flow: flow_t;

  shadow_lines  : array[way_t] of line_t;
  shadow_counts : array[way_t] of count_t;
  shadow_tokens : token_t;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function held(w: way_t): boolean;
begin
  return exists p: pit_t do pit[p].valid & pit[p].way = w endexists;
end;

function in_flight(w: way_t): boolean;
begin
  return exists i: pos_t do i < frames_n & frames[i].counted & frames[i].way = w endexists;
end;

function queued(w: way_t): boolean;
begin
  return (exists i: 0..QDEPTH-1 do i < slot_b_n & slot_b[i].way = w endexists)
       | (exists p: pit_t do revert_q[p].valid & revert_q[p].way = w endexists);
end;

function no_victim(w: way_t): boolean;
begin
  return held(w) | in_flight(w) | (HOLD_UNTIL_DONE & queued(w));
end;

function head_free(): boolean;
begin
  return slot_b_n > 0 & !(slot_a.valid & slot_a.way = slot_b[0].way);
end;

procedure push_b(op: bop_t; w: way_t; f: flow_t; p: pit_t);
begin
  if slot_b_n = QDEPTH then
    error "slot-B queue overflow";
  endif;
  slot_b[slot_b_n].op := op;
  slot_b[slot_b_n].way := w;
  slot_b[slot_b_n].flow := f;
  slot_b[slot_b_n].pit := p;
  if op = RESTORE then
    undefine slot_b[slot_b_n].flow;
  else
    undefine slot_b[slot_b_n].pit;
  endif;
  slot_b_n := slot_b_n + 1;
end;

procedure pop_b();
begin
  for i: 0..QDEPTH-2 do
    slot_b[i] := slot_b[i + 1];
  endfor;
  undefine slot_b[QDEPTH-1];
  slot_b_n := slot_b_n - 1;
end;

-- A confirmed entry drops its saved counter, which is never restored.
procedure free_pit(p: pit_t);
begin
  if pit[p].confirmed then
    saved[p].valid := false;
    undefine saved[p].value;
  endif;
  undefine pit[p];
  pit[p].valid := false;
end;

procedure learn_set(p: pit_t; st: lstate_t);
begin
  for l: learn_t do
    if l < learn_n & learn_q[l].pit = p & learn_q[l].state = RESERVED then
      learn_q[l].state := st;
    endif;
  endfor;
end;

-- ----------------------------------------------------------------------------
-- Start: way 0 holds a flow, way 1 is cleared by the initialisation pass
-- ----------------------------------------------------------------------------

ruleset first: flow_t do
  startstate
  begin
    undefine arrival_flow;
    lines[0].valid := true;
    lines[0].flow := first;
    lines[1].valid := false;
    undefine lines[1].flow;
    counters[0].owned := true;
    counters[0].flow := first;
    counters[0].count := 0;
    counters[1].owned := false;
    undefine counters[1].flow;
    counters[1].count := 0;
    shadow_lines := lines;
    for w: way_t do shadow_counts[w] := 0; endfor;

    for p: pit_t do
      undefine pit[p];
      pit[p].valid := false;
      saved[p].valid := false;
      undefine saved[p].value;
      undefine revert_q[p];
      revert_q[p].valid := false;
    endfor;
    undefine frames;
    frames_n := 0;
    undefine slot_a;
    slot_a.valid := false;
    undefine slot_b;
    slot_b_n := 0;
    reg_held := false;
    undefine learn_q;
    learn_n := 0;
    rr := 0;
    tokens := BURST;
    shadow_tokens := BURST;
    meter_rev := 0;
    rev_reading := false;
    undefine rev_value;
    undefine other_r;
    other_r.valid := false;
    undefine other_h;
    other_h.valid := false;
    run := 0;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Software pops the learn queue, skipping discarded records
-- ----------------------------------------------------------------------------

rule "learn pop"
  learn_n > 0 & learn_q[0].state != RESERVED
==>
begin
  for l: 0..LEARNS-2 do
    learn_q[l] := learn_q[l + 1];
  endfor;
  undefine learn_q[LEARNS-1];
  learn_n := learn_n - 1;
endrule;

-- ----------------------------------------------------------------------------
-- One clk_div2 edge
-- ----------------------------------------------------------------------------

-- The verdict is used only at commit, so it is chosen there: verdict = NONE
-- means that the oldest frame's verdict has not arrived yet.
procedure edge(arrival: arrival_t; other_way: way_t; verdict: verdict_t; hold: boolean);
var
  old_pit   : array[pit_t] of pit_entry_t;
  old_lines : array[way_t] of line_t;
  h_valid   : boolean;
  h_pos     : pos_t;
  h         : frame_t;
  h_pend    : boolean;
  h_pend_p  : pit_t;
  h_alloc   : boolean;
  h_alloc_p : pit_t;
  h_victim  : way_t;
  found     : boolean;
  free      : boolean;
  next_a    : slot_a_t;
  w_kind    : 0..2;
  w_pit     : pit_t;
  committed : boolean;
  f         : frame_t;
  p         : pit_t;
  ended     : boolean;
  written   : boolean;
  m_write   : boolean;
  m_value   : token_t;
  fill      : token_t;
begin
  old_pit := pit;
  old_lines := lines;

  -- ------------------------------------------------------------------------
  -- Counters: requests of the previous edge
  -- ------------------------------------------------------------------------

  if slot_a.valid & slot_a.op = INC then
    if !counters[slot_a.way].owned | counters[slot_a.way].flow != slot_a.flow then
      error "ownership: INC lands on a counter of another flow";
    endif;
    counters[slot_a.way].count := (counters[slot_a.way].count + 1) % COUNT;
  elsif slot_a.valid & slot_a.op = RESTART then
    if saved[slot_a.pit].valid then
      error "saved counter overwritten before its RESTORE";
    endif;
    saved[slot_a.pit].valid := true;
    saved[slot_a.pit].value := counters[slot_a.way];
    counters[slot_a.way].owned := true;
    counters[slot_a.way].flow := slot_a.flow;
    counters[slot_a.way].count := 1;
  endif;

  -- slot B waits while slot A uses the same way, or for a register access
  if head_free() & !hold then
    if slot_b[0].op = DEC then
      if !counters[slot_b[0].way].owned | counters[slot_b[0].way].flow != slot_b[0].flow then
        error "ownership: DEC lands on a counter of another flow";
      endif;
      counters[slot_b[0].way].count := (counters[slot_b[0].way].count + COUNT - 1) % COUNT;
    else
      if !saved[slot_b[0].pit].valid then
        error "RESTORE finds no saved counter";
      endif;
      counters[slot_b[0].way] := saved[slot_b[0].pit].value;
      saved[slot_b[0].pit].valid := false;
      undefine saved[slot_b[0].pit].value;
      if HOLD_UNTIL_DONE then
        pit[slot_b[0].pit].restore_due := false;
      endif;
    endif;
    pop_b();
  endif;
  if hold then
    reg_held := true;
  elsif slot_b_n = 0 then
    reg_held := false;
  endif;
  undefine next_a;
  next_a.valid := false;

  -- ------------------------------------------------------------------------
  -- Flow-cache write slot, free when no frame is read at this edge
  -- ------------------------------------------------------------------------

  w_kind := 0;
  undefine w_pit;
  if arrival = IDLE then
    for q: pit_t do
      if w_kind = 0 & revert_q[q].valid then
        w_kind := 1;
        w_pit := q;
      endif;
    endfor;
    for q: pit_t do
      if w_kind = 0 & old_pit[q].valid & !old_pit[q].written
         & !(old_pit[q].closing & !old_pit[q].confirmed) then
        w_kind := 2;
        w_pit := q;
      endif;
    endfor;
  endif;

  -- ------------------------------------------------------------------------
  -- Hit stage of the frame read at the previous edge
  -- ------------------------------------------------------------------------

  h_valid := false;
  h_pend := false;
  h_alloc := false;
  undefine h_pos;
  undefine h;
  undefine h_pend_p;
  undefine h_alloc_p;
  undefine h_victim;
  for i: pos_t do
    if i < frames_n & frames[i].age = 0 then
      h_valid := true;
      h_pos := i;
    endif;
  endfor;

  if h_valid then
    h := frames[h_pos];
    h.age := 1;
    if !h.lookup then
      h.result := NO_LOOKUP;
    elsif THROTTLE & slot_b_n >= THRESHOLD then
      -- slot B is behind: the frame makes no counter update
      h.result := BUSY;
    else
      -- a reverting entry takes no new users
      for q: pit_t do
        if old_pit[q].valid & !(old_pit[q].closing & !old_pit[q].confirmed)
           & old_pit[q].flow = h.flow then
          h_pend := true;
          h_pend_p := q;
        endif;
      endfor;

      if h_pend then
        h.result := PEND_HIT;
        h.way := old_pit[h_pend_p].way;
        h.pit_user := true;
        h.pit := h_pend_p;
        h.counted := true;
        next_a.valid := true;
        next_a.op := INC;
        next_a.way := h.way;
        next_a.flow := h.flow;
      elsif exists w: way_t do old_lines[w].valid & old_lines[w].flow = h.flow & !held(w) endexists then
        found := false;
        for w: way_t do
          if !found & old_lines[w].valid & old_lines[w].flow = h.flow & !held(w) then
            found := true;
            h.way := w;
          endif;
        endfor;
        h.result := LINE_HIT;
        h.counted := true;
        next_a.valid := true;
        next_a.op := INC;
        next_a.way := h.way;
        next_a.flow := h.flow;
      else
        -- victim: lowest free way, else round robin
        found := false;
        for w: way_t do
          if !found & !old_lines[w].valid & !no_victim(w) then
            found := true;
            h_victim := w;
          endif;
        endfor;
        if !found then
          for k: 0..WAYS-1 do
            if !found & !no_victim((rr + k) % WAYS) then
              found := true;
              h_victim := (rr + k) % WAYS;
            endif;
          endfor;
          if found then
            rr := (h_victim + 1) % WAYS;
          endif;
        endif;


        free := false;
        for q: pit_t do
          if !free & !old_pit[q].valid then
            free := true;
            h_alloc_p := q;
          endif;
        endfor;

        if DROP_DISPLACED & exists q: pit_t do
             old_pit[q].valid & old_pit[q].old.valid & old_pit[q].old.flow = h.flow
           endexists then
          h.result := DISPLACED;
        elsif found & free & learn_n < LEARNS then
          h_alloc := true;
          h.result := INSERT;
          h.way := h_victim;
          h.pit_user := true;
          h.pit := h_alloc_p;
          h.counted := true;
          next_a.valid := true;
          next_a.op := RESTART;
          next_a.way := h_victim;
          next_a.flow := h.flow;
          next_a.pit := h_alloc_p;
        else
          h.result := DROP;
        endif;
      endif;
    endif;
  endif;

  -- ------------------------------------------------------------------------
  -- Commit of the oldest frame
  -- ------------------------------------------------------------------------

  committed := frames_n > 0 & frames[0].age = 3 & verdict != NONE;
  if committed then
    f := frames[0];

    -- shadow: a sequential run of the good frames alone
    if verdict = GOOD & f.lookup then
      if f.result = DISPLACED | f.result = BUSY then
        -- the two drops that the rules allow for a cached flow
      elsif f.result = DROP then
        if STRICT & exists w: way_t do shadow_lines[w].valid & shadow_lines[w].flow = f.flow endexists then
          error "data: a good frame of a cached flow is not counted";
        endif;
      else
        if exists w: way_t do w != f.way & shadow_lines[w].valid & shadow_lines[w].flow = f.flow endexists then
          error "data: the flow is cached in two ways";
        endif;
        if shadow_lines[f.way].valid & shadow_lines[f.way].flow = f.flow then
          shadow_counts[f.way] := (shadow_counts[f.way] + 1) % COUNT;
        else
          if f.result = LINE_HIT then
            error "data: a line hit on a line that the good frames never made";
          endif;
          shadow_lines[f.way].valid := true;
          shadow_lines[f.way].flow := f.flow;
          shadow_counts[f.way] := 1;
        endif;
      endif;
      if f.taken then
        shadow_tokens := shadow_tokens - 1;
      endif;
    endif;

    -- reverts of a bad frame
    if verdict = BAD & f.counted then
      push_b(DEC, f.way, f.flow, 0);
    endif;
    if verdict = BAD & f.taken then
      meter_rev := meter_rev + 1;
    endif;

    -- the frame's pending-insert entry
    if f.pit_user then
      p := f.pit;
      if !pit[p].valid then
        error "commit of a user of a freed pending-insert entry";
      endif;
      if verdict = GOOD & !pit[p].confirmed then
        pit[p].confirmed := true;
        learn_set(p, RELEASED);
      endif;

      ended := old_pit[p].latest = 0 & !(old_pit[p].closing);
      if SAME_EDGE & h_pend & h_pend_p = p then
        ended := false;
      endif;

      if ended then
        written := pit[p].written | (SAME_EDGE & w_kind = 2 & w_pit = p);
        undefine pit[p].latest;
        if pit[p].confirmed then
          if written then
            free_pit(p);
          else
            pit[p].closing := true;
          endif;
        else
          learn_set(p, DISCARDED);
          push_b(RESTORE, pit[p].way, pit[p].flow, p);
          if written then
            if revert_q[p].valid then
              error "revert write of a reused entry overwrites a waiting one";
            endif;
            revert_q[p].valid := true;
            revert_q[p].way := pit[p].way;
            revert_q[p].old := pit[p].old;
          endif;
          if HOLD_UNTIL_DONE then
            pit[p].closing := true;
            pit[p].write_due := written;
            pit[p].restore_due := true;
          else
            free_pit(p);
          endif;
        endif;
      endif;
    endif;
  endif;

  -- ------------------------------------------------------------------------
  -- Flow-cache write made at this edge
  -- ------------------------------------------------------------------------

  if w_kind = 1 then
    lines[revert_q[w_pit].way] := revert_q[w_pit].old;
    if HOLD_UNTIL_DONE then
      pit[w_pit].write_due := false;
    endif;
    undefine revert_q[w_pit];
    revert_q[w_pit].valid := false;
  elsif w_kind = 2 then
    lines[old_pit[w_pit].way].valid := true;
    lines[old_pit[w_pit].way].flow := old_pit[w_pit].flow;
    if pit[w_pit].valid then
      pit[w_pit].written := true;
      if pit[w_pit].closing & pit[w_pit].confirmed & !(SAME_EDGE & h_pend & h_pend_p = w_pit) then
        free_pit(w_pit);
      endif;
    endif;
  endif;

  if HOLD_UNTIL_DONE then
    for q: pit_t do
      if pit[q].valid & pit[q].closing & !pit[q].confirmed
         & !pit[q].write_due & !pit[q].restore_due then
        free_pit(q);
      endif;
    endfor;
  endif;

  -- ------------------------------------------------------------------------
  -- Hit-stage results take effect
  -- ------------------------------------------------------------------------

  if h_valid then
    if h_pend then
      pit[h_pend_p].latest := h_pos;
      pit[h_pend_p].closing := false;
    endif;
    if h_alloc then
      pit[h_alloc_p].valid := true;
      pit[h_alloc_p].closing := false;
      pit[h_alloc_p].written := false;
      pit[h_alloc_p].confirmed := false;
      pit[h_alloc_p].way := h_victim;
      pit[h_alloc_p].flow := h.flow;
      pit[h_alloc_p].latest := h_pos;
      pit[h_alloc_p].old := old_lines[h_victim];
      pit[h_alloc_p].write_due := false;
      pit[h_alloc_p].restore_due := false;
      learn_q[learn_n].state := RESERVED;
      learn_q[learn_n].pit := h_alloc_p;
      learn_n := learn_n + 1;
    endif;
    frames[h_pos] := h;
  endif;

  if other_r.valid then
    if next_a.valid then
      error "two hit stages at one edge";
    endif;
    next_a.valid := true;
    next_a.op := FOREIGN;
    next_a.way := other_r.way;
  endif;
  slot_a := next_a;

  -- ------------------------------------------------------------------------
  -- Meter: the write at this edge, then the read with its bypass
  -- ------------------------------------------------------------------------

  m_write := false;
  undefine m_value;
  for i: pos_t do
    if i < frames_n & frames[i].age = 2 then
      if METER & frames[i].lookup then
        fill := frames[i].meter_in;
        if fill >= 1 then
          frames[i].taken := true;
          m_value := fill - 1;
        else
          m_value := fill;
        endif;
        m_write := true;
      endif;
      frames[i].age := 3;
      undefine frames[i].meter_in;
    endif;
  endfor;
  if rev_reading then
    m_value := (rev_value = BURST ? BURST : rev_value + 1);
    m_write := true;
    rev_reading := false;
    undefine rev_value;
  endif;

  for i: pos_t do
    if i < frames_n & frames[i].age = 1 & !(h_valid & i = h_pos) then
      if METER & frames[i].lookup then
        frames[i].meter_in := ((BYPASS & m_write) ? m_value : tokens);
      endif;
      frames[i].age := 2;
    endif;
  endfor;

  -- a revert reads in a cycle with no frame read of this meter
  if meter_rev > 0 & !other_h.valid
     & !exists i: pos_t do i < frames_n & frames[i].age = 2 & frames[i].lookup endexists then
    rev_reading := true;
    rev_value := ((BYPASS & m_write) ? m_value : tokens);
    meter_rev := meter_rev - 1;
  endif;

  if m_write then
    tokens := m_value;
  endif;

  -- ------------------------------------------------------------------------
  -- The committed frame leaves, and a new frame is read
  -- ------------------------------------------------------------------------

  if committed then
    for i: 0..INFLIGHT-2 do
      frames[i] := frames[i + 1];
    endfor;
    undefine frames[INFLIGHT-1];
    frames_n := frames_n - 1;
    for q: pit_t do
      if pit[q].valid & !isundefined(pit[q].latest) then
        if pit[q].latest = 0 then
          error "an entry outlives its latest user";
        endif;
        pit[q].latest := pit[q].latest - 1;
      endif;
    endfor;
  endif;

  other_h := other_r;
  undefine other_r;
  other_r.valid := false;

  if arrival = FRAME | arrival = NO_LOOKUP_FRAME then
    undefine frames[frames_n];
    frames[frames_n].lookup := (arrival = FRAME);
    if arrival = FRAME then
      frames[frames_n].flow := arrival_flow;
    endif;
    frames[frames_n].age := 0;
    frames[frames_n].pit_user := false;
    frames[frames_n].counted := false;
    frames[frames_n].taken := false;
    frames_n := frames_n + 1;
  elsif arrival = OTHER_SET then
    other_r.valid := true;
    other_r.way := other_way;
  endif;

  if arrival != IDLE then
    run := run + 1;
  else
    run := 0;
  endif;
end;

-- A held edge is tried only where the head would otherwise run.
function can_edge(verdict: verdict_t; hold: boolean): boolean;
begin
  return (verdict = NONE | (frames_n > 0 & frames[0].age = 3))
         & (!hold | (REG_HOLD & !reg_held & head_free()));
end;

ruleset hold: boolean; verdict: verdict_t do
  ruleset flow: flow_t do
    rule "edge, frame"
      run < RUN & frames_n < INFLIGHT & can_edge(verdict, hold)
    ==>
    begin
      arrival_flow := flow;
      edge(FRAME, 0, verdict, hold);
      undefine arrival_flow;
    endrule;
  endruleset;

  rule "edge, frame with lookup = 0"
    NO_LOOKUP_FRAMES & run < RUN & frames_n < INFLIGHT & can_edge(verdict, hold)
  ==>
  begin
    edge(NO_LOOKUP_FRAME, 0, verdict, hold);
  endrule;

  ruleset way: way_t do
    rule "edge, frame of another set"
      OTHER_SETS & run < RUN & can_edge(verdict, hold)
    ==>
    begin
      edge(OTHER_SET, way, verdict, hold);
    endrule;
  endruleset;

  rule "edge, no frame"
    can_edge(verdict, hold)
  ==>
  begin
    edge(IDLE, 0, verdict, hold);
  endrule;
endruleset;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

function quiet(): boolean;
begin
  return frames_n = 0 & slot_b_n = 0 & !slot_a.valid
         & (forall p: pit_t do !pit[p].valid & !revert_q[p].valid endforall)
         & meter_rev = 0 & !rev_reading & !other_r.valid & !other_h.valid;
end;

invariant "data: lines, counters and tokens match the good frames alone"
  quiet() ->
    (forall w: way_t do
       lines[w].valid = shadow_lines[w].valid
       & (lines[w].valid ->
            lines[w].flow = shadow_lines[w].flow
            & counters[w].owned & counters[w].flow = lines[w].flow
            & counters[w].count = shadow_counts[w])
     endforall)
    & tokens = shadow_tokens;

invariant "learn: a live insert holds a reserved or released record"
  forall p: pit_t do
    (pit[p].valid & !pit[p].closing & !pit[p].confirmed) ->
      exists l: learn_t do l < learn_n & learn_q[l].pit = p & learn_q[l].state = RESERVED endexists
  endforall;

invariant "order: every frame behind the oldest is younger in the pipeline"
  forall i: pos_t do
    (i > 0 & i < frames_n) -> frames[i].age <= frames[i - 1].age
  endforall;

liveness "deadlock: every state can drain" quiet();
