const
  X: 0;
  Y: 1;
  HOST: 2;
  REQUEST: 0;
  RESPONSE: 1;
  READ: 0;
  RESERVE: 1;
  DIRECT: 2;

  ENTRIES: 2;
  CREDITS: 2;
  DOWN_CREDITS: 3;
  STAGING: 1;
  HOST_QUEUE: 2;
  HOLD: 3;
  PERMIT: 1;
  WAIT: 1;
  BUDGET: 2;
  RETRY_BOUND: 2;

  -- contenders for the write port from inputs outside the model: 0 none, 1 unmarked, 2 marked too
  RIVALS: 0;

  -- seeded faults: 0 none, 1 credit at direct ejection, 2 two picks of one port on a lane,
  -- 3 direct claim left out of the count, 4 write priority alternating by cycle,
  -- 5 retry mark of a host-bound flit written into the turn buffer as its diverted mark
  FAULT: 0;

  -- lane 0 runs X_IN, R0, H0, P0 to Y_OUT and lane 1 runs Y_IN, P1, H1, R1 to X_OUT
  R0: 0;
  H0: 1;
  P0: 2;
  Y_OUT: 3;
  Y_IN: 4;
  P1: 5;
  H1: 6;
  R1: 7;
  X_OUT: 8;
  X_IN: 9;

type
  port_t: 0..1;
  out_t: 0..2;
  vn_t: 0..2;
  column_t: 0..1;
  lane_t: 0..1;
  claim_t: 0..2;
  entry_t: 0..ENTRIES - 1;
  pos_t: 0..9;
  credit_t: 0..CREDITS;
  down_t: 0..DOWN_CREDITS;
  allow_t: 0..2;
  grant_t: 0..STAGING;
  count_t: 0..BUDGET;
  tries_t: 0..RETRY_BOUND;
  kind_t: 0..5;
  status_t: enum { EMPTY, WRITTEN, SKIPPED };
  region_t: enum { PART_X, PART_Y, RING, BUFFER, HOST_REGION };

  flit_t: record
    src: port_t;
    arrival_vn: vn_t;
    vn: vn_t;
    x_hops: boolean;
    y_hops: boolean;
    later: boolean;
  end;

  slot_t: record
    outbound: boolean;
    port: out_t;
    entry: entry_t;
    diverted: boolean;
    declined: boolean;
    tries: tries_t;
    f: flit_t;
  end;

  held_t: record
    f: flit_t;
    entry: entry_t;
    diverted: boolean;
  end;

  pick_t: record
    v: vn_t;
    src: port_t;
    entry: entry_t;
    dest: out_t;
    out_vn: vn_t;
    diverted: boolean;
  end;

  ready_t: record
    dest: out_t;
    diverted: boolean;
    f: flit_t;
  end;

  skip_t: record
    v: vn_t;
    src: port_t;
    entry: entry_t;
  end;

var
  ring: array [pos_t] of slot_t;

  -- partitions
  head_flit: array [port_t] of flit_t;
  insert: array [port_t] of held_t;
  tail: array [port_t] of array [vn_t] of entry_t;
  divert_out: array [port_t] of array [vn_t] of count_t;
  up_credits: array [port_t] of array [vn_t] of credit_t;
  down_free: array [port_t] of array [vn_t] of down_t;
  y_stalled: boolean;
  staging: array [port_t] of array [0..STAGING - 1] of held_t;
  staged: array [port_t] of 0..STAGING;

  -- turn buffers and selector
  status: array [vn_t] of array [port_t] of array [entry_t] of status_t;
  stored: array [vn_t] of array [port_t] of array [entry_t] of held_t;
  head: array [vn_t] of array [port_t] of entry_t;
  moved: array [port_t] of boolean;
  write_reg: array [vn_t] of held_t;
  marked_met: array [vn_t] of boolean;
  phase: lane_t;
  selected: array [column_t] of array [lane_t] of pick_t;
  result: array [column_t] of array [lane_t] of ready_t;
  skip: array [lane_t] of skip_t;
  grant: array [port_t] of grant_t;
  allowance: array [port_t] of array [vn_t] of allow_t;

  -- top stations
  queue: array [column_t] of array [lane_t] of ready_t;
  waited: array [column_t] of array [lane_t] of 0..WAIT;

  -- host
  host_count: 0..HOST_QUEUE;
  pending: array [port_t] of array [vn_t] of credit_t;
  free_entries: 0..3;

  -- ring-awake and clock gates
  busy: array [port_t] of boolean;
  awake: boolean;
  part_awake: array [port_t] of boolean;
  hold_count: array [port_t] of 0..HOLD;
  permit_count: array [port_t] of 0..PERMIT;
  top_hold_count: 0..HOLD;
  top_permit: 0..PERMIT;
  gate: array [region_t] of boolean;

  -- checker state
  inside: count_t;
  overtaken: array [port_t] of array [vn_t] of array [out_t] of boolean;

function valid(var slot: slot_t): boolean;
begin
  return !isundefined(slot.outbound);
end;

function present(var f: flit_t): boolean;
begin
  return !isundefined(f.src);
end;

function host_bound(var f: flit_t): boolean;
begin
  return !f.x_hops & !f.y_hops;
end;

function own_hops(p: port_t; var f: flit_t): boolean;
begin
  return (p = X ? f.x_hops : f.y_hops);
end;

function column_of(v: vn_t): column_t;
begin
  return (v = 2 ? RESPONSE : REQUEST);
end;

-- the flag that a flit's kind leaves unused carries the retry mark
function marked(var slot: slot_t): boolean;
begin
  return (host_bound(slot.f) ? slot.diverted : slot.declined);
end;

function station(c: column_t; l: lane_t): pos_t;
begin
  if c = REQUEST then
    return (l = 0 ? R0 : R1);
  else
    return (l = 0 ? P0 : P1);
  endif;
end;

function previous(pos: pos_t): pos_t;
begin
  return (pos = 0 ? 9 : pos - 1);
end;

function region_of(pos: pos_t): region_t;
begin
  switch pos
  case Y_OUT, Y_IN: return PART_Y;
  case X_OUT, X_IN: return PART_X;
  else return RING;
  endswitch;
end;

-- order and population bookkeeping

function in_stream(var f: flit_t; src: port_t; arrival_vn: vn_t; later: boolean): boolean;
begin
  return present(f) & f.src = src & f.arrival_vn = arrival_vn & f.later = later;
end;

-- with two flits inside, order is checked between the earlier and the later flit of one input and VN
function stream_count(src: port_t; arrival_vn: vn_t; later: boolean): count_t;
var count: 0..40;
begin
  count := 0;
  for pos: pos_t do
    if valid(ring[pos]) & in_stream(ring[pos].f, src, arrival_vn, later) then count := count + 1; endif;
  endfor;
  for p: port_t do
    if in_stream(head_flit[p], src, arrival_vn, later) then count := count + 1; endif;
    if in_stream(insert[p].f, src, arrival_vn, later) then count := count + 1; endif;
    for i: 0..STAGING - 1 do
      if in_stream(staging[p][i].f, src, arrival_vn, later) then count := count + 1; endif;
    endfor;
  endfor;
  for v: vn_t do
    if in_stream(write_reg[v].f, src, arrival_vn, later) then count := count + 1; endif;
    for p: port_t do
      for e: entry_t do
        if in_stream(stored[v][p][e].f, src, arrival_vn, later) then count := count + 1; endif;
      endfor;
    endfor;
  endfor;
  for c: column_t do
    for l: lane_t do
      if in_stream(result[c][l].f, src, arrival_vn, later) then count := count + 1; endif;
      if in_stream(queue[c][l].f, src, arrival_vn, later) then count := count + 1; endif;
    endfor;
  endfor;
  if count > BUDGET then return BUDGET; endif;
  return count;
end;

function population(): 0..40;
var count: 0..40;
begin
  count := 0;
  for pos: pos_t do
    if valid(ring[pos]) then count := count + 1; endif;
  endfor;
  for p: port_t do
    if present(head_flit[p]) then count := count + 1; endif;
    if present(insert[p].f) then count := count + 1; endif;
    count := count + staged[p];
  endfor;
  for v: vn_t do
    if present(write_reg[v].f) then count := count + 1; endif;
    for p: port_t do
      for e: entry_t do
        if present(stored[v][p][e].f) then count := count + 1; endif;
      endfor;
    endfor;
  endfor;
  for c: column_t do
    for l: lane_t do
      if present(result[c][l].f) then count := count + 1; endif;
      if present(queue[c][l].f) then count := count + 1; endif;
    endfor;
  endfor;
  return count;
end;

procedure leave(var f: flit_t; output: out_t);
begin
  if output = HOST then
    assert host_bound(f) "flit with hops left reached the host";
  else
    assert own_hops(output, f) "flit left by a port it has no hops for";
  endif;
  if f.later then
    overtaken[f.src][f.arrival_vn][output] := true;
  else
    assert !overtaken[f.src][f.arrival_vn][output] "flit left after a later flit of its input and VN on the same output";
  endif;
end;

procedure promote(var f: flit_t; src: port_t; arrival_vn: vn_t);
begin
  if present(f) & f.src = src & f.arrival_vn = arrival_vn then
    f.later := false;
  endif;
end;

type
  tally_t: array [port_t] of array [vn_t] of 0..40;

procedure tally(var f: flit_t; var earlier: tally_t; var later: tally_t);
begin
  if present(f) then
    if f.later then
      later[f.src][f.arrival_vn] := later[f.src][f.arrival_vn] + 1;
    else
      earlier[f.src][f.arrival_vn] := earlier[f.src][f.arrival_vn] + 1;
    endif;
  endif;
end;

-- once no earlier flit of a stream is left, its later flit becomes an earlier one
procedure renew_order();
var
  earlier: tally_t;
  later: tally_t;
begin
  for src: port_t do
    for arrival_vn: vn_t do
      earlier[src][arrival_vn] := 0;
      later[src][arrival_vn] := 0;
      for output: out_t do
        if overtaken[src][arrival_vn][output] then later[src][arrival_vn] := 1; endif;
      endfor;
    endfor;
  endfor;
  for pos: pos_t do
    if valid(ring[pos]) then tally(ring[pos].f, earlier, later); endif;
  endfor;
  for p: port_t do
    tally(head_flit[p], earlier, later);
    tally(insert[p].f, earlier, later);
    for i: 0..STAGING - 1 do
      tally(staging[p][i].f, earlier, later);
    endfor;
  endfor;
  for v: vn_t do
    tally(write_reg[v].f, earlier, later);
    for p: port_t do
      for e: entry_t do
        tally(stored[v][p][e].f, earlier, later);
      endfor;
    endfor;
  endfor;
  for c: column_t do
    for l: lane_t do
      tally(result[c][l].f, earlier, later);
      tally(queue[c][l].f, earlier, later);
    endfor;
  endfor;
  for src: port_t do
    for arrival_vn: vn_t do
      if earlier[src][arrival_vn] = 0 & later[src][arrival_vn] > 0 then
        for output: out_t do
          overtaken[src][arrival_vn][output] := false;
        endfor;
        for pos: pos_t do
          if valid(ring[pos]) then promote(ring[pos].f, src, arrival_vn); endif;
        endfor;
        for p: port_t do
          promote(head_flit[p], src, arrival_vn);
          promote(insert[p].f, src, arrival_vn);
          for i: 0..STAGING - 1 do
            promote(staging[p][i].f, src, arrival_vn);
          endfor;
        endfor;
        for v: vn_t do
          promote(write_reg[v].f, src, arrival_vn);
          for p: port_t do
            for e: entry_t do
              promote(stored[v][p][e].f, src, arrival_vn);
            endfor;
          endfor;
        endfor;
        for c: column_t do
          for l: lane_t do
            promote(result[c][l].f, src, arrival_vn);
            promote(queue[c][l].f, src, arrival_vn);
          endfor;
        endfor;
      endif;
    endfor;
  endfor;
end;

function queue_idle(v: vn_t; p: port_t): boolean;
begin
  for e: entry_t do
    if status[v][p][e] != EMPTY | present(stored[v][p][e].f) then return false; endif;
  endfor;
  if present(insert[p].f) & insert[p].f.vn = v then return false; endif;
  if present(write_reg[v].f) & write_reg[v].f.src = p then return false; endif;
  for l: lane_t do
    if !isundefined(skip[l].v) & skip[l].v = v & skip[l].src = p then return false; endif;
  endfor;
  for pos: pos_t do
    if valid(ring[pos]) & !ring[pos].outbound & ring[pos].f.src = p & ring[pos].f.vn = v then return false; endif;
  endfor;
  return true;
end;

-- canonical form: an idle queue restarts at entry 0
procedure rewind_queues();
begin
  for v: vn_t do
    for p: port_t do
      if (head[v][p] != 0 | tail[p][v] != 0) & queue_idle(v, p) then
        head[v][p] := 0;
        tail[p][v] := 0;
      endif;
    endfor;
  endfor;
end;

startstate "reset"
begin
  undefine ring;
  undefine head_flit;
  undefine insert;
  undefine staging;
  undefine stored;
  undefine write_reg;
  undefine selected;
  undefine result;
  undefine skip;
  undefine queue;
  host_count := 0;
  free_entries := 0;
  y_stalled := false;
  phase := 0;
  for p: port_t do
    staged[p] := 0;
    moved[p] := false;
    grant[p] := STAGING;
    busy[p] := false;
    part_awake[p] := false;
    hold_count[p] := 0;
    permit_count[p] := 0;
    for v: vn_t do
      tail[p][v] := 0;
      divert_out[p][v] := 0;
      up_credits[p][v] := CREDITS;
      down_free[p][v] := DOWN_CREDITS;
      pending[p][v] := 0;
      allowance[p][v] := 0;
    endfor;
  endfor;
  for v: vn_t do
    marked_met[v] := false;
    for p: port_t do
      head[v][p] := 0;
      for e: entry_t do
        status[v][p][e] := EMPTY;
      endfor;
    endfor;
  endfor;
  for c: column_t do
    for l: lane_t do
      waited[c][l] := 0;
    endfor;
  endfor;
  awake := false;
  top_hold_count := 0;
  top_permit := 0;
  for r: region_t do
    gate[r] := false;
  endfor;
  inside := 0;
  for p: port_t do
    for v: vn_t do
      for output: out_t do
        overtaken[p][v][output] := false;
      endfor;
    endfor;
  endfor;
end;

-- environment

-- kinds: 0 adaptive straight on, 1 adaptive turn, 2 adaptive for the host, 3 escape turn at X,
-- 4 adaptive straight on at Y with X hops left, 5 response turn
function kind_vn(kind: kind_t): vn_t;
begin
  switch kind
  case 3: return 1;
  case 5: return 2;
  else return 0;
  endswitch;
end;

-- the run with rivals carries VN 0 alone, to stay within its time
function kind_used(kind: kind_t): boolean;
begin
  switch kind
  case 3, 5: return RIVALS = 0;
  case 4: return RIVALS != 0;
  else return true;
  endswitch;
end;

ruleset p: port_t; kind: kind_t do
rule "flit arrives"
  !present(head_flit[p]) & inside < BUDGET & kind_used(kind)
  & (kind != 3 | p = X) & (kind != 4 | p = Y)
  & up_credits[p][kind_vn(kind)] >= 1
==>
var f: flit_t;
begin
  f.src := p;
  f.arrival_vn := kind_vn(kind);
  f.vn := f.arrival_vn;
  f.x_hops := false;
  f.y_hops := false;
  switch kind
  case 0:
    f.x_hops := (p = X);
    f.y_hops := (p = Y);
  case 1, 3, 5:
    f.x_hops := (p = Y);
    f.y_hops := (p = X);
  case 4:
    f.x_hops := true;
    f.y_hops := true;
  endswitch;
  f.later := stream_count(p, f.arrival_vn, false) > 0;
  up_credits[p][f.arrival_vn] := up_credits[p][f.arrival_vn] - 1;
  head_flit[p] := f;
  inside := inside + 1;
end;
endruleset;

-- the link at Y may stall, so that turning flits back up into the turn buffer, and it stalls only while
-- something at Y can see it
rule "transmit FIFO at Y fills or drains"
  y_stalled | staged[Y] > 0 | present(head_flit[Y])
==>
begin
  y_stalled := !y_stalled;
end;

rule "host takes a flit"
  host_count > 0
==>
begin
  host_count := host_count - 1;
end;

-- heads move only in the run with rivals, which also carries the straight flit with X hops left at Y
ruleset p: port_t do
rule "adaptive head times out"
  RIVALS != 0 & !moved[p] & status[0][p][head[0][p]] = WRITTEN
==>
begin
  moved[p] := true;
end;
endruleset;

-- core clock

function top_pos(pos: pos_t): boolean;
begin
  return region_of(pos) = RING;
end;

function bank_conflict(v: vn_t): boolean;
begin
  if !present(write_reg[v].f) then
    return false;
  endif;
  for c: column_t do
    for l: lane_t do
      if !isundefined(selected[c][l].v) & selected[c][l].v = v & selected[c][l].entry = write_reg[v].entry then
        return true;
      endif;
    endfor;
  endfor;
  return false;
end;

-- slot that a VN station of column c on lane l sees, if it asks (or may ask) for the write port of v
function asks_write(c: column_t; l: lane_t; v: vn_t): boolean;
var slot: slot_t;
begin
  slot := ring[previous(station(c, l))];
  return valid(slot) & !slot.outbound & slot.f.vn = v & column_of(v) = c;
end;

function unmarked_at(l: lane_t; v: vn_t; rival: 0..4): boolean;
begin
  if v = 0 & rival = l + 1 then
    return true;
  endif;
  return asks_write(column_of(v), l, v) & !marked(ring[previous(station(column_of(v), l))]);
end;

function unmarked_contest(rival: 0..4): boolean;
begin
  for v: vn_t do
    if unmarked_at(0, v, rival) & unmarked_at(1, v, rival) then return true; endif;
  endfor;
  return false;
end;

-- a contender from an input outside the model stands at the request station of one lane, in a slot that
-- arrives empty there, while a modelled flit of VN 0 asks for the write port at the other lane
function rival_allowed(rival: 0..4): boolean;
var l: lane_t;
begin
  if rival = 0 then
    return true;
  endif;
  if rival > 2 * RIVALS then
    return false;
  endif;
  l := (rival - 1) % 2;
  if valid(ring[previous(station(REQUEST, l))]) | !asks_write(REQUEST, 1 - l, 0) then
    return false;
  endif;
  -- an unmarked rival only matters against an unmarked flit
  return FAULT = 4 | rival > 2 | !marked(ring[previous(station(REQUEST, 1 - l))]);
end;

function output_contention(p: port_t): boolean;
begin
  return staged[p] > 0 & present(head_flit[p]) & own_hops(p, head_flit[p])
         & divert_out[p][head_flit[p].vn] = 0 & down_free[p][head_flit[p].vn] >= 1
         & !(p = Y & y_stalled);
end;

function host_reads(): 0..8;
var count: 0..8;
begin
  count := 0;
  for c: column_t do
    for l: lane_t do
      if !isundefined(selected[c][l].dest) & selected[c][l].dest = HOST then count := count + 1; endif;
      if !isundefined(result[c][l].dest) & result[c][l].dest = HOST then count := count + 1; endif;
      if !isundefined(queue[c][l].dest) & queue[c][l].dest = HOST then count := count + 1; endif;
    endfor;
  endfor;
  for pos: pos_t do
    if valid(ring[pos]) & ring[pos].outbound & ring[pos].port = HOST then count := count + 1; endif;
  endfor;
  return count;
end;

function host_claims(): 0..9;
var count: 0..9;
begin
  count := host_reads();
  if valid(ring[R0]) & !ring[R0].outbound & host_bound(ring[R0].f) & !ring[R0].declined then
    count := count + 1;
  endif;
  return count;
end;

function top_busy(): boolean;
begin
  for pos: pos_t do
    if top_pos(pos) & valid(ring[pos]) then return true; endif;
  endfor;
  for c: column_t do
    for l: lane_t do
      if !isundefined(selected[c][l].v) | present(result[c][l].f) | present(queue[c][l].f) then return true; endif;
    endfor;
  endfor;
  return false;
end;

function buffer_busy(): boolean;
begin
  for v: vn_t do
    if present(write_reg[v].f) then return true; endif;
    for p: port_t do
      for e: entry_t do
        if status[v][p][e] != EMPTY | present(stored[v][p][e].f) then return true; endif;
      endfor;
    endfor;
  endfor;
  for l: lane_t do
    if !isundefined(skip[l].v) then return true; endif;
  endfor;
  for c: column_t do
    for l: lane_t do
      if !isundefined(selected[c][l].v) | present(result[c][l].f) then return true; endif;
    endfor;
  endfor;
  return false;
end;

-- where a written head would go: the host, or the port it wants
function head_target(v: vn_t; p: port_t): out_t;
begin
  if host_bound(stored[v][p][head[v][p]].f) then
    return HOST;
  elsif stored[v][p][head[v][p]].diverted & !(v = 0 & moved[p]) then
    return p;
  else
    return (stored[v][p][head[v][p]].f.x_hops ? X : Y);
  endif;
end;

-- two written heads that can compete for a VN, an insertion queue or a port, so that the selector's order
-- matters
function heads_compete(): boolean;
begin
  for v: vn_t do
    for p: port_t do
      for w: vn_t do
        for q: port_t do
          if (v < w | v = w & p < q)
             & status[v][p][head[v][p]] = WRITTEN & status[w][q][head[w][q]] = WRITTEN
             & (v = w | head_target(v, p) = head_target(w, q)
                | column_of(v) = column_of(w) & (head_target(v, p) = X) = (head_target(w, q) = X)) then
            return true;
          endif;
        endfor;
      endfor;
    endfor;
  endfor;
  return false;
end;

-- whether a claim on the host ejection queue can be made in this cycle, so that the arbiter's choice matters
function claim_possible(): boolean;
begin
  for v: 0..1 do
    for p: port_t do
      if status[v][p][head[v][p]] = WRITTEN & host_bound(stored[v][p][head[v][p]].f) then return true; endif;
    endfor;
  endfor;
  return valid(ring[X_IN]) & !ring[X_IN].outbound & host_bound(ring[X_IN].f) & !ring[X_IN].declined
         | valid(ring[P1]) & !ring[P1].outbound & host_bound(ring[P1].f) & !ring[P1].declined;
end;

-- the class arbiter's permissions for this cycle: free_entries of the three claims, the one picked left out
-- of two or taken alone
function permitted(claim: claim_t; pick: claim_t): boolean;
begin
  if FAULT = 3 then
    if claim = DIRECT then
      return free_entries >= 1;
    endif;
    return free_entries >= 2 | free_entries = 1 & claim = pick;
  endif;
  switch free_entries
  case 0: return false;
  case 1: return claim = pick;
  case 2: return claim != pick;
  else return true;
  endswitch;
end;

-- reverse: the selector serves the queues in reverse order; rival: a contender for the write port of VN 0
-- from outside the model (1, 2 unmarked at lane 0, 1; 3, 4 marked); write_pick: round robin winner of two
-- unmarked requests; arbiter_pick: the claim left out by the class arbiter; output_x, output_y: staging
-- wins the output register over a straight flit
ruleset reverse: 0..1; rival: 0..4; write_pick: lane_t; arbiter_pick: claim_t; output_x: 0..1; output_y: 0..1 do
rule "core cycle"
  (arbiter_pick = 0 | (free_entries = 1 | free_entries = 2) & claim_possible())
  & (rival <= 2 * RIVALS)
  & (output_x = 0 | output_contention(X))
  & (output_y = 0 | output_contention(Y))
  & (reverse = 0 | heads_compete())
  & rival_allowed(rival)
  & (write_pick = 0 | FAULT != 4 & unmarked_contest(rival))
==>
var
  next_ring: array [pos_t] of slot_t;
  slot: slot_t;
  conflict: array [vn_t] of boolean;
  held: array [vn_t] of boolean;
  next_selected: array [column_t] of array [lane_t] of pick_t;
  next_result: array [column_t] of array [lane_t] of ready_t;
  next_skip: array [lane_t] of skip_t;
  used_port: array [port_t] of boolean;
  used_vn: array [vn_t] of boolean;
  used_lane: array [column_t] of array [lane_t] of boolean;
  port_seen: array [port_t] of grant_t;
  next_status: array [vn_t] of array [port_t] of array [entry_t] of status_t;
  old_status: array [vn_t] of array [port_t] of array [entry_t] of status_t;
  old_stored: array [vn_t] of array [port_t] of array [entry_t] of held_t;
  old_head: array [vn_t] of array [port_t] of entry_t;
  old_write: array [vn_t] of held_t;
  old_selected: array [column_t] of array [lane_t] of pick_t;
  old_result: array [column_t] of array [lane_t] of ready_t;
  old_skip: array [lane_t] of skip_t;
  old_queue: array [column_t] of array [lane_t] of ready_t;
  old_insert: array [port_t] of held_t;
  old_staging: array [port_t] of array [0..STAGING - 1] of held_t;
  old_host_count: 0..HOST_QUEUE;
  next_insert: array [port_t] of held_t;
  order: 0..5;
  c: column_t;
  v: vn_t;
  p: port_t;
  l: lane_t;
  output: port_t;
  dest: out_t;
  head_entry: entry_t;
  head_data: held_t;
  out_vn: vn_t;
  need: 0..2;
  chosen: boolean;
  was_moved: boolean;
  read_taken: boolean;
  room: array [column_t] of array [lane_t] of boolean;
  pos: pos_t;
  asking: array [column_t] of array [lane_t] of boolean;
  request: array [column_t] of array [lane_t] of slot_t;
  empty_in: array [column_t] of array [lane_t] of boolean;
  contender: array [lane_t] of boolean;
  contender_marked: array [lane_t] of boolean;
  winner: lane_t;
  has_winner: boolean;
  rival_lane: lane_t;
  inserted: array [column_t] of array [lane_t] of boolean;
  held_station: array [column_t] of array [lane_t] of boolean;
  held_part: array [port_t] of boolean;
  arrivals: 0..4;
  in_flight: 0..8;
  free: -12..12;
  straight: boolean;
  from_staging: boolean;
  leaving: held_t;
  open_part: boolean;
  top_hold: boolean;
  next_gate: array [region_t] of boolean;
  part_hold: array [port_t] of boolean;
  next_busy: array [port_t] of boolean;
  next_awake: boolean;
begin
  old_status := status;
  old_queue := queue;
  old_insert := insert;
  if !gate[BUFFER] then
    old_stored := stored;
    old_head := head;
    old_write := write_reg;
    old_selected := selected;
    old_result := result;
    old_skip := skip;
  endif;
  if !gate[PART_X] | !gate[PART_Y] then
    old_staging := staging;
  endif;
  old_host_count := host_count;

  -- region gates for the next cycle
  next_awake := busy[X] | busy[Y] | top_busy();
  top_hold := awake | top_hold_count != 0;
  for j: port_t do
    part_hold[j] := part_awake[j] | hold_count[j] != 0;
    next_busy[j] := valid(ring[(j = X ? X_OUT : Y_OUT)]) | valid(ring[(j = X ? X_IN : Y_IN)])
                 | present(insert[j].f);
  endfor;
  next_gate[PART_X] := part_hold[X] | present(head_flit[X]) | next_busy[X] | staged[X] > 0;
  next_gate[PART_Y] := part_hold[Y] | present(head_flit[Y]) | next_busy[Y] | staged[Y] > 0;
  next_gate[RING] := top_hold | top_busy();
  next_gate[BUFFER] := top_hold | buffer_busy();
  next_gate[HOST_REGION] := top_hold | host_count > 0 | host_claims() > 0;

  next_status := status;
  next_insert := insert;
  undefine next_ring;
  undefine next_selected;
  undefine next_result;
  undefine next_skip;

  -- write register against the read in its SRAM access cycle
  for w: vn_t do
    conflict[w] := bank_conflict(w);
    held[w] := present(write_reg[w].f) & conflict[w];
  endfor;

  -- output selection, both columns
  for i: port_t do
    used_port[i] := false;
    port_seen[i] := grant[i];
  endfor;
  for w: vn_t do
    used_vn[w] := false;
  endfor;
  for i: column_t do
    for j: lane_t do
      used_lane[i][j] := false;
      room[i][j] := isundefined(queue[i][j].dest) & isundefined(selected[i][j].v) & isundefined(result[i][j].dest);
    endfor;
  endfor;
  read_taken := false;
  for i: 0..5 do
    order := (reverse = 0 ? i : 5 - i);
    v := order / 2;
    p := order % 2;
    c := column_of(v);
    head_entry := head[v][p];
    if old_status[v][p][head_entry] = SKIPPED then
      next_status[v][p][head_entry] := EMPTY;
      head[v][p] := (head_entry + 1) % ENTRIES;
      if FAULT != 1 then
        up_credits[p][v] := up_credits[p][v] + 1;
      endif;
    elsif old_status[v][p][head_entry] = WRITTEN & !used_vn[v] & !(conflict[v] & write_reg[v].entry = head_entry) then
      head_data := stored[v][p][head_entry];
      was_moved := (v = 0 & moved[p]);
      chosen := false;
      if host_bound(head_data.f) then
        assert c = REQUEST "response flit for the host in the turn buffer";
        if permitted(READ, arbiter_pick) & !read_taken & !used_lane[c][0] & room[c][0] then
          chosen := true;
          dest := HOST;
          l := 0;
          out_vn := (was_moved ? 1 : v);
          read_taken := true;
        endif;
      else
        if head_data.diverted & !was_moved then
          output := p;
          out_vn := v;
          need := 1;
        elsif v = 1 | was_moved then
          output := (head_data.f.x_hops ? X : Y);
          out_vn := 1;
          need := 2;
        else
          output := (head_data.f.x_hops ? X : Y);
          out_vn := v;
          need := 1;
        endif;
        l := (output = Y ? 0 : 1);
        -- a lane's two columns spend one pool of staging grants, one pick per port and cycle
        if !used_lane[c][l] & room[c][l] & allowance[output][out_vn] >= need
           & (FAULT = 2 ? port_seen[output] >= 1 : !used_port[output] & grant[output] >= 1) then
          chosen := true;
          dest := output;
          assert grant[output] >= 1 "staging grant count below zero";
          grant[output] := grant[output] - 1;
          allowance[output][out_vn] := allowance[output][out_vn] - 1;
          used_port[output] := true;
        endif;
      endif;
      if chosen then
        used_lane[c][l] := true;
        used_vn[v] := true;
        next_selected[c][l].v := v;
        next_selected[c][l].src := p;
        next_selected[c][l].entry := head_entry;
        next_selected[c][l].dest := dest;
        next_selected[c][l].out_vn := out_vn;
        next_selected[c][l].diverted := head_data.diverted;
        -- a moved diverted flit that leaves by another port is retired at once by divert_clear
        if was_moved & head_data.diverted & dest != p then
          next_selected[c][l].diverted := false;
          assert divert_out[p][0] > 0 "divert_clear without a diverted flit";
          divert_out[p][0] := divert_out[p][0] - 1;
        endif;
        if v = 0 then
          moved[p] := false;
        endif;
        next_status[v][p][head_entry] := EMPTY;
        head[v][p] := (head_entry + 1) % ENTRIES;
        up_credits[p][v] := up_credits[p][v] + 1;
      endif;
    endif;
  endfor;

  -- SRAM access of last cycle's selection
  for i: column_t do
    for j: lane_t do
      if !isundefined(selected[i][j].v) then
        assert present(stored[selected[i][j].v][selected[i][j].src][selected[i][j].entry].f)
          "turn-buffer entry read after it was emptied";
        next_result[i][j].dest := selected[i][j].dest;
        next_result[i][j].diverted := selected[i][j].diverted;
        next_result[i][j].f := stored[selected[i][j].v][selected[i][j].src][selected[i][j].entry].f;
        next_result[i][j].f.vn := selected[i][j].out_vn;
        undefine stored[selected[i][j].v][selected[i][j].src][selected[i][j].entry];
      endif;
    endfor;
  endfor;

  -- write register to the SRAM
  for w: vn_t do
    if present(write_reg[w].f) & !conflict[w] then
      assert next_status[w][write_reg[w].f.src][write_reg[w].entry] = EMPTY
             & !present(stored[w][write_reg[w].f.src][write_reg[w].entry].f)
        "turn-buffer entry written while it is still live";
      next_status[w][write_reg[w].f.src][write_reg[w].entry] := WRITTEN;
      stored[w][write_reg[w].f.src][write_reg[w].entry] := write_reg[w];
      undefine write_reg[w];
    endif;
  endfor;

  -- skips of last cycle's ejections reach the turn buffer
  for j: lane_t do
    if !isundefined(skip[j].v) then
      assert next_status[skip[j].v][skip[j].src][skip[j].entry] = EMPTY
             & !present(stored[skip[j].v][skip[j].src][skip[j].entry].f)
        "turn-buffer entry skipped while it is still live";
      next_status[skip[j].v][skip[j].src][skip[j].entry] := SKIPPED;
    endif;
  endfor;

  -- VN stations: removal requests and reservations
  for i: column_t do
    for j: lane_t do
      slot := ring[previous(station(i, j))];
      asking[i][j] := false;
      empty_in[i][j] := !valid(slot);
      held_station[i][j] := false;
      inserted[i][j] := false;
      if valid(slot) & !slot.outbound & column_of(slot.f.vn) = i then
        if host_bound(slot.f) & !slot.declined then
          assert i = REQUEST & j = 0 "undeclined host-bound flit reached a VN station behind the host station";
          if permitted(RESERVE, arbiter_pick) & pending[slot.f.src][slot.f.vn] = 0 then
            next_ring[station(i, j)] := slot;
          else
            slot.declined := true;
            assert pending[slot.f.src][slot.f.vn] < CREDITS "pending count overflow";
            pending[slot.f.src][slot.f.vn] := pending[slot.f.src][slot.f.vn] + 1;
            asking[i][j] := true;
          endif;
        else
          asking[i][j] := true;
        endif;
        request[i][j] := slot;
      elsif valid(slot) then
        next_ring[station(i, j)] := slot;
      endif;
    endfor;
  endfor;

  -- write ports: a marked flit wins over an unmarked one, two marked ones alternate
  if rival != 0 then
    rival_lane := (rival - 1) % 2;
    empty_in[REQUEST][rival_lane] := false;
  endif;
  for w: vn_t do
    c := column_of(w);
    for j: lane_t do
      contender[j] := asking[c][j] & request[c][j].f.vn = w;
      if contender[j] then
        contender_marked[j] := marked(request[c][j]);
      elsif w = 0 & rival != 0 & rival_lane = j then
        contender[j] := true;
        contender_marked[j] := rival > 2;
      else
        contender_marked[j] := false;
      endif;
    endfor;
    has_winner := (contender[0] | contender[1]) & !held[w];
    if has_winner then
      if !contender[1] then
        winner := 0;
      elsif !contender[0] then
        winner := 1;
      elsif FAULT = 4 then
        winner := phase;
      elsif contender_marked[0] & !contender_marked[1] then
        winner := 0;
      elsif contender_marked[1] & !contender_marked[0] then
        winner := 1;
      elsif contender_marked[0] & contender_marked[1] then
        -- of two marked flits lane 0's wins, so a refused flit is written by its next visit to lane 0
        winner := 0;
        marked_met[w] := true;
      else
        winner := write_pick;
      endif;
    endif;
    for j: lane_t do
      if asking[c][j] & request[c][j].f.vn = w then
        slot := request[c][j];
        if has_winner & winner = j then
          write_reg[w].f := slot.f;
          write_reg[w].entry := slot.entry;
          -- the diverted flag of a host-bound flit is its retry mark, and a moved head with the mark
          -- would send a false divert_clear
          write_reg[w].diverted := slot.diverted & (FAULT = 5 | !host_bound(slot.f));
        else
          if host_bound(slot.f) then
            slot.diverted := true;
          else
            slot.declined := true;
          endif;
          assert slot.tries < RETRY_BOUND "flit refused at its write port more often than the bound";
          slot.tries := slot.tries + 1;
          next_ring[station(c, j)] := slot;
        endif;
      endif;
    endfor;
  endfor;

  -- ring holds from the stations that insert on each lane
  held_station[REQUEST][0] := waited[RESPONSE][0] = WAIT;
  held_station[RESPONSE][1] := waited[REQUEST][1] = WAIT;
  held_part[X] := waited[REQUEST][0] = WAIT | waited[RESPONSE][0] = WAIT;
  held_part[Y] := waited[RESPONSE][1] = WAIT | waited[REQUEST][1] = WAIT;

  -- VN stations: insertion into a slot that arrives empty
  for i: column_t do
    for j: lane_t do
      if empty_in[i][j] & present(queue[i][j].f) & top_permit = PERMIT & !held_station[i][j] then
        pos := station(i, j);
        next_ring[pos].outbound := true;
        next_ring[pos].port := queue[i][j].dest;
        next_ring[pos].diverted := queue[i][j].diverted;
        next_ring[pos].f := queue[i][j].f;
        undefine queue[i][j];
        inserted[i][j] := true;
      endif;
    endfor;
  endfor;

  -- host station, lane 0: request reads and reserved request flits
  arrivals := 0;
  slot := ring[R0];
  if valid(slot) & slot.outbound & slot.port = HOST then
    assert column_of(slot.f.arrival_vn) = REQUEST "host read of the response class on lane 0";
    assert gate[HOST_REGION] "host read arrived while the host clock is stopped";
    arrivals := arrivals + 1;
    leave(slot.f, HOST);
    inside := inside - 1;
    assert pending[slot.f.src][slot.f.arrival_vn] > 0 "pending count underflow";
    pending[slot.f.src][slot.f.arrival_vn] := pending[slot.f.src][slot.f.arrival_vn] - 1;
  elsif valid(slot) & !slot.outbound & host_bound(slot.f) & !slot.declined then
    assert column_of(slot.f.vn) = REQUEST "response flit for the host on lane 0";
    assert gate[HOST_REGION] "reserved flit arrived while the host clock is stopped";
    arrivals := arrivals + 1;
    leave(slot.f, HOST);
    inside := inside - 1;
    next_skip[0].v := slot.f.vn;
    next_skip[0].src := slot.f.src;
    next_skip[0].entry := slot.entry;
    if FAULT = 1 then
      up_credits[slot.f.src][slot.f.vn] := up_credits[slot.f.src][slot.f.vn] + 1;
    endif;
  elsif valid(slot) then
    next_ring[H0] := slot;
  endif;

  -- host station, lane 1: direct ejection of the request class
  slot := ring[P1];
  if valid(slot) & slot.outbound & slot.port = HOST then
    error "host read of the response class on lane 1";
  elsif valid(slot) & !slot.outbound & host_bound(slot.f) & !slot.declined then
    assert column_of(slot.f.vn) = REQUEST "response flit for the host on lane 1";
    if permitted(DIRECT, arbiter_pick) & pending[slot.f.src][slot.f.vn] = 0 then
      assert gate[HOST_REGION] "direct ejection while the host clock is stopped";
      arrivals := arrivals + 1;
      leave(slot.f, HOST);
      inside := inside - 1;
      next_skip[1].v := slot.f.vn;
      next_skip[1].src := slot.f.src;
      next_skip[1].entry := slot.entry;
      if FAULT = 1 then
        up_credits[slot.f.src][slot.f.vn] := up_credits[slot.f.src][slot.f.vn] + 1;
      endif;
    else
      slot.declined := true;
      assert pending[slot.f.src][slot.f.vn] < CREDITS "pending count overflow";
      pending[slot.f.src][slot.f.vn] := pending[slot.f.src][slot.f.vn] + 1;
      next_ring[H1] := slot;
    endif;
  elsif valid(slot) then
    next_ring[H1] := slot;
  endif;

  assert host_count + arrivals <= HOST_QUEUE "host ejection queue overflow";
  host_count := host_count + arrivals;

  -- read results land in the insertion queues
  for i: column_t do
    for j: lane_t do
      if present(result[i][j].f) then
        assert !present(queue[i][j].f) "insertion queue overflow";
        assert (j = 0) = (result[i][j].dest != X) & (result[i][j].dest != HOST | i = REQUEST)
          "read placed in the insertion queue of the wrong lane";
        queue[i][j] := result[i][j];
      endif;
    endfor;
  endfor;

  -- partitions
  for j: port_t do
    open_part := gate[(j = X ? PART_X : PART_Y)];

    -- output register and route stage
    if open_part then
      straight := present(head_flit[j]) & own_hops(j, head_flit[j])
                  & divert_out[j][head_flit[j].vn] = 0 & down_free[j][head_flit[j].vn] >= 1;
      from_staging := staged[j] > 0 & (!straight | (j = X ? output_x : output_y) = 1) & !(j = Y & y_stalled);
      straight := straight & !(j = Y & y_stalled);
      if from_staging then
        leaving := staging[j][0];
        leave(leaving.f, j);
        for i: 0..STAGING - 1 do
          if i < STAGING - 1 then
            staging[j][i] := staging[j][i + 1];
          else
            undefine staging[j][i];
          endif;
        endfor;
        staged[j] := staged[j] - 1;
        assert grant[j] < STAGING "more staging grants than entries";
        grant[j] := grant[j] + 1;
        if leaving.diverted then
          assert divert_out[j][leaving.f.arrival_vn] > 0 "diverted flit retired twice";
          divert_out[j][leaving.f.arrival_vn] := divert_out[j][leaving.f.arrival_vn] - 1;
        endif;
        down_free[j][leaving.f.vn] := down_free[j][leaving.f.vn] + 1;
        inside := inside - 1;
      elsif straight then
        v := head_flit[j].vn;
        leave(head_flit[j], j);
        up_credits[j][v] := up_credits[j][v] + 1;
        undefine head_flit[j];
        inside := inside - 1;
      endif;
      if present(head_flit[j]) & !straight & !present(old_insert[j].f) then
        v := head_flit[j].vn;
        next_insert[j].f := head_flit[j];
        next_insert[j].entry := tail[j][v];
        next_insert[j].diverted := own_hops(j, head_flit[j]);
        if next_insert[j].diverted then
          assert divert_out[j][v] < BUDGET "divert_out overflow";
          divert_out[j][v] := divert_out[j][v] + 1;
        endif;
        tail[j][v] := (tail[j][v] + 1) % ENTRIES;
        undefine head_flit[j];
      endif;
    endif;

    -- outbound station
    slot := ring[(j = Y ? P0 : R1)];
    if valid(slot) & slot.outbound then
      assert slot.port != HOST "host read passed its host station";
      assert slot.port = j "flit passed its partition on the outbound lane";
      assert staged[j] < STAGING "staging queue overflow";
      staging[j][staged[j]].f := slot.f;
      staging[j][staged[j]].diverted := slot.diverted;
      staged[j] := staged[j] + 1;
    elsif valid(slot) then
      next_ring[(j = Y ? Y_OUT : X_OUT)] := slot;
    endif;

    -- inbound station
    slot := ring[(j = Y ? Y_OUT : X_OUT)];
    pos := (j = Y ? Y_IN : X_IN);
    if valid(slot) then
      next_ring[pos] := slot;
    elsif open_part & permit_count[j] = PERMIT & !held_part[j] & present(insert[j].f) then
      next_ring[pos].outbound := false;
      next_ring[pos].port := j;
      next_ring[pos].entry := insert[j].entry;
      next_ring[pos].diverted := insert[j].diverted;
      next_ring[pos].declined := false;
      next_ring[pos].tries := 0;
      next_ring[pos].f := insert[j].f;
      undefine next_insert[j];
    endif;

    -- allowance
    -- pulses between a partition and the top take effect at the end of the cycle, so one counter
    -- stands for both the partition's given count and the top's allowance
    for w: vn_t do
      if down_free[j][w] >= 1 & allowance[j][w] < 2 then
        down_free[j][w] := down_free[j][w] - 1;
        allowance[j][w] := allowance[j][w] + 1;
      endif;
    endfor;
  endfor;
  insert := next_insert;

  -- class arbiter: permissions of the next cycle from the entries neither held nor claimed
  -- the arbiter and the pending counts run on the ungated branch, because a read for the host can be
  -- selected while the host region is closed
  in_flight := 0;
  for i: column_t do
    for j: lane_t do
      if !isundefined(next_selected[i][j].dest) & next_selected[i][j].dest = HOST then in_flight := in_flight + 1; endif;
      if !isundefined(next_result[i][j].dest) & next_result[i][j].dest = HOST then in_flight := in_flight + 1; endif;
      if !isundefined(queue[i][j].dest) & queue[i][j].dest = HOST then in_flight := in_flight + 1; endif;
    endfor;
  endfor;
  for i: pos_t do
    if valid(next_ring[i]) & next_ring[i].outbound & next_ring[i].port = HOST then in_flight := in_flight + 1; endif;
  endfor;
  if valid(next_ring[R0]) & !next_ring[R0].outbound & host_bound(next_ring[R0].f) & !next_ring[R0].declined then
    in_flight := in_flight + 1;
  endif;
  free := HOST_QUEUE - host_count - in_flight;
  free_entries := (free < 0 ? 0 : (free > 3 ? 3 : free));

  -- insertion waits and ring holds
  for i: column_t do
    for j: lane_t do
      if present(old_queue[i][j].f) & !inserted[i][j] then
        if waited[i][j] < WAIT then
          waited[i][j] := waited[i][j] + 1;
        endif;
      else
        waited[i][j] := 0;
      endif;
    endfor;
  endfor;

  -- gating of every region in this cycle
  for r: region_t do
    if !gate[r] then
      for i: pos_t do
        if region_of(i) = r then
          assert !valid(ring[i]) & !valid(ring[previous(i)]) "flit reached a region whose clock is stopped";
        endif;
      endfor;
      switch r
      case PART_X, PART_Y:
        assert staging[(r = PART_X ? X : Y)] = old_staging[(r = PART_X ? X : Y)]
          "staging queue changed while its clock is stopped";
      case RING:
        assert queue = old_queue "insertion queue changed while its clock is stopped";
      case BUFFER:
        assert next_status = old_status & stored = old_stored & head = old_head & write_reg = old_write
               & next_selected = old_selected & next_result = old_result & next_skip = old_skip
          "turn buffer changed while its clock is stopped";
      case HOST_REGION:
        assert host_count = old_host_count "host ejection queue changed while its clock is stopped";
      endswitch;
    endif;
  endfor;

  -- ring-awake counters
  for j: port_t do
    if part_awake[j] then
      hold_count[j] := HOLD;
      if permit_count[j] < PERMIT then
        permit_count[j] := permit_count[j] + 1;
      endif;
    else
      if hold_count[j] > 0 then
        hold_count[j] := hold_count[j] - 1;
      endif;
      permit_count[j] := 0;
    endif;
    part_awake[j] := awake;
    busy[j] := next_busy[j];
  endfor;
  if awake then
    top_hold_count := HOLD;
    if top_permit < PERMIT then
      top_permit := top_permit + 1;
    endif;
  else
    if top_hold_count > 0 then
      top_hold_count := top_hold_count - 1;
    endif;
    top_permit := 0;
  endif;
  awake := next_awake;
  gate := next_gate;
  if FAULT = 4 then
    phase := 1 - phase;
  endif;

  status := next_status;
  ring := next_ring;
  selected := next_selected;
  result := next_result;
  skip := next_skip;
  renew_order();
  rewind_queues();
end;
endruleset;

-- a cover that only one of the two runs can reach holds at once in the other

cover "skip lands behind a written head"
  exists l: lane_t do !isundefined(skip[l].v) & skip[l].entry != head[skip[l].v][skip[l].src]
    & status[skip[l].v][skip[l].src][head[skip[l].v][skip[l].src]] = WRITTEN endexists;
cover "skipped entry behind a written head"
  RIVALS = 0 | exists v: vn_t do exists p: port_t do
    status[v][p][head[v][p]] = WRITTEN & status[v][p][(head[v][p] + 1) % ENTRIES] = SKIPPED
  endexists endexists;
cover "declined flit circulating"
  exists pos: pos_t do valid(ring[pos]) & !ring[pos].outbound & ring[pos].declined & host_bound(ring[pos].f) endexists;
cover "reserved flit on its way to the host station"
  valid(ring[R0]) & !ring[R0].outbound & host_bound(ring[R0].f) & !ring[R0].declined;
cover "host read on its way to the host station"
  exists pos: pos_t do valid(ring[pos]) & ring[pos].outbound & ring[pos].port = HOST endexists;
cover "marked turning flit circulating"
  exists pos: pos_t do valid(ring[pos]) & !ring[pos].outbound & !host_bound(ring[pos].f) & ring[pos].declined endexists;
cover "marked host-bound flit circulating"
  exists pos: pos_t do valid(ring[pos]) & !ring[pos].outbound & host_bound(ring[pos].f) & ring[pos].diverted endexists;
cover "flit refused as often as the bound"
  RIVALS = 0 | exists pos: pos_t do valid(ring[pos]) & !ring[pos].outbound & ring[pos].tries = RETRY_BOUND endexists;
cover "two marked flits met at a write port"
  RIVALS = 0 | marked_met[0] | marked_met[1] | marked_met[2];
cover "write register waits for the read bank"
  exists v: vn_t do bank_conflict(v) endexists;
cover "heads of both columns wait for one port"
  RIVALS != 0 | exists p: port_t do
    status[0][p][head[0][p]] = WRITTEN & status[2][p][head[2][p]] = WRITTEN
    & !host_bound(stored[0][p][head[0][p]].f) & !stored[0][p][head[0][p]].diverted & !moved[p]
    & stored[0][p][head[0][p]].f.x_hops = stored[2][p][head[2][p]].f.x_hops
    & stored[0][p][head[0][p]].f.y_hops = stored[2][p][head[2][p]].f.y_hops
  endexists;
cover "ring hold from a top station"
  exists c: column_t do exists l: lane_t do waited[c][l] = WAIT endexists endexists;
cover "class arbiter short of entries"
  free_entries = 1 | free_entries = 2;
cover "moved diverted head with X hops left at Y"
  RIVALS = 0 | moved[Y] & status[0][Y][head[0][Y]] = WRITTEN & stored[0][Y][head[0][Y]].diverted & stored[0][Y][head[0][Y]].f.x_hops;
cover "straight flit held back by divert_out"
  exists p: port_t do
    present(head_flit[p]) & own_hops(p, head_flit[p]) & divert_out[p][head_flit[p].vn] > 0
  endexists;
cover "partition clock stopped with a flit inside"
  inside > 0 & (!gate[PART_X] | !gate[PART_Y]);
cover "insertion waits for ring-awake"
  exists p: port_t do present(insert[p].f) & permit_count[p] < PERMIT endexists;
cover "staging full"
  staged[X] = STAGING | staged[Y] = STAGING;
cover "host ejection queue full"
  host_count = HOST_QUEUE;
cover "later flit left first on another output"
  exists p: port_t do exists v: vn_t do exists output: out_t do overtaken[p][v][output] endexists endexists endexists;

invariant "every flit is in exactly one place"
  population() = inside;

-- the run with rivals checks safety alone, because its liveness pass would take too long
liveness "every flit can leave"
  RIVALS != 0 | inside = 0;
