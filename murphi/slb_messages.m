-- SIZES
const
  PORTS: 2;
  SLICES: 2;
  INDICES: 4;
  CELLS: 8;
  CACHE_DEPTH: 1;         -- 4 in the design, 1 here so the free list is used
  CELL_UNITS: 2;          -- a unit is 16 bytes
  MAX_UNITS: 4;
  KEEP_CELLS: 3;
  CUT_CELLS: 2;
  SEQS: 4;
  SNIPPETS: 2;            -- per port and run, to bound the state space

type
  port_t: 0..PORTS-1;
  slice_t: 0..SLICES-1;
  index_t: 0..INDICES-1;
  cell_t: 0..CELLS-1;
  unit_t: 0..CELL_UNITS-1;
  length_t: 0..MAX_UNITS;
  seq_t: 0..SEQS-1;
  count_t: 0..CELLS;
  credit_t: 0..CELLS+KEEP_CELLS;
  wide_t: 0..31;
  quota_t: 0..CELLS;
  depth_t: 0..CACHE_DEPTH;
  set_t: 0..1;

  owner_kind_t: enum { NEVER_USED, CACHED, FREE_LISTED, CUR, NXT, LISTED };

  owner_t: record
    kind: owner_kind_t;
    port: port_t;
  end;

  link_t: record
    next: cell_t;
    flushed: boolean;
    ends: boolean;
    end_offset: unit_t;
    length: length_t;
    length_valid: boolean;
  end;

  cell_write_t: record
    starts: boolean;
    start_offset: unit_t;
    start_seq: seq_t;
    ends: boolean;
    end_offset: unit_t;
    end_seq: seq_t;
    flushed: boolean;
  end;

  port_state_t: record
    open: boolean;
    seq: seq_t;             -- open snippet, or the next one
    remaining: length_t;    -- units not yet packed
    reserved: credit_t;     -- own cells reserved and not yet packed
    outstanding: credit_t;  -- committed less the freed count seen
    unseen_freed: count_t;  -- freed by the drain, not yet seen on cr_freed
    quota: quota_t;         -- quota in use as seen by the slicer
    fill: 0..1;             -- units in the partial cell
    partial: cell_write_t;  -- the partial cell, retained in outstanding
  end;

  start_copy_t: record
    valid: boolean;
    cell: cell_t;
    read: boolean;          -- the drain has already read the start cell
  end;

  pending_length_t: record
    valid: boolean;
    cell: cell_t;
    length: length_t;
  end;

  length_message_t: record
    valid: boolean;
    length: length_t;
  end;

  residue_t: record
    valid: boolean;
    length_valid: boolean;
    length: length_t;
  end;

var
  -- PORTS
  port: array [port_t] of port_state_t;
  true_length: array [port_t] of array [seq_t] of length_t;
  sent: array [port_t] of 0..SNIPPETS;

  -- CROSSBAR AND LIST MANAGER
  cur: array [port_t] of cell_t;
  nxt: array [port_t] of cell_t;
  last_slice: array [port_t] of slice_t;
  list_count: array [port_t] of count_t;
  count: array [port_t] of length_t;
  start_copy: array [port_t] of start_copy_t;
  pending: array [port_t] of pending_length_t;
  complete: array [port_t] of count_t;
  length_message: array [port_t] of length_message_t;

  -- SLICES
  never_used: array [slice_t] of 0..INDICES;
  cache: array [slice_t] of array [0..CACHE_DEPTH-1] of cell_t;
  cache_count: array [slice_t] of depth_t;
  free_head: array [slice_t] of cell_t;
  free_count: array [slice_t] of 0..INDICES;
  link: array [cell_t] of link_t;
  owner: array [cell_t] of owner_t;
  start_seq: array [cell_t] of seq_t;
  end_seq: array [cell_t] of seq_t;

  -- DRAIN
  walking: boolean;
  walk_port: port_t;
  walk_seq: seq_t;
  walk_first: boolean;
  head: array [port_t] of cell_t;
  residue: array [port_t] of residue_t;

  -- QUOTAS
  active: array [port_t] of quota_t;
  posted: array [port_t] of quota_t;
  quota_pending: boolean;
  quota_changed: boolean;  -- one activation per run

-- HELPERS
function cell_of(s: slice_t; i: index_t): cell_t;
begin
  return s * INDICES + i;
end;

function slice_of(c: cell_t): slice_t;
begin
  return c / INDICES;
end;

function next_seq(s: seq_t): seq_t;
begin
  return s + 1;
end;

function held(p: port_t): wide_t;
begin
  return 2 + port[p].outstanding;
end;

function true_held(p: port_t): wide_t;
begin
  return 2 + port[p].outstanding - port[p].unseen_freed;
end;

function quota_in_use(p: port_t): quota_t;
begin
  if quota_pending & posted[p] < active[p] then
    return posted[p];
  endif;
  return active[p];
end;

function credit(p: port_t): wide_t;
begin
  if port[p].quota > held(p) then
    return port[p].quota - held(p);
  endif;
  return 0;
end;

function slice_ready(s: slice_t): boolean;
begin
  return cache_count[s] > 0 | never_used[s] < INDICES;
end;

function set_quota(quota_set: set_t; p: port_t): quota_t;
begin
  if (quota_set = 0) = (p = 0) then
    return 6;
  endif;
  return 2;
end;

procedure clear_write(var w: cell_write_t);
begin
  undefine w;
  w.starts := false;
  w.ends := false;
  w.flushed := false;
end;

procedure set_owner(c: cell_t; k: owner_kind_t; p: port_t);
begin
  owner[c].kind := k;
  if k = CUR | k = NXT | k = LISTED then
    owner[c].port := p;
  else
    undefine owner[c].port;
  endif;
end;

procedure free_cell_fields(c: cell_t);
begin
  undefine link[c];
  undefine start_seq[c];
  undefine end_seq[c];
end;

procedure recycle(c: cell_t);
var s: slice_t;
begin
  s := slice_of(c);
  free_cell_fields(c);
  if cache_count[s] < CACHE_DEPTH then
    cache[s][cache_count[s]] := c;
    cache_count[s] := cache_count[s] + 1;
    set_owner(c, CACHED, 0);
  else
    if free_count[s] > 0 then
      link[c].next := free_head[s];
    endif;
    free_head[s] := c;
    free_count[s] := free_count[s] + 1;
    set_owner(c, FREE_LISTED, 0);
  endif;
end;

procedure take_cell(s: slice_t; p: port_t);
var c: cell_t;
begin
  if cache_count[s] > 0 then
    c := cache[s][cache_count[s] - 1];
    assert owner[c].kind = CACHED "allocated cell not in the cache";
    undefine cache[s][cache_count[s] - 1];
    cache_count[s] := cache_count[s] - 1;
  else
    c := cell_of(s, never_used[s]);
    assert owner[c].kind = NEVER_USED "never-used counter points at a used cell";
    never_used[s] := never_used[s] + 1;
  endif;
  set_owner(c, NXT, p);
  nxt[p] := c;
  last_slice[p] := s;
end;

procedure shift_write(var w: cell_write_t);
begin
  if w.starts then w.start_seq := w.start_seq - 1; endif;
  if w.ends then w.end_seq := w.end_seq - 1; endif;
end;

-- Sequence numbers are kept relative to the oldest snippet to keep states few
procedure renumber(p: port_t);
begin
  for c: cell_t do
    if owner[c].kind = LISTED & owner[c].port = p then
      if !isundefined(start_seq[c]) then start_seq[c] := start_seq[c] - 1; endif;
      if !isundefined(end_seq[c]) then end_seq[c] := end_seq[c] - 1; endif;
    endif;
  end;
  shift_write(port[p].partial);
  for q: seq_t do
    if q < SEQS - 1 & !isundefined(true_length[p][q + 1]) then
      true_length[p][q] := true_length[p][q + 1];
    else
      undefine true_length[p][q];
    endif;
  end;
  port[p].seq := port[p].seq - 1;
end;

-- RESET
startstate "reset"
begin
  for p: port_t do
    port[p].open := false;
    port[p].seq := 0;
    sent[p] := 0;
    undefine port[p].remaining;
    port[p].reserved := 0;
    port[p].outstanding := 0;
    port[p].unseen_freed := 0;
    port[p].quota := 4;
    port[p].fill := 0;
    clear_write(port[p].partial);
    for q: seq_t do
      undefine true_length[p][q];
    end;
    list_count[p] := 0;
    undefine count[p];
    start_copy[p].valid := false;
    undefine start_copy[p].cell;
    undefine start_copy[p].read;
    undefine pending[p];
    pending[p].valid := false;
    complete[p] := 0;
    undefine length_message[p];
    length_message[p].valid := false;
    undefine residue[p];
    residue[p].valid := false;
    active[p] := 4;
    undefine posted[p];
  end;
  quota_pending := false;
  quota_changed := false;

  for c: cell_t do
    set_owner(c, NEVER_USED, 0);
    free_cell_fields(c);
  end;
  for s: slice_t do
    never_used[s] := 2;
    cache_count[s] := 0;
    undefine cache[s];
    undefine free_head[s];
    free_count[s] := 0;
  end;

  -- Port p starts on slice p, nxt on the other slice
  cur[0] := cell_of(0, 0);
  nxt[0] := cell_of(1, 0);
  cur[1] := cell_of(1, 1);
  nxt[1] := cell_of(0, 1);
  last_slice[0] := 1;
  last_slice[1] := 0;
  for p: port_t do
    set_owner(cur[p], CUR, p);
    set_owner(nxt[p], NXT, p);
    head[p] := cur[p];
  end;

  walking := false;
  undefine walk_port;
  undefine walk_seq;
  undefine walk_first;
end;

-- SLICER
ruleset p: port_t; keep: boolean; units: 2..MAX_UNITS do
  rule "first beat"
    !port[p].open & sent[p] < SNIPPETS &
    (keep = (units = MAX_UNITS)) &
    credit(p) >= (keep ? KEEP_CELLS : CUT_CELLS)
  ==>
  var reserve: credit_t;
  begin
    reserve := keep ? KEEP_CELLS : CUT_CELLS;
    port[p].open := true;
    sent[p] := sent[p] + 1;
    port[p].remaining := units;
    port[p].reserved := reserve;
    port[p].outstanding := port[p].outstanding + reserve;
    true_length[p][port[p].seq] := units;
  end;
end;

ruleset p: port_t do
  rule "see freed count"
    port[p].unseen_freed > 0
  ==>
  begin
    port[p].outstanding := port[p].outstanding - port[p].unseen_freed;
    port[p].unseen_freed := 0;
  end;

  rule "see quota"
    port[p].quota != quota_in_use(p)
  ==>
  begin
    port[p].quota := quota_in_use(p);
  end;
end;

-- CROSSBAR
procedure write_cell(p: port_t; w: cell_write_t);
var c: cell_t;
var one_cell: boolean;
begin
  c := cur[p];
  assert owner[c].kind = CUR & owner[c].port = p "cell written while not the port's cur";
  one_cell := w.starts & w.start_offset = 0 & w.ends;

  link[c].next := nxt[p];
  link[c].flushed := w.flushed;
  link[c].ends := w.ends;
  if w.ends then
    link[c].end_offset := w.end_offset;
  endif;
  link[c].length_valid := false;
  if one_cell then
    link[c].length := w.end_offset + 1;
    link[c].length_valid := true;
  endif;
  if w.starts then start_seq[c] := w.start_seq; endif;
  if w.ends then end_seq[c] := w.end_seq; endif;

  -- Snippet length from the fill count
  if one_cell then
    complete[p] := complete[p] + 1;
    undefine count[p];
  else
    if w.ends then
      assert start_copy[p].valid "snippet end without a start";
      assert !pending[p].valid "second pending length write";
      count[p] := count[p] + w.end_offset + 1;
      if start_copy[p].read then
        assert !length_message[p].valid "second length message in flight";
        length_message[p].valid := true;
        length_message[p].length := count[p];
      else
        pending[p].valid := true;
        pending[p].cell := start_copy[p].cell;
        pending[p].length := count[p];
      endif;
      start_copy[p].valid := false;
      undefine start_copy[p].cell;
      undefine start_copy[p].read;
      undefine count[p];
    elsif !w.starts then
      count[p] := count[p] + CELL_UNITS;
    endif;
    if w.starts then
      start_copy[p].valid := true;
      start_copy[p].cell := c;
      start_copy[p].read := false;
      count[p] := CELL_UNITS - w.start_offset;
    endif;
  endif;

  set_owner(c, LISTED, p);
  list_count[p] := list_count[p] + 1;
  cur[p] := nxt[p];
  set_owner(cur[p], CUR, p);
  undefine nxt[p];
end;

-- Next slice in the rotation, or the other one if it has no cell
procedure allocate(p: port_t);
var s: slice_t;
begin
  s := (last_slice[p] + 1) % SLICES;
  if !slice_ready(s) then
    s := last_slice[p];
  endif;
  if slice_ready(s) then
    take_cell(s, p);
  endif;
end;

ruleset p: port_t do
  rule "allocate nxt"
    isundefined(nxt[p]) &
    (slice_ready(0) | slice_ready(1))
  ==>
  begin
    allocate(p);
  end;
end;

-- PACKER
-- A cell is written as soon as it is packed, because the cell queue adds no ordering here
function writes_cell(p: port_t): boolean;
begin
  return port[p].remaining >= CELL_UNITS - port[p].fill;
end;

function ends_in_cell(p: port_t): boolean;
begin
  return port[p].fill = 1 | port[p].remaining <= CELL_UNITS - port[p].fill;
end;

ruleset p: port_t do
  rule "pack cell"
    port[p].open &
    (writes_cell(p) ->
      !isundefined(nxt[p]) & (ends_in_cell(p) -> !pending[p].valid))
  ==>
  var room: 1..CELL_UNITS;
  var w: cell_write_t;
  begin
    room := CELL_UNITS - port[p].fill;
    if port[p].fill = 1 then
      w := port[p].partial;
    else
      clear_write(w);
    endif;
    if port[p].fill = 1 | port[p].remaining = true_length[p][port[p].seq] then
      w.starts := true;
      w.start_offset := port[p].fill;
      w.start_seq := port[p].seq;
    endif;

    -- The boundary cell was counted by the snippet that ended in it
    if port[p].fill = 0 then
      assert port[p].reserved > 0 "reservation too small";
      port[p].reserved := port[p].reserved - 1;
    endif;

    if port[p].remaining >= room then
      port[p].remaining := port[p].remaining - room;
      if port[p].remaining = 0 then
        w.ends := true;
        w.end_offset := CELL_UNITS - 1;
        w.end_seq := port[p].seq;
      endif;
      port[p].fill := 0;
      clear_write(port[p].partial);
      write_cell(p, w);
      allocate(p);
    else
      w.ends := true;
      w.end_offset := port[p].remaining - 1;
      w.end_seq := port[p].seq;
      port[p].remaining := 0;
      port[p].fill := 1;
      port[p].partial := w;
    endif;

    -- Snippet end: keep the partial cell counted, release the rest
    if port[p].remaining = 0 then
      port[p].outstanding := port[p].outstanding - port[p].reserved;
      port[p].reserved := 0;
      port[p].open := false;
      undefine port[p].remaining;
      port[p].seq := next_seq(port[p].seq);
    endif;
  end;

  rule "flush"
    !port[p].open & port[p].fill = 1 &
    !isundefined(nxt[p]) & !pending[p].valid
  ==>
  var w: cell_write_t;
  begin
    w := port[p].partial;
    w.flushed := true;
    port[p].fill := 0;
    clear_write(port[p].partial);
    write_cell(p, w);
    allocate(p);
  end;
end;

-- LIST MANAGER
ruleset p: port_t do
  rule "length write"
    pending[p].valid
  ==>
  var c: cell_t;
  begin
    c := pending[p].cell;
    assert owner[c].kind = LISTED & owner[c].port = p "length written to a cell the port does not own";
    link[c].length := pending[p].length;
    link[c].length_valid := true;
    complete[p] := complete[p] + 1;
    undefine pending[p];
    pending[p].valid := false;
  end;

  rule "length to drain"
    length_message[p].valid
  ==>
  begin
    assert residue[p].valid & !residue[p].length_valid "unexpected length message";
    residue[p].length := length_message[p].length;
    residue[p].length_valid := true;
    complete[p] := complete[p] + 1;
    undefine length_message[p];
    length_message[p].valid := false;
  end;
end;

ruleset s: slice_t do
  rule "refill cache"
    cache_count[s] < CACHE_DEPTH & free_count[s] > 0
  ==>
  var c: cell_t;
  begin
    c := free_head[s];
    assert owner[c].kind = FREE_LISTED "free list points at a cell in use";
    free_count[s] := free_count[s] - 1;
    if free_count[s] > 0 then
      free_head[s] := link[c].next;
    else
      undefine free_head[s];
    endif;
    undefine link[c];
    cache[s][cache_count[s]] := c;
    cache_count[s] := cache_count[s] + 1;
    set_owner(c, CACHED, 0);
  end;
end;

-- DRAIN
ruleset p: port_t do
  rule "take snippet"
    !walking & complete[p] > 0
  ==>
  begin
    complete[p] := complete[p] - 1;
    walking := true;
    walk_port := p;
    walk_seq := 0;
    walk_first := !residue[p].valid;
    if residue[p].valid then
      assert residue[p].length_valid "snippet taken before its length is known";
      assert residue[p].length = true_length[p][walk_seq] "wrong snippet length at the drain";
      undefine residue[p];
      residue[p].valid := false;
    endif;
  end;
end;

rule "read cell"
  walking
==>
var p: port_t;
var c: cell_t;
var done: boolean;
begin
  done := false;
  p := walk_port;
  c := head[p];
  assert owner[c].kind = LISTED & owner[c].port = p "drain read a cell not in the port list";
  assert list_count[p] > 0 "drain read past the port list";

  if walk_first then
    assert !isundefined(start_seq[c]) & start_seq[c] = walk_seq "snippets out of order";
    assert link[c].length_valid "start cell read without its length";
    assert link[c].length = true_length[p][walk_seq] "wrong snippet length at the drain";
    walk_first := false;
  endif;

  -- A boundary cell starts the next snippet of this port
  if link[c].ends then
    assert !isundefined(end_seq[c]) & end_seq[c] = walk_seq "snippet end mismatch";
    if !link[c].flushed & link[c].end_offset < CELL_UNITS - 1 then
      assert !isundefined(start_seq[c]) & start_seq[c] = next_seq(walk_seq) "boundary cell without a start";
      residue[p].valid := true;
      residue[p].length_valid := link[c].length_valid;
      if link[c].length_valid then
        residue[p].length := link[c].length;
      endif;
    endif;
    walking := false;
    undefine walk_port;
    undefine walk_seq;
    undefine walk_first;
    done := true;
  else
    assert isundefined(end_seq[c]) ? true : end_seq[c] != walk_seq "missed snippet end";
  endif;

  -- The read frees the cell and cancels a pending length write to it
  head[p] := link[c].next;
  list_count[p] := list_count[p] - 1;
  if pending[p].valid & pending[p].cell = c then
    assert !length_message[p].valid "second length message in flight";
    length_message[p].valid := true;
    length_message[p].length := pending[p].length;
    undefine pending[p];
    pending[p].valid := false;
  endif;
  if start_copy[p].valid & start_copy[p].cell = c then
    start_copy[p].read := true;
  endif;
  recycle(c);
  port[p].unseen_freed := port[p].unseen_freed + 1;
  if done then
    renumber(p);
  endif;
end;

-- QUOTA SETS
ruleset quota_set: set_t do
  rule "post quota set"
    !quota_changed &
    (quota_pending ? posted[0] != set_quota(quota_set, 0) : true)
  ==>
  begin
    for p: port_t do
      posted[p] := set_quota(quota_set, p);
    end;
    quota_pending := true;
  end;
end;

rule "activate quota set"
  quota_pending &
  (forall p: port_t do port[p].quota = quota_in_use(p) end) &
  (posted[0] > held(0) ? posted[0] : held(0)) + (posted[1] > held(1) ? posted[1] : held(1)) <= CELLS
==>
begin
  for p: port_t do
    active[p] := posted[p];
  end;
  undefine posted;
  quota_pending := false;
  quota_changed := true;
end;

-- OWNERSHIP
function owners_consistent(): boolean;
var n: array [cell_t] of 0..7;
var x: cell_t;
begin
  for c: cell_t do
    n[c] := 0;
  end;
  for p: port_t do
    n[cur[p]] := n[cur[p]] + 1;
    if !isundefined(nxt[p]) then n[nxt[p]] := n[nxt[p]] + 1; endif;
    x := head[p];
    for k: 1..CELLS do
      if k <= list_count[p] then
        n[x] := n[x] + 1;
        if isundefined(link[x].next) then return false; endif;
        x := link[x].next;
      endif;
    end;
    if x != cur[p] then return false; endif;
  end;
  for s: slice_t do
    for k: 0..CACHE_DEPTH-1 do
      if k < cache_count[s] then n[cache[s][k]] := n[cache[s][k]] + 1; endif;
    end;
    if free_count[s] > 0 then
      x := free_head[s];
      for k: 1..INDICES do
        if k <= free_count[s] then
          n[x] := n[x] + 1;
          if k < free_count[s] then
            if isundefined(link[x].next) then return false; endif;
            x := link[x].next;
          endif;
        endif;
      end;
    endif;
    for i: index_t do
      if i >= never_used[s] then n[cell_of(s, i)] := n[cell_of(s, i)] + 1; endif;
    end;
  end;
  return forall c: cell_t do n[c] = 1 end;
end;

invariant "every cell has exactly one owner and every list ends at cur"
  owners_consistent();

-- CREDIT
function listed(p: port_t): count_t;
var n: count_t;
begin
  n := 0;
  for c: cell_t do
    if owner[c].kind = LISTED & owner[c].port = p then n := n + 1; endif;
  end;
  return n;
end;

invariant "held counts exactly the cells written, packed and reserved"
  forall p: port_t do
    true_held(p) = 2 + listed(p) + port[p].reserved + port[p].fill
  end;

invariant "ports never hold more cells than exist"
  true_held(0) + true_held(1) <= CELLS;

invariant "slicer quota never above the quota in use"
  forall p: port_t do port[p].quota <= active[p] end;

-- PROGRESS
liveness "every snippet drains"
  forall p: port_t do
    !port[p].open & port[p].fill = 0 & list_count[p] = 0
  end & !walking;

liveness "nxt is always allocated again"
  forall p: port_t do !isundefined(nxt[p]) end;
