-- transmit queue protocol, message level

const
  N : 6;
  CLIENTS : 2;
  SEQS : 4;
  GUARD : 1;
  BEHIND : 2;
  SKIPS : GUARD + BEHIND;
  DRYQ : 2;

  NO_ZONE : false;
  NO_OWNERSHIP : false;
  LATE_DRY : false;
  SHORT_SKIPS : false;
  CALENDAR_CHANGE : false;
  WRITTEN_POSITION : false;
  WRITTEN_REINIT : false;
  REQUEST_TIME_LINK_CHECK : false;
  NO_DRY_CANCEL : false;
  NO_KEPT_PART : false;

type
  sub : 0..N-1;
  client : 0..CLIENTS-1;
  seq : 0..SEQS-1;
  slot_kind : enum { DATA, STAMP };
  requester : enum { NOBODY, WALK, SWEEP, DRY, WRITER, NEXT };

  word : record
    wpos : sub;
    loaded : boolean;
  end;

  entry : record
    full : boolean;
    owner : client;
    tag : seq;
  end;

  dry_move : record
    c : client;
    s : sub;
    link : sub;
    go : boolean;
    live : boolean;
  end;

  writer_phase : enum { W_IDLE, W_OWN };
  next_phase : enum { N_IDLE, N_OPEN, N_OWN };
  dry_phase : enum { D_IDLE, D_OPEN, D_OWN };
  walk_phase : enum { I_IDLE, I_CLEAR, I_CLEAR_OWN, I_WALK, I_WALK_OWN };
  sweep_phase : enum { S_IDLE, S_OWN };

var
  calendar_b : boolean;
  table : array [client] of word;
  queue : array [sub] of entry;
  read_ptr : sub;

  w_phase : writer_phase;
  w_client : client;
  w_left : 0..2;
  w_skips : 0..SKIPS;
  w_copy : word;
  w_start : sub;
  w_wrote : boolean;
  w_last : boolean;

  n_phase : next_phase;
  n_client : client;
  n_left : 1..2;
  n_copy : word;

  dry_fifo : array [0..DRYQ-1] of dry_move;
  dry_count : 0..DRYQ;
  d_phase : dry_phase;
  d_copy : word;

  i_phase : walk_phase;
  i_client : client;
  i_copy : word;

  s_phase : sweep_phase;
  s_client : client;
  s_copy : word;

  next_tag : array [client] of seq;
  expect_tag : array [client] of seq;

-- calendar

function kind(s : sub) : slot_kind;
begin
  if s = 2 then return STAMP; endif;
  return DATA;
end;

-- sub-slot 4 moves from client 0 to client 1 when calendar_b is set
function holder(s : sub) : client;
begin
  switch s
  case 0, 3: return 0;
  case 4: if calendar_b then return 1; else return 0; endif;
  else return 1;
  endswitch;
end;

function link(s : sub) : sub;
var t : sub;
begin
  t := (s + 1) % N;
  while kind(t) != DATA | holder(t) != holder(s) do
    t := (t + 1) % N;
  endwhile;
  return t;
end;

function ahead(s : sub) : 0..N-1;
begin
  return (s + N - read_ptr) % N;
end;

function forbidden(s : sub) : boolean;
begin
  if NO_ZONE then return false; endif;
  return ahead(s) < GUARD | ahead(s) >= N - BEHIND;
end;

function skip_limit() : 0..SKIPS;
begin
  if SHORT_SKIPS then return 1; endif;
  return SKIPS;
end;

-- ownership of table words

function owns(r : requester; c : client) : boolean;
begin
  switch r
  case WRITER: return w_phase = W_OWN & w_client = c;
  case NEXT: return n_phase = N_OWN & n_client = c;
  case DRY: return d_phase = D_OWN & dry_fifo[0].c = c;
  case WALK: return (i_phase = I_CLEAR_OWN | i_phase = I_WALK_OWN) & i_client = c;
  case SWEEP: return s_phase = S_OWN & s_client = c;
  else return false;
  endswitch;
end;

-- the sweep owns only the receive part of the word, and the walk all of it
function tx_free(c : client) : boolean;
begin
  if NO_OWNERSHIP then return true; endif;
  return !owns(WRITER, c) & !owns(NEXT, c) & !owns(DRY, c) & !owns(WALK, c);
end;

function word_free(c : client) : boolean;
begin
  if NO_OWNERSHIP then return true; endif;
  return tx_free(c) & !owns(SWEEP, c);
end;

-- a position passed by the scheduler stays within BEHIND of it until the
-- dry move or the writer acts on it
function at_risk(p : sub) : boolean;
var back : 0..N-1;
begin
  back := (read_ptr + N - p) % N;
  return back >= 1 & back <= BEHIND & back + 2 > BEHIND;
end;

function stale_position() : boolean;
var late : boolean;
begin
  late := false;
  for k : 0..DRYQ-1 do
    if k < dry_count then
      if dry_fifo[k].live & at_risk(dry_fifo[k].s) then late := true; endif;
    endif;
  endfor;
  -- in the RTL a skipped-to position is decided before the scheduler can pass the zone
  if w_phase = W_OWN & w_skips > 0 then late := true; endif;
  return late;
end;

function queued(c : client) : 0..N;
var n : 0..N;
begin
  n := 0;
  for s : sub do
    if queue[s].full then
      if queue[s].owner = c then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

procedure free_entry(s : sub);
begin
  queue[s].full := false;
  undefine queue[s].owner;
  undefine queue[s].tag;
end;

procedure push_dry(c : client; s : sub);
begin
  if dry_count = DRYQ then
    error "dry move queue overflow";
  endif;
  dry_fifo[dry_count].c := c;
  dry_fifo[dry_count].s := s;
  dry_fifo[dry_count].link := link(s);
  dry_fifo[dry_count].go := !queue[link(s)].full;
  dry_fifo[dry_count].live := true;
  dry_count := dry_count + 1;
end;

procedure pop_dry();
begin
  for k : 0..DRYQ-2 do
    dry_fifo[k] := dry_fifo[k+1];
  endfor;
  undefine dry_fifo[DRYQ-1];
  dry_count := dry_count - 1;
end;

procedure writer_done();
begin
  w_phase := W_IDLE;
  undefine w_client;
  w_left := 0;
  w_skips := 0;
  undefine w_copy;
  undefine w_start;
  w_wrote := false;
  w_last := false;
end;

-- scheduler: one pair per tick

procedure depart(s : sub);
var c : client;
begin
  if kind(s) = DATA then
    c := holder(s);
    if queue[s].full then
      if queue[s].owner != c then
        error "block sent in another client's sub-slot";
      endif;
      if queue[s].tag != expect_tag[c] then
        error "block leaves out of order";
      endif;
      expect_tag[c] := (expect_tag[c] + 1) % SEQS;
      free_entry(s);
    else
      push_dry(c, s);
    endif;
  endif;
end;

-- in the RTL, GUARD keeps the scheduler off the writer's position from its
-- first write to its close, and the void of a dry move relies on it.
function passes_written() : boolean;
begin
  return w_phase = W_OWN & w_wrote & ahead(w_copy.wpos) < 2;
end;

-- a pair starts only with room for its two dry moves
rule "pair tick"
  (LATE_DRY | !stale_position() & dry_count + 2 <= DRYQ) & !passes_written()
==>
  depart(read_ptr);
  depart(read_ptr + 1);
  read_ptr := (read_ptr + 2) % N;
end;

-- writer, requesters 5 and 7: the next beat opens its word while a beat is written

ruleset c : client; two : boolean do
  rule "beat from staging"
    n_phase = N_IDLE
  ==>
    n_phase := N_OPEN;
    n_client := c;
    if two then n_left := 2; else n_left := 1; endif;
  end;
end;

rule "next beat open granted"
  n_phase = N_OPEN & tx_free(n_client)
==>
  n_phase := N_OWN;
  n_copy := table[n_client];
end;

-- a waiting word whose position is about to leave the behind window is closed
-- without a write and opened again, so that a dry move can take it
rule "next beat gives back its word"
  n_phase = N_OWN & n_copy.loaded & at_risk(n_copy.wpos)
==>
  undefine n_copy;
  n_phase := N_OPEN;
end;

rule "writer takes the next beat"
  w_phase = W_IDLE & n_phase = N_OWN
==>
  w_phase := W_OWN;
  w_client := n_client;
  w_left := n_left;
  w_copy := n_copy;
  w_skips := 0;
  w_wrote := false;
  w_last := false;
  n_phase := N_IDLE;
  undefine n_client;
  undefine n_left;
  undefine n_copy;
end;

-- a written last block keeps the word for a staged beat of the same client
rule "writer goes on with the next beat"
  w_phase = W_OWN & w_left = 0 & w_last & n_phase = N_OPEN & n_client = w_client
==>
  w_left := n_left;
  w_skips := 0;
  n_phase := N_IDLE;
  undefine n_client;
  undefine n_left;
end;

rule "writer places block"
  w_phase = W_OWN & w_left > 0
==>
  if !w_copy.loaded then
    w_left := w_left - 1;
    w_last := false;
  elsif queue[w_copy.wpos].full then
    if !WRITTEN_POSITION & w_skips > 0 then
      w_copy.wpos := w_start;
    endif;
    w_left := w_left - 1;
    w_last := false;
    w_skips := 0;
    undefine w_start;
  elsif forbidden(w_copy.wpos) then
    if w_skips < skip_limit() then
      if w_skips = 0 then w_start := w_copy.wpos; endif;
      w_copy.wpos := link(w_copy.wpos);
      w_skips := w_skips + 1;
    else
      if SHORT_SKIPS then
        error "block dropped by the skip limit with its queue not full";
      endif;
      if !WRITTEN_POSITION then
        w_copy.wpos := w_start;
      endif;
      w_left := w_left - 1;
      w_last := false;
      w_skips := 0;
      undefine w_start;
    endif;
  else
    if queue[w_copy.wpos].full then
      error "write into a full entry";
    endif;
    if kind(w_copy.wpos) != DATA | holder(w_copy.wpos) != w_client then
      error "write into another client's sub-slot";
    endif;
    queue[w_copy.wpos].full := true;
    queue[w_copy.wpos].owner := w_client;
    queue[w_copy.wpos].tag := next_tag[w_client];
    next_tag[w_client] := (next_tag[w_client] + 1) % SEQS;
    w_wrote := true;
    w_last := true;
    w_copy.wpos := link(w_copy.wpos);
    w_left := w_left - 1;
    w_skips := 0;
    undefine w_start;
  endif;
end;

rule "writer close"
  w_phase = W_OWN & w_left = 0
==>
  table[w_client] := w_copy;

  -- a close after a written block voids the waiting dry moves of the client
  if w_wrote & !NO_DRY_CANCEL then
    for k : 0..DRYQ-1 do
      if k < dry_count & (k > 0 | d_phase = D_IDLE) then
        if dry_fifo[k].c = w_client then dry_fifo[k].live := false; endif;
      endif;
    endfor;
  endif;
  writer_done();
end;

-- dry move, requester 2

rule "dry move open granted"
  d_phase = D_IDLE & dry_count > 0 & dry_fifo[0].live & tx_free(dry_fifo[0].c)
==>
  d_phase := D_OWN;
  d_copy := table[dry_fifo[0].c];
end;

-- a void move leaves without opening the word, and one voided while its open waits withdraws it
rule "void dry move leaves"
  d_phase = D_IDLE & dry_count > 0 & !dry_fifo[0].live
==>
  pop_dry();
end;

rule "dry move close"
  d_phase = D_OWN
==>
  if REQUEST_TIME_LINK_CHECK then
    if d_copy.wpos = dry_fifo[0].s & dry_fifo[0].go & dry_fifo[0].live then
      d_copy.wpos := dry_fifo[0].link;
    endif;
  elsif d_copy.wpos = dry_fifo[0].s & (WRITTEN_POSITION | !queue[dry_fifo[0].link].full)
        & dry_fifo[0].live then
    d_copy.wpos := dry_fifo[0].link;
  endif;
  table[dry_fifo[0].c] := d_copy;
  undefine d_copy;
  d_phase := D_IDLE;
  pop_dry();
end;

-- sweep, requester 1: owns the receive part, and its close writes the transmit part as last
-- written while it owned the word. The model holds no receive part, and the free order of the
-- rules already delays the walk as the sweep can, so the sweep takes part only under NO_KEPT_PART.

ruleset c : client do
  rule "sweep open granted"
    NO_KEPT_PART & s_phase = S_IDLE & (NO_OWNERSHIP | !owns(WALK, c))
  ==>
    s_phase := S_OWN;
    s_client := c;
    s_copy := table[c];
  end;
end;

rule "sweep close"
  s_phase = S_OWN
==>
  if NO_KEPT_PART then
    table[s_client] := s_copy;
  endif;
  s_phase := S_IDLE;
  undefine s_client;
  undefine s_copy;
end;

-- re-initialization of one client, requester 0

ruleset c : client do
  rule "re-init command"
    i_phase = I_IDLE
  ==>
    i_phase := I_CLEAR;
    i_client := c;
  end;
end;

rule "calendar change"
  CALENDAR_CHANGE & !calendar_b
==>
  calendar_b := true;
end;

rule "re-init clear granted"
  i_phase = I_CLEAR & word_free(i_client)
==>
  i_phase := I_CLEAR_OWN;
  i_copy := table[i_client];
end;

rule "re-init clear close"
  i_phase = I_CLEAR_OWN
==>
  i_copy.loaded := false;
  i_copy.wpos := 0;
  table[i_client] := i_copy;
  undefine i_copy;
  i_phase := I_WALK;
end;

-- the walk is taken as fast against the pace, so it finds the first
-- sub-slot at or after read_ptr + GUARD when it writes the word. it starts
-- only once the client has no queued block, which the unloaded client
-- reaches within one round.
rule "re-init walk granted"
  i_phase = I_WALK & word_free(i_client) & (WRITTEN_REINIT | queued(i_client) = 0)
==>
  i_phase := I_WALK_OWN;
  i_copy := table[i_client];
end;

rule "re-init walk close"
  i_phase = I_WALK_OWN
==>
  i_copy.wpos := (read_ptr + GUARD) % N;
  i_copy.loaded := false;
  for k : 0..N-1 do
    if !i_copy.loaded & kind((read_ptr + GUARD + k) % N) = DATA then
      if holder((read_ptr + GUARD + k) % N) = i_client then
        i_copy.wpos := (read_ptr + GUARD + k) % N;
        i_copy.loaded := true;
      endif;
    endif;
  endfor;
  table[i_client] := i_copy;
  undefine i_copy;
  undefine i_client;
  i_phase := I_IDLE;
end;

-- start after the initialization walk

startstate "initialized"
begin
  calendar_b := false;
  read_ptr := 0;
  for s : sub do
    free_entry(s);
  endfor;
  table[0].wpos := 0;
  table[0].loaded := true;
  table[1].wpos := 1;
  table[1].loaded := true;
  writer_done();
  n_phase := N_IDLE;
  undefine n_client;
  undefine n_left;
  undefine n_copy;
  for k : 0..DRYQ-1 do
    undefine dry_fifo[k];
  endfor;
  dry_count := 0;
  d_phase := D_IDLE;
  undefine d_copy;
  i_phase := I_IDLE;
  undefine i_client;
  undefine i_copy;
  s_phase := S_IDLE;
  undefine s_client;
  undefine s_copy;
  for c : client do
    next_tag[c] := 0;
    expect_tag[c] := 0;
  endfor;
end;

-- checks

invariant "table word owned by at most one requester"
  NO_OWNERSHIP |
  forall c : client do
    (owns(WRITER, c) ? 1 : 0) + (owns(NEXT, c) ? 1 : 0) + (owns(DRY, c) ? 1 : 0) +
    (owns(WALK, c) ? 1 : 0) <= 1 & !(owns(WALK, c) & owns(SWEEP, c))
  end;

invariant "every accepted block is queued or sent"
  forall c : client do
    (next_tag[c] + SEQS - expect_tag[c]) % SEQS = queued(c)
  end;

invariant "queued blocks in departure order"
  forall s : sub do
    forall t : sub do
      !(queue[s].full & queue[t].full & queue[s].owner = queue[t].owner &
        ahead(s) < ahead(t))
      | (queue[s].tag + SEQS - expect_tag[queue[s].owner]) % SEQS <
        (queue[t].tag + SEQS - expect_tag[queue[t].owner]) % SEQS
    end
  end;
