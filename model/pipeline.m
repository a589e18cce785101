const
  rings: 2;
  -- ring 0 holds three requests and ring 1 two, the least that lets the two
  -- rings pick in every cycle, so that steady hits can hold off a fill
  depth: 3;
  capacity: 6;
  bound: 6;

  -- planted faults, each cleared by make planted, which expects an error
  drain_marker: true;
  reservation_return: true;
  withhold_pick: true;

type
  ring_id: 0..rings-1;
  position: 0..depth-1;
  fullness: 0..depth;
  page_id: scalarset(2);
  egress_count: 0..capacity;

  entry_state: enum { free, requested, completed };
  sweep_state: enum { idle, read, write, drain, marker };
  outcome: enum { hit, replay, miss };

  -- revoked is a ghost field: the translation carried was read before an
  -- invalidation whose acknowledgement has not been sent
  stage: record
    valid: boolean;
    ring: ring_id;
    position: position;
    found: boolean;
    result: outcome;
    revoked: boolean;
  end;

  ring_slice: record
    size: fullness;
    head: fullness;
    page: array [position] of page_id;
    blocked: boolean;
    queued: boolean;
    holder: boolean;
  end;

  engine_state: record
    ring: array [ring_id] of ring_slice;
    pointer: ring_id;
    s3: stage;
    s4: stage;
    s5: stage;
    s6: stage;
    line: record
      valid: boolean;
      page: page_id;
      revoked: boolean;
    end;
    entry: record
      state: entry_state;
      page: page_id;
      ok: boolean;
      fill: boolean;
      revoked: boolean;
      waiting: array [ring_id] of boolean;
      replaying: array [ring_id] of boolean;
      reserved: boolean;
      owner: ring_id;
    end;
    queue: record
      size: 0..rings;
      ring: array [ring_id] of ring_id;
    end;
    sweep: record
      state: sweep_state;
      page: page_id;
      ahead: egress_count;
    end;
    -- revoked counts the entries from the head up to the last one that
    -- carries a revoked translation
    egress: record
      size: egress_count;
      revoked: egress_count;
    end;
    withheld: 0..3;
    waited: 0..bound;
  end;

var
  st: engine_state;

function covers(scope: page_id; page: page_id): boolean;
begin
  return scope = page;
end;

function completion_ready(): boolean;
begin
  return st.sweep.state = idle;
end;

procedure clear_stage(var s: stage);
begin
  s.valid := false;
  undefine s.ring;
  undefine s.position;
  undefine s.found;
  undefine s.result;
  undefine s.revoked;
end;

function in_flight(s: engine_state; r: ring_id): boolean;
begin
  return (s.s3.valid & s.s3.ring = r) | (s.s4.valid & s.s4.ring = r)
       | (s.s5.valid & s.s5.ring = r) | (s.s6.valid & s.s6.ring = r);
end;

function busy(s: engine_state): 0..4;
var n: 0..4;
begin
  n := 0;
  if s.s3.valid then n := n + 1; end;
  if s.s4.valid then n := n + 1; end;
  if s.s5.valid then n := n + 1; end;
  if s.s6.valid then n := n + 1; end;
  return n;
end;

-- the freed entry goes to the head of the free-entry queue, which is
-- released alone
procedure offer_entry(var s: engine_state);
var h: ring_id;
begin
  if s.queue.size > 0 then
    h := s.queue.ring[0];
    for i: 0..rings-2 do
      if i + 1 < s.queue.size then
        s.queue.ring[i] := s.queue.ring[i + 1];
      else
        undefine s.queue.ring[i];
      end;
    end;
    undefine s.queue.ring[rings - 1];
    s.queue.size := s.queue.size - 1;
    s.entry.reserved := true;
    s.entry.owner := h;
    s.ring[h].queued := false;
    s.ring[h].blocked := false;
    s.ring[h].holder := true;
  else
    s.entry.reserved := false;
    undefine s.entry.owner;
  end;
end;

procedure free_entry(var s: engine_state);
begin
  s.entry.state := free;
  undefine s.entry.page;
  undefine s.entry.ok;
  s.entry.fill := false;
  s.entry.revoked := false;
  for r: ring_id do
    s.entry.waiting[r] := false;
    s.entry.replaying[r] := false;
  end;
  offer_entry(s);
end;

procedure release_reservation(var s: engine_state; r: ring_id);
begin
  s.ring[r].holder := false;
  if reservation_return then
    offer_entry(s);
  end;
end;

procedure shift_ring(var s: stage; r: ring_id);
begin
  if s.valid & s.ring = r then
    assert s.position > 0 "younger request below the issued one";
    s.position := s.position - 1;
  end;
end;

procedure squash(var s: stage; r: ring_id);
begin
  if s.valid & s.ring = r then
    clear_stage(s);
  end;
end;

startstate
begin
  for r: ring_id do
    st.ring[r].size := 0;
    st.ring[r].head := 0;
    for i: position do
      undefine st.ring[r].page[i];
    end;
    st.ring[r].blocked := false;
    st.ring[r].queued := false;
    st.ring[r].holder := false;
  end;
  st.pointer := 0;
  clear_stage(st.s3);
  clear_stage(st.s4);
  clear_stage(st.s5);
  clear_stage(st.s6);
  st.line.valid := false;
  undefine st.line.page;
  st.line.revoked := false;
  st.entry.state := free;
  undefine st.entry.page;
  undefine st.entry.ok;
  st.entry.fill := false;
  st.entry.revoked := false;
  for r: ring_id do
    st.entry.waiting[r] := false;
    st.entry.replaying[r] := false;
  end;
  st.entry.reserved := false;
  undefine st.entry.owner;
  st.queue.size := 0;
  for r: ring_id do
    undefine st.queue.ring[r];
  end;
  st.sweep.state := idle;
  undefine st.sweep.page;
  undefine st.sweep.ahead;
  st.egress.size := 0;
  st.egress.revoked := 0;
  st.withheld := 0;
  st.waited := 0;
end;

-- environment

ruleset r: ring_id; p: page_id do
  rule "request arrives"
    st.ring[r].size < depth - r
  ==>
  begin
    st.ring[r].page[st.ring[r].size] := p;
    st.ring[r].size := st.ring[r].size + 1;
  end;
end;

ruleset ok: boolean do
  rule "completion accepted"
    st.entry.state = requested & completion_ready()
  ==>
  begin
    st.entry.state := completed;
    st.entry.ok := ok;
    st.entry.fill := ok;
  end;
end;

-- the mapping changes before the invalidation is sent, so every translation
-- already read is revoked until the acknowledgement
ruleset scope: page_id do
  rule "page invalidation accepted"
    completion_ready()
  ==>
  begin
    if st.line.valid & covers(scope, st.line.page) then
      st.line.revoked := true;
    end;
    if st.entry.state = completed & st.entry.ok & covers(scope, st.entry.page) then
      st.entry.revoked := true;
    end;
    if st.s5.valid then
      st.s5.revoked := true;
    end;
    if st.s6.valid then
      st.s6.revoked := true;
    end;
    st.egress.revoked := st.egress.size;
    st.sweep.state := read;
    st.sweep.page := scope;
  end;
end;

-- one clock edge, reading st and writing next

ruleset ready: boolean do
  rule "clock"
    true
  ==>
  var
    next: engine_state;
    r: ring_id;
    p: page_id;
    credit: boolean;
    release_credit: boolean;
    waiting: boolean;
    withhold: boolean;
    picked: boolean;
    choice: ring_id;
    free_slot: boolean;
    released: boolean;
  begin
    next := st;

    -- AR acceptance
    if ready & st.egress.size > 0 then
      next.egress.size := st.egress.size - 1;
      if st.egress.revoked > 0 then
        next.egress.revoked := st.egress.revoked - 1;
      end;
      if st.sweep.state = marker & st.sweep.ahead > 0 then
        next.sweep.ahead := st.sweep.ahead - 1;
      end;
    end;

    -- pick, from registered occupancy and stages
    credit := st.egress.size + busy(st) + 1 <= capacity;
    release_credit := st.egress.size + busy(st) + 2 <= capacity;
    waiting := st.entry.fill | st.sweep.state = read | st.sweep.state = write;
    withhold := withhold_pick & waiting & st.withheld = 3;
    if !waiting | withhold then
      next.withheld := 0;
    elsif st.withheld < 3 then
      next.withheld := st.withheld + 1;
    end;
    picked := false;
    if credit & !withhold then
      for k: 0..rings-1 do
        r := (st.pointer + k) % rings;
        if !picked & !st.ring[r].blocked & st.ring[r].head < st.ring[r].size then
          picked := true;
          choice := r;
        end;
      end;
    end;

    -- E6: compare registered, tracker entry read for a replay
    clear_stage(next.s6);
    if st.s5.valid then
      next.s6 := st.s5;
      r := st.s5.ring;
      p := st.ring[r].page[st.s5.position];
      undefine next.s6.found;
      if st.s5.found then
        next.s6.result := hit;
      elsif st.s5.position = 0 & st.entry.state = completed & st.entry.replaying[r] then
        assert st.entry.page = p "replay takes the result of another page";
        next.s6.result := replay;
        next.s6.revoked := st.entry.revoked;
      else
        next.s6.result := miss;
        next.s6.revoked := false;
      end;
    end;

    -- E5: the cache read takes the slot unless no request is there
    free_slot := !st.s4.valid;
    clear_stage(next.s5);
    if st.s4.valid then
      next.s5 := st.s4;
      r := st.s4.ring;
      p := st.ring[r].page[st.s4.position];
      next.s5.found := st.line.valid & st.line.page = p;
      next.s5.revoked := next.s5.found & st.line.revoked;
    end;

    next.s4 := st.s3;

    clear_stage(next.s3);
    if picked then
      next.s3.valid := true;
      next.s3.ring := choice;
      next.s3.position := st.ring[choice].head;
      next.ring[choice].head := st.ring[choice].head + 1;
      next.pointer := (choice + 1) % rings;
    end;

    -- E7: issue or miss
    if st.s6.valid then
      r := st.s6.ring;
      p := st.ring[r].page[st.s6.position];
      assert st.s6.position = 0 "request leaves its ring out of order";
      if st.s6.result != miss then
        assert next.egress.size < capacity "egress queue overflow";
        next.egress.size := next.egress.size + 1;
        if st.s6.revoked then
          next.egress.revoked := next.egress.size;
        end;
        for i: 0..depth-2 do
          if i + 1 < st.ring[r].size then
            next.ring[r].page[i] := st.ring[r].page[i + 1];
          else
            undefine next.ring[r].page[i];
          end;
        end;
        undefine next.ring[r].page[depth - 1];
        next.ring[r].size := st.ring[r].size - 1;
        next.ring[r].head := next.ring[r].head - 1;
        shift_ring(next.s3, r);
        shift_ring(next.s4, r);
        shift_ring(next.s5, r);
        shift_ring(next.s6, r);
        if next.entry.state = completed & next.entry.replaying[r] then
          next.entry.replaying[r] := false;
          if !next.entry.fill
             & !exists q: ring_id do next.entry.waiting[q] | next.entry.replaying[q] end then
            free_entry(next);
          end;
        end;
        if st.ring[r].holder then
          release_reservation(next, r);
        end;
      else
        assert !st.entry.replaying[r] "replay missed with its entry held";
        squash(next.s3, r);
        squash(next.s4, r);
        squash(next.s5, r);
        squash(next.s6, r);
        next.ring[r].head := 0;
        next.ring[r].blocked := true;
        if (next.entry.state = requested | next.entry.state = completed & next.entry.ok)
           & next.entry.page = p then
          next.entry.waiting[r] := true;
          if st.ring[r].holder then
            release_reservation(next, r);
          end;
        elsif next.entry.state = free & (!next.entry.reserved | next.entry.owner = r) then
          next.entry.state := requested;
          next.entry.page := p;
          next.entry.waiting[r] := true;
          next.entry.reserved := false;
          undefine next.entry.owner;
          next.ring[r].holder := false;
        else
          assert !st.ring[r].holder "holder finds its entry taken";
          next.queue.ring[next.queue.size] := r;
          next.queue.size := next.queue.size + 1;
          next.ring[r].queued := true;
        end;
      end;
    end;

    -- fill or sweep step in a free E5 slot, fills first, so that a sweep
    -- starts only once the fills accepted before it are written
    if st.entry.fill | st.sweep.state = read | st.sweep.state = write then
      if free_slot then
        next.waited := 0;
        if st.entry.fill then
          next.line.valid := true;
          next.line.page := st.entry.page;
          next.line.revoked := st.entry.revoked;
          next.entry.fill := false;
          if next.entry.state = completed
             & !exists q: ring_id do next.entry.waiting[q] | next.entry.replaying[q] end then
            free_entry(next);
          end;
        elsif st.sweep.state = read then
          next.sweep.state := write;
        else
          if st.line.valid & covers(st.sweep.page, st.line.page) then
            next.line.valid := false;
            undefine next.line.page;
            next.line.revoked := false;
          end;
          if next.entry.state = completed & covers(st.sweep.page, next.entry.page) then
            for q: ring_id do
              if next.entry.waiting[q] then
                next.ring[q].blocked := false;
              end;
            end;
            free_entry(next);
          end;
          if drain_marker then
            next.sweep.state := drain;
          else
            next.sweep.state := marker;
            next.sweep.ahead := next.egress.size;
          end;
        end;
      else
        assert st.waited + 1 < bound "fill or sweep step held off";
        next.waited := st.waited + 1;
      end;
    end;

    -- drain marker, one edge after the last write
    if st.sweep.state = drain then
      next.sweep.state := marker;
      next.sweep.ahead := next.egress.size;
    end;

    -- one ring released by the completed entry, with credit for the pick of
    -- this cycle and one more
    released := false;
    if next.entry.state = completed & release_credit then
      for q: ring_id do
        if !released & next.entry.waiting[q] then
          released := true;
          next.entry.waiting[q] := false;
          next.entry.replaying[q] := true;
          next.ring[q].blocked := false;
        end;
      end;
    end;

    -- acknowledgement
    if next.sweep.state = marker & next.sweep.ahead = 0 then
      assert !(next.s5.valid & next.s5.revoked) & !(next.s6.valid & next.s6.revoked)
        "revoked translation in the pipeline at the acknowledgement";
      assert next.egress.revoked = 0
        "revoked translation in egress at the acknowledgement";
      assert !next.line.revoked & !next.entry.revoked
        "revoked translation held at the acknowledgement";
      next.sweep.state := idle;
      undefine next.sweep.page;
      undefine next.sweep.ahead;
    end;

    st := next;
  end;
end;

invariant "blocked ring waits on its entry or in the queue"
  forall r: ring_id do
    st.ring[r].blocked = (st.entry.waiting[r] | st.ring[r].queued)
  end;

invariant "queued flag matches the queue"
  forall r: ring_id do
    st.ring[r].queued = exists i: ring_id do i < st.queue.size & st.queue.ring[i] = r end
  end;

invariant "blocked ring has nothing in flight"
  forall r: ring_id do
    st.ring[r].blocked -> !in_flight(st, r)
  end;

invariant "requested entry has a waiting ring"
  st.entry.state = requested -> exists r: ring_id do st.entry.waiting[r] end;

invariant "free entry has no rings"
  st.entry.state = free -> forall r: ring_id do !st.entry.waiting[r] & !st.entry.replaying[r] end;

invariant "reservation only on a free entry"
  st.entry.reserved -> st.entry.state = free;

invariant "reservation held by a ring whose replay is to come"
  st.entry.reserved -> (st.ring[st.entry.owner].holder & !st.ring[st.entry.owner].blocked);

invariant "no free entry while rings queue"
  st.queue.size > 0 -> !(st.entry.state = free & !st.entry.reserved);

liveness "everything can drain"
  st.sweep.state = idle & st.entry.state = free & !st.entry.reserved
  & st.egress.size = 0 & forall r: ring_id do st.ring[r].size = 0 end;
