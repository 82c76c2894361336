-- ============================================================================
-- table_protocol.m  --  deferred-key table and replay loop model
-- ============================================================================

const
  -- sizes
  PACKETS      : 5;
  UNITS        : 1;
  KEYS         : 2;
  ENTRIES      : 3;
  STAMPS       : 8;
  WINDOW       : 2;
  PIPE         : 2;
  LAG          : 1;
  RETURN_MAX   : 1;
  AGE_LIMIT    : 9;
  STALL_LIMIT  : 16;

  -- Stall while fewer than PIPE + LAG entries are free: that many new
  -- headers can still reach a decision after the one that lowered the count.
  STALL_FREE   : PIPE + LAG;

  -- environment switches
  IGNORE_STALL : 0;
  LATE_REPLAY  : 0;
  STAMP_SPAN   : 1;

  -- an entry-less replay may find the table full after an age-out
  LATE_FULL_ALLOWED : 1;

  -- rules of the plan, 1 as specified, 0 removed
  OLDER_FILTER  : 1;
  TAG_MATCH     : 1;
  REPLAY_BYPASS : 1;
  AGE_RESTART   : 1;
  ENTRYLESS_NEW : 1;

  NO_PACKET    : PACKETS;
  NO_ENTRY     : ENTRIES;
  -- KEYS ** UNITS and 2 ** UNITS, keys decoded one bit a unit
  KEY_CODES    : 2;
  UNIT_MASKS   : 2;

type
  packet_id    : 0..PACKETS - 1;
  packet_opt   : 0..PACKETS;
  unit_id      : 0..UNITS - 1;
  key_id       : 0..KEYS - 1;
  entry_id     : 0..ENTRIES - 1;
  entry_opt    : 0..ENTRIES;
  stamp        : 0..STAMPS - 1;
  unit_set     : array [unit_id] of boolean;
  key_set      : array [unit_id] of key_id;
  phase_kind   : enum { UNSENT, IN_BLOCK, RECIRCULATING, FINISHED };

  packet_state : record
    phase       : phase_kind;
    replay      : boolean;
    timestamp   : stamp;
    key         : key_set;
    enabled     : unit_set;
    uncommitted : unit_set;
    wait        : 0..RETURN_MAX;
    late        : boolean;
    -- reference order, kept apart from the table
    waiting     : unit_set;
    ranked      : boolean;
    rank        : 0..PACKETS - 1;
  end;

  entry_state : record
    valid     : boolean;
    tag       : packet_id;
    timestamp : stamp;
    rank      : entry_id;
    age       : 0..AGE_LIMIT;
    mask      : unit_set;
    key       : key_set;
  end;

  decision_record : record
    packet    : packet_opt;
    timestamp : stamp;
    key       : key_set;
    committed : unit_set;
    deferred  : unit_set;
    entry     : entry_opt;
  end;

var
  packets      : array [packet_id] of packet_state;
  sent         : 0..PACKETS;
  pipe         : array [0..PIPE - 1] of packet_opt;
  window       : array [0..WINDOW - 1] of decision_record;
  table        : array [entry_id] of entry_state;
  stall        : array [0..LAG - 1] of boolean;
  port_held    : boolean;
  order_errors : boolean;
  age_errors   : boolean;
  no_progress  : 0..STALL_LIMIT;
  late_left    : 0..LATE_REPLAY;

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

-- entry e older than packet p, whose own entry is own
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

-- the packet decided in window slot s older than packet p
function ahead_older(s : 0..WINDOW - 1; p : packet_id; own : entry_opt) : boolean;
var
  q : packet_id;
  e : entry_opt;
begin
  q := window[s].packet;
  if before(window[s].timestamp, packets[p].timestamp) then
    return true;
  end;
  if !level(window[s].timestamp, packets[p].timestamp) then
    return false;
  end;
  if own = NO_ENTRY then
    return true;
  end;
  e := window[s].entry;
  if e = NO_ENTRY then
    return false;
  end;
  if !table[e].valid then
    return false;
  end;
  return table[e].tag = q & table[e].rank < table[own].rank;
end;

-- reference: q must commit before p on a shared key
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

function free_entry() : entry_opt;
begin
  for e : entry_id do
    if !table[e].valid then
      return e;
    end;
  end;
  return NO_ENTRY;
end;

function own_entry(p : packet_id) : entry_opt;
begin
  for e : entry_id do
    if table[e].valid & table[e].timestamp = packets[p].timestamp then
      if TAG_MATCH = 0 then
        return e;
      end;
      if packets[p].replay & table[e].tag = p then
        return e;
      end;
    end;
  end;
  return NO_ENTRY;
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
    if packets[q].phase != UNSENT & packets[q].phase != FINISHED then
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
    if packets[q].phase != UNSENT & packets[q].phase != FINISHED then
      if packets[q].ranked then
        count := count + 1;
      end;
    end;
  end;
  packets[p].ranked := true;
  packets[p].rank := count;
end;

-- ============================================================================
-- Decision
-- ============================================================================

function hazard(p : packet_id; u : unit_id; own : entry_opt) : boolean;
begin
  for s : 0..WINDOW - 1 do
    if window[s].packet != NO_PACKET then
      if window[s].key[u] = packets[p].key[u] then
        if window[s].committed[u] then
          return true;
        end;
        if window[s].deferred[u] then
          if OLDER_FILTER = 0 then
            return true;
          end;
          if ahead_older(s, p, own) then
            return true;
          end;
        end;
      end;
    end;
  end;
  return false;
end;

function order(p : packet_id; u : unit_id; own : entry_opt) : boolean;
begin
  for e : entry_id do
    if table[e].valid & e != own then
      if table[e].mask[u] & table[e].key[u] = packets[p].key[u] then
        if entry_older(e, p, own) then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

procedure push_decision(p : packet_opt; committed : unit_set; deferred : unit_set; e : entry_opt);
begin
  for i := 1 to WINDOW - 1 do
    window[WINDOW - i] := window[WINDOW - i - 1];
  end;
  undefine window[0];
  window[0].packet := p;
  if p != NO_PACKET then
    window[0].timestamp := packets[p].timestamp;
    window[0].key := packets[p].key;
    window[0].committed := committed;
    window[0].deferred := deferred;
    window[0].entry := e;
  end;
end;

procedure decide(p : packet_id);
var
  own       : entry_opt;
  blocked   : unit_set;
  committed : unit_set;
  any       : boolean;
  e         : entry_opt;
  rank      : 0..ENTRIES;
begin
  own := own_entry(p);
  if packets[p].replay & own = NO_ENTRY then
    assert ENTRYLESS_NEW = 1 "replay without an entry reached the decision";
  end;

  -- blocked units
  any := false;
  for u : unit_id do
    blocked[u] := false;
    if packets[p].enabled[u] then
      blocked[u] := hazard(p, u, own) | order(p, u, own);
    end;
    committed[u] := packets[p].enabled[u] & !blocked[u];
    if blocked[u] then
      any := true;
    end;
  end;

  -- commits against the reference order
  for u : unit_id do
    if committed[u] then
      assert packets[p].uncommitted[u] "update committed twice";
      for q : packet_id do
        if q != p & packets[q].phase != UNSENT & packets[q].phase != FINISHED then
          if packets[q].waiting[u] & packets[q].ranked & packets[q].key[u] = packets[p].key[u] then
            assert !reference_older(q, p) "commit overtakes an older update on its key";
          end;
        end;
      end;
      packets[p].uncommitted[u] := false;
      packets[p].waiting[u] := false;
    end;
  end;

  -- table update
  e := NO_ENTRY;
  if !any then
    if own != NO_ENTRY then
      release(own);
    end;
  elsif own != NO_ENTRY then
    table[own].mask := blocked;
    e := own;
  else
    e := free_entry();
    if e = NO_ENTRY then
      assert IGNORE_STALL = 1 | (LATE_FULL_ALLOWED = 1 & age_errors) "table full for an obedient sender";
      order_errors := true;
    else
      rank := ENTRIES - free_entries();
      table[e].valid := true;
      table[e].tag := p;
      table[e].timestamp := packets[p].timestamp;
      table[e].rank := rank;
      table[e].age := 0;
      table[e].mask := blocked;
      table[e].key := packets[p].key;
    end;
  end;

  -- reference order
  if any then
    for u : unit_id do
      if blocked[u] then
        packets[p].waiting[u] := true;
      end;
    end;
    if !packets[p].ranked & e != NO_ENTRY then
      reference_rank(p);
    end;
  elsif packets[p].ranked then
    reference_release(p);
  end;

  push_decision(p, committed, blocked, e);

  -- livelock bound: decisions in a row that commit nothing
  if any & !exists u : unit_id do committed[u] end then
    assert no_progress < STALL_LIMIT "STALL_LIMIT decisions in a row committed nothing";
    no_progress := no_progress + 1;
  else
    no_progress := 0;
  end;

  -- next lap or done
  if any then
    packets[p].phase := RECIRCULATING;
    packets[p].replay := true;
    packets[p].enabled := blocked;
    packets[p].wait := 0;
    packets[p].late := false;
  else
    for u : unit_id do
      assert !packets[p].uncommitted[u] "packet left with an uncommitted update";
    end;
    undefine packets[p];
    packets[p].phase := FINISHED;
  end;
end;

-- ============================================================================
-- One core cycle
-- ============================================================================

function stall_seen() : boolean;
begin
  return stall[LAG - 1];
end;

function replay_due() : boolean;
begin
  for q : packet_id do
    if packets[q].phase = RECIRCULATING then
      if packets[q].wait = RETURN_MAX & !packets[q].late then
        return true;
      end;
    end;
  end;
  return false;
end;

function forced() : boolean;
begin
  return !port_held & replay_due();
end;

-- Stamps of packets in flight must lie within half the stamp range, or the
-- age order is not transitive.
function in_span(t : stamp) : boolean;
var
  inside : boolean;
begin
  for start : stamp do
    inside := (t + STAMPS - start) % STAMPS < STAMPS / 2;
    for q : packet_id do
      if packets[q].phase = IN_BLOCK | packets[q].phase = RECIRCULATING then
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
  return true;
end;

procedure age_out(e : entry_id);
var
  q : packet_id;
begin
  assert late_left < LATE_REPLAY "entry aged out although every replay was on time";
  q := table[e].tag;
  if packets[q].phase != UNSENT & packets[q].phase != FINISHED then
    if packets[q].ranked then
      reference_release(q);
    end;
  end;
  age_errors := true;
  release(e);
end;

procedure cycle(h : packet_opt);
var
  i    : 0..LAG;
  own  : entry_opt;
  none : unit_set;
begin
  -- ages and waits
  for e : entry_id do
    if table[e].valid then
      table[e].age := table[e].age + 1;
      if table[e].age = AGE_LIMIT then
        age_out(e);
      end;
    end;
  end;
  for q : packet_id do
    if packets[q].phase = RECIRCULATING & q != h then
      if packets[q].wait < RETURN_MAX then
        packets[q].wait := packets[q].wait + 1;
      end;
    end;
  end;

  -- decision at the end of the pipe
  if pipe[PIPE - 1] != NO_PACKET then
    decide(pipe[PIPE - 1]);
  else
    for u : unit_id do
      none[u] := false;
    end;
    push_decision(NO_PACKET, none, none, NO_ENTRY);
  end;

  -- header enters, its lookup restarts its entry's age
  for i := 1 to PIPE - 1 do
    pipe[PIPE - i] := pipe[PIPE - i - 1];
  end;
  pipe[0] := h;
  if h != NO_PACKET then
    if packets[h].phase = RECIRCULATING then
      packets[h].phase := IN_BLOCK;
      undefine packets[h].wait;
      undefine packets[h].late;
      own := own_entry(h);
      if AGE_RESTART = 1 & own != NO_ENTRY then
        table[own].age := 0;
      end;
    end;
  end;

  -- stall from the free count
  i := LAG - 1;
  while i > 0 do
    stall[i] := stall[i - 1];
    i := i - 1;
  end;
  stall[0] := free_entries() < STALL_FREE;
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate
begin
  for q : packet_id do
    undefine packets[q];
    packets[q].phase := UNSENT;
  end;
  sent := 0;
  for i : 0..PIPE - 1 do
    pipe[i] := NO_PACKET;
  end;
  for s : 0..WINDOW - 1 do
    undefine window[s];
    window[s].packet := NO_PACKET;
  end;
  for e : entry_id do
    undefine table[e];
    table[e].valid := false;
  end;
  for i : 0..LAG - 1 do
    stall[i] := false;
  end;
  port_held := false;
  order_errors := false;
  age_errors := false;
  no_progress := 0;
  late_left := LATE_REPLAY;
end;

-- ============================================================================
-- Match stage and recirculation
-- ============================================================================

-- A new packet. The first one is stamped 0, since only stamp differences count.
ruleset t : stamp; k : 0..KEY_CODES - 1; m : 1..UNIT_MASKS - 1 do
  rule "new packet"
    sent < PACKETS & (sent > 0 | t = 0) & (STAMP_SPAN = 0 | in_span(t))
    & (IGNORE_STALL = 1 | !stall_seen()) & !forced()
  ==>
  var
    p : packet_id;
  begin
    p := sent;
    packets[p].phase := IN_BLOCK;
    packets[p].replay := false;
    packets[p].timestamp := t;
    for u : unit_id do
      packets[p].key[u] := (k >> u) & 1;
      packets[p].enabled[u] := ((m >> u) & 1) = 1;
      packets[p].waiting[u] := false;
    end;
    packets[p].uncommitted := packets[p].enabled;
    packets[p].ranked := false;
    sent := sent + 1;
    port_held := false;
    cycle(p);
  end;
end;

ruleset r : packet_id do
  rule "replay returns"
    packets[r].phase = RECIRCULATING & !port_held
    & (!forced() | (packets[r].wait = RETURN_MAX & !packets[r].late))
  ==>
  begin
    cycle(r);
  end;
end;

-- A replay lost for a while downstream, returning after its entry aged out.
ruleset r : packet_id do
  rule "replay delayed past the age limit"
    late_left > 0 & packets[r].phase = RECIRCULATING & !packets[r].late
  ==>
  begin
    packets[r].late := true;
    late_left := late_left - 1;
  end;
end;

rule "idle cycle"
  !forced() & !all_done()
==>
begin
  cycle(NO_PACKET);
end;

-- Without the side buffer a stopped new packet holds the shared header port.
rule "new packet stopped at the port"
  REPLAY_BYPASS = 0 & !port_held & sent < PACKETS & stall_seen() & IGNORE_STALL = 0
==>
begin
  port_held := true;
end;

rule "all packets finished"
  all_done()
==>
begin
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "no lost update"
  all_done() -> forall e : entry_id do !table[e].valid end;

liveness "every packet finishes"
  all_done();

cover "table full"
  free_entries() = 0;

cover "three decisions in a row without a commit"
  no_progress >= 3;

cover "two replays in recirculation"
  exists q : packet_id do exists r : packet_id do
    q < r & packets[q].phase = RECIRCULATING & packets[r].phase = RECIRCULATING
  end end;

cover "stall seen by the match stage"
  stall_seen() & sent < PACKETS;
