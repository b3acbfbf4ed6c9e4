-- CONSTANTS
const
  SEQ: 16;                  -- 4-bit sequence space, so numbers wrap
  HALF: 8;
  W: 4;                     -- a quarter of the space, as 2^30 is of 2^32
  WINDOW: 3;                -- sender's data in flight, below W
  SEGMAX: 2;                -- units per segment
  DMAX: 3;                  -- D range, 19 bits in the design
  LIFE: 6;                  -- oldest held segment behind snd_nxt
  ACKS: 2;                  -- acknowledgments in flight

-- TYPES
type
  seq_t: 0..SEQ-1;
  diff_t: -HALF..HALF-1;
  span_t: -32..32;
  site_t: -1..1;            -- one unit replaced by 0 or 2 units
  step_t: -SEGMAX..SEGMAX;
  delta_t: -DMAX..DMAX;
  count_t: 0..WINDOW;
  state_t: enum { EMPTY, TRACKING, LOST, STEPPED };

  -- DROPPED is lost behind the tracker, MISSING ahead of it, HELD arrives later
  route_t: enum { DIRECT, DROPPED, MISSING, DUPLICATE, HELD, REJECTED };

  record_t: record
    state: state_t;
    S: step_t;
    D: delta_t;
    P: seq_t;
  end;

  segment_t: record
    syn: boolean;
    s: seq_t;
    len: 0..SEGMAX;
    site: array [0..SEGMAX-1] of site_t;
    expect: seq_t;          -- rewritten number of s
  end;

-- STATE
var
  -- sender, original numbering
  phase: enum { SYN_SENT, OPEN };
  una: seq_t;
  count: count_t;           -- snd_nxt = una + count
  ledger: array [0..WINDOW-1] of site_t;
  base: seq_t;              -- rewritten number of una

  -- tracker
  flow: record_t;

  -- one segment held in the network ahead of the tracker
  held: boolean;
  late: segment_t;

  -- receiver, rewritten numbering
  synced: boolean;
  rcv: seq_t;

  -- acknowledgments on their way to the reverse path
  acks: array [0..ACKS-1] of seq_t;
  pending: 0..ACKS;

  -- no more loss, duplicates, new sites or resets from here on
  calm: boolean;

-- ARITHMETIC
function wrap(x: span_t): seq_t;
begin
  return ((x % SEQ) + SEQ) % SEQ;
end;

function sdiff(a: seq_t; b: seq_t): diff_t;
begin
  return wrap(a - b + HALF) - HALF;
end;

function max(a: span_t; b: span_t): span_t;
begin
  if a > b then return a; end;
  return b;
end;

-- rewritten number of una + k
function image(k: count_t): seq_t;
var x: span_t;
begin
  x := base + k;
  for i := 0 to WINDOW - 1 do
    if i < k then
      x := x + ledger[i];
    end;
  end;
  return wrap(x);
end;

function sites_in_flight(): count_t;
var n: count_t;
begin
  n := 0;
  for i := 0 to WINDOW - 1 do
    if i < count then
      if ledger[i] != 0 then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

procedure clear_flow(state: state_t);
begin
  flow.state := state;
  undefine flow.S;
  undefine flow.D;
  undefine flow.P;
end;

-- RECEIVER
procedure receive(g: segment_t; number: seq_t; length: span_t);
var d: diff_t;
begin
  if g.syn then
    if !synced then
      synced := true;
      rcv := wrap(number + 1);
    end;
  else
    assert synced "data before the SYN";
    d := sdiff(rcv, number);
    if d >= 0 & d < length then
      rcv := wrap(number + length);
    end;
  end;
end;

-- FORWARD LOOKUP
procedure lookup(g: segment_t; rejected: boolean; deliver: boolean);
var
  T: span_t;
  last: span_t;
  sites: span_t;
  E: seq_t;
  d: diff_t;
  offset: span_t;
  lost: boolean;
  stale: boolean;
  exact: boolean;
  before: state_t;
  window: diff_t;
begin
  -- step and point
  T := 0;
  last := -1;
  sites := 0;
  for i := 0 to SEGMAX - 1 do
    if i < g.len then
      if g.site[i] != 0 then
        T := T + g.site[i];
        last := i;
        sites := sites + 1;
      end;
    end;
  end;
  if rejected then
    T := 0;
    sites := 0;
  end;
  E := wrap(g.s + last + 1);

  before := flow.state;
  lost := false;
  stale := false;
  offset := 0;

  if g.syn then
    flow.state := TRACKING;
    flow.S := T;
    flow.D := T;
    flow.P := wrap(g.s + 1 + g.len);
  elsif flow.state = EMPTY | flow.state = LOST then
    lost := true;
  else
    d := sdiff(g.s, flow.P);
    cover "compare across the wrap" d >= 0 & g.s < flow.P;
    if d >= 0 then
      offset := flow.D;
      if T != 0 | sites > 1 then
        if flow.D + T < -DMAX | flow.D + T > DMAX then
          cover "D leaves its range" true;
          clear_flow(LOST);
          lost := true;
        else
          cover "step while stepped" flow.state = STEPPED;
          cover "two sites in one step" sites > 1;
          if flow.S != 0 | flow.state = STEPPED | sites > 1 then
            flow.state := STEPPED;
          end;
          flow.S := T;
          flow.D := flow.D + T;
          flow.P := E;
        end;
      elsif d >= W then
        cover "P moves up" flow.state = STEPPED;
        flow.state := TRACKING;
        flow.P := g.s;
        flow.S := 0;
      end;
    else
      offset := flow.D - flow.S;
      cover "retransmit before P" d > -W & flow.S != 0;
      cover "older than W" d <= -W;
      if d <= -W | flow.state = STEPPED then
        stale := true;
      end;
    end;
    if rejected & flow.state != LOST then
      clear_flow(LOST);
      lost := true;
    end;
  end;
  cover "lookup of an empty flow" before = EMPTY & !g.syn;

  -- exact or flagged
  exact := wrap(g.s + offset) = g.expect;
  assert exact | lost | stale "unflagged segment at a wrong sequence number";

  -- exact while at most one site is unacknowledged
  window := sdiff(g.s, una);
  if !g.syn & !rejected & (before = TRACKING | before = STEPPED) & phase = OPEN
     & window >= 0 & window < count & sites_in_flight() <= 1 then
    assert exact "inexact with one site unacknowledged";
  end;

  -- a flagged segment that is not exact goes to the host only
  cover "stale and exact" stale & exact;
  if deliver & exact & !rejected then
    receive(g, wrap(g.s + offset), g.len + T);
  end;
end;

procedure dispatch(g: segment_t; route: route_t);
begin
  switch route
  case DIRECT:
    lookup(g, false, true);
  case DROPPED:
    lookup(g, false, false);
  case MISSING:
  case DUPLICATE:
    lookup(g, false, true);
    held := true;
    late := g;
  case HELD:
    held := true;
    late := g;
  case REJECTED:
    lookup(g, true, true);
  end;
end;

-- Every rule uses differences of sequence numbers only, so the state is renumbered
-- to keep una at 0. This folds the 16 rotations of a state into one, and numbers
-- still wrap below una.
procedure renumber();
var k: seq_t;
begin
  k := una;
  una := 0;
  if !isundefined(flow.P) then
    flow.P := wrap(flow.P - k);
  end;
  if held then
    late.s := wrap(late.s - k);
    late.expect := wrap(late.expect - k);
  end;
  base := wrap(base - k);
  if synced then
    rcv := wrap(rcv - k);
  end;
  for i := 0 to ACKS - 1 do
    if i < pending then
      acks[i] := wrap(acks[i] - k);
    end;
  end;
end;

-- SENDER
procedure advance(d: count_t);
begin
  base := image(d);
  for i := 0 to WINDOW - 1 do
    if i + d < count then
      ledger[i] := ledger[i + d];
    else
      undefine ledger[i];
    end;
  end;
  una := wrap(una + d);
  count := count - d;
  renumber();
end;

-- a is what the receiver sent, adjusted what the sender sees
procedure acknowledge(a: seq_t; adjusted: seq_t; stepped: boolean; untracked: boolean);
var d: diff_t;
begin
  d := sdiff(adjusted, una);
  if phase = SYN_SENT then
    if d = 1 & synced then
      phase := OPEN;
      una := adjusted;
      base := wrap(base + 1);
      renumber();
    elsif d >= 1 then
      assert untracked "acknowledges a SYN that did not arrive";
    end;
  elsif d > count then
    assert untracked "acknowledges data never sent";
  elsif d > 0 then
    if sdiff(a, image(d)) >= 0 then
      advance(d);
    else
      cover "stepped acknowledgment covers too much" stepped;
      assert untracked | stepped "acknowledges data not received";
    end;
  end;
end;

-- INITIAL STATE
startstate
begin
  phase := SYN_SENT;
  una := 0;
  count := 0;
  undefine ledger;
  base := 0;
  clear_flow(EMPTY);
  held := false;
  undefine late;
  synced := false;
  undefine rcv;
  undefine acks;
  pending := 0;
  calm := false;
end;

-- SENDER RULES
rule "send SYN"
  phase = SYN_SENT
==>
var g: segment_t;
begin
  g.syn := true;
  g.s := una;
  g.len := 0;
  undefine g.site;
  g.expect := base;
  lookup(g, false, true);
end;

-- New data with a site is never lost or overtaken ahead of the block, because the tracker
-- cannot apply a step that it has not seen.
ruleset len: 1..SEGMAX; first: site_t; second: site_t; route: route_t do
  rule "send new data"
    phase = OPEN & count + len <= WINDOW & (len = 2 | second = 0)
    & (!calm | (route = DIRECT & first = 0 & second = 0))
    & (!held | (route != DUPLICATE & route != HELD))
    & (route != REJECTED | first != 0 | second != 0)
    & ((route != MISSING & route != HELD) | (first = 0 & second = 0))
    & (!held | (sdiff(wrap(una + count + len), late.s) >= 0
                & sdiff(wrap(una + count + len), late.s) <= LIFE))
  ==>
  var g: segment_t;
  begin
    g.syn := false;
    g.s := wrap(una + count);
    g.len := len;
    undefine g.site;
    g.site[0] := first;
    ledger[count] := first;
    if len = 2 then
      g.site[1] := second;
      ledger[count + 1] := second;
    end;
    g.expect := image(count);
    count := count + len;
    dispatch(g, route);
  end;
end;

-- A retransmit may start at any unit, so it is re-segmented freely.
ruleset k: 0..WINDOW-1; len: 1..SEGMAX; route: route_t do
  rule "retransmit"
    phase = OPEN & k + len <= count & route != MISSING
    & (!calm | route = DIRECT)
    & (!held | (route != DUPLICATE & route != HELD))
    & (route != REJECTED | ledger[k] != 0 | (len = 2 & ledger[k + len - 1] != 0))
  ==>
  var g: segment_t;
  begin
    g.syn := false;
    g.s := wrap(una + k);
    g.len := len;
    undefine g.site;
    for i := 0 to SEGMAX - 1 do
      if i < len then
        g.site[i] := ledger[k + i];
      end;
    end;
    g.expect := image(k);
    dispatch(g, route);
  end;
end;

-- NETWORK RULES
rule "held segment arrives"
  held
==>
begin
  held := false;
  lookup(late, false, true);
  undefine late;
end;

rule "core reset"
  !calm & flow.state != EMPTY
==>
begin
  clear_flow(EMPTY);
end;

-- RECEIVER RULES
rule "receiver acknowledges"
  synced & pending < ACKS
==>
begin
  acks[pending] := rcv;
  pending := pending + 1;
end;

ruleset i: 0..ACKS-1 do
  rule "acknowledgment lost"
    !calm & i < pending
  ==>
  begin
    for j := 0 to ACKS - 2 do
      if j >= i & j + 1 < pending then
        acks[j] := acks[j + 1];
      end;
    end;
    pending := pending - 1;
    undefine acks[pending];
  end;
end;

-- REVERSE PATH
rule "reverse path"
  pending > 0
==>
var
  a: seq_t;
  adjusted: seq_t;
  inexact: boolean;
  untracked: boolean;
begin
  a := acks[0];
  for j := 0 to ACKS - 2 do
    if j + 1 < pending then
      acks[j] := acks[j + 1];
    end;
  end;
  pending := pending - 1;
  undefine acks[pending];

  inexact := false;
  untracked := false;
  if flow.state = TRACKING | flow.state = STEPPED then
    if sdiff(a, wrap(flow.P + flow.D)) >= 0 then
      adjusted := wrap(a - flow.D);
    else
      adjusted := wrap(a - max(flow.D, flow.D - flow.S));
      inexact := true;
      cover "inexact acknowledgment advances" sdiff(adjusted, una) > 0;
    end;
  else
    adjusted := a;
    untracked := true;
  end;
  acknowledge(a, adjusted, inexact & flow.state = STEPPED, untracked);
end;

-- The drain check starts from every state with a calm network, since loss, new steps
-- and resets could otherwise always reach a flow that is lost, empty or stepped.
rule "network turns calm"
  !calm
==>
begin
  calm := true;
end;

-- INVARIANTS
invariant "receiver within what was sent"
  phase = OPEN ->
    (synced & sdiff(rcv, base) >= 0 & sdiff(rcv, base) <= sdiff(image(count), base));

-- A stepped flow that lost data before the earlier step cannot recover, since every
-- retransmit of it is stale. The host ends such a flow.
liveness "data can drain"
  (phase = OPEN & count = 0) | flow.state != TRACKING;
