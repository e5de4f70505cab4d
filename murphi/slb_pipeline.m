-- SIZES
const
  PORTS: 2;
  SLICES: 2;
  INDICES: 5;             -- at 4 the credit never lets two cells wait in one stage
  CELLS: 10;
  CACHE_DEPTH: 1;         -- 4 in the design, 1 here so the free list is used
  CELL_UNITS: 2;          -- a unit is 16 bytes
  MAX_UNITS: 3;
  CUT_CELLS: 2;
  SEQS: 3;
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
  wide_t: 0..31;
  depth_t: 0..CACHE_DEPTH;
  entry_t: 0..1;          -- write stage entry
  action_t: 0..3;         -- idle, pack or flush, first beat of 2 units, first beat of 3 units
  take_t: 0..PORTS;       -- 0 no take, else take port - 1
  mask_t: array [slice_t] of boolean;

  owner_kind_t: enum { NEVER_USED, CACHED, FREE_LISTED, PUSHING, CUR, NXT, LISTED };
  length_kind_t: enum { LENGTH_DONE, LENGTH_SEND, LENGTH_REWRITE };
  slot_t: 0..1;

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

  stage_entry_t: record
    cell: cell_t;
    port: port_t;
    link: link_t;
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
    seq: seq_t;
    remaining: length_t;
    reserved: wide_t;
    outstanding: wide_t;
    fill: 0..1;
    partial: cell_write_t;
    cw_valid: boolean;
    cw: cell_write_t;
  end;

  start_copy_t: record
    valid: boolean;
    cell: cell_t;
    read: boolean;
  end;

  pending_length_t: record
    valid: boolean;
    kind: length_kind_t;
    cell: cell_t;           -- start cell, for a rewrite
    length: length_t;
    wait: mask_t;           -- slices whose stage held cells of the port at the end cell's grant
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

  pop_t: record
    valid: boolean;
    cell: cell_t;
    next: cell_t;
  end;

var
  -- PORTS
  port: array [port_t] of port_state_t;
  true_length: array [port_t] of array [seq_t] of length_t;
  sent: array [port_t] of 0..SNIPPETS;

  -- CROSSBAR
  cur: array [port_t] of cell_t;
  nxt: array [port_t] of cell_t;
  last_slice: array [port_t] of slice_t;
  priority: array [slice_t] of port_t;

  -- LIST MANAGER
  list_count: array [port_t] of count_t;
  count: array [port_t] of length_t;
  start_copy: array [port_t] of start_copy_t;
  pending: array [port_t] of array [slot_t] of pending_length_t;  -- slot 0 is the front
  complete: array [port_t] of count_t;
  length_message: array [port_t] of length_message_t;

  -- SLICES
  stage_full: array [slice_t] of array [entry_t] of boolean;
  stage: array [slice_t] of array [entry_t] of stage_entry_t;
  older: array [slice_t] of entry_t;      -- defined while both entries are full
  never_used: array [slice_t] of 0..INDICES;
  cache: array [slice_t] of array [0..CACHE_DEPTH-1] of cell_t;
  cache_count: array [slice_t] of depth_t;
  free_head: array [slice_t] of cell_t;
  free_count: array [slice_t] of 0..INDICES;
  push: array [slice_t] of cell_t;        -- freed cell waiting for a free-list push
  pop: array [slice_t] of pop_t;          -- free-list pop, read issued last cycle
  link: array [cell_t] of link_t;         -- link RAM contents
  owner: array [cell_t] of owner_t;
  start_seq: array [cell_t] of seq_t;
  end_seq: array [cell_t] of seq_t;

  -- DRAIN
  walking: boolean;
  walk_port: port_t;
  walk_first: boolean;
  head: array [port_t] of cell_t;
  residue: array [port_t] of residue_t;
  read_issued: boolean;                   -- link entry of last cycle's read arrives now
  read_link: link_t;

-- HELPERS
function cell_of(s: slice_t; i: index_t): cell_t;
begin
  return s * INDICES + i;
end;

function slice_of(c: cell_t): slice_t;
begin
  return c / INDICES;
end;

function true_held(p: port_t): wide_t;
begin
  return 2 + port[p].outstanding;
end;

function in_stage(c: cell_t): boolean;
begin
  for t: slice_t do
    for e: entry_t do
      if stage_full[t][e] & stage[t][e].cell = c then
        return true;
      endif;
    end;
  end;
  return false;
end;

procedure clear_write(var w: cell_write_t);
begin
  undefine w;
  w.starts := false;
  w.ends := false;
  w.flushed := false;
end;

procedure clear_pending(p: port_t);
begin
  undefine pending[p];
  pending[p][0].valid := false;
  pending[p][1].valid := false;
end;

-- The front leaves and the entry behind it moves up
procedure pop_pending(p: port_t);
begin
  pending[p][0] := pending[p][1];
  undefine pending[p][1];
  pending[p][1].valid := false;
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
  shift_write(port[p].cw);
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
    undefine port[p].remaining;
    port[p].reserved := 0;
    port[p].outstanding := 0;
    port[p].fill := 0;
    clear_write(port[p].partial);
    port[p].cw_valid := false;
    clear_write(port[p].cw);
    undefine true_length[p];
    sent[p] := 0;
    list_count[p] := 0;
    undefine count[p];
    undefine start_copy[p];
    start_copy[p].valid := false;
    clear_pending(p);
    complete[p] := 0;
    undefine length_message[p];
    length_message[p].valid := false;
    undefine residue[p];
    residue[p].valid := false;
  end;

  for c: cell_t do
    set_owner(c, NEVER_USED, 0);
    free_cell_fields(c);
  end;
  for s: slice_t do
    for e: entry_t do
      stage_full[s][e] := false;
    end;
    undefine stage[s];
    undefine older[s];
    never_used[s] := 2;
    undefine cache[s];
    cache_count[s] := 0;
    undefine free_head[s];
    free_count[s] := 0;
    undefine push[s];
    undefine pop[s];
    pop[s].valid := false;
    priority[s] := 0;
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
  undefine walk_first;
  read_issued := false;
  undefine read_link;
end;

-- PACKER
procedure packer(p: port_t; action: action_t);
var room: 1..CELL_UNITS;
var w: cell_write_t;
var units: length_t;
var held_sum: wide_t;
begin
  -- First beat: cut decision, reserved from one shared pool
  if action >= 2 then
    held_sum := true_held(0) + true_held(1);
    if !port[p].open & sent[p] < SNIPPETS & held_sum + CUT_CELLS <= CELLS then
      units := action;
      port[p].open := true;
      sent[p] := sent[p] + 1;
      port[p].remaining := units;
      port[p].reserved := CUT_CELLS;
      port[p].outstanding := port[p].outstanding + CUT_CELLS;
      true_length[p][port[p].seq] := units;
    endif;
    return;
  endif;

  if action = 0 | port[p].cw_valid then
    return;
  endif;

  -- Flush
  if !port[p].open then
    if port[p].fill = 1 then
      port[p].cw := port[p].partial;
      port[p].cw.flushed := true;
      port[p].cw_valid := true;
      port[p].fill := 0;
      clear_write(port[p].partial);
    endif;
    return;
  endif;

  -- Pack one cell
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
    port[p].cw_valid := true;
    port[p].cw := w;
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
    port[p].seq := port[p].seq + 1;
  endif;
end;

-- GRANT
-- The cell leaves its port's write buffer into the slice's free stage entry,
-- and the list manager's bookkeeping is done at this edge. The drain's read in
-- this cycle counts as a read of the start cell, because the read flag is
-- registered and would miss it.
procedure grant_cell(p: port_t; wait: mask_t; drain_cell: cell_t; drain_reads: boolean);
var c: cell_t;
var t: slice_t;
var e: entry_t;
var w: cell_write_t;
var one_cell: boolean;
var start_read: boolean;
var slot: slot_t;
begin
  c := cur[p];
  t := slice_of(c);
  w := port[p].cw;
  assert owner[c].kind = CUR & owner[c].port = p "cell granted while not the port's cur";
  one_cell := w.starts & w.start_offset = 0 & w.ends;

  -- Free entry from registers
  if stage_full[t][0] then
    e := 1;
  else
    e := 0;
  endif;
  assert !stage_full[t][e] "stage entry loaded while full";
  stage_full[t][e] := true;
  stage[t][e].cell := c;
  stage[t][e].port := p;
  stage[t][e].link.next := nxt[p];
  stage[t][e].link.flushed := w.flushed;
  stage[t][e].link.ends := w.ends;
  if w.ends then
    stage[t][e].link.end_offset := w.end_offset;
  endif;
  stage[t][e].link.length_valid := false;
  if one_cell then
    stage[t][e].link.length := w.end_offset + 1;
    stage[t][e].link.length_valid := true;
  endif;
  if w.starts then start_seq[c] := w.start_seq; endif;
  if w.ends then end_seq[c] := w.end_seq; endif;

  -- Length queue entry for every end cell, in the first free slot
  if w.ends then
    assert !pending[p][1].valid "length queue overflow";
    slot := pending[p][0].valid ? 1 : 0;
    pending[p][slot].valid := true;
    pending[p][slot].wait := wait;
  endif;
  if one_cell then
    pending[p][slot].kind := LENGTH_DONE;
    undefine count[p];
  else
    if w.ends then
      assert start_copy[p].valid "snippet end without a start";
      count[p] := count[p] + w.end_offset + 1;
      pending[p][slot].length := count[p];
      start_read := start_copy[p].read | (drain_reads & drain_cell = start_copy[p].cell);
      if start_read then
        cover "end cell granted as the drain reads its start cell" !start_copy[p].read;
        pending[p][slot].kind := LENGTH_SEND;
      else
        pending[p][slot].kind := LENGTH_REWRITE;
        pending[p][slot].cell := start_copy[p].cell;
      endif;
      undefine start_copy[p];
      start_copy[p].valid := false;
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
  port[p].cw_valid := false;
  clear_write(port[p].cw);
end;

-- STAGE WRITE
procedure write_stage(t: slice_t; e: entry_t);
var c: cell_t;
begin
  c := stage[t][e].cell;
  assert owner[c].kind = LISTED & owner[c].port = stage[t][e].port "stage holds a cell its port does not own";
  link[c] := stage[t][e].link;
  stage_full[t][e] := false;
  undefine stage[t][e];
end;

-- ALLOCATION
procedure allocate(p: port_t; var taken: array [slice_t] of boolean);
var s: slice_t;
var c: cell_t;
var found: boolean;
begin
  found := false;
  for k: 1..SLICES do
    s := (last_slice[p] + k) % SLICES;
    if !found & !taken[s] & (cache_count[s] > 0 | never_used[s] < INDICES) then
      found := true;
      taken[s] := true;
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
    endif;
  end;
end;

-- ONE CORE CYCLE
-- The guard leaves out choices that act exactly as the idle choice: a take of a port
-- with nothing complete or while a snippet is being walked, a pack or flush with no
-- bytes, and a first beat on an open or spent port.
function useful(p: port_t; action: action_t): boolean;
begin
  switch action
  case 0:
    return true;
  case 1:
    return port[p].open | port[p].fill = 1;
  else
    return !port[p].open & sent[p] < SNIPPETS;
  endswitch;
end;

ruleset action0: action_t; action1: action_t; take: take_t do
  rule "cycle"
    useful(0, action0) & useful(1, action1) &
    (take = 0 | (complete[take - 1] > 0 & (!walking | (read_issued & read_link.ends))))
  ==>
  var p: port_t;
  var c: cell_t;
  var s: slice_t;
  var drain_reads: boolean;
  var drain_cell: cell_t;
  var link_arrives: boolean;
  var arrived_end: boolean;
  var arrived_next: cell_t;
  var last_port: port_t;
  var stay: boolean;
  var go: boolean;
  var follow: boolean;
  var walk_other: boolean;
  var other_known: boolean;
  var drain_select: mask_t;
  var busy: mask_t;
  var taken: mask_t;
  var stage_busy: mask_t;
  var room: mask_t;
  var write_entry: array [slice_t] of entry_t;
  var full_before: array [slice_t] of array [entry_t] of boolean;
  var holding: array [port_t] of mask_t;
  var wait: mask_t;
  var requests: array [port_t] of boolean;
  var winner: port_t;
  var freed: boolean;
  var freed_cell: cell_t;
  var mark_read: boolean;
  var popped: array [slice_t] of pop_t;
  var was_pending: array [port_t] of array [slot_t] of boolean;
  var settled: array [port_t] of array [slot_t] of boolean;
  var popped_front: array [port_t] of boolean;
  begin
    -- REGISTERS AT THE START OF THE CYCLE
    for q: port_t do
      for k: slot_t do
        was_pending[q][k] := pending[q][k].valid;
        settled[q][k] := pending[q][k].valid & forall t: slice_t do !pending[q][k].wait[t] end;
      end;
    end;
    for t: slice_t do
      full_before[t] := stage_full[t];
      stage_busy[t] := stage_full[t][0] | stage_full[t][1];
      room[t] := !(stage_full[t][0] & stage_full[t][1]);
      if stage_full[t][0] & stage_full[t][1] then
        write_entry[t] := older[t];
      elsif stage_full[t][1] then
        write_entry[t] := 1;
      else
        write_entry[t] := 0;
      endif;
      for q: port_t do
        holding[q][t] := (stage_full[t][0] & stage[t][0].port = q) | (stage_full[t][1] & stage[t][1].port = q);
      end;
      taken[t] := false;
      popped[t] := pop[t];
      undefine pop[t];
      pop[t].valid := false;
    end;
    drain_reads := false;
    undefine drain_cell;
    freed := false;
    undefine freed_cell;
    mark_read := false;

    -- LINK ENTRY OF LAST READ
    link_arrives := read_issued;
    arrived_end := false;
    undefine arrived_next;
    undefine last_port;
    if read_issued then
      p := walk_port;
      arrived_end := read_link.ends;
      arrived_next := read_link.next;
      last_port := p;
      if read_link.ends then
        if !read_link.flushed & read_link.end_offset < CELL_UNITS - 1 then
          residue[p].valid := true;
          residue[p].length_valid := read_link.length_valid;
          if read_link.length_valid then
            residue[p].length := read_link.length;
          endif;
        endif;
        walking := false;
        undefine walk_port;
        undefine walk_first;
        renumber(p);
      endif;
      read_issued := false;
      undefine read_link;
    endif;

    -- LENGTH MESSAGE INTO DRAIN
    -- The message can come with the link entry of the boundary cell that starts its
    -- snippet, so it is applied after that entry and ahead of the take.
    for q: port_t do
      if length_message[q].valid then
        assert residue[q].valid & !residue[q].length_valid "unexpected length message";
        residue[q].length := length_message[q].length;
        residue[q].length_valid := true;
        undefine length_message[q];
        length_message[q].valid := false;
      endif;
    end;

    -- TAKE
    -- Taking the same port at a snippet end follows the link entry (dr_walk_stay).
    stay := false;
    if !walking & take > 0 then
      p := take - 1;
      if complete[p] > 0 then
        complete[p] := complete[p] - 1;
        walking := true;
        walk_port := p;
        walk_first := !residue[p].valid;
        stay := link_arrives & arrived_end & p = last_port;
        if residue[p].valid then
          assert residue[p].length_valid "snippet taken before its length is known";
          assert residue[p].length = true_length[p][0] "wrong snippet length at the drain";
          undefine residue[p];
          residue[p].valid := false;
        endif;
      endif;
    endif;

    -- DRAIN TERMS AND SLICE DECODE
    -- The drain waits while the slice it would read has a freed cell waiting and a full
    -- cache, to avoid losing the cell it would free.
    go := true;
    if walking then
      s := slice_of(head[walk_port]);
      go := isundefined(push[s]) | cache_count[s] < CACHE_DEPTH;
    endif;
    -- A read that does not follow the link entry takes its cell from registers
    -- (dr_walk_cell), which cannot yet hold the next pointer arriving in this cycle.
    follow := link_arrives & (!arrived_end | stay);
    walk_other := go & walking & !follow;
    other_known := walking & !(link_arrives & walk_port = last_port);
    for t: slice_t do
      if follow then
        drain_select[t] := go & slice_of(arrived_next) = t;
      else
        drain_select[t] := walk_other & other_known & slice_of(head[walk_port]) = t;
      endif;
    end;

    -- DRAIN READ
    if walking & !go then
      cover "drain waits for a push" true;
    elsif walking then
      p := walk_port;
      c := head[p];
      assert owner[c].kind = LISTED & owner[c].port = p "drain read a cell not in the port list";
      assert !in_stage(c) "drain read a cell still in a write stage";
      if follow then
        assert c = arrived_next "drain read differs from the link entry it follows";
      endif;
      if walk_first then
        assert !isundefined(start_seq[c]) & start_seq[c] = 0 "snippets out of order";
        assert link[c].length_valid "start cell read without its length";
        assert link[c].length = true_length[p][0] "wrong snippet length at the drain";
        walk_first := false;
      endif;
      if link[c].ends then
        assert !isundefined(end_seq[c]) & end_seq[c] = 0 "snippet end mismatch";
        if !link[c].flushed & link[c].end_offset < CELL_UNITS - 1 then
          assert !isundefined(start_seq[c]) & start_seq[c] = 1 "boundary cell without a start";
        endif;
      else
        assert isundefined(end_seq[c]) ? true : end_seq[c] != 0 "missed snippet end";
      endif;

      read_issued := true;
      read_link := link[c];
      head[p] := link[c].next;
      list_count[p] := list_count[p] - 1;
      drain_reads := true;
      drain_cell := c;

      -- A queued rewrite of the cell being freed goes to the drain instead
      -- only the front can hold it
      assert !(pending[p][1].valid & pending[p][1].kind = LENGTH_REWRITE & pending[p][1].cell = c)
        "drain read the start cell of a length queue entry behind the front";
      if pending[p][0].valid & pending[p][0].kind = LENGTH_REWRITE & pending[p][0].cell = c then
        pending[p][0].kind := LENGTH_SEND;
        undefine pending[p][0].cell;
        cover "queued rewrite cancelled by a drain read" true;
      endif;
      mark_read := start_copy[p].valid & start_copy[p].cell = c;

      free_cell_fields(c);
      undefine owner[c];
      owner[c].kind := PUSHING;
      port[p].outstanding := port[p].outstanding - 1;
      freed := true;
      freed_cell := c;
    endif;
    for t: slice_t do
      assert drain_select[t] = (drain_reads & slice_of(drain_cell) = t) "slice decode differs from the drain's read";
    end;

    -- NXT ALLOCATION
    -- A port without nxt takes a cell in the cycle of its grant.
    for q: port_t do
      if isundefined(nxt[q]) then
        allocate(q, taken);
      endif;
    end;

    -- GRANTS
    -- Requests come from registers. The arbiter moves on at every pick, and a pick
    -- is dropped when the stage has no free entry or the port no cell for next.
    for t: slice_t do
      for q: port_t do
        requests[q] := port[q].cw_valid & slice_of(cur[q]) = t & (port[q].cw.ends -> !was_pending[q][1]);
      end;
      if requests[0] | requests[1] then
        if requests[0] & requests[1] then
          winner := priority[t];
        elsif requests[0] then
          winner := 0;
        else
          winner := 1;
        endif;
        priority[t] := 1 - winner;
        if room[t] & !isundefined(nxt[winner]) then
          for u: slice_t do
            wait[u] := holding[winner][u] | u = t;
          end;
          grant_cell(winner, wait, drain_cell, drain_reads);
        endif;
      endif;
    end;
    if mark_read & start_copy[walk_port].valid & start_copy[walk_port].cell = drain_cell then
      start_copy[walk_port].read := true;
    endif;

    -- STAGE WRITES
    -- The older entry goes into the macros unless the drain owns the slice.
    for t: slice_t do
      if stage_busy[t] & !drain_select[t] then
        assert !(drain_reads & slice_of(drain_cell) = t) "stage written in a cycle the drain reads the slice";
        write_stage(t, write_entry[t]);
      elsif stage_busy[t] then
        cover "stage held by the drain" true;
      endif;
      if stage_full[t][0] & stage_full[t][1] then
        if !(full_before[t][0] & full_before[t][1]) then
          older[t] := full_before[t][0] ? 0 : 1;
        endif;
        cover "both stage entries full" true;
      else
        undefine older[t];
      endif;
      busy[t] := drain_select[t] | stage_busy[t];
    end;

    -- FREE-LIST PUSH
    for t: slice_t do
      if !busy[t] & !isundefined(push[t]) & !popped[t].valid then
        c := push[t];
        if free_count[t] > 0 then
          link[c].next := free_head[t];
        endif;
        free_head[t] := c;
        free_count[t] := free_count[t] + 1;
        set_owner(c, FREE_LISTED, 0);
        undefine push[t];
        busy[t] := true;
      endif;
    end;

    -- LENGTH QUEUE
    -- An entry acts once its mask is empty. A mask bit clears at the end of a cycle
    -- in which that slice's stage held no cell of the port, so an entry acts two
    -- cycles after its last cell is written at the earliest. The front goes first.
    -- The entry behind it may then be rewritten on a free slice, ahead of the
    -- front, and waits as done. Only the front completes.
    for q: port_t do
      popped_front[q] := false;
      if was_pending[q][0] & settled[q][0] & pending[q][0].valid then
        switch pending[q][0].kind
        case LENGTH_DONE:
          complete[q] := complete[q] + 1;
          popped_front[q] := true;
        case LENGTH_SEND:
          assert !length_message[q].valid "second length message in flight";
          length_message[q].valid := true;
          length_message[q].length := pending[q][0].length;
          complete[q] := complete[q] + 1;
          popped_front[q] := true;
        case LENGTH_REWRITE:
          c := pending[q][0].cell;
          s := slice_of(c);
          if !busy[s] then
            assert owner[c].kind = LISTED & owner[c].port = q "length written to a cell the port does not own";
            assert !in_stage(c) "length rewritten into a cell still in a write stage";
            link[c].length := pending[q][0].length;
            link[c].length_valid := true;
            complete[q] := complete[q] + 1;
            popped_front[q] := true;
            busy[s] := true;
          endif;
        endswitch;
      endif;
      if was_pending[q][1] & settled[q][1] & pending[q][1].valid & pending[q][1].kind = LENGTH_REWRITE then
        c := pending[q][1].cell;
        s := slice_of(c);
        if !busy[s] then
          assert owner[c].kind = LISTED & owner[c].port = q "length written to a cell the port does not own";
          assert !in_stage(c) "length rewritten into a cell still in a write stage";
          link[c].length := pending[q][1].length;
          link[c].length_valid := true;
          pending[q][1].kind := LENGTH_DONE;
          undefine pending[q][1].cell;
          busy[s] := true;
          cover "rewrite behind the front" !popped_front[q];
        endif;
      endif;
    end;

    -- POP READS IN THE LINK CYCLES LEFT OVER
    for t: slice_t do
      if !busy[t] & cache_count[t] = 0 & free_count[t] > 0 & !popped[t].valid then
        pop[t].valid := true;
        pop[t].cell := free_head[t];
        if free_count[t] > 1 then
          pop[t].next := link[free_head[t]].next;
        endif;
      endif;
    end;

    -- LENGTH QUEUE MASKS
    for q: port_t do
      for k: slot_t do
        if was_pending[q][k] & pending[q][k].valid then
          for t: slice_t do
            pending[q][k].wait[t] := pending[q][k].wait[t] & holding[q][t];
          end;
        endif;
      end;
      if popped_front[q] then
        pop_pending(q);
      endif;
    end;

    -- CACHE UPDATES AT THE EDGE
    -- A pop whose cell no longer fits in the cache is dropped and the cell stays listed
    for t: slice_t do
      if popped[t].valid & cache_count[t] < CACHE_DEPTH then
        c := popped[t].cell;
        assert owner[c].kind = FREE_LISTED & free_head[t] = c "free list changed under a pop";
        free_count[t] := free_count[t] - 1;
        if free_count[t] > 0 then
          free_head[t] := popped[t].next;
        else
          undefine free_head[t];
        endif;
        undefine link[c];
        cache[t][cache_count[t]] := c;
        cache_count[t] := cache_count[t] + 1;
        set_owner(c, CACHED, 0);
      endif;
    end;
    if freed then
      s := slice_of(freed_cell);
      if cache_count[s] < CACHE_DEPTH then
        cache[s][cache_count[s]] := freed_cell;
        cache_count[s] := cache_count[s] + 1;
        set_owner(freed_cell, CACHED, 0);
      else
        assert isundefined(push[s]) "freed cell lost, cache and push register full";
        push[s] := freed_cell;
      endif;
    endif;

    -- PACKERS
    packer(0, action0);
    packer(1, action1);
  end;
end;

-- OWNERSHIP
-- A cell in a write stage takes its next pointer from the stage entry.
function owners_consistent(): boolean;
var n: array [cell_t] of 0..7;
var x: cell_t;
var y: cell_t;
var staged: boolean;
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
        staged := false;
        for t: slice_t do
          for e: entry_t do
            if stage_full[t][e] & stage[t][e].cell = x then
              staged := true;
              y := stage[t][e].link.next;
            endif;
          end;
        end;
        if !staged then
          if isundefined(link[x].next) then return false; endif;
          y := link[x].next;
        endif;
        x := y;
      endif;
    end;
    if x != cur[p] then return false; endif;
  end;
  for s: slice_t do
    for k: 0..CACHE_DEPTH-1 do
      if k < cache_count[s] then n[cache[s][k]] := n[cache[s][k]] + 1; endif;
    end;
    if !isundefined(push[s]) then n[push[s]] := n[push[s]] + 1; endif;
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

-- WRITE STAGES
invariant "a stage entry holds a listed cell of its own port and slice"
  forall t: slice_t do
    forall e: entry_t do
      stage_full[t][e] ->
        (slice_of(stage[t][e].cell) = t & owner[stage[t][e].cell].kind = LISTED &
         owner[stage[t][e].cell].port = stage[t][e].port)
    end
  end;

invariant "no cell sits in two stage entries"
  forall t: slice_t do
    (stage_full[t][0] & stage_full[t][1]) -> stage[t][0].cell != stage[t][1].cell
  end;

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

invariant "held counts exactly the cells written, queued, packed and reserved"
  forall p: port_t do
    true_held(p) = 2 + listed(p) + port[p].reserved + port[p].fill + (port[p].cw_valid ? 1 : 0)
  end;

invariant "ports never hold more cells than exist"
  true_held(0) + true_held(1) <= CELLS;

-- PROGRESS
liveness "every snippet drains"
  forall p: port_t do
    !port[p].open & port[p].fill = 0 & !port[p].cw_valid & list_count[p] = 0
  end & !walking;

liveness "every write stage empties"
  forall t: slice_t do !stage_full[t][0] & !stage_full[t][1] end;

liveness "nxt is always allocated again"
  forall p: port_t do !isundefined(nxt[p]) end;
