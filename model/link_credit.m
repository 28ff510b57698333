const
  CREDITS: 2;

type
  vn_t: 0..1;
  credit_t: 0..CREDITS;
  count_t: 0..3;
  mask_t: 0..3;
  send_t: 0..3;
  action_t: 0..2;
  tag_t: enum { OLDER, MARKED, NEWER };
  mark_t: enum { NONE, SENT, DONE };
  rx_state_t: enum { DOWN, REQ, UP };
  core_state_t: enum { WAIT, IDLE, CORE_UP };

  flit_t: record
    vn: vn_t;
    tag: tag_t;
  end;

  gray_bus_t: record
    value: count_t;
    previous: count_t;
  end;

var
  -- checker state
  resets_on: boolean;
  mark: array [vn_t] of mark_t;
  saw_down: boolean;

  up_core_rst: boolean;
  up_core_up: boolean;
  up_core_seen: array [vn_t] of count_t;
  up_core_credits: array [vn_t] of credit_t;

  up_tx_rst: boolean;
  up_tx_count: array [vn_t] of count_t;
  up_tx_sender_up: boolean;

  link: flit_t;

  rx_rst: boolean;
  rx_state: rx_state_t;
  rx_wptr: count_t;
  rx_sent: array [vn_t] of count_t;
  rx_ack: boolean;
  rx_sender_up: boolean;
  rx_rptr: count_t;
  rx_issued: array [vn_t] of count_t;
  fifo: array [0..1] of flit_t;

  core_rst: boolean;
  core_state: core_state_t;
  core_rptr: count_t;
  core_issued: array [vn_t] of gray_bus_t;
  core_owed: array [vn_t] of credit_t;
  core_held: array [vn_t] of credit_t;
  core_req: boolean;
  core_wptr: count_t;

function gray(x: count_t): count_t;
begin
  if x = 2 then return 3; elsif x = 3 then return 2; else return x; endif;
end;

function bit(x: count_t; i: 0..1): 0..1;
begin
  if i = 0 then return x % 2; else return x / 2; endif;
end;

-- a sample taken as a Gray bus changes may catch each changing bit old or new
function mask_ok(x: gray_bus_t; mask: mask_t): boolean;
begin
  for i: 0..1 do
    if bit(mask, i) = 1 & bit(gray(x.value), i) = bit(gray(x.previous), i) then
      return false;
    endif;
  endfor;
  return true;
end;

function sample(x: gray_bus_t; mask: mask_t): count_t;
var code: count_t;
begin
  code := 0;
  for i: 0..1 do
    if bit(mask, i) = 1 then
      code := code + bit(gray(x.value), i) * (i + 1);
    else
      code := code + bit(gray(x.previous), i) * (i + 1);
    endif;
  endfor;
  return gray(code);
end;

function diff(a: count_t; b: count_t): count_t;
begin
  return (a + 4 - b) % 4;
end;

-- flit tags
function in_flight(v: vn_t; t: tag_t): boolean;
begin
  if !isundefined(link.vn) & link.vn = v & link.tag = t then
    return true;
  endif;
  for i: 0..1 do
    if !isundefined(fifo[i].vn) & fifo[i].vn = v & fifo[i].tag = t then
      return true;
    endif;
  endfor;
  return false;
end;

procedure renew(var flit: flit_t; v: vn_t);
begin
  if !isundefined(flit.vn) & flit.vn = v then
    flit.tag := OLDER;
  endif;
end;

procedure deliver(flit: flit_t);
begin
  switch flit.tag
  case OLDER:
    assert mark[flit.vn] != DONE "flit delivered after a later flit of its VN";
  case MARKED:
    assert mark[flit.vn] = SENT "flit delivered twice";
    mark[flit.vn] := DONE;
  case NEWER:
    assert !in_flight(flit.vn, MARKED) "flit overtook an earlier flit of its VN";
  endswitch;
end;

-- canonical form
-- a mark that can catch nothing more is dropped, every running count is taken relative to its reference,
-- and a register that its reader ignores in the present state is left undefined
procedure canonical();
var offset: count_t;
begin
  for v: vn_t do
    if mark[v] = SENT & !in_flight(v, MARKED)
       | mark[v] = DONE & !in_flight(v, MARKED) & !in_flight(v, OLDER) then
      mark[v] := NONE;
      renew(link, v);
      renew(fifo[0], v);
      renew(fifo[1], v);
    endif;

    offset := rx_sent[v];
    rx_sent[v] := 0;
    if rx_state = UP then
      rx_issued[v] := diff(rx_issued[v], offset);
    else
      undefine rx_issued[v];
    endif;
    core_issued[v].value := diff(core_issued[v].value, offset);
    core_issued[v].previous := diff(core_issued[v].previous, offset);

    if core_state != CORE_UP then
      core_issued[v].previous := core_issued[v].value;
    endif;

    offset := up_core_seen[v];
    up_core_seen[v] := 0;
    up_tx_count[v] := diff(up_tx_count[v], offset);
  endfor;

  if rx_state != UP then
    undefine rx_rptr;
  endif;
  if core_state != CORE_UP then
    undefine core_wptr;
  endif;
end;

procedure receive_link_reset();
begin
  if rx_state != DOWN then
    saw_down := false;
  endif;
  rx_state := DOWN;
  rx_wptr := 0;
  rx_rptr := 0;
  rx_ack := false;
  undefine fifo;
  core_state := WAIT;
  core_req := false;
  core_wptr := 0;
  core_rptr := 0;
  for v: vn_t do
    rx_sent[v] := 0;
    rx_issued[v] := 0;
    core_issued[v].value := 0;
    core_issued[v].previous := 0;
    core_owed[v] := CREDITS - core_held[v];
  endfor;
end;

startstate "power on"
begin
  resets_on := true;
  saw_down := true;
  up_core_rst := false;
  up_core_up := false;
  up_tx_rst := false;
  up_tx_sender_up := false;
  undefine link;
  rx_rst := false;
  rx_sender_up := false;
  core_rst := false;
  core_held[0] := 0;
  core_held[1] := 0;
  rx_state := DOWN;
  receive_link_reset();
  for v: vn_t do
    mark[v] := NONE;
    up_core_seen[v] := 0;
    up_core_credits[v] := 0;
    up_tx_count[v] := 0;
  endfor;
end;

-- upstream core domain

function send_vn(send: send_t): vn_t;
begin
  return (send = 3 ? 1 : 0);
end;

-- send is 0 for none, 1 for VN 0, 2 for a marked VN 0 flit and 3 for VN 1
-- only VN 0 flits are marked, because both VNs run through the same logic
ruleset send: send_t do
rule "upstream core cycle"
  !up_core_rst
  & (send = 0 | up_core_credits[send_vn(send)] >= 1 & isundefined(link.vn) & !up_tx_rst
                & (send != 2 | mark[0] = NONE))
==>
var count: 0..CREDITS + 3; v: vn_t;
begin
  for w: vn_t do
    count := up_core_credits[w] + diff(up_tx_count[w], up_core_seen[w]);
    if send > 0 & send_vn(send) = w then
      count := count - 1;
    endif;
    up_core_seen[w] := up_tx_count[w];
    if up_core_up then
      assert count <= CREDITS "upstream holds more credits than the queue has entries";
      up_core_credits[w] := count;
    else
      up_core_credits[w] := 0;
    endif;
  endfor;

  if send > 0 then
    v := send_vn(send);
    link.vn := v;
    if send = 2 then
      link.tag := MARKED;
      mark[v] := SENT;
    elsif mark[v] = NONE then
      link.tag := OLDER;
    else
      link.tag := NEWER;
    endif;
  endif;

  if !up_core_up then
    saw_down := true;
  endif;
  up_core_up := rx_state = UP;
  canonical();
end;
endruleset;

-- upstream transmit domain

rule "upstream transmit cycle"
  !up_tx_rst
==>
begin
  -- a low tx_sender_up lasts until the receiver has seen it
  up_tx_sender_up := !up_core_rst & (up_tx_sender_up | !rx_sender_up);
  canonical();
end;

-- receive domain

ruleset mask0: mask_t; mask1: mask_t do
rule "receive cycle"
  !rx_rst
  & mask_ok(core_issued[0], mask0)
  & mask_ok(core_issued[1], mask1)
==>
var next: rx_state_t; wptr: count_t; used: count_t; outstanding: count_t; quiet: boolean;
begin
  wptr := rx_wptr;
  next := rx_state;

  if !isundefined(link.vn) then
    if rx_state = UP then
      used := diff(wptr, rx_rptr);
      assert used <= 2 "receive FIFO pointers out of range at the write side";
      if used < 2 then
        assert isundefined(fifo[wptr % 2].vn) "receive FIFO entry overwritten";
        fifo[wptr % 2] := link;
        undefine link;
        wptr := (wptr + 1) % 4;
      endif;
    else
      undefine link;
    endif;
  endif;

  -- the first credit must reach the upstream core after it has seen rx_up
  if rx_state = UP & up_core_up then
    for v: vn_t do
      outstanding := diff(rx_issued[v], rx_sent[v]);
      assert outstanding <= CREDITS "credit running count out of range at the receive side";
      if outstanding > 0 then
        rx_sent[v] := (rx_sent[v] + 1) % 4;
        if !up_tx_rst then
          up_tx_count[v] := (up_tx_count[v] + 1) % 4;
        endif;
      endif;
    endfor;
  elsif rx_state != UP then
    rx_sent[0] := 0;
    rx_sent[1] := 0;
  endif;

  switch rx_state
  case DOWN:
    -- the write pointer is cleared only after the core has stopped reading, and a cycle before req rises
    if !rx_ack then
      undefine fifo;
      if wptr != 0 then
        wptr := 0;
      elsif rx_sender_up then
        next := REQ;
      endif;
    endif;
  case REQ:
    -- rx_up rises only once the last session has drained from the link
    quiet := isundefined(link.vn) & saw_down;
    for v: vn_t do
      quiet := quiet & up_core_seen[v] = up_tx_count[v];
    endfor;
    if rx_ack & !rx_sender_up then
      next := DOWN;
    elsif rx_ack & quiet then
      next := UP;
    endif;
  case UP:
    if !rx_ack | !rx_sender_up then
      next := DOWN;
    endif;
  endswitch;

  if next = DOWN & rx_state != DOWN then
    saw_down := false;
  endif;
  rx_state := next;
  rx_wptr := wptr;

  rx_ack := core_state = CORE_UP;
  rx_sender_up := up_tx_sender_up;
  rx_rptr := core_rptr;
  rx_issued[0] := sample(core_issued[0], mask0);
  core_issued[0].previous := core_issued[0].value;
  rx_issued[1] := sample(core_issued[1], mask1);
  core_issued[1].previous := core_issued[1].value;
  canonical();
end;
endruleset;

-- receive core domain

ruleset action: action_t; release0: boolean; release1: boolean do
rule "receive core cycle"
  !core_rst
  & (action = 0 | (core_state = CORE_UP ? diff(core_wptr, core_rptr) > 0 : false))
  & (!release0 | core_held[0] > 0)
  & (!release1 | core_held[1] > 0)
==>
var next: core_state_t; rptr: count_t; flit: flit_t; returns: array [vn_t] of 0..2;
    issued: array [vn_t] of count_t; count: 0..CREDITS + 2;
begin
  rptr := core_rptr;
  for v: vn_t do
    returns[v] := 0;
    issued[v] := core_issued[v].value;
  endfor;

  if action > 0 then
    assert diff(core_wptr, rptr) <= 2 "receive FIFO pointers out of range at the read side";
    assert !isundefined(fifo[rptr % 2].vn) "receive FIFO read of an empty or flushed entry";
    flit := fifo[rptr % 2];
    undefine fifo[rptr % 2];
    deliver(flit);
    rptr := (rptr + 1) % 4;
    if action = 1 then
      returns[flit.vn] := returns[flit.vn] + 1;
    else
      assert core_held[flit.vn] < CREDITS "turn-buffer queue overflow";
      core_held[flit.vn] := core_held[flit.vn] + 1;
    endif;
  endif;

  if release0 then
    core_held[0] := core_held[0] - 1;
    returns[0] := returns[0] + 1;
  endif;
  if release1 then
    core_held[1] := core_held[1] - 1;
    returns[1] := returns[1] + 1;
  endif;

  next := core_state;
  switch core_state
  case WAIT:
    if !core_req then next := IDLE; endif;
  case IDLE:
    if core_req then next := CORE_UP; endif;
  case CORE_UP:
    if !core_req then next := IDLE; endif;
  endswitch;

  -- returns wait in owed and advance the Gray count by one step a cycle
  if core_state = CORE_UP then
    for v: vn_t do
      count := core_owed[v] + returns[v];
      if core_owed[v] > 0 then
        issued[v] := (issued[v] + 1) % 4;
        count := count - 1;
      endif;
      assert count <= CREDITS "more credits owed than the queue has entries";
      core_owed[v] := count;
    endfor;
  else
    rptr := 0;
    for v: vn_t do
      issued[v] := 0;
      core_owed[v] := CREDITS - core_held[v];
    endfor;
  endif;

  core_state := next;
  core_rptr := rptr;
  for v: vn_t do
    core_issued[v].previous := core_issued[v].value;
    core_issued[v].value := issued[v];
  endfor;

  core_req := rx_state != DOWN;
  core_wptr := rx_wptr;
  canonical();
end;
endruleset;

-- resets

rule "upstream core reset"
  resets_on & !up_core_rst
==>
begin
  up_core_rst := true;
  up_core_up := false;
  for v: vn_t do
    up_core_credits[v] := 0;
  endfor;
  undefine link;
  up_tx_sender_up := false;
  canonical();
end;

rule "upstream core reset release"
  up_core_rst
==>
begin
  up_core_rst := false;
end;

rule "upstream transmit reset"
  resets_on & !up_tx_rst
==>
begin
  up_tx_rst := true;
  for v: vn_t do
    up_tx_count[v] := 0;
    up_core_seen[v] := 0;
    up_core_credits[v] := 0;
  endfor;
  undefine link;
  up_tx_sender_up := false;
  canonical();
end;

rule "upstream transmit reset release"
  up_tx_rst
==>
begin
  up_tx_rst := false;
end;

rule "receive reset"
  resets_on & !rx_rst
==>
begin
  rx_rst := true;
  receive_link_reset();
  canonical();
end;

rule "receive reset release"
  rx_rst
==>
begin
  rx_rst := false;
end;

rule "receive core reset"
  resets_on & !core_rst
==>
begin
  core_rst := true;
  for v: vn_t do
    core_held[v] := 0;
  endfor;
  receive_link_reset();
  canonical();
end;

rule "receive core reset release"
  core_rst
==>
begin
  core_rst := false;
end;

rule "resets stop"
  resets_on
==>
begin
  resets_on := false;
end;

-- checks

cover "link went down with flits held past the FIFO"
  rx_state = DOWN & (core_held[0] > 0 | core_held[1] > 0);
cover "credit count sampled while it changes"
  rx_state = UP & (core_issued[0].value != core_issued[0].previous | core_issued[1].value != core_issued[1].previous);
cover "flit on the link while the receiver is down"
  rx_state != UP & !isundefined(link.vn);

liveness "link comes back up with every credit home"
  !resets_on & !up_core_rst & !up_tx_rst & !rx_rst & !core_rst
  & rx_state = UP & core_state = CORE_UP & up_core_up
  & up_core_credits[0] = CREDITS & up_core_credits[1] = CREDITS;
