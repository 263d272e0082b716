-- Strip reader, write-through, read-back and staging of the transpose, one clock cycle per rule

const
  TILES: 4;
  ROWS: 4;
  STRIPS: 2;
  CREDITS: 3;
  HOLD: 3;

  -- Free credits that a tile's first gather needs; every other gather needs
  -- one. A0 asks for one, A1 for four, which the A1 run checks with five.
  FIRST_CREDITS: 1;

  -- Set to false to let any tile write through while the staging is empty.
  NEXT_DUE_ONLY: true;

type
  Tile: 0..TILES-1;
  TileCount: 0..TILES;
  Row: 0..ROWS-1;
  Pair: 0..ROWS-1;
  Strip: 0..STRIPS-1;
  SentCount: 0..STRIPS;
  StripCount: 0..TILES*STRIPS;
  GroupId: 0..1;
  HoldIndex: 0..HOLD-1;
  HoldCount: 0..HOLD;
  CreditCount: 0..TILES*ROWS;
  Choice: 0..TILES*ROWS;

  -- beat s of a row carries strip s of that row
  Landing: record
    valid: boolean;
    tile: Tile;
    row: Row;
    beat: Strip;
  end;

  Line: record
    tile: Tile;
    strip: Strip;
    row: Row;
  end;

  Cell: record
    tile: Tile;
    strip: Strip;
    row: Row;
    pair: Pair;
  end;

  GroupState: enum { IDLE, FILL, FULL };

  TileGroup: record
    state: GroupState;
    tile: Tile;
    waiting: boolean;
    next: Tile;
    word: array [Row] of array [Strip] of Tile;
  end;

var
  -- sequencer and memory
  issue_tile: TileCount;
  issue_row: Row;
  sent: array [Tile] of array [Row] of SentCount;

  -- skid buffer head and tile buffer
  head: Landing;
  groups: array [GroupId] of TileGroup;

  -- strip reader
  read_tile: TileCount;
  reading: boolean;
  read_strip: Strip;
  read_line: Row;
  releasing: boolean;

  -- holding buffer and staging
  hold: array [HoldIndex] of Line;
  hold_count: HoldCount;
  staged: array [Row] of boolean;
  staging: array [Row] of array [Pair] of Cell;
  written_strips: StripCount;
  write_line: Row;
  out_strips: StripCount;
  out_pair: Pair;

procedure clear_group(g: GroupId);
begin
  undefine groups[g];
  groups[g].state := IDLE;
  groups[g].waiting := false;
end;

procedure reset_engine();
begin
  issue_tile := 0;
  issue_row := 0;
  for t: Tile do
    for r: Row do
      sent[t][r] := 0;
    end;
  end;
  undefine head;
  head.valid := false;
  for g: GroupId do
    clear_group(g);
  end;
  read_tile := 0;
  reading := false;
  undefine read_strip;
  undefine read_line;
  releasing := false;
  undefine hold;
  hold_count := 0;
  for r: Row do
    staged[r] := false;
  end;
  undefine staging;
  written_strips := 0;
  write_line := 0;
  out_strips := 0;
  out_pair := 0;
end;

function issued(t: Tile; r: Row): boolean;
begin
  return t < issue_tile | (t = issue_tile & r < issue_row);
end;

function in_flight(): CreditCount;
var
  count: CreditCount;
begin
  count := 0;
  for t: Tile do
    for r: Row do
      if issued(t, r) & sent[t][r] < STRIPS then
        count := count + 1;
      endif;
    end;
  end;
  return count;
end;

-- The staging is empty when the reader has no strip in progress and every
-- strip written has left.
function staging_empty(): boolean;
begin
  return !reading & hold_count = 0 & write_line = 0 & out_strips = written_strips;
end;

function all_staged(): boolean;
begin
  return forall r: Row do staged[r] end;
end;

function cell_is(c: Cell; t: Tile; s: Strip; r: Row; p: Pair): boolean;
begin
  return !isundefined(c.tile) & c.tile = t & c.strip = s & c.row = r & c.pair = p;
end;

-- strip 0 of a tile is even, so its row r fills staging row r
procedure stage_first_strip(t: Tile; r: Row);
begin
  for p: Pair do
    staging[r][p].tile := t;
    staging[r][p].strip := 0;
    staging[r][p].row := r;
    staging[r][p].pair := p;
  end;
  staged[r] := true;
end;

startstate "reset"
begin
  reset_engine();
end;

ruleset choice: Choice; ready: boolean do
  rule "clock"
    out_strips < TILES * STRIPS
    & (choice = 0 | (issued((choice - 1) / ROWS, (choice - 1) % ROWS)
                     & sent[(choice - 1) / ROWS][(choice - 1) % ROWS] < STRIPS))
  ==>
  var
    empty: boolean;
    credits_used: CreditCount;
    start_group: GroupId;
    may_start: boolean;
    may_read: boolean;
    strip_index: StripCount;
    line: Line;
    g: GroupId;
    r: Row;
    back_group: GroupId;
    read_back: boolean;
    wrote_head: boolean;
    written_group: GroupId;
    bank_read: array [GroupId] of boolean;
    issue: boolean;
    t: Tile;
    words: 0..ROWS*STRIPS;
  begin
    -- registered conditions of this cycle
    empty := staging_empty();
    for i: GroupId do
      bank_read[i] := false;
    end;
    credits_used := in_flight();
    may_read := hold_count < HOLD;
    may_start := false;
    if !reading & read_tile < TILES then
      start_group := read_tile % 2;
      may_start := groups[start_group].state = FULL;
    endif;

    -- output beat: strip n leaves one column pair a cycle once all its lines are written
    if out_strips < written_strips & ready then
      t := out_strips / STRIPS;
      for i: Row do
        if out_strips % 2 = 0 then
          assert cell_is(staging[i][out_pair], t, out_strips % STRIPS, i, out_pair) "wrong data at the output";
          undefine staging[i][out_pair];
        else
          assert cell_is(staging[out_pair][i], t, out_strips % STRIPS, i, out_pair) "wrong data at the output";
          undefine staging[out_pair][i];
        endif;
      end;
      if out_pair = ROWS - 1 then
        out_pair := 0;
        out_strips := out_strips + 1;
      else
        out_pair := out_pair + 1;
      endif;
    endif;

    -- staging writer: line t of strip n waits until beat t of strip n - 1 has
    -- been taken, in this cycle at the latest
    if hold_count > 0 then
      line := hold[0];
      strip_index := line.tile * STRIPS + line.strip;
      assert strip_index = written_strips & line.row = write_line "holding buffer out of order";
      if strip_index = 0
         | out_strips > strip_index - 1
         | (out_strips = strip_index - 1 & out_pair > write_line) then
        for p: Pair do
          if strip_index % 2 = 0 then
            assert isundefined(staging[line.row][p].tile) "staging cell written before it was read";
            staging[line.row][p].tile := line.tile;
            staging[line.row][p].strip := line.strip;
            staging[line.row][p].row := line.row;
            staging[line.row][p].pair := p;
          else
            assert isundefined(staging[p][line.row].tile) "staging cell written before it was read";
            staging[p][line.row].tile := line.tile;
            staging[p][line.row].strip := line.strip;
            staging[p][line.row].row := line.row;
            staging[p][line.row].pair := p;
          endif;
        end;
        for i: HoldIndex do
          if i < HOLD - 1 then
            hold[i] := hold[i + 1];
          endif;
        end;
        undefine hold[HOLD - 1];
        hold_count := hold_count - 1;
        if write_line = ROWS - 1 then
          write_line := 0;
          written_strips := written_strips + 1;
        else
          write_line := write_line + 1;
        endif;
      endif;
    endif;

    -- release, the cycle after the last strip read
    if releasing then
      g := (read_tile - 1) % 2;
      if groups[g].waiting then
        groups[g].tile := groups[g].next;
        undefine groups[g].next;
        undefine groups[g].word;
        groups[g].waiting := false;
        groups[g].state := FILL;
      else
        clear_group(g);
      endif;
      releasing := false;
    endif;

    -- read-back of the next-due tile's landed strip-0 rows, one a cycle,
    -- ahead of any skid write to its group
    read_back := false;
    if empty & read_tile < TILES then
      back_group := read_tile % 2;
      if groups[back_group].state = FILL & groups[back_group].tile = read_tile then
        for i: Row do
          if !read_back & !staged[i] & !isundefined(groups[back_group].word[i][0]) then
            assert groups[back_group].word[i][0] = read_tile "read-back of another tile's row";
            stage_first_strip(read_tile, i);
            bank_read[back_group] := true;
            read_back := true;
          endif;
        end;
      endif;
    endif;

    -- skid head into its group, with write-through of strip 0
    wrote_head := false;
    if head.valid then
      g := head.tile % 2;
      if read_back & back_group = g then
        -- held for the read-back
      elsif groups[g].state = FULL then
        assert groups[g].waiting & groups[g].next = head.tile "beat for a group being read that no tile waits for";
      else
        assert groups[g].state = FILL "beat for a group without a tile";
        assert groups[g].tile = head.tile "beat written into the group of another tile";
        assert isundefined(groups[g].word[head.row][head.beat]) "place written twice";
        groups[g].word[head.row][head.beat] := head.tile;

        if head.beat = 0 & empty & (!NEXT_DUE_ONLY | head.tile = read_tile) then
          stage_first_strip(head.tile, head.row);
        endif;

        words := 0;
        for i: Row do
          for s: Strip do
            if !isundefined(groups[g].word[i][s]) then
              words := words + 1;
            endif;
          end;
        end;
        if words = ROWS * STRIPS then
          groups[g].state := FULL;
          if empty & head.tile = read_tile then
            assert all_staged() "tile completed into an empty staging without its first strip";
          endif;
        endif;

        wrote_head := true;
        written_group := g;
        undefine head;
        head.valid := false;
      endif;
    endif;

    -- strip reader
    if may_start then
      assert groups[start_group].tile = read_tile "tiles read out of order";
      if all_staged() then
        assert empty & written_strips = read_tile * STRIPS "first strip staged while the staging was in use";
        written_strips := written_strips + 1;
        read_strip := 1;
      else
        read_strip := 0;
      endif;
      read_line := 0;
      reading := true;
      for i: Row do
        staged[i] := false;
      end;
    endif;

    if reading & may_read then
      g := read_tile % 2;
      assert groups[g].state = FULL "strip read of a group that is not full";
      bank_read[g] := true;
      assert !isundefined(groups[g].word[read_line][read_strip]) "strip read of a word not written";
      assert groups[g].word[read_line][read_strip] = read_tile "strip read of another tile's word";
      hold[hold_count].tile := read_tile;
      hold[hold_count].strip := read_strip;
      hold[hold_count].row := read_line;
      hold_count := hold_count + 1;
      if read_line = ROWS - 1 then
        read_line := 0;
        if read_strip = STRIPS - 1 then
          undefine read_strip;
          undefine read_line;
          reading := false;
          releasing := true;
          read_tile := read_tile + 1;
        else
          read_strip := read_strip + 1;
        endif;
      else
        read_line := read_line + 1;
      endif;
    endif;

    assert !wrote_head | !bank_read[written_group] "group written and read in one cycle";

    -- R channel capture; the last beat of a burst frees its credit
    if choice != 0 & !head.valid then
      t := (choice - 1) / ROWS;
      r := (choice - 1) % ROWS;
      head.valid := true;
      head.tile := t;
      head.row := r;
      head.beat := sent[t][r];
      sent[t][r] := sent[t][r] + 1;
    endif;

    -- gather issue; a first gather also allocates the tile's group
    if issue_tile < TILES & CREDITS - credits_used >= (issue_row = 0 ? FIRST_CREDITS : 1) then
      g := issue_tile % 2;
      issue := true;
      if issue_row != 0 then
      elsif groups[g].state = IDLE then
        groups[g].state := FILL;
        groups[g].tile := issue_tile;
      elsif groups[g].state = FULL & !groups[g].waiting then
        groups[g].waiting := true;
        groups[g].next := issue_tile;
      else
        issue := false;
      endif;
      if !issue then
      elsif issue_row = ROWS - 1 then
        issue_row := 0;
        issue_tile := issue_tile + 1;
      else
        issue_row := issue_row + 1;
      endif;
    endif;
  end;
end;

rule "walk ends"
  out_strips = TILES * STRIPS
==>
begin
  assert !head.valid & hold_count = 0 & !reading & !releasing "walk ended with work left";
  for g: GroupId do
    assert groups[g].state = IDLE "group left allocated";
  end;
  reset_engine();
end;

invariant "the staging holds rows of the next-due tile only"
  !reading & read_tile < TILES
  -> forall r: Row do
       staged[r]
       -> forall p: Pair do cell_is(staging[r][p], read_tile, 0, r, p) end
     end;

invariant "a group holds the data of its own tile only"
  forall g: GroupId do
    forall r: Row do
      forall s: Strip do
        isundefined(groups[g].word[r][s]) | groups[g].word[r][s] = groups[g].tile
      end
    end
  end;

liveness "every issued tile leaves"
  out_strips = TILES * STRIPS;
