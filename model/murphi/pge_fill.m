-- Read credits, slot table, R skid buffer and tile-group ownership of the fill scheduler

const
  IDS: 3;
  ROWS: 2;
  BEATS: 2;
  TILES: 5;
  SKID: 2;

  -- Set to false to look the slot up at the skid head instead, with the
  -- credit still freed on capture of RLAST.
  SLOT_AT_CAPTURE: true;

  -- Set to false to let a tile's first gather allocate a group whose
  -- previous tile is still filling.
  FIRST_WAITS_COMPLETE: true;

  -- Set to false to let a tile's first gather reserve a group that another
  -- tile already waits for.
  ONE_WAITING: true;

  -- Free IDs that a tile's first gather needs; every other gather needs
  -- one. A0 asks for one, A1 for four, which the A1 run checks with six IDs.
  FIRST_CREDITS: 1;

type
  Id: 0..IDS-1;
  Row: 0..ROWS-1;
  Beat: 0..BEATS-1;
  BeatCount: 0..BEATS;
  Tile: 0..TILES-1;
  TileCount: 0..TILES;
  GroupId: 0..1;
  SkidIndex: 0..SKID-1;
  SkidCount: 0..SKID;
  WordCount: 0..ROWS*BEATS;

  -- what a beat carries, as the place it was read from
  Data: record
    tile: Tile;
    row: Row;
    beat: Beat;
  end;

  Burst: record
    busy: boolean;
    tile: Tile;
    row: Row;
    sent: Beat;
  end;

  Slot: record
    busy: boolean;
    group: GroupId;
    row: Row;
    count: BeatCount;
  end;

  Entry: record
    data: Data;
    group: GroupId;
    row: Row;
    beat: Beat;
    id: Id;
  end;

  GroupState: enum { IDLE, FILL, FULL };

  TileGroup: record
    state: GroupState;
    tile: Tile;
    waiting: boolean;
    next: Tile;
    written: WordCount;
    word: array [Row] of array [Beat] of Tile;
  end;

var
  issue_tile: TileCount;
  issue_row: Row;
  slot: array [Id] of Slot;
  memory: array [Id] of Burst;
  skid: array [SkidIndex] of Entry;
  skid_count: SkidCount;
  groups: array [GroupId] of TileGroup;
  read_tile: TileCount;

procedure clear_group(g: GroupId);
begin
  undefine groups[g];
  groups[g].state := IDLE;
  groups[g].waiting := false;
  groups[g].written := 0;
end;

procedure reset_engine();
begin
  issue_tile := 0;
  issue_row := 0;
  for i: Id do
    undefine slot[i];
    slot[i].busy := false;
    undefine memory[i];
    memory[i].busy := false;
  end;
  undefine skid;
  skid_count := 0;
  for g: GroupId do
    clear_group(g);
  end;
  read_tile := 0;
end;

function lowest_free(): Id;
begin
  for i: Id do
    if !slot[i].busy then
      return i;
    endif;
  end;
  error "no free credit";
  return 0;
end;

function free_credits(): 0..IDS;
var
  count: 0..IDS;
begin
  count := 0;
  for i: Id do
    if !slot[i].busy then
      count := count + 1;
    endif;
  end;
  return count;
end;

function may_allocate(g: GroupId): boolean;
begin
  if FIRST_WAITS_COMPLETE & groups[g].state = FILL then
    return false;
  endif;
  if ONE_WAITING & groups[g].waiting then
    return false;
  endif;
  return true;
end;

-- place of the head beat
function head_group(): GroupId;
begin
  if SLOT_AT_CAPTURE then
    return skid[0].group;
  endif;
  return slot[skid[0].id].group;
end;

function head_row(): Row;
begin
  if SLOT_AT_CAPTURE then
    return skid[0].row;
  endif;
  return slot[skid[0].id].row;
end;

function head_beat(): BeatCount;
begin
  if SLOT_AT_CAPTURE then
    return skid[0].beat;
  endif;
  return slot[skid[0].id].count;
end;

-- A beat of the tile that waits for a group is held while the group is FULL.
-- With FIRST_WAITS_COMPLETE off the group can also be FILL with a waiting
-- tile; the tag comparison then stands for the generation bit that such a
-- design would have to carry in the slot.
function head_held(): boolean;
var
  g: GroupId;
begin
  g := head_group();
  if groups[g].state = FULL then
    return true;
  endif;
  if groups[g].waiting then
    return groups[g].next = skid[0].data.tile;
  endif;
  return false;
end;

startstate "reset"
begin
  reset_engine();
end;

-- sequencer and AR channel
rule "issue gather"
  issue_tile < TILES
  & free_credits() >= (issue_row = 0 ? FIRST_CREDITS : 1)
  & (issue_row != 0 | may_allocate(issue_tile % 2))
==>
var
  id: Id;
  g: GroupId;
begin
  id := lowest_free();
  g := issue_tile % 2;

  if issue_row = 0 then
    if groups[g].state = IDLE then
      groups[g].state := FILL;
      groups[g].tile := issue_tile;
      groups[g].written := 0;
    else
      groups[g].waiting := true;
      groups[g].next := issue_tile;
    endif;
  endif;

  assert !memory[id].busy "ID issued while its burst is still returning";

  slot[id].busy := true;
  slot[id].group := g;
  slot[id].row := issue_row;
  slot[id].count := 0;
  memory[id].busy := true;
  memory[id].tile := issue_tile;
  memory[id].row := issue_row;
  memory[id].sent := 0;

  if issue_row = ROWS - 1 then
    issue_row := 0;
    issue_tile := issue_tile + 1;
  else
    issue_row := issue_row + 1;
  endif;
end;

-- R channel: the memory returns the next beat of any outstanding burst, so
-- bursts complete in any order and their beats interleave
ruleset id: Id do
  rule "return beat"
    memory[id].busy & skid_count < SKID
  ==>
  var
    entry: Entry;
    last: boolean;
  begin
    assert slot[id].busy "beat for a free ID";
    undefine entry;
    entry.data.tile := memory[id].tile;
    entry.data.row := memory[id].row;
    entry.data.beat := memory[id].sent;
    last := memory[id].sent = BEATS - 1;
    if last then
      undefine memory[id];
      memory[id].busy := false;
    else
      memory[id].sent := memory[id].sent + 1;
    endif;

    -- capture
    if SLOT_AT_CAPTURE then
      assert slot[id].count < BEATS "beat after RLAST";
      entry.group := slot[id].group;
      entry.row := slot[id].row;
      entry.beat := slot[id].count;
      slot[id].count := slot[id].count + 1;
      if last then
        assert slot[id].count = BEATS "RLAST before the last beat";
        undefine slot[id];
        slot[id].busy := false;
      endif;
    else
      entry.id := id;
      if last then
        slot[id].busy := false;
      endif;
    endif;

    skid[skid_count] := entry;
    skid_count := skid_count + 1;
  end;
end;

-- skid head into the tile buffer
rule "write head beat"
  skid_count > 0 & !head_held()
==>
var
  g: GroupId;
  r: Row;
  b: BeatCount;
begin
  g := head_group();
  r := head_row();
  b := head_beat();
  if !SLOT_AT_CAPTURE then
    slot[skid[0].id].count := slot[skid[0].id].count + 1;
  endif;

  assert groups[g].state = FILL "beat for a group without a tile";
  assert skid[0].data.tile = groups[g].tile "beat written into the group of another tile";
  assert b < BEATS & skid[0].data.row = r & skid[0].data.beat = b "beat placed at the wrong row or beat";
  assert isundefined(groups[g].word[r][b]) "place written twice";

  groups[g].word[r][b] := skid[0].data.tile;
  groups[g].written := groups[g].written + 1;
  if groups[g].written = ROWS * BEATS then
    groups[g].state := FULL;
  endif;

  for i: SkidIndex do
    if i < SKID - 1 then
      skid[i] := skid[i + 1];
    endif;
  end;
  undefine skid[SKID - 1];
  skid_count := skid_count - 1;
end;

-- The reader takes the due tile once its group is FULL, reads every word and
-- releases the group. Reads and release are one step here, because the group
-- cannot be written while it is FULL.
rule "read tile"
  read_tile < TILES & groups[read_tile % 2].state = FULL
==>
var
  g: GroupId;
begin
  g := read_tile % 2;
  assert groups[g].tile = read_tile "tiles read out of order";
  for r: Row do
    for b: Beat do
      assert !isundefined(groups[g].word[r][b]) "word read before it was written";
      assert groups[g].word[r][b] = read_tile "word of another tile read";
    end;
  end;

  if groups[g].waiting then
    groups[g].tile := groups[g].next;
    undefine groups[g].next;
    undefine groups[g].word;
    groups[g].waiting := false;
    groups[g].written := 0;
    groups[g].state := FILL;
  else
    clear_group(g);
  endif;
  read_tile := read_tile + 1;
end;

rule "walk ends"
  read_tile = TILES
==>
begin
  assert skid_count = 0 "beats left in the skid buffer";
  for i: Id do
    assert !slot[i].busy & !memory[i].busy "burst left outstanding";
  end;
  for g: GroupId do
    assert groups[g].state = IDLE & !groups[g].waiting "group left allocated";
  end;
  reset_engine();
end;

invariant "a group holds the data of its own tile only"
  forall g: GroupId do
    forall r: Row do
      forall b: Beat do
        isundefined(groups[g].word[r][b]) | groups[g].word[r][b] = groups[g].tile
      end
    end
  end;

invariant "an ID is outstanding at the memory only while its credit is held"
  forall i: Id do
    memory[i].busy -> slot[i].busy
  end;

invariant "a waiting tile is the group's next but one"
  forall g: GroupId do
    groups[g].waiting -> groups[g].next = groups[g].tile + 2
  end;

liveness "every issued tile is read out"
  read_tile = TILES;
