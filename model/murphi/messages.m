-- ----------------------------------------------------------------------------
-- messages.m   Messages between lookup, counters, commit and learn
-- ----------------------------------------------------------------------------
--
-- Three frames of three flows meet one flow-cache set of two ways. Each
-- message path is a FIFO, and paths are delayed independently of each other,
-- so any arrival order that the paths allow is explored. The hit stage, the
-- learn reservation and the pending-insert table are registers shared by
-- lookup and commit, as in the RTL. A message that its receiver does not
-- expect in its present state is an error.

const
  WAYS    : 2;
  FLOWS   : 3;
  FRAMES  : 3;
  PITS    : 2;
  LEARNS  : 2;
  COUNT   : 3;
  MSGS    : 10;

type
  way_t   : 0..WAYS-1;
  flow_t  : 0..FLOWS-1;
  frame_t : 0..FRAMES-1;
  pit_t   : 0..PITS-1;
  learn_t : 0..LEARNS-1;
  count_t : 0..COUNT-1;
  msg_i   : 0..MSGS-1;
  nmsg_t  : 0..MSGS;
  nlearn_t: 0..LEARNS;
  nframe_t: 0..FRAMES;

  -- paths: lookup to counters (slot A), commit to counters (slot B),
  -- lookup and commit to the flow-cache port, flow-cache port to lookup,
  -- counters to lookup, commit to learn
  path_t  : enum { SLOT_A, SLOT_B, FC_WRITE, FC_DONE, CTR_DONE, LEARN };
  kind_t  : enum { INC, RESTART, DEC, RESTORE, INSERT_WR, REVERT_WR, WRITTEN,
                   RESTORED, RELEASE, DISCARD };
  result_t: enum { LINE_HIT, PEND_HIT, INSERT, DROP };
  fstate_t: enum { WAITING, LOOKED_UP, COMMITTED };
  lstate_t: enum { RESERVED, RELEASED, DISCARDED };

  line_t : record
    valid : boolean;
    flow  : flow_t;
  end;

  counter_t : record
    owned : boolean;
    flow  : flow_t;
    count : count_t;
  end;

  msg_t : record
    path  : path_t;
    kind  : kind_t;
    way   : way_t;
    flow  : flow_t;
    pit   : pit_t;
    rec   : learn_t;
    frame : frame_t;
  end;

  frame_rec_t : record
    state    : fstate_t;
    flow     : flow_t;
    result   : result_t;
    way      : way_t;
    pit_user : boolean;
    pit      : pit_t;
    verdict  : boolean;
    bad      : boolean;
  end;

  pit_entry_t : record
    valid       : boolean;
    issued      : boolean;
    written     : boolean;
    confirmed   : boolean;
    ended       : boolean;
    revert_due  : boolean;
    restore_due : boolean;
    way         : way_t;
    flow        : flow_t;
    latest      : frame_t;
    old         : line_t;
    learn       : learn_t;
  end;

  saved_t : record
    valid : boolean;
    value : counter_t;
  end;

  learn_rec_t : record
    state : lstate_t;
    pit   : pit_t;
  end;

var
  lines    : array[way_t] of line_t;
  counters : array[way_t] of counter_t;
  saved    : array[pit_t] of saved_t;
  frames   : array[frame_t] of frame_rec_t;
  pit      : array[pit_t] of pit_entry_t;
  inflight : array[frame_t] of boolean;
  net      : array[msg_i] of msg_t;
  net_n    : nmsg_t;
  learn_q  : array[learn_t] of learn_rec_t;
  learn_head : learn_t;
  learn_n  : nlearn_t;
  rr       : way_t;
  next_lookup : nframe_t;
  next_commit : nframe_t;

  shadow_lines  : array[way_t] of line_t;
  shadow_counts : array[way_t] of count_t;

-- ----------------------------------------------------------------------------
-- Network
-- ----------------------------------------------------------------------------

procedure send(path: path_t; kind: kind_t; w: way_t; f: flow_t; p: pit_t; fr: frame_t);
begin
  if net_n = MSGS then
    error "message pool full";
  endif;
  undefine net[net_n];
  net[net_n].path := path;
  net[net_n].kind := kind;
  net[net_n].way := w;
  net[net_n].flow := f;
  net[net_n].pit := p;
  net[net_n].frame := fr;
  undefine net[net_n].rec;

  -- unused fields stay undefined to keep the state space small
  if kind != INC & kind != RESTART then
    undefine net[net_n].frame;
  endif;
  if kind = DEC | kind = INC then
    undefine net[net_n].pit;
  endif;
  if kind = RESTORE | kind = REVERT_WR | kind = WRITTEN | kind = RESTORED | kind = RELEASE | kind = DISCARD then
    undefine net[net_n].flow;
  endif;
  if kind = WRITTEN | kind = RESTORED | kind = RELEASE | kind = DISCARD then
    undefine net[net_n].way;
  endif;
  net_n := net_n + 1;
end;

-- Learn records are named by their own index, which the entry keeps.
procedure send_learn(kind: kind_t; l: learn_t);
begin
  if net_n = MSGS then
    error "message pool full";
  endif;
  undefine net[net_n];
  net[net_n].path := LEARN;
  net[net_n].kind := kind;
  net[net_n].rec := l;
  net_n := net_n + 1;
end;

procedure drop_msg(i: msg_i);
begin
  for j: msg_i do
    if j >= i & j < MSGS - 1 then
      net[j] := net[j + 1];
    endif;
  endfor;
  undefine net[MSGS - 1];
  net_n := net_n - 1;
end;

-- the oldest message of its path is the only one that can be delivered
function head_of_path(i: msg_i): boolean;
begin
  return i < net_n & !exists j: msg_i do j < i & net[j].path = net[i].path endexists;
end;

function queued_on(w: way_t): boolean;
begin
  return exists j: msg_i do
    j < net_n & (net[j].path = SLOT_B | net[j].path = FC_WRITE) & net[j].way = w
  endexists;
end;

function held(w: way_t): boolean;
begin
  return exists p: pit_t do pit[p].valid & pit[p].way = w endexists;
end;

function in_flight(w: way_t): boolean;
begin
  return exists f: frame_t do inflight[f] & frames[f].way = w endexists;
end;

procedure free_pit(p: pit_t);
begin
  if pit[p].confirmed then
    saved[p].valid := false;
    undefine saved[p].value;
  endif;
  undefine pit[p];
  pit[p].valid := false;
end;

procedure try_free(p: pit_t);
begin
  if pit[p].valid & pit[p].ended & !pit[p].restore_due & !pit[p].revert_due
     & (pit[p].written | !pit[p].issued) & !(pit[p].confirmed & !pit[p].written) then
    free_pit(p);
  endif;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate
begin
  lines[0].valid := true;
  lines[0].flow := 0;
  lines[1].valid := false;
  undefine lines[1].flow;
  counters[0].owned := true;
  counters[0].flow := 0;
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
  endfor;
  for f: frame_t do
    undefine frames[f];
    frames[f].state := WAITING;
    inflight[f] := false;
  endfor;
  undefine net;
  net_n := 0;
  undefine learn_q;
  learn_head := 0;
  learn_n := 0;
  rr := 0;
  next_lookup := 0;
  next_commit := 0;
end;

-- ----------------------------------------------------------------------------
-- Hit stage: frames are looked up in seq order
-- ----------------------------------------------------------------------------

ruleset fl: flow_t do
  rule "hit stage"
    next_lookup < FRAMES
  ==>
  var
    fr    : frame_t;
    found : boolean;
    pend  : boolean;
    q     : pit_t;
    v     : way_t;
    free  : boolean;
    l     : learn_t;
  begin
    fr := next_lookup;
    frames[fr].flow := fl;
    frames[fr].state := LOOKED_UP;
    frames[fr].pit_user := false;
    frames[fr].verdict := false;

    pend := false;
    for p: pit_t do
      if pit[p].valid & !(pit[p].ended & !pit[p].confirmed) & pit[p].flow = fl then
        pend := true;
        q := p;
      endif;
    endfor;

    if pend then
      frames[fr].result := PEND_HIT;
      frames[fr].way := pit[q].way;
      frames[fr].pit_user := true;
      frames[fr].pit := q;
      pit[q].latest := fr;
      pit[q].ended := false;
      send(SLOT_A, INC, pit[q].way, fl, 0, fr);
    elsif exists w: way_t do lines[w].valid & lines[w].flow = fl & !held(w) endexists then
      found := false;
      for w: way_t do
        if !found & lines[w].valid & lines[w].flow = fl & !held(w) then
          found := true;
          frames[fr].way := w;
        endif;
      endfor;
      frames[fr].result := LINE_HIT;
      send(SLOT_A, INC, frames[fr].way, fl, 0, fr);
    else
      found := false;
      for w: way_t do
        if !found & !lines[w].valid & !held(w) & !in_flight(w) & !queued_on(w) then
          found := true;
          v := w;
        endif;
      endfor;
      if !found then
        for k: 0..WAYS-1 do
          if !found & !held((rr + k) % WAYS) & !in_flight((rr + k) % WAYS)
             & !queued_on((rr + k) % WAYS) then
            found := true;
            v := (rr + k) % WAYS;
          endif;
        endfor;
        if found then rr := (v + 1) % WAYS; endif;
      endif;

      -- a frame of a flow displaced by a live insert is dropped
      if exists p: pit_t do pit[p].valid & pit[p].old.valid & pit[p].old.flow = fl endexists then
        found := false;
      endif;

      free := false;
      for p: pit_t do
        if !free & !pit[p].valid then
          free := true;
          q := p;
        endif;
      endfor;

      if found & free & learn_n < LEARNS then
        frames[fr].result := INSERT;
        frames[fr].way := v;
        frames[fr].pit_user := true;
        frames[fr].pit := q;
        undefine pit[q];
        pit[q].valid := true;
        pit[q].issued := false;
        pit[q].written := false;
        pit[q].confirmed := false;
        pit[q].ended := false;
        pit[q].revert_due := false;
        pit[q].restore_due := false;
        pit[q].way := v;
        pit[q].flow := fl;
        pit[q].latest := fr;
        pit[q].old := lines[v];
        l := (learn_head + learn_n) % LEARNS;
        learn_q[l].state := RESERVED;
        learn_q[l].pit := q;
        learn_n := learn_n + 1;
        pit[q].learn := l;
        send(SLOT_A, RESTART, v, fl, q, fr);
      else
        frames[fr].result := DROP;
      endif;
    endif;

    if frames[fr].result != DROP then
      inflight[fr] := true;
    endif;
    next_lookup := next_lookup + 1;
  endrule;
endruleset;

-- ----------------------------------------------------------------------------
-- Front end: verdicts arrive in any order
-- ----------------------------------------------------------------------------

ruleset fr: frame_t; bad: boolean do
  rule "verdict"
    frames[fr].state = LOOKED_UP & !frames[fr].verdict
  ==>
  begin
    frames[fr].verdict := true;
    frames[fr].bad := bad;
  endrule;
endruleset;

-- ----------------------------------------------------------------------------
-- Flow-cache write port: lookup issues the insert write in a free slot
-- ----------------------------------------------------------------------------

ruleset p: pit_t do
  rule "insert write issued"
    pit[p].valid & !pit[p].issued & !(pit[p].ended & !pit[p].confirmed)
  ==>
  begin
    pit[p].issued := true;
    send(FC_WRITE, INSERT_WR, pit[p].way, pit[p].flow, p, 0);
  endrule;
endruleset;

-- ----------------------------------------------------------------------------
-- Delivery of the oldest message of a path
-- ----------------------------------------------------------------------------

ruleset i: msg_i do
  rule "deliver"
    head_of_path(i)
  ==>
  var
    m : msg_t;
    p : pit_t;
  begin
    m := net[i];
    drop_msg(i);

    switch m.path

    case SLOT_A:
      if m.kind = INC then
        if !counters[m.way].owned | counters[m.way].flow != m.flow then
          error "counters: INC for a line of another flow";
        endif;
        counters[m.way].count := (counters[m.way].count + 1) % COUNT;
      elsif m.kind = RESTART then
        if saved[m.pit].valid then
          error "counters: RESTART while the entry's saved counter is live";
        endif;
        saved[m.pit].valid := true;
        saved[m.pit].value := counters[m.way];
        counters[m.way].owned := true;
        counters[m.way].flow := m.flow;
        counters[m.way].count := 1;
      else
        error "counters: unexpected message in slot A";
      endif;

    case SLOT_B:
      if m.kind = DEC then
        if !counters[m.way].owned | counters[m.way].flow != m.flow then
          error "counters: DEC for a line of another flow";
        endif;
        counters[m.way].count := (counters[m.way].count + COUNT - 1) % COUNT;
      elsif m.kind = RESTORE then
        if !saved[m.pit].valid then
          error "counters: RESTORE with no saved counter";
        endif;
        counters[m.way] := saved[m.pit].value;
        saved[m.pit].valid := false;
        undefine saved[m.pit].value;
        send(CTR_DONE, RESTORED, m.way, 0, m.pit, 0);
      else
        error "counters: unexpected message in slot B";
      endif;

    case FC_WRITE:
      if !pit[m.pit].valid then
        error "flow cache: write for a freed entry";
      endif;
      if m.kind = INSERT_WR then
        lines[m.way].valid := true;
        lines[m.way].flow := m.flow;
      elsif m.kind = REVERT_WR then
        lines[m.way] := pit[m.pit].old;
      else
        error "flow cache: unexpected message";
      endif;
      send(FC_DONE, (m.kind = INSERT_WR ? WRITTEN : RESTORED), m.way, 0, m.pit, 0);

    case FC_DONE:
      p := m.pit;
      if !pit[p].valid then
        error "lookup: write done for a freed entry";
      endif;
      if m.kind = WRITTEN then
        if !pit[p].issued | pit[p].written then
          error "lookup: insert write done that was not issued";
        endif;
        pit[p].written := true;
        if pit[p].ended & !pit[p].confirmed then
          pit[p].revert_due := true;
          send(FC_WRITE, REVERT_WR, pit[p].way, 0, p, 0);
        endif;
      else
        if !pit[p].revert_due then
          error "lookup: revert write done that was not due";
        endif;
        pit[p].revert_due := false;
      endif;
      try_free(p);

    case CTR_DONE:
      p := m.pit;
      if !pit[p].valid | !pit[p].restore_due then
        error "lookup: RESTORE done that was not due";
      endif;
      pit[p].restore_due := false;
      try_free(p);

    case LEARN:
      if !((m.rec + LEARNS - learn_head) % LEARNS < learn_n & learn_q[m.rec].state = RESERVED) then
        error "learn: release or discard of a record not reserved";
      endif;
      learn_q[m.rec].state := (m.kind = RELEASE ? RELEASED : DISCARDED);

    endswitch;
  endrule;
endruleset;

-- ----------------------------------------------------------------------------
-- Commit in seq order
-- ----------------------------------------------------------------------------

-- Slot A runs at E15 and commit comes at E19 at the earliest, so a frame's
-- own INC or RESTART has always run when it commits.
rule "commit"
  next_commit < FRAMES & frames[next_commit].state = LOOKED_UP
  & frames[next_commit].verdict
  & !exists j: msg_i do j < net_n & net[j].path = SLOT_A & net[j].frame <= next_commit endexists
==>
var
  fr : frame_t;
  p  : pit_t;
  f  : frame_rec_t;
begin
  fr := next_commit;
  f := frames[fr];

  if !f.bad & f.result != DROP then
    if exists w: way_t do w != f.way & shadow_lines[w].valid & shadow_lines[w].flow = f.flow endexists then
      error "data: the flow is cached in two ways";
    endif;
    if shadow_lines[f.way].valid & shadow_lines[f.way].flow = f.flow then
      shadow_counts[f.way] := (shadow_counts[f.way] + 1) % COUNT;
    else
      shadow_lines[f.way].valid := true;
      shadow_lines[f.way].flow := f.flow;
      shadow_counts[f.way] := 1;
    endif;
  endif;

  if f.bad & f.result != DROP then
    send(SLOT_B, DEC, f.way, f.flow, 0, fr);
  endif;

  if f.pit_user then
    p := f.pit;
    if !pit[p].valid then
      error "commit: user of a freed entry";
    endif;
    if !f.bad & !pit[p].confirmed then
      pit[p].confirmed := true;
      send_learn(RELEASE, pit[p].learn);
    endif;
    if pit[p].latest = fr then
      pit[p].ended := true;
      if !pit[p].confirmed then
        send_learn(DISCARD, pit[p].learn);
        send(SLOT_B, RESTORE, pit[p].way, 0, p, fr);
        pit[p].restore_due := true;
        if pit[p].written then
          pit[p].revert_due := true;
          send(FC_WRITE, REVERT_WR, pit[p].way, 0, p, 0);
        endif;
      endif;
      try_free(p);
    endif;
  endif;

  inflight[fr] := false;
  frames[fr].state := COMMITTED;
  next_commit := next_commit + 1;
endrule;

-- ----------------------------------------------------------------------------
-- Software pops released records and skips discarded ones
-- ----------------------------------------------------------------------------

rule "learn pop"
  learn_n > 0 & learn_q[learn_head].state != RESERVED
==>
begin
  undefine learn_q[learn_head];
  learn_head := (learn_head + 1) % LEARNS;
  learn_n := learn_n - 1;
endrule;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

function done(): boolean;
begin
  return next_commit = FRAMES & net_n = 0 & forall p: pit_t do !pit[p].valid endforall;
end;

invariant "data: lines and counters match the good frames alone"
  done() ->
    forall w: way_t do
      lines[w].valid = shadow_lines[w].valid
      & (lines[w].valid ->
           lines[w].flow = shadow_lines[w].flow
           & counters[w].owned & counters[w].flow = lines[w].flow
           & counters[w].count = shadow_counts[w])
    endforall;

invariant "order: nothing commits ahead of its lookup"
  next_commit <= next_lookup;

liveness "deadlock: every run ends with every frame committed and every entry free" done();
