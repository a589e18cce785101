const
  entries: 2;
  pages: 2;
  tags: 2;

  -- planted faults, each cleared by make planted, which expects an error
  strobe_acknowledge: true;
  notch_reset: true;
  fills_before_sweep: true;

type
  entry_id: 0..entries-1;
  page_id: 0..pages-1;
  tag_id: 0..tags-1;
  -- scope pages stands for all pages
  scope_id: 0..pages;

  entry_state: enum { free, wanted, sent, completed };
  sweep_state: enum { idle, sweep, drain, acknowledge };
  port_state: enum { empty, request, acknowledgement };
  message_kind: enum { translation_completion, invalidation_request };

  -- revoked and revoker are ghost fields, set when the copy was made before
  -- an invalidation that covers it, with that invalidation's tag
  copy: record
    valid: boolean;
    page: page_id;
    revoked: boolean;
    revoker: tag_id;
  end;

  tracker_entry: record
    state: entry_state;
    page: page_id;
    ok: boolean;
    fill: boolean;
    revoked: boolean;
    revoker: tag_id;
  end;

  message: record
    valid: boolean;
    kind: message_kind;
    entry: entry_id;
    page: page_id;
    ok: boolean;
    tag: tag_id;
    scope: scope_id;
  end;

var
  entry: array [entry_id] of tracker_entry;
  line: array [page_id] of copy;
  port: port_state;
  presented: entry_id;
  invalidation: record
    state: sweep_state;
    tag: tag_id;
    scope: scope_id;
  end;
  clearing: boolean;

  -- one core reset a run, so that a reset cannot hide a deadlock from the
  -- liveness check
  reset_spent: boolean;

  walk: record
    valid: boolean;
    entry: entry_id;
    page: page_id;
  end;
  output: message;
  pending: array [tag_id] of boolean;

function covers(scope: scope_id; page: page_id): boolean;
begin
  return scope = pages | scope = page;
end;

function completion_ready(): boolean;
begin
  return !clearing & invalidation.state = idle;
end;

procedure clear_copy(var c: copy);
begin
  c.valid := false;
  undefine c.page;
  c.revoked := false;
  undefine c.revoker;
end;

procedure free_entry(e: entry_id);
begin
  entry[e].state := free;
  undefine entry[e].page;
  undefine entry[e].ok;
  entry[e].fill := false;
  entry[e].revoked := false;
  undefine entry[e].revoker;
end;

procedure revoke(var revoked: boolean; var revoker: tag_id; t: tag_id);
begin
  if !revoked then
    revoked := true;
    revoker := t;
  end;
end;

procedure reset_engine();
begin
  for e: entry_id do
    free_entry(e);
  end;
  for p: page_id do
    clear_copy(line[p]);
  end;
  port := empty;
  undefine presented;
  invalidation.state := idle;
  undefine invalidation.tag;
  undefine invalidation.scope;
end;

procedure reset_notch();
begin
  walk.valid := false;
  undefine walk.entry;
  undefine walk.page;
  output.valid := false;
  undefine output.kind;
  undefine output.entry;
  undefine output.page;
  undefine output.ok;
  undefine output.tag;
  undefine output.scope;
  for t: tag_id do
    pending[t] := false;
  end;
end;

-- acknowledgement taken by the IOMMU side
procedure take_acknowledgement(t: tag_id);
begin
  assert pending[t] "acknowledgement of an invalidation that is not pending";
  for p: page_id do
    assert !(line[p].revoked & line[p].revoker = t)
      "revoked page still cached at its acknowledgement";
  end;
  for e: entry_id do
    assert !(entry[e].revoked & entry[e].revoker = t)
      "revoked completion held at its acknowledgement";
  end;
  pending[t] := false;
  invalidation.state := idle;
  undefine invalidation.tag;
  undefine invalidation.scope;
end;

startstate
begin
  reset_engine();
  reset_notch();
  clearing := false;
  reset_spent := false;
end;

-- engine

ruleset p: page_id do
  rule "miss allocates an entry"
    !clearing
    & !exists e: entry_id do
        (entry[e].state = wanted | entry[e].state = sent) & entry[e].page = p
      end
    & exists e: entry_id do entry[e].state = free end
  ==>
  var chosen: entry_id;
  begin
    for e: entry_id do
      if entry[e].state = free then
        chosen := e;
      end;
    end;
    entry[chosen].state := wanted;
    entry[chosen].page := p;
  end;
end;

rule "request presented"
  port = empty & exists e: entry_id do entry[e].state = wanted end
==>
begin
  for e: entry_id do
    if entry[e].state = wanted then
      presented := e;
    end;
  end;
  port := request;
end;

ruleset e: entry_id do
  rule "replays finished"
    entry[e].state = completed & !entry[e].fill
  ==>
  begin
    free_entry(e);
  end;
end;

ruleset e: entry_id do
  rule "fill written"
    entry[e].state = completed & entry[e].fill
  ==>
  begin
    line[entry[e].page].valid := true;
    line[entry[e].page].page := entry[e].page;
    line[entry[e].page].revoked := entry[e].revoked;
    if entry[e].revoked then
      line[entry[e].page].revoker := entry[e].revoker;
    else
      undefine line[entry[e].page].revoker;
    end;
    entry[e].fill := false;
  end;
end;

ruleset p: page_id do
  rule "line evicted"
    line[p].valid
  ==>
  begin
    clear_copy(line[p]);
  end;
end;

rule "completion port accepts"
  output.valid & completion_ready()
==>
begin
  if output.kind = translation_completion then
    assert entry[output.entry].state = sent & entry[output.entry].page = output.page
      "completion for an entry with no request outstanding";
    entry[output.entry].state := completed;
    entry[output.entry].ok := output.ok;
    entry[output.entry].fill := output.ok;
  else
    assert invalidation.state = idle "invalidation while another runs";
    invalidation.state := sweep;
    invalidation.tag := output.tag;
    invalidation.scope := output.scope;
  end;
  output.valid := false;
  undefine output.kind;
  undefine output.entry;
  undefine output.page;
  undefine output.ok;
  undefine output.tag;
  undefine output.scope;
end;

-- fills of completions accepted before the invalidation go first
rule "sweep"
  invalidation.state = sweep
  & (!fills_before_sweep | !exists e: entry_id do entry[e].fill end)
==>
begin
  for p: page_id do
    if covers(invalidation.scope, p) then
      clear_copy(line[p]);
    end;
  end;
  -- an entry whose fill is still pending keeps it
  for e: entry_id do
    if entry[e].state = completed & !entry[e].fill & covers(invalidation.scope, entry[e].page) then
      free_entry(e);
    end;
  end;
  invalidation.state := drain;
end;

rule "egress drained"
  invalidation.state = drain
==>
begin
  if strobe_acknowledge then
    take_acknowledgement(invalidation.tag);
  else
    invalidation.state := acknowledge;
  end;
end;

rule "acknowledgement presented"
  invalidation.state = acknowledge & port = empty
==>
begin
  port := acknowledgement;
end;

rule "clearing sweep ends"
  clearing
==>
begin
  clearing := false;
end;

rule "core reset"
  !reset_spent
==>
begin
  reset_spent := true;
  reset_engine();
  if notch_reset then
    reset_notch();
  end;
  clearing := true;
end;

-- IOMMU interface logic in the notch

rule "request port accepts"
  port != empty & !walk.valid
==>
begin
  if port = request then
    assert !(output.valid & output.kind = translation_completion & output.entry = presented)
      "request for an entry already answered";
    walk.valid := true;
    walk.entry := presented;
    walk.page := entry[presented].page;
    entry[presented].state := sent;
    undefine presented;
  else
    take_acknowledgement(invalidation.tag);
  end;
  port := empty;
end;

ruleset ok: boolean do
  rule "walk completes"
    walk.valid & !output.valid
  ==>
  begin
    output.valid := true;
    output.kind := translation_completion;
    output.entry := walk.entry;
    output.page := walk.page;
    output.ok := ok;
    walk.valid := false;
    undefine walk.entry;
    undefine walk.page;
  end;
end;

-- a change of mapping revokes every copy of the page, then the invalidation
-- is sent
ruleset t: tag_id; s: scope_id do
  rule "mapping changed and invalidation sent"
    !output.valid & !pending[t]
  ==>
  begin
    for p: page_id do
      if line[p].valid & covers(s, p) then
        revoke(line[p].revoked, line[p].revoker, t);
      end;
    end;
    for e: entry_id do
      if entry[e].state = completed & covers(s, entry[e].page) then
        revoke(entry[e].revoked, entry[e].revoker, t);
      end;
    end;
    output.valid := true;
    output.kind := invalidation_request;
    output.tag := t;
    output.scope := s;
    pending[t] := true;
  end;
end;

invariant "one outstanding entry a page"
  forall a: entry_id do forall b: entry_id do
    a = b | !((entry[a].state = wanted | entry[a].state = sent)
              & (entry[b].state = wanted | entry[b].state = sent)
              & entry[a].page = entry[b].page)
  end end;

invariant "walk belongs to a sent entry"
  walk.valid -> (entry[walk.entry].state = sent & entry[walk.entry].page = walk.page);

invariant "completion belongs to a sent entry"
  (output.valid & output.kind = translation_completion)
  -> (entry[output.entry].state = sent & entry[output.entry].page = output.page);

invariant "presented request is wanted"
  port = request -> entry[presented].state = wanted;

liveness "everything can finish"
  port = empty & !walk.valid & !output.valid & invalidation.state = idle
  & forall e: entry_id do entry[e].state = free end
  & forall t: tag_id do !pending[t] end;
