-- ----------------------------------------------------------------------------
-- reference_messages.m    Reference store messages and buffer hand-overs
-- ----------------------------------------------------------------------------

-- ----------------------------------------------------------------------------
-- Sizes and switches
-- ----------------------------------------------------------------------------

const
  TILES         : 3;       -- linear tiles a frame
  RING          : 4;       -- tile descriptors in flight
  HALVES        : 2;       -- fine tile buffer sections
  EVENTS        : 1;       -- tag faults and core resets in one run
  PREFETCH_HOLD : true;    -- prefetch waits for an unanswered write of its slot
  HOLD_UNTIL_B  : true;    -- that write counts until its write response
  FINE_STALL    : true;    -- input waits for both fine buffer readers

type
  tile_t  : 0..TILES-1;
  tag_t   : 0..TILES;      -- TILES stands for any tile out of range
  id_t    : 0..RING-1;
  count_t : 0..RING;
  buf_t   : 0..1;
  half_t  : 0..HALVES-1;
  pos_t   : 0..HALVES;
  queue_t : 0..2;

  stage_t : enum { FREE, FRONT, COARSE, BACK };
  pf_t    : enum { PF_FREE, PF_READING, PF_FULL };
  out_t   : enum { OUT_FREE, OUT_PACKING, OUT_FULL, OUT_SENT };

  tile_r : record
    stage     : stage_t;
    slot      : tile_t;    -- undefined out of range
    store     : boolean;   -- in range and not dropped
    use_ref   : boolean;
    drop      : boolean;
    collapsed : boolean;
    packed    : boolean;
    answered  : boolean;   -- write response seen by the drain
    applied   : boolean;   -- the write is whole in DRAM
  end;

  prefetch_r : record
    state : pf_t;
    id    : id_t;          -- tile the buffer was filled for
    slot  : tile_t;
    read  : boolean;       -- an AXI read was issued
    good  : boolean;       -- content is the latest whole write of the slot
  end;

  outgoing_r : record
    state : out_t;
    id    : id_t;
  end;

  read_r : record
    buffer : buf_t;
    slot   : tile_t;
    served : boolean;
    good   : boolean;
  end;

  write_r : record
    buffer : buf_t;
    id     : id_t;
    slot   : tile_t;
    phase  : 0..2;         -- none, part, all of the slot written
  end;

var
  -- frame set
  commit_pending : boolean;
  pending_ref    : boolean;
  set_ref        : boolean;
  ref_ok         : boolean;
  run_clean      : boolean;

  -- sequencer and tile descriptors
  tile           : array [id_t] of tile_r;
  oldest         : id_t;
  live           : count_t;
  predict        : tile_t;
  issued         : boolean;

  -- input writer
  writer_busy    : boolean;
  writer_id      : id_t;
  writer_step    : 1..2;
  writer_match   : boolean;

  -- fine tile buffers
  fine_owner     : array [buf_t] of array [half_t] of id_t;
  fine_busy      : array [buf_t] of boolean;
  collapse_pos   : array [buf_t] of pos_t;
  pack_pos       : array [buf_t] of pos_t;
  collapse_next  : id_t;
  pack_next      : id_t;

  -- prefetch and outgoing buffers
  prefetch       : array [buf_t] of prefetch_r;
  outgoing       : array [buf_t] of outgoing_r;

  -- AXI and DRAM
  reads          : array [queue_t] of read_r;
  read_count     : queue_t;
  writes         : array [queue_t] of write_r;
  write_count    : queue_t;
  torn           : array [tile_t] of boolean;
  damaged        : array [tile_t] of boolean;

  events_left    : 0..EVENTS;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function position(id : id_t) : count_t;
begin
  if tile[id].stage = FREE then
    return live;
  end;
  return (id + RING - oldest) % RING;
end;

function passage(b : buf_t; h : half_t) : boolean;
begin
  return !fine_busy[b] | (collapse_pos[b] > h & pack_pos[b] > h);
end;

function outstanding(s : tile_t) : boolean;
begin
  for i : id_t do
    if tile[i].stage != FREE & tile[i].store & tile[i].slot = s then
      if HOLD_UNTIL_B then
        if !tile[i].answered then
          return true;
        end;
      else
        if !tile[i].packed | outgoing[i % 2].state = OUT_PACKING
           | (outgoing[i % 2].state = OUT_FULL & outgoing[i % 2].id = i) then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

-- The reader is the tile the prefetch was issued for, accepted or not.
function content_good(s : tile_t; reader : id_t) : boolean;
begin
  if torn[s] | damaged[s] then
    return false;
  end;
  for i : id_t do
    if i != reader & tile[i].stage != FREE & tile[i].store & tile[i].slot = s then
      if position(i) < position(reader) & !tile[i].applied then
        return false;
      end;
      if position(i) > position(reader) & tile[i].applied then
        return false;
      end;
    end;
  end;
  return true;
end;

procedure fine_write(b : buf_t; h : half_t; id : id_t);
begin
  assert passage(b, h) "fine buffer written while a reader still needs it";
  fine_owner[b][h] := id;
end;

procedure clear_tile(id : id_t);
begin
  undefine tile[id];
  tile[id].stage := FREE;
end;

procedure clear_prefetch(b : buf_t);
begin
  undefine prefetch[b];
  prefetch[b].state := PF_FREE;
end;

procedure clear_outgoing(b : buf_t);
begin
  undefine outgoing[b];
  outgoing[b].state := OUT_FREE;
end;

procedure clear_core();
begin
  for i : id_t do
    clear_tile(i);
  end;
  oldest := 0;
  live := 0;
  predict := 0;
  issued := false;
  writer_busy := false;
  undefine writer_id;
  undefine writer_step;
  undefine writer_match;
  for b : buf_t do
    undefine fine_owner[b];
    fine_busy[b] := false;
    undefine collapse_pos[b];
    undefine pack_pos[b];
    clear_prefetch(b);
    clear_outgoing(b);
  end;
  collapse_next := 0;
  pack_next := 0;
  undefine reads;
  read_count := 0;
  undefine writes;
  write_count := 0;
  ref_ok := false;
  run_clean := false;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate "reset"
  clear_core();
  commit_pending := false;
  undefine pending_ref;
  undefine set_ref;
  for s : tile_t do
    torn[s] := false;
    damaged[s] := true;
  end;
  events_left := EVENTS;
endstartstate;

-- ----------------------------------------------------------------------------
-- Software
-- ----------------------------------------------------------------------------

ruleset ref : boolean do
  rule "commit"
    !commit_pending
  ==>
    pending_ref := ref;
    commit_pending := true;
  endrule;
endruleset;

-- ----------------------------------------------------------------------------
-- Sequencer prefetch
-- ----------------------------------------------------------------------------

rule "prefetch"
  !issued & live < RING & tile[(oldest + live) % RING].stage = FREE
  & prefetch[(oldest + live) % 2].state = PF_FREE
  & (predict != 0 | commit_pending)
  & (!PREFETCH_HOLD | !outstanding(predict))
==>
  var id : id_t;
  var b : buf_t;
begin
  id := (oldest + live) % RING;
  b := id % 2;
  if predict = 0 then
    set_ref := pending_ref;
    commit_pending := false;
    undefine pending_ref;
  end;
  prefetch[b].id := id;
  prefetch[b].slot := predict;
  prefetch[b].read := set_ref;
  if set_ref then
    assert read_count < 2 "more than two reads outstanding";
    prefetch[b].state := PF_READING;
    reads[read_count].buffer := b;
    reads[read_count].slot := predict;
    reads[read_count].served := false;
    read_count := read_count + 1;
  else
    prefetch[b].state := PF_FULL;
  end;
  issued := true;
endrule;

-- ----------------------------------------------------------------------------
-- Input port and tag check
-- ----------------------------------------------------------------------------

ruleset tag : tag_t do
  rule "accept sample 0"
    !writer_busy & issued & live < RING
    & (tag = predict | events_left > 0)
    & (!FINE_STALL | passage((oldest + live) % 2, 0))
  ==>
    var id : id_t;
    var b : buf_t;
    var match : boolean;
  begin
    id := (oldest + live) % RING;
    b := id % 2;
    assert tile[id].stage = FREE "tile descriptor still in use";
    assert prefetch[b].state != PF_FREE & prefetch[b].id = id "prefetch buffer not filled for this tile";
    match := tag = predict;

    fine_write(b, 0, id);
    tile[id].stage := FRONT;
    tile[id].drop := false;
    tile[id].collapsed := false;
    tile[id].packed := false;
    tile[id].answered := false;
    tile[id].applied := false;
    tile[id].store := tag < TILES;
    tile[id].use_ref := match & ref_ok & prefetch[b].read;
    if tag < TILES then
      tile[id].slot := tag;
      predict := (tag + 1) % TILES;
    end;
    if !match then
      run_clean := false;
    end;

    writer_busy := true;
    writer_id := id;
    writer_step := 1;
    writer_match := match;
    live := live + 1;
    issued := false;
    if !match then
      events_left := events_left - 1;
    end;
  endrule;
endruleset;

-- A tag change inside a tile: the rest is filled with zeros while
-- pix_in_ready is low, and nothing of the tile is output or stored.
rule "tag change inside tile"
  writer_busy & !tile[writer_id].drop & events_left > 0
==>
  events_left := events_left - 1;
  tile[writer_id].drop := true;
  tile[writer_id].store := false;
  tile[writer_id].use_ref := false;
  run_clean := false;
endrule;

rule "write second half"
  writer_busy & writer_step = 1
  & (!FINE_STALL | passage(writer_id % 2, 1))
==>
  fine_write(writer_id % 2, 1, writer_id);
  writer_step := 2;
endrule;

rule "fine blend"
  writer_busy & writer_step = 2
  & (!tile[writer_id].use_ref | prefetch[writer_id % 2].state = PF_FULL)
==>
  var id : id_t;
  var b : buf_t;
begin
  id := writer_id;
  b := id % 2;
  if tile[id].use_ref then
    assert prefetch[b].slot = tile[id].slot "reference of another slot";
    assert prefetch[b].good "reference is not the latest whole write of its slot";
  end;

  tile[id].stage := COARSE;
  if !tile[id].drop then
    fine_busy[b] := true;
    collapse_pos[b] := 0;
    if tile[id].store then
      pack_pos[b] := 0;
    else
      pack_pos[b] := HALVES;
    end;
  end;

  if writer_match & !tile[id].drop & tile[id].store then
    if tile[id].slot = 0 then
      run_clean := true;
    end;
    if tile[id].slot = TILES - 1 & run_clean then
      ref_ok := true;
    end;
  else
    run_clean := false;
  end;

  writer_busy := false;
  undefine writer_id;
  undefine writer_step;
  undefine writer_match;
endrule;

-- ----------------------------------------------------------------------------
-- Coarse blend and prefetch buffer release
-- ----------------------------------------------------------------------------

ruleset id : id_t do
  rule "coarse blend done"
    tile[id].stage = COARSE & prefetch[id % 2].state != PF_READING
  ==>
    if prefetch[id % 2].state != PF_FULL | prefetch[id % 2].id != id then
      error "release of a prefetch buffer that holds another tile";
    end;
    clear_prefetch(id % 2);
    tile[id].stage := BACK;
  endrule;
endruleset;

-- ----------------------------------------------------------------------------
-- Fine collapse and fine packer
-- ----------------------------------------------------------------------------

rule "collapse"
  tile[collapse_next].stage = BACK & !tile[collapse_next].collapsed
==>
  var id : id_t;
  var b : buf_t;
begin
  id := collapse_next;
  b := id % 2;
  if !tile[id].drop then
    assert fine_owner[b][collapse_pos[b]] = id "collapse reads another tile's data";
    collapse_pos[b] := collapse_pos[b] + 1;
  end;
  if tile[id].drop | collapse_pos[b] = HALVES then
    tile[id].collapsed := true;
    collapse_next := (id + 1) % RING;
  end;
  if !tile[id].drop & collapse_pos[b] = HALVES & pack_pos[b] = HALVES then
    fine_busy[b] := false;
    undefine collapse_pos[b];
    undefine pack_pos[b];
  end;
endrule;

rule "pack"
  tile[pack_next].stage = BACK & !tile[pack_next].packed
  & (!tile[pack_next].store | pack_pos[pack_next % 2] > 0
     | outgoing[pack_next % 2].state = OUT_FREE)
==>
  var id : id_t;
  var b : buf_t;
begin
  id := pack_next;
  b := id % 2;
  if tile[id].store then
    if pack_pos[b] = 0 then
      outgoing[b].state := OUT_PACKING;
      outgoing[b].id := id;
    end;
    assert fine_owner[b][pack_pos[b]] = id "packer reads another tile's data";
    pack_pos[b] := pack_pos[b] + 1;
    if pack_pos[b] = HALVES then
      outgoing[b].state := OUT_FULL;
      tile[id].packed := true;
      pack_next := (id + 1) % RING;
    end;
    if pack_pos[b] = HALVES & collapse_pos[b] = HALVES then
      fine_busy[b] := false;
      undefine collapse_pos[b];
      undefine pack_pos[b];
    end;
  else
    tile[id].packed := true;
    pack_next := (id + 1) % RING;
  end;
endrule;

-- ----------------------------------------------------------------------------
-- Write drain
-- ----------------------------------------------------------------------------

ruleset b : buf_t do
  rule "drain issue"
    outgoing[b].state = OUT_FULL
    & !(outgoing[1 - b].state = OUT_FULL
        & position(outgoing[1 - b].id) < position(outgoing[b].id))
  ==>
    var id : id_t;
  begin
    id := outgoing[b].id;
    assert write_count < 2 "more than two writes outstanding";
    outgoing[b].state := OUT_SENT;
    writes[write_count].buffer := b;
    writes[write_count].id := id;
    writes[write_count].slot := tile[id].slot;
    writes[write_count].phase := 0;
    write_count := write_count + 1;
  endrule;
endruleset;

-- ----------------------------------------------------------------------------
-- DRAM behind the interconnect
-- ----------------------------------------------------------------------------

-- A burst may be served in any order against the other channel, and a
-- later write only after an earlier write to the same slot.
ruleset i : queue_t do
  rule "DRAM write"
    i < write_count & writes[i].phase < 2
    & !(i = 1 & writes[0].slot = writes[1].slot & writes[0].phase < 2)
  ==>
    var s : tile_t;
    var id : id_t;
  begin
    s := writes[i].slot;
    id := writes[i].id;
    if writes[i].phase = 0 then
      torn[s] := true;
      writes[i].phase := 1;
    else
      for j : id_t do
        if j != id & tile[j].stage != FREE & tile[j].store & tile[j].slot = s
           & position(j) < position(id) then
          assert tile[j].applied "writes of one slot out of tile order";
        end;
      end;
      torn[s] := false;
      damaged[s] := false;
      tile[id].applied := true;
      writes[i].phase := 2;
    end;
  endrule;

  rule "DRAM read"
    i < read_count & !reads[i].served
  ==>
    var b : buf_t;
  begin
    b := reads[i].buffer;
    reads[i].good := content_good(reads[i].slot, prefetch[b].id);
    reads[i].served := true;
  endrule;
endruleset;

rule "read data"
  read_count > 0 & reads[0].served
==>
  var b : buf_t;
begin
  b := reads[0].buffer;
  if prefetch[b].state != PF_READING then
    error "read data for a prefetch buffer that is not reading";
  end;
  assert prefetch[b].slot = reads[0].slot "read data of another slot";
  prefetch[b].good := reads[0].good;
  prefetch[b].state := PF_FULL;
  reads[0] := reads[1];
  undefine reads[1];
  read_count := read_count - 1;
endrule;

rule "write response"
  write_count > 0 & writes[0].phase = 2
==>
  var b : buf_t;
  var id : id_t;
begin
  b := writes[0].buffer;
  id := writes[0].id;
  if outgoing[b].state != OUT_SENT | outgoing[b].id != id then
    error "write response for an outgoing buffer that was not sent";
  end;
  tile[id].answered := true;
  clear_outgoing(b);
  writes[0] := writes[1];
  undefine writes[1];
  write_count := write_count - 1;
endrule;

-- ----------------------------------------------------------------------------
-- Retire in tile order
-- ----------------------------------------------------------------------------

rule "retire"
  live > 0 & tile[oldest].stage = BACK
  & tile[oldest].collapsed & tile[oldest].packed
  & (!tile[oldest].store | tile[oldest].answered)
==>
  clear_tile(oldest);
  oldest := (oldest + 1) % RING;
  live := live - 1;
endrule;

-- ----------------------------------------------------------------------------
-- Core reset
-- ----------------------------------------------------------------------------

-- The interconnect shares rst_n, so bursts in flight vanish and a slot
-- under a write stays partly written.
rule "core reset"
  events_left > 0
==>
  for i : id_t do
    if tile[i].stage != FREE & tile[i].store & !tile[i].applied then
      damaged[tile[i].slot] := true;
    end;
  end;
  if !commit_pending & !isundefined(set_ref) then
    pending_ref := set_ref;
    commit_pending := true;
  end;
  clear_core();
  events_left := events_left - 1;
endrule;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "descriptors form one run from the oldest"
  forall i : id_t do
    (tile[i].stage != FREE) = ((i + RING - oldest) % RING < live)
  endforall;

invariant "reference used only after a stored frame"
  forall i : id_t do
    tile[i].stage != FREE & tile[i].use_ref -> tile[i].store & ref_ok
  endforall;

liveness "pipeline drains"
  live = 0 & read_count = 0 & write_count = 0;
