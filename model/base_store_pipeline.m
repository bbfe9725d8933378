-- ----------------------------------------------------------------------------
-- base_store_pipeline.m    Base store read-modify-write, cycle by cycle
-- ----------------------------------------------------------------------------

-- ----------------------------------------------------------------------------
-- Sizes and switches
-- ----------------------------------------------------------------------------

const
  TILES      : 3;        -- linear tiles a frame
  SAMPLES    : 4;        -- base samples a tile
  LANES      : 3;        -- samples a word
  WORDS      : 4;        -- (TILES * SAMPLES + LANES - 1) / LANES
  MARGIN     : 1;        -- least cycles from base_wr of tile n to sample 0 of n+2
  READ_AFTER_WRITE : true;   -- read of tile n waits for the write of tile n-1

type
  tile_t  : 0..TILES-1;
  tag_t   : 0..TILES+1;  -- TILES out of range, TILES+1 no new tile
  word_t  : 0..WORDS-1;
  lane_t  : 0..LANES-1;
  slot_t  : 0..1;
  half_t  : 0..1;        -- first or second word of a tile
  count_t : 0..2;

  desc_r : record
    valid   : boolean;
    tile    : tile_t;      -- undefined out of range
    access  : boolean;     -- in range, reads the base store
    store   : boolean;     -- in range and not dropped
    drop    : boolean;
    reads   : count_t;     -- words read
    held    : count_t;     -- words in the copy
    blended : boolean;     -- base_wr seen
    writes  : count_t;     -- words written back
    stale   : array [half_t] of boolean;   -- word changed after it was read
    since   : 0..MARGIN;   -- cycles since base_wr
  end;

var
  desc        : array [slot_t] of desc_r;
  newest      : slot_t;    -- slot of the last tile started
  started     : boolean;
  read_next   : slot_t;
  blend_next  : slot_t;
  write_next  : slot_t;

  -- read data at the macro output this cycle, registered at its end
  read_valid  : boolean;
  read_slot   : slot_t;
  read_half   : half_t;

-- ----------------------------------------------------------------------------
-- Address and lane tables
-- ----------------------------------------------------------------------------

function first_word(t : tile_t) : word_t;
begin
  return (SAMPLES * t) / LANES;
end;

function tile_word(t : tile_t; h : half_t) : word_t;
begin
  return first_word(t) + h;
end;

-- Lane l of word w holds sample 3w + l, which belongs to tile (3w + l) / 4.
function own_lane(t : tile_t; w : word_t; l : lane_t) : boolean;
begin
  return (LANES * w + l) / SAMPLES = t;
end;

function own_lanes(t : tile_t) : 0..2 * LANES;
  var n : 0..2 * LANES;
begin
  n := 0;
  for h : half_t do
    for l : lane_t do
      if own_lane(t, tile_word(t, h), l) then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

procedure clear_slot(s : slot_t);
begin
  undefine desc[s];
  desc[s].valid := false;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate "reset"
  for s : slot_t do
    clear_slot(s);
  end;
  newest := 1;
  started := false;
  read_next := 0;
  blend_next := 0;
  write_next := 0;
  read_valid := false;
  undefine read_slot;
  undefine read_half;
  for t : tile_t do
    assert own_lanes(t) = SAMPLES "lane table does not cover the tile";
    assert tile_word(t, 1) < WORDS "tile outside the base store";
  end;
endstartstate;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------

-- Inputs of the cycle: sample 0 of a new tile with its tag, a tag change
-- inside the newest tile, and base_wr from the blend for the oldest tile.
ruleset tag : tag_t; drop : boolean; blend : boolean do
  rule "cycle"
    (tag = TILES + 1
     | !desc[1 - newest].valid
     | (desc[1 - newest].blended & desc[1 - newest].since = MARGIN))
    & (!drop | (started & desc[newest].valid & !desc[newest].drop
                & !desc[newest].blended))
    & (!blend | (desc[blend_next].valid & !desc[blend_next].blended
                 & (!desc[blend_next].access | desc[blend_next].held = 2)))
  ==>
    var w : desc_r;
    var r : desc_r;
    var word : word_t;
    var s : slot_t;
    var wrote : boolean;
  begin
    -- base store port, write first
    wrote := false;
    w := desc[write_next];
    if w.valid & w.blended & w.store & w.writes < 2 then
      word := tile_word(w.tile, w.writes);
      assert !w.stale[w.writes] "write-back of a copy that missed a later write";
      for o : slot_t do
        if o != write_next & desc[o].valid & desc[o].access then
          for h : half_t do
            if h < desc[o].reads & tile_word(desc[o].tile, h) = word then
              desc[o].stale[h] := true;
            end;
          end;
        end;
      end;
      desc[write_next].writes := w.writes + 1;
      wrote := true;
    end;

    if desc[read_next].valid & !desc[read_next].access then
      read_next := 1 - read_next;
    end;
    r := desc[read_next];
    if !wrote & r.valid & r.access & r.reads < 2
       & (!READ_AFTER_WRITE | read_next = write_next) then
      desc[read_next].stale[r.reads] := false;
      desc[read_next].reads := r.reads + 1;
    end;

    -- read data registered
    if read_valid then
      assert desc[read_slot].valid & desc[read_slot].held = read_half "read data for no copy";
      desc[read_slot].held := read_half + 1;
    end;
    if !wrote & r.valid & r.access & desc[read_next].reads = r.reads + 1 then
      read_valid := true;
      read_slot := read_next;
      read_half := r.reads;
      if r.reads = 1 then
        read_next := 1 - read_next;
      end;
    else
      read_valid := false;
      undefine read_slot;
      undefine read_half;
    end;

    -- write-back done or nothing to write
    s := write_next;
    if desc[s].valid & desc[s].blended
       & (!desc[s].store | desc[s].writes = 2)
       & (!desc[s].access | desc[s].held = 2) then
      clear_slot(s);
      write_next := 1 - s;
    end;

    -- base_wr from the blend
    for o : slot_t do
      if desc[o].valid & desc[o].blended & desc[o].since < MARGIN then
        desc[o].since := desc[o].since + 1;
      end;
    end;
    if blend then
      desc[blend_next].blended := true;
      desc[blend_next].since := 0;
      blend_next := 1 - blend_next;
    end;

    -- tag change inside the newest tile
    if drop then
      desc[newest].drop := true;
      desc[newest].store := false;
    end;

    -- sample 0 of a new tile
    if tag != TILES + 1 then
      s := 1 - newest;
      assert !desc[s].valid "slot copy reused before its write-back ended";
      desc[s].valid := true;
      desc[s].access := tag < TILES;
      desc[s].store := tag < TILES;
      desc[s].drop := false;
      desc[s].reads := 0;
      desc[s].held := 0;
      desc[s].blended := false;
      desc[s].writes := 0;
      desc[s].stale[0] := false;
      desc[s].stale[1] := false;
      if tag < TILES then
        desc[s].tile := tag;
      end;
      newest := s;
      started := true;
    end;
  endrule;
endruleset;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "write-back only of a held copy"
  forall s : slot_t do
    desc[s].valid & desc[s].writes > 0 -> desc[s].held = 2
  endforall;

liveness "pipeline drains"
  !desc[0].valid & !desc[1].valid & !read_valid;
