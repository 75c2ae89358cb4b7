-- SIZES
const
  SLICES: 2;
  LANES: 2;
  BUFFERS: 2;
  SLOTS: 4;             -- slice input buffer, receive register included
  CREDITS: 4;
  QUEUE_DEPTH: 3;       -- descriptor queue, scaled from 4
  ROWS: 2;              -- resolve words of one slice per tile, scaled from 64
  OUTPUT_DEPTH: 2;      -- slice output FIFO and top receive FIFO together
  RESPONSES: 2;         -- write responses the slave may owe
  TILE_IDS: 4;
  QUADS: 1;             -- quads per slice and tile

type
  Slice: 0..SLICES-1;
  Lane: 0..LANES-1;
  Buffer: 0..BUFFERS-1;
  Tile: 0..TILE_IDS-1;
  Row: 0..ROWS-1;
  Kind: enum { QUAD, TILE_START, TILE_END };
  BufferState: enum { FREE, BLENDING, RESOLVING };

  Beat: record
    kind: Kind;
    tile: Tile;
  end;

  Job: record
    valid: boolean;
    buffer: Buffer;
    tile: Tile;
  end;

  Word: record
    tile: Tile;
    row: Row;
  end;

  Response: record
    tile: Tile;
    last: boolean;
  end;

  SliceState: record
    input: array [0..SLOTS-1] of Beat;
    count: 0..SLOTS;
    passed: array [Lane] of 0..SLOTS;      -- entries from the head that each lane has issued
    pending: array [Lane] of Job;          -- write not yet landed
    state: array [Buffer] of BufferState;
    owner: array [Buffer] of Tile;
    resolved: 0..ROWS;
    output: array [0..OUTPUT_DEPTH-1] of Word;
    outputs: 0..OUTPUT_DEPTH;
  end;

var
  slice: array [Slice] of SliceState;
  credit: array [Slice] of 0..CREDITS;
  tileOpen: boolean;
  nextTile: Tile;
  quadsSent: array [Slice] of 0..QUADS;
  queue: array [0..QUEUE_DEPTH-1] of Tile;
  queued: 0..QUEUE_DEPTH;
  row: Row;
  responses: array [0..RESPONSES-1] of Response;
  responseCount: 0..RESPONSES;
  doneNext: Tile;

-- LINK
procedure Send(s: Slice; k: Kind; t: Tile);
begin
  if slice[s].count = SLOTS then
    error "beat arrives at a full slice input buffer";
  end;
  slice[s].input[slice[s].count].kind := k;
  slice[s].input[slice[s].count].tile := t;
  slice[s].count := slice[s].count + 1;
  credit[s] := credit[s] - 1;
end;

procedure Pop(s: Slice);
begin
  for i := 0 to SLOTS - 2 do
    if i + 1 < slice[s].count then
      slice[s].input[i] := slice[s].input[i + 1];
    end;
  end;
  slice[s].count := slice[s].count - 1;
  undefine slice[s].input[slice[s].count];
  credit[s] := credit[s] + 1;
end;

function Blending(s: Slice; t: Tile): boolean;
begin
  return exists b: Buffer do
    slice[s].state[b] = BLENDING & slice[s].owner[b] = t
  end;
end;

function AnyBlending(s: Slice): boolean;
begin
  return exists b: Buffer do slice[s].state[b] = BLENDING end;
end;

-- RESET
startstate "reset"
begin
  for s: Slice do
    slice[s].count := 0;
    for w: Lane do
      slice[s].passed[w] := 0;
      slice[s].pending[w].valid := false;
    end;
    for b: Buffer do
      slice[s].state[b] := FREE;
    end;
    slice[s].outputs := 0;
    credit[s] := CREDITS;
  end;
  tileOpen := false;
  nextTile := 0;
  queued := 0;
  row := 0;
  responseCount := 0;
  doneNext := 0;
end;

-- DISTRIBUTOR
rule "tile start passes the distributor"
  !tileOpen
  & queued < QUEUE_DEPTH
  & forall s: Slice do credit[s] > 0 end
==>
begin
  for s: Slice do
    Send(s, TILE_START, nextTile);
    quadsSent[s] := 0;
  end;
  queue[queued] := nextTile;
  queued := queued + 1;
  tileOpen := true;
end;

ruleset s: Slice do
  rule "quad passes the distributor"
    tileOpen
    & quadsSent[s] < QUADS
    & credit[s] > 0
  ==>
  begin
    Send(s, QUAD, nextTile);
    quadsSent[s] := quadsSent[s] + 1;
  end;
end;

rule "tile end passes the distributor"
  tileOpen
  & forall s: Slice do credit[s] > 0 end
==>
begin
  for s: Slice do
    Send(s, TILE_END, nextTile);
  end;
  undefine quadsSent;
  tileOpen := false;
  nextTile := (nextTile + 1) % TILE_IDS;
end;

-- SLICE LANES
ruleset s: Slice; w: Lane do
  rule "lane issues a quad"
    slice[s].passed[w] < slice[s].count
    & slice[s].input[slice[s].passed[w]].kind = QUAD
    & !slice[s].pending[w].valid
  ==>
  var
    tile: Tile;
  begin
    tile := slice[s].input[slice[s].passed[w]].tile;
    if !Blending(s, tile) then
      error "quad for a tile that does not blend";
    end;
    for b: Buffer do
      if slice[s].state[b] = BLENDING then
        slice[s].pending[w].buffer := b;
      end;
    end;
    slice[s].pending[w].valid := true;
    slice[s].pending[w].tile := tile;
    slice[s].passed[w] := slice[s].passed[w] + 1;
  end;

  rule "lane write lands"
    slice[s].pending[w].valid
  ==>
  var
    b: Buffer;
  begin
    b := slice[s].pending[w].buffer;
    if slice[s].state[b] != BLENDING | slice[s].owner[b] != slice[s].pending[w].tile then
      error "write lands in a buffer that no longer blends its tile";
    end;
    slice[s].pending[w].valid := false;
    undefine slice[s].pending[w].buffer;
    undefine slice[s].pending[w].tile;
  end;
end;

-- SLICE TILE CONTROL
ruleset s: Slice do
  rule "quad entry freed"
    slice[s].count > 0
    & slice[s].input[0].kind = QUAD
    & forall w: Lane do slice[s].passed[w] > 0 end
  ==>
  begin
    for w: Lane do
      slice[s].passed[w] := slice[s].passed[w] - 1;
    end;
    Pop(s);
  end;

  rule "unexpected tile start"
    slice[s].count > 0
    & slice[s].input[0].kind = TILE_START
    & AnyBlending(s)
  ==>
  begin
    error "tile start while a tile blends";
  end;

  rule "unexpected tile end"
    slice[s].count > 0
    & slice[s].input[0].kind = TILE_END
    & !Blending(s, slice[s].input[0].tile)
  ==>
  begin
    error "tile end for a tile that does not blend";
  end;
end;

ruleset s: Slice; b: Buffer do
  rule "tile start takes a free buffer"
    slice[s].count > 0
    & slice[s].input[0].kind = TILE_START
    & !AnyBlending(s)
    & slice[s].state[b] = FREE
  ==>
  begin
    slice[s].state[b] := BLENDING;
    slice[s].owner[b] := slice[s].input[0].tile;
    Pop(s);
  end;

  rule "tile end hands the buffer to resolve"
    slice[s].count > 0
    & slice[s].input[0].kind = TILE_END
    & slice[s].state[b] = BLENDING
    & slice[s].owner[b] = slice[s].input[0].tile
    & forall w: Lane do !slice[s].pending[w].valid end
    & forall o: Buffer do o = b | slice[s].state[o] = FREE end
  ==>
  begin
    slice[s].state[b] := RESOLVING;
    slice[s].resolved := 0;
    Pop(s);
  end;

-- RESOLVE
  rule "resolve reads a row"
    slice[s].state[b] = RESOLVING
    & slice[s].outputs < OUTPUT_DEPTH
  ==>
  begin
    slice[s].output[slice[s].outputs].tile := slice[s].owner[b];
    slice[s].output[slice[s].outputs].row := slice[s].resolved;
    slice[s].outputs := slice[s].outputs + 1;
    slice[s].resolved := slice[s].resolved + 1;
    if slice[s].resolved = ROWS then
      slice[s].state[b] := FREE;
      undefine slice[s].owner[b];
      undefine slice[s].resolved;
    end;
  end;
end;

-- MERGE AND AXI
ruleset s: Slice do
  rule "unexpected resolve word"
    slice[s].outputs > 0
    & (queued = 0
       | slice[s].output[0].tile != queue[0]
       | slice[s].output[0].row != row)
  ==>
  begin
    error "resolve word out of write-out order";
  end;
end;

rule "row burst"
  queued > 0
  & responseCount < RESPONSES
  & forall s: Slice do slice[s].outputs > 0 end
==>
begin
  for s: Slice do
    for i := 0 to OUTPUT_DEPTH - 2 do
      if i + 1 < slice[s].outputs then
        slice[s].output[i] := slice[s].output[i + 1];
      end;
    end;
    slice[s].outputs := slice[s].outputs - 1;
    undefine slice[s].output[slice[s].outputs];
  end;

  responses[responseCount].tile := queue[0];
  responses[responseCount].last := row = ROWS - 1;
  responseCount := responseCount + 1;

  if row = ROWS - 1 then
    for i := 0 to QUEUE_DEPTH - 2 do
      if i + 1 < queued then
        queue[i] := queue[i + 1];
      end;
    end;
    queued := queued - 1;
    undefine queue[queued];
    row := 0;
  else
    row := row + 1;
  end;
end;

rule "write response"
  responseCount > 0
==>
begin
  if responses[0].last then
    if responses[0].tile != doneNext then
      error "tile done out of order";
    end;
    doneNext := (doneNext + 1) % TILE_IDS;
  end;
  for i := 0 to RESPONSES - 2 do
    if i + 1 < responseCount then
      responses[i] := responses[i + 1];
    end;
  end;
  responseCount := responseCount - 1;
  undefine responses[responseCount];
end;

-- PROPERTIES
invariant "credits and held beats add up"
  forall s: Slice do credit[s] + slice[s].count = CREDITS end;

invariant "one blending and one resolving buffer at most"
  forall s: Slice do
    forall b: Buffer do
      forall o: Buffer do
        b = o
        | slice[s].state[b] = FREE
        | slice[s].state[b] != slice[s].state[o]
      end
    end
  end;

invariant "every tile in a buffer keeps its descriptor"
  forall s: Slice do
    forall b: Buffer do
      slice[s].state[b] = FREE
      | exists i: 0..QUEUE_DEPTH-1 do
          i < queued & queue[i] = slice[s].owner[b]
        end
    end
  end;

liveness "the unit drains"
  queued = 0 & !tileOpen & responseCount = 0;
