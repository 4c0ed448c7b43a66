-- ============================================================================
-- rqc_bank_pipe.m : bank issue pipeline, tracker and ticket rows
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Configuration
-- ----------------------------------------------------------------------------

const
  QUEUES          : 2;
  RING_SIZE       : 2;
  RESERVE         : 1;
  CLAIM_LIMIT     : 1;
  RETRY_LIMIT     : 1;
  ENTRIES         : 3;
  STORE_CAP       : 1;
  KEPT_LIMIT      : 1;
  WRITES          : 1;

  -- Tickets wrap at TICKETS in place of 2^32.  Every live ticket must stay
  -- within WINDOW of its ring's head so that signed differences stay exact.
  TICKETS         : 32;
  WINDOW          : 7;

  -- Traffic.  Another block may store into one ring.  An idle queue 0
  -- has no producer at all, is polled by POLLS loads and has a claim limit
  -- of IDLE_CLAIMS.
  HOST_STORES     : true;
  OTHER_PRODUCER  : false;
  OTHER_RING      : 0;
  IDLE_QUEUE0     : true;
  POLLS           : 1;
  IDLE_CLAIMS     : 1;

  -- Design choices.  The defaults are the specified behaviour, and each
  -- other setting reproduces a fault that the specification has to exclude.
  LOOP_BYPASS     : true;
  WRITE_BYPASS    : true;
  KEPT_BYPASS     : true;
  SAVED_TICKET    : true;
  CAP_ALL_STORES  : true;
  ROW_START_AHEAD : 0;

  -- Entry rules, off unless ENTRY_RULES.  A store never takes one of the
  -- last STORE_ROOM free entries.  A load that needs a new ticket claims as
  -- at the kept-slot limit while SHORT_FREE or fewer entries are free, or,
  -- with CLAIM_BOUND, while loads and kept slots hold ENTRIES - BOUND_GAP
  -- entries or more.  SAVED_AT_LIMIT marks a load that takes a saved ticket
  -- at the limit as one that claimed there.
  ENTRY_RULES     : false;
  STORE_ROOM      : 2;
  SHORT_FREE      : 2;
  CLAIM_BOUND     : true;
  BOUND_GAP       : 4;
  SAVED_AT_LIMIT  : true;

  -- With LAGGED_COUNTS the entry rules see the bank's counts, which are a
  -- cycle old with that cycle's allocations added, so entries freed in the
  -- last cycle still count.  COUNT_FIX false adds only the last store
  -- allocation to the store room, and SHORT_FIX false adds nothing to the
  -- loads' free count.
  LAGGED_COUNTS   : true;
  COUNT_FIX       : true;
  SHORT_FIX       : true;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  queue_t  : 0 .. QUEUES - 1;
  entry_t  : 0 .. ENTRIES - 1;
  pick_t   : 0 .. ENTRIES;
  write_t  : 0 .. WRITES - 1;
  op_t     : 0 .. 2 * QUEUES;
  age_t    : 0 .. ENTRIES - 1;
  count_t  : 0 .. ENTRIES + 2;
  ticket_t : 0 .. TICKETS - 1;
  delta_t  : -TICKETS .. TICKETS;
  slot_t   : 0 .. RING_SIZE - 1;
  tries_t  : 1 .. RETRY_LIMIT;

  kind_t   : enum { STORE, LOAD, UPDATE };
  update_t : enum { UP_TAIL, UP_HEAD, UP_SAVE };

  -- SAVING is a load that ended empty at the kept-slot limit.  Its ticket
  -- goes to the head half of the ticket row, and the entry is freed when
  -- that row write issues.
  state_t  : enum { FREE, ST_FA, ST_WAIT, ST_HOLD,
                    LD_FA, LD_READ, LD_MATCH, KP_FA, KEPT, SAVING };
  atomic_t : enum { NO_FA, FA_SENT, FA_DONE };
  read_t   : enum { NO_READ, WORD, SLOT };

  row_r : record
    tail : ticket_t;
    head : ticket_t;
  end;

  stage_r : record
    valid : boolean;
    kind  : kind_t;
    q     : queue_t;
    up    : update_t;
    val   : ticket_t;
    owner : entry_t;
  end;

  rowreg_r : record
    valid : boolean;
    q     : queue_t;
    row   : row_r;
  end;

  entry_r : record
    st    : state_t;
    q     : queue_t;
    age   : age_t;
    tk    : ticket_t;
    hd    : ticket_t;
    tries : tries_t;
    held  : boolean;
    limit : boolean;
    fa    : atomic_t;
    val   : ticket_t;
    rd    : read_t;
  end;

  ring_r : record
    tail    : ticket_t;
    head    : ticket_t;
    seq     : array [slot_t] of ticket_t;
    written : array [slot_t] of ticket_t;
    unread  : array [slot_t] of boolean;
  end;

  write_r : record
    valid : boolean;
    q     : queue_t;
    tk    : ticket_t;
  end;

  other_r : record
    valid : boolean;
    tk    : ticket_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- remote memory, with written and unread kept for the checks only
  ring   : array [queue_t] of ring_r;
  other  : other_r;

  -- ticket SRAM, saved-ticket flags and the issue pipeline
  rows   : array [queue_t] of row_r;
  saved  : array [queue_t] of boolean;
  rd     : stage_r;
  lp     : stage_r;
  lp_row : row_r;
  wb     : rowreg_r;
  wif    : rowreg_r;
  upd    : stage_r;

  -- tracker and posted slot writes
  tr     : array [entry_t] of entry_r;
  wr     : array [write_t] of write_r;

  -- loads so far to an idle queue 0
  polls  : 0 .. POLLS;

  -- entries and claims a cycle ago, with that cycle's allocations
  used_last   : count_t;
  claims_last : count_t;

-- ----------------------------------------------------------------------------
-- Ticket arithmetic
-- ----------------------------------------------------------------------------

function gap (a : ticket_t; b : ticket_t) : delta_t;
begin
  return (a - b + TICKETS + TICKETS / 2) % TICKETS - TICKETS / 2;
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
  return gap(t, h) >= RING_SIZE - RESERVE;
end;

function later (a : ticket_t; b : ticket_t) : ticket_t;
begin
  if gap(a, b) > 0 then
    return a;
  end;
  return b;
end;

-- ----------------------------------------------------------------------------
-- Tracker queries
-- ----------------------------------------------------------------------------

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

function is_claim (s : state_t) : boolean;
begin
  return is_load(s) | is_kept(s) | s = SAVING;
end;

function live () : count_t;
var n : count_t;
begin
  n := 0;
  for e : entry_t do
    if tr[e].st != FREE then n := n + 1; end;
  end;
  return n;
end;

function kept_count () : count_t;
var n : count_t;
begin
  n := 0;
  for e : entry_t do
    if is_kept(tr[e].st) then n := n + 1; end;
  end;
  return n;
end;

function claims (q : queue_t) : count_t;
var n : count_t;
begin
  n := 0;
  for e : entry_t do
    if is_claim(tr[e].st) & tr[e].q = q then n := n + 1; end;
  end;
  if saved[q] then n := n + 1; end;
  return n;
end;

function waiting_full (e : entry_t) : boolean;
begin
  return tr[e].st = ST_WAIT & full(tr[e].tk, tr[e].hd);
end;

-- Stores counted against the cap: every store that holds an entry, or in
-- the first version of the plan only those waiting on a full ring.
function capped_stores () : count_t;
var n : count_t;
begin
  n := 0;
  for e : entry_t do
    if CAP_ALL_STORES & is_store(tr[e].st) then n := n + 1; end;
    if !CAP_ALL_STORES & waiting_full(e) then n := n + 1; end;
  end;
  if CAP_ALL_STORES & rd.valid & rd.kind = STORE then n := n + 1; end;
  if CAP_ALL_STORES & lp.valid & lp.kind = STORE then n := n + 1; end;
  return n;
end;

function spare_entries () : delta_t;
begin
  if lp.valid & lp.kind != UPDATE then
    return ENTRIES - live() - 1;
  end;
  return ENTRIES - live();
end;

function claim_entries () : count_t;
var n : count_t;
begin
  n := 0;
  for e : entry_t do
    if is_claim(tr[e].st) then n := n + 1; end;
  end;
  return n;
end;

function used_seen () : count_t;
begin
  if LAGGED_COUNTS then return used_last; end;
  return live();
end;

function claims_seen () : count_t;
begin
  if LAGGED_COUNTS then return claims_last; end;
  return claim_entries();
end;

-- Loads claim as at the kept-slot limit: only a queue without a ticket
-- may claim one, and that load saves its ticket if it ends empty.
function claim_at_limit () : boolean;
begin
  return kept_count() >= KEPT_LIMIT
       | (ENTRY_RULES & ENTRIES - used_seen() <= SHORT_FREE)
       | (ENTRY_RULES & CLAIM_BOUND & claims_seen() >= ENTRIES - BOUND_GAP);
end;

-- A claim made freely must find the entry rules met by the true counts.
function free_claim_ok () : boolean;
begin
  return !ENTRY_RULES
       | (ENTRIES - live() > SHORT_FREE
          & (!CLAIM_BOUND | claim_entries() < ENTRIES - BOUND_GAP));
end;

function claim_limit (q : queue_t) : count_t;
begin
  if IDLE_QUEUE0 & q = 0 then return IDLE_CLAIMS; end;
  return CLAIM_LIMIT;
end;

function spare_kept (q : queue_t) : delta_t;
var n : delta_t;
begin
  n := 0;
  for e : entry_t do
    if is_kept(tr[e].st) & tr[e].q = q then n := n + 1; end;
  end;
  if lp.valid & lp.kind = LOAD & lp.q = q then n := n - 1; end;
  return n;
end;

function oldest_kept (q : queue_t) : pick_t;
var best : pick_t;
begin
  best := ENTRIES;
  for e : entry_t do
    if (is_kept(tr[e].st) | tr[e].st = SAVING) & tr[e].q = q then
      if best = ENTRIES then
        best := e;
      elsif tr[e].age < tr[best].age then
        best := e;
      end;
    end;
  end;
  return best;
end;

function older_load (e : entry_t) : boolean;
begin
  return exists f : entry_t do
    is_load(tr[f].st) & tr[f].q = tr[e].q & tr[f].age < tr[e].age
  endexists;
end;

function reread_busy (q : queue_t) : boolean;
begin
  return exists e : entry_t do tr[e].rd = WORD & tr[e].q = q endexists;
end;

function unperformed_loads (q : queue_t) : count_t;
var n : count_t;
begin
  n := 0;
  for e : entry_t do
    if tr[e].fa = FA_SENT & tr[e].q = q & !is_store(tr[e].st) then
      n := n + 1;
    end;
  end;
  return n;
end;

function save_pending (e : entry_t) : boolean;
begin
  return (upd.valid & upd.up = UP_SAVE & upd.owner = e)
       | (rd.valid & rd.kind = UPDATE & rd.up = UP_SAVE & rd.owner = e)
       | (lp.valid & lp.kind = UPDATE & lp.up = UP_SAVE & lp.owner = e);
end;

-- Newest head half of a row: the loop result waiting to be written, or
-- the SRAM.
function newest_head (q : queue_t) : ticket_t;
begin
  if wb.valid & wb.q = q then
    return wb.row.head;
  end;
  return rows[q].head;
end;

-- ----------------------------------------------------------------------------
-- Tracker updates
-- ----------------------------------------------------------------------------

procedure allocate (e : entry_t; s : state_t; q : queue_t);
var n : count_t;
begin
  n := live();
  undefine tr[e];
  tr[e].age := n;
  tr[e].st  := s;
  tr[e].q   := q;
  tr[e].fa  := NO_FA;
  tr[e].rd  := NO_READ;
end;

procedure release (e : entry_t);
var my : age_t;
begin
  assert tr[e].fa = NO_FA & tr[e].rd = NO_READ
    "entry freed with a request in flight";
  my := tr[e].age;
  for f : entry_t do
    if tr[f].st != FREE & tr[f].age > my then
      tr[f].age := tr[f].age - 1;
    end;
  end;
  undefine tr[e];
  tr[e].st := FREE;
  tr[e].fa := NO_FA;
  tr[e].rd := NO_READ;
end;

function first_free () : pick_t;
begin
  for e : entry_t do
    if tr[e].st = FREE then return e; end;
  end;
  return ENTRIES;
end;

-- Entries move to the index of their age after every clock edge, free
-- entries last, so that states differing only in which entry holds which
-- op are stored once.  Every pick of one entry among several ready ones
-- then takes the oldest, as the bank's age matrix does.
-- The row write in flight is read only by the next loop stage, and only
-- for its own queue.  The counts of the last cycle are read only by a
-- load in that stage.
procedure drop_dead_state ();
begin
  if !(lp.valid & wif.valid & wif.q = lp.q) then
    undefine wif;
    wif.valid := false;
  end;
  if !(lp.valid & lp.kind = LOAD) then
    used_last   := 0;
    claims_last := 0;
  end;
end;

procedure sort_entries ();
var old   : array [entry_t] of entry_r;
    place : array [entry_t] of entry_t;
    next  : count_t;
begin
  old := tr;
  next := live();
  for e : entry_t do
    if old[e].st != FREE then
      place[e] := old[e].age;
    else
      place[e] := next;
      next := next + 1;
    end;
  end;
  for e : entry_t do
    tr[place[e]] := old[e];
  end;
  if upd.valid & upd.kind = UPDATE & upd.up = UP_SAVE then
    upd.owner := place[upd.owner];
  end;
  if rd.valid & rd.kind = UPDATE & rd.up = UP_SAVE then
    rd.owner := place[rd.owner];
  end;
  if lp.valid & lp.kind = UPDATE & lp.up = UP_SAVE then
    lp.owner := place[lp.owner];
  end;
end;

-- Row updates that find the buffer taken are dropped, since the row only
-- holds hints.  A ticket to save waits in its entry instead.
procedure hint (q : queue_t; u : update_t; v : ticket_t);
begin
  if !upd.valid then
    upd.valid := true;
    upd.kind  := UPDATE;
    upd.q     := q;
    upd.up    := u;
    upd.val   := v;
  end;
end;

procedure hold_data (e : entry_t);
var s : slot_t;
    q : queue_t;
begin
  q := tr[e].q;
  s := slot_of(tr[e].tk);
  assert ring[q].written[s] = tr[e].tk & ring[q].unread[s]
    "matched entry was not written for the ticket, or was taken already";
  ring[q].unread[s] := false;
  tr[e].held := true;
end;

-- A load past its retry limit answers empty, and so does every younger
-- load of its queue, those still waiting for a ticket included.  Their
-- tickets become kept slots in ticket order.  A load that claimed at the
-- kept-slot limit saves its ticket in the row instead.
procedure give_up (e : entry_t);
var my : age_t;
begin
  my := tr[e].age;
  for f : entry_t do
    if tr[f].st != FREE & tr[f].q = tr[e].q & tr[f].age >= my then
      switch tr[f].st
      case LD_READ, LD_MATCH:
        if tr[f].limit & SAVED_TICKET then
          tr[f].st := SAVING;
        else
          tr[f].st := KEPT;
        end;
        undefine tr[f].tries;
        undefine tr[f].limit;
      case LD_FA:
        tr[f].st := KP_FA;
        undefine tr[f].limit;
      else
      endswitch;
    end;
  end;
end;

procedure take_kept (e : entry_t);
begin
  if tr[e].st = KP_FA then
    tr[e].st := LD_FA;
  elsif tr[e].held then
    tr[e].st := LD_MATCH;
  else
    tr[e].st    := LD_READ;
    tr[e].tries := 1;
    if tr[e].rd = NO_READ then
      tr[e].rd := SLOT;
    end;
  end;
  tr[e].limit := false;
end;

-- ----------------------------------------------------------------------------
-- Ticket shift
-- ----------------------------------------------------------------------------

-- Every rule depends on ticket differences and on tickets modulo the ring
-- size alone, so shifting one ring's tickets by whole laps leaves the
-- behaviour unchanged.  Copies that lag further than the window are
-- raised to its lower edge, where they still decide every full check and
-- every sequence word as the true copy would.
procedure shift (var t : ticket_t; n : ticket_t);
begin
  if !isundefined(t) then
    t := (t - n + TICKETS) % TICKETS;
  end;
end;

procedure floor (var t : ticket_t; h : ticket_t; margin : delta_t);
begin
  if !isundefined(t) then
    if gap(t, h) < -margin then
      t := plus(h, -margin);
    end;
  end;
end;

-- While a queue has a saved ticket the head half holds that claim, which
-- is not raised.
procedure shift_row (var r : row_r; n : ticket_t; h : ticket_t;
                     claim : boolean);
begin
  shift(r.tail, n);
  shift(r.head, n);
  floor(r.tail, h, WINDOW);
  if !claim then
    floor(r.head, h, WINDOW);
  end;
end;

procedure shift_update (var u : stage_r; q : queue_t; n : ticket_t;
                        h : ticket_t);
begin
  if u.valid & u.kind = UPDATE & u.q = q then
    shift(u.val, n);
    if u.up != UP_SAVE then
      floor(u.val, h, WINDOW);
    end;
  end;
end;

procedure normalize (q : queue_t);
var n : ticket_t;
    h : ticket_t;
begin
  n := ring[q].head - ring[q].head % RING_SIZE;
  shift(ring[q].tail, n);
  shift(ring[q].head, n);
  h := ring[q].head;
  for s : slot_t do
    shift(ring[q].seq[s], n);
    shift(ring[q].written[s], n);
    if gap(ring[q].written[s], h) < -WINDOW - RING_SIZE then
      ring[q].written[s] := plus(h, -WINDOW - RING_SIZE);
      ring[q].seq[s]     := plus(ring[q].written[s], 1);
    end;
  end;

  shift_row(rows[q], n, h, saved[q]);
  if wb.valid & wb.q = q then shift_row(wb.row, n, h, saved[q]); end;
  if wif.valid & wif.q = q then shift_row(wif.row, n, h, saved[q]); end;
  if lp.valid & lp.q = q then shift_row(lp_row, n, h, saved[q]); end;
  shift_update(lp, q, n, h);
  shift_update(rd, q, n, h);
  shift_update(upd, q, n, h);
  if q = OTHER_RING then shift(other.tk, n); end;

  for e : entry_t do
    if tr[e].st != FREE & tr[e].q = q then
      shift(tr[e].tk, n);
      shift(tr[e].hd, n);
      shift(tr[e].val, n);
      floor(tr[e].hd, h, WINDOW);
    end;
  end;
  for w : write_t do
    if wr[w].valid & wr[w].q = q then shift(wr[w].tk, n); end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

-- The descriptor write that enables a queue loads its ticket row with the
-- ring's tail and head.  ROW_START_AHEAD leaves a stale head copy in the
-- row of queue 0 instead.
startstate "rings and rows loaded"
begin
  for q : queue_t do
    ring[q].tail := 0;
    ring[q].head := 0;
    for s : slot_t do
      ring[q].seq[s]     := 0;
      ring[q].written[s] := plus(s, -RING_SIZE);
      ring[q].unread[s]  := false;
    end;
    rows[q].tail := 0;
    rows[q].head := 0;
    saved[q]     := false;
  end;
  rows[0].head := plus(0, ROW_START_AHEAD);
  undefine other;
  other.valid := false;
  polls := 0;
  used_last   := 0;
  claims_last := 0;
  undefine rd;
  rd.valid := false;
  undefine lp;
  lp.valid := false;
  undefine lp_row;
  undefine wb;
  wb.valid := false;
  undefine wif;
  wif.valid := false;
  undefine upd;
  upd.valid := false;
  for e : entry_t do
    undefine tr[e];
    tr[e].st := FREE;
    tr[e].fa := NO_FA;
    tr[e].rd := NO_READ;
  end;
  for w : write_t do
    undefine wr[w];
    wr[w].valid := false;
  end;
end;

-- ----------------------------------------------------------------------------
-- Clock edge
-- ----------------------------------------------------------------------------

-- op picks the host operation offered to the read stage (0 none, then a
-- store and a load per queue).  fa_pick and rd_pick pick the entries whose
-- fabric responses arrive in this cycle, ENTRIES for none.
ruleset op : op_t; fa_pick : pick_t; rd_pick : pick_t do

  rule "clock edge"
    (op = 0
     | (op <= QUEUES & HOST_STORES & !(IDLE_QUEUE0 & op = 1))
     | (op > QUEUES & !(IDLE_QUEUE0 & op = QUEUES + 1 & polls = POLLS)))
    & (fa_pick = ENTRIES | tr[fa_pick].fa = FA_DONE)
    & (rd_pick = ENTRIES | tr[rd_pick].rd != NO_READ)
  ==>
  var q        : queue_t;
      e        : pick_t;
      k        : pick_t;
      r        : row_r;
      changed  : boolean;
      kept_now : pick_t;
      kept_old : pick_t;
      s        : slot_t;
      d        : delta_t;
      h        : ticket_t;
      t        : ticket_t;
      stall    : boolean;
      accept   : boolean;
      sent     : boolean;
      answered : boolean;
      read_out : row_r;
      used_now   : count_t;
      claims_now : count_t;
      store_seen : count_t;
      took_store : boolean;
      took_load  : boolean;
  begin

    -- Counts at the start of the cycle, before its frees
    used_now   := live();
    claims_now := claim_entries();
    took_store := false;
    took_load  := false;

    -- Kept slots seen by an issue that does not get the same-cycle bypass
    if lp.valid & lp.kind = LOAD then
      kept_old := oldest_kept(lp.q);
    else
      kept_old := ENTRIES;
    end;

    -- Fetch-add response
    if fa_pick != ENTRIES then
      t := tr[fa_pick].val;
      q := tr[fa_pick].q;
      tr[fa_pick].fa := NO_FA;
      undefine tr[fa_pick].val;
      tr[fa_pick].tk := t;
      switch tr[fa_pick].st
      case ST_FA:
        tr[fa_pick].st := ST_WAIT;
        hint(q, UP_TAIL, plus(t, 1));
      case LD_FA:
        tr[fa_pick].st    := LD_READ;
        tr[fa_pick].tries := 1;
        tr[fa_pick].rd    := SLOT;
        hint(q, UP_HEAD, plus(t, 1));
      case KP_FA:
        tr[fa_pick].st := KEPT;
        hint(q, UP_HEAD, plus(t, 1));
      else
        error "fetch-add response for an entry that does not wait for one";
      endswitch;
    end;

    -- Read response, answered by memory as it arrives
    if rd_pick != ENTRIES then
      q := tr[rd_pick].q;
      if tr[rd_pick].rd = WORD then
        h := ring[q].head;
        tr[rd_pick].rd := NO_READ;
        for f : entry_t do
          if (tr[f].st = ST_FA | tr[f].st = ST_WAIT) & tr[f].q = q then
            tr[f].hd := later(h, tr[f].hd);
          end;
        end;
        hint(q, UP_HEAD, h);
        if tr[rd_pick].st = ST_HOLD then
          release(rd_pick);
        elsif tr[rd_pick].st != ST_FA & tr[rd_pick].st != ST_WAIT then
          error "head word for an entry that does not wait for one";
        end;
      else
        s := slot_of(tr[rd_pick].tk);
        d := gap(ring[q].seq[s], plus(tr[rd_pick].tk, 1));
        tr[rd_pick].rd := NO_READ;
        switch tr[rd_pick].st
        case LD_READ:
          if d = 0 then
            hold_data(rd_pick);
            tr[rd_pick].st := LD_MATCH;
          elsif d < 0 then
            if tr[rd_pick].tries < RETRY_LIMIT then
              tr[rd_pick].tries := tr[rd_pick].tries + 1;
              tr[rd_pick].rd    := SLOT;
            else
              give_up(rd_pick);
            end;
          else
            release(rd_pick);
          end;
        case KEPT:
          if d = 0 then
            hold_data(rd_pick);
          elsif d > 0 then
            release(rd_pick);
          end;
        else
          error "slot data for an entry that does not wait for it";
        endswitch;
      end;
    end;

    -- Tracker requests: one slot write and one answer per cycle, head
    -- re-reads one per queue, background reads of kept slots
    sent := false;
    answered := false;
    for f : entry_t do
      if !sent & tr[f].st = ST_WAIT & !full(tr[f].tk, tr[f].hd) then
        for w : write_t do
          if !sent & !wr[w].valid then
            wr[w].valid := true;
            wr[w].q     := tr[f].q;
            wr[w].tk    := tr[f].tk;
            sent := true;
          end;
        end;
        if sent then
          if tr[f].rd = NO_READ then
            release(f);
          else
            tr[f].st := ST_HOLD;
            undefine tr[f].tk;
            undefine tr[f].hd;
          end;
        end;
      end;
    end;
    for f : entry_t do
      if waiting_full(f) & tr[f].rd = NO_READ & !reread_busy(tr[f].q) then
        tr[f].rd := WORD;
      end;
      if tr[f].st = KEPT & tr[f].rd = NO_READ & !tr[f].held then
        tr[f].rd := SLOT;
      end;
      if tr[f].st = SAVING & !upd.valid & !save_pending(f) then
        upd.valid := true;
        upd.kind  := UPDATE;
        upd.q     := tr[f].q;
        upd.up    := UP_SAVE;
        upd.val   := tr[f].tk;
        upd.owner := f;
      end;
    end;
    for f : entry_t do
      if !answered & tr[f].st = LD_MATCH & !older_load(f) then
        for g : entry_t do
          assert g = f | !is_claim(tr[g].st) | tr[g].q != tr[f].q
                 | isundefined(tr[g].tk) | gap(tr[g].tk, tr[f].tk) > 0
            "entries of a queue answered out of ticket order";
        end;
        assert !saved[tr[f].q]
               | gap(newest_head(tr[f].q), tr[f].tk) > 0
          "entries of a queue answered out of ticket order";
        release(f);
        answered := true;
      end;
    end;

    -- Loop stage: row from the SRAM, or from the op one stage ahead, or
    -- from the row write in flight
    undefine r;
    changed := false;
    stall := false;
    if lp.valid then
      q := lp.q;
      r := lp_row;
      if WRITE_BYPASS & wif.valid & wif.q = q then
        r := wif.row;
      end;
      if LOOP_BYPASS & wb.valid & wb.q = q then
        r := wb.row;
      end;

      switch lp.kind
      case STORE:
        e := first_free();
        if e = ENTRIES then
          stall := true;
        else
          allocate(e, ST_FA, q);
          assert !ENTRY_RULES | ENTRIES - live() >= STORE_ROOM
            "a store took one of the entries left to loads";
          took_store := true;
          tr[e].fa := FA_SENT;
          if saved[q] then
            tr[e].hd := plus(r.head, 1);
          else
            tr[e].hd := r.head;
          end;
          if full(r.tail, tr[e].hd) & !reread_busy(q) then
            tr[e].rd := WORD;
          end;
          r.tail := plus(r.tail, 1);
          changed := true;
        end;

      case LOAD:
        if KEPT_BYPASS then
          kept_now := oldest_kept(q);
        else
          kept_now := kept_old;
          if kept_now != ENTRIES then
            if !is_kept(tr[kept_now].st) & tr[kept_now].st != SAVING then
              kept_now := ENTRIES;
            end;
          end;
        end;
        if kept_now != ENTRIES then
          take_kept(kept_now);
        elsif first_free() = ENTRIES
              & (saved[q]
                 | !(claims(q) >= claim_limit(q)
                     | (claim_at_limit()
                        & (!SAVED_TICKET | claims(q) > 0)))) then
          stall := true;
        elsif saved[q] then
          e := first_free();
          assert !SAVED_AT_LIMIT | claim_at_limit() | free_claim_ok()
            "a load claimed freely past the entry rules";
          allocate(e, LD_READ, q);
          took_load := true;
          tr[e].tk    := r.head;
          tr[e].tries := 1;
          tr[e].held  := false;
          tr[e].limit := SAVED_AT_LIMIT & ENTRY_RULES & claim_at_limit();
          tr[e].rd    := SLOT;
          saved[q] := false;
          r.head := plus(r.head, 1);
          changed := true;
        elsif claims(q) >= claim_limit(q)
              | (claim_at_limit()
                 & (!SAVED_TICKET | claims(q) > 0)) then
          -- answers empty at once
        else
          e := first_free();
          assert claim_at_limit() | free_claim_ok()
            "a load claimed freely past the entry rules";
          allocate(e, LD_FA, q);
          took_load := true;
          tr[e].fa    := FA_SENT;
          tr[e].held  := false;
          tr[e].limit := claim_at_limit();
          r.head := plus(r.head, 1);
          changed := true;
        end;

      case UPDATE:
        switch lp.up
        case UP_TAIL:
          if gap(lp.val, r.tail) > 0 then
            r.tail := lp.val;
            changed := true;
          end;
        case UP_HEAD:
          if !saved[q] & gap(lp.val, r.head) > 0 then
            r.head := lp.val;
            changed := true;
          end;
        case UP_SAVE:
          k := lp.owner;
          if tr[k].st = SAVING & tr[k].q = q & tr[k].tk = lp.val then
            assert !saved[q] "second saved ticket for a queue";
            r.head := lp.val;
            saved[q] := true;
            release(k);
            changed := true;
          end;
        endswitch;
      endswitch;
    end;

    -- Edge: the SRAM reads the row for the read stage's op before the
    -- write of this edge lands, then takes that write
    if rd.valid then
      read_out := rows[rd.q];
    else
      undefine read_out;
    end;
    if wb.valid then
      rows[wb.q] := wb.row;
    end;
    wif := wb;
    if changed then
      wb.valid := true;
      wb.q     := q;
      wb.row   := r;
    else
      undefine wb;
      wb.valid := false;
    end;

    -- Counts for the next cycle.  Only runs of the entry rules keep them,
    -- so that other runs gain no states.
    if ENTRY_RULES & LAGGED_COUNTS then
      used_last   := used_now;
      claims_last := claims_now;
      if SHORT_FIX & (took_store | took_load) then
        used_last := used_last + 1;
      end;
      if took_load then
        claims_last := claims_last + 1;
      end;
    end;

    -- A loop stage without a free entry holds its op and the read stage.
    -- It keeps the row that it has merged, since no other row write can
    -- issue behind it.
    if stall then
      lp_row := r;
      drop_dead_state();
      sort_entries();
      return;
    end;
    lp := rd;
    lp_row := read_out;
    undefine rd;
    rd.valid := false;

    -- Read stage: a host op for which an entry is free, or a load that
    -- will take a kept slot of its queue, otherwise a pending row update
    -- Store room: the count a cycle old with this cycle's allocation, and
    -- the op now in the loop stage
    if LAGGED_COUNTS then
      store_seen := used_now;
      if took_store | (took_load & COUNT_FIX) then
        store_seen := store_seen + 1;
      end;
    else
      store_seen := live();
    end;
    if lp.valid & lp.kind != UPDATE then
      store_seen := store_seen + 1;
    end;

    if op = 0 then
      accept := false;
    elsif op <= QUEUES then
      accept := capped_stores() < STORE_CAP & spare_entries() > 0
                & (!ENTRY_RULES | ENTRIES - store_seen > STORE_ROOM);
    else
      accept := spare_entries() > 0 | spare_kept(op - QUEUES - 1) > 0;
    end;
    if accept then
      rd.valid := true;
      if IDLE_QUEUE0 & op = QUEUES + 1 then
        polls := polls + 1;
      end;
      if op <= QUEUES then
        rd.kind := STORE;
        rd.q    := op - 1;
      else
        rd.kind := LOAD;
        rd.q    := op - QUEUES - 1;
      end;
    elsif upd.valid then
      rd := upd;
      undefine upd;
      upd.valid := false;
    end;

    drop_dead_state();
    sort_entries();
  end;

end;

-- ----------------------------------------------------------------------------
-- Remote memory and the other block
-- ----------------------------------------------------------------------------

-- Fetch-adds to one word are performed in the order in which they left.
ruleset e : entry_t do
  rule "memory performs a fetch-add"
    tr[e].fa = FA_SENT
    & !exists f : entry_t do
        tr[f].fa = FA_SENT & tr[f].q = tr[e].q
        & is_store(tr[f].st) = is_store(tr[e].st)
        & tr[f].age < tr[e].age
      endexists
  ==>
  var q : queue_t;
  begin
    q := tr[e].q;
    if is_store(tr[e].st) then
      tr[e].val := ring[q].tail;
      ring[q].tail := plus(ring[q].tail, 1);
    else
      tr[e].val := ring[q].head;
      ring[q].head := plus(ring[q].head, 1);
    end;
    tr[e].fa := FA_DONE;
    normalize(q);
  end;
end;

procedure land (q : queue_t; t : ticket_t);
var s : slot_t;
begin
  s := slot_of(t);
  assert ring[q].written[s] = plus(t, -RING_SIZE)
    "two producers held one slot in one lap";
  assert !ring[q].unread[s]
    "an entry was overwritten before it was read";
  ring[q].seq[s]     := plus(t, 1);
  ring[q].written[s] := t;
  ring[q].unread[s]  := true;
end;

ruleset w : write_t do
  rule "slot write lands"
    wr[w].valid
  ==>
  begin
    land(wr[w].q, wr[w].tk);
    undefine wr[w];
    wr[w].valid := false;
  end;
end;

rule "other block takes a ticket"
  OTHER_PRODUCER & !(IDLE_QUEUE0 & OTHER_RING = 0) & !other.valid
==>
begin
  other.valid := true;
  other.tk    := ring[OTHER_RING].tail;
  ring[OTHER_RING].tail := plus(ring[OTHER_RING].tail, 1);
end;

rule "other block writes its slot"
  other.valid & !full(other.tk, ring[OTHER_RING].head)
==>
begin
  land(OTHER_RING, other.tk);
  undefine other;
  other.valid := false;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

function near (t : ticket_t; q : queue_t) : boolean;
begin
  return isundefined(t)
       | (gap(t, ring[q].head) >= -WINDOW & gap(t, ring[q].head) <= WINDOW);
end;

invariant "every live ticket stays within the window"
  (forall q : queue_t do
     near(ring[q].tail, q) & near(rows[q].tail, q) & near(rows[q].head, q)
   endforall)
  & (forall e : entry_t do
       tr[e].st = FREE
       | (near(tr[e].tk, tr[e].q) & near(tr[e].hd, tr[e].q)
          & near(tr[e].val, tr[e].q))
     endforall)
  & (forall w : write_t do !wr[w].valid | near(wr[w].tk, wr[w].q) endforall)
  & (!other.valid | near(other.tk, OTHER_RING));

-- The full check is safe while every head copy is at most the remote head
-- plus the bank's own loads whose fetch-add has not been performed yet.
function copy_ok (h : ticket_t; q : queue_t) : boolean;
begin
  return isundefined(h) | gap(h, ring[q].head) <= unperformed_loads(q);
end;

invariant "head copies never run ahead of the remote head"
  ROW_START_AHEAD != 0
  | ((forall q : queue_t do saved[q] | copy_ok(newest_head(q), q) endforall)
     & (forall e : entry_t do
          !is_store(tr[e].st) | copy_ok(tr[e].hd, tr[e].q)
        endforall));

-- From every state, each queue that has a producer can drain: every
-- ticket taken is written and read, and nothing of the queue is left in
-- the bank.
function drained (q : queue_t) : boolean;
begin
  return ring[q].tail = ring[q].head
       & !saved[q]
       & (forall s : slot_t do !ring[q].unread[s] endforall)
       & (forall e : entry_t do tr[e].st = FREE | tr[e].q != q endforall)
       & (forall w : write_t do !wr[w].valid | wr[w].q != q endforall)
       & (q != OTHER_RING | !other.valid);
end;

liveness "queue 0 drains"
  IDLE_QUEUE0 | drained(0);

liveness "queue 1 drains"
  QUEUES < 2 | drained(QUEUES - 1);
