-- Node request, credit and fill link between one partition's miss queue, the top and the L1

const
  SLOTS: 3;
  CREDITS: 2;
  LINES: 3;
  DISTURBANCES: 2;

  -- variants, all true for the design as specified
  L1_SHARES_RESET: true;
  POWER_UP_WAITS_OWED: true;

type
  Slot: 0..SLOTS-1;
  Line: 0..LINES-1;
  Response: enum {RESP_OKAY, RESP_ERROR};
  EntryState: enum {FREE, WAITING, SENT};
  TransactionState: enum {EMPTY, BUFFERED, OWED};
  PowerState: enum {OFF, ON};
  Count: 0..SLOTS+CREDITS;

  -- transactions the L1 holds for this tile; more than SLOTS only when a reset leaves old ones behind
  Transaction: 0..SLOTS+CREDITS-1;

var
  -- partition (VDD_RT)
  entry: array [Slot] of record
    state: EntryState;
    line: Line;
  end;

  -- top (VDD)
  power: PowerState;
  credits: Count;
  owed: Count;

  -- L1
  l1: array [Transaction] of record
    state: TransactionState;
    slot: Slot;
    line: Line;
  end;
  credit_wire: Count;

  disturbances_left: 0..DISTURBANCES;

-- functions

function buffered_count(): Count;
var n: Count;
begin
  n := 0;
  for t: Transaction do
    if l1[t].state = BUFFERED then n := n + 1; endif;
  end;
  return n;
end;

function transaction_count(): Count;
var n: Count;
begin
  n := 0;
  for t: Transaction do
    if l1[t].state != EMPTY then n := n + 1; endif;
  end;
  return n;
end;

function line_live(l: Line): boolean;
begin
  return exists s: Slot do entry[s].state != FREE & entry[s].line = l end;
end;

procedure clear_entry(s: Slot);
begin
  entry[s].state := FREE;
  undefine entry[s].line;
end;

procedure clear_partition();
begin
  for s: Slot do clear_entry(s); end;
end;

procedure clear_l1();
begin
  for t: Transaction do
    l1[t].state := EMPTY;
    undefine l1[t].slot;
    undefine l1[t].line;
  end;
  credit_wire := 0;
end;

startstate "core reset"
begin
  clear_partition();
  clear_l1();
  power := OFF;
  credits := CREDITS;
  owed := 0;
  disturbances_left := DISTURBANCES;
end;

-- miss: a line with no live entry takes a free slot
ruleset s: Slot; l: Line do
  rule "allocate"
    power = ON & entry[s].state = FREE & !line_live(l)
  ==>
  begin
    entry[s].state := WAITING;
    entry[s].line := l;
  end;
end;

-- request with a credit
ruleset s: Slot do
  rule "send request"
    power = ON & entry[s].state = WAITING & credits > 0
  ==>
  var placed: boolean;
  begin
    assert buffered_count() < CREDITS "request with the L1 buffer full";
    entry[s].state := SENT;
    credits := credits - 1;
    owed := owed + 1;
    placed := false;
    for t: Transaction do
      if !placed & l1[t].state = EMPTY then
        l1[t].state := BUFFERED;
        l1[t].slot := s;
        l1[t].line := entry[s].line;
        placed := true;
      endif;
    end;
    assert placed "L1 transaction table overflow";
  end;
end;

-- L1 takes a request out of its buffer and returns the credit
ruleset t: Transaction do
  rule "L1 accepts request"
    l1[t].state = BUFFERED
  ==>
  begin
    l1[t].state := OWED;
    credit_wire := credit_wire + 1;
  end;
end;

rule "credit returned"
  credit_wire > 0
==>
begin
  credit_wire := credit_wire - 1;
  assert credits < CREDITS "credit count above NREQ_CREDITS";
  credits := credits + 1;
end;

-- fills in any order; an error response ends the rays but frees the entry just the same
ruleset t: Transaction; r: Response do
  rule "fill"
    l1[t].state = OWED
  ==>
  var s: Slot;
  begin
    s := l1[t].slot;
    assert owed > 0 "fill with none owed";
    owed := owed - 1;

    if power = ON then
      switch entry[s].state
        case SENT:
          assert entry[s].line = l1[t].line "fill data for another line";
          clear_entry(s);
        case WAITING:
          error "fill for a request not yet sent";
        case FREE:
          -- The partition drops and counts such a fill. With reset and power-up as
          -- specified none can arrive, and the model holds it to that.
          error "fill for a slot with no live entry";
      endswitch;
    endif;

    l1[t].state := EMPTY;
    undefine l1[t].slot;
    undefine l1[t].line;
  end;
end;

-- power sequencer
rule "power up"
  power = OFF & (!POWER_UP_WAITS_OWED | owed = 0)
==>
begin
  power := ON;
end;

rule "power down after drain"
  power = ON & owed = 0 & forall s: Slot do entry[s].state = FREE end
==>
begin
  power := OFF;
end;

rule "power-good lost"
  power = ON & disturbances_left > 0
==>
begin
  disturbances_left := disturbances_left - 1;
  power := OFF;
  clear_partition();
end;

rule "core reset"
  disturbances_left > 0
==>
begin
  disturbances_left := disturbances_left - 1;
  clear_partition();
  power := OFF;
  credits := CREDITS;
  owed := 0;
  if L1_SHARES_RESET then
    clear_l1();
  endif;
end;

-- checks

invariant "credits conserved"
  credits + buffered_count() + credit_wire = CREDITS;

invariant "owed count matches the L1"
  owed = transaction_count();

invariant "every sent entry has exactly one L1 transaction"
  forall s: Slot do
    entry[s].state = SENT ->
      exists t: Transaction do
        l1[t].state != EMPTY & l1[t].slot = s & l1[t].line = entry[s].line
        & forall u: Transaction do
            (u != t & l1[u].state != EMPTY) -> l1[u].slot != s
          end
      end
  end;

invariant "nothing outstanding while off"
  power = OFF -> forall s: Slot do entry[s].state = FREE end;

ruleset s: Slot do
  liveness "entry eventually free"
    entry[s].state = FREE;
end;

liveness "link eventually quiet"
  power = ON & owed = 0 & credits = CREDITS;

cover "fills owed while off" power = OFF & owed > 0;
cover "request waiting for a credit" credits = 0 & exists s: Slot do entry[s].state = WAITING end;
cover "a fill owed for every slot" owed = SLOTS;
