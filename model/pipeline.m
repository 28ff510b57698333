const
  X: 0;
  Y: 1;
  HOST: 2;
  ENTRIES: 2;
  CREDITS: 2;
  DOWN_CREDITS: 3;
  STAGING: 1;
  HOST_QUEUE: 2;
  HOLD: 3;
  PERMIT: 1;
  BUDGET: 2;

  E0: 0;
  B0: 1;
  I0: 2;
  Y_OUT: 3;
  Y_IN: 4;
  E1: 5;
  B1: 6;
  I1: 7;
  X_OUT: 8;
  X_IN: 9;

type
  port_t: 0..1;
  out_t: 0..2;
  vn_t: 0..1;
  entry_t: 0..ENTRIES - 1;
  pos_t: 0..9;
  credit_t: 0..CREDITS;
  down_t: 0..DOWN_CREDITS;
  allow_t: 0..2;
  grant_t: 0..STAGING;
  count_t: 0..BUDGET;
  kind_t: 0..6;
  queue_t: 0..3;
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
    port: port_t;
    entry: entry_t;
    diverted: boolean;
    declined: boolean;
    f: flit_t;
  end;

  held_t: record
    f: flit_t;
    entry: entry_t;
    diverted: boolean;
  end;

  read_t: record
    v: vn_t;
    src: port_t;
    entry: entry_t;
    out_vn: vn_t;
    diverted: boolean;
    f: flit_t;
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

  -- top
  status: array [vn_t] of array [port_t] of array [entry_t] of status_t;
  stored: array [vn_t] of array [port_t] of array [entry_t] of held_t;
  head: array [vn_t] of array [port_t] of entry_t;
  moved: array [port_t] of boolean;
  write_reg: array [vn_t] of held_t;
  write_src: array [vn_t] of port_t;
  selected: array [out_t] of read_t;
  result: array [out_t] of read_t;
  inject: array [port_t] of held_t;
  host_count: 0..HOST_QUEUE;
  pending_host: array [port_t] of array [vn_t] of credit_t;
  grant: array [port_t] of grant_t;
  allowance: array [port_t] of array [vn_t] of allow_t;

  -- ring-awake and clock gates
  busy: array [port_t] of boolean;
  awake: boolean;
  part_awake: array [port_t] of boolean;
  hold_count: array [port_t] of 0..HOLD;
  permit_count: array [port_t] of 0..PERMIT;
  top_hold_count: 0..HOLD;
  gate: array [region_t] of boolean;

  -- checker state
  inside: count_t;
  overtaken: array [port_t] of array [vn_t] of array [out_t] of boolean;

function valid(slot: slot_t): boolean;
begin
  return !isundefined(slot.outbound);
end;

function own_hops(p: port_t; f: flit_t): boolean;
begin
  return (p = X ? f.x_hops : f.y_hops);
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

-- with two flits inside, order is checked between the earlier and the later flit of one input and VN
function stream_count(src: port_t; arrival_vn: vn_t; later: boolean): count_t;
var count: 0..40;
begin
  count := 0;
  for pos: pos_t do
    if valid(ring[pos]) & ring[pos].f.src = src & ring[pos].f.arrival_vn = arrival_vn & ring[pos].f.later = later then count := count + 1; endif;
  endfor;
  for p: port_t do
    if !isundefined(head_flit[p].src) & head_flit[p].src = src & head_flit[p].arrival_vn = arrival_vn & head_flit[p].later = later then count := count + 1; endif;
    if !isundefined(insert[p].f.src) & insert[p].f.src = src & insert[p].f.arrival_vn = arrival_vn & insert[p].f.later = later then count := count + 1; endif;
    if !isundefined(inject[p].f.src) & inject[p].f.src = src & inject[p].f.arrival_vn = arrival_vn & inject[p].f.later = later then count := count + 1; endif;
    for i: 0..STAGING - 1 do
      if !isundefined(staging[p][i].f.src) & staging[p][i].f.src = src & staging[p][i].f.arrival_vn = arrival_vn & staging[p][i].f.later = later then count := count + 1; endif;
    endfor;
  endfor;
  for v: vn_t do
    if !isundefined(write_reg[v].f.src) & write_reg[v].f.src = src & write_reg[v].f.arrival_vn = arrival_vn & write_reg[v].f.later = later then count := count + 1; endif;
    for p: port_t do
      for e: entry_t do
        if !isundefined(stored[v][p][e].f.src) & stored[v][p][e].f.src = src & stored[v][p][e].f.arrival_vn = arrival_vn & stored[v][p][e].f.later = later then count := count + 1; endif;
      endfor;
    endfor;
  endfor;
  for consumer: out_t do
    if !isundefined(result[consumer].f.src) & result[consumer].f.src = src & result[consumer].f.arrival_vn = arrival_vn & result[consumer].f.later = later then count := count + 1; endif;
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
    if !isundefined(head_flit[p].src) then count := count + 1; endif;
    if !isundefined(insert[p].f.src) then count := count + 1; endif;
    if !isundefined(inject[p].f.src) then count := count + 1; endif;
    count := count + staged[p];
  endfor;
  for v: vn_t do
    if !isundefined(write_reg[v].f.src) then count := count + 1; endif;
    for p: port_t do
      for e: entry_t do
        if !isundefined(stored[v][p][e].f.src) then count := count + 1; endif;
      endfor;
    endfor;
  endfor;
  for consumer: out_t do
    if !isundefined(result[consumer].f.src) then count := count + 1; endif;
  endfor;
  return count;
end;

procedure leave(f: flit_t; output: out_t);
begin
  if f.later then
    overtaken[f.src][f.arrival_vn][output] := true;
  else
    assert !overtaken[f.src][f.arrival_vn][output] "flit left after a later flit of its input and VN on the same output";
  endif;
end;

procedure promote(var f: flit_t; src: port_t; arrival_vn: vn_t);
begin
  if !isundefined(f.src) & f.src = src & f.arrival_vn = arrival_vn then
    f.later := false;
  endif;
end;

function any_later(): boolean;
begin
  for p: port_t do
    for v: vn_t do
      for output: out_t do
        if overtaken[p][v][output] then return true; endif;
      endfor;
    endfor;
  endfor;
  for pos: pos_t do
    if valid(ring[pos]) & ring[pos].f.later then return true; endif;
  endfor;
  for p: port_t do
    if !isundefined(head_flit[p].src) & head_flit[p].later then return true; endif;
    if !isundefined(insert[p].f.src) & insert[p].f.later then return true; endif;
    if !isundefined(inject[p].f.src) & inject[p].f.later then return true; endif;
    if !isundefined(staging[p][0].f.src) & staging[p][0].f.later then return true; endif;
  endfor;
  for v: vn_t do
    if !isundefined(write_reg[v].f.src) & write_reg[v].f.later then return true; endif;
    for p: port_t do
      for e: entry_t do
        if !isundefined(stored[v][p][e].f.src) & stored[v][p][e].f.later then return true; endif;
      endfor;
    endfor;
  endfor;
  for consumer: out_t do
    if !isundefined(result[consumer].f.src) & result[consumer].f.later then return true; endif;
  endfor;
  return false;
end;

procedure renew_order();
begin
  if !any_later() then
    return;
  endif;
  for src: port_t do
    for arrival_vn: vn_t do
      if stream_count(src, arrival_vn, false) = 0 then
        for output: out_t do
          overtaken[src][arrival_vn][output] := false;
        endfor;
        for pos: pos_t do
          if valid(ring[pos]) then promote(ring[pos].f, src, arrival_vn); endif;
        endfor;
        for p: port_t do
          promote(head_flit[p], src, arrival_vn);
          promote(insert[p].f, src, arrival_vn);
          promote(inject[p].f, src, arrival_vn);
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
        for consumer: out_t do
          promote(result[consumer].f, src, arrival_vn);
        endfor;
      endif;
    endfor;
  endfor;
end;

function queue_idle(v: vn_t; p: port_t): boolean;
begin
  for e: entry_t do
    if status[v][p][e] != EMPTY | !isundefined(stored[v][p][e].f.src) then return false; endif;
  endfor;
  if !isundefined(insert[p].f.src) & insert[p].f.vn = v then return false; endif;
  if !isundefined(write_reg[v].f.src) & write_src[v] = p then return false; endif;
  for pos: pos_t do
    if valid(ring[pos]) & !ring[pos].outbound & ring[pos].port = p & ring[pos].f.vn = v then return false; endif;
  endfor;
  return true;
end;

-- canonical form: an idle queue restarts at entry 0
procedure rewind_queues();
begin
  for v: vn_t do
    for p: port_t do
      if queue_idle(v, p) then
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
  undefine inject;
  undefine staging;
  undefine stored;
  undefine write_reg;
  undefine write_src;
  undefine selected;
  undefine result;
  host_count := 0;
  y_stalled := false;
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
      pending_host[p][v] := 0;
      allowance[p][v] := 0;
    endfor;
  endfor;
  for v: vn_t do
    for p: port_t do
      head[v][p] := 0;
      for e: entry_t do
        status[v][p][e] := EMPTY;
      endfor;
    endfor;
  endfor;
  awake := false;
  top_hold_count := 0;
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

-- kinds: 0 adaptive straight on, 1 adaptive turn, 2 escape straight on, 3 escape turn (X only),
-- 4 adaptive for the host, 5 escape for the host, 6 adaptive straight on at Y with X hops left
ruleset p: port_t; kind: kind_t do
rule "flit arrives"
  isundefined(head_flit[p].src) & inside < BUDGET
  & (kind != 3 | p = X) & (kind != 6 | p = Y)
  & up_credits[p][(kind = 2 | kind = 3 | kind = 5 ? 1 : 0)] >= 1
==>
var f: flit_t;
begin
  f.src := p;
  f.arrival_vn := (kind = 2 | kind = 3 | kind = 5 ? 1 : 0);
  f.vn := f.arrival_vn;
  f.x_hops := false;
  f.y_hops := false;
  switch kind
  case 0, 2:
    f.x_hops := (p = X);
    f.y_hops := (p = Y);
  case 1, 3:
    f.x_hops := (p = Y);
    f.y_hops := (p = X);
  case 6:
    f.x_hops := true;
    f.y_hops := true;
  endswitch;
  f.later := stream_count(p, f.arrival_vn, false) > 0;
  up_credits[p][f.arrival_vn] := up_credits[p][f.arrival_vn] - 1;
  head_flit[p] := f;
  inside := inside + 1;
end;
endruleset;

-- the link at Y may stall, so that turning flits back up into the turn buffer
rule "transmit FIFO at Y fills or drains"
  true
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

ruleset p: port_t do
rule "adaptive head times out"
  !moved[p] & status[0][p][head[0][p]] = WRITTEN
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

function previous(pos: pos_t): pos_t;
begin
  return (pos = 0 ? 9 : pos - 1);
end;

function host_reserved(): 0..4;
var count: 0..4;
begin
  count := 0;
  if !isundefined(selected[HOST].v) then count := count + 1; endif;
  if !isundefined(result[HOST].v) then count := count + 1; endif;
  return count;
end;

function bank_conflict(v: vn_t): boolean;
begin
  if isundefined(write_reg[v].f.src) then
    return false;
  endif;
  for consumer: out_t do
    if !isundefined(selected[consumer].v) & selected[consumer].v = v & selected[consumer].entry = write_reg[v].entry then
      return true;
    endif;
  endfor;
  return false;
end;

function eject_candidate(slot: slot_t): boolean;
begin
  return valid(slot) & !slot.outbound & !slot.f.x_hops & !slot.f.y_hops & !slot.declined;
end;

function write_contention(): boolean;
begin
  return valid(ring[E0]) & valid(ring[E1]) & !ring[E0].outbound & !ring[E1].outbound
         & ring[E0].f.vn = ring[E1].f.vn;
end;

function output_contention(p: port_t): boolean;
begin
  return staged[p] > 0 & !isundefined(head_flit[p].src) & own_hops(p, head_flit[p])
         & divert_out[p][head_flit[p].vn] = 0 & down_free[p][head_flit[p].vn] >= 1
         & !(p = Y & y_stalled);
end;

function top_busy(): boolean;
begin
  for pos: pos_t do
    if top_pos(pos) & valid(ring[pos]) then return true; endif;
  endfor;
  for p: port_t do
    if !isundefined(inject[p].f.src) then return true; endif;
  endfor;
  for consumer: out_t do
    if !isundefined(selected[consumer].v) | !isundefined(result[consumer].v) then return true; endif;
  endfor;
  return false;
end;

function buffer_busy(): boolean;
begin
  for v: vn_t do
    if !isundefined(write_reg[v].f.src) then return true; endif;
    for p: port_t do
      for e: entry_t do
        if status[v][p][e] != EMPTY | !isundefined(stored[v][p][e].f.src) then return true; endif;
      endfor;
    endfor;
  endfor;
  for consumer: out_t do
    if !isundefined(selected[consumer].v) | !isundefined(result[consumer].v) then return true; endif;
  endfor;
  return false;
end;

function heads_written(): 0..4;
var count: 0..4;
begin
  count := 0;
  for v: vn_t do
    for p: port_t do
      if status[v][p][head[v][p]] = WRITTEN then count := count + 1; endif;
    endfor;
  endfor;
  return count;
end;

-- the selector serves the queues from first_queue on, and the tiebreak bits pick the winner where two
-- requests meet (ejection priority, write port, output register at X, output register at Y)
ruleset first_queue: queue_t; tiebreak: 0..15 do
rule "core cycle"
  (first_queue = 0 | heads_written() >= 2)
  & (tiebreak % 2 = 0 | eject_candidate(ring[X_IN]) & eject_candidate(ring[Y_IN]))
  & (tiebreak / 2 % 2 = 0 | write_contention())
  & (tiebreak / 4 % 2 = 0 | output_contention(X))
  & (tiebreak / 8 = 0 | output_contention(Y))
==>
var
  next_ring: array [pos_t] of slot_t;
  slot: slot_t;
  conflict: array [vn_t] of boolean;
  next_selected: array [out_t] of read_t;
  next_result: array [out_t] of read_t;
  used_out: array [out_t] of boolean;
  used_vn: array [vn_t] of boolean;
  next_status: array [vn_t] of array [port_t] of array [entry_t] of status_t;
  old_status: array [vn_t] of array [port_t] of array [entry_t] of status_t;
  old_stored: array [vn_t] of array [port_t] of array [entry_t] of held_t;
  old_head: array [vn_t] of array [port_t] of entry_t;
  old_write: array [vn_t] of held_t;
  old_selected: array [out_t] of read_t;
  old_result: array [out_t] of read_t;
  old_inject: array [port_t] of held_t;
  old_insert: array [port_t] of held_t;
  old_staging: array [port_t] of array [0..STAGING - 1] of held_t;
  old_host_count: 0..HOST_QUEUE;
  next_insert: array [port_t] of held_t;
  queue: queue_t;
  v: vn_t;
  p: port_t;
  output: port_t;
  consumer: out_t;
  head_entry: entry_t;
  head_data: held_t;
  out_vn: vn_t;
  need: 0..2;
  chosen: boolean;
  was_moved: boolean;
  room: array [port_t] of boolean;
  host_free: -4..HOST_QUEUE;
  taken: boolean;
  lands_host: boolean;
  pass: port_t;
  pos: pos_t;
  winner: port_t;
  request: array [port_t] of boolean;
  straight: boolean;
  from_staging: boolean;
  leaving: held_t;
  open_part: boolean;
  top_hold: boolean;
  next_gate: array [region_t] of boolean;
  part_hold: array [port_t] of boolean;
  next_busy: array [port_t] of boolean;
  next_awake: boolean;
  host_room: boolean;
  has_winner: boolean;
begin
  old_status := status;
  old_stored := stored;
  old_head := head;
  old_write := write_reg;
  old_selected := selected;
  old_result := result;
  old_inject := inject;
  old_insert := insert;
  old_staging := staging;
  old_host_count := host_count;
  next_awake := busy[X] | busy[Y] | top_busy();
  top_hold := awake | top_hold_count != 0;
  for j: port_t do
    part_hold[j] := part_awake[j] | hold_count[j] != 0;
    next_busy[j] := valid(ring[(j = X ? X_OUT : Y_OUT)]) | valid(ring[(j = X ? X_IN : Y_IN)])
                 | !isundefined(insert[j].f.src);
  endfor;
  next_gate[PART_X] := part_hold[X] | !isundefined(head_flit[X].src) | next_busy[X] | staged[X] > 0;
  next_gate[PART_Y] := part_hold[Y] | !isundefined(head_flit[Y].src) | next_busy[Y] | staged[Y] > 0;
  next_gate[RING] := top_hold | top_busy();
  next_gate[BUFFER] := top_hold | buffer_busy();
  next_gate[HOST_REGION] := top_hold | host_count > 0 | host_reserved() > 0;
  host_room := HOST_QUEUE - host_count - host_reserved() >= 2;

  next_status := status;
  next_insert := insert;
  undefine next_ring;
  undefine next_selected;
  undefine next_result;

  -- write register against the read in its SRAM access cycle
  for w: vn_t do
    conflict[w] := bank_conflict(w);
  endfor;

  -- output selection
  for i: out_t do
    used_out[i] := false;
  endfor;
  for w: vn_t do
    used_vn[w] := false;
  endfor;
  for i: port_t do
    room[i] := isundefined(inject[i].f.src) & isundefined(selected[i].v) & isundefined(result[i].v);
  endfor;
  host_free := HOST_QUEUE - host_count - host_reserved();
  for i: queue_t do
    queue := (first_queue + i) % 4;
    v := queue / 2;
    p := queue % 2;
    head_entry := head[v][p];
    if old_status[v][p][head_entry] = SKIPPED then
      next_status[v][p][head_entry] := EMPTY;
      head[v][p] := (head_entry + 1) % ENTRIES;
      up_credits[p][v] := up_credits[p][v] + 1;
    elsif old_status[v][p][head_entry] = WRITTEN & !used_vn[v] & !(conflict[v] & write_reg[v].entry = head_entry) then
      head_data := stored[v][p][head_entry];
      was_moved := (v = 0 & moved[p]);
      chosen := false;
      if !head_data.f.x_hops & !head_data.f.y_hops then
        if !used_out[HOST] & host_free >= 1 then
          chosen := true;
          consumer := HOST;
          out_vn := v;
          host_free := host_free - 1;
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
          out_vn := 0;
          need := 1;
        endif;
        if !used_out[output] & room[output] & grant[output] >= 1 & allowance[output][out_vn] >= need then
          chosen := true;
          consumer := output;
          grant[output] := grant[output] - 1;
          allowance[output][out_vn] := allowance[output][out_vn] - 1;
        endif;
      endif;
      if chosen then
        used_out[consumer] := true;
        used_vn[v] := true;
        next_selected[consumer].v := v;
        next_selected[consumer].src := p;
        next_selected[consumer].entry := head_entry;
        next_selected[consumer].out_vn := out_vn;
        next_selected[consumer].diverted := head_data.diverted;
        -- a moved diverted flit that leaves by another port is retired at once by divert_clear
        if consumer != HOST & was_moved & head_data.diverted & consumer != p then
          next_selected[consumer].diverted := false;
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
  for i: out_t do
    if !isundefined(selected[i].v) then
      assert !isundefined(stored[selected[i].v][selected[i].src][selected[i].entry].f.src)
        "turn-buffer entry read after it was emptied";
      next_result[i] := selected[i];
      next_result[i].f := stored[selected[i].v][selected[i].src][selected[i].entry].f;
      next_result[i].f.vn := selected[i].out_vn;
      undefine stored[selected[i].v][selected[i].src][selected[i].entry];
    endif;
  endfor;

  -- write register to the SRAM
  for w: vn_t do
    if !isundefined(write_reg[w].f.src) then
      if !conflict[w] then
        assert next_status[w][write_src[w]][write_reg[w].entry] = EMPTY
               & isundefined(stored[w][write_src[w]][write_reg[w].entry].f.src)
          "turn-buffer entry written while it is still live";
        next_status[w][write_src[w]][write_reg[w].entry] := WRITTEN;
        stored[w][write_src[w]][write_reg[w].entry] := write_reg[w];
        undefine write_reg[w];
        undefine write_src[w];
      endif;
    endif;
  endfor;

  -- read results land
  lands_host := !isundefined(result[HOST].v);
  if lands_host then
    assert host_count < HOST_QUEUE "host ejection queue overflow";
    leave(result[HOST].f, HOST);
    host_count := host_count + 1;
    inside := inside - 1;
    assert pending_host[result[HOST].src][result[HOST].v] > 0 "pending_host underflow";
    pending_host[result[HOST].src][result[HOST].v] := pending_host[result[HOST].src][result[HOST].v] - 1;
  endif;

  -- ejection stages, pass 0 fed from X_IN and pass 1 from Y_IN
  taken := false;
  for j: port_t do
    pass := (tiebreak % 2 = 0 ? j : 1 - j);
    slot := ring[(pass = 0 ? X_IN : Y_IN)];
    pos := (pass = 0 ? E0 : E1);
    if eject_candidate(slot) then
      if host_room & !lands_host & !taken & pending_host[slot.f.src][slot.f.vn] = 0 then
        taken := true;
        assert host_count < HOST_QUEUE "host ejection queue overflow";
        leave(slot.f, HOST);
        host_count := host_count + 1;
        inside := inside - 1;
        assert old_status[slot.f.vn][slot.f.src][slot.entry] = EMPTY
               & isundefined(old_stored[slot.f.vn][slot.f.src][slot.entry].f.src)
          "turn-buffer entry skipped while it is still live";
        next_status[slot.f.vn][slot.f.src][slot.entry] := SKIPPED;
      else
        slot.declined := true;
        assert pending_host[slot.f.src][slot.f.vn] < CREDITS "pending_host overflow";
        pending_host[slot.f.src][slot.f.vn] := pending_host[slot.f.src][slot.f.vn] + 1;
        next_ring[pos] := slot;
      endif;
    elsif valid(slot) then
      next_ring[pos] := slot;
    endif;
  endfor;

  -- buffer stages
  for j: port_t do
    slot := ring[(j = 0 ? E0 : E1)];
    request[j] := valid(slot) & !slot.outbound;
    if valid(slot) then
      next_ring[(j = 0 ? B0 : B1)] := slot;
    endif;
  endfor;
  for w: vn_t do
    has_winner := true;
    if request[0] & request[1] & ring[E0].f.vn = w & ring[E1].f.vn = w then
      winner := tiebreak / 2 % 2;
    elsif request[0] & ring[E0].f.vn = w then
      winner := 0;
    elsif request[1] & ring[E1].f.vn = w then
      winner := 1;
    else
      has_winner := false;
    endif;
    if has_winner & (isundefined(old_write[w].f.src) | !conflict[w]) then
      slot := ring[(winner = 0 ? E0 : E1)];
      write_reg[w].f := slot.f;
      write_reg[w].entry := slot.entry;
      write_reg[w].diverted := slot.diverted;
      write_src[w] := slot.f.src;
      undefine next_ring[(winner = 0 ? B0 : B1)];
    endif;
  endfor;

  -- injection stages, pass 0 serves Y and pass 1 serves X
  for j: port_t do
    output := (j = 0 ? Y : X);
    slot := ring[(j = 0 ? B0 : B1)];
    pos := (j = 0 ? I0 : I1);
    if valid(slot) then
      next_ring[pos] := slot;
    elsif !isundefined(inject[output].f.src) then
      next_ring[pos].outbound := true;
      next_ring[pos].port := output;
      next_ring[pos].diverted := inject[output].diverted;
      next_ring[pos].f := inject[output].f;
      undefine inject[output];
    endif;
    if !isundefined(result[output].v) then
      assert isundefined(inject[output].f.src) "injection queue overflow";
      inject[output].f := result[output].f;
      inject[output].diverted := result[output].diverted;
    endif;
  endfor;

  -- partitions
  for j: port_t do
    open_part := gate[(j = X ? PART_X : PART_Y)];

    -- output register and route stage
    if open_part then
      straight := !isundefined(head_flit[j].src) & own_hops(j, head_flit[j])
                  & divert_out[j][head_flit[j].vn] = 0 & down_free[j][head_flit[j].vn] >= 1;
      from_staging := staged[j] > 0 & (!straight | tiebreak / (4 * (j + 1)) % 2 = 1) & !(j = Y & y_stalled);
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
      if !isundefined(head_flit[j].src) & !straight & isundefined(old_insert[j].f.src) then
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
    slot := ring[(j = Y ? I0 : I1)];
    if valid(slot) & slot.outbound then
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
    elsif open_part & permit_count[j] = PERMIT & !isundefined(insert[j].f.src) then
      next_ring[pos].outbound := false;
      next_ring[pos].port := j;
      next_ring[pos].entry := insert[j].entry;
      next_ring[pos].diverted := insert[j].diverted;
      next_ring[pos].declined := false;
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
        assert inject = old_inject "injection queue changed while its clock is stopped";
      case BUFFER:
        assert next_status = old_status & stored = old_stored & head = old_head & write_reg = old_write
               & next_selected = old_selected & next_result = old_result
          "turn buffer changed while its clock is stopped";
      case HOST_REGION:
        assert host_count = old_host_count
          "host ejection queue changed while its clock is stopped";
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
  elsif top_hold_count > 0 then
    top_hold_count := top_hold_count - 1;
  endif;
  awake := next_awake;
  gate := next_gate;

  status := next_status;
  ring := next_ring;
  selected := next_selected;
  result := next_result;
  renew_order();
  rewind_queues();
end;
endruleset;

cover "skipped entry behind a written head"
  exists v: vn_t do exists p: port_t do
    status[v][p][head[v][p]] = WRITTEN & status[v][p][(head[v][p] + 1) % ENTRIES] = SKIPPED
  endexists endexists;
cover "declined flit circulating"
  exists pos: pos_t do valid(ring[pos]) & !ring[pos].outbound & ring[pos].declined endexists;
cover "two passes contend for one write port"
  write_contention();
cover "write register waits for the read bank"
  bank_conflict(0) | bank_conflict(1);
cover "moved diverted head with X hops left at Y"
  moved[Y] & status[0][Y][head[0][Y]] = WRITTEN & stored[0][Y][head[0][Y]].diverted & stored[0][Y][head[0][Y]].f.x_hops;
cover "straight flit held back by divert_out"
  exists p: port_t do
    !isundefined(head_flit[p].src) & own_hops(p, head_flit[p]) & divert_out[p][head_flit[p].vn] > 0
  endexists;
cover "partition clock stopped with a flit inside"
  inside > 0 & (!gate[PART_X] | !gate[PART_Y]);
cover "insertion waits for ring-awake"
  exists p: port_t do !isundefined(insert[p].f.src) & permit_count[p] < PERMIT endexists;
cover "staging full"
  staged[X] = STAGING | staged[Y] = STAGING;
cover "host ejection queue full"
  host_count = HOST_QUEUE;
cover "later flit left first on another output"
  exists p: port_t do exists v: vn_t do exists output: out_t do overtaken[p][v][output] endexists endexists endexists;

invariant "every flit is in exactly one place"
  population() = inside;

liveness "every flit can leave"
  inside = 0;
