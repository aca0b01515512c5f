-- transmit table pipeline, cycle level

const
  N : 12;
  CLIENTS : 2;
  SEQS : 4;
  PACE : 12;
  GUARD : 2;
  BEHIND : 4;
  MARGIN : 2;
  SKIPS : GUARD + BEHIND;
  BURST : 2;
  SWEEP_PERIOD : 4;
  DRYQ : 6;
  WINDOW : 8;

  NO_ZONE : false;
  NO_OWNERSHIP : false;
  NO_STALE : false;
  SMALL_GUARD : false;
  WRITTEN_POSITION : false;
  REQUEST_TIME_LINK_CHECK : false;
  NO_DRY_CANCEL : false;
  NO_STAGING : false;
  CLIENT1_ONE_BLOCK : false;
  ONE_BLOCK : false;
  NO_LINK_VOID : false;
  NO_KEPT_PART : false;
  LONG_HOLD : false;
  NO_PASSED_RETURN : false;
  NEIGHBOURS : false;
  SHARED_REQUEUE : false;
  WIDE_REQUEUE : false;

type
  sub : 0..N-1;
  client : 0..CLIENTS-1;
  seq : 0..SEQS-1;
  user : enum { NOBODY, DRY, WRITER, NEXT };

  entry : record
    valid : boolean;
    tag : seq;
  end;

  writer_phase : enum { W_IDLE, W_LOOKUP, W_LINK, W_ACT, W_HOLD, W_CLOSE };
  next_phase : enum { N_IDLE, N_OPEN, N_WORD, N_HELD, N_RELEASE };
  dry_phase : enum { D_IDLE, D_OPEN, D_WORD, D_DECIDE, D_CLOSE };
  sweep_phase : enum { S_IDLE, S_OPEN, S_WORD, S_CLOSE };
  ring_phase : enum { R_NONE, R_REQ, R_PEND, R_HAVE };

var
  -- table words and locks
  wpos : array [client] of sub;
  lock : array [client] of user;
  bus : sub;

  -- scheduler
  pace : 0..PACE-1;
  pending : 0..3;
  busy : boolean;
  stale : boolean;
  read_ptr : sub;
  pair : 0..N/2-1;
  pair_full : array [0..1] of boolean;
  window : 0..WINDOW;
  cal_step : 0..3;
  read_req : array [0..1] of boolean;
  read_pend : array [0..1] of boolean;
  full : array [sub] of boolean;
  bank : array [sub] of entry;
  burst : 0..BURST;

  -- dry moves, requester 2
  dry_s : array [0..DRYQ-1] of sub;
  dry_go : array [0..DRYQ-1] of boolean;
  dry_live : array [0..DRYQ-1] of boolean;
  dry_count : 0..DRYQ;
  d_phase : dry_phase;
  d_slot : sub;
  d_go : boolean;
  d_live : boolean;
  d_write : boolean;

  -- sweep, requester 1
  s_timer : 0..SWEEP_PERIOD-1;
  s_phase : sweep_phase;
  s_client : client;
  s_turn : client;
  s_pos : sub;

  -- writer, requesters 5 and 7
  w_phase : writer_phase;
  w_client : client;
  w_two : boolean;
  w_index : 0..1;
  w_spec : boolean;
  w_pos : sub;
  w_start : sub;
  w_skips : 0..SKIPS;
  w_changed : boolean;
  w_close_write : boolean;
  w_full_hit : boolean;
  w_write_req : boolean;
  w_write_slot : sub;
  w_full_set : boolean;
  w_full_slot : sub;
  w_wanted : boolean;

  -- writer's next beat
  n_phase : next_phase;
  n_client : client;
  n_two : boolean;
  n_ring : array [0..1] of ring_phase;
  n_pos : sub;

  -- tags count from the head of each client's queue
  next_tag : array [client] of seq;

-- calendar

function holder(s : sub) : 0..CLIENTS;
begin
  -- client 0 takes both sub-slots of pair 4
  if NEIGHBOURS then
    switch s
    case 0, 5, 8, 9: return 0;
    case 1, 10: return 1;
    else return CLIENTS;
    endswitch;
  endif;
  switch s
  case 0, 5, 8: return 0;
  case 1, 10: return 1;
  else return CLIENTS;
  endswitch;
end;

function link(s : sub) : sub;
var t : sub;
begin
  t := (s + 1) % N;
  while holder(t) != holder(s) do
    t := (t + 1) % N;
  endwhile;
  return t;
end;

function guard() : 0..N;
begin
  if SMALL_GUARD then return GUARD - 2; endif;
  return GUARD;
end;

function forbidden(s : sub) : boolean;
var ahead : 0..N-1;
begin
  if NO_ZONE then return false; endif;
  ahead := (s + N - read_ptr) % N;
  return ahead < guard() | ahead >= N - BEHIND;
end;

-- The RTL takes the entry reached as passed when it lies between BEHIND and half a round behind
-- read_ptr. At N = 12 the zone is half the round, so a chain can come round all of a client's
-- sub-slots (1, 10, 1, 10) and reach an entry that leaves before a first entry still in the zone,
-- which the threshold would send the block back to. The model returns exactly when the entry
-- reached would leave after the first entry, both outside the zone. A legal RTL calendar spreads a
-- client over at least 320 sub-slots, so a chain cannot come round there and the two agree.
function back_to_start(s : sub; first : sub) : boolean;
begin
  if s = first | forbidden(s) | forbidden(first) then return false; endif;
  return (s + N - read_ptr) % N > (first + N - read_ptr) % N;
end;

-- a passed position close to leaving the behind window
function late(p : sub; low : 0..N) : boolean;
var back : 0..N-1;
begin
  back := (read_ptr + N - p) % N;
  return back >= low & back <= BEHIND;
end;

-- the head move goes back to the tail while the writer owns its word
function requeue_head(owner : user) : boolean;
var back : 0..N-1;
begin
  if owner != WRITER & owner != NEXT then return false; endif;
  back := (read_ptr + N - dry_s[0]) % N;
  if WIDE_REQUEUE then
    if back > BEHIND then return false; endif;
  elsif back >= BEHIND - MARGIN then
    return false;
  endif;
  if !SHARED_REQUEUE then
    for k : 1..DRYQ-1 do
      if k < dry_count then
        if holder(dry_s[k]) = holder(dry_s[0]) then return false; endif;
      endif;
    endfor;
  endif;
  return true;
end;

-- a departure moves the client's tags down by one, so that states differing only by a shift of
-- the tags are stored once
procedure depart(s : sub);
var c : client; rank : 0..1;
begin
  c := holder(s);
  if !bank[s].valid then
    error "bank read of an empty entry";
  endif;

  -- The pair's two blocks leave in sub-slot order at the compose, whichever bank read is granted
  -- first, so an odd sub-slot read before the even one of the same client ranks second.
  rank := 0;
  if s % 2 = 1 & read_req[0] & holder(s - 1) = c then rank := 1; endif;
  if bank[s].tag != rank then
    error "block leaves out of order";
  endif;
  bank[s].valid := false;
  undefine bank[s].tag;
  for t : sub do
    if bank[t].valid & holder(t) = c & bank[t].tag > rank then
      bank[t].tag := bank[t].tag - 1;
    endif;
  endfor;
  next_tag[c] := (next_tag[c] + SEQS - 1) % SEQS;
end;

procedure push_dry(s : sub);
begin
  if dry_count = DRYQ then
    error "dry move queue overflow";
  endif;
  dry_s[dry_count] := s;
  if REQUEST_TIME_LINK_CHECK then
    dry_go[dry_count] := !full[link(s)];
  else
    undefine dry_go[dry_count];
  endif;
  dry_live[dry_count] := true;
  dry_count := dry_count + 1;
end;

procedure append_dry(s : sub; go : boolean);
begin
  dry_s[dry_count] := s;
  if REQUEST_TIME_LINK_CHECK then dry_go[dry_count] := go; endif;
  dry_live[dry_count] := true;
  dry_count := dry_count + 1;
end;

procedure pop_dry();
begin
  for k : 0..DRYQ-2 do
    if k + 1 < dry_count then
      dry_s[k] := dry_s[k+1];
      if REQUEST_TIME_LINK_CHECK then dry_go[k] := dry_go[k+1]; endif;
      dry_live[k] := dry_live[k+1];
    else
      undefine dry_s[k];
      undefine dry_go[k];
      undefine dry_live[k];
    endif;
  endfor;
  undefine dry_s[DRYQ-1];
  undefine dry_go[DRYQ-1];
  undefine dry_live[DRYQ-1];
  dry_count := dry_count - 1;
end;

-- a written last block keeps the word for a staged beat of the same client
procedure block_done(fast : boolean; written : boolean; staged : boolean);
var run : boolean;
begin
  w_skips := 0;
  undefine w_start;
  run := false;
  if written & staged & !w_wanted then
    run := n_client = w_client;
  endif;
  if w_two & w_index = 0 then
    w_index := 1;
    if fast then w_phase := W_LINK; else w_phase := W_LOOKUP; endif;
  elsif run then
    w_phase := W_HOLD;
    undefine w_two;
    undefine w_index;
  else
    w_close_write := w_changed;
    w_phase := W_CLOSE;
  endif;
end;

-- one core cycle: staging write and new staging beat are the inputs

ruleset stage : boolean; beat : 0..CLIENTS; two : boolean do
rule "core cycle"
  (!stage | !NO_STAGING & burst < BURST) & (beat < CLIENTS | !two) &
  (beat = 0 | !two | !CLIENT1_ONE_BLOCK) & (!two | !ONE_BLOCK) & (beat = CLIENTS | n_phase = N_IDLE)
==>
var
  wp : writer_phase;
  np : next_phase;
  next_ready, next_late, spec_granted, staged, run_ready, wanted : boolean;
  dp : dry_phase;
  sp : sweep_phase;
  held : array [client] of user;
  taken : array [0..1] of boolean;
  cal_taken : boolean;
  port_taken : boolean;
  writer_closed : boolean;
  wrote : boolean;
  wrote_client : client;
  tick, launch, compose : boolean;
  next_stale : boolean;
  full_hit, forbid, link_full, back : boolean;
  withdrawn, go, live, requeued : boolean;
  s : sub;
begin
  -- state seen during this cycle
  wp := w_phase;
  np := n_phase;
  dp := d_phase;
  sp := s_phase;
  for c : client do held[c] := lock[c]; endfor;

  -- the pace never holds, and a pair starts only with room for its two dry moves
  tick := pace = PACE - 1;
  launch := !busy & pending > 0 & dry_count + 2 <= DRYQ & (NO_STALE | !stale);
  compose := busy & cal_step = 3 & !read_req[0] & !read_req[1] & !read_pend[0] & !read_pend[1];

  -- requeued moves are not in sub-slot order, so every queued move that is not void is watched
  next_stale := false;
  if dp != D_IDLE then
    if late(d_slot, BEHIND - MARGIN) then next_stale := true; endif;
  endif;
  for k : 0..DRYQ-1 do
    if k < dry_count then
      if dry_live[k] & late(dry_s[k], BEHIND - MARGIN) then next_stale := true; endif;
    endif;
  endfor;

  if wp = W_LOOKUP | wp = W_LINK | wp = W_ACT then
    full_hit := full[w_pos];
    forbid := forbidden(w_pos);
  endif;

  -- the return, like the zone, on the read pointer of the decision cycle
  if wp = W_ACT then
    back := !NO_PASSED_RETURN & w_skips > 0 & back_to_start(w_pos, w_start);
  endif;

  if dp = D_WORD then
    link_full := full[link(d_slot)];
  endif;

  -- the arbiter reports a dry move waiting for the writer's word a cycle later
  wanted := false;
  if dp = D_OPEN then
    if held[holder(d_slot)] = WRITER then wanted := true; endif;
  endif;
  -- a run goes on only with the next beat's staging reads granted, so that its first block is
  -- decided as soon after the last write as a second block would be
  staged := false;
  run_ready := false;
  if np = N_OPEN then
    staged := LONG_HOLD | (n_ring[0] != R_REQ & n_ring[1] != R_REQ);
    if wp = W_HOLD then
      run_ready := n_ring[0] = R_HAVE & (n_ring[1] = R_HAVE | !n_two);
    endif;
  endif;

  next_ready := false;
  next_late := false;
  if np = N_HELD then
    next_ready := n_ring[0] = R_HAVE & (n_ring[1] = R_HAVE | !n_two);
    next_late := late(n_pos, BEHIND - MARGIN + 1);
  endif;

  -- bank ports: staging write, writer write, scheduler read, staging read
  taken[0] := stage;
  taken[1] := stage;
  if stage then burst := burst + 1; else burst := 0; endif;

  if w_write_req & !taken[w_write_slot % 2] then
    taken[w_write_slot % 2] := true;
    if bank[w_write_slot].valid then
      error "write into a full entry";
    endif;
    bank[w_write_slot].valid := true;
    bank[w_write_slot].tag := next_tag[holder(w_write_slot)];
    next_tag[holder(w_write_slot)] := (next_tag[holder(w_write_slot)] + 1) % SEQS;
    w_write_req := false;
    undefine w_write_slot;
  endif;

  for k : 0..1 do
    if read_pend[k] then read_pend[k] := false; endif;
    if read_req[k] & !taken[k] then
      taken[k] := true;
      depart(pair * 2 + k);
      read_req[k] := false;
      read_pend[k] := true;
    endif;
  endfor;

  for k : 0..1 do
    if n_ring[k] = R_PEND then
      n_ring[k] := R_HAVE;
    elsif n_ring[k] = R_REQ & !taken[k] then
      taken[k] := true;
      n_ring[k] := R_PEND;
    endif;
  endfor;

  -- calendar port: scheduler, then writer link read
  cal_taken := false;
  if cal_step = 1 then
    cal_taken := true;
    cal_step := 2;
  elsif cal_step = 2 then
    cal_step := 3;
  endif;

  -- table port: closes with write first, then opens by requester index
  port_taken := false;
  writer_closed := false;
  wrote := false;
  -- The sweep owns only the receive part, and its close writes the transmit part as last written
  -- while it owned the word.
  if sp = S_CLOSE then
    if NO_KEPT_PART then
      wpos[s_client] := s_pos;
    endif;
    s_phase := S_IDLE;
    undefine s_client;
    undefine s_pos;
    port_taken := true;
  endif;
  if dp = D_CLOSE & (!d_write | !port_taken) then
    if d_write then
      wpos[holder(d_slot)] := link(d_slot);
      port_taken := true;
    endif;
    lock[holder(d_slot)] := NOBODY;
    d_phase := D_IDLE;
    undefine d_slot;
    undefine d_go;
    undefine d_live;
    undefine d_write;
  endif;
  if wp = W_CLOSE & (!w_close_write | !port_taken) then
    if w_close_write then
      wpos[w_client] := w_pos;
      port_taken := true;
      wrote := !NO_DRY_CANCEL;
      wrote_client := w_client;
    endif;
    if wrote then
      for k : 0..DRYQ-1 do
        if k < dry_count then
          if holder(dry_s[k]) = wrote_client then dry_live[k] := false; endif;
        endif;
      endfor;
      if d_phase = D_OPEN then
        if holder(d_slot) = wrote_client then d_live := false; endif;
      endif;
      if busy then
        if window = WINDOW & !compose then
          error "written close window overflow";
        endif;
        if window < WINDOW then window := window + 1; endif;
        for k : 0..1 do
          if holder(pair * 2 + k) = wrote_client then pair_full[k] := true; endif;
        endfor;
      endif;
    endif;
    lock[w_client] := NOBODY;
    writer_closed := true;
    w_phase := W_IDLE;
    undefine w_client;
    undefine w_two;
    undefine w_index;
    undefine w_pos;
    undefine w_changed;
    undefine w_close_write;
  endif;

  -- the next beat gives back a word at risk without a write
  if np = N_RELEASE then
    lock[n_client] := NOBODY;
    n_phase := N_OPEN;
  endif;

  -- word registered by its requester in the cycle after the grant
  if sp = S_WORD then
    if NO_KEPT_PART then s_pos := bus; endif;
    s_phase := S_CLOSE;
  endif;
  if dp = D_WORD then
    if REQUEST_TIME_LINK_CHECK then
      d_write := bus = d_slot & d_go & d_live;
    else
      d_write := bus = d_slot & (WRITTEN_POSITION | !link_full) & d_live;
    endif;
    d_phase := D_DECIDE;
  elsif dp = D_DECIDE then
    d_phase := D_CLOSE;
  endif;
  if np = N_WORD then
    n_pos := bus;
    n_phase := N_HELD;
  endif;
  undefine bus;

  if !port_taken & sp = S_OPEN then
    port_taken := true;
    if NO_KEPT_PART then bus := wpos[s_client]; endif;
    s_phase := S_WORD;
  endif;
  if !port_taken & dp = D_OPEN & (NO_OWNERSHIP | held[holder(d_slot)] = NOBODY) then
    port_taken := true;
    lock[holder(d_slot)] := DRY;
    bus := wpos[holder(d_slot)];
    d_phase := D_WORD;
  endif;
  if !port_taken & np = N_OPEN & (NO_OWNERSHIP | held[n_client] = NOBODY) then
    port_taken := true;
    lock[n_client] := NEXT;
    bus := wpos[n_client];
    n_phase := N_WORD;
  endif;

  -- A pair start that reads a sub-slot full voids the moves whose link it is, since the position
  -- is then a round ahead. A move in its word cycle tests the same full bit, so it is left to
  -- that test.
  if launch & !NO_LINK_VOID then
    for k : 0..1 do
      if full[read_ptr + k] then
        for j : 0..DRYQ-1 do
          if j < dry_count then
            if link(dry_s[j]) = read_ptr + k then dry_live[j] := false; endif;
          endif;
        endfor;
        if d_phase = D_OPEN | d_phase = D_WORD then
          if link(d_slot) = read_ptr + k then d_live := false; endif;
        endif;
      endif;
    endfor;
  endif;

  -- a move voided while its open waits withdraws it
  withdrawn := d_phase = D_OPEN & !d_live;
  if withdrawn then
    d_phase := D_IDLE;
    undefine d_slot;
    undefine d_go;
    undefine d_live;
  endif;

  -- Dry move queue, taken also in the cycle the previous move closes. A void move leaves without
  -- opening the word, and a requeued move goes ahead of the moves that a compose in the same cycle
  -- pushes.
  if d_phase = D_IDLE & dry_count > 0 & !withdrawn then
    s := dry_s[0];
    go := false;
    if REQUEST_TIME_LINK_CHECK then go := dry_go[0]; endif;
    live := dry_live[0];
    requeued := live & requeue_head(held[holder(s)]);
    pop_dry();
    if requeued then
      append_dry(s, go);
    elsif live then
      d_slot := s;
      if REQUEST_TIME_LINK_CHECK then d_go := go; endif;
      d_live := true;
      d_phase := D_OPEN;
    endif;
  endif;

  -- scheduler: compose, pair launch and full vector
  if compose then
    for k : 0..1 do
      s := pair * 2 + k;
      if holder(s) < CLIENTS & !pair_full[k] then
        push_dry(s);
      endif;
    endfor;
    busy := false;
    cal_step := 0;
    undefine pair;
    undefine pair_full;
    undefine window;
  endif;

  -- a void sub-slot is kept as full, as it pushes no dry move
  if launch then
    for k : 0..1 do
      pair_full[k] := full[read_ptr + k];
      read_req[k] := full[read_ptr + k];
      if wrote & holder(read_ptr + k) = wrote_client then pair_full[k] := true; endif;
    endfor;
    window := wrote ? 1 : 0;
  endif;
  if w_full_set then
    full[w_full_slot] := true;
    w_full_set := false;
    undefine w_full_slot;
  endif;
  if launch then
    full[read_ptr] := false;
    full[read_ptr + 1] := false;
    pair := read_ptr / 2;
    read_ptr := (read_ptr + 2) % N;
    busy := true;
    cal_step := 1;
  endif;

  if pace = PACE - 1 then pace := 0; else pace := pace + 1; endif;
  -- owed ticks saturate, as the RTL's do at seven
  if tick & !launch & pending < 3 then
    pending := pending + 1;
  elsif launch & !tick then
    pending := pending - 1;
  endif;

  -- writer
  if wp = W_LOOKUP & !cal_taken then
    cal_taken := true;
    w_phase := W_LINK;
  elsif wp = W_LINK then
    w_spec := !w_write_req;
    w_phase := W_ACT;
  elsif wp = W_ACT & !w_write_req then
    -- calendar read of the link issued in the link cycle
    spec_granted := w_spec & !cal_taken;
    if spec_granted then cal_taken := true; endif;
    if w_full_hit then
      if !WRITTEN_POSITION & w_skips > 0 then
        w_pos := w_start;
      endif;
      block_done(false, false, staged);
    elsif back then
      w_pos := w_start;
      w_phase := W_LOOKUP;
    elsif forbid & w_skips = SKIPS then
      if !WRITTEN_POSITION then
        w_pos := w_start;
      endif;
      block_done(false, false, staged);
    elsif forbid then
      if w_skips = 0 then w_start := w_pos; endif;
      w_skips := w_skips + 1;
      w_pos := link(w_pos);
      if spec_granted then w_phase := W_LINK; else w_phase := W_LOOKUP; endif;
    else
      if holder(w_pos) != w_client then
        error "write into another client's sub-slot";
      endif;
      w_write_req := true;
      w_write_slot := w_pos;
      w_full_set := true;
      w_full_slot := w_pos;
      w_changed := true;
      w_pos := link(w_pos);
      block_done(spec_granted, true, staged);
    endif;
  elsif wp = W_HOLD then
    if w_wanted then
      w_close_write := w_changed;
      w_phase := W_CLOSE;
    elsif run_ready then
      w_phase := W_LOOKUP;
      w_two := n_two;
      w_index := 0;
      w_skips := 0;
      n_phase := N_IDLE;
      undefine n_client;
      undefine n_two;
      undefine n_pos;
      n_ring[0] := R_NONE;
      n_ring[1] := R_NONE;
    endif;
  endif;
  if wp = W_ACT then w_spec := false; endif;

  -- next beat: hand over, give back at risk, or take a new beat
  if np = N_HELD & next_ready & (wp = W_IDLE | writer_closed) then
    lock[n_client] := WRITER;
    w_phase := W_LOOKUP;
    w_client := n_client;
    w_two := n_two;
    w_index := 0;
    w_changed := false;
    w_skips := 0;
    w_pos := n_pos;
    n_phase := N_IDLE;
    undefine n_client;
    undefine n_two;
    undefine n_pos;
    n_ring[0] := R_NONE;
    n_ring[1] := R_NONE;
  elsif np = N_HELD & next_late then
    n_phase := N_RELEASE;
    undefine n_pos;
  endif;

  if beat < CLIENTS then
    n_phase := N_OPEN;
    n_client := beat;
    n_two := two;
    n_ring[0] := R_REQ;
    n_ring[1] := two ? R_REQ : R_NONE;
  endif;

  -- sweep requests, with the client and copy kept only for NO_KEPT_PART, as they change no
  -- transmit state otherwise
  if s_timer = SWEEP_PERIOD - 1 then
    s_timer := 0;
    if s_phase = S_IDLE then
      s_phase := S_OPEN;
      if NO_KEPT_PART then
        s_client := s_turn;
        s_turn := (s_turn + 1) % CLIENTS;
      endif;
    endif;
  else
    s_timer := s_timer + 1;
  endif;

  -- registered samples
  stale := next_stale;
  w_wanted := wanted;
  if w_phase = W_LOOKUP | w_phase = W_LINK | w_phase = W_ACT then
    if wp = W_LOOKUP | wp = W_LINK | wp = W_ACT then
      w_full_hit := full_hit;
    else
      undefine w_full_hit;
    endif;
  else
    undefine w_full_hit;
  endif;
end;
end;

startstate "initialized"
begin
  wpos[0] := 0;
  wpos[1] := 1;
  for c : client do
    lock[c] := NOBODY;
    next_tag[c] := 0;
  endfor;
  undefine bus;
  pace := 0;
  pending := 0;
  busy := false;
  stale := false;
  read_ptr := 0;
  undefine pair;
  undefine pair_full;
  undefine window;
  cal_step := 0;
  for k : 0..1 do
    read_req[k] := false;
    read_pend[k] := false;
    n_ring[k] := R_NONE;
  endfor;
  for s : sub do
    full[s] := false;
    bank[s].valid := false;
    undefine bank[s].tag;
  endfor;
  burst := 0;
  for k : 0..DRYQ-1 do
    undefine dry_s[k];
    undefine dry_go[k];
    undefine dry_live[k];
  endfor;
  dry_count := 0;
  d_phase := D_IDLE;
  undefine d_slot;
  undefine d_go;
  undefine d_live;
  undefine d_write;
  s_timer := 0;
  if NO_KEPT_PART then s_turn := 0; else undefine s_turn; endif;
  s_phase := S_IDLE;
  undefine s_client;
  undefine s_pos;
  w_phase := W_IDLE;
  undefine w_client;
  undefine w_two;
  undefine w_index;
  undefine w_pos;
  undefine w_start;
  w_skips := 0;
  undefine w_changed;
  undefine w_close_write;
  undefine w_full_hit;
  w_write_req := false;
  undefine w_write_slot;
  w_full_set := false;
  undefine w_full_slot;
  w_wanted := false;
  w_spec := false;
  n_phase := N_IDLE;
  undefine n_client;
  undefine n_two;
  undefine n_pos;
end;

function queued(c : client) : 0..N;
var n : 0..N;
begin
  n := 0;
  for s : sub do
    if bank[s].valid & holder(s) = c then n := n + 1; endif;
  endfor;
  return n;
end;

-- departure order counts from the pair whose bank reads still wait
function reader() : sub;
begin
  if read_req[0] | read_req[1] then return pair * 2; endif;
  return read_ptr;
end;

invariant "every accepted block is queued or sent"
  forall c : client do
    next_tag[c] = queued(c)
  end;

invariant "queued blocks in departure order"
  forall s : sub do
    forall t : sub do
      !(bank[s].valid & bank[t].valid & holder(s) = holder(t) &
        (s + N - reader()) % N < (t + N - reader()) % N)
      | bank[s].tag < bank[t].tag
    end
  end;

invariant "table word owned by at most one requester"
  NO_OWNERSHIP |
  forall c : client do
    (d_phase != D_IDLE & d_phase != D_OPEN & holder(d_slot) = c ? 1 : 0) +
    (w_phase != W_IDLE & w_client = c ? 1 : 0) +
    ((n_phase = N_WORD | n_phase = N_HELD | n_phase = N_RELEASE) & n_client = c ? 1 : 0) <= 1
  end;
