-- Node cache front end (stages P R T C Q X), one set of the tag array, one rule per clock cycle

const
  RAYS: 2;
  OTHER_RAYS: false;
  LINES: 3;
  ENTRIES: 2;
  CREDITS: 4;
  MAX_WAIT: 4;

  -- Minimum cycles from a miss allocation at C to its fill's data write. The tile's own
  -- request and fill registers give more than this whatever the L1 does.
  FILL_LATENCY: 4;

  CHECK_DEADLOCK: true;

  -- variants, all false for the design as specified
  WHOLE_WORD: false;
  STALE_COMPARE: false;
  STALE_OTHER_TAG: false;
  FILL_FIRST: false;

type
  Ray: 0..RAYS-1;
  Line: 0..LINES-1;
  Way: 0..1;
  Entry: 0..ENTRIES-1;
  Slot: 0..CREDITS-1;
  Kind: enum {NOBODY, MODELLED, OTHER};
  Where: enum {BUSY, READY, PIPE, PARKED};
  Outcome: enum {NO_LOOKUP, HIT, JOIN, ALLOCATE, RETRY};
  CreditCount: 0..CREDITS;
  QueueCount: 0..CREDITS;
  Age: 0..FILL_LATENCY-1;
  PickChoice: 0..RAYS+(OTHER_RAYS ? 1 : 0);
  FillChoice: 0..2*ENTRIES;
  BackChoice: 0..RAYS*LINES;
  OtherOutcome: 0..(OTHER_RAYS ? 2 : 0);
  StallChoice: 0..(OTHER_RAYS ? 0 : 1);
  Wait: 0..MAX_WAIT+1;

  TagWord: record
    tag: array [Way] of Line;
    -- used only when WHOLE_WORD
    valid: array [Way] of boolean;
    pending: array [Way] of boolean;
    lru: Way;
  end;

  EntryView: record
    kind: Kind;
    line: Line;
    way: Way;
  end;

  Stage: record
    kind: Kind;
    ray: Ray;
  end;

  CompareStage: record
    kind: Kind;
    ray: Ray;
    word: TagWord;
    -- flop state sampled with the tag read, used only when STALE_COMPARE
    valid: array [Way] of boolean;
    pending: array [Way] of boolean;
    lru: Way;
    entry: array [Entry] of EntryView;
  end;

var
  -- rays of the modelled set
  ray: array [Ray] of record
    where: Where;
    line: Line;
    entry: Entry;
    replay: boolean;
    way: Way;
  end;

  -- scheduler and stage registers
  credits: CreditCount;
  stage_r: Stage;
  stage_t: Stage;
  stage_c: CompareStage;

  -- hit queue, head at 0
  queue: array [Slot] of record
    kind: Kind;
    ray: Ray;
    way: Way;
    wait: Wait;
  end;
  queue_count: QueueCount;
  issued_last: boolean;

  -- tag state flops of the set
  valid: array [Way] of boolean;
  pending: array [Way] of boolean;
  lru: Way;

  -- tag SRAM word of the set, and a write waiting for the free port cycle
  tag_array: TagWord;
  tag_write: record
    kind: Kind;
    word: TagWord;
  end;

  -- line whose data the data SRAMs hold in each way
  data: array [Way] of Line;

  -- miss queue
  entry: array [Entry] of record
    kind: Kind;
    line: Line;
    way: Way;
    age: Age;
  end;

-- functions

function other(w: Way): Way;
begin
  return 1 - w;
end;

procedure copy_word(var dst: TagWord; src: TagWord);
begin
  for w: Way do
    if isundefined(src.tag[w]) then undefine dst.tag[w]; else dst.tag[w] := src.tag[w]; endif;
    if isundefined(src.valid[w]) then undefine dst.valid[w]; else dst.valid[w] := src.valid[w]; endif;
    if isundefined(src.pending[w]) then undefine dst.pending[w]; else dst.pending[w] := src.pending[w]; endif;
  end;
  if isundefined(src.lru) then undefine dst.lru; else dst.lru := src.lru; endif;
end;

procedure clear_compare_stage();
begin
  stage_c.kind := NOBODY;
  undefine stage_c.ray;
  undefine stage_c.word;
  undefine stage_c.valid;
  undefine stage_c.pending;
  undefine stage_c.lru;
  undefine stage_c.entry;
end;

procedure clear_entry(e: Entry);
begin
  entry[e].kind := NOBODY;
  undefine entry[e].line;
  undefine entry[e].way;
  undefine entry[e].age;
end;

procedure clear_queue_slot(s: Slot);
begin
  queue[s].kind := NOBODY;
  undefine queue[s].ray;
  undefine queue[s].way;
  undefine queue[s].wait;
end;

-- what compare sees: the flops with this cycle's state, the stale sample, or the SRAM word

function seen_valid(w: Way): boolean;
begin
  if WHOLE_WORD then return stage_c.word.valid[w]; endif;
  if STALE_COMPARE then return stage_c.valid[w]; endif;
  return valid[w];
end;

function seen_pending(w: Way): boolean;
begin
  if WHOLE_WORD then return stage_c.word.pending[w]; endif;
  if STALE_COMPARE then return stage_c.pending[w]; endif;
  return pending[w];
end;

function seen_lru(): Way;
begin
  if WHOLE_WORD then return stage_c.word.lru; endif;
  if STALE_COMPARE then return stage_c.lru; endif;
  return lru;
end;

function seen_entry_holds(e: Entry; l: Line): boolean;
begin
  if STALE_COMPARE then
    return stage_c.entry[e].kind = MODELLED & stage_c.entry[e].line = l;
  endif;
  return entry[e].kind = MODELLED & entry[e].line = l;
end;

function replay_held(w: Way): boolean;
begin
  return exists r: Ray do ray[r].replay & ray[r].way = w end;
end;

function way_hit(w: Way; l: Line): boolean;
begin
  if !seen_valid(w) then return false; endif;
  if isundefined(stage_c.word.tag[w]) then return false; endif;
  return stage_c.word.tag[w] = l;
end;

function victim_allowed(w: Way): boolean;
begin
  return !seen_pending(w) & !replay_held(w);
end;

function free_entry_exists(): boolean;
begin
  return exists e: Entry do entry[e].kind = NOBODY end;
end;

function first_free_entry(): Entry;
begin
  for e: Entry do
    if entry[e].kind = NOBODY then return e; endif;
  end;
  error "no free miss entry";
end;

function joined_entry(l: Line): Entry;
begin
  for e: Entry do
    if seen_entry_holds(e, l) then return e; endif;
  end;
  error "no entry to join";
end;

function choose_victim(): Way;
begin
  if victim_allowed(0) & victim_allowed(1) then
    if !seen_valid(0) & seen_valid(1) then return 0; endif;
    if seen_valid(0) & !seen_valid(1) then return 1; endif;
    return seen_lru();
  endif;
  if victim_allowed(0) then return 0; endif;
  return 1;
end;

function real_outcome(): Outcome;
var l: Line;
begin
  if stage_c.kind != MODELLED then return NO_LOOKUP; endif;
  l := ray[stage_c.ray].line;
  assert !(way_hit(0, l) & way_hit(1, l)) "line hits in both ways";
  if way_hit(0, l) | way_hit(1, l) then return HIT; endif;
  if exists e: Entry do seen_entry_holds(e, l) end then return JOIN; endif;
  if free_entry_exists() & (victim_allowed(0) | victim_allowed(1)) then return ALLOCATE; endif;
  return RETRY;
end;

-- other-set outcome at compare: 0 hit, 1 retry, 2 allocate
function allocates(other_outcome: OtherOutcome): boolean;
begin
  if stage_c.kind = OTHER then return other_outcome = 2; endif;
  return real_outcome() = ALLOCATE;
end;

function issue_possible(fill: FillChoice): boolean;
begin
  if queue_count = 0 | issued_last then return false; endif;
  if FILL_FIRST & fill != 0 then return false; endif;
  return true;
end;

-- Without other-set rays the head of the queue may stall, as if hits of other sets were
-- ahead of it, as long as it stays within the wait that the queue size checks.
function issue_now(fill: FillChoice; stall: StallChoice): boolean;
begin
  return issue_possible(fill) & stall = 0;
end;

-- a stall now still lets every queued hit issue in time at one issue every two cycles
function stall_fits(): boolean;
begin
  return forall s: Slot do
    queue[s].kind = NOBODY | queue[s].wait + 1 + 2 * s <= MAX_WAIT
  end;
end;

function legal(pick: PickChoice; fill: FillChoice; back: BackChoice; other_outcome: OtherOutcome; stall: StallChoice): boolean;
var e: Entry;
var issuing: boolean;
begin
  if other_outcome != 0 then
    if stage_c.kind != OTHER then return false; endif;
    if other_outcome = 2 & !free_entry_exists() then return false; endif;
  endif;

  if back != 0 then
    if ray[(back - 1) / LINES].where != BUSY then return false; endif;
  endif;

  if pick != 0 & pick <= RAYS then
    if ray[pick - 1].where != READY then return false; endif;
  endif;

  if stall = 1 then
    if !issue_possible(fill) then return false; endif;
    if !stall_fits() then return false; endif;
  endif;

  issuing := issue_now(fill, stall);

  if fill != 0 then
    e := (fill - 1) / 2;
    if entry[e].kind = NOBODY then return false; endif;
    if entry[e].age != FILL_LATENCY - 1 then return false; endif;
    if entry[e].kind = OTHER & (fill - 1) % 2 = 1 then return false; endif;
    if !FILL_FIRST & issuing then return false; endif;
  endif;

  if pick != 0 then
    if credits = 0 & !issuing then return false; endif;
    if allocates(other_outcome) then return false; endif;
  endif;

  return true;
end;

startstate
begin
  for r: Ray do
    ray[r].where := BUSY;
    undefine ray[r].line;
    undefine ray[r].entry;
    ray[r].replay := false;
    undefine ray[r].way;
  end;

  credits := CREDITS;
  stage_r.kind := NOBODY;
  undefine stage_r.ray;
  stage_t.kind := NOBODY;
  undefine stage_t.ray;
  clear_compare_stage();

  for s: Slot do clear_queue_slot(s); end;
  queue_count := 0;
  issued_last := false;

  -- reset flops; the SRAMs hold no known value
  for w: Way do
    valid[w] := false;
    pending[w] := false;
    undefine data[w];
  end;
  lru := 0;
  undefine tag_array;
  if WHOLE_WORD then
    -- the whole-word design must clear the SRAM word at reset, so give it that for free
    for w: Way do
      tag_array.valid[w] := false;
      tag_array.pending[w] := false;
    end;
    tag_array.lru := 0;
  endif;
  tag_write.kind := NOBODY;
  undefine tag_write.word;

  for e: Entry do clear_entry(e); end;
end;

ruleset pick: PickChoice; fill: FillChoice; back: BackChoice; other_outcome: OtherOutcome; stall: StallChoice do
rule "cycle"
  legal(pick, fill, back, other_outcome, stall)
==>
var issuing: boolean;
var outcome: Outcome;
var line: Line;
var hit_way: Way;
var victim: Way;
var new_entry: Entry;
var join: Entry;
var fill_entry: Entry;
var fill_error: boolean;
var fill_way: Way;
var fill_line: Line;
var fill_kind: Kind;
var credit_back: 0..2;
var next_c: CompareStage;
var word: TagWord;
var allocated: boolean;
var head: Ray;
begin
  -- decisions on the state at the start of the cycle
  issuing := issue_now(fill, stall);
  outcome := real_outcome();
  credit_back := 0;
  allocated := false;
  undefine join;

  if fill != 0 then
    fill_entry := (fill - 1) / 2;
    fill_error := (fill - 1) % 2 = 1;
    fill_kind := entry[fill_entry].kind;
    if fill_kind = MODELLED then
      fill_way := entry[fill_entry].way;
      fill_line := entry[fill_entry].line;
    endif;
  endif;

  -- T: the tag read sees the array before this cycle's write
  next_c.kind := stage_t.kind;
  undefine next_c.ray;
  undefine next_c.word;
  if stage_t.kind = MODELLED then
    next_c.ray := stage_t.ray;
    copy_word(next_c.word, tag_array);
  endif;
  undefine next_c.valid;
  undefine next_c.pending;
  undefine next_c.lru;
  undefine next_c.entry;
  if STALE_COMPARE & stage_t.kind = MODELLED then
    next_c.valid := valid;
    next_c.pending := pending;
    next_c.lru := lru;
    for e: Entry do
      next_c.entry[e].kind := entry[e].kind;
      if entry[e].kind = MODELLED then
        next_c.entry[e].line := entry[e].line;
        next_c.entry[e].way := entry[e].way;
      else
        undefine next_c.entry[e].line;
        undefine next_c.entry[e].way;
      endif;
    end;
  endif;

  -- tag write in the cycle that hold_pick left free
  if tag_write.kind != NOBODY then
    assert stage_r.kind = NOBODY "tag SRAM read and write in one cycle";
    if tag_write.kind = MODELLED then
      copy_word(tag_array, tag_write.word);
    endif;
    tag_write.kind := NOBODY;
    undefine tag_write.word;
  endif;

  -- X: issue the head of the hit queue
  if issuing then
    if queue[0].kind = MODELLED then
      head := queue[0].ray;
      assert !isundefined(data[queue[0].way]) "hit reads a way with no data";
      assert data[queue[0].way] = ray[head].line "hit reads another line's data";
      ray[head].where := BUSY;
    endif;
    for s: Slot do
      if s < CREDITS - 1 then
        queue[s] := queue[s + 1];
      endif;
    end;
    clear_queue_slot(CREDITS - 1);
    queue_count := queue_count - 1;
    credit_back := credit_back + 1;
  endif;

  -- waits of hits left in the queue
  for s: Slot do
    if queue[s].kind != NOBODY then
      queue[s].wait := queue[s].wait + 1;
      assert queue[s].wait <= MAX_WAIT "hit waited too long in the hit queue";
    endif;
  end;

  -- C: compare
  if stage_c.kind = MODELLED then
    line := ray[stage_c.ray].line;
    if ray[stage_c.ray].replay then
      assert outcome = HIT "replay after a fill missed";
    endif;
    switch outcome
      case HIT:
        if way_hit(0, line) then hit_way := 0; else hit_way := 1; endif;
        assert queue_count < CREDITS "hit queue overflow";
        queue[queue_count].kind := MODELLED;
        queue[queue_count].ray := stage_c.ray;
        queue[queue_count].way := hit_way;
        queue[queue_count].wait := 0;
        queue_count := queue_count + 1;
        ray[stage_c.ray].replay := false;
        undefine ray[stage_c.ray].way;
        if !WHOLE_WORD then lru := other(hit_way); endif;

      case JOIN:
        join := joined_entry(line);
        ray[stage_c.ray].where := PARKED;
        ray[stage_c.ray].entry := join;
        credit_back := credit_back + 1;

      case ALLOCATE:
        victim := choose_victim();
        new_entry := first_free_entry();
        entry[new_entry].kind := MODELLED;
        entry[new_entry].line := line;
        entry[new_entry].way := victim;
        entry[new_entry].age := 0;

        -- the word carries both tags, so the other way's tag must be current
        if WHOLE_WORD then
          copy_word(word, stage_c.word);
          word.valid[victim] := false;
          word.pending[victim] := true;
          word.lru := other(victim);
        else
          undefine word;
          if !STALE_OTHER_TAG & pending[other(victim)] then
            for e: Entry do
              if entry[e].kind = MODELLED & entry[e].way = other(victim) & e != new_entry then
                word.tag[other(victim)] := entry[e].line;
              endif;
            end;
          elsif !isundefined(stage_c.word.tag[other(victim)]) then
            word.tag[other(victim)] := stage_c.word.tag[other(victim)];
          endif;
          valid[victim] := false;
          pending[victim] := true;
          lru := other(victim);
        endif;
        word.tag[victim] := line;
        assert tag_write.kind = NOBODY "tag write waiting when another arrives";
        tag_write.kind := MODELLED;
        copy_word(tag_write.word, word);
        allocated := true;

        ray[stage_c.ray].where := PARKED;
        ray[stage_c.ray].entry := new_entry;
        credit_back := credit_back + 1;

      case RETRY:
        ray[stage_c.ray].where := READY;
        credit_back := credit_back + 1;
    endswitch;

  elsif stage_c.kind = OTHER then
    switch other_outcome
      case 0:
        assert queue_count < CREDITS "hit queue overflow";
        queue[queue_count].kind := OTHER;
        undefine queue[queue_count].ray;
        undefine queue[queue_count].way;
        queue[queue_count].wait := 0;
        queue_count := queue_count + 1;
      case 1:
        credit_back := credit_back + 1;
      case 2:
        new_entry := first_free_entry();
        entry[new_entry].kind := OTHER;
        undefine entry[new_entry].line;
        undefine entry[new_entry].way;
        entry[new_entry].age := 0;
        assert tag_write.kind = NOBODY "tag write waiting when another arrives";
        tag_write.kind := OTHER;
        undefine tag_write.word;
        allocated := true;
        credit_back := credit_back + 1;
    endswitch;
  endif;

  -- fill: data write, state flops, wake-up of the parked rays and of a ray that joined this cycle
  if fill != 0 then
    if fill_kind = MODELLED then
      if fill_error then
        undefine data[fill_way];
        valid[fill_way] := false;
      else
        data[fill_way] := fill_line;
        valid[fill_way] := true;
      endif;
      pending[fill_way] := false;
      if WHOLE_WORD then
        tag_array.valid[fill_way] := !fill_error;
        tag_array.pending[fill_way] := false;
      endif;
      for r: Ray do
        if ray[r].where = PARKED & ray[r].entry = fill_entry then
          undefine ray[r].entry;
          if fill_error then
            ray[r].where := BUSY;
          else
            ray[r].where := READY;
            ray[r].replay := true;
            ray[r].way := fill_way;
          endif;
        endif;
      end;
    endif;
    clear_entry(fill_entry);
  endif;

  -- W: one step written back a cycle; a new ray may take the slot
  if back != 0 then
    ray[(back - 1) / LINES].where := READY;
    ray[(back - 1) / LINES].line := (back - 1) % LINES;
  endif;

  -- miss entry ages, new entries start at 0 next cycle
  for e: Entry do
    if entry[e].kind != NOBODY & !(allocated & e = new_entry) & entry[e].age < FILL_LATENCY - 1 then
      entry[e].age := entry[e].age + 1;
    endif;
  end;

  -- P: pick, unless hold_pick
  stage_c := next_c;
  stage_t := stage_r;
  if pick = 0 then
    stage_r.kind := NOBODY;
    undefine stage_r.ray;
  elsif pick <= RAYS then
    stage_r.kind := MODELLED;
    stage_r.ray := pick - 1;
    ray[pick - 1].where := PIPE;
  else
    stage_r.kind := OTHER;
    undefine stage_r.ray;
  endif;

  credits := credits + credit_back - (pick != 0 ? 1 : 0);
  issued_last := issuing;
end;
end;

-- ownership

invariant "no two live entries hold one way"
  forall e: Entry do forall f: Entry do
    (e != f & entry[e].kind = MODELLED & entry[f].kind = MODELLED) -> entry[e].way != entry[f].way
  end end;

invariant "no two live entries for one line"
  forall e: Entry do forall f: Entry do
    (e != f & entry[e].kind = MODELLED & entry[f].kind = MODELLED) -> entry[e].line != entry[f].line
  end end;

invariant "every pending way has exactly one live entry"
  forall w: Way do
    (WHOLE_WORD ? (!isundefined(tag_array.pending[w]) & tag_array.pending[w]) : pending[w]) ->
      exists e: Entry do
        entry[e].kind = MODELLED & entry[e].way = w
        & forall f: Entry do (f != e & entry[f].kind = MODELLED) -> entry[f].way != w end
      end
  end;

invariant "every live entry's way is pending"
  WHOLE_WORD | forall e: Entry do entry[e].kind = MODELLED -> pending[entry[e].way] end;

invariant "every parked ray is in exactly one live entry"
  forall r: Ray do
    ray[r].where = PARKED -> (entry[ray[r].entry].kind = MODELLED & entry[ray[r].entry].line = ray[r].line)
  end;

-- data

invariant "a valid way's tag names the line in its data"
  WHOLE_WORD | forall w: Way do
    valid[w] -> (!isundefined(tag_array.tag[w]) & !isundefined(data[w]) & tag_array.tag[w] = data[w])
  end;

invariant "a valid way is not pending"
  WHOLE_WORD | forall w: Way do !(valid[w] & pending[w]) end;

-- hit queue credits

invariant "credits cover every ray from pick to issue"
  credits
  + (stage_r.kind != NOBODY ? 1 : 0)
  + (stage_t.kind != NOBODY ? 1 : 0)
  + (stage_c.kind != NOBODY ? 1 : 0)
  + queue_count
  = CREDITS;

-- deadlock

-- All rays done at once implies that each one can finish, and it costs one liveness check a state instead of one a ray.
liveness "every ray completes its lookup"
  !CHECK_DEADLOCK | forall r: Ray do ray[r].where = BUSY end;

-- the model reaches the collisions it is meant to check
cover "hit queue holds two" !OTHER_RAYS | queue_count >= 2;
cover "hit waits the longest" !OTHER_RAYS | exists s: Slot do queue[s].kind != NOBODY & queue[s].wait = MAX_WAIT end;
cover "both ways pending" RAYS < 2 | (pending[0] & pending[1]);
cover "two rays on one entry" RAYS < 2 | (ray[0].where = PARKED & ray[1].where = PARKED & ray[0].entry = ray[1].entry);
cover "woken ray on its way back" exists r: Ray do ray[r].replay end;
cover "miss queue full" forall e: Entry do entry[e].kind != NOBODY end;
