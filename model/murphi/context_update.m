-- positions, grants and seq are cut to a few values, and seq is kept modulo 2 in
-- the pipeline, because larger values explode the state count. the start state
-- checks the loop arithmetic over wider ranges instead.

const
  IDS: 2;
  SEQ_MOD: 2;
  DEPTH: 3;
  SELECT_EDGE: 5;
  LAST_STAGE: 7;
  TICKETS: 6;
  RING_WAIT_MAX: 10;

  CHECK_M_MAX: 20;
  CHECK_GRANT_MAX: 60;
  CHECK_SEQ_MOD: 256;

type
  id_t: 0..IDS-1;
  grant_t: 1..CHECK_GRANT_MAX;
  m_t: 3..CHECK_M_MAX;
  pos_t: 0..4;
  seq_t: 0..SEQ_MOD-1;
  stage_t: 0..LAST_STAGE;
  depth_t: 0..DEPTH-1;
  ticket_t: 0..TICKETS-1;
  wait_t: 0..RING_WAIT_MAX+1;
  count_t: 0..511;

  ctx_t: record
    p: pos_t;
    seq: seq_t;
  end;

  wide_t: record
    p: 0..CHECK_M_MAX-1;
    seq: 0..CHECK_SEQ_MOD-1;
  end;

  row_t: record
    valid: boolean;
    tag: id_t;
    m: 4..5;
    ctx: ctx_t;
  end;

  -- each field is defined only in the stages that use it
  entry_t: record
    valid: boolean;
    id: id_t;
    grant: 2..7;
    row: row_t;
    start: ctx_t;
    expect_hit: boolean;
    expect_start: ctx_t;
    expect_end: ctx_t;
    ticket: ticket_t;
  end;

  history_t: record
    valid: boolean;
    row: id_t;
    ctx: ctx_t;
  end;

  ring_op_t: enum { RING_READ, RING_LOAD };

var
  phase: 0..1;
  ready: boolean;
  stage: array [stage_t] of entry_t;
  history: array [depth_t] of history_t;
  write_static: row_t;
  sram: array [id_t] of row_t;
  reference: array [id_t] of row_t;
  accept_count: ticket_t;
  ring_pending: boolean;
  ring_op: ring_op_t;
  ring_row: id_t;
  ring_wait: wait_t;

-- sequential reference: the lane's walk over the units of one grant
function walk(start: wide_t; grant: grant_t; m: m_t; modulus: count_t): wide_t;
var
  out: wide_t;
  remaining: count_t;
  n: count_t;
  f: count_t;
begin
  out := start;
  remaining := grant;
  f := m - 2;
  while remaining > 0 do
    if remaining < 3 then
      remaining := 0;
    elsif out.p > 0 then
      n := remaining - 2;
      if m - out.p < n then
        n := m - out.p;
      endif;
      remaining := remaining - (n + 2);
      if n = m - out.p then
        out.seq := (out.seq + 1) % modulus;
        out.p := 0;
      else
        out.p := out.p + n;
      endif;
    else
      n := remaining - 2;
      if f < n then
        n := f;
      endif;
      remaining := remaining - (n + 2);
      if n = f then
        out.seq := (out.seq + 1) % modulus;
        out.p := 0;
      else
        out.p := n + 2;
      endif;
    endif;
  endwhile;
  return out;
end;

-- edge 6 update loop, with q and r as the divider delivers them
function update(start: wide_t; grant: grant_t; m: m_t; modulus: count_t): wide_t;
var
  out: wide_t;
  effective: count_t;
  q: count_t;
  r: count_t;
  e: count_t;
  frames: count_t;
  next_p: count_t;
begin
  if start.p > 0 & grant < 3 then
    return start;
  endif;
  if start.p > 0 then
    effective := grant - 2;
  else
    effective := grant;
  endif;
  q := effective / m;
  r := effective % m;
  e := start.p + r;
  if e >= m then
    next_p := e - m;
    frames := q + 1;
  else
    next_p := e;
    frames := q;
  endif;
  if next_p = 1 | next_p = 2 then
    next_p := 0;
  endif;
  out.p := next_p;
  out.seq := (start.seq + frames) % modulus;
  return out;
end;

function widen(c: ctx_t): wide_t;
var
  w: wide_t;
begin
  w.p := c.p;
  w.seq := c.seq;
  return w;
end;

function narrow(w: wide_t): ctx_t;
var
  c: ctx_t;
begin
  c.p := w.p;
  c.seq := w.seq;
  return c;
end;

-- row 0 has M = 4, row 1 has M = 5
function row_length(r: id_t): m_t;
begin
  return 4 + r;
end;

-- grants 2, 3 and 7 make p stay, advance, complete one frame and complete two
function grant_used(g: grant_t): boolean;
begin
  return g = 2 | g = 3 | g = 7;
end;

function same_row(a: row_t; b: row_t): boolean;
begin
  if a.valid != b.valid then
    return false;
  endif;
  return !a.valid | (a.tag = b.tag & a.m = b.m & a.ctx = b.ctx);
end;

function pipeline_empty(): boolean;
begin
  for k: stage_t do
    if stage[k].valid then
      return false;
    endif;
  endfor;
  return true;
end;

procedure clear_entry(var e: entry_t);
begin
  undefine e;
  e.valid := false;
end;

procedure clear_history();
begin
  for d: depth_t do
    undefine history[d];
    history[d].valid := false;
  endfor;
end;

-- newest history entry of the row, else the SRAM read
function forward(e: entry_t): ctx_t;
begin
  for d: depth_t do
    if history[d].valid & history[d].row = e.id then
      return history[d].ctx;
    endif;
  endfor;
  return e.row.ctx;
end;

-- an entry shadowed by a newer one of the same row is never selected again, so
-- its value is dropped to keep the state count down. a read of it would stop the
-- model with an undefined-value error.
procedure push_history(row: id_t; ctx: ctx_t);
begin
  for d := DEPTH-1 to 1 by -1 do
    history[d] := history[d-1];
  endfor;
  history[0].valid := true;
  history[0].row := row;
  history[0].ctx := ctx;
  for d := 1 to DEPTH-1 do
    if history[d].valid & history[d].row = row then
      undefine history[d].ctx;
    endif;
  endfor;
end;

procedure load_row(var r: row_t; tag: id_t);
begin
  r.valid := true;
  r.tag := tag;
  r.m := row_length(tag);
  r.ctx.p := 0;
  r.ctx.seq := 0;
end;

startstate "reset"
var
  start: wide_t;
begin
  -- loop arithmetic against the walk
  for m: m_t do
    for p := 0 to m - 1 do
      if p = 0 | p >= 3 then
        for g: grant_t do
          for s := CHECK_SEQ_MOD - 2 to CHECK_SEQ_MOD - 1 do
            start.p := p;
            start.seq := s;
            assert update(start, g, m, CHECK_SEQ_MOD) = walk(start, g, m, CHECK_SEQ_MOD)
              "update loop differs from the unit walk";
          endfor;
        endfor;
      endif;
    endfor;
  endfor;

  phase := 1;
  ready := false;
  for k: stage_t do
    clear_entry(stage[k]);
  endfor;
  clear_history();
  undefine write_static;
  load_row(sram[0], 0);
  undefine sram[1];
  sram[1].valid := false;
  reference := sram;
  accept_count := 0;
  ring_pending := false;
  undefine ring_op;
  undefine ring_row;
  ring_wait := 0;
end;

-- a ring memory command reaches the core side
ruleset op: ring_op_t; row: id_t do
  rule "ring request"
    !ring_pending
  ==>
  begin
    ring_pending := true;
    ring_op := op;
    ring_row := row;
    ring_wait := 0;
  end;
end;

-- offered = false: the framer offers nothing in this cycle
ruleset offered: boolean; id: id_t; grant: 2..7 do
  rule "core clock edge"
    (offered & ready & grant_used(grant)) | (!offered & id = 0 & grant = 2)
  ==>
  var
    next: array [stage_t] of entry_t;
    read_row: row_t;
    reads: boolean;
    writes: boolean;
    entering: entry_t;
    ring_access: boolean;
  begin
    reads := stage[0].valid;
    writes := stage[LAST_STAGE].valid;
    ring_access := ring_pending & !ready & pipeline_empty();
    assert !(reads & writes) "context SRAM read and write on one edge";
    assert !(ring_access & (reads | writes)) "ring access meets a pipeline access";

    -- edge 1 read sees the SRAM as it was before this edge
    if reads then
      read_row := sram[stage[0].id];
    endif;

    -- edge 8 write-back from the newest history entry
    if writes then
      alias e: stage[LAST_STAGE] do
        assert e.ticket = 0 "write-back out of acceptance order";
        assert history[0].valid "write-back without a history entry";
        sram[history[0].row] := write_static;
        sram[history[0].row].ctx := history[0].ctx;
        assert history[0].row = write_static.tag & sram[history[0].row].ctx = e.expect_end
          "context after update differs from the sequential reference";
        undefine write_static;
      endalias;
    endif;

    -- edges 1 to 7
    for k: stage_t do
      clear_entry(next[k]);
    endfor;
    for k := LAST_STAGE - 1 to 0 by -1 do
      if stage[k].valid then
        next[k+1] := stage[k];
        alias e: next[k+1] do
          if k + 1 = 1 then
            e.row := read_row;
          endif;

          if k + 1 = 2 then
            assert (e.row.valid & e.row.tag = e.id) = e.expect_hit "tag compare differs from the reference";
            if e.expect_hit then
              undefine e.expect_hit;
            else
              clear_entry(next[k+1]);
            endif;
          endif;

          if k + 1 = SELECT_EDGE & e.valid then
            e.start := forward(e);
            assert e.start = e.expect_start "start state differs from the sequential reference";
            undefine e.row.ctx;
            undefine e.expect_start;
          endif;

          if k + 1 = 6 & e.valid then
            push_history(e.id, narrow(update(widen(e.start), e.grant, e.row.m, SEQ_MOD)));
            write_static := e.row;
            undefine write_static.ctx;
            undefine e.id;
            undefine e.grant;
            undefine e.row;
            undefine e.start;
          endif;
        endalias;
      endif;
    endfor;

    -- edge 0 capture and the sequential reference
    if offered then
      undefine entering;
      entering.valid := true;
      entering.id := id;
      entering.grant := grant;
      entering.expect_hit := reference[id].valid & reference[id].tag = id;
      if entering.expect_hit then
        entering.expect_start := reference[id].ctx;
        reference[id].ctx := narrow(walk(widen(reference[id].ctx), grant, reference[id].m, SEQ_MOD));
        entering.expect_end := reference[id].ctx;
        entering.ticket := accept_count;
        accept_count := accept_count + 1;
      endif;
      next[0] := entering;
    endif;

    -- ring access on the drained pipeline, history cleared
    if ring_access then
      assert accept_count = 0 "ring access before every accepted update is written";
      if ring_op = RING_READ then
        assert same_row(sram[ring_row], reference[ring_row]) "ring read returns a stale context";
      else
        load_row(sram[ring_row], ring_row);
        reference[ring_row] := sram[ring_row];
      endif;
      clear_history();
      ring_pending := false;
      undefine ring_op;
      undefine ring_row;
      ring_wait := 0;
    elsif ring_pending then
      ring_wait := ring_wait + 1;
    endif;

    stage := next;
    phase := 1 - phase;
    ready := phase = 0 & !ring_pending;

    -- tickets count from the oldest update not yet written
    if writes then
      accept_count := accept_count - 1;
      for k: stage_t do
        if stage[k].valid & !isundefined(stage[k].ticket) then
          stage[k].ticket := stage[k].ticket - 1;
        endif;
      endfor;
    endif;
  end;
end;

invariant "ring access within ten cycles of its request"
  ring_wait <= RING_WAIT_MAX;

invariant "context SRAM equals the reference when nothing is in flight"
  pipeline_empty() -> forall r: id_t do same_row(sram[r], reference[r]) endforall;

invariant "structures enter on even cycles only"
  stage[0].valid -> phase = 1;
