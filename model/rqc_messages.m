-- ============================================================================
-- rqc_messages.m : ring protocol between two banks and remote memory
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Configuration
-- ----------------------------------------------------------------------------

const
  RING_SIZE       : 4;
  RESERVE         : 1;
  CLAIM_LIMIT     : 1;
  RETRY_LIMIT     : 1;
  ENTRIES         : 2;
  STORE_CAP       : 1;
  WRITES          : 1;

  -- Banks below CONSUMERS load from the ring, and banks from
  -- FIRST_PRODUCER up store to it.  Each bank stands in a block of its
  -- own and serves one queue on the ring.
  BANKS           : 2;
  CONSUMERS       : 1;
  FIRST_PRODUCER  : 0;

  -- Tickets wrap at TICKETS in place of 2^32.  Every live ticket must stay
  -- within WINDOW of the head so that signed differences stay exact.
  TICKETS         : 32;
  WINDOW          : 7;

  -- Protocol choices.  The defaults are the specified behaviour, and each
  -- other setting reproduces a fault that the specification has to exclude.
  SEQ_OFFSET      : 1;
  SIGNED_COMPARE  : true;
  ATOMICS_IN_ORDER: true;
  PENDING_KEPT    : true;
  LOST_STORES     : 0;
  ROW_START_AHEAD : 0;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  bank_t   : 0 .. BANKS - 1;
  entry_t  : scalarset (ENTRIES);
  write_t  : scalarset (WRITES);
  age_t    : 0 .. ENTRIES - 1;
  count_t  : 0 .. ENTRIES;
  ticket_t : 0 .. TICKETS - 1;
  delta_t  : -TICKETS .. TICKETS;
  slot_t   : 0 .. RING_SIZE - 1;
  tries_t  : 1 .. RETRY_LIMIT;

  -- ST_HOLD is a store whose slot write has left while its head re-read
  -- is still in flight, so that the entry is not reused under that tag.
  -- KP_FA is a kept slot whose ticket has not returned yet.
  state_t : enum { FREE, ST_FA, ST_WAIT, ST_HOLD,
                   LD_FA, LD_READ, LD_MATCH, KP_FA, KEPT };

  net_t   : enum { IDLE, FA_REQ, FA_RSP, WORD_REQ, WORD_RSP,
                   SLOT_REQ, SLOT_RSP };

  -- A slot read is classified when memory answers it, against the ticket
  -- that the entry holds all the while the read is in flight.
  word_t  : enum { BEHIND, MATCH, AHEAD };

  entry_r : record
    st    : state_t;
    age   : age_t;
    tk    : ticket_t;
    tries : tries_t;
    held  : boolean;
    net   : net_t;
    val   : ticket_t;
    word  : word_t;
  end;

  write_r : record
    valid : boolean;
    tk    : ticket_t;
  end;

  bank_r : record
    ent       : array [entry_t] of entry_r;
    wr        : array [write_t] of write_r;
    head_seen : ticket_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  bank      : array [bank_t] of bank_r;
  tail      : ticket_t;
  head      : ticket_t;
  seq       : array [slot_t] of ticket_t;
  slot_data : array [slot_t] of ticket_t;

  -- checks only
  written   : array [slot_t] of ticket_t;
  unread    : array [slot_t] of boolean;
  lost      : 0 .. 1;

-- ----------------------------------------------------------------------------
-- Ticket arithmetic
-- ----------------------------------------------------------------------------

function gap (a : ticket_t; b : ticket_t) : delta_t;
begin
  return (a - b + TICKETS + TICKETS / 2) % TICKETS - TICKETS / 2;
end;

-- the block's own comparison
function diff (a : ticket_t; b : ticket_t) : delta_t;
begin
  if SIGNED_COMPARE then
    return gap(a, b);
  else
    return (a - b + TICKETS) % TICKETS;
  end;
end;

function plus (a : ticket_t; n : delta_t) : ticket_t;
begin
  return (a + n + TICKETS) % TICKETS;
end;

function slot_of (t : ticket_t) : slot_t;
begin
  return t % RING_SIZE;
end;

function full (t : ticket_t; h : ticket_t) : boolean;
begin
  return diff(t, h) >= RING_SIZE - RESERVE;
end;

-- ----------------------------------------------------------------------------
-- Entry queries
-- ----------------------------------------------------------------------------

function consumes (b : bank_t) : boolean;
begin
  return b < CONSUMERS;
end;

function produces (b : bank_t) : boolean;
begin
  return b >= FIRST_PRODUCER;
end;

function is_store (s : state_t) : boolean;
begin
  return s = ST_FA | s = ST_WAIT | s = ST_HOLD;
end;

function is_load (s : state_t) : boolean;
begin
  return s = LD_FA | s = LD_READ | s = LD_MATCH;
end;

function is_kept (s : state_t) : boolean;
begin
  return s = KP_FA | s = KEPT;
end;

function live (b : bank_t) : count_t;
var n : count_t;
begin
  n := 0;
  for e : entry_t do
    if bank[b].ent[e].st != FREE then n := n + 1; end;
  end;
  return n;
end;

function stores (b : bank_t) : count_t;
var n : count_t;
begin
  n := 0;
  for e : entry_t do
    if is_store(bank[b].ent[e].st) then n := n + 1; end;
  end;
  return n;
end;

function claims (b : bank_t) : count_t;
var n : count_t;
begin
  n := 0;
  for e : entry_t do
    if is_load(bank[b].ent[e].st) | is_kept(bank[b].ent[e].st) then
      n := n + 1;
    end;
  end;
  return n;
end;

function has_kept (b : bank_t) : boolean;
begin
  return exists e : entry_t do is_kept(bank[b].ent[e].st) endexists;
end;

function older_load (b : bank_t; e : entry_t) : boolean;
begin
  return exists f : entry_t do
    is_load(bank[b].ent[f].st) & bank[b].ent[f].age < bank[b].ent[e].age
  endexists;
end;

function reread_busy (b : bank_t) : boolean;
begin
  return exists e : entry_t do
    bank[b].ent[e].net = WORD_REQ | bank[b].ent[e].net = WORD_RSP
  endexists;
end;

-- ----------------------------------------------------------------------------
-- Entry updates
-- ----------------------------------------------------------------------------

procedure perform_atomic (b : bank_t; e : entry_t);
begin
  if is_store(bank[b].ent[e].st) then
    bank[b].ent[e].val := tail;
    tail := plus(tail, 1);
  else
    bank[b].ent[e].val := head;
    head := plus(head, 1);
  end;
  bank[b].ent[e].net := FA_RSP;
end;

-- With atomics performed in order, performing one as it is sent reaches
-- the same orders of tickets with fewer states.
procedure allocate (b : bank_t; e : entry_t; s : state_t);
begin
  bank[b].ent[e].age := live(b);
  bank[b].ent[e].st  := s;
  bank[b].ent[e].net := FA_REQ;
  if s = LD_FA then
    bank[b].ent[e].held := false;
  end;
  if ATOMICS_IN_ORDER then
    perform_atomic(b, e);
  end;
end;

procedure release (b : bank_t; e : entry_t);
var my : age_t;
begin
  assert bank[b].ent[e].net = IDLE "entry freed with a request in flight";
  my := bank[b].ent[e].age;
  for f : entry_t do
    if bank[b].ent[f].st != FREE & bank[b].ent[f].age > my then
      bank[b].ent[f].age := bank[b].ent[f].age - 1;
    end;
  end;
  undefine bank[b].ent[e];
  bank[b].ent[e].st  := FREE;
  bank[b].ent[e].net := IDLE;
end;

procedure end_response (b : bank_t; e : entry_t);
begin
  bank[b].ent[e].net := IDLE;
  undefine bank[b].ent[e].val;
  undefine bank[b].ent[e].word;
end;

procedure see_head (b : bank_t; h : ticket_t);
begin
  if diff(h, bank[b].head_seen) > 0 then
    bank[b].head_seen := h;
  end;
end;

procedure hold_data (b : bank_t; e : entry_t);
var s : slot_t;
begin
  s := slot_of(bank[b].ent[e].tk);
  assert written[s] = bank[b].ent[e].tk & unread[s]
    "matched entry was already taken";
  unread[s] := false;
  bank[b].ent[e].held := true;
end;

-- A load past its retry limit answers empty, and so does every younger
-- load of its queue.  Their tickets become kept slots in ticket order.
procedure give_up (b : bank_t; e : entry_t);
var my : age_t;
begin
  my := bank[b].ent[e].age;
  for f : entry_t do
    if bank[b].ent[f].st != FREE & bank[b].ent[f].age >= my then
      switch bank[b].ent[f].st
      case LD_READ, LD_MATCH:
        bank[b].ent[f].st := KEPT;
        undefine bank[b].ent[f].tries;
      case LD_FA:
        if PENDING_KEPT then
          bank[b].ent[f].st := KP_FA;
        end;
      else
      endswitch;
    end;
  end;
end;

procedure take_kept (b : bank_t; e : entry_t);
begin
  if bank[b].ent[e].st = KP_FA then
    bank[b].ent[e].st := LD_FA;
  elsif bank[b].ent[e].held then
    bank[b].ent[e].st := LD_MATCH;
  else
    bank[b].ent[e].st    := LD_READ;
    bank[b].ent[e].tries := 1;
    if bank[b].ent[e].net = IDLE then
      bank[b].ent[e].net := SLOT_REQ;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Ticket shift
-- ----------------------------------------------------------------------------

-- Every rule depends on ticket differences and on tickets modulo the ring
-- size alone, so shifting all tickets by whole laps leaves the behaviour
-- unchanged.  The head is kept in the first lap to fold those states, and
-- since only a fetch-add of the head moves it, only that rule shifts.
procedure shift (var t : ticket_t; n : ticket_t);
begin
  if !isundefined(t) then
    t := (t - n + TICKETS) % TICKETS;
  end;
end;

procedure normalize ();
var n : ticket_t;
begin
  n := head - head % RING_SIZE;
  shift(tail, n);
  shift(head, n);
  for s : slot_t do
    shift(seq[s], n);
    shift(slot_data[s], n);
    shift(written[s], n);

    -- A slot left unwritten for many laps is clamped to a lap below the
    -- window, where it still reads as behind every live ticket.
    if gap(written[s], head) < -WINDOW - RING_SIZE then
      written[s]   := plus(head, -WINDOW - RING_SIZE);
      seq[s]       := plus(written[s], SEQ_OFFSET);
      slot_data[s] := written[s];
    end;
  end;
  for b : bank_t do
    shift(bank[b].head_seen, n);

    -- A head copy that lags further than the window is replaced by the
    -- lowest head inside it.  It still shows every ticket in the window as
    -- full, so the full check decides as it would with the true copy.
    if gap(bank[b].head_seen, head) < -WINDOW then
      bank[b].head_seen := plus(head, -WINDOW);
    end;
    for e : entry_t do
      shift(bank[b].ent[e].tk, n);
      shift(bank[b].ent[e].val, n);

      -- Head words in flight are clamped the same way.
      if bank[b].ent[e].net = WORD_RSP then
        if gap(bank[b].ent[e].val, head) < -WINDOW then
          bank[b].ent[e].val := plus(head, -WINDOW);
        end;
      end;
    end;
    for w : write_t do
      shift(bank[b].wr[w].tk, n);
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate "empty ring"
begin
  tail := 0;
  head := 0;
  for s : slot_t do
    seq[s]       := 0;
    written[s]   := plus(s, -RING_SIZE);
    slot_data[s] := written[s];
    unread[s]    := false;
  end;
  for b : bank_t do
    for e : entry_t do
      undefine bank[b].ent[e];
      bank[b].ent[e].st  := FREE;
      bank[b].ent[e].net := IDLE;
    end;
    for w : write_t do
      undefine bank[b].wr[w];
      bank[b].wr[w].valid := false;
    end;
    bank[b].head_seen := plus(0, ROW_START_AHEAD);
  end;
  lost := 0;
end;

-- ----------------------------------------------------------------------------
-- Host operations
-- ----------------------------------------------------------------------------

ruleset b : bank_t; e : entry_t do

  rule "store arrives"
    produces(b)
    & bank[b].ent[e].st = FREE
    & stores(b) < STORE_CAP
  ==>
  begin
    allocate(b, e, ST_FA);
  end;

  -- A load at the claim limit answers empty at once and changes nothing.
  rule "load claims a ticket"
    consumes(b)
    & bank[b].ent[e].st = FREE
    & !has_kept(b)
    & claims(b) < CLAIM_LIMIT
  ==>
  begin
    allocate(b, e, LD_FA);
    normalize();
  end;

  rule "load takes the oldest kept slot"
    consumes(b)
    & is_kept(bank[b].ent[e].st)
    & !exists f : entry_t do
        is_kept(bank[b].ent[f].st)
        & bank[b].ent[f].age < bank[b].ent[e].age
      endexists
  ==>
  begin
    take_kept(b, e);
  end;

  rule "load answers with its entry"
    bank[b].ent[e].st = LD_MATCH
    & !older_load(b, e)
  ==>
  begin
    -- Every ticket of the queue that is still to be answered was claimed
    -- before this one, so it is held here now.
    assert forall f : entry_t do
        isundefined(bank[b].ent[f].tk) | f = e
        | is_store(bank[b].ent[f].st)
        | gap(bank[b].ent[f].tk, bank[b].ent[e].tk) > 0
      endforall
      "entries of a queue answered out of ticket order";
    release(b, e);
  end;

end;

-- ----------------------------------------------------------------------------
-- Bank side of the ring protocol
-- ----------------------------------------------------------------------------

ruleset b : bank_t; e : entry_t do

  rule "fetch-add response"
    bank[b].ent[e].net = FA_RSP
  ==>
  var t : ticket_t;
  begin
    t := bank[b].ent[e].val;
    end_response(b, e);
    bank[b].ent[e].tk := t;
    switch bank[b].ent[e].st
    case ST_FA:
      bank[b].ent[e].st := ST_WAIT;
    case LD_FA:
      see_head(b, plus(t, 1));
      bank[b].ent[e].st    := LD_READ;
      bank[b].ent[e].tries := 1;
      bank[b].ent[e].net   := SLOT_REQ;
    case KP_FA:
      see_head(b, plus(t, 1));
      bank[b].ent[e].st := KEPT;
    else
      error "fetch-add response for an entry that does not wait for one";
    endswitch;
  end;

  rule "store re-reads the head"
    bank[b].ent[e].st = ST_WAIT
    & bank[b].ent[e].net = IDLE
    & full(bank[b].ent[e].tk, bank[b].head_seen)
    & !reread_busy(b)
  ==>
  begin
    bank[b].ent[e].net := WORD_REQ;
  end;

  rule "head word response"
    bank[b].ent[e].net = WORD_RSP
  ==>
  var h : ticket_t;
  begin
    h := bank[b].ent[e].val;
    end_response(b, e);
    see_head(b, h);
    switch bank[b].ent[e].st
    case ST_WAIT:
    case ST_HOLD:
      release(b, e);
    else
      error "head word for an entry that does not wait for one";
    endswitch;
  end;

  -- The write is posted, so the entry is free once the write has left.
  ruleset w : write_t do
    rule "store writes its slot"
      bank[b].ent[e].st = ST_WAIT
      & !full(bank[b].ent[e].tk, bank[b].head_seen)
      & !bank[b].wr[w].valid
    ==>
    begin
      bank[b].wr[w].valid := true;
      bank[b].wr[w].tk    := bank[b].ent[e].tk;
      if bank[b].ent[e].net = IDLE then
        release(b, e);
      else
        bank[b].ent[e].st := ST_HOLD;
        undefine bank[b].ent[e].tk;
      end;
    end;
  end;

  rule "slot response"
    bank[b].ent[e].net = SLOT_RSP
  ==>
  var w : word_t;
  begin
    w := bank[b].ent[e].word;
    switch bank[b].ent[e].st
    case LD_READ:
      if w = MATCH then
        hold_data(b, e);
        end_response(b, e);
        bank[b].ent[e].st := LD_MATCH;
      elsif w = BEHIND then
        end_response(b, e);
        if bank[b].ent[e].tries < RETRY_LIMIT then
          bank[b].ent[e].tries := bank[b].ent[e].tries + 1;
          bank[b].ent[e].net   := SLOT_REQ;
        else
          give_up(b, e);
        end;
      else
        end_response(b, e);
        release(b, e);
      end;
    case KEPT:
      if w = MATCH then
        hold_data(b, e);
        end_response(b, e);
      elsif w = BEHIND then
        end_response(b, e);
      else
        end_response(b, e);
        release(b, e);
      end;
    else
      error "slot data for an entry that does not wait for it";
    endswitch;
  end;

  -- No payload line was free, so matched data that cannot answer yet is
  -- dropped and read again without counting a retry.
  rule "matched data dropped for want of a line"
    bank[b].ent[e].net = SLOT_RSP
    & bank[b].ent[e].word = MATCH
    & (bank[b].ent[e].st = KEPT
       | (bank[b].ent[e].st = LD_READ & older_load(b, e)))
  ==>
  begin
    end_response(b, e);
    if bank[b].ent[e].st = LD_READ then
      bank[b].ent[e].net := SLOT_REQ;
    end;
  end;

  rule "kept slot read in the background"
    bank[b].ent[e].st = KEPT
    & bank[b].ent[e].net = IDLE
    & !bank[b].ent[e].held
  ==>
  begin
    bank[b].ent[e].net := SLOT_REQ;
  end;

  -- A reset of the producer's block after its fetch-add has taken a
  -- ticket leaves that slot unwritten.
  rule "store lost in a reset"
    lost < LOST_STORES
    & bank[b].ent[e].st = ST_WAIT
    & bank[b].ent[e].net = IDLE
  ==>
  begin
    lost := lost + 1;
    release(b, e);
  end;

end;

-- ----------------------------------------------------------------------------
-- Remote memory
-- ----------------------------------------------------------------------------

ruleset b : bank_t; e : entry_t do

  rule "memory performs a fetch-add"
    bank[b].ent[e].net = FA_REQ
  ==>
  begin
    perform_atomic(b, e);
    normalize();
  end;

  rule "memory answers a read"
    bank[b].ent[e].net = WORD_REQ | bank[b].ent[e].net = SLOT_REQ
  ==>
  var s : slot_t;
      d : delta_t;
  begin
    if bank[b].ent[e].net = WORD_REQ then
      bank[b].ent[e].val := head;
      bank[b].ent[e].net := WORD_RSP;
    else
      s := slot_of(bank[b].ent[e].tk);
      d := diff(seq[s], plus(bank[b].ent[e].tk, SEQ_OFFSET));
      if d = 0 then
        assert slot_data[s] = bank[b].ent[e].tk
          "slot data is not the entry written for the ticket";
        bank[b].ent[e].word := MATCH;
      elsif d < 0 then
        bank[b].ent[e].word := BEHIND;
      else
        bank[b].ent[e].word := AHEAD;
      end;
      bank[b].ent[e].net := SLOT_RSP;
    end;
  end;

end;

ruleset b : bank_t; w : write_t do

  rule "slot write lands"
    bank[b].wr[w].valid
  ==>
  var t : ticket_t;
      s : slot_t;
  begin
    t := bank[b].wr[w].tk;
    s := slot_of(t);
    assert written[s] = plus(t, -RING_SIZE)
      "two producers held one slot in one lap";
    assert !unread[s]
      "an entry was overwritten before it was read";
    seq[s]       := plus(t, SEQ_OFFSET);
    slot_data[s] := t;
    written[s]   := t;
    unread[s]    := true;
    undefine bank[b].wr[w];
    bank[b].wr[w].valid := false;
  end;

end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

function near (t : ticket_t) : boolean;
begin
  return isundefined(t) | (gap(t, head) >= -WINDOW & gap(t, head) <= WINDOW);
end;

invariant "every live ticket stays within the window"
  near(tail)
  & (forall b : bank_t do
       near(bank[b].head_seen)
       & (forall e : entry_t do
            near(bank[b].ent[e].tk) & near(bank[b].ent[e].val)
          endforall)
       & (forall w : write_t do near(bank[b].wr[w].tk) endforall)
     endforall);

-- From every state the banks can drain: every ticket taken is written
-- and read, and no entry or write is left.
liveness "ring drains"
  tail = head
  & (forall s : slot_t do !unread[s] endforall)
  & (forall b : bank_t do
       (forall e : entry_t do bank[b].ent[e].st = FREE endforall)
       & (forall w : write_t do !bank[b].wr[w].valid endforall)
     endforall);
