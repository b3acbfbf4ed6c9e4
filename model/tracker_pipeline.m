-- CONSTANTS
const
  BANKS: 2;
  ROWS: 2;
  FLOWS: 3;                 -- flows 0 and 2 share bank 0, flow 1 has bank 1 alone
  VALUES: 2;                -- record contents, 0 is the empty record
  SPARES: 4;                -- reverse headers queued behind the output register
  ROOM: 4;                  -- headers behind the input stage that still allow a read

-- TYPES
type
  flow_t: 0..FLOWS-1;
  bank_t: 0..BANKS-1;
  row_t: 0..ROWS-1;
  value_t: 0..VALUES-1;

  -- Order is checked by a parity bit that alternates from one request to the next.
  lookup_t: record
    valid: boolean;
    flow: flow_t;
    repeat: boolean;        -- same flow as the lookup ahead, so no bank read
    parity: boolean;
  end;

  forwarded_t: record
    valid: boolean;
    flow: flow_t;
    value: value_t;
  end;

  header_t: record
    valid: boolean;
    flow: flow_t;
    parity: boolean;
  end;

  reading_t: record
    valid: boolean;
    flow: flow_t;
    parity: boolean;
    from_loop: boolean;     -- written at the capture edge
    from_forward: boolean;  -- newest lookup past the input stage
  end;

  slot_t: record
    valid: boolean;
    parity: boolean;
  end;

-- STATE
var
  -- banks
  bank: array [bank_t] of array [row_t] of value_t;
  read_data: array [bank_t] of value_t;     -- macro output, undefined when not read
  sweep: 0..ROWS;                           -- next row to sweep, ROWS when done

  -- forward lookups
  entry: lookup_t;
  loop: lookup_t;
  forwarded: forwarded_t;
  lookup_parity_in: boolean;
  lookup_parity_out: boolean;

  -- reverse path
  input: header_t;
  reading: reading_t;
  capture: slot_t;
  patch: slot_t;
  output: slot_t;
  spare: array [0..SPARES-1] of boolean;
  spares: 0..SPARES;
  header_parity_in: boolean;
  header_parity_out: boolean;

-- FLOW PLACEMENT
function bank_of(f: flow_t): bank_t;
begin
  return f % BANKS;
end;

function row_of(f: flow_t): row_t;
begin
  return f / BANKS;
end;

-- READ PORT
function forward_reads(b: bank_t): boolean;
begin
  return entry.valid & !entry.repeat & bank_of(entry.flow) = b;
end;

function occupancy(): 0..SPARES + 4;
var n: 0..SPARES + 4;
begin
  n := spares;
  if reading.valid then n := n + 1; end;
  if capture.valid then n := n + 1; end;
  if patch.valid then n := n + 1; end;
  if output.valid then n := n + 1; end;
  return n;
end;

function granted(): boolean;
begin
  return input.valid & !forward_reads(bank_of(input.flow)) & occupancy() <= ROOM;
end;

function rev_in_ready(): boolean;
begin
  return sweep = ROWS & (!input.valid | granted());
end;

function reverse_empty(): boolean;
begin
  return !input.valid & !reading.valid & !capture.valid & !patch.valid & !output.valid
         & spares = 0;
end;

-- CLEARING
procedure clear_lookup(var l: lookup_t);
begin
  l.valid := false;
  undefine l.flow;
  undefine l.repeat;
  undefine l.parity;
end;

procedure clear_header(var h: header_t);
begin
  h.valid := false;
  undefine h.flow;
  undefine h.parity;
end;

procedure clear_reading(var r: reading_t);
begin
  r.valid := false;
  undefine r.flow;
  undefine r.parity;
  undefine r.from_loop;
  undefine r.from_forward;
end;

procedure clear_slot(var s: slot_t);
begin
  s.valid := false;
  undefine s.parity;
end;

procedure flush();
begin
  clear_lookup(entry);
  clear_lookup(loop);
  forwarded.valid := false;
  undefine forwarded.flow;
  undefine forwarded.value;
  lookup_parity_in := false;
  lookup_parity_out := false;
  undefine read_data;
  clear_header(input);
  clear_reading(reading);
  clear_slot(capture);
  clear_slot(patch);
  clear_slot(output);
  undefine spare;
  spares := 0;
  header_parity_in := false;
  header_parity_out := false;
  sweep := 0;
end;

-- INITIAL STATE
-- The banks power up holding records, and the first reset sweeps them.
startstate
begin
  for b: bank_t do
    for r: row_t do
      bank[b][r] := VALUES - 1;
    end;
  end;
  flush();
end;

-- CORE RESET
-- A reset clears every header in flight at once, so it is taken only while the reverse
-- path is empty. Otherwise a reset would always reach the drained state and hide a deadlock.
rule "core reset"
  reverse_empty()
==>
begin
  flush();
end;

-- CLOCK EDGE
ruleset lookup: 0..FLOWS; write: 0..VALUES; header: 0..FLOWS; ready: boolean do
  rule "clock edge"
    (lookup = FLOWS | sweep = ROWS)
    & (write = VALUES | loop.valid)
    & (header = FLOWS | rev_in_ready())
    & (ready | output.valid)
  ==>
  var
    grant: boolean;
    accept: boolean;
    found: value_t;
    result: value_t;
    captured: value_t;
    newest: value_t;
    leave: boolean;
    free: boolean;
    direct: boolean;
    previous: 0..FLOWS;
    next_read_data: array [bank_t] of value_t;
    next_entry: lookup_t;
    next_input: header_t;
    next_reading: reading_t;
    next_output: slot_t;
  begin
    -- bank reads, before this edge's writes
    grant := granted();
    accept := rev_in_ready();
    if grant & entry.valid & !entry.repeat then
      assert bank_of(entry.flow) != bank_of(input.flow) "two reads of one bank";
    end;
    cover "repeated lookup leaves the port to the reverse path"
      grant & entry.valid & entry.repeat & bank_of(entry.flow) = bank_of(input.flow);
    cover "reverse read waits for a forward read"
      input.valid & forward_reads(bank_of(input.flow));
    undefine next_read_data;
    if entry.valid & !entry.repeat then
      next_read_data[bank_of(entry.flow)] := bank[bank_of(entry.flow)][row_of(entry.flow)];
    end;
    if grant then
      next_read_data[bank_of(input.flow)] := bank[bank_of(input.flow)][row_of(input.flow)];
    end;

    -- read, adjust and write loop
    if loop.valid then
      assert sweep = ROWS "lookup during the sweep";
      if loop.repeat then
        assert forwarded.valid & forwarded.flow = loop.flow "forwarded record of another flow";
        found := forwarded.value;
        cover "lookup takes the forwarded record" true;
      else
        found := read_data[bank_of(loop.flow)];
      end;
      assert found = bank[bank_of(loop.flow)][row_of(loop.flow)] "lookup reads an old record";
      if write = VALUES then
        result := found;
      else
        result := write;
      end;
      assert loop.parity = lookup_parity_out "lookups complete out of order";
      lookup_parity_out := !lookup_parity_out;
    end;

    -- reverse record capture
    if reading.valid then
      assert sweep = ROWS "reverse read during the sweep";
      if loop.valid & loop.flow = reading.flow then
        newest := result;
      else
        newest := bank[bank_of(reading.flow)][row_of(reading.flow)];
      end;
      if reading.from_loop then
        assert loop.valid & loop.flow = reading.flow "forwarded from a lookup that is gone";
        captured := result;
        cover "reverse record from the loop" write != VALUES & write != found;
      elsif reading.from_forward then
        captured := forwarded.value;
        cover "reverse record from the forwarding register" true;
      else
        captured := read_data[bank_of(reading.flow)];
      end;
      assert captured = newest "reverse path reads an old record";
    end;

    -- reverse output and its queue
    leave := output.valid & ready;
    if leave then
      assert output.parity = header_parity_out "headers leave out of order";
      header_parity_out := !header_parity_out;
    end;
    free := !output.valid | leave;

    next_output := output;
    if free then
      clear_slot(next_output);
    end;
    direct := false;
    if free & spares > 0 then
      next_output.valid := true;
      next_output.parity := spare[0];
      for i := 0 to SPARES - 2 do
        if i + 1 < spares then
          spare[i] := spare[i + 1];
        end;
      end;
      spares := spares - 1;
      undefine spare[spares];
    elsif free & patch.valid then
      next_output := patch;
      direct := true;
    end;
    if patch.valid & !direct then
      assert spares < SPARES "reverse header lost";
      cover "reverse queue full" spares = SPARES - 1;
      spare[spares] := patch.parity;
      spares := spares + 1;
    end;

    -- reverse stages ahead of the capture
    clear_reading(next_reading);
    if grant then
      next_reading.valid := true;
      next_reading.flow := input.flow;
      next_reading.parity := input.parity;
      next_reading.from_loop := entry.valid & entry.flow = input.flow;
      if loop.valid then
        next_reading.from_forward := loop.flow = input.flow;
      else
        next_reading.from_forward := forwarded.valid & forwarded.flow = input.flow;
      end;
    end;

    next_input := input;
    if accept then
      clear_header(next_input);
      if header != FLOWS then
        next_input.valid := true;
        next_input.flow := header;
        next_input.parity := header_parity_in;
        header_parity_in := !header_parity_in;
      end;
    end;

    -- forward input stage
    clear_lookup(next_entry);
    if lookup != FLOWS then
      if entry.valid then
        previous := entry.flow;
      elsif loop.valid then
        previous := loop.flow;
      elsif forwarded.valid then
        previous := forwarded.flow;
      else
        previous := FLOWS;
      end;
      cover "back-to-back lookups of one flow" entry.valid & entry.flow = lookup;
      next_entry.valid := true;
      next_entry.flow := lookup;
      next_entry.repeat := previous = lookup;
      next_entry.parity := lookup_parity_in;
      lookup_parity_in := !lookup_parity_in;
    end;

    -- bank writes
    if loop.valid then
      if write != VALUES then
        bank[bank_of(loop.flow)][row_of(loop.flow)] := write;
      end;
      forwarded.valid := true;
      forwarded.flow := loop.flow;
      forwarded.value := result;
    end;
    if sweep < ROWS then
      for b: bank_t do
        bank[b][sweep] := 0;
      end;
      sweep := sweep + 1;
    end;

    -- registers
    loop := entry;
    entry := next_entry;
    read_data := next_read_data;
    patch := capture;
    clear_slot(capture);
    if reading.valid then
      capture.valid := true;
      capture.parity := reading.parity;
    end;
    reading := next_reading;
    input := next_input;
    output := next_output;
  end;
end;

-- PROPERTIES
invariant "swept rows are empty"
  sweep = ROWS | forall b: bank_t do forall r: row_t do r >= sweep | bank[b][r] = 0 end end;

liveness "reverse path drains"
  reverse_empty();
