-- ============================================================================
-- pipeline.m  --  lookup, decision and one unit's pipe, cycle by cycle
-- ============================================================================

const
  -- sizes
  PACKETS      : 3;
  KEYS         : 2;
  ENTRIES      : 3;
  STAMPS       : 8;
  VALUES       : 4;
  RETURN_MIN   : 1;
  RETURN_MAX   : 3;
  STALL_LIMIT  : 8;

  -- 1 sends filler headers, for the margin run
  FILLERS      : 0;

  -- Stall while any entry is in use. MARGIN is the specification's count of
  -- new headers that may still reach a decision after the one raising it.
  STALL_FREE   : ENTRIES;
  MARGIN       : 9;

  -- rules of the plan, 1 as specified, 0 removed
  OLDER_FILTER : 1;
  DEFER_FILTER : 1;
  MATCH_BITS   : 4;
  LIVE_ALLOC   : 1;
  STALL_DELAY  : 1;
  REACTION     : 3;

  FILLER       : PACKETS;
  NO_PACKET    : PACKETS + 1;
  NO_ENTRY     : ENTRIES;

type
  packet_id    : 0..PACKETS - 1;
  header_id    : 0..PACKETS + 1;
  key_id       : 0..KEYS - 1;
  entry_id     : 0..ENTRIES - 1;
  entry_opt    : 0..ENTRIES;
  stamp        : 0..STAMPS - 1;
  value        : 0..VALUES - 1;
  stage        : 0..7;
  slot         : 0..3;
  phase_kind   : enum { UNSENT, IN_PIPE, RECIRCULATING, FINISHED };

  packet_state : record
    phase     : phase_kind;
    replay    : boolean;
    timestamp : stamp;
    key       : key_id;
    wait      : 0..RETURN_MAX;
    -- unit side
    read      : value;
    write     : value;
    commit    : boolean;
    hz_match  : array [slot] of boolean;
    -- top side, registered at the lookup
    own       : entry_opt;
    hit       : array [entry_id] of boolean;
    free      : array [entry_id] of boolean;
    -- reference order
    waiting   : boolean;
    ranked    : boolean;
    rank      : 0..PACKETS - 1;
  end;

  entry_state : record
    valid     : boolean;
    tag       : packet_id;
    timestamp : stamp;
    rank      : entry_id;
    key       : key_id;
  end;

  decision_record : record
    valid     : boolean;
    committed : boolean;
    timestamp : stamp;
    tag       : packet_id;
    entry     : entry_opt;
  end;

var
  packets      : array [packet_id] of packet_state;
  sent         : 0..PACKETS;
  pipe         : array [stage] of header_id;
  decisions    : array [slot] of decision_record;
  table        : array [entry_id] of entry_state;
  bank         : array [key_id] of value;
  committed    : array [key_id] of value;
  stall_next   : boolean;
  stall_pins   : array [0..REACTION] of boolean;
  counting     : boolean;
  after_stall  : 0..MARGIN;
  no_progress  : 0..STALL_LIMIT;

-- ============================================================================
-- Age order
-- ============================================================================

function before(a : stamp; b : stamp) : boolean;
var
  difference : 0..STAMPS - 1;
begin
  difference := (b + STAMPS - a) % STAMPS;
  return difference >= 1 & difference < STAMPS / 2;
end;

function level(a : stamp; b : stamp) : boolean;
begin
  return !before(a, b) & !before(b, a);
end;

function entry_older(e : entry_id; p : packet_id; own : entry_opt) : boolean;
begin
  if before(table[e].timestamp, packets[p].timestamp) then
    return true;
  end;
  if !level(table[e].timestamp, packets[p].timestamp) then
    return false;
  end;
  if own = NO_ENTRY then
    return true;
  end;
  return table[e].rank < table[own].rank;
end;

function record_older(k : slot; p : packet_id; own : entry_opt) : boolean;
var
  e : entry_opt;
begin
  if before(decisions[k].timestamp, packets[p].timestamp) then
    return true;
  end;
  if !level(decisions[k].timestamp, packets[p].timestamp) then
    return false;
  end;
  if own = NO_ENTRY then
    return true;
  end;
  e := decisions[k].entry;
  if e = NO_ENTRY then
    return false;
  end;
  if !table[e].valid then
    return false;
  end;
  return table[e].tag = decisions[k].tag & table[e].rank < table[own].rank;
end;

function reference_older(q : packet_id; p : packet_id) : boolean;
begin
  if before(packets[q].timestamp, packets[p].timestamp) then
    return true;
  end;
  if !level(packets[q].timestamp, packets[p].timestamp) then
    return false;
  end;
  if !packets[p].ranked then
    return true;
  end;
  return packets[q].rank < packets[p].rank;
end;

function live(q : packet_id) : boolean;
begin
  return packets[q].phase = IN_PIPE | packets[q].phase = RECIRCULATING;
end;

-- ============================================================================
-- Table
-- ============================================================================

function free_entries() : 0..ENTRIES;
var
  count : 0..ENTRIES;
begin
  count := 0;
  for e : entry_id do
    if !table[e].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

procedure release(e : entry_id);
begin
  for f : entry_id do
    if table[f].valid & table[f].rank > table[e].rank then
      table[f].rank := table[f].rank - 1;
    end;
  end;
  undefine table[e];
  table[e].valid := false;
end;

procedure reference_release(p : packet_id);
begin
  for q : packet_id do
    if live(q) then
      if packets[q].ranked & packets[q].rank > packets[p].rank then
        packets[q].rank := packets[q].rank - 1;
      end;
    end;
  end;
  packets[p].ranked := false;
  undefine packets[p].rank;
end;

procedure reference_rank(p : packet_id);
var
  count : 0..PACKETS;
begin
  count := 0;
  for q : packet_id do
    if live(q) then
      if packets[q].ranked then
        count := count + 1;
      end;
    end;
  end;
  packets[p].ranked := true;
  packets[p].rank := count;
end;

-- ============================================================================
-- Cycle 3: bank read, unit match vector, table lookup
-- ============================================================================

procedure lookup(p : packet_id);
var
  q : header_id;
begin
  packets[p].read := bank[packets[p].key];

  -- stage 4 + k holds the packet 1 + k headers ahead
  for k : slot do
    q := pipe[4 + k];
    packets[p].hz_match[k] := false;
    if k < MATCH_BITS & q < FILLER then
      packets[p].hz_match[k] := packets[q].key = packets[p].key;
    end;
  end;

  -- sees the table before this edge's decision
  packets[p].own := NO_ENTRY;
  if packets[p].replay then
    for e : entry_id do
      if table[e].valid then
        if table[e].tag = p & table[e].timestamp = packets[p].timestamp then
          packets[p].own := e;
        end;
      end;
    end;
  end;
  for e : entry_id do
    packets[p].free[e] := !table[e].valid;
    packets[p].hit[e] := false;
    if table[e].valid & e != packets[p].own then
      if table[e].key = packets[p].key then
        packets[p].hit[e] := entry_older(e, p, packets[p].own);
      end;
    end;
  end;
end;

-- ============================================================================
-- Cycle 4: decision and table update
-- ============================================================================

procedure push_record(h : header_id; commit : boolean; e : entry_opt);
begin
  for i := 1 to 3 do
    decisions[4 - i] := decisions[3 - i];
  end;
  undefine decisions[0];
  decisions[0].valid := h < FILLER;
  if h < FILLER then
    decisions[0].committed := commit;
    decisions[0].timestamp := packets[h].timestamp;
    decisions[0].tag := h;
    decisions[0].entry := e;
  end;
end;

procedure decide(p : packet_id);
var
  own     : entry_opt;
  blocked : boolean;
  e       : entry_opt;
  rank    : 0..ENTRIES;
begin
  own := packets[p].own;
  if own != NO_ENTRY then
    assert table[own].valid & table[own].tag = p "own entry lost between lookup and decision";
  end;

  -- hazard, filtered by the top's own decisions
  blocked := false;
  for k : slot do
    if packets[p].hz_match[k] then
      if decisions[k].committed then
        blocked := true;
      elsif DEFER_FILTER = 1 then
        if OLDER_FILTER = 0 | record_older(k, p, own) then
          blocked := true;
        end;
      end;
    end;
  end;

  -- order, from the registered lookup
  for f : entry_id do
    if packets[p].hit[f] then
      blocked := true;
    end;
  end;

  -- commit against the reference
  if !blocked then
    assert packets[p].read = committed[packets[p].key] "read missed the latest committed value";
    for q : packet_id do
      if q != p & live(q) then
        if packets[q].waiting & packets[q].ranked & packets[q].key = packets[p].key then
          assert !reference_older(q, p) "commit overtakes an older update on its key";
        end;
      end;
    end;
    committed[packets[p].key] := (committed[packets[p].key] + 1) % VALUES;
  end;
  packets[p].commit := !blocked;

  -- table update
  e := NO_ENTRY;
  if !blocked then
    if own != NO_ENTRY then
      release(own);
    end;
  elsif own != NO_ENTRY then
    e := own;
  else
    for f : entry_id do
      if e = NO_ENTRY then
        if LIVE_ALLOC = 1 & !table[f].valid then
          e := f;
        elsif LIVE_ALLOC = 0 & packets[p].free[f] then
          e := f;
        end;
      end;
    end;
    assert e != NO_ENTRY "table full";
    assert !table[e].valid "entry allocated twice";
    rank := ENTRIES - free_entries();
    table[e].valid := true;
    table[e].tag := p;
    table[e].timestamp := packets[p].timestamp;
    table[e].rank := rank;
    table[e].key := packets[p].key;
  end;

  -- reference order
  if blocked then
    packets[p].waiting := true;
    if !packets[p].ranked then
      reference_rank(p);
    end;
  else
    packets[p].waiting := false;
    if packets[p].ranked then
      reference_release(p);
    end;
  end;

  push_record(p, !blocked, e);

  -- livelock bound
  if blocked then
    assert no_progress < STALL_LIMIT "STALL_LIMIT decisions in a row committed nothing";
    no_progress := no_progress + 1;
  else
    no_progress := 0;
  end;
end;

-- count new headers decided since the table went below the threshold
procedure margin(h : header_id; free_before : 0..ENTRIES);
begin
  if free_entries() >= STALL_FREE then
    counting := false;
    after_stall := 0;
  elsif free_before >= STALL_FREE then
    counting := true;
    after_stall := 0;
  elsif counting & h != NO_PACKET then
    if h = FILLER | !packets[h].replay then
      assert after_stall < MARGIN "more new headers after the stall than the margin";
      after_stall := after_stall + 1;
    end;
  end;
end;

-- ============================================================================
-- One rising edge of core_clk
-- ============================================================================

procedure edge(h : header_id);
var
  q           : header_id;
  free_before : 0..ENTRIES;
begin
  -- Edge ending cycle 3: bank read and lookup. Both see the state before
  -- this edge, so the write-back and the decision below are missed.
  q := pipe[3];
  if q < FILLER then
    lookup(q);
  end;

  -- edge ending cycle 7: write-back, result leaves the unit
  q := pipe[7];
  if q < FILLER then
    if packets[q].commit then
      bank[packets[q].key] := packets[q].write;
    end;
    if packets[q].commit then
      undefine packets[q];
      packets[q].phase := FINISHED;
    else
      undefine packets[q].read;
      undefine packets[q].write;
      undefine packets[q].commit;
    end;
  end;

  -- edge ending cycle 6: ALU result into the write registers
  q := pipe[6];
  if q < FILLER then
    if packets[q].commit then
      packets[q].write := (packets[q].read + 1) % VALUES;
    end;
  end;

  -- edge ending cycle 4: decision, dec_* and table loaded
  q := pipe[4];
  free_before := free_entries();
  if q < FILLER then
    decide(q);
  else
    push_record(q, false, NO_ENTRY);
  end;
  margin(q, free_before);

  -- waits in the recirculation loop
  for r : packet_id do
    if packets[r].phase = RECIRCULATING & r != h then
      if packets[r].wait < RETURN_MAX then
        packets[r].wait := packets[r].wait + 1;
      end;
    end;
  end;

  -- pipe advances
  for i := 1 to 7 do
    pipe[8 - i] := pipe[7 - i];
  end;
  pipe[0] := h;

  -- deferred packets leave for the loop after their decision
  q := pipe[5];
  if q < FILLER then
    if !packets[q].commit then
      packets[q].phase := RECIRCULATING;
      packets[q].wait := 0;
      packets[q].replay := true;
    end;
  end;

  -- dec_stall on the pins, history for the match stage
  for i := 1 to REACTION do
    stall_pins[REACTION + 1 - i] := stall_pins[REACTION - i];
  end;
  if STALL_DELAY = 1 then
    stall_pins[0] := stall_next;
  else
    stall_pins[0] := free_entries() < STALL_FREE;
  end;
  stall_next := free_entries() < STALL_FREE;
end;

-- ============================================================================
-- Match stage
-- ============================================================================

-- A new header may be on the pins unless dec_stall was high REACTION cycles
-- ago and has not been seen low since.
function new_allowed() : boolean;
begin
  for i := 0 to REACTION do
    if !stall_pins[i] then
      return true;
    end;
  end;
  return false;
end;

function replay_due() : boolean;
begin
  for r : packet_id do
    if packets[r].phase = RECIRCULATING then
      if packets[r].wait = RETURN_MAX then
        return true;
      end;
    end;
  end;
  return false;
end;

function in_span(t : stamp) : boolean;
var
  inside : boolean;
begin
  for start : stamp do
    inside := (t + STAMPS - start) % STAMPS < STAMPS / 2;
    for q : packet_id do
      if live(q) then
        if (packets[q].timestamp + STAMPS - start) % STAMPS >= STAMPS / 2 then
          inside := false;
        end;
      end;
    end;
    if inside then
      return true;
    end;
  end;
  return false;
end;

function all_finished() : boolean;
begin
  for q : packet_id do
    if packets[q].phase != FINISHED then
      return false;
    end;
  end;
  return true;
end;

function all_done() : boolean;
begin
  if sent < PACKETS then
    return false;
  end;
  for q : packet_id do
    if packets[q].phase != FINISHED then
      return false;
    end;
  end;
  for i : stage do
    if pipe[i] != NO_PACKET then
      return false;
    end;
  end;
  return true;
end;

startstate
begin
  for q : packet_id do
    undefine packets[q];
    packets[q].phase := UNSENT;
  end;
  sent := 0;
  for i : stage do
    pipe[i] := NO_PACKET;
  end;
  for k : slot do
    undefine decisions[k];
    decisions[k].valid := false;
    decisions[k].committed := false;
  end;
  for e : entry_id do
    undefine table[e];
    table[e].valid := false;
  end;
  for k : key_id do
    bank[k] := 0;
    committed[k] := 0;
  end;
  stall_next := false;
  for i := 0 to REACTION do
    stall_pins[i] := false;
  end;
  counting := false;
  after_stall := 0;
  no_progress := 0;
end;

ruleset t : stamp; k : key_id do
  rule "new packet"
    sent < PACKETS & (sent > 0 | t = 0) & in_span(t) & new_allowed() & !replay_due()
  ==>
  var
    p : packet_id;
  begin
    p := sent;
    packets[p].phase := IN_PIPE;
    packets[p].replay := false;
    packets[p].timestamp := t;
    packets[p].key := k;
    packets[p].waiting := false;
    packets[p].ranked := false;
    sent := sent + 1;
    edge(p);
  end;
end;

-- A new header enabled on no unit, sent only while a packet is live.
rule "filler header"
  FILLERS = 1 & sent > 0 & !all_finished() & new_allowed() & !replay_due()
==>
begin
  edge(FILLER);
end;

ruleset r : packet_id do
  rule "replay returns"
    packets[r].phase = RECIRCULATING & packets[r].wait >= RETURN_MIN
    & (!replay_due() | packets[r].wait = RETURN_MAX)
  ==>
  begin
    packets[r].phase := IN_PIPE;
    undefine packets[r].wait;
    edge(r);
  end;
end;

rule "idle cycle"
  !replay_due() & !all_done()
==>
begin
  edge(NO_PACKET);
end;

rule "all packets finished"
  all_done()
==>
begin
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "bank holds every committed update"
  all_done() -> forall k : key_id do bank[k] = committed[k] end;

invariant "table empty at the end"
  all_done() -> forall e : entry_id do !table[e].valid end;

liveness "every packet finishes"
  all_done();

cover "replay one header behind a younger new packet on its key"
  FILLERS = 1 | exists q : packet_id do exists r : packet_id do
    pipe[3] = q & pipe[4] = r & packets[q].replay & !packets[r].replay
    & packets[q].key = packets[r].key & before(packets[q].timestamp, packets[r].timestamp)
  end end;

cover "write-back and read of one key at one edge"
  exists q : packet_id do exists r : packet_id do
    pipe[3] = q & pipe[7] = r & packets[r].commit & packets[q].key = packets[r].key
  end end;

cover "new header after the stall"
  after_stall >= 1;

cover "margin reached"
  FILLERS = 0 | after_stall = MARGIN;
